// Reset distribution stage, mutant copy: test_mode stuck at 1 at pin S of the bypass

module reset_stage (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage;

  // Assert with the synchronized reset, release one edge later
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage <= 1'b0;
    end else begin
      stage <= 1'b1;
    end
  end

  // Bypass for scan
  // The mux is a kit cell so that synthesis cannot merge the reset into the logic behind it.
  sg13g2_mux2_1 u_bypass (
    .A0 (stage),
    .A1 (rst_in_n),
    .S  (1'b1),
    .X  (rst_out_n)
  );

endmodule
