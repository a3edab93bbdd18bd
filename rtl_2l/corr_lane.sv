// Correlator lane

module corr_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        test_mode,
  input  logic        drain_gap,
  input  logic        job_valid,
  output logic        job_ready,
  input  logic [2:0]  job_prb,
  input  logic [1:0]  job_ant,
  input  logic        job_page,
  input  logic        job_f2,
  input  logic [1:0]  job_wlen,
  input  logic [5:0]  job_count,
  input  logic [6:0]  job_base,
  input  logic [1:0]  job_list,
  input  logic [4:0]  cfg_u,
  input  logic [27:0] cfg_ncs,
  input  logic [2:0]  cfg_in_shift,
  input  logic [2:0]  cfg_f1_shift,
  input  logic [2:0]  cfg_f2_shift,
  input  logic        list_we,
  input  logic [1:0]  list_bank,
  input  logic [5:0]  list_index,
  input  logic [3:0]  list_ncs,
  input  logic [1:0]  list_noc,
  output logic        bank_req,
  output logic [1:0]  bank_ant,
  output logic        bank_page,
  output logic [8:0]  bank_addr,
  input  logic [31:0] bank_rdata,
  output logic        store_we,
  output logic [1:0]  store_ant,
  output logic [7:0]  store_addr,
  output logic [47:0] store_din,
  output logic [47:0] store_mask,
  output logic        noise_valid,
  output logic [2:0]  noise_prb,
  output logic [1:0]  noise_ant,
  output logic [26:0] noise_value,
  output logic        done_valid,
  output logic [2:0]  done_prb,
  output logic [1:0]  done_ant,
  output logic        busy
);

  // A job reads its 84 REs in cycles J to J + 83. Tap k of symbol l reaches the
  // despreading rings in cycle J + 12 l + 26 + k. A format 1 drain writes its
  // users from cycle J + 115 on and pauses in each cycle with drain_gap high, so
  // n users take at most n + (n + 2) / 3 cycles. Format 2 writes user i of
  // symbol l in J + 12 l + 43 + i.

  localparam int FRONT_DEPTH = 8;
  localparam int BACK_DEPTH = 7;
  localparam int F2_WAIT = 71;

  logic        lane_clk;
  logic [4:0]  slot_group;
  logic [27:0] slot_shifts;
  logic [2:0]  in_shift;
  logic [2:0]  f1_shift;
  logic [2:0]  f2_shift;
  logic        job_accept;
  logic        read_active;
  logic        read_last;
  logic [2:0]  read_symbol;
  logic [3:0]  read_index;
  logic        read_record;
  logic        record_next;
  logic [2:0]  record_prb [2];
  logic [1:0]  record_ant [2];
  logic        record_page [2];
  logic        record_f2 [2];
  logic [1:0]  record_wlen [2];
  logic [5:0]  record_count [2];
  logic [6:0]  record_base [2];
  logic [1:0]  record_list [2];
  logic [7:0]  f2_hold;
  logic [1:0]  in_flight;
  logic [FRONT_DEPTH-1:0] front_valid;
  logic [3:0]  front_index [FRONT_DEPTH];
  logic [2:0]  front_symbol [FRONT_DEPTH];
  logic        front_record [FRONT_DEPTH];
  logic signed [9:0] rotated_re;
  logic signed [9:0] rotated_im;
  logic        symbol_end;
  logic        readout_active;
  logic [3:0]  readout_step;
  logic [2:0]  readout_symbol;
  logic        readout_record;
  logic        combine_valid;
  logic [3:0]  combine_step;
  logic [2:0]  combine_symbol;
  logic        combine_record;
  logic        tap_valid;
  logic [3:0]  tap_step;
  logic [2:0]  tap_symbol;
  logic        tap_record;
  logic signed [11:0] tap_re;
  logic signed [11:0] tap_im;
  logic        emit_valid [2];
  logic [3:0]  emit_tap [2];
  logic [2:0]  emit_symbol [2];
  logic        emit_record [2];
  logic signed [13:0] window_re;
  logic signed [13:0] window_im;
  logic signed [11:0] plain_re;
  logic signed [11:0] plain_im;
  logic [BACK_DEPTH-1:0] back_valid;
  logic [3:0]  back_tap [BACK_DEPTH];
  logic [2:0]  back_symbol [BACK_DEPTH];
  logic        back_record [BACK_DEPTH];
  logic        stage2_f1;
  logic        stage3_f1;
  logic        data_enable;
  logic [1:0]  data_step;
  logic        dmrs_enable;
  logic [1:0]  dmrs_step;
  logic        channel_active;
  logic [3:0]  channel_step;
  logic [1:0]  channel_load;
  logic        data_load;
  logic        value_enable;
  logic [1:0]  value_field;
  logic        final_enable;
  logic        noise_enable;
  logic [71:0] scaled;
  logic [23:0] read_value;
  logic [26:0] noise_sum;
  logic        user_active;
  logic [5:0]  user_index;
  logic [3:0]  user_modulo;
  logic [5:0]  user_slots;
  logic        user_f2;
  logic [2:0]  user_symbol;
  logic        user_record;
  logic        user_start_f1;
  logic        user_start_f2;
  logic        user_hold;
  logic [5:0]  drain_slots;
  logic [5:0]  drain_gaps;
  logic [3:0]  list_shift;
  logic [1:0]  list_cover;
  logic        pick_valid;
  logic        pick_write;
  logic        pick_last;
  logic        pick_f2;
  logic [2:0]  pick_symbol;
  logic        pick_record;
  logic [5:0]  pick_index;
  logic [3:0]  pick_modulo;
  logic [3:0]  pick_shift;
  logic [1:0]  pick_cover;
  logic [4:0]  data_offset;
  logic [5:0]  channel_offset;
  logic [3:0]  data_position;
  logic [3:0]  channel_position;
  logic [47:0] entry;
  logic [6:0]  f2_resource;
  logic [7:0]  f2_half;
  logic        done_now;

  // Gate the lane clock; keep it one cycle past the last pulse so that the pulse ends
  clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (busy | job_valid | list_we | flush | store_we | noise_valid | done_valid),
    .test_mode (test_mode),
    .gated_clk (lane_clk)
  );

  // Hold the slot constants
  always_ff @(posedge lane_clk) begin
    slot_group <= cfg_u;
    slot_shifts <= cfg_ncs;
    in_shift <= cfg_in_shift;
    f1_shift <= cfg_f1_shift;
    f2_shift <= cfg_f2_shift;
  end

  // Accept a job
  assign read_last = read_symbol == 3'd6 && read_index == 4'd11;
  assign job_ready = !flush && (!read_active || read_last) && !(job_f2 && f2_hold != 8'd0);
  assign job_accept = job_valid && job_ready;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      record_next <= 1'b0;
    end else if (flush) begin
      record_next <= 1'b0;
    end else if (job_accept) begin
      record_next <= !record_next;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (job_accept) begin
      record_prb[record_next] <= job_prb;
      record_ant[record_next] <= job_ant;
      record_page[record_next] <= job_page;
      record_f2[record_next] <= job_f2;
      record_wlen[record_next] <= (job_wlen == 2'd0) ? 2'd1 : job_wlen;
      record_count[record_next] <= job_count;
      record_base[record_next] <= job_base;
      record_list[record_next] <= job_list;
    end
  end

  // Hold format 2 jobs until the last format 1 drain is out of the way
  assign drain_slots = (job_count < 6'd2) ? 6'd2 : job_count;
  assign drain_gaps = 6'((7'(drain_slots) + 7'd2) / 7'd3);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      f2_hold <= '0;
    end else if (flush) begin
      f2_hold <= '0;
    end else if (job_accept && !job_f2) begin
      f2_hold <= 8'(F2_WAIT) + 8'(drain_slots) + 8'(drain_gaps);
    end else if (f2_hold != 8'd0) begin
      f2_hold <= f2_hold - 8'd1;
    end
  end

  // Count jobs in flight
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      in_flight <= '0;
    end else if (flush) begin
      in_flight <= '0;
    end else begin
      in_flight <= in_flight + 2'(job_accept) - 2'(done_now);
    end
  end

  assign busy = read_active || in_flight != 2'd0;

  // Issue the bank reads
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_symbol <= '0;
      read_index <= '0;
      read_record <= 1'b0;
      bank_addr <= '0;
      bank_ant <= '0;
      bank_page <= 1'b0;
    end else if (flush) begin
      read_active <= 1'b0;
    end else if (job_accept) begin
      read_active <= 1'b1;
      read_symbol <= '0;
      read_index <= '0;
      read_record <= record_next;
      bank_addr <= 9'(job_prb) * 9'd12;
      bank_ant <= job_ant;
      bank_page <= job_page;
    end else if (read_active) begin
      if (read_last) begin
        read_active <= 1'b0;
      end else if (read_index == 4'd11) begin
        read_index <= '0;
        read_symbol <= read_symbol + 3'd1;
        bank_addr <= bank_addr + 9'd61;
      end else begin
        read_index <= read_index + 4'd1;
        bank_addr <= bank_addr + 9'd1;
      end
    end
  end

  assign bank_req = read_active;

  // Derotate
  lane_derotator u_derotator (
    .clk           (lane_clk),
    .symbol        (read_symbol),
    .index         (read_index),
    .group         (slot_group),
    .cyclic_shifts (slot_shifts),
    .in_shift      (in_shift),
    .sample        (bank_rdata),
    .out_re        (rotated_re),
    .out_im        (rotated_im)
  );

  // Carry the sample index to the transform
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      front_valid <= '0;
    end else if (flush) begin
      front_valid <= '0;
    end else begin
      front_valid <= {front_valid[FRONT_DEPTH-2:0], read_active};
    end
  end

  always_ff @(posedge lane_clk) begin
    front_index[0] <= read_index;
    front_symbol[0] <= read_symbol;
    front_record[0] <= read_record;
    for (int s = 1; s < FRONT_DEPTH; s++) begin
      front_index[s] <= front_index[s - 1];
      front_symbol[s] <= front_symbol[s - 1];
      front_record[s] <= front_record[s - 1];
    end
  end

  assign symbol_end = front_valid[7] && front_index[7] == 4'd11;

  // Step through the taps of a finished symbol
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      readout_active <= 1'b0;
      readout_step <= '0;
      combine_valid <= 1'b0;
      tap_valid <= 1'b0;
      emit_valid[0] <= 1'b0;
      emit_valid[1] <= 1'b0;
    end else if (flush) begin
      readout_active <= 1'b0;
      combine_valid <= 1'b0;
      tap_valid <= 1'b0;
      emit_valid[0] <= 1'b0;
      emit_valid[1] <= 1'b0;
    end else begin
      if (symbol_end) begin
        readout_active <= 1'b1;
        readout_step <= '0;
      end else if (readout_active) begin
        readout_active <= readout_step != 4'd11;
        readout_step <= readout_step + 4'd1;
      end
      combine_valid <= readout_active;
      tap_valid <= combine_valid;
      emit_valid[0] <= tap_valid;
      emit_valid[1] <= emit_valid[0];
    end
  end

  always_ff @(posedge lane_clk) begin
    if (symbol_end) begin
      readout_symbol <= front_symbol[7];
      readout_record <= front_record[7];
    end
    combine_step <= readout_step;
    combine_symbol <= readout_symbol;
    combine_record <= readout_record;
    tap_step <= combine_step;
    tap_symbol <= combine_symbol;
    tap_record <= combine_record;
    emit_tap[0] <= tap_step;
    emit_symbol[0] <= tap_symbol;
    emit_record[0] <= tap_record;
    emit_tap[1] <= emit_tap[0];
    emit_symbol[1] <= emit_symbol[0];
    emit_record[1] <= emit_record[0];
  end

  // Transform
  lane_dft12 u_dft12 (
    .clk          (lane_clk),
    .test_mode    (test_mode),
    .in_re        (rotated_re),
    .in_im        (rotated_im),
    .index        (front_index[5]),
    .symbol_end   (symbol_end),
    .read_step    (readout_step),
    .tap_re       (tap_re),
    .tap_im       (tap_im)
  );

  // Window the taps
  lane_window u_window (
    .clk           (lane_clk),
    .tap_re        (tap_re),
    .tap_im        (tap_im),
    .tap_valid     (tap_valid),
    .tap_step      (tap_step),
    .emit_tap      (emit_tap[1]),
    .window_length (record_wlen[emit_record[1]]),
    .window_re     (window_re),
    .window_im     (window_im),
    .plain_re      (plain_re),
    .plain_im      (plain_im)
  );

  // Carry the tap index through despreading
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      back_valid <= '0;
    end else if (flush) begin
      back_valid <= '0;
    end else begin
      back_valid <= {back_valid[BACK_DEPTH-2:0], emit_valid[1]};
    end
  end

  always_ff @(posedge lane_clk) begin
    back_tap[0] <= emit_tap[1];
    back_symbol[0] <= emit_symbol[1];
    back_record[0] <= emit_record[1];
    for (int s = 1; s < BACK_DEPTH; s++) begin
      back_tap[s] <= back_tap[s - 1];
      back_symbol[s] <= back_symbol[s - 1];
      back_record[s] <= back_record[s - 1];
    end
  end

  // Decode the symbol roles
  assign stage2_f1 = back_valid[1] && !record_f2[back_record[1]];
  assign stage3_f1 = back_valid[2] && !record_f2[back_record[2]];
  assign data_enable = stage2_f1 && (back_symbol[1] <= 3'd1 || back_symbol[1] >= 3'd5);
  assign data_step = (back_symbol[1] >= 3'd5) ? 2'(back_symbol[1] - 3'd3) : back_symbol[1][1:0];
  assign dmrs_enable = stage2_f1 && back_symbol[1] >= 3'd2 && back_symbol[1] <= 3'd4;
  assign dmrs_step = 2'(back_symbol[1] - 3'd2);
  assign final_enable = stage3_f1 && back_symbol[2] == 3'd6;
  assign value_enable = back_valid[4] && record_f2[back_record[4]];
  assign value_field = (back_symbol[4] == 3'd6) ? 2'd2 : {1'b0, back_symbol[4][0]};
  assign data_load = back_valid[4] && !record_f2[back_record[4]] && back_symbol[4] == 3'd6;
  assign noise_enable = back_valid[6] && !record_f2[back_record[6]] && back_symbol[6] == 3'd6;

  // Read out the channel windows after the last DMRS symbol
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_active <= 1'b0;
      channel_step <= '0;
    end else if (flush) begin
      channel_active <= 1'b0;
    end else if (dmrs_enable && back_symbol[1] == 3'd4 && back_tap[1] == 4'd11) begin
      channel_active <= 1'b1;
      channel_step <= '0;
    end else if (channel_active) begin
      channel_active <= channel_step != 4'd11;
      channel_step <= channel_step + 4'd1;
    end
  end

  // Delay the channel load past the window sum and scaling registers
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_load <= '0;
    end else if (flush) begin
      channel_load <= '0;
    end else begin
      channel_load <= {channel_load[0], channel_active};
    end
  end

  // Despread and scale
  lane_despread u_despread (
    .clk            (lane_clk),
    .window_re      (window_re),
    .window_im      (window_im),
    .plain_re       (plain_re),
    .plain_im       (plain_im),
    .data_enable    (data_enable),
    .data_step      (data_step),
    .dmrs_enable    (dmrs_enable),
    .dmrs_step      (dmrs_step),
    .readout_enable (channel_active),
    .value_enable   (value_enable),
    .value_field    (value_field),
    .final_enable   (final_enable),
    .noise_enable   (noise_enable),
    .noise_first    (back_tap[6] == 4'd0),
    .f1_shift       (f1_shift),
    .f2_shift       (f2_shift),
    .read_position  (data_position),
    .read_field     ((pick_symbol == 3'd6) ? 2'd2 : {1'b0, pick_symbol[0]}),
    .scaled         (scaled),
    .read_value     (read_value),
    .noise_value    (noise_sum)
  );

  // Report the noise
  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      noise_valid <= 1'b0;
      noise_prb <= '0;
      noise_ant <= '0;
    end else if (flush) begin
      noise_valid <= 1'b0;
    end else begin
      noise_valid <= noise_enable && back_tap[6] == 4'd11;
      if (noise_enable && back_tap[6] == 4'd11) begin
        noise_prb <= record_prb[back_record[6]];
        noise_ant <= record_ant[back_record[6]];
      end
    end
  end

  assign noise_value = noise_sum;

  // Keep the drain set
  lane_drain u_drain (
    .clk              (lane_clk),
    .scaled           (scaled),
    .channel_load     (channel_load[1]),
    .data_load        (data_load),
    .channel_position (channel_position),
    .data_position    (data_position),
    .code             (pick_cover),
    .entry            (entry)
  );

  // Walk the users of a drain or of a format 2 symbol
  assign user_start_f1 = data_load && back_tap[4] == 4'd11;
  assign user_start_f2 = value_enable && back_tap[4] == 4'd11;

  // Leave the stores free in the gap cycles of a format 1 drain, so that the combiner can read one entry every four
  // cycles while both lanes drain.
  assign user_hold = drain_gap && !user_f2;

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      user_active <= 1'b0;
      user_index <= '0;
      user_modulo <= '0;
      user_slots <= '0;
      user_f2 <= 1'b0;
      user_symbol <= '0;
      user_record <= 1'b0;
    end else if (flush) begin
      user_active <= 1'b0;
    end else if (user_start_f1 || user_start_f2) begin
      user_active <= 1'b1;
      user_index <= '0;
      user_modulo <= '0;
      user_f2 <= user_start_f2;
      user_symbol <= back_symbol[4];
      user_record <= back_record[4];
      if (user_start_f2) begin
        user_slots <= (record_count[back_record[4]] == 6'd0) ? 6'd1 : record_count[back_record[4]];
      end else begin
        user_slots <= (record_count[back_record[4]] < 6'd2) ? 6'd2 : record_count[back_record[4]];
      end
    end else if (user_active) begin
      user_modulo <= (user_modulo == 4'd11) ? 4'd0 : user_modulo + 4'd1;
      if (!user_hold) begin
        user_active <= user_index != user_slots - 6'd1;
        user_index <= user_index + 6'd1;
      end
    end
  end

  // Read the resource list
  lane_list u_list (
    .clk          (lane_clk),
    .write_enable (list_we),
    .write_bank   (list_bank),
    .write_index  (list_index),
    .write_shift  (list_ncs),
    .write_cover  (list_noc),
    .read_bank    (record_list[user_record]),
    .read_index   (user_index),
    .read_shift   (list_shift),
    .read_cover   (list_cover)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
    end else if (flush) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= user_active && !user_hold;
    end
  end

  always_ff @(posedge lane_clk) begin
    pick_write <= user_index < record_count[user_record];
    pick_last <= user_index == user_slots - 6'd1;
    pick_f2 <= user_f2;
    pick_symbol <= user_symbol;
    pick_record <= user_record;
    pick_index <= user_index;
    pick_modulo <= user_modulo;
    pick_shift <= list_shift;
    pick_cover <= list_cover;
  end

  // Find the user's tap in the turning rings
  assign data_offset = 5'(pick_shift) + 5'd11 - 5'(pick_modulo);
  assign channel_offset = 6'(pick_shift) + 6'd22 - 6'(pick_modulo);
  assign data_position = (data_offset >= 5'd12) ? 4'(data_offset - 5'd12) : data_offset[3:0];
  assign channel_position = (channel_offset >= 6'd24) ? 4'(channel_offset - 6'd24) : (channel_offset >= 6'd12) ? 4'(channel_offset - 6'd12) : channel_offset[3:0];

  // Place format 2 values in their half entries
  assign f2_resource = record_base[pick_record] + 7'(pick_index);
  assign f2_half = 8'd249 - 8'(f2_resource) * 8'd7 + 8'(pick_symbol);

  // Write the store
  assign done_now = pick_valid && pick_last && (!pick_f2 || pick_symbol == 3'd6);

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      store_we <= 1'b0;
      done_valid <= 1'b0;
      done_prb <= '0;
      done_ant <= '0;
    end else if (flush) begin
      store_we <= 1'b0;
      done_valid <= 1'b0;
    end else begin
      store_we <= pick_valid && pick_write;
      done_valid <= done_now;
      if (done_now) begin
        done_prb <= record_prb[pick_record];
        done_ant <= record_ant[pick_record];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    store_ant <= record_ant[pick_record];
    if (pick_f2) begin
      store_addr <= {record_page[pick_record], f2_half[7:1]};
      store_din <= {read_value, read_value};
      store_mask <= f2_half[0] ? {{24{1'b1}}, 24'd0} : {24'd0, {24{1'b1}}};
    end else begin
      store_addr <= {record_page[pick_record], record_base[pick_record] + 7'(pick_index)};
      store_din <= entry;
      store_mask <= '1;
    end
  end

endmodule
