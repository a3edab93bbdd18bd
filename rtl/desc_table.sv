// Descriptor table

module desc_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        hold,
  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [31:0] desc_data,
  output logic [1:0]  page_loaded,
  output logic [7:0]  page_words0,
  output logic [7:0]  page_words1,
  output logic [4:0]  page_num0,
  output logic [4:0]  page_num1,
  input  logic        free_valid,
  input  logic        free_page,
  input  logic        rd_en,
  input  logic [7:0]  rd_addr,
  output logic [31:0] rd_data,
  input  logic        bist_sel,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [7:0]  bist_addr,
  input  logic [31:0] bist_din,
  input  logic [31:0] bist_bm
);

  logic [31:0] held_word;
  logic        held_full;
  logic        expect_header;
  logic        write_page;
  logic [6:0]  write_index;
  logic        accept;
  logic        header_now;
  logic        write_now;
  logic        page_end;
  logic        load;
  logic [1:0]  loaded_set;
  logic [1:0]  loaded_clear;
  logic [1:0]  loaded_next;
  logic        held_full_next;
  logic        access;
  logic [7:0]  address;

  assign accept = desc_valid && desc_ready;

  // Open the header's page once that page is free
  // The header never goes into the SRAM, so it does not wait for the read port.
  assign header_now = held_full && expect_header && !page_loaded[held_word[0]] && !hold;

  // Write the held word when the sequencer does not read
  assign write_now = held_full && !expect_header && !rd_en && !hold;
  assign page_end = held_word[31] || (write_index == 7'd127);
  assign load = write_now && page_end;

  // Next page state
  assign loaded_set = load ? (write_page ? 2'b10 : 2'b01) : 2'b00;
  assign loaded_clear = free_valid ? (free_page ? 2'b10 : 2'b01) : 2'b00;
  assign loaded_next = (page_loaded | loaded_set) & ~loaded_clear;
  assign held_full_next = accept || (held_full && !write_now && !header_now);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_full <= 1'b0;
      expect_header <= 1'b1;
      write_page <= 1'b0;
      write_index <= 7'd0;
      page_loaded <= 2'b00;
      page_words0 <= 8'd0;
      page_words1 <= 8'd0;
      page_num0 <= 5'd0;
      page_num1 <= 5'd0;
      desc_ready <= 1'b0;
    end else if (flush) begin
      held_full <= 1'b0;
      expect_header <= 1'b1;
      write_page <= 1'b0;
      write_index <= 7'd0;
      page_loaded <= 2'b00;
      page_words0 <= 8'd0;
      page_words1 <= 8'd0;
      desc_ready <= 1'b0;
    end else begin
      held_full <= held_full_next;
      page_loaded <= loaded_next;
      desc_ready <= !hold && !held_full_next;

      // Take the header's slot number and page
      if (header_now) begin
        expect_header <= 1'b0;
        write_page <= held_word[0];
      end else if (load) begin
        expect_header <= 1'b1;
      end
      if (header_now && !held_word[0]) begin
        page_num0 <= held_word[4:0];
      end
      if (header_now && held_word[0]) begin
        page_num1 <= held_word[4:0];
      end

      // Count the words of the write page
      if (load) begin
        write_index <= 7'd0;
      end else if (write_now) begin
        write_index <= write_index + 7'd1;
      end

      // Record the length of a loaded page
      if (load && !write_page) begin
        page_words0 <= {1'b0, write_index} + 8'd1;
      end
      if (load && write_page) begin
        page_words1 <= {1'b0, write_index} + 8'd1;
      end
    end
  end

  // Hold the MAC word
  always_ff @(posedge clk) begin
    if (accept) begin
      held_word <= desc_data;
    end
  end

  // Give the sequencer read priority
  assign access = rd_en || write_now;
  assign address = rd_en ? rd_addr : {write_page, write_index};

  sram_256x32 u_sram (
    .clk       (clk),
    .men       (access),
    .wen       (write_now),
    .ren       (rd_en),
    .addr      (address),
    .din       (held_word),
    .bm        ({32{1'b1}}),
    .bist_sel  (bist_sel),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .dout      (rd_data)
  );

endmodule
