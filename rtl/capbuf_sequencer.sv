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
  input  logic [15:0]           held_select,        // acts at the coming edge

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
  output logic [1:0]            ask_stream,
  output logic [BANKS-1:0]      ask_bank,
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

  function automatic logic [BANKS-1:0] bank_select(input logic [2:0] bank);
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = bank == 3'(b);
    end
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

  // Offset plus count above the last offset. The complement of the last
  // offset joins the other two in a carry-save sum, so that a single carry
  // tree decides the compare.
  function automatic logic window_beyond(input logic [10:0] offset, input logic [10:0] count,
                                         input logic [10:0] last_offset);
    logic [10:0] sum;
    logic [10:0] carry;                // weight of the next bit
    logic [15:0] carry_generate;
    logic [15:0] carry_propagate;

    for (int i = 0; i < 11; i++) begin
      sum[i] = offset[i] ^ count[i] ^ !last_offset[i];
      carry[i] = (offset[i] & count[i]) | (offset[i] & !last_offset[i]) | (count[i] & !last_offset[i]);
    end
    for (int i = 0; i < 16; i++) begin
      if (i == 0) begin
        carry_generate[i] = 1'b0;
        carry_propagate[i] = sum[i];
      end else if (i < 11) begin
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
    window_beyond = carry[10] || carry_generate[0];
  endfunction

  // REQUEST INPUT
  // The pins go straight into the queue entry, with only the offset split in
  // between. The window check and the slot lookups follow in the decode stage.
  logic [DEPTH-1:0]            entry_valid;
  logic [DEPTH-1:0]            free;
  logic [DEPTH-1:0]            push;
  logic [2:0]                  request_bank_offset;
  logic [8:0]                  request_row_offset;

  assign request_ready = request_enable && !(&entry_valid);

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      free[i] = !entry_valid[i];
      for (int j = 0; j < i; j++) begin
        free[i] = free[i] && entry_valid[j];
      end
      push[i] = request_valid && request_ready && free[i];
    end
  end

  assign request_bank_offset = 3'(request_offset % BANKS);
  assign request_row_offset = 9'(request_offset / BANKS);

  // REQUEST QUEUE
  // Entry fields have no reset, because nothing reads them while the entry is
  // not valid.
  logic [DEPTH-1:0]            entry_lost;
  logic [DEPTH-1:0][DEPTH-1:0] entry_older;          // [i][j]: entry i accepted before entry j
  logic [DEPTH-1:0][15:0]      entry_slot;
  logic [DEPTH-1:0][2:0]       entry_bank_offset;
  logic [DEPTH-1:0][8:0]       entry_row_offset;
  logic [DEPTH-1:0][10:0]      entry_count;
  logic [DEPTH-1:0][3:0]       entry_id;
  logic [DEPTH-1:0]            entry_error;
  logic [DEPTH-1:0]            entry_hit;            // a command on the entry's slot now
  logic [DEPTH-1:0]            newest;               // accepted at the last edge
  logic                        newest_lost;
  logic                        newest_error;
  logic [DEPTH-1:0]            select;
  logic                        enter;
  logic                        in_service;
  logic                        view_in_service;      // copy that steers the shared lookup
  logic [15:0]                 window_slot;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_clock;
    logic [3:0]  slot_q;
    logic [2:0]  bank_offset_q;
    logic [8:0]  row_offset_q;
    logic [10:0] count_q;
    logic [3:0]  id_q;

    for (genvar k = 0; k < 16; k++) begin : g_slot
      assign entry_slot[i][k] = slot_q == 4'(k);
    end

    assign entry_bank_offset[i] = bank_offset_q;
    assign entry_row_offset[i] = row_offset_q;
    assign entry_count[i] = count_q;
    assign entry_id[i] = id_q;
    assign entry_hit[i] = |(command_select & entry_slot[i]);

    capbuf_clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (push[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      slot_q <= request_slot;
      bank_offset_q <= request_bank_offset;
      row_offset_q <= request_row_offset;
      count_q <= request_count;
      id_q <= request_id;
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      newest <= '0;
    end else begin
      newest <= push;
    end
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry_state
    logic             valid_q;
    logic             lost_q;
    logic             error_q;
    logic [DEPTH-1:0] older_q;

    assign entry_valid[i] = valid_q;
    assign entry_lost[i] = lost_q || (newest[i] && newest_lost);
    assign entry_error[i] = error_q;
    assign entry_older[i] = older_q;

    always_ff @(posedge clk_core) begin
      if (rst) begin
        valid_q <= 1'b0;
        lost_q <= 1'b0;
        error_q <= 1'b0;
        older_q <= '0;
      end else if (push[i]) begin
        valid_q <= 1'b1;
        lost_q <= 1'b0;
        error_q <= 1'b0;
        older_q <= '0;
      end else begin
        if (newest[i]) begin
          error_q <= newest_error;
        end
        if (enter && select[i]) begin
          valid_q <= 1'b0;
        end
        if (entry_lost[i] || entry_hit[i]) begin
          lost_q <= 1'b1;
        end
        older_q <= older_q | push;
      end
    end
  end

  // WINDOW CHECK
  // The newest entry is checked against the slot as it stands after its
  // acceptance edge. The result is final: only a command can change the slot
  // later, and that makes the window lost. A command that acts at that edge
  // was sampled with the request, so the window is lost as well.
  logic        newest_clock;
  logic [15:0] newest_select;            // slot of the newest entry, one-hot, for its first beat
  logic [15:0] newest_check_select;      // copy for its window check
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

  // The slot is held twice, for the first beat and for the window check, so
  // that each copy drives fewer loads. Keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge newest_clock) begin
    for (int k = 0; k < 16; k++) begin
      newest_select[k] <= request_slot == 4'(k);
      newest_check_select[k] <= request_slot == 4'(k);
    end
  end

  always_comb begin
    newest_idle = 1'b0;
    newest_last_offset = '0;
    for (int k = 0; k < 16; k++) begin
      newest_idle = newest_idle | (newest_check_select[k] & slot_idle[k]);
      newest_last_offset = newest_last_offset | ({11{newest_check_select[k]}} & slot_last_offset[k]);
    end
  end

  assign newest_lost = |(held_select & newest_check_select);
  assign newest_error = newest_idle || window_beyond(newest_offset, newest_count, newest_last_offset);

  // SHARED LOOKUP
  // Only the window in service reads the judgement view while it is in
  // service, and only the newest entry reads it while none is, so the two
  // share one lookup.
  logic [15:0] view_select;
  logic        view_complete;
  logic [11:0] view_bound;

  assign view_select = view_in_service ? window_slot : newest_select;

  always_comb begin
    view_complete = 1'b0;
    view_bound = '0;
    for (int k = 0; k < 16; k++) begin
      view_complete = view_complete | (view_select[k] & judge_complete[k]);
      view_bound = view_bound | ({12{view_select[k]}} & {judge_row[k], judge_bank[k]});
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

    assign servable[i] = entry_valid[i] && !newest[i] && (entry_error[i] || entry_lost[i] || complete_q);

    // A command pulse now acts after the selection but before the first grant.
    assign entry_doomed[i] = entry_error[i] || entry_lost[i] || entry_hit[i] || (complete_q && beyond_q);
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
  // is decoded here through the shared lookup.
  logic [2:0]  newest_base_bank;
  logic        newest_stream;
  logic [3:0]  newest_bank_sum;
  logic        newest_carry;
  logic [2:0]  newest_first_bank;
  logic        newest_beyond;
  logic        newest_complete;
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
    newest_beyond = beat_below(newest_row_offset, newest_carry, newest_first_bank, view_bound);
  end

  assign newest_complete = view_complete;
  assign newest_hit = |(command_select & newest_check_select);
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
  logic [DEPTH-1:0] field_select;

  assign any_passed = |select_passed;
  assign newest_any = |newest;
  assign newest_enters = newest_any && (newest_servable || newest_error);
  assign field_select = any_passed ? select_passed : newest;
  assign select = any_passed ? select_passed : newest & {DEPTH{newest_servable || newest_error}};
  assign enter = !in_service && (any_passed || newest_enters);

  logic        selected_doomed;
  logic        selected_asks;
  logic        selected_stream;
  logic [15:0] selected_slot;
  logic [3:0]  selected_id;
  logic [10:0] selected_count;
  logic [2:0]  selected_bank;
  logic        selected_carry;
  logic        selected_second_carry;
  logic [8:0]  selected_row_base;        // row offset of the request
  logic [BANKS-1:0] selected_bank_select;
  logic [2:0]  selected_second_bank;
  logic        queued_doomed;
  logic        queued_asks;
  logic        queued_stream;
  logic [2:0]  queued_bank;
  logic        queued_carry;
  logic        queued_second_carry;

  always_comb begin
    queued_doomed = 1'b0;
    queued_asks = 1'b0;
    queued_stream = 1'b0;
    queued_bank = '0;
    queued_carry = 1'b0;
    queued_second_carry = 1'b0;
    selected_slot = '0;
    selected_id = '0;
    selected_count = '0;
    selected_row_base = '0;
    for (int i = 0; i < DEPTH; i++) begin
      queued_doomed = queued_doomed | (select_passed[i] & entry_doomed[i]);
      queued_asks = queued_asks | (select_passed[i] & entry_asks[i]);
      queued_stream = queued_stream | (select_passed[i] & entry_stream[i]);
      queued_bank = queued_bank | ({3{select_passed[i]}} & entry_first_bank[i]);
      queued_carry = queued_carry | (select_passed[i] & entry_carry[i]);
      queued_second_carry = queued_second_carry | (select_passed[i] & entry_second_carry[i]);
      selected_slot = selected_slot | ({16{field_select[i]}} & entry_slot[i]);
      selected_id = selected_id | ({4{field_select[i]}} & entry_id[i]);
      selected_count = selected_count | ({11{field_select[i]}} & entry_count[i]);
      selected_row_base = selected_row_base | ({9{field_select[i]}} & entry_row_offset[i]);
    end

    if (any_passed) begin
      selected_doomed = queued_doomed;
      selected_asks = queued_asks;
      selected_stream = queued_stream;
      selected_bank = queued_bank;
      selected_carry = queued_carry;
      selected_second_carry = queued_second_carry;
    end else begin
      selected_doomed = newest_any && newest_doomed;
      selected_asks = newest_any && newest_asks;
      selected_stream = newest_any && newest_stream;
      selected_bank = {3{newest_any}} & newest_first_bank;
      selected_carry = newest_any && newest_carry;
      selected_second_carry = newest_any && (newest_carry || newest_first_bank == LAST_BANK);
    end

    selected_bank_select = bank_select(selected_bank);
    selected_second_bank = selected_bank == LAST_BANK ? 3'd0 : selected_bank + 3'd1;
  end

  // BEAT REGISTER
  // The rows of the beat and of the next beat, counted from the base row, are
  // held as one row offset with a carry for each, so that neither the entry
  // into service nor the compares wait for an increment.
  logic        window_doomed;
  logic        window_stream;
  logic [3:0]  window_id;
  logic [10:0] remain;                    // beats after the current one
  logic        last_now;
  logic        last_following;
  logic [8:0]  row_base;
  logic        beat_carry;                // the beat is in the row after row_base
  logic [2:0]  beat_bank;
  logic        next_carry;
  logic [2:0]  next_bank;
  logic        error_issue;
  logic [4:0]  credits;

  logic        next_wrap;
  logic [2:0]  following_bank;
  logic [8:0]  row_base_above;
  logic [8:0]  following_row_base;

  assign next_wrap = next_bank == LAST_BANK;
  assign following_bank = next_wrap ? 3'd0 : next_bank + 3'd1;
  assign row_base_above = row_base + 9'd1;
  assign following_row_base = next_carry ? row_base_above : row_base;

  // EARLY CHECK
  // Eligibility for the grant at G + 1 is computed during the cycle before G
  // for both outcomes of the grant at G, from the judgement view, the write
  // schedule and the credit count that will hold at G + 1. The grant only
  // selects between them.
  logic        window_complete;
  logic [11:0] window_bound;
  logic        window_hit;
  logic        beyond_now;
  logic        beyond_next;
  logic        lost_now;
  logic        lost_next;
  logic        grantable_now;
  logic        grantable_next;
  logic        blocked_now;
  logic        blocked_next;
  logic        credit_kept;
  logic        credit_spent;

  assign window_complete = view_complete;
  assign window_bound = view_bound;

  // The row of the beat goes to the allocator only with a grant, so it is
  // formed from the base row here rather than registered. The base cannot
  // change while the window asks, because an arm makes the window lost first.
  logic [7:0]  window_base_row;

  always_comb begin
    window_base_row = '0;
    for (int k = 0; k < 16; k++) begin
      window_base_row = window_base_row | ({8{window_slot[k]}} & slot_base_row[k]);
    end
  end

  assign beat_row = row_sum(window_base_row, row_base[7:0], beat_carry);

  assign window_hit = |(command_select & window_slot);
  assign beyond_now = first_beat_below(row_base, {beat_carry, beat_bank}, window_bound);
  assign beyond_next = first_beat_below(row_base, {next_carry, next_bank}, window_bound);
  assign lost_now = window_doomed || window_hit || (window_complete && beyond_now);
  assign lost_next = window_doomed || window_hit || (window_complete && beyond_next);
  assign grantable_now = window_complete && !beyond_now;
  assign grantable_next = window_complete && !beyond_next;
  assign blocked_now = window_stream ? written_one[beat_bank] : written_zero[beat_bank];
  assign blocked_next = window_stream ? written_one[next_bank] : written_zero[next_bank];
  assign credit_kept = credits != 5'd0 || credit;
  assign credit_spent = credits > 5'd1 || credit;

  logic        hold_in_service;
  logic        hold_ask;
  logic        hold_error;
  logic        hold_stream;
  logic        advance_ask;
  logic        advance_error;
  logic [1:0]  hold_ask_stream;
  logic [1:0]  advance_ask_stream;

  always_comb begin
    if (in_service) begin
      hold_in_service = !error_issue;
      hold_ask = !error_issue && !lost_now && grantable_now && credit_kept && !blocked_now;
      hold_error = !error_issue && lost_now && credit_kept;
      hold_stream = window_stream;
    end else begin
      hold_in_service = enter;
      hold_ask = enter && selected_asks && credit_kept;
      hold_error = enter && selected_doomed && credit_kept;
      hold_stream = selected_stream;
    end
    advance_ask = !last_now && !lost_next && grantable_next && credit_spent && !blocked_next;
    advance_error = !last_now && lost_next && credit_spent;
    hold_ask_stream = {hold_ask && hold_stream, hold_ask && !hold_stream};
    advance_ask_stream = {advance_ask && window_stream, advance_ask && !window_stream};
  end

  // GRANT LOOP END
  // Both next states of the loop registers are formed before the grant
  // arrives, and kept as wires so that the grant drives a single select into
  // each register. The beat fields load while no window is in service, and
  // are read only while one is. The shared lookup takes its own copy of the
  // service flag, because the flag steers about a hundred other loads. Keep
  // stops synthesis from merging the copy.
  localparam int STATE_BITS = 5 + BANKS;
  localparam int BEAT_BITS = 30;

  (* keep *) logic [STATE_BITS-1:0] state_granted;    // {in_service twice, ask_stream, ask_bank, error_issue}
  (* keep *) logic [STATE_BITS-1:0] state_held;
  (* keep *) logic [BEAT_BITS-1:0]  beat_granted;     // {row_base, beat and next carry and bank, remain, last}
  (* keep *) logic [BEAT_BITS-1:0]  beat_held;

  always_comb begin
    if (rst) begin
      state_granted = '0;
      state_held = '0;
    end else begin
      state_granted = {!last_now, !last_now, advance_ask_stream, bank_select(next_bank), advance_error};
      state_held = {hold_in_service, hold_in_service, hold_ask_stream, in_service ? ask_bank : selected_bank_select,
                    hold_error};
    end

    beat_granted = {following_row_base, 1'b0, next_bank, next_wrap, following_bank,
                    remain - 11'd1, last_following, remain == 11'd2};
    if (in_service) begin
      beat_held = {row_base, beat_carry, beat_bank, next_carry, next_bank, remain, last_now, last_following};
    end else begin
      beat_held = {selected_row_base, selected_carry, selected_bank, selected_second_carry, selected_second_bank,
                   selected_count, selected_count == 11'd0, selected_count == 11'd1};
    end
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    {in_service, view_in_service, ask_stream, ask_bank, error_issue} <= granted ? state_granted : state_held;
    {row_base, beat_carry, beat_bank, next_carry, next_bank, remain, last_now, last_following}
      <= granted ? beat_granted : beat_held;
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
    end
  end

  // CREDITS AND ISSUE
  // Both counts are formed before the grant arrives, which then only selects.
  // They are kept as wires, so that synthesis does not fold the grant back
  // into the count.
  logic       spend;
  logic       refund;
  (* keep *) logic [4:0] credits_kept;
  (* keep *) logic [4:0] credits_spent;

  assign spend = granted || error_issue;
  assign refund = credit && credits != CREDITS;
  assign credits_kept = credits + 5'(refund);
  assign credits_spent = credits - 5'(!refund);

  always_ff @(posedge clk_core) begin
    if (rst) begin
      credits <= CREDITS;
      issue_valid <= 1'b0;
      issue_error <= 1'b0;
      issue_last <= 1'b0;
      issue_id <= '0;
    end else begin
      credits <= spend ? credits_spent : credits_kept;
      issue_valid <= spend;
      issue_error <= error_issue;
      issue_last <= (granted && last_now) || error_issue;
      issue_id <= spend ? window_id : 4'd0;
    end
  end

endmodule
