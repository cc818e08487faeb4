// One write-bus stage of a stream for a group of banks.
module capbuf_write_stage #(
  parameter int BANKS_SERVED = 4
) (
  input  logic                    clk_core,
  input  logic                    rst_in,
  input  logic                    scan_en,
  input  logic [BANKS_SERVED-1:0] select_in,     // bank of the write, one-hot, 0 for none
  input  logic [7:0]              row_in,
  input  logic [127:0]            ref_in,
  input  logic [127:0]            fb_in,
  output logic [BANKS_SERVED-1:0] select_out,
  output logic [7:0]              row_out,
  output logic [127:0]            ref_out,
  output logic [127:0]            fb_out
);

  // RESET COPY
  // The unit takes the core reset through a register of its own, placed with the unit, so that
  // no reset path crosses the die in one cycle. Keep stops synthesis from merging the copies.
  logic rst;

  (* keep *)
  always_ff @(posedge clk_core)
    rst <= rst_in;

  logic data_clock;

  always_ff @(posedge clk_core) begin
    if (rst)
      select_out <= '0;
    else
      select_out <= select_in;
  end

  capbuf_clock_gate u_data_gate (
    .clk         (clk_core),
    .enable      (|select_in),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    row_out <= row_in;
    ref_out <= ref_in;
    fb_out <= fb_in;
  end

endmodule
