// Stream ingress: input register at the pins and the first data register of the write bus.
module capbuf_ingress (
  input  logic         clk_core,
  input  logic         rst_in,
  input  logic         scan_en,

  // PINS
  input  logic         obs_valid,
  input  logic [127:0] obs_ref,
  input  logic [127:0] obs_fb,
  input  logic [63:0]  obs_ts,
  input  logic [7:0]   obs_tag,

  // BEAT AT EDGE T, ONE COPY FOR EACH GROUP OF FOUR SLOTS
  output logic [3:0]        beat_valid,
  output logic [3:0][63:0]  beat_ts,
  output logic [3:0][7:0]   beat_tag,

  // SAMPLES AT EDGE T+1
  output logic [127:0] data_ref,
  output logic [127:0] data_fb
);

  // RESET COPY
  // The unit takes the core reset through a register of its own, placed with the unit, so that
  // no reset path crosses the die in one cycle. Keep stops synthesis from merging the copies.
  logic rst;

  (* keep *)
  always_ff @(posedge clk_core)
    rst <= rst_in;

  logic         input_clock;
  logic         match_clock;
  logic         data_clock;
  logic         data_enable;   // copy of beat_valid for the data gate
  logic [127:0] beat_ref;
  logic [127:0] beat_fb;

  // INPUT REGISTER
  // The valid, timestamp and tag feed the slot match in the read cluster, and the samples stay at the pins,
  // so each side has its own gate and its own copy of the valid. The match takes four copies, each placed
  // with the four slots that it feeds, so that the timestamp reaches its compares without a buffer tree.
  // Every copy is kept: with only some of them kept, synthesis folds the others into them, and the
  // cluster's valid then came from the west edge.
  (* keep *)
  always_ff @(posedge clk_core) begin
    if (rst)
      beat_valid <= '0;
    else
      beat_valid <= {4{obs_valid}};
  end

  (* keep *)
  always_ff @(posedge clk_core) begin
    if (rst)
      data_enable <= 1'b0;
    else
      data_enable <= obs_valid;
  end

  capbuf_clock_gate u_input_gate (
    .clk         (clk_core),
    .enable      (obs_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clock)
  );

  always_ff @(posedge input_clock) begin
    beat_ref <= obs_ref;
    beat_fb <= obs_fb;
  end

  capbuf_clock_gate u_match_gate (
    .clk         (clk_core),
    .enable      (obs_valid),
    .test_enable (scan_en),
    .gated_clk   (match_clock)
  );

  (* keep *)
  always_ff @(posedge match_clock) begin
    beat_ts <= {4{obs_ts}};
    beat_tag <= {4{obs_tag}};
  end

  // DATA REGISTER
  capbuf_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    data_ref <= beat_ref;
    data_fb <= beat_fb;
  end

endmodule
