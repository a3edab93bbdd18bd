// Lane tap window, broken mutant copy: bit 9 of tap10_im inverted where it loads

module lane_window (
  input  logic               clk,
  input  logic signed [11:0] tap_re,
  input  logic signed [11:0] tap_im,
  input  logic               tap_valid,
  input  logic [3:0]         tap_step,
  input  logic [3:0]         emit_tap,
  input  logic [1:0]         window_length,
  output logic signed [13:0] window_re,
  output logic signed [13:0] window_im,
  output logic signed [11:0] plain_re,
  output logic signed [11:0] plain_im
);

  // Taps arrive in the order 10, 11, 0 .. 9. Taps 10 and 11 are kept so that
  // the windows of taps 10 and 11 close in the first two cycles of the next symbol.
  // Members 1 and 2 of a window are turned by C(11) and C(22) as they enter the
  // history, so the window sum keeps its one-cycle path.

  logic signed [11:0] last_re;
  logic signed [11:0] last_im;
  logic signed [18:0] part1_re;
  logic signed [18:0] part1_im;
  logic signed [19:0] part2_re;
  logic signed [19:0] part2_im;
  logic signed [12:0] turn1_re;
  logic signed [12:0] turn1_im;
  logic signed [12:0] turn2_re;
  logic signed [12:0] turn2_im;
  logic signed [12:0] last_turn_re;
  logic signed [12:0] last_turn_im;
  logic signed [12:0] before_turn_re;
  logic signed [12:0] before_turn_im;
  logic signed [11:0] tap10_re;
  logic signed [11:0] tap10_im;
  logic signed [12:0] tap10_turn_re;
  logic signed [12:0] tap10_turn_im;
  logic signed [11:0] tap11_re;
  logic signed [11:0] tap11_im;
  logic signed [11:0] first_re;
  logic signed [11:0] first_im;
  logic signed [12:0] second_re;
  logic signed [12:0] second_im;
  logic signed [12:0] third_re;
  logic signed [12:0] third_im;

  // Turn the new tap by C(11) = (-247, -66) and the last tap by C(22) = (222, 128)
  // The 256 x part of 247 and 222 leaves the rounding unchanged and is added after it.
  assign part1_re = (19'(tap_re) <<< 3) + 19'(tap_re) + (19'(tap_im) <<< 6) + (19'(tap_im) <<< 1) + 19'sd128;
  assign part1_im = (19'(tap_im) <<< 3) + 19'(tap_im) - (19'(tap_re) <<< 6) - (19'(tap_re) <<< 1) + 19'sd128;
  assign part2_re = 20'sd128 - (20'(last_re) <<< 5) - (20'(last_re) <<< 1) - (20'(last_im) <<< 7);
  assign part2_im = 20'sd128 + (20'(last_re) <<< 7) - (20'(last_im) <<< 5) - (20'(last_im) <<< 1);
  assign turn1_re = 13'(part1_re >>> 8) - 13'(tap_re);
  assign turn1_im = 13'(part1_im >>> 8) - 13'(tap_im);
  assign turn2_re = 13'(part2_re >>> 8) + 13'(last_re);
  assign turn2_im = 13'(part2_im >>> 8) + 13'(last_im);

  // Keep the tap history
  always_ff @(posedge clk) begin
    last_re <= tap_re;
    last_im <= tap_im;
    last_turn_re <= turn1_re;
    last_turn_im <= turn1_im;
    before_turn_re <= turn2_re;
    before_turn_im <= turn2_im;
    if (tap_valid && tap_step == 4'd1) begin
      tap10_re <= last_re;
      tap10_im <= {last_im[11:10], !last_im[9], last_im[8:0]};
      tap10_turn_re <= last_turn_re;
      tap10_turn_im <= last_turn_im;
    end
    if (tap_valid && tap_step == 4'd2) begin
      tap11_re <= last_re;
      tap11_im <= last_im;
    end
  end

  // Select the window members
  always_comb begin
    if (emit_tap == 4'd10) begin
      first_re = tap10_re;
      first_im = tap10_im;
      second_re = last_turn_re;
      second_im = last_turn_im;
    end else if (emit_tap == 4'd11) begin
      first_re = tap11_re;
      first_im = tap11_im;
      second_re = tap10_turn_re;
      second_im = tap10_turn_im;
    end else begin
      first_re = tap_re;
      first_im = tap_im;
      second_re = last_turn_re;
      second_im = last_turn_im;
    end
    if (window_length == 2'd3) begin
      third_re = before_turn_re;
      third_im = before_turn_im;
    end else begin
      third_re = '0;
      third_im = '0;
    end
    if (window_length < 2'd2) begin
      second_re = '0;
      second_im = '0;
    end
  end

  // Add the window
  always_ff @(posedge clk) begin
    window_re <= 14'(first_re) + 14'(second_re) + 14'(third_re);
    window_im <= 14'(first_im) + 14'(second_im) + 14'(third_im);
    plain_re <= first_re;
    plain_im <= first_im;
  end

endmodule
