// SPI register file with soft resets, mailbox control and the buffer window.
module spi_regs (
  input  logic        clk,
  input  logic        clk_rst_n,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // SPI PINS
  input  logic        spi_clk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,

  // CONTROL AND CONFIGURATION
  output logic        host_reset,
  output logic        drive_reset,
  output logic        datapath_reset,
  output logic        drive_enable,
  output logic        host_fw_data,
  output logic [2:0]  cfg_member_count,
  output logic [4:0]  cfg_failed_members,
  output logic [15:0] cfg_timeout,
  output logic        mbist_start,
  output logic        member_abort_valid,
  output logic [2:0]  member_abort_member,
  output logic [3:0]  member_abort_tag,
  output logic        member_reset_done_valid,
  output logic [4:0]  member_reset_done_mask,
  input  logic [4:0]  hw_failed_set,
  input  logic [4:0]  member_error_set,      // Set Device Bits or Register D2H with ERR
  input  logic [4:0]  member_timeout_set,

  // HOST PORT MAILBOX
  output logic        host_fw_tx_go,
  output logic [2:0]  host_fw_tx_ndw,
  output logic        host_fw_tx_with_data,
  output logic        host_mbox_release,
  output logic        host_mbox_overflow_clear,
  input  logic        host_lanes_stopped,
  input  logic        host_mbox_full,
  input  logic        host_mbox_overflow,
  input  logic [2:0]  host_mbox_ndw,
  input  logic        host_fw_tx_busy,
  input  logic        host_fw_tx_done,
  input  logic        host_fw_tx_good,

  // DRIVE PORT MAILBOX
  output logic        drive_fw_tx_go,
  output logic [2:0]  drive_fw_tx_ndw,
  output logic        drive_fw_tx_with_data,
  output logic        drive_mbox_release,
  output logic        drive_mbox_overflow_clear,
  input  logic        drive_lanes_stopped,
  input  logic        drive_mbox_full,
  input  logic        drive_mbox_overflow,
  input  logic [2:0]  drive_mbox_ndw,
  input  logic        drive_fw_tx_busy,
  input  logic        drive_fw_tx_done,
  input  logic        drive_fw_tx_good,

  // MBIST AND QUEUE STATUS
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [13:0] mbist_fail,
  input  logic [7:0]  queue_lock_entries,
  input  logic [7:0]  queue_free_slots,
  input  logic [6:0]  queue_member_commands,
  input  logic [31:0] host_sactive,

  // BUFFER WINDOW REQUESTER
  output logic        buf_req_valid,
  output logic        buf_req_write,
  output logic [6:0]  buf_req_slot,
  output logic [5:0]  buf_req_word,
  output logic [63:0] buf_req_wdata,
  input  logic        buf_req_grant,
  input  logic        buf_rsp_valid,
  input  logic [63:0] buf_rsp_rdata
);

  localparam logic [1:0] KIND_READ = 2'd0;
  localparam logic [1:0] KIND_READ_DONE = 2'd1;
  localparam logic [1:0] KIND_WRITE = 2'd2;

  localparam logic [6:0] ADDR_ID = 7'h00;
  localparam logic [6:0] ADDR_CONTROL = 7'h01;
  localparam logic [6:0] ADDR_STATUS = 7'h02;
  localparam logic [6:0] ADDR_CONFIG = 7'h03;
  localparam logic [6:0] ADDR_MBIST_FAIL = 7'h04;
  localparam logic [6:0] ADDR_WIN_ADDR = 7'h05;
  localparam logic [6:0] ADDR_WIN_DATA_LO = 7'h06;
  localparam logic [6:0] ADDR_WIN_DATA_HI = 7'h07;
  localparam logic [6:0] ADDR_HOST_MBOX = 7'h08;
  localparam logic [6:0] ADDR_HOST_TX = 7'h09;
  localparam logic [6:0] ADDR_DRIVE_MBOX = 7'h0A;
  localparam logic [6:0] ADDR_DRIVE_TX = 7'h0B;
  localparam logic [6:0] ADDR_MEMBER_ABORT = 7'h0C;
  localparam logic [6:0] ADDR_MEMBER_RESET_DONE = 7'h0D;
  localparam logic [6:0] ADDR_QUEUE = 7'h0E;
  localparam logic [6:0] ADDR_HOST_SACTIVE = 7'h0F;
  localparam logic [6:0] ADDR_MEMBER_EVENTS = 7'h10;

  localparam logic [31:0] CHIP_ID = 32'h5352_0001;

  // SPI SIDE
  logic        request_toggle;
  logic [1:0]  request_kind;
  logic [6:0]  request_address;
  logic [31:0] request_data;
  logic        response_toggle;
  logic [31:0] response_data;

  // HANDSHAKE
  logic        request_synced;
  logic        request_seen;
  logic        command_valid;
  logic [1:0]  command_kind;
  logic [6:0]  command_address;
  logic [31:0] command_data;
  logic        is_read;
  logic        is_read_done;
  logic        is_write;

  // REGISTERS
  logic        mbist_launching;
  logic        mbist_active;
  logic        refused;
  logic [4:0]  member_errors;
  logic [4:0]  member_timeouts;
  logic        window_blocked;
  logic [12:0] window_address;
  logic [63:0] window_data;
  logic        window_reading;
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic [31:0] read_value;

  // CONTROL WRITE CHECKS
  logic        hold_ports;
  logic        ports_stopped;
  logic        wants_special;
  logic        control_refused;
  logic        config_refused;
  logic        datapath_idle;

  spi_slave u_slave (
    .spi_clk        (spi_clk),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .spi_cs_n       (spi_cs_n),
    .spi_mosi       (spi_mosi),
    .spi_miso       (spi_miso),
    .request_toggle (request_toggle),
    .request_kind   (request_kind),
    .request_address(request_address),
    .request_data   (request_data),
    .response_toggle(response_toggle),
    .response_data  (response_data)
  );

  // REQUEST HANDSHAKE
  // The command is copied behind a clock gate that opens on the toggle edge.
  logic command_clk;

  sync_2ff u_request_sync (
    .clk  (clk),
    .rst_n(clk_rst_n),
    .d    (request_toggle),
    .q    (request_synced)
  );

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      request_seen <= 1'b0;
      command_valid <= 1'b0;
    end else begin
      request_seen <= request_synced;
      command_valid <= request_synced != request_seen;
    end
  end

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (request_synced != request_seen),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      command_kind <= KIND_READ;
      command_address <= '0;
      command_data <= '0;
    end else begin
      command_kind <= request_kind;
      command_address <= request_address;
      command_data <= request_data;
    end
  end

  assign is_read = command_valid && command_kind == KIND_READ;
  assign is_read_done = command_valid && command_kind == KIND_READ_DONE;
  assign is_write = command_valid && command_kind == KIND_WRITE;

  // MODES
  assign mbist_active = mbist_busy || mbist_launching;
  assign hold_ports = datapath_reset || mbist_active;
  assign window_blocked = hold_ports;
  assign ports_stopped = host_reset && drive_reset && host_lanes_stopped && drive_lanes_stopped;
  assign wants_special = (command_data[2] && !datapath_reset) || command_data[5];
  assign control_refused = wants_special && (!ports_stopped || (command_data[2] && command_data[5]));
  // A CONFIG write is refused as a whole when its member count lies outside
  // 3 to 5, or differs from the current count while the datapath is not held
  // in reset with both ports stopped: no command or row may see two counts.
  assign datapath_idle = datapath_reset && ports_stopped;
  assign config_refused = command_data[2:0] < 3'd3 || command_data[2:0] > 3'd5 ||
                          (command_data[2:0] != cfg_member_count && !datapath_idle);

  // READ DATA
  always_comb begin
    read_value = '0;
    case (command_address)
      ADDR_ID: read_value = CHIP_ID;
      ADDR_CONTROL: read_value[4:0] = {host_fw_data, drive_enable, datapath_reset, drive_reset, host_reset};
      ADDR_STATUS: read_value[7:0] = {refused, window_blocked || buf_req_valid || window_reading,
                                      mbist_done && mbist_fail == '0, mbist_done, mbist_busy,
                                      datapath_reset, drive_lanes_stopped, host_lanes_stopped};
      ADDR_CONFIG: read_value = {cfg_timeout, 3'd0, cfg_failed_members, 5'd0, cfg_member_count};
      ADDR_MBIST_FAIL: read_value[13:0] = mbist_fail;
      ADDR_WIN_ADDR: read_value[12:0] = window_address;
      ADDR_WIN_DATA_LO: read_value = window_blocked ? 32'd0 : window_data[31:0];
      ADDR_WIN_DATA_HI: read_value = window_blocked ? 32'd0 : window_data[63:32];
      ADDR_HOST_MBOX: read_value[6:0] = {host_mbox_ndw, 2'd0, host_mbox_overflow, host_mbox_full};
      ADDR_HOST_TX: read_value[18:16] = {host_fw_tx_good, host_fw_tx_done, host_fw_tx_busy};
      ADDR_DRIVE_MBOX: read_value[6:0] = {drive_mbox_ndw, 2'd0, drive_mbox_overflow, drive_mbox_full};
      ADDR_DRIVE_TX: read_value[18:16] = {drive_fw_tx_good, drive_fw_tx_done, drive_fw_tx_busy};
      ADDR_QUEUE: read_value[22:0] = {queue_member_commands, queue_free_slots, queue_lock_entries};
      ADDR_HOST_SACTIVE: read_value = host_sactive;
      ADDR_MEMBER_EVENTS: read_value[12:0] = {member_timeouts, 3'd0, member_errors};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      response_toggle <= 1'b0;
    end else if (command_valid) begin
      response_toggle <= request_seen;
    end
  end

  // WORD REGISTERS
  // The 32-bit words sit behind clock gates, so their bits need no hold
  // multiplexers.
  logic response_clk;
  logic window_clk;
  logic write_low_clk;
  logic write_high_clk;

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (is_read),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  clock_gate u_window_gate (
    .clk        (clk),
    .enable     (buf_rsp_valid),
    .test_enable(scan_en),
    .gated_clk  (window_clk)
  );

  clock_gate u_write_low_gate (
    .clk        (clk),
    .enable     (is_write && command_address == ADDR_WIN_DATA_LO && !window_blocked),
    .test_enable(scan_en),
    .gated_clk  (write_low_clk)
  );

  clock_gate u_write_high_gate (
    .clk        (clk),
    .enable     (is_write && command_address == ADDR_WIN_DATA_HI && !window_blocked),
    .test_enable(scan_en),
    .gated_clk  (write_high_clk)
  );

  always_ff @(posedge response_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      response_data <= '0;
    end else begin
      response_data <= read_value;
    end
  end

  always_ff @(posedge window_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      window_data <= '0;
    end else begin
      window_data <= buf_rsp_rdata;
    end
  end

  always_ff @(posedge write_low_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      write_low <= '0;
    end else begin
      write_low <= command_data;
    end
  end

  always_ff @(posedge write_high_clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      write_high <= '0;
    end else begin
      write_high <= command_data;
    end
  end

  assign buf_req_wdata = {write_high, write_low};

  // CONTROL, CONFIG AND PULSES
  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      host_reset <= 1'b1;
      drive_reset <= 1'b1;
      datapath_reset <= 1'b0;
      drive_enable <= 1'b0;
      host_fw_data <= 1'b0;
      refused <= 1'b0;
      member_errors <= '0;
      member_timeouts <= '0;
      mbist_start <= 1'b0;
      mbist_launching <= 1'b0;
      cfg_member_count <= 3'd3;
      cfg_failed_members <= '0;
      cfg_timeout <= '0;
      member_abort_valid <= 1'b0;
      member_abort_member <= '0;
      member_abort_tag <= '0;
      member_reset_done_valid <= 1'b0;
      member_reset_done_mask <= '0;
      host_fw_tx_go <= 1'b0;
      host_fw_tx_ndw <= '0;
      host_fw_tx_with_data <= 1'b0;
      host_mbox_release <= 1'b0;
      host_mbox_overflow_clear <= 1'b0;
      drive_fw_tx_go <= 1'b0;
      drive_fw_tx_ndw <= '0;
      drive_fw_tx_with_data <= 1'b0;
      drive_mbox_release <= 1'b0;
      drive_mbox_overflow_clear <= 1'b0;
    end else begin
      mbist_start <= 1'b0;
      member_abort_valid <= 1'b0;
      member_reset_done_valid <= 1'b0;
      host_fw_tx_go <= 1'b0;
      host_mbox_release <= 1'b0;
      host_mbox_overflow_clear <= 1'b0;
      drive_fw_tx_go <= 1'b0;
      drive_mbox_release <= 1'b0;
      drive_mbox_overflow_clear <= 1'b0;
      cfg_failed_members <= cfg_failed_members | hw_failed_set;
      member_errors <= member_errors | member_error_set;
      member_timeouts <= member_timeouts | member_timeout_set;

      if (mbist_busy) begin
        mbist_launching <= 1'b0;
      end

      // Every reset that reaches the drive side disables member frames
      if (drive_reset || datapath_reset) begin
        drive_enable <= 1'b0;
      end

      if (is_write) begin
        case (command_address)
          ADDR_CONTROL: begin
            if (control_refused) begin
              refused <= 1'b1;
            end else begin
              refused <= 1'b0;
              // A write that starts the datapath reset or MBIST keeps both
              // port resets, or a port could take a transfer from then on.
              host_reset <= command_data[0] || hold_ports || command_data[2] || command_data[5];
              drive_reset <= command_data[1] || hold_ports || command_data[2] || command_data[5];
              datapath_reset <= command_data[2];
              drive_enable <= command_data[3] && !drive_reset && !datapath_reset;
              host_fw_data <= command_data[4];
              if (command_data[5]) begin
                mbist_start <= 1'b1;
                mbist_launching <= 1'b1;
              end
            end
          end
          ADDR_CONFIG: begin
            if (config_refused) begin
              refused <= 1'b1;
            end else begin
              cfg_member_count <= command_data[2:0];
              // Failed members are only added while the datapath runs, so that
              // a write built from an older read keeps a failure that the chip
              // has reported since; they are cleared inside the datapath reset.
              cfg_failed_members <= (datapath_idle ? command_data[12:8] : cfg_failed_members | command_data[12:8])
                                    | hw_failed_set;
              cfg_timeout <= command_data[31:16];
            end
          end
          ADDR_HOST_MBOX: begin
            host_mbox_release <= command_data[0];
            host_mbox_overflow_clear <= command_data[1];
          end
          ADDR_HOST_TX: begin
            if (command_data[8]) begin
              host_fw_tx_go <= 1'b1;
              host_fw_tx_ndw <= command_data[2:0];
              host_fw_tx_with_data <= command_data[3];
            end
          end
          ADDR_DRIVE_MBOX: begin
            drive_mbox_release <= command_data[0];
            drive_mbox_overflow_clear <= command_data[1];
          end
          ADDR_DRIVE_TX: begin
            if (command_data[8]) begin
              drive_fw_tx_go <= 1'b1;
              drive_fw_tx_ndw <= command_data[2:0];
              drive_fw_tx_with_data <= command_data[3];
            end
          end
          ADDR_MEMBER_ABORT: begin
            if (command_data[8]) begin
              member_abort_valid <= 1'b1;
              member_abort_member <= command_data[6:4];
              member_abort_tag <= command_data[3:0];
            end
          end
          ADDR_MEMBER_EVENTS: begin
            // Write 1 to clear; an event of the same cycle stays
            member_errors <= (member_errors & ~command_data[4:0]) | member_error_set;
            member_timeouts <= (member_timeouts & ~command_data[12:8]) | member_timeout_set;
          end
          ADDR_MEMBER_RESET_DONE: begin
            member_reset_done_valid <= 1'b1;
            member_reset_done_mask <= command_data[4:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // BUFFER WINDOW
  // The request address is the window address itself. A write moves it on
  // when the write is granted, a read of WIN_DATA_HI before it starts the
  // next read.
  assign buf_req_slot = window_address[12:6];
  assign buf_req_word = window_address[5:0];

  always_ff @(posedge clk or negedge clk_rst_n) begin
    if (!clk_rst_n) begin
      window_address <= '0;
      window_reading <= 1'b0;
      buf_req_valid <= 1'b0;
      buf_req_write <= 1'b0;
    end else begin
      if (buf_req_grant) begin
        buf_req_valid <= 1'b0;
        window_reading <= !buf_req_write;
        if (buf_req_write) begin
          window_address <= window_address + 1'b1;
        end
      end
      if (buf_rsp_valid) begin
        window_reading <= 1'b0;
      end

      if (window_blocked) begin
        buf_req_valid <= 1'b0;
        window_reading <= 1'b0;
      end else if (is_write && command_address == ADDR_WIN_ADDR) begin
        window_address <= command_data[12:0];
        buf_req_valid <= 1'b1;
        buf_req_write <= 1'b0;
      end else if (is_write && command_address == ADDR_WIN_DATA_HI) begin
        buf_req_valid <= 1'b1;
        buf_req_write <= 1'b1;
      end else if (is_read_done && command_address == ADDR_WIN_DATA_HI) begin
        window_address <= window_address + 1'b1;
        buf_req_valid <= 1'b1;
        buf_req_write <= 1'b0;
      end
    end
  end

endmodule
