// ----------------------------------------------------------------------
// scan_shift_driver.sv
// Shift clock, chain patterns and scan-out compare
// ----------------------------------------------------------------------

module scan_shift_driver #(
  parameter int CHAINS = 2,
  parameter int FIRST  = 0
) (
  output logic              clock,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  timeunit 1ns;
  timeprecision 10ps;

  // 100 MHz shift clock
  localparam realtime PERIOD  = 10ns;
  localparam int      HISTORY = 65536;

  int          length       [CHAINS];
  int          compared     [CHAINS];
  int          mismatches   [CHAINS];
  int          first_bad    [CHAINS];
  logic [31:0] random_state [CHAINS];
  bit          history      [CHAINS][HISTORY];

  int margin;
  int seed;
  int longest;
  int block;
  int total;
  int failures;

  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state;
    value = value ^ (value << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  // Phase 0 random, phase 1 all zeros, phase 2 all ones
  function automatic bit pattern_bit(int chain, int cycle);
    int phase;
    phase = cycle / block;
    if (phase == 0) begin
      random_state[chain] = next_state(random_state[chain]);
      return random_state[chain][0];
    end
    return phase == 2;
  endfunction

  initial begin
    $timeformat(-9, 0, " ns", 0);
    clock   = 1'b0;
    scan_in = '0;

    // Run settings
    if (!$value$plusargs("margin=%d", margin)) begin
      margin = 64;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    // Chain lengths from the layout's chain report
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length_%0d=%%d", FIRST + chain), length[chain])) begin
        $fatal(1, "no length given for chain %0d", FIRST + chain);
      end
      if (length[chain] < 1 || length[chain] >= HISTORY) begin
        $fatal(1, "chain %0d length %0d out of range", FIRST + chain, length[chain]);
      end
      longest             = length[chain] > longest ? length[chain] : longest;
      compared[chain]     = 0;
      mismatches[chain]   = 0;
      first_bad[chain]    = -1;
      random_state[chain] = (32'h9E37_79B9 * (FIRST + chain + 1)) ^ seed;
      if (random_state[chain] == 0) begin
        random_state[chain] = 1;
      end
    end
    block = longest + margin;
    total = 3 * block;

    // Shift
    for (int cycle = 0; cycle <= total; cycle++) begin
      if (cycle > 0) begin
        check_outputs(cycle - 1);
      end
      if (cycle < total) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          history[chain][cycle % HISTORY] = pattern_bit(chain, cycle);
          scan_in[chain] = history[chain][cycle % HISTORY];
        end
      end
      #(PERIOD / 2);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end

    // Results
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %6d  inverting %0d  compared %6d  mismatches %6d  first %0d",
               FIRST + chain, length[chain], length[chain] % 2, compared[chain],
               mismatches[chain], first_bad[chain]);
      if (mismatches[chain] != 0 || compared[chain] != total - length[chain] + 1) begin
        failures++;
      end
    end
    $display("shift cycles %0d, simulated time %0t", total, $time);
    if (failures != 0) begin
      $fatal(1, "SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $display("SCAN PASS");
    $finish;
  end

  // The chain inverts at every stage, since each flop feeds the next
  // from its QN
  task automatic check_outputs(int edge_count);
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (edge_count >= length[chain] - 1) begin
        expected = history[chain][(edge_count - length[chain] + 1) % HISTORY] ^ length[chain][0];
        compared[chain]++;
        if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
          if (first_bad[chain] < 0) begin
            first_bad[chain] = edge_count;
          end
        end
      end
    end
  endtask

endmodule
