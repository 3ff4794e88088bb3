// Runs row operations: member commands, buffer slots, XOR jobs and host data phases.
module dispatcher
  import starling_pkg::MAX_MEMBERS, starling_pkg::MEMBER_TAGS, starling_pkg::OLDEST_RESERVE;
  import starling_pkg::SLOT_DISCARD, starling_pkg::MSG_FIS, starling_pkg::MSG_DATA_START;
  import starling_pkg::MSG_DATA_END, starling_pkg::FIS_REG_H2D, starling_pkg::FIS_DMA_SETUP;
  import starling_pkg::FIS_DATA, starling_pkg::FIS_SET_DEVICE_BITS, starling_pkg::FIS_REG_D2H;
  import starling_pkg::CMD_READ_FPDMA, starling_pkg::CMD_WRITE_FPDMA, starling_pkg::FIS_DMA_ACTIVATE;
#(
  parameter int LOCK_ENTRIES = starling_pkg::LOCK_ENTRIES,
  parameter int INDEX_BITS = 6
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    bist_rst_n,
  input  logic                    scan_en,

  // CONFIGURATION AND FIRMWARE
  input  logic [2:0]              cfg_member_count,
  input  logic [4:0]              cfg_failed_members,
  input  logic [15:0]             cfg_timeout,
  input  logic                    drive_enable,
  input  logic                    drive_reset,
  input  logic                    host_reset,
  input  logic                    member_abort_valid,
  input  logic [2:0]              member_abort_member,
  input  logic [3:0]              member_abort_tag,
  input  logic                    member_reset_done_valid,
  input  logic [4:0]              member_reset_done_mask,
  output logic [4:0]              hw_failed_set,
  output logic [6:0]              member_cmds_out,
  output logic [4:0]              member_timeout_set,

  // LOCK TABLE
  input  logic                    new_valid,
  input  logic [INDEX_BITS-1:0]   new_entry,
  input  logic [5:0]              new_tag,
  input  logic [43:0]             new_row,
  input  logic [2:0]              new_parity,
  input  logic [2:0]              new_members,
  input  logic [4:0]              new_first,
  input  logic [5:0]              new_count,
  input  logic [7:0]              new_offset,
  input  logic                    new_write,
  input  logic                    new_last,
  input  logic [LOCK_ENTRIES-1:0] entry_blocked,
  output logic [INDEX_BITS-1:0]   row_entry,
  input  logic [31:0]             row_key,
  output logic                    release_valid,
  output logic [INDEX_BITS-1:0]   release_entry,
  output logic                    order_space,

  // COMPLETION UNIT
  output logic                    row_insert_valid,
  output logic [5:0]              row_insert_tag,
  output logic                    row_insert_last,
  output logic                    row_end_valid,
  output logic [5:0]              row_end_tag,
  output logic                    row_end_err,
  input  logic [31:0]             host_tag_gen,
  input  logic                    data_msg_valid,
  input  logic                    data_msg_end,
  input  logic                    data_msg_good,
  input  logic [4:0]              data_msg_sectors,
  output logic                    phase_valid,
  input  logic                    phase_ready,
  output logic [6:0][31:0]        phase_dw,
  output logic [2:0]              phase_ndw,
  output logic [4:0]              phase_sectors,
  output logic                    phase_hold,
  input  logic                    phase_done_valid,
  input  logic                    phase_done_good,

  // HOST PORT SLOT QUEUES
  output logic                    host_rx_slot_valid,
  input  logic                    host_rx_slot_ready,
  output logic [6:0]              host_rx_slot,
  output logic                    host_tx_slot_valid,
  input  logic                    host_tx_slot_ready,
  output logic [6:0]              host_tx_slot,

  // DRIVE PORT
  input  logic                    drive_rx_msg_valid,
  output logic                    drive_rx_msg_ready,
  input  logic [1:0]              drive_rx_msg_kind,
  input  logic [6:0][31:0]        drive_rx_msg_dw,
  input  logic [2:0]              drive_rx_msg_ndw,
  input  logic                    drive_rx_msg_good,
  input  logic [4:0]              drive_rx_msg_sectors,
  output logic                    drive_rx_slot_valid,
  input  logic                    drive_rx_slot_ready,
  output logic [6:0]              drive_rx_slot,
  output logic                    drive_tx_req_valid,
  input  logic                    drive_tx_req_ready,
  output logic [6:0][31:0]        drive_tx_req_dw,
  output logic [2:0]              drive_tx_req_ndw,
  output logic [4:0]              drive_tx_req_sectors,
  output logic                    drive_tx_slot_valid,
  input  logic                    drive_tx_slot_ready,
  output logic [6:0]              drive_tx_slot,
  input  logic                    drive_tx_done_valid,
  input  logic                    drive_tx_done_good,
  input  logic                    drive_reset_frame_valid,  // firmware's reset frame to a member
  input  logic [2:0]              drive_reset_frame_member,
  input  logic                    drive_fw_busy,            // a firmware frame waits or is sent
  output logic                    drive_tx_req_coming,      // a frame is picked, its request follows

  // SLOT ALLOCATOR
  output logic                    alloc_valid,
  output logic [11:0]             alloc_exclude,
  output logic                    alloc_oldest,
  input  logic                    alloc_grant,
  input  logic [6:0]              alloc_slot,
  input  logic [6:0]              slots_free,
  output logic                    free_valid,
  output logic [6:0]              free_slot,

  // XOR ENGINE
  output logic                    xor_job_valid,
  input  logic                    xor_job_ready,
  output logic [2:0]              xor_job_nsrc,
  output logic [3:0][6:0]         xor_job_src,
  output logic [6:0]              xor_job_dst,
  output logic [5:0]              xor_job_id,
  input  logic                    xor_done_valid,
  input  logic [5:0]              xor_done_id,

  // MEMBER-COMMAND CONTEXT BIST
  input  logic                    ctx_bist_en,
  input  logic                    ctx_bist_write,
  input  logic                    ctx_bist_compare,
  input  logic [5:0]              ctx_bist_addr,
  input  logic [1:0]              ctx_bist_pattern,
  input  logic                    ctx_bist_clear,
  output logic                    ctx_bist_fail
);

  localparam int E = LOCK_ENTRIES;
  localparam int EB = $clog2(LOCK_ENTRIES);
  localparam int TAGS = MAX_MEMBERS * MEMBER_TAGS;
  localparam int RING = 32;
  localparam int RB = $clog2(RING);

  // ROW OPERATION STAGES
  typedef enum logic [3:0] {
    ST_IDLE,
    ST_ALLOC,
    ST_READ,
    ST_REBUILD,
    ST_PHASE,
    ST_PARITY,
    ST_PARITY_DONE,
    ST_WSTART,
    ST_WRITE,
    ST_FINISH,
    ST_RERUN
  } stage_t;

  // MEMBER TAG STATES
  // Commands on the drive take 01xx and the ends 1000 to 1101, so that the groups that
  // every tag decodes take few gates.
  typedef enum logic [3:0] {
    T_FREE        = 4'b0000,
    T_HELD        = 4'b0001,  // holds a buffer list, no command on the drive
    T_PARKED      = 4'b0010,  // holds a buffer list that no member command uses
    T_NEED        = 4'b0011,  // command waits for the transmit lane
    T_SENT        = 4'b0100,
    T_DATA_DUE    = 4'b0101,  // write data asked for by the drive
    T_DATA_SENT   = 4'b0110,
    T_ABORTED     = 4'b0111,  // aborted by firmware, its frames may still arrive
    T_END_OK      = 4'b1000,
    T_END_ABORT   = 4'b1010,
    T_END_PORT    = 4'b1011,  // ended by a drive port reset
    T_END_TIMEOUT = 4'b1100,
    T_END_SKIP    = 4'b1101,  // member marked failed under the command
    T_RESERVED    = 4'b1110,  // timed out, kept until firmware resets the member
    T_WAIT_RESET  = 4'b1111   // timed-out write, reissued after the member reset
  } tag_state_t;

  // DESCRIPTORS AND OPERATION STATE
  logic [5:0]      desc_tag [E];
  logic [2:0]      desc_parity [E];
  logic [4:0]      desc_first [E];
  logic [5:0]      desc_count [E];
  logic [E-1:0]    desc_write;
  logic [E-1:0]    desc_last;

  stage_t          op_stage [E];
  logic [2:0]      op_around [E];
  logic [2:0]      op_avoid [E];
  logic [4:0]      op_failed [E];
  logic [3:0]      op_cmds [E];
  logic [E-1:0]    op_err;
  logic [E-1:0]    op_read_bad;
  logic [E-1:0]    op_rebuild;
  logic [E-1:0]    op_parity_job;
  logic [E-1:0]    op_skip_phase;
  logic [E-1:0]    op_phase_done;

  // TAG STATE
  // Sector ranges and slot lists of the tags live in the context memory.
  tag_state_t      tag_state [TAGS];
  logic [EB-1:0]   tag_owner [TAGS];
  logic [TAGS-1:0] tag_owned;
  logic [TAGS-1:0] tag_new_list;     // write list
  logic [TAGS-1:0] tag_reissued;
  logic [TAGS-1:0] tag_data_bad;
  logic [TAGS-1:0] tag_read_in;      // every sector of the read stored
  logic [TAGS-1:0] tag_before_reset; // on the drive when firmware reset the member
  logic [2:0]      tag_age [TAGS];     // Johnson count of timeout ticks, 3'b100 is 5

  // TAG EVENTS, ONE BIT PER TAG
  logic [TAGS-1:0] seq_tag_hot;
  logic [TAGS-1:0] tx_tag_hot;
  logic [TAGS-1:0] tx_last_hot;
  logic [TAGS-1:0] tx_pick_hot;
  logic [TAGS-1:0] end_hot;
  logic [TAGS-1:0] rx_dma_hot;
  logic [TAGS-1:0] rx_read_hot;
  logic [TAGS-1:0] abort_hot;
  logic [TAGS-1:0] tag_sent;
  logic [TAGS-1:0] tag_data_sent;

  // ENGINE EVENTS
  logic            seq_stage_valid;
  stage_t          seq_stage_value;
  logic            xor_stage_valid;
  logic [EB-1:0]   xor_stage_entry;
  stage_t          xor_stage_value;
  logic            phase_mark_valid;
  logic [EB-1:0]   phase_mark_entry;
  logic            phase_mark_err;
  logic            wstart_valid;
  stage_t          wstart_stage;
  logic            end_valid;
  logic [EB-1:0]   end_entry;
  logic            end_done;
  logic            end_read_bad;
  logic [2:0]      end_member;
  logic            op_end_valid;     // registered end, applied to its operation
  logic [EB-1:0]   op_end_entry;
  logic            op_end_done;
  logic            op_end_read_bad;
  logic [2:0]      op_end_member;
  logic            op_end_fail;
  logic            seq_start_add;
  logic [3:0]      seq_start_count;
  logic [TAGS-1:0] start_reads;
  logic [TAGS-1:0] start_writes;
  logic            preempt_valid;
  logic [EB-1:0]   preempt_entry;
  logic [EB-1:0]   host_entry;
  logic [EB-1:0]   host_op;          // operation of the open data phase
  logic [EB-1:0]   seq_entry;
  logic            seq_err_valid;
  logic [4:0]      failed_live;
  logic [2:0]      members;

  // ==========================================================================
  // SLOT QUEUE OUTPUTS
  // ==========================================================================
  logic       hrx_valid;
  logic       hrx_ready;
  logic [6:0] hrx_slot;
  logic       htx_valid;
  logic       htx_ready;
  logic [6:0] htx_slot;
  logic       drx_valid;
  logic       drx_ready;
  logic [6:0] drx_slot;
  logic       dtx_valid;
  logic       dtx_ready;
  logic [6:0] dtx_slot;

  // The port drops unused receive slots at the end of each Data FIS, and so does this stage.
  slot_stage u_host_rx_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (host_reset || (data_msg_valid && data_msg_end)),
    .in_valid  (hrx_valid),
    .in_ready  (hrx_ready),
    .in_slot   (hrx_slot),
    .out_valid (host_rx_slot_valid),
    .out_ready (host_rx_slot_ready),
    .out_slot  (host_rx_slot)
  );

  slot_stage u_host_tx_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (host_reset),
    .in_valid  (htx_valid),
    .in_ready  (htx_ready),
    .in_slot   (htx_slot),
    .out_valid (host_tx_slot_valid),
    .out_ready (host_tx_slot_ready),
    .out_slot  (host_tx_slot)
  );

  slot_stage u_drive_rx_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (drive_reset),
    .in_valid  (drx_valid),
    .in_ready  (drx_ready),
    .in_slot   (drx_slot),
    .out_valid (drive_rx_slot_valid),
    .out_ready (drive_rx_slot_ready),
    .out_slot  (drive_rx_slot)
  );

  slot_stage u_drive_tx_slot (
    .clk       (clk),
    .rst_n     (rst_n),
    .flush     (drive_reset),
    .in_valid  (dtx_valid),
    .in_ready  (dtx_ready),
    .in_slot   (dtx_slot),
    .out_valid (drive_tx_slot_valid),
    .out_ready (drive_tx_slot_ready),
    .out_slot  (drive_tx_slot)
  );

  // ==========================================================================
  // ORDER RING
  // ==========================================================================
  logic [EB-1:0]   ring_entry [RING];
  logic [RING-1:0] ring_live;
  logic [RB:0]     ring_tail;
  logic [RB:0]     ring_oldest;
  logic [RB:0]     ring_phase;
  logic [RB:0]     ring_used;
  logic            op_release;

  assign ring_used = ring_tail - ring_oldest;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_tail <= '0;
      ring_oldest <= '0;
      ring_live <= '0;
      order_space <= 1'b1;
      for (int i = 0; i < RING; i++) begin
        ring_entry[i] <= '0;
      end
    end else begin
      if (new_valid) begin
        ring_entry[ring_tail[RB-1:0]] <= EB'(new_entry);
        ring_live[ring_tail[RB-1:0]] <= 1'b1;
        ring_tail <= ring_tail + 1'b1;
      end
      // An entry is live at one ring position at most, so the release finds it by entry.
      for (int p = 0; p < RING; p++) begin
        if (op_release && ring_live[p] && (ring_entry[p] == seq_entry)) begin
          ring_live[p] <= 1'b0;
        end
      end
      if ((ring_oldest != ring_tail) && !ring_live[ring_oldest[RB-1:0]] && (ring_oldest != ring_phase)) begin
        ring_oldest <= ring_oldest + 1'b1;
      end
      // one insert may be in flight between the check and the ring
      order_space <= (ring_used < (RB+1)'(RING - 3));
    end
  end

  // ==========================================================================
  // INTAKE
  // ==========================================================================
  logic [EB-1:0] new_index;

  assign new_index = EB'(new_entry);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_insert_valid <= 1'b0;
      row_insert_tag <= '0;
      row_insert_last <= 1'b0;
    end else begin
      row_insert_valid <= new_valid;
      row_insert_tag <= new_tag;
      row_insert_last <= new_last;
    end
  end

  // Each entry's 22 descriptor bits load on a clock gated by its insert, which saves a
  // multiplexer per bit. They are reset like every other register array, so that no
  // reader of the RTL takes the array for a memory with 24 write clocks.
  for (genvar e = 0; e < E; e++) begin : gen_desc
    logic desc_clk;

    clock_gate u_desc_gate (
      .clk         (clk),
      .enable      (new_valid && (new_index == EB'(e))),
      .test_enable (scan_en),
      .gated_clk   (desc_clk)
    );

    always_ff @(posedge desc_clk or negedge rst_n) begin
      if (!rst_n) begin
        desc_tag[e] <= '0;
        desc_parity[e] <= '0;
        desc_first[e] <= '0;
        desc_count[e] <= '0;
        desc_write[e] <= 1'b0;
        desc_last[e] <= 1'b0;
      end else begin
        desc_tag[e] <= new_tag;
        desc_parity[e] <= new_parity;
        desc_first[e] <= new_first;
        desc_count[e] <= new_count;
        desc_write[e] <= new_write;
        desc_last[e] <= new_last;
      end
    end
  end

  // COMMANDS BEYOND THE LAST ROW
  // The mapper flags every row from the first one past the last row on, so the flag of a
  // command's last row tells whether any of its rows is beyond. Rows of a command wait
  // for that last row before they are admitted, and then all of them end with ERR.
  logic        open_valid;         // rows of a command still arriving
  logic [5:0]  open_tag;
  logic [31:0] tag_beyond;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_valid <= 1'b0;
      open_tag <= '0;
      tag_beyond <= '0;
    end else if (new_valid) begin
      open_valid <= !new_last;
      open_tag <= new_tag;
      if (new_last) begin
        tag_beyond[new_tag[4:0]] <= new_row[32];
      end
    end
  end

  // ==========================================================================
  // CONFIGURATION
  // ==========================================================================
  // The configuration is registered because it reaches every tag. A member this unit
  // fails counts as failed from the cycle its failure is reported. The register block
  // takes hw_failed_set one cycle later, so it is held in here for that cycle.
  logic       fail_now;
  logic [4:0] fail_mask;
  logic       ncq_error_valid;     // Register D2H with ERR, a cycle late
  logic [2:0] ncq_error_member;
  logic [4:0] ncq_open;            // failed by an NCQ error, open commands wait for firmware
  logic       sdb_error_valid;     // Set Device Bits with ERR, a cycle late

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      members <= 3'd3;
      failed_live <= '0;
    end else begin
      members <= cfg_member_count;
      failed_live <= cfg_failed_members | hw_failed_set | fail_mask;
    end
  end

  // ==========================================================================
  // OPERATION STAGES
  // ==========================================================================
  // At most two operations change their command count in a cycle, the one that the
  // sequencer starts and the one whose member command ended, so two adders serve all.
  logic       end_count;
  logic [3:0] seq_cmds_next;
  logic [3:0] end_cmds_next;

  assign end_count = op_end_valid && op_end_done;
  assign seq_cmds_next = op_cmds[seq_entry] + seq_start_count - 4'(end_count && (op_end_entry == seq_entry));
  assign end_cmds_next = op_cmds[op_end_entry] - 4'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_err <= '0;
      op_read_bad <= '0;
      op_phase_done <= '0;
      for (int e = 0; e < E; e++) begin
        op_stage[e] <= ST_IDLE;
        op_avoid[e] <= 3'd7;
        op_cmds[e] <= '0;
      end
    end else begin
      for (int e = 0; e < E; e++) begin
        // transitions that need no engine
        case (op_stage[e])
          ST_READ: begin
            if (op_cmds[e] == 4'd0) begin
              if (op_read_bad[e]) begin
                op_stage[e] <= ST_RERUN;
              end else if (op_rebuild[e]) begin
                op_stage[e] <= ST_REBUILD;
              end else begin
                op_stage[e] <= ST_PHASE;
              end
            end
          end
          ST_PHASE: begin
            if (op_phase_done[e]) begin
              if (!desc_write[e] || op_err[e] || op_skip_phase[e]) begin
                op_stage[e] <= ST_FINISH;
              end else begin
                op_stage[e] <= ST_WSTART;
              end
            end
          end
          ST_WRITE: begin
            if (op_cmds[e] == 4'd0) begin
              op_stage[e] <= ST_FINISH;
            end
          end
          default: begin
          end
        endcase

        // command counts
        if (seq_start_add && (seq_entry == EB'(e))) begin
          op_cmds[e] <= seq_cmds_next;
        end else if (end_count && (op_end_entry == EB'(e))) begin
          op_cmds[e] <= end_cmds_next;
        end
        if (op_end_valid && op_end_read_bad && (op_end_entry == EB'(e))) begin
          op_read_bad[e] <= 1'b1;
          op_avoid[e] <= op_end_member;
        end
        if (wstart_valid && (seq_entry == EB'(e))) begin
          op_stage[e] <= wstart_stage;
        end
        if (phase_mark_valid && (phase_mark_entry == EB'(e))) begin
          op_phase_done[e] <= 1'b1;
          if (phase_mark_err) begin
            op_err[e] <= 1'b1;
          end
        end
        if (xor_stage_valid && (xor_stage_entry == EB'(e))) begin
          op_stage[e] <= xor_stage_value;
        end
        if (seq_stage_valid && (seq_entry == EB'(e))) begin
          op_stage[e] <= seq_stage_value;
          if (seq_stage_value == ST_ALLOC) begin
            op_read_bad[e] <= 1'b0;
          end
        end
        if (preempt_valid && (preempt_entry == EB'(e)) && (op_stage[e] == ST_PHASE)) begin
          op_stage[e] <= ST_RERUN;
        end
        if (seq_err_valid && (seq_entry == EB'(e))) begin
          op_err[e] <= 1'b1;
        end
        if (new_valid && (new_entry == INDEX_BITS'(e))) begin
          op_stage[e] <= ST_ALLOC;
          op_avoid[e] <= 3'd7;
          op_err[e] <= 1'b0;
          op_read_bad[e] <= 1'b0;
          op_phase_done[e] <= 1'b0;
          op_cmds[e] <= '0;
        end
      end
    end
  end

  // ==========================================================================
  // MEMBER-COMMAND CONTEXT
  // ==========================================================================
  // A word holds a tag's slots at offsets 0 to 7 in bits 55:0, the first offset of its
  // member command in bits 58:56 and the last in bits 61:59.
  // Clients in priority order: receive slots, transmit lane, host phase, XOR, sequencer.
  localparam int CLIENTS = 5;
  localparam int C_RX = 0;
  localparam int C_TX = 1;
  localparam int C_PHASE = 2;
  localparam int C_XOR = 3;
  localparam int C_SEQ = 4;

  logic [CLIENTS-1:0] ctx_want;
  logic [5:0]         ctx_want_addr [CLIENTS];
  logic               seq_ctx_write;
  logic [63:0]        seq_ctx_wdata;
  logic [CLIENTS-1:0] ctx_grant;
  logic               ctx_req;
  logic               ctx_write;
  logic [5:0]         ctx_addr;
  logic [63:0]        ctx_rdata;
  logic [CLIENTS-1:0] ctx_pipe [3];
  logic [CLIENTS-1:0] ctx_back;

  always_comb begin
    ctx_grant = '0;
    for (int c = CLIENTS - 1; c >= 0; c--) begin
      if (ctx_want[c]) begin
        ctx_grant = '0;
        ctx_grant[c] = 1'b1;
      end
    end
    ctx_addr = '0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (ctx_grant[c]) begin
        ctx_addr = ctx_want_addr[c];
      end
    end
  end

  assign ctx_req = (ctx_grant != '0);
  assign ctx_write = ctx_grant[C_SEQ] && seq_ctx_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_pipe[0] <= '0;
      ctx_pipe[1] <= '0;
      ctx_pipe[2] <= '0;
    end else begin
      ctx_pipe[0] <= ctx_write ? '0 : ctx_grant;
      ctx_pipe[1] <= ctx_pipe[0];
      ctx_pipe[2] <= ctx_pipe[1];
    end
  end

  assign ctx_back = ctx_pipe[2];

  sram_64x64 u_ctx_member (
    .clk          (clk),
    .rst_n        (rst_n),
    .bist_rst_n   (bist_rst_n),
    .req          (ctx_req),
    .write        (ctx_write),
    .addr         (ctx_addr),
    .wdata        (seq_ctx_wdata),
    .rdata        (ctx_rdata),
    .bist_en      (ctx_bist_en),
    .bist_write   (ctx_bist_write),
    .bist_compare (ctx_bist_compare),
    .bist_addr    (ctx_bist_addr),
    .bist_pattern (ctx_bist_pattern),
    .bist_clear   (ctx_bist_clear),
    .bist_fail    (ctx_bist_fail)
  );

  function automatic logic [6:0] row_slot(input logic [55:0] row, input logic [2:0] k);
    return row[7*k +: 7];
  endfunction

  // ==========================================================================
  // LIST LOOKUP
  // ==========================================================================
  // Tags whose list belongs to one operation, one owner compare over all tags.
  function automatic logic [TAGS-1:0] owned_by(input logic [EB-1:0] entry, input logic [TAGS-1:0] owned,
                                               input logic [TAGS-1:0][EB-1:0] owner);
    logic [TAGS-1:0] match;
    for (int t = 0; t < TAGS; t++) begin
      match[t] = owned[t] && (owner[t] == entry);
    end
    return match;
  endfunction

  // tag holding one list of one member, 63 for none
  function automatic logic [5:0] find_list(input logic [TAGS-1:0] match, input logic [2:0] member,
                                           input logic new_list, input logic [TAGS-1:0] role);
    logic [MEMBER_TAGS-1:0] group;
    logic [5:0]             found;
    group = '0;
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      if (member == 3'(m)) begin
        for (int i = 0; i < MEMBER_TAGS; i++) begin
          group[i] = match[m*MEMBER_TAGS + i] && (role[m*MEMBER_TAGS + i] == new_list);
        end
      end
    end
    found = 6'h3F;
    for (int i = MEMBER_TAGS - 1; i >= 0; i--) begin
      if (group[i]) begin
        found = 6'(int'(member) * MEMBER_TAGS + i);
      end
    end
    return found;
  endfunction

  logic [TAGS-1:0][EB-1:0] tag_owner_flat;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_owner_flat[t] = tag_owner[t];
    end
  end

  // Picks search each member's tags and the members side by side, so a pick comes out
  // one-hot and needs no decoder at the tags.
  function automatic logic [TAGS-1:0] lowest_hot(input logic [TAGS-1:0] x);
    logic [TAGS-1:0]        hot;
    logic [MAX_MEMBERS-1:0] any;
    logic                   seen;
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      logic found;
      found = 1'b0;
      for (int i = 0; i < MEMBER_TAGS; i++) begin
        hot[m*MEMBER_TAGS + i] = x[m*MEMBER_TAGS + i] && !found;
        found = found || x[m*MEMBER_TAGS + i];
      end
      any[m] = found;
    end
    seen = 1'b0;
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      if (seen) begin
        hot[m*MEMBER_TAGS +: MEMBER_TAGS] = '0;
      end
      seen = seen || any[m];
    end
    return hot;
  endfunction

  function automatic logic [5:0] hot_index(input logic [TAGS-1:0] hot);
    logic [5:0] index;
    index = '0;
    for (int t = 0; t < TAGS; t++) begin
      if (hot[t]) begin
        index = index | 6'(t);
      end
    end
    return index;
  endfunction

  function automatic logic [2:0] hot_member(input logic [TAGS-1:0] hot);
    logic [2:0] member;
    member = '0;
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      if (hot[m*MEMBER_TAGS +: MEMBER_TAGS] != '0) begin
        member = member | 3'(m);
      end
    end
    return member;
  endfunction

  function automatic logic [TAGS-1:0] tag_decode(input logic [5:0] tag);
    logic [TAGS-1:0] hot;
    for (int t = 0; t < TAGS; t++) begin
      hot[t] = (tag == 6'(t));
    end
    return hot;
  endfunction

  // member and drive tag given apart, both in range
  function automatic logic [TAGS-1:0] pair_decode(input logic [2:0] member, input logic [3:0] tag);
    logic [TAGS-1:0] hot;
    for (int t = 0; t < TAGS; t++) begin
      hot[t] = (member == 3'(t / MEMBER_TAGS)) && (tag == 4'(t % MEMBER_TAGS));
    end
    return hot;
  endfunction

  // member of a tag
  function automatic logic [2:0] tag_member(input logic [5:0] tag);
    logic [2:0] member;
    member = 3'd0;
    for (int m = 1; m < MAX_MEMBERS; m++) begin
      if (tag >= 6'(m * MEMBER_TAGS)) begin
        member = 3'(m);
      end
    end
    return member;
  endfunction

  // ==========================================================================
  // ROW PLANNER
  // ==========================================================================
  // One planner serves the sequencer and the XOR engine, with its plan a cycle after
  // the load. The XOR engine takes it only
  // while the sequencer idles in its scan, and the sequencer waits while it is held.
  typedef enum logic [3:0] {
    X_IDLE,
    X_LOAD,
    X_STAGE,
    X_COLUMN,
    X_GATHER,
    X_FETCH,
    X_WAIT,
    X_ISSUE,
    X_DRAIN,
    X_SETTLE
  } xor_state_t;

  typedef enum logic [4:0] {
    Q_SCAN,
    Q_LOAD,
    Q_PLAN,
    Q_STAGE,
    Q_SUM,
    Q_COUNT,
    Q_CHECK,
    Q_LIST,
    Q_FILL,
    Q_STORE,
    Q_LISTS_DONE,
    Q_WSTART,
    Q_FREE_TAG,
    Q_FREE_READ,
    Q_FREE_WAIT,
    Q_FREE_SLOTS,
    Q_FREE_DONE,
    Q_SETTLE,
    Q_ABANDON,
    Q_ABANDON_DONE
  } seq_state_t;

  xor_state_t  xor_state;
  seq_state_t  seq_state;
  logic [EB-1:0] xor_entry;
  logic        xor_holds_plan;

  logic [2:0]  plan_members;
  logic [2:0]  plan_parity;
  logic [4:0]  plan_first;
  logic [5:0]  plan_count;
  logic        plan_write;
  logic [2:0]  plan_around;
  logic [4:0]  plan_failed;
  logic [39:0] plan_old_need;
  logic [39:0] plan_old_read;
  logic [39:0] plan_new_need;
  logic [39:0] plan_new_alias;
  logic [39:0] plan_new_write;
  logic [39:0] plan_parity_old;
  logic [39:0] plan_parity_new;
  logic [7:0]  plan_rebuild_col;
  logic [7:0]  plan_parity_col;
  logic        plan_unrecoverable;
  logic [4:0]  plan_list_old;
  logic [4:0]  plan_list_new;

  row_plan u_plan (
    .clk           (clk),
    .members       (plan_members),
    .parity        (plan_parity),
    .first         (plan_first),
    .count         (plan_count),
    .write         (plan_write),
    .around        (plan_around),
    .failed        (plan_failed),
    .old_need      (plan_old_need),
    .old_read      (plan_old_read),
    .new_need      (plan_new_need),
    .new_alias     (plan_new_alias),
    .new_write     (plan_new_write),
    .parity_old    (plan_parity_old),
    .parity_new    (plan_parity_new),
    .rebuild_col   (plan_rebuild_col),
    .parity_col    (plan_parity_col),
    .unrecoverable (plan_unrecoverable),
    .list_old      (plan_list_old),
    .list_new      (plan_list_new)
  );

  // descriptor of the operation the planner loads
  logic [EB-1:0] sel_entry;
  logic [2:0]    sel_members;
  logic [2:0]    failed_single;

  assign sel_entry = (xor_state == X_LOAD) ? xor_entry : seq_entry;
  assign sel_members = members;

  // failed member the plan builds around, else the member of the last bad read
  always_comb begin
    failed_single = 3'd7;
    for (int m = 4; m >= 0; m--) begin
      if (failed_live[m] && (3'(m) < sel_members)) begin
        failed_single = 3'(m);
      end
    end
  end

  // Registers that load as a group, here and below, take a gated clock instead of a
  // load multiplexer per bit.
  logic plan_clk;

  clock_gate u_plan_gate (
    .clk         (clk),
    .enable      ((xor_state == X_LOAD) || (seq_state == Q_LOAD) || (seq_state == Q_PLAN)),
    .test_enable (scan_en),
    .gated_clk   (plan_clk)
  );

  always_ff @(posedge plan_clk or negedge rst_n) begin
    if (!rst_n) begin
      plan_members <= 3'd3;
      plan_parity <= '0;
      plan_first <= '0;
      plan_count <= '0;
      plan_write <= 1'b0;
      plan_around <= 3'd7;
      plan_failed <= '0;
    end else begin
      plan_members <= sel_members;
      plan_parity <= desc_parity[sel_entry];
      plan_first <= desc_first[sel_entry];
      plan_count <= desc_count[sel_entry];
      plan_write <= desc_write[sel_entry];
      if (seq_state == Q_PLAN) begin
        plan_around <= (failed_single != 3'd7) ? failed_single : op_avoid[sel_entry];
        plan_failed <= failed_live;
      end else begin
        // the plan the operation was allocated with
        plan_around <= op_around[sel_entry];
        plan_failed <= op_failed[sel_entry];
      end
    end
  end

  // ==========================================================================
  // SEQUENCER: ADMISSION, LIST ALLOCATION, WRITE START, SLOT RELEASE
  // ==========================================================================
  logic [RB:0]   seq_scan;         // ring position
  logic [TAGS-1:0] seq_match;      // tags holding a list of the current operation
  logic [3:0]    seq_list;         // member * 2 + new list
  logic [2:0]    seq_col;
  logic [5:0]    seq_tag;
  logic [55:0]   seq_row;
  logic [55:0]   seq_old_row;
  logic [11:0]   used_banks [8];
  logic [5:0]    fill_wait;
  logic [5:0]    oldest_refused;   // admission refusals of the oldest operation in a row
  logic          starving;         // younger operations wait until the oldest is admitted
  logic          passed_over;      // an older operation of this sweep was refused
  logic [2:0]    abandon_col;
  logic          seq_tag_take;
  logic          seq_tag_release;
  logic          seq_idle;

  // One owner compare serves the sequencer, the XOR engine while it holds the planner,
  // and the host phase in the cycles that neither of them needs it.
  logic          match_busy;
  logic [EB-1:0] match_entry;

  assign match_busy = (seq_state == Q_FREE_TAG) || (seq_state == Q_LISTS_DONE) || (seq_state == Q_WSTART)
                   || (xor_state == X_GATHER);
  assign match_entry = !match_busy ? host_op : xor_holds_plan ? xor_entry : seq_entry;
  assign seq_match = owned_by(match_entry, tag_owned, tag_owner_flat);

  // free tags per member, counting tags of a failed member that timed out
  logic [TAGS-1:0] tag_free;
  logic            tags_enough;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_free[t] = (tag_state[t] == T_FREE)
                 || ((tag_state[t] == T_RESERVED) && !tag_owned[t] && failed_live[t / MEMBER_TAGS]);
    end
    // a member needs at most two lists, so only none, one or two free tags matter
    tags_enough = 1'b1;
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      logic one;
      logic two;
      one = 1'b0;
      two = 1'b0;
      for (int i = 0; i < MEMBER_TAGS; i++) begin
        two = two || (one && tag_free[m * MEMBER_TAGS + i]);
        one = one || tag_free[m * MEMBER_TAGS + i];
      end
      if ((plan_list_old[m] || plan_list_new[m]) && !one) begin
        tags_enough = 1'b0;
      end
      if (plan_list_old[m] && plan_list_new[m] && !two) begin
        tags_enough = 1'b0;
      end
    end
  end

  logic [5:0] lowest_free_tag;

  always_comb begin
    lowest_free_tag = 6'h3F;
    for (int i = MEMBER_TAGS - 1; i >= 0; i--) begin
      int t;
      t = int'(seq_list[3:1]) * MEMBER_TAGS + i;
      if (t < TAGS) begin
        if (tag_free[t]) begin
          lowest_free_tag = 6'(t);
        end
      end
    end
  end

  logic [5:0] lowest_match_tag;

  always_comb begin
    lowest_match_tag = '0;
    for (int t = TAGS - 1; t >= 0; t--) begin
      if (seq_match[t]) begin
        lowest_match_tag = 6'(t);
      end
    end
  end

  // read and write spans of the current list
  logic [7:0] list_fresh_mask;
  logic [7:0] list_alias_mask;
  logic [2:0] span_low;
  logic [2:0] span_high;
  logic [7:0] span_mask;
  logic [7:0] span_source;

  always_comb begin
    list_alias_mask = seq_list[0] ? plan_new_alias[seq_list[3:1]*8 +: 8] : 8'd0;
    list_fresh_mask = seq_list[0] ? plan_new_need[seq_list[3:1]*8 +: 8]
                                  : plan_old_need[seq_list[3:1]*8 +: 8];
    span_source = seq_list[0] ? plan_new_write[seq_list[3:1]*8 +: 8]
                              : plan_old_read[seq_list[3:1]*8 +: 8];
    span_low = 3'd0;
    span_high = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (span_source[k]) begin
        span_low = 3'(k);
      end
    end
    for (int k = 0; k < 8; k++) begin
      if (span_source[k]) begin
        span_high = 3'(k);
      end
    end
    for (int k = 0; k < 8; k++) begin
      span_mask[k] = (span_source != 8'd0) && (3'(k) >= span_low) && (3'(k) <= span_high);
    end
  end

  // The planner is deep logic, so its summary is registered before admission.
  logic          sum_unrecoverable;
  logic          sum_rebuild;
  logic          sum_parity;
  logic [6:0]    sum_slots;
  logic [3:0]    sum_column [8];
  logic          sum_tags_enough;
  logic [3:0]    column_need [8];
  logic [6:0]    column_total;

  always_comb begin
    column_total = '0;
    for (int k = 0; k < 8; k++) begin
      column_need[k] = '0;
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        column_need[k] = column_need[k] + 4'(plan_old_need[m*8 + k]) + 4'(plan_new_need[m*8 + k]);
      end
      column_total = column_total + 7'(sum_column[k]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_unrecoverable <= 1'b0;
      sum_rebuild <= 1'b0;
      sum_parity <= 1'b0;
      sum_slots <= '0;
      sum_tags_enough <= 1'b0;
      for (int k = 0; k < 8; k++) begin
        sum_column[k] <= '0;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        sum_column[k] <= column_need[k];
      end
      sum_slots <= column_total;
      sum_unrecoverable <= plan_unrecoverable;
      sum_rebuild <= (plan_rebuild_col != 8'd0);
      sum_parity <= (plan_parity_col != 8'd0);
      sum_tags_enough <= tags_enough;
    end
  end

  logic          list_needed;
  logic          is_oldest;
  logic          admit;
  logic [7:0]    slots_with_reserve;
  logic [E-1:0]  free_work;
  logic [EB-1:0] free_pick;
  logic [E-1:0]  wstart_work;
  logic [EB-1:0] wstart_pick;
  logic          scan_candidate;
  logic [EB-1:0] scan_entry;
  logic          scan_outside;

  assign list_needed = seq_list[0] ? plan_list_new[seq_list[3:1]] : plan_list_old[seq_list[3:1]];
  // The oldest position can be dead for a cycle while the pointer catches up, and its
  // entry may already serve a younger operation.
  assign is_oldest = (ring_entry[ring_oldest[RB-1:0]] == seq_entry) && (ring_oldest != ring_tail)
                  && ring_live[ring_oldest[RB-1:0]];
  assign slots_with_reserve = {1'b0, sum_slots} + 8'(OLDEST_RESERVE);
  assign admit = sum_tags_enough
              && (is_oldest ? ({1'b0, slots_free} >= {1'b0, sum_slots})
                            : ({1'b0, slots_free} >= slots_with_reserve));

  always_comb begin
    free_pick = '0;
    wstart_pick = '0;
    for (int e = E - 1; e >= 0; e--) begin
      free_work[e] = (op_stage[e] == ST_FINISH) || (op_stage[e] == ST_RERUN);
      wstart_work[e] = (op_stage[e] == ST_WSTART) || (op_stage[e] == ST_PARITY_DONE);
      if (free_work[e]) begin
        free_pick = EB'(e);
      end
      if (wstart_work[e]) begin
        wstart_pick = EB'(e);
      end
    end
  end

  assign scan_outside = ((seq_scan - ring_oldest) >= (ring_tail - ring_oldest));
  assign scan_entry = ring_entry[seq_scan[RB-1:0]];
  assign scan_candidate = ring_live[seq_scan[RB-1:0]] && !(open_valid && (desc_tag[scan_entry] == open_tag))
                       && (op_stage[scan_entry] == ST_ALLOC) && !entry_blocked[scan_entry];
  // a scan step with nothing to start lends the planner to the XOR engine
  assign seq_idle = (seq_state == Q_SCAN) && !xor_holds_plan && (free_work == '0) && (wstart_work == '0)
                 && (scan_outside || !scan_candidate);

  // A younger operation that holds read data but waits for its data phase turn can
  // give its slots back and read again, which frees the oldest when banks run short.
  logic [EB:0] preempt_pick;

  always_comb begin
    preempt_pick = '1;
    for (int e = E - 1; e >= 0; e--) begin
      if ((op_stage[e] == ST_PHASE) && !op_phase_done[e] && (EB'(e) != host_entry)
          && (EB'(e) != seq_entry)) begin
        preempt_pick = (EB+1)'(e);
      end
    end
  end

  assign ctx_want[C_SEQ] = (seq_state == Q_STORE) || (seq_state == Q_FREE_READ);
  assign ctx_want_addr[C_SEQ] = seq_tag;
  assign seq_ctx_write = (seq_state == Q_STORE);

  // The masks of the list being filled are registered before they reach the allocator.
  logic       fill_alloc;
  logic [7:0] fill_fresh_q;
  logic [7:0] fill_alias_q;
  logic [7:0] fill_discard_q;
  logic       fill_span_q;
  logic [2:0] fill_low_q;
  logic [2:0] fill_high_q;
  logic [7:0] free_mask_q;
  logic       abandon_free;

  assign seq_ctx_wdata = {2'b00, fill_high_q, fill_low_q, seq_row};
  assign fill_alloc = (seq_state == Q_FILL) && fill_fresh_q[seq_col];
  assign alloc_valid = fill_alloc;
  assign alloc_exclude = used_banks[seq_col];
  assign alloc_oldest = is_oldest;

  assign abandon_free = (seq_state == Q_ABANDON) && (seq_col != 3'd0) && fill_fresh_q[abandon_col];
  assign free_valid = ((seq_state == Q_FREE_SLOTS) && free_mask_q[seq_col]) || abandon_free;
  assign free_slot = (seq_state == Q_ABANDON) ? row_slot(seq_row, abandon_col) : row_slot(seq_row, seq_col);

  // Each offset of the list is written under a constant select. A variable part-select
  // as the target reads as a negative shift in the synthesized model, which some
  // simulators get wrong.
  logic       fill_put;
  logic [6:0] fill_slot;

  always_comb begin
    fill_put = 1'b1;
    if (fill_alloc) begin
      fill_slot = alloc_slot;
    end else if (fill_alias_q[seq_col]) begin
      fill_slot = row_slot(seq_old_row, seq_col);
    end else begin
      fill_slot = SLOT_DISCARD;
      fill_put = fill_discard_q[seq_col];
    end
  end

  assign seq_tag_take = (seq_state == Q_STORE) && ctx_grant[C_SEQ];
  assign seq_tag_release = (seq_state == Q_FREE_SLOTS) && (seq_col == 3'd7);

  // A write with parity jobs starts its member writes in two groups: the data members
  // when its data phase has ended, and the parity member once the parity is in its slots.
  logic                   parity_turn;
  logic [MAX_MEMBERS-1:0] parity_list;

  assign parity_turn = (op_stage[seq_entry] == ST_PARITY_DONE);

  always_comb begin
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      parity_list[m] = (desc_parity[seq_entry] == 3'(m));
    end
  end

  // Read commands of an operation leave only once all its lists are in place, so an
  // allocation that is given up has nothing on the drives.
  // An operation holds at most one list per member and role, and a cycle starts only
  // reads or only writes, so one bit per member counts the starts.
  logic [MAX_MEMBERS-1:0] member_start;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      start_reads[t] = (seq_state == Q_LISTS_DONE) && seq_match[t] && !tag_new_list[t]
                    && (tag_state[t] == T_HELD);
      start_writes[t] = (seq_state == Q_WSTART) && seq_match[t] && tag_new_list[t]
                     && (tag_state[t] == T_HELD) && !failed_live[t / MEMBER_TAGS]
                     && (!op_parity_job[seq_entry] || (parity_list[t / MEMBER_TAGS] == parity_turn));
    end
    seq_start_count = '0;
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      member_start[m] = ((start_reads[m*MEMBER_TAGS +: MEMBER_TAGS]
                          | start_writes[m*MEMBER_TAGS +: MEMBER_TAGS]) != '0);
      seq_start_count = seq_start_count + 4'(member_start[m]);
    end
  end

  // Data writes may still be outstanding at the parity start, so every start adds to the count.
  assign seq_start_add = (seq_state == Q_LISTS_DONE) || (seq_state == Q_WSTART);
  assign wstart_valid = (seq_state == Q_WSTART);
  assign wstart_stage = (op_parity_job[seq_entry] && !parity_turn) ? ST_PARITY : ST_WRITE;

  // ADMISSION RECORD
  // The plan an operation was admitted with, loaded on the entry's own gated clock.
  logic check_error;
  logic check_admit;

  assign check_error = (seq_state == Q_CHECK) && (sum_unrecoverable || tag_beyond[desc_tag[seq_entry][4:0]]);
  assign check_admit = (seq_state == Q_CHECK) && !check_error && admit && (op_stage[seq_entry] == ST_ALLOC)
                    && (is_oldest || !starving) && !passed_over;

  for (genvar e = 0; e < E; e++) begin : gen_admit
    logic admit_clk;

    clock_gate u_admit_gate (
      .clk         (clk),
      .enable      ((check_error || check_admit) && (seq_entry == EB'(e))),
      .test_enable (scan_en),
      .gated_clk   (admit_clk)
    );

    always_ff @(posedge admit_clk or negedge rst_n) begin
      if (!rst_n) begin
        op_around[e] <= 3'd7;
        op_failed[e] <= '0;
        op_rebuild[e] <= 1'b0;
        op_parity_job[e] <= 1'b0;
        op_skip_phase[e] <= 1'b0;
      end else begin
        op_around[e] <= plan_around;
        op_failed[e] <= plan_failed;
        op_rebuild[e] <= check_admit && sum_rebuild;
        op_parity_job[e] <= check_admit && sum_parity;
        op_skip_phase[e] <= check_error;
      end
    end
  end

  logic fill_clk;

  clock_gate u_fill_gate (
    .clk         (clk),
    .enable      ((seq_state == Q_LIST) && (seq_list != 4'd10) && list_needed),
    .test_enable (scan_en),
    .gated_clk   (fill_clk)
  );

  always_ff @(posedge fill_clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_fresh_q <= '0;
      fill_alias_q <= '0;
      fill_discard_q <= '0;
      fill_span_q <= 1'b0;
      fill_low_q <= '0;
      fill_high_q <= '0;
    end else begin
      fill_fresh_q <= list_fresh_mask;
      fill_alias_q <= list_alias_mask;
      fill_discard_q <= seq_list[0] ? 8'd0 : span_mask;
      fill_span_q <= (span_source != 8'd0);
      fill_low_q <= span_low;
      fill_high_q <= span_high;
    end
  end

  logic old_row_clk;

  clock_gate u_old_row_gate (
    .clk         (clk),
    .enable      ((seq_state == Q_STORE) && ctx_grant[C_SEQ] && !seq_list[0]),
    .test_enable (scan_en),
    .gated_clk   (old_row_clk)
  );

  always_ff @(posedge old_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_old_row <= '0;
    end else begin
      seq_old_row <= seq_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_state <= Q_SCAN;
      seq_entry <= '0;
      seq_scan <= '0;
      seq_list <= '0;
      seq_col <= '0;
      fill_wait <= '0;
      oldest_refused <= '0;
      starving <= 1'b0;
      passed_over <= 1'b0;
      abandon_col <= '0;
      seq_tag <= '0;
      seq_row <= '0;
      seq_stage_valid <= 1'b0;
      seq_stage_value <= ST_IDLE;
      preempt_valid <= 1'b0;
      preempt_entry <= '0;
      seq_err_valid <= 1'b0;
      free_mask_q <= '0;
      op_release <= 1'b0;
      release_valid <= 1'b0;
      release_entry <= '0;
      row_end_valid <= 1'b0;
      row_end_tag <= '0;
      row_end_err <= 1'b0;
      for (int k = 0; k < 8; k++) begin
        used_banks[k] <= '0;
      end
    end else begin
      seq_stage_valid <= 1'b0;
      seq_err_valid <= 1'b0;
      preempt_valid <= 1'b0;
      op_release <= 1'b0;
      release_valid <= 1'b0;
      row_end_valid <= 1'b0;

      case (seq_state)
        Q_SCAN: begin
          if (xor_holds_plan) begin
            // planner lent out
          end else if (free_work != '0) begin
            seq_entry <= free_pick;
            seq_state <= Q_LOAD;
          end else if (wstart_work != '0) begin
            seq_entry <= wstart_pick;
            seq_state <= Q_WSTART;
          end else if (scan_outside) begin
            seq_scan <= ring_oldest;
            passed_over <= 1'b0;
          end else if (scan_candidate) begin
            seq_entry <= scan_entry;
            seq_state <= Q_PLAN;
          end else begin
            seq_scan <= seq_scan + 1'b1;
          end
        end

        // load the plan the operation was allocated with, then release its lists
        Q_LOAD: begin
          seq_state <= Q_FREE_TAG;
        end

        // the planner takes a cycle, and its summary two more
        Q_PLAN: begin
          seq_state <= Q_STAGE;
        end

        Q_STAGE: begin
          seq_state <= Q_SUM;
        end

        Q_SUM: begin
          seq_state <= Q_COUNT;
        end

        Q_COUNT: begin
          seq_state <= Q_CHECK;
        end

        Q_CHECK: begin
          if (check_error) begin
            if (is_oldest) begin
              starving <= 1'b0;
            end
            seq_err_valid <= 1'b1;
            seq_stage_valid <= 1'b1;
            seq_stage_value <= ST_PHASE;
            seq_state <= Q_SETTLE;
          end else if (check_admit) begin
            if (is_oldest) begin
              oldest_refused <= '0;
              starving <= 1'b0;
            end
            seq_list <= '0;
            for (int k = 0; k < 8; k++) begin
              used_banks[k] <= '0;
            end
            seq_state <= Q_LIST;
          end else if (is_oldest && (oldest_refused == 6'd63) && (preempt_pick != '1)) begin
            // Younger operations that wait for their data phase hold the tags or slots
            // the oldest needs, and they would wait for it forever: send one back.
            oldest_refused <= '0;
            starving <= 1'b1;
            preempt_valid <= 1'b1;
            preempt_entry <= EB'(preempt_pick);
            seq_scan <= ring_oldest;
            passed_over <= 1'b0;
            seq_state <= Q_SETTLE;
          end else begin
            // Operations take their slots in arrival order, so a younger one never takes
            // the space that an older one waits for.
            if (is_oldest) begin
              oldest_refused <= oldest_refused + 6'd1;
            end
            passed_over <= 1'b1;
            seq_scan <= seq_scan + 1'b1;
            seq_state <= Q_SCAN;
          end
        end

        Q_LIST: begin
          if (seq_list == 4'd10) begin
            seq_state <= Q_LISTS_DONE;
          end else if (!list_needed) begin
            seq_list <= seq_list + 4'd1;
          end else begin
            seq_tag <= lowest_free_tag;
            seq_col <= '0;
            seq_row <= '0;
            seq_state <= Q_FILL;
          end
        end

        Q_FILL: begin
          // One offset per cycle. When the free slots all lie in banks this offset already
          // uses, the allocation is given up and the operation tried again later.
          if (fill_alloc && !alloc_grant) begin
            fill_wait <= fill_wait + 6'd1;
            if (fill_wait == 6'd63) begin
              abandon_col <= '0;
              seq_state <= Q_ABANDON;
            end
          end
          if (!fill_alloc || alloc_grant) begin
            fill_wait <= '0;
            for (int k = 0; k < 8; k++) begin
              if (fill_put && (seq_col == 3'(k))) begin
                seq_row[7*k +: 7] <= fill_slot;
              end
            end
            if (fill_alloc) begin
              used_banks[seq_col][alloc_slot[6:3]] <= 1'b1;
            end
            seq_col <= seq_col + 3'd1;
            if (seq_col == 3'd7) begin
              seq_state <= Q_STORE;
            end
          end
        end

        Q_STORE: begin
          if (ctx_grant[C_SEQ]) begin
            seq_list <= seq_list + 4'd1;
            seq_state <= Q_LIST;
          end
        end

        Q_LISTS_DONE: begin
          seq_stage_valid <= 1'b1;
          seq_stage_value <= ST_READ;
          seq_state <= Q_SETTLE;
        end

        Q_WSTART: begin
          seq_state <= Q_SETTLE;
        end

        // release every list the operation holds
        Q_FREE_TAG: begin
          if (seq_match != '0) begin
            seq_tag <= lowest_match_tag;
            seq_state <= Q_FREE_READ;
          end else begin
            seq_state <= Q_FREE_DONE;
          end
        end

        Q_FREE_READ: begin
          if (ctx_grant[C_SEQ]) begin
            seq_state <= Q_FREE_WAIT;
          end
        end

        Q_FREE_WAIT: begin
          if (ctx_back[C_SEQ]) begin
            seq_row <= ctx_rdata[55:0];
            free_mask_q <= tag_new_list[seq_tag]
                         ? plan_new_need[tag_member(seq_tag)*8 +: 8]
                         : plan_old_need[tag_member(seq_tag)*8 +: 8];
            seq_col <= '0;
            seq_state <= Q_FREE_SLOTS;
          end
        end

        Q_FREE_SLOTS: begin
          seq_col <= seq_col + 3'd1;
          if (seq_col == 3'd7) begin
            seq_state <= Q_FREE_TAG;
          end
        end

        Q_FREE_DONE: begin
          seq_stage_valid <= 1'b1;
          if (op_stage[seq_entry] == ST_RERUN) begin
            seq_stage_value <= ST_ALLOC;
          end else begin
            seq_stage_value <= ST_IDLE;
            op_release <= 1'b1;
            release_valid <= 1'b1;
            release_entry <= INDEX_BITS'(seq_entry);
            row_end_valid <= 1'b1;
            row_end_tag <= desc_tag[seq_entry];
            row_end_err <= op_err[seq_entry];
          end
          seq_state <= Q_SETTLE;
        end

        // the stage change lands at the end of this cycle
        Q_SETTLE: begin
          seq_state <= Q_SCAN;
        end

        // give back the slots of the list being filled; the stored lists go as a rerun
        Q_ABANDON: begin
          abandon_col <= abandon_col + 3'd1;
          if (abandon_col + 3'd1 == seq_col || abandon_col == 3'd7) begin
            seq_state <= Q_ABANDON_DONE;
          end
          if (seq_col == 3'd0) begin
            seq_state <= Q_ABANDON_DONE;
          end
        end

        Q_ABANDON_DONE: begin
          preempt_valid <= is_oldest && (preempt_pick != '1);
          preempt_entry <= EB'(preempt_pick);
          seq_stage_valid <= 1'b1;
          seq_stage_value <= ST_RERUN;
          seq_scan <= ring_oldest;
          passed_over <= 1'b0;
          seq_state <= Q_SETTLE;
        end

        default: begin
          seq_state <= Q_SCAN;
        end
      endcase
    end
  end

  // ==========================================================================
  // TAG END PROCESSING
  // ==========================================================================
  // One ended member command per cycle updates its operation.
  logic [TAGS-1:0] tag_ended;
  logic [5:0]      end_pick;

  tag_state_t end_state;
  logic       end_new_list;
  logic       end_data_bad;
  logic       end_reissued;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_ended[t] = (tag_state[t] >= T_END_OK) && (tag_state[t] <= T_END_SKIP);
    end
    end_hot = lowest_hot(tag_ended);
    end_pick = hot_index(end_hot);
    end_member = hot_member(end_hot);
    end_entry = '0;
    end_state = T_FREE;
    for (int t = 0; t < TAGS; t++) begin
      if (end_hot[t]) begin
        end_entry = end_entry | tag_owner[t];
        end_state = tag_state_t'(end_state | tag_state[t]);
      end
    end
    end_new_list = ((end_hot & tag_new_list) != '0);
    end_data_bad = ((end_hot & tag_data_bad) != '0);
    end_reissued = ((end_hot & tag_reissued) != '0);
  end

  tag_state_t end_next;
  logic       end_fail_member;
  logic       end_reissue;

  always_comb begin
    end_valid = (tag_ended != '0);
    end_done = 1'b1;
    end_read_bad = 1'b0;
    end_fail_member = 1'b0;
    end_reissue = 1'b0;
    end_next = T_HELD;
    if (!end_new_list) begin
      case (end_state)
        T_END_OK: begin
          if (end_data_bad) begin
            end_read_bad = 1'b1;
          end
        end
        T_END_TIMEOUT: begin
          end_read_bad = 1'b1;
          end_next = T_RESERVED;
        end
        default: begin
          end_read_bad = 1'b1;
        end
      endcase
    end else begin
      case (end_state)
        T_END_OK: begin
          if (end_data_bad) begin
            end_reissue = !end_reissued;
            end_fail_member = end_reissued;
          end
        end
        T_END_PORT: begin
          end_reissue = 1'b1;
        end
        T_END_ABORT: begin
          end_reissue = !end_reissued;
          end_fail_member = end_reissued;
        end
        // a reissued write that times out again fails its member
        T_END_TIMEOUT: begin
          if (end_reissued) begin
            end_fail_member = 1'b1;
          end else begin
            end_next = T_WAIT_RESET;
            end_done = 1'b0;
          end
        end
        default: begin
        end
      endcase
      // an aborted write to a member that has failed since ends as a degraded write
      if (failed_live[end_member]) begin
        end_reissue = 1'b0;
        end_fail_member = 1'b0;
      end
      if (end_reissue) begin
        end_next = T_NEED;
        end_done = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_end_valid <= 1'b0;
      op_end_entry <= '0;
      op_end_done <= 1'b0;
      op_end_read_bad <= 1'b0;
      op_end_member <= '0;
      op_end_fail <= 1'b0;
    end else begin
      op_end_valid <= end_valid;
      op_end_entry <= end_entry;
      op_end_done <= end_done;
      op_end_read_bad <= end_read_bad;
      op_end_member <= end_member;
      op_end_fail <= end_valid && end_fail_member;
    end
  end

  assign fail_now = op_end_fail;
  assign fail_mask = (fail_now ? 5'(1 << op_end_member) : 5'd0)
                   | ((ncq_error_valid || sdb_error_valid) ? 5'(1 << ncq_error_member) : 5'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hw_failed_set <= '0;
      member_timeout_set <= '0;
    end else begin
      hw_failed_set <= fail_mask;
      member_timeout_set <= (end_valid && (end_state == T_END_TIMEOUT)) ? 5'(1 << end_member) : 5'd0;
    end
  end

  // ==========================================================================
  // DRIVE TRANSMIT: MEMBER COMMANDS AND WRITE DATA
  // ==========================================================================
  // A picked tag is marked sent at once, and its context word is read for the sector
  // range and slots. The frame goes out only if the tag is still in that state.
  typedef enum logic [1:0] {
    TX_IDLE,
    TX_FETCH,
    TX_WAIT,
    TX_SEND
  } tx_state_t;

  logic [TAGS-1:0] tag_data_due;
  logic [TAGS-1:0] tag_need;
  logic [MAX_MEMBERS-1:0] member_data_due;
  logic            data_due;
  logic [5:0]      tx_pick;
  logic [2:0]      tx_pick_member;
  logic            tx_pick_data;
  logic            tx_pick_valid;
  tx_state_t       tx_state;
  logic            tx_busy;          // a frame is on the lane
  logic [5:0]      tx_tag;
  logic            tx_data;
  logic [5:0]      tx_last_tag;
  logic            tx_last_data;
  logic            tx_take;
  logic            tx_accept;
  logic            tx_taken;         // the port took a frame in the last cycle
  logic            drive_open;
  logic            tx_held;          // picked tag still in the state that its pick gave it
  logic            tx_still;
  logic [2:0]      tx_low;
  logic [2:0]      tx_high;
  logic [3:0]      tx_count;
  logic [2:0]      tx_member_q;
  logic [3:0]      tx_drive_tag;
  logic [EB-1:0]   tx_entry;         // operation of tx_tag, its row read from the lock table
  logic            tx_out_data;
  logic            tx_out_write;
  logic [2:0]      tx_out_member;
  logic [3:0]      tx_out_count;
  logic [34:0]     tx_out_lba;
  logic [3:0]      tx_out_tag;
  logic            tx_slots_busy;
  logic [55:0]     tx_slots_row;
  logic [2:0]      tx_slots_col;
  logic [2:0]      tx_slots_high;
  logic [2:0]      tx_data_member;   // member of the last Data FIS picked
  logic [3:0]      tx_command_run;   // command FISes picked while a Data FIS was due
  logic [MAX_MEMBERS-1:0] member_await;   // write DMA Setup without auto-activate, DMA Activate due
  logic [MAX_MEMBERS-1:0] member_bsy;     // BSY of the member, command sent and not yet accepted
  logic [MAX_MEMBERS-1:0] member_reset_seen;  // reset frame sent, MEMBER_RESET_DONE due
  logic            tx_send;
  logic            tx_revert;        // picked frame given back: port disabled or member failed

  localparam int COMMAND_RUN = 8;

  assign drive_open = drive_enable && !drive_reset;

  // A command FIS goes ahead of a write Data FIS, so that a read command does not wait
  // the 41 us of a chunk's Data FIS while the receive lane idles. A member that has
  // asked for write data gets that Data FIS before any new command. After eight commands
  // a due Data FIS goes first, and Data FISes take the members in turn, so that no Data
  // FIS is held into the member timeout.
  logic [TAGS-1:0]        data_hot;
  logic [TAGS-1:0]        command_hot;
  logic [MAX_MEMBERS-1:0] data_above;
  logic [MAX_MEMBERS-1:0] member_data_ready;
  logic [MAX_MEMBERS-1:0] data_member;
  logic [TAGS-1:0]        data_member_tags;

  // A member that asked for write data without auto-activate takes it only after its DMA
  // Activate, and gets no command FIS in between.
  logic [TAGS-1:0]        tag_data_open;
  logic [MAX_MEMBERS-1:0] member_waits;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_data_open[t] = (tag_state[t] == T_DATA_DUE);
    end
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      member_data_due[m] = (tag_data_open[m*MEMBER_TAGS +: MEMBER_TAGS] != '0);
      member_waits[m] = member_await[m] && member_data_due[m];
    end
    // A transfer that the member opened before firmware's reset frame to it is over at the
    // drive, so its Data FIS stays due until MEMBER_RESET_DONE ends the write. A failed
    // member is never written.
    for (int t = 0; t < TAGS; t++) begin
      tag_data_due[t] = tag_data_open[t] && !member_waits[t / MEMBER_TAGS] && !tag_before_reset[t]
                     && !failed_live[t / MEMBER_TAGS];
    end
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      member_data_ready[m] = (tag_data_due[m*MEMBER_TAGS +: MEMBER_TAGS] != '0);
      data_above[m] = member_data_ready[m] && (3'(m) > tx_data_member);
    end
    data_due = (tag_data_due != '0);
    // A command whose member's BSY is set cannot go, so it does not hold a due Data FIS.
    for (int t = 0; t < TAGS; t++) begin
      tag_need[t] = (tag_state[t] == T_NEED) && !failed_live[t / MEMBER_TAGS]
                 && (3'(t / MEMBER_TAGS) < members) && !member_data_due[t / MEMBER_TAGS]
                 && !member_reset_seen[t / MEMBER_TAGS] && !member_bsy[t / MEMBER_TAGS];
    end

    // The searches run side by side and meet in one select, which keeps the loop from
    // the tag states through the pick within the clock. Write data goes to the lowest
    // member above the last one served, else to the lowest member.
    command_hot = lowest_hot(tag_need);
    data_member = '0;
    for (int m = MAX_MEMBERS - 1; m >= 0; m--) begin
      if (member_data_ready[m]) begin
        data_member = '0;
        data_member[m] = 1'b1;
      end
    end
    for (int m = MAX_MEMBERS - 1; m >= 0; m--) begin
      if (data_above[m]) begin
        data_member = '0;
        data_member[m] = 1'b1;
      end
    end
    for (int t = 0; t < TAGS; t++) begin
      data_member_tags[t] = tag_data_due[t] && data_member[t / MEMBER_TAGS];
    end
    data_hot = lowest_hot(data_member_tags);

    // commands first, write data after at most eight of them
    tx_pick_hot = '0;
    tx_pick_data = 1'b0;
    tx_pick_valid = 1'b0;
    if ((tag_need != '0) && (!data_due || (tx_command_run < 4'(COMMAND_RUN)))) begin
      tx_pick_hot = command_hot;
      tx_pick_valid = 1'b1;
    end else if (data_due) begin
      tx_pick_hot = data_hot;
      tx_pick_data = 1'b1;
      tx_pick_valid = 1'b1;
    end
    tx_pick = hot_index(tx_pick_hot);
    tx_pick_member = hot_member(tx_pick_hot);
  end

  assign tx_take = (tx_state == TX_IDLE) && tx_pick_valid && drive_open && !tx_busy && !tx_slots_busy
                && !drive_fw_busy;
  assign drive_tx_req_coming = (tx_state != TX_IDLE);
  assign tx_accept = drive_tx_req_valid && drive_tx_req_ready;
  assign ctx_want[C_TX] = (tx_state == TX_FETCH);
  assign ctx_want_addr[C_TX] = tx_tag;

  assign tx_low = ctx_rdata[58:56];
  assign tx_high = ctx_rdata[61:59];
  assign tx_count = 4'(tx_high) - 4'(tx_low) + 4'd1;
  assign tx_held = (((tx_data ? tag_data_sent : tag_sent) & tx_tag_hot) != '0);
  assign tx_still = tx_held && !failed_live[tx_member_q];

  // A frame is requested only while the port is open, so the port never holds a request
  // across a pause. A frame picked just before the pause, or before its member was marked
  // failed, is not sent and goes back to its tag: a command to T_NEED, which ends it at
  // once if the member has failed, and write data to T_DATA_DUE. So no tag counts a
  // frame as sent that did not go out.
  assign tx_send = (tx_state == TX_WAIT) && ctx_back[C_TX] && tx_still && drive_open;
  assign tx_revert = (tx_state == TX_WAIT) && ctx_back[C_TX] && tx_held && !drive_reset
                  && (!drive_open || failed_live[tx_member_q]);

  logic tx_frame_clk;

  clock_gate u_tx_frame_gate (
    .clk         (clk),
    .enable      (tx_send),
    .test_enable (scan_en),
    .gated_clk   (tx_frame_clk)
  );

  always_ff @(posedge tx_frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_out_data <= 1'b0;
      tx_out_write <= 1'b0;
      tx_out_member <= '0;
      tx_out_count <= '0;
      tx_out_lba <= '0;
      tx_out_tag <= '0;
      tx_last_tag <= '0;
      tx_last_data <= 1'b0;
    end else begin
      tx_out_data <= tx_data;
      tx_out_write <= tag_new_list[tx_tag];
      tx_out_member <= tx_member_q;
      tx_out_count <= tx_count;
      tx_out_lba <= {row_key, tx_low};
      tx_out_tag <= tx_drive_tag;
      tx_last_tag <= tx_tag;
      tx_last_data <= tx_data;
    end
  end

  logic tx_slots_clk;

  clock_gate u_tx_slots_gate (
    .clk         (clk),
    .enable      (tx_send && tx_data),
    .test_enable (scan_en),
    .gated_clk   (tx_slots_clk)
  );

  always_ff @(posedge tx_slots_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_slots_row <= '0;
      tx_slots_high <= '0;
    end else begin
      tx_slots_row <= ctx_rdata[55:0];
      tx_slots_high <= tx_high;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_state <= TX_IDLE;
      tx_taken <= 1'b0;
      tx_tag <= '0;
      tx_data <= 1'b0;
      tx_member_q <= '0;
      tx_drive_tag <= '0;
      tx_entry <= '0;
      drive_tx_req_valid <= 1'b0;
      tx_busy <= 1'b0;
      tx_slots_busy <= 1'b0;
      tx_slots_col <= '0;
      tx_data_member <= '0;
      tx_command_run <= '0;
    end else if (drive_reset) begin
      tx_state <= TX_IDLE;
      tx_taken <= 1'b0;
      drive_tx_req_valid <= 1'b0;
      tx_busy <= 1'b0;
      tx_slots_busy <= 1'b0;
      tx_command_run <= '0;
    end else begin
      tx_taken <= 1'b0;
      case (tx_state)
        TX_IDLE: begin
          if (tx_take) begin
            tx_tag <= tx_pick;
            tx_data <= tx_pick_data;
            tx_member_q <= tx_pick_member;
            tx_state <= TX_FETCH;
          end
        end

        TX_FETCH: begin
          tx_drive_tag <= 4'(tx_tag - 6'(int'(tx_member_q) * MEMBER_TAGS));
          tx_entry <= tag_owner[tx_tag];
          if (ctx_grant[C_TX]) begin
            tx_state <= TX_WAIT;
          end
        end

        TX_WAIT: begin
          if (ctx_back[C_TX]) begin
            if (tx_send) begin
              drive_tx_req_valid <= 1'b1;
              if (tx_data) begin
                tx_data_member <= tx_member_q;
                // write data slots follow the Data FIS in order
                tx_slots_busy <= 1'b1;
                tx_slots_col <= tx_low;
              end
              tx_state <= TX_SEND;
            end else begin
              tx_state <= TX_IDLE;
            end
          end
        end

        TX_SEND: begin
          if (drive_tx_req_ready) begin
            tx_taken <= 1'b1;
            drive_tx_req_valid <= 1'b0;
            tx_busy <= 1'b1;
            tx_state <= TX_IDLE;
          end
        end

        default: begin
          tx_state <= TX_IDLE;
        end
      endcase
      if (drive_tx_done_valid) begin
        tx_busy <= 1'b0;
      end

      // The turn and the counts move when a frame is handed to the port, so a frame
      // that goes back to its tag at a pause changes none of them.

      // commands between two Data FISes
      if (!data_due) begin
        tx_command_run <= '0;
      end else if (tx_send) begin
        tx_command_run <= tx_data ? 4'd0 : tx_command_run + 4'd1;
      end

      if (tx_slots_busy && dtx_ready) begin
        tx_slots_col <= tx_slots_col + 3'd1;
        if (tx_slots_col == tx_slots_high) begin
          tx_slots_busy <= 1'b0;
        end
      end
    end
  end

  assign row_entry = INDEX_BITS'(tx_entry);
  assign dtx_valid = tx_slots_busy;
  assign dtx_slot = row_slot(tx_slots_row, tx_slots_col);

  // member LBA is the row times eight plus the first sector offset
  always_comb begin
    drive_tx_req_dw = '0;
    if (tx_out_data) begin
      drive_tx_req_dw[0] = {20'd0, 1'b0, tx_out_member, FIS_DATA};
    end else begin
      drive_tx_req_dw[0] = {4'd0, tx_out_count, tx_out_write ? CMD_WRITE_FPDMA : CMD_READ_FPDMA,
                            4'h8, 1'b0, tx_out_member, FIS_REG_H2D};
    end
    drive_tx_req_dw[1] = {8'h40, tx_out_lba[23:0]};
    drive_tx_req_dw[2] = {8'h00, 13'd0, tx_out_lba[34:24]};
    drive_tx_req_dw[3] = {24'd0, 1'b0, tx_out_tag, 3'd0};
  end

  assign drive_tx_req_ndw = tx_out_data ? 3'd1 : 3'd5;
  assign drive_tx_req_sectors = tx_out_data ? {1'b0, tx_out_count} : 5'd0;

  // ==========================================================================
  // DRIVE RECEIVE
  // ==========================================================================
  logic [3:0]       rx_member;
  logic [7:0]       rx_type;
  logic             rx_take;
  logic             rx_fis;
  logic             rx_member_ok;
  logic [3:0]       read_tag [MAX_MEMBERS];   // drive tag of the last read DMA Setup
  logic [MAX_MEMBERS-1:0] read_tag_valid;
  logic [MAX_MEMBERS-1:0] rx_pushed;        // sector range of the read known
  logic [3:0]       rx_received [MAX_MEMBERS];  // sectors of the read stored so far
  logic             rx_push_busy;
  logic             rx_push_wait;
  logic             rx_push_have;
  logic [5:0]       rx_push_tag;
  logic [2:0]       rx_push_member;
  logic [55:0]      rx_push_row;
  logic [2:0]       rx_push_col;
  logic [2:0]       rx_push_high;
  logic [3:0]       rx_expect [MAX_MEMBERS];
  logic [5:0]       rx_dma_tag;
  logic [5:0]       rx_read_tag;
  logic [TAGS-1:0]  sdb_done;
  logic             rx_dma_setup;
  logic             dma_setup_write;
  logic             dma_setup_read;
  logic             data_end_bad;
  logic             data_end_valid;
  logic [3:0]       data_end_total;
  logic [5:0]       rx_base;

  // Messages pass a register stage before they reach the tags.
  logic             rxq_valid;
  logic [1:0]       rxq_kind;
  logic [3:0]       rxq_member;
  logic [7:0]       rxq_type;
  logic             rxq_error;        // ERR in a Set Device Bits or Register D2H
  logic             rxq_read;         // direction of a DMA Setup
  logic             rxq_auto;         // auto-activate of a DMA Setup
  logic [11:0]      rxq_tags;
  logic             rxq_tag_ok;
  logic             rxq_good;
  logic [4:0]       rxq_sectors;

  // The port drops the slots left in its queue when it hands over the end of a Data FIS,
  // so that end waits until no slot is on its way to the port.
  logic rx_end_hold;

  assign rx_take = rxq_valid && !(rxq_kind == MSG_DATA_START && rx_push_busy);
  assign rx_end_hold = (drive_rx_msg_kind == MSG_DATA_END) && (rxq_valid || rx_push_busy || drive_rx_slot_valid);
  assign drive_rx_msg_ready = (!rxq_valid || rx_take) && !rx_end_hold;

  logic rxq_clk;

  clock_gate u_rxq_gate (
    .clk         (clk),
    .enable      (!drive_reset && drive_rx_msg_valid && drive_rx_msg_ready),
    .test_enable (scan_en),
    .gated_clk   (rxq_clk)
  );

  always_ff @(posedge rxq_clk or negedge rst_n) begin
    if (!rst_n) begin
      rxq_kind <= '0;
      rxq_member <= '0;
      rxq_type <= '0;
      rxq_error <= 1'b0;
      rxq_read <= 1'b0;
      rxq_auto <= 1'b0;
      rxq_tags <= '0;
      rxq_tag_ok <= 1'b0;
      rxq_good <= 1'b0;
      rxq_sectors <= '0;
    end else begin
      rxq_kind <= drive_rx_msg_kind;
      rxq_member <= drive_rx_msg_dw[0][11:8];
      rxq_type <= drive_rx_msg_dw[0][7:0];
      rxq_error <= drive_rx_msg_dw[0][16];
      rxq_read <= drive_rx_msg_dw[0][13];
      rxq_auto <= drive_rx_msg_dw[0][15];
      rxq_tags <= drive_rx_msg_dw[1][11:0];
      rxq_tag_ok <= (drive_rx_msg_dw[1][4:0] < 5'(MEMBER_TAGS));
      rxq_good <= drive_rx_msg_good;
      rxq_sectors <= drive_rx_msg_sectors;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rxq_valid <= 1'b0;
    end else if (drive_reset) begin
      rxq_valid <= 1'b0;
    end else if (drive_rx_msg_valid && drive_rx_msg_ready) begin
      rxq_valid <= 1'b1;
    end else if (rx_take) begin
      rxq_valid <= 1'b0;
    end
  end

  assign rx_member = rxq_member;
  assign rx_type = rxq_type;
  assign rx_member_ok = (rx_member < 4'(MAX_MEMBERS)) && (3'(rx_member) < members)
                     && !failed_live[rx_member[2:0]] && drive_enable;
  assign rx_fis = rx_take && (rxq_kind == MSG_FIS) && rxq_good && rx_member_ok;
  assign rx_base = 6'(rx_member[2:0] * 6'(MEMBER_TAGS));
  assign rx_dma_tag = rx_base + 6'(rxq_tags[3:0]);
  assign rx_read_tag = rx_base + 6'(read_tag[rx_member[2:0]]);

  // Both tag sums stay below 60 where they count (rx_fis, rxq_tag_ok and a DMA Setup's
  // drive tag below 12), so the tags are decoded from member and drive tag apart.
  assign rx_dma_hot = pair_decode(rx_member[2:0], rxq_tags[3:0]);
  assign rx_read_hot = pair_decode(rx_member[2:0], read_tag[rx_member[2:0]]);
  assign rx_dma_setup = rx_fis && (rx_type == FIS_DMA_SETUP);
  assign dma_setup_write = rx_fis && (rx_type == FIS_DMA_SETUP) && !rxq_read && rxq_tag_ok
                        && ((rx_dma_hot & tag_sent & tag_new_list) != '0);
  assign dma_setup_read = rx_fis && (rx_type == FIS_DMA_SETUP) && rxq_read && rxq_tag_ok
                       && ((rx_dma_hot & tag_sent & ~tag_new_list) != '0);
  // A member may split the data of one read over several Data FISes.
  assign data_end_valid = rx_take && (rxq_kind == MSG_DATA_END) && rx_member_ok && read_tag_valid[rx_member[2:0]];
  assign data_end_bad = data_end_valid && !rxq_good;

  // A read counts as stored once its last Data FIS has ended, so a Set Device Bits FIS
  // that names a read without its data, such as one whose frames the disabled port
  // discarded, ends it as a bad read.
  logic read_in_now;

  assign data_end_total = rx_received[rx_member[2:0]] + rxq_sectors[3:0];
  assign read_in_now = data_end_valid && rx_pushed[rx_member[2:0]] && (data_end_total >= rx_expect[rx_member[2:0]]);

  // NCQ ERROR
  // A Register D2H or Set Device Bits FIS with ERR means that the drive has dropped its
  // whole queue, so the member fails at once and none of its commands is issued to it
  // again. The tags that an error SDB names completed good before the error.
  logic sdb_error;

  assign sdb_error = rx_fis && (rx_type == FIS_SET_DEVICE_BITS) && rxq_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ncq_error_valid <= 1'b0;
      ncq_error_member <= '0;
      sdb_error_valid <= 1'b0;
    end else begin
      ncq_error_valid <= rx_fis && (rx_type == FIS_REG_D2H) && rxq_error;
      ncq_error_member <= rx_member[2:0];
      sdb_error_valid <= sdb_error;
    end
  end

  // The commands that the drive dropped stay open until firmware names them from the
  // drive's log, and end as aborted. The hold lasts while the member stays failed.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ncq_open <= '0;
    end else begin
      ncq_open <= (ncq_open & failed_live) | (ncq_error_valid ? 5'(1 << ncq_error_member) : 5'd0);
    end
  end

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic named;
      named = rx_fis && (rx_type == FIS_SET_DEVICE_BITS) && (rx_member[2:0] == 3'(t / MEMBER_TAGS))
           && rxq_tags[t % MEMBER_TAGS];
      sdb_done[t] = named;
    end
  end

  // read data slots, pushed when the Data FIS header arrives
  logic rx_push_start;

  assign rx_push_start = rx_take && (rxq_kind == MSG_DATA_START) && rx_member_ok
                      && read_tag_valid[rx_member[2:0]] && ((rx_read_hot & tag_sent) != '0);

  logic [3:0] rx_push_start_col;

  assign rx_push_start_col = 4'(ctx_rdata[58:56]) + rx_received[rx_push_member];
  assign ctx_want[C_RX] = rx_push_busy && !rx_push_wait && !rx_push_have;
  assign ctx_want_addr[C_RX] = rx_push_tag;
  assign drx_valid = rx_push_have;
  assign drx_slot = row_slot(rx_push_row, rx_push_col);

  logic rx_row_clk;

  clock_gate u_rx_row_gate (
    .clk         (clk),
    .enable      (!drive_reset && ctx_back[C_RX]),
    .test_enable (scan_en),
    .gated_clk   (rx_row_clk)
  );

  always_ff @(posedge rx_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_push_row <= '0;
      rx_push_high <= '0;
    end else begin
      rx_push_row <= ctx_rdata[55:0];
      rx_push_high <= ctx_rdata[61:59];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_tag_valid <= '0;
      rx_pushed <= '0;
      rx_push_busy <= 1'b0;
      rx_push_wait <= 1'b0;
      rx_push_have <= 1'b0;
      rx_push_tag <= '0;
      rx_push_member <= '0;
      rx_push_col <= '0;
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        read_tag[m] <= '0;
        rx_expect[m] <= '0;
        rx_received[m] <= '0;
      end
    end else if (drive_reset) begin
      read_tag_valid <= '0;
      rx_pushed <= '0;
      rx_push_busy <= 1'b0;
      rx_push_wait <= 1'b0;
      rx_push_have <= 1'b0;
    end else begin
      // A member's next DMA Setup ends its read transfer, so the data of a DMA Setup that is
      // not taken goes nowhere.
      if (rx_dma_setup) begin
        read_tag[rx_member[2:0]] <= rxq_tags[3:0];
        read_tag_valid[rx_member[2:0]] <= dma_setup_read;
      end
      if (dma_setup_read) begin
        rx_received[rx_member[2:0]] <= '0;
        rx_pushed[rx_member[2:0]] <= 1'b0;
      end
      if (data_end_valid) begin
        rx_received[rx_member[2:0]] <= data_end_total;
        if (read_in_now) begin
          read_tag_valid[rx_member[2:0]] <= 1'b0;
        end
      end
      // The disabled port discards member frames, so no read transfer outlives a pause.
      if (!drive_enable) begin
        read_tag_valid <= '0;
      end
      if (rx_push_start) begin
        rx_push_busy <= 1'b1;
        rx_push_tag <= rx_read_tag;
        rx_push_member <= rx_member[2:0];
      end
      if (ctx_grant[C_RX]) begin
        rx_push_wait <= 1'b1;
      end
      // a further Data FIS of the read starts after the sectors already stored
      if (ctx_back[C_RX]) begin
        rx_push_wait <= 1'b0;
        rx_push_have <= (rx_push_start_col <= 4'(ctx_rdata[61:59]));
        rx_push_busy <= (rx_push_start_col <= 4'(ctx_rdata[61:59]));
        rx_push_col <= rx_push_start_col[2:0];
        rx_expect[rx_push_member] <= 4'(ctx_rdata[61:59]) - 4'(ctx_rdata[58:56]) + 4'd1;
        rx_pushed[rx_push_member] <= 1'b1;
      end
      if (rx_push_have && drx_ready) begin
        rx_push_col <= rx_push_col + 3'd1;
        if (rx_push_col == rx_push_high) begin
          rx_push_have <= 1'b0;
          rx_push_busy <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // TIMEOUT
  // ==========================================================================
  // Each command counts ticks of a quarter of the timeout and ends at the fifth, so
  // it times out between 1 and 1.25 times the configured time after it was sent.
  logic [23:0] tick_count;
  logic        tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count <= '0;
      tick <= 1'b0;
    end else begin
      tick <= 1'b0;
      if (cfg_timeout == 16'd0) begin
        tick_count <= '0;
      end else if (tick_count == 24'd0) begin
        tick_count <= {cfg_timeout, 8'h00} - 24'd1;
        tick <= 1'b1;
      end else begin
        tick_count <= tick_count - 24'd1;
      end
    end
  end

  // FIRMWARE REQUESTS
  // Aborts and member resets come straight from the register block, so they are
  // registered before they reach every tag.
  logic       abort_valid;
  logic [2:0] abort_member;
  logic [3:0] abort_tag;
  logic       reset_valid;
  logic [4:0] reset_mask;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      abort_valid <= 1'b0;
      abort_member <= '0;
      abort_tag <= '0;
      reset_valid <= 1'b0;
      reset_mask <= '0;
    end else begin
      abort_valid <= member_abort_valid;
      abort_member <= member_abort_member;
      abort_tag <= member_abort_tag;
      reset_valid <= member_reset_done_valid;
      reset_mask <= member_reset_done_mask;
    end
  end

  // MEMBER RESETS
  // MEMBER_RESET_DONE ends the commands that were on the drive when firmware's reset frame
  // (soft reset or port multiplier COMRESET) went out through the drive mailbox. No command
  // goes to the member in between. Without such a frame since the last MEMBER_RESET_DONE the
  // chip has not seen the reset, so it ends every command of the member.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_reset_seen <= '0;
    end else begin
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        if (drive_reset_frame_valid && (drive_reset_frame_member == 3'(m))) begin
          member_reset_seen[m] <= 1'b1;
        end else if (reset_valid && reset_mask[m]) begin
          member_reset_seen[m] <= 1'b0;
        end
      end
    end
  end

  // MEMBER BSY
  // A member takes its next command only after the Register D2H that accepted the last one,
  // the SATA BSY rule. The D2H is seen while the port is disabled too. A DMA Setup or Set
  // Device Bits FIS that names that command shows that the member took it, so it clears BSY
  // as well, which keeps a D2H that arrived bad from holding the member for good. Frames
  // about other commands can have left the member before the command reached it. A command
  // frame that the companion reports bad did not reach the member.
  logic [MAX_MEMBERS-1:0] d2h_seen;
  logic [3:0]             bsy_tag [MAX_MEMBERS];   // drive tag of the command that set BSY
  logic [MAX_MEMBERS-1:0] member_taken;   // command taken by the port in the last cycle

  // A command that the port took in the last cycle reaches the member after a reset that
  // MEMBER_RESET_DONE reports now, so it stays outstanding and the member stays busy.
  always_comb begin
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      member_taken[m] = tx_taken && !tx_last_data && (tx_out_member == 3'(m));
      d2h_seen[m] = rx_take && (rxq_kind == MSG_FIS) && rxq_good && (rx_member == 4'(m))
                 && ((rx_type == FIS_REG_D2H)
                     || (rx_fis && (rx_type == FIS_DMA_SETUP) && (rxq_tags[3:0] == bsy_tag[m]))
                     || (rx_fis && (rx_type == FIS_SET_DEVICE_BITS) && rxq_tags[bsy_tag[m]]));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        bsy_tag[m] <= '0;
      end
    end else begin
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        if (tx_accept && !tx_out_data && (tx_out_member == 3'(m))) begin
          bsy_tag[m] <= tx_out_tag;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_bsy <= '0;
    end else if (drive_reset) begin
      member_bsy <= '0;
    end else begin
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        if (tx_accept && !tx_out_data && (tx_out_member == 3'(m))) begin
          member_bsy[m] <= 1'b1;
        end else if (d2h_seen[m] || (reset_valid && reset_mask[m] && !member_taken[m])
                     || (drive_tx_done_valid && !drive_tx_done_good && !tx_last_data
                         && (tx_out_member == 3'(m)))) begin
          member_bsy[m] <= 1'b0;
        end
      end
    end
  end

  // WRITE DATA ACTIVATION
  logic dma_activate;

  assign dma_activate = rx_fis && (rx_type == FIS_DMA_ACTIVATE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_await <= '0;
    end else begin
      if (drive_reset) begin
        member_await <= '0;
      end else if (dma_setup_write) begin
        member_await[rx_member[2:0]] <= !rxq_auto;
      end else if (dma_activate) begin
        member_await[rx_member[2:0]] <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // TAG STATE
  // ==========================================================================
  always_comb begin
    seq_tag_hot = tag_decode(seq_tag);
    tx_tag_hot = tag_decode(tx_tag);
    tx_last_hot = tag_decode(tx_last_tag);
    abort_hot = pair_decode(abort_member, abort_tag);
    for (int t = 0; t < TAGS; t++) begin
      tag_sent[t] = (tag_state[t] == T_SENT);
      tag_data_sent[t] = (tag_state[t] == T_DATA_SENT);
    end
  end

  logic [TAGS-1:0] tag_reset_done;
  logic [TAGS-1:0] tag_take;
  logic [TAGS-1:0] tag_end_now;
  logic [TAGS-1:0] tag_member_failed;
  tag_state_t      tag_end_state [TAGS];

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic [2:0] member;

      member = 3'(t / MEMBER_TAGS);
      tag_member_failed[t] = failed_live[member];
      // A command still on its way to the port, or taken by it in the last cycle,
      // reaches the member after the reset, so it stays outstanding.
      tag_reset_done[t] = reset_valid && reset_mask[member]
                       && !((tx_state != TX_IDLE) && !tx_data && tx_tag_hot[t])
                       && !(tx_taken && !tx_last_data && tx_last_hot[t])
                       && (!member_reset_seen[member] || tag_before_reset[t]
                           || (tag_state[t] == T_RESERVED) || (tag_state[t] == T_WAIT_RESET));
      tag_take[t] = seq_tag_take && seq_tag_hot[t];

      // ends of a command on the drive, in order of precedence
      tag_end_now[t] = 1'b1;
      if (drive_reset) begin
        tag_end_state[t] = T_END_PORT;
      end else if (failed_live[member] && !ncq_open[member]) begin
        tag_end_state[t] = T_END_SKIP;
      end else if (sdb_done[t] && (tag_state[t] != T_DATA_DUE)) begin
        tag_end_state[t] = T_END_OK;
      end else if (abort_valid && abort_hot[t]) begin
        tag_end_state[t] = failed_live[member] ? T_END_ABORT : T_ABORTED;
      end else if (tag_reset_done[t]) begin
        // a member reset by firmware is not the member's fault, like a port reset
        tag_end_state[t] = T_END_PORT;
      end else if (tag_age[t][2] && !tag_age[t][1]) begin
        tag_end_state[t] = T_END_TIMEOUT;
      end else begin
        tag_end_state[t] = T_END_PORT;
        tag_end_now[t] = 1'b0;
      end
    end
  end

  // Each transition has its own condition. The conditions exclude each other through the
  // state, and a pick, an end pick, a DMA Setup or a start names only a tag in the state
  // it leaves, so those need no state decode here.
  logic [TAGS-1:0] tag_go;
  logic [TAGS-1:0] tag_go_clash;     // two transitions at once, checked below
  tag_state_t      tag_next [TAGS];
  tag_state_t      take_state;

  assign take_state = fill_span_q ? T_HELD : T_PARKED;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      logic       on_drive;
      logic       retry;
      logic       abort_end;
      logic [3:0] next;
      logic [15:0] go;

      on_drive = (tag_state[t] == T_SENT) || (tag_state[t] == T_DATA_DUE) || (tag_state[t] == T_DATA_SENT);
      retry = drive_tx_done_valid && !drive_tx_done_good && !tx_last_data && tx_last_hot[t];
      abort_end = drive_reset || tag_member_failed[t] || sdb_done[t] || tag_reset_done[t];

      go[0] = tag_take[t] && ((tag_state[t] == T_FREE) || (tag_state[t] == T_RESERVED));
      go[1] = start_reads[t] || start_writes[t];
      go[2] = seq_tag_release && seq_tag_hot[t] && ((tag_state[t] == T_HELD) || (tag_state[t] == T_PARKED));
      go[3] = (tag_state[t] == T_NEED) && tag_member_failed[t];
      go[4] = tx_take && !tx_pick_data && tx_pick_hot[t];
      go[5] = on_drive && tag_end_now[t];
      go[6] = (tag_state[t] == T_SENT) && !tag_end_now[t] && (retry || (tx_revert && !tx_data && tx_tag_hot[t]));
      go[7] = dma_setup_write && rx_dma_hot[t] && !tag_end_now[t] && !retry;
      go[8] = tx_take && tx_pick_data && tx_pick_hot[t] && !tag_end_now[t];
      go[9] = (tag_state[t] == T_RESERVED) && !tag_take[t] && tag_reset_done[t];
      go[10] = (tag_state[t] == T_WAIT_RESET) && tag_reset_done[t];
      go[11] = (tag_state[t] == T_ABORTED) && abort_end;
      go[12] = (tag_state[t] == T_ABORTED) && !abort_end && tag_age[t][2] && !tag_age[t][1];
      go[13] = end_hot[t];
      go[14] = (tag_state[t] == T_DATA_SENT) && !tag_end_now[t] && tx_revert && tx_data && tx_tag_hot[t];
      go[15] = 1'b0;

      next = ({4{go[0]}} & take_state)
           | ({4{go[1] || go[6]}} & T_NEED)
           | ({4{go[3]}} & T_END_SKIP)
           | ({4{go[4]}} & T_SENT)
           | ({4{go[5]}} & tag_end_state[t])
           | ({4{go[7] || go[14]}} & T_DATA_DUE)
           | ({4{go[8]}} & T_DATA_SENT)
           | ({4{go[9]}} & (tag_owned[t] ? T_HELD : T_FREE))
           | ({4{go[10] || go[11]}} & T_END_ABORT)
           | ({4{go[12]}} & T_END_TIMEOUT)
           | ({4{go[13]}} & end_next);
      tag_go[t] = (go != '0);
      tag_go_clash[t] = (go & (go - 16'd1)) != 16'd0;
      tag_next[t] = tag_state_t'(next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_state[t] <= T_FREE;
      end
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        if (tag_go[t]) begin
          tag_state[t] <= tag_next[t];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_owned <= '0;
      tag_new_list <= '0;
      tag_reissued <= '0;
      tag_data_bad <= '0;
      tag_read_in <= '0;
      tag_before_reset <= '0;
      for (int t = 0; t < TAGS; t++) begin
        tag_owner[t] <= '0;
        tag_age[t] <= '0;
      end
    end else begin
      for (int t = 0; t < TAGS; t++) begin
        // age of commands on the drive
        // Only an age of 5 counts, so the count stops there. It runs 000, 001, 011, 111,
        // 110, 100 and needs no adder.
        if ((tx_take && !tx_pick_data && tx_pick_hot[t])
            || (tx_accept && !tx_last_data && tx_last_hot[t])) begin
          tag_age[t] <= '0;
        end else if (tick && ((tag_state[t] == T_SENT) || (tag_state[t] == T_DATA_DUE)
                              || (tag_state[t] == T_DATA_SENT) || (tag_state[t] == T_ABORTED))
                     && !(tag_age[t][2] && !tag_age[t][1])) begin
          tag_age[t] <= {tag_age[t][1:0], !tag_age[t][2]};
        end

        // data errors and reissues
        if (drive_tx_done_valid && !drive_tx_done_good && tx_last_data && tx_last_hot[t]) begin
          tag_data_bad[t] <= 1'b1;
        end
        if (data_end_bad && rx_read_hot[t]) begin
          tag_data_bad[t] <= 1'b1;
        end
        if (sdb_done[t] && !tag_new_list[t] && !tag_read_in[t]) begin
          tag_data_bad[t] <= 1'b1;
        end
        if (tx_take && !tx_pick_data && tx_pick_hot[t]) begin
          tag_read_in[t] <= 1'b0;
        end else if (read_in_now && rx_read_hot[t]) begin
          tag_read_in[t] <= 1'b1;
        end

        // The port reports the reset frame once it has chosen that frame, so a command
        // still on its way to the port goes after it.
        if (tx_take && !tx_pick_data && tx_pick_hot[t]) begin
          tag_before_reset[t] <= 1'b0;
        end else if (drive_reset_frame_valid && (drive_reset_frame_member == 3'(t / MEMBER_TAGS))
                     && ((tag_state[t] == T_SENT) || (tag_state[t] == T_DATA_DUE)
                         || (tag_state[t] == T_DATA_SENT) || (tag_state[t] == T_ABORTED))
                     && !((tx_state != TX_IDLE) && !tx_data && tx_tag_hot[t])) begin
          tag_before_reset[t] <= 1'b1;
        end
        if (end_hot[t]) begin
          if (end_reissue) begin
            tag_reissued[t] <= 1'b1;
          end
          tag_data_bad[t] <= 1'b0;
        end
        if (start_writes[t]) begin
          tag_reissued[t] <= 1'b0;
          tag_data_bad[t] <= 1'b0;
        end

        // list taken or given back by the sequencer
        if (tag_take[t]) begin
          tag_owned[t] <= 1'b1;
          tag_owner[t] <= seq_entry;
          tag_new_list[t] <= seq_list[0];
          tag_reissued[t] <= 1'b0;
          tag_data_bad[t] <= 1'b0;
          tag_age[t] <= '0;
        end
        if (seq_tag_release && seq_tag_hot[t]) begin
          tag_owned[t] <= 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // XOR JOBS
  // ==========================================================================
  logic           xor_parity_stage;
  logic [2:0]     xor_col;
  logic [3:0]     xor_gather;       // member * 2 + new list, 10 for the target
  logic [3:0]     xor_outstanding;
  logic [5:0]     xor_list_tag;
  logic [E-1:0]   xor_work;
  logic [EB-1:0]  xor_pick;
  logic           xor_pick_parity;

  always_comb begin
    logic found;
    xor_pick = '0;
    xor_pick_parity = 1'b0;
    found = 1'b0;
    for (int e = 0; e < E; e++) begin
      xor_work[e] = (op_stage[e] == ST_REBUILD) || (op_stage[e] == ST_PARITY);
      if (xor_work[e] && !found) begin
        xor_pick = xor_pick | EB'(e);
        xor_pick_parity = (op_stage[e] == ST_PARITY);
      end
      found = found || xor_work[e];
    end
  end

  assign xor_holds_plan = (xor_state != X_IDLE) && (xor_state != X_DRAIN) && (xor_state != X_SETTLE);

  // sources of one offset, one list at a time; the target comes last
  logic        gather_source;
  logic [2:0]  gather_member;
  logic        gather_new;
  logic [7:0]  xor_cols;

  assign xor_cols = xor_parity_stage ? plan_parity_col : plan_rebuild_col;

  always_comb begin
    if (xor_gather == 4'd10) begin
      gather_source = 1'b1;
      gather_member = xor_parity_stage ? plan_parity : plan_around;
      gather_new = xor_parity_stage;
    end else if (!xor_parity_stage) begin
      gather_member = 3'(xor_gather[3:1]);
      gather_new = xor_gather[0];
      gather_source = !gather_new && (gather_member != plan_around) && (gather_member < plan_members);
    end else begin
      gather_member = 3'(xor_gather[3:1]);
      gather_new = xor_gather[0];
      gather_source = gather_new ? plan_parity_new[gather_member*8 + xor_col]
                                 : plan_parity_old[gather_member*8 + xor_col];
    end
  end

  assign ctx_want[C_XOR] = (xor_state == X_FETCH);
  assign ctx_want_addr[C_XOR] = xor_list_tag;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      xor_state <= X_IDLE;
      xor_entry <= '0;
      xor_parity_stage <= 1'b0;
      xor_col <= '0;
      xor_gather <= '0;
      xor_outstanding <= '0;
      xor_list_tag <= '0;
      xor_job_valid <= 1'b0;
      xor_job_nsrc <= '0;
      xor_job_src <= '0;
      xor_job_dst <= '0;
      xor_stage_valid <= 1'b0;
      xor_stage_entry <= '0;
      xor_stage_value <= ST_IDLE;
    end else begin
      xor_stage_valid <= 1'b0;
      if (xor_done_valid && (xor_done_id == 6'(xor_entry)) && (xor_outstanding != 4'd0)) begin
        xor_outstanding <= xor_outstanding - 4'd1;
      end

      case (xor_state)
        X_IDLE: begin
          if ((xor_work != '0) && (xor_outstanding == 4'd0) && seq_idle) begin
            xor_entry <= xor_pick;
            xor_parity_stage <= xor_pick_parity;
            xor_state <= X_LOAD;
          end
        end

        X_LOAD: begin
          xor_col <= '0;
          xor_state <= X_STAGE;
        end

        X_STAGE: begin
          xor_state <= X_COLUMN;
        end

        X_COLUMN: begin
          if (!xor_cols[xor_col]) begin
            if (xor_col == 3'd7) begin
              xor_state <= X_DRAIN;
            end else begin
              xor_col <= xor_col + 3'd1;
            end
          end else begin
            xor_gather <= '0;
            xor_job_nsrc <= '0;
            xor_job_src <= '0;
            xor_state <= X_GATHER;
          end
        end

        X_GATHER: begin
          if (gather_source) begin
            xor_list_tag <= find_list(seq_match, gather_member, gather_new, tag_new_list);
            xor_state <= X_FETCH;
          end else begin
            xor_gather <= xor_gather + 4'd1;
          end
        end

        X_FETCH: begin
          if (ctx_grant[C_XOR]) begin
            xor_state <= X_WAIT;
          end
        end

        X_WAIT: begin
          if (ctx_back[C_XOR]) begin
            if (xor_gather == 4'd10) begin
              xor_job_dst <= row_slot(ctx_rdata[55:0], xor_col);
              xor_job_valid <= 1'b1;
              xor_state <= X_ISSUE;
            end else begin
              if (xor_job_nsrc != 3'd4) begin
                xor_job_src[xor_job_nsrc[1:0]] <= row_slot(ctx_rdata[55:0], xor_col);
                xor_job_nsrc <= xor_job_nsrc + 3'd1;
              end
              xor_gather <= xor_gather + 4'd1;
              xor_state <= X_GATHER;
            end
          end
        end

        X_ISSUE: begin
          if (xor_job_ready) begin
            xor_job_valid <= 1'b0;
            xor_outstanding <= xor_outstanding + 4'd1
                             - 4'(xor_done_valid && (xor_done_id == 6'(xor_entry)) && (xor_outstanding != 4'd0));
            if (xor_col == 3'd7) begin
              xor_state <= X_DRAIN;
            end else begin
              xor_col <= xor_col + 3'd1;
              xor_state <= X_COLUMN;
            end
          end
        end

        X_DRAIN: begin
          if (xor_outstanding == 4'd0) begin
            xor_stage_valid <= 1'b1;
            xor_stage_entry <= xor_entry;
            xor_stage_value <= xor_parity_stage ? ST_PARITY_DONE : ST_PHASE;
            xor_state <= X_SETTLE;
          end
        end

        X_SETTLE: begin
          xor_state <= X_IDLE;
        end

        default: begin
          xor_state <= X_IDLE;
        end
      endcase
    end
  end

  assign xor_job_id = 6'(xor_entry);

  // ==========================================================================
  // HOST DATA PHASES
  // ==========================================================================
  // Phases open strictly in lock-table order; each row operation has one. The
  // descriptor is copied when the phase opens.
  typedef enum logic [2:0] {
    H_WAIT,
    H_SETUP,
    H_SETUP_DONE,
    H_DATA,
    H_DATA_DONE,
    H_RECEIVE,
    H_MARK
  } host_state_t;

  host_state_t host_state;
  logic        host_ready;
  logic        host_skip;
  logic        host_orphan;
  logic [4:0]  host_tag;
  logic [4:0]  host_first;
  logic [5:0]  host_count;
  logic [2:0]  host_parity;
  logic        host_last;
  logic [7:0]  host_offset;      // buffer offset of the row in its command, in sectors
  logic        host_write;
  logic [5:0]  host_sector;      // next sector for a slot
  logic [5:0]  host_sent;        // sectors covered by Data FISes sent
  logic [5:0]  host_received;
  logic        host_err;
  logic        host_row_wait;
  logic        host_row_have;
  logic [55:0] host_row;
  logic [2:0]  host_row_member;
  logic [5:0]  host_list_tag;
  logic [2:0]  host_list_member;
  logic        host_list_ok;
  logic [5:0]  host_position;    // sector index within the row's data
  logic [2:0]  host_member;
  logic [4:0]  host_frame;
  logic        host_burst;       // a host Data FIS is arriving
  logic [5:0]  host_limit;       // end of the slots pushed for it
  logic [5:0]  host_push_end;
  logic        host_is_data;
  logic        host_is_activate;
  logic        host_activate_due;   // the host waits for a DMA Activate
  logic        host_activate_wait;  // DMA Activate on its way to the host

  assign host_entry = ring_entry[ring_phase[RB-1:0]];
  assign host_ready = (ring_phase != ring_tail) && ring_live[ring_phase[RB-1:0]]
                   && (op_stage[host_entry] == ST_PHASE) && !op_phase_done[host_entry];
  // A row operation of a command dropped by a host port reset has no data phase, and a
  // write of it stores nothing, so its phase is marked with the error.
  assign host_orphan = (desc_tag[host_entry][5] != host_tag_gen[desc_tag[host_entry][4:0]]);
  assign host_skip = host_orphan || op_skip_phase[host_entry] || host_reset;

  // member holding the next sector
  always_comb begin
    logic [2:0] data_index;
    logic [3:0] sum;
    host_position = 6'(host_first) + host_sector;
    data_index = host_position[5:3];
    sum = 4'(host_parity) + 4'd1 + 4'(data_index);
    if (sum >= 4'(members)) begin
      sum = sum - 4'(members);
    end
    host_member = sum[2:0];
  end

  // The list lookup is registered, so a slot request waits for it to catch up.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_list_tag <= '0;
      host_list_member <= '0;
      host_list_ok <= 1'b0;
    end else begin
      host_list_tag <= find_list(seq_match, host_member, host_write, tag_new_list);
      host_list_member <= host_member;
      host_list_ok <= (host_state != H_WAIT) && (host_state != H_MARK) && !match_busy;
    end
  end

  // The port drops unused receive slots at the end of each Data FIS, so write slots are
  // pushed per Data FIS, at most 16 past what has arrived.
  logic host_slots_open;
  logic host_need_row;

  assign host_push_end = host_write ? host_limit : host_count;
  assign host_slots_open = host_write ? (host_burst && ((host_state == H_SETUP_DONE) || (host_state == H_RECEIVE)))
                                      : ((host_state == H_SETUP_DONE) || (host_state == H_DATA)
                                         || (host_state == H_DATA_DONE));
  assign host_need_row = host_slots_open && (host_sector != host_push_end);
  assign ctx_want[C_PHASE] = host_need_row && !host_row_wait && !(host_row_have && host_row_member == host_member)
                          && host_list_ok && (host_list_member == host_member);
  assign ctx_want_addr[C_PHASE] = host_list_tag;

  logic       host_slot_out;
  logic [6:0] host_slot_value;
  logic       host_slot_taken;

  assign host_slot_out = host_need_row && host_row_have && (host_row_member == host_member);
  assign host_slot_value = row_slot(host_row, host_position[2:0]);
  assign htx_valid = host_slot_out && !host_write;
  assign htx_slot = host_slot_value;
  assign hrx_valid = host_slot_out && host_write;
  assign hrx_slot = host_slot_value;
  assign host_slot_taken = host_write ? (hrx_valid && hrx_ready) : (htx_valid && htx_ready);

  // next Data FIS size, at most 16 sectors
  always_comb begin
    if (host_count - host_sent > 6'd16) begin
      host_frame = 5'd16;
    end else begin
      host_frame = 5'(host_count - host_sent);
    end
  end

  logic host_desc_clk;

  clock_gate u_host_desc_gate (
    .clk         (clk),
    .enable      (host_state == H_WAIT),
    .test_enable (scan_en),
    .gated_clk   (host_desc_clk)
  );

  always_ff @(posedge host_desc_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_op <= '0;
      host_tag <= '0;
      host_first <= '0;
      host_count <= '0;
      host_parity <= '0;
      host_last <= 1'b0;
      host_write <= 1'b0;
    end else begin
      host_op <= host_entry;
      host_tag <= desc_tag[host_entry][4:0];
      host_first <= desc_first[host_entry];
      host_count <= desc_count[host_entry];
      host_parity <= desc_parity[host_entry];
      host_last <= desc_last[host_entry];
      host_write <= desc_write[host_entry];
    end
  end

  logic host_row_clk;

  clock_gate u_host_row_gate (
    .clk         (clk),
    .enable      (ctx_back[C_PHASE]),
    .test_enable (scan_en),
    .gated_clk   (host_row_clk)
  );

  always_ff @(posedge host_row_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_row <= '0;
      host_row_member <= '0;
    end else begin
      host_row <= ctx_rdata[55:0];
      host_row_member <= host_list_member;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_state <= H_WAIT;
      ring_phase <= '0;
      host_offset <= '0;
      host_sector <= '0;
      host_sent <= '0;
      host_received <= '0;
      host_err <= 1'b0;
      host_row_wait <= 1'b0;
      host_row_have <= 1'b0;
      host_burst <= 1'b0;
      host_limit <= '0;
      host_is_data <= 1'b0;
      host_is_activate <= 1'b0;
      host_activate_due <= 1'b0;
      host_activate_wait <= 1'b0;
      phase_valid <= 1'b0;
      phase_sectors <= '0;
      phase_hold <= 1'b0;
      phase_mark_valid <= 1'b0;
      phase_mark_entry <= '0;
      phase_mark_err <= 1'b0;
    end else begin
      phase_mark_valid <= 1'b0;
      if (ctx_grant[C_PHASE]) begin
        host_row_wait <= 1'b1;
        host_row_have <= 1'b0;
      end
      if (ctx_back[C_PHASE]) begin
        host_row_wait <= 1'b0;
        host_row_have <= 1'b1;
      end
      if (host_slot_taken) begin
        host_sector <= host_sector + 6'd1;
      end
      if (data_msg_valid && host_write && ((host_state == H_SETUP_DONE) || (host_state == H_RECEIVE))) begin
        if (!data_msg_end) begin
          host_burst <= 1'b1;
          if (host_count - host_received > 6'd16) begin
            host_limit <= host_received + 6'd16;
          end else begin
            host_limit <= host_count;
          end
        end else begin
          host_burst <= 1'b0;
          host_received <= host_received + 6'(data_msg_sectors);
          host_sector <= host_received + 6'(data_msg_sectors);
          if (host_received + 6'(data_msg_sectors) < host_count) begin
            host_activate_due <= 1'b1;
          end
          host_row_have <= 1'b0;
          if (!data_msg_good) begin
            host_err <= 1'b1;
          end
        end
      end

      case (host_state)
        H_WAIT: begin
          host_burst <= 1'b0;
          host_activate_due <= 1'b0;
          host_activate_wait <= 1'b0;
          host_sector <= '0;
          host_sent <= '0;
          host_received <= '0;
          host_err <= 1'b0;
          host_row_have <= 1'b0;
          if (host_ready) begin
            if (host_skip) begin
              host_err <= host_orphan || host_reset;
              host_state <= H_MARK;
            end else begin
              phase_valid <= 1'b1;
              host_is_data <= 1'b0;
              host_is_activate <= 1'b0;
              phase_sectors <= '0;
              phase_hold <= !desc_write[host_entry];
              host_state <= H_SETUP;
            end
          end
        end

        H_SETUP: begin
          if (phase_ready) begin
            phase_valid <= 1'b0;
            host_state <= H_SETUP_DONE;
          end
        end

        H_SETUP_DONE: begin
          if (phase_done_valid) begin
            if (!phase_done_good) begin
              // the host never saw the DMA Setup, so it is sent again
              phase_valid <= 1'b1;
              host_state <= H_SETUP;
            end else if (host_write) begin
              host_activate_due <= 1'b1;
              host_state <= H_RECEIVE;
            end else begin
              host_state <= H_DATA;
            end
          end
        end

        H_DATA: begin
          if (!phase_valid && (host_sent == host_count) && (host_sector == host_count)) begin
            host_state <= H_MARK;
          end else if (!phase_valid && (host_sent != host_count)) begin
            phase_valid <= 1'b1;
            host_is_data <= 1'b1;
            phase_sectors <= host_frame;
            phase_hold <= (host_sent + 6'(host_frame) != host_count);
            host_sent <= host_sent + 6'(host_frame);
          end else if (phase_valid && phase_ready) begin
            phase_valid <= 1'b0;
            host_state <= H_DATA_DONE;
          end
        end

        H_DATA_DONE: begin
          if (phase_done_valid) begin
            if (!phase_done_good) begin
              host_err <= 1'b1;
            end
            if ((host_sent == host_count) && (host_sector == host_count)) begin
              host_state <= H_MARK;
            end else begin
              host_state <= H_DATA;
            end
          end
        end

        // The DMA Setup leaves auto-activate clear, so each Data FIS of the phase waits
        // for a DMA Activate, the first one included.
        H_RECEIVE: begin
          if (phase_valid) begin
            if (phase_ready) begin
              phase_valid <= 1'b0;
              host_activate_wait <= 1'b1;
            end
          end else if (host_activate_wait) begin
            if (phase_done_valid) begin
              host_activate_wait <= 1'b0;
              if (!phase_done_good) begin
                host_activate_due <= 1'b1;
              end
            end
          end else if (host_received >= host_count) begin
            host_state <= H_MARK;
          end else if (host_activate_due) begin
            phase_valid <= 1'b1;
            host_is_data <= 1'b0;
            host_is_activate <= 1'b1;
            phase_sectors <= '0;
            phase_hold <= 1'b0;
            host_activate_due <= 1'b0;
          end
        end

        H_MARK: begin
          phase_mark_valid <= 1'b1;
          phase_mark_entry <= host_op;
          phase_mark_err <= host_err;
          ring_phase <= ring_phase + 1'b1;
          host_offset <= host_last ? 8'd0 : host_offset + 8'(host_count);
          host_state <= H_WAIT;
        end

        default: begin
          host_state <= H_WAIT;
        end
      endcase

      // a host port reset drops the phase in progress
      if (host_reset && (host_state != H_WAIT) && (host_state != H_MARK)) begin
        phase_valid <= 1'b0;
        host_err <= 1'b1;
        host_state <= H_MARK;
      end
    end
  end

  // DMA Setup or Data FIS header
  always_comb begin
    phase_dw = '0;
    if (host_is_data) begin
      phase_dw[0] = {24'd0, FIS_DATA};
    end else if (host_is_activate) begin
      phase_dw[0] = {24'd0, FIS_DMA_ACTIVATE};
    end else begin
      phase_dw[0] = {18'd0, !host_write, 5'd0, FIS_DMA_SETUP};
      phase_dw[1] = {27'd0, host_tag};
      phase_dw[4] = {15'd0, host_offset, 9'd0};
      phase_dw[5] = {17'd0, host_count, 9'd0};
    end
  end

  assign phase_ndw = (host_is_data || host_is_activate) ? 3'd1 : 3'd7;

  // ==========================================================================
  // STATUS
  // ==========================================================================
  // commands outstanding, counted per member and then summed
  logic [3:0] member_busy [MAX_MEMBERS];
  logic [3:0] busy_count [MAX_MEMBERS];
  logic [6:0] busy_total;
  logic [TAGS-1:0] tag_busy;

  always_comb begin
    for (int t = 0; t < TAGS; t++) begin
      tag_busy[t] = (tag_state[t] == T_SENT) || (tag_state[t] == T_DATA_DUE) || (tag_state[t] == T_DATA_SENT)
                 || (tag_state[t] == T_RESERVED) || (tag_state[t] == T_WAIT_RESET) || (tag_state[t] == T_ABORTED);
    end
    busy_total = '0;
    for (int m = 0; m < MAX_MEMBERS; m++) begin
      busy_count[m] = '0;
      for (int i = 0; i < MEMBER_TAGS; i++) begin
        busy_count[m] = busy_count[m] + 4'(tag_busy[m * MEMBER_TAGS + i]);
      end
      busy_total = busy_total + 7'(member_busy[m]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      member_cmds_out <= '0;
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        member_busy[m] <= '0;
      end
    end else begin
      for (int m = 0; m < MAX_MEMBERS; m++) begin
        member_busy[m] <= busy_count[m];
      end
      member_cmds_out <= busy_total;
    end
  end

  // UNUSED FIELDS
  logic unused_fields;
  assign unused_fields = ^{drive_rx_msg_ndw, drive_rx_msg_dw[6:2], drive_rx_msg_dw[1][31:12],
                           drive_rx_msg_dw[0][31:17], drive_rx_msg_dw[0][15:14], drive_rx_msg_dw[0][12],
                           new_row[43:33], new_row[31:0], new_members, new_offset, ctx_rdata[63:62]};

  // INVARIANTS
  assert property (@(posedge clk) disable iff (!rst_n) tag_go_clash == '0)
    else $error("two transitions of one member tag at once");

  assert property (@(posedge clk) disable iff (!rst_n)
    (tx_take && !tx_pick_data) |-> ((tx_pick_hot & ~tag_need) == '0))
    else $error("command pick of a tag that needs no command");

  assert property (@(posedge clk) disable iff (!rst_n)
    (tx_take && tx_pick_data) |-> ((tx_pick_hot & ~tag_data_due) == '0))
    else $error("data pick of a tag with no write data due");

  assert property (@(posedge clk) disable iff (!rst_n)
    ((end_hot & ~tag_ended) == '0) && $onehot0(end_hot) && $onehot0(tx_pick_hot))
    else $error("pick not one-hot or end pick of a tag that has not ended");

  assert property (@(posedge clk) disable iff (!rst_n)
    (tx_accept && !tx_out_data) |-> !member_bsy[tx_out_member] && !member_reset_seen[tx_out_member])
    else $error("command to a member whose BSY is set");

  assert property (@(posedge clk) disable iff (!rst_n)
    ((tx_state == TX_WAIT) && ctx_back[C_TX] && tx_held && !drive_reset) |-> (tx_send || tx_revert))
    else $error("picked frame neither sent nor given back to its tag");

  assert property (@(posedge clk) disable iff (!rst_n)
    (tx_accept && tx_out_data) |-> !tag_before_reset[tx_last_tag])
    else $error("write data of a transfer that a member reset ended");

  assert property (@(posedge clk) disable iff (!rst_n)
    tag_take != '0 |-> ((tag_take & tag_owned) == '0))
    else $error("list taken into a tag that is owned");

  for (genvar m = 0; m < MAX_MEMBERS; m++) begin : gen_start_check
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0(start_reads[m*MEMBER_TAGS +: MEMBER_TAGS] | start_writes[m*MEMBER_TAGS +: MEMBER_TAGS]))
      else $error("two member commands of one member started at once");
  end

  assert property (@(posedge clk) disable iff (!rst_n)
    xor_job_valid |-> (xor_job_nsrc != 3'd0) && (xor_job_nsrc <= 3'd4));

endmodule
