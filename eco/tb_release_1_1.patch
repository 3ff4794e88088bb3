diff --git a/tb/drive_lane_cases.svh b/tb/drive_lane_cases.svh
index 995bb7b..61fa6d9 100644
--- a/tb/drive_lane_cases.svh
+++ b/tb/drive_lane_cases.svh
@@ -669,3 +669,116 @@ task automatic dispatcher_review_29();
   expect_accesses(1, 4, lba / 32, 0, 1, "review 29");
   review_end("review 29");
 endtask
+
+// Until the record shows a member's write Data FIS as due. The DMA Setup can wait on the lane
+// behind other member frames, so the time since the model queued it is not enough.
+task automatic wait_data_due(input int member, input int limit_us);
+  realtime start;
+  start = $realtime;
+  while (!data_due_at(member, u_board.cycle)) begin
+    @(posedge lclk);
+    if ($realtime - start > limit_us * 1us) begin
+      fail($sformatf("member %0d had no Data FIS due after %0d us", member, limit_us));
+      return;
+    end
+  end
+endtask
+
+// D16: the held Data FIS of a read-modify-write's data write, whose member another of its
+// commands fails. A slow read of the member goes out while the write's data phase runs, and the
+// member ends it with ERR while the write's Data FIS is held. The Data FIS never reaches the
+// member, the row ends with its parity write, and the read is rebuilt from the other members.
+task automatic dispatcher_review_32();
+  longint event_cycle;
+  longint write_lba;
+  longint read_lba;
+  int read_tag;
+  review_start(5, '0, 0);
+  write_lba = lba_from(1, 150, 4);
+  read_lba = lba_from(1, 155, -1);
+  lane_watch_start();
+
+  // The write comes first, because data phases open in arrival order and the slow read's
+  // phase would hold it.
+  u_drives.hold_status(1, FIS_H2D, CMD_WRITE_FPDMA);
+  u_host.issue(0, 1'b1, write_lba, 1);
+  wait_row_read(1, write_lba / 32, 200);
+  u_drives.slow_next[1] = 100000;
+  u_host.issue(1, 1'b0, read_lba, 1);
+  read_tag = -1;
+  for (int n = 0; n < 2000 && read_tag < 0; n++) begin
+    @(posedge lclk);
+    for (int t = 0; t < MEMBER_TAGS; t++)
+      if (u_drives.busy[1][t] && !u_drives.is_write[1][t])
+        read_tag = t;
+  end
+  if (read_tag < 0) begin
+    fail("review 32: the read did not reach member 1 ahead of the write");
+    return;
+  end
+  wait_member_write(1, 200);
+  wait_data_asked(1, 100);
+  wait_data_due(1, 100);
+
+  // The read's failure is sent by hand, because the model starts no command while a write
+  // waits for its data.
+  u_drives.busy[1][read_tag] = 1'b0;
+  u_drives.send_sdb(1, 1'b1, 32'(1) << read_tag);
+  u_drives.mark_failed(1);
+  event_cycle = u_board.cycle;
+  wait_lclk(100);
+  u_drives.release_status(1);
+
+  // Firmware takes the copy of the ERR frame out of the drive mailbox, which would otherwise
+  // stay full.
+  u_fw.service_members();
+  u_drives.clear_member(1);
+  wait_idle(100, "review 32");
+  lane_watch_stop("review 32");
+  check_held(1, event_cycle, "review 32");
+  check_no_stale_data(1, event_cycle, "review 32");
+  expect_accesses(1, 4, write_lba / 32, 0, 1, "review 32");
+  expect_accesses(0, 1, read_lba / 32, 0, 1, "review 32");
+  review_end("review 32");
+endtask
+
+// D16: the same held Data FIS, ended by an NCQ error that its member reports in a Register D2H.
+// The member drops its queue, firmware reads the drive log and aborts the tags that it names,
+// and the row ends with its parity write. The Data FIS never reaches the member.
+task automatic dispatcher_review_33();
+  longint event_cycle;
+  longint lba;
+  longint logs;
+  longint aborts;
+  int tag;
+  realtime start;
+  review_start(5, '0, 0);
+  lba = lba_from(1, 160, 4);
+  logs = u_fw.logs_read;
+  aborts = u_fw.aborts_named;
+  lane_watch_start();
+  u_drives.hold_status(1, FIS_H2D, CMD_WRITE_FPDMA);
+  u_host.issue(0, 1'b1, lba, 1);
+  wait_member_write(1, 200);
+  wait_data_asked(1, 100);
+  wait_data_due(1, 100);
+  tag = member_write_tag(1);
+  u_drives.raise_ncq_error(1, tag);
+  event_cycle = u_board.cycle;
+  wait_lclk(100);
+  u_drives.release_status(1);
+  start = $realtime;
+  do begin
+    u_fw.service_members();
+  end while (u_fw.logs_read == logs && $realtime - start < 100us);
+  wait_idle(100, "review 33");
+  lane_watch_stop("review 33");
+  if (u_fw.logs_read == logs)
+    fail("review 33: firmware read no drive log");
+  if (u_fw.aborts_named == aborts)
+    fail("review 33: the drive log named no tag");
+  check_held(1, event_cycle, "review 33");
+  check_no_stale_data(1, event_cycle, "review 33");
+  expect_accesses(1, 4, lba / 32, 0, 1, "review 33");
+  review_end("review 33");
+endtask
diff --git a/tb/drive_model.sv b/tb/drive_model.sv
index dd244c6..cf73c76 100644
--- a/tb/drive_model.sv
+++ b/tb/drive_model.sv
@@ -475,17 +475,8 @@ module drive_model (
       return;
     end
     if (ncq_error_next[m]) begin
-      // The drive drops its whole queue and waits for its log to be read.
       ncq_error_next[m] = 1'b0;
-      error_tag[m] = tag;
-      for (int t = 0; t < MEMBER_TAGS; t++)
-        if (busy[m][t]) begin
-          aborted[m][t] = 1'b1;
-          busy[m][t] = 1'b0;
-        end
-      error_state[m] = 1'b1;
-      send_d2h(m, 8'h51, 8'h04, 32'h0, 8'h00);
-      mark_failed(m);
+      raise_ncq_error(m, tag);
       return;
     end
     if (fail_reads[m] > 0 || fail_read_lba[m] == member_lba[m][tag]) begin
@@ -504,6 +495,23 @@ module drive_model (
     due[m][tag] = cycle + $urandom_range(latency_max / 2 + settle_min, settle_min);
   endfunction
 
+  // NCQ ERROR
+  // The drive drops its whole queue, a write whose data it asked for included, reports the error
+  // in a Register D2H and waits for its log to be read. The log names the given tag as the
+  // failed command and every dropped tag as aborted.
+  function automatic void raise_ncq_error(int m, int tag);
+    error_tag[m] = tag;
+    for (int t = 0; t < MEMBER_TAGS; t++)
+      if (busy[m][t]) begin
+        aborted[m][t] = 1'b1;
+        busy[m][t] = 1'b0;
+      end
+    open_write[m] = -1;
+    error_state[m] = 1'b1;
+    send_d2h(m, 8'h51, 8'h04, 32'h0, 8'h00);
+    mark_failed(m);
+  endfunction
+
   function automatic void report();
     for (int m = 0; m < starling_tb.u_board.members; m++) begin
       $display("drive: member %0d: %0d outstanding, open write %0d, error %0d, silent %0d, held %0d",
diff --git a/tb/firmware.sv b/tb/firmware.sv
index f70a7cc..10a3b84 100644
--- a/tb/firmware.sv
+++ b/tb/firmware.sv
@@ -242,6 +242,18 @@ module firmware;
     member_resets++;
   endtask
 
+  // MEMBER COUNT
+  // The chip takes a new count, or clears a failed bit, only while the datapath reset is
+  // active with both ports stopped, so the port resets must already be set. They stay set afterwards, because the
+  // datapath reset holds them until its own end.
+  task automatic set_members(input bit [31:0] value);
+    wait_status(32'h3, 94, "lanes stopped before a member count change");
+    set_control(32'h3 | (1 << CTRL_DATAPATH));
+    forget_mailboxes();
+    write_config(value);
+    set_control(32'h3);
+  endtask
+
   // BRING-UP
   task automatic bring_up(input int members, input bit [4:0] failed, input int timeout_units);
     bit [31:0] id;
@@ -249,7 +261,10 @@ module firmware;
     read(REG_ID, id);
     if (id != CHIP_ID)
       fail($sformatf("ID reads %08h", id));
-    write_config({16'(timeout_units), 3'b0, failed, 5'b0, 3'(members)});
+    if (3'(members) != config_value[2:0])
+      set_members({16'(timeout_units), 3'b0, failed, 5'b0, 3'(members)});
+    else
+      write_config({16'(timeout_units), 3'b0, failed, 5'b0, 3'(members)});
     set_control(32'h0);
     starling_tb.u_board.set_layout(members, failed);
     healthy = 5'((1 << members) - 1) & ~failed;
diff --git a/tb/member_count_cases.svh b/tb/member_count_cases.svh
new file mode 100644
index 0000000..635750d
--- /dev/null
+++ b/tb/member_count_cases.svh
@@ -0,0 +1,132 @@
+// MEMBER COUNT RULE
+// A refused CONFIG write sets STATUS.refused and leaves every field as it was. An accepted
+// CONTROL write then clears STATUS.refused, so that the next case sees its own refusal.
+task automatic config_refused(input string what, input bit [31:0] expected);
+  u_fw.expect_register(REG_STATUS, 32'h1 << STAT_REFUSED, 32'h1 << STAT_REFUSED, {what, ": STATUS.refused"});
+  u_fw.expect_register(REG_CONFIG, 32'hFFFF_1F07, expected & 32'hFFFF_1F07, {what, ": CONFIG"});
+endtask
+
+task automatic config_served(input string what, input bit [31:0] expected);
+  u_fw.expect_register(REG_STATUS, 32'h1 << STAT_REFUSED, 32'h0, {what, ": STATUS.refused"});
+  u_fw.expect_register(REG_CONFIG, 32'hFFFF_1F07, expected & 32'hFFFF_1F07, {what, ": CONFIG"});
+endtask
+
+task automatic check_in_flight(input string what);
+  if (u_host.outstanding() == 0)
+    fail({what, ": no host command in flight at the CONFIG write"});
+endtask
+
+// Power-on with the count set by hand. Inside the datapath reset, out-of-range counts that
+// also carry a timeout and failed members are refused, and the wanted count is taken. A
+// count change written in the next transfer after the datapath reset ends is refused. The
+// SPI port cannot land it closer, since one SPI bit lasts about 11 clk cycles.
+task automatic count_rule_power_on(input int members);
+  bit [31:0] value;
+  int counts[4];
+  int other;
+  u_host.write_fis_sectors = 4;
+  #200ns;
+  rst_n = 1'b1;
+  wait_lclk(4);
+  checking = 1'b1;
+  #200ns;
+
+  u_fw.wait_status(32'h3, 94, "count rule: lanes stopped at bring-up");
+  u_fw.set_control(32'h3 | (1 << CTRL_DATAPATH));
+  u_fw.forget_mailboxes();
+
+  // Out-of-range counts at bring-up
+  counts = '{0, 2, 6, 7};
+  foreach (counts[i]) begin
+    u_fw.write(REG_CONFIG, {16'h0123, 3'b0, 5'b10101, 5'b0, 3'(counts[i])});
+    config_refused($sformatf("count rule: %0d members at bring-up", counts[i]), 32'h3);
+    u_fw.set_control(u_fw.control);
+  end
+
+  // Count taken at bring-up
+  value = {16'h0, 13'h0, 3'(members)};
+  u_fw.write_config(value);
+  config_served($sformatf("count rule: %0d members at bring-up", members), value);
+
+  // Count change right after the datapath reset
+  other = members == 3 ? 4 : 3;
+  u_fw.set_control(32'h3);
+  u_fw.write(REG_CONFIG, {16'h0, 13'h0, 3'(other)});
+  config_refused($sformatf("count rule: %0d members just after the datapath reset", other), value);
+
+  // The release 1.0 register file takes the change, so the count is written back to keep the
+  // rest of the run on its own layout there.
+  u_fw.write_config(value);
+  u_fw.set_control(32'h0);
+  u_board.set_layout(members, '0);
+  u_fw.reset_members(5'((1 << members) - 1));
+  u_fw.set_control(32'h1 << CTRL_DRIVE_EN);
+  u_drives.set_enabled(1'b1);
+endtask
+
+// After MBIST: a new count inside the datapath reset with traffic on the new layout, an
+// out-of-range count and a count change in traffic, then a member marked failed in traffic.
+task automatic count_rule_in_traffic();
+  bit [31:0] value;
+  int member;
+
+  // Four members after a datapath reset
+  u_fw.set_control(u_fw.control | 32'h3);
+  u_drives.set_enabled(1'b0);
+  u_fw.wait_status(32'h3, 94, "count rule: lanes stopped before the count change");
+  u_fw.set_control(32'h3 | (1 << CTRL_DATAPATH));
+  u_fw.forget_mailboxes();
+  value = {16'h0, 13'h0, 3'd4};
+  u_fw.write_config(value);
+  config_served("count rule: 4 members inside the datapath reset", value);
+  u_fw.set_control(32'h3);
+  u_fw.set_control(32'h0);
+  u_board.set_layout(4, '0);
+  u_fw.enable_drives(5'b01111);
+  random_traffic(8, 4, 0, 6, 60, 1);
+  wait_idle(300, "count rule: traffic at 4 members");
+  random_traffic(6, 4, 0, 6, 0, 1);
+  wait_idle(300, "count rule: reads at 4 members");
+  u_board.check_rows();
+
+  // Out-of-range count in traffic, with a new timeout
+  random_traffic(6, 4, 0, 6, 50, 1);
+  check_in_flight("count rule: 6 members in traffic");
+  u_fw.write(REG_CONFIG, {16'h0FFF, u_fw.config_value[15:3], 3'd6});
+  config_refused("count rule: 6 members in traffic", u_fw.config_value);
+  wait_idle(300, "count rule: traffic around 6 members");
+  u_fw.write_config(u_fw.config_value);
+  u_fw.set_control(u_fw.control);
+  u_board.check_rows();
+
+  // Count change in traffic
+  random_traffic(8, 4, 0, 6, 50, 1);
+  check_in_flight("count rule: 3 members in traffic");
+  u_fw.write(REG_CONFIG, {u_fw.config_value[31:3], 3'd3});
+  config_refused("count rule: 3 members in traffic", u_fw.config_value);
+  wait_idle(300, "count rule: traffic around 3 members");
+  random_traffic(6, 4, 0, 6, 0, 1);
+  wait_idle(300, "count rule: reads after 3 members");
+  u_board.check_rows();
+  u_fw.write_config(u_fw.config_value);
+  u_fw.set_control(u_fw.control);
+
+  // Member marked failed in traffic
+  member = 2;
+  random_traffic(4, 4, 0, 6, 0, 1);
+  check_in_flight("count rule: member marked failed");
+  u_fw.write_config(u_fw.config_value | (32'h100 << member));
+  u_board.failed = 5'(1 << member);
+  config_served("count rule: member marked failed in traffic", u_fw.config_value);
+  wait_idle(300, "count rule: reads around the failed mark");
+  check_failed("count rule: member marked failed in traffic");
+  for (int row = 0; row < 4; row++)
+    u_host.issue(row, 1'b0, find_lba(member, row * 4) + row, 1);
+  wait_idle(300, "count rule: one-sector degraded reads");
+  u_host.issue(0, 1'b0, find_lba(member, 0), 8);
+
+  // The read brings three 4 KB chunks over the drive lane and sends one to the host, at 41 us
+  // a chunk, so it takes about 175 us.
+  wait_idle(300, "count rule: one-chunk degraded read");
+  return_members("count rule: marked member");
+endtask
diff --git a/tb/register_rule_cases.svh b/tb/register_rule_cases.svh
new file mode 100644
index 0000000..ce982f6
--- /dev/null
+++ b/tb/register_rule_cases.svh
@@ -0,0 +1,101 @@
+// RETURNING MEMBERS
+// The failed bits are cleared inside the datapath reset with both lanes stopped. The bench
+// then formats the array again, because a returned member still holds old chunks of the rows
+// written while it was failed.
+task automatic return_members(input string what);
+  u_board.check_rows();
+  u_fw.set_control(u_fw.control | 32'h3);
+  u_drives.set_enabled(1'b0);
+  u_fw.wait_status(32'h3, 94, {what, ": lanes stopped"});
+  u_fw.set_control(32'h3 | (1 << CTRL_DATAPATH));
+  u_fw.forget_mailboxes();
+  u_fw.write_config({16'(review_timeout), 13'h0, 3'(u_board.members)});
+  u_board.failed = '0;
+  check_failed({what, ": failed member cleared inside the datapath reset"});
+  u_fw.set_control(32'h3);
+  u_fw.set_control(32'h0);
+  u_board.set_layout(u_board.members, '0);
+  u_fw.enable_drives(5'((1 << u_board.members) - 1));
+endtask
+
+// A host command sent while the host port is held in reset gets no answer.
+task automatic host_command_dropped(input string what);
+  longint frames;
+  frames = u_host.u_lane.frames_received;
+  u_host.quiet = 1'b1;
+  u_host.issue(31, 1'b0, find_lba(0, 70), 1);
+  wait_lclk(200);
+  if (u_host.u_lane.frames_received != frames)
+    fail($sformatf("%s: the host port answered a command", what));
+  u_host.abort_all();
+  u_host.quiet = 1'b0;
+endtask
+
+// REGISTER REVIEW CASES
+// C5: member 1 fails a write, and firmware then writes CONFIG from its copy of before the
+// failure with a new timeout. The failed bit must stay, and the read of the chunk must be
+// rebuilt from the other members. Member 1 stays failed until case 6 returns it.
+task automatic register_review_5();
+  int member;
+  longint lba;
+  review_start(3, '0, 0);
+  member = 1;
+  lba = find_lba(member, 60);
+  u_drives.fail_writes[member] = 1;
+  u_host.issue(0, 1'b1, lba, 1);
+  wait_idle(100, "register review 5: failing write");
+  u_fw.write(REG_MEMBER_EVENTS, 32'h1 << member);
+  u_fw.write_config({16'd32, u_fw.config_value[15:0]});
+  check_failed("register review 5: CONFIG written from a copy older than the failure");
+  u_host.issue(1, 1'b0, lba, 1);
+  wait_idle(100, "register review 5: read of the failed chunk");
+endtask
+
+// C6: firmware marks member 1 failed, then clears its bit while a degraded write planned
+// without it waits for its parity write. The bit must stay. Inside the datapath reset the
+// clear is taken.
+task automatic register_review_6();
+  int member;
+  int parity;
+  longint lba;
+  member = 1;
+  set_failed(u_board.failed | 5'(1 << member));
+  lba = find_lba(member, 63);
+  parity = parity_member(u_board.members, row_of(u_board.members, lba));
+  u_drives.hold_done[parity] = 1'b1;
+  u_host.issue(0, 1'b1, lba, 1);
+  wait_member_write_done(parity, 200);
+  u_fw.write_config(u_fw.config_value & ~(32'h100 << member));
+  check_failed("register review 6: failed member cleared in traffic");
+  if (!u_host.busy[0])
+    fail("register review 6: the write ended before the clearing write");
+  u_drives.hold_done[parity] = 1'b0;
+  wait_idle(100, "register review 6: degraded write");
+  return_members("register review 6");
+endtask
+
+// C13: with both ports stopped, CONTROL 0000_0006h starts the datapath reset and 0000_0022h
+// starts MBIST. After each, both port resets must read set, the host lanes stopped, and a
+// host command must get no answer. The case ends with MBIST done and both ports stopped, so
+// it goes where the run follows MBIST with its own datapath reset.
+task automatic register_review_13();
+  u_fw.set_control(u_fw.control | 32'h3);
+  u_drives.set_enabled(1'b0);
+  u_fw.wait_status(32'h3, 94, "register review 13: lanes stopped");
+  u_fw.set_control(32'h6);
+  u_fw.forget_mailboxes();
+  u_fw.expect_register(REG_CONTROL, 32'h7, 32'h7, "register review 13: CONTROL after 0000_0006h");
+  u_fw.expect_register(REG_STATUS, 32'h7, 32'h7, "register review 13: STATUS after 0000_0006h");
+  host_command_dropped("register review 13 in the datapath reset");
+  u_fw.set_control(32'h3);
+
+  u_fw.wait_status(32'h3, 94, "register review 13: lanes stopped before MBIST");
+  u_fw.set_control(32'h22);
+  u_fw.forget_mailboxes();
+  u_fw.expect_register(REG_CONTROL, 32'h3, 32'h3, "register review 13: CONTROL after 0000_0022h");
+  u_fw.expect_register(REG_STATUS, 32'h1B, 32'hB, "register review 13: STATUS after 0000_0022h");
+  host_command_dropped("register review 13 in MBIST");
+  u_fw.set_control(32'h3);
+  u_fw.wait_status(32'h13, 400, "register review 13: MBIST done");
+  u_fw.expect_register(REG_STATUS, 32'h38, 32'h30, "register review 13: MBIST pass");
+endtask
diff --git a/tb/starling_tb.sv b/tb/starling_tb.sv
index f8e8ea1..c2a08cc 100644
--- a/tb/starling_tb.sv
+++ b/tb/starling_tb.sv
@@ -298,7 +298,7 @@ module starling_tb;
 
   // Reconfigure the array while idle; the members start from their initial content.
   task automatic set_layout(input int members, input bit [4:0] failed, input int timeout_units);
-    u_fw.write_config({16'(timeout_units), 3'b0, failed, 5'b0, 3'(members)});
+    change_config({16'(timeout_units), 3'b0, failed, 5'b0, 3'(members)});
     u_board.set_layout(members, failed);
   endtask
 
@@ -306,10 +306,27 @@ module starling_tb;
     bit [31:0] config_value;
     config_value = u_fw.config_value;
     config_value[12:8] = failed;
-    u_fw.write_config(config_value);
+    change_config(config_value);
     u_board.failed = failed;
   endtask
 
+  // A new member count, or a failed bit cleared, is taken only inside the datapath reset with
+  // both ports stopped, so such a write takes the ports down and brings them back. Failed bits
+  // that the chip has set since firmware last wrote CONFIG count as present.
+  task automatic change_config(input bit [31:0] value);
+    bit [31:0] present;
+    u_fw.read(REG_CONFIG, present);
+    if (value[2:0] == present[2:0] && (present[12:8] & ~value[12:8]) == 0) begin
+      u_fw.write_config(value);
+      return;
+    end
+    u_fw.set_control(u_fw.control | 32'h3);
+    u_drives.set_enabled(1'b0);
+    u_fw.set_members(value);
+    u_fw.set_control(32'h0);
+    u_fw.enable_drives(5'((1 << value[2:0]) - 1) & ~value[12:8]);
+  endtask
+
   // The chip's failed members must be the ones the bench expects.
   task automatic check_failed(input string what);
     bit [31:0] config_value;
diff --git a/tb/starling_tests.svh b/tb/starling_tests.svh
index a6ca93e..02c611c 100644
--- a/tb/starling_tests.svh
+++ b/tb/starling_tests.svh
@@ -247,9 +247,12 @@ task automatic test_slots();
   check_failed("rerun");
   u_board.check_rows();
 
-  // Fifteen lock entries in use: the oldest read waits at its member, thirteen reads that
-  // cannot be rebuilt with members 0 and 1 failed wait behind it for their turn, and a
-  // read-modify-write on members 3 and 4 takes entry 14.
+  // Twenty lock entries in use: the oldest read waits at its member, thirteen reads that
+  // cannot be rebuilt with members 0 and 1 failed wait behind it for their turn, a read on
+  // member 3 or 4 takes entry 14, four more reads that cannot be rebuilt take entries 15 to
+  // 18, and a second read on member 3 or 4 takes entry 19. Members 0 and 1 stay failed until
+  // the array is idle, because a failed bit is cleared only inside the datapath reset, and
+  // with two members failed a write would end with ERR from its own row.
   set_failed(5'b00011);
   u_drives.held[2] = 1'b1;
   u_host.issue(10, 1'b0, find_lba(2, 70), 1);
@@ -260,14 +263,21 @@ task automatic test_slots();
   while (u_host.pending_tag.size() != 0 || u_host.d2h_owed != 0)
     @(posedge lclk);
   wait_lclk(20);
-  set_failed('0);
-  u_host.issue(24, 1'b1, entry_row_lba(), 1);
+  u_host.issue(24, 1'b0, entry_row_lba(), 1);
+
+  // four more that end with ERR, then a read on member 3 or 4 in entry 19
+  for (int n = 0; n < 4; n++) begin
+    u_host.issue(25 + n, 1'b0, lba_on(84 + n, 0), 1);
+    u_host.expect_error[25 + n] = 1'b1;
+  end
+  u_host.issue(29, 1'b0, lba_on(88, 3), 1);
   while (u_host.pending_tag.size() != 0 || u_host.d2h_owed != 0)
     @(posedge lclk);
   wait_lclk(20);
   u_drives.held[2] = 1'b0;
-  wait_idle(300, "fifteen row operations");
+  wait_idle(300, "twenty row operations");
   u_board.check_rows();
+  set_failed('0);
   check_quiet_queue("after slot tests");
   dispatcher_review_21();
 endtask
@@ -404,6 +414,8 @@ task automatic test_errors();
   dispatcher_review_27();
   dispatcher_review_28();
   dispatcher_review_29();
+  dispatcher_review_32();
+  dispatcher_review_33();
 endtask
 
 // Drive port reset, member reset and enable, with the host port left running
@@ -983,10 +995,12 @@ task automatic test_minreset();
       reset_after_command(answer - step * clk_period,
                           $sformatf("chip reset %0d clk cycles before an answer", step));
 
-  // In each clk cycle after an SPI write ends, while it crosses into clk
+  // In each clk cycle after an SPI write ends, while it crosses into clk. The write keeps the
+  // member count, which the chip would refuse to change here, and sets the timeout and a
+  // failed member instead.
   for (int step = 0; step < 8; step++) begin
     fork
-      u_fw.write(REG_CONFIG, 32'h5);
+      u_fw.write(REG_CONFIG, 32'h0040_0103);
       begin
         wait (spi_cs_n === 1'b0);
         wait (spi_cs_n === 1'b1);
@@ -995,7 +1009,7 @@ task automatic test_minreset();
       end
     join
     #200ns;
-    u_fw.expect_register(REG_CONFIG, 32'h7, 32'h3,
+    u_fw.expect_register(REG_CONFIG, 32'hFFFF_1F07, 32'h3,
                          $sformatf("CONFIG in the first transfer after a reset %0d clk cycles behind its write", step));
   end
 
@@ -1042,7 +1056,7 @@ endtask
 task automatic test_mbist();
   bit [31:0] value;
   realtime start;
-  power_on(5, '0, 0);
+  count_rule_power_on(5);
   random_traffic(2, 2, 0, 4, 100, 1);
   wait_idle(300, "fill before MBIST");
 
@@ -1067,6 +1081,7 @@ task automatic test_mbist();
     fail($sformatf("MBIST took %0d us", int'(($realtime - start) / 1us)));
   u_fw.expect_register(REG_STATUS, 32'h38, 32'h30, "MBIST pass");
   u_fw.expect_register(REG_MBIST_FAIL, 32'h3FFF, 32'h0, "MBIST fail flags");
+  register_review_13();
 
   // The datapath reset clears what MBIST left, then the ports come back.
   u_fw.set_control(32'h3 | (1 << CTRL_DATAPATH));
@@ -1078,6 +1093,7 @@ task automatic test_mbist();
   random_traffic(2, 2, 0, 6, 50, 1);
   wait_idle(300, "traffic after MBIST");
   u_board.check_rows();
+  count_rule_in_traffic();
 endtask
 
 // THROUGHPUT
@@ -1114,6 +1130,8 @@ task automatic test_stream();
   dispatcher_review_17();
   u_board.check_rows();
   run_scenario("basic3");
+  register_review_5();
+  register_review_6();
 
   // The dispatcher review cases at three members
   u_drives.latency_max = 20;
@@ -1970,3 +1988,5 @@ task automatic dispatcher_review_31();
 endtask
 
 `include "drive_lane_cases.svh"
+`include "register_rule_cases.svh"
+`include "member_count_cases.svh"
diff --git a/tb/tag_index_check.sv b/tb/tag_index_check.sv
new file mode 100644
index 0000000..0e251a2
--- /dev/null
+++ b/tb/tag_index_check.sv
@@ -0,0 +1,93 @@
+module tag_index_check
+  import starling_pkg::MAX_MEMBERS, starling_pkg::MEMBER_TAGS;
+(
+  input logic       clk,
+  input logic       rst_n,
+  input logic       free_used,
+  input logic [2:0] free_member,
+  input logic       list_used,
+  input logic [5:0] list_tag,
+  input logic       end_used,
+  input logic [5:0] end_tag,
+  input logic       tx_used,
+  input logic [5:0] tx_tag,
+  input logic       setup_used,
+  input logic [5:0] setup_tag,
+  input logic [7:0] setup_sum,
+  input logic       start_used,
+  input logic [5:0] start_tag,
+  input logic [7:0] start_sum
+);
+
+  localparam int TAGS = MAX_MEMBERS * MEMBER_TAGS;
+  localparam int GROUPS = 6;
+
+  string  names [GROUPS] = '{"free tag search", "list free", "end pick", "transmit pick",
+                              "DMA Setup", "read data start"};
+  longint uses [GROUPS];
+  int     highest [GROUPS];
+  longint errors;
+
+  initial begin
+    foreach (uses[g]) begin
+      uses[g] = 0;
+      highest[g] = -1;
+    end
+    errors = 0;
+  end
+
+  function automatic void judge(int group, bit used, int index);
+    if (!used)
+      return;
+    uses[group]++;
+    if (index > highest[group])
+      highest[group] = index;
+    if (index < TAGS)
+      return;
+    errors++;
+    if (errors <= 10)
+      $error("tag index: %s uses tag %0d, beyond the %0d tags, at %0t", names[group], index, TAGS, $time);
+  endfunction
+
+  // The search reads tags from member * 12 up to member * 12 + 11 and skips any past the end,
+  // so a member of 5 or more would drop a tag that the list needs.
+  always @(posedge clk) begin
+    if (rst_n) begin
+      judge(0, free_used, int'(free_member) * MEMBER_TAGS + MEMBER_TAGS - 1);
+      judge(1, list_used, int'(list_tag));
+      judge(2, end_used, int'(end_tag));
+      judge(3, tx_used, int'(tx_tag));
+
+      // The receive tags are member * 12 + tag cut to six bits. Their full sums are held
+      // to the same bound, since a wrapped sum would name a tag in range.
+      judge(4, setup_used, (setup_sum >= 8'(TAGS)) ? int'(setup_sum) : int'(setup_tag));
+      judge(5, start_used, (start_sum >= 8'(TAGS)) ? int'(start_sum) : int'(start_tag));
+    end
+  end
+
+  final begin
+    if ($test$plusargs("tag_index_counts"))
+      foreach (uses[g])
+        $display("tag index: %s, %0d uses checked, highest tag %0d", names[g], uses[g], highest[g]);
+  end
+
+endmodule
+
+bind dispatcher tag_index_check u_tag_index (
+  .clk         (clk),
+  .rst_n       (rst_n),
+  .free_used   ((seq_state == Q_LIST) && (seq_list != 4'd10) && list_needed),
+  .free_member (seq_list[3:1]),
+  .list_used   ((seq_state == Q_FREE_WAIT) && ctx_back[C_SEQ]),
+  .list_tag    (seq_tag),
+  .end_used    (end_valid),
+  .end_tag     (end_pick),
+  .tx_used     ((tx_state == TX_WAIT) && ctx_back[C_TX]),
+  .tx_tag      (tx_tag),
+  .setup_used  (rx_fis && (rx_type == FIS_DMA_SETUP) && rxq_tag_ok),
+  .setup_tag   (rx_dma_tag),
+  .setup_sum   (8'(rx_member[2:0]) * 8'(MEMBER_TAGS) + 8'(rxq_tags[3:0])),
+  .start_used  (rx_take && (rxq_kind == MSG_DATA_START) && rx_member_ok && read_tag_valid[rx_member[2:0]]),
+  .start_tag   (rx_read_tag),
+  .start_sum   (8'(rx_member[2:0]) * 8'(MEMBER_TAGS) + 8'(read_tag[rx_member[2:0]]))
+);
