// ----------------------------------------------------------------------
// mbist_census.sv
// Per-macro access counts during a BIST run
// ----------------------------------------------------------------------

package mbist_census;

  bit    counting = 1'b0;
  int    reads  [string];
  int    writes [string];
  int    unknown [string];
  string macros [$];

  function automatic void enroll(string name);
    reads[name]  = 0;
    writes[name] = 0;
    unknown[name] = 0;
    macros.push_back(name);
  endfunction

  // Every macro must see exactly the expected reads and writes; returns
  // the number of macros that did not
  function automatic int report(int expected_reads, int expected_writes);
    int failures;
    failures = 0;
    foreach (macros[index]) begin
      string name;
      name = macros[index];
      if (reads[name] != expected_reads || writes[name] != expected_writes || unknown[name] != 0) begin
        failures++;
        $display("macro %s: %0d reads, %0d writes, %0d unknown enables, expected %0d and %0d", name,
                 reads[name], writes[name], unknown[name], expected_reads, expected_writes);
      end
    end
    $display("macros %0d, each expected %0d reads and %0d writes, %0d differ", macros.size(), expected_reads,
             expected_writes, failures);
    return failures;
  endfunction

endpackage

// Bound into every SRAM model, so the count follows the macro's own pins
module mbist_macro_counter (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  string name;

  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 9);
    mbist_census::enroll(name);
  end

  always @(posedge clk) begin
    if (mbist_census::counting && $isunknown({ce_in, ce_in & we_in})) begin
      mbist_census::unknown[name]++;
    end else if (mbist_census::counting && ce_in) begin
      if (we_in) begin
        mbist_census::writes[name]++;
      end else begin
        mbist_census::reads[name]++;
      end
    end
  end

endmodule

bind fakeram_256x128 mbist_macro_counter counter (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram7_256x32 mbist_macro_counter counter (.clk(clk), .ce_in(ce_in), .we_in(we_in));
