Run 21: revision B's frozen first full pass
===========================================

Run 21 is ``make signoff`` in a clean clone of 67e2156, beside the locked
limits, with the flow and the sign-off command on 8 threads on cores 0 to
7, the own layout checks on 8 to 11 and the netlist checks on 12 to 14. It
built the frozen RTL of revision B from synthesis to GDS with seal ring and
fill on the core of 2,487 um that the placement of this RTL asked for, and
ran the whole sign-off command with ``--record`` and every own check. It
does not sign revision B off.

A first attempt on 79cd269 was stopped after its first checks: sign-off's
netlist reader refused the final netlist, in which the ``test_mode``
tree's buffers and nets shared their names, so the rtl, structure,
equivalence and crossings checks could not run. The nets were renamed
(75966fa) and the run was made again from a new clone.

The design
----------

The RTL was frozen after two more attempts at the area goals (design
specification, section Revision B, subsections Per-event next state,
Registers at the bank pins, Link port depths, Slot queue ready, Second
round of area work and Outline):

* The write data registers of the twelve banks moved ahead of the
  crossbar, one word per writer and a writer select per bank (464
  registers fewer). The read registers stay at the bank pins.
* The drive port's slot queues have 8 rows, as many as a member Data FIS
  can use (132 registers fewer). The other FIFO and queue depths are
  needed by the link.
* A slot queue's ready now follows the queue after the cycle's push, pop
  and flush. The second review round found that a 16-sector host read
  starting one sector into a chunk waited for its last slot for good
  (design review, C1). Release 1.1 has the same stall.
* The flow shares one tie cell among up to eight neighbouring tied SRAM
  pins and builds clock-tree leaves over 100 um in place of 60. It holds
  each port's ``lclk`` logic in a region beside its transmit pads during
  global placement, balances the two ports' lane feeders to each other and
  gives the ``test_mode`` pad net a buffer tree.

The dispatcher's per-event next state was measured and not built. The
locked design bench passes all twelve runs with release 1.1's figures
(51,738 bench cycles, ``link_mbps`` 100), the extra bench passes its
sixteen runs, and all eleven unit benches pass.

Release 1.1, run 20 and run 21
------------------------------

Figures are the sign-off command's unless the row names an own check.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Run 18 (release 1.1)
     - Run 20 (535dfa4)
     - Run 21 (67e2156, frozen)
   * - Synthesized cells (goal at most 60,000)
     - 78,897
     - 61,492
     - 60,672
   * - Standard cells after placement (own, ``make flow_area``)
     - not counted
     - 1.359 mm2
     - 1.320 mm2
   * - Standard-cell area of the final layout (goal 1.30 mm2)
     - 1.696 mm2
     - 1.492 mm2
     - 1.424 mm2
   * - Core, die (goal 10.30 mm2)
     - 2,611 um, 11.10 mm2
     - 2,505 um, 10.41 mm2
     - 2,487 um, 10.29 mm2
   * - Placed instances (size check)
     - 105,818
     - 87,159
     - 84,258 (plan 84,258)
   * - Power at the workload (goal 80.3 mW)
     - 80.24 mW
     - 61.90 mW
     - 56.41 mW
   * - Workload energy (goal 33.4 uJ)
     - 33.3 uJ
     - 25.69 uJ
     - 23.41 uJ
   * - Setup, worst of every mode and corner
     - +0.103 ns
     - -0.123 ns (``drive_tx_data[5]``, 17 outputs)
     - +0.161 ns (``clk``, slow corner); transmit outputs met
   * - Hold, worst
     - +0.0094 ns
     - -0.146 ns (shift mode, ``u_host_port.u_go_sync``)
     - +0.024 ns (fast corner, in every mode)
   * - ``lclk`` port skew (at most 0.6 ns)
     - 0.305 ns
     - 0.905 ns, failed
     - 0.205 ns
   * - ``lclk`` registers from the pad (own, at most 3.5 ns)
     - 1.289 to 1.627 ns (port registers)
     - port registers 1.362 to 2.28 ns
     - all 1.061 to 1.458 ns, port registers 1.070 to 1.342 ns
   * - Transmit outputs at the package pins (own check)
     - +0.037 ns
     - 17 misses
     - +0.119 ns (``host_tx_data[8]``), all 71 pins met
   * - Drop VDD, VSS at 25 C (own check, bar 2%)
     - 1.24%, 1.36%
     - 1.35%, 1.29%
     - 1.39%, 1.27%
   * - Drop VDD, VSS at 125 C (own check)
     - 1.66%, 1.83%
     - 1.82%, 1.73%
     - 1.88%, 1.72%
   * - Current, worst layer (own check)
     - 40.0% of the bar
     - 30.5% of the bar
     - 36.2% of the bar (TopMetal1)
   * - Bench (design bench, twelve runs)
     - 58 s in sign-off
     - 100 s in sign-off; 85 s alone
     - 99 s in sign-off, beside the flow's other checks
   * - Coverage, lines and branches
     - 97.1%, 94.8%
     - 97.4%, 95.0%
     - 97.4%, 95.0%
   * - Mutants, all and control (bars 85% and 70%)
     - 26 of 30, 14 of 20
     - 25 of 30, 85.0%
     - 25 of 30, 18 of 20 (90.0%)

Cells by unit (``make area``; release 1.1's from the section Cells by
unit of revision B):

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18

   * - Unit
     - Release 1.1
     - Run 20
     - Run 21
   * - Dispatcher
     - 43,217
     - 30,572
     - 30,468
   * - Stripe buffer
     - 14,152
     - 12,454
     - 11,946
   * - Host port
     - 4,604
     - 4,203
     - 4,250
   * - Drive port
     - 5,070
     - 4,250
     - 3,932
   * - Lock table
     - 3,136
     - 3,098
     - 3,103
   * - Completion unit
     - 3,223
     - 2,856
     - 2,903
   * - XOR engine
     - 3,172
     - 1,763
     - 1,769
   * - SPI and register file, mapper, MBIST and the rest
     - 2,295
     - 2,218
     - 2,225
   * - Total
     - 78,870
     - 61,414
     - 60,596

The whole run ended with SIGNOFF FAIL: 26 checks passed, among them DRC
(no violation), LVS 25 of 25, the RTL comparison, equivalence, the bench on
both netlists (24 of 24), the crossings, slack in every mode and corner
(63 of 63), clocks with ``lclk`` port skew 0.205 ns, the grid, the drop and
power. The closure margins that release 1.1 held are all met on this
layout before any closure work: setup +0.161 ns against +0.10, hold
+0.024 ns against +0.01, the transmit outputs +0.119 ns at the package
pins against +0.037, and port skew 0.205 ns against 0.5. The die goal is
met (10,291,264 um2). Two goals stay missed, the electrical check fails on
one pin, and the mutants' all-draw stays one short of its bar.

What failed
-----------

.. code-block:: text

   FAIL  electrical   25 of 28 items passed
           fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer35041/A 2.517 ns (at most 2.507)
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   OPEN  goals        4 of 6 items passed
           fail synth_cells: 60672 (at most 60000)
           fail cell_area_um2: 1.4244e+06 (at most 1.3e+06)
   SIGNOFF FAIL starling_b (not signed off): 26 passed; failed: electrical; open: mutants, goals

* The slew miss is one setup repair buffer's input, 10 ps over the
  slow corner's limit (the same pin in the shift and bist modes). It is
  left to closure.
* The mutants' draw is the same as in run 20, with the same survivors (2,
  6, 10, 11 and 24 of the whole draw, 100 and 111 of the control draw).
  None of them changes anything at the chip's pins under any traffic that
  the interface allows (extra bench README, Survivors of revision B). The
  check ran beside the DRC, LVS and RTL checks, and the proofs of the
  survivors were cut off at their limit, which is no pass. CI's bench step on
  531bf30, on seven cores of its own (8 to 14) while the run's RTL check
  held the other eight, drew the same 30 and caught the same 25, and the
  proof of mutant 2 again gave no verdict within its limit. Load is
  therefore not what leaves it undecided, and the all-draw stays one short
  of its bar.

Own steps: the floorplan check (with the die goal met), the size check
(84,258 instances against the plan of 84,258), the layout checks (``lclk``
insertion and port skew, trunks on the routed and final layouts, link
timing at the package pins, utilization 53.8%, drop and current at 25 C
and 125 C), the netlist checks (scan flush of all eight chains, four-state
reset, MBIST with its forced fault), the pad list and their bad inputs
passed, except one bad input. The utilization check's bad copy, the final
database without one bank, stopped while it was being made, because the
shared SRAM tie nets are kept from repair and a kept net refuses to lose a
pin. The generator now clears that mark first (531bf30), and
``make checks_bad`` on run 21's build then passed.

What was left unchecked
-----------------------

* Every figure was taken with the run's other checks beside it, so the
  bench time and the mutants' proofs are those of a loaded machine.
* The extra bench's ``host_read_offset`` run (68,557 clk cycles) is
  longer than the other extra runs, and the chip-level stall that it
  shows was seen at its first read only.
* The write data stage's routed paths into ``A_DIN`` and the two paths
  that the second review round named (C2, C3) were not looked at
  separately on this layout; slack and electrical passed on them.
