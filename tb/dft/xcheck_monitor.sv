// ----------------------------------------------------------------------
// xcheck_monitor.sv
// Unknown-value counts per output
// ----------------------------------------------------------------------

module xcheck_monitor;

  int    unknown_cycles [string];
  int    first_unknown  [string];
  int    checked        [string];
  string names          [$];

  // One sample of one output; unknown is the output's $isunknown
  function automatic void sample(string name, bit unknown, int cycle);
    if (!checked.exists(name)) begin
      checked[name]        = 0;
      unknown_cycles[name] = 0;
      first_unknown[name]  = -1;
      names.push_back(name);
    end
    checked[name]++;
    if (unknown) begin
      unknown_cycles[name]++;
      if (first_unknown[name] < 0) begin
        first_unknown[name] = cycle;
      end
    end
  endfunction

  // A byte whose strobe or keep bit is 0 carries no data and may be
  // unknown, but the strobe itself may not
  function automatic bit unknown_bytes(logic [511:0] data, logic [63:0] strobe);
    for (int index = 0; index < 64; index++) begin
      if (strobe[index] !== 1'b0 && $isunknown(data[8*index +: 8])) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic int report();
    int failures;
    failures = 0;
    foreach (names[index]) begin
      if (unknown_cycles[names[index]] != 0) begin
        failures++;
        $display("%s unknown in %0d of %0d samples, first in cycle %0d", names[index],
                 unknown_cycles[names[index]], checked[names[index]], first_unknown[names[index]]);
      end
    end
    $display("%0d outputs checked, %0d with unknown values", names.size(), failures);
    return failures;
  endfunction

endmodule
