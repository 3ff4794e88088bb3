// MEMBER CASES
task automatic test_member_ncq_error();
  fail("member_ncq_error: not written");
endtask

task automatic test_reset_done_after_reset();
  fail("reset_done_after_reset: not written");
endtask

task automatic test_read_no_data();
  fail("read_no_data: not written");
endtask

task automatic test_reissue_timeout();
  fail("reissue_timeout: not written");
endtask
