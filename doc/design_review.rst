Kochab-PWC design review
========================

The plan was reviewed before any design work, by working concrete cases through it and recomputing its
budgets. Each row below is a fault that was shown with a failing case, the fix made in the plan, and the
test or run that covers it. Rows 1 to 10 are the findings of that review. Rows S1 to S4 come from a second
reading of the plan and the requirements. All four held against the plan and are fixed as shown.
Sections named in the table are those of Kochab-PWC plan.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - A partial-write hit to line X accepted at edge 0 reads X at edge 2 and writes the merged line at
       edge 5 or later. A read or write of X accepted at edges 1 to 4 passes stage I, because the merge
       holds no hazard entry and writes no tag row, so the read returns the old line or the merge undoes
       the younger write. A replay after a tag correction has the same window.
     - High
     - Stage I sends an operation back while an older one in T to C, or a pending second pass, will
       still write the tag row or any data of the same set (rule 1 of section Stage-I checks and request
       places). The match is on the set, wider than the line match first proposed, so it also covers S2.
     - bench run test=spacing
   * - 2
     - Full-line write misses to X and Y of one set, accepted a cycle apart, both read state and PLRU
       before either updates them and choose the same way. The tag row has no write mask, so Y's row
       write from its stale read erases X after X has completed OK.
     - High
     - State and PLRU are flip-flops read and written in T. Stage I holds back same-set operations while
       an older one will still write the set's tag row, and a row write rewrites the other three ways
       from the same operation's read.
     - bench run test=spacing, and the pipeline model of ``make model``
   * - 3
     - A partial write that waits in stage I on the hazard entry of a fill to its line holds stage I,
       which the fill needs in order to retire. The slice stops for all hosts, and even without the
       deadlock the other hosts' hits wait a memory round trip.
     - High
     - A request that must wait leaves stage I and waits in its place. Stage I goes in fixed priority to
       second passes, fills, walker accesses, eligible places and new requests. Same-line requests keep
       their order, and reads do not wait on read-miss entries. The places replace the plan's retry
       queue (see Departures from the plan).
     - bench run test=miss, and the message and pipeline models of ``make model`` (deadlock)
   * - 4
     - Host A's partial-write miss waits on memory while a flush of A starts and the walk passes the
       line's set. The fill then allocates the line as M for A after the walk, and if A's way mask is
       cleared the fill can never allocate and its entry never frees.
     - High
     - The flush fences the host, waits until no stage, place, hazard entry or return slot holds an
       operation of it, then walks, and reports done only when its last write-back has left on
       ``mreq``.
     - bench run test=flush
   * - 5
     - After power-up all lines are I but the tag macros hold random bits. A random (50,43) entry is
       uncorrectable with probability 77/128, so nearly every set reports a top-class tag error on its
       first request and replays without end. An injected double error in a valid tag loops the same way
       and stalls the walker.
     - High
     - Only valid ways' syndromes count. An uncorrectable error in a valid way is logged, the way set to
       I with any loss of M data logged, the entry rewritten clean, and the operation replayed once. A
       replay that meets a tag error again treats those ways as invalid and is not replayed again.
     - bench run test=errors, and bench run test=reset (first access to every set from a random start
       state)
   * - 6
     - With one free hazard entry, requests admitted at three consecutive edges all count it, since a
       miss is known only in T. If all three miss, the later ones reach T with no entry and no defined
       action.
     - Medium
     - A miss that needs a hazard entry, return slot or write-back entry and finds none in T is sent back
       with no change of state and keeps its place (rule 3).
     - bench run test=miss (table held full by withheld credits and returns, then released)
   * - 7
     - A poisoned memory return stored as M decodes on its next read as an uncorrectable data error,
       which outranks the poisoned return, logs a healthy row as failing, and repeats on each eviction.
       A fixed check pattern would also let some poisoned words decode as clean.
     - Medium
     - Poison is stored as the computed check bits XOR 8'b0000_0011, which always gives the reserved
       syndrome 8'h03, reported as POISONED without the uncorrectable status (Kochab-PWC memory map,
       section Check bits and poison).
     - bench run test=errors
   * - 8
     - With the south pins in the stated order, about 2,060 bus nets cross the middle of the row (request
       data to the return slots and lanes 2 and 3, read-miss data to the response pins, fills to lanes
       0 and 1, write-backs from lanes 0 and 1), against about 1,540 usable M4 and M6 tracks.
     - High
     - The data path is sliced by lane throughout, each lane holding its quarter of the return slots,
       write-back queue and response data, and fills and read-miss data pass through the lanes. 1,009
       nets cross, against 1,750 usable tracks (section Track budget at the middle of the row).
     - Placed run, its global-route overflow and congestion map at the cut line
   * - 9
     - The lane pairs draw about 1.8 W/mm2 from the macros alone. Scaled from a grid fed at one point
       per rail every 50 um on M9 that drops 2.7% at 1.6 W/mm2, the lanes would drop about 3% before cell
       power, against a limit of 2%.
     - Medium
     - The supply is taken from bumps on a 40 um pitch for each rail, each a pad about 16 um wide given
       to sign-off as source points along the M9 straps under it. The integration notes state the
       assumption, and the M8 and M9 mesh is sized from the drop map.
     - Routed run, its sign-off power and IR report (``ir_drop_pct``) at the activity of bench run
       test=workload, and the committed drop map
   * - 10
     - With ``rsp_ready`` going into a flip-flop, the response register's load at edge 6 uses the ready
       sampled at edge 5. Holding the beat sends it twice, and advancing on stale ready loses it when
       the switch drops ready. The only safe registered scheme sends in alternate cycles, half of 70.4
       GB/s. ``axil_bready`` and ``axil_rready`` fail the same way.
     - High
     - The three ready inputs act in the cycle they are sampled, driving their channel's output register
       enables. All other inputs still go straight into a flip-flop. The enable is one OR with the
       register's own valid (see Departures from the plan).
     - bench run test=random and bench run test=hit, and the routed run's timing of ``rsp_ready`` to
       the enables
   * - S1
     - Only requests are checked in stage I. A full-line write miss Y takes way 0 of set 5 and is in T,
       and a fill for Z to way 1 wins stage I in the same cycle and reads the same row of ``T[0]``. Y's
       tag is written, then the fill rewrites the row from its earlier read and puts the old tag back in
       way 0, now M with Y's data under another line's address.
     - High
     - Held for the plan. Fills and walker accesses are checked in stage I like requests, a fill against everything but its
       own hazard entry, and are held at their source on a match. Fills count among the older
       operations that requests are checked against (rule 1).
     - bench run test=spacing and bench run test=miss
   * - S2
     - Host 0 allocates only in way 0, which holds V as M. A partial write to V is in stage I in cycle 0
       and a full-line write to Y of the same set in cycle 1. The merge writes no tag row and Y is
       another line, so Y passes, misses, evicts V before the merged data is written, and the late merge
       then overwrites Y in way 0. Both writes are lost.
     - High
     - Held for the plan. A pending merge or replay writes data of its set, so under the set-granular
       rule 1 each later operation of that set waits until the merge's second pass has written.
     - bench run test=spacing
   * - S3
     - All hazard entries are busy. Partial write W1 to X goes to the retry queue and W2 to the same byte
       joins behind it. W1 leaves the queue when an entry frees, but a miss already in T takes it, so W1
       finds none in T and rejoins behind W2, which then runs first. If a new request has taken W1's
       place in the queue meanwhile, W1 has nowhere to go, and stalling T would block the fills that
       free entries.
     - High
     - Held for the plan. Every accepted request owns a place from acceptance until it can no longer be
       sent back. A request sent back keeps its place and its age, so same-line requests pass stage I in place-age order, and
       admission needs a free place, so a send-back never needs a new one.
     - bench run test=miss and bench run test=spacing
   * - S4
     - The synchroniser's output falls asynchronously into the synchronous reset logic of the ``aclk``
       flip-flops. If ``aresetn`` falls just before an ``aclk`` edge while a way-mask write is crossing to
       ``clk``, the write request can change inside its setup window, so part of the mask or the wrong
       register is written, though this reset must keep the configuration. Simulation and static timing
       both pass.
     - Medium
     - Held for the plan. Each synchroniser is followed by two plain flip-flops of its clock, whose output is distributed,
       so each reset both asserts and releases on a timed clock edge. The minimum reset length is set
       to 8 cycles of the reset's own clock (section Minimum reset length).
     - bench run test=reset (each cycle of an ``aclk`` to ``clk`` register transfer), and sign-off timing
       of the reset nets in both modes

The review also noted that the kit's simulation models of ``fakeram_256x128`` and ``fakeram_256x64`` OR
each write into the old word, and that ``fakeram7_64x256`` comes with an empty model. The project uses its
own models of all three shapes in the testbench and sign-off.

Departures from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 8 28 30 34

   * - Row
     - The plan
     - The fix
     - Reason
   * - 3, S3
     - A retry queue of 4 entries that a waiting request joins.
     - ``RETRY_ENTRIES`` raised to 8 request places, each held from acceptance until the request can no
       longer be sent back.
     - A request sent back from T must find its place still there and keep its age, and a place that
       holds the data lets a waiting request keep its order without a second copy.
   * - 1, S1, S2
     - Stage I matches the set for tag-row writes and the line for data writes, of requests and walker
       accesses only.
     - The match is on the set for both kinds of write, for all operations, fills included.
     - A victim choice can evict or overwrite any way of the set, so a line match misses S2.
   * - 5
     - An uncorrectable tag error is replayed once.
     - A replay that meets a tag error again treats the erring ways as invalid.
     - An error that the rewrite does not clear would otherwise replay without end.
   * - 10
     - The ready inputs drive their output register enables through buffers alone.
     - The enable is the ready OR NOT the register's own valid, one gate at the root of the buffer
       tree.
     - An empty register must load whatever the ready, or ``rsp_valid`` would wait for ``rsp_ready``,
       which the interface forbids and which stalls a switch that waits for valid. The OR's second
       input is a local flip-flop, so it costs one gate delay of the 472 ps budget.
   * - S4
     - Each reset asserts asynchronously and is released through its synchroniser.
     - The reset synchroniser has two more plain flip-flops, and the minimum reset length is 8 cycles of
       the reset's own clock.
     - The distributed reset must assert on a timed edge, and the two stages add to the time a reset
       takes to reach the logic.
