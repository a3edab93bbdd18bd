// Descriptor walker, mutant copy: cur_valid never reset, for the sequencer's count walker

module seq_walker (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic        start,
  input  logic [2:0]  limit,
  input  logic [2:0]  prb_last,
  input  logic [7:0]  words,
  output logic        rd_req,
  output logic [6:0]  rd_index,
  input  logic        rd_grant,
  input  logic [31:0] rd_data,
  input  logic        out_ready,
  output logic        out_valid,
  output logic [6:0]  out_index,
  output logic [2:0]  out_prb,
  output logic        out_fmt2,
  output logic [1:0]  out_kind,
  output logic        out_s_odd,
  output logic [3:0]  out_ncs,
  output logic [1:0]  out_noc,
  output logic [3:0]  out_a,
  output logic [7:0]  out_tag,
  output logic [9:0]  out_scr,
  output logic [6:0]  out_entry,
  output logic [5:0]  out_rank,
  output logic        busy,
  output logic        seg_fmt2,
  output logic [5:0]  seg_count,
  output logic [6:0]  seg_base,
  output logic [7:0]  f1_total,
  output logic [5:0]  f2_total
);

  import pucch_pkg::*;

  localparam int DEPTH = 4;

  typedef struct packed {
    logic       range_ok;
    logic [2:0] prb;
    logic       fmt2;
    logic [1:0] kind;
    logic       s_odd;
    logic [3:0] ncs;
    logic [1:0] noc;
    logic [3:0] a;
    logic [5:0] scr_low;
    logic [7:0] tag;
  } entry_t;

  entry_t      fifo [DEPTH];
  entry_t      head;
  entry_t      arriving;
  logic [1:0]  fifo_read;
  logic [1:0]  fifo_write;
  logic [2:0]  fifo_count;
  logic [2:0]  credits_used;
  logic [2:0]  in_flight;
  logic [7:0]  read_pointer;
  logic [7:0]  eval_pointer;
  logic [2:0]  prev_prb;
  logic        prev_valid;
  logic [2:0]  cur_prb;
  logic        cur_valid;
  logic        cur_fmt2;
  logic [5:0]  cur_count;
  logic [7:0]  j_count;
  logic [5:0]  k_count;
  logic [8:0]  halves_used;
  logic [6:0]  j_start;
  logic [5:0]  k_start;
  logic [2:0]  seg_limit;
  logic        head_valid;
  logic        order_ok;
  logic        passes;
  logic        beyond;
  logic        new_prb;
  logic        prb_fmt2;
  logic [5:0]  prb_count;
  logic        count_ok;
  logic        room_ok;
  logic        keep;
  logic        out_free;
  logic        pop;
  logic        stop;
  logic        finished;
  logic        granted;
  logic        returned;
  logic [5:0]  out_scr_low;

  // Check the field ranges as the word arrives
  always_comb begin
    arriving.prb = rd_data[26:24];
    arriving.fmt2 = rd_data[30];
    arriving.kind = rd_data[29:28];
    arriving.s_odd = rd_data[27];
    arriving.ncs = rd_data[23:20];
    arriving.noc = rd_data[19:18];
    arriving.a = rd_data[17:14];
    arriving.scr_low = rd_data[13:8];
    arriving.tag = rd_data[7:0];
    arriving.range_ok = (rd_data[26:24] <= prb_last) && (rd_data[23:20] <= 4'd11);
    if (rd_data[30]) begin
      arriving.range_ok = arriving.range_ok && (rd_data[17:14] != 4'd0) && (rd_data[17:14] <= 4'd13);
    end else begin
      arriving.range_ok = arriving.range_ok && (rd_data[19:18] != 2'd3);
    end
  end

  // Issue reads while credits last
  assign rd_req = busy && (credits_used < 3'(DEPTH)) && (read_pointer < words);
  assign rd_index = read_pointer[6:0];
  assign granted = rd_req && rd_grant;
  assign returned = in_flight[2];

  // Apply the skip rules to the oldest word
  assign head = fifo[fifo_read];
  assign head_valid = busy && (fifo_count != 3'd0);
  assign order_ok = !prev_valid || (head.prb >= prev_prb);
  assign passes = head.range_ok && order_ok;
  assign beyond = head.prb > seg_limit;
  assign new_prb = !cur_valid || (head.prb != cur_prb);
  assign prb_fmt2 = new_prb ? head.fmt2 : cur_fmt2;
  assign prb_count = new_prb ? 6'd0 : cur_count;
  assign count_ok = prb_fmt2 ? (prb_count < 6'(F2_PER_PRB)) : (prb_count < 6'(F1_PER_PRB));
  assign room_ok = head.fmt2 ? (halves_used <= 9'(PAGE_HALVES - 7)) : (halves_used <= 9'(PAGE_HALVES - 2));
  assign keep = (head.fmt2 == prb_fmt2) && count_ok && room_ok;
  assign out_free = !out_valid || out_ready;
  assign stop = head_valid && passes && beyond;
  assign pop = head_valid && !(passes && beyond) && !(passes && keep && !out_free);
  assign finished = busy && (eval_pointer == words);

  // Segment results
  assign seg_fmt2 = cur_valid && (cur_prb == seg_limit) && cur_fmt2;
  assign seg_count = (cur_valid && (cur_prb == seg_limit)) ? cur_count : 6'd0;
  assign seg_base = seg_fmt2 ? {1'b0, k_start} : j_start;
  assign f1_total = j_count;
  assign f2_total = k_count;

  // Format 2 scrambling bits share the kind and cover fields
  assign out_scr = {out_kind, out_noc, out_scr_low};

  // Walk state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      seg_limit <= '0;
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      credits_used <= '0;
      in_flight <= '0;
      read_pointer <= '0;
      eval_pointer <= '0;
      prev_prb <= '0;
      prev_valid <= 1'b0;
      cur_prb <= '0;
      cur_fmt2 <= 1'b0;
      cur_count <= '0;
      j_count <= '0;
      k_count <= '0;
      halves_used <= '0;
      j_start <= '0;
      k_start <= '0;
      out_valid <= 1'b0;
    end else if (clear) begin
      busy <= 1'b0;
      fifo_read <= '0;
      fifo_write <= '0;
      fifo_count <= '0;
      credits_used <= '0;
      in_flight <= '0;
      read_pointer <= '0;
      eval_pointer <= '0;
      prev_valid <= 1'b0;
      cur_fmt2 <= 1'b0;
      cur_count <= '0;
      j_count <= '0;
      k_count <= '0;
      halves_used <= '0;
      j_start <= '0;
      k_start <= '0;
      out_valid <= 1'b0;
    end else begin
      // Drain the output
      if (out_valid && out_ready) begin
        out_valid <= 1'b0;
      end

      // Start a segment
      if (start && !busy) begin
        busy <= 1'b1;
        seg_limit <= limit;
        j_start <= j_count[6:0];
        k_start <= k_count;
      end

      // End the segment and forget the words read ahead
      if (stop || finished) begin
        busy <= 1'b0;
        fifo_read <= '0;
        fifo_write <= '0;
        fifo_count <= '0;
        credits_used <= '0;
        in_flight <= '0;
        read_pointer <= eval_pointer;
      end else begin
        in_flight <= {in_flight[1:0], granted};
        if (granted) begin
          read_pointer <= read_pointer + 8'd1;
        end
        if (returned) begin
          fifo[fifo_write] <= arriving;
          fifo_write <= fifo_write + 2'd1;
        end
        if (pop) begin
          fifo_read <= fifo_read + 2'd1;
        end
        fifo_count <= fifo_count + 3'(returned) - 3'(pop);
        credits_used <= credits_used + 3'(granted) - 3'(pop);
      end

      // Consume the word
      if (pop) begin
        eval_pointer <= eval_pointer + 8'd1;
        if (passes) begin
          prev_prb <= head.prb;
          prev_valid <= 1'b1;
          cur_prb <= head.prb;
          cur_fmt2 <= prb_fmt2;
          cur_count <= prb_count + 6'(keep);
          if (keep) begin
            if (head.fmt2) begin
              k_count <= k_count + 6'd1;
              halves_used <= halves_used + 9'd7;
            end else begin
              j_count <= j_count + 8'd1;
              halves_used <= halves_used + 9'd2;
            end
          end
        end
      end

      // Emit a kept resource
      if (pop && passes && keep) begin
        out_valid <= 1'b1;
      end
    end
  end

  // Current PRB flag, without reset
  always_ff @(posedge clk) begin
    if (clear) begin
      cur_valid <= 1'b0;
    end else if (pop && passes) begin
      cur_valid <= 1'b1;
    end
  end

  // Kept resource fields
  always_ff @(posedge clk) begin
    if (pop && passes && keep) begin
      out_index <= eval_pointer[6:0];
      out_prb <= head.prb;
      out_fmt2 <= head.fmt2;
      out_kind <= head.kind;
      out_s_odd <= head.s_odd;
      out_ncs <= head.ncs;
      out_noc <= head.noc;
      out_a <= head.a;
      out_tag <= head.tag;
      out_scr_low <= head.scr_low;
      out_entry <= head.fmt2 ? {1'b0, k_count} : j_count[6:0];
      out_rank <= prb_count;
    end
  end

endmodule
