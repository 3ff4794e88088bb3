--- a/rtl/spi_regs.sv	2026-12-24 16:43:10.811984949 +0000
+++ b/rtl/spi_regs.sv	2026-12-24 17:15:16.336257149 +0000
@@ -141,6 +141,8 @@
   logic        ports_stopped;
   logic        wants_special;
   logic        control_refused;
+  logic        config_refused;
+  logic        datapath_idle;
 
   spi_slave u_slave (
     .spi_clk        (spi_clk),
@@ -208,6 +210,12 @@
   assign ports_stopped = host_reset && drive_reset && host_lanes_stopped && drive_lanes_stopped;
   assign wants_special = (command_data[2] && !datapath_reset) || command_data[5];
   assign control_refused = wants_special && (!ports_stopped || (command_data[2] && command_data[5]));
+  // A CONFIG write is refused as a whole when its member count lies outside
+  // 3 to 5, or differs from the current count while the datapath is not held
+  // in reset with both ports stopped: no command or row may see two counts.
+  assign datapath_idle = datapath_reset && ports_stopped;
+  assign config_refused = command_data[2:0] < 3'd3 || command_data[2:0] > 3'd5 ||
+                          (command_data[2:0] != cfg_member_count && !datapath_idle);
 
   // READ DATA
   always_comb begin
@@ -373,8 +381,10 @@
               refused <= 1'b1;
             end else begin
               refused <= 1'b0;
-              host_reset <= command_data[0] || hold_ports;
-              drive_reset <= command_data[1] || hold_ports;
+              // A write that starts the datapath reset or MBIST keeps both
+              // port resets, or a port could take a transfer from then on.
+              host_reset <= command_data[0] || hold_ports || command_data[2] || command_data[5];
+              drive_reset <= command_data[1] || hold_ports || command_data[2] || command_data[5];
               datapath_reset <= command_data[2];
               drive_enable <= command_data[3] && !drive_reset && !datapath_reset;
               host_fw_data <= command_data[4];
@@ -385,11 +395,17 @@
             end
           end
           ADDR_CONFIG: begin
-            if (command_data[2:0] >= 3'd3 && command_data[2:0] <= 3'd5) begin
+            if (config_refused) begin
+              refused <= 1'b1;
+            end else begin
               cfg_member_count <= command_data[2:0];
+              // Failed members are only added while the datapath runs, so that
+              // a write built from an older read keeps a failure that the chip
+              // has reported since; they are cleared inside the datapath reset.
+              cfg_failed_members <= (datapath_idle ? command_data[12:8] : cfg_failed_members | command_data[12:8])
+                                    | hw_failed_set;
+              cfg_timeout <= command_data[31:16];
             end
-            cfg_failed_members <= command_data[12:8] | hw_failed_set;
-            cfg_timeout <= command_data[31:16];
           end
           ADDR_HOST_MBOX: begin
             host_mbox_release <= command_data[0];
