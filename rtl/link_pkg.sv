// Row formats of the link port FIFOs.
package link_pkg;

  // RECEIVE FIFO ROW {tag, data}
  // Lane words are written straight into their 16-bit part of the row being
  // filled, and the tag is written when the row is pushed.
  parameter int RX_TAG_BITS = 3;
  parameter logic [2:0] TAG_FULL = 3'd0;     // two DWORDs, DWORD n in bits 31:0
  parameter logic [2:0] TAG_HALF = 3'd1;     // DWORD 0 of a frame alone in bits 31:0
  parameter logic [2:0] TAG_MARK = 3'd2;     // first row after the lane leaves reset
  parameter logic [2:0] TAG_BROKEN = 3'd3;   // end of a frame with an odd word count or lost words
  parameter logic [2:0] TAG_END = 3'd4;      // end of a frame, ORed with the two flags below

  // END TAG FLAGS
  parameter int END_GOOD = 1;       // the status word was good
  parameter int END_LEFTOVER = 0;   // one more DWORD in bits 31:0

endpackage
