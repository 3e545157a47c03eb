.. ===========================================================================
.. top_clock_tree.rst : top-level clock tree, runs P5 and P9 to P11
.. ===========================================================================

=========================================
Top-level clock tree, P5 and P9 to P11
=========================================

The top's clock reaches 10,900 registers, 128 clock gates, the eight tiles
and the eight SRAMs. Nearly nine in ten registers sit behind a clock gate.
Each tile's view carries its own insertion delay as a clock-tree path
(max 266.8 ps rising at SS on the routed tile), and every SRAM input needs
50 ps of hold.

P5 built the tree with the builder's defaults on P4's placement. The
builder put the eight tiles and the 125 clock gates on one macro tree,
since a clock gate is not a register, and balanced every register against
its slowest branch. Registers were clocked about 1.2 ns after the root,
setup repair stopped at -113.4 ps, and hold repair stopped after 17,076
buffers (``RSZ-0060``).

P9 to P11 were trial trees on trial placements (``runs/runs.rst``), made
with the tile's views of its clock-tree database, without timing repair.
P9 gave the tiles' branches a builder of their own, behind a buffer that
took every other load. The builder then padded both sides with delay
buffers, 22 on the tiles' branch and 16 on the registers', and the last
net to two tiles had a 467 ps slew::

  [INFO CTS-0036]  inserted 303 delay buffers
   30.40  883.69 ^ delaybuf_302_clk/Y (BUFx12_ASAP7_75t_R)
  154.70 1130.84 ^ u_tile1/clk (correlator_tile)

P10 built one tree for gates and registers with ``-no_insertion_delay
-balance_levels``. Its registers spread from 590 to 877 ps (5% to 95%),
and tiles hung by an estimate alone came 90 to 300 ps late.

The cause of the long trees showed in P11's log: the builder clusters the
clock gates, which it treats as macros, four at a time over up to 334 um,
so each leaf of the macro tree drove gates far apart::

  [INFO CTS-0029]  Macro  sinks will be clustered in groups of up to 4 and with maximum cluster diameter of 333.9 um.

The flow now holds those clusters to 40 um, builds the tree for the gates
and registers only, and then hangs each tile and SRAM on an ungated net
of that tree (``flow/promontory/clock.tcl``). Three buffers carry each
macro's clock from the net (the tap) to its pin. A tile's target is the
registers' mean arrival less the tile's own latency, and an SRAM's is
60 ps ahead of the mean, for its hold. Every macro is hung on the tap
whose estimate meets its target, measured, and moved twice with the
overhead of its own buffers and wire known. On P8's placement (P11)::

  [INFO FLW-0041] Registers at 870.6 ps on average, tile latency 266.8 ps, 366 taps
  [INFO FLW-0042] u_tile1 clock at 605.3 ps, target 603.8 ps
  [INFO FLW-0042] g_chain\[1\].u_chain_unit.u_sram.u_ram clock at 839.3 ps, target 810.6 ps

Every tile came within +2 to +25 ps of its target and every SRAM within
-14 to +30 ps. The registers still spread from 803 to 963 ps (5% to 95%),
and the clock gates are clocked about 400 ps ahead of their registers,
which leaves a gate's enable about 500 ps of the period.

The trials are compared in the next table (SS, placement parasitics,
before timing repair).

====  =====================================  ===========  ===============  ============  ============
Run   Tree                                   Delay bufs   Registers (ps)   Tiles (ps)    WNS (ps)
====  =====================================  ===========  ===============  ============  ============
P5    defaults, tiles on the macro tree      -            about 1,200      about 620     -331.5
P9    tiles behind their own builder         303          1,265 to 1,404   1,129-1,302   -376.3
P10   one tree, levels balanced              0            590 to 877       480-690       -535.4
P11   gates clustered to 40 um, macros hung  91           803 to 963       +2 to +25     -368.2
====  =====================================  ===========  ===============  ============  ============

Registers are given from 5% to 95% of their arrivals (P5: mean), and the
tiles as their pins' arrivals, or for P11 against their targets. P9 to
P11's worst paths were the accumulate adds, which the RTL of commit
d154a5b maps as a kept module.

C0 to R6 rebuilt the top's tree stage as a designed structure
(``flow/promontory/clock.tcl``, derived in the floorplan document, section
7) on copies of P38's placement at 3 threads. C0 is P38's own stage. Each
later run changed the structure as the table gives, and every figure is
read on parasitics estimated from placement, with insertion as the middle
of early and late arrival.

===  ================================  ==========================  ====================  =======  ==================  =======
Run  Change                            Top registers SS (ps)       Port spread SS/TT/FF  Slew TT  Setup SS / hold FF  Hold
                                       min / mean / max            (ps)                  (ps)     after repair (ps)   buffers
===  ================================  ==========================  ====================  =======  ==================  =======
C0   none (P38)                        623.5 / 701.8 / 757.1       63.9 / 59.8 / 68.6    89.3     -52.2 / -7.9        7,389
R1   trunk, branches, pads, leaf       532.3 / 554.9 / 627.2       21.2 / 19.8 / 30.7    34.3     -27.0 / +4.8        2,554
     split, SRAM lead
R2   LVT gates, target after hanging   533.3 / 554.3 / 580.8       18.7 / 11.2 / 17.6    34.4     0.0 / +4.6          2,576
R3   hang points from measured legs    526.6 / 549.4 / 573.7       15.8 / 22.2 / 32.0    34.4     0.0 / +4.9          2,274
R4   rows hang on their own path       528.7 / 548.5 / 572.0       14.2 / 13.9 / 20.8    34.4     -0.1 / +5.0         2,234
R6   padded SRAM legs                  531.1 / 548.6 / 574.5       14.3 / 14.2 / 21.2    34.4     0.0 / +4.7          2,151
===  ================================  ==========================  ====================  =======  ==================  =======

The hold buffers are sorted by the kind of path through each chain's
first buffer, at FF, in the next table. C0's kinds add up to 7,263, the
buffers still named as hold buffers in its database.

===  ==========  ===========  ===============  ===============  ===========  ===============
Run  Scan shift  SRAM inputs  Port into tile   Port into        Register to  Tile output into
                              inputs           registers        register     registers
===  ==========  ===========  ===============  ===============  ===========  ===============
C0   4,683       1,665        164              96               535          120
R6   1,325       0            700              85               40           0
===  ==========  ===========  ===============  ===============  ===========  ===============

In C0 the tree builder balanced every gate's branch on its own and then
the stage delayed everything to the slowest branch, so the SRAMs led their
registers by only 17 ps at FF and scan paths between branches needed
4,683 buffers. In R6 the tiles arrive at 311 to 327 ps over a trunk of
five buffers, and the registers are aimed at that arrival plus the tile's
own 266.8 ps. The 700 buffers on the west tiles' sample inputs are the
cost of the tiles' flops trailing the top's registers at FF: the trunk is
mostly wire and keeps 0.73 of its SS delay at FF, where the registers'
branches keep 0.60, so at FF the tiles trail by 31 to 54 ps. A later
register target would narrow that at the cost of insertion, and was not
taken. The project's clock check, now with bounds, fails on C0 at all
three corners (skew 138.3 ps against 88.8 ps at SS, SRAM leads of 14.8 ps
at TT and -4.1 ps at FF) and passes on R6. None of these runs was routed.
