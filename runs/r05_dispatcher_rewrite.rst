Placement with the rewritten dispatcher
=======================================

Commit 0d82b8c replaces the dispatcher with the version built around one
shared row planner and the member-context memory.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 04
     - Run 05
   * - Synthesized cells
     - 79,041
     - 70,551
   * - Registers
     - 14,079
     - 12,826
   * - Placed instances (core)
     - 98,062
     - 85,827
   * - Die
     - 3280 um
     - 3223 um
   * - clk setup WNS / TNS
     - -1.530 / -54.0 ns
     - -4.774 / -6.2 ns
   * - Failing clk endpoints
     - 405
     - 5
   * - clk hold WNS
     - -0.682 ns
     - -0.679 ns

The dispatcher paths are gone, and only five endpoints fail. The worst
three are the BIST compare of two bank wrappers, where a ``nor4_1`` drives
0.18 pF with a 4.56 ns slew::

    u_core.u_buffer.gen_bank[3].u_bank.rdata[38] -> ... u_bist.bist_fail   -4.77 ns
    _082704_/Y   limit 2.51   slew 4.56   (max slew, VIOLATED)

Placement repair left these nets over the slew limit. The repair log also
reports every SRAM ``A_DOUT`` pin over its capacitance limit (RSZ-9601 on
896 drivers), which needs a look at the pin registers' placement. The
other two failures are the SRAM read cycle (``A_DOUT`` 6.82 ns after an
ideal clock, -0.38 ns), which the early macro clock of the clock-tree stage
is meant to cover.

Not yet done: timing repair after placement, the clock tree and hold
repair, so the figure is not the within-5% placed timing that the plan
asks for.
