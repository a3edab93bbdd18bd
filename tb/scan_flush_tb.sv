// Scan flush bench

`timescale 1ns / 10ps

module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int RING_CHAIN = 7;
  localparam int MARGIN = 128;
  localparam int MAX_CYCLES = 4096;
  localparam realtime PERIOD = 40.0;
  localparam realtime RING_OFFSET = 10.0;

  // Ports
  logic         clk_core = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_ring_n = 1'b1;
  logic         test_mode = 1'b1;
  logic         scan_en = 1'b1;
  logic [7:0]   scan_in = '0;
  wire  [7:0]   scan_out;
  logic         re_valid = 1'b0;
  logic [127:0] re_data = '0;
  logic [4:0]   re_slot = '0;
  logic [2:0]   re_symbol = '0;
  logic [6:0]   re_sc = '0;
  logic         desc_valid = 1'b0;
  wire          desc_ready;
  logic [31:0]  desc_data = '0;
  logic [7:0]   ring_in = '0;
  wire  [7:0]   ring_out;
  logic         ring_shift = 1'b0;
  logic         ring_apply = 1'b0;
  wire          ring_busy;
  logic         bist_en = 1'b0;
  logic [3:0]   bist_sel = '0;
  logic         bist_men = 1'b0;
  logic         bist_wen = 1'b0;
  logic         bist_ren = 1'b0;
  logic [8:0]   bist_addr = '0;
  logic [47:0]  bist_din = '0;
  logic [47:0]  bist_bm = '0;
  wire  [47:0]  bist_dout;
  wire          res_valid;
  logic         res_ready = 1'b0;
  wire  [63:0]  res_data;

  pucch_detector dut (.*);

  // Expected chains
  int expected_length [CHAINS];
  bit inverted [CHAINS];
  int cycles;

  // Patterns in and values seen at scan_out after each edge
  bit   pattern [CHAINS][MAX_CYCLES];
  logic seen [CHAINS][MAX_CYCLES];

  initial begin
    int longest;
    bit missing;
    longest = 0;
    missing = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d_length=%%d", chain), expected_length[chain])) begin
        $display("scan flush: plusarg chain%0d_length missing", chain);
        missing = 1;
      end
      if (!$value$plusargs($sformatf("chain%0d_inverted=%%d", chain), inverted[chain])) begin
        inverted[chain] = 0;
      end
      if (expected_length[chain] > longest) begin
        longest = expected_length[chain];
      end
    end
    if (missing) begin
      $fatal(1, "scan flush: FAIL, chain lengths not given");
    end
    cycles = longest + MARGIN;
    if (cycles > MAX_CYCLES) begin
      $fatal(1, "scan flush: FAIL, chains longer than %0d", MAX_CYCLES - MARGIN);
    end
    fill_patterns();
  end

  // Fill each chain's pattern from its own shift register
  function automatic void fill_patterns();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [31:0] state;
      state = 32'h9e37_79b9 ^ (32'h0101_0101 * (chain + 1));
      for (int cycle = 0; cycle < MAX_CYCLES; cycle++) begin
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        pattern[chain][cycle] = state[0];
      end
    end
  endfunction

  // Clocks, both at the shift period
  initial begin
    #(PERIOD);
    forever begin
      #(PERIOD / 2) clk_core = ~clk_core;
    end
  end

  initial begin
    #(PERIOD + RING_OFFSET);
    forever begin
      #(PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  // Shift the core chains: sample after each rising edge, then drive the next bit
  int core_cycle = 0;
  initial begin
    wait (cycles > 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain != RING_CHAIN) begin
        scan_in[chain] = pattern[chain][0];
      end
    end
    while (core_cycle < cycles) begin
      @(negedge clk_core);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (chain != RING_CHAIN) begin
          seen[chain][core_cycle] = scan_out[chain];
          scan_in[chain] = pattern[chain][core_cycle + 1];
        end
      end
      core_cycle++;
      if (core_cycle % 256 == 0) begin
        $display("scan flush: clk_core edge %0d of %0d", core_cycle, cycles);
      end
    end
  end

  // Shift the ring chain in the same way on ring_clk
  int ring_cycle = 0;
  initial begin
    wait (cycles > 0);
    scan_in[RING_CHAIN] = pattern[RING_CHAIN][0];
    while (ring_cycle < cycles) begin
      @(negedge ring_clk);
      seen[RING_CHAIN][ring_cycle] = scan_out[RING_CHAIN];
      scan_in[RING_CHAIN] = pattern[RING_CHAIN][ring_cycle + 1];
      ring_cycle++;
    end
  end

  // Find the delay at which scan_out repeats the pattern to the end
  function automatic int measured_length(int chain);
    for (int length = 1; length <= cycles - MARGIN / 2; length++) begin
      bit match;
      match = 1;
      for (int cycle = length - 1; cycle < cycles && match; cycle++) begin
        if (seen[chain][cycle] !== (pattern[chain][cycle - length + 1] ^ inverted[chain])) begin
          match = 0;
        end
      end
      if (match) begin
        return length;
      end
    end
    return -1;
  endfunction

  // Compare each chain with its expected length
  initial begin
    int failures;
    failures = 0;
    wait (cycles > 0);
    wait (core_cycle == cycles && ring_cycle == cycles);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = measured_length(chain);
      if (length == expected_length[chain]) begin
        $display("scan flush: chain %0d length %0d PASS", chain, length);
      end else begin
        failures++;
        if (length < 0) begin
          $display("scan flush: chain %0d FAIL, pattern never seen at scan_out[%0d], expected after %0d edges",
                   chain, chain, expected_length[chain]);
        end else begin
          $display("scan flush: chain %0d FAIL, pattern seen after %0d edges, expected %0d",
                   chain, length, expected_length[chain]);
        end
      end
    end
    if (failures == 0) begin
      $display("scan flush: bench PASS");
    end else begin
      $error("scan flush: bench FAIL, %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
