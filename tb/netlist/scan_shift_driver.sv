// Scan shift driver and checker

module scan_shift_driver #(
  parameter int CHAINS = 4,
  parameter int MARGIN = 32
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  wire  [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 1ps;

  import scan_chain_lengths::*;

  localparam realtime PERIOD_NS = 40.0;

  int  longest;
  int  segment;
  int  cycles;
  bit [31:0] random_state;
  bit  pattern [CHAINS][];
  int  errors [CHAINS];
  int  first_error [CHAINS];
  int  failed;

  // Follow the walking one along each chain's flops
  scan_chain_probes #(.CHAINS(CHAINS)) probes (.clock(clock));

  // Step a 32-bit xorshift generator
  function automatic bit [31:0] next_random(bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  initial begin
    clock = 1'b0;
    scan_in = '0;

    if ($size(LENGTH) != CHAINS)
      $fatal(1, "SCAN ERROR: %0d chain lengths for %0d chains", $size(LENGTH), CHAINS);
    longest = 0;
    foreach (LENGTH[chain])
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    segment = longest + MARGIN;
    cycles = 2 * segment + longest;
    $display("SCAN shifting %0d chains, longest %0d, %0d cycles", CHAINS, longest, cycles);

    // Build each chain's stream: a walking one, then random bits
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      random_state = 32'h9E37_79B9 * (chain + 1) ^ SEED;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        random_state = next_random(random_state);
        if (cycle < segment)
          pattern[chain][cycle] = cycle == chain;
        else if (cycle < 2 * segment)
          pattern[chain][cycle] = random_state[0];
        else
          pattern[chain][cycle] = 1'b0;
      end
      errors[chain] = 0;
      first_error[chain] = -1;
    end

    // Shift: apply each bit after the falling edge, sample before the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 8);
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern[chain][cycle];
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= LENGTH[chain] && scan_out[chain] !== pattern[chain][cycle - LENGTH[chain]]) begin
          if (errors[chain] == 0) begin
            first_error[chain] = cycle;
            $display("SCAN chain %0d first mismatch at cycle %0d (%0.1f ns): scan_out %b, expected %b",
                     chain, cycle, $realtime, scan_out[chain], pattern[chain][cycle - LENGTH[chain]]);
          end
          errors[chain]++;
        end
      end
      #(PERIOD_NS / 8);
      clock = 1'b1;
      #(PERIOD_NS / 2);
      clock = 1'b0;
      if (cycle % 1000 == 999)
        $display("SCAN %0d of %0d cycles at %0.1f ns", cycle + 1, cycles, $realtime);
    end

    // Report each chain
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("SCAN chain %0d length %0d checked %0d PASS", chain, LENGTH[chain], cycles - LENGTH[chain]);
      else begin
        failed++;
        $display("SCAN chain %0d length %0d checked %0d FAIL %0d errors, the first at cycle %0d",
                 chain, LENGTH[chain], cycles - LENGTH[chain], errors[chain], first_error[chain]);
      end
    end
    if (failed == 0)
      $display("SCAN RESULT PASS");
    else
      $error("SCAN RESULT FAIL %0d chains", failed);
    $finish;
  end

endmodule
