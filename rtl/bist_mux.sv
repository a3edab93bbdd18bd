// BIST access

module bist_mux (
  input  logic           clk,
  input  logic           rst_n,
  input  logic           bist_en,
  input  logic [3:0]     bist_sel,
  input  logic           bist_men,
  input  logic           bist_wen,
  input  logic           bist_ren,
  input  logic [8:0]     bist_addr,
  input  logic [47:0]    bist_din,
  input  logic [47:0]    bist_bm,
  output logic [13:0]    sram_sel,
  output logic           sram_men,
  output logic           sram_wen,
  output logic           sram_ren,
  output logic [8:0]     sram_addr,
  output logic [47:0]    sram_din,
  output logic [47:0]    sram_bm,
  input  logic [255:0]   grid_dout,
  input  logic [191:0]   store_dout,
  input  logic [31:0]    desc_dout,
  input  logic [31:0]    result_dout,
  output logic [47:0]    bist_dout
);

  logic        port_en;
  logic [3:0]  port_sel;
  logic [13:0] read_select;
  logic [13:0] data_select;
  logic [47:0] selected;

  // Register the request at the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_en <= 1'b0;
      port_sel <= 4'd0;
      sram_men <= 1'b0;
      sram_wen <= 1'b0;
      sram_ren <= 1'b0;
    end else begin
      port_en <= bist_en;
      port_sel <= bist_sel;
      sram_men <= bist_men;
      sram_wen <= bist_wen;
      sram_ren <= bist_ren;
    end
  end

  always_ff @(posedge clk) begin
    sram_addr <= bist_addr;
    sram_din <= bist_din;
    sram_bm <= bist_bm;
  end

  // Decode the SRAM index
  always_comb begin
    for (int i = 0; i < 14; i++) begin
      sram_sel[i] = port_en && (port_sel == 4'(i));
    end
  end

  // Delay the select to the capture register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_select <= 14'd0;
      data_select <= 14'd0;
    end else begin
      read_select <= sram_sel;
      data_select <= read_select;
    end
  end

  // Pick the read data, zero-extended
  always_comb begin
    selected = 48'd0;
    for (int i = 0; i < 8; i++) begin
      if (data_select[i]) begin
        selected = selected | {16'd0, grid_dout[32 * i +: 32]};
      end
    end
    for (int i = 0; i < 4; i++) begin
      if (data_select[8 + i]) begin
        selected = selected | store_dout[48 * i +: 48];
      end
    end
    if (data_select[12]) begin
      selected = selected | {16'd0, desc_dout};
    end
    if (data_select[13]) begin
      selected = selected | {16'd0, result_dout};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_dout <= 48'd0;
    end else begin
      bist_dout <= selected;
    end
  end

endmodule
