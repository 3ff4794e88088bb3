Run 17: make signoff from a clean checkout, and the release run
================================================================

Run 17 is ``make signoff`` in a clean clone of 50124d2, beside the locked
limits, on 8 threads with the sign-off command and the flow on cores 0 to 7,
the own layout checks on 8 to 11 and the netlist checks on 12 to 14. The
own checks wait until the command's bench check has ended. No step was run
by hand.

The first attempt passed ``--release`` and ``--record`` together, and the
command stopped at once:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The flow and GDS of that attempt stood, so the second ``make signoff``
began at the sign-off command. The release is now a run of its own on the
same build, after ``make signoff`` has written the record (``make
release``).

Flow
----

Synthesis to the final database took 8 minutes, and the GDS merge with seal
ring and fill 2.4 minutes. The final DEF is identical to that of run 16g.
Detailed routing ended with no faults, clk setup -0.195 ns on one endpoint
and hold +0.030 ns. The functional ECO round rerouted 281 nets and the
shift round 58, each clean on the router's first call. The trunks were at
full width before and after the ECO rounds.

make signoff
------------

The sign-off command, with ``--record``, in order of completion:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 31 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  antenna      1 of 1 items passed, 197 s
   PASS  bench        17 of 17 items passed, 228 s
   PASS  placement    3 of 3 items passed, 239 s
   PASS  grid         11 of 11 items passed, 290 s
   PASS  crossings    12 of 12 items passed, 363 s
   PASS  equiv        6 of 6 items passed, 380 s
   PASS  coverage     3 of 3 items passed, 746 s
   PASS  parasitics   3 of 3 items passed, 860 s
   PASS  electrical   28 of 28 items passed, 861 s
   PASS  slack        63 of 63 items passed, 868 s
   PASS  corners      15 of 15 items passed, 870 s
   PASS  macros       11 of 11 items passed, 1136 s
   PASS  gatesim      24 of 24 items passed, 1292 s
   PASS  exceptions   3 of 3 items passed, 1319 s
   PASS  clocks       24 of 24 items passed, 1320 s
   PASS  constrained  26 of 26 items passed, 1320 s
   PASS  sdc          31 of 31 items passed, 1327 s
   PASS  power        5 of 5 items passed, 1442 s
   PASS  routing      5 of 5 items passed, 1552 s
   PASS  ir           2 of 2 items passed, 1810 s
   PASS  mutants      2 of 2 items passed, 2382 s
   PASS  drc          3 of 3 items passed, 2595 s
   PASS  lvs          25 of 25 items passed, 3398 s
   PASS  rtl          7 of 7 items passed, 3597 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS starling: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Its notes: the twelve bench runs took 51 s beside the other checks; lines
97.1%, branches 94.6% and mutants 86.7% (26 of 30) and 70% (14 of 20) by
the design's own bench alone; port skew 0.305 ns; power 80.2 mW; the kit's
extra deck rules not run.

Every own step passed: floorplan and its bad inputs, size (105,774 placed
instances against the plan's 103,558), the layout checks and their bad
inputs, the netlist checks (scan flush of 8 chains, four-state reset,
MBIST with its forced fault) and their bad inputs, and the pad list. The
figures are in the README, ``scripts/checks/README.rst`` and
``tests/netlist/README.rst``.

Release run
-----------

``signoff run signoff/starling.toml --release`` on the same build, in the
clone with run 17's record, from 09:00 to 10:42 UTC:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 15 s
   PASS  placement    3 of 3 items passed, 59 s
   PASS  structure    7 of 7 items passed, 65 s
   PASS  bench        17 of 17 items passed, 88 s
   PASS  grid         11 of 11 items passed, 130 s
   PASS  antenna      1 of 1 items passed, 148 s
   PASS  macros       11 of 11 items passed, 208 s
   PASS  crossings    12 of 12 items passed, 218 s
   PASS  coverage     3 of 3 items passed, 228 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  parasitics   3 of 3 items passed, 484 s
   PASS  electrical   28 of 28 items passed, 484 s
   PASS  slack        63 of 63 items passed, 490 s
   PASS  corners      15 of 15 items passed, 492 s
   PASS  power        5 of 5 items passed, 648 s
   PASS  exceptions   3 of 3 items passed, 786 s
   PASS  clocks       24 of 24 items passed, 787 s
   PASS  constrained  26 of 26 items passed, 800 s
   PASS  sdc          31 of 31 items passed, 805 s
   PASS  gatesim      24 of 24 items passed, 881 s
   PASS  routing      5 of 5 items passed, 934 s
   PASS  ir           2 of 2 items passed, 1033 s
   PASS  mutants      2 of 2 items passed, 1986 s
   PASS  drc          3 of 3 items passed, 2316 s
   PASS  lvs          25 of 25 items passed, 3333 s
   PASS  rtl          7 of 7 items passed, 3376 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS starling: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check compared 23 figures with those that ``make signoff``
wrote, and passed. Release 1.0 is this build.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 15
     - Run 17
   * - Sign-off verdict
     - FAIL (clocks)
     - SIGNOFF PASS, 29 checks passed, nothing pending
   * - lclk port skew at the tree
     - 0.614 ns
     - 0.399 ns
   * - Transmit outputs at sign-off, slow
     - +0.309 ns
     - +0.103 ns
   * - Setup, hold at sign-off
     - +0.305, +0.013 ns
     - +0.103, +0.010 ns
   * - Trunks (own check)
     - 14.6 and 12.9 um narrow
     - full width
   * - Drop at 1.25 times peak (own check)
     - VDD 2.14%, VSS 1.60%
     - VDD 1.23%, VSS 1.35%
   * - Worst gcells at global route
     - 153%
     - 144%
   * - Placed instances
     - 104,116
     - 105,774
   * - ECO router calls
     - rerun by hand
     - one call each round

Not run: the kit's extra deck rules (``extra_rules = false``, as at every
sign-off of this design), and the drop and current at the slow and fast
corners.
