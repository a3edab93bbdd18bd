// Format 2 soft bit

module f2_soft_bit (
  input  logic signed [27:0] value,
  input  logic        [4:0]  shift,
  output logic signed [7:0]  soft_bit
);

  logic signed [28:0] doubled;
  logic signed [28:0] shifted;
  logic signed [9:0]  clamped;
  logic signed [10:0] incremented;
  logic signed [9:0]  rounded;

  // Shift the doubled value so that one increment and one halving give the rounding
  assign doubled = {value, 1'b0};
  assign shifted = doubled >>> shift;

  // Clamp before rounding, which keeps the saturated result
  always_comb begin
    if (shifted > 29'sd511) begin
      clamped = 10'sd511;
    end else if (shifted < -29'sd512) begin
      clamped = -10'sd512;
    end else begin
      clamped = shifted[9:0];
    end
  end

  assign incremented = 11'(clamped) + 11'sd1;
  assign rounded = 10'(incremented >>> 1);

  // Saturate to eight bits
  always_comb begin
    if (rounded > 10'sd127) begin
      soft_bit = 8'sd127;
    end else if (rounded < -10'sd128) begin
      soft_bit = -8'sd128;
    end else begin
      soft_bit = rounded[7:0];
    end
  end

endmodule
