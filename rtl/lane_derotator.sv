// Lane derotator

module lane_derotator (
  input  logic              clk,
  input  logic [2:0]        symbol,
  input  logic [3:0]        index,
  input  logic [4:0]        group,
  input  logic [27:0]       cyclic_shifts,
  input  logic [2:0]        in_shift,
  input  logic [31:0]       sample,
  output logic signed [9:0] out_re,
  output logic signed [9:0] out_im
);

  logic [4:0]         group_used;
  logic [23:0]        phase_row;
  logic [1:0]         phase_code;
  logic [4:0]         three_phi;
  logic [3:0]         cyclic_shift;
  logic [7:0]         ramp_product;
  logic [3:0]         ramp;
  logic [5:0]         angle_sum;
  logic [4:0]         angle;
  logic [4:0]         angle_q;
  logic signed [9:0]  cos_value;
  logic signed [9:0]  sin_value;
  logic signed [9:0]  coef_re_early;
  logic signed [9:0]  coef_im_early;
  logic signed [9:0]  coef_re;
  logic signed [9:0]  coef_im;
  logic signed [15:0] sample_re;
  logic signed [15:0] sample_im;
  logic signed [25:0] product_rr;
  logic signed [25:0] product_ii;
  logic signed [25:0] product_ri;
  logic signed [25:0] product_ir;
  logic signed [26:0] rounding;
  logic signed [26:0] sum_re;
  logic signed [26:0] sum_im;
  logic signed [26:0] shifted_re;
  logic signed [26:0] shifted_im;

  // Resolve group 30 and 31
  assign group_used = (group >= 5'd30) ? group - 5'd30 : group;

  // Base sequence table, codes 0..3 for -3 -1 1 3, n = 0 in the low bits
  always_comb begin
    case (group_used)
      5'd0:    phase_row = {2'd3, 2'd0, 2'd2, 2'd3, 2'd2, 2'd2, 2'd3, 2'd3, 2'd0, 2'd3, 2'd2, 2'd1};
      5'd1:    phase_row = {2'd3, 2'd0, 2'd2, 2'd0, 2'd0, 2'd2, 2'd1, 2'd3, 2'd3, 2'd3, 2'd2, 2'd2};
      5'd2:    phase_row = {2'd1, 2'd2, 2'd0, 2'd2, 2'd0, 2'd0, 2'd1, 2'd0, 2'd0, 2'd0, 2'd2, 2'd2};
      5'd3:    phase_row = {2'd1, 2'd3, 2'd0, 2'd2, 2'd0, 2'd0, 2'd1, 2'd2, 2'd2, 2'd2, 2'd2, 2'd1};
      5'd4:    phase_row = {2'd3, 2'd2, 2'd1, 2'd2, 2'd1, 2'd0, 2'd1, 2'd2, 2'd1, 2'd2, 2'd3, 2'd1};
      5'd5:    phase_row = {2'd2, 2'd0, 2'd3, 2'd1, 2'd1, 2'd2, 2'd2, 2'd1, 2'd1, 2'd3, 2'd0, 2'd2};
      5'd6:    phase_row = {2'd2, 2'd0, 2'd3, 2'd3, 2'd1, 2'd2, 2'd3, 2'd0, 2'd0, 2'd0, 2'd3, 2'd1};
      5'd7:    phase_row = {2'd2, 2'd3, 2'd0, 2'd2, 2'd1, 2'd3, 2'd0, 2'd2, 2'd1, 2'd1, 2'd1, 2'd0};
      5'd8:    phase_row = {2'd2, 2'd1, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd1, 2'd2, 2'd3, 2'd0, 2'd2};
      5'd9:    phase_row = {2'd2, 2'd2, 2'd2, 2'd2, 2'd2, 2'd0, 2'd1, 2'd3, 2'd3, 2'd1, 2'd0, 2'd2};
      5'd10:   phase_row = {2'd1, 2'd3, 2'd0, 2'd0, 2'd1, 2'd0, 2'd0, 2'd2, 2'd2, 2'd1, 2'd3, 2'd1};
      5'd11:   phase_row = {2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd0, 2'd3, 2'd3, 2'd1, 2'd1, 2'd2, 2'd3};
      5'd12:   phase_row = {2'd2, 2'd0, 2'd0, 2'd0, 2'd2, 2'd2, 2'd2, 2'd0, 2'd2, 2'd2, 2'd0, 2'd2};
      5'd13:   phase_row = {2'd3, 2'd3, 2'd0, 2'd1, 2'd3, 2'd2, 2'd2, 2'd0, 2'd3, 2'd0, 2'd3, 2'd3};
      5'd14:   phase_row = {2'd2, 2'd1, 2'd3, 2'd3, 2'd3, 2'd2, 2'd3, 2'd1, 2'd0, 2'd1, 2'd2, 2'd0};
      5'd15:   phase_row = {2'd0, 2'd1, 2'd2, 2'd3, 2'd2, 2'd2, 2'd1, 2'd1, 2'd0, 2'd2, 2'd1, 2'd3};
      5'd16:   phase_row = {2'd1, 2'd3, 2'd1, 2'd1, 2'd3, 2'd3, 2'd3, 2'd2, 2'd1, 2'd2, 2'd3, 2'd2};
      5'd17:   phase_row = {2'd1, 2'd3, 2'd2, 2'd3, 2'd0, 2'd0, 2'd3, 2'd0, 2'd3, 2'd2, 2'd2, 2'd0};
      5'd18:   phase_row = {2'd0, 2'd2, 2'd1, 2'd1, 2'd0, 2'd0, 2'd2, 2'd0, 2'd2, 2'd2, 2'd3, 2'd0};
      5'd19:   phase_row = {2'd1, 2'd0, 2'd1, 2'd0, 2'd3, 2'd1, 2'd1, 2'd2, 2'd3, 2'd2, 2'd3, 2'd1};
      5'd20:   phase_row = {2'd1, 2'd0, 2'd2, 2'd1, 2'd2, 2'd3, 2'd2, 2'd2, 2'd2, 2'd2, 2'd0, 2'd1};
      5'd21:   phase_row = {2'd0, 2'd1, 2'd2, 2'd0, 2'd0, 2'd0, 2'd0, 2'd0, 2'd2, 2'd1, 2'd3, 2'd1};
      5'd22:   phase_row = {2'd3, 2'd0, 2'd2, 2'd0, 2'd3, 2'd1, 2'd0, 2'd0, 2'd0, 2'd0, 2'd2, 2'd2};
      5'd23:   phase_row = {2'd2, 2'd1, 2'd3, 2'd2, 2'd1, 2'd2, 2'd0, 2'd1, 2'd0, 2'd1, 2'd2, 2'd2};
      5'd24:   phase_row = {2'd2, 2'd0, 2'd0, 2'd1, 2'd2, 2'd1, 2'd3, 2'd3, 2'd2, 2'd3, 2'd2, 2'd2};
      5'd25:   phase_row = {2'd3, 2'd1, 2'd1, 2'd0, 2'd2, 2'd3, 2'd3, 2'd2, 2'd3, 2'd3, 2'd0, 2'd2};
      5'd26:   phase_row = {2'd0, 2'd1, 2'd3, 2'd1, 2'd1, 2'd2, 2'd0, 2'd3, 2'd0, 2'd0, 2'd3, 2'd2};
      5'd27:   phase_row = {2'd0, 2'd0, 2'd3, 2'd2, 2'd1, 2'd2, 2'd3, 2'd0, 2'd1, 2'd0, 2'd1, 2'd0};
      5'd28:   phase_row = {2'd1, 2'd1, 2'd3, 2'd3, 2'd0, 2'd3, 2'd3, 2'd1, 2'd3, 2'd0, 2'd3, 2'd1};
      default: phase_row = {2'd1, 2'd2, 2'd3, 2'd0, 2'd3, 2'd1, 2'd0, 2'd1, 2'd1, 2'd0, 2'd0, 2'd3};
    endcase
  end

  // Form the phase index q
  assign phase_code = phase_row[2 * index +: 2];
  assign cyclic_shift = cyclic_shifts[4 * symbol +: 4];
  assign ramp_product = cyclic_shift * index;
  assign ramp = 4'(ramp_product % 8'd12);

  always_comb begin
    case (phase_code)
      2'd0:    three_phi = 5'd15;
      2'd1:    three_phi = 5'd21;
      2'd2:    three_phi = 5'd3;
      default: three_phi = 5'd9;
    endcase
  end

  assign angle_sum = {1'b0, three_phi} + {1'b0, ramp, 1'b0};
  assign angle = (angle_sum >= 6'd48) ? 5'(angle_sum - 6'd48) : (angle_sum >= 6'd24) ? 5'(angle_sum - 6'd24) : angle_sum[4:0];

  always_ff @(posedge clk) begin
    angle_q <= angle;
  end

  // Look up the coefficient
  always_comb begin
    case (angle_q)
      5'd0:    cos_value = 10'sd256;
      5'd1:    cos_value = 10'sd247;
      5'd2:    cos_value = 10'sd222;
      5'd3:    cos_value = 10'sd181;
      5'd4:    cos_value = 10'sd128;
      5'd5:    cos_value = 10'sd66;
      5'd6:    cos_value = 10'sd0;
      5'd7:    cos_value = -10'sd66;
      5'd8:    cos_value = -10'sd128;
      5'd9:    cos_value = -10'sd181;
      5'd10:   cos_value = -10'sd222;
      5'd11:   cos_value = -10'sd247;
      5'd12:   cos_value = -10'sd256;
      5'd13:   cos_value = -10'sd247;
      5'd14:   cos_value = -10'sd222;
      5'd15:   cos_value = -10'sd181;
      5'd16:   cos_value = -10'sd128;
      5'd17:   cos_value = -10'sd66;
      5'd18:   cos_value = 10'sd0;
      5'd19:   cos_value = 10'sd66;
      5'd20:   cos_value = 10'sd128;
      5'd21:   cos_value = 10'sd181;
      5'd22:   cos_value = 10'sd222;
      default: cos_value = 10'sd247;
    endcase
  end

  always_comb begin
    case (angle_q)
      5'd0:    sin_value = 10'sd0;
      5'd1:    sin_value = -10'sd66;
      5'd2:    sin_value = -10'sd128;
      5'd3:    sin_value = -10'sd181;
      5'd4:    sin_value = -10'sd222;
      5'd5:    sin_value = -10'sd247;
      5'd6:    sin_value = -10'sd256;
      5'd7:    sin_value = -10'sd247;
      5'd8:    sin_value = -10'sd222;
      5'd9:    sin_value = -10'sd181;
      5'd10:   sin_value = -10'sd128;
      5'd11:   sin_value = -10'sd66;
      5'd12:   sin_value = 10'sd0;
      5'd13:   sin_value = 10'sd66;
      5'd14:   sin_value = 10'sd128;
      5'd15:   sin_value = 10'sd181;
      5'd16:   sin_value = 10'sd222;
      5'd17:   sin_value = 10'sd247;
      5'd18:   sin_value = 10'sd256;
      5'd19:   sin_value = 10'sd247;
      5'd20:   sin_value = 10'sd222;
      5'd21:   sin_value = 10'sd181;
      5'd22:   sin_value = 10'sd128;
      default: sin_value = 10'sd66;
    endcase
  end

  // Align the coefficient with the read data
  always_ff @(posedge clk) begin
    coef_re_early <= cos_value;
    coef_im_early <= sin_value;
    coef_re <= coef_re_early;
    coef_im <= coef_im_early;
    sample_re <= sample[31:16];
    sample_im <= sample[15:0];
  end

  // Multiply
  always_ff @(posedge clk) begin
    product_rr <= sample_re * coef_re;
    product_ii <= sample_im * coef_im;
    product_ri <= sample_re * coef_im;
    product_ir <= sample_im * coef_re;
  end

  // Round
  always_comb begin
    rounding = '0;
    rounding[5'd7 + 5'(in_shift)] = 1'b1;
  end

  always_ff @(posedge clk) begin
    sum_re <= 27'(product_rr) - 27'(product_ii) + rounding;
    sum_im <= 27'(product_ri) + 27'(product_ir) + rounding;
  end

  // Shift and saturate to 10 bits
  assign shifted_re = sum_re >>> (5'd8 + 5'(in_shift));
  assign shifted_im = sum_im >>> (5'd8 + 5'(in_shift));

  always_ff @(posedge clk) begin
    if (shifted_re > 511) begin
      out_re <= 10'sd511;
    end else if (shifted_re < -512) begin
      out_re <= -10'sd512;
    end else begin
      out_re <= shifted_re[9:0];
    end
    if (shifted_im > 511) begin
      out_im <= 10'sd511;
    end else if (shifted_im < -512) begin
      out_im <= -10'sd512;
    end else begin
      out_im <= shifted_im[9:0];
    end
  end

endmodule
