// Lane despreading and scaling

module lane_despread (
  input  logic               clk,
  input  logic signed [13:0] window_re,
  input  logic signed [13:0] window_im,
  input  logic signed [11:0] plain_re,
  input  logic signed [11:0] plain_im,
  input  logic               data_enable,
  input  logic [1:0]         data_step,
  input  logic               dmrs_enable,
  input  logic [1:0]         dmrs_step,
  input  logic               readout_enable,
  input  logic               value_enable,
  input  logic [1:0]         value_field,
  input  logic               final_enable,
  input  logic               noise_enable,
  input  logic               noise_first,
  input  logic [2:0]         f1_shift,
  input  logic [2:0]         f2_shift,
  input  logic [3:0]         read_position,
  input  logic [1:0]         read_field,
  output logic [71:0]        scaled,
  output logic [23:0]        read_value,
  output logic [26:0]        noise_value
);

  // Both rings turn once every 12 cycles. The entry at position 0 is the tap in
  // work; its update enters at position 11.

  logic signed [13:0] window2_re;
  logic signed [13:0] window2_im;
  logic signed [13:0] window3_re;
  logic signed [13:0] window3_im;
  logic signed [11:0] plain2_re;
  logic signed [11:0] plain2_im;
  logic signed [14:0] turn1_re;
  logic signed [14:0] turn1_im;
  logic signed [14:0] turn2_re;
  logic signed [14:0] turn2_im;
  logic signed [23:0] times222_re;
  logic signed [23:0] times222_im;
  logic signed [23:0] times128_re;
  logic signed [23:0] times128_im;
  logic signed [22:0] sum1_re;
  logic signed [22:0] sum1_im;
  logic signed [22:0] sum2_re;
  logic signed [22:0] sum2_im;
  logic [2:0][15:0]   data_re [12];
  logic [2:0][15:0]   data_im [12];
  logic signed [13:0] noise_re [12];
  logic signed [13:0] noise_im [12];
  logic [2:0][15:0]   dmrs_re [12];
  logic [2:0][15:0]   dmrs_im [12];
  logic signed [15:0] data_next_re [3];
  logic signed [15:0] data_next_im [3];
  logic signed [13:0] noise_next_re;
  logic signed [13:0] noise_next_im;
  logic signed [15:0] dmrs_next_re [3];
  logic signed [15:0] dmrs_next_im [3];
  logic signed [11:0] value_re;
  logic signed [11:0] value_im;
  logic signed [13:0] value_in_re;
  logic signed [13:0] value_in_im;
  logic [2:0]         value_shift;
  logic signed [11:0] level_re;
  logic signed [11:0] level_im;
  logic [23:0]        square_re;
  logic [23:0]        square_im;
  logic [23:0]        power;
  logic [26:0]        noise_sum;

  // Rotate the DMRS windows by the cover codes
  assign times222_re = 24'(window_re) * 24'sd222;
  assign times222_im = 24'(window_im) * 24'sd222;
  assign times128_re = 24'(window_re) <<< 7;
  assign times128_im = 24'(window_im) <<< 7;
  assign sum1_re = 23'(times222_im - times128_re + 24'sd128);
  assign sum1_im = 23'(-times128_im - times222_re + 24'sd128);
  assign sum2_re = 23'(-times128_re - times222_im + 24'sd128);
  assign sum2_im = 23'(times222_re - times128_im + 24'sd128);

  always_ff @(posedge clk) begin
    turn1_re <= 15'(sum1_re >>> 8);
    turn1_im <= 15'(sum1_im >>> 8);
    turn2_re <= 15'(sum2_re >>> 8);
    turn2_im <= 15'(sum2_im >>> 8);
    window2_re <= window_re;
    window2_im <= window_im;
    plain2_re <= plain_re;
    plain2_im <= plain_im;
    window3_re <= window2_re;
    window3_im <= window2_im;
  end

  // Despread the data symbols
  for (genvar c = 0; c < 3; c++) begin : g_data
    logic               negate;
    logic signed [15:0] start_re;
    logic signed [15:0] start_im;

    always_comb begin
      case (c)
        0:       negate = 1'b0;
        1:       negate = data_step[0];
        default: negate = data_step[0] ^ data_step[1];
      endcase
    end

    assign start_re = (data_step == 2'd0) ? 16'sd0 : data_re[0][c];
    assign start_im = (data_step == 2'd0) ? 16'sd0 : data_im[0][c];

    always_comb begin
      if (data_enable) begin
        data_next_re[c] = start_re + (16'(window2_re) ^ {16{negate}}) + 16'(negate);
        data_next_im[c] = start_im + (16'(window2_im) ^ {16{negate}}) + 16'(negate);
      end else begin
        data_next_re[c] = data_re[0][c];
        data_next_im[c] = data_im[0][c];
      end
    end
  end

  // Despread the noise code without the window
  always_comb begin
    if (data_enable) begin
      noise_next_re = ((data_step == 2'd0) ? 14'sd0 : noise_re[0]) + (14'(plain2_re) ^ {14{data_step[1]}}) + 14'(data_step[1]);
      noise_next_im = ((data_step == 2'd0) ? 14'sd0 : noise_im[0]) + (14'(plain2_im) ^ {14{data_step[1]}}) + 14'(data_step[1]);
    end else begin
      noise_next_re = noise_re[0];
      noise_next_im = noise_im[0];
    end
  end

  // Despread the DMRS symbols, or hold format 2 values
  for (genvar c = 0; c < 3; c++) begin : g_dmrs
    logic [1:0]         turn;
    logic signed [14:0] term_re;
    logic signed [14:0] term_im;

    assign turn = 2'((c * dmrs_step) % 3);

    always_comb begin
      case (turn)
        2'd0: begin
          term_re = 15'(window2_re);
          term_im = 15'(window2_im);
        end
        2'd1: begin
          term_re = turn1_re;
          term_im = turn1_im;
        end
        default: begin
          term_re = turn2_re;
          term_im = turn2_im;
        end
      endcase
    end

    always_comb begin
      if (dmrs_enable) begin
        dmrs_next_re[c] = ((dmrs_step == 2'd0) ? 16'sd0 : dmrs_re[0][c]) + 16'(term_re);
        dmrs_next_im[c] = ((dmrs_step == 2'd0) ? 16'sd0 : dmrs_im[0][c]) + 16'(term_im);
      end else if (value_enable && value_field == 2'(c)) begin
        dmrs_next_re[c] = 16'(level_re);
        dmrs_next_im[c] = 16'(level_im);
      end else begin
        dmrs_next_re[c] = dmrs_re[0][c];
        dmrs_next_im[c] = dmrs_im[0][c];
      end
    end
  end

  // Turn the rings
  always_ff @(posedge clk) begin
    for (int i = 0; i < 11; i++) begin
      data_re[i] <= data_re[i + 1];
      data_im[i] <= data_im[i + 1];
      noise_re[i] <= noise_re[i + 1];
      noise_im[i] <= noise_im[i + 1];
      dmrs_re[i] <= dmrs_re[i + 1];
      dmrs_im[i] <= dmrs_im[i + 1];
    end
    for (int c = 0; c < 3; c++) begin
      data_re[11][c] <= data_next_re[c];
      data_im[11][c] <= data_next_im[c];
      dmrs_re[11][c] <= dmrs_next_re[c];
      dmrs_im[11][c] <= dmrs_next_im[c];
    end
    noise_re[11] <= noise_next_re;
    noise_im[11] <= noise_next_im;
  end

  // Scale the channel values and the data values
  for (genvar c = 0; c < 3; c++) begin : g_scale
    logic signed [15:0] input_re;
    logic signed [15:0] input_im;
    logic signed [11:0] out_re;
    logic signed [11:0] out_im;

    always_ff @(posedge clk) begin
      input_re <= readout_enable ? dmrs_re[0][c] : data_re[11][c];
      input_im <= readout_enable ? dmrs_im[0][c] : data_im[11][c];
    end

    lane_scale #(.WIDTH(16)) u_scale_re (
      .value  (input_re),
      .shift  (f1_shift),
      .scaled (out_re)
    );

    lane_scale #(.WIDTH(16)) u_scale_im (
      .value  (input_im),
      .shift  (f1_shift),
      .scaled (out_im)
    );

    always_ff @(posedge clk) begin
      scaled[24 * c +: 24] <= {out_re, out_im};
    end
  end

  // Scale format 2 values, or the noise code of the last data symbol
  always_ff @(posedge clk) begin
    value_in_re <= final_enable ? noise_re[11] : window3_re;
    value_in_im <= final_enable ? noise_im[11] : window3_im;
    value_shift <= final_enable ? f1_shift : f2_shift;
  end

  lane_scale #(.WIDTH(14)) u_value_re (
    .value  (value_in_re),
    .shift  (value_shift),
    .scaled (value_re)
  );

  lane_scale #(.WIDTH(14)) u_value_im (
    .value  (value_in_im),
    .shift  (value_shift),
    .scaled (value_im)
  );

  // Read a format 2 value
  assign read_value = {dmrs_re[read_position][read_field][11:0], dmrs_im[read_position][read_field][11:0]};

  always_ff @(posedge clk) begin
    level_re <= value_re;
    level_im <= value_im;
  end

  // Sum the noise power
  always_ff @(posedge clk) begin
    square_re <= 24'(level_re) * 24'(level_re);
    square_im <= 24'(level_im) * 24'(level_im);
    power <= square_re + square_im;
    if (noise_enable) begin
      noise_sum <= (noise_first ? 27'd0 : noise_sum) + 27'(power);
    end
  end

  assign noise_value = noise_sum;

endmodule
