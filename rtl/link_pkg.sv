// Entry formats of the link port FIFOs.
package link_pkg;

  // RECEIVE FIFO ENTRY {tag, data}
  parameter int RX_ENTRY_BITS = 66;
  parameter logic [1:0] ENTRY_FULL = 2'd0;   // two DWORDs, DWORD n in bits 31:0
  parameter logic [1:0] ENTRY_HALF = 2'd1;   // DWORD 0 of a frame alone in bits 31:0
  parameter logic [1:0] ENTRY_END = 2'd2;    // status word and frame flags
  parameter logic [1:0] ENTRY_MARK = 2'd3;   // first entry after the lane leaves reset

  // END ENTRY FIELDS
  parameter int END_ODD = 16;       // odd number of FIS words
  parameter int END_DROPPED = 17;   // words lost to a full FIFO
  parameter int END_LEFTOVER = 18;  // one more DWORD in bits 63:32

  // TRANSMIT FIFO ENTRY {half, data}
  parameter int TX_ENTRY_BITS = 65;

endpackage
