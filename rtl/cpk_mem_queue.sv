// ----------------------------------------------------------------------
// cpk_mem_queue.sv
// Small synchronous request queue
// ----------------------------------------------------------------------

// Entries shift towards entry 0 on a pop, so the head comes straight
// from flops and needs no read multiplexer.
module cpk_mem_queue #(
  parameter  int WIDTH      = 8,
  parameter  int DEPTH      = 2,
  localparam int COUNT_BITS = $clog2(DEPTH + 1)
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  push,
  input  logic [WIDTH-1:0]      push_data,
  input  logic                  pop,
  output logic [WIDTH-1:0]      head,
  output logic [COUNT_BITS-1:0] count
);

  logic [WIDTH-1:0] words [DEPTH];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      case ({push, pop})
        2'b10:   count <= count + COUNT_BITS'(1);
        2'b01:   count <= count - COUNT_BITS'(1);
        default: count <= count;
      endcase
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic fill_here;

    assign fill_here = push && (count == COUNT_BITS'(pop ? entry + 1 : entry));

    if (entry < DEPTH - 1) begin : g_shift
      always_ff @(posedge clk) begin
        if (fill_here) begin
          words[entry] <= push_data;
        end else if (pop) begin
          words[entry] <= words[entry+1];
        end
      end
    end else begin : g_last
      always_ff @(posedge clk) begin
        if (fill_here) begin
          words[entry] <= push_data;
        end
      end
    end
  end

  assign head = words[0];

endmodule
