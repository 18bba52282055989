// ----------------------------------------------------------------------
// cpk_spine_pulse.sv
// Spine register stage for pulses and narrow fields
// ----------------------------------------------------------------------

module cpk_spine_pulse #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] pulse_in,
  output logic [WIDTH-1:0] pulse_out
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pulse_out <= '0;
    end else begin
      pulse_out <= pulse_in;
    end
  end

endmodule
