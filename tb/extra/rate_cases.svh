// RATE CASES
task automatic test_stream_rows();
  fail("stream_rows: not written");
endtask
