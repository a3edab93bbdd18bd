// Lane tap window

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

  logic signed [11:0] last_re;
  logic signed [11:0] last_im;
  logic signed [11:0] before_re;
  logic signed [11:0] before_im;
  logic signed [11:0] tap10_re;
  logic signed [11:0] tap10_im;
  logic signed [11:0] tap11_re;
  logic signed [11:0] tap11_im;
  logic signed [11:0] first_re;
  logic signed [11:0] first_im;
  logic signed [11:0] second_re;
  logic signed [11:0] second_im;
  logic signed [11:0] third_re;
  logic signed [11:0] third_im;

  // Keep the tap history
  always_ff @(posedge clk) begin
    last_re <= tap_re;
    last_im <= tap_im;
    before_re <= last_re;
    before_im <= last_im;
    if (tap_valid && tap_step == 4'd1) begin
      tap10_re <= last_re;
      tap10_im <= last_im;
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
      second_re = last_re;
      second_im = last_im;
    end else if (emit_tap == 4'd11) begin
      first_re = tap11_re;
      first_im = tap11_im;
      second_re = tap10_re;
      second_im = tap10_im;
    end else begin
      first_re = tap_re;
      first_im = tap_im;
      second_re = last_re;
      second_im = last_im;
    end
    if (window_length == 2'd3) begin
      third_re = before_re;
      third_im = before_im;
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
