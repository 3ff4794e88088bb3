Run 22: the frozen design with the ECO's slew margin
====================================================

Run 22 is ``make signoff`` in a clean clone of d01ec98, beside the locked
limits, pinned as run 21 was: the flow and the sign-off command on 8
threads on cores 0 to 7, the own layout checks on 8 to 11 and the netlist
checks on 12 to 14. It built the frozen RTL of revision B from synthesis to
GDS with seal ring and fill on the frozen core of 2,487 um, and ran the
whole sign-off command with ``--record`` and every own check. It does not
sign revision B off.

What changed since run 21
-------------------------

One flow setting, for run 21's one failing line (electrical, ``slew``).
The pin over its limit was the input of a setup repair buffer,
``rebuffer35041/A``, at 2.517 ns against the slow corner's 2.507 ns, at
the end of a net whose pins lie about 900 um apart on the way to bank 9's
``A_DIN[46]``. The ECO's design repair prices nets by the incremental
global routes, and on a rebuild of run 21's layout it read that pin at
2.503 ns, under the limit, where the flow's extraction reads 2.52 ns. The
ECO's slew repair now aims 10% under the limit (``eco_slew_margin`` in
``flow/settings.tcl``, bc6081f). Its shift round found 24 slew faults
against 9, inserted 36 buffers against 20, resized 58 cells against 40 and
routed 173 nets again against 112, all clean. The RTL, the constraints and
every other stage are as in run 21. The databases of placement, detailed
routing and the ECO's first round are byte for byte those of a rebuild of
a26e5cf, whose flow inputs are run 21's. The open item for the slew is gone from ``tb/pending``
(d01ec98).

Run 21 and run 22
-----------------

Figures are the sign-off command's unless the row names an own check.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 21 (67e2156)
     - Run 22 (d01ec98)
   * - Synthesized cells (goal at most 60,000)
     - 60,672
     - 60,672
   * - Standard-cell area of the final layout (goal 1.30 mm2)
     - 1,424,400 um2
     - 1,424,570 um2
   * - Core, die (goal 10.30 mm2)
     - 2,487 um, 10,291,264 um2
     - unchanged
   * - Placed instances (own size check, plan 84,258)
     - 84,258
     - 84,274
   * - Utilization (own check)
     - 53.8%
     - 53.8%
   * - Power at the workload, energy
     - 56.41 mW, 23.41 uJ
     - 56.41 mW, 23.41 uJ
   * - Setup, worst of every mode and corner
     - +0.161 ns
     - +0.161 ns (``host_tx_data[8]``); core +0.188 ns
   * - Hold, worst
     - +0.0243 ns
     - +0.0237 ns (fast corner, ``A_BIST_DIN[33]`` of bank 2, in every mode)
   * - ``lclk`` port skew (at most 0.6 ns), clock slew
     - 0.205 ns, 95 ps
     - 0.203 ns, 95 ps
   * - ``lclk`` registers from the pad (own check)
     - 1.061 to 1.458 ns; port registers 1.070 to 1.342 ns
     - unchanged
   * - Transmit outputs at the package pins (own check)
     - +0.119 ns (``host_tx_data[8]``)
     - +0.119 ns (``host_tx_data[8]``)
   * - Drop VDD, VSS at 25 C and at 125 C (own check, bar 2%)
     - 1.39%, 1.27%; 1.88%, 1.72%
     - 1.40%, 1.27%; 1.88%, 1.72%
   * - Current, worst layer (own check)
     - 36.2% of the bar (TopMetal1)
     - 36.2% of the bar (TopMetal1)
   * - Slew (electrical)
     - 1 pin over at the slow corner
     - 0 pins over in every mode and corner
   * - Wire length
     - 9.108 m
     - 9.099 m
   * - Bench (design bench, twelve runs)
     - 99 s in sign-off
     - 84 s in sign-off
   * - Coverage, lines and branches
     - 97.4%, 95.0%
     - 97.4%, 95.0%
   * - Mutants, all and control (bars 85% and 70%)
     - 25 of 30, 18 of 20
     - 25 of 30, 18 of 20

Verdict
-------

.. code-block:: text

   PASS  electrical   28 of 28 items passed
   PASS  slack        63 of 63 items passed
   PASS  clocks       24 of 24 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          25 of 25 items passed
   PASS  rtl          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   OPEN  goals        4 of 6 items passed
           fail synth_cells: 60672 (at most 60000)
           fail cell_area_um2: 1.4246e+06 (at most 1.3e+06)
   SIGNOFF OPEN starling_b (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record

Every check that failed is on the open list in ``tb/pending``, so the
verdict is SIGNOFF OPEN and not SIGNOFF PASS. ``make signoff`` therefore
ends with an error: its summary gives the sign-off command's step as
failed and every own step as passed (the floorplan check and its bad
inputs, the size check, the layout checks and their bad inputs, the
netlist checks and their bad inputs, the pad list and its bad input).

* The mutants' draw and survivors are those of runs 20 and 21 (2, 6, 10,
  11 and 24 of the whole draw, 100 and 111 of the control draw). None of
  them changes anything at the chip's pins under traffic that the
  interface allows (extra bench README, Survivors of revision B).
* The two goals on cells stay missed by the frozen RTL (design
  specification, section Outline). The ECO's margin added 170 um2.

What was left unchecked
-----------------------

* Every figure was taken with the run's other checks beside it, so the
  bench time and the mutants' proofs are those of a loaded machine.
* The margin was judged on one rebuild of run 21's layout and then in this
  run; no other margin was tried.
