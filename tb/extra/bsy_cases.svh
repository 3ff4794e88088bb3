// MEMBER BSY CASES
// BSY errors that the drive model has counted for one member
function automatic longint bsy_errors(int member);
  return u_drives.bsy_errors[member];
endfunction

// Firmware waits out the drive's reset time before MEMBER_RESET_DONE. The bench waits until
// the member's signature has left the lane.
task automatic bsy_wait_signature(input int member, input int limit_us, input string what);
  realtime start;
  start = $realtime;
  while (u_drives.in_reset(member)) begin
    @(posedge lclk);
    if ($realtime - start > limit_us * 1us)
      member_case_stop($sformatf("%s: no signature from member %0d within %0d us of the end of its reset",
                                 what, member, limit_us));
  end
  wait_lclk(20);
endtask

// Write of SControl (register 2) of a device port through the port multiplier's control port
task automatic bsy_scontrol(input int member, input int det, input string what);
  bit [31:0] fis[$];
  bit [31:0] answer[$];
  bit got;
  fis.push_back({8'h02, 8'hE8, 4'h8, 4'hF, FIS_H2D});
  fis.push_back({4'h0, 4'(member), 24'h0});
  fis.push_back(32'h0);
  fis.push_back(32'(det));
  fis.push_back(32'h0);
  u_fw.send_fis(1'b1, fis, 1'b0);
  u_fw.receive_fis(1'b1, 0, answer, got);
  if (got)
    $display("bench: %s: the drive receive mailbox held %08h after DET %0d", what, answer[0], det);
endtask

// A FIS written into the drive transmit mailbox ahead of time, so that sending it later takes
// only the DRIVE_TX write
task automatic bsy_prepare_fis(input bit [31:0] fis[$]);
  bit [63:0] words[$];
  u_fw.pack(fis, words);
  u_fw.window_write(SLOT_DRIVE_TX, 0, words);
  foreach (words[i])
    u_fw.sent_words[1][i] = words[i];
  u_fw.sent_valid[1] = words.size() == 3;
endtask

// Until the chip has sent no frame to the drives for the given number of lclk cycles
task automatic bsy_lane_quiet(input int cycles, input int limit_us, input string what);
  longint busy_at;
  realtime start;
  start = $realtime;
  busy_at = u_board.cycle;
  while (u_board.cycle - busy_at < cycles) begin
    @(posedge lclk);
    if (drive_tx_frame === 1'b1)
      busy_at = u_board.cycle;
    if ($realtime - start > limit_us * 1us)
      member_case_stop($sformatf("%s: the drive transmit lane still busy after %0d us", what, limit_us));
  end
endtask

// Drive tag of the member's command of a member LBA, or -1
function automatic int bsy_tag_of(int member, longint member_lba);
  for (int t = 0; t < MEMBER_TAGS; t++)
    if (u_drives.member_lba[member][t] == member_lba && u_drives.command_start[member][t] > 0)
      return t;
  return -1;
endfunction

// COMMANDS WHILE BSY IS SET
// Four members, timeout off. Each member sends its Register D2H 150 lclk cycles after the
// status of a command, and the host reads two chunks of member 3 in successive rows. The
// second command to member 3 must wait for the Register D2H of the first. Then random mixed
// traffic with members that answer within 1 to 20 cycles, where a Register D2H waits on the
// drive receive lane behind another member's Data FIS.
task automatic test_member_bsy_command();
  power_on(4, '0, 0);
  bsy_two_reads();
  bsy_random_traffic();
  check_failed("member bsy command");
  check_quiet_queue("member bsy command");
endtask

task automatic bsy_two_reads();
  string what;
  longint first_lba;
  longint second_lba;
  longint errors_before;
  longint accepted_at;
  longint gap;
  int first_tag;
  int second_tag;
  int swap;
  what = "member bsy command, two reads";
  first_lba = 64'h8D5_7E58;
  second_lba = 64'h8D5_7E78;
  u_board.clear_log();
  for (int m = 0; m < 4; m++)
    u_drives.accept_delay[m] = 150;
  errors_before = bsy_errors(3);

  u_host.issue(0, 1'b0, first_lba, 8);
  u_host.issue(1, 1'b0, second_lba, 8);
  wait_idle(300, what);

  // the two commands of member 3
  first_tag = bsy_tag_of(3, member_lba_of(4, first_lba));
  second_tag = bsy_tag_of(3, member_lba_of(4, second_lba));
  if (first_tag < 0 || second_tag < 0)
    member_case_stop($sformatf("%s: member 3 did not get both reads (drive tags %0d and %0d)", what,
                               first_tag, second_tag));
  if (u_drives.command_start[3][second_tag] < u_drives.command_start[3][first_tag]) begin
    swap = first_tag;
    first_tag = second_tag;
    second_tag = swap;
  end
  accepted_at = u_drives.u_lane.finished(u_drives.accept_frame[3][first_tag]);
  gap = u_drives.command_start[3][second_tag] - accepted_at;
  $display("bench: %s: drive tag %0d at lclk cycle %0d, its Register D2H at %0d, drive tag %0d at %0d",
           what, first_tag, u_drives.command_start[3][first_tag], accepted_at, second_tag,
           u_drives.command_start[3][second_tag]);
  if (gap <= 0)
    fail($sformatf("%s: READ FPDMA QUEUED to member 3 on drive tag %0d started %0d lclk cycles before member 3's Register D2H for drive tag %0d had arrived",
                   what, second_tag, 1 - gap, first_tag));
  if (bsy_errors(3) != errors_before)
    fail($sformatf("%s: %0d command FISes reached member 3 while its BSY was set", what,
                   bsy_errors(3) - errors_before));

  for (int m = 0; m < 4; m++)
    u_drives.accept_delay[m] = 0;
endtask

task automatic bsy_random_traffic();
  string what;
  longint errors_before;
  longint late_before;
  longint errors;
  what = "member bsy command, random traffic";
  u_drives.latency_min = 1;
  u_drives.latency_max = 20;
  errors_before = 0;
  for (int m = 0; m < 4; m++)
    errors_before += bsy_errors(m);
  late_before = u_drives.late_accepts;

  random_traffic(40, 8, 100, 12, 50, 4);
  wait_idle(600, what);
  u_board.check_rows();

  errors = -errors_before;
  for (int m = 0; m < 4; m++)
    errors += bsy_errors(m);
  $display("bench: %s: %0d commands came after a Register D2H that waited over 100 lclk cycles on the lane, %0d while BSY was set",
           what, u_drives.late_accepts - late_before, errors);
  if (errors != 0)
    fail($sformatf("%s: %0d command FISes reached a member while its BSY was set", what, errors));
  else if (u_drives.late_accepts == late_before)
    fail($sformatf("%s: no command came after a Register D2H that had waited on the drive receive lane",
                   what));
endtask

// COMMANDS DURING A MEMBER RESET
// Five members, timeout 34 units, a drive reset time of 1,000 lclk cycles. A read of member 0
// times out, and firmware resets the member through the drive mailbox while the host reads
// another chunk of it. No command may reach member 0 from the reset frame until its signature
// or MEMBER_RESET_DONE. First a soft reset with SRST held for 300 lclk cycles, then a COMRESET
// through the port multiplier with DET 1 held for 2,000 cycles. The port multiplier ends every
// frame to the port in COMRESET with SYNC.
task automatic test_member_bsy_reset();
  longint first_lba;
  longint second_lba;
  longint third_lba;
  longint fourth_lba;
  power_on(5, '0, 34);
  u_drives.reset_time = 1000;
  first_lba = 64'h246_41D0;
  second_lba = 64'h246_41F8;
  third_lba = find_lba(0, 30) + 2;
  fourth_lba = find_lba(0, 40);

  bsy_soft_reset(first_lba, second_lba);
  bsy_comreset(third_lba, fourth_lba);

  // read back
  u_host.issue(4, 1'b0, first_lba, 2);
  u_host.issue(5, 1'b0, second_lba, 4);
  u_host.issue(6, 1'b0, third_lba, 2);
  u_host.issue(7, 1'b0, fourth_lba, 4);
  wait_idle(300, "member bsy reset read back");
  check_failed("member bsy reset");
  check_quiet_queue("member bsy reset");
  u_board.check_rows();
endtask

task automatic bsy_soft_reset(input longint read_lba, input longint held_lba);
  string what;
  bit [31:0] fis[$];
  bit [31:0] value;
  longint errors_before;
  longint reset_cycle;
  longint done_cycle;
  bit ended;
  what = "member bsy reset, soft reset";
  u_board.clear_log();
  unanswered_read(0, 0, read_lba, what);
  errors_before = bsy_errors(0);

  // SRST held for 300 lclk cycles, the host read issued inside
  u_fw.control_fis(0, 1'b1, fis);
  u_fw.send_fis(1'b1, fis, 1'b0);
  reset_cycle = u_board.cycle;
  u_host.issue(1, 1'b0, held_lba, 4);
  wait_lclk(300);
  u_fw.control_fis(0, 1'b0, fis);
  u_fw.send_fis(1'b1, fis, 1'b0);

  // signature, then MEMBER_RESET_DONE
  bsy_wait_signature(0, 100, what);
  u_fw.write(REG_MEMBER_RESET, 32'h1);
  done_cycle = u_board.cycle;
  u_drives.reserved[0] = '0;

  member_case_tags(32'h2, 500, ended);
  if (!ended)
    member_case_stop($sformatf("%s: the read of tag 1 still open 500 us after MEMBER_RESET_DONE", what));
  wait_idle(100, what);
  $display("bench: %s: %0d reads of member 0 in row %0d after the SRST frame, %0d of them after MEMBER_RESET_DONE",
           what, row_accesses(0, 0, row_of(5, held_lba), reset_cycle, u_board.cycle + 1),
           row_of(5, held_lba), row_accesses(0, 0, row_of(5, held_lba), done_cycle, u_board.cycle + 1));
  if (bsy_errors(0) != errors_before)
    fail($sformatf("%s: %0d command FISes reached member 0 between its SRST frame and the end of its reset",
                   what, bsy_errors(0) - errors_before));
  u_board.check_rows();

  // A command that the reset lost times out, and firmware resets the member once more.
  u_fw.read(REG_MEMBER_EVENTS, value);
  if (value[8]) begin
    u_fw.write(REG_MEMBER_EVENTS, 32'h100);
    u_fw.reset_members(5'b00001);
  end
endtask

task automatic bsy_comreset(input longint read_lba, input longint held_lba);
  string what;
  longint errors_before;
  longint refused_before;
  longint reset_cycle;
  longint done_cycle;
  bit ended;
  what = "member bsy reset, COMRESET";
  u_board.clear_log();
  unanswered_read(0, 2, read_lba, what);
  errors_before = bsy_errors(0);
  refused_before = u_drives.refused_frames;

  // DET 1 held for 2,000 lclk cycles, the host read issued inside
  bsy_scontrol(0, 1, what);
  reset_cycle = u_drives.bsy_since[0];
  u_host.issue(3, 1'b0, held_lba, 4);
  while (u_board.cycle < reset_cycle + 2000)
    @(posedge lclk);
  bsy_scontrol(0, 0, what);

  // signature, then MEMBER_RESET_DONE
  bsy_wait_signature(0, 100, what);
  u_fw.write(REG_MEMBER_RESET, 32'h1);
  done_cycle = u_board.cycle;
  u_drives.reserved[0] = '0;

  member_case_tags(32'h8, 500, ended);
  if (!ended)
    member_case_stop($sformatf("%s: the read of tag 3 still open 500 us after MEMBER_RESET_DONE", what));
  wait_idle(100, what);
  $display("bench: %s: %0d reads of member 0 in row %0d after the DET 1 frame, %0d of them after MEMBER_RESET_DONE, %0d frames ended with SYNC",
           what, row_accesses(0, 0, row_of(5, held_lba), reset_cycle, u_board.cycle + 1),
           row_of(5, held_lba), row_accesses(0, 0, row_of(5, held_lba), done_cycle, u_board.cycle + 1),
           u_drives.refused_frames - refused_before);
  if (bsy_errors(0) != errors_before)
    fail($sformatf("%s: %0d command FISes reached member 0 during its COMRESET, %0d frames to it ended with SYNC",
                   what, bsy_errors(0) - errors_before, u_drives.refused_frames - refused_before));
  u_board.check_rows();
endtask

// WRITE DATA AFTER A MEMBER RESET
// Four members, timeout 34 units. A read of member 3 times out, and firmware resets member 3
// while a whole-row write is under way. Member 3 sends the DMA Setup of its write while member
// 0's Data FIS is on the drive transmit lane, and firmware's soft reset to member 3, waiting
// in the drive transmit mailbox, goes out behind that Data FIS. The reset ends the member's
// write transfer, so no Data FIS may follow for it. MEMBER_RESET_DONE ends the write as
// aborted, and it is issued again.
task automatic test_member_reset_write_data();
  string what;
  bit [31:0] fis[$];
  longint read_lba;
  longint write_lba;
  longint row;
  longint issued;
  longint reset_start;
  longint done_cycle;
  int index;
  int writes;
  bit ended;
  realtime start;
  what = "member reset write data";
  power_on(4, '0, 34);
  u_board.clear_log();
  read_lba = find_lba(3, 3) + 3;
  write_lba = 64'hDFE_B778;
  row = row_of(4, write_lba);
  unanswered_read(3, 0, read_lba, what);

  // soft reset waiting in the mailbox
  u_fw.control_fis(3, 1'b1, fis);
  bsy_prepare_fis(fis);

  // whole-row write, member 3's DMA Setup held until member 0's Data FIS starts
  lane_watch_start();
  u_drives.hold_writes[3] = 1'b1;
  issued = u_board.cycle;
  u_host.issue(1, 1'b1, write_lba, 24);
  start = $realtime;
  while (next_frame(LANE_DATA, 0, issued) < 0) begin
    @(posedge lclk);
    if ($realtime - start > 400us)
      member_case_stop($sformatf("%s: no Data FIS to member 0 for the write of row %0d", what, row));
  end
  u_drives.hold_writes[3] = 1'b0;
  u_fw.send_fis(1'b1, fis, 1'b0);
  u_fw.control_fis(3, 1'b0, fis);
  u_fw.send_fis(1'b1, fis, 1'b0);

  // MEMBER_RESET_DONE after the signature, once the row's other members have their data and
  // member 3's turn in the rotation of Data FISes has passed
  bsy_wait_signature(3, 100, what);
  start = $realtime;
  while (next_frame(LANE_DATA, 1, issued) < 0 || next_frame(LANE_DATA, 2, issued) < 0) begin
    @(posedge lclk);
    if ($realtime - start > 400us)
      member_case_stop($sformatf("%s: members 1 and 2 got no Data FIS for the write of row %0d", what, row));
  end
  bsy_lane_quiet(1000, 200, what);
  u_fw.write(REG_MEMBER_RESET, 32'h8);
  done_cycle = u_board.cycle;
  u_drives.reserved[3] = '0;

  member_case_tags(32'h2, 400, ended);
  if (!ended)
    member_case_stop($sformatf("%s: the whole-row write of tag 1 still open 400 us after MEMBER_RESET_DONE",
                               what));
  wait_idle(100, what);
  lane_watch_stop(what);

  // the case reached and the write issued again
  index = next_frame(LANE_OTHER, 3, issued);
  if (index < 0)
    member_case_stop($sformatf("%s: no soft reset frame to member 3 on the lane", what));
  reset_start = lane_start[index];
  check_held(3, reset_start, what);
  check_no_stale_data(3, reset_start, what);
  writes = row_accesses(1, 3, row, done_cycle, u_board.cycle + 1);
  $display("bench: %s: soft reset frame at lclk cycle %0d, %0d writes of member 3 in row %0d after MEMBER_RESET_DONE",
           what, reset_start, writes, row);
  if (writes != 1)
    fail($sformatf("%s: member 3 got %0d writes of row %0d after MEMBER_RESET_DONE, expected the write issued again",
                   what, writes, row));
  check_failed(what);
  check_quiet_queue(what);
  u_board.check_rows();

  // read back
  u_host.issue(2, 1'b0, write_lba, 24);
  u_host.issue(3, 1'b0, read_lba, 2);
  wait_idle(300, "member reset write data read back");
endtask

// A REGISTER D2H LOST ON THE LANE
// Four members, timeout off. The host reads member 2's chunks of four rows and writes two
// sectors of its chunk in a fifth, all at once. Member 2's second Register D2H goes out with a
// bad status word, so the chip drops it, and the member goes on with its DMA Setup, data and
// Set Device Bits as usual. Its DMA Setup must clear BSY in the chip, and no command may reach
// member 2 before that frame's status word. Every host tag must end within 600 us.
task automatic test_member_bsy_lost_d2h();
  string what;
  longint rows[$];
  longint write_lba;
  longint errors_before;
  longint start;
  longint setup_done;
  longint next_start;
  int lost;
  int next_tag;
  bit ended;
  what = "member bsy lost d2h";
  power_on(4, '0, 0);
  u_board.clear_log();
  errors_before = bsy_errors(2);

  // member 2 holds data in rows 200, 202, 203 and 204, parity in 201 and 205
  for (longint row = 200; rows.size() < 5; row++)
    if (index_on(4, row, 2) >= 0)
      rows.push_back(row);
  write_lba = host_lba(4, rows[4], index_on(4, rows[4], 2), 3);

  u_drives.lost_accept[2] = 2;
  start = u_board.cycle;
  for (int i = 0; i < 4; i++)
    u_host.issue(i, 1'b0, host_lba(4, rows[i], index_on(4, rows[i], 2), 0), 8);
  u_host.issue(4, 1'b1, write_lba, 2);

  member_case_tags(32'h1F, 600, ended);
  lost = u_drives.lost_tag[2];
  if (!ended)
    member_case_stop($sformatf("%s: host tags %05h still open 600 us after they were issued, member 2's Register D2H for drive tag %0d went out bad",
                               what, member_case_open(32'h1F), lost));
  if (lost < 0)
    member_case_stop($sformatf("%s: member 2 sent no Register D2H with bad status", what));
  $display("bench: %s: host tags ended %0d lclk cycles after they were issued", what, u_board.cycle - start);

  // the first command to member 2 after the lost one
  next_tag = -1;
  for (int t = 0; t < MEMBER_TAGS; t++)
    if (u_drives.command_start[2][t] > u_drives.command_start[2][lost]
        && (next_tag < 0 || u_drives.command_start[2][t] < u_drives.command_start[2][next_tag]))
      next_tag = t;
  setup_done = u_drives.u_lane.finished(u_drives.setup_frame[2][lost]);
  if (next_tag < 0)
    fail($sformatf("%s: no command reached member 2 after drive tag %0d", what, lost));
  else begin
    next_start = u_drives.command_start[2][next_tag];
    $display("bench: %s: drive tag %0d at lclk cycle %0d, its DMA Setup ended at %0d, drive tag %0d at %0d",
             what, lost, u_drives.command_start[2][lost], setup_done, next_tag, next_start);
    if (setup_done < 0 || next_start <= setup_done)
      fail($sformatf("%s: command on drive tag %0d reached member 2 at lclk cycle %0d, before the DMA Setup for drive tag %0d, whose Register D2H was lost, had arrived (at %0d)",
                     what, next_tag, next_start, lost, setup_done));
  end
  if (bsy_errors(2) != errors_before)
    fail($sformatf("%s: %0d command FISes reached member 2 while its BSY was set", what,
                   bsy_errors(2) - errors_before));

  // read back
  u_host.issue(5, 1'b0, write_lba, 2);
  wait_idle(300, what);
  check_failed(what);
  check_quiet_queue(what);
  u_board.check_rows();
endtask
