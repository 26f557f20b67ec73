Release 1.1: functional ECO of the write-buffer claim
=====================================================

Release 1.1 bounds the wait of a posted write's beat for the packer's claim
on the write buffer, by a patch to the RTL and a functional ECO on the routed
and filled layout of release 1.0. The RTL, bench, constraints and flow
scripts of 1.0 are untouched; ``eco/rtl.patch`` and ``eco/bench.patch`` are
applied to a copy (``make eco-src``), and ``flow/eco.tcl`` works on
``build/pnr/fill.odb`` as ``make`` rebuilds it for 1.0.

The worst case before
---------------------

In release 1.0 the packer claimed the pair of the beat it wanted to read for
as long as it waited for room in its slot queue, and the allocator gave a
write's first beat a line whose first beat lay in the other pair, so the
write's last beat fell into the claimed pair. The directed case of the
``early_ack`` run (bench patch) holds ``link_tx_ready`` low until the slot
queue is full behind 64-byte writes, then sends a two-beat posted write with
the ingress queue empty and keeps the link stalled 40 more cycles.

.. list-table::
   :header-rows: 1

   * - RTL
     - directed write
     - write right behind it
   * - release 1.0
     - 43 cycles (fails the bound)
     - 43 cycles
   * - release 1.1
     - 4 cycles
     - 4 cycles

Those are the bench's lines "directed two-beat write behind a held claim:
acknowledge after N cycles" of the bench patch's first and second passes.
The 1.0 bench, whose random seeds 1 to 30 gave at most 5 cycles, never held
the link long enough to show it.

Choosing the rule
-----------------

The first rule tried was the strictest: the packer gives way to every beat
of the ingress in the cycle it arrives. It costs the link rate wherever the
link runs full, because each cycle the packer loses is a flit lost. Each
candidate was a copy of the patched RTL run through the bench's
``workload`` run (link transmit bytes a cycle in its 64-byte write phase,
against 32):

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - packer rule
     - link transmit, bytes a cycle
   * - gives way to every entering beat
     - 17.9
   * - gives way to every entering last beat
     - 28.3
   * - the same, and claims the other pair when surely short of room
     - 21.3
   * - gives way to last beats that came straight from the pin
     - 21.3 (23.2 with released lines counted)
   * - gives way to last beats that waited in the queue
     - 17.6
   * - gives way to a beat that its claim held in the cycle before, and to
       the beats of the write right behind it
     - 32.0
   * - the same for second beats only (released)
     - 32.0

The two rules of the last rows keep the rate in the workload as it was. The
review of the change then ran stress cases (DR18 in
``doc/design_review.rst``): after the link had been held low long enough to
fill the write buffer, the rule that also gave way to first beats, when one
parity of lines had run out, left the link at 25.8 bytes a cycle for good
(8-byte writes at 0.6 requests a cycle), since each freed line let in a
first beat that cost the packer a cycle. The released rule gives way only to
second beats. Those cases are now two more phases of the ``workload`` run,
and 1.1 meets 32 bytes a cycle and one request a cycle in both.

The released rule lets a second beat wait one cycle at a time, and the
second beat of the write behind it not at all; a first beat waits only
while the lines that keep it out of the claimed pair have run out, which
the specification counts as contention. That gives a bound of 4 cycles
outside contention (the mesh allows 5). The strict rule, 3 cycles with the
rate kept, would need a one-beat holding register in the write buffer,
about 270 flops and a select on the macros' write data, which is more than
an ECO; it is left for a new layout.

The patch
---------

``eco/rtl.patch`` touches the ingress, the packer and their wiring in
``mha``:

* The ingress names to the packer the second beat it may write next cycle,
  with its pair: one that the claim holds now, and the second beat of the
  write right behind a held beat. One new register, ``held_before``, marks
  that write from the hold until the next last beat moves on.
* The packer withholds its claim for a cycle when such a beat falls in the
  pair that it wants.
* A first beat waiting for a free line is not counted as held.
* Two RTL assertions: the second beat of the write behind a held beat is
  never held on entry; a second beat held in one cycle is not held in the
  next.

The review of the change (``doc/design_review.rst``, DR18 to DR21) found
three faults in earlier versions of the patch, all fixed in the released
one, and one case that 1.0 shares (a refused request waiting for
``mesh_rsp``), now listed as contention.

Proof and bench
---------------

* The formal check (``make eco-formal``, ``tb/formal/``) composes the
  ingress, write buffer and packer as wired in ``mha`` with every other
  input free and proves by induction that a second beat is never held two
  cycles running, that the second beat of the write behind a held beat is
  never held on entry, and that the last beat of a posted write leaves the
  allocation stage within a cycle of entering it outside contention (a
  first beat's contention includes a missing line of the parity that avoids
  the claimed pair). Its self-test drops the packer's yield, and the proof
  fails at step 7.
* The bench patch checks the bound in every run with exactly the
  specification's contention cases exempted and prints ``FIGURE
  eack_latency_max``; a copy whose acknowledge is a cycle late fails it, and
  release 1.0 fails it in five runs (the ``workload`` run's
  back-pressure phase gives it a 1,193-cycle acknowledge). On the released
  patch the late copy fails seven runs with the bound message.
* The equivalence checker proves the ECO's routed netlist equal to the
  patched RTL (``make eco-equiv``).

The ECO
-------

``make eco`` synthesizes the patched copy with the release's own script,
takes the fan-in cones of the changed registers from that netlist
(``scripts/eco_cone.py``; the packer's ``claim`` changed, the ingress's
``held_before`` is new), copies them into the routed database, sweeps the
gates that fed only the old claim logic, places the new cells at the centre
of what they connect to and legalizes them with every other cell locked,
puts the new register on a clock leaf of ``clk`` without a gate and into the
nearest scan chain (chain 2), routes again only the nets whose pins
changed, repairs setup, hold and slews on extracted parasitics with every
other cell and net held, fills and writes GDS. The whole stage takes about
three minutes, the detailed route of the changed nets under four seconds.

.. list-table::
   :header-rows: 1

   * - ECO size (ECO stage report, ``make eco-wire``)
     - value
   * - cells in the carried cones (of 73,130 in the patched netlist)
     - 479, and 1 new register
   * - cells added by the repair
     - 102
   * - cells added, removed, resized
     - 582, 25, 0
   * - nets routed again by the edit
     - 945
   * - signal wire moved on M6 (added, removed)
     - 3,864.4 um and 553.0 um on 290 nets
   * - signal wire moved on M7
     - 1,192.1 um and 49.6 um on 179 nets
   * - wire on M8 and M9
     - none moved (supply straps only; the frozen table keeps them)

The claim register's cone in 1.0's netlist has 258 cells, and most of them
are carried again, because cones are cut at registers and the two
syntheses name their gates differently; the rest of the 479 is the new
logic and the new register's cone.

Before and after
----------------

Release 1.0's figures are those of its whole sign-off run with
``--record`` (``runs/signoff.csv``, rows ``mha``); release 1.1's are those of
the mha-eco run with ``--record`` of the size, placement, frozen, bench,
slack, power, routing, exceptions, constrained and goals checks on the ECO
layout (rows ``mha-eco``), and of the project's own checks (``make
eco-checks``). DRC and IR come from the release-bar run in
``runs/release.rst``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 1.1
   * - setup at SS_aged, func and shift
     - +37.0 ps, +860.2 ps
     - +36.9 ps, +860.2 ps
   * - hold at FF, both modes (SS_aged, TT)
     - +14.0 ps (+44.3, +22.6)
     - +12.9 ps (+44.3, +22.6)
   * - cells placed (sign-off), synthesized
     - 112,239; 72,668
     - 112,796; 73,112 (patched copy)
   * - cell area, utilization of the core
     - 15,190.6 um2, 62.97%
     - 15,241.9 um2, 63.07%
   * - power at TT, same workload phases
     - 96.39 mW
     - 96.60 mW
   * - wire length (M6, M7)
     - 893,752 um (166,904, 49,778)
     - 901,774 um (170,216, 50,921)
   * - router DRC, antenna, global-route overflow
     - 0, 0, 0
     - 0, 0; the edit's incremental global route left 8 overflow on the
       changed nets before it rerouted them with their neighbours, and the
       detailed route ended with none
   * - kit DRC (markers of the stock classes, default draw)
     - 0 judged markers in six draws (64,884)
     - 0 judged markers in the default draw (65,327)
   * - static IR drop, VDD and VSS
     - 0.75%, 1.01%
     - 0.75%, 1.01%
   * - SLVT share
     - 3.34% of 112,239 cells
     - 3.35% of 112,796 cells
   * - clock trunk wire on M6 and M7
     - 99.38%
     - 99.38% (9,832.5 of 9,894.0 um)
   * - early acknowledge outside contention, worst in the bench
     - 43 cycles (directed case; 5 in random seed 26)
     - 4 cycles (``bench_eack_latency_max``)
   * - frozen: cells added, removed, resized, moved; nets rerouted
     - n/a
     - 582, 25, 0, 0; 1,270

The hold loss of 1.1 ps at FF is on the ECO's own paths; the repair aims at
12 ps of hold in hand, and the specification's margin for a later ECO is
+10 ps.

A fresh clone of commit 7d27c6e rebuilt release 1.0's layout and the ECO
with ``make eco-gds`` in 16 min 36 s: both filled DEFs are byte-identical to
those of the working build. The GDS files differ in 1,674 bytes, the first
at byte 18, in the library header's date; the rest was not traced.


A holding register for a new layout
-----------------------------------

The strict rule is written as a change for a new layout, not as an ECO:
``next/rtl.patch`` on release 1.0's RTL, with ``next/bench.patch`` on top of
the 1.1 bench (``make next-src`` patches a copy in ``build/next/src``). The
write buffer gets a one-beat holding register. A beat whose pair the packer
reads in that cycle, or that the holding register writes in that cycle, goes
into the register and is written in the next cycle, and the packer leaves
that pair unclaimed in that cycle (``hold_next``), so the register is free
for every beat. The allocator keeps a first beat out of the pair that the
register writes, or else out of the claimed pair. No second beat waits. A
first beat waits only when the lines that keep it out of that pair are all
held and its line falls in a pair that is busy in that cycle; the bound
outside contention becomes 3 cycles.

Two earlier versions, run through the bench as uncommitted copies, sent
every waiting beat into the register and made the packer give way to it. The
first moved 29.3 bytes a cycle in the ``workload`` phase of 64-byte writes
after link back-pressure, until the allocator kept first beats out of the
register's pair. Both stayed at 0.708 requests and 24.1 bytes a cycle in
the phase of 8-byte writes after link stalls: once the lines of one parity
were held, a stream of first beats fell into the pair that the packer read,
and their held beats took its cycles. Letting those first beats wait
restored the rate.

The review of the change (``doc/design_review.rst``, DR22 to DR25) found the
contention case misstated against release 1.1's list (now stated for the
change), the bench's parity exemption too wide to see it, three logic terms
that never changed a result (removed), and a random seed outside the
bench's set that fails on the reference model's 400-cycle window.

Figures of the change at commit a485f13 (``make next-bench``,
``next-bench-late``, ``next-formal``, ``next-formal-selftest``,
``next-size``):

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - release 1.1
     - holding register
   * - bound outside contention (cycles)
     - 4
     - 3
   * - ``FIGURE eack_latency_max``, ``workload`` run
     - 4
     - 3
   * - directed write behind a held claim, and the write behind it
     - 4, 4
     - 3, 3
   * - ``workload``: requests a cycle, link bytes a cycle out and in
     - 1.0, 32, 32
     - 1.0, 32, 32
   * - 64-byte writes after link_tx_ready low (bytes a cycle)
     - 32
     - 32
   * - 8-byte writes after link stalls (requests, bytes a cycle)
     - 1.0, 32
     - 1.0, 32
   * - bench runs passed (sign-off bench group)
     - 16 of 16
     - 16 of 16
   * - copy with the acknowledge a cycle late
     - fails 7 runs
     - fails 11 runs
   * - synthesis: cells, registers, area (um2)
     - 73,130, 16,559, 26,260.9
     - 73,907, 16,824, 26,461.6

Against release 1.0's netlist (72,686 cells, 16,558 registers) the change
adds 1,221 cells, 266 registers (256 data bits, the line, the beat and the
valid flag) and 211.5 um2. Synthesis's estimate still meets the clock, by
1 ps against 2 ps for 1.0, and its latest path lies elsewhere (tracker to
order memory); the path from the line search through the beat's acceptance
into the packer's claim register was not timed on its own. The change is
about two and a half times the 1.1 ECO's cone, and its 512 selects sit on
the write data of four macros whose pins are all on one edge, so it belongs
in a new layout.

The formal check (``tb/formal/mha_hold.sby``) wires the ingress, the write
buffer and the packer as in ``mha`` with every other input free. It proves
by k-induction that the packer never reads the pair of a held beat (so the
register never keeps a beat two cycles), that no pair is written and read in
one cycle, that a second beat never waits, that a first beat waits only with
its parity used up, and that the last beat of a posted write leaves the
allocation stage in the cycle it enters it outside contention. The parity
case is taken from the design's own flag, so the proof does not check the
flag against the specification. Its covers reach a beat and a read meeting,
a held beat meeting the next beat, held beats in consecutive cycles, the
packer giving way and a first beat held beside a read. A first beat with
its parity used up needs 128 allocations, deeper than the covers go; the
bench reaches it (random seed 3). With the packer's yield removed
(``tests/cases/packer_claims_held_pair.patch``) the proof fails at step 7.
The macros' data is cut, so the proof says nothing about data, liveness or
latency; the bench's reference model checks every byte that the link
carries, and a probe of the review compared 220,681 packer reads with the
beats written, with no mismatch.

The bench of the change exempts, besides the 1.1 cases, any write whose
last beat came while half the lines (128) may have been held, since the
ports do not show a line's parity. That is wider than the specification.
Without it, random seed 3 failed with three acknowledges after 4 cycles, all
first beats waiting while the even lines were used up (a probe of the write
buffer listed 3,278 cycles of waiting across the twelve runs, every one of
them a first beat with its parity used up).

What failed or went unchecked
-----------------------------

* Release 1.1 does not meet the strict rule that no beat of a posted write
  ever waits for the packer's claim: a second beat can wait one cycle, and
  a first beat waits while the lines of the parity that avoids the claimed
  pair have run out (counted as contention). The holding register above
  meets it for second beats with the rate kept, in RTL for a new layout; it
  has no layout, sign-off or equivalence run, and no run of the sign-off
  groups beyond lock, design and bench. A first beat still waits while the
  lines that keep it out of the busy pair are used up.
* Random seed 41, outside the bench's seeds, fails on the holding register
  (DR25): the reference model forgets an early-acknowledged write 400
  cycles after the link completes it, and the agent's count fell 541 cycles
  after, behind ``mesh_rsp_ready`` held low.
* The bench cannot see which parity a line has, so it exempts nothing for a
  first beat waiting on the claim with one parity of lines used up; it is
  stricter there than the specification. No run reached the case, and the
  formal check reaches it only in its induction step, not from reset.
* The bench's exemptions stay wider than the specification where a port
  does not show the state: the release of an early-acknowledged write's
  entry and line (taken as 400 cycles after the link completes it), the
  whole ``CONTROL`` access for the decision cycle, and five or more refused
  requests waiting for the refused-request queue (``tb/README.rst``).
* Sign-off takes ``bench_eack_latency_max`` from the ``workload`` run only;
  the other runs print their own figure and each fails on a late
  acknowledge, but the goal does not see their values.
* The review's stress runs at longer link round trips were repeated on the
  version of the patch before the released one, not on the released one;
  the released one passes the two stress phases that the ``workload`` run
  now holds.
* One bench run of a discarded version of the patch (the packer giving way
  to every beat behind a held one) failed ``resets`` with ``reg_ack`` high
  during a register-port reset. The released patch and release 1.0 pass
  that run; the cause was not traced.
* DRC: only the release run's default draw judged the ECO layout; no other
  seeds were drawn.
* Mutants: the release run's default draw only.
* The first fresh clone's run of both releases with the release bars
  (``runs/release.rst``, release 1.1) marked lock not applicable, because no
  locked limits lay beside the clone; a second fresh clone, beside them,
  passed lock in both configurations.
