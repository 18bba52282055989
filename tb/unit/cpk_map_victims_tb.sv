// ----------------------------------------------------------------------
// cpk_map_victims_tb.sv
// Unit testbench of the map victim buffer
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_map_victims_tb;
  import cpk_pkg::*;

  localparam int ENTRIES = 4;

  // ----------------------------------------------------------------
  // Clock, reset and design
  // ----------------------------------------------------------------

  logic clk = 1'b0;
  always #0.5 clk = ~clk;

  logic                 rst_n;
  logic                 insert_valid;
  logic [13:0]          insert_page;
  logic                 insert_dirty;
  map_entry_t           insert_entry;
  logic                 has_room;
  logic [13:0]          search_page;
  logic                 search_hit;
  logic                 take_valid;
  logic                 taken_dirty;
  map_entry_t           taken_entry;
  logic                 aw_valid;
  logic [ADDR_BITS-1:0] aw_addr;
  logic                 aw_ready;
  logic                 w_valid;
  logic [DATA_BITS-1:0] w_data;
  logic [STRB_BITS-1:0] w_strb;
  logic                 w_ready;
  logic                 b_valid = 1'b0;
  logic [1:0]           b_resp  = RESP_OKAY;
  logic                 retry;

  cpk_map_victims #(
    .ENTRIES (ENTRIES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .insert_valid (insert_valid),
    .insert_page  (insert_page),
    .insert_dirty (insert_dirty),
    .insert_entry (insert_entry),
    .has_room     (has_room),
    .search_page  (search_page),
    .search_hit   (search_hit),
    .take_valid   (take_valid),
    .taken_dirty  (taken_dirty),
    .taken_entry  (taken_entry),
    .aw_valid     (aw_valid),
    .aw_addr      (aw_addr),
    .aw_ready     (aw_ready),
    .w_valid      (w_valid),
    .w_data       (w_data),
    .w_strb       (w_strb),
    .w_ready      (w_ready),
    .b_valid      (b_valid),
    .b_resp       (b_resp),
    .retry        (retry)
  );

  int     failures = 0;
  longint cycle    = 0;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    $display("FAIL %0d: %s", cycle, message);
    failures++;
  endfunction

  function automatic void report(string name, int failures_before, string message);
    if (failures == failures_before) begin
      $display("%s: %s", name, message);
    end else begin
      $display("%s: FAILED (%0d failures)", name, failures - failures_before);
    end
  endfunction

  // ----------------------------------------------------------------
  // Entry values and the expected buffer
  // ----------------------------------------------------------------

  // Every value holds its page and a serial number, so that a lane
  // written with the value of another page is caught at the write
  int serial = 0;

  bit         dirty_serial   [int];
  map_entry_t buffered       [int];
  bit         buffered_dirty [int];
  map_entry_t table_entry    [int];
  bit         taken_page     [int];

  function automatic map_entry_t make_value(int page);
    logic [ENTRY_BITS-1:0] bits;
    serial++;
    bits = ENTRY_BITS'({32'(serial), 16'(page)});
    return map_entry_t'(bits);
  endfunction

  function automatic int value_page(map_entry_t value);
    logic [ENTRY_BITS-1:0] bits = value;
    return int'(bits[15:0]);
  endfunction

  function automatic int value_serial(map_entry_t value);
    logic [ENTRY_BITS-1:0] bits = value;
    return int'(bits[47:16]);
  endfunction

  // ----------------------------------------------------------------
  // Map table model
  // ----------------------------------------------------------------

  typedef struct {
    longint     due;
    bit         error;
    int         pages  [4];
    map_entry_t values [4];
    int         count;
  } response_t;

  logic [ADDR_BITS-1:0] aw_queue     [$];
  logic [DATA_BITS-1:0] w_data_queue [$];
  logic [STRB_BITS-1:0] w_strb_queue [$];
  response_t            b_queue      [$];

  int ready_percent   = 100;
  int error_percent   = 0;
  int latency_max     = 3;
  bit hold_aw         = 0;
  int beats_written   = 0;
  int widest_beat     = 0;
  int injected_errors = 0;
  int retry_events    = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (aw_valid && aw_ready) begin
        aw_queue.push_back(aw_addr);
      end
      if (w_valid && w_ready) begin
        w_data_queue.push_back(w_data);
        w_strb_queue.push_back(w_strb);
      end
      if (retry) begin
        retry_events++;
      end
    end
  end

  // A beat is checked lane by lane as it lands: each strobed lane must
  // carry a dirty value inserted for exactly the page of that lane
  function automatic response_t write_beat(logic [ADDR_BITS-1:0] addr, logic [DATA_BITS-1:0] data,
                                           logic [STRB_BITS-1:0] strb);
    response_t response;
    int        line;
    line           = int'(addr[17:6]);
    response.count = 0;
    if (addr[5:0] != 6'd0 || addr[ADDR_BITS-1:18] != MAP_TABLE_BASE[ADDR_BITS-1:18]) begin
      fail($sformatf("write-back address %h outside the map table", addr));
    end
    for (int lane = 0; lane < 4; lane++) begin
      logic [15:0]  lane_strb;
      logic [127:0] lane_data;
      map_entry_t   value;
      int           page;
      lane_strb = strb[16*lane +: 16];
      lane_data = data[128*lane +: 128];
      value     = map_entry_t'(lane_data[ENTRY_BITS-1:0]);
      page      = line * 4 + lane;
      if (lane_strb == 16'hFFFF) begin
        if (lane_data[127:ENTRY_BITS] != '0) begin
          fail($sformatf("page %0d written with bits above the entry", page));
        end
        if (!dirty_serial.exists(value_serial(value)) || value_page(value) != page) begin
          fail($sformatf("page %0d written with value %0d of page %0d", page, value_serial(value), value_page(value)));
        end
        table_entry[page]                = value;
        response.pages[response.count]   = page;
        response.values[response.count]  = value;
        response.count++;
      end else if (lane_strb != 16'h0000) begin
        fail($sformatf("write strobe covers part of the entry of page %0d", page));
      end
    end
    if (response.count == 0) begin
      fail($sformatf("write-back of line %0d without an entry", line));
    end
    if (response.count > widest_beat) begin
      widest_beat = response.count;
    end
    beats_written++;
    return response;
  endfunction

  // An OKAY frees the beat's entries, so their pages leave the expected
  // buffer unless they were taken or inserted again meanwhile
  function automatic void respond(response_t response);
    if (response.error) begin
      return;
    end
    for (int index = 0; index < response.count; index++) begin
      int page;
      page = response.pages[index];
      if (buffered.exists(page)) begin
        if (buffered[page] == response.values[index]) begin
          buffered.delete(page);
          buffered_dirty.delete(page);
        end
      end
    end
  endfunction

  always @(negedge clk) begin
    b_valid  = 1'b0;
    b_resp   = RESP_OKAY;
    aw_ready = !hold_aw && ($urandom_range(99) < ready_percent);
    w_ready  = ($urandom_range(99) < ready_percent);
    if (rst_n) begin
      if (aw_queue.size() > 0 && w_data_queue.size() > 0) begin
        response_t response;
        response       = write_beat(aw_queue.pop_front(), w_data_queue.pop_front(), w_strb_queue.pop_front());
        response.due   = cycle + longint'($urandom_range(1, latency_max));
        response.error = ($urandom_range(99) < error_percent);
        b_queue.push_back(response);
      end
      if (b_queue.size() > 0 && b_queue[0].due <= cycle) begin
        response_t response;
        response = b_queue.pop_front();
        b_valid  = 1'b1;
        b_resp   = response.error ? RESP_SLVERR : RESP_OKAY;
        if (response.error) begin
          injected_errors++;
        end
        respond(response);
      end
    end
  end

  // ----------------------------------------------------------------
  // Stimulus
  // ----------------------------------------------------------------

  // Inputs change at the falling edge, where every output is settled, so
  // an input set here is taken at the next rise
  task automatic step(int count = 1);
    repeat (count) @(negedge clk);
  endtask

  // Several checks and drives can share one cycle, each after a settle
  task automatic settle();
    #0.05;
  endtask

  function automatic void idle();
    insert_valid = 1'b0;
    insert_dirty = 1'b0;
    insert_page  = '0;
    insert_entry = '0;
    take_valid   = 1'b0;
  endfunction

  task automatic reset();
    rst_n = 1'b0;
    idle();
    search_page   = '0;
    hold_aw       = 0;
    ready_percent = 100;
    error_percent = 0;
    latency_max   = 3;
    step(2);
    aw_queue.delete();
    w_data_queue.delete();
    w_strb_queue.delete();
    b_queue.delete();
    buffered.delete();
    buffered_dirty.delete();
    table_entry.delete();
    taken_page.delete();
    step(2);
    rst_n = 1'b1;
    step(1);
  endtask

  // Insert for the current cycle. The map cache offers a dirty victim
  // only while the buffer has room.
  task automatic drive_insert(int page, bit dirty, output map_entry_t value);
    value = make_value(page);
    settle();
    if (dirty && !has_room) begin
      fail($sformatf("dirty insert of page %0d without room", page));
    end
    insert_valid = 1'b1;
    insert_page  = 14'(page);
    insert_dirty = dirty;
    insert_entry = value;
    if (dirty) begin
      dirty_serial[value_serial(value)] = 1;
    end
    buffered[page]       = value;
    buffered_dirty[page] = dirty;
    taken_page.delete(page);
  endtask

  // Take for the current cycle; the map cache takes only on a search hit
  task automatic drive_take(int page, output map_entry_t value, output bit dirty);
    search_page = 14'(page);
    settle();
    if (!search_hit) begin
      fail($sformatf("page %0d not found for its take", page));
    end
    take_valid = 1'b1;
    value      = buffered[page];
    dirty      = buffered_dirty[page];
    buffered.delete(page);
    buffered_dirty.delete(page);
    taken_page[page] = 1;
  endtask

  // The taken entry is read in the cycle after the take
  task automatic check_taken(int page, map_entry_t value, bit dirty);
    settle();
    if (taken_entry != value || taken_dirty != dirty) begin
      fail($sformatf("take of page %0d read value %0d of page %0d (dirty %0b), expected value %0d (dirty %0b)",
                     page, value_serial(taken_entry), value_page(taken_entry), taken_dirty,
                     value_serial(value), dirty));
    end
  endtask

  task automatic expect_search(int page, bit hit, string reason);
    search_page = 14'(page);
    settle();
    if (search_hit != hit) begin
      fail($sformatf("search of page %0d %s: %s", page, search_hit ? "hit" : "missed", reason));
    end
  endtask

  // After the write-backs drain, every dirty victim still owed is in its
  // own line and gone from the buffer. Where no insert could have dropped
  // a clean entry, each clean one is still found.
  task automatic check_drained(string name, bit clean_kept = 1);
    foreach (buffered[page]) begin
      search_page = 14'(page);
      settle();
      if (buffered_dirty[page]) begin
        fail($sformatf("%s: dirty page %0d (value %0d) never written back, search %s", name, page,
                       value_serial(buffered[page]), search_hit ? "hit" : "missed"));
      end else if (clean_kept && !search_hit) begin
        fail($sformatf("%s: clean page %0d lost without an insert", name, page));
      end
    end
    foreach (taken_page[page]) begin
      expect_search(page, 0, $sformatf("%s: page taken back", name));
    end
    if (aw_valid || w_valid || b_queue.size() > 0 || aw_queue.size() > 0 || w_data_queue.size() > 0) begin
      fail($sformatf("%s: write-backs still out after the drain", name));
    end
  endtask

  task automatic expect_written(int page, map_entry_t value, string name);
    if (!table_entry.exists(page) || table_entry[page] != value) begin
      fail($sformatf("%s: page %0d holds %s, expected value %0d", name, page,
                     table_entry.exists(page) ? $sformatf("value %0d", value_serial(table_entry[page])) : "nothing",
                     value_serial(value)));
    end
  endtask

  task automatic expect_unwritten(int page, string name);
    if (table_entry.exists(page)) begin
      fail($sformatf("%s: page %0d written with value %0d of page %0d", name, page,
                     value_serial(table_entry[page]), value_page(table_entry[page])));
    end
  endtask

  // Waits for a write-back state of the design, which places a take in
  // the cycle that the case needs
  task automatic wait_for(string what, int limit, ref bit reached);
    reached = 0;
    for (int count = 0; count < limit && !reached; count++) begin
      settle();
      case (what)
        "pick_x": reached = dut.pick && dut.assembling && dut.first_line_live == ENTRIES'(4'b0100);
        "open_p": reached = dut.open_beat && dut.pick_live == ENTRIES'(4'b0010) && dut.live[2];
        default:  reached = 0;
      endcase
      if (!reached) begin
        step();
      end
    end
    if (!reached) begin
      fail($sformatf("write-back state %s not reached in %0d cycles", what, limit));
    end
  endtask

  // ----------------------------------------------------------------
  // Tests
  // ----------------------------------------------------------------

  // Take of a clean entry at s2, and in the next cycle an install whose
  // dirty victim finds no free entry and picks that same clean entry
  task automatic test_take_then_install(bit others_dirty);
    string      name;
    map_entry_t values [4];
    map_entry_t victim;
    map_entry_t value;
    bit         dirty;
    int         pages  [4];
    int         clean_page;
    int         victim_page;
    int         failures_before;

    failures_before = failures;
    name            = others_dirty ? "take and install, one clean entry" : "take and install, all clean";
    pages           = '{100, 104, 108, 112};
    victim_page     = 201;
    reset();

    // Fill every entry, the last one clean. The first write-back is held
    // at its address, so that no entry frees before the take.
    hold_aw = others_dirty;
    for (int index = 0; index < 4; index++) begin
      drive_insert(pages[index], others_dirty && index < 3, values[index]);
      step();
      idle();
    end
    step(4);
    clean_page = others_dirty ? pages[3] : pages[0];
    settle();
    if (|dut.free || !has_room) begin
      fail($sformatf("%s: buffer not full with room (valid %b dirty %b)", name, dut.valid, dut.dirty));
    end

    // Cycle t: the take. Cycle t + 1: the install, whose entry must be the
    // one that the take frees in that cycle.
    drive_take(clean_page, value, dirty);
    step();
    idle();
    check_taken(clean_page, value, dirty);
    drive_insert(victim_page, 1, victim);
    settle();
    if (!(dut.take_held && dut.insert_one_hot == dut.take_held_one_hot)) begin
      fail($sformatf("%s: install target %b is not the taken entry %b", name, dut.insert_one_hot, dut.take_held_one_hot));
    end
    step();
    idle();

    expect_search(victim_page, 1, $sformatf("%s: dirty victim inserted over the taken entry", name));
    expect_search(clean_page, 0, $sformatf("%s: page taken back", name));
    hold_aw = 0;
    step(100);
    check_drained(name);
    expect_written(victim_page, victim, name);
    if (others_dirty) begin
      for (int index = 0; index < 3; index++) begin
        expect_written(pages[index], values[index], name);
      end
    end
    report(name, failures_before, $sformatf("dirty victim of page %0d kept in the taken entry and written to its line", victim_page));
  endtask

  // The write-back picks entry X (page 21) of the open beat's line 5 while
  // X is taken, and a dirty victim R (page 50) of line 12 is inserted into
  // X once it is free. R is inserted in the cycle in which the picked entry
  // is read, or with a second take holding the read port, a cycle before.
  // With take_early, X is taken one cycle before the pick. Page 22 is the
  // lane of line 5 that R would take if it joined the beat.
  task automatic test_pick_then_take(bit take_early, bit second_take);
    string      name;
    map_entry_t clean_value;
    map_entry_t first_value;
    map_entry_t x_value;
    map_entry_t victim;
    map_entry_t value;
    bit         dirty;
    bit         reached;
    int         clean_page;
    int         first_page;
    int         x_page;
    int         victim_page;
    int         failures_before;

    failures_before = failures;
    if (take_early) begin
      name = "take before the pick, second take";
    end else if (second_take) begin
      name = "take at the pick, second take";
    end else begin
      name = "take at the pick, victim at the read";
    end
    clean_page      = 300;
    first_page      = 20;
    x_page          = 21;
    victim_page     = 50;
    reset();

    // Entry 0 clean, entries 1 and 2 dirty in line 5, entry 3 free
    drive_insert(clean_page, 0, clean_value);
    step();
    drive_insert(first_page, 1, first_value);
    step();
    drive_insert(x_page, 1, x_value);
    step();
    idle();

    if (take_early) begin
      wait_for("open_p", 20, reached);
      drive_take(x_page, value, dirty);
      step();
      idle();
      check_taken(x_page, value, dirty);
      settle();
      if (!(dut.pick && dut.assembling && dut.first_line_live == ENTRIES'(4'b0100))) begin
        fail($sformatf("%s: entry 2 not picked in the cycle after its take (line live %b)", name, dut.first_line_live));
      end
    end else begin
      wait_for("pick_x", 20, reached);
      drive_take(x_page, value, dirty);
      step();
      idle();
      check_taken(x_page, value, dirty);
    end

    // A second take holds the read port one cycle more, so that the
    // victim is in the picked entry before it is read. Without it the
    // victim goes in the cycle of the read.
    if (second_take) begin
      drive_take(clean_page, value, dirty);
      step();
      idle();
      check_taken(clean_page, value, dirty);
    end else begin
      step();
    end
    drive_insert(victim_page, 1, victim);
    settle();
    if (!(dut.picked && dut.take_held == second_take && dut.insert_one_hot == dut.pick_one_hot)) begin
      fail($sformatf("%s: victim entry %b is not the picked entry %b", name, dut.insert_one_hot, dut.pick_one_hot));
    end
    step();
    idle();
    settle();
    if (second_take && !(dut.picked && !dut.take_held && dut.assembling && |(dut.pick_one_hot & dut.live))) begin
      fail($sformatf("%s: picked entry not read with the victim in it", name));
    end

    expect_search(victim_page, 1, $sformatf("%s: dirty victim in the picked entry", name));
    step(100);
    check_drained(name);
    expect_written(first_page, first_value, name);
    expect_written(victim_page, victim, name);
    expect_unwritten(x_page, name);
    expect_unwritten(22, name);
    report(name, failures_before, $sformatf("victim of page %0d left out of line 5's beat and written to its own line", victim_page));
  endtask

  // Random inserts, takes and searches as the map cache drives them: a
  // take only on a hit, never with an insert, a dirty insert only with
  // room, and a page never twice in the buffer
  task automatic test_random(int cycles);
    int         inserts;
    int         takes;
    int         dirty_takes;
    int         just_taken;
    map_entry_t value;
    bit         dirty;
    int         failures_before;

    failures_before = failures;
    reset();
    ready_percent   = 70;
    error_percent   = 5;
    latency_max     = 10;
    inserts         = 0;
    takes           = 0;
    dirty_takes     = 0;
    just_taken      = -1;
    injected_errors = 0;
    retry_events    = 0;
    beats_written   = 0;

    for (int count = 0; count < cycles; count++) begin
      int choice;
      int page;
      int taken_now;
      choice    = $urandom_range(99);
      page      = 4 * $urandom_range(0, 5) + $urandom_range(0, 3);
      taken_now = -1;
      settle();
      if (choice < 40) begin
        bit make_dirty;
        make_dirty = ($urandom_range(99) < 60);
        if (!buffered.exists(page) && page != just_taken && (has_room || !make_dirty)) begin
          drive_insert(page, make_dirty, value);
          inserts++;
          if (!has_room) begin
            buffered.delete(page);
            buffered_dirty.delete(page);
          end
        end
      end else if (choice < 65) begin
        if (buffered.exists(page)) begin
          search_page = 14'(page);
          settle();
          if (search_hit) begin
            drive_take(page, value, dirty);
            taken_now = page;
            takes++;
            dirty_takes += dirty;
          end else if (buffered_dirty[page]) begin
            fail($sformatf("random: dirty page %0d (value %0d) missing from the buffer", page, value_serial(buffered[page])));
            buffered.delete(page);
            buffered_dirty.delete(page);
          end else begin
            buffered.delete(page);
            buffered_dirty.delete(page);
          end
        end
      end else if (buffered.exists(page)) begin
        search_page = 14'(page);
        settle();
        if (!search_hit) begin
          if (buffered_dirty[page]) begin
            fail($sformatf("random: dirty page %0d (value %0d) missing from the buffer", page, value_serial(buffered[page])));
          end
          buffered.delete(page);
          buffered_dirty.delete(page);
        end
      end
      step();
      idle();
      if (taken_now >= 0) begin
        check_taken(taken_now, value, dirty);
      end
      just_taken = taken_now;
    end

    step();
    ready_percent = 100;
    error_percent = 0;
    step(200);
    check_drained("random", 0);
    if (retry_events != injected_errors) begin
      fail($sformatf("random: %0d retry events for %0d injected errors", retry_events, injected_errors));
    end
    report("random", failures_before, $sformatf("%0d inserts, %0d takes (%0d dirty), %0d beats, up to %0d entries a beat, %0d errors repeated",
                                       inserts, takes, dirty_takes, beats_written, widest_beat, injected_errors));
  endtask

  initial begin
    test_take_then_install(0);
    test_take_then_install(1);
    test_pick_then_take(0, 0);
    test_pick_then_take(0, 1);
    test_pick_then_take(1, 1);
    test_random(20000);

    if (failures == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d failures)", failures);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
