// Rules of the result buffer proof

  // Assume the BIST select only with flush, as the top level drives them
  // The proof of the assumption at the top level checks it.
  always @* if (bist_sel) assume (flush);

  // Check that a fetch in flight is counted
  always @* begin
    fetch_counted: assert (!(gold_fetch_high || gold_low_delay != 2'b00 || gold_high_delay != 2'b00) || gold_in_flight);
  end

  // Check that the next word is held alike and that the mutant reloads the same word
  always @* begin
    if (gold_next_full) begin
      next_word_same: assert (gold_next_data == gate_next_data);
      next_word_steady: assert (gate_next_data == {gate_u_sram_dout, gate_low_half});
      next_after_result: assert (gold_result_full);
      next_no_fetch: assert (!gold_in_flight);
    end
  end
