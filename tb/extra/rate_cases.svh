// RATE CASES
// Whole-row writes, then whole-row reads of the rows just written, at four and at five members.
// Every command has a row of its own, so no row waits on another's lock.
task automatic test_stream_rows();
  power_on(4, '0, 0);

  // members and lanes of the stream run
  u_drives.read_fis_sectors = 8;
  u_host.write_fis_sectors = 16;
  u_drives.latency_min = 2;
  u_drives.latency_max = 6;
  u_drives.batch_percent = 0;
  u_host.u_lane.status_delay_max = 1;
  u_drives.u_lane.status_delay_max = 1;

  // four members
  row_stream(4, 1'b1, 2);
  row_stream(4, 1'b0, 2);

  // five members
  // A row takes 330 to 380 us here, so the watchdog's 2,500 us leaves room for one row of reads.
  // The chip starts a five-member read row only once the row before it has ended, so one row
  // shows the period of a longer stream.
  review_start(5, '0, 0);
  row_stream(5, 1'b1, 2);
  row_stream(5, 1'b0, 1);

  check_failed("stream rows");
endtask

// The window runs from the host data phase of the first row to that of the last, the span in which
// the chip always holds a further row. It leaves out the member reads ahead of the first read
// phase and the last row's own traffic. A single row has no such span, so it is measured from its
// command to its end.
task automatic row_stream(input int members, input bit write, input int rows);
  int row_sectors;
  string what;
  string names[4];
  realtime start;
  names = '{"host_rx", "host_tx", "drive_rx", "drive_tx"};
  row_sectors = CHUNK * (members - 1);
  what = $sformatf("stream_rows %0d members %s", members, write ? "writes" : "reads");
  u_board.clear_log();

  // stream and window
  u_meter.start();
  if (rows == 1)
    u_meter.window_start = u_meter.cycle;    // opens at the command
  for (int row = 0; row < rows; row++)
    u_host.issue(row, write, row * row_sectors, row_sectors);
  if (rows > 1) begin
    start = $realtime;
    while (!(u_meter.rows == rows && u_meter.row_opened[rows - 1] >= 0)) begin
      @(posedge lclk);
      if ($realtime - start > 1000us) begin
        fail($sformatf("%s: no host data phase for row %0d after 1000 us", what, rows - 1));
        break;
      end
    end
    u_meter.stop();
  end
  wait_idle(1000, what);
  if (rows == 1)
    u_meter.stop();

  // rates
  for (int lane = 0; lane < 4; lane++)
    $display("bench: %s: %s lane %0.1f MB/s sustained, %0d busy of %0d cycles", what, names[lane],
             u_meter.sustained(lane), u_meter.busy[lane], u_meter.window_end - u_meter.window_start);

  // member accesses, queue and parity
  check_row_log(what, members, write, rows);
  check_quiet_queue(what);
  u_board.check_rows();
endtask

// A whole-row write writes every sector of the row once on every member and reads nothing. A
// whole-row read reads every data sector once and leaves the parity chunk alone.
function automatic void check_row_log(string what, int members, bit write, int rows);
  int reads[longint];
  int writes[longint];
  int wrong;

  // sectors per member
  foreach (u_board.log_write[i])
    for (int s = 0; s < u_board.log_count[i]; s++) begin
      longint key;
      key = (longint'(u_board.log_member[i]) << 32) | (u_board.log_lba[i] + s);
      if (u_board.log_write[i])
        writes[key] = writes.exists(key) ? writes[key] + 1 : 1;
      else
        reads[key] = reads.exists(key) ? reads[key] + 1 : 1;
    end

  // against the rows
  wrong = 0;
  for (longint row = 0; row < rows; row++)
    for (int member = 0; member < members; member++)
      for (int offset = 0; offset < CHUNK; offset++) begin
        longint key;
        int read_count;
        int write_count;
        int want_reads;
        int want_writes;
        key = (longint'(member) << 32) | (row * CHUNK + offset);
        read_count = reads.exists(key) ? reads[key] : 0;
        write_count = writes.exists(key) ? writes[key] : 0;
        want_reads = !write && member != parity_member(members, row);
        want_writes = write;
        if (read_count != want_reads || write_count != want_writes) begin
          wrong++;
          if (wrong <= 8)
            fail($sformatf("%s: member %0d LBA %0d read %0d and written %0d times, expected %0d and %0d",
                           what, member, row * CHUNK + offset, read_count, write_count, want_reads,
                           want_writes));
        end
        reads.delete(key);
        writes.delete(key);
      end
  foreach (reads[key]) begin
    wrong++;
    if (wrong <= 8)
      fail($sformatf("%s: unexpected member read of member %0d LBA %0d", what, key >> 32, key[31:0]));
  end
  foreach (writes[key]) begin
    wrong++;
    if (wrong <= 8)
      fail($sformatf("%s: unexpected member write of member %0d LBA %0d", what, key >> 32, key[31:0]));
  end
  if (wrong > 0)
    fail($sformatf("%s: %0d member sector accesses differ from the rows' plan", what, wrong));
endfunction
