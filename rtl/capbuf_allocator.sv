// Read allocator: one grant per bank and stream each cycle, after the stream's write.
module capbuf_allocator #(
  parameter int BANKS = 8
) (
  input  logic                          clk_core,
  input  logic                          rst_in,

  // WRITE SCHEDULE, the beat of ingress edge G - 3 during the cycle before G - 1
  input  logic [1:0]                    write_valid,
  input  logic [1:0][2:0]               write_bank,
  output logic [BANKS-1:0][1:0]         written_target,

  // READERS
  input  logic [7:0][BANKS-1:0][1:0]    ask_advance,
  input  logic [7:0][BANKS-1:0][1:0]    ask_hold,
  input  logic [7:0]                    credit_advance,
  input  logic [7:0]                    credit_hold,
  input  logic [7:0][7:0]               beat_row,
  output logic [7:0]                    granted,

  // GRANT REGISTER
  output logic [BANKS-1:0][1:0]         read_valid,
  output logic [BANKS-1:0][1:0][7:0]    read_row,
  output logic [BANKS-1:0][1:0][2:0]    read_lane
);

  // RESET COPY
  // The unit takes the core reset through a register of its own, placed with the unit, so that
  // no reset path crosses the die in one cycle. Keep stops synthesis from merging the copies.
  logic rst;

  (* keep *)
  always_ff @(posedge clk_core)
    rst <= rst_in;

  // REQUEST SELECT
  // Each reader registers its request and its credit check for both outcomes
  // of the last grant, and a copy of that grant, registered here beside the
  // arbiters, picks one. The grant loop therefore stays inside the allocator,
  // and only the grant goes back to the reader. The copy is held in both
  // polarities for each half of the targets, so that it drives eight selects
  // without an inverter. Keep stops synthesis from merging the copies with
  // each other and with the reader's own.
  logic [1:0][7:0] step;                 // [half of the targets][reader]
  logic [1:0][7:0] stay;                 // inverse of step

  for (genvar h = 0; h < 2; h++) begin : g_half
    for (genvar r = 0; r < 8; r++) begin : g_step
      (* keep *)
      always_ff @(posedge clk_core) begin
        if (rst) begin
          step[h][r] <= 1'b0;
          stay[h][r] <= 1'b1;
        end else begin
          step[h][r] <= granted[r];
          stay[h][r] <= !granted[r];
        end
      end
    end
  end

  // TARGET ARBITERS
  // Targets written at the grant edge get no request: the sequencers fold
  // the write schedule into their early check.
  logic [BANKS-1:0][1:0][7:0] grant;
  logic [BANKS-1:0][1:0][7:0] grant_row;
  logic [BANKS-1:0][1:0][2:0] grant_lane;
  logic [2*BANKS-1:0][7:0]    grant_by_target;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    for (genvar s = 0; s < 2; s++) begin : g_stream
      logic [7:0] request;

      assign written_target[b][s] = write_valid[s] && write_bank[s] == 3'(b);

      for (genvar r = 0; r < 8; r++) begin : g_reader
        assign request[r] = (step[b * 2 / BANKS][r] && ask_advance[r][b][s] && credit_advance[r])
                            || (stay[b * 2 / BANKS][r] && ask_hold[r][b][s] && credit_hold[r]);
      end

      capbuf_round_robin u_arbiter (
        .clk_core (clk_core),
        .rst      (rst),
        .request  (request),
        .grant    (grant[b][s])
      );

      assign grant_by_target[2 * b + s] = grant[b][s];

      always_comb begin
        grant_row[b][s] = '0;
        grant_lane[b][s] = '0;
        for (int r = 0; r < 8; r++) begin
          grant_row[b][s] = grant_row[b][s] | ({8{grant[b][s][r]}} & beat_row[r]);
          grant_lane[b][s] = grant_lane[b][s] | ({3{grant[b][s][r]}} & 3'(r));
        end
      end

      // GRANT REGISTER
      // Row and lane are zero without a grant, so they need no reset of their own.
      always_ff @(posedge clk_core) begin
        if (rst) begin
          read_valid[b][s] <= 1'b0;
        end else begin
          read_valid[b][s] <= |grant[b][s];
        end
      end

      always_ff @(posedge clk_core) begin
        read_row[b][s] <= grant_row[b][s];
        read_lane[b][s] <= grant_lane[b][s];
      end
    end
  end

  // A reader asks one target at most, so its grant is the OR of its grants
  // over the targets, built as two levels. Keep holds the first level, which
  // synthesis would otherwise fold into a chain.
  (* keep *) logic [3:0][7:0] granted_part;

  always_comb begin
    granted_part = '0;
    for (int t = 0; t < 2 * BANKS; t++) begin
      granted_part[t % 4] = granted_part[t % 4] | grant_by_target[t];
    end
    granted = granted_part[0] | granted_part[1] | granted_part[2] | granted_part[3];
  end

endmodule
