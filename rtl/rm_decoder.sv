// Reed-Muller (20,A) decoder

module rm_decoder (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  input  logic               start,
  input  logic [3:0]         a_bits,
  input  logic [159:0]       soft_bits,
  input  logic [19:0]        scramble,
  output logic               done,
  output logic [12:0]        best_word,
  output logic signed [12:0] best_metric,
  output logic               busy
);

  // Basis columns 3 to 12, bit j is M(j, i)
  localparam logic [19:0] BASIS [3:12] = '{
    20'h6339c,
    20'h7c3e0,
    20'hffc00,
    20'hd8e64,
    20'h4f5b0,
    20'h218ec,
    20'h1b746,
    20'h0ffff,
    20'h33fff,
    20'h3fffc
  };

  // Rows grouped by M(j, 1) and M(j, 2), column 0 being all ones
  localparam logic [19:0] GROUP [4] = '{
    20'ha5084,
    20'h4a121,
    20'h00648,
    20'h10812
  };

  logic               gated_clk;

  logic [3:0]         word_bits;
  logic [9:0]         last_base;
  logic               scoring;
  logic [9:0]         base;

  logic [19:0]        base_code;
  logic               code_valid;
  logic               code_last;
  logic [9:0]         code_base;
  logic [19:0]        code_bits;

  logic signed [11:0] group_total [4];
  logic               group_valid;
  logic               group_last;
  logic [9:0]         group_base;
  logic signed [11:0] group_sum [4];

  logic signed [12:0] butterfly [4];
  logic signed [12:0] pair_value [4];
  logic               pair_valid;
  logic               pair_last;
  logic [9:0]         pair_base;
  logic [11:0]        pair_magnitude [4];
  logic [3:0]         pair_negative;

  logic [3:1]         pair_allowed;
  logic [11:0]        lower_magnitude;
  logic [2:0]         lower_index;
  logic               upper_allowed;
  logic [11:0]        upper_magnitude;
  logic [2:0]         upper_index;
  logic               upper_wins;
  logic               local_valid;
  logic               local_last;
  logic [9:0]         local_base;
  logic [11:0]        local_magnitude;
  logic [2:0]         local_index;

  logic               best_found;

  // Gate the clock while idle
  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (start || busy || done),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Count the candidate groups
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      scoring <= 1'b0;
      base <= '0;
      word_bits <= '0;
      last_base <= '0;
    end else if (start) begin
      scoring <= 1'b1;
      base <= '0;
      word_bits <= a_bits;
      last_base <= (a_bits <= 4'd3) ? 10'd0 : 10'((11'd1 << (a_bits - 4'd3)) - 11'd1);
    end else if (scoring) begin
      base <= base + 10'd1;
      if (base == last_base) begin
        scoring <= 1'b0;
      end
    end
  end

  // Code the base word 8 x base over the scrambling sequence
  // A scrambling bit flips the sign of its soft bit for every candidate, so it enters the code word.
  always_comb begin
    base_code = scramble;
    for (int i = 3; i <= 12; i++) begin
      if (base[i-3]) begin
        base_code = base_code ^ BASIS[i];
      end
    end
  end

  // Sum each row group with the base word's signs, negating as complement plus one
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_total[group] = '0;
      for (int j = 0; j < 20; j++) begin
        if (GROUP[group][j]) begin
          group_total[group] = group_total[group] + 12'($signed(soft_bits[8*j +: 8] ^ {8{code_bits[j]}})) + 12'(code_bits[j]);
        end
      end
    end
  end

  // Combine the groups for the four candidate pairs
  assign butterfly[0] = 13'(group_sum[0]) + 13'(group_sum[2]);
  assign butterfly[1] = 13'(group_sum[0]) - 13'(group_sum[2]);
  assign butterfly[2] = 13'(group_sum[1]) + 13'(group_sum[3]);
  assign butterfly[3] = 13'(group_sum[1]) - 13'(group_sum[3]);
  assign pair_value[0] = butterfly[0] + butterfly[2];
  assign pair_value[1] = butterfly[0] - butterfly[2];
  assign pair_value[2] = butterfly[1] + butterfly[3];
  assign pair_value[3] = butterfly[1] - butterfly[3];

  // Pick the best of eight, lower candidate on a tie
  assign pair_allowed[1] = (word_bits >= 4'd2);
  assign pair_allowed[2] = (word_bits >= 4'd3);
  assign pair_allowed[3] = (word_bits >= 4'd3);

  always_comb begin
    lower_magnitude = pair_magnitude[0];
    lower_index = {2'd0, pair_negative[0]};
    if (pair_allowed[1] && (pair_magnitude[1] > pair_magnitude[0])) begin
      lower_magnitude = pair_magnitude[1];
      lower_index = {2'd1, pair_negative[1]};
    end
    upper_allowed = pair_allowed[2];
    upper_magnitude = pair_magnitude[2];
    upper_index = {2'd2, pair_negative[2]};
    if (pair_allowed[3] && (pair_magnitude[3] > pair_magnitude[2])) begin
      upper_magnitude = pair_magnitude[3];
      upper_index = {2'd3, pair_negative[3]};
    end
  end

  assign upper_wins = upper_allowed && (upper_magnitude > lower_magnitude);

  // Pipeline the scoring
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      code_valid <= 1'b0;
      group_valid <= 1'b0;
      pair_valid <= 1'b0;
      local_valid <= 1'b0;
    end else if (start) begin
      code_valid <= 1'b0;
      group_valid <= 1'b0;
      pair_valid <= 1'b0;
      local_valid <= 1'b0;
    end else begin
      code_valid <= scoring;
      group_valid <= code_valid;
      pair_valid <= group_valid;
      local_valid <= pair_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    code_bits <= base_code;
    code_last <= (base == last_base);
    code_base <= base;

    group_sum <= group_total;
    group_last <= code_last;
    group_base <= code_base;

    for (int pair = 0; pair < 4; pair++) begin
      pair_negative[pair] <= pair_value[pair][12];
      pair_magnitude[pair] <= pair_value[pair][12] ? 12'(-pair_value[pair]) : 12'(pair_value[pair]);
    end
    pair_last <= group_last;
    pair_base <= group_base;

    local_magnitude <= upper_wins ? upper_magnitude : lower_magnitude;
    local_index <= upper_wins ? upper_index : lower_index;
    local_last <= pair_last;
    local_base <= pair_base;
  end

  // Keep the best word, replacing only on a strictly greater metric
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      best_found <= 1'b0;
      best_word <= '0;
      best_metric <= '0;
      done <= 1'b0;
    end else if (start) begin
      best_found <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= local_valid && local_last;
      if (local_valid && (!best_found || ($signed({1'b0, local_magnitude}) > best_metric))) begin
        best_found <= 1'b1;
        best_word <= {local_base, local_index};
        best_metric <= $signed({1'b0, local_magnitude});
      end
    end
  end

  assign busy = scoring || code_valid || group_valid || pair_valid || local_valid;

endmodule
