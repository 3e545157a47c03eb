.. ===========================================================================
.. integration.rst : placing and using the engine in a chip
.. ===========================================================================

===============================
Promontory-CE integration notes
===============================

1. Design
=========

Promontory-CE is the Golay channel-estimation and beam-training engine of a
60 GHz 802.11ay receiver. It takes the sample streams of eight receive
chains on its west edge and returns each chain's Ga128 correlation and a
ranked list of transmit sectors on its east edge. It is programmed and read
over AHB-Lite on its north edge, and its scan ports are on its south edge.
The engine is delivered as one hard macro, the top level ``promontory``,
which holds eight instances of the hard partition ``correlator_tile`` and
eight ``fakeram_256x128`` SRAMs. The process is ASAP7. The compute clock
``clk`` runs at 888 ps (1.125 GHz) and the fabric clock ``hclk`` at
2,500 ps (400 MHz).

Every figure below names the run that made it, as listed in the
Promontory-CE run table. The tile is signed off at the 48-tap window (T12,
rebuilt with the same figures as T13), and so is its leakage recovery (T12L
and T13L). The top is not signed off. Its figures come from P46 and P47, as each
table marks; P47 is the top that ships, and it passes every check of the sign-off command in a whole run but the static
drop check, whose miss is listed as a fault of that check (section 9.2).
Section 11 lists every figure that misses its limit. Timing is at SS (0.63 V, 100 C) unless
a corner is named, and power and drop are at TT (0.70 V).

2. Outline and pins
===================

2.1 Tile outline
----------------

The tile's outline is given in the next table. The tile is placed at R0
only, since samples enter on its west edge and correlation leaves on its
east edge.

========================  ====================================================  =====
Item                      Value                                                 Run
========================  ====================================================  =====
die                       160.920 x 64.800 um, 2.48:1                           T12
core                      158.760 x 62.640 um, inset 1.08 um on every side      T12
core area                 9,944.7 um2                                           T12
cells and flops           40,265 and 7,555                                      T12
utilization               59.49%, against the specification's 58%               T12
========================  ====================================================  =====

2.2 Tile pins
-------------

The tile's pins are listed by edge in the next table. Positions are pin
centres in the tile's own coordinates. The pin placer puts each pin near
the cells that it serves, and bus bits are therefore not in index order.
The abstract gives the position of every pin.

======  ========================================  ====  =====  ==========================================
Edge    Ports                                     Pins  Layer  Position (um)
======  ========================================  ====  =====  ==========================================
west    ``sample_data[63:0]``, ``sample_valid``,  66    M4     y 2.0 to 53.8
        ``sample_first``
east    ``corr_data[79:0]``, ``corr_valid``       81    M4     y 1.5 to 63.4
north   ``response_select[3:0]``,                 142   M5     x 98.3 to 149.1
        ``response_data[135:0]``,
        ``response_done``, ``response_start``
north   ``clk``, ``rst_n``                        2     M5     ``clk`` at x 140.6, ``rst_n`` at x 102.5
north   ``scan_en``, ``test_mode``,               20    M5     ``scan_out`` x 1.3 to 2.0, ``scan_en``
        ``scan_in[8:0]``, ``scan_out[8:0]``                    x 140.7, ``test_mode`` and ``scan_in``
                                                               x 159.3 to 160.1
south   none                                      0     none
======  ========================================  ====  =====  ==========================================

The 311 signal pins are those of T12's abstract. The supply pins are given
in section 3.1.

2.3 Top outline
---------------

The top's outline is given in the next table. Utilization is counted as
the Promontory-CE floorplan defines it, from the cells of every level and
the SRAM area over the top's core.

========================  ====================================================  =====
Item                      Value                                                 Run
========================  ====================================================  =====
die                       339.336 x 380.430 um, 0.89:1                          P46
core                      338.796 x 379.890 um, inset 0.27 um on every side     P46
core area                 128,705.2 um2                                         P46
cells and flops           86,488 standard cells and 16 macros, 12,139 flops     P46
                          of the top's own
utilization               54.75%, against the specification's 53%               P46
channels between tiles    8.856 um between the columns, 4.320 um between the    P46
                          rows, against the specification's 10 um
========================  ====================================================  =====

2.4 Macros in the top
---------------------

The tiles stand in two columns of four rows, chain 2r in the west column
and chain 2r+1 in the east column of row r. Each row has a corridor of
4.32 um on its north side. The SRAMs stand in a strip along the north edge
on a band of logic rows 15.12 um high (y 280.80 to 295.92 um). The lower-left
corners and orientations are given in the next table.

======  ===========================================  ===================  ======
Chain   Instance                                     Lower left (um)      Orient
======  ===========================================  ===================  ======
0       ``u_tile0``                                  4.320, 4.320         R0
1       ``u_tile1``                                  174.096, 4.320       R0
2       ``u_tile2``                                  4.320, 73.440        R0
3       ``u_tile3``                                  174.096, 73.440      R0
4       ``u_tile4``                                  4.320, 142.560       R0
5       ``u_tile5``                                  174.096, 142.560     R0
6       ``u_tile6``                                  4.320, 211.680       R0
7       ``u_tile7``                                  174.096, 211.680     R0
0       ``g_chain[0].u_chain_unit.u_sram.u_ram``     4.320, 295.920       MY
2       ``g_chain[2].u_chain_unit.u_sram.u_ram``     42.930, 295.920      MY
4       ``g_chain[4].u_chain_unit.u_sram.u_ram``     81.540, 295.920      MY
6       ``g_chain[6].u_chain_unit.u_sram.u_ram``     120.150, 295.920     MY
1       ``g_chain[1].u_chain_unit.u_sram.u_ram``     202.500, 295.920     R0
3       ``g_chain[3].u_chain_unit.u_sram.u_ram``     241.110, 295.920     R0
5       ``g_chain[5].u_chain_unit.u_sram.u_ram``     279.720, 295.920     R0
7       ``g_chain[7].u_chain_unit.u_sram.u_ram``     318.330, 295.920     R0
======  ===========================================  ===================  ======

Each SRAM is 16.72 by 84.0 um, with all its signal pins on one vertical
edge on M4. The even chains' SRAMs face east and the odd chains' face west.
The positions are those of P46, whose floorplan is P40's.

2.5 Top pins
------------

The top's pins are listed by edge in the next table, with their extents as
placed in P46. The flow places the top's pins again after global placement
with only their edges fixed, and their positions can move from one build
to the next. The abstract of the delivered build is the reference.

======  ===========================================  =====  =====  ======================================
Edge    Ports                                        Pins   Layer  Extent in P46 (um)
======  ===========================================  =====  =====  ======================================
west    ``sample_data[511:0]``,                      528    M4     y 6.3 to 266.6
        ``sample_valid[7:0]``,
        ``sample_first[7:0]``
east    ``corr_data[639:0]``, ``corr_valid[7:0]``    648    M4     y 5.8 to 274.9
east    ``result_data[63:0]``, ``result_valid``,     66     M4     y 296.0 to 378.0
        ``result_ready``
north   ``clk``, ``rst_n``, ``hclk``, ``hresetn``    118    M5     x 141.6 to 199.6, ``clk`` at 170.1,
        and the AHB-Lite bus                                       ``hclk`` at 175.0
south   ``scan_en``, ``test_mode``,                  172    M5     x 5.5 to 335.0
        ``scan_in[84:0]``, ``scan_out[84:0]``
======  ===========================================  =====  =====  ======================================

The top has 1,532 signal pins. Bits of chain c occupy slice c of each
packed vector, as the Promontory-CE interface, section 3, gives.

2.6 Metal layers
----------------

The use of each layer is given in the next table. M8 and M9 carry power
only.

=====  ==========  ==================================  ==========================================
Layer  Direction   correlator_tile                     promontory
=====  ==========  ==================================  ==========================================
M1     vertical    cell pins, supply rails             cell pins, supply rails
M2     horizontal  signals, supply rails               signals, supply rails, none over a tile
M3     vertical    signals                             signals, none over a tile
M4     horizontal  signals, clock, west and east pins  signals, clock, west and east pins, none
                                                       over a tile
M5     vertical    signals, clock, north pins,         signals, clock, north and south pins,
                   supply straps                       supply straps
M6     horizontal  signals, clock, supply pins         signals, clock, supply straps
M7     vertical    not used                            signals, clock, supply straps
M8     horizontal  not used                            supply mesh
M9     vertical    not used                            supply mesh and supply pins
=====  ==========  ==================================  ==========================================

The tile's abstract holds its own shapes on M1 to M6 rather than whole
blocked layers. A parent can route over a tile on every track that those
shapes leave, and on M7. The top keeps M2 to M4 clear over each tile
from 0.6 um inside its edges. The top's abstract blocks every layer that it
uses over its whole outline, and nothing may be routed over the top.

3. Supply
=========

3.1 Tile supply pins
--------------------

The tile's supply pins are its M6 straps, which run the length of its core.
They are given in the next table in the tile's own coordinates, with k from
0 to 11.

=====  =====  ==========  =====  =========================  ==============
Net    Layer  Width (um)  Count  Lower edge, y (um)         x (um)
=====  =====  ==========  =====  =========================  ==============
VDD    M6     0.288       12     1.833 + 5.4k               1.08 to 159.84
VSS    M6     0.288       12     1.449 + 5.4k               1.08 to 159.84
=====  =====  ==========  =====  =========================  ==============

Inside the tile, M1 and M2 follow-pin rails (0.018 um, 0.54 um pitch) reach
the M6 straps through vertical M5 straps (0.12 um, 5.4 um pitch per pair).
A parent grid must drop both rails onto every M6 strap from vertical M7
straps spread along the whole length of the tile. The tile's own drop
(section 9.2) counts from these pins to its cells, which is the tile's
1.0% share of the specification's 3% per rail.

3.2 Top grid
------------

The top's grid is given in the next table. Each pitch is that of one VDD
and VSS pair, and all sizes are in um.

=====  ==========  =====  =======  =====  ====================  ====================================
Layer  Direction   Width  Spacing  Pitch  Where                 Connects to
=====  ==========  =====  =======  =====  ====================  ====================================
M1     vertical    0.018  -        0.54   every row             M2
M2     horizontal  0.018  -        0.54   every row             M1, M5
M5     vertical    0.120  0.072    5.40   where the top has     M2, M6
                                          rows
M6     horizontal  0.288  0.096    5.40   where the top has     M5, M7
                                          rows
M5     vertical    0.120  0.960    2.16   over each SRAM        the SRAM's M4 rails, M6
M7     vertical    0.544  0.600    10.80  the whole core        M6, each tile's M6 straps, M8
M8     horizontal  1.600  1.600    12.50  the whole core        M7, M9
M9     vertical    1.600  1.600    25.00  the whole core        M8, the chip's supply
=====  ==========  =====  =======  =====  ====================  ====================================

Over a tile only the M7 straps reach down, and their V6 arrays land on the
tile's M6 straps at a cut pitch of 0.078 um. Each tile takes 168 to 180
drops per rail in P46. Over each SRAM the M5 straps cross its horizontal
M4 rails, which are its supply pins, and rise through M6 to M7.

3.3 Supply of the top
---------------------

The top's supply pins are its M9 straps, 13 per rail, 1.6 um wide and
25 um apart within a rail. The lower-left x of the VDD straps is
16.8 + 25k um and that of the VSS straps 13.6 + 25k um, for k from 0 to
12 (P46 abstract). The drop figures of section 9.2 take bumps of each rail
every 50 um on these straps, 56 for VDD and 42 for VSS, each feeding its
strap at four points under a 16 um pad. The chip's bumps or upper grid must
feed the M9 straps at least that densely for those figures to hold.

4. Clocks
=========

4.1 Clocks and modes
--------------------

The clocks are given in the next table. They are asynchronous to each
other. Every crossing between them is a two-stage synchronizer or a word
held until its handshake is acknowledged, bounded inside the block to
888 ps without a hold check. The chip needs no phase relation between
them.

=========  =============  ==============  ===============  ==============================
Clock      Period, func   Period, shift   Uncertainty,     Logic clocked
                                          setup and hold
=========  =============  ==============  ===============  ==============================
``clk``    888 ps         10 ns           27 ps and 8 ps   tiles, SRAMs and all of the top
                                                           except the AHB-Lite bus half
``hclk``   2,500 ps       10 ns           27 ps and 8 ps   bus half of the AHB-Lite slave
=========  =============  ==============  ===============  ==============================

Both clocks must run while their reset is asserted, because every
flip-flop resets synchronously. Every clock gate is an
``ICGx1_ASAP7_75t_R`` whose test enable is ``scan_en``. Timing uses an
on-chip variation of 5% on cells and nets, and 10% on the SRAM's arcs
(section 11.1).

4.2 Insertion delay
-------------------

Port budgets are counted from the mean clock arrival at the level's own
registers, so a parent clock tree must reach the block's clock pin ahead of
its own registers by about the insertion given in the next table. All
figures are in ps.

=================================  ==============  ==============  ==============  =====
Figure                             SS              TT              FF              Run
=================================  ==============  ==============  ==============  =====
tile ``clk``, mean at its flops    274.6           198.1           155.4           T12
tile ``clk``, Liberty view's       201.4 to 251.8  151.8 to 189.5  123.1 to 153.4  T12
clock-tree path
top ``clk``, mean at its           530.6           396.6           319.3           P46
registers
top ``clk``, range at its          441.8 to 567.1  330.0 to 432.7  263.4 to 353.4  P46
registers
top ``hclk``, range at its         120.3 to 152.9  88.6 to 111.2   70.7 to 87.6    P46
registers
=================================  ==============  ==============  ==============  =====

Inside the top, a designed trunk reaches the eight tile clock pins together,
and every register of the top is aimed at their arrival plus the tile's
latency (Promontory-CE floorplan, section 7), and the repair after the
route trims each row of tiles again on the extracted wires (section 7.6).
The P46 figures are read on its extracted routes.

5. Resets
=========

5.1 Compute reset
-----------------

``rst_n`` is asynchronous and active low. It passes a two-stage synchronizer
and two pipeline stages to the tiles, and each chain's field control in the
top is reset from the same stage as its tile. The cycles around a compute
reset are given in the next table (Promontory-CE interface, section 9).

================================================  ==============================================
Event                                             Cycle
================================================  ==============================================
a low ``rst_n`` is taken                          always when it spans two rising edges of
                                                  ``clk``
every compute output holds its reset value        from the 8th rising edge of ``clk`` after
                                                  ``rst_n`` falls
a ``sample_first`` is ignored                     when sampled before the 3rd rising edge of
                                                  ``clk`` after ``rst_n`` rises
a ``sample_first`` is taken by tile and top       when sampled on the 3rd to 7th rising edge
together, or by neither
the first ``sample_first`` that is honoured       when sampled on the 8th rising edge of ``clk``
                                                  after ``rst_n`` rises, or later
an AHB-Lite transfer is answered ERROR            while the bus half sees the compute domain in
                                                  reset, including the first ``hclk`` cycle
                                                  after ``rst_n`` rises
every AHB-Lite transfer is served                 from the 16th ``hclk`` cycle after ``rst_n``
                                                  rises
================================================  ==============================================

The correlator's lags that reach back before the end of a compute reset
are unspecified. After a reset these are the lags of the first 31 groups
taken and lanes 0 to 2 of the 32nd. ``CONTROL.RUN`` resets to 1, and a field
that starts right after the reset is taken with the reset values of the
field registers.

5.2 Fabric reset
----------------

``hresetn`` is active low and must be released synchronously to ``hclk``,
as AHB-Lite requires. It is timed like the bus inputs and used directly by
the bus half, which takes a transfer in the first ``hclk`` cycle after
release. That first transfer waits no longer than a register transfer,
unless the reset cut a read of an SRAM window, which it then also waits
behind (Promontory-CE interface, section 9.2). While ``hresetn``
is low no transfer is taken, ``hreadyout`` is high and ``hresp`` is low.

5.3 Reset of one domain alone
-----------------------------

Each domain can be reset while the other runs. The effects are given in
the next table (Promontory-CE interface, section 9.3).

==================  ==========================================================
Reset               Effect
==================  ==========================================================
``rst_n`` alone     Tiles, field control, SRAM control, scan, sorter, result
                    stream and register file return to their reset values.
                    SRAM contents are kept, and a word being accumulated holds
                    its old or its new value. ``corr_valid`` and
                    ``result_valid`` are low, and a beat not yet transferred
                    is lost. An AHB-Lite transfer in progress ends with ERROR,
                    and a write cut by the reset is never performed.
``hresetn`` alone   The bus half returns to idle. A transfer not yet completed
                    on the bus is dropped, and a write so cut has been
                    performed before the reset or is never performed.
                    Registers, engine state, streams and SRAM contents are
                    kept.
==================  ==========================================================

No port accepts a transfer while the logic behind it is in reset. Sample
groups and field starts are ignored, ``result_ready`` is ignored with
``result_valid`` low, and AHB-Lite transfers get ERROR while ``rst_n``
holds the compute domain in reset.

5.4 Tile reset
--------------

The tile's ``rst_n`` is synchronous and active low, and comes from the last
stage of the top's reset pipeline. A group at the tile's sample ports is
taken in any cycle in which ``rst_n`` is high. The tile gives no
``response_done`` before the first ``sample_first`` after reset, and
``response_data`` is unspecified until the first ``response_done``. The
tile has no reset synchronizer, and nothing inside it reads its
``test_mode`` pin.

6. Port timing budgets
======================

6.1 Top
-------

A budget is the delay allowed outside the level, counted from the mean
clock arrival at the level's registers (section 4.2), with a minimum of
0 ps. Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output is
loaded with 10 fF. The top's budgets are given in the next table by mode.

===========================================  ====  ======  ===================  ==================
Ports                                        Dir   Clock   ``func``             ``shift``
===========================================  ====  ======  ===================  ==================
``sample_data``, ``sample_valid``,           in    clk     355 ps               4,000 ps
``sample_first``
``corr_data``, ``corr_valid``                out   clk     400 ps               4,000 ps
``result_ready``                             in    clk     445 ps               4,000 ps
``result_data``, ``result_valid``            out   clk     445 ps               4,000 ps
``hsel``, ``haddr``, ``htrans``,             in    hclk    1,250 ps             4,000 ps
``hwrite``, ``hsize``, ``hburst``,
``hprot``, ``hmastlock``, ``hwdata``,
``hready``
``hresetn``                                  in    hclk    1,250 ps             at most 888 ps to
                                                                                its loads, no hold
                                                                                check
``hrdata``, ``hreadyout``, ``hresp``         out   hclk    1,250 ps             4,000 ps
``rst_n``                                    in    none,   at most 888 ps to    4,000 ps
                                                   clk in  its synchronizer,
                                                   shift   no hold check
``scan_en``, ``scan_in[83:0]``               in    clk     355.2 ps             4,000 ps
``scan_out[83:0]``                           out   clk     355.2 ps             4,000 ps
``scan_in[84]``                              in    hclk    1,000 ps             4,000 ps
``scan_out[84]``                             out   hclk    1,000 ps             4,000 ps
``test_mode``                                in    clk     held at 0            held at 1
===========================================  ====  ======  ===================  ==================

``scan_en`` is held at 0 in ``func`` and at 1 in ``shift``. The scan budgets
are 40% of the period of the chain's clock in each mode.

6.2 Tile
--------

The tile's budgets follow from its place in the top (Promontory-CE
floorplan, section 6) and are given in the next table. All are timed to
the tile's ``clk``.

=======================================  ====  =====================  ==========
Ports                                    Dir   ``func``               ``shift``
=======================================  ====  =====================  ==========
``sample_data``, ``sample_valid``,       in    420 ps                 4,000 ps
``sample_first``
``corr_data``, ``corr_valid``            out   460 ps                 4,000 ps
``response_select``                      in    440 ps                 4,000 ps
``response_data``, ``response_done``,    out   440 ps                 4,000 ps
``response_start``
``rst_n``                                in    440 ps                 4,000 ps
``scan_en``, ``test_mode``, ``scan_in``  in    360 ps                 4,000 ps
``scan_out``                             out   360 ps                 4,000 ps
=======================================  ====  =====================  ==========

The tile registers ``response_select`` and the selected word, so the
response port has no path from input to output. ``scan_en`` and
``test_mode`` are held at 0 in ``func`` and at 1 in ``shift``.

6.3 Results at the ports
------------------------

The timing results at the ports are given in the next table. The top's
figures come from P47's whole run of the sign-off command, which leaves
the top open on its static drop check alone.

==========  ======================  =========================================  =====
Level       Check                   Result                                     Run
==========  ======================  =========================================  =====
tile        every port budget,      met, with setup +22.0 ps at SS, hold       T12
            both modes              +11.2 ps at FF and port skew 7.6 ps
tile ECO    every port budget,      met, with setup +10.1 ps at SS and hold    T12L
            both modes              +11.1 ps at FF
top         every port budget,      met, with setup +9.3 ps at SS (the top's   P47
            both modes              worst path), hold +3.9 ps at FF,
                                    ``shift`` setup +205.0 ps and hold
                                    +3.9 ps, port registers within 19.4 ps of
                                    their mean at SS and 26.0 ps at FF
==========  ======================  =========================================  =====

In T12L the ``rst_n`` setup is 4.3 ps tighter at SS than in T12, and
``scan_out`` is 43.5 ps slower at SS, a port read only in ``shift``. The
other port arcs of the two tiles differ by under 0.3 ps.

7. Scan
=======

Every flip-flop is a scan flop on a chain of at most 1,000 flops, and each
chain lies in one clock domain. The chains are given in the next table.

===========================  ======  ============================  =====  ===========================
Chains                       Count   Ports                         Clock  Length
===========================  ======  ============================  =====  ===========================
tile                         9       ``scan_in[8:0]``,             clk    7,555 flops in all (T12),
                                     ``scan_out[8:0]``                    about 840 a chain
top, tile chains             72      bits 0 to 71, tile c on       clk    the tile's chain and one
                                     bits 9c to 9c+8                      top register beside the tile
top, own compute chains      12      bits 72 to 83                 clk    at most 1,000 flops each
top, own fabric chain        1       bit 84                        hclk   the 91 ``hclk`` flops (P46)
===========================  ======  ============================  =====  ===========================

In ``shift`` both clocks run at 10 ns, ``scan_en`` is 1, every clock gate
is open through its test enable, and ``test_mode`` is 1, which bypasses the
reset synchronizers so that ``rst_n`` resets the compute domain directly.
``hresetn`` must be held steady while the chains shift. The chains are
stitched after placement. The RTL ties every ``scan_out`` low, and only the
netlists shift. The project's scan shift simulation passed through all
85 chains in 1,061 cycles on P46's routed netlist.

8. Latency and throughput
=========================

The stream figures are given in the next table. The bench figures come
from the top's self-checking bench on the RTL, whose sustained workload
feeds back-to-back subfields on all chains at full rate. P46's sign-off
run passed the bench and the gate-level simulation. Figures
marked "interface" are those of Promontory-CE interface, sections 4 to 6.

===================================  ======================================  ==================  =================
Figure                               Value                                   Limit               Source
===================================  ======================================  ==================  =================
samples per chain                    4 a cycle, one 64-bit group whenever    -                   interface
                                     ``sample_valid`` is high, no
                                     backpressure
correlation latency, top             12 cycles on every chain and for        at most 18 cycles,  bench, every run
                                     every valid pattern                     fixed
correlation latency, tile            11 cycles                               -                   T12 and T12L,
                                                                                                 gate level
subfield period                      160 cycles at full rate                 160 cycles          bench
ranking, from group 139 of the       1,072 cycles at most at S = 21, and     2,100 cycles        bench
last subfield to the first result    at most S x W + 80 (1,088) by the
beat                                 specification
result stream                        two 64-bit beats a record, up to 8      -                   interface
                                     records a field, ``result_ready`` may
                                     hold it without limit
AHB-Lite register transfer           done within 16 ``hclk`` cycles          -                   interface
AHB-Lite read of an SRAM window      may also wait up to 32 ``clk`` cycles   -                   interface
                                     behind an accumulation, or until the
                                     statistics scan ends
===================================  ======================================  ==================  =================

The receiver must take every correlation group, because the correlation
streams have no ready signal. A group at the west port in cycle c leaves the east port in
cycle c + 12 with ``corr_valid`` high.

9. Power and static drop
========================

9.1 Power
---------

The power figures are given in the next table, at TT on the sustained
workload. The Liberty views of both levels carry no power tables, and a
chip-level power estimate must take the block's power from here.

=================================  ==========================  =====
Figure                             Value                       Run
=================================  ==========================  =====
tile, total                        24.474 mW                   T12
tile, total after its ECO          24.407 mW                   T12L
tile, clock network                4.82 mW                     T12
tile, leakage                      0.015673 mW                 T12
tile, leakage after its ECO        0.011562 mW (-26.2%)        T12L
top, total                         256.34 mW                   P47
top, leakage                       1.0606 mW, of which the     P47
                                   SRAMs' model gives 1.0312
top, own cells' leakage            0.02190 mW                  P47
top, own cells' leakage after      0.02031 mW (-7.3%)          P47L
its ECO
=================================  ==========================  =====

The threshold flavours of the cells are given in the next table, against
the specification's limits of at most 25% SLVT and at least 35% RVT.

=================  ======  ======  ======  =====
Level              SLVT    LVT     RVT     Run
=================  ======  ======  ======  =====
tile               1.24%   2.97%   95.79%  T12
tile after ECO     0.18%   2.83%   96.99%  T12L
top                0.06%   4.59%   95.35%  P47
top after ECO      0.04%   3.51%   96.46%  P47L
=================  ======  ======  ======  =====

The top holds 52 SLVT cells, the driver that its electrical ECO swapped
and the cells that its setup swaps took there, most on the scan wires
into the tiles; its recovery leaves 32.

9.2 Static drop
---------------

The specification's static drop limit of 3% per rail is shared out as
1.0% inside a tile and 2.0% at the top, since the two drops add. The
measured drops are given in the next table, as percentages of 0.70 V.

=====  ====  ==================  =====  ==========================================  =====
Level  Rail  Drop                Share  Check                                       Run
=====  ====  ==================  =====  ==========================================  =====
tile   VDD   0.365% (2.56 mV)    1.0%   sign-off command                            T12
tile   VSS   0.364% (2.55 mV)    1.0%   sign-off command                            T12
top    VDD   1.062% (7.43 mV)    2.0%   project's drop check, each tile drawn at    P47
                                        its V6 drops
top    VSS   1.936% (13.55 mV)   2.0%   project's drop check                        P47
top    VDD   3.682% (25.8 mV)    2.0%   sign-off command, not signed off            P47
top    VSS   3.873% (27.1 mV)    2.0%   sign-off command, not signed off            P47
=====  ====  ==================  =====  ==========================================  =====

The project's drop check draws each tile at 24.474 mW at its V6 drops and
each SRAM at the specification's 3 mW. The sign-off command's own check
draws all of a tile's current at one node in the middle of each of its
straps. That adds a drop along the straps that a real tile, which draws
its current along them, does not have, and the item stays open (see
section 11.2). With the project's check, the tile and top drops add to
1.42% on VDD and 2.30% on VSS.

10. Hand-off views
==================

Each level is built with make from a checkout of the repository and the
installed tools. ``make correlator_tile`` and ``make promontory`` build a
level's views, GDS and layout pictures. The views, the folders under ``build/`` that hold them
and the target that writes each are given in the next table.

==========================  ================================================  ===============================
View                        Path                                              Target
==========================  ================================================  ===============================
tile GDS                    ``build/correlator_tile/final/correlator_tile``   ``correlator_tile-gds``
                            ``.gds``
tile LEF abstract,          ``build/correlator_tile/final/correlator_tile``   ``correlator_tile-final``
netlist, SPEF, SDC, DEF     ``.lef``, ``.v``, ``.spef``, ``.sdc``, ``.def``
tile Liberty at SS, TT, FF  ``build/correlator_tile/views/correlator_tile``   ``correlator_tile-views``
                            ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
tile ECO, all of the above  ``build/correlator_tile/leakage/`` and its        ``correlator_tile-leakage``
                            ``views/`` folder
tile ECO leakage record     ``build/correlator_tile/leakage/leakage_tt.rpt``  ``correlator_tile-leakage``
top GDS                     ``build/promontory/final/promontory.gds``         ``promontory-gds``
top LEF abstract, netlist,  ``build/promontory/final/promontory``             ``promontory-final``
SPEF, SDC, DEF              ``.lef``, ``.v``, ``.spef``, ``.sdc``, ``.def``
top Liberty at SS, TT, FF   ``build/promontory/views/promontory``             ``promontory-views``
                            ``_ss.lib``, ``_tt.lib``, ``_ff.lib``
top ECO, all of the above   ``build/promontory/leakage/`` and its             ``promontory-leakage``
                            ``views/`` folder, on the tile ECO's views
top ECO leakage record      ``build/promontory/leakage/leakage_tt.rpt``       ``promontory-leakage``
SDC per mode, both levels   ``constraints/``, one file per level and mode     in the repository
                            (``func``, ``shift``)
==========================  ================================================  ===============================

``make signoff`` builds both levels and their ECOs and runs the sign-off
command on each configuration and the project's own checks. The top's ECO
is built and signed off with the tile ECO's views and GDS, which are the
ones that the top ships with. The following
points apply to the views.

* The kit has one set of RC rules, and each level's one SPEF serves SS, TT
  and FF alike.
* The SDC in each ``final`` folder is the ``func`` constraints as the flow
  read them. The constraints of both modes are the files under
  ``constraints/``, which source a Tcl file of the sign-off command's
  installation for the mean clock arrival at the registers. Outside that installation the budgets
  must be referred to the insertion of section 4.2.
* The Liberty views are written from the ``func`` constraints, one corner
  a session, and give each level's own clock-tree path as its clock
  latency (section 4.2).
* The Liberty views carry no on-chip variation. ``write_timing_model``
  leaves out the constraints' 5% derates: the tile's SS view written with
  them and again with them set to 1 came out the same but for its name
  (probe on T13). A path into a level's input pin therefore reads better
  against its view than in flat timing. On P46, ``u_tile0/rst_n`` read
  33.2 ps better at SS, 26.0 ps of it the derate on the tile's own 301.8
  ps data path and 219.9 ps clock path behind the pin. The top's ECO and
  leakage recovery keep 40 ps of setup at SS at every tile input pin for
  that reason. A chip team that times the top by its views should keep a
  margin of its own at the top's inputs, or derate the views' check arcs.
* The top's GDS holds the tile's GDS and leaves each SRAM as an empty
  black box, since the kit has no SRAM layout.
* The netlists leave out the physical-only cells, such as fill, decap and
  taps.
* The top's views in ``build/promontory`` are P47's, built on T13's tile.
  Between its repair after the route and its final stage the top runs an
  ECO (``make promontory-eco``), which swaps a driver's threshold flavour
  where a pin is over its slew or capacitance limit, and the cells of the
  worst paths where setup at SS is under 5 ps, or under 40 ps at a tile
  input pin.

11. Estimates and open items
============================

11.1 Estimates
--------------

The following figures rest on models that are not of sign-off quality, and
are estimates.

* ``fakeram_256x128`` has one typical Liberty model, which every corner
  reads, with twice the on-chip variation (10%) on its arcs. Every SS and
  FF figure of the top on a path through an SRAM pin, and the top's SS and
  FF views, are therefore estimates.
* Each SRAM is taken at 3 mW for the static drop, as the specification
  says.

11.2 Open items
---------------

The top's figures that miss their limits are given in the next table.
Each stands in the sign-off pending list.

========================  ============================================================  =====
Item                      Figure                                                        Run
========================  ============================================================  =====
static drop, sign-off     3.682% on VDD and 3.873% on VSS, with each tile's current     P47
command                   drawn at one node per strap (section 9.2)
========================  ============================================================  =====

Flat timing of the hierarchy, the project's own check on one SPEF joined
at the tile pins, passes on P47 at SS and FF in both modes (setup +4.1 ps
at SS in ``func``), and so does the clock check at SS, TT and FF.
