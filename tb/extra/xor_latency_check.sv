module xor_latency_check #(
  parameter int BOUND = 8,                    // clk cycles from the read grant to the SRAM write
  parameter int BANKS = 12
) (
  input logic        clk,
  input logic        rst_n,
  input logic        read_grant,
  input logic        write_valid,
  input logic        write_grant,
  input logic [6:0]  write_slot,
  input logic [5:0]  write_word,
  input logic [63:0] write_data
);

  localparam int HISTORY = 256;

  typedef struct {
    longint    read_edge;
    longint    grant_edge;
    int        bank;
    bit [8:0]  address;
    bit [63:0] data;
  } granted_t;

  longint   edge_count;
  longint   read_edges[$];
  granted_t granted[$];
  bit       waiting[HISTORY];                 // XOR write request present at each edge
  longint   words;
  int       longest;
  longint   errors;

  // BANK PINS
  // The banks' macro pins are read through the stripe buffer that this checker is bound into,
  // so a stage added between the write grant and the macro counts against the bound.
  logic [BANKS-1:0]      bank_write;
  logic [BANKS-1:0][8:0] bank_address;
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : gen_pins
    assign bank_write[b] = gen_bank[b].u_bank.men_q && gen_bank[b].u_bank.wen_q;
    assign bank_address[b] = gen_bank[b].u_bank.addr_q;
    assign bank_data[b] = gen_bank[b].u_bank.u_macro.A_DIN;
  end

  initial begin
    edge_count = 0;
    words = 0;
    longest = 0;
    errors = 0;
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 10)
      $error("xor latency: %s at %0t", message, $time);
  endfunction

  // A word over the bound is excused only for the cycles in which the XOR write request waited
  // at the crossbar, refused or behind an older word. Its write grant was due BOUND cycles
  // after its read grant, less the cycles that the write took from grant to macro.
  function automatic void judge(granted_t word, longint write_edge);
    int latency;
    int idle;
    longint due;
    latency = int'(write_edge - word.read_edge + 1);
    words++;
    if (latency > longest) begin
      longest = latency;
      $display("xor latency: %0d clk cycles from read grant to SRAM write at %0t", latency, $time);
    end
    if (latency <= BOUND)
      return;
    due = word.read_edge + BOUND - 1 - (write_edge - word.grant_edge);
    if (due < write_edge - HISTORY + 1) begin
      fail($sformatf("word of bank %0d address %0d took %0d cycles, too long to judge", word.bank,
                     word.address, latency));
      return;
    end
    idle = 0;
    for (longint c = due; c < word.grant_edge; c++)
      if (!waiting[c % HISTORY])
        idle++;
    if (due >= word.grant_edge || idle > 0)
      fail($sformatf("word of bank %0d address %0d written %0d cycles after its read grant, bound %0d, with the write request absent in %0d of them",
                     word.bank, word.address, latency, BOUND, idle));
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_edges.delete();
      granted.delete();
    end else begin
      edge_count++;

      // SRAM WRITES
      for (int b = 0; b < BANKS; b++)
        if (bank_write[b])
          foreach (granted[i])
            if (granted[i].bank == b && granted[i].address == bank_address[b]) begin
              if (bank_data[b] != granted[i].data)
                fail($sformatf("bank %0d address %0d written with %016h, XOR result %016h", b,
                               bank_address[b], bank_data[b], granted[i].data));
              judge(granted[i], edge_count);
              granted.delete(i);
              break;
            end

      // CROSSBAR GRANTS
      if (write_valid && write_grant) begin
        granted_t word;
        if (read_edges.size() == 0) begin
          fail("XOR write granted with no source read outstanding");
        end else begin
          word.read_edge = read_edges.pop_front();
          word.grant_edge = edge_count;
          word.bank = int'(write_slot[6:3]);
          word.address = {write_slot[2:0], write_word};
          word.data = write_data;
          granted.push_back(word);
        end
      end
      if (read_grant)
        read_edges.push_back(edge_count);
      waiting[edge_count % HISTORY] = write_valid;
    end
  end

endmodule

bind stripe_buffer xor_latency_check u_xor_latency (
  .clk         (clk),
  .rst_n       (rst_n),
  .read_grant  (buf_req_grant[REQ_XOR_RD0]),
  .write_valid (buf_req_valid[REQ_XOR_WR]),
  .write_grant (buf_req_grant[REQ_XOR_WR]),
  .write_slot  (buf_req_slot[REQ_XOR_WR]),
  .write_word  (buf_req_word[REQ_XOR_WR]),
  .write_data  (buf_req_wdata[REQ_XOR_WR])
);
