Kochab-PWC protocol and pipeline models
=======================================

Two Murphi models check the slice's protocol before the RTL of ``pwc_ingress``, ``pwc_hazard_table``,
``pwc_tag_pipe``, ``pwc_mem_if`` and ``pwc_flush_walker`` is trusted. The message model
(``model/pwc_messages.m``) holds the hosts, the slice, memory with its credits, and flush and clean as
agents that exchange messages, one atomic step at a time. The pipeline model (``model/pwc_pipeline.m``)
holds the slice cycle by cycle, with stages I, T, D, E and C and every table that the stage-I checks read.
Both are checked exhaustively by Rumur at the smallest size at which requests collide. ``make model``
(``mk/model.mk``) installs Rumur from its Debian package if it is missing, generates each verifier,
compiles it with ``cc -O2 -mcx16 ... -lpthread``, runs it with 4 threads and fails if the verifier
reports an error or runs for more than five minutes. It is not part of CI.

Properties
----------

Both models check the same properties.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Property
     - Check
   * - Ownership
     - A line is cached in at most one way. Every allocation is in a way of the requesting host's mask,
       and the line's owner is the host that allocated it. Hits by other hosts leave the owner unchanged.
   * - Data
     - Each request is given an arrival number at acceptance. A reference copy of every line is updated
       by each write at acceptance, and a read must return the reference value taken at its own
       acceptance. When the slice is quiet, every cached line equals the reference, and every line that is
       not cached equals memory.
   * - Order
     - When a request completes, no older request to the same line may still be outstanding, unless both
       are reads. DENIED completions take no part in the order.
   * - Deadlock
     - Every state that is not quiet has a move that changes it (Rumur's stuttering check). Quiet states
       alternate between two values of one bit so that they are not reported.
   * - Flush completeness
     - When a flush of host h reports done, no line owned by h is valid, and every write-back of the walk
       has left on ``mreq``. For a clean, no line owned by h is M unless another host wrote it after the
       walk visited it.
   * - Unexpected messages
     - A read return for an entry that holds no read, or one that is not waiting on memory, a memory read
       with an id in use, an ``mreq`` or ``mrd`` credit beyond the number given, a response without a
       reserved response entry or beyond the queue, a second response for one request, a fill of a line
       that is already cached, and a second pass with no room to wait are errors.

Message model
-------------

The slice serves one request place in one step. A place is served only when no older place holds the
same line and no hazard entry holds it (a read ignores read-miss entries). Hits complete in that step.
A miss that finds no hazard entry, return slot or write-back entry stays in its place. Misses go to
memory through an in-order request queue and one ``mreq`` credit per request. Memory executes its requests
in order, returns reads in any order, and sends a return only while it holds an ``mrd`` credit. The slice
gives one ``mrd`` credit per return slot and returns it when the slot is freed. A fill allocates like a
full-line write and turns its hazard entry into the victim's write-back. The walker fences the host,
waits until no place or hazard entry holds an operation of that host, visits every way, and reports done
when its last write-back has left on ``mreq``. Victims are chosen freely among the legal ways, which
covers every pseudo-LRU order.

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
     - 2 bytes of 1 bit. A full-line write writes the value 1 or 2, a partial write writes byte 0.

Pipeline model
--------------

One rule is one clock edge. Its parameters are what the switch, memory and the control registers do in
that cycle: a request or none, whether memory takes the head of ``mreq``, which read it returns, whether
a response leaves, and whether a flush or clean of a host starts. The cycle is evaluated in this order,
so that every stage reads the state at the start of the cycle:

#. Stage I picks, in fixed priority, the oldest pending second pass, a fill whose data has arrived, a
   walker access, the oldest waiting place whose wait has ended, then the request in A. It applies rules
   1 and 2 to the state at the start of the cycle. A request that does not win or is sent back waits in
   its place. A fill or walker access that is sent back stays at its source.
#. Memory takes a request and returns a read. The ``mreq`` credit comes back one cycle later.
#. The memory request queue sends its head when a credit is held.
#. Stage C writes responses, merges, and write-back data.
#. Stage T compares the tag row read at the end of I, reads and writes state and PLRU, reads or writes the
   data array, takes hazard entries, return slots and write-back entries, and applies rule 3.
#. The tag row write issued in I, and the frees issued in I, land at the edge.
#. The stages advance. A new request is captured in A if ``req_ready`` was high. ``req_ready`` for the
   next edge is high when a place is free and a response entry can be reserved.

The passes are those of Kochab-PWC plan, section Request flows. A full-line write miss takes its second
pass in cycle 2 (tag row write in I from the first pass's row, data in T if the victim was M). A partial
write hit merges at C and takes its second pass in cycle 5. A fill allocates like a full-line write miss
from its return slot. The walker issues one access at a time, each for one way, and the next only after
the previous one has left T. A fenced host's requests complete DENIED at acceptance.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Size
   * - Hosts
     - 2 (host 0 may allocate in way 0, host 1 in ways 0 and 1)
   * - Sets, ways, lines
     - 1 set, 2 ways, 2 lines. A run with 2 sets is made for second passes (Finding 3).
   * - Places, hazard entries, return slots, write-back entries
     - 2, 2, 1, 1. A run with 2 return slots is made for Finding 2.
   * - Response entries, ``mreq`` credits, pending second passes
     - 2, 1, 2
   * - PLRU
     - 1 bit per set, pointing away from the last way used
   * - Requests per run, flush or clean commands per run
     - 3, 1
   * - Data
     - as in the message model

Two constants select rule variants. ``WALKER_HOLDS_SET`` makes a walker access in T count under rule 1
(Finding 1). ``SAME_LINE_PASS`` sets the exception to rule 2: 0 gives rule 2 with no exception and
judges the request in T for rule 1 by its opcode, 1 gives the exception as the plan first stated it, and
2 limits the exception to an older request that hits. Both variants above 0 judge the T stage for rule 1
from its outcome in the cycle (a partial-write hit or a write miss that is not sent back will still
write its set, a full-line write hit will not). The committed model uses ``WALKER_HOLDS_SET = true`` and
``SAME_LINE_PASS = 2``.

Results
-------

The runs below were made with Rumur 2025.02.02 on 4 threads, with the sizes given above.

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 12 22

   * - Run
     - States
     - Rules fired
     - Time
     - Result
   * - ``pwc_messages``
     - 9,196,522
     - 33,691,894
     - 115 s
     - no error
   * - ``pwc_pipeline``
     - 2,301,192
     - 12,042,248
     - 154 s
     - no error
   * - ``pwc_pipeline``, ``WALKER_HOLDS_SET = false``
     - 241,679
     - 2,051,634
     - 15 s
     - data error (Finding 1)
   * - ``pwc_pipeline``, ``SAME_LINE_PASS = 1``
     - 13,932
     - 99,541
     - 1 s
     - order error (Finding 2)
   * - ``pwc_pipeline``, ``SAME_LINE_PASS = 1``, 2 return slots, 2 requests, order check off
     - 18,585
     - 33,212
     - 1 s
     - fill of a cached line (Finding 2)
   * - ``pwc_pipeline``, ``SAME_LINE_PASS = 2``, 2 return slots, 2 requests
     - 211,442
     - 548,432
     - 12 s
     - no error
   * - ``pwc_pipeline``, 2 sets, error when two second passes are due
     - 25,950
     - 192,165
     - 1 s
     - two due in one cycle (Finding 3)
   * - ``pwc_pipeline``, 2 sets
     - 3,361,542
     - 16,273,636
     - 202 s
     - no error

To show that the checks see the faults of the plan's reviews, each of these changes to the committed
pipeline model was run once and fails as listed.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Change
     - First error
   * - Fills skip the rule 1 check in I (a fill can restore an old tag)
     - quiet-state data check, 58,718 states
   * - A pending merge conflicts only with its own line, not its set (eviction while a merge is pending)
     - quiet-state data check, 15,856 states
   * - Rule 2 ignores older places (a retried request loses its order)
     - fill of a line that is already cached, 9,385 states
   * - The walker does not wait for the host to drain
     - flush completeness, 230,349 states

In the message model, removing the hazard-entry match gives an order error (7,357 states), removing the
older-place match an order error (196 states), and removing the drain a flush completeness error
(90,710 states).

Findings
--------

Finding 1: a walker access and a request in the same cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A walker access writes neither a tag row nor data, so rule 1 as first written did not count it, and the
write-back hazard entry that it takes in T cannot be seen by the hazard compare in I in the same cycle.

#. Line 1 is M in way 0, owned by host 0, with value 1. Memory holds 0.
#. A flush of host 0 starts. Nothing of host 0 is in flight, so the walk starts at once.
#. The walker access for way 0 is in T and takes a write-back entry for line 1, reads the line and sets
   it to I. A read of line 1 from host 1 is in I in the same cycle and passes.
#. The read misses in T in the next cycle and queues its memory read, one cycle before the walker's data
   reaches C and its write-back is queued.
#. The read leaves on ``mreq`` first and returns 0.

A partial write in place of the read would merge into the stale line, and host 0's data would be lost.
Rule 1 now counts a walker access in T as a write of its set. From the next cycle its hazard entry holds
same-line requests back by rule 2 until the write-back has left. The other operations that take hazard
entries in T are already covered, because write misses and fills in T close their set under rule 1, and
read and partial-write misses keep their place until the end of T.

Finding 2: a request passing an older miss of its line
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Rule 2 of Kochab-PWC plan lets a request in I pass an older place of its line whose request is in T in the
same cycle and is not sent back there. When that older request misses, its hazard entry is taken at the
end of the cycle, so the younger request is no longer held by anything.

* Order. A read of line 0 misses in T and takes a read-miss entry. A full-line write of line 0 from the
  other host is in I in that cycle and passes. It misses in T with a clean victim, writes its tag row in
  its second pass and completes at C three cycles later, while the read still waits on memory.
* Data, with two return slots. A partial write P1 to line 0 misses in T and takes a fill entry. P2, a
  partial write to line 0, is in I in that cycle and passes, misses in T and takes a second fill entry
  for the same line. Both fills read memory without the other's bytes, and the second finds the line
  already cached.

The exception is sound when the older request hits, because hits complete in pipeline order. The model
with the exception limited to hits (``SAME_LINE_PASS = 2``) finds no error at either size, and a stream of
hits to one line still runs at one per cycle.

Finding 3: two second passes due in one cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A partial-write hit's second pass is due 5 cycles after its first pass entered I, a full-line write
miss's 2 cycles after. A write miss that enters I 3 cycles after a partial-write hit of another set is due
in the same cycle, and rule 1 does not separate them because the sets differ. In the two-set run a
partial write hit to line 0 (set 0) enters I in cycle n, a full-line write miss to line 1 (set 1) enters
I in cycle n+3, and both second passes are due in cycle n+5. With a single second-pass register one of them is
lost. The models hold pending second passes in a queue and take them oldest first. A waiting second pass
keeps its set closed under rule 1, so the row that it writes is still the one its first pass read.

Earlier counterexamples of the message model
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first run of the message model treated a return without an ``mrd`` credit as an error. The trace
was a read miss whose slot was freed and whose credit was still on its way back to memory when a partial
write miss took the slot and its read was executed. Memory then holds a return that it may not send yet.
This is correct flow control, and memory now waits for the credit. The slice never has more reads in
flight than return slots, which the credit check still covers.

Decisions
---------

These points were settled while writing the models. They agree with Kochab-PWC interface, section
Ordering, unless stated.

* Reads of one line with no write between them may complete in any order, so the order check skips
  pairs of reads.
* The fence is taken at acceptance. A request accepted before the flush starts is served, and the walk
  waits for it.
* Memory executes ``mreq`` requests in the order sent and may hold a read return until a credit for it
  arrives.
* A request that loses stage I to another operation waits in its place with its age, like a retry.
* A walker access covers one way, and the walker issues its next access only after the previous one has
  left T.
* A read-hit place is released at C in the model, later than the plan releases it. This holds back a
  younger same-line request no longer than the exception to rule 2 allows.

Left out
--------

Neither model holds tag or data errors, correction passes, replays, poison, way-mask or host-enable
changes, reserved opcodes, resets, AXI4-Lite or the clock crossing. The pipeline model does not hold the
``mrd`` input registers (a return is written into its slot in the cycle it arrives), the response queue's
order (responses are checked when they are written), or the response sent from a return slot (its slot
is freed when the response is written). Pseudo-LRU is one bit for two ways, not the 7-bit tree. Each run
has at most three requests and one flush or clean, so a walk beside more than one request of each other
host, and three requests to one line behind a walk, are not covered. The deadlock check is a stuttering
check, so a loop through several states that never completes a request is not reported, and Rumur's
liveness check was too slow at these sizes.

Directed test cases
-------------------

Each counterexample above is one case for the testbench. Cycles count from the edge at which the first
request is accepted. Every case also checks that each response is returned once, in acceptance order per
line, and that memory holds the reference value of every line after a final flush.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Case
     - Stimulus at the ports
     - Expected outcome
   * - walk_read_race
     - Host 0 writes line X whole (hit or allocate). Start a flush of host 0 by FLUSH_CTRL. Send a host 1
       read of X at each cycle from 0 to 6 after the walker reaches X's set, in separate runs, with
       ``mreq_credit`` held back for 10 cycles.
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
   * - second_pass_pair
     - Line A of set 0 is M for host 0. A partial write to A at cycle 0, then a full-line write miss to a
       line B of set 1 at cycle 3, so that both second passes are due together. Repeat with the miss
       victim M and clean.
     - A holds the merged line, B its data and tag, and the other ways of both rows are unchanged.
   * - fill_old_tag
     - Set 5: a full-line write miss Y takes way 0 while a partial-write miss Z of the same set has its
       fill return arrive, so that the fill reaches stage I in Y's first or second pass.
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
