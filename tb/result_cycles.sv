// Result word cycles

module result_cycles;

  longint ready_low;

  initial ready_low = 0;

  // Print every taken word with its cycle and the res_ready low count
  // The test and the numbering copy the bench's result reader, so a word here is a word the bench takes in the same cycle.
  always @(posedge pucch_detector_tb.core_sample) begin
    if (!pucch_detector_tb.bench_done) begin
      if (!pucch_detector_tb.res_ready) ready_low++;
      if (pucch_detector_tb.rst_core_n && pucch_detector_tb.res_valid === 1'b1 && pucch_detector_tb.res_ready)
        $display("RESULT %0d %0d %016h", pucch_detector_tb.core_cycle + 1, ready_low, pucch_detector_tb.res_data);
    end
  end

endmodule

bind pucch_detector_tb result_cycles u_result_cycles ();
