# Starling-RB

Starling-RB is a SATA RAID-5 host bridge chip in IHP SG13G2. The host sees
one NCQ disk on the host link port, and the chip stores its data as RAID-5
over three to five member drives behind a port multiplier on the drive link
port. Both ports start at the transport layer: the PHY and link layer sit in
companion chips. The core runs at 115 MHz, the link ports at 50 MHz, and
firmware reaches the registers, the mailboxes and MBIST over SPI. The chip is
one flat level, `starling`, with 95 pads and 14 SRAM macros (twelve 512x64
stripe-buffer banks and two 64x64 context memories).

![Routed layout, run 08](doc/layout_routed.png)

*Routed layout of run 08 (frozen RTL, flow of 29e28b6): the pad ring, the power grid
over the core, and the routing across the bank streets and the spine.*

## Status

The design is **not signed off**. The RTL is frozen at fa2ae71. Run 07 took
it from a clean checkout through `make` and `make gds` to GDS with seal ring
and fill, and the whole sign-off command ran on that layout in the `func`,
`shift` and `bist` modes at the slow, typical and fast corners. Run 08 (flow
of 29e28b6) made the layout again with the flow's timing brought into line
with sign-off's, the lclk port branches, a shift-mode hold round and denser
fill. Its whole sign-off run met the link outputs
and the lclk port skew, but its netlist checks could not run because of a
naming fault in the lclk tree. Run 08b (flow of fbeb1a5) fixed that, and
its whole sign-off run passes every check except core setup (-0.386 ns on 7
endpoints), reset recovery (-2.016 ns on 10 endpoints), the mutant score and
the throughput and size goals. Everything that is known to fail stands in
`signoff/pending` with its figure. At 52% utilization the core would be
about 2,611 um square and the die about 3,334 um square (11.12 mm2).

| Target | Specification | Measured | Run | State |
|---|---|---|---|---|
| Core clock | 115 MHz (8.695 ns), slow corner, 5% OCV, 3% uncertainty | sign-off: setup -0.386 ns on 7 endpoints, recovery -2.016 ns on 10 (reset release) | 08b | open |
| Link ports | 13 ns outside, 6.4 ns inside at the slow corner | sign-off: outputs and inputs met | 08, 08b | met |
| Hold | met in every mode and corner | met in func, shift and bist at every corner | 08b | met |
| Size | about 32,000 placed instances | 103,852 placed cells, 76,393 synthesized | 08b | open, 3 times over |
| Lock table entries | 24 to 48, nearest 32,000 instances | 24 | 08 | set at the floor |
| Utilization | 52% at RTL freeze | 55.9% (core 2,519 um, die 3,242 um) | 07, 08b | outline for 52% stated above |
| Testbench | 12 runs pass, under 40 s together | 12 of 12 pass, 34.2 s of simulation alone; coverage passes (lines 96.1%, branches 93.5%) | bench on 43c639d | met |
| Mutants | 85% and 70% caught | 22 of 30 (73%), control draw 15 of 20 (75%) | bench on 43c639d | open |
| Gate-level runs | bench on the synthesized and final netlists | 24 of 24 pass | 08b | met |
| Link throughput | `link_mbps` at least 100 | 97.8 MB/s in the stream run | 07 | open |
| lclk insertion | at most 3.5 ns from its pad | at most 1.89 ns; 68 port registers within 300 ps of their mean (own check); sign-off port skew met | 08, 08b | met |
| SRAM clock lead | about 0.8 ns ahead of the wrapper registers | 0.78 to 0.90 ns | 06 | met |
| Trunk widths | clk and lclk trunks at twice minimum width | 44 um of the clk trunk and 1.8 um of the lclk root net tapered to minimum width beside the banks | own check on run 08b | open |
| Static IR drop | 2% at 1.25 times peak power | sign-off passes (run 08b); own check at 1.25 times peak on run 06 (before the north and south pad joins): VDD 3.56%; not yet rerun | 06, 08b | open |
| Current density | 50% of the LEF DC limit at 1.25 times peak current | worst piece at 48% of that bar | own check on run 06 | met |
| MBIST | passes on 14 macros, flags a forced fault | netlist run passes on all 14 and flags a stuck bit in bank 5 | own check on run 06 | met |
| Scan | eight chains flush through their pads | all eight chains (1,619 to 1,621 registers) flush | own check on run 06 | met |
| DRC, LVS, antennas | clean | deck clean with density, LVS 25 of 25, router 0, antennas 0 | 08b | met |

The own checks are described in `scripts/checks/README.rst` and
`tests/netlist/README.rst`; those marked run 06 have not been rerun on a
later layout. The kit's extra deck rules are left out of sign-off
(`extra_rules = false`), as at a release, because on this die they run for
over an hour on one core. CI now runs coverage and mutants with the bench.
A clean clone of 900183e passed CI in 20 minutes (bench step on 6 cores,
with other runs sharing the machine); on 3 cores the bench step alone took
about 26 minutes.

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
