// Rules of the reset bypass proof of the derivative

  // Mark the first cycle after the other units' reset registers release
  reg others_before = 1'b0;
  always @(posedge clk) others_before <= gold_rst_others_n;
  wire first_after_release = gold_rst_others_n && !others_before;

  // Assume that the units drive the sequencer with their reset values while in reset and in the first cycle after
  // The proof of the assumption at the top level checks the same list.
  always @* begin
    if (!gold_rst_others_n || first_after_release) begin
      assume (!flush);
      assume (!copy_done && !cfg_enable && cfg_delta_shift == 2'd0 && cfg_wlen1 == 2'd0 && cfg_wlen2 == 2'd0
              && cfg_wlen3 == 2'd0 && cfg_wlen_f2 == 2'd0 && cfg_n_prb == 3'd0 && cfg_group == 100'd0);
      assume (!slot_start && !slot_done && !slot_refused && !slot_partial && at_boundary);
      assume (ncs_ready == 2'b00);
      assume (page_loaded == 2'b00 && page_words0 == 8'd0 && page_words1 == 8'd0 && page_num0 == 5'd0
              && page_num1 == 5'd0);
      assume (job_ready == 2'b11 && done_valid == 2'b00 && done_prb == 6'd0 && done_ant == 4'd0);
      assume (f1_ready && f1_idle && !dec_busy && !mrc_push_valid);
      assume (push_ready && free_slots == 8'd128);
    end
  end

  // Check that the copy offer and the page match differ at most in the first cycle after the release
  // The two reset registers release together.
  always @* begin
    stages_alike: assert (gold_u_reset_others_stage == gold_u_reset_sequencer_stage);
    if (!first_after_release) begin
      copy_offer_alike: assert (gold_copy_allowed == gate_copy_allowed
                                && gold_u_sequencer_copy_allowed == gate_u_sequencer_copy_allowed);
      page_match_alike: assert (gold_u_sequencer_page_match == gate_u_sequencer_page_match);
    end
  end
