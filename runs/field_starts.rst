.. ===========================================================================
.. field_starts.rst : field-start rules and STATUS timing, and their runs
.. ===========================================================================

=========================================
Field starts and STATUS, tests and layout
=========================================

1. Faults
=========

Two faults of the top's control were found after P47, and both are mended
in commit 0fb8909. The tile is unchanged.

A ranking could hold sectors of two training fields. In ABSORBING, a start
inside a drop window was dropped on any chain, and a dropped start left a
joined chain's subfield count running, so a chain that had not absorbed
took its remaining sectors from the next field's samples. A start on a
joined chain that had not absorbed also restarted it when another joined
chain had already absorbed, whose own start of that field was then
dropped. In both cases ``STATUS`` read as after a harmless drop. The
field control now makes such a chain leave the field, which sets
``STATUS.MISSING`` with ``STATUS.DROPPED``, and a 16-cycle restart window
makes a chain that restarted just ahead of a start dropped on an absorbed
chain leave as well (specification 4.3, rules 4 and 5). A drop window no
longer decides starts while a field is open.

``STATUS`` showed its flags one cycle after the state and chains that the
same event changed, because the flags pass two registers (the pulse and
the sticky bit) and the state and chains one. The register file now takes
the state and the joined and absorbed chains one cycle late too.

2. Tests before and after
=========================

Three new model cases and the directed tests of ``+test=fields`` were run
on a copy of the RTL of commit e721da8 and on the mended RTL, with the
simulator command that sign-off uses. The results are given in the next
table.

====================================  ==============================  =========
Run                                   RTL of e721da8                  Mended
====================================  ==============================  =========
review, ``leave_in_drop_window``      BENCH FAIL, 44 errors           PASS
review, ``leave_before_drop``         BENCH FAIL, 57 errors           PASS
review, ``leave_after_restart``       BENCH FAIL, 63 errors           PASS
review, ``restart_at_done``           BENCH FAIL, 41 errors           PASS
``+test=fields``                      BENCH FAIL, 62 errors           PASS
====================================  ==============================  =========

In ``leave_in_drop_window`` (chain 0 at full rate, chain 1 at half rate,
chain 1's next start 8 cycles after chain 0's dropped one), the old RTL
ranked chain 1's sector 2 from the next field's samples. The STATUS tests
read the word eight times back to back and move the event one ``clk``
cycle later each trial, until a read crosses the event. On the old RTL
they read ``07070000`` after an abort in STREAMING (IDLE without
ABORTED), ``01010201`` for an absorption in the cycle of a dropped start,
and ``01030401`` where chain 1 now leaves. Two earlier directed tests had
encoded the mixing as intended, and now expect the leave. The case
``restart_at_done`` changes: chain 0's start comes in the cycle in which
chains 1 and 2 absorb, so chain 0 leaves and 4 records are ranked, not 6.

The model now decides every start of a cycle on the windows as they stood
at its start. It had counted a drop earlier in the same cycle as a running
drop window, which no committed case reached. Every case's ``expect.hex``
gains the ``STATUS`` chains, and the bench checks the whole word after
each case. The model's tests pass (55).

The ranking time of a field that a chain leaves after the others' last
response counts from the leaving start (specification 4.5), and the bench
measured it only from group 139 until commit 211b8fd. That commit adds the
model cases ``leave_long_after`` and ``leave_just_after`` (chains 0 and 2
at full rate, chain 5 at half rate, S = 3, chain 5's next start 200 and 8
cycles after the others absorb) to the review list, and the same two
trials to ``+test=fields``, which also require that the count runs from
chain 5's start. On the RTL of commit 0fb8909 the first beat came 181
cycles after the leaving start (381 after group 139) and 200 cycles (208),
against S*W + 80 = 224. With the leave's clear of the joined bit removed
from ``field_control`` in a copy of the RTL, ``+test=fields`` failed with
79 errors (ranking 347 cycles, chain 5's sectors in the records, STATUS
``25250300``), and the bench before the commit failed ``leave_long_after``
at 381 cycles, counted from group 139.

3. Sign-off groups and own checks on the RTL
============================================

``signoff run signoff/promontory.toml --only
lock,design,bench,mutants,coverage -j 4`` passed in 11 min 31 s: 12 of 12
bench items, lines 99.46% and branches 98.32%, mutants 29 of 30 (one set
aside) and 19 of 20 in control logic. The control survivor, number 103,
holds ``joins`` at 1 on a chain that has absorbed, whose joined bit is
already 1, whose counters no longer count, and which cannot be in a join
window. It is equivalent by that reasoning, but the command's proof did not
decide it within its time. An assertion bound into ``field_control``
(``checks/assertions/field_control_assertions.sv``) now requires that a
chain joins only while it is not joined, and ``make
checks-assertion-mutants`` puts the survivor's change into every chain's
field control: the assertion fired in ``+test=review`` (the bench had
passed ``+test=workload`` with the mutant in). The silent runs of the top
pass with it bound, and reach its cover of starts on absorbed chains
while a field is open. The other survivor, number 15, is the tile's
response write enable, which ``make checks-assertion-mutants`` catches by
its assertion in ``+test=review``. ``.ci/run`` on a clean clone passed in 16 min 31 s
while the tile's detailed route ran beside it. ``make
checks-status-flags checks-reset-overlap checks-assertions
checks-assertion-mutants`` pass, the top's assertion runs taking 17.7 s
(review) and 21.8 s (fields).

With the bench of commit 211b8fd the same groups passed again (``-j 2``,
23 min 41 s beside the top's detailed route) with the same figures: 12 of
12 bench items, lines 99.46%, branches 98.32%, mutants 29 of 30 and
control 19 of 20 (survivors 15 and 103), and so did the four assertion
checks above.

4. Layout
=========

The tile was rebuilt from an empty build folder at the thread counts of
T13 (T14). Its final stage reads setup +23.7 ps at SS and hold +10.6 ps
at FF, and whole sign-off runs with ``--record`` give SIGNOFF PASS on the
tile (26 checks) and on its leakage recovery (28 checks, T14L), with
T13's and T13L's figures.

The top of commit f668079 (P48) was built on it at 10 threads. Its stages
are compared with P43's, the last top built from its floorplan, in the
next table.

===============================  ==================  ==================
Figure                           P43                 P48
===============================  ==================  ==================
placed setup at SS (TNS)         -32.8 ps (-113 ps)  -19.9 ps (-95 ps)
placed hold at FF                -6.8 ps             -6.6 ps
tree setup at SS (TNS)           -7.1 ps (-8 ps)     -0.5 ps (-1 ps)
tree hold at FF                  +4.9 ps             +4.7 ps
cells after the tree             82,781              82,806
global route setup at SS         -0.1 ps             -0.3 ps
global route hold at FF          +6.5 ps             +5.8 ps
cells after the global route     86,357              85,922
===============================  ==================  ==================

The global route's setup repair started at -45.4 ps at SS, worst at
``u_engine_control.drop_count[2]``, which the start rules now reach
through the absorbed state of every chain, and ended at +0.08 ps with 103
buffers and 332 cells resized. Its hold repair found 2,618 endpoints at
FF (-5.6 ps, TNS -25.9 ps) and reroutes the changed nets globally after
each buffer. It inserted 2,701 hold buffers in 53 minutes, against P43's
1,516, and the shift session 9 more. After both the global route reads
setup -0.3 ps at SS (TNS -0.3 ps), hold +5.8 ps at FF and +19.3 ps at SS,
with no overflow (M2 26.5%, M3 29.5% of their resources) and 919,348 um of
wire.

The detailed route ran again from the global route at 14 threads
(``make promontory-route``, 3 h 51 min) and ended at its last iteration, the 60th,
with one M2 spacing violation at an SRAM's read-data pin
(``g_chain[0]``'s ``sram_read_data[63]``). Its violations by iteration
were these::

  15765 1304 590 69 8 8 5 5 5 3 3 3 3 3 4 4 3 3 3 3 3 3 3 3 3 3 3 3 3 2
  2 2 2 2 2 2 2 1 1 1 1 1 1 1 1 1 1 1 1 1

The first two iterations took 79 and 80 minutes, against P40's 36 and 45
minutes, and the rest about one minute each. The repair stage's
extraction read the routed top at -26.2 ps setup at SS (TNS -119.8 ps),
-19.2 ps hold at FF (TNS -271.8 ps, 213 endpoints) and 28 slew misses.
Its functional round trimmed the tiles' clock legs (two delay buffers, on
the first two rows, which were 17 to 26 ps ahead of the registers' mean
of 525.7 ps), put repeaters on long wires into the tiles and beside long
input ports, and repaired to setup +0.3 ps at SS and hold +5.0 ps at FF
with no slew miss, on Steiner estimates for the 827 changed nets. It
added 467 cells, 228 of them BUFx2.

The flat check with its new reference ran on the routed top before the
repair (a trial folder that links the route stage's netlist and the
repair's extraction with T14's final netlist and SPEF, ``CHECK_STAGE=route``).
At SS in ``func`` it takes the budgets of ``clk`` from a response store
flop of chain 4, with a mean of 489.8 ps over the top's own registers,
and misses setup by 77.7 ps (TNS -320.2 ps) on three paths from
``scan_in[63]``, ``scan_in[70]`` and ``scan_in[61]`` into tiles 6 and 7,
the long scan wires that the repair's repeaters and input buffers are for
(P46 missed by 39.7 ps on such paths before them). Hold passes at SS
(+12.7 ps in ``func``, +44.6 ps in ``shift``), and so does setup in
``shift``. Hold at FF misses by 13.9 ps in ``func`` (TNS -1,331.6 ps) and
by 16.3 ps in ``shift`` (TNS -1,560.5 ps). Of the 157 endpoints that miss
in ``func``, 131 are ``held`` flops of u_tile4's and u_tile6's input
stage behind their ``sample_data`` pins, the even chains' west ports,
which run straight into the tiles, and the rest are top registers
(sample corridors 3 and 5, chain 1's statistics engine), where the
repair's own reading at FF was -19.2 ps before its hold round. The view's hold check at
``u_tile4/sample_data[18]`` read +0.6 ps where flat timing reads -13.9 ps::

  sample_data[274] -> input14128 (BUFx2) -> u_tile4/sample_data[18]
  view:  arrival 282.0 ps, required 281.4 ps (tile clk pin 193.7 ps,
         hold arc 79.7 ps), slack +0.6 ps
  flat:  arrival 358.2 ps, required 372.1 ps (held[18] clock 360.9 ps),
         slack -13.9 ps

In the view tiles 4 and 6 each had 66 inputs under 20 ps of hold at FF,
and the other tiles none under 18.9 ps. The tile's views carry no derate
(design review G14), and the reference register of the flat check is
clocked 7 ps later than the flow's in this case. Commit 0568877 makes the
top's repair hold every tile input 20 ps clear of its view's check, by a
hold uncertainty of 28 ps at the tiles' clock pins in the repair's own
sessions (a trial moved the pin's slack by exactly 20 ps). The functional
round then found 386 hold endpoints instead of 213, added 796 cells (557
BUFx2) instead of 467 and changed 1,462 nets instead of 827, with the same
setup and hold figures. Read again in a trial session on the round's
database, with the routed extraction for unchanged nets, no wire on the
new ones and the constraints as written, every tile input has at least
25.1 ps of hold in its view (tiles 4 and 6: 25.5 and 25.1 ps) and at
least 21.0 ps of setup (u_tile6), which the ECO stage takes toward its
40 ps.

The shift round (``make promontory-repair THREADS=14``, commit 38d6e4e,
223 min) repaired nothing in ``shift`` and routed every signal net again
from its guides in 217 min, to 0 violations after 40 iterations::

  15936 1281 559 61 9 9 5 5 5 3 3 3 3 3 5 5 4 4 4 4 4 4 4 2 2 2 2 2 2 2 2
  1 1 1 1 1 1 1 1 0

Its extraction read ``shift`` at setup +411.2 ps at SS and hold -3.3 ps
at FF (TNS -5.1 ps), with two slew misses. The ECO stage (``make
promontory THREADS=14``) took setup at SS from -29.8 to +5.6 ps in ``func``
with 184 flavour swaps in two rounds, and the tile inputs' worst setup in
their views from 26.7 to 40.7 ps. It left hold at FF at -5.3 ps on one
endpoint and two slew misses, which flavour swaps cannot mend. The final
stage reads setup +5.6 ps at SS, hold -5.3 ps at FF, 86,718 cells and
82.82% of the core.

The sign-off command's whole run on P48 with ``--record`` (6 cores,
commit 38d6e4e) fails three checks, each in ``signoff/pending``:

* ``slack``: hold at FF, in both modes, -5.3 ps at one of 26,134
  endpoints, the scan input of g_chain[4]'s response store
  ``readout_word[78]``, fed from g_chain[6]'s ``readout_word[11]`` across
  the die through one BUFx3. Setup is +2.2 ps at SS in ``func``, +411.2 ps
  in ``shift``; hold is +19.7 ps at SS.
* ``electrical``: slew at SS of 0.3282 ns at ``output14478/A``
  (``corr_data[200]``, 47.2 fF from ``place6148``, a BUFx3 already in
  SLVT) and 0.3218 ns at ``output15127/A``, against 0.32 ns.
* ``crossings``: chain 84 (91 flops) ends on the first stage of the
  bus-hold synchroniser in the AHB slave, whose output then also feeds
  ``scan_out[84]``. The stitch by location has no rule against it; P47's
  placement happened not to end a chain there.

Every other check that had ended by the time of this record passed,
among them LVS, routing, power, clocks, the bench, coverage and
equivalence; ``ir`` stands open as the ``tool:`` row (3.6807% on VDD at
u_tile4's centre node, 3.8729% on VSS at u_tile1's), where ``make
checks-ir`` reads 1.050% and 1.936%.

The flat check, counted from the top's own registers, ran on P48's final
top at SS and FF in both modes. It passes ``func`` at SS (setup +2.2 ps,
hold +19.7 ps), ``shift`` at SS (+411.2 / +44.2 ps) and ``shift`` at FF
(hold +3.0 ps), and misses hold at FF in ``func`` by 5.3 ps at the same
scan input. No tile input misses any more: the 20 ps hold margin at the
tile pins closed the 157 endpoints of the trial before the repair.
Utilization (54.78%), channels (8.856 um), the clock check at SS, TT and
FF, scan shift through the 85 chains and the floorplan and scan check
passed on P48.

Each of the three misses needs a cell added or enlarged and a route of
the changed nets, and on the top the repair routes every signal net again
(3.6 h on this machine). The leakage recovery on P48 (P48L, ``make
promontory-leakage THREADS=4``) swapped 1,065 cells, took TT leakage from
1.05233 to 1.05076 mW and reads hold -2.0 ps at FF in ``func`` on its own
reading, the same scan input; its sign-off run and flat check had not
ended within the session.

The route ECO stage (``flow/promontory/route_eco.tcl``, commit 9609c94)
mends the three misses on the ECO stage's database, and its result is
P49. It inserted one BUFx2 ahead of the scan input of ``readout_word[78]``
(hold at FF -5.3 ps, +19.8 ps on the estimate), a BUFx4f half-way along
each of the two long wires (slew at SS 328.2 and 321.8 ps, 107.9 and 66.6
ps on the estimate), and swapped the places of chain 84's last two flops,
so that the chain now ends on the AHB slave's ``bus_hold`` register and
the synchroniser's first stage feeds that register's scan input, which
shift mode alone uses. It legalized the three new cells (0.8 um at most)
and routed the 9 changed nets on the wires of all others (``make
promontory-route_eco THREADS=14``, 162 min). The router's first
iteration, which with kept wires routes only nets without them but still
works over the whole die, took 77 min and left 56 violations, and the
second 71 min and left none. Its extraction reads the routed scan input at
+8.5 ps of hold at FF and the two buffer inputs at 74.3 and 47.2 ps of
slew, and the whole top at setup +5.6 ps at SS and hold +2.0 ps at FF in
``func``, with no slew or capacitance miss.

The final stage of P49 (``make promontory THREADS=14``) reads setup +5.6
ps at SS and hold +2.0 ps at FF, 86,721 cells and 82.82% of the core. The
sign-off command's whole run on P49 with ``--record`` (8 cores, commit
9609c94 with the three pending rows of P48 removed) passes ``slack``
(setup +3.0 ps at SS, +113.2 ps at TT and +176.0 ps at FF in ``func``,
+411.2 ps at SS in ``shift``; hold +19.7 ps at SS, +10.0 ps at TT and +2.0
ps at FF in both modes), ``electrical`` and ``crossings``, and every other
check that it ran (lock, size, placement, design, structure, grid, equiv,
rtl, bench, coverage, parasitics, corners, macros, LVS, power, routing,
gatesim, exceptions, clocks, constrained, sdc); ``ir`` stands open as the
``tool:`` row with the same figures as on P48 (3.6807% on VDD at u_tile4's
centre node, 3.8729% on VSS at u_tile1's). DRC passes on the deck's 266 windows (its notes put 173,528 markers in
18 rules that stock blocks break too), and the run ends SIGNOFF OPEN,
28 checks passed, with ``ir`` open. A first
whole run on P49 with those rows still in place was stopped once it had
shown that nothing failed under them any more.

The project's own checks ran on P49: flat timing at SS and FF in both
modes passes (``func``: setup +3.0 ps at SS, hold +19.7 ps at SS and +2.0
ps at FF; ``shift``: +411.2 / +44.2 ps at SS, hold +3.0 ps at FF), and so
do the floorplan and scan check (85 chains), utilization (54.78%),
channels (8.856 um), the clock check at SS, TT and FF and scan shift
through the 85 chains, chain 84 included in its new order.

P49's leakage recovery (P49L, ``make promontory-leakage THREADS=4``, 69
min) swapped 1,064 cells and took TT leakage from 1.05233 to 1.05076 mW;
its own reading is setup +5.7 ps at SS and hold +2.1 ps at FF in
``func``, and the Vt mix check passes on it (RVT 96.40%, SLVT 15 cells).
The flat check on P49L passes ``func`` at FF and ``shift`` at SS and FF
and misses setup at SS in ``func`` by 2.8 ps on ``result_ready`` into the
result stream's clock gate, whose input delay counts from the top
registers' reference at 526.4 ps, the kind of path that missed on P47L.
The recovery's sign-off run was not made within the session.

The floorplan and scan check (``make promontory-check``) ran on the top
for the first time, on P48's placed database. It passed the outline
(0.892:1), utilization, every macro's orientation, the 1,532 signal pins'
edges and layers and the routing layers, and missed 72 of 12,154 scan
flops: it traced only the top's own chains, so the flop that each tile
chain takes on its way to ``scan_out`` was in none. With the tile's chains
traced through its own database (commit ce49eac) all 85 chains pass, the
tile chains at 840 or 841 flops. With one tile's ``scan_out[4]``
disconnected in a copy of the database, the check misses chain 31.

The flat check's new reference was tried on P48's global-route netlists
with both levels' cells and no parasitics, the clocks propagated through
the cells alone. Read as they are, the constraints take the budgets of
``clk`` from an SRAM's clock pin, with a mean of 298.1 ps over every
register, tile flops and SRAMs included. Read through
``checks/top_registers.tcl``, they take them from a statistics engine
flop, with a mean of 365.6 ps over the top's own registers. The check's
guard stopped on the first reading ("the budgets of clk count from
g_chain[3].u_chain_unit.u_sram.u_ram/clk, a macro pin or a tile flop").
In estimate mode (``CHECK_PARASITICS=estimate``, no tree) the check runs
its copied constraints through and passes at SS in ``func``.
