// ----------------------------------------------------------------------
// cpk_spine_tb.sv
// Unit testbench of the spine stages and merge tree
// ----------------------------------------------------------------------

`timescale 1ns/1ps

module cpk_spine_tb;

  localparam int BANKS  = 4;
  localparam int WIDTH  = 40;
  localparam int CYCLES = 20000;

  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = !clk;

  // ----------------------------------------------------------------------
  // Merge tree as in the top: 0+1, 2+3, then the root
  // ----------------------------------------------------------------------

  logic [BANKS-1:0][1:0]       bank_valid;
  logic [BANKS-1:0][WIDTH-1:0] bank_payload;
  logic [1:0][1:0]             pair_valid;
  logic [1:0][WIDTH-1:0]       pair_payload;
  logic [1:0]                  root_valid;
  logic [WIDTH-1:0]            root_payload;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    cpk_spine_merge #(
      .VALIDS (2),
      .WIDTH  (WIDTH)
    ) u_merge (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (1'b0),
      .valid_a     (bank_valid[2*pair]),
      .payload_a   (bank_payload[2*pair]),
      .valid_b     (bank_valid[2*pair+1]),
      .payload_b   (bank_payload[2*pair+1]),
      .valid_out   (pair_valid[pair]),
      .payload_out (pair_payload[pair])
    );
  end

  cpk_spine_merge #(
    .VALIDS (2),
    .WIDTH  (WIDTH)
  ) u_root (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .valid_a     (pair_valid[0]),
    .payload_a   (pair_payload[0]),
    .valid_b     (pair_valid[1]),
    .payload_b   (pair_payload[1]),
    .valid_out   (root_valid),
    .payload_out (root_payload)
  );

  // ----------------------------------------------------------------------
  // Broadcast stage and pulse stage
  // ----------------------------------------------------------------------

  logic [BANKS-1:0] stage_valid_in;
  logic [WIDTH-1:0] stage_payload_in;
  logic [BANKS-1:0] stage_valid_out;
  logic [WIDTH-1:0] stage_payload_out;
  logic [3:0]       pulse_in;
  logic [3:0]       pulse_out;

  cpk_spine_stage #(
    .VALIDS (BANKS),
    .WIDTH  (WIDTH)
  ) u_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .valid_in    (stage_valid_in),
    .payload_in  (stage_payload_in),
    .valid_out   (stage_valid_out),
    .payload_out (stage_payload_out)
  );

  cpk_spine_pulse #(
    .WIDTH (4)
  ) u_pulse (
    .clk       (clk),
    .rst_n     (rst_n),
    .pulse_in  (pulse_in),
    .pulse_out (pulse_out)
  );

  // ----------------------------------------------------------------------
  // Stimulus: one bank at a time drives a beat or a flag, others drive noise
  // ----------------------------------------------------------------------

  typedef struct {
    int               cycle;
    logic [1:0]       valid;
    logic [WIDTH-1:0] payload;
  } item_t;

  item_t tree_expected  [$];
  item_t stage_expected [$];
  int    cycle;
  int    errors;
  int    tree_seen;
  int    stage_seen;
  int    driver;
  logic [3:0] pulse_previous;

  initial begin
    rst_n = 1'b0;
    bank_valid       = '0;
    bank_payload     = '0;
    stage_valid_in   = '0;
    stage_payload_in = '0;
    pulse_in         = '0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
  end

  always @(negedge clk) begin
    item_t item;
    cycle++;
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_valid[bank]   = 2'b00;
      bank_payload[bank] = {$urandom(), 8'($urandom())};
    end
    driver = $urandom_range(0, BANKS);
    if (rst_n && driver < BANKS) begin
      bank_valid[driver] = ($urandom_range(0, 3) == 0) ? 2'b10 : 2'b01;
      item.cycle   = cycle;
      item.valid   = bank_valid[driver];
      item.payload = bank_payload[driver];
      tree_expected.push_back(item);
    end

    stage_valid_in   = rst_n ? BANKS'($urandom()) : '0;
    stage_payload_in = {$urandom(), 8'($urandom())};
    if (stage_valid_in != '0) begin
      item.cycle   = cycle;
      item.valid   = 2'(stage_valid_in);
      item.payload = stage_payload_in;
      stage_expected.push_back(item);
    end
    pulse_previous = pulse_in;
    pulse_in       = rst_n ? 4'($urandom()) : '0;
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  item_t want;

  always @(posedge clk) begin
    if (rst_n) begin
      // Two merge levels: a beat leaves the root two cycles after it enters
      if (root_valid != 2'b00) begin
        tree_seen++;
        if (tree_expected.size() == 0) begin
          $display("ERROR: merge tree beat from nowhere");
          errors++;
        end else begin
          want = tree_expected.pop_front();
          if (cycle - want.cycle != 2 || root_valid != want.valid
              || (want.valid[0] && root_payload != want.payload)) begin
            $display("ERROR: merge tree beat of cycle %0d seen in cycle %0d, valid %b/%b", want.cycle, cycle,
                     root_valid, want.valid);
            errors++;
          end
        end
      end else if (tree_expected.size() > 0 && cycle - tree_expected[0].cycle >= 2) begin
        $display("ERROR: merge tree lost the beat of cycle %0d", tree_expected[0].cycle);
        errors++;
        void'(tree_expected.pop_front());
      end

      // One stage: valids follow, payload loads only with a valid
      if (stage_valid_out != '0) begin
        stage_seen++;
        want = stage_expected.pop_front();
        if (cycle - want.cycle != 1 || stage_payload_out != want.payload) begin
          $display("ERROR: stage item of cycle %0d seen in cycle %0d", want.cycle, cycle);
          errors++;
        end
      end

      if (pulse_out != pulse_previous) begin
        $display("ERROR: pulse stage out %b, expected %b", pulse_out, pulse_previous);
        errors++;
      end
    end else if (root_valid != '0 || stage_valid_out != '0 || pulse_out != '0) begin
      $display("ERROR: valid during reset");
      errors++;
    end
  end

  initial begin
    wait (cycle == CYCLES);
    @(posedge clk);
    if (tree_seen < CYCLES / 2 || stage_seen < CYCLES / 2) begin
      $display("ERROR: too few items checked: tree %0d stage %0d", tree_seen, stage_seen);
      errors++;
    end
    $display("tree beats %0d, stage items %0d", tree_seen, stage_seen);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL");
    end
    $finish;
  end

endmodule
