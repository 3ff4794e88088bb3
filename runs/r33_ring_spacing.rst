Run 33: the core rings 5 um apart
=================================

Run 32's layout broke the kit's recommended rule TM2.bR, *min. space beside
a line wider than 5.0 um, over a run of more than 50.0 um, is 5.0 um*, at
two places: (1604.16, 347.88) and (1604.16, 2865.12) in ``starling_chip``.
Both are the middle of the 2 um gap between the core's VDD and VSS rings on
TopMetal2, along the south and the north side. The two rings are 10 um
wide and ran side by side for 2,515 um at the power grid's spacing of 2 um.
Sign-off's DRC passed that layout.

Cause and mend
--------------

The power grid script draws the ring with ``add_pdn_ring`` at the setting
``core_ring_spacing_um``, which was 2.0, the layers' plain minimum space.
The wide-line rule was not held at the floorplan. The setting is now 5.0
(faa63e4): the VSS ring stays 4 um from the core and the VDD ring moves
3 um outward, 29 um from the core in the 40 um between the core and the I/O
cells. The pad joins on every side follow the rings, since the script takes
their ends from the drawn rings. The design specification, section Power,
gives the ring's geometry and the rule.

Own checks
----------

Two own checks hold the rule, since sign-off's DRC does not report it here:

* The floorplan check's item ``wide_space`` (48ad6d2) reads every special
  wire on TopMetal2 in the placed DEF and fails where two separate shapes
  stand under 5 um apart, one of them over 5 um wide, over a run of more
  than 50 um. It runs in CI (``make ci-flow``) and in ``make signoff``. Its
  bad input (``tests/cases/floorplan_close_ring.awk``) draws a 10 um line
  2 um beside the first horizontal ring segment.
* ``check_top_metal_space`` (7c1a7c2) reads the drawn TopMetal2 of the whole
  merged GDS, pad cells and macros included, fill and inductor areas left
  out, and fails on every place within 5 um of a part of a line over 5 um
  wide over a run of more than 50 um. It runs in ``make checks`` and
  ``make signoff``. Its bad input is the chip's TopMetal2 with a 10 um line
  2 um inside the inner ring.

Both were run on the layout built from synthesis at b545f0b (the flow's
inputs of run 32), with the rings 2 um apart. Each failed at exactly the two
places above:

.. code-block:: text

   FAIL  wide_space   VDD and VSS 2.00 um apart over 2515.4 um at (1604.16, 2865.12); VDD and VSS 2.00 um apart over 2515.4 um at (1604.16, 347.88)
   FAIL  top_metal_space 2 places beside a wide line: (1604.16, 347.88) 2.00 um apart over 2515.4 um; (1604.16, 2865.12) 2.00 um apart over 2515.4 um

On the same two GDS files the kit's deck through its own runner
(``run_drc.py --table=topmetal2``, recommended rules on) executed TM2.a,
TM2.b and TM2.bR and reported no marker on either, the rings at 2 um
included. Its rule takes the space between TopMetal2 and the wide part of
TopMetal2 as a separation between two layers, and on a test of two such
lines 2 um apart that separation check found no pair in this KLayout, while
a space check with the same bounds found one. The own checks above stand in
for the rule.

Run 33
------

``make signoff`` in a clean clone of 48ad6d2 on a flow-only build of the
same inputs, from synthesis (62,560 cells in sign-off's count, as in run
32). The flow read setup +0.015 ns (``clk``) and hold +0.084 ns. Sign-off
ended **SIGNOFF OPEN** with 27 checks passed (the lock check included),
open only on the mutants' whole draw and the goals, and every own step of
``make signoff`` passed with its bad inputs:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1518 s
   PASS  drc          3 of 3 items passed, 3500 s
   PASS  rtl          7 of 7 items passed, 5132 s
   PASS  lvs          25 of 25 items passed, 5449 s
   SIGNOFF OPEN starling_b (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record

The own steps were run again on the same build at 7c1a7c2, which adds
``check_top_metal_space``, and all passed, with every bad input failing as
it must. This session's CI of 7c1a7c2 (``.ci/run`` in a clean clone, empty
``HOME``, seven cores beside the last checks of run 33) passed 3 of 3 steps
in 31 minutes, the bench step open on the mutants' whole draw alone.

The ring moved every stage from the floorplan on, and setup came out
0.114 ns thinner than in run 32. The worst path is the same in the flow and
in sign-off: ``xor_stage_bank_q[27]`` to ``row_xor_q[95]`` in the stripe
buffer, whose last XOR (``sg13g2_xor2_1``) drives 0.15 pF to the register,
with a ramp of 1.94 ns at its pin. The functional ECO round read +0.128 ns
over the design; the shift-mode round after it resized 58 cells and added
37 buffers and 214 hold buffers, and the final extraction then read
+0.015 ns. It meets the bar. The bench took 75 s in sign-off against its
40 s guide (run 32: 47.9 s), while the kit's deck and a timing script ran
on other cores of the same machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 32
     - Run 33
   * - Setup, hold (ns)
     - +0.176, +0.084
     - +0.062, +0.081
   * - ``lclk`` port skew (ns)
     - 0.306
     - 0.192
   * - Transmit outputs at the package pins (ns, own check)
     - +0.129
     - +0.134
   * - Synthesized cells, cell area
     - 62,560, 1.451 mm2
     - 62,560, 1.447 mm2
   * - Power, workload energy
     - 58.24 mW, 23.14 uJ
     - 58.56 mW, 23.27 uJ
   * - Coverage, lines and branches
     - 97.9%, 95.6%
     - 97.9%, 95.6%
   * - Mutants, whole and control draws
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - Drop (own check), 25 C and 125 C
     - 1.32/1.30%, 1.79/1.75%
     - 1.37/1.27%, 1.85/1.70%
   * - Current (own check), share of the bar
     - 36.2%
     - 36.1% (TopMetal1)
   * - TopMetal2 beside wide lines (own checks)
     - 2 places under 5 um
     - none
   * - Placed instances, utilization (own checks)
     - 85,423, 54.2%
     - 85,325, 54.1%
