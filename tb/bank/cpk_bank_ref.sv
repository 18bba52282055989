// ----------------------------------------------------------------------
// cpk_bank_ref.sv
// Bank-side reference: versions, slots, DRAM image, reads
// ----------------------------------------------------------------------

package cpk_bank_ref;

  import cpk_pkg::*;

  // ====================================================================
  // Formats
  // ====================================================================

  typedef enum int {
    VERSION_FLIGHT,
    VERSION_COMMITTED,
    VERSION_ABORTED
  } version_state_t;

  typedef struct {
    int             page;
    int             len;
    int             serial;
    bit             dropped;
    longint         accept_cycle;
    version_state_t state;
    map_entry_t     entry;
    longint         replaced_cycle;
    int             reads_pending;
  } version_t;

  typedef struct {
    int         page;
    int         version;
    map_entry_t entry;
    int         dram_beats;
    int         out_beats;
    int         used_error_beat;
    bit         done_dram;
  } read_t;

  typedef struct {
    int                   read;
    logic [ADDR_BITS-1:0] addr;
    int                   beats;
    bit                   last;
    bit                   null_read;
  } read_burst_t;

  typedef struct {
    longint issue_cycle;
    longint answer_cycle;
    bit     okay;
  } write_record_t;

  // Slots of each class in a bank, as the specification gives them
  localparam int CLASS_SLOTS [4] = '{16384, 8192, 8192, 8192};

  // Body classes and tail bytes, as the interface defines them
  function automatic logic [3:0] classes_of(input int len);
    if (len == 4096) return 4'b1000;
    return {1'b0, 3'(len >> 9)};
  endfunction

  function automatic int tail_of(input int len);
    return (len >= 4096) ? 0 : (len & 511);
  endfunction

  function automatic int class_slot(input map_entry_t entry, input int class_index);
    case (class_index)
      3:       return int'(entry.slot3);
      2:       return int'(entry.slot2);
      1:       return int'(entry.slot1);
      default: return int'(entry.slot0);
    endcase
  endfunction

  // Byte j of the version with serial s
  function automatic logic [7:0] page_byte(input int serial, input int j);
    logic [511:0] beat;
    beat = cpk_ref_model::page_beat(32'(serial) * 32'h0101_0007 + 32'h5A00_0000, j / 64);
    return beat[8 * (j % 64) +: 8];
  endfunction

  function automatic logic [511:0] page_data(input int serial, input int beat);
    return cpk_ref_model::page_beat(32'(serial) * 32'h0101_0007 + 32'h5A00_0000, beat);
  endfunction

  // Content of a DRAM line that was never written
  function automatic logic [511:0] unwritten_line(input logic [ADDR_BITS-1:0] addr);
    return cpk_ref_model::page_beat(32'(addr >> 6) ^ 32'hC0DE_0000, 7);
  endfunction

  // ====================================================================
  // Reference of one bank
  // ====================================================================

  class bank_model;

    logic [1:0]    bank;
    longint        failures;
    longint        cycle;
    string         test_name;

    version_t      versions[$];
    int            in_flight[$];
    int            current[int];
    read_t         reads[$];
    read_burst_t   read_bursts[$];
    logic [511:0]  memory[longint];
    write_record_t writes[longint];
    longint        error_issue_cycles[$];
    int            slot_users[int][$];

    // Page-read beat given to the bank in each cycle, as read << 8 | beat
    longint        beat_at[longint];

    function new(logic [1:0] bank_id);
      bank     = bank_id;
      failures = 0;
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= 30) begin
        $display("%0d CHECK FAILED %s: %s", cycle, test_name, message);
      end
    endfunction

    function void note(string message);
      $display("%0d %s: %s", cycle, test_name, message);
    endfunction

    // ------------------------------------------------------------------
    // DRAM image
    // ------------------------------------------------------------------

    function logic [511:0] read_line(logic [ADDR_BITS-1:0] addr);
      longint key;
      key = longint'(addr >> 6);
      if (memory.exists(key)) return memory[key];
      return unwritten_line(addr);
    endfunction

    function void write_line(logic [ADDR_BITS-1:0] addr, logic [511:0] data, logic [63:0] strobe);
      logic [511:0] line;
      line = read_line(addr);
      for (int b = 0; b < 64; b++) begin
        if (strobe[b]) line[8*b +: 8] = data[8*b +: 8];
      end
      memory[longint'(addr >> 6)] = line;
    endfunction

    function logic [7:0] read_byte(logic [ADDR_BITS-1:0] addr);
      logic [511:0] line;
      line = read_line(addr);
      return line[8 * int'(addr[5:0]) +: 8];
    endfunction

    // ------------------------------------------------------------------
    // Versions
    // ------------------------------------------------------------------

    function int add_version(int page, int len, int serial, bit dropped);
      version_t v;
      v.page           = page;
      v.len            = len;
      v.serial         = serial;
      v.dropped        = dropped;
      v.accept_cycle   = cycle;
      v.state          = VERSION_FLIGHT;
      v.entry          = '0;
      v.replaced_cycle = -1;
      v.reads_pending  = 0;
      versions.push_back(v);
      in_flight.push_back(versions.size() - 1);
      return versions.size() - 1;
    endfunction

    function bit page_in_flight(int page);
      foreach (in_flight[i]) begin
        if (versions[in_flight[i]].page == page && versions[in_flight[i]].state == VERSION_FLIGHT) return 1;
      end
      return 0;
    endfunction

    function int current_version(int page);
      if (current.exists(page)) return current[page];
      return -1;
    endfunction

    // A version's slots may not be written while it is the page's newest
    // committed version up to the acknowledge of its replacement, or while
    // a read of it has not received its last DRAM beat.
    function bit is_protected(int id);
      if (versions[id].state != VERSION_COMMITTED) return 0;
      return (versions[id].replaced_cycle < 0) || (versions[id].reads_pending > 0);
    endfunction

    function int slot_key(int class_index, int slot);
      return (class_index << 16) | slot;
    endfunction

    function void add_user(int class_index, int slot, int id);
      int key;
      key = slot_key(class_index, slot);
      slot_users[key].push_back(id);
    endfunction

    function void prune_users(int key);
      int kept[$];
      if (!slot_users.exists(key)) return;
      foreach (slot_users[key][i]) begin
        if (is_protected(slot_users[key][i])) kept.push_back(slot_users[key][i]);
      end
      slot_users[key] = kept;
    endfunction

    // ------------------------------------------------------------------
    // Live counts at every write-back
    // ------------------------------------------------------------------

    // A tail stays counted from its append until the release or abort of
    // its version, and a slot takes no tail once closed, so a written-back
    // count is never below the tails of newest committed versions in the
    // slot. A release may come late, so no upper bound is checked.
    function void check_count_write(int slot, int value);
      int key;
      int live;
      key  = slot_key(0, slot);
      live = 0;
      if (slot_users.exists(key)) begin
        foreach (slot_users[key][i]) begin
          version_t v;
          v = versions[slot_users[key][i]];
          if (v.state == VERSION_COMMITTED && v.replaced_cycle < 0 && tail_of(v.len) > 0 &&
              int'(v.entry.tail_slot) == slot) begin
            live++;
          end
        end
      end
      if (value < live) begin
        fail($sformatf("live count %0d written back for tail slot %0d, which holds %0d newest tails",
                       value, slot, live));
      end
    endfunction

    // ------------------------------------------------------------------
    // Slot ownership at every pool write
    // ------------------------------------------------------------------

    function void check_pool_write(logic [ADDR_BITS-1:0] addr, logic [63:0] strobe);
      logic [ADDR_BITS-1:0] offset;
      int class_index;
      int slot;
      int first_byte;
      int key;
      offset = addr - POOL_BASE - {6'd0, bank, 26'd0};
      if (offset >= 34'h380_0000) begin
        class_index = 0;
        slot        = int'((offset - 34'h380_0000) >> 9);
        first_byte  = int'(offset[8:0]);
      end else if (offset >= 34'h300_0000) begin
        class_index = 1;
        slot        = int'((offset - 34'h300_0000) >> 10);
        first_byte  = int'(offset[9:0]);
      end else if (offset >= 34'h200_0000) begin
        class_index = 2;
        slot        = int'((offset - 34'h200_0000) >> 11);
        first_byte  = int'(offset[10:0]);
      end else begin
        class_index = 3;
        slot        = int'(offset >> 12);
        first_byte  = int'(offset[11:0]);
      end
      key = slot_key(class_index, slot);
      prune_users(key);
      if (!slot_users.exists(key)) return;
      foreach (slot_users[key][i]) begin
        version_t v;
        v = versions[slot_users[key][i]];
        if (class_index != 0 || (classes_of(v.len)[0] && int'(v.entry.slot0) == slot)) begin
          fail($sformatf("write to class %0d slot %0d held by page %0d serial %0d",
                         class_index, slot, v.page, v.serial));
          return;
        end
        for (int b = 0; b < 64; b++) begin
          int at;
          at = first_byte + b;
          if (strobe[b] && at >= int'(v.entry.tail_offset) &&
              at < int'(v.entry.tail_offset) + tail_of(v.len)) begin
            fail($sformatf("write to tail slot %0d byte %0d held by page %0d serial %0d",
                           slot, at, v.page, v.serial));
            return;
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------
    // Commit request of the oldest version
    // ------------------------------------------------------------------

    function bit burst_answered(logic [ADDR_BITS-1:0] addr, longint after, string what);
      longint key;
      key = longint'(addr >> 8);
      if (!writes.exists(key)) begin
        fail($sformatf("commit with %s at %h never written", what, addr));
        return 0;
      end
      if (writes[key].issue_cycle < after) begin
        fail($sformatf("commit with %s at %h not written since acceptance", what, addr));
        return 0;
      end
      if (writes[key].answer_cycle < 0 || !writes[key].okay) begin
        fail($sformatf("commit with %s at %h not answered OKAY", what, addr));
        return 0;
      end
      return 1;
    endfunction

    function void check_commit(int id, map_entry_t entry);
      version_t   v;
      logic [3:0] classes;
      int         tail;
      int         byte_index;
      v       = versions[id];
      classes = classes_of(v.len);
      tail    = tail_of(v.len);
      if (!entry.mapped || int'(entry.len) != v.len) begin
        fail($sformatf("commit of page %0d with mapped %0d len %0d, expected len %0d",
                       v.page, entry.mapped, entry.len, v.len));
        return;
      end
      for (int c = 0; c < 4; c++) begin
        if (!classes[c] && class_slot(entry, c) != 0) begin
          fail($sformatf("commit of page %0d names an unused class %0d slot", v.page, c));
        end
      end
      for (int c = 0; c < 4; c++) begin
        if (classes[c] && class_slot(entry, c) >= CLASS_SLOTS[c]) begin
          fail($sformatf("commit of page %0d names class %0d slot %0d", v.page, c, class_slot(entry, c)));
        end
      end
      if (tail != 0 && int'(entry.tail_slot) >= CLASS_SLOTS[0]) begin
        fail($sformatf("commit of page %0d names tail slot %0d", v.page, entry.tail_slot));
      end
      if (tail == 0 && (entry.tail_slot != '0 || entry.tail_offset != '0)) begin
        fail($sformatf("commit of page %0d without a tail names a tail slot", v.page));
      end
      if (int'(entry.tail_offset) + tail > 512) begin
        fail($sformatf("commit of page %0d tail past its slot (offset %0d, %0d bytes)",
                       v.page, entry.tail_offset, tail));
        return;
      end

      // Body: every burst answered OKAY, bytes in place
      byte_index = 0;
      for (int c = 3; c >= 0; c--) begin
        if (classes[c]) begin
          logic [ADDR_BITS-1:0] base;
          int                   bytes;
          base  = slot_address(bank, 2'(c), SLOT_BITS'(class_slot(entry, c)));
          bytes = 512 << c;
          for (int k = 0; k < bytes / 256; k++) begin
            if (!burst_answered(base + ADDR_BITS'(256 * k), v.accept_cycle, "body burst")) return;
          end
          for (int j = 0; j < bytes; j++) begin
            if (read_byte(base + ADDR_BITS'(j)) != page_byte(v.serial, byte_index + j)) begin
              fail($sformatf("commit of page %0d serial %0d: DRAM byte %0d of class %0d slot %0d wrong",
                             v.page, v.serial, j, c, class_slot(entry, c)));
              return;
            end
          end
          byte_index += bytes;
        end
      end

      // Tail: the image bursts that hold it answered OKAY, bytes in place
      if (tail > 0) begin
        logic [ADDR_BITS-1:0] base;
        int                   first;
        int                   last;
        base  = slot_address(bank, 2'd0, entry.tail_slot);
        first = int'(entry.tail_offset);
        last  = first + tail - 1;
        for (int k = first / 256; k <= last / 256; k++) begin
          if (!burst_answered(base + ADDR_BITS'(256 * k), v.accept_cycle, "tail image")) return;
        end
        for (int j = 0; j < tail; j++) begin
          if (read_byte(base + ADDR_BITS'(first + j)) != page_byte(v.serial, byte_index + j)) begin
            fail($sformatf("commit of page %0d serial %0d: tail byte %0d wrong in slot %0d at offset %0d",
                           v.page, v.serial, j, entry.tail_slot, first));
            return;
          end
        end
      end

      // Slots taken by this version: none may be held by a live version
      for (int c = 0; c < 4; c++) begin
        if (classes[c]) begin
          int key;
          key = slot_key(c, class_slot(entry, c));
          prune_users(key);
          if (slot_users.exists(key) && slot_users[key].size() != 0) begin
            foreach (slot_users[key][i]) begin
              version_t other;
              other = versions[slot_users[key][i]];
              if (c != 0 || (classes_of(other.len)[0] && other.entry.slot0 == entry.slot0)) begin
                fail($sformatf("page %0d commits class %0d slot %0d held by page %0d",
                               v.page, c, class_slot(entry, c), other.page));
              end
            end
          end
        end
      end
      if (tail > 0) begin
        int key;
        key = slot_key(0, int'(entry.tail_slot));
        prune_users(key);
        if (slot_users.exists(key)) begin
          foreach (slot_users[key][i]) begin
            version_t other;
            int       other_first;
            int       other_last;
            other = versions[slot_users[key][i]];
            if (classes_of(other.len)[0] && other.entry.slot0 == entry.tail_slot) begin
              fail($sformatf("page %0d takes the body slot %0d of page %0d as tail slot",
                             v.page, entry.tail_slot, other.page));
            end else begin
              other_first = int'(other.entry.tail_offset);
              other_last  = other_first + tail_of(other.len) - 1;
              if (other_first <= int'(entry.tail_offset) + tail - 1 && int'(entry.tail_offset) <= other_last) begin
                fail($sformatf("page %0d tail overlaps the tail of page %0d in slot %0d",
                               v.page, other.page, entry.tail_slot));
              end
            end
          end
        end
      end
    endfunction

    // The map takes the commit: the new version becomes the newest
    function void apply_commit(int id, map_entry_t entry);
      logic [3:0] classes;
      versions[id].state = VERSION_COMMITTED;
      versions[id].entry = entry;
      classes = classes_of(versions[id].len);
      for (int c = 0; c < 4; c++) begin
        if (classes[c]) add_user(c, class_slot(entry, c), id);
      end
      if (tail_of(versions[id].len) > 0) add_user(0, int'(entry.tail_slot), id);
    endfunction

    // ------------------------------------------------------------------
    // Reads
    // ------------------------------------------------------------------

    // Burst plan of a read: body slots from the highest class, each in
    // 4-beat bursts, then the whole tail slot, and one more beat of the
    // tail slot's last beat where the last output would otherwise have
    // no DRAM beat of its own.
    function int add_read(int page, int version, map_entry_t entry);
      read_t      r;
      int         id;
      logic [3:0] classes;
      int         len;
      int         tail;
      int         offset;
      int         bursts[$];
      r.page            = page;
      r.version         = version;
      r.entry           = entry;
      r.dram_beats      = 0;
      r.out_beats       = 0;
      r.used_error_beat = -1;
      r.done_dram       = 0;
      reads.push_back(r);
      id = reads.size() - 1;
      if (version >= 0) versions[version].reads_pending++;

      len = int'(entry.len);
      if (!entry.mapped || len == 0) begin
        read_burst_t b;
        b.read      = id;
        b.addr      = '0;
        b.beats     = 1;
        b.last      = 1;
        b.null_read = 1;
        read_bursts.push_back(b);
        return id;
      end
      classes = classes_of(len);
      tail    = tail_of(len);
      offset  = int'(entry.tail_offset);
      for (int c = 3; c >= 0; c--) begin
        if (classes[c]) begin
          for (int k = 0; k < (2 << c); k++) begin
            read_burst_t b;
            b.read      = id;
            b.addr      = slot_address(bank, 2'(c), SLOT_BITS'(class_slot(entry, c))) + ADDR_BITS'(256 * k);
            b.beats     = 4;
            b.last      = 0;
            b.null_read = 0;
            read_bursts.push_back(b);
          end
        end
      end
      if (tail > 0) begin
        for (int k = 0; k < 2; k++) begin
          read_burst_t b;
          b.read      = id;
          b.addr      = slot_address(bank, 2'd0, entry.tail_slot) + ADDR_BITS'(256 * k);
          b.beats     = 4;
          b.last      = 0;
          b.null_read = 0;
          read_bursts.push_back(b);
        end
        if ((offset % 64) != 0 && (offset / 64) + (tail + 63) / 64 == 8) begin
          read_burst_t b;
          b.read      = id;
          b.addr      = slot_address(bank, 2'd0, entry.tail_slot) + ADDR_BITS'(448);
          b.beats     = 1;
          b.last      = 0;
          b.null_read = 0;
          read_bursts.push_back(b);
        end
      end
      read_bursts[$].last = 1;
      return id;
    endfunction

    // Whether DRAM beat b of a read carries page bytes
    function bit beat_used(int id, int b);
      int len;
      int body;
      int tail;
      int offset;
      len = int'(reads[id].entry.len);
      if (!reads[id].entry.mapped || len == 0) return 0;
      body   = classes_of(len)[3] ? 64 : 8 * int'(classes_of(len)[2:0]);
      tail   = tail_of(len);
      offset = int'(reads[id].entry.tail_offset);
      if (b < body) return 1;
      if (tail == 0) return 0;
      return (b - body) >= offset / 64 && (b - body) <= (offset + tail - 1) / 64;
    endfunction

    function void read_dram_done(int id);
      reads[id].done_dram = 1;
      if (reads[id].version >= 0) versions[reads[id].version].reads_pending--;
    endfunction

    // ------------------------------------------------------------------
    // Audit
    // ------------------------------------------------------------------

    // Class 0 slots held by the newest versions (bodies and tail slots)
    function int class0_in_use();
      int held[int];
      foreach (current[page]) begin
        version_t v;
        v = versions[current[page]];
        if (classes_of(v.len)[0]) held[int'(v.entry.slot0)] = 1;
        if (tail_of(v.len) > 0) held[int'(v.entry.tail_slot)] = 1;
      end
      return held.num();
    endfunction

  endclass

  bank_model model;

endpackage
