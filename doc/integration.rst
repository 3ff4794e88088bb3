Starling-RB integration notes
=============================

Starling-RB is handed over as a finished die in IHP SG13G2, 3.00 x 3.00 mm,
with its 95 pads, seal ring and fill inside the GDS. The pins, registers and
firmware interface are given in the Starling-RB interface specification, and
the design, floorplan and clocking in the Starling-RB design specification.
These notes give what the chip team needs around them: the views, the
modes, the board and the firmware.

Hand-off views
--------------

``make handoff`` builds the views from the routed database, running the
flow first if it is out of date, and writes them to ``build/handoff/``.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - View
     - File in ``build/handoff/``
     - Content
   * - GDS
     - ``starling.gds``
     - Whole die, merged with the kit's pad, cell and SRAM layouts, seal ring
       and fill included
   * - LEF
     - ``starling.lef``
     - Die outline, pad pins, obstruction over the die
   * - Liberty
     - ``starling_slow_1p08V_125C.lib``, ``starling_typ_1p20V_25C.lib``,
       ``starling_fast_1p32V_m40C.lib``
     - Timing model at each corner, each written in a session of its own so
       that no corner takes another's figures
   * - Netlist
     - ``starling.v``
     - Final netlist with pad cells and macros, as routed
   * - SPEF
     - ``starling_slow_1p08V_125C.spef``, ``starling_typ_1p20V_25C.spef``,
       ``starling_fast_1p32V_m40C.spef``
     - Extracted parasitics, maximum RC at the slow corner and minimum RC at
       the fast one
   * - SDC
     - ``starling_func.sdc``, ``starling_shift.sdc``, ``starling_bist.sdc``
     - Constraints of each mode in one file, board model included
   * - Pad list
     - ``starling_pads.csv``
     - Every pad in ring order with its side, position, cell and signal
   * - Reports
     - ``ir/``, ``current/``, ``link_timing/``
     - Static IR drop and supply current at 1.25 times peak load, and the
       link port timing for the data sheet

Nothing under ``build/`` is kept in the repository.

Modes and their constraints
---------------------------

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

In shift the tester drives ``clk`` and ``lclk`` in phase at 20 MHz, holds
``rst_n`` high and holds ``spi_cs_n`` low. Both of these pins clear
flip-flops asynchronously, and either would corrupt the chains. The chains
and their pins are given in the Starling-RB design specification, section
Test.

Board requirements
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Item
     - Requirement
   * - Supplies
     - Core 1.2 V (1.08 to 1.32 V), I/O 3.3 V (3.0 to 3.6 V). Timing holds
       up to 125 C junction.
   * - Link outputs
     - At most 10 pF on each transmit pin, the companion's input included
   * - Link inputs
     - The companion's clock to output at most 12 ns and the board at most
       1 ns, so that data settles within 13 ns of ``lclk`` at the chip's pin.
       The companion's minimum clock to output and the board together must
       give at least 2 ns.
   * - Link capture
     - The chip's outputs settle within 7 ns of ``lclk`` at its pin. The
       companion's setup and the board may take the remaining 13 ns.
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
       delay before the rising edge that samples ``spi_miso``.
   * - ``rst_n``
     - Low for at least 100 ns, with ``spi_cs_n`` high while it is low
   * - ``test_mode``, ``scan_en``
     - Tied low

Firmware duties
---------------

Start-up
~~~~~~~~

After ``rst_n`` both port resets are set and the drive port is disabled.
Every ``CONTROL`` write below keeps the bits that earlier steps set.

1. Wait 200 ns after ``rst_n`` rises. Read ``ID`` (``5352_0001h``) to check
   the SPI link.
2. Write ``CONFIG`` with the member count, the members known to be failed
   and the member timeout.
3. Run MBIST if wanted (see below).
4. Clear ``drive_reset``. Reset each member through the drive transmit
   mailbox and read its IDENTIFY DEVICE data, which arrives in the firmware
   data slot (slot 95), through the buffer window.
5. Write the host's IDENTIFY DEVICE data into slot 95.
6. Set ``drive_enable``. The drive port accepts member frames from now on.
7. Clear ``host_reset``. The host can now issue commands.

After a drive port reset steps 4 to 6 are repeated, and aborted member
writes wait for step 6 before they are issued again. After ``rst_n`` the
whole sequence is repeated.

MBIST
~~~~~

1. With both port resets set, wait until ``STATUS`` shows both ports'
   lanes stopped.
2. Write ``CONTROL`` with ``mbist_start`` set. A write that also sets
   ``datapath_reset``, or that comes too early, is refused and sets
   ``STATUS.refused``.
3. Poll ``STATUS`` until MBIST is done, then read the pass bit and
   ``MBIST_FAIL``.
4. Set ``datapath_reset`` and clear it with the next ``CONTROL`` write. MBIST
   overwrote the context memories, and this clears the command state that
   pointed into them.
5. Reload the reserved slots, since the stripe buffer was overwritten too.

Member errors
~~~~~~~~~~~~~

A Register D2H FIS with ERR from a member also lands in the drive receive
mailbox. Firmware then:

1. Reads the member's NCQ error log (READ LOG EXT, page 10h) through the
   drive mailboxes. The log data arrives in slot 95.
2. Writes ``MEMBER_ABORT`` once for each drive tag that the member dropped.
   The member is already marked failed, so the chip plans those reads again
   around it and ends those writes as degraded writes.
3. Releases the drive receive mailbox.

A member command that times out keeps its drive tag reserved. Firmware
resets that member through the drive mailbox and then writes its bit to
``MEMBER_RESET_DONE``, which frees the tag. The timeout field of ``CONFIG``
counts units of 1024 ``clk`` cycles (8.9 us), up to 583 ms. A member that
reports an error is marked failed in ``CONFIG`` by the chip, and it is never
read or written again until firmware clears its bit.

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

Status
------

The README's table of targets holds the status of every target against the
specification's limits, measured on the last routed database, and the
pending list of the sign-off configuration holds each open item with its
cause. These notes give no figures. Until the README states that the design
is signed off, the views above come from the best routed database and are
not signed off.
