// ----------------------------------------------------------------------
// cpk_distributor_tb.sv
// Unit testbench of the bank distributor
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_distributor_tb;

  import cpk_pkg::*;

  localparam int ENTRIES = 32;
  localparam int PAGES   = 1500;

  // Cycles in which the stream must flow at one beat a cycle
  localparam int RATE_START = 40;
  localparam int RATE_END   = 1500;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 init_done;
  logic [DATA_BITS-1:0] cmp_tdata;
  logic                 cmp_tlast;
  logic [USER_BITS-1:0] cmp_tuser;
  logic                 cmp_tvalid;
  logic                 cmp_tready;
  logic [NUM_BANKS-1:0] row_credit;
  logic [NUM_BANKS-1:0] page_credit;
  logic                 stall_valid;
  logic [PAGE_BITS-1:0] stall_page;
  logic [1:0]           taken_valid;
  logic [1:0][PAGE_BITS-1:0] taken_page;
  logic                 acc_valid;
  logic [PAGE_BITS-1:0] acc_page;
  logic [NUM_BANKS-1:0] wr_valid;
  logic [DATA_BITS-1:0] wr_data;
  logic                 wr_first;
  logic                 wr_last;
  logic                 wr_drop;
  logic [PAGE_BITS-1:0] wr_page;
  logic [LEN_BITS-1:0]  wr_len;
  logic                 evt_dropped;

  always #0.5 clk = !clk;

  cpk_distributor #(
    .PENDING_FREE_ENTRIES (ENTRIES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .init_done   (init_done),
    .cmp_tdata   (cmp_tdata),
    .cmp_tlast   (cmp_tlast),
    .cmp_tuser   (cmp_tuser),
    .cmp_tvalid  (cmp_tvalid),
    .cmp_tready  (cmp_tready),
    .row_credit  (row_credit),
    .page_credit (page_credit),
    .stall_valid (stall_valid),
    .stall_page  (stall_page),
    .taken_valid (taken_valid),
    .taken_page  (taken_page),
    .acc_valid   (acc_valid),
    .acc_page    (acc_page),
    .wr_valid    (wr_valid),
    .wr_data     (wr_data),
    .wr_first    (wr_first),
    .wr_last     (wr_last),
    .wr_drop     (wr_drop),
    .wr_page     (wr_page),
    .wr_len      (wr_len),
    .evt_dropped (evt_dropped)
  );

  // ----------------------------------------------------------------------
  // Stimulus and expected output
  // ----------------------------------------------------------------------

  typedef struct {
    logic [DATA_BITS-1:0] data;
    logic                 last;
    logic [USER_BITS-1:0] user;
    logic                 small_run;
  } in_beat_t;

  typedef struct {
    int                   bank;
    logic                 first;
    logic                 last;
    logic                 drop;
    logic                 closing;
    logic [PAGE_BITS-1:0] page;
    logic [LEN_BITS-1:0]  len;
    logic [DATA_BITS-1:0] data;
  } out_beat_t;

  in_beat_t  stimulus [$];
  out_beat_t expected [$];
  int        expected_drops;
  int        errors;
  int        beat_serial;

  int        kind_count [8];

  function automatic logic [DATA_BITS-1:0] beat_data(int serial);
    return {16{serial[31:0]}};
  endfunction

  function automatic logic [USER_BITS-1:0] first_user(int page, int len);
    logic [USER_BITS-1:0] user;
    user        = '0;
    user[31]    = 1'b1;
    user[29:16] = PAGE_BITS'(page);
    user[12:0]  = LEN_BITS'(len);
    return user;
  endfunction

  logic small_run;

  task automatic add_beat(logic last, logic [USER_BITS-1:0] user);
    in_beat_t beat;
    beat.small_run = small_run;
    beat.data = beat_data(beat_serial);
    beat.last = last;
    beat.user = user;
    beat_serial++;
    stimulus.push_back(beat);
  endtask

  // Pages are drawn from a small set of numbers so that stalls hit
  task automatic build_stimulus();
    int kind;
    int len;
    int page;
    int beats;
    int cut;
    for (int index = 0; index < PAGES; index++) begin
      kind = $urandom_range(0, 99);
      page = $urandom_range(0, 63);
      // Runs of one-beat pages use up page credits before row credits
      small_run = (index / 150) % 3 == 1;
      if (small_run) begin
        kind_count[6]++;
        add_beat(1'b1, first_user(page, $urandom_range(1, 64)));
        continue;
      end
      case ($urandom_range(0, 3))
        0:       len = $urandom_range(1, 64);
        1:       len = $urandom_range(1, 4096);
        2:       len = 4096;
        default: len = $urandom_range(65, 1024);
      endcase
      beats = (len + 63) / 64;
      if (kind < 70) begin
        kind_count[0]++;
        for (int beat = 0; beat < beats; beat++) begin
          add_beat(beat == beats - 1, beat == 0 ? first_user(page, len) : '0);
        end
      end else if (kind < 75) begin
        kind_count[1]++;
        len = ($urandom_range(0, 1) == 1) ? 0 : $urandom_range(4097, 8191);
        add_beat(1'($urandom_range(0, 1)), first_user(page, len));
        for (int beat = 0; beat < $urandom_range(0, 3); beat++) begin
          add_beat(1'($urandom_range(0, 1)), '0);
        end
      end else if (kind < 82 && beats > 1) begin
        kind_count[2]++;
        cut = $urandom_range(1, beats - 1);
        for (int beat = 0; beat < cut; beat++) begin
          add_beat(beat == cut - 1, beat == 0 ? first_user(page, len) : '0);
        end
      end else if (kind < 89) begin
        kind_count[3]++;
        cut = beats + $urandom_range(1, 3);
        for (int beat = 0; beat < cut; beat++) begin
          add_beat(beat == cut - 1, beat == 0 ? first_user(page, len) : '0);
        end
      end else if (kind < 95 && beats > 1) begin
        kind_count[4]++;
        cut = $urandom_range(1, beats - 1);
        for (int beat = 0; beat < cut; beat++) begin
          add_beat(1'b0, beat == 0 ? first_user(page, len) : '0);
        end
      end else begin
        kind_count[5]++;
        for (int beat = 0; beat < $urandom_range(1, 3); beat++) begin
          add_beat(1'($urandom_range(0, 1)), '0);
        end
      end
    end
  endtask

  // Directed pages after the random ones: one-beat fillers that use up the
  // page credits of bank 1, then two versions of one page of bank 1
  localparam int DIRECTED_PAGE = 201;

  int directed_start;

  task automatic build_directed();
    small_run      = 1'b0;
    directed_start = stimulus.size();
    for (int filler = 0; filler < ENTRIES; filler++) begin
      add_beat(1'b1, first_user(65 + 4 * filler, 64));
    end
    add_beat(1'b1, first_user(DIRECTED_PAGE, 64));
    add_beat(1'b1, first_user(DIRECTED_PAGE, 40));
  endtask

  // Framing rules applied beat by beat, independent of timing
  task automatic build_expected();
    int        in_page;
    int        remaining;
    int        bank;
    int        beats;
    int        len;
    logic      marker;
    logic      last;
    out_beat_t item;
    in_page   = 0;
    remaining = 0;
    bank      = 0;
    foreach (stimulus[index]) begin
      marker = stimulus[index].user[31];
      last   = stimulus[index].last;
      len    = int'(stimulus[index].user[12:0]);
      item         = '{default: '0};
      item.data    = stimulus[index].data;
      if (in_page != 0 && marker) begin
        item.bank    = bank;
        item.last    = 1'b1;
        item.drop    = 1'b1;
        item.closing = 1'b1;
        expected.push_back(item);
        expected_drops++;
        in_page = 0;
        item.closing = 1'b0;
        item.drop    = 1'b0;
        item.last    = 1'b0;
      end
      if (in_page != 0) begin
        item.bank = bank;
        if (last || remaining == 1) begin
          item.last = 1'b1;
          item.drop = !(last && remaining == 1);
          expected_drops += int'(item.drop);
          in_page = 0;
        end else begin
          remaining--;
        end
        expected.push_back(item);
      end else if (!marker) begin
      end else if (len == 0 || len > 4096) begin
        expected_drops++;
      end else begin
        beats      = (len + 63) / 64;
        bank       = int'(stimulus[index].user[17:16]);
        item.bank  = bank;
        item.first = 1'b1;
        item.page  = stimulus[index].user[29:16];
        item.len   = stimulus[index].user[12:0];
        if (last || beats == 1) begin
          item.last = 1'b1;
          item.drop = !(last && beats == 1);
          expected_drops += int'(item.drop);
        end else begin
          in_page   = 1;
          remaining = beats - 1;
        end
        expected.push_back(item);
      end
    end
  endtask

  // ----------------------------------------------------------------------
  // Drivers
  // ----------------------------------------------------------------------

  int  valid_pct;
  logic init_done_q;
  int   sent;
  int   send_limit = 1 << 30;
  bit   directed;
  bit   directed_done;
  bit   hold_bank1;

  initial begin
    rst_n       = 1'b0;
    init_done   = 1'b0;
    cmp_tvalid  = 1'b0;
    cmp_tdata   = '0;
    cmp_tlast   = 1'b0;
    cmp_tuser   = '0;
    stall_valid = 1'b0;
    stall_page  = '0;
    valid_pct   = 90;
    build_stimulus();
    build_directed();
    build_expected();
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    init_done = 1'b1;
  end

  // Stream source with gaps; a beat is offered even while init_done is low
  int offered;
  int draw;

  always @(posedge clk) begin
    if (cmp_tvalid && cmp_tready) begin
      sent <= sent + 1;
    end
  end

  always @(negedge clk) begin
    draw = $urandom_range(1, 100);
    if (rst_n && !(cmp_tvalid && offered == sent)) begin
      cmp_tvalid = 1'b0;
      if (sent < stimulus.size() && sent < send_limit && draw <= valid_pct) begin
        offered    = sent;
        cmp_tvalid = 1'b1;
        cmp_tdata  = stimulus[sent].data;
        cmp_tlast  = stimulus[sent].last;
        cmp_tuser  = stimulus[sent].user;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Bank model: credits come back after random delays
  // ----------------------------------------------------------------------

  int rows_held   [NUM_BANKS];
  int rows_owed   [NUM_BANKS];
  int pages_held  [NUM_BANKS];
  int pages_owed  [NUM_BANKS];
  int return_pct;
  int cycle;
  int draw_row;
  int draw_page;
  int page_pct;
  int frozen;

  always @(negedge clk) begin
    cycle++;
    // Phases of slow and frozen banks exhaust both kinds of credit
    case ((cycle / 3000) % 4)
      0:       return_pct = 60;
      1:       return_pct = 5;
      2:       return_pct = (cycle % 3000) < 1500 ? 0 : 90;
      default: return_pct = 30;
    endcase
    if (directed) begin
      return_pct = 60;
    end
    // Page credits stay away while one-beat pages stream in
    if (sent < stimulus.size() && stimulus[sent].small_run) begin
      frozen++;
    end else begin
      frozen = 0;
    end
    page_pct = (frozen > 0 && frozen < 400) ? 0 : return_pct;
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      row_credit[bank]  = 1'b0;
      page_credit[bank] = 1'b0;
      draw_row  = $urandom_range(1, 100);
      draw_page = $urandom_range(1, 100);
      if (rst_n && rows_owed[bank] > 0 && draw_row <= return_pct) begin
        row_credit[bank] = 1'b1;
        rows_owed[bank]--;
        rows_held[bank]--;
      end
      if (rst_n && pages_owed[bank] > 0 && draw_page <= page_pct && !(hold_bank1 && bank == 1)) begin
        page_credit[bank] = 1'b1;
        pages_owed[bank]--;
        pages_held[bank]--;
      end
    end
    // Stall on a random page number for a while, after the rate window
    valid_pct = cycle < RATE_END ? 100 : 90;
    if (cycle % 97 == 0 && cycle > RATE_END && !directed) begin
      stall_valid = $urandom_range(0, 1);
      stall_page  = PAGE_BITS'($urandom_range(0, 63));
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  int        received;
  int        rate_stalls;
  int        rate_closing;
  int        drops_seen;
  int        hold_rows;
  int        hold_pages;
  int        hold_stall;
  int        acc_expected;
  logic [PAGE_BITS-1:0] acc_expected_page;
  int        early_forwards;

  // Page starts in stream order, each with the stall it was taken under.
  // The stall epoch counts every rise of the stall and every change of its
  // page.
  typedef struct {
    logic stalled;
    int   epoch;
  } start_t;

  start_t    starts [$];
  start_t    start_record;
  int        stall_epoch;
  logic      stall_valid_q;
  logic [PAGE_BITS-1:0] stall_page_q;
  out_beat_t want;
  int        bank_index;
  int        beats_of_head;

  always @(posedge clk) begin
    init_done_q <= init_done;
    if (rst_n && !init_done_q && cmp_tready) begin
      $display("ERROR: tready high while the map initialises");
      errors++;
    end

    if (evt_dropped) begin
      drops_seen++;
    end

    if (stall_valid && (!stall_valid_q || stall_page != stall_page_q)) begin
      stall_epoch++;
    end
    stall_valid_q <= stall_valid;
    stall_page_q  <= stall_page;
    if (rst_n && cmp_tvalid && cmp_tready && cmp_tuser[31] &&
        cmp_tuser[12:0] != '0 && cmp_tuser[12:0] <= 13'd4096) begin
      starts.push_back('{stalled: stall_valid, epoch: stall_epoch});
    end

    if (cycle >= RATE_START && cycle < RATE_END && cmp_tvalid && !cmp_tready) begin
      rate_stalls++;
    end

    // acc follows the first beat by one cycle
    if (acc_expected != 0) begin
      if (!acc_valid || acc_page != acc_expected_page) begin
        $display("ERROR: acceptance not reported for page %0d", acc_expected_page);
        errors++;
      end
    end else if (acc_valid) begin
      $display("ERROR: acceptance without a first beat");
      errors++;
    end
    acc_expected      = int'(wr_first && wr_valid != '0);
    acc_expected_page = wr_page;

    if ($countones(wr_valid) > 1) begin
      $display("ERROR: two banks written at once");
      errors++;
    end

    if (wr_valid != '0) begin
      bank_index = 0;
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (wr_valid[bank]) begin
          bank_index = bank;
        end
      end
      if (received >= expected.size()) begin
        $display("ERROR: unexpected beat to bank %0d", bank_index);
        errors++;
      end else begin
        want = expected[received];
        if (want.closing && cycle >= RATE_START && cycle < RATE_END) begin
          rate_closing++;
        end
        if (want.bank != bank_index || want.first != wr_first || want.last != wr_last
            || want.drop != wr_drop || (!want.closing && want.data != wr_data)
            || (want.first && (want.page != wr_page || want.len != wr_len))) begin
          $display("ERROR: beat %0d: bank %0d first %b last %b drop %b page %0d, expected bank %0d first %b last %b drop %b page %0d",
                   received, bank_index, wr_first, wr_last, wr_drop, wr_page,
                   want.bank, want.first, want.last, want.drop, want.page);
          errors++;
        end
      end
      received++;

      // A page start taken while a read of its page stalls waits for the
      // end of that stall. One taken earlier must not wait for it.
      if (wr_first) begin
        start_record = starts.pop_front();
        if (stall_valid && wr_page == stall_page) begin
          if (start_record.stalled && start_record.epoch == stall_epoch) begin
            $display("ERROR: page %0d taken while a read stalls on it and forwarded before the stall ended", wr_page);
            errors++;
          end else begin
            early_forwards++;
          end
        end

        // Credits taken by the distributor must exist in the bank
        if (RING_ROWS - rows_held[bank_index] < (int'(wr_len) + 63) / 64) begin
          $display("ERROR: bank %0d row credits overrun", bank_index);
          errors++;
        end
        if (pages_held[bank_index] >= ENTRIES) begin
          $display("ERROR: bank %0d page credits overrun", bank_index);
          errors++;
        end
        pages_held[bank_index]++;
      end
      rows_held[bank_index]++;
      rows_owed[bank_index]++;
      if (wr_last) begin
        pages_owed[bank_index]++;
      end
    end

    // Why the head waits, to show that every hold was exercised
    if (dut.head_valid && !dut.in_page && dut.head_fields.marker && !dut.head_fields.bad_len && wr_valid == '0) begin
      bank_index    = int'(dut.head_fields.page[1:0]);
      beats_of_head = int'(dut.head_fields.beats);
      if (RING_ROWS - rows_held[bank_index] < beats_of_head) begin
        hold_rows++;
      end
      if (pages_held[bank_index] >= ENTRIES) begin
        hold_pages++;
      end
      if (stall_valid && dut.head_late && stall_page == dut.head_fields.page) begin
        hold_stall++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Directed stall
  // ----------------------------------------------------------------------

  // The first version of the page is taken while bank 1 has no page credit
  // and must be shown to the map. A read of the page is then held, and the
  // second version is taken during the hold. When the credits return, the
  // first version is forwarded while the read still stalls, and the second
  // one only after the stall ends.
  initial begin
    wait (rst_n && stimulus.size() > 0);
    send_limit = directed_start;
    wait (sent == directed_start);
    directed = 1'b1;
    @(negedge clk);
    stall_valid = 1'b0;
    wait (pages_owed[1] == 0 && pages_held[1] == 0);
    @(negedge clk);
    hold_bank1 = 1'b1;
    send_limit = directed_start + ENTRIES + 1;
    wait (sent == directed_start + ENTRIES + 1);
    repeat (20) @(negedge clk);
    if (!(dut.head_valid && dut.head_fields.page == PAGE_BITS'(DIRECTED_PAGE))) begin
      $display("ERROR: directed page %0d not waiting at the head", DIRECTED_PAGE);
      errors++;
    end
    if (!(taken_valid[0] && taken_page[0] == PAGE_BITS'(DIRECTED_PAGE))) begin
      $display("ERROR: page %0d taken and waiting for a page credit is not shown to the map", DIRECTED_PAGE);
      errors++;
    end
    stall_page  = PAGE_BITS'(DIRECTED_PAGE);
    stall_valid = 1'b1;
    repeat (5) @(negedge clk);
    send_limit = directed_start + ENTRIES + 2;
    wait (sent == directed_start + ENTRIES + 2);
    repeat (5) @(negedge clk);
    if (!(taken_valid[0] && taken_page[0] == PAGE_BITS'(DIRECTED_PAGE)) ||
        (taken_valid[1] && taken_page[1] == PAGE_BITS'(DIRECTED_PAGE))) begin
      $display("ERROR: taken starts of page %0d shown as %b, expected only the one taken before the stall",
               DIRECTED_PAGE, taken_valid);
      errors++;
    end
    hold_bank1 = 1'b0;
    repeat (300) @(negedge clk);
    if (early_forwards == 0) begin
      $display("ERROR: page %0d taken before the stall still waits for the stalled read", DIRECTED_PAGE);
      errors++;
    end
    stall_valid   = 1'b0;
    directed_done = 1'b1;
  end

  // ----------------------------------------------------------------------
  // End of test
  // ----------------------------------------------------------------------

  initial begin
    wait (rst_n && stimulus.size() > 0);
    wait (sent == stimulus.size() && directed_done);
    repeat (200) @(posedge clk);
    if (received != expected.size()) begin
      $display("ERROR: %0d beats forwarded, %0d expected", received, expected.size());
      errors++;
    end
    if (drops_seen != expected_drops) begin
      $display("ERROR: %0d drops counted, %0d expected", drops_seen, expected_drops);
      errors++;
    end
    // Each closing beat of a page cut by a marker takes one cycle
    if (rate_stalls > rate_closing) begin
      $display("ERROR: tready low in %0d cycles of the full-rate window, %0d closing beats", rate_stalls, rate_closing);
      errors++;
    end
    if (hold_rows == 0 || hold_pages == 0 || hold_stall == 0) begin
      $display("ERROR: a hold was never exercised: rows %0d pages %0d stall %0d", hold_rows, hold_pages, hold_stall);
      errors++;
    end
    for (int kind = 0; kind < 7; kind++) begin
      if (kind_count[kind] == 0) begin
        $display("ERROR: stimulus kind %0d never generated", kind);
        errors++;
      end
    end
    $display("beats in %0d, beats out %0d, drops %0d, holds rows %0d pages %0d stall %0d, early starts forwarded %0d",
             stimulus.size(), received, drops_seen, hold_rows, hold_pages, hold_stall, early_forwards);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("UNIT FAIL");
    $finish;
  end

endmodule
