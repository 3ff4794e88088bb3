Pad ring
========

Starling-RB has 95 pads: 77 signal pads, five core VDD and five core VSS pads,
and four pairs of I/O supply pads. ``flow/pads.csv`` gives the side, order,
signal and cell of each, and the floorplan places the ring from it. The pad
list that goes to the package and board is written from the finished layout
and is held to that same file (see Pad list below), so the two cannot drift
apart.

Sides and order
---------------

The host port is on the west side and the drive port on the east. Each port
spills onto the north side with its receive lane and onto the south side with
its transmit lane, so that the transmit pads sit nearest the south, where
``lclk`` enters. The clock, reset, SPI and test pads are in the middle of the
south side, with ``lclk`` at its centre, between a VDD and a VSS pad.

Each side carries one core VDD, one core VSS and one pair of I/O supply pads
at least. The north side has a second core pair, since the context SRAMs and
the command units sit behind it. On the west and east sides the I/O supply
pair stands between the receive and the transmit groups, next to the
transmit pads, whose 30 mA drivers switch the most current.

The buses run continuously round the corners. Going from the middle of the
west side, ``host_tx_data[0]`` to ``[15]`` lead south and then east along the
south side to ``host_tx_frame``, and ``host_rx_data[0]`` to ``[15]`` lead
north and then east along the north side to ``host_rx_frame``. The drive port
mirrors this on the east. Scan chains 0 to 3 enter on ``host_rx_data[0]`` to
``[3]`` and leave on ``host_tx_data[0]`` to ``[3]``, which stand close
together near the middle of the west side; chains 4 to 7 do the same on the
drive pads of the east side.

Positions count from the west end on the north and south sides and from the
south end on the west and east sides.

.. csv-table:: Pad order (flow/pads.csv)
   :file: ../flow/pads.csv
   :header-rows: 1

Pad list
--------

``make padlist`` writes ``build/handoff/starling_pads.csv`` from the
finished layout (``build/flow/final/starling.def``), and ``make handoff``
includes it. The script ``scripts/pad_list.py`` finds each pad cell, its
bond pad and the port whose pin sits on the bond pad's centre, and takes
side and order from where the pad cell is placed. It then compares side,
position, signal and cell of every pad with ``flow/pads.csv``. Any pad that
is missing, extra or different fails the run with a ``FAIL  pad_list`` line,
and no list is written. ``make padlist_bad`` runs the same comparison
against ``tests/cases/floorplan_swapped_pads.csv``, in which two pads trade
places, and passes only if the script fails on it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Column
     - Content
   * - ``side``
     - ``north``, ``east``, ``south`` or ``west``, the die edge nearest the
       pad cell
   * - ``position``
     - Order along the side from 1, counted as in ``flow/pads.csv``
   * - ``signal``
     - Port name, or the supply net (``VDD``, ``VSS``, ``IOVDD``, ``IOVSS``)
   * - ``cell``
     - Pad cell of the kit
   * - ``direction``
     - ``in`` or ``out`` for a signal, ``power`` or ``ground`` for a supply
   * - ``bond_x_um``, ``bond_y_um``
     - Centre of the 70 um bond pad in um, from the lower left corner of the
       die. The port's pin, which is the package pin, lies on it.

The rows come in the order of ``flow/pads.csv``: north, east, south and west.

Pad cells
---------

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Pads
     - Cell
     - Reason
   * - Receive lanes, clocks, SPI inputs, reset, test
     - ``sg13g2_IOPadIn``
     -
   * - Transmit lanes
     - ``sg13g2_IOPadOut30mA``
     - The only output cell that meets the link output budget into 10 pF
   * - ``spi_miso``
     - ``sg13g2_IOPadOut16mA``
     -
   * - Core supply
     - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     -
   * - I/O supply
     - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     -

Die size
--------

From the die edge inwards we have the seal ring margin (70 um), the bond pads
(70 um), the pad cells (180 um) and a gap of 40 um that holds the core supply
ring on TopMetal1 and TopMetal2. The die side is therefore the core side plus
2 x 360 um. The core is fixed at the outline that the frozen RTL needs at
52% utilization, 2,611 um square (rounded up to whole rows and sites), so
the die is 3,332 um square.

The pads fit with room to spare. A side of that die leaves
3332 - 2 x (140 + 180) = 2692 um between the corner cells, against
24 x 80 = 1920 um for the fullest side. The floorplan spreads the pads
evenly, at 112.2 um on the north, west and east sides and 117.0 um on the
south, and I/O filler cells close the gaps. Were the core smaller, the die
would stop shrinking at the ring itself: 2 x (140 + 180) + 1920 = 2560 um.
