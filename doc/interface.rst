Ulithi-MHA interface
====================

This document gives what is seen at the ports and registers of ``mha``. The
testbench and the reference model are written from it, so every rule that a
check needs is stated here once. Bit positions count from 0. A cycle is a
period of ``clk`` unless ``reg_clk`` is named.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 62

   * - port
     - dir
     - width
     - meaning
   * - ``clk``
     - in
     - 1
     - core clock, 850 MHz
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin
   * - ``reg_clk``
     - in
     - 1
     - register-port clock, 100 MHz, asynchronous to ``clk``
   * - ``reg_rst_n``
     - in
     - 1
     - register-port reset, active low, asynchronous at the pin
   * - ``mesh_req_valid``
     - in
     - 1
     - a request beat is on the bus
   * - ``mesh_req_ready``
     - out
     - 1
     - low while the core is in reset, high otherwise
   * - ``mesh_req_hdr``
     - in
     - 128
     - request header, repeated on every beat
   * - ``mesh_req_data``
     - in
     - 256
     - one half (32 bytes) of a 64-byte line
   * - ``mesh_req_be``
     - in
     - 32
     - byte enables of that half
   * - ``mesh_req_last``
     - in
     - 1
     - last beat of the request
   * - ``mesh_req_credit``
     - out
     - 1
     - one request-beat credit returned in each cycle it is high
   * - ``mesh_rsp_valid``
     - out
     - 1
     - a response beat is on the bus
   * - ``mesh_rsp_ready``
     - in
     - 1
     - the mesh stop takes the beat
   * - ``mesh_rsp_hdr``
     - out
     - 64
     - response header, repeated on every beat
   * - ``mesh_rsp_data``
     - out
     - 256
     - one half of a line
   * - ``mesh_rsp_last``
     - out
     - 1
     - last beat of the response
   * - ``mesh_ack_valid``
     - out
     - 1
     - one early acknowledge of a posted write; the mesh stop always takes it
   * - ``mesh_ack_tag``
     - out
     - 19
     - ``{error, source[5:0], transaction[11:0]}`` of the acknowledged write;
       ``error`` is always 0
   * - ``link_tx_valid``
     - out
     - 1
     - a flit is on the transmit bus
   * - ``link_tx_ready``
     - in
     - 1
     - the link controller takes the flit
   * - ``link_tx_flit``
     - out
     - 256
     - transmit flit
   * - ``link_tx_credit``
     - in
     - 2
     - bit *c* high returns one transmit message credit of class *c*
   * - ``link_rx_valid``
     - in
     - 1
     - a flit is on the receive bus; it is always taken
   * - ``link_rx_flit``
     - in
     - 256
     - receive flit
   * - ``link_rx_credit``
     - out
     - 2
     - bit *c* high grants the link one receive message credit of class *c*
   * - ``reg_req``, ``reg_write``, ``reg_addr[9:0]``, ``reg_wdata[31:0]``
     - in
     -
     - register command, on ``reg_clk``
   * - ``reg_ack``, ``reg_rdata[31:0]``, ``reg_error``
     - out
     -
     - register answer, on ``reg_clk``
   * - ``test_mode``
     - in
     - 1
     - holds every clock gate open (the SRAM clock gates too) and
       synchronized resets inactive; 0 in normal use
   * - ``scan_en``
     - in
     - 1
     - scan shift; 0 in normal use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 48
     - one pair a scan chain; ``scan_out`` is 0 while ``scan_en`` is low

Every data and control port is registered at the boundary. Outputs change only
after a rising edge of their own clock.

Mesh request channel
--------------------

A beat moves at a rising edge of ``clk`` at which ``mesh_req_valid`` and
``mesh_req_ready`` are both high. The channel is credited as well. The mesh
stop holds a count of beat credits, which is zero when the core reset ends, and
sends a beat only while the count is above zero. The mesh stop holds
``mesh_rsp_ready`` low while it is in its own reset. After the core reset
ends, the agent waits until it has seen ``mesh_rsp_ready`` high, then hands
out eight credits, one a cycle on ``mesh_req_credit``, and then one for each
beat that leaves its check stage. A beat that leaves the check stage at the
edge that ends cycle *t* has its credit on ``mesh_req_credit`` in cycle *t* + 2,
or later while earlier credits are still being returned, one a cycle. The mesh stop may therefore leave its
reset before or after the agent and still receive every credit. A beat sent without a credit is a protocol
error of the mesh stop, and its outcome is undefined.

The header is the same on every beat of a request. Reserved bits are ignored.

.. list-table:: Request header
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 47:0
     - ``address``
     - byte address; bits 1:0 are ignored
   * - 49:48
     - ``opcode``
     - 0 read, 1 posted write, 2 non-posted write, 3 reserved (request error)
   * - 51:50
     - ``memory_type``
     - 0 device without early acknowledge, 1 device with early acknowledge,
       2 and 3 normal non-cacheable
   * - 55:52
     - ``qos``
     - passed to the link message
   * - 59:56
     - ``length``
     - number of 4-byte words minus one (1 to 16 words)
   * - 63:60
     - ``first_be``
     - read only: byte enables of the first word
   * - 67:64
     - ``last_be``
     - read only: byte enables of the last word
   * - 79:68
     - ``transaction``
     - mesh transaction ID, returned in the response or acknowledge
   * - 85:80
     - ``source``
     - mesh source ID, returned likewise
   * - 93:86
     - ``poison``
     - write only: one bit for each 8 bytes of the line
   * - 127:94
     - reserved
     -

A request covers the words ``w0 = address[5:2]`` to ``w1 = w0 + length`` of
one 64-byte line. Beat *h* carries half *h* of the line (bytes ``32h`` to
``32h+31``), and bit *i* of ``mesh_req_be`` and byte *i* of ``mesh_req_data``
belong to byte ``32h+i``. A write has one beat for each half that its words
touch, lower half first, so a write has two beats exactly when ``w0 < 8`` and
``w1 >= 8``. A read has one beat, whose data and byte enables are ignored.
``mesh_req_last`` marks the last beat. The beats of a request need not come
in consecutive cycles.

Checks
~~~~~~

The agent checks each request in this order and completes it with the first
error found. An errored request is never sent to the link.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - error (response status)
     - condition
   * - request error (3)
     - ``opcode`` is 3; or ``w1 > 15``; or the beats up to the one with
       ``mesh_req_last`` are not the number that the words give (the agent
       always takes beats up to ``mesh_req_last``); or, for a read,
       ``first_be`` is 0 or, for a request of more than one word,
       ``last_be`` is 0; or, for a write, a byte enable is set outside words
       ``w0`` to ``w1``, or word ``w0`` or ``w1`` has no enable set
   * - decode miss (2)
     - no enabled domain covers ``address[47:12]``

Every other pattern of enables is legal. A word between ``w0`` and ``w1`` may
be partly enabled or not enabled at all, as a write-combining buffer can
produce, and the device receives exactly the enabled bytes. The link message
carries the first and last words' enables in its header, and a write whose
middle words are not all fully enabled also carries a mask slot with all 64
enables (see Flits). For a one-word request the message's ``last_be`` equals
its ``first_be``.

Domains
~~~~~~~

Domain *d* covers the 4 KiB pages ``base_d`` to ``limit_d`` inclusive
(``address[47:12]``), when it is enabled. A range whose base is above its
limit covers no page and overlaps nothing. Where enabled ranges overlap, the
lowest domain number wins. The number of domains is the parameter
``DOMAINS`` (16 to 48, 32 as planned), which register ``ID`` reports.

Mesh response channel
---------------------

Reads, non-posted writes and posted writes that were not acknowledged early
complete on ``mesh_rsp``. A beat moves at a rising
edge at which ``mesh_rsp_valid`` and ``mesh_rsp_ready`` are high. While
``mesh_rsp_valid`` is high and ``mesh_rsp_ready`` low, the agent holds the
beat unchanged.

.. list-table:: Response header
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 11:0
     - ``transaction``
     - from the request
   * - 17:12
     - ``source``
     - from the request
   * - 20:18
     - ``status``
     - 0 OK, 1 device error, 2 decode miss, 3 request error, 4 cancelled
   * - 21
     - ``has_data``
     - the beats carry read data
   * - 25:22
     - ``length``
     - from the request
   * - 29:26
     - ``first_word``
     - ``w0`` of the request
   * - 37:30
     - ``poison``
     - read data: one bit for each 8 bytes of the line, from the link, 0 when
       ``has_data`` is clear
   * - 63:38
     - reserved
     - 0

A successful read has ``has_data`` set and one beat for each half of the line
that its words touch, lower half first, laid out as on the request channel.
Only the bytes that the read enabled are defined. Every other response (a
non-posted write, a posted write without an early acknowledge, or any error)
is one beat with ``has_data`` clear.

Responses with data and responses without data wait in two queues of eight
and take turns on ``mesh_rsp`` (the beats of a two-beat read stay together).
A response at the head of its queue goes out after at most one response of
the other kind, and after up to three beats that had already left the queues
for the port. Before it reaches its queue, a response waits in the agent's
completion queue of 32 answers, which stops for both kinds while either
queue is nearly full, so its whole wait is bounded by those 32 answers and
the two queues. No stream of reads can hold back an acknowledge without
limit, and the reverse.

Responses may return in any order, also within one domain. The mesh stop
matches them by transaction and source.

Mesh acknowledge
----------------

Every posted write is answered exactly once: by an early acknowledge on
``mesh_ack``, or by a response on ``mesh_rsp``. ``mesh_ack`` carries early
acknowledges only, at most one a cycle, and its ``mesh_ack_tag[18]`` (the
error bit) is always 0.

An early acknowledge is given when the write has passed its checks, its
``memory_type`` is not 0, and its domain has fewer early-acknowledged writes
outstanding than the domain's ``EACK_LIMIT``. The count rises with the early
acknowledge and falls when the link completes that write, with any status.
When the count check and a completion of the same domain fall in one cycle,
both take effect. An early acknowledge has the error bit clear. If the write
later completes with an error, status bit ``POSTED_ERROR`` is set.

Timing: a posted write whose last beat is taken in cycle 0, with the agent's
ingress queue empty, has its early acknowledge on ``mesh_ack_valid`` in cycle
3, unless its allocation waits: one cycle when it meets the decision cycle of
a ``CONTROL`` commit, or one cycle when the write-buffer pair of its last beat
is claimed for the agent's own read of the buffer, or when the write ahead of
it waited so. Outside contention the acknowledge therefore
comes at most 4 cycles after the last beat (since release 1.1; the mesh
allows five). A beat of a posted write waits for the agent's reading of the
write buffer at most one cycle, and the first beat of a write, and the last
beat of the write right behind a beat that waited, do not wait for it
outside contention. The cases that count as
contention are listed in the Ulithi-MHA specification, section Early
acknowledge. In release 1.0 the wait of the last beat had no bound: it lasted
while the link held ``link_tx_ready`` low. A change planned for a new layout,
in neither release, removes the wait of the last beat, so that the
acknowledge comes at most 3 cycles after it outside contention (same
section). Early acknowledges have
``mesh_ack`` to themselves and never wait for it.

A posted write that is not acknowledged early completes on ``mesh_rsp`` as a
response without data, with the status of its completion (OK, device error,
cancelled, decode miss or request error). Because ``mesh_rsp`` is shared in
turns, its wait is bounded whatever the rate of early acknowledges. The order
of acknowledges and responses is free.

Link
----

Flits
~~~~~

A transmit flit moves at a rising edge at which ``link_tx_valid`` and
``link_tx_ready`` are high; the agent holds it unchanged while it waits. A
receive flit is taken at every edge at which ``link_rx_valid`` is high.

A flit holds two 128-bit slots, slot 0 in bits 127:0 and slot 1 in bits
255:128, in that order. A message is one header slot followed by its data
slots. It may start in either slot and run on into the next flit. A slot that
starts no message and carries no data holds the opcode 0 (empty). The
receiver finds the number of data slots from the header alone.

.. list-table:: Message header slot
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 3:0
     - ``opcode``
     - 0 empty, 1 read, 2 posted write, 3 non-posted write, 4 cancel,
       8 completion, 9 completion with data, 10 retry
   * - 9:4
     - ``target``
     - agent ID of the receiver: the domain's ``TARGET`` on transmit
   * - 15:10
     - ``source``
     - agent ID of the sender: ``AGENT_ID`` on transmit
   * - 27:16
     - ``transaction``
     - ``{epoch[2:0], entry[8:0]}``
   * - 32:28
     - ``length``
     - number of 4-byte words, 1 to 16
   * - 36:33
     - ``first_be``
     - byte enables of the first word
   * - 40:37
     - ``last_be``
     - byte enables of the last word
   * - 42:41
     - ``memory_type``
     - from the request
   * - 46:43
     - ``qos``
     - from the request
   * - 52:47
     - ``domain``
     - the request's domain number
   * - 60:53
     - ``poison``
     - one bit for each 8 bytes of the line, 0 in a message without data
   * - 108:61
     - ``address``
     - byte address of the first word, bits 1:0 zero
   * - 110:109
     - ``status``
     - completions: 0 OK, 1 error, 2 cancelled
   * - 111
     - ``byte_mask``
     - writes: a mask slot follows the header
   * - 127:112
     - reserved
     - 0

A message with data (posted write, non-posted write, completion with data)
has one data slot for each 16-byte chunk of the line from the chunk of its
first word (``address[5:4]``) to the chunk of its last word. Slot *j* carries
chunk ``address[5:4] + j``, byte *i* of the chunk in bits ``8i+7:8i``. Bytes
that the message does not enable are undefined. A read or write of up to 16
bytes inside one chunk is therefore one flit, and a 64-byte write is five
slots. A completion with data carries the ``address`` and ``length`` of its
read. Other messages have no data slots.

A write with a word between its first and last words that is not fully
enabled has ``byte_mask`` set, and one mask slot follows its header slot,
ahead of the data slots. Bits 63:0 of the mask slot are the enables of bytes
0 to 63 of the line (bit *i* for the byte with ``address[5:0]`` = *i*), and
bits 127:64 are 0. For example, a write of bytes 0 to 3 and 8 to 11 has
``first_be`` and ``last_be`` of 0xF, ``byte_mask`` set and the mask
0x0F0F, and is three slots long. Every other message has ``byte_mask`` clear
and no mask slot. A resend after a retry carries the mask slot again.

Classes and credits
~~~~~~~~~~~~~~~~~~~

Class 0 holds the messages without data (read, cancel, completion, retry) and
class 1 those with data (writes, completion with data). A credit stands for
one message of any length.

Transmit: the agent holds one counter a class, 0 after core reset. A write to
register ``LINK_TX_CREDIT`` adds the credits that the link granted at
start-up, and each cycle with ``link_tx_credit[c]`` high adds one. The agent
sends a message header of class *c* only while that counter is above zero,
and each header takes one. Counters never exceed 255, and an add beyond 255
leaves the counter at 255.

Receive: the link controller holds ``link_tx_ready`` low while it is in its
own reset. After the core reset ends, and once the agent has seen
``link_tx_ready`` high, it grants 16 credits of each class, one a cycle on
each bit of ``link_rx_credit``, and then one each time a
message of that class leaves its completion queue. The link sends a message
of class *c* only while it holds a credit of that class.

What the agent sends and expects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each accepted request that passes its checks is sent as one read, posted
write or non-posted write message. The entry number in the transaction ID is
the agent's own and is live until the request completes. The link
controller must follow these rules, and the agent relies on them.

* It performs the requests of one domain in the order it receives them and
  answers them in that order. Requests of different domains are unordered.
* Each request gets exactly one answer: a completion (with data for a read)
  or a retry, with the request's transaction ID.
* After it answers retry to a request, it answers retry, without performing
  it, to every later request of that domain, until that request arrives again
  (same ``domain`` and ``entry``, any epoch) or a cancel for it arrives.
* It answers a cancel with a completion of status cancelled for the
  cancelled transaction, performs nothing, and leaves its retry state for the
  domain.

The agent's side:

* Requests of one domain are sent in acceptance order. Requests of different
  domains may be sent in any order.
* Each domain has a 3-bit epoch, 0 after reset, in the transaction IDs it
  sends. The first retry whose epoch matches the domain's current epoch steps
  it and rewinds the domain: the agent sends again, in order, the retried
  request and every later request of that domain, with the new epoch.
  Answers whose epoch no longer matches (stale) are dropped.
* A request gets a cancel (class 0, its entry under the domain's new epoch)
  in place of another attempt at its (``RETRY_LIMIT`` + 1)-th retry under its
  domain's current epoch, and resends after another request's retry do not
  count. The requests after it are sent again as usual. When the cancel
  completes, the request completes to the mesh with status cancelled
  (or, for an early-acknowledged posted write, sets ``POSTED_ERROR``), and
  ``CANCELLED`` is set in ``STATUS``.
* A completion of status error completes the request with status device
  error.
* Every answer carries the ``transaction`` of its request, and the link
  copies the request's ``domain``, ``address`` and ``length`` into it. The
  agent reads an answer's ``opcode``, ``transaction``, ``status``,
  ``poison``, ``length`` and ``address[5:2]``, and ignores its other fields,
  so it takes the domain from its own record of the entry. An answer is
  taken only when its entry is live and carries that domain's current
  epoch. Otherwise it is dropped, and an answer with no live entry sets
  ``UNEXPECTED`` in ``STATUS``.
* Inside the agent a retry never passes, and is never passed by, another
  answer, while other answers may pass each other. So a stale retry is
  always compared before the entry that it names can retire and be
  reused by another domain.

Register port
-------------

The port is a four-phase handshake on ``reg_clk``. The host raises ``reg_req``
with ``reg_write``, ``reg_addr`` and ``reg_wdata`` held steady; the agent
performs the access and raises ``reg_ack``, with ``reg_rdata`` and
``reg_error`` valid while ``reg_ack`` is high; the host then lowers
``reg_req``, and the agent lowers ``reg_ack``. The host raises ``reg_req``
again only after ``reg_ack`` is low. A write that returns ``reg_error`` has
changed nothing. Reads of write-only bits return 0.

``reg_ack`` rises at the third ``reg_clk`` edge after the edge that first
samples ``reg_req`` high, when that edge is the fourth or a later one after
the last edge that samples ``rst_n`` or ``reg_rst_n`` low. An access that
starts earlier, or is held through a core reset, waits for the reset
handshake of the crossing (Ulithi-MHA specification, Resets) and gets
``reg_ack`` at the sixth or seventh edge after that last low edge. A
``CONTROL`` write of an existing domain takes one edge more when ``DOMAINS``
is above 24, and may take one more from 17 to 24 domains, depending on the
phase of the clocks. ``reg_ack`` falls at the first edge that samples
``reg_req`` low.

``reg_addr`` is a word address. An address that names no register, or a
domain at or above ``DOMAINS``, answers with ``reg_error`` and read data 0,
and so does a write to a read-only register.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 18 10 62

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - [7:0] ``DOMAINS``, [15:8] version 1
   * - 0x001
     - ``AGENT_ID``
     - RW
     - [5:0] the agent's own ID (0)
   * - 0x002
     - ``RETRY_LIMIT``
     - RW
     - [3:0] the retry limit of a request, as under What the agent sends and
       expects (3)
   * - 0x003
     - ``LINK_TX_CREDIT``
     - RW
     - write: [7:0] added to class 0, [15:8] to class 1; read: the counters (0)
   * - 0x004
     - ``STATUS``
     - RW1C
     - sticky, a 1 written clears: [0] ``POSTED_ERROR``, [1] ``DECODE_MISS``,
       [2] ``REQUEST_ERROR``, [3] ``CANCELLED``, [4] ``COMMIT_REFUSED``,
       [5] ``UNEXPECTED`` (all 0)
   * - 0x005
     - ``BUSY_LOW``
     - RO
     - busy bits of domains 0 to 31
   * - 0x006
     - ``BUSY_HIGH``
     - RO
     - busy bits of domains 32 to 47

Domain *d* has eight registers from ``0x100 + 8d``. Base, limit and target are
shadow registers: they take effect when ``CONTROL`` is written.

.. list-table:: Domain registers
   :header-rows: 1
   :widths: 10 18 10 62

   * - offset
     - name
     - access
     - fields (reset value)
   * - 0
     - ``BASE_LOW``
     - RW
     - [31:12] base address bits 31:12 (0)
   * - 1
     - ``BASE_HIGH``
     - RW
     - [15:0] base address bits 47:32 (0)
   * - 2
     - ``LIMIT_LOW``
     - RW
     - [31:12] limit address bits 31:12 (0)
   * - 3
     - ``LIMIT_HIGH``
     - RW
     - [15:0] limit address bits 47:32 (0)
   * - 4
     - ``TARGET``
     - RW
     - [5:0] target agent ID (0)
   * - 5
     - ``EACK_LIMIT``
     - RW
     - [7:0] early-acknowledged writes allowed outstanding, takes effect at
       once (8)
   * - 6
     - ``CONTROL``
     - RW
     - [0] ``ENABLE`` (0). A write commits: the shadow base, limit and target
       become active and ``ENABLE`` takes the written bit.
   * - 7
     - ``DOMAIN_STATUS``
     - RO
     - [0] busy, [15:8] early-acknowledged writes outstanding

Reads of base, limit and target return the shadow values. Bits outside the
listed fields read 0 and ignore writes. A domain is busy while it holds a
request that the agent has accepted and not yet completed to the mesh (an
early-acknowledged posted write until the link completes it), counted from
the cycle in which the request's domain is decoded. A commit of domain *d*
is refused, with ``reg_error`` and ``COMMIT_REFUSED``, when *d* is busy and
its active base, limit, target or enable would change, or when *d* would be
enabled with a range that overlaps the active range of another enabled domain
that is busy. Traffic to one address therefore never changes domain while
older requests to it are in flight.

Resets
------

Each reset must be held for at least four cycles of both clocks. A reset pin
is sampled by two flops in each clock domain, so the logic enters and leaves
reset at the second rising edge after the pin changes, and the registered
outputs follow one edge later. A transfer can therefore still complete in
the first three cycles after ``rst_n`` falls.

Core reset (``rst_n``). Every request in flight is discarded without a
response or acknowledge, and the mesh stop and the link controller are reset
with the core. Every register returns to its reset value, so software
programs the domains and the transmit credits again. While the core is in
reset, ``mesh_req_ready``, ``mesh_req_credit``, ``mesh_rsp_valid``,
``mesh_ack_valid``, ``link_tx_valid`` and ``link_rx_credit`` are low, and a
register access waits without ``reg_ack`` until the reset has ended; it then
completes normally, exactly once. A core reset never makes the agent perform
a register command, however short the reset and whatever its phase to
``reg_clk``: the last command of the port is not repeated. Credits are handed
out again as after power-up, once the mesh stop and the link controller are
seen out of reset.

Register-port reset (``reg_rst_n``). Only the register access in progress
ends: ``reg_ack`` falls, and a write in progress either takes full effect or
none. The host lowers ``reg_req`` during the reset, because a request still
held when the reset ends is taken as a new access. A host that cannot tell
whether a ``LINK_TX_CREDIT`` write took effect reads the counters before it
writes again. Register contents and the mesh and link traffic are not
affected, and the core performs no command because of the reset. An access
that starts in the first ``reg_clk`` cycle after the reset completes
normally.

No port accepts a transfer while the logic behind it is in reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - case
     - outcome
   * - two requests to one address
     - both fall in one domain, so the link performs them in acceptance
       order; their mesh responses may return in either order
   * - two requests of one domain
     - performed by the link in acceptance order, each exactly once, also
       across retries
   * - requests of different domains
     - the order at the link is free
   * - retry of one of several requests in flight of a domain
     - the retried request and all later ones of the domain are sent again
       in order; answers to the earlier attempts are dropped
   * - two retries of one domain in one flit
     - only the first, whose epoch matches, rewinds the domain; the second
       is stale and dropped
   * - completion of a domain's request in the cycle a new request of that
       domain is allocated
     - both take effect; the early-acknowledge count moves by the sum
   * - tracker entries, write-buffer lines or byte-mask slots run out
     - the ingress queue stops returning credits; no request is dropped. At
       most 512 - ``DOMAINS`` requests are held at once
   * - a beat of a posted write and the agent's read of the same
       write-buffer pair, in one cycle
     - the last beat of a write waits one cycle at most, and not at all if
       the write ahead of it waited so; a first beat waits only while the
       lines that keep it out of the pair being read have run out; data is
       never lost or read early (Mesh acknowledge gives the timing)
   * - read-return buffer full
     - reads wait before they are sent to the link
   * - one tracker entry or buffer line
     - held by one request from allocation to completion, never shared
   * - range change under traffic
     - refused while the domain (or an overlapped busy domain) is busy, as
       under ``CONTROL``
   * - core reset under traffic
     - all requests discarded, as under Resets
   * - register-port reset under traffic
     - traffic continues; only the register access ends
   * - a core reset while the register port is idle
     - no register command runs, also for the shortest reset
   * - a range commit while a request of the domain is decoded but not yet
       allocated
     - refused, because the domain is busy from its decode
   * - early acknowledges every cycle while a posted write waits for its
       completion
     - the waiting write completes on ``mesh_rsp``, which early
       acknowledges do not use
   * - reads and no-data responses both waiting for ``mesh_rsp``
     - they take turns, one response each
   * - a retried write with a mask slot
     - its resend carries the mask slot again

Throughput
----------

The agent takes one request a cycle, and moves one 256-bit flit a cycle (32
bytes, 27.2 GB/s at 850 MHz) each way, whenever traffic and credits allow.
Reads of up to 16 bytes inside one chunk, sent to one domain at one a cycle,
are accepted at one a cycle with a link round trip of 24 cycles.

Test
----

With ``test_mode`` high every clock gate is open and the synchronized resets
are inactive. From release 2.0 that includes the gate in front of each SRAM,
so with ``test_mode`` high every macro is clocked on every edge. With
``test_mode`` and ``scan_en`` high the scan chains shift on ``clk`` (chains
of core flops) or ``reg_clk`` (the register-port chain). A shift needs
``test_mode`` high, because a flop behind a closed clock gate does not
shift. With ``scan_en`` high the SRAMs are held idle (no read or write),
whatever ``test_mode`` is. Under ``test_mode`` the gated registers load on
every edge, so the configuration is not kept through a test. The chains are built in layout, so the RTL ties ``scan_out`` low.
Chains use scan flops with an inverted output, so the data at ``scan_out``
may be inverted from ``scan_in``, and the number of inversions in a chain is
reported with the chain.
