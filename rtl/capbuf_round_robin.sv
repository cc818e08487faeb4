// Round-robin arbiter of one target over the eight readers.
module capbuf_round_robin (
  input  logic       clk_core,
  input  logic       rst,
  input  logic [7:0] request,
  output logic [7:0] grant
);

  // Readers at or after the pointer, as a mask. All zeros stands for
  // pointer 0, which gives the same grant as all ones.
  logic [7:0] upper;
  logic [7:0] upper_next;
  logic [7:0] blocked;
  (* keep *) logic [2:0] grant_pair;       // grants of readers 2p and 2p + 1
  (* keep *) logic       grant_quad;       // grants of readers 0 to 3

  // A reader yields to every request that comes before it in the order that
  // starts at the pointer. The order is formed from the pointer register
  // alone, so that each request passes one AND-OR level before the grant.
  always_comb begin
    for (int r = 0; r < 8; r++) begin
      blocked[r] = 1'b0;
      for (int q = 0; q < 8; q++) begin
        if (q < r) begin
          blocked[r] = blocked[r] | (request[q] & (upper[q] | !upper[r]));
        end else if (q > r) begin
          blocked[r] = blocked[r] | (request[q] & upper[q] & !upper[r]);
        end
      end
      grant[r] = request[r] & !blocked[r];
    end

    // The pointer moves to the reader after the granted one. Keep holds the
    // ORs of the grants as a tree.
    for (int p = 0; p < 3; p++) begin
      grant_pair[p] = grant[2 * p] | grant[2 * p + 1];
    end
    grant_quad = grant_pair[0] | grant_pair[1];
    upper_next[0] = 1'b0;
    upper_next[1] = grant[0];
    upper_next[2] = grant_pair[0];
    upper_next[3] = grant_pair[0] | grant[2];
    upper_next[4] = grant_quad;
    upper_next[5] = grant_quad | grant[4];
    upper_next[6] = grant_quad | grant_pair[2];
    upper_next[7] = grant_quad | grant_pair[2] | grant[6];
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      upper <= '0;
    end else if (|request) begin
      upper <= upper_next;
    end
  end

endmodule
