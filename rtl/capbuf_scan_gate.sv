// Scan inputs of one bank, held low outside shift by an AND with scan_en.
module capbuf_scan_gate (
  input  logic       scan_en,
  input  logic [7:0] chain_in,     // from the top's chains once they are stitched
  output logic [7:0] bank_scan_in
);

  // Kit cells, so that synthesis keeps a gate for the stitch to feed.
  for (genvar i = 0; i < 8; i++) begin : gen_bit
    AND2x2_ASAP7_75t_R u_cell (
      .A (scan_en),
      .B (chain_in[i]),
      .Y (bank_scan_in[i])
    );
  end

endmodule
