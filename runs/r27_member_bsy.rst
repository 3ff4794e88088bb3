Runs 27 to 32: the members' BSY
===============================

The drive port broke SATA's rule for issuing queued commands in three forms
that share one cause: the dispatcher did not keep a member's BSY. It picked
a member's next command FIS without waiting for the Register D2H that
accepted the last one, and after firmware's reset frame to a member it went
on sending that member command FISes and the write Data FISes that the
member had asked for before the reset. The extra bench's drive model now
keeps each member's BSY and fails a run at a command FIS while BSY is set
or at a Data FIS with no open write transfer. Its three new runs
(``member_bsy_command``, ``member_bsy_reset``, ``member_reset_write_data``)
fail on b4e164d and pass on the mended RTL, and with the check 16 older
extra runs fail on b4e164d as well (extra bench README, section BSY of the
members).

The mend (2058850, with 74d8e4e after the dispatcher unit bench found a
one-cycle hole, and 6b51642 after the design review found that a Register
D2H arriving bad held the member for good):

* ``member_bsy`` per member, set when the port takes a command FIS and
  cleared by the member's Register D2H, which the receive router now passes
  to the dispatcher also while ``drive_enable`` is clear, by a bad status of
  the command frame, by ``MEMBER_RESET_DONE`` and by a drive port reset.
  ``MEMBER_RESET_DONE`` in the cycle after the port took a command to that
  member leaves it set, since that command reaches the drive after the
  reset (74d8e4e, unit bench: ``command FIS to member 0 before the Register
  D2H of its last one``). A DMA Setup or Set Device Bits FIS from the
  member that names the command which set BSY clears it too (6b51642,
  extra bench run ``member_bsy_lost_d2h``: ``host tags 0001c still open 600
  us after they were issued`` on 11c1f23).
* No command to a member from firmware's reset frame until
  ``MEMBER_RESET_DONE``, and no Data FIS of a tag that was on the drive at
  that frame. The dispatcher picks nothing while a firmware frame waits,
  and the transmit builder starts a firmware frame only once no picked frame
  is on its way, so nothing picked before a reset frame follows it.
* A frame is handed to the port only while it is open. One picked as
  ``drive_enable`` clears goes back to its tag.
* Within a run of commands a due Data FIS waits for a BSY member's Register
  D2H, at most 1,472 ``clk`` cycles between two Data FISes. Without it the
  locked bench's review 24 failed (``the longest run of command FISes while
  a Data FIS was due was 2, not 8``), because a one-sector read Data FIS on
  the receive lane held the member's Register D2H for about 290 ``lclk``
  cycles. The Data FIS bound in the interface specification grows from
  13,115 + 45 ``S`` to 16,315 + 45 ``S`` ``lclk`` cycles.

In the simulator the design bench passes 12 of 12 and the extra bench 33 of
33. The stream run's ``link_mbps`` reads 65.7 (65.2 on b4e164d), the
``stream_rows`` rates are unchanged, and the workload run takes 54,986
cycles against 51,788 at seed 1, because a member's commands now wait for
its Register D2H. Synthesis gives 61,940 cells in sign-off's count
(run 26: 61,638).

Run 27
------

``make signoff`` in a clean clone of ba9472d (the first mend, 2058850, and
its documents) on a flow-only build of the same inputs. The flow read setup
+0.156 ns and hold +0.088 ns. Sign-off failed its electrical check on one
bank pin in every mode:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 456 s
           fail slew/func/slow_1p08V_125C: 1 pins over; worst
           u_core.u_buffer.gen_bank[1].u_bank.u_macro/A_DIN[3] 0.6114 ns (at most 0.5952)

The pin's driver, ``remap36495`` (NAND2 at its largest size), took a 1.21 ns
ramp from ``rebuffer37051``, a ``buf_1`` that drives 0.19 pF, and the ECO's
slew repair of the pin's net does not look at the ramp into its driver (it
warned that the limit, less the margin, was still not met at
``remap36495/Y``). With that buffer at ``buf_2`` the pin reads 0.454 ns. The
ECO's shift round now sizes up the cells that feed a macro input's driver
where that input is within the slew margin of its limit, until the ramp
into the driver is no slower than 0.6 ns (8a6034b). On run 27's routed
database it sized three cells, the pin read 0.376 ns and no slew miss was
left in the core (run 29 shows that this step alone is not enough). Everything else that had finished passed (DRC, gate-level
bench 24 of 24, slack 63 of 63, clocks, grid, drop). The run was stopped
before LVS, the RTL comparison and mutants, because the unit bench then
found the one-cycle hole above and the RTL changed again.

A ``make signoff`` of 8a6034b (the first ECO step) was stopped after ten
minutes, when the unit bench found the hole above, and decided nothing.

Run 28
------

``make signoff`` in a clean clone of ab16cb5 (74d8e4e's RTL with the ECO
step), the flow from synthesis. Sign-off passed the checks that had
finished (electrical 28 of 28, slack 63 of 63, clocks, bench 17 of 17, DRC
not yet), but the own link timing check failed at the package pins:

.. code-block:: text

   misses  host_tx_data[7] setup at slow: slack -0.004 ns
   misses  host_tx_data[6] setup at slow: slack -0.011 ns
   FAIL  link_timing  2 budget misses and 0 pin checks without a path, of 71 pins

The clock tree's port balance had added three delay buffers. The host
lanes' logic arrived 0.138 ns after the drive lanes' (1.646 against
1.508 ns), so the drive lanes feeder got one, which raised the mean of all
``lclk`` registers. Both transmit lanes (1.306 and 1.311 ns) then led that
mean by just over the 0.30 ns allowed, and each got a 0.144 ns buffer that
their outputs lost (run 26 had no delay buffer and +0.150 ns at the package
pins). A port lane may now lead the mean by 0.40 ns (c4d6f21), within
sign-off's aim of 0.5 ns, and the transmit lanes keep their place in the
tree. The run was stopped.

.. list-table::
   :header-rows: 1

   * - Feeder
     - Run 28 delay buffers, arrival (ns)
     - Run 29 delay buffers, arrival (ns)
   * - host tx
     - 1, 1.450
     - 0, 1.301
   * - drive tx
     - 1, 1.449
     - 0, 1.301
   * - drive lanes
     - 1, 1.653
     - 1, 1.649

Run 29
------

``make signoff`` in a clean clone of c4d6f21. The flow read setup +0.159 ns
(``lclk``) and hold +0.085 ns, and the transmit lanes got no delay buffer.
Sign-off failed its electrical check on four bank pins:

.. code-block:: text

   FAIL  electrical   25 of 28 items passed, 473 s
           fail slew/func/slow_1p08V_125C: 4 pins over; worst
           u_core.u_buffer.gen_bank[6].u_bank.u_macro/A_DIN[35] 0.7741 ns (at most 0.5952),
           u_core.u_buffer.gen_bank[6].u_bank.u_macro/A_DIN[28] 0.6927 ns (at most 0.5952)

The flow's own final timing listed the same pins (A_DIN[35] at 0.79 ns),
and the ECO's repair had warned of 14 drivers it could not bring under its
limit. Each pin's driver was again a NAND2 at its largest size, and the
ramp into it came from an AOI22 of the write data crossbar over 0.09 to
0.15 pF (1.2 to 2.0 ns). An AOI22 has no larger size, so the step of
8a6034b sized 13 other cells and left these. Tightening the slew limit of
the whole design for the repair is no way out: at 1.0 ns it would take in
8,070 pins. A ramp that no size of its feeder cures now gets a ``buf_4``
beside the driver, and a macro input still within the margin gets one
beside the pin (ffe8810). On run 29's routed database the round sized 13
cells and added 18 buffers, the router stayed clean, and the worst macro
input read 0.537 ns in the flow's own timing. The run was stopped.

Run 30
------

``make signoff`` in a clean clone of ffe8810, on a copy of the build in
which the ECO rounds of ffe8810 had run on run 29's routed database, whose
inputs are the same. Every check on the layout passed, and the sign-off
command failed its RTL comparison alone:

.. code-block:: text

   FAIL  rtl          5 of 6 items passed, 2990 s
           fail registers: 114 of 11795 registers' next states differ from the RTL:
           u_core.u_buffer.u_allocator.free_q[0], ... and 109 more
           note: 12 registers of the RTL have no partner: u_core.u_dispatch.used_banks[3],
           u_core.u_dispatch.used_banks[5], u_core.u_dispatch.used_banks[7], ...
           note: 12 registers of the final netlist have no partner:
           u_core.u_dispatch.used_banks[7][0], u_core.u_dispatch.used_banks[7][10], ...
           note: every difference comes through those registers

``used_banks`` (eight words of 12 bits) is not changed by the mend, and the
synthesized netlist names its 96 bits as run 26's did, where the same check
(signoff 1.6d) paired them all. The differences are the slot allocator's
``free_q`` and the other registers that ``alloc_exclude`` feeds. The
equivalence checker proves the RTL equal to the synthesized and stitched
netlist in 16 s (registers free, ``EQUIVALENT``), and sign-off's equiv
check proves that netlist equal to the final one, so the comparison is a
tool item again, as in runs 23 and 24, and ``make signoff`` runs the proof
as an own step again (11c1f23). Renaming the registers in the RTL for the
comparison would need a new layout, and ``[[retimed]]`` would state a
retiming that synthesis did not do.

The figures of run 30, beside run 26's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 30
   * - Setup, hold (ns)
     - +0.159, +0.071
     - +0.191, +0.082
   * - ``lclk`` port skew (ns)
     - 0.304
     - 0.335
   * - Transmit outputs at the package pins (ns, own check)
     - +0.150
     - +0.148
   * - Synthesized cells, cell area
     - 61,638, 1.430 mm2
     - 61,940, 1.452 mm2
   * - Power, workload energy
     - 56.96 mW, 23.64 uJ
     - 57.65 mW, 22.91 uJ
   * - Workload cycles in sign-off's simulator
     - 51,738
     - 49,707
   * - ``link_mbps``
     - 73.8
     - 73.8
   * - Bench time in sign-off
     - 44.5 s
     - 39.5 s
   * - Coverage, lines and branches
     - 97.7%, 95.4%
     - 97.9%, 95.6%
   * - Mutants, whole and control draws
     - 25 of 30, 18 of 20
     - 25 of 30, 19 of 20
   * - Drop (own check), 25 C and 125 C
     - 1.38/1.44%, 1.86/1.94%
     - 1.35/1.41%, 1.82/1.90%

The whole draw keeps the survivors 2, 6, 10, 11 and 24, and the control
draw keeps survivor 100 alone. The extra bench's drive model holds each
BSY rule of the mend in every extra run.

Run 31
------

Run 31 is ``make signoff`` in a clean clone of 11c1f23 on a copy of run
30's build. The machine's disk filled while it ran, and the mutants and
gate-level builds failed to compile (``No space left on device``) and LVS
stopped with an error, so it decided nothing. It was run again, and was
stopped when the design review of the mend (design review, Members' BSY
review) found M1, a Register D2H arriving bad that held its member for
good, which changed the RTL (6b51642).

Run 32
------

``make signoff`` in a clean clone of 6b51642, from synthesis (61,972
cells in the flow's count before, 62,592 now). The flow read setup +0.141
ns (``lclk``) and hold +0.085 ns, the clock tree's port balance added no
delay buffer, and the ECO's macro input step found no pin near its limit.
Sign-off ended **SIGNOFF OPEN** with 26 checks passed, open only on the
mutants' whole draw and the goals, and every own step passed with its bad
inputs:

.. code-block:: text

   PASS  electrical   28 of 28 items passed, 766 s
   PASS  slack        63 of 63 items passed, 782 s
   PASS  rtl          7 of 7 items passed, 3171 s
           note: not a full proof: 9 of 39390 compare points rest on 20000 random cycles
   PASS  lvs          25 of 25 items passed, 4258 s
   SIGNOFF OPEN starling_b (not signed off): 26 passed; open: mutants, goals

The RTL comparison paired every register on this RTL, and printed that
nothing failed under the tool row of run 30. The row left the open items
and ``make signoff`` runs the equivalence proof no more (CI keeps it). The
bench took 47.9 s in sign-off against its 40 s guide (run 30: 39.5 s).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 32
   * - Setup, hold (ns)
     - +0.159, +0.071
     - +0.176, +0.084
   * - ``lclk`` port skew (ns)
     - 0.304
     - 0.306
   * - Transmit outputs at the package pins (ns, own check)
     - +0.150
     - +0.129
   * - Synthesized cells, cell area
     - 61,638, 1.430 mm2
     - 62,560, 1.451 mm2
   * - Power, workload energy
     - 56.96 mW, 23.64 uJ
     - 58.24 mW, 23.14 uJ
   * - Workload cycles in sign-off's simulator
     - 51,738
     - 49,707
   * - ``link_mbps``
     - 73.8
     - 73.8
   * - Coverage, lines and branches
     - 97.7%, 95.4%
     - 97.9%, 95.6%
   * - Mutants, whole and control draws
     - 25 of 30, 18 of 20
     - 25 of 30, 19 of 20
   * - Drop (own check), 25 C and 125 C
     - 1.38/1.44%, 1.86/1.94%
     - 1.32/1.30%, 1.79/1.75%

The extra bench run ``member_bsy_lost_d2h`` came after run 32 (5fd6a4a) and
changes the bench only. A clean clone of 5fd6a4a passed CI, its mutants
check open on the whole draw alone.
