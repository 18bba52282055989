// ----------------------------------------------------------------------
// cpk_splice_align.sv
// Read splicer data path and second rotator
// ----------------------------------------------------------------------

module cpk_splice_align
  import cpk_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Source beat and its decoded control
  input  logic                   beat_valid,
  input  logic                   out_valid,
  input  logic                   out_last,
  input  logic                   load_data,
  input  logic                   advance,
  input  logic [1:0]             unit_select,
  input  logic [4:0]             byte_shift,
  input  logic [5:0]             last_bytes,
  input  logic                   null_beat,
  input  logic [USER_BITS-1:0]   user,
  input  logic                   error_event,
  input  logic [DATA_BITS-1:0]   data,

  // Read-out beat, three cycles later
  output logic                   rd_valid,
  output logic                   rd_skip,
  output logic [DATA_BITS-1:0]   rd_data,
  output logic [STRB_BITS-1:0]   rd_keep,
  output logic                   rd_last,
  output logic [USER_BITS-1:0]   rd_user,
  output logic                   evt_read_error
);

  // ------------------------------------------------------------------
  // Stage 1: input registers
  // ------------------------------------------------------------------

  logic                   s1_beat;
  logic                   s1_out;
  logic                   s1_last;
  logic                   s1_advance;
  logic [1:0]             s1_select;
  logic [4:0]             s1_shift;
  logic [5:0]             s1_last_bytes;
  logic                   s1_null;
  logic [28:0]            s1_user;
  logic                   s1_event;
  logic [DATA_BITS-1:0]   s1_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_beat       <= 1'b0;
      s1_out        <= 1'b0;
      s1_last       <= 1'b0;
      s1_advance    <= 1'b0;
      s1_select     <= 2'd2;
      s1_shift      <= '0;
      s1_last_bytes <= '0;
      s1_null       <= 1'b0;
      s1_user       <= '0;
      s1_event      <= 1'b0;
    end else begin
      s1_beat       <= beat_valid;
      s1_out        <= beat_valid && out_valid;
      s1_last       <= out_last;
      s1_advance    <= beat_valid && advance;
      s1_select     <= unit_select;
      s1_shift      <= byte_shift;
      s1_last_bytes <= last_bytes;
      s1_null       <= null_beat;
      s1_user       <= {user[31:16], user[12:0]};
      s1_event      <= beat_valid && error_event;
    end
  end

  // The R data bus is shared by all banks. Holding it between this bank's
  // beats keeps the rotators and later stages still. Beats past a page's
  // last data beat are not loaded, so its last output can leave later.
  logic                   data_clk;

  cpk_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (beat_valid && load_data),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    s1_data <= data;
  end

  // ------------------------------------------------------------------
  // Stage 2: rotation, byte mask and keep
  // ------------------------------------------------------------------

  logic [4:0]             rotate_amount;
  logic [DATA_BITS-1:0]   rotated;
  logic [31:0]            lane_mask;
  logic [STRB_BITS-1:0]   keep;

  // A left rotation by -shift moves byte shift of each lane to byte 0
  assign rotate_amount = 5'd0 - s1_shift;

  cpk_byte_rotator u_rotate_low (
    .data_in  (s1_data[255:0]),
    .amount   (rotate_amount),
    .data_out (rotated[255:0])
  );

  cpk_byte_rotator u_rotate_high (
    .data_in  (s1_data[511:256]),
    .amount   (rotate_amount),
    .data_out (rotated[511:256])
  );

  // Bytes below 32 - shift come from the first unit of a lane
  always_comb begin
    for (int index = 0; index < 32; index++) begin
      lane_mask[index] = ({1'b0, index[4:0]} + {1'b0, s1_shift}) < 6'd32;
    end
  end

  always_comb begin
    keep = '1;
    if (!s1_out || s1_null) begin
      keep = '0;
    end else if (s1_last && (s1_last_bytes != 6'd0)) begin
      for (int index = 0; index < STRB_BITS; index++) begin
        keep[index] = index[5:0] < s1_last_bytes;
      end
    end
  end

  logic                   s2_beat;
  logic                   s2_out;
  logic                   s2_last;
  logic                   s2_advance;
  logic [1:0]             s2_select;
  logic [31:0]            s2_mask;
  logic [STRB_BITS-1:0]   s2_keep;
  logic [28:0]            s2_user;
  logic                   s2_event;
  logic [DATA_BITS-1:0]   s2_rotated;
  logic [DATA_BITS-1:0]   previous;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_beat    <= 1'b0;
      s2_out     <= 1'b0;
      s2_last    <= 1'b0;
      s2_advance <= 1'b0;
      s2_select  <= 2'd2;
      s2_mask    <= '1;
      s2_keep    <= '0;
      s2_user    <= '0;
      s2_event   <= 1'b0;
    end else begin
      s2_beat    <= s1_beat;
      s2_out     <= s1_out;
      s2_last    <= s1_out && s1_last;
      s2_advance <= s1_advance;
      s2_select  <= s1_select;
      s2_mask    <= lane_mask;
      s2_keep    <= keep;
      s2_user    <= s1_out ? s1_user : '0;
      s2_event   <= s1_event;
    end
  end

  always_ff @(posedge clk) begin
    s2_rotated <= rotated;
  end

  // Previous rotated tail beat
  logic                   previous_clk;

  cpk_clock_gate u_previous_gate (
    .clk         (clk),
    .enable      (s2_advance),
    .test_enable (scan_en),
    .gated_clk   (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous <= s2_rotated;
  end

  // ------------------------------------------------------------------
  // Stage 3: lane merge and output registers
  // ------------------------------------------------------------------

  // Units of the 128-byte window: previous low and high, current low and high.
  // Select 0 and 1 start the window in the previous beat, select 2 is the
  // current beat unchanged.
  logic [255:0]           low_first;
  logic [255:0]           low_second;
  logic [255:0]           high_first;
  logic [255:0]           high_second;
  logic [DATA_BITS-1:0]   merged;

  always_comb begin
    unique case (s2_select)
      2'd0:    low_first = previous[255:0];
      2'd1:    low_first = previous[511:256];
      default: low_first = s2_rotated[255:0];
    endcase
    unique case (s2_select)
      2'd0:    high_first = previous[511:256];
      2'd1:    high_first = s2_rotated[255:0];
      default: high_first = s2_rotated[511:256];
    endcase
    low_second  = (s2_select == 2'd1) ? s2_rotated[255:0] : previous[511:256];
    high_second = (s2_select == 2'd1) ? s2_rotated[511:256] : s2_rotated[255:0];
  end

  always_comb begin
    for (int index = 0; index < 32; index++) begin
      merged[8*index +: 8]       = s2_mask[index] ? low_first[8*index +: 8] : low_second[8*index +: 8];
      merged[256 + 8*index +: 8] = s2_mask[index] ? high_first[8*index +: 8] : high_second[8*index +: 8];
    end
  end

  // User bits 15:13 are always zero and are not registered
  logic [28:0]            rd_user_fields;

  assign rd_user = {rd_user_fields[28:13], 3'd0, rd_user_fields[12:0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid       <= 1'b0;
      rd_skip        <= 1'b0;
      rd_keep        <= '0;
      rd_last        <= 1'b0;
      rd_user_fields <= '0;
      evt_read_error <= 1'b0;
    end else begin
      rd_valid       <= s2_out;
      rd_skip        <= s2_beat && !s2_out;
      rd_keep        <= s2_keep;
      rd_last        <= s2_last;
      rd_user_fields <= s2_user;
      evt_read_error <= s2_event;
    end
  end

  // Bytes outside keep are driven as zero, also between beats
  always_ff @(posedge clk) begin
    for (int index = 0; index < STRB_BITS; index++) begin
      rd_data[8*index +: 8] <= merged[8*index +: 8] & {8{s2_keep[index]}};
    end
  end

endmodule
