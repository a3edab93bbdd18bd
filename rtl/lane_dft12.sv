// Lane 12-point DFT

module lane_dft12 (
  input  logic               clk,
  input  logic               test_mode,
  input  logic signed [9:0]  in_re,
  input  logic signed [9:0]  in_im,
  input  logic [3:0]         index,
  input  logic               symbol_end,
  input  logic [3:0]         read_step,
  output logic signed [11:0] tap_re,
  output logic signed [11:0] tap_im
);

  // The transform runs at half scale, every coefficient of the table being even.
  // E(g, r) sums W(g n) d(n) over n = r mod 4, and tap g + 3 h is the four-point
  // transform of E(g, 0..3) at h; only table values enter the products, so the
  // sums are exact.

  logic signed [9:0]  sample_re;
  logic signed [9:0]  sample_im;
  logic signed [17:0] base_re [3];
  logic signed [17:0] base_im [3];
  logic signed [17:0] times111_re;
  logic signed [17:0] times111_im;
  logic signed [19:0] sum_re [3][4];
  logic signed [19:0] sum_im [3][4];
  logic signed [19:0] next_re [3];
  logic signed [19:0] next_im [3];
  logic [3:0]         angle [3];
  logic [1:0]         part [3];
  logic [1:0]         quarter [3];
  logic               first;
  logic               restart;
  logic [3:0][19:0]   held_re [3];
  logic [3:0][19:0]   held_im [3];
  logic               held_clk;
  logic [3:0]         read_tap;
  logic [1:0]         read_group;
  logic signed [20:0] even_re;
  logic signed [20:0] even_im;
  logic signed [20:0] odd_re;
  logic signed [20:0] odd_im;
  logic [1:0]         combine_quarter;
  logic signed [20:0] total_re;
  logic signed [20:0] total_im;
  logic signed [12:0] high_re;
  logic signed [12:0] high_im;

  // Form d W(0), d W(1) and d W(2) at half scale
  assign times111_re = 18'(in_re) * 18'sd111;
  assign times111_im = 18'(in_im) * 18'sd111;

  always_ff @(posedge clk) begin
    sample_re <= in_re;
    sample_im <= in_im;
    base_re[1] <= times111_re + (18'(in_im) <<< 6);
    base_im[1] <= times111_im - (18'(in_re) <<< 6);
    base_re[2] <= (18'(in_re) <<< 6) + times111_im;
    base_im[2] <= (18'(in_im) <<< 6) - times111_re;
  end

  assign base_re[0] = 18'(sample_re) <<< 7;
  assign base_im[0] = 18'(sample_im) <<< 7;

  // Pick the table angle of each group
  assign angle[0] = 4'd0;
  assign angle[1] = index;
  assign angle[2] = (index >= 4'd6) ? 4'((index << 1) - 5'd12) : 4'(index << 1);

  always_ff @(posedge clk) begin
    for (int g = 0; g < 3; g++) begin
      part[g] <= 2'(angle[g] % 4'd3);
      quarter[g] <= 2'(angle[g] / 4'd3);
    end
    first <= index == 4'd0;
    restart <= index < 4'd4;
  end

  // Accumulate the group sums
  for (genvar g = 0; g < 3; g++) begin : g_group
    logic signed [17:0] pick_re;
    logic signed [17:0] pick_im;
    logic signed [19:0] add_re;
    logic signed [19:0] add_im;
    logic               negate_re;
    logic               negate_im;
    logic signed [19:0] start_re;
    logic signed [19:0] start_im;

    always_comb begin
      case (part[g])
        2'd0: begin
          pick_re = quarter[g][0] ? base_im[0] : base_re[0];
          pick_im = quarter[g][0] ? base_re[0] : base_im[0];
        end
        2'd1: begin
          pick_re = quarter[g][0] ? base_im[1] : base_re[1];
          pick_im = quarter[g][0] ? base_re[1] : base_im[1];
        end
        default: begin
          pick_re = quarter[g][0] ? base_im[2] : base_re[2];
          pick_im = quarter[g][0] ? base_re[2] : base_im[2];
        end
      endcase
    end

    assign negate_re = quarter[g][1];
    assign negate_im = quarter[g][1] ^ quarter[g][0];
    assign add_re = 20'(pick_re) ^ {20{negate_re}};
    assign add_im = 20'(pick_im) ^ {20{negate_im}};

    // Start each sum at the first sample of its residue; add the rounding half once
    always_comb begin
      if (restart) begin
        start_re = first ? 20'sd128 : 20'sd0;
        start_im = first ? 20'sd128 : 20'sd0;
      end else begin
        start_re = sum_re[g][0];
        start_im = sum_im[g][0];
      end
    end

    assign next_re[g] = start_re + add_re + 20'(negate_re);
    assign next_im[g] = start_im + add_im + 20'(negate_im);

    // Rotate the four residues
    always_ff @(posedge clk) begin
      sum_re[g][0] <= sum_re[g][1];
      sum_im[g][0] <= sum_im[g][1];
      sum_re[g][1] <= sum_re[g][2];
      sum_im[g][1] <= sum_im[g][2];
      sum_re[g][2] <= sum_re[g][3];
      sum_im[g][2] <= sum_im[g][3];
      sum_re[g][3] <= next_re[g];
      sum_im[g][3] <= next_im[g];
    end
  end

  // Hold the finished sums for the tap readout
  clock_gate u_held_gate (
    .clk       (clk),
    .enable    (symbol_end),
    .test_mode (test_mode),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    for (int g = 0; g < 3; g++) begin
      for (int r = 0; r < 4; r++) begin
        held_re[g][r] <= sum_re[g][r];
        held_im[g][r] <= sum_im[g][r];
      end
    end
  end

  // Read taps 10, 11, 0 .. 9
  assign read_tap = (read_step >= 4'd2) ? read_step - 4'd2 : read_step + 4'd10;
  assign read_group = 2'(read_tap % 4'd3);

  // Combine residues 0 and 2, 1 and 3
  always_ff @(posedge clk) begin
    combine_quarter <= 2'(read_tap / 4'd3);
    if ((read_tap / 4'd3) == 4'd1 || (read_tap / 4'd3) == 4'd3) begin
      even_re <= 21'($signed(held_re[read_group][0])) - 21'($signed(held_re[read_group][2]));
      even_im <= 21'($signed(held_im[read_group][0])) - 21'($signed(held_im[read_group][2]));
      odd_re <= 21'($signed(held_re[read_group][1])) - 21'($signed(held_re[read_group][3]));
      odd_im <= 21'($signed(held_im[read_group][1])) - 21'($signed(held_im[read_group][3]));
    end else begin
      even_re <= 21'($signed(held_re[read_group][0])) + 21'($signed(held_re[read_group][2]));
      even_im <= 21'($signed(held_im[read_group][0])) + 21'($signed(held_im[read_group][2]));
      odd_re <= 21'($signed(held_re[read_group][1])) + 21'($signed(held_re[read_group][3]));
      odd_im <= 21'($signed(held_im[read_group][1])) + 21'($signed(held_im[read_group][3]));
    end
  end

  // Finish the four-point transform and scale to 12 bits
  always_comb begin
    case (combine_quarter)
      2'd0: begin
        total_re = even_re + odd_re;
        total_im = even_im + odd_im;
      end
      2'd1: begin
        total_re = even_re + odd_im;
        total_im = even_im - odd_re;
      end
      2'd2: begin
        total_re = even_re - odd_re;
        total_im = even_im - odd_im;
      end
      default: begin
        total_re = even_re - odd_im;
        total_im = even_im + odd_re;
      end
    endcase
  end

  assign high_re = 13'(total_re >>> 8);
  assign high_im = 13'(total_im >>> 8);

  always_ff @(posedge clk) begin
    if (high_re[12] != high_re[11]) begin
      tap_re <= high_re[12] ? -12'sd2048 : 12'sd2047;
    end else begin
      tap_re <= high_re[11:0];
    end
    if (high_im[12] != high_im[11]) begin
      tap_im <= high_im[12] ? -12'sd2048 : 12'sd2047;
    end else begin
      tap_im <= high_im[11:0];
    end
  end

endmodule
