// HOST READS ONE SECTOR INTO A CHUNK
// A read Data FIS of 16 sectors starts only when all 16 of its slots are in the host transmit
// slot queue. The dispatcher pauses for the context of each new member, and a read that starts
// one sector into a chunk gets its 16th slot right after such a pause. Each read runs alone, so
// the queue is empty when its phase opens.
task automatic test_host_read_offset();
  power_on(5, '0, 0);
  u_drives.latency_min = 2;
  u_drives.latency_max = 20;
  u_drives.batch_percent = 0;
  u_host.u_lane.status_delay_max = 1;
  u_drives.u_lane.status_delay_max = 1;

  offset_read(0, host_lba(5, 2, 0, 1), 16, "five members, sector 1 of the row");
  offset_read(1, host_lba(5, 3, 1, 1), 16, "five members, sector 9 of the row");

  review_start(4, '0, 0);
  offset_read(2, host_lba(4, 2, 0, 1), 16, "four members, sector 1 of the row");

  check_failed("host read offset");
  check_quiet_queue("host read offset");
endtask

// A hung read ends the run at once, because nothing after it can run.
task automatic offset_read(input int tag, input longint lba, input int count, input string what);
  realtime start;
  u_host.issue(tag, 1'b0, lba, count);
  start = $realtime;
  while (u_host.busy[tag]) begin
    @(posedge lclk);
    if ($realtime - start > 400us) begin
      report_state();
      fail($sformatf("host read offset: read of tag %0d at LBA %0d (%0d sectors, %s) not done after 400 us, %0d of its sectors sent, %s",
                     tag, lba, count, what, u_host.moved[tag],
                     u_host.open && u_host.open_tag == tag ? "its data phase open" : "no data phase open"));
      finish_bench();
    end
  end
  $display("bench: host read offset: %s, %0d sectors read in %0.1f us", what, count,
           ($realtime - start) / 1us);
endtask

// HEADER-ONLY HOST DATA FIS
// A Data FIS with no payload brings no whole sector, so the chip takes it as a bad Data FIS,
// ends its tag with ERR and writes nothing of the row. Its DATA_START still opens the
// dispatcher's slot hand-off, and its DATA_END follows within a few cycles, so a slot may reach
// the host receive slot queue after the port's flush. Two such FISes go ahead of each write
// Data FIS, because the second finds the member's context already loaded and gets its slot at
// once. A clean write follows each bad one, and its member writes must carry its own data.
task automatic test_header_only_write();
  power_on(3, '0, 0);
  u_drives.latency_min = 2;
  u_drives.latency_max = 20;
  u_drives.batch_percent = 0;
  u_host.write_fis_sectors = 1;
  u_host.u_lane.status_delay_max = 1;
  u_drives.u_lane.status_delay_max = 1;

  for (int n = 0; n < 2; n++) begin
    longint bad_lba;
    longint good_lba;
    bad_lba = host_lba(3, 4 + 2 * n, n, 2 + n);
    good_lba = host_lba(3, 5 + 2 * n, 1 - n, 1 + n);
    u_host.issue(2 * n, 1'b1, bad_lba, 2);
    u_host.issue(2 * n + 1, 1'b1, good_lba, 2);
    insert_empty_data_fises(2 * n, 2);
    wait_idle(200, $sformatf("header-only write %0d", n));
  end

  $display("bench: header-only write: %0d header-only Data FISes sent", empty_fises_sent);
  if (empty_fises_sent < 4)
    fail($sformatf("header-only write: only %0d header-only Data FISes sent", empty_fises_sent));
  check_failed("header-only write");
  check_quiet_queue("header-only write");
  u_board.check_rows();
endtask

longint empty_fises_sent;

initial
  empty_fises_sent = 0;

// Puts header-only Data FISes ahead of each of the tag's write Data FISes that has not started.
// The host model numbers its frames when it queues them, so its last frame number for the tag
// runs behind by the inserted frames, which only makes its own completion check looser.
task automatic insert_empty_data_fises(input int tag, input int copies);
  realtime start;
  int ends[$];
  start = $realtime;
  while (u_host.moved[tag] < u_host.sectors[tag]) begin
    @(negedge lclk);
    if ($realtime - start > 200us) begin
      fail($sformatf("header-only write: tag %0d queued no write data", tag));
      return;
    end
  end

  foreach (u_host.u_lane.out_words[i])
    if (u_host.u_lane.out_words[i][16])
      ends.push_back(i);
  for (int f = ends.size() - 1; f >= 0; f--) begin
    int first;
    first = f == 0 ? 0 : ends[f - 1] + 1;
    if (f == 0 && u_host.u_lane.sending)
      continue;
    for (int c = 0; c < copies; c++) begin
      u_host.u_lane.out_words.insert(first, {2'b01, 16'h0000});
      u_host.u_lane.out_words.insert(first, {2'b00, 8'h00, FIS_DATA});
      u_host.u_lane.frames_pushed++;
      empty_fises_sent++;
    end
  end

  // The row of the tag writes nothing, so its sectors keep their old data.
  begin
    int unsigned old_versions[];
    old_versions = new[u_host.sectors[tag]];
    foreach (old_versions[i])
      old_versions[i] = u_host.previous[tag][i];
    u_board.revert(u_host.first_lba[tag], u_host.sectors[tag], u_host.version[tag], old_versions);
    u_host.expect_error[tag] = 1'b1;
  end
endtask
