// Register ring

module cfg_ring (
  input  logic        ring_clk,
  input  logic        rst_ring_n_raw,
  input  logic        rst_ring_n,
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        test_mode,
  input  logic [7:0]  ring_in,
  output logic [7:0]  ring_out,
  input  logic        ring_shift,
  input  logic        ring_apply,
  output logic        ring_busy,
  input  logic        copy_allowed,
  output logic        copy_done,
  output logic        cfg_enable,
  output logic [1:0]  cfg_delta_shift,
  output logic [8:0]  cfg_cell_id,
  output logic [2:0]  cfg_n_prb,
  output logic [1:0]  cfg_wlen1,
  output logic [1:0]  cfg_wlen2,
  output logic [1:0]  cfg_wlen3,
  output logic [1:0]  cfg_wlen_f2,
  output logic [2:0]  cfg_in_shift,
  output logic [2:0]  cfg_f1_shift,
  output logic [2:0]  cfg_f2_shift,
  output logic [4:0]  cfg_soft_shift,
  output logic [15:0] cfg_thr_f1,
  output logic [15:0] cfg_thr_f2,
  output logic [15:0] cfg_noise_floor,
  output logic [99:0] cfg_group
);

  logic [7:0] image [32];
  logic       shift_accepted;
  logic       apply_accepted;
  logic       image_clk;
  logic       request;
  logic       idle_sync;
  logic       request_sync;
  logic       acknowledge;
  logic       copy;
  logic       config_clk;

  // Ring side

  assign shift_accepted = ring_shift && !ring_busy;
  assign apply_accepted = ring_apply && !ring_busy;

  clock_gate u_image_gate (
    .clk       (ring_clk),
    .enable    (shift_accepted),
    .test_mode (test_mode),
    .gated_clk (image_clk)
  );

  // Shift the image up one byte
  always_ff @(posedge image_clk) begin
    image[0] <= ring_in;
    for (int i = 1; i < 32; i++) begin
      image[i] <= image[i - 1];
    end
  end

  assign ring_out = image[31];

  // Raise the request on apply, drop it once acknowledged
  always_ff @(posedge ring_clk or negedge rst_ring_n) begin
    if (!rst_ring_n) begin
      request <= 1'b0;
    end else if (apply_accepted) begin
      request <= 1'b1;
    end else if (!idle_sync) begin
      request <= 1'b0;
    end
  end

  // Hold busy from reset or apply until the handshake is idle
  always_ff @(posedge ring_clk or negedge rst_ring_n_raw) begin
    if (!rst_ring_n_raw) begin
      ring_busy <= 1'b1;
    end else begin
      ring_busy <= apply_accepted || request || !idle_sync;
    end
  end

  // Synchronize the inverted acknowledge
  // Its synchronizer resets to not idle, so busy stays high through the ring
  // reset and until the core's acknowledge has been seen low after release.
  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_ring_n),
    .d     (!acknowledge),
    .q     (idle_sync)
  );

  // Core side

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk   (clk_core),
    .rst_n (rst_core_n),
    .d     (request),
    .q     (request_sync)
  );

  assign copy = request_sync && copy_allowed && !acknowledge;

  // Acknowledge the copy until the request falls
  always_ff @(posedge clk_core or negedge rst_core_n) begin
    if (!rst_core_n) begin
      acknowledge <= 1'b0;
      copy_done <= 1'b0;
    end else begin
      copy_done <= copy;
      if (copy) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  clock_gate u_config_gate (
    .clk       (clk_core),
    .enable    (copy),
    .test_mode (test_mode),
    .gated_clk (config_clk)
  );

  // Copy the held image into the active configuration
  always_ff @(posedge config_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cfg_enable <= 1'b0;
      cfg_delta_shift <= 2'd0;
      cfg_cell_id <= 9'd0;
      cfg_n_prb <= 3'd0;
      cfg_wlen1 <= 2'd0;
      cfg_wlen2 <= 2'd0;
      cfg_wlen3 <= 2'd0;
      cfg_wlen_f2 <= 2'd0;
      cfg_in_shift <= 3'd0;
      cfg_f1_shift <= 3'd0;
      cfg_f2_shift <= 3'd0;
      cfg_soft_shift <= 5'd0;
      cfg_thr_f1 <= 16'd0;
      cfg_thr_f2 <= 16'd0;
      cfg_noise_floor <= 16'd0;
      cfg_group <= 100'd0;
    end else begin
      cfg_enable <= image[0][0];
      cfg_delta_shift <= image[0][2:1];
      cfg_cell_id <= {image[2][0], image[1]};
      cfg_n_prb <= image[2][3:1];
      cfg_wlen1 <= image[3][1:0];
      cfg_wlen2 <= image[3][3:2];
      cfg_wlen3 <= image[3][5:4];
      cfg_wlen_f2 <= image[3][7:6];
      cfg_in_shift <= image[4][2:0];
      cfg_f1_shift <= image[4][5:3];
      cfg_f2_shift <= image[5][2:0];
      cfg_soft_shift <= image[5][7:3];
      cfg_thr_f1 <= {image[7], image[6]};
      cfg_thr_f2 <= {image[9], image[8]};
      cfg_noise_floor <= {image[11], image[10]};
      for (int ns = 0; ns < 20; ns++) begin
        cfg_group[5 * ns +: 5] <= image[12 + ns][4:0];
      end
    end
  end

endmodule
