// Sequencer of the derivative, broken mutant copy: dl_held set whenever a walk ahead is abandoned

module sequencer #(
  parameter int LANES = 2
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 flush,
  input  logic                 test_mode,
  input  logic                 cfg_enable,
  input  logic [1:0]           cfg_delta_shift,
  input  logic [1:0]           cfg_wlen1,
  input  logic [1:0]           cfg_wlen2,
  input  logic [1:0]           cfg_wlen3,
  input  logic [1:0]           cfg_wlen_f2,
  input  logic [2:0]           cfg_n_prb,
  input  logic [99:0]          cfg_group,
  input  logic                 copy_done,
  input  logic                 slot_start,
  input  logic [4:0]           slot_start_num,
  input  logic                 slot_done,
  input  logic [4:0]           slot_done_num,
  input  logic                 slot_refused,
  input  logic                 slot_partial,
  input  logic                 at_boundary,
  output logic [1:0]           bank_busy,
  input  logic [27:0]          ncs_even,
  input  logic [27:0]          ncs_odd,
  input  logic [1:0]           ncs_ready,
  input  logic [1:0]           page_loaded,
  input  logic [7:0]           page_words0,
  input  logic [7:0]           page_words1,
  input  logic [4:0]           page_num0,
  input  logic [4:0]           page_num1,
  output logic                 free_valid,
  output logic                 free_page,
  output logic                 desc_rd_en,
  output logic [7:0]           desc_rd_addr,
  input  logic [31:0]          desc_rd_data,
  output logic [LANES-1:0]     job_valid,
  input  logic [LANES-1:0]     job_ready,
  output logic [3*LANES-1:0]   job_prb,
  output logic [2*LANES-1:0]   job_ant,
  output logic [LANES-1:0]     job_page,
  output logic [LANES-1:0]     job_f2,
  output logic [2*LANES-1:0]   job_wlen,
  output logic [6*LANES-1:0]   job_count,
  output logic [7*LANES-1:0]   job_base,
  output logic [2*LANES-1:0]   job_list,
  output logic [4:0]           lane_u,
  output logic [27:0]          lane_ncs,
  output logic                 list_we,
  output logic [1:0]           list_bank,
  output logic [5:0]           list_index,
  output logic [3:0]           list_ncs,
  output logic [1:0]           list_noc,
  input  logic [LANES-1:0]     done_valid,
  input  logic [3*LANES-1:0]   done_prb,
  input  logic [2*LANES-1:0]   done_ant,
  output logic                 mrc_slot_start,
  output logic                 f1_valid,
  input  logic                 f1_ready,
  output logic                 f1_page,
  output logic [6:0]           f1_entry,
  output logic [1:0]           f1_kind,
  output logic                 f1_s_odd,
  output logic [2:0]           f1_prb,
  output logic [4:0]           f1_slot,
  output logic [6:0]           f1_index,
  output logic [7:0]           f1_tag,
  input  logic                 f1_idle,
  output logic                 dec_start,
  output logic [5:0]           dec_count,
  output logic                 dec_erase,
  output logic [4:0]           dec_slot,
  output logic [5:0]           dec_f1_prbs,
  input  logic [5:0]           dl_index,
  output logic [3:0]           dl_a,
  output logic [7:0]           dl_tag,
  output logic [6:0]           dl_desc_index,
  output logic [2:0]           dl_prb,
  output logic [19:0]          dl_scr,
  input  logic                 dec_busy,
  input  logic                 mrc_push_valid,
  output logic                 mrc_push_ready,
  input  logic [63:0]          mrc_push_word,
  output logic                 push_valid,
  input  logic                 push_ready,
  output logic [63:0]          push_word,
  input  logic [7:0]           free_slots,
  output logic                 copy_allowed
);

  import pucch_pkg::*;

  localparam int STEPS = 4 / LANES;
  localparam int BANKS = 3;
  // One cycle short of the 163 cycles from the start of a PRB's last job to the end of a full drain with gaps
  localparam int RELEASE_WAIT = 162;

  typedef enum logic [1:0] {
    DEC_IDLE,
    DEC_PENDING,
    DEC_RUNNING
  } dec_state_t;

  typedef enum logic [1:0] {
    COUNT_IDLE,
    COUNT_CLEAR,
    COUNT_START,
    COUNT_WALK
  } count_state_t;

  // Walker ports
  logic        l_clear;
  logic        l_start;
  logic        l_rd_req;
  logic [6:0]  l_rd_index;
  logic        l_grant;
  logic        l_out_valid;
  logic [6:0]  l_out_index;
  logic [2:0]  l_out_prb;
  logic        l_out_fmt2;
  logic [3:0]  l_out_ncs;
  logic [1:0]  l_out_noc;
  logic [3:0]  l_out_a;
  logic [7:0]  l_out_tag;
  logic [9:0]  l_out_scr;
  logic [6:0]  l_out_entry;
  logic [5:0]  l_out_rank;
  logic        l_busy;
  logic        l_seg_fmt2;
  logic [5:0]  l_seg_count;
  logic [6:0]  l_seg_base;
  logic [5:0]  l_f2_total;

  logic        f_clear;
  logic        f_start;
  logic        f_rd_req;
  logic [6:0]  f_rd_index;
  logic        f_grant;
  logic        f_out_ready;
  logic        f_out_valid;
  logic [6:0]  f_out_index;
  logic [2:0]  f_out_prb;
  logic        f_out_fmt2;
  logic [1:0]  f_out_kind;
  logic        f_out_s_odd;
  logic [7:0]  f_out_tag;
  logic [6:0]  f_out_entry;
  logic        f_busy;

  logic        c_clear;
  logic        c_start;
  logic        c_rd_req;
  logic [6:0]  c_rd_index;
  logic        c_grant;
  logic        c_busy;
  logic [7:0]  c_f1_total;

  // Slot bookkeeping
  logic [1:0]  pending;
  logic [4:0]  pending_num [2];
  logic        pending_older;
  logic        writing_valid;
  logic        writing_parity;
  logic [4:0]  writing_num;
  logic [4:0]  writing_num_next;
  logic        writing_parity_next;
  logic        active_valid;
  logic        active_parity;
  logic [4:0]  active_num;
  logic        lanes_done;
  logic [1:0]  bank_busy_q;
  logic [1:0]  freed_wait;
  logic [1:0]  page_usable;
  logic [1:0]  page_owned;
  logic [7:0]  page_words [2];
  logic        done_parity;
  logic        done_free;
  logic        done_takes;
  logic        done_discard;
  logic        start_check;
  logic        start_discard;
  logic [1:0]  discard;
  logic        cand_valid;
  logic        cand_parity;
  logic [4:0]  cand_num;
  logic        start_lanes;
  logic        retire;
  logic [1:0]  settle;
  logic [159:0] group_table;
  logic [4:0]  group_raw;
  logic [4:0]  group_value;

  // Store page slot numbers
  logic [4:0]  page_slot [2];
  logic [1:0]  page_slot_valid;

  // Pairing of an odd slot with the even slot just before it
  logic        even_ready;
  logic [4:0]  even_num;
  logic        pair_now;
  logic        pending_pair;
  logic        slot_pair;

  // Descriptor page numbers against the writing slot
  logic [4:0]  page_num [2];
  logic [4:0]  class_num;
  logic [5:0]  class_diff;
  logic [5:0]  class_ahead;
  logic        page_match;
  logic        page_later;

  // Configured PRBs
  logic [2:0]  prb_total;
  logic [2:0]  prb_last;
  logic [5:0]  prb_unused;
  logic        lanes_all_done;

  // List walk state
  logic        l_valid;
  logic        l_page;
  logic        l_for_active;
  logic [2:0]  l_next_prb;
  logic        l_seg_running;
  logic        l_seg_done;
  logic        l_match;
  logic        l_retarget;
  logic        l_abandon;
  logic        pre_valid;
  logic        pre_parity;
  logic        l_choose;
  logic [5:0]  l_f1_mask;
  logic [5:0]  l_f1_mask_next;
  logic [BANKS-1:0] bank_hold;
  logic [BANKS-1:0] bank_hold_next;
  logic [2:0]  bank_prb [BANKS];
  logic [BANKS-1:0] param_f2;
  logic [5:0]  param_count [BANKS];
  logic [6:0]  param_base [BANKS];
  logic [1:0]  l_bank;
  logic [2:0]  lists_ready;

  // Lane jobs and PRB completion
  logic [2:0]  lane_prb [LANES];
  logic [1:0]  lane_step [LANES];
  logic [3:0]  prb_done [6];
  logic [7:0]  prb_complete;
  logic [7:0]  release_wait;
  logic [2:0]  release_prb;
  logic [1:0]  wlen_f1;
  logic [1:0]  wlen_f2;
  logic [1:0]  delta_shift;
  logic [1:0]  wlen_selected;

  // Result walk state
  logic [2:0]  f_next_prb;
  logic        f_seg_running;
  logic        f_seg_done;
  logic        f_checked;
  logic        f_dropped;
  logic        f_done;
  logic        f_due;
  logic        f_need_check;
  logic        f_room;
  logic        f_drop;
  logic        f_issue;

  // Count walk state
  count_state_t count_state;
  logic        c_page;
  logic [1:0]  count_valid;
  logic [7:0]  f1_total [2];
  logic        c_pick;
  logic        c_pick_page;
  logic        c_abort;

  // Decode state
  dec_state_t  dec_state;
  logic        dl_held;
  logic [5:0]  dl_count;
  logic [5:0]  dl_f1_prbs;
  logic [1:0]  dec_guard;
  logic        f2_drop;
  logic        dec_finish;
  logic        dl_write;
  logic        dl_even_write;

  // Status words
  logic [15:0] drop_count;
  logic [2:0]  drop_increment;
  logic [16:0] drop_sum;
  logic [15:0] drop_next;
  logic        status_valid;
  logic [15:0] status_count;
  logic [1:0]  status_guard;
  logic        status_busy;
  logic        status_begin;
  logic        stream_idle;

  // Free pages
  logic        free_now;
  logic        free_now_page;

  // Pages the sequencer may use
  assign page_words[0] = page_words0;
  assign page_words[1] = page_words1;
  assign page_owned[0] = (active_valid && !active_parity) || pending[0];
  assign page_owned[1] = (active_valid && active_parity) || pending[1];
  assign page_usable = page_loaded & ~freed_wait;

  // Compare the page numbers with the writing slot one cycle ahead
  assign page_num[0] = page_num0;
  assign page_num[1] = page_num1;
  assign writing_num_next = slot_start ? slot_start_num : writing_num;
  assign writing_parity_next = slot_start ? slot_start_num[0] : writing_parity;
  assign class_num = page_num[writing_parity_next];
  assign class_diff = 6'(class_num) - 6'(writing_num_next);
  assign class_ahead = class_diff[5] ? class_diff + 6'd20 : class_diff;

  // Classify a completed slot
  assign done_parity = slot_done_num[0];
  assign done_free = page_usable[done_parity] && !page_owned[done_parity];
  assign done_takes = slot_done && cfg_enable && done_free && page_match;
  assign done_discard = slot_done && done_free && (page_match ? !cfg_enable : !page_later);

  // Drop a stale page when a slot of its parity starts
  assign start_discard = start_check && page_usable[writing_parity] && !page_owned[writing_parity] && !page_match && !page_later;

  // Pair an odd slot with the even slot taken just before it
  assign pair_now = even_ready && ((even_num + 5'd1) == slot_done_num);

  // Pick the oldest waiting slot
  always_comb begin
    cand_valid = 1'b1;
    if (pending == 2'b11) begin
      cand_parity = pending_older;
    end else if (pending == 2'b10) begin
      cand_parity = 1'b1;
    end else if (pending == 2'b01) begin
      cand_parity = 1'b0;
    end else begin
      cand_parity = done_parity;
      cand_valid = done_takes;
    end
    cand_num = (pending == 2'b00) ? slot_done_num : pending_num[cand_parity];
  end

  // Start the lanes on a slot
  assign start_lanes = cand_valid && !active_valid && (dec_state == DEC_IDLE) && ncs_ready[cand_parity] && !flush;
  assign l_match = l_valid && !l_for_active && (l_page == cand_parity);
  assign l_retarget = start_lanes && !l_match;

  // Choose a page to walk ahead
  always_comb begin
    pre_valid = 1'b0;
    pre_parity = 1'b0;
    if (pending != 2'b00) begin
      pre_valid = 1'b1;
      pre_parity = cand_parity;
    end else if (writing_valid && cfg_enable && page_usable[writing_parity] && !page_owned[writing_parity] && page_match) begin
      pre_valid = 1'b1;
      pre_parity = writing_parity;
    end
    if (dl_held || (dec_state != DEC_IDLE) || dec_busy) begin
      pre_valid = 1'b0;
    end
  end
  assign l_choose = !l_valid && pre_valid && !start_lanes && !flush;

  // Drop a walk ahead whose page goes away or whose PRB count may change
  assign l_abandon = l_valid && !l_for_active && ((free_now && (free_now_page == l_page)) || copy_done);
  assign l_clear = l_retarget || l_choose || l_abandon;

  // Give PRBs 0 to 5 list banks 0, 1, 2, 0, 1, 2
  function automatic logic [1:0] bank_of(logic [2:0] prb);
    return (prb >= 3'd3) ? 2'(prb - 3'd3) : prb[1:0];
  endfunction

  assign l_bank = bank_of(l_next_prb);

  // Walk the next PRB into its list bank
  // A walk ahead covers PRB 0 only when more PRBs follow, because the last PRB's segment ends the walk.
  assign l_start = l_valid && !l_clear && !l_seg_running && !l_busy && (l_next_prb <= prb_last) && !bank_hold[l_bank] && (l_for_active || ((l_next_prb == 3'd0) && (prb_last != 3'd0)));
  assign l_seg_done = l_seg_running && !l_busy && !l_out_valid;

  // Copy a kept format 2 resource into the decode list, its scrambling bits by page
  assign dl_write = l_out_valid && l_page && l_out_fmt2;
  assign dl_even_write = l_out_valid && !l_page && l_out_fmt2;

  // Resource lists for the lanes
  assign list_we = l_out_valid;
  assign list_bank = bank_of(l_out_prb);
  assign list_index = l_out_rank;
  assign list_ncs = l_out_ncs;
  assign list_noc = l_out_noc;

  // Resolve the window lengths
  assign delta_shift = (cfg_delta_shift == 2'd0) ? 2'd1 : cfg_delta_shift;
  always_comb begin
    case (delta_shift)
      2'd2: wlen_selected = cfg_wlen2;
      2'd3: wlen_selected = cfg_wlen3;
      default: wlen_selected = cfg_wlen1;
    endcase
  end
  assign wlen_f1 = (wlen_selected == 2'd0) ? 2'd1 : wlen_selected;
  assign wlen_f2 = (cfg_wlen_f2 == 2'd0) ? 2'd1 : cfg_wlen_f2;

  // Resolve the PRB count
  assign prb_total = ((cfg_n_prb == 3'd0) || (cfg_n_prb == 3'd7)) ? 3'd6 : cfg_n_prb;
  assign prb_last = prb_total - 3'd1;

  // Track which PRBs all four antennas have finished
  always_comb begin
    prb_complete = 8'd0;
    prb_unused = 6'd0;
    for (int q = 0; q < 6; q++) begin
      prb_complete[q] = &prb_done[q];
      prb_unused[q] = 3'(q) > prb_last;
    end
  end
  assign lanes_all_done = &(prb_complete[5:0] | prb_unused);

  // Walk each PRB again for its format 1 results, ahead of its completion
  assign f_start = active_valid && !f_clear && !f_seg_running && !f_busy && !f_dropped && (f_next_prb <= prb_last);
  assign f_due = f_out_valid && !f_out_fmt2 && prb_complete[f_out_prb]
              && !((release_wait != 8'd0) && (release_prb == f_out_prb));
  assign f_seg_done = f_seg_running && !f_busy && !f_out_valid;
  assign f_done = f_dropped || ((f_next_prb == prb_total) && !f_seg_running);

  // Check the room for the slot's results before the first one
  assign f_need_check = f_due && !f_checked && !f_dropped;
  assign f_room = free_slots >= f1_total[active_parity];
  assign f_drop = f_need_check && count_valid[active_parity] && !status_busy && !f_room;
  assign f_issue = f_due && f_checked && (!f1_valid || f1_ready);
  assign f_out_ready = f_out_fmt2 || f_issue;
  assign f_clear = start_lanes || f_drop;

  // Retire the slot once its results are formed
  assign retire = active_valid && lanes_done && f_done && !f1_valid && (settle == 2'd0) && f1_idle;

  // Free a page on retirement, then the pages to discard
  always_comb begin
    free_now = 1'b0;
    free_now_page = 1'b0;
    if (retire) begin
      free_now = 1'b1;
      free_now_page = active_parity;
    end else if (discard[0]) begin
      free_now = 1'b1;
    end else if (discard[1]) begin
      free_now = 1'b1;
      free_now_page = 1'b1;
    end
  end

  // Count the format 1 resources of each loaded page
  assign c_pick = (count_state == COUNT_IDLE) && ((page_usable[0] && !count_valid[0]) || (page_usable[1] && !count_valid[1]));
  assign c_pick_page = !(page_usable[0] && !count_valid[0]);
  assign c_abort = (count_state != COUNT_IDLE) && ((free_now && (free_now_page == c_page)) || copy_done);
  assign c_clear = (count_state == COUNT_CLEAR) || c_abort;
  assign c_start = (count_state == COUNT_START) && !c_abort;

  // Grant the table's read port, result walk first
  assign f_grant = f_rd_req;
  assign l_grant = l_rd_req && !f_rd_req;
  assign c_grant = c_rd_req && !f_rd_req && !l_rd_req;

  // Status words between result streams
  assign status_busy = status_valid || (status_guard != 2'd0);
  assign stream_idle = !(active_valid && f_checked) && f1_idle && !f1_valid && (settle == 2'd0) && (dec_state == DEC_IDLE) && !dec_busy && !mrc_push_valid;
  assign status_begin = !status_busy && (drop_count != 16'd0) && (free_slots != 8'd0) && stream_idle;
  assign f2_drop = (dec_state == DEC_PENDING) && !status_busy && (free_slots < {2'b00, dl_count});
  assign dec_finish = f2_drop || ((dec_state == DEC_RUNNING) && (dec_guard == 2'd0) && !dec_start && !dec_busy);
  assign drop_increment = 3'(slot_refused) + 3'(slot_partial) + 3'(f_drop) + 3'(f2_drop);
  assign drop_sum = {1'b0, status_begin ? 16'd0 : drop_count} + {14'd0, drop_increment};
  assign drop_next = drop_sum[16] ? 16'hffff : drop_sum[15:0];

  // Share the result buffer with the back end
  assign push_valid = status_valid || mrc_push_valid;
  assign push_word = status_valid ? {TYPE_STATUS, 46'd0, status_count} : mrc_push_word;
  assign mrc_push_ready = push_ready && !status_valid;

  // Group of the starting slot
  assign group_table = {60'd0, cfg_group};
  assign group_raw = group_table[5 * cand_num +: 5];
  assign group_value = (group_raw >= 5'd30) ? group_raw - 5'd30 : group_raw;

  // Slot, page and walk control
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
      pending_num[0] <= '0;
      pending_num[1] <= '0;
      pending_older <= 1'b0;
      writing_valid <= 1'b0;
      writing_parity <= 1'b0;
      writing_num <= '0;
      page_match <= 1'b0;
      page_later <= 1'b0;
      start_check <= 1'b0;
      discard <= '0;
      active_valid <= 1'b0;
      active_parity <= 1'b0;
      active_num <= '0;
      lanes_done <= 1'b0;
      bank_busy_q <= '0;
      freed_wait <= '0;
      free_valid <= 1'b0;
      free_page <= 1'b0;
      page_slot[0] <= '0;
      page_slot[1] <= '0;
      page_slot_valid <= '0;
      even_ready <= 1'b0;
      even_num <= '0;
      pending_pair <= 1'b0;
      slot_pair <= 1'b0;
      mrc_slot_start <= 1'b0;
      lane_u <= '0;
      lane_ncs <= '0;
      settle <= '0;
      l_valid <= 1'b0;
      l_page <= 1'b0;
      l_for_active <= 1'b0;
      l_next_prb <= '0;
      l_seg_running <= 1'b0;
      l_f1_mask <= '0;
      bank_hold <= '0;
      bank_hold_next <= '0;
      param_f2 <= '0;
      for (int b = 0; b < BANKS; b++) begin
        bank_prb[b] <= '0;
        param_count[b] <= '0;
        param_base[b] <= '0;
      end
      lists_ready <= '0;
      f_next_prb <= '0;
      f_seg_running <= 1'b0;
      f_checked <= 1'b0;
      f_dropped <= 1'b0;
      count_state <= COUNT_IDLE;
      c_page <= 1'b0;
      count_valid <= '0;
      f1_total[0] <= '0;
      f1_total[1] <= '0;
      dl_held <= 1'b0;
      dl_count <= '0;
      dl_f1_prbs <= '0;
      copy_allowed <= 1'b0;
    end else if (flush) begin
      pending <= '0;
      writing_valid <= 1'b0;
      start_check <= 1'b0;
      discard <= '0;
      active_valid <= 1'b0;
      lanes_done <= 1'b0;
      bank_busy_q <= '0;
      freed_wait <= '0;
      free_valid <= 1'b0;
      page_slot_valid <= '0;
      even_ready <= 1'b0;
      mrc_slot_start <= 1'b0;
      settle <= '0;
      l_valid <= 1'b0;
      l_for_active <= 1'b0;
      l_seg_running <= 1'b0;
      bank_hold <= '0;
      bank_hold_next <= '0;
      lists_ready <= '0;
      f_seg_running <= 1'b0;
      f_checked <= 1'b0;
      f_dropped <= 1'b0;
      count_state <= COUNT_IDLE;
      count_valid <= '0;
      dl_held <= 1'b0;
      copy_allowed <= 1'b0;
    end else begin
      // Follow the slot being written
      if (slot_start) begin
        writing_valid <= 1'b1;
      end else if (slot_done || slot_partial) begin
        writing_valid <= 1'b0;
      end
      writing_parity <= writing_parity_next;
      writing_num <= writing_num_next;
      page_match <= class_num == writing_num_next;
      page_later <= (class_num <= 5'd19) && (class_ahead != 6'd0) && (class_ahead <= 6'd9);
      start_check <= slot_start;

      // Queue the pages to discard
      for (int p = 0; p < 2; p++) begin
        if (free_now && (free_now_page == 1'(p))) begin
          discard[p] <= 1'b0;
        end
        if ((done_discard && (done_parity == 1'(p))) || (start_discard && (writing_parity == 1'(p)))) begin
          discard[p] <= 1'b1;
        end
      end

      // Queue a completed slot and hold its bank
      if (done_takes && !(start_lanes && (pending == 2'b00))) begin
        pending[done_parity] <= 1'b1;
        pending_num[done_parity] <= slot_done_num;
        pending_older <= pending[!done_parity] ? !done_parity : done_parity;
      end
      if (done_takes) begin
        bank_busy_q[done_parity] <= 1'b1;
      end

      // Free pages and wait for the table to see it
      free_valid <= free_now;
      free_page <= free_now_page;
      for (int p = 0; p < 2; p++) begin
        if (free_now && (free_now_page == 1'(p))) begin
          freed_wait[p] <= 1'b1;
          count_valid[p] <= 1'b0;
        end else if (!page_loaded[p]) begin
          freed_wait[p] <= 1'b0;
        end
      end

      // Track the last slot to end at the input
      // Only an even slot taken for the lanes can pair with the odd slot after it. A refused, partial or
      // unused slot, or a copy, breaks the pair, and the odd slot keeps its pairing until it is decoded.
      if (slot_done || slot_partial || slot_refused || copy_done) begin
        even_ready <= done_takes && !done_parity && !slot_partial && !slot_refused && !copy_done;
      end
      if (slot_done) begin
        even_num <= slot_done_num;
      end
      if (done_takes && done_parity) begin
        pending_pair <= pair_now;
      end

      // Forget the even slot of a subframe that a copy splits
      if (copy_done) begin
        page_slot_valid[0] <= 1'b0;
      end

      // Start the lanes
      mrc_slot_start <= start_lanes;
      if (start_lanes) begin
        pending[cand_parity] <= 1'b0;
        active_valid <= 1'b1;
        active_parity <= cand_parity;
        active_num <= cand_num;
        lanes_done <= 1'b0;
        page_slot[cand_parity] <= cand_num;
        page_slot_valid[cand_parity] <= 1'b1;
        if (cand_parity) begin
          slot_pair <= (pending == 2'b00) ? pair_now : pending_pair;
        end
        lane_u <= group_value;
        lane_ncs <= cand_parity ? ncs_odd : ncs_even;
        f_next_prb <= '0;
        f_seg_running <= 1'b0;
        f_checked <= 1'b0;
        f_dropped <= 1'b0;
        bank_hold <= l_match ? (bank_hold & bank_hold_next) : '0;
        bank_hold_next <= '0;
        if (l_match) begin
          lists_ready <= l_next_prb + 3'(l_seg_done);
        end else begin
          lists_ready <= '0;
        end
      end

      // Release the bank once every PRB is in the stores
      if (active_valid && !lanes_done && lanes_all_done) begin
        lanes_done <= 1'b1;
        bank_busy_q[active_parity] <= 1'b0;
      end

      // Let the results settle after each command
      if (f1_valid && f1_ready) begin
        settle <= 2'd3;
      end else if (settle != 2'd0) begin
        settle <= settle - 2'd1;
      end

      // Retire the slot and let the decode list go when nothing is decoded
      if (retire) begin
        active_valid <= 1'b0;
        if (active_parity && (dl_count == 6'd0)) begin
          dl_held <= 1'b0;
        end
      end
      if (dec_finish) begin
        dl_held <= 1'b0;
      end

      // Take a page for the list walk
      if (l_retarget) begin
        l_valid <= 1'b1;
        l_page <= cand_parity;
        l_for_active <= 1'b1;
        l_next_prb <= '0;
        l_seg_running <= 1'b0;
        l_f1_mask <= '0;
        dl_held <= cand_parity;
      end else if (l_choose) begin
        l_valid <= 1'b1;
        l_page <= pre_parity;
        l_for_active <= 1'b0;
        l_next_prb <= '0;
        l_seg_running <= 1'b0;
        l_f1_mask <= '0;
        if (pre_parity) begin
          dl_held <= 1'b1;
        end
      end else if (l_abandon) begin
        l_valid <= 1'b0;
        l_seg_running <= 1'b0;
        if (bank_hold_next[0]) begin
          bank_hold[0] <= 1'b0;
          bank_hold_next[0] <= 1'b0;
        end
        dl_held <= 1'b1;
      end else begin
        if (start_lanes && l_match) begin
          l_for_active <= 1'b1;
        end
        if (l_start) begin
          l_seg_running <= 1'b1;
          bank_hold[l_bank] <= 1'b1;
          bank_hold_next[l_bank] <= !l_for_active && !start_lanes;
          bank_prb[l_bank] <= l_next_prb;
        end
        if (l_seg_done) begin
          l_seg_running <= 1'b0;
          l_next_prb <= l_next_prb + 3'd1;
          l_f1_mask <= l_f1_mask_next;
          param_f2[l_bank] <= l_seg_fmt2;
          param_count[l_bank] <= l_seg_count;
          param_base[l_bank] <= l_seg_base;
          if (l_for_active && !start_lanes) begin
            lists_ready <= lists_ready + 3'd1;
          end
          if (l_next_prb == prb_last) begin
            l_valid <= 1'b0;
            l_for_active <= 1'b0;
            if (l_page) begin
              dl_count <= l_f2_total;
              dl_f1_prbs <= l_f1_mask_next;
            end
          end
        end
      end

      // Free a list bank once its PRB is complete
      for (int b = 0; b < BANKS; b++) begin
        if (active_valid && bank_hold[b] && !bank_hold_next[b] && prb_complete[bank_prb[b]]) begin
          bank_hold[b] <= 1'b0;
        end
      end

      // Walk completed PRBs for their results
      if (f_start) begin
        f_seg_running <= 1'b1;
      end
      if (f_seg_done && !f_clear) begin
        f_seg_running <= 1'b0;
        f_next_prb <= f_next_prb + 3'd1;
      end
      if (f_need_check && count_valid[active_parity] && !status_busy) begin
        if (f_room) begin
          f_checked <= 1'b1;
        end else begin
          f_dropped <= 1'b1;
          f_seg_running <= 1'b0;
        end
      end

      // Count walks, again after a copy
      if (copy_done) begin
        count_valid <= '0;
      end
      case (count_state)
        COUNT_IDLE: begin
          if (c_pick) begin
            count_state <= COUNT_CLEAR;
            c_page <= c_pick_page;
          end
        end
        COUNT_CLEAR: begin
          count_state <= c_abort ? COUNT_IDLE : COUNT_START;
        end
        COUNT_START: begin
          count_state <= c_abort ? COUNT_IDLE : COUNT_WALK;
        end
        default: begin
          if (c_abort) begin
            count_state <= COUNT_IDLE;
          end else if (!c_busy) begin
            count_state <= COUNT_IDLE;
            count_valid[c_page] <= 1'b1;
            f1_total[c_page] <= c_f1_total;
          end
        end
      endcase

      // Offer the ring copy at a subframe boundary
      // The decoder takes its configuration at dec_start, so a pending decode also holds the copy back.
      copy_allowed <= at_boundary && !active_valid && (pending == 2'b00) && !slot_done && !f1_valid && f1_idle && (settle == 2'd0) && (dec_state != DEC_PENDING);
    end
  end

  // Format 1 PRBs of the page
  always_comb begin
    l_f1_mask_next = l_f1_mask;
    if (l_next_prb <= 3'd5) begin
      l_f1_mask_next[l_next_prb] = !l_seg_fmt2;
    end
  end

  // Lane PRB completion
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int q = 0; q < 6; q++) begin
        prb_done[q] <= '0;
      end
    end else if (flush || start_lanes) begin
      for (int q = 0; q < 6; q++) begin
        prb_done[q] <= '0;
      end
    end else begin
      for (int i = 0; i < LANES; i++) begin
        if (done_valid[i] && (done_prb[3 * i +: 3] <= 3'd5)) begin
          prb_done[done_prb[3 * i +: 3]][done_ant[2 * i +: 2]] <= 1'b1;
        end
      end
    end
  end

  // Hold a PRB's format 1 commands until a fixed time after its last jobs start
  // Every PRB then starts combining when a full one would, a fixed time after its last jobs, whatever its resource
  // count. A PRB with fewer resources drains sooner, and its results would otherwise come early.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_wait <= '0;
      release_prb <= '0;
    end else if (flush || start_lanes) begin
      release_wait <= '0;
    end else begin
      if (release_wait != 8'd0) begin
        release_wait <= release_wait - 8'd1;
      end
      for (int i = 0; i < LANES; i++) begin
        if (job_valid[i] && job_ready[i] && !job_f2[i] && ((job_ant[2 * i +: 2] & 2'(STEPS - 1)) == 2'(STEPS - 1))) begin
          release_wait <= 8'(RELEASE_WAIT);
          release_prb <= job_prb[3 * i +: 3];
        end
      end
    end
  end

  // Lane jobs
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic        available;
    logic        take;
    logic [2:0]  prb;
    logic [1:0]  antenna;

    assign prb = lane_prb[i];
    assign available = active_valid && !start_lanes && (prb <= prb_last) && (prb < lists_ready);
    assign take = available && (!job_valid[i] || job_ready[i]);
    assign antenna = (LANES == 2) ? {1'(i), lane_step[i][0]} : lane_step[i];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        job_valid[i] <= 1'b0;
        lane_prb[i] <= '0;
        lane_step[i] <= '0;
      end else if (flush) begin
        job_valid[i] <= 1'b0;
        lane_prb[i] <= '0;
        lane_step[i] <= '0;
      end else if (start_lanes) begin
        lane_prb[i] <= '0;
        lane_step[i] <= '0;
      end else begin
        if (job_valid[i] && job_ready[i]) begin
          job_valid[i] <= 1'b0;
        end
        if (take) begin
          job_valid[i] <= 1'b1;
          if (lane_step[i] == 2'(STEPS - 1)) begin
            lane_step[i] <= '0;
            lane_prb[i] <= prb + 3'd1;
          end else begin
            lane_step[i] <= lane_step[i] + 2'd1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take) begin
        job_prb[3 * i +: 3] <= prb;
        job_ant[2 * i +: 2] <= antenna;
        job_page[i] <= active_parity;
        job_f2[i] <= param_f2[bank_of(prb)];
        job_wlen[2 * i +: 2] <= param_f2[bank_of(prb)] ? wlen_f2 : wlen_f1;
        job_count[6 * i +: 6] <= param_count[bank_of(prb)];
        job_base[7 * i +: 7] <= param_base[bank_of(prb)];
        job_list[2 * i +: 2] <= bank_of(prb);
      end
    end
  end

  // Format 1 commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f1_valid <= 1'b0;
    end else if (flush || start_lanes) begin
      f1_valid <= 1'b0;
    end else if (f_issue) begin
      f1_valid <= 1'b1;
    end else if (f1_ready) begin
      f1_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (f_issue) begin
      f1_page <= active_parity;
      f1_entry <= f_out_entry;
      f1_kind <= f_out_kind;
      f1_s_odd <= f_out_s_odd;
      f1_prb <= f_out_prb;
      f1_slot <= active_num;
      f1_index <= f_out_index;
      f1_tag <= f_out_tag;
    end
  end

  // Decode start and the erasure rule
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_state <= DEC_IDLE;
      dec_start <= 1'b0;
      dec_count <= '0;
      dec_erase <= 1'b0;
      dec_slot <= '0;
      dec_f1_prbs <= '0;
      dec_guard <= '0;
    end else if (flush) begin
      dec_state <= DEC_IDLE;
      dec_start <= 1'b0;
      dec_guard <= '0;
    end else begin
      dec_start <= 1'b0;
      if (dec_guard != 2'd0) begin
        dec_guard <= dec_guard - 2'd1;
      end
      case (dec_state)
        DEC_IDLE: begin
          if (retire && active_parity && (dl_count != 6'd0)) begin
            dec_state <= DEC_PENDING;
          end
        end
        DEC_PENDING: begin
          if (f2_drop) begin
            dec_state <= DEC_IDLE;
          end else if (!status_busy) begin
            dec_state <= DEC_RUNNING;
            dec_start <= 1'b1;
            dec_count <= dl_count;
            dec_slot <= page_slot[1];
            dec_f1_prbs <= dl_f1_prbs;
            dec_erase <= !(slot_pair && page_slot_valid[0] && page_slot_valid[1] && ((page_slot[0] + 5'd1) == page_slot[1]));
            dec_guard <= 2'd3;
          end
        end
        default: begin
          if (dec_finish) begin
            dec_state <= DEC_IDLE;
          end
        end
      endcase
    end
  end

  // Status word and drop count
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
      status_valid <= 1'b0;
      status_count <= '0;
      status_guard <= '0;
    end else if (flush) begin
      drop_count <= '0;
      status_valid <= 1'b0;
      status_guard <= '0;
    end else begin
      drop_count <= drop_next;
      if (status_guard != 2'd0) begin
        status_guard <= status_guard - 2'd1;
      end
      if (status_begin) begin
        status_valid <= 1'b1;
        status_count <= drop_count;
      end else if (status_valid && push_ready) begin
        status_valid <= 1'b0;
        status_guard <= 2'd3;
      end
    end
  end

  assign bank_busy = bank_busy_q;

  // Table read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      desc_rd_en <= 1'b0;
      desc_rd_addr <= '0;
    end else begin
      desc_rd_en <= (f_grant || l_grant || c_grant) && !flush;
      if (f_grant) begin
        desc_rd_addr <= {active_parity, f_rd_index};
      end else if (l_grant) begin
        desc_rd_addr <= {l_page, l_rd_index};
      end else begin
        desc_rd_addr <= {c_page, c_rd_index};
      end
    end
  end

  // List walker
  seq_walker u_list_walker (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (l_clear || flush),
    .start     (l_start),
    .limit     (l_next_prb),
    .prb_last  (prb_last),
    .words     (page_words[l_page]),
    .rd_req    (l_rd_req),
    .rd_index  (l_rd_index),
    .rd_grant  (l_grant),
    .rd_data   (desc_rd_data),
    .out_ready (1'b1),
    .out_valid (l_out_valid),
    .out_index (l_out_index),
    .out_prb   (l_out_prb),
    .out_fmt2  (l_out_fmt2),
    .out_kind  (),
    .out_s_odd (),
    .out_ncs   (l_out_ncs),
    .out_noc   (l_out_noc),
    .out_a     (l_out_a),
    .out_tag   (l_out_tag),
    .out_scr   (l_out_scr),
    .out_entry (l_out_entry),
    .out_rank  (l_out_rank),
    .busy      (l_busy),
    .seg_fmt2  (l_seg_fmt2),
    .seg_count (l_seg_count),
    .seg_base  (l_seg_base),
    .f1_total  (),
    .f2_total  (l_f2_total)
  );

  // Result walker
  seq_walker u_result_walker (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (f_clear || flush),
    .start     (f_start),
    .limit     (f_next_prb),
    .prb_last  (prb_last),
    .words     (page_words[active_parity]),
    .rd_req    (f_rd_req),
    .rd_index  (f_rd_index),
    .rd_grant  (f_grant),
    .rd_data   (desc_rd_data),
    .out_ready (f_out_ready),
    .out_valid (f_out_valid),
    .out_index (f_out_index),
    .out_prb   (f_out_prb),
    .out_fmt2  (f_out_fmt2),
    .out_kind  (f_out_kind),
    .out_s_odd (f_out_s_odd),
    .out_ncs   (),
    .out_noc   (),
    .out_a     (),
    .out_tag   (f_out_tag),
    .out_scr   (),
    .out_entry (f_out_entry),
    .out_rank  (),
    .busy      (f_busy),
    .seg_fmt2  (),
    .seg_count (),
    .seg_base  (),
    .f1_total  (),
    .f2_total  ()
  );

  // Count walker
  seq_walker u_count_walker (
    .clk       (clk),
    .rst_n     (rst_n),
    .clear     (c_clear || flush),
    .start     (c_start),
    .limit     (3'd5),
    .prb_last  (prb_last),
    .words     (page_words[c_page]),
    .rd_req    (c_rd_req),
    .rd_index  (c_rd_index),
    .rd_grant  (c_grant),
    .rd_data   (desc_rd_data),
    .out_ready (1'b1),
    .out_valid (),
    .out_index (),
    .out_prb   (),
    .out_fmt2  (),
    .out_kind  (),
    .out_s_odd (),
    .out_ncs   (),
    .out_noc   (),
    .out_a     (),
    .out_tag   (),
    .out_scr   (),
    .out_entry (),
    .out_rank  (),
    .busy      (c_busy),
    .seg_fmt2  (),
    .seg_count (),
    .seg_base  (),
    .f1_total  (c_f1_total),
    .f2_total  ()
  );

  // Decode list
  seq_decode_list u_decode_list (
    .clk              (clk),
    .test_mode        (test_mode),
    .write            (dl_write),
    .write_even       (dl_even_write),
    .write_index      (l_out_entry),
    .write_a          (l_out_a),
    .write_tag        (l_out_tag),
    .write_desc_index (l_out_index),
    .write_prb        (l_out_prb),
    .write_scr        (l_out_scr),
    .read_index       (dl_index),
    .read_a           (dl_a),
    .read_tag         (dl_tag),
    .read_desc_index  (dl_desc_index),
    .read_prb         (dl_prb),
    .read_scr         (dl_scr)
  );

endmodule
