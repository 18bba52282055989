// ----------------------------------------------------------------------
// cpk_tb_read_monitor.sv
// Read stream monitor and back-pressure
// ----------------------------------------------------------------------

module cpk_tb_read_monitor (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  input  logic [511:0] tdata,
  input  logic [63:0]  tkeep,
  input  logic         tlast,
  input  logic [31:0]  tuser,
  input  logic         tvalid,
  output logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int RESET_GRACE_EDGES = 4;

  // ====================================================================
  // Settings and state
  // ====================================================================

  int unsigned stall_pct = 0;
  bit          hold      = 0;

  longint      beats_seen;
  longint      packets_seen;
  longint      failures;

  logic [511:0] packet_data[$];
  logic [63:0]  packet_keep[$];
  logic [31:0]  packet_user[$];
  longint       packet_first_cycle;

  logic         stalled;
  logic [608:0] held_beat;
  int           reset_edges;

  function automatic void fail(string message);
    failures++;
    $display("%0.1f ns CHECK FAILED read stream: %s", $realtime, message);
  endfunction

  function automatic void drop_packet();
    packet_data.delete();
    packet_keep.delete();
    packet_user.delete();
  endfunction

  initial begin
    tready       = 1'b0;
    beats_seen   = 0;
    packets_seen = 0;
    failures     = 0;
    stalled      = 0;
    reset_edges  = 0;
  end

  // ====================================================================
  // Beats
  // ====================================================================

  always @(posedge clk) begin

    // Idle in reset, and a packet cut by the reset is thrown away
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= RESET_GRACE_EDGES && tvalid) begin
        fail("m_axis_rd_tvalid high while rst_core_n is low");
      end
      drop_packet();
      stalled <= 1'b0;
    end else begin
      reset_edges = 0;

      // Stable until taken
      if (stalled && (!tvalid || {tdata, tkeep, tlast, tuser} != held_beat)) begin
        fail("beat dropped or changed before tready");
      end
      stalled   <= tvalid && !tready;
      held_beat <= {tdata, tkeep, tlast, tuser};

      if (tvalid && tready) begin
        if (packet_data.size() == 0) begin
          packet_first_cycle = cycle;
        end
        packet_data.push_back(tdata);
        packet_keep.push_back(tkeep);
        packet_user.push_back(tuser);
        beats_seen++;
        if (tlast) begin
          packets_seen++;
          tb_terek_cpk.u_scoreboard.packet(packet_data, packet_keep, packet_user, packet_first_cycle, cycle);
          drop_packet();
        end else if (packet_data.size() > 64) begin
          fail("packet longer than 64 beats without tlast");
          drop_packet();
        end
      end
    end

    tready <= !hold && (stall_pct == 0 || $urandom_range(99) >= stall_pct);
  end

endmodule
