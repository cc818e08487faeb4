// One link of a lane's OR chain, built from kit cells so that synthesis keeps the chain's shape.
module capbuf_lane_link (
  input  logic [256:0] chain_in,       // valid and data
  input  logic [256:0] bank_in,
  output logic [256:0] chain_out
);

  // Each link drives the wire to the next bank, about 140 um, which took 200 ps through an OR2x2.
  for (genvar i = 0; i < 257; i++) begin : gen_bit
    OR2x6_ASAP7_75t_R u_cell (
      .A (chain_in[i]),
      .B (bank_in[i]),
      .Y (chain_out[i])
    );
  end

endmodule
