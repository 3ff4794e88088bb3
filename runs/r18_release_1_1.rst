Run 18: release 1.1, the functional ECO on release 1.0's layout
================================================================

Run 18 is ``make signoff`` in a clean clone of d41d175, beside the locked
limits, on 8 threads with the sign-off command and the flow on cores 0 to 7,
the own layout checks on 8 to 11 and the netlist checks on 12 to 14. It
builds release 1.0 from the frozen RTL (``280d786``) and scripts to its
final database and GDS, then the ECO of release 1.1 on that database, and
signs off the ECO's layout and netlist with ``signoff/starling_eco1.toml``.
No step was run by hand. The release run followed on the same build and gave SIGNOFF PASS.

The change
----------

The register file of release 1.1 refuses a ``CONFIG`` write that changes
the member count outside the datapath reset or holds a count outside 3 to
5, only adds failed members while the datapath runs, and keeps both port
resets on the ``CONTROL`` write that starts the datapath reset or MBIST. The
RTL patch (``eco/rtl_config_rule.patch``) touches ``spi_regs.sv`` only. The
cone carrier (``scripts/eco/cone_patch.py``) compared release 1.0's and the
patched synthesis and found 27 register inputs with a new function, all
inside the register file: ``cfg_failed_members[4:0]``,
``cfg_member_count[2:0]``, ``cfg_timeout[15:0]``, ``refused``, and, by SAT
only, ``host_reset`` and ``drive_reset``. Their new cones need 107 cells
beyond nets that the layout already has. 84 layout nets were reused after a
SAT proof that each equals the new netlist's net, and one was refused (a
repaired gate had kept its name with another function). The ECO stage
placed the new cells next to their neighbours with every old cell locked,
swept 65 cells that nothing read any more, repaired the new nets' slew
with two buffers, and routed incrementally with the trunks held. Some of the new cells sit up to about 180 um from their
cones' centre, because the centre falls on an SRAM bank.

.. code-block:: text

   27 patched register inputs proved equal to the new netlist
   patched synthesis: 107 cells added, 64 removed, 27 register inputs moved
   27 changed sinks, 0 outside the scope

The ECO stage's own timing after routing: ``clk`` setup +0.281 ns (release
1.0's final database +0.273 ns), hold +0.023 ns (+0.024 ns), with no router
fault. A second ECO build from the same inputs gave an identical DEF.

Attempts
--------

A trial of the layout and timing checks on the ECO, with release 1.0's
bench still on the patched RTL, failed power and ir:

.. code-block:: text

   ERROR power        0 of 1 items passed, 876 s
        error run: the workload test=workload,seed=1 fails on the final netlist: %Error: scoreboard.sv:46:
        Assertion failed in starling_tb.u_board.fail: member 2 LBA 763: written data carries host LBA 1531,
        expected 3059 at 168661000

Release 1.0's bench writes a new member count with a plain ``CONFIG``
write, which release 1.1 refuses, so the chip stayed at three members while
the scoreboard laid the array out for more (design review C16). The release
1.1 bench sets every count and clears every failed bit through the datapath
reset, and with it the workload run passes on every netlist.

The first ``make signoff`` (attempt 1, of 50d7ad0) passed every own step
and every check of the command that had ended, but the mutants check of
continuous integration on the same commit failed its control draw:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1173 s
        fail control: 65 % (at least 70), 13 of 20 caught (2 others proved equivalent)

The draw comes from the RTL's text, and on the patched ``spi_regs.sv`` two
of its control mutants were proved to change no output and were drawn
again. Seven survived: 94, 96, 100, 106, 107 and 110 in ``dispatcher.sv``
and 109 in the XOR engine's credit count. Mutants 96 and 107 change nothing
that the pins can show (the testbench notes, section Not covered). The
bench's slots run now fills twenty lock entries instead of fifteen, and the
read in entry 19 hangs the run when its row stage change is left out
(mutant 110), for 1,766 ``clk`` cycles. Attempt 1 was stopped during its
DRC, LVS and rtl checks, and attempt 2 of d41d175 rebuilt the ECO on the
same release 1.0 build and ran the command again.

make signoff
------------

The sign-off command, with ``--record``, in order of completion (attempt 2,
21:41 to 23:05 UTC):

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  placement    3 of 3 items passed, 109 s
   PASS  structure    7 of 7 items passed, 126 s
   PASS  antenna      1 of 1 items passed, 252 s
   PASS  grid         11 of 11 items passed, 374 s
   PASS  crossings    12 of 12 items passed, 406 s
   PASS  bench        17 of 17 items passed, 471 s
   PASS  equiv        6 of 6 items passed, 480 s
   PASS  parasitics   3 of 3 items passed, 807 s
   PASS  electrical   28 of 28 items passed, 810 s
   PASS  slack        63 of 63 items passed, 826 s
   PASS  corners      15 of 15 items passed, 830 s
   PASS  frozen       6 of 6 items passed, 867 s
   PASS  coverage     3 of 3 items passed, 880 s
   PASS  macros       11 of 11 items passed, 966 s
   PASS  exceptions   3 of 3 items passed, 1190 s
   PASS  clocks       24 of 24 items passed, 1190 s
   PASS  constrained  26 of 26 items passed, 1191 s
   PASS  sdc          31 of 31 items passed, 1194 s
   PASS  gatesim      24 of 24 items passed, 1504 s
   PASS  power        5 of 5 items passed, 1625 s
   PASS  routing      5 of 5 items passed, 1665 s
   PASS  ir           2 of 2 items passed, 2077 s
   PASS  mutants      2 of 2 items passed, 3507 s
   PASS  drc          3 of 3 items passed, 3750 s
   PASS  lvs          25 of 25 items passed, 4804 s
   PASS  rtl          7 of 7 items passed, 4978 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS starling_eco1: 30 passed; not applicable: rebuilt, levels, faults, record


Its notes: the twelve bench runs took 58 s beside the other checks, over
the 40 s guide; lines 97.1%, branches 94.8%, and mutants 86.7% (26 of 30)
and 70.0% (14 of 20) by the design's own bench alone; port skew 0.305 ns;
power 80.2 mW; placement changed only in the 65 excepted cells; the kit's
extra deck rules not run. The goals on the frozen figures passed: cells
moved 0, resized 0, added 109 (bound 134), removed 65 (bound 139), nets
rerouted 427 (bound 765). The command wrote 21 figures of
``starling_eco1`` to ``runs/signoff.csv`` beside release 1.0's.

The own steps ran on the ECO's layout and netlist beside the command, and
``make signoff`` ended with every step passing:

.. code-block:: text

   PASS  signoff_command
   PASS  check_floorplan
   PASS  check_floorplan_bad
   PASS  check_size_eco1
   PASS  checks
   PASS  checks_bad
   PASS  netlist_checks
   PASS  netlist_bad_inputs
   PASS  padlist
   PASS  padlist_bad

Every own step passed on the ECO's layout and netlist: floorplan and its bad
inputs, size (105,818 placed instances against the plan's 103,558), the
layout checks and their bad inputs, the netlist checks (scan flush of 8
chains, four-state reset, MBIST with its forced fault) and their bad
inputs, and the pad list with its bad input.

Release run
-----------

``make release`` ran ``signoff run signoff/starling_eco1.toml --release`` on
the same build, in the clone with run 18's record, from 23:08 to 00:30
UTC:

.. code-block:: text

   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         1 of 1 items passed, 0 s
   PASS  design       14 of 14 items passed, 3 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 101 s
   PASS  structure    7 of 7 items passed, 115 s
   PASS  bench        17 of 17 items passed, 259 s
   PASS  antenna      1 of 1 items passed, 261 s
   PASS  coverage     3 of 3 items passed, 322 s
   PASS  grid         11 of 11 items passed, 389 s
   PASS  crossings    12 of 12 items passed, 443 s
   PASS  equiv        6 of 6 items passed, 463 s
   PASS  macros       11 of 11 items passed, 861 s
   PASS  frozen       6 of 6 items passed, 900 s
   PASS  parasitics   3 of 3 items passed, 1029 s
   PASS  electrical   28 of 28 items passed, 1030 s
   PASS  slack        63 of 63 items passed, 1042 s
   PASS  corners      15 of 15 items passed, 1051 s
   PASS  gatesim      24 of 24 items passed, 1315 s
   PASS  exceptions   3 of 3 items passed, 1460 s
   PASS  constrained  26 of 26 items passed, 1524 s
   PASS  clocks       24 of 24 items passed, 1582 s
   PASS  sdc          31 of 31 items passed, 1653 s
   PASS  power        5 of 5 items passed, 1670 s
   PASS  routing      5 of 5 items passed, 1680 s
   PASS  ir           2 of 2 items passed, 2147 s
   PASS  mutants      2 of 2 items passed, 3140 s
   PASS  drc          3 of 3 items passed, 3868 s
   PASS  lvs          25 of 25 items passed, 4818 s
   PASS  rtl          7 of 7 items passed, 4907 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS starling_eco1: 31 passed; not applicable: rebuilt, levels, faults

The record check compared 23 figures with those that ``make signoff``
wrote, and passed. At a release the extra bench does not count, and the
coverage and mutants figures are the design bench's alone, as above.
Release 1.1 is this build.

Continuous integration
----------------------

``.ci/run`` on clean clones of this work, with an empty ``HOME``, took 24
minutes on 7 cores each time. Its flow step passed every time. Its bench
step failed twice on the mutants check while a whole sign-off run used the
other cores:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 1142 s
        fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
        note: survivor 2 (all): row_plan.sv:248: 'present[m] && 3'(m) != parity_q' stuck at 1 ...

Mutant 2 changes no output. The mutants check proved it so in run 18's
sign-off, in the first CI run and in a run of the check alone, and then
drew another mutant, which the bench caught (26 of 30). Its sequential
proof runs under a 20 s CPU limit, and in the two failing runs it was cut
off, which leaves the mutant a survivor. Both failing runs shared the
machine with the heavy checks of a whole sign-off run, so we take the load
to be the cause, though the proof's CPU time was not measured. The bench
step should run on a machine that it does not share with a long run. On a clean clone of 533cf10, whose build inputs are those of d41d175,
with only the last checks of the release run beside it, both steps passed
in 27 minutes, mutant 2 proved equivalent and the mutants 26 of 30 and 14
of 20.

Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 17 (release 1.0)
     - Run 18 (release 1.1)
   * - Sign-off verdict
     - SIGNOFF PASS, 29 checks
     - SIGNOFF PASS, 30 checks
   * - Setup at sign-off, slow corner
     - +0.103 ns
     - +0.103 ns
   * - Hold at sign-off, fast corner
     - +0.0099 ns
     - +0.0094 ns
   * - Transmit outputs at the package pins (own check)
     - +0.037 ns
     - +0.037 ns
   * - ``lclk`` port skew at sign-off
     - 0.305 ns
     - 0.305 ns
   * - Trunks (own check)
     - full width
     - full width
   * - Drop at 1.25 times peak, typical (own check)
     - VDD 1.23%, VSS 1.35%
     - VDD 1.24%, VSS 1.36%
   * - Drop with wires at 125 C (own check)
     - VDD 1.66%, VSS 1.82%
     - VDD 1.66%, VSS 1.83%
   * - Worst current, share of the bar (own check, typical and 125 C)
     - 39.9%
     - 40.0%
   * - Own grid check's peak activity
     - 0.01704 toggles per bit and cycle
     - 0.01774
   * - Sign-off power
     - 80.2 mW
     - 80.2 mW
   * - Placed instances, utilization
     - 105,774, 52.7%
     - 105,818, 52.8%
   * - Cells moved, resized, added, removed, nets rerouted
     - none
     - 0, 0, 109, 65, 427
   * - Bench
     - 1,154,249 ``clk`` cycles
     - 1,419,200 ``clk`` cycles
   * - Control mutants
     - 14 of 20
     - 14 of 20

The worst hold path is the same in both: the scan input of the register
file's ``window_data[14]`` from the stripe buffer's return register behind
one hold buffer, at the fast corner. The ECO rerouted nets of the register
file around it, and its slack moved by 0.45 ps, within the noise of the
extraction. At three decimals it reads +0.009 ns against run 17's +0.010.

The rtl check
-------------

The rtl check passed with the same note as on release 1.0:

.. code-block:: text

   note: not a full proof: 105 of 43920 compare points rest on 20000 random cycles
   (u_core.u_dispatch.fill_alias_q[0], u_core.u_dispatch.fill_alias_q[1],
   u_core.u_dispatch.fill_alias_q[2] and 102 more)

None of the 105 comes from a register that synthesis renamed, merged or
recoded, and none is in the register file that the ECO changed. 96 are the
dispatcher's ``op_cmds`` counts, each a sum of 60 one-bit terms, whose proof
needs about 1.7 million conflicts where the check allows 3,000. Four are
``sum_slots``, a sum of eight operands. Four are ``fill_alias_q`` and
``sum_tags_enough``, behind the planner's reads of the tag arrays, whose
values past the end are free in the netlist. One is ``frame_sectors[4]``, a
register without a reset that only ever loads 0. Each of these would prove
only with a change of the frozen RTL or of its synthesis, so they rest on
the check's simulation. The equivalence check, which proves the ECO's
netlist against the patched RTL's synthesis, decided every point. A flat
synthesis of the patched RTL as its reference left 72 ``op_cmds`` points
undecided, so the reference is release 1.0's synthesized netlist with the
patch's cones (``build/eco1/patch/starling.v``), which proves in about 40 s.

Not run: the kit's extra deck rules (``extra_rules = false``, as at every
sign-off of this design), the drop and current at the slow and fast
corners, and a measurement of the bench on an idle machine. The unit bench
of the register file (``tests/unit/spi_regs_tb.sv``) still expects release
1.0's rules on its patched copy, and no target runs it.
