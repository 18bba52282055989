// ----------------------------------------------------------------------
// cpk_bank_dram.sv
// Memory arbiter and DRAM model at a bank's memory port
// ----------------------------------------------------------------------

module cpk_bank_dram
  import cpk_pkg::*;
  import cpk_bank_ref::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 mem_aw_valid,
  input  logic [ADDR_BITS-1:0] mem_aw_addr,
  input  logic [1:0]           mem_aw_len,
  output logic                 mem_aw_credit,
  output logic                 mem_w_gnt,
  input  logic                 mem_w_valid,
  input  logic [DATA_BITS-1:0] mem_w_data,
  input  logic [STRB_BITS-1:0] mem_w_strb,
  input  logic                 mem_w_last,
  output logic                 mem_b_valid,
  output logic [1:0]           mem_b_resp,
  input  logic                 mem_ar_valid,
  input  logic [ADDR_BITS-1:0] mem_ar_addr,
  input  logic [1:0]           mem_ar_len,
  input  logic                 mem_ar_last,
  input  logic                 mem_ar_null,
  output logic                 mem_ar_credit,
  input  logic                 mem_cr_valid,
  input  logic [ADDR_BITS-1:0] mem_cr_addr,
  output logic                 mem_cr_credit,
  output logic                 mem_r_valid,
  output logic                 mem_r_ctl_valid,
  output logic [DATA_BITS-1:0] mem_r_data,
  output logic [1:0]           mem_r_resp,
  output logic                 mem_r_last,
  output logic                 mem_r_null
);

  // ====================================================================
  // Settings, changed by the tests between phases
  // ====================================================================

  int b_latency_min   = 4;
  int b_latency_max   = 40;
  int r_latency_min   = 6;
  int r_latency_max   = 30;
  int cr_latency_min  = 6;
  int cr_latency_max  = 40;
  int grant_gap_min   = 0;
  real w_share        = 1.0;
  int grant_gap_max   = 3;
  int grant_delay     = 0;
  int credit_delay    = 2;
  int r_gap_percent   = 10;

  // Error responses in percent, by region, and forced ones by count
  int pool_error_pct  = 0;
  int count_error_pct = 0;
  int spill_error_pct = 0;
  int read_error_pct  = 0;
  int cr_error_pct    = 0;
  int pool_errors_due = 0;
  int count_errors_due = 0;
  int spill_errors_due = 0;
  int cr_errors_due   = 0;

  // Figures
  longint w_beats         = 0;
  longint aw_bursts       = 0;
  longint count_writes    = 0;
  longint spill_writes    = 0;
  longint count_fills     = 0;
  longint list_fills      = 0;
  longint page_beats      = 0;
  longint cr_errors       = 0;
  longint spill_errors    = 0;
  longint count_errors    = 0;
  longint pool_errors     = 0;
  longint read_errors     = 0;
  longint count_open      = 0;
  longint count_open_most = 0;
  longint control_peak    = 0;
  bit     r_hold          = 0;

  localparam int REGION_POOL  = 0;
  localparam int REGION_COUNT = 1;
  localparam int REGION_SPILL = 2;

  function automatic int region_of(input logic [ADDR_BITS-1:0] addr);
    logic [ADDR_BITS-1:0] count_base;
    logic [ADDR_BITS-1:0] spill_base;
    logic [ADDR_BITS-1:0] pool_base;
    count_base = LIVE_COUNT_BASE + {17'd0, model.bank, 15'd0};
    spill_base = SPILL_BASE + {14'd0, model.bank, 18'd0};
    pool_base  = POOL_BASE + {6'd0, model.bank, 26'd0};
    if (addr >= pool_base && addr < pool_base + 34'h400_0000) return REGION_POOL;
    if (addr >= count_base && addr < count_base + 34'h8000) return REGION_COUNT;
    if (addr >= spill_base && addr < spill_base + 34'h4_0000) return REGION_SPILL;
    return -1;
  endfunction

  function automatic bit chance(input int percent);
    return $urandom_range(0, 99) < percent;
  endfunction

  // ====================================================================
  // Write port
  // ====================================================================

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    int                   beats;
    int                   region;
    bit                   okay;
    longint               issue_cycle;
  } burst_t;

  typedef struct {
    longint due;
    bit     okay;
    int     region;
    longint key;
    longint issue_cycle;
  } answer_t;

  burst_t  waiting[$];
  burst_t  streaming[$];
  answer_t answers[$];
  longint  credit_due[$];
  int      aw_held;
  longint  next_grant;
  longint  beat_due[$];
  int      stream_beat;

  always @(negedge clk) begin
    mem_w_gnt     = 1'b0;
    mem_aw_credit = 1'b0;
    mem_b_valid   = 1'b0;
    mem_b_resp    = 2'($urandom);
    if (!rst_n) begin
      waiting.delete();
      streaming.delete();
      answers.delete();
      credit_due.delete();
      beat_due.delete();
      aw_held     = 0;
      next_grant  = 0;
      stream_beat = 0;
      count_open  = 0;
    end else begin
      // New write burst
      if (mem_aw_valid) begin
        burst_t b;
        b.addr        = mem_aw_addr;
        b.beats       = int'(mem_aw_len) + 1;
        b.region      = region_of(mem_aw_addr);
        b.issue_cycle = model.cycle;
        aw_held++;
        aw_bursts++;
        if (aw_held > 2) model.fail("write burst sent without an AW credit");
        if (mem_aw_addr[5:0] != 6'd0) model.fail($sformatf("write burst at %h not beat aligned", mem_aw_addr));
        if (int'(mem_aw_addr[7:6]) + b.beats > 4) model.fail($sformatf("write burst at %h crosses 256 bytes", mem_aw_addr));
        case (b.region)
          REGION_POOL: begin
            b.okay = !(pool_errors_due > 0 || chance(pool_error_pct));
            if (pool_errors_due > 0) pool_errors_due--;
          end
          REGION_COUNT: begin
            b.okay = !(count_errors_due > 0 || chance(count_error_pct));
            if (count_errors_due > 0) count_errors_due--;
            count_writes++;
            count_open++;
            if (count_open > count_open_most) count_open_most = count_open;
            if (count_open > 64) model.fail($sformatf("%0d live-count write-backs outstanding", count_open));
            if (b.beats != 1) model.fail("live-count write-back longer than one beat");
          end
          REGION_SPILL: begin
            b.okay = !(spill_errors_due > 0 || chance(spill_error_pct));
            if (spill_errors_due > 0) spill_errors_due--;
            spill_writes++;
            if (b.beats != 1) model.fail("free-list spill longer than one beat");
          end
          default: begin
            b.okay = 1'b1;
            model.fail($sformatf("write burst at %h outside the bank's regions", mem_aw_addr));
          end
        endcase
        if (b.region == REGION_POOL) begin
          write_record_t record;
          record.issue_cycle  = model.cycle;
          record.answer_cycle = -1;
          record.okay         = 0;
          model.writes[longint'(mem_aw_addr >> 8)] = record;
        end
        if (!b.okay) begin
          if (b.region == REGION_POOL) model.error_issue_cycles.push_back(model.cycle);
        end
        waiting.push_back(b);
      end

      // Grant the oldest burst, spaced by the length of the one before and
      // at least grant_delay cycles after its AW
      if (waiting.size() > 0 && model.cycle >= next_grant &&
          model.cycle >= waiting[0].issue_cycle + longint'(grant_delay)) begin
        burst_t b;
        b = waiting.pop_front();
        streaming.push_back(b);
        mem_w_gnt  = 1'b1;
        next_grant = model.cycle + longint'($ceil(real'(b.beats) / w_share)) +
                     $urandom_range(grant_gap_min, grant_gap_max);
        for (int k = 0; k < b.beats; k++) beat_due.push_back(model.cycle + 2 + k);
      end

      // Beats, each a fixed time after its grant and without gaps
      if (mem_w_valid) begin
        if (beat_due.size() == 0 || beat_due[0] != model.cycle) begin
          model.fail("W beat outside its granted slot");
        end else begin
          burst_t               b;
          logic [ADDR_BITS-1:0] addr;
          bit                   last;
          void'(beat_due.pop_front());
          b    = streaming[0];
          addr = b.addr + ADDR_BITS'(64 * stream_beat);
          last = stream_beat == b.beats - 1;
          w_beats++;
          if (mem_w_last !== last) model.fail($sformatf("mem_w_last %b on beat %0d of %0d", mem_w_last, stream_beat, b.beats));
          case (b.region)
            REGION_POOL: begin
              // Strobes are whole, except a prefix on an image's last beat
              if (!last && mem_w_strb != '1) model.fail("partial strobe before a burst's last beat");
              if (last && ((mem_w_strb & (mem_w_strb + 64'd1)) != 64'd0 || mem_w_strb == '0)) begin
                model.fail($sformatf("last beat strobe %h is not a prefix", mem_w_strb));
              end
              model.check_pool_write(addr, mem_w_strb);
            end
            REGION_COUNT: begin
              int lane;
              lane = -1;
              for (int k = 0; k < 32; k++) begin
                if (mem_w_strb == (64'h3 << (2 * k))) lane = k;
              end
              if (lane < 0) model.fail($sformatf("live-count strobe %h", mem_w_strb));
              if (mem_w_data != {32{mem_w_data[15:0]}}) model.fail("live-count value not repeated in every lane");
              if (mem_w_data[15:0] == 16'd0 || mem_w_data[15:0] > 16'd512) begin
                model.fail($sformatf("live count %0d written back", mem_w_data[15:0]));
              end
              if (lane >= 0) begin
                model.check_count_write(int'((addr - LIVE_COUNT_BASE - {17'd0, model.bank, 15'd0}) >> 1) + lane,
                                        int'(mem_w_data[15:0]));
              end
            end
            REGION_SPILL: begin
              if (mem_w_strb != '1) model.fail("spill beat with a partial strobe");
            end
            default: begin
            end
          endcase
          if (b.okay) model.write_line(addr, mem_w_data, mem_w_strb);
          if (last) begin
            answer_t a;
            a.due         = model.cycle + longint'($urandom_range(b_latency_min, b_latency_max));
            a.okay        = b.okay;
            a.region      = b.region;
            a.key         = longint'(b.addr >> 8);
            a.issue_cycle = (b.region == REGION_POOL) ? b.issue_cycle : -1;
            if (answers.size() > 0 && answers[$].due > a.due) a.due = answers[$].due;
            answers.push_back(a);
            credit_due.push_back(model.cycle + longint'($urandom_range(1, credit_delay + 1)));
            void'(streaming.pop_front());
            stream_beat = 0;
          end else begin
            stream_beat++;
          end
        end
      end else if (beat_due.size() > 0 && beat_due[0] <= model.cycle) begin
        model.fail("granted W beat missing");
        void'(beat_due.pop_front());
      end
      if (!mem_w_valid && mem_w_last) model.fail("mem_w_last without a beat");

      // Credits back as bursts leave the AW queue
      if (credit_due.size() > 0 && credit_due[0] <= model.cycle) begin
        void'(credit_due.pop_front());
        mem_aw_credit = 1'b1;
        aw_held--;
      end

      // Responses in issue order
      if (answers.size() > 0 && answers[0].due <= model.cycle) begin
        answer_t a;
        a = answers.pop_front();
        mem_b_valid = 1'b1;
        mem_b_resp  = a.okay ? RESP_OKAY : ((a.key[0]) ? RESP_SLVERR : 2'b11);
        if (a.region == REGION_COUNT) count_open--;
        if (!a.okay) begin
          case (a.region)
            REGION_POOL:  pool_errors++;
            REGION_COUNT: count_errors++;
            REGION_SPILL: spill_errors++;
            default: begin
            end
          endcase
        end
        if (a.issue_cycle >= 0 && model.writes.exists(a.key) && model.writes[a.key].issue_cycle == a.issue_cycle) begin
          model.writes[a.key].answer_cycle = model.cycle;
          model.writes[a.key].okay         = a.okay;
        end
      end
    end
  end

  // ====================================================================
  // Read ports
  // ====================================================================

  typedef struct {
    longint               due;
    logic [ADDR_BITS-1:0] addr;
    int                   beats;
    int                   read;
    bit                   last;
    bit                   null_read;
  } read_request_t;

  typedef struct {
    longint               due;
    logic [ADDR_BITS-1:0] addr;
    bit                   okay;
  } control_request_t;

  read_request_t    page_queue[$];
  control_request_t control_queue[$];
  longint           ar_credit_due[$];
  longint           cr_credit_due[$];
  int               ar_held;
  int               cr_held;
  int               read_beat;

  always @(negedge clk) begin
    mem_ar_credit   = 1'b0;
    mem_cr_credit   = 1'b0;
    mem_r_valid     = 1'b0;
    mem_r_ctl_valid = 1'b0;
    mem_r_last      = 1'b0;
    mem_r_null      = 1'b0;
    // The read bus is shared by all banks and carries other beats between ours
    mem_r_data      = {16{$urandom}};
    mem_r_resp      = 2'($urandom);
    if (!rst_n) begin
      page_queue.delete();
      control_queue.delete();
      ar_credit_due.delete();
      cr_credit_due.delete();
      ar_held   = 0;
      cr_held   = 0;
      read_beat = 0;
    end else begin
      if (mem_ar_valid) begin
        read_request_t request;
        ar_held++;
        if (ar_held > 2) model.fail("page read burst sent without an AR credit");
        if (model.read_bursts.size() == 0) begin
          model.fail($sformatf("page read burst at %h with no read waiting", mem_ar_addr));
        end else begin
          read_burst_t expected;
          expected = model.read_bursts.pop_front();
          if (mem_ar_null !== expected.null_read || mem_ar_last !== expected.last ||
              (!expected.null_read && (mem_ar_addr !== expected.addr ||
                                       int'(mem_ar_len) + 1 != expected.beats))) begin
            model.fail($sformatf("page read burst %h len %0d last %b null %b, expected %h len %0d last %b null %b",
                                 mem_ar_addr, mem_ar_len, mem_ar_last, mem_ar_null,
                                 expected.addr, expected.beats - 1, expected.last, expected.null_read));
          end
          request.due       = model.cycle + longint'($urandom_range(r_latency_min, r_latency_max));
          request.addr      = mem_ar_addr;
          request.beats     = expected.beats;
          request.read      = expected.read;
          request.last      = expected.last;
          request.null_read = expected.null_read;
          if (page_queue.size() > 0 && page_queue[$].due > request.due) request.due = page_queue[$].due;
          page_queue.push_back(request);
        end
        ar_credit_due.push_back(model.cycle + longint'($urandom_range(1, credit_delay + 1)));
      end

      if (mem_cr_valid) begin
        control_request_t request;
        cr_held++;
        if (cr_held > 1) model.fail("control read sent without a credit");
        case (region_of(mem_cr_addr))
          REGION_COUNT: count_fills++;
          REGION_SPILL: list_fills++;
          default: model.fail($sformatf("control read at %h outside the bank's regions", mem_cr_addr));
        endcase
        if (mem_cr_addr[5:0] != 6'd0) model.fail("control read not beat aligned");
        request.due  = model.cycle + longint'($urandom_range(cr_latency_min, cr_latency_max));
        request.addr = mem_cr_addr;
        request.okay = !(cr_errors_due > 0 || chance(cr_error_pct));
        if (cr_errors_due > 0) cr_errors_due--;
        if (control_queue.size() > 0 && control_queue[$].due > request.due) request.due = control_queue[$].due;
        control_queue.push_back(request);
        if (control_queue.size() > control_peak) control_peak = control_queue.size();
        cr_credit_due.push_back(model.cycle + longint'($urandom_range(1, credit_delay + 1)));
      end

      if (ar_credit_due.size() > 0 && ar_credit_due[0] <= model.cycle) begin
        void'(ar_credit_due.pop_front());
        mem_ar_credit = 1'b1;
        ar_held--;
      end
      if (cr_credit_due.size() > 0 && cr_credit_due[0] <= model.cycle) begin
        void'(cr_credit_due.pop_front());
        mem_cr_credit = 1'b1;
        cr_held--;
      end

      // One beat a cycle on the shared bus, control reads first
      if (control_queue.size() > 0 && control_queue[0].due <= model.cycle) begin
        control_request_t request;
        request = control_queue.pop_front();
        mem_r_ctl_valid = 1'b1;
        mem_r_data      = model.read_line(request.addr);
        mem_r_resp      = request.okay ? RESP_OKAY : RESP_SLVERR;
        mem_r_last      = 1'b1;
        if (!request.okay) cr_errors++;
      end else if (page_queue.size() > 0 && page_queue[0].due <= model.cycle && !r_hold &&
                   !chance(r_gap_percent)) begin
        int  id;
        bit  error;
        id    = page_queue[0].read;
        error = chance(read_error_pct);
        mem_r_valid = 1'b1;
        mem_r_null  = page_queue[0].null_read;
        mem_r_data  = page_queue[0].null_read ? {16{$urandom}} : model.read_line(page_queue[0].addr);
        mem_r_resp  = error ? RESP_SLVERR : RESP_OKAY;
        if (error) read_errors++;
        if (error && model.beat_used(id, model.reads[id].dram_beats) && model.reads[id].used_error_beat < 0) begin
          model.reads[id].used_error_beat = model.reads[id].dram_beats;
        end
        model.beat_at[model.cycle] = longint'(id) << 8 | longint'(model.reads[id].dram_beats);
        model.reads[id].dram_beats++;
        page_beats++;
        page_queue[0].addr  = page_queue[0].addr + 64;
        page_queue[0].beats = page_queue[0].beats - 1;
        if (page_queue[0].beats == 0) begin
          mem_r_last = 1'b1;
          if (page_queue[0].last) model.read_dram_done(id);
          void'(page_queue.pop_front());
        end
      end
      if (model.beat_at.exists(model.cycle - 8)) model.beat_at.delete(model.cycle - 8);
    end
  end

  function automatic bit idle();
    return waiting.size() == 0 && streaming.size() == 0 && answers.size() == 0 && credit_due.size() == 0 &&
           page_queue.size() == 0 && control_queue.size() == 0 && ar_credit_due.size() == 0 &&
           cr_credit_due.size() == 0;
  endfunction

endmodule
