# Starling-RB

Starling-RB is a SATA RAID-5 host bridge chip in IHP SG13G2. The host sees
one NCQ disk on the host link port, and the chip stores its data as RAID-5
over three to five member drives behind a port multiplier on the drive link
port. Both ports start at the transport layer: the PHY and link layer sit in
companion chips. The core runs at 115 MHz, the link ports at 50 MHz, and
firmware reaches the registers, the mailboxes and MBIST over SPI. The chip is
one flat level, `starling`, with 95 pads and 14 SRAM macros (twelve 512x64
stripe-buffer banks and two 64x64 context memories).

![Floorplan view of run 17](doc/layout_routed.png)

*Run 17 (clean `make signoff` of 50124d2, RTL of 280d786): the pad ring, the
twelve banks in two columns about the spine, the two context SRAMs at the
north edge and the placement density of the standard cells, with wires and
the power mesh left out.*

## Status

The design is **signed off: release 1.0**. Run 17, `make signoff` from a
clean clone of 50124d2 beside the locked limits, gave SIGNOFF PASS on
`starling` (29 checks passed, nothing pending) with every own check
passing, and `signoff run --release` on the same build gave SIGNOFF PASS
(30 checks, the record check included). The release commit is the one that
carries this README; it adds only documents, the figures that run 17
recorded (`runs/signoff.csv`) and the `make release` target to 50124d2.
Still open, without a bar that fails: the testbench takes about 38 s on an
idle machine against an aim of 30 s, and the transmit outputs keep only
+0.103 ns at sign-off (+0.037 ns at the package pins).

Run 17 is `make signoff` from a clean clone of 50124d2, on 8 threads: the
RTL of the second freeze (280d786) through synthesis, floorplan, power grid,
scan, placement, clock tree, routing and both ECO rounds to GDS with seal
ring and fill, then the whole sign-off command with `--record` beside every
own check. Its final DEF is identical to that of run 16g, the last of the
flow trials recorded in `runs/r16_port_skew_trunks_grid.rst`. The release
run is a second whole run of the sign-off command with `--release` on the
same build, because the command refuses to record figures in a release run
(`make release` runs it on a build that `make signoff` passed). The commits
after 50124d2 change only documents, the records that run 17 wrote, and
the `release` target of `mk/signoff.mk`, which leaves `make signoff` as it
was.

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | sign-off: setup +0.103 ns, recovery and removal met in every mode | 17 | met |
| Hold | met in every mode and corner | sign-off: +0.010 ns at worst, func, shift and bist at every corner | 17 | met |
| Link ports | 13 ns outside, 6.4 ns inside at the slow corner | sign-off met, transmit outputs +0.103 ns at the slow corner (the worst setup of the design); own check at the package pins: all 71 link and SPI pins, worst output +0.037 ns | 17 | met, thin on the transmit outputs |
| lclk port skew | sign-off: port registers within 0.6 ns of the mean of all lclk registers; aim 0.5 ns | sign-off 0.305 ns (0.613 in run 15), clocks passes in func, shift and bist at every corner; own check from the pad cell: 1.289 to 1.627 ns, all within 300 ps of their mean | 17 | met |
| lclk insertion | at most 3.5 ns from its pad | at most 1.810 ns from the pad cell | 17 | met |
| Outline | core fixed at RTL freeze for 52%, die area 11.05 to 11.18 mm2 | core 2,611.2 x 2,612.0 um, die 3,332 um square (11,102,224 um2); 52.7% on the finished layout | 17 | met |
| Size | corrected plan: 103,558 placed instances within 10% | 105,774 placed, 78,854 synthesized (the requirements' estimate of about 32,000 is corrected in the specification, section Sizing) | 17 | met |
| Link throughput | `link_mbps` at least 100 | 100 in the stream run | 17 | met |
| Testbench | 12 runs pass; sign-off's guide 40 s together | 12 of 12 pass with dispatcher review cases 1 to 31; 1,154,249 clk cycles, about 38 s on an idle machine (aim 30 s not reached), 50.6 s in sign-off beside its other checks | 17 | runs met, time over the guide |
| Coverage | as the limits ask | lines 97.1%, branches 94.6% by the design's bench alone | 17 | met |
| Mutants | 85% and 70% caught | 26 of 30 (86.7%) and control draw 14 of 20 (70%), by the design's bench alone; four survivors change only unit outputs that no pin shows | 17 | met |
| Gate-level runs | bench on the synthesized and final netlists | 24 of 24 pass | 17 | met |
| Trunk widths | clk and lclk trunks at twice minimum width to the first branch buffers | every piece at 0.40 um or more, on the detailed route and after the ECO rounds | 17, own check | met |
| Static IR drop | 2% at 1.25 times peak power | VDD 1.23%, VSS 1.35% | 17, own check | met |
| Current density | 50% of the LEF DC limit at 1.25 times peak current | worst piece at 39.9% of that bar | 17, own check | met |
| MBIST | passes on 14 macros, flags a forced fault | final netlist passes on all 14 and flags a stuck bit in bank 5 | 17, own check | met |
| Scan | eight chains flush through their pads | all eight chains (1,662 to 1,664 registers) flush on the final netlist | 17, own check | met |
| Resets | four-state reset of the final netlist | 3 of 3 pass | 17, own check | met |
| DRC, LVS, antennas | clean | deck clean with density, LVS 25 of 25, router 0, antennas met | 17 | met |
| Whole sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed, nothing pending | 17 | met |
| Release | `signoff run --release`, nothing pending | SIGNOFF PASS, 30 checks passed, record compared | 17 | met |

The own checks are described in `scripts/checks/README.rst` and
`tests/netlist/README.rst`. The kit's extra deck rules are left out of
sign-off (`extra_rules = false`), as at a release, because on this die they
run for over an hour on one core. Tool names, versions and which tool runs
each step are in `tools/README.rst`. A clean clone of 50124d2 passed CI in
19 minutes on 7 cores.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make bench ci-flow

- `make bench` runs the sign-off command's lock, design, bench, coverage and
  mutants checks (`BENCH_JOBS` cores, 6 by default).
- `make ci-flow` runs synthesis, floorplan, power grid, scan, global
  placement, the equivalence proof of that netlist against the RTL, the
  sign-off command's early run on the placed DEF, and the floorplan check
  with its bad inputs.
- `make` runs the whole layout to the final database and views, and
  `make gds` merges the GDS with seal ring and fill.
- `make checks` and `make netlist_checks` run the project's own layout and
  netlist checks on the final layout, and `make checks_bad` and
  `make netlist_bad_inputs` run each of them on its bad input.
- `make handoff` writes the hand-off views and `make padlist` the pad list.
- `make signoff` builds everything from the committed files to GDS, runs the
  whole sign-off command with `--record` beside every own check, and fails
  unless all of them pass. Its steps' verdicts go to
  `build/signoff-steps/summary.txt`. `make release` then runs the sign-off
  command with the release bars on the same build.
- `make model` runs the two protocol models (outside CI).

Results go to `build/`, which may be a link to a cache folder. A stage is
rebuilt when the content of its inputs changes.

Required tools: the sign-off command `signoff` (only its SIGNOFF PASS signs the design off), the IHP SG13G2 kit in
`$PDK_ROOT`, OpenROAD (for pictures), Verilator, and the synthesis,
place-and-route, simulation and equivalence tools that `tools/README.rst`
names with their versions and the step each one runs.

## Contents

| Folder | What it holds |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `starling_chip` is the top |
| `tb/` | Self-checking top-level testbench |
| `model/` | Python reference model and the Murphi protocol models |
| `tests/` | Unit benches, vectors generated by the reference model, bad inputs for the project's own checks |
| `constraints/` | SDC by mode: `func`, `shift`, `bist` |
| `flow/` | Layout scripts, one per stage, and the pad list |
| `scripts/` | Floorplan and size checks, the own layout checks, the GDS merge, the pad list and the layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Interface and design specifications, integration notes, design review, pads |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the tool set |
