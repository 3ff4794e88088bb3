// PORT CASES
task automatic test_dma_activate_host();
  fail("dma_activate_host: not written");
endtask

task automatic test_dma_activate_drive();
  fail("dma_activate_drive: not written");
endtask

task automatic test_odd_frame_data();
  fail("odd_frame_data: not written");
endtask
