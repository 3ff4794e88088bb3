// Small single-clock FIFO for slot numbers.
module sync_fifo #(
  parameter int WIDTH = 7,
  parameter int ADDR_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 flush,
  input  logic                 push,
  input  logic [WIDTH-1:0]     push_data,
  input  logic                 pop,
  output logic                 full,
  output logic                 next_full,     // full after this cycle's push, pop and flush
  output logic [WIDTH-1:0]     head,
  output logic [ADDR_BITS:0]   count
);

  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0] storage [DEPTH];
  logic [ADDR_BITS:0] write_pointer;
  logic [ADDR_BITS:0] read_pointer;
  logic do_push;
  logic do_pop;
  logic valid;

  assign count = write_pointer - read_pointer;
  assign full = count[ADDR_BITS];
  assign valid = count != '0;
  assign head = storage[read_pointer[ADDR_BITS-1:0]];
  assign do_push = push && !full;
  assign do_pop = pop && valid;
  assign next_full = !flush && (full ? !do_pop : count == (ADDR_BITS + 1)'(DEPTH - 1) && do_push && !do_pop);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (do_push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      // A flush drops what is queued but keeps a push of the same cycle
      if (flush) begin
        read_pointer <= write_pointer;
      end else if (do_pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  for (genvar row = 0; row < DEPTH; row++) begin : gen_row
    logic             row_clk;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (do_push && write_pointer[ADDR_BITS-1:0] == ADDR_BITS'(row)),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    logic [WIDTH-1:0] row_data;

    always_ff @(posedge row_clk) begin
      row_data <= push_data;
    end

    assign storage[row] = row_data;
  end

endmodule
