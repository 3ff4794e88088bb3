// BSY WAIT CASES
// Commands to one member since cycle from, of every kind and row
function automatic int turn_member_commands(int member, longint from);
  return row_accesses(2, member, -1, from, u_board.cycle + 1);
endfunction

// The member answers its next command with a Register D2H with ERR (status 41h, error 04h)
// in place of the one that would accept it, as long after the command's status as that one,
// and drops its queue. A member with write data due is passed over, since the chip may have
// picked that Data FIS already. Gives the drive tag, the lclk cycle and the number of the error frame.
task automatic turn_error_d2h(input int member, input int limit_us, output int tag, output longint at,
                              output longint frame);
  realtime start;
  start = $realtime;
  tag = -1;
  while (tag < 0) begin
    @(posedge lclk);
    for (int t = 0; t < MEMBER_TAGS; t++)
      if (u_drives.accepting[member][t] && u_drives.open_write[member] < 0)
        tag = t;
    if (tag < 0 && $realtime - start > limit_us * 1us)
      member_case_stop($sformatf("error d2h: member %0d got no command within %0d us", member, limit_us));
  end

  // The bench takes over the acceptance. The queue is dropped at once, so that the model
  // neither starts the command nor answers the others meanwhile.
  u_drives.accepting[member][tag] = 1'b0;
  for (int t = 0; t < MEMBER_TAGS; t++)
    if (u_drives.busy[member][t]) begin
      u_drives.aborted[member][t] = 1'b1;
      u_drives.busy[member][t] = 1'b0;
    end
  u_drives.open_write[member] = -1;
  u_drives.error_tag[member] = tag;
  u_drives.error_state[member] = 1'b1;
  while (u_drives.u_lane.status_sent < u_drives.accept_after[member][tag])
    @(posedge lclk);
  wait_lclk(u_drives.accept_delay[member]);
  at = u_board.cycle;
  u_drives.send_d2h(member, 8'h41, 8'h04, 32'h0, 8'h00);
  u_drives.accepted(member, tag);
  u_drives.mark_failed(member);
  frame = u_drives.failed_frame[member];
endtask

// Firmware's part of an error Register D2H: the copy in the drive receive mailbox, its
// release, MEMBER_ABORT for each dropped drive tag and the clear of MEMBER_EVENTS. The log
// is not read, since the drop is known to the bench.
task automatic turn_error_service(input int member, input string what);
  longint seen;
  bit [31:0] value;
  bit [31:0] copy;
  member_event_wait(member, 100, seen);
  if (seen < 0)
    member_case_stop($sformatf("%s: MEMBER_EVENTS never named member %0d after its error Register D2H",
                               what, member));
  u_fw.read(REG_CONFIG, value);
  if (!value[8 + member])
    fail($sformatf("%s: CONFIG reads %08h once MEMBER_EVENTS names the error, member %0d not failed",
                   what, value, member));

  u_fw.read(REG_DRIVE_MBOX, value);
  if (!value[0]) begin
    fail($sformatf("%s: no copy of the error in the drive receive mailbox (DRIVE_MBOX %08h)", what, value));
  end else begin
    u_fw.write(REG_WIN_ADDR, {7'(SLOT_DRIVE_RX), 6'd0});
    u_fw.read(REG_WIN_DATA_LO, copy);
    if (copy[7:0] != FIS_D2H || copy[11:8] != 4'(member) || copy[23:16] != 8'h41
        || copy[31:24] != 8'h04)
      fail($sformatf("%s: the drive receive mailbox holds %08h, expected the error Register D2H of member %0d",
                     what, copy, member));
  end
  u_fw.write(REG_DRIVE_MBOX, 32'h1);
  for (int t = 0; t < MEMBER_TAGS; t++)
    if (u_drives.aborted[member][t])
      u_fw.write(REG_MEMBER_ABORT, 32'h100 | (member << 4) | t);
  u_fw.write(REG_MEMBER_EVENTS, 32'h1 << member);
endtask

// A run that has found a command without an end ends it with MEMBER_RESET_DONE, which ends
// every outstanding command of a member that had no reset frame, so that the next part runs.
task automatic turn_release(input int member, input string what);
  bit ended;
  u_fw.write(REG_MEMBER_RESET, 32'(1 << member));
  member_case_tags(32'hFFFF_FFFF, 200, ended);
  if (!ended)
    member_case_stop($sformatf("%s: host tags %08h still open after MEMBER_RESET_DONE for member %0d",
                               what, member_case_open(32'hFFFF_FFFF), member));
endtask

// ERROR REGISTER D2H WHILE A COMMAND WAITS FOR BSY
// Three members, members that send their Register D2H about 290 lclk cycles after a command.
// The host reads chunks of member 1 in two successive rows, so the second command waits for
// member 1's BSY. Member 1 answers the first with an error Register D2H and drops its queue.
// The waiting command must never reach member 1 and must end as a command of a failed member,
// so that both reads are read around member 1 and end good. Once with the timeout off, once
// with 40 units, and then in random traffic at four members.
localparam int TURN_ACCEPT = 280;           // lclk cycles from a command's status to its Register D2H

// The second read ends after the first, whose host data phase goes ahead of it. With no
// overlap at all its rerun after the first read's end takes two accepted member reads of 8
// sectors (290 cycles, then 2 x 2,050 words on the drive receive lane), the rebuild of 8
// sectors (224 cycles) and its host Data FIS (2,050 words), about 6,800 lclk cycles.
localparam int TURN_AFTER_FIRST = 8000;

task automatic test_error_d2h_bsy_wait();
  power_on(3, '0, 0);
  error_d2h_reads(0);
  set_layout(3, '0, 40);
  error_d2h_reads(40);
  set_layout(4, '0, 0);
  error_d2h_traffic();
endtask

task automatic error_d2h_reads(input int timeout_units);
  string what;
  longint first_lba;
  longint second_lba;
  longint error_cycle;
  longint error_frame;
  longint issued;
  longint first_end;
  longint second_end;
  longint earliest_timeout;
  bit [31:0] queue;
  bit [31:0] active;
  bit [31:0] events;
  int tag;
  what = $sformatf("error d2h bsy wait, timeout %0d", timeout_units);
  first_lba = 64'h3D6_1690;
  second_lba = 64'h3D6_16A8;
  u_board.clear_log();
  for (int m = 0; m < 3; m++)
    u_drives.accept_delay[m] = TURN_ACCEPT;

  issued = u_board.cycle;
  u_host.issue(8, 1'b0, first_lba, 8);
  u_host.issue(19, 1'b0, second_lba, 8);
  turn_error_d2h(1, 200, tag, error_cycle, error_frame);
  if (u_drives.member_lba[1][tag] != member_lba_of(3, first_lba))
    member_case_stop($sformatf("%s: member 1's first command reads member LBA %0d, not that of tag 8",
                               what, u_drives.member_lba[1][tag]));
  $display("bench: %s: member 1 answered drive tag %0d with an error Register D2H at lclk cycle %0d",
           what, tag, error_cycle);
  turn_error_service(1, what);

  // both ends, the second within its bound of the first
  first_end = -1;
  second_end = -1;
  while (second_end < 0 || first_end < 0) begin
    @(posedge lclk);
    if (first_end < 0 && !u_host.busy[8])
      first_end = u_board.cycle;
    if (second_end < 0 && !u_host.busy[19])
      second_end = u_board.cycle;
    if (first_end >= 0 && second_end < 0 && u_board.cycle - first_end > TURN_AFTER_FIRST)
      break;
    if (u_board.cycle - error_cycle > 60000)
      break;
  end
  if (first_end < 0)
    member_case_stop($sformatf("%s: tag 8 still open 60000 lclk cycles after the error", what));
  $display("bench: %s: tag 8 ended at lclk cycle %0d, tag 19 at %0d", what, first_end, second_end);
  if (second_end < 0 || second_end - first_end > TURN_AFTER_FIRST) begin
    u_fw.read(REG_QUEUE, queue);
    u_fw.read(REG_HOST_SACTIVE, active);
    fail($sformatf("%s: tag 19 still open %0d lclk cycles after tag 8 ended, %0d after member 1's error Register D2H (QUEUE %08h, HOST_SACTIVE %08h)",
                   what, TURN_AFTER_FIRST, u_board.cycle - error_cycle, queue, active));
  end

  // With the timeout on, the wait must not have been the timeout's.
  if (timeout_units != 0) begin
    earliest_timeout = longint'($ceil(timeout_units * 1024 * (clk_high + clk_low) / 20.0));
    if (second_end < 0) begin
      while (u_host.busy[19] && u_board.cycle - error_cycle < 2 * earliest_timeout)
        @(posedge lclk);
      if (!u_host.busy[19])
        $display("bench: %s: tag 19 ended at lclk cycle %0d, %0d after the error", what, u_board.cycle,
                 u_board.cycle - error_cycle);
    end else if (second_end - issued >= earliest_timeout) begin
      fail($sformatf("%s: tag 19 ended %0d lclk cycles after it was issued, where the member timeout can fire (%0d)",
                     what, second_end - issued, earliest_timeout));
    end
    while (u_board.cycle - issued < earliest_timeout * 5 / 4 + 200)
      @(posedge lclk);
    u_fw.read(REG_MEMBER_EVENTS, events);
    if (events[12:8] != 0) begin
      fail($sformatf("%s: MEMBER_EVENTS reads %08h, a timeout of a member that the error had failed",
                     what, events));
      u_fw.write(REG_MEMBER_EVENTS, {19'h0, events[12:8], 8'h0});
      u_fw.write(REG_MEMBER_RESET, 32'(events[12:8]));
    end
  end
  if (u_host.busy[19])
    turn_release(1, what);
  wait_idle(200, what);

  if (turn_member_commands(1, issued) != 1)
    fail($sformatf("%s: member 1 got %0d commands, the one answered by its error included", what,
                   turn_member_commands(1, issued)));
  check_read_around(1, row_of(3, first_lba), error_cycle, what);
  check_read_around(1, row_of(3, second_lba), error_cycle, what);
  check_failed(what);
  check_quiet_queue(what);
  u_board.check_rows();
  for (int m = 0; m < 3; m++)
    u_drives.accept_delay[m] = 0;
endtask

// Random mixed traffic at four members whose Register D2H FISes come 150 lclk cycles after
// a command, so that commands queue for BSY. Member 2's fourth command is answered with an
// error Register D2H. Every host tag must end.
// Not a task local, since a fork that writes one keeps sign-off's Verilator from merging the bench top and slows its C++ compile many times over
bit traffic_done_flag;
task automatic error_d2h_traffic();
  string what;
  longint error_cycle;
  longint error_frame;
  longint commands_before;
  bit ended;
  int tag;
  realtime start;
  what = "error d2h bsy wait, random traffic";
  u_board.clear_log();
  for (int m = 0; m < 4; m++)
    u_drives.accept_delay[m] = 150;
  commands_before = u_host.commands;

  traffic_done_flag = 1'b0;
  fork
    begin
      random_traffic(24, 8, 300, 10, 50, 4);
      traffic_done_flag = 1'b1;
    end
  join_none
  while (turn_member_commands(2, 0) < 3)
    @(posedge lclk);
  turn_error_d2h(2, 400, tag, error_cycle, error_frame);
  $display("bench: %s: member 2 answered drive tag %0d with an error Register D2H at lclk cycle %0d",
           what, tag, error_cycle);
  turn_error_service(2, what);

  // Every tag must end, and a lost command holds its row and so the tags behind it. The
  // traffic issues its last command about 500 us after the error when nothing hangs.
  start = $realtime;
  while (!traffic_done_flag) begin
    @(posedge lclk);
    if ($realtime - start > 1000us)
      member_case_stop($sformatf("%s: %0d of 24 commands issued 1000 us after member 2's error Register D2H at lclk cycle %0d, host tags %08h open",
                                 what, u_host.commands - commands_before, error_cycle,
                                 member_case_open(32'hFFFF_FFFF)));
  end
  member_case_tags(32'hFFFF_FFFF, 300, ended);
  if (!ended)
    member_case_stop($sformatf("%s: host tags %08h still open 300 us after the last command, member 2's error Register D2H at lclk cycle %0d",
                               what, member_case_open(32'hFFFF_FFFF), error_cycle));
  wait_idle(300, what);
  if (turn_member_commands(2, error_cycle) != 0)
    fail($sformatf("%s: member 2 got %0d commands after its error", what, turn_member_commands(2, error_cycle)));
  check_failed(what);
  check_quiet_queue(what);
  u_board.check_rows();
  for (int m = 0; m < 4; m++)
    u_drives.accept_delay[m] = 0;
endtask

// DATA FIS TURN WHILE A COMMAND WAITS FOR BSY
// Longest run of lane cycles in the record that lie after the status word of the last chip
// frame, while some member's write Data FIS is due from its DMA Setup's status word on. In
// such a cycle either the Data FIS or a command that may go ahead of it must start within
// 100 lclk cycles, so no run may be longer. Gives the run and the cycle in which it ended.
function automatic longint turn_longest_idle(output longint ended);
  longint longest;
  longest = 0;
  ended = -1;
  foreach (lane_start[i]) begin
    longint free_to;
    longint run;
    if (lane_status[i] < 0)
      continue;
    free_to = i + 1 < lane_start.size() ? lane_start[i + 1] : u_board.cycle;
    run = 0;
    for (longint c = lane_status[i] + 1; c < free_to; c++) begin
      bit due;
      due = 1'b0;
      foreach (setup_done[s])
        due |= setup_done[s] < c && c < data_after(s);
      run = due ? run + 1 : 0;
      if (run > longest) begin
        longest = run;
        ended = c;
      end
    end
  end
  return longest;
endfunction

function automatic void check_turn_idle(string what, int limit);
  longint longest;
  longint ended;
  longest = turn_longest_idle(ended);
  $display("bench: %s: the drive transmit lane idled at most %0d lclk cycles while a Data FIS was due",
           what, longest);
  if (longest > limit)
    fail($sformatf("%s: the drive transmit lane idled %0d lclk cycles up to cycle %0d with a write Data FIS due (limit %0d)",
                   what, longest, ended, limit));
endfunction

// Three members, timeout off, members that send their Register D2H 300 lclk cycles after a
// command. The host writes a whole row and reads member 0's chunks in the six rows after it.
// Member 0's Register D2H for its parity write queues behind its read data, and members 1
// and 2 ask for their write data meanwhile, with auto-activate set. Member 0's next read must
// wait for that Register D2H, so the Data FISes have their turn at the free lane.
task automatic test_data_turn_bsy();
  power_on(3, '0, 0);
  data_turn_row();
  data_turn_traffic();
endtask

task automatic data_turn_row();
  string what;
  longint write_lba;
  longint row;
  longint setup;
  longint accepted;
  longint read_after;
  longint accept_number;
  int write_tag;
  int run;
  realtime start;
  what = "data turn bsy";
  write_lba = 64'h13C_72A0;
  row = row_of(3, write_lba);
  u_board.clear_log();
  lane_watch_start();
  for (int m = 0; m < 3; m++)
    u_drives.accept_delay[m] = 290;

  // The write DMA Setups of members 1 and 2 wait until member 0 has its parity write, so that
  // they queue on the drive receive lane behind member 0's read data, as member 0's Register
  // D2H for that write does.
  u_drives.hold_writes[1] = 1'b1;
  u_drives.hold_writes[2] = 1'b1;
  u_host.issue(0, 1'b1, write_lba, 16);
  for (int n = 0; n < 6; n++)
    u_host.issue(1 + n, 1'b0, write_lba + 16 + 24 * n, 8);
  write_tag = -1;
  start = $realtime;
  while (write_tag < 0) begin
    @(posedge lclk);
    for (int t = 0; t < MEMBER_TAGS; t++)
      if (u_drives.busy[0][t] && u_drives.is_write[0][t])
        write_tag = t;
    if ($realtime - start > 200us)
      member_case_stop($sformatf("%s: member 0 got no parity write within 200 us", what));
  end
  u_drives.release_writes(5'b00110);
  while (u_drives.accept_frame[0][write_tag] == 0)
    @(posedge lclk);
  accept_number = u_drives.accept_frame[0][write_tag];
  wait_idle(800, what);
  lane_watch_stop(what);

  // member 0 busy with its parity write when member 1 asked for its data
  setup = -1;
  foreach (setup_done[i])
    if (setup_member[i] == 1 && setup < 0)
      setup = setup_done[i];
  accepted = u_drives.u_lane.finished(accept_number);
  read_after = -1;
  foreach (lane_start[i])
    if (read_after < 0 && lane_kind[i] == LANE_COMMAND && lane_member[i] == 0 && lane_start[i] > accepted)
      read_after = lane_start[i];
  $display("bench: %s: member 1's DMA Setup at lclk cycle %0d, member 0's Register D2H for its write at %0d, its next read at %0d, member 1's Data FIS at %0d",
           what, setup, accepted, read_after,
           next_frame(LANE_DATA, 1, setup) < 0 ? -1 : lane_start[next_frame(LANE_DATA, 1, setup)]);
  if (setup < 0 || accepted < setup + 100 || read_after < 0)
    fail($sformatf("%s: the case missed its point, member 1's DMA Setup at %0d, member 0's Register D2H for its write at %0d and its next read at %0d",
                   what, setup, accepted, read_after));

  check_turn_idle(what, 100);
  run = check_command_run(what);
  void'(check_turns(what));
  void'(check_data_bound(what));
  $display("bench: %s: at most %0d command FISes between two Data FISes while one was due", what, run);
  check_failed(what);
  check_quiet_queue(what);
  u_board.check_rows();
  for (int m = 0; m < 3; m++)
    u_drives.accept_delay[m] = 0;
endtask

// Random mixed traffic at three members that answer within 1 to 20 cycles. A Register D2H
// often queues behind a read Data FIS here, which holds the member's next command.
task automatic data_turn_traffic();
  string what;
  int run;
  what = "data turn bsy, random traffic";
  u_drives.latency_min = 1;
  u_drives.latency_max = 20;
  u_board.clear_log();
  lane_watch_start();
  random_traffic(20, 12, 400, 6, 40, 8);
  wait_idle(800, what);
  lane_watch_stop(what);
  check_turn_idle(what, 100);
  run = check_command_run(what);
  void'(check_turns(what));
  void'(check_data_bound(what));
  $display("bench: %s: at most %0d command FISes between two Data FISes while one was due", what, run);
  check_failed(what);
  check_quiet_queue(what);
  u_board.check_rows();
endtask
