// Combiner and detector

module mrc_detect #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                test_mode,
  input  logic [15:0]         cfg_thr_f1,
  input  logic [15:0]         cfg_thr_f2,
  input  logic [15:0]         cfg_noise_floor,
  input  logic [4:0]          cfg_soft_shift,
  input  logic                slot_start,
  input  logic [LANES-1:0]    noise_valid,
  input  logic [3*LANES-1:0]  noise_prb,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2*LANES-1:0]  noise_ant,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [27*LANES-1:0] noise_value,
  input  logic                f1_valid,
  output logic                f1_ready,
  input  logic                f1_page,
  input  logic [6:0]          f1_entry,
  input  logic [1:0]          f1_kind,
  input  logic                f1_s_odd,
  input  logic [2:0]          f1_prb,
  input  logic [4:0]          f1_slot,
  input  logic [6:0]          f1_index,
  input  logic [7:0]          f1_tag,
  output logic                f1_idle,
  input  logic                dec_start,
  input  logic [5:0]          dec_count,
  input  logic                dec_erase,
  input  logic [4:0]          dec_slot,
  input  logic [5:0]          dec_f1_prbs,
  output logic [5:0]          dl_index,
  input  logic [3:0]          dl_a,
  input  logic [7:0]          dl_tag,
  input  logic [6:0]          dl_desc_index,
  input  logic [2:0]          dl_prb,
  input  logic [19:0]         dl_scr,
  output logic                dec_busy,
  output logic                rd_req,
  output logic [7:0]          rd_addr,
  input  logic                rd_grant,
  input  logic [4*48-1:0]     rd_data,
  output logic                push_valid,
  input  logic                push_ready,
  output logic [63:0]         push_word
);

  localparam int DEPTH = 4;
  localparam int HALF_LATENCY = 6;
  localparam int PRBS = 6;

  typedef enum logic [2:0] {
    DECODE_IDLE,
    DECODE_NOISE,
    DECODE_LIST,
    DECODE_READ,
    DECODE_DRAIN,
    DECODE_RUN,
    DECODE_PUSH
  } decode_state_t;

  logic               core_clk;
  logic               core_enable;

  // Format 1 result queue
  logic [2:0]         alloc_pointer;
  logic [2:0]         issue_pointer;
  logic [2:0]         decide_pointer;
  logic [2:0]         retire_pointer;
  logic [1:0]         issue_slot;
  logic [1:0]         decide_slot;
  logic [1:0]         retire_slot;
  logic               queue_full;
  logic               queue_empty;
  logic               issue_pending;
  logic               result_pending;

  logic               entry_page [DEPTH];
  logic [6:0]         entry_address [DEPTH];
  logic [1:0]         entry_kind [DEPTH];
  logic               entry_odd [DEPTH];
  logic [2:0]         entry_prb [DEPTH];
  logic [4:0]         entry_slot [DEPTH];
  logic [6:0]         entry_index [DEPTH];
  logic [7:0]         entry_tag [DEPTH];
  logic               entry_select [DEPTH];
  logic               entry_detected [DEPTH];
  logic               entry_b0 [DEPTH];
  logic               entry_b1 [DEPTH];
  logic [25:0]        entry_energy [DEPTH];

  // Threshold products
  logic [44:0]        threshold_product [2];
  logic [2:0]         threshold_prb [2];
  logic [1:0]         threshold_valid;
  logic [2:0]         threshold_users [2];
  logic               threshold_last;
  logic               threshold_busy;
  logic               threshold_stale;
  logic               threshold_target;
  logic [2:0]         threshold_pending_prb;
  logic [1:0]         threshold_hit;
  logic               threshold_select;
  logic               threshold_request;
  logic               threshold_demand;
  logic               threshold_ahead;
  logic [2:0]         threshold_request_prb;
  logic               threshold_racing;

  // Noise reports of each PRB, for thresholds formed ahead of the reads
  logic [2:0]         noise_count [PRBS];
  logic               ahead_valid;
  logic [2:0]         ahead_prb;
  logic               ahead_hit;

  // Store reads
  logic               f1_request;
  logic               decode_request;
  logic [1:0]         read_wait;
  logic [1:0]         return_pipe;
  logic               return_high;
  logic [2:0]         return_step;
  logic               read_granted;
  logic               data_valid;
  logic [2:0]         flush_guard;

  // Shared product engine
  logic               noise_update;
  logic [2:0]         noise_update_prb;
  logic               product_start;
  logic               mean_go;
  logic               mean_pending;
  logic               mean_start;
  logic [15:0]        decode_thr_f2;
  logic [15:0]        decode_noise_floor;
  logic               product_done;
  logic [44:0]        product;
  logic               channel_load;
  logic               channel_add;
  logic [95:0]        channel_half;
  logic [103:0]       channel_sum;

  // Combiner halves
  logic               half_valid;
  logic signed [12:0] half_h_i [4];
  logic signed [12:0] half_h_q [4];
  logic signed [11:0] half_y_i [4];
  logic signed [11:0] half_y_q [4];
  logic [1:0]         half_out_valid;
  logic signed [26:0] half_z_i [2];
  logic signed [26:0] half_z_q [2];
  logic [26:0]        half_energy [2];

  logic               sum_valid;
  logic signed [27:0] sum_i;
  logic signed [27:0] sum_q;
  logic [27:0]        sum_energy;

  // Format 1 decision
  logic signed [28:0] sum_plus;
  logic signed [28:0] sum_minus;
  logic               decide_detected;
  logic               decide_b0;
  logic               decide_b1;
  logic               negative_1a;
  logic               negative_1b_first;
  logic               negative_1b_second;

  // Format 2 decode
  decode_state_t      decode_state;
  logic [5:0]         decode_count;
  logic               decode_erase;
  logic [4:0]         decode_slot;
  logic [4:0]         soft_shift;
  logic [1:0]         list_wait;
  logic [3:0]         list_a;
  logic [7:0]         list_tag;
  logic [6:0]         list_desc_index;
  logic [2:0]         list_prb;
  logic [19:0]        list_scramble;
  logic [7:0]         base_half;
  logic               read_slot;
  logic [2:0]         read_step;
  logic [2:0]         read_symbol;
  logic [7:0]         read_half;
  logic [3:0]         soft_count;
  logic [159:0]       soft_bits;
  logic signed [7:0]  soft_i;
  logic signed [7:0]  soft_q;
  logic [28:0]        energy_f2;
  logic               decode_detected;
  logic               decoder_start;
  logic               decoder_done;
  logic [12:0]        decoder_word;
  logic signed [12:0] decoder_metric;
  /* verilator lint_off UNUSEDSIGNAL */
  logic               decoder_busy;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [63:0]        f1_word;
  logic [63:0]        f2_word;

  // Gate the clock while idle
  assign core_enable = flush || f1_valid || dec_start || slot_start || noise_update || !queue_empty || ahead_valid || threshold_busy
                    || (decode_state != DECODE_IDLE) || (flush_guard != 3'd0);

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (core_enable),
    .test_mode(test_mode),
    .gated_clk(core_clk)
  );

  // Queue status
  assign issue_slot = issue_pointer[1:0];
  assign decide_slot = decide_pointer[1:0];
  assign retire_slot = retire_pointer[1:0];
  assign queue_empty = (alloc_pointer == retire_pointer);
  assign queue_full = (alloc_pointer == {~retire_pointer[2], retire_pointer[1:0]});
  assign issue_pending = (issue_pointer != alloc_pointer);
  assign result_pending = (decide_pointer != retire_pointer);

  assign f1_ready = !queue_full && (decode_state == DECODE_IDLE) && (flush_guard == 3'd0) && !flush;
  assign f1_idle = queue_empty;
  assign dec_busy = (decode_state != DECODE_IDLE);

  // Accept a format 1 resource
  always_ff @(posedge core_clk) begin
    if (f1_valid && f1_ready) begin
      entry_page[alloc_pointer[1:0]] <= f1_page;
      entry_address[alloc_pointer[1:0]] <= f1_entry;
      entry_kind[alloc_pointer[1:0]] <= f1_kind;
      entry_odd[alloc_pointer[1:0]] <= f1_s_odd;
      entry_prb[alloc_pointer[1:0]] <= f1_prb;
      entry_slot[alloc_pointer[1:0]] <= f1_slot;
      entry_index[alloc_pointer[1:0]] <= f1_index;
      entry_tag[alloc_pointer[1:0]] <= f1_tag;
    end
    if (f1_request && rd_grant) begin
      entry_select[issue_slot] <= threshold_select;
    end
    if (sum_valid && (decode_state == DECODE_IDLE)) begin
      entry_detected[decide_slot] <= decide_detected;
      entry_b0[decide_slot] <= decide_b0;
      entry_b1[decide_slot] <= decide_b1;
      entry_energy[decide_slot] <= sum_energy[25:0];
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_pointer <= '0;
      issue_pointer <= '0;
      decide_pointer <= '0;
      retire_pointer <= '0;
    end else if (flush) begin
      alloc_pointer <= '0;
      issue_pointer <= '0;
      decide_pointer <= '0;
      retire_pointer <= '0;
    end else begin
      if (f1_valid && f1_ready) begin
        alloc_pointer <= alloc_pointer + 3'd1;
      end
      if (f1_request && rd_grant) begin
        issue_pointer <= issue_pointer + 3'd1;
      end
      if (sum_valid && (decode_state == DECODE_IDLE)) begin
        decide_pointer <= decide_pointer + 3'd1;
      end
      if (push_valid && push_ready && (decode_state == DECODE_IDLE)) begin
        retire_pointer <= retire_pointer + 3'd1;
      end
    end
  end

  // Find the threshold product of the next read
  always_comb begin
    for (int buffer = 0; buffer < 2; buffer++) begin
      threshold_hit[buffer] = threshold_valid[buffer] && (threshold_prb[buffer] == entry_prb[issue_slot]);
    end
  end

  assign threshold_select = !threshold_hit[0];
  assign threshold_target = !threshold_last;
  assign threshold_demand = issue_pending && (threshold_hit == 2'b00);
  assign threshold_request = (threshold_demand || threshold_ahead) && !threshold_busy
                          && (threshold_users[threshold_target] == 3'd0) && (decode_state == DECODE_IDLE)
                          && (flush_guard == 3'd0);
  assign threshold_request_prb = threshold_demand ? entry_prb[issue_slot] : ahead_prb;

  assign threshold_racing = slot_start || (noise_update && (noise_update_prb == threshold_pending_prb));

  // Form a PRB's threshold once its fourth noise report is in, before its first read
  // Otherwise the product engine's 18 cycles sit between the last drain of the slot's last PRB and its first
  // result.
  assign ahead_hit = (threshold_valid[0] && (threshold_prb[0] == ahead_prb))
                  || (threshold_valid[1] && (threshold_prb[1] == ahead_prb));
  assign threshold_ahead = ahead_valid && !ahead_hit && !slot_start && !(noise_update && (noise_update_prb == ahead_prb));

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ahead_valid <= 1'b0;
      ahead_prb <= '0;
      for (int prb = 0; prb < PRBS; prb++) begin
        noise_count[prb] <= '0;
      end
    end else if (flush || slot_start) begin
      ahead_valid <= 1'b0;
      for (int prb = 0; prb < PRBS; prb++) begin
        noise_count[prb] <= '0;
      end
    end else begin
      if (noise_update && (noise_update_prb < 3'(PRBS))) begin
        noise_count[noise_update_prb] <= noise_count[noise_update_prb] + 3'd1;
      end
      if (noise_update && (noise_update_prb < 3'(PRBS)) && (noise_count[noise_update_prb] == 3'd3)) begin
        ahead_valid <= 1'b1;
        ahead_prb <= noise_update_prb;
      end else if ((threshold_request && (threshold_request_prb == ahead_prb)) || ahead_hit
                   || (dec_start && (decode_state == DECODE_IDLE))) begin
        ahead_valid <= 1'b0;
      end
    end
  end

  // Compute a product when the PRB changes, into the buffer no read in flight uses
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold_valid <= '0;
      threshold_busy <= 1'b0;
      threshold_stale <= 1'b0;
      threshold_last <= 1'b0;
      threshold_users[0] <= '0;
      threshold_users[1] <= '0;
    end else if (flush) begin
      threshold_valid <= '0;
      threshold_busy <= 1'b0;
      threshold_stale <= 1'b0;
      threshold_users[0] <= '0;
      threshold_users[1] <= '0;
    end else begin
      for (int buffer = 0; buffer < 2; buffer++) begin
        if (slot_start || (dec_start && (decode_state == DECODE_IDLE))) begin
          threshold_valid[buffer] <= 1'b0;
        end else if (noise_update && (noise_update_prb == threshold_prb[buffer])) begin
          threshold_valid[buffer] <= 1'b0;
        end else if (product_done && threshold_busy && !threshold_stale && !threshold_racing && (threshold_target == 1'(buffer))) begin
          threshold_valid[buffer] <= 1'b1;
        end else if (threshold_request && (threshold_target == 1'(buffer))) begin
          threshold_valid[buffer] <= 1'b0;
        end
        threshold_users[buffer] <= threshold_users[buffer]
                                 + 3'(f1_request && rd_grant && (threshold_select == 1'(buffer)))
                                 - 3'(sum_valid && (decode_state == DECODE_IDLE) && (entry_select[decide_slot] == 1'(buffer)));
      end
      if (threshold_request) begin
        threshold_busy <= 1'b1;
        threshold_stale <= 1'b0;
      end else if (product_done && threshold_busy) begin
        threshold_busy <= 1'b0;
        if (!threshold_stale && !threshold_racing) begin
          threshold_last <= threshold_target;
        end
      end else if (threshold_busy && threshold_racing) begin
        threshold_stale <= 1'b1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (threshold_request) begin
      threshold_pending_prb <= threshold_request_prb;
    end
    if (product_done && threshold_busy) begin
      threshold_product[threshold_target] <= product;
      threshold_prb[threshold_target] <= threshold_pending_prb;
    end
  end

  // Request store reads four cycles apart, the interval of the halves
  assign f1_request = issue_pending && (threshold_hit != 2'b00) && (read_wait == 2'd0)
                   && (decode_state == DECODE_IDLE) && (flush_guard == 3'd0);
  assign decode_request = (decode_state == DECODE_READ) && (read_wait == 2'd0);
  assign rd_req = f1_request || decode_request;
  assign read_granted = rd_req && rd_grant;

  assign read_symbol = (read_step == 3'd0) ? 3'd1
                     : (read_step == 3'd1) ? 3'd5
                     : (read_step == 3'd2) ? 3'd0
                     : (read_step == 3'd6) ? 3'd6
                     : 3'(read_step - 3'd1);
  assign read_half = base_half + 8'(read_symbol);

  always_comb begin
    if (decode_state == DECODE_IDLE) begin
      rd_addr = {entry_page[issue_slot], entry_address[issue_slot]};
    end else begin
      rd_addr = {read_slot, read_half[7:1]};
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_wait <= '0;
      return_pipe <= '0;
      flush_guard <= '0;
    end else if (flush) begin
      read_wait <= '0;
      return_pipe <= '0;
      flush_guard <= 3'(HALF_LATENCY);
    end else begin
      return_pipe <= {return_pipe[0], read_granted};
      if (read_granted) begin
        read_wait <= 2'd3;
      end else if (read_wait != 2'd0) begin
        read_wait <= read_wait - 2'd1;
      end
      if (flush_guard != 3'd0) begin
        flush_guard <= flush_guard - 3'd1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (read_granted) begin
      return_high <= decode_request && read_half[0];
      return_step <= read_step;
    end
  end

  // Present the returned entry to the halves
  assign data_valid = return_pipe[1];
  assign half_valid = data_valid && ((decode_state == DECODE_IDLE) || (return_step >= 3'd2));
  assign channel_load = data_valid && (decode_state != DECODE_IDLE) && (return_step == 3'd0);
  assign channel_add = data_valid && (decode_state != DECODE_IDLE) && (return_step == 3'd1);

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      channel_half[24*antenna +: 24] = return_high ? rd_data[48*antenna+24 +: 24] : rd_data[48*antenna +: 24];
      half_y_i[antenna] = $signed(channel_half[24*antenna+12 +: 12]);
      half_y_q[antenna] = $signed(channel_half[24*antenna +: 12]);
      if (decode_state == DECODE_IDLE) begin
        half_h_i[antenna] = 13'($signed(rd_data[48*antenna+36 +: 12]));
        half_h_q[antenna] = 13'($signed(rd_data[48*antenna+24 +: 12]));
      end else begin
        half_h_i[antenna] = $signed(channel_sum[26*antenna+13 +: 13]);
        half_h_q[antenna] = $signed(channel_sum[26*antenna +: 13]);
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    mrc_half u_half (
      .clk      (core_clk),
      .rst_n    (rst_n),
      .in_valid (half_valid),
      .h0_i     (half_h_i[2*half]),
      .h0_q     (half_h_q[2*half]),
      .h1_i     (half_h_i[2*half+1]),
      .h1_q     (half_h_q[2*half+1]),
      .y0_i     (half_y_i[2*half]),
      .y0_q     (half_y_q[2*half]),
      .y1_i     (half_y_i[2*half+1]),
      .y1_q     (half_y_q[2*half+1]),
      .out_valid(half_out_valid[half]),
      .z_i      (half_z_i[half]),
      .z_q      (half_z_q[half]),
      .energy   (half_energy[half])
    );
  end

  // Check that the halves run in step
  always_ff @(posedge core_clk) begin
    half_check : assert (half_out_valid[0] == half_out_valid[1]);
  end

  // Add the halves
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else if (flush) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= half_out_valid[0] && (flush_guard == 3'd0);
    end
  end

  always_ff @(posedge core_clk) begin
    if (half_out_valid[0]) begin
      sum_i <= 28'(half_z_i[0]) + 28'(half_z_i[1]);
      sum_q <= 28'(half_z_q[0]) + 28'(half_z_q[1]);
      sum_energy <= 28'(half_energy[0]) + 28'(half_energy[1]);
    end
  end

  // Decide format 1, with S(ns) removal turning z into (zi, -zr)
  assign sum_plus = 29'(sum_i) + 29'(sum_q);
  assign sum_minus = 29'(sum_i) - 29'(sum_q);
  assign decide_detected = ({9'd0, sum_energy, 8'd0} > threshold_product[entry_select[decide_slot]]);

  always_comb begin
    if (entry_odd[decide_slot]) begin
      negative_1a = sum_q[27];
      negative_1b_first = (sum_plus < 29'sd0);
      negative_1b_second = (sum_minus > 29'sd0);
    end else begin
      negative_1a = sum_i[27];
      negative_1b_first = (sum_minus < 29'sd0);
      negative_1b_second = (sum_plus < 29'sd0);
    end
  end

  assign decide_b0 = decide_detected && (((entry_kind[decide_slot] == 2'd1) && negative_1a)
                                      || ((entry_kind[decide_slot] == 2'd2) && negative_1b_first));
  assign decide_b1 = decide_detected && (entry_kind[decide_slot] == 2'd2) && negative_1b_second;

  // Pack the format 1 word
  assign f1_word = {2'd0,
                    entry_slot[retire_slot],
                    entry_prb[retire_slot],
                    entry_index[retire_slot],
                    entry_tag[retire_slot],
                    entry_detected[retire_slot],
                    entry_kind[retire_slot],
                    entry_b0[retire_slot],
                    entry_b1[retire_slot],
                    8'd0,
                    entry_energy[retire_slot]};

  // Share the product engine between format 1 thresholds and the format 2 noise
  // A threshold formed ahead can still be in the engine at dec_start, so the noise mean waits for it to end. The mean
  // then takes thr_f2 and noise_floor as they were at dec_start.
  assign mean_go = dec_start && (decode_state == DECODE_IDLE) && !dec_erase && (dec_count != 6'd0);
  assign mean_start = (mean_go || mean_pending) && !threshold_busy && !threshold_request;
  assign product_start = threshold_request || mean_start;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      mean_pending <= 1'b0;
    end else if (flush) begin
      mean_pending <= 1'b0;
    end else if (mean_start) begin
      mean_pending <= 1'b0;
    end else if (mean_go) begin
      mean_pending <= 1'b1;
    end
  end

  chan_est #(
    .LANES(LANES)
  ) u_chan_est (
    .clk              (clk),
    .rst_n            (rst_n),
    .flush            (flush),
    .test_mode        (test_mode),
    .slot_start       (slot_start),
    .noise_valid      (noise_valid),
    .noise_prb        (noise_prb),
    .noise_value      (noise_value),
    .noise_update     (noise_update),
    .noise_update_prb (noise_update_prb),
    .product_start    (product_start),
    .product_mean     (!threshold_request),
    .product_prb      (threshold_request_prb),
    .product_threshold(threshold_request ? cfg_thr_f1 : (mean_pending ? decode_thr_f2 : cfg_thr_f2)),
    .mean_prbs        (dec_f1_prbs),
    .noise_floor      (mean_pending ? decode_noise_floor : cfg_noise_floor),
    .product_done     (product_done),
    .product          (product),
    .channel_load     (channel_load),
    .channel_add      (channel_add),
    .channel_half     (channel_half),
    .channel_sum      (channel_sum)
  );

  // Round the format 2 soft bits
  f2_soft_bit u_soft_i (
    .value(sum_i),
    .shift(soft_shift),
    .soft_bit(soft_i)
  );

  f2_soft_bit u_soft_q (
    .value(sum_q),
    .shift(soft_shift),
    .soft_bit(soft_q)
  );

  // Walk the decode list
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      decode_state <= DECODE_IDLE;
      dl_index <= '0;
      decoder_start <= 1'b0;
    end else if (flush) begin
      decode_state <= DECODE_IDLE;
      dl_index <= '0;
      decoder_start <= 1'b0;
    end else begin
      decoder_start <= 1'b0;
      case (decode_state)
        DECODE_IDLE: begin
          dl_index <= '0;
          if (dec_start && (dec_count != 6'd0)) begin
            decode_state <= dec_erase ? DECODE_LIST : DECODE_NOISE;
          end
        end
        DECODE_NOISE: begin
          if (product_done && !threshold_busy) begin
            decode_state <= DECODE_LIST;
          end
        end
        DECODE_LIST: begin
          if (list_wait == 2'd2) begin
            decode_state <= decode_erase ? DECODE_PUSH : DECODE_READ;
          end
        end
        DECODE_READ: begin
          if (read_granted && read_slot && (read_step == 3'd6)) begin
            decode_state <= DECODE_DRAIN;
          end
        end
        DECODE_DRAIN: begin
          if (soft_count == 4'd10) begin
            decode_state <= DECODE_RUN;
            decoder_start <= 1'b1;
          end
        end
        DECODE_RUN: begin
          if (decoder_done) begin
            decode_state <= DECODE_PUSH;
          end
        end
        DECODE_PUSH: begin
          if (push_ready) begin
            dl_index <= dl_index + 6'd1;
            decode_state <= (dl_index + 6'd1 == decode_count) ? DECODE_IDLE : DECODE_LIST;
          end
        end
        default: begin
          decode_state <= DECODE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge core_clk) begin
    case (decode_state)
      DECODE_IDLE: begin
        list_wait <= '0;
        base_half <= 8'd249;
        if (dec_start) begin
          decode_count <= dec_count;
          decode_erase <= dec_erase;
          decode_slot <= dec_slot;
          soft_shift <= cfg_soft_shift;
          decode_thr_f2 <= cfg_thr_f2;
          decode_noise_floor <= cfg_noise_floor;
        end
      end

      // Give the list two cycles to answer the index
      DECODE_LIST: begin
        list_wait <= list_wait + 2'd1;
        read_slot <= 1'b0;
        read_step <= '0;
        soft_count <= '0;
        energy_f2 <= '0;
        if (list_wait == 2'd2) begin
          list_a <= dl_a;
          list_tag <= dl_tag;
          list_desc_index <= dl_desc_index;
          list_prb <= dl_prb;
          list_scramble <= dl_scr;
        end
      end

      // Read the channel symbols then the data symbols of each slot
      DECODE_READ: begin
        if (read_granted) begin
          read_step <= (read_step == 3'd6) ? 3'd0 : read_step + 3'd1;
          if (read_step == 3'd6) begin
            read_slot <= 1'b1;
          end
        end
      end

      DECODE_PUSH: begin
        list_wait <= '0;
        if (push_ready) begin
          base_half <= base_half - 8'd7;
        end
      end

      default: begin
        list_wait <= '0;
      end
    endcase

    if (sum_valid && (decode_state != DECODE_IDLE)) begin
      soft_count <= soft_count + 4'd1;
      soft_bits <= {soft_q, soft_i, soft_bits[159:16]};
      if ((soft_count == 4'd0) || (soft_count == 4'd5)) begin
        energy_f2 <= energy_f2 + 29'(sum_energy);
      end
    end

    if (decoder_start) begin
      decode_detected <= ({8'd0, energy_f2, 8'd0} > product);
    end
  end

  rm_decoder u_rm_decoder (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .start      (decoder_start),
    .a_bits     (list_a),
    .soft_bits  (soft_bits),
    .scramble   (list_scramble),
    .done       (decoder_done),
    .best_word  (decoder_word),
    .best_metric(decoder_metric),
    .busy       (decoder_busy)
  );

  // Pack the format 2 word, type 2 for an erasure
  assign f2_word = {decode_erase ? 2'd2 : 2'd1,
                    decode_slot,
                    list_prb,
                    list_desc_index,
                    list_tag,
                    !decode_erase && decode_detected,
                    list_a,
                    decode_erase ? 13'd0 : decoder_word,
                    decode_erase ? 13'd0 : decoder_metric,
                    8'd0};

  // Hold the word until the buffer takes it
  assign push_valid = (decode_state == DECODE_IDLE) ? result_pending : (decode_state == DECODE_PUSH);
  assign push_word = (decode_state == DECODE_IDLE) ? f1_word : f2_word;

endmodule
