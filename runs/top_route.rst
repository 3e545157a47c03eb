.. ===========================================================================
.. top_route.rst : top-level clock tree and routing, runs P13 to P40
.. ===========================================================================

============================================
Top-level clock tree and routing, P13 to P40
============================================

P13 is the top's clock tree on P12's placement (``make promontory-cts
THREADS=8``, ``runs/top_clock_tree.rst``). The tiles and SRAMs were hung
on the tree at their targets, with tile 1, the east tile of row 0 and the
farthest from any tap, 95 ps late::

  [INFO FLW-0041] Registers at 822.3 ps on average, tile latency 266.8 ps, 381 taps
  [INFO FLW-0042] u_tile1 clock at 650.4 ps, target 555.4 ps

Setup repair took the slow corner from -228.9 to -122.9 ps, and hold repair
inserted 6,527 buffers. The worst path is still the accumulate add of
chain 0, here behind a 65 fF wire from a response-word flop to the adder,
whose input slew of 891 ps no repair had seen::

  1     64.97   36.70   57.23 1009.12 v place20967/Y (BUFx12_ASAP7_75t_L)
  2      2.14  128.29  353.66 1362.78 ^ _90611_/Y (INVx5_ASAP7_75t_L)

P13 also showed 2 ns of slew behind ``test_mode``. The flow holds that
port constant, so ``buffer_ports`` and repair had left its net alone. The
top's routing stage now makes its paths false instead, before global
routing, so that repair buffers it.

P14 is the first global route of the top. Every net that crosses a tile
row from one edge to the other must turn in a row channel, since the
tiles block M1 to M6 and M7 runs only north to south. The samples of an
east tile cross its west neighbour, and the correlation of a west tile
crosses its east neighbour. The first pass left 289,658 of overflow, and
its rounds had not converged after 16 of 50, so the top's global routes
now end after five rounds with the overflow left. The tree's spacing
rules are dropped first, because the router otherwise drops them one net
at a time and starts its rounds again::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              822601        299086           36.36%             6 /  0 / 6785
  M3             1089221        505937           46.45%             0 /  6 / 92638
  M5              905225        211944           23.41%             0 /  6 / 20549
  M7              696028         35291            5.07%             0 /  3 / 1922
  Total          5041754       1505418           29.86%            13 / 16 / 123699

The horizontal overflow lies along the west and east edges beside rows 1
to 3, where pins whose tile lies across the row reach the row channel
through the 4 um strip between the die edge and the tiles. The vertical
overflow lies over rows 2 and 3, where the readout words and marks of the
rows below climb to the strip.

Over the tiles the router saw no vertical capacity below M7. Every
vertical overflow in the first pass's report lies on an edge of capacity 0
over tile rows 1 to 3, up to about 600 a 25 um square, and the guides over
the tiles ran on M3 (1,198 segments) far more than on M7 (12), which
carried 0.8% of the demand.

P14 then repaired the design on its global routes. Its repair ran single
threaded for more than an hour (802 buffers, then hold repair from
-74.4 ps on 2,205 endpoints) and was stopped when the cause below was
found, so no routed database of the top exists.

The cause is the tile's abstract. It was written with
``-bloat_occupied_layers``, which blocks every layer the tile uses over
its whole outline, M1 to M6, although the tile covers only 18% of M5 and
15% of M6 with its own shapes. P17 placed the top with an abstract of the
tile's shapes alone (``write_abstract_lef`` without that option, trial
build) and the first pass of global routing, without rounds, fell from
285,004 to 24,623 of overflow, with M5 to M7 open over the tiles::

  P12 placed:  M2 64,823  M3 163,792  M5 22,852  M7 1,508   total 285,004
  P17 placed:  M2 528     M3 1        M5 4,830   M7 18,096  total 24,623

The tile's abstract is now written that way (commit fd8f0de). The top was
rebuilt on it from the floorplan through the clock tree (``make
promontory-groute THREADS=8``), and its placement and tree gave exactly
P12's and P13's figures, since neither reads the tile's obstructions. Its
global route had just started when the session closed.

P18 is the flow's own global route of that rebuild (``make
promontory-groute THREADS=8``), with five rounds. Its overflow fell to
7,462, of which 7,081 is vertical, nearly all on edges of capacity 0 over
tile rows 2 and 3 (y 150 to 275 um), and most of it in the east column::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4             1265437        240003           18.97%             5 /  1 / 213
  M5             1878712        276707           14.73%             0 /  6 / 2310
  M6             1732250        263399           15.21%             3 /  0 / 162
  M7             1903586         73563            3.86%             0 /  4 / 4772
  Total          8996542       1528235           16.99%             9 / 12 / 7462

Its hold repair then started from 2,187 endpoints down to -107.0 ps and
had not ended after 40 minutes, when the run was stopped. The stage had
left ``test_mode`` free from the start of global routing, so that its net
would be buffered, and so the repairs saw the reset bypasses too. A
scratch session with the same routes read -858.6 ps of setup from
``hresetn`` through a bypass, a path that ``func`` holds constant. The
stage now buffers that net with the port free before global routing and
sets the case again for the repairs that follow.

P19 and P20 were global routes of 30 rounds on the same clock-tree
database in a scratch session, to see whether more rounds or a lighter
derating of the upper layers clear the overflow. Both helped, and the two
together left 165, so the top's stage now routes with 30 rounds and M5 to
M7 derated by 0.10. These layers carry little besides the traffic over
the tiles (M7 3% used).

======  ======  =================  ==============  ========
Run     Rounds  M5 to M7 derating  Overflow        Time
======  ======  =================  ==============  ========
P18     5       0.25               7,462           5 min
P20     30      0.25               655             97 min
P19     30      0.10               165             65 min
======  ======  =================  ==============  ========

P21 is the flow's own global route with these settings (``make
promontory-groute THREADS=8``, commit 162b514). Its repair of
``test_mode`` before global routing inserted 79 buffers in 66 nets, and
its 30 rounds took 81 minutes and left 210::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4             1265437        285188           22.54%             1 /  0 / 11
  M5             2162309        317190           14.67%             0 /  2 / 93
  M6             2203237        316759           14.38%             1 /  0 / 36
  M7             2468720         67276            2.73%             0 /  2 / 67
  Total         10316260       1774349           17.20%             3 /  4 / 210

Its repair_design then ran for 32 minutes without ending its first pass.
A stack trace showed each buffer it made calling the global router for the
nets it had changed, and the router running its overflow rounds again
(``FastRouteCore::getOverflow2Dmaze`` under ``updateDirtyRoutes``), since
the 30 rounds stay set and 210 of overflow was left. The run was stopped
without a database. The stage now sets the rounds to none once the first
route is done (commit b2fbe11).

P25 is the same stage on the RTL of commit 1dc7f85 (P24's tree, ``make
promontory-groute THREADS=8`` in the trial build folder), with the rounds
set to none after the first route. Its 30 rounds took 86 minutes and left
334, again most of it on M5 and M7::

  M5             2162309        335206           15.50%             0 /  2 / 146
  M7             2468720         69673            2.82%             1 /  2 / 119
  Total         10316034       1831711           17.76%             4 /  5 / 334

Its repair_design was again slow. A stack trace ten minutes in showed
each buffer still rerouting its nets through the router's overflow count
over the whole grid (``check2DEdgesUsage`` under ``getOverflow2Dmaze``
and ``updateDirtyRoutes``), so setting the rounds to none is not enough
while overflow is left. The session closed with that repair running, and
P25 wrote no database.

A scratch session on P24's database then tried the repairs on placement
parasitics after five rounds. repair_design took 73 s (9 slew violations,
12 buffers, against 436 violations on P18's routes), and the incremental
global route after it stopped with a segmentation fault (``Signal 11
received``), so that path is not usable as it stands. The top's routing
stage is still to be made to end in reasonable time while overflow is
left.

P26 is the same stage with the repairs on the global routes left out
(commit a504126, ``make promontory-groute THREADS=8`` in the trial build
folder on P24's tree). Its 30 rounds took 90 minutes and left the same
334 of overflow as P25, and the stage ended 28 s later with its database.
Read on the global routes' parasitics, its timing is far worse than the
tree's on placement parasitics (P24: -76.8 ps, hold +2.4 ps)::

  setup_wns_ss_ps            -947.2
  setup_tns_ss_ps            -474717.3
  hold_slack_ss_ps           -554.7
  hold_slack_ff_ps           -460.1
  clock_arrival_mean_ps      917.8     (P24 on placement parasitics: 765.5)
  clock_arrival_max_ps       1412.6    (P24: 954.4)

The worst setup path runs from a readout word of chain 3 to its
accumulate, through a placement buffer whose net has 94 fF and 780 ps of
wire delay::

  1   94.09  331.15  652.15 1918.28 ^ place9830/Y (BUFx3_ASAP7_75t_R)
            2339.80  780.27 2698.55 ^ ...u_accumulate/tap_register[7]$_DFF_P_/D

The buffer stands at (299.1, 214.4) um and the register at (295.7, 286.7),
76 um apart, but the net's guides run north to y = 370 um, west to
x = 235 um and back south, 290 guide boxes in all: the rounds that removed
the overflow pushed it round the crowded vertical edges over the east
column's tiles. The clock nets take such detours too: the latest register clock
moved from 954.4 to 1,412.6 ps, and the worst hold misses are at the
readout words of chain 7, whose hold is required at 1,404.7 ps. The global routes thus hide
the overflow in detours, and the next fix has to give the words that cross
the tile rows more vertical room over the tiles, rather than more rounds.

P28 is the detailed route of P26's database (``make promontory-route
THREADS=12`` in the trial build folder), with the top's cap of twelve
iterations. Pin access took 7 minutes and track assignment 2. The first
iteration took 2 h 21 min, 25.5 hours of CPU with a peak of 21.7 GB, and
left 21,865 violations::

  [INFO DRT-0199]   Number of violations = 21865.
  [INFO DRT-0267] cpu time = 25:33:20, elapsed time = 02:21:41, memory = 19507.75 (MB), peak = 21747.13 (MB)

The tile's first iteration (T9's route, 8 threads) took 23 min and 2 h 56
min of CPU and left 10,396, and the tile then needed 28 and 22 minutes for
its second and third. The top's route was still in its second iteration
when the session closed, and it wrote no database. At this pace the top's
detailed route does not fit in one working session. The next changes have
to cut its work: the detours and crowding over the tiles that the global
route leaves, and a routing stage that keeps what an interrupted route has
done.

P31 is the top's routing on P29's tree with two changes (commit eeefb57,
``make promontory-route THREADS=14`` in a trial build folder holding P23's
placement and P29's tree).

First, the top routes nothing on M2 to M4 over a tile. On P26's routes
12,511 guides on M2, 16,477 on M3 and 23,234 on M4 had their centres over
a tile, where the tile's own wires cover 96%, 82% and 69% of those layers
in its abstract, so the detailed router had to thread those nets through
the gaps between the tile's wires. Each tile now gets an obstruction on
those layers, 0.6 um short of its edges, so that its M4 pins on the east
and west edges stay in reach. Second, the global router runs five rounds
in place of thirty, because thirty rounds removed the overflow by detours.
Three global routes on P29's tree in scratch sessions (4 threads for E0
and E1, 6 for E1b) compare the two changes; the flow's own run at 14
threads gave E1's figures to the last digit. Timing is read on the global
routes' parasitics:

======  ===========  ======  ========  ==========  ==========  ==========  ========
Run     Obstruction  Rounds  Overflow  Wire (um)   Setup (ps)  TNS (ps)    Hold FF
======  ===========  ======  ========  ==========  ==========  ==========  ========
E0      no           5       7,137     1,026,747   -192.3      -80,062     -137.1
E1      M2 to M4     5       8,554     1,014,712   -232.5      -73,327     -145.1
E1b     M2 to M4     30      627       1,252,038   -1,299.4    -703,490    -579.5
======  ===========  ======  ========  ==========  ==========  ==========  ========

Five rounds took 5 to 6 minutes, thirty took 96 minutes (E1b). The
thirty rounds add a quarter to the wire and five times the setup miss,
as in P26. The obstruction costs 1,417 of overflow at five rounds and
saves 12,035 um of wire and 6,735 ps of TNS; its WNS is 40.2 ps worse.
What overflow is left lies almost wholly on vertical edges of capacity 0:
6,570 of the 6,781 entries of P31's congestion report, over tile rows 2
and 3, in rows of gcells at steps of 5.1 and 5.7 um, which match the
tile's M6 supply straps (tile y 12.1, 17.3, 23.0, 28.1, 33.8, 38.9, 44.6,
49.7 and 55.4 um). At one such edge, x 313.5 um over tile 7, the only
shapes on M5 to M7 were one 0.12 um supply strap of the top on M5 and a
0.024 um tile wire, so the router's capacity model, not the layout,
closes those edges; how it does so was not traced.

P31's detailed route then ran its one iteration in 2 h 20 min at 14
threads (31.8 hours of CPU, peak 22.8 GB), against 2 h 21 min at 12
threads for P28, and left 16,410 violations, against 21,865::

  [INFO DRT-0199]   Number of violations = 16410.
  [INFO DRT-0267] cpu time = 31:47:24, elapsed time = 02:19:50, memory = 20152.40 (MB), peak = 22813.62 (MB)

  Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0    146      0    129      0     83      0     20      0
  EOL                  0    583      0    170      0    146      0     13      0      5      0      4
  Metal Spacing       88    388      0   1161      0    303      0     57      0     25      0     13
  Recheck             12   2974      0   1953      0    543      0    123      0     45      0      3
  Short                0   1364     41    417     14    224     27    204     21    214      2      8
  eolKeepOut           0   3693      0    565      0    445      0    138      0     28      0     18

The violations on M5 fell from 1,947 to 535 and those on M7 from 180 to
46, so the traffic over the tiles is no longer the bulk. Of the 16,410,
14,191 lie in the strip north of the tiles (y above 286 um), and 2,765 in
one 50 um square of it, x 150 to 200 um and y 300 to 350 um, where the
engine control and the host interface sit under the north pins. The violations per 50 um square of P31's report are given below,
north at the top (x and y of the square's south-west corner, in um)::

  y \ x     0     50    100    150    200    250    300
   350    129    150    530   1017    837    244     81
   300    656    729   1115   2765   1520    763    933
   250    292    396    470    537    299    508    475
   200     40    105    120     62      0     83    295
   150      6      6      2     31      7     30     15
   100     61     73    140     57      4     85    174
    50     34     95    186    102      0     26    104
     0      0      0      0      7      0      0      9

The next change is therefore in the strip. Its logic is placed at a
target density of 0.65, and the placer fills the centre to that target
while the strip's ends stay nearly empty. The share of the free area (the
area less the macros') that P31's routed database fills with cells, fill
aside, per 25 um square of the strip is given below (a scratch session;
x and y of the square's south-west corner, in um; a dash where less than
50 um2 is free)::

  y \ x   0    25    50    75   100   125   150   175   200   225   250   275   300   325   350
   350    6%    9%    0%   29%   33%   58%   52%   64%   64%   56%   50%    0%   17%    5%    1%
   325   21%   24%    0%   52%   65%   68%   63%   65%   70%   71%   65%    0%   65%   39%    0%
   300   24%   62%    0%   59%   59%   66%   66%   64%   67%   64%   60%    0%   66%   35%    0%

The router's first iteration leaves most of its M2 and M3 violations in
the squares filled to 60% and more.

P31's final stage (commit 10de50f, 8 threads) filled the top, wrote its
database, DEF, netlist and abstract, and extracted its parasitics in 148 s;
its GDS, views and picture followed. An earlier try of that stage stopped
at its first step, because the top's fill named RVT cells only and the
tree's and repairs' LVT cells need fill of their own implant (DPL-0050).
On the extracted parasitics the stage's report reads -207.9 ps of setup at
SS (TNS -60,372 ps) and -158.8 ps of hold at FF.

.. image:: images/promontory_final_p31.png

P32 is the first whole sign-off run of the top, ``signoff run
signoff/promontory.toml --record -j 12`` on P31's layout, 60 minutes, of
which drc took the last 27. Its verdict::

  SIGNOFF FAIL promontory (not signed off): 6 passed; failed: gatesim, equiv, rtl, placement,
  macros, antenna, power, corners, parasitics, sdc, constrained, exceptions, record; open: size,
  structure, crossings, grid, routing, ir, drc, lvs, slack, clocks, electrical, levels;
  not applicable: frozen, rebuilt, faults

Every check listed as failed failed only on its pending row, which had
been written before the top was routed and no longer matched a miss; those
rows are removed. Four of the open checks were mended in the
configuration and pass in runs of their own on the same layout
(``--only crossings,structure,grid,ir`` and ``--only levels``, each with
its own --out):

* grid and ir: the configuration had no feed points, so the top's supplies
  had neither block pins nor sources. The bumps' feed points, written by
  ``make promontory-bumps`` from the floorplan's M9 straps, are now in the
  configuration. grid passes. ir read 1.75% (12.22 mV) in that run, but
  the tile's own run was not yet in the build folder, so the tiles drew no
  power; with it, ir misses (P33 below).
* crossings: one synchronizer entry named every register of the host
  interface, so the command and response words were judged as first
  stages. They are now listed as qualified data, and the handshake levels
  alone as synchronizers.
* structure: ``htrans[0]`` is unread and ``result_data[61:59]`` constant,
  as the interface document states (sections 6.1 and 5.2); both are listed.
* levels: the tile's own run was not in this build folder. T10's run, whose
  18 inputs match this build's files byte for byte, was copied in.

The misses that stand, each in ``signoff/pending``, are the size (70,521
cells against 54,000) and the routed layout's:

======================  =====================================================
Check                   P32
======================  =====================================================
routing                 10,472 markers in 38 rule items, shorts in the trace
lvs                     1,271 shorts, VDD to VSS among them
drc                     592 in 20 of 23 rule items, in 274 of 1,368 windows
slack, setup SS         -192.7 ps, 1,090 of 26,095 endpoints
slack, hold FF          -158.8 ps, 2,038 endpoints
electrical, slew        477 pins over 320 ps at SS, worst 731 ps
clocks                  port registers spread 187.7 ps at SS (44.4 allowed);
                        clock slew 152.6 ps at TT on 9 pins
power                   60.91 mW, 49.30 mW of it the macros' (passes)
======================  =====================================================

The worst setup path ends at the clock gate enable of chain 0's readout
register. The worst hold paths end at the top's mark registers of chain 0,
at SS from tile 0's ``response_start`` pin and at FF from a readout word
through a scan input. No repair follows the route. The project's own checks on P31's layout (``make checks``) gave:
utilization 55.13% against 53% within 2 points (a miss); channels at most
8.856 um; Vt mix R 99.24%, L 0.76%, SL 0%; flat timing with each tile's
SPEF on its instance -211.9 ps of setup at SS and -189.5 ps of hold at FF
in func (misses), with 5,807 drivers unannotated, which was not traced;
scan shift PASS through 85 chains in 1,060 cycles on the routed netlist;
and the clock check below.

==================================  ==================  ===============
Figure (P31, extracted)             SS (ps)             FF (ps)
==================================  ==================  ===============
top registers on clk, insertion     572.9 to 1,128.8    306.9 to 688.8
top registers on clk, skew          481.4               341.6
tile clock pins, insertion          407.8 to 580.2      219.7 to 347.4
SRAM clock pins, insertion          563.7 to 782.1      300.7 to 478.9
skew across the levels              481.4               341.6
tile registers alone, skew          33.7                23.4
==================================  ==================  ===============

P33 is a second whole run on the same layout with the configuration and
pending list of commit 716c982 (``-j 10``, its own --out). Every check
but drc had ended when its drc was stopped, at 114 of 274 windows, so that
CI could run before the session's end; P33 has no verdict. Its checks passed or had
nothing to judge, except size, electrical, slack, lvs, routing and clocks,
open with P32's figures, and ir, which failed: with each tile counted at
its own run's 25.72 mW, the drop reads 5.17% on VDD (36.2 mV inside tile
2) and 4.99% on VSS (inside tile 1) against the top's 2.0%. That miss is
now in the pending list; whether the top's grid or the tiles' own grids
hold most of it was not traced. P32's power figure, 60.91 mW, counted the
tiles without their runs' power for the same reason.

The next changes follow from these figures: room for the strip's logic,
where the router leaves its markers, so that more detailed iterations end
within a session; a repair of timing and slew after the route; and a tree
whose port registers arrive together.

The drop in P33 was traced in scratch sessions from the current file that
the sign-off run left in its ir folder. That file shows each tile drawn at one
node on each of its twelve M6 supply straps, at the tile's centre line
(x = 87.804 um on every strap of tile 2), with the segments of about 4.5 um
between the nearest V6 drops and that node carrying 1.3 to 2.4 mA each. The
tool joins a hard macro's pin shapes at its instance, so each tile's
36.7 mA runs along its straps to their middle, where inside the tile it is
drawn over the whole strap. OpenROAD's ``analyze_power_grid`` on P33's
database, with the same feed points and powers, read 1.38% on VDD with M6
given almost no resistance, and 1.45% with the tiles drawing nothing.
The 5.17% therefore belongs to the way the tool loads a wide hard macro,
and the pending row says so with the prefix ``tool:``. The project's own
check ``make checks-ir`` (``checks/ir_tiles.tcl``) stands in for it. It
draws each tile's power in equal shares at the 180 to 192 points where the
top's V6 drops land on the tile's straps, with the same feed points and
the sign-off run's power table. On P31's layout it read 1.646% on VDD and
2.369% on VSS, a miss, with the worst point on VSS in the 4 um inset west
of tile 0. There the top's M7 VSS strap lies over the tile, 7.4 um from
the core's edge, and the inset's cells are fed along one M5 strap at the
die's edge. Drawn at the tiles' instances, the same check read 4.891% and
4.685%. It was seen to fail on a database with one tile's drops cut to one
M7 column (8.867%) and on a missing tile report.

P34 is the next build of the top (commit 53c7653, ``make promontory-route
THREADS=14``), with a band of rows 15.12 um high under the SRAMs across the
strip, a placement density of 0.55 in place of 0.65, and the timing-driven
pass of global placement also routability-driven. Its core is 136,332.1 um2.
After placement the strip's free area is filled to 44% to 54% at its
centre (60% to 71% in P31, measured the same way), and the band holds
logic from the pair channels to the centre. The first tree of P34 clocked
tile 1 244 ps after its target, because its clock pin lies 308 um from the
tree's root and its leg could reach only late branches within 250 um; with
a reach of 400 um it is 40 ps after its target. The figures of its stages
are given in the next table, on placement parasitics up to the tree and on
the global routes' parasitics after it.

==============================  ======================  ======================
Figure                          P31                     P34
==============================  ======================  ======================
placed setup at SS              -35.9 ps (P23)          -25.1 ps
tree setup at SS, hold at FF    -45.9, +3.9 ps (P29)    -122.3, +2.1 ps
global route overflow           8,554                   7,425
overflow in the strip           most of the rest        0
global route setup at SS        -232.5 ps               -132.3 ps
global route hold at FF         -145.1 ps               -84.6 ps
==============================  ======================  ======================

All the overflow of P34's global route lies over the tiles, on the
vertical layers M5 and M7. Its detailed route was stopped after 1 h 21 min,
at half of its first iteration, with 6,002 violations (6,466 at the same
point of P31), because its tree was found to clock tile 0 from ``hclk``.
The tree's setup miss (-122.3 ps, on ``u_tile0/scan_in[0]`` and
``u_tile0/sample_valid`` in the group of maximum delays) showed it: the
tile's inputs were timed as a crossing into ``hclk``. With the reach of
400 um, tile 0's clock leg could start on a buffer of the ``hclk`` tree in
the strip, whose early arrival came nearest the tile's target. A leg may
now start only on the tree of ``clk``, and the tree stage stops when a
macro's clock does not lead back to ``clk`` through buffers. P31's tile 0
was clocked from ``clk`` (checked on its final database).

P35 is a tree of the same placement with two more changes, built at one
thread beside P34's route. The grid keeps its M5 and M6 straps off the
tiles: P34's floorplan had 749 of the core grid's M5 and M6 shapes over
tiles, some of full tile width, where the tile's own shapes left a gap,
and the top's grid now covers the tiles with M7 alone, whose drops land on
the tile's M6 straps. The M7 straps of the two rails stand 0.6 um apart in
place of 4.856 um, so that both rails have one in each inset and in the
column channel. The tree also balances its leaves: each clock gate and
each buffer that drives flops, where those flops miss the mean by more
than 25 ps, takes its clock from another tap through a leg of two buffers,
in two passes. On P34's tree this left 180 of 12,016 flops more than
44.4 ps from the flops' mean, against 1,259 (estimated parasitics). P35
also clocked tile 0 from ``hclk``, and P36 is the same tree with the taps
held to ``clk`` (commit fd7c879, 14 threads). Its figures are given in the
next table, beside P34's, with the same parasitics as above.

==============================  ===================  ===================
Figure                          P34                  P36
==============================  ===================  ===================
tree setup at SS                -122.3 ps            -48.6 ps
tree hold at FF                 +2.1 ps              +4.5 ps
hold buffers of the tree stage  4,422                6,827
global route overflow           7,425                7,010
global route setup at SS        -132.3 ps            -151.9 ps
global route hold at FF         -84.6 ps             -104.6 ps
==============================  ===================  ===================

P36's tree misses setup only at the result stream's clock gate (-48.6 ps)
and by a few ps at two of its position registers. Its hold repair found
3,026 endpoints and inserted 6,827 buffers, 2,405 more than P34's. On the
global routes' parasitics hold at FF misses by 104.6 ps. Neither was
traced.

P36's detailed route started at 14 threads and was still in its first
iteration when the session ended, which stopped it, so P36 has no routed
database. The router's progress lines compare with P31's as given below
(violations at each tenth of the first iteration, elapsed time in
minutes). The first half lies over the tiles, and the strip comes last::

  done   P31 violations  P31 min   P36 violations  P36 min
  20%    1,343           22        1,290           24
  40%    4,640           48        4,390           52
  60%    6,471           80        6,199           84
  70%    7,621           93        6,902           98
  80%    9,055           108       8,343           114

Up to 80% P36 runs about as long as P31 and leaves 4% to 9% fewer
violations. Whether the band lowers the count in the strip, where P31 left
most of its violations, is decided by the last tenths, which the session
did not reach.

P37 rebuilt the top on a new machine from commit f29bf01, whose flow
equals fd7c879's but for the placement wrapper, with the tile of T11
(``make promontory-groute THREADS=12``, then ``make promontory-route
THREADS=14`` and ``make promontory THREADS=7``). Its placement, tree and
global route gave P35's and P36's figures to the last digit. The detailed
route ran its one iteration in 1 h 05 min (14.6 hours of CPU, peak
23.6 GB) and passed P36's counts at every tenth. It left 15,320
violations, against P31's 16,410::

  Completing 80% with 8343 violations.
  Completing 100% with 10003 violations.
  [INFO DRT-0199]   Number of violations = 15320.

The band did not move the violations out of the strip. Of the 15,320,
13,172 lie in the strip, 1,780 in the channels and corridors, 319 over the
tiles and 49 at the SRAMs' edges. By type 5,317 are markers left for a
recheck, 4,578 end-of-line keep-outs, 2,326 shorts and 1,792 spacing
violations, and by layer 8,611 are on M2, 3,787 on M3 and 1,432 on M4.
Across the strip they lie mostly between x 120 and 240 um, from the band
up to the SRAMs' tops. Cells fill 51% to 59% of each 20 by 25 um bin
there (all cells but taps and fill, over the bin's whole area), so the
band widened the strip's lower edge but did not thin its centre.

P37's final stage, on its extracted parasitics, reads setup -90.5 ps at SS
(TNS -11.80 ns) and hold -100.8 ps at FF (TNS -35.42 ns). No repair
follows the route.

.. image:: images/promontory_final.png

The whole sign-off run on P37's layout (``signoff run
signoff/promontory.toml --record -j 4``, 1 h 58 min, drc ending last) ends SIGNOFF OPEN, with
every miss on the pending list::

  SIGNOFF OPEN promontory (not signed off): 21 passed; open: size, routing, ir, drc, lvs,
  slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Its misses against P32's, the run on P31's layout, are given in the next
table.

==============================  ========================  ========================
Figure                          P32                       P37
==============================  ========================  ========================
setup at SS, func               -192.7 ps, 1,090 ends     -90.5 ps, 503 ends
output setup at SS              -171.7 ps                 -104.6 ps
hold at FF, func                -158.8 ps, 2,038 ends     -100.8 ps, 1,942 ends
slew over 320 ps at SS          477 pins                  404 pins
port register spread at SS      187.7 ps                  100.3 ps
clock slew at TT                152.6 ps, 9 pins          149.3 ps, 8 pins
routing markers                 10,472 in 38 items        9,736 in 38 items
DRC                             592 (274 windows)         437 (281 windows)
LVS shorts                      1,271                     1,216
IR drop, VDD and VSS            5.17%, 4.99% (P33)        4.736%, 5.111%
==============================  ========================  ========================

The project's own checks on P37 (``make checks``) give a utilization of
53.11% (within 53% and 2 points, so its pending row is gone), registers
on ``clk`` at 569.5 to 870.6 ps at SS (skew 228.4 ps, 481.4 ps in P31),
channels of
at most 8.856 um, a Vt mix of 99.23% RVT, 0.77% LVT and no SLVT, and a
scan shift through all 85 chains in 1,060 cycles. Flat timing reads setup
-128.7 ps at SS and hold -102.7 ps at FF in func, and hold -61.1 ps at FF
in shift. Its 5,783 drivers without parasitics, untraced since P31, were
listed by ``report_parasitic_annotation -report_unannotated``: 5,742 are
the outputs of the clock trees' load cells (578 in each tile, 1,118 at the
top), 24 are AHB inputs that the design leaves unread, and 16 are tie
cells, so none drives a timed pin. The drop check ``make checks-ir`` reads
1.266% on VDD and 2.352% on VSS, a miss whose worst point is still a port
buffer of the west inset (x 3.5 um, 16.46 mV). The paired M7 straps moved
the VDD figure from 1.646% but not the VSS one.

The capacity-0 edges that hold most of the global route's overflow were
traced in scratch sessions on P37's tree (E2, at one thread). Each
variant gave the global route's first pass with the flow's layers and
adjustments and no rounds, on a database read from P37's tree as DEF with
a changed copy of the tile's abstract:

=============================================  ===========  ===============
Tile abstract                                  Overflow     Capacity-0
                                                            edges
=============================================  ===========  ===============
as written (T11)                               22,749       9,866 vertical
supply pins reduced to a point                 22,749       9,866 vertical
M5 obstructions left out                       21,946       9,880 vertical
M6 obstructions left out                       48           0 vertical
M5 and M6 obstructions left out                29           0 vertical
supply strap bands cut out of M6 obstructions  9,058        4,356 vertical
=============================================  ===========  ===============

The abstract repeats each pair of supply straps on M6 as one obstruction
0.672 um high, over the strap pair and the gap between them, besides the
pins themselves. Over an obstruction on M6 the router reads no vertical
capacity on M5 and M7, although M7 carries nothing of the tile, so every
route across a strap pair counts as overflow. The remaining capacity-0
edges lie over the tile's own M6 wiring, which is a true obstruction on
M6 but not on M5 and M7. Removing the top's own supply wires changed
nothing (22,749). The flow's global route stage (E3, one thread, from the
same DEF databases) compares the abstract as written with the strap bands
cut out:

==============================  ===================  ===================
Figure                          as written           bands cut out
==============================  ===================  ===================
overflow after five rounds      6,987                2,448
wire length                     1,061,068 um         1,012,249 um
setup at SS                     -143.3 ps            -75.3 ps
setup TNS at SS                 -23.94 ns            -19.42 ns
hold at FF                      -131.4 ps            -50.0 ps
hold TNS at FF                  -28.91 ns            -9.70 ns
==============================  ===================  ===================

E3's first column differs a little from P37's own global route (setup
-151.9 ps, hold -104.6 ps), since its database was read back from DEF,
which does not carry all that the flow's database holds, so only its two
columns compare.

The tile's final stage now cuts the strap bands out of its abstract's
obstructions, and the pins still block them. Its scratch run gave the
same final report as T11.

P38 is the top rebuilt with that abstract (commit c219010, in a trial
build folder). Its figures are given in the next table beside P37's, on
placement parasitics up to the tree, on the global routes' parasitics at
global route and on extracted parasitics at the final stage.

==============================  ======================  ======================
Figure                          P37                     P38
==============================  ======================  ======================
placed setup at SS              -25.4 ps                -24.3 ps
tree setup at SS, hold at FF    -48.6, +4.5 ps          -52.2, -7.9 ps
hold buffers of the tree stage  6,827                   7,389
global route overflow           7,010                   2,486
global route wire length        1,061,246 um            1,006,100 um
global route setup at SS        -151.9 ps               -115.6 ps
global route hold at FF         -104.6 ps               -38.9 ps
detailed route violations       15,320                  14,909
  in the strip                  13,172                  13,444
  in channels and corridors     1,780                   1,287
  over the tiles                319                     146
final setup at SS (TNS)         -90.5 ps (-11.80 ns)    -160.1 ps (-9.63 ns)
final hold at FF (TNS)          -100.8 ps (-35.42 ns)   -48.7 ps (-24.67 ns)
==============================  ======================  ======================

The trimmed abstract cut the overflow to a third, the violations over the
tiles to less than half and the hold miss at FF by half, but the strip's
violations stayed, and the detailed route took 1 h 29 min at 10 threads.
The worst setup at SS moved to the correlation outputs
(``corr_data[167]`` at -160.1 ps, five outputs beyond -107 ps), where
P37's worst was chain 0's accumulate at -90.5 ps. On ``corr_data[167]``
one BUFx3 beside corridor 2's return register drives the wire to the
port's buffer at the east edge, and the wire grew from 45.2 to 56.8 fF.
Its slew rose from 252 to 295 ps, and the port buffer's delay from 295 to
460 ps (the final databases timed at SS in a scratch session)::

  P37  1   45.2  252.3   50.3  916.5 ^ place5865/Y (BUFx3_ASAP7_75t_R)
       1   10.3   87.9  295.4 1211.9 ^ output12346/Y (BUFx2_ASAP7_75t_R)
  P38  1   56.8  294.9   45.3  925.1 ^ place5865/Y (BUFx3_ASAP7_75t_R)
       1   10.2   91.5  459.9 1385.1 ^ output12287/Y (BUFx2_ASAP7_75t_R)

No repair follows the route to buffer such a wire again. Where the wire
runs in P38 was not traced, and no sign-off run was made on P38.

P16 tried wider row channels on a trial build (8.64 um instead of 4.32,
the limit being 10 um) to see whether the row channels cause the overflow.
It placed at -84.6 ps (TNS -8,882 ps) against P12's -99.9 ps, and the
first pass of global routing on the placed database (no tree, no rounds)
gave nearly the same overflow, so the row channels are not the cause::

  P12 placed:  M2 64,823  M3 163,792  M5 22,852  total 285,004
  P16 placed:  M2 49,483  M3 167,051  M5 16,340  total 264,409

The other global router of the tool (``global_route -use_cugr``) on P12's
placed database finished in 42 s with overflow too, its bottleneck near the south
west corner::

  Nets with overflow: 9968.
  Total wire overflow:   63182
  Bottleneck:            (3, 9, 1)

The project's own clock and scan checks were run on P13's database
(``make checks-clock-tree CHECK_STAGE=cts CHECK_PARASITICS=estimate``,
``make checks-scan-shift CHECK_STAGE=cts``), with parasitics estimated
from placement. Their figures at SS are given in the next table.

==================================  ===============  ===============
Figure                              SS (ps)          FF (ps)
==================================  ===============  ===============
top registers on clk, insertion     672.0 to 1,057   380.8 to 648.9
top registers on clk, skew          287.9            216.2
tile clock pins, insertion          476.0 to 755.9   264.1 to 474.5
SRAM clock pins, insertion          700.4 to 929.5   421.4 to 593.2
skew across the levels              397.8            298.3
tile registers alone, skew          41.8             35.1
==================================  ===============  ===============

The clock check states no bound on skew and passes on figures alone. The
top's tree is far from the tile's 41.8 ps: the gated branches and the
delay buffers of the balancing spread its registers over 385 ps of
arrival, OCV included.

E4 looked for the cause of P38's remaining overflow: 2,486, of which
2,151 on M7 and 279 on M5, all over tiles 2 to 7 and most of it in a band
across each tile's middle height. 1,470 of the overflowing gcells report
a vertical capacity of 0 at every x, not only under the top's M7 straps.
The global router handles a master of class BLOCK on its own. Where the
block's highest obstructed layer (M6) lies just under the top routing
layer (M7), it copies every M6 obstruction onto M7, and every layer also
gets the overlap of the obstructions above and below it, so M5 takes the
places where the tile's M4 and M6 wires overlap (1,423 a tile). Each
shape is then widened by the layer's largest spacing (0.072 um). The
tile's M6 obstructions are its own M6 signal wires, 142 rectangles at
tile y 30 to 41 um and 45 to 50 um, which is the band. A horizontal M6
wire copied onto vertical M7 closes every M7 track across it::

  u_tile7, gcell (278.73, 258.21)  capacity:0 usage:1
  tile M6 rectangle (97.619 39.921 101.941 40.864), at top (277.763 258.081)

Every one of P38's 1,843 zero-capacity gcells lies over such an M6
rectangle. The trials in the next table ran the flow's global route
stage on copies of P38's tree at 2 threads, each in 3 to 4 minutes, with
timing on the global routes' parasitics.

============================================  =====  ====  ===  =====  =====  ==========  ===================  ==================
Trial                                         M4     M5    M6   M7     Total  Wire (um)   Setup SS WNS / TNS   Hold FF WNS / TNS
============================================  =====  ====  ===  =====  =====  ==========  ===================  ==================
P38 as built                                  31     279   25   2,151  2,486  1,006,100   -115.6 / -22.43 ns   -38.9 / -17.00 ns
top layer M8, M8 without capacity             2      20    6    71     99     977,462     -65.2 / -17.23 ns    -44.1 / -2.06 ns
tile read as a standard cell                  0      0     0    0      0      949,250     -64.4 / -14.77 ns    -25.4 / -0.51 ns
the same, M5 to M7 derated by 0.25            0      0     0    0      0      955,980     -58.4 / -14.72 ns    -27.7 / -0.52 ns
============================================  =====  ====  ===  =====  =====  ==========  ===================  ==================

The top's global route now marks the tile's master as a core cell for the
router's own calls and restores it to a block afterwards, so that each
obstruction of the abstract closes its own layer only. The stage's
database and the detailed router still see the block with all 12,148 of
its obstruction boxes. The readout nets' guides shrank from 72,651 to
58,745 um, mostly in detours over the tiles on M6 (5,345 to 1,424 um).
With no overflow left, the repairs on the global routes (setup, hold and
electrical) run again in the top's flow. No detailed route was run on
these trials.

P39 carried P39c's placement (``runs/top_placement.rst``) through the
former tree stage, the global route with its repairs and the detailed
route, at 8 threads in a trial build folder, on the tile of T12's first
route (hold +2.9 ps at FF), so it cannot stand with the final tile. Its
tree stage added 6,140 hold buffers and read -43.7 ps at SS and +4.8 ps at
FF. The global route ended with no overflow, and after its repairs (384
more hold buffers) read setup -16.6 ps at SS (TNS -19.1 ps) and hold
-1.0 ps at FF. Its detailed route ran without a cap and was stopped at
80% of its first iteration, 7,446 violations after 53 min, to give its
cores to P40.

P40 is the top of commit f862809 (the designed tree) on T12's final tile,
built with ``make promontory-route`` in a trial build folder whose tile is
the main one: synthesis 1 min 19 s, floorplan 25 s and placement 7 min 1 s
at 7 threads, tree 7 min 12 s, global route with repairs 9 min 16 s, and
the detailed route at 14 threads. The stages' figures are given in the
next table beside P38's and P39's.

==============================  ==============  ==============  ==============
Figure                          P38             P39             P40
==============================  ==============  ==============  ==============
placed setup at SS (TNS)        -24.3 ps        -34.8 ps        -32.8 ps
                                (-70.6 ps)      (-394.8 ps)     (-113.1 ps)
tree: hold buffers              7,389           6,140           1,798
tree: setup SS / hold FF        -52.2 / -7.9    -43.7 / +4.8    -7.1 / +4.9
tree: registers at SS (ps)      -               -               532.0 to 565.2
cells after the tree            -               86,939          82,781
global route overflow           2,486           0               0
global route setup SS (TNS)     -115.6 ps       -16.6 ps        -1.6 ps
                                (-22.43 ns)     (-19.1 ps)      (-3.1 ps)
global route hold at FF         -38.9 ps        -1.0 ps         +4.8 ps
wire length                     1,006,100 um    947,568 um      927,201 um
==============================  ==============  ==============  ==============

P40's tree hung the tiles at 291.4 to 304.9 ps (the tile's view gives
251.8 ps of latency) and aimed the registers at 549.5 ps, which its five
branches reached at 532.0 to 565.2 ps with 872 delay buffers in four
rounds. The SRAMs were hung at 442.8 to 462.3 ps against 449.5 ps.

P40's detailed route ran at 14 threads with no iteration cap and ended
with no violation after 39 iterations, in 1 h 52 min 37 s (pin access
1 min 39 s, the first iteration 36 min, the second 45 min beside a CI run
of 4 threads, every later one under 3 min)::

  14945 1325 551 52 12 11 11 10 6 6 6 6 4 4 5 4 4 4 2 2 2 2 2 2 2 2 2 2 2 2 1 1 1 1 1 1 1 1 0
  [INFO DRT-0198] Complete detail routing.

From placement to the routed database P40 took 2 h 16 min (placement
7 min, tree 7 min, global route 9 min, detailed route 1 h 53 min), where
P38's single capped iteration alone took 1 h 29 min and left 14,909.

P40's final stage (``make promontory-final THREADS=14``, 1 min 48 s)
filled the top and extracted its parasitics. Its timing on them reads
setup -28.5 ps at SS (TNS -71.5 ps, all at the correlation outputs, worst
``corr_data[549]``) and hold -8.9 ps at FF (TNS -141.2 ps, at the sample
corridors' registers, worst ``g_corridor[5]``'s ``sample_register[52]``),
with hold +16.4 ps at SS, 83,536 cells and 12,139 flops, of which 95.3%
RVT and 4.6% LVT cells. P37 read -90.5 ps and -100.8 ps, and P38
-160.1 ps and -48.7 ps. No repair follows the route. ``make promontory``
then wrote its three timing views and its GDS (237 cells, the SRAMs left
as black boxes). No whole sign-off run was made on P40, but three partial
runs of the command (``--only``) read its layout, and
``runs/top_repair.rst`` records them. The final stage's worst paths are::

  corr_data[549] (output)               987.51 1016.05  -28.54 (VIOLATED)
  g_corridor[5].g_sample_stage.sample_register[52]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  335.83  326.92   -8.91 (VIOLATED)
