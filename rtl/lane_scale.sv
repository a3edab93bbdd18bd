// Correlator value scaling

module lane_scale #(
  parameter int WIDTH = 16
) (
  input  logic signed [WIDTH-1:0] value,
  input  logic        [2:0]       shift,
  output logic signed [11:0]      scaled
);

  logic signed [WIDTH:0] half;
  logic signed [WIDTH:0] rounded;
  logic signed [WIDTH:0] shifted;

  // Round half up
  always_comb begin
    half = '0;
    if (shift != 3'd0) begin
      half = {{WIDTH{1'b0}}, 1'b1} << (shift - 3'd1);
    end
  end

  assign rounded = value + half;
  assign shifted = rounded >>> shift;

  // Saturate to 12 bits
  always_comb begin
    if (shifted > 2047) begin
      scaled = 12'sd2047;
    end else if (shifted < -2048) begin
      scaled = -12'sd2048;
    end else begin
      scaled = shifted[11:0];
    end
  end

endmodule
