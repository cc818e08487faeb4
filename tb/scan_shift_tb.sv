// Shifts a random pattern through every scan chain and checks each output for its chain's length and inversion.
module scan_shift_tb #(
  parameter int CHAINS = 8,
  parameter int SETTLED = 256      // cycles checked beyond the longest chain
);

  // A length is taken as measured only if it fits this many cycles of the random pattern.
  localparam int MINIMUM_CHECKS = 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int                length [CHAINS];
  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];

  scan_shift_dut dut (
    .clock    (clock),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // Both clock pins run from the tester's 10 ns clock.
  always #5 clock = !clock;

  // A chain of n scan flops shows after edge t the value that entered at edge t - n + 1, inverted when n is odd.
  function automatic bit fits(int chain, int source, int flops, bit inverted);
    logic [CHAINS-1:0] output_word;
    logic [CHAINS-1:0] input_word;
    for (int cycle = flops - 1; cycle < seen.size(); cycle++) begin
      output_word = seen[cycle];
      input_word = sent[cycle - flops + 1];
      if (output_word[chain] !== (input_word[source] ^ inverted))
        return 0;
    end
    return 1;
  endfunction

  function automatic string polarity(bit inverted);
    string name;
    name = inverted ? "inverting" : "not inverting";
    return name;
  endfunction

  initial begin
    string lengths_file;
    int file;
    int fields;
    int longest;
    int failures;
    bit measured;

    // EXPECTED LENGTHS
    if (!$value$plusargs("lengths=%s", lengths_file))
      $fatal(1, "no +lengths=FILE given");
    file = $fopen(lengths_file, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", lengths_file);
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      fields = $fscanf(file, "%d", length[chain]);
      if (fields != 1 || length[chain] < 1)
        $fatal(1, "%s gives no length for chain %0d", lengths_file, chain);
      longest = (length[chain] > longest) ? length[chain] : longest;
    end
    $fclose(file);

    // SHIFT
    // Inputs change and outputs are sampled on the falling edge.
    @(negedge clock);
    repeat (longest + SETTLED) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      sent.push_back(scan_in);
      @(posedge clock);
      @(negedge clock);
      seen.push_back(scan_out);
    end

    // CHECK
    // A failing output is searched for the input, length and inversion that it does follow.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (fits(chain, chain, length[chain], 1'(length[chain] % 2))) begin
        $display("PASS chain %0d: %0d flops, %s", chain, length[chain], polarity(1'(length[chain] % 2)));
        continue;
      end
      failures++;
      measured = 0;
      for (int offset = 0; offset < CHAINS && !measured; offset++) begin
        for (int flops = 1; flops <= seen.size() - MINIMUM_CHECKS && !measured; flops++) begin
          for (int inverted = 0; inverted < 2 && !measured; inverted++) begin
            if (fits(chain, (chain + offset) % CHAINS, flops, 1'(inverted))) begin
              $display("FAIL chain %0d: expected %0d flops, %s; the output follows scan input %0d through %0d flops, %s",
                       chain, length[chain], polarity(1'(length[chain] % 2)), (chain + offset) % CHAINS, flops,
                       polarity(1'(inverted)));
              measured = 1;
            end
          end
        end
      end
      if (!measured)
        $display("FAIL chain %0d: expected %0d flops; the output follows no scan input through 1 to %0d flops", chain,
                 length[chain], seen.size() - MINIMUM_CHECKS);
    end

    if (failures > 0)
      $fatal(1, "SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    $finish;
  end

endmodule
