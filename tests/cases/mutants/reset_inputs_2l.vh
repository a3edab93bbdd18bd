// Rules of the proof that the derivative's units hold the sequencer's inputs at their reset values

  // Mark the first cycle after the units' reset registers release
  reg released_before = 1'b0;
  always @(posedge clk_core) released_before <= gold_rst_top_n;
  wire first_after_release = gold_rst_top_n && !released_before;

  always @* begin
    // Check that every unit's reset register releases with the others
    stages_alike: assert ({gold_rst_ring_core_n, gold_rst_writer_n, gold_rst_hopping_n, gold_rst_table_n,
                           gold_rst_sequencer_n, gold_rst_back_end_n, gold_rst_buffer_n, gold_rst_bist_n,
                           gold_rst_lane_n} == {10{gold_rst_top_n}});

    // Check the values that the reset bypass proof assumes
    if (!gold_rst_top_n || first_after_release) begin
      flush_reset: assert (!gold_flush);
      ring_reset: assert (!gold_copy_done && !gold_cfg_enable && gold_cfg_delta_shift == 2'd0 && gold_cfg_wlen1 == 2'd0
                          && gold_cfg_wlen2 == 2'd0 && gold_cfg_wlen3 == 2'd0 && gold_cfg_wlen_f2 == 2'd0
                          && gold_cfg_n_prb == 3'd0 && gold_cfg_group == 100'd0);
      writer_reset: assert (!gold_slot_start && !gold_slot_done && !gold_slot_refused && !gold_slot_partial
                            && gold_at_boundary);
      hopping_reset: assert (gold_ncs_ready == 2'b00);
      table_reset: assert (gold_page_loaded == 2'b00 && gold_page_words0 == 8'd0 && gold_page_words1 == 8'd0
                           && gold_page_num0 == 5'd0 && gold_page_num1 == 5'd0);
      lane_reset: assert (gold_job_ready == 2'b11 && gold_done_valid == 2'b00 && gold_done_prb == 6'd0
                          && gold_done_ant == 4'd0);
      back_end_reset: assert (gold_f1_ready && gold_f1_idle && !gold_dec_busy && !gold_mrc_push_valid);
      buffer_reset: assert (gold_push_ready && gold_free_slots == 8'd128);
    end

    // Check that the ring takes no copy in the first cycle after the release, whatever the copy offer
    if (first_after_release) begin
      no_request: assert (!gold_u_cfg_ring_request_sync);
    end
  end
