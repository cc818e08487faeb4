// Reader sequencer: window queue, window decode, beat register and credits of one lane.
module capbuf_sequencer #(
  parameter int BANKS = 8
) (
  input  logic                  clk_core,
  input  logic                  rst_in,
  input  logic                  scan_en,

  // WINDOW REQUEST
  input  logic                  request_enable,
  input  logic                  request_valid,
  output logic                  request_ready,
  input  logic [3:0]            request_slot,
  input  logic [10:0]           request_offset,
  input  logic [10:0]           request_count,
  input  logic [3:0]            request_id,
  input  logic                  credit,

  // SLOT COMMANDS
  input  logic [15:0]           command_select,     // pulse now, acts one edge after the coming one

  // SLOT VIEW
  input  logic [15:0]           slot_idle,
  input  logic [15:0]           slot_stream,
  input  logic [15:0][10:0]     slot_last_offset,
  input  logic [15:0][2:0]      slot_base_bank,
  input  logic [15:0][7:0]      slot_base_row,
  input  logic [15:0]           slot_stream_newest,   // copies for the newest entry
  input  logic [15:0][2:0]      slot_base_bank_newest,
  input  logic [15:0]           judge_complete,
  input  logic [15:0][8:0]      judge_row,
  input  logic [15:0][2:0]      judge_bank,
  input  logic [15:0]           judge_complete_next,  // the view that holds from the coming edge
  input  logic [15:0][8:0]      judge_row_next,
  input  logic [15:0][2:0]      judge_bank_next,
  input  logic [BANKS-1:0][1:0] written_target,     // written at the next grant edge

  // ALLOCATOR
  output logic [BANKS-1:0][1:0] ask_advance,        // request if granted at the last edge, one-hot or none
  output logic [BANKS-1:0][1:0] ask_hold,           // request if not
  output logic                  credit_advance,     // a credit for the request if granted at the last edge
  output logic                  credit_hold,        // a credit for the request if not
  output logic [7:0]            beat_row,           // valid while asking
  input  logic                  granted,

  // ISSUE
  output logic                  issue_valid,
  output logic                  issue_error,
  output logic                  issue_last,
  output logic [3:0]            issue_id
);

  // RESET COPY
  // The unit takes the core reset through a register of its own, placed with the unit, so that
  // no reset path crosses the die in one cycle. Keep stops synthesis from merging the copies.
  logic rst;

  (* keep *)
  always_ff @(posedge clk_core)
    rst <= rst_in;

  localparam int DEPTH = 4;
  localparam logic [2:0] LAST_BANK = 3'(BANKS - 1);
  localparam logic [4:0] CREDITS = 5'd16;

  function automatic logic [2:0] bank_after(input logic [2:0] bank);
    bank_after = bank == LAST_BANK ? 3'd0 : bank + 3'd1;
  endfunction

  // Beat {row offset, 0} plus a step below a bound {row, bank}. The step is
  // below 16 and carries the bank and any row carry. The complement of the
  // bound joins both in a carry-save sum, so that a single carry tree decides
  // the compare and no row increment comes first.
  function automatic logic first_beat_below(input logic [8:0] row_offset, input logic [3:0] step,
                                            input logic [11:0] bound);
    logic [11:0] base;
    logic [11:0] step_wide;
    logic [11:0] sum;
    logic [11:0] carry;                // weight of the next bit
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;

    base = {row_offset, 3'b000};
    step_wide = {8'b0, step};
    for (int i = 0; i < 12; i++) begin
      sum[i] = base[i] ^ step_wide[i] ^ !bound[i];
      carry[i] = (base[i] & step_wide[i]) | (base[i] & !bound[i]) | (step_wide[i] & !bound[i]);
    end
    for (int i = 0; i < 16; i++) begin
      if (i == 0) begin
        carry_generate[i] = sum[i];
        carry_propagate[i] = 1'b1;
      end else if (i < 12) begin
        carry_generate[i] = sum[i] & carry[i - 1];
        carry_propagate[i] = sum[i] | carry[i - 1];
      end else begin
        carry_generate[i] = 1'b0;
        carry_propagate[i] = 1'b1;
      end
    end
    for (int width = 1; width < 16; width = width * 2) begin
      for (int i = 0; i < 16; i = i + 2 * width) begin
        carry_generate[i] = carry_generate[i + width] || (carry_propagate[i + width] && carry_generate[i]);
        carry_propagate[i] = carry_propagate[i + width] && carry_propagate[i];
      end
    end
    first_beat_below = !(carry[11] || carry_generate[0]);
  endfunction

  // Row of a beat from the base row, its row offset and a carry, as a prefix
  // adder.
  function automatic logic [7:0] row_sum(input logic [7:0] base_row, input logic [7:0] row_offset,
                                         input logic carry_in);
    logic [7:0] half_sum;
    logic [7:0] carry_generate;
    logic [7:0] carry_propagate;

    half_sum = base_row ^ row_offset;
    carry_generate = base_row & row_offset;
    carry_propagate = half_sum;
    carry_generate[0] = carry_generate[0] | (half_sum[0] & carry_in);
    for (int distance = 1; distance < 8; distance = distance * 2) begin
      for (int i = 7; i >= distance; i--) begin
        carry_generate[i] = carry_generate[i] | (carry_propagate[i] & carry_generate[i - distance]);
        carry_propagate[i] = carry_propagate[i] & carry_propagate[i - distance];
      end
    end
    row_sum[0] = half_sum[0] ^ carry_in;
    for (int i = 1; i < 8; i++) begin
      row_sum[i] = half_sum[i] ^ carry_generate[i - 1];
    end
  endfunction

  // REQUEST INPUT
  // The pins go straight into the queue entry, with only the offset split in
  // between. The pin valid meets registered terms alone before each push, and
  // ready leaves from a register of its own, because the pins lie far from
  // the cluster.
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            free;                 // the entry that takes the next request
  logic [DEPTH-1:0]            push;
  logic                        queue_open;           // fewer than four windows queued
  logic [2:0]                  request_bank_offset;
  logic [8:0]                  request_row_offset;

  assign request_ready = request_enable && queue_open;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free[i] = !entry_valid[i];
      for (int j = 0; j < i; j++) begin
        free[i] = free[i] && entry_valid[j];
      end
      push[i] = request_valid && request_enable && free[i];
    end
  end

  assign request_bank_offset = 3'(request_offset % BANKS);
  assign request_row_offset = 9'(request_offset / BANKS);

  // The slot is decoded at the pins, so that every lookup of a queued or newest
  // window starts from one-hot registers rather than from a decoder behind a
  // 4-bit register with two dozen loads.
  logic [15:0] request_slot_select;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      request_slot_select[k] = request_slot == 4'(k);
    end
  end

  // REQUEST QUEUE
  // Entry fields have no reset, because nothing reads them while the entry is
  // not valid. For the same reason the entry flags are cleared while the entry
  // is free rather than at the push.
  logic [DEPTH-1:0]            entry_lost;
  logic [DEPTH-1:0]            entry_lost_held;      // the flag alone, which is the whole of it for a queued entry
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;          // [i][j]: entry i accepted before entry j
  logic [DEPTH-1:0][15:0]      entry_slot;           // one-hot
  logic [DEPTH-1:0][2:0]       entry_bank_offset;
  logic [DEPTH-1:0][8:0]       entry_row_offset;
  logic [DEPTH-1:0][10:0]      entry_count;
  logic [DEPTH-1:0]            entry_last_held;      // count 0, 1 and 2
  logic [DEPTH-1:0]            entry_last_second;
  logic [DEPTH-1:0]            entry_last_third;
  logic [DEPTH-1:0][3:0]       entry_id;
  logic [DEPTH-1:0]            entry_error;
  logic [DEPTH-1:0]            entry_hit;            // a command on the entry's slot now
  logic [DEPTH-1:0]            newest;               // accepted at the last edge
  logic [DEPTH-1:0]            newest_pass;          // copy for the queued entries' selection
  logic                        newest_lost;
  logic                        newest_error;
  logic [DEPTH-1:0]            select;
  logic                        enter;
  logic                        in_service;
  logic [15:0]                 window_slot;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [15:0] slot_q;
    logic [2:0]  bank_offset_q;
    logic [8:0]  row_offset_q;
    logic [10:0] count_q;
    logic [3:0]  id_q;

    assign entry_slot[i] = slot_q;
    assign entry_bank_offset[i] = bank_offset_q;
    assign entry_row_offset[i] = row_offset_q;
    assign entry_count[i] = count_q;
    assign entry_id[i] = id_q;

    // The last-beat flags of the count are formed per entry, ahead of the
    // select. Keep stops synthesis from moving the compares behind it.
    (* keep *) logic last_held;
    (* keep *) logic last_second;
    (* keep *) logic last_third;

    assign last_held = count_q == 11'd0;
    assign last_second = count_q == 11'd1;
    assign last_third = count_q == 11'd2;
    assign entry_last_held[i] = last_held;
    assign entry_last_second[i] = last_second;
    assign entry_last_third[i] = last_third;

    // Keep holds the OR over the slots as a tree, which synthesis would
    // otherwise fold into a chain.
    (* keep *) logic [3:0] hit_part;

    for (genvar p = 0; p < 4; p++) begin : g_hit
      assign hit_part[p] = |(command_select[4 * p +: 4] & entry_slot[i][4 * p +: 4]);
    end

    assign entry_hit[i] = |hit_part;

    capbuf_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (push[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      slot_q <= request_slot_select;
      bank_offset_q <= request_bank_offset;
      row_offset_q <= request_row_offset;
      count_q <= request_count;
      id_q <= request_id;
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (rst) begin
      newest <= '0;
      newest_pass <= '0;
    end else begin
      newest <= push;
      newest_pass <= push;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry_state
    logic             valid_q;
    logic             lost_q;
    logic             error_q;
    logic [DEPTH-1:0] older_q;

    assign entry_valid[i] = valid_q;
    assign entry_lost[i] = lost_q || (newest[i] && newest_lost);
    assign entry_lost_held[i] = lost_q;
    assign entry_error[i] = error_q;
    assign entry_older[i] = older_q;

    always_ff @(posedge clk_core) begin
      if (rst) begin
        valid_q <= 1'b0;
        lost_q <= 1'b0;
        error_q <= 1'b0;
        older_q <= '0;
      end else begin
        valid_q <= push[i] || (valid_q && !(enter && select[i]));
        lost_q <= valid_q && (entry_lost[i] || entry_hit[i]);
        if (newest[i]) begin
          error_q <= newest_error;
        end
        if (valid_q) begin
          older_q <= older_q | newest;
        end else begin
          older_q <= '0;
        end
      end
    end
  end

  // The queue is full after this edge if it holds four windows, or three and
  // takes a request, and none enters service. An entry into service always
  // frees one, so it joins last, after the pin valid.
  logic queue_three;
  logic queue_four;

  always_comb begin
    queue_four = &entry_valid;
    queue_three = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      queue_three = queue_three | (&(entry_valid | DEPTH'(1 << i)));
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      queue_open <= 1'b1;
    end else begin
      queue_open <= enter || !(request_valid && request_enable ? queue_three : queue_four);
    end
  end

  // COMMAND HOLD
  // The reader holds the command select one edge, as the scoreboard does for
  // the slots, so that the newest entry's lost check reads a register beside
  // it rather than one across the cluster.
  logic [15:0] held_select;              // acts at the coming edge

  always_ff @(posedge clk_core) begin
    if (rst) begin
      held_select <= '0;
    end else begin
      held_select <= command_select;
    end
  end

  // WINDOW CHECK
  // The newest entry is checked against the slot as it stands after its
  // acceptance edge. The result is final: only a command can change the slot
  // later, and that makes the window lost. A command that acts at that edge
  // was sampled with the request, so the window is lost as well.
  logic        newest_clock;
  logic [15:0] newest_select;            // slot of the newest entry, one-hot, for its first beat and hits
  logic [15:0] newest_check_select;      // copy for its window check, idle flag and lower last offset bits
  logic [15:0] newest_limit_select;      // copy for the upper last offset bits
  logic [15:0] newest_view_select;       // copy for its lookup of the judgement view
  logic [10:0] newest_offset;
  logic [10:0] newest_count;
  logic [2:0]  newest_bank_offset;
  logic [8:0]  newest_row_offset;
  logic        newest_idle;
  logic [10:0] newest_last_offset;

  capbuf_clock_gate u_newest_gate (
    .clk         (clk_core),
    .enable      (|push),
    .test_enable (scan_en),
    .gated_clk   (newest_clock)
  );

  always_ff @(posedge newest_clock) begin
    newest_offset <= request_offset;
    newest_count <= request_count;
    newest_bank_offset <= request_bank_offset;
    newest_row_offset <= request_row_offset;
  end

  // The slot is held four times, for the first beat, two halves of the
  // window check and the view lookup, so that each copy drives fewer loads.
  // Keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge newest_clock) begin
    newest_select <= request_slot_select;
    newest_check_select <= request_slot_select;
    newest_limit_select <= request_slot_select;
    newest_view_select <= request_slot_select;
  end

  always_comb begin
    newest_idle = 1'b0;
    newest_last_offset = '0;
    for (int k = 0; k < 16; k++) begin
      newest_idle = newest_idle | (newest_check_select[k] & slot_idle[k]);
      newest_last_offset = newest_last_offset
                           | ({{5{newest_limit_select[k]}}, {6{newest_check_select[k]}}} & slot_last_offset[k]);
    end
  end

  // Offset plus count above the last offset. The complement of the last
  // offset joins the other two in a carry-save sum, and the carry out of the
  // sum is formed over groups of three bits. Keep holds the groups, which
  // synthesis would otherwise fold into a chain.
  logic [10:0]           end_sum;
  logic [10:0]           end_carry;              // weight of the next bit
  logic [10:0]           end_generate;
  logic [10:0]           end_propagate;
  (* keep *) logic [3:0] group_generate;
  (* keep *) logic [3:1] group_propagate;

  always_comb begin
    for (int i = 0; i < 11; i++) begin
      end_sum[i] = newest_offset[i] ^ newest_count[i] ^ !newest_last_offset[i];
      end_carry[i] = (newest_offset[i] & newest_count[i]) | (newest_offset[i] & !newest_last_offset[i])
                     | (newest_count[i] & !newest_last_offset[i]);
    end
    end_generate[0] = 1'b0;
    end_propagate[0] = end_sum[0];
    for (int i = 1; i < 11; i++) begin
      end_generate[i] = end_sum[i] & end_carry[i - 1];
      end_propagate[i] = end_sum[i] | end_carry[i - 1];
    end
    for (int g = 0; g < 4; g++) begin
      group_generate[g] = 1'b0;
      for (int i = 3 * g; i < 3 * g + 3 && i < 11; i++) begin
        group_generate[g] = end_generate[i] | (end_propagate[i] & group_generate[g]);
      end
    end
    for (int g = 1; g < 4; g++) begin
      group_propagate[g] = 1'b1;
      for (int i = 3 * g; i < 3 * g + 3 && i < 11; i++) begin
        group_propagate[g] = group_propagate[g] & end_propagate[i];
      end
    end
  end

  assign newest_lost = |(held_select & newest_select);
  assign newest_error = newest_idle || end_carry[10] || group_generate[3]
                        || (group_propagate[3] && (group_generate[2]
                                                   || (group_propagate[2] && (group_generate[1]
                                                                              || (group_propagate[1]
                                                                                  && group_generate[0])))));

  // VIEW LOOKUPS
  // The window in service and the newest entry read the judgement view in
  // lookups of their own, each straight from a one-hot register. Each result
  // is read only while it matters: the window's in service, and the newest
  // entry's while no window is.
  logic        window_complete;
  logic [11:0] window_bound;
  logic        newest_complete;
  logic [11:0] newest_bound;

  always_comb begin
    window_complete = 1'b0;
    window_bound = '0;
    newest_complete = 1'b0;
    newest_bound = '0;
    for (int k = 0; k < 16; k++) begin
      window_complete = window_complete | (window_slot[k] & judge_complete[k]);
      window_bound = window_bound | ({12{window_slot[k]}} & {judge_row[k], judge_bank[k]});
      newest_complete = newest_complete | (newest_view_select[k] & judge_complete[k]);
      newest_bound = newest_bound | ({12{newest_view_select[k]}} & {judge_row[k], judge_bank[k]});
    end
  end

  logic [BANKS-1:0] written_zero;          // targets of stream 0 written at the next grant edge
  logic [BANKS-1:0] written_one;

  for (genvar b = 0; b < BANKS; b++) begin : g_written
    assign written_zero[b] = written_target[b][0];
    assign written_one[b] = written_target[b][1];
  end

  // WINDOW DECODE, QUEUED ENTRIES
  // An entry that was accepted before the last edge is decoded a cycle ahead
  // into registers of its own: its first beat from the slot's base, and its
  // first beat check against the view that holds from the coming edge. The
  // base bank and stream matter only once the slot has completed or has
  // committed a row, and by then they have been fixed for at least a cycle.
  logic [DEPTH-1:0]            servable;
  logic [DEPTH-1:0]            select_passed;
  logic [DEPTH-1:0]            entry_doomed;
  logic [DEPTH-1:0]            entry_asks;
  logic [DEPTH-1:0][2:0]       entry_first_bank;
  logic [DEPTH-1:0]            entry_carry;          // the first beat is a row beyond the row offset
  logic [DEPTH-1:0]            entry_second_carry;   // and so is the second
  logic [DEPTH-1:0]            entry_stream;

  // First beat {row offset + carry, bank} below a bound {row, bank}. The
  // carry and the bank come out of the base bank lookup and an add, after the
  // bound, so the row offset is compared for both values of the carry and the
  // carry selects at the end. With a carry the row is below the bound's row
  // when the row offset is and is not the row just below it.
  function automatic logic beat_below(input logic [8:0] row_offset, input logic carry, input logic [2:0] bank,
                                      input logic [11:0] bound);
    logic row_below;
    logic row_equal;
    logic row_above_equal;
    logic bank_below;

    row_below = row_offset < bound[11:3];
    row_equal = row_offset == bound[11:3];
    row_above_equal = row_offset + 9'd1 == bound[11:3];
    bank_below = bank < bound[2:0];
    if (carry) begin
      beat_below = (row_below && !row_above_equal) || (row_above_equal && bank_below);
    end else begin
      beat_below = row_below || (row_equal && bank_below);
    end
  endfunction

  for (genvar i = 0; i < DEPTH; i++) begin : g_decode
    logic [2:0]  base_bank;
    logic        stream;
    logic        complete;
    logic [11:0] bound;
    logic [3:0]  bank_sum;
    logic        carry;
    logic [2:0]  first_bank;
    logic        complete_q;
    logic        beyond_q;
    logic [2:0]  bank_q;
    logic        carry_q;
    logic        second_carry_q;
    logic        stream_q;
    logic        blocked;

    always_comb begin
      // Slot lookup
      base_bank = '0;
      stream = 1'b0;
      complete = 1'b0;
      bound = '0;
      for (int k = 0; k < 16; k++) begin
        base_bank = base_bank | ({3{entry_slot[i][k]}} & slot_base_bank[k]);
        stream = stream | (entry_slot[i][k] & slot_stream[k]);
        complete = complete | (entry_slot[i][k] & judge_complete_next[k]);
        bound = bound | ({12{entry_slot[i][k]}} & {judge_row_next[k], judge_bank_next[k]});
      end

      // First beat as (row offset, bank)
      bank_sum = {1'b0, entry_bank_offset[i]} + {1'b0, base_bank};
      carry = bank_sum >= 4'(BANKS);
      first_bank = carry ? 3'(bank_sum - 4'(BANKS)) : bank_sum[2:0];
    end

    always_ff @(posedge clk_core) begin
      complete_q <= complete;
      beyond_q <= beat_below(entry_row_offset[i], carry, first_bank, bound);
      bank_q <= first_bank;
      carry_q <= carry;
      second_carry_q <= carry || first_bank == LAST_BANK;
      stream_q <= stream;
    end

    assign entry_first_bank[i] = bank_q;
    assign entry_carry[i] = carry_q;
    assign entry_second_carry[i] = second_carry_q;
    assign entry_stream[i] = stream_q;
    assign blocked = stream_q ? written_one[bank_q] : written_zero[bank_q];

    assign servable[i] = entry_valid[i] && !newest_pass[i] && (entry_error[i] || entry_lost_held[i] || complete_q);

    // A command pulse now acts after the selection but before the first grant.
    assign entry_doomed[i] = entry_error[i] || entry_lost_held[i] || entry_hit[i] || (complete_q && beyond_q);
    assign entry_asks[i] = !entry_doomed[i] && !blocked;
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_select
    logic [DEPTH-1:0] passed_before;

    for (genvar j = 0; j < DEPTH; j++) begin : g_other
      if (j == i) begin : g_self
        assign passed_before[j] = 1'b0;
      end else begin : g_older
        assign passed_before[j] = servable[j] && entry_older[j][i];
      end
    end

    assign select_passed[i] = servable[i] && !(|passed_before);
  end

  // WINDOW DECODE, NEWEST ENTRY
  // The entry accepted at the last edge has no registers of its own yet, so it
  // is decoded here through its own lookups.
  logic [2:0]  newest_base_bank;
  logic        newest_stream;
  logic [3:0]  newest_bank_sum;
  logic        newest_carry;
  logic [2:0]  newest_first_bank;
  logic        newest_beyond;
  logic        newest_hit;
  logic        newest_servable;
  logic        newest_doomed;
  logic        newest_blocked;
  logic        newest_asks;

  always_comb begin
    newest_base_bank = '0;
    newest_stream = 1'b0;
    for (int k = 0; k < 16; k++) begin
      newest_base_bank = newest_base_bank | ({3{newest_select[k]}} & slot_base_bank_newest[k]);
      newest_stream = newest_stream | (newest_select[k] & slot_stream_newest[k]);
    end

    newest_bank_sum = {1'b0, newest_bank_offset} + {1'b0, newest_base_bank};
    newest_carry = newest_bank_sum >= 4'(BANKS);
    newest_first_bank = newest_carry ? 3'(newest_bank_sum - 4'(BANKS)) : newest_bank_sum[2:0];
    newest_beyond = beat_below(newest_row_offset, newest_carry, newest_first_bank, newest_bound);
  end

  assign newest_hit = |(command_select & newest_select);
  assign newest_servable = newest_lost || newest_complete;
  assign newest_doomed = newest_error || newest_lost || newest_hit || (newest_complete && newest_beyond);
  assign newest_blocked = newest_stream ? written_one[newest_first_bank] : written_zero[newest_first_bank];
  assign newest_asks = !newest_doomed && !newest_blocked;

  // SELECTION
  // The oldest servable queued entry is taken, else the newest one, if it is
  // servable or an error window. The fields follow the entry whether or not
  // it enters service, so that only the entry into service waits for the
  // newest entry's check.
  logic             any_passed;
  logic             newest_any;
  logic             newest_enters;
  logic             newest_alone;         // no queued entry passed, and there is a newest one
  logic [DEPTH-1:0] field_select;

  // The oldest servable entry always passes, so any servable entry means one
  // passed.
  assign any_passed = |servable;
  assign newest_any = |newest;
  assign newest_enters = newest_any && (newest_servable || newest_error);
  assign field_select = any_passed ? select_passed : newest;
  assign newest_alone = !any_passed && newest_any;
  assign select = any_passed ? select_passed : newest & {DEPTH{newest_servable || newest_error}};
  assign enter = !in_service && (any_passed || newest_enters);

  logic                   selected_doomed;
  logic                   selected_stream;
  logic [15:0]            selected_slot;
  logic [3:0]             selected_id;
  logic [10:0]            selected_count;
  logic                   selected_last_held;
  logic                   selected_last_second;
  logic                   selected_last_third;
  logic [2:0]             selected_bank;
  logic                   selected_carry;
  logic                   selected_second_carry;
  logic [8:0]             selected_row_base;     // row offset of the request
  logic [2:0]             selected_second_bank;
  logic [7:0]             selected_base_row;
  logic                   queued_doomed;
  logic                   queued_stream;
  logic [2:0]             queued_bank;
  logic                   queued_carry;
  logic                   queued_second_carry;

  always_comb begin
    queued_doomed = 1'b0;
    queued_stream = 1'b0;
    queued_bank = '0;
    queued_carry = 1'b0;
    queued_second_carry = 1'b0;
    selected_id = '0;
    selected_count = '0;
    selected_last_held = 1'b0;
    selected_last_second = 1'b0;
    selected_last_third = 1'b0;
    selected_row_base = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queued_doomed = queued_doomed | (select_passed[i] & entry_doomed[i]);
      queued_stream = queued_stream | (select_passed[i] & entry_stream[i]);
      queued_bank = queued_bank | ({3{select_passed[i]}} & entry_first_bank[i]);
      queued_carry = queued_carry | (select_passed[i] & entry_carry[i]);
      queued_second_carry = queued_second_carry | (select_passed[i] & entry_second_carry[i]);
      selected_id = selected_id | ({4{field_select[i]}} & entry_id[i]);
      selected_count = selected_count | ({11{field_select[i]}} & entry_count[i]);
      selected_last_held = selected_last_held | (field_select[i] & entry_last_held[i]);
      selected_last_second = selected_last_second | (field_select[i] & entry_last_second[i]);
      selected_last_third = selected_last_third | (field_select[i] & entry_last_third[i]);
      selected_row_base = selected_row_base | ({9{field_select[i]}} & entry_row_offset[i]);
    end

    if (any_passed) begin
      selected_doomed = queued_doomed;
      selected_stream = queued_stream;
      selected_bank = queued_bank;
      selected_carry = queued_carry;
      selected_second_carry = queued_second_carry;
    end else begin
      selected_doomed = newest_any && newest_doomed;
      selected_stream = newest_any && newest_stream;
      selected_bank = {3{newest_any}} & newest_first_bank;
      selected_carry = newest_any && newest_carry;
      selected_second_carry = newest_any && (newest_carry || newest_first_bank == LAST_BANK);
    end

    selected_second_bank = bank_after(selected_bank);

    // The base row is looked up by a flat AND-OR over the one-hot slot. With
    // no entry selected the slot is all zeros, which nothing reads, because no
    // window enters service then.
    selected_slot = {16{newest_alone}} & newest_select;
    for (int i = 0; i < DEPTH; i++) begin
      selected_slot = selected_slot | ({16{select_passed[i]}} & entry_slot[i]);
    end
    selected_base_row = '0;
    for (int k = 0; k < 16; k++) begin
      selected_base_row = selected_base_row | ({8{selected_slot[k]}} & slot_base_row[k]);
    end
  end

  // BEAT REGISTER
  // The beat registers hold the window as it stood before the last edge's
  // grant, and a flag says whether that grant came, so that the grant itself
  // loads none of them. The current beat is then the held beat, or the one
  // after it. The held beat and the two after it are kept as banks with a row
  // carry each over one row offset, so that no increment waits for the flag.
  // The first edge in service moves the held beat's carry into the row
  // offset, so that no later carry exceeds one. The base row is taken into a
  // register as the window enters service. It is fixed by then, because a
  // window asks only once its slot has started, and an arm makes it lost
  // first.
  logic        window_doomed;
  logic        window_stream;
  logic [3:0]  window_id;
  logic [7:0]  window_base_row;
  logic        error_issue;
  logic        step;                      // granted at the last edge
  logic        step_state;                // copy for the register updates
  logic [8:0]  row_base;
  logic        beat_carry;                // the held beat is in the row after row_base
  logic [2:0]  beat_bank;
  logic        next_carry;
  logic [2:0]  next_bank;
  logic        third_carry;
  logic [2:0]  third_bank;
  logic [10:0] remain;                    // beats after the held one
  logic        last_held;                 // remain is 0
  logic        last_second;               // remain is 1
  logic        last_third;                // remain is 2
  logic [4:0]  credits_held;              // credits before the last edge's issue

  logic        current_carry;
  logic [2:0]  current_bank;
  logic        upcoming_carry;
  logic [2:0]  upcoming_bank;
  logic        last_now;
  logic [8:0]  row_base_above;

  assign current_carry = step ? next_carry : beat_carry;
  assign current_bank = step ? next_bank : beat_bank;
  assign upcoming_carry = step ? third_carry : next_carry;
  assign upcoming_bank = step ? third_bank : next_bank;
  assign last_now = step ? last_second : last_held;
  assign row_base_above = row_base + 9'd1;

  assign beat_row = row_sum(window_base_row, row_base[7:0], current_carry);

  logic        advance;
  logic        third_source_carry;
  logic [2:0]  third_source_bank;

  assign advance = in_service && step_state;
  assign third_source_carry = advance ? third_carry && !next_carry : next_carry && !beat_carry;
  assign third_source_bank = advance ? third_bank : next_bank;

  always_ff @(posedge clk_core) begin
    third_carry <= third_source_carry || third_source_bank == LAST_BANK;
    third_bank <= bank_after(third_source_bank);
    if (!in_service) begin
      row_base <= selected_row_base;
      beat_carry <= selected_carry;
      beat_bank <= selected_bank;
      next_carry <= selected_second_carry;
      next_bank <= selected_second_bank;
      remain <= selected_count;
      last_held <= selected_last_held;
      last_second <= selected_last_second;
      last_third <= selected_last_third;
    end else if (step_state) begin
      row_base <= next_carry ? row_base_above : row_base;
      beat_carry <= 1'b0;
      beat_bank <= next_bank;
      next_carry <= third_carry && !next_carry;
      next_bank <= third_bank;
      remain <= remain - 11'd1;
      last_held <= last_second;
      last_second <= last_third;
      last_third <= remain == 11'd3;
    end else begin
      row_base <= beat_carry ? row_base_above : row_base;
      beat_carry <= 1'b0;
      next_carry <= next_carry && !beat_carry;
    end
  end

  // EARLY CHECK
  // Eligibility for the grant at G + 1 is computed during the cycle before G
  // for both outcomes of the grant at G, from the judgement view, the write
  // schedule and the credit count that will hold at G + 1. The grant only
  // selects between them. The row offset is compared with the bound's row
  // once as it is and once plus one, and each beat's carry picks a result.
  logic [8:0]  bound_row;
  logic [2:0]  bound_bank;
  logic        window_hit;
  logic        row_below;
  logic        row_equal;
  logic        above_below;
  logic        above_equal;
  logic        current_bank_below;
  logic        upcoming_bank_below;
  logic        beyond_now;
  logic        beyond_next;
  logic        lost_now;
  logic        lost_next;
  logic        grantable_now;
  logic        grantable_next;
  (* keep *) logic credits_nonzero;       // the credit checks without the pin, which joins them last
  (* keep *) logic credits_plural;

  assign bound_row = window_bound[11:3];
  assign bound_bank = window_bound[2:0];

  // The rows are compared over groups of three bits, and the hit over groups
  // of four slots. Keep holds the groups, which synthesis would otherwise fold
  // into chains.
  (* keep *) logic [2:0] row_group_below;
  (* keep *) logic [2:0] row_group_equal;
  (* keep *) logic [2:0] above_group_below;
  (* keep *) logic [2:0] above_group_equal;
  (* keep *) logic [3:0] window_hit_part;

  always_comb begin
    for (int g = 0; g < 3; g++) begin
      row_group_below[g] = row_base[3 * g +: 3] < bound_row[3 * g +: 3];
      row_group_equal[g] = row_base[3 * g +: 3] == bound_row[3 * g +: 3];
      above_group_below[g] = row_base_above[3 * g +: 3] < bound_row[3 * g +: 3];
      above_group_equal[g] = row_base_above[3 * g +: 3] == bound_row[3 * g +: 3];
    end
    for (int p = 0; p < 4; p++) begin
      window_hit_part[p] = |(command_select[4 * p +: 4] & window_slot[4 * p +: 4]);
    end
  end

  assign window_hit = |window_hit_part;
  assign row_below = row_group_below[2] || (row_group_equal[2] && (row_group_below[1]
                                                                   || (row_group_equal[1] && row_group_below[0])));
  assign row_equal = &row_group_equal;
  assign above_below = above_group_below[2] || (above_group_equal[2] && (above_group_below[1]
                                                                         || (above_group_equal[1]
                                                                             && above_group_below[0])));
  assign above_equal = &above_group_equal;
  assign current_bank_below = current_bank < bound_bank;
  assign upcoming_bank_below = upcoming_bank < bound_bank;
  assign beyond_now = current_carry ? above_below || (above_equal && current_bank_below)
                                    : row_below || (row_equal && current_bank_below);
  assign beyond_next = upcoming_carry ? above_below || (above_equal && upcoming_bank_below)
                                      : row_below || (row_equal && upcoming_bank_below);
  assign lost_now = window_doomed || window_hit || (window_complete && beyond_now);
  assign lost_next = window_doomed || window_hit || (window_complete && beyond_next);
  assign grantable_now = window_complete && !beyond_now;
  assign grantable_next = window_complete && !beyond_next;
  assign credits_nonzero = issue_valid ? credits_held > 5'd1 : credits_held != 5'd0;
  assign credits_plural = issue_valid ? credits_held > 5'd2 : credits_held > 5'd1;

  // The checks leave out the credit pin, which arrives late and joins them
  // only in front of the registers. Keep holds that order in synthesis.
  (* keep *) logic hold_in_service;
  (* keep *) logic hold_error;
  (* keep *) logic window_ask;            // in service and not granted, asks for the current beat
  (* keep *) logic advance_ask;
  (* keep *) logic advance_error;

  always_comb begin
    if (in_service) begin
      hold_in_service = !error_issue;
      hold_error = !error_issue && lost_now;
    end else begin
      hold_in_service = enter;
      hold_error = enter && selected_doomed;
    end
    window_ask = !error_issue && !lost_now && grantable_now;
    advance_ask = !last_now && !lost_next && grantable_next;
    advance_error = !last_now && lost_next;
  end

  // GRANT LOOP END
  // The requests are registered for both outcomes of the grant at the coming
  // edge, and the allocator selects between them after the edge with its own
  // registered copy of that grant, so that the grant itself loads only the
  // service state and its copies. The credit checks are registered beside the
  // requests and joined to them in the allocator, so that the credit pin
  // loads a few registers only. A written target drops both requests. Keep
  // stops synthesis from merging the copies.
  (* keep *) logic       credit_kept;
  (* keep *) logic       credit_spent;
  logic [1:0]            advance_stream;
  logic [BANKS-1:0]      advance_bank;
  (* keep *) logic [1:0] window_stream_ask;   // asks for the current beat, per stream
  logic [BANKS-1:0]      window_bank;
  (* keep *) logic [1:0] queued_stream_ask;   // the oldest servable entry enters and asks
  logic [BANKS-1:0]      queued_bank_select;
  (* keep *) logic [1:0] newest_stream_ask;   // the newest entry enters and asks
  logic [BANKS-1:0]      newest_bank_select;

  assign credit_kept = credits_nonzero || credit;
  assign credit_spent = credits_plural || credit;

  // A window enters service from the queue or as the newest entry, each with
  // its own target, and every late check passes an AND and an AND-OR before
  // its register. Keep holds the per-stream terms, so that synthesis does not
  // spread the checks over the per-target logic.
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      advance_stream[s] = advance_ask && window_stream == 1'(s);
      window_stream_ask[s] = in_service && window_ask && window_stream == 1'(s);
      queued_stream_ask[s] = !in_service && any_passed && !queued_doomed && queued_stream == 1'(s);
      newest_stream_ask[s] = !in_service && !any_passed && newest_any && newest_servable && !newest_doomed
                             && newest_stream == 1'(s);
    end
    for (int b = 0; b < BANKS; b++) begin
      advance_bank[b] = upcoming_bank == 3'(b);
      window_bank[b] = current_bank == 3'(b);
      queued_bank_select[b] = queued_bank == 3'(b);
      newest_bank_select[b] = newest_first_bank == 3'(b);
    end
  end

  logic [BANKS-1:0][1:0] advance_next;
  logic [BANKS-1:0][1:0] hold_next;

  for (genvar b = 0; b < BANKS; b++) begin : g_request
    for (genvar s = 0; s < 2; s++) begin : g_stream
      assign advance_next[b][s] = !rst && !written_target[b][s] && advance_stream[s] && advance_bank[b];
      assign hold_next[b][s] = !rst && !written_target[b][s]
                               && ((window_stream_ask[s] && window_bank[b])
                                   || (queued_stream_ask[s] && queued_bank_select[b])
                                   || (newest_stream_ask[s] && newest_bank_select[b]));
    end
  end

  always_ff @(posedge clk_core) begin
    ask_advance <= advance_next;
    ask_hold <= hold_next;
    credit_advance <= credit_spent;
    credit_hold <= credit_kept;
  end

  localparam int STATE_BITS = 4;

  (* keep *) logic [STATE_BITS-1:0] state_granted;   // {in_service, error_issue, step copies}
  (* keep *) logic [STATE_BITS-1:0] state_held;

  always_comb begin
    if (rst) begin
      state_granted = 4'b0000;
      state_held = 4'b0000;
    end else begin
      state_granted = {!last_now, advance_error && credit_spent, 2'b11};
      state_held = {hold_in_service, hold_error && credit_kept, 2'b00};
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    {in_service, error_issue, step, step_state} <= granted ? state_granted : state_held;
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      window_doomed <= 1'b0;
    end else if (!in_service) begin
      window_doomed <= selected_doomed;
    end else if (window_hit) begin
      window_doomed <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!in_service) begin
      window_stream <= selected_stream;
      window_slot <= selected_slot;
      window_id <= selected_id;
      window_base_row <= selected_base_row;
    end
  end

  // CREDITS AND ISSUE
  // The count is held before the last edge's issue, so that the grant loads
  // none of it, and the credit pin only selects between two counts. The issue
  // fields come from registers, because the window does not change in the
  // cycle after an issue.
  logic       refund;
  logic [4:0] credits_now;
  logic [4:0] credits_refunded;

  assign credits_now = issue_valid ? credits_held - 5'd1 : credits_held;
  assign credits_refunded = issue_valid ? credits_held : credits_held + 5'd1;
  assign refund = credit && (issue_valid || credits_held != CREDITS);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      credits_held <= CREDITS;
      issue_error <= 1'b0;
    end else begin
      credits_held <= refund ? credits_refunded : credits_now;
      issue_error <= error_issue;
    end
  end

  assign issue_valid = step || issue_error;
  assign issue_last = (step && last_held) || issue_error;
  assign issue_id = {4{issue_valid}} & window_id;

endmodule
