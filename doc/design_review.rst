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
     - ``link_mbps`` counts lost data-phase cycles against the forwarding latency
     - ``stream``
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
