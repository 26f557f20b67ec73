Routing trials on the trial netlist
===================================

These layout runs from placement to GDS used a trial netlist: a synthesis of
the RTL while it was being written, before commit e416823, with 83,678 cells
at DOMAINS=32. It is not the final netlist, and its RTL was never committed,
so these runs do not rebuild. They decided the floorplan and clock-tree
changes of commit e423741. Every run used 8 threads (7 where another job
held one). Slack in ps; SS_aged is setup, FF is hold, unless
marked. "GR" is global route with estimated parasitics, "DR" is after
detailed route with extracted parasitics read per corner (read_spef -corner
SS_aged and -corner FF of one SPEF; the kit has one set of extraction rules).
"Die over DR" is the router's own forecast (GRT-9011): share of the die that
asks for more than detailed routing can fill, and the tightest spot.

Run table
---------

::

  run  stage reached      WNS SS   TNS SS   hold FF  overflow        DRC     area um2 (util)   change
  R0   place+trial GR     +32.2    0        n/a      550 edges       -       32,157 (61%)      baseline: flow as committed (ideal clock)
  R1   place+trial GR     +60.3    0        n/a      0 edges         -       32,131 (61%)      read pairs flipped (R180/MX)
  R1a  cts                -636     -570k    -625     -               -       -                 SRAM clocks on the most-voted leaf (failed)
  R1b  cts                +47.3    0        +10.2    -               -       -                 SRAM clocks on nearest leaf: 560 clock pins over 60 ps
  R1c  cts                +38.9    0        +10.2    -               -       32,590 (62%)      SRAM clocks through own buffer under leaf's parent
  R1   GR                 -17.1    -30.5    +11.4    0 (3.2% over DR, 120% at 187,45)  -  32,852 (62%)
  R1   DR                 not extracted (66 faults)  0       62      -                 stopped at 62 markers, 368 s
  R2   GR                 -65.3    -114.8   +10.5    0 (3.5% over DR, 123% at 178,42)  -  33,183 (63%)  R1 + south pins off the M5 straps
  R2   DR (stopped)       -        -        -        0               285     -                 not converging after 8 min, killed
  R3   GR                 -25.0    -36.1    +10.2    0 (2.9% over DR, 119% at 145,41)  -  33,016 (63%)  R2 + read pair channels 16 um
  R3   DR                 +23.6    0        +10.1    0               0       33,016 (63%)      339 s; fill, GDS; clock check FAIL (366 um trunk on M2-M5)
  R4   floorplan          -        -        -        -               -       -                 read pair channels 20 um: 180 south pins do not fit (179 slots)
  R5   DR                 +25.7    0        +9.7     0 (3.0% over DR, 116% at 91,68)   0  33,002 (63%)  R3 + trunk nets held to M6-M7; clock check PASS
  R6a  GR                 -201.9   -8394    +8.4     0               -       -                 rounds with trial and undo, incremental final repair (failed)
  R6   cts                +60.1    0        +10.0    -               -       32,800 (62%)      R5 + leaf span 15 um: 1,232 clock buffers, skew 14.3 ps
  R6   GR                 -43.7    -248.9   +9.7     0 (3.2% over DR, 116% at 86,3)    -  33,166 (63%)  + slew repair after the last reroute
  R6   DR                 +1.2     0        +11.2    0               0       33,206 (63%)      + repair on extracted wires (33 rounds); 6 slew misses left

R6 was run again after comments in flow/detail_route.tcl and the parameter
reading of flow/gds.py changed: the routed database came out the same and the
figures did not move.

R6 in full: hold at
SS_aged +36.9, setup at FF +301.7; port registers within 11.3 ps (SS_aged) and
9.5 ps (FF) of the mean clock arrival (8.3 and 5.3 after the tree); 6 data pins
over the 90 ps slew limit (worst load_slew48950/A, 201.5 ps), no clock pin
over 60 ps; router check 0, antennas 0, check_wiring 0 faults; cells 124,221
without fill and taps, SLVT 4.2% (7.1% after the tree); 561,054 fillers, no
empty site; GDS 200 MB, fakeram cells empty; clock trunk check PASS, 14,344 of
14,423 um of trunk wire on M6/M7 (99.46%), the other 78.5 um pin access.

R5 also: 327 max slew violations after DR (91 at register clock pins, up to
192 ps, all on one leaf), and port registers within 60.7 ps (SS_aged) and
60.1 ps (FF) of the mean clock arrival, against 17.1 and 14.9 ps after the
tree. SLVT 6.7% of cells after the tree.

Run times, wall clock on 8 threads (the GDS merge and the clock check run on
one):

stage                     R5       R6
setup to detail_place     69 s     68 s
cts                       66 s     51 s
global_route              109 s    117 s
detail_route              246 s    612 s (router 180 s, repair on extracted wires about 400 s)
fill                      10 s     12 s
gds (KLayout)             207 s    251 s
check-clock-layers        30 s     36 s

R0 to R1: cause of the overflow
-------------------------------
The trial route of R0 overflowed on 550 gcell edges, every listed one at
x 68.4-83.2 um, y 0-15 um (the west read pair), 195% at (68.4, 3.4). The
fakeram7_64x256 has its 256 read data pins in the lowest 12.3 um of its pin
edge, one on every M4 track. In R0 the read pairs stood upright on the south
edge, so all 1,024 read data pins lay in a 12 um band along the die edge. The
read mux (AO221 cells, each taking one bit of macros 2 and 3 plus the AO22 of
macros 0 and 1) was placed along that band: the loads of macros 0/1 at
(77.7, 9.2) in the west channel, those of macros 2/3 at (138.2, 1.4) in the
south pin gap. The 256-bit read path so ran west across three macros in that
band, and over a macro only M6 carries horizontal wire: about 192 M6 tracks in
12.3 um against 256 to 512 nets, with M5 strap via stacks in the way.
Flipping the read pairs top to bottom puts the read data pins at the mouth of
each channel, next to the middle band where M2, M4 and M6 are free. Overflow
went to zero and wire length fell 6% (1,335,543 to 1,253,066 um).

R1 to R3: what detailed routing showed
--------------------------------------
R1 left 62 markers: 30 M6 shorts at the read macro pin faces (x 81, 178-181,
190-191) and the rest where south pins sat under M5 supply straps (reg_rdata[21]
at x 119.052, on the VSS strap 119.04-119.16; likewise at 124.4 and 141). The
pins are placed before the grid exists. R2 closes each strap span, with a track
either side, to pins; its router then stalled near 285 markers, all at the read
channels. A pair brings 1,042 signal pins into its channel. Vertical tracks are
about 63 a micron (M3 27.8, M5 20.8 less straps, M7 15.6), so a 10 um channel
offers some 630 through its mouth and the rest must escape on M6 over the
macros. At 16 um the mouth offers about 1,010, near the pin count, and R3 routed
with no marker. 20 um does not leave the south pin gap room for 180 pins.

R3 to R5: clock trunk layers
----------------------------
The trunk nets had the double rule and set_routing_layers -clock M6-M7, yet the
router ran 366 um of their wire on M2 to M5 beyond pin access (94.6% on M6/M7),
for instance 7.9 um of M4 on clknet_6_13__f_clk. Holding the trunks to M6-M7 by
net (set_net_routing) gave 99.58% on M6/M7 and only pin access elsewhere
(39.4 um, all within 1 um of a pin of the same net).

R5 to R6: leaf across a macro, slew after routing
--------------------------------------------------
(R6a, the first try, wrapped each repair round at global route in a trial to
be undone if it lost, and repaired slew at the end in the router's incremental
mode. The router then reported 0 nets routed again and setup read -201.9 ps;
both were dropped.)
clknet_leaf_272_clk had registers in two channels of the write data pairs
(x 60-105 um, y 195-201 um). Leaves keep to M2-M5, which cannot cross a macro,
so the router took 163 um of M5 round it, and 27 clock pins saw 192 ps of
slew and up to 60 ps of extra latency, which also widened the port register
window. R6 limits a leaf's span to 15 um (less than the 16.7 um macro), adds
a slew repair after the last reroute at global route, and repairs on
extracted parasitics after detailed routing.

Not checked in these runs: sign-off itself (no signoff run on any of these
layouts), DRC and LVS of the GDS, IR drop, hold at TT, the shift mode.
