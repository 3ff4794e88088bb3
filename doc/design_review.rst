Design review
=============

The plan was reviewed before design work by reviewers who saw only the
requirements and the plan, and each finding below came with a failing case.
A second set of cases was later worked through on the plan and the
specification, and the protocol models added their own counterexamples.
Every fix is in the specification. "Covered by" names the testbench run
(``+test=NAME``) or the flow run that exercises the case.

Plan review
-----------

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Tag 2 reads rows 6 and 7 and opens its data phase while tag 1 holds row 7 for a read-modify-write whose host data cannot enter
     - serious
     - Rows of one command enter the lock table together, and host data phases open in lock-table order
     - ``order``
   * - R2
     - A read tag is reported in Set Device Bits before its data is sent, because the host lane is busy with another tag
     - serious
     - A read tag completes only after good status on its last host Data FIS
     - ``order``
   * - R3
     - A 32-sector chunk makes a full-stripe write need 160 slots of 96, and in-order dispatch stops
     - serious
     - Chunk fixed at 8 sectors, at most 40 slots per row operation, 91 slots for row operations
     - ``slots``
   * - R4
     - A read-modify-write over two chunks at 5 members needs 5 XOR sources
     - serious
     - Read-modify-write only for one written chunk at an offset, reconstruct-write otherwise
     - ``basic``, ``degraded``
   * - R5
     - The lock is released between the reads and writes of a read-modify-write, and a second one reads stale parity
     - serious
     - Only the end of the row operation, after all writes, releases the lock
     - ``order``; protocol model fault switch 1
   * - R6
     - A refused write-back loses the words in flight in the XOR pipeline
     - minor
     - Skid buffer as deep as the pipeline, reads stop until it drains
     - XOR engine unit bench; ``workload``
   * - R7
     - A per-frame throughput figure always reads 100 MB/s
     - minor
     - ``link_mbps`` is the sustained rate of the busiest lane in the stream run: its words over the cycles in which it could move one, that is the window less the idle cycle after each frame and the wait for the companion's status. The share of data-phase cycles kept against the forwarding latency is printed beside it as a bench line
     - ``stream``, ``stream_rows``
   * - R8
     - A failed or silent member holds its lock, slots and context for good, and the buffer runs dry
     - serious
     - Every member command ends as completed, failed or aborted, and every end frees its resources
     - ``errors``, ``timeouts``
   * - R9
     - A datapath reset or MBIST under live ports cuts frames and overwrites the contexts
     - serious
     - Both accepted only with both ports in reset and stopped; window busy; guarded BIST enable
     - ``resets``, ``mbist``
   * - R10
     - A port reset released in mid-frame parses payload as a header
     - serious
     - Receive lanes wait for the frame flag low after any reset; transmit resets at frame end
     - ``resets``, ``release``
   * - R11
     - A synchronized SPI reset swallows the first edges of the first transfer
     - serious
     - No synchronizer; the shifter clears on ``rst_n`` low or ``spi_cs_n`` high
     - ``release``, ``minreset``
   * - R12
     - The SRAM inputs miss hold at the pins by about 0.65 ns
     - serious
     - The macro clock pins are clocked about 0.8 ns ahead of the wrapper registers
     - Clock tree run (not yet run)
   * - R13
     - Flip-flop mailboxes and hold repair overshoot 32,000 instances
     - serious
     - Mailboxes in reserved buffer slots; the lock-table size sets the count
     - Synthesis cell counts in the run table (still over, see the README)
   * - R14
     - The link output budget left out the clock root and trunk
     - minor
     - 30 mA transmit pads, no test mux after a port register, budget restated
     - Output port paths after the clock tree (not yet run)
   * - R15
     - Context SRAMs on the north edge crowd the receive pads' registers
     - minor
     - Stacked in the middle of the north band, one register street in
     - First floorplan

Second review cases
-------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Case
     - Fix
     - Covered by
   * - S1
     - An aborted member write is dropped, and the member keeps old data under good parity
     - An aborted write keeps slots and lock and is issued again; a second abort by an NCQ error or timeout fails the member
     - ``errors``; protocol model fault switch 2
   * - S2
     - The oldest read fails after younger reads fill the buffer, and its degraded rerun finds no slots
     - 40 slots are kept for the oldest unfinished row operation
     - ``slots``; protocol model fault switch 3
   * - S3
     - Bad status on a host Data FIS hangs a read tag or stores corrupt write data
     - ERR on bad status in either direction; member writes wait for good status on all host frames of the row
     - ``errors``
   * - S4
     - A timed-out or aborted member tag is reused while the drive still owns it
     - The tag stays reserved and its late frames are dropped until firmware reports the member reset, and an aborted one also until its completion, its error or a drive port reset
     - ``timeouts``, ``errors``; protocol model fault switch 4
   * - S5
     - Ports run while the datapath reset or MBIST owns the memories
     - Both accepted only when both lanes have stopped; port resets are held until they end
     - ``resets``

Protocol model findings
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 24

   * - Id
     - Case
     - Fix
     - Covered by
   * - M1
     - Two drive port resets during one read-modify-write fail two members
     - Port-reset aborts never count against a member
     - Protocol model fault switch 8
   * - M2
     - A timed-out write issued again at once lands late over newer data
     - A timed-out write is issued again only after the member reset
     - Protocol model fault switch 6
   * - M3
     - An aborted read of a healthy member is rebuilt around it although another member has failed
     - Such a read is issued to the same member again
     - Protocol model fault switch 7
   * - M4
     - A lookup that hits an owner ending in the same cycle leaves the waiter blocked for good
     - The new entry is inserted unblocked
     - Lock-pipeline model fault switch 4; lock table unit bench
   * - M5
     - The slot reserve tested before the allocation deadlocks
     - At least 40 slots must stay free after a younger allocation
     - Protocol model fault switch 5
   * - M6
     - With the lowest bank first, the oldest operation can find too few distinct banks for one sector offset
     - Each slot comes from the fullest allowed bank
     - Stripe buffer unit bench

Dispatcher write order review
-----------------------------

The dispatcher was changed to start the data members' writes of a row when
its data phase ends, and the parity member's write when the row's parity
jobs end, instead of starting all of them after the parity jobs. The change
was reviewed on the specification before the RTL was written. D10 was found
afterwards in the stream run, and its fix was not part of the reviewed
change. D10 was then reviewed on its own from the specifications, which
gave D12 to D17. The cases ``dispatcher_review_N`` are testbench tests.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - A read-modify-write's data phase ends while member 0 still holds the read of the chunk being written. The write goes to member 0 first, the read returns the new data, and the parity jobs write back the old parity
     - serious
     - A write phase opens only after every member read of the row and the rebuild job of a two-pass write have ended, and the data writes follow the phase
     - ``dispatcher_review_3``, ``_4``, ``_5``
   * - D2
     - A bad status on a later row of the same command, or a host port reset, arrives after the data writes have started and stops the parity write, leaving new data under old parity
     - serious
     - The status of the row's last Data FIS decides whether the row writes, and no later host-side event stops its writes
     - ``dispatcher_review_12``, ``_13``, ``_14``; dispatcher unit bench
   * - D3
     - A data write is aborted and reissued during the parity jobs, and the reissue starts the parity write early or adds the data writes to the row's count again, so the row hangs with its lock held
     - moderate
     - Ends and reissues act only on their own command and never on the row's stage, each start adds to the row's count, and the row ends only after its parity write
     - ``dispatcher_review_1``, ``_2``, ``_6`` to ``_9``; dispatcher unit bench (parity jobs held up to 12,000 cycles); protocol model fault switches 9 and 10
   * - D4
     - A write starts in the cycle of a drive port reset, a member reset or a newly set failed bit, and is counted but never sent
     - moderate
     - An unsent write is not aborted by a reset and goes out later, and one whose member has failed ends at once. A command picked just before an NCQ error in a Register D2H fails its member ends only at that member's reset, as before the change
     - ``dispatcher_review_10``, ``_11``; dispatcher unit bench
   * - D5
     - The parity write waits for a drive tag that younger rows' data writes hold
     - minor
     - None needed. A row takes the tags of all its member commands at admission, now stated
     - ``dispatcher_review_15``
   * - D6
     - A power loss or datapath reset between the data writes and the parity write leaves a row with new data and old parity for longer than before
     - moderate
     - The window and the recovery by rewriting the interrupted rows are stated under Row operations
     - ``dispatcher_review_16``
   * - D7
     - The interface's forwarding rule makes a member write's command FIS due before its host data, and the parity member's before its parity
     - minor
     - The design specification states what each member write's command FIS needs and when a write phase opens, and the interface specification's forwarding list now says the same for write command FISes, the parity member's data and the write phase
     - ``dispatcher_review_17``, ``_20``; ``stream``
   * - D8
     - A row with member writes started is sent back to free its slots
     - minor
     - Sending a younger operation back is now specified, and only an operation whose data phase has not opened is sent back
     - ``dispatcher_review_21``
   * - D9
     - The claim that the oldest row always finds its slots at least as soon as before is not shown, because its parity write can queue behind younger rows' writes
     - minor
     - The claim is dropped. It has no effect on correctness
     - None
   * - D10
     - Data writes started early put 4 KB write Data FISes on the drive lane ahead of a read row's member read commands, and the drive receive lane idles (stream run, 257 lost ``lclk`` cycles, ``link_mbps`` 98.9)
     - minor
     - A command FIS goes ahead of a write Data FIS, except to a member that has asked for write data
     - ``stream``; ``dispatcher_review_19``
   * - D11
     - A read-modify-write whose old-parity read fails becomes a write without parity, and a stale parity-job decision runs jobs from an empty slot
     - minor
     - A failed read plans the row again, and the new plan decides whether it has parity jobs
     - ``dispatcher_review_18``
   * - D12
     - The D10 rule can be read for the whole lane, where it changes nothing, or by the age of the command, where a command queued earlier reaches member 2 between its DMA Setup and its Data FIS
     - serious
     - Stated per member in both specifications: a member with a write Data FIS due gets no command FIS, and command FISes to other members can go ahead of that Data FIS
     - ``dispatcher_review_22``, ``_23``, ``_31``
   * - D13
     - Commands always went first and Data FISes to the lowest member first, so a burst of 32 one-sector reads, or members 0 and 1 answering cached writes at once, held member 4's parity Data FIS without bound. The member's timeout runs meanwhile, and a second timeout fails a healthy member
     - serious
     - At most 8 command FISes between two Data FISes while one is due, and due Data FISes take the members in turn. A Data FIS now starts within 4 Data FISes and 41 command FISes (13,115 + 45 S ``lclk`` cycles), and the smallest safe member timeout is stated
     - ``dispatcher_review_24``, ``_25``, ``_26``
   * - D14
     - A command FIS picked just before a member's DMA Setup is seen still follows it, and neither the window nor the member's duty to accept it was stated. A firmware frame can also go between a DMA Setup and its Data FIS
     - moderate
     - The pick is defined. A command FIS may follow the DMA Setup within 32 ``lclk`` cycles, plus any firmware frame in between, and the member and the drive model must accept it. Firmware sends to a member only while it has no command outstanding, or after its timeout or NCQ error
     - ``dispatcher_review_23``, ``_30``
   * - D15
     - The interface specification had no order for the drive transmit lane, so when a command FIS and a Data FIS were ready together one of them missed its forwarding latency
     - moderate
     - An Ordering row for the lane, and the turn of a command FIS and of a Data FIS in the forwarding latency
     - ``stream``, with the latency checker on the new order
   * - D16
     - A Data FIS held across a drive port reset, ``MEMBER_RESET_DONE``, a timeout, ``MEMBER_ABORT`` or a failed member has no stated rule, and a stale one could reach a member that was reset or failed
     - serious
     - None needed in the RTL. Each event moves the tag out of ``T_DATA_DUE``, and a picked Data FIS whose tag or member changed is dropped before it reaches the port. The transitions are now stated
     - ``dispatcher_review_27``, ``_28``, ``_29``
   * - D17
     - The rule that judges drive receive cycles for ``link_mbps`` was unwritten, and a cost of D10 on the host side cannot show in the figure
     - minor
     - The drive receive rule is stated. Open: the stream run does not yet report the host receive lane's idle cycles that lacked buffer space beside the figure
     - ``stream``

Release 1.1 register interface review
-------------------------------------

Release 1.1 refuses a ``CONFIG`` write whose member count lies outside 3
to 5, or that changes the count while ``STATUS[2:0]`` reads other than
111b. A refused write changes no field and sets ``STATUS.refused``. We
reviewed the change on the Starling-RB interface specification (sections
Registers, Resets, MBIST, Drive port and Data layout), the design
specification (sections Mapping, Member commands and their ends, Resets),
the integration notes (sections Start-up, Member count, MBIST and Member
errors), the reference model's register rules and the register file as
patched, with the mapper and the dispatcher where they use the count.

Each case below was worked through on the specification and on the patched
RTL. The reference model's self-check (``--check``) was run on this state
and passed (98,414 checks, none failed). The register file cases C4, C5,
C12 and C13, and C11 with a count of 6, were also run in a short simulation
of ``spi_regs`` alone, which is not part of the bench and is not kept.

The faults C5, C6 and C13 are fixed in the release 1.1 register file, and
the bench of release 1.1 (the bench patch under ``eco/``) covers the rows
as the last column gives. The cases named there are described in the
testbench notes, sections Register review cases and Member count cases.
Each of their refusal and register checks was seen to fail on release
1.0's RTL. The twelve runs pass on the release 1.1 RTL in sign-off's bench
check (run 18). C4 is closed in the specification, C14 stays open as a
minor difference of wording, and C16 is fixed in the bench.

.. list-table::
   :header-rows: 1
   :widths: 6 36 11 27 20

   * - Id
     - Case
     - Severity or outcome
     - Fix
     - Covered by
   * - C1
     - Bring-up after ``rst_n`` at 3, 4 and 5 members. The count is 3 after ``rst_n`` and ``STATUS`` reads 03h. A ``CONFIG`` write of 3 with the timeout and failed members is served without a datapath reset. A write of 4 or 5 is refused until firmware sets the datapath reset with both port resets set, and is then taken, and the dispatcher takes it on the first ``clk`` edge after the datapath reset releases
     - Agrees
     - None needed
     - Reference model self-check (counts 3 to 5 in the datapath reset). Every run's bring-up uses the sequence, at 5 members in ``basic``, 4 in ``resets`` and 3 in ``stream``. Member count cases B1 and C1 in ``mbist``
   * - C2
     - Degraded rerun. A member read fails, the chip sets the member's failed bit and the row reruns as a degraded read with the dispatcher's count, which cannot change meanwhile. Firmware then writes ``CONFIG`` with the same count and the member's bit, and the write is served. A later count change needs both port resets and the datapath reset, which abort or clear every row first
     - Agrees
     - None needed
     - Reference model self-check (same count and a failed member served mid-traffic). ``degraded`` and ``errors`` on the release 1.1 RTL
   * - C3
     - Firmware marks a member failed in mid-traffic with a ``CONFIG`` write of the same count. The write is served, the member's outstanding commands end (``T_END_SKIP``), its reads are planned again and its writes end as degraded writes, as the design specification gives under Member commands and their ends
     - Agrees
     - None needed
     - Member count case D1 in ``mbist`` (member 2 marked failed with reads in flight, then one-sector and whole-chunk degraded reads)
   * - C4
     - The chip sets a failed bit in the same ``clk`` cycle as a served ``CONFIG`` write. The register file takes the written field OR ``hw_failed_set``, so the chip's bit is kept. With a refused write the bit is set as the interface specification says. The specification gives the outcome for the refused write only
     - Agrees. Minor gap in the specification
     - Fixed in the specification. The Ordering table states that a failed bit set by the chip in the cycle of a ``CONFIG`` write is kept
     - None at the pins, since the bench cannot place an SPI write in a given ``clk`` cycle. Register file simulation only
   * - C5
     - The chip fails member 1 after a failed write and its bit reaches ``CONFIG`` at a ``clk`` edge. A ``CONFIG`` write that firmware built from an earlier read (same count, failed field 0, for example to change the timeout) lands one cycle or more later. It is served and clears bit 1, and the dispatcher takes member 1 as healthy from the next edge. The row ended without member 1's write, so a later read of that chunk returns old data with no error. Release 1.0 did the same
     - Serious
     - Fixed in release 1.1. Outside the datapath reset a ``CONFIG`` write only adds failed members (the written bits are ORed into the present ones), and failed bits are cleared only inside the datapath reset. Firmware cannot avoid the race alone, because a read and a write over SPI are not atomic
     - Reference model self-check (stale write keeps the bit). Register review case 5 in ``stream``, which fails on release 1.0 (``CONFIG`` shows failed members 00000, expected 00010)
   * - C6
     - Firmware returns member 2 to service by clearing its failed bit with a write of the same count while a degraded write planned without member 2's chunk is in flight. The row keeps its plan and ends without writing member 2, which now reads as healthy and holds the old chunk. This is the same hazard of one row seeing two configurations that the release removes for the count, and no section says when a failed bit may be cleared or how a member is rebuilt
     - Serious
     - Fixed in release 1.1 by the rule of C5. The integration notes state that every row of a returned member is rebuilt or rewritten before it is read
     - Reference model self-check (clear inside the datapath reset). Register review case 6 in ``stream``, which fails on release 1.0. The bench clears failed bits only through the datapath reset
   * - C7
     - First cycle after ``rst_n``. The register file leaves reset within 3 ``clk`` cycles, and the first SPI write can land no sooner than about 4.2 us after ``rst_n`` rises, so no ``CONFIG`` write falls in that cycle. The earliest write of count 3 is served, and one of 4 or 5 is refused because the datapath reset is clear after ``rst_n``
     - Agrees
     - None needed
     - ``minreset`` writes ``CONFIG`` at the earliest after ``rst_n`` and checks a field that the write keeps (see C16)
   * - C8
     - First cycle after a port reset ends. A port reset cannot be cleared while the datapath reset is active, so a count write after it always sees the datapath reset clear and is refused. A write that keeps the count is served
     - Agrees
     - None needed
     - Reading the RTL and the reference model's self-check. No bench case writes a count right after a port reset ends
   * - C9
     - First cycle after the datapath reset ends. The ``CONTROL`` write clears ``datapath_reset`` at a ``clk`` edge and ``config_refused`` reads the cleared bit from the next cycle, so a count write is refused, as the Resets section states. The datapath leaves reset one cycle later (``dp_release_q``). Register writes are at least one SPI transfer apart (about 4.1 us, 470 ``clk`` cycles), so the bench can reach only the earliest write after the clearing write
     - Agrees
     - None needed
     - Reference model self-check (count write after the datapath reset refused). Member count case E1 in ``mbist``, with the earliest write after the clearing one. The first cycle itself is checked only by reading the RTL
   * - C10
     - MBIST. A count write while MBIST runs with the datapath reset clear is refused, and one that keeps the count is served. The datapath reset that follows MBIST is accepted with both port resets still set, and a count written inside it is taken, as the integration notes allow. A datapath reset set while MBIST runs is also accepted, because MBIST holds the ports stopped, and a count written then is taken, which is safe with the datapath held in reset
     - Agrees
     - None needed
     - ``mbist``: register review case 13 after MBIST and member count case C2 (four members inside the datapath reset that follows MBIST, with traffic on the new layout). No case writes a count while MBIST runs
   * - C11
     - Counts 0, 1, 2, 6 and 7 written with ``STATUS[2:0]`` at 111b are refused, the fields keep their values and ``STATUS.refused`` is set
     - Agrees
     - None needed
     - Reference model self-check (all five values, in and out of the datapath reset). Member count cases B1 (0, 2, 6 and 7 inside the datapath reset) and B2 (6 in traffic) in ``mbist``
   * - C12
     - ``STATUS.refused`` already set. A refused ``CONFIG`` or ``CONTROL`` write leaves it set, a served ``CONFIG`` write does not clear it, and only a ``CONTROL`` write that is accepted clears it, as the register table now states. Release 1.0's table said that any ``CONTROL`` write clears it, which the RTL never did. Note that a served write in mid-traffic cannot be told from a refused one while the flag is set, so firmware reads ``CONFIG`` back
     - Agrees
     - None needed
     - Reference model self-check (flag kept over a served write, cleared by an accepted ``CONTROL`` write). ``mbist`` checks the flag after a refused MBIST start, and every member count case clears it with an accepted ``CONTROL`` write before the next refusal
   * - C13
     - With both port resets set and both lanes stopped, firmware writes ``CONTROL`` 0000_0006h. The write is accepted, and ``host_reset`` takes bit 0 OR ``hold_ports``, which is computed before the write, so ``CONTROL`` reads 06h. The host port runs while the completion unit is held in reset, and its ``host_rx_msg_ready`` is high with ``reply_count_q`` at 0, so a queued command is taken and lost without a Register D2H. Writing 0000_0022h starts MBIST with the host port running, the case of R9. The Resets section ignores such writes only "while the datapath reset or MBIST is active", which misses the write that starts them. The design specification's claim under Mapping that the next command reaches the mapper only after a later ``CONTROL`` write does not hold here. The count rule still holds, because ``config_refused`` needs both port resets set. Release 1.0 did the same
     - Moderate. The documented sequences keep both port resets set
     - Fixed in release 1.1. A ``CONTROL`` write that sets ``datapath_reset`` or ``mbist_start`` also holds both port resets, and the Resets section says so
     - Register review case 13 in ``mbist`` (writes 06h and 22h, reads ``CONTROL`` and sends a host command that must stay unanswered), which fails on release 1.0 (``CONTROL`` reads 06h, expected 07h)
   * - C14
     - The specification takes a new count while ``STATUS[2:0]`` reads 111b, and so does the reference model. The RTL also needs ``host_reset`` and ``drive_reset`` set. The two differ only after the write of C13, for the few ``lclk`` cycles before the released port's lanes read running, which is shorter than one SPI transfer. The RTL is the stricter
     - Minor
     - Open. With the fix of C13 a write that starts the datapath reset keeps both port resets, so the two conditions differ only in wording
     - None
   * - C15
     - The mapper clamps a count below 3 to 3 and above 5 to 5, while the dispatcher registers the count without a clamp. The register holds only 3 to 5 (reset 3, every other value refused), as in release 1.0, so the clamp never acts and both units always see one count
     - Agrees
     - None needed. The RTL is frozen
     - Reference model self-check (range refusal)
   * - C16
     - The release 1.0 bench writes the count with a plain ``CONFIG`` write at bring-up and when a run lays the array out again, with changes between 3 and 5 inside one run. Under the patched RTL these writes are refused, so the chip keeps 3 members while the scoreboard lays out 4 or 5, and the later writes of failed members carry the refused count and are refused too. The ``minreset`` check that writes count 5 and expects 3 after a reset pulse behind the write passes now whether or not the reset acts
     - Moderate (bench)
     - Fixed in the release 1.1 bench. Its firmware sets every new count and clears every failed bit through the datapath reset sequence, and ``minreset`` checks the timeout and a failed member
     - All twelve runs on the release 1.1 RTL

The requirements still hold with the changed interface. Three to five
members are served, and firmware sets any count with the sequence in the
Resets section. The two gaps that the first reading found are closed in
release 1.1: a firmware write and a hardware failure meeting on ``CONFIG``
keep the failure (C4, C5), and a port no longer accepts a transfer while
the logic behind it is in reset (C13). The first ``clk`` cycle after the datapath
reset and after ``rst_n`` cannot carry an SPI write, so those cases are
tested at the earliest write instead (C7, C9).

Revision B review
-----------------

Revision B was reviewed on the specification before any layout of it. We
read the requirements, the section Revision B (Where the area is, Stripe
buffer and XOR engine, and the draft of Dispatcher at commit 0bc65c2, read
again at 3f41c27 with the same statements) and the sections that it
changes: Row operations, Lock table, Slots and the reserve, Member commands
and their ends, Host data phases, the data path sections, Fixed latencies
and Floorplan. Of the interface specification we read Registers, Resets and
Ordering. Each claim was checked against the revision B RTL of the stripe
buffer, the XOR engine, the bank wrapper, the lock table and the dispatcher
draft, and the path lengths and timing against release 1.1's final layout,
the only one that exists.

The following cases were worked through, cycle by cycle where the design
adds a read, a gated load, a count in place of a sum or a moved register.
None of them changed the behaviour at a unit's ports:

* Queued small writes and degraded reads at full rate. The XOR pipeline
  keeps its edges, 8 cycles from the read grant to the write, and the skid
  and queue entries load on the same edges as before, from registered
  enables.
* The datapath, host port and drive port resets and ``MEMBER_RESET_DONE``,
  alone and together, in traffic and in the first cycle after each. The new
  registers (``row_xor_q``, ``select_q``, the skid and queue entries and the
  dispatcher's gated groups) are held by the datapath reset, and after it
  each gated group loads only on its own event. Registers without a reset
  (lock keys, descriptors) are read only after an insert has loaded them.
* A member that fails while a command of it times out. The tag goes to
  ``T_END_TIMEOUT`` and then ``T_WAIT_RESET`` and stays there until
  ``MEMBER_RESET_DONE``, and the write then ends as a degraded write.
* The two-pass degraded write. Each member holds at most one list per role,
  and reads and writes start in different sequencer states, so the count of
  started commands per member equals the old sum over tags.
* Lock lookup and insert in one cycle. The read port adds one load to each
  key bit and nothing to the path from the row register.
* MBIST, the register rules of release 1.1 and scan. Nothing that they use
  changed, and every new gate takes ``scan_en`` as its test enable.

We ran a timing query on release 1.1's final database at the slow corner
with its extracted parasitics and 5% derate, and read the placement of the
XOR street registers from it. We ran the stripe buffer unit bench on the
revision B RTL (seed 1) and on two changed copies of the buffer, which are
not kept: one whose row XOR leaves banks 8 to 11 out (seeds 1 to 4) and one
that leaves bank 0 out (seed 1). The documents' parser (docutils 0.19) was
run over the design specification. The design bench was not run on the
changed copies, the protocol models were not run, and B1 and B2 rest on
release 1.1's layout. The last column says which fixes have been made.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The row registers are to stand in the spine between their two street mouths, which gives the bound of about 940 um and no path along a street and the spine in one cycle. Nothing in the flow places them there, and release 1.1's layout did not keep its street registers at their streets either. In its final database ``street_xor_q[136]`` (street 2, banks 4 and 5) stands at (2023, 849) um in the mouth of the east street of banks 6 and 7, and its input from bit 8 of bank 5's read register at (847, 1979) um runs 2,306 um along the street, the spine's height and its width. The registers of street 2 lie a median 1,692 um from their read registers, those of street 5 1,513 um
     - moderate
     - Keep the row registers in a placement region of the spine at each row's height, made by query in the placement script, and check the congestion that they add at the street mouths (runs 12 to 14). Otherwise drop the geometric claims and give the stage's timing from the layout. The edge tables should name a place only where the flow holds it
     - Open. Not measured on runs 19 and 20, whose row stage met setup
   * - B2
     - The section budgets the row stage by its distance from the read registers, but the path that limits the stage starts at the bank select register. In release 1.1's final database the worst path into the street registers runs from ``xor_stage_bank_q[35]`` (bank 11) through the select's buffer tree (2.7 ns) to 64 NAND2 gates and one XOR2 (0.95 ns) into ``street_xor_q[332]``, with +0.94 ns at the slow corner. The flow's report after detailed routing had +0.24 ns on a path of the same shape. Revision B puts a second XOR level behind the same select tree (its synthesized netlist has NAND2, XNOR2 and XOR2 before each row register) and adds up to about 150 um, which takes most or all of that slack, and the section gives no figure for it
     - moderate
     - Give the row stage a budget table like that of the lock lookup, from these paths. To keep margin without a cycle, duplicate each bank's last select register (four copies of 16 loads, 36 registers more than now), which shortens the select tree that took 2.7 ns
     - Fixed: the budget table stands in the specification, section Registers at the bank pins (row stage +2.16 ns at placement, +2.00 ns after the tree and +0.91 ns routed on the build of the write data move). The select registers are not duplicated, since the routed stage keeps more than the 0.10 ns that sign-off needs
   * - B3
     - The stripe buffer unit bench draws XOR source lane k from bank k or k + 4, so banks 8 to 11 are never XOR sources and the row registers of rows 1 and 2 never combine an east bank. A copy of the buffer whose row XOR leaves banks 8 to 11 out passes it (seeds 1 to 4, 260,887 checks each). A copy that leaves bank 0 out fails 325 checks at seed 1
     - minor
     - Draw each lane's bank from all twelve, distinct within one word, so that every row register combines sources from both columns and up to four banks at once
     - Fixed: the bench draws lane k from bank k, k + 4 or k + 8 and the XOR write from all 96 slots, and the copy without banks 8 to 11 fails 991 checks (``tests/unit/README.rst``)
   * - B4
     - The section says that the die shrinks at 52% but gives no outline, and the section Floorplan still derives its core (2,611 um), port bands (371 um) and north band (794 um) from release 1.0. The flow settings now take a core of 2,480 um from 1.30 mm2 of placed cells, which no section derives. Release 1.1 placed 1.70 mm2 of cells (52.8% of 6.82 mm2, less 1.90 mm2 of macros) for 1.253 mm2 synthesized, 1.36 times as much. Revision B synthesizes about 1.085 mm2 (release 1.1 less 0.140 in the dispatcher, 0.017 in the stripe buffer and 0.011 in the XOR engine), which places at about 1.47 mm2 and fills a 2,480 um core to 55%. At 52% the core is about 2,546 um
     - minor
     - Derive revision B's planned outline in the section from the synthesized area and release 1.1's ratio, give the band widths that follow, and keep the final sizing at RTL freeze from the placed layout
     - Fixed: the core is sized from revision B's own placement, 1.359 mm2 of cells and 1.902 mm2 of macros at 52%, 2,505 um (``scripts/core_size.py``), given in the section Revision B, Outline
   * - B5
     - The three tables of the section Where the area is give five widths for six columns. The documents' parser reports that the widths do not match the number of columns and leaves each table out of the built document. The section also refers to a section Cells by unit of revision B that does not exist
     - minor
     - Six widths in each table, and the section that is referred to written or the reference removed
     - Fixed: six widths, and the section Cells by unit of revision B written. No build of the documents runs in CI
   * - B6
     - The dispatcher draft says that the six ends, 1000 to 1101, decode from two bits. ``T_RESERVED`` (1110) and ``T_WAIT_RESET`` (1111) share bits 3 and 2 with ``T_END_TIMEOUT`` (1100) and ``T_END_SKIP`` (1101), so the ends need three bits (bit 3 set and bits 2 and 1 not both set). The RTL decodes the range and is right
     - minor
     - State that the commands on the drive decode from two bits (01) and the ends from three
     - Fixed in the text
   * - B7
     - The draft's argument for reading the row from the lock table rests on two statements that do not hold. A tag is also freed from ``T_RESERVED``. A timed-out read of member 2 goes to ``T_RESERVED``, its row reruns as a degraded read and ends, its list is given back, and the entry is released while the tag still names it as owner. ``MEMBER_RESET_DONE`` then frees the tag, and while member 2 is failed a new operation can take it from ``T_RESERVED``. A released entry's row also changes in every cycle in which it is the table's next free entry, whether or not an operation is inserted
     - minor
     - Restate the argument. Only a pick moves a tag into ``T_SENT`` or ``T_DATA_SENT``, and no pick is made between a pick and the return of its context word, so a tag that is still sent then has been sent since its pick. Its owner is unchanged and still counts the command, so its entry has not been released
     - Fixed in the text. The twelve runs with both inner checkers pass on the dispatcher
   * - B8
     - The section Member commands and their ends says that synthesis warns of 21 reads of the 60-entry tag arrays that can pass the end, and explains each by the end pick, the DMA Setup and the start of read data. In the draft these events reach the tags as one-hot vectors, in which a drive tag of 12 or more selects nothing, and only three indexed reads remain (``tag_owner`` and ``tag_new_list`` at ``tx_tag``, ``tag_new_list`` at ``seq_tag``). The draft's synthesis names ``tag_free`` alone among the tag arrays in its index warnings, where release 1.1's named five. The paragraph describes release 1.1
     - minor
     - Rewrite the paragraph for revision B, with the remaining reads and why their indexes stay below 60
     - Fixed in the text (a sentence on revision B's three reads). The tag index checker stays bound in the second build

Revision B review, second round
-------------------------------

The second round of area work changed three parts of the specification's
section Revision B before their RTL: Per-event next state (measured, not
built), Registers at the bank pins (the write data stage moved ahead of
the crossbar) and Link port depths (the drive port's slot queues at 8
rows). A reviewer who had no part in them read the requirements, these
subsections at commits 270b6ff, be32258 and 133db74, the sections that
they touch and the RTL behind them, and worked through queued small writes
and degraded reads at full rate on both ports, each reset alone and all
together with an access in the first cycle after each, a member failing
and a member command timing out mid-command, MBIST with a forced fault and
the register rules. The reviewer ran no chip simulation or flow, only a
small model of the host transmit slot queue. The last column gives what
was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - A host read at four or five members whose row starts one sector into a chunk, with 16 or more sectors in the row. Its first Data FIS takes 7 slots of chunk A and 8 of chunk B in adjacent cycles, and its 16th slot is the first of chunk C, which waits at least 3 cycles behind the context read of the next member. The host transmit queue's ready register is loaded while two more slots fit, so after 15 slots and a pause it stays low, the 16th slot waits in the dispatcher's slot stage for good and the Data FIS never leaves ``T_SLOTS``. The model hangs at first sector 1 with 16, 17, 24 or 31 sectors. The locked design bench does not reach the case. The same rule governs the drive queues that the change cut to 8 rows
     - serious
     - The ready register follows the queue after the cycle's push, pop and flush, so that a queue takes a slot whenever one row is free (specification, section Slot queue ready), on all four queues
     - Fixed. The link port bench hands the last slot of the longest Data FIS 1 and 5 cycles after the others, in both roles, and fails on the old rule ("the port took 15 of 16 transmit slots and the Data FIS did not start"). The extra bench's ``host_read_offset`` run (a 16-sector host read at sector 1 of a row at five members, and at sector 9 and at four members) hangs on the old rule ("not done after 400 us, 0 of its sectors sent") and passes on the new one. Its ``header_only_write`` run drives the stale slot that a header-only host Data FIS leaves in the receive queue and checks that the damage stays inside the bad tag
   * - C2
     - The routed build of the write data move loses 2.2 ns on the new paths into ``A_DIN`` (+2.72 ns after the tree, +0.48 ns routed), where the decision assumed a joined path keeping over 1 ns. Two paths whose RTL did not change end under the 0.10 ns that sign-off needs in the flow's own timing after the ECO (``tag_state[42][2]`` +0.092 ns, ``mbist_en`` to bank 1 ``addr_q[0]`` +0.093 ns; sign-off read +0.136 and +0.135 ns), and global routing found 31% more gcells over capacity
     - moderate
     - Record the routed loss and the two paths in the subsection, and close the layout with the new nets placed and sized for it
     - Recorded in the specification (Registers at the bank pins, Open in the layout). Left to closure; the frozen first pass gives the routed figures
   * - C3
     - Slew at the ``A_DIN`` pins against 0.60 ns: bank 3 ``A_DIN[23]`` at the limit at placement, 13 pins up to 0.537 ns against the flow's aim after the tree, bank 4 ``A_DIN[62]`` at 0.66 ns at global route before repair. Repair cleared them, with little margin, and the subsection did not say so
     - moderate
     - Record the slews by stage, and give the new drivers the same fix as C2
     - Recorded in the specification. Sign-off's electrical check on the frozen first pass (run 21) found one slew over its limit on a path into ``A_DIN[46]`` of bank 9 (2.517 ns against 2.507 ns). The ECO's slew repair now aims a tenth under the limit, and run 22's electrical check passed
   * - C4
     - Four passages still put the write data register at the pins: the Revision B pipeline table and its text, the XOR pipeline table (edges 0 and 6), SRAM read cycle and Early macro clock, whose hold table rests on that register
     - minor
     - Amend them to the new stage
     - Fixed in the text; the data pins' hold is given as measured (+0.18 ns after the tree, +0.064 ns routed, fast corner)
   * - C5
     - Figures that disagree: synthesized cells (61,524 against 61,492), registers (12,184 against 12,505), 1.27 against 1.28 ns, 3.64 against 3.65 ns
     - minor
     - One source per figure, named
     - Fixed: the subsection names the synthesis report, ``make area`` and sign-off's count for each
   * - C6
     - ``scripts/area/table.py`` no longer finds the bank pins' write data rows, and ``make area`` charges the logic that feeds only macro pins to the chip's top. The wrapper's ``DATA_REGISTER = 1`` branch is used nowhere, and the wrapper's unit bench tests only that branch
     - minor
     - Correct the area tables, drop the unused branch, test the wrapper as the chip uses it
     - Fixed: the parameter and its branch are gone (synthesis byte-identical), the wrapper bench gives the word a cycle after the request and fails 17 of 17 reads on a copy with the old register, and ``make area`` charges macro-pin logic to its unit
   * - C7
     - The results give ``clk`` setup only. After the tree the moved build has ``lclk`` at -0.226 ns on 2 endpoints (``drive_tx_data[6]``) against -0.033 ns on 20 in run 20
     - minor
     - Add ``lclk`` setup by stage
     - Fixed in the text (routed +0.111 ns against -0.114 ns on run 20)
   * - C8
     - Per-event next state says that the unchanged RTL gives the same netlist, so the differences come from the prototypes alone, and then that other units moved by up to 213 cells
     - minor
     - Each prototype causes its differences, which are not confined to its own logic
     - Fixed in the text
   * - C9
     - The age prototype is said to stamp at its command's pick; the RTL clears an age at the command FIS pick, at the port's acceptance of the command frame and at the take, and the prototype is exact only because it stamps at all three
     - minor
     - Name all three
     - Fixed in the text
   * - C10
     - Three dispatcher cell counts (30,640, 30,572 and 30,620) stand without their builds
     - minor
     - Name the build of each
     - Fixed in the text
   * - C11
     - The ages decision cites only ``make area`` (-56 cells); synthesized alone, the prototype grows the dispatcher by 140 cells, and its worst slack moves from -0.32 ns to +0.13 ns
     - minor
     - Give both figures
     - Fixed in the text; the decision stands

The reviewer found these sound: the per-event claims about the dispatcher
RTL (priorities of retry, DMA Setup, Data FIS pick and end in one cycle, the
states that take and release check, ages counting only in the four states
on the drive, every tag at age 5 leaving in the next cycle) and that the
timed-out tag states are kept; the write data move cycle for cycle, with
reset, the first grant after the datapath reset, read data three cycles
after a wrapper's request, the combined XOR word five cycles after the grant
and eight cycles from the read grant to the write; MBIST, which writes
through its own pins; the joined-path estimates, the row stage's budget and
the distance to the farthest bank pin; the receive FIFO's 489 ns (56 cycles)
at 8 rows against a 32-cycle slot wait and 3-cycle grant; the transmit
FIFO's 13 cycles at 4 rows and 100 MB/s each way with HOLD acting on the
serial side only; the seven header DWORDs; the drive slot queues at 8 rows,
their flushes on a port reset and their ready table.

Members' BSY review
-------------------

The members' BSY changed the drive port's pick rules, the order of
firmware and chip frames and the Data FIS bound. A reviewer who had no
part in the change read the requirements, the interface specification
(Drive port, Ordering, Throughput and forwarding latency), the design
specification's pick rules, the integration notes (Start-up, Member
errors) and the RTL behind them at 11c1f23, and worked through lost and
late Register D2H FISes, same-cycle events, firmware frames that are not
reset frames, pauses with a frame picked, requested or on the lane, two
members resetting at once, a member failing while busy, and the Data FIS
bound. The reviewer ran no simulation or flow. The last column gives what
was done.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - A member's Register D2H that arrives with bad status is not passed on, so the member stays busy. Its command completes by its Set Device Bits FIS, the member's next commands stay in ``T_NEED``, which has no age, and their rows never end, with nothing in ``MEMBER_EVENTS``. While that command waits, every due Data FIS waits 640 ``lclk`` between two Data FISes
     - serious
     - BSY also clears at the member's DMA Setup or Set Device Bits FIS that names the command which set it (6b51642). Frames about other commands do not clear it, because they can have left the member before the command reached it
     - Extra bench run ``member_bsy_lost_d2h``
   * - M2
     - Firmware's own command to a member (an unsupported SET FEATURES while ``drive_enable`` is set) does not set BSY, so the chip can send a queued command during it, and its Register D2H clears BSY for the chip's own command
     - moderate
     - The interface specification now lets firmware send such commands only while ``drive_enable`` is clear or the member is failed
     - Fixed in the text
   * - M3
     - ``MEMBER_RESET_DONE`` is to be written after the member's signature, which does not reach the mailbox while ``drive_enable`` is set, so firmware waits out a reset time that is not given. A drive slower than that loses the reissued write, which then times out again and fails the member
     - moderate
     - None in this layout: passing the signature to the mailbox while the reset frame is open is an RTL change. Listed as open in the README
     - Open, no run
   * - M4
     - The forwarding latency rule gives a due write Data FIS its turn at a free lane, and the BSY wait idles the lane with a Data FIS ready
     - moderate
     - The BSY wait is gone (4821f7c): a command held by its member's BSY cannot be picked and no longer holds a due Data FIS at a free lane, and the Data FIS bound is 13,115 + 45 ``S`` again
     - Extra bench run ``data_turn_bsy``
   * - M5
     - The integration notes' four-member read row and its note predate the change, the pick rules speak of picks where the turn now moves at the hand-over, and a firmware frame can no longer lengthen the window after a DMA Setup
     - minor
     - Row and note from run 30, wording and window fixed
     - Fixed in the text

The reviewer found these sound: the Data FIS bound (8,615 + 45 (``S`` +
``T``) with ``T`` at most 100, plus five stretches of 640, 16,315 + 45
``S``, 39 timeout units at ``S`` = 20), the BSY wait count and its reset at
a Data FIS hand-over, the same-cycle events of a Register D2H with a drive
port reset, ``MEMBER_RESET_DONE``, a bad command status or a pause, the
reset frame detection, the order of firmware and chip frames with no
starvation or deadlock, a pause with a frame picked or handed over, write
data after a reset frame, two members resetting at once, a failed member's
BSY through the datapath reset, and the integration notes' rates. The BSY
wait, its count and the five stretches of 640 in the bound went with the
fix of M4.
