Ulithi-MHA specification
========================

Ulithi-MHA (top module ``mha``) is the MMIO home agent between a mesh stop and
one die-to-die link controller of the host chiplet, which places four copies of
it as a hard macro, one for each link. Requests that the snoop filter has
already resolved as uncached or device arrive from the mesh on the west edge.
The agent checks each one, decodes its address into one of 32 ordering
domains, holds it in a 512-entry home tracker and sends it east as protocol
messages packed into 256-bit flits. Completions come back on the same link and
are matched by transaction ID, and the agent answers the mesh with a response
or, for a posted write, an acknowledge. The block is one flat level on ASAP7,
clocked at 850 MHz and closed with the ten-year grade set-up.

The ports, message formats and registers are specified in the Ulithi-MHA
interface, and their tables are not repeated here.

Operation
---------

A request is one or two 256-bit beats with the 128-bit header repeated on each
beat, and it is accepted in the cycle in which its last beat is taken. From
there it goes through these steps.

#. Acceptance. The beats enter the mesh port registers and an eight-beat
   ingress queue. The mesh stop sends only against credits, and the agent
   returns a credit for each beat that leaves the queue, so the queue cannot
   overflow.
#. Checks. The opcode, the word range, the beat count and the byte enables are
   checked in the order given in the Ulithi-MHA interface, section Checks. A
   request that fails is completed with its error status and is not sent to
   the link.
#. Domain decode. The page address (bits 47:12) is compared with the base and
   limit of each enabled domain, and the lowest matching domain number is
   registered. A miss completes the request with a decode miss.
#. Allocation. The request takes a tracker entry and joins the tail of its
   domain list. A write also takes a line of the write buffer.
#. Early acknowledge. A posted write whose memory type allows it is
   acknowledged at once if its domain is below its early-acknowledge limit.
#. Issue. The link packer picks a domain with work, reads the next record of
   that domain, builds the message and packs it into flits while the transmit
   credit of its class allows.
#. Link. The link controller performs the requests of one domain in the order
   in which they arrive, and answers each with a completion or a Retry.
#. Completion. The link receiver unpacks the answer into the completion queue.
   The response unit reads the tracker record, compares the transaction ID,
   and then retires the entry, rewinds the domain on a Retry, or drops a stale
   answer.
#. Response or acknowledge. A read returns its data from the read buffer on
   the mesh response channel, a non-posted write gets a response without
   data, and a posted write that was not acknowledged early is acknowledged
   now. The entry and its line are then free again.

Throughput
~~~~~~~~~~

The mesh port takes one request a cycle, and the link moves one flit a cycle
each way, which is 32 bytes a cycle or 27.2 GB/s at 850 MHz. A flit holds two
128-bit slots. A message is a header slot followed by one data slot for each
16-byte chunk of the line that it touches, and it may start in either slot and
run on into the next flit. The slot count of each message type sets the rate,
as these three cases show.

* An 8-byte read request is a single header slot, so two of them fit in one
  transmit flit. Its completion is a header and one data slot, which is one
  receive flit. Reads of up to 16 bytes inside one chunk therefore run at one
  a cycle, limited by the receive side.
* A 64-byte posted write is a header and four data slots, which is five slots
  or two and a half flits. Two such writes fill five flits, and the second
  starts in slot 1 of the third flit. The link carries 32 flit bytes a cycle
  (25.6 bytes of write data). The mesh could send a write every two cycles, so
  the write buffer fills, and from then on the ingress credits hold the mesh to
  one write every 2.5 cycles.
* A 64-byte read completion is also five slots, so 64-byte reads run at 0.4 a
  cycle with the receive link full.

If data were carried in whole flits, an 8-byte completion would take one and a
half flits and reads would run at two every three cycles. Over long runs the
number of domains has no effect on these rates. In the workload run on the
RTL of commit 634b81b, 4-byte writes over every domain for 10,000 cycles are
answered at 0.9996 to 0.9999 a cycle, and 16-byte reads over four domains
for 40,000 cycles at 0.9996 to 1.0000 on the link and 0.9993 to 1.0000 on
``mesh_rsp`` (seeds 1 to 5). One shortfall is still open. Each request takes
three accesses of the four single-port tracker banks (the allocation write,
the issue read and the completion read), and a read that finds the only bank
it can use taken by the other read or by a full allocation buffer loses its
cycle for good. Spread over every domain, where few candidates are ready,
this costs about one cycle in a thousand. In the 2,000-cycle windows of the
workload run over 16 domains, 16-byte reads are answered at 0.9980 to 0.9995
a cycle and 4-byte writes sent at 0.9985 to 1.0000 (seeds 1 to 5), against
0.999.

The rates also need enough credits. The eight mesh credits keep a beat a cycle
flowing while the loop through the agent port registers and the mesh stop is
eight cycles or less, which the chiplet must provide. The receive loop through
the link controller is about 10 to 14 cycles, and the agent grants 16 credits
of each class, so one message a cycle of either class keeps flowing. The
transmit credits are whatever the far side grants at start-up, written through
the register port.

Pipeline
--------

Cycles are counted from acceptance. Cycle 0 is the cycle at whose closing edge
the last beat is taken. With the ingress queue empty, the port register is the
head of the queue and a request moves as follows.

.. list-table:: Request path
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - 0
     - The last beat is taken into the mesh port registers.
   * - 1
     - The header and byte-enable checks run, and the range decoder compares
       the registered address with each domain. The check result and the
       domain number are registered.
   * - 2
     - The request takes the reserved entry of its domain and reserves a new
       one, and a write takes its write-buffer line. The record goes into the
       write buffer of its tracker bank. The early-acknowledge unit reads,
       checks and updates the count of the domain, and the acknowledge is
       registered.
   * - 3
     - The acknowledge is on ``mesh_ack_valid``. The entry can be read for
       issue, from the bank write buffer if it has not reached the SRAM yet.

The count check and update take one cycle, so a posted write accepted one
cycle after another to the same domain sees the count that the first one left.
The write beats are moved from the ingress queue into their line one a cycle
once the line is allocated.

The issue side reads one record a cycle, also for a single domain. In the table
below, cycle I is the cycle in which the packer drives an entry number to the
tracker.

.. list-table:: Issue path
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - work
   * - I
     - The scheduler picks a domain and drives the entry number to its bank,
       or takes the record from the bank's write buffer if it is still there.
       Each bank offers one start candidate, chosen in the cycle before from
       the domains whose next entry lies in that bank, so a start address
       comes from registers. When no other domain can start, a domain that
       is being read goes on with the next field of the record read in the
       cycle before. A domain whose stream stopped in the cycle before while
       it still had records starts again from the entry that the stream
       left, when no candidate can start.
   * - I+1
     - The record comes out of the bank, through the bank mux and the
       write-buffer bypass. Its next field drives the bank address inputs
       directly, so the next record comes out in cycle I+2. The record is
       registered for the message builder.
   * - I+2 on
     - The record enters the message queue if its class has a transmit
       credit and, for a read, a read-buffer line is left (Memories). The
       message is built and packed into slots, and the flit leaves through
       the link port register.

On the receive side, a flit taken into the link port registers in cycle C is
unpacked in cycle C+1. Its answers go into the completion queue, and any read
data is paired into 32-byte beats and written into the read buffer. In the
cycle in which the response unit takes an answer from the queue, it reads the
tracker record, and the bank mux and the epoch and state compare finish inside
that read cycle. The decision (retire, rewind or drop) is registered at its
end, and the retirement, the response and any order record update follow
in the next cycles.

Units
-----

Every unit is one module in one file. Macros, clock gates and synchronizers
are instantiated only through wrappers (``mha_sram_128x64``,
``mha_sram_256x128``, ``mha_sram_64x256``, ``mha_sram_256x64``,
``mha_clock_gate``, ``mha_sync`` and ``mha_reset_sync``).

.. list-table::
   :header-rows: 1
   :widths: 20 22 58

   * - unit
     - module
     - contents
   * - ingress
     - ``mha_ingress``
     - mesh port registers, the eight-beat ingress queue and its credits,
       header and byte-enable checks, write beats into the write buffer
   * - range decoder
     - ``mha_range_decode``
     - base and limit compares of all domains on the registered address,
       priority select, the registered domain number
   * - home tracker
     - ``mha_tracker``
     - entry allocation and free lists, the four tracker banks and their
       write buffers, per-domain lists and replay state, retirement
   * - order and retry
     - ``mha_order``
     - order-link and retry-state memory, retry counts, the Cancel decision
   * - early acknowledge
     - ``mha_early_ack``
     - per-domain outstanding counts and limits, the ``mesh_ack`` output
   * - write buffer
     - ``mha_write_buffer``
     - posted write data, line free list, beat placement
   * - byte-mask store
     - ``mha_byte_mask``
     - line enables of writes with gaps between their first and last words,
       four slots tagged with their write-buffer line
   * - link packer
     - ``mha_link_packer``
     - message queue with admission by transmit credit and read-buffer
       line, message build, flit packing, transmit credits
   * - link receiver
     - ``mha_link_rx``
     - flit unpack, the 32-message completion queue, receive credits per
       class
   * - response unit
     - ``mha_response``
     - completion match, retire, rewind or drop, read data into the read
       buffer, mesh responses
   * - read buffer
     - ``mha_read_buffer``
     - read return data, the two response queues and the ``mesh_rsp`` output
   * - register port
     - ``mha_reg_port``, ``mha_config``
     - the ``reg_clk`` front end, the toggle handshake into ``clk``, domain
       and global registers, shadow range registers, status

Memories
--------

All 18 macros are single-port fakerams with one typical timing view, 16,136
um2 in all. From release 2.0 each macro's clock passes a gate that opens
only in the cycles in which the macro is accessed (Clocks).

.. list-table::
   :header-rows: 1
   :widths: 18 16 36 30

   * - memory
     - macros
     - organization
     - use per cycle at full rate
   * - tracker state, 512 x 128 bits
     - 8 x ``fakeram7_128x64``
     - four banks of two macros side by side, bank picked by entry bits 1:0,
       row by entry bits 8:2
     - 1 write (allocation) and 2 reads (issue, completion), of 4 banks
   * - posted write data, 256 lines of 64 bytes
     - 4 x ``fakeram_256x128``
     - two pairs, each pair one 256-bit beat, row = line, beat *b* of line
       *l* in pair *b* xor *l*\[0]
     - 1 beat write and up to 1 beat read, of 2 pairs
   * - read return data, 128 lines of 64 bytes
     - 4 x ``fakeram7_64x256``
     - one beat per macro, the two beats of a line in two macros picked by
       *l*\[1:0], so one-beat lines spread over all four
     - 1 write and 1 read, of 4 macros
   * - order links and retry state, 512 x 64 bits
     - 2 x ``fakeram_256x64``
     - two banks by entry bit 0, row by entry bits 8:1
     - 1 write (allocation), plus 1 read and 1 write for each Retry or Cancel

The tracker record is written once, at allocation. It holds the request fields
that the link message and the mesh response need, the write-buffer line and
the next entry of the domain. As a check on its width, the address (bits 47:2,
46 bits), opcode, memory type, QoS, length, first and last byte enables, mesh
transaction and source, poison and domain take 98 bits. The line (8 bits), the
next entry (9 bits) and an early-acknowledged flag bring it to 116 bits, a
byte-mask flag with the 2-bit number of its mask slot to 119, and the flag of
a one-beat write placed in the other beat of its line (below) to 120 of the
128.

The packer reads the record at issue and the response unit reads it at
completion. The issue read has priority, but a start that would read the bank
that the completion read needs waits instead (below). The
response unit keeps up to two answers parked beside its queue, and offers the
tracker the oldest answer together with the first of the second parked answer
and the two queue heads that lies in another bank, so that one bank taken by
the issue read or a buffer write rarely holds both. An answer that loses its
bank is parked and tried again, and a Retry is never parked, so the order
rule given under Ordering and replay still holds. The second answer holds its
bank against a waiting allocation write only when it can be granted in that
cycle. An allocation write waits in a three-entry buffer per bank,
and both readers look in that buffer first. The buffer drains in any cycle in
which neither read takes its bank. With two entries, the buffer of a bank
that both reads kept busy filled within a few allocations and then took the
bank from the completion read, which never makes up a lost cycle; the third
entry lets it wait out such runs, and more starts then find their record
still in the buffer. A full buffer into which an allocation
pushes keeps both readers out of its SRAM in that cycle, so its head drains
then and the allocation is taken. Allocation therefore never waits for a
bank, and the early acknowledge keeps cycle 3. The bank mux and the compare
of the completion read sit in the channel between the tracker macros,
because they must finish within the SRAM read cycle.

The issue read starts a domain from one of four registered candidates, one
for each bank, so with requests spread over the domains it reads a record
every cycle. A start whose record is still in its bank's write buffer reads
it from the slot and takes no SRAM read, so it can go in any bank, also in a
cycle in which that buffer must write, and the completion read or the drain
has the SRAM then. Any other start keeps out of a full buffer's bank and out
of the bank that the completion read needs, so the buffers drain and the
answers keep flowing. Among the rest, the bank with more domains waiting goes
first, and then the round robin. A domain that is being read goes on with
the next field of its record only while no other domain can start, so a
single domain still gets a record a cycle. With two to four domains the
candidates, chosen a cycle ahead without the domain being read, are often
all of the domain that is still being read. When a stream gives way to a
start, or stops at a bank whose full buffer must write, while its domain
still has records, the tracker therefore keeps the stream's next entry,
domain and epoch for one cycle, and the domain starts from that entry in the
next cycle if no candidate can. A refused or rewound domain does not start
this way. The choice is made from registers
for each bank that the completion read or an allocation may take, and the
late terms only select among the results.

The order record holds a copy of the next entry, the retry count and a backoff
time. It is written at allocation and otherwise read and rewritten only for
the entry that a Retry names or for a Cancel, through a four-entry write
buffer per bank, so retries never compete with the issue read. An allocation
never waits for that buffer. A Retry read of a bank waits while the bank's
buffer holds two words or more, so with an allocation in every cycle the
buffer holds at most four. A burst of Retries on one bank (five in seven
cycles in one random run) would otherwise overflow it.

The write buffer allocator picks a line whose first beat avoids the pair that
the packer reads in that cycle, and from then on the write and read streams
alternate between the pairs in opposite phase. The packer names the pair it
may read (its claim) a cycle ahead, from registers, and an ingress beat whose
pair is claimed waits. A first beat meets the claim only when the lines whose
first beat avoids the claimed pair have run out (the lines of one parity can
run out while the other parity still has some), since the allocator
otherwise gives it one of them. Since release 1.1 the packer leaves the
claim off for a cycle in which the ingress writes, into the pair that the
packer wants, a second beat that the claim held in the cycle before, or the
second beat of the write right behind a held beat, which has already lost
that cycle in the check stage (the ingress keeps one flag for it). A second
beat therefore waits for the claim at most one cycle, and the second beat of
the write behind it not at all. The packer also makes no claim for a read
whose slots would not fit in the slot queue in the next cycle, counting the
slots queued, arriving and read now, less the two that a flit takes unless
the link holds its flit. A full slot queue or a stalled link therefore never
keeps a pair from the ingress, and a first beat whose lines of one parity
have run out waits at most for one real read. After ``link_tx_ready`` stalls
the lines of one parity can stay used up for hundreds of cycles while the
packer claims a pair in every cycle, because each line is freed some 28
cycles after it is read and the stalls leave runs of reads of one parity.
A one-beat write whose parity has run out therefore goes into the other beat
of its line, which its line leaves unused, and a record flag tells the packer
to read that beat. It never meets the claim, and with the mesh at full rate
no request is lost to it. A read line is
taken when the data arrives, and the completion queue entry carries its
number. A read enters the packer only while a line is left for it, counting
the lines that earlier reads still hold, so arriving data always finds a line.
With a 24-cycle round trip and one read a cycle, about 24 lines are in use
plus those waiting for the mesh, well inside the 128.

A write holds its line from allocation until its entry retires, so with every
answer held exactly 256 writes reach the link. A mesh credit goes back for
each beat that leaves the check stage, so the eight credits are held by beats
in the ingress queue and the check stage, and the allocation stage holds one
more request whose credit has already gone back. With every line held, the
mesh stop therefore runs out of credits after 265 one-beat writes, 256 in
lines and nine waiting. Reads fill the tracker the same way, at 512 -
``DOMAINS`` + 9 requests (505 at 16 domains).

The read buffer's sequencer reads one beat a cycle for ``mesh_rsp``. The
holding register that takes the receiver's writes waits while the sequencer
reads its macro, and writes first only when a new receiver write arrives for
that macro or the sequencer wants the held line itself. The macros take one
access a cycle, so a new receiver write in the macro of the held write and
the sequencer's read would cost the sequencer a cycle that it never makes
up, and once the descriptor queue is full the response unit would lose
answers. The allocator therefore offers a line of each parity in every
cycle (each search leaves out the line on offer, and a parity's last free
line stays on offer until taken), and the receiver takes its line from the
parity that the held write is not in, alternating otherwise. When the
response at the head has two beats, nothing waits in front of the port
register and no receiver write falls on either macro of its line, it reads
both beats in one cycle. This pair read only refills the places in front of
the port register after the sequencer has given cycles to receiver writes, and
no stated rate depends on it. One-beat reads at one a cycle never use it, and
64-byte reads bring at most two beats every 2.5 cycles against one beat a
cycle on ``mesh_rsp``. Reads that cross the middle of the line in three slots
can bring more than a beat a cycle, and ``mesh_rsp`` then sets their rate,
which is not specified. In a bench probe with the pair read turned off (not a
committed run), 64-byte reads at full rate kept 0.80 beats a cycle on
``mesh_rsp``, 32-byte reads across the middle of the line reached 0.98
against 0.97 with it, and the ``workload`` figures did not change.

Neither the tracker record nor a write-buffer line has room for 64 byte
enables. A write whose middle words are not all fully enabled therefore keeps
its enables in one of four slots of the byte-mask store, from allocation until
its line is freed, and the packer reads the slot each time it sends the
write, also after a Retry. A slot is held for about 32 cycles with a 24-cycle
link round trip, so four slots take a gapped write every 8 cycles. A gapped
64-byte write is six slots against five, so the link stays full while up to
about one write in three is gapped. While all four slots are held, a gapped
write waits in the ingress and the mesh credits stop. Such writes are rare.

A write keeps its slot through every Retry, because each resend reads the
slot again. Four gapped writes of a domain that the link keeps answering with
Retry therefore hold all four slots. A gapped write of any domain then waits in
the allocation stage, the requests behind it wait in the ingress queue, and
acceptance stops for every domain. It resumes when the link performs the first
held write, or completes the Cancel that the agent sends for it at its
(``RETRY_LIMIT`` + 1)-th Retry, because either one retires the entry and frees
its line and slot. The held writes need nothing from the ingress to go on, so
the wait cannot deadlock, and it lasts at most ``RETRY_LIMIT`` + 1 Retries of
that write. A resend of another held write may meet the waiting write as it
takes the freed slot, and each keeps its own slot.

The packer keeps up to eight issued messages in order, and an eight-slot
queue in front of the link port register. A message enters the message queue
only with a transmit credit of its class and, for a read, a read-buffer line,
counted against the messages already queued. The packer tells the tracker
which of the three are used up, and a domain whose next message needs one of
them keeps its place and is left out of the issue choice until it is back.
The head therefore never waits for a credit or a line, and a domain that
waits does not hold up the messages of other domains, while each domain's
messages still leave in order. The tracker refills the message queue while
it holds six or fewer, which covers the cycles in which a stopped issue
stream starts again.

The slot queue takes up to three slots a cycle: the two data slots of the
beat read in the cycle before, and a header, or two headers of messages
without data in a row. A header goes in, with the first beat read of a write,
only while the slots queued and arriving and the two that its read will bring
fit in eight, counting the slots that a flit takes in that cycle.
``link_tx_ready`` arrives late, so both outcomes are compared early and it
picks one. The next cycle's claim is formed the same way, once for each value
of ``link_tx_ready``, which then picks the result. A 64-byte write adds five slots in two cycles against four that
leave, so the queue fills during writes and covers the cycles in which the
claim is off or a header waits. Reads add one slot each, so two in a row go
in together. When the queue cannot fill a flit, the flit takes data slots of
the beat that arrives in that cycle: a lone queued slot that does not end its
message goes out beside the first of them, and with the queue empty the whole
beat goes out. Slots still leave in message order, so no empty slot sits
inside a message.

The completion queue holds 32 messages of about 40 bits (opcode, transaction
ID, status, poison and read-buffer line), with 16 receive credits for each
class, sized from the receive credit loop above.

Ordering and replay
-------------------

Each domain keeps its entries in a linked list in acceptance order, and the
packer issues each list in order. To know the successor of a request when its
record is written, every domain holds one reserved free entry at all times
(entries 0 to ``DOMAINS``-1 after reset). A new request takes that entry and
reserves the next one from the free lists, so the record is written once,
already holding its successor. For example, domain 2 starts with entry 2
reserved. Its first request takes entry 2, reserves entry 40 and writes record
2 with next = 40, and its second request takes entry 40 and reserves another.
Because a new request always takes an entry that its domain already holds, a
retirement in the same cycle cannot hand that entry back to the free list. At
most 512 - ``DOMAINS`` entries carry requests, which is 480 at 32 domains.

The link performs and answers the requests of one domain in order, and after a
Retry it answers Retry to every later request of that domain until the retried
one arrives again. We therefore replay with go-back-N. The link transaction ID
is the 9-bit entry under a 3-bit replay epoch of the domain, which is held in
flops. The first Retry whose epoch matches the current epoch steps it, so every
later attempt of the domain already on the link becomes stale at once and its
answer is dropped by the compare. That Retry also sets the restart entry of the
domain, and the packer rewinds to it and sends again in order, following the
next fields of the records with the new epoch.

Two Retries in one flit show why the epoch is needed. Domain 3 has A, B and C
in flight under epoch 5, and one receive flit brings Retry(A) in slot 0 and
Retry(B) in slot 1. Retry(A) matches, steps the epoch to 6 and rewinds the
domain to A. Retry(B) still carries epoch 5, so it is stale and dropped, and so
is the Retry for C that follows. The packer sends A, B and C again under epoch
6, the link performs them once each, and their completions match.

The completion queue may let answers pass each other to avoid a busy bank, but
a Retry and any other answer of the same domain leave the queue in the order in
which they arrived. A Retry must not pass an earlier completion, because once
it steps the epoch that completion would be dropped as stale. A completion must
not pass an earlier stale Retry either, because it could retire its entry and
let another domain reuse the entry before the stale Retry is compared, and that
Retry could then match the new owner.

The order record counts the Retries of its entry. A request gets a Cancel in
place of another attempt at its (``RETRY_LIMIT`` + 1)-th Retry under its
domain's current epoch, and resends after another request's Retry do not count.
That Retry rewinds the domain as usual, and the packer sends the Cancel with
the request's entry under the new epoch so that the answer matches. The link
completes the Cancel without performing the request and leaves its Retry state,
and the later requests of the domain follow as usual. The request then
completes as cancelled (status and acknowledge as in the Ulithi-MHA interface,
section What the agent sends and expects). With the reset limit of 3, the
fourth Retry of a request produces its Cancel.

A range change must not reorder traffic to one address. Base, limit and target
of a domain are shadow registers that take effect when ``CONTROL`` is written,
and a commit that would move addresses of a busy domain is refused with
``reg_error`` (registers and commit rules in the Ulithi-MHA interface, section
Register port). A domain is busy from the cycle its request is decoded, so the
range decoder's output register keeps a pending flag, set by a decode with a
hit and cleared when that request is allocated or refused. In the one cycle in
which a commit is decided, the decoder is held, so no request decodes under
the ranges that the commit is replacing. A request then waits one cycle in
the check stage, which can move its early acknowledge from cycle 3 to cycle 4.
The outcome of each case in which requests meet is given in the
Ulithi-MHA interface, section Where requests meet.

Early acknowledge
-----------------

The mesh write-credit timing needs the early acknowledge of a posted write at
most five cycles after acceptance, without contention. The check and the
update of the domain count are one step in cycle 2, so the acknowledge is on
``mesh_ack_valid`` in cycle 3 with two cycles to spare. A completion can
retire an early-acknowledged write of the same domain in the same cycle, so
the update is merged (count plus increment minus decrement) to avoid losing
either. Only early acknowledges use ``mesh_ack``. A write that is not
acknowledged early (its limit is reached, or its memory type forbids it)
completes on ``mesh_rsp`` with one response without data, like a non-posted
write. If an early-acknowledged write later completes with an error or is
cancelled, the sticky ``POSTED_ERROR`` status bit is set.

Contention covers the cases in which the bound need not hold:

* When the write's first beat is taken, a beat of an earlier request is
  still in the ingress queue or waits in the check stage (it does not leave
  the check stage at that edge), because the mesh sends faster than the
  agent accepts, or because a later stage is held for one of the cases
  below.
* The write meets the decision cycle of a ``CONTROL`` commit, which holds the
  range decoder for one cycle and moves the acknowledge to cycle 4.
* Allocation of the write, or of a request ahead of it in the check or
  allocation stage, needs something that is used up: a tracker entry (512 −
  ``DOMAINS`` requests held), a write-buffer line whose first beat avoids
  the pair that the packer claims (all held, though lines of the other
  parity may be free), for a write with gaps in its middle words a
  byte-mask slot, or, for a request that fails its checks, a place in the
  four-entry queue of refused requests, which fills while the mesh holds
  ``mesh_rsp_ready`` low.
* The domain has reached its ``EACK_LIMIT``. The write is then acknowledged
  late on ``mesh_rsp``, by rule.

Nothing else inside the agent counts as contention. A tracker bank draining
its allocation buffer is not contention, and it never delays an allocation
(Memories, above). Link back-pressure is not contention either.

The bound outside contention is 4 cycles, by construction since release 1.1.
The last beat of a write is taken in cycle 0, checked in cycle 1 and
allocated in cycle 2, and the acknowledge register drives ``mesh_ack`` in
cycle 3. The only other wait is the packer's claim on the write-buffer pair.
A first beat never meets it outside contention, since a line that keeps
it out of the claimed pair is free, and the last beat of a two-beat write
meets it for at most one cycle (Memories, above), which moves its allocation
to cycle 3 and its acknowledge to cycle 4. The write right behind that beat
waits the same cycle in the check stage, and the packer then leaves its last
beat alone, so its acknowledge also comes in cycle 4. A beat that waited for
a used-up resource can find its pair claimed in the cycle the resource comes
free, and then waits one more cycle. That write met contention, so the bound
does not apply to it.

In release 1.0 the packer kept its claim for as long as it waited for room
in its slot queue, so the last beat of a two-beat write waited as long.
With ``link_tx_ready`` held low, the directed case of the ``early_ack`` run
gives that write its acknowledge after 43 cycles with the ingress queue
empty, for 40 cycles of stall (``runs/eco_1_1.rst``). A stricter rule, in which the
packer gives way to every last beat in the cycle it arrives, would give 3
cycles for every write. In simulation it cost the link 11% to 45% of its
rate in the workload's phase of 64-byte writes, where the link carries a
flit every cycle and each cycle the packer loses is a flit lost. A rule that
also kept first beats from the claim while one parity of lines had run out
left the link at 25.8 bytes a cycle after the link had been held low long
enough to fill the write buffer. Meeting both needs a one-beat holding
register in the write buffer, which is larger than an ECO and is planned for
a new layout (``next/rtl.patch``, not in either release). A beat whose pair
the packer reads, or that the holding register writes in that cycle, goes
into the register and reaches its pair in the next cycle, in which the
packer leaves that pair unclaimed. The allocator keeps a first beat out of
the pair that the register writes, or, with the register empty, out of the
claimed pair. No second beat then waits. A first beat waits only when the
lines that keep it out of that pair are all held and its line falls in a
pair that is read or written in that cycle. Such a beat does not use the
register, because a stream of them in the pair that the packer reads would
take the packer's cycles, and the change's contention list names this case
in place of release 1.1's line that avoids the claimed pair. The bound
outside contention becomes 3 cycles, and the rate stays as in 1.1
(``runs/eco_1_1.rst``, A holding register for a new layout). The change
adds 266 registers and about 1,200 cells to the synthesized netlist.

Responses with data and responses without data wait in two queues of eight
in the read buffer and take turns on ``mesh_rsp``, a whole response at a
time, so a response at the head of its queue goes out after at most one
response of the other kind. The turn is taken as a response leaves its queue
for the two places in front of the ``mesh_rsp`` port register, so up to three
beats taken before it reached the head can also go out ahead of it. The
response unit holds back its completions while either queue has fewer than
three free places, because two may already be in its pipeline. That stops the
completion queue for both kinds, so a response whose completion is still in
that queue can wait behind more than one response of the other kind, up to
the 32 answers of the completion queue. Late posted writes share ``mesh_rsp``
with read data, so a mix of two-beat reads and late writes at one request a
cycle needs more than one beat a cycle and is held back by the mesh credits.
Before this change late acknowledges had a low priority on ``mesh_ack``, and a
steady stream of early acknowledges could hold one back without limit.

Clocks
------

``clk`` (850 MHz, 1176 ps) clocks the whole block except the register-port
front end, which runs on ``reg_clk`` (100 MHz, asynchronous to ``clk``). In the
``shift`` mode both clocks run at 100 MHz.

``clk`` enters at the south pin gap. The plan was an H-tree on M6 and M7
feeding four quadrant taps in the middle of the die. The layout uses the tree
builder's own topology instead, with its trunk nets held to M6 and M7 by a
layer range on each net. Held that way, the builder's tree keeps over 99% of
the trunk wire on those layers, brings the port registers within 12.1 ps of
their mean arrival at SS_aged (sign-off allows 58.8 ps), and passes every
item of sign-off's clocks check, so nothing that the H-tree was planned for
is missing, and it was not built. Trunks are the clock
nets that drive buffers or clock gates, and their wire stays on M6 and M7,
apart from vias and pin access, with a double-width, double-spacing rule.
From release 2.0 the nets from the SRAM gates to their buffers are trunks
too, and the route ECO stage routes a trunk again where the router left
wire off M6 and M7 beyond pin access; a trunk that still strays after one
round loses the double-width rule (30 of 422 trunk nets in release 2.0's
layout, ``runs/recovery_2_0.rst``).

The trees as built, from the project's clock tree report (``make
clock-tree-report``) on the layout of the flow of commit ea9685e. The
functional and shift modes give the same arrivals.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - buffers
     - levels
     - insertion delay at flops, SS_aged (least, mean, greatest)
     - at flops, FF
     - at SRAM clock pins, SS_aged and FF (mean)
     - port register skew, SS_aged and FF
     - trunk wire on M6 and M7
   * - ``clk``
     - 16,470 flops, 18 SRAM clock pins
     - 1,025, of them 18 beside the SRAMs, and 44 clock gates
     - 7
     - 310.4, 319.9, 332.0 ps
     - 180.2, 186.8, 195.8 ps
     - 329.8 and 191.4 ps
     - 21.6 and 15.6 ps
     - 9,783.1 of 9,844.3 um
   * - ``reg_clk``
     - 88 flops
     - 5
     - 2
     - 88.0, 88.6, 89.0 ps
     - 46.0, 46.6, 47.1 ps
     - none
     - 0.9 and 1.1 ps
     - 46.4 of 46.7 um

Release 2.0's trees, with 104 gates and 2,003 buffers for ``clk``, are in
``runs/clock_tree.rst``.

Leaves are the nets that drive only flops and SRAM clock pins, and they use M2
to M5. The clock transition limit is 60 ps at every corner. Wide data registers
sit behind ``mha_clock_gate`` (the kit cell ``ICGx1_ASAP7_75t_R``, with
``test_mode`` on its test enable), and the gates are placed at the leaves. Each
SRAM clock pin hangs on the leaf net of the interface registers of that macro,
which keeps its hold margins small. ``reg_clk`` drives only the front end
beside the south pins.

From release 2.0 each SRAM macro is clocked through a ``mha_clock_gate`` of
its own, inside its wrapper, enabled by the macro's access (the ``ce_in``
that the wrapper drives). The macro then sees a clock edge only in a cycle
in which it is read or written. The gate sits beside the macro's clock pin,
ahead of the macro's own clock buffer. It hangs on the net that drives the
parent of a leaf of the macro's interface registers, so that the macro keeps
the depth of those registers. Where that net cannot drive the gates hung on
it within the 60 ps clock slew aim, even behind the largest clock buffer,
they hang one level deeper, each on the nearest net that drives an ungated
leaf's buffer and still meets the aim with the gate on it, and those macros
sit one gate deeper (the layout's ``cts_sram_gates_lowered.rpt`` lists
them). A register that the tree builder leaves farther than the leaf span
(15 um) from its leaf's driver moves to the leaf behind the same gate whose
driver is nearest to it, where one lies within the span
(``cts_far_registers.rpt``). The large enabled register groups named under Power are gated by
their write enables in the same way.

Commands cross from ``reg_clk`` to ``clk`` by a request toggle, and answers
come back by an acknowledge toggle, each through a two-flop ``mha_sync``. The
command and the read data are held steady while the toggles travel, so they
cross without synchronizers. Their paths keep a delay bound in the
constraints rather than being cut. The reset handshake of the crossing (see
Resets) adds a clearing level from ``clk`` to ``reg_clk`` and a confirmation
back, each through its own ``mha_sync``.

Resets
------

``rst_n`` and ``reg_rst_n`` are asynchronous at the pin and active low. Each
one passes a ``mha_reset_sync`` in its own clock domain and is also
synchronized into the other domain. All other registers take the
synchronized reset synchronously, because no ASAP7 scan flop has an
asynchronous reset, so the clocks must run while a reset is asserted. The
synchronized reset follows the pin at the second rising edge, and the
registered port outputs one edge after that.

A core reset alone discards every request in flight without a response or
acknowledge, returns all registers to their reset values and hands out the mesh
and receive credits again once the mesh stop and the link controller are seen
out of their own resets (``mesh_rsp_ready`` and ``link_tx_ready`` high), so
a neighbour that leaves its reset later still receives every credit. The mesh stop and the link controller
are reset with the core. While the core is in reset, no port accepts a
transfer and a register access waits without ``reg_ack`` until the reset has
ended.

A register-port reset alone ends only the access in progress, and a write in
progress takes full effect or none. The registers and the mesh and link
traffic are not touched.

The crossing is reset as one unit, because a toggle pair reset on one side
only would lose a command or perform one twice. Either reset, as seen in
``clk``, puts the ``clk`` side into a clearing state in which it takes no
command. The ``reg_clk`` side follows that state through a synchronizer, and
while it sees it (or either reset itself) it clears its request toggle, the
access it was waiting for and its acknowledge synchronizer. It confirms
through a second synchronizer from the same edge that clears the toggle. Only
then does the ``clk`` side clear its own toggles, and it leaves the clearing
state once both resets have ended. The ``reg_clk`` side leaves its state when
it sees that, one or two ``reg_clk`` cycles later. Neither side therefore
runs while the other still holds a toggle from before the reset, whatever the
length of the reset or its phase to ``reg_clk``. Without the handshake a core
reset shorter than about 28 ns let the ``clk`` side leave reset while the
request toggle still held its old value, and the last command ran again. The
command holding register has no reset, so an access that waits through a core
reset keeps its command and completes exactly once after the reset. The
handshake needs ``reg_clk`` running.

Test
----

Scan uses the kit SDFH flops, which have only an inverted output, so a chain
may invert its data. ``SCAN_CHAINS`` is 48. Each chain holds flops of one clock
domain and at most 500 of them. One chain holds the ``reg_clk`` front end and
47 chains hold the ``clk`` flops, with room for 23,500, and the flop count of
the first synthesis is checked against that. A chain of 500 loads in 5 us at
the 100 MHz shift clock. ``test_mode`` holds the clock gates open and the
synchronized resets inactive. That includes the SRAM gates, so under
``test_mode`` each macro is clocked on every edge, as before release 2.0.
A shift needs ``test_mode`` high, since a flop behind a closed gate does not
shift, and the gated registers load on every edge while it is high. Scan outputs are gated by ``scan_en`` and scan
inputs reach only scan multiplexers, so both are constant in the ``func`` mode.
The SRAMs are held idle while ``scan_en`` is high (``ce_in`` and
``we_in`` low), so a shift neither reads nor writes them, and in a capture
cycle they are accessed as in function. ``scan_en`` gets a buffer tree. The chains are stitched by location after the first global
placement.

Timing budgets
--------------

The slow corner is SS at 0.63 V and 100 C, and hold is also checked at FF. The
``SS_aged`` Liberty is the kit SS Liberty with cell delays scaled by 1.06, made
by the grade set-up script from the installed kit.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - value
   * - period, setup uncertainty
     - 1176 ps less 35 ps leaves 1141 ps for a path
   * - hold uncertainty
     - 8 ps
   * - slow corner derates
     - cells x1.06 aging (in ``SS_aged``) and x1.05 late OCV, nets x1.05
   * - SRAM arcs
     - typical view only, derated 10% early and late at every corner and by
       1.06 at ``SS_aged``, so clock to output 218 ps becomes 254 ps and setup
       50 ps becomes 58 ps
   * - flop overhead
     - SDFH clock to output 118 ps at SS, 131 ps aged and derated
       (118 x 1.06 x 1.05), plus about 35 ps setup
   * - logic per stage
     - 1141 - 131 - 35 = 975 ps, about 35 gates of 25 ps after wire
   * - mesh ports
     - 1176 - 470 - 35 = 671 ps from pin to flop and from flop to pin
   * - link ports
     - 1176 - 590 - 35 = 551 ps
   * - register port and scan
     - 3.5 ns in and out on a 10 ns clock
   * - transitions
     - 90 ps on data nets, 60 ps on clock nets, at every corner
   * - wires
     - about 32 ohm/um and 0.17 fF/um, so the 90 ps limit needs a repeater
       about every 70 um on M4 and M5 and every 100 um on M6 and M7
   * - Vt mix
     - SLVT at most 28% of cells

Each port is registered at the boundary, so a port budget covers only the
wire to the port register. An output to the mesh spends 131 ps in the flop and
leaves 540 ps for wire, and a link output leaves 420 ps. The port registers sit
in 28 um strips at the edges, where the wire is shorter than one repeater
span.

Three paths are the tightest of the design. Each fits in about 700 ps if its
logic is placed beside its memory or table, which leaves about 440 ps of the
1141 ps for placement spread and for the buffers that the aging derate and the
transition limits add.

.. list-table::
   :header-rows: 1
   :widths: 22 58 20

   * - path
     - parts at ``SS_aged``
     - estimate
   * - issue next address
     - SRAM 254, bank mux 60, write-buffer bypass 50, bank arbitration 75,
       address mux 40 and SRAM setup 58 (537 ps), plus wire and the hold
       buffers on the SRAM inputs
     - about 670 ps
   * - completion compare
     - SRAM 254, bank mux 60, epoch and state compare 100 (414 ps), plus wire
       and 35 ps setup
     - under 700 ps
   * - domain count update
     - flop 131, a 32-way select, an 8-bit compare, the merged increment and
       decrement, the write decode, 35 ps setup
     - about 700 ps

The range decoder fans the address out to 64 comparators (base and limit of 32
domains, 36 bits each), so its buffer tree is the deepest of the request path.
No path inside one clock is declared multicycle or false. Before the RTL is
frozen, placed timing at ``SS_aged`` (with scan flops, clock gates, OCV and
uncertainty) must show no path worse than about 60 ps of negative slack. The
measured figures are in the runs table.

Floorplan
---------

The outline is derived from planned estimates below. It is recomputed from the
first synthesis and fixed at RTL freeze, and the measured cell area, outline
and utilization are then taken from the runs table, each with the run that
made it. Utilization counts standard cells, taps and macros over the core
area, but not fill or decap.

.. list-table:: Planned estimates
   :header-rows: 1
   :widths: 40 60

   * - item
     - estimate
   * - standard cells after scan
     - 50,000 cells, about 9,000 um2
   * - macros
     - 18, 16,136 um2
   * - core area at 56% utilization
     - (9,000 + 16,136) / 0.56 = about 45,000 um2
   * - outline at 1.3:1
     - 243 x 187 um, planned utilization 55.3%

At 1.3:1 an area of 44,900 um2 is 241.6 x 185.8 um. The north row below needs
241.8 um, so the outline is rounded up to 243 x 187 um.

One macro of each kind is 16.72 x 21.6 um (128x64), 16.72 x 84 um (256x128),
33.25 x 46.8 um (64x256) and 16.72 x 42 um (256x64), with its pins on M4 along
one side. The macros stand in face-to-face pairs, the second one mirrored, and
each pair faces its pins into a 10 um channel that holds the interface
registers and the hold buffers. The fakerams want 50 ps of hold on each input,
which is about two buffers at FF. Other gaps between macros are 4 um with hard
placement blockages. The macros are flush with the north and south edges, so
no short row lies between a macro and the edge.

::

   north +-------------------------------------------------------------------+
         |mesh | write buf | write buf |  tracker state, 2 tiers   | link    |
         |req  | pair A    | pair B    |  of 2 pairs, 90.9 x 47.2  | tx      |
         |pins | 43.4 x 84 | 43.4 x 84 +-------------+-------------+ pins    |
         |     |           |           | order links | tracker     |         |
         |-----+-----------+-----------+ 43.4 x 42   | logic       +---------|
         | ingress, range decode,      +-------------+  packer, issue,       |
         | early ack, mesh response        middle band    response, rx     |
         |-----+-------------+  south   +-------------+                    |
         |mesh | read buf    |  pins,   | read buf    |   link rx pins     |
         |rsp  | pair A      |  clocks  | pair B      |                    |
         |pins | 76.5 x 46.8 |  20 um   | 76.5 x 46.8 |                    |
   south +-------------------------------------------------------------------+

A pair of 128x64, 256x128 or 256x64 macros is 16.72 + 10 + 16.72 = 43.44 um
wide, and a pair of 64x256 macros is 33.25 + 10 + 33.25 = 76.5 um. The tracker
block is two tiers, each of two 128x64 pairs side by side (43.44 + 4 + 43.44 =
90.88 um), and 21.6 + 4 + 21.6 = 47.2 um deep. The north row, from west to
east, holds a 28 um port strip, the two write-buffer pairs, the tracker block
and another 28 um strip, which add up to 28 + 43.44 + 4 + 43.44 + 4 + 90.88 +
28 = 241.8 um of the 243. The bank mux, the compare and the next-address
logic sit in the pair channels, and the order-link pair sits under the west
half of the block, so the tracker column is 47.2 + 4 + 42 = 93.2 um deep. The
south row is 28 + 76.5 + 20 + 76.5 + 28 = 229 um, with the south pins in the
20 um gap. The middle band is therefore 187 - 93.2 - 46.8 = 47 um under the
tracker and 56.2 um under the write buffer. These margins are thin, so the
first floorplan is redrawn from the measured cell area, and the 28 um port
strips are the first thing to check.

Long west-to-east buses run on M6, which also crosses the macros because the
fakerams block only M1 to M4. A bus crossing the 90.9 um tracker block stays
inside the 100 um repeater span of M6, so it needs no repeater over the macros.

Each port sits beside the memory that it feeds. The pin counts below come from
the port list in the Ulithi-MHA interface, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 20 42 12 26

   * - edge
     - ports
     - pins
     - length per pin
   * - west, upper half
     - mesh request
     - 420
     - 0.22 um
   * - west, lower half
     - mesh response and acknowledge
     - 343
     - 0.27 um
   * - east, upper half
     - link transmit
     - 260
     - 0.36 um
   * - east, lower half
     - link receive
     - 259
     - 0.36 um
   * - south, 20 um gap
     - register port, test, clocks and resets
     - 180
     - 0.11 um

West and east pins are on M4 and the south pins on M5. South pins are kept
off the spans of the M5 supply straps, because a pin under a strap cannot be
reached.

As built
~~~~~~~~

The layout differs from the sketch above in three ways, each decided by a
routing trial (runs/routing_trials.rst). The first floorplan from the
measured area is 253.6 x 195.2 um, and the 28 um port strips became 33.9 um.

* The read-buffer pairs are turned upside down. The 64x256 macro has its 256
  read-data pins in the lowest 12.3 um of its pin edge, so upright pairs put
  all 1,024 read pins along the die edge, and the read multiplexer then ran
  its bus west over three macros on M6. Global routing overflowed on 550
  edges there. Turned, the pins face the middle band, and overflow went to
  none.
* The read-pair channels are 16 um wide, not 10. Each pair brings 1,042
  signal pins into its channel, and with about 63 vertical tracks a micron a
  10 um mouth offers some 630. Detailed routing stalled near 285 markers at
  10 um and finished clean at 16. The south pin gap shrinks to 26.7 um, which
  still holds the 180 south pins.
* Each SRAM clock pin has its own buffer beside it, driven by the parent of
  the leaf of its interface registers, at the same depth as that leaf. A
  clock pin hung straight on the leaf broke the 60 ps clock transition limit,
  because the macro's clock pin is 25 fF.

Power grid
----------

The grid has M1 and M2 rails, M5 straps over cells and macros (the fakeram
power pins are on M4), and an M8 and M9 mesh whose M9 straps are the supply
pins of the block. M6 and M7 carry no straps, only the via stacks from M5 to
M8, and are left to the clock trunks and the long buses.

The static drop limit of 2.5% a rail is shared with the chiplet top, whose
grid from the bumps to our M9 pins adds its own drop. The block takes 2.0%
(14 mV of 0.7 V at TT) and leaves 0.5% (3.5 mV) to the top, as the Ulithi-MHA
design review records under DR11. The analysis takes each macro at 1.5 mW,
27 mW for all 18, and the cells at the activity of the ``workload`` run. The
measured drop is in the runs table.

Sizing
------

``DOMAINS`` moves the cell count most, and throughput does not depend on it. It
is planned at 32 and may be set from 16 to 48 after the first synthesis. The
range decoder grows with two 36-bit comparators per domain. Each domain also
holds about 220 flops (active and shadow base and limit alone are 144, and
target, limits, count, epoch and list pointers make up the rest), so 32 domains
hold about 7,000 flops and 48 about 10,600. The interface has room for 48
domains. The busy status registers cover domains 0 to 47, the domain field of
the message has 6 bits, and 48 domains of eight registers from 0x100 end at
0x27F, inside the 10-bit register address.

The first synthesis gave 70,935 cells at 16 domains, 89,623 at 32 and 106,103
at 48 (runs/synthesis_sizing.rst). None reaches the planned 50,000, so
``DOMAINS`` is 16, the nearest. Each domain costs about 1,100 cells, on top of
about 53,000 that do not depend on it.

Power
-----

Sign-off measures power on the ``workload`` run's first four phases (12,188
cycles, 14,333.2 ns) at TT in the functional mode, the window of releases
1.0 and 1.1, so that releases compare. It adds 1.5 mW for each macro (27 mW
in all) to what the Liberty views charge, and that term moves with no design
change. Release 1.1 measured 96.6 mW, by group:

.. list-table::
   :header-rows: 1

   * - group
     - mW
     - note
   * - macros
     - 70.84
     - 43.85 charged by the Liberty views, 27.00 added by sign-off
   * - clock tree (buffers, gates, clock nets)
     - 5.67
     -
   * - flops
     - 12.89
     - 12,167 ungated flops about 1.0 uW each, 4,392 gated flops 0.08 uW each
   * - other logic
     - 7.20
     -

Almost all of the macros' Liberty power is clock-pin energy, 1.345 pJ an
edge in each of the four views, charged on every edge whether ``ce_in`` is
asserted or not. The macros are accessed in 25% (order), 37% (tracker), 27%
(write buffer) and 33% or 9% (read buffer) of the cycles of the window. Of
the flops, 11,221 have an enable and no gate. The largest such groups are
the configuration registers (2,858 flops, 2.93 mW, written only by register
commands and commits), the packer's slot store (1,032 flops, 1.05 mW), the
tracker's allocation buffer data (1,024 flops, 1.02 mW), the read buffer's
waiting beats (512 flops, 0.52 mW) and the stores of the three wide FIFOs
(1,248 flops, 1.26 mW).

Release 2.0 keeps the function and targets 86.9 mW, 10% below 1.1. The
changes and the saving that each should give, from those figures:

.. list-table::
   :header-rows: 1

   * - change
     - expected saving
     - derivation
   * - each macro clocked through its own gate, enabled by its access
     - 29.0 mW
     - each macro's Liberty power scaled by its access rate leaves 14.9 of
       43.85 mW
   * - the large enabled register groups behind gates
     - about 5 mW
     - up to 0.93 uW a flop for 6,674 flops, less the share of cycles in
       which a group is written; the configuration registers alone give
       about 2.6 mW
   * - scan chains ordered by clock leaf after the tree
     - about 0.03 mW, 290 um2
     - about 570 hold buffers on scan hops in place of 4,351 (0.03 mW,
       335.8 um2)

The SRAM figure is an estimate that rests on the SRAM views. They charge the
same clock energy for an edge with ``ce_in`` low as for an access, so the
saving is what those views report, not what a real memory, which spends less
on an idle edge, would save. The gates also drop the enable multiplexer of
every gated flop, which the area target (14,480 um2, 5% below 1.1) counts on
together with fewer hold buffers and a placement repair that adds only what
the slack needs.

What release 2.0's layout gave against those figures, by the sign-off run
with ``--record`` on the layout of the flow of commit 823255f
(``runs/recovery_2_0.rst``, Before and after): the macros' Liberty power
fell 28.89 mW (43.85 to 14.96); flops and clock tree together 5.30 mW
(18.56 to 13.26); the hold buffers on scan hops went to 18 (1.4 um2). Power
is 61.61 mW and cell area 13,636.7 um2.

RTL freeze
----------

The RTL is frozen at commit 5985480, whose synthesis gives 72,218 cells at
16 domains. The outline measured from that netlist at 56% utilization and
1.3:1 is 255.26 x 196.29 um (core and die alike, aspect 1.3004, utilization
56.00%), from the floorplan report of the flow of commit 47d4608. From now
on an RTL change needs a reason from a report, a review or a failing test,
and the outline moves only with it.

One change followed the freeze. The ``early_ack`` run found early
acknowledges up to 43 cycles late while a tracker bank drained its
allocation buffer with the ingress queue empty, against the five-cycle bound
of the mesh, so the issue read now stays out of a bank whose buffer is full
(Memories, commit d2713c6). Synthesis of the changed RTL gives 72,686 cells at 16 domains,
468 more. Measured at 56% utilization it would be one site wider (255.312
um). The floorplan keeps the frozen outline instead, and the netlist, taps
and macros fill 56.07% of it (floorplan check on the flow of commit
ea9685e).

Release 2.0 changes the RTL for power (Power, and the register-port fix of
the design review's DR30). Its synthesis gives 68,473 cells, 4,657 fewer
than 1.1's, because the gated registers lose their enable multiplexers. The
outline stays frozen, since the sign-off limits hold the die area, so the
netlist, taps and macros fill 55.29% of it. The floorplan check allows from
55% to 57%, one point below 56% where it allowed half a point before.

The last changes before the freeze came from the bench and from a second
reading of the plan: the order memory's write buffer under a burst of
Retries, busy counted from decode, credits after the neighbours leave reset,
writes with gaps in their middle words, late acknowledges on ``mesh_rsp``
and the reset handshake of the register crossing (Ulithi-MHA design review,
DR10 and DR13 to DR17).

Decisions fixed by the models
-----------------------------

Writing the two Murphi models forced these choices, which the RTL follows.

* A request waits at allocation unless one more free entry exists to become
  the domain's new reserved entry. Reserved entries go back to the free list
  only at core reset, also while their domain is disabled.
* The link recognizes the resend of its retried request by domain and entry
  number, whatever the epoch. Every Cancel gets a completion with the
  Cancel's transaction ID, and the agent sends a Cancel only for the request
  that the domain's current Retry named.
* A Retry past the limit steps the epoch and rewinds like any matching Retry,
  and the Cancel goes out in the request's place under the new epoch. Only
  current-epoch Retries count, so a request is retried at most
  ``RETRY_LIMIT`` + 1 times. The cancelled entry stays live until the
  Cancel's completion arrives.
* A stale answer is always a Retry. It is dropped with its credit returned,
  and changes no record, list, count or retry count. Nothing in flight is
  ever more than one epoch behind its domain, so the 3-bit epoch cannot
  alias.
* A posted write keeps its write-buffer line until its entry retires,
  because a resend reads the data again.
* The epoch steps and the restart entry is set at the end of the cycle in
  which the Retry is read and compared. A rewind overrides the next-field
  update of a same-cycle issue of that domain, whose request then goes out
  under the old epoch and is dropped as stale. After a rewind the domain
  issues nothing for one cycle.
* Both tracker readers take the youngest matching slot of the bank's write
  buffer. A completion read in cycle t retires in t + 1, and the entry can be
  allocated again from t + 2.
* The early-acknowledge check uses the count at the start of the cycle, and
  the update is count plus increment minus decrement in one step, so a
  same-cycle retirement helps only the next request.
* A completion's receive credit returns when the response unit takes it from
  the queue, dropped stale Retries included.

The message model found one hazard in an alternative design: if the response
unit took the domain from the record and let a completion pass a stale Retry,
the entry could be reused by another domain under the same epoch value and the
stale Retry would rewind the wrong domain. The queue order rule above rules
this out.

Verification
------------

The self-checking top-level testbench and its reference model are written from
the Ulithi-MHA interface and this document, not from the RTL. The testbench
drives the mesh and link sides with models of the mesh stop and the link
controller, including Retry and credit stalls. It has the runs below, under 40
seconds together.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - run
     - what it drives and checks
   * - ``workload``
     - Three phases of at least 2,000 cycles each in steady state, with a link
       round trip of about 24 cycles: 8-byte reads at one a cycle to a single
       domain, then 64-byte posted writes, then 64-byte reads. It prints
       ``FIGURE request_rate`` (requests accepted a cycle in the first phase,
       at least 1.0), ``FIGURE link_tx_bytes_per_cycle`` (flit bytes sent a
       cycle in the second, at least 32) and ``FIGURE
       link_rx_bytes_per_cycle`` (flit bytes taken a cycle in the third, at
       least 32). One Retry is injected in the first phase, and the rate must
       hold. The run also gives the activity for power. Six phases of mixed
       traffic follow: 64-byte and 32-byte writes, writes with one 8-byte
       read in three, writes with ``link_tx_ready`` low in one cycle of ten
       and writes with one in sixteen gapped must keep a flit in every ready
       cycle, and 4-byte writes and 16-byte reads, each to a random domain,
       must be taken at one a cycle and sent at 0.999 a cycle. Five more
       phases send 8-byte writes over two, three and four domains, and
       16-byte reads over three domains and over every domain with the link
       answering the domains in random order; requests must be taken at one
       a cycle, and messages sent and reads answered at 0.999 a cycle. The
       last two phases hold 4-byte writes over every domain for 10,000
       cycles and 16-byte reads over domains 1 to 4 for 40,000 cycles, and
       also count the answers that the link controller sends, which must
       reach 0.999 a cycle, since an answer taken late holds its tracker
       entry and buffer line until the request rate falls.
   * - ``order_retry``
     - Ordering and Retry per domain. The link model retries the oldest of
       four in flight, sends two Retries in one flit, and counts how often
       each transaction is performed, which must be once, in order per
       domain. A Retry followed by an OK completion of the resend must retire.
       A last phase sends bursts of Retries on even entries, as in the random
       run that overflowed the order memory's write buffer.
   * - ``retry_limit``
     - A request retried past ``RETRY_LIMIT``, then more traffic to that domain
       and to another domain with the same target, which must complete.
   * - ``early_ack``
     - Early-acknowledge limits and memory types, the three-cycle latency, a
       completion and a new posted write to one domain in the same cycle (count
       read back through the status register), requests arriving in the cycle
       in which their predecessor completes, and 8-byte posted writes at one a
       cycle. A write without an early acknowledge inside 2,000-cycle streams
       of early-acknowledged writes and of reads must complete on
       ``mesh_rsp`` within a bound. Lone posted writes go into a tracker bank
       whose allocation buffer is full while long lists in that bank are
       issued, and must keep the three-cycle latency.
   * - ``credits``
     - Credit exhaustion on the mesh request channel and on each link class in
       both directions, and a stalled mesh response. With every answer held,
       the tracker and the write buffer must take exactly the numbers given
       under Memories. Responses of both kinds wait behind a stalled
       ``mesh_rsp`` and must then take turns. While one domain's messages
       wait for credits of one class, or its reads for read-buffer lines,
       20 messages of another domain must reach the link within 300
       cycles.
   * - ``errors``
     - Range misses, byte-enable and length errors, the reserved opcode, device
       errors from the link and answers for no live entry. Writes with gaps
       in their middle words are legal and are compared at the device byte by
       byte, one of them resent after a Retry. Four gapped writes held by Retry
       take every mask slot, and the traffic behind them must go on once the
       link performs or cancels the first of them.
   * - ``range_change``
     - Range changes under traffic, among them a range moved while a Retry
       holds a write to it, checking the write order at the device and the
       refused commit, and a commit swept over 24 cycles against a request
       that is being decoded.
   * - ``registers``
     - Every register, its reset value and access type, and addresses at or
       above ``DOMAINS``. Every field of every domain is read back after all
       are written, and each domain must read idle after its last request.
   * - ``resets``
     - Each reset alone in mid-traffic and an access in the first cycle after
       each reset ends, among them a register write during a core reset after
       an odd number of earlier accesses. The mesh stop and the link
       controller leave their resets 2, 9 or 20 cycles after the agent and
       must still receive every credit. The shortest core reset at five
       ``reg_clk`` phases must repeat no register command.
   * - ``random``
     - Random mixes of all the above against the reference model.

An assertion in the testbench checks in all runs that no tracker entry or
buffer line is both free and held by a request. The reference model checks in
all runs that an early acknowledge of a write that met no contention (the
list in Early acknowledge, above) comes at most 4 cycles after its last beat
was taken, and each run prints its worst such latency on a ``FIGURE
eack_latency_max`` line.

The ordering and replay protocol and the tracker pipeline are model-checked in
Murphi before the tracker RTL is written. The message model
(``model/messages.m``) covers two domains, two requesters and three entries,
with Retry (two in one flit among them), Cancel, credits and both resets, and
treats a message that a state does not expect as an error. It checks ownership
of entries and lines, data, per-domain order, single execution of each request
and deadlock. The pipeline model (``model/pipeline.m``) follows the tracker
pipeline cycle by cycle with its memory tables, write buffers, bypasses, bank
stalls and same-cycle retire and allocate, with only the stalls and bypasses
stated here. ``make model`` runs both outside CI. A model that runs past five
minutes is cut down, and this section then lists what it leaves out, what the
models find and the choices made in writing them. Each counterexample becomes a
testbench case. Neither model has been run yet.

The sign-off command checks the testbench on RTL and netlists, coverage,
mutants, equivalence, clock-domain crossings, timing in both modes at all
corners, the electrical limits, the layout and the static drop. The project
adds scripts for what that command does not measure:

* a scan shift simulation through every chain,
* a four-state simulation showing that no control output is unknown after
  reset,
* the clock trunk wire length by layer from the routed database, against the
  M6 and M7 target,
* the SLVT share of cells,
* utilization and aspect ratio,
* the CI floorplan check, which holds the placed design and the flow settings
  to the floorplan and scan targets (utilization, keep-outs, pin sides, macro
  orientation, chains and routing layers).

The block is one flat level, so no timing across a hierarchy is needed.
