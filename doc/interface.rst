Kochab-PWC interface
====================

Kochab-PWC is one write-cache slice of the appliance controller. It holds 32 KB of host writes in 64 sets
of 8 ways of 64-byte lines and sits between the CXL switch and a pair of DRAM channels. This document gives
what is seen at the ports and registers, fully enough to build a testbench from. Times are in cycles of
``clk`` unless stated. Edge n is the n-th rising edge of ``clk``.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 1.1 GHz (909.09 ps).
   * - ``aclk``
     - in
     - AXI4-Lite clock, ``clk`` divided by two outside the slice, rising edges aligned with those of ``clk``.
   * - ``rst_n``
     - in
     - Core reset, active low. Asserts asynchronously, released on ``clk``.
   * - ``aresetn``
     - in
     - AXI4-Lite reset, active low. Asserts asynchronously, released on ``aclk``.
   * - ``scan_mode``
     - in
     - Test mode. Bypasses the reset synchronisers. Held at 0 in functional operation.
   * - ``scan_enable``
     - in
     - Scan shift enable, also the test enable of every clock gate. Held at 0 in functional operation.
   * - ``scan_in[15:0]``
     - in
     - Scan chain inputs, one per chain. Chain 15 holds the ``aclk`` domain.
   * - ``scan_out[15:0]``
     - out
     - Scan chain outputs. They read 0 while ``scan_mode`` is 0: each passes an AND with ``scan_mode`` at its port.

Both clocks must run during either reset. A reset must be held low for at least 8 cycles of its own clock.
Each reset passes through a synchroniser whose output both asserts and releases on a clock edge: the
logic sees the reset within three edges of its clock after the pin falls, and leaves it five edges after
the pin rises.

Core reset alone (``rst_n``) returns every register to its default, marks every line invalid, and drops
every queued request, in-flight memory operation and undelivered response. Modified data is lost. The
appliance resets the switch and memory partners of this slice together with it, so no response or memory
return for a request from before the reset is expected or delivered. While the core reset is asserted, and
until its synchroniser releases, ``req_ready`` is low, no ``mrd_credit`` is given, ``rsp_valid`` and
``mreq_valid`` are low, and the AXI4-Lite slave accepts no address or write data.

AXI4-Lite reset alone (``aresetn``) returns the AXI4-Lite slave to idle and keeps the configuration.
Traffic on the switch and memory channels runs on. An AXI4-Lite transfer in progress when ``aresetn``
asserts is dropped: it gets no B or R beat. A register write that has already been handed to the core
clock domain is applied whole; one that has not is not applied at all. The slave accepts nothing while
``aresetn`` is asserted or its synchroniser has not released.

After either reset ends, the first transfer can be offered in the first cycle after the port shows ready
(``req_ready``, ``axil_awready``, ``axil_wready``, ``axil_arready``).

Switch request channel
----------------------

A request is transferred at an edge where ``req_valid`` and ``req_ready`` are both high. ``req_ready``
comes from a register and does not depend on ``req_valid`` in the same cycle. The switch holds the request
stable while ``req_valid`` is high and ``req_ready`` low, but may also withdraw it.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``req_valid``
     - 1
     - A request is offered.
   * - ``req_ready``
     - 1 (out)
     - The slice accepts a request at this edge.
   * - ``req_opcode``
     - 2
     - 0 read, 1 write, 2 and 3 reserved.
   * - ``req_addr[51:6]``
     - 46
     - Line address. Bits 11:6 give the set, bits 51:12 the tag.
   * - ``req_host``
     - 3
     - Host number, 0 to 7.
   * - ``req_tag``
     - 16
     - Switch tag, returned with the response. The slice does not interpret it.
   * - ``req_be``
     - 64
     - Byte enables of a write, bit i for bytes 8i+7:8i of ``req_data``. Ignored for a read.
   * - ``req_data``
     - 512
     - Write data.

A write with all 64 byte enables set is a full-line write. Any other write, one with no byte enable
included, is a partial write. A partial write with no byte enable leaves the line's data unchanged but
still makes it modified.

Switch response channel
-----------------------

Every accepted request gets exactly one response. A response is transferred at an edge where
``rsp_valid`` and ``rsp_ready`` are both high. ``rsp_valid`` does not wait for ``rsp_ready``. Once
``rsp_valid`` is high, the response stays unchanged until it is transferred. ``rsp_ready`` acts in the
cycle in which it is sampled. The switch may drive ``rsp_ready`` in any pattern.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``rsp_valid``
     - 1 (out)
     - A response is offered.
   * - ``rsp_ready``
     - 1 (in)
     - The switch takes the response at this edge.
   * - ``rsp_opcode``
     - 1 (out)
     - 0 read data, 1 write completion.
   * - ``rsp_status``
     - 2 (out)
     - 0 OK, 1 POISONED (reads only), 2 DENIED. 3 is not used. A write completes OK unless denied.
   * - ``rsp_tag``
     - 16 (out)
     - The request's ``req_tag``.
   * - ``rsp_host``
     - 3 (out)
     - The request's ``req_host``.
   * - ``rsp_data``
     - 512 (out)
     - Line data of a read with status OK or POISONED. Zero for a completion or a denied read.

``rsp_opcode`` is 0 for a read and 1 for a write, whatever the status. A request with a reserved opcode
is answered with ``rsp_opcode`` equal to bit 0 of its ``req_opcode``. A request completes with DENIED,
with no other effect, when any of these holds as it is processed: the opcode is reserved, the host's bit
in HOST_ENABLE is 0, the host's WAY_MASK is 0, or the host is fenced by a flush or clean (section Flush
and clean).

Memory request channel
----------------------

The slice sends at most one beat per cycle and only while it holds a credit. It holds no credit after
the core reset ends. After a core reset the memory may give credits from the first cycle in which
``req_ready`` is high. A credit given earlier may be lost. Each cycle in which ``mreq_credit`` is high
gives the slice one credit, and each beat uses one. The memory may give at most 32 credits beyond the
beats it has received. Memory requests are executed by the memory in the order sent, so a read sent
after a write to the same line returns that write's data.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``mreq_valid``
     - 1 (out)
     - A memory request is sent at this edge.
   * - ``mreq_write``
     - 1 (out)
     - 1 write-back of a whole line, 0 read of a whole line.
   * - ``mreq_addr[51:6]``
     - 46 (out)
     - Line address.
   * - ``mreq_id``
     - 5 (out)
     - Request identifier, 0 to HAZARD_ENTRIES-1. A read's return carries it.
   * - ``mreq_poison``
     - 1 (out)
     - The written line holds a word with an uncorrectable error or stored poison.
   * - ``mreq_data``
     - 512 (out)
     - Write-back data. Zero for a read.
   * - ``mreq_credit``
     - 1 (in)
     - One credit at this edge.

Memory read-return channel
--------------------------

Each memory read gets exactly one return, in any order relative to other reads. The memory may send a
return only while it holds a read-return credit. After the core reset ends the slice gives one credit per
cycle by ``mrd_credit``, one for each of its return slots (RETURN_SLOTS, see the PARAMS register), and one
more each time a return slot is freed.

.. list-table::
   :header-rows: 1

   * - Port
     - Width
     - Description
   * - ``mrd_valid``
     - 1 (in)
     - A return is delivered at this edge. No ready.
   * - ``mrd_id``
     - 5 (in)
     - The ``mreq_id`` of the read.
   * - ``mrd_poison``
     - 1 (in)
     - The line is poisoned in memory.
   * - ``mrd_data``
     - 512 (in)
     - Line data.
   * - ``mrd_credit``
     - 1 (out)
     - One read-return credit at this edge.

Cache behaviour
---------------

Every line is in one of three states: invalid (I), exclusive (E, clean) or modified (M), following the MEI
model of the PowerQUICC III cache coherence document, section 2.1. A line records the host that
allocated it (its owner). A host allocates only in the ways that its WAY_MASK gives it. A hit is served
for any host that is enabled, has a nonzero mask and is not fenced, whoever owns the line. The owner does
not change on a hit.

.. list-table::
   :header-rows: 1

   * - Request
     - Hit
     - Miss
   * - Read
     - Line data returned, state kept.
     - Memory read, data returned, nothing allocated.
   * - Full-line write
     - Data written, state M.
     - Victim chosen from the host's ways, written back if M, line allocated as M with the host as owner.
   * - Partial write
     - Enabled bytes merged into the line, state M.
     - Line read from memory, enabled bytes merged, line allocated as M with the host as owner.

The victim is the lowest-numbered invalid way in the host's mask, else the way that the set's pseudo-LRU
tree points to within the mask. The tree has seven bits per set and is updated on every hit and
allocation to point away from the way used. At each node of the tree the walk follows the node's bit when both halves
below it hold ways of the mask, and otherwise goes to the half that does. Walks and tag-error
invalidations do not update the tree. Requests to one set are processed in acceptance order, so victim
choices and tree updates are those of a one-at-a-time run, except that a partial-write miss allocates
when its fill is processed after the memory return, at any point among the later requests of its set but
before any later request to its own line.

Ordering
~~~~~~~~

The slice behaves as if it executed the requests one at a time in the order in which they were accepted,
with these freedoms and rules:

* Responses to requests for different lines may be returned in any order.
* Responses to requests for one line are returned in acceptance order, and each sees the data left by all
  the earlier ones and none of the later ones. This holds across hosts, across hits and misses, and across
  a partial write waiting for its memory read.
* Reads of one line with no write to that line accepted between them may be answered in any order. They
  return the same data.
* Requests to different lines of one set may complete in any order, but each completes as if the others
  had not been reordered around it: no write to one line is lost or moved to another line because of a
  victim choice, an allocation, a tag correction or a flush in the same set.
* A read miss returns the memory's data at the time its memory read is executed. A read that follows a
  write-back of the same line in acceptance order sees the written-back data.
* A request may be held inside the slice and retried without any sign at the ports other than latency.
* A write is completed (posted) once the slice has taken responsibility for it, which for a partial-write
  miss is before its memory read is sent. Later requests to the line still see the write.
* DENIED completions take no part in the order of their line. They are returned in any order relative
  to other responses.

Memory traffic
~~~~~~~~~~~~~~

A line is read from memory only for a read miss or a partial-write miss. A line is written to memory only
when a modified line is evicted, flushed or cleaned. At most one memory operation for a line is in
flight at a time, except that several read misses for the same line may be in flight together. The
number of memory operations in flight is at most HAZARD_ENTRIES.

Shared resources
~~~~~~~~~~~~~~~~

A request that needs a resource that is in use waits inside the slice, with no effect at the ports but
latency, and keeps its place in the order of its line. The resources are the hazard entries (one for
each memory operation in flight), the return slots (one for each memory read in flight), the
write-back entries and the response queue. ``req_ready`` falls while the slice's request places or the
response queue could not take one more request, so it falls after ``rsp_ready`` has been held low for a
few cycles. A request that has been accepted always completes once ``rsp_ready`` and the memory credits
return.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With ``rsp_ready`` high and no contention, a read hit accepted at edge n is sampled by the switch at edge
n+7. The slice accepts one request per cycle for read hits and full-line write hits to any mix of
addresses (70.4 GB/s), except that a write that follows another request to the same line, or a read that
follows a write to the same line, may wait a few cycles, and at least one per two cycles when every write misses and evicts a modified
line, provided memory credits are available and the memory operations in flight fit in the hazard table.

Errors
------

Tags are protected by SEC-DED per way entry, data by SEC-DED per 64-bit word. The error classes, most
severe first, follow the machine-check ordering of the MPC7450 exception handling document, section 2.2:

.. list-table::
   :header-rows: 1

   * - Bit
     - Class
     - Effect
   * - 0
     - Uncorrectable tag error
     - The way is set invalid. If it was M its data is lost and ERR_LOG.lost is set. The entry is
       rewritten clean and the request is processed again, now missing in that way.
   * - 1
     - Uncorrectable data error
     - A read gets POISONED and the data as read. A write-back of the line carries ``mreq_poison``.
       A partial write merged into such a word stores it as poisoned, unless the write covers all eight
       bytes of the word.
   * - 2
     - Poisoned memory return
     - ``mrd_poison`` on a return. A read miss gets POISONED. A partial-write fill stores the line
       poisoned in every word not wholly written by the request.
   * - 3
     - Correctable tag error
     - The entry is corrected in the array and the request proceeds. No effect at the ports but latency.
   * - 4
     - Correctable data error
     - The data is corrected on the way out and in the array on its next write. Status OK.
   * - 5
     - Denied access
     - The request completes with DENIED.

Tag errors count only for valid ways. The flush walker reads the tag row of every set and treats a tag
error there as a request does. The log address of a tag error is the line held by the way in error (its
stored tag and the set). A poisoned memory return for a read miss logs way 0. A partial-write miss is
completed with OK before its fill returns, so a poisoned fill shows only in the line's later reads and
write-back and in ERR_STATUS. A merge reads the line as a read does, and logs a correctable error that
it finds there. It rewrites the whole line corrected, so the error is gone after it.

A word stored as poisoned is reported on reads with POISONED and
class 2 is not set again: reading a poisoned word sets no status bit. A read or write-back of a line
sets class 1 only for a word with a true uncorrectable error.

Each class has a sticky bit in ERR_STATUS and an interrupt enable in IRQ_ENABLE. The first-error log
(ERR_LOG, ERR_LOG_ADDR_LO, ERR_LOG_ADDR_HI) holds the most severe error of the earliest cycle in which
any error was seen since the log was last cleared, with its set, way and line address. For a denied
access the way field is 0.

Flush and clean
---------------

Writing FLUSH_CTRL with start set and a host number starts a walk for that host, following the
block-flush semantics (``dcbf``, ``dcbst``) of the PowerQUICC III cache coherence document, section 2.3.
A request of the host accepted at the third ``clk`` edge after the FLUSH_CTRL write's handshake, or
later, completes with DENIED, up to and including the edge at which FLUSH_STATUS.done is set. For a
write whose address and data are taken at different edges, the handshake is the later of the two. The
write's B beat comes after that third edge. A request of the host accepted earlier is processed
normally, and the walk waits for it. The walk waits until no operation of that host remains in the
slice (pipeline, retry, memory operation or read return), then visits sets 0 to 63 in order. In flush
mode each of the host's M lines is written back and made invalid and each of its E lines is made
invalid. In clean mode each of its M lines is written back and made E, and its E lines are kept. Lines
of other hosts are untouched, and other hosts' requests are served throughout. FLUSH_STATUS.done is set
once the walk has passed set 63 and its last write-back has been sent on ``mreq``. A start written while
a walk is busy is ignored.

A walk guarantees the state of each set at the time it visits it. After a flush no line owned by the host
is valid, because another host's write to one of its former lines misses and allocates the line for the
writer. After a clean a line that another host writes once its set has been visited is M again, still
owned by the flushed host, as it would be after ``dcbst`` followed by a store.

Way-mask and host-enable changes apply to requests processed after the register write completes on the
AXI4-Lite bus. A line keeps its owner and stays valid when its owner's mask changes. A request already
accepted may be processed under either the old or the new setting. It takes its host's setting once, and
a write that then allocates does so within the way mask it took, even if the mask is written to 0 before
it allocates.

AXI4-Lite and registers
-----------------------

The slave has a 12-bit byte address and 32-bit data, with the AXI4-Lite signal set minus ``prot``. Write
address and write data are accepted independently, in either order. It handles one write and one read at
a time. ``axil_bready`` and ``axil_rready`` act in the cycle they are sampled. A write to a mapped address
responds OKAY (0), a write or read at an unmapped address responds SLVERR (2), reads 0 and changes
nothing. ``axil_wstrb`` selects the bytes written. ``irq`` is a level, high while any enabled status bit
is set.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x4B50_4301
     - Identification.
   * - 0x004
     - PARAMS
     - RO
     - see fields
     - [5:0] HAZARD_ENTRIES, [11:8] RETRY_ENTRIES, [15:12] RETURN_SLOTS, [19:16] write-back entries.
   * - 0x010
     - HOST_ENABLE
     - RW
     - 0x0000_00FF
     - [7:0] one bit per host.
   * - 0x020 + 4h
     - WAY_MASK_h, h = 0 to 7
     - RW
     - 0x0000_00FF
     - [7:0] the ways that host h allocates in.
   * - 0x040
     - FLUSH_CTRL
     - RW
     - 0
     - [2:0] host, [8] mode (0 flush, 1 clean), [31] start. Bit 31 reads as busy.
   * - 0x044
     - FLUSH_STATUS
     - RW1C
     - 0
     - [0] done, sticky. [1] busy, read only.
   * - 0x050
     - ERR_STATUS
     - RW1C
     - 0
     - [5:0] one sticky bit per error class, [8] an uncorrectable tag error lost M data.
   * - 0x054
     - IRQ_ENABLE
     - RW
     - 0
     - [5:0] per error class, [16] flush done.
   * - 0x058
     - ERR_LOG
     - RO, bit 0 write 1 to clear
     - 0
     - [0] valid, [3:1] class, [9:4] set, [12:10] way, [13] lost.
   * - 0x05C
     - ERR_LOG_ADDR_LO
     - RO
     - 0
     - Line address bits 37:6.
   * - 0x060
     - ERR_LOG_ADDR_HI
     - RO
     - 0
     - [13:0] line address bits 51:38.
   * - 0x070
     - INJECT
     - RW
     - 0
     - [1:0] tag check bits flipped on the next tag write, [5:4] data check bits flipped on the next
       data write (0 none, 1 one bit, 2 two bits). Each field returns to 0 when used.

Bits outside the listed fields read 0 and ignore writes.

Register writes and reads take effect in the core clock domain one ``clk`` cycle after their AXI4-Lite
handshake. A read and a write that reach the registers in the same cycle return the old value. Address
bits 1:0 are ignored. In a write-one-to-clear register, and in ERR_LOG, an event in the same cycle as a
clear wins, so it is not lost. A write to ERR_LOG stores none of its fields, and a 1 in its bit 0 clears
the whole log. Several classes in one cycle each set their own ERR_STATUS bit, and the log takes the
most severe. A FLUSH_CTRL write while a walk is busy is ignored whole, host and mode included. INJECT
field value 3 is reserved.

An AXI4-Lite transfer whose handshake falls on the ``aclk`` edge at which the core reset is first seen
has no effect and gets SLVERR. A transfer already accepted when the core reset asserts still gets its
B or R beat, and a register it wrote reads afterwards either its default or the written value.

An injected tag error is written into the way entry being allocated, so the next access to that set sees
a correctable (one bit) or uncorrectable (two bits) tag error in a valid way. An injected data error is
written into word 0 of the line being written (a full-line write, a merge or a fill), so the next read or
write-back of that line sees a correctable or uncorrectable error there. A one-bit injection into a word
that is itself written as poisoned gives a correctable error and the poison is lost, and a two-bit one an
uncorrectable error, as the memory map's section on check bits and poison gives.
