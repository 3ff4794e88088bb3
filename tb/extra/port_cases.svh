// PORT CASES
localparam int ACTIVATE_LIMIT = 2000;      // lclk cycles from an owed activation to its DMA Activate

// DMA ACTIVATE ON THE HOST PORT
// Whole rows written by a host that follows SATA, in Data FISes of 16 and of 8 sectors
task automatic test_dma_activate_host();
  power_on(4, '0, 0);
  activated_write(0, host_lba(4, 1, 0, 0), 24, 16, "four members, 24 sectors");
  u_board.check_rows();

  review_start(5, '0, 0);
  activated_write(1, host_lba(5, 2, 0, 0), 32, 16, "five members, 32 sectors");
  activated_write(2, host_lba(5, 3, 0, 0), 32, 8, "five members, 32 sectors in Data FISes of 8");

  check_failed("dma activate host");
  check_quiet_queue("dma activate host");
  u_board.check_rows();
endtask

// The host model queues every Data FIS of the phase when the DMA Setup arrives. The host lane
// starts no frame from then until the test has taken them back, and the test then sends each
// only once it is activated: the first by the DMA Setup's auto-activate bit or by a DMA
// Activate, every further one by a DMA Activate that comes after the previous Data FIS.
task automatic activated_write(input int tag, input longint lba, input int count,
                               input int fis_sectors, input string what);
  realtime start;
  longint row;
  longint first;
  longint errors_before;
  longint setup_cycle;
  longint first_frame;
  longint base;
  bit [17:0] held[$];
  int lengths[$];
  int frames;
  bit auto_activate;
  int granted;
  int released;
  int seen;
  int sent_words;
  longint slowest;

  row = row_of(u_board.members, lba);
  first = u_board.cycle;
  errors_before = u_host.error_completions;
  u_host.write_fis_sectors = fis_sectors;
  u_host.issue(tag, 1'b1, lba, count);

  // command answered
  start = $realtime;
  while (u_host.pending_tag.size() != 0 || u_host.d2h_owed != 0) begin
    @(negedge lclk);
    if ($realtime - start > 100us) begin
      fail($sformatf("dma activate host: %s: no Register D2H for tag %0d", what, tag));
      return;
    end
  end

  // DMA Setup, with the Data FISes held on the host lane
  u_host.u_lane.hold_percent = 100;
  u_host.u_lane.hold_max = 0;
  start = $realtime;
  while (u_host.moved[tag] < count) begin
    @(negedge lclk);
    if ($realtime - start > 200us) begin
      u_host.u_lane.hold_percent = 0;
      fail($sformatf("dma activate host: %s: no DMA Setup for tag %0d", what, tag));
      return;
    end
  end
  setup_cycle = u_host.u_lane.cycle;
  auto_activate = u_host.open_auto;
  if (u_host.u_lane.sending)
    fail($sformatf("dma activate host: %s: a Data FIS started while the lane was held", what));
  while (u_host.u_lane.out_words.size() > 0) begin
    bit [17:0] word;
    word = u_host.u_lane.out_words.pop_front();
    if (held.size() == 0 || held[held.size() - 1][16]) begin
      lengths.push_back(0);
      if (word[7:0] != FIS_DATA)
        fail($sformatf("dma activate host: %s: frame %02h queued with the write data", what,
                       word[7:0]));
    end
    held.push_back(word);
    lengths[lengths.size() - 1]++;
  end
  u_host.u_lane.hold_percent = 0;
  frames = lengths.size();
  first_frame = u_host.u_lane.frames_pushed - frames + 1;
  if (frames != (count + fis_sectors - 1) / fis_sectors)
    fail($sformatf("dma activate host: %s: %0d Data FISes queued for %0d sectors", what, frames,
                   count));

  // one Data FIS for each activation
  base = u_host.dma_activates;
  granted = auto_activate;
  released = 0;
  seen = 0;
  sent_words = 0;
  slowest = 0;
  while (released < frames) begin
    longint now;
    longint since;
    now = u_host.u_lane.cycle;
    since = released == 0 ? setup_cycle : u_host.u_lane.finished(first_frame + released - 1);
    while (u_host.dma_activates - base > seen) begin
      seen++;
      if (granted > released || since < 0)
        fail($sformatf("dma activate host: %s: DMA Activate %0d came before Data FIS %0d had arrived",
                       what, seen, released));
      else begin
        granted++;
        if (now - since > slowest)
          slowest = now - since;
      end
    end
    if (granted > released) begin
      for (int i = 0; i < lengths[released]; i++)
        u_host.u_lane.out_words.push_back(held[sent_words + i]);
      sent_words += lengths[released];
      released++;
      continue;
    end
    if (since >= 0 && now - since > ACTIVATE_LIMIT) begin
      fail($sformatf("dma activate host: %s: no DMA Activate within %0d lclk cycles %s (auto-activate %0d), %0d of %0d Data FISes sent",
                     what, ACTIVATE_LIMIT,
                     released == 0 ? "of the DMA Setup" : $sformatf("of Data FIS %0d", released),
                     auto_activate, released, frames));
      // Sent anyway, so that the rest of the case still runs.
      granted++;
    end
    @(negedge lclk);
  end
  $display("bench: dma activate host: %s: %0d Data FISes, auto-activate %0d, %0d DMA Activates, the slowest %0d lclk cycles after its Data FIS",
           what, frames, auto_activate, seen, slowest);

  // completion
  start = $realtime;
  while (u_host.busy[tag]) begin
    @(negedge lclk);
    if (u_host.dma_activates - base > seen) begin
      seen++;
      fail($sformatf("dma activate host: %s: DMA Activate after the last Data FIS", what));
    end
    if ($realtime - start > 300us) begin
      report_state();
      fail($sformatf("dma activate host: %s: write of tag %0d not completed 300 us after its last Data FIS",
                     what, tag));
      finish_bench();
    end
  end
  wait_idle(100, $sformatf("dma activate host: %s", what));
  if (u_host.error_completions != errors_before)
    fail($sformatf("dma activate host: %s: write of tag %0d ended with ERR", what, tag));
  for (int m = 0; m < u_board.members; m++)
    if (row_accesses(1, m, row, first, u_board.cycle + 1) == 0)
      fail($sformatf("dma activate host: %s: member %0d got no write of row %0d", what, m, row));
  if (row_accesses(0, -1, row, first, u_board.cycle + 1) != 0)
    fail($sformatf("dma activate host: %s: a full-stripe write read its row", what));
endtask

// DMA ACTIVATE ON THE DRIVE PORT
// A member sends its write DMA Setup without auto-activate and its DMA Activate some hundreds
// of lclk cycles after it. Once with a data member of a full-stripe row, once with its parity
// member.
task automatic test_dma_activate_drive();
  power_on(3, '0, 0);
  late_activate_write(0, 1, data_member(3, 1, 0), 400, "data member");
  late_activate_write(1, 2, parity_member(3, 2), 900, "parity member");

  check_failed("dma activate drive");
  check_quiet_queue("dma activate drive");
  u_board.check_rows();
endtask

bit     activate_watch;                    // record Data FIS starts on the drive transmit lane
int     activate_watch_member;
longint activate_watch_start;              // lane cycle of the first one to that member, or -1
bit     activate_watch_frame;

initial begin
  activate_watch = 1'b0;
  activate_watch_frame = 1'b0;
end

always @(negedge lclk) begin
  if (activate_watch && drive_tx_frame === 1'b1 && !activate_watch_frame
      && drive_tx_data[7:0] == FIS_DATA && drive_tx_data[11:8] == 4'(activate_watch_member)
      && activate_watch_start < 0)
    activate_watch_start = u_drives.u_lane.cycle;
  activate_watch_frame = drive_tx_frame === 1'b1;
end

// The member's write is held until the drive lane starts no frame, so that its DMA Setup can
// be found in the lane queue and its auto-activate bit cleared before it goes out. The other
// members start their writes only halfway to the DMA Activate. Started at once, their Data
// FISes of 8 sectors would go first and hide a Data FIS that wrongly follows the DMA Setup.
task automatic late_activate_write(input int tag, input longint row, input int member,
                                   input int delay, input string what);
  realtime start;
  longint lba;
  longint first;
  longint errors_before;
  longint setup_number;
  longint setup_end;
  longint activate_number;
  longint activate_end;
  int drive_tag;
  int frame_start;
  bit [31:0] activate[$];
  bit [31:0] mailbox_status;

  lba = host_lba(3, row, 0, 0);
  first = u_board.cycle;
  errors_before = u_host.error_completions;
  for (int m = 0; m < 3; m++)
    u_drives.hold_writes[m] = 1'b1;
  u_host.issue(tag, 1'b1, lba, 16);
  wait_member_write(member, 200);
  drive_tag = member_write_tag(member);

  // DMA Setup without auto-activate
  u_drives.u_lane.hold_percent = 100;
  u_drives.u_lane.hold_max = 0;
  @(negedge lclk);
  u_drives.hold_writes[member] = 1'b0;
  start = $realtime;
  while (u_drives.open_write[member] < 0) begin
    @(negedge lclk);
    if ($realtime - start > 20us) begin
      u_drives.u_lane.hold_percent = 0;
      for (int m = 0; m < 3; m++)
        u_drives.hold_writes[m] = 1'b0;
      fail($sformatf("dma activate drive: %s: member %0d sent no DMA Setup", what, member));
      return;
    end
  end
  setup_number = -1;
  frame_start = 0;
  for (int i = 0; i < u_drives.u_lane.out_words.size(); i++) begin
    if (u_drives.u_lane.out_words[i][16]) begin
      if (u_drives.u_lane.out_words[frame_start][7:0] == FIS_DMA_SETUP
          && u_drives.u_lane.out_words[frame_start][11:8] == 4'(member)
          && !(frame_start == 0 && u_drives.u_lane.sending)) begin
        u_drives.u_lane.out_words[frame_start][15] = 1'b0;
        setup_number = u_drives.u_lane.frames_pushed - u_drives.u_lane.queued_frames() + 1;
        for (int j = 0; j < frame_start; j++)
          if (u_drives.u_lane.out_words[j][16])
            setup_number++;
      end
      frame_start = i + 1;
    end
  end
  activate_watch_member = member;
  activate_watch_start = -1;
  activate_watch = 1'b1;
  u_drives.u_lane.hold_percent = 0;
  if (setup_number < 0) begin
    activate_watch = 1'b0;
    for (int m = 0; m < 3; m++)
      u_drives.hold_writes[m] = 1'b0;
    fail($sformatf("dma activate drive: %s: DMA Setup of member %0d not found on the lane", what,
                   member));
    return;
  end
  start = $realtime;
  while (u_drives.u_lane.finished(setup_number) < 0) begin
    @(negedge lclk);
    if ($realtime - start > 50us) begin
      activate_watch = 1'b0;
      for (int m = 0; m < 3; m++)
        u_drives.hold_writes[m] = 1'b0;
      fail($sformatf("dma activate drive: %s: DMA Setup of member %0d not sent", what, member));
      return;
    end
  end
  setup_end = u_drives.u_lane.finished(setup_number);

  // other members, then the DMA Activate
  while (u_drives.u_lane.cycle < setup_end + delay / 2)
    @(negedge lclk);
  for (int m = 0; m < 3; m++)
    u_drives.hold_writes[m] = 1'b0;
  while (u_drives.u_lane.cycle < setup_end + delay)
    @(negedge lclk);
  activate.push_back({16'h0000, 4'h0, 4'(member), FIS_DMA_ACTIVATE});
  activate_number = u_drives.u_lane.push_fis(activate);
  while (u_drives.u_lane.finished(activate_number) < 0)
    @(negedge lclk);
  activate_end = u_drives.u_lane.finished(activate_number);

  // write data after it
  start = $realtime;
  while (u_drives.busy[member][drive_tag] && u_drives.state[member][drive_tag] == 1) begin
    @(negedge lclk);
    if ($realtime - start > 200us) begin
      report_state();
      fail($sformatf("dma activate drive: %s: member %0d got no Data FIS within 200 us of its DMA Activate",
                     what, member));
      finish_bench();
    end
  end
  activate_watch = 1'b0;
  if (activate_watch_start < 0)
    fail($sformatf("dma activate drive: %s: the Data FIS to member %0d was not seen", what, member));
  else if (activate_watch_start <= activate_end)
    fail($sformatf("dma activate drive: %s: the Data FIS to member %0d started %0d lclk cycles after its DMA Setup without auto-activate, %0d before its DMA Activate had arrived",
                   what, member, activate_watch_start - setup_end,
                   activate_end - activate_watch_start + 1));
  else
    $display("bench: dma activate drive: %s: Data FIS to member %0d %0d lclk cycles after its DMA Activate",
             what, member, activate_watch_start - activate_end);

  wait_idle(300, $sformatf("dma activate drive: %s", what));
  if (u_host.error_completions != errors_before)
    fail($sformatf("dma activate drive: %s: write of tag %0d ended with ERR", what, tag));
  u_fw.read(REG_DRIVE_MBOX, mailbox_status);
  if (mailbox_status[0]) begin
    fail($sformatf("dma activate drive: %s: the drive receive mailbox holds a frame (%08h) after the DMA Activate of member %0d",
                   what, mailbox_status, member));
    u_fw.write(REG_DRIVE_MBOX, 32'h3);
  end
  for (int m = 0; m < 3; m++)
    if (row_accesses(1, m, row, first, u_board.cycle + 1) == 0)
      fail($sformatf("dma activate drive: %s: member %0d got no write of row %0d", what, m, row));
endtask

// DATA FIS AFTER AN ODD FRAME
// A 9-word frame with a good status word comes between two write Data FISes on the host lane,
// then right before the first Data FIS of another write, then right before a member's read
// Data FIS on the drive lane. Each is a bad frame and must be dropped, and the Data FIS behind
// it must be taken as good.
task automatic test_odd_frame_data();
  bit [31:0] value;
  power_on(3, '0, 0);
  odd_frame_write(0, host_lba(3, 1, 0, 0), 16, 1'b0);
  odd_frame_write(1, host_lba(3, 2, 0, 0), 16, 1'b1);
  odd_frame_read(2, host_lba(3, 1, 0, 0), 8);

  check_failed("odd frame data");
  u_fw.read(REG_MEMBER_EVENTS, value);
  if (value[12:0] != 0)
    fail($sformatf("odd frame data: MEMBER_EVENTS reads %08h", value));
  check_quiet_queue("odd frame data");
  u_board.check_rows();
endtask

// Nine words of a FIS, its last word marked, to go into a lane queue
function automatic void odd_words(input bit [31:0] fis[$], output bit [17:0] words[$]);
  words.delete();
  for (int i = 0; i < 9; i++)
    words.push_back({1'b0, i == 8, i % 2 == 1 ? fis[i / 2][31:16] : fis[i / 2][15:0]});
endfunction

// The odd frame is the head of a READ FPDMA QUEUED of tag 9, which the host never issued. To
// go ahead of the first Data FIS it needs the host lane held from the Register D2H on, since
// the lane may start that Data FIS in the cycle in which the model queues it.
task automatic odd_frame_write(input int tag, input longint lba, input int count,
                               input bit first_fis);
  realtime start;
  longint row;
  longint first;
  longint errors_before;
  bit [31:0] fis[$];
  bit [17:0] words[$];
  int ends[$];
  string place;
  bit [31:0] mailbox_status;

  row = row_of(3, lba);
  first = u_board.cycle;
  errors_before = u_host.error_completions;
  u_host.write_fis_sectors = 4;
  u_host.issue(tag, 1'b1, lba, count);
  start = $realtime;
  while (first_fis && (u_host.pending_tag.size() != 0 || u_host.d2h_owed != 0)) begin
    @(negedge lclk);
    if ($realtime - start > 100us) begin
      fail($sformatf("odd frame data: no Register D2H for tag %0d", tag));
      return;
    end
  end
  if (first_fis) begin
    u_host.u_lane.hold_percent = 100;
    u_host.u_lane.hold_max = 0;
  end
  start = $realtime;
  while (u_host.moved[tag] < count) begin
    @(negedge lclk);
    if ($realtime - start > 200us) begin
      u_host.u_lane.hold_percent = 0;
      fail($sformatf("odd frame data: write of tag %0d queued no data", tag));
      return;
    end
  end

  // odd frame ahead of the first or the second Data FIS
  fis.push_back({8'h01, CMD_READ_FPDMA, 8'h80, FIS_H2D});
  fis.push_back({8'h40, 24'h0});
  fis.push_back(32'h0);
  fis.push_back(32'(9) << 3);
  fis.push_back(32'h0);
  odd_words(fis, words);
  foreach (u_host.u_lane.out_words[i])
    if (u_host.u_lane.out_words[i][16])
      ends.push_back(i);
  if (ends.size() < 2 || first_fis && u_host.u_lane.sending) begin
    u_host.u_lane.hold_percent = 0;
    fail($sformatf("odd frame data: write of tag %0d has %0d Data FISes left to send", tag,
                   ends.size()));
    return;
  end
  place = first_fis ? "before its first Data FIS" : "between its Data FISes";
  foreach (words[i])
    u_host.u_lane.out_words.insert((first_fis ? 0 : ends[0] + 1) + i, words[i]);
  u_host.u_lane.frames_pushed++;
  u_host.last_frame[tag]++;
  u_host.u_lane.hold_percent = 0;

  wait_idle(300, "odd frame data: host write");
  if (u_host.error_completions != errors_before)
    fail($sformatf("odd frame data: write of tag %0d ended with ERR after a 9-word frame %s",
                   tag, place));
  for (int m = 0; m < 3; m++)
    if (row_accesses(1, m, row, first, u_board.cycle + 1) == 0)
      fail($sformatf("odd frame data: member %0d got no write of row %0d after a 9-word frame %s",
                     m, row, place));
  u_fw.read(REG_HOST_MBOX, mailbox_status);
  if (mailbox_status[0]) begin
    fail($sformatf("odd frame data: the host receive mailbox holds a frame (%08h)", mailbox_status));
    u_fw.write(REG_HOST_MBOX, 32'h3);
  end
endtask

// The odd frame is the head of a Register D2H from a member that has no command.
task automatic odd_frame_read(input int tag, input longint lba, input int count);
  realtime start;
  longint row;
  longint first;
  longint errors_before;
  int member;
  int idle;
  int position;
  int frame_start;
  bit found;
  bit [31:0] fis[$];
  bit [17:0] words[$];
  bit [31:0] mailbox_status;

  row = row_of(3, lba);
  member = member_of(3, lba);
  idle = (member + 1) % 3;
  first = u_board.cycle;
  errors_before = u_host.error_completions;
  u_host.issue(tag, 1'b0, lba, count);

  // member's read data queued behind its DMA Setup
  start = $realtime;
  found = 1'b0;
  while (!found) begin
    @(negedge lclk);
    for (int t = 0; t < MEMBER_TAGS; t++)
      if (u_drives.busy[member][t] && !u_drives.is_write[member][t] && u_drives.state[member][t] == 2)
        found = 1'b1;
    if (!found && $realtime - start > 200us) begin
      fail($sformatf("odd frame data: member %0d sent no read data", member));
      return;
    end
  end

  // odd frame from the idle member right ahead of the Data FIS
  fis.push_back({8'h00, 8'h40, 4'h4, 4'(idle), FIS_D2H});
  fis.push_back(32'h0);
  fis.push_back(32'h0);
  fis.push_back(32'h0);
  fis.push_back(32'h0);
  odd_words(fis, words);
  position = -1;
  frame_start = 0;
  foreach (u_drives.u_lane.out_words[i])
    if (u_drives.u_lane.out_words[i][16]) begin
      if (position < 0 && u_drives.u_lane.out_words[frame_start][7:0] == FIS_DATA
          && u_drives.u_lane.out_words[frame_start][11:8] == 4'(member)
          && !(frame_start == 0 && u_drives.u_lane.sending))
        position = frame_start;
      frame_start = i + 1;
    end
  if (position < 0) begin
    fail($sformatf("odd frame data: read Data FIS of member %0d not found on the lane", member));
    return;
  end
  foreach (words[i])
    u_drives.u_lane.out_words.insert(position + i, words[i]);
  u_drives.u_lane.frames_pushed++;

  wait_idle(300, "odd frame data: member read");
  if (u_host.error_completions != errors_before)
    fail($sformatf("odd frame data: read of tag %0d ended with ERR after a 9-word frame from member %0d",
                   tag, idle));
  if (row_accesses(0, -1, row, first, u_board.cycle + 1) != 1
      || row_accesses(0, member, row, first, u_board.cycle + 1) != 1)
    fail($sformatf("odd frame data: the read of row %0d took %0d member reads, expected one of member %0d, after a 9-word frame from member %0d",
                   row, row_accesses(0, -1, row, first, u_board.cycle + 1), member, idle));
  u_fw.read(REG_DRIVE_MBOX, mailbox_status);
  if (mailbox_status[0]) begin
    fail($sformatf("odd frame data: the drive receive mailbox holds a frame (%08h)", mailbox_status));
    u_fw.write(REG_DRIVE_MBOX, 32'h3);
  end
endtask
