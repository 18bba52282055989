// ----------------------------------------------------------------------
// cpk_mem_arbiter_tb.sv
// Unit testbench of the memory-port arbiter
// ----------------------------------------------------------------------

`timescale 1ps/1ps

module cpk_mem_arbiter_tb #(
  parameter bit W_OVERLAP = 1'b1
);

  import cpk_pkg::*;

  // ----------------------------------------------------------------------
  // Settings
  // ----------------------------------------------------------------------

  int    core_period = 1000;
  int    mem_period  = 1250;
  int    seed        = 1;
  int    w_lag       = 5;
  int    error_rate  = 8;
  int    use_floor   = 0;
  int    run_cycles  = 20000;
  int    reset_count = 12;
  int    w_gaps      = 0;
  string test_name   = "traffic";
  int    errors      = 0;

  localparam logic [ADDR_BITS-1:0] WRITE_BASE     = 34'h2_0000_0000;
  localparam logic [ADDR_BITS-1:0] MAP_WRITE_BASE = 34'h2_8000_0000;
  localparam logic [ADDR_BITS-1:0] READ_BASE      = 34'h3_0000_0000;

  // ----------------------------------------------------------------------
  // Clocks and resets
  // ----------------------------------------------------------------------

  logic clk_core   = 1'b0;
  logic clk_mem    = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_mem_n  = 1'b0;
  logic rst_core_sync_n;
  logic rst_mem_sync_n;
  logic core_rst_n;

  initial begin
    void'($value$plusargs("core_period=%d", core_period));
    void'($value$plusargs("mem_period=%d", mem_period));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("w_lag=%d", w_lag));
    void'($value$plusargs("error_rate=%d", error_rate));
    void'($value$plusargs("use_floor=%d", use_floor));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("resets=%d", reset_count));
    void'($value$plusargs("w_gaps=%d", w_gaps));
    void'($value$plusargs("test=%s", test_name));
    void'($urandom(seed));
  end

  initial begin
    #(core_period / 3);
    forever begin
      #(core_period / 2) clk_core = 1'b1;
      #(core_period - core_period / 2) clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #(mem_period / 2) clk_mem = 1'b1;
      #(mem_period - mem_period / 2) clk_mem = 1'b0;
    end
  end

  cpk_reset_sync u_core_reset (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (rst_core_sync_n)
  );

  cpk_reset_sync u_mem_reset (
    .clk       (clk_mem),
    .rst_in_n  (rst_mem_n),
    .rst_out_n (rst_mem_sync_n)
  );

  // ----------------------------------------------------------------------
  // Device under test
  // ----------------------------------------------------------------------

  logic [NUM_BANKS-1:0]                bank_aw_valid = '0;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0] bank_aw_addr  = '0;
  logic [NUM_BANKS-1:0][1:0]           bank_aw_len   = '0;
  logic [NUM_BANKS-1:0]                bank_aw_credit;
  logic [NUM_BANKS-1:0]                bank_w_gnt;
  logic                                w_valid = 1'b0;
  logic [DATA_BITS-1:0]                w_data  = '0;
  logic [STRB_BITS-1:0]                w_strb  = '0;
  logic                                w_last  = 1'b0;
  logic [NUM_BANKS-1:0]                bank_b_valid;
  logic [1:0]                          b_resp;
  logic [NUM_BANKS-1:0]                bank_ar_valid = '0;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0] bank_ar_addr  = '0;
  logic [NUM_BANKS-1:0][1:0]           bank_ar_len   = '0;
  logic [NUM_BANKS-1:0]                bank_ar_last  = '0;
  logic [NUM_BANKS-1:0]                bank_ar_null  = '0;
  logic [NUM_BANKS-1:0]                bank_ar_credit;
  logic [NUM_BANKS-1:0]                bank_cr_valid = '0;
  logic [NUM_BANKS-1:0][ADDR_BITS-1:0] bank_cr_addr  = '0;
  logic [NUM_BANKS-1:0]                bank_cr_credit;
  logic [NUM_BANKS-1:0]                r_valid;
  logic [NUM_BANKS-1:0]                r_ctl_valid;
  logic [DATA_BITS-1:0]                r_data;
  logic [1:0]                          r_resp;
  logic                                r_last;
  logic                                r_null;
  logic                                ro_valid = 1'b0;
  logic [1:0]                          ro_bank  = '0;
  logic                                ro_ready;
  logic                                mw_aw_valid = 1'b0;
  logic [ADDR_BITS-1:0]                mw_aw_addr  = '0;
  logic [1:0]                          mw_aw_len   = '0;
  logic                                mw_aw_ready;
  logic                                mw_w_valid = 1'b0;
  logic [DATA_BITS-1:0]                mw_w_data  = '0;
  logic [STRB_BITS-1:0]                mw_w_strb  = '0;
  logic                                mw_w_last  = 1'b0;
  logic                                mw_w_ready;
  logic                                mw_b_valid;
  logic [1:0]                          mw_b_resp;
  logic                                mr_ar_valid = 1'b0;
  logic [ADDR_BITS-1:0]                mr_ar_addr  = '0;
  logic                                mr_ar_ready;
  logic                                mr_r_valid;
  logic [DATA_BITS-1:0]                mr_r_data;
  logic [1:0]                          mr_r_resp;
  logic                                credit_skip = 1'b0;
  logic                                credit_pop  = 1'b0;
  logic [3:0]                          m_axi_awid;
  logic [ADDR_BITS-1:0]                m_axi_awaddr;
  logic [7:0]                          m_axi_awlen;
  logic [2:0]                          m_axi_awsize;
  logic [1:0]                          m_axi_awburst;
  logic                                m_axi_awvalid;
  logic                                m_axi_awready = 1'b0;
  logic [DATA_BITS-1:0]                m_axi_wdata;
  logic [STRB_BITS-1:0]                m_axi_wstrb;
  logic                                m_axi_wlast;
  logic                                m_axi_wvalid;
  logic                                m_axi_wready = 1'b0;
  logic [3:0]                          m_axi_bid    = '0;
  logic [1:0]                          m_axi_bresp  = '0;
  logic                                m_axi_bvalid = 1'b0;
  logic                                m_axi_bready;
  logic [3:0]                          m_axi_arid;
  logic [ADDR_BITS-1:0]                m_axi_araddr;
  logic [7:0]                          m_axi_arlen;
  logic [2:0]                          m_axi_arsize;
  logic [1:0]                          m_axi_arburst;
  logic                                m_axi_arvalid;
  logic                                m_axi_arready = 1'b0;
  logic [3:0]                          m_axi_rid    = '0;
  logic [DATA_BITS-1:0]                m_axi_rdata  = '0;
  logic [1:0]                          m_axi_rresp  = '0;
  logic                                m_axi_rlast  = 1'b0;
  logic                                m_axi_rvalid = 1'b0;
  logic                                m_axi_rready;

  cpk_mem_arbiter #(
    .W_OVERLAP (W_OVERLAP)
  ) u_dut (
    .clk_core        (clk_core),
    .clk_mem         (clk_mem),
    .rst_core_sync_n (rst_core_sync_n),
    .rst_mem_sync_n  (rst_mem_sync_n),
    .core_rst_n      (core_rst_n),
    .test_mode       (1'b0),
    .scan_en         (1'b0),
    .bank_aw_valid   (bank_aw_valid),
    .bank_aw_addr    (bank_aw_addr),
    .bank_aw_len     (bank_aw_len),
    .bank_aw_credit  (bank_aw_credit),
    .bank_w_gnt      (bank_w_gnt),
    .w_valid         (w_valid),
    .w_data          (w_data),
    .w_strb          (w_strb),
    .w_last          (w_last),
    .bank_b_valid    (bank_b_valid),
    .b_resp          (b_resp),
    .bank_ar_valid   (bank_ar_valid),
    .bank_ar_addr    (bank_ar_addr),
    .bank_ar_len     (bank_ar_len),
    .bank_ar_last    (bank_ar_last),
    .bank_ar_null    (bank_ar_null),
    .bank_ar_credit  (bank_ar_credit),
    .bank_cr_valid   (bank_cr_valid),
    .bank_cr_addr    (bank_cr_addr),
    .bank_cr_credit  (bank_cr_credit),
    .r_valid         (r_valid),
    .r_ctl_valid     (r_ctl_valid),
    .r_data          (r_data),
    .r_resp          (r_resp),
    .r_last          (r_last),
    .r_null          (r_null),
    .ro_valid        (ro_valid),
    .ro_bank         (ro_bank),
    .ro_ready        (ro_ready),
    .mw_aw_valid     (mw_aw_valid),
    .mw_aw_addr      (mw_aw_addr),
    .mw_aw_len       (mw_aw_len),
    .mw_aw_ready     (mw_aw_ready),
    .mw_w_valid      (mw_w_valid),
    .mw_w_data       (mw_w_data),
    .mw_w_strb       (mw_w_strb),
    .mw_w_last       (mw_w_last),
    .mw_w_ready      (mw_w_ready),
    .mw_b_valid      (mw_b_valid),
    .mw_b_resp       (mw_b_resp),
    .mr_ar_valid     (mr_ar_valid),
    .mr_ar_addr      (mr_ar_addr),
    .mr_ar_ready     (mr_ar_ready),
    .mr_r_valid      (mr_r_valid),
    .mr_r_data       (mr_r_data),
    .mr_r_resp       (mr_r_resp),
    .credit_skip     (credit_skip),
    .credit_pop      (credit_pop),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awsize    (m_axi_awsize),
    .m_axi_awburst   (m_axi_awburst),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arsize    (m_axi_arsize),
    .m_axi_arburst   (m_axi_arburst),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready)
  );

  // ----------------------------------------------------------------------
  // Data patterns
  // ----------------------------------------------------------------------

  function automatic logic [63:0] mix(input logic [63:0] value);
    logic [63:0] x;
    x = value + 64'h9E37_79B9_7F4A_7C15;
    x = (x ^ (x >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    x = (x ^ (x >> 27)) * 64'h94D0_49BB_1331_11EB;
    return x ^ (x >> 31);
  endfunction

  // Write beats carry their own address and tag, so the memory model can
  // check every beat without knowing who sent it.
  function automatic logic [DATA_BITS-1:0] write_beat(input logic [ADDR_BITS-1:0] address,
                                                       input logic [63:0] tag);
    logic [DATA_BITS-1:0] data;
    data[63:0]   = 64'(address);
    data[127:64] = tag;
    for (int word = 2; word < 8; word++) begin
      data[64*word +: 64] = mix(64'(address) ^ (tag << 7) ^ 64'(word));
    end
    return data;
  endfunction

  function automatic logic [STRB_BITS-1:0] write_strobe(input logic [ADDR_BITS-1:0] address,
                                                        input logic [63:0] tag);
    return mix(64'(address) ^ tag ^ 64'h55) | 64'h1;
  endfunction

  function automatic logic [DATA_BITS-1:0] read_beat(input logic [ADDR_BITS-1:0] address);
    logic [DATA_BITS-1:0] data;
    for (int word = 0; word < 8; word++) begin
      data[64*word +: 64] = mix(64'(address) ^ (64'(word) << 40));
    end
    return data;
  endfunction

  // Error responses injected by the memory model, chosen by address
  function automatic logic [1:0] expected_resp(input logic [ADDR_BITS-1:0] address);
    return (int'(mix(64'(address) ^ 64'hE77)[7:0]) < error_rate) ? RESP_SLVERR : RESP_OKAY;
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("%0t ERROR %s", $time, message);
    end
  endtask

  // ----------------------------------------------------------------------
  // Memory reset windows
  // ----------------------------------------------------------------------

  // A transaction whose life overlaps a memory reset may be answered with
  // SLVERR. The window closes when both sides run the link again after the
  // core side has answered or been reset itself.
  int mem_reset_epoch = 0;
  bit mem_window_open = 1'b0;
  bit link_dropped    = 1'b0;

  always @(negedge rst_mem_n) begin
    mem_reset_epoch++;
    mem_window_open = 1'b1;
    link_dropped    = 1'b0;
  end

  always @(posedge clk_core) begin
    if ((int'(u_dut.state) == int'(u_dut.CORE_ANSWER)) || (int'(u_dut.state) == int'(u_dut.CORE_RESET_REQUEST))) begin
      link_dropped = 1'b1;
    end else if (link_dropped && u_dut.link_run && rst_mem_n && rst_mem_sync_n &&
                 (int'(u_dut.u_axi_master.state) == int'(u_dut.u_axi_master.MEM_RUN))) begin
      mem_window_open = 1'b0;
    end
  end

  function automatic bit error_allowed(input int epoch, input bit window);
    return window || mem_window_open || (epoch != mem_reset_epoch);
  endfunction

  // ----------------------------------------------------------------------
  // Traffic controls
  // ----------------------------------------------------------------------

  bit generate_traffic = 1'b0;
  int write_rate       = 30;
  int read_rate        = 10;
  int control_rate     = 5;
  int map_rate         = 5;
  bit full_bursts      = 1'b0;
  int merge_pop_rate   = 80;
  longint core_cycle   = 0;
  logic   core_rst_n_before = 1'b0;
  logic   rst_mem_n_before  = 1'b0;
  logic   force_access;

  always @(posedge clk_core) begin
    core_cycle        <= core_cycle + 1;
    core_rst_n_before <= core_rst_n;
    rst_mem_n_before  <= rst_mem_n;
  end

  // Flops start at random values, so the models wait for the reset
  // synchronizer to have seen the pin.
  logic core_live;

  assign core_live = core_rst_n && (core_cycle > 3);

  // Every requester asks in the first cycle after either reset ends
  assign force_access = generate_traffic && ((core_rst_n && !core_rst_n_before) ||
                                             (rst_mem_n && !rst_mem_n_before));

  // ----------------------------------------------------------------------
  // Bank write requesters and the merged write bus
  // ----------------------------------------------------------------------

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    int                   len;
    logic [63:0]          tag;
    int                   epoch;
    bit                   window;
  } write_burst_t;

  write_burst_t write_pending [NUM_BANKS][$];
  int           write_granted [NUM_BANKS];
  int           aw_credits    [NUM_BANKS];
  int           write_sequence[NUM_BANKS];
  bit           streamed      [logic [63:0]];
  bit           slave_written [logic [63:0]];

  localparam int SLOTS = 64;

  bit                   slot_valid [SLOTS];
  logic [DATA_BITS-1:0] slot_data  [SLOTS];
  logic [STRB_BITS-1:0] slot_strb  [SLOTS];
  bit                   slot_last  [SLOTS];
  logic [63:0]          slot_tag   [SLOTS];

  int bank_bursts_done = 0;
  int window_bursts [NUM_BANKS];

  always @(posedge clk_core) begin
    write_burst_t burst;
    int           slot;
    int           delay;

    if (!core_live) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        write_pending[bank].delete();
        write_granted[bank] = 0;
        aw_credits[bank]    = 2;
      end
      for (int index = 0; index < SLOTS; index++) begin
        slot_valid[index] = 1'b0;
      end
      bank_aw_valid <= '0;
      w_valid       <= 1'b0;
    end else begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        // Credits
        if (bank_aw_credit[bank]) begin
          aw_credits[bank]++;
          if (aw_credits[bank] > 2) begin
            fail($sformatf("bank %0d AW credit overflow", bank));
          end
        end

        // Oldest granted burst onto the bus
        if (bank_w_gnt[bank]) begin
          if (write_granted[bank] >= write_pending[bank].size()) begin
            fail($sformatf("bank %0d granted with no request", bank));
          end else begin
            burst = write_pending[bank][write_granted[bank]];
            write_granted[bank]++;
            delay = w_lag;
            for (int beat = 0; beat <= burst.len; beat++) begin
              if (beat != 0 && w_gaps != 0) begin
                delay += $urandom_range(0, w_gaps);
              end
              slot = int'((core_cycle + longint'(delay) + longint'(beat)) % SLOTS);
              if (slot_valid[slot]) begin
                fail($sformatf("write bus collision, bank %0d", bank));
              end
              slot_valid[slot] = 1'b1;
              slot_data[slot]  = write_beat(burst.addr + 34'(64 * beat), burst.tag);
              slot_strb[slot]  = write_strobe(burst.addr + 34'(64 * beat), burst.tag);
              slot_last[slot]  = beat == burst.len;
              slot_tag[slot]   = burst.tag;
            end
          end
        end

        // Write response
        if (bank_b_valid[bank]) begin
          if (write_granted[bank] == 0) begin
            fail($sformatf("bank %0d B with no granted burst", bank));
          end else begin
            burst = write_pending[bank].pop_front();
            write_granted[bank]--;
            bank_bursts_done++;
            if (measuring) begin
              window_bursts[bank]++;
            end
            if (!streamed.exists(burst.tag)) begin
              fail($sformatf("bank %0d B before its data", bank));
            end
            if (b_resp == RESP_OKAY) begin
              if (expected_resp(burst.addr) != RESP_OKAY) begin
                fail($sformatf("bank %0d OKAY for an error address", bank));
              end
              if (!slave_written.exists(burst.tag)) begin
                fail($sformatf("bank %0d OKAY for a burst never written", bank));
              end
            end else if (expected_resp(burst.addr) == RESP_OKAY && !error_allowed(burst.epoch, burst.window)) begin
              fail($sformatf("bank %0d unexpected write error", bank));
            end
          end
        end

        // New request
        bank_aw_valid[bank] <= 1'b0;
        if ((aw_credits[bank] > 0) && (force_access || (generate_traffic && ($urandom_range(0, 99) < write_rate)))) begin
          burst.addr   = WRITE_BASE + {bank[1:0], 24'd0} + {write_sequence[bank][15:0], 8'd0};
          burst.len    = full_bursts ? 3 : $urandom_range(0, 3);
          burst.tag    = {32'(bank), 32'(write_sequence[bank])};
          burst.epoch  = mem_reset_epoch;
          burst.window = mem_window_open;
          write_sequence[bank]++;
          aw_credits[bank]--;
          write_pending[bank].push_back(burst);
          bank_aw_valid[bank] <= 1'b1;
          bank_aw_addr[bank]  <= burst.addr;
          bank_aw_len[bank]   <= 2'(burst.len);
        end
      end

      // Drive the beat that the arbiter samples at the next edge
      slot = int'((core_cycle + 1) % SLOTS);
      w_valid <= slot_valid[slot];
      w_data  <= slot_data[slot];
      w_strb  <= slot_strb[slot];
      w_last  <= slot_last[slot];
      if (slot_valid[slot] && slot_last[slot]) begin
        streamed[slot_tag[slot]] = 1'b1;
      end
      slot_valid[slot] = 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Map cache writes and reads
  // ----------------------------------------------------------------------

  write_burst_t map_write_pending[$];
  write_burst_t map_write_stream[$];
  int           map_write_sequence = 0;
  int           map_beat = 0;
  bit           map_write_offered = 1'b0;
  write_burst_t map_offer;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    bit                   null_read;
    bit                   last;
    int                   epoch;
    bit                   window;
  } read_beat_t;

  read_beat_t map_read_expect[$];
  int         read_address_sequence = 0;

  always @(posedge clk_core) begin
    write_burst_t burst;
    read_beat_t   expect_beat;

    if (!core_live) begin
      map_write_pending.delete();
      map_write_stream.delete();
      map_read_expect.delete();
      map_beat          = 0;
      map_write_offered = 1'b0;
      mw_aw_valid <= 1'b0;
      mw_w_valid  <= 1'b0;
      mr_ar_valid <= 1'b0;
    end else begin
      if (mw_w_ready && !mw_w_valid) begin
        fail("mw_w_ready before the map burst was granted");
      end

      // Address handshake
      if (mw_aw_valid && mw_aw_ready) begin
        map_write_stream.push_back(map_offer);
        map_write_pending.push_back(map_offer);
        map_write_offered = 1'b0;
      end

      // Beats
      if (mw_w_valid && mw_w_ready) begin
        if (map_beat == map_write_stream[0].len) begin
          streamed[map_write_stream[0].tag] = 1'b1;
          void'(map_write_stream.pop_front());
          map_beat = 0;
        end else begin
          map_beat++;
        end
      end

      // Responses
      if (mw_b_valid) begin
        if (map_write_pending.size() == 0 || map_write_stream.size() == map_write_pending.size()) begin
          fail("map B with no streamed burst");
        end else begin
          burst = map_write_pending.pop_front();
          if (mw_b_resp == RESP_OKAY) begin
            if (expected_resp(burst.addr) != RESP_OKAY || !slave_written.exists(burst.tag)) begin
              fail("map OKAY for a burst not written or an error address");
            end
          end else if (expected_resp(burst.addr) == RESP_OKAY && !error_allowed(burst.epoch, burst.window)) begin
            fail("map unexpected write error");
          end
        end
      end

      if (!map_write_offered && (force_access || (generate_traffic && ($urandom_range(0, 99) < map_rate)))) begin
        map_offer.addr   = MAP_WRITE_BASE + {map_write_sequence[15:0], 8'd0};
        map_offer.len    = full_bursts ? 3 : $urandom_range(0, 3);
        map_offer.tag    = {32'd4, 32'(map_write_sequence)};
        map_offer.epoch  = mem_reset_epoch;
        map_offer.window = mem_window_open;
        map_write_sequence++;
        map_write_offered = 1'b1;
      end

      mw_aw_valid <= map_write_offered;
      mw_aw_addr  <= map_offer.addr;
      mw_aw_len   <= 2'(map_offer.len);
      if (map_write_stream.size() != 0) begin
        mw_w_valid <= 1'b1;
        mw_w_data  <= write_beat(map_write_stream[0].addr + 34'(64 * map_beat), map_write_stream[0].tag);
        mw_w_strb  <= write_strobe(map_write_stream[0].addr + 34'(64 * map_beat), map_write_stream[0].tag);
        mw_w_last  <= map_beat == map_write_stream[0].len;
      end else begin
        mw_w_valid <= 1'b0;
      end

      // Map reads
      if (mr_ar_valid && mr_ar_ready) begin
        expect_beat.addr      = mr_ar_addr;
        expect_beat.null_read = 1'b0;
        expect_beat.last      = 1'b1;
        expect_beat.epoch     = mem_reset_epoch;
        expect_beat.window    = mem_window_open;
        map_read_expect.push_back(expect_beat);
        mr_ar_valid <= 1'b0;
      end
      if (mr_r_valid) begin
        if (map_read_expect.size() == 0) begin
          fail("map R with nothing outstanding");
        end else begin
          expect_beat = map_read_expect.pop_front();
          if (mr_r_resp == RESP_OKAY) begin
            if (mr_r_data != read_beat(expect_beat.addr) || expected_resp(expect_beat.addr) != RESP_OKAY) begin
              fail("map read data mismatch");
            end
          end else if (expected_resp(expect_beat.addr) == RESP_OKAY &&
                       !error_allowed(expect_beat.epoch, expect_beat.window)) begin
            fail("map unexpected read error");
          end
        end
      end
      if (!(mr_ar_valid && !mr_ar_ready) && (force_access || (generate_traffic && ($urandom_range(0, 99) < map_rate)))) begin
        mr_ar_valid <= 1'b1;
        mr_ar_addr  <= READ_BASE + {read_address_sequence[25:0], 8'd0};
        read_address_sequence++;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Page reads, control reads and the read merge
  // ----------------------------------------------------------------------

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    int                   len;
    bit                   last;
    bit                   null_read;
  } read_request_t;

  typedef struct {
    logic [ADDR_BITS-1:0] addr;
    int                   epoch;
    bit                   window;
  } order_entry_t;

  read_request_t read_todo   [NUM_BANKS][$];
  read_beat_t    read_expect [NUM_BANKS][$];
  read_beat_t    control_expect[NUM_BANKS][$];
  order_entry_t  read_order[$];
  int            ar_credits  [NUM_BANKS];
  int            cr_credits  [NUM_BANKS];
  read_request_t dispatch_page[$];
  int            dispatch_bank;
  bit            dispatch_waiting = 1'b0;
  int            merge_held = 0;
  int            merge_queue = 0;
  bit            skip_line [8];
  bit            arrive_line [8];
  int            page_beats_done = 0;

  always @(posedge clk_core) begin
    read_request_t request;
    read_beat_t    expect_beat;
    order_entry_t  order;
    int            bursts;

    if (!core_live) begin
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        read_todo[bank].delete();
        read_expect[bank].delete();
        control_expect[bank].delete();
        ar_credits[bank] = 2;
        cr_credits[bank] = 1;
      end
      dispatch_page.delete();
      dispatch_waiting = 1'b0;
      merge_held  = 0;
      merge_queue = 0;
      for (int stage = 0; stage < 8; stage++) begin
        skip_line[stage]   = 1'b0;
        arrive_line[stage] = 1'b0;
      end
      ro_valid      <= 1'b0;
      bank_ar_valid <= '0;
      bank_cr_valid <= '0;
      credit_skip   <= 1'b0;
      credit_pop    <= 1'b0;
    end else begin
      // The memory side is idle when core_rst_n rises, so the page reads
      // of the last reset have all been checked
      if (!core_rst_n_before) begin
        read_order.delete();
        order_index = 0;
      end

      // Read-order dispatch
      if (ro_valid && ro_ready) begin
        while (dispatch_page.size() != 0) begin
          request = dispatch_page.pop_front();
          read_todo[dispatch_bank].push_back(request);
        end
        dispatch_waiting = 1'b0;
      end
      if (!dispatch_waiting && (force_access || (generate_traffic && ($urandom_range(0, 99) < read_rate)))) begin
        dispatch_bank = $urandom_range(0, NUM_BANKS - 1);
        if ($urandom_range(0, 9) == 0) begin
          request.addr      = '0;
          request.len       = 0;
          request.last      = 1'b1;
          request.null_read = 1'b1;
          dispatch_page.push_back(request);
        end else begin
          bursts = $urandom_range(1, 5);
          for (int burst = 0; burst < bursts; burst++) begin
            request.addr      = READ_BASE + {read_address_sequence[25:0], 8'd0};
            request.len       = $urandom_range(0, 3);
            request.last      = burst == bursts - 1;
            request.null_read = 1'b0;
            read_address_sequence++;
            dispatch_page.push_back(request);
            order.addr   = request.addr;
            order.epoch  = mem_reset_epoch;
            order.window = mem_window_open;
            read_order.push_back(order);
          end
        end
        dispatch_waiting = 1'b1;
      end
      ro_valid <= dispatch_waiting;
      ro_bank  <= 2'(dispatch_bank);

      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        if (bank_ar_credit[bank]) begin
          ar_credits[bank]++;
          if (ar_credits[bank] > 2) begin
            fail($sformatf("bank %0d AR credit overflow", bank));
          end
        end
        if (bank_cr_credit[bank]) begin
          cr_credits[bank]++;
          if (cr_credits[bank] > 1) begin
            fail($sformatf("bank %0d CR credit overflow", bank));
          end
        end

        // Page read beats
        if (r_valid[bank]) begin
          if (read_expect[bank].size() == 0) begin
            fail($sformatf("bank %0d page beat with nothing outstanding", bank));
          end else begin
            expect_beat = read_expect[bank].pop_front();
            page_beats_done++;
            if (r_null != expect_beat.null_read || r_last != expect_beat.last) begin
              fail($sformatf("bank %0d page beat null/last mismatch", bank));
            end
            if (expect_beat.null_read) begin
              if (r_resp != RESP_OKAY) begin
                fail($sformatf("bank %0d synthetic beat not OKAY", bank));
              end
            end else if (r_resp == RESP_OKAY) begin
              if (r_data != read_beat(expect_beat.addr) || expected_resp(expect_beat.addr) != RESP_OKAY) begin
                fail($sformatf("bank %0d page read data mismatch", bank));
              end
            end else if (expected_resp(expect_beat.addr) == RESP_OKAY &&
                         !error_allowed(expect_beat.epoch, expect_beat.window)) begin
              fail($sformatf("bank %0d unexpected page read error", bank));
            end
          end
        end

        // Control read beats
        if (r_ctl_valid[bank]) begin
          if (control_expect[bank].size() == 0) begin
            fail($sformatf("bank %0d control beat with nothing outstanding", bank));
          end else begin
            expect_beat = control_expect[bank].pop_front();
            if (!r_last) begin
              fail($sformatf("bank %0d control beat without last", bank));
            end
            if (r_resp == RESP_OKAY) begin
              if (r_data != read_beat(expect_beat.addr) || expected_resp(expect_beat.addr) != RESP_OKAY) begin
                fail($sformatf("bank %0d control read data mismatch", bank));
              end
            end else if (expected_resp(expect_beat.addr) == RESP_OKAY &&
                         !error_allowed(expect_beat.epoch, expect_beat.window)) begin
              fail($sformatf("bank %0d unexpected control read error", bank));
            end
          end
        end

        // Page read requests
        bank_ar_valid[bank] <= 1'b0;
        if ((ar_credits[bank] > 0) && (read_todo[bank].size() != 0) && ($urandom_range(0, 3) != 0)) begin
          request = read_todo[bank].pop_front();
          ar_credits[bank]--;
          bank_ar_valid[bank] <= 1'b1;
          bank_ar_addr[bank]  <= request.addr;
          bank_ar_len[bank]   <= 2'(request.len);
          bank_ar_last[bank]  <= request.last;
          bank_ar_null[bank]  <= request.null_read;
          for (int beat = 0; beat <= request.len; beat++) begin
            expect_beat.addr      = request.addr + 34'(64 * beat);
            expect_beat.null_read = request.null_read;
            expect_beat.last      = beat == request.len;
            expect_beat.epoch     = mem_reset_epoch;
            expect_beat.window    = mem_window_open;
            read_expect[bank].push_back(expect_beat);
          end
        end

        // Control read requests
        bank_cr_valid[bank] <= 1'b0;
        if ((cr_credits[bank] > 0) && (force_access || (generate_traffic && ($urandom_range(0, 99) < control_rate)))) begin
          cr_credits[bank]--;
          expect_beat.addr      = READ_BASE + {read_address_sequence[25:0], 8'd0};
          expect_beat.null_read = 1'b0;
          expect_beat.last      = 1'b1;
          expect_beat.epoch     = mem_reset_epoch;
          expect_beat.window    = mem_window_open;
          read_address_sequence++;
          control_expect[bank].push_back(expect_beat);
          bank_cr_valid[bank] <= 1'b1;
          bank_cr_addr[bank]  <= expect_beat.addr;
        end
      end

      // Read merge. Each page beat is skipped or queued after the bank
      // latency, and every skip or pop returns one credit.
      if (|r_valid) begin
        merge_held++;
        if (merge_held > READ_MERGE_DEPTH) begin
          fail("read merge credits exceeded");
        end
      end
      for (int stage = 7; stage > 0; stage--) begin
        skip_line[stage]   = skip_line[stage-1];
        arrive_line[stage] = arrive_line[stage-1];
      end
      arrive_line[0] = |r_valid;
      skip_line[0]   = (|r_valid) && ($urandom_range(0, 3) == 0);
      credit_skip <= 1'b0;
      credit_pop  <= 1'b0;
      if (arrive_line[RD_BANK_LATENCY]) begin
        if (skip_line[RD_BANK_LATENCY]) begin
          credit_skip <= 1'b1;
          merge_held--;
        end else begin
          merge_queue++;
        end
      end
      if ((merge_queue != 0) && ($urandom_range(0, 99) < merge_pop_rate)) begin
        merge_queue--;
        merge_held--;
        credit_pop <= 1'b1;
      end
    end
  end

  // ----------------------------------------------------------------------
  // AXI slave
  // ----------------------------------------------------------------------

  typedef struct {
    logic [3:0]           id;
    logic [ADDR_BITS-1:0] addr;
    int                   len;
    int                   beat;
    longint               ready_time;
    logic [1:0]           resp;
  } axi_burst_t;

  localparam int A_CHECK = 4 + ADDR_BITS + 8 + 3 + 2;

  axi_burst_t aw_queue[$];
  axi_burst_t b_queue [16][$];
  axi_burst_t r_queue [16][$];
  int         order_index = 0;
  longint     mem_cycle = 0;
  int         aw_ready_rate = 70;
  int         w_ready_rate  = 80;
  int         ar_ready_rate = 70;
  int         latency_max   = 40;

  initial begin
    void'($value$plusargs("latency=%d", latency_max));
  end
  bit         held_awvalid, held_wvalid, held_arvalid;
  logic [A_CHECK-1:0] held_aw, held_ar;
  logic [DATA_BITS+STRB_BITS:0] held_w;
  bit         w_in_burst = 1'b0;
  longint     window_cycles = 0;
  longint     window_beats  = 0;
  bit         measuring = 1'b0;
  bit         aw_fired  = 1'b0;
  bit         aw_ready_pattern = 1'b0;
  int         aw_low_run       = 0;
  int         aw_high_run      = 0;
  int         aw_burst_checks  = 0;
  bit         aw_stall_loaded  = 1'b0;

  always @(posedge clk_mem) begin
    axi_burst_t burst;
    logic [63:0] tag;
    int          choice;
    int          found;

    mem_cycle <= mem_cycle + 1;

    // Protocol checks on the master
    // Flops start at random values, so the check waits for the reset
    // synchronizer to have seen the pin.
    if ((mem_cycle > 3) && !rst_mem_sync_n && (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid)) begin
      fail("AXI valid while the memory side is in reset");
    end
    if (rst_mem_sync_n && rst_mem_n) begin
      if (held_awvalid && (!m_axi_awvalid ||
          held_aw != {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst})) begin
        fail("AW changed before awready");
      end
      if (held_arvalid && (!m_axi_arvalid ||
          held_ar != {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst})) begin
        fail("AR changed before arready");
      end
      if (held_wvalid && (!m_axi_wvalid || held_w != {m_axi_wlast, m_axi_wstrb, m_axi_wdata})) begin
        fail("W changed before wready");
      end
      if (w_in_burst && !m_axi_wvalid) begin
        fail("gap inside a W burst");
      end
    end
    held_awvalid = m_axi_awvalid && !m_axi_awready;
    held_arvalid = m_axi_arvalid && !m_axi_arready;
    held_wvalid  = m_axi_wvalid && !m_axi_wready;
    held_aw      = {m_axi_awid, m_axi_awaddr, m_axi_awlen, m_axi_awsize, m_axi_awburst};
    held_ar      = {m_axi_arid, m_axi_araddr, m_axi_arlen, m_axi_arsize, m_axi_arburst};
    held_w       = {m_axi_wlast, m_axi_wstrb, m_axi_wdata};

    if (measuring) begin
      window_cycles++;
      if (m_axi_wvalid && m_axi_wready) begin
        window_beats++;
      end
    end

    if (!rst_mem_n) begin
      aw_queue.delete();
      for (int id = 0; id < 16; id++) begin
        b_queue[id].delete();
        r_queue[id].delete();
      end
      w_in_burst     = 1'b0;
      held_awvalid   = 1'b0;
      held_arvalid   = 1'b0;
      held_wvalid    = 1'b0;
      m_axi_awready <= 1'b0;
      m_axi_wready  <= 1'b0;
      m_axi_arready <= 1'b0;
      m_axi_bvalid  <= 1'b0;
      m_axi_rvalid  <= 1'b0;
    end else begin
      // Write address
      aw_fired = m_axi_awvalid && m_axi_awready;
      if (m_axi_awvalid && m_axi_awready) begin
        burst.id   = m_axi_awid;
        burst.addr = m_axi_awaddr;
        burst.len  = int'(m_axi_awlen);
        burst.beat = 0;
        if (m_axi_awsize != 3'd6 || m_axi_awburst != 2'b01 || m_axi_awlen > 8'd3) begin
          fail("bad AW size, burst or len");
        end
        if (m_axi_awid > 4'd4) begin
          fail("bad AWID");
        end
        aw_queue.push_back(burst);
      end

      // AWs queued behind a long awready stall with traffic all through
      // it leave one per cycle
      if (aw_ready_pattern && m_axi_awready && aw_stall_loaded && (aw_low_run >= 40) &&
          (aw_high_run < 3)) begin
        aw_burst_checks++;
        if (!m_axi_awvalid) begin
          fail("AW not offered back to back after an awready stall");
        end
      end
      if (m_axi_awready) begin
        aw_high_run++;
      end else begin
        if (aw_high_run != 0) begin
          aw_low_run      = 0;
          aw_stall_loaded = 1'b1;
        end
        aw_stall_loaded = aw_stall_loaded && generate_traffic;
        aw_high_run     = 0;
        aw_low_run++;
      end

      // Write data
      if (m_axi_wvalid && m_axi_wready) begin
        burst = aw_queue[0];
        tag   = m_axi_wdata[127:64];
        if (m_axi_wdata != write_beat(burst.addr + 34'(64 * burst.beat), tag) ||
            m_axi_wstrb != write_strobe(burst.addr + 34'(64 * burst.beat), tag)) begin
          fail($sformatf("write beat corrupt at %h", burst.addr));
        end
        if (tag[63:32] != 32'(burst.id)) begin
          fail("write beat under the wrong AWID");
        end
        if (m_axi_wlast != (burst.beat == burst.len)) begin
          fail("wlast misplaced");
        end
        w_in_burst = !m_axi_wlast;
        if (burst.beat == burst.len) begin
          void'(aw_queue.pop_front());
          if (slave_written.exists(tag)) begin
            fail("burst written twice");
          end
          slave_written[tag] = 1'b1;
          burst.resp       = expected_resp(burst.addr);
          burst.ready_time = mem_cycle + longint'($urandom_range(2, latency_max));
          b_queue[burst.id].push_back(burst);
        end else begin
          aw_queue[0].beat++;
        end
      end

      // Write response
      if (m_axi_bvalid && m_axi_bready) begin
        void'(b_queue[m_axi_bid].pop_front());
        m_axi_bvalid <= 1'b0;
      end
      if (!(m_axi_bvalid && !m_axi_bready)) begin
        found  = -1;
        choice = $urandom_range(0, 15);
        for (int step = 0; step < 16; step++) begin
          int id;
          id = (choice + step) % 16;
          if (found < 0 && b_queue[id].size() != 0 && b_queue[id][0].ready_time <= mem_cycle) begin
            found = id;
          end
        end
        if (found >= 0) begin
          m_axi_bvalid <= 1'b1;
          m_axi_bid    <= 4'(found);
          m_axi_bresp  <= b_queue[found][0].resp;
        end
      end

      // Read address
      if (m_axi_arvalid && m_axi_arready) begin
        burst.id         = m_axi_arid;
        burst.addr       = m_axi_araddr;
        burst.len        = int'(m_axi_arlen);
        burst.beat       = 0;
        burst.ready_time = mem_cycle + longint'($urandom_range(2, latency_max));
        if (m_axi_arsize != 3'd6 || m_axi_arburst != 2'b01 || m_axi_arlen > 8'd3) begin
          fail("bad AR size, burst or len");
        end
        if (m_axi_arid == 4'd0) begin
          // Page reads must reach memory in dispatch order
          found = -1;
          for (int index = order_index; index < read_order.size(); index++) begin
            if (found < 0 && read_order[index].addr == m_axi_araddr) begin
              found = index;
            end
          end
          if (found < 0) begin
            fail($sformatf("page read %h not in the dispatch order", m_axi_araddr));
          end else begin
            for (int index = order_index; index < found; index++) begin
              if (!(read_order[index].window || read_order[index].epoch != mem_reset_epoch)) begin
                fail($sformatf("page read %h overtook %h", m_axi_araddr, read_order[index].addr));
              end
            end
            order_index = found + 1;
          end
        end
        r_queue[m_axi_arid].push_back(burst);
      end

      // Read data, interleaved between IDs at random
      if (m_axi_rvalid && m_axi_rready) begin
        if (r_queue[m_axi_rid][0].beat == r_queue[m_axi_rid][0].len) begin
          void'(r_queue[m_axi_rid].pop_front());
        end else begin
          r_queue[m_axi_rid][0].beat++;
        end
        m_axi_rvalid <= 1'b0;
      end
      if (!(m_axi_rvalid && !m_axi_rready)) begin
        found  = -1;
        choice = $urandom_range(0, 15);
        for (int step = 0; step < 16; step++) begin
          int id;
          id = (choice + step) % 16;
          if (found < 0 && r_queue[id].size() != 0 && r_queue[id][0].ready_time <= mem_cycle) begin
            found = id;
          end
        end
        if (found >= 0) begin
          burst = r_queue[found][0];
          m_axi_rvalid <= 1'b1;
          m_axi_rid    <= 4'(found);
          m_axi_rdata  <= read_beat(burst.addr + 34'(64 * burst.beat));
          m_axi_rresp  <= expected_resp(burst.addr + 34'(64 * burst.beat));
          m_axi_rlast  <= burst.beat == burst.len;
        end
      end

      if (aw_ready_pattern) begin
        m_axi_awready <= (mem_cycle % 48) >= 40;
      end else begin
        m_axi_awready <= $urandom_range(0, 99) < aw_ready_rate;
      end
      m_axi_arready <= $urandom_range(0, 99) < ar_ready_rate;
      m_axi_wready  <= (aw_queue.size() != 0 || (m_axi_awvalid && m_axi_awready)) &&
                       ($urandom_range(0, 99) < w_ready_rate);
    end
  end

  // ----------------------------------------------------------------------
  // Core reset checks
  // ----------------------------------------------------------------------

  // No control output is unknown once the resets have been applied. This
  // matters in four-state simulation only.
  always @(posedge clk_core) begin
    if (core_cycle > 40) begin
      if ($isunknown({core_rst_n, ro_ready, mw_aw_ready, mw_w_ready, mr_ar_ready, bank_w_gnt,
                      bank_aw_credit, bank_ar_credit, bank_cr_credit, bank_b_valid, r_valid,
                      r_ctl_valid, mw_b_valid, mr_r_valid})) begin
        fail("unknown core-side control output");
      end
      if (((|r_valid) || (|r_ctl_valid)) && $isunknown({r_resp, r_last, r_null})) begin
        fail("unknown read response flags");
      end
      if (((|bank_b_valid) && $isunknown(b_resp)) || (mw_b_valid && $isunknown(mw_b_resp))) begin
        fail("unknown write response");
      end
    end
  end

  always @(posedge clk_mem) begin
    if (mem_cycle > 40) begin
      if ($isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, m_axi_bready, m_axi_rready})) begin
        fail("unknown AXI valid or ready");
      end
      if ((m_axi_awvalid && $isunknown({m_axi_awid, m_axi_awlen, m_axi_awaddr})) ||
          (m_axi_wvalid && $isunknown(m_axi_wlast)) ||
          (m_axi_arvalid && $isunknown({m_axi_arid, m_axi_arlen, m_axi_araddr}))) begin
        fail("unknown AXI address or last");
      end
    end
  end

  // No port takes a transfer or sends a pulse while core logic is in reset
  always @(posedge clk_core) begin
    if (!core_rst_n && !core_rst_n_before && (core_cycle > 3) &&
        (ro_ready || mw_aw_ready || mw_w_ready || mr_ar_ready || (|bank_w_gnt) ||
         (|bank_aw_credit) || (|bank_ar_credit) || (|bank_cr_credit) || (|bank_b_valid) ||
         (|r_valid) || (|r_ctl_valid) || mw_b_valid || mr_r_valid)) begin
      fail("core port active while core_rst_n is low");
    end
  end

  // When the core side leaves reset the memory side must be idle, with
  // no burst half written and no response still to come.
  always @(posedge clk_core) begin
    int pending;
    if (core_rst_n && !core_rst_n_before && rst_mem_n) begin
      pending = aw_queue.size();
      for (int id = 0; id < 16; id++) begin
        pending += b_queue[id].size() + r_queue[id].size();
      end
      if (pending != 0 || m_axi_awvalid || m_axi_wvalid || m_axi_arvalid) begin
        fail($sformatf("core left reset with %0d memory transactions open", pending));
      end
    end
  end

  // ----------------------------------------------------------------------
  // Sequence
  // ----------------------------------------------------------------------

  function automatic int open_transactions();
    int total;
    total = map_write_pending.size() + map_read_expect.size() + dispatch_page.size();
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      total += write_pending[bank].size() + read_todo[bank].size() + read_expect[bank].size() +
               control_expect[bank].size();
    end
    return total;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic drain();
    int waited;
    generate_traffic = 1'b0;
    waited = 0;
    while ((open_transactions() != 0 || merge_held != 0) && waited < 40000) begin
      core_cycles(1);
      waited++;
    end
    if (open_transactions() != 0 || merge_held != 0) begin
      fail($sformatf("%0d transactions never answered, %0d merge credits held",
                     open_transactions(), merge_held));
    end
    core_cycles(20);
    for (int bank = 0; bank < NUM_BANKS; bank++) begin
      if (aw_credits[bank] != 2 || ar_credits[bank] != 2 || cr_credits[bank] != 1) begin
        fail($sformatf("bank %0d credits not returned", bank));
      end
    end
  endtask

  task automatic pulse_core_reset(input int length);
    @(negedge clk_core);
    rst_core_n = 1'b0;
    core_cycles(length);
    @(negedge clk_core);
    rst_core_n = 1'b1;
  endtask

  task automatic pulse_mem_reset(input int length);
    @(negedge clk_mem);
    rst_mem_n = 1'b0;
    repeat (length) @(posedge clk_mem);
    @(negedge clk_mem);
    rst_mem_n = 1'b1;
  endtask

  task automatic wait_link();
    int waited;
    waited = 0;
    while (!(core_rst_n && u_dut.link_run) && waited < 2000) begin
      core_cycles(1);
      waited++;
    end
    if (!(core_rst_n && u_dut.link_run)) begin
      fail("link did not come up after reset");
    end
  endtask

  // Resets at random points of the traffic, or swept across the cycles of
  // a transfer when the sweep is asked for
  task automatic reset_series(input int kind, input bit sweep);
    int length;
    for (int count = 0; count < reset_count; count++) begin
      core_cycles($urandom_range(200, 1500));
      if (sweep) begin
        aw_fired = 1'b0;
        wait (aw_fired);
        #((count * 113) % (2 * mem_period));
      end
      length = ($urandom_range(0, 1) == 0) ? 2 : $urandom_range(2, 20);
      case (kind)
        0: pulse_core_reset(length);
        1: pulse_mem_reset(length);
        default: begin
          fork
            pulse_core_reset(length);
            begin
              #($urandom_range(0, 3 * core_period));
              pulse_mem_reset($urandom_range(2, 20));
            end
          join
        end
      endcase

      // Now and then a second reset lands while the link is still coming up
      if ($urandom_range(0, 2) == 0) begin
        if (kind == 1) begin
          repeat ($urandom_range(0, 12)) @(posedge clk_mem);
        end else begin
          wait (core_rst_n);
          core_cycles($urandom_range(0, 6));
        end
        case (kind)
          0: pulse_core_reset(2);
          1: pulse_mem_reset(2);
          default: begin
            fork
              pulse_core_reset(2);
              pulse_mem_reset(2);
            join
          end
        endcase
      end
      wait_link();
      core_cycles(1);
    end
  endtask

  initial begin
    #1;
    $display("test %s seed %0d clk_core %0d ps clk_mem %0d ps w_lag %0d", test_name, seed,
             core_period, mem_period, w_lag);
    if (test_name == "reads") begin
      read_rate      = 60;
      control_rate   = 20;
      merge_pop_rate = 15;
    end
    if (test_name == "backpressure") begin
      full_bursts   = 1'b1;
      write_rate    = 100;
      map_rate      = 60;
      w_ready_rate  = 30;
      aw_ready_rate = 50;
    end
    if (test_name == "aw_bursts") begin
      write_rate       = 100;
      map_rate         = 60;
      aw_ready_pattern = 1'b1;
    end
    if (test_name == "throughput") begin
      error_rate    = 0;
      full_bursts   = 1'b1;
      write_rate    = 100;
      map_rate      = 100;
      aw_ready_rate = 100;
      w_ready_rate  = 100;
    end

    // Power-up with both resets
    #(20 * mem_period);
    rst_core_n = 1'b1;
    #(3 * core_period);
    rst_mem_n = 1'b1;
    wait_link();

    generate_traffic = 1'b1;
    case (test_name)
      "throughput": begin
        core_cycles(2000);
        measuring = 1'b1;
        core_cycles(run_cycles);
        measuring = 1'b0;
      end
      "core_reset": reset_series(0, 1'b0);
      "mem_reset": reset_series(1, 1'b0);
      "both_reset": reset_series(2, 1'b0);
      "reset_sweep": begin
        reset_series(0, 1'b1);
        reset_series(1, 1'b1);
        reset_series(2, 1'b1);
      end
      default: core_cycles(run_cycles);
    endcase
    core_cycles(1000);
    drain();

    if (test_name == "reads") begin
      read_rate      = 60;
      control_rate   = 20;
      merge_pop_rate = 15;
    end
    if (test_name == "throughput") begin
      $display("W use %0d.%0d %% (%0d beats in %0d clk_mem cycles)",
               window_beats * 100 / window_cycles, (window_beats * 1000 / window_cycles) % 10,
               window_beats, window_cycles);
      if (window_beats * 100 < longint'(use_floor) * window_cycles) begin
        fail($sformatf("W use below %0d %%", use_floor));
      end

      // Round-robin shares the channel evenly between busy banks
      for (int bank = 0; bank < NUM_BANKS; bank++) begin
        $display("bank %0d bursts in the window: %0d", bank, window_bursts[bank]);
        if (window_bursts[bank] * 10 < window_bursts[0] * 9 || window_bursts[bank] * 9 > window_bursts[0] * 10) begin
          fail($sformatf("bank %0d got an uneven share of the W channel", bank));
        end
      end
    end
    if (aw_ready_pattern) begin
      $display("back-to-back AW checks %0d", aw_burst_checks);
      if (aw_burst_checks < 100) begin
        fail("too few awready stalls to check AW issue");
      end
    end
    $display("bank bursts %0d, page beats %0d", bank_bursts_done, page_beats_done);
    if (bank_bursts_done == 0 || page_beats_done == 0) begin
      fail("no traffic");
    end
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL (%0d errors)", errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(64'd2_000_000_000);
    $display("UNIT FAIL (time-out)");
    $finish;
  end

endmodule
