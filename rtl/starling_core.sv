// Core of Starling-RB: link ports, command path, stripe buffer, XOR engine, registers and MBIST.
module starling_core
  import starling_pkg::*;
(
  input  logic [15:0] host_rx_data,
  input  logic        host_rx_frame,
  output logic [15:0] host_tx_data,
  output logic        host_tx_frame,
  input  logic [15:0] drive_rx_data,
  input  logic        drive_rx_frame,
  output logic [15:0] drive_tx_data,
  output logic        drive_tx_frame,
  input  logic        clk,
  input  logic        lclk,
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en
);

  localparam int INDEX_BITS = 6;

  // CLOCKS AND RESETS
  logic spi_clk;
  logic clk_rst_n;
  logic lclk_rst_n;
  logic dp_rst_n;

  clock_mux u_spi_clk_mux (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (spi_clk)
  );

  reset_sync u_clk_rst (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (clk_rst_n)
  );

  reset_sync u_lclk_rst (
    .clk        (lclk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (lclk_rst_n)
  );

  // REGISTER FILE OUTPUTS
  logic        host_reset;
  logic        drive_reset;
  logic        datapath_reset;
  logic        drive_enable;
  logic        host_fw_data;
  logic [2:0]  cfg_member_count;
  logic [4:0]  cfg_failed_members;
  logic [15:0] cfg_timeout;
  logic        mbist_start;
  logic        member_abort_valid;
  logic [2:0]  member_abort_member;
  logic [3:0]  member_abort_tag;
  logic        member_reset_done_valid;
  logic [4:0]  member_reset_done_mask;
  logic [4:0]  hw_failed_set;
  logic [4:0]  member_error_set;
  logic [4:0]  member_timeout_set;

  // DATAPATH RESET
  // The datapath reset is released by a register of its own, so that its
  // tree starts from one flop beside its loads instead of behind the clk
  // reset tree and a gate. The clk reset still clears it at once. In test
  // mode the bypass, a kit cell as in the synchronizers, passes the clk
  // reset, which then comes from the pad.
  logic dp_release_q;

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      dp_release_q <= 1'b0;
    end else begin
      dp_release_q <= ~datapath_reset;
    end
  end

  sg13g2_mux2_1 u_dp_bypass (
    .A0(dp_release_q),
    .A1(clk_rst_n),
    .S (test_mode),
    .X (dp_rst_n)
  );

  // BUFFER REQUESTERS
  logic [NUM_REQ-1:0]        buf_req_valid;
  logic [NUM_REQ-1:0]        buf_req_write;
  logic [NUM_REQ-1:0][6:0]   buf_req_slot;
  logic [NUM_REQ-1:0][5:0]   buf_req_word;
  logic [NUM_REQ-1:0][63:0]  buf_req_wdata;
  logic [NUM_REQ-1:0]        buf_req_grant;
  logic [NUM_REQ-1:0]        buf_rsp_valid;
  logic [NUM_REQ-1:0][63:0]  buf_rsp_rdata;
  logic [63:0]               buf_rsp_xor;

  // HOST PORT SIGNALS
  logic             host_rx_msg_valid;
  logic             host_rx_msg_ready;
  logic [1:0]       host_rx_msg_kind;
  logic [6:0][31:0] host_rx_msg_dw;
  logic [2:0]       host_rx_msg_ndw;
  logic             host_rx_msg_good;
  logic [4:0]       host_rx_msg_sectors;
  logic             host_rx_slot_valid;
  logic             host_rx_slot_ready;
  logic [6:0]       host_rx_slot;
  logic             host_tx_req_valid;
  logic             host_tx_req_ready;
  logic [6:0][31:0] host_tx_req_dw;
  logic [2:0]       host_tx_req_ndw;
  logic [4:0]       host_tx_req_sectors;
  logic             host_tx_slot_valid;
  logic             host_tx_slot_ready;
  logic [6:0]       host_tx_slot;
  logic             host_tx_done_valid;
  logic             host_tx_done_good;
  logic             host_fw_tx_go;
  logic [2:0]       host_fw_tx_ndw;
  logic             host_fw_tx_with_data;
  logic             host_fw_tx_busy;
  logic             host_fw_tx_done;
  logic             host_fw_tx_good;
  logic             host_mbox_release;
  logic             host_mbox_overflow_clear;
  logic             host_mbox_full;
  logic             host_mbox_overflow;
  logic [2:0]       host_mbox_ndw;
  logic             host_lanes_stopped;
  logic [4:0]       host_member_error;

  // DRIVE PORT SIGNALS
  logic             drive_rx_msg_valid;
  logic             drive_rx_msg_ready;
  logic [1:0]       drive_rx_msg_kind;
  logic [6:0][31:0] drive_rx_msg_dw;
  logic [2:0]       drive_rx_msg_ndw;
  logic             drive_rx_msg_good;
  logic [4:0]       drive_rx_msg_sectors;
  logic             drive_rx_slot_valid;
  logic             drive_rx_slot_ready;
  logic [6:0]       drive_rx_slot;
  logic             drive_tx_req_valid;
  logic             drive_tx_req_ready;
  logic [6:0][31:0] drive_tx_req_dw;
  logic [2:0]       drive_tx_req_ndw;
  logic [4:0]       drive_tx_req_sectors;
  logic             drive_tx_slot_valid;
  logic             drive_tx_slot_ready;
  logic [6:0]       drive_tx_slot;
  logic             drive_tx_done_valid;
  logic             drive_tx_done_good;
  logic             drive_fw_tx_go;
  logic [2:0]       drive_fw_tx_ndw;
  logic             drive_fw_tx_with_data;
  logic             drive_fw_tx_busy;
  logic             drive_fw_tx_done;
  logic             drive_fw_tx_good;
  logic             drive_reset_frame_valid;
  logic             drive_tx_req_coming;
  logic [2:0]       drive_reset_frame_member;
  logic             drive_mbox_release;
  logic             drive_mbox_overflow_clear;
  logic             drive_mbox_full;
  logic             drive_mbox_overflow;
  logic [2:0]       drive_mbox_ndw;
  logic             drive_lanes_stopped;

  // LINK PORTS
  link_port #(.ROLE(0)) u_host_port (
    .clk                 (clk),
    .clk_rst_n           (clk_rst_n),
    .lclk                (lclk),
    .lclk_rst_n          (lclk_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .port_reset          (host_reset),
    .enable              (1'b1),
    .fw_data             (host_fw_data),
    .rx_data             (host_rx_data),
    .rx_frame            (host_rx_frame),
    .tx_data             (host_tx_data),
    .tx_frame            (host_tx_frame),
    .rx_msg_valid        (host_rx_msg_valid),
    .rx_msg_ready        (host_rx_msg_ready),
    .rx_msg_kind         (host_rx_msg_kind),
    .rx_msg_dw           (host_rx_msg_dw),
    .rx_msg_ndw          (host_rx_msg_ndw),
    .rx_msg_good         (host_rx_msg_good),
    .rx_msg_sectors      (host_rx_msg_sectors),
    .rx_slot_valid       (host_rx_slot_valid),
    .rx_slot_ready       (host_rx_slot_ready),
    .rx_slot             (host_rx_slot),
    .tx_req_valid        (host_tx_req_valid),
    .tx_req_coming       (1'b0),
    .tx_req_ready        (host_tx_req_ready),
    .tx_req_dw           (host_tx_req_dw),
    .tx_req_ndw          (host_tx_req_ndw),
    .tx_req_sectors      (host_tx_req_sectors),
    .tx_slot_valid       (host_tx_slot_valid),
    .tx_slot_ready       (host_tx_slot_ready),
    .tx_slot             (host_tx_slot),
    .tx_done_valid       (host_tx_done_valid),
    .tx_done_good        (host_tx_done_good),
    .fw_tx_go            (host_fw_tx_go),
    .fw_tx_ndw           (host_fw_tx_ndw),
    .fw_tx_with_data     (host_fw_tx_with_data),
    .fw_tx_busy          (host_fw_tx_busy),
    .fw_tx_done          (host_fw_tx_done),
    .fw_tx_good          (host_fw_tx_good),
    .reset_frame_valid   (),
    .reset_frame_member  (),
    .mbox_release        (host_mbox_release),
    .mbox_overflow_clear (host_mbox_overflow_clear),
    .mbox_full           (host_mbox_full),
    .mbox_overflow       (host_mbox_overflow),
    .mbox_ndw            (host_mbox_ndw),
    .lanes_stopped       (host_lanes_stopped),
    .member_error        (host_member_error),
    .buf_write_valid     (buf_req_valid[REQ_HOST_WR]),
    .buf_write_slot      (buf_req_slot[REQ_HOST_WR]),
    .buf_write_word      (buf_req_word[REQ_HOST_WR]),
    .buf_write_data      (buf_req_wdata[REQ_HOST_WR]),
    .buf_write_grant     (buf_req_grant[REQ_HOST_WR]),
    .buf_read_valid      (buf_req_valid[REQ_HOST_RD]),
    .buf_read_slot       (buf_req_slot[REQ_HOST_RD]),
    .buf_read_word       (buf_req_word[REQ_HOST_RD]),
    .buf_read_grant      (buf_req_grant[REQ_HOST_RD]),
    .buf_read_rsp_valid  (buf_rsp_valid[REQ_HOST_RD]),
    .buf_read_rsp_data   (buf_rsp_rdata[REQ_HOST_RD])
  );

  link_port #(.ROLE(1)) u_drive_port (
    .clk                 (clk),
    .clk_rst_n           (clk_rst_n),
    .lclk                (lclk),
    .lclk_rst_n          (lclk_rst_n),
    .test_mode           (test_mode),
    .scan_en             (scan_en),
    .port_reset          (drive_reset),
    .enable              (drive_enable),
    .fw_data             (1'b0),
    .rx_data             (drive_rx_data),
    .rx_frame            (drive_rx_frame),
    .tx_data             (drive_tx_data),
    .tx_frame            (drive_tx_frame),
    .rx_msg_valid        (drive_rx_msg_valid),
    .rx_msg_ready        (drive_rx_msg_ready),
    .rx_msg_kind         (drive_rx_msg_kind),
    .rx_msg_dw           (drive_rx_msg_dw),
    .rx_msg_ndw          (drive_rx_msg_ndw),
    .rx_msg_good         (drive_rx_msg_good),
    .rx_msg_sectors      (drive_rx_msg_sectors),
    .rx_slot_valid       (drive_rx_slot_valid),
    .rx_slot_ready       (drive_rx_slot_ready),
    .rx_slot             (drive_rx_slot),
    .tx_req_valid        (drive_tx_req_valid),
    .tx_req_coming       (drive_tx_req_coming),
    .tx_req_ready        (drive_tx_req_ready),
    .tx_req_dw           (drive_tx_req_dw),
    .tx_req_ndw          (drive_tx_req_ndw),
    .tx_req_sectors      (drive_tx_req_sectors),
    .tx_slot_valid       (drive_tx_slot_valid),
    .tx_slot_ready       (drive_tx_slot_ready),
    .tx_slot             (drive_tx_slot),
    .tx_done_valid       (drive_tx_done_valid),
    .tx_done_good        (drive_tx_done_good),
    .fw_tx_go            (drive_fw_tx_go),
    .fw_tx_ndw           (drive_fw_tx_ndw),
    .fw_tx_with_data     (drive_fw_tx_with_data),
    .fw_tx_busy          (drive_fw_tx_busy),
    .fw_tx_done          (drive_fw_tx_done),
    .fw_tx_good          (drive_fw_tx_good),
    .reset_frame_valid   (drive_reset_frame_valid),
    .reset_frame_member  (drive_reset_frame_member),
    .mbox_release        (drive_mbox_release),
    .mbox_overflow_clear (drive_mbox_overflow_clear),
    .mbox_full           (drive_mbox_full),
    .mbox_overflow       (drive_mbox_overflow),
    .mbox_ndw            (drive_mbox_ndw),
    .lanes_stopped       (drive_lanes_stopped),
    .member_error        (member_error_set),
    .buf_write_valid     (buf_req_valid[REQ_DRIVE_WR]),
    .buf_write_slot      (buf_req_slot[REQ_DRIVE_WR]),
    .buf_write_word      (buf_req_word[REQ_DRIVE_WR]),
    .buf_write_data      (buf_req_wdata[REQ_DRIVE_WR]),
    .buf_write_grant     (buf_req_grant[REQ_DRIVE_WR]),
    .buf_read_valid      (buf_req_valid[REQ_DRIVE_RD]),
    .buf_read_slot       (buf_req_slot[REQ_DRIVE_RD]),
    .buf_read_word       (buf_req_word[REQ_DRIVE_RD]),
    .buf_read_grant      (buf_req_grant[REQ_DRIVE_RD]),
    .buf_read_rsp_valid  (buf_rsp_valid[REQ_DRIVE_RD]),
    .buf_read_rsp_data   (buf_rsp_rdata[REQ_DRIVE_RD])
  );

  // Link requesters have a fixed direction, and read requesters send no data.
  assign buf_req_write[REQ_HOST_WR] = 1'b1;
  assign buf_req_write[REQ_DRIVE_WR] = 1'b1;
  assign buf_req_write[REQ_HOST_RD] = 1'b0;
  assign buf_req_write[REQ_DRIVE_RD] = 1'b0;
  assign buf_req_wdata[REQ_HOST_RD] = '0;
  assign buf_req_wdata[REQ_DRIVE_RD] = '0;

  // COMMAND PATH
  logic             cmd_valid;
  logic             cmd_ready;
  logic [5:0]       cmd_tag;
  logic [47:0]      cmd_lba;
  logic [8:0]       cmd_count;
  logic             cmd_write;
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
  logic             order_space;
  logic             new_valid;
  logic [INDEX_BITS-1:0] new_entry;
  logic [5:0]       new_tag;
  logic [43:0]      new_row;
  logic [2:0]       new_parity;
  logic [2:0]       new_members;
  logic [4:0]       new_first;
  logic [5:0]       new_count;
  logic [7:0]       new_offset;
  logic             new_write;
  logic             new_last;
  logic             release_valid;
  logic [INDEX_BITS-1:0] release_entry;
  logic [LOCK_ENTRIES-1:0] entry_valid;
  logic [LOCK_ENTRIES-1:0] entry_blocked;
  logic [7:0]       entries_used;
  logic [INDEX_BITS-1:0] row_entry;
  logic [31:0]      row_key;
  logic             row_insert_valid;
  logic [5:0]       row_insert_tag;
  logic             row_insert_last;
  logic             row_end_valid;
  logic [5:0]       row_end_tag;
  logic             row_end_err;
  logic [31:0]      host_sactive;
  logic [31:0]      host_tag_gen;
  logic             data_msg_valid;
  logic             data_msg_end;
  logic             data_msg_good;
  logic [4:0]       data_msg_sectors;
  logic             phase_valid;
  logic             phase_ready;
  logic [6:0][31:0] phase_dw;
  logic [2:0]       phase_ndw;
  logic [4:0]       phase_sectors;
  logic             phase_hold;
  logic             phase_done_valid;
  logic             phase_done_good;
  logic [6:0]       member_cmds_out;
  logic             alloc_valid;
  logic [11:0]      alloc_exclude;
  logic             alloc_oldest;
  logic             alloc_grant;
  logic [6:0]       alloc_slot;
  logic [6:0]       slots_free;
  logic             free_valid;
  logic [6:0]       free_slot;
  logic             xor_job_valid;
  logic             xor_job_ready;
  logic [2:0]       xor_job_nsrc;
  logic [3:0][6:0]  xor_job_src;
  logic [6:0]       xor_job_dst;
  logic [5:0]       xor_job_id;
  logic             xor_done_valid;
  logic [5:0]       xor_done_id;

  // MBIST SIGNALS
  logic                  mbist_busy;
  logic                  mbist_done;
  logic [NUM_MACROS-1:0] mbist_fail;
  logic                  mbist_en;
  logic                  mbist_write;
  logic                  mbist_compare;
  logic                  mbist_ctx_write;
  logic                  mbist_ctx_compare;
  logic [8:0]            mbist_addr;
  logic [1:0]            mbist_pattern;
  logic                  mbist_clear;
  logic [NUM_MACROS-1:0] macro_fail;

  completion_unit u_completion (
    .clk                 (clk),
    .rst_n               (dp_rst_n),
    .bist_rst_n          (clk_rst_n),
    .host_reset          (host_reset),
    .scan_en             (scan_en),
    .host_rx_msg_valid   (host_rx_msg_valid),
    .host_rx_msg_ready   (host_rx_msg_ready),
    .host_rx_msg_kind    (host_rx_msg_kind),
    .host_rx_msg_dw      (host_rx_msg_dw),
    .host_rx_msg_ndw     (host_rx_msg_ndw),
    .host_rx_msg_good    (host_rx_msg_good),
    .host_rx_msg_sectors (host_rx_msg_sectors),
    .host_tx_req_valid   (host_tx_req_valid),
    .host_tx_req_ready   (host_tx_req_ready),
    .host_tx_req_dw      (host_tx_req_dw),
    .host_tx_req_ndw     (host_tx_req_ndw),
    .host_tx_req_sectors (host_tx_req_sectors),
    .host_tx_done_valid  (host_tx_done_valid),
    .host_tx_done_good   (host_tx_done_good),
    .data_msg_valid      (data_msg_valid),
    .data_msg_end        (data_msg_end),
    .data_msg_good       (data_msg_good),
    .data_msg_sectors    (data_msg_sectors),
    .phase_valid         (phase_valid),
    .phase_ready         (phase_ready),
    .phase_dw            (phase_dw),
    .phase_ndw           (phase_ndw),
    .phase_sectors       (phase_sectors),
    .phase_hold          (phase_hold),
    .phase_done_valid    (phase_done_valid),
    .phase_done_good     (phase_done_good),
    .cmd_valid           (cmd_valid),
    .cmd_ready           (cmd_ready),
    .cmd_tag             (cmd_tag),
    .cmd_lba             (cmd_lba),
    .cmd_count           (cmd_count),
    .cmd_write           (cmd_write),
    .row_insert_valid    (row_insert_valid),
    .row_insert_tag      (row_insert_tag),
    .row_insert_last     (row_insert_last),
    .row_end_valid       (row_end_valid),
    .row_end_tag         (row_end_tag),
    .row_end_err         (row_end_err),
    .host_sactive        (host_sactive),
    .host_tag_gen        (host_tag_gen),
    .ctx_bist_en         (mbist_en),
    .ctx_bist_write      (mbist_ctx_write),
    .ctx_bist_compare    (mbist_ctx_compare),
    .ctx_bist_addr       (mbist_addr[5:0]),
    .ctx_bist_pattern    (mbist_pattern),
    .ctx_bist_clear      (mbist_clear),
    .ctx_bist_fail       (macro_fail[12])
  );

  stripe_mapper u_mapper (
    .clk              (clk),
    .rst_n            (dp_rst_n),
    .cfg_member_count (cfg_member_count),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_tag          (cmd_tag),
    .cmd_lba          (cmd_lba),
    .cmd_count        (cmd_count),
    .cmd_write        (cmd_write),
    .op_valid         (op_valid),
    .op_ready         (op_ready),
    .op_tag           (op_tag),
    .op_row           (op_row),
    .op_parity        (op_parity),
    .op_members       (op_members),
    .op_first         (op_first),
    .op_count         (op_count),
    .op_offset        (op_offset),
    .op_write         (op_write),
    .op_last          (op_last)
  );

  lock_table #(.LOCK_ENTRIES(LOCK_ENTRIES), .INDEX_BITS(INDEX_BITS)) u_lock (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .ins_valid     (op_valid),
    .ins_ready     (op_ready),
    .ins_tag       (op_tag),
    .ins_row       (op_row),
    .ins_parity    (op_parity),
    .ins_members   (op_members),
    .ins_first     (op_first),
    .ins_count     (op_count),
    .ins_offset    (op_offset),
    .ins_write     (op_write),
    .ins_last      (op_last),
    .order_space   (order_space),
    .new_valid     (new_valid),
    .new_entry     (new_entry),
    .new_tag       (new_tag),
    .new_row       (new_row),
    .new_parity    (new_parity),
    .new_members   (new_members),
    .new_first     (new_first),
    .new_count     (new_count),
    .new_offset    (new_offset),
    .new_write     (new_write),
    .new_last      (new_last),
    .release_valid (release_valid),
    .release_entry (release_entry),
    .entry_valid   (entry_valid),
    .entry_blocked (entry_blocked),
    .entries_used  (entries_used),
    .row_entry     (row_entry),
    .row_key       (row_key)
  );

  dispatcher #(.LOCK_ENTRIES(LOCK_ENTRIES), .INDEX_BITS(INDEX_BITS)) u_dispatch (
    .clk                     (clk),
    .rst_n                   (dp_rst_n),
    .bist_rst_n              (clk_rst_n),
    .scan_en                 (scan_en),
    .cfg_member_count        (cfg_member_count),
    .cfg_failed_members      (cfg_failed_members),
    .cfg_timeout             (cfg_timeout),
    .drive_enable            (drive_enable),
    .drive_reset             (drive_reset),
    .host_reset              (host_reset),
    .member_abort_valid      (member_abort_valid),
    .member_abort_member     (member_abort_member),
    .member_abort_tag        (member_abort_tag),
    .member_reset_done_valid (member_reset_done_valid),
    .member_reset_done_mask  (member_reset_done_mask),
    .hw_failed_set           (hw_failed_set),
    .member_cmds_out         (member_cmds_out),
    .member_timeout_set      (member_timeout_set),
    .new_valid               (new_valid),
    .new_entry               (new_entry),
    .new_tag                 (new_tag),
    .new_row                 (new_row),
    .new_parity              (new_parity),
    .new_members             (new_members),
    .new_first               (new_first),
    .new_count               (new_count),
    .new_offset              (new_offset),
    .new_write               (new_write),
    .new_last                (new_last),
    .entry_blocked           (entry_blocked),
    .row_entry               (row_entry),
    .row_key                 (row_key),
    .release_valid           (release_valid),
    .release_entry           (release_entry),
    .order_space             (order_space),
    .row_insert_valid        (row_insert_valid),
    .row_insert_tag          (row_insert_tag),
    .row_insert_last         (row_insert_last),
    .row_end_valid           (row_end_valid),
    .row_end_tag             (row_end_tag),
    .row_end_err             (row_end_err),
    .host_tag_gen            (host_tag_gen),
    .data_msg_valid          (data_msg_valid),
    .data_msg_end            (data_msg_end),
    .data_msg_good           (data_msg_good),
    .data_msg_sectors        (data_msg_sectors),
    .phase_valid             (phase_valid),
    .phase_ready             (phase_ready),
    .phase_dw                (phase_dw),
    .phase_ndw               (phase_ndw),
    .phase_sectors           (phase_sectors),
    .phase_hold              (phase_hold),
    .phase_done_valid        (phase_done_valid),
    .phase_done_good         (phase_done_good),
    .host_rx_slot_valid      (host_rx_slot_valid),
    .host_rx_slot_ready      (host_rx_slot_ready),
    .host_rx_slot            (host_rx_slot),
    .host_tx_slot_valid      (host_tx_slot_valid),
    .host_tx_slot_ready      (host_tx_slot_ready),
    .host_tx_slot            (host_tx_slot),
    .drive_rx_msg_valid      (drive_rx_msg_valid),
    .drive_rx_msg_ready      (drive_rx_msg_ready),
    .drive_rx_msg_kind       (drive_rx_msg_kind),
    .drive_rx_msg_dw         (drive_rx_msg_dw),
    .drive_rx_msg_ndw        (drive_rx_msg_ndw),
    .drive_rx_msg_good       (drive_rx_msg_good),
    .drive_rx_msg_sectors    (drive_rx_msg_sectors),
    .drive_rx_slot_valid     (drive_rx_slot_valid),
    .drive_rx_slot_ready     (drive_rx_slot_ready),
    .drive_rx_slot           (drive_rx_slot),
    .drive_tx_req_valid      (drive_tx_req_valid),
    .drive_tx_req_ready      (drive_tx_req_ready),
    .drive_tx_req_dw         (drive_tx_req_dw),
    .drive_tx_req_ndw        (drive_tx_req_ndw),
    .drive_tx_req_sectors    (drive_tx_req_sectors),
    .drive_tx_slot_valid     (drive_tx_slot_valid),
    .drive_tx_slot_ready     (drive_tx_slot_ready),
    .drive_tx_slot           (drive_tx_slot),
    .drive_tx_done_valid     (drive_tx_done_valid),
    .drive_tx_done_good      (drive_tx_done_good),
    .drive_reset_frame_valid  (drive_reset_frame_valid),
    .drive_reset_frame_member (drive_reset_frame_member),
    .drive_fw_busy            (drive_fw_tx_busy),
    .drive_tx_req_coming      (drive_tx_req_coming),
    .alloc_valid             (alloc_valid),
    .alloc_exclude           (alloc_exclude),
    .alloc_oldest            (alloc_oldest),
    .alloc_grant             (alloc_grant),
    .alloc_slot              (alloc_slot),
    .slots_free              (slots_free),
    .free_valid              (free_valid),
    .free_slot               (free_slot),
    .xor_job_valid           (xor_job_valid),
    .xor_job_ready           (xor_job_ready),
    .xor_job_nsrc            (xor_job_nsrc),
    .xor_job_src             (xor_job_src),
    .xor_job_dst             (xor_job_dst),
    .xor_job_id              (xor_job_id),
    .xor_done_valid          (xor_done_valid),
    .xor_done_id             (xor_done_id),
    .ctx_bist_en             (mbist_en),
    .ctx_bist_write          (mbist_ctx_write),
    .ctx_bist_compare        (mbist_ctx_compare),
    .ctx_bist_addr           (mbist_addr[5:0]),
    .ctx_bist_pattern        (mbist_pattern),
    .ctx_bist_clear          (mbist_clear),
    .ctx_bist_fail           (macro_fail[13])
  );

  // STRIPE BUFFER AND XOR ENGINE
  stripe_buffer u_buffer (
    .clk             (clk),
    .rst_n           (dp_rst_n),
    .bist_rst_n      (clk_rst_n),
    .buf_req_valid   (buf_req_valid),
    .buf_req_write   (buf_req_write),
    .buf_req_slot    (buf_req_slot),
    .buf_req_word    (buf_req_word),
    .buf_req_wdata   (buf_req_wdata),
    .buf_req_grant   (buf_req_grant),
    .buf_rsp_valid   (buf_rsp_valid),
    .buf_rsp_rdata   (buf_rsp_rdata),
    .buf_rsp_xor     (buf_rsp_xor),
    .alloc_valid     (alloc_valid),
    .alloc_exclude   (alloc_exclude),
    .alloc_oldest    (alloc_oldest),
    .alloc_grant     (alloc_grant),
    .alloc_slot      (alloc_slot),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .slots_free      (slots_free),
    .mbist_busy      (mbist_busy),
    .mbist_en        (mbist_en),
    .mbist_write     (mbist_write),
    .mbist_compare   (mbist_compare),
    .mbist_addr      (mbist_addr),
    .mbist_pattern   (mbist_pattern),
    .mbist_clear     (mbist_clear),
    .mbist_bank_fail (macro_fail[NUM_BANKS-1:0])
  );

  logic [3:0]       xor_rd_valid;
  logic [3:0][6:0]  xor_rd_slot;
  logic [5:0]       xor_rd_word;

  xor_engine u_xor (
    .clk           (clk),
    .rst_n         (dp_rst_n),
    .scan_en       (scan_en),
    .xor_job_valid (xor_job_valid),
    .xor_job_ready (xor_job_ready),
    .xor_job_nsrc  (xor_job_nsrc),
    .xor_job_src   (xor_job_src),
    .xor_job_dst   (xor_job_dst),
    .xor_job_id    (xor_job_id),
    .xor_done_valid(xor_done_valid),
    .xor_done_id   (xor_done_id),
    .rd_valid      (xor_rd_valid),
    .rd_slot       (xor_rd_slot),
    .rd_word       (xor_rd_word),
    .rd_grant      (buf_req_grant[REQ_XOR_RD0 +: 4]),
    .rd_rsp_valid  (buf_rsp_valid[REQ_XOR_RD0 +: 4]),
    .rd_rsp_xor    (buf_rsp_xor),
    .wr_valid      (buf_req_valid[REQ_XOR_WR]),
    .wr_slot       (buf_req_slot[REQ_XOR_WR]),
    .wr_word       (buf_req_word[REQ_XOR_WR]),
    .wr_wdata      (buf_req_wdata[REQ_XOR_WR]),
    .wr_grant      (buf_req_grant[REQ_XOR_WR])
  );

  for (genvar source = 0; source < 4; source++) begin : gen_xor_read
    assign buf_req_valid[REQ_XOR_RD0 + source] = xor_rd_valid[source];
    assign buf_req_slot[REQ_XOR_RD0 + source] = xor_rd_slot[source];
    assign buf_req_word[REQ_XOR_RD0 + source] = xor_rd_word;
    assign buf_req_write[REQ_XOR_RD0 + source] = 1'b0;
    assign buf_req_wdata[REQ_XOR_RD0 + source] = '0;
  end

  assign buf_req_write[REQ_XOR_WR] = 1'b1;

  // MBIST
  mbist u_mbist (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .mbist_start       (mbist_start),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .mbist_en          (mbist_en),
    .mbist_write       (mbist_write),
    .mbist_compare     (mbist_compare),
    .mbist_ctx_write   (mbist_ctx_write),
    .mbist_ctx_compare (mbist_ctx_compare),
    .mbist_addr        (mbist_addr),
    .mbist_pattern     (mbist_pattern),
    .mbist_clear       (mbist_clear),
    .macro_fail        (macro_fail)
  );

  // REGISTER FILE
  spi_regs u_spi (
    .clk                       (clk),
    .clk_rst_n                 (clk_rst_n),
    .rst_n                     (rst_n),
    .test_mode                 (test_mode),
    .scan_en                   (scan_en),
    .spi_clk                   (spi_clk),
    .spi_cs_n                  (spi_cs_n),
    .spi_mosi                  (spi_mosi),
    .spi_miso                  (spi_miso),
    .host_reset                (host_reset),
    .drive_reset               (drive_reset),
    .datapath_reset            (datapath_reset),
    .drive_enable              (drive_enable),
    .host_fw_data              (host_fw_data),
    .cfg_member_count          (cfg_member_count),
    .cfg_failed_members        (cfg_failed_members),
    .cfg_timeout               (cfg_timeout),
    .mbist_start               (mbist_start),
    .member_abort_valid        (member_abort_valid),
    .member_abort_member       (member_abort_member),
    .member_abort_tag          (member_abort_tag),
    .member_reset_done_valid   (member_reset_done_valid),
    .member_reset_done_mask    (member_reset_done_mask),
    .hw_failed_set             (hw_failed_set),
    .member_error_set          (member_error_set),
    .member_timeout_set        (member_timeout_set),
    .host_fw_tx_go             (host_fw_tx_go),
    .host_fw_tx_ndw            (host_fw_tx_ndw),
    .host_fw_tx_with_data      (host_fw_tx_with_data),
    .host_mbox_release         (host_mbox_release),
    .host_mbox_overflow_clear  (host_mbox_overflow_clear),
    .host_lanes_stopped        (host_lanes_stopped),
    .host_mbox_full            (host_mbox_full),
    .host_mbox_overflow        (host_mbox_overflow),
    .host_mbox_ndw             (host_mbox_ndw),
    .host_fw_tx_busy           (host_fw_tx_busy),
    .host_fw_tx_done           (host_fw_tx_done),
    .host_fw_tx_good           (host_fw_tx_good),
    .drive_fw_tx_go            (drive_fw_tx_go),
    .drive_fw_tx_ndw           (drive_fw_tx_ndw),
    .drive_fw_tx_with_data     (drive_fw_tx_with_data),
    .drive_mbox_release        (drive_mbox_release),
    .drive_mbox_overflow_clear (drive_mbox_overflow_clear),
    .drive_lanes_stopped       (drive_lanes_stopped),
    .drive_mbox_full           (drive_mbox_full),
    .drive_mbox_overflow       (drive_mbox_overflow),
    .drive_mbox_ndw            (drive_mbox_ndw),
    .drive_fw_tx_busy          (drive_fw_tx_busy),
    .drive_fw_tx_done          (drive_fw_tx_done),
    .drive_fw_tx_good          (drive_fw_tx_good),
    .mbist_busy                (mbist_busy),
    .mbist_done                (mbist_done),
    .mbist_fail                (mbist_fail),
    .queue_lock_entries        (entries_used),
    .queue_free_slots          ({1'b0, slots_free}),
    .queue_member_commands     (member_cmds_out),
    .host_sactive              (host_sactive),
    .buf_req_valid             (buf_req_valid[REQ_SPI]),
    .buf_req_write             (buf_req_write[REQ_SPI]),
    .buf_req_slot              (buf_req_slot[REQ_SPI]),
    .buf_req_word              (buf_req_word[REQ_SPI]),
    .buf_req_wdata             (buf_req_wdata[REQ_SPI]),
    .buf_req_grant             (buf_req_grant[REQ_SPI]),
    .buf_rsp_valid             (buf_rsp_valid[REQ_SPI]),
    .buf_rsp_rdata             (buf_rsp_rdata[REQ_SPI])
  );

endmodule
