// Derivative's sequencer with its reset register, the scope of the reset bypass proof

module sequencer_reset_2l (
  input  logic        clk,
  input  logic        rst_core_sync_n,
  input  logic        flush,
  input  logic        test_mode,
  input  logic        cfg_enable,
  input  logic [1:0]  cfg_delta_shift,
  input  logic [1:0]  cfg_wlen1,
  input  logic [1:0]  cfg_wlen2,
  input  logic [1:0]  cfg_wlen3,
  input  logic [1:0]  cfg_wlen_f2,
  input  logic [2:0]  cfg_n_prb,
  input  logic [99:0] cfg_group,
  input  logic        copy_done,
  input  logic        slot_start,
  input  logic [4:0]  slot_start_num,
  input  logic        slot_done,
  input  logic [4:0]  slot_done_num,
  input  logic        slot_refused,
  input  logic        slot_partial,
  input  logic        at_boundary,
  output logic [1:0]  bank_busy,
  input  logic [27:0] ncs_even,
  input  logic [27:0] ncs_odd,
  input  logic [1:0]  ncs_ready,
  input  logic [1:0]  page_loaded,
  input  logic [7:0]  page_words0,
  input  logic [7:0]  page_words1,
  input  logic [4:0]  page_num0,
  input  logic [4:0]  page_num1,
  output logic        free_valid,
  output logic        free_page,
  output logic        desc_rd_en,
  output logic [7:0]  desc_rd_addr,
  input  logic [31:0] desc_rd_data,
  output logic [1:0]  job_valid,
  input  logic [1:0]  job_ready,
  output logic [5:0]  job_prb,
  output logic [3:0]  job_ant,
  output logic [1:0]  job_page,
  output logic [1:0]  job_f2,
  output logic [3:0]  job_wlen,
  output logic [11:0] job_count,
  output logic [13:0] job_base,
  output logic [3:0]  job_list,
  output logic [4:0]  lane_u,
  output logic [27:0] lane_ncs,
  output logic        list_we,
  output logic [1:0]  list_bank,
  output logic [5:0]  list_index,
  output logic [3:0]  list_ncs,
  output logic [1:0]  list_noc,
  input  logic [1:0]  done_valid,
  input  logic [5:0]  done_prb,
  input  logic [3:0]  done_ant,
  output logic        mrc_slot_start,
  output logic        f1_valid,
  input  logic        f1_ready,
  output logic        f1_page,
  output logic [6:0]  f1_entry,
  output logic [1:0]  f1_kind,
  output logic        f1_s_odd,
  output logic [2:0]  f1_prb,
  output logic [4:0]  f1_slot,
  output logic [6:0]  f1_index,
  output logic [7:0]  f1_tag,
  input  logic        f1_idle,
  output logic        dec_start,
  output logic [5:0]  dec_count,
  output logic        dec_erase,
  output logic [4:0]  dec_slot,
  output logic [5:0]  dec_f1_prbs,
  input  logic [5:0]  dl_index,
  output logic [3:0]  dl_a,
  output logic [7:0]  dl_tag,
  output logic [6:0]  dl_desc_index,
  output logic [2:0]  dl_prb,
  output logic [19:0] dl_scr,
  input  logic        dec_busy,
  input  logic        mrc_push_valid,
  output logic        mrc_push_ready,
  input  logic [63:0] mrc_push_word,
  output logic        push_valid,
  input  logic        push_ready,
  output logic [63:0] push_word,
  input  logic [7:0]  free_slots,
  output logic        copy_allowed,
  output logic        rst_others_n
);

  logic rst_sequencer_n;

  // Give the sequencer its own reset register, as the top level does
  reset_stage u_reset_sequencer (
    .clk       (clk),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_sequencer_n)
  );

  // Stand for the reset registers of the other units, which release on the same edge
  reset_stage u_reset_others (
    .clk       (clk),
    .rst_in_n  (rst_core_sync_n),
    .test_mode (test_mode),
    .rst_out_n (rst_others_n)
  );

  // Sequencer with the derivative's lane count
  sequencer #(
    .LANES (2)
  ) u_sequencer (
    .clk   (clk),
    .rst_n (rst_sequencer_n),
    .*
  );

endmodule
