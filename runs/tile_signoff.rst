.. ===========================================================================
.. tile_signoff.rst : tile sign-off runs T7 to T12
.. ===========================================================================

=============================
Tile sign-off, runs T7 to T12
=============================

T7 ran every check of ``signoff run signoff/correlator_tile.toml -j 6`` on
the routed tile of T6 and failed two::

  FAIL  structure  unread_input: 1 unread inputs not listed under [[allow]] what = "unread_input": test_mode
  ERROR record     runs/signoff.csv has no row for correlator_tile: run once with --record, and commit it

The tile's flops use synchronous resets, and its ``test_mode`` port is
declared for the scan interface that every level shares, so nothing inside
reads it. It is now listed under ``[[allow]]`` with that reason. T8 repeated
the whole run with ``--record`` and wrote the figures of
``runs/signoff.csv``::

  PASS  slack        30 of 30 items passed, 269 s
  PASS  drc          3 of 3 items passed, 1232 s
  PASS  mutants      2 of 2 items passed, 1236 s
  SIGNOFF PASS correlator_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures of T8 are given in the next table.

=======================================  ======================
Figure                                   T8
=======================================  ======================
setup slack, SS, ``func``                +27.0 ps
hold slack, FF, ``func``                 +3.6 ps
setup slack, SS, ``shift``               +5,599 ps (T7)
clock latency SS / TT / FF               305.8 / 220.3 / 173.8 ps (T7)
clock skew, port skew, clock slew        29.5, 12.1, 30.4 ps (T7)
utilization                              57.42%
cells after routing, registers           40,217 and 8,099
DRC, router violations, LVS              0, 0, pass
power at TT, IR drop                     25.7 mW, 0.43% (3.0 mV)
bench latency, coverage, mutants         11 cycles, 100% and 100%, 29 of 30
=======================================  ======================

The hold slack at FF is thin. Flat timing of the routed hierarchy, which
can read a few picoseconds worse than the tile alone, has not been run.

T9 rebuilt the tile from commit e9c9fc6 on a new machine (``make
correlator_tile THREADS=8``, 1 h 36 min to its views and GDS) after the
shared flow scripts gained the block hooks. Its database figures equal
T6's (setup +27.0 ps at SS, hold +5.9 ps at FF in the flow, 40,217 cells,
57.42%), and a whole run of ``signoff run signoff/correlator_tile.toml -j
4``, without ``--record``, gave the same verdict and figures as T8::

  PASS  drc          3 of 3 items passed, 1102 s
  SIGNOFF PASS correlator_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
  figures: ... power_mw=25.722 period_ns=0.888 setup_slack_ns=0.027016 hold_slack_ns=0.003637 ...

The top's views of T9 give the tile's clock a latency of 266.8 ps rising at
SS (the clock-tree path of its Liberty), the figure the top's tree aims at.

T10 is a whole run of ``signoff run signoff/correlator_tile.toml -j 3`` on
T9's database, once the GDS stream carried no time stamps (commit
7a5a2a8). The tile's GDS was streamed again from the same DEF, and two
such streams are equal files, so the top's level check can rely on it.
The verdict and figures are T8's again, and the record check found them
within 2% of ``runs/signoff.csv``::

  PASS  drc          3 of 3 items passed, 2214 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS correlator_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

T11 rebuilt the tile from commit f29bf01 on a new machine, whose build
folder started empty (``make correlator_tile THREADS=8``, 1 h 13 min to
its views, GDS and pictures). The tile's flow had not changed since T9,
and its database figures equal T9's (setup +27.0 ps at SS, hold +5.9 ps at
FF in the flow, router violations 0). Its SS view gives the clock a
latency of 266.8 ps again. A whole run of ``signoff run
signoff/correlator_tile.toml -j 3``, without ``--record``, took 21 min
and gave T8's verdict and figures::

  PASS  drc          3 of 3 items passed, 1252 s
  PASS  record       15 of 15 items passed, 0 s
  SIGNOFF PASS correlator_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

T12 is the tile at the 48-tap window (RTL of commit f4bda52), built in
the main build folder at 8 threads through its first detailed route and
at 6 threads from the global route on (commit 459bb75), whose hold
repair on the global routes keeps 18 ps. Its first route kept the tree's
10 ps there and left +2.9 ps of hold at FF on the extracted routes; with
18 ps the extracted routes read +10.6 ps, for 3,707 more hold buffers
(40,265 cells against 36,558). The outline follows from the synthesized
area at 58% and 2.5:1: a die of 160.920 by 64.800 um with a core of
158.760 by 62.640 um, against T11's 166.968 by 66.960 and 164.808 by
64.800 um. The detailed route took 45 min at 6 threads and ended with no
violation. A whole run of ``signoff run signoff/correlator_tile.toml
--record -j 3`` took 13 min on a clean worktree of commit 459bb75 with
the main build folder (its lock check had no lock folder to compare and
stands not applicable; the lock of the working copy is that of commit
f4bda52)::

  PASS  slack        30 of 30 items passed, 343 s
  PASS  drc          3 of 3 items passed, 778 s
  PASS  mutants      2 of 2 items passed, 795 s
  SIGNOFF PASS correlator_tile: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record

The figures of the run are given in the next table beside T11's.

==============================  ==============  ==============
Figure                          T11 (W = 64)    T12 (W = 48)
==============================  ==============  ==============
setup at SS                     +27.0 ps        +22.0 ps
setup at TT / FF                -               +139.4 / +204.6 ps
hold at SS / TT / FF            - / - / +3.6    +15.2 / +14.7 / +11.2 ps
synthesized cells               34,417          31,899
placed cells                    40,217          40,265
flops                           8,099           7,555
utilization                     57.42%          59.49%
power at TT                     25.722 mW       24.474 mW
IR drop                         0.43% (T8)      0.365%
clock latency at SS             266.8 ps        274.6 ps (view 251.8)
clock skew                      -               36.7 ps
router violations, DRC, LVS     0, 0, pass      0, 0, pass
==============================  ==============  ==============
