// Correlation store

module corr_store (
  input  logic        clk,
  input  logic        we,
  input  logic [7:0]  waddr,
  input  logic [47:0] wdata,
  input  logic [47:0] wmask,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [47:0] rd_data,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [47:0] bist_din,
  input  logic [47:0] bist_bm
);

  logic       access;
  logic       read;
  logic [7:0] address;

  // Give the lane write priority
  assign read = rd_en && !we;
  assign access = we || rd_en;
  assign address = we ? waddr : rd_addr;

  sram_256x48 u_sram (
    .clk       (clk),
    .men       (access),
    .wen       (we),
    .ren       (read),
    .addr      (address),
    .din       (wdata),
    .bm        (wmask),
    .bist_sel  (bist_sel),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .dout      (rd_data)
  );

endmodule
