// Result buffer of the derivative, broken mutant copy: next_from_land inverted where next_data loads

module result_buffer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        hold,
  input  logic        push_valid,
  output logic        push_ready,
  input  logic [63:0] push_word,
  output logic [7:0]  free_slots,
  output logic        res_valid,
  input  logic        res_ready,
  output logic [63:0] res_data,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm,
  output logic [31:0] bist_dout
);

  logic        write_turn;
  logic [7:0]  held_count;

  logic [63:0] held_word;
  logic        held_full;
  logic        held_half;
  logic [7:0]  write_pointer;
  logic        accept;
  logic        write_now;
  logic        bypass;

  logic [7:0]  read_pointer;
  logic [6:0]  fetch_entry;
  logic        fetch_high;
  logic        in_flight;
  logic [1:0]  low_delay;
  logic [1:0]  high_delay;
  logic [31:0] low_half;
  logic        start;
  logic        read_now;
  logic        land;

  logic [63:0] next_data;
  logic        next_full;
  logic        result_full;
  logic        taken;
  logic        result_free;
  logic        result_from_next;
  logic        result_from_land;
  logic        next_from_land;
  logic        result_full_next;

  logic        access;
  logic [7:0]  address;
  logic [31:0] write_data;
  logic [31:0] read_data;

  // Alternate write and read turns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_turn <= 1'b1;
    end else begin
      write_turn <= !write_turn;
    end
  end

  // Count the words held anywhere in the buffer
  assign accept = push_valid && push_ready;
  assign taken = res_valid && res_ready;
  assign push_ready = !held_full && (held_count != 8'd128);
  assign free_slots = 8'd128 - held_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_count <= 8'd0;
    end else if (flush) begin
      held_count <= 8'd0;
    end else if (accept && !taken) begin
      held_count <= held_count + 8'd1;
    end else if (taken && !accept) begin
      held_count <= held_count - 8'd1;
    end
  end

  // Pass a word straight to the output when nothing older is held
  // This saves the two write and two read turns of the SRAM, eight cycles, on the slot's last result.
  assign bypass = accept && !hold && (write_pointer == read_pointer) && !in_flight && !fetch_high && !next_full
               && result_free;

  // Write side, low half then high half on two write turns
  assign write_now = write_turn && held_full && !hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_full <= 1'b0;
      held_half <= 1'b0;
      write_pointer <= 8'd0;
    end else if (flush) begin
      held_full <= 1'b0;
      held_half <= 1'b0;
      write_pointer <= 8'd0;
    end else if (accept && !bypass) begin
      held_full <= 1'b1;
      held_half <= 1'b0;
    end else if (write_now) begin
      held_half <= !held_half;
      if (held_half) begin
        held_full <= 1'b0;
        write_pointer <= write_pointer + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      held_word <= push_word;
    end
  end

  assign write_data = held_half ? held_word[63:32] : held_word[31:0];

  // Read side, fetch a word while the output registers have room
  assign start = !write_turn && !hold && !fetch_high && (write_pointer != read_pointer)
                 && ({1'b0, result_full} + {1'b0, next_full} + {1'b0, in_flight} < 2'd2);
  assign read_now = !write_turn && !hold && (start || fetch_high);
  assign land = high_delay[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pointer <= 8'd0;
      fetch_high <= 1'b0;
      in_flight <= 1'b0;
      low_delay <= 2'b00;
      high_delay <= 2'b00;
    end else if (flush) begin
      read_pointer <= 8'd0;
      fetch_high <= 1'b0;
      in_flight <= 1'b0;
      low_delay <= 2'b00;
      high_delay <= 2'b00;
    end else begin
      low_delay <= {low_delay[0], start};
      high_delay <= {high_delay[0], read_now && fetch_high};
      if (start) begin
        read_pointer <= read_pointer + 8'd1;
        fetch_high <= 1'b1;
      end else if (read_now) begin
        fetch_high <= 1'b0;
      end
      if (start) begin
        in_flight <= 1'b1;
      end else if (land) begin
        in_flight <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      fetch_entry <= read_pointer[6:0];
    end
    if (low_delay[1]) begin
      low_half <= read_data;
    end
  end

  // Output register and one word behind it
  assign result_free = !result_full || taken;
  assign result_from_next = next_full && result_free;
  assign result_from_land = land && result_free && !next_full;
  assign next_from_land = land && !result_from_land;
  assign result_full_next = (result_full && !taken) || result_from_next || result_from_land || bypass;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_full <= 1'b0;
      next_full <= 1'b0;
      res_valid <= 1'b0;
    end else if (flush) begin
      result_full <= 1'b0;
      next_full <= 1'b0;
      res_valid <= 1'b0;
    end else begin
      result_full <= result_full_next;
      next_full <= next_from_land || (next_full && !result_free);
      res_valid <= result_full_next && !hold;
    end
  end

  always_ff @(posedge clk) begin
    if (result_from_next) begin
      res_data <= next_data;
    end else if (result_from_land) begin
      res_data <= {read_data, low_half};
    end else if (bypass) begin
      res_data <= push_word;
    end
    if (!next_from_land) begin
      next_data <= {read_data, low_half};
    end
  end

  // Share the single port between the turns
  assign access = write_now || read_now;
  assign address = write_now ? {write_pointer[6:0], held_half} : {(fetch_high ? fetch_entry : read_pointer[6:0]), fetch_high};

  sram_256x32 u_sram (
    .clk       (clk),
    .men       (access),
    .wen       (write_now),
    .ren       (read_now),
    .addr      (address),
    .din       (write_data),
    .bm        ({32{1'b1}}),
    .bist_sel  (bist_sel),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .dout      (read_data)
  );

  assign bist_dout = read_data;

endmodule
