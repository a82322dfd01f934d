`timescale 1ns / 1ps

// Every scan output is compared, from the cycle in which the first bit arrives, with its input stream
// delayed by the chain's length and inverted where the chain inverts.
module scan_shift_check #(
  parameter int CHAINS = 1,
  parameter int MARGIN = 256
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  int unsigned length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  logic seen [CHAINS][$];

  function automatic bit [31:0] advance(bit [31:0] state);
    return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
  endfunction

  // smallest delay and polarity that explain the last 64 samples of a chain
  function automatic string explain(int chain);
    int steps = seen[chain].size();
    for (int delay = 1; delay <= steps - 64; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        bit fits = 1;
        for (int step = steps - 64; step < steps && fits; step++)
          fits = seen[chain][step] === (sent[chain][step - delay] ^ polarity[0]);
        if (fits)
          return $sformatf("the output fits a chain of length %0d, inverted %0d", delay, polarity);
      end
    end
    return "no length and polarity fit the output";
  endfunction

  initial begin
    automatic int chains;
    automatic int unsigned longest = 0;
    automatic int steps;
    automatic int passed = 0;
    automatic int failed = 0;
    automatic bit [31:0] state [CHAINS];

    if (!$value$plusargs("scan_chains=%d", chains))
      $fatal(1, "scan shift: no +scan_chains");
    if (chains != CHAINS)
      $fatal(1, "scan shift: the plan has %0d chains and the netlist %0d", chains, CHAINS);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int value;
      if (!$value$plusargs($sformatf("scan_length_%0d=%%d", chain), length[chain]))
        $fatal(1, "scan shift: no length for chain %0d", chain);
      if (!$value$plusargs($sformatf("scan_inverted_%0d=%%d", chain), value))
        $fatal(1, "scan shift: no polarity for chain %0d", chain);
      inverted[chain] = value != 0;
      if (length[chain] > longest)
        longest = length[chain];
      state[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
    end
    steps = longest + MARGIN;

    // one sample and one new bit per cycle, between the rising edges
    for (int step = 0; step < steps; step++) begin
      if (step > 0)
        @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain].push_back(scan_out[chain]);
        sent[chain].push_back(state[chain][31]);
        scan_in[chain] = state[chain][31];
        state[chain] = advance(state[chain]);
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int mismatches = 0;
      automatic int first = -1;
      for (int step = length[chain]; step < steps; step++) begin
        if (seen[chain][step] !== (sent[chain][step - length[chain]] ^ inverted[chain])) begin
          mismatches++;
          if (first < 0)
            first = step;
        end
      end
      $display("chain %0d length %0d inverted %0d compared %0d mismatches %0d", chain, length[chain],
               inverted[chain], steps - length[chain], mismatches);
      if (mismatches == 0) begin
        passed++;
      end else begin
        failed++;
        $display("  first mismatch in cycle %0d: got %b, expected %b; %s", first, seen[chain][first],
                 sent[chain][first - length[chain]] ^ inverted[chain], explain(chain));
      end
    end

    $display("scan shift: %0d passed, %0d failed", passed, failed);
    if (failed > 0)
      $fatal(1, "scan shift: %0d of %0d chains failed", failed, CHAINS);
    $finish;
  end

endmodule
