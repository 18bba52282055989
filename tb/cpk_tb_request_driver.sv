// ----------------------------------------------------------------------
// cpk_tb_request_driver.sv
// Request port driver
// ----------------------------------------------------------------------

module cpk_tb_request_driver (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,

  output logic        req_valid,
  output logic [63:0] req_data,
  input  logic        req_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  import cpk_ref_model::*;

  localparam int RESET_GRACE_EDGES = 4;

  reference_model model;

  // ====================================================================
  // Settings and state
  // ====================================================================

  int unsigned gap_pct = 0;

  logic [63:0] pending[$];
  longint      accepted;
  longint      accepted_reads;
  longint      lost;
  longint      failures;
  longint      last_accept_cycle;
  int          reset_edges;

  function automatic void fail(string message);
    failures++;
    $display("%0.1f ns CHECK FAILED request port: %s", $realtime, message);
  endfunction

  function automatic void send(logic [63:0] packet);
    pending.push_back(packet);
  endfunction

  function automatic void read_page(int page);
    send(read_packet(page));
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !req_valid;
  endfunction

  task automatic wait_idle();
    while (!idle()) begin
      @(posedge clk);
    end
  endtask

  task automatic write_register(logic [5:0] address, logic [31:0] value);
    send(register_write_packet(address, value));
    wait_idle();
  endtask

  // Returns the value, or all ones after a time-out
  task automatic read_register(logic [5:0] address, output logic [31:0] value);
    int waited;
    send(register_read_packet(address));
    wait_idle();
    waited = 0;
    while (!tb_terek_cpk.u_scoreboard.register_done && waited < 20000) begin
      @(posedge clk);
      waited++;
    end
    if (!tb_terek_cpk.u_scoreboard.register_done) begin
      fail($sformatf("no response to a read of register %h", address));
      tb_terek_cpk.finish_run();
      value = '1;
    end else begin
      value = tb_terek_cpk.u_scoreboard.register_value;
    end
    tb_terek_cpk.u_scoreboard.register_done = 0;
  endtask

  initial begin
    req_valid      = 1'b0;
    req_data       = '0;
    accepted       = 0;
    accepted_reads = 0;
    lost           = 0;
    failures       = 0;
    reset_edges    = 0;
  end

  // ====================================================================
  // Driver
  // ====================================================================

  always @(posedge clk) begin
    bit taken;

    // No transfer while in reset
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= RESET_GRACE_EDGES && req_ready) begin
        fail("req_ready high while rst_core_n is low");
      end
    end else begin
      reset_edges = 0;
    end

    taken = req_valid && req_ready;
    if (taken) begin
      if (!rst_n) begin
        lost++;
      end else begin
        if (tb_terek_cpk.u_scoreboard.register_waiting) begin
          fail($sformatf("request %h accepted while a register read waits", req_data));
        end
        accepted++;
        last_accept_cycle = cycle;
        case (req_data[63:62])
          2'd0: begin
            accepted_reads++;
            tb_terek_cpk.u_scoreboard.page_requested(int'(req_data[13:0]), cycle);
          end
          2'd1: model.register_write(req_data[61:56], req_data[31:0]);
          2'd2: tb_terek_cpk.u_scoreboard.register_requested(req_data[61:56]);
          default: ;
        endcase
      end
    end

    if (!req_valid || taken) begin
      if (pending.size() > 0 && (gap_pct == 0 || $urandom_range(99) >= gap_pct)) begin
        req_valid <= 1'b1;
        req_data  <= pending.pop_front();
      end else begin
        req_valid <= 1'b0;
      end
    end
  end

endmodule
