# Starling-RB

Starling-RB is a SATA RAID-5 host bridge chip in IHP SG13G2. The host sees
one NCQ disk on the host link port, and the chip stores its data as RAID-5
over three to five member drives behind a port multiplier on the drive link
port. Both ports start at the transport layer: the PHY and link layer sit in
companion chips. The core runs at 115 MHz, the link ports at 50 MHz, and
firmware reaches the registers, the mailboxes and MBIST over SPI. The chip is
one flat level, `starling`, with 95 pads and 14 SRAM macros (twelve 512x64
stripe-buffer banks and two 64x64 context memories).

![Floorplan view of run 35](doc/layout_routed.png)

*Runs 34 and 35 (`make signoff` of 4821f7c from synthesis in a clean
clone, then of d472b3c on that build, revision B with the mends of the
defects at the pins and the members' BSY, on its 2,487 um core): the
pad ring, the twelve banks in two columns about the spine, the two context SRAMs at the north
edge, each port's `lclk` logic in its region beside its transmit pads, and
the placement density of the standard cells, with wires and the power mesh
left out.*

## Status

**Revision B is not signed off.** `HEAD` builds revision B, the coming
release 2.0: release 1.1's function, register interface, pins, clocks,
modes and macros with less logic, on a smaller die (design specification,
section Revision B), with the mends of thirteen defects that were seen at
its pins. Its configuration is `signoff/starling_b.toml`, and its open items
stand in `tb/pending`.

Revision B's RTL froze at b857d68. Thirteen defects seen at the chip's pins
with legal input changed it afterwards, each mended at its cause and each
with a run that fails on the RTL before its mend and passes on the mended
one (extra bench README, sections Runs of the defects at the pins, BSY
of the members and BSY waits of the dispatcher; the unit bench README for
the link port's and the dispatcher's cases):

* The drive port keeps each member's BSY. A member gets its next command
  FIS only after the Register D2H that accepted its last one, and from
  firmware's reset frame to it until `MEMBER_RESET_DONE` it gets no
  command FIS and no Data FIS of a write that it asked for before that
  frame. A DMA Setup or Set Device Bits FIS that names the command also
  clears the member's BSY, so a Register D2H that arrives bad does not
  hold it.
* A frame picked for a member just before the member is marked failed
  goes back to its tag and is never sent, so a command that waited for the
  BSY of a member whose Register D2H carries ERR ends at once and its row
  runs again around the member (it stayed open with no end).
* A command held by its member's BSY no longer holds a due write Data FIS:
  at a free lane the Data FIS goes within the forwarding latency, the Data
  FIS bound is 13,115 + 45 `S` `lclk` cycles and the smallest safe member
  timeout at `S` = 20 is 32 units (interface specification, sections
  Ordering and Drive port).

* A write phase now clears auto-activate in its DMA Setup and gets a DMA
  Activate FIS before each Data FIS, and a member's write data waits for
  its DMA Activate when its DMA Setup has auto-activate clear.
* A Set Device Bits FIS with ERR is an NCQ error that fails its member.
* `MEMBER_RESET_DONE` ends only the commands that were on the drive when
  firmware's last reset frame to the member went out through the drive
  mailbox, a soft reset or a COMRESET through the port multiplier.
* A member's PIO data goes to slot 95 only from that member.
* A read whose data did not all arrive runs again instead of completing
  good.
* A member's read transfer ends at its next DMA Setup and while
  `drive_enable` is clear, so no Data FIS is stored as another command's
  data after a pause.
* A port reset no longer changes a transmit frame already announced to the
  lane.
* A Data FIS after a frame of odd length is judged on its own.
* A reissued write that times out again fails its member.

The core's VDD and VSS rings on TopMetal2 stand 5 um apart, the space
that the kit's recommended rule TM2.bR asks beside a line over 5 um wide
over a run of more than 50 um. Up to b545f0b (run 32) they stood 2 um
apart, which broke the rule at the middle of the south and north sides
although sign-off's DRC passed the layout. The floorplan check (item
`wide_space`, in CI) and the layout check `check_top_metal_space` (on the
merged GDS) now hold the rule, and both failed at those two places on the
layout built again from b545f0b (record `runs/r33_ring_spacing.rst`).

Run 34 is `make signoff` in a clean clone of 4821f7c, the RTL with the
mends of the dispatcher's two BSY defects, from synthesis to GDS with seal
ring and fill, and run 35 is `make signoff` of d472b3c, which adds their
tests to the extra bench and the unit bench, on the same build (record
`runs/r34_bsy_turn.rst`). No stage of the flow changed between them. Both
ended **SIGNOFF OPEN** with 27 checks passed and nothing failed outside the
open items: the lock, DRC, LVS 25 of 25, the RTL comparison, equivalence,
the bench on both netlists, the crossings, slack in every mode and corner
(setup +0.187 ns, hold +0.083 ns), electrical, clocks (`lclk` port skew
0.335 ns), the grid and the drop. Every own step passed in both, the bad
inputs included. The layout is a whole new run from synthesis, so no ECO
or metal-change script of an earlier layout stands in the tree. The core
rings on TopMetal2 came from run 33, which moved them 5 um apart for the
kit's TM2.bR (record `runs/r33_ring_spacing.rst`), and runs 27 to 32 led
to the members' BSY (record `runs/r27_member_bsy.rst`).

Open in `tb/pending`:

* Link throughput: `link_mbps`, the sustained rate of the busiest lane in
  the stream run, reads 73.8 against at least 100. Row operations
  share the stripe buffer only while the oldest keeps its reserve, so
  whole-row writes run one row after another. The sustained rates that a
  system designer can count on are in the integration notes, section
  Throughput.
* The goals on synthesized cells (62,214) and on cell area
  (1.444 mm2), against 60,000 and 1.30 mm2.
* Mutants: 25 of 30 of the whole draw (at least 85%). The control draw
  passes at 19 of 20. The whole draw's survivors change nothing at the
  chip's pins under any traffic that the interface allows (extra bench
  README), and the proof of mutant 2 gives no verdict within its limit.

Also open, without a bar that fails:

* After firmware's reset frame to a member the chip sends it nothing until
  `MEMBER_RESET_DONE`, so firmware writes that register after every member
  reset, at start-up too (integration notes, sections Start-up and Member
  errors).
* A member's commands wait for its Register D2H. The design bench's
  workload run takes 6% more cycles in the team simulator (54,986 against
  51,788 before the BSY rule) and 4% fewer in sign-off's (49,707 against
  51,738, run 34's bench check).
* In the team simulator the design bench's degraded run fails at five of
  six seeds on review 24, whose burst of command FISes to member 2 comes
  out at 3 to 7 instead of 8: there the companion's status for a command
  frame returns before member 2's Register D2H, so the lane is free with
  no command to pick and the due Data FIS goes, as the turn rule asks.
  Sign-off's simulator reports 8 (`tools/README.rst`).
* A member whose Register D2H arrives bad and that then sends nothing
  naming that command gets no further command until it is reset, and that
  command times out.
* While `drive_enable` is set a member's signature does not reach the
  mailbox, so firmware writes `MEMBER_RESET_DONE` after the drive's reset
  time. A drive slower than that loses the command that follows, and a
  reissued write then fails the member (design review, members' BSY review, M3).
* The chip does not count firmware's own commands to a member in its BSY,
  so firmware sends them only while `drive_enable` is clear or the member
  is failed (interface specification, section Ordering).
* The chip sees a member's reset only in the frames of the drive mailbox.
  After a reset outside it, such as switching the drive's power,
  `MEMBER_RESET_DONE` ends every command of the member, so firmware resets
  members through the mailbox (integration notes, section Member errors).
* Clearing `drive_enable` closes every member's open read transfer, so a
  read whose data comes after the pause runs again around its member even
  where none of its frames was discarded.
* A host read Data FIS that a host port reset finds on the lane is finished
  with its slots' contents as they are read, which can already belong to a
  later row (interface specification, section Resets).
* A port reset now reaches the `lclk` half at the edge of the interface
  specification's 4 `lclk` cycles, with only the synchronizer's margin.
* The defect runs have known limits, listed in the extra bench README.

A clean clone of d472b3c passed CI (`make bench ci-flow units`, 3 of 3
steps, the bench step open on the mutants' whole draw alone) in 26 minutes
on seven cores with an empty `HOME`, beside the last checks of run 35 on
cores of their own (20 minutes for 5fd6a4a on an idle machine). The
commits after it change only documents, the run record, the open items'
reasons and the layout picture.

Revision B in run 35, against the limits of revision B and the
requirements (sign-off's figures unless the row names an own check):

| Target | Specification | Measured (run 35) | State |
|---|---|---|---|
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | setup +0.187 ns, every mode and corner | met |
| Hold | met in every mode and corner | +0.083 ns (every mode, fast corner) | met |
| Link ports | 13 ns outside, 6.4 ns inside at the slow corner | sign-off met; own check at the package pins: worst output +0.148 ns (`host_tx_data[7]`) | met |
| `lclk` port skew | at most 0.6 ns, aim 0.5 ns | 0.335 ns; own check from the pad cell 1.052 to 1.336 ns | met |
| Link throughput | each port 100 MB/s each way (`link_mbps` at least 100, the busiest lane's sustained rate) | 73.8 in the stream run (drive transmit; host transmit 56.5, drive receive 37.0, host receive 35.9); whole-row writes 42 to 44 MB/s of host data | missed |
| Synthesized cells | at most 60,000 | 62,214 | missed |
| Standard-cell area | at most 1.30 mm2 | 1.444 mm2 | missed |
| Die | at most 10.30 mm2 | 10.29 mm2 (core 2,487 um, die 3,208 um square) | met |
| Power, workload energy | 80.3 mW, 33.4 uJ | 58.36 mW, 23.19 uJ | met |
| Static IR drop | 2% at 1.25 times peak power (own check) | VDD 1.35%, VSS 1.33%; wires at 125 C 1.82%, 1.79% | met |
| Current density | 50% of the LEF DC limit at 1.25 times peak current (own check) | 36.0% of that bar (TopMetal1) | met |
| Trunk widths | clk and lclk trunks at twice minimum width (own check) | every piece at 0.40 um or more on the route and the final database | met |
| Testbench | 12 runs pass, guide 40 s | 12 of 12, 72 s in sign-off with the own checks on other cores (run 34: 62 s); extra bench 35 of 35 in sign-off's simulator (its coverage check); in the team simulator the degraded run fails on review 24 (above) | runs met in sign-off, time over the guide |
| Coverage | as the limits ask | lines 97.9%, branches 95.6% (design bench alone 97.1%, 94.7%) | met |
| Mutants | 85% and 70% caught | 25 of 30 (83.3%), 19 of 20 (95.0%) | whole draw missed |
| RTL to netlist | sign-off's rtl check | PASS: outputs, clocks, resets and macro inputs proved, 11,807 of 11,816 register next states proved and the other 9 by 64 random runs of 20,000 cycles | met |
| DRC, LVS | clean | clean, LVS 25 of 25, router 0 | met |
| TopMetal2 beside wide lines | the kit's TM2.bR: 5 um beside a line over 5 um wide over a run of more than 50 um (own checks; sign-off's DRC does not report it on this die) | no place in the placed DEF's supply wires (`wide_space`) or the merged GDS (`check_top_metal_space`) | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF OPEN, 27 checks passed | not signed off |

Revision B took three attempts at its area goals before its RTL was frozen:

| Goal (revision B's limits) | Release 1.1 (run 18) | Attempt one: units rebuilt cycle-exact (run 20) | Attempt two: RTL (write data stage ahead of the crossbar, drive slot queues of 8 rows) | Attempt three: the flow's own area (shared SRAM ties, wider clock-tree leaf clusters) |
|---|---|---|---|---|
| Synthesized cells, at most 60,000 | 78,897 | 61,492 | 60,672 | 60,672 (the flow does not touch synthesis) |
| Standard-cell area of the final layout, at most 1.30 mm2 | 1.696 mm2 | 1.492 mm2 | 1.439 mm2 (write data stage alone, run 20's flow) | 1.424 mm2 (run 21) |
| Die, at most 10.30 mm2 | 11.10 mm2 | 10.41 mm2 | not sized | 10.29 mm2 (core 2,487 um, die 3,208 um square) |

Power and the workload's energy met their goals from the first attempt
(run 35: 58.4 mW against 80.3, 23.2 uJ against 33.4). The
die now meets its goal. Synthesized cells and the cell area stay missed:
every register left holds state that the function needs, 0.168 mm2 is
their scan conversion and about 0.22 mm2 is what the flow adds (design
specification, section Second round of area work). Measured and not built:
the dispatcher's next state computed once per event (no saving), the read
registers at the readers (the SRAM read leaves no time for the return),
smaller receive and transmit FIFOs, header store and host slot queues (each
needed by the link).

A review of the second round's changes (design review, C1 to C11) found a
stall that release 1.1 shares: a 16-sector host read that starts one sector
into a chunk, at four or five members, waited for its last slot for good,
because a slot queue took a slot only while two rows were free. The ready
rule is fixed in the frozen RTL, and the extra bench's `host_read_offset`
run hangs on the old rule and passes on the new.


Release 1.1 (commit 4b85509) and release 1.0 (commit 3f90ad5) were built
and signed off from their own commits, and their sign-off records
(`runs/r18_release_1_1.rst`, `runs/r17_release.rst`) stand at those
commits. `make signoff` at either commit fails today at its first check,
the lock check, because the lock now holds revision B's limits and bench
and compares the checkout with them. The signed-off release is release
1.1, described below with the figures of its run 18.

The design is **signed off: release 1.1**. Run 18, `make signoff` from a
clean clone of d41d175 beside the locked limits, built release 1.0 and the
ECO to GDS and gave SIGNOFF PASS on `starling_eco1` (30 checks passed,
nothing pending) with every own check passing on the ECO's layout and
netlist, and `signoff run --release` on the same build gave SIGNOFF PASS (31 checks, the record check included).
The release commit is 4b85509; it adds only documents, the figures that
run 18 recorded (`runs/signoff.csv`) and the floorplan picture to d41d175. Still open, without a bar that fails: the
testbench takes about 45 s on an idle machine against sign-off's 40 s
guide, the control mutants are caught at exactly the bar (14 of 20), hold
keeps +0.0094 ns, and the transmit outputs keep +0.103 ns at sign-off
(+0.037 ns at the package pins), all as in release 1.0 but for the
testbench. The run record is `runs/r18_release_1_1.rst`.

Release 1.1 changes the register file only. A `CONFIG` write takes a new
member count only inside the datapath reset with both ports stopped,
refuses a count outside 3 to 5, only adds failed members while the datapath
runs, and the `CONTROL` write that starts the datapath reset or MBIST keeps
both port resets (Starling-RB interface specification, sections Registers
and Resets; integration notes, section Member count). At commit 4b85509
the change is a pair of patches in `eco/`, carried into release 1.0's final
database by a functional ECO and signed off with `signoff/starling_eco1.toml`.
In revision B it sits in `rtl/` and `tb/`. The table gives release 1.1.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | sign-off: setup +0.103 ns (run 17: +0.103), recovery and removal met in every mode | 18 | met |
| Hold | met in every mode and corner | sign-off: +0.0094 ns at worst (run 17: +0.0099), a scan path into the register file at the fast corner | 18 | met, thin |
| Link ports | 13 ns outside, 6.4 ns inside at the slow corner | sign-off met; own check at the package pins: all 71 link and SPI pins, worst output +0.037 ns (run 17: +0.037) | 18 | met, thin on the transmit outputs |
| lclk port skew | sign-off: port registers within 0.6 ns of the mean of all lclk registers; aim 0.5 ns | sign-off 0.305 ns (run 17: 0.305), clocks passes in func, shift and bist at every corner; own check from the pad cell: 1.289 to 1.627 ns, all within 300 ps of their mean | 18 | met |
| lclk insertion | at most 3.5 ns from its pad | at most 1.810 ns from the pad cell | 18 | met |
| Outline | core fixed at RTL freeze for 52%, die area 11.05 to 11.18 mm2 | core 2,611.2 x 2,612.0 um, die 3,332 um square (11,102,224 um2), unchanged; 52.8% on the ECO layout | 18 | met |
| Size | corrected plan: 103,558 placed instances within 10% | 105,818 placed, 78,897 synthesized (the requirements' estimate of about 32,000 is corrected in the specification, section Sizing) | 18 | met |
| ECO change | goals from the patch's cones: no cell moved or resized, at most 134 added, 139 removed, 765 nets rerouted | sign-off's frozen check: 0 moved, 0 resized, 109 added, 65 removed (each listed with its reason), 427 nets rerouted | 18 | met |
| Link throughput | `link_mbps` at least 100, then the share of data-phase cycles kept | 100 in the stream run by that figure; the sustained rates were not measured | 18 | met by the figure of its time |
| Testbench | 12 runs pass; sign-off's guide 40 s together | 12 of 12 pass on the release 1.1 bench; 1,417,034 clk cycles, about 45 s on an idle machine by scaling, 58 s in sign-off beside its other checks | 18 | runs met, time over the guide |
| Coverage | as the limits ask | lines 97.1%, branches 94.8% by the design's bench alone | 18 | met |
| Mutants | 85% and 70% caught | all draw 26 of 30 (86.7%), control draw 14 of 20 (70.0%), by the design's own bench alone. Mutants 96 and 107 change nothing at the pins; 94, 100, 106 and 109 survive | 18 | met, control at the bar |
| Gate-level runs | bench on the synthesized and final netlists | 24 of 24 pass | 18 | met |
| RTL to netlist | sign-off's rtl check | PASS, 43,815 of 43,920 compare points proved, 105 by 20,000 random cycles (see below) | 18 | met, with points by simulation |
| Trunk widths | clk and lclk trunks at twice minimum width to the first branch buffers | every piece at 0.40 um or more, on the ECO's route and its final database | 18, own check | met |
| Static IR drop | 2% at 1.25 times peak power | typical: VDD 1.24%, VSS 1.36%; wires at 125 C: VDD 1.66%, VSS 1.83% | 18, own check | met |
| Current density | 50% of the LEF DC limit at 1.25 times peak current | worst piece at 40.0% of that bar, also with wires at 125 C | 18, own check | met |
| MBIST | passes on 14 macros, flags a forced fault | final netlist passes on all 14 and flags a stuck bit in bank 5 | 18, own check | met |
| Scan | eight chains flush through their pads | all eight chains (1,662 to 1,664 registers) flush on the final netlist | 18, own check | met |
| Resets | four-state reset of the final netlist | 3 of 3 pass | 18, own check | met |
| DRC, LVS, antennas | clean | deck clean with density, LVS 25 of 25, router 0, antennas met | 18 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 checks passed, nothing pending; every own step passed | 18 | met |
| Release | `signoff run --release`, nothing pending | SIGNOFF PASS, 31 checks passed, record compared (23 figures) | 18 | met |

Sign-off's rtl check proves the final netlist against the RTL and simulates
what it cannot prove. On release 1.0 it left 105 of its 43,920 compare
points to 20,000 random cycles, and the same 105 on the ECO. None comes
from a register that synthesis renamed, merged or recoded: 96 are the
dispatcher's `op_cmds` counts, sums of 60 one-bit terms whose proof needs
far more conflicts than the check gives it, 4 are `sum_slots` (a sum of
eight operands), 4 are `fill_alias_q` and `sum_tags_enough` behind the
planner's reads of the tag arrays, whose out-of-range values are free, and
one is `frame_sectors[4]`, a register without reset that only ever loads 0.
Making them prove needs a change of the frozen RTL or its synthesis, so they
rest on simulation. The equivalence check of the ECO's netlist against the
patched RTL's synthesis (the ECO reference `build/eco1/patch/starling.v`,
release 1.0's synthesized netlist with the new cones) proves in about 40 s.

The own checks are described in `scripts/checks/README.rst` and
`tests/netlist/README.rst`. The kit's extra deck rules are left out of
sign-off (`extra_rules = false`), as at a release, because on this die they
run for over an hour on one core. Tool names, versions and which tool runs
each step are in `tools/README.rst`. A clean clone of 533cf10 (the build inputs of d41d175) passed CI in 27
minutes on 7 cores. The CI's mutants check left mutant 2 undecided twice
when it shared the machine with a whole sign-off run, and then fails (run
18 record, section Continuous integration).

## Building and testing

The test command, which `.ci/run` calls on a clean checkout, one target after another:

    make bench ci-flow units

- `make bench` runs the sign-off command's lock, design, bench, coverage and
  mutants checks (`BENCH_JOBS` cores, 6 by default) on revision B's
  configuration, `signoff/starling_b.toml`. The design bench is the locked
  bench in `tb/`. The extra bench is that bench with the runs of
  `tb/extra/` patched in (`make xbench`, into `build/xbench/src`) and the
  two inner checkers bound, and it counts in coverage and mutants.
- `make ci-flow` runs synthesis, floorplan, power grid, scan, global
  placement, the equivalence proof of that netlist against the RTL, the
  sign-off command's early run on the placed DEF, and the floorplan check
  with its bad inputs. The floorplan check also holds every supply wire on
  TopMetal2 to the kit's recommended rule TM2.bR (item `wide_space`).
- `make` runs the whole layout to the final database and views, and
  `make gds` merges the GDS with seal ring and fill.
- `make checks` and `make netlist_checks` run the project's own layout and
  netlist checks on the final layout, and `make checks_bad` and
  `make netlist_bad_inputs` run each of them on its bad input. Among the
  layout checks, `check_top_metal_space` holds the merged GDS to TM2.bR.
- `make handoff` writes the hand-off views and `make padlist` the pad list.
- `make signoff` builds everything from the committed files to GDS, runs
  the whole sign-off command with `--record` beside every own check, and
  fails unless all of them pass. Its steps' verdicts go to
  `build/signoff-steps/summary.txt`. `make release` then runs the sign-off
  command with the release bars on the same build.
- `make area` charges the synthesized cells to units and structures
  (`scripts/area/`), the tables of the design specification's section
  Revision B. `make flow_area` charges the layout's cells at each stage to
  the synthesized netlist or to the step of the flow that put them in, and
  `make flow_area_bad` sees it fail on a cell that no class takes.
- `make model` runs the two protocol models (outside CI; it needs Rumur,
  the Debian package `rumur`).
- `make units` runs every unit bench of `tests/unit` on the RTL, each in its
  own folder under `build/units/`, and fails if any of them fails or ends
  without its result line (about 1.5 minutes, the last step of CI;
  `tests/unit/README.rst`).

Results go to `build/`, which may be a link to a cache folder. A stage is
rebuilt when the content of its inputs changes.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD (for pictures), Verilator, and the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step each one runs.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog RTL of revision B, one module per file; `starling_chip` is the top |
| `tb/` | Self-checking top-level testbench, the locked design bench |
| `tb/extra/` | Extra bench: revision B's own runs, the patch that adds them to the locked top, and the inner checkers |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/` | Unit benches, vectors generated by the reference model, bad inputs for the project's own checks |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | Layout scripts, one per stage, and the pad list |
| `scripts/` | Floorplan, core size and size checks, the own layout checks, the area by unit, the GDS merge, the pad list and the layout picture |
| `signoff/` | Sign-off configuration and locked limits (open items stand in `tb/pending`) |
| `doc/` | Interface and design specifications, integration notes, design review, pads |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the tool set |
