Runs 19 and 20: revision B's first full pass
============================================

Run 19 is ``make signoff`` in a clean clone of ec3ac50, beside the locked
limits, on 8 threads with the flow and the sign-off command on cores 0 to
7, the own layout checks on 8 to 11 and the netlist checks on 12 to 14. It
built revision B from synthesis to GDS with seal ring and fill on the core
of 2,505 um that the placement of this RTL asked for, and ran the whole
sign-off command with ``--record`` and every own check. Run 20 is the same
on a clean clone of 535dfa4, which holds the fixes that run 19 called for,
with the flow on 7 threads (cores 8 to 14) while run 19's sign-off ended
and ``make signoff`` then on the usual cores. A third build of 535dfa4's
flow on 8 threads gave the same final DEF byte for byte, so the thread
count did not move run 20's layout. Neither run signs off revision B.

The design
----------

Revision B keeps release 1.1's function, register interface, pins, clocks,
modes and macros, and rebuilds the dispatcher, the stripe buffer, the XOR
engine, the link ports and the completion unit with less logic, each
cycle-exact at its ports (design specification, section Revision B). The
locked design bench passed all twelve runs at every RTL step with the same
figures as release 1.1 (51,738 bench cycles, the workload window from
34,861 to 449,861 ns). The protocol models needed no change, since the
lock pipeline did not change, and ``make model`` passed all three models
(``stripe_lock`` 222 s, ``stripe_lock_tight`` 130 s, ``lock_pipeline`` 0 s
on 6 threads; on 2 threads the first two ran past the five minutes and
failed). All eleven unit benches pass on the RTL of run 20 (``make units``).

Release 1.1 against revision B
------------------------------

Run 18 is release 1.1's sign-off. Figures are the sign-off command's unless
the row names an own check.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 18 (release 1.1)
     - Run 19 (ec3ac50)
     - Run 20 (535dfa4)
   * - Synthesized cells
     - 78,897
     - 61,654
     - 61,492
   * - Standard-cell area of the final layout (goal 1.30 mm2)
     - 1.696 mm2
     - 1.485 mm2
     - 1.492 mm2
   * - Core, die (goal 10.30 mm2)
     - 2,611 um, 11.10 mm2
     - 2,505 um, 10.41 mm2
     - 2,505 um, 10.41 mm2
   * - Placed instances (size check)
     - 105,818
     - 86,701
     - 87,159
   * - Power at the workload (goal 80.3 mW)
     - 80.24 mW
     - 60.84 mW
     - 61.90 mW
   * - Workload energy (goal 33.4 uJ)
     - 33.3 uJ
     - 25.25 uJ
     - 25.69 uJ
   * - Setup, worst of every mode and corner
     - +0.103 ns
     - +0.089 ns (``drive_tx_data[12]``); clk inside the core +0.207 ns
     - -0.123 ns (``drive_tx_data[5]``, 17 outputs)
   * - Hold, worst
     - +0.0094 ns
     - +0.0015 ns (bank 8 ``A_BIST_ADDR[0]``, fast corner)
     - -0.146 ns (shift mode, ``u_host_port.u_go_sync``, 15 endpoints)
   * - ``lclk`` port skew (at most 0.6 ns)
     - 0.305 ns
     - passed (port registers 1.362 to 1.539 ns)
     - 0.905 ns, failed
   * - Transmit outputs at the package pins (own check)
     - +0.037 ns
     - -0.005 ns (``drive_tx_data[12]``, 2 misses)
     - 17 misses
   * - Drop VDD, VSS at 25 C (own check, bar 1.6%)
     - 1.24%, 1.36%
     - not run
     - 1.35%, 1.29%
   * - Drop VDD, VSS at 125 C (own check)
     - 1.66%, 1.83%
     - not run
     - 1.82%, 1.73%
   * - Current, worst layer (own check)
     - 40.0% of the bar
     - not run
     - 30.5% of the bar (TopMetal1)
   * - Bench (design bench, twelve runs)
     - 1,419,200 clk cycles, 58 s in sign-off
     - 115 s in sign-off, beside the flow
     - 100 s in sign-off; 85 s alone on the machine
   * - Coverage, lines and branches
     - 97.1%, 94.8%
     - not run (no extra bench copy)
     - 97.4%, 95.0%
   * - Mutants, all and control (bars 85% and 70%)
     - 26 of 30, 14 of 20
     - not run (RTL reader stopped)
     - 25 of 30, 85.0%

Cells by unit are in the design specification, section Cells by unit of
revision B (dispatcher 43,217 to 30,620, stripe buffer 14,152 to 12,533,
XOR engine 3,172 to 1,778, each port about 4,230 from about 4,840).

Run 19
------

The layout itself passed every sign-off check that ran on it but the goals.
Three checks could not run, through the project's own faults:

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 0 s
   ERROR coverage     0 of 1 items passed, 0 s
           error run: [[extra_bench]]: there is no file build/xbench/src/tb/starling_tb_pkg.sv
   ERROR rtl          0 of 1 items passed, 354 s
           error run: read_slang: yosys exited with 1: ERROR: Design elaboration failed
   OPEN  goals        3 of 6 items passed, 0 s
           fail synth_cells: 61654 (at most 60000)
           fail cell_area_um2: 1.4845e+06 (at most 1.3e+06)
           fail die_area_um2: 1.0414e+07 (at most 1.03e+07)
   SIGNOFF FAIL starling_b (not signed off): 25 passed; failed: coverage, mutants, rtl; open: goals

* ``make signoff`` did not build the extra bench's patched copy before the
  sign-off command, which ``make bench`` does. The target now depends on
  ``xbench``.
* The reader of the RTL refused ``$onehot0`` in procedural code of the
  dispatcher (logic that only an assertion reads). It is now written as a
  plain expression. Synthesis removes that logic, and the netlist stayed
  the same byte for byte.
* A separate mutants run on the fixed RTL then caught 25 of 30 of the
  whole draw (at least 85% needed) and 80.0% of the control draw, and
  could try no survivor for equivalence: ``Cannot find the model for
  subcircuit $mem_v2``. The dispatcher's 24 descriptor entries, loaded on
  24 gated clocks and without a reset, were read as memories with 24 write
  clocks. They now take a reset like the other register arrays (535dfa4),
  which leaves one single-clock memory, the lock table's ``next_q``, as in
  release 1.1. Synthesis gives 61,524 cells in place of 61,686, since the
  tie cells of the unreset flops go.

Own steps: the floorplan check failed on the die (10,413,529 um2 against
the goal of at most 10,300,000), the size check failed against release
1.0's plan of 103,558 instances (86,701 placed), and the checks step
stopped at its first failure, the link-port timing at the package pins
(``drive_tx_data[13]`` -0.001 ns, ``drive_tx_data[12]`` -0.005 ns), so the
drop and current checks did not run. ``make signoff`` now runs each step
with ``make -k``, and the size plan is run 19's count. The netlist checks,
the pad list and every bad input passed.

Run 20
------

Run 20's RTL differs from run 19's in the descriptor resets only, and its
layout came out worse at the link ports.

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst u_pad_test_mode/p2c 1.243 ns (at most 1.2)
   FAIL  slack        60 of 63 items passed
           fail output_setup/func/slow_1p08V_125C: -0.12255 ns (at least 0),
                u_core.u_drive_port.tx_data_q[5]$_DFF_PN0_/Q to drive_tx_data[5]; 17 of 35 endpoints miss
           fail hold/shift/fast_1p32V_m40C: -0.14612 ns (at least 0),
                u_core.u_host_port.go_toggle$_DFFE_PN0P_/Q to u_core.u_host_port.u_go_sync.meta$_DFF_PN0_/D; 15 of 26779 endpoints miss
   FAIL  clocks       18 of 24 items passed
           fail port_skew/func/slow_1p08V_125C/lclk: 0.90463 ns (at most 0.6),
                u_core.u_host_port.tx_data_q[9]$_DFF_PN0_/CLK at 1.361, mean 2.266; 34 of 68 port registers over
   PASS  coverage     3 of 3 items passed

The ``lclk`` tree is the cause. The drive port's core feeder, which clocks
its FIFO gates and lane logic, took 7,954 um of wire and 0.87 ns of latency
(run 19: 5,091 um and 0.62 ns), and the latest ``lclk`` register arrives at
2.28 ns from the pad against 1.57 ns. The mean of the port registers moves
with it, so the host transmit registers lead it by 0.34 ns and the drive
transmit registers lag. The feeders' places now follow the outline, and
the sinks that each feeder takes follow the placement, which the 528 new
reset loads changed (the drive core feeder has 63 sinks against 62, the
host's 61 against 62). The fix belongs to closure: hold the port lanes'
logic near their pads and balance the two ports' feeders to each other,
not only to the mean, and then repair the shift-mode hold at the
synchronizer and buffer the ``test_mode`` pad's net.

The whole run ended with SIGNOFF FAIL: 24 checks passed (DRC, LVS 25 of
25, equivalence, the RTL comparison, the bench on every netlist, the
crossings, the grid and the drop among them), and mutants, slack, clocks
and electrical failed, with the goals open:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   OPEN  goals        3 of 6 items passed
   SIGNOFF FAIL starling_b (not signed off): 24 passed; failed: mutants, slack, clocks, electrical; open: goals

The surviving mutants of the whole draw are 2 (``row_plan.sv``, proved
equivalent in release 1.1), 6 (the transmit lane's skip), 10 (the mapper's
``op_last``), 11 (a receive FIFO row's clock gate on the inverted clock) and
24 (the drive receive slot stage's ready). The equivalence proofs of 2, 6,
10 and 24 stopped at their CPU limit with the machine loaded by the other
checks and a second layout build, and left no verdict. The control draw
reached 85.0%: 100 (the host data phase's handshake) and 111 (bank 3's
macro enable) survived, and 90 and 93 (register file) were proved
equivalent.

Own steps of run 20: the checks step failed on the port skew (17 of 68
port registers more than 300 ps from the mean) and the link-port timing
(17 misses), and passed the ``lclk`` insertion, the trunks, the
utilization (54.1%), the drop and current at 25 C and 125 C. The floorplan
check failed on the die as in run 19. The size check passed (87,159
instances against 86,701), and so did the netlist checks (scan flush of
all eight chains of 1,523 registers, the four-state reset check, MBIST
with its forced fault in macro 5), the pad list and every bad input.

What was left unchecked
-----------------------

* Run 19's drop and current checks, and its coverage, mutants and rtl
  checks, did not run (see above).
* The revision B review's findings B1 and B2 (the placement of the row
  registers and the budget of the row stage) were not measured on these
  layouts. The row stage met setup in both runs.
* The bench's time alone on the machine (``--only lock,design,bench`` on
  4 cores of 535dfa4's RTL, nothing else running) is 85 s for the twelve
  runs, against sign-off's guide of 40 s. Release 1.1's RTL took 80 s on the
  locked bench in this session's first bench run, with other runs starting
  beside it, so revision B does not slow the bench. Every other figure above
  was taken with other runs beside it.
