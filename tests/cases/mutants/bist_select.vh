// Rules of the proof that the result buffer's BIST select comes with flush

  // Check the select against flush, with the two reset registers alike
  always @* begin
    select_with_flush: assert (!gold_sram_bist_sel[13] || gold_flush);
    stages_alike: assert (gold_u_reset_top_stage == gold_u_reset_bist_stage);
    port_follows_active: assert (gold_u_bist_mux_port_en == gold_bist_active);
  end
