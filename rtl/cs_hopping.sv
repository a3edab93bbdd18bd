// Cell-specific cyclic shift

module cs_hopping (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        start,
  input  logic [4:0]  start_num,
  input  logic [8:0]  cell_id,
  output logic [27:0] ncs_even,
  output logic [27:0] ncs_odd,
  output logic [1:0]  ready
);

  logic [30:0] x1;
  logic [30:0] x2;
  logic [30:0] x1_next;
  logic [30:0] x2_next;
  logic [8:0]  steps;
  logic [2:0]  symbol;
  logic        busy;
  logic        parity;
  logic        queued;
  logic [4:0]  queued_num;
  logic        start_now;
  logic        start_later;
  logic        begin_run;
  logic [4:0]  run_num;
  logic [7:0]  shift_byte;
  logic [6:0]  folded;
  logic [6:0]  reduced48;
  logic [6:0]  reduced24;
  logic [3:0]  ncs_value;

  // Advance both registers by eight positions
  always_comb begin
    x1_next = {8'd0, x1[30:8]};
    x2_next = {8'd0, x2[30:8]};
    for (int j = 0; j < 8; j++) begin
      x1_next[23 + j] = x1[3 + j] ^ x1[j];
      x2_next[23 + j] = x2[3 + j] ^ x2[2 + j] ^ x2[1 + j] ^ x2[j];
    end
  end

  // Take eight bits of c(n) and reduce them mod 12
  assign shift_byte = x1[7:0] ^ x2[7:0];
  assign folded = {1'b0, shift_byte[7:4], 2'b00} + {3'b000, shift_byte[3:0]};
  assign reduced48 = (folded >= 7'd48) ? folded - 7'd48 : folded;
  assign reduced24 = (reduced48 >= 7'd24) ? reduced48 - 7'd24 : reduced48;
  assign ncs_value = (reduced24 >= 7'd12) ? 4'(reduced24 - 7'd12) : reduced24[3:0];

  // Queue a start of the other parity while a run is busy, and begin it once the run ends
  // Short slots back to back can start the other parity within a run. Dropping the run would leave its parity
  // never ready, and its slot would wait for good.
  assign start_now = start && (!busy || (start_num[0] == parity));
  assign start_later = start && !start_now;
  assign begin_run = start_now || (!busy && queued);
  assign run_num = start_now ? start_num : queued_num;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queued <= 1'b0;
      queued_num <= '0;
    end else if (flush) begin
      queued <= 1'b0;
    end else if (start_later) begin
      queued <= 1'b1;
      queued_num <= start_num;
    end else if (begin_run && (!start_now || (queued_num[0] == start_num[0]))) begin
      queued <= 1'b0;
    end
  end

  // Run 1600 + 56 ns steps, then collect seven symbols
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x1 <= '0;
      x2 <= '0;
      steps <= '0;
      symbol <= '0;
      busy <= 1'b0;
      parity <= 1'b0;
      ready <= 2'b00;
      ncs_even <= '0;
      ncs_odd <= '0;
    end else if (flush) begin
      busy <= 1'b0;
      ready <= 2'b00;
    end else if (begin_run) begin
      x1 <= 31'd1;
      x2 <= {22'd0, cell_id};
      steps <= 9'd200 + 9'd7 * {4'd0, run_num};
      symbol <= '0;
      busy <= 1'b1;
      parity <= run_num[0];
      ready[run_num[0]] <= 1'b0;
    end else if (busy) begin
      if (start_later) begin
        ready[start_num[0]] <= 1'b0;
      end
      x1 <= x1_next;
      x2 <= x2_next;
      if (steps != 9'd0) begin
        steps <= steps - 9'd1;
      end else begin
        // Write the symbol's field by a constant index, which every reader of the RTL builds alike
        for (int position = 0; position < 7; position++) begin
          if (symbol == 3'(position)) begin
            if (parity) begin
              ncs_odd[4 * position +: 4] <= ncs_value;
            end else begin
              ncs_even[4 * position +: 4] <= ncs_value;
            end
          end
        end
        symbol <= symbol + 3'd1;
        if (symbol == 3'd6) begin
          busy <= 1'b0;
          ready[parity] <= 1'b1;
        end
      end
    end
  end

endmodule
