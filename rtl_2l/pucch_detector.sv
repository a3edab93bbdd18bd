// PUCCH detector

module pucch_detector #(
  parameter int LANES = 2
) (
  input  logic         clk_core,
  input  logic         ring_clk,
  input  logic         rst_core_n,
  input  logic         rst_ring_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         re_valid,
  input  logic [127:0] re_data,
  input  logic [4:0]   re_slot,
  input  logic [2:0]   re_symbol,
  input  logic [6:0]   re_sc,
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [31:0]  desc_data,
  input  logic [7:0]   ring_in,
  output logic [7:0]   ring_out,
  input  logic         ring_shift,
  input  logic         ring_apply,
  output logic         ring_busy,
  input  logic         bist_en,
  input  logic [3:0]   bist_sel,
  input  logic         bist_men,
  input  logic         bist_wen,
  input  logic         bist_ren,
  input  logic [8:0]   bist_addr,
  input  logic [47:0]  bist_din,
  input  logic [47:0]  bist_bm,
  output logic [47:0]  bist_dout,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [63:0]  res_data
);

  // Resets
  logic rst_core_sync_n;
  logic rst_ring_sync_n;
  logic rst_top_n;
  logic rst_ring_core_n;
  logic rst_writer_n;
  logic rst_hopping_n;
  logic rst_table_n;
  logic rst_sequencer_n;
  logic rst_back_end_n;
  logic rst_buffer_n;
  logic rst_bist_n;
  logic [LANES-1:0] rst_lane_n;

  // BIST entry and exit
  logic bist_active;
  logic flush;
  logic hold;

  // Configuration
  logic        copy_allowed;
  logic        copy_done;
  logic        cfg_enable;
  logic [1:0]  cfg_delta_shift;
  logic [8:0]  cfg_cell_id;
  logic [2:0]  cfg_n_prb;
  logic [1:0]  cfg_wlen1;
  logic [1:0]  cfg_wlen2;
  logic [1:0]  cfg_wlen3;
  logic [1:0]  cfg_wlen_f2;
  logic [2:0]  cfg_in_shift;
  logic [2:0]  cfg_f1_shift;
  logic [2:0]  cfg_f2_shift;
  logic [4:0]  cfg_soft_shift;
  logic [15:0] cfg_thr_f1;
  logic [15:0] cfg_thr_f2;
  logic [15:0] cfg_noise_floor;
  logic [99:0] cfg_group;

  // Writer
  logic [1:0]   bank_busy;
  logic         wr_en;
  logic         wr_page;
  logic [8:0]   wr_addr;
  logic [127:0] wr_data;
  logic         slot_start;
  logic [4:0]   slot_start_num;
  logic         slot_done;
  logic [4:0]   slot_done_num;
  logic         slot_refused;
  logic         slot_partial;
  logic         at_boundary;

  // Cyclic shift tables
  logic [27:0] ncs_even;
  logic [27:0] ncs_odd;
  logic [1:0]  ncs_ready;

  // Descriptor table
  logic [1:0]  page_loaded;
  logic [7:0]  page_words0;
  logic [7:0]  page_words1;
  logic [4:0]  page_num0;
  logic [4:0]  page_num1;
  logic        free_valid;
  logic        free_page;
  logic        desc_rd_en;
  logic [7:0]  desc_rd_addr;
  logic [31:0] desc_rd_data;

  // Lanes
  logic [LANES-1:0]    job_valid;
  logic [LANES-1:0]    job_ready;
  logic [3*LANES-1:0]  job_prb;
  logic [2*LANES-1:0]  job_ant;
  logic [LANES-1:0]    job_page;
  logic [LANES-1:0]    job_f2;
  logic [2*LANES-1:0]  job_wlen;
  logic [6*LANES-1:0]  job_count;
  logic [7*LANES-1:0]  job_base;
  logic [2*LANES-1:0]  job_list;
  logic [4:0]          lane_u;
  logic [27:0]         lane_ncs;
  logic                list_we;
  logic [1:0]          list_bank;
  logic [5:0]          list_index;
  logic [3:0]          list_ncs;
  logic [1:0]          list_noc;
  logic [LANES-1:0]    bank_req;
  logic [2*LANES-1:0]  bank_ant;
  logic [LANES-1:0]    bank_page;
  logic [9*LANES-1:0]  bank_addr;
  logic [32*LANES-1:0] bank_rdata;
  logic [LANES-1:0]    store_we;
  logic [2*LANES-1:0]  store_ant;
  logic [8*LANES-1:0]  store_addr;
  logic [48*LANES-1:0] store_din;
  logic [48*LANES-1:0] store_mask;
  logic [LANES-1:0]    noise_valid;
  logic [3*LANES-1:0]  noise_prb;
  logic [2*LANES-1:0]  noise_ant;
  logic [27*LANES-1:0] noise_value;
  logic [LANES-1:0]    done_valid;
  logic [3*LANES-1:0]  done_prb;
  logic [2*LANES-1:0]  done_ant;

  // Grid banks, index 2a + p
  logic [7:0]    grid_wr_en;
  logic [7:0]    grid_rd_en;
  logic [8:0]    grid_rd_addr [8];
  logic [31:0]   grid_rd_data [8];

  // Correlation stores
  logic [3:0]    corr_we;
  logic [7:0]    corr_waddr [4];
  logic [47:0]   corr_wdata [4];
  logic [47:0]   corr_wmask [4];
  logic          corr_rd_en;
  logic [47:0]   corr_rd_data [4];
  logic [1:0]    drain_phase;

  // Back end
  logic          mrc_slot_start;
  logic          f1_valid;
  logic          f1_ready;
  logic          f1_page;
  logic [6:0]    f1_entry;
  logic [1:0]    f1_kind;
  logic          f1_s_odd;
  logic [2:0]    f1_prb;
  logic [4:0]    f1_slot;
  logic [6:0]    f1_index;
  logic [7:0]    f1_tag;
  logic          f1_idle;
  logic          dec_start;
  logic [5:0]    dec_count;
  logic          dec_erase;
  logic [4:0]    dec_slot;
  logic [5:0]    dec_f1_prbs;
  logic [5:0]    dl_index;
  logic [3:0]    dl_a;
  logic [7:0]    dl_tag;
  logic [6:0]    dl_desc_index;
  logic [2:0]    dl_prb;
  logic [19:0]   dl_scr;
  logic          dec_busy;
  logic          store_rd_req;
  logic [7:0]    store_rd_addr;
  logic          store_rd_grant;
  logic [191:0]  store_rd_data;
  logic          mrc_push_valid;
  logic          mrc_push_ready;
  logic [63:0]   mrc_push_word;

  // Result buffer
  logic          push_valid;
  logic          push_ready;
  logic [63:0]   push_word;
  logic [7:0]    free_slots;

  // BIST access
  logic [13:0]   sram_bist_sel;
  logic          sram_bist_men;
  logic          sram_bist_wen;
  logic          sram_bist_ren;
  logic [8:0]    sram_bist_addr;
  logic [47:0]   sram_bist_din;
  logic [47:0]   sram_bist_bm;
  logic [255:0]  grid_bist_dout;
  logic [191:0]  store_bist_dout;
  logic [31:0]   result_bist_dout;

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // Synchronize the resets
  reset_sync u_reset_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (rst_core_sync_n)
  );

  reset_sync u_reset_ring (
    .clk       (ring_clk),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_sync_n)
  );

  // Give each unit its own reset register
  // A single reset net across the die missed recovery by 0.22 ns after routing. Each unit's register releases on the
  // same edge, one cycle after the synchronizer, and drives only its own unit.
  reset_stage u_reset_top (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_top_n)
  );

  reset_stage u_reset_ring_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_ring_core_n)
  );

  reset_stage u_reset_writer (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_writer_n)
  );

  reset_stage u_reset_hopping (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_hopping_n)
  );

  reset_stage u_reset_table (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_table_n)
  );

  reset_stage u_reset_sequencer (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sequencer_n)
  );

  reset_stage u_reset_back_end (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_back_end_n)
  );

  reset_stage u_reset_buffer (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_buffer_n)
  );

  reset_stage u_reset_bist (
    .clk       (clk_core),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_bist_n)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    reset_stage u_reset_lane (
      .clk       (clk_core),
      .rst_in_n  (rst_core_sync_n),
      .test_mode (test_mode),
      .rst_out_n (rst_lane_n[lane])
    );
  end

  // Flush the datapath on BIST entry and for one cycle after exit
  always_ff @(posedge clk_core or negedge rst_top_n) begin
    if (!rst_top_n) begin
      bist_active <= 1'b0;
      flush <= 1'b0;
    end else begin
      bist_active <= bist_en;
      flush <= bist_en || bist_active;
    end
  end
  assign hold = bist_en || bist_active;

  // Count the phase of the lanes' drain gaps
  // Both lanes leave every fourth cycle free of drain writes, in step, so that the combiner's reads of all four
  // stores go on at the rate of the halves.
  always_ff @(posedge clk_core or negedge rst_top_n) begin
    if (!rst_top_n) begin
      drain_phase <= '0;
    end else begin
      drain_phase <= drain_phase + 2'd1;
    end
  end

  // Register ring
  cfg_ring u_cfg_ring (
    .ring_clk        (ring_clk),
    .rst_ring_n_raw  (rst_ring_n),
    .rst_ring_n      (rst_ring_sync_n),
    .clk_core        (clk_core),
    .rst_core_n      (rst_ring_core_n),
    .test_mode       (test_mode),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .ring_shift      (ring_shift),
    .ring_apply      (ring_apply),
    .ring_busy       (ring_busy),
    .copy_allowed    (copy_allowed),
    .copy_done       (copy_done),
    .cfg_enable      (cfg_enable),
    .cfg_delta_shift (cfg_delta_shift),
    .cfg_cell_id     (cfg_cell_id),
    .cfg_n_prb       (cfg_n_prb),
    .cfg_wlen1       (cfg_wlen1),
    .cfg_wlen2       (cfg_wlen2),
    .cfg_wlen3       (cfg_wlen3),
    .cfg_wlen_f2     (cfg_wlen_f2),
    .cfg_in_shift    (cfg_in_shift),
    .cfg_f1_shift    (cfg_f1_shift),
    .cfg_f2_shift    (cfg_f2_shift),
    .cfg_soft_shift  (cfg_soft_shift),
    .cfg_thr_f1      (cfg_thr_f1),
    .cfg_thr_f2      (cfg_thr_f2),
    .cfg_noise_floor (cfg_noise_floor),
    .cfg_group       (cfg_group)
  );

  // Input writer
  re_writer u_re_writer (
    .clk            (clk_core),
    .rst_n          (rst_writer_n),
    .flush          (flush),
    .cfg_n_prb      (cfg_n_prb),
    .re_valid       (re_valid),
    .re_data        (re_data),
    .re_slot        (re_slot),
    .re_symbol      (re_symbol),
    .re_sc          (re_sc),
    .bank_busy      (bank_busy),
    .wr_en          (wr_en),
    .wr_page        (wr_page),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .slot_start     (slot_start),
    .slot_start_num (slot_start_num),
    .slot_done      (slot_done),
    .slot_done_num  (slot_done_num),
    .slot_refused   (slot_refused),
    .slot_partial   (slot_partial),
    .at_boundary    (at_boundary)
  );

  // Cell-specific cyclic shifts of each slot
  cs_hopping u_cs_hopping (
    .clk       (clk_core),
    .rst_n     (rst_hopping_n),
    .flush     (flush),
    .start     (slot_start),
    .start_num (slot_start_num),
    .cell_id   (cfg_cell_id),
    .ncs_even  (ncs_even),
    .ncs_odd   (ncs_odd),
    .ready     (ncs_ready)
  );

  // Descriptor table
  desc_table u_desc_table (
    .clk         (clk_core),
    .rst_n       (rst_table_n),
    .flush       (flush),
    .hold        (hold),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .page_loaded (page_loaded),
    .page_words0 (page_words0),
    .page_words1 (page_words1),
    .page_num0   (page_num0),
    .page_num1   (page_num1),
    .free_valid  (free_valid),
    .free_page   (free_page),
    .rd_en       (desc_rd_en),
    .rd_addr     (desc_rd_addr),
    .rd_data     (desc_rd_data),
    .bist_sel    (sram_bist_sel[12]),
    .bist_men    (sram_bist_men),
    .bist_wen    (sram_bist_wen),
    .bist_ren    (sram_bist_ren),
    .bist_addr   (sram_bist_addr[7:0]),
    .bist_din    (sram_bist_din[31:0]),
    .bist_bm     (sram_bist_bm[31:0])
  );

  // Sequencer
  sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk             (clk_core),
    .rst_n           (rst_sequencer_n),
    .flush           (flush),
    .test_mode       (test_mode),
    .cfg_enable      (cfg_enable),
    .cfg_delta_shift (cfg_delta_shift),
    .cfg_wlen1       (cfg_wlen1),
    .cfg_wlen2       (cfg_wlen2),
    .cfg_wlen3       (cfg_wlen3),
    .cfg_wlen_f2     (cfg_wlen_f2),
    .cfg_n_prb       (cfg_n_prb),
    .cfg_group       (cfg_group),
    .copy_done       (copy_done),
    .slot_start      (slot_start),
    .slot_start_num  (slot_start_num),
    .slot_done       (slot_done),
    .slot_done_num   (slot_done_num),
    .slot_refused    (slot_refused),
    .slot_partial    (slot_partial),
    .at_boundary     (at_boundary),
    .bank_busy       (bank_busy),
    .ncs_even        (ncs_even),
    .ncs_odd         (ncs_odd),
    .ncs_ready       (ncs_ready),
    .page_loaded     (page_loaded),
    .page_words0     (page_words0),
    .page_words1     (page_words1),
    .page_num0       (page_num0),
    .page_num1       (page_num1),
    .free_valid      (free_valid),
    .free_page       (free_page),
    .desc_rd_en      (desc_rd_en),
    .desc_rd_addr    (desc_rd_addr),
    .desc_rd_data    (desc_rd_data),
    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_prb         (job_prb),
    .job_ant         (job_ant),
    .job_page        (job_page),
    .job_f2          (job_f2),
    .job_wlen        (job_wlen),
    .job_count       (job_count),
    .job_base        (job_base),
    .job_list        (job_list),
    .lane_u          (lane_u),
    .lane_ncs        (lane_ncs),
    .list_we         (list_we),
    .list_bank       (list_bank),
    .list_index      (list_index),
    .list_ncs        (list_ncs),
    .list_noc        (list_noc),
    .done_valid      (done_valid),
    .done_prb        (done_prb),
    .done_ant        (done_ant),
    .mrc_slot_start  (mrc_slot_start),
    .f1_valid        (f1_valid),
    .f1_ready        (f1_ready),
    .f1_page         (f1_page),
    .f1_entry        (f1_entry),
    .f1_kind         (f1_kind),
    .f1_s_odd        (f1_s_odd),
    .f1_prb          (f1_prb),
    .f1_slot         (f1_slot),
    .f1_index        (f1_index),
    .f1_tag          (f1_tag),
    .f1_idle         (f1_idle),
    .dec_start       (dec_start),
    .dec_count       (dec_count),
    .dec_erase       (dec_erase),
    .dec_slot        (dec_slot),
    .dec_f1_prbs     (dec_f1_prbs),
    .dl_index        (dl_index),
    .dl_a            (dl_a),
    .dl_tag          (dl_tag),
    .dl_desc_index   (dl_desc_index),
    .dl_prb          (dl_prb),
    .dl_scr          (dl_scr),
    .dec_busy        (dec_busy),
    .mrc_push_valid  (mrc_push_valid),
    .mrc_push_ready  (mrc_push_ready),
    .mrc_push_word   (mrc_push_word),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_word       (push_word),
    .free_slots      (free_slots),
    .copy_allowed    (copy_allowed)
  );

  // Correlator lanes
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    corr_lane u_corr_lane (
      .clk          (clk_core),
      .rst_n        (rst_lane_n[i]),
      .flush        (flush),
      .test_mode    (test_mode),
      .drain_gap    (drain_phase == 2'd3),
      .job_valid    (job_valid[i]),
      .job_ready    (job_ready[i]),
      .job_prb      (job_prb[3 * i +: 3]),
      .job_ant      (job_ant[2 * i +: 2]),
      .job_page     (job_page[i]),
      .job_f2       (job_f2[i]),
      .job_wlen     (job_wlen[2 * i +: 2]),
      .job_count    (job_count[6 * i +: 6]),
      .job_base     (job_base[7 * i +: 7]),
      .job_list     (job_list[2 * i +: 2]),
      .cfg_u        (lane_u),
      .cfg_ncs      (lane_ncs),
      .cfg_in_shift (cfg_in_shift),
      .cfg_f1_shift (cfg_f1_shift),
      .cfg_f2_shift (cfg_f2_shift),
      .list_we      (list_we),
      .list_bank    (list_bank),
      .list_index   (list_index),
      .list_ncs     (list_ncs),
      .list_noc     (list_noc),
      .bank_req     (bank_req[i]),
      .bank_ant     (bank_ant[2 * i +: 2]),
      .bank_page    (bank_page[i]),
      .bank_addr    (bank_addr[9 * i +: 9]),
      .bank_rdata   (bank_rdata[32 * i +: 32]),
      .store_we     (store_we[i]),
      .store_ant    (store_ant[2 * i +: 2]),
      .store_addr   (store_addr[8 * i +: 8]),
      .store_din    (store_din[48 * i +: 48]),
      .store_mask   (store_mask[48 * i +: 48]),
      .noise_valid  (noise_valid[i]),
      .noise_prb    (noise_prb[3 * i +: 3]),
      .noise_ant    (noise_ant[2 * i +: 2]),
      .noise_value  (noise_value[27 * i +: 27]),
      .done_valid   (done_valid[i]),
      .done_prb     (done_prb[3 * i +: 3]),
      .done_ant     (done_ant[2 * i +: 2]),
      .busy         ()
    );

    // Select the read data with the request's antenna and page
    logic [1:0] select_delay [2];
    logic       page_delay [2];

    always_ff @(posedge clk_core) begin
      select_delay[0] <= bank_ant[2 * i +: 2];
      select_delay[1] <= select_delay[0];
      page_delay[0] <= bank_page[i];
      page_delay[1] <= page_delay[0];
    end

    if (LANES == 2) begin : g_pair
      assign bank_rdata[32 * i +: 32] = grid_rd_data[{1'(i), select_delay[1][0], page_delay[1]}];
    end else begin : g_all
      assign bank_rdata[32 * i +: 32] = grid_rd_data[{select_delay[1], page_delay[1]}];
    end
  end

  // Grid banks
  for (genvar a = 0; a < 4; a++) begin : g_antenna
    localparam int SERVER = (LANES == 2) ? a / 2 : 0;

    for (genvar p = 0; p < 2; p++) begin : g_parity
      localparam int INDEX = 2 * a + p;

      // Route the writer and the serving lane to the bank
      assign grid_wr_en[INDEX] = wr_en && (wr_page == 1'(p));
      assign grid_rd_en[INDEX] = bank_req[SERVER] && (bank_ant[2 * SERVER +: 2] == 2'(a)) && (bank_page[SERVER] == 1'(p));
      assign grid_rd_addr[INDEX] = bank_addr[9 * SERVER +: 9];

      grid_bank u_grid_bank (
        .clk       (clk_core),
        .wr_en     (grid_wr_en[INDEX]),
        .wr_addr   (wr_addr),
        .wr_data   (wr_data[32 * a +: 32]),
        .rd_en     (grid_rd_en[INDEX]),
        .rd_addr   (grid_rd_addr[INDEX]),
        .rd_data   (grid_rd_data[INDEX]),
        .bist_sel  (sram_bist_sel[INDEX]),
        .bist_men  (sram_bist_men),
        .bist_wen  (sram_bist_wen),
        .bist_ren  (sram_bist_ren),
        .bist_addr (sram_bist_addr),
        .bist_din  (sram_bist_din[31:0]),
        .bist_bm   (sram_bist_bm[31:0])
      );
      assign grid_bist_dout[32 * INDEX +: 32] = grid_rd_data[INDEX];
    end

    // Route the serving lane's writes to the store
    assign corr_we[a] = store_we[SERVER] && (store_ant[2 * SERVER +: 2] == 2'(a));
    assign corr_waddr[a] = store_addr[8 * SERVER +: 8];
    assign corr_wdata[a] = store_din[48 * SERVER +: 48];
    assign corr_wmask[a] = store_mask[48 * SERVER +: 48];

    corr_store u_corr_store (
      .clk       (clk_core),
      .we        (corr_we[a]),
      .waddr     (corr_waddr[a]),
      .wdata     (corr_wdata[a]),
      .wmask     (corr_wmask[a]),
      .rd_en     (corr_rd_en),
      .rd_addr   (store_rd_addr),
      .rd_data   (corr_rd_data[a]),
      .bist_sel  (sram_bist_sel[8 + a]),
      .bist_men  (sram_bist_men),
      .bist_wen  (sram_bist_wen),
      .bist_ren  (sram_bist_ren),
      .bist_addr (sram_bist_addr[7:0]),
      .bist_din  (sram_bist_din),
      .bist_bm   (sram_bist_bm)
    );
    assign store_bist_dout[48 * a +: 48] = corr_rd_data[a];
    assign store_rd_data[48 * a +: 48] = corr_rd_data[a];
  end

  // Grant store reads only in cycles without lane writes
  assign store_rd_grant = store_rd_req && !(|store_we);
  assign corr_rd_en = store_rd_grant;

  // Combiner, detector and decoder
  mrc_detect #(
    .LANES (LANES)
  ) u_mrc_detect (
    .clk             (clk_core),
    .rst_n           (rst_back_end_n),
    .flush           (flush),
    .test_mode       (test_mode),
    .cfg_thr_f1      (cfg_thr_f1),
    .cfg_thr_f2      (cfg_thr_f2),
    .cfg_noise_floor (cfg_noise_floor),
    .cfg_soft_shift  (cfg_soft_shift),
    .slot_start      (mrc_slot_start),
    .noise_valid     (noise_valid),
    .noise_prb       (noise_prb),
    .noise_ant       (noise_ant),
    .noise_value     (noise_value),
    .f1_valid        (f1_valid),
    .f1_ready        (f1_ready),
    .f1_page         (f1_page),
    .f1_entry        (f1_entry),
    .f1_kind         (f1_kind),
    .f1_s_odd        (f1_s_odd),
    .f1_prb          (f1_prb),
    .f1_slot         (f1_slot),
    .f1_index        (f1_index),
    .f1_tag          (f1_tag),
    .f1_idle         (f1_idle),
    .dec_start       (dec_start),
    .dec_count       (dec_count),
    .dec_erase       (dec_erase),
    .dec_slot        (dec_slot),
    .dec_f1_prbs     (dec_f1_prbs),
    .dl_index        (dl_index),
    .dl_a            (dl_a),
    .dl_tag          (dl_tag),
    .dl_desc_index   (dl_desc_index),
    .dl_prb          (dl_prb),
    .dl_scr          (dl_scr),
    .dec_busy        (dec_busy),
    .rd_req          (store_rd_req),
    .rd_addr         (store_rd_addr),
    .rd_grant        (store_rd_grant),
    .rd_data         (store_rd_data),
    .push_valid      (mrc_push_valid),
    .push_ready      (mrc_push_ready),
    .push_word       (mrc_push_word)
  );

  // Result buffer
  result_buffer u_result_buffer (
    .clk        (clk_core),
    .rst_n      (rst_buffer_n),
    .flush      (flush),
    .hold       (hold),
    .push_valid (push_valid),
    .push_ready (push_ready),
    .push_word  (push_word),
    .free_slots (free_slots),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .bist_sel   (sram_bist_sel[13]),
    .bist_men   (sram_bist_men),
    .bist_wen   (sram_bist_wen),
    .bist_ren   (sram_bist_ren),
    .bist_addr  (sram_bist_addr[7:0]),
    .bist_din   (sram_bist_din[31:0]),
    .bist_bm    (sram_bist_bm[31:0]),
    .bist_dout  (result_bist_dout)
  );

  // BIST access to the SRAMs
  bist_mux u_bist_mux (
    .clk        (clk_core),
    .rst_n      (rst_bist_n),
    .bist_en    (bist_en),
    .bist_sel   (bist_sel),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .sram_sel   (sram_bist_sel),
    .sram_men   (sram_bist_men),
    .sram_wen   (sram_bist_wen),
    .sram_ren   (sram_bist_ren),
    .sram_addr  (sram_bist_addr),
    .sram_din   (sram_bist_din),
    .sram_bm    (sram_bist_bm),
    .grid_dout   (grid_bist_dout),
    .store_dout  (store_bist_dout),
    .desc_dout   (desc_rd_data),
    .result_dout (result_bist_dout),
    .bist_dout  (bist_dout)
  );

endmodule
