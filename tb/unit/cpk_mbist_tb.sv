// ----------------------------------------------------------------------
// cpk_mbist_tb.sv
// Unit testbench of the bank and top BIST controllers
// ----------------------------------------------------------------------

module cpk_mbist_tb;

  // Elements of 256, 512, 512, 512, 512 and 256 operations, two backgrounds
  localparam int RUN_OPERATIONS = 2 * (256 + 4 * 512 + 256);

  logic clk = 1'b0;
  logic rst_n;
  logic test_mode;
  logic bank_run;
  logic top_run;

  always #5 clk = ~clk;

  // ------------------------------------------------------------------
  // Bank controller and its eight SRAMs
  // ------------------------------------------------------------------

  logic          bank_done;
  logic          bank_fail;
  logic          bank_sel;
  logic          bank_ce;
  logic          bank_we;
  logic [7:0]    bank_addr;
  logic [127:0]  bank_wdata_wide;
  logic [31:0]   bank_wdata_narrow;
  logic [511:0]  staging_rdata;
  logic [127:0]  freelist_rdata;

  cpk_bank_mbist u_bank_mbist (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_mode         (test_mode),
    .bist_run          (bank_run),
    .bist_done         (bank_done),
    .bist_fail         (bank_fail),
    .bist_sel          (bank_sel),
    .bist_ce           (bank_ce),
    .bist_we           (bank_we),
    .bist_addr         (bank_addr),
    .bist_wdata_wide   (bank_wdata_wide),
    .bist_wdata_narrow (bank_wdata_narrow),
    .staging_rdata     (staging_rdata),
    .freelist_rdata    (freelist_rdata)
  );

  for (genvar index = 0; index < 4; index++) begin : g_staging
    cpk_sram_256x128 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (8'd0),
      .wdata      (128'd0),
      .rdata      (staging_rdata[128*index +: 128]),
      .bist_sel   (bank_sel),
      .bist_ce    (bank_ce),
      .bist_we    (bank_we),
      .bist_addr  (bank_addr),
      .bist_wdata (bank_wdata_wide)
    );
  end

  for (genvar index = 0; index < 4; index++) begin : g_freelist
    cpk_sram_256x32 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (8'd0),
      .wdata      (32'd0),
      .rdata      (freelist_rdata[32*index +: 32]),
      .bist_sel   (bank_sel),
      .bist_ce    (bank_ce),
      .bist_we    (bank_we),
      .bist_addr  (bank_addr),
      .bist_wdata (bank_wdata_narrow)
    );
  end

  // ------------------------------------------------------------------
  // Top controller and the four map SRAMs
  // ------------------------------------------------------------------

  logic          top_done;
  logic          top_fail;
  logic          top_sel;
  logic          top_ce;
  logic          top_we;
  logic [7:0]    top_addr;
  logic [127:0]  top_wdata;
  logic [511:0]  map_rdata;

  cpk_mbist u_top_mbist (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .bist_run   (top_run),
    .bist_done  (top_done),
    .bist_fail  (top_fail),
    .bist_sel   (top_sel),
    .bist_ce    (top_ce),
    .bist_we    (top_we),
    .bist_addr  (top_addr),
    .bist_wdata (top_wdata),
    .map_rdata  (map_rdata)
  );

  for (genvar index = 0; index < 4; index++) begin : g_map
    cpk_sram_256x128 u_sram (
      .clk        (clk),
      .test_mode  (test_mode),
      .ce         (1'b0),
      .we         (1'b0),
      .addr       (8'd0),
      .wdata      (128'd0),
      .rdata      (map_rdata[128*index +: 128]),
      .bist_sel   (top_sel),
      .bist_ce    (top_ce),
      .bist_we    (top_we),
      .bist_addr  (top_addr),
      .bist_wdata (top_wdata)
    );
  end

  // ------------------------------------------------------------------
  // Checks
  // ------------------------------------------------------------------

  int failures;
  int bank_sel_cycles;
  int top_sel_cycles;
  int bank_operations;
  int top_operations;

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      failures++;
      $display("%0t: FAIL %s", $time, message);
    end
  endtask

  // The select never rises without a run and counts one access a cycle
  always @(posedge clk) begin
    bank_sel_cycles += int'(bank_sel === 1'b1);
    top_sel_cycles += int'(top_sel === 1'b1);
    bank_operations += int'(bank_sel === 1'b1 && bank_ce === 1'b1);
    top_operations += int'(top_sel === 1'b1 && top_ce === 1'b1);
    if (bank_sel === 1'b1 && bank_done === 1'b1) begin
      failures++;
      $display("%0t: FAIL bank select high after done", $time);
    end
  end

  // Single stuck-at-0 cells, applied after every clock edge's write
  bit cell_fault;

  always @(negedge clk) begin
    if (cell_fault) begin
      g_staging[3].u_sram.u_macro.mem[200][77] = 1'b0;
      g_map[0].u_sram.u_macro.mem[5][0] = 1'b0;
    end
  end

  task automatic clear_counts();
    bank_sel_cycles = 0;
    top_sel_cycles = 0;
    bank_operations = 0;
    top_operations = 0;
  endtask

  task automatic pulse_runs(input bit bank, input bit top);
    bank_run <= 1'b0;
    top_run <= 1'b0;
    repeat (3) @(posedge clk);
    bank_run <= bank;
    top_run <= top;
  endtask

  task automatic wait_done(input bit bank, input bit top);
    int waited;
    waited = 0;
    repeat (3) @(posedge clk);
    while (((bank && !bank_done) || (top && !top_done)) && waited < 3 * RUN_OPERATIONS) begin
      @(posedge clk);
      waited++;
    end
    check(waited < 3 * RUN_OPERATIONS, "run did not finish");
    repeat (5) @(posedge clk);
  endtask

  // Final content after a full run is the checkerboard background
  function automatic bit background_left(input int address);
    logic [127:0] expected;
    bit           good;
    expected = {64{2'b10}} ^ {128{address[0]}};
    good = 1'b1;
    good &= g_staging[0].u_sram.u_macro.mem[address] === expected;
    good &= g_freelist[0].u_sram.u_macro.mem[address] === expected[31:0];
    good &= g_map[0].u_sram.u_macro.mem[address] === expected;
    good &= g_staging[1].u_sram.u_macro.mem[address] === expected;
    good &= g_freelist[1].u_sram.u_macro.mem[address] === expected[31:0];
    good &= g_map[1].u_sram.u_macro.mem[address] === expected;
    good &= g_staging[2].u_sram.u_macro.mem[address] === expected;
    good &= g_freelist[2].u_sram.u_macro.mem[address] === expected[31:0];
    good &= g_map[2].u_sram.u_macro.mem[address] === expected;
    good &= g_staging[3].u_sram.u_macro.mem[address] === expected;
    good &= g_freelist[3].u_sram.u_macro.mem[address] === expected[31:0];
    good &= g_map[3].u_sram.u_macro.mem[address] === expected;
    return good;
  endfunction

  initial begin
    bit content_good;

    // A request held high across reset must not start a run
    rst_n = 1'b0;
    test_mode = 1'b1;
    bank_run = 1'b1;
    top_run = 1'b1;
    clear_counts();
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    repeat (300) @(posedge clk);
    check(bank_sel_cycles == 0 && top_sel_cycles == 0, "run started from a request held across reset");
    check(!bank_done && !top_done, "done without a run");

    // No run outside test mode
    test_mode <= 1'b0;
    pulse_runs(1'b1, 1'b1);
    repeat (300) @(posedge clk);
    check(bank_sel_cycles == 0 && top_sel_cycles == 0, "run started with test mode low");

    // Good SRAMs pass
    test_mode <= 1'b1;
    clear_counts();
    pulse_runs(1'b1, 1'b1);
    wait_done(1'b1, 1'b1);
    check(bank_done && !bank_fail, "bank run on good SRAMs");
    check(top_done && !top_fail, "top run on good SRAMs");
    check(bank_operations == RUN_OPERATIONS, $sformatf("bank made %0d accesses", bank_operations));
    check(top_operations == RUN_OPERATIONS, $sformatf("top made %0d accesses", top_operations));
    content_good = 1'b1;
    for (int address = 0; address < 256; address++) begin
      content_good &= background_left(address);
    end
    check(content_good, "SRAM content after the run");
    $display("good SRAMs: bank done %b fail %b, top done %b fail %b, %0d select cycles",
             bank_done, bank_fail, top_done, top_fail, bank_sel_cycles);

    // Stuck-at-1 bit on the read port of one free-list SRAM and one map SRAM
    force g_freelist[2].u_sram.u_macro.rd_out[13] = 1'b1;
    force g_map[1].u_sram.u_macro.rd_out[100] = 1'b1;
    pulse_runs(1'b1, 1'b1);
    repeat (2) @(posedge clk);
    #1;
    check(!bank_done && !bank_fail, "start clears done and fail");
    wait_done(1'b1, 1'b1);
    check(bank_done && bank_fail, "bank run with a stuck bit must fail");
    check(top_done && top_fail, "top run with a stuck bit must fail");
    $display("stuck bit: bank done %b fail %b, top done %b fail %b", bank_done, bank_fail, top_done, top_fail);
    release g_freelist[2].u_sram.u_macro.rd_out[13];
    release g_map[1].u_sram.u_macro.rd_out[100];

    // One stuck-at-0 cell in a staging SRAM and one in a map SRAM
    cell_fault = 1'b1;
    pulse_runs(1'b1, 1'b1);
    wait_done(1'b1, 1'b1);
    check(bank_done && bank_fail, "bank run with a stuck cell must fail");
    check(top_done && top_fail, "top run with a stuck cell must fail");
    $display("stuck cell: bank done %b fail %b, top done %b fail %b", bank_done, bank_fail, top_done, top_fail);
    cell_fault = 1'b0;

    // Fail is sticky until the next start
    repeat (50) @(posedge clk);
    check(bank_fail && top_fail, "fail kept until the next start");
    pulse_runs(1'b1, 1'b1);
    wait_done(1'b1, 1'b1);
    check(bank_done && !bank_fail && top_done && !top_fail, "run after release passes");

    // Test mode falling ends a run without done
    pulse_runs(1'b1, 1'b0);
    repeat (1000) @(posedge clk);
    check(bank_sel, "bank running");
    test_mode <= 1'b0;
    repeat (5) @(posedge clk);
    check(!bank_sel && !bank_done, "abort on test mode low");
    test_mode <= 1'b1;

    // A reset in mid-run stops the controller, and the held request is ignored
    pulse_runs(1'b1, 1'b1);
    repeat (1000) @(posedge clk);
    rst_n <= 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    clear_counts();
    repeat (300) @(posedge clk);
    check(bank_sel_cycles == 0 && top_sel_cycles == 0 && !bank_done && !top_done, "no run after a reset with the request high");

    $display("%s", (failures == 0) ? "UNIT PASS" : "UNIT FAIL");
    $finish;
  end

endmodule
