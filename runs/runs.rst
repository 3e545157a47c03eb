.. ===========================================================================
.. runs.rst : table of implementation runs
.. ===========================================================================

=======================
Promontory-CE run table
=======================

1. Runs
=======

Every run below was made on 2026-12-20 (P31 to P40 and T11 to T12 on
2026-12-21, P40's sign-off, P41, P42, T12L, T13, T13L, P43 and P45 on
2026-12-22, P45L, P46, P46L, P47, P47L, T14 and P48 to its global route on
2026-12-23, P48's detailed route, repair, ECO, finish and sign-off on 2026-12-24) from the committed flow of
its time, with the thread count given. Timing is at
SS (0.63 V, 100 C) with 5% OCV and 27 ps setup uncertainty, hold at FF
with 8 ps. Utilization follows
the plan's definition (cells with taps over core, filler and decap out).
Figures before the clock tree use ideal clocks. A dash marks a figure that
the run did not produce. The runs are listed in the next table.

====  ==================  ==============  ==========  ============  ==========  ========  ======  ======  =========  =======================
Run   Level               Stage reached   WNS (ps)    TNS (ps)      Hold (ps)   Overflow  DRC     Cells   Util. (%)  Record
====  ==================  ==============  ==========  ============  ==========  ========  ======  ======  =========  =======================
T1    correlator_tile     placement       -199.7      -58,822       +5.0        -         -       34,342  47.48      tile_placement
T2    correlator_tile     placement       -5.0        -236          +4.9        -         -       34,398  47.58      tile_placement
T3    correlator_tile     clock tree      -1.0        -1.2          +9.2        -         -       39,760  52.63      tile_clock_tree
T4    correlator_tile     clock tree      +25.1       0             +9.7        -         -       39,759  57.11      tile_clock_tree
T5    correlator_tile     global route    -0.4        -0.8          +9.5        0         -       40,217  57.42      tile_route
T6    correlator_tile     final           +27.0       0             +5.9        0         0       40,217  57.42      tile_route
T7    correlator_tile     sign-off        +27.0       0             +3.6        0         0       40,217  57.42      tile_signoff
T8    correlator_tile     sign-off        +27.0       0             +3.6        0         0       40,217  57.42      tile_signoff
P1    promontory          placement       -648.4      -403,488      -36.7       -         -       74,577  53.45      top_placement
P2    promontory          placement       -486.9      -671,410      -37.0       -         -       72,555  53.59      top_placement
P3    promontory          placement       -160.8      -138,446      -37.7       -         -       70,244  -          top_placement
P4    promontory          placement       -161.6      -133,877      -20.4       -         -       70,610  -          top_placement
P5    promontory          clock tree      -113.4      -73,730       -194.5      -         -       -       -          top_clock_tree
T9    correlator_tile     sign-off        +27.0       0             +3.6        0         0       40,217  57.42      tile_signoff
T10   correlator_tile     sign-off        +27.0       0             +3.6        0         0       40,217  57.42      tile_signoff
P6    promontory          placement       -202.5      -132,455      -320.0      -         -       70,654  -          top_placement
P7    promontory          placement       -190.6      -123,258      -36.9       -         -       70,629  -          top_placement
P8    promontory          placement       -186.8      -184,430      -37.6       -         -       73,858  -          top_placement
P9    promontory          clock tree      -376.3      -361,032      -219.0      -         -       -       -          top_clock_tree
P10   promontory          clock tree      -535.4      -389,916      -235.8      -         -       -       -          top_clock_tree
P11   promontory          clock tree      -368.2      -400,241      -173.3      -         -       -       -          top_clock_tree
P12   promontory          placement       -99.9       -9,793        -20.3       -         -       75,551  -          top_placement
P13   promontory          clock tree      -122.9      -10,009       -7.7        -         -       85,517  -          top_route
P14   promontory          global route    -           -             -           123,699   -       -       -          top_route
P16   promontory          placement       -84.6       -8,882        -19.9       -         -       -       -          top_route
P17   promontory          placement       -99.9       -9,793        -20.3       24,623    -       75,551  -          top_route
P18   promontory          global route    -           -             -107.0      7,462     -       -       -          top_route
P19   promontory          global route    -           -             -           165       -       -       -          top_route
P20   promontory          global route    -           -             -           655       -       -       -          top_route
P21   promontory          global route    -           -             -           210       -       -       -          top_route
P22   promontory          placement       -53.7       -1,815        -20.0       -         -       76,366  -          top_placement
P23   promontory          placement       -35.9       -537          -20.6       -         -       77,267  -          top_placement
P24   promontory          clock tree      -76.8       -77           +2.4        -         -       86,610  -          top_placement
P25   promontory          global route    -           -             -           334       -       -       -          top_route
P26   promontory          global route    -947.2      -474,717      -460.1      334       -       86,628  -          top_route
P27   promontory          clock tree      -94.7       -4,782        -0.4        -         -       86,935  -          top_placement
P28   promontory          detailed route  -           -             -           -         21,865  -       -          top_route
P29   promontory          clock tree      -45.9       -61           +3.9        -         -       86,487  -          top_placement
P30   promontory          clock tree      -56.9       -2,752        +4.3        -         -       85,631  -          top_placement
P31   promontory          global route    -232.5      -73,327       -145.1      8,554     -       86,507  -          top_route
P31   promontory          detailed route  -           -             -           -         16,410  -       -          top_route
P32   promontory          sign-off        -192.7      -51,760       -158.8      -         592     86,491  55.13      top_route
P34   promontory          placement       -25.1       -75           -20.1       -         -       77,123  -          top_route
P34   promontory          clock tree      -122.3      -6,274        +2.1        -         -       84,780  -          top_route
P34   promontory          global route    -132.3      -25,336       -84.6       7,425     -       84,800  -          top_route
P35   promontory          placement       -25.4       -77           -20.1       -         -       77,119  -          top_route
P36   promontory          clock tree      -48.6       -68           +4.5        -         -       87,654  -          top_route
P36   promontory          global route    -151.9      -25,723       -104.6      7,010     -       87,678  -          top_route
P36   promontory          detailed route  -           -             -           -         -       -       -          top_route
T11   correlator_tile     sign-off        +27.0       0             +3.6        0         0       40,217  57.42      tile_signoff
P37   promontory          placement       -25.4       -77           -20.1       -         -       77,119  -          top_route
P37   promontory          clock tree      -48.6       -68           +4.5        -         -       87,654  -          top_route
P37   promontory          global route    -151.9      -25,723       -104.6      7,010     -       87,678  -          top_route
P37   promontory          detailed route  -           -             -           -         15,320  -       -          top_route
P37   promontory          final           -90.5       -11,803       -100.8      -         -       87,678  -          top_route
P37   promontory          sign-off        -90.5       -11,240       -100.8      -         437     87,662  53.11      top_route
P38   promontory          placement       -24.3       -71           -20.2       -         -       77,100  -          top_route
P38   promontory          clock tree      -52.2       -54           -7.9        -         -       88,085  -          top_route
P38   promontory          global route    -115.6      -22,425       -38.9       2,486     -       88,107  -          top_route
P38   promontory          detailed route  -           -             -           -         14,909  -       -          top_route
P38   promontory          final           -160.1      -9,632        -48.7       -         -       88,107  -          top_route
T12   correlator_tile     placement       -3.2        -30           +5.0        -         -       31,619  51.47      tile_signoff
T12   correlator_tile     clock tree      0.0         0             +9.8        -         -       36,400  56.65      tile_signoff
T12   correlator_tile     global route    0.0         0             +17.1       0         -       40,265  59.49      tile_signoff
T12   correlator_tile     final           +23.7       0             +10.6       0         0       40,265  59.49      tile_signoff
T12   correlator_tile     sign-off        +22.0       0             +11.2       0         0       40,265  59.49      tile_signoff
P39a  promontory          placement       -182.1      -4,637        -           -         -       79,033  -          top_placement
P39b  promontory          placement       -557.3      -98,984       -           -         -       -       -          top_placement
P39c  promontory          placement       -34.8       -395          -6.9        -         -       77,229  -          top_placement
P39   promontory          clock tree      -43.7       -200          +4.8        -         -       86,939  -          top_route
P39   promontory          global route    -16.6       -19           -1.0        0         -       87,499  -          top_route
P40   promontory          placement       -32.8       -113          -6.8        -         -       77,207  -          top_route
P40   promontory          clock tree      -7.1        -8            +4.9        -         -       82,781  -          top_route
P40   promontory          global route    -1.6        -3            +4.8        0         -       83,536  -          top_route
P40   promontory          detailed route  -           -             -           -         0       83,536  -          top_route
P40   promontory          final           -28.5       -72           -8.9        -         -       83,536  -          top_route
P40   promontory          sign-off        -25.7       -61           -5.6        -         0       83,536  -          top_repair
P41a  promontory          repair          +0.8        0             +5.0        -         1,252   83,794  -          top_repair
P41b  promontory          repair          -25.4       -25           +5.0        -         -       83,797  -          top_repair
P41   promontory          repair          +0.8        0             +5.0        -         204     83,798  -          top_repair
T12L  correlator_tile     sign-off        +10.1       0             +11.1       0         0       40,265  59.49      leakage
P42   promontory          repair          -           -             -           -         -       -       -          top_repair
T13   correlator_tile     final           +23.7       0             +10.6       0         0       40,265  59.49      tile_signoff
T13   correlator_tile     sign-off        +22.0       0             +11.2       0         0       40,265  59.49      tile_signoff
T13L  correlator_tile     sign-off        +10.1       0             +11.1       0         0       40,265  59.49      leakage
P43   promontory          placement       -32.8       -113          -6.8        -         -       77,207  -          top_repair
P43   promontory          clock tree      -7.1        -8            +4.9        -         -       82,781  -          top_repair
P43   promontory          global route    -0.1        -0            +6.5        0         -       86,357  -          top_repair
P43   promontory          detailed route  -7.9        -46           +1.5        -         0       86,357  -          top_repair
P43   promontory          repair          +2.2        0             +5.3        -         0       86,386  -          top_repair
P43   promontory          final           +3.8        0             +3.2        -         0       86,386  82.79      top_repair
P43   promontory          sign-off        +1.2        0             +3.2        -         -       86,386  -          top_repair
P44   promontory          global route    -0.1        -0            +13.7       0         -       87,837  -          top_repair
P45   promontory          final           +3.8        0             +3.2        -         0       86,386  82.79      top_repair
P45   promontory          sign-off        +1.2        0             +3.2        -         0       86,386  82.79      top_repair
P45L  promontory          sign-off        +0.7        0             +3.2        -         0       86,386  82.79      leakage
P46   promontory          repair          +1.5        0             +5.3        -         0       86,504  -          top_repair
P46   promontory          eco             +5.1        0             +3.2        -         0       86,504  -          top_repair
P46   promontory          final           +5.1        0             +3.2        -         0       86,504  82.80      top_repair
P46   promontory          sign-off        +4.3        0             +3.2        -         0       86,504  82.80      top_repair
P46L  promontory          sign-off        +4.4        0             +3.2        -         0       86,504  82.80      leakage
P47   promontory          repair          +0.4        0             +5.3        -         0       86,593  -          top_repair
P47   promontory          eco             +6.6        0             +3.9        -         0       86,593  -          top_repair
P47   promontory          final           +6.6        0             +3.9        -         0       86,593  82.83      top_repair
P47   promontory          sign-off        +9.3        0             +3.9        -         0       86,577  82.83      top_repair
P47L  promontory          sign-off        +5.3        0             +3.9        -         0       86,577  82.83      leakage
T14   correlator_tile     final           +23.7       0             +10.6       0         0       40,265  59.49      field_starts
T14   correlator_tile     sign-off        +22.0       0             +11.2       0         0       40,265  59.49      field_starts
T14L  correlator_tile     sign-off        +10.1       0             +11.1       0         0       40,265  59.49      field_starts
P48   promontory          placement       -19.9       -95           -6.6        -         -       77,020  -          field_starts
P48   promontory          clock tree      -0.5        -1            +4.7        -         -       82,806  -          field_starts
P48   promontory          global route    -0.3        -0            +5.8        0         -       85,922  -          field_starts
P48   promontory          detailed route  -26.2       -120          -19.2       -         1       85,922  -          field_starts
P48   promontory          repair          +0.3        0             +5.0        -         -       86,718  -          field_starts
P48   promontory          eco             +5.6        0             -5.3        -         0       86,718  -          field_starts
P48   promontory          final           +5.6        0             -5.3        -         0       86,718  82.82      field_starts
P48   promontory          sign-off        +2.2        0             -5.3        -         0       86,718  82.82      field_starts
P49   promontory          route eco       +5.6        0             +2.0        -         0       86,721  -          field_starts
P49   promontory          final           +5.6        0             +2.0        -         0       86,721  82.82      field_starts
P49   promontory          sign-off        +3.0        0             +2.0        -         0       86,721  82.82      field_starts
P49L  promontory          leakage         +5.7        0             +2.1        -         0       86,721  82.82      field_starts
====  ==================  ==============  ==========  ============  ==========  ========  ======  ======  =========  =======================

Hold before the clock tree is read with ideal clocks and is repaired only
after the tree, so the negative figures of P1 to P4, P6 to P8 and P12 are
not misses. P6 to P11 were trials in a scratch build folder with the
tile's views of its clock-tree database. P9 to P11 stopped before timing
repair, and their figures are those of the built tree.
P5 stopped in hold repair (``RSZ-0060``), and its figures are those of the
log before that repair. T7's and T8's hold figures are sign-off's own, at
FF in ``func``. T8 is the signed-off tile. T9 rebuilt the tile from commit
e9c9fc6, whose shared flow scripts gained the block hooks, and gave the
same database figures as T6 and T8 and SIGNOFF PASS in a whole run (not
recorded, so ``runs/signoff.csv`` still holds T8). T10 is a whole run on
T9's database with the GDS streamed again without time stamps (3 cores).

P13 and P14 are the flow's own top stages (``make promontory-cts``,
``make promontory-groute``, 8 threads). P14 gives the overflow after five
rounds and was stopped in repair once its cause was found, with no
database. P16 was a trial with 8.64 um row channels, P17 one with the
tile's abstract of its shapes alone; their overflow is the first pass of
global routing on the placed database, without rounds.

P18 and P21 are ``make promontory-groute`` on the rebuilt clock-tree
database (8 threads). P18 routed with five rounds and was stopped in hold
repair after 40 minutes, and its hold figure is the repair's start. P21
routed with 30 rounds and was stopped in its first repair after 32
minutes. Neither wrote a database. P19 and P20 were global routes of 30
rounds on the same database in a scratch session (2 threads), with M5 to
M7 derated by 0.10 (P19) and by 0.25 like the lower layers (P20). P22 to
P25 were made in a trial build folder from the RTL of commit 1dc7f85
(placement and tree 4 threads, global route 8 threads). P26 is the
same global route without the repairs that followed it (commit a504126),
and its timing is read on the global routes' parasitics. P27 was a trial
of another RTL for the result stream, built in a trial build folder to
its tree at 3 threads, and the change was not taken. P28 is the detailed
route of P26 at 12 threads, stopped in its second iteration by the
session's end; its DRC figure is the router's count after the first. P29
and P30 are trees with the gate balancing step, in trial build folders at
6 threads, on P23's placement and on P27's RTL.
P31 is ``make promontory-route THREADS=14`` on P29's tree (commit
eeefb57), in a trial build folder: its global route with five rounds and
the tiles' M2 to M4 obstructed, read on the global routes' parasitics, and
its detailed route of one iteration, whose DRC figure is the router's
count. P32 is the whole sign-off run on P31's layout after its final stage
(commit 10de50f, ``-j 12``): its DRC figure is the deck's count in the 274
windows it ran, and its cells and utilization are the project's checks on
the routed database. P33 is a second whole run on the same layout, stopped in
its drc so that CI could run before the session's end; its slack, slew,
clock and LVS figures equal P32's, and its ir and power count the tiles'
own power.
P34 is ``make promontory-route THREADS=14`` with the strip's band (commit
53c7653) in a trial build folder; its detailed route was stopped at half
of its first iteration (6,002 violations by the router's count), because
its tree clocked tile 0 from ``hclk``. P35 is the placement of commit
fd7c879's floorplan and grid, made at one thread beside P34's route, and
P36 its tree, global route and detailed route at 14 threads, with the
clock legs held to ``clk``; the detailed route was stopped by the
session's end within its first iteration (8,343 violations at 80%).
T11 rebuilt the tile on a new machine from commit f29bf01 (8 threads) and
ran the whole sign-off command on it (3 cores); its figures are T9's. P37
rebuilt the top from the same commit on T11's tile (placement, tree and
global route 12 threads, detailed route 14, final stage 7), and its
placement, tree and global route equal P35's and P36's. Its final figures
are read on the extracted parasitics of the final stage.
P37's sign-off row is the whole run of the sign-off command on its
layout (4 cores), with the DRC figure of the deck and the cells and
utilization of the project's checks. P38 is the top of commit c219010,
whose tile abstract leaves the supply straps out of its obstructions,
built in a trial build folder from T11's tile with the new final stage
(placement 1 thread, tree and global route 8, detailed route and final
stage 10).

T12 is the tile at the 48-tap window (commits f4bda52 and 459bb75, 8
threads to its first route, 6 from the global route on), and its sign-off
row is a whole run of the command with ``--record`` (3 cores). P39a to
P39c are placements of the top at that window on the tile of T12's first
route, in a trial build folder at 8 threads, and P39 carried P39c through
the former tree stage and the global route; its detailed route was
stopped within its first iteration. P40 is the top of commit f862809 on
T12's final tile (7 threads to the global route, 14 for the detailed
route). P39 and P40 read the global route's figures after its repairs.

P40's sign-off row joins three partial runs of the command on its layout
(``--only``, 4 cores each), so it is no sign-off; its TNS is the sum of
its setup misses in ``func`` at SS. P41a, P41b and P41 are
``make promontory-repair`` on P40's routed database in a trial build
folder (P41a at 8 threads, the others at 12), with the repair's figures
ahead of its detailed route. P41a's route ran in its functional round and
was stopped in its second iteration (its DRC figure is the router's count
after the first), P41b tried a setup margin and was stopped before its
route, and P41's route for both rounds had reached 204 violations after
two iterations when it restarted (``runs/top_repair.rst``). T12L is the
tile's leakage recovery on T12's final database (4 threads, a trial build
folder, then rebuilt at 3 threads in the main one), with its own sign-off
configuration in a whole run with ``--record``. P42 is ``make
promontory-repair`` with the route of every signal net from its guides
(commit 6aa4a46) on P40's routed database; the session's machine was
replaced during the second iteration of its detailed route, and no figure
of it was kept.

T13 and T13L rebuilt the tile and its leakage recovery on a new machine
from commit 46bcacd (8 threads to the tree, 6 from the global route on,
and 3 for the recovery), with whole sign-off runs with ``--record`` (3
cores each, 13 min each); their figures and ``runs/signoff.csv`` rows
equal T12's and T12L's. P43 is the top of commit 46bcacd on T13's tile,
with guard bands in its global route stage (``runs/top_repair.rst``), in
the main build folder at 7 threads to the global route and 14 for the
detailed route. Its placement and tree equal P40's. Its global route
figures are read on the stage's constraints, which time the correlation
outputs 30 ps tighter, and its cell count includes the shift session's
5 hold buffers. Its detailed route row gives the repair stage's reading
of the extracted route, its repair row the functional round's figures and
the router's count after the route of every signal net (1 h 40 min at 14
threads), and its final row the final stage's timing on its own
extraction (``make promontory THREADS=14``, 1 h 52 min from the routed
database to the views, GDS and picture). Its sign-off row is read from
the timing reports of a whole run of the command that had not ended at the
session's close, so it is no sign-off.
P44 is the global route stage alone with wires split at 100 um, on P43's
tree in a trial build folder at one thread beside P43's repair; it was
not carried further.
P45 is P43's repaired database with the electrical ECO stage of commit
c0ff6f3 (one driver swapped to SLVT), built by ``make promontory
THREADS=8`` in the main build folder after the global route stage of
that commit had rebuilt P43's global route byte for byte. Its sign-off row
is a whole run of the command with ``--record`` (11 cores, 27 min), which
gave SIGNOFF OPEN with only the ``ir`` check's ``tool:`` row open.
P45L is the top's leakage recovery on P45 and the tile's recovery
(``make promontory-leakage THREADS=4``), with a whole sign-off run with
``--record`` (12 cores, 27 min), SIGNOFF OPEN with only ``ir`` open.
P46 is P45's routed database (the route stage of P43) with the repair of
commit 7943544, which trims the tiles' clock legs and repeats long wires
into macro pins, and the ECO stage of commit e51c05c, which mends setup by
flavour swaps (``make promontory THREADS=12``, 2 h 10 min and then 7 min,
in the main build folder). Its repair row gives the functional round's
figures on Steiner estimates for changed nets, its eco row the ECO
stage's figures on the repair's extraction after the route of every
signal net (0 violations after 39 iterations, 1 h 52 min), which read
-32.3 ps at SS before the swaps. Its sign-off row is a whole run with
``--record`` (7 cores, 44 min), SIGNOFF OPEN with only ``ir`` open.
P46L is the top's leakage recovery on P46 (``make promontory-leakage
THREADS=4``, 28 min) with a whole sign-off run with ``--record`` (12
cores, 28 min), SIGNOFF OPEN with only ``ir`` open.

P47 is P46's routed database (P43's route) with the repair of commit
ee24c96, which puts BUFx12 repeaters on long wires into the tiles with the
first beside the pin and a buffer beside each long input port, and the
ECO stage of commit 00adf87, which also keeps 40 ps of setup at SS at the
tile input pins (``make promontory-repair THREADS=12``, 2 h 3 min, then
``make promontory THREADS=12``, 6 min, in the main build folder). Its
repair row gives the functional round's figures on Steiner estimates, its
eco row the ECO stage's on the repair's extraction after the route of
every signal net (0 violations after 39 iterations, 1 h 53 min), which
read -57.4 ps at SS before the swaps. Its sign-off row is a whole run with
``--record`` (7 cores, 46 min), SIGNOFF OPEN with only ``ir`` open.
P47L is the top's leakage recovery on P47 of commit cf271d5 (``make
promontory-leakage THREADS=8``) with a whole sign-off run with
``--record`` (10 cores, 29 min), SIGNOFF OPEN with only ``ir`` open.

T14 and T14L rebuilt the tile and its leakage recovery from an empty
build folder on a new machine from commit 0fb8909 (8 threads to the tree,
6 from the global route on, 3 for the recovery; 2 h 27 min in all beside
other work), with whole sign-off runs with ``--record`` (3 cores each),
SIGNOFF PASS on both; their figures equal T13's and T13L's. P48 is the
top of the RTL of commit 0fb8909 on T14's tile, with the floorplan and
scan target of commit f668079, built in the main build folder at 10
threads to its global route (floorplan 1 min, placement 13 min, tree 14
min, global route with its repairs 61 min and the shift session 2 min)
and 14 for the detailed route (``runs/field_starts.rst``). Its global
route row is read after the repairs of both modes, and its cell count
includes the shift session's 9 hold buffers. Its detailed route was run
again from the global route on 2026-12-24 (``make promontory-route
THREADS=14``, commit 16a71da, 3 h 51 min) and ended at its
last iteration, the 60th, with one violation. Its row gives the repair stage's reading of the
routed database on its extracted parasitics. The repair row is the
functional round alone (``make build/promontory/repair/func/promontory.odb
THREADS=14``, commit 0568877, 7 min), on the extracted parasitics with
Steiner estimates for the 1,462 changed nets, whose hold figure includes
the 20 ps margin at the tile pins. The round ran first at commit 29322ec
without that margin (467 cells added, 827 nets changed, the same
figures). The shift round ran on 2026-12-24 at commit 38d6e4e (``make
promontory-repair THREADS=14``, 223 min, of which 217 min the route of
every signal net, 0 violations after 40 iterations), then ``make
promontory THREADS=14`` (ECO 6 min, finish, views, GDS and picture, 17
min in all). Its eco row is the ECO stage's reading on the shift round's
extraction, its final row the final stage's, and its sign-off row a whole
run of the command with ``--record`` (6 cores beside other work), which
fails hold at FF by 5.3 ps at one scan input, slew at two output buffers'
inputs and the crossings check at a chain that ends on a synchroniser's
first stage (``runs/field_starts.rst``, section 4). Its leakage recovery
P48L (``make promontory-leakage THREADS=4``, 67 min beside the sign-off
run) swapped 1,065 cells (1,046 LVT to RVT, 9 SLVT to RVT, 10 SLVT to
LVT) and took TT leakage from 1.05233 to 1.05076 mW; on its own reading
setup is +5.7 ps at SS and hold -2.0 ps at FF in ``func``. Its sign-off
run had not ended within the session.

P49 is P48's ECO database after the route ECO stage of commit 9609c94
(``make promontory-route_eco THREADS=14`` on 2026-12-24, 162 min, of which
155 min the router's two iterations on the 9 changed nets), which adds a
hold buffer at the scan input that missed, a repeater on each of the two
long wires over the slew limit and swaps the last two flops of chain 84
(``runs/field_starts.rst``, section 4). Its route eco row is the stage's
reading on its own extraction, and its final row the final stage's
(``make promontory THREADS=14``, 10 min with views, GDS and picture).
Its sign-off row is a whole run of the command with ``--record`` (8
cores, beside the leakage recovery and the own checks), SIGNOFF OPEN with only
``ir`` open; its DRC figure is the deck's, on 266 windows.
P49L is its leakage recovery (``make promontory-leakage THREADS=4``, 69
min beside the sign-off run): 1,064 swaps (1,045 LVT to RVT, 9 SLVT to
RVT, 10 SLVT to LVT), TT leakage from 1.05233 to 1.05076 mW, and its row
is the stage's own reading. Its sign-off run was not made within the
session.

The layout pictures are made by ``make BLOCK-image`` (``flow/image.tcl``)
and reduced for this folder with ImageMagick (``convert -resize 600x
-colors 64``).
