// ==========================================================================
// scan_shifter.sv : pattern flush and check of every scan chain
// ==========================================================================
`timescale 1ns/1ps

module scan_shifter #(
  parameter int CHAINS = 4
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam int MAX_CYCLES = 1 << 16;

  // ------------------------------------------------------------------------
  // Chain table
  // ------------------------------------------------------------------------
  int length     [CHAINS];
  int inversions [CHAINS];

  task automatic read_chains();
    string path;
    int    file;
    int    chain;
    int    chain_length;
    int    chain_inversions;
    int    count;

    if (!$value$plusargs("chains=%s", path)) begin
      $fatal(1, "SCAN no +chains= table given");
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $fatal(1, "SCAN cannot read %s", path);
    end
    for (int c = 0; c < CHAINS; c++) begin
      length[c] = 0;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d\n", chain, chain_length, chain_inversions) == 3) begin
      length[chain]     = chain_length;
      inversions[chain] = chain_inversions;
      count++;
    end
    $fclose(file);
    for (int c = 0; c < CHAINS; c++) begin
      if (length[c] < 1 || 2 * length[c] + 16 > MAX_CYCLES) begin
        $fatal(1, "SCAN chain %0d has length %0d in %s", c, length[c], path);
      end
    end
    if (count != CHAINS) begin
      $fatal(1, "SCAN %0d chains in %s, expected %0d", count, path, CHAINS);
    end
  endtask

  // ------------------------------------------------------------------------
  // Patterns
  // ------------------------------------------------------------------------
  // A 16-bit LFSR per chain, each from its own seed, after a 0011 preamble
  bit pattern [CHAINS][MAX_CYCLES];
  bit observed [CHAINS][MAX_CYCLES];

  task automatic make_patterns(int cycles);
    logic [15:0] lfsr;
    for (int c = 0; c < CHAINS; c++) begin
      lfsr = 16'hACE1 ^ (16'h1F3D * (c + 1));
      for (int t = 0; t < cycles; t++) begin
        if (t < 4) begin
          pattern[c][t] = t[1];
        end else begin
          pattern[c][t] = lfsr[0];
          lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
        end
      end
    end
  endtask

  // Shift count at which the observed stream matches the pattern, or -1
  function automatic int observed_length(int c, int cycles, bit polarity);
    for (int lag = 1; lag < cycles - 64; lag++) begin
      int t;
      for (t = lag; t < cycles; t++) begin
        if (observed[c][t] != (pattern[c][t - lag] ^ polarity)) begin
          break;
        end
      end
      if (t == cycles) begin
        return lag;
      end
    end
    return -1;
  endfunction

  // ------------------------------------------------------------------------
  // Shift
  // ------------------------------------------------------------------------
  // After t clock edges the last flop holds the bit driven at edge
  // t - length, inverted once for every inversion on the way.
  int errors [CHAINS];
  int checked [CHAINS];
  int failed;

  initial begin
    int cycles;
    bit expected;
    bit polarity;
    int lag;
    string fit;

    scan_in = '0;
    read_chains();

    cycles = 0;
    for (int c = 0; c < CHAINS; c++) begin
      cycles = (2 * length[c] + 16 > cycles) ? 2 * length[c] + 16 : cycles;
      errors[c]  = 0;
      checked[c] = 0;
    end
    make_patterns(cycles);

    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        observed[c][t] = (scan_out[c] === 1'b1);
        if (t >= length[c]) begin
          expected = pattern[c][t - length[c]] ^ inversions[c][0];
          checked[c]++;
          if (scan_out[c] !== expected) begin
            if (errors[c] == 0) begin
              $display("SCAN chain %0d: bit %0d out as %b after %0d shifts, expected %b",
                       c, t - length[c], scan_out[c], t, expected);
            end
            errors[c]++;
          end
        end
      end
      for (int c = 0; c < CHAINS; c++) begin
        scan_in[c] = pattern[c][t];
      end
    end

    // Results
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d inversions, %0d bits out unchanged and in order",
                 c, length[c], inversions[c], checked[c]);
      end else begin
        failed++;
        polarity = inversions[c][0];
        lag = observed_length(c, cycles, polarity);
        if (lag < 0) begin
          polarity = !polarity;
          lag = observed_length(c, cycles, polarity);
        end
        if (lag < 0) begin
          fit = "matches no chain length";
        end else begin
          fit = $sformatf("fits %0d flops with %0s polarity", lag, polarity ? "odd" : "even");
        end
        $display("SCAN chain %0d: %0d of %0d bits wrong; the stream %s", c, errors[c], checked[c], fit);
      end
    end

    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS: %0d chains flushed", CHAINS);
    $finish;
  end

endmodule
