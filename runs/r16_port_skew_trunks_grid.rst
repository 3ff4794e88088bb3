Run 16: lclk port skew, trunk widths and the spine's drop
========================================================

Run 15 left three items open on the RTL of the second freeze (280d786):
sign-off's ``lclk`` port skew (0.613 ns against 0.6 ns), the trunk widths
(14.6 um of the ``clk`` trunk and 12.9 um of the ``lclk`` root net at the
minimum width) and the static drop (``VDD`` 2.14% against 2%). Run 16 is a
series of layouts of the same RTL, each made by ``make`` on 8 threads from
the stage that changed, judged at the tree and at global routing before
the next. The RTL did not change: the drive-lane cases 23 to 30 that were
written meanwhile pass on it.

lclk port skew
--------------

Sign-off measures each port register against the mean arrival of all 1,270
``lclk`` registers. In run 15 the transmit registers arrived at 1.32 ns at
the tree and the mean at 1.93 ns, because the host's FIFO gates and lane
trees hung on a feeder two levels up the spine (host lane registers 2.20 ns,
drive 1.87 ns). The output budget leaves the transmit registers about
0.2 ns, so they cannot take the mean's clock.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Transmit, mean (ns)
     - Port skew at the tree
     - lclk setup at the tree
   * - 15
     - none
     - 1.32, 1.93
     - 0.614
     - +0.204
   * - 16a
     - buf_8 stages behind the transmit feeders up to 0.15 ns of the mean
     - 1.81, 1.96
     - 0.162
     - -0.299 (transmit outputs)
   * - 16b
     - lane trees on the root net
     - 1.59, 1.80
     - 0.221
     - -0.058 (the loaded root delays every feeder)
   * - 16c
     - lane trees on a buffer beside the root
     - 1.81, 2.12
     - 0.325
     - unbuffered 2.8 mm wires to the lane trees
   * - 16d
     - lane feeder halfway from the root, buf_8 steps
     - 1.54, 1.86
     - 0.332
     - -0.027 (one step is 0.195 ns)
   * - 16g
     - lane feeder halfway, buf_2 steps ahead of the feeder, lead 0.42 ns
     - 1.49, 1.87
     - 0.399
     - +0.032

The final flow takes the lane feeder halfway from the root to the lane
sinks and balances each port lane by measured ``sg13g2_buf_2`` steps ahead
of its feeder (one per transmit lane in 16g). Sign-off on 16g read the
transmit outputs at +0.103 ns at the slow corner (run 15 +0.309), and the
own link-port check at the package pins +0.037 ns on ``drive_tx_data[12]``.

Trunk widths
------------

Every tapered piece in runs 15 and 16 lay beside a supply via stack: the
``lclk`` root net on a Metal5 track 0.42 um below a ``VDD`` rail under the
``VDD`` stripe at x 1730 um (12.9 um in runs 15, 16a and 16f), and the
``clk`` trunk on Metal4 beside the new row end strap at the spine's east
edge (61.3 um in 16e) or beside the ``VDD`` stripe at x 1630 um. The stacks'
Metal4 and Metal5 pads reach within 0.25 um of the stripe's edges.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Trunks after detailed routing
   * - 15
     - ECO holds the trunks
     - clk 14.6 um, lclk root 12.9 um narrow; global routing gave up the rule of 3 clk nets (GRT-0273)
   * - 16a
     - trunk buffers with 10 free sites each side, trunks routed first
     - clk pass, lclk root 12.9 um
   * - 16e
     - Metal5 keep-outs around every rail in the lowest 40 um
     - lclk root pass, clk 61.3 um beside the spine's east strap
   * - 16f
     - the same keep-outs only under the stripes
     - lclk root 12.9 um, clk 61.3 um
   * - trial on 16f
     - nets near the tapers taken up, trunks routed again first
     - lclk root pass, clk 5.9 um beside the stripe at x 1630 um
   * - 16g
     - keep-outs beside every stripe (Metal4) and around the rails under it (Metal5), only inside the trunks' global routes
     - pass, and pass after the ECO rounds

At placement density 0.55 (below) global routing gave up no rule.

Power grid and spreading
------------------------

The spine's rows run from 1,536 to 1,796 um, and the mesh put its last
``VDD`` stripes at 1,630 and 1,730 um, so the rails ran 94 um and 66 um past
them to the pin registers at the row ends. The grid now puts a 4 um strap of
each net within 25 um of every row end (eight straps). The own drop check
on the database after the tree, with the workload's rates:

.. list-table::
   :header-rows: 1

   * - Layout
     - VDD at the tree
     - VSS at the tree
     - VDD final
     - VSS final
   * - 15
     - 1.92%
     - 1.57%
     - 2.14%
     - 1.60%
   * - 16a (straps)
     - 1.32%
     - 1.36%
     -
     -
   * - 16g (straps, density 0.55)
     - 1.30%
     - 1.18%
     - 1.22%
     - 1.34%

The placed database before the tree cannot be judged: its unbuffered clock
nets read 2.55 W at the peak rate, against 0.17 W after the tree.

The cells gather in the north band and the spine because the completion
unit, mapper, lock table and dispatcher sit in the north band and the
crossbar and XOR stage in the spine, and the port logic is pulled toward
them. The south-west and east of the core hold only the fixed transmit pad
registers and their lanes. The straps took vertical tracks in the spine, and
its worst gcells rose from 153% (run 15) to 161% and 165%. In 16e a
two-pin net of 66 um in the spine was routed over 1,831 um, which cost
1.76 ns of setup after detailed routing and left -0.071 ns after the ECO.
Global placement at density 0.55 instead of 0.60 spread the spine:

.. list-table::
   :header-rows: 1

   * - Density
     - Worst gcells
     - Above 100%
     - Overflow (tracks)
     - Rules given up
     - clk setup at global route
   * - 0.60 (16e)
     - 161%
     - 3.0% of the die
     - 24,565
     - 4 nets
     - +0.061 ns
   * - 0.55 (16g)
     - 144%
     - 4.1% of the die
     - 36,405
     - none
     - +0.839 ns

The ECO's setup repair ended at +0.015 ns on estimates in 16e and lost
0.09 ns when its 731 buffers were routed, so the ECO's setup margin is now
0.1 ns.

Run 16g
-------

Detailed routing ended with no faults, clk setup -0.195 ns on one endpoint
and hold +0.030 ns. The functional ECO round rerouted 281 nets and the shift
round 58, each on its first router call. Flow figures after the ECO rounds:
clk setup +0.273 ns, lclk +0.068 ns, hold +0.024 ns, 105,774 placed
instances (52.7%).

Own checks on 16g, as ``make signoff`` runs them: all pass. ``lclk``
insertion 1.289 to 1.810 ns from the pad cell, port registers 1.289 to
1.627 ns (all within 300 ps of their mean), trunks at full width on the
routed and the final database, drop ``VDD`` 1.22% and ``VSS`` 1.34%,
current at worst 39.3% of the bar (TopMetal1 at a ``VSS`` pad join), link
ports at the package pins with the worst output at +0.037 ns, utilization
52.7%, size 105,774 against the plan's 103,558, scan flush of 8 chains,
four-state reset 3 of 3, MBIST with its forced fault, pad list and
floorplan, and every bad input fails its check.

The whole sign-off command on 16g, with run 15's pending list still in
place, passed every check that it finished (lock to DRC, 25 checks)
except ``clocks``, whose only failures were the two pending rows of the
port skew, since nothing failed under them any more. The transmit outputs
read +0.103 ns at the slow corner. The run was stopped during LVS and the
RTL check to free the cores for run 17, which rebuilt the same layout from
a clean clone.
