First full pass to GDS
======================

Run A of the layout flow took the RTL of 24f29ca through placement repair,
the clock trees, routing, the routed ECO, the hand-off views and the GDS
merge with seal ring and fill (flow scripts of 10411ff, GDS scripts of
9a23d08). The whole sign-off command then ran on that layout in every mode
at the slow, typical and fast corners, with the RTL of fa2ae71 for the
function checks.

Placement now legalizes before repair, fixes every register with a direct
SRAM pin in the street in front of that pin, and strips the buffer chains
that the timing-driven global placement leaves on the reset net. That took
the worst placed path from -4.774 ns (run 05, an unbuffered 476 um net in a
bank's BIST compare after legalization moved its gates) to +1.087 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall
     - clk setup WNS
     - lclk setup WNS
     - Hold WNS (clk / lclk)
     - Instances
   * - placement
     - about 2 min
     - +1.087 ns
     - +1.368 ns
     - -0.675 ns (ideal clocks)
     - 87,522
   * - clock trees
     - 160 s
     - +1.202 ns
     - -0.427 ns
     - +0.053 / +0.080 ns
     - 92,452
   * - global route
     - 106 s
     - +0.705 ns
     - -0.526 ns
     - +0.041 / +0.095 ns
     - 97,755
   * - detailed route
     - 361 s
     - +0.400 ns
     - -1.410 ns
     - +0.020 / +0.081 ns
     - about 97,700
   * - routed ECO
     - 74 s
     - +0.399 ns
     - -1.410 ns
     - +0.070 / +0.086 ns
     - 98,036

These are the flow's own figures. Its extraction counts the bond pads'
metal on the link nets, so its lclk output figure is pessimistic. The router
left no violation and no antenna fault. The SRAM clock pins lead their
wrapper registers by 0.78 to 0.90 ns, and lclk insertion is at most 2.94 ns.

Sign-off on the same layout::

    PASS  crossings    12 of 12     PASS  routing  5 of 5      PASS  gatesim  24 of 24
    PASS  equiv         6 of 6      PASS  power    5 of 5      PASS  ir        2 of 2
    FAIL  slack        56 of 63     output_setup -0.382 ns, setup -0.352 ns,
                                    recovery -0.211 ns, shift hold -0.008 ns
    FAIL  electrical   22 of 28     4 slew pins (2.539 ns), 3 capacitance pins (319 fF)
    FAIL  clocks       22 of 24     lclk port skew 0.928 ns against 0.6
    FAIL  drc           3 of 6      M2.j, M2Fil.h (6 windows), M3Fil.h (1 window)
    FAIL  mutants       1 of 2      20 of 30 caught
    FAIL  rtl           5 of 6      768 bank write-data registers (layout older than fc9718c)
    PASS  lvs          25 of 25

Figures: 98,010 placed cells, 55.6% utilization, power 77.3 mW on the
workload, static drop 0.44%. Every failing item stands in the pending list.

Not done in this pass: a second ECO round on sign-off's parasitics, the
plan's hand-built lclk port trunks, hold repair with the shift constraints,
and Metal2 and Metal3 fill in the bank streets. The layout predates the
dispatcher fix of fa2ae71, so the rtl check compares it with newer RTL; its
result is in the sign-off report of the run.
