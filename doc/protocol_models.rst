Protocol models
===============

The stripe lock is the part of Starling-RB whose ordering and replay rules decide
whether data survives, so we model-checked it before the lock table and
dispatcher RTL is written. There are two Murphi models in ``model/murphi``, run
by ``make model`` through ``model/run_models.sh`` (Rumur, verifier compiled with
``gcc -O2 -mcx16``, five minutes per run). CI does not run them.

Stripe-lock protocol model
--------------------------

``stripe_lock.m`` follows the messages of one small array: host NCQ commands,
the mapper, the lock table, the dispatcher with its slot pool and member
contexts, three member drives and the completion unit. A message that arrives
in a state that does not expect it stops the run.

* The host sends two commands in order, each a read or a write of one or two
  chunks anywhere in two rows. Every write inverts the chunks it covers, so a
  lost write always changes the data.
* The mapper cuts a command into row operations in row order and finishes it
  before the next. Each operation takes the lowest free lock entry and, on a
  hit, waits on the youngest entry of its row.
* The dispatcher plans reads, degraded reads, read-modify-writes,
  reconstruct-writes, full-stripe writes and degraded writes from the members'
  state, takes slots, issues member commands on the lowest free member tag and
  computes parity as an XOR of one-bit chunk values. A write starts its data
  writes when its data phase has ended and its parity write in a later step,
  so member ends, faults and other rows' steps can fall between the two. A
  write's data phase may end while its member reads are still out, and the
  data start waits for them.
* Drives execute their queued commands in any order. A member command ends as
  completed, failed (NCQ error, which also aborts the rest of that drive's
  queue and marks the member failed), timed out (tag kept reserved, late
  frames discarded) or aborted by a drive port reset (frames refused until
  firmware resets the members and enables the port).
* Host data phases open in lock-table order, and a tag goes out in Set Device
  Bits once all its row operations have ended.

The checks are:

* Ownership: at most one unblocked entry holds a row, and no member read of a
  row is issued to a member that another operation of that row is between
  reading and writing.
* Data: every host read returns the value of the last write before it in
  lock order, and every row that no entry holds can be rebuilt to the
  acknowledged data with matching parity. The slot count always adds up.
* Order: data phases arrive at the host in command and row order, and Set
  Device Bits names a tag only when it is outstanding, its data has moved and
  none of its row operations is left.
* Deadlock: every reachable state other than the finished one has a move
  (Rumur's ``stuck`` detection).

Lock-table pipeline model
-------------------------

``lock_pipeline.m`` has one rule per clk cycle. Its inputs are the mapper's row
(taken only while the registered free entry is valid, which is the mapper
stall) and the dispatcher's end of one unblocked entry. Its registers are the
tables the RTL needs: valid, row, blocked, tail (youngest of its row), next
(successor pointer with its valid bit) and the precomputed free entry, which
is the lowest entry free after the cycle's insert and release. The lookup
compares the incoming row with every registered entry, so a command inserted
in one cycle is seen by the next without a bypass.

It checks that no two unblocked entries hold one row, that an entry is
unblocked only when no older entry of its row is left, that every blocked
entry is the successor of an older entry of its row, that each busy row has
exactly one youngest entry, and, as a liveness property, that the table can
always drain (no entry leaks).

Sizes and run times
-------------------

The runs below are from ``model/run_models.sh``. The states are those of the
models as they stand. The times of ``stripe_lock`` and ``stripe_lock_tight``
were taken with 8 verifier threads before the parity step of rule 14 was
added (24,994,021 and 14,950,841 states then), and they are scaled here by
the number of states. With 2 threads on a shared machine the runs took 922 s
and 267 s, so the five-minute limit needs the 8 threads.

.. list-table::
   :header-rows: 1

   * - run
     - size
     - states
     - time
   * - ``stripe_lock``
     - 3 members, 2 rows, 2 commands, 2 entries, 2 tags per member, 7 slots (3 kept for the oldest), 1 fault event
     - 29,714,275
     - about 150 s
   * - ``stripe_lock_tight``
     - as above with 5 slots and 2 fault events
     - 16,073,972
     - about 85 s
   * - ``lock_pipeline``
     - 4 entries, 2 rows, one insert and one release per cycle
     - 633
     - under 1 s

A fault event is a member NCQ error, a timeout or a drive port reset. The wide
run with two fault events did not finish in five minutes (over 63 million
states), so two events are checked only with the tight slot pool, where at
most one operation runs beside the oldest.

What the models leave out
-------------------------

* Bad status on a host Data FIS, and so the ERR path. The rule (ERR on bad
  status, member writes only after good status on every host frame of the
  row) is taken as given.
* Two failed members, where the array is lost and ERR is the correct answer.
  The fault budget never reaches a second failure.
* Four and five members, chunks of more than one sector, sector offsets, and
  XOR jobs wider than three sources. Reconstruct-write appears only as the
  degraded form, because with three members a write of two chunks is a
  full-stripe write.
* Tag reuse by the host, more than two commands, the datapath reset and MBIST.
* In the wide run, two fault events in one trace.
* Crossbar, XOR pipeline and link timing. Member data and host data each move
  in one step, and the parity jobs of a row are one step between its data
  writes and its parity write.
* A read and a write of one member in one row at once. A row operation holds
  one command per member, so a data start before the row's reads have ended
  cannot be expressed. Rule 14 and the testbench cases of the dispatcher
  write order review cover it instead.

Rules for the specification
---------------------------

Writing the models forced these decisions. Each is stated as the rule the
specification and the RTL must follow.

#. An entry is inserted into the lowest free entry, and a hit waits on the
   youngest valid entry of its row, found from a tail bit kept per entry.
#. When the dispatcher ends the owner of a row in the same cycle that a
   command for that row is looked up, the new entry is inserted unblocked and
   no successor pointer is written into the ending entry.
#. The dispatcher ends at most one row operation per cycle, and an entry is
   seen by the dispatcher from the cycle after its insert.
#. A younger row operation may take k slots only if at least 40 slots stay
   free after it takes them. Only the oldest row operation may go below 40.
#. A degraded rerun frees the slots of the failed attempt and takes its new
   slots as the oldest operation would.
#. A member command gets the lowest member tag that is neither in use nor
   reserved.
#. A member NCQ error marks that member failed at once, and every other
   command that firmware names for that drive ends as aborted.
#. A read plan rebuilds around the failed member when there is one. An aborted
   read of a healthy member is then reissued to that member, and a degraded
   read around the aborted member is used only while no member is failed.
#. An abort caused by a drive port reset is never counted against a member.
   Such a write is reissued every time once the port is enabled again, and
   only a second abort from an NCQ error or a timeout marks the member
   failed.
#. A timed-out member write is reissued only after firmware has reset that
   member, because the drive can still execute the first copy.
#. Resetting one member ends every outstanding command of that member as
   aborted and frees its reserved tags.
#. An aborted or failed write to a member that is already failed is not
   reissued, and the row ends as a degraded write.
#. A write row operation keeps its slots through read replans and reissues.
   Only a read releases its slots for a rerun.
#. The data writes of a row start once its data phase has ended with good
   status and its member reads have ended. The parity write starts only
   when the parity jobs have ended, and the row ends only after it. The
   parity follows the plan that the row was admitted with, so a data write
   that fails during the parity jobs does not change it.

What the models found
---------------------

Three counterexamples contradict the decisions as written. The models now
follow the fixed rules above and pass, and each old rule stays as a fault
switch (``model/run_models.sh --fault``) that must still fail.

**Two drive port resets mark two members failed.** Tag 0 writes chunk 0 of
row 0, a read-modify-write. Both member writes are outstanding when a drive
port reset aborts them. After firmware re-enables the port they are reissued,
and a second port reset aborts the reissues. The rule "if the reissue fails or
is aborted again, the member is marked failed" then fails members 0 and 2, and
the array is lost without a media error. Rule 9 fixes this (fault switch 8).

::

   Rule "dispatcher issues member command", m: 0, e: 0 fired.
   Rule "dispatcher issues member command", m: 2, e: 0 fired.
   Rule "drive port reset" fired.
   Rule "dispatcher handles write end", m: 0, e: 0 fired.
   Rule "dispatcher handles write end", m: 2, e: 0 fired.
   Rule "firmware resets members and enables port" fired.
   Rule "dispatcher issues member command", m: 0, e: 0 fired.
   Rule "dispatcher issues member command", m: 2, e: 0 fired.
   Rule "drive port reset" fired.
   Rule "dispatcher handles write end", m: 0, e: 0 fired.
   Rule "dispatcher handles write end", m: 2, e: 0 fired.
   Assertion failed: second member failed

**A timed-out write reissued at once is overwritten by its first copy.** Tag 0
writes chunk 0 of row 0 (read-modify-write), tag 1 writes both chunks of row 0.
Tag 0's data write on member 0 times out, is reissued on member tag 1 while
the drive port is still enabled, and completes. Tag 0's row ends, tag 1's
full-stripe write completes, and then member 0 executes the first copy of tag
0's write. Member 0 now holds tag 0's data under tag 1's parity, and tag 1's
acknowledged write to chunk 0 is lost. Rule 10 fixes this (fault switch 6).

::

   Rule "firmware times out member command", m: 0, t: 0 fired.
   Rule "dispatcher handles write end", m: 0, e: 0 fired.
   Rule "dispatcher issues member command", m: 0, e: 0 fired.
   Rule "drive completes command", m: 0, t: 1 fired.
   Rule "dispatcher ends row operation", e: 0 fired.
   ...
   Rule "drive completes command", m: 0, t: 1 fired.
   Rule "drive completes command", m: 0, t: 0 fired.
   ...
   Rule "dispatcher ends row operation", e: 1 fired.
   Invariant "no acknowledged write lost" failed.

**A degraded rerun around a healthy member needs the failed one.** Tag 0 reads
both chunks of row 0. Member 0 reports an NCQ error and is marked failed, and
the read on member 1 times out. The rule "a failed or aborted read reruns its
row as a degraded read" rebuilds around member 1, which needs member 0, so the
tag would end with ERR although member 1 still holds its data. Rule 8 fixes
this (fault switch 7).

::

   Rule "dispatcher issues member command", m: 0, e: 0 fired.
   Rule "dispatcher issues member command", m: 1, e: 0 fired.
   Rule "drive NCQ error", m: 0, t: 0 fired.
   Rule "firmware times out member command", m: 1, t: 0 fired.
   Rule "dispatcher ends read phase", e: 0 fired.
   Rule "dispatcher allocates slots", e: 0 fired.
   Error: row cannot be rebuilt with one member failed

**The lock table needs a bypass for a same-cycle release.** A command for row 0
is inserted into entry 1 and hits entry 0, which the dispatcher ends in the
same cycle. The successor pointer is written into the entry that is being
freed, so entry 1 stays blocked with no owner and the row hangs. Rule 2 fixes
this (pipeline fault switch 4).

::

   Rule "clock", insert: true, in_row: 0, release: false, done: 0 fired.
   Rule "clock", insert: true, in_row: 0, release: true, done: 0 fired.
   Invariant "every waiter is linked from an older entry of its row" failed.

The counterexamples above take 32 s (switch 6) and under 2 s each (switches 7
and 8, pipeline switch 4). The other fault switches confirm rules that were
already decided, and each gives its counterexample within 1 s.

.. list-table::
   :header-rows: 1

   * - switch
     - broken rule
     - counterexample
   * - ``stripe_lock`` 1
     - lock released at the last member completion of the read phase (design review R5)
     - tag 0 read-modify-write of chunk 0 in row 0 finishes its reads and releases the row, and tag 1 then reads member 0 before tag 0 writes it: "read inside another operation's read-modify-write window"
   * - ``stripe_lock`` 2
     - aborted member write ends without a reissue
     - RMW write aborted by a port reset, row ends, member keeps old data under new parity: "no acknowledged write lost"
   * - ``stripe_lock`` 3
     - no slots kept for the oldest operation (5 slots)
     - younger full-stripe write of row 1 takes 3 slots, the older one of row 0 cannot start, and the younger's data phase waits on it: deadlock
   * - ``stripe_lock`` 5
     - slot test made before the allocation (5 slots)
     - 4 slots free, younger read-modify-write takes 3, the older full-stripe write needs 3: deadlock
   * - ``stripe_lock`` 4
     - timed-out member tag freed at once
     - the drive completes the timed-out read late: "member completion for a free tag"
   * - ``stripe_lock`` 9
     - row ends when its data writes have ended, before its parity write
     - tag 1's read-modify-write of chunk 3 in row 1 writes member 0, and the row ends while the parity jobs run: "parity matches data"
   * - ``stripe_lock`` 10
     - parity taken again without the chunk of a data write that fails during the parity jobs
     - tag 1's full-stripe write of row 1 starts its data writes, an NCQ error on tag 0's read fails member 2 before its write is sent, and the parity leaves out member 2's new chunk: "no acknowledged write lost"
   * - ``lock_pipeline`` 1
     - lookup misses the entry inserted in the previous cycle
     - two back-to-back commands to row 0 are both unblocked
   * - ``lock_pipeline`` 2
     - waiter chained to the oldest entry of its row
     - the third command to row 0 overwrites the oldest entry's successor pointer
   * - ``lock_pipeline`` 3
     - release unblocks every waiter of the row
     - three commands to row 0, the first ends, and both waiters are unblocked

Directed tests
--------------

Each counterexample becomes a directed test for the testbench.

.. list-table::
   :header-rows: 1

   * - counterexample
     - test
   * - two port resets
     - RMW write with both member writes outstanding, drive port reset, re-enable, reset again before the reissues end; expect no member failed, the write reissued and read back correct
   * - timed-out write reissued at once
     - member write timed out while the drive holds it, then a full-stripe write of the same row, then the drive completes the first copy late; expect the reissue to wait for the member reset and the row to read back the second write
   * - degraded rerun around a healthy member
     - one member failed by an NCQ error, then a timeout on a read of another member of the same row; expect the read reissued to that member and good data with no ERR
   * - same-cycle release and insert
     - a command for a row looked up in the cycle its owner ends; expect the new row operation to start and finish, with no entry left blocked
   * - lock released at read completion (R5)
     - two read-modify-writes of one row whose reads complete together, then a degraded read of the first chunk; expect parity to match and the read to return the second write
   * - aborted write without reissue
     - RMW whose data write is aborted by a port reset while the parity write completes; expect the data write reissued before the tag completes
   * - no slot reserve, and the test before allocation
     - full-stripe writes and degraded reads at 5 members with the slot pool filled by younger operations, including a younger operation that would leave fewer than 40 slots; expect the oldest to start and no hang
   * - timed-out tag freed
     - member read timed out and completed late by the drive after a new command could take its tag; expect the late frames discarded and the tag unused until the member is reset
   * - lookup misses previous insert
     - two commands to one row in back-to-back cycles; expect the second blocked until the first ends
   * - waiter chained to the oldest entry
     - three commands to one row back to back, then releases; expect them unblocked one at a time in arrival order
   * - release unblocks every waiter
     - same as above, checking that only one waiter starts per release
   * - row ends before its parity write (switch 9)
     - ``dispatcher_review_1`` and ``dispatcher_review_2``: a younger command to the row sends no member command before the parity write has completed
   * - parity without a chunk whose write failed (switch 10)
     - ``dispatcher_review_6`` and ``dispatcher_review_9``: a data member fails while the parity jobs run, and its new chunk reads back rebuilt
