// DRIVE CASES
task automatic test_pio_data_member();
  fail("pio_data_member: not written");
endtask

task automatic test_port_reset_tx_data();
  fail("port_reset_tx_data: not written");
endtask
