// Lane drain set

module lane_drain (
  input  logic        clk,
  input  logic [71:0] scaled,
  input  logic        channel_load,
  input  logic        data_load,
  input  logic [3:0]  channel_position,
  input  logic [3:0]  data_position,
  input  logic [1:0]  code,
  output logic [47:0] entry
);

  // Both halves turn once every 12 cycles, so a tap keeps a known position.

  logic [71:0] channel [12];
  logic [71:0] data [12];
  logic [71:0] channel_row;
  logic [71:0] data_row;

  // Turn and load
  always_ff @(posedge clk) begin
    for (int i = 0; i < 11; i++) begin
      channel[i] <= channel[i + 1];
      data[i] <= data[i + 1];
    end
    channel[11] <= channel_load ? scaled : channel[0];
    data[11] <= data_load ? scaled : data[0];
  end

  // Read one user
  assign channel_row = channel[channel_position];
  assign data_row = data[data_position];
  assign entry = {channel_row[24 * code +: 24], data_row[24 * code +: 24]};

endmodule
