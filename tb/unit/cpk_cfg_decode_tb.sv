// ----------------------------------------------------------------------
// cpk_cfg_decode_tb.sv
// Unit testbench of the request port decoder
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_cfg_decode_tb;
  import cpk_pkg::*;

  // ----------------------------------------------------------------
  // Clock, reset and design
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                 rst_n;
  logic                 init_done;
  logic                 req_valid;
  logic [63:0]          req_data;
  logic                 req_ready;
  logic                 rq_valid;
  logic [PAGE_BITS-1:0] rq_page;
  logic                 rq_ready;
  logic [15:0]          flush_cycles;
  logic [3:0]           evt_commit;
  logic [3:0]           evt_abort;
  logic [3:0]           evt_read_error;
  logic [3:0]           evt_retry;
  logic                 evt_map_retry;
  logic                 evt_dropped;
  logic                 regrsp_valid;
  logic [5:0]           regrsp_addr;
  logic [31:0]          regrsp_data;
  logic                 regrsp_ready;

  cpk_cfg_decode dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .init_done      (init_done),
    .req_valid      (req_valid),
    .req_data       (req_data),
    .req_ready      (req_ready),
    .rq_valid       (rq_valid),
    .rq_page        (rq_page),
    .rq_ready       (rq_ready),
    .flush_cycles   (flush_cycles),
    .evt_commit     (evt_commit),
    .evt_abort      (evt_abort),
    .evt_read_error (evt_read_error),
    .evt_retry      (evt_retry),
    .evt_map_retry  (evt_map_retry),
    .evt_dropped    (evt_dropped),
    .regrsp_valid   (regrsp_valid),
    .regrsp_addr    (regrsp_addr),
    .regrsp_data    (regrsp_data),
    .regrsp_ready   (regrsp_ready)
  );

  int     failures = 0;
  longint cycle    = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    $display("FAIL %0d: %s", cycle, message);
    failures++;
  endfunction

  // ----------------------------------------------------------------
  // Monitors
  // ----------------------------------------------------------------

  int          pages_seen [$];
  longint      page_cycle [$];
  int          responses  = 0;
  logic [5:0]  last_addr;
  logic [31:0] last_data;
  bit          ready_random = 0;

  always @(posedge clk) begin
    if (rst_n && rq_valid && rq_ready) begin
      pages_seen.push_back(int'(rq_page));
      page_cycle.push_back(cycle);
    end
    if (rst_n && regrsp_valid && regrsp_ready) begin
      responses++;
      last_addr = regrsp_addr;
      last_data = regrsp_data;
    end
    if (ready_random) begin
      rq_ready <= ($urandom_range(99) < 50);
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  // Stimulus changes at the falling edge, where outputs are settled
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  task automatic send(logic [63:0] data);
    req_valid = 1'b1;
    req_data  = data;
    #0.1;
    while (!req_ready) begin
      step();
    end
    step();
    req_valid = 1'b0;
  endtask

  function automatic logic [63:0] page_read(int page);
    return {2'd0, 48'd0, PAGE_BITS'(page)};
  endfunction

  function automatic logic [63:0] register_write(logic [5:0] address, logic [31:0] data);
    return {2'd1, address, 24'd0, data};
  endfunction

  function automatic logic [63:0] register_read(logic [5:0] address);
    return {2'd2, address, 56'd0};
  endfunction

  task automatic read_register(logic [5:0] address, output logic [31:0] value);
    int previous;
    int limit;
    previous = responses;
    send(register_read(address));
    limit = 0;
    while (responses == previous && limit < 100) begin
      step();
      limit++;
    end
    if (responses == previous) begin
      fail($sformatf("no response to the read of register %h", address));
    end else if (last_addr != address) begin
      fail($sformatf("response carries address %h, expected %h", last_addr, address));
    end
    value = last_data;
  endtask

  task automatic expect_register(logic [5:0] address, logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) begin
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
    end
  endtask

  // ----------------------------------------------------------------
  // Event sources
  // ----------------------------------------------------------------

  bit          events_on = 0;
  bit          counter_hold = 0;
  int unsigned count [5];

  always @(posedge clk) begin
    if (events_on) begin
      evt_commit     <= 4'($urandom());
      evt_abort      <= 4'($urandom());
      evt_read_error <= 4'($urandom());
      evt_retry      <= 4'($urandom());
      evt_map_retry  <= 1'($urandom());
      evt_dropped    <= 1'($urandom());
    end else begin
      evt_commit     <= '0;
      evt_abort      <= '0;
      evt_read_error <= '0;
      evt_retry      <= '0;
      evt_map_retry  <= 1'b0;
      evt_dropped    <= 1'b0;
    end
    count[0] += $countones(evt_commit);
    count[1] += $countones(evt_abort);
    count[2] += int'(evt_dropped);
    count[3] += $countones(evt_read_error);
    count[4] += $countones(evt_retry) + int'(evt_map_retry);
  end

  // Every cycle a counter must move by exactly its registered events
  logic [31:0] counter_expected [5];
  bit          counter_known = 0;
  int          counter_errors = 0;

  always @(posedge clk) begin
    if (rst_n && counter_known) begin
      for (int index = 0; index < 5; index++) begin
        if (dut.counter[index] !== counter_expected[index] && counter_errors < 5) begin
          fail($sformatf("counter %0d is %h, expected %h", index, dut.counter[index], counter_expected[index]));
          counter_errors++;
        end
      end
    end
    for (int index = 0; index < 5; index++) begin
      counter_expected[index] <= dut.counter_clear[index] ? 32'(dut.increment[index]) :
                                 dut.counter[index] + 32'(dut.increment[index]);
    end
    counter_known <= rst_n && !counter_hold;
  end

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  initial begin
    logic [31:0] value;
    int          accepted;
    int          wait_cycles;
    longint      accept_cycle;

    rst_n        = 1'b0;
    init_done    = 1'b0;
    req_valid    = 1'b0;
    req_data     = '0;
    rq_ready     = 1'b1;
    regrsp_ready = 1'b1;
    step(5);
    if (req_ready) begin
      fail("req_ready high in reset");
    end
    rst_n = 1'b1;
    step(5);
    if (req_ready) begin
      fail("req_ready high previous init_done");
    end
    init_done = 1'b1;
    step();
    if (!req_ready) begin
      fail("req_ready low after init_done");
    end

    // Reset values and identification
    expect_register(REG_ID, ID_VALUE);
    expect_register(REG_FLUSH_CYCLES, 32'd512);
    expect_register(REG_SCRATCH, 32'd0);
    expect_register(REG_STATUS, 32'd1);
    for (int address = 8; address <= 12; address++) begin
      expect_register(6'(address), 32'd0);
    end
    if (flush_cycles != 16'd512) begin
      fail("flush_cycles output not 512 after reset");
    end

    // Writable registers
    send(register_write(REG_SCRATCH, 32'hDEAD_BEEF));
    expect_register(REG_SCRATCH, 32'hDEAD_BEEF);
    send(register_write(REG_FLUSH_CYCLES, 32'hABCD_0064));
    expect_register(REG_FLUSH_CYCLES, 32'h0000_0064);
    if (flush_cycles != 16'd100) begin
      fail("flush_cycles output does not follow the register");
    end
    send(register_write(REG_FLUSH_CYCLES, 32'd0));
    expect_register(REG_FLUSH_CYCLES, 32'd0);
    if (flush_cycles != 16'd1) begin
      fail("flush_cycles of zero is not driven as one");
    end
    send(register_write(REG_ID, 32'h1234_5678));
    expect_register(REG_ID, ID_VALUE);
    send(register_write(6'h03, 32'h1234_5678));
    expect_register(6'h03, 32'd0);
    expect_register(6'h3F, 32'd0);
    expect_register(REG_COUNTER_CLEAR, 32'd0);
    init_done = 1'b0;
    step();
    init_done = 1'b1;
    expect_register(REG_STATUS, 32'd1);
    $display("registers: reset values, writes and read-only addresses checked");

    // Page reads pass at one per cycle, one cycle after acceptance
    pages_seen.delete();
    page_cycle.delete();
    req_valid = 1'b1;
    req_data  = page_read(1234);
    if (!req_ready) begin
      fail("page read not accepted");
    end
    accept_cycle = cycle;
    step();
    for (int page = 0; page < 20; page++) begin
      req_data = page_read(page * 97);
      if (!req_ready) begin
        fail("back-to-back page reads stalled");
      end
      step();
    end
    req_valid = 1'b0;
    step(5);
    if (pages_seen.size() != 21 || pages_seen[0] != 1234) begin
      fail("page reads lost");
    end else begin
      if (page_cycle[0] != accept_cycle + 1) begin
        fail($sformatf("rq_valid %0d cycles after acceptance", page_cycle[0] - accept_cycle));
      end
      for (int page = 0; page < 20; page++) begin
        if (pages_seen[page + 1] != page * 97) begin
          fail("page read order or value wrong");
        end
      end
    end

    // Back-pressure, reserved packets and register accesses in between
    pages_seen.delete();
    ready_random = 1;
    for (int packet = 0; packet < 200; packet++) begin
      case (packet % 5)
        0, 1, 2: send(page_read(packet));
        3:       send({2'd3, 62'h3FFF_FFFF_FFFF_FFFF});
        default: send(register_write(REG_SCRATCH, 32'(packet)));
      endcase
    end
    step(50);
    ready_random = 0;
    rq_ready     = 1'b1;
    step(2);
    if (pages_seen.size() != 120) begin
      fail($sformatf("%0d of 120 page reads came out", pages_seen.size()));
    end else begin
      accepted = 0;
      for (int packet = 0; packet < 200; packet++) begin
        if (packet % 5 < 3) begin
          if (pages_seen[accepted] != packet) begin
            fail("page read order wrong under back-pressure");
          end
          accepted++;
        end
      end
    end
    expect_register(REG_SCRATCH, 32'd199);
    $display("page reads: order kept under back-pressure, reserved packets dropped");

    // One register read outstanding
    regrsp_ready = 1'b0;
    send(register_read(REG_ID));
    step();
    if (!regrsp_valid) begin
      fail("register response not raised");
    end
    wait_cycles = 0;
    for (int hold = 0; hold < 20; hold++) begin
      if (req_ready) begin
        fail("req_ready high while a register response waits");
        break;
      end
      step();
      wait_cycles++;
    end
    regrsp_ready = 1'b1;
    step();
    if (regrsp_valid) begin
      fail("register response held after it was taken");
    end
    step();
    if (!req_ready) begin
      fail("req_ready stays low after the response was taken");
    end
    $display("register read: req_ready low for the %0d cycles its response waited", wait_cycles);

    // Counters
    for (int index = 0; index < 5; index++) begin
      count[index] = 0;
    end
    send(register_write(REG_COUNTER_CLEAR, 32'h1F));
    step(3);
    for (int index = 0; index < 5; index++) begin
      count[index] = 0;
    end
    events_on = 1;
    step(300);
    events_on = 0;
    step(4);
    for (int index = 0; index < 5; index++) begin
      expect_register(6'(8 + index), count[index]);
    end
    send(register_write(REG_COUNTER_CLEAR, 32'h0000_0005));
    expect_register(REG_PAGES_COMMITTED, 32'd0);
    expect_register(REG_WRITE_ABORTS, count[1]);
    expect_register(REG_PAGES_DROPPED, 32'd0);
    expect_register(REG_READ_ERRORS, count[3]);
    expect_register(REG_META_RETRIES, count[4]);
    $display("counters: %0d commits, %0d aborts, %0d drops, %0d read errors, %0d retries counted",
             count[0], count[1], count[2], count[3], count[4]);

    // Counters wrap at 32 bits
    counter_hold = 1;
    step(2);
    dut.g_counter[4].high  = 16'hFFFF;
    dut.g_counter[4].low   = 16'hFFF0;
    dut.g_counter[4].carry = 1'b0;
    dut.g_counter[0].high  = 16'h0001;
    dut.g_counter[0].low   = 16'hFFF0;
    dut.g_counter[0].carry = 1'b0;
    count[0] = 0;
    count[4] = 0;
    step(1);
    counter_hold = 0;
    events_on = 1;
    step(20);
    events_on = 0;
    step(4);
    if (count[4] <= 16) begin
      fail("too few events to wrap the counter");
    end
    expect_register(REG_META_RETRIES, 32'hFFFF_FFF0 + count[4]);
    expect_register(REG_PAGES_COMMITTED, 32'h0001_FFF0 + count[0]);
    $display("counters: META_RETRIES wrapped to %0d", 32'hFFFF_FFF0 + count[4]);

    // Reset drops the port and restores the registers
    rst_n = 1'b0;
    step(3);
    if (req_ready || rq_valid || regrsp_valid) begin
      fail("port active in reset");
    end
    rst_n = 1'b1;
    step(2);
    expect_register(REG_SCRATCH, 32'd0);
    expect_register(REG_META_RETRIES, 32'd0);
    expect_register(REG_FLUSH_CYCLES, 32'd512);

    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d failures)", failures);
    end
    $finish;
  end

  initial begin
    #1000000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
