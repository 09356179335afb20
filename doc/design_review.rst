Kochab-PWC design review
========================

The plan was reviewed before any design work, by working concrete cases through it and recomputing its
budgets. Each row below is a fault that was shown with a failing case, the fix as built in the RTL (or the
reason there is none), and the test or run that covers it. Rows 1 to 10 are the findings of that review.
Rows S1 to S4 come from a second reading of the plan and the requirements, and all four held against the
plan as it then stood. Rows M1 to M3 were found by the pipeline model run against the plan's rules, and
rows M4 and M5 by the model run against the rules as built. Sections named in the table are those of
Kochab-PWC plan. Bench runs are named as ``bench run test=NAME``, and ``make model`` runs the Murphi
models of Kochab-PWC protocol and pipeline models.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 37 20

   * - No.
     - Failing case
     - Severity
     - Fix as built
     - Covered by
   * - 1
     - A partial-write hit to line X accepted at edge 0 reads X at edge 2 and writes the merged line at
       edge 5 or later. A read or write of X accepted at edges 1 to 4 passes stage I, because the merge
       holds no hazard entry and writes no tag row, so the read returns the old line or the merge undoes
       the younger write. A replay after a tag correction has the same window.
     - High
     - From the end of its first T pass to the end of its merge pass, the partial-write hit closes its set
       in stage I to requests, fills and walker accesses. An operation that was already in I when the
       merge started is voided in T, because the operation in D started a merge. A tag correction voids
       the pass behind it the same way, and its tag pass holds stage I in the next cycle.
     - bench run test=spacing (one line at spacings 0 to 6, and behind a correctable tag error)
   * - 2
     - Full-line write misses to X and Y of one set, accepted a cycle apart, both read state and PLRU
       before either updates them and choose the same way. The tag row has no write mask, so Y's row
       write from its stale read erases X after X has completed OK.
     - High
     - State and PLRU are flip-flops read and written in T. A pass in T is voided when the operation in D
       allocated in its set, and the tag pass that writes the row takes stage I in the next cycle, so the
       voided request reads the new row when it retries. Requests of one set pass T in acceptance order,
       so victim choices are those of a one-at-a-time run, with the exception for partial-write misses
       given in Kochab-PWC interface, section Cache behaviour.
     - bench run test=spacing (two misses into one full set), and the pipeline model of ``make model``
   * - 3
     - A partial write that waits in stage I on the hazard entry of a fill to its line holds stage I,
       which the fill needs in order to retire. The slice stops for all hosts, and even without the
       deadlock the other hosts' hits wait a memory round trip.
     - High
     - A request that must wait leaves stage I and waits in its place. Stage I goes in fixed priority to
       tag passes, merge passes, fills, walker accesses, the oldest eligible place and the new request.
       Reads do not wait on read-miss entries. The 8 request places replace the plan's retry queue.
     - bench run test=miss (other hosts' hits while misses wait on memory), and the models of ``make
       model`` (deadlock)
   * - 4
     - Host A's partial-write miss waits on memory while a flush of A starts and the walk passes the
       line's set. The fill then allocates the line as M for A after the walk, and if A's way mask is
       cleared the fill can never allocate and its entry never frees.
     - High
     - The fence is recorded in each place at acceptance. The walker waits until no request of the host
       that was not fenced at acceptance remains in the port registers or a place, whether or not it has
       made its first pass, and no operation from T to C, no read-miss or fill hazard entry and no return
       slot belongs to the host. It then walks, and reports done when its last write-back has left on
       ``mreq``. A fill allocates under the way mask recorded at its miss. A request accepted at the
       edge at which the fence rises is therefore waited for, as ``DRAIN_ALL = true`` in the models.
     - directed case in bench run test=flush (flush_start_race, a request offered 0 to 11 cycles after
       the flush write, behind a write of its set), the rest of that run, and ``make model`` for the drain
   * - 5
     - After power-up all lines are I but the tag macros hold random bits. A random (50,43) entry is
       uncorrectable with probability 77/128, so nearly every set reports a top-class tag error on its
       first request and replays without end. An injected double error in a valid tag loops the same way
       and stalls the walker.
     - High
     - Only valid ways' syndromes count. An error in a valid way cancels the pass, sets uncorrectable ways
       to I with any loss of M data logged, and a tag pass rewrites the row. The replay that follows sets
       any way still in error to I, reports it as uncorrectable, and is not replayed again.
     - bench run test=errors (correctable and uncorrectable tag errors on requests and walks). No run
       covers random power-up contents, because the bench's macro models start at zero, nor a replay
       that meets its error again, which injection cannot make.
   * - 6
     - With one free hazard entry, requests admitted at three consecutive edges all count it, since a
       miss is known only in T. If all three miss, the later ones reach T with no entry and no defined
       action.
     - Medium
     - A miss that needs a hazard entry, return slot or write-back entry and finds none in T is sent back
       with no change and waits in its place for a freed resource. A fill or walker access is held at
       its source.
     - bench run test=miss (table held full by withheld credits and returns, then released)
   * - 7
     - A poisoned memory return stored as M decodes on its next read as an uncorrectable data error,
       which outranks the poisoned return, logs a healthy row as failing, and repeats on each eviction.
       A fixed check pattern would also let some poisoned words decode as clean.
     - Medium
     - Poison is stored as the computed check bits XOR 8'b0000_0011, which always gives the reserved
       syndrome 8'h03, reported as POISONED without the uncorrectable status (Kochab-PWC memory map,
       section Check bits and poison).
     - bench run test=errors (poisoned fills read, merged, evicted and walked)
   * - 8
     - With the south pins in the stated order, about 2,060 bus nets cross the middle of the row (request
       data to the return slots and lanes 2 and 3, read-miss data to the response pins, fills to lanes
       0 and 1, write-backs from lanes 0 and 1), against about 1,540 usable M4 and M6 tracks.
     - High
     - The data path is sliced by lane throughout, each lane holding its quarter of the places, return
       slots, write-back entries and response entries, and fills and read-miss data pass through the
       lanes. 1,009 nets cross, against an estimated 1,397 usable tracks with the south band of 25.0 um
       placed by the flow (section Track budget at the middle of the row).
     - Run route-1 (RTL 7535771): global routing left 80 gcells one track short after 60 extra
       iterations, almost all between x = 160 and 200 um, over and beside the tag and check macros.
       With 85% of M4 to M7 kept for signals, global routing ends without overflow: after 9 extra
       iterations in run route-2 and 13 in run route-4 (place-7, 1.77 m of wire), whose congestion
       picture shows the last short gcells over the tag macros' channel. Detailed routing's first
       pass on route-4 left 70,170 violations, drawn in ``doc/images/route-4-markers.png`` (run place-12).
   * - 9
     - The lane pairs draw about 1.8 W/mm2 from the macros alone. Scaled from a grid fed at one point
       per rail every 50 um on M9 that drops 2.7% at 1.6 W/mm2, the lanes would drop about 3% before cell
       power, against a limit of 2%.
     - Medium
     - The supply is taken from bumps on a 40 um pitch for each rail, each a pad about 16 um wide given
       to sign-off as source points along the M9 straps under it. The integration notes state the
       assumption, and the M8 and M9 mesh is to be sized from the drop map.
     - Not yet measured. The routed layout of run route-4 reached sign-off, but its IR check takes
       its activity from bench run test=workload on the routed netlist, which failed at the bench's
       check that ``scan_out`` reads 0, so no drop was computed. Scan outputs are gated by
       ``scan_mode`` from c42e3a4 on, and the next routed run's IR report and drop map will cover it.
       An estimate on the placed database of run place-12 (vectorless activity, 0.69 W), with the M8
       and M9 mesh widened to 2 um straps every 6 um, reads a mean VDD drop of 8.6 mV (1.2%) and a
       worst of 115 mV in the band south of the macros, so the item stays open.
   * - 10
     - With ``rsp_ready`` going into a flip-flop, the response register's load at edge 6 uses the ready
       sampled at edge 5. Holding the beat sends it twice, and advancing on stale ready loses it when
       the switch drops ready. The only safe registered scheme sends in alternate cycles, half of 70.4
       GB/s. ``axil_bready`` and ``axil_rready`` fail the same way.
     - High
     - The three ready inputs act in the cycle they are sampled. The load enable is the ready OR NOT the
       register's own valid. It reaches the response control registers through D-pin muxes, the
       ``rsp_data`` registers through eight clock gates per lane, one for each 16 bits and placed among
       them, and the AXI4-Lite B and R registers through D-pin muxes.
     - bench run test=random (random ``rsp_ready`` and AXI4-Lite ready patterns) and bench run test=hit
       (70.4 GB/s). After the clock tree of run route-1, ``rsp_ready`` misses the response clock gates'
       enables by up to 268 ps at the slow corner, because the gates are clocked about 190 ps ahead of
       the registers' mean. With eight gates per lane (c3812a9) the worst is -161.8 ps after the tree
       of run route-5, against -273.5 ps with one (run route-4): the gates are still clocked about 150
       ps early, and the ready takes about 350 ps from its pin to lane 3. D-pin enables in their place
       were tried (run place-9) and missed by 295 ps at placement, since the ready then fans out to 512
       muxes a lane through five buffer levels and synthesis folds it into the head of each bit's data
       cone, so the gates stay. Open.
   * - S1
     - Only requests are checked in stage I. A full-line write miss Y takes way 0 of set 5 and is in T,
       and a fill for Z to way 1 wins stage I in the same cycle and reads the same row of ``T[0]``. Y's
       tag is written, then the fill rewrites the row from its earlier read and puts the old tag back in
       way 0, now M with Y's data under another line's address.
     - High
     - Held for the plan. Fills and walker accesses are voided in T like requests when the operation in
       D allocated in their set, and are held at their source. The fill then reads the row after Y's tag
       pass has written it. They are also subject to the set block in stage I.
     - bench run test=spacing (a fill meets a same-set allocation, offsets -4 to 6)
   * - S2
     - Host 0 allocates only in way 0, which holds V as M. A partial write to V is in stage I in cycle 0
       and a full-line write to Y of the same set in cycle 1. The merge writes no tag row and Y is
       another line, so Y passes, misses, evicts V before the merged data is written, and the late merge
       then overwrites Y in way 0. Both writes are lost.
     - High
     - Held for the plan. The pending merge closes its set in stage I until its merge pass has written,
       so Y waits in its place. An operation already in I when the merge started is voided in T.
     - bench run test=spacing (a hit on V, then a miss of the same host that must evict V, spacings 0
       to 6)
   * - S3
     - All hazard entries are busy. Partial write W1 to X goes to the retry queue and W2 to the same byte
       joins behind it. W1 leaves the queue when an entry frees, but a miss already in T takes it, so W1
       finds none in T and rejoins behind W2, which then runs first. If a new request has taken W1's
       place in the queue meanwhile, W1 has nowhere to go, and stalling T would block the fills that
       free entries.
     - High
     - Held for the plan. Every accepted request owns a place from acceptance until it can no longer be
       sent back, and keeps it and its age when sent back. An older place of the same line holds a
       younger request back, and so does an older waiting place of the same set. Admission needs a free
       place, so a send-back never needs a new one.
     - bench run test=spacing (a retried partial write behind a full hazard table) and bench run
       test=miss
   * - S4
     - The synchroniser's output falls asynchronously into the synchronous reset logic of the ``aclk``
       flip-flops. If ``aresetn`` falls just before an ``aclk`` edge while a way-mask write is crossing to
       ``clk``, the write request can change inside its setup window, so part of the mask or the wrong
       register is written, though this reset must keep the configuration. Simulation and static timing
       both pass.
     - Medium
     - Held for the plan. Each synchroniser is followed by two plain flip-flops of its clock, whose output
       is distributed, so each reset both asserts and releases on a timed clock edge. The hand-over
       toggles are cleared only by the core reset. The minimum reset length is 8 cycles of the reset's
       own clock.
     - bench run test=reset (axi_meets_write, the register reset from before a write's handshake to
       after its crossing), which shows the outcome but not metastability, and static timing of the distributed resets as paths of their
       clocks in the placed runs
   * - M1
     - A walker access in T takes a write-back of line X in set s. A read of X is in stage I in the same
       cycle, is not held by the plan's rules, misses in T, and its memory read is queued ahead of the
       walker's write-back, so it returns the old data.
     - High
     - A pass in T is voided when the walker access in D took a victim in its set, and stage I closes
       the set while an operation with a write-back is in D. From the next cycle the walker's hazard
       entry holds the line until the write-back has left on ``mreq``.
     - ``make model`` (pipeline model). bench run test=flush walks beside other hosts' traffic but has
       no directed case at this timing.
   * - M2
     - Under the plan's same-cycle exception to the same-line rule, a younger request passes an older one
       that misses in T in the same cycle. A full-line write behind a read miss completes before the
       read, and two partial-write misses of one line each take a fill.
     - High
     - The exception applies only to an older request that finishes with the line in T in that cycle: a
       read hit, a full-line write hit, a merge pass, or the tag pass of a full-line write miss. A miss
       holds the younger request until its hazard entry is visible.
     - bench run test=spacing (one line present and absent, spacings 0 to 6), and ``make model``
   * - M3
     - The plan gave second passes top priority and said they never wait, but a partial-write hit's merge
       and another set's write miss can have their second passes due in the same cycle, and one is lost.
     - High
     - A tag pass always takes stage I in the cycle after its first pass, and only one operation is in T
       in a cycle. A merge pass waits in its place behind tag passes and other merges, and keeps its set
       closed while it waits.
     - ``make model`` (pipeline model with 2 sets). No bench run has a directed case, and bench run
       test=workload and test=random meet it only by chance.
   * - M4
     - A read miss freed its hazard entry when its data reached the return slot. A younger full-line write
       of the line then passed stage I, and its completion could leave ahead of the read's response.
     - High
     - The read-miss hazard entry is freed when its response is loaded into the ``rsp`` registers
       (commit b569a81).
     - bench run test=random with +seed=2 and +seed=3, which reordered before the fix, and ``make model``
   * - M5
     - A full-line write of X completes and its completion waits in the response queue while
       ``rsp_ready`` is low. X is then evicted or flushed, and a younger read of X misses and its data
       reaches a return slot. ``pwc_rsp`` takes a waiting slot and the queue in turn, so the read's data
       can leave before the older write's completion.
     - High
     - A read-miss response takes its place in the response order at the edge that writes its data into
       the slot. The slot records how many responses have been written at C, it leaves only once the
       queue's head has reached that mark, and the head waits while a slot is due at it (Kochab-PWC plan,
       section Response order). The choice is made a cycle ahead and held in registers, so it adds no
       logic in front of the ``rsp_data`` registers.
     - directed case in bench run test=miss (rsp_queue_order, the line evicted) and in bench run
       test=flush (the line flushed), and ``make model`` with ``SLOT_ORDER = true``
   * - M6
     - A request passes its first stage-I check, and its host's way mask is then written to 0 before the
       request allocates. The tag pipeline allocates over all eight ways, which is neither the old nor
       the new setting that the interface allows.
     - Medium
     - ``pwc_ingress`` records the host's way mask in the request's place at its first pass and sends it
       with every pass of the request on ``i_mask``, and the tag pipeline allocates every request under
       that mask, as a fill already did under the mask recorded at its miss.
     - directed case in bench run test=mask (mask_after_check, the mask written to 0, 0x02 or 0x04
       while the request waits)

The review also noted that the kit's simulation models of ``fakeram_256x128`` and ``fakeram_256x64`` OR
each write into the old word, and that ``fakeram7_64x256`` comes with an empty model. The project uses its
own models of all three shapes in the testbench and sign-off.

Departures from the plan
------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 28 30 32

   * - Row
     - The plan
     - As built
     - Reason
   * - 3, S3
     - A retry queue of 4 entries that a waiting request joins.
     - 8 request places, each held from acceptance until the request can no longer be sent back.
     - A request sent back from T must find its place still there and keep its age, and a place that
       holds the data lets a waiting request keep its order without a second copy.
   * - 1, 2, S1, S2, M1
     - Stage I sends back any operation while an older one in T to C, or a pending second pass, will
       write the tag row or data of its set.
     - Stage I closes a set only for a pending merge and for a write-back in D. A pass in T is voided
       when the operation in D writes its set, and requests of one set pass T in acceptance order.
     - The T outcome no longer feeds the stage-I decision of the same cycle, and same-set write hits run
       at one per cycle.
   * - M2
     - Same-line requests may pass an older request that is in T and not sent back.
     - Only an older request that finishes with the line in T lets a younger one pass.
     - A miss hands over to its hazard entry too late for the younger request's compare.
   * - M3
     - Second passes come first and never wait.
     - Tag passes have a fixed slot. Merge passes wait in their places.
     - Two second passes can be due in one cycle.
   * - 5
     - An uncorrectable tag error is replayed once.
     - A replay that meets a tag error again sets the way to I and reports it as uncorrectable.
     - An error that the rewrite does not clear would otherwise replay without end, or reuse an M way
       with no write-back.
   * - 10
     - The ready inputs drive their output register enables through buffers alone.
     - The enable is the ready OR NOT the register's own valid, one gate at the root of the buffer
       tree, and reaches the ``rsp_data`` registers through clock gates of 16 bits each.
     - An empty register must load whatever the ready, or ``rsp_valid`` would wait for ``rsp_ready``,
       which the interface forbids and which stalls a switch that waits for valid.
   * - S4
     - Each reset asserts asynchronously and is released through its synchroniser.
     - The reset synchroniser has two more plain flip-flops, and the minimum reset length is 8 cycles of
       the reset's own clock.
     - The distributed reset must assert on a timed edge, and the two stages add to the time a reset
       takes to reach the logic.
