// Grid bank

module grid_bank (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  logic       access;
  logic [8:0] address;

  // Share the single port
  assign access = wr_en || rd_en;
  assign address = wr_en ? wr_addr : rd_addr;

  sram_512x32 u_sram (
    .clk       (clk),
    .men       (access),
    .wen       (wr_en),
    .ren       (rd_en),
    .addr      (address),
    .din       (wr_data),
    .bm        ({32{1'b1}}),
    .bist_sel  (bist_sel),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .dout      (rd_data)
  );

  // The writer fills a bank only while no lane reads it
  write_read_exclusive : assert property (@(posedge clk) !(wr_en && rd_en));

endmodule
