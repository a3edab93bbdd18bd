// Decode list

module seq_decode_list (
  input  logic        clk,
  input  logic        test_mode,
  input  logic        write,
  input  logic        write_even,
  input  logic [6:0]  write_index,
  input  logic [3:0]  write_a,
  input  logic [7:0]  write_tag,
  input  logic [6:0]  write_desc_index,
  input  logic [2:0]  write_prb,
  input  logic [9:0]  write_scr,
  input  logic [5:0]  read_index,
  output logic [3:0]  read_a,
  output logic [7:0]  read_tag,
  output logic [6:0]  read_desc_index,
  output logic [2:0]  read_prb,
  output logic [19:0] read_scr
);

  import pucch_pkg::*;

  localparam int ENTRIES = DECODE_ENTRIES;

  logic [3:0] a_bits [ENTRIES];
  logic [7:0] tags [ENTRIES];
  logic [6:0] desc_indices [ENTRIES];
  logic [2:0] prbs [ENTRIES];
  logic [9:0] odd_scrs [ENTRIES];
  logic [9:0] even_scrs [ENTRIES];
  logic [5:0] safe_index;

  // Store one format 2 resource
  // Each entry has its own clock gates, so its flip-flops need no load multiplexer.
  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic       entry_clk;
    logic       even_clk;
    logic [3:0] stored_a;
    logic [7:0] stored_tag;
    logic [6:0] stored_desc_index;
    logic [2:0] stored_prb;
    logic [9:0] stored_odd_scr;
    logic [9:0] stored_even_scr;

    clock_gate u_clock_gate (
      .clk       (clk),
      .enable    (write && (write_index == 7'(k))),
      .test_mode (test_mode),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored_a <= write_a;
      stored_tag <= write_tag;
      stored_desc_index <= write_desc_index;
      stored_prb <= write_prb;
      stored_odd_scr <= write_scr;
    end

    // Keep the even slot's bits of the same rank
    clock_gate u_even_gate (
      .clk       (clk),
      .enable    (write_even && (write_index == 7'(k))),
      .test_mode (test_mode),
      .gated_clk (even_clk)
    );

    always_ff @(posedge even_clk) begin
      stored_even_scr <= write_scr;
    end

    assign a_bits[k] = stored_a;
    assign tags[k] = stored_tag;
    assign desc_indices[k] = stored_desc_index;
    assign prbs[k] = stored_prb;
    assign odd_scrs[k] = stored_odd_scr;
    assign even_scrs[k] = stored_even_scr;
  end

  // Read the entry the decoder asks for
  assign safe_index = (read_index < 6'(ENTRIES)) ? read_index : 6'd0;
  assign read_a = a_bits[safe_index];
  assign read_tag = tags[safe_index];
  assign read_desc_index = desc_indices[safe_index];
  assign read_prb = prbs[safe_index];
  assign read_scr = {odd_scrs[safe_index], even_scrs[safe_index]};

endmodule
