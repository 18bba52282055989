// ----------------------------------------------------------------------
// cpk_allocator_tb.sv
// Unit testbench of the slot allocator
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_allocator_tb;

  import cpk_pkg::*;

  localparam int ENTRIES = 32;
  localparam int INDEX_BITS = $clog2(ENTRIES);
  localparam logic [1:0] BANK = 2'd1;

  int unsigned seed;
  int          error_percent;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic                    page_pending;
  logic [LEN_BITS-1:0]     page_len;
  logic [INDEX_BITS-1:0]   page_index;
  logic                    page_done;
  logic [4*SLOT_BITS-1:0]  page_slots;
  logic                    writer_valid;
  logic [INDEX_BITS-1:0]   writer_index;
  logic [LEN_BITS-1:0]     writer_len;
  logic [4*SLOT_BITS-1:0]  writer_slots;
  logic                    writer_take;
  logic                    spare_valid;
  logic [SLOT_BITS-1:0]    spare_slot;
  logic                    spare_take;
  logic                    count_free_valid;
  logic [SLOT_BITS-1:0]    count_free_slot;
  logic                    count_free_ready;
  logic                    free_valid;
  logic [1:0]              free_class;
  logic [SLOT_BITS-1:0]    free_slot;
  logic                    free_ready;
  logic                    spill_valid;
  logic [ADDR_BITS-1:0]    spill_addr;
  logic [1:0]              spill_class;
  logic [16*SLOT_BITS-1:0] spill_words;
  logic                    spill_ready;
  logic                    spill_sent;
  logic                    spill_response;
  logic                    spill_error;
  logic                    fill_read_valid;
  logic [ADDR_BITS-1:0]    fill_read_addr;
  logic                    fill_read_ready;
  logic                    fill_response;
  logic                    fill_error;
  logic [DATA_BITS-1:0]    fill_data;
  logic                    evt_retry;
  logic [127:0]            bist_rdata;

  cpk_allocator #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .bank_id          (BANK),
    .page_pending     (page_pending),
    .page_len         (page_len),
    .page_index       (page_index),
    .page_done        (page_done),
    .page_slots       (page_slots),
    .writer_valid     (writer_valid),
    .writer_index     (writer_index),
    .writer_len       (writer_len),
    .writer_slots     (writer_slots),
    .writer_take      (writer_take),
    .spare_valid      (spare_valid),
    .spare_slot       (spare_slot),
    .spare_take       (spare_take),
    .count_free_valid (count_free_valid),
    .count_free_slot  (count_free_slot),
    .count_free_ready (count_free_ready),
    .free_valid       (free_valid),
    .free_class       (free_class),
    .free_slot        (free_slot),
    .free_ready       (free_ready),
    .spill_valid      (spill_valid),
    .spill_addr       (spill_addr),
    .spill_class      (spill_class),
    .spill_words      (spill_words),
    .spill_ready      (spill_ready),
    .spill_sent       (spill_sent),
    .spill_response   (spill_response),
    .spill_error      (spill_error),
    .fill_read_valid  (fill_read_valid),
    .fill_read_addr   (fill_read_addr),
    .fill_read_ready  (fill_read_ready),
    .fill_response    (fill_response),
    .fill_error       (fill_error),
    .fill_data        (fill_data),
    .evt_retry        (evt_retry),
    .bist_sel         (1'b0),
    .bist_ce          (1'b0),
    .bist_we          (1'b0),
    .bist_addr        (8'd0),
    .bist_wdata       (32'd0),
    .bist_rdata       (bist_rdata)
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

  // ----------------------------------------------------------------------
  // Pages
  // ----------------------------------------------------------------------

  int lens [ENTRIES];
  int pending;
  int next_accept;
  int accept_budget;
  int take_percent;
  int force_len;

  assign page_pending = pending != 0;
  assign page_len     = LEN_BITS'(lens[page_index]);

  // Slots handed out and not yet returned, per class
  bit held [4][int];
  int handed;
  int returned;
  int pages_allocated;
  int retries;

  task automatic hand_out(input int class_index, input int slot);
    if (slot >= ((class_index == 0) ? 16384 : 8192)) begin
      fail($sformatf("class %0d slot %0d beyond the class", class_index, slot));
    end
    if (held[class_index].exists(slot)) begin
      fail($sformatf("class %0d slot %0d handed out twice", class_index, slot));
    end
    held[class_index][slot] = 1'b1;
    handed++;
  endtask

  // Slots waiting in the testbench to be freed again
  typedef struct {
    int class_index;
    int slot;
  } freed_t;

  freed_t to_free[$];
  int     free_percent;

  always @(posedge clk) begin
    if (!rst_n) begin
      pending     <= 0;
      next_accept <= 0;
    end else begin
      int accepted;
      accepted = 0;
      if (accept_budget > 0 && pending < ENTRIES && $urandom_range(0, 3) != 0) begin
        int len;
        case ($urandom_range(0, 4))
          0:       len = 4096;
          1:       len = 512 * $urandom_range(1, 7);
          default: len = $urandom_range(1, 4096);
        endcase
        lens[next_accept] = (force_len != 0) ? force_len : len;
        next_accept <= (next_accept + 1) % ENTRIES;
        accept_budget--;
        accepted = 1;
      end
      pending <= pending + accepted - int'(page_done);
      retries <= retries + int'(evt_retry);
    end
  end

  // Slots of finished pages, checked against their classes
  always @(posedge clk) begin
    if (rst_n && page_done) begin
      logic [3:0] classes;
      classes = cpk_bank_pkg::body_classes(LEN_BITS'(lens[page_index]));
      for (int c = 0; c < 4; c++) begin
        int slot;
        slot = int'(page_slots[SLOT_BITS*c +: SLOT_BITS]);
        if (classes[c]) begin
          hand_out(c, slot);
          to_free.push_back('{c, slot});
        end else if (slot != 0) begin
          fail("unused class slot field not zero");
        end
      end
      pages_allocated++;
    end
  end

  // Random readiness is drawn once a cycle
  logic take_allow;
  logic spare_allow;
  logic spill_allow;
  logic fill_allow;

  always @(posedge clk) begin
    take_allow  <= $urandom_range(0, 99) < take_percent;
    spare_allow <= $urandom_range(0, 99) < take_percent / 4;
    spill_allow <= $urandom_range(0, 2) != 0;
    fill_allow  <= $urandom_range(0, 2) != 0;
  end

  assign writer_take = writer_valid && take_allow;
  assign spare_take  = spare_valid && spare_allow;

  always @(posedge clk) begin
    if (rst_n && spare_take) begin
      hand_out(0, int'(spare_slot));
      to_free.push_back('{0, int'(spare_slot)});
    end
  end

  // Frees through both ports
  always @(posedge clk) begin
    if (!rst_n) begin
      free_valid       <= 1'b0;
      count_free_valid <= 1'b0;
    end else begin
      if (free_valid && free_ready) begin
        held[free_class].delete(int'(free_slot));
        returned++;
        free_valid <= 1'b0;
      end
      if (count_free_valid && count_free_ready) begin
        held[0].delete(int'(count_free_slot));
        returned++;
        count_free_valid <= 1'b0;
      end
      if ((!free_valid || free_ready) && to_free.size() > 0 && $urandom_range(0, 99) < free_percent) begin
        int pick;
        freed_t item;
        pick = $urandom_range(0, to_free.size() - 1);
        item = to_free[pick];
        to_free.delete(pick);
        if (item.class_index == 0 && $urandom_range(0, 1) == 0 && (!count_free_valid || count_free_ready)) begin
          count_free_valid <= 1'b1;
          count_free_slot  <= SLOT_BITS'(item.slot);
        end else begin
          free_valid <= 1'b1;
          free_class <= 2'(item.class_index);
          free_slot  <= SLOT_BITS'(item.slot);
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Spill and fill memory
  // ----------------------------------------------------------------------

  logic [511:0] memory [longint];
  int           spill_stage;
  int           spill_timer;
  logic [ADDR_BITS-1:0] spill_target;
  int           fill_timer;
  logic [ADDR_BITS-1:0] fill_target;
  bit           fill_busy;
  int           spills_done;
  int           fills_done;
  int           deepest_class0;

  always @(posedge clk) begin
    if (!rst_n) begin
      deepest_class0 <= 0;
    end else if (int'(dut.g_class[0].u_list.stack_depth) > deepest_class0) begin
      deepest_class0 <= int'(dut.g_class[0].u_list.stack_depth);
    end
  end

  assign spill_ready     = spill_allow;
  assign fill_read_ready = fill_allow;

  always @(posedge clk) begin
    spill_sent     <= 1'b0;
    spill_response <= 1'b0;
    spill_error    <= 1'b0;
    fill_response  <= 1'b0;
    fill_error     <= 1'b0;
    if (!rst_n) begin
      spill_stage <= 0;
      fill_busy   <= 1'b0;
    end else begin
      case (spill_stage)
        0: begin
          if (spill_valid && spill_ready) begin
            spill_target <= spill_addr;
            spill_timer  <= $urandom_range(1, 20);
            spill_stage  <= 1;
          end
        end
        1: begin
          if (spill_timer == 0) begin
            logic [511:0] line;
            for (int w = 0; w < 16; w++) begin
              line[32*w +: 32] = 32'(spill_words[SLOT_BITS*w +: SLOT_BITS]);
            end
            spill_sent  <= 1'b1;
            spill_timer <= $urandom_range(5, 60);
            spill_stage <= 2;
            memory[longint'(spill_target >> 6)] = line;
          end else begin
            spill_timer <= spill_timer - 1;
          end
        end
        default: begin
          if (spill_timer == 0) begin
            spill_response <= 1'b1;
            spill_error    <= $urandom_range(0, 99) < error_percent;
            spill_stage    <= 0;
            spills_done++;
          end else begin
            spill_timer <= spill_timer - 1;
          end
        end
      endcase

      if (!fill_busy && fill_read_valid && fill_read_ready) begin
        fill_busy   <= 1'b1;
        fill_target <= fill_read_addr;
        fill_timer  <= $urandom_range(5, 60);
      end else if (fill_busy) begin
        if (fill_timer == 0) begin
          fill_busy     <= 1'b0;
          fill_response <= 1'b1;
          fill_error    <= $urandom_range(0, 99) < error_percent;
          fill_data     <= memory.exists(longint'(fill_target >> 6)) ? memory[longint'(fill_target >> 6)] : '1;
          fills_done++;
          if (!memory.exists(longint'(fill_target >> 6))) begin
            fail($sformatf("fill of a stack beat never written at %h", fill_target));
          end
        end else begin
          fill_timer <= fill_timer - 1;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Pick and pop timing
  // ----------------------------------------------------------------------

  int pick_cycles;
  int stalled_picks;

  always @(posedge clk) begin
    if (rst_n) begin
      logic [1:0] want;
      logic [3:0] remaining;
      remaining = dut.remaining;
      want = remaining[3] ? 2'd3 : remaining[2] ? 2'd2 : remaining[1] ? 2'd1 : 2'd0;
      // A page that can pick must pick, and only its highest class
      if (dut.page_active && remaining != 0 && dut.head_valid[want]) begin
        if (!dut.pop[want]) fail("pick skipped with a valid head");
        pick_cycles++;
      end else if (dut.page_active && remaining != 0) begin
        stalled_picks++;
      end
      for (int c = 0; c < 4; c++) begin
        if (dut.pop[c] && !dut.head_valid[c]) fail("pop of an empty head");
      end
      if ($countones(dut.pop[3:1]) > 1) fail("two body classes popped in one cycle");
    end
  end

  // The head is refilled in the cycle after a pop whenever its buffer holds a slot
  logic [3:0] pop_seen;
  logic [3:0] buffer_had;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (pop_seen[c] && buffer_had[c] && !dut.head_valid[c]) begin
          fail($sformatf("class %0d head not refilled after a pop", c));
        end
      end
    end
    pop_seen[0]   <= dut.pop[0];
    pop_seen[1]   <= dut.pop[1];
    pop_seen[2]   <= dut.pop[2];
    pop_seen[3]   <= dut.pop[3];
    buffer_had[0] <= dut.g_class[0].u_list.prefetch_count != 0;
    buffer_had[1] <= dut.g_class[1].u_list.prefetch_count != 0;
    buffer_had[2] <= dut.g_class[2].u_list.prefetch_count != 0;
    buffer_had[3] <= dut.g_class[3].u_list.prefetch_count != 0;
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  task automatic run_until_idle(input int limit);
    longint stop;
    stop = cycle + limit;
    while ((accept_budget > 0 || pending != 0) && cycle < stop) @(posedge clk);
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("errors=%d", error_percent)) error_percent = 5;
    void'($urandom(seed));
    errors = 0;
    cycle = 0;
    rst_n = 1'b0;
    accept_budget = 0;
    take_percent = 100;
    free_percent = 0;
    force_len = 0;
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk);

    // Phase 1: back-to-back pages with free heads, every pick one cycle apart
    begin
      int stalled_before;
      stalled_before = stalled_picks;
      accept_budget = 400;
      run_until_idle(20000);
      $display("phase 1: %0d pages, %0d picks, %0d stalled pick cycles", pages_allocated, pick_cycles,
               stalled_picks - stalled_before);
      if (stalled_picks != stalled_before) fail("a pick waited for its head with free slots available");
    end

    // Phase 2: churn with frees, spills and fills
    free_percent = 60;
    take_percent = 70;
    accept_budget = 3000;
    run_until_idle(400000);
    while (to_free.size() > 0) @(posedge clk);
    repeat (200) @(posedge clk);
    $display("phase 2: %0d pages, spills %0d fills %0d retries %0d", pages_allocated, spills_done, fills_done, retries);

    // Phase 3: exhaust class 3, then free one slot and see allocation resume
    free_percent = 0;
    take_percent = 100;
    force_len = 4096;
    begin
      int stalled_before;
      longint stop;
      stalled_before = pages_allocated;
      accept_budget = 9000;
      stop = cycle + 200000;
      while (held[3].num() < 8192 && cycle < stop) @(posedge clk);
      repeat (2000) @(posedge clk);
      if (held[3].num() != 8192) fail($sformatf("class 3 ran out at %0d slots", held[3].num()));
      if (dut.head_valid[3]) fail("class 3 head valid after exhaustion");
      if (pending == 0) fail("no page waiting on the exhausted class");
      $display("phase 3: class 3 exhausted with %0d slots held, %0d pages waiting", held[3].num(), pending);
      // Free one slot: exactly one more page completes
      begin
        int done_before;
        freed_t item;
        done_before = pages_allocated;
        item = to_free.pop_front();
        while (item.class_index != 3) item = to_free.pop_front();
        @(posedge clk);
        free_valid <= 1'b1;
        free_class <= 2'd3;
        free_slot  <= SLOT_BITS'(item.slot);
        repeat (200) @(posedge clk);
        if (pages_allocated != done_before + 1) fail("allocation did not resume after a free");
      end
      accept_budget = 0;
    end

    // Phase 4: exhaust class 0, return all of its slots so that its list
    // spills past 512 beats, then take every slot again
    begin
      longint stop;
      stop = cycle + 300000;
      free_percent = 100;
      while ((pending != 0 || to_free.size() > 0 || free_valid || count_free_valid) && cycle < stop) begin
        @(posedge clk);
      end
      repeat (200) @(posedge clk);
      free_percent  = 0;
      force_len     = 512;
      accept_budget = 17000;
      while (held[0].num() < 16384 && cycle < stop) @(posedge clk);
      repeat (2000) @(posedge clk);
      if (held[0].num() != 16384) fail($sformatf("class 0 ran out at %0d slots", held[0].num()));
      if (dut.head_valid[0]) fail("class 0 head valid after exhaustion");
      if (pending == 0) fail("no page waiting on the exhausted class 0");
      $display("phase 4: class 0 exhausted with %0d slots held, %0d pages waiting", held[0].num(), pending);

      // Writer held off, so at most two pages take returned slots
      accept_budget = 0;
      take_percent  = 0;
      free_percent  = 100;
      stop = cycle + 400000;
      while ((to_free.size() > 0 || free_valid || count_free_valid) && cycle < stop) @(posedge clk);
      repeat (2000) @(posedge clk);
      $display("phase 4: class 0 stack %0d beats deep, %0d slots held", deepest_class0, held[0].num());
      if (deepest_class0 <= 512) fail($sformatf("class 0 stack reached only %0d beats", deepest_class0));

      take_percent  = 100;
      free_percent  = 0;
      accept_budget = 17000;
      stop = cycle + 400000;
      while (held[0].num() < 16384 && cycle < stop) @(posedge clk);
      repeat (2000) @(posedge clk);
      if (held[0].num() != 16384) fail($sformatf("class 0 ran out at %0d slots after the return", held[0].num()));
      if (dut.g_class[0].u_list.stack_depth != 0) fail("class 0 stack not empty after every slot was taken");
      accept_budget = 0;
    end

    $display("handed out %0d, returned %0d, spills %0d fills %0d retries %0d", handed, returned, spills_done, fills_done, retries);
    if (errors == 0 && spills_done > 0 && fills_done > 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #12000000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
