First placement
===============

The flow ran from synthesis through the pad ring, floorplan, power grid,
scan swap and stitch, global placement, repair and detailed placement on
commit 4653872. The core came out at 2673 um and the die at 3397 um, larger
than the plan's 2.2 and 2.8 mm, because the cells take 1.98 mm2 against the
planned 0.6 mm2.

::

    setup clk   WNS -1.816 ns  TNS -1046 ns  1928 of 32674 endpoints failing
    setup lclk  WNS  1.214 ns
    hold  clk   WNS -0.683 ns  on 897 endpoints, all SRAM A_DIN/A_ADDR pins

The worst path ran from the host port's receive parser state through about
36 cell levels of request logic and the crossbar's bank arbitration into a
bank's write-data register. The hold misses are the SRAM input hold of
about 1 ns, which the early macro clock of the clock-tree stage is meant to
cover (review finding R12).

Timing-driven placement after the scan stitch took the clock from about
-7 ns with over 16,000 repair buffers to the figure above. Both equivalence
steps (RTL against the stitched netlist, that netlist against the placed
one) ended equivalent, and the floorplan check passed.
