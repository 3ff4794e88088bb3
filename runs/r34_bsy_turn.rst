Runs 34 and 35: the dispatcher's two BSY defects
================================================

Two defects in how the dispatcher applied the members' BSY were seen at the
chip's pins on 925f5d0 with legal input.

* A member's error Register D2H clears its BSY in the cycle after the
  frame is taken, and the member counts as failed a cycle later. A command
  that waited for that BSY was picked in between (``T_NEED`` to
  ``T_SENT``). When its context came back the member had failed, so
  ``tx_still`` was false and neither ``tx_send`` nor ``tx_revert`` fired.
  The transmit state went back to idle with no frame sent and the tag
  stayed in ``T_SENT``. The member had ``ncq_open`` set, so nothing ended
  the tag but a timeout or a firmware action that names it, and firmware
  names only the tags that the member dropped. With the timeout off the
  host command never ended.
* ``bsy_hold`` kept a due write Data FIS from being picked while a command
  waited only for its member's BSY, up to ``BSY_WAIT`` = 1,472 ``clk``
  cycles (640 ``lclk``) between two Data FISes. The lane then idled with
  the Data FIS's data in the chip, up to 661 cycles in mixed traffic, past
  the forwarding latency of 100 cycles.

Mend
----

In 4821f7c a frame whose member has been marked failed since the pick goes
back to its tag as at a pause (``tx_revert``): a command returns to
``T_NEED``, where it ends at once as ``T_END_SKIP`` like any waiting command
of a failed member, and write data returns to ``T_DATA_DUE``, which no
longer counts as due for a failed member. A new assertion holds that a
picked frame still held by its tag is either sent or given back. The BSY
wait, its counter and ``tag_bsy_wait`` are gone: a command held by its
member's BSY cannot be picked, so it does not hold a due Data FIS. The Data
FIS bound is 13,115 + 45 ``S`` ``lclk`` cycles again and the smallest safe
member timeout at ``S`` = 20 is 14,015 cycles (32 units).

The locked design bench's new ``tb/drive_lane_cases.svh`` (c4b5d4f) gives
review 24's burst reads a member latency of 2,000 cycles, so that member
2's Register D2H FISes do not queue behind its read data.

Tests
-----

Each of these fails on c4b5d4f and passes on 4821f7c in the team simulator
(extra bench README, section BSY waits of the dispatcher, and the unit
bench README):

.. code-block:: text

   error d2h bsy wait, timeout 0: tag 19 still open 8000 lclk cycles after tag 8 ended, 16972 after member 1's error Register D2H (QUEUE 00015301, HOST_SACTIVE 00080000)
   data turn bsy: the drive transmit lane idled 293 lclk cycles up to cycle 8177 with a write Data FIS due (limit 100)
   dispatcher_tb: write Data FIS to member 4 started 296 clk cycles after it was due, 271 of them with the lane idle
   dispatcher_tb: read that waited for the BSY of member 2 did not end after its error Register D2H

On 4821f7c tag 19 ends 22 cycles after tag 8, and member 1's Data FIS
starts 22 cycles after its DMA Setup. The design bench passes 12 of 12 in
sign-off's simulator, review 24 at 8. In the team simulator its degraded
run fails on review 24 at five of six seeds (7, 7, 4, 3 and 6 commands),
because there the companion's status for member 2's command comes back
before member 2's Register D2H reaches the chip, so the lane is free and
the due Data FIS goes. That is listed as open in the README.

Run 34
------

``make signoff`` in a clean clone of 4821f7c, from synthesis (62,214
cells in sign-off's count, 346 fewer than run 33 without the BSY wait). The
flow read setup +0.159 ns (``lclk``) and hold +0.085 ns. Sign-off ended
**SIGNOFF OPEN** with 27 checks passed, open only on the mutants' whole
draw (25 of 30, the same survivors) and the goals, and every own step
passed with its bad inputs.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 1092 s
   PASS  drc          3 of 3 items passed, 2745 s
   PASS  lvs          25 of 25 items passed, 3885 s
   PASS  rtl          7 of 7 items passed, 3964 s
   SIGNOFF OPEN starling_b (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record

Its bench had the locked runs and the extra bench before the two new runs.

Run 35
------

``make signoff`` of d472b3c, which adds the two extra bench runs and the
unit bench cases, in the same clone on run 34's build. Every stage of the
flow and the GDS were reused, since their inputs did not change.

It ended **SIGNOFF OPEN** with 27 checks passed, open on the same items,
and every own step passed with its bad inputs. The two new runs passed in
its coverage check, review 24 reported 8, and the
``stream_rows`` run gave the integration notes' rates unchanged (whole-row
writes 41.9 and 43.5 MB/s of host data at four and five members, reads
99.3 and 49.2).

.. code-block:: text

   PASS  coverage     3 of 3 items passed, 1913 s
   PASS  drc          3 of 3 items passed, 3083 s
   OPEN  mutants      1 of 2 items passed, 3130 s
   PASS  rtl          7 of 7 items passed, 3865 s
   PASS  lvs          25 of 25 items passed, 3925 s
   SIGNOFF OPEN starling_b (not signed off): 27 passed; open: mutants, goals; not applicable: frozen, rebuilt, levels, faults, record

The worst setup path moved from the stripe buffer's XOR return (run 33) to
the drive port's slot fetch into bank 8's address register, +0.187 ns. The
``lclk`` port skew grew from 0.192 to 0.335 ns, at the slow corner between
``drive_tx_data[9]``'s register (1.118 ns) and the mean of the port's
registers (1.453 ns), within the 0.6 ns bar and the 0.5 ns aim. The bench
took 72 s against its 40 s guide while the own checks ran on other cores.
A clean clone of d472b3c passed CI in 26 minutes.

A first start of run 35 on 7f2bf62 was stopped after 12 minutes, and with it
a CI run of the same commit after 54. The task ``error_d2h_traffic`` of the
run ``error_d2h_bsy_wait`` wrote an automatic local inside a
``fork ... join_none``. Sign-off's
Verilator build then kept the bench top apart from its root, and gcc was
still compiling each of its two 41 MB files after 45 minutes, where the
same bench's files had taken about 11 minutes. The flag is a module-level
bit in d472b3c, and the build's files are the root's again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 33
     - Run 35
   * - Setup, hold (ns)
     - +0.062, +0.081
     - +0.187, +0.083
   * - ``lclk`` port skew (ns)
     - 0.192
     - 0.335
   * - Transmit outputs at the package pins (ns, own check)
     - +0.134
     - +0.148
   * - Synthesized cells, cell area
     - 62,560, 1.447 mm2
     - 62,214, 1.444 mm2
   * - Power, workload energy
     - 58.56 mW, 23.27 uJ
     - 58.36 mW, 23.19 uJ
   * - Coverage, lines and branches
     - 97.9%, 95.6%
     - 97.9%, 95.6%
   * - Mutants, whole and control draws
     - 25 of 30, 19 of 20
     - 25 of 30, 19 of 20
   * - Drop (own check), 25 C and 125 C
     - 1.37/1.27%, 1.85/1.70%
     - 1.35/1.33%, 1.82/1.79%
   * - Current (own check), share of the bar
     - 36.1% (TopMetal1)
     - 36.0% (TopMetal1)
   * - Placed instances, utilization (own checks)
     - 85,325, 54.1%
     - 85,131, 54.1%

Not run: the extra bench's two new runs in sign-off's simulator outside its
coverage and mutants checks, and no seed but 1 there.
