// Dumps the core's signals in short slices of a run, for their toggle rate.
module activity_window;
  timeunit 1ns;
  timeprecision 1ps;

  longint start_ns;
  longint slice_ns;
  longint gap_ns;
  int slices;
  string file;

  initial begin
    if (!$value$plusargs("activity_start_ns=%d", start_ns))
      start_ns = 500000;
    if (!$value$plusargs("activity_slice_ns=%d", slice_ns))
      slice_ns = 5000;
    if (!$value$plusargs("activity_gap_ns=%d", gap_ns))
      gap_ns = 150000;
    if (!$value$plusargs("activity_slices=%d", slices))
      slices = 10;
    if (!$value$plusargs("activity_vcd=%s", file))
      file = "activity.vcd";
    $dumpfile(file);
    $dumpvars(0, starling_tb.dut.u_core);
    $dumpoff;
    #(start_ns * 1ns);
    repeat (slices) begin
      $dumpon;
      #(slice_ns * 1ns);
      $dumpoff;
      #(gap_ns * 1ns);
    end
  end
endmodule
