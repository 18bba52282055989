// ----------------------------------------------------------------------
// cpk_ref_model.sv
// Reference model of the page store and registers
// ----------------------------------------------------------------------

package cpk_ref_model;

  // ====================================================================
  // Sizes and formats
  // ====================================================================

  localparam int PAGES          = 16384;
  localparam int MAX_LEN        = 4096;
  localparam int BEAT_BYTES     = 64;
  localparam int MAP_SETS       = 256;
  localparam int MAP_WAYS       = 4;

  localparam logic [1:0] KIND_PAGE     = 2'd0;
  localparam logic [1:0] KIND_ERROR    = 2'd1;
  localparam logic [1:0] KIND_UNMAPPED = 2'd2;
  localparam logic [1:0] KIND_REGISTER = 2'd3;

  localparam logic [5:0] REG_ID              = 6'h00;
  localparam logic [5:0] REG_FLUSH_CYCLES    = 6'h01;
  localparam logic [5:0] REG_SCRATCH         = 6'h02;
  localparam logic [5:0] REG_PAGES_COMMITTED = 6'h08;
  localparam logic [5:0] REG_WRITE_ABORTS    = 6'h09;
  localparam logic [5:0] REG_PAGES_DROPPED   = 6'h0A;
  localparam logic [5:0] REG_READ_ERRORS     = 6'h0B;
  localparam logic [5:0] REG_META_RETRIES    = 6'h0C;
  localparam logic [5:0] REG_STATUS          = 6'h0D;
  localparam logic [5:0] REG_COUNTER_CLEAR   = 6'h0F;

  localparam logic [31:0] ID_VALUE           = 32'h4350_4B01;
  localparam logic [15:0] FLUSH_RESET_VALUE  = 16'd512;

  typedef enum int {
    VERSION_PENDING,
    VERSION_COMMITTED,
    VERSION_UNCERTAIN,
    VERSION_ABORTED,
    VERSION_DROPPED
  } version_state_t;

  typedef enum int {
    FRAME_GOOD,
    FRAME_EARLY_LAST,
    FRAME_LATE_LAST,
    FRAME_BAD_LEN,
    FRAME_CUT_BY_MARKER
  } framing_t;

  // ====================================================================
  // Page contents
  // ====================================================================

  function automatic logic [31:0] mix32(input logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7feb_352d;
    x = x ^ (x >> 15);
    x = x * 32'h846c_a68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [511:0] page_beat(input logic [31:0] seed, input int beat);
    logic [511:0] data;
    for (int word = 0; word < 16; word++) begin
      data[32*word +: 32] = mix32(seed ^ mix32(beat * 16 + word + 32'h1000_0000));
    end
    return data;
  endfunction

  function automatic int beats_of(input int len);
    return (len + BEAT_BYTES - 1) / BEAT_BYTES;
  endfunction

  // Keep of beat `beat` of a packet of len bytes
  function automatic logic [63:0] packet_keep(input int len, input int beat);
    int bytes;
    if (beat < beats_of(len) - 1) begin
      return {64{1'b1}};
    end
    bytes = len % BEAT_BYTES;
    if (bytes == 0) begin
      return {64{1'b1}};
    end
    return (64'd1 << bytes) - 64'd1;
  endfunction

  // Request-port packets
  function automatic logic [63:0] read_packet(input int page);
    return {2'd0, 48'd0, page[13:0]};
  endfunction

  function automatic logic [63:0] register_write_packet(input logic [5:0] address, input logic [31:0] value);
    return {2'd1, address, 24'd0, value};
  endfunction

  function automatic logic [63:0] register_read_packet(input logic [5:0] address);
    return {2'd2, address, 56'd0};
  endfunction

  // Map cache set of a page
  function automatic int map_set(input int page);
    return (page >> 2) & (MAP_SETS - 1);
  endfunction

  // ====================================================================
  // One version of a page
  // ====================================================================

  class page_version;
    int             page;
    int             len;
    logic [31:0]    seed;
    int             serial;
    framing_t       framing;
    version_state_t state;
    longint         accept_cycle;
    bit             accepted;
    int             epoch;

    function new(int page, int len, logic [31:0] seed, int serial, framing_t framing);
      this.page         = page;
      this.len          = len;
      this.seed         = seed;
      this.serial       = serial;
      this.framing      = framing;
      this.state        = (framing == FRAME_GOOD) ? VERSION_PENDING : VERSION_DROPPED;
      this.accept_cycle = -1;
      this.accepted     = 0;
      this.epoch        = -1;
    endfunction

    function logic [511:0] beat(int index);
      return page_beat(seed, index);
    endfunction

    function string describe();
      return $sformatf("page %0d serial %0d len %0d state %0d accepted at cycle %0d",
                       page, serial, len, state, accept_cycle);
    endfunction
  endclass

  // ====================================================================
  // Page store, registers and counters
  // ====================================================================

  class reference_model;

    // Versions of every page since the last core reset, oldest first
    page_version versions[int][$];
    int          next_serial;
    logic [31:0] seed_base;
    int          epoch;

    // Registers
    logic [15:0] flush_cycles;
    logic [31:0] scratch;

    // Counter expectations since reset or clear
    longint good_accepted;
    longint known_aborts;
    longint uncertain_versions;
    longint dropped_min;
    longint dropped_max;
    longint read_error_packets;
    longint meta_errors_injected;
    longint meta_errors_total;
    longint meta_baseline;
    longint write_back_errors_injected;
    longint write_back_errors_total;
    longint write_back_baseline;
    bit     meta_retries_lenient;
    bit     read_errors_lenient;

    // Set while DRAM errors are injected at random: no page is sure to commit
    bit     new_versions_uncertain;

    function new(logic [31:0] seed_base);
      this.seed_base = seed_base;
      next_serial    = 1;
      epoch          = 0;
      meta_errors_total = 0;
      write_back_errors_total = 0;
      new_versions_uncertain = 0;
      reset_registers();
    endfunction

    function void reset_registers();
      flush_cycles = FLUSH_RESET_VALUE;
      scratch      = 32'd0;
      clear_counters(5'h1f);
      meta_retries_lenient = 0;
      read_errors_lenient  = 0;
    endfunction

    // The bench clears PAGES_COMMITTED and WRITE_ABORTS only at quiet
    // points, where every accepted page has committed or aborted
    function void clear_counters(logic [4:0] mask);
      if (mask[0] && mask[1]) begin
        good_accepted      = 0;
        known_aborts       = 0;
        uncertain_versions = 0;
      end else if (mask[0]) begin
        good_accepted      = known_aborts;
      end else if (mask[1]) begin
        good_accepted      = good_accepted - known_aborts;
        known_aborts       = 0;
      end
      if (mask[2]) begin
        dropped_min = 0;
        dropped_max = 0;
      end
      if (mask[3]) begin
        read_error_packets  = 0;
        read_errors_lenient = 0;
      end
      if (mask[4]) begin
        meta_errors_injected       = 0;
        meta_baseline              = meta_errors_total;
        write_back_errors_injected = 0;
        write_back_baseline        = write_back_errors_total;
        meta_retries_lenient       = 0;
      end
    endfunction

    // A core reset discards every stored page and resets the registers
    function void core_reset();
      versions.delete();
      epoch++;
      reset_registers();
    endfunction

    // ------------------------------------------------------------------
    // Writes
    // ------------------------------------------------------------------

    function page_version new_version(int page, int len, framing_t framing = FRAME_GOOD);
      page_version version;
      logic [31:0] seed;
      seed    = mix32(seed_base ^ mix32(next_serial));
      version = new(page, len, seed, next_serial, framing);
      next_serial++;
      return version;
    endfunction

    // First beat taken by the block
    function void accepted(page_version version, longint cycle);
      version.accepted     = 1;
      version.accept_cycle = cycle;
      version.epoch        = epoch;
      versions[version.page].push_back(version);
      if (version.framing == FRAME_GOOD) begin
        good_accepted++;
        if (new_versions_uncertain) begin
          version.state = VERSION_UNCERTAIN;
          uncertain_versions++;
        end
      end else begin
        dropped_min++;
        dropped_max++;
      end
    endfunction

    // Stray beats without a first-beat marker may or may not count as a drop
    function void stray_beats();
      dropped_max++;
    endfunction

    // An error or memory reset may abort any page not yet committed
    function void pending_may_abort();
      foreach (versions[page]) begin
        foreach (versions[page][index]) begin
          if (versions[page][index].state == VERSION_PENDING) begin
            versions[page][index].state = VERSION_UNCERTAIN;
            uncertain_versions++;
          end
        end
      end
    endfunction

    // Quiet point: every accepted page has committed or aborted
    function void settle();
      foreach (versions[page]) begin
        foreach (versions[page][index]) begin
          if (versions[page][index].state == VERSION_PENDING) begin
            versions[page][index].state = VERSION_COMMITTED;
          end
        end
      end
    endfunction

    // The counters show that every open version aborted, or that none did
    function void resolve_uncertain(bit aborted);
      foreach (versions[page]) begin
        foreach (versions[page][index]) begin
          if (versions[page][index].state == VERSION_UNCERTAIN) begin
            if (aborted) begin
              mark_aborted(versions[page][index]);
            end else begin
              versions[page][index].state = VERSION_COMMITTED;
              uncertain_versions--;
            end
          end
        end
      end
    endfunction

    function void mark_aborted(page_version version);
      if (version.state == VERSION_UNCERTAIN) begin
        uncertain_versions--;
      end
      if (version.state != VERSION_ABORTED) begin
        known_aborts++;
      end
      version.state = VERSION_ABORTED;
    endfunction

    // ------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------

    // Versions a read of `page` accepted in request_cycle may return, if its
    // first beat leaves in first_cycle. The newest version accepted before the
    // request must be returned unless it aborts. A version accepted in between
    // may be returned because the request and the page meet at the map after
    // port-to-map delays that differ.
    function void candidates(int page, longint request_cycle, longint first_cycle,
                             ref page_version list[$], ref bit unmapped_ok);
      bit chain_open;
      list.delete();
      unmapped_ok = 1;
      if (!versions.exists(page)) begin
        return;
      end
      chain_open = 1;
      for (int index = versions[page].size() - 1; index >= 0; index--) begin
        page_version version;
        version = versions[page][index];
        if (version.state == VERSION_DROPPED || version.state == VERSION_ABORTED) begin
          continue;
        end
        if (version.accept_cycle >= request_cycle) begin
          if (version.accept_cycle < first_cycle) begin
            list.push_back(version);
          end
          continue;
        end
        if (!chain_open) begin
          continue;
        end
        list.push_back(version);
        if (version.state != VERSION_UNCERTAIN) begin
          unmapped_ok = 0;
          chain_open  = 0;
        end
      end
    endfunction

    // A read returned `version`: it committed, and every newer version
    // accepted before the request aborted
    function void returned(page_version version, int page, longint request_cycle);
      if (version != null) begin
        if (version.state == VERSION_UNCERTAIN) begin
          uncertain_versions--;
        end
        version.state = VERSION_COMMITTED;
      end
      if (!versions.exists(page)) begin
        return;
      end
      foreach (versions[page][index]) begin
        page_version other;
        other = versions[page][index];
        if (other.accept_cycle >= request_cycle) begin
          continue;
        end
        if (other == version) begin
          continue;
        end
        if (version != null) begin
          if (other.serial < version.serial) begin
            continue;
          end
        end
        if (other.state == VERSION_UNCERTAIN) begin
          mark_aborted(other);
        end
      end
    endfunction

    // Newest version that a quiet read must return, null when unmapped
    function page_version newest(int page);
      if (!versions.exists(page)) begin
        return null;
      end
      for (int index = versions[page].size() - 1; index >= 0; index--) begin
        if (versions[page][index].state == VERSION_PENDING ||
            versions[page][index].state == VERSION_COMMITTED ||
            versions[page][index].state == VERSION_UNCERTAIN) begin
          return versions[page][index];
        end
      end
      return null;
    endfunction

    function bit is_mapped(int page);
      return newest(page) != null;
    endfunction

    // ------------------------------------------------------------------
    // Registers
    // ------------------------------------------------------------------

    function void register_write(logic [5:0] address, logic [31:0] value);
      case (address)
        REG_FLUSH_CYCLES:  flush_cycles = value[15:0];
        REG_SCRATCH:       scratch      = value;
        REG_COUNTER_CLEAR: clear_counters(value[4:0]);
        default: ;
      endcase
    endfunction

    // Exact value of a register that does not move with traffic
    function bit register_fixed(logic [5:0] address, output logic [31:0] value);
      value = 32'd0;
      case (address)
        REG_ID:           value = ID_VALUE;
        REG_FLUSH_CYCLES: value = {16'd0, flush_cycles};
        REG_SCRATCH:      value = scratch;
        REG_STATUS:       value = 32'd1;
        REG_PAGES_COMMITTED, REG_WRITE_ABORTS, REG_PAGES_DROPPED,
        REG_READ_ERRORS, REG_META_RETRIES, REG_COUNTER_CLEAR: return 0;
        default:          value = 32'd0;
      endcase
      return 1;
    endfunction

  endclass

endpackage
