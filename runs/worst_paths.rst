Worst paths of the layout of record
===================================

The layout of record (flow of commit 6192dd1) meets setup at SS_aged with
+63.8 ps after placement, with ideal clocks and estimated wires, and with
+2.7 ps after routing on the flow's own extraction. This record gives the
ten worst setup and hold paths of the routed layout and traces where the
61 ps went. Every figure comes from ``scripts/worst_paths.tcl`` on a copy of
that build's databases, one session for each stage, on 8 threads. The
routed tables use ``detail_route.spef``, so they match the flow's own
``detail_route_timing.rpt`` (+2.7 ps setup, +14.5 ps hold in func and
+12.7 ps hold in shift).

In the tables, times are in ps. Stages counts the cells after the launch
pin, with the buffers and inverters among them in parentheses. Data is the
delay from the launch clock pin to the endpoint. Wire % is the part of it
spent on nets. Launch and capture are the clock arrivals at the two clock
pins, and CRPR is what the timer adds back to the required time. The unit
is the top instance in the register's name (``top`` for a port).

Setup, func, SS_aged
--------------------

==  =========  =============  ========  =======  ======  ======  ======  =======  ====  =====  =====================================
#   from       to             launch    stages   data    wire %  launch  capture  CRPR  slack  startpoint to endpoint
==  =========  =============  ========  =======  ======  ======  ======  =======  ====  =====  =====================================
1   u_link_rx  u_read_buffer  register  30 (20)  1070.5  6.2     344.0   311.7    14.5  2.7    port_flit[3] to g_macro[0]/wd_in[90]
2   u_link_rx  u_read_buffer  register  28 (18)  1069.5  6.5     344.0   311.9    14.5  3.9    port_flit[3] to g_macro[1]/wd_in[169]
3   u_link_rx  u_read_buffer  register  27 (17)  1067.2  6.7     344.0   311.7    14.5  6.0    port_flit[3] to g_macro[0]/wd_in[163]
4   u_link_rx  u_read_buffer  register  27 (17)  1065.3  5.7     344.0   311.7    14.5  7.9    port_flit[3] to g_macro[0]/wd_in[121]
5   u_link_rx  u_read_buffer  register  27 (17)  1064.7  5.4     344.0   311.7    14.5  8.4    port_flit[3] to g_macro[0]/wd_in[190]
6   u_link_rx  u_read_buffer  register  26 (19)  1064.1  5.2     342.3   311.7    14.5  10.8   chunk[1] to g_macro[0]/wd_in[173]
7   u_link_rx  u_read_buffer  register  27 (17)  1061.6  4.6     344.0   311.9    14.5  11.8   port_flit[3] to g_macro[1]/wd_in[81]
8   u_link_rx  u_read_buffer  register  24 (18)  1063.0  4.4     342.3   311.7    14.5  11.9   chunk[1] to g_macro[0]/wd_in[212]
9   u_link_rx  u_read_buffer  register  24 (18)  1058.6  5.6     342.3   311.7    14.5  16.3   chunk[1] to g_macro[0]/wd_in[222]
10  u_link_rx  u_read_buffer  register  27 (17)  1045.1  4.8     344.0   311.9    14.5  28.3   port_flit[3] to g_macro[1]/wd_in[103]
==  =========  =============  ========  =======  ======  ======  ======  =======  ====  =====  =====================================

Every one of the ten runs from the link receiver, on the east side, into
the write data of the read buffer's SRAMs ``g_macro[0]`` and ``g_macro[1]``
(fakeram7_64x256), 130 to 190 um to the west. Two cones feed them, from
``port_flit[3]`` and from ``chunk[1]``. The placed top ten held none of
these endpoints. They had 142 to 228 ps of slack there, and the placed
worst path was ``u_config.group_select[0]`` to ``u_config.overlap[9]``.

Where the setup slack went
--------------------------

The same ten endpoints were timed at each stage. The stages before routing
use wires estimated from the placement. To see the route alone, the
global-route database was routed again with the flow's own router settings
and extracted, with no repair. That layout has 0 router violations and a
worst setup slack of +54.4 ps, on ``u_config.group_select[1]`` to
``u_config.overlap[5]``. The repair's own first extraction in the
detailed-route log of the layout of record gives the same figure
(54.383 ps, with 68 pins at or over the slew and load limits).

=====================  ======  ==========  ============  ====================  ======  ====================
endpoint               placed  clock tree  global route  routed before repair  routed  routed, ideal clocks
=====================  ======  ==========  ============  ====================  ======  ====================
g_macro[0]/wd_in[90]   144     140         211           133                   2.7     36.3
g_macro[1]/wd_in[169]  228     120         179           64                    3.9     37.3
g_macro[0]/wd_in[163]  180     189         184           85                    6.0     39.7
g_macro[0]/wd_in[121]  162     158         228           138                   7.9     41.5
g_macro[0]/wd_in[190]  155     156         184           126                   8.4     42.1
g_macro[0]/wd_in[173]  142     134         195           113                   10.8    42.9
g_macro[1]/wd_in[81]   185     151         176           134                   11.8    45.2
g_macro[0]/wd_in[212]  206     121         163           93                    11.9    43.9
g_macro[0]/wd_in[222]  159     119         269           150                   16.3    48.4
g_macro[1]/wd_in[103]  146     120         216           171                   28.3    61.7
design worst           63.8    39.9        n/a           54.4                  2.7     n/a
=====================  ======  ==========  ============  ====================  ======  ====================

Placed uses ideal clocks. The clock tree, global route and routed columns
use propagated clocks. The global route column is timed on the
placement estimate of that stage's netlist.

So placement, the clock tree and the route together cost 9 ps of the
design's worst slack, and the repair on extracted parasitics in the
detailed-route stage costs the other 52 ps. That repair runs the slew-limit
repair with 5% of the limit in hand and takes more rounds when they are
needed. In the log, rounds 4 and 5 each pushed setup below zero, and the
setup repair that follows brought it back to only just above zero, because
that stage passes ``-setup_margin 0``:

=====  =============================  ===============================
round  setup after the slew repair    setup when the round was kept
=====  =============================  ===============================
4      -16.7                          +7.5
5      -85.3                          +2.7
=====  =============================  ===============================

On the ten paths the repair added 60 to 142 ps of data delay. At
``wd_in[90]`` the data delay rose from 940 to 1071 ps. After the write-data
mux ``_112317_``, the last nets to the SRAM pin are long and go round on M6
and M7. Their drivers went from 6 cells to 12 and their delay from 239 to 383 ps.
Six new slew buffers came in (``load_slew51920``, ``51901``, ``51869``,
``51842``, ``51914`` and ``51915``, four of them BUFx2 at 28 to 62 ps), and two drivers were made smaller (INVx11 to
INVx4, BUFx12f to BUFx4). The net of ``load_slew51914`` is 119 um of M6 and
M7 for a 68 um span. The long nets are on the upper layers, not on low
ones.

The clock tree costs 33.6 ps on each of the ten paths (own against ideal
clocks, at the clock-tree stage and after routing alike). 17.8 ps of it is
launch-to-capture skew after CRPR, and it comes from the derates on the
part of the tree that the two paths do not share. The late launch arrival
of 344.0 ps and the early SRAM clock of 311.7 ps are both about 328 ps
before the 1.05 and 0.95 derates, so the tree is balanced there. The other
15.8 ps is the longer clock-to-output of the launch register under a 40 ps
clock slew, which the ideal clock leaves out. A later SRAM clock on
``g_macro[0]`` and ``g_macro[1]`` would buy setup one for one. However, the
write data of the same SRAMs also limits hold at FF. Path 9 of the hold
table in func mode has 18.2 ps on ``g_macro[3]``, where the SRAM asks for
50 ps of hold at every input.

Extracted and estimated wires compare differently before and after the
repair. Before it, extraction is 43 to 119 ps worse than the placement
estimate on these ten paths. One 48 um net of the unrepaired route takes
33.6 ps of wire delay. After the repair has split those nets, extraction
is 36 to 47 ps better than the estimate on the same netlist (+2.7 against
-44.0 ps at ``wd_in[90]``).

Hold, func, FF
--------------

==  =============  =============  ========  ======  ====  ======  ======  =======  =====  =====  =====================================
#   from           to             launch    stages  data  wire %  launch  capture  CRPR   slack  startpoint to endpoint
==  =============  =============  ========  ======  ====  ======  ======  =======  =====  =====  =====================================
1   top            u_reg_port     port      2 (1)   29.7  5.7     0.0     48.9     0.0    14.5   reg_wdata[3] to hold_wdata[3]/D
2   top            u_reg_port     port      2 (1)   30.1  6.7     0.0     48.8     0.0    15.0   reg_wdata[1] to hold_wdata[1]/D
3   top            u_reg_port     port      2 (1)   30.3  6.6     0.0     48.9     0.0    15.2   reg_wdata[5] to hold_wdata[5]/D
4   top            u_reg_port     port      2 (1)   29.7  4.8     0.0     49.0     0.0    16.5   reg_wdata[2] to hold_wdata[2]/D
5   top            u_reg_port     port      2 (1)   30.4  5.4     0.0     49.4     0.0    16.8   reg_addr[2] to hold_addr[2]/D
6   top            u_reg_port     port      2 (1)   30.1  4.9     0.0     49.4     0.0    16.8   reg_wdata[4] to hold_wdata[4]/D
7   top            u_reg_port     port      2 (1)   31.6  7.6     0.0     49.3     0.0    18.1   reg_wdata[13] to hold_wdata[13]/D
8   top            u_reg_port     port      2 (1)   31.4  5.2     0.0     49.3     0.0    18.1   reg_addr[1] to hold_addr[1]/D
9   u_read_buffer  u_read_buffer  register  3 (2)   90.1  4.8     173.9   206.4    -18.7  18.2   hold_data[12] to g_macro[3]/wd_in[12]
10  top            u_reg_port     port      2 (1)   31.7  6.9     0.0     49.3     0.0    18.3   reg_wdata[0] to hold_wdata[0]/D
==  =============  =============  ========  ======  ====  ======  ======  =======  =====  =====  =====================================

Hold, shift, FF
---------------

==  =============  =============  ========  ======  ====  ======  ======  =======  =====  =====  ==========================================
#   from           to             launch    stages  data  wire %  launch  capture  CRPR   slack  startpoint to endpoint
==  =============  =============  ========  ======  ====  ======  ======  =======  =====  =====  ==========================================
1   u_read_buffer  u_read_buffer  register  0 (0)   38.4  0.2     181.9   211.7    -20.0  12.7   mesh_rsp_data[70] to waiting_data[299]/SI
2   u_link_rx      u_tracker      register  0 (0)   30.0  0.1     172.3   199.8    -27.4  13.7   head_select[16] to free_map[393]/SI
3   top            u_reg_port     port      2 (1)   29.7  5.7     0.0     48.9     0.0    14.5   reg_wdata[3] to hold_wdata[3]/D
4   u_read_buffer  u_read_buffer  register  0 (0)   40.0  0.2     178.9   209.8    -21.9  14.9   hold_data[92] to hold_data[69]/SI
5   top            u_reg_port     port      2 (1)   30.1  6.7     0.0     48.8     0.0    15.0   reg_wdata[1] to hold_wdata[1]/D
6   top            u_reg_port     port      2 (1)   30.3  6.6     0.0     48.9     0.0    15.2   reg_wdata[5] to hold_wdata[5]/D
7   u_tracker      u_tracker      register  0 (0)   35.0  0.4     173.7   200.0    -21.7  15.4   stream_domain[5] to issue_pointer[6][1]/SI
8   u_response     u_response     register  0 (0)   30.2  0.3     173.0   199.3    -25.7  15.7   s2_write_line[1] to s2_write_line[6]/SI
9   u_read_buffer  u_link_rx      register  0 (0)   40.3  0.3     179.0   209.4    -21.9  15.9   hold_data[125] to hold[35]/SI
10  u_read_buffer  u_read_buffer  register  0 (0)   37.3  0.2     177.5   205.6    -22.8  16.0   waiting_data[509] to waiting_data[196]/SI
==  =============  =============  ========  ======  ====  ======  ======  =======  =====  =====  ==========================================

The register port's inputs limit hold in func mode. They reach their
capture registers through one buffer, in about 30 ps. In shift mode, scan links with no cell
between the output and ``SI`` limit hold, with 26 to 31 ps of clock skew
against them before CRPR.

Reproducing
-----------

The script takes its stage and the kind of wires from the environment, as
the layout stages take theirs. It is run with the router's command from
``tools/tools.mk`` (``PNR_CMD``), with ``PNR_DIR``, ``GRADE_DIR``,
``PLATFORM_DIR``, ``FUNC_SDC`` and ``SHIFT_SDC`` set as for the flow, and it
writes ``worst_paths_<stage>.rpt`` to ``WORST_PATHS_DIR`` (by default
``$PNR_DIR/reports``). The routed run must come first because it writes the
list of endpoints that the other runs time::

  WORST_PATHS_STAGE=detail_route $(PNR_CMD) scripts/worst_paths.tcl
  WORST_PATHS_STAGE=detail_route WORST_PATHS_WIRES=estimated $(PNR_CMD) scripts/worst_paths.tcl
  WORST_PATHS_STAGE=global_route $(PNR_CMD) scripts/worst_paths.tcl
  WORST_PATHS_STAGE=cts $(PNR_CMD) scripts/worst_paths.tcl
  WORST_PATHS_STAGE=detail_place $(PNR_CMD) scripts/worst_paths.tcl

Each run takes under a minute. The script stops with an error, and a
non-zero exit, if a database, the SPEF or an endpoint is missing, or if a
scene gives no path. Each report also holds the first path stage by stage,
the routed worst endpoint at that stage with its own clocks and with ideal
clocks, and the count of cells by name prefix.

Not checked
-----------

The layout before repair was routed again outside the flow, with a
throw-away script that repeats the detailed-route stage's router and
extraction commands. It is not part of the project, and its database was
not kept in the build. The split into skew and slew uses the derates of the
constraints and was not timed at the nominal corner. The slack of the ten
endpoints was not read at sign-off, whose +6.5 ps comes from its own
extraction. Why the repair made two drivers smaller on a setup-critical
path was not traced.

Release layout
--------------

The same script on the layout of the flow of commit ea9685e (RTL of commit
d2713c6), with that build's detail_route.spef. The columns are those of the
tables above, plus the routed length, the longest hop and the west-east
distance of each path in um. Setup at SS_aged in func, then hold at FF in
func and in shift::

  # detail_route, setup, func, SS_aged (ps, um)
  #   from             to               launch   stages bufs    data wire%  launch capture  crpr   skew  length longest      dx   slack  startpoint -> endpoint
  1   u_link_rx        u_read_buffer    register     24   16  1038.9   5.1   350.1   313.0  14.8   22.3   380.3  106.9  -142.6    29.8  u_link_rx.port_valid$_DFF_P_/QN -> u_read_buffer.g_macro[0].u_macro.u_macro/wd_in[88]
  2   u_link_rx        u_read_buffer    register     23   15  1028.7   3.8   350.1   313.0  14.8   22.3   378.0   83.2  -142.6    40.0  u_link_rx.port_valid$_DFF_P_/QN -> u_read_buffer.g_macro[0].u_macro.u_macro/wd_in[115]
  3   u_link_rx        u_read_buffer    register     23   19  1028.0   4.1   345.2   313.0  14.8   17.4   341.9   77.9  -124.4    45.6  u_link_rx.last_chunk[0]$_DFFE_PP_/QN -> u_read_buffer.g_macro[0].u_macro.u_macro/wd_in[169]
  4   u_config         u_config         register     25    5  1044.3   1.4   342.9   302.3  25.6   15.0   150.5   21.2    25.6    50.1  u_config.group_select[1]$_DFF_P_/QN -> u_config.overlap[12]$_DFFE_PP_/D
  5   u_config         u_config         register     25    5  1043.7   1.4   342.9   302.3  25.6   14.9   149.9   21.2    25.9    51.1  u_config.group_select[1]$_DFF_P_/QN -> u_config.overlap[4]$_DFFE_PP_/D
  6   u_config         u_config         register     25    5  1036.2   1.2   342.9   295.3  25.6   22.0   122.5   22.3    26.9    51.8  u_config.group_select[1]$_DFF_P_/QN -> u_config.overlap[2]$_DFFE_PP_/D
  7   u_read_buffer    u_read_buffer    register     27   10  1065.9   1.5   343.6   294.6  40.8    8.2    99.0   15.6     4.7    53.2  u_read_buffer.u_descriptors.read_pointer[2]$_DFFE_PP_/QN -> u_read_buffer.u_descriptors.count[3]$_DFF_P_/D
  8   u_read_buffer    u_read_buffer    register     26    9  1050.5   1.5   343.6   294.7  40.8    8.1    96.2   15.6     3.7    56.7  u_read_buffer.u_descriptors.read_pointer[2]$_DFFE_PP_/QN -> u_read_buffer.u_plain.count[3]$_DFF_P_/D
  9   u_config         u_config         register     25    5  1036.2   1.2   342.9   302.4  25.6   14.8   122.7   22.6    26.9    58.7  u_config.group_select[1]$_DFF_P_/QN -> u_config.overlap[10]$_DFFE_PP_/D
  10  u_tracker        u_tracker        register     25   10  1023.8   2.0   343.6   308.8  26.9    7.9   138.8   39.0     4.8    59.3  u_tracker.stream_domain[2]$_DFFE_PP_/QN -> u_tracker.g_bank[1].u_low.u_macro/addr_in[3]

  # detail_route, hold, func, FF (ps, um)
  #   from             to               launch   stages bufs    data wire%  launch capture  crpr   skew  length longest      dx   slack  startpoint -> endpoint
  1   top              u_link_rx        port          3    3    52.3   2.1     0.0   199.2   0.0 -199.2    27.1   24.7    -2.7    14.4  link_rx_flit[239] -> u_link_rx.port_flit[239]$_DFF_P_/D
  2   top              u_link_rx        port          3    3    52.7   2.2     0.0   199.8   0.0 -199.8    29.1   27.0    -7.3    14.7  link_rx_flit[91] -> u_link_rx.port_flit[91]$_DFF_P_/D
  3   top              u_reg_port       port          2    1    29.6   4.4     0.0    50.2   0.0  -50.2    30.3   14.7    -4.4    14.9  reg_wdata[23] -> u_reg_port.hold_wdata[23]$_DFFE_PP_/D
  4   top              u_reg_port       port          2    1    31.9   8.2     0.0    50.2   0.0  -50.2    34.5   31.2     0.9    14.9  reg_addr[9] -> u_reg_port.hold_addr[9]$_DFFE_PP_/D
  5   top              u_link_rx        port          3    3    53.6   2.2     0.0   199.5   0.0 -199.5    24.2   15.1    -2.0    15.0  link_rx_flit[112] -> u_link_rx.port_flit[112]$_DFF_P_/D
  6   top              u_reg_port       port          2    1    32.0   6.0     0.0    49.8   0.0  -49.8    31.2   29.7    -4.7    15.1  reg_wdata[29] -> u_reg_port.hold_wdata[29]$_DFFE_PP_/D
  7   top              u_reg_port       port          2    1    29.6   3.6     0.0    50.1   0.0  -50.1    30.3   14.9    -4.8    15.2  reg_wdata[20] -> u_reg_port.hold_wdata[20]$_DFFE_PP_/D
  8   top              u_reg_port       port          2    1    32.1   7.7     0.0    49.6   0.0  -49.6    32.6   31.0    -4.2    15.5  reg_wdata[30] -> u_reg_port.hold_wdata[30]$_DFFE_PP_/D
  9   top              u_reg_port       port          2    1    30.3   4.7     0.0    49.8   0.0  -49.8    31.8   15.6    -2.6    16.1  reg_wdata[13] -> u_reg_port.hold_wdata[13]$_DFFE_PP_/D
  10  top              u_reg_port       port          2    1    31.3   5.0     0.0    50.1   0.0  -50.1    31.1   15.4    -4.3    16.4  reg_wdata[16] -> u_reg_port.hold_wdata[16]$_DFFE_PP_/D

  # detail_route, hold, shift, FF (ps, um)
  #   from             to               launch   stages bufs    data wire%  launch capture  crpr   skew  length longest      dx   slack  startpoint -> endpoint
  1   top              u_link_rx        port          3    3    52.3   2.1     0.0   199.2   0.0 -199.2    27.1   24.7    -2.7    14.4  link_rx_flit[239] -> u_link_rx.port_flit[239]$_DFF_P_/D
  2   top              u_link_rx        port          3    3    52.7   2.2     0.0   199.8   0.0 -199.8    29.1   27.0    -7.3    14.7  link_rx_flit[91] -> u_link_rx.port_flit[91]$_DFF_P_/D
  3   top              u_reg_port       port          2    1    29.6   4.4     0.0    50.2   0.0  -50.2    30.3   14.7    -4.4    14.9  reg_wdata[23] -> u_reg_port.hold_wdata[23]$_DFFE_PP_/D
  4   top              u_reg_port       port          2    1    31.9   8.2     0.0    50.2   0.0  -50.2    34.5   31.2     0.9    14.9  reg_addr[9] -> u_reg_port.hold_addr[9]$_DFFE_PP_/D
  5   top              u_link_rx        port          3    3    53.6   2.2     0.0   199.5   0.0 -199.5    24.2   15.1    -2.0    15.0  link_rx_flit[112] -> u_link_rx.port_flit[112]$_DFF_P_/D
  6   top              u_reg_port       port          2    1    32.0   6.0     0.0    49.8   0.0  -49.8    31.2   29.7    -4.7    15.1  reg_wdata[29] -> u_reg_port.hold_wdata[29]$_DFFE_PP_/D
  7   top              u_reg_port       port          2    1    29.6   3.6     0.0    50.1   0.0  -50.1    30.3   14.9    -4.8    15.2  reg_wdata[20] -> u_reg_port.hold_wdata[20]$_DFFE_PP_/D
  8   top              u_reg_port       port          2    2    34.0   4.6     0.0    49.9   0.0  -49.9    33.1   16.5    -7.0    15.2  scan_in[32] -> u_reg_port.hold_wdata[8]$_DFFE_PP_/SI
  9   top              u_reg_port       port          2    1    32.1   7.7     0.0    49.6   0.0  -49.6    32.6   31.0    -4.2    15.5  reg_wdata[30] -> u_reg_port.hold_wdata[30]$_DFFE_PP_/D
  10  top              u_reg_port       port          2    1    30.3   4.7     0.0    49.8   0.0  -49.8    31.8   15.6    -2.6    16.1  reg_wdata[13] -> u_reg_port.hold_wdata[13]$_DFFE_PP_/D

The setup paths into the read-buffer SRAM write data gained 27 to 38 ps
against the old layout and stay first, now followed by the range decoder's
cone. Clock skew on them is 17 to 22 ps after CRPR, as before.
