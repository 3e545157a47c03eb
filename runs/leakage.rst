.. ===========================================================================
.. leakage.rst : leakage recovery of the closed levels
.. ===========================================================================

=====================================
Leakage recovery of the closed levels
=====================================

1. Method
=========

The recovery is a make stage on a level's final database
(``make correlator_tile-leakage``, ``flow/leakage.tcl``). It swaps cells to
a higher threshold flavour (SLVT to LVT or RVT, LVT to RVT) wherever setup
at SS keeps 10 ps and hold at FF keeps 8 ps, in ``func`` and then in
``shift``, each mode in a session of its own. Slack is read on the final
stage's extracted parasitics, since the kit draws every flavour of a cell
with the same outline, pins and metal, and its LEF views differ only in
the threshold implant. No wire moves, and the placement stays as it was.
Fill is placed again in the finish so that every gap matches its
neighbours' new implants.

Cells are tried in batches of 64, lowest flavour first and most slack
first, and a batch that breaks a floor is tried again cell by cell. Pin
slacks are read only before the first swap: in this OpenROAD build, a pin's
slack read between swaps without a full update went stale, and a probe
then read -769 ps at SS with every swap set back.

The clock tree's drivers keep their flavour. Its 1,016 LVT ``BUFx12``
drivers carry 5.56 of the tile's 15.67 uW, but a trial swap of the whole
tree to RVT moved the tile's mean insertion at SS from 295 to 363 ps and
left 6.6 ps of hold at FF, and the top's tree is balanced to the tile's
insertion. The tree's dummy loads are swapped (under 0.1 ps of latency).

No cell changes size. No smaller cell of the kit has the same pin shapes
as the one it would replace, so every down-size needs incremental
routing, and the upper bound on its gain at the tile, every RVT logic cell
at its narrowest size of the same function with no regard to slack, is
0.227 uW (about 1.5% of the tile's leakage). This step of the plan is not
done.

2. correlator_tile
==================

The stage ran on T12's final database in a trial build folder at 4
threads (13 min 38 s: func session 8 min 37 s, shift 1 min 6 s, finish
1 min 13 s), and its sign-off configuration
``signoff/correlator_tile.leakage.toml`` gave SIGNOFF PASS (27 passed,
11 min, --record). That configuration includes the locked limits, freezes
ports, pins, pin order, outline, logic, placement, clock tree and layers
M1 to M6 against T12's final database, and has the start's TT leakage as
a goal. The sign-off figures before and after are given in the next table.

================================  ====================  ====================
Figure                            T12 (final)           T12 leakage ECO
================================  ====================  ====================
TT leakage (sign-off ``power``)   0.015673 mW           0.011562 mW (-26.2%)
TT leakage (flow, report_power)   0.01603 mW            0.01180 mW (-26.4%)
TT power on the workload          24.474 mW             24.407 mW
setup at SS / TT / FF, func       +22.0 / +139.4 /      +10.1 / +139.4 /
                                  +204.6 ps             +204.6 ps
hold at SS / TT / FF, func        +15.2 / +14.7 /       +15.5 / +14.7 /
                                  +11.2 ps              +11.1 ps
setup at SS, shift                +5,574.0 ps           +5,572.6 ps
hold at FF, shift                 +11.2 ps              +11.1 ps
SLVT / LVT / RVT share of cells   1.24 / 2.97 / 95.79%  0.18 / 2.83 / 96.99%
cells added, removed, moved       -                     0, 0, 0
nets rerouted                     -                     0
DRC, LVS                          0, pass               0, pass
latency (gatesim bench)           11 cycles             11 cycles
================================  ====================  ====================

The 551 swaps kept were 362 SLVT to RVT, 67 SLVT to LVT and 122 LVT to
RVT, and 128 candidates stayed as they were. The shift session kept all
551. The ECO's views differ from T12's by under 0.3 ps on every port arc
but two: ``rst_n`` setup is 4.3 ps tighter at SS (114.1 to 118.4 ps), and
``scan_out`` is 43.5 ps slower at SS, a port read only in ``shift``. The
ECO used up setup at SS from +22.0 to +10.1 ps.

3. promontory
=============

The top's recovery ran on P45's final database with the tile's recovered
views (``make promontory-leakage THREADS=4``, 22 min; P45L, commit
182284e). A database keeps the macro abstracts that it was built with,
and the first sign-off run of the recovery failed ``macros`` on it. The
top's database held the closed tile's abstract, which differs from the
recovered tile's only in the obstructions on the six implant layers. The recovery now moves the
eight tile instances to the recovered abstract, read as a library of its
own, and removes the closed one (``flow/leakage.tcl``). A first attempt to
read the final layout from its DEF with the recovered abstracts was
dropped, since the DEF's escaped instance names no longer matched the
SPEF and 48,909 drivers lost their parasitics.

Candidates are the top's LVT and SLVT cells outside the clock tree. The
functional session kept 936 swaps and left 114 cells as they were (427
timing checks), and then set back one, the SLVT driver of the electrical
ECO, whose RVT flavour breaks the slew limit again. The shift session kept
all 935. The sign-off figures before and after are given in the next
table.

================================  ====================  ====================
Figure                            P45 (final)           P45L
================================  ====================  ====================
TT leakage (sign-off ``power``)   1.0567 mW             1.0555 mW (-0.12%)
TT leakage, SRAMs (flow)          1.0312 mW             1.0312 mW
TT leakage, own cells (flow)      0.019969 mW           0.019033 mW (-4.7%)
TT power on the workload          256.34 mW             255.78 mW
setup at SS, ``func``             +1.2 ps               +0.7 ps
hold at FF, ``func``              +3.2 ps               +3.2 ps
setup / hold, ``shift``           +196.4 / +3.2 ps      +196.4 / +3.2 ps
SLVT / LVT / RVT share of cells   0.00 / 4.52 / 95.48%  0.00 / 3.44 / 96.56%
cells added, removed, moved       -                     0, 0, 0
nets rerouted                     -                     0
DRC, LVS                          0, pass               0, pass
latency (gatesim bench)           12 cycles             12 cycles
================================  ====================  ====================

The top's own cells leak only 0.020 mW at TT, against 1.031 mW for the
eight SRAMs of the typical-only model, so the swaps take the top's total
by 0.1%. The workload's power falls by 0.56 mW, most of it the tiles'
recovery, since each tile counts with its own run's power.

The recovery's configuration ``signoff/promontory.leakage.toml`` includes
the locked limits, names the tile's recovered abstract, views and GDS,
freezes ports, pins, pin order, outline, logic, placement, clock tree and
layers M1 to M9 against P45's final database, and has P45's TT leakage,
1.0567 mW, as a goal. A whole run with ``--record`` (12 cores, 27 min)
gave::

  SIGNOFF OPEN promontory.leakage (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

with ``frozen`` at 0 changes, the goal met (1.0555 mW) and ``ir`` at
3.672% on VDD and 3.862% on VSS, the ``tool:`` row of the closed top
(``signoff/pending``).

The recovery ran again on P46's final database (``make promontory-leakage
THREADS=4``, 28 min; P46L, commit e51c05c), with the goal moved to
1.0569 mW, under P46's 1.05698 mW. The functional session kept 937 swaps
and left 138 candidates as they were (648 timing checks), then set one
back for the slew limit, leaving 936 (931 LVT to RVT, 4 SLVT to RVT and 1
SLVT to LVT); the shift session kept all 936. The figures before and after are given in the
next table.

================================  ====================  ====================
Figure                            P46 (final)           P46L
================================  ====================  ====================
TT leakage (sign-off ``power``)   1.0570 mW             1.0556 mW (-0.13%)
TT leakage, flow                  1.05129 mW            1.05031 mW
TT leakage, own cells (flow,      0.02009 mW            0.01911 mW (-4.9%)
less the SRAMs' 1.0312 mW)
TT power on the workload          256.34 mW             255.78 mW
setup at SS, ``func``             +4.3 ps               +4.4 ps
hold at FF, ``func``              +3.2 ps               +3.2 ps
setup / hold, ``shift``           +193.0 / +3.2 ps      +193.2 / +3.2 ps
SLVT / LVT / RVT share of cells   0.01 / 4.53 / 95.45%  0.00 / 3.46 / 96.54%
cells added, removed, moved       -                     0, 0, 0
DRC, LVS, router                  0, pass, 0            0, pass, 0
================================  ====================  ====================

A whole run with ``--record`` (12 cores, 28 min) gave::

  SIGNOFF OPEN promontory.leakage (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

with ``frozen`` at 0 changes, the goal met and ``ir`` at 3.672% on VDD
and 3.862% on VSS, the ``tool:`` row of the closed top.

The recovery ran again on P47 (commit cf271d5, ``make
promontory-leakage THREADS=8``, 21 min for the top after 8 min for the
tile's recovery, which came out byte for byte the same), with the goal
moved to 1.0605 mW, under P47's 1.06057 mW. Since P47's ECO keeps 40 ps of
setup at SS at the tile input pins (``runs/top_repair.rst``, section 6),
the recovery may not make any pin's slack below that margin worse. Its
first run floored only the worst pin's slack and set back 79 of the ECO's
125 swaps, the cells of ``u_tile0/rst_n``'s path among them; the second
holds the total below the margin over all 656 pins (-15.1 ps at the
start, -15.0 ps after). The functional session kept 967 swaps and left 200
candidates as they were (780 timing checks), then set one back for the
slew limit, leaving 966 (946 LVT to RVT, 9 SLVT to RVT, 11 SLVT to LVT);
the shift session kept all 966.

================================  ====================  ====================
Figure                            P47 (final)           P47L
================================  ====================  ====================
TT leakage (sign-off ``power``)   1.0606 mW             1.0580 mW (-0.25%)
TT leakage, flow                  1.05310 mW            1.05151 mW
TT leakage, own cells (flow,      0.02190 mW            0.02031 mW (-7.3%)
less the SRAMs' 1.0312 mW)
TT power on the workload          256.34 mW             255.79 mW
setup at SS, ``func``             +9.3 ps               +5.3 ps
hold at FF, ``func``              +3.9 ps               +3.9 ps
setup / hold, ``shift``           +205.0 / +3.9 ps      +205.1 / +3.9 ps
SLVT / LVT / RVT share of cells   0.06 / 4.59 / 95.35%  0.04 / 3.51 / 96.46%
cells added, removed, moved       -                     0, 0, 0
DRC, LVS, router                  0, pass, 0            0, pass, 0
================================  ====================  ====================

A whole run with ``--record`` (10 cores, 29 min) gave::

  SIGNOFF OPEN promontory.leakage (not signed off): 29 passed; open: ir; not applicable: antenna, rebuilt, faults, record

with ``frozen`` at 0 changes, the goal met (1.058 mW) and ``ir`` at
3.672% on VDD and 3.862% on VSS, the ``tool:`` row of the closed top.

Flat timing of the recovered top, a probe of the project's check with
``CHECK_STAGE=leakage`` at SS in ``func`` only (``make checks`` judges
the final stage), misses setup by 9.4 ps on ``result_ready`` into the
result stream's clock-gate enable, a top path whose cells the recovery
took back to RVT within sign-off's floor (+5.3 ps in the views). The flat
check's input delay counts from a tile flop at 544.7 ps, against the top
registers' mean of 530.1 ps at SS that sign-off's budgets count from, so
14.6 ps of the miss is that reference. No fix was run; flat hold there
meets (+20.4 ps).
