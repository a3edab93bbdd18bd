// Two-lane event trace

module trace_2l;

  localparam int LANES = 2;

  longint cycle;
  longint read_waits;
  longint read_grants;
  longint list_waits [LANES];
  int queue_most;
  logic [7:0] complete_prev;

  // Name the events of a word
  function automatic string word_fields(logic [63:0] word);
    return $sformatf("type %0d slot %0d prb %0d index %0d", word[63:62], word[61:57], word[56:54], word[53:47]);
  endfunction

  initial begin
    read_waits = 0;
    read_grants = 0;
    for (int i = 0; i < LANES; i++) list_waits[i] = 0;
    complete_prev = '0;
    queue_most = 0;
  end

  always @(negedge pucch_detector_tb.clk_core) begin

    // Number the cycles as the bench does
    // An event seen at a falling edge is taken at the next rising edge, which the bench numbers core_cycle + 1.
    cycle = pucch_detector_tb.core_cycle + 1;

    // Slot ends at the writer
    if (pucch_detector_tb.dut.slot_done)
      $display("TRACE %0d slot_done slot %0d", cycle, pucch_detector_tb.dut.slot_done_num);
    if (pucch_detector_tb.dut.mrc_slot_start)
      $display("TRACE %0d lanes_start", cycle);

    // Lane jobs and their last drain writes
    if (pucch_detector_tb.dut.g_lane[0].u_corr_lane.job_valid && pucch_detector_tb.dut.g_lane[0].u_corr_lane.job_ready)
      $display("TRACE %0d job lane 0 prb %0d ant %0d users %0d", cycle, pucch_detector_tb.dut.job_prb[2:0],
               pucch_detector_tb.dut.job_ant[1:0], pucch_detector_tb.dut.job_count[5:0]);
    if (pucch_detector_tb.dut.g_lane[1].u_corr_lane.job_valid && pucch_detector_tb.dut.g_lane[1].u_corr_lane.job_ready)
      $display("TRACE %0d job lane 1 prb %0d ant %0d users %0d", cycle, pucch_detector_tb.dut.job_prb[5:3],
               pucch_detector_tb.dut.job_ant[3:2], pucch_detector_tb.dut.job_count[11:6]);
    if (pucch_detector_tb.dut.done_valid[0])
      $display("TRACE %0d drain_done lane 0 prb %0d ant %0d", cycle, pucch_detector_tb.dut.done_prb[2:0], pucch_detector_tb.dut.done_ant[1:0]);
    if (pucch_detector_tb.dut.done_valid[1])
      $display("TRACE %0d drain_done lane 1 prb %0d ant %0d", cycle, pucch_detector_tb.dut.done_prb[5:3], pucch_detector_tb.dut.done_ant[3:2]);

    // Lanes idle for want of a resource list
    for (int i = 0; i < LANES; i++) begin
      if (pucch_detector_tb.dut.u_sequencer.active_valid && !pucch_detector_tb.dut.job_valid[i]
          && (pucch_detector_tb.dut.u_sequencer.lane_prb[i] <= pucch_detector_tb.dut.u_sequencer.prb_last)
          && (pucch_detector_tb.dut.u_sequencer.lane_prb[i] >= pucch_detector_tb.dut.u_sequencer.lists_ready)) begin
        list_waits[i]++;
      end
    end

    // PRBs complete in the stores
    if (pucch_detector_tb.dut.u_sequencer.prb_complete != complete_prev && pucch_detector_tb.dut.u_sequencer.prb_complete != 8'd0)
      $display("TRACE %0d prb_complete mask %06b", cycle, pucch_detector_tb.dut.u_sequencer.prb_complete[5:0]);
    complete_prev = pucch_detector_tb.dut.u_sequencer.prb_complete;

    // Combiner commands and store reads
    if (pucch_detector_tb.dut.f1_valid && pucch_detector_tb.dut.f1_ready)
      $display("TRACE %0d f1_command prb %0d index %0d", cycle, pucch_detector_tb.dut.f1_prb, pucch_detector_tb.dut.f1_index);
    if (pucch_detector_tb.dut.store_rd_req && !pucch_detector_tb.dut.store_rd_grant) read_waits++;
    if (pucch_detector_tb.dut.store_rd_grant) read_grants++;

    // Occupancy of the combiner's queue
    if (int'(pucch_detector_tb.dut.u_mrc_detect.alloc_pointer - pucch_detector_tb.dut.u_mrc_detect.retire_pointer) > queue_most)
      queue_most = int'(pucch_detector_tb.dut.u_mrc_detect.alloc_pointer - pucch_detector_tb.dut.u_mrc_detect.retire_pointer);

    // Words into the buffer, written, and out
    if (pucch_detector_tb.dut.push_valid && pucch_detector_tb.dut.push_ready)
      $display("TRACE %0d push %s", cycle, word_fields(pucch_detector_tb.dut.push_word));
    if (pucch_detector_tb.dut.u_result_buffer.write_now && pucch_detector_tb.dut.u_result_buffer.held_half)
      $display("TRACE %0d buffer_write %s", cycle, word_fields(pucch_detector_tb.dut.u_result_buffer.held_word));
    if (pucch_detector_tb.dut.res_valid && pucch_detector_tb.res_ready)
      $display("TRACE %0d output %s", cycle, word_fields(pucch_detector_tb.dut.res_data));
  end

  final begin
    $display("TRACE totals: %0d store reads granted, %0d cycles of read requests refused, list waits lane 0 %0d lane 1 %0d, queue at most %0d entries",
             read_grants, read_waits, list_waits[0], list_waits[1], queue_most);
  end

endmodule

bind pucch_detector_tb trace_2l u_trace_2l ();
