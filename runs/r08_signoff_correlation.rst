Timing as sign-off reads it, lclk port branches
===============================================

Run 08 made the layout of the frozen RTL with the flow of 29e28b6: the
flow's extraction corrected as found in run 07, the lclk port branches,
the shift-mode hold round after the ECO, the north and south pad joins of
the core ring and the dense metal fill. The whole sign-off command then ran
on it.

Flow figures, slow corner, on the flow's corrected extraction:

.. list-table::
   :header-rows: 1

   * - Stage
     - clk setup WNS
     - lclk setup WNS
     - Worst recovery
     - Hold WNS (clk / lclk)
   * - detailed route
     - -0.396 ns (5 endpoints)
     - +0.291 ns
     - -0.91 ns
     - +0.025 / +0.083 ns
   * - functional ECO
     - -0.325 ns (1 endpoint)
     - +0.291 ns
     - -1.42 ns
     - +0.071 / +0.083 ns
   * - shift-mode hold round
     - not timed (shift clocks)
     - not timed
     - not timed
     - +0.076 / +0.083 ns (844 hold buffers)

The first ECO attempt of this run left 45 shorts and 26 antenna faults
after 1,516 buffers, and two shorts came from VSS joins over I/O fillers,
whose abstracts block TopMetal1. Both were fixed in the flow (c590005,
29e28b6) and the run was made again.

Sign-off on the layout::

    PASS  bench, coverage, placement, antenna, grid, macros, corners,
          exceptions, constrained, sdc, routing
    PASS  slack        output_setup on the link outputs (was -0.470 ns)
    PASS  clocks       lclk port skew (was 0.978 ns against 0.6)
    PASS  drc          the deck, density rules included, with the dense fill
    FAIL  slack        setup -0.520 ns (6 endpoints, drive receive FIFO to
                       the frame parser), recovery -1.381 ns (3 endpoints,
                       reset release to the host-context registers),
                       shift hold -0.061 ns (140 endpoints at the fast corner)
    FAIL  electrical   one host-context SRAM output at 95 fF against 64 fF
    FAIL  parasitics   173 nets without parasitics
    ERROR rtl, equiv, structure, crossings, power, ir, gatesim (final)
    OPEN  mutants      22 of 30 caught
    not finished: lvs, which was stopped to free the cores

The netlist checks could not run, because each hand-placed lclk buffer and
its output net had one name, which the sign-off command's netlist reader
refuses. The nets without parasitics are those same nets. The names are
fixed in e33a347. The SRAM output load came from the shift-mode hold
buffers, and that round now repairs slew and load as well (fbeb1a5).

Still open after this run:

- The clk reset release reaches the far registers through a chain of
  repair buffers. It needs a balanced reset tree, or a registered release
  stage near the north band.
- Shift-mode hold on the lclk to clk paths of the receive FIFOs reads
  +0.08 ns in the flow and -0.061 ns in sign-off. The cause of the
  difference has not been found.
- The trunk width check fails on 42 um of the clk trunk and 1.8 um of the
  lclk root net, which the router tapered to minimum width beside the
  bank macros at the spine.

Run 08b
-------

Run 08b made the layout again with the flow of fbeb1a5: the lclk buffer
nets renamed, the feeders up the spine on the default rule (cd82949), and
slew and load repaired in the shift-mode round. The whole sign-off command
ran on it with ``--record``.

Flow figures after the functional ECO: clk setup -0.390 ns on 6 endpoints,
lclk setup +0.285 ns, hold +0.065 / +0.082 ns.

Sign-off on the layout::

    PASS  structure, crossings, equiv, parasitics, power, ir, gatesim 24 of 24,
          routing, antenna, grid, macros, placement, corners, sdc, lvs 25 of 25
    PASS  electrical   every slew, load and fanout limit
    PASS  slack        link outputs, every hold check in every mode and corner
    PASS  clocks       lclk port skew
    PASS  drc          the deck, density rules included
    FAIL  slack        setup -0.386 ns (7 endpoints, bank read data to the
                       XOR engine), recovery -2.016 ns (10 endpoints, reset
                       release to the host-context registers)
    OPEN  mutants      22 of 30 caught

Own checks on the same layout: lclk insertion at most 1.89 ns and port
registers within 300 ps of their mean (pass), utilization 55.9% with 103,852
instances. The trunk check fails on 37 um (Metal4) and 7 um (Metal5) of the
clk trunk and 1.8 um of the lclk root net, which the router tapered beside
the bank macros. The link-port timing report for the data sheet counts the
bond pads' metal on the pad nets and shows 34 budget misses, where sign-off
meets every link output. The EM and IR checks had not finished when this was
written.
