// XOR engine: one sector per job, up to four sources, one word per cycle through the buffer.
module xor_engine (
  input  logic             clk,
  input  logic             rst_n,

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

  // A word holds a credit for six cycles, from its read grant to its write
  // grant, so six credits keep one word per cycle going. The skid buffer
  // has room for all six, and reads stop while no credit is left.
  localparam int SKID_DEPTH = 6;
  localparam int QUEUE_DEPTH = 2;

  typedef struct packed {
    logic [2:0]      nsrc;
    logic [3:0][6:0] src;
    logic [6:0]      dst;
    logic [5:0]      id;
  } job_t;

  job_t        queue_q [QUEUE_DEPTH];
  logic [1:0]  queue_count_q;
  logic        read_job_q;          // queue entry whose reads are issued
  logic [5:0]  read_word_q;
  logic [5:0]  write_word_q;
  logic [2:0]  credits_used_q;
  logic        push_index;
  logic [2:0]  read_nsrc;
  logic [3:0][6:0] read_src;
  logic        read_pending;
  logic        issue;
  logic        write_last;
  logic        job_push;
  logic [3:0]  source_used;

  logic [63:0] skid_q [SKID_DEPTH];
  logic [2:0]  skid_head_q;
  logic [2:0]  skid_tail_q;
  logic [2:0]  skid_count_q;
  logic        result_valid;

  // JOB QUEUE
  // Entry 0 is the job being written. Reads run ahead into entry 1 as soon as
  // entry 0 has issued its last read.
  assign xor_job_ready = queue_count_q < 2'(QUEUE_DEPTH);
  assign job_push = xor_job_valid && xor_job_ready;
  assign write_last = wr_grant && (write_word_q == 6'd63);
  assign push_index = write_last ? 1'b0 : queue_count_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_q[0] <= '0;
      queue_q[1] <= '0;
      queue_count_q <= 2'd0;
    end else begin
      if (write_last) begin
        queue_q[0] <= queue_q[1];
      end
      if (job_push) begin
        queue_q[push_index] <= {xor_job_nsrc, xor_job_src, xor_job_dst, xor_job_id};
      end
      queue_count_q <= queue_count_q + 2'(job_push) - 2'(write_last);
    end
  end

  // SOURCE READS
  assign read_nsrc = queue_q[read_job_q].nsrc;
  assign read_src = queue_q[read_job_q].src;
  assign read_pending = (2'(read_job_q) < queue_count_q);

  for (genvar k = 0; k < 4; k++) begin : gen_source
    assign source_used[k] = 3'(k) < read_nsrc;
    assign rd_valid[k] = read_pending && source_used[k] && (credits_used_q < 3'(SKID_DEPTH));
    assign rd_slot[k] = read_src[k];
  end
  assign rd_word = read_word_q;

  // The buffer grants the source reads of one word together or not at all,
  // so the words of all sources stay aligned.
  assign issue = rd_valid[0] && ((rd_grant & rd_valid) == rd_valid);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_job_q <= 1'b0;
      read_word_q <= 6'd0;
    end else begin
      if (issue) begin
        read_word_q <= read_word_q + 6'd1;
      end
      if (write_last) begin
        read_job_q <= 1'b0;
      end else if (issue && (read_word_q == 6'd63)) begin
        read_job_q <= 1'b1;
      end
    end
  end

  // CREDITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credits_used_q <= 3'd0;
    end else begin
      credits_used_q <= credits_used_q + 3'(issue) - 3'(wr_grant);
    end
  end

  // RESULT
  // The buffer combines the source words on their way back.
  assign result_valid = |rd_rsp_valid;

  // SKID BUFFER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < SKID_DEPTH; i++) begin
        skid_q[i] <= '0;
      end
      skid_head_q <= 3'd0;
      skid_tail_q <= 3'd0;
      skid_count_q <= 3'd0;
    end else begin
      if (result_valid) begin
        skid_q[skid_tail_q] <= rd_rsp_xor;
        skid_tail_q <= (skid_tail_q == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_tail_q + 3'd1;
      end
      if (wr_grant) begin
        skid_head_q <= (skid_head_q == 3'(SKID_DEPTH - 1)) ? 3'd0 : skid_head_q + 3'd1;
      end
      skid_count_q <= skid_count_q + 3'(result_valid) - 3'(wr_grant);
    end
  end

  // RESULT WRITE
  assign wr_valid = skid_count_q != 3'd0;
  assign wr_slot = queue_q[0].dst;
  assign wr_word = write_word_q;

  always_comb begin
    wr_wdata = '0;
    for (int i = 0; i < SKID_DEPTH; i++) begin
      if (skid_head_q == 3'(i)) begin
        wr_wdata = skid_q[i];
      end
    end
  end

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
        xor_done_id <= queue_q[0].id;
      end
    end
  end

endmodule
