// Proof models of the kit cells and SRAM macros

// Bypass multiplexer of the reset registers
module sg13g2_mux2_1 (
  input  logic A0,
  input  logic A1,
  input  logic S,
  output logic X
);

  assign X = S ? A1 : A0;

endmodule

// Clock gate, which the proof turns into enables of the gated registers
module sg13g2_slgcp_1 (
  output logic GCLK,
  input  logic GATE,
  input  logic CLK,
  input  logic SCE
);

  logic enable;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

// SRAM macro without contents
// It keeps its last read word and takes a free word on every read. The proof gives both copies the same free word
// and checks that both drive the macro alike, so the two copies read the same contents. The ports are kept, since
// the proof compares them.
module sram_proof_macro #(
  parameter int WORDS = 256,
  parameter int BITS = 32
) (
  input  logic                                A_CLK,
  (* keep *) input  logic                     A_MEN,
  (* keep *) input  logic                     A_WEN,
  (* keep *) input  logic                     A_REN,
  (* keep *) input  logic [$clog2(WORDS)-1:0] A_ADDR,
  (* keep *) input  logic [BITS-1:0]          A_DIN,
  (* keep *) input  logic [BITS-1:0]          A_BM,
  output logic [BITS-1:0]                     A_DOUT
);

  logic [BITS-1:0] read_word;
  logic [BITS-1:0] held_word;

  // Give the free word a driver, which the proof replaces by its shared input
  // Without a driver, elaboration would fold the read into an unknown constant.
  always_ff @(posedge A_CLK) begin
    read_word <= read_word;
  end

  // Take the free word on a read, the write-through included
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_REN) begin
      held_word <= read_word;
    end
  end

  assign A_DOUT = held_word;

endmodule

// Grid bank macro
// Every wrapper ties the macro's own BIST port off, so the model leaves it unused.
module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_proof_macro #(
    .WORDS (512),
    .BITS  (32)
  ) u_proof (
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_REN  (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN  (A_DIN),
    .A_BM   (A_BM),
    .A_DOUT (A_DOUT)
  );

endmodule

// Correlation store macro
// Every wrapper ties the macro's own BIST port off, so the model leaves it unused.
module RM_IHPSG13_1P_256x48_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [47:0] A_DIN,
  input  logic        A_DLY,
  output logic [47:0] A_DOUT,
  input  logic [47:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [47:0] A_BIST_DIN,
  input  logic [47:0] A_BIST_BM
);

  sram_proof_macro #(
    .WORDS (256),
    .BITS  (48)
  ) u_proof (
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_REN  (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN  (A_DIN),
    .A_BM   (A_BM),
    .A_DOUT (A_DOUT)
  );

endmodule

// Table macro
// Every wrapper ties the macro's own BIST port off, so the model leaves it unused.
module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  sram_proof_macro #(
    .WORDS (256),
    .BITS  (32)
  ) u_proof (
    .A_CLK  (A_CLK),
    .A_MEN  (A_MEN),
    .A_WEN  (A_WEN),
    .A_REN  (A_REN),
    .A_ADDR (A_ADDR),
    .A_DIN  (A_DIN),
    .A_BM   (A_BM),
    .A_DOUT (A_DOUT)
  );

endmodule
