// Lane resource lists

module lane_list (
  input  logic       clk,
  input  logic       write_enable,
  input  logic [1:0] write_bank,
  input  logic [5:0] write_index,
  input  logic [3:0] write_shift,
  input  logic [1:0] write_cover,
  input  logic [1:0] read_bank,
  input  logic [5:0] read_index,
  output logic [3:0] read_shift,
  output logic [1:0] read_cover
);

  localparam int BANKS = 3;

  logic [5:0] entries [BANKS][36];

  // Write one resource
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < 36; i++) begin
        if (write_enable && write_bank == 2'(b) && write_index == 6'(i)) begin
          entries[b][i] <= {write_shift, write_cover};
        end
      end
    end
  end

  // Read one resource
  assign read_shift = entries[read_bank][read_index][5:2];
  assign read_cover = entries[read_bank][read_index][1:0];

endmodule
