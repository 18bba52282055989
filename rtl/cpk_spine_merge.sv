// ----------------------------------------------------------------------
// cpk_spine_merge.sv
// Registered AND-OR merge node of two bank buses
// ----------------------------------------------------------------------

// Only one side drives a beat in any cycle, so each payload is ANDed with
// its own data valid (bit 0) and the two are ORed. The other valid bits
// are flags without a payload and are ORed alone.
module cpk_spine_merge #(
  parameter int VALIDS = 1,
  parameter int WIDTH  = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [VALIDS-1:0] valid_a,
  input  logic [WIDTH-1:0]  payload_a,
  input  logic [VALIDS-1:0] valid_b,
  input  logic [WIDTH-1:0]  payload_b,
  output logic [VALIDS-1:0] valid_out,
  output logic [WIDTH-1:0]  payload_out
);

  logic             load;
  logic [WIDTH-1:0] merged;
  logic             gated_clk;

  assign load   = valid_a[0] | valid_b[0];
  assign merged = (payload_a & {WIDTH{valid_a[0]}}) | (payload_b & {WIDTH{valid_b[0]}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_a | valid_b;
    end
  end

  cpk_clock_gate u_gate (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    payload_out <= merged;
  end

endmodule
