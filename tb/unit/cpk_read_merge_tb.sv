// ----------------------------------------------------------------------
// cpk_read_merge_tb.sv
// Unit testbench of the read merge
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_read_merge_tb;

  import cpk_pkg::*;

  localparam int PACKETS   = 600;
  localparam int IN_FLIGHT = 6;

  logic                 clk = 1'b0;
  logic                 rst_n;
  logic                 rd_valid;
  logic                 rd_skip;
  logic [DATA_BITS-1:0] rd_data;
  logic [STRB_BITS-1:0] rd_keep;
  logic                 rd_last;
  logic [USER_BITS-1:0] rd_user;
  logic                 regrsp_valid;
  logic [5:0]           regrsp_addr;
  logic [31:0]          regrsp_data;
  logic                 regrsp_ready;
  logic [DATA_BITS-1:0] tdata;
  logic [STRB_BITS-1:0] tkeep;
  logic                 tlast;
  logic [USER_BITS-1:0] tuser;
  logic                 tvalid;
  logic                 tready;
  logic                 credit_pop;
  logic                 credit_skip;
  logic                 read_done;

  always #0.5 clk = !clk;

  cpk_read_merge dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .rd_valid         (rd_valid),
    .rd_skip          (rd_skip),
    .rd_data          (rd_data),
    .rd_keep          (rd_keep),
    .rd_last          (rd_last),
    .rd_user          (rd_user),
    .regrsp_valid     (regrsp_valid),
    .regrsp_addr      (regrsp_addr),
    .regrsp_data      (regrsp_data),
    .regrsp_ready     (regrsp_ready),
    .m_axis_rd_tdata  (tdata),
    .m_axis_rd_tkeep  (tkeep),
    .m_axis_rd_tlast  (tlast),
    .m_axis_rd_tuser  (tuser),
    .m_axis_rd_tvalid (tvalid),
    .m_axis_rd_tready (tready),
    .credit_pop       (credit_pop),
    .credit_skip      (credit_skip),
    .read_done        (read_done)
  );

  // ----------------------------------------------------------------------
  // Source of bank beats, limited by read credits
  // ----------------------------------------------------------------------

  typedef struct {
    logic                 skip;
    logic [DATA_BITS-1:0] data;
    logic [STRB_BITS-1:0] keep;
    logic                 last;
    logic [USER_BITS-1:0] user;
  } beat_t;

  beat_t source [$];
  beat_t expected [$];
  beat_t pipe [IN_FLIGHT];
  logic  pipe_valid [IN_FLIGHT];
  int    credits;
  int    errors;
  int    packets_in;
  int    cycle;
  int    draw;
  int    send_pct;
  int    ready_pct;

  task automatic build_source();
    beat_t beat;
    int    beats;
    for (int packet = 0; packet < PACKETS; packet++) begin
      beats = ($urandom_range(0, 3) == 0) ? 1 : $urandom_range(1, 64);
      for (int index = 0; index < beats; index++) begin
        if ($urandom_range(0, 4) == 0) begin
          beat      = '{default: '0};
          beat.skip = 1'b1;
          source.push_back(beat);
        end
        beat.skip = 1'b0;
        for (int word = 0; word < DATA_BITS / 32; word++) begin
          beat.data[32*word +: 32] = $urandom();
        end
        beat.keep = {$urandom(), $urandom()};
        beat.last = index == beats - 1;
        beat.user = $urandom();
        beat.user[31:30] = 2'($urandom_range(0, 2));
        source.push_back(beat);
        expected.push_back(beat);
      end
    end
  endtask

  initial begin
    rst_n    = 1'b0;
    credits  = READ_MERGE_DEPTH;
    rd_valid = 1'b0;
    rd_skip  = 1'b0;
    rd_data  = '0;
    rd_keep  = '0;
    rd_last  = 1'b0;
    rd_user  = '0;
    for (int stage = 0; stage < IN_FLIGHT; stage++) begin
      pipe_valid[stage] = 1'b0;
    end
    build_source();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
  end

  // Credits are taken when a beat is sent and seen again on the pulses
  always @(negedge clk) begin
    cycle++;
    case ((cycle / 2000) % 3)
      0:       begin send_pct = 100; ready_pct = 100; end
      1:       begin send_pct = 80;  ready_pct = 30;  end
      default: begin send_pct = 50;  ready_pct = 70;  end
    endcase
    if (rst_n) begin
      credits += int'(credit_pop) + int'(credit_skip);
      rd_valid = pipe_valid[IN_FLIGHT-1] && !pipe[IN_FLIGHT-1].skip;
      rd_skip  = pipe_valid[IN_FLIGHT-1] && pipe[IN_FLIGHT-1].skip;
      rd_data  = pipe[IN_FLIGHT-1].data;
      rd_keep  = pipe[IN_FLIGHT-1].keep;
      rd_last  = pipe[IN_FLIGHT-1].last;
      rd_user  = pipe[IN_FLIGHT-1].user;
      for (int stage = IN_FLIGHT - 1; stage > 0; stage--) begin
        pipe[stage]       = pipe[stage-1];
        pipe_valid[stage] = pipe_valid[stage-1];
      end
      draw = $urandom_range(1, 100);
      pipe_valid[0] = 1'b0;
      if (credits > 0 && source.size() > 0 && draw <= send_pct) begin
        pipe[0]       = source.pop_front();
        pipe_valid[0] = 1'b1;
        credits--;
      end
      draw   = $urandom_range(1, 100);
      tready = draw <= ready_pct;
    end else begin
      tready = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Register responses
  // ----------------------------------------------------------------------

  int responses_sent;
  int responses_seen;
  int wait_cycles;

  initial begin
    regrsp_valid = 1'b0;
    regrsp_addr  = '0;
    regrsp_data  = '0;
    wait (rst_n);
    forever begin
      wait_cycles = $urandom_range(0, 150);
      repeat (wait_cycles) @(negedge clk);
      regrsp_valid = 1'b1;
      regrsp_addr  = 6'($urandom());
      regrsp_data  = $urandom();
      @(posedge clk);
      while (!regrsp_ready) begin
        @(posedge clk);
      end
      responses_sent++;
      @(negedge clk);
      regrsp_valid = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  logic                 held;
  logic                 queued;
  logic [DATA_BITS-1:0] held_data;
  logic [USER_BITS-1:0] held_user;
  logic                 boundary;
  logic [5:0]           response_addr;
  logic [31:0]          response_data;
  logic                 response_pending;
  int                   page_beats_out;
  int                   pops;
  int                   skips_in;
  int                   skips_out;
  int                   dones;
  int                   max_fill;
  int                   fill;
  logic                 response_left;
  logic                 ready_due;
  beat_t                want;

  initial begin
    boundary         = 1'b1;
    queued           = 1'b0;
    response_pending = 1'b0;
    response_left    = 1'b0;
    ready_due        = 1'b0;
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      if (tvalid) begin
        $display("ERROR: tvalid during reset");
        errors++;
      end
    end else begin
      // Storage never overflows: credits keep at most eight beats inside
      fill = int'(dut.count);
      for (int slot = 0; slot < 2; slot++) begin
        fill += int'(dut.slot_valid[slot] && !dut.slot_response[slot]);
      end
      if (fill > max_fill) begin
        max_fill = fill;
      end
      if (fill > READ_MERGE_DEPTH || (dut.count == dut.QUEUE_ENTRIES && rd_valid && !dut.pop)) begin
        $display("ERROR: read merge overflow, %0d beats held", fill);
        errors++;
      end

      // The decoder holds a response steady from valid until ready
      if (regrsp_valid && !response_pending) begin
        response_pending = 1'b1;
        response_left    = 1'b0;
        response_addr    = regrsp_addr;
        response_data    = regrsp_data;
      end

      // Ready comes exactly one cycle after the response beat left
      if (regrsp_ready != ready_due) begin
        $display("ERROR: regrsp_ready %b, expected %b", regrsp_ready, ready_due);
        errors++;
      end
      ready_due = 1'b0;

      // Full rate: a beat queued in one cycle is on the stream in the next
      if (queued && !tvalid) begin
        $display("ERROR: stream idle with a beat queued");
        errors++;
      end
      queued = dut.count != '0;

      // Stream stability under back-pressure
      if (held && (!tvalid || tdata != held_data || tuser != held_user)) begin
        $display("ERROR: beat changed while tready was low");
        errors++;
      end
      held      = tvalid && !tready;
      held_data = tdata;
      held_user = tuser;

      if (tvalid && tready) begin
        if (tuser[31:30] == KIND_REGISTER) begin
          responses_seen++;
          if (!boundary) begin
            $display("ERROR: register response inside a packet");
            errors++;
          end
          if (!response_pending || response_left || tuser[21:16] != response_addr || tdata[31:0] != response_data
              || tdata[DATA_BITS-1:32] != '0 || tkeep != STRB_BITS'(16'h000F) || !tlast
              || tuser[12:0] != 13'd4 || tuser[29:22] != '0 || tuser[15:13] != '0) begin
            $display("ERROR: bad register response addr %0h data %0h keep %0h user %0h",
                     tuser[21:16], tdata[31:0], tkeep, tuser);
            errors++;
          end
          response_left = 1'b1;
          ready_due     = 1'b1;
        end else begin
          page_beats_out++;
          if (expected.size() == 0) begin
            $display("ERROR: extra beat on the read stream");
            errors++;
          end else begin
            want = expected.pop_front();
            if (tdata != want.data || tkeep != want.keep || tlast != want.last || tuser != want.user) begin
              $display("ERROR: read stream beat %0d differs", page_beats_out - 1);
              errors++;
            end
          end
        end
        boundary = tlast;
      end

      if (regrsp_valid && regrsp_ready) begin
        response_pending = 1'b0;
      end

      if (credit_pop) begin
        pops++;
      end
      if (rd_skip) begin
        skips_in++;
      end
      if (credit_skip) begin
        skips_out++;
      end
      if (read_done) begin
        dones++;
      end
      if (rd_valid && rd_last) begin
        packets_in++;
      end
    end
  end

  initial begin
    wait (rst_n);
    wait (source.size() == 0);
    repeat (400) @(posedge clk);
    if (expected.size() != 0) begin
      $display("ERROR: %0d beats never left", expected.size());
      errors++;
    end
    if (pops != page_beats_out || skips_in != skips_out || dones != PACKETS || packets_in != PACKETS) begin
      $display("ERROR: pops %0d beats %0d skips %0d/%0d done %0d packets %0d",
               pops, page_beats_out, skips_in, skips_out, dones, packets_in);
      errors++;
    end
    if (responses_seen == 0 || responses_seen != responses_sent) begin
      $display("ERROR: %0d register responses sent, %0d seen", responses_sent, responses_seen);
      errors++;
    end
    if (max_fill != READ_MERGE_DEPTH) begin
      $display("ERROR: the queue never filled (%0d)", max_fill);
      errors++;
    end
    $display("beats %0d, packets %0d, skips %0d, responses %0d, most held %0d",
             page_beats_out, dones, skips_out, responses_seen, max_fill);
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
