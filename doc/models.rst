Kochab-PWC protocol and pipeline models
=======================================

Two Murphi models check the slice's protocol and the rules of its pipeline as the RTL of ``pwc_ingress``,
``pwc_tag_pipe``, ``pwc_hazard_table``, ``pwc_mem_if``, ``pwc_rsp`` and ``pwc_flush_walker`` implements
them. The message model (``model/pwc_messages.m``) holds the hosts, the slice, memory with its credits,
and flush and clean as agents that exchange messages, one atomic step at a time. The pipeline model
(``model/pwc_pipeline.m``) holds the slice cycle by cycle, with stages I, R, T, D, E and C, the request
places, the hazard table, return slots, write-back entries, the memory request queue and the response
path. Both are checked exhaustively by Rumur at the smallest size at which requests collide.

``make model`` (``mk/model.mk``) installs Rumur from its Debian package if it is missing, generates each
verifier, compiles it with ``cc -O2 -mcx16 ... -lpthread``, runs it with 4 threads (``MODEL_THREADS``)
and fails if the verifier reports an error or runs for more than five minutes. The verifiers are
generated with unpacked states and a first state set of 2^25 bytes, which shortened the run of the
earlier, single-tag-stage pipeline model by about a third. The target is not part of CI.

Properties
----------

Both models check the properties below. The last two rows apply to the pipeline model alone.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A line is cached in at most one way. Every allocation is in a way of the requesting host's mask,
       and the line's owner is the host that allocated it. Hits by other hosts leave the owner unchanged.
   * - Data
     - Each request is numbered at acceptance. A read must return the line as every admitted write
       accepted before it left it. When the slice is quiet, every cached line has that value for all
       admitted writes, and every line that is not cached has it in memory. Each write's data is chosen
       at acceptance to differ in every byte it writes from the line as the older writes leave it, so
       that a lost or reordered write always changes what is read.
   * - Order
     - When a response leaves on ``rsp``, no older request of the same line may still be unanswered,
       unless both are reads. DENIED responses take no part in the order. The check is made at the port,
       after the response path, not where the response is written.
   * - Host check
     - A request is answered DENIED exactly when its host was fenced in the cycle it was accepted, and an
       admitted request is never answered DENIED.
   * - Deadlock
     - Every state that is not quiet has a move that changes it (Rumur's stuttering check). Quiet states
       alternate between two values of one bit so that they are not reported.
   * - Flush completeness
     - When a flush of host h reports done, no line owned by h is valid, and every write-back of the walk
       has left on ``mreq``. For a clean, no line owned by h is M unless another host wrote it after the
       walk visited it.
   * - Unexpected messages
     - A read return for an entry that holds no read or for a slot that is not waiting on memory, a memory
       read with an id in use, an ``mreq`` or ``mrd`` credit beyond the number given, a response queue
       overflow, a second response for one request, a fill of a line that is already cached, a write-back
       from an entry of another kind and a retry candidate that is not an eligible place are errors.
   * - Set order
     - When a request takes effect in T (it is neither voided nor sent back), no older request of its set
       that will be served still waits in a place or the port registers or is in R behind it.
   * - Tags
     - A pass in T that is not voided never uses a way that its state row gives as valid but whose tag no
       tag pass has written, and no valid way of the tag rows is without a tag.

Message model
-------------

A request is accepted into a free place with a response reserved, and its fence state is taken at
acceptance. Its host check is made at its first pass through stage I, which in this model is either the
step that serves it or a step in which it is sent back because an older place or a hazard entry holds
its line. A request fenced at acceptance is answered DENIED there, and one that has passed is served
whatever happens to the fence later.

A place is served only when no older place holds the same line and no hazard entry holds it (a read
ignores read-miss entries). Every request but a read miss completes in that step. A miss that finds no
hazard entry, return slot or write-back entry stays in its place. Misses go to memory through an in-order
request queue and one ``mreq`` credit per request. Memory executes its requests in order, returns reads
in any order, and sends a return only while it holds an ``mrd`` credit. The slice gives one ``mrd`` credit
per return slot and returns it when the slot is freed. A read return writes the slot, which then holds
the read's response until the switch takes it. A fill allocates like a full-line write and turns its
hazard entry into the victim's write-back. The walker fences the host, waits until no place, hazard entry
or return slot holds an operation of that host that will be served, visits every way, and reports done
when its last write-back has left on ``mreq``. Victims are chosen freely among the legal ways, which
covers every pseudo-LRU order.

Three constants select between the RTL as the models first found it and the fixes of the findings
below. With ``SLOT_ORDER = false`` a read's response may leave its slot before or after any queued
response, which covers the alternation of an earlier ``pwc_rsp``. With ``SLOT_ORDER = true`` a read's
response takes its place in the queue's order when its data reaches the slot (Finding 2), as the RTL now
does. ``READ_ENTRY_HELD = true`` holds a read-miss hazard entry until the read's response has been taken,
as built, and ``false`` frees it when the data reaches the slot, as in an earlier RTL (Finding 1).
``DRAIN_ALL = false`` drains only places that have passed their host check, as an earlier RTL did, and
``true`` also drains the requests that have not passed it, unless they were fenced at acceptance
(Finding 3), as the RTL now does. The committed models use ``SLOT_ORDER = true``,
``READ_ENTRY_HELD = true`` and ``DRAIN_ALL = true``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Hosts
     - 2 (host 0 may allocate in way 0, host 1 in ways 0 and 1)
   * - Set, ways, lines
     - 1 set, 2 ways, 3 lines (lines are a symmetric scalarset)
   * - Places, hazard entries, return slots, write-back entries
     - 2, 2, 1, 1
   * - Response entries, ``mreq`` credits
     - 2, 1
   * - Requests per run, flush or clean commands per run
     - 3, 1
   * - Data
     - 2 bytes of 1 bit. A full-line write writes both bytes, a partial write byte 0.

Pipeline model
--------------

One clock edge is one firing of the rule ``clock`` or ``clock with a request``. Their parameters are what
the switch and memory do in that cycle: a request or none (accepted only while ``req_ready`` is high),
whether memory executes the head of ``mreq``, which read it returns, and whether the switch takes the
response in the ``rsp`` register. A flush or clean command is a rule of its own, ``flush start``, whose
command the next edge applies, so a walk can start at any edge. It is kept out of the clock rules because
every parameter of a rule multiplies the instances that each state tries. Every stage reads the state at
the start of the cycle, and every register, table and flop is written at the edge, as in the RTL. Lines
are a Murphi scalarset, so states that differ only in the names of the lines are stored once.

The stages follow ``pwc_tag_pipe``. An operation that is in I in cycle 0 is in R in cycle 1, T in cycle 2,
D in cycle 3, E in cycle 4 and C in cycle 5.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - As modelled
   * - I
     - Choice of the operation, host check at a request's first pass, set block, same-line and hazard
       checks, set order. A tag pass writes its tag row here. An operation entering R notes whether the
       operation entering T (``r_from_t``) or the one entering D (``r_from_d``) is a lookup (request, fill
       or walker access) of its set.
   * - R
     - The tag row as the macros give it after the edge that ends I is registered for T. The state and
       PLRU rows registered for T are those that T computes in this cycle if ``r_from_t`` is set, else
       those of the operation in D if ``r_from_d`` is set, else the flops. At the edge that ends R the two
       flags move on as ``t_from_d`` and ``t_from_e``.
   * - T
     - Hit, victim, void, resources, data read and write, hazard entries, return slots and the tag pass,
       all on the registered rows. The feedback to the places (release, send-back, merge, line done) acts
       at the edge that ends T, and stage I of that same cycle sees the line-done and send-back terms.
       The new state and PLRU rows go to D.
   * - D
     - The victim's line is written into its hazard entry, and the state and PLRU rows of a lookup are
       written into the flops at the edge that ends D. A partial-write hit in D makes its merge pass
       ready.
   * - E
     - Holds the operation for the void of the pass in T behind it.
   * - C
     - Write-back data into its entry, merge into the place, memory requests and responses.

A tag pass therefore takes I in cycle 3 and writes its data in T in cycle 5, and the tag row and the
state flops of an allocation change at the same edge, the one that ends cycle 3. A merge pass can take I
from cycle 4 and writes in its T from cycle 6, after C has merged into the place at the edge that ends
cycle 5. A request sent back or voided in T is eligible in cycle 3 and can take I in cycle 4. The walker
makes at most one access per 3 cycles, because the next one waits for the result of T.

Stage I gives the cycle, in fixed priority, to the tag pass, the merge pass of the lowest-numbered place
that has one waiting, the fill candidate, the walker, the retry candidate, then the request in the port
registers. The retry candidate is a register loaded with the oldest eligible place of the previous
cycle, and the fill candidate likewise. A request in the port registers that does not win stage I waits
in its place. A fill or walker access that is blocked in I leaves stage I unused for that cycle.

The rules are those of the RTL, named as in Kochab-PWC plan, section Stage-I checks and request places.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Rule
     - As modelled
   * - Host check
     - The fence state is taken at the acceptance edge and acted on at the request's first pass through
       I. A request fenced at acceptance goes to T as a denial and its place is freed.
   * - Set block in I
     - A request, fill or walker access is blocked if an occupied place has a pending merge in its set, or
       if the operation in D took a write-back (write miss, fill or walker victim) in its set, because
       the victim line reaches its hazard entry only at the end of D.
   * - Void in T
     - A request, fill or walker access in T is voided if the operation in D (``t_from_d``) or in E
       (``t_from_e``) is a lookup of its set that allocated, started a merge or took a walker victim. A
       request is also voided if the operation in D is a request of its set that T sent back. A voided
       pass changes nothing. A request goes back to its place and may retry at once, a fill is held, and
       the walker repeats the set.
   * - Same line in I
     - A request is blocked if an older occupied place holds its line, unless both are reads or the
       older one finishes with the line in T in this cycle (a read or full-line write hit, a merge pass,
       or a tag pass that frees its place). It is also blocked if a hazard entry holds its line (reads
       ignore read-miss entries). A place is occupied until the end of its T, or of its last pass.
   * - Set order in I
     - A request is blocked if an older occupied place of its set waits to pass I, or is sent back from
       T in this cycle, so that requests of one set pass T in acceptance order.
   * - Resources in T
     - A miss that finds no hazard entry, return slot or write-back entry in T is sent back with no change.
   * - Waiting
     - A request blocked in I waits for the place or hazard entry that blocked it, or, under the set
       order, until that older place passes I or is freed. One sent back in T for a resource waits until
       a slot, write-back entry or hazard entry is freed. A request blocked only by the operation in D,
       or voided in T, is eligible again at once. A place becomes the retry candidate one cycle after
       it is eligible.
   * - Tag pass
     - Takes I in the cycle after its first pass's T, writes the tag row that the first pass registered
       in R with the new way, and writes the data in its T if the victim was M.
   * - Merge pass
     - Becomes ready when its first pass is in D and enters I while that pass is in E or later, from its
       place, and waits only behind a tag pass. It writes the merged data in T without reading tags.
   * - Admission
     - ``req_ready`` needs a free place and room for every response owed, counting the request offered
       and the one in the port registers. The response entries and the ``rsp`` register count as room.
   * - Responses
     - Written at C into the response queue, which the ``rsp`` register takes directly when empty. A read
       miss's data waits in its return slot and leaves as ``SLOT_ORDER`` selects. The slot is freed the
       cycle after its response is loaded.

The passes and the point at which each operation frees its place follow the RTL.

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - Operation
     - Passes
     - Place freed
   * - Read hit, full-line write hit
     - One pass. A write hit writes in T.
     - End of T
   * - Partial-write hit
     - Reads in T, merges into the place at C, merge pass writes in its T.
     - End of the merge pass's T
   * - Full-line write miss
     - Victim M: data read in T into a write-back entry, tag pass writes tag and data. Victim clean: data
       written in T, tag pass writes the tag.
     - End of the tag pass's T
   * - Read miss
     - Hazard entry and return slot in T. Response from the slot.
     - End of T
   * - Partial-write miss
     - Hazard entry and return slot in T, completion at C. The fill allocates like a full-line write
       from the slot and turns its entry into the victim's write-back if the victim is M.
     - End of T
   * - Walker access
     - One set per access. Owned E lines made I (flush), the first owned M line written back and made I
       or E. The set is repeated while it holds another owned M line.
     - None

``SLOT_ORDER``, ``READ_ENTRY_HELD`` and ``DRAIN_ALL`` have the meaning they have in the message model,
with the same committed values. With ``DRAIN_ALL = false`` the drain counts occupied places that have
passed their host check, the operations in T to C, the tag pass in I, hazard entries other than
write-backs and busy return slots. With ``DRAIN_ALL = true``, as the RTL now does, it counts the request
in the port registers and every occupied place that was not fenced at acceptance in place of the
admitted places. As in the RTL, the drain does not look at stage R, where every operation of the host is
still held by its place, its hazard entry or its return slot.

Pseudo-LRU is one bit per set. Tags, owners and data of invalid ways are cleared at every edge, because
nothing reads them, so that states which differ only there are one state. A way counts as invalid by the
state row in D if D holds a lookup of its set, else by the flops. The tag of a way that a pass in R
registers as invalid is cleared in that pass's registers too. A walker's hazard entry has no line until D,
where the RTL holds the set, and the hazard compare matches it with nothing. The set block covers that
cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Hosts
     - 2 (host 0 may allocate in way 0, host 1 in ways 0 and 1)
   * - Sets, ways, lines
     - 1 set, 2 ways, 2 lines. A run with 2 sets, one line in each, is also made.
   * - Places, hazard entries, return slots, write-back entries
     - 2, 2, 1, 1
   * - Response entries, ``mreq`` credits
     - 2, 1. With the ``rsp`` register counted as room, all three requests of a run can be outstanding.
   * - Requests per run, flush or clean commands per run
     - 3, 1
   * - Data
     - as in the message model

Results
-------

The runs below were made with Rumur 2025.02.02 and the sizes given above, the ``pwc_messages`` runs on
4 threads and the ``pwc_pipeline`` runs on 2 threads. Times are wall-clock on a machine shared with other
jobs. The first row is a run of ``make model-pwc_messages``, which the pipeline model's stages do not
touch, and the second a run of ``make model-pwc_pipeline MODEL_THREADS=2``. The pipeline runs with
``SLOT_ORDER`` or ``READ_ENTRY_HELD`` false no longer need a third response entry, because 2 entries and
the ``rsp`` register already admit all three requests of a run.

.. list-table::
   :header-rows: 1
   :widths: 40 14 14 10 22

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``pwc_messages``
     - 8,144,254
     - 29,908,454
     - 36 s
     - no error
   * - ``pwc_pipeline``
     - 8,944,694
     - 21,475,128
     - 254 s
     - no error
   * - ``pwc_pipeline``, 2 sets, one line in each
     - 26,533,256
     - 62,423,362
     - 763 s
     - no error
   * - ``pwc_pipeline``, ``DRAIN_ALL = false``
     - 472,559
     - 771,946
     - 9 s
     - flush completeness (Finding 3)
   * - ``pwc_pipeline``, ``SLOT_ORDER = false``
     - 2,788,817
     - 6,182,258
     - 61 s
     - order error (Finding 2)
   * - ``pwc_pipeline``, ``SLOT_ORDER`` and ``READ_ENTRY_HELD`` false
     - 530,952
     - 937,050
     - 10 s
     - order error (Finding 2 comes first)
   * - As above, order check limited to a write answered ahead of an older read
     - 2,467,278
     - 5,494,989
     - 55 s
     - order error (Finding 1)
   * - ``pwc_messages``, ``SLOT_ORDER = false``
     - 1,623,077
     - 5,053,504
     - 7 s
     - order error (Finding 2)
   * - ``pwc_messages``, ``DRAIN_ALL = false``
     - 61,200
     - 132,536
     - 1 s
     - flush completeness (Finding 3)

The 2-set run takes longer than ``make model`` allows and is made by hand. To show that the checks see a
fault in each rule, each of these changes to the committed pipeline model was run once.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - First error
   * - No void in T
     - a pass in T uses a way whose tag is not yet written, 2,283 states
   * - No void by the operation in E (``t_from_e``)
     - a pass in T uses a way whose tag is not yet written, 23,791 states
   * - No void behind a request of the set sent back from T
     - set order, 12,552 states
   * - R does not take the row computed in T (``r_from_t``)
     - a valid way with no tag written, 53,856 states
   * - R does not take the row of the operation in D (``r_from_d``)
     - a pass in T uses a way whose tag is not yet written, 507,875 states
   * - No block at I for a pending merge in the set
     - quiet-state data check, 1,097,181 states
   * - Same line in I ignores older places
     - order error, 382,056 states
   * - Same line in I ignores hazard entries
     - fill of a line that is already cached, 2,535,679 states
   * - The walker does not wait for the host to drain
     - flush completeness, 684,725 states
   * - No set order in I
     - set order, 34,735 states
   * - No block at I behind a write-back in D
     - none, 9,070,520 states

Without a bypass, an operation keeps a state row from before the allocation ahead of it, writes that row
back at the end of its D and so drops the new line's state, or sees a way as valid before the way's tag
pass has written it. Without a void, a pass acts on a tag row read before the operation ahead wrote it.
The model stores no tag for an invalid way, so both faults show as a valid way without a tag before they
reach the data.

The block behind a write-back in D finds no error in the model. Without it, a read of a walker's victim
line that is in I while the walker is in D misses in T two cycles later, and its memory read is queued at
C behind the walker's write-back, which memory executes first. The block keeps the rule of Kochab-PWC
interface, section Memory traffic, that a line has one memory operation in flight, which the model does
not check and cannot break with one ``mreq`` credit. The set order keeps victim choices and pseudo-LRU
as they would be if the requests of a set ran one at a time, with the exception for partial-write misses
given in Kochab-PWC interface, section Cache behaviour. The model checks the order in which
requests of a set take effect in T, not which way a sequential slice would have chosen.

In the message model, removing the hazard-entry match gives an order error (1,859 states), removing the
older-place match an order error (177 states), and removing the drain a flush completeness error
(58,097 states).

Findings
--------

The three findings were made with the single tag stage of that time, and their cycles are those of that
pipeline. With its fix taken out, each still gives its error in the current model (section Results).

Finding 1: a read miss frees its hazard entry before its response leaves
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An earlier ``pwc_mem_if`` freed a read-miss hazard entry in the cycle the read's data was written into
its return slot, and the response then waited in the slot (``READ_ENTRY_HELD = false``). ``pwc_rsp``
alternates between a waiting slot and the response queue. Once the entry is freed, the same-line check
in I lets a younger write of the line through, and its completion can leave ahead of the read's data.
Cycles count from the edge that accepts R0.

#. Host 0 reads X (edge 0) and host 1 reads X (edge 1). R0 misses in T in cycle 2 and takes the only
   return slot. R1 passes I behind a read, finds no slot in T in cycle 3 and waits.
#. R0's data is returned at edge 9 and written into the slot in cycle 10, which frees its entry. It is
   loaded into the ``rsp`` register at edge 11, and the switch holds ``rsp_ready`` low from then on.
#. R1 retries, misses once the slot is free, and its data is written into the slot in cycle 20, which
   frees its entry.
#. Host 0 writes X whole (accepted at edge 20). No place or entry holds X, so the write passes I in cycle
   21, misses with a clean victim, takes its tag pass and reaches C in cycle 27.
#. The switch takes R0's response at edge 27. The ``rsp`` register last loaded from a slot, so it now
   loads the write's completion, which leaves at edge 28, before R1's data.

The RTL now holds the read-miss entry until the response has been loaded, which removes this case but
not Finding 2.

Finding 2: read data from a slot passes an older write's completion
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A younger read of a line that misses after an older write of the line was evicted can return from memory
while the write's completion still waits in the response queue. The alternation in ``pwc_rsp`` then
lets the read's data leave first.

#. Host 1 writes byte 0 of Y (edge 0), which misses and completes at C in cycle 5. Host 0 writes X whole
   (edge 1), which misses, allocates way 0 and completes at C in cycle 8.
#. The completion of Y is loaded into the ``rsp`` register from the queue in cycle 5, and the switch holds
   ``rsp_ready`` low until edge 25. The completion of X waits in the queue from cycle 8.
#. A flush of host 0 starts at edge 4. The walker writes X back and makes it invalid in cycle 11.
#. Host 1 reads X (edge 12). It misses, memory executes the write-back and then the read, and the data is
   written into the slot in cycle 24.
#. The switch takes Y's completion at edge 25. The ``rsp`` register last loaded from the queue, so it now
   loads the read's data from the slot, which leaves before the completion of the older write of X.

An eviction by another host's write miss in place of the flush gives the same case. The fix checked by
both models gives a read's response its place in the response order when its data reaches the slot. In
``pwc_rsp`` each slot can record the queue's write pointer at that moment, a waiting slot is taken only
when the queue's read pointer has reached its mark, and the queue head is not taken while a waiting slot
is marked at it. This needs no second write port into the queue, and the queue never holds more than
``RSP_ENTRIES``, because every response already holds its reservation. With it, Finding 1 is fixed as
well without changing when read-miss entries are freed, because a read's data is in the order before a
younger write of its line can pass I. The pipeline model with this fix finds no error.

Finding 3: the drain misses a request accepted at the flush-start edge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A request accepted at the edge at which a flush starts is not fenced, because the fence was low in its
acceptance cycle, so it will be served. The walker's drain counts only places that have passed their
host check and the operations in T to C, so it does not see this request while it is in the port
registers or waiting in a place for its first pass. X and Y are lines of one set.

#. Host 0 writes X whole (edge 0). It misses in T in cycle 2 and allocates, and its tag pass takes I in
   cycle 3.
#. Host 1 writes Y whole, accepted at edge 1, the edge at which a flush of host 1 starts.
#. In cycle 2 the write of Y passes I, and the walker, waiting for host 1 to drain, sees nothing of host
   1 and starts the walk at edge 2.
#. In cycle 3 the write of Y is voided in T, because the write of X in D allocated in the set, and goes
   back to its place.
#. The walker visits the set in cycle 5 and finds nothing of host 1. The write of Y passes I in cycle 5
   and allocates Y as M for host 1 in cycle 6.
#. The walk reports done with Y valid and M, never written back.

The fix checked by both models counts, for the drain, the request in the port registers unless it was
fenced, and every occupied place whose fence flag is clear, whether it has passed I or not. A place
that was fenced at acceptance will be denied and need not be waited for.

Findings against the plan's rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first version of the pipeline model, written against Kochab-PWC plan, section Stage-I checks and
request places, found three faults there: a request in I passing a walker access in T of its set and
reading memory ahead of the walk's write-back, a request passing an older miss of its line under the
same-cycle exception to the same-line check, and two second passes due in one cycle. The RTL as built
has none of these rules. A walker victim voids the passes of its set in T while it is in D and E, and
blocks its set in I while it is in D, after which its hazard entry holds the line. The same-cycle
exception to the same-line check is limited to an older request that finishes with the line in T, the
form that the first model found sound. The tag pass always takes I in the cycle after its first pass's T,
and a merge pass waits in its place behind it, so no second pass is lost. The current model covers
each of these cases, and the void and merge block are among the changes above that it detects.

Decisions
---------

These points were settled while writing the models. They agree with Kochab-PWC interface, section
Ordering, unless stated.

* Reads of one line with no write between them may be answered in any order, so the order check skips
  pairs of reads.
* The fence state of a request is taken in the cycle it is accepted, as built and as Kochab-PWC
  interface, section Flush and clean, states. A request accepted at the edge at which the flush starts
  is not fenced and is served before the walk, and a request fenced at acceptance is DENIED even if the
  walk has ended by its first pass through stage I.
* Memory executes ``mreq`` requests in the order sent and may hold a read return until a credit for it
  arrives.
* A write-back of a line of the flushed host made by another host's eviction before the walk reached its
  set need not have left on ``mreq`` when the flush reports done. The interface promises only the walk's
  own write-backs.

Left out
--------

Neither model holds tag or data errors, tag correction passes, replays, poison, way-mask or host-enable
changes, reserved opcodes, resets, AXI4-Lite or the clock crossing. Stage R of the pipeline model
therefore registers no error flags, and T has no tag-error cancel, which in the RTL also voids the passes
of its set behind it. The pipeline model returns an
``mrd`` credit to memory in the cycle a slot is freed, one cycle before the RTL, and lets memory execute
a request and give back its ``mreq`` credit at the same edge. Pseudo-LRU is one bit for two ways, not the
7-bit tree. The rule of one memory operation per line in flight is not checked, nor is the victim
choice compared with that of a slice running the requests one at a time, although the order in which
requests of a set take effect in T is. With 2 lines in one set
the model does not hold a line of one set beside a line of another, except in the 2-set run. Each run has
at most three requests and one flush or clean. The deadlock check is a stuttering check, so a loop
through several states that never completes a request is not reported, and Rumur's liveness check was too
slow at these sizes.

Directed test cases
-------------------

Each counterexample and each rule above is one case for the testbench. Cycles count from the edge at
which the first request is accepted. Every case also checks that each response is returned once, in
acceptance order per line, and that memory holds the reference value of every line after a final
flush.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Case
     - Stimulus at the ports
     - Expected outcome
   * - rsp_slot_order
     - Host 0 reads Y (not cached), with ``rsp_ready`` low from before Y's return so that Y's data sits in
       the ``rsp`` register, loaded from its slot. Host 0 reads X (not cached), and host 1 writes X whole
       in the next cycle. Memory returns X 10 cycles after its ``mreq``. Raise ``rsp_ready`` 10 cycles
       after X's return.
     - X's read response, with the old data, leaves before the write's completion. A later read of X
       returns the written data.
   * - rsp_queue_order
     - WAY_MASK_0 = 0x01, ``rsp_ready`` low from the start. Host 1 writes D (another set) whole, so its
       completion sits in the ``rsp`` register. Host 0 writes X whole, then Z of X's set whole, which
       evicts X. Host 1 reads X, which misses. Raise ``rsp_ready`` 20 cycles after X's return.
     - The write of X completes before the read of X, which returns the written data.
   * - flush_start_race
     - Host 0 writes X (set 0, miss) at cycle 0 and host 1 writes Y (set 0, miss) at cycle 1, with a
       FLUSH_CTRL start for host 1 timed so that the walker leaves idle at the edge that accepts Y. Sweep
       the register write over 8 cycles around that edge, one run each.
     - In every run the write of Y is either DENIED, or after FLUSH_STATUS.done no line of host 1 is
       valid and memory holds Y's data.
   * - accept_fence
     - Keep stage I busy with fills while host 0's request is accepted, and start a flush of host 0 one
       cycle before, at and after the acceptance edge, in separate runs.
     - The request is DENIED exactly when the fence was up in its acceptance cycle, and a DENIED request
       has no effect.
   * - same_set_void
     - Full-line write misses of two lines of one set in consecutive cycles, then a read hit of a third
       line of the set right behind each, with ``rsp_ready`` high.
     - Both lines are allocated in different ways with their data. The reads return their data. Full-line
       write hits to one set still run at one per cycle.
   * - walk_read_race
     - Host 0 writes line X whole. Start a flush of host 0. Send a host 1 read of X at each cycle from 0
       to 6 after the walker reaches X's set, in separate runs, with ``mreq_credit`` held back for 10
       cycles.
     - The read returns host 0's data. The write-back of X appears on ``mreq`` before any read of X.
       FLUSH_STATUS.done is set only after that write-back.
   * - walk_partial_race
     - As walk_read_race, with a host 1 partial write of one byte of X in place of the read.
     - A later read of X returns host 0's line with host 1's byte.
   * - miss_then_write
     - Host 0 reads X (not cached), and host 1 writes X whole in the next cycle. Hold ``mrd_valid`` for X
       back 20 cycles.
     - The read's response, with the old data, leaves before the write's completion. A later read returns
       the written data.
   * - partial_partial_miss
     - Two partial writes to different bytes of X (not cached) in consecutive cycles, from either host.
     - One memory read of X is sent before the second request is served. A later read returns both bytes.
       X occupies one way.
   * - tag_merge_pair
     - Line A of set 0 is M for host 0. A partial write to A at cycle 0, then a full-line write miss to a
       line B of set 1 at cycle 1, so that B's tag pass and A's merge pass are due in the same cycle.
       Repeat with the miss victim M and clean.
     - A holds the merged line, B its data and tag, and the other ways of both rows are unchanged.
   * - fill_old_tag
     - Set 5: a full-line write miss Y takes way 0 while a partial-write miss Z of the same set has its
       fill return arrive, so that the fill reaches stage I in Y's first pass or tag pass.
     - Y and Z are both readable with their data. No write-back carries Y's data under another address.
   * - evict_merge
     - Host 0's mask holds way 0 only, where line V is M. A partial write to V at cycle 0 and a full-line
       write to Y of the same set at cycle 1.
     - V is written back with the new bytes, and Y reads back whole.
   * - retried_miss_order
     - Fill the hazard table with misses held by withheld ``mrd_valid``. Send a partial write W1 to X and
       a partial write W2 to the same byte of X. Release one return so that an entry frees while another
       miss in T takes it.
     - X ends with W2's byte. W1 completes before W2. ``req_ready`` falls only when every place is taken,
       and no request is lost.
   * - flush_with_misses
     - Host 0 has a partial-write miss and a read miss outstanding, with returns held back 30 cycles.
       Start a flush of host 0.
     - Both requests complete OK before the walk starts. After done, no line of host 0 is valid and
       every write-back was on ``mreq`` before done.
   * - return_credit
     - Memory model that returns reads only on credits and delays each ``mrd_credit`` by 1 to 5 cycles,
       with read misses to different lines back to back.
     - The slice never has more reads in flight than return slots, and ``mrd_credit`` pulses once per
       freed slot.
