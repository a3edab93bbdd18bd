// Rules of the proof of the derivative's sequencer, dl_held where a walk ahead is abandoned

  // Check that a walk ahead of an even page never runs while the decode list is held
  // Such a walk is chosen only with dl_held low, and only a walk of an odd page sets it, so the mutant's clear of
  // dl_held on abandoning an even page finds it low already.
  always @* begin
    even_walk_free: assert (!(gold_l_valid && !gold_l_for_active && !gold_l_page) || !gold_dl_held);
  end
