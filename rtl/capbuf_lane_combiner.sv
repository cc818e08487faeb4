// Read lane: OR of the banks' lane outputs into the lane output register at the pins.
module capbuf_lane_combiner #(
  parameter int BANKS = 8
) (
  input  logic                    clk_core,
  input  logic                    rst_in,
  input  logic                    scan_en,

  // BANK LANE REGISTERS, EDGE G+3
  input  logic [BANKS-1:0]        bank_valid,
  input  logic [BANKS-1:0][255:0] bank_data,

  // ISSUE, EDGE G
  input  logic                    issue_valid,
  input  logic                    issue_error,
  input  logic                    issue_last,
  input  logic [3:0]              issue_id,

  // PINS, EDGE G+4
  output logic                    lane_valid,
  output logic [255:0]            lane_data,
  output logic [3:0]              lane_id,
  output logic                    lane_last,
  output logic                    lane_error
);

  // RESET COPY
  // The unit takes the core reset through a register of its own, placed with the unit, so that
  // no reset path crosses the die in one cycle. Keep stops synthesis from merging the copies.
  logic rst;

  (* keep *)
  always_ff @(posedge clk_core)
    rst <= rst_in;

  localparam int DELAY = 3;
  localparam int WEST_BANKS = BANKS / 2;
  localparam int EAST_BANKS = BANKS - WEST_BANKS;

  logic [DELAY-1:0]      delayed_valid;
  logic [DELAY-1:0]      delayed_error;
  logic [DELAY-1:0]      delayed_last;
  logic [DELAY-1:0][3:0] delayed_id;
  logic                  beat_valid;     // issued beat reaches the output register
  logic                  data_beat;
  logic                  error_beat;
  logic [255:0]          data_or;
  logic                  data_clock;

  // ISSUE DELAY
  always_ff @(posedge clk_core) begin
    if (rst) begin
      delayed_valid <= '0;
      delayed_error <= '0;
      delayed_last <= '0;
      delayed_id <= '0;
    end else begin
      delayed_valid <= {delayed_valid[DELAY-2:0], issue_valid};
      delayed_error <= {delayed_error[DELAY-2:0], issue_error};
      delayed_last <= {delayed_last[DELAY-2:0], issue_last};
      delayed_id <= {delayed_id[DELAY-2:0], issue_id};
    end
  end

  assign beat_valid = delayed_valid[DELAY-1];
  assign error_beat = beat_valid & delayed_error[DELAY-1];

  // An issued data beat is served by exactly one bank, and an error beat by none.
  always @(posedge clk_core) begin
    if (!rst)
      assert (data_beat == (beat_valid && !delayed_error[DELAY-1]) && $onehot0(bank_valid));
  end

  // BANK OR
  // The OR runs as two chains along the bank row, one from each end, that meet at the output
  // register, so that an east-west cut of a strip carries one copy of the lane's 256 bits
  // (Top floorplan). The links are kit cells, because synthesis balanced a plain OR into trees
  // that gathered four banks' bits in one place, and merged kept links into 3-input gates.
  // The banks' valid bits take the same chains as bit 256; gathered by a plain OR they ran
  // across the row in one wire.
  logic [WEST_BANKS-1:0][256:0] west_chain;
  logic [EAST_BANKS-1:0][256:0] east_chain;
  logic [256:0]                 chain_or;

  assign west_chain[0] = {bank_valid[0], bank_data[0]};
  assign east_chain[0] = {bank_valid[BANKS-1], bank_data[BANKS-1]};

  for (genvar b = 1; b < WEST_BANKS; b++) begin : gen_west_chain
    capbuf_lane_link u_link (
      .chain_in  (west_chain[b-1]),
      .bank_in   ({bank_valid[b], bank_data[b]}),
      .chain_out (west_chain[b])
    );
  end

  for (genvar b = 1; b < EAST_BANKS; b++) begin : gen_east_chain
    capbuf_lane_link u_link (
      .chain_in  (east_chain[b-1]),
      .bank_in   ({bank_valid[BANKS-1-b], bank_data[BANKS-1-b]}),
      .chain_out (east_chain[b])
    );
  end

  assign chain_or = west_chain[WEST_BANKS-1] | east_chain[EAST_BANKS-1];
  assign data_or = chain_or[255:0];
  assign data_beat = chain_or[256];

  // OUTPUT REGISTER
  always_ff @(posedge clk_core) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_id <= '0;
      lane_last <= 1'b0;
      lane_error <= 1'b0;
    end else begin
      lane_valid <= data_beat | error_beat;
      lane_id <= beat_valid ? delayed_id[DELAY-1] : '0;
      lane_last <= beat_valid & delayed_last[DELAY-1];
      lane_error <= error_beat;
    end
  end

  // The data register is gated open on the edge that loads a beat and on the next one, which
  // loads zero again, so the pins are zero whenever the lane is not valid.
  capbuf_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (beat_valid | lane_valid | rst),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  // The data register takes four copies of the reset, one for each 64 bits, placed with them along the
  // pins: one copy reached the 256 flops through a chain of buffers 130 ps too slow at placement.
  logic [3:0] rst_data;

  (* keep *)
  always_ff @(posedge clk_core)
    rst_data <= {4{rst_in}};

  for (genvar g = 0; g < 4; g++) begin : g_data
    always_ff @(posedge data_clock) begin
      if (rst_data[g])
        lane_data[64 * g +: 64] <= '0;
      else
        lane_data[64 * g +: 64] <= data_or[64 * g +: 64];
    end
  end

endmodule
