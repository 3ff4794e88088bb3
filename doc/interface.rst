Starling-RB interface specification
===================================

Starling-RB presents one SATA disk to a host and stores its data as RAID-5
over three to five member drives. The member drives sit behind a port
multiplier. Both sides reach the chip through companion chips that hold the
SATA PHY and link layer, so the chip sees FISes on two 16-bit link ports and
starts at the transport layer. Firmware on an outside controller configures
the chip, serves non-queued commands and handles member errors over SPI.

This document gives what is seen at the pins and registers. It is the
reference for the testbench. The architecture and floorplan are in the
design specification.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 24 8 10 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``host_rx_data[15:0]``, ``host_rx_frame``
     - in
     - lclk
     - Host port receive lane (frames from the host's companion)
   * - ``host_tx_data[15:0]``, ``host_tx_frame``
     - out
     - lclk
     - Host port transmit lane
   * - ``drive_rx_data[15:0]``, ``drive_rx_frame``
     - in
     - lclk
     - Drive port receive lane (frames from the member drives)
   * - ``drive_tx_data[15:0]``, ``drive_tx_frame``
     - out
     - lclk
     - Drive port transmit lane
   * - ``clk``
     - in
     - 
     - Core clock, 115 MHz (8.695 ns)
   * - ``lclk``
     - in
     - 
     - Link clock, 50 MHz (20 ns), shared by both ports and both companions
   * - ``spi_sck``, ``spi_cs_n``, ``spi_mosi``
     - in
     - spi_sck
     - SPI slave, 10 MHz at most
   * - ``spi_miso``
     - out
     - spi_sck
     - SPI read data
   * - ``rst_n``
     - in
     - async
     - Chip reset, active low
   * - ``test_mode``, ``scan_en``
     - in
     - static
     - Both 0 in use; scan test only

The three clocks are mutually asynchronous. Every output is driven from a
flip-flop. There are no interrupts, so firmware polls the status registers.

Link lanes
----------

Each port has a receive lane and a transmit lane, each 16 data bits and a
frame flag, timed on ``lclk``.

* A word moves in every cycle in which the frame flag is high. Inside a
  frame there is no flow control in either direction.
* Frames are separated by at least one cycle with the frame flag low.
* FIS DWORDs go low half first, so DWORD ``n`` of a FIS is words ``2n``
  (bits 15:0) and ``2n+1`` (bits 31:16).
* On a receive lane the companion appends one status word to every frame.
  ``16'h0001`` means the frame arrived with good CRC. Any other value means
  bad.
* The companion returns the result of each frame that the chip transmitted
  as a one-word frame on the receive lane, ``16'h0001`` for good. A frame of
  exactly one word is always such a transmit status frame.
* A port keeps one transmit frame outstanding. It starts the next frame
  only after the transmit status frame of the previous one.
* A transmit frame, once started, is never cut short and never pauses. A
  Data FIS starts only when its data can follow at one word per cycle.
* The companions throttle SATA Gen1 with HOLD on the serial side, so a lane
  moves 100 MB/s when busy, and each port can move 100 MB/s each way at once.

A receive frame that is not a transmit status frame is a FIS of ``2n`` words
plus the status word. A frame with an odd FIS length, a length that is wrong
for its FIS type, or a bad status word is a bad frame. A Data FIS that
carries no whole 512-byte sector, a header-only one included, counts as a
wrong length. A bad non-data FIS is dropped. The handling of a bad Data
FIS is given below for each port. A bad frame never reaches a mailbox and
sets no overflow bit.

The chip sends its own non-data frames again when the companion reports
them bad. A firmware frame is sent once, and its status shows in
``HOST_TX`` or ``DRIVE_TX``.

Host port
---------

The host port is in the device role. The host sees one NCQ disk with 32
tags.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - FIS from the host
     - Type
     - Handling
   * - Register H2D, C=1, READ FPDMA QUEUED (60h) or WRITE FPDMA QUEUED (61h)
     - 27h
     - Queued command: tag in count bits 7:3, sector count in features 15:0, 48-bit LBA
   * - Data
     - 46h
     - Write data of the open write data phase. Dropped while no write phase is open and ``CONTROL.host_fw_data`` is clear.
   * - Any other FIS
     - 
     - To the host receive mailbox for firmware

Queued commands run as follows.

1. The chip answers each accepted command with a Register D2H FIS with
   status 40h (BSY and DRQ clear, ERR clear). The host sends its next
   command FIS only after this Register D2H (the SATA BSY rule). It may send
   a command FIS between the Data FISes of a write phase.
2. Data moves in data phases, one for each stripe row that the command
   touches, in ascending LBA order. A read phase is a DMA Setup FIS (tag,
   direction device to host, DMA buffer offset and transfer count of that
   row's part in bytes) followed by Data FISes of at most 16 sectors
   (8 KB) each. A write phase is a DMA Setup FIS with the auto-activate bit
   clear. The chip then sends a DMA Activate FIS before each Data FIS of the
   phase, the first one included, and the host answers each with one Data
   FIS of at most 16 sectors. The host must support non-zero DMA buffer
   offsets.
3. Data phases of all commands open strictly in the order in which their
   rows entered the chip (see Ordering). Only one data phase is open at a
   time.
4. Completed tags are reported in Set Device Bits FISes (SActive bits of the
   completed tags, interrupt bit set). A tag that ends in error is reported
   in a Set Device Bits FIS of its own with ERR set in the status, the
   error register 04h (ABRT), and that tag's SActive bit.

A write tag completes after the last member write of its last row. A read
tag completes only after its last member read has ended and the host
companion has reported good status for its last Data FIS. No Set Device
Bits FIS ever names a read tag before all of its data has been sent with
good status.

A tag ends with ERR in these cases:

* any of its rows cannot be rebuilt (two members failed, or the member that
  must be rebuilt has failed and a second member read fails),
* the host companion reported bad status for one of its Data FISes, in
  either direction (SATA does not retransmit Data FISes), in which case the
  rows of that tag whose data was bad write nothing to the members,
* the command is malformed: sector count 0 or over 256, a range beyond the
  last row, or a tag that is still outstanding. The malformed command moves
  no data, and the earlier command of that tag is not affected. A second
  malformed command on a tag whose error is not yet reported shares that
  one report. An error counts as reported once the companion has returned
  good status for its Set Device Bits FIS.

A sector count of 0 or over 256, an outstanding tag and a range that
reaches sector 2^37 (beyond the last row at five members) are reported at
once. At three or four members a range beyond the last row below that is
found only when its rows are mapped. Its rows take lock entries, move no
data and end with ERR in their turn, so its report can wait until earlier
commands' rows have been admitted.

Non-queued commands (IDENTIFY DEVICE, SET FEATURES, READ LOG EXT and the
like) and control FISes go to the host receive mailbox and are answered by
firmware through the host transmit mailbox. IDENTIFY DEVICE data is written
by firmware into the firmware data slot and sent as a PIO Setup FIS and one
Data FIS of 512 bytes. A host Data FIS that arrives while
``CONTROL.host_fw_data`` is set is written to the firmware data slot (its
first sector) instead of a data phase.

Drive port
----------

The drive port is in the host role, behind a port multiplier. The member
index (0 to 4) is the port-multiplier port in FIS byte 1, bits 3:0, in both
directions.

Member commands are READ and WRITE FPDMA QUEUED with the same field layout
as host commands. Each member has at most 12 commands outstanding, on drive
tags 0 to 11. A member command moves at most one chunk part (8 sectors) of
one row. A member drive is expected to answer as a SATA NCQ device: Register
D2H on acceptance, DMA Setup FIS and Data FISes for the data, and Set
Device Bits for completion, with completions in any order. A member whose
write DMA Setup has auto-activate clear receives its Data FIS only after its
DMA Activate FIS. Frames from different members may interleave at frame
boundaries. The chip also sends frames to other members while one member
waits for its write data, so the port multiplier must switch FIS by FIS.

The chip keeps each member's BSY as a SATA host does behind a port
multiplier with FIS-based switching. It sends a member a command FIS only
after the member's Register D2H for its previous command, and it takes that
Register D2H also while ``drive_enable`` is clear. A DMA Setup or Set
Device Bits FIS from the member that names that command also shows that
the member took it, so a Register D2H that arrives bad does not hold the
member. A command frame whose status from the companion is bad has not
reached the member and goes again.
From firmware's reset frame to a member (below) the chip sends that member
no command FIS until firmware writes the member to ``MEMBER_RESET_DONE``,
which firmware does after the member's signature, and no Data FIS of a write
whose DMA Setup the member sent before the reset frame. A member that never
sends its Register D2H, nor names that command otherwise, gets no further
command until it is reset, and its command times out. Other members' commands and data go on meanwhile.

A member that has sent a DMA Setup for a write normally receives its Data
FIS before any new command FIS, also while the chip waits for its DMA
Activate. The chip may still start a command FIS to
that member up to 32 ``lclk`` cycles after the DMA Setup's frame has ended,
counted from its status word to the command's first word, because it had
already chosen that frame. A member must accept such a command FIS and
queue it, and the testbench's drive model does the same.

A member command ends in one of three ways:

* completed, when a Set Device Bits FIS from that member names its tag,
  with or without ERR (the SActive bits of an error SDB name commands that
  completed before the error). A read whose data has not all arrived by
  then ends as a bad read,
* failed, by an NCQ error of its member (a Set Device Bits or Register D2H
  FIS with ERR). The member is marked failed at once. After an error Set
  Device Bits FIS its other commands end at once. After an error Register
  D2H the member's commands that it has taken stay open until firmware
  aborts them, and those not yet sent end at once,
* aborted, by firmware through ``MEMBER_ABORT`` (after an NCQ error,
  firmware reads the drive's log and names each aborted tag), by a drive
  port reset (every outstanding member command), by ``MEMBER_RESET_DONE``,
  or by the member timeout.
  A member command times out between 1 and 1.25 times the ``CONFIG``
  timeout after its command FIS started on the drive transmit lane.

The timeout also runs while the chip holds a write Data FIS that the member
has asked for, which can take as long as the bound given under Ordering.
Firmware must set the ``CONFIG`` timeout above that bound plus the longest
time that a healthy member takes for a command, or healthy members can
time out and be failed. At ``S`` = 20 the bound is 14,015 ``lclk`` cycles
(280 us, 32 timeout units).

A read whose member failed reruns its row as a degraded read around that
member. A bad read and an aborted read rerun in the same way, unless
another member has already failed, in which case the read is issued to the
same member again. A write of a failed member ends, and its row completes
without that member. An aborted write keeps its data and its row lock and
is issued again once the drive port accepts member commands again.
If the new attempt fails, or is aborted again by an NCQ error or a
timeout, the member is marked failed. Aborts by a drive port reset are
never counted against a member, and neither are aborts by
``MEMBER_RESET_DONE``. Only then does the row end.

A timed-out member command keeps its drive tag reserved, and frames that
still arrive for that tag are discarded, until firmware writes that member
to ``MEMBER_RESET_DONE`` after resetting it. A timed-out read goes on as
an aborted read. A timed-out write is issued again only after that write
to ``MEMBER_RESET_DONE``, so the drive can never execute a late copy over
newer data. A reissued write that times out again marks the member failed.
``MEMBER_RESET_DONE`` also ends as aborted the member's other commands that
were on the drive when firmware's last reset frame to that member left the
drive transmit mailbox, the writes among them whose data the member had
asked for included. The member's commands that waited in the chip are sent
after it. A reset frame is either of these:

* a soft reset, a Register H2D FIS with the C bit clear and SRST set,
* a WRITE PORT MULTIPLIER (E8h) to the control port 15 that writes the
  member's SControl (register 2) with DET other than 0, a COMRESET (DET 1)
  or the port taken offline (DET 4).

A reset that does not pass through
the mailbox (the drive's power switched, for instance) is not seen by the
chip. Without a reset frame to the member since its last
``MEMBER_RESET_DONE``, that write ends every outstanding command of the
member.

Firmware aborts through ``MEMBER_ABORT`` only commands that the drive has
dropped after its NCQ error. A write whose member has already asked for
its data otherwise waits for the member timeout.

A command aborted through ``MEMBER_ABORT`` keeps its drive tag in the same
way until the chip can receive no more frames for it: a Set Device Bits FIS
that names the tag (with or without ERR), ``MEMBER_RESET_DONE`` for its
member, a drive port reset, or its member marked failed. Only then does it
end as aborted, so a rerun or reissue never takes the tag while the drive
may still use it. If none of these comes before the member timeout, the
command times out instead.

After any reset the drive port refuses member frames until firmware has
reset the members through the mailbox and set ``CONTROL.drive_enable``.
While the port is disabled, every Register D2H FIS goes to the drive
receive mailbox, the one that accepts an aborted command included, a Set
Device Bits FIS goes there only with ERR, and DMA Setup and Data frames of
member commands are discarded. FISes of no member command (PIO Setup and
the like) reach the mailbox in either state, and the next Data FIS of the
member that sent a PIO Setup FIS is written to the firmware data slot (its
first sector), so firmware can reset and identify the members. Other
members' frames in between do not change where that Data FIS goes. While ``drive_enable`` is
set, only these and Set Device Bits and Register D2H FISes with ERR reach
the mailbox. A member's signature after a reset in service does not, so
firmware waits out the drive's reset time instead. ``MEMBER_EVENTS`` names
the member of every Set Device Bits or Register D2H FIS with ERR.

Clearing ``drive_enable`` while member commands are outstanding stops the
chip's command and Data FISes, and the frames of those commands are then
handled as above. The commands stay outstanding. Clearing ``drive_enable``
also closes every member's open read transfer, so the Data FISes of a read
whose DMA Setup came before ``drive_enable`` was set again are discarded as
well. A read whose data was discarded ends as a bad read when
its Set Device Bits FIS comes after ``drive_enable`` is set again, and runs
again around its member. A command whose Set Device Bits FIS was discarded
ends by the member timeout.

Besides a reissued write that fails, times out or is aborted again
(above), the chip marks a member failed when, with ``drive_enable`` set,
the member sends a Register D2H or Set Device Bits FIS with ERR, also when
it is idle and answers a firmware command such as an unsupported SET
FEATURES. The array then runs without redundancy
until firmware has rebuilt the member and cleared its failed bit inside a
datapath reset (see Resets), so firmware sends a member only commands that
its IDENTIFY DEVICE data reports as supported.

Data layout
-----------

The chunk is 8 sectors. With ``N`` members (``CONFIG.members``, 3 to 5) a
stripe row holds ``N-1`` data chunks and one parity chunk, with the parity
rotating left-symmetrically.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - host chunk ``c``
     - ``LBA / 8``
   * - row ``r``
     - ``c / (N-1)``
   * - data index ``d``
     - ``c mod (N-1)``
   * - parity member ``p``
     - ``(N-1) - (r mod N)``
   * - data member
     - ``(p + 1 + d) mod N``
   * - member LBA
     - ``8r + (LBA mod 8)``

Rows are numbered with 32 bits, so each member holds at most 2^35 sectors
(16 TiB) and the host sees at most ``(N-1)`` times that. A command that
reaches beyond the last row ends with ERR and moves no data (see Host
port).

Parity is the XOR of the row's data chunks at each sector offset. A member
that is marked failed is never read or written. A read of its data is
rebuilt from the other ``N-1`` members. A write leaves it out, and parity
is computed so that the missing chunk can be rebuilt.

For each row a write picks its method per sector offset: a full-stripe
write where every data chunk is written, a read-modify-write (old data, old
parity, new data) where exactly one data chunk is written, and a
reconstruct-write (every unwritten data chunk is read) where two or more
are. No XOR job takes more than four sources. A member command covers the
span from the member's first needed sector offset in the row to its last,
so offsets between them are read, or written with their present values.

Ordering
--------

Commands are cut into row operations in arrival order, every row of one
command before the next command. Where requests meet on one address or
resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Requests that meet
     - Outcome
   * - Two commands touching one stripe row
     - The later one waits until the earlier one's row operation has ended, writes included. A read therefore returns the data of every write that arrived before it.
   * - Host data phases of different commands
     - Open in arrival order of their rows. Commands never overtake in data phases.
   * - Set Device Bits completions of different tags
     - Order free; a tag is reported once, in the first Set Device Bits FIS prepared after it completes.
   * - A new command with a tag that is still outstanding
     - The new command ends with ERR; the outstanding one is not affected.
   * - Member completions of one row
     - Order free; the row ends when all have ended.
   * - ``MEMBER_ABORT`` and the completion of that member command in the same cycle
     - Order free; the command ends exactly once, either completed or aborted.
   * - Member command FISes and write Data FISes on the drive transmit lane
     - A member that has asked for write data gets no command FIS until its Data FIS has started, except within the window given under Drive port. Command FISes to other members go ahead of that Data FIS, at most 8 between two Data FISes while one is due. Due Data FISes take the members in turn, starting with the member above that of the last Data FIS and wrapping to member 0. After ``rst_n`` or a datapath reset the turn starts as if the last Data FIS had gone to member 0, and a drive port reset keeps the turn. A command to a member whose BSY is set does not go ahead of a due Data FIS. A Data FIS therefore starts after at most 4 other Data FISes and 41 command FISes, within 13,115 + 45 ``S`` ``lclk`` cycles of its DMA Setup's status word, where ``S`` is the companion's delay from a transmit frame's last word to the end of its status frame. Firmware frames come on top.
   * - Firmware transmit and chip transmit on one port
     - They alternate at frame boundaries. On the drive port a firmware frame goes after the frame that the chip has already chosen, and the chip chooses no frame while a firmware frame waits. A firmware frame can go between a member's DMA Setup and its Data FIS. The chip does not count firmware's own commands (IDENTIFY DEVICE, SET FEATURES, READ LOG EXT) in the member's BSY, so firmware sends a member such a command only while ``drive_enable`` is clear or the member is failed. Reset frames need no such care.
   * - Link ports, SPI window and XOR engine on one buffer bank
     - Host port writes, drive port writes, host port reads, drive port reads, SPI window, XOR engine, in that order. Link accesses wait only for other link accesses, a few cycles at most, which the port FIFOs cover (the receive FIFO about 56 ``clk`` cycles of waiting, the transmit FIFO about 13).
   * - SPI window and row operations on one slot
     - Order free. Firmware uses only the five reserved slots.
   * - ``CONTROL`` write that sets both ``datapath_reset`` and ``mbist_start``
     - Refused.
   * - A member failed by the chip and a ``CONFIG`` write in the same ``clk`` cycle
     - The chip's failed bit is kept, whether the write is served or refused.

Buffer slots
------------

The stripe buffer holds 96 sectors (slots 0 to 95). Slot ``s`` is bank
``s / 8``. Slots 0 to 90 serve row operations. The five reserved slots are:

.. list-table::
   :header-rows: 1

   * - Slot
     - Use
   * - 91
     - Host receive mailbox
   * - 92
     - Host transmit mailbox
   * - 93
     - Drive receive mailbox
   * - 94
     - Drive transmit mailbox
   * - 95
     - Firmware data (IDENTIFY DEVICE data, PIO data)

A mailbox holds one FIS, DWORDs packed two to a 64-bit word with DWORD 0 in
bits 31:0 of word 0. A receive mailbox stays full until firmware releases
it. A FIS that arrives at a full mailbox is dropped and sets the overflow
bit.

A Data FIS written to slot 95 (a host Data FIS while ``host_fw_data`` is
set, or a member's PIO data) also puts its header DWORD into the port's
receive mailbox, as the notice that slot 95 is written. At a full mailbox
it sets the overflow bit instead. On the drive port the member's PIO Setup
usually still holds the mailbox at that time.

A row operation takes at most 40 slots. Forty slots are kept for the
oldest unfinished row operation, including its degraded rerun: any other
row operation takes a slot only if at least 40 stay free after it, so the
oldest one and its rerun always find their slots.

SPI
---

SPI mode 0, most significant bit first. ``spi_sck`` runs only during a
transfer and rests low.

* The chip samples ``spi_mosi`` on the rising edge of ``spi_sck``. The
  master changes ``spi_mosi`` and ``spi_cs_n`` at most 45 ns after a rising
  edge.
* The chip drives each bit of read data from a rising edge, and the master
  samples it on the next rising edge. The bit is valid at most 45 ns after
  the edge that launches it and stays until the next one. The first data bit
  is launched by the edge that samples the last turnaround bit.

* Byte 0 is ``{read, address[6:0]}``.
* A write sends 32 data bits after byte 0.
* A read sends 8 turnaround bits (``spi_miso`` low) and then returns 32 data
  bits.
* ``spi_cs_n`` is low for the whole transfer and high for at least 100 ns
  between transfers. A transfer that does not end with its full bit count
  has no effect. Bits after the full count are ignored.

Registers
---------

All registers are 32 bits. Unlisted bits, and addresses 11h to 7Fh, read 0
and ignore writes. A write takes effect within 4 ``clk`` cycles of the last
rising edge of ``spi_sck`` of its transfer.

.. list-table::
   :header-rows: 1
   :widths: 8 18 8 66

   * - Addr
     - Name
     - Access
     - Bits
   * - 00h
     - ``ID``
     - RO
     - ``5352_0001h``
   * - 01h
     - ``CONTROL``
     - RW
     - [0] host_reset (reset 1), [1] drive_reset (reset 1), [2] datapath_reset, [3] drive_enable (held clear while the drive port reset or the datapath reset is active; a write sets it only while neither is), [4] host_fw_data, [5] mbist_start (write 1 starts, reads 0)
   * - 02h
     - ``STATUS``
     - RO
     - [0] host lanes stopped, [1] drive lanes stopped, [2] datapath reset active, [3] MBIST busy, [4] MBIST done, [5] MBIST pass, [6] window busy, [7] refused (a refused ``CONTROL`` or ``CONFIG`` write, sticky, cleared by any ``CONTROL`` write that is not refused)
   * - 03h
     - ``CONFIG``
     - RW
     - [2:0] members, 3 to 5 (reset 3), [12:8] failed members (set by hardware, while ``drive_enable`` is set, for a Register D2H or Set Device Bits FIS with ERR from the member, and when a reissued write fails, times out or is aborted again, as given under Drive port; or by firmware), [31:16] member timeout in units of 1024 ``clk`` cycles (0 off). A new count is taken only while ``CONTROL[2:0]`` and ``STATUS[2:0]`` both read 111b, that is with the datapath reset active, both port resets set and both ports' lanes stopped. A write is refused when its members field lies outside 3 to 5, or differs from the current count while either reads other than 111b. A refused write sets ``STATUS.refused`` and changes no field, while hardware still sets failed-member bits. A write that keeps the count is served at any time. While either reads other than 111b a served write only adds failed members (the written bits are ORed into the present ones), so a failed bit is cleared only in that state. Failed-member bits that hardware sets in the cycle of a served write are kept.
   * - 04h
     - ``MBIST_FAIL``
     - RO
     - [11:0] stripe buffer banks 0 to 11, [12] host-tag context, [13] member-command context
   * - 05h
     - ``WIN_ADDR``
     - RW
     - [12:0] ``{slot[6:0], word[5:0]}``; a write starts a read of that word
   * - 06h
     - ``WIN_DATA_LO``
     - RW
     - Low half of the window word
   * - 07h
     - ``WIN_DATA_HI``
     - RW
     - High half of the window word
   * - 08h
     - ``HOST_MBOX``
     - RW
     - Read: [0] full, [1] overflow, [6:4] DWORD count. Write: [0] release, [1] clear overflow
   * - 09h
     - ``HOST_TX``
     - RW
     - Write: [2:0] DWORD count, [3] with data, [8] go. Read: [16] busy, [17] done, [18] good
   * - 0Ah
     - ``DRIVE_MBOX``
     - RW
     - As ``HOST_MBOX``, for the drive port
   * - 0Bh
     - ``DRIVE_TX``
     - RW
     - As ``HOST_TX``, for the drive port
   * - 0Ch
     - ``MEMBER_ABORT``
     - WO
     - [3:0] drive tag, [6:4] member, [8] go
   * - 0Dh
     - ``MEMBER_RESET_DONE``
     - WO
     - [4:0] member mask
   * - 0Eh
     - ``QUEUE``
     - RO
     - [7:0] lock entries in use, [15:8] free slots, [22:16] member commands outstanding
   * - 0Fh
     - ``HOST_SACTIVE``
     - RO
     - Outstanding host tags
   * - 10h
     - ``MEMBER_EVENTS``
     - RW1C
     - [4:0] a member reported an error (Set Device Bits or Register D2H with ERR), [12:8] a member command timed out; write 1 to clear a bit

The buffer window reads and writes the stripe buffer one 64-bit word at a
time. Reading ``WIN_DATA_LO`` and then ``WIN_DATA_HI`` returns the word at
``WIN_ADDR``. Reading ``WIN_DATA_HI`` advances ``WIN_ADDR`` by one word and
starts the next read. Writing ``WIN_DATA_LO`` and then ``WIN_DATA_HI``
writes the word and advances the address. While the datapath reset or
MBIST is active the window is busy, writes are ignored and reads return 0.

``HOST_TX`` and ``DRIVE_TX`` send the FIS held in the port's transmit
mailbox slot. With data set, a Data FIS header in the mailbox is followed by
the firmware data slot as one 512-byte sector.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - Reset
     - What it clears
     - Minimum length
   * - ``rst_n`` low
     - Everything. Asynchronous assertion in every clock domain. Afterwards both port resets are asserted and the drive port is disabled.
     - 100 ns (5 ``lclk`` cycles), with ``spi_cs_n`` high
   * - ``spi_cs_n`` high
     - The SPI shift register only, asynchronously. It leaves reset when ``spi_cs_n`` falls.
     - 100 ns
   * - ``CONTROL.host_reset`` or ``drive_reset``
     - Both halves of that port, and every outstanding command of that port, which ends as aborted. A transmit frame in progress is finished first. After the reset the receive lane takes a frame only after it has seen the frame flag low.
     - Until ``STATUS`` shows that port's lanes stopped; at most 4,200 ``lclk`` cycles (84 us) after the write that sets it
   * - ``CONTROL.datapath_reset``
     - Mapper, lock table, dispatcher, completion unit, slot allocator, crossbar and XOR engine. Memory contents stay.
     - 16 ``clk`` cycles (any two register writes are longer)

The clock-domain halves behave as follows.

* ``rst_n`` is released to the ``clk`` and ``lclk`` domains through their
  own two-stage synchronizers, so each domain leaves reset within 3 of its
  own cycles after ``rst_n`` rises. An SPI transfer may start 200 ns after
  ``rst_n`` rises.
* A port reset takes effect in the port's receive ``clk`` half at once. The
  transmit builder takes it between frames, and finishes a frame that it
  has announced to the ``lclk`` half with that frame's own length and data.
  The ``lclk`` half takes it within 4 ``lclk`` cycles, or at the end of a
  transmit frame in progress. A host read Data FIS finished so carries the
  contents of its slots as they are read, and those slots can already hold
  a later row's data, since the reset ends the command at once. Its release reaches the ``lclk`` half on the third or fourth
  ``lclk`` edge after the register bit clears. ``STATUS`` shows the lanes stopped once both halves are in
  reset, the transmit lane is idle and the receive lane has seen the frame
  flag low.
* The datapath reset and ``CONTROL.mbist_start`` are accepted only while
  both port resets are set and both ports show their lanes stopped.
  Otherwise the write is refused and ``STATUS.refused`` is set. A
  ``CONTROL`` write that is not refused keeps both port resets set, whatever
  its bits 0 and 1 say, when it sets either or comes while the datapath
  reset or MBIST is active, and its other bits are taken, ``drive_enable``
  as its row says. No port therefore
  accepts a transfer while the logic behind it is in reset.
* No port accepts a transfer while its own logic is in reset. Frames that
  arrive meanwhile are discarded, and the transmit lane stays idle.

After every reset, an access in the first cycle after the reset ends is
served normally: a frame whose first word arrives in the first ``lclk``
cycle after the port reset has ended (and after a cycle with the frame flag
low) is received, and an SPI transfer that starts right after ``spi_cs_n``
falls is decoded. A ``CONFIG`` write that changes the member count is
refused from the first ``clk`` cycle after the datapath reset ends, because
the reset is no longer active.

The member count changes only inside the datapath reset, so that every
command and row operation runs with the count it was mapped with. While
``STATUS[2:0]`` reads 111b the datapath holds no command, row operation or
member command, and firmware reads the following.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Register
     - Value
     - Fields
   * - ``QUEUE``
     - ``0000_5B00h``
     - No lock entry in use, 91 free slots, no member command outstanding.
       The free slots are those for row operations, so the five reserved
       slots are not counted.
   * - ``HOST_SACTIVE``
     - ``0000_0000h``
     - No outstanding host tag

The port resets alone need not give these values, because an aborted
member write keeps its row lock and its data until the drive port takes
member commands again. Firmware sets a count other than the present one, at
bring-up or at any later change, as follows:

1. Set both port resets and wait until ``STATUS`` shows both ports' lanes
   stopped.
2. Set ``CONTROL.datapath_reset``, keeping both port resets set.
3. Write ``CONFIG`` and read ``STATUS``. ``STATUS.refused`` set means the
   write was refused and ``CONFIG`` is unchanged.
4. Clear ``CONTROL.datapath_reset``. This write also clears
   ``STATUS.refused``.

Marking a member failed after a member error, or changing the timeout,
keeps the count and needs none of this. Such a write cannot clear a failed
bit, so a ``CONFIG`` value that firmware read before the chip failed a
member does not return that member to service when it is written back. A
member returns to service only by a write inside the datapath reset, after
firmware has rebuilt or rewritten every row of it that will be read.

MBIST
-----

MBIST runs a March test over all 14 macros at the ``clk`` rate. Firmware
asserts both port resets, waits for both lanes stopped, and writes
``CONTROL.mbist_start``. ``STATUS`` shows MBIST busy and then done, with pass
set when no macro failed. ``MBIST_FAIL`` names each failed macro. MBIST
overwrites the stripe buffer and both context memories, so firmware follows
it with a datapath reset and reloads the reserved slots. A run takes at
most 25,000 ``clk`` cycles (0.22 ms).

Throughput and forwarding latency
---------------------------------

Each lane moves one word per ``lclk`` cycle inside a frame, 100 MB/s.
The chip must not lose lane cycles when it already holds what a frame
needs. We define the forwarding latency as follows: once everything a
frame needs is in the chip and it is that frame's turn (by the ordering
rules above and the one-outstanding rule), the frame starts on its lane
within 100 ``lclk`` cycles (2 us), plus 64 ``clk`` cycles for each sector
that must first pass the XOR engine. A frame that waits for the
dispatcher's sequencer (the end of a row operation, and with it a Set
Device Bits FIS, a write DMA Setup and a member command FIS) also waits for
the rest of the XOR work in progress, because the sequencer lends its
planner to the XOR engine for the whole of a row's parity jobs or rebuild.
Its bound therefore adds 64 ``clk`` cycles for each sector of that row's
XOR work, 8 sectors at most.

On the drive transmit lane the turn follows the Ordering row for that lane.
A command FIS to a member with a write Data FIS due has its turn only once
that Data FIS has started, and a command FIS to a member whose BSY is set
only once that BSY is clear. Any other command FIS has its turn at a free
lane, unless a Data FIS is due and 8 command FISes have gone since the
last Data FIS, counting only those sent while a Data FIS was due. A write
Data FIS has its turn at a free lane when no command FIS may go ahead of it
and no other member's Data FIS is ahead of it in the rotation, also while
another member's command waits for that member's BSY. It is in any case
due within the bound given in the Ordering row.

* A host read phase needs every member read of the row ended with good
  status, that is after the member's Set Device Bits FIS, because a member
  can still report an error for a command after its data. A degraded row
  also needs its rebuild.
* A member write data FIS needs the member's DMA Setup and the row's host
  data received with good status, and for the parity member also the end of
  the row's parity computation.
* A host write phase (its DMA Setup) needs buffer space for the row, which
  is there once the member writes of enough earlier rows have completed,
  and the end of every member read of the row.
* A DMA Activate FIS of a write phase needs the phase's DMA Setup, or the
  end of the phase's previous Data FIS.
* A member read command FIS needs the row operation and a free drive tag. A
  member write command FIS needs as much as that member's write data FIS,
  less the DMA Setup.

The figure ``link_mbps`` is measured in the stream run, in which all four
lanes carry data phases at once. It is the highest sustained rate of the
four lanes: 100 MB/s times the lane's busy cycles over the cycles in which
it could move a word, that is the window less the idle cycle after each
frame and the wait for the companion's status. The specification asks for
100. The chip reaches less, because row operations share the stripe buffer
only while the oldest one and its degraded rerun keep their reserve, and
the sustained rates are given in the integration notes, section
Throughput. The stream run also prints the share of data-phase cycles that
the chip did not lose against the forwarding latency above, for each lane.

Scan test
---------

With ``test_mode`` and ``scan_en`` high, ``clk`` and ``lclk`` shift eight
scan chains at 20 MHz, and the SPI domain takes ``clk``. Chain ``i``
(0 to 3) enters on ``host_rx_data[i]`` and leaves on ``host_tx_data[i]``.
Chains 4 to 7 use ``drive_rx_data[i-4]`` and ``drive_tx_data[i-4]``. In use
both pins are tied low.
