// ----------------------------------------------------------------------
// cpk_tb_dram.sv
// AXI4 slave model of the DRAM controller
// ----------------------------------------------------------------------

module cpk_tb_dram (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   awid,
  input  logic [33:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         awvalid,
  output logic         awready,

  input  logic [511:0] wdata,
  input  logic [63:0]  wstrb,
  input  logic         wlast,
  input  logic         wvalid,
  output logic         wready,

  output logic [3:0]   bid,
  output logic [1:0]   bresp,
  output logic         bvalid,
  input  logic         bready,

  input  logic [3:0]   arid,
  input  logic [33:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  input  logic         arvalid,
  output logic         arready,

  output logic [3:0]   rid,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,
  output logic         rvalid,
  input  logic         rready
);

  timeunit 1ns;
  timeprecision 1ps;

  // ====================================================================
  // Settings
  // ====================================================================

  int unsigned b_latency      = 1000;
  int unsigned r_latency      = 40;
  // Extra latency drawn from 0 to the jitter for each burst
  int unsigned b_jitter       = 0;
  int unsigned r_jitter       = 0;
  // Read latency of the map table alone; negative for r_latency
  int          map_r_latency  = -1;
  int unsigned aw_stall_pct   = 0;
  int unsigned w_stall_pct    = 0;
  int unsigned ar_stall_pct   = 0;
  int unsigned b_gap_pct      = 0;
  int unsigned r_gap_pct      = 0;
  bit          interleave_ids = 0;

  // Channels held off while set
  bit          aw_hold        = 0;
  bit          ar_hold        = 0;
  bit          r_hold         = 0;

  // Random error rates in percent, by region
  int unsigned b_error_pct [5];
  int unsigned r_error_pct [5];

  localparam int REGION_MAP   = 0;
  localparam int REGION_COUNT = 1;
  localparam int REGION_SPILL = 2;
  localparam int REGION_POOL  = 3;
  localparam int REGION_NONE  = 4;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Reset input sampled low on this many edges before outputs must be idle
  localparam int RESET_GRACE_EDGES = 4;

  // ====================================================================
  // Statistics seen by the bench
  // ====================================================================

  longint cycle;
  longint w_beats;
  longint aw_bursts;
  longint ar_bursts;
  longint b_errors [5];
  longint r_error_beats [5];
  longint r_error_bursts [5];
  longint page_read_bursts;
  longint aw_by_region [5];
  longint ar_by_region [5];
  longint w_by_region [5];
  longint b_by_region [5];
  longint count_reads_by_bank [4];
  longint failures;

  // ====================================================================
  // Armed errors
  // ====================================================================

  typedef struct {
    int         region;
    int         skip;
    int         count;
    logic [1:0] resp;
    int         beat;
  } error_rule_t;

  error_rule_t b_rules[$];
  error_rule_t r_rules[$];

  // The next `count` write bursts to `region`, after `skip` of them, get resp
  function automatic void arm_b_error(int region, logic [1:0] resp, int count = 1, int skip = 0);
    error_rule_t rule;
    rule.region = region;
    rule.skip   = skip;
    rule.count  = count;
    rule.resp   = resp;
    rule.beat   = 0;
    b_rules.push_back(rule);
  endfunction

  // Same for read bursts; beat < 0 marks every beat of the burst
  function automatic void arm_r_error(int region, logic [1:0] resp, int count = 1, int skip = 0, int beat = 0);
    error_rule_t rule;
    rule.region = region;
    rule.skip   = skip;
    rule.count  = count;
    rule.resp   = resp;
    rule.beat   = beat;
    r_rules.push_back(rule);
  endfunction

  function automatic void disarm();
    b_rules.delete();
    r_rules.delete();
    poisoned.delete();
    for (int region = 0; region < 5; region++) begin
      b_error_pct[region] = 0;
      r_error_pct[region] = 0;
    end
  endfunction

  function automatic logic [1:0] random_error();
    return ($urandom_range(1) == 0) ? SLVERR : DECERR;
  endfunction

  function automatic logic [1:0] take_b_error(int region);
    foreach (b_rules[index]) begin
      if (b_rules[index].region == region) begin
        if (b_rules[index].skip > 0) begin
          b_rules[index].skip--;
          return OKAY;
        end
        b_rules[index].count--;
        take_b_error = b_rules[index].resp;
        if (b_rules[index].count == 0) begin
          b_rules.delete(index);
        end
        return take_b_error;
      end
    end
    if (b_error_pct[region] != 0 && $urandom_range(99) < b_error_pct[region]) begin
      return random_error();
    end
    return OKAY;
  endfunction

  function automatic void take_r_error(int region, output logic [1:0] resp, output int beat);
    resp = OKAY;
    beat = 0;
    foreach (r_rules[index]) begin
      if (r_rules[index].region == region) begin
        if (r_rules[index].skip > 0) begin
          r_rules[index].skip--;
          return;
        end
        r_rules[index].count--;
        resp = r_rules[index].resp;
        beat = r_rules[index].beat;
        if (r_rules[index].count == 0) begin
          r_rules.delete(index);
        end
        return;
      end
    end
    if (r_error_pct[region] != 0 && $urandom_range(99) < r_error_pct[region]) begin
      resp = random_error();
      beat = -1;
    end
  endfunction

  // ====================================================================
  // Storage
  // ====================================================================

  // 64 B lines by line number. A line never written reads as a pattern of
  // its own address, so a read of stale or uninitialised DRAM is visible.
  logic [511:0] lines [longint];

  function automatic logic [511:0] read_line(longint line);
    logic [511:0] data;
    if (lines.exists(line)) begin
      return lines[line];
    end
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = cpk_ref_model::mix32(line[31:0] ^ 32'hDEAD_0000 ^ word);
    end
    return data;
  endfunction

  function automatic void write_line(longint line, logic [511:0] data, logic [63:0] strobe);
    logic [511:0] old;
    old = read_line(line);
    for (int index = 0; index < 64; index++) begin
      if (strobe[index]) begin
        old[8*index +: 8] = data[8*index +: 8];
      end
    end
    lines[line] = old;
  endfunction

  // ====================================================================
  // Checks
  // ====================================================================

  function automatic void fail(string message);
    failures++;
    $display("%0.1f ns CHECK FAILED dram: %s", $realtime, message);
  endfunction

  function automatic int region_of(logic [33:0] address);
    if (address < 34'h0_0004_0000) return REGION_MAP;
    if (address < 34'h0_0008_0000) return REGION_COUNT;
    if (address < 34'h0_0018_0000) return REGION_SPILL;
    if (address[33:32] == 2'b01 && address[31:28] == 4'd0) return REGION_POOL;
    return REGION_NONE;
  endfunction

  function automatic int bank_of_control(logic [33:0] address);
    if (region_of(address) == REGION_COUNT) return int'((address - 34'h0_0004_0000) >> 15);
    if (region_of(address) == REGION_SPILL) return int'((address - 34'h0_0008_0000) >> 18);
    return -1;
  endfunction

  // Spill stacks by bank and class. A stack fills its 64 KB from the base
  // up, so a spill writes the beat above the highest one written so far or
  // one below it, and a fill reads a beat written before. A core reset
  // starts the stacks again from their bases, which stays within this.
  localparam logic [33:0] SPILL_BASE = 34'h0_0008_0000;

  int     spill_height [16];
  longint spill_writes_by_bank [4];
  longint spill_reads_by_bank [4];

  function automatic int spill_stack_of(logic [33:0] address);
    return int'((address - SPILL_BASE) >> 16);
  endfunction

  function automatic int spill_beat_of(logic [33:0] address);
    return int'((address - SPILL_BASE) >> 6) % 1024;
  endfunction

  function automatic void check_spill(string channel, logic [33:0] address);
    int stack;
    int beat;
    stack = spill_stack_of(address);
    beat  = spill_beat_of(address);
    if (channel == "AW") begin
      spill_writes_by_bank[stack / 4]++;
      if (beat > spill_height[stack]) begin
        fail($sformatf("spill to %h, beat %0d of bank %0d class %0d's stack, above its %0d beats", address, beat,
                       stack / 4, stack % 4, spill_height[stack]));
      end else if (beat == spill_height[stack]) begin
        spill_height[stack]++;
      end
    end else begin
      spill_reads_by_bank[stack / 4]++;
      if (beat >= spill_height[stack]) begin
        fail($sformatf("fill from %h, beat %0d of bank %0d class %0d's stack, never spilled (%0d beats)", address,
                       beat, stack / 4, stack % 4, spill_height[stack]));
      end
    end
  endfunction

  function automatic void check_burst(string channel, logic [3:0] id, logic [33:0] address,
                                      logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    int region;
    region = region_of(address);
    if (size != 3'd6) fail($sformatf("%s size %0d, expected 6", channel, size));
    if (burst != 2'd1) fail($sformatf("%s burst type %0d, expected INCR", channel, burst));
    if (len > 8'd3) fail($sformatf("%s len %0d above 3", channel, len));
    if (address[5:0] != 6'd0) fail($sformatf("%s address %h not on a 64 B line", channel, address));
    if ({2'b00, address[7:6]} + {2'b00, len[1:0]} > 4'd3 || len > 8'd3) begin
      fail($sformatf("%s address %h len %0d crosses 256 B", channel, address, len));
    end
    if (address[11:0] + ({4'd0, len} + 12'd1) * 12'd64 > 13'h1000) begin
      fail($sformatf("%s address %h len %0d crosses 4 KB", channel, address, len));
    end
    if (channel == "AW") begin
      if (id <= 4'd3) begin
        if (!((region == REGION_POOL && address[27:26] == id[1:0]) ||
              ((region == REGION_COUNT || region == REGION_SPILL) && bank_of_control(address) == id))) begin
          fail($sformatf("AW id %0d address %h outside bank %0d's regions", id, address, id));
        end
      end else if (id == 4'd4) begin
        if (region != REGION_MAP) fail($sformatf("AW id 4 address %h outside the map table", address));
      end else begin
        fail($sformatf("AW id %0d not used by the block", id));
      end
      if (region == REGION_SPILL) check_spill(channel, address);
    end else begin
      if (id == 4'd0) begin
        if (region != REGION_POOL) fail($sformatf("AR id 0 address %h outside the slot pools", address));
      end else if (id == 4'd4) begin
        if (region != REGION_MAP || len != 8'd0) fail($sformatf("AR id 4 address %h len %0d not a map line", address, len));
      end else if (id >= 4'd8 && id <= 4'd11) begin
        if (bank_of_control(address) != int'(id) - 8 || len != 8'd0) begin
          fail($sformatf("AR id %0d address %h len %0d not a control line of bank %0d", id, address, len, id - 8));
        end
      end else begin
        fail($sformatf("AR id %0d not used by the block", id));
      end
      if (region == REGION_SPILL) check_spill(channel, address);
    end
  endfunction

  // ====================================================================
  // Queues
  // ====================================================================

  typedef struct {
    logic [3:0]  id;
    logic [33:0] address;
    int          beats;
    int          region;
  } address_t;

  typedef struct {
    logic [511:0] data;
    logic [63:0]  strobe;
    logic         last;
  } write_beat_t;

  typedef struct {
    logic [3:0]   id;
    logic [33:0]  address;
    int           beats;
    int           region;
    longint       due;
    logic [1:0]   resp;
    logic [511:0] data   [4];
    logic [63:0]  strobe [4];
  } write_burst_t;

  typedef struct {
    logic [3:0]   id;
    logic [33:0]  address;
    int           beats;
    int           region;
    longint       due;
    logic [1:0]   resp;
    int           error_beat;
    logic [511:0] data [4];
  } read_burst_t;

  // Write bursts carrying a beat that starts with one of these words get
  // SLVERR, once each
  int          poisoned[longint unsigned];

  function automatic void arm_b_error_on_beat(logic [511:0] beat);
    poisoned[beat[63:0]] = 1;
  endfunction

  function automatic bit take_poisoned(write_burst_t burst);
    for (int index = 0; index < burst.beats && index < 4; index++) begin
      if (burst.strobe[index] == '1 && poisoned.exists(burst.data[index][63:0])) begin
        poisoned.delete(burst.data[index][63:0]);
        return 1;
      end
    end
    return 0;
  endfunction

  address_t     aw_queue[$];
  write_beat_t  w_queue[$];
  write_burst_t b_queue[16][$];
  read_burst_t  r_queue[16][$];
  int           r_beat[16];
  int           r_locked_id;

  write_burst_t current_write;
  int           current_write_beats;

  // Previous-edge state for the stability checks
  logic         aw_stalled;
  logic         w_stalled;
  logic         ar_stalled;
  logic [50:0]  aw_held;
  logic [576:0] w_held;
  logic [50:0]  ar_held;
  int           reset_edges;
  bit           reset_seen;

  function automatic void clear();
    aw_queue.delete();
    w_queue.delete();
    for (int id = 0; id < 16; id++) begin
      b_queue[id].delete();
      r_queue[id].delete();
      r_beat[id] = 0;
    end
    r_locked_id         = -1;
    current_write_beats = 0;
  endfunction

  // Joins W beats to their AW in order and schedules the response
  function automatic void join_write_beats();
    while (aw_queue.size() > 0 && w_queue.size() > 0) begin
      address_t    head;
      write_beat_t beat;
      head = aw_queue[0];
      beat = w_queue.pop_front();
      if (current_write_beats == 0) begin
        current_write.id      = head.id;
        current_write.address = head.address;
        current_write.beats   = head.beats;
        current_write.region  = head.region;
      end
      if (current_write_beats < 4) begin
        current_write.data[current_write_beats]   = beat.data;
        current_write.strobe[current_write_beats] = beat.strobe;
      end
      if (beat.last != (current_write_beats == head.beats - 1)) begin
        fail($sformatf("wlast %0d on beat %0d of a %0d-beat burst to %h", beat.last,
                       current_write_beats, head.beats, head.address));
      end
      current_write_beats++;
      if (current_write_beats == head.beats) begin
        void'(aw_queue.pop_front());
        w_by_region[head.region] += head.beats;
        current_write.due  = cycle + b_latency + ((b_jitter != 0) ? $urandom_range(b_jitter) : 0);
        current_write.resp = take_poisoned(current_write) ? SLVERR : take_b_error(head.region);
        if (current_write.resp != OKAY) begin
          b_errors[head.region]++;
        end
        b_queue[head.id].push_back(current_write);
        current_write_beats = 0;
      end
    end
  endfunction

  // ====================================================================
  // Channel logic
  // ====================================================================

  initial begin
    awready = 1'b0;
    wready  = 1'b0;
    arready = 1'b0;
    bvalid  = 1'b0;
    rvalid  = 1'b0;
    bid     = '0;
    bresp   = '0;
    rid     = '0;
    rdata   = '0;
    rresp   = '0;
    rlast   = 1'b0;
    cycle   = 0;
    failures = 0;
    reset_edges = 0;
    reset_seen  = 0;
    aw_stalled = 0;
    w_stalled  = 0;
    ar_stalled = 0;
    for (int region = 0; region < 5; region++) begin
      b_error_pct[region] = 0;
      r_error_pct[region] = 0;
      b_errors[region] = 0;
      r_error_beats[region] = 0;
      r_error_bursts[region] = 0;
      aw_by_region[region] = 0;
      ar_by_region[region] = 0;
      w_by_region[region] = 0;
      b_by_region[region] = 0;
    end
    for (int bank = 0; bank < 4; bank++) begin
      count_reads_by_bank[bank]  = 0;
      spill_writes_by_bank[bank] = 0;
      spill_reads_by_bank[bank]  = 0;
    end
    foreach (spill_height[stack]) begin
      spill_height[stack] = 0;
    end
    w_beats = 0;
    aw_bursts = 0;
    ar_bursts = 0;
    page_read_bursts = 0;
    clear();
  end

  always @(posedge clk) begin
    cycle++;

    // Reset: the controller loses every transaction but keeps its contents
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= RESET_GRACE_EDGES && (awvalid || wvalid || arvalid)) begin
        fail($sformatf("valid on AW %0d W %0d AR %0d while rst_mem_n is low", awvalid, wvalid, arvalid));
      end
      clear();
      reset_seen = 1;
      awready    <= 1'b0;
      wready     <= 1'b0;
      arready    <= 1'b0;
      bvalid     <= 1'b0;
      rvalid     <= 1'b0;
      rlast      <= 1'b0;
      aw_stalled <= 1'b0;
      w_stalled  <= 1'b0;
      ar_stalled <= 1'b0;
    end else begin
      reset_edges = 0;

      // Stability of every valid until its ready
      if (aw_stalled && (!awvalid || {awid, awaddr, awlen, awsize, awburst} != aw_held)) begin
        fail("AW dropped or changed before awready");
      end
      if (w_stalled && (!wvalid || {wdata, wstrb, wlast} != w_held)) begin
        fail("W dropped or changed before wready");
      end
      if (ar_stalled && (!arvalid || {arid, araddr, arlen, arsize, arburst} != ar_held)) begin
        fail("AR dropped or changed before arready");
      end
      aw_stalled <= awvalid && !awready;
      w_stalled  <= wvalid && !wready;
      ar_stalled <= arvalid && !arready;
      aw_held    <= {awid, awaddr, awlen, awsize, awburst};
      w_held     <= {wdata, wstrb, wlast};
      ar_held    <= {arid, araddr, arlen, arsize, arburst};

      // AW
      if (awvalid && awready) begin
        address_t request;
        check_burst("AW", awid, awaddr, awlen, awsize, awburst);
        request.id      = awid;
        request.address = awaddr;
        request.beats   = int'(awlen) + 1;
        request.region  = region_of(awaddr);
        aw_queue.push_back(request);
        aw_bursts++;
        aw_by_region[request.region]++;
      end

      // W
      if (wvalid && wready) begin
        write_beat_t beat;
        beat.data   = wdata;
        beat.strobe = wstrb;
        beat.last   = wlast;
        w_queue.push_back(beat);
        w_beats++;
      end
      join_write_beats();

      // AR, with data taken when the request is accepted
      if (arvalid && arready) begin
        read_burst_t burst;
        logic [1:0]  resp;
        int          beat;
        check_burst("AR", arid, araddr, arlen, arsize, arburst);
        burst.id      = arid;
        burst.address = araddr;
        burst.beats   = int'(arlen) + 1;
        burst.region  = region_of(araddr);
        burst.due     = cycle + ((burst.region == REGION_MAP && map_r_latency >= 0) ? map_r_latency : r_latency) +
                        ((r_jitter != 0) ? $urandom_range(r_jitter) : 0);
        for (int index = 0; index < 4; index++) begin
          burst.data[index] = read_line(longint'(araddr >> 6) + index);
        end
        take_r_error(burst.region, resp, beat);
        burst.resp       = resp;
        burst.error_beat = beat;
        if (resp != OKAY) begin
          r_error_bursts[burst.region]++;
        end
        if (arid == 4'd0) begin
          page_read_bursts++;
        end
        if (burst.region == REGION_COUNT && bank_of_control(araddr) < 4) begin
          count_reads_by_bank[bank_of_control(araddr)]++;
        end
        r_queue[arid].push_back(burst);
        ar_bursts++;
        ar_by_region[burst.region]++;
      end

      // B, written to storage only when the response is taken
      if (bvalid && bready) begin
        write_burst_t done;
        done = b_queue[bid].pop_front();
        b_by_region[done.region]++;
        if (done.resp == OKAY) begin
          for (int index = 0; index < done.beats && index < 4; index++) begin
            write_line(longint'(done.address >> 6) + index, done.data[index], done.strobe[index]);
          end
        end
      end
      if (!bvalid || bready) begin
        int     chosen;
        longint oldest;
        chosen = -1;
        oldest = 0;
        if ($urandom_range(99) >= b_gap_pct) begin
          for (int id = 0; id < 16; id++) begin
            if (b_queue[id].size() > 0 && b_queue[id][0].due <= cycle) begin
              if (chosen < 0 || b_queue[id][0].due < oldest) begin
                chosen = id;
                oldest = b_queue[id][0].due;
              end
            end
          end
        end
        if (chosen >= 0) begin
          bvalid <= 1'b1;
          bid    <= chosen[3:0];
          bresp  <= b_queue[chosen][0].resp;
        end else begin
          bvalid <= 1'b0;
        end
      end

      // R
      if (rvalid && rready) begin
        r_beat[rid]++;
        if (rlast) begin
          void'(r_queue[rid].pop_front());
          r_beat[rid] = 0;
          r_locked_id = -1;
        end
      end
      if (!rvalid || rready) begin
        int chosen;
        int eligible[$];
        chosen = -1;
        eligible.delete();
        if (!r_hold && $urandom_range(99) >= r_gap_pct) begin
          if (!interleave_ids && r_locked_id >= 0) begin
            chosen = r_locked_id;
          end else begin
            for (int id = 0; id < 16; id++) begin
              if (r_queue[id].size() > 0 && r_queue[id][0].due <= cycle) begin
                eligible.push_back(id);
              end
            end
            if (eligible.size() > 0) begin
              chosen = interleave_ids ? eligible[$urandom_range(eligible.size() - 1)] : eligible[0];
            end
          end
        end
        if (chosen >= 0) begin
          read_burst_t burst;
          int          beat;
          logic [1:0]  resp;
          burst = r_queue[chosen][0];
          beat  = r_beat[chosen];
          resp  = (burst.error_beat < 0 || burst.error_beat == beat) ? burst.resp : OKAY;
          if (resp != OKAY) begin
            r_error_beats[burst.region]++;
          end
          rvalid      <= 1'b1;
          rid         <= chosen[3:0];
          rdata       <= (beat < 4) ? burst.data[beat] : read_line(longint'(burst.address >> 6) + beat);
          rresp       <= resp;
          rlast       <= (beat == burst.beats - 1);
          r_locked_id = chosen;
        end else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // Readies, never stalled in the first cycle after reset
      awready    <= !aw_hold && (reset_seen || ($urandom_range(99) >= aw_stall_pct));
      wready     <= !aw_hold && (reset_seen || ($urandom_range(99) >= w_stall_pct));
      arready    <= !ar_hold && (reset_seen || ($urandom_range(99) >= ar_stall_pct));
      reset_seen = 0;
    end
  end

  // Write bursts taken and not yet answered
  function automatic int writes_open();
    int count;
    count = aw_queue.size() + w_queue.size();
    for (int id = 0; id < 16; id++) begin
      count += b_queue[id].size();
    end
    return count;
  endfunction

  // Transactions still open, for the end-of-run audit
  function automatic int open_transactions();
    int count;
    count = aw_queue.size() + w_queue.size();
    for (int id = 0; id < 16; id++) begin
      count += b_queue[id].size() + r_queue[id].size();
    end
    return count;
  endfunction

endmodule
