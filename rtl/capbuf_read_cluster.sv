// Read cluster: scoreboard, eight reader sequencers and the read allocator.
module capbuf_read_cluster #(
  parameter int BANKS = 8
) (
  input  logic                          clk_core,
  input  logic                          rst_in,
  input  logic                          scan_en,

  // STREAM BEATS, ONE COPY FOR EACH GROUP OF FOUR SLOTS
  input  logic [3:0][1:0]               beat_valid,       // [copy][stream]
  input  logic [3:0][1:0][7:0]          beat_tag,
  input  logic [3:0][1:0][63:0]         beat_ts,

  // WRITE DECISION
  output logic [1:0]                    write_valid,
  output logic [1:0][2:0]               write_bank,
  output logic [1:0][7:0]               write_row,

  // SLOT COMMANDS
  input  logic                          command_valid,
  input  logic [1:0]                    command_op,
  input  logic                          command_stream,
  input  logic [7:0]                    command_tag,
  input  logic [63:0]                   command_start_ts,
  input  logic [11:0]                   command_length,
  input  logic [4:0][15:0]              command_select,   // one copy for the scoreboard and one for each pair of readers

  // STATUS READ
  input  logic [9:0]                    status_address,
  output logic [31:0]                   status_data,

  // READER REQUESTS
  input  logic [7:0]                    request_enable,   // one copy for each reader
  input  logic [7:0]                    request_valid,
  output logic [7:0]                    request_ready,
  input  logic [7:0][3:0]               request_slot,
  input  logic [7:0][10:0]              request_offset,
  input  logic [7:0][10:0]              request_count,
  input  logic [7:0][3:0]               request_id,
  input  logic [7:0]                    credit,

  // ISSUE
  output logic [7:0]                    issue_valid,
  output logic [7:0]                    issue_error,
  output logic [7:0]                    issue_last,
  output logic [7:0][3:0]               issue_id,

  // BANK READ COMMANDS
  output logic [BANKS-1:0][1:0]         read_valid,
  output logic [BANKS-1:0][1:0][7:0]    read_row,
  output logic [BANKS-1:0][1:0][2:0]    read_lane
);

  // RESET COPY
  // The cluster's copy of the core reset; each unit registers it once more.
  logic rst_cluster;

  (* keep *)
  always_ff @(posedge clk_core)
    rst_cluster <= rst_in;

  logic [15:0]            slot_idle;
  logic [15:0]            slot_stream;
  logic [1:0][15:0][10:0] slot_last_offset;         // one copy for readers 0 to 3 and one for 4 to 7
  logic [1:0][15:0][2:0]  slot_base_bank;           // one copy for readers 0 to 3 and one for 4 to 7
  logic [15:0][7:0]       slot_base_row;
  logic [1:0][15:0]       slot_stream_newest;       // one copy for readers 0 to 3 and one for 4 to 7
  logic [1:0][15:0][2:0]  slot_base_bank_newest;
  logic [1:0][15:0]       judge_complete;           // one copy for readers 0 to 3 and one for 4 to 7
  logic [1:0][15:0][8:0]  judge_row;
  logic [1:0][15:0][2:0]  judge_bank;
  logic [15:0]            judge_complete_next;
  logic [1:0][15:0][8:0]  judge_row_next;           // one copy for readers 0 to 3 and one for 4 to 7
  logic [1:0][15:0][2:0]  judge_bank_next;
  logic [1:0]             schedule_valid;
  logic [1:0][2:0]        schedule_bank;
  logic [BANKS-1:0][1:0]  written_target;
  logic [7:0][BANKS-1:0][1:0] ask_advance;
  logic [7:0][BANKS-1:0][1:0] ask_hold;
  logic [7:0]             credit_advance;
  logic [7:0]             credit_hold;
  logic [7:0][7:0]        beat_row;
  logic [7:0]             granted;

  // SCOREBOARD
  capbuf_scoreboard #(
    .BANKS (BANKS)
  ) u_scoreboard (
    .clk_core         (clk_core),
    .rst_in           (rst_cluster),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_tag         (beat_tag),
    .beat_ts          (beat_ts),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .schedule_valid   (schedule_valid),
    .schedule_bank    (schedule_bank),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_stream   (command_stream),
    .command_tag      (command_tag),
    .command_start_ts (command_start_ts),
    .command_length   (command_length),
    .status_address   (status_address),
    .status_data      (status_data),
    .command_select   (command_select[0]),
    .slot_idle        (slot_idle),
    .slot_stream      (slot_stream),
    .slot_last_offset (slot_last_offset),
    .slot_base_bank   (slot_base_bank),
    .slot_base_row    (slot_base_row),
    .slot_stream_newest (slot_stream_newest),
    .slot_base_bank_newest (slot_base_bank_newest),
    .judge_complete   (judge_complete),
    .judge_row        (judge_row),
    .judge_bank       (judge_bank),
    .judge_complete_next (judge_complete_next),
    .judge_row_next   (judge_row_next),
    .judge_bank_next  (judge_bank_next)
  );

  // SEQUENCERS
  for (genvar r = 0; r < 8; r++) begin : g_reader
    capbuf_sequencer #(
      .BANKS (BANKS)
    ) u_sequencer (
      .clk_core         (clk_core),
      .rst_in           (rst_cluster),
      .scan_en          (scan_en),
      .request_enable   (request_enable[r]),
      .request_valid    (request_valid[r]),
      .request_ready    (request_ready[r]),
      .request_slot     (request_slot[r]),
      .request_offset   (request_offset[r]),
      .request_count    (request_count[r]),
      .request_id       (request_id[r]),
      .credit           (credit[r]),
      .command_select   (command_select[1 + r / 2]),
      .slot_idle        (slot_idle),
      .slot_stream      (slot_stream),
      .slot_last_offset (slot_last_offset[r / 4]),
      .slot_base_bank   (slot_base_bank[r / 4]),
      .slot_base_row    (slot_base_row),
      .slot_stream_newest (slot_stream_newest[r / 4]),
      .slot_base_bank_newest (slot_base_bank_newest[r / 4]),
      .judge_complete   (judge_complete[r / 4]),
      .judge_row        (judge_row[r / 4]),
      .judge_bank       (judge_bank[r / 4]),
      .judge_complete_next (judge_complete_next),
      .judge_row_next   (judge_row_next[r / 4]),
      .judge_bank_next  (judge_bank_next[r / 4]),
      .written_target   (written_target),
      .ask_advance      (ask_advance[r]),
      .ask_hold         (ask_hold[r]),
      .credit_advance   (credit_advance[r]),
      .credit_hold      (credit_hold[r]),
      .beat_row         (beat_row[r]),
      .granted          (granted[r]),
      .issue_valid      (issue_valid[r]),
      .issue_error      (issue_error[r]),
      .issue_last       (issue_last[r]),
      .issue_id         (issue_id[r])
    );
  end

  // ALLOCATOR
  capbuf_allocator #(
    .BANKS (BANKS)
  ) u_allocator (
    .clk_core       (clk_core),
    .rst_in          (rst_cluster),
    .write_valid    (schedule_valid),
    .write_bank     (schedule_bank),
    .written_target (written_target),
    .ask_advance    (ask_advance),
    .ask_hold       (ask_hold),
    .credit_advance (credit_advance),
    .credit_hold    (credit_hold),
    .beat_row       (beat_row),
    .granted        (granted),
    .read_valid     (read_valid),
    .read_row       (read_row),
    .read_lane      (read_lane)
  );

endmodule
