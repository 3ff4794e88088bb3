Run 15: the second freeze to GDS and the whole sign-off
=======================================================

Run 15 made the layout of the RTL of the second freeze (280d786). ``make
signoff`` ran in a clean clone of 7a2bf52, on 8 threads, through detailed
routing. The functional ECO round then failed to route twice, and the flow
was changed in two steps before the ECO rounds were run again on the same
routed database. The final layout, GDS, whole sign-off run and own checks
below come from that database with the ECO rounds of b7a6f45.

Routing and the ECO
-------------------

Detailed routing ended with no faults, setup at -0.043 ns on one endpoint
and hold at +0.015 ns. The tightest gcells stood at 153% in the spine at
(1742, 1728) um. Three ECO attempts followed on that database:

.. list-table::
   :header-rows: 1

   * - Flow
     - Functional round
     - Router
   * - 7a2bf52 (hold margin 0.01 ns)
     - 78 cells resized and 5 buffers for slew and load with a 10% margin,
       then 326 hold buffers, which the repair adds to pad 279 ends that
       meet hold narrowly (RSZ-9495)
     - 8 to 17 faults through three calls, all at one corner of a bank
       beside the spine (1811 to 1827, 1309 to 1316 um); stopped
   * - cfe49a2 (hold margin just under 0)
     - 78 resized, 5 buffers, no hold buffers, 174 nets routed again
     - 3 to 16 faults at the same corner after 20 minutes; stopped
   * - b7a6f45 (timing alone in the first round)
     - setup repair only, 5 nets routed again
     - no faults
   * - b7a6f45, shift round
     - 22 cells resized and 3 buffers for slew and load without a margin,
       1 hold buffer, 52 nets
     - no faults

The slew and load margin of 10% was set before the flow scaled the
extracted capacitance by corner as sign-off does, so it counted the
sign-off extraction's heavier loads twice. The first round's repair of slew
and load is now left to the second round, without a margin. The functional
round of b7a6f45 ran on 7 threads, because the cores were shared at the
time, and the shift round and the rest on 8. A ``make`` from b7a6f45 on 8
threads therefore reproduces the database up to detailed routing, and its
functional ECO round may differ in detail.

Flow figures after the ECO rounds: clk setup +0.215 ns, hold +0.014 ns,
lclk setup +0.282 ns, 104,116 instances (52.5%), 2,584 reset tree buffers
on 83 nets, 3,404 SRAM pin diodes.

Own checks
----------

The own checks ran beside the sign-off command on the final database, as
``make signoff`` runs them. Results:

* ``lclk``: 1,278 registers at 1.077 to 1.943 ns from the pad cell (bar
  3.5 ns). The 68 port registers at 1.077 to 1.576 ns, all within 300 ps of
  their mean of 1.325 ns.
* Trunks: fail. The ``clk`` trunk net ``clknet_3_0_0__001230_`` has 14.6 um
  and the ``lclk`` root net 12.9 um of Metal5 at the minimum width, in jogs
  of 8 to 12 um beside pin accesses, drawn so by detailed routing (they are
  there in ``7_2_route`` already, so the held ECO did not cause them). The
  global router had given up the wide rule on these nets in the crowded
  spine (``GRT-0273 Disabled NDR (to reduce congestion)``).
* Utilization 52.5% with 104,116 instances, size within 10% of the
  corrected plan of 103,558.
* Link-port timing: all 71 link and SPI pins meet their budgets at the
  package pins at the slow and fast corners.
* Pad list: 95 pads as listed; the swapped pair fails as it must.
* Scan flush on the final netlist: all eight chains (1,662 to 1,664
  registers) shift through their pads. Four-state reset: 3 of 3 pass.
  MBIST: all 14 macros pass, and a stuck data bit in bank 5 is flagged
  (``MBIST_FAIL`` 0x20).
* Floorplan: outline, macros, keep-outs, pads, scan and layers pass.

The bad input of the ``lclk`` check no longer broke insertion on this
shorter tree (four delay cells kept the register under 3.5 ns, and only port
skew failed), so it now takes eight. The bad input of the current check no
longer failed either, because the north and south pad joins carry the
current that the single strap should; it now leaves the joins out as well.

Power grid
----------

The own grid analysis at the typical corner, with the workload run's peak
rate of 0.01378 toggles a ``clk`` cycle (167 mW, 94 mW of it in the SRAMs),
judged at 1.25 times that load::

    FAIL  ir  VDD  worst drop 25.7 mV (2.14%) at rebuffer18913/VDD (1793.7, 1666.5), 331750 pins
    PASS  ir  VSS  worst drop 19.1 mV (1.60%) at _103696_/VSS (2621.8, 1262.4), 331736 pins
    TopMetal1   37.8%   17.000 mA  VSS TopMetal1 (1580.48, 309.00) to (1580.48, 350.94), 6.00 um wide
    PASS  em  every segment and via within the bar

Run 10 read 1.74% on ``VDD``. The worst point now lies in the spine, which
grew from 250 to 300 um in run 13 and holds the densest logic between two
TopMetal1 stripes of the 100 um mesh. Straps over the spine between the
mesh stripes are the fix, and they need a new layout.

Whole sign-off
--------------

The whole sign-off command ran on run 15 with ``--record`` (``runs/signoff.csv``
holds its figures), in the ``func``, ``shift`` and ``bist`` modes at the
slow, typical and fast corners::

    PASS  slack        63 of 63 items passed
    PASS  electrical   28 of 28 items passed
    FAIL  clocks       22 of 24 items passed
            fail port_skew/func/slow_1p08V_125C/lclk: 0.61256 ns (at most 0.6),
              u_core.u_host_port.tx_data_q[8]$_DFF_PN0_/CLK at 1.128, mean 1.74; 17 of 68 port registers over
    PASS  drc          3 of 3 items passed
    PASS  lvs          25 of 25 items passed
    PASS  rtl          7 of 7 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed    (all 86.7%, control 70.0%)
    PASS  goals        3 of 3 items passed
    figures: setup_slack_ns=0.30518 hold_slack_ns=0.013373 power_mw=78.886 die_area_um2=1.1102e+07 synth_cells=78854
    SIGNOFF FAIL starling (not signed off): 27 passed; failed: clocks; not applicable: lock, frozen, rebuilt, levels, faults, record

Every check but ``clocks`` passed: setup +0.305 ns, hold +0.013 ns,
recovery, the link ports, slew and load (the ``ctx_host`` pins of runs 10
and 10b now meet their limit), DRC with density, LVS, the netlist and RTL
equivalence, 24 gate-level runs, sign-off's own drop check, the die area
and ``link_mbps`` goals. The ``lock`` check had nothing to compare in the
clone where the run was made, which has no locked copy beside it.

The one failure is the ``lclk`` port skew: the transmit registers on the
south feeders arrive 0.61 ns before the mean of the 68 port registers,
12 ps over sign-off's bar. Runs 08, 08b and 09 met it (0.554 ns in run 09).
The wider spine and streets moved the bank columns and the port bands
since, while the hand-placed ``lclk`` feeders kept their places. The fix is
an ECO round that delays the south feeders or moves their branch buffers,
then a new sign-off run. It is listed in the pending file, which the run
itself did not yet have.
