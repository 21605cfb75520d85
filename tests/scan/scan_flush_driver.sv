// Scan shift driver that flushes a walking 1 and a random sequence through every chain.

module scan_flush_driver #(
  parameter int CHAINS = 2
) (
  input  logic              clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out,
  output logic              done,
  output logic              passed
);

  localparam int HISTORY = 1 << 16;

  int length [CHAINS];
  int latency [CHAINS];
  int errors [CHAINS];
  logic steady [CHAINS];
  logic unsteady [CHAINS];
  logic sent [CHAINS][HISTORY];
  int longest;
  int wait_limit;
  int seed;
  int cycle;
  int faults;

  initial begin
    int flush_end;
    int walk_end;
    int random_end;
    logic bit_value;

    // EXPECTED LENGTHS
    longest = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $error("FLUSH FAIL: no +length%0d given", chain);
        length[chain] = 1;
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // A broken chain can be longer than its domain, so every wait runs past it.
    wait_limit = 4 * longest + 64;
    flush_end = wait_limit;
    walk_end = flush_end + wait_limit;
    random_end = walk_end + 2 * longest + wait_limit;
    if (random_end > HISTORY) begin
      $fatal(1, "FLUSH FAIL: chains of %0d flops exceed the history", longest);
    end

    // SHIFT SEQUENCE
    // Inputs change and outputs are sampled on the falling edge, half a period away from
    // the shift edge.
    done = 1'b0;
    passed = 1'b0;
    faults = 0;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      latency[chain] = -1;
      errors[chain] = 0;
      unsteady[chain] = 1'b0;
    end
    void'($urandom(seed));

    for (cycle = 0; cycle < random_end; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        // Last quarter of the flush: the output must have settled
        if (cycle >= flush_end - wait_limit / 4 && cycle < flush_end) begin
          if (cycle == flush_end - wait_limit / 4) begin
            steady[chain] = scan_out[chain];
          end else if (scan_out[chain] !== steady[chain]) begin
            unsteady[chain] = 1'b1;
          end
        end

        // Walking 1: first output change after the one set bit
        if (cycle > flush_end && cycle < walk_end && latency[chain] < 0) begin
          if (scan_out[chain] !== steady[chain]) begin
            latency[chain] = cycle - flush_end;
          end
        end

        // Random sequence back after the expected length, inverted on odd chains
        if (cycle >= walk_end + length[chain] && cycle < walk_end + 3 * length[chain]) begin
          if (scan_out[chain] !== (sent[chain][cycle - length[chain]] ^ length[chain][0])) begin
            if (errors[chain] == 0) begin
              $display("FLUSH chain %0d: first wrong bit %0d cycles into the random sequence", chain,
                       cycle - length[chain] - walk_end);
            end
            errors[chain]++;
          end
        end

        if (cycle == flush_end) begin
          bit_value = 1'b1;
        end else if (cycle >= walk_end) begin
          bit_value = 1'($urandom());
        end else begin
          bit_value = 1'b0;
        end
        sent[chain][cycle] = bit_value;
        scan_in[chain] = bit_value;
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic parity_good;
      parity_good = !unsteady[chain] && steady[chain] === length[chain][0];
      $display("FLUSH chain %0d: %0d scan flops, walking 1 back after %0d cycles, parity %s, %0d of %0d random bits wrong",
               chain, length[chain], latency[chain], parity_good ? "right" : "wrong", errors[chain],
               2 * length[chain]);
      if (latency[chain] < 0) begin
        $display("FLUSH FAIL: chain %0d returned no walking 1 within %0d cycles", chain, wait_limit);
        faults++;
      end else if (latency[chain] != length[chain]) begin
        $display("FLUSH FAIL: chain %0d shifts through %0d flops, the netlist has %0d", chain, latency[chain],
                 length[chain]);
        faults++;
      end
      if (!parity_good) begin
        $display("FLUSH FAIL: chain %0d settled to %b (unsteady %0b) under zeros, expected %b", chain,
                 steady[chain], unsteady[chain], length[chain][0]);
        faults++;
      end
      if (errors[chain] != 0) begin
        $display("FLUSH FAIL: chain %0d returned %0d wrong bits", chain, errors[chain]);
        faults++;
      end
    end
    passed = (faults == 0);
    done = 1'b1;
  end

endmodule
