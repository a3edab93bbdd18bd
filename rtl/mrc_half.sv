// Combiner half

module mrc_half (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               in_valid,
  input  logic signed [12:0] h0_i,
  input  logic signed [12:0] h0_q,
  input  logic signed [12:0] h1_i,
  input  logic signed [12:0] h1_q,
  input  logic signed [11:0] y0_i,
  input  logic signed [11:0] y0_q,
  input  logic signed [11:0] y1_i,
  input  logic signed [11:0] y1_q,
  output logic               out_valid,
  output logic signed [26:0] z_i,
  output logic signed [26:0] z_q,
  output logic        [26:0] energy
);

  // One antenna takes two cycles, so a new input is accepted every four cycles.
  localparam int LATENCY = 6;
  localparam int INTERVAL = 4;

  logic [LATENCY-1:0] valid_pipe;

  logic signed [12:0] hold_h0_i;
  logic signed [12:0] hold_h0_q;
  logic signed [12:0] hold_h1_i;
  logic signed [12:0] hold_h1_q;
  logic signed [11:0] hold_y0_i;
  logic signed [11:0] hold_y0_q;
  logic signed [11:0] hold_y1_i;
  logic signed [11:0] hold_y1_q;

  logic               multiply_valid;
  logic               antenna;
  logic               second;
  logic signed [12:0] channel_i;
  logic signed [12:0] channel_q;
  logic signed [11:0] data_i;
  logic signed [11:0] data_q;
  logic signed [12:0] factor_a;
  logic signed [11:0] factor_b;
  logic signed [12:0] factor_c;
  logic signed [11:0] factor_d;
  logic signed [12:0] factor_square;

  logic signed [24:0] product_a;
  logic signed [24:0] product_b;
  logic        [25:0] product_square;
  logic               product_second;
  logic               product_first;

  logic signed [26:0] cross_sum;
  logic signed [26:0] cross_difference;

  // Track the four steps
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[LATENCY-2:0], in_valid};
    end
  end

  // Hold the inputs
  always_ff @(posedge clk) begin
    if (in_valid) begin
      hold_h0_i <= h0_i;
      hold_h0_q <= h0_q;
      hold_h1_i <= h1_i;
      hold_h1_q <= h1_q;
      hold_y0_i <= y0_i;
      hold_y0_q <= y0_q;
      hold_y1_i <= y1_i;
      hold_y1_q <= y1_q;
    end
  end

  // Select the operands of the step
  assign multiply_valid = |valid_pipe[INTERVAL-1:0];
  assign antenna = valid_pipe[2] || valid_pipe[3];
  assign second = valid_pipe[1] || valid_pipe[3];
  assign channel_i = antenna ? hold_h1_i : hold_h0_i;
  assign channel_q = antenna ? hold_h1_q : hold_h0_q;
  assign data_i = antenna ? hold_y1_i : hold_y0_i;
  assign data_q = antenna ? hold_y1_q : hold_y0_q;
  assign factor_a = channel_i;
  assign factor_b = second ? data_q : data_i;
  assign factor_c = channel_q;
  assign factor_d = second ? data_i : data_q;
  assign factor_square = second ? channel_q : channel_i;

  // Multiply
  always_ff @(posedge clk) begin
    if (multiply_valid) begin
      product_a <= factor_a * factor_b;
      product_b <= factor_c * factor_d;
      product_square <= 26'(factor_square * factor_square);
      product_second <= second;
      product_first <= valid_pipe[0] || valid_pipe[1];
    end
  end

  // Accumulate the real part on the first cycle of an antenna and the imaginary part on the second
  assign cross_sum = 27'(product_a) + 27'(product_b);
  assign cross_difference = 27'(product_a) - 27'(product_b);

  always_ff @(posedge clk) begin
    if (|valid_pipe[INTERVAL:1]) begin
      if (!product_second) begin
        z_i <= product_first ? cross_sum : z_i + cross_sum;
      end else begin
        z_q <= product_first ? cross_difference : z_q + cross_difference;
      end
      energy <= (product_first && !product_second) ? 27'(product_square) : energy + 27'(product_square);
    end
  end

  assign out_valid = valid_pipe[LATENCY-1];

  // Check the input spacing
  always_ff @(posedge clk) begin
    spacing_check : assert (!in_valid || !(|valid_pipe[INTERVAL-2:0]));
  end

endmodule
