Placement after the unit reductions
===================================

Commit e94ed72 carries the reduced completion unit and lock table (per-entry
key clock gates), the 32-bit rows in the mapper and lock table, and the
crossbar and link-port request registers that took the run 02 path apart.
The dispatcher is still the first version.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 03
     - Run 04
   * - Synthesized cells
     - 85,810
     - 79,041
   * - Registers
     - 14,883
     - 14,079
   * - Placed instances (core)
     - 104,545
     - 98,062
   * - Die
     - 3317 um
     - 3280 um
   * - clk setup WNS / TNS
     - -0.840 / -182.5 ns
     - -1.530 / -54.0 ns
   * - Failing clk endpoints
     - 546
     - 405
   * - clk hold WNS
     - -0.694 ns
     - -0.682 ns

The total negative slack fell by two thirds, but the worst path got worse.
It runs from the dispatcher's order-ring pointer (``ring_phase``) through
the list lookup into the member-context SRAM wrapper's address register,
1.53 ns short. The next group is the SRAM read cycle itself: ``A_DOUT``
arrives 6.77 ns after an ideal clock, 0.66 ns short of the bank's output
register, which the early macro clock of the clock-tree stage covers (the
plan gives the read cycle the same 0.8 ns as the input hold).

The dispatcher is being rewritten around its context memory, which removes
the order ring, but it is not in this run.
