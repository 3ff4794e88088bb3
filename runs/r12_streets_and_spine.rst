Street mouths: wider streets and spine
======================================

Run 12 was the first layout of the RTL with the dispatcher's new write
order (66a25af), with the flow of 5436085. It stopped twice where the bank
streets open onto the spine, and neither stop came from the RTL change: the
tightest gcells were in the same place in runs 10 and 11 (146% and 147%),
which had only just routed.

Global route
------------

The first attempt stopped in global routing::

    [WARNING GRT-1285] 892 nets must cross the edge of the area from (1792.8, 1274.4) to (2376.0, 1389.6) um,
      but at these settings the router counts 744 tracks across it, so the route can't finish.
    [INFO GRT-9011] Tightest area (1742.4, 1252.8) (1771.2, 1281.6) um: 152% of what detailed routing can fill

The edge is the mouth of the street between banks 8 and 9. The plan had
counted about 310 wrapper signals a street, but the crossbar's and the XOR
stage's own wires raise the count to 892. The streets went from 100 to
130 um (916ff34), and the same run then routed globally, with the tightest
gcells at 147% in the spine beside the street mouth.

ECO route
---------

With the wider streets the detailed route ended clean, but the functional
ECO (92 cells resized, 38 buffers) could not route its 34 last faults, all
in the street mouths at the two edges of the spine::

    34 violations: 21 Short, 13 Metal Spacing
    srcs: net:net27857 net:net31971   bbox = (1786.7850, 1318.2800) - (1786.9400, 1318.4850) on Layer Metal3
    srcs: net:_052009_ net:_055180_   bbox = (1541.9350, 1873.9400) - (1542.1050, 1874.1400) on Layer Metal5

Two repeats of that ECO round on the same routed database, one with six
router calls in place of three and one without the held trunks, gave the
same violation counts as far as they ran (51, 75, 52), so neither the call
count nor the held trunks was the cause. The spine went from 250 to 300 um (64732cb),
which gives about 1,250 vertical tracks beside the mouths in place of 1,040
and moves the bank columns 25 um outward each. Run 13 makes the layout again
on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12, 100 um streets
     - Run 12, 130 um streets
   * - Nets across a street mouth / tracks
     - 892 / 744
     - routed
   * - Tightest gcells
     - 152%
     - 147%
   * - clk setup WNS at global route
     - not reached
     - -0.068 ns (1 endpoint)
   * - Router faults after the ECO
     - not reached
     - 34

Run 11 (flow of 6c87e49, before the dispatcher change) had made the layout
with the wider street between the context SRAMs and the diode reach. It
reached its final database, but its GDS merge and its sign-off timing run
were stopped to free the cores for run 12, so nothing of it is judged here.

Run 13
------

Run 13 (flow of 64732cb, RTL of 66a25af) made the layout on the wider
spine. The hotspot moved with the column edge and stayed: the tightest
gcells were at 146% in the first 30 um of a street next to the spine
(1814, 1425 um). Detailed routing ended clean, with setup at -0.260 ns on
3 endpoints and hold at +0.010 ns. The ECO's hold margin of 0.02 ns then
asked for 420 hold buffers, most of them in the street mouths, and the
router ended its three calls with 553 faults (407 shorts), so the run
stopped.

Two changes answer it (e3d329d, 6fc3bc7). Global placement keeps other
cells out of the first 80 um of each street mouth, by a soft blockage,
because the wrapper pin registers stand there fixed. Hold is repaired at
global route with 0.05 ns of margin, so that the routed layout comes to the
ECO with hold in hand and the ECO adds few cells. A first try with a
blockage at half density stopped at legalization, which refused the fixed
pin registers under it.

Run 14
------

Run 14 (flow of 6fc3bc7, RTL of 280d786, the second freeze) routed with
the soft mouth blockages. The tightest gcells moved into the spine
(1742, 1728 um, 153%), and detailed routing again ended clean, with setup
at -0.043 ns on one endpoint and hold at +0.015 ns. The hold margin at
global route had not carried through detailed routing. The ECO's 0.02 ns
hold margin still asked for 491 hold buffers and the router stayed at 16
to 18 faults call after call, so the run was stopped. The ECO now repairs
hold to 0.01 ns (7a2bf52), which the routed layout already meets, and run
15 makes the layout again with it under ``make signoff``.
