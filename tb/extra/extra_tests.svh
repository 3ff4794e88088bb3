// ABORT AMONG HELD READS
// Eight reads held at member 3 take its drive tags 0 to 7 at once. Firmware aborts tag 0 and
// the member drops it, so only that read runs again around member 3, and the member answers
// tag 7 itself.
task automatic test_abort_held();
  realtime start;
  longint first_row;
  longint last_row;
  longint aborted;
  power_on(5, '0, 0);

  u_drives.held[3] = 1'b1;
  for (int n = 0; n < 8; n++)
    u_host.issue(20 + n, 1'b0, find_lba(3, 20 + 2 * n), 1);
  start = $realtime;
  while (u_drives.outstanding(3) < 8 && $realtime - start < 100us)
    @(posedge lclk);
  if (u_drives.outstanding(3) < 8 || !u_drives.busy[3][0] || !u_drives.busy[3][7])
    fail($sformatf("abort held: member 3 holds %0d of eight reads", u_drives.outstanding(3)));
  first_row = u_drives.member_lba[3][0] / CHUNK;
  last_row = u_drives.member_lba[3][7] / CHUNK;

  // abort of tag 0, dropped by the member
  u_fw.write(REG_MEMBER_ABORT, 32'h100 | (3 << 4) | 0);
  aborted = u_board.cycle;
  wait_lclk(20);
  u_drives.busy[3][0] = 1'b0;
  u_drives.send_sdb(3, 1'b0, 32'h1);
  u_drives.held[3] = 1'b0;
  wait_idle(200, "abort held");

  if (row_accesses(0, -1, first_row, aborted, u_board.cycle + 1) == 0)
    fail("abort held: the aborted read of drive tag 0 was not read again");
  if (row_accesses(0, -1, last_row, aborted, u_board.cycle + 1) != 0)
    fail("abort held: the read of drive tag 7 was read again after the abort of tag 0");
  check_failed("abort held");
  check_quiet_queue("abort held");
  u_board.check_rows();
endtask

// PARITY WRITE LATENCY
// The settings of the stream run, under which the drive lane is otherwise free.
task automatic test_parity_latency();
  power_on(3, '0, 0);
  u_drives.read_fis_sectors = 8;
  u_host.write_fis_sectors = 16;
  u_drives.latency_min = 2;
  u_drives.latency_max = 20;
  u_drives.batch_percent = 0;
  u_host.u_lane.status_delay_max = 1;
  u_drives.u_lane.status_delay_max = 1;
  parity_alone_latency();
endtask

// Member 0 failed. A four-sector write of its chunk reads member 1 and writes parity alone, and
// the read behind it reaches no member until the parity write has completed. Nothing else uses
// the drive lane, so the parity write command must start within the forwarding latency of the
// four sectors through the XOR engine. One or two sectors hide a slow engine behind the fixed
// 100 lclk cycles of that latency.
task automatic parity_alone_latency();
  longint released;
  review_start(3, 5'b00001, 0);
  u_drives.hold_done[2] = 1'b1;
  stream_frame_start.delete();
  stream_frame_turn.delete();
  stream_watch = 1'b1;
  u_host.issue(0, 1'b1, 0, 4);
  u_host.issue(1, 1'b0, 0, 1);
  wait_member_write_done(2, 200);
  wait_lclk(200);
  if (!u_host.busy[0])
    fail("parity latency: the write completed before its parity write");
  released = u_board.cycle;
  u_drives.hold_done[2] = 1'b0;
  wait_idle(100, "parity latency");
  stream_watch = 1'b0;
  check_parity_latency("parity latency", 0, 2, 0, 4);
  if (row_accesses(0, -1, 0, 0, released) != 1)
    fail("parity latency: the read reached a member before the parity write completed");
  expect_accesses(0, 1, 0, 0, 2, "parity latency");
  expect_accesses(1, 2, 0, 0, 1, "parity latency");
  expect_accesses(1, 0, 0, 0, 0, "parity latency");
  expect_accesses(1, 1, 0, 0, 0, "parity latency");
  review_end("parity latency");
endtask

// The last drive frame that started at or before the first write command of the row to the
// parity member is that command. It must start within 100 lclk cycles, plus 64 clk cycles a
// sector, of the status of the tag's last host Data FIS, or of its turn on the lane if later.
function automatic void check_parity_latency(string what, int tag, int member, longint row,
                                             int sectors);
  longint xor_cycles;
  longint status;
  longint command;
  longint start;
  longint turn;
  longint ready;
  xor_cycles = longint'($ceil(sectors * 64 * (clk_high + clk_low) / 20.0));
  status = u_host.u_lane.finished(u_host.last_frame[tag]);
  command = first_access(1, member, row);
  start = -1;
  turn = 0;
  foreach (stream_frame_start[i])
    if (stream_frame_start[i] <= command) begin
      start = stream_frame_start[i];
      turn = stream_frame_turn[i];
    end
  stream_frame_start.delete();
  stream_frame_turn.delete();
  if (status < 0 || command < 0 || start < 0) begin
    fail($sformatf("%s: no parity write command to time", what));
    return;
  end
  ready = status + xor_cycles > turn ? status + xor_cycles : turn;
  $display("bench: %s: parity write command %0d lclk cycles after its host data status, limit %0d",
           what, start - status, ready + 100 - status);
  if (start > ready + 100)
    fail($sformatf("%s: parity write command %0d lclk cycles after its host data status, limit %0d",
                   what, start - status, ready + 100 - status));
endfunction
