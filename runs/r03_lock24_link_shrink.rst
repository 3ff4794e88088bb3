Placement with 24 lock entries and the smaller link ports
=========================================================

The same flow on commit ec2bb87, with the lock table at 24 entries, 32-bit
rows in the specification and the reduced link ports and register file.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - Synthesized cells
     - 99,100
     - 85,810
   * - Registers
     - 16,595
     - 14,883
   * - Placed instances (core)
     - about 120,700
     - 104,545
   * - Die
     - 3397 um
     - 3317 um
   * - clk setup WNS / TNS
     - -1.816 / -1046 ns
     - -0.840 / -182.5 ns
   * - Failing clk endpoints
     - 1928
     - 546
   * - clk hold WNS
     - -0.683 ns
     - -0.694 ns

The worst setup paths now start at the dispatcher's member-tag state and end
at its per-entry command counters, about 0.84 ns short. The crossbar path
of run 02 no longer leads. Hold is still the SRAM input hold, left to the
clock-tree stage.

The output pads' slew on their outside pins (2.5 ns into 10 pF against the
cell's 1.2 ns limit) is the board load that the sign-off configuration
holds to the pad's tables instead.
