// ----------------------------------------------------------------------
// cpk_tb_stream_driver.sv
// Compressor stream driver
// ----------------------------------------------------------------------

module cpk_tb_stream_driver (
  input  logic         clk,
  input  logic         rst_n,
  input  longint       cycle,

  output logic [511:0] tdata,
  output logic [63:0]  tkeep,
  output logic         tlast,
  output logic [31:0]  tuser,
  output logic         tvalid,
  input  logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import cpk_ref_model::*;

  localparam int RESET_GRACE_EDGES = 4;

  reference_model model;

  // ====================================================================
  // Settings and statistics
  // ====================================================================

  int unsigned gap_pct              = 0;
  bit          continue_after_reset = 0;
  bit          count_held           = 0;

  longint      accepted_beats;
  longint      accepted_bytes;
  longint      accepted_pages;
  longint      held_cycles;
  longint      lost_beats;
  longint      failures;

  // ====================================================================
  // Beats of the page being sent
  // ====================================================================

  typedef struct {
    logic [511:0] data;
    logic [63:0]  keep;
    logic         last;
    logic [31:0]  user;
  } beat_t;

  page_version pending[$];
  int          stray_pending[$];
  page_version current;
  beat_t       beats[$];
  int          beat_index;
  bit          current_is_stray;
  int          reset_edges;
  bit          in_reset;

  function automatic logic [31:0] filler_user();
    logic [31:0] user;
    user        = $urandom;
    user[31:30] = 2'b00;
    user[15:13] = 3'b000;
    return user;
  endfunction

  function automatic beat_t make_beat(logic [511:0] data, logic [63:0] keep, logic last, logic [31:0] user);
    beat_t beat;
    beat.data = data;
    beat.keep = keep;
    beat.last = last;
    beat.user = user;
    return beat;
  endfunction

  function automatic void build_page(page_version version);
    int          count;
    int          sent;
    logic [31:0] first_user;
    logic [12:0] len_field;
    count = beats_of(version.len);
    len_field = version.len[12:0];
    case (version.framing)
      FRAME_EARLY_LAST:    sent = 1 + $urandom_range(count - 2);
      FRAME_LATE_LAST:     sent = count + 1 + $urandom_range(2);
      FRAME_BAD_LEN: begin
        sent      = 1 + $urandom_range(3);
        len_field = ($urandom_range(1) == 0) ? 13'd0 : 13'(4097 + $urandom_range(4094));
      end
      FRAME_CUT_BY_MARKER: sent = 1 + $urandom_range(count - 2);
      default:             sent = count;
    endcase
    first_user = {1'b1, 1'b0, version.page[13:0], 3'b000, len_field};
    beats.delete();
    for (int index = 0; index < sent; index++) begin
      logic        last;
      logic [31:0] user;
      last = (index == sent - 1) && (version.framing != FRAME_CUT_BY_MARKER);
      user = (index == 0) ? first_user : filler_user();
      if (index < count) begin
        beats.push_back(make_beat(version.beat(index), packet_keep(version.len, index), last, user));
      end else begin
        beats.push_back(make_beat({16{$urandom}}, {64{1'b1}}, last, user));
      end
    end
  endfunction

  function automatic void build_stray(int count);
    beats.delete();
    for (int index = 0; index < count; index++) begin
      beats.push_back(make_beat({16{$urandom}}, {64{1'b1}}, index == count - 1, filler_user()));
    end
  endfunction

  // ====================================================================
  // Interface for tests
  // ====================================================================

  function automatic void send(page_version version);
    pending.push_back(version);
    stray_pending.push_back(0);
  endfunction

  // Beats without a first-beat marker, ending with tlast
  function automatic void send_stray(int count);
    pending.push_back(null);
    stray_pending.push_back(count);
  endfunction

  // A page or stray beats in progress. Written out as two tests to avoid a
  // simulator fault that folds "handle != null || bit" to 0.
  function automatic bit has_item();
    if (current != null) begin
      return 1;
    end
    return current_is_stray;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !has_item() && !tvalid;
  endfunction

  function automatic int queued();
    return pending.size() + (has_item() ? 1 : 0);
  endfunction

  task automatic wait_idle();
    while (!idle()) begin
      @(posedge clk);
    end
  endtask

  function automatic void fail(string message);
    failures++;
    $display("%0.1f ns CHECK FAILED stream: %s", $realtime, message);
  endfunction

  // ====================================================================
  // Driver
  // ====================================================================

  initial begin
    tvalid           = 1'b0;
    tdata            = '0;
    tkeep            = '0;
    tlast            = 1'b0;
    tuser            = '0;
    current          = null;
    current_is_stray = 0;
    beat_index       = 0;
    accepted_beats   = 0;
    accepted_bytes   = 0;
    accepted_pages   = 0;
    held_cycles      = 0;
    lost_beats       = 0;
    failures         = 0;
    reset_edges      = 0;
    in_reset         = 0;
  end

  always @(posedge clk) begin
    bit taken;
    bit abandon;
    bit present;

    // No transfer while in reset
    if (!rst_n) begin
      reset_edges++;
      if (reset_edges >= RESET_GRACE_EDGES && tready) begin
        fail("s_axis_cmp_tready high while rst_core_n is low");
      end
    end else begin
      reset_edges = 0;
    end

    if (count_held && tvalid && !tready) begin
      held_cycles++;
    end

    // Handshake, lost when the reset pin is already low
    taken = tvalid && tready;
    if (taken) begin
      if (!rst_n) begin
        lost_beats++;
      end else begin
        accepted_beats++;
        accepted_bytes += $countones(tkeep);
        if (beat_index == 0 && current != null) begin
          model.accepted(current, cycle);
          accepted_pages++;
        end
      end
      beat_index++;
      if (beat_index == beats.size()) begin
        current          = null;
        current_is_stray = 0;
        beats.delete();
      end
    end

    // A core reset cuts the page in flight. Its remaining beats are either
    // dropped with it or, when the test asks, sent on without a marker.
    abandon = 0;
    if (!rst_n && !in_reset) begin
      in_reset = 1;
      if (beat_index > 0 && has_item()) begin
        if (continue_after_reset) begin
          if (current != null) begin
            current_is_stray = 1;
            current          = null;
            model.stray_beats();
          end
        end else begin
          current          = null;
          current_is_stray = 0;
          beats.delete();
          beat_index       = 0;
          abandon          = 1;
        end
      end
    end
    if (rst_n) begin
      in_reset = 0;
    end

    // Next beat
    if (!tvalid || taken || abandon) begin
      if (!has_item() && pending.size() > 0) begin
        int stray;
        current = pending.pop_front();
        stray   = stray_pending.pop_front();
        beat_index = 0;
        if (current == null) begin
          current_is_stray = 1;
          build_stray(stray);
          model.stray_beats();
        end else begin
          build_page(current);
        end
      end
      present = (beat_index < beats.size()) && has_item();
      if (present && gap_pct != 0 && $urandom_range(99) < gap_pct) begin
        present = 0;
      end
      if (present) begin
        tvalid <= 1'b1;
        tdata  <= beats[beat_index].data;
        tkeep  <= beats[beat_index].keep;
        tlast  <= beats[beat_index].last;
        tuser  <= beats[beat_index].user;
      end else begin
        tvalid <= 1'b0;
      end
    end
  end

endmodule
