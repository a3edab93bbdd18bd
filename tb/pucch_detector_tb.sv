// PUCCH detector bench

`timescale 1ns / 1ps

module pucch_detector_tb;

  // Run limits
  localparam longint COMMAND_MARGIN_CYCLES = 200000;
  localparam real RUN_LIMIT_NS = 10000000.0;
  localparam longint TAIL_CYCLES = 2000;
  localparam int MISMATCH_PRINTS = 8;
  localparam longint DESC_RELEASE_LIMIT = 64;

  // Clock timing
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 3.218;
  localparam real SAMPLE_LEAD_NS = 0.01;
  localparam real CORE_RESET_PHASE = 0.3;
  localparam real RING_RESET_PHASE_NS = 7.4;
  localparam real RESET_CHECK_NS = 0.5;

  real core_period_ns = 8.138;
  logic clk_core = 1'b0;
  logic ring_clk = 1'b0;
  logic core_sample = 1'b0;
  logic ring_sample = 1'b0;
  longint core_cycle = 0;
  longint ring_cycle = 0;

  // Design inputs
  logic rst_core_n = 1'b1;
  logic rst_ring_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'd0;
  logic re_valid = 1'b0;
  logic [127:0] re_data = 128'd0;
  logic [4:0] re_slot = 5'd0;
  logic [2:0] re_symbol = 3'd0;
  logic [6:0] re_sc = 7'd0;
  logic desc_valid = 1'b0;
  logic [31:0] desc_data = 32'd0;
  logic [7:0] ring_in = 8'd0;
  logic ring_shift = 1'b0;
  logic ring_apply = 1'b0;
  logic bist_en = 1'b0;
  logic [3:0] bist_sel = 4'd0;
  logic bist_men = 1'b0;
  logic bist_wen = 1'b0;
  logic bist_ren = 1'b0;
  logic [8:0] bist_addr = 9'd0;
  logic [47:0] bist_din = 48'd0;
  logic [47:0] bist_bm = 48'd0;
  logic res_ready = 1'b1;

  // Design outputs
  logic [7:0] scan_out;
  logic desc_ready;
  logic [7:0] ring_out;
  logic ring_busy;
  logic [47:0] bist_dout;
  logic res_valid;
  logic [63:0] res_data;

  pucch_detector dut (
    .clk_core   (clk_core),
    .ring_clk   (ring_clk),
    .rst_core_n (rst_core_n),
    .rst_ring_n (rst_ring_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .re_valid   (re_valid),
    .re_data    (re_data),
    .re_slot    (re_slot),
    .re_symbol  (re_symbol),
    .re_sc      (re_sc),
    .desc_valid (desc_valid),
    .desc_ready (desc_ready),
    .desc_data  (desc_data),
    .ring_in    (ring_in),
    .ring_out   (ring_out),
    .ring_shift (ring_shift),
    .ring_apply (ring_apply),
    .ring_busy  (ring_busy),
    .bist_en    (bist_en),
    .bist_sel   (bist_sel),
    .bist_men   (bist_men),
    .bist_wen   (bist_wen),
    .bist_ren   (bist_ren),
    .bist_addr  (bist_addr),
    .bist_din   (bist_din),
    .bist_bm    (bist_bm),
    .bist_dout  (bist_dout),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data)
  );

  // Run state
  string case_list = "";
  string case_names[$];
  int case_position = -1;
  string case_name = "";
  string case_dir = "";
  bit case_active = 1'b0;
  int case_first_error = 0;
  int failed_cases = 0;
  bit bench_done = 1'b0;
  int error_count = 0;
  int command_index = 0;
  string command_text = "";
  longint command_deadline = 64'h7fff_ffff_ffff_ffff;

  // Expected and received results
  logic [63:0] expected_words[$];
  int expected_dropped = 0;
  int received_count = 0;
  int mismatch_count = 0;
  int extra_count = 0;
  longint dropped_seen = 0;
  int status_words = 0;
  longint ready_low_cycles = 0;

  // Figure bookkeeping
  bit figures_from_workload = 1'b0;
  bit measure_figures = 1'b1;
  longint slot_end_cycle[32];
  longint slot_end_ready_low[32];
  bit slot_end_known[32];
  longint f1_latency_max = -1;
  int pitch_slot = -1;
  int pitch_prb = -1;
  longint pitch_cycle = 0;
  longint pitch_ready_low = 0;
  real pitch_sum = 0.0;
  int pitch_count = 0;

  // Protocol monitor state
  bit config_applied = 1'b0;
  bit apply_in_flight = 1'b0;
  bit core_reset_seen = 1'b0;
  bit bist_prev = 1'b0;
  bit hold_prev = 1'b0;
  logic [63:0] hold_data = 64'd0;
  bit early_result_reported = 1'b0;
  bit pending_core_probe = 1'b0;
  longint core_release_cycle = 0;

  // Ring model and monitor state
  logic [7:0] ring_image[32];
  bit ring_known[32];
  bit ring_undefined = 1'b0;
  logic [7:0] ring_out_prev = 8'd0;
  bit ring_shift_prev = 1'b0;
  bit ring_apply_prev = 1'b0;
  int ring_release_edges = 1000;
  bit ring_probe_active = 1'b0;
  bit ring_monitor_started = 1'b0;

  // BIST port model
  logic [47:0] bist_memory[int];
  logic [47:0] bist_due[5];
  bit bist_due_valid[5];
  logic [47:0] bist_shown;
  bit bist_shown_known;
  int bist_step;

  // Release timing by test_mode level
  localparam int RELEASE_LIMIT = 64;
  int core_release_edges[2] = '{-1, -1};
  int ring_release_count[2] = '{-1, -1};

  // Schedule
  string schedule_lines[$];
  int schedule_numbers[$];
  bit schedule_done[$];
  int reset_desc_position = -1;
  int position_after_reset;
  string words[$];
  bit desc_background = 1'b0;
  longint desc_background_deadline = 64'h7fff_ffff_ffff_ffff;

  // Report an error
  function automatic void report_error(string text);
    if (bench_done) return;
    error_count++;
    $display("ERROR (cycle %0d): %s", core_cycle, text);
  endfunction

  // Print a progress line
  function automatic void note(string text);
    if (!bench_done) $display("%s", text);
  endfunction

  // Close the current case
  function automatic void end_case();
    int errors;
    errors = error_count - case_first_error;
    if (errors > 0) failed_cases++;
    $display("[%0.1f ns, cycle %0d] case %s ends: %0d result words received of %0d expected, %0d mismatches, %0d extra, %0d dropped slots reported in %0d status words of %0d expected, %0d errors, %s",
             $realtime, core_cycle, case_name, received_count, expected_words.size(), mismatch_count, extra_count, dropped_seen,
             status_words, expected_dropped, errors, (errors == 0) ? "PASS" : "FAIL");
    case_active = 1'b0;
  endfunction

  // End the run
  task automatic finish_run(string reason);
    if (bench_done) return;
    if (reason.len() > 0) begin
      error_count++;
      $display("ERROR (cycle %0d): %s", core_cycle, reason);
    end
    if (case_active) end_case();
    for (int i = case_position + 1; i < case_names.size(); i++) $display("case %s not run", case_names[i]);
    if (pitch_count > 0) $display("FIGURE prb_slot_cycles %0d", longint'(pitch_sum / pitch_count + 0.5));
    if (f1_latency_max >= 0) $display("FIGURE f1_latency_cycles %0d", f1_latency_max);
    $display("summary: %0d of %0d cases run, %0d failed, %0d errors", case_position + 1, case_names.size(), failed_cases, error_count);
    bench_done = 1'b1;
    if (error_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
    wait (bench_done == 1'b0);
  endtask

  // Describe a result word
  function automatic string describe(logic [63:0] word);
    string fields;
    fields = $sformatf("slot %0d prb %0d index %0d tag %0d", word[61:57], word[56:54], word[53:47], word[46:39]);
    case (word[63:62])
      2'd0: return $sformatf("f1 %s detected %0d kind %0d b0 %0d b1 %0d E %0d", fields, word[38], word[37:36], word[35], word[34], word[25:0]);
      2'd1: return $sformatf("f2 %s detected %0d A %0d bits 0x%04h C %0d", fields, word[38], word[37:34], word[33:21], $signed(word[20:8]));
      2'd2: return $sformatf("erasure %s A %0d", fields, word[37:34]);
      default: return $sformatf("status dropped %0d", word[15:0]);
    endcase
  endfunction

  // Split a line into words
  function automatic void split_line(string line);
    int start;
    words.delete();
    start = -1;
    for (int i = 0; i <= line.len(); i++) begin
      byte character;
      bit blank;
      character = (i < line.len()) ? line.getc(i) : 8'd32;
      blank = (character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13);
      if (blank && start >= 0) begin
        words.push_back(line.substr(start, i - 1));
        start = -1;
      end else if (!blank && start < 0) begin
        start = i;
      end
    end
  endfunction

  // Tell data lines from comments
  function automatic bit is_data_line(string line);
    split_line(line);
    if (words.size() == 0) return 1'b0;
    if (words[0].len() >= 2 && words[0].substr(0, 1) == "//") return 1'b0;
    if (words[0].getc(0) == "#") return 1'b0;
    return 1'b1;
  endfunction

  // Open a case file
  function automatic int open_case_file(string name);
    return $fopen({case_dir, "/", name}, "r");
  endfunction

  // Read a file of hex words
  task automatic read_hex_file(string name, output logic [63:0] values[$]);
    int fd;
    string line;
    logic [63:0] value;
    values.delete();
    fd = open_case_file(name);
    if (fd == 0) begin
      finish_run($sformatf("cannot open %s", name));
      return;
    end
    while ($fgets(line, fd) != 0) begin
      if (!is_data_line(line)) continue;
      if ($sscanf(words[0], "%h", value) != 1) begin
        $fclose(fd);
        finish_run($sformatf("unreadable line in %s: %s", name, line));
        return;
      end
      values.push_back(value);
    end
    $fclose(fd);
  endtask

  // Core clock and sample strobe
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    forever begin
      #(core_period_ns / 2.0 - SAMPLE_LEAD_NS);
      core_sample = 1'b1;
      #(SAMPLE_LEAD_NS);
      core_sample = 1'b0;
      clk_core = 1'b1;
      core_cycle++;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // Ring clock and sample strobe
  initial begin
    #(RING_PHASE_NS);
    forever begin
      #(RING_PERIOD_NS / 2.0 - SAMPLE_LEAD_NS);
      ring_sample = 1'b1;
      #(SAMPLE_LEAD_NS);
      ring_sample = 1'b0;
      ring_clk = 1'b1;
      ring_cycle++;
      if (ring_release_edges < 1000) ring_release_edges++;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // Run watchdog
  initial begin
    #(RUN_LIMIT_NS);
    finish_run($sformatf("watchdog: run longer than %0.0f ns", RUN_LIMIT_NS));
  end

  // Take a result word
  function automatic void take_result(logic [63:0] word, longint cycle);
    int index;
    int slot;
    int prb;
    if (word[63:62] == 2'd3) begin
      status_words++;
      dropped_seen += longint'(word[15:0]);
      if (word[61:16] != 46'd0) report_error($sformatf("status word 0x%016h has nonzero bits above 15", word));
      note($sformatf("status word in cycle %0d: %0d dropped", cycle, word[15:0]));
      return;
    end
    index = received_count;
    received_count++;
    if (index >= expected_words.size()) begin
      extra_count++;
      report_error($sformatf("extra result word %0d: 0x%016h (%s)", index, word, describe(word)));
    end else if (word !== expected_words[index]) begin
      mismatch_count++;
      if (mismatch_count <= MISMATCH_PRINTS) begin
        report_error($sformatf("result word %0d differs", index));
        $display("  expected 0x%016h %s", expected_words[index], describe(expected_words[index]));
        $display("  got      0x%016h %s", word, describe(word));
      end else begin
        error_count++;
      end
    end
    if (word[63:62] != 2'd0) begin
      note($sformatf("result word %0d, format 2 of slot %0d, in cycle %0d", index, word[61:57], cycle));
      return;
    end
    if (!measure_figures) return;
    slot = int'(word[61:57]);
    prb = int'(word[56:54]);

    // Measure slot latency
    if (slot_end_known[slot] && cycle > slot_end_cycle[slot] && ready_low_cycles == slot_end_ready_low[slot]) begin
      if (cycle - slot_end_cycle[slot] > f1_latency_max) f1_latency_max = cycle - slot_end_cycle[slot];
    end

    // Measure PRB pitch
    if (slot != pitch_slot || prb < pitch_prb) begin
      pitch_slot = slot;
      pitch_prb = prb;
      pitch_cycle = cycle;
      pitch_ready_low = ready_low_cycles;
    end else if (prb > pitch_prb) begin
      if (ready_low_cycles == pitch_ready_low) begin
        pitch_sum += real'(cycle - pitch_cycle) / real'(prb - pitch_prb);
        pitch_count++;
      end
      pitch_prb = prb;
      pitch_cycle = cycle;
      pitch_ready_low = ready_low_cycles;
    end
  endfunction

  // Core monitor and result reader
  always @(posedge core_sample) begin
    if (!bench_done) begin
      if (core_cycle > command_deadline) finish_run($sformatf("watchdog: command %0d (%s) took too long", command_index, command_text));
      if (desc_background && core_cycle > desc_background_deadline) finish_run("watchdog: background descriptor write took too long");
      if (!res_ready) ready_low_cycles++;

      // Check outputs during core reset
      if (!rst_core_n && core_cycle > 2 && (desc_ready !== 1'b0 || res_valid !== 1'b0))
        report_error($sformatf("desc_ready %b res_valid %b during core reset", desc_ready, res_valid));

      // Check outputs during BIST
      if (bist_en && bist_prev && (desc_ready !== 1'b0 || res_valid !== 1'b0))
        report_error($sformatf("desc_ready %b res_valid %b while bist_en is high", desc_ready, res_valid));

      // Check result hold
      if (hold_prev && rst_core_n && !core_reset_seen && !bist_en) begin
        if (res_valid !== 1'b1) report_error("res_valid fell before the word was taken");
        else if (res_data !== hold_data) report_error($sformatf("res_data changed from 0x%016h to 0x%016h before it was taken", hold_data, res_data));
      end

      // Check results wait for an apply
      if (rst_core_n && res_valid === 1'b1 && !config_applied && !early_result_reported) begin
        early_result_reported = 1'b1;
        report_error($sformatf("result word 0x%016h before any apply reached the core", res_data));
      end

      // Take a word
      if (rst_core_n && res_valid === 1'b1 && res_ready) take_result(res_data, core_cycle + 1);

      hold_prev = rst_core_n && res_valid === 1'b1 && !res_ready && !bist_en;
      hold_data = res_data;
      core_reset_seen = 1'b0;
      bist_prev = bist_en;
    end
  end

  // Ring monitor
  always @(posedge ring_sample) begin
    if (!bench_done) begin

      // Check busy during and after ring reset
      if (!rst_ring_n && ring_cycle > 2 && ring_busy !== 1'b1) report_error("ring_busy low during ring reset");
      if (rst_ring_n && ring_release_edges <= 1 && ring_busy !== 1'b1)
        report_error($sformatf("ring_busy low %0d ring_clk edges after the ring reset release, before a synchronized release", ring_release_edges));

      // Check busy after an accepted apply
      if (ring_apply_prev && rst_ring_n && ring_busy !== 1'b1) report_error("ring_busy did not rise after an accepted apply");
      if (apply_in_flight && !ring_apply_prev && ring_busy === 1'b0) begin
        apply_in_flight = 1'b0;
        note($sformatf("ring_busy fell in clk_core cycle %0d, %0d result words received", core_cycle, received_count));
      end

      // Check the ring image readback
      // test_mode holds every clock gate open, so the image is forgotten then and stays undefined until it is loaded again.
      if (test_mode) begin
        for (int i = 0; i < 32; i++) ring_known[i] = 1'b0;
        ring_undefined = 1'b1;
      end else if (ring_known[31]) begin
        if (ring_out !== ring_image[31]) report_error($sformatf("ring_out 0x%02h, image byte 31 is 0x%02h", ring_out, ring_image[31]));
      end else if (ring_monitor_started && !ring_undefined && !ring_shift_prev && ring_out !== ring_out_prev) begin
        report_error($sformatf("ring_out changed from 0x%02h to 0x%02h with no accepted shift", ring_out_prev, ring_out));
      end

      // Follow accepted shifts and applies
      ring_shift_prev = ring_shift && ring_busy === 1'b0 && rst_ring_n;
      ring_apply_prev = ring_apply && ring_busy === 1'b0 && rst_ring_n;
      if (ring_shift_prev) begin
        for (int i = 31; i > 0; i--) begin
          ring_image[i] = ring_image[i - 1];
          ring_known[i] = ring_known[i - 1];
        end
        ring_image[0] = ring_in;
        ring_known[0] = !$isunknown(ring_in);
        if (ring_known[31]) ring_undefined = 1'b0;
      end
      if (ring_apply_prev) begin
        config_applied = 1'b1;
        apply_in_flight = 1'b1;
      end
      ring_out_prev = ring_out;
      ring_monitor_started = 1'b1;
    end
  end

  // Assert the core reset
  task automatic assert_core_reset();
    @(posedge clk_core);
    #(CORE_RESET_PHASE * core_period_ns);
    rst_core_n = 1'b0;
    core_reset_seen = 1'b1;
    if (!apply_in_flight) config_applied = 1'b0;
    for (int i = 0; i < 32; i++) slot_end_known[i] = 1'b0;
    #(RESET_CHECK_NS);
    if (desc_ready !== 1'b0 || res_valid !== 1'b0)
      report_error($sformatf("desc_ready %b res_valid %b just after the core reset assertion", desc_ready, res_valid));
  endtask

  // Release the core reset
  task automatic release_core_reset();
    @(posedge clk_core);
    #(CORE_RESET_PHASE * core_period_ns);
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
    pending_core_probe = 1'b1;
    @(negedge clk_core);
  endtask

  // Assert the ring reset
  task automatic assert_ring_reset();
    @(posedge ring_clk);
    #(RING_RESET_PHASE_NS);
    rst_ring_n = 1'b0;
    #(RESET_CHECK_NS);
    if (ring_busy !== 1'b1) report_error("ring_busy not high just after the ring reset assertion");
  endtask

  // Release the ring reset
  task automatic release_ring_reset();
    @(posedge ring_clk);
    #(RING_RESET_PHASE_NS);
    rst_ring_n = 1'b1;
    ring_release_edges = 0;
    ring_probe_active = 1'b1;
    fork
      rotate_ring();
    join_none
  endtask

  // Rotate the ring once after its reset
  // The probe shifts ring_out back into ring_in from the first cycle after the release, so the image comes back unchanged.
  task automatic rotate_ring();
    int refused;
    int shifts;
    refused = 0;
    shifts = 0;
    ring_in = ring_out;
    ring_shift = 1'b1;
    while (shifts < 32) begin
      @(posedge ring_sample);
      if (!rst_ring_n) break;
      if (ring_busy === 1'b0) shifts++;
      else refused++;
      @(negedge ring_clk);
      ring_in = ring_out;
    end
    ring_shift = 1'b0;
    if (refused < 2) report_error($sformatf("first shift after the ring reset release was accepted after %0d refusals", refused));
    note($sformatf("ring probe: first shift after release refused %0d times while busy, then 32 shifts accepted", refused));
    ring_probe_active = 1'b0;
  endtask

  // Wait for the ring probe
  task automatic wait_ring_probe();
    while (ring_probe_active) @(negedge ring_clk);
  endtask

  // Load the ring image
  task automatic run_ring(string name);
    logic [63:0] values[$];
    read_hex_file(name, values);
    if (values.size() != 32) begin
      finish_run($sformatf("%s holds %0d bytes, not 32", name, values.size()));
      return;
    end
    wait_ring_probe();
    @(negedge ring_clk);
    for (int byte_index = 31; byte_index >= 0; byte_index--) begin
      while (ring_busy !== 1'b0) @(negedge ring_clk);
      ring_in = values[byte_index][7:0];
      ring_shift = 1'b1;
      @(posedge ring_sample);
      @(negedge ring_clk);
      ring_shift = 1'b0;
    end
    @(negedge clk_core);
  endtask

  // Request an apply
  task automatic run_apply(bit wait_done);
    wait_ring_probe();
    @(negedge ring_clk);
    while (ring_busy !== 1'b0) @(negedge ring_clk);
    ring_apply = 1'b1;
    @(posedge ring_sample);
    @(negedge ring_clk);
    ring_apply = 1'b0;
    if (wait_done) begin
      while (ring_busy === 1'b1) @(negedge ring_clk);
    end
    @(negedge clk_core);
  endtask

  // Write descriptors
  task automatic run_desc(string name);
    logic [63:0] values[$];
    bit first_probe;
    read_hex_file(name, values);
    first_probe = pending_core_probe;
    foreach (values[i]) begin
      desc_valid = 1'b1;
      desc_data = values[i][31:0];
      forever begin
        @(posedge core_sample);
        if (desc_ready === 1'b1) break;
        @(negedge clk_core);
      end

      // Report the first word after a core reset
      if (i == 0 && first_probe) begin
        note($sformatf("desc: first word after the core reset release taken in cycle %0d after the release", core_cycle + 1 - core_release_cycle));
        if (core_cycle + 1 - core_release_cycle > DESC_RELEASE_LIMIT)
          report_error($sformatf("desc_ready first high %0d cycles after the core reset release", core_cycle + 1 - core_release_cycle));
      end
      @(negedge clk_core);
    end
    desc_valid = 1'b0;
  endtask

  // Drive REs
  task automatic run_slot(string name, int count, int gap);
    int fd;
    int driven;
    string line;
    int slot;
    int symbol;
    int subcarrier;
    logic [127:0] data;
    fd = open_case_file(name);
    if (fd == 0) begin
      finish_run($sformatf("cannot open %s", name));
      return;
    end
    driven = 0;
    while (driven < count && $fgets(line, fd) != 0) begin
      if (!is_data_line(line)) continue;
      if ($sscanf(line, "%d %d %d %h", slot, symbol, subcarrier, data) != 4) begin
        $fclose(fd);
        finish_run($sformatf("unreadable line in %s: %s", name, line));
        return;
      end
      re_valid = 1'b1;
      re_slot = slot[4:0];
      re_symbol = symbol[2:0];
      re_sc = subcarrier[6:0];
      re_data = data;
      if (symbol == 6 && subcarrier % 12 == 11 && driven + 1 == count && slot < 32) begin
        slot_end_cycle[slot] = core_cycle + 1;
        slot_end_ready_low[slot] = ready_low_cycles;
        slot_end_known[slot] = 1'b1;
      end
      driven++;
      @(negedge clk_core);
      re_valid = 1'b0;
      repeat (gap) @(negedge clk_core);
    end
    re_valid = 1'b0;
    $fclose(fd);
    if (driven < count) report_error($sformatf("%s has %0d REs, fewer than %0d", name, driven, count));
  endtask

  // Drive one BIST cycle and check bist_dout at its end
  // The bench keeps the words it wrote and shows each read's data from cycle c + 4 until the next read's data.
  task automatic bist_cycle(int select, logic [47:0] width_mask, bit write, bit read, int address, logic [47:0] data,
                            logic [47:0] mask);
    logic [47:0] stored;
    bist_sel = select[3:0];
    bist_men = write || read;
    bist_wen = write;
    bist_ren = read;
    bist_addr = address[8:0];
    bist_din = data;
    bist_bm = mask;

    // Follow the memory and the read pipeline
    for (int i = 0; i < 4; i++) begin
      bist_due[i] = bist_due[i + 1];
      bist_due_valid[i] = bist_due_valid[i + 1];
    end
    stored = bist_memory.exists(address) ? bist_memory[address] : 48'd0;
    if (write) begin
      stored = ((stored & ~mask) | (data & mask)) & width_mask;
      bist_memory[address] = stored;
    end
    bist_due[4] = stored;
    bist_due_valid[4] = read;

    // Check the output
    @(posedge core_sample);
    if (bist_due_valid[0]) begin
      bist_shown = bist_due[0];
      bist_shown_known = 1'b1;
    end
    if (bist_shown_known && bist_dout !== bist_shown)
      report_error($sformatf("bist sel %0d: bist_dout 0x%012h in cycle %0d of the check, expected 0x%012h", select, bist_dout,
                             bist_step, bist_shown));
    bist_step++;
    @(negedge clk_core);
  endtask

  // Check one SRAM through BIST
  // Reads offer a full-mask write pattern that differs from the memory, so a read that writes shows up. A write
  // without bist_ren between the reads must leave bist_dout alone, and a write with it returns the word as written.
  task automatic run_bist_check(int select, int address);
    logic [47:0] width_mask;
    logic [47:0] first;
    logic [47:0] other;
    logic [47:0] second;
    logic [47:0] mask;
    logic [47:0] expected;
    logic [47:0] third;
    logic [47:0] fourth;
    logic [47:0] ones;
    int other_address;
    if (!bist_en) report_error("bist_check with bist_en low");
    if (select >= 14) width_mask = 48'd0;
    else if (select >= 8 && select <= 11) width_mask = {48{1'b1}};
    else width_mask = {16'd0, {32{1'b1}}};
    first = 48'h5a3c_96e1_0f87 ^ (48'(select) << 40) ^ (48'(address) << 12) ^ (48'(command_index) << 24);
    other = ~first;
    second = {first[23:0], first[47:24]} ^ 48'h0ff0_33cc_a55a;
    mask = 48'hff00_f0f0_cc33;
    expected = ((first & ~mask) | (second & mask)) & width_mask;
    third = {second[11:0], second[47:12]} ^ 48'h3c3c_0ff0_9669;
    fourth = ~third ^ 48'h0000_ffff_0000;
    ones = {48{1'b1}};
    other_address = address ^ 1;
    bist_memory.delete();
    foreach (bist_due_valid[i]) bist_due_valid[i] = 1'b0;
    bist_shown_known = 1'b0;
    bist_step = 0;

    // Write the patterns
    bist_cycle(select, width_mask, 1'b1, 1'b0, address, first, ones);
    bist_cycle(select, width_mask, 1'b1, 1'b0, other_address, other, ones);
    bist_cycle(select, width_mask, 1'b1, 1'b0, address, second, mask);

    // Read both addresses against a differing write pattern
    bist_cycle(select, width_mask, 1'b0, 1'b1, other_address, ~other, ones);
    bist_cycle(select, width_mask, 1'b0, 1'b1, address, ~expected, ones);

    // Write without a read
    bist_cycle(select, width_mask, 1'b1, 1'b0, other_address, third, ones);
    repeat (3) bist_cycle(select, width_mask, 1'b0, 1'b0, address, 48'd0, 48'd0);

    // Read again, then write with a read
    bist_cycle(select, width_mask, 1'b0, 1'b1, address, ~expected, ones);
    bist_cycle(select, width_mask, 1'b1, 1'b1, other_address, fourth, mask);
    repeat (5) bist_cycle(select, width_mask, 1'b0, 1'b0, address, 48'd0, 48'd0);
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
  endtask

  // Measure the reset releases
  // Each port's recovery is timed from the release edge. Once both test_mode levels are known, the bypassed
  // stages must make the core release exactly three edges shorter and the ring release exactly two.
  task automatic run_release_timing();
    int level;
    int edges;
    level = int'(test_mode);
    wait_ring_probe();

    // Time the core reset release
    assert_core_reset();
    repeat (3) @(posedge clk_core);
    release_core_reset();
    edges = 0;
    while (edges < RELEASE_LIMIT) begin
      @(posedge clk_core);
      edges++;
      @(posedge core_sample);
      if (desc_ready === 1'b1) break;
    end
    if (desc_ready !== 1'b1) report_error($sformatf("desc_ready still low %0d cycles after the core reset release", edges));
    core_release_edges[level] = edges;
    pending_core_probe = 1'b0;

    // Time the ring reset release
    assert_ring_reset();
    repeat (3) @(posedge ring_clk);
    @(posedge ring_clk);
    #(RING_RESET_PHASE_NS);
    rst_ring_n = 1'b1;
    if (!test_mode) ring_release_edges = 0;
    edges = 0;
    while (edges < RELEASE_LIMIT) begin
      @(posedge ring_clk);
      edges++;
      @(posedge ring_sample);
      if (ring_busy === 1'b0) break;
    end
    if (ring_busy !== 1'b0) report_error($sformatf("ring_busy still high %0d ring_clk edges after the ring reset release", edges));
    ring_release_count[level] = edges;
    note($sformatf("release timing with test_mode %0d: desc_ready high after %0d clk_core edges, ring_busy low after %0d ring_clk edges",
                   level, core_release_edges[level], ring_release_count[level]));

    // Compare the levels
    if (core_release_edges[0] >= 0 && core_release_edges[1] >= 0) begin
      if (core_release_edges[0] - core_release_edges[1] != 3)
        report_error($sformatf("desc_ready rises %0d clk_core cycles earlier with test_mode high, not 3",
                               core_release_edges[0] - core_release_edges[1]));
      if (ring_release_count[0] - ring_release_count[1] != 2)
        report_error($sformatf("ring_busy falls %0d ring_clk cycles earlier with test_mode high, not 2",
                               ring_release_count[0] - ring_release_count[1]));
    end
    @(negedge clk_core);
  endtask

  // Find the descriptor write to move to the core reset release
  // Ring and expect commands between the reset and the write do not touch the descriptor port, so the write may run first.
  function automatic int desc_after_reset(int position);
    for (int i = position + 1; i < schedule_lines.size(); i++) begin
      if (schedule_done[i]) continue;
      split_line(schedule_lines[i]);
      if (words[0] == "desc") begin
        if (i > position + 1) note($sformatf("line %0d runs first so that its first word is offered in the first cycle after the release", schedule_numbers[i]));
        return i;
      end
      if (words[0] != "ring" && words[0] != "apply" && words[0] != "apply_nowait" && words[0] != "expect" &&
          words[0] != "expect_dropped" && words[0] != "mark_latency") return -1;
    end
    return -1;
  endfunction

  // Run one schedule command
  task automatic run_command(int position);
    string line;
    int line_number;
    string command;
    string name;
    int first;
    int second;
    int third;
    longint budget;
    logic [63:0] values[$];
    line = schedule_lines[position];
    line_number = schedule_numbers[position];
    schedule_done[position] = 1'b1;
    split_line(line);
    command = words[0];
    name = (words.size() > 1) ? words[1] : "";
    first = (words.size() > 1) ? words[1].atoi() : 0;
    second = (words.size() > 2) ? words[2].atoi() : 0;
    third = (words.size() > 3) ? words[3].atoi() : 0;
    command_index = line_number;
    command_text = line;

    // Check the word count
    case (command)
      "apply", "apply_nowait", "wait_results", "bist_enter", "bist_exit", "mark_latency", "release_timing":
        if (words.size() != 1) finish_run($sformatf("schedule line %0d takes no argument: %s", line_number, line));
      "slot":
        if (words.size() != 4) finish_run($sformatf("schedule line %0d needs 3 arguments: %s", line_number, line));
      "bist_check":
        if (words.size() != 3) finish_run($sformatf("schedule line %0d needs 2 arguments: %s", line_number, line));
      "ring", "desc", "desc_nowait", "idle", "ready", "reset_core", "reset_ring", "expect", "expect_dropped", "test_mode":
        if (words.size() != 2) finish_run($sformatf("schedule line %0d needs 1 argument: %s", line_number, line));
      default:
        finish_run($sformatf("unknown schedule command on line %0d: %s", line_number, line));
    endcase

    // Set the command watchdog
    budget = COMMAND_MARGIN_CYCLES;
    if (command == "slot") budget += longint'(second) * (longint'(third) + 1);
    if (command == "idle" || command == "reset_core") budget += longint'(first);
    if (command == "reset_ring") budget += 3 * longint'(first);
    command_deadline = core_cycle + budget;
    note($sformatf("[%0.1f ns, cycle %0d] %0d: %s", $realtime, core_cycle, line_number, line));
    if (command != "desc" && command != "desc_nowait") pending_core_probe = 1'b0;

    // Let a background descriptor write finish first
    if (desc_background && (command == "desc" || command == "desc_nowait" || command == "reset_core" || command == "bist_enter")) begin
      while (desc_background) @(negedge clk_core);
      command_deadline = core_cycle + budget;
    end

    case (command)
      "ring": run_ring(name);
      "apply": run_apply(1'b1);
      "apply_nowait": run_apply(1'b0);
      "desc": run_desc(name);
      "desc_nowait": begin
        desc_background = 1'b1;
        desc_background_deadline = core_cycle + COMMAND_MARGIN_CYCLES;
        fork
          begin
            run_desc(name);
            note($sformatf("[%0.1f ns, cycle %0d] background write of %s done", $realtime, core_cycle, name));
            desc_background = 1'b0;
          end
        join_none
      end
      "slot": run_slot(name, second, third);
      "idle": repeat (first) @(negedge clk_core);
      "wait_results": while (received_count < expected_words.size()) @(negedge clk_core);
      "ready": res_ready = (first != 0);
      "reset_core": begin
        assert_core_reset();
        repeat (first - 1) @(posedge clk_core);
        release_core_reset();
        reset_desc_position = desc_after_reset(position);
      end
      "reset_ring": begin
        wait_ring_probe();
        assert_ring_reset();
        repeat (first - 1) @(posedge ring_clk);
        release_ring_reset();
        @(negedge clk_core);
      end
      "bist_enter": begin
        bist_en = 1'b1;
        for (int i = 0; i < 32; i++) slot_end_known[i] = 1'b0;
        @(negedge clk_core);
      end
      "bist_check": run_bist_check(first, second);
      "test_mode": begin
        test_mode = (first != 0);
        @(negedge clk_core);
      end
      "release_timing": run_release_timing();
      "bist_exit": begin
        bist_en = 1'b0;
        bist_men = 1'b0;
        bist_wen = 1'b0;
        bist_ren = 1'b0;
        @(negedge clk_core);
      end
      "expect": begin
        read_hex_file(name, values);
        foreach (values[i]) expected_words.push_back(values[i]);
      end
      "expect_dropped": expected_dropped += first;
      default: ;
    endcase
  endtask

  // Read the schedule
  task automatic read_schedule();
    int fd;
    int line_number;
    string line;
    fd = $fopen({case_dir, "/schedule.txt"}, "r");
    if (fd == 0) begin
      finish_run($sformatf("cannot open %s/schedule.txt", case_dir));
      return;
    end
    line_number = 0;
    while ($fgets(line, fd) != 0) begin
      line_number++;
      if (!is_data_line(line)) continue;
      while (line.len() > 0 && (line.getc(line.len() - 1) == 8'd10 || line.getc(line.len() - 1) == 8'd13))
        line = line.substr(0, line.len() - 2);
      schedule_lines.push_back(line);
      schedule_numbers.push_back(line_number);
      schedule_done.push_back(1'b0);
    end
    $fclose(fd);
  endtask

  // Split the case list
  task automatic read_case_list();
    int start;
    start = 0;
    for (int i = 0; i <= case_list.len(); i++) begin
      if (i < case_list.len() && case_list.getc(i) != ",") continue;
      if (i == start) begin
        #1;
        finish_run($sformatf("empty case name in +case=%s", case_list));
        return;
      end
      case_names.push_back(case_list.substr(start, i - 1));
      if (case_names[case_names.size() - 1] == "workload") figures_from_workload = 1'b1;
      start = i + 1;
    end
  endtask

  // Forget the previous case
  // Bench-driven inputs go back to their values at the start of a run, so every case begins as it would alone.
  function automatic void clear_case_state();
    if (test_mode || bist_en) note("test_mode and bist_en set to 0 before the resets");
    test_mode = 1'b0;
    bist_en = 1'b0;
    bist_men = 1'b0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    res_ready = 1'b1;
    expected_words.delete();
    expected_dropped = 0;
    received_count = 0;
    mismatch_count = 0;
    extra_count = 0;
    dropped_seen = 0;
    status_words = 0;
    pitch_slot = -1;
    pitch_prb = -1;
    config_applied = 1'b0;
    apply_in_flight = 1'b0;
    early_result_reported = 1'b0;
    ring_undefined = 1'b0;
    core_release_edges = '{-1, -1};
    ring_release_count = '{-1, -1};
    schedule_lines.delete();
    schedule_numbers.delete();
    schedule_done.delete();
    reset_desc_position = -1;
    command_index = 0;
    command_text = "reset before the case";
    command_deadline = 64'h7fff_ffff_ffff_ffff;
    for (int i = 0; i < 32; i++) begin
      ring_known[i] = 1'b0;
      ring_image[i] = 8'd0;
      slot_end_known[i] = 1'b0;
      slot_end_cycle[i] = 0;
      slot_end_ready_low[i] = 0;
    end
  endfunction

  // Run one case
  task automatic run_case(int position);
    case_position = position;
    case_name = case_names[position];
    case_dir = {"tests/cases/", case_name};
    measure_figures = !figures_from_workload || case_name == "workload";
    case_first_error = error_count;
    case_active = 1'b1;
    note($sformatf("[%0.1f ns, cycle %0d] case %s starts, %0d of %0d", $realtime, core_cycle, case_name, position + 1,
                   case_names.size()));
    clear_case_state();
    read_schedule();

    // Reset both domains
    // In the first case the reset checks start after two clock edges, because flip-flops that start at their reset value
    // see no reset edge.
    rst_core_n = 1'b0;
    rst_ring_n = 1'b0;
    repeat (6) @(posedge ring_clk);
    release_ring_reset();
    repeat (8) @(posedge clk_core);
    release_core_reset();
    note($sformatf("[%0.1f ns, cycle %0d] resets released", $realtime, core_cycle));

    // Replay the schedule
    foreach (schedule_lines[i]) begin
      if (!schedule_done[i]) run_command(i);
      if (reset_desc_position >= 0) begin
        position_after_reset = reset_desc_position;
        reset_desc_position = -1;
        run_command(position_after_reset);
      end
    end

    // Collect the remaining results
    command_index = 0;
    command_text = "end of schedule";
    command_deadline = core_cycle + COMMAND_MARGIN_CYCLES + TAIL_CYCLES;
    if (!res_ready) note("end of schedule: res_ready set to 1");
    res_ready = 1'b1;
    while (desc_background) @(negedge clk_core);
    note($sformatf("[%0.1f ns, cycle %0d] end of schedule: waiting for %0d more result words", $realtime, core_cycle,
                   expected_words.size() - received_count));
    while (received_count < expected_words.size()) @(negedge clk_core);
    repeat (int'(TAIL_CYCLES)) @(negedge clk_core);
    wait_ring_probe();

    // Check the totals
    if (dropped_seen != longint'(expected_dropped))
      report_error($sformatf("status words report %0d dropped slots, expected %0d", dropped_seen, expected_dropped));
    end_case();
  endtask

  // Run the cases
  initial begin
    real period;
    if ($value$plusargs("period_ns=%f", period)) core_period_ns = period;
    if (!$value$plusargs("case=%s", case_list)) begin
      #1;
      finish_run("no +case=NAME given");
    end
    read_case_list();
    note($sformatf("cases %s, clk_core period %0.3f ns, ring_clk period %0.1f ns", case_list, core_period_ns, RING_PERIOD_NS));
    if (case_names.size() > 1 && figures_from_workload) note("figures are measured in case workload only");
    #1;
    foreach (case_names[i]) run_case(i);
    finish_run("");
  end

endmodule
