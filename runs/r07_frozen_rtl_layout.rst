Layout of the frozen RTL
========================

Run 07 took the frozen RTL (fa2ae71) from a clean checkout of 70dbafa
through ``make`` and ``make gds``, with the flow unchanged since run 06. The
whole sign-off command then ran on it, with ``--record``.

The layout came out much like run 06: 76,393 synthesized cells, 103,558
placed cells, 55.8% utilization, a die of 3,242 um square, no router
violation and no antenna fault. The rtl check now passes, so the bank
write-data registers of run 06 are gone from the open list.

Sign-off on the layout::

    PASS  rtl, equiv, gatesim, crossings, lvs, routing, antenna, power, ir
    FAIL  slack        setup -0.583 ns (13 endpoints, host-context BIST compare)
                       output_setup -0.470 ns (34 link outputs)
                       recovery -0.059 ns (4 bank write-data registers)
                       shift hold -0.192 ns (23 endpoints, spi_mosi and spi_cs_n
                       into the SPI shift register, one synchronizer)
    FAIL  electrical   host-context SRAM outputs up to 162 fF against 64 fF,
                       its A_WEN slew 0.770 ns against 0.595 ns
    FAIL  clocks       lclk port skew 0.978 ns against 0.6
    FAIL  drc          M2.j, M2Fil.h (7 windows), M3Fil.h, M5Fil.h (1 window)
    OPEN  mutants      20 of 30 caught

The flow's own timing had read +0.121 ns for clk after the ECO, where
sign-off read -0.583 ns. We traced the gap to four differences between the
flow's view of the routed layout and sign-off's:

- The platform's wire estimates set every cut layer to a tenth of the
  technology LEF's resistance and leave that value in the database, where
  the flow's extraction read it. Sign-off puts the LEF's values back.
- Sign-off scales the extracted capacitance by 1.12 at the slow corner and
  0.88 at the fast corner.
- The flow's extraction counts the bond pads' metal on the nets between the
  pads and the pad cells (1.5 pF). Sign-off leaves those nets to the pin and
  board loads. On the clk input this delayed the capture clock of every
  path by about 0.8 ns more than its launch in the flow's timing.
- The SRAM views state their output load limit as 6.4e-14 under a unit of
  picofarads. The flow read a limit of zero and could not repair it, while
  sign-off reads 64 fF.

With the first three put right, the flow's timing of run 07's ECO database
read -0.64 ns on the worst clk path, against sign-off's -0.58 ns. The fixes
went into the flow for run 08, together with a shift-mode hold round after
the ECO, the joins of the core ring to the north and south supply pads, the
lclk port branches, and dense Metal2, Metal3 and Metal5 fill.
