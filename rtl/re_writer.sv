// RE input writer

module re_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flush,
  input  logic [2:0]   cfg_n_prb,
  input  logic         re_valid,
  input  logic [127:0] re_data,
  input  logic [4:0]   re_slot,
  input  logic [2:0]   re_symbol,
  input  logic [6:0]   re_sc,
  input  logic [1:0]   bank_busy,
  output logic         wr_en,
  output logic         wr_page,
  output logic [8:0]   wr_addr,
  output logic [127:0] wr_data,
  output logic         slot_start,
  output logic [4:0]   slot_start_num,
  output logic         slot_done,
  output logic [4:0]   slot_done_num,
  output logic         slot_refused,
  output logic         slot_partial,
  output logic         at_boundary
);

  // Two symbol periods without an RE
  localparam logic [14:0] TIME_OUT_LAST = 15'd17599;

  typedef enum logic [1:0] {
    WAIT_ANY,
    WAIT_NEXT,
    RECEIVE
  } mode_t;

  logic         input_valid;
  logic [127:0] input_data;
  logic [4:0]   input_slot;
  logic [2:0]   input_symbol;
  logic [6:0]   input_sc;

  mode_t        mode;
  logic [4:0]   slot_number;
  logic [2:0]   expected_symbol;
  logic [6:0]   expected_sc;
  logic [14:0]  idle_count;
  logic [2:0]   n_prb;

  logic [6:0]   last_sc;
  logic [8:0]   address;
  logic         in_range;
  logic         is_start;
  logic [4:0]   next_slot;
  logic         in_order;
  logic         last_in_slot;
  logic         start_candidate;
  logic         refuse;
  logic         accept;
  logic         write_next;
  logic         time_out;
  logic         ends_partial;

  // Register the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= re_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    input_data <= re_data;
    input_slot <= re_slot;
    input_symbol <= re_symbol;
    input_sc <= re_sc;
  end

  // Keep a local copy of the PRB count
  // The ring's registers sit on the far side of the block, and the count changes only between subframes.
  always_ff @(posedge clk) begin
    n_prb <= cfg_n_prb;
  end

  // Last subcarrier of the configured PRBs
  always_comb begin
    case (n_prb)
      3'd1: last_sc = 7'd11;
      3'd2: last_sc = 7'd23;
      3'd3: last_sc = 7'd35;
      3'd4: last_sc = 7'd47;
      3'd5: last_sc = 7'd59;
      default: last_sc = 7'd71;
    endcase
  end

  // Classify the RE
  assign in_range = (input_slot <= 5'd19) && (input_symbol <= 3'd6) && (input_sc <= last_sc);
  assign is_start = in_range && (input_symbol == 3'd0) && (input_sc == 7'd0);
  assign next_slot = (slot_number == 5'd19) ? 5'd0 : slot_number + 5'd1;
  assign in_order = in_range && (input_slot == slot_number) && (input_symbol == expected_symbol) && (input_sc == expected_sc);
  assign last_in_slot = (expected_symbol == 3'd6) && (expected_sc == last_sc);

  // Decide on slot starts and in-order REs
  always_comb begin
    start_candidate = 1'b0;
    write_next = 1'b0;
    if (input_valid) begin
      case (mode)
        WAIT_ANY: begin
          start_candidate = is_start;
        end
        WAIT_NEXT: begin
          start_candidate = is_start && (input_slot == next_slot);
        end
        default: begin
          write_next = in_order;
          start_candidate = is_start && !in_order;
        end
      endcase
    end
  end

  assign refuse = start_candidate && bank_busy[input_slot[0]];
  assign accept = start_candidate && !bank_busy[input_slot[0]];

  // Give up a slot when the front end stops
  assign time_out = !input_valid && (mode != WAIT_ANY) && (idle_count == TIME_OUT_LAST);
  assign ends_partial = (mode == RECEIVE) && ((input_valid && !write_next) || time_out);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      idle_count <= '0;
    end else if (flush || input_valid || (mode == WAIT_ANY)) begin
      idle_count <= '0;
    end else begin
      idle_count <= idle_count + 15'd1;
    end
  end

  // Track the slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode <= WAIT_ANY;
      slot_number <= 5'd0;
      expected_symbol <= 3'd0;
      expected_sc <= 7'd0;
    end else if (flush) begin
      mode <= WAIT_ANY;
      slot_number <= 5'd0;
      expected_symbol <= 3'd0;
      expected_sc <= 7'd0;
    end else if (accept) begin
      mode <= RECEIVE;
      slot_number <= input_slot;
      expected_symbol <= 3'd0;
      expected_sc <= 7'd1;
    end else if (write_next) begin
      if (last_in_slot) begin
        mode <= WAIT_NEXT;
      end
      if (expected_sc == last_sc) begin
        expected_sc <= 7'd0;
        expected_symbol <= expected_symbol + 3'd1;
      end else begin
        expected_sc <= expected_sc + 7'd1;
      end
    end else if (input_valid || time_out) begin
      // Resynchronize on a jump, a repeat, a refusal, a fault or the time-out
      mode <= WAIT_ANY;
    end
  end

  // Address the RE at 72 l + sc
  assign address = {expected_symbol, 6'd0} + {3'd0, expected_symbol, 3'd0} + {2'd0, expected_sc};

  // Drive the banks
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      slot_start <= 1'b0;
      slot_done <= 1'b0;
      slot_refused <= 1'b0;
      slot_partial <= 1'b0;
    end else begin
      wr_en <= (accept || write_next) && !flush;
      slot_start <= accept && !flush;
      slot_done <= write_next && last_in_slot && !flush;
      slot_refused <= refuse && !flush;
      slot_partial <= ends_partial && !flush;
    end
  end

  always_ff @(posedge clk) begin
    wr_data <= input_data;
    wr_page <= input_slot[0];
    wr_addr <= accept ? 9'd0 : address;
    slot_start_num <= input_slot;
    slot_done_num <= slot_number;
  end

  // Allow the ring copy between subframes
  assign at_boundary = (mode == WAIT_ANY) || ((mode == WAIT_NEXT) && slot_number[0]);

endmodule
