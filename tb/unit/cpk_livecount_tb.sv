// ----------------------------------------------------------------------
// cpk_livecount_tb.sv
// Unit testbench of the live-count cache
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_livecount_tb;

  import cpk_pkg::*;
  import cpk_bank_pkg::*;

  localparam logic [1:0] BANK = 2'd1;

  int unsigned seed;
  int          error_percent;
  int          steps;
  int          delay_max;
  int          inc_percent;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic                        op_valid;
  logic [1:0]                  op_kind;
  logic [SLOT_BITS-1:0]        op_slot;
  logic                        op_ready;
  logic                        dec_valid;
  logic [SLOT_BITS-1:0]        dec_slot;
  logic                        dec_ready;
  logic                        free_valid;
  logic [SLOT_BITS-1:0]        free_slot;
  logic                        free_ready;
  logic                        read_valid;
  logic [ADDR_BITS-1:0]        read_addr;
  logic [COUNT_INDEX_BITS-1:0] read_index;
  logic                        read_ready;
  logic                        fill_valid;
  logic [COUNT_INDEX_BITS-1:0] fill_index;
  logic                        fill_error;
  logic [DATA_BITS-1:0]        fill_data;
  logic                        wb_valid;
  logic [ADDR_BITS-1:0]        wb_addr;
  logic [COUNT_INDEX_BITS-1:0] wb_index;
  logic [4:0]                  wb_lane;
  logic [COUNT_BITS-1:0]       wb_value;
  logic                        wb_ready;
  logic                        wb_response;
  logic [COUNT_INDEX_BITS-1:0] wb_response_index;
  logic                        wb_response_error;
  logic                        evt_retry;

  cpk_livecount dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .bank_id           (BANK),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_slot           (op_slot),
    .op_ready          (op_ready),
    .dec_valid         (dec_valid),
    .dec_slot          (dec_slot),
    .dec_ready         (dec_ready),
    .free_valid        (free_valid),
    .free_slot         (free_slot),
    .free_ready        (free_ready),
    .read_valid        (read_valid),
    .read_addr         (read_addr),
    .read_index        (read_index),
    .read_ready        (read_ready),
    .fill_valid        (fill_valid),
    .fill_index        (fill_index),
    .fill_error        (fill_error),
    .fill_data         (fill_data),
    .wb_valid          (wb_valid),
    .wb_addr           (wb_addr),
    .wb_index          (wb_index),
    .wb_lane           (wb_lane),
    .wb_value          (wb_value),
    .wb_ready          (wb_ready),
    .wb_response       (wb_response),
    .wb_response_index (wb_response_index),
    .wb_response_error (wb_response_error),
    .evt_retry         (evt_retry)
  );

  int     errors;
  longint cycle;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endtask

  function automatic int slot_of(input logic [ADDR_BITS-1:0] line, input logic [4:0] lane);
    slot_of = int'((line - live_count_address(BANK, '0)) >> 1) + int'(lane);
  endfunction

  // ----------------------------------------------------------------------
  // DRAM count table
  // ----------------------------------------------------------------------

  // A write-back reaches DRAM only with its OKAY, and a line fill reads
  // DRAM when it is answered, so a fill that overtook a write-back of the
  // same slot would read the old count.
  logic [15:0] dram [int];

  typedef struct {
    longint               due;
    logic [ADDR_BITS-1:0] line;
    logic [4:0]           lane;
    logic [15:0]          value;
    int                   index;
    bit                   forced;
  } write_t;

  typedef struct {
    longint               due;
    logic [ADDR_BITS-1:0] line;
    int                   index;
  } read_t;

  write_t writes[$];
  read_t  reads[$];
  int     write_errors;
  int     read_errors;
  int     retries;
  int     writebacks;
  int     fills;
  int     expected_retries;

  // Take-back case: the first write-back of hold_slot is held and fails
  typedef enum {HOLD_IDLE, HOLD_ARMED, HOLD_SENT, HOLD_ANSWERED} hold_t;

  hold_t  hold_state = HOLD_IDLE;
  int     hold_slot;
  int     hold_value;
  bit     quiet = 1'b0;

  logic allow;

  always @(posedge clk) begin
    allow <= $urandom_range(0, 3) != 0;
  end

  assign wb_ready   = allow;
  assign read_ready = allow;

  always @(posedge clk) begin
    wb_response <= 1'b0;
    fill_valid  <= 1'b0;
    if (rst_n) begin
      retries <= retries + int'(evt_retry);
      if (wb_valid && wb_ready) begin
        write_t w;
        w.due   = cycle + 2 + longint'($urandom_range(0, delay_max));
        w.line  = wb_addr;
        w.lane  = wb_lane;
        w.value = wb_value;
        w.index = int'(wb_index);
        w.forced = 1'b0;
        if (hold_state != HOLD_IDLE && slot_of(wb_addr, wb_lane) == hold_slot) begin
          if (hold_state == HOLD_ARMED) begin
            hold_state = HOLD_SENT;
            hold_value = int'(wb_value);
            w.due      = cycle + 400;
            w.forced   = 1'b1;
          end else if (int'(wb_value) >= hold_value) begin
            fail($sformatf("slot %0d written back with %0d after its decrement from %0d",
                           hold_slot, wb_value, hold_value));
          end
        end
        if (writes.size() > 0 && writes[$].due > w.due) w.due = writes[$].due;
        writes.push_back(w);
        writebacks++;
        if (wb_addr[5:0] != 6'd0) fail("write-back address not line aligned");
      end
      if (read_valid && read_ready) begin
        read_t r;
        r.due   = cycle + 2 + longint'($urandom_range(0, delay_max));
        r.line  = read_addr;
        r.index = int'(read_index);
        if (reads.size() > 0 && reads[$].due > r.due) r.due = reads[$].due;
        reads.push_back(r);
        fills++;
      end
      if (writes.size() > 0 && writes[0].due <= cycle) begin
        write_t w;
        bit     failed;
        w = writes.pop_front();
        failed = $urandom_range(0, 99) < error_percent;
        if (quiet) failed = 1'b0;
        if (w.forced) begin
          failed     = 1'b1;
          hold_state = HOLD_ANSWERED;
        end
        wb_response       <= 1'b1;
        wb_response_index <= COUNT_INDEX_BITS'(w.index);
        wb_response_error <= failed;
        if (failed) begin
          write_errors++;
        end else begin
          dram[slot_of(w.line, w.lane)] = w.value;
        end
      end
      if (reads.size() > 0 && reads[0].due <= cycle) begin
        read_t r;
        bit    failed;
        r = reads.pop_front();
        failed = $urandom_range(0, 99) < error_percent;
        if (quiet) failed = 1'b0;
        fill_valid <= 1'b1;
        fill_index <= COUNT_INDEX_BITS'(r.index);
        fill_error <= failed;
        for (int lane = 0; lane < 32; lane++) begin
          int slot;
          slot = slot_of(r.line, 5'(lane));
          fill_data[16*lane +: 16] <= dram.exists(slot) ? dram[slot] : 16'hBAD0;
        end
        if (failed) begin
          read_errors++;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Reference and stimulus
  // ----------------------------------------------------------------------

  // Each live tail is a token naming its slot; a decrement removes one.
  int  live [int];
  int  tokens[$];
  int  pool[$];
  int  open_slot;
  bit  is_open;
  int  frees;
  int  opened;

  assign free_ready = 1'b1;

  always @(posedge clk) begin
    if (rst_n && free_valid) begin
      int slot;
      slot = int'(free_slot);
      frees++;
      if (!live.exists(slot)) begin
        fail($sformatf("slot %0d freed but never used", slot));
      end else if (live[slot] != 0) begin
        fail($sformatf("slot %0d freed with %0d live tails", slot, live[slot]));
      end else if (is_open && open_slot == slot) begin
        fail($sformatf("open slot %0d freed", slot));
      end else begin
        live.delete(slot);
        pool.push_back(slot);
      end
    end
  end

  // The take-back reads the buffer through an AND-OR, which needs at most
  // one live copy of the looked-up slot
  always @(posedge clk) begin
    if (rst_n && dut.held_valid) begin
      if ($countones(dut.victim_hit) > 1) begin
        fail($sformatf("slot %0d held %0d times in the victim buffer", dut.held_slot, $countones(dut.victim_hit)));
      end
      if (dut.any_hit && dut.any_victim_hit) begin
        fail($sformatf("slot %0d both cached and in the victim buffer", dut.held_slot));
      end
    end
  end

  // Requests are driven on the falling edge and ready is looked at in the
  // middle of the cycle, so the rising edge in between is the one that
  // takes the request.
  task automatic writer_op(input logic [1:0] kind, input int slot);
    op_valid <= 1'b1;
    op_kind  <= kind;
    op_slot  <= SLOT_BITS'(slot);
    #0.1;
    while (!op_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    op_valid <= 1'b0;
  endtask

  task automatic decrement(input int slot);
    dec_valid <= 1'b1;
    dec_slot  <= SLOT_BITS'(slot);
    #0.1;
    while (!dec_ready) begin
      @(negedge clk);
      #0.1;
    end
    @(negedge clk);
    dec_valid <= 1'b0;
  endtask

  task automatic step();
    int choice;
    choice = $urandom_range(0, 99);
    if (!is_open && pool.size() != 0) begin
      int slot;
      int pick;
      pick = $urandom_range(0, pool.size() - 1);
      slot = pool[pick];
      pool.delete(pick);
      live[slot] = 0;
      open_slot = slot;
      is_open = 1'b1;
      opened++;
      writer_op(COUNT_OPEN, slot);
    end else if (is_open && (choice < inc_percent)) begin
      live[open_slot]++;
      tokens.push_back(open_slot);
      writer_op(COUNT_INCREMENT, open_slot);
    end else if (is_open && (choice < inc_percent + 12)) begin
      is_open = 1'b0;
      writer_op(COUNT_CLOSE, open_slot);
      // A closed slot without tails is freed by the cache itself
    end else if (tokens.size() > 0) begin
      int pick;
      int slot;
      pick = $urandom_range(0, tokens.size() - 1);
      slot = tokens[pick];
      tokens.delete(pick);
      live[slot]--;
      decrement(slot);
    end
    repeat ($urandom_range(0, 2)) @(negedge clk);
  endtask

  task automatic open_slot_with(input int tails, output int slot);
    slot = pool.pop_front();
    live[slot] = 0;
    open_slot = slot;
    is_open = 1'b1;
    opened++;
    writer_op(COUNT_OPEN, slot);
    repeat (tails) begin
      live[slot]++;
      tokens.push_back(slot);
      writer_op(COUNT_INCREMENT, slot);
    end
    is_open = 1'b0;
    writer_op(COUNT_CLOSE, slot);
  endtask

  task automatic release_all();
    longint stop;
    while (tokens.size() > 0) begin
      int slot;
      slot = tokens.pop_front();
      live[slot]--;
      decrement(slot);
    end
    stop = cycle + 20000;
    while ((live.num() != 0 || writes.size() != 0 || reads.size() != 0) && cycle < stop) @(posedge clk);
  endtask

  // A count is evicted, decremented while its write-back is out, and the
  // write-back then fails. The decrement must take the count back without
  // a line fill, and the failed write-back must be neither repeated nor
  // reported as a retry, because the cache holds the newer count.
  task automatic take_back_case();
    int     slot;
    int     filler;
    int     fillers;
    int     retries_before;
    int     fills_before;
    longint stop;

    quiet = 1'b1;
    repeat (200) @(negedge clk);
    retries_before = retries;
    fills_before   = fills;

    open_slot_with(3, slot);
    hold_slot  = slot;
    hold_state = HOLD_ARMED;
    fillers = 0;
    while (hold_state == HOLD_ARMED && fillers < 30 && pool.size() > 0) begin
      open_slot_with(1, filler);
      fillers++;
    end

    if (hold_state == HOLD_ARMED) begin
      fail($sformatf("take-back case: slot %0d never written back", slot));
    end else begin
      if (hold_value != 3) begin
        fail($sformatf("take-back case: slot %0d written back with %0d, expected 3", slot, hold_value));
      end
      foreach (tokens[k]) begin
        if (tokens[k] == slot) begin
          tokens.delete(k);
          break;
        end
      end
      live[slot]--;
      decrement(slot);
      repeat (4) begin
        if (pool.size() > 0) open_slot_with(1, filler);
      end
      stop = cycle + 2000;
      while (hold_state != HOLD_ANSWERED && cycle < stop) @(negedge clk);
      if (hold_state != HOLD_ANSWERED) fail("take-back case: held write-back never answered");
      repeat (100) @(negedge clk);
      if (retries != retries_before) begin
        fail($sformatf("take-back case: %0d retry pulses after the superseded write-back failed",
                       retries - retries_before));
      end
      if (fills != fills_before) begin
        fail($sformatf("take-back case: %0d line fills, the count should come from the victim buffer",
                       fills - fills_before));
      end
      $display("take-back case: slot %0d, %0d slots to evict it", slot, fillers);
    end

    hold_state = HOLD_IDLE;
    quiet = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("errors=%d", error_percent)) error_percent = 10;
    if (!$value$plusargs("steps=%d", steps)) steps = 20000;
    if (!$value$plusargs("delay=%d", delay_max)) delay_max = 60;
    if (!$value$plusargs("incs=%d", inc_percent)) inc_percent = 45;
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    op_valid = 1'b0;
    dec_valid = 1'b0;
    is_open = 1'b0;
    // A small pool makes freed slots come back soon as new tail slots
    for (int s = 0; s < 40; s++) pool.push_back(s * 7 + 3);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(negedge clk);

    for (int i = 0; i < steps; i++) begin
      step();
    end

    // Close the open slot and release every remaining tail
    if (is_open) begin
      is_open = 1'b0;
      writer_op(COUNT_CLOSE, open_slot);
    end
    release_all();

    take_back_case();
    release_all();
    repeat (100) @(posedge clk);

    if (live.num() != 0) fail($sformatf("%0d slots never freed", live.num()));
    $display("steps %0d slots opened %0d freed %0d write-backs %0d fills %0d write errors %0d read errors %0d retries %0d",
             steps, opened, frees, writebacks, fills, write_errors, read_errors, retries);
    if (errors == 0 && frees > 0 && writebacks > 0 && fills > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #5000000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
