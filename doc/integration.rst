Starling-RB integration notes
=============================

Starling-RB is handed over as a finished die in IHP SG13G2, 3,332 um square
(11.10 mm2), with its 95 pads, seal ring and fill inside the GDS. The core
is fixed at 2,611 um square, the outline that the frozen RTL needs at 52%
utilization (the Starling-RB design specification, section Floorplan), and
the die is the core plus 360 um of pad ring and seal ring on each side. The
chip is one flat level, ``starling``, with the top module ``starling_chip``.
The pins, registers and firmware interface are given in the Starling-RB
interface specification, and the design, floorplan and clocking in the
design specification. These notes give what the chip team needs around
them: the views, corners and modes, the board, the firmware, and what is
still open.

Release 1.1 is release 1.0's layout with a functional ECO in the register
file (section Member count below). The figures below come from run 18, a
clean ``make signoff`` on the release 1.1 configuration, which builds
release 1.0's layout from the RTL of its second freeze (``280d786``) and
then the ECO on it, unless they name another run. Release 1.0 is run 17.

Hand-off views
--------------

``make handoff`` writes the views to ``build/handoff/`` from the finished
layout and the committed constraints, and runs the flow and the GDS merge
first where they are out of date. None of the views is kept in the
repository. ``HANDOFF_FLOW`` names another flow build folder, which is only
read, and ``HANDOFF_DIR`` another output folder. The target also writes
``SHA256SUMS`` and ``SOURCE``, which names the commit, the layout and the
GDS with their dates.

.. list-table::
   :header-rows: 1
   :widths: 12 40 48

   * - View
     - File in ``build/handoff/``
     - Content
   * - GDS
     - ``starling.gds``
     - Whole die from the GDS merge (``make gds``): the kit's pad, cell,
       bond pad and SRAM layouts, seal ring and fill
   * - LEF
     - ``starling.lef``
     - Abstract of the die: outline, pins on the bond pads, obstructions
   * - Liberty
     - ``starling_slow_1p08V_125C.lib``, ``starling_typ_1p20V_25C.lib``,
       ``starling_fast_1p32V_m40C.lib``
     - Timing model of the chip in the ``func`` mode at each corner, each
       written in a session of its own from that corner's SPEF
   * - Netlist
     - ``starling.v``
     - Final netlist with pad cells and macros, as routed, without fill,
       I/O fillers, corner cells and bond pads
   * - SPEF
     - ``starling_slow_1p08V_125C.spef``, ``starling_typ_1p20V_25C.spef``,
       ``starling_fast_1p32V_m40C.spef``
     - Parasitics of the routed layout, with capacitance scaled by 1.12 at
       the slow corner and 0.88 at the fast one, without the pad nets
   * - SDC
     - ``starling_func.sdc``, ``starling_shift.sdc``, ``starling_bist.sdc``
     - Constraints of each mode in one file, board model included
   * - Pad list
     - ``starling_pads.csv``
     - Every pad with its side, order, cell, signal, direction and bond pad
       centre (Pad ring notes, section Pad list)

The extraction rules of the kit hold one model, so the three SPEF files
differ only in their capacitance unit, which is scaled as sign-off scales
it. The SDC files define ideal clocks, and a reader must propagate them once
the parasitics are read.

The nets from the bond pads to the pad cells have no wires, but our
extraction gives each of them about 1.6 pF of pin metal from the bond pad
and the pad cell, which sign-off's extraction does not see. The SPEF files
leave these 77 nets out, as sign-off does, so their load is the pins' and
the board's. Kept in, they would make every pad about 1 ns slower (Link-port
timing below).

The Liberty views leave out the board's driving cells, which name the slow
library and would enter every arc. Each output keeps the pad cell's own
capacitance limit (2.6 pF), below the board's 10 pF, which the pads' delay
tables still cover.

The reports that go with the views are written by the project's own checks
(``make checks``) into ``build/checks/starling/``: the link-port timing for
the data sheet, static IR drop and supply current.

Corners and modes
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Corner
     - Core supply
     - I/O supply
     - Views
   * - slow
     - 1.08 V, 125 C
     - 3.0 V
     - Cells, pads and SRAMs. Maximum RC (capacitance times 1.12).
   * - typical
     - 1.20 V, 25 C
     - 3.3 V
     - Cells, pads and SRAMs. Nominal RC.
   * - fast
     - 1.32 V, -40 C
     - 3.6 V
     - Cells and pads at -40 C, SRAMs at -55 C, the kit's only fast view of
       them. Minimum RC (capacitance times 0.88).

.. list-table::
   :header-rows: 1
   :widths: 10 32 58

   * - Mode
     - Pins held
     - Clocks and budgets
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk`` 8.695 ns, ``lclk`` 20 ns, ``spi_sck`` 100 ns. Link ports 13 ns
       in and out (2 ns minimum in), SPI 45 ns in and out.
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0
     - As ``func``, with MBIST running over the macros' BIST ports
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk`` and ``lclk`` 50 ns in phase, SPI domain on ``clk``. The tester
       gets 20 ns of each cycle on the scan pins.

Every mode models the board as an ``sg13g2_buf_8`` on each input and 10 pF
on each output, with 5% derates on cells and nets. The link and SPI budgets
count from the clock at its pin. The three clocks are asynchronous, and
every crossing is bounded to one ``clk`` period.

Supplies and pads
-----------------

.. list-table::
   :header-rows: 1
   :widths: 18 20 62

   * - Supply
     - Pads
     - Notes
   * - ``VDD``, ``VSS``
     - 5 + 5
     - Core, 1.2 V (1.08 to 1.32 V). Two pairs on the north side, one on
       each other side. They feed the core ring and the TopMetal1 and
       TopMetal2 mesh.
   * - ``IOVDD``, ``IOVSS``
     - 4 + 4
     - Pad ring, 3.3 V (3.0 to 3.6 V). One pair on each side, next to the
       transmit pads on the west and east.

The 77 signal pads use ``sg13g2_IOPadIn`` for every input,
``sg13g2_IOPadOut30mA`` for the 34 link outputs and ``sg13g2_IOPadOut16mA``
for ``spi_miso``. The pad order and the reasons for it are given in the Pad
ring notes. The pad list of the hand-off is written from the layout and
fails where the layout differs from the list that the floorplan placed.

Board requirements
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Requirement
   * - Link outputs
     - At most 10 pF on each transmit pin, the companion's input included
   * - Link inputs
     - The companion's clock to output at most 12 ns and the board at most
       1 ns, so that data settles within 13 ns of ``lclk`` at the chip's pin.
       The companion's minimum clock to output and the board together must
       give at least 2 ns.
   * - Link capture
     - The chip's outputs are valid at most 6.4 ns after ``lclk`` at its pin
       (7 ns less 0.6 ns of clock uncertainty). The companion's setup and
       the board may take the remaining 13 ns.
   * - ``lclk``
     - One 50 MHz source drives both companions and the chip. All link
       budgets count from ``lclk`` at the chip's pin, so the skew between
       the copies must fit in the 1 ns board allowance.
   * - ``clk``
     - 115 MHz from a source of its own, asynchronous to ``lclk``
   * - SPI
     - At most 10 MHz, mode 0. ``spi_mosi`` and ``spi_cs_n`` settle at most
       45 ns after a rising edge of ``spi_sck`` at the chip's pin and hold
       until the next one. The master and board may take 45 ns of setup and
       delay before the rising edge that samples ``spi_miso``. The board
       load of ``spi_miso`` is taken as 10 pF, as on the link pins.
   * - ``rst_n``
     - Low for at least 100 ns, with ``spi_cs_n`` high while it is low
   * - ``test_mode``, ``scan_en``
     - Tied low

Link-port timing
----------------

The data sheet's figures come from ``make check_link_timing`` on the
finished layout, at the package pins with the board's 10 pF, at the slow
and fast corners. The record Link-port timing of run 09, kept with the
layout checks, gives the method and the comparison with sign-off, which
has not been repeated since. Figures
are in ns from the clock's edge at its own pin. Input setup and hold
include the clock uncertainty, and output valid and hold times are
arrivals. For ``spi_cs_n`` the setup figure is the recovery of the SPI
shifter's clear.

.. list-table:: Run 18, worst pin of each group
   :header-rows: 1

   * - Pins
     - Slow (1.08 V, 125 C)
     - Fast (1.32 V, -40 C)
     - Budget
   * - Link inputs, setup
     - 1.01
     - 0.69
     - 7.0
   * - Link inputs, hold
     - 0.84
     - 0.45
     - 2.0
   * - Link outputs, valid
     - 6.21
     - 2.71
     - 6.4
   * - Link outputs, hold
     - 5.32
     - 2.03
     - 0.05
   * - SPI inputs, setup
     - 6.86
     - 4.54
     - 55.0
   * - SPI inputs, hold
     - -1.48
     - -0.62
     - 0
   * - ``spi_miso``, valid
     - 9.41
     - 4.10
     - 52.0
   * - ``spi_miso``, hold
     - 8.00
     - 3.26
     - 0.05

Every pin meets its budget at both corners. The least slack is 0.037 ns,
on ``drive_tx_data[12]`` at the slow corner, where the output budget also
holds the board driver's 0.15 ns into the ``lclk`` pin. Run 15 had
0.246 ns there. The transmit pad registers now take their clock about
0.15 ns later, so that they lie within sign-off's port window of the mean
of all ``lclk`` registers (see the design specification, section Clock
structure). Sign-off read the same outputs at +0.103 ns. The ECO of release
1.1 left every figure of this table as it was in run 17.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Clock
     - Rate
     - Notes
   * - ``clk``
     - 115 MHz
     - Core, register file and MBIST. Must run while ``rst_n`` rises.
   * - ``lclk``
     - 50 MHz
     - Link lanes of both ports. Must run while ``rst_n`` rises.
   * - ``spi_sck``
     - 10 MHz at most
     - Runs only during an SPI transfer and rests low

The ``clk`` and ``lclk`` resets are released through two-stage synchronizers
of their own clocks, so each domain needs its clock running when ``rst_n``
rises, and leaves reset within three of its own cycles.

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - Reset
     - Minimum length
     - Release
   * - ``rst_n`` low
     - 100 ns (5 ``lclk`` cycles), with ``spi_cs_n`` high
     - ``clk`` and ``lclk`` domains within three of their own cycles after
       ``rst_n`` rises. The first SPI transfer may start 200 ns after it.
       Both port resets are then set and the drive port is disabled.
   * - ``spi_cs_n`` high
     - 100 ns
     - The SPI shift register leaves reset when ``spi_cs_n`` falls
   * - Port resets (``CONTROL`` bits 0 and 1)
     - Until ``STATUS`` shows the port's lanes stopped, at most 4,200
       ``lclk`` cycles (84 us)
     - When firmware clears the bit, reaching the ``lclk`` half on the third
       or fourth ``lclk`` edge
   * - Datapath reset (``CONTROL`` bit 2)
     - 16 ``clk`` cycles, shorter than any two register writes
     - When firmware clears the bit

Firmware releases the resets in this order after ``rst_n``: the drive port
reset, then ``drive_enable`` once the members are reset, then the host port
reset (Start-up below).

Firmware duties
---------------

Start-up
~~~~~~~~

After ``rst_n`` both port resets are set and the drive port is disabled.
Every ``CONTROL`` write below keeps the bits that earlier steps set.

1. Wait 200 ns after ``rst_n`` rises. Read ``ID`` (``5352_0001h``) to check
   the SPI link.
2. Write ``CONFIG`` with the member count, the members known to be failed
   and the member timeout, inside a datapath reset if the count is not 3
   (Member count below).
3. Run MBIST if wanted (see below).
4. Clear ``drive_reset``. Reset each member through the drive transmit
   mailbox and read its IDENTIFY DEVICE data, which arrives in the firmware
   data slot (slot 95), through the buffer window. Before each command
   firmware releases the drive receive mailbox and clears its overflow bit.
   The member's PIO Setup FIS then lands in the mailbox, and firmware reads
   it and releases the mailbox. The data is in slot 95 once ``DRIVE_MBOX``
   shows the overflow bit (the Data FIS came while the PIO Setup still held
   the mailbox, the usual case) or a one-DWORD FIS (the Data FIS header).
   Once every member is reset, write their bits to ``MEMBER_RESET_DONE``,
   because the chip sends a member no command after a reset frame until
   then.
5. Write the host's IDENTIFY DEVICE data into slot 95.
6. Set ``drive_enable``. The drive port accepts member frames from now on.
7. Clear ``host_reset``. The host can now issue commands.

After a drive port reset steps 4 to 6 are repeated, and aborted member
writes wait for step 6 before they are issued again. After ``rst_n`` the
whole sequence is repeated.

Member count
~~~~~~~~~~~~

Release 1.1 takes a new member count only during a datapath reset with both
port resets set and both ports' lanes stopped, that is while ``CONTROL[2:0]``
and ``STATUS[2:0]`` both read 111b. Release 1.0 took it at any time, so rows
of open commands could run with another count than the one they were mapped
with, and it dropped a count outside 3 to 5 without notice. Firmware now sets
the count as follows:

1. With both port resets set, wait until ``STATUS`` shows both ports' lanes
   stopped.
2. Set ``datapath_reset``.
3. Write ``CONFIG``, then read ``STATUS``.
4. Clear ``datapath_reset``.

A ``CONFIG`` write with a count outside 3 to 5, or one that changes the
count at any other time, is refused. It changes no field of ``CONFIG`` and
sets ``STATUS.refused``, which the ``CONTROL`` write of step 4 clears, so
firmware reads ``STATUS`` before that write. A count write in the first
cycle after the datapath reset has ended is refused too. Writes that keep
the count, to mark a member failed or to change the timeout, are served at
any time as before. At bring-up the count can share the datapath reset
that follows MBIST.

Two more register changes of release 1.1 come from the review of this one.
Outside the state in which a count is taken, a ``CONFIG`` write only adds
failed members, so a value read before the chip failed a member no longer
clears that member's bit when firmware writes it back with a new timeout. A
failed bit is cleared only by a write in that state, after firmware has
rebuilt or rewritten every row of that member that will be read. The
``CONTROL`` write that sets ``datapath_reset`` or ``mbist_start`` now keeps
both port resets set whatever its bits 0 and 1 say. Release 1.0 cleared a
port reset that such a write left out, and that port then took transfers
while the logic behind it was in reset. The register values during the
datapath reset are given in the Starling-RB interface specification,
section Resets.

MBIST
~~~~~

MBIST runs a March test with two data backgrounds over all 14 macros at the
``clk`` rate and takes at most 25,000 ``clk`` cycles (0.22 ms).

1. With both port resets set, wait until ``STATUS`` shows both ports'
   lanes stopped.
2. Write ``CONTROL`` with ``mbist_start`` set. A write that also sets
   ``datapath_reset``, or that comes too early, is refused and sets
   ``STATUS.refused``.
3. Poll ``STATUS`` until MBIST is done, then read the pass bit and
   ``MBIST_FAIL``, which has a bit for each bank and context memory.
4. Set ``datapath_reset`` and clear it with the next ``CONTROL`` write. MBIST
   overwrote the context memories, and this clears the command state that
   pointed into them.
5. Reload the reserved slots, since the stripe buffer was overwritten too.

The gate-level check of run 18 ran this sequence over SPI on the final
netlist. MBIST passed on all 14 macros and flagged a stuck output bit
forced into bank 5 (``MBIST_FAIL`` 0x20).

Member errors
~~~~~~~~~~~~~

A Register D2H or Set Device Bits FIS with ERR from a member is an NCQ
error. The chip marks the member failed at once, and the FIS also lands in
the drive receive mailbox. After an error Set Device Bits FIS the chip ends
the member's other commands itself, so firmware only reads the FIS and
releases the mailbox. After an error Register D2H firmware:

1. Reads that FIS and releases the mailbox, then reads the member's NCQ
   error log (READ LOG EXT, page 10h) through the drive mailboxes. The log
   data arrives in slot 95, and firmware learns that it is in as in
   Start-up step 4.
2. Writes ``MEMBER_ABORT`` once for each drive tag that the member dropped.
   The member is already marked failed, so the chip plans those reads again
   around it and ends those writes as degraded writes. The member's
   commands that the chip had not yet sent it end at once in the same way
   and need no abort.

A member command that times out keeps its drive tag reserved. Firmware
resets that member through the drive mailbox, by a soft reset (a Register
H2D FIS with SRST set, then one with SRST clear) or, when that does not
bring the drive back, by a COMRESET through the port multiplier (WRITE PORT
MULTIPLIER to the control port, the member's SControl with DET 1, then
with DET 0). It then writes the member's bit to ``MEMBER_RESET_DONE``,
which frees the tag and ends the commands that were on the drive when the
SRST or DET 1 frame went out. From that frame until this write the chip
sends the member no command and no write data, and the member's waiting
commands go once it is written, so firmware writes ``MEMBER_RESET_DONE``
after every reset frame, at start-up too. A reset outside the mailbox, such as switching
the drive's power, is not seen by the chip, and ``MEMBER_RESET_DONE`` then
ends every outstanding command of the member, so firmware resets members
through the mailbox. Neither the member's signature nor the port
multiplier's Register D2H answers from port 15 reach the mailbox while
``drive_enable`` is set, so firmware waits out the drive's reset time
before that write. The timeout field of ``CONFIG``
counts units of 1024 ``clk`` cycles (8.9 us), up to 583 ms.

The chip marks a member failed in ``CONFIG`` when, with ``drive_enable``
set, the member sends a Register D2H or Set Device Bits FIS with ERR, also
when it is idle and answers a firmware command such as an unsupported SET
FEATURES, and when a reissued write to it fails, times out or is aborted
again. The member is then never read or written,
and the array runs without redundancy, until firmware has rebuilt it and
cleared its bit inside a datapath reset. Firmware therefore sends a member only commands
that its IDENTIFY DEVICE data reports as supported.

Slot 95 is shared by the members' data and the host's IDENTIFY DEVICE data.
After any use on the drive side, firmware must write the host's data back
before it answers the next IDENTIFY DEVICE.

IDENTIFY DEVICE data
~~~~~~~~~~~~~~~~~~~~

The chip serves only READ and WRITE FPDMA QUEUED itself. IDENTIFY DEVICE,
SET FEATURES and every other non-queued command reach the host receive
mailbox.

* The host sees 8 (N-1) x floor(C / 8) sectors, where C is the smallest
  member capacity in sectors and N the member count, because row r takes
  member LBAs 8r to 8r + 7.
* The data must report NCQ with a queue depth of 32, 48-bit addressing and
  non-zero buffer offsets in DMA Setup (word 78 bit 1). The host must enable
  the offsets with SET FEATURES, which firmware answers.
* Firmware writes the 512 bytes through the window from ``WIN_ADDR`` =
  ``17C0h`` (slot 95, word 0), as 64 pairs of ``WIN_DATA_LO`` and
  ``WIN_DATA_HI``. At 10 MHz a write transfer takes 4 us, and the load
  takes about 0.5 ms.
* To answer, firmware puts a PIO Setup FIS in the host transmit mailbox
  (slot 92) and sends it through ``HOST_TX``. Once ``HOST_TX`` shows done
  and good, it puts a one-DWORD Data FIS header there and sends it with
  data set, which appends slot 95 as one sector. It then releases the host
  receive mailbox.

Scan test
---------

With ``test_mode`` and ``scan_en`` high the tester shifts eight chains on
``clk`` and ``lclk``, driven in phase at 20 MHz. It holds ``rst_n`` high and
``spi_cs_n`` low, since both clear flip-flops asynchronously and would
corrupt the chains. The SPI domain then shifts on ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - Chain
     - Scan in
     - Scan out
     - Length in run 18
   * - 0 to 3
     - ``host_rx_data[0]`` to ``[3]``
     - ``host_tx_data[0]`` to ``[3]``
     - 1,662 to 1,664
   * - 4 to 7
     - ``drive_rx_data[0]`` to ``[3]``
     - ``drive_tx_data[0]`` to ``[3]``
     - 1,662 to 1,664

Each chain holds about 1,504 ``clk`` and 159 ``lclk`` registers and two
lockup latches (``sg13g2_dllrq_1``), where the chain passes from one clock
to the other. A latch holds the last bit for half a cycle. Clock gates let
their registers shift through a test enable on ``scan_en``. The SRAMs are in
no chain. A full load of the longest chain takes 1,664 cycles, 83.2 us at
20 MHz. The flush of all eight chains through their pads passed in the
gate-level check on run 18.

Throughput
----------

Each lane moves one 16-bit word per ``lclk`` cycle, 100 MB/s, while a frame
is on it. The sustained rate that traffic gets is lower, because row
operations share the stripe buffer only while the oldest one and its
degraded rerun keep their reserve of 40 slots. A stream of whole-row writes
therefore runs one row after another, and a lane idles while the next
row's member commands run. The requirement of 100 MB/s each way is not met
(Open items below). The rates below are a lane's words over the cycles in
which it could move one, from the testbench in sign-off's simulator on the
RTL of run 35 (the stream run in its bench check, and the extra bench's
``stream_rows`` run in its coverage check), the same as on that of run 30.

.. list-table::
   :header-rows: 1
   :widths: 34 11 11 11 11 11 11

   * - Traffic
     - Members
     - Host receive (MB/s)
     - Host transmit (MB/s)
     - Drive receive (MB/s)
     - Drive transmit (MB/s)
     - Run
   * - Full-stripe writes and one-chunk reads in rows of their own
     - 3
     - 35.9
     - 56.5
     - 37.0
     - 73.8
     - ``stream``
   * - Whole-row writes
     - 4
     - 41.9
     - 0.4
     - 0.9
     - 56.3
     - ``stream_rows``
   * - Whole-row writes
     - 5
     - 43.5
     - 0.2
     - 0.9
     - 54.9
     - ``stream_rows``
   * - Whole-row reads
     - 4
     - 0.0
     - 99.3
     - 66.5
     - 0.0
     - ``stream_rows``
   * - Whole-row reads
     - 5
     - 0.1
     - 49.2
     - 49.8
     - 0.3
     - ``stream_rows``

A system designer can count on about 42 MB/s of host write data at four
and five members, 49 MB/s of host read data at five members and close to
100 MB/s of host read data at four members, where two rows of reads are in
flight. The five-member read figure comes from one row, measured from its
command to its end. The members' BSY moved the four-member row's second
reads inside the window, so its drive receive figure reads 66.5 where run
24 read 33.1, and the other figures are those of run 24.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 24 16 60

   * - Source
     - Figure
     - Activity and conditions
   * - Sign-off power check, run 17
     - 80.2 mW
     - Whole chip at the typical corner in the ``func`` mode, from the final
       netlist's own activity with extracted parasitics. The testbench's
       workload run gives the window, 21.8 us to 454.6 us, in which both
       ports are saturated with queued small writes and degraded reads.
   * - Own grid check, run 18
     - 171 mW, of which 94 mW in the SRAMs
     - Typical corner. The busiest 10 us slice of the same workload, run on
       the RTL, gives 0.01774 toggles per bit and ``clk`` cycle, which is
       applied to every net that is not a clock. Clocks run at full rate
       with every clock gate open, which overstates the clock and SRAM
       power. The limits are then checked at 1.25 times this figure.

At 1.25 times the own check's power the drop is 14.8 mV (1.24%) on
``VDD`` and 16.3 mV (1.36%) on ``VSS``, against 2%. Supply current in every
grid piece is within half the LEF's DC limit, at most 40.0% of that bar
(TopMetal1 onto the south ``VSS`` pad rail). The part is rated at 125 C
junction, so the same analysis also runs with every wire and via at 125 C,
scaled by the kit's temperature coefficients (3400 to 3800 ppm/K for the
metals, 3530 ppm/K for the vias). The drop is then 20.0 mV (1.66%) on
``VDD`` and 21.9 mV (1.83%) on ``VSS``, and the worst current stays at 40.0%
of its bar, since the current does not depend on the wires. Run 15, before the row end
straps, read 2.14% on ``VDD`` at the spine's east edge.

Estimates
---------

* The SRAMs are LEF abstracts, with pins and obstructions only, in routing,
  extraction and both grid analyses. Their timing and power come from the
  kit's Liberty views, so drop and current inside a macro are not analysed.
  Their fast view is at -55 C, against -40 C for the cells and pads.
* The power of our own grid check is an estimate: the RTL's busiest activity
  spread evenly over every net, with every clock running ungated.
* The board is modelled, not measured: an ``sg13g2_buf_8`` drives every
  input and 10 pF loads every output. The specification gives no load for
  ``spi_miso``, and the link pins' 10 pF is taken.
* The hand-off Liberty views leave out the timing exceptions that use
  ``-through`` or ``-to``, so their arcs can be tighter than the chip.

Open items
----------

Release 1.1 is signed off (run 18): ``make signoff`` gave SIGNOFF PASS
with every own check passing on the ECO's layout and netlist, and the
release run gave SIGNOFF PASS with nothing pending. The items below have no failing bar but leave little room or
stay short of an aim.

.. list-table::
   :header-rows: 1
   :widths: 24 46 30

   * - Item
     - Figure
     - Run
   * - Transmit output margin
     - 0.037 ns at the package pins on ``drive_tx_data[12]`` at the slow
       corner (+0.103 ns at sign-off), against 0.246 ns in run 15, the cost
       of bringing the transmit registers within sign-off's port window
     - 18, own check and sign-off
   * - Hold margin
     - +0.0094 ns at sign-off at the fast corner, on a scan path into the
       register file (run 17: +0.0099 ns on the same path)
     - 18, sign-off
   * - Testbench run time
     - 1,419,200 ``clk`` cycles for the twelve runs of the release 1.1
       bench, about 45 s on an idle machine by scaling, over sign-off's
       40 s guide, which is a note and not a bar. Most of the growth is
       the datapath reset that every clear of a failed bit now needs
     - 18, sign-off's bench check
   * - Link throughput
     - ``link_mbps`` 73.8 (the busiest lane's sustained rate in the stream
       run) against the requirement's 100 MB/s each way, a missed goal of
       revision B (section Throughput)
     - 24, sign-off's bench check
   * - Control mutants
     - 14 of 20 caught, exactly the bar. Mutants 96 and 107 change nothing
       at the pins; 94, 100, 106 and 109 survive the design's bench
     - 18, sign-off's mutants check
