// Flushes every scan chain of a level's netlist and checks a random pattern through each.
`timescale 1ns/1ps

module scan_flush_tb #(
  parameter int CHAINS = 4,
  parameter int FLOPS  = 1,   // flip-flops in the netlist, the longest chain allowed
  parameter int SEED   = 1
);

  logic              clk = 1'b0;
  logic              reset_active = 1'b1;
  logic              scan_en = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  scan_flush_level u_level (
    .clk          (clk),
    .reset_active (reset_active),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // SHIFT CLOCK
  // 100 MHz, as in the shift mode's constraints.
  always #5 clk = ~clk;

  int unsigned       length [CHAINS];
  bit                found [CHAINS];
  bit                inverting [CHAINS];
  int unsigned       mismatches [CHAINS];
  int unsigned       longest;
  int unsigned       pattern_length;
  bit                pattern [CHAINS][];
  logic [CHAINS-1:0] sample;
  longint unsigned   state [CHAINS];

  // One shift cycle: the input is applied after the falling edge and the
  // output is sampled just before the rising edge, so a chain without a flop
  // shows as length 0.
  task automatic shift(input logic [CHAINS-1:0] value);
    @(negedge clk);
    scan_in = value;
    #4;
    sample = scan_out;
  endtask

  function automatic bit next_bit(int chain);
    state[chain] ^= state[chain] << 13;
    state[chain] ^= state[chain] >> 7;
    state[chain] ^= state[chain] << 17;
    return state[chain][0];
  endfunction

  initial begin
    int unsigned total;
    int          failures;
    bit          searching;
    logic [CHAINS-1:0] value;

    // RESET
    // Functional reset with scan_en low, then every later cycle shifts.
    repeat (16) shift('0);
    reset_active = 1'b0;
    repeat (4) shift('0);
    scan_en = 1'b1;

    // FLUSH
    // After FLOPS + 8 zeros every chain holds its own image of zero, so its
    // output is its inversion parity.
    repeat (FLOPS + 8) shift('0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      inverting[chain] = sample[chain];
      found[chain] = 1'b0;
      length[chain] = 0;
    end

    // SINGLE ONE
    // A one enters every chain at once and the cycle at which each output
    // leaves its flushed value is the chain's length.
    longest = 0;
    searching = 1'b1;
    for (int cycle = 0; cycle <= FLOPS + 1 && searching; cycle++) begin
      shift(cycle == 0 ? '1 : '0);
      searching = 1'b0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (!found[chain] && sample[chain] != inverting[chain]) begin
          found[chain] = 1'b1;
          length[chain] = cycle;
          longest = cycle > longest ? cycle : longest;
        end
        searching |= !found[chain];
      end
    end
    repeat (longest + 8) shift('0);

    // RANDOM PATTERN
    // Each chain gets a stream of its own, so crossed chains show too.
    pattern_length = longest + 256;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 64'h9e37_79b9_7f4a_7c15 * longint'(SEED * CHAINS + chain + 1);
      pattern[chain] = new[pattern_length];
      mismatches[chain] = 0;
    end
    for (int cycle = 0; cycle < int'(pattern_length); cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        pattern[chain][cycle] = next_bit(chain);
        value[chain] = pattern[chain][cycle];
      end
      shift(value);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int from;
        bit expected;
        from = cycle - int'(length[chain]);
        expected = inverting[chain];
        if (from >= 0) begin
          expected ^= pattern[chain][from];
        end
        if (found[chain] && sample[chain] !== expected) begin
          mismatches[chain]++;
        end
      end
    end

    // VERDICT
    total = 0;
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string verdict;
      string parity;
      if (!found[chain]) begin
        verdict = "FAIL broken, no marker within the flop count";
      end else if (length[chain] == 0) begin
        verdict = "FAIL no flop between input and output";
      end else if (length[chain] > FLOPS) begin
        verdict = "FAIL longer than the flop count";
      end else if (mismatches[chain] != 0) begin
        verdict = $sformatf("FAIL %0d of %0d pattern bits wrong", mismatches[chain], pattern_length);
      end else begin
        verdict = "PASS";
      end
      if (verdict != "PASS") begin
        failures++;
      end
      if (found[chain]) begin
        total += length[chain];
      end
      parity = inverting[chain] ? "odd" : "even";
      $display("chain %0d length %0d inversion %s %s", chain, length[chain], parity, verdict);
    end

    // Every flip-flop must stand on exactly one chain.
    if (total != FLOPS) begin
      failures++;
      $display("flops on chains %0d of %0d FAIL", total, FLOPS);
    end else begin
      $display("flops on chains %0d of %0d PASS", total, FLOPS);
    end

    $display("SCAN FLUSH %s: %0d chains, %0d failures", failures == 0 ? "PASS" : "FAIL", CHAINS, failures);
    if (failures != 0) begin
      $fatal(1, "scan flush failed");
    end
    $finish;
  end

endmodule
