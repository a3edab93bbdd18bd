// Rules of the count walker proof

  // Check that the flags differ only while the count walker waits for its clear
  // States 0 and 1 of count_state are COUNT_IDLE and COUNT_CLEAR, and 3 is COUNT_WALK.
  always @* begin
    if (gold_count_state != 2'd0 && gold_count_state != 2'd1) begin
      current_same: assert (gold_u_count_walker_cur_valid == gate_u_count_walker_cur_valid);
    end
    if (gold_u_count_walker_busy) begin
      busy_walking: assert (gold_count_state == 2'd3);
    end
  end
