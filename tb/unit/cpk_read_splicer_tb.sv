// ----------------------------------------------------------------------
// cpk_read_splicer_tb.sv
// Unit testbench of the read splicer
// ----------------------------------------------------------------------

module cpk_read_splicer_tb;
  import cpk_pkg::*;

  localparam int         READS = 4000;
  localparam logic [1:0] BANK  = 2'd2;

  // ------------------------------------------------------------------
  // Clock, reset and device
  // ------------------------------------------------------------------

  logic clk = 1'b0;
  logic rst_n;

  always #5 clk = ~clk;

  logic                   read_valid;
  logic [PAGE_BITS-1:0]   read_page;
  map_entry_t             read_entry;
  logic                   read_finished;
  logic                   mem_ar_valid;
  logic [ADDR_BITS-1:0]   mem_ar_addr;
  logic [1:0]             mem_ar_len;
  logic                   mem_ar_last;
  logic                   mem_ar_null;
  logic                   mem_ar_credit;
  logic                   mem_r_valid;
  logic [DATA_BITS-1:0]   mem_r_data;
  logic [1:0]             mem_r_resp;
  logic                   mem_r_last;
  logic                   mem_r_null;
  logic                   rd_valid;
  logic                   rd_skip;
  logic [DATA_BITS-1:0]   rd_data;
  logic [STRB_BITS-1:0]   rd_keep;
  logic                   rd_last;
  logic [USER_BITS-1:0]   rd_user;
  logic                   evt_read_error;

  cpk_read_splicer u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .bank_id        (BANK),
    .read_valid     (read_valid),
    .read_page      (read_page),
    .read_entry     (read_entry),
    .read_finished  (read_finished),
    .mem_ar_valid   (mem_ar_valid),
    .mem_ar_addr    (mem_ar_addr),
    .mem_ar_len     (mem_ar_len),
    .mem_ar_last    (mem_ar_last),
    .mem_ar_null    (mem_ar_null),
    .mem_ar_credit  (mem_ar_credit),
    .mem_r_valid    (mem_r_valid),
    .mem_r_data     (mem_r_data),
    .mem_r_resp     (mem_r_resp),
    .mem_r_last     (mem_r_last),
    .mem_r_null     (mem_r_null),
    .rd_valid       (rd_valid),
    .rd_skip        (rd_skip),
    .rd_data        (rd_data),
    .rd_keep        (rd_keep),
    .rd_last        (rd_last),
    .rd_user        (rd_user),
    .evt_read_error (evt_read_error)
  );

  // ------------------------------------------------------------------
  // DRAM content and page layout
  // ------------------------------------------------------------------

  function automatic logic [7:0] memory_byte(input logic [ADDR_BITS-1:0] address);
    logic [31:0] value;
    value = address[31:0] ^ {address[33:32], 30'd0} ^ 32'h5A5A_1234;
    value = value * 32'h9E37_79B1;
    value = value ^ (value >> 15);
    value = value * 32'h85EB_CA6B;
    return value[31:24] ^ value[7:0];
  endfunction

  function automatic logic [DATA_BITS-1:0] memory_beat(input logic [ADDR_BITS-1:0] address);
    logic [DATA_BITS-1:0] beat;
    for (int index = 0; index < 64; index++) begin
      beat[8*index +: 8] = memory_byte(address + ADDR_BITS'(index));
    end
    return beat;
  endfunction

  typedef struct {
    logic [PAGE_BITS-1:0] page;
    map_entry_t           entry;
    bit                   null_read;
    int                   len;
    bit [3:0]             classes;
    int                   body_beats;
    int                   tail;
    int                   offset;
    int                   start_beat;
    int                   split;
    int                   tail_outputs;
    int                   end_beat;
    bit                   extra;
    int                   final_beat;
    int                   out_beats;
    int                   error_percent;
  } read_info_t;

  read_info_t reads [READS];

  function automatic logic [SLOT_BITS-1:0] class_slot(input read_info_t info, input int class_index);
    case (class_index)
      3:       return info.entry.slot3;
      2:       return info.entry.slot2;
      1:       return info.entry.slot1;
      default: return info.entry.slot0;
    endcase
  endfunction

  // Body in descending class order, then the tail at its offset
  function automatic logic [ADDR_BITS-1:0] page_byte_address(input read_info_t info, input int position);
    int base;
    int size;
    base = 0;
    for (int class_index = 3; class_index >= 0; class_index--) begin
      if (info.classes[class_index]) begin
        size = 512 << class_index;
        if (position < base + size) begin
          return slot_address(BANK, 2'(class_index), class_slot(info, class_index)) + ADDR_BITS'(position - base);
        end
        base += size;
      end
    end
    return slot_address(BANK, 2'd0, info.entry.tail_slot) + ADDR_BITS'(info.offset + position - base);
  endfunction

  function automatic read_info_t make_read(input int number);
    read_info_t info;
    int choice;
    int units;
    info = '{default: 0};
    info.page = {12'($urandom), BANK};
    info.entry = '0;
    info.error_percent = ($urandom_range(99) < 15) ? 25 : 0;
    choice = $urandom_range(99);
    if (choice < 10) begin
      info.null_read = 1'b1;
      return info;
    end
    if (choice < 25) begin
      info.len = 512 * $urandom_range(1, 8);
    end else if (choice < 40) begin
      info.len = $urandom_range(1, 511);
    end else if (choice < 45) begin
      info.len = 4096;
    end else begin
      info.len = $urandom_range(1, 4096);
    end
    units = info.len / 512;
    info.tail = info.len % 512;
    info.classes = (units == 8) ? 4'b1000 : 4'(units);
    info.entry.mapped = 1'b1;
    info.entry.len = LEN_BITS'(info.len);
    if (info.classes[0]) info.entry.slot0 = SLOT_BITS'($urandom);
    if (info.classes[1]) info.entry.slot1 = SLOT_BITS'($urandom_range(0, 8191));
    if (info.classes[2]) info.entry.slot2 = SLOT_BITS'($urandom_range(0, 8191));
    if (info.classes[3]) info.entry.slot3 = SLOT_BITS'($urandom_range(0, 8191));
    info.body_beats = 8 * units;
    if (info.tail > 0) begin
      choice = $urandom_range(99);
      if (choice < 30) begin
        info.offset = 512 - info.tail;
      end else if (choice < 45) begin
        info.offset = 0;
      end else if (choice < 60) begin
        info.offset = 64 * $urandom_range(0, (512 - info.tail) / 64);
      end else begin
        info.offset = $urandom_range(0, 512 - info.tail);
      end
      info.entry.tail_slot = SLOT_BITS'($urandom);
      info.entry.tail_offset = OFFSET_BITS'(info.offset);
      info.start_beat = info.offset / 64;
      info.split = (info.offset % 64) != 0;
      info.tail_outputs = (info.tail + 63) / 64;
      info.end_beat = (info.offset + info.tail - 1) / 64;
      info.extra = info.split && (info.start_beat + info.tail_outputs == 8);
      info.final_beat = info.body_beats + 7 + int'(info.extra);
    end else begin
      info.final_beat = info.body_beats - 1;
    end
    info.out_beats = (info.len + 63) / 64;
    return info;
  endfunction

  // ------------------------------------------------------------------
  // Expected requests
  // ------------------------------------------------------------------

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    logic [1:0]           len;
    logic                 last;
    logic                 null_request;
    int                   read_number;
  } request_t;

  request_t expected_requests [$];
  request_t arbiter_queue [$];

  function automatic void plan_requests(input int number);
    read_info_t info;
    request_t   request;
    info = reads[number];
    request.read_number = number;
    request.null_request = 1'b0;
    request.last = 1'b0;
    request.len = 2'd3;
    if (info.null_read) begin
      request.addr = '0;
      request.len = 2'd0;
      request.null_request = 1'b1;
      expected_requests.push_back(request);
    end else begin
      for (int class_index = 3; class_index >= 0; class_index--) begin
        if (info.classes[class_index]) begin
          for (int burst = 0; burst < (2 << class_index); burst++) begin
            request.addr = slot_address(BANK, 2'(class_index), class_slot(info, class_index)) + ADDR_BITS'(256 * burst);
            expected_requests.push_back(request);
          end
        end
      end
      if (info.tail > 0) begin
        for (int burst = 0; burst < 2; burst++) begin
          request.addr = slot_address(BANK, 2'd0, info.entry.tail_slot) + ADDR_BITS'(256 * burst);
          expected_requests.push_back(request);
        end
        if (info.extra) begin
          request.addr = slot_address(BANK, 2'd0, info.entry.tail_slot) + ADDR_BITS'(448);
          request.len = 2'd0;
          expected_requests.push_back(request);
        end
      end
    end
    expected_requests[$].last = 1'b1;
  endfunction

  // ------------------------------------------------------------------
  // Expected read-out per source beat
  // ------------------------------------------------------------------

  typedef struct {
    bit                   valid;
    bit                   skip;
    logic [DATA_BITS-1:0] data;
    logic [STRB_BITS-1:0] keep;
    bit                   last;
    logic [USER_BITS-1:0] user;
    bit                   error_event;
  } output_t;

  output_t expected_out [8];
  bit      expected_finish [8];

  int beat_read;
  int beat_number;
  bit error_seen;

  function automatic output_t expect_beat(input logic [1:0] resp, output bit finished);
    read_info_t info;
    output_t    result;
    int         out_index;
    int         tail_beat;
    bit         used;
    int         position;
    info = reads[beat_read];
    result = '{default: 0};
    finished = 1'b0;
    if (info.null_read) begin
      result.valid = 1'b1;
      result.last = 1'b1;
      result.user = {KIND_UNMAPPED, info.page, 16'd0};
      finished = 1'b1;
      return result;
    end
    out_index = -1;
    used = 1'b0;
    if (beat_number < info.body_beats) begin
      out_index = beat_number;
      used = 1'b1;
    end else begin
      tail_beat = beat_number - info.body_beats;
      if (tail_beat - info.start_beat - info.split >= 0 && tail_beat - info.start_beat - info.split < info.tail_outputs - 1) begin
        out_index = info.body_beats + tail_beat - info.start_beat - info.split;
      end
      if (beat_number == info.final_beat) begin
        out_index = info.out_beats - 1;
      end
      used = (tail_beat >= info.start_beat) && (tail_beat <= info.end_beat);
    end
    if (used && resp != RESP_OKAY) begin
      error_seen = 1'b1;
    end
    finished = beat_number == info.final_beat;
    if (out_index < 0) begin
      result.skip = 1'b1;
      return result;
    end
    result.valid = 1'b1;
    result.last = out_index == info.out_beats - 1;
    for (int index = 0; index < 64; index++) begin
      position = 64 * out_index + index;
      if (position < info.len) begin
        result.keep[index] = 1'b1;
        result.data[8*index +: 8] = memory_byte(page_byte_address(info, position));
      end
    end
    result.user = {error_seen ? KIND_ERROR : KIND_PAGE, info.page, 3'd0, LEN_BITS'(info.len)};
    result.error_event = result.last && error_seen;
    return result;
  endfunction

  // ------------------------------------------------------------------
  // Stimulus and checks
  // ------------------------------------------------------------------

  typedef struct {
    logic [DATA_BITS-1:0] data;
    logic [1:0]           resp;
    logic                 last;
    logic                 null_beat;
  } beat_t;

  beat_t return_queue [$];

  int  cycle;
  int  failures;
  int  reads_sent;
  int  reads_finished;
  int  packets_done;
  int  model_finished;
  int  outputs_seen;
  int  skips_seen;
  int  events_seen;
  int  last_progress;
  int  request_percent;
  int  return_percent;
  int  read_percent;
  int  null_reads;
  int  extra_reads;
  int  aligned_tails;
  int  full_pages;
  int  body_only;
  int  class_reads [4];
  int  joined_beats;
  bit  previous_beat;
  int  previous_read;
  int  drain_cycles;
  int  reset_cycles;
  int  resets_done;
  int  abandoned;
  int  interrupted_reads;

  task automatic send_read();
    read_valid <= 1'b1;
    read_page <= reads[reads_sent].page;
    read_entry <= reads[reads_sent].entry;
    plan_requests(reads_sent);
    null_reads += int'(reads[reads_sent].null_read);
    extra_reads += int'(reads[reads_sent].extra);
    aligned_tails += int'(reads[reads_sent].tail > 0 && !reads[reads_sent].split);
    full_pages += int'(reads[reads_sent].len == 4096);
    body_only += int'(reads[reads_sent].len > 0 && reads[reads_sent].tail == 0);
    for (int class_index = 0; class_index < 4; class_index++) begin
      class_reads[class_index] += int'(reads[reads_sent].classes[class_index]);
    end
    reads_sent++;
  endtask

  task automatic start_reset();
    rst_n <= 1'b0;
    reset_cycles = 5;
    read_valid <= 1'b0;
    mem_r_valid <= 1'b0;
    mem_ar_credit <= 1'b0;
    expected_requests.delete();
    arbiter_queue.delete();
    return_queue.delete();
    for (int index = 0; index < 8; index++) begin
      expected_out[index] = '{default: 0};
      expected_finish[index] = 1'b0;
    end
    if (reads_sent > model_finished) begin
      interrupted_reads++;
    end
    abandoned += reads_sent - model_finished;
    beat_read = reads_sent;
    beat_number = 0;
    error_seen = 1'b0;
    model_finished = reads_sent;
    reads_finished = reads_sent;
    packets_done = reads_sent;
    previous_beat = 1'b0;
    last_progress = cycle;
    resets_done++;
  endtask

  task automatic fail_check(input string message);
    failures++;
    if (failures <= 20) begin
      $display("cycle %0d: %s", cycle, message);
    end
  endtask

  initial begin
    rst_n = 1'b0;
    read_valid = 1'b0;
    read_page = '0;
    read_entry = '0;
    mem_ar_credit = 1'b0;
    mem_r_valid = 1'b0;
    mem_r_data = '0;
    mem_r_resp = '0;
    mem_r_last = 1'b0;
    mem_r_null = 1'b0;
    for (int index = 0; index < 8; index++) begin
      expected_out[index] = '{default: 0};
      expected_finish[index] = 1'b0;
    end
    for (int index = 0; index < READS; index++) begin
      reads[index] = make_read(index);
    end
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
  end

  always @(posedge clk) begin
    output_t   expected;
    output_t   next_out;
    request_t  request;
    beat_t     beat;
    bit        finished;

    if (reset_cycles > 0) begin
      reset_cycles--;
      if (reset_cycles < 3) begin
        if (rd_valid !== 1'b0 || rd_skip !== 1'b0 || rd_data !== '0 || rd_user !== '0 || rd_keep !== '0 ||
            evt_read_error !== 1'b0 || read_finished !== 1'b0 || mem_ar_valid !== 1'b0) begin
          fail_check("outputs active in reset");
        end
      end
      if (reset_cycles == 0) begin
        rst_n <= 1'b1;
        send_read();
      end
    end else if (rst_n) begin
      cycle++;

      // Read-out against the beat three cycles back
      expected = expected_out[cycle % 8];
      expected_out[cycle % 8] = '{default: 0};
      if (rd_valid !== expected.valid || rd_skip !== expected.skip) begin
        fail_check($sformatf("rd_valid %b rd_skip %b, expected %b %b", rd_valid, rd_skip, expected.valid, expected.skip));
      end
      if (rd_keep !== expected.keep || rd_last !== expected.last || rd_user !== expected.user) begin
        fail_check($sformatf("keep %h last %b user %h, expected %h %b %h", rd_keep, rd_last, rd_user, expected.keep, expected.last, expected.user));
      end
      if (rd_data !== expected.data) begin
        fail_check($sformatf("data mismatch, user %h", rd_user));
      end
      if (evt_read_error !== expected.error_event) begin
        fail_check($sformatf("evt_read_error %b, expected %b", evt_read_error, expected.error_event));
      end
      if (read_finished !== expected_finish[cycle % 8]) begin
        fail_check($sformatf("read_finished %b, expected %b", read_finished, expected_finish[cycle % 8]));
      end
      expected_finish[cycle % 8] = 1'b0;
      outputs_seen += int'(rd_valid === 1'b1);
      skips_seen += int'(rd_skip === 1'b1);
      events_seen += int'(evt_read_error === 1'b1);
      reads_finished += int'(read_finished === 1'b1);
      packets_done += int'(rd_valid === 1'b1 && rd_last === 1'b1);

      // Beat now at the inputs
      if (mem_r_valid) begin
        if (previous_beat && previous_read != beat_read) begin
          joined_beats++;
        end
        previous_read = beat_read;
        next_out = expect_beat(mem_r_resp, finished);
        expected_out[(cycle + 3) % 8] = next_out;
        expected_finish[(cycle + 1) % 8] = finished;
        if (finished && mem_r_last !== 1'b1) begin
          fail_check("final beat without mem_r_last");
        end
        if (finished) begin
          beat_read++;
          beat_number = 0;
          error_seen = 1'b0;
          model_finished++;
          last_progress = cycle;
        end else begin
          beat_number++;
        end
      end
      previous_beat = mem_r_valid;

      // Burst requests in order, within the two credits
      if (mem_ar_valid) begin
        if (expected_requests.size() == 0) begin
          fail_check("unexpected burst request");
        end else begin
          request = expected_requests.pop_front();
          if (mem_ar_addr !== request.addr || mem_ar_len !== request.len ||
              mem_ar_last !== request.last || mem_ar_null !== request.null_request) begin
            fail_check($sformatf("request %h len %0d last %b null %b, expected %h %0d %b %b",
                                 mem_ar_addr, mem_ar_len, mem_ar_last, mem_ar_null,
                                 request.addr, request.len, request.last, request.null_request));
          end
          arbiter_queue.push_back(request);
          if (arbiter_queue.size() > 2) begin
            fail_check("request queue overflow");
          end
        end
      end

      // Traffic shape changes every 400 cycles
      if (cycle % 400 == 1) begin
        request_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(10, 90);
        return_percent = ($urandom_range(2) == 0) ? 100 : $urandom_range(5, 90);
        read_percent = $urandom_range(5, 100);
      end

      // Request queue of the arbiter
      mem_ar_credit <= 1'b0;
      if (arbiter_queue.size() > 0 && $urandom_range(99) < request_percent) begin
        request = arbiter_queue.pop_front();
        mem_ar_credit <= 1'b1;
        for (int index = 0; index <= int'(request.len); index++) begin
          beat.null_beat = request.null_request;
          beat.last = index == int'(request.len);
          beat.data = request.null_request ? {16{$urandom}} : memory_beat(request.addr + ADDR_BITS'(64 * index));
          beat.resp = ($urandom_range(99) < reads[request.read_number].error_percent) ? RESP_SLVERR : RESP_OKAY;
          return_queue.push_back(beat);
        end
      end

      // Returned beats with random gaps; idle cycles carry junk
      if (return_queue.size() > 0 && $urandom_range(99) < return_percent) begin
        beat = return_queue.pop_front();
        mem_r_valid <= 1'b1;
        mem_r_data <= beat.data;
        mem_r_resp <= beat.resp;
        mem_r_last <= beat.last;
        mem_r_null <= beat.null_beat;
      end else begin
        mem_r_valid <= 1'b0;
        mem_r_data <= {16{$urandom}};
        mem_r_resp <= 2'($urandom);
        mem_r_last <= 1'($urandom);
        mem_r_null <= 1'($urandom);
      end

      // New reads, at most eight open, a read being open from its request to its last read-out beat
      read_valid <= 1'b0;
      if (reads_sent < READS && reads_sent - packets_done < READ_OUTSTANDING && $urandom_range(99) < read_percent) begin
        send_read();
      end else begin
        read_page <= PAGE_BITS'($urandom);
        read_entry <= map_entry_t'({$urandom, $urandom, 24'($urandom)});
      end

      // Resets in mid-traffic; unfinished reads are dropped
      if (resets_done < 3 && reads_sent >= (resets_done + 1) * (READS / 4)) begin
        start_reset();
      end

      if (cycle - last_progress > 5000) begin
        fail_check("no progress");
        $display("UNIT FAIL");
        $finish;
      end

      if (reads_finished == READS && model_finished == READS) begin
        drain_cycles++;
      end

      if (drain_cycles == 4) begin
        $display("reads %0d, output beats %0d, skip beats %0d, error packets %0d", READS, outputs_seen, skips_seen, events_seen);
        $display("unmapped %0d, extra burst %0d, aligned tails %0d, 4 KB %0d, body only %0d, reads joined without gap %0d",
                 null_reads, extra_reads, aligned_tails, full_pages, body_only, joined_beats);
        $display("classes 0..3: %0d %0d %0d %0d", class_reads[0], class_reads[1], class_reads[2], class_reads[3]);
        $display("resets %0d, %0d of them with reads in flight, %0d reads dropped by them", resets_done, interrupted_reads, abandoned);
        if (null_reads < 50 || extra_reads < 50 || aligned_tails < 20 || full_pages < 20 || body_only < 20 ||
            events_seen < 20 || joined_beats < 20 || resets_done != 3 || interrupted_reads == 0 ||
            class_reads[0] < 50 || class_reads[1] < 50 || class_reads[2] < 50 || class_reads[3] < 50) begin
          fail_check("coverage goal missed");
        end
        if (expected_requests.size() != 0 || return_queue.size() != 0) begin
          fail_check("requests or beats left over");
        end
        $display("%s", (failures == 0) ? "UNIT PASS" : "UNIT FAIL");
        $finish;
      end
    end
  end

endmodule
