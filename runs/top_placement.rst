.. ===========================================================================
.. top_placement.rst : top-level placement runs P1 to P12, P22 to P30 and P39a to P39c
.. ===========================================================================

=================================================================
Top-level placement, runs P1 to P12, P22 to P30 and P39a to P39c
=================================================================

Each run placed the top with the tile's views and eight SRAMs as macros
(``make promontory-place THREADS=6``, with the tile's views held). The
floorplan puts the tiles in two columns of four and the SRAMs in a strip
along the north edge::

  [INFO FLW-0011] Channels between tiles: column 8.856 um, rows 4.320 4.320 4.320 um
  [INFO FLW-0010] g_chain\[0\].u_chain_unit/u_sram/u_ram  MY  4.320  289.440

P1 placed the first netlist. Its worst paths were the tap power of the
statistics engines, the sum of two 16-bit squares in one cycle (-521 ps),
and the SNR stage through the 38-bit logarithm (1.18 ns). Repair also
strung forty rebuffers on one clock-gate enable. The RTL was changed: each
square became three registered 8-bit products, and the logarithm registers
its exponent (``doc/microarchitecture.rst``, section 3).

P2 placed the pipelined RTL, synthesized flat. Its worst path was the
accumulation into the SRAM, which ABC's ``speed`` script had rebuilt as a
ripple of OA21 and OA22 pairs, and the six-operand sum of the partial
squares, which Yosys chained through five adders::

  2 1.73 43.35  83.20   83.20 ^ g_chain[2]...u_response_store.first$_DFFE_PP_/QN
  ... fourteen more OA21/OA22 pairs, about 125 ps a nibble ...
                             -486.93   slack (VIOLATED)

P3 used ABC's ``area`` script, which keeps the fast carry, and an RTL in
which each square takes one adder. Its worst paths were the tile scan
outputs (-160.8 ps) and the sorter's order update (-159 ps). The sorter
then kept its keys by rank, so that the insertion rank is a thermometer
code and no count is needed (unplaced: -73 ps to +249 ps). The top's
compute flops also outgrew ten chains, and the top went to twelve
(``runs/scan_chains.rst``).

P4 placed that RTL. Its worst endpoints all start at tile outputs, which
this record first put down to the tiles' internal clock latency. That was
wrong: with ideal clocks OpenSTA places a tile's internal registers at the
ideal edge through the view's clock-tree path, so these paths are real.
Register to register, the worst slack is -43.0 ps::

  scan_out[71] (output)                 505.80  667.38 -161.58 (VIOLATED)
  u_engine_control.g_field[1].u_field_control.repetition[5]$_SDFFE_PP0P_/D   819.27  977.70 -158.43 (VIOLATED)
  g_chain[2].u_chain_unit.u_statistics_engine.high_i[12]$_DFF_P_/D           820.57  863.60  -43.03 (VIOLATED)

The figures are given in the next table (``place.rpt`` of each run, SS with
5% OCV and 27 ps uncertainty, ideal clocks).

================================  ============  ============  ============  ============
Figure                            P1            P2            P3            P4
================================  ============  ============  ============  ============
setup WNS, SS (ps)                -648.4        -486.9        -160.8        -161.6
setup TNS, SS (ps)                -403,488      -671,410      -138,446      -133,877
register-to-register WNS (ps)     -             -             -             -43.0
setup slack, FF (ps)              +98.4         +107.8        +110.9        +160.5
top's own cells                   74,577        72,555        70,244        70,610
flops                             8,862         10,123        10,675        10,875
Vt R (%)                          100           100           100           100
run time (s)                      937           1,044         1,146         1,143
================================  ============  ============  ============  ============

A trial clock tree on P2's placement (``make promontory-cts``, stopped in
repair) built the tiles and the 126 clock gates into one macro tree, which
reached the tile pins at 660 to 690 ps. With the tiles' own 284 ps the
register tree was delayed by fourteen delay buffers to about 1,000 ps
(``runs/top_clock_tree.rst``).

P6 to P8 were trial placements, made with the tile's views of its
clock-tree database before the tile was routed (``BUILD`` in a scratch
folder). P6 modelled the tiles' latency on the ideal clock (registers at
the tile's 284 ps, tile pins at 0) and so counted it twice, which showed
how OpenSTA treats the views: the tile scan inputs fell to -202.5 ps.
Without that model (P7) the worst paths were the tile's
``response_done`` across the die into the field rules (-198.3 ps), the
tile chains' outputs to the south-edge ports (-181.0 ps) and the
accumulate adds, whose 128 input flops per chain the placer strung along
the 300 um route from the tile to the strip (-190.6 ps)::

  u_tile1/response_done (correlator_tile)    226.49  226.49 ^
  place23943/Y (BUFx5_ASAP7_75t_R)           199.65  426.14 ^
  ...                                                        -198.33   slack (VIOLATED)

Three RTL changes followed, each with the bench bit-exact: a register at
the tile for every chain's marks (commit 420bf6e), a register at the tile
for the readout word with the select one step earlier (806dd51), and a top
register at the end of each tile chain (763e40a). P8 placed them at
-186.8 ps, now all in the accumulate adds, which ABC had mapped as a ripple
of AO21 and OAI21 through 19 levels from the ``first`` flop. The add
became the kept module ``lane_accumulate`` (d154a5b), and the synthesized
netlist alone went from -116.3 to -37.1 ps at SS without wires. That
commit also gave the top a 300 ps target for ABC, believed to map the
kept module fast. It has no effect: the area script that the flow runs
takes no delay target, and targets of 100, 300 and 1,000 ps gave the same
netlist. The gain came from the module being kept.

P12 placed that RTL with the routed tile's views, as the flow's own top
run. Its worst paths are the statistics engines' cross products::

  g_chain[5].u_chain_unit.u_statistics_engine.cross_i[14]$_DFF_P_/D   820.46  920.41  -99.94 (VIOLATED)

The trial and final runs since P4 are given in the next table.

================================  ============  ============  ============  ============
Figure                            P6            P7            P8            P12
================================  ============  ============  ============  ============
setup WNS, SS (ps)                -202.5        -190.6        -186.8        -99.9
setup TNS, SS (ps)                -132,455      -123,258      -184,430      -9,793
hold, FF, ideal clocks (ps)       -320.0        -36.9         -37.6         -20.3
cells                             70,654        70,629        73,858        75,551
flops                             10,875        10,875        11,995        12,123
run time (s)                      687           884           1,152         904
================================  ============  ============  ============  ============

P12's own chains hold 11,944 ``clk`` flops in twelve chains of 995 or 996
and 91 ``hclk`` flops in one, against the limit of 1,000. The 72 registers
at the tile chains' ends belong to the tile chains.

The early sign-off run on P1's database passed lock, placement, constrained
(19 of 19), exceptions (3 of 3) and sdc (23 of 23). The channel check gave
8.856 um at most, and the floorplan check passed once it counted the
macros.

P22 and P23 placed the RTL of commit 1dc7f85 in a trial build folder
(branch ``statistics-pipeline``, 4 threads, the routed tile's views). The
statistics engine is kept as its own module, its squares are formed by
the kept module ``square_products`` as sums of rows with the cross
product split in two 8 by 4 parts, and the energy add with the peak and
first-arrival update is the kept module ``sector_update``. No stage was
added. P22's worst path was then the accumulate, whose ``first`` flag
masked the read word at 128 loads (about 230 ps). The arbiter now clears
its read word when a first-repetition store starts, and the accumulate
takes tap bits 16 to 1, since bit 0 never reaches the sum. P23's worst
paths are chain 2's accumulate of lane 7, where an inverter after the read
word register drives 30 um of wire::

  g_chain[2].u_chain_unit.u_sram_arbiter.sram_write_data[117]$_DFF_P_/D  818.70  854.59  -35.89 (VIOLATED)

The figures are given in the next table. The bench stayed bit-exact with
the same figures, and the mutant run caught 29 of 30 and 20 of 20
(``signoff run --only lock,design,bench,mutants``). The size check counts
70,521 cells against 54,000, where the committed RTL gave 64,006.

================================  ============  ============  ============
Figure                            P12           P22           P23
================================  ============  ============  ============
setup WNS, SS (ps)                -99.9         -53.7         -35.9
setup TNS, SS (ps)                -9,793        -1,815        -537
hold, FF, ideal clocks (ps)       -20.3         -20.0         -20.6
cells                             75,551        76,366        77,267
flops                             12,123        12,171        12,123
synthesized cells                 67,054        73,398        73,836
================================  ============  ============  ============

In ``shift`` mode, read in a session of its own on each placed database
with placement parasitics, P23's worst setup slack is +328.3 ps (a bus
path of ``hclk``), with TNS 0 and hold -20.6 ps before the tree. The
tile's placement of T9 gives +5,605.0 ps, TNS 0 and hold +4.9 ps.

P24 built the clock tree on P23 (``make promontory-cts``, 4 threads). Its
repair left one setup miss at SS, the clock gate of the result stream's
data register (-76.8 ps at its enable), with hold at +4.9 ps (SS) and
+2.4 ps (FF). The tiles were hung within 20 ps of their 493.7 ps target
but tile 1, 64 ps late. The project's scan shift check on P24's netlist
(``make checks-scan-shift CHECK_STAGE=cts``) shifted all 85 chains, 76,899
flops with the tiles' own, in 1,060 cycles and passed. The miss is the stream's ``result_ready``, which
enters 445 ps after its reference register's clock (831 ps at SS) and
reaches the enable of the data register's clock gate (``load || rst``)
through 208 ps of logic, while that gate is clocked at 581 ps, 250 ps
ahead of the reference::

  1284.6 v result_ready (in)
  1484.5 v u_engine_control.u_result_stream.u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
  1389.0   data required time
   -95.6   slack (VIOLATED)    (placement parasitics, a later session of the P24 database)

A later clock at that gate (four BUFx2 ahead of its clock pin, 93 ps)
cut the miss to -5.2 ps in a scratch session on P24's database, and left
that session's worst paths elsewhere as they were. That session's figures
differ from the flow's stage, whose report has no other miss: it read
-106.0 ps of setup and -102.5 ps of hold in the statistics engines both
before and after the change. The cause is the wire model of the clock
nets. The tree stage estimates them on M5 (``set_wire_rc -clock -layer
M5`` in the top's clock file), while a session that opens a stage reads
the kit's default, about 2.7 times the resistance. With the M5 model
added to the same scratch session, the three worst paths of the statistics
engines and the SRAM arbiter met::

  stage_tap[1] of chain 7, hold at FF:      -102.48 ps  ->  +2.40 ps
  energy[29] of chain 7, setup at SS:       -106.04 ps  ->  +3.08 ps
  sram_write_data[117] of chain 1, hold FF:  -96.04 ps  ->  +7.42 ps

So these paths lie within about 100 ps of a miss on the clock wires'
model alone, and only the extracted routes can judge them. The later gate
clock also moved the data register's scan inputs behind it: four buffers
left their hold at -84.6 ps and six at -135.1 ps, on the kit's model, so
it would need hold repair too. Neither it nor a plain load enable in place
of the gate is made yet.

P27 tried the other fix in a trial build folder: the data register of the
result stream clocked whenever the stream is active and loaded under its
own enable, so that ``result_ready`` meets the registers and not the gate
(RTL on a side branch; the bench, mutants and four-state check pass on
it). It placed at -46.2 ps (TNS -1,856.2 ps) and after its tree missed by
-94.7 ps (TNS -4,781.6 ps, 64 endpoints), worse than P24, at the data
register's own inputs (``make promontory-cts THREADS=3``). A later session
with the clock wires on M5 shows why: the registers behind that gate are
clocked at 615.4 ps, while the port budgets count from the register at
the tree's mean arrival, here 773.8 ps::

  1422.28 ^ u_engine_control.u_result_stream.u_data_gate.u_icg/GCLK
  1503.40 ^ u_engine_control.u_result_stream.result_data[56]$_SDFFE_PN0P_/CLK
  1552.80   data arrival time
  -113.62   slack (VIOLATED)

The miss thus lies in the tree, which clocks the whole branch of that gate
about 160 ps ahead of the mean, and moving ``result_ready`` from the gate
to the registers does not help. The change is not taken. The fix is a
later clock for the gate and its registers together, as the four buffers
above gave, with hold repair for the scan inputs behind it; it also keeps
the registers that face ports near the mean arrival, as the sign-off clock
check asks.

P29 and P30 try that later clock as a step of the tree stage, in trial
build folders at 6 threads (``make promontory-cts THREADS=6``): before the
tiles and SRAMs are hung, each clock gate of ``clk`` whose registers lead
the mean register by more than 30 ps gets a chain of BUFx2 ahead of its
clock pin, about one a 25 ps of lead, in two rounds. A first attempt
counted the ``hclk`` registers into the mean and put 22 buffers ahead of
each bus gate; it was stopped, and the step now takes one clock's
registers. P29 is P23's placement with the step (commit of the step on top
of e4a0654's RTL): it placed 26 buffers ahead of 16 gates and then 13
ahead of 11, and its repaired tree left -45.9 ps at SS (TNS -60.7 ps), still at
the result stream's gate enable, with two other endpoints at -2.2 and
-2.1 ps and hold at +3.9 ps (FF), against P24's -76.8 ps::

  u_engine_control.u_result_stream.u_data_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1389.94 1435.89  -45.95 (VIOLATED)
  g_chain[6].u_chain_unit.u_statistics_engine/stat_first[4]$_DFF_P_/D (SDFHx1_ASAP7_75t_R) 1526.79 1529.03   -2.23 (VIOLATED)

The project's clock check on P29's database (``make checks-clock-tree
CHECK_STAGE=cts CHECK_PARASITICS=estimate``, parasitics from placement)
gives the top's ``clk`` registers 640.8 to 1,102.2 ps at SS, a skew of
373.8 ps, against 672.0 to 1,057 ps and 287.9 ps on P13's tree, and the
same 373.8 ps across the levels (P13: 397.8 ps); the tile clock pins lie
at 477.9 to 660.4 ps. The step lifts the early gates, but the spread at
the top's registers widened. The gates are measured before the tiles and
SRAMs are hung, and the cause of the wider spread was not traced. The
scan shift check on P29's netlist (``make checks-scan-shift
CHECK_STAGE=cts``) shifted all 85 chains, 76,899 flops, in 1,060 cycles
and passed.

P30 is P27's RTL with the same step: 37 buffers ahead of 17 gates and
then 11 ahead of 8, and
-56.9 ps (TNS -2,752.4 ps) at the stream's position and data registers.
The step is kept and the load enable is not. The gate's own clock pin
still runs ahead of its registers by the delay of its branch, and the
enable from ``result_ready`` meets it there.

P39 is the top on the 48-tap tile (commit 2ca02ab and its successors,
in a trial build folder on T12's first route, 8 threads), with the SRAMs
standing alone beside their chain units' columns. Three placements
decided the strip's density. Each was read by the spread of every chain's
statistics engine (5th to 95th percentile of its cells) and the slack of
the placement stage.

=======  ============================  ==========  ===========  ==============================================
Run      Placement                     WNS (ps)    TNS (ps)     Statistics engines
=======  ============================  ==========  ===========  ==============================================
P39a     density 0.42                  -182.1      -4,636.6     chains 1, 3 and 4 down the channels between
                                                                the tiles (chain 1 from y 89 um)
P39b     0.55, a region per chain      -557.3      -98,984      each beside its SRAM; repair began at -557.3 ps
         unit and for the engine       (start)     (start)      at the sorter, 150 um from the strip's ends
P39c     density 0.50                  -34.8       -394.8       in the strip, chain 1 down the column channel
                                                                to y 190 um
=======  ============================  ==========  ===========  ==============================================

At 0.42 the density held every strip column to 32% to 46% on P38's
netlist, but the 48-tap netlist then spread into the channels, and its
worst path ran 182.1 ps late inside chain 3's squarer (a 14.5 fF wire on
the last XOR). The regions (``odb::dbRegion_create`` with a group per
chain) kept each engine beside its SRAM, but the sorter in the middle
compares the results of all eight engines in one cycle, and the engines
at the strip's ends lie 150 um from it; the run was stopped in its setup
repair. P39c is carried on. The picture below is P40's placement, made
the same way as P39c's on the final tile: the chain units (yellow) fill the
strip's columns and its band, and chain 1's unit reaches down the column
channel.

.. image:: images/promontory_place.png
