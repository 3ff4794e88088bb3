Pad ring
========

Starling-RB has 95 pads: 77 signal pads, five core VDD and five core VSS pads,
and four pairs of I/O supply pads. The pad order below is the hand-off list
for the package and the board, and the floorplan reads the same file
(``flow/pads.csv``), so the two cannot drift apart.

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

.. csv-table:: Pad list
   :file: ../flow/pads.csv
   :header-rows: 1

Pad cells
---------

==========================  ======================  ==========================================
Pads                        Cell                    Reason
==========================  ======================  ==========================================
Receive lanes, clocks,      ``sg13g2_IOPadIn``
SPI inputs, reset, test
Transmit lanes              ``sg13g2_IOPadOut30mA`` the only output cell that meets the link
                                                    output budget into 10 pF
``spi_miso``                ``sg13g2_IOPadOut16mA``
Core supply                 ``sg13g2_IOPadVdd``,
                            ``sg13g2_IOPadVss``
I/O supply                  ``sg13g2_IOPadIOVdd``,
                            ``sg13g2_IOPadIOVss``
==========================  ======================  ==========================================

Die size
--------

From the die edge inwards we have the seal ring margin (70 um), the bond pads
(70 um), the pad cells (180 um) and a gap of 40 um that holds the core supply
ring on TopMetal1 and TopMetal2. The die side is therefore the core side plus
2 x 360 um. The floorplan sizes the core from the synthesized netlist, with
each flop at the size of its scan twin, to the planned 52% utilization, so the
die follows the netlist. With the core of the plan near 2.2 mm, the die comes
out near 2.92 mm.

The pads fit with room to spare. A side of that die leaves
2920 - 2 x (140 + 180) = 2280 um between the corner cells, against
24 x 80 = 1920 um for the fullest side, so the pads are spread evenly along
each side at a pitch of about 95 um, and I/O filler cells close the gaps.
Were the core smaller, the die would stop shrinking at the ring itself:
2 x (140 + 180) + 1920 = 2560 um.
