// ----------------------------------------------------------------------
// cpk_tb_scoreboard.sv
// Checks read-stream packets against the reference model
// ----------------------------------------------------------------------

module cpk_tb_scoreboard;

  timeunit 1ns;
  timeprecision 1ps;

  import cpk_ref_model::*;

  reference_model model;

  // ====================================================================
  // Outstanding requests
  // ====================================================================

  typedef struct {
    int     page;
    longint request_cycle;
    longint window_end;
  } read_t;

  read_t       reads[$];
  bit          register_waiting;
  logic [5:0]  register_address;
  bit          register_done;
  logic [31:0] register_value;

  // Kind 1 packets are legal only after a read error was injected or the
  // memory side was reset
  bit          errors_possible;

  // A test that knows the block is idle can close the window in which a
  // page accepted after the request may still be returned
  int          strict_window;

  longint      page_packets;
  longint      unmapped_packets;
  longint      error_packets;
  longint      register_packets;
  longint      last_latency;
  int          last_page;
  page_version last_version;
  longint      failures;

  initial begin
    register_waiting = 0;
    register_done    = 0;
    errors_possible  = 0;
    strict_window    = 0;
    page_packets     = 0;
    unmapped_packets = 0;
    error_packets    = 0;
    register_packets = 0;
    last_latency     = 0;
    failures         = 0;
  end

  function automatic void fail(string message);
    failures++;
    $display("%0.1f ns CHECK FAILED scoreboard: %s", $realtime, message);
  endfunction

  function automatic void page_requested(int page, longint cycle);
    read_t read;
    read.page          = page;
    read.request_cycle = cycle;
    read.window_end    = (strict_window > 0) ? cycle + strict_window : -1;
    reads.push_back(read);
  endfunction

  function automatic void register_requested(logic [5:0] address);
    if (register_waiting) begin
      fail("a second register read was accepted while one is outstanding");
    end
    register_waiting = 1;
    register_done    = 0;
    register_address = address;
  endfunction

  function automatic void core_reset();
    reads.delete();
    register_waiting = 0;
  endfunction

  function automatic int outstanding();
    return reads.size() + (register_waiting ? 1 : 0);
  endfunction

  // ====================================================================
  // Packets
  // ====================================================================

  function automatic logic [511:0] byte_mask(logic [63:0] keep);
    logic [511:0] mask;
    for (int index = 0; index < 64; index++) begin
      mask[8*index +: 8] = {8{keep[index]}};
    end
    return mask;
  endfunction

  function automatic bit data_matches(page_version version, logic [511:0] data[$],
                                      logic [63:0] keep[$], logic [31:0] user[$]);
    for (int index = 0; index < data.size(); index++) begin
      if (user[index][31:30] != KIND_PAGE) begin
        break;
      end
      if (((data[index] ^ version.beat(index)) & byte_mask(keep[index])) != '0) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic void register_packet(logic [511:0] data[$], logic [63:0] keep[$], logic [31:0] user[$]);
    logic [31:0] expected;
    register_packets++;
    if (data.size() != 1) fail($sformatf("register response of %0d beats", data.size()));
    if (keep[0] != 64'h000F) fail($sformatf("register response keep %h", keep[0]));
    if (user[0][12:0] != 13'd4) fail($sformatf("register response len %0d", user[0][12:0]));
    if (user[0][29:22] != 8'd0 || user[0][15:13] != 3'd0) fail($sformatf("register response tuser %h", user[0]));
    if (!register_waiting) begin
      fail($sformatf("register response for address %h with no register read outstanding", user[0][21:16]));
      return;
    end
    if (user[0][21:16] != register_address) begin
      fail($sformatf("register response for address %h, expected %h", user[0][21:16], register_address));
    end
    if (model.register_fixed(register_address, expected) && data[0][31:0] != expected) begin
      fail($sformatf("register %h read %h, expected %h", register_address, data[0][31:0], expected));
    end
    register_value   = data[0][31:0];
    register_done    = 1;
    register_waiting = 0;
  endfunction

  // Which stored beat, if any, a wrong beat came from
  function automatic void show_origin(logic [511:0] beat);
    foreach (model.versions[page]) begin
      foreach (model.versions[page][index]) begin
        page_version other;
        other = model.versions[page][index];
        for (int number = 0; number < beats_of(other.len); number++) begin
          logic [511:0] candidate;
          candidate = other.beat(number);
          for (int shift = 0; shift < 64; shift++) begin
            if (beat[63:0] == candidate[8*shift +: 64] && shift <= 56) begin
              $display("    the beat's first 8 bytes are bytes %0d.. of beat %0d of page %0d serial %0d (len %0d)",
                       shift, number, other.page, other.serial, other.len);
              return;
            end
          end
        end
      end
    end
    $display("    the beat's first 8 bytes match no page beat at any byte offset");
  endfunction

  // First differing beat and byte, for the failure report
  function automatic void show_difference(page_version version, logic [511:0] data[$], logic [63:0] keep[$]);
    for (int index = 0; index < data.size(); index++) begin
      logic [511:0] expected;
      expected = version.beat(index);
      for (int octet = 0; octet < 64; octet++) begin
        if (keep[index][octet] && data[index][8*octet +: 8] != expected[8*octet +: 8]) begin
          $display("    serial %0d beat %0d byte %0d: read %h, expected %h; beat read %h..., expected %h...",
                   version.serial, index, octet, data[index][8*octet +: 8], expected[8*octet +: 8],
                   data[index][511:448], expected[511:448]);
          show_origin(data[index]);
          return;
        end
      end
    end
  endfunction

  function automatic void packet(logic [511:0] data[$], logic [63:0] keep[$], logic [31:0] user[$],
                                 longint first_cycle, longint last_cycle);
    logic [1:0]  kind;
    int          len;
    int          page;
    bit          error_seen;
    read_t       read;
    page_version list[$];
    bit          unmapped_ok;
    page_version match;

    kind = user[0][31:30];
    len  = int'(user[0][12:0]);
    page = int'(user[0][29:16]);

    // Sideband the same on every beat; kind may only turn from 0 to 1
    error_seen = (kind == KIND_ERROR);
    for (int index = 1; index < user.size(); index++) begin
      if (user[index][29:0] != user[0][29:0]) begin
        fail($sformatf("tuser %h on beat %0d differs from %h", user[index], index, user[0]));
      end
      if (user[index][31:30] != user[index-1][31:30] &&
          !(user[index-1][31:30] == KIND_PAGE && user[index][31:30] == KIND_ERROR)) begin
        fail($sformatf("kind changes from %0d to %0d on beat %0d", user[index-1][31:30], user[index][31:30], index));
      end
      if (user[index][31:30] == KIND_ERROR) begin
        error_seen = 1;
      end
    end
    if (user[0][15:13] != 3'd0) begin
      fail($sformatf("tuser[15:13] not zero: %h", user[0]));
    end

    if (kind == KIND_REGISTER) begin
      register_packet(data, keep, user);
      return;
    end

    // Page reads leave in request order
    if (reads.size() == 0) begin
      fail($sformatf("read packet of page %0d with no read outstanding", page));
      return;
    end
    read = reads.pop_front();
    last_latency = first_cycle - read.request_cycle;
    last_page    = page;
    last_version = null;
    if (page != read.page) begin
      fail($sformatf("read packet of page %0d, expected page %0d (order or page field)", page, read.page));
      return;
    end
    model.candidates(page, read.request_cycle,
                     (read.window_end >= 0 && read.window_end < first_cycle) ? read.window_end : first_cycle,
                     list, unmapped_ok);

    if (kind == KIND_UNMAPPED) begin
      unmapped_packets++;
      if (data.size() != 1 || keep[0] != '0 || len != 0) begin
        fail($sformatf("unmapped packet of page %0d: %0d beats keep %h len %0d", page, data.size(), keep[0], len));
      end
      if (!unmapped_ok) begin
        fail($sformatf("page %0d read as unmapped, expected %s", page, list[0].describe()));
      end
      model.returned(null, page, read.request_cycle);
      return;
    end

    // Packet shape
    if (len < 1 || len > MAX_LEN) begin
      fail($sformatf("page %0d packet with len %0d", page, len));
      return;
    end
    if (data.size() != beats_of(len)) begin
      fail($sformatf("page %0d packet of %0d beats for len %0d", page, data.size(), len));
      return;
    end
    for (int index = 0; index < keep.size(); index++) begin
      if (keep[index] != packet_keep(len, index)) begin
        fail($sformatf("page %0d len %0d beat %0d keep %h", page, len, index, keep[index]));
      end
    end

    if (error_seen) begin
      error_packets++;
      model.read_error_packets++;
      if (!errors_possible) begin
        fail($sformatf("page %0d marked with a read error, none injected", page));
      end
    end else begin
      page_packets++;
    end

    // Contents against every version the read may return
    match = null;
    foreach (list[index]) begin
      if (list[index].len == len && data_matches(list[index], data, keep, user)) begin
        match = list[index];
        break;
      end
    end
    if (match == null) begin
      string allowed;
      allowed = unmapped_ok ? "unmapped" : "";
      foreach (list[index]) begin
        allowed = {allowed, "; ", list[index].describe()};
      end
      fail($sformatf("page %0d len %0d kind %0d requested at cycle %0d: data matches no allowed version (%s)",
                     page, len, kind, read.request_cycle, allowed));
      foreach (list[index]) begin
        if (list[index].len == len) begin
          show_difference(list[index], data, keep);
          break;
        end
      end
      return;
    end
    last_version = match;
    if (!error_seen) begin
      model.returned(match, page, read.request_cycle);
    end
  endfunction

endmodule
