Starling-RB design specification
================================

Starling-RB sits between a SATA host and three to five member drives behind
a port multiplier. The host sees one NCQ disk. The chip cuts every queued
command into stripe rows, runs each row as a RAID-5 operation on the members
and reports completions back to the host. Because the PHY and link layers
sit in two companion chips, both ports start at the transport layer and
carry FISes on 16-bit lanes.

The chip is laid out flat as one level, ``starling``, in IHP SG13G2. The top
module ``starling_chip`` holds the 95 pads and one instance ``u_core`` of
``starling_core``, which holds all the logic and the 14 SRAM macros. We use
no partition, because at about 32,000 instances it would only add
abstracts, budgets and a flat timing run. The core runs at 115 MHz
(``clk``), the link ports at 50 MHz (``lclk``).

What is seen at the pins and registers is given in the Starling-RB
interface specification. This document gives the design behind it, its
floorplan and its clocking.

Overview
--------

Data and commands take these paths through the core:

* The host port (``u_host_port``) receives FISes from the host companion,
  passes queued commands to the completion unit and writes host write data
  into the stripe buffer. It sends Register, DMA Setup, Data and Set Device
  Bits FISes back, reading read data out of the buffer.
* The completion unit (``u_completion``) keeps per-tag state in the
  host-tag context SRAM and hands commands in arrival order to the stripe
  mapper (``u_mapper``).
* The mapper cuts each command into row operations. Each one takes an entry
  in the lock table (``u_lock``), which serializes operations on one row.
* The dispatcher (``u_dispatch``) runs unblocked row operations. It takes
  slots in the stripe buffer, issues member NCQ commands through the drive
  port (``u_drive_port``), starts XOR jobs and opens the host data phases.
  Member command state lives in the member-command context SRAM.
* The stripe buffer (``u_buffer``) holds twelve 512x64 banks behind a
  crossbar that serves both ports, the SPI window and the XOR engine
  (``u_xor``), which combines up to four source sectors into one.
* The SPI slave (``u_spi``) holds the register file, the soft resets, the
  buffer window and the mailbox controls. Firmware on an outside controller
  serves non-queued commands and member errors through it.
* The MBIST controller (``u_mbist``) tests all 14 macros through their own
  BIST ports.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 60 18

   * - Unit (instance)
     - Function
     - Cells (estimate)
   * - ``link_port`` (``u_host_port``, ``u_drive_port``)
     - Pad registers, asynchronous FIFOs, 16 to 64 bit gearbox, FIS parse and
       build, mailbox routing. ``ROLE`` 0 is the device role on the host port,
       1 the host role with the port-multiplier field on the drive port.
     - 3,500 each
   * - ``stripe_mapper`` (``u_mapper``)
     - Host LBA to row, data index, parity member and member LBA for 3 to 5
       members and a chunk of 8 sectors. Iterative divide by N-1.
     - 1,800
   * - ``lock_table`` (``u_lock``)
     - ``LOCK_ENTRIES`` entries, one-cycle lookup and insert, release when
       the dispatcher ends the row operation
     - 4,500 at 32 entries
   * - ``dispatcher`` (``u_dispatch``)
     - Row operation kinds, slot requests, member NCQ tags and their ends,
       XOR jobs, host data phase order, member-command context SRAM
     - 3,400
   * - ``completion_unit`` (``u_completion``)
     - Per-tag state, host-tag context SRAM, Set Device Bits
     - 1,800
   * - ``stripe_buffer`` (``u_buffer``)
     - 12 bank wrappers, crossbar, slot allocator
     - 6,200
   * - ``xor_engine`` (``u_xor``)
     - One sector per job, up to four sources, one word per cycle
     - 1,200
   * - ``spi_regs`` (``u_spi``)
     - SPI slave, register file, soft resets, buffer window, mailbox control
     - 1,000
   * - ``mbist`` (``u_mbist``)
     - March test over all 14 macros, compare in each wrapper
     - 1,300

The estimates add to 28,200 synthesized cells. Placement repair, the clock
trees and hold repair add about 4,500, and with the 14 macros the routed
design lands near 32,700 instances at 32 lock entries (cells and macros,
without fill, decap and pad-ring cells). The section Sizing sets the lock
table against this count.

Command path
------------

Everything in the command path runs on ``clk``.

Mapping
~~~~~~~

The host port accepts READ and WRITE FPDMA QUEUED commands of 1 to 256
sectors and answers each with a Register D2H FIS. Its context (LBA,
count, direction) goes to ``ctx_host`` in the completion unit. Commands
reach the mapper in arrival order.

The mapper applies the layout of the Starling-RB interface specification,
section Data layout. It divides the chunk number (LBA / 8) by N-1, four
quotient bits a cycle, which takes 12 cycles for a 48-bit LBA. The row
modulo N is carried along as the quotient bits appear, and the parity
member is known when the division ends. The mapper then emits one row
operation per cycle for each row the command touches, in ascending row
order, and finishes every row of a command before it starts the next
command. Between the last row operation of a command and the first of the
next, ``op_valid`` is low and the other outputs keep the values of that last
row operation, so ``op_last`` stays set. After a reset ``op_last`` is clear.

A row operation carries the host tag, the row, the first sector and the
sector count within the row's data (0 to 8(N-1)-1), the direction, the DMA
buffer offset of its part of the command and a sequence number. The index of
its lock table entry names it everywhere else (dispatcher state, member
contexts, XOR jobs).

The member count N comes from ``CONFIG.members`` in the register file
(``cfg_member_count``). The mapper reads it combinationally when it takes a
command and keeps it for that command's rows. The dispatcher registers it
every cycle and plans rows, places host sectors on members, chooses drive
tags and accepts member frames with its own copy, not with the count that
the row operation carries. A new count that arrived while a command or row
operation was in the datapath would therefore run rows mapped with the old
count on the new one. The register file takes a new count only while the
datapath reset is active and both ports are stopped (the Starling-RB
interface specification, section Registers). The mapper, lock table,
dispatcher, completion unit, slot allocator and XOR engine are then held in
reset and hold no command or row. The dispatcher's copy takes the new count
on the first ``clk`` edge after the datapath reset releases, and the next
command reaches the mapper only after a later ``CONTROL`` write has cleared
the host port reset. Every command and row therefore runs with one count
from start to end.

The failed members follow the same rule in one direction. The dispatcher
also reloads ``cfg_failed_members`` every cycle, so a failed bit that a
plain write cleared while rows were in flight would bring back a member
whose chunk a degraded write had left out, and a write built from a
``CONFIG`` value read before the chip failed a member would clear the
chip's own bit. While the datapath runs, a served ``CONFIG`` write
therefore only adds failed bits, and it clears them only inside the
datapath reset with both ports stopped.

Row operations
~~~~~~~~~~~~~~

The dispatcher picks the kind of each row operation from the sectors it
touches and the failed members. A write picks its method per sector offset,
so one row operation can mix read-modify-write and reconstruct-write
offsets. The slot figures below are for five members and whole chunks,
which is the largest case.

.. list-table::
   :header-rows: 1
   :widths: 17 33 30 20

   * - Kind
     - Used when
     - Work per sector offset
     - Slots at N = 5
   * - Read
     - No chunk read sits on a failed member
     - Read the data chunks
     - up to 32
   * - Degraded read
     - A chunk read sits on a failed member
     - Read the N-1 other members, XOR them into the missing chunk
     - 40
   * - Full-stripe write
     - Every data chunk is written
     - XOR the N-1 new chunks into parity, write all N
     - 40
   * - Read-modify-write
     - Exactly one data chunk is written
     - Read old data and old parity, XOR with new data, write data and parity
     - 32
   * - Reconstruct-write
     - Two or more data chunks are written, not all
     - Read the unwritten chunks, XOR all N-1 data chunks, write
     - 40
   * - Degraded write
     - A member is failed
     - As the kinds above without the failed member's write (see below)
     - up to 40

A degraded write has three cases:

* The failed member holds parity. Only the data is written, with no XOR.
* The failed member holds a written chunk. Parity is built as in a
  reconstruct-write, using the new data of that chunk, which is not written.
* The failed member holds an unwritten chunk and exactly one chunk is
  written. A read-modify-write works unchanged.

One case is left over. With two or more chunks written and the failed
member holding an unwritten chunk, a reconstruct-write would need the chunk
that cannot be read, and a read-modify-write of both chunks would take five
sources. We run it in two passes. The first pass reads parity and every
healthy data chunk at that offset and rebuilds the missing chunk (at most
four sources). The slots of parity and of the written chunks' old data are
then freed, and only then does the host data phase of the row open. The
second pass is an ordinary reconstruct-write with the rebuilt chunk standing
in for the failed one. The first pass peaks at five slots per offset (four
reads and the rebuilt chunk) and the second at N. The operation therefore
stays within 40 slots.

Every XOR job has at most four sources, and its sources and destination all
lie in different banks.

A write with parity jobs starts its member writes in two groups. When its
data phase has ended, the writes of the data chunks start, and the XOR
engine computes the new parity while they run. The write of the parity
member starts after the last parity job has had its last word written back.
The parity jobs read only slots that nothing writes after the data phase,
and they follow the plan that the row was admitted with. The parity is
therefore the same whichever way the data writes end. A data write that
fails meanwhile leaves parity that rebuilds its new chunk, and the row ends
as a degraded write. A write without parity jobs (the failed member holds
parity) starts all its member writes when its data phase ends.

From its first member write until its parity write has completed, a row
holds new data beside old parity. The chip keeps no record of such rows, so
after a power loss, or a datapath reset with member writes in flight, their
parity is unknown. A later read-modify-write of such a row keeps the wrong
parity, and a rebuild of a failed member's chunk in it returns data that no
host wrote. Firmware and the host must rewrite every row that an interrupted
write command touched with full-stripe or reconstruct-writes, or resynchronize
the array, before the array runs degraded.

Lock table
~~~~~~~~~~

Each entry holds a valid bit, the row, a blocked bit, a tail bit (the
youngest entry of its row) and a pointer to the entry that waits on it. The
table compares the low 32 bits of the row. Rows that differ only above
bit 31 lie at least 2^32 rows apart (32 TiB of host data at three members),
and such a pair would only wait for each other, which is safe.

In one cycle the table does the following for the row operation at its
input:

1. The row is compared with every valid tail entry. At most one can match,
   so the hit needs no priority logic.
2. The operation is written into the free entry, which was chosen in the
   cycle before (the lowest free entry).
3. On a hit the new entry is blocked, the matching entry points to it and
   loses its tail bit. On a miss the new entry is unblocked.

The next operation therefore sees this one, and operations on one row form
a chain in arrival order. The mapper stalls while no entry is free.

The dispatcher releases an entry only when it ends the row operation, after
the writes of every phase, never between the reads and writes of a
read-modify-write and never between the data writes and the parity write of
a row. The release clears the entry and unblocks the entry it
points to. If the entry that a new operation matches is released in the
same cycle, the new entry starts unblocked and no pointer is written into
the released entry. The dispatcher ends at most one row operation per
cycle.

Slots and the reserve
~~~~~~~~~~~~~~~~~~~~~

A slot is one 512-byte sector of the stripe buffer. The 96 slots lie in 12
banks of 8. Slots 91 to 95 are reserved for the mailboxes and the firmware
data (see the Starling-RB interface specification, section Buffer slots),
which leaves 91 for row operations.

The largest row operation takes N x 8 = 40 slots at five members, and two
of them always fit in 91. That alone does not prevent a deadlock. Because
data phases open in order and a failed read reruns as a degraded read, the
oldest operation can need 40 slots while younger ones hold finished data that
cannot leave before it. We therefore keep 40 slots for the oldest unfinished
row operation, its rerun included. A younger operation may take a slot only
while more than 40 are free.

The oldest operation can still find its tags or slots held by younger
operations that wait for their data phase, which in turn wait for it. After
the oldest has been refused 64 times in a row, or has given up an allocation
because no allowed bank had a free slot for 64 cycles, the dispatcher sends
one such younger operation back. That operation frees its slots and drive
tags and is planned and admitted again later. Only an operation whose data
phase has not opened is sent back, so it holds no host data and has started
no member write.

The slots of one XOR job must lie in distinct banks. The dispatcher
allocates a row operation's slots one sector offset at a time, excluding the
banks already taken at that offset, and the allocator takes the allowed bank
with the most free slots. On a tie it takes the lowest of those banks, and
in the bank its lowest free slot. From an idle buffer the slots of one
offset therefore go to banks 0, 1, 2 and onward, starting with slots 0, 8,
16 and 24. No bank holds more than 8 row-operation slots, so
any 40 free slots then always hold eight offsets of five distinct banks.
Taking the lowest bank first does not have this property. With free slots
per bank of 2, 2, 8, 8, 8, 8 and 4 (40 in all), six offsets taken lowest
first leave 10 free slots in only four banks, and the seventh offset
cannot be placed.

Member commands and their ends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A member command moves at most one chunk part (8 sectors) of one row. Each
member has 12 drive tags, and a new command takes the lowest tag that is
neither in use nor reserved. Its context sits in ``ctx_member`` at row
member x 12 + tag (60 of the 64 rows). The dispatcher sees an entry from the
cycle after its insert, serves unblocked entries, and gives tags and slots to
the oldest first when they run short. A row operation takes the drive tags
of all its member commands at admission, together with its slots, and keeps
them until it ends or is planned again, so a reissue or a parity write never
waits for a tag.

Member writes of a row start only after its data phase has ended, that is
after the companion has reported good status for every host Data FIS of the
row, in the two groups given under Row operations. The command FIS of a data
write therefore needs the row's host data, and that of the parity write also
the parity. A started write is counted in its row once and ends once:

* A start in the same cycle as a drive port reset or ``MEMBER_RESET_DONE``
  is not aborted by it, since its command has not been sent. It is sent once
  the drive port accepts member commands.
* A write whose member is marked failed before its command FIS has begun is
  not sent and ends at once. Only a command that the drive port had already
  picked when an NCQ error in a Register D2H failed the member waits longer,
  at the latest until ``MEMBER_RESET_DONE`` for that member, because the
  drive log that firmware reads cannot name it.

A member command ends as completed, failed or aborted. A Set Device Bits
FIS that names its tag completes it, with or without ERR, because the
SActive bits of an error SDB name the commands that ended good before the
error. A read is complete only once all its sectors are stored
(``tag_read_in``), and one that is named without them ends as a bad read
and runs again. The sectors go to the read of the member's last DMA Setup,
whose transfer stays open until the read is complete, the member's next
DMA Setup (taken or not) or a pause of ``drive_enable``, so a Data FIS is
never stored for a read whose DMA Setup was discarded. A failure is an NCQ error of the member, a Set Device Bits
or Register D2H FIS with ERR, and it marks the member failed at once. After
an error SDB the member's other commands end as skipped, and after an error
Register D2H they stay until firmware aborts them. Aborts come from four
places:

* firmware (``MEMBER_ABORT``, for the other commands that a member dropped
  after its NCQ error),
* a drive port reset, which aborts every outstanding member command,
* the member timeout, an age counter per command in units of 1024 ``clk``
  cycles,
* the reset of one member (``MEMBER_RESET_DONE``), which frees its reserved
  tags and aborts the commands that were on the drive when firmware's last
  reset frame to the member (SRST set, or a port multiplier SControl write
  with DET other than 0) went out through the drive mailbox. The drive
  port's transmit builder reports that frame when it reads the frame's
  header, and the dispatcher marks those tags (``tag_before_reset``).
  Without such a frame since the last ``MEMBER_RESET_DONE`` every
  outstanding command of the member ends.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - End
     - Read
     - Write
   * - Completed
     - Frees the context. The slots follow once the host has the data.
     - Frees the context
   * - Failed
     - The row is planned again around the now failed member
     - The row ends as a degraded write
   * - Aborted
     - The row is planned again (see below)
     - Keeps its slots and the row lock, and is issued again once the drive
       port accepts member commands

Reruns and reissues follow these rules:

* A read plan rebuilds around the failed member whenever there is one. An
  aborted read of a healthy member is then issued to that member again. A
  degraded read around the aborted member is used only while no member is
  failed.
* A read rerun frees the slots of the failed attempt and takes new ones
  under the same reserve rule as any other operation. A write keeps its
  slots through replans and reissues.
* An abort from a drive port reset never counts against the member, and such
  a write is issued again each time the port is enabled. A second abort of
  a write from an NCQ error or a timeout marks the member failed, and the
  row then ends as a degraded write.
* A timed-out write is issued again only after firmware has reset that
  member, because the drive can still execute the first copy. If the
  reissue times out too, the member is marked failed at once and the row
  ends as a degraded write.
* A failed or aborted write to a member that is already failed is not
  issued again, and the row ends as a degraded write.

A command that timed out keeps its drive tag and context reserved, and any
frame that still arrives for that tag is discarded, until firmware writes
that member to ``MEMBER_RESET_DONE``. Every other end frees the context at
once.

The drive port keeps one transmit frame outstanding, so the dispatcher
chooses the next member frame only after the status of its previous frame
has come back. We call this choice the pick. It is the ``clk`` cycle in
which one tag leaves ``T_NEED`` for a command FIS or ``T_DATA_DUE`` for a
write Data FIS. A write Data FIS is due from the cycle in which its
member's DMA Setup moves the tag to ``T_DATA_DUE`` until it is picked or its
command ends. After a DMA Setup with auto-activate clear it is due only
once the member's DMA Activate has arrived (``member_await``), and the
member gets no command FIS in between. A pick follows these rules, in this order:

* A member whose BSY is set gets no command FIS (``member_bsy``). The bit is
  set when the port takes a command FIS to the member and cleared by the
  member's Register D2H, which the receive router passes to the dispatcher
  also while ``drive_enable`` is clear, by the member's DMA Setup or Set
  Device Bits FIS that names the command (``bsy_tag``), by a bad status of
  that command frame, by ``MEMBER_RESET_DONE`` for the member and by a
  drive port reset. Frames about the member's other commands leave it set,
  because they can have left the member before the command reached it.
* From firmware's reset frame to a member until ``MEMBER_RESET_DONE`` for it
  (``member_reset_seen``) the member gets no command FIS, and a write Data
  FIS of a tag that was on the drive at the reset frame is never picked.
  ``MEMBER_RESET_DONE`` ends that write.
* A member with a write Data FIS due gets no command FIS. Command FISes to
  the other members can go ahead of that Data FIS.
* A command FIS goes ahead of a write Data FIS, because a chunk's Data FIS
  holds the lane for 41 us and a read command held behind it leaves the
  receive lane idle. After 8 command FISes picked while a Data FIS was due
  (``COMMAND_RUN``), the next pick is a Data FIS. A command held by its
  member's BSY cannot be picked, so it does not hold a due Data FIS: at a
  free lane with no other command to pick, the Data FIS goes.
* Among due Data FISes, the member next above the member of the last Data
  FIS handed to the port goes first, wrapping from the highest member to
  member 0.
  Among command FISes the lowest tag index (member x 12 + drive tag) goes
  first.

A frame is committed at its pick and is sent unless its command ends, or
its member is marked failed, before the dispatcher hands it to the port. A
frame that would be handed over while the drive port is disabled, or whose
member has been marked failed since the pick, goes back to its tag
(``T_NEED`` or ``T_DATA_DUE``), so the port never holds a request across a
pause and no tag counts a frame as sent that did not go out. A command
that goes back to a failed member ends at once as ``T_END_SKIP``, as a
waiting command of a failed member does, and its row runs again around the
member. A member's error Register D2H clears its BSY a cycle before the
member counts as failed, so a command that waited for that BSY can be
picked in between; it goes back in this way and is never sent. A frame already handed over goes out even when
``drive_enable`` clears in that cycle. The Data FIS turn and the run of
commands move at the hand-over, so a frame that
goes back changes none of them. The dispatcher picks nothing while a firmware frame
waits on the drive port (``drive_fw_busy``), and the port's transmit
builder starts a waiting firmware frame only once no picked frame is on
its way (``drive_tx_req_coming``). A frame picked before firmware's reset
frame therefore never follows it on the lane. A command FIS picked before its member's DMA Setup moved a tag to
``T_DATA_DUE`` therefore still follows that DMA Setup. In the testbench
runs a DMA Setup reached the tags at most 5 ``lclk`` cycles after its status
word, and a command FIS started on the lane 9 to 10 cycles after its pick
(a Data FIS 13 to 17), so such a command FIS started at most 15 cycles
after the DMA Setup. The interface specification allows 32 cycles. No
firmware frame can go between the pick and the command, because a waiting
firmware frame lets a picked frame go first.

A due Data FIS waits at most for the frame on the lane, for one Data FIS of
each other member and for 8 command FISes ahead of each of these and of its
own. That is 4 Data FISes and 41 command FISes, the frame on the lane
included, since an NCQ member asks for one Data FIS at a time. Each frame
takes its length (2,050 words for a chunk's Data FIS, 10 for a command
FIS), the companion's status delay ``S`` and the turn ``T`` from the status
to the next frame. With 5 cycles for the DMA Setup to reach the tags, the
Data FIS therefore starts within 8,615 + 45 (``S`` + ``T``) ``lclk`` cycles
of the DMA Setup's status word. The forwarding latency bounds ``T`` at 100
cycles, which gives 13,115 + 45 ``S`` cycles. ``T`` was 13 to 21 cycles in
the testbench runs. Firmware frames add their own length, because they
alternate with the chip's frames. The member timeout runs during this
wait, and its smallest safe setting is given in the interface
specification, section Drive port.

A held write Data FIS never reaches a member that was reset or failed after
its DMA Setup. After firmware's reset frame to the member the tag is not
picked until ``MEMBER_RESET_DONE`` ends it. Every other such event moves the
tag out of ``T_DATA_DUE``, and a
Data FIS already picked is dropped when its tag has left ``T_DATA_SENT`` by
the time the dispatcher would hand it to the port, and goes back to
``T_DATA_DUE`` when its member has failed; a failed member's write Data FIS
is never due, so it is not picked again. Either way the member takes no
write data any more.

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - Event while the Data FIS is due
     - Tag moves to
     - The write then
   * - Drive port reset
     - ``T_END_PORT``
     - Is issued again once the port accepts member commands
   * - ``MEMBER_RESET_DONE`` for its member, with the write on the drive at its reset frame
     - ``T_END_PORT``
     - Is issued again
   * - Member timeout
     - ``T_END_TIMEOUT``, then ``T_WAIT_RESET``
     - Is issued again after ``MEMBER_RESET_DONE`` for its member
   * - ``MEMBER_ABORT`` for its tag
     - ``T_ABORTED`` (``T_END_ABORT`` if the member has failed)
     - Ends as aborted once the drive can send no more frames for it, and
       is issued again unless its member has failed
   * - Set Device Bits with ERR from its member
     - ``T_END_SKIP`` once the member is marked failed
     - Ends, and the row ends as a degraded write
   * - Its member marked failed (``CONFIG`` or another command's failure)
     - ``T_END_SKIP``
     - Ends, and the row ends as a degraded write
   * - NCQ error in a Register D2H from its member
     - Stays until ``MEMBER_ABORT``, ``MEMBER_RESET_DONE``, its timeout or
       a port reset
     - Is never picked, since its member has failed

Tag indexes are six bits wide, so synthesis warns that 21 reads of the
60-entry tag arrays (``tag_state``, ``tag_owner``, ``tag_new_list``,
``tag_data_bad``, ``tag_reissued`` and ``tag_free``) can pass the end. None
of them is used with an index of 60 or more:

* The end pick, the transmit pick and the tag whose list is freed come from
  searches over tags 0 to 59.
* The free tag search reads member x 12 + 0 to 11 and skips tags past the
  end. Its result is taken only for the lists of members 0 to 4.
* A DMA Setup and the start of read data name member x 12 + drive tag. A
  DMA Setup counts only with a drive tag below 12 from a member below the
  member count, and read data only for such a member with the read tag that
  its DMA Setup set.

Where these conditions do not hold, the value read is free and nothing
depends on it. Revision B keeps three indexed reads of the tag arrays, and
its synthesis warns only for ``tag_free``; the conditions above still bound
them. The second build of the testbench binds a checker into the
dispatcher that asserts these bounds in every ``clk`` cycle of the twelve
runs.

Host data phases
~~~~~~~~~~~~~~~~

A data phase is a DMA Setup FIS for one row operation, with the row's DMA
buffer offset within the command, followed by its Data FISes. Phases open
strictly in sequence number order, one at a time.

* A read phase opens once every member read of the row has ended with good
  status, that is after the member's Set Device Bits FIS, and a degraded
  row's rebuild has ended. A member can still report an error for a command
  after its data.
* A write phase opens once every member read of the row, and the rebuild
  job of a two-pass write, has ended. A member therefore never holds a read
  and a write of one row at once. Its DMA Setup has auto-activate clear,
  and the phase sends a DMA Activate FIS before each Data FIS of at most 16
  sectors, through the same transmit path as its DMA Setup. The phase
  receives the host's data into the row's slots and ends with the status of
  its last Data FIS. After any
  bad status the row writes nothing, and otherwise its member writes start.
  No later event on the host side (bad status on another row, the tag's ERR
  or a host port reset) stops them.

An open phase therefore waits only on operations older than its own, whose
host data has already moved. A younger command that holds a row lock never
blocks an older command's data phase.

A row operation keeps its lock entry while it waits for its turn, also when
it has nothing left to move, such as a read that ends with ERR because its
row cannot be rebuilt. Such operations can hold all but one of the entries,
and the operation in the last free entry runs like any other. Its ERR
comes only from its own row and data phase.

Completion
~~~~~~~~~~

The completion unit counts the outstanding rows of each tag. A write tag
completes after the last member write of its last row. A read tag completes
only after its last member read has ended and the companion has reported
good status for its last Data FIS. Completed tags go out in the next Set
Device Bits FIS. A tag gets ERR when one of its rows cannot be rebuilt (two
members failed or missing) or when any of its host Data FISes got bad
status. The FISes that report them are given in the Starling-RB interface
specification, section Host port.

Data path
---------

Stripe buffer and crossbar
~~~~~~~~~~~~~~~~~~~~~~~~~~

Slot ``s`` lies in bank ``s[6:3]`` at bank address ``{s[2:0], word[5:0]}``,
one 64-bit word per address. Ten requesters share the banks.

.. list-table::
   :header-rows: 1
   :widths: 12 28 20 40

   * - Index
     - Requester
     - Access
     - Priority at a bank
   * - 0
     - ``REQ_HOST_WR``
     - write
     - 1 (highest)
   * - 2
     - ``REQ_DRIVE_WR``
     - write
     - 2
   * - 1
     - ``REQ_HOST_RD``
     - read
     - 3
   * - 3
     - ``REQ_DRIVE_RD``
     - read
     - 4
   * - 4
     - ``REQ_SPI``
     - read or write
     - 5
   * - 5 to 8
     - ``REQ_XOR_RD0`` to ``REQ_XOR_RD3``
     - read
     - 6, granted together or not at all
   * - 9
     - ``REQ_XOR_WR``
     - write
     - 6

A bank serves one access per cycle, and the grant is combinational in the
request cycle. Read data returns exactly four cycles after the grant
(``BUF_RD_LATENCY``). The combined word of the XOR source reads returns one
cycle later, five cycles after the grant. No request is granted while the
datapath reset or MBIST is active.

Link traffic goes first because a receive lane has no flow control. A lane
needs one 64-bit word every four ``lclk`` cycles, which is one access every
80 ns or 9.2 ``clk`` cycles. The four link requesters together therefore
take at most four cycles in nine of any bank, and the lowest of them waits
at most three cycles, which the port FIFOs absorb. The SPI window and the
XOR engine take what is left, and only they ever wait.

XOR pipeline
~~~~~~~~~~~~

The source words of one output word are read in one cycle from distinct
banks. Their read registers are combined by a 64-bit XOR on the way back,
so the engine receives one word and the return path needs one 64-bit mux
tree instead of four.

The combination is split where the streets meet the spine. Banks ``2s`` and
``2s+1`` face street ``s`` (banks 0 to 5 in the west column and 6 to 11 in
the east, from the south up). The selected words of a street's two banks
are combined and registered at the spine end of the street
(``street_xor_q``), and the spine combines the six street words into the
result register (``xor_data_q``). A ``clk`` path on the return therefore
crosses a street or the spine, never both. Counted in ``clk`` edges from the
bank's address register:

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Stage
     - Place
   * - 0
     - Address and controls registered at the macro pins
     - Bank wrapper, street
   * - 1
     - SRAM read (macro clock about 0.8 ns early)
     - Macro
   * - 2
     - ``A_DOUT`` registered at the pins
     - Bank wrapper, street
   * - 3
     - Bank select and XOR of the street's two banks into the street register
     - Street, at the spine
   * - 4
     - XOR of the six street words into the result register
     - Spine
   * - 5
     - Skid buffer entry, write request to the crossbar
     - Spine
   * - 6
     - Write data registered in ``write_data_q`` ahead of the crossbar,
       address and controls registered at the target bank's pins
     - Stripe buffer and bank wrapper, street
   * - 7
     - SRAM write
     - Macro

That is 7 cycles from the read's address register to the write, or 8 from
the read grant, which meets the limit of 8 in the requirements with no
cycle to spare. The street register takes what was the spare cycle. It was
added after the routed layout of run 08b missed setup by 0.386 ns on
paths from the read registers across a street and the spine into the
result register.

Skid buffer
~~~~~~~~~~~

A refused write-back leaves words in flight in the read pipeline, and a link
read of a source bank would overwrite the wrapper's read register. The XOR
engine therefore holds one credit per word from the cycle its reads enter
the request register until its write is granted, which is seven cycles at
full rate. Because the credit count does not see a write grant of the
same cycle, eight credits are needed to sustain one word per cycle. The
engine stops issuing reads when none is left. Every word that comes back
goes into a seven-entry skid buffer and leaves it when the write is
granted. No word is lost however long the link traffic holds the target
bank.

Link ports
~~~~~~~~~~

Each port crosses between ``lclk`` and ``clk`` through two Gray-pointer
FIFOs. A receive row holds four lane words, a transmit row one 64-bit word.
Every part of a row is a bare flip-flop behind its own ``clock_gate``. A
gate passes the rising edge of its clock that ends a cycle in which its
enable was high, so a row loads on the same edge as an ungated flip-flop
would.

The dispatcher hands each port the slots of its Data FISes through a
one-entry stage per queue (``slot_stage``). A stage takes a new slot in any
cycle in which it is empty or its slot is taken, so it passes one slot per
cycle, and it holds its slot while the port's ready is low. Each queue's
ready is a register that is high in a cycle when the queue has a free row
in that cycle, and low from the cycle after a reset starts until the port
is ready again (section Slot queue ready of revision B).

Between frames the transmit lane drops every FIFO row that does not start a
frame. A frame whose rows ran short is finished at its announced length
with zero words, and rows of it that arrive late must not lead the next
frame.

The clk half of a port passes nothing from the receive FIFO to the parser
until it has seen the reset mark, which the lane writes in its first cycle
out of reset, and drops the entries ahead of the mark. A port reset that
firmware clears before ``STATUS`` shows the lanes stopped therefore still
runs to its end. The frames that arrive while the transmit frame finishes
are discarded, and the port takes frames again only once its lclk half has
been held and released.

The ``lclk`` half of each port, with the receive FIFO's rows and the
transmit FIFO's read side, is placed in its band next to the port's
transmit pads and the south end of its ``lclk`` trunks (section ``lclk``).
Its FIFO rows are read across the band by the ``clk`` half, through the
crossings that the constraints bound to one ``clk`` period.

Fixed latencies
---------------

Lock lookup and insert
~~~~~~~~~~~~~~~~~~~~~~

The one-cycle path runs from the row register at the table's input through
the comparators to the new entry's blocked bit and the owner's pointer.
Stage delays are estimated from the kit's slow-corner Liberty at typical
loads.

=================================================  ========
Stage                                              ns
=================================================  ========
Row register, clock to output                      0.50
Fan-out of each row bit to 32 comparators          0.55
XNOR per bit                                       0.22
32-bit AND (NAND4, NOR4, NAND2)                    0.74
Valid and tail gate                                0.30
Hit OR and 5-bit index encode                      0.80
Blocked bit and pointer select                     0.30
Setup                                              0.20
Sum, with 5% derate                                3.8
Available (8.695 less 0.261 uncertainty)           8.43
=================================================  ========

At 48 entries the fan-out and the hit OR each gain a level, about 0.6 ns in
all. The path therefore holds over the whole sizing range.

SRAM read cycle
~~~~~~~~~~~~~~~

The macros' clock to ``A_DOUT`` is about 6.4 ns at the slow corner (6.45 ns
into a pin register). This figure rests on the SRAM Liberty and is an
estimate. Every wrapper therefore registers address and controls at the
macro pins and registers ``A_DOUT`` at the pins, and nothing else sits in
that cycle. The twelve stripe buffer banks take their write data from
registers ahead of the crossbar (section Registers at the bank pins), and
the two context macros register it at the pins.

=================================================  ========
Read cycle, slow corner                            ns
=================================================  ========
Period                                             8.695
Setup uncertainty                                  -0.261
Clock to ``A_DOUT``, 6.45 with 5% derate           -6.77
Read register setup                                -0.19
Left for the wire, macro clock in phase            1.47
Macro clock 0.8 ns early                           +0.80
Left for the wire                                  2.27
=================================================  ========

Early macro clock
~~~~~~~~~~~~~~~~~

The macro inputs need hold after the macro clock. From the SRAM Liberty
(estimates) ``A_ADDR`` needs about 0.9 to 1.0 ns at the slow corner and 0.4
ns at the fast one at our slews, and ``A_DIN`` a little less. The pin
registers give about 0.35 ns (slow) and 0.17 ns (fast) of clock to output.
In phase, hold repair would add about 2,100 delay cells (two on each of
some 1,050 data, address and control pins of the 14 macros). We clock
each macro about 0.8 ns ahead of its pin registers instead, with the bank's
clock gate upstream of that point.

The table below covers the pins that a pin register drives: address and
controls of every macro and the data of the two context macros. The data
pins of the twelve stripe buffer banks are driven through the write data
crossbar from ``write_data_q`` and ``write_select_q``, which adds an AND-OR
and the wire from the spine to the clock to output. Their hold was
measured on the layout instead (section Registers at the bank pins). The
worst ``A_DIN`` hold is +0.18 ns after the tree at the fast corner and
+0.064 ns routed.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Hold at the macro pins (estimate)
     - Slow
     - Fast
     - Unit
   * - Macro clock ahead of pin registers
     - 0.80
     - 0.36
     - ns
   * - Pin register clock to output, early derate
     - 0.33
     - 0.16
     - ns
   * - Hold needed plus 0.05 uncertainty
     - 1.02
     - 0.45
     - ns
   * - Slack
     - 0.11
     - 0.07
     - ns

The skew is made of buffer delays and shrinks with them at the fast
corner (buffer delay fast over slow is about 0.45). Both corners keep a
small positive slack, and hold repair covers what the extraction takes
away. The early clock costs the paths into the macro 0.8 ns. Their setup
need is at most about 1 ns (``A_MEN``, ``A_WEN``). The paths from pin
registers keep about 6 ns, and the paths through the write data crossbar
into ``A_DIN`` keep +0.48 ns routed.
The early clock must be at least 0.7 ns at the slow corner.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - Clock
     - Pad
     - Period
     - Clocks
   * - ``clk``
     - ``clk``
     - 8.695 ns
     - Core side of both ports, mapper, lock table, dispatcher, completion
       unit, stripe buffer, XOR engine, register file, MBIST
   * - ``lclk``
     - ``lclk``
     - 20 ns
     - Pad registers, gearboxes and the link side of the FIFOs of both ports
   * - ``spi_sck``
     - ``spi_sck``
     - 100 ns
     - SPI shift register and its half of the handshake (``spi_clk`` inside
       the core)

The three clocks are mutually asynchronous. Every crossing goes through
``sync_2ff``, a Gray-pointer FIFO, or a toggle handshake with held data (SPI
to ``clk``). The constraints bound each crossing to one ``clk`` period with
the clock latency ignored.

Resets
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Reset
     - Reaches
     - Release
   * - ``clk_rst_n``
     - ``rst_n`` through ``u_clk_rst``. Register file, MBIST controller and
       the BIST logic of every wrapper, and the base of all ``clk`` resets
     - Two ``clk`` edges after ``rst_n`` rises
   * - ``lclk_rst_n``
     - ``rst_n`` through ``u_lclk_rst``. The ``lclk`` halves of both ports
     - Two ``lclk`` edges after ``rst_n`` rises
   * - SPI shifter
     - Cleared asynchronously by ``rst_n`` low or ``spi_cs_n`` high
     - When ``spi_cs_n`` falls
   * - Host and drive port reset (``CONTROL`` bits 0 and 1)
     - ``clk`` half of the port at once (``core_rst_n``), ``lclk`` half
       through ``sync_2ff`` inside the port at the end of any transmit frame
     - When the bit is cleared
   * - Datapath reset (``CONTROL`` bit 2)
     - ``dp_rst_n`` through ``dp_release_q``: mapper, lock table,
       dispatcher, completion unit, buffer logic, allocator and XOR engine.
       Memory contents stay. Asserted at once by ``clk_rst_n``, and one
       ``clk`` edge after the bit is set.
     - One ``clk`` edge after the bit is cleared, and one edge after
       ``clk_rst_n``

Both reset synchronizers assert asynchronously and release after two edges
of their own clock. In test mode they pass ``rst_n`` straight through, and
so does the datapath release register.

Each reset net of 32 reset pins or more is built in the layout as a
balanced buffer tree from its driver, with at most eight loads on a buffer
and no buffer serving loads on both sides of a bank. The datapath reset has
a register of its own so that its tree, which reaches 5,400 registers over
the whole core, starts from one flop and not behind the ``clk_rst_n`` tree
and a gate. Its release is timed as a recovery check within one ``clk``
period.

``spi_sck`` runs only during a transfer, so a synchronizer on it would hold
the shifter in reset for the first edges of the first transfer, and that
access would go to the wrong register. The shifter therefore has no
synchronizer. It leaves reset when ``spi_cs_n`` falls, and that edge is
timed as a recovery check against the first rising edge of ``spi_sck``.
The request toggle of the SPI handshake is cleared by ``rst_n`` only. A
transfer that has ended is therefore not lost when ``spi_cs_n`` rises.
``spi_cs_n`` must be high while ``rst_n`` is asserted.

A port reset ends every outstanding command of its port as aborted. It
reaches a transmit lane only at the end of the current frame and never cuts
a frame short. After any reset a receive lane accepts a frame only after
it has seen the frame flag low, so the tail of a frame is never parsed as a
header. After any reset the drive port refuses member frames until
firmware has reset the members and set ``CONTROL.drive_enable``.

The datapath reset and the MBIST start are accepted only while both port
resets are set and both ports report their lanes stopped. While either
runs, the hardware holds both port resets, from the write that starts it
on, and the buffer window answers busy. No port can therefore accept a transfer while the logic behind it is
in reset. A ``CONFIG`` write that changes the member count is accepted only
inside the datapath reset with both ports stopped, for the reason given
under Mapping. The minimum length of each reset is given in the Starling-RB
interface specification, section Resets.

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 36 52

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0
     - ``clk`` 8.695 ns, ``lclk`` 20 ns, ``spi_sck`` 100 ns
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk`` and ``lclk`` 50 ns, in phase. The SPI domain takes ``clk``
       through ``u_spi_clk_mux``.
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, MBIST running
     - As ``func``, with the macros' BIST pins timed to the macro clock

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 34 30 16 20

   * - Instance
     - Macro
     - Size (um)
     - Use
   * - ``u_core.u_buffer.gen_bank[0..11].u_bank.u_macro``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist``
     - 784.48 x 191.34
     - Stripe buffer, 8 slots each
   * - ``u_core.u_completion.u_ctx_host.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - Host-tag context
   * - ``u_core.u_dispatch.u_ctx_member.u_macro``
     - ``RM_IHPSG13_1P_64x64_c2_bm_bist``
     - 784.48 x 64.36
     - Member-command context

The macros take 12 x 0.1501 + 2 x 0.0505 = 1.90 mm2. Each has all its
signal pins on Metal2 along one long edge, with the clock and address in the
middle, and supply pins as Metal4 stripes over its full height. It
obstructs Metal1 to Metal4.

Each macro sits behind ``sram_512x64`` or ``sram_64x64``. The wrapper
registers address, data and controls at the pins, registers ``A_DOUT`` at
the pins (read data three cycles after the request) and gates the macro
clock with its own ``clock_gate``, enabled for an access or for BIST.
``A_CLK`` and ``A_BIST_CLK`` take the same gated clock. ``A_DLY`` is tied
to 1 as the datasheet recommends, and ``A_BM`` and ``A_BIST_BM`` are all
ones (full-word writes).

MBIST drives the macros' own BIST ports. The controller sends an address,
a two-bit pattern code and write and compare strobes. Each wrapper expands
the pattern to 64 bits, compares its read register and keeps a sticky fail
bit. Only a few wires per bank run to the controller. The datasheets
forbid any access in the cycle before and the cycle after ``A_BIST_EN``
changes. The wrapper holds ``A_MEN`` and ``A_BIST_MEN`` low in those cycles,
and the controller waits them out when it enters and leaves. The BIST logic
and the read register of each wrapper are reset by ``clk_rst_n`` alone, so
a datapath reset keeps the result. MBIST overwrites both context SRAMs,
which is one reason it starts only with both ports in reset.

Pads
----

There are 95 pads, 24 on the north, west and east sides and 23 on the
south. The host port is on the west and the drive port on the east, and both
spill onto the north (receive) and the south (transmit). Transmit pads sit
nearest the south, where ``lclk`` enters, and the core supply pads sit in
the middle of each side, nearest the bank block.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Side
     - Pads, from the west end (north, south) or the south end (west, east)
   * - North (24)
     - Host receive 9, core and I/O supply 6 (VDD 2, VSS 2, IOVDD, IOVSS),
       drive receive 9
   * - West (24)
     - Host transmit 12, VDD, VSS, IOVDD, IOVSS, host receive 8
   * - South (23)
     - Host transmit 5, ``spi_sck``, ``spi_cs_n``, ``spi_mosi``,
       ``spi_miso``, VDD, VSS, ``clk``, ``lclk``, IOVDD, IOVSS, ``rst_n``,
       ``test_mode``, ``scan_en``, drive transmit 5
   * - East (24)
     - Drive transmit 12, VDD, VSS, IOVDD, IOVSS, drive receive 8

The pad list, a hand-off view, gives the exact order.

.. list-table::
   :header-rows: 1
   :widths: 30 50 20

   * - Cell
     - Pads
     - Count
   * - ``sg13g2_IOPadIn``
     - Receive data and frame flags, ``clk``, ``lclk``, ``spi_sck``,
       ``spi_cs_n``, ``spi_mosi``, ``rst_n``, ``test_mode``, ``scan_en``
     - 42
   * - ``sg13g2_IOPadOut30mA``
     - Transmit data and frame flags
     - 34
   * - ``sg13g2_IOPadOut16mA``
     - ``spi_miso``
     - 1
   * - ``sg13g2_IOPadVdd``, ``sg13g2_IOPadVss``
     - Core supply
     - 5 + 5
   * - ``sg13g2_IOPadIOVdd``, ``sg13g2_IOPadIOVss``
     - I/O supply
     - 4 + 4

The transmit pads are the 30 mA cell because of the output budget (section
Clock structure). Into 10 pF at the slow corner the kit's Liberty gives the
30 mA cell 4.34 ns with derate and a 2.4 ns edge, and the 16 mA cell 4.51 ns
and a 3.7 ns edge. The 16 mA cell would leave 0.04 ns of the budget. The
board's 10 pF lies above both cells' Liberty capacitance limit (2.6 pF and
2.1 pF) but inside their delay tables. The transmit pads' outside pins are
therefore listed as macro pins in the sign-off configuration.

Floorplan
---------

Die and core
~~~~~~~~~~~~

We count utilization as placed area (macros and cells) over core area. The
outline was fixed at RTL freeze from the layout of the frozen RTL (run 07):
1.90 mm2 of macros and 1.64 mm2 of placed cells, with scan flops, clock
trees and repair buffers, come to 3.54 mm2. At 52% that needs 6.81 mm2, a
square of 2,611 um. The floorplan takes this outline as a setting
(``core_side_um``) and does not size the core from each netlist. On the site
and row grid the core is 2,611.2 x 2,612.0 um.

From the die edge inward there are 140 um for the seal ring and the 70 um
bond pads, which the kit's I/O cells do not contain, then the 180 um deep
I/O cells, then 40 um for the core ring. The die is therefore
2,612 + 2 x (140 + 180 + 40) = 3,332 um square, or 11.10 mm2.

The ring fits with room. Each side holds 3,332 - 2 x 140 - 2 x 180 = 2,692 um
of pad row between the corner cells. Twenty-four 80 um cells take 1,920 um,
so the pitch is about 112 um with 32 um of filler between cells. A
ring-limited die would be 2.56 mm, and the die is set by the core.

Bank block
~~~~~~~~~~

The twelve banks stand in two columns of three pairs. In each pair the
upper bank is R0 and the lower one MX. Both pin edges then face a shared
horizontal street of 130 um that holds the two wrappers. The pairs stand
back to back with a 40 um gap. The three streets of each column open onto a
vertical spine of 300 um between the columns, which holds the crossbar, the
slot allocator and the XOR engine.

* Block width: 2 x 784.48 + 300 = 1,869 um, which leaves 371 um on each side
  of the core for the port bands.
* Block height: 3 x (2 x 191.34 + 130) + 2 x 40 = 1,618 um. We place it
  200 um above the south core edge, which leaves 794 um for the north band.
* Each street carries about 310 signals of its two wrappers to the spine
  (64 write data, 64 read data, 9 address and about 18 control and BIST
  bits each), and with the crossbar's and the XOR stage's own wires the
  global router counted 892 nets across the mouth of a street in run 12.
  At the first plan of 100 um the router gave that edge 744 tracks, so the
  street is 130 um, which gives Metal3 and Metal5 about 620 horizontal
  tracks at 0.42 um pitch before Metal5 over each bank adds about 450 more,
  less the supply straps.
* The spine gives about 1,250 vertical tracks on Metal2 and Metal4 at
  0.48 um pitch. At the first plan of 250 um the global router found the
  spine beside the street mouths at 147% of what detailed routing can fill
  (run 12), and the ECO's router could not clear 34 shorts and spacing
  faults there, so the spine is 300 um.

All pins of a bank lie on its street, and no pin is more than one bank
width (784 um) from the spine. The crossbar and the XOR engine therefore see
every bank at about the same distance, whichever four banks hold the
sources of a job.

Bands
~~~~~

* North band (794 um): completion unit, mapper, lock table and dispatcher,
  from west to east in command order. The two context SRAMs stand stacked in
  its middle with their pins facing south, ``ctx_host`` one register street
  (40 um) below the core edge and ``ctx_member`` below it. The 100 um street
  between them holds the wrapper of ``ctx_host`` in the 60 um that the macro
  halos leave. The receive pads at the north-west and north-east
  keep the core edge for their pad registers.
* West band (371 um): the host port, with its ``lclk`` pad registers next to
  their pads.
* East band (371 um): the drive port, likewise.
* South band (200 um): SPI and register file, MBIST controller, reset
  synchronizers, the ``lclk`` root buffer and the ``clk`` trunk's start.

Clock structure
---------------

``clk``
~~~~~~~

``clk`` enters at the middle of the south side. Its trunk runs north on
Metal4 at 0.40 um (twice the minimum width) with double spacing, about
1.1 mm to the middle of the spine, and branches from there to the six
streets and the bands. Each bank's clock gate sits at the macro's clock pin.
The macro clock is taken about 0.8 ns ahead of the wrapper's pin registers
(section Fixed latencies), which hang one or two buffer levels deeper. The
tree builder ignores latency targets on pins, so the skew is set by buffers
inserted on the wrappers' leaf nets after the tree is built, and measured as
the macro clock pin against the mean of its pin registers.

``lclk``
~~~~~~~~

``lclk`` enters next to ``clk``. A root buffer next to the pad keeps the
pad's load well inside its 0.51 pF limit. Hand-placed feeder buffers start
the branches, and every net from the root to the last feeder of a lane runs
at twice the minimum width and double spacing:

* Three feeders on each side run west or east along the south band to the
  transmit pad registers.
* Four more on each side run along the south band and then up the port's
  own band to the receive pad registers. They keep out of the spine, where
  wide wires crowded the crossbar's routes.
* One lanes feeder for each port, halfway from the root to the port's
  FIFOs and lane logic.

The last feeder of each port lane stands at the centre of that lane's
registers, and the others are spread evenly along the lane's route, so
their places follow from the core box, the banks and the pads alone. Each
group of at most six neighbouring pad registers hangs on a branch buffer of
its own. The lanes feeder drives the FIFO clock gates, in groups of at most
eight neighbours within 120 um, each group behind a branch buffer, and a
core buffer, which drives the other ``lclk`` sinks of the port in groups
of the same kind. The tree builder is not used for ``lclk``. It gave the 62
other sinks of a port five levels and 0.8 ns, which moved the mean and made
the synchronizers' capture late.

Each port's ``lclk`` half (its FIFO rows and clock gates, the lanes, the
synchronizers and the logic that feeds only them, about 900 cells and
41,200 um2) is held during global placement in a region of its band beside
its transmit pads, centred on the height of the transmit registers. The
region spans the band from the core edge to the bank column's halo
(298 um) and is as tall as the cells need at 45% (308 um). The regions
guide global placement only and are removed before legalization, so that
tree, repair and hold buffers can stand among the cells. Left to the
placer, the host port's FIFO rows followed their ``clk`` readers into the
north band and the drive port's stayed in the east band, so their feeders
differed by 0.5 ns and changed with the RTL (run 20).

Sign-off holds every port register within 0.6 ns (3% of the period) of the
mean arrival of all ``lclk`` registers, and we aim at 0.5 ns. The FIFO
rows are 1,096 of the 1,264 registers, so the ports' lanes feeders set the
mean. Once the branches are built, buffers (``sg13g2_buf_2``, about
0.12 ns each) go in series ahead of a feeder, one at a time, each measured
on the placed tree, in this order:

#. ahead of the earlier port's lanes feeder, until the two ports' lane
   logic arrives within 0.08 ns of each other,
#. ahead of a port lane's feeder that leads the mean by more than 0.3 ns,
#. ahead of both lanes feeders where a port lane lags the mean by as much.

The counts follow from where the cells stand, so an RTL change that moves
the lane logic within its region needs no new feeder places. Each buffer
ahead of a transmit lane costs the transmit outputs the same time. With the
trunks as above, the flow's placed estimate at the slow corner gives the
transmit registers 1.31 ns, the receive registers 1.67 ns and the lane
logic 1.53 ns, so no buffer is needed. Sign-off read 1.16, 1.45 and
1.34 ns on the routed layout, a port skew of 0.20 ns, with the two ports'
lane logic 1 ps apart.

The trunks keep their rule through routing by three measures. Their
buffers keep ten free sites on each side, the detailed router routes the
nets with the wide rule first, and while it routes, keep-outs inside the
trunks' global routes hold them clear of the supply via stacks. Every
stripe of the mesh takes a via stack down to each rail it crosses, with
Metal4 and Metal5 pads as wide as the stripe. A wide wire that runs beside
such a column on Metal4, or along a rail under it on Metal5, passes a pad
every 7.56 um, and the router drew those passes at the minimum width (the
``lclk`` root net beside a ``VDD`` stripe in the lowest rows, 12.9 um in
runs 15 and 16a, and the ``clk`` trunk beside the spine's row end strap,
61.3 um in run 16e). The keep-outs cover 0.45 um of Metal4 beside each
stripe and 0.93 um of Metal5 on each side of each rail under a stripe,
which is the pad's overhang plus the wide rule's spacing and half its
width. Other nets lose only those tracks inside the trunks' global routes,
and the keep-outs are removed once the stage ends. The ECO rounds leave the
trunks alone.

The output budget sets this structure. Of the 20 ns period 13 ns is outside
the chip and 0.6 ns is uncertainty, which leaves 6.4 ns at the slow corner
with 5% derate. The figures are sign-off's for ``drive_tx_data[6]``, the
worst transmit output of the first layout built with these trunks.

==========================================================  ======
Output path, slow corner                                    ns
==========================================================  ======
Board driver and ``lclk`` pad (``sg13g2_IOPadIn``, rising)  0.29
Root buffer and the three south feeders                     0.74
Branch to the pad registers                                 0.21
Clock to output (``sg13g2_sdfrbpq_1`` into about 49 fF)     0.55
``sg13g2_IOPadOut30mA`` into 10 pF, with its wire           4.47
Sum                                                         6.26
Available (20 - 13 - 0.6)                                   6.40
Margin                                                      0.14
==========================================================  ======

The branch is the item we control. Every 0.1 ns it saves is margin.
Because scan chains start at the receive pad registers and end at the
transmit pad registers, no test mux sits between a pad register and its pad.

The input hold case runs the other way. The minimum input delay is 2 ns,
which lies below the 3.5 ns that the insertion could reach. The receive pad
registers therefore sit on the same branch, at most 1.2 ns from the pad.
Data reaches them at 2.0 ns plus the input pad's 0.12 ns, and they need
1.2 ns plus about 0.1 ns of hold and 0.05 ns of uncertainty, so hold keeps
about 0.8 ns at the slow corner and more at the fast one. Input setup keeps
over 6 ns.

The ``lclk`` insertion stays within 3.5 ns of its pad for every sink. The
transmit pad registers take no balance buffer (section ``lclk`` above), so
the output margin is 0.14 ns by this table, and 0.10 ns at the package
pins. Release 1.1 read +0.103 ns at sign-off and +0.037 ns at the package
pins. Input hold at the package pins keeps 1.02 ns at the slow corner on
that layout, against 0.84 ns in run 17.

Power
-----

Five VDD and five VSS pads feed a core ring on TopMetal1 and TopMetal2 in
the 40 um between the I/O cells and the core. Its VSS ring stands 4 um from
the core and its VDD ring outside it, both 10 um wide and 5 um apart: the
kit's recommended rule TM2.bR asks 5 um beside a TopMetal2 line wider than
5 um where the two run side by side for more than 50 um, as the two rings
do all round the core. The floorplan check holds every supply wire on
TopMetal2 to that rule (item ``wide_space``). A mesh of TopMetal1 (vertical)
and TopMetal2 (horizontal) stripes covers the core. Over every SRAM,
horizontal Metal5 stripes cross the macro's Metal4 supply stripes
(``VDD``, ``VDDARRAY``, ``VSS``) and join the mesh above. The standard-cell
rails are on Metal1 and reach the TopMetal1 stripes through via stacks.
Stripe widths and pitch are set from the first IR and current analysis, with
the densest straps over the bank block, where the current gathers farthest
from the pads.

Rows that end at a macro halo need straps of their own. The 100 um mesh is
laid from the core's west edge, so a row end inside the core can lie up to
a pitch from the last stripe of a net, and the cells at that end then draw
their current along the rail alone. A 0.44 um Metal1 rail has 0.31 ohm/um.
In run 15 the VDD rails at the spine's east edge ran 66 um past the last
VDD stripe and the west edge 94 um. The pin registers and their drivers
there drew about 0.5 mA a row at the workload, and the rail added 10 mV to
the mesh's 10 mV (2.14% at 1.25 times peak). The rule is therefore a
stripe of each net within 25 um of every row end, which keeps that part
under 4 mV at 1.25 times peak. The straps are 4 um wide on TopMetal1, so
their via stacks hold nine Via1 cuts at each rail (1.8 mA at half the
LEF's limit, against about 0.6 mA that a row end draws at 1.25 times
peak), and they stand at least 6 um from any other stripe, the least at
which the grid generator keeps them. The power grid script places them from
the rows and fails if a row end is left without them.

The limits are set at 1.25 times the peak workload's power and current.
The drop scales with the current. A drop of 2% at 1.25 times the power is
therefore 1.6% (2 / 1.25) at the workload's own power. The design is flat,
and this level takes the whole drop. For current, a wire or via that
carries at most half the LEF's DC limit at 1.25 times the peak current
carries at most 0.4 times that limit at the workload's own current.

=====================  ===========================  ===================
Layer                  LEF DC limit (average)       At the workload
=====================  ===========================  ===================
Metal1                 1 mA/um                      0.4 mA/um
Metal2 to Metal5       2 mA/um                      0.8 mA/um
TopMetal1              15 mA/um                     6.0 mA/um
TopMetal2              16 mA/um                     6.4 mA/um
Via1 to Via4           0.4 mA per cut               0.16 mA per cut
TopVia1                1.4 mA per cut               0.56 mA per cut
TopVia2                10 mA per cut                4.0 mA per cut
=====================  ===========================  ===================

The sign-off IR analysis reports the drop. It does not judge current. Our
own check runs the layout tool's power-grid analysis with the supply pads as
sources and holds every segment and via to the right-hand column.

Test
----

Full scan has eight chains. Each chain starts at a receive pad register and
ends at a transmit pad register, and takes an equal share of the flip-flops
of each clock.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Chain
     - Scan in
     - Scan out
   * - 0 to 3
     - ``host_rx_data[0]`` to ``host_rx_data[3]``
     - ``host_tx_data[0]`` to ``host_tx_data[3]``
   * - 4 to 7
     - ``drive_rx_data[0]`` to ``drive_rx_data[3]``
     - ``drive_tx_data[0]`` to ``drive_tx_data[3]``

``test_mode`` and ``scan_en`` are the only test pins. Shift runs at 20 MHz
on ``clk`` and ``lclk``, which the tester drives in phase. In test mode the
reset synchronizers pass ``rst_n`` through and the SPI domain takes ``clk``
through ``u_spi_clk_mux``. Every flip-flop then shifts on one of the two
clocks.

* Where a chain passes from one clock to the other, a lockup latch
  (``sg13g2_dllrq_1``, reset tied inactive) holds the last bit for half a
  cycle.
* Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, with the test
  enable on ``scan_en`` to let the flip-flops behind a gate shift. The bank
  gates feed only a macro, which is in no chain, and tie their test enable
  low.
* No chain ends on the first stage of a synchronizer.

MBIST runs a March test with two data backgrounds over all 14 macros at
115 MHz. Firmware starts it and reads the result over SPI, with a pass or
fail bit for each macro. It must pass in final-netlist simulation and flag
a fault forced into one bank.

Sizing
------

``LOCK_ENTRIES`` (24 to 48) is the sizing parameter, because the entry
count moves the area most and sets how many rows can update at once. It is
set to 24, the floor of its range, because every setting leaves the design
far above the requirements' estimate of about 32,000 instances.

That estimate is corrected to the measured size of the frozen RTL. Its
layout (run 07) holds 103,558 instances, not counting fill, pad ring and
macros, from 76,393 synthesized cells. Scan, the clock and reset trees and
repair add the rest. The plan is therefore 103,558 placed instances, and the
size check holds the finished layout within 10% of it. The locked sign-off
bound of 64,000 synthesized cells stays as the ceiling. Nothing was cut
from the function to reach either figure, and nothing was added.

The cells by unit below come from the synthesis of the RTL at the second
freeze (280d786, run 15), each cell counted with the unit of the first register whose input
cone holds it.

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - Unit
     - Cells
     - Registers
     - What holds them
   * - Dispatcher
     - 42,972
     - 4,535
     - Row descriptors of the 24 lock entries, the state of 60 member tags
       and the per-sector plans, all in flip-flops with their read muxes
   * - Stripe buffer
     - 14,792
     - 2,751
     - The 64-bit crossbar between the requesters and 12 banks, the
       wrappers' registers and the XOR return stage
   * - Drive port
     - 5,002
     - 1,594
     - FIFO rows, FIS parser and builder, gearboxes
   * - Host port
     - 4,690
     - 1,594
     - As the drive port
   * - Completion unit
     - 3,193
     - 557
     - Tag table, data phase order and Set Device Bits
   * - Lock table
     - 3,105
     - 1,055
     - 24 entries with their row compare
   * - XOR engine
     - 2,826
     - 675
     - Job queue, credits and skid buffer
   * - SPI and register file
     - 1,042
     - 345
     -
   * - Mapper
     - 970
     - 143
     -
   * - MBIST and the rest
     - 294
     - 57
     -
   * - Total
     - 78,886
     - 13,306
     -

The dispatcher and the stripe buffer hold three quarters of the cells. Their
state was planned as a few context words and a narrow crossbar, and it came
out as full row descriptors, member-tag state and a 64-bit crossbar in
flops and muxes. Moving that state into memory is an architecture change
that the corrected plan does not assume.

Revision B
----------

Revision B (release 2.0) is release 1.1 with less logic. The function, the
register interface, ports, pads and pad order, clocks, modes, resets, the 14
macros, ``LOCK_ENTRIES`` at 24, lock lookup and insert in one ``clk``
cycle and the bound of 8 cycles from bank read to XOR result written back
stay exactly as the sections above give them. What changes is how the
dispatcher and the stripe buffer hold and compute their state, and the die
shrinks with the logic, at 52% utilization.

Where the area is
~~~~~~~~~~~~~~~~~

We measured release 1.1's synthesis with ``make area``. The first commit
of revision B, which holds release 1.1's RTL and synthesis script,
synthesizes to the same netlist byte for byte as release 1.1 (78,871
standard cells without macros and pads). Each register counts with its own group, and each gate is
charged to the registers whose input cone holds it, split evenly where
several share it. That is the computing logic. The same gates are also
charged to the registers that feed them, in proportion to their widths, so
an array's read multiplexers count with the array. That is the reading
logic, and its column overlaps the computing logic.

.. list-table::
   :header-rows: 1
   :widths: 44 11 11 11 11 12

   * - Part
     - Cells
     - Registers
     - Computing logic
     - Reading logic
     - Area (um2)
   * - Dispatcher
     - 43,217
     - 4,536
     - 38,681
     - 37,570
     - 564,572
   * - Stripe buffer
     - 14,152
     - 2,763
     - 11,389
     - 6,410
     - 245,081
   * - Drive port
     - 5,070
     - 1,682
     - 3,388
     - 4,716
     - 111,887
   * - Host port
     - 4,604
     - 1,682
     - 2,922
     - 5,216
     - 107,847
   * - Lock table
     - 3,136
     - 1,079
     - 2,058
     - 3,086
     - 75,096
   * - XOR engine
     - 3,172
     - 675
     - 2,497
     - 3,468
     - 54,794
   * - Completion unit
     - 3,223
     - 558
     - 2,665
     - 1,986
     - 51,243
   * - SPI and register file
     - 1,105
     - 350
     - 755
     - 1,640
     - 23,902
   * - Mapper
     - 945
     - 142
     - 803
     - 882
     - 14,200
   * - MBIST
     - 240
     - 53
     - 187
     - 358
     - 4,228
   * - Resets, pads and the rest
     - 5
     - 5
     - 0
     - 14
     - 246
   * - Total
     - 78,869
     - 13,525
     - 65,345
     - 65,346
     - 1,253,096


The dispatcher holds 55% of the cells and 45% of the area, the stripe
buffer another 18% of the cells. Within the dispatcher:

.. list-table::
   :header-rows: 1
   :widths: 44 11 11 11 11 12

   * - Part
     - Cells
     - Registers
     - Computing logic
     - Reading logic
     - Area (um2)
   * - Member-tag states, 60 x 4 bits, and their next-state logic
     - 8,392
     - 240
     - 8,152
     - 8,829
     - 84,039
   * - Member-tag owners, 60 entry indexes, and their reads
     - 1,261
     - 360
     - 901
     - 2,886
     - 24,921
   * - Member-tag ages and the timeout tick
     - 1,845
     - 210
     - 1,635
     - 1,679
     - 24,510
   * - Member-tag flags (write list, reissued, data bad, beyond)
     - 1,986
     - 212
     - 1,774
     - 1,220
     - 25,830
   * - Row descriptors of 24 entries (row, tag, parity, first, count, flags)
     - 4,615
     - 1,296
     - 3,319
     - 4,157
     - 91,676
   * - Per-entry operation state (stage, around, avoid, failed, sequence, flags)
     - 3,915
     - 624
     - 3,291
     - 3,078
     - 58,730
   * - Counts summed over every tag or entry each cycle
     - 2,931
     - 166
     - 2,765
     - 721
     - 33,620
   * - Sequence ring of 32 entries
     - 892
     - 210
     - 682
     - 2,494
     - 16,093
   * - Row plan and slot fill, per sector offset
     - 3,583
     - 225
     - 3,358
     - 3,844
     - 40,564
   * - Row sequencer
     - 2,934
     - 147
     - 2,787
     - 2,245
     - 32,157
   * - Transmit pick and command build
     - 3,029
     - 143
     - 2,886
     - 1,050
     - 32,870
   * - Receive side
     - 1,622
     - 179
     - 1,443
     - 1,315
     - 21,512
   * - Host data phases
     - 2,039
     - 149
     - 1,890
     - 1,267
     - 25,148
   * - XOR jobs
     - 1,803
     - 76
     - 1,727
     - 779
     - 19,568
   * - Ends, aborts and releases
     - 1,075
     - 35
     - 1,040
     - 634
     - 11,073
   * - Member-command context port
     - 318
     - 172
     - 146
     - 529
     - 9,846
   * - Link slot stages
     - 374
     - 32
     - 342
     - 34
     - 4,681
   * - Other control
     - 603
     - 60
     - 543
     - 810
     - 7,732
   * - Total
     - 43,217
     - 4,536
     - 38,681
     - 37,570
     - 564,572


* The member-tag states hold only 240 flip-flops, but each of the 60 tags
  carries about 136 gates of next-state logic. Every tag compares its own
  index with the tags of the cycle's events (the sequencer's take, the
  frame on the transmit lane, a firmware abort) and chooses among seven
  ends in order of precedence, each with its own conditions.
* The row descriptors duplicate the row that the lock table already holds
  (24 x 32 bits), beside the tag, parity member, first sector and count
  of each entry.
* Four counts are sums recomputed every cycle over all 60 tags or 24
  entries (``op_cmds``, ``sum_slots``, ``sum_column`` and the member
  busy counts). They change only on a few events a cycle.
* The row plan holds per-sector-offset masks of a whole row, and the
  sequencer, the transmit pick and the host data phase each read the
  descriptors and the tag arrays through their own 24-way or 60-way
  multiplexers.

In the stripe buffer:

.. list-table::
   :header-rows: 1
   :widths: 44 11 11 11 11 12

   * - Part
     - Cells
     - Registers
     - Computing logic
     - Reading logic
     - Area (um2)
   * - Bank write data at the pins, 12 x 64, with its crossbar muxes
     - 4,397
     - 768
     - 3,629
     - 0
     - 71,100
   * - Bank read registers, 12 x 64, and the return muxes that read them
     - 768
     - 768
     - 0
     - 3,925
     - 37,623
   * - Return stages to the link and SPI readers
     - 3,042
     - 240
     - 2,802
     - 865
     - 39,971
   * - XOR street and spine stages
     - 2,182
     - 504
     - 1,678
     - 759
     - 42,392
   * - Bank address and controls at the pins
     - 1,730
     - 156
     - 1,574
     - 4
     - 21,741
   * - BIST compare in each wrapper
     - 1,053
     - 228
     - 825
     - 105
     - 19,549
   * - Slot allocator
     - 978
     - 98
     - 880
     - 731
     - 12,655
   * - Other control
     - 1
     - 1
     - 0
     - 20
     - 49
   * - Total
     - 14,152
     - 2,763
     - 11,389
     - 6,410
     - 245,081


The bank pin registers and the street and spine stages are fixed by the
SRAM read cycle and the XOR pipeline (sections SRAM read cycle and XOR
pipeline). The crossbar's write-data multiplexers, the return stages and
their multiplexers are where the buffer can lose cells.

We therefore rebuild the dispatcher first, in the order of this table:
the tag state machine, the row descriptors, the summed counts, the
per-entry operation state and the plan, then the stripe buffer's crossbar
and return path. The other units stay as they are unless a measurement after
these steps names them. The cells by unit after the rebuild are given in
section Cells by unit of revision B.

Dispatcher
~~~~~~~~~~

Revision B keeps the dispatcher's behaviour at its ports cycle for cycle as
in release 1.1, so the design bench checks every change as it stands and no
new hazard reaches the lock table, the ports or the completion unit. The
changes remove stored copies and per-tag logic:

* The row of an operation is read from the lock table, which already holds
  it for its compare. The 24 row copies of 32 bits leave the dispatcher.
* Registers that always load together take a clock gated by their load
  condition, like the lock table's row keys, because a flip-flop with a
  load enable needs a multiplexer of a third of its area and one gate serves
  the whole group. The gates take ``scan_en`` as their test enable. Every
  group holds more than ten flip-flops, so that the router builds a
  tree for each gated clock:

  .. list-table::
     :header-rows: 1
     :widths: 40 12 48

     * - Group
       - Bits
       - Loads when
     * - Descriptor of each lock entry (24 gates)
       - 22
       - The entry is inserted
     * - Admission record of each lock entry (24 gates): the plan's
         around and failed members, rebuild, parity job and skipped phase
       - 11
       - The sequencer admits the operation or ends it with ERR in
         ``Q_CHECK``
     * - Planner inputs
       - 26
       - ``X_LOAD``, ``Q_LOAD`` or ``Q_PLAN``
     * - Masks of the list being filled
       - 31
       - A needed list starts in ``Q_LIST``
     * - Last old list
       - 56
       - An old list is stored
     * - Command FIS fields and last frame
       - 55
       - The context word of a still sent tag comes back
     * - Write data slot list
       - 59
       - The same, for a Data FIS
     * - Received message
       - 35
       - The drive port hands over a message
     * - Read data slot list
       - 59
       - The context word of a read comes back
     * - Host phase descriptor
       - 26
       - Every cycle in ``H_WAIT``
     * - Host phase slot list
       - 59
       - The context word of the phase comes back

* The order ring no longer keeps each entry's ring position. At the release
  the position is found by its entry, since an entry is live at one
  position at most.
* The command count of an operation adds the member commands started in a
  cycle from one bit per member. An operation holds at most one list per
  member and role, and a cycle starts either its reads or its writes. The
  sum over all 60 tags goes, and an assertion checks the rule every cycle.
* Every event that names one tag (the transmit pick, the end pick, the
  list taken or freed by the sequencer, a DMA Setup, read data, a frame's
  bad status and a firmware abort) is decoded once into a one-hot vector.
  The picks are searched as one-hot vectors, each member's tags side by
  side and then the members, and the binary tag index is encoded from the
  vector.
* Each tag transition has its own condition, and the conditions are ORed.
  The state excludes all but one of them. A pick, an end pick, a DMA Setup
  and a start name only a tag in the state that they leave, so they need
  no state decode. The four states of a command on the drive
  (``T_SENT``, ``T_DATA_DUE``, ``T_DATA_SENT``, ``T_ABORTED``) take the
  codes 0100 to 0111, which decode from the two upper bits, and the six
  ends 1000 to 1101, which need three because ``T_RESERVED`` (1110) and
  ``T_WAIT_RESET`` (1111) share their upper two bits.
* The admission check asks whether a member has none, one or two free
  tags, not how many. The slots that a plan needs are still summed per
  sector offset first. A sum over all 40 bits of each list kind in one
  cycle saved 26 flip-flops, but it made the path from the planner the
  dispatcher's longest (slack -2.0 ns by the synthesis estimate).
* The age of a command on the drive stops at 5, the only value that is
  read, and counts as a Johnson code (000, 001, 011, 111, 110, 100), which
  needs no adder.

Synthesis gives these figures, with release 1.1's script and settings
(``scripts/area/attribute.py``, logic counted by the register it computes,
clock gates counted with the registers):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Dispatcher
     - Release 1.1
     - Revision B
     - Change
   * - Cells
     - 43,217
     - 30,640
     - -12,577
   * - Registers and clock gates
     - 4,536
     - 3,710 (57 gates)
     - -826
   * - Area, mm2
     - 0.565
     - 0.425
     - -0.140
   * - Worst slack, ns (synthesis estimate)
     - -2.11
     - -1.78
     - +0.33

The largest savings are the member-tag transitions (8,400 to 5,000 cells
for the 240 state bits), the row copies (2,700 cells) and the load
multiplexers that the gated clocks replace (about 2,400 cells). The lock
table grows by its read port and loses the 32 row bits that it passed to
the dispatcher, and stays at about 3,100 cells.

Row read from the lock table
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The lock table has one read port: the dispatcher gives an entry
(``row_entry``) and reads that entry's row in the same cycle
(``row_key``). Only the transmit lane reads it, for the LBA of a command
FIS. The lane latches the operation of the picked tag while it waits for
the context word, so the row is read from a register and not through the
tag's owner:

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Cycle
     - Transmit lane
   * - Pick
     - The tag leaves ``T_NEED`` or ``T_DATA_DUE``, ``tx_tag`` is loaded
   * - Fetch
     - ``tx_entry`` takes the owner of ``tx_tag``, the context read is
       requested (one or more cycles until granted)
   * - Wait
     - Two cycles of the context read, ``row_entry`` is ``tx_entry``
   * - Wait, data back
     - If the tag is still sent, the LBA is loaded from ``row_key`` and the
       context word
   * - Send
     - The frame is offered to the drive port

The read adds no cycle, because it overlaps the context read. It needs no
stall or bypass either. The lane holds one frame, so no second pick can
replace ``tx_entry`` between a pick and its context word. The LBA is used
only when the tag is still in ``T_SENT`` or ``T_DATA_SENT`` in the cycle that
the context word comes back. A tag on the drive belongs to an operation that
has not ended, because an operation ends only after each of its member
commands has ended, so the entry latched at the fetch is still valid and its
key is not rewritten. A free entry's key is rewritten in every cycle in
which it is the next free entry, and a released entry's row is therefore
never read. The owner of a tag changes only when the sequencer takes it,
which needs a free tag.

The lock pipeline itself (lookup, insert, release and the wake of a waiter)
is unchanged, so its protocol model is unchanged too.

We checked every step with the locked design bench (all twelve runs,
both inner checkers bound), which ran the same 51,738 ``clk`` cycles and
the same workload window as release 1.1. Assertions in the dispatcher
check the rules that the changes rely on: at most one start per member in
a cycle, at most one transition of a tag in a cycle, one-hot picks, a pick
only of a tag in ``T_NEED`` or ``T_DATA_DUE`` as the pick kind says, an end
pick only of an ended tag, and a list taken only into a tag that is not
owned. They held in every run, and each failed in the dispatcher unit
bench on a copy of the RTL with one matching fault put in.

The dispatcher and lock table unit benches need the new ports
(``row_entry``, ``row_key``, ``scan_en``) in their port lists. With those
added in a local copy, ``dispatcher_tb`` passed seeds 1 to 5 and
``lock_table_tb`` seed 1. The protocol models are unchanged.
``lock_pipeline`` and ``stripe_lock_tight`` passed, and ``stripe_lock``
timed out at 300 s on four threads, which is no pass.

Per-event next state
^^^^^^^^^^^^^^^^^^^^

Every member tag and every lock entry computes its own next state from the
events of the cycle. We examined the other form, in which the next state of
an event is computed once from the value of the tag or entry that it names,
read through one multiplexer in the same cycle, and each tag or entry keeps
only a write select decoded from the event's index. We built prototypes of
it before changing the RTL. None of them saves area, and the dispatcher
stays as the subsections above describe it.

The present figures come from ``make area``. For each prototype we
synthesized the whole chip with release 1.1's script and settings and read
the same tables. Synthesis of the unchanged RTL repeats its netlist byte
for byte, so each difference below is caused by its prototype. It is not
confined to the prototype's own logic, because a changed dispatcher also
changes how synthesis builds the logic that did not change. The tag states'
slack was +0.46 ns with the entry stage prototype, and the units outside the
dispatcher moved by up to 213 cells between the runs, so a difference of 56
cells is within that spread. Every prototype passed the dispatcher unit
bench (seed 1, 407,538 checks). Slacks are the synthesis estimate with
ideal clocks, for the dispatcher synthesized alone, at the registers that
the read feeds.

.. list-table::
   :header-rows: 1
   :widths: 22 9 9 10 14 18 18

   * - Structure
     - Cells
     - Registers
     - Area (um2)
     - Saving measured
     - Path the change lengthens
     - Decision
   * - Member-tag state transitions
     - 5,130
     - 240
     - 55,868
     - None, the dispatcher grows by 415 cells
     - From the tag states through a 60-way read into every tag state,
       slack +0.15 ns becomes -0.22 ns
     - Kept, most transitions name many tags
   * - Member-tag ages and the timeout tick
     - 1,407
     - 210
     - 20,378
     - 56 cells by ``make area``, with 744 um2 more area, and 140 cells
       more for the dispatcher alone
     - None, slack +0.19 ns
     - Kept, no saving
   * - Member-tag flags
     - 1,652
     - 212
     - 23,353
     - Not built
     - None
     - Kept, already written through one-hot selects
   * - Per-entry operation state
     - 2,494
     - 504
     - 41,726
     - None, the dispatcher grows by 319 cells and 8 registers
     - From the entry indexes through 24-way reads into every entry's
       stage, slack +2.68 ns becomes +2.21 ns
     - Kept, three entries can move in one cycle
   * - Row plan and slot fill, per sector offset
     - 2,863
     - 225
     - 34,815
     - Not built
     - None
     - Kept, every offset is needed in the same cycle
   * - Command counts and member busy counts
     - 2,327
     - 166
     - 28,489
     - Not built
     - None
     - Kept, the command counts already share two adders
   * - Member-tag owners
     - 1,266
     - 360
     - 25,047
     - Not built
     - None
     - Kept, written by the take alone

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Dispatcher (make area)
     - Cells
     - Registers
     - Area (um2)
     - Chip cells
   * - As built
     - 30,572
     - 3,710
     - 423,481
     - 61,414
   * - Tag state transitions per event
     - 30,987
     - 3,710
     - 427,263
     - 61,852
   * - Tag ages as send stamps
     - 30,516
     - 3,713
     - 424,225
     - 61,571
   * - Entry stage transitions per event
     - 30,891
     - 3,718
     - 426,874
     - 61,836

The row "As built" is ``make area`` on the synthesis of run 20's RTL,
which the prototypes start from. The Dispatcher table above (30,640 cells)
was read from the RTL before two unused free-tag flags were dropped, and
the table in section Cells by unit of revision B (30,620 cells) from run
19's RTL. Both were read by ``make area`` as well.

A 4-bit read of one tag out of 60 costs 231 cells on its own, and of one
entry out of 24 costs 92. The form pays only where a tag or entry now holds
more logic than that for one event.

**Member-tag states.** The events of a cycle are of two kinds:

* Events that name one tag: the sequencer's take or release of a list, the
  pick of a command or a Data FIS, the retry of a command frame with bad
  status, a write DMA Setup, the end pick and a firmware abort.
* Events that name many tags: a Set Device Bits names up to 12 tags of its
  member by mask, a start of reads or writes moves up to one tag of each
  member, a drive port reset ends every command on the drive, a member
  failure or a member reset acts on all 12 tags of the member, and one
  timeout tick can bring several tags to an age of 5.

The second kind cannot be written through one select, and it holds most of
the logic. Synthesized alone, the dispatcher has 28,648 cells. Without the
ends, skips and returns of the second kind it lost 2,114 cells. Without the
take, release, picks, retry, DMA Setup and end pick it lost 1,520, and at
most 243 for any one of them (the end pick). Those events are already in
the per-event form. Each is decoded once into a one-hot vector, its next
state is a constant or a value computed once (``end_next``,
``take_state``), and a tag adds only the conditions that it alone knows.

The prototype moved those conditions of the take, the release, the retry,
the DMA Setup and the Data FIS pick to one read per event. The take and the
release check the state they leave. The retry, the DMA Setup and the Data
FIS pick give way to an end of the command in the same cycle, as in release
1.1 (a Data FIS pick of a tag that a Set Device Bits ends, say), and a DMA
Setup also gives way to a retry of the same tag. The prototype therefore
read each named tag's end condition as well as its state. The reads lie in
front of the pick loop, which already sets the dispatcher's longest path.

**Member-tag ages.** The age counts timeout ticks, an event of every tag.
The prototype kept one 3-bit count of ticks and stored it in a tag at each
of the three events that clear the tag's age in the RTL: the pick of its
command FIS, the port's acceptance of the command frame (``tx_accept``) and
the take. A tag then holds a write select and a compare instead of a
counter. This is exact, because a tag leaves the states that count within
two cycles of reaching an age of 5, long before the next tick, and returns
to them only through one of those events. The compare costs what the
counter did, and the 180 flip-flops stay. Synthesized alone, the dispatcher
grows from 28,648 to 28,788 cells with the prototype, and its worst slack
by the synthesis estimate goes from -0.32 ns (TNS -1.99 ns) to +0.13 ns
(TNS 0). In the chip's synthesis ``make area`` gives 56 cells fewer. Neither
figure is a saving beyond the spread, so the counters stay.

**Member-tag flags.** The write list, reissued and data bad flags are set
and cleared by the take, the end pick, bad status on a frame and a bad
read, each through a one-hot select with a value computed once. A start of
writes clears the last two on several tags at once. No read would replace
logic in the tags.

**Per-entry operation state.** An entry's stage also moves with no event
naming it. An entry in ``ST_READ`` or ``ST_WRITE`` moves on when its command
count is zero, and one in ``ST_PHASE`` when its phase is marked done. These
conditions follow from three events of the cycle before (a member command's
end counted against its operation, a start or stage change by the
sequencer, and the host phase's mark), which can name three different
entries. The prototype read each of the three entries and wrote through
three selects per entry. Where two of them name one entry they compute the
same stage from the same values. The added reads outweigh the per-entry
logic that they replace.

**Row plan.** The admission summary counts the slots of every member and
offset in the cycle after the plan, so all offsets are computed together
and no event names one of them.

**Counts and owners.** At most two events a cycle change a command count,
and they already share two adders. The member busy counts change on many
tags at once at a drive port reset. A tag's owner is written only by the
take, with ``seq_entry`` through the take's select.

Stripe buffer and XOR engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Revision B keeps the stripe buffer's and the XOR engine's behaviour at
their ports cycle for cycle. The crossbar's requesters, priorities and
combinational grant, read data four cycles after the grant, the combined
XOR word five cycles after it, the credits and the skid buffer all stay as
the sections Stripe buffer and crossbar, XOR pipeline and Skid buffer give
them. Every bank wrapper keeps its address, control and read registers at
the pins and its BIST compare, and the write data register has moved
ahead of the crossbar (section Registers at the bank pins). We
remove registers and multiplexers that no timing path needs, and we give
the wide multiplexers selects that come from registers.

**Row registers.** West street ``r`` (banks ``2r`` and ``2r+1``) and east
street ``r+3`` (banks ``2r+6`` and ``2r+7``) open onto the spine at the same
height, across its width. The selected words of these four banks are
combined into one register in the spine between the two street mouths
(``row_xor_q``), so three 64-bit row registers replace the six street
registers. A path into a row register crosses one street and at most half
the spine's width (about 150 um). It reaches at most about 940 um from the
farthest read register, against 784 um into a street register, and it has
two levels of XOR instead of one. No path runs along the spine and a street
in one cycle, and 192 wires instead of 384 run along the spine to
``xor_data_q``. The read data wires cross the street mouths as before,
because the link returns read every bank. The pipeline keeps its edges.

.. list-table::
   :header-rows: 1
   :widths: 10 50 40

   * - Edge
     - Stage
     - Place
   * - 0
     - Address and controls registered at the macro pins
     - Bank wrapper, street
   * - 1
     - SRAM read
     - Macro
   * - 2
     - ``A_DOUT`` registered at the pins
     - Bank wrapper, street
   * - 3
     - Bank select and XOR of the row's four banks into ``row_xor_q``
     - Spine, between the row's two street mouths
   * - 4
     - XOR of the three row words into ``xor_data_q``
     - Spine
   * - 5
     - Skid buffer entry, write request to the crossbar
     - Spine
   * - 6
     - Write data registered in ``write_data_q`` ahead of the crossbar,
       address and controls registered at the target bank's pins
     - Stripe buffer and bank wrapper, street
   * - 7
     - SRAM write
     - Macro

**Link read return.** Each reader (host port, drive port, SPI) decodes the
bank of its read one stage ahead into a one-hot register (``select_q``, 12
bits, in place of the last 4-bit stage of ``stage_bank_q``). The 12-way
return multiplexer into the response register is then a plain AND-OR whose
selects are flip-flops, and synthesis no longer builds it around a decoder.
A response word is still zero in a cycle without a read.

**Write data select.** The macro ignores ``A_DIN`` on a read, so a bank's
data pins need the right word only when a writer wins the bank. The select
therefore looks at the four writers alone, in their order of priority (host
write, drive write, SPI, XOR write), and no longer at the readers between
them. When a reader wins a bank that a lower writer also asks for,
``A_DIN`` takes that writer's word, and the macro does not use it. With no
writer at the bank it still takes zero.

**Skid buffer and job queue.** The seven skid entries and the two job queue
entries of the XOR engine are loaded through clock gates of their own
(``clock_gate``), as the rows of the port FIFOs are, and lose their hold
multiplexers. A skid entry is enabled by the registered response valid and
the tail pointer, and a queue entry by the job handshake, so no grant of the
same cycle reaches a gate. The gates take ``scan_en`` as their test enable,
which the XOR engine now has as a port.

Synthesis of the whole chip, with release 1.1's script and the other units
unchanged, gives the following. Units that were not changed move by up to
a few hundred cells from one synthesis to the next, so a single figure is
good to about 1%.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Cells, 1.1
     - Cells, B
     - Registers, 1.1
     - Registers, B
     - um2, 1.1
     - um2, B
   * - Stripe buffer
     - 14,152
     - 12,886
     - 2,763
     - 2,595
     - 245,081
     - 228,397
   * - XOR engine
     - 3,172
     - 1,869
     - 675
     - 684
     - 54,794
     - 43,826

Cells include registers and the XOR engine's nine clock gates, which are
also counted among its registers. In the layout every register becomes a
scan flip-flop, so the 168 registers that the stripe buffer loses weigh
about 30% more there than at synthesis.

Registers at the bank pins
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank wrapper registers 64 bits of write data and 64 bits of read data
at its macro's pins, 1,536 registers in the twelve banks. The crossbar has
four writers (host write, drive write, SPI, XOR write) and four readers (host
read, drive read, SPI, the XOR rows), so either stage would need only 256
registers on the far side of the crossbar. We measured both stages on run
20's layout and moved the write data stage. The read stage stays at the
pins because the SRAM read cycle leaves no room for the crossbar's wires.

**Write data ahead of the crossbar.** The stripe buffer registers the word
of each writer (``write_data_q``, 4 x 64) and, for each bank, the one-hot
select of the first writer that targets it (``write_select_q``, 12 x 4).
The select is computed as before, so a reader that wins a bank still leaves
the word of the first writer behind it on ``A_DIN``. The selected word
goes through an AND-OR to the macro's data pins without a register in the
wrapper. Every ``A_DIN`` pin sees the same value on the same edge as with a
register at the pins, including zero after reset and when no writer targets
the bank. Address, controls, read data and the BIST compare keep their
registers in the wrapper.

The pipeline below counts ``clk`` edges after the request cycle, in which
the grant is given (the XOR source reads together):

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Link or SPI access
     - XOR word
   * - 1
     - Address and controls registered at the pins, a write's word in
       ``write_data_q`` and the bank's select in ``write_select_q``
     - Address and controls registered at the pins
   * - 2
     - SRAM read, or SRAM write of the selected word (macro clock about
       0.8 ns early)
     - SRAM read
   * - 3
     - ``A_DOUT`` registered at the pins (``rdata``)
     - ``A_DOUT`` registered at the pins
   * - 4
     - Response register of the reader, valid at the port
     - Bank select and XOR of the row's four banks into ``row_xor_q``
   * - 5
     -
     - XOR of the three row words into ``xor_data_q``, valid at the engine
   * - 6
     -
     - Skid buffer entry, write request and grant
   * - 7
     -
     - Word in ``write_data_q``, address and controls at the target bank's
       pins
   * - 8
     -
     - SRAM write

The cycle counts that the move must keep are all unchanged: read data four
cycles after the grant (``BUF_RD_LATENCY``, three cycles after ``req`` at a
wrapper), the combined XOR word five cycles after the grant, and eight
cycles from the read grant to the SRAM write.

**Paths on run 20.** Worst setup slack at the slow corner, read from the
placement (ideal clocks, estimated wires) and from the layout after the
clock tree (propagated clocks, with the macro clocks early):

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Path
     - Placement (ns)
     - After the tree (ns)
   * - ``A_DOUT`` to the bank read register
     - 1.28
     - 1.52
   * - Bank read register to the host read response
     - 3.31
     - 2.76
   * - Bank read register to the drive read response
     - 2.92
     - 3.02
   * - Bank read register to the SPI read response
     - 3.79
     - 3.19
   * - Bank read register to ``row_xor_q``
     - 3.65
     - 2.95
   * - Host port to the bank write data register
     - 1.81
     - 1.67
   * - Drive port to the bank write data register
     - 1.89
     - 1.88
   * - SPI to the bank write data register
     - 1.80
     - 1.70
   * - XOR engine to the bank write data register
     - 1.91
     - 1.74
   * - Write data register to ``A_DIN``
     - 8.31
     - 7.08
   * - Address register to ``A_ADDR``
     - 8.09
     - 7.15
   * - Control registers to ``A_MEN``, ``A_WEN`` and ``A_REN``
     - 7.30
     - 6.44

The SRAM Liberty gives ``A_DIN`` a negative setup (-0.4 to -1.1 ns at the
slow corner), which explains the large slack at the data pins. The -0.674 ns
that the placement reports at ``A_DIN`` is hold under ideal clocks at the
slow corner. The early macro clock clears it, and after the tree the worst
hold at ``A_DIN`` is +0.05 ns at the fast corner.

**Estimate.** Where a register between two paths is removed, the joined
path's slack is the sum of the two slacks less 8.434 ns (the period less
uncertainty), plus the removed register's clock to output and setup (0.30
and 0.33 ns for a read register, 0.30 and 0.35 ns for a write data
register). We paired the two paths bank by bank:

* Write data: +2.46 ns at placement (bank 11) and +1.01 ns after the tree
  (bank 10). This overstates the new path, which no longer holds the
  request decode and the arbitration. These now end at ``write_select_q``,
  and only the four-way AND-OR and the wire to the bank follow the new
  registers. On today's worst path that part takes about 1.7 ns.
* Read data: -3.60 ns at placement (bank 2 to the drive read response) and
  -3.51 ns after the tree (bank 10 to the host read response). The return
  wires have slack today and are buffered loosely, so we also took the
  fastest long paths of the placement, 1.45 ns per mm with their logic. The
  twelve pins of one bit span 1,084 um across the bank block and 1,253 um
  up it, so one register lies at least 1,170 um from the farthest of them,
  which takes about 1.7 ns. ``A_DOUT`` also slows by up to 0.15 ns at the
  load limit of its Liberty (0.064 pF). After the read (6.81 ns) that
  leaves about -0.6 ns at placement and -0.3 to +0.1 ns after the tree,
  against +0.10 ns needed at sign-off after routing. On run 20 routing
  took another 2.2 ns from the host read return (2.76 ns after the tree,
  0.58 ns routed).

.. list-table::
   :header-rows: 1
   :widths: 14 18 16 18 10 10 14

   * - Candidate
     - Now (cells, registers, um2)
     - Expected saving
     - Path lengthened
     - Slack now, placement (ns)
     - Estimate after, placement (ns)
     - Decision
   * - Write data register ahead of the crossbar
     - 4,055, 768, 69,244 (with the crossbar's write multiplexers)
     - 464 registers (768 less 256 words and 48 select bits), about 0.029
       mm2 as scan flip-flops
     - Requester through the crossbar to ``A_DIN``
     - 1.80 and 8.31
     - +2.46 (+1.01 after the tree)
     - Built, because the joined path keeps over 1 ns even in the
       pessimistic estimate
   * - Read registers at the readers
     - 768, 768, 37,624 (return multiplexers 3,489 cells of reading logic)
     - 512 registers (768 less 192 reader registers and a 64-bit stage
       after the spine XOR), about 0.033 mm2
     - ``A_DOUT`` through the return multiplexers to each reader and row
       register
     - 1.28 and 2.92
     - -3.60 (about -0.6 at best)
     - Not built, because the read leaves 1.28 ns at placement and the
       shortest return needs about 1.9 ns

Cells and area are those of ``make area`` on the synthesis of the RTL
before the move, and each register is counted at 63.5 um2 in the layout.

**Results.** We synthesized the moved stage with release 1.1's script and
ran the flow through routing and the router's ECO in a build of its own.
Run 20 stands for the RTL before the move (the same RTL and script). Routed
figures are read from the ECO stage with its extracted wires at the slow
corner (hold at the worse corner), before the final stage and sign-off.

The cell and register counts come from three sources, which count
differently:

* Synthesis's own report counts every instance of its netlist, the 14
  macros and 95 pads included (61,524 and 61,383 cells). Its register
  count holds flip-flops alone (12,184 and 11,720).
* ``make area`` reads the same netlists and leaves the macros and pads out
  (61,414 and 61,272 cells). It counts the 321 clock gates among the
  registers, which gives 12,505 and 12,041.
* Sign-off's size check reports a count of its own (``synth_cells``
  61,492 and 12,184 registers on run 20), which differs from the synthesis
  report of the same RTL. It was not run on the moved RTL.

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Run 20
     - Moved
   * - Synthesized cells, chip (synthesis report)
     - 61,524
     - 61,383
   * - Flip-flops, chip (synthesis report)
     - 12,184
     - 11,720
   * - Cells, chip (``make area``)
     - 61,414
     - 61,272
   * - Registers and clock gates, chip (``make area``)
     - 12,505
     - 12,041
   * - Stripe buffer (``make area``, cells, registers, um2)
     - 12,454, 2,595, 225,142
     - 12,025, 2,131, 200,335
   * - Standard cells placed (mm2)
     - 1.359
     - 1.331
   * - Standard cells after the tree (mm2)
     - 1.442
     - 1.397
   * - Standard cells after the ECO (mm2)
     - 1.492
     - 1.439
   * - Global route wire length (m)
     - 10.22
     - 10.46
   * - Gcells over capacity after global routing
     - 8,327
     - 10,908
   * - Worst setup into ``A_DIN``, placement (ns)
     - 8.31
     - 3.23
   * - Worst setup into ``A_DIN``, after the tree (ns)
     - 7.08
     - 2.72
   * - Worst setup into ``A_DIN``, routed (ns)
     - 6.46
     - 0.48
   * - Worst hold at ``A_DIN`` after the tree, fast corner (ns)
     - 0.05
     - 0.18
   * - Worst hold at ``A_DIN``, routed (ns)
     - 0.019
     - 0.064
   * - Worst ``clk`` setup of the chip, placement (ns)
     - 0.674
     - 0.393
   * - Worst ``clk`` setup of the chip, after the tree (ns)
     - 1.357
     - 0.966
   * - Worst ``clk`` setup of the chip, routed (ns)
     - 0.263
     - 0.092
   * - Worst ``lclk`` setup, placement (ns)
     - 1.368
     - 1.055
   * - Worst ``lclk`` setup, after the tree (ns)
     - -0.033 (20 endpoints)
     - -0.226 (2 endpoints)
   * - Worst ``lclk`` setup, routed (ns)
     - -0.114 (17 endpoints)
     - 0.111
   * - Sign-off setup slack, all modes and corners (ns)
     - -0.123
     - 0.135
   * - Sign-off hold slack, all modes and corners (ns)
     - -0.146
     - 0.030

* The worst new path runs from ``write_select_q[42]`` to bank 10's
  ``A_DIN[36]`` (2.72 ns after the tree). The worst from a word register
  runs 2,768 um from ``write_data_q[62]`` to bank 6 (2.76 ns). Paths into
  the new registers keep 4.16 ns (select) and 5.91 ns (word) after the
  tree. The routed worst runs from ``write_data_q[233]`` to bank 11's
  ``A_DIN[41]``, and its register and first inverters (one-drive cells)
  each drive 0.1 to 0.3 pF of routed wire. The ECO left them so because
  the path meets.
* The chip's worst ``clk`` paths lie in the dispatcher in both builds
  (``used_banks`` at placement, ``seq_row`` after the tree,
  ``tag_state[42][2]`` routed). The stripe buffer's own worst after the
  tree is 1.26 ns (``u_allocator``), against 1.46 ns on run 20.
* Sign-off's slack and electrical checks pass every item on this layout.
  They still report a failure, because three rows of the pending list
  (link-port output setup, shift-mode hold and slew) now hold nothing that
  fails. Those three items differ from run 20 by the layout alone, since
  this change does not touch the ports or the scan path.
* Hold repair after the tree inserts 90 buffers against 481 on run 20,
  because a path through the select to the data pins is long enough to
  hold. After the tree the layout holds 1,989 cells fewer than run 20 (464
  registers, 495 clock buffers, 283 repair buffers and the rest in logic).
* The AND-OR in front of ``A_DIN`` takes 3,302 cells (29,813 um2). ``make
  area`` charges it to the stripe buffer, in one row with the word and
  select registers (3,636 cells, 304 registers, 44,949 um2). The same row
  on run 20 holds the pin registers and their crossbar (4,055 cells, 768
  registers, 69,244 um2).
* The ``lclk`` paths that miss after the tree run from the drive port's
  ``tx_data_q`` to its ``drive_tx_data`` outputs, which this change does not
  touch. Routed, ``lclk`` meets on this layout and misses on run 20's.
* The remaining goals are not met by this step alone. The layout after the
  ECO holds 0.052 mm2 less in standard cells than run 20's, of which the
  464 registers make 0.029 mm2 as scan flip-flops, against the goal of
  1.30 mm2.

**Open in the layout.** The following are recorded here and left to the
flow:

* Routing took 2.2 ns from the new paths into ``A_DIN``, which keep
  +0.48 ns routed. On run 20 routing took 1.3 ns from the requester paths
  into the old registers.
* After the ECO the flow's own timing leaves two paths under the 0.10 ns
  that sign-off needs: the dispatcher's ``tag_state[42][2]`` at +0.092 ns
  and the path from MBIST's ``mbist_en`` through the address select into
  bank 1's ``addr_q[0]`` at +0.093 ns (0.564 ns for the worst address
  register on run 20). Sign-off's timing of the final layout reads them
  at +0.136 and +0.135 ns. Neither path changed in the RTL.
* Gcells over capacity after global routing rose from 8,327 to 10,908. We
  have not shown how much of the address path's loss comes from the new
  wires and how much from the spread between layouts.
* The ``A_DIN`` pins run close to their slew limit of 0.60 ns. At
  placement bank 3's ``A_DIN[23]`` sits at the limit. After the tree the
  repair step warned that 13 ``A_DIN`` pins could go over the 0.357 ns it
  aims at, the worst at 0.537 ns (bank 9, ``A_DIN[55]``). At global routing
  before repair bank 4's ``A_DIN[62]`` reaches 0.66 ns. Repair cleared all
  of them, and the routed layout has no slew fault at ``A_DIN``.
* The frozen first full pass (run 21) left one slew over its limit on
  these paths: the input of a setup repair buffer (``rebuffer35041``) at
  the end of a net whose pins lie about 900 um apart, driven by a
  ``nand2_2`` on the way to bank 9's ``A_DIN[46]``, at 2.517 ns against
  the slow corner's 2.507 ns. The
  ECO's repairs price nets by their incremental global routes, which read
  that pin at 2.503 ns. The ECO's slew repair now aims a tenth under the
  limit, and run 22 has no slew over its limit in any mode or corner.

**Checks.** The new and the release RTL of the stripe buffer ran side by
side in one simulation. Every output of the unit and every pin of the
twelve macros (``A_DIN``, ``A_ADDR``, ``A_MEN``, ``A_WEN``, ``A_REN``) was
compared in every cycle from the first datapath reset, under the unit bench
(seeds 1 to 4) and the twelve runs of the design bench (1,394,045 cycles
and 71,908 bank writes), and no cycle differed. A copy whose XOR writer
takes the SPI word at the data pins differed in 3,078 cycles of the
degraded run, and the XOR latency checker, which now reads ``A_DIN`` at the
macro, failed on the same copy. The design bench keeps its figures
(``bench_cycles`` 51,738, 100 Mbps on the link), the fourteen runs of the
extra bench pass under both checkers, and the eleven unit benches pass.
The equivalence check proves the stitched netlist of this build equal to
the RTL. The bank wrapper has no data register any more, and its bench
gives the write word one cycle after ``req`` as the stripe buffer does.
The same bench fails 17 of its reads on a copy of the wrapper that keeps
the data register. Synthesis of the RTL without that register gives the
same netlist byte for byte (61,383 cells).

**Row stage.** The row register's worst path at placement starts at the
bank select register, not at the read data. Its stages at the slow corner
(run 20, with 5% derate), beside the worst path from the read data into the
same register (``row_xor_q[152]``, bank 11):

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Stage
     - Select path (ns)
     - Data path (ns)
   * - Clock to output (``xor_stage_bank_q[34]``, or ``rdata``)
     - 0.70
     - 0.69
   * - Fan-out to the row's 64 bit gates (seven buffers, or one)
     - 2.76
     - 0.97
   * - Bank select (NAND2)
     - 0.15
     - 0.47
   * - First XOR level (XNOR2)
     - 0.81
     - 0.81
   * - Second XOR level (XOR2)
     - 0.42
     - 0.42
   * - Repeater and wire to ``row_xor_q``
     - 0.87
     - 0.87
   * - Setup
     - 0.56
     - 0.56
   * - Sum
     - 6.27
     - 4.79
   * - Available (8.695 less 0.261 uncertainty)
     - 8.43
     - 8.43
   * - Slack at placement
     - 2.16
     - 3.645
   * - Slack after the tree
     - 2.00
     - 2.95
   * - Slack after routing, extracted wires
     - 0.91
     - 1.92

The timing report gives the data path 3.645 ns of slack at placement. Its
stages above are rounded to 0.01 ns, so they add up to 3.64 ns, and the
paths table above rounds the same report to 3.65 ns.

The select's fan-out takes 2.8 ns at placement, and the first XOR level
drives a long wire from a one-drive gate. After routing the worst select
path (``xor_stage_bank_q[28]`` to ``row_xor_q[157]``) keeps 0.91 ns, of
which the clock tree takes 0.76 ns as skew between the two registers. That
is above the 0.10 ns that sign-off needs, so we keep one select register
per bank. The move of the write data does not touch this stage.

Link ports
~~~~~~~~~~

Revision B keeps both link ports cycle for cycle at the pins and at their
ports into the core. The FIFO depths, the Gray pointers, the qualified
rows, the start toggle, the pad registers and the transmit output path
stay as the section Link ports gives them. Most of a port is storage that
its function needs: the receive and transmit FIFO rows (768 registers),
the two slot queues (224) and the header DWORDs (224), which the mailbox
writes whole. We therefore removed only registers that copy other
registers, and hold multiplexers that a clock gate can replace.

- **Pointers in Gray code only.** Each FIFO pointer was kept twice, in
  binary and in Gray code, and both loaded in the same cycles. Each side
  now keeps only its Gray register (``write_gray``, ``read_gray``, the
  registers that cross) and decodes the binary value for the row select
  and the free count. The rows hold the same words at the same
  addresses. The decode puts two XOR levels in front of the receive row
  multiplexer, whose paths kept more than 4 ns of slack in a timing run
  on the synthesized netlist.
- **Copies in the parsers.** ``slot_missing`` was set and cleared with
  ``drop_rest`` in every cycle. ``mbox_words`` was loaded with half the
  DWORD count, rounded up, whenever the count was kept for the mailbox,
  and the count holds still in ``R_MAILBOX``, so it is now decoded from
  ``dw_count``. ``header_odd`` equalled bit 0 of the firmware frame length
  in every cycle in which it was read, because that length holds while
  the firmware frame is in flight.
- **Clock gates.** The buffer write slot and word load in exactly the
  cycles in which the write data loads, so they now share its gate. The
  receive sector slot (``current_slot``) and the transmit read slot
  (``fetch_slot``) each get a gate of their own. ``fis_tx`` takes
  ``scan_en`` for it.

The completion unit gets the same treatment. Each host tag's row count
loads through its own clock gate, which opens on a store or on one row
event without the other, so the 160 count bits lose their hold terms
(``gen_rows[*].count_q`` in place of ``rows_open_q``). The unit takes
``scan_en`` from the core for these gates. In the transmit arbiter
``comp_done_good`` and ``phase_done_good`` were two registers with the
same input, and one is kept.

A removed register is replaced by a function of registers that are kept,
and that function equals the old register in every cycle in which the old
one was read. A gated register takes the same edges as before, as in the
FIFO rows. We checked this by running the old and new RTL side by side,
with every output of both ports and the completion unit compared in every
``clk`` and ``lclk`` cycle, under the link port bench (both roles, seeds 1
to 5), the completion unit bench (seeds 1 to 6) and the twelve runs of the
locked design bench. The unit benches showed no difference. In the design
bench the only difference was ``buf_write_data`` before a port's first
buffer write, a register without reset whose start value the simulator
picks. When the simulator starts with every bit at zero, the reset input
never falls, and the write slot behind its new gate keeps zero instead of
its reset value until the first write. The write valid is low throughout,
and a real reset acts on the level. The locked design bench passes all
twelve runs with the same figures as release 1.1 (``bench_cycles`` 51,738,
``link_mbps`` 100 by the lock's definition of that time, the share of
data-phase cycles kept).

Synthesis of the whole chip with release 1.1's script gives the following.
Registers include clock gates. Release 1.1's figures are those of the
section Where the area is, so the usual 1% of run-to-run movement applies.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Cells, 1.1
     - Cells, B
     - Registers, 1.1
     - Registers, B
     - um2, 1.1
     - um2, B
   * - Host port
     - 4,604
     - 4,494
     - 1,682
     - 1,665
     - 107,847
     - 106,299
   * - Drive port
     - 5,070
     - 4,910
     - 1,682
     - 1,665
     - 111,887
     - 109,844
   * - Completion unit
     - 3,223
     - 3,029
     - 558
     - 589
     - 51,243
     - 50,282

Each port loses 19 registers and gains 2 clock gates, and the completion
unit trades one register for 32 gates. The gains are small, about 1.5% of
each port and 2% of the completion unit, because the storage stays. The
crossings check of sign-off runs on the final layout and was not run on
this RTL. Its qualified rows now take their row select from the Gray
read pointer through the decode.

Link port depths
~~~~~~~~~~~~~~~~

We derived the depth of every buffer in a link port from what the lanes,
the clock crossing, the crossbar and the dispatcher's slot hand-off need.
Inside a frame a lane has no flow control in either direction (interface
specification, section Link lanes). The companions apply HOLD on the serial
side only, so the port can never hold the far side, and its receive FIFO
must absorb the longest stall of the parser.

The figures use ``lclk`` at 20 ns and ``clk`` at 8.696 ns. A lane moves one
16-bit word per ``lclk`` cycle, so a 64-bit row takes 80 ns (9.2 ``clk``
cycles) at the lane. A Gray pointer reaches ``clk`` in about 26 ns and
``lclk`` in 40 to 45 ns through its two synchronizer flip-flops. The Gray
pointers allow only depths that are a power of two, so the next smaller
depth is half the present one.

The areas below are each structure's registers and the logic that computes
them, measured as in section Where the area is on the synthesis of the RTL
before this change. Register counts include clock gates. A saving is given
for the layout, at 63.5 um2 for each flip-flop and 30.8 um2 for each clock
gate.

Receive FIFO
^^^^^^^^^^^^

A row that the lane pushes is visible to the parser about 26 ns later. With
``R`` rows and the parser stopped, the lane pushes ``R-2`` more rows behind
the waiting one, and it needs a freed row for the next push, ``80 (R-1)`` ns
after the waiting row. A freed row takes about 45 ns to show in ``lclk``. The
parser can therefore hold a row at the head for ``80 (R-1) - 71`` ns before
a word is lost.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Rows
     - Stall before a word is lost
     - In ``clk`` cycles
   * - 8
     - 489 ns
     - 56
   * - 4
     - 169 ns
     - 19

The longest stall that the port allows by design comes at the start of a
Data FIS. The parser first waits until its ``DATA_START`` message is taken.
The completion unit takes it at once, and the dispatcher as soon as its
message register is free, since it has already handed the slots of the
previous Data FIS. The parser then holds the first payload row at the head
for up to 32 cycles (``SLOT_WAIT``) for its slot before it drops the rest of
the FIS. Once the slot is there, the rows behind wait for the crossbar,
which grants a link requester within three cycles (section Stripe buffer
and crossbar). Four rows cover 19 cycles, fewer than the slot wait alone,
so a slot that comes late but within its wait would cost words. Eight rows
are needed.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Receive FIFO
     - Each port
   * - Rows now
     - 8
   * - Registers now
     - 600 (512 data, 24 tag, 40 clock gates, 24 in pointers and synchronizers)
   * - Area now
     - 29,722 um2 (host port), 29,787 um2 (drive port)
   * - Rows needed
     - 8
   * - Saving at 4 rows
     - 294 registers, about 18,000 um2
   * - Timing path
     - Row select from the decoded Gray read pointer into the parser and the buffer write data
   * - Decision
     - Kept at 8, because 4 rows cover less than the slot wait

Transmit FIFO
^^^^^^^^^^^^^

The lane frees a row every 80 ns, and the row is refilled through a loop of
about 120 ns: the read pointer into ``clk`` (26 ns), the request register
(9 ns), the bank latency and push (44 ns) and the write pointer into
``lclk`` (40 ns). A frame starts only when the FIFO is full or holds the
whole frame, so when the lane frees a row it still has ``R-1`` rows to send.
A read may therefore wait ``80 (R-1) - 120`` ns for its grant. Four rows
allow 120 ns (13 ``clk`` cycles) against a worst grant wait of three cycles.
Two rows would leave the lane without a row for 40 ns even with an
immediate grant, and the lane would send zero words in the gap.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Transmit FIFO
     - Each port
   * - Rows now
     - 4
   * - Registers now
     - 290 (256 data, 8 tag, 8 clock gates, 18 in pointers and synchronizers)
   * - Area now
     - 16,219 um2 (host port), 15,723 um2 (drive port)
   * - Rows needed
     - 4
   * - Saving at 2 rows
     - 142 registers, about 8,900 um2
   * - Timing path
     - Free count into the read request in ``clk``, head row into the lane word in ``lclk``
   * - Decision
     - Kept at 4, because 2 rows underrun even without a grant wait

Header DWORDs
^^^^^^^^^^^^^

A received FIS is routed or dropped only when its status word has
arrived, because its length and CRC decide. Until then every DWORD is held.
The mailbox takes any FIS of up to seven DWORDs and writes it whole after
the decision, and a DMA Setup FIS of seven DWORDs goes to the dispatcher as
a message. Seven DWORDs are needed in both roles.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Header DWORDs
     - Each port
   * - DWORDs now
     - 7
   * - Registers now
     - 231 (224 data, 7 clock gates)
   * - Area now
     - 13,209 um2 (host port), 13,163 um2 (drive port)
   * - DWORDs needed
     - 7
   * - Saving at 5 DWORDs
     - 66 registers, about 4,100 um2
   * - Timing path
     - Message DWORDs into the dispatcher and the completion unit, mailbox word select
   * - Decision
     - Kept at 7, because a legal seven-DWORD FIS must reach the mailbox whole

Slot queues
^^^^^^^^^^^

A slot queue must hold every slot that the dispatcher can hand a port ahead
of its use whenever something waits for the whole set, or whenever a slot
still in flight at the end of a Data FIS could outlive the flush. In
release 1.1 the ready of a queue was a register set only while two more
slots fitted. A queue of ``D`` rows then filled to ``D`` only when its last
two slots came in adjacent cycles, and after a pause it stopped at ``D-1``
until a slot was taken. The depths below were derived under that rule.
They hold as well under the ready of section Slot queue ready below, which
takes a slot whenever one row is free.

- **Host receive.** For each write Data FIS the dispatcher hands up to 16
  slots, never more than 16 past the sectors received, and the FIS may bring
  fewer sectors. The parser takes the next sector's slot as soon as a sector
  ends, so it frees a row just before ``DATA_END``. The port flushes its
  queue when ``DATA_END`` is taken, and the dispatcher's stage flushes one
  cycle later. A slot that moved from the stage into the queue in those two
  cycles would stay for the next Data FIS, whose first sector would be
  written into a wrong slot. With 16 rows every slot handed for the FIS is
  in the queue long before it ends, and the stage is empty. Sixteen rows are
  needed.
- **Host transmit.** The dispatcher hands the slots of a whole row, up to
  32, and the queue fills. A read Data FIS of up to 16 sectors leaves
  ``T_SLOTS`` only when all of its slots are in the queue, so 16 rows are
  needed.
- **Drive receive.** At the ``DATA_START`` message the dispatcher hands the
  slots from the sectors already received to the end of the member
  command, at most 8, because a member command moves one chunk part. It
  holds ``DATA_END`` until every one of them is in the port, so the flush
  never meets a slot in flight. The previous ``DATA_END`` emptied the queue,
  and the slots come in adjacent cycles. Eight rows are needed.
- **Drive transmit.** The dispatcher picks a write Data FIS only when the
  port has no frame outstanding and no slots are still being handed, so the
  queue is empty. It hands at most 8 slots in adjacent cycles, and
  ``T_SLOTS`` waits for all of them. Eight rows are needed.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Slot queue
     - Host receive
     - Host transmit
     - Drive receive
     - Drive transmit
   * - Rows now
     - 16
     - 16
     - 16
     - 16
   * - Registers now
     - 138
     - 138
     - 138
     - 138
   * - Area now (um2)
     - 7,024
     - 6,973
     - 7,050
     - 6,999
   * - Rows needed
     - 16
     - 16
     - 8
     - 8
   * - Saving at 8 rows
     - 66 registers, about 3,900 um2
     - 66 registers, about 3,900 um2
     - 66 registers, about 3,900 um2
     - 66 registers, about 3,900 um2
   * - Decision
     - Kept at 16 (stale slot after ``DATA_END``)
     - Kept at 16 (``T_SLOTS`` never left)
     - 8
     - 8

Each queue has 112 data registers, 16 clock gates and two 5-bit pointers.
The timing paths are the head multiplexer into the parser's sector slot or
the builder's read slot, and the count compare into the ready register.
Both become shorter at 8 rows.

The fullest case of a drive queue is eight slots handed with none taken, as
for a write Data FIS of a whole chunk part or a member Data FIS that carries
no sector of its read. Cycle ``c`` is the first in which the dispatcher's
stage offers a slot at the port.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 18 18 16

   * - Cycle
     - Slot offered
     - Slots held
     - Ready, 16 rows
     - Ready, 8 rows
     - Taken
   * - ``c``
     - 0
     - 0
     - 1
     - 1
     - yes
   * - ``c+1`` to ``c+6``
     - 1 to 6
     - 1 to 6
     - 1
     - 1
     - yes
   * - ``c+7``
     - 7
     - 7
     - 1
     - 1
     - yes
   * - ``c+8``
     - none
     - 8
     - 1
     - 0
     - 
   * - ``c+9`` on
     - none
     - 8
     - 1
     - 0
     - 

Ready in cycle ``c+k`` follows the count of cycle ``c+k-1``, which is
``k-1``, so the eighth slot is taken in cycle ``c+7`` at either depth. From
``c+8`` no slot is offered until the queue has emptied. The port takes every
slot in the same cycle as before, and its ready output differs only in
cycles in which it holds 7 or 8 slots and none is offered. The dispatcher's
stage is ready in those cycles either way, since it is empty. The chip
therefore stays cycle-exact at its pins, and ``bench_cycles`` stays.

Each hazard of the shallower drive queues is excluded as follows.

- **Refused slot.** No more than 8 slots are handed to an empty queue, and 8
  in adjacent cycles are all taken.
- **Stall in a loop.** ``T_SLOTS`` waits for at most 8 slots, and the
  dispatcher holds ``DATA_END`` until at most 8 are in. Both are reached by
  cycle ``c+8``.
- **Stale slot.** The drive dispatcher's stage is empty when ``DATA_END`` is
  taken, so the flush leaves nothing behind.
- **Lost word.** The receive FIFO is unchanged, and every slot reaches the
  parser in the same cycle as before, so no parser stall grows.

Release 1.1's ready rule left a hazard on the host transmit queue, which
the depth change did not touch. When the 16th slot came one or more cycles
after the 15th, the queue stopped at 15, and a read Data FIS of 16 sectors
waited in ``T_SLOTS`` for good. The dispatcher pauses between the last slot
of one chunk and the first slot of the next, for the context read of the
next member. A host read whose row starts one sector into a chunk, with
four or five members, therefore has a first Data FIS whose 16th slot comes
after such a pause. On a scratch copy of the link port bench, 15 slots
followed by the 16th one or five cycles later left the port with 15 slots
and the Data FIS unstarted for 20,000 cycles. The locked design bench does
not reach this case. The ready of section Slot queue ready removes the
stall.

The drive port's two queues now have 8 rows, and every other depth stays.
Synthesis of the whole chip with release 1.1's script, before and after,
gives the following. Both runs used one thread and repeat to the cell.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - um2 before
     - um2 after
   * - Drive port
     - 4,250
     - 3,940
     - 1,665
     - 1,533
     - 103,861
     - 96,174
   * - Host port
     - 4,203
     - 4,248
     - 1,665
     - 1,665
     - 103,539
     - 103,868
   * - Chip
     - 61,414
     - 61,382
     - 12,505
     - 12,373
     - 1,063,310
     - 1,057,127

Each drive queue goes from 138 to 72 registers. The RTL of every other
unit is unchanged, and the 278 cells that they gain in all, 45 of them in
the host port, are the synthesis moving with the changed netlist. The chip
therefore loses only 32 cells at synthesis. In the layout the 116
flip-flops and 16 clock gates come to about 7,900 um2, 0.5% of the 1.49 mm2
of standard cells of the first full pass.

We ran the new port beside the old one in one simulation, with every
output compared in every ``clk`` and ``lclk`` cycle and the slot ready
compared as a handshake.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Clock edges
     - Outputs different
     - Ready alone different
   * - Link port bench, host role, seeds 1 to 5
     - 239,977 to 240,004
     - 0
     - 0
   * - Link port bench, drive role, seeds 1 to 5
     - 146,593 to 146,610
     - 0
     - 42,116 to 42,150
   * - Twelve runs of the locked design bench, host port
     - 74,232 to 403,635
     - 0
     - 0
   * - Twelve runs of the locked design bench, drive port
     - 74,232 to 403,635
     - 0
     - 0 to 12,532

The same comparison with 4-row drive queues reported a differing transmit
slot handshake at the first hand-off. The locked design bench passes all
twelve runs with ``bench_cycles`` at 51,738 and ``link_mbps`` at 100 (the
share of data-phase cycles kept, the lock's figure of that time), as
before. The coverage check of sign-off, which runs the design bench and
the extra bench, passes (lines 97.4% and branches 95.0% by the design bench
alone), and ``make units`` passes all eleven runs. The link port bench adds
a case that fills both slot queues to the
depth derived above. It failed on scratch copies with 4-row drive queues
("port took 4 of 8 transmit slots"), with 8-row host queues ("port took 8
of 16 transmit slots") and with only the receive queue halved ("receive
slot queue held at most 4 slots, expected 7 or more"). Its drive role now
sends Data FISes of at most 8 sectors, as a member does, so it checks
fewer words than before (36,961 checks in place of 62,142).

Slot queue ready
^^^^^^^^^^^^^^^^

The ready of each slot queue (``rx_slot_ready``, ``tx_slot_ready``) stays a
register, so the dispatcher's stage sees no queue pointers behind it. It is
now loaded from the state of the queue after the present cycle, so a queue
of ``D`` rows takes a slot in every cycle in which it holds fewer than
``D``, whatever came before. Ready is high in cycle ``n+1`` when both of
the following hold in cycle ``n``:

- ``port_reset`` is low, the port does not wait for its lclk half
  (``wait_lclk``) and does not see it held (``held_synced``). These terms
  are release 1.1's.
- The queue is not full after the push, pop and flush of cycle ``n``. It
  is full after cycle ``n`` when it holds ``D`` slots and none is popped,
  or when it holds ``D-1`` slots and takes one with none popped. A flush
  keeps only the slot pushed in its own cycle, so the queue is never full
  after a flush.

The queue gives this flag as ``next_full``. The clk datapath reset clears
the ready register and the port's logic reset (the clk datapath reset or
``port_reset``) clears the queue, as before. The path into the ready
register now starts at the stage's valid, the pop of the parser or the
builder and the receive flush, through a few gates, in place of the count
compare.

Release 1.1 set ready when the count of cycle ``n`` was below ``D-1``. The
count grows by at most one per cycle, so the two rules give the same ready
in every cycle whose previous cycle held ``D-2`` slots or fewer. In a cycle
whose previous cycle held ``D-1`` or ``D`` slots, release 1.1's ready is
low and the new ready is high if the queue now holds fewer than ``D``.
These cycles, with the queue nearly full, are the only ones at the port
that change against release 1.1. A slot offered in such a cycle is taken
earlier than in release 1.1, and what depends on it (the builder leaving
``T_SLOTS``, the parser's sector slot) moves with it. The new ready is
never low where release 1.1's was high.

No slot can be lost or duplicated. Ready is high in a cycle only when the
queue holds fewer than ``D`` slots in that cycle, so every slot taken by a
handshake is written and the full guard of the queue never drops one. The
stage lets a slot go only on a handshake, so a slot that is refused stays
in the stage and is offered again. A flush drops only the slots queued
before its cycle, as before. Every slot is taken in the same cycle as in
release 1.1 or earlier, so the stage of the host receive queue is empty at
``DATA_END`` whenever it was before, and the stale-slot argument of the
slot queues above still holds. The port relies on that argument more than
before. A slot that reached the stage in the cycle of ``DATA_END`` or the
cycle after, with 15 or 16 slots held, was refused by release 1.1 and
dropped with the stage, and the new ready takes it past the flush.

The tables below give a host queue (``D`` = 16). A drive queue behaves
alike with ``D`` = 8. Cycle ``c`` is the first in which a slot is offered
to the empty queue, and "held" is the count at the start of a cycle. Where only the new
rule has taken a slot, release 1.1's count follows in parentheses.

15 slots, a pause and the 16th, as for a 16-sector host read whose 16th
slot comes after the dispatcher's pause between chunks:

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 14 14 16

   * - Cycle
     - Offered
     - Held
     - Ready, 1.1
     - Ready, new
     - Taken
   * - ``c`` to ``c+14``
     - slots 0 to 14
     - 0 to 14
     - 1
     - 1
     - yes
   * - ``c+15``
     - none
     - 15
     - 1
     - 1
     -
   * - ``c+16``
     - slot 15
     - 15
     - 0
     - 1
     - new only
   * - ``c+17`` on
     - none
     - 16 (15)
     - 0
     - 0
     -

In release 1.1 slot 15 waits in the stage until the builder pops a slot,
which it does only after leaving ``T_SLOTS`` with all 16, so the Data FIS
never starts. With the new ready the builder sees 16 slots from ``c+17``.

A slot offered in the cycle in which the queue becomes full, and a pop in
a later cycle ``p``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 14 14 16

   * - Cycle
     - Offered
     - Held
     - Ready, 1.1
     - Ready, new
     - Taken
   * - ``c`` to ``c+15``
     - slots 0 to 15
     - 0 to 15
     - 1
     - 1
     - yes
   * - ``c+16`` to ``p``
     - slot 16
     - 16
     - 0
     - 0
     - no
   * - ``p+1``
     - slot 16
     - 15
     - 0
     - 1
     - new only
   * - ``p+2`` on
     - slot 17
     - 16 (15)
     - 0
     - 0
     - no

The push of ``c+15`` fills the queue, so ready is already low in ``c+16``
and slot 16 stays in the stage. Release 1.1 takes it only after a second
pop.

A push and a pop in one cycle, with a slot offered in every cycle and the
head popped in cycles ``n`` and ``n+2``:

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 14 14 16

   * - Cycle
     - Offered
     - Held
     - Ready, 1.1
     - Ready, new
     - Taken
   * - ``n``
     - yes, and a pop
     - 14
     - 1
     - 1
     - yes
   * - ``n+1``
     - yes
     - 14
     - 1
     - 1
     - yes
   * - ``n+2``
     - yes, and a pop
     - 15
     - 1
     - 1
     - yes
   * - ``n+3``
     - yes
     - 15
     - 0
     - 1
     - new only
   * - ``n+4`` on
     - yes
     - 16 (15)
     - 0
     - 0
     - no

A flush in the cycle of a push, with ``DATA_END`` taken in cycle ``f``
(host receive queue):

.. list-table::
   :header-rows: 1
   :widths: 20 20 16 14 14 16

   * - Cycle
     - Offered
     - Held
     - Ready, 1.1
     - Ready, new
     - Taken
   * - ``f-1``
     - slot ``s-1``
     - 14
     - 1
     - 1
     - yes
   * - ``f``
     - slot ``s``, and the flush
     - 15
     - 1
     - 1
     - yes, kept
   * - ``f+1``
     - slot ``s+1``
     - 1
     - 0
     - 1
     - new only
   * - ``f+2``
     - slot ``s+2``
     - 2 (1)
     - 1
     - 1
     - yes

The flush drops the 15 slots queued before ``f`` and keeps slot ``s``.
With 14 slots or fewer held at the flush both rules agree.

The resets do not change. While the port's logic is in reset the queue is
empty, and the terms for ``port_reset``, ``wait_lclk`` and ``held_synced``
are the same as in release 1.1, so both rules give the same ready. In the
tables, ``port_reset`` is high in cycles ``r`` to ``e-1``, and the clk
datapath reset is released at the edge that starts cycle ``e``.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Cycle
     - Port reset alone
     - Clk datapath reset, alone or with a port reset
   * - ``r``
     - Queue cleared. Ready as set in ``r-1``, which differs from release
       1.1 only if ``r-1`` held ``D-1`` or ``D`` slots. A slot taken here is
       dropped with the queue, and the stage flushes on the same reset.
     - Ready and queue cleared at once
   * - ``r+1`` to ``e-1``
     - Ready low
     - Ready low
   * - ``e``, a slot offered
     - Ready low (set in ``e-1`` with ``port_reset`` high), slot refused
     - Ready low (its reset value), slot refused
   * - ``e+1`` on
     - Low until ``wait_lclk`` and ``held_synced`` are both low, that is
       after the lclk half has been held and released
     - Low until ``port_reset``, ``wait_lclk`` and ``held_synced`` (reset
       high) are all low

Only a port reset can leave ready high in its first cycle, as in release
1.1. Ready is low in the first cycle after every reset ends and rises in
the same cycle as in release 1.1.

We ran the new port beside the port of the depth change above in one
simulation, with every output compared in every ``clk`` and ``lclk`` cycle.
A ready difference passes only in a cycle after one in which the previous
port's queue held ``D-1`` or ``D`` slots, only as high against low, and
only with the new queue below ``D``. Once one port takes a slot that the
other refuses, the queues hold different slots, so the comparison stops
there and reports the cycle.

.. list-table::
   :header-rows: 1
   :widths: 36 16 12 18 18

   * - Run
     - Clock edges compared
     - Outputs different
     - Ready alone different, queue nearly full
     - Slots taken by the new port alone
   * - Link port bench before the new case, host role, seeds 1 to 5
     - 239,977 to 240,004
     - 0
     - 12,019 to 12,044
     - 0
   * - The same, drive role
     - 146,593 to 146,610
     - 0
     - 12,318 to 12,339
     - 0
   * - Twelve runs of the locked design bench, host port
     - 30,612 to 394,784
     - 0
     - 0 to 1,685
     - 1 (run order)
   * - The same, drive port
     - 73,090 to 394,784
     - 0
     - 0 to 8,702
     - 0
   * - Link port bench with the new case, seed 1, host and drive role
     - 16,418 and 9,646
     - 0
     - 1,726 and 1,750
     - 1 each (the last slot, with 15 and 7 held)

In the order run the host transmit queue was popped from 16 slots at
185.5 us, and the new port took the slot offered in the next cycle, where
the previous port would have waited for a second pop. The comparison
stopped there, so the last three quarters of that run were not compared at
the port. The run itself passed. The comparison reported ``tx_slot_ready 1,
old 0`` on a copy whose queue left the push out of its next fullness.

The side-by-side builds start from other random register values than the
sign-off build of the design bench, and their runs take other cycle counts
(63,025 in place of 65,318 for the run basic), so they cover traffic close
to, but not the same as, the twelve runs below.

The locked design bench passes all twelve runs with every figure as before
(``bench_cycles`` 51,738, ``link_mbps`` 100 by the lock's definition of
that time, the workload's four rates unchanged), and ``make units`` passes all eleven runs. The link port bench
passes in both roles with seeds 1 to 5. Its new case hands the last slot of
the longest Data FIS 1 and 5 cycles after the others. On the port before
this change it failed in both roles ("the port took 15 of 16 transmit
slots and the Data FIS did not start", 7 of 8 in the drive role). Two
checks in every cycle were added with it. Ready must be low while the
queue is full, and from the second cycle of a port reset. They failed on
a copy whose queue left the push out of its next fullness and on a copy
whose ready left out ``port_reset``. The bench has no case with the clk
datapath reset alone. Its two resets are released apart, by their own
synchronizers, only at the start of every run.

The coverage check of sign-off, which runs the design bench and the extra
bench, passes (lines 97.4% and branches 95.0% by the design bench alone,
as before).

Synthesis of the whole chip with release 1.1's script on one thread,
before and after the change, gives the following. Registers are unchanged,
since only the compare in front of each ready register changed.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - um2 before
     - um2 after
   * - Host port
     - 4,248
     - 4,214
     - 1,665
     - 1,665
     - 103,868
     - 103,695
   * - Drive port
     - 3,940
     - 3,935
     - 1,533
     - 1,533
     - 96,174
     - 96,053
   * - Chip
     - 61,382
     - 61,259
     - 12,373
     - 12,373
     - 1,057,127
     - 1,057,206

The logic charged to the four slot queues went from 1,849 to 1,760 um2. The other units, whose RTL is unchanged,
moved by between -150 and +388 um2 each, so the chip's small rise in area
is the usual run-to-run movement of synthesis and not the ready.

Cells by unit of revision B
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Measured as in section Where the area is, on the synthesis of the RTL of
the first full pass (commit ec3ac50), with release 1.1's synthesis before
it. The synthesis script and its settings are release 1.1's.

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Cells before
     - Cells after
     - Registers before
     - Registers after
     - Area before (um2)
     - Area after (um2)
   * - Dispatcher
     - 43,217
     - 30,620
     - 4,536
     - 3,710
     - 564,572
     - 424,039
   * - Stripe buffer
     - 14,152
     - 12,533
     - 2,763
     - 2,595
     - 245,081
     - 223,263
   * - Drive port
     - 5,070
     - 4,249
     - 1,682
     - 1,665
     - 111,887
     - 103,984
   * - Host port
     - 4,604
     - 4,211
     - 1,682
     - 1,665
     - 107,847
     - 103,652
   * - Lock table
     - 3,136
     - 3,098
     - 1,079
     - 1,047
     - 75,096
     - 73,307
   * - XOR engine
     - 3,172
     - 1,778
     - 675
     - 684
     - 54,794
     - 43,305
   * - Completion unit
     - 3,223
     - 2,856
     - 558
     - 589
     - 51,243
     - 48,623
   * - SPI and register file
     - 1,105
     - 1,063
     - 350
     - 350
     - 23,902
     - 23,496
   * - Mapper
     - 945
     - 929
     - 142
     - 142
     - 14,200
     - 14,081
   * - MBIST
     - 240
     - 236
     - 53
     - 53
     - 4,228
     - 4,238
   * - Resets, pads and the rest
     - 5
     - 5
     - 5
     - 5
     - 246
     - 246
   * - Total
     - 78,870
     - 61,576
     - 13,525
     - 12,505
     - 1,253,094
     - 1,062,234


Synthesis counts 61,577 standard cells (78,871 in release 1.1) and
1.062 mm2 (1.253 mm2). Registers now hold 0.61 mm2 of the 1.062 mm2, and
every one of them becomes a scan flip-flop in the layout. Every rebuild
above keeps its unit cycle-exact at the unit's ports, so no register that
holds a function's state could go. The dispatcher still holds 3,710
registers: the states, owners, ages and flags of 60 member tags, the
descriptor and admission record of 24 entries, the sequence ring and the
plan. To bring it near the 20,000 cells of the plan, state that is read one
tag or one entry at a time would have to leave flip-flops. The member-command
context SRAM leaves two bits of each tag's word and four rows free, and its
one port already serves five clients, so it can take little of that state.
A register file built of flip-flops saves only its read multiplexers. The goals that this leaves open
are listed with the first full pass's figures in its run record.

The frozen RTL against run 20's, both synthesized on 8 threads with
release 1.1's script and measured by ``make area`` (macros and pads left
out, clock gates counted as registers):

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Unit
     - Cells, run 20
     - Cells, frozen
     - Registers, run 20
     - Registers, frozen
     - um2, run 20
     - um2, frozen
   * - Dispatcher
     - 30,572
     - 30,468
     - 3,710
     - 3,710
     - 423,481
     - 422,730
   * - Stripe buffer
     - 12,454
     - 11,946
     - 2,595
     - 2,131
     - 225,142
     - 200,154
   * - Drive port
     - 4,250
     - 3,932
     - 1,665
     - 1,533
     - 103,861
     - 96,178
   * - Host port
     - 4,203
     - 4,250
     - 1,665
     - 1,665
     - 103,539
     - 103,989
   * - Lock table
     - 3,098
     - 3,103
     - 1,047
     - 1,047
     - 73,225
     - 73,272
   * - XOR engine
     - 1,763
     - 1,769
     - 684
     - 684
     - 43,336
     - 43,176
   * - Completion unit
     - 2,856
     - 2,903
     - 589
     - 589
     - 48,689
     - 48,971
   * - SPI and register file
     - 1,054
     - 1,052
     - 350
     - 350
     - 23,508
     - 23,466
   * - Mapper
     - 926
     - 926
     - 142
     - 142
     - 14,039
     - 14,043
   * - MBIST
     - 233
     - 242
     - 53
     - 53
     - 4,244
     - 4,294
   * - Resets, pads and the rest
     - 5
     - 5
     - 5
     - 5
     - 246
     - 246
   * - Total
     - 61,414
     - 60,596
     - 12,505
     - 11,909
     - 1,063,310
     - 1,030,519

Units with unchanged RTL move by up to a few hundred cells between two
syntheses, so only the falls of the stripe buffer and the drive port come
from their changes.

Second round of area work
~~~~~~~~~~~~~~~~~~~~~~~~~

After the first full pass we measured every candidate before building it.
Each row below is detailed in the subsection that it names. Figures of the
RTL are ``make area`` on run 20's synthesis unless the subsection says
otherwise, and a register counts 63.5 um2 once it is a scan flip-flop.

.. list-table::
   :header-rows: 1
   :widths: 22 17 15 22 24

   * - Candidate
     - Now (cells, registers, um2)
     - Expected saving
     - Path lengthened, slack at placement now
     - Decision
   * - Member-tag state transitions per event (Per-event next state)
     - 5,130, 240, 55,868
     - none (prototype +415 cells)
     - tag states through a 60-way read, synthesis estimate +0.15 to -0.22 ns
     - not built, most transitions name many tags
   * - Tag ages, flags, owners, counts, per-entry state, row plan (Per-event next state)
     - 12,009, 1,677, 173,808
     - none to 56 cells
     - per-entry stage +2.68 to +2.21 ns (synthesis estimate)
     - not built, each is already written through one-hot selects or needs several reads in a cycle
   * - Write data registers ahead of the crossbar (Registers at the bank pins)
     - 4,055, 768, 69,244
     - 464 registers, 0.029 mm2
     - requester to ``A_DIN``: +1.80 and +8.31 ns now, +2.46 ns joined
     - built
   * - Read registers at the readers (Registers at the bank pins)
     - 768, 768, 37,624
     - 512 registers, 0.033 mm2
     - ``A_DOUT`` to each reader: +1.28 and +2.92 ns now, about -0.6 ns joined at best
     - not built, the SRAM read leaves no time for the return
   * - Receive FIFO, 8 rows (Link port depths)
     - 600 registers a port
     - 294 registers at 4 rows
     - none
     - kept, 4 rows cover 19 clk cycles against a 32-cycle slot wait
   * - Transmit FIFO, 4 rows
     - 290 registers a port
     - 142 registers at 2 rows
     - none
     - kept, 2 rows underrun the lane
   * - Header DWORDs, 7
     - 231 registers a port
     - 66 registers at 5
     - none
     - kept, a seven-DWORD FIS reaches the mailbox whole
   * - Host slot queues, 16 rows
     - 138 registers a queue
     - 66 registers a queue at 8
     - none
     - kept, a 16-sector Data FIS needs 16 slots
   * - Drive slot queues, 16 rows
     - 138 registers a queue
     - 66 registers a queue at 8
     - none
     - built, a member Data FIS needs at most 8 slots
   * - The flow's own cells (table below)
     - 0.251 mm2 over synthesis and scan conversion on run 20
     - 0.05 to 0.08 mm2 in the plan's estimate
     - as each class says
     - ties shared and tree clusters widened, the rest kept

The flow's cells are counted by ``make flow_area``
(``scripts/area/flow_classes.py``), which takes each cell of a stage's
layout back to the synthesized netlist or to the command that put it in,
and fails on a cell that no class takes. Final layouts of run 20 and of the
build that sized the frozen core:

.. list-table::
   :header-rows: 1
   :widths: 34 12 12 42

   * - Class
     - Run 20 (um2)
     - Frozen (um2)
     - Needed by
   * - Scan conversion of registers
     - 176,737
     - 168,318
     - full scan, a requirement
   * - Clock tree buffers
     - 67,989
     - 48,784
     - the library's fanout limit of 8 and the clock slew limit; leaf clusters of 100 um in place of 60 took 1,400 buffers out, while ``buf_2`` leaves reached 149 ps of register slew against 150 ps and were not taken
   * - Setup repair buffers and rebuilt logic
     - 61,258
     - 60,920
     - paths that miss at placement and after the tree
   * - Design repair buffers (fanout, slew, load, capacitance)
     - 68,293
     - 77,739
     - the fanout limit of 8 and the slew and capacitance limits; about 0.015 mm2 of them are the router's buffering against noise on long nets over macros, which no limit asks for and which is switched off only by the router's own option (open)
   * - Reset tree buffers
     - 31,449
     - 30,794
     - reset recovery; smaller leaves lost 0.33 ns of recovery margin at global route and were not taken
   * - Hold buffers
     - 19,525
     - 9,909
     - SRAM input hold at the fast corner, where the macro clock lead shrinks to about 0.2 ns against 0.35 to 0.41 ns of hold
   * - Antenna diodes at SRAM pins
     - 17,489
     - 21,375
     - the antenna rule on nets into the macros
   * - Tie cells at SRAM pins
     - 11,750
     - 973
     - tied bit-mask and delay pins; one tie now serves up to eight neighbouring pins within 40 um
   * - ``lclk`` trunks, feeders, branches, ``test_mode`` tree
     - 4,574
     - 5,603
     - trunk width, ``lclk`` port skew and the ``test_mode`` net's slew
   * - Resizing and removal of synthesis cells
     - -31,581
     - -31,509
     - repair
   * - Standard cells of the layout
     - 1,491,693
     - 1,424,400
     -

The frozen core's layout is smaller in every class that scales with the
design, and the two flow changes took 0.011 mm2 of ties and 0.019 mm2 of
clock tree out. Design repair and the SRAM diodes grew with the new write
data nets, which now run from four registers across the bank block. The
flow change behind the clock tree clusters and tie cells was judged at
placement and global route on run 20 before it was taken (tree at global
route 1.472 mm2 of cells against 1.490, setup +0.72 ns against +0.41, no
overflow; ties 218 for 1,619 with setup and hold unchanged). On run 20's
placement, each change alone also made the router draw a clock trunk at
minimum width for 13 to 20 um (beside bank 11, or beside clock wires in
the host port's band), and closing such pieces by obstructions and routing
again left 3 um narrow and cost 0.7 ns of setup. The frozen layout's trunks
are at twice minimum width or more on every piece, but the router keeps
them wide by the placement around them and not by a rule, so the trunk
check must be read on every layout.

Tried and not taken: leaf clusters of 150 um (0.048 mm2 of tree, but
1,722 hold buffers and +0.06 ns of setup at global route in one trial),
``buf_2`` leaves, smaller reset tree leaves (recovery fell to +0.31 ns at
global route, and design repair put back most of the saving), power
recovery after the tree's setup repair (0.010 mm2 for 0.4 ns of setup),
and turning off the router's buffering against noise (0.015 mm2 at
placement), which only the router's own option does. Of the fanout
buffers, 1,067 build the ``scan_en`` tree and 373 lie on reset nets.

Outline
~~~~~~~

Revision B's RTL is frozen at the commit that sets this outline. Two
attempts followed the first full pass. The second rebuilt RTL: the write
data registers moved ahead of the crossbar (section Registers at the bank
pins), the drive port's slot queues went to the eight rows that its Data
FISes need (section Link port depths), and the per-event next state of the
dispatcher was measured and not built (section Per-event next state). The
third took area out of the flow: neighbouring tied SRAM pins share one tie
cell, and the clock tree's leaf clusters span 100 um in place of 60
(section Second round of area work). The slot queue ready that follows
the queue after the cycle's push, pop and flush (section Slot queue ready)
fixes a stall that the review of the second round found.

The core is sized for 52% of the frozen RTL's own placement, as at every
freeze. ``scripts/core_size.py`` read the placed layout of this RTL with
the flow of the freeze (before clock trees and routing): 1.314 mm2 of
standard cells beside the 1.902 mm2 of macros, which need a core of
6.187 mm2 at 52%, 2,487 um square on the site and row grid (2,487.36 x
2,487.24 um). With the pad ring, the ring gap and the seal ring as in
release 1.1 (361 um each side) the die is 3,208 um square, 10,291,264 um2,
within the goal of at most 10.30 mm2 by 0.09%. The first full pass had a
core of 2,505 um and a die of 10.41 mm2. The floorplan scripts derive the
bank block, the bands, the grid, the trunks, the ``lclk`` feeders and the
ports' ``lclk`` regions from this outline.

The frozen RTL's layout on this core holds 84,258 instances, cells and
macros without fill, decap and the pad ring. That count replaces the first
pass's 86,701 as the plan that the size check holds the layout to (within
10%).

Later RTL changes need a reason from a report, a review or a failing
test. The frozen RTL still misses two goals, by these figures of the build
that sized the core (synthesis with release 1.1's script on 8 threads):

* Synthesized cells: 60,672 against at most 60,000 (sign-off's count), from
  61,492 after the first attempt. Synthesis of unchanged RTL moves by
  several hundred cells with its thread count (61,272 on 2 threads, 60,596
  on 8 by ``make area``), so the count is read on the 8 threads of
  ``make signoff``.
* Standard-cell area of the final layout: 1.424 mm2 against at most
  1.30 mm2, from 1.492 mm2. Of it, 1.031 mm2 is the
  synthesized cells (registers, clock gates and logic), 0.168 mm2 is their
  scan conversion and 0.225 mm2 is what the flow adds (section Second
  round of area work). No register that holds state could leave flip-flops while each
  unit keeps its function and fixed latencies, and the 14 macros leave
  little room for state in SRAM.

