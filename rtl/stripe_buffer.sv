// Stripe buffer: twelve bank wrappers behind the requester crossbar, and the slot allocator.
module stripe_buffer
  import starling_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,         // datapath reset
  input  logic                              bist_rst_n,

  // REQUESTERS
  input  logic [NUM_REQ-1:0]                buf_req_valid,
  input  logic [NUM_REQ-1:0]                buf_req_write,
  input  logic [NUM_REQ-1:0][6:0]           buf_req_slot,
  input  logic [NUM_REQ-1:0][5:0]           buf_req_word,
  input  logic [NUM_REQ-1:0][63:0]          buf_req_wdata,
  output logic [NUM_REQ-1:0]                buf_req_grant,
  output logic [NUM_REQ-1:0]                buf_rsp_valid,
  output logic [NUM_REQ-1:0][63:0]          buf_rsp_rdata,
  output logic [63:0]                       buf_rsp_xor,   // XOR source reads, combined

  // SLOT ALLOCATOR
  input  logic                              alloc_valid,
  input  logic [NUM_BANKS-1:0]              alloc_exclude,
  input  logic                              alloc_oldest,
  output logic                              alloc_grant,
  output logic [6:0]                        alloc_slot,
  input  logic                              free_valid,
  input  logic [6:0]                        free_slot,
  output logic [6:0]                        slots_free,

  // MBIST
  input  logic                              mbist_busy,
  input  logic                              mbist_en,
  input  logic                              mbist_write,
  input  logic                              mbist_compare,
  input  logic [8:0]                        mbist_addr,
  input  logic [1:0]                        mbist_pattern,
  input  logic                              mbist_clear,
  output logic [NUM_BANKS-1:0]              mbist_bank_fail
);

  // Requesters in falling priority at a bank
  localparam int ORDER [NUM_REQ] = '{REQ_HOST_WR, REQ_DRIVE_WR, REQ_HOST_RD, REQ_DRIVE_RD,
                                     REQ_SPI, REQ_XOR_RD0, REQ_XOR_RD0 + 1, REQ_XOR_RD0 + 2,
                                     REQ_XOR_RD0 + 3, REQ_XOR_WR};
  localparam int NUM_WRITERS = 4;
  localparam int WRITERS [NUM_WRITERS] = '{REQ_HOST_WR, REQ_DRIVE_WR, REQ_SPI, REQ_XOR_WR};   // as in ORDER
  localparam int NUM_READERS = 3;
  localparam int READERS [NUM_READERS] = '{REQ_HOST_RD, REQ_DRIVE_RD, REQ_SPI};
  localparam int NUM_XOR_READS = 4;
  localparam int RETURN_STAGES = 3;   // grant to wrapper read register
  localparam int NUM_ROWS = NUM_BANKS / 4;   // a west and an east street at one height

  logic                             open_q;
  logic [NUM_REQ-1:0]               is_write;
  logic [NUM_REQ-1:0][3:0]          req_bank;
  logic [NUM_REQ-1:0]               has_bank;
  logic [NUM_REQ-1:0][NUM_BANKS-1:0] target;
  logic [NUM_REQ-1:0]               free_path;
  logic [NUM_REQ-1:0]               is_xor_read;
  logic                             xor_reads_clear;
  logic [NUM_BANKS-1:0][NUM_REQ-1:0] winner;
  logic [NUM_BANKS-1:0]             bank_req;
  logic [NUM_BANKS-1:0]             bank_write;
  logic [NUM_BANKS-1:0][8:0]        bank_addr;
  logic [NUM_BANKS-1:0][NUM_WRITERS-1:0] write_select;
  logic [NUM_BANKS-1:0][NUM_WRITERS-1:0] write_select_q;
  logic [NUM_WRITERS-1:0][63:0]     write_data_q;
  logic [NUM_BANKS-1:0][63:0]       bank_wdata;
  logic [NUM_BANKS-1:0][63:0]       bank_rdata;
  logic                             response_valid [NUM_READERS];
  logic [63:0]                      response_data [NUM_READERS];
  logic [NUM_BANKS-1:0]             xor_bank_read;
  logic [RETURN_STAGES-1:0][NUM_BANKS-1:0] xor_stage_bank_q;
  logic [RETURN_STAGES:0][NUM_XOR_READS-1:0] xor_stage_valid_q;   // one stage more for the row register
  logic [NUM_ROWS-1:0][63:0]        row_xor;
  logic [NUM_ROWS-1:0][63:0]        row_xor_q;       // per row, in the spine
  logic [NUM_XOR_READS-1:0]         xor_valid_q;
  logic [63:0]                      xor_word;
  logic [63:0]                      xor_data_q;

  // GRANT ENABLE
  // Grants start one cycle after the datapath reset ends and stop for the
  // whole MBIST run.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_q <= 1'b0;
    end else begin
      open_q <= 1'b1;
    end
  end

  // REQUEST DECODE
  // Direction is fixed by the requester, except for the SPI window.
  always_comb begin
    is_write = '0;
    for (int w = 0; w < NUM_WRITERS; w++) begin
      is_write[WRITERS[w]] = 1'b1;
    end
    is_write[REQ_SPI] = buf_req_write[REQ_SPI];
  end

  for (genvar r = 0; r < NUM_REQ; r++) begin : gen_decode
    assign req_bank[r] = buf_req_slot[r][6:3];
    assign has_bank[r] = req_bank[r] < 4'(NUM_BANKS);
    assign is_xor_read[r] = r >= REQ_XOR_RD0 && r < REQ_XOR_RD0 + NUM_XOR_READS;
    for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_target
      assign target[r][b] = buf_req_valid[r] && (req_bank[r] == 4'(b));
    end
  end

  // ARBITRATION
  // At each bank the first requester in ORDER that targets it wins, and the
  // same one-hot winner selects the bank's address and direction. Slots 96
  // to 127 have no bank, so such a request passes at once and does nothing.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_arbiter
    logic [NUM_REQ-1:0] taken;        // a requester up to this position targets the bank

    for (genvar p = 0; p < NUM_REQ; p++) begin : gen_position
      if (p == 0) begin : gen_first
        assign taken[p] = target[ORDER[p]][b];
        assign winner[b][ORDER[p]] = target[ORDER[p]][b];
      end else begin : gen_rest
        assign taken[p] = taken[p-1] || target[ORDER[p]][b];
        assign winner[b][ORDER[p]] = target[ORDER[p]][b] && !taken[p-1];
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      free_path[r] = !has_bank[r];
      for (int b = 0; b < NUM_BANKS; b++) begin
        free_path[r] = free_path[r] || winner[b][r];
      end
    end
  end

  // The XOR engine relies on its source reads being granted together, so
  // that the words of all sources stay aligned in its pipeline.
  always_comb begin
    xor_reads_clear = 1'b1;
    for (int k = 0; k < NUM_XOR_READS; k++) begin
      if (buf_req_valid[REQ_XOR_RD0 + k] && !free_path[REQ_XOR_RD0 + k]) begin
        xor_reads_clear = 1'b0;
      end
    end
  end

  always_comb begin
    for (int r = 0; r < NUM_REQ; r++) begin
      buf_req_grant[r] = open_q && !mbist_busy && buf_req_valid[r] && free_path[r]
                         && (!is_xor_read[r] || xor_reads_clear);
    end
  end

  // BANK REQUEST MUX
  // The address waits only for the winner, not for the grant enables, so
  // the wide selects settle a few gates after the request registers. Only
  // the request bit waits for the full grant.
  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_req[b] = 1'b0;
      bank_write[b] = 1'b0;
      bank_addr[b] = '0;
      for (int r = 0; r < NUM_REQ; r++) begin
        if (buf_req_grant[r] && target[r][b]) begin
          bank_req[b] = 1'b1;
        end
        if (winner[b][r]) begin
          bank_write[b] = bank_write[b] | is_write[r];
          bank_addr[b] = bank_addr[b] | {buf_req_slot[r][2:0], buf_req_word[r]};
        end
      end
    end
  end

  // WRITE DATA SELECT
  // The first writer in ORDER that targets the bank gives the data, whether
  // or not it wins. A reader that wins leaves the macro's write enable low,
  // so the data pins are a don't-care then, and the select needs no reader.
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_write_select
    logic [NUM_WRITERS-1:0] writer_target;

    for (genvar w = 0; w < NUM_WRITERS; w++) begin : gen_writer
      assign writer_target[w] = target[WRITERS[w]][b];
      if (w == 0) begin : gen_first
        assign write_select[b][w] = writer_target[w];
      end else begin : gen_rest
        assign write_select[b][w] = writer_target[w] && !(|writer_target[w-1:0]);
      end
    end
  end

  // WRITE DATA REGISTERS
  // The four writers' words and each bank's one-hot select are registered
  // here, ahead of the crossbar, in place of a data register at each bank's
  // pins. The macro sees the same word on the same edge, and the crossbar's
  // wires to the banks move into the cycle that the data pins left almost
  // empty.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_data_q <= '0;
      write_select_q <= '0;
    end else begin
      for (int w = 0; w < NUM_WRITERS; w++) begin
        write_data_q[w] <= buf_req_wdata[WRITERS[w]];
      end
      write_select_q <= write_select;
    end
  end

  always_comb begin
    for (int b = 0; b < NUM_BANKS; b++) begin
      bank_wdata[b] = '0;
      for (int w = 0; w < NUM_WRITERS; w++) begin
        if (write_select_q[b][w]) begin
          bank_wdata[b] = bank_wdata[b] | write_data_q[w];
        end
      end
    end
  end

  // BANKS
  for (genvar b = 0; b < NUM_BANKS; b++) begin : gen_bank
    sram_512x64 u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .bist_rst_n   (bist_rst_n),
      .req          (bank_req[b]),
      .write        (bank_write[b]),
      .addr         (bank_addr[b]),
      .wdata        (bank_wdata[b]),
      .rdata        (bank_rdata[b]),
      .bist_en      (mbist_en),
      .bist_write   (mbist_write),
      .bist_compare (mbist_compare),
      .bist_addr    (mbist_addr),
      .bist_pattern (mbist_pattern),
      .bist_clear   (mbist_clear),
      .bist_fail    (mbist_bank_fail[b])
    );
  end

  // READ RETURN
  // Each reader follows its own read through the bank pipeline and takes
  // the word from that bank's read register into its response register.
  // The bank index is decoded one stage ahead, so the return mux is selected
  // by registers. Without a read no bank is selected, so the response word
  // is zero and needs no load enable.
  for (genvar i = 0; i < NUM_READERS; i++) begin : gen_return
    localparam int R = READERS[i];

    logic [RETURN_STAGES-1:0]      stage_valid_q;
    logic [RETURN_STAGES-2:0][3:0] stage_bank_q;
    logic [NUM_BANKS-1:0]          select_q;        // last stage, one bit per bank
    logic [63:0]                   return_word;
    logic                          valid_q;
    logic [63:0]                   data_q;
    logic                          read_now;

    assign read_now = buf_req_grant[R] && !is_write[R];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        stage_valid_q <= '0;
        stage_bank_q <= '1;
        select_q <= '0;
      end else begin
        stage_valid_q <= {stage_valid_q[RETURN_STAGES-2:0], read_now};
        stage_bank_q <= {stage_bank_q[RETURN_STAGES-3:0], read_now ? req_bank[R] : 4'hf};
        for (int b = 0; b < NUM_BANKS; b++) begin
          select_q[b] <= stage_bank_q[RETURN_STAGES-2] == 4'(b);
        end
      end
    end

    always_comb begin
      return_word = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (select_q[b]) begin
          return_word = return_word | bank_rdata[b];
        end
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        valid_q <= 1'b0;
        data_q <= '0;
      end else begin
        valid_q <= stage_valid_q[RETURN_STAGES-1];
        data_q <= return_word;
      end
    end

    assign response_valid[i] = valid_q;
    assign response_data[i] = data_q;
  end

  // XOR SOURCE RETURN
  // The sources of one word lie in distinct banks and are granted together,
  // so their words are combined on the way back and the XOR engine gets a
  // single word. This saves three of the four 64-bit return muxes. The
  // combined word comes one cycle after a link read, because of the row
  // register below.
  always_comb begin
    xor_bank_read = '0;
    for (int k = 0; k < NUM_XOR_READS; k++) begin
      if (buf_req_grant[REQ_XOR_RD0 + k]) begin
        xor_bank_read = xor_bank_read | target[REQ_XOR_RD0 + k];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xor_stage_bank_q <= '0;
      xor_stage_valid_q <= '0;
    end else begin
      xor_stage_bank_q <= {xor_stage_bank_q[RETURN_STAGES-2:0], xor_bank_read};
      xor_stage_valid_q <= {xor_stage_valid_q[RETURN_STAGES-1:0],
                            buf_req_grant[REQ_XOR_RD0 +: NUM_XOR_READS]};
    end
  end

  // ROW REGISTERS
  // Banks 2r and 2r+1 face west street r, and banks 2r+6 and 2r+7 the east
  // street at the same height. The row's share of the return mux and XOR is
  // registered in the spine between the two street mouths. A path into it
  // crosses one street and half the spine's width, and the spine's length
  // is left to the next cycle.
  for (genvar r = 0; r < NUM_ROWS; r++) begin : gen_row
    localparam int ROW_BANKS [4] = '{2*r, 2*r + 1, 2*r + 6, 2*r + 7};

    logic [63:0] word;

    always_comb begin
      word = '0;
      for (int i = 0; i < 4; i++) begin
        if (xor_stage_bank_q[RETURN_STAGES-1][ROW_BANKS[i]]) begin
          word = word ^ bank_rdata[ROW_BANKS[i]];
        end
      end
    end

    assign row_xor[r] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_xor_q <= '0;
    end else begin
      row_xor_q <= row_xor;
    end
  end

  // SPINE XOR
  always_comb begin
    xor_word = '0;
    for (int r = 0; r < NUM_ROWS; r++) begin
      xor_word = xor_word ^ row_xor_q[r];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xor_valid_q <= '0;
      xor_data_q <= '0;
    end else begin
      xor_valid_q <= xor_stage_valid_q[RETURN_STAGES];
      xor_data_q <= xor_word;
    end
  end

  assign buf_rsp_xor = xor_data_q;

  // RESPONSE PORTS
  // Write-only requesters get no response, and the XOR source requesters get
  // their valid here and their data on buf_rsp_xor.
  always_comb begin
    buf_rsp_valid = '0;
    buf_rsp_rdata = '0;
    for (int i = 0; i < NUM_READERS; i++) begin
      buf_rsp_valid[READERS[i]] = response_valid[i];
      buf_rsp_rdata[READERS[i]] = response_data[i];
    end
    buf_rsp_valid[REQ_XOR_RD0 +: NUM_XOR_READS] = xor_valid_q;
  end

  // SLOT ALLOCATOR
  slot_allocator u_allocator (
    .clk           (clk),
    .rst_n         (rst_n),
    .alloc_valid   (alloc_valid),
    .alloc_exclude (alloc_exclude),
    .alloc_oldest  (alloc_oldest),
    .alloc_grant   (alloc_grant),
    .alloc_slot    (alloc_slot),
    .free_valid    (free_valid),
    .free_slot     (free_slot),
    .slots_free    (slots_free)
  );

endmodule
