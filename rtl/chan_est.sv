// Channel estimator

module chan_est #(
  parameter int LANES = 2
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                test_mode,
  input  logic                slot_start,
  input  logic [LANES-1:0]    noise_valid,
  input  logic [3*LANES-1:0]  noise_prb,
  input  logic [27*LANES-1:0] noise_value,
  output logic                noise_update,
  output logic [2:0]          noise_update_prb,
  input  logic                product_start,
  input  logic                product_mean,
  input  logic [2:0]          product_prb,
  input  logic [15:0]         product_threshold,
  input  logic [5:0]          mean_prbs,
  input  logic [15:0]         noise_floor,
  output logic                product_done,
  output logic [44:0]         product,
  input  logic                channel_load,
  input  logic                channel_add,
  input  logic [95:0]         channel_half,
  output logic [103:0]        channel_sum
);

  localparam int PRBS = 6;

  typedef enum logic [2:0] {
    PRODUCT_IDLE,
    PRODUCT_SUM,
    PRODUCT_MEAN,
    PRODUCT_SCALE,
    PRODUCT_THRESHOLD
  } product_state_t;

  logic              gated_clk;
  logic              clock_enable;

  logic [LANES-1:0]  pending_valid;
  logic [2:0]        pending_prb [LANES];
  logic [26:0]       pending_value [LANES];
  logic [LANES-1:0]  serve;
  logic [2:0]        serve_prb;
  logic [26:0]       serve_value;
  logic [28:0]       noise_sum [PRBS];
  logic [28:0]       noise_total;
  logic [2:0]        read_prb;
  logic [28:0]       read_sum;

  product_state_t    product_state;
  logic [3:0]        step;
  logic [2:0]        sum_index;
  logic [5:0]        mask;
  logic [15:0]       threshold;
  logic [15:0]       floor_value;
  logic [31:0]       multiplicand;
  logic [2:0]        mean_count;
  logic [10:0]       mean_factor;
  logic [31:0]       addend;
  logic [32:0]       partial;
  logic [28:0]       mean_noise;
  logic [47:0]       accumulator;

  logic [12:0]       sum_i [4];
  logic [12:0]       sum_q [4];

  // Gate the clock while idle
  assign clock_enable = flush || slot_start || (|noise_valid) || (|pending_valid) || product_start
                     || (product_state != PRODUCT_IDLE) || product_done || channel_load || channel_add;

  clock_gate u_clock_gate (
    .clk      (clk),
    .enable   (clock_enable),
    .test_mode(test_mode),
    .gated_clk(gated_clk)
  );

  // Serve the lowest pending lane
  always_comb begin
    serve = '0;
    serve_prb = '0;
    serve_value = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (pending_valid[lane]) begin
        serve = '0;
        serve[lane] = 1'b1;
        serve_prb = pending_prb[lane];
        serve_value = pending_value[lane];
      end
    end
  end

  assign noise_update = |pending_valid;
  assign noise_update_prb = serve_prb;

  // Register the lane reports
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= '0;
    end else if (flush) begin
      pending_valid <= '0;
    end else begin
      pending_valid <= noise_valid | (pending_valid & ~serve);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (noise_valid[lane]) begin
        pending_prb[lane] <= noise_prb[3*lane +: 3];
        pending_value[lane] <= noise_value[27*lane +: 27];
      end
    end
  end

  // Check that a lane report never waits behind a newer one
  always_ff @(posedge clk) begin
    report_check : assert ((noise_valid & pending_valid & ~serve) == '0);
  end

  // Add into the PRB sum
  always_comb begin
    noise_total = 29'(serve_value);
    for (int prb = 0; prb < PRBS; prb++) begin
      if (serve_prb == 3'(prb)) begin
        noise_total = noise_sum[prb] + 29'(serve_value);
      end
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int prb = 0; prb < PRBS; prb++) begin
        noise_sum[prb] <= '0;
      end
    end else if (flush || slot_start) begin
      for (int prb = 0; prb < PRBS; prb++) begin
        noise_sum[prb] <= '0;
      end
    end else if (|pending_valid) begin
      for (int prb = 0; prb < PRBS; prb++) begin
        if (serve_prb == 3'(prb)) begin
          noise_sum[prb] <= noise_total;
        end
      end
    end
  end

  // Count the PRBs of the mean
  always_comb begin
    mean_count = '0;
    for (int prb = 0; prb < PRBS; prb++) begin
      mean_count = mean_count + 3'(mask[prb]);
    end
  end

  // Look up the reciprocal of the count
  always_comb begin
    case (mean_count)
      3'd1: mean_factor = 11'd1024;
      3'd2: mean_factor = 11'd512;
      3'd3: mean_factor = 11'd341;
      3'd4: mean_factor = 11'd256;
      3'd5: mean_factor = 11'd205;
      3'd6: mean_factor = 11'd171;
      default: mean_factor = 11'd0;
    endcase
  end

  // Read one PRB sum for the product engine
  assign read_prb = (product_state == PRODUCT_SUM) ? sum_index : product_prb;

  always_comb begin
    read_sum = '0;
    for (int prb = 0; prb < PRBS; prb++) begin
      if (read_prb == 3'(prb)) begin
        read_sum = noise_sum[prb];
      end
    end
  end

  // Share one adder between the noise mean and the shift-add multiply
  always_comb begin
    if (product_state == PRODUCT_SUM) begin
      addend = (sum_index < 3'(PRBS)) && mask[sum_index] ? 32'(read_sum) : 32'd0;
    end else begin
      addend = accumulator[0] ? multiplicand : 32'd0;
    end
  end

  assign partial = {1'b0, accumulator[47:16]} + {1'b0, addend};
  assign mean_noise = accumulator[38:10];
  assign product = accumulator[44:0];

  // Sequence the products
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_state <= PRODUCT_IDLE;
      product_done <= 1'b0;
    end else if (flush) begin
      product_state <= PRODUCT_IDLE;
      product_done <= 1'b0;
    end else begin
      product_done <= 1'b0;
      case (product_state)
        PRODUCT_IDLE: begin
          if (product_start) begin
            product_state <= product_mean ? PRODUCT_SUM : PRODUCT_THRESHOLD;
          end
        end
        PRODUCT_SUM: begin
          if (sum_index == 3'(PRBS - 1)) begin
            product_state <= (mean_count == 3'd0) ? PRODUCT_SCALE : PRODUCT_MEAN;
          end
        end
        PRODUCT_MEAN: begin
          if (step == 4'd15) begin
            product_state <= PRODUCT_SCALE;
          end
        end
        PRODUCT_SCALE: begin
          product_state <= PRODUCT_THRESHOLD;
        end
        PRODUCT_THRESHOLD: begin
          if (step == 4'd15) begin
            product_state <= PRODUCT_IDLE;
            product_done <= 1'b1;
          end
        end
        default: begin
          product_state <= PRODUCT_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    case (product_state)
      PRODUCT_IDLE: begin
        step <= '0;
        sum_index <= '0;
        if (product_start) begin
          threshold <= product_threshold;
          mask <= mean_prbs;
          floor_value <= noise_floor;
          multiplicand <= 32'(read_sum);
          accumulator <= product_mean ? 48'd0 : {32'd0, product_threshold};
        end
      end

      // Add the masked PRB sums
      PRODUCT_SUM: begin
        sum_index <= sum_index + 3'd1;
        accumulator[47:16] <= partial[31:0];
        if (sum_index == 3'(PRBS - 1)) begin
          multiplicand <= partial[31:0];
          accumulator <= {32'd0, 16'(mean_factor)};
        end
      end

      // Multiply by the reciprocal or take the floor
      PRODUCT_MEAN: begin
        step <= step + 4'd1;
        accumulator <= {partial, accumulator[15:1]};
      end

      PRODUCT_SCALE: begin
        step <= '0;
        multiplicand <= (mask == 6'd0) ? {8'd0, floor_value, 8'd0} : 32'(mean_noise);
        accumulator <= {32'd0, threshold};
      end

      // Multiply by the threshold
      PRODUCT_THRESHOLD: begin
        step <= step + 4'd1;
        accumulator <= {partial, accumulator[15:1]};
      end

      default: begin
        step <= '0;
      end
    endcase
  end

  // Form the format 2 channel sums
  always_ff @(posedge gated_clk) begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      if (channel_load) begin
        sum_i[antenna] <= 13'($signed(channel_half[24*antenna+12 +: 12]));
        sum_q[antenna] <= 13'($signed(channel_half[24*antenna +: 12]));
      end else if (channel_add) begin
        sum_i[antenna] <= sum_i[antenna] + 13'($signed(channel_half[24*antenna+12 +: 12]));
        sum_q[antenna] <= sum_q[antenna] + 13'($signed(channel_half[24*antenna +: 12]));
      end
    end
  end

  always_comb begin
    for (int antenna = 0; antenna < 4; antenna++) begin
      channel_sum[26*antenna +: 26] = {sum_i[antenna], sum_q[antenna]};
    end
  end

endmodule
