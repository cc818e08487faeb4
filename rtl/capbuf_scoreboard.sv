// Capture slots, stream write positions and the judgement view of the slot counts.
module capbuf_scoreboard #(
  parameter int BANKS = 8
) (
  input  logic                    clk_core,
  input  logic                    rst_in,
  input  logic                    scan_en,

  // STREAM BEATS, ONE COPY FOR EACH GROUP OF FOUR SLOTS
  input  logic [3:0][1:0]         beat_valid,         // [copy][stream]
  input  logic [3:0][1:0][7:0]    beat_tag,
  input  logic [3:0][1:0][63:0]   beat_ts,

  // WRITE DECISION
  output logic [1:0]              write_valid,
  output logic [1:0][2:0]         write_bank,
  output logic [1:0][7:0]         write_row,
  output logic [1:0]              schedule_valid,     // copies for the allocator's write schedule
  output logic [1:0][2:0]         schedule_bank,

  // SLOT COMMANDS
  input  logic                    command_valid,
  input  logic [1:0]              command_op,
  input  logic                    command_stream,
  input  logic [7:0]              command_tag,
  input  logic [63:0]             command_start_ts,
  input  logic [11:0]             command_length,
  input  logic [15:0]             command_select,     // command pulse on the slot now

  // STATUS READ
  input  logic [9:0]              status_address,
  output logic [31:0]             status_data,

  // SLOT VIEW FOR THE SEQUENCERS
  output logic [15:0]             slot_idle,
  output logic [15:0]             slot_stream,
  output logic [1:0][15:0][10:0]  slot_last_offset,   // length minus one, a copy for each half of the readers
  output logic [1:0][15:0][2:0]   slot_base_bank,     // one copy for readers 0 to 3 and one for 4 to 7
  output logic [15:0][7:0]        slot_base_row,
  output logic [1:0][15:0]        slot_stream_newest,   // copies for the lookup of a window just accepted, per half
  output logic [1:0][15:0][2:0]   slot_base_bank_newest,
  output logic [1:0][15:0]        judge_complete,     // one copy for readers 0 to 3 and one for 4 to 7
  output logic [1:0][15:0][8:0]   judge_row,
  output logic [1:0][15:0][2:0]   judge_bank,
  output logic [15:0]             judge_complete_next,  // the same view one edge ahead
  output logic [1:0][15:0][8:0]   judge_row_next,       // one copy for readers 0 to 3 and one for 4 to 7
  output logic [1:0][15:0][2:0]   judge_bank_next
);

  // RESET COPY
  // The unit takes the core reset through a register of its own, placed with the unit, so that
  // no reset path crosses the die in one cycle. Keep stops synthesis from merging the copies.
  logic rst;

  (* keep *)
  always_ff @(posedge clk_core)
    rst <= rst_in;

  localparam int RING = BANKS * 256;
  localparam logic [12:0] COUNT_LIMIT = 13'(2 * RING);
  localparam logic [2:0] LAST_BANK = 3'(BANKS - 1);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ARMED = 2'd1;
  localparam logic [1:0] CAPTURING = 2'd2;
  localparam logic [1:0] COMPLETE = 2'd3;

  localparam logic [1:0] OP_ARM = 2'd1;
  localparam logic [1:0] OP_CLEAR = 2'd2;

  // Start timestamp at most the beat's, as a borrow chain over groups of four
  // bits and a tree over the groups, which maps to fewer cells than a plain
  // compare.
  function automatic logic start_reached(input logic [63:0] start_ts, input logic [63:0] ts);
    logic [15:0] group_later;
    logic [15:0] group_equal;
    logic        borrow;
    logic [7:0]  later_8;
    logic [7:0]  equal_8;
    logic [3:0]  later_16;
    logic [3:0]  equal_16;
    logic [1:0]  later_32;
    logic        equal_upper;

    for (int g = 0; g < 16; g++) begin
      borrow = 1'b0;
      for (int i = 4 * g; i < 4 * g + 4; i++) begin
        borrow = (start_ts[i] & !ts[i]) | (start_ts[i] & borrow) | (!ts[i] & borrow);
      end
      group_later[g] = borrow;
      group_equal[g] = start_ts[4 * g +: 4] == ts[4 * g +: 4];
    end
    for (int g = 0; g < 8; g++) begin
      later_8[g] = group_later[2 * g + 1] | (group_equal[2 * g + 1] & group_later[2 * g]);
      equal_8[g] = group_equal[2 * g + 1] & group_equal[2 * g];
    end
    for (int g = 0; g < 4; g++) begin
      later_16[g] = later_8[2 * g + 1] | (equal_8[2 * g + 1] & later_8[2 * g]);
      equal_16[g] = equal_8[2 * g + 1] & equal_8[2 * g];
    end
    for (int g = 0; g < 2; g++) begin
      later_32[g] = later_16[2 * g + 1] | (equal_16[2 * g + 1] & later_16[2 * g]);
    end
    equal_upper = equal_16[3] & equal_16[2];
    start_reached = !(later_32[1] | (equal_upper & later_32[0]));
  endfunction

  // COMMAND REGISTER
  // A command sampled at edge c acts on the slots at edge c + 1, so that the
  // sequencers see its pulse one cycle before the slot changes. The operation
  // is decoded per slot before that edge. The fields are used only while a
  // slot is selected, so they have no reset.
  logic [15:0] held_arm;
  logic [15:0] held_clear;
  logic        held_stream;
  logic [7:0]  held_tag;
  logic [63:0] held_start_ts;
  logic [11:0] held_length;
  logic        held_clock;

  capbuf_clock_gate u_command_gate (
    .clk         (clk_core),
    .enable      (command_valid),
    .test_enable (scan_en),
    .gated_clk   (held_clock)
  );

  always_ff @(posedge clk_core) begin
    if (rst) begin
      held_arm <= '0;
      held_clear <= '0;
    end else begin
      held_arm <= command_select & {16{command_op == OP_ARM}};
      held_clear <= command_select & {16{command_op == OP_CLEAR}};
    end
  end

  always_ff @(posedge held_clock) begin
    held_stream <= command_stream;
    held_tag <= command_tag;
    held_start_ts <= command_start_ts;
    held_length <= command_length;
  end

  // SLOT REGISTERS
  logic [15:0][1:0]  state;
  logic [15:0]       view_complete;
  logic [15:0]       stream;
  logic [15:0]       started;           // has started once since reset
  logic [15:0][2:0]  base_bank;
  logic [15:0][63:0] first_ts;
  logic [15:0][12:0] count;
  logic [15:0][9:0]  count_row;         // beats counted at the last bank, i.e. rows passed from the base row
  logic [15:0][2:0]  count_bank;        // bank after the last counted beat, the stream's write bank while active
  logic [15:0][8:0]  bound_row;         // the view's bound for the count, registered with it
  logic [15:0][2:0]  bound_bank;

  // WRITE POSITIONS
  logic [1:0][2:0]   position_bank;
  logic [1:0][7:0]   position_row;
  logic [1:0][2:0]   slot_position_bank;    // the same, from the slots' own copy of the write register
  logic [1:0][7:0]   slot_position_row;

  // SLOT MATCH
  // A beat is counted by every active slot of its stream once the stream writes it. The
  // terms that come from registers are formed per slot, so that only the start of some slot
  // on the stream remains behind the timestamp compare. Every other term of a start is
  // formed beside the compare, which then passes one gate into the OR over the slots. Those
  // terms are kept as wires for each stream, so that synthesis builds that OR from them
  // rather than from each slot's own start, whose loads would slow it.
  logic [15:0]       arm;
  logic [15:0]       clear;
  logic [15:0]       candidate;         // armed, and its stream has a beat with its tag
  (* keep *) logic [15:0] candidate_zero;   // a candidate on stream 0
  (* keep *) logic [15:0] candidate_one;    // a candidate on stream 1
  logic [15:0]       reached;           // the beat's timestamp is at or after the slot's start
  logic [15:0]       start;
  logic [15:0]       counting;
  logic [15:0]       reach_length;
  logic [15:0]       active_beat;       // capturing or complete, not saturated, and its stream has a beat
  (* keep *) logic [15:0] count_sure;   // active, and some slot of its stream is capturing
  (* keep *) logic [15:0] count_zero;   // active on stream 0, and no slot of it is capturing
  (* keep *) logic [15:0] count_one;
  logic [1:0]        capturing;
  logic [1:0]        starting;
  logic [1:0]        written;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      arm[k] = held_arm[k];
      clear[k] = held_clear[k];
    end

    for (int s = 0; s < 2; s++) begin
      capturing[s] = 1'b0;
      for (int k = 0; k < 16; k++) begin
        capturing[s] = capturing[s] | (state[k] == CAPTURING && stream[k] == 1'(s));
      end
    end

    starting[0] = |(candidate_zero & reached);
    starting[1] = |(candidate_one & reached);

    for (int s = 0; s < 2; s++) begin
      written[s] = beat_valid[0][s] && (capturing[s] || starting[s]);
    end

    for (int k = 0; k < 16; k++) begin
      count_sure[k] = active_beat[k] && (stream[k] ? capturing[1] : capturing[0]);
      count_zero[k] = active_beat[k] && !stream[k] && !capturing[0];
      count_one[k] = active_beat[k] && stream[k] && !capturing[1];
      counting[k] = start[k] || count_sure[k] || (count_zero[k] && starting[0]) || (count_one[k] && starting[1]);
      reach_length[k] = count[k] == {2'b0, slot_last_offset[0][k]};
    end
  end

  // Slot state and fields
  for (genvar k = 0; k < 16; k++) begin : g_slot
    // Each slot takes its own copy of the core reset, placed with it. A single copy for the unit
    // reached the slots' flops and gate enables through a buffer tree 420 ps too slow at placement.
    logic rst_slot;

    (* keep *)
    always_ff @(posedge clk_core)
      rst_slot <= rst_in;

    logic        command_clock;
    logic        start_clock;
    logic        count_clock;
    logic [1:0]  state_q;
    logic        match_armed_q;
    logic        view_complete_q;
    logic        check_idle_q;
    logic        started_q;
    logic        stream_q;
    logic        stream_match_q;       // copy that selects the beat's valid and tag
    logic [3:0]  stream_ts_q;          // copies that select the beat's timestamp, 16 bits each
    logic        stream_decode_q;      // copy for the first beat decode of queued windows
    logic [7:0]  tag_q;
    logic [63:0] start_ts_q;
    logic [10:0] last_offset_q;
    logic [10:0] last_offset_copy_q;   // for readers 4 to 7
    logic [2:0]  base_bank_q;
    logic [1:0][2:0] base_bank_decode_q;  // copies for the first beat decode of each half of the readers
    logic [7:0]  base_row_q;
    logic [63:0] first_ts_q;           // inverted
    logic [12:0] count_q;
    logic [9:0]  count_row_q;
    logic [2:0]  count_bank_q;
    logic [1:0][8:0] bound_row_q;      // a copy for each half of the readers
    logic [1:0][2:0] bound_bank_q;
    logic        saturated_q;
    logic        beat_valid_own;
    logic [7:0]  beat_tag_own;
    logic [63:0] beat_ts_own;

    assign state[k] = state_q;
    assign view_complete[k] = view_complete_q;
    assign started[k] = started_q;
    assign slot_idle[k] = check_idle_q;
    assign stream[k] = stream_q;
    assign slot_stream[k] = stream_decode_q;
    assign slot_last_offset[0][k] = last_offset_q;
    assign slot_last_offset[1][k] = last_offset_copy_q;
    assign base_bank[k] = base_bank_q;

    for (genvar h = 0; h < 2; h++) begin : g_half
      assign slot_base_bank[h][k] = base_bank_decode_q[h];
      assign judge_row_next[h][k] = bound_row_q[h];
      assign judge_bank_next[h][k] = bound_bank_q[h];
    end

    assign slot_base_row[k] = base_row_q;
    assign first_ts[k] = ~first_ts_q;
    assign count[k] = count_q;
    assign count_row[k] = count_row_q;
    assign count_bank[k] = count_bank_q;
    assign bound_row[k] = bound_row_q[0];
    assign bound_bank[k] = bound_bank_q[0];

    // Beat of the slot's own stream
    localparam int COPY = k / 4;

    assign beat_valid_own = stream_match_q ? beat_valid[COPY][1] : beat_valid[COPY][0];
    assign beat_tag_own = stream_match_q ? beat_tag[COPY][1] : beat_tag[COPY][0];

    for (genvar g = 0; g < 4; g++) begin : g_ts_select
      assign beat_ts_own[16 * g +: 16] = stream_ts_q[g] ? beat_ts[COPY][1][16 * g +: 16] : beat_ts[COPY][0][16 * g +: 16];
    end

    assign candidate[k] = match_armed_q && beat_valid_own && tag_q == beat_tag_own;
    assign candidate_zero[k] = candidate[k] && !stream_q;
    assign candidate_one[k] = candidate[k] && stream_q;
    assign reached[k] = start_reached(start_ts_q, beat_ts_own);
    assign start[k] = candidate[k] && reached[k];
    assign active_beat[k] = (state_q == CAPTURING || state_q == COMPLETE) && !saturated_q && beat_valid_own;

    capbuf_clock_gate u_command_gate (
      .clk         (clk_core),
      .enable      (arm[k] | rst_slot),
      .test_enable (scan_en),
      .gated_clk   (command_clock)
    );

    capbuf_clock_gate u_start_gate (
      .clk         (clk_core),
      .enable      (start[k] | rst_slot),
      .test_enable (scan_en),
      .gated_clk   (start_clock)
    );

    // The count decision arrives last in the cycle, after the timestamp compare of every slot,
    // so it drives the count gate's enable rather than a select in front of the slot's count
    // and bound registers, and passes one cell instead of a select tree.
    capbuf_clock_gate u_count_gate (
      .clk         (clk_core),
      .enable      (counting[k] | arm[k] | rst_slot),
      .test_enable (scan_en),
      .gated_clk   (count_clock)
    );

    // A capturing slot counts every beat of its stream, because its own capture
    // writes it, so completion needs no write decision.
    logic [1:0] state_next;

    always_comb begin
      if (rst_slot) begin
        state_next = IDLE;
      end else if (arm[k]) begin
        state_next = ARMED;
      end else if (clear[k]) begin
        state_next = IDLE;
      end else if (start[k]) begin
        state_next = last_offset_q == 11'd0 ? COMPLETE : CAPTURING;
      end else if (state_q == CAPTURING && beat_valid_own && reach_length[k]) begin
        state_next = COMPLETE;
      end else begin
        state_next = state_q;
      end
    end

    always_ff @(posedge clk_core) begin
      state_q <= state_next;
    end

    // The match, the view and the sequencers' window check read the state from
    // flags of their own, so that none waits behind the state's other loads.
    // Keep stops synthesis from merging the flags.
    (* keep *)
    always_ff @(posedge clk_core) begin
      match_armed_q <= state_next == ARMED;
      view_complete_q <= state_next == COMPLETE;
      check_idle_q <= state_next == IDLE;
    end

    always_ff @(posedge clk_core) begin
      if (rst_slot) begin
        started_q <= 1'b0;
      end else if (start[k]) begin
        started_q <= 1'b1;
      end
    end

    // The stream is read as status in every state, so it keeps its reset. The flag selects 73
    // bits of the beat. Copies near each group of them keep that fanout off the slot match, one
    // serves the sequencers' first beat decode of queued windows, and one more their lookup of a
    // window just accepted, which has the least time. Every copy is kept, because synthesis
    // otherwise folds the plain flag into one of them. Synthesis also merges equal bits of one
    // register despite keep, so the four timestamp copies are registers of their own.
    (* keep *)
    always_ff @(posedge command_clock) begin
      if (rst_slot) begin
        stream_q <= 1'b0;
        stream_match_q <= 1'b0;
        stream_decode_q <= 1'b0;
      end else begin
        stream_q <= held_stream;
        stream_match_q <= held_stream;
        stream_decode_q <= held_stream;
      end
    end

    for (genvar g = 0; g < 4; g++) begin : g_ts_copy
      logic select_q;

      (* keep *)
      always_ff @(posedge command_clock) begin
        if (rst_slot) begin
          select_q <= 1'b0;
        end else begin
          select_q <= held_stream;
        end
      end

      assign stream_ts_q[g] = select_q;
    end

    // Tag, start and length matter only while the slot is armed or later.
    // The length is held twice, so that each half of the readers' window
    // checks reads a copy near it. Keep stops synthesis from merging them.
    always_ff @(posedge command_clock) begin
      tag_q <= held_tag;
      start_ts_q <= held_start_ts;
    end

    (* keep *)
    always_ff @(posedge command_clock) begin
      last_offset_q <= 11'(held_length - 12'd1);
      last_offset_copy_q <= 11'(held_length - 12'd1);
    end

    // A start in the same cycle as a command on the slot still records its base.
    // Status reads mask the base and first timestamp until the first start.
    // The first timestamp is kept inverted, because the stream select gives it
    // in that polarity and an inverter per bit is saved.
    always_ff @(posedge start_clock) begin
      base_row_q <= slot_position_row[stream_q];
      first_ts_q <= ~beat_ts_own;
    end

    // The base bank enters the first beat check of every queued window, also
    // before the slot has started, so it keeps its reset. Each half of the
    // readers looks it up from a copy of its own, which stands near its 16
    // decode entries, and one more copy per half serves the lookup of a window
    // just accepted, with the stream beside it. Keep stops synthesis from
    // merging the copies.
    (* keep *)
    always_ff @(posedge start_clock) begin
      if (rst_slot) begin
        base_bank_q <= '0;
        base_bank_decode_q <= '0;
      end else begin
        base_bank_q <= slot_position_bank[stream_q];
        base_bank_decode_q <= {2{slot_position_bank[stream_q]}};
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_newest_copy
      logic       stream_newest_q;
      logic [2:0] base_bank_newest_q;

      (* keep *)
      always_ff @(posedge command_clock) begin
        if (rst_slot) begin
          stream_newest_q <= 1'b0;
        end else begin
          stream_newest_q <= held_stream;
        end
      end

      (* keep *)
      always_ff @(posedge start_clock) begin
        if (rst_slot) begin
          base_bank_newest_q <= '0;
        end else begin
          base_bank_newest_q <= slot_position_bank[stream_q];
        end
      end

      assign slot_stream_newest[h][k] = stream_newest_q;
      assign slot_base_bank_newest[h][k] = base_bank_newest_q;
    end

    // The count gate opens only for a counted beat, so the registers take the
    // counted values. An armed slot counts its first beat at the stream's write
    // bank, and later beats from its own count bank, so that the write position
    // reaches the count and the view's bound without the row increment.
    logic [2:0]  position_now;
    logic        position_last;
    logic        count_last;
    logic [12:0] count_next;
    logic [9:0]  count_row_next;
    logic [2:0]  count_bank_next;
    logic        saturated_next;

    assign position_now = slot_position_bank[stream_q];
    assign position_last = position_now == LAST_BANK;
    assign count_last = count_bank_q == LAST_BANK;

    always_comb begin
      if (rst_slot || arm[k]) begin
        count_next = '0;
        count_row_next = '0;
        count_bank_next = '0;
      end else if (state_q == ARMED) begin
        count_next = 13'd1;
        count_row_next = {9'd0, position_last};
        count_bank_next = position_last ? 3'd0 : position_now + 3'd1;
      end else begin
        count_next = count_q + 13'd1;
        count_row_next = count_last ? count_row_q + 10'd1 : count_row_q;
        count_bank_next = count_last ? 3'd0 : count_bank_q + 3'd1;
      end
    end

    assign saturated_next = !(rst_slot || arm[k]) && count_q == COUNT_LIMIT - 13'd1;

    always_ff @(posedge count_clock) begin
      count_q <= count_next;
      count_row_q <= count_row_next;
      count_bank_q <= count_bank_next;
      saturated_q <= saturated_next;
    end

    // The view's bound is registered with the count, so that the sequencers'
    // 32 lookups start from registers, a copy for each half of them. A
    // saturated count takes no more beats. A count that has lapped the ring
    // belongs to a started slot, so its bank steps from the count bank, which
    // keeps the write position off the bound. Keep stops synthesis from
    // merging the copies.
    logic [8:0] bound_row_next;
    logic [2:0] bound_bank_next;

    always_comb begin
      if (saturated_next) begin
        bound_row_next = '1;
      end else begin
        bound_row_next = {count_row_next[9], count_row_next[7:0] & {8{count_row_next[8]}}};
      end
      if (count_row_next[9] || count_row_next[8]) begin
        bound_bank_next = count_last ? 3'd0 : count_bank_q + 3'd1;
      end else begin
        bound_bank_next = '0;
      end
    end

    for (genvar h = 0; h < 2; h++) begin : g_bound_copy
      logic [8:0] row_q;
      logic [2:0] bank_q;

      (* keep *)
      always_ff @(posedge count_clock) begin
        row_q <= bound_row_next;
        bank_q <= bound_bank_next;
      end

      assign bound_row_q[h] = row_q;
      assign bound_bank_q[h] = bank_q;
    end
  end

  // Write positions and write decision
  // The write register holds the position of the beat that it decided on, so
  // the stream position is that one, or the next if the beat was written. The
  // late decision thus loads a single register.
  for (genvar s = 0; s < 2; s++) begin : g_stream
    always_comb begin
      if (!write_valid[s]) begin
        position_bank[s] = write_bank[s];
        position_row[s] = write_row[s];
      end else if (write_bank[s] == LAST_BANK) begin
        position_bank[s] = '0;
        position_row[s] = write_row[s] + 8'd1;
      end else begin
        position_bank[s] = write_bank[s] + 3'd1;
        position_row[s] = write_row[s];
      end
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (rst) begin
        write_valid[s] <= 1'b0;
        write_bank[s] <= '0;
        write_row[s] <= '0;
      end else begin
        write_valid[s] <= written[s];
        write_bank[s] <= position_bank[s];
        write_row[s] <= position_row[s];
      end
    end

    // The slots read the position from a copy of the write register of their
    // own, which stands with them, because the write register itself feeds
    // the write bus towards the banks. Keep stops synthesis from merging them.
    logic       slot_valid_q;
    logic [2:0] slot_bank_q;
    logic [7:0] slot_row_q;

    (* keep *)
    always_ff @(posedge clk_core) begin
      if (rst) begin
        slot_valid_q <= 1'b0;
        slot_bank_q <= '0;
        slot_row_q <= '0;
      end else begin
        slot_valid_q <= written[s];
        slot_bank_q <= position_bank[s];
        slot_row_q <= position_row[s];
      end
    end

    always_comb begin
      if (!slot_valid_q) begin
        slot_position_bank[s] = slot_bank_q;
        slot_position_row[s] = slot_row_q;
      end else if (slot_bank_q == LAST_BANK) begin
        slot_position_bank[s] = '0;
        slot_position_row[s] = slot_row_q + 8'd1;
      end else begin
        slot_position_bank[s] = slot_bank_q + 3'd1;
        slot_position_row[s] = slot_row_q;
      end
    end

    // The allocator reads the write schedule from a copy of its own, so that
    // its 16 target decodes stay off the position's loads in the slots. Keep
    // on both stops synthesis from merging them.
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (rst) begin
        schedule_valid[s] <= 1'b0;
        schedule_bank[s] <= '0;
      end else begin
        schedule_valid[s] <= written[s];
        schedule_bank[s] <= position_bank[s];
      end
    end
  end

  // JUDGEMENT VIEW
  // Registered from the slot registers after edge G - 3, so it holds N(G)
  // during the cycle before edge G - 1, where the sequencers compute their
  // eligibility for the grant at G. A command acting at this edge hides the
  // old capture's count at once. The register inputs go out as well, so that
  // a sequencer can register its own lookups of the view a cycle ahead.
  //
  // A sequencer compares the position of its beat counted from the base row,
  // {row offset, bank}, with the bound {judge_row, judge_bank}: the count
  // plus the base bank, one ring back, or all ones once the count saturates.
  // Below the bound the beat is lost, and only a complete slot grants.
  //
  // The bound comes from the slot's own count bank, which equals the stream's
  // write bank while the slot counts, so that no lookup waits for the write
  // position.
  for (genvar k = 0; k < 16; k++) begin : g_judge
    logic       complete_next;
    logic [8:0] row_next;
    logic [2:0] bank_next;

    assign judge_complete_next[k] = complete_next;

    // The view has no reset term of its own, which would put the reset copy's
    // fanout in front of every lookup. The registers it is formed from are
    // reset within an edge, and a core reset lasts far longer.
    always_comb begin
      complete_next = view_complete[k];
      row_next = bound_row[k];
      bank_next = bound_bank[k];
    end

    // Only the registered view hides the old capture. The queued windows'
    // decode takes the view unhidden, because a command acting at this edge
    // makes every window queued on the slot lost before its decode is read,
    // and the view's outputs then need no gate in front of 32 lookups. Each
    // half of the readers reads a copy of its own, in two lookups per reader.
    // Keep stops synthesis from merging the copies.
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic       complete_q;
      logic [8:0] row_q;
      logic [2:0] bank_q;

      (* keep *)
      always_ff @(posedge clk_core) begin
        if (arm[k] || clear[k]) begin
          complete_q <= 1'b0;
          row_q <= '0;
          bank_q <= '0;
        end else begin
          complete_q <= complete_next;
          row_q <= row_next;
          bank_q <= bank_next;
        end
      end

      assign judge_complete[h][k] = complete_q;
      assign judge_row[h][k] = row_q;
      assign judge_bank[h][k] = bank_q;
    end
  end

  // STATUS READ
  // The slot and the word are decoded into registers one edge after the
  // address arrives, and the data follow one edge later, so that the address
  // fanout and the wide read mux have a cycle each. All fields come from one
  // edge. Base and first timestamp read 0 until the slot has started once.
  logic [15:0] status_select;
  logic [3:0]  status_word;
  logic        status_position;          // WRITE_POS
  logic        status_position_stream;
  logic [1:0]  status_state;
  logic        status_stream;
  logic        status_started;
  logic [2:0]  status_base_bank;
  logic [7:0]  status_base_row;
  logic [63:0] status_first_ts;
  logic [12:0] status_count;
  logic [10:0] base_position;
  logic [10:0] stream_position;
  logic [31:0] status_next;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      status_select <= '0;
      status_word <= '0;
      status_position <= 1'b0;
      status_position_stream <= 1'b0;
    end else begin
      for (int k = 0; k < 16; k++) begin
        status_select[k] <= status_address[5:2] == 4'(k);
      end
      for (int w = 0; w < 4; w++) begin
        status_word[w] <= status_address[9:6] == 4'b0001 && status_address[1:0] == 2'(w);
      end
      status_position <= status_address[9:1] == 9'b0_0100_0000;
      status_position_stream <= status_address[0];
    end
  end

  always_comb begin
    status_state = '0;
    status_stream = 1'b0;
    status_started = 1'b0;
    status_base_bank = '0;
    status_base_row = '0;
    status_first_ts = '0;
    status_count = '0;
    for (int k = 0; k < 16; k++) begin
      status_state = status_state | ({2{status_select[k]}} & state[k]);
      status_stream = status_stream | (status_select[k] & stream[k]);
      status_started = status_started | (status_select[k] & started[k]);
      status_base_bank = status_base_bank | ({3{status_select[k]}} & base_bank[k]);
      status_base_row = status_base_row | ({8{status_select[k]}} & slot_base_row[k]);
      status_first_ts = status_first_ts | ({64{status_select[k]}} & first_ts[k]);
      status_count = status_count | ({13{status_select[k]}} & count[k]);
    end
  end

  assign base_position = 11'(status_base_row * BANKS) + 11'(status_base_bank);
  assign stream_position = 11'(position_row[status_position_stream] * BANKS) + 11'(position_bank[status_position_stream]);

  always_comb begin
    status_next = ({32{status_word[0]}} & {5'b0, base_position & {11{status_started}}, 11'b0, status_stream, 2'b0, status_state})
                  | ({32{status_word[1]}} & status_first_ts[31:0] & {32{status_started}})
                  | ({32{status_word[2]}} & status_first_ts[63:32] & {32{status_started}})
                  | ({32{status_word[3]}} & {19'b0, status_count})
                  | ({32{status_position}} & {21'b0, stream_position});
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      status_data <= '0;
    end else begin
      status_data <= status_next;
    end
  end

endmodule
