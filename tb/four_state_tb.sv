// Reset from unknown state bench

`timescale 1ns / 10ps

module four_state_tb;

  localparam realtime CORE_PERIOD = 8.138;
  localparam realtime RING_PERIOD = 20.0;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  // Ports, unknown until the bench drives them
  logic         clk_core;
  logic         ring_clk;
  logic         rst_core_n;
  logic         rst_ring_n;
  logic         test_mode;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         re_valid;
  logic [127:0] re_data;
  logic [4:0]   re_slot;
  logic [2:0]   re_symbol;
  logic [6:0]   re_sc;
  logic         desc_valid;
  wire          desc_ready;
  logic [31:0]  desc_data;
  logic [7:0]   ring_in;
  wire  [7:0]   ring_out;
  logic         ring_shift;
  logic         ring_apply;
  wire          ring_busy;
  logic         bist_en;
  logic [3:0]   bist_sel;
  logic         bist_men;
  logic         bist_wen;
  logic         bist_ren;
  logic [8:0]   bist_addr;
  logic [47:0]  bist_din;
  logic [47:0]  bist_bm;
  wire  [47:0]  bist_dout;
  wire          res_valid;
  logic         res_ready;
  wire  [63:0]  res_data;

  pucch_detector dut (.*);

  int failures = 0;
  bit checking = 0;
  bit core_released = 0;
  bit ring_released = 0;
  int unknown_res_data = 0;
  int unknown_bist_dout = 0;
  int unknown_ring_out = 0;

  function automatic void fail(string text);
    failures++;
    if (failures <= 20) begin
      $display("four state: FAIL at %0.3f ns, %s", $realtime, text);
    end
  endfunction

  // Drive the inputs after power-up with both resets asserted
  initial begin
    #2;
    $display("four state: inputs driven, both resets asserted, test_mode 0, scan_en 0");
    clk_core = 1'b0;
    ring_clk = 1'b0;
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    re_valid = 1'b0;
    re_data = '0;
    re_slot = '0;
    re_symbol = '0;
    re_sc = '0;
    desc_valid = 1'b0;
    desc_data = '0;
    ring_in = '0;
    ring_shift = 1'b0;
    ring_apply = 1'b0;
    bist_en = 1'b0;
    bist_sel = '0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_addr = '0;
    bist_din = '0;
    bist_bm = '0;
    res_ready = 1'b1;

    // Check the reset values before any clock edge
    #2;
    check_core("before the first clock edge");
    check_ring("before the first clock edge");
    if (desc_ready !== 1'b0 || res_valid !== 1'b0) begin
      fail($sformatf("desc_ready %b and res_valid %b during the core reset, 0 expected", desc_ready, res_valid));
    end
    if (ring_busy !== 1'b1) begin
      fail($sformatf("ring_busy %b during the ring reset, 1 expected", ring_busy));
    end
    checking = 1;
  end

  // Clocks
  initial begin
    #6;
    forever begin
      #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end
  end

  initial begin
    #7;
    forever begin
      #(RING_PERIOD / 2) ring_clk = ~ring_clk;
    end
  end

  // Release the resets on falling edges
  initial begin
    wait (checking);
    repeat (RESET_CYCLES) @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1;
    $display("four state: rst_core_n released at %0.3f ns", $realtime);
  end

  initial begin
    wait (checking);
    repeat (RESET_CYCLES) @(negedge ring_clk);
    rst_ring_n = 1'b1;
    ring_released = 1;
    $display("four state: rst_ring_n released at %0.3f ns", $realtime);
  end

  function automatic void check_core(string when);
    if ($isunknown(desc_ready)) begin
      fail($sformatf("desc_ready is %b %s", desc_ready, when));
    end
    if ($isunknown(res_valid)) begin
      fail($sformatf("res_valid is %b %s", res_valid, when));
    end
  endfunction

  function automatic void check_ring(string when);
    if ($isunknown(ring_busy)) begin
      fail($sformatf("ring_busy is %b %s", ring_busy, when));
    end
  endfunction

  // Check the core outputs on every falling edge of clk_core
  int core_cycle = 0;
  initial begin
    wait (checking);
    while (core_cycle < RESET_CYCLES + RUN_CYCLES) begin
      @(negedge clk_core);
      core_cycle++;
      check_core($sformatf("in clk_core cycle %0d", core_cycle));
      if (res_valid === 1'b0 && $isunknown(res_data)) begin
        unknown_res_data++;
      end
      if ($isunknown(bist_dout)) begin
        unknown_bist_dout++;
      end
      if (core_cycle % 100 == 0) begin
        $display("four state: clk_core cycle %0d, desc_ready %b res_valid %b", core_cycle, desc_ready, res_valid);
      end
    end
  end

  // Check the ring outputs on every falling edge of ring_clk
  initial begin
    wait (checking);
    forever begin
      @(negedge ring_clk);
      check_ring("on a falling ring_clk edge");
      if ($isunknown(ring_out)) begin
        unknown_ring_out++;
      end
    end
  end

  // Report
  initial begin
    wait (checking);
    wait (core_cycle == RESET_CYCLES + RUN_CYCLES);
    $display("four state: ring_busy %b at the end", ring_busy);
    $display("four state: cycles with res_data unknown while res_valid is low: %0d", unknown_res_data);
    $display("four state: cycles with bist_dout unknown: %0d", unknown_bist_dout);
    $display("four state: ring_clk cycles with ring_out unknown: %0d", unknown_ring_out);
    if (failures == 0) begin
      $display("four state: bench PASS");
    end else begin
      $error("four state: bench FAIL, %0d checks failed", failures);
    end
    $finish;
  end

endmodule
