// DRIVE CASES

// MEMBER PIO DATA AMONG READ DATA
// Member 1 is failed and gets IDENTIFY DEVICE through the drive mailbox, while degraded reads
// of six rows wait at members 0 and 2. Member 1's PIO Setup goes between the DMA Setup of one
// of member 0's reads and that read's Data FIS, and the other reads follow once the mailbox
// has been released. Member 1's Data FIS comes 3,000 lclk cycles after its PIO Setup.
localparam bit [15:0] PIO_IDENTIFY_WORD = {4'h8, 4'd1, FIS_H2D};

function automatic bit [31:0] pio_identify_dword(int index);
  return sector_dword(64'hFFFF_1000 + 1, 0, index);
endfunction

task automatic test_pio_data_member();
  bit [31:0] identify[$];
  bit [31:0] answer[$];
  bit [31:0] data[$];
  bit [63:0] slot[$];
  bit got;
  longint pio_frame;
  longint pio_end;
  longint data_frame;
  longint quiet_before;
  int wrong;
  int first_wrong;
  power_on(3, 5'b00010, 0);

  // degraded reads held at members 0 and 2
  u_drives.held[0] = 1'b1;
  u_drives.held[2] = 1'b1;
  for (int n = 0; n < 6; n++)
    u_host.issue(n, 1'b0, host_lba(3, 40 + n, 0, 2), 2);
  wait_member_command(0, 100);
  wait_member_command(2, 100);
  wait_lclk(400);

  // IDENTIFY DEVICE to member 1
  identify.push_back({8'h00, CMD_IDENTIFY, 4'h8, 4'd1, FIS_H2D});
  identify.push_back({8'hA0, 24'h0});
  identify.push_back(32'h0);
  identify.push_back(32'h0);
  identify.push_back(32'h0);
  quiet_before = u_drives.quiet_frames;
  fork
    u_fw.send_fis(1'b1, identify, 1'b0);
    pio_take_identify(pio_frame);
  join
  if (u_drives.quiet_frames != quiet_before + 1 || pio_frame == 0) begin
    fail("pio data member: the IDENTIFY DEVICE frame to member 1 never reached the drive lane");
    return;
  end

  // PIO Setup through the mailbox, then the other reads
  u_fw.receive_fis(1'b1, 100, answer, got);
  if (!got || answer[0][7:0] != FIS_PIO_SETUP || answer[0][11:8] != 4'd1)
    fail($sformatf("pio data member: the drive mailbox holds %08h (full %0d), not member 1's PIO Setup",
                   got ? answer[0] : 32'h0, got));
  u_drives.held[0] = 1'b0;
  u_drives.held[2] = 1'b0;

  // member 1's Data FIS
  while (u_drives.u_lane.finished(pio_frame) < 0)
    @(posedge lclk);
  pio_end = u_drives.u_lane.finished(pio_frame);
  while (u_drives.u_lane.cycle < pio_end + 3000)
    @(posedge lclk);
  data.push_back({20'h0, 4'd1, FIS_DATA});
  for (int i = 0; i < SECTOR_DWORDS; i++)
    data.push_back(pio_identify_dword(i));
  data_frame = u_drives.u_lane.push_fis(data);
  wait_idle(300, "pio data member");
  if (u_drives.u_lane.finished(data_frame) < 0)
    fail("pio data member: member 1's Data FIS was never sent");

  // slot 95 through the window
  u_fw.window_read(SLOT_FW_DATA, 0, SECTOR_DWORDS / 2, slot);
  wrong = 0;
  first_wrong = -1;
  for (int i = 0; i < SECTOR_DWORDS; i++)
    if ((i % 2 == 0 ? slot[i / 2][31:0] : slot[i / 2][63:32]) !== pio_identify_dword(i)) begin
      wrong++;
      if (first_wrong < 0)
        first_wrong = i;
    end
  if (wrong != 0)
    fail($sformatf("pio data member: member 1's IDENTIFY DEVICE data did not reach slot 95 (%0d DWORDs wrong, DWORDs 0 and 1 read %08h %08h, expected %08h %08h)",
                   wrong, slot[0][31:0], slot[0][63:32], pio_identify_dword(0),
                   pio_identify_dword(1)));
  if (u_host.completions != 6)
    fail($sformatf("pio data member: %0d of the six reads completed", u_host.completions));
  check_failed("pio data member");
  check_quiet_queue("pio data member");
  u_board.check_rows();
endtask

// The drive model knows no IDENTIFY DEVICE, so it is kept quiet for that frame alone, from
// its first word on the lane until it has been popped. No other chip frame can go between,
// because the next one waits for the frame's status. The bench then answers for member 1
// and starts one of member 0's reads as the model would, with the PIO Setup after its DMA
// Setup.
task automatic pio_take_identify(output longint pio_frame);
  longint received;
  realtime start;
  bit previous;
  int tag;
  bit [31:0] setup[$];
  start = $realtime;
  previous = 1'b1;
  pio_frame = 0;
  forever begin
    @(posedge lclk);
    if (drive_tx_frame === 1'b1 && !previous && drive_tx_data === PIO_IDENTIFY_WORD)
      break;
    previous = drive_tx_frame === 1'b1;
    if ($realtime - start > 200us) begin
      fail("pio data member: no IDENTIFY DEVICE frame to member 1 on the drive lane");
      return;
    end
  end
  received = u_drives.u_lane.frames_received;
  u_drives.quiet = 1'b1;
  while (u_drives.u_lane.frames_popped <= received)
    @(posedge lclk);
  u_drives.quiet = 1'b0;

  tag = -1;
  for (int t = MEMBER_TAGS - 1; t >= 0; t--)
    if (u_drives.busy[0][t] && !u_drives.is_write[0][t] && u_drives.state[0][t] == 0)
      tag = t;
  if (tag < 0) begin
    fail("pio data member: member 0 holds no read");
    return;
  end
  setup.push_back({8'h00, 8'h50, 4'h6, 4'd1, FIS_PIO_SETUP});
  setup.push_back(32'h0);
  setup.push_back(32'h0);
  setup.push_back({8'h50, 24'h0});
  setup.push_back(32'd512);
  u_drives.send_dma_setup(0, tag, 1'b1, u_drives.sectors[0][tag] * 512);
  pio_frame = u_drives.u_lane.push_fis(setup);
  u_drives.send_read_data(0, tag);
  u_drives.state[0][tag] = 2;
  u_drives.due[0][tag] = u_drives.cycle + 20;
endtask

// PORT RESET UNDER A WRITE DATA FIS
// Full-stripe writes of rows 1 and 4 at three members put member 2's chunk in a Data FIS of 8
// sectors. Firmware sets the drive port reset about 600 lclk cycles into that frame, which must
// still carry the write's data to its end. The first write is issued again after the members
// are reset. The second is dropped by the host port reset and the datapath reset that follow,
// as in the member count procedure, so the members keep whole sectors of old or new data.
localparam bit [15:0] TX_RESET_DATA_WORD = {4'h0, 4'd2, FIS_DATA};

task automatic test_port_reset_tx_data();
  power_on(3, '0, 0);

  // drive port reset alone, write issued again
  tx_reset_write(0, 1, 1'b0);
  wait_idle(300, "port reset tx data: write issued again");
  if (u_host.busy[0])
    fail("port reset tx data: the write held by the drive port reset did not complete");
  tx_reset_rows(0, 1, "port reset tx data, write issued again");

  // then the host port and datapath resets
  tx_reset_write(1, 4, 1'b1);
  wait_idle(300, "port reset tx data: write dropped");
  tx_reset_rows(1, 4, "port reset tx data, write dropped");

  check_failed("port reset tx data");
  check_quiet_queue("port reset tx data");
  u_board.check_rows();
endtask

task automatic tx_reset_write(input int tag, input longint row, input bit datapath);
  bit [15:0] words[$];
  longint lba;
  longint reset_word;
  realtime start;
  bit previous;
  int wrong;
  int zeros;
  int first_wrong;
  lba = host_lba(3, row, 0, 0);
  u_host.issue(tag, 1'b1, lba, 16);

  // first word of member 2's Data FIS
  start = $realtime;
  previous = 1'b1;
  forever begin
    @(posedge lclk);
    if (drive_tx_frame === 1'b1 && !previous && drive_tx_data === TX_RESET_DATA_WORD)
      break;
    previous = drive_tx_frame === 1'b1;
    if ($realtime - start > 300us) begin
      fail($sformatf("port reset tx data: no write Data FIS to member 2 for row %0d", row));
      return;
    end
  end

  // whole frame, with the drive port reset set inside it
  reset_word = -1;
  fork
    begin
      words.push_back(drive_tx_data);
      @(posedge lclk);
      while (drive_tx_frame === 1'b1) begin
        words.push_back(drive_tx_data);
        @(posedge lclk);
      end
    end
    begin
      wait_lclk(600);
      u_drives.set_enabled(1'b0);
      u_fw.set_control(u_fw.control | (1 << CTRL_DRIVE_RESET));
      reset_word = words.size();
      u_fw.wait_status(32'h2, 94, "port reset tx data: drive lanes stopped");
    end
  join
  if (reset_word < 0 || reset_word >= words.size())
    fail($sformatf("port reset tx data: the drive port reset came after member 2's Data FIS of row %0d ended",
                   row));

  // every DWORD the write's own
  wrong = 0;
  zeros = 0;
  first_wrong = -1;
  if (words.size() != 2 + CHUNK * 2 * SECTOR_DWORDS)
    fail($sformatf("port reset tx data: member 2's Data FIS of row %0d has %0d words, expected %0d",
                   row, words.size(), 2 + CHUNK * 2 * SECTOR_DWORDS));
  for (int i = 1; i < words.size() / 2 && i <= CHUNK * SECTOR_DWORDS; i++) begin
    bit [31:0] have;
    bit [31:0] want;
    have = {words[2 * i + 1], words[2 * i]};
    want = sector_dword(lba + (i - 1) / SECTOR_DWORDS, u_host.version[tag], (i - 1) % SECTOR_DWORDS);
    if (have != want) begin
      wrong++;
      zeros += have == 0;
      if (first_wrong < 0)
        first_wrong = i;
    end
  end
  if (wrong != 0)
    fail($sformatf("port reset tx data: member 2's Data FIS of row %0d carries %0d DWORDs that are not the write's (%0d of them zero), the first at DWORD %0d, with the reset set at word %0d",
                   row, wrong, zeros, first_wrong, reset_word));

  // members back, with or without the datapath reset
  if (datapath) begin
    u_host.quiet = 1'b1;
    u_fw.set_control(u_fw.control | 32'h3);
    u_fw.wait_status(32'h3, 94, "port reset tx data: both ports stopped");
    u_fw.set_control(32'h3 | (1 << CTRL_DATAPATH));
    u_fw.forget_mailboxes();
    u_fw.set_control(32'h3);
    u_host.abort_all();
    u_host.quiet = 1'b0;
    u_fw.set_control(32'h0);
  end else begin
    u_fw.set_control(u_fw.control & ~(32'h1 << CTRL_DRIVE_RESET) & ~(32'h1 << CTRL_DRIVE_EN));
  end
  u_fw.enable_drives(5'b00111);
endtask

// Each sector of the row on every member holds its old data or the write's new data, whole.
task automatic tx_reset_rows(input int tag, input longint row, input string what);
  int unsigned version;
  version = u_host.version[tag];
  for (int member = 0; member < 3; member++)
    for (int offset = 0; offset < CHUNK; offset++) begin
      longint member_lba;
      int index;
      int new_words;
      int old_words;
      int zeros;
      member_lba = CHUNK * row + offset;
      index = index_on(3, row, member);
      new_words = 0;
      old_words = 0;
      zeros = 0;
      for (int i = 0; i < SECTOR_DWORDS; i++) begin
        bit [31:0] have;
        bit [31:0] want;
        have = u_board.member_dword(member, member_lba, i);
        if (index >= 0)
          want = sector_dword(host_lba(3, row, index, offset), version, i);
        else
          want = sector_dword(host_lba(3, row, 0, offset), version, i)
                 ^ sector_dword(host_lba(3, row, 1, offset), version, i);
        new_words += have == want;
        old_words += have == u_board.initial_dword(member, member_lba, i);
        zeros += have == 0;
      end
      if (new_words != SECTOR_DWORDS && old_words != SECTOR_DWORDS)
        fail($sformatf("%s: member %0d LBA %0d holds neither its old nor its new data (%0d DWORDs new, %0d old, %0d zero)",
                       what, member, member_lba, new_words, old_words, zeros));
    end
endtask
