Kochab-PWC plan
===============

Kochab-PWC is one write-cache slice of the CXL memory appliance controller, which carries eight of them,
one for each pair of DRAM channels behind the switch. The slice holds 32 KB of host writes as 64 sets of 8
ways of 64-byte lines. It takes 512-bit requests from the switch on a valid/ready channel, answers on a
512-bit response channel, and reaches memory over credit-based 512-bit write and read-return channels. It
is controlled over AXI4-Lite. The slice is implemented flat on ASAP7 as the single level ``kochab_pwc`` at
1.1 GHz, with about 50,000 standard cells and twelve SRAM macros.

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
     - Request port registers and request places, opcode, host-enable, way-mask and fence check, the
       stage-I checks, the choice of the operation that enters stage I, and admission (``req_ready``).
   * - ``pwc_hazard_table``
     - ``HAZARD_ENTRIES`` lines with a memory operation in flight (read miss, fill, write-back), all
       compared with the line in stage I in one cycle. The entry index is the memory request id.
   * - ``pwc_tag_pipe``
     - Both tag macros, SEC-DED (50,43) per way entry, the 8-way compare on the raw tag bits, state and
       PLRU flip-flops, victim choice and tag row writes.
   * - ``pwc_data_path``
     - Four ``pwc_data_lane``. Lane k carries line bits 128k+127:128k through its group mux, write
       register, SEC-DED (72,64) of words 2k and 2k+1, byte merge and poison, and holds its quarter of the
       places' data, the return slots, the write-back queue and the response queue.
   * - ``pwc_mem_if``
     - Memory request queue and credit count, write-back and return-slot control, read-return credits.
   * - ``pwc_flush_walker``
     - The flush and clean walk, which shares stage I with traffic.
   * - ``pwc_rsp``
     - Response queue control, and the choice of each response between stage C, the queue and the return
       slots.
   * - ``pwc_csr``
     - Registers, error status and first-error log, error injection. Runs on ``clk``.
   * - ``pwc_axil``
     - AXI4-Lite slave, the only logic on ``aclk``.
   * - Wrappers
     - ``pwc_sram_256x128``, ``pwc_sram_256x64``, ``pwc_sram_64x256``, ``pwc_clock_gate`` (ICG cell, test
       enable on ``scan_enable``), ``pwc_reset_sync``.

.. list-table:: Parameters
   :header-rows: 1
   :widths: 25 12 63

   * - Parameter
     - Value
     - Meaning
   * - ``HAZARD_ENTRIES``
     - 16
     - Memory operations in flight. The range is 8 to 32, and the first synthesis may move it to bring
       the cell count nearest 50,000.
   * - ``RETRY_ENTRIES``
     - 8
     - Request places. Every accepted request owns one until it can no longer be sent back.
   * - ``RETURN_SLOTS``
     - 4
     - Line buffers for read-miss and fill data. A memory read is sent only with one reserved.
   * - ``WB_ENTRIES``
     - 4
     - Write-back queue entries.
   * - ``RSP_ENTRIES``
     - 8
     - Response queue entries. Room for a response is reserved at acceptance.

Pipeline
--------

One operation enters stage I in each cycle. An operation is one pass of a request, a fill or a walker
access. Edge n is the n-th rising edge of ``clk`` and cycle n lies between edges n and n+1. The table
follows a request accepted at edge 0 that is not held anywhere.

.. list-table::
   :header-rows: 1
   :widths: 8 10 82

   * - Stage
     - Cycle
     - Work
   * - A
     - edge 0
     - The port registers capture the request. In cycle 0 its data and byte enables are copied into its
       place.
   * - I
     - 0
     - Choice of the operation, opcode, enable, mask and fence check, hazard compare, the checks against
       older operations and places, tag macro address from the set. A second pass issues its tag row
       write here. The tag macros sample at edge 1.
   * - T
     - 1
     - Tag rows out, 8-way compare, tag syndromes in parallel, state and PLRU read and written, victim
       choice, address, enables and write data of the data and check macros. These sample at edge 2.
   * - D
     - 2
     - Data and check bits out, group mux, lane register.
   * - E
     - 3
     - Syndromes of the eight 64-bit words.
   * - C
     - 4
     - Correction and poison, then the destination write: the response output register or a response
       queue entry, a write-back entry, or a merge into the place.

Read-hit latency
~~~~~~~~~~~~~~~~

A read hit accepted at edge 0 reads its tag row at edge 1 and its data at edge 2. The lane register loads
at edge 3 and the syndrome register at edge 4. In cycle 4 the corrected data goes straight into the
``rsp_data`` output register, which loads at edge 5, so ``rsp_valid`` is high in cycle 5 and the switch
samples the response at edge 6. That is 6 cycles from request pin to response pin against the limit of 8.
The two spare cycles can take a register stage on a port bus if placed timing asks for one. The tag
compare drives the data macro address in T, and the group mux follows the data read in D, so neither path
takes an added stage.

Throughput
~~~~~~~~~~

At one 64-byte request per cycle the slice moves 64 B x 1.1 GHz = 70.4 GB/s. A read hit or a full-line
write hit uses one pass, one tag read and one data access. State is held in flip-flops, so a write hit
that makes a line M needs no tag write. These requests therefore run at one per cycle to any mix of
addresses, as long as these queues keep up:

* A response holds its queue entry from acceptance at edge n until its transfer at edge n+6, and the
  freed entry can admit a request at edge n+7 through the registered ``req_ready``. A stream needs 7
  entries, and ``RSP_ENTRIES`` is 8.
* A hit holds its place from acceptance until the end of its T pass, and the registered ``req_ready``
  reuses it one edge later. A stream keeps three places busy and leaves five for requests that wait.

A full-line write miss whose victim is M takes two passes, the first reading the tag rows and the victim's
data and the second writing the tag row and the new data. Such traffic runs at one request per two cycles
(35.2 GB/s). Each of these evictions holds a hazard entry from its first T pass until its write-back
leaves on ``mreq``, about 5 cycles with credits at hand, so about 3 entries are in use at that rate. A
partial-write hit also takes two passes.

Request flows
-------------

A request that completes in the pipeline writes its response at C of its last pass, so these
responses leave in the order of their passes. A read miss responds from its return slot, and a denied
request from stage I.

Hits
~~~~

A read hit reads the line in its T pass and returns it from C. A full-line write hit writes data and check
bits in its T pass from its place, sets the line to M, updates PLRU, and writes its completion at C. A
partial-write hit reads the line in its first pass. At C the enabled bytes are merged from the place into
the corrected line, which replaces the place's data. A word keeps its poison flag if the old word was
uncorrectable or poisoned and the request did not write all 8 of its bytes. The second pass enters stage
I in cycle 5 and writes the merged line in its T pass. The completion is written at C of the second pass.

Misses, fills and evictions
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A read miss takes a hazard entry of the read-miss kind and a return slot in T, and its place is released.
``pwc_mem_if`` sends the read with the entry index as ``mreq_id`` once it holds a credit. The return is
captured in the ``mrd_*`` input registers and written into the slot in the next cycle, and ``pwc_rsp``
sends the slot's line as the response, POISONED if ``mrd_poison`` was set. The entry is freed when the
response has been loaded into the ``rsp_*`` output registers, so a later write to the line, which waits on
the entry, completes after it. The slot is freed at the same load and returns its credit on
``mrd_credit``. Nothing is allocated. Several read misses to one line can be in flight, since a read
ignores read-miss entries, and memory returns them in any order. A slot therefore sends its response
only once no older read miss to the same line is waiting for its own, so the responses to one line keep
their acceptance order.

A full-line write miss chooses its victim in its first T pass: the lowest-numbered invalid way in the
host's mask, else the way that the set's 7-bit PLRU tree gives within the mask. If the victim is invalid
or E, the new data is written in that same T pass. If it is M, the victim's line is read instead, and the
request takes a write-back entry and a hazard entry of the write-back kind for the victim's line. The
second pass follows in cycle 2. It writes the tag row in I, rewriting the other three ways of the row from
the first pass's read, and in T it sets the line to M with the host as owner, updates PLRU, and writes the
new data if the victim was M. The write-back leaves on ``mreq`` when a credit is held, with
``mreq_poison`` if any of its words was uncorrectable or poisoned, and its hazard entry is freed then.

A partial-write miss takes a hazard entry of the fill kind and a return slot in T. Its enabled bytes and
their mask are copied from the place into the slot, the memory read is sent, and the completion is written
at C. From then on the hazard entry holds later requests to the line back until the fill is done.
The return fills only the bytes that the request did not write. A poisoned return marks as poisoned each
word that the request did not write whole. The fill then enters stage I as a separate operation and
allocates like a full-line write miss, with the slot as its data source. When the victim is M, the fill's
hazard entry becomes the victim's write-back entry.

A request completes at once with DENIED in stage I for a reserved opcode, a disabled host, a host with an
empty way mask, or a fenced host. It writes a response queue entry, releases its place, and touches no
array.

Tag errors and replay
~~~~~~~~~~~~~~~~~~~~~

An operation reads the rows of both tag macros, and only valid ways' syndromes count, because the tag
macros hold random bits after power-up. A correctable error in a valid way cancels the operation's data
access in T, so no data or check bit is written. The operation then makes a correction pass that rewrites
the row with the corrected entry, and is replayed. An uncorrectable error in a valid way is logged, the
way is set to I (the log records the loss if it was M), the correction pass rewrites the entry with a
clean encoding, and the operation is replayed. A replay that meets a tag error again treats the erring
ways as invalid and is not replayed a second time. Fills and walker accesses are handled the same way and
are held at their source in place of a replay.

A replayed request goes back to its place and keeps its age. A waiting place records what it waits for (a
hazard entry, a set with a pending write, a free resource or an older place of the same line) and becomes
eligible when that has cleared.

Data errors
~~~~~~~~~~~

Syndromes are computed in E and classified in C. A correctable word is corrected on its way to the
response, the write-back entry or the merge, and the array keeps the error until the line is next
written. A word with a true uncorrectable error makes a read POISONED and a write-back carry
``mreq_poison``, and a merge stores it poisoned unless the request wrote it whole. A read does not rewrite
the array. A word stored poisoned decodes to the reserved syndrome and is treated as poisoned without an
error event.

Stage-I checks and request places
---------------------------------

Every accepted request owns one place from its acceptance until it can no longer be sent back. That is
until its last array write has been issued, its miss has been handed to a hazard entry, or its denied
completion has been written. The place holds the request's opcode, line, host, tag, byte enables and data,
its fence state at acceptance, and its age. Admission needs a free place and free room in the response
queue, so a request that is sent back never needs a new place. Stage I goes, in fixed priority, to a
second pass, a fill, a walker access, the oldest eligible place, then the request that was accepted at the
last edge. A new request that does not win stage I waits in its place like a retry.

These three rules decide whether an operation in stage I goes on to T:

1. An operation in I, other than a second pass, is sent back if an older operation in T, D, E or C, or a
   pending second pass, will write the tag row of the same set or the data of any way of that set after
   the end of the current cycle. The match is on the set, not the line, because a victim choice can
   evict or overwrite any way of the set. Fills and walker accesses are checked like requests, a fill
   against everything but its own hazard entry, and they count among the older operations that others
   are checked against. A request that is sent back waits in its place, and a fill or walker access is
   held at its source.
2. A request in I is sent back if an older place holds the same line, unless that older request is in T
   in the same cycle and is not sent back there. It is also sent back if a hazard entry holds the line,
   except that a read ignores read-miss entries. Requests to one line therefore pass stage I in the order
   of their places' age, and a stream of hits to one line still runs at one per cycle.
3. A miss that needs a hazard entry, a return slot or a write-back entry and finds none free in T is sent
   back with no change to tags, state, PLRU or data. It keeps its place, or its return slot for a fill.

A full-line write hit in T does not hold back a younger operation of the same set, because its only write
is issued at the end of T, before the younger operation reaches T. Whether an operation in T
is sent back, and whether it will still write its set, is known late in T and feeds the decision in I of
the same cycle (section Stage timing).

Second passes never wait. A fill waits only on older operations' writes, which finish because second
passes come first, and on a write-back entry, which frees as write-backs leave. A place waits on those and
on hazard entries, which free as returns arrive and write-backs leave. An accepted request therefore
completes once ``rsp_ready`` and the memory credits allow it.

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
and it is timed with a 10% derate. A tag row holds four ways, so writing one way rewrites the other three
from the row that the same operation read. The kit's simulation models of ``fakeram_256x128`` and
``fakeram_256x64`` OR a write into the old word, and that of ``fakeram7_64x256`` is empty, so the project
has its own models of all three shapes for the testbench and sign-off.

The rebank replaced the withdrawn ``fakeram7_256x256`` data macros by twice as many ``fakeram_256x128``
with the same rows. The withdrawn shape appears in no LEF, Liberty file or netlist that the flow reads.
The kit setup script builds the run-time platform outside the checkout without it, and a check fails if
any file read by the flow names it.

Errors
------

The error classes and their precedence, the status bits and the first-error log are given in Kochab-PWC
interface, section Errors. The table lists the classes most severe first and gives where each is seen,
counted from the cycle in which the operation is in stage I. The log takes the most severe class seen in the earliest cycle with an error.
Among the ways of one tag read, the lowest-numbered way of that class is logged. Each class seen in a
cycle sets its status bit.

.. list-table::
   :header-rows: 1
   :widths: 30 14 56

   * - Class
     - Seen in
     - Action in the slice
   * - Uncorrectable tag error
     - T, +1
     - Way set to I, entry rewritten clean, operation replayed once.
   * - Uncorrectable data error
     - C, +4
     - Response POISONED, write-back with ``mreq_poison``, word stored poisoned by a merge.
   * - Poisoned memory return
     - the cycle after ``mrd_valid``
     - Read-miss response POISONED, fill words not written whole by the request stored poisoned.
   * - Correctable tag error
     - T, +1
     - Data access cancelled, row corrected, operation replayed once.
   * - Correctable data error
     - C, +4
     - Data corrected on the way out. The array is corrected on the line's next write.
   * - Denied access
     - I, +0
     - DENIED completion, no array access.

Flush and clean
---------------

A start written to FLUSH_CTRL reaches ``pwc_csr`` through the register hand-over and starts the walker
unless a walk is busy. From the next cycle the host is fenced. A request of that host accepted from then
on completes with DENIED in stage I. One accepted before is served normally, because its place records the
fence state at acceptance. The walker then waits until no stage, place, hazard entry or return slot holds
an operation of the host.

The walk visits sets 0 to 63 in order. Each walker access reads the set's tag rows in stage I and T like a
request and is subject to rules 1 and 3. In T it handles all valid lines of the host in the set that are
not M, and at most one M line, so a set takes one access plus one for each further M line of the host. In
flush mode an E line is set to I, and an M line is read into a write-back entry and set to I. In clean
mode an M line is read into a write-back entry and set to E, and E lines are kept. State lives in
flip-flops, so these changes need no tag write. Each write-back takes a hazard entry, so later requests
to the line wait until it has left. Other hosts are served throughout, and their hits to the host's lines
leave the owner unchanged. The walk reports done, and the fence is lifted, when its last write-back has
left on ``mreq``. A walk of a host that holds all 512 lines as M takes 512 accesses and sends 512
write-backs, so it lasts at least 512 cycles and otherwise runs at the rate that the memory credits allow.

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

Each reset pin feeds a ``pwc_reset_sync`` clocked by the reset's clock. Two stages with an asynchronous clear
synchronise the release, and two plain stages follow them, so the distributed reset both asserts and
releases on a timed clock edge. The distributed reset falls at the second or third clock edge after the
pin falls, and rises at the fourth or fifth edge after the pin rises. The later edge applies when the pin
changes inside a stage's setup window. Every other reset in the domain is synchronous and comes from that
output, because ASAP7 has no scan flip-flop with an asynchronous reset. In ``scan_mode`` the synchroniser is
bypassed. Flip-flops that hold control state (valid bits, pointers, counters, state, PLRU,
registers) are reset directly. Data registers and macro contents are not reset, since a valid bit
qualifies each of them.

Each domain alone and together
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset alone (``rst_n``) clears the whole ``clk`` domain in one edge of its distributed reset. Every
line becomes invalid, PLRU and registers return to their defaults, and all places, queues, hazard entries,
return slots and credit counts are emptied, so modified data is lost and no earlier response or return is
expected afterwards. ``req_ready``, ``rsp_valid``, ``mreq_valid`` and ``mrd_credit`` stay low while the
distributed reset is low. The AXI4-Lite slave reads the core's distributed reset on ``aclk``, keeps its
ready outputs low while it is low, and clears its hand-over toggles at the first ``aclk`` edge that sees
it. The ``clk`` side copies the cleared toggles at the next ``clk`` edge, so no register write captured
before the reset is applied after it. A transfer that the slave had already accepted still gets its B or
R beat. After the release the slice gives one ``mrd_credit`` in each of the first ``RETURN_SLOTS``
cycles.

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

Timing
------

Stage timing
~~~~~~~~~~~~

The clock period is 909.1 ps. Setup uncertainty takes 27 ps, and the 5% clock derate on about 50 ps of
tree beyond the common point takes about 5 ps, which leaves 877 ps for a path. Cells and wires are derated
by 5% and macros by 10%. The path figures below are estimates at the slow corner (SS, 0.63 V, 100 C) from
the LVT Liberty: 77 ps from clock to output of a scan flip-flop, 25 ps of setup, about 31.5 ps for a logic
level at a fanout of about four, 38 ps for an XOR2, and 0.68 ps/um for a buffered wire on M4 or M6. A macro
gives 240 ps from clock to output and needs 55 ps of setup. The first placed run replaces these figures.

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 13 13

   * - Stage
     - Path
     - Logic and wire (ps)
     - Total (ps)
     - Margin (ps)
   * - I
     - Place register, operation choice (2 levels), address fan-out to 28 comparators (2), 46-bit compare
       (XOR and 3), OR of the matches (3), send-back and T-stage load (2), 50 um, setup.
     - 450
     - 552
     - 325
   * - T to I
     - Tag macro, syndrome (5 XOR), valid-way error OR (3), send-back of the T operation (1), match with
       the I operation (1), decision (2), 30 um, setup.
     - 431
     - 696
     - 181
   * - T
     - Tag macro, 40-bit compare (XOR and 4), hit or victim way (2), row and enables (2), 135 um to the
       farthest data macro, macro setup.
     - 382
     - 677
     - 200
   * - T
     - Tag macro, syndrome (5 XOR), valid-way error OR (3), cancel of the data enables (1), 135 um, macro
       setup.
     - 408
     - 703
     - 174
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
   * - C
     - Syndrome register, decode (2), correction (XOR), response source (2), 150 um to the ``rsp_data``
       register, setup.
     - 266
     - 368
     - 509
   * - C
     - Syndrome register, word class (2), OR over words (3), precedence (2), 100 um to ``rsp_status``,
       setup.
     - 289
     - 391
     - 486

The victim choice reads state and PLRU from flip-flops in parallel with the tag macro and is ready after
about 390 ps, before the compare, so it is not on the worst T path. The worst path is the cancel of the
data access by a tag error, with 174 ps of margin.

Port timing
~~~~~~~~~~~

A port budget is the period less the outside delay and the setup uncertainty, counted from the mean clock
arrival at the port registers. A port register whose clock arrives up to 30 ps early loses that much of it.
Each input goes straight into a flip-flop and each output comes straight from one, except
``rsp_ready``, ``axil_bready`` and ``axil_rready``.

.. list-table::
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
     - OR with ``rsp_valid`` (1), buffer tree to 536 registers (3), 75 um along the response pins, D-pin
       mux, setup.
     - 243
     - 229
   * - ``req_ready``, ``rsp_*`` out
     - 410
     - 472
     - Clock to output, output buffer, 20 um.
     - 123
     - 349
   * - ``mrd_*``, ``mreq_credit`` in
     - 455
     - 427
     - Input buffer, 20 um, setup.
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
enable reaches each register through a D-pin mux and not a clock gate, because a gate's enable must arrive
before the gate's own clock, which is earlier than the registers' clock by the gated branch. The two
AXI4-Lite ready inputs work the same way on their channels' registers.

Hold is met at the slow and fast corners with 8 ps of uncertainty. An input with no minimum delay reaches
its port register in less than that register's hold time plus 8 ps plus its skew, so hold repair adds
delay on the input paths. The reset pins reach only their synchronisers and are bounded to one period of
their clock. Scan and test ports are timed at 40% of their clock's period.

Test
----

Every flip-flop except those in the reset synchronisers is a scan flip-flop on one of 16 chains, stitched
by location after placement. Chain 15 holds the ``aclk`` domain, about 100 flip-flops of ``pwc_axil``.
Chains 0 to 14 share the ``clk`` domain, about 1,500 flip-flops each at the estimated count, and are
balanced to within one flip-flop. No chain ends on a synchroniser stage. ``scan_mode`` bypasses the reset
synchronisers and ``scan_enable`` selects shift and enables all clock gates. The ``func`` mode holds both
at 0. The ``shift`` mode holds both at 1 and runs ``clk`` and ``aclk`` at 10 ns, so one load of the longest
chain takes about 15 us.

Floorplan
---------

Outline
~~~~~~~

The outline follows from the cell and macro area at a starting utilisation of 52% and an aspect of 2:1.
The cell area is an estimate from the flip-flop inventory below, and the first synthesis sets it. ASAP7
rows are 0.27 um high.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Item
     - Derivation
     - Area (um2)
   * - Data macros
     - 8 x 16.72 x 84.0
     - 11,235.8
   * - Check macros
     - 2 x 16.72 x 42.0
     - 1,404.5
   * - Tag macros
     - 2 x 33.25 x 46.8
     - 3,112.2
   * - Flip-flops (estimate)
     - About 22,400 at 0.3645 um2 (SDFHx1, 1.35 x 0.27 um)
     - 8,200
   * - Other cells (estimate)
     - About 28,000, mostly muxes and XOR trees, at about 0.11 um2
     - 3,000
   * - Total
     -
     - 26,950
   * - Core at 52%
     - 26,950 / 0.52
     - 51,830
   * - Core at 2:1
     - Height 160.92 um (596 rows), width 321.84 um
     - 51,790

.. list-table:: Flip-flop inventory
   :header-rows: 1
   :widths: 60 40

   * - Group
     - Flip-flops
   * - Request places, 8 x (512 data, 64 enables, 81 control)
     - 5,256
   * - Response queue, 8 x (512 data, 22 control)
     - 4,272
   * - Return slots, 4 x (512 data, 64 mask, 8 poison)
     - 2,336
   * - Port registers of the switch and memory channels
     - 2,267
   * - Write-back queue, 4 x (512 data, 1 poison)
     - 2,052
   * - Lane registers of D and E and the write register, 3 x 576
     - 1,728
   * - State (2 x 512) and PLRU (7 x 64)
     - 1,472
   * - Hazard table, 16 x 55
     - 880
   * - Tag row write register and tag stage registers
     - 812
   * - Memory request queue, registers, AXI4-Lite, walker and control
     - 1,300
   * - Total
     - 22,375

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

The row is 4 x 45.44 + 78.50 + 4 x 2.0 = 268.26 um wide and is centred, which leaves 26.79 um at each end.
The check macros stand directly under the tag macros with their pin edges on the same channel. The bottom
of the row is at y = 39.96 um (148 rows). The data and check macros stand on it, and the tag macros start
1.08 um above the check macros, so the row ends at y = 129.84 um. The data macros have their read data pins
in their lower 37 um and their address and enables at the top, so the compare in the tag channel reaches
the farthest data macro address within about 135 um.

Bands
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 16 44 12 14

   * - Band
     - y (um)
     - Holds
     - Cells (um2)
     - Density
   * - South
     - 0 to 39.96
     - Port registers in pin order, and under each lane pair its quarter of the places' data, the return
       slots, the write-back queue and the response queue.
     - 7,000
     - 54%
   * - Row
     - 39.96 to 129.84
     - Group mux, lane registers and ECC in each lane channel, compare and syndromes in the tag channel,
       AXI4-Lite slave and registers in the west end.
     - 1,500
     - 15%
   * - North
     - 129.84 to 160.92
     - Tag pipeline control, state and PLRU, hazard table, walker, memory interface, response control,
       ingress control.
     - 2,700
     - 27%

The south band is sized by its queues. About 15,400 flip-flops with their muxes make about 7,000 um2 of
cells there. A band of 25 um (8,050 um2) would be 87% full before the crossing buses of the next section
are routed through it, so the band is 40 um high.

Pins
~~~~

The south edge carries 2,268 pins, from west to east: the switch request (645), the switch response
(536), the memory read return (520) and the memory request (567). Each channel's pins follow its port
order in Kochab-PWC interface, each bus in ascending bit order. They are spread evenly in the neighbours'
order, 0.142 um apart, on M5 and M7 in turn, so each layer has a pin every 0.284 um. With a pin on every
second track of each layer the edge offers 321.84 / 0.096 + 321.84 / 0.128 = 5,866 places, of which the
pins take 39%.

The west edge carries 145 pins: AXI4-Lite (106) and ``irq``, the two clocks and resets, ``scan_enable``,
``scan_mode`` and 32 scan pins, on M4 and M6. With a pin on every second track the 160.92 um edge offers
2,933 places, of which the pins take 5%.

Track budget at the middle of the row
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The data path is sliced by lane throughout. Lane k holds bits 128k+127:128k of the places' data, the
return slots, the write-back queue and the response queue, and fills and read-miss data pass through the
lanes. Only the four port buses therefore cross the middle of the row at x = 160.92 um, the centre of the
tag channel.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Nets crossing x = 160.92 um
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
counts there. The north band is left to control nets.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Layer and span
     - Tracks
     - After straps
     - At 70%
     - Pitch (um)
   * - M4, south band, 39.96 um
     - 832
     - 832
     - 582
     - 0.048
   * - M6, south band and middle column, 129.84 um
     - 2,028
     - 1,668
     - 1,168
     - 0.064
   * - Total
     - 2,860
     - 2,500
     - 1,750
     -

The M6 power straps are a VDD and VSS pair 0.288 um wide every 4.32 um, which with their spacing block 12
of every 67.5 tracks (18%). The global router is planned to fill at most 70% of what remains, which
leaves room for local nets and detours. The 1,009 crossing nets take 58% of the 1,750 usable tracks, a
margin of 741 tracks. The first placed run records the congestion map and the
global-route overflow at the cut line.

Power
-----

VDD and VSS run on M1 and M2 rails along the rows, with straps on M5, M6 and M7 and a mesh on M8 and M9.
M8 and M9 carry power alone, and signals stay on M1 to M7. The macros' M4 supply stripes connect to M5
straps that cross them. The M6 straps block at most 18% of the M6 tracks (section Track budget at the
middle of the row).

The macros draw 8 x 3.5 + 4 x 2.0 = 36 mW. A lane pair draws 7 mW over 45.44 x 84.0 um, 1.83 W/mm2, and
the whole row 36 mW over 268.26 x 89.88 um, 1.49 W/mm2, before cell power. The cell power comes from the
workload's activity at the first placed run. Static IR drop must stay within 2% of the supply on each
rail, 14 mV at 0.70 V. The slice is flat, so the whole limit belongs to this level, and the drop above the bumps
belongs to the package.

The supply is taken from bumps on a 40 um pitch for each rail, each a pad about 16 um wide. VDD bumps
stand at (10 + 40i, 10 + 40j) um and VSS bumps at (30 + 40i, 30 + 40j) um from the core origin, for i = 0
to 7 and j = 0 to 3, which gives 32 bumps of each rail. Each is given to sign-off as source points along
the M9 straps of its rail under the pad. A bump over a lane pair feeds a 40 x 40 um tile that draws 2.9 mW
from the macros, 4.2 mA, so the path from the bump through the mesh and straps to the farthest load of its
tile, about 28 um away, must stay below about 3.3 ohm before cell power. The M8 and M9 mesh is therefore
sized from the drop map and not from the stock grid. The bump assumption is stated for integration in
Kochab-PWC integration notes.

Figures for verification
------------------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Value
     - Checked by
   * - Read-hit latency, request pin to response pin
     - 6 cycles, limit 8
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
   * - Error seen, cycles after the operation's stage I
     - denied 0, tag 1, data 4
     - bench run test=errors
   * - Scan chains
     - 16, chain 15 on ``aclk``
     - scan shift simulation
   * - Outline at the first synthesis
     - 52% utilisation, 2:1
     - floorplan check in CI
   * - Middle-of-row crossing
     - 1,009 nets, 1,750 usable tracks
     - placed run, congestion and overflow
   * - Static IR drop
     - 2% per rail, 14 mV
     - routed run, sign-off IR and drop map
