// Unit bench of the mapper, lock table and dispatcher with host, drive, buffer and XOR models.
`timescale 1ns/1ps
module dispatcher_tb;
  import starling_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4.3475 clk = ~clk;

  int passed = 0;
  int failed = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      $error("%s", what);
    end
  endtask

  // ==========================================================================
  // DESIGN
  // ==========================================================================
  logic [2:0]       cfg_member_count = 3'd4;
  logic [4:0]       cfg_failed_members = '0;
  logic [15:0]      cfg_timeout = '0;
  logic             drive_enable = 1'b1;
  logic             drive_reset = 1'b0;
  logic             host_reset = 1'b0;
  logic             member_abort_valid = 1'b0;
  logic [2:0]       member_abort_member = '0;
  logic [3:0]       member_abort_tag = '0;
  logic             member_reset_done_valid = 1'b0;
  logic [4:0]       member_reset_done_mask = '0;
  logic [4:0]       hw_failed_set;
  logic [6:0]       member_cmds_out;
  logic [4:0]       member_timeout_set;

  logic             cmd_valid = 1'b0;
  logic             cmd_ready;
  logic [5:0]       cmd_tag = '0;
  logic [47:0]      cmd_lba = '0;
  logic [8:0]       cmd_count = '0;
  logic             cmd_write = 1'b0;
  logic             op_valid;
  logic             op_ready;
  logic [5:0]       op_tag;
  logic [43:0]      op_row;
  logic [2:0]       op_parity;
  logic [2:0]       op_members;
  logic [4:0]       op_first;
  logic [5:0]       op_count;
  logic [7:0]       op_offset;
  logic             op_write;
  logic             op_last;

  logic             new_valid;
  logic [5:0]       new_entry;
  logic [5:0]       new_tag;
  logic [43:0]      new_row;
  logic [2:0]       new_parity;
  logic [2:0]       new_members;
  logic [4:0]       new_first;
  logic [5:0]       new_count;
  logic [7:0]       new_offset;
  logic             new_write;
  logic             new_last;
  logic [LOCK_ENTRIES-1:0] entry_valid;
  logic [LOCK_ENTRIES-1:0] entry_blocked;
  logic [7:0]       entries_used;
  logic             release_valid;
  logic [5:0]       release_entry;
  logic             order_space;

  logic [31:0]      host_tag_gen = '0;
  logic             row_insert_valid;
  logic [5:0]       row_insert_tag;
  logic             row_insert_last;
  logic             row_end_valid;
  logic [5:0]       row_end_tag;
  logic             row_end_err;
  logic             data_msg_valid = 1'b0;
  logic             data_msg_end = 1'b0;
  logic             data_msg_good = 1'b1;
  logic [4:0]       data_msg_sectors = '0;
  logic             phase_valid;
  logic             phase_ready = 1'b0;
  logic [6:0][31:0] phase_dw;
  logic [2:0]       phase_ndw;
  logic [4:0]       phase_sectors;
  logic             phase_hold;
  logic             phase_done_valid = 1'b0;
  logic             phase_done_good = 1'b1;
  logic             host_rx_slot_valid;
  logic             host_rx_slot_ready = 1'b0;
  logic [6:0]       host_rx_slot;
  logic             host_tx_slot_valid;
  logic             host_tx_slot_ready = 1'b0;
  logic [6:0]       host_tx_slot;

  logic             drive_rx_msg_valid = 1'b0;
  logic             drive_rx_msg_ready;
  logic [1:0]       drive_rx_msg_kind = '0;
  logic [6:0][31:0] drive_rx_msg_dw = '0;
  logic [2:0]       drive_rx_msg_ndw = '0;
  logic             drive_rx_msg_good = 1'b1;
  logic [4:0]       drive_rx_msg_sectors = '0;
  logic             drive_rx_slot_valid;
  logic             drive_rx_slot_ready = 1'b0;
  logic [6:0]       drive_rx_slot;
  logic             drive_tx_req_valid;
  logic             drive_tx_req_ready = 1'b0;
  logic [6:0][31:0] drive_tx_req_dw;
  logic [2:0]       drive_tx_req_ndw;
  logic [4:0]       drive_tx_req_sectors;
  logic             drive_tx_slot_valid;
  logic             drive_tx_slot_ready = 1'b0;
  logic [6:0]       drive_tx_slot;
  logic             drive_tx_done_valid = 1'b0;
  logic             drive_tx_done_good = 1'b1;
  logic             drive_reset_frame_valid = 1'b0;
  logic [2:0]       drive_reset_frame_member = '0;
  logic             drive_fw_busy = 1'b0;
  logic             drive_tx_req_coming;

  logic             alloc_valid;
  logic [11:0]      alloc_exclude;
  logic             alloc_oldest;
  logic             alloc_grant;
  logic [6:0]       alloc_slot;
  logic [6:0]       slots_free;
  logic             free_valid;
  logic [6:0]       free_slot;

  logic             xor_job_valid;
  logic             xor_job_ready = 1'b0;
  logic [2:0]       xor_job_nsrc;
  logic [3:0][6:0]  xor_job_src;
  logic [6:0]       xor_job_dst;
  logic [5:0]       xor_job_id;
  logic             xor_done_valid = 1'b0;
  logic [5:0]       xor_done_id = '0;
  logic             ctx_bist_fail;
  logic             scan_en = 1'b0;
  logic [5:0]       row_entry;
  logic [31:0]      row_key;

  stripe_mapper u_mapper (
    .clk (clk), .rst_n (rst_n), .cfg_member_count (cfg_member_count),
    .cmd_valid (cmd_valid), .cmd_ready (cmd_ready), .cmd_tag (cmd_tag), .cmd_lba (cmd_lba),
    .cmd_count (cmd_count), .cmd_write (cmd_write),
    .op_valid (op_valid), .op_ready (op_ready), .op_tag (op_tag), .op_row (op_row),
    .op_parity (op_parity), .op_members (op_members), .op_first (op_first), .op_count (op_count),
    .op_offset (op_offset), .op_write (op_write), .op_last (op_last)
  );

  lock_table u_lock (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0),
    .ins_valid (op_valid), .ins_ready (op_ready), .ins_tag (op_tag), .ins_row (op_row),
    .ins_parity (op_parity), .ins_members (op_members), .ins_first (op_first), .ins_count (op_count),
    .ins_offset (op_offset), .ins_write (op_write), .ins_last (op_last), .order_space (order_space),
    .new_valid (new_valid), .new_entry (new_entry), .new_tag (new_tag), .new_row (new_row),
    .new_parity (new_parity), .new_members (new_members), .new_first (new_first),
    .new_count (new_count), .new_offset (new_offset), .new_write (new_write), .new_last (new_last),
    .release_valid (release_valid), .release_entry (release_entry),
    .entry_valid (entry_valid), .entry_blocked (entry_blocked), .entries_used (entries_used),
    .row_entry (row_entry), .row_key (row_key)
  );

  slot_allocator u_alloc (
    .clk (clk), .rst_n (rst_n),
    .alloc_valid (alloc_valid), .alloc_exclude (alloc_exclude), .alloc_oldest (alloc_oldest),
    .alloc_grant (alloc_grant), .alloc_slot (alloc_slot),
    .free_valid (free_valid), .free_slot (free_slot), .slots_free (slots_free)
  );

  dispatcher dut (
    .clk (clk), .rst_n (rst_n), .bist_rst_n (rst_n),
    .ctx_bist_en (1'b0), .ctx_bist_write (1'b0), .ctx_bist_compare (1'b0), .ctx_bist_addr (6'd0),
    .ctx_bist_pattern (2'd0), .ctx_bist_clear (1'b0),
    .*
  );

  // ==========================================================================
  // BUFFER AND XOR MODEL
  // ==========================================================================
  // A slot holds one 64-bit token that stands for its sector.
  logic [63:0] slot_mem [128];
  bit          slot_used [128];

  always @(posedge clk) begin
    if (rst_n && alloc_valid && alloc_grant) begin
      check(!slot_used[alloc_slot], $sformatf("slot %0d allocated twice", alloc_slot));
      check(!alloc_exclude[alloc_slot[6:3]], "slot in an excluded bank");
      slot_used[alloc_slot] = 1'b1;
    end
    if (rst_n && free_valid) begin
      check(slot_used[free_slot], $sformatf("slot %0d freed while free", free_slot));
      slot_used[free_slot] = 1'b0;
    end
  end

  typedef struct {
    int          due;
    logic [5:0]  id;
    logic [6:0]  dst;
    logic [63:0] value;
  } xor_done_t;

  xor_done_t xor_pending [$];
  int        xor_jobs = 0;
  int        xor_stall = 0;            // when set, one job in eight ends this many cycles late
  longint    entry_row [64];

  always @(posedge clk) begin
    if (rst_n && new_valid) begin
      entry_row[new_entry] = longint'(new_row);
    end
  end

  // The target is written only when its job ends, so a member write that reads it
  // any earlier carries stale parity and fails the row checks.

  always @(posedge clk) begin
    xor_job_ready <= ($urandom_range(0, 3) == 0);
    xor_done_valid <= 1'b0;
    if (rst_n && xor_job_valid && xor_job_ready) begin
      logic [63:0] value;
      logic [11:0] banks;
      value = '0;
      banks = '0;
      check(xor_job_nsrc >= 3'd1 && xor_job_nsrc <= 3'd4, "XOR source count");
      for (int i = 0; i < int'(xor_job_nsrc); i++) begin
        value = value ^ slot_mem[xor_job_src[i]];
        check(!banks[xor_job_src[i][6:3]], "XOR sources share a bank");
        check(slot_used[xor_job_src[i]], "XOR source slot not allocated");
        banks[xor_job_src[i][6:3]] = 1'b1;
      end
      check(!banks[xor_job_dst[6:3]], "XOR target shares a bank with a source");
      check(slot_used[xor_job_dst], "XOR target slot not allocated");
      xor_pending.push_back('{cycle + ((xor_stall != 0 && $urandom_range(0, 7) == 0) ? xor_stall : 70),
                              xor_job_id, xor_job_dst, value});
      xor_jobs++;
    end
    if (xor_pending.size() != 0 && xor_pending[0].due <= cycle) begin
      slot_mem[xor_pending[0].dst] = xor_pending[0].value;
      xor_done_valid <= 1'b1;
      xor_done_id <= xor_pending[0].id;
      void'(xor_pending.pop_front());
    end
  end

  // ==========================================================================
  // ARRAY REFERENCE
  // ==========================================================================
  logic [63:0] golden [longint];           // host LBA to token
  logic [63:0] media [5][longint];         // member, member LBA
  int          token_serial = 1;

  function automatic logic [63:0] golden_at(input longint lba);
    return golden.exists(lba) ? golden[lba] : 64'd0;
  endfunction

  function automatic logic [63:0] media_at(input int m, input longint lba);
    return media[m].exists(lba) ? media[m][lba] : 64'd0;
  endfunction

  // member and member LBA of a host LBA
  task automatic locate(input longint lba, input int members, output int member, output longint member_lba,
                        output int parity_member, output longint row);
    longint chunk;
    int d;
    chunk = lba / 8;
    row = chunk / (members - 1);
    d = int'(chunk % (members - 1));
    parity_member = (members - 1) - int'(row % members);
    member = (parity_member + 1 + d) % members;
    member_lba = row * 8 + lba % 8;
  endtask

  // ==========================================================================
  // HOST COMMANDS
  // ==========================================================================
  typedef struct {
    bit          busy;
    bit          write;
    longint      lba;
    int          count;
    int          inserts;
    int          ends;
    bit          last_seen;
    bit          err;
    int          next_offset;
    logic [63:0] token [256];
  } host_tag_t;

  host_tag_t host [32];
  int        commands_done = 0;
  int        commands_err = 0;

  task automatic issue(input int tag, input longint lba, input int count, input bit write);
    host[tag].busy = 1'b1;
    host[tag].write = write;
    host[tag].lba = lba;
    host[tag].count = count;
    host[tag].inserts = 0;
    host[tag].ends = 0;
    host[tag].last_seen = 1'b0;
    host[tag].err = 1'b0;
    host[tag].next_offset = 0;
    for (int i = 0; i < count; i++) begin
      if (write) begin
        host[tag].token[i] = {16'(token_serial), 8'(tag), 40'(lba + i)};
        golden[lba + i] = host[tag].token[i];
      end else begin
        host[tag].token[i] = golden_at(lba + i);
      end
    end
    token_serial++;
    @(negedge clk);
    while (!cmd_ready) begin
      @(negedge clk);
    end
    cmd_valid = 1'b1;
    cmd_tag = 6'(tag);
    cmd_lba = 48'(lba);
    cmd_count = 9'(count);
    cmd_write = write;
    @(negedge clk);
    cmd_valid = 1'b0;
  endtask

  always @(posedge clk) begin
    if (rst_n && row_insert_valid) begin
      host[row_insert_tag[4:0]].inserts++;
      if (row_insert_last) begin
        host[row_insert_tag[4:0]].last_seen = 1'b1;
      end
    end
    if (rst_n && row_end_valid) begin
      int t;
      t = int'(row_end_tag[4:0]);
      check(host[t].busy, "row end for an idle tag");
      host[t].ends++;
      if (row_end_err) begin
        host[t].err = 1'b1;
      end
      if (host[t].last_seen && host[t].ends == host[t].inserts) begin
        host[t].busy = 1'b0;
        commands_done++;
        if (host[t].err) begin
          commands_err++;
        end else begin
          check(host[t].next_offset == host[t].count, $sformatf("tag %0d ended before all its data moved", t));
        end
      end
    end
  end

  // ==========================================================================
  // HOST DATA PHASE MODEL
  // ==========================================================================
  typedef struct {
    int tag;
    int offset;
    int count;
  } phase_t;

  phase_t      write_phases [$];
  int          read_expect_tag [$];
  int          read_expect_offset [$];
  bit          host_frame_busy = 1'b0;
  int          host_frame_due;
  bit          host_frame_setup_write;
  int          write_activates;          // DMA Activate FISes to the host
  int          write_data_fises;         // host write Data FISes sent
  phase_t      host_frame_phase;
  int          read_phases = 0;
  int          write_phase_count = 0;
  phase_t      current_read;
  int          read_slots_needed = 0;
  int          read_slots_taken = 0;

  always @(posedge clk) begin
    phase_ready <= !host_frame_busy && ($urandom_range(0, 2) != 0) && !(phase_valid && phase_ready);
    phase_done_valid <= 1'b0;
    if (rst_n && phase_valid && phase_ready && !host_frame_busy) begin
      host_frame_busy = 1'b1;
      host_frame_due = cycle + $urandom_range(3, 40);
      host_frame_setup_write = 1'b0;
      if (phase_dw[0][7:0] == FIS_DMA_SETUP) begin
        phase_t p;
        p.tag = int'(phase_dw[1][4:0]);
        p.offset = int'(phase_dw[4] / 512);
        p.count = int'(phase_dw[5] / 512);
        check(host[p.tag].busy, "DMA Setup for an idle tag");
        check(p.offset == host[p.tag].next_offset, $sformatf("data phase of tag %0d out of order", p.tag));
        check(p.count >= 1 && p.count <= 32, "data phase size");
        host[p.tag].next_offset = p.offset + p.count;
        if (phase_dw[0][13]) begin
          check(!host[p.tag].write && !phase_dw[0][15], "read DMA Setup for a write");
          check(phase_hold, "read DMA Setup does not hold the lane");
          current_read = p;
          read_phases++;
          for (int i = 0; i < p.count; i++) begin
            read_expect_tag.push_back(p.tag);
            read_expect_offset.push_back(p.offset + i);
          end
        end else begin
          check(host[p.tag].write, "write DMA Setup for a read");
          check(!phase_dw[0][15], "write DMA Setup with auto-activate");
          host_frame_setup_write = 1'b1;
          host_frame_phase = p;
          write_phase_count++;
        end
      end else if (phase_dw[0][7:0] == FIS_DATA) begin
        check(phase_sectors >= 5'd1 && phase_sectors <= 5'd16, "Data FIS size");
        check(int'(phase_sectors) <= current_read.count, "Data FIS beyond its phase");
        current_read.count = current_read.count - int'(phase_sectors);
        read_slots_needed = read_slots_needed + int'(phase_sectors);
        check(phase_hold == (current_read.count != 0), "hold flag of a Data FIS");
      end else if (phase_dw[0][7:0] == FIS_DMA_ACTIVATE) begin
        check(phase_ndw == 3'd1 && phase_sectors == '0 && !phase_hold, "DMA Activate frame");
        check(write_data_fises + write_phase_count > write_activates, "DMA Activate for no Data FIS");
        write_activates++;
      end else begin
        check(1'b0, "unknown data phase frame");
      end
    end else if (host_frame_busy && cycle >= host_frame_due && read_slots_taken >= read_slots_needed) begin
      host_frame_busy = 1'b0;
      phase_done_valid <= 1'b1;
      phase_done_good <= 1'b1;
      if (host_frame_setup_write) begin
        write_phases.push_back(host_frame_phase);
      end
    end
  end

  // read data leaves through the transmit slots
  always @(posedge clk) begin
    host_tx_slot_ready <= (read_expect_tag.size() != 0) && ($urandom_range(0, 3) != 0);
    if (rst_n && host_tx_slot_valid && host_tx_slot_ready) begin
      int t;
      int o;
      check(read_expect_tag.size() != 0, "read slot with no Data FIS");
      t = read_expect_tag.pop_front();
      o = read_expect_offset.pop_front();
      read_slots_taken++;
      check(slot_used[host_tx_slot], "read slot not allocated");
      check(slot_mem[host_tx_slot] == host[t].token[o],
            $sformatf("tag %0d sector %0d read %h, want %h from slot %0d (lba %0d)", t, o, slot_mem[host_tx_slot],
                      host[t].token[o], host_tx_slot, host[t].lba + o));
    end
  end

  // the port's receive slot queue, 16 deep, emptied at the end of each Data FIS
  logic [6:0] host_rx_queue [$];

  always @(posedge clk) begin
    host_rx_slot_ready <= (host_rx_queue.size() < 15) && ($urandom_range(0, 3) != 0);
    if (rst_n && host_rx_slot_valid && host_rx_slot_ready) begin
      host_rx_queue.push_back(host_rx_slot);
    end
  end

  // write data arrives as Data FISes of up to 16 sectors
  initial begin
    forever begin
      phase_t p;
      @(negedge clk);
      if (write_phases.size() != 0) begin
        int done;
        p = write_phases.pop_front();
        done = 0;
        while (done < p.count) begin
          int n;
          n = $urandom_range(1, 16);
          if (n > p.count - done) begin
            n = p.count - done;
          end
          repeat ($urandom_range(1, 20)) @(negedge clk);
          data_msg_valid = 1'b1;
          data_msg_end = 1'b0;
          @(negedge clk);
          data_msg_valid = 1'b0;
          for (int i = 0; i < n; i++) begin
            logic [6:0] slot;
            while (host_rx_queue.size() == 0) begin
              @(negedge clk);
            end
            slot = host_rx_queue.pop_front();
            check(slot_used[slot], "write slot not allocated");
            slot_mem[slot] = host[p.tag].token[p.offset + done + i];
            @(negedge clk);
          end
          // a sector lasts about 590 clk cycles on the lane, far longer than the slot pushes
          repeat ($urandom_range(60, 120)) @(negedge clk);
          host_rx_queue.delete();
          data_msg_valid = 1'b1;
          data_msg_end = 1'b1;
          data_msg_good = 1'b1;
          data_msg_sectors = 5'(n);
          @(negedge clk);
          data_msg_valid = 1'b0;
          done = done + n;
          write_data_fises++;
        end
      end
    end
  end

  // ==========================================================================
  // DRIVE MODEL
  // ==========================================================================
  typedef struct {
    int     member;
    int     tag;
    bit     write;
    longint lba;
    int     count;
  } member_cmd_t;

  // Every drive port reset and member reset bumps a generation, and a command of an
  // older generation stops where it is, as the drive and the port would drop it.
  int  drive_generation = 0;
  int  member_generation [5] = '{0, 0, 0, 0, 0};

  function automatic bit stale(input int generation, input int member_gen, input int member);
    return (generation != drive_generation) || (member_gen != member_generation[member]);
  endfunction

  typedef struct {
    member_cmd_t cmd;
    int          due;
    int          generation;
    int          member_gen;
  } acceptance_t;

  member_cmd_t drive_queue [$];
  acceptance_t accept_queue [$];        // taken by the drive, Register D2H not yet sent
  bit          drive_tag_busy [5][12];
  int          member_commands = 0;
  int          member_command_count [5] = '{0, 0, 0, 0, 0};
  int          early_writes = 0;        // data writes sent while their row's parity jobs ran
  bit          traffic_done = 1'b0;
  bit          lane_busy = 1'b0;
  bit          lane_bad = 1'b0;
  bit          fw_on_lane = 1'b0;       // a firmware frame holds the lane
  int          bad_command_frames = 0;  // command frames still to be reported bad
  member_cmd_t bad_frames [$];
  int          resent_commands = 0;
  int          reissue_member = -1;     // a write of this member and LBA is watched for
  longint      reissue_lba;
  bit          reissue_seen = 1'b0;
  int          lane_due;
  bit          lane_is_data;
  int          lane_data_member;
  int          lane_data_sectors;
  int          data_waiting_member = -1;
  int          data_slots_left = 0;
  member_cmd_t data_waiting_cmd;
  bit          data_arrived = 1'b0;

  always @(posedge clk) begin
    drive_tx_req_ready <= !lane_busy && !fw_on_lane && ($urandom_range(0, 2) != 0)
                        && !(drive_tx_req_valid && drive_tx_req_ready) && !drive_reset;
    drive_tx_done_valid <= 1'b0;
    if (drive_reset) begin
      lane_busy = 1'b0;
      data_slots_left = 0;
    end else if (rst_n && drive_tx_req_valid && drive_tx_req_ready && !lane_busy) begin
      lane_busy = 1'b1;
      lane_bad = 1'b0;
      lane_due = cycle + $urandom_range(3, 30);
      lane_is_data = 1'b0;
      if (drive_tx_req_dw[0][7:0] == FIS_REG_H2D) begin
        member_cmd_t c;
        c.member = int'(drive_tx_req_dw[0][11:8]);
        c.tag = int'(drive_tx_req_dw[3][7:3]);
        c.write = (drive_tx_req_dw[0][23:16] == CMD_WRITE_FPDMA);
        c.lba = longint'({drive_tx_req_dw[2][23:0], drive_tx_req_dw[1][23:0]});
        c.count = int'(drive_tx_req_dw[0][31:24]);
        check(drive_tx_req_dw[0][15], "member command without the C bit");
        check(c.member < int'(cfg_member_count), "member command to an absent member");
        check(!cfg_failed_members[c.member], "member command to a failed member");
        check(c.tag < 12, "member tag range");
        check(c.count >= 1 && c.count <= 8, "member command size");
        check(!drive_tag_busy[c.member][c.tag], $sformatf("member %0d tag %0d reused while busy", c.member, c.tag));
        check(c.lba % 8 + c.count <= 8, "member command crosses a chunk");
        member_commands++;
        member_command_count[c.member]++;
        for (int i = 0; i < bad_frames.size(); i++) begin
          if (bad_frames[i].member == c.member && bad_frames[i].tag == c.tag && bad_frames[i].lba == c.lba
              && bad_frames[i].write == c.write) begin
            resent_commands++;
            bad_frames.delete(i);
            break;
          end
        end
        if (c.member == reissue_member && c.write && c.lba == reissue_lba) begin
          reissue_seen = 1'b1;
        end

        // A frame with bad status never reached the drive. A good one is accepted with a
        // Register D2H after a short delay, now and then a longer one.
        if (bad_command_frames > 0) begin
          bad_command_frames--;
          lane_bad = 1'b1;
          bad_frames.push_back(c);
        end else begin
          drive_tag_busy[c.member][c.tag] = 1'b1;
          accept_queue.push_back('{c, lane_due + (($urandom_range(0, 7) == 0) ? $urandom_range(60, 400)
                                                                           : $urandom_range(4, 60)),
                                   drive_generation, member_generation[c.member]});
        end

        // data writes may go out while their row's parity jobs run, the parity write not
        if (c.write) begin
          bit     parity_running;
          longint row;
          row = c.lba / 8;
          parity_running = 1'b0;
          foreach (xor_pending[i]) begin
            parity_running = parity_running || (entry_row[xor_pending[i].id] == row);
          end
          if (parity_running) begin
            check(c.member != int'(cfg_member_count) - 1 - int'(row % longint'(cfg_member_count)),
                  "parity write before its parity jobs ended");
            early_writes++;
          end
        end
      end else if (drive_tx_req_dw[0][7:0] == FIS_DATA) begin
        check(int'(drive_tx_req_dw[0][11:8]) == data_waiting_member, "write data for a member that did not ask");
        check(int'(drive_tx_req_sectors) == data_waiting_cmd.count, "write Data FIS size");
        lane_is_data = 1'b1;
        data_slots_left = int'(drive_tx_req_sectors);
      end
    end else if (lane_busy && cycle >= lane_due && data_slots_left == 0) begin
      lane_busy = 1'b0;
      drive_tx_done_valid <= 1'b1;
      drive_tx_done_good <= !lane_bad;
      if (lane_is_data) begin
        data_arrived = 1'b1;
      end
    end
  end

  // write data slots, which may be queued ahead of their Data FIS
  int         data_slot_index = 0;
  logic [6:0] tx_slot_fifo [$];

  always @(posedge clk) begin
    drive_tx_slot_ready <= ($urandom_range(0, 2) != 0) && (tx_slot_fifo.size() < 8) && !drive_reset;
    if (drive_reset) begin
      tx_slot_fifo.delete();
    end else if (rst_n && drive_tx_slot_valid && drive_tx_slot_ready) begin
      check(slot_used[drive_tx_slot], "member write slot not allocated");
      tx_slot_fifo.push_back(drive_tx_slot);
    end
    if (!drive_reset && data_slots_left != 0 && tx_slot_fifo.size() != 0) begin
      logic [6:0] slot;
      slot = tx_slot_fifo.pop_front();
      media[data_waiting_cmd.member][data_waiting_cmd.lba + data_slot_index] = slot_mem[slot];
      data_slot_index++;
      data_slots_left--;
    end
  end

  int  error_budget = 0;        // member reads answered with ERR
  int  lose_budget = 0;         // member commands never answered before a member reset
  int  late_budget = 0;         // lost commands answered late, before the reset
  int  member_errors = 0;
  int  hold_member = -1;        // commands of this member stay queued
  int  ncq_member = -1;         // member whose drive reports an NCQ error next
  member_cmd_t ncq_dropped [$];
  int  lost_commands = 0;
  int  late_answers = 0;
  member_cmd_t lost [$];
  member_cmd_t aborted_cmds [$];   // aborted by firmware, still answered by the drive
  bit  drive_paused = 1'b0;     // queued commands are not started
  bit  drive_working = 1'b0;    // a queued command is being answered
  bit  d2h_hold [5] = '{0, 0, 0, 0, 0};   // Register D2Hs of these members are held back

  // RECEIVE LANE
  // One frame at a time, and a read Data FIS holds the lane from its start to its end. A
  // message of a command that a reset has dropped is never delivered, as the port's
  // receive lane is reset with it.
  bit message_lane_busy = 1'b0;

  task automatic lock_messages();
    while (message_lane_busy) begin
      @(negedge clk);
    end
    message_lane_busy = 1'b1;
  endtask

  task automatic send_message(input logic [1:0] kind, input logic [6:0][31:0] dw, input logic good,
                              input logic [4:0] sectors, input int generation, input int member_gen,
                              input int member);
    @(negedge clk);
    if (stale(generation, member_gen, member) || drive_reset) begin
      return;
    end
    drive_rx_msg_valid = 1'b1;
    drive_rx_msg_kind = kind;
    drive_rx_msg_dw = dw;
    drive_rx_msg_good = good;
    drive_rx_msg_sectors = sectors;
    @(posedge clk);
    while (!drive_rx_msg_ready && !drive_reset) begin
      @(posedge clk);
    end
    @(negedge clk);
    drive_rx_msg_valid = 1'b0;
  endtask

  task automatic post_message(input logic [1:0] kind, input logic [6:0][31:0] dw, input logic good,
                              input logic [4:0] sectors, input int generation, input int member_gen,
                              input int member);
    lock_messages();
    send_message(kind, dw, good, sectors, generation, member_gen, member);
    message_lane_busy = 1'b0;
  endtask

  // REGISTER D2H
  // The drive accepts each command with a Register D2H once its delay has passed, and only
  // then answers it.
  initial begin
    forever begin
      int pick;
      @(negedge clk);
      pick = -1;
      for (int i = 0; i < accept_queue.size() && pick < 0; i++) begin
        if (accept_queue[i].due <= cycle && !d2h_hold[accept_queue[i].cmd.member]) begin
          pick = i;
        end
      end
      if (pick >= 0 && !drive_reset) begin
        acceptance_t      a;
        logic [6:0][31:0] dw;
        a = accept_queue[pick];
        accept_queue.delete(pick);
        dw = '0;
        dw[0] = {8'h00, 8'h40, 4'h0, 4'(a.cmd.member), FIS_REG_D2H};
        post_message(MSG_FIS, dw, 1'b1, 5'd0, a.generation, a.member_gen, a.cmd.member);
        if (!stale(a.generation, a.member_gen, a.cmd.member)) begin
          drive_queue.push_back(a.cmd);
        end
      end
    end
  end

  task automatic run_command(input member_cmd_t c, input bit late, input int generation, input int member_gen,
                             input bit keep_tag = 1'b0);
    logic [6:0][31:0] dw;
    bit fail;
    bit activate;
    if (stale(generation, member_gen, c.member)) begin
      return;
    end
    fail = 1'b0;
    // a write DMA Setup without auto-activate waits for the member's DMA Activate
    activate = c.write && ($urandom_range(0, 1) == 0);
    dw = '0;
    dw[0] = {16'd0, c.write && !activate, 1'b0, !c.write, 1'b0, 4'(c.member), FIS_DMA_SETUP};
    dw[1] = 32'(c.tag);
    dw[5] = 32'(c.count * 512);
    post_message(MSG_FIS, dw, 1'b1, 5'd0, generation, member_gen, c.member);
    if (stale(generation, member_gen, c.member)) begin
      return;
    end
    // a Data FIS before the DMA Activate fails as write data that no member asked for
    if (activate) begin
      repeat ($urandom_range(20, 300)) @(negedge clk);
      dw = '0;
      dw[0] = {20'd0, 4'(c.member), FIS_DMA_ACTIVATE};
      post_message(MSG_FIS, dw, 1'b1, 5'd0, generation, member_gen, c.member);
      if (stale(generation, member_gen, c.member)) begin
        return;
      end
    end
    if (!c.write) begin
      int got;
      bit dropped;
      dw = '0;
      dw[0] = {20'd0, 4'(c.member), FIS_DATA};
      lock_messages();
      send_message(MSG_DATA_START, dw, 1'b1, 5'd0, generation, member_gen, c.member);
      got = 0;
      dropped = 1'b0;
      for (int i = 0; i < c.count && !dropped; i++) begin
        int waited;
        waited = 0;
        drive_rx_slot_ready = 1'b0;
        while (!drive_rx_slot_valid && waited < 200) begin
          @(negedge clk);
          waited++;
        end
        dropped = stale(generation, member_gen, c.member);
        // a sector that finds no slot is dropped by the port
        if (!dropped && drive_rx_slot_valid) begin
          drive_rx_slot_ready = 1'b1;
          check(!late, "slot given for a late frame of a timed-out command");
          if (drive_rx_slot != SLOT_DISCARD) begin
            check(slot_used[drive_rx_slot], "member read slot not allocated");
            slot_mem[drive_rx_slot] = media_at(c.member, c.lba + i);
          end
          got++;
          @(negedge clk);
          drive_rx_slot_ready = 1'b0;
        end
      end
      if (!dropped) begin
        send_message(MSG_DATA_END, dw, got == c.count, 5'(got), generation, member_gen, c.member);
      end
      message_lane_busy = 1'b0;
      if (dropped) begin
        return;
      end
      if (error_budget > 0 && $urandom_range(0, 30) == 0 && !late) begin
        error_budget--;
        member_errors++;
        fail = 1'b1;
      end
    end else if (!late) begin
      int waited;
      data_waiting_member = c.member;
      data_waiting_cmd = c;
      data_slot_index = 0;
      data_arrived = 1'b0;
      waited = 0;
      // An NCQ error that fails the member aborts the rest of its queue, so the write
      // data that the chip will never send is not waited for.
      while (!data_arrived && !stale(generation, member_gen, c.member) && !cfg_failed_members[c.member]) begin
        @(negedge clk);
      end
      data_waiting_member = -1;
      if (!data_arrived && cfg_failed_members[c.member]) begin
        drive_tag_busy[c.member][c.tag] = 1'b0;
        return;
      end
      if (stale(generation, member_gen, c.member)) begin
        return;
      end
    end
    if (stale(generation, member_gen, c.member)) begin
      return;
    end
    dw = '0;
    dw[0] = {8'h00, fail ? 8'h41 : 8'h40, 4'h4, 4'(c.member), FIS_SET_DEVICE_BITS};
    dw[1] = 32'(1) << c.tag;
    if (!keep_tag) begin
      drive_tag_busy[c.member][c.tag] = 1'b0;
    end
    post_message(MSG_FIS, dw, 1'b1, 5'd0, generation, member_gen, c.member);
  endtask

  // NCQ ERROR
  // The drive drops its whole queue, the commands that it has not yet accepted included,
  // and reports the error in a Register D2H.
  task automatic ncq_error(input int m);
    logic [6:0][31:0] dw;
    for (int i = drive_queue.size() - 1; i >= 0; i--) begin
      if (drive_queue[i].member == m) begin
        ncq_dropped.push_back(drive_queue[i]);
        drive_tag_busy[m][drive_queue[i].tag] = 1'b0;
        drive_queue.delete(i);
      end
    end
    for (int i = accept_queue.size() - 1; i >= 0; i--) begin
      if (accept_queue[i].cmd.member == m) begin
        ncq_dropped.push_back(accept_queue[i].cmd);
        drive_tag_busy[m][accept_queue[i].cmd.tag] = 1'b0;
        accept_queue.delete(i);
      end
    end
    for (int i = aborted_cmds.size() - 1; i >= 0; i--) begin
      if (aborted_cmds[i].member == m) begin
        drive_tag_busy[m][aborted_cmds[i].tag] = 1'b0;
        aborted_cmds.delete(i);
      end
    end
    dw = '0;
    dw[0] = {8'h04, 8'h51, 4'h4, 4'(m), FIS_REG_D2H};
    post_message(MSG_FIS, dw, 1'b1, 5'd0, drive_generation, member_generation[m], m);
  endtask

  initial begin
    forever begin
      @(negedge clk);
      if (ncq_member >= 0 && !drive_reset) begin
        ncq_error(ncq_member);
        ncq_member = -1;
      end else if (lost.size() != 0 && late_budget > 0 && $urandom_range(0, 200) == 0 && !drive_reset
          && (dut.tag_state[lost[0].member * 12 + lost[0].tag] == dut.T_RESERVED
           || dut.tag_state[lost[0].member * 12 + lost[0].tag] == dut.T_WAIT_RESET)) begin
        member_cmd_t c;
        c = lost.pop_front();
        late_budget--;
        late_answers++;
        run_command(c, 1'b1, drive_generation, member_generation[c.member], 1'b1);
      end else if (aborted_cmds.size() != 0 && $urandom_range(0, 100) == 0 && !drive_reset) begin
        // the drive answers a command that firmware has aborted, and the chip drops it
        member_cmd_t c;
        c = aborted_cmds.pop_front();
        run_command(c, 1'b1, drive_generation, member_generation[c.member]);
      end else if (drive_queue.size() != 0 && !drive_reset && !drive_paused && $urandom_range(0, 3) == 0) begin
        member_cmd_t c;
        int pick;
        pick = $urandom_range(0, drive_queue.size() - 1);
        c = drive_queue[pick];
        if (c.member == hold_member) begin
          // the command stays queued
        end else if (lose_budget > 0 && c.member == 1 && $urandom_range(0, 15) == 0) begin
          // only member 1 loses commands, so at most one member can end up failed
          drive_queue.delete(pick);
          lose_budget--;
          lost_commands++;
          lost.push_back(c);
        end else begin
          int generation;
          int member_gen;
          drive_queue.delete(pick);
          generation = drive_generation;
          member_gen = member_generation[c.member];
          drive_working = 1'b1;
          repeat ($urandom_range(0, 30)) @(negedge clk);
          run_command(c, 1'b0, generation, member_gen);
          drive_working = 1'b0;
        end
      end
    end
  end

  // firmware side: failed members, member resets and aborts
  int timeouts_reported = 0;

  always @(posedge clk) begin
    if (rst_n && hw_failed_set != 0) begin
      cfg_failed_members <= cfg_failed_members | hw_failed_set;
    end
    if (rst_n && member_timeout_set != 0) begin
      check(cfg_timeout != 0, "timeout reported with the timeout off");
      timeouts_reported++;
    end
  end

  task automatic drive_port_reset();
    @(negedge clk);
    drive_reset = 1'b1;
    drive_generation++;
    drive_queue.delete();
    accept_queue.delete();
    lost.delete();
    aborted_cmds.delete();
    for (int m = 0; m < 5; m++) begin
      for (int t = 0; t < 12; t++) begin
        drive_tag_busy[m][t] = 1'b0;
      end
    end
    repeat (20) @(negedge clk);
    drive_reset = 1'b0;
  endtask

  // the drive's side of a member reset
  task automatic drive_member_reset(input int m);
    member_generation[m]++;
    for (int i = accept_queue.size() - 1; i >= 0; i--) begin
      if (accept_queue[i].cmd.member == m) begin
        accept_queue.delete(i);
      end
    end
    for (int i = drive_queue.size() - 1; i >= 0; i--) begin
      if (drive_queue[i].member == m) begin
        drive_queue.delete(i);
      end
    end
    for (int i = lost.size() - 1; i >= 0; i--) begin
      if (lost[i].member == m) begin
        lost.delete(i);
      end
    end
    for (int i = aborted_cmds.size() - 1; i >= 0; i--) begin
      if (aborted_cmds[i].member == m) begin
        aborted_cmds.delete(i);
      end
    end
    for (int t = 0; t < 12; t++) begin
      drive_tag_busy[m][t] = 1'b0;
    end
  endtask

  task automatic reset_done(input int m);
    member_reset_done_valid = 1'b1;
    member_reset_done_mask = 5'(1 << m);
    @(negedge clk);
    member_reset_done_valid = 1'b0;
  endtask

  // a member reset that the chip does not see, then MEMBER_RESET_DONE
  task automatic member_reset(input int m);
    @(negedge clk);
    drive_member_reset(m);
    reset_done(m);
  endtask

  task automatic abort_one();
    if (drive_queue.size() != 0) begin
      member_cmd_t c;
      int pick;
      pick = $urandom_range(0, drive_queue.size() - 1);
      c = drive_queue[pick];
      drive_queue.delete(pick);
      aborted_cmds.push_back(c);
      @(negedge clk);
      member_abort_valid = 1'b1;
      member_abort_member = 3'(c.member);
      member_abort_tag = 4'(c.tag);
      @(negedge clk);
      member_abort_valid = 1'b0;
    end
  endtask

  // ==========================================================================
  // FIRMWARE FRAMES
  // ==========================================================================
  // A firmware frame waits as the port's transmit builder makes it wait, for a frame that
  // the dispatcher has requested or picked and for the lane. A reset frame is reported
  // once the frame has the lane, and the member's drive resets with it.
  bit fw_traffic = 1'b0;
  int fw_frames = 0;
  int fw_frames_behind = 0;      // found a frame picked or requested

  task automatic fw_request();
    @(negedge clk);
    drive_fw_busy = 1'b1;
  endtask

  task automatic fw_send(input int reset_member, input int length);
    bit behind;
    behind = 1'b0;
    while (drive_tx_req_valid || drive_tx_req_coming || lane_busy || drive_reset) begin
      behind = behind || drive_tx_req_valid || drive_tx_req_coming;
      @(negedge clk);
    end
    fw_on_lane = 1'b1;
    fw_frames++;
    fw_frames_behind += int'(behind);
    if (reset_member >= 0) begin
      drive_reset_frame_valid = 1'b1;
      drive_reset_frame_member = 3'(reset_member);
      drive_member_reset(reset_member);
      @(negedge clk);
      drive_reset_frame_valid = 1'b0;
    end
    repeat (length) @(negedge clk);
    fw_on_lane = 1'b0;
    drive_fw_busy = 1'b0;
  endtask

  // Now and then a frame to the port multiplier, a few of them as long as a firmware
  // Data FIS
  initial begin
    forever begin
      @(negedge clk);
      if (fw_traffic && $urandom_range(0, 1499) == 0) begin
        fw_request();
        fw_send(-1, ($urandom_range(0, 3) == 0) ? $urandom_range(500, 2000) : $urandom_range(10, 200));
      end
    end
  end

  // ==========================================================================
  // DRIVE PORT RULES
  // ==========================================================================
  // A member is busy from the port taking its command FIS until the bench hands over a
  // Register D2H from it, a bad status of that frame, MEMBER_RESET_DONE or a drive port
  // reset. From firmware's reset frame to a member until MEMBER_RESET_DONE it takes no
  // command FIS and no write Data FIS. The dispatcher sees each of these a cycle or more
  // after the bench, so the model is never stricter than the rule.
  bit     member_busy [5] = '{0, 0, 0, 0, 0};
  bit     member_in_reset [5] = '{0, 0, 0, 0, 0};
  int     last_frame_member = 0;
  bit     last_frame_command = 1'b0;
  bit     request_q = 1'b0;
  bit     coming_q = 1'b0;
  bit     enable_q = 1'b0;
  bit     port_reset_q = 1'b0;
  bit     fw_busy_q = 1'b0;
  int     d2h_disabled = 0;             // D2Hs handed over with the port disabled

  // Idle cycles of a due write Data FIS, from the member's DMA Setup with auto-activate or
  // its DMA Activate to the port taking the Data FIS. In an idle cycle no frame is on the
  // lane, requested or picked, and the port is open with no firmware frame, so the Data FIS
  // or a command that may go ahead of it has lost the cycle. The limit is the forwarding
  // latency, 100 lclk cycles of 20 ns, that is 230 clk cycles of 8.695 ns.
  localparam int DATA_IDLE_LIMIT = 230;
  int     data_due_since [5] = '{-1, -1, -1, -1, -1};
  int     data_idle [5] = '{0, 0, 0, 0, 0};
  int     data_idle_max = 0;
  bit     data_wait_watch = 1'b0;
  int     data_watched = 0;           // Data FISes taken while a case watches
  int     data_watched_max = 0;

  always @(posedge clk) begin
    logic [7:0] fis_type;
    int         m;
    if (!rst_n || drive_reset) begin
      for (int i = 0; i < 5; i++) begin
        member_busy[i] = 1'b0;
        data_due_since[i] = -1;
      end
    end else begin
      fis_type = drive_rx_msg_dw[0][7:0];
      m = int'(drive_rx_msg_dw[0][11:8]);
      if (drive_rx_msg_valid && drive_rx_msg_ready && drive_rx_msg_kind == MSG_FIS && drive_rx_msg_good
          && m < 5) begin
        if (fis_type == FIS_REG_D2H) begin
          member_busy[m] = 1'b0;
          d2h_disabled += int'(!drive_enable);
        end
        if ((fis_type == FIS_DMA_SETUP && !drive_rx_msg_dw[0][13] && drive_rx_msg_dw[0][15])
            || fis_type == FIS_DMA_ACTIVATE) begin
          data_due_since[m] = cycle;
          data_idle[m] = 0;
        end
      end
      if (drive_tx_done_valid && !drive_tx_done_good && last_frame_command) begin
        member_busy[last_frame_member] = 1'b0;
      end
      for (int i = 0; i < 5; i++) begin
        if (member_reset_done_valid && member_reset_done_mask[i]) begin
          member_busy[i] = 1'b0;
          member_in_reset[i] = 1'b0;
        end
      end
      if (drive_reset_frame_valid) begin
        member_in_reset[drive_reset_frame_member] = 1'b1;
      end

      if (drive_tx_req_valid && drive_tx_req_ready) begin
        m = int'(drive_tx_req_dw[0][11:8]);
        last_frame_member = m;
        last_frame_command = (drive_tx_req_dw[0][7:0] == FIS_REG_H2D);
        if (last_frame_command) begin
          check(!member_busy[m], $sformatf("command FIS to member %0d before the Register D2H of its last one", m));
          check(!member_in_reset[m],
                $sformatf("command FIS to member %0d between its reset frame and MEMBER_RESET_DONE", m));
          member_busy[m] = 1'b1;
        end else begin
          check(!member_in_reset[m], $sformatf("write Data FIS to member %0d after its reset frame", m));
          if (data_due_since[m] >= 0) begin
            data_idle_max = (data_idle[m] > data_idle_max) ? data_idle[m] : data_idle_max;
            check(data_idle[m] <= DATA_IDLE_LIMIT,
                  $sformatf("write Data FIS to member %0d started %0d clk cycles after it was due, %0d of them with the lane idle",
                            m, cycle - data_due_since[m], data_idle[m]));
            if (data_wait_watch) begin
              data_watched++;
              data_watched_max = (data_idle[m] > data_watched_max) ? data_idle[m] : data_watched_max;
            end
          end
          data_due_since[m] = -1;
        end
      end

      // idle cycles of the due Data FISes
      if (!lane_busy && !fw_on_lane && !drive_fw_busy && !drive_tx_req_valid && !drive_tx_req_coming
          && drive_enable) begin
        for (int i = 0; i < 5; i++) begin
          if (data_due_since[i] >= 0) begin
            data_idle[i]++;
          end
        end
      end

      // A request rises only in a cycle after one with the port open, and a frame is
      // picked only in a cycle after one without a firmware frame.
      if (drive_tx_req_valid && !request_q) begin
        check(enable_q && !port_reset_q, "frame requested while the drive port was disabled");
      end
      if (drive_tx_req_coming && !coming_q) begin
        check(!fw_busy_q, "frame picked while a firmware frame waited");
      end
    end
    request_q <= drive_tx_req_valid;
    coming_q <= drive_tx_req_coming;
    enable_q <= drive_enable;
    port_reset_q <= drive_reset;
    fw_busy_q <= drive_fw_busy;
  end

  // ==========================================================================
  // CHECKS ON THE ARRAY
  // ==========================================================================
  task automatic check_rows(input int members, input longint first_lba, input longint last_lba);
    longint first_row;
    longint last_row;
    first_row = first_lba / 8 / (members - 1);
    last_row = last_lba / 8 / (members - 1);
    for (longint r = first_row; r <= last_row; r++) begin
      int p;
      p = (members - 1) - int'(r % members);
      for (int k = 0; k < 8; k++) begin
        logic [63:0] sum;
        sum = media_at(p, r * 8 + k);
        for (int d = 0; d < members - 1; d++) begin
          int m;
          longint lba;
          m = (p + 1 + d) % members;
          lba = (r * (members - 1) + d) * 8 + k;
          sum = sum ^ media_at(m, r * 8 + k);
          if (!cfg_failed_members[m]) begin
            check(media_at(m, r * 8 + k) == golden_at(lba), $sformatf("member %0d holds stale data of LBA %0d", m, lba));
          end
        end
        if (cfg_failed_members == 0) begin
          check(sum == 0, $sformatf("parity of row %0d offset %0d", r, k));
        end else begin
          // the failed member's chunk must rebuild to the acknowledged data
          for (int d = 0; d < members - 1; d++) begin
            int m;
            m = (p + 1 + d) % members;
            if (cfg_failed_members[m]) begin
              logic [63:0] rebuilt;
              rebuilt = media_at(p, r * 8 + k);
              for (int o = 0; o < members - 1; o++) begin
                if (o != d) begin
                  rebuilt = rebuilt ^ media_at((p + 1 + o) % members, r * 8 + k);
                end
              end
              check(rebuilt == golden_at((r * (members - 1) + d) * 8 + k),
                    $sformatf("rebuilt data of member %0d row %0d offset %0d", m, r, k));
            end
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // TEST SEQUENCE
  // ==========================================================================
  localparam int DIRECTED_LIMIT = 50000;

  task automatic wait_idle(input int limit = 400000, input string what = "commands did not finish");
    int waited;
    waited = 0;
    forever begin
      bit busy;
      busy = 1'b0;
      for (int t = 0; t < 32; t++) begin
        busy = busy || host[t].busy;
      end
      if (!busy || waited > limit) begin
        break;
      end
      @(negedge clk);
      waited++;
    end
    check(waited <= limit, what);
    repeat (50) @(negedge clk);
  endtask

  // first LBA of the chunk that a member holds in a row, -1 where it holds the parity
  function automatic longint chunk_on(input int member, input int members, input longint row);
    int p;
    p = (members - 1) - int'(row % members);
    for (int d = 0; d < members - 1; d++) begin
      if ((p + 1 + d) % members == member) begin
        return (row * (members - 1) + d) * 8;
      end
    end
    return -1;
  endfunction

  // a row from the given one on in which the member holds data
  function automatic longint data_row(input int member, input int members, input longint from);
    longint row;
    row = from;
    while (chunk_on(member, members, row) < 0) begin
      row++;
    end
    return row;
  endfunction

  function automatic int free_tag();
    int start;
    start = $urandom_range(0, 31);
    for (int i = 0; i < 32; i++) begin
      if (!host[(start + i) % 32].busy) begin
        return (start + i) % 32;
      end
    end
    return -1;
  endfunction

  bit writes_only = 1'b0;

  task automatic traffic(input int number, input longint span, input int max_count);
    for (int i = 0; i < number; i++) begin
      int tag;
      longint lba;
      int count;
      tag = free_tag();
      while (tag < 0) begin
        @(negedge clk);
        tag = free_tag();
      end
      lba = longint'($urandom_range(0, int'(span)));
      count = $urandom_range(1, max_count);
      issue(tag, lba, count, writes_only || 1'($urandom_range(0, 1)));
      repeat ($urandom_range(0, 40)) @(negedge clk);
    end
  endtask

  task automatic reset_array(input int members);
    cfg_member_count = 3'(members);
    golden.delete();
    for (int m = 0; m < 5; m++) begin
      media[m].delete();
    end
  endtask

  function automatic bit dut_has_reserved(input int m);
    for (int t = m * 12; t < m * 12 + 12; t++) begin
      if (dut.tag_state[t] == dut.T_RESERVED || dut.tag_state[t] == dut.T_WAIT_RESET) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic read_back(input longint first_lba, input longint last_lba);
    for (longint lba = first_lba; lba <= last_lba; lba += 64) begin
      int tag;
      tag = free_tag();
      while (tag < 0) begin
        @(negedge clk);
        tag = free_tag();
      end
      issue(tag, lba, 64, 1'b0);
    end
  endtask

  initial begin
    for (int i = 0; i < 128; i++) begin
      slot_mem[i] = '0;
      slot_used[i] = 1'b0;
    end
    for (int t = 0; t < 32; t++) begin
      host[t].busy = 1'b0;
    end
    for (int m = 0; m < 5; m++) begin
      for (int t = 0; t < 12; t++) begin
        drive_tag_busy[m][t] = 1'b0;
      end
    end
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // healthy arrays of three, four and five members, with firmware frames between
    fw_traffic = 1'b1;
    for (int members = 3; members <= 5; members++) begin
      cfg_member_count = 3'(members);
      golden.delete();
      for (int m = 0; m < 5; m++) begin
        media[m].delete();
      end
      traffic(60, 300, 40);
      traffic(20, 2000, 256);
      wait_idle();
      check_rows(members, 0, 2300);
      read_back(0, 2300);
      wait_idle();
    end
    fw_traffic = 1'b0;
    check(fw_frames_behind > 0, "no firmware frame waited for a frame of the dispatcher");

    // one failed member: degraded reads and writes
    cfg_member_count = 3'd4;
    golden.delete();
    for (int m = 0; m < 5; m++) begin
      media[m].delete();
    end
    traffic(40, 400, 40);
    wait_idle();
    cfg_failed_members = 5'b00100;
    traffic(60, 400, 40);
    wait_idle();
    read_back(0, 440);
    wait_idle();
    check_rows(4, 0, 440);
    cfg_failed_members = '0;

    // drive port resets in mid-traffic, some of them inside the parity jobs of a row
    reset_array(4);
    xor_stall = 3000;
    fork
      traffic(80, 600, 48);
      begin
        repeat (3) begin
          repeat ($urandom_range(2000, 8000)) @(negedge clk);
          drive_port_reset();
        end
      end
    join
    wait_idle();
    read_back(0, 650);
    wait_idle();
    check_rows(4, 0, 650);

    // firmware aborts of queued member commands
    reset_array(5);
    xor_stall = 3000;
    fork
      traffic(80, 600, 48);
      begin
        repeat (20) begin
          repeat ($urandom_range(200, 2000)) @(negedge clk);
          abort_one();
        end
      end
    join
    wait_idle();
    read_back(0, 650);
    wait_idle();
    check_rows(5, 0, 650);

    // a member read error fails the member, and the array goes on degraded
    xor_stall = 0;
    reset_array(4);
    traffic(30, 500, 40);
    wait_idle();
    error_budget = 1;
    traffic(80, 500, 40);
    wait_idle();
    error_budget = 0;
    read_back(0, 540);
    wait_idle();
    check(member_errors == 1 && cfg_failed_members != 0, "member error marks the member failed");
    check_rows(4, 0, 540);
    cfg_failed_members = '0;

    // an NCQ error fails its member at once, and the write that firmware then aborts
    // from the drive's log is not issued to that member again
    reset_array(4);
    traffic(20, 500, 40);
    wait_idle();
    begin
      int m;
      int p;
      longint member_lba;
      longint row;
      int tag;
      int errors_before;
      bit queued;
      locate(64'd200, 4, m, member_lba, p, row);
      hold_member = m;
      errors_before = commands_err;
      tag = free_tag();
      issue(tag, 192, 24, 1'b1);
      queued = 1'b0;
      for (int waited = 0; waited < 20000 && !queued; waited++) begin
        @(negedge clk);
        foreach (drive_queue[i]) begin
          queued = queued || (drive_queue[i].member == m && drive_queue[i].write);
        end
      end
      check(queued, "full-stripe write reached the held member");
      ncq_dropped.delete();
      ncq_member = m;
      while (ncq_member >= 0) begin
        @(negedge clk);
      end
      hold_member = -1;
      repeat (4) @(negedge clk);
      check(cfg_failed_members[m], "NCQ error marks the member failed at once");
      foreach (ncq_dropped[i]) begin
        @(negedge clk);
        member_abort_valid = 1'b1;
        member_abort_member = 3'(m);
        member_abort_tag = 4'(ncq_dropped[i].tag);
        @(negedge clk);
        member_abort_valid = 1'b0;
      end
      wait_idle();
      check(commands_err == errors_before, "write beside an NCQ error ended in error");
    end
    read_back(0, 540);
    wait_idle();
    check_rows(4, 0, 540);
    cfg_failed_members = '0;

    // timeouts, late frames of timed-out commands, and member resets by firmware
    reset_array(3);
    cfg_timeout = 16'd8;
    lose_budget = 4;
    xor_stall = 12000;
    late_budget = 2;
    traffic_done = 1'b0;
    // A write can time out late while its parity jobs are held, so the member resets go
    // on for as long as the traffic does.
    fork
      begin
        traffic(80, 400, 32);
        traffic_done = 1'b1;
      end
      begin
        while (!traffic_done) begin
          repeat (12000) @(negedge clk);
          for (int m = 0; m < 3; m++) begin
            if (dut_has_reserved(m)) begin
              member_reset(m);
            end
          end
        end
      end
    join
    wait_idle();
    for (int m = 0; m < 3; m++) begin
      if (dut_has_reserved(m)) begin
        member_reset(m);
      end
    end
    wait_idle();
    read_back(0, 420);
    wait_idle();
    xor_stall = 0;
    check(lost_commands > 0, "member commands timed out");
    check(timeouts_reported > 0, "timed-out commands reported");
    check_rows(3, 0, 420);
    cfg_timeout = '0;
    lose_budget = 0;
    late_budget = 0;

    check(xor_jobs > 0, "XOR jobs ran");
    check(early_writes > 0, "data writes went out while their row's parity jobs ran");
    check(commands_err == 0, "commands ended in error");

    // two failed members lose the array: writes and rebuilding reads end in error
    reset_array(4);
    cfg_failed_members = 5'b00011;
    writes_only = 1'b1;
    begin
      int errors_before;
      int done_before;
      int issued_before;
      errors_before = commands_err;
      done_before = commands_done;
      issued_before = member_commands;
      traffic(20, 200, 16);
      wait_idle();
      check(commands_err - errors_before == 20 && commands_done - done_before == 20,
            "two failed members end every write in error");
      check(member_commands == issued_before, "no member command with two members failed");
    end
    writes_only = 1'b0;
    cfg_failed_members = '0;

    // commands that reach beyond the last row end in error and run no row operation
    begin
      int errors_before;
      int done_before;
      int issued_before;
      int phases_before;
      errors_before = commands_err;
      done_before = commands_done;
      issued_before = member_commands;
      phases_before = read_phases + write_phase_count;
      reset_array(3);
      issue(free_tag(), (longint'(1) << 36) - 8, 16, 1'b0);
      issue(free_tag(), (longint'(1) << 36) + 100, 8, 1'b0);
      issue(free_tag(), (longint'(1) << 36) - 20, 40, 1'b1);
      wait_idle();
      reset_array(4);
      issue(free_tag(), 3 * (longint'(1) << 35) - 4, 8, 1'b0);
      wait_idle();
      check(commands_err - errors_before == 4 && commands_done - done_before == 4,
            "commands beyond the last row end in error");
      check(member_commands == issued_before && read_phases + write_phase_count == phases_before,
            "a command beyond the last row runs no row operation");
    end

    // A member whose Register D2H is held back gets no further command, while reads of
    // the other members go on and so does a write that was issued before. The member's
    // next command may not go ahead of that write's Data FISes, so each starts promptly.
    reset_array(4);
    begin
      int m;
      int k;
      int first;
      int others;
      int waited;
      int write_tag;
      longint row;
      m = 1;
      d2h_hold[m] = 1'b1;
      data_wait_watch = 1'b1;
      data_watched = 0;
      data_watched_max = 0;
      first = member_command_count[m];
      others = member_command_count.sum() - first;

      // a write whose data and parity lie on other members, then two reads of the member
      row = 20;
      while (3 - int'(row % 4) == m) begin
        row++;
      end
      k = 0;
      while (k == m || k == 3 - int'(row % 4)) begin
        k++;
      end
      write_tag = free_tag();
      issue(write_tag, chunk_on(k, 4, row), 8, 1'b1);
      row = data_row(m, 4, 0);
      issue(free_tag(), chunk_on(m, 4, row), 8, 1'b0);
      waited = 0;
      while (member_command_count[m] == first && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      issue(free_tag(), chunk_on(m, 4, data_row(m, 4, row + 1)), 8, 1'b0);
      for (int i = 0; i < 4; i++) begin
        if (i != m) begin
          issue(free_tag(), chunk_on(i, 4, data_row(i, 4, 10 + i)), 8, 1'b0);
        end
      end

      // three reads and the write's two reads and two writes
      waited = 0;
      while ((host[write_tag].busy || member_command_count.sum() - first - 1 < others + 7) && waited < 6000) begin
        @(negedge clk);
        waited++;
      end
      check(!host[write_tag].busy, $sformatf("write beside busy member %0d did not finish", m));
      check(member_command_count[m] == first + 1, $sformatf("member %0d got a command while busy", m));
      check(member_command_count.sum() - first - 1 >= others + 7,
            $sformatf("other members' commands did not go while member %0d was busy", m));
      check(data_watched >= 2, $sformatf("%0d write Data FISes went while member %0d was busy", data_watched, m));
      $display("Data FIS beside a busy member idled at most %0d clk cycles", data_watched_max);
      d2h_hold[m] = 1'b0;
      wait_idle(DIRECTED_LIMIT);
      data_wait_watch = 1'b0;
      check_rows(4, 0, 32 * 20);
    end

    // A D2H that comes while the drive port is disabled clears the member's BSY, so its
    // next command goes as soon as the port is enabled again.
    begin
      int m;
      int first;
      int d2h_before;
      int waited;
      longint row;
      m = 2;
      drive_paused = 1'b1;
      d2h_hold[m] = 1'b1;
      first = member_command_count[m];
      row = data_row(m, 4, 20);
      issue(free_tag(), chunk_on(m, 4, row), 8, 1'b0);
      issue(free_tag(), chunk_on(m, 4, data_row(m, 4, row + 1)), 8, 1'b0);
      waited = 0;
      while (member_command_count[m] == first && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      repeat (300) @(negedge clk);
      drive_enable = 1'b0;
      d2h_before = d2h_disabled;
      d2h_hold[m] = 1'b0;
      waited = 0;
      while (d2h_disabled == d2h_before && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      check(d2h_disabled > d2h_before, "no Register D2H handed over with the drive port disabled");
      repeat (50) @(negedge clk);
      drive_enable = 1'b1;
      waited = 0;
      while (member_command_count[m] < first + 2 && waited < 1000) begin
        @(negedge clk);
        waited++;
      end
      check(member_command_count[m] == first + 2,
            $sformatf("member %0d got no command after its Register D2H came with the drive port disabled", m));
      drive_paused = 1'b0;
      wait_idle(DIRECTED_LIMIT);
    end

    // A command frame with bad status never reached the drive, so the command goes again
    // without a D2H, here twice.
    begin
      int resent;
      int waited;
      resent = resent_commands;
      bad_command_frames = 2;
      issue(free_tag(), chunk_on(0, 4, data_row(0, 4, 30)), 8, 1'b0);
      waited = 0;
      while (resent_commands < resent + 2 && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      check(resent_commands == resent + 2, "command not sent again after bad status of its frame");
      wait_idle(DIRECTED_LIMIT);
    end

    // After firmware's reset frame to a member with a read on the drive, the member gets
    // no command until MEMBER_RESET_DONE, its signature notwithstanding. Then the held
    // read goes and the one that the reset ended runs again.
    reset_array(4);
    begin
      int m;
      int first;
      int waited;
      int errors_before;
      logic [6:0][31:0] dw;
      m = 3;
      errors_before = commands_err;
      hold_member = m;
      issue(free_tag(), chunk_on(m, 4, data_row(m, 4, 4)), 8, 1'b0);
      waited = 0;
      while (drive_queue.size() == 0 && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      check(drive_queue.size() != 0, $sformatf("read not accepted by member %0d", m));
      fw_request();
      fw_send(m, 40);
      first = member_command_count[m];
      issue(free_tag(), chunk_on(m, 4, data_row(m, 4, 8)), 8, 1'b0);
      repeat (1500) @(negedge clk);
      dw = '0;
      dw[0] = {8'h01, 8'h50, 4'h0, 4'(m), FIS_REG_D2H};
      dw[1] = 32'h0000_0001;
      dw[3] = 32'h0000_0001;
      post_message(MSG_FIS, dw, 1'b1, 5'd0, drive_generation, member_generation[m], m);
      repeat (1000) @(negedge clk);
      check(member_command_count[m] == first, $sformatf("member %0d got a command before MEMBER_RESET_DONE", m));
      hold_member = -1;
      reset_done(m);
      waited = 0;
      while (member_command_count[m] == first && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      check(member_command_count[m] > first,
            $sformatf("read held by the reset frame to member %0d did not go after MEMBER_RESET_DONE", m));
      wait_idle(DIRECTED_LIMIT);
      check(commands_err == errors_before, "read ended in error around a member reset frame");
    end

    // The same with a write whose data the member asked for just before the reset frame:
    // its Data FIS is never sent, and the write is issued again after MEMBER_RESET_DONE.
    begin
      int m;
      int first;
      int waited;
      int errors_before;
      bit found;
      member_cmd_t w;
      logic [6:0][31:0] dw;
      m = 3;
      errors_before = commands_err;
      hold_member = m;
      issue(free_tag(), 192, 24, 1'b1);
      found = 1'b0;
      for (waited = 0; waited < 20000 && !found; waited++) begin
        @(negedge clk);
        foreach (drive_queue[i]) begin
          if (!found && drive_queue[i].member == m && drive_queue[i].write) begin
            w = drive_queue[i];
            found = 1'b1;
          end
        end
      end
      check(found, "full-stripe write reached the member to be reset");

      // the member asks for the write data while the reset frame waits for the lane
      fw_request();
      dw = '0;
      dw[0] = {16'd0, 1'b1, 1'b0, 1'b0, 1'b0, 4'(m), FIS_DMA_SETUP};
      dw[1] = 32'(w.tag);
      dw[5] = 32'(w.count * 512);
      post_message(MSG_FIS, dw, 1'b1, 5'd0, drive_generation, member_generation[m], m);
      repeat (20) @(negedge clk);
      fw_send(m, 40);
      first = member_command_count[m];
      issue(free_tag(), chunk_on(m, 4, data_row(m, 4, 12)), 8, 1'b0);
      repeat (1500) @(negedge clk);

      // the signature clears BSY, and the member still waits for MEMBER_RESET_DONE
      dw = '0;
      dw[0] = {8'h01, 8'h50, 4'h0, 4'(m), FIS_REG_D2H};
      dw[1] = 32'h0000_0001;
      dw[3] = 32'h0000_0001;
      post_message(MSG_FIS, dw, 1'b1, 5'd0, drive_generation, member_generation[m], m);
      repeat (1000) @(negedge clk);
      check(member_command_count[m] == first, $sformatf("member %0d got a command before MEMBER_RESET_DONE", m));
      hold_member = -1;
      reissue_member = m;
      reissue_lba = w.lba;
      reissue_seen = 1'b0;
      @(negedge clk);
      reset_done(m);
      waited = 0;
      while (!(reissue_seen && member_command_count[m] >= first + 2) && waited < 3000) begin
        @(negedge clk);
        waited++;
      end
      check(reissue_seen, $sformatf("write to member %0d not issued again after MEMBER_RESET_DONE", m));
      check(member_command_count[m] >= first + 2,
            $sformatf("commands held by the reset frame to member %0d did not go after MEMBER_RESET_DONE", m));
      reissue_member = -1;
      wait_idle(DIRECTED_LIMIT);
      check(commands_err == errors_before, "command ended in error around a member reset frame");
      read_back(0, 320);
      wait_idle(DIRECTED_LIMIT);
      check_rows(4, 0, 320);
    end

    // A frame picked just as the drive port is disabled goes back to its tag and is sent
    // once the port is enabled again. The port closes 0 to 3 cycles after the pick, with
    // the drive idle or waiting for write data, so that no answer is lost meanwhile.
    reset_array(4);
    begin
      int caught;
      int caught_data;
      for (int round = 0; round < 10; round++) begin
        bit write;
        bit picked;
        write = round[0];
        issue(free_tag(), chunk_on(round % 4, 4, data_row(round % 4, 4, 40 + round)), 8, write);
        picked = 1'b0;
        for (int waited = 0; waited < 20000 && !picked; waited++) begin
          @(negedge clk);
          picked = drive_tx_req_coming && !drive_tx_req_valid
                && (write ? data_waiting_member >= 0 : !drive_working);
        end
        repeat ($urandom_range(0, 3)) @(negedge clk);
        if (picked && !drive_tx_req_valid) begin
          caught++;
          caught_data += int'(write);
        end
        drive_enable = 1'b0;
        repeat (300) @(negedge clk);
        drive_enable = 1'b1;
        wait_idle(30000, "a frame picked as the drive port was disabled was not sent after it was enabled");
      end
      $display("pauses that caught a picked frame before its request %0d, %0d of them in writes", caught, caught_data);
      check(caught_data > 0 && caught > caught_data, "the pauses missed the picks of a read or of a write");
      read_back(0, 640);
      wait_idle(DIRECTED_LIMIT);
      check_rows(4, 0, 640);
    end

    // MEMBER_RESET_DONE without a reset frame, written in the cycle in which the port takes
    // a command to the member. The dispatcher keeps that command, as it reaches the drive
    // after the reset, so the member's next command must wait for its D2H.
    begin
      int m;
      int first;
      bit taken;
      m = 0;
      first = member_command_count[m];
      d2h_hold[m] = 1'b1;
      issue(free_tag(), chunk_on(m, 4, data_row(m, 4, 60)), 8, 1'b0);
      issue(free_tag(), chunk_on(m, 4, data_row(m, 4, 61)), 8, 1'b0);
      taken = 1'b0;
      for (int waited = 0; waited < 2000 && !taken; waited++) begin
        @(negedge clk);
        taken = drive_tx_req_valid && drive_tx_req_ready && drive_tx_req_dw[0][7:0] == FIS_REG_H2D
             && int'(drive_tx_req_dw[0][11:8]) == m;
      end
      check(taken, $sformatf("no command to member %0d", m));
      drive_member_reset(m);
      reset_done(m);
      repeat (1000) @(negedge clk);
      $display("member reset in the cycle of a command: %0d commands to member %0d before its D2H",
               member_command_count[m] - first, m);
      d2h_hold[m] = 1'b0;
      wait_idle(DIRECTED_LIMIT);
    end

    // A member answers a read with an NCQ error in a Register D2H, in place of the one that
    // would accept it, while its next read waits for its BSY. That read must end as a read of a
    // failed member and never reach the member, and the first ends once firmware aborts it.
    reset_array(4);
    begin
      int m;
      int first;
      int waited;
      int first_tag;
      int second_tag;
      longint row;
      m = 2;
      first = member_command_count[m];
      d2h_hold[m] = 1'b1;
      row = data_row(m, 4, 70);
      first_tag = free_tag();
      issue(first_tag, chunk_on(m, 4, row), 8, 1'b0);
      waited = 0;
      while (member_command_count[m] == first && waited < 2000) begin
        @(negedge clk);
        waited++;
      end
      second_tag = free_tag();
      issue(second_tag, chunk_on(m, 4, data_row(m, 4, row + 1)), 8, 1'b0);
      repeat (300) @(negedge clk);
      check(member_command_count[m] == first + 1, $sformatf("member %0d got %0d commands before its error",
                                                           m, member_command_count[m] - first));

      ncq_dropped.delete();
      ncq_member = m;
      while (ncq_member >= 0) begin
        @(negedge clk);
      end
      d2h_hold[m] = 1'b0;
      repeat (4) @(negedge clk);
      check(cfg_failed_members[m], "error Register D2H marks the member failed");
      foreach (ncq_dropped[i]) begin
        @(negedge clk);
        member_abort_valid = 1'b1;
        member_abort_member = 3'(m);
        member_abort_tag = 4'(ncq_dropped[i].tag);
        @(negedge clk);
        member_abort_valid = 1'b0;
      end
      wait_idle(20000, $sformatf("read that waited for the BSY of member %0d did not end after its error Register D2H", m));
      check(member_command_count[m] == first + 1,
            $sformatf("member %0d got a command after its error Register D2H", m));
      if (host[second_tag].busy) begin
        member_reset(m);
        wait_idle(DIRECTED_LIMIT);
      end
      cfg_failed_members = '0;
    end

    $display("member commands %0d, XOR jobs %0d, read phases %0d, write phases %0d, commands %0d, in error %0d",
             member_commands, xor_jobs, read_phases, write_phase_count, commands_done, commands_err);
    $display("member errors %0d, lost commands %0d, late answers %0d", member_errors, lost_commands, late_answers);
    $display("data writes during parity jobs %0d", early_writes);
    $display("firmware frames %0d, %0d behind a frame of the dispatcher; longest idle of a due Data FIS %0d clk cycles",
             fw_frames, fw_frames_behind, data_idle_max);
    $display("dispatcher_tb: %0d passed, %0d failed", passed, failed);
    $finish;
  end

  // WATCHDOG
  initial begin
    #400ms;
    $error("watchdog");
    $display("dispatcher_tb: %0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule
