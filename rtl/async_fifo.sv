// Gray-pointer FIFO between two clock domains, with rows written in parts and a flush on the read side.
module async_fifo #(
  parameter int PART_BITS = 16,
  parameter int PARTS = 4,
  parameter int TAG_BITS = 3,
  parameter int ADDR_BITS = 3
) (
  input  logic                       scan_en,

  // WRITE SIDE
  // Parts may be written before the push of their row. The tag is written by
  // the push. With wr_ahead set, the parts go to the row after the one being
  // pushed.
  input  logic                       wr_clk,
  input  logic                       wr_rst_n,
  input  logic [PARTS-1:0]           wr_parts,
  input  logic                       wr_ahead,
  input  logic [PART_BITS-1:0]       wr_data,
  input  logic                       wr_push,
  input  logic [TAG_BITS-1:0]        wr_tag,
  output logic [ADDR_BITS:0]         wr_free,     // never more than the true free count, the row being filled included

  // READ SIDE
  input  logic                       rd_clk,
  input  logic                       rd_rst_n,
  input  logic                       rd_pop,
  input  logic                       rd_flush,
  output logic                       rd_valid,
  output logic [TAG_BITS-1:0]        rd_tag,
  output logic [PARTS*PART_BITS-1:0] rd_data
);

  localparam int DEPTH = 1 << ADDR_BITS;

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] binary);
    return binary ^ (binary >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] binary;
    binary[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  logic [PARTS*PART_BITS-1:0] row_data [DEPTH];
  logic [TAG_BITS-1:0]        row_tag [DEPTH];

  logic [ADDR_BITS:0]   write_binary;
  logic [ADDR_BITS:0]   write_gray;
  logic [ADDR_BITS:0]   write_next;
  logic [ADDR_BITS-1:0] part_row;
  logic [ADDR_BITS:0]   write_gray_synced;
  logic [ADDR_BITS:0]   read_binary;
  logic [ADDR_BITS:0]   read_gray;
  logic [ADDR_BITS:0]   read_next;
  logic [ADDR_BITS:0]   read_gray_synced;
  logic [ADDR_BITS:0]   read_seen;

  // WRITE POINTER
  // Each side keeps its pointer in Gray code only and decodes the binary
  // value where it needs it.
  assign write_binary = from_gray(write_gray);
  assign write_next = write_binary + 1'b1;
  assign part_row = wr_ahead ? write_next[ADDR_BITS-1:0] : write_binary[ADDR_BITS-1:0];

  always_ff @(posedge wr_clk or negedge wr_rst_n) begin
    if (!wr_rst_n) begin
      write_gray <= '0;
    end else if (wr_push) begin
      write_gray <= to_gray(write_next);
    end
  end

  // STORAGE
  // Every part and tag of a row has its own clock gate, so a stored bit is a
  // bare flip-flop.
  for (genvar row = 0; row < DEPTH; row++) begin : gen_row
    logic                tag_clk;
    logic [TAG_BITS-1:0] tag;

    clock_gate u_tag_gate (
      .clk        (wr_clk),
      .enable     (wr_push && write_binary[ADDR_BITS-1:0] == ADDR_BITS'(row)),
      .test_enable(scan_en),
      .gated_clk  (tag_clk)
    );

    always_ff @(posedge tag_clk) begin
      tag <= wr_tag;
    end

    assign row_tag[row] = tag;

    for (genvar part = 0; part < PARTS; part++) begin : gen_part
      logic                 part_clk;
      logic [PART_BITS-1:0] data;

      clock_gate u_gate (
        .clk        (wr_clk),
        .enable     (wr_parts[part] && part_row == ADDR_BITS'(row)),
        .test_enable(scan_en),
        .gated_clk  (part_clk)
      );

      always_ff @(posedge part_clk) begin
        data <= wr_data;
      end

      assign row_data[row][part*PART_BITS +: PART_BITS] = data;
    end
  end

  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_read_sync (
    .clk  (wr_clk),
    .rst_n(wr_rst_n),
    .d    (read_gray),
    .q    (read_gray_synced)
  );

  assign read_seen = from_gray(read_gray_synced);
  assign wr_free = (ADDR_BITS + 1)'(DEPTH) - (write_binary - read_seen);

  // READ SIDE
  sync_2ff #(.WIDTH(ADDR_BITS + 1)) u_write_sync (
    .clk  (rd_clk),
    .rst_n(rd_rst_n),
    .d    (write_gray),
    .q    (write_gray_synced)
  );

  assign read_binary = from_gray(read_gray);
  assign read_next = read_binary + 1'b1;
  assign rd_valid = read_gray != write_gray_synced;
  assign rd_tag = row_tag[read_binary[ADDR_BITS-1:0]];
  assign rd_data = row_data[read_binary[ADDR_BITS-1:0]];

  // A flush takes the read pointer to the last write pointer seen. The caller
  // flushes only while the writer is stopped, so the jump settles before the
  // writer looks at it again.
  always_ff @(posedge rd_clk or negedge rd_rst_n) begin
    if (!rd_rst_n) begin
      read_gray <= '0;
    end else if (rd_flush) begin
      read_gray <= write_gray_synced;
    end else if (rd_pop && rd_valid) begin
      read_gray <= to_gray(read_next);
    end
  end

endmodule
