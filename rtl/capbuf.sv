// Capture buffer top level: stream ingress, write bus, read cluster, banks, read lanes and AHB control.
module capbuf #(
  parameter int BANKS = 8
) (
  // CLOCKS, RESETS AND TEST
  input  logic         clk_core,
  input  logic         clk_fabric,
  input  logic         rst_core_n,
  input  logic         rst_fabric_n,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [16:0]  scan_in,
  output logic [16:0]  scan_out,

  // OBSERVATION STREAM 0
  input  logic         obs0_valid,
  input  logic [127:0] obs0_ref,
  input  logic [127:0] obs0_fb,
  input  logic [63:0]  obs0_ts,
  input  logic [7:0]   obs0_tag,

  // OBSERVATION STREAM 1
  input  logic         obs1_valid,
  input  logic [127:0] obs1_ref,
  input  logic [127:0] obs1_fb,
  input  logic [63:0]  obs1_ts,
  input  logic [7:0]   obs1_tag,

  // READER 0
  input  logic         rdreq0_valid,
  output logic         rdreq0_ready,
  input  logic [3:0]   rdreq0_slot,
  input  logic [10:0]  rdreq0_offset,
  input  logic [10:0]  rdreq0_count,
  input  logic [3:0]   rdreq0_id,
  output logic         rdlane0_valid,
  output logic [255:0] rdlane0_data,
  output logic [3:0]   rdlane0_id,
  output logic         rdlane0_last,
  output logic         rdlane0_error,
  input  logic         rdlane0_credit,

  // READER 1
  input  logic         rdreq1_valid,
  output logic         rdreq1_ready,
  input  logic [3:0]   rdreq1_slot,
  input  logic [10:0]  rdreq1_offset,
  input  logic [10:0]  rdreq1_count,
  input  logic [3:0]   rdreq1_id,
  output logic         rdlane1_valid,
  output logic [255:0] rdlane1_data,
  output logic [3:0]   rdlane1_id,
  output logic         rdlane1_last,
  output logic         rdlane1_error,
  input  logic         rdlane1_credit,

  // READER 2
  input  logic         rdreq2_valid,
  output logic         rdreq2_ready,
  input  logic [3:0]   rdreq2_slot,
  input  logic [10:0]  rdreq2_offset,
  input  logic [10:0]  rdreq2_count,
  input  logic [3:0]   rdreq2_id,
  output logic         rdlane2_valid,
  output logic [255:0] rdlane2_data,
  output logic [3:0]   rdlane2_id,
  output logic         rdlane2_last,
  output logic         rdlane2_error,
  input  logic         rdlane2_credit,

  // READER 3
  input  logic         rdreq3_valid,
  output logic         rdreq3_ready,
  input  logic [3:0]   rdreq3_slot,
  input  logic [10:0]  rdreq3_offset,
  input  logic [10:0]  rdreq3_count,
  input  logic [3:0]   rdreq3_id,
  output logic         rdlane3_valid,
  output logic [255:0] rdlane3_data,
  output logic [3:0]   rdlane3_id,
  output logic         rdlane3_last,
  output logic         rdlane3_error,
  input  logic         rdlane3_credit,

  // READER 4
  input  logic         rdreq4_valid,
  output logic         rdreq4_ready,
  input  logic [3:0]   rdreq4_slot,
  input  logic [10:0]  rdreq4_offset,
  input  logic [10:0]  rdreq4_count,
  input  logic [3:0]   rdreq4_id,
  output logic         rdlane4_valid,
  output logic [255:0] rdlane4_data,
  output logic [3:0]   rdlane4_id,
  output logic         rdlane4_last,
  output logic         rdlane4_error,
  input  logic         rdlane4_credit,

  // READER 5
  input  logic         rdreq5_valid,
  output logic         rdreq5_ready,
  input  logic [3:0]   rdreq5_slot,
  input  logic [10:0]  rdreq5_offset,
  input  logic [10:0]  rdreq5_count,
  input  logic [3:0]   rdreq5_id,
  output logic         rdlane5_valid,
  output logic [255:0] rdlane5_data,
  output logic [3:0]   rdlane5_id,
  output logic         rdlane5_last,
  output logic         rdlane5_error,
  input  logic         rdlane5_credit,

  // READER 6
  input  logic         rdreq6_valid,
  output logic         rdreq6_ready,
  input  logic [3:0]   rdreq6_slot,
  input  logic [10:0]  rdreq6_offset,
  input  logic [10:0]  rdreq6_count,
  input  logic [3:0]   rdreq6_id,
  output logic         rdlane6_valid,
  output logic [255:0] rdlane6_data,
  output logic [3:0]   rdlane6_id,
  output logic         rdlane6_last,
  output logic         rdlane6_error,
  input  logic         rdlane6_credit,

  // READER 7
  input  logic         rdreq7_valid,
  output logic         rdreq7_ready,
  input  logic [3:0]   rdreq7_slot,
  input  logic [10:0]  rdreq7_offset,
  input  logic [10:0]  rdreq7_count,
  input  logic [3:0]   rdreq7_id,
  output logic         rdlane7_valid,
  output logic [255:0] rdlane7_data,
  output logic [3:0]   rdlane7_id,
  output logic         rdlane7_last,
  output logic         rdlane7_error,
  input  logic         rdlane7_credit,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp

);

  localparam int LANES = 8;
  localparam int WEST_BANKS = 4;
  localparam int EAST_BANKS = BANKS - WEST_BANKS;

  // RESETS
  logic                          rst;
  logic [1:0]                    bank_reset_n;        // pipelined copy, gives the core-ready flag
  logic                          request_enable;      // core ready, for the fabric side
  logic                          rst_west;            // region copies of the core reset
  logic                          rst_north;
  logic                          rst_south;
  logic                          rst_bank_stage;
  logic [1:0]                    rst_stream;          // write bus of stream 0 north, stream 1 south
  logic [LANES-1:0]              rst_lane;            // lanes 0 to 3 north, 4 to 7 south
  logic [BANKS-1:0]              bank_rst_n;          // one copy at each bank
  logic                          reader_stage;
  logic [LANES-1:0]              reader_enable;       // one copy at each reader's request pins

  // STREAMS
  logic [1:0]                    obs_valid;
  logic [1:0][127:0]             obs_ref;
  logic [1:0][127:0]             obs_fb;
  logic [1:0][63:0]              obs_ts;
  logic [1:0][7:0]               obs_tag;
  logic [3:0][1:0]               beat_valid;          // [copy][stream], a copy for each group of four slots
  logic [3:0][1:0][7:0]          beat_tag;
  logic [3:0][1:0][63:0]         beat_ts;
  logic [1:0][127:0]             data_ref;
  logic [1:0][127:0]             data_fb;
  logic [1:0]                    write_valid;
  logic [1:0][2:0]               write_bank;
  logic [1:0][7:0]               write_row;

  // WRITE BUS, BANK SIDE
  logic [1:0][BANKS-1:0]         bank_write_valid;
  logic [1:0][BANKS-1:0][7:0]    bank_write_row;
  logic [1:0][BANKS-1:0][127:0]  bank_write_ref;
  logic [1:0][BANKS-1:0][127:0]  bank_write_fb;

  // READERS
  logic [LANES-1:0]              request_valid;
  logic [LANES-1:0]              request_ready;
  logic [LANES-1:0][3:0]         request_slot;
  logic [LANES-1:0][10:0]        request_offset;
  logic [LANES-1:0][10:0]        request_count;
  logic [LANES-1:0][3:0]         request_id;
  logic [LANES-1:0]              credit;
  logic [LANES-1:0]              issue_valid;
  logic [LANES-1:0]              issue_error;
  logic [LANES-1:0]              issue_last;
  logic [LANES-1:0][3:0]         issue_id;
  logic [BANKS-1:0][1:0]         read_valid;
  logic [BANKS-1:0][1:0][7:0]    read_row;
  logic [BANKS-1:0][1:0][2:0]    read_lane;

  // LANES
  logic [LANES-1:0][BANKS-1:0]         bank_lane_valid;
  logic [LANES-1:0][BANKS-1:0][255:0]  bank_lane_data;
  logic [LANES-1:0]                    lane_valid;
  logic [LANES-1:0][255:0]             lane_data;
  logic [LANES-1:0][3:0]               lane_id;
  logic [LANES-1:0]                    lane_last;
  logic [LANES-1:0]                    lane_error;

  // CONTROL CROSSING
  logic                          command_request;
  logic                          command_acknowledge;
  logic [31:0]                   command_response;
  logic [1:0]                    hold_op;
  logic [3:0]                    hold_slot;
  logic                          hold_stream;
  logic [7:0]                    hold_tag;
  logic [63:0]                   hold_start_ts;
  logic [11:0]                   hold_length;
  logic [9:0]                    hold_address;
  logic                          command_valid;
  logic [1:0]                    command_op;
  logic                          command_stream;
  logic [7:0]                    command_tag;
  logic [63:0]                   command_start_ts;
  logic [11:0]                   command_length;
  logic [4:0][15:0]              command_select;
  logic [9:0]                    status_address;
  logic [31:0]                   status_data;

  assign scan_out = '0;

  // CORE RESET
  capbuf_reset_sync u_reset_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out   (rst)
  );

  // The fabric side reads the core as ready from the edge that releases the banks' last reset
  // register, and as not ready from the first edge after the reset pin falls.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      bank_reset_n <= '0;
      request_enable <= 1'b0;
    end else begin
      bank_reset_n <= {bank_reset_n[0], 1'b1};
      request_enable <= bank_reset_n[1];
    end
  end

  // RESET DISTRIBUTION
  // One registered copy of the core reset for each region (west column, north strip, south
  // region, bank row; the read cluster takes its own), and one more in each unit, so that every
  // reset path spans at most a region in one cycle. The units therefore act on a core reset two
  // edges after the synchronizer does, and leave it two edges later. The control registers keep
  // the synchronizer's own output, so that no command is taken after the reset pin falls. Keep
  // stops synthesis from merging the copies.
  (* keep *)
  always_ff @(posedge clk_core)
    rst_west <= rst;

  (* keep *)
  always_ff @(posedge clk_core)
    rst_north <= rst;

  (* keep *)
  always_ff @(posedge clk_core)
    rst_south <= rst;

  assign rst_stream = {rst_south, rst_north};
  assign rst_lane = {{4{rst_south}}, {4{rst_north}}};

  // The banks take a two-stage copy, one register of it beside each bank, and register it once
  // more inside. Each reader takes requests from the edge that releases that last register.
  (* keep *)
  always_ff @(posedge clk_core)
    rst_bank_stage <= rst;

  (* keep *)
  always_ff @(posedge clk_core)
    reader_stage <= !rst_bank_stage;

  for (genvar r = 0; r < LANES; r++) begin : gen_reader_enable
    (* keep *)
    always_ff @(posedge clk_core)
      reader_enable[r] <= reader_stage;
  end

  // STREAM INGRESS AND WRITE BUS
  assign obs_valid = {obs1_valid, obs0_valid};
  assign obs_ref = {obs1_ref, obs0_ref};
  assign obs_fb = {obs1_fb, obs0_fb};
  assign obs_ts = {obs1_ts, obs0_ts};
  assign obs_tag = {obs1_tag, obs0_tag};

  for (genvar s = 0; s < 2; s++) begin : gen_stream
    logic [3:0]            match_valid;
    logic [3:0][63:0]      match_ts;
    logic [3:0][7:0]       match_tag;
    logic [WEST_BANKS-1:0] west_select;
    logic [EAST_BANKS-1:0] east_select;
    logic [WEST_BANKS-1:0] west_stage_select;
    logic [7:0]            west_stage_row;
    logic [127:0]          west_stage_ref;
    logic [127:0]          west_stage_fb;
    logic [EAST_BANKS-1:0] east_stage_select;
    logic [7:0]            east_stage_row;
    logic [127:0]          east_stage_ref;
    logic [127:0]          east_stage_fb;
    logic [WEST_BANKS-1:0] west_bank_select;
    logic [7:0]            west_bank_row;
    logic [127:0]          west_bank_ref;
    logic [127:0]          west_bank_fb;
    logic [EAST_BANKS-1:0] east_bank_select;
    logic [7:0]            east_bank_row;
    logic [127:0]          east_bank_ref;
    logic [127:0]          east_bank_fb;

    capbuf_ingress u_ingress (
      .clk_core   (clk_core),
      .rst_in     (rst_west),
      .scan_en    (scan_en),
      .obs_valid  (obs_valid[s]),
      .obs_ref    (obs_ref[s]),
      .obs_fb     (obs_fb[s]),
      .obs_ts     (obs_ts[s]),
      .obs_tag    (obs_tag[s]),
      .beat_valid (match_valid),
      .beat_ts    (match_ts),
      .beat_tag   (match_tag),
      .data_ref   (data_ref[s]),
      .data_fb    (data_fb[s])
    );

    for (genvar c = 0; c < 4; c++) begin : gen_match_copy
      assign beat_valid[c][s] = match_valid[c];
      assign beat_ts[c][s] = match_ts[c];
      assign beat_tag[c][s] = match_tag[c];
    end

    for (genvar b = 0; b < WEST_BANKS; b++) begin : gen_west_select
      assign west_select[b] = write_valid[s] && write_bank[s] == 3'(b);
    end

    for (genvar b = 0; b < EAST_BANKS; b++) begin : gen_east_select
      assign east_select[b] = write_valid[s] && write_bank[s] == 3'(WEST_BANKS + b);
    end

    // One copy of the two stages for each half of the bank row. Each copy is gated by the writes
    // to its own half, which also keeps synthesis from merging the copies.
    capbuf_write_stage #(
      .BANKS_SERVED (WEST_BANKS)
    ) u_west_stage2 (
      .clk_core   (clk_core),
      .rst_in     (rst_stream[s]),
      .scan_en    (scan_en),
      .select_in  (west_select),
      .row_in     (write_row[s]),
      .ref_in     (data_ref[s]),
      .fb_in      (data_fb[s]),
      .select_out (west_stage_select),
      .row_out    (west_stage_row),
      .ref_out    (west_stage_ref),
      .fb_out     (west_stage_fb)
    );

    capbuf_write_stage #(
      .BANKS_SERVED (WEST_BANKS)
    ) u_west_stage3 (
      .clk_core   (clk_core),
      .rst_in     (rst_stream[s]),
      .scan_en    (scan_en),
      .select_in  (west_stage_select),
      .row_in     (west_stage_row),
      .ref_in     (west_stage_ref),
      .fb_in      (west_stage_fb),
      .select_out (west_bank_select),
      .row_out    (west_bank_row),
      .ref_out    (west_bank_ref),
      .fb_out     (west_bank_fb)
    );

    capbuf_write_stage #(
      .BANKS_SERVED (EAST_BANKS)
    ) u_east_stage2 (
      .clk_core   (clk_core),
      .rst_in     (rst_stream[s]),
      .scan_en    (scan_en),
      .select_in  (east_select),
      .row_in     (write_row[s]),
      .ref_in     (data_ref[s]),
      .fb_in      (data_fb[s]),
      .select_out (east_stage_select),
      .row_out    (east_stage_row),
      .ref_out    (east_stage_ref),
      .fb_out     (east_stage_fb)
    );

    capbuf_write_stage #(
      .BANKS_SERVED (EAST_BANKS)
    ) u_east_stage3 (
      .clk_core   (clk_core),
      .rst_in     (rst_stream[s]),
      .scan_en    (scan_en),
      .select_in  (east_stage_select),
      .row_in     (east_stage_row),
      .ref_in     (east_stage_ref),
      .fb_in      (east_stage_fb),
      .select_out (east_bank_select),
      .row_out    (east_bank_row),
      .ref_out    (east_bank_ref),
      .fb_out     (east_bank_fb)
    );

    for (genvar b = 0; b < BANKS; b++) begin : gen_bank_write
      if (b < WEST_BANKS) begin : gen_west
        assign bank_write_valid[s][b] = west_bank_select[b];
        assign bank_write_row[s][b] = west_bank_row;
        assign bank_write_ref[s][b] = west_bank_ref;
        assign bank_write_fb[s][b] = west_bank_fb;
      end else begin : gen_east
        assign bank_write_valid[s][b] = east_bank_select[b - WEST_BANKS];
        assign bank_write_row[s][b] = east_bank_row;
        assign bank_write_ref[s][b] = east_bank_ref;
        assign bank_write_fb[s][b] = east_bank_fb;
      end
    end
  end

  // READ CLUSTER
  assign request_valid = {rdreq7_valid, rdreq6_valid, rdreq5_valid, rdreq4_valid,
                          rdreq3_valid, rdreq2_valid, rdreq1_valid, rdreq0_valid};
  assign request_slot = {rdreq7_slot, rdreq6_slot, rdreq5_slot, rdreq4_slot,
                         rdreq3_slot, rdreq2_slot, rdreq1_slot, rdreq0_slot};
  assign request_offset = {rdreq7_offset, rdreq6_offset, rdreq5_offset, rdreq4_offset,
                           rdreq3_offset, rdreq2_offset, rdreq1_offset, rdreq0_offset};
  assign request_count = {rdreq7_count, rdreq6_count, rdreq5_count, rdreq4_count,
                          rdreq3_count, rdreq2_count, rdreq1_count, rdreq0_count};
  assign request_id = {rdreq7_id, rdreq6_id, rdreq5_id, rdreq4_id,
                       rdreq3_id, rdreq2_id, rdreq1_id, rdreq0_id};
  assign credit = {rdlane7_credit, rdlane6_credit, rdlane5_credit, rdlane4_credit,
                   rdlane3_credit, rdlane2_credit, rdlane1_credit, rdlane0_credit};

  capbuf_read_cluster #(
    .BANKS (BANKS)
  ) u_read_cluster (
    .clk_core         (clk_core),
    .rst_in           (rst),
    .scan_en          (scan_en),
    .beat_valid       (beat_valid),
    .beat_tag         (beat_tag),
    .beat_ts          (beat_ts),
    .write_valid      (write_valid),
    .write_bank       (write_bank),
    .write_row        (write_row),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_stream   (command_stream),
    .command_tag      (command_tag),
    .command_start_ts (command_start_ts),
    .command_length   (command_length),
    .command_select   (command_select),
    .status_address   (status_address),
    .status_data      (status_data),
    .request_enable   (reader_enable),
    .request_valid    (request_valid),
    .request_ready    (request_ready),
    .request_slot     (request_slot),
    .request_offset   (request_offset),
    .request_count    (request_count),
    .request_id       (request_id),
    .credit           (credit),
    .issue_valid      (issue_valid),
    .issue_error      (issue_error),
    .issue_last       (issue_last),
    .issue_id         (issue_id),
    .read_valid       (read_valid),
    .read_row         (read_row),
    .read_lane        (read_lane)
  );

  // Ready falls with the reset pin itself, so no request is taken on the edge that resets the queues.
  assign rdreq0_ready = request_ready[0] & rst_core_n;
  assign rdreq1_ready = request_ready[1] & rst_core_n;
  assign rdreq2_ready = request_ready[2] & rst_core_n;
  assign rdreq3_ready = request_ready[3] & rst_core_n;
  assign rdreq4_ready = request_ready[4] & rst_core_n;
  assign rdreq5_ready = request_ready[5] & rst_core_n;
  assign rdreq6_ready = request_ready[6] & rst_core_n;
  assign rdreq7_ready = request_ready[7] & rst_core_n;

  // BANKS
  logic [BANKS-1:0][7:0] bank_scan_in;

  for (genvar b = 0; b < BANKS; b++) begin : gen_bank
    (* keep *)
    always_ff @(posedge clk_core)
      bank_rst_n[b] <= !rst_bank_stage;

    // The stitch feeds each gate from the top's chains. In functional mode the bank's scan inputs stay
    // low, as written here, and the scan wires between banks stay quiet.
    capbuf_scan_gate u_scan_gate (
      .scan_en      (scan_en),
      .chain_in     (8'd0),
      .bank_scan_in (bank_scan_in[b])
    );

    capbuf_bank u_bank (
      .clk_core   (clk_core),
      .rst_core_n (bank_rst_n[b]),
      .scan_en    (scan_en),
      .test_mode  (test_mode),
      .scan_in    (bank_scan_in[b]),
      .scan_out   (),
      .wr0_valid  (bank_write_valid[0][b]),
      .wr0_row    (bank_write_row[0][b]),
      .wr0_ref    (bank_write_ref[0][b]),
      .wr0_fb     (bank_write_fb[0][b]),
      .wr1_valid  (bank_write_valid[1][b]),
      .wr1_row    (bank_write_row[1][b]),
      .wr1_ref    (bank_write_ref[1][b]),
      .wr1_fb     (bank_write_fb[1][b]),
      .rd0_valid  (read_valid[b][0]),
      .rd0_row    (read_row[b][0]),
      .rd0_lane   (read_lane[b][0]),
      .rd1_valid  (read_valid[b][1]),
      .rd1_row    (read_row[b][1]),
      .rd1_lane   (read_lane[b][1]),
      .lane0_valid (bank_lane_valid[0][b]),
      .lane0_data  (bank_lane_data[0][b]),
      .lane1_valid (bank_lane_valid[1][b]),
      .lane1_data  (bank_lane_data[1][b]),
      .lane2_valid (bank_lane_valid[2][b]),
      .lane2_data  (bank_lane_data[2][b]),
      .lane3_valid (bank_lane_valid[3][b]),
      .lane3_data  (bank_lane_data[3][b]),
      .lane4_valid (bank_lane_valid[4][b]),
      .lane4_data  (bank_lane_data[4][b]),
      .lane5_valid (bank_lane_valid[5][b]),
      .lane5_data  (bank_lane_data[5][b]),
      .lane6_valid (bank_lane_valid[6][b]),
      .lane6_data  (bank_lane_data[6][b]),
      .lane7_valid (bank_lane_valid[7][b]),
      .lane7_data  (bank_lane_data[7][b])
    );
  end

  // READ LANES
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    capbuf_lane_combiner #(
      .BANKS (BANKS)
    ) u_lane_combiner (
      .clk_core    (clk_core),
      .rst_in      (rst_lane[l]),
      .scan_en     (scan_en),
      .bank_valid  (bank_lane_valid[l]),
      .bank_data   (bank_lane_data[l]),
      .issue_valid (issue_valid[l]),
      .issue_error (issue_error[l]),
      .issue_last  (issue_last[l]),
      .issue_id    (issue_id[l]),
      .lane_valid  (lane_valid[l]),
      .lane_data   (lane_data[l]),
      .lane_id     (lane_id[l]),
      .lane_last   (lane_last[l]),
      .lane_error  (lane_error[l])
    );
  end

  // LANE PINS
  assign rdlane0_valid = lane_valid[0];
  assign rdlane1_valid = lane_valid[1];
  assign rdlane2_valid = lane_valid[2];
  assign rdlane3_valid = lane_valid[3];
  assign rdlane4_valid = lane_valid[4];
  assign rdlane5_valid = lane_valid[5];
  assign rdlane6_valid = lane_valid[6];
  assign rdlane7_valid = lane_valid[7];

  assign rdlane0_data = lane_data[0];
  assign rdlane1_data = lane_data[1];
  assign rdlane2_data = lane_data[2];
  assign rdlane3_data = lane_data[3];
  assign rdlane4_data = lane_data[4];
  assign rdlane5_data = lane_data[5];
  assign rdlane6_data = lane_data[6];
  assign rdlane7_data = lane_data[7];

  assign rdlane0_id = lane_id[0];
  assign rdlane1_id = lane_id[1];
  assign rdlane2_id = lane_id[2];
  assign rdlane3_id = lane_id[3];
  assign rdlane4_id = lane_id[4];
  assign rdlane5_id = lane_id[5];
  assign rdlane6_id = lane_id[6];
  assign rdlane7_id = lane_id[7];

  assign rdlane0_last = lane_last[0];
  assign rdlane1_last = lane_last[1];
  assign rdlane2_last = lane_last[2];
  assign rdlane3_last = lane_last[3];
  assign rdlane4_last = lane_last[4];
  assign rdlane5_last = lane_last[5];
  assign rdlane6_last = lane_last[6];
  assign rdlane7_last = lane_last[7];

  assign rdlane0_error = lane_error[0];
  assign rdlane1_error = lane_error[1];
  assign rdlane2_error = lane_error[2];
  assign rdlane3_error = lane_error[3];
  assign rdlane4_error = lane_error[4];
  assign rdlane5_error = lane_error[5];
  assign rdlane6_error = lane_error[6];
  assign rdlane7_error = lane_error[7];

  // AHB SLAVE AND CONTROL
  capbuf_ahb_slave #(
    .BANKS (BANKS)
  ) u_ahb_slave (
    .clk_fabric    (clk_fabric),
    .rst_fabric_n  (rst_fabric_n),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .core_ready    (request_enable),
    .request       (command_request),
    .acknowledge   (command_acknowledge),
    .response      (command_response),
    .hold_op       (hold_op),
    .hold_slot     (hold_slot),
    .hold_stream   (hold_stream),
    .hold_tag      (hold_tag),
    .hold_start_ts (hold_start_ts),
    .hold_length   (hold_length),
    .hold_address  (hold_address)
  );

  capbuf_control u_control (
    .clk_core         (clk_core),
    .rst              (rst),
    .request          (command_request),
    .hold_op          (hold_op),
    .hold_slot        (hold_slot),
    .hold_stream      (hold_stream),
    .hold_tag         (hold_tag),
    .hold_start_ts    (hold_start_ts),
    .hold_length      (hold_length),
    .hold_address     (hold_address),
    .acknowledge      (command_acknowledge),
    .response         (command_response),
    .command_valid    (command_valid),
    .command_op       (command_op),
    .command_stream   (command_stream),
    .command_tag      (command_tag),
    .command_start_ts (command_start_ts),
    .command_length   (command_length),
    .command_select   (command_select),
    .status_address   (status_address),
    .status_data      (status_data)
  );

endmodule
