// ----------------------------------------------------------------------
// cpk_spine_stage.sv
// Spine register stage with a gated payload
// ----------------------------------------------------------------------

// The payload loads only with a valid, so it holds stale data while every
// valid is low and the receiver must qualify it.
module cpk_spine_stage #(
  parameter int VALIDS = 1,
  parameter int WIDTH  = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic [VALIDS-1:0] valid_in,
  input  logic [WIDTH-1:0]  payload_in,
  output logic [VALIDS-1:0] valid_out,
  output logic [WIDTH-1:0]  payload_out
);

  logic gated_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_out <= '0;
    end else begin
      valid_out <= valid_in;
    end
  end

  cpk_clock_gate u_gate (
    .clk         (clk),
    .enable      (|valid_in),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    payload_out <= payload_in;
  end

endmodule
