.. ===========================================================================
.. top_repair.rst : top-level sign-off of P40 and repair after the route
.. ===========================================================================

=====================================================
Top-level sign-off of P40 and repair after the route
=====================================================

1. P40 at sign-off
==================

P40 (``runs/top_route.rst``) was read by the sign-off command in three
partial runs on 2026-12-22, each with ``--only`` and a folder of its own:
the layout and timing groups with ``lvs`` (16 min at 4 cores), ``drc``
alone (52 min at 4 cores), and the function, logic and project groups
(13 min at 4 cores). No partial run is a sign-off, and none was recorded.
Their verdicts are given in the next table.

=====================  ========  =================================================
Check                  Verdict   Figure
=====================  ========  =================================================
routing                pass      every net routed, no open or short
lvs                    pass      every pin and port on its net
drc                    pass      no violation in any window of the deck
clocks                 pass      port registers near their mean, clock slew
placement, grid        pass
macros, power          pass      256.11 mW at TT on the workload
slack                  miss      see below
electrical             miss      slew over 320 ps on 39 pins at SS, 4 at TT, 1 at FF
ir                     miss      3.680% on VDD, 3.872% on VSS (``tool:`` row)
function, logic        pass      bench, coverage, mutants, gatesim, equiv, rtl,
                                 structure, crossings, size
=====================  ========  =================================================

The routing, LVS, DRC and clock rows of ``signoff/pending`` had P37's
figures. The sign-off command fails each such row once its check passes,
and the rows left the file. The slack misses are small and lie on four
kinds of path::

  setup/func/SS:  -0.004842 ns, scan_in[61] to u_tile6/scan_in[7]
  output_setup/func/SS: -0.025692 ns, ...corr_register[69]$_DFF_P_/QN to corr_data[549]
  hold/func/FF:   -0.00555 ns, sample_data[372] to g_corridor[5]...sample_register[52]$_DFF_P_/D
  hold/shift/SS:  -0.046603 ns, rst_n to u_reset_sync.meta$_DFF_P_/D

The first three are the ones that P40's final stage reads on its own
extraction (setup -28.5 ps and hold -8.9 ps), and no repair had followed
the route. The fourth is a shift-mode path, timed only in that mode, from
``rst_n`` to the reset synchronizer's first stage, clocked late on its
branch. The slew misses are 33 nets of the readout words, whose drivers
the route left with long wires (worst 430.1 ps at chain 0's accumulate
``tap_register[9]``).

The ``ir`` check still draws each tile's current at one node per strap in
the tile's middle. P40's worst points are those nodes, at u_tile4
(84.78, 174.237) for VDD and u_tile1 (254.556, 35.613) for VSS, the
centres of the two tiles (x 4.32 to 165.24 and 174.096 to 335.016 um).

The project's own layout checks then ran on P40 in the main build folder
(``make checks-*``, 3 threads). Their figures are given in the next table.

=============================  ========  ==========================================
Check                          Verdict   Figure
=============================  ========  ==========================================
ir_tiles                       pass      1.054% on VDD, 1.935% on VSS (limit 2.0%)
utilization, vt_mix, channels  pass
clock_tree at TT and FF        pass
clock_tree at SS               miss      u_tile2 to u_tile5 flops 19.2 to 43.9 ps
                                         ahead of the top's mean (bound 30 ps)
flat_timing, func, SS          miss      setup -79.6 ps, hold -30.2 ps
flat_timing, func, FF          miss      hold -25.6 ps (TNS -6,712.5 ps)
flat_timing, shift, SS / FF    miss      hold -96.6 ps / -49.5 ps
=============================  ========  ==========================================

The M8 pairs at half the M9 pitch bring the own drop check under its
limit on a routed top for the first time (P37: 2.352% on VSS). The clock
check passed on the tree stage's parasitics and misses on the extracted
routes, where the tiles' flops arrive early at SS. Flat timing judged
setup only at SS and hold only at FF until this run, so its shift-mode
hold at SS of -96.6 ps passed unjudged. It now judges both at each corner
and fails on that figure. Its output-port setup of -79.6 ps refers the
output delay to a tile register's clock arrival, which in the flat
netlist lies among the port registers, and is 54 ps worse than sign-off's
figure on the tile's views.

2. Repair after the route
=========================

The repair stage (``flow/repair.tcl``, ``make BLOCK-repair``) runs between
the detailed route and the final stage. Its first session extracts the
routed database. The functional round then reads those parasitics, runs
``repair_design``, puts repeaters on long wires to output ports that miss
setup, repairs setup at SS and hold at FF, legalizes only new and resized
cells, destroys the wires of every changed net and routes them globally.
The shift round does the same with the shift constraints (hold only) and
then runs one detailed route for the changed nets of both rounds. A round
that changes nothing passes its input database on byte for byte.

P41a was the first run on P40's routed database, with a detailed route in
each round, at 8 threads in a trial build folder. Its functional round
took setup at SS from -28.5 to +0.8 ps with six Vt swaps, hold at FF from
-8.9 to +5.0 ps with 222 buffers, and the 39 slew misses away with 36
buffers, 258 cells in all and 525 changed nets. Its detailed route, on
those 525 nets, took as long as a fresh route of the top::

  [ERROR DRT-1231] Pin ...g_slot\[6\].slot\[91\]$_DFF_P_/SE does not have access point
  [WARNING FLW-0087] Pins without access on 1 nets, wires of 1 destroyed: net13547
  [INFO DRT-0199]   Number of violations = 1252.      (first iteration, 62 min)

and was still in its second iteration 20 minutes later, so a second route
for the shift round would have taken the stage past four hours. P41a was
stopped, and the rounds now share the one detailed route. A global route
written by ``global_route -end_incremental`` was seen to keep its guides
through ``write_db`` and ``read_db`` (a buffer's new net on the tile: 5
guides before and after), which the shared route relies on.

P41b tried a setup margin of 10 ps in the functional round. Its repair
took 18 endpoints, inserted 3 buffers and swapped 8 cells, and ended with
the result stream's gate enable missing its clock-gating check::

  final | 0 | 8 | 3 | 0 | 0 | +0.0% | -25.443 | ... | u_engine_control.u_result_stream.u_data_gate.u_icg/ENA

The top's setup repair therefore keeps no margin, and P41 ran with the
functional round of P41a.

P41 is ``make promontory-repair THREADS=12`` on P40's routed database in
a trial build folder whose flow files equal commit f275dfc's. Its rounds'
figures, on the flow's extracted parasitics for unchanged nets and
Steiner estimates for changed ones, are given in the next table.

==============================  ================  ================  =================
Figure                          P40 routed        after func round  after shift round
==============================  ================  ================  =================
setup at SS, func (TNS)         -28.5 (-71.5) ps  +0.8 (0) ps       -
hold at FF, func (TNS)          -8.9 (-141.2) ps  +5.0 (0) ps       -
hold at FF, shift (TNS)         -                 -33.3 (-53.4) ps  +6.9 (0) ps
hold at SS, shift               -                 -                 +33.7 ps
slew misses                     39                0                 0
cells added                     -                 258               4
changed nets                    -                 525               6
==============================  ================  ================  =================

The functional round added 222 hold buffers, 36 slew buffers
(``BUFx12f``, ``BUFx10`` and ``BUFx3``) and no port repeater, and swapped
six cells to LVT. The shift round found two hold misses, the worst
``rst_n`` into ``u_reset_sync.meta`` at -48.5 ps, and mended both with four
buffers. The one detailed route then took the 531
changed nets of both rounds through pin access (2 min), a first iteration
(44 min, 1,268 violations) and a second (42 min, 204), and stopped in its
third::

  [ERROR DRT-1231] Pin g_chain\[0\].u_chain_unit.u_statistics_engine/peak\[2\]$_DFF_P_/SI does not have access point
  [WARNING FLW-0087] Pins without access on 1 nets, wires of 1 destroyed: net16219

Neither net16219 nor ``net13547`` (the first route's ``DRT-1231``, a scan
enable) was changed by the repair. The retry destroyed its wires and
started the route again from its first iteration, at 04:56, and that
route had not ended when this record was written. P41 therefore has no
routed database, no final stage and no sign-off run. A retry that costs
a whole route serves the tile (about 15 min) but not the top.

The pins cannot be found ahead of the route. ``pin_access`` on the
functional round's database (3 threads, 7 min 25 s) found an access
point for every pin::

  #stdCellPinNoAp        = 0
  #macroNoAp             = 0

so the access is lost only once the router works among the existing
wires. Routing every signal net again from its guides, with no wire kept,
is the way left: P40's fresh route of the same nets never met
``DRT-1231``, and it takes about as long as the incremental route does.

P42 is ``make promontory-repair`` with the route of every signal net from
its guides (commit 6aa4a46) on P40's routed database. The session's
machine was replaced during the second iteration of that route, so P42
has no figure, and the build folder went with the machine.

3. Guard bands at the global route
==================================

Every miss of P40 at sign-off is a path that met its check on the global
routes' parasitics and missed it on the extracted wires, and each repair
of such a miss after the route costs a detailed route of about two hours.
The global route stage therefore repairs with guard bands measured on
P40, and the repair after the route is left to mend what the guard bands
do not cover. The next table gives each band and the P40 figures that it
comes from: the worst slack or count on the global routes' parasitics and
at the final stage (sign-off for the shift hold), and the stage's setting
in ``flow/promontory/setup.tcl`` or its script in ``flow/promontory``.

==============================  ===================  ============================  =======================
Miss of P40                     Global route, final  Guard band of the stage       Setting
==============================  ===================  ============================  =======================
correlation outputs, SS         -1.6, -28.5 ps       outputs timed 30 ps tighter   ``route_output_margin``
                                                     than the constraints
sample corridors' hold, FF      +4.8, -8.9 ps        hold repaired to 15 ps in     ``route_hold_margin``
                                                     place of 5 ps
slew over 320 ps                -, 39 pins           nets repaired to 30% under    ``route_slew_margin``
                                                     their slew limit
``rst_n`` hold, ``shift``, SS   untimed, -46.6 ps    the shift mode's hold         ``route_shift.tcl``
                                                     repaired to 15 ps in a
                                                     second session of the stage
==============================  ===================  ============================  =======================

The repair after the route also keeps the wires of a net whose cells only
changed threshold flavour (commit e4d8c1b), since every flavour of a cell
has the same pins and metal. P41's setup repair was six such swaps, and
each of them would have cost a route of every signal net.

P43 is the top of commit 46bcacd, built in the main build folder on T13's
tile (7 threads to the global route, 14 for the detailed route). Its
placement and tree equal P40's. Its global route stage took 34 min 23 s,
against P40's 9 min 16 s, and its shift session 1 min 3 s. The stage's
repairs, from its log::

  [INFO RSZ-0038] Inserted 319 buffers in 169 nets.       (slew, 183 violations)
  final |  5 | 296 | 84 | 1 | 31 | +0.0% | 0.121 | ...    (setup, from -43.347 on 792 endpoints)
  [INFO RSZ-0032] Inserted 1516 hold buffers.             (from -21.856 ps on 2,717 endpoints)
  [INFO FLW-0091] Shift hold before repair: -51.0 ps at SS, -36.0 ps at FF
  [INFO FLW-0092] Shift hold after repair: 43.2 ps at SS, 15.1 ps at FF, 5 cells added

The setup repair swapped 269 cells to LVT and sized 27 up against the
tightened outputs. Hold at FF, +4.9 ps after the tree on parasitics from
placement, then read -21.9 ps on the global routes' parasitics, on the
scan paths into chain 0's readout words; how much of that the swaps made
was not measured. The hold repair alone took most of the stage's time. The global route ended with no overflow. Read again on the
stage's database with the constraints as written (a scratch session, one
thread), the correlation outputs have +31.1 ps at SS, the worst setup is
-0.1 ps inside chain 0's statistics engine, hold at FF is +6.5 ps on the
scan paths into chain 6's readout words and +14.9 ps at the sample
corridors, and no pin is over its slew limit.

P43's detailed route (``make promontory-route THREADS=14``) ran without a
cap and ended with no violation after 39 iterations in 1 h 51 min, as
P40's did::

  14973 1148 568 52 13 12 12 10 6 6 6 6 4 4 5 4 4 4 2 2 2 2 2 2 2 2 2 2 2 2 1 1 1 1 1 1 1 1 0

The repair stage's first session extracted it, and its functional round
read these figures and made these repairs (``build/promontory/repair/func/figures.rpt``)::

  func                       before     repaired
  setup_wns_ss_ps              -7.9          2.2
  setup_tns_ss_ps             -46.1          0.0
  hold_wns_ff_ps                1.5          5.3
  max_slew                     17.0          0.0
  cells_added                                 29
  nets_changed                                57

The guard bands held hold: +1.5 ps at FF in ``func`` where P40 read
-8.9 ps, and the shift round found no hold miss (+11.9 ps at FF). They did
not hold the correlation outputs or the slew. The outputs lost 39 ps from
the global route (+31.1 to -7.9 ps at ``corr_data[503]``, 11 endpoints),
and 17 pins were over the slew limit, up to 378.3 ps at the port buffers
of the correlation outputs. Read in a scratch session on the stage's
extraction, every one of those pins lies at the far end of a wire of 125
to 172 um (half perimeter of its pins) from a BUFx3 that placement's
repair had put down::

  output14187/A     len 170.3 um driver place5866 BUFx3_ASAP7_75t_R
  output14576/A     len 172.3 um driver place10061 BUFx3_ASAP7_75t_R
  g_corridor[3].g_sample_stage.sample_register[23]$_DFF_P_/D   len 168.2 um driver place13166 BUFx3_ASAP7_75t_R
  place5998/A       len 125.8 um driver place10970 BUFx3_ASAP7_75t_R

On ``corr_data[503]`` that last wire gives 184.6 ps of slew at its driver
and makes the next BUFx3 take 136.4 ps to drive 1.9 fF. A slew margin
cannot find such a wire on the global routes' parasitics, so the next
change splits every wire longer than 100 um in the global route stage's
repair (``route_max_wire_length``); it was tried at the global route only
(P44, below).

The functional round's 29 cells (15 slew buffers, 2 setup buffers, 12
hold buffers to its 5 ps margin) and four Vt swaps changed 57 nets, and
the shift round then routed every signal net again from its guides. That
route ended with no violation in 1 h 40 min at 14 threads (14,826 after
its first iteration), and the stage's own extraction read, in ``shift``,
hold +10.8 ps at FF and one pin over the slew limit. The final stage's
timing on its extraction reads setup +3.8 ps at SS and hold +3.2 ps at FF
in ``func``, with 86,386 cells, 12,139 flops, 82.79% utilization by the
flow's count and 95.5% RVT cells. The worst hold at SS is +14.8 ps at
corridor 7's sample registers. P43 is the first top with a repair after
its route that routed clean; from the routed database to its views, GDS
and picture ``make promontory`` took 1 h 52 min. A whole run of the
sign-off command with ``--record`` (10 cores) was started on it and had not
ended when this record was written, so it is no sign-off. The checks it
had finished after 16 min read::

  FAIL  slack        36 of 37 items passed
        fail pending/*: nothing fails under the pending row promontory:slack: remove the row
  OPEN  electrical   11 of 13 items passed
        fail slew/func/SS: 1 pins over; worst output14169/A 0.3585 ns (at most 0.32)

and lock, size, placement, grid, design, structure, equiv, coverage,
bench, macros, parasitics, corners, crossings, rtl, power, lvs, gatesim,
routing, exceptions, clocks, constrained, sdc and mutants passed. Its
timing reports give setup +1.2 ps at SS in ``func`` (the result stream's
gate enable), +7.2 ps at ``corr_data[549]``, hold +3.2 ps at FF
(``g_chain[6]``'s ``readout_word[57]``) and +17.3 ps at SS, and in
``shift`` setup +196.4 ps and hold +17.3 ps at SS and +3.2 ps at FF. The
slack row left ``signoff/pending``, as the command asks. DRC, ``ir`` and
the record had not reported.

P44 is that change alone, the global route stage of the present flow on
P43's tree, in a trial build folder at one thread (58 min, and 1 min 12 s
for the shift session). The split wires took 1,952 buffers in 1,490 nets
where P43's slew repair took 319 in 169, and the stage's setup repair
started from -64.3 ps in place of -43.3 ps and ended at -0.001 ps with 97
buffers and 292 Vt swaps. The hold repair added 1,518 buffers and the
shift session 5 (``rst_n`` again from -51.0 to +43.2 ps at SS). The stage
ended with no overflow, setup -0.1 ps at SS on its constraints, hold
+13.7 ps at FF (P43: +6.5 ps) and 87,837 cells, 1,480 more than P43. Its
detailed route was not run, so whether the split wires keep the outputs
and the slew within their limits after the route is not known.

4. P43 at sign-off, and the electrical ECO (P45)
================================================

P43's whole run of the sign-off command with ``--record`` (10 cores)
ended 30 min after it started, after the records of section 3 had been
written. Its verdict was FAIL only because ``signoff/pending`` still held
the slack row, which it asked to remove; every other check passed but two,
both on the pending list::

  OPEN  ir           0 of 2 items passed, 786 s
        fail drop/VDD: 3.6816 % (at most 2), 25.8 mV at u_tile4 (84.78, 174.237)
        fail drop/VSS: 3.8726 % (at most 2), 27.1 mV at u_tile1 (254.556, 35.613)
  OPEN  electrical   12 of 14 items passed
        fail slew/func/SS: 1 pins over; worst output14169/A 0.3585 ns (at most 0.32)
  PASS  drc          ran 258 rules, 0 violations, 1,792 s
  PASS  lvs          0 shorts, 0 opens, 0 of 1532 ports without a label

The one slew pin is the input of a correlation output's port buffer. A
probe on P43's final database read its net: a 170 um wire (45.2 fF) from
``place10047``, a BUFx3 that placement's repair had put down at (168,
126) um, to ``output14169`` at (338, 127) um. The buffer's own output
slew is 257.7 ps at SS and the wire takes it to 358.5 ps; the path has
+73.8 ps of setup, so no timing repair touches it. The same probe swapped
the driver's flavour: LVT left 323.4 ps, and SLVT cleared the limit (about
304 ps, from the wire's share of the slew, which is the same at every
flavour). Since every flavour of a cell has the same outline, pins and
metal, that fix needs no wire.

``flow/eco.tcl`` is that fix as a make stage, ``make promontory-eco``,
between the repair and the finish, for a block that sets ``BLOCK_ECO``
(the top only; the tile's stamps are unchanged). It gives each driver of
a pin over its slew or capacitance limit the next faster flavour of its
own cell until the pin passes, in ``func`` and then in ``shift``, each in
a session of its own on the repair's extraction, and fails where a worst
slack falls below the repair's margin or a total slack gets worse. Its
first run swapped nothing: the regular expression that picked the pins
out of the check report matched across a line break and returned the
report's rule line. The same fault sat in the leakage recovery's set-back
of swaps that break a slew limit, and both are fixed (commit c0ff6f3);
the tile's recovery, run again, came out byte for byte as before.

The wire split of P44 was taken out of the global route stage again
(commit 92382da), since the repair after the route had already mended the
pins that it aimed at with 29 cells. Without it the global route stage is
that of commit 46bcacd, and rebuilt at 7 threads (33 min 15 s) its
database came out byte for byte as P43's (sha256 ``a04439ac...``), so
make kept P43's routed and repaired databases and ran only the new stage
and the finish.

P45 is P43 with that stage (commit c0ff6f3, ``make promontory
THREADS=8``, 6 min from the repaired database to views, GDS and picture).
The stage's report (``build/promontory/eco/func/figures.rpt``)::

  func                          start      swapped
  setup_wns_ss_ps                 3.8          3.8
  hold_wns_ss_ps                 14.8         14.8
  hold_wns_ff_ps                  3.2          3.2
  electrical_violations             1            0
  place10047  BUFx3_ASAP7_75t_R  BUFx3_ASAP7_75t_SL

and in ``shift`` setup +196.4 ps at SS and hold +10.8 ps at FF, before
and after. The final stage reads setup +3.8 ps at SS, hold +3.2 ps at FF,
86,386 cells (one SLVT) and no pin over a limit.

A whole run of the sign-off command on P45 with ``--record`` (11 cores,
27 min) gave::

  SIGNOFF OPEN promontory (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with setup +1.2 ps at SS and hold +3.2 ps at FF in ``func``, +196.4 and
+3.2 ps in ``shift``, no pin over a limit, DRC clean (0 of 258 rules
broken, 1,618 s), LVS and routing clean, and ``ir`` at 3.682% on VDD and
3.873% on VSS at the same two tile centre nodes as P43 (the ``tool:`` row
of ``signoff/pending``). The electrical row left ``signoff/pending``.

The project's own checks (``make checks THREADS=3``, 28 min) were run on
P45. They pass utilization (54.75% against 53%), channels, the Vt mix of
both levels and their recoveries, the drop onto the tiles (1.051% on VDD,
1.935% on VSS), scan shift through all 85 chains and the assertions, and
miss flat timing and the clock check at SS. The clock check finds the
flops of tiles 2 to 5 up to 43.7 ps ahead of the top's mean register
arrival (530.5 ps), against a bound of 30 ps, as on P43.

Flat timing first read hold misses that sign-off did not: -23.3 ps at FF
from ``u_tile0``'s ``response_data[20]`` register into ``g_chain[0]``'s
``readout_word[20]``, a path with +42.7 ps when the tile is timed by its
FF view. The check read the tiles' SPEF with ``-path`` and then the top's,
and the top's part of each net that crosses a tile's edge replaced the
tile's part: 2,410 drivers were partly annotated, and the tile's port
buffer on that path saw 0.0 ps of wire. ``checks/flat_spef.py`` now joins
both parts at the tile pin into one SPEF, and the check fails while any
driver with a load lacks parasitics (commit 7e2b391). The 5,759
unannotated drivers that remain have no load: 5,718 CTS dummy loads, 16
tie cells and 25 unused bus inputs. A SPEF with one boundary net's top
half removed, and one with a garbled line, each fail the check with exit
2. The figures on P45 before and after are given in the next table
(``make checks-flat-timing THREADS=2``, 11 min).

==============================  ======================  ======================
Figure                          tiles' SPEF by path     joined SPEF
==============================  ======================  ======================
partly annotated drivers        2,410                   0
setup, ``func``, SS             -46.3 ps (TNS -645.2)   -54.4 ps (TNS -281.1)
hold, ``func``, SS / FF         -32.4 / -23.3 ps        +16.2 / +3.2 ps
hold, ``shift``, SS / FF        -15.6 / -1.3 ps         +35.9 / +10.8 ps
setup, ``func``, FF             +179.8 ps               +131.9 ps
==============================  ======================  ======================

Hold now meets at every corner and mode, and at FF equals sign-off's
+3.2 ps. One setup miss is real: 10 endpoints at SS in ``func``, 8 of them
``scan_in`` wires from the south edge into the tiles' first scan flops.
``scan_in[71]`` has 5.7 kOhm and 34 fF of top wire from its port buffer
to ``u_tile7``, and the tile's first hold buffer takes 221 ps on that
edge. The other two are the tiles' ``u_input/held_first`` (``u_tile2``
-9.2 ps, ``u_tile0`` -2.3 ps). Sign-off, which times each tile by its
Liberty view, passes them. Repeaters on the long ``scan_in`` wires at
the top would shorten that edge; they were not tried, since they need the
top routed again.

5. The tiles' clock legs and the long wires into the tiles (P46)
================================================================

P45 left two of the project's own checks missing at the top: the clock
check at SS (tiles 2 to 5 up to 43.7 ps ahead of the top registers' mean)
and flat timing at SS (``scan_in`` wires into the tiles' first scan
flops, -54.4 ps). Both causes lie in the routed wires, so both fixes were
put into the repair after the route, whose detailed route already routes
every signal net again (commit 7943544):

- **Clock trim.** The clock tree stage had left rows 1 and 2 (tiles 2 to
  5) 12 ps ahead of rows 0 and 3 on placement estimates, short of one
  delay buffer (19.5 ps), so it trimmed no row (floorplan section 7.1).
  The routed wires made that lead 20 to 44 ps. The repair's functional
  round now takes, for each corridor buffer, the mean over its two tiles of
  the latest flop (pin arrival at SS plus the view's
  ``max_clock_tree_path``) against the top registers' mean late arrival,
  and puts as many BUFx2 LVT delay buffers ahead of the corridor buffer as
  bring that mean within half a buffer.
- **Long wires into macro pins.** A two-pin wire from a driver to a tile
  or SRAM input longer than 100 um (``macro_wire_length``) gets BUFx4
  repeaters at even steps on the straight line back to the driver, each
  moved clear of the macros before legalization.

The functional round on P45's routed database (``make promontory
THREADS=12``, the route stage unchanged) read::

  [INFO FLW-0091] Macros on clkbuf_corridor0_1: latest flops -11.5 +0.6 ps from the registers' mean 531.4 ps, 0 delay buffers
  [INFO FLW-0091] Macros on clkbuf_corridor1_1: latest flops -30.7 -32.7 ps from the registers' mean 531.4 ps, 2 delay buffers
  [INFO FLW-0091] Macros on clkbuf_corridor2_1: latest flops -26.3 -21.5 ps from the registers' mean 531.4 ps, 1 delay buffers
  [INFO FLW-0091] Macros on clkbuf_corridor3_1: latest flops +9.0 +2.9 ps from the registers' mean 531.4 ps, 0 delay buffers
  [INFO FLW-0095] 115 repeaters on 81 long wires into macro pins

The 81 wires are 72 ``scan_in`` wires and the four ``response_select``
wires of most tiles, 100 to 219 um long. With the round's own repairs the
round added 147 cells, changed 258 nets and read setup +1.5 ps at SS and
hold +5.3 ps at FF, on extracted wires for unchanged nets and Steiner
estimates for changed ones. The shift round found nothing to repair, and
the route of every signal net from its guides ended with no violation
after 39 iterations in 1 h 52 min at 12 threads::

  15100 1376 622 42 12 11 11 10 6 6 6 6 4 4 5 4 4 4 2 2 2 2 2 2 2 2 2 2 2 2 1 1 1 1 1 1 1 1 0

Once routed, the repeaters made the scan wires slower, not faster. The
ECO stage's start read setup -32.3 ps at SS (TNS -92.8 ps), on
``u_tile6/scan_in[8]`` among others::

  1  18.38  153.56   71.53   955.85 ^ scan_in[62] (in)
  1   6.11   25.15   76.74  1032.59 ^ wire2312/Y (BUFx12_ASAP7_75t_R)
  1  17.43   82.51   68.82  1101.41 ^ macro_wire_98/Y (BUFx4_ASAP7_75t_R)
  1   7.26   41.53   96.52  1197.93 ^ macro_wire_97/Y (BUFx4_ASAP7_75t_R)
                 45.86    7.34  1205.27 ^ u_tile6/scan_in[8] (correlator_tile)

P45 had that pin at 1103.1 ps (slack +70.1 ps), so the two BUFx4 stages
and their routed wires cost 102 ps more than the one BUFx12 driving the
whole wire. A
BUFx4 is too weak for a 70 to 100 um segment of these routed wires (17.4
fF); the repair's setup repair had passed them on the Steiner estimates.
A probe on the final database that swapped the seven repeaters on failing
paths to SLVT gave setup +0.2 ps at SS, so the ECO stage now also mends
setup: each cell on the worst path to an endpoint under 5 ps
(``eco_setup_margin``) takes the next faster flavour, a round at a time
(commit e51c05c). On P46 its first round swapped 30 cells (12 of the new
repeaters, 7 of the scan wires' BUFx12 drivers, the 6 cells of the result
stream's gate-enable path and 5 others) and took setup from -32.3 to +5.1 ps at SS, with hold at SS and
FF unchanged in ``func`` and at FF in ``shift`` (9.2 ps); its shift
session read the swaps' hold at SS from 34.6 to 27.9 ps. The stage's
electrical swap of ``place10047`` stands as on P45.

P46's final stage reads setup +5.1 ps at SS and hold +3.2 ps at FF in
``func``, 86,504 cells (9 SLVT, 95.4% RVT), 12,139 flops and 82.80%
utilization by the flow's count; from the routed database to views, GDS
and picture the two ``make promontory THREADS=12`` runs took 2 h 10 min
and 7 min.

The project's own checks on P46 read (``make checks-clock-tree
checks-flat-timing THREADS=3``, 15 min):

==============================  =======================  =======================
Figure                          P45                      P46
==============================  =======================  =======================
clock check at SS               miss, tiles 2 to 5       pass
tile flops against the top      -43.7 to +9.5 ps         -27.6 to +9.9 ps
registers' mean, SS
same at TT / FF                 -20.1 to +33.1 /         -2.3 to +32.9 /
                                -6.0 to +46.4 ps         +10.8 to +46.3 ps
top registers' skew at SS       54.9 ps                  56.7 ps
tile pins' spread at SS         41.7 ps                  23.4 ps
flat setup, ``func``, SS        -54.4 ps (TNS -281.1)    -39.7 ps (TNS -148.9)
flat hold, ``func``, FF         +3.2 ps                  +3.2 ps
flat, ``shift``, SS and FF      pass                     pass
==============================  =======================  =======================

The clock check now passes at all three corners. Flat setup is better by
14.7 ps but still misses, on the same kind of path. The worst,
``scan_in[56]`` into ``u_tile6``, has the port (70.1 ps), ``wire2324``
(BUFx12, 78.6 ps), one repeater ``macro_wire_88`` (BUFx4 RVT, 105.5 ps,
not on a path that the ECO took) and then the tile's first buffer
``input3090``, which still takes 148.9 ps on the edge of the last
segment. The flat check's input delay also counts from a register at the
mean arrival of every flop of the hierarchy, which the trim moved from a
top register at 530.8 ps to a tile flop at 542.4 ps; 11.6 ps of the miss
comes from that reference. Sign-off, which times each tile by its view,
passes these paths: the view's setup arc at ``scan_in`` does not grow with
the slow edge as the tile's first buffer does in the flat netlist. The
fix at the cause is a strong repeater beside each tile pin, so that the
tile's own first buffer sees a fast edge, which needs the repair's route
again and was not run.

A whole run of the sign-off command on P46 with ``--record`` (7 cores,
44 min, of which DRC 2,587 s) gave::

  SIGNOFF OPEN promontory (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

with these figures from its report:

==============================  ======================  ======================
Figure                          P45                     P46
==============================  ======================  ======================
setup, ``func``, SS / TT / FF   +1.2 / +120.9 /         +4.3 / +138.6 /
                                +182.5 ps               +191.8 ps
hold, ``func``, SS / TT / FF    +17.3 / +10.3 / +3.2    +15.0 / +10.2 / +3.2
                                ps                      ps
setup / hold, ``shift``         +196.4 / +3.2 ps        +193.0 / +3.2 ps
port registers' spread,         17.8 / 21.6 / 26.5 ps   16.7 / 20.0 / 25.2 ps
SS / TT / FF
clock slew at TT                43.2 ps                 42.5 ps
placed cells                    86,370                  86,488
power on the workload, TT       256.34 mW               256.34 mW
TT leakage                      1.0567 mW               1.0570 mW
``ir``, VDD / VSS               3.682 / 3.873%          3.682 / 3.873%
DRC, LVS, router                0 (258 rules), pass, 0  0 (258 rules), pass, 0
==============================  ======================  ======================

The project's own drop check reads 1.062% on VDD and 1.935% on VSS on
P46 (``make checks-ir``), and utilization (54.75%), channels (8.856 um)
and scan shift through all 85 chains pass, as on P45.

6. Strong repeaters at the tile pins and the views' missing derate (P47)
=========================================================================

P46's flat misses were read stage by stage (probe with OpenSTA on the
flat check's joined SPEF). On the worst, ``scan_in[56]`` into
``u_tile6``, the port's driving cell drove 17.4 fF to ``wire2324``
(70.1 ps, 159.4 ps of slew), ``wire2324`` (BUFx12) then took 78.6 ps on
that edge, the BUFx4 repeater ``macro_wire_88`` took 75.7 ps and left
170.1 ps of slew at the tile pin, and the tile's first buffer
``input3090`` took 98.9 ps on it. The eight scan ports of tiles 6 and 7
run 85 to 137 um to their first load. The one miss off the scan wires,
``u_tile0``'s ``held_first`` (-3.4 ps), lies behind ``u_tile0/rst_n``,
which the view read at +29.8 ps: 33.2 ps better than flat. The tile's SS
view written with its constraints' 5% derates and again with them set
to 1 came out the same but for its name (probe on T13), so
``write_timing_model`` leaves the derates out; 26.0 ps of the gap is the
derate on the 301.8 ps data path and 219.9 ps clock path behind the pin
(the tile's own timing at SS without derates), and the rest the pin's
90 ps edge, which the view's setup arc does not follow. The finding is G14
of the design review.

Two changes followed:

* commit ee24c96: the repair's long wires into macro pins get their first
  repeater beside the pin and BUFx12 in place of BUFx4 (196 repeaters on
  81 wires), and each input port whose one load lies more than 80 um away
  gets a BUFx12 beside the port (8 scan ports). A trial of the
  functional round on P46's route gave every scan pin of tiles 4 to 7 14
  ps of slew on placement estimates, against 58 to 103 ps before.
* commit 00adf87: the ECO's setup pass also takes the cells of the worst
  path to each tile input pin under 40 ps at SS to their next faster
  flavour, and the leakage recovery keeps those pins' slack (commit
  cf271d5, see below). A trial on P46's repaired database with a margin of
  30 ps (56 swaps) brought flat setup at SS from -39.7 to -3.2 ps, with
  ``held_first`` met and two scan wires that still had BUFx4 repeaters
  left.

P47 is P46's routed database (P43's route) with both changes, built by
``make promontory-repair THREADS=12`` and then ``make promontory
THREADS=12`` in the main build folder. The functional round added 236
cells and changed 360 nets (setup +0.4 ps at SS and hold +5.3 ps at FF on
Steiner estimates), and the route of every signal net from its guides
ended with no violation after 39 iterations in 6,777 s (1 h 53 min)::

  15006 1282 627 42 12 11 11 10 6 6 6 6 4 4 5 4 4 4 2 2 2 2 2 2 2 2 2 2 2 2 1 1 1 1 1 1 1 1 0

Routed, the BUFx12 chains read -57.4 ps at SS in the views (TNS -172.8
ps), each 100 um step taking 62 to 86 ps on its routed wire. The ECO
with a margin of 30 ps swapped 94 cells and gave setup +6.6 ps at SS,
and flat timing then missed only ``held_first`` by 2.2 ps, since
``u_tile0/rst_n`` stayed above 30 ps in the view. With 40 ps the ECO
swapped 125 cells (73 RVT to LVT, 22 RVT to SLVT, 30 LVT to SLVT, among
them ``place10047`` for its slew) in two rounds: setup -57.4 to +6.6 ps
at SS, hold unchanged (+17.0 ps at SS and +3.9 ps at FF in ``func``,
+8.5 ps at FF in ``shift``). The tile pins' worst slack stays at 24.9 ps,
on ``u_tile7/scan_in[8]``, whose four BUFx12 cells are all SLVT already.
P47's final stage reads setup +6.6 ps at SS, hold +3.9 ps at FF, 86,593
cells (95.3% RVT, 4.6% LVT, 52 SLVT) and 82.83% by the flow's count. The
project's own checks on P47 read (``make checks-flat-timing
checks-clock-tree THREADS=2``, and utilization, channels, ir and scan
shift at 2 threads):

==============================  =======================  =======================
Figure                          P46                      P47
==============================  =======================  =======================
flat setup, ``func``, SS        -39.7 ps (TNS -148.9)    +4.1 ps
flat hold, ``func``, SS / FF    +19.0 / +3.2 ps          +20.3 / +3.9 ps
flat setup, ``func``, FF        pass                     +158.4 ps
flat ``shift``, SS              pass                     setup +205.0, hold
                                                         +41.9 ps
flat ``shift``, FF              pass                     setup +543.0, hold
                                                         +11.6 ps
clock check, SS / TT / FF       pass                     pass
tile flops against the top      -27.6 to +9.9 ps         -25.3 to +10.9 ps
registers' mean, SS
same at TT / FF                 -2.3 to +32.9 /          -0.3 to +33.5 /
                                +10.8 to +46.3 ps        +10.3 to +46.8 ps
top registers' skew at SS       56.7 ps                  56.8 ps
drop onto the tiles, VDD / VSS  1.062 / 1.935%           1.062 / 1.936%
utilization (own count)         54.75%                   54.78%
==============================  =======================  =======================

Flat timing now passes at SS and FF in both modes, and channels (8.856
um) and scan shift through all 85 chains pass as before.

A whole run of the sign-off command on P47 with ``--record`` (7 cores,
46 min, of which DRC 2,540 s) gave::

  SIGNOFF OPEN promontory (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

==============================  ======================  ======================
Figure                          P46                     P47
==============================  ======================  ======================
setup, ``func``, SS / TT / FF   +4.3 / +138.6 /         +9.3 / +139.2 /
                                +191.8 ps               +192.0 ps
hold, ``func``, SS / TT / FF    +15.0 / +10.2 / +3.2    +17.0 / +10.8 / +3.9
                                ps                      ps
setup / hold, ``shift``         +193.0 / +3.2 ps        +205.0 / +3.9 ps
port registers' spread,         16.7 / 20.0 / 25.2 ps   19.4 / 21.0 / 26.0 ps
SS / TT / FF
clock slew at TT                42.5 ps                 43.9 ps
placed cells                    86,488                  86,577
power on the workload, TT       256.34 mW               256.34 mW
TT leakage                      1.0570 mW               1.0606 mW
``ir``, VDD / VSS               3.682 / 3.873%          3.682 / 3.873%
DRC, LVS, router                0 (258 rules), pass, 0  0 (258 rules), pass, 0
==============================  ======================  ======================

The worst setup path at SS is now ``corr_data[549]`` from its corridor
register (+9.3 ps). The new repeaters and the ECO's faster flavours cost 3.6 uW of TT leakage,
which the top's recovery (``runs/leakage.rst``) takes back in part. The
recovery's first run on P47 held only the worst tile pin's slack and set
back 79 of the ECO's 125 swaps, the cells of ``rst_n``'s path among them;
it now holds the total slack below 40 ps over every tile pin (commit
cf271d5).
