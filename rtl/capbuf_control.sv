// Core side of the AHB crossing: one slot command or status read per request.
module capbuf_control (
  input  logic        clk_core,
  input  logic        rst,

  // FABRIC SIDE, HELD WHILE THE REQUEST IS RAISED
  input  logic        request,
  input  logic [1:0]  hold_op,
  input  logic [3:0]  hold_slot,
  input  logic        hold_stream,
  input  logic [7:0]  hold_tag,
  input  logic [63:0] hold_start_ts,
  input  logic [11:0] hold_length,
  input  logic [9:0]  hold_address,
  output logic        acknowledge,
  output logic [31:0] response,

  // SLOT COMMANDS
  output logic        command_valid,
  output logic [1:0]  command_op,
  output logic        command_stream,
  output logic [7:0]  command_tag,
  output logic [63:0] command_start_ts,
  output logic [11:0] command_length,
  output logic [4:0][15:0] command_select,   // slot of the command, one-hot: scoreboard, then reader pairs

  // STATUS READ
  output logic [9:0]  status_address,
  input  logic [31:0] status_data
);

  logic       request_synced;
  logic [2:0] step;           // edges since the request was taken
  logic       start;

  capbuf_sync u_request_sync (
    .clk      (clk_core),
    .rst      (rst),
    .data_in  (request),
    .data_out (request_synced)
  );

  assign start = request_synced && !acknowledge && step == 3'b000;

  // The held fields are sampled only on the edge that takes the request.
  always_ff @(posedge clk_core) begin
    if (rst) begin
      step <= '0;
      acknowledge <= 1'b0;
      command_valid <= 1'b0;
      command_op <= '0;
      command_stream <= 1'b0;
      command_tag <= '0;
      command_start_ts <= '0;
      command_length <= '0;
      status_address <= '0;
    end else begin
      step <= {step[1:0], start};
      command_valid <= start && hold_op != 2'd0;
      if (start) begin
        command_op <= hold_op;
        command_stream <= hold_stream;
        command_tag <= hold_tag;
        command_start_ts <= hold_start_ts;
        command_length <= hold_length;
        status_address <= hold_address;
      end

      if (step[2])
        acknowledge <= 1'b1;
      else if (!request_synced)
        acknowledge <= 1'b0;
    end
  end

  // SLOT SELECT
  // The slot is decoded here, into a copy for the scoreboard and one for each
  // pair of readers, so that the select reaches its loads from registers
  // rather than through a decode and a buffer tree across the cluster. Each
  // copy also forms the start term from its own copies of the step and
  // acknowledge registers, because one start term for all 80 flops missed
  // setup by 130 ps at placement. Keep stops synthesis from merging the copies.
  logic [4:0][2:0] step_copy;
  logic [4:0]      acknowledge_copy;
  logic [4:0]      start_copy;
  logic [15:0]     slot_decode;

  always_comb begin
    for (int k = 0; k < 16; k++) begin
      slot_decode[k] = hold_op != 2'd0 && hold_slot == 4'(k);
    end
    for (int c = 0; c < 5; c++) begin
      start_copy[c] = request_synced && !acknowledge_copy[c] && step_copy[c] == 3'b000;
    end
  end

  for (genvar c = 0; c < 5; c++) begin : g_copy
    (* keep *)
    always_ff @(posedge clk_core) begin
      if (rst) begin
        step_copy[c] <= '0;
        acknowledge_copy[c] <= 1'b0;
        command_select[c] <= '0;
      end else begin
        step_copy[c] <= {step_copy[c][1:0], start_copy[c]};
        command_select[c] <= slot_decode & {16{start_copy[c]}};
        if (step_copy[c][2])
          acknowledge_copy[c] <= 1'b1;
        else if (!request_synced)
          acknowledge_copy[c] <= 1'b0;
      end
    end
  end

  // RESPONSE
  // Status data follows the address two edges later. The response has no reset, because the
  // fabric side can be sampling it when a core reset arrives.
  always_ff @(posedge clk_core) begin
    if (step[2])
      response <= status_data;
  end

endmodule
