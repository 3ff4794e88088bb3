// XOR engine: one sector per job, up to four sources, one word per cycle through the buffer.
module xor_engine (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // JOBS
  input  logic             xor_job_valid,
  output logic             xor_job_ready,
  input  logic [2:0]       xor_job_nsrc,        // 1 to 4
  input  logic [3:0][6:0]  xor_job_src,
  input  logic [6:0]       xor_job_dst,
  input  logic [5:0]       xor_job_id,
  output logic             xor_done_valid,
  output logic [5:0]       xor_done_id,

  // SOURCE READS
  output logic [3:0]       rd_valid,
  output logic [3:0][6:0]  rd_slot,
  output logic [5:0]       rd_word,
  input  logic [3:0]       rd_grant,
  input  logic [3:0]       rd_rsp_valid,
  input  logic [63:0]      rd_rsp_xor,          // XOR of the source words

  // RESULT WRITE
  output logic             wr_valid,
  output logic [6:0]       wr_slot,
  output logic [5:0]       wr_word,
  output logic [63:0]      wr_wdata,
  input  logic             wr_grant
);

  // A word holds a credit from the cycle its reads are loaded into the request
  // register until its write is granted, seven cycles at full rate. The load
  // does not see a write grant of the same cycle, so eight credits keep one
  // word per cycle going, and the skid buffer with the write request register
  // holds all eight.
  localparam int SKID_DEPTH = 7;
  localparam int CREDITS = SKID_DEPTH + 1;
  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [2:0]      nsrc;
    logic [3:0][6:0] src;
    logic [6:0]      dst;
    logic [5:0]      id;
  } job_t;

  job_t        queue_q [QUEUE_DEPTH];
  logic [1:0]  queue_count_q;
  logic        write_job_q;         // queue entry being written
  logic        read_job_q;          // entry being read, after the written one
  logic [5:0]  read_word_q;
  logic [5:0]  write_word_q;
  logic [3:0]  credits_used_q;
  logic        push_index;
  logic        read_index;
  logic [2:0]  read_nsrc;
  logic [3:0][6:0] read_src;
  logic        read_pending;
  logic        issue;
  logic        load;
  logic        load_ready;
  logic        request_free;
  logic        write_last;
  logic        job_push;
  logic [3:0]  source_used;

  logic [63:0] skid_q [SKID_DEPTH];
  logic [2:0]  skid_head_q;
  logic [2:0]  skid_tail_q;
  logic [2:0]  skid_count_q;
  logic        result_valid;
  logic        write_free;
  logic        skid_pop;
  logic        bypass;
  logic        skid_push;
  logic [63:0] skid_word;

  // JOB QUEUE
  // The two entries form a ring, so the end of a job moves a pointer and no
  // entry is copied. Only that pointer and the count wait for the write
  // grant. Reads run ahead into the next entry as soon as the one being
  // written has loaded its last read.
  assign xor_job_ready = queue_count_q < 2'(QUEUE_DEPTH);
  assign job_push = xor_job_valid && xor_job_ready;
  assign write_last = wr_grant && (write_word_q == 6'd63);
  assign push_index = write_job_q ^ queue_count_q[0];
  assign read_index = write_job_q ^ read_job_q;

  // Each entry is a bare register behind its own clock gate.
  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : gen_queue
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (job_push && (push_index == 1'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        queue_q[i] <= '0;
      end else begin
        queue_q[i] <= {xor_job_nsrc, xor_job_src, xor_job_dst, xor_job_id};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count_q <= 2'd0;
      write_job_q <= 1'b0;
    end else begin
      if (write_last) begin
        write_job_q <= !write_job_q;
      end
      queue_count_q <= queue_count_q + 2'(job_push) - 2'(write_last);
    end
  end

  // SOURCE READS
  // The request register is loaded while it is empty or being granted, and
  // only while a credit is left.
  assign read_nsrc = queue_q[read_index].nsrc;
  assign read_src = queue_q[read_index].src;
  assign read_pending = (2'(read_job_q) < queue_count_q);

  for (genvar k = 0; k < 4; k++) begin : gen_source
    assign source_used[k] = 3'(k) < read_nsrc;
  end

  // The buffer grants the source reads of one word together or not at all,
  // so the first grant stands for all and the words of all sources stay
  // aligned. Every next state is prepared from registers, and the grant only
  // picks between two of them at the end.
  assign issue = rd_grant[0];
  assign load_ready = read_pending && (credits_used_q < 4'(CREDITS));
  assign request_free = !rd_valid[0] || issue;
  assign load = load_ready && request_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_valid <= '0;
      rd_slot <= '0;
      rd_word <= '0;
      read_job_q <= 1'b0;
      read_word_q <= 6'd0;
    end else begin
      // Slot and word follow the next read even without a credit, when the
      // cleared valid makes them a don't-care, so their enable waits for
      // nothing but the grant.
      if (request_free) begin
        rd_valid <= load_ready ? source_used : '0;
        rd_slot <= read_src;
        rd_word <= read_word_q;
      end
      if (load) begin
        read_word_q <= read_word_q + 6'd1;
      end
      if (write_last) begin
        read_job_q <= 1'b0;
      end else if (load && (read_word_q == 6'd63)) begin
        read_job_q <= 1'b1;
      end
    end
  end

  // CREDITS
  // Both neighbours of the count are prepared, and the two grants pick one.
  logic [3:0] credits_up;
  logic [3:0] credits_down;

  assign credits_up = credits_used_q + 4'd1;
  assign credits_down = credits_used_q - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used_q <= 4'd0;
    end else if (load && !wr_grant) begin
      credits_used_q <= credits_up;
    end else if (wr_grant && !load) begin
      credits_used_q <= credits_down;
    end
  end

  // RESULT
  // The buffer combines the source words on their way back. Every result is
  // written into the skid buffer, so its write enable does not wait for the
  // grant. A result that finds the skid buffer empty also goes straight into
  // the write request register and leaves the skid buffer in the same cycle.
  assign result_valid = |rd_rsp_valid;
  assign write_free = !wr_valid || wr_grant;
  assign bypass = (skid_count_q == 3'd0) && result_valid;
  assign skid_push = result_valid;
  assign skid_pop = write_free && ((skid_count_q != 3'd0) || result_valid);

  // SKID BUFFER
  // The entries are bare registers behind clock gates, enabled from
  // registers only.
  for (genvar i = 0; i < SKID_DEPTH; i++) begin : gen_skid
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_push && (skid_tail_q == 3'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        skid_q[i] <= '0;
      end else begin
        skid_q[i] <= rd_rsp_xor;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_head_q <= 3'd0;
      skid_tail_q <= 3'd0;
      skid_count_q <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_tail_q <= (skid_tail_q == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_tail_q + 3'd1;
      end
      if (skid_pop) begin
        skid_head_q <= (skid_head_q == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_head_q + 3'd1;
      end
      skid_count_q <= skid_count_q + 3'(skid_push) - 3'(skid_pop);
    end
  end

  // RESULT WRITE
  // Valid and data are registers. Slot and word come from the job queue and
  // the write counter, which are registers too.
  always_comb begin
    skid_word = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_head_q == 3'(i)) begin
        skid_word = skid_q[i];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_valid <= 1'b0;
      wr_wdata <= '0;
    end else if (write_free) begin
      wr_valid <= (skid_count_q != 3'd0) || result_valid;
      if (skid_pop) begin
        wr_wdata <= bypass ? rd_rsp_xor : skid_word;
      end
    end
  end

  assign wr_slot = queue_q[write_job_q].dst;
  assign wr_word = write_word_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_word_q <= 6'd0;
      xor_done_valid <= 1'b0;
      xor_done_id <= 6'd0;
    end else begin
      if (wr_grant) begin
        write_word_q <= write_word_q + 6'd1;
      end
      xor_done_valid <= write_last;
      if (write_last) begin
        xor_done_id <= queue_q[write_job_q].id;
      end
    end
  end

endmodule
