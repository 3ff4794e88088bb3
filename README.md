# Starling-RB

Starling-RB is a SATA RAID-5 host bridge chip in IHP SG13G2. The host sees
one NCQ disk on the host link port, and the chip stores its data as RAID-5
over three to five member drives behind a port multiplier on the drive link
port. Both ports start at the transport layer: the PHY and link layer sit in
companion chips. The core runs at 115 MHz, the link ports at 50 MHz, and
firmware reaches the registers, the mailboxes and MBIST over SPI. The chip is
one flat level, `starling`, with 95 pads and 14 SRAM macros (twelve 512x64
stripe-buffer banks and two 64x64 context memories).

![Routed layout, run 06](doc/layout_routed.png)

*Routed layout of run 06 (layout of 24f29ca): the pad ring, the power grid
over the core, and the routing across the bank streets and the spine.*

## Status

The design is **not signed off**. It has been taken once through every
stage to GDS with seal ring and fill, and the whole sign-off command has run
on that layout in the `func`, `shift` and `bist` modes at the slow, typical
and fast corners (run 06). Everything that failed stands in
`signoff/pending` with its figure. The RTL is frozen at fa2ae71; the layout
of run 06 was made from 24f29ca, before the last dispatcher fix, so the next
layout run starts from the frozen RTL. At 52% utilization the core would be
about 2,594 um square and the die about 3,315 um square (10.99 mm2).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | placed +1.087 ns; routed, sign-off: setup -0.352 ns on 4 endpoints, recovery -0.211 ns on 2 | 06 | open |
| Link ports | 13 ns outside, 6.4 ns inside at the slow corner | sign-off: output setup -0.382 ns on 34 of 35 outputs; inputs met | 06 | open |
| Hold | met in every mode and corner | met in func and bist; shift, fast corner: -0.008 ns on 1 endpoint | 06 | open |
| Size | about 32,000 placed instances | 98,010 placed cells, 72,465 synthesized | 06 | open, 3 times over |
| Lock table entries | 24 to 48, nearest 32,000 instances | 24 | 06 | set at the floor |
| Utilization | 52% at RTL freeze | 55.6% (core 2,509 um, die 3,230 um) | 06 | outline for 52% stated above |
| Testbench | 12 runs pass, under 40 s together | 12 of 12 pass, 34.8 s of simulation; coverage passes (lines 96.1%, branches 93.4%) | bench on f4904e4 | met |
| Mutants | 85% and 70% caught | 20 of 30 caught | 06 (fa2ae71) | open |
| Gate-level runs | bench on the synthesized and final netlists | 24 of 24 pass | 06 | met |
| Link throughput | `link_mbps` at least 100 | 97.8 MB/s in the stream run | bench on fa2ae71 | open |
| lclk insertion | at most 3.5 ns from its pad | at most 2.63 ns from the pad cell; port registers within 300 ps of their mean (own check); sign-off port skew 0.928 ns against 0.6 | 06 | open |
| SRAM clock lead | about 0.8 ns ahead of the wrapper registers | 0.78 to 0.90 ns | 06 | met |
| Trunk widths | clk and lclk trunks at twice minimum width | lclk trunks 0.40 um, clk trunk partly at minimum width | own check on run 06 | open |
| Static IR drop | 2% at 1.25 times peak power | sign-off 0.44% at the workload; own check at 1.25 times peak: VDD 3.56%, VSS 1.99% | 06 | open |
| Current density | 50% of the LEF DC limit at 1.25 times peak current | worst piece at 48% of that bar | own check on run 06 | met |
| MBIST | passes on 14 macros, flags a forced fault | netlist run passes on all 14 and flags a stuck bit in bank 5 | own check on run 06 | met |
| Scan | eight chains flush through their pads | all eight chains (1,619 to 1,621 registers) flush | own check on run 06 | met |
| DRC, LVS, antennas | clean | LVS passes, router 0, antennas 0; deck: Metal2 and Metal3 density in 7 windows, global Metal2 density | 06 | open |

The own checks are described in `scripts/checks/README.rst` and
`tests/netlist/README.rst`. The kit's extra deck rules are left out of
sign-off (`extra_rules = false`), as at a release, because on this die they
run for over an hour on one core. The rtl check of run 06 compares a layout
of 24f29ca with the RTL of fa2ae71. CI on a clean clone of fa2ae71 passed in
about 6 minutes.

## Building and testing

The test command, which `.ci/run` calls on a clean checkout:

    make bench ci-flow

- `make bench` runs the sign-off command's lock, design, bench, coverage and
  mutants checks (`BENCH_JOBS` cores, 6 by default).
- `make ci-flow` runs synthesis, floorplan, power grid, scan, global
  placement, the equivalence proof of that netlist against the RTL, the
  sign-off command's early run on the placed DEF, and the floorplan check.
- `make` runs the whole layout to the final database and views, and
  `make gds` merges the GDS with seal ring and fill.
- `make checks` and `make netlist_checks` run the project's own layout and
  netlist checks on the final layout.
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
| `scripts/` | Floorplan check and layout picture |
| `signoff/` | Sign-off configuration, locked limits and pending items |
| `doc/` | Interface and design specifications, integration notes, design review, pads |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the tool set |
