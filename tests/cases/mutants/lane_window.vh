// Rules of the lane window proof

  // Name the stages
  // Flag arrays list their first element in the top bit, so emit_valid[1] is bit 0. back_valid is a vector.
  // The four-bit array emit_tap is held as one word with emit_tap[0] in bits 3:0.
  wire emit_valid_0 = gold_emit_valid[1];
  wire emit_valid_1 = gold_emit_valid[0];
  wire [3:0] emit_tap_0 = gold_emit_tap_0[3:0];
  wire [3:0] emit_tap_1 = gold_emit_tap_0[7:4];
  wire [6:0] back_valid;
  assign back_valid = gold_back_valid;

  // Mark where the held bit 9 of tap 10 differs
  wire flipped = gold_u_window_tap10_im[9] ^ gate_u_window_tap10_im[9];

  // Give the mutant copy the original's turned windows and squares where their inputs are alike
  // Both copies compute them alike from alike inputs. Free values there spare the prover the multipliers.
  wire shared_u_despread_turn1_re = back_valid[1];
  wire shared_u_despread_turn1_im = back_valid[1];
  wire shared_u_despread_turn2_re = back_valid[1];
  wire shared_u_despread_turn2_im = back_valid[1];
  wire shared_u_despread_square_im = back_valid[5];

  always @* begin
    // Check that the taps of a symbol pass the stages one a cycle
    if (gold_readout_active && gold_readout_step >= 4'd1 && gold_readout_step <= 4'd11) begin
      readout_follows: assert (gold_combine_valid && gold_combine_step == gold_readout_step - 4'd1);
    end
    if (gold_combine_valid && gold_combine_step >= 4'd1 && gold_combine_step <= 4'd11) begin
      combine_follows: assert (gold_tap_valid && gold_tap_step == gold_combine_step - 4'd1);
    end
    if (gold_tap_valid && gold_tap_step >= 4'd1 && gold_tap_step <= 4'd11) begin
      tap_follows: assert (emit_valid_0 && emit_tap_0 == gold_tap_step - 4'd1);
    end

    // Check the parity of the held bit against the step of the tap that passes
    tap10_other_bits: assert ({gold_u_window_tap10_im[11:10], gold_u_window_tap10_im[8:0]}
                              == {gate_u_window_tap10_im[11:10], gate_u_window_tap10_im[8:0]});
    if (gold_tap_valid && gold_tap_step >= 4'd2 && gold_tap_step <= 4'd11) begin
      tap10_parity: assert (flipped == gold_tap_step[0]);
    end
    if (emit_valid_0 && emit_tap_0 >= 4'd1 && emit_tap_0 <= 4'd11) begin
      tap10_parity_emit: assert (flipped == !emit_tap_0[0]);
    end
    if (emit_valid_1 && emit_tap_1 >= 4'd1 && emit_tap_1 <= 4'd10) begin
      tap10_parity_window: assert (flipped == emit_tap_1[0]);
    end

    // Check every value that carries the bit wherever its stage is valid
    if (back_valid[0]) begin
      window_alike: assert (gold_u_window_window_im == gate_u_window_window_im);
      plain_alike: assert (gold_u_window_plain_im == gate_u_window_plain_im);
    end
    if (back_valid[1]) begin
      window2_alike: assert (gold_u_despread_window2_im == gate_u_despread_window2_im);
      plain2_alike: assert (gold_u_despread_plain2_im == gate_u_despread_plain2_im);
    end
    if (back_valid[2]) begin
      window3_alike: assert (gold_u_despread_window3_im == gate_u_despread_window3_im);
    end
    if (back_valid[3]) begin
      value_alike: assert (gold_u_despread_value_in_im == gate_u_despread_value_in_im);
    end
    if (back_valid[4]) begin
      level_alike: assert (gold_u_despread_level_im == gate_u_despread_level_im);
    end
    if (back_valid[6]) begin
      power_alike: assert (gold_u_despread_power == gate_u_despread_power);
    end
  end
