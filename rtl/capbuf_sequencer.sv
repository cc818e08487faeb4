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
  input  logic [15:0]           judge_complete,
  input  logic [15:0][8:0]      judge_row,
  input  logic [15:0][2:0]      judge_bank,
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
  logic [DEPTH-1:0]            newest_refused;
  logic [DEPTH-1:0]            select;
  logic                        enter;
  logic                        in_service;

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
  logic [3:0]  newest_slot;
  logic [10:0] newest_offset;
  logic [10:0] newest_count;
  logic [15:0] newest_select;
  logic        newest_idle;
  logic [10:0] newest_last_offset;

  capbuf_clock_gate u_newest_gate (
    .clk         (clk_core),
    .enable      (|push),
    .test_enable (scan_en),
    .gated_clk   (newest_clock)
  );

  always_ff @(posedge newest_clock) begin
    newest_slot <= request_slot;
    newest_offset <= request_offset;
    newest_count <= request_count;
  end

  always_comb begin
    newest_idle = 1'b0;
    newest_last_offset = '0;
    for (int k = 0; k < 16; k++) begin
      newest_select[k] = newest_slot == 4'(k);
      newest_idle = newest_idle | (newest_select[k] & slot_idle[k]);
      newest_last_offset = newest_last_offset | ({11{newest_select[k]}} & slot_last_offset[k]);
    end
  end

  assign newest_lost = |(held_select & newest_select);
  assign newest_error = newest_idle || {1'b0, newest_offset} + {1'b0, newest_count} > {1'b0, newest_last_offset};

  // WINDOW DECODE
  // Every entry is decoded in parallel against the judgement view of the
  // grant two edges ahead, and the oldest servable one is selected. The second
  // beat is formed after the selection, since only the first one enters the
  // check.
  logic [DEPTH-1:0]            servable;
  logic [DEPTH-1:0]            select_passed;
  logic [DEPTH-1:0][2:0]       first_bank;
  logic [DEPTH-1:0][8:0]       first_row_offset;
  logic [DEPTH-1:0]            entry_stream;
  logic [DEPTH-1:0]            entry_beyond;
  logic [DEPTH-1:0]            entry_complete;
  logic [DEPTH-1:0]            entry_doomed;

  logic [BANKS-1:0]            written_zero;         // targets of stream 0 written at the next grant edge
  logic [BANKS-1:0]            written_one;

  for (genvar b = 0; b < BANKS; b++) begin : g_written
    assign written_zero[b] = written_target[b][0];
    assign written_one[b] = written_target[b][1];
  end

  for (genvar i = 0; i < DEPTH; i++) begin : g_decode
    logic [3:0]  bank_sum;
    logic        carry;
    logic [2:0]  base_bank;
    logic [11:0] bound;

    always_comb begin
      // Slot lookup
      base_bank = '0;
      bound = '0;
      entry_stream[i] = 1'b0;
      entry_complete[i] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        base_bank = base_bank | ({3{entry_slot[i][k]}} & slot_base_bank[k]);
        bound = bound | ({12{entry_slot[i][k]}} & {judge_row[k], judge_bank[k]});
        entry_stream[i] = entry_stream[i] | (entry_slot[i][k] & slot_stream[k]);
        entry_complete[i] = entry_complete[i] | (entry_slot[i][k] & judge_complete[k]);
      end

      // First beat as (row offset, bank)
      bank_sum = {1'b0, entry_bank_offset[i]} + {1'b0, base_bank};
      carry = bank_sum >= 4'(BANKS);
      first_bank[i] = carry ? 3'(bank_sum - 4'(BANKS)) : bank_sum[2:0];
      first_row_offset[i] = entry_row_offset[i] + 9'(carry);

      // First beat check
      entry_beyond[i] = {first_row_offset[i], first_bank[i]} < bound;
      servable[i] = entry_valid[i] && (entry_error[i] || entry_lost[i] || entry_complete[i]);
      newest_refused[i] = entry_valid[i] && newest[i];

      // A command pulse now acts after the selection but before the first grant.
      entry_doomed[i] = entry_error[i]
                        || (newest[i] && newest_error)
                        || entry_lost[i]
                        || entry_hit[i]
                        || (entry_complete[i] && entry_beyond[i]);
    end
  end

  // The newest entry is the youngest, so its window check decides only
  // whether it is taken when no older entry is servable. The fields are
  // selected without waiting for that check, and only the entry into service
  // depends on it.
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

  logic             any_passed;
  logic [DEPTH-1:0] field_select;

  assign any_passed = |select_passed;
  assign field_select = any_passed ? select_passed : newest_refused;
  assign select = any_passed ? select_passed : newest_refused & {DEPTH{newest_error}};

  logic        selected_doomed;
  logic        selected_blocked;
  logic        selected_stream;
  logic [15:0] selected_slot;
  logic [3:0]  selected_id;
  logic [10:0] selected_count;
  logic [2:0]  selected_bank;
  logic [8:0]  selected_row_offset;
  logic        selected_wrap;
  logic [BANKS-1:0] selected_bank_select;
  logic [2:0]  selected_second_bank;
  logic [8:0]  selected_second_row_offset;

  always_comb begin
    selected_doomed = 1'b0;
    selected_stream = 1'b0;
    selected_slot = '0;
    selected_id = '0;
    selected_count = '0;
    selected_bank = '0;
    selected_row_offset = '0;
    for (int i = 0; i < DEPTH; i++) begin
      selected_doomed = selected_doomed | (field_select[i] & entry_doomed[i]);
      selected_stream = selected_stream | (field_select[i] & entry_stream[i]);
      selected_slot = selected_slot | ({16{field_select[i]}} & entry_slot[i]);
      selected_id = selected_id | ({4{field_select[i]}} & entry_id[i]);
      selected_count = selected_count | ({11{field_select[i]}} & entry_count[i]);
      selected_bank = selected_bank | ({3{field_select[i]}} & first_bank[i]);
      selected_row_offset = selected_row_offset | ({9{field_select[i]}} & first_row_offset[i]);
    end

    selected_blocked = selected_stream ? written_one[selected_bank] : written_zero[selected_bank];
    selected_wrap = selected_bank == LAST_BANK;
    selected_bank_select = bank_select(selected_bank);
    selected_second_bank = selected_wrap ? 3'd0 : selected_bank + 3'd1;
    selected_second_row_offset = selected_row_offset + 9'(selected_wrap);
  end

  assign enter = !in_service && (|select);

  // BEAT REGISTER
  logic        window_doomed;
  logic        window_stream;
  logic [15:0] window_slot;
  logic [3:0]  window_id;
  logic [10:0] remain;                    // beats after the current one
  logic        last_now;
  logic        last_following;
  logic [2:0]  beat_bank;
  logic [8:0]  beat_row_offset;           // row of the beat counted from the base row
  logic [2:0]  next_bank;
  logic [8:0]  next_row_offset;
  logic        error_issue;
  logic [4:0]  credits;

  logic        next_wrap;
  logic [2:0]  following_bank;
  logic [8:0]  following_row_offset;

  assign next_wrap = next_bank == LAST_BANK;
  assign following_bank = next_wrap ? 3'd0 : next_bank + 3'd1;
  assign following_row_offset = next_row_offset + 9'(next_wrap);

  // EARLY CHECK
  // Eligibility for the grant at G + 1 is computed during the cycle before G
  // for both outcomes of the grant at G, from the judgement view, the write
  // schedule and the credit count that will hold at G + 1. The grant only
  // selects between them. The next beat follows the current one, so it lies
  // below the bound exactly when the current one does and is not the bound.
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

  always_comb begin
    window_complete = 1'b0;
    window_bound = '0;
    for (int k = 0; k < 16; k++) begin
      window_complete = window_complete | (window_slot[k] & judge_complete[k]);
      window_bound = window_bound | ({12{window_slot[k]}} & {judge_row[k], judge_bank[k]});
    end
  end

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

  assign beat_row = window_base_row + beat_row_offset[7:0];

  assign window_hit = |(command_select & window_slot);
  assign beyond_now = {beat_row_offset, beat_bank} < window_bound;
  assign beyond_next = beyond_now && {next_row_offset, next_bank} != window_bound;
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
      hold_ask = enter && !selected_doomed && !selected_blocked && credit_kept;
      hold_error = enter && selected_doomed && credit_kept;
      hold_stream = selected_stream;
    end
    advance_ask = !last_now && !lost_next && grantable_next && credit_spent && !blocked_next;
    advance_error = !last_now && lost_next && credit_spent;
    hold_ask_stream = {hold_ask && hold_stream, hold_ask && !hold_stream};
    advance_ask_stream = {advance_ask && window_stream, advance_ask && !window_stream};
  end

  // GRANT LOOP END
  always_ff @(posedge clk_core) begin
    if (rst) begin
      in_service <= 1'b0;
      ask_stream <= '0;
      ask_bank <= '0;
      error_issue <= 1'b0;
    end else if (granted) begin
      in_service <= !last_now;
      ask_stream <= advance_ask_stream;
      ask_bank <= bank_select(next_bank);
      error_issue <= advance_error;
    end else begin
      in_service <= hold_in_service;
      ask_stream <= hold_ask_stream;
      if (!in_service) begin
        ask_bank <= selected_bank_select;
      end
      error_issue <= hold_error;
    end
  end

  // The beat and window fields load while no window is in service, and are
  // read only while one is.
  always_ff @(posedge clk_core) begin
    if (granted) begin
      beat_bank <= next_bank;
      beat_row_offset <= next_row_offset;
      next_bank <= following_bank;
      next_row_offset <= following_row_offset;
      remain <= remain - 11'd1;
      last_now <= last_following;
      last_following <= remain == 11'd2;
    end else if (!in_service) begin
      beat_bank <= selected_bank;
      beat_row_offset <= selected_row_offset;
      next_bank <= selected_second_bank;
      next_row_offset <= selected_second_row_offset;
      remain <= selected_count;
      last_now <= selected_count == 11'd0;
      last_following <= selected_count == 11'd1;
    end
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
  logic       spend;
  logic       refund;
  logic [4:0] credits_kept;
  logic [4:0] credits_spent;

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
