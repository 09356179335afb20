Kochab-PWC plan
===============

Kochab-PWC is one write-cache slice of the CXL memory appliance controller, which carries eight of them,
one for each pair of DRAM channels behind the switch. The slice holds 32 KB of host writes as 64 sets of 8
ways of 64-byte lines. It takes 512-bit requests from the switch on a valid/ready channel, answers on a
512-bit response channel, and reaches memory over credit-based 512-bit write and read-return channels. It
is controlled over AXI4-Lite. The slice is implemented flat on ASAP7 as the single level ``kochab_pwc`` at
1.1 GHz, with twelve SRAM macros and about 102,000 standard cells (section Size).

This plan is the specification of the slice. The ports and registers, and the outcome wherever requests
meet on one line or resource, are given in Kochab-PWC interface. The place of each bit in the arrays is
given in Kochab-PWC memory map.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Work
   * - ``pwc_ingress``
     - Request port registers and the control of the request places, the host checks, the choice of the
       operation that enters stage I, the stage-I checks, and admission (``req_ready``).
   * - ``pwc_hazard_table``
     - ``HAZARD_ENTRIES`` lines with a memory operation in flight (read miss, fill, write-back), all
       compared with the line in stage I in one cycle. The entry index is the memory request id.
   * - ``pwc_tag_pipe``
     - Both tag macros, SEC-DED (50,43) per way entry, the 8-way compare on the raw tag bits, state and
       PLRU flip-flops, victim choice, the T-stage void, tag passes, the destinations of stages D to C,
       and the error events.
   * - ``pwc_data_path``
     - The two check macros and four ``pwc_data_lane``. Lane k carries line bits 128k+127:128k: its two
       data macros, group mux, lane and syndrome registers, SEC-DED (72,64) of words 2k and 2k+1, byte
       merge and poison, and its quarter of the request port data, the places, the return slots, the
       write-back entries, the response entries and the ``rsp``, ``mreq`` and ``mrd`` data registers.
   * - ``pwc_mem_if``
     - Memory request queue and credit count, write-back entries, return slots and their fills, and the
       read-return credits.
   * - ``pwc_flush_walker``
     - The fence and the flush and clean walk, which shares stage I with traffic.
   * - ``pwc_rsp``
     - Response queue control, the place of each read-miss response in the response order, and the choice
       of each response between stage C, the queue and the return slots, made a cycle ahead.
   * - ``pwc_csr``
     - Registers, error status and first-error log, error injection. Runs on ``clk``.
   * - ``pwc_axil``
     - AXI4-Lite slave, the only logic on ``aclk``.
   * - Wrappers
     - ``pwc_sram_256x128``, ``pwc_sram_256x64``, ``pwc_sram_64x256``, ``pwc_clock_gate`` (ICG cell, test
       enable on ``scan_enable``), ``pwc_reset_sync``.

``HAZARD_ENTRIES`` is the top's only parameter. The other sizes are fixed in the RTL.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 30 10 60

   * - Item
     - Value
     - Meaning
   * - ``HAZARD_ENTRIES``
     - 8
     - Memory operations in flight. The range is 8 to 32. It was set to 8 after the first synthesis (at
       commit e643b18), which gave 89,731 cells with a table of 16, because the smallest table comes
       nearest the planned 50,000 cells.
   * - ``RETRY_ENTRIES``
     - 8
     - Request places. Every accepted request owns one until it can no longer be sent back.
   * - ``RETURN_SLOTS``
     - 4
     - Line buffers for read-miss and fill data. A memory read is sent only with one reserved.
   * - Write-back entries
     - 4
     - Victim lines waiting for ``mreq``.
   * - Response entries
     - 8
     - Response queue. Room for a response is reserved at acceptance.
   * - Memory request queue
     - 8
     - The next power of two from ``HAZARD_ENTRIES``. Every queued request holds a hazard entry, so the
       queue cannot overflow.
   * - ``mreq`` credit count
     - 6 bits
     - Credits held. The memory may give at most 32 beyond the beats it has received.

PARAMS reports ``HAZARD_ENTRIES``, ``RETRY_ENTRIES``, ``RETURN_SLOTS`` and the write-back entries.

Pipeline
--------

One operation enters stage I in each cycle. An operation is one pass of a request, a tag pass, a merge
pass, a fill or a walker access. Edge n is the n-th rising edge of ``clk`` and cycle n lies between edges
n and n+1. The table follows a request accepted at edge 0 that is not held anywhere.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work
   * - A
     - edge 0
     - The port registers capture the request. The request can enter stage I in cycle 0 straight from
       them. Its data, byte enables and their check bits are loaded into its place at edge 1.
   * - I
     - 0
     - Choice of the operation, host checks at a request's first pass, hazard compare, the stage-I checks,
       tag macro address from the set, decode of the set into the row selects of the state and PLRU
       flip-flops. A tag pass writes its tag row here. The tag macros sample at edge 1.
   * - R
     - 1
     - Tag rows out, 8-way compare on the raw bits, the error flag of each way from its syndrome, state
       and PLRU rows read. The tag and owner compares, the error flags, the raw tag entries and the state
       and PLRU rows are registered at edge 2.
   * - T
     - 2
     - Hit or miss, state and PLRU update, victim choice, the void, tag-error cancel and replay,
       resources, address, enables and write data of the data and check macros, feedback to the places.
       Correction of the registered tag entries for a tag pass, and their uncorrectable class. Everything
       starts from registers. The macros sample at edge 3.
   * - D
     - 3
     - Data and check bits out, group mux, lane register. A victim's line is written into its hazard
       entry. The state and PLRU rows of the operation that was in T are written.
   * - E
     - 4
     - Syndromes of the eight 64-bit words.
   * - C
     - 5
     - Correction and poison, then the destination write: the ``rsp`` output registers when the response
       queue is empty and no slot response is due, else a response entry, a write-back entry, or a merge
       into the place. Memory requests enter the memory request queue.

The tag read and the decision on it take two stages. After the tag macro, its ECC and the compare, too
little of the cycle is left for the decision and its wires to the state, PLRU, hazard, slot and place
registers and to the data macros, so R ends at registers and every path of the decision starts from
them.

State and PLRU rows are written at the end of D, so the rows of the two operations ahead of one in R
may not yet be in the flip-flops. At the end of R an operation takes the row that the operation in T
has just computed if that one is of its set, else the row of the operation in D if that one is, else
the row read in R. Every operation therefore sees the row left by all the operations ahead of it, as
in a single tag stage.

Write data never passes through an encoder in T. A place and a return slot hold the check bits of the
bytes they hold, and a merge or a fill adds the check bits of the bytes that it takes, because the code
is linear. The data and check write data are selected between the place and the slot by the kind of the
operation in T, which is a register, and the injected check-bit flips come from the INJECT register
whatever the compare gives.

Read-hit latency
~~~~~~~~~~~~~~~~

A read hit accepted at edge 0 reads its tag row at edge 1 and its data at edge 3. The lane register loads
at edge 4 and the syndrome register at edge 5. In cycle 5 the corrected data goes straight into the
``rsp_data`` output register, which loads at edge 6, so ``rsp_valid`` is high in cycle 6 and the switch
samples the response at edge 7. That is 7 cycles from request pin to response pin against the limit of 8,
which bench run test=latency measures. Stage R added the seventh cycle. The spare cycle can take a
register stage on a port bus if placed timing asks for one.

Throughput
~~~~~~~~~~

At one 64-byte request per cycle the slice moves 64 B x 1.1 GHz = 70.4 GB/s. A read hit or a full-line
write hit uses one pass, one tag read and one data access. State is held in flip-flops, so a write hit
that makes a line M needs no tag write. These requests therefore run at one per cycle to any mix of
addresses, as long as these queues keep up:

* A response holds its reservation from the cycle in which ``req_ready`` offers it until its transfer
  at edge n+7 for a request accepted at edge n, so a stream holds 9 reservations. Admission counts the
  8 response entries and the ``rsp`` output registers, which hold one more response, so the stream
  never waits for room.
* A hit holds its place from acceptance until the end of its T pass. A stream keeps about four places
  busy and leaves four for requests that wait.

Two requests to one line follow each other at one per cycle when the older one finishes with the line in
its T pass (section Stage-I checks and request places). A partial-write hit holds its set for about five
cycles, until its merge pass has written.

A full-line write miss whose victim is M takes two passes, the first reading the tag rows and the
victim's data and the tag pass writing the tag row and the new data. The tag pass takes stage I in the
cycle after the first pass's T, so such traffic runs at one request per two cycles (35.2 GB/s). Each of
these evictions holds a hazard entry from its first T pass until its write-back leaves on ``mreq``,
about 5 cycles with credits at hand, so about 3 entries are in use at that rate.

Request flows
-------------

Responses written at C are numbered in T in the order of their passes, and leave in that order. A read
miss responds from its return slot, and its response joins that order when its data is written into the
slot (section Response order). A request that is sent back has no effect on tags, state, PLRU, data
or resources in that pass.

Hits
~~~~

A read hit reads the line in its T pass and returns it from C. A full-line write hit writes data and check
bits from its place in its T pass, sets the line to M, updates PLRU, and writes its completion at C.

A partial-write hit reads the line in its first T pass, sets the line to M and updates PLRU there. At C
the enabled bytes of the place are kept and the rest are taken from the corrected line, with their check
bits. A word is stored poisoned if the old word was uncorrectable or poisoned and the request did not
write all 8 of its bytes. The merge pass enters stage I in cycle 4, while the first pass is in E, unless a
tag pass takes stage I in that cycle. It writes the merged line in its T pass in cycle 6, after C has
merged into the place at edge 6, without reading the tags, and writes the completion at C.

Misses, fills and evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read miss takes a hazard entry of the read-miss kind and a return slot in T, and its place is released.
The memory read enters the memory request queue at C and is sent with the entry index as ``mreq_id`` once
a credit is held. The return is captured in the ``mrd_*`` input registers and written into the slot in the
next cycle, and ``pwc_rsp`` sends the slot's line as the response, POISONED if ``mrd_poison`` was set. The
hazard entry and the slot are freed when the response is loaded into the ``rsp_*`` output registers, so a
later write to the line, which waits on the entry, completes after the read. The freed slot returns its
credit on ``mrd_credit``. Nothing is allocated. Several read misses to one line can be in flight, since a
read ignores read-miss entries, so reads of one line may be answered in any order.

A full-line write miss chooses its victim in its first T pass: the lowest-numbered invalid way in the
host's mask, else the way that the set's 7-bit PLRU tree gives within the mask. The mask is the one the
host had at the request's first pass through stage I, which the place records then and which each later
pass carries to T, so a change of WAY_MASK after that pass, even to 0, does not widen the choice. That
pass sets the victim way to M and updates PLRU. If the victim is invalid or E, the new data is written in that same T pass. If
it is M, the victim's line is read instead, and the request takes a write-back entry and a hazard entry of
the write-back kind, whose line is written in D from the tag row that the pass read. The tag pass follows
in cycle 3. It writes the tag row in I, with the new entry in the victim way and the other three ways of
the row rewritten from the first pass's read, and in T it writes the new data if the victim was M. The
completion is written at C of the tag pass. The write-back leaves on ``mreq`` when a credit is held, with
``mreq_poison`` if any of its words was uncorrectable or poisoned, and its hazard entry and write-back
entry are freed then.

A partial-write miss takes a hazard entry of the fill kind and a return slot in T. The place's data, byte
enables and check bits are copied into the slot, the host's way mask is recorded with it, and the place is
released. The completion is written at C, before the memory read is sent, and the memory read enters the
queue at C. From then on the hazard entry holds later requests to the line back until the fill is done.
The return fills only the bytes that the request did not write. A poisoned return marks as poisoned each
word that the request did not write whole. The fill then enters stage I as a separate operation and
allocates like a full-line write miss under the recorded mask, with the slot as its data source. If the
victim is clean, the fill writes the data in its T pass, frees the slot there, and its tag pass frees the
hazard entry. If the victim is M, the fill's hazard entry becomes the victim's write-back entry, and the
tag pass writes the data from the slot and frees the slot.

A request is denied at its first pass through stage I if its opcode is reserved, its host is disabled,
its host's way mask is 0, or its place was fenced at acceptance. Its place is released in I (a request
denied straight from the port registers never occupies its place), and it passes through T to C as a
DENIED operation with no array access, writing its completion at C with ``rsp_opcode`` equal to bit 0 of
its opcode.

Tag errors and replay
~~~~~~~~~~~~~~~~~~~~~

An operation reads the rows of both tag macros, and only valid ways' syndromes count, because the tag
macros hold random bits after power-up. The compare uses the raw tag bits, and the syndromes are
computed in parallel. A correctable or uncorrectable error in a valid way cancels a request, fill or
walker pass in T: no data or check bit is written and no resource is taken. Ways with an uncorrectable
error are set to I there (the log records the loss if one was M), and PLRU is not updated. A tag pass in
the next cycle rewrites the row of each group in error, every entry encoded again from its corrected
bits. A request goes back to its place marked as a replay and may retry at once. A fill or walker access
is held at its source with the same mark.

A replay that still sees an error in a valid way sets that way to I, reports it as an uncorrectable tag
error (lost if the way was M), and goes on as if the way were invalid. It is not replayed again. A tag
read with correctable and uncorrectable ways reports the uncorrectable class with its lowest way. An
armed tag injection goes only into an entry written by an allocation, never into a correction pass.

Data errors
~~~~~~~~~~~

Syndromes are computed in E and classified in C. Each lane also decodes its uncorrectable flag in E and
registers it beside the syndromes, so only the OR over the four lanes stands in front of ``rsp_status``.
A correctable word is corrected on its way to the response, the write-back entry or the merge, and the
array keeps the error until the line is next written. A word with a true uncorrectable error makes a read
POISONED and a write-back carry ``mreq_poison``, and a merge stores it poisoned unless the request wrote
it whole. A read does not rewrite the array. A word stored poisoned decodes to the reserved syndrome and
is treated as poisoned without an error event.

Response order
~~~~~~~~~~~~~~

``pwc_rsp`` counts the responses written at C, and the response queue sends them in that order. When a
read's data is written into its return slot, the slot records the count at that edge, which puts the read
behind every response already written at C and ahead of any written later. A slot is due once the
queue's head has reached its mark, and the head does not leave while a slot is due at it. Slots that are
due together leave lowest slot first. A response in C goes straight to the ``rsp`` registers only when
the queue is empty and no slot is due. A write completed into the queue before its line was evicted or
flushed therefore leaves ahead of a younger read of the line that missed, whatever ``rsp_ready`` does. A
slot response takes no queue entry, so the queue never holds more than its eight.

The source of each load of the ``rsp`` registers is chosen in the cycle before, from the queue pointers,
the slot marks and the returns being written. It is worked out once for a load and once for a hold of the
``rsp`` registers, and ``rsp_ready`` picks between the two at the select registers. Each lane keeps its
own copy of the select, one register for stage C, one for each slot and one for each response entry, so a
select register drives only the 128 ``rsp_data`` registers of its lane, and these see a registered select
and an AND-OR of the sources. A completion or a denied read selects nothing, which gives zero data.

Stage-I checks and request places
---------------------------------

Every accepted request owns one place from its acceptance until it can no longer be sent back. A place
holds the request's opcode, line, host, switch tag, data, byte enables and their check bits, its fence
state at acceptance, its host's way mask from its first pass, and its age against the other places. It is
released at these points:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Request
     - Place released
   * - Read hit, full-line write hit
     - End of its T pass
   * - Partial-write hit
     - End of the merge pass's T
   * - Full-line write miss
     - End of the tag pass's T
   * - Read miss, partial-write miss
     - End of its T pass, once the return slot and hazard entry carry it
   * - Denied
     - In stage I

Admission needs a free place and room for the response in the response queue or the ``rsp`` output
registers, counting the request offered and the one in the port registers, so a request that is sent
back never needs a new place. ``req_ready`` is a register.

Stage I goes, in fixed priority, to a tag pass, a merge pass (lowest place first), a fill (lowest slot
first), a walker access, the oldest eligible waiting place, then the request in the port registers. A tag
pass always takes stage I in the cycle after its first pass's T. Only one operation is in T in a cycle, so
two tag passes are never due together. A merge pass waits only behind a tag pass or another merge pass,
and a waiting merge keeps its set closed. A new request that does not win stage I waits in its place like a
retry. The host checks are made only at a request's first pass, so a request sent back is never denied
later.

These checks decide whether an operation goes on:

1. Set block in I. A request, fill or walker access is sent back while a place holds a partial-write hit
   of the same set between the end of its first T pass and the end of its merge pass, or while the operation in D took a
   write-back in the same set, because the victim's line reaches its hazard entry only in D. Tag passes
   and merge passes are not checked.
2. Void in T. A request, fill or walker pass in T is voided when either operation ahead of it in D or
   E allocated a way, was cancelled for a tag error, started a merge or took a walker victim in the same
   set, because that operation writes the set, opens its merge or fills its hazard entry after this pass
   read its tag row in R. A request in T is also voided when the operation in D is a request of its set
   that was sent back from T, since it passed I while that older request was in R (rule 4). A voided
   pass makes no array access and no change. A full-line write hit writes only in its own T pass and
   voids nothing, so same-set write hits run at one per cycle.
3. Same line in I. A request is sent back if an older occupied place holds the same line, unless both
   are reads, or if a hazard entry holds the line, except that a read ignores read-miss entries. An older
   request that finishes with the line in T in this cycle does not hold it back: a read hit, a full-line
   write hit, a merge pass, or the tag pass of a full-line write miss. A miss, the first pass of a
   partial-write hit and a request sent back from T still hold it.
4. Set order in I. A request is sent back while an older place of the same set is waiting, or when the
   request in T of its set is sent back in this cycle. A request that passed I while that request was in
   R is voided in T (rule 2). Requests of one set therefore pass T in acceptance order, and victim
   choices and PLRU are those of a one-at-a-time run. Fills and walker accesses are not ordered, so a
   partial-write miss allocates as Kochab-PWC interface, section Cache behaviour, gives.
5. Resources in T. A miss that needs a hazard entry, a return slot or a write-back entry and finds none
   free is sent back with no change. A fill or walker access is held at its source.

A request sent back waits in its place for what it met: the older place's release (or, for rule 4, its
pass through I), the hazard entry's release or change of kind, or any freed resource. After a set block,
a void or a tag error it may retry at once.

Tag passes never wait, and a merge pass waits only for the tag and merge passes ahead of it. A fill or
walker access waits only on set blocks, which end as merges and write-backs finish, and on resources. A
place waits on those and on hazard entries, which free as read responses are loaded, fills allocate and
write-backs leave. An accepted request therefore completes once ``rsp_ready`` and the memory credits allow
it.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Macro
     - Count
     - Holds
   * - ``fakeram_256x128`` (16.72 x 84.0 um)
     - 8
     - Data ``D[g][k]``, group g and lane k, row {set, way bits 1:0}.
   * - ``fakeram_256x64`` (16.72 x 42.0 um)
     - 2
     - Check bits ``C[g]`` of the data, in the same row.
   * - ``fakeram7_64x256`` (33.25 x 46.8 um)
     - 2
     - Tags ``T[g]`` of ways 4g to 4g+3, row = set.

Each macro has one read-write port and no write mask, and gives its read data in the cycle after the edge
that sampled it. Its Liberty view is typical only, with 218 ps from clock to output and 50 ps of setup,
and it is timed with a 10% derate. A tag row holds four ways, so a tag pass rewrites the whole row, the
other three entries from the row that its first pass read. The kit's simulation models of
``fakeram_256x128`` and ``fakeram_256x64`` OR a write into the old word, and that of ``fakeram7_64x256``
is empty, so the project has its own models of all three shapes for the testbench and sign-off.

The rebank replaced the withdrawn ``fakeram7_256x256`` data macros by twice as many ``fakeram_256x128``
with the same rows. The withdrawn shape appears in no LEF, Liberty file or netlist that the flow reads.
The kit setup script builds the run-time platform outside the checkout without it, and a check fails if
any file read by the flow names it.

Errors
------

The error classes and their precedence, the status bits and the first-error log are given in Kochab-PWC
interface, section Errors. The table lists the classes most severe first and gives the cycle from which
each reaches the error status and log, counted from the cycle in which the operation is in stage I. The
log takes the most severe class of the earliest such cycle. Each class seen in a cycle sets its status
bit.

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Class
     - Reported from
     - Action in the slice
   * - Uncorrectable tag error
     - D, +3
     - Operation cancelled, way set to I, row rewritten by a tag pass, operation replayed once.
   * - Uncorrectable data error
     - C, +5
     - Read response POISONED, write-back with ``mreq_poison``, word stored poisoned by a merge, whose
       completion is OK.
   * - Poisoned memory return
     - the cycle after the edge that samples ``mrd_valid``
     - Read-miss response POISONED, fill words not written whole by the request stored poisoned. Logged
       with way 0.
   * - Correctable tag error
     - D, +3
     - Operation cancelled, row corrected by a tag pass, operation replayed once.
   * - Correctable data error
     - C, +5
     - Data corrected on the way out. The array is corrected on the line's next write.
   * - Denied access
     - C, +5
     - DENIED completion, no array access.

A tag error is logged with the line held by the way in error (its stored tag and the set). A data error on
a victim or walker read is logged with the victim's line.

Flush and clean
---------------

A FLUSH_CTRL write flips the write toggle at its handshake edge, edge A, and ``pwc_csr`` registers the
start at edge A+1 if no walk is busy. ``pwc_flush_walker`` raises the fence at edge A+2. The port
registers take the fence as it stood before the edge that accepts a request, and the request's place
keeps it, so the edges at which a host is fenced are those given in Kochab-PWC interface, section Flush
and clean. A fenced request completes with DENIED at its first pass. One accepted before the fence is
served normally.

The walker then waits until no operation of the host is counted busy. The count takes each request of the
host that was not fenced at acceptance, from the port registers on and whether or not it has made its
first pass through stage I, together with an operation in T to C or in a tag pass, a read-miss or fill
hazard entry, and a busy return slot. A request accepted at the edge at which the fence rises is not
fenced, so it is counted from the cycle it sits in the port registers, before it can reach a place or
stage I. A request fenced at acceptance is not counted, because it will be denied with no effect.

The walk visits sets 0 to 63 in order. Each walker access reads the set's tag rows in stages I and R and
is subject to the set block, the void, the tag-error handling and the resource check. In T it handles all
valid lines of the host in the set that are not M, and the lowest-numbered M line, so a set takes one
access plus one for each further M line of the host. In flush mode an E line is set to I, and an M line is
read into a write-back entry and set to I. In clean mode an M line is read into a write-back entry and set
to E, and E lines are kept. State lives in flip-flops, so these changes need no tag write. Each
write-back takes a hazard entry marked as the walker's, so later requests to the line wait until it has
left. Other hosts are served throughout, and their hits to the host's lines leave the owner unchanged.
After set 63 the walk reports done, and the fence is lifted, at the edge after which none of its hazard
entries remains, that is when its last write-back has left on ``mreq``. FLUSH_STATUS.done is set at the
same edge that clears busy.

The walker sends its next access to stage I in the cycle after the previous one leaves T, which is at
most one access every three cycles. An access behind a write-back of its own set meets the set block of
rule 1 in I and goes one cycle later. A walk therefore takes 3 cycles for each set and 4 more for each
further M line of the host in it. With credits at hand, FLUSH_STATUS.done is set 196 cycles after the
FLUSH_CTRL handshake for an idle host with no line, and about 2,000 cycles after it for a host with all
512 lines M. Fewer credits slow the walk to their rate.

Clocks and resets
-----------------

Clocks
~~~~~~

``clk`` runs at 1.1 GHz (909.1 ps). ``aclk`` is ``clk`` divided by two outside the slice with rising edges
aligned at the ports, so the two are synchronous and are timed together, with no synchroniser and no
exception between them. Both enter at the middle of the west edge. The ``aclk`` tree is balanced to the
``clk`` tree, and the macros' clock pins sit on the register tree. Port registers have their clock within
30 ps of the mean arrival, and clock slew is at most 60 ps at the typical corner. Flip-flops, clock gates
and the clock trees use LVT cells. SLVT is used only on paths that miss their budget in LVT, at most 25%
of all cells.

Register transfers between the clocks use toggles. The ``aclk`` side flips a toggle at the edge where a
write is complete or a read is accepted, and holds the address, data and strobes with it. The ``clk`` side
acts in the one cycle in which the toggle differs from its copy of it, and its read data and write status
are sampled at the next ``aclk`` edge. A path from one clock to the other therefore gets one ``clk``
period.

Reset synchronisers
~~~~~~~~~~~~~~~~~~~

Each reset pin feeds a ``pwc_reset_sync`` clocked by the reset's clock. Two stages with an asynchronous
clear synchronise the release, and two plain stages follow them, so the distributed reset both asserts and
releases on a timed clock edge. The distributed reset falls at the second or third clock edge after the
pin falls, and rises at the fourth or fifth edge after the pin rises. The later edge applies when the pin
changes inside a stage's setup window. Every other reset in the domain is synchronous and comes from that
output, because ASAP7 has no scan flip-flop with an asynchronous reset. In ``scan_mode`` the synchroniser is
bypassed. Flip-flops that hold control state (valid bits, pointers, counters, state, PLRU,
registers, the ``rsp`` and ``mreq`` control outputs) are reset directly. Data registers and macro contents
are not reset, since a valid bit qualifies each of them.

Each domain alone and together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone (``rst_n``) clears the whole ``clk`` domain in one edge of its distributed reset. Every
line becomes invalid, PLRU and registers return to their defaults, and all places, queues, hazard entries,
return slots and credit counts are emptied, so modified data is lost and no earlier response or return is
expected afterwards. ``req_ready``, ``rsp_valid``, ``mreq_valid`` and ``mrd_credit`` stay low while the
distributed reset is low. The AXI4-Lite slave reads the core's distributed reset on ``aclk``, keeps its
ready outputs low while it is low, and clears its hand-over toggles at each ``aclk`` edge that sees it. The
``clk`` side copies the cleared toggles at the next ``clk`` edge, so no register write captured before
the reset is applied after it. A transfer handed over at an ``aclk`` edge at which the slave sees the core
reset gets SLVERR. A transfer that the slave had already accepted still gets its B or R beat. After the
release the slice gives one ``mrd_credit`` in each of the first ``RETURN_SLOTS`` cycles.

An AXI4-Lite reset alone (``aresetn``) returns the slave's flip-flops to idle in one ``aclk`` edge and
drops a transfer in progress without a B or R beat. The hand-over toggles are not reset by it, so a write
whose toggle has flipped is applied whole by the ``clk`` side and one whose toggle has not flipped is not
applied. Configuration and traffic are untouched.

When both resets are asserted, each domain behaves as above. They may be released in either order. The
slave accepts nothing until both have released, and the switch and memory channels start with the core
release.

Minimum reset length
~~~~~~~~~~~~~~~~~~~~

A reset pin must stay low until its distributed reset has asserted and the clears that it starts have
finished, without counting on the delay of the release. The assertion takes at most three edges.

.. list-table::
   :header-rows: 1
   :widths: 16 46 12 12 14

   * - Reset
     - Longest clear after the assertion
     - Needed
     - Specified
     - Margin
   * - ``rst_n``
     - The slave sees the core reset at the next ``aclk`` edge (up to 2 ``clk`` cycles), and the ``clk``
       side copies the cleared toggles one edge later (1 cycle). The pipeline and queues clear in one
       edge within that time.
     - 3 + 3 = 6 ``clk`` cycles
     - 8 ``clk`` cycles
     - 2 cycles
   * - ``aresetn``
     - The slave's flip-flops clear in one edge. No hand-over needs clearing.
     - 3 + 1 = 4 ``aclk`` cycles
     - 8 ``aclk`` cycles
     - 4 cycles

The specified 8 cycles are the synchroniser's depth of four stages plus four cycles for the clear, one rule
for both resets that covers each need with the margin shown. Both clocks must run during either reset.

Size
----

The first full synthesis, that of flow run place-1 on the RTL at commit aa54056 with ``HAZARD_ENTRIES`` at
8, gave 102,007 cells including the 12 macros. The outline was then drawn at 52% utilisation and 2:1.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Cells at place-1
     - Count
     - Area (um2)
   * - Macros
     - 12
     - 15,752.5
   * - Flip-flops (and 4 synchroniser release stages with asynchronous clear)
     - 21,636 (+4)
     - 6,309
   * - Clock gates
     - 120
     - 31.5
   * - AND, OR, NAND, NOR and AND-OR cells (load and read selects)
     - 54,788
     -
   * - Inverters and buffers
     - 15,665
     -
   * - XOR and XNOR (SEC-DED)
     - 9,777
     -
   * - Total, area as the floorplan counts it
     - 102,007
     - 30,427.9

The count is about twice the planned 50,000 because of storage. The flip-flops come almost all from line
storage: 8 request places, 4 return slots, 4 write-back entries and 8 response entries of 512 bits, the
places and slots with their byte enables and check bits, the port registers of the four 512-bit buses,
each lane's slice of these, and the state and PLRU flip-flops. The flip-flop count was foreseen (about
22,400 in the plan's inventory), but each stored bit also needs its load select and a share of the
one-hot read selects that pick a place, slot or entry, and the encoders and syndromes add their XOR trees.
These come to about three cells per flip-flop rather than the one and a quarter that the plan assumed.
The hazard table is small beside them, so ``HAZARD_ENTRIES`` at 8 is the nearest the count can come to
50,000. Nothing was padded or cut, and the planned size is replaced by this one.

.. list-table:: Flip-flop inventory, counted from the RTL
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Flip-flops
   * - Request places, 8 x (512 data, 64 enables, 64 check bits, about 102 control)
     - 5,934
   * - Response queue, 8 x (512 data, 22 control)
     - 4,272
   * - Return slots, 4 x (512 data, 64 mask, 64 check bits, about 80 control)
     - 2,880
   * - Port registers of the switch and memory channels
     - 2,270
   * - Write-back entries, 4 x (512 data, 1 poison)
     - 2,052
   * - State (2 x 512) and PLRU (7 x 64)
     - 1,472
   * - Lane, syndrome and uncorrectable flag registers of D and E, 4 x 289
     - 1,156
   * - Tag pass and stage registers T to C
     - about 800
   * - Stage R registers and the tag lookup registered for T, added with stage R
     - about 560
   * - Hazard table, 8 x 55
     - 440
   * - Memory request queue, registers, AXI4-Lite, walker and response control
     - about 450
   * - Slot marks, source choice and the lanes' source-select registers, added after place-1
     - 74
   * - Total
     - about 22,350

Timing
------

Stage timing
~~~~~~~~~~~~

The clock period is 909.1 ps. Setup uncertainty takes 27 ps, and the 5% clock derate on about 50 ps of
tree beyond the common point takes about 5 ps, which leaves 877 ps for a path. Cells and wires are derated
by 5% and macros by 10%. The path figures below are estimates at the slow corner (SS, 0.63 V, 100 C) from
the LVT Liberty: 77 ps from clock to output of a scan flip-flop, 25 ps of setup, about 31.5 ps for a logic
level at a fanout of about four, 38 ps for an XOR2, and 0.68 ps/um for a buffered wire on M4 or M6. A macro
gives 240 ps from clock to output and needs 55 ps of setup.

.. list-table:: Estimates
   :header-rows: 1
   :widths: 8 52 14 13 13

   * - Stage
     - Path
     - Logic and wire (ps)
     - Total (ps)
     - Margin (ps)
   * - I
     - Place register, operation choice (2 levels), address fan-out to the hazard and place comparators
       (2), 46-bit compare (XOR and 3), OR of the matches (3), send-back and T-stage load (2), 50 um,
       setup.
     - 450
     - 552
     - 325
   * - R
     - Tag macro, syndrome (5 XOR) and its compare with the check bits (3), or the 40-bit compare (XOR
       and 4), 20 um, setup.
     - 300
     - 565
     - 312
   * - T to I
     - T register, hit and outcome of the T operation (6), same-line and set-order match with the I
       operation (1), decision (2), 30 um, setup.
     - 304
     - 406
     - 471
   * - T
     - T register, valid and live way (2), hit way and hit (3), row and enables (2), 135 um to the
       farthest data macro, macro setup.
     - 312
     - 444
     - 433
   * - T
     - T register, free way and tree pick (4), victim and its M bit (2), resources and outcome (3), state
       row update (2), 50 um, setup.
     - 380
     - 482
     - 395
   * - T
     - T register of the tag entry, syndrome (5 XOR), position of a single error (3), correction (XOR),
       20 um, setup.
     - 336
     - 438
     - 439
   * - T
     - Place or slot register, one-hot read select (3), write source select (1), 135 um to the farthest
       macro's write data, macro setup.
     - 220
     - 515
     - 362
   * - D
     - Data macro, group mux and buffer (2), 15 um, setup.
     - 73
     - 338
     - 539
   * - D
     - Check macro, group mux and buffer (2), 130 um to the farthest lane, setup.
     - 151
     - 416
     - 461
   * - E
     - Lane register, syndromes of 72 bits (6 XOR), 10 um, setup.
     - 235
     - 337
     - 540
   * - E
     - Lane register, syndromes of 72 bits (6 XOR), uncorrectable class (3), OR over words (1), 10 um,
       setup.
     - 361
     - 463
     - 414
   * - C
     - Syndrome register, decode (2), correction (XOR), response source (2), 150 um to the ``rsp_data``
       register, setup.
     - 266
     - 368
     - 509
   * - C
     - Syndrome register, poison class (2), OR over words and lanes (3), precedence (2), 100 um to
       ``rsp_status``, setup.
     - 289
     - 391
     - 486

In T the victim choice and the hit start from the same registers. The victim feeds the resource check
and the state update, so that path is the longest of T in these estimates.

Flow run place-1 (RTL at commit aa54056, after detailed placement, no clock tree) gave these at the slow
corner in the ``func`` mode:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - ``clk``
     - -566.3 (TNS -2,639,030)
     - -9.8
   * - ``aclk``
     - +205.2
     - +6.7

Every failing endpoint was the write data of a data or check macro. The write source select and the
injected check-bit flips then followed the tag compare, so the path ran from the tag macro through the
compare and the select to every macro's ``wd_in``. The select is now made from the kind of the operation
in T and the flips from the INJECT register, as described under Pipeline (commit 396d1fb). Run place-2
then gave -856.3 ps on the response-data select, and after two more fixes run place-3 (commit 7535771)
gave -364.3 ps at the slow corner and +50.6 ps at the fast one, still led by the response-data select,
with the stage-T decision paths behind it. The run records give the paths.

In place-3 the response-data select was the arbitration of ``pwc_rsp`` followed by a buffer tree to all
512 ``rsp_data`` registers. The source is now chosen a cycle ahead and held in a select register in each
lane (section Response order). On the floorplan netlist after the flow's repair, at the slow corner and
with no wire parasitics, the worst slack at the ``rsp_data`` registers went from +124.6 ps, with 728.5
ps of logic from the arbitration, to +418.7 ps, where the correction in C now leads. The choice itself
reaches the select registers with a slack of +188.4 ps in ``pwc_rsp`` and +218.3 ps in the lanes, and
``rsp_ready`` reaches the lanes' select registers with +250.5 ps. The queue's choice leaves out a slot
whose data is being written, which can only be due with the queue empty, so the entry selects do not
wait for the return slot's lookup in the hazard table. The placed figure waits for the next placed run.

In place-3 the paths behind the response select ran from the tag macros through the ECC, the compare and
the stage-T decision to its registers and the data macros. Stage R (section Pipeline) now ends at
registers, and T decides from them. On the floorplan netlist, at the slow corner and with no wire
parasitics, the worst slack went from -88.0 ps with 866 failing endpoints to +5.7 ps with none, and the
worst endpoint is now a stage-I path inside ``pwc_ingress``, from the merge flags through the choice of
the operation to the wait flags of the places. The endpoints of the decision went from -84.8 to +85.4 ps
at the hazard entries, from -13.6 and -64.8 to +141.0 and +244.7 ps at the state and PLRU rows, from
-62.1 to +328.8 ps at the return slots, and from -58.8 and -11.7 to +184.1 and +114.3 ps at the enables
and row addresses of the data and check macros. The rows that T passes straight to the next operation of
its set have +92.0 ps. The placed figure waits for the next placed run.

Run place-8 (the frozen RTL at c3812a9) gave -51.5 ps at ``rsp_status``, from a lane's syndrome register
through the uncorrectable class and the OR over the four lanes. The lanes now register their
uncorrectable flags in E (section Data errors), and the poison class is the longest term left on that
path. The placed figure waits for the next placed run.

Port timing
~~~~~~~~~~~

A port budget is the period less the outside delay and the setup uncertainty, counted from the mean clock
arrival at the port registers. A port register whose clock arrives up to 30 ps early loses that much of it.
Each input goes straight into a flip-flop and each output comes straight from one, except ``rsp_ready``,
``mrd_valid``, ``axil_bready`` and ``axil_rready``.

.. list-table:: Estimates
   :header-rows: 1
   :widths: 26 10 10 34 10 10

   * - Ports
     - Outside (ps)
     - Budget (ps)
     - Path inside
     - Estimate (ps)
     - Margin (ps)
   * - ``req_*`` in
     - 410
     - 472
     - Input buffer, 20 um, setup.
     - 70
     - 402
   * - ``rsp_ready``
     - 410
     - 472
     - OR with ``rsp_valid`` (1), buffer tree to 41 control registers, 52 select registers and 4 clock
       gates (4), 75 um along the response pins, D-pin mux or gate setup.
     - 275
     - 197
   * - ``req_ready``, ``rsp_*`` out
     - 410
     - 472
     - Clock to output, output buffer, 20 um.
     - 123
     - 349
   * - ``mrd_*``, ``mreq_credit`` in
     - 455
     - 427
     - Input buffer, 20 um, setup, or for ``mrd_valid`` the enables of 4 clock gates and the poison
       register.
     - 70
     - 357
   * - ``mreq_*``, ``mrd_credit`` out
     - 455
     - 427
     - Clock to output, output buffer, 20 um.
     - 123
     - 304
   * - ``axil_*`` in, on ``aclk``
     - 640
     - 1,151
     - Input buffer, setup, or for the two ready inputs OR, buffer tree and D-pin mux.
     - 160
     - 991
   * - ``axil_*``, ``irq`` out, on ``aclk``
     - 640
     - 1,151
     - Clock to output, output buffer.
     - 123
     - 1,028

``rsp_ready`` loads the ``rsp_*`` output registers in the cycle in which it is sampled. Their enable is
``rsp_ready`` OR NOT ``rsp_valid``, so an empty register also loads, and ``rsp_valid`` never waits for
``rsp_ready``. The OR sits at the root of the buffer tree, and its second input is a local flip-flop. The
enable reaches the 41 control registers of ``pwc_rsp`` and the 13 source-select registers of each lane
through D-pin muxes, and the 512 ``rsp_data`` registers through the enable of one clock gate in each lane. A gate's enable must arrive before the gate's
own clock, which is earlier than the registers' clock by the gated branch, so that path loses the
insertion delay of the branch and is timed only once the clock tree is built. In the same way
``mrd_valid`` enables the ``mrd_data`` registers through one clock gate in each lane. The two AXI4-Lite
ready inputs work on their channels' registers through D-pin muxes.

Hold is met at the slow and fast corners with 8 ps of uncertainty. An input with no minimum delay reaches
its port register in less than that register's hold time plus 8 ps plus its skew, so hold repair adds
delay on the input paths. The reset pins reach only their synchronisers and are bounded to one period of
their clock. Scan and test ports are timed at 40% of their clock's period.

Test
----

Every flip-flop except those in the reset synchronisers becomes a scan flip-flop on one of 16 chains in
layout, stitched by location after placement. The RTL has no scan logic, and ``scan_out`` reads 0 in it.
Stitching puts an AND with ``scan_mode`` before each ``scan_out`` port, so that the netlist's outputs also
read 0 in functional operation.
Chain 15 holds the ``aclk`` domain, about 100 flip-flops of ``pwc_axil``. Chains 0 to 14 share the
``clk`` domain, about 1,440 flip-flops each at the place-1 count, and are balanced to within one
flip-flop. No chain ends on a synchroniser stage. ``scan_mode`` bypasses the reset synchronisers and
``scan_enable`` selects shift and enables all clock gates. The ``func`` mode holds both at 0. The
``shift`` mode holds ``scan_mode`` at 1 and leaves ``scan_enable`` free as an input with the ports' budget,
so that it times the scan-enable tree and the capture paths as well as the shift. It runs ``clk`` and
``aclk`` at 10 ns, so one load of the longest chain takes about 14.4 us.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the cell and macro area of the synthesised netlist at a starting utilisation of
52% and an aspect of 2:1. At place-1 the instances take 30,427.9 um2, and the core is 342.04 x 170.64 um
(58,365.0 um2, 632 rows of 0.27 um) at 52.1%. The die adds a margin of about 2 um on each side.

Macro row
~~~~~~~~~

The macros stand in one row in five columns, from west to east: lane 0, lane 1, the tag and check column,
lane 2 and lane 3. Each macro has all its pins on one edge, on M4. Each pair faces across a channel of 12 um
that holds standard-cell rows, with the west macro mirrored (MY) so that its pins face east and the east
macro unmirrored (R0). The backs of neighbouring columns stand 2.0 um apart with no rows between them.

.. list-table::
   :header-rows: 1
   :widths: 22 40 20 18

   * - Column
     - Macros, west and east
     - Orientation
     - Width (um)
   * - Lane k (k = 0, 1)
     - ``D[0][k]``, ``D[1][k]``
     - MY, R0
     - 45.44
   * - Tags and check
     - ``T[0]``, ``T[1]`` above ``C[0]``, ``C[1]``
     - MY, R0
     - 78.50
   * - Lane k (k = 2, 3)
     - ``D[0][k]``, ``D[1][k]``
     - MY, R0
     - 45.44

The row is 4 x 45.44 + 78.50 + 4 x 2.0 = 268.26 um wide and is centred, which leaves 36.89 um at each end
of the place-1 core. The check macros stand directly under the tag macros with their pin edges on the same
channel. The flow places the bottom of the row 25.0 um above the bottom of the core. The data and check
macros stand on it, and the tag macros start 1.1 um above the check macros, so the row ends 114.9 um above
the bottom of the core. The data macros have their read data pins in their lower 37 um and their address
and enables at the top, so the compare in the tag channel reaches the farthest data macro address within
about 135 um.

Bands
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - Band
     - y in the core (um)
     - Holds
   * - South
     - 0 to 25.0
     - Port registers in pin order, and under each lane pair its quarter of the places' data, the return
       slots, the write-back entries and the response entries.
   * - Row
     - 25.0 to 114.9
     - Group mux, lane registers and ECC in each lane channel, compare and syndromes in the tag channel,
       AXI4-Lite slave and registers in the west end.
   * - North
     - 114.9 to 170.64
     - Tag pipeline control, state and PLRU, hazard table, walker, memory interface, response control,
       ingress control.

About 15,400 flip-flops with their selects stand under the lane pairs. The plan sized the south band at
40 um so that it would be well below full before the crossing buses of the next section are routed through
it. The flow places the row at 25.0 um, so the south band is 8,550 um2, and whether that holds its share
of the cells and the crossing buses is first seen at global routing.

Pins
~~~~

The south edge carries 2,268 pins, from west to east: the switch request (645), the switch response
(536), the memory read return (520) and the memory request (567). Each channel's pins follow its port
order in Kochab-PWC interface, each bus in ascending bit order. They are spread evenly over the die edge
less 4 um at each corner, 0.149 um apart at place-1, on M5 and M7 in turn, so each layer has a pin every
0.298 um. With a pin on every second track of each layer the 338.1 um used offer 338.1 / 0.096 + 338.1 /
0.128 = 6,163 places, of which the pins take 37%.

The west edge carries 145 pins, from north to south: AXI4-Lite (106) and ``irq``, the two clocks, the two
resets, ``scan_enable``, ``scan_mode`` and 32 scan pins, on M4 and M6. The 167.0 um used offer 3,045
places, of which the pins take 5%.

Track budget at the middle of the row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data path is sliced by lane throughout. Lane k holds bits 128k+127:128k of the places' data, the
return slots, the write-back entries and the response entries, and fills and read-miss data pass through
the lanes. Only the four port buses therefore cross the middle of the row, the centre of the tag channel,
which is also the centre of the south edge.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Nets crossing the middle of the row
     - Nets
   * - ``req_data[511:256]`` and ``req_be[63:32]`` from the west pins to lanes 2 and 3
     - 288
   * - ``rsp_data[464:256]`` from lanes 2 and 3 to pins west of the middle, which falls between
       ``rsp_data[464]`` and ``rsp_data[465]``
     - 209
   * - ``mrd_data[255:0]`` from the east pins to lanes 0 and 1
     - 256
   * - ``mreq_data[255:0]`` from lanes 0 and 1 to the east pins
     - 256
   * - Total
     - 1,009

These buses run east and west on M4 and M6 in the south band and on M6 over the middle column, since the
macros block M1 to M4. The channel at the cut line is full of the tag macros' M4 pin escapes, so only M6
counts there. The north band is left to control nets. The spans are those of the place-1 floorplan.

.. list-table:: Estimates
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Layer and span
     - Tracks
     - After straps
     - At 70%
     - Pitch (um)
   * - M4, south band, 25.0 um
     - 520
     - 520
     - 364
     - 0.048
   * - M6, south band and middle column, 114.9 um
     - 1,795
     - 1,476
     - 1,033
     - 0.064
   * - Total
     - 2,315
     - 1,996
     - 1,397
     -

The M6 power straps are a VDD and VSS pair 0.288 um wide every 4.32 um, which with their spacing block 12
of every 67.5 tracks (18%). The global router is planned to fill at most 70% of what remains, which
leaves room for local nets and detours. The 1,009 crossing nets take 72% of the 1,397 usable tracks, a
margin of 388 tracks. No run has yet reached global routing, so the congestion map and the global-route
overflow at the cut line are not yet measured.

Power
-----

VDD and VSS run on M1 and M2 rails along the rows, with straps on M5, M6 and M7 and a mesh on M8 and M9.
M8 and M9 carry power alone, and signals stay on M1 to M7. The macros' M4 supply stripes connect to M5
straps that cross them. The M6 straps block at most 18% of the M6 tracks (section Track budget at the
middle of the row).

The macros draw 8 x 3.5 + 4 x 2.0 = 36 mW. A lane pair draws 7 mW over 45.44 x 84.0 um, 1.83 W/mm2, and
the whole row 36 mW over 268.26 x 89.9 um, 1.49 W/mm2, before cell power. The cell power comes from the
activity of bench run test=workload. Static IR drop must stay within 2% of the supply on each rail, 14 mV
at 0.70 V. The slice is flat, so the whole limit belongs to this level, and the drop above the bumps
belongs to the package.

The supply is taken from bumps on a 40 um pitch for each rail, each a pad about 16 um wide. The VSS and
VDD bumps are staggered by 10 um across the M9 straps and 20 um along them, and each bump is given to
sign-off as source points every 2 um along every strap of its rail under the pad. M8 and M9 are straps
2 um wide every 6 um, the widest the rules allow. A bump over a lane pair feeds a 40 x 40 um tile that draws
2.9 mW from the macros, 4.2 mA, so the path from the bump through the mesh and straps to the farthest load
of its tile, about 28 um away, must stay below about 3.3 ohm before cell power. The M8 and M9 mesh is
therefore sized from the drop map and not from the stock grid. The bump assumption is stated for
integration in Kochab-PWC integration notes. No run has yet reached IR analysis.

Figures for verification
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Checked by
   * - Read-hit latency, request pin to response pin
     - 7 cycles, limit 8
     - bench run test=latency
   * - Read and full-line write hits
     - 1 request per cycle, 70.4 GB/s
     - bench run test=hit
   * - Writes that each evict an M line
     - 1 request per 2 cycles, 0.5 per cycle
     - bench run test=evict
   * - Minimum reset length
     - 8 cycles of the reset's own clock
     - bench run test=reset
   * - Distributed reset after the pin
     - asserts at edge 2 or 3, releases at edge 4 or 5
     - bench run test=reset
   * - ``mrd_credit`` after the core reset
     - one in each of the first ``RETURN_SLOTS`` cycles
     - bench run test=reset
   * - Error reported, cycles after the operation's stage I
     - tag 3, data 5, denied 5
     - bench run test=errors
   * - Scan chains
     - 16, chain 15 on ``aclk``
     - scan shift simulation
   * - Outline at the first synthesis
     - 52% utilisation, 2:1
     - floorplan check in CI
   * - Cells at the first full synthesis
     - 102,007 including 12 macros
     - flow run place-1
   * - Placed setup timing, slow corner
     - WNS no worse than -45 ps
     - placed flow run (place-1: -566.3 ps, before commit 396d1fb)
   * - Middle-of-row crossing
     - 1,009 nets, 1,397 usable tracks
     - global route, congestion and overflow (not yet run)
   * - Static IR drop
     - 2% per rail, 14 mV
     - routed run, sign-off IR and drop map (not yet run)
