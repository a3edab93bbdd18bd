// Grid SRAM wrapper

module sram_512x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [31:0] din,
  input  logic [31:0] bm,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] dout
);

  logic        macro_men;
  logic        macro_wen;
  logic        macro_ren;
  logic [8:0]  macro_addr;
  logic [31:0] macro_din;
  logic [31:0] macro_bm;
  logic [31:0] macro_dout;

  // Select the BIST port
  assign macro_men = bist_sel ? bist_men : men;
  assign macro_wen = bist_sel ? bist_wen : wen;
  assign macro_ren = bist_sel ? bist_ren : ren;
  assign macro_addr = bist_sel ? bist_addr : addr;
  assign macro_din = bist_sel ? bist_din : din;
  assign macro_bm = bist_sel ? bist_bm : bm;

  // Tie off the macro's own BIST port
  RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (macro_men),
    .A_WEN       (macro_wen),
    .A_REN       (macro_ren),
    .A_ADDR      (macro_addr),
    .A_DIN       (macro_din),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        (macro_bm),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

  // Capture the read data
  always_ff @(posedge clk) begin
    dout <= macro_dout;
  end

endmodule
