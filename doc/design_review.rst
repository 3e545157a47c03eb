.. ===========================================================================
.. design_review.rst : faults found in the architecture and their fixes
.. ===========================================================================

===========================
Promontory-CE design review
===========================

1. Review
=========

The architecture of Promontory-CE was reviewed before design work by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across the partition boundary and the corners, the clock and power
plans, and the design's own hazards. Only faults shown by a failing case
were kept, and each was then fixed in the specification. Cases R1 to R13
come from that review and C1 to C5 from a second reading of the
architecture. Cases W1 and W2 come from the review of the change of the
response window from 64 to 48 taps, which worked sector addresses, the
ranking of 168 candidates, the 12-word readout against the next subfield,
and the record and register fields through the RTL, the model and both
benches. Bench runs are named by their plusargs and belong to the
top-level testbench unless the tile bench is named. Flow runs are named by
their level and stage.

2. Findings
===========

The findings are listed in the next table, with the test or run that covers
each.

+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| Case  | Failing case                           | Severity  | Fix or reason for none                   | Covered by                   |
+=======+========================================+===========+==========================================+==============================+
| R1    | The response summed segments 1 to 4,   | serious   | The response sums segments 0 to 3, and   | +test=review,                |
|       | so most taps of the last term ended in |           | the fifth is the guard. Tap 47 ends at   | tile bench                   |
|       | the next subfield and read samples     |           | sample 558, and the 17-bit bound holds   | +test=case +case=tile_r1     |
|       | sent through the next sector's beam.   |           | (specification 2.6).                     |                              |
|       | With single-path sectors of gains 100, |           |                                          |                              |
|       | -60 and 40, the weakest was often      |           |                                          |                              |
|       | ranked first.                          |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R2    | Under that sum the last response       | serious   | Removed with R1. The last response       | +test=review, +test=fields,  |
|       | needed 16 valid groups after the       |           | completes at group 139 of the last       | +test=workload               |
|       | field. With ``sample_valid`` low after |           | subfield, and the ranking time counts    |                              |
|       | the field, or a new start within 16    |           | from that group (W1).                    |                              |
|       | groups, the ranking never began or the |           |                                          |                              |
|       | finished field was lost.               |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R3    | After an odd number of transfers, a    | serious   | Each half gets a synchronized copy of    | +test=resets,                |
|       | one-cycle ``hresetn`` pulse cleared    |           | the other domain's reset. Both halves    | +test=resets +domain=fabric  |
|       | the bus half of the handshake but not  |           | are cleared while either is in reset, a  |                              |
|       | the compute half, so the next read     |           | pending transfer ends with ERROR, and a  |                              |
|       | completed at once with stale data. A   |           | new one waits until both are out of      |                              |
|       | write held in wait states across       |           | reset (specification 5.2).               |                              |
|       | ``rst_n`` was answered ERROR and still |           |                                          |                              |
|       | performed.                             |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R4    | A slave that synchronized ``hresetn``  | serious   | The bus half uses ``hresetn`` directly,  | +test=resets +domain=fabric  |
|       | inside missed a NONSEQ transfer in the |           | as an input timed to ``hclk``. Only the  |                              |
|       | first ``hclk`` cycle after release and |           | compute domain's copy is synchronized.   |                              |
|       | answered OKAY to a lost write.         |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R5    | With one chain restarted late in a     | moderate  | A chain that has absorbed its field is   | +test=review,                |
|       | field, another chain that had finished |           | locked until the scan has read its       | +test=fields                 |
|       | took the next field's start and        |           | sectors, and a start on it is dropped    |                              |
|       | overwrote its sector 0 before the scan |           | and flagged (specification 4.3).         |                              |
|       | read it.                               |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R6    | S and R had no range. At W = 48, S =   | moderate  | S takes 1 to 21 and R 1 to 32. Any other | +test=ahb,                   |
|       | 22 wraps sector 21 onto sector 0, and  |           | write is answered ERROR and leaves the   | +test=review,                |
|       | S = 0 or R = 0 completes a field at    |           | register unchanged (specification 6.1).  | +test=gaps                   |
|       | once and ranks stale SRAM contents.    |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R7    | The tiles leave reset some stages      | moderate  | Each chain's field control is reset from | +test=resets,                |
|       | after the top, so a start just after   |           | its tile's stage and acts only on the    | tile bench +test=restart     |
|       | release could open a field in the top  |           | tile's returned marks. The cycle from    |                              |
|       | that its tile never saw, and the top   |           | which a start is honoured is stated      |                              |
|       | would wait for responses forever.      |           | (specification 5.2).                     |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R8    | An all-zero response gives P = E = 0,  | minor     | SNR uses max(P, 1) and max(E - P, 1),    | +test=review                 |
|       | and the logarithm of zero is           |           | and an all-zero response has its         |                              |
|       | undefined.                             |           | strongest and first-arrival taps at 0    |                              |
|       |                                        |           | (specification 2.8).                     |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R9    | One enabled chain with S = 4 gives     | minor     | The stream returns one record per        | +test=review,                |
|       | four candidates, and records 5 to 8    |           | candidate, up to eight, and marks the    | +test=ahb                    |
|       | had no defined content.                |           | last beat (specification 4.6).           |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R10   | Tile regions drawn by level count gave | moderate  | Regions follow cell area: the western 25 | tile synthesis, tile         |
|       | levels 1 to 4, about a sixth of the    |           | um for the input and levels 1 to 4, the  | placement                    |
|       | cell area, the western third of the    |           | response bank along the north edge, the  |                              |
|       | tile, which left the rest near 72%     |           | long delay lines in the rest. No fence   |                              |
|       | against the 58% average.               |           | covers a third of the tile.              |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R11   | The top's own cell count was too low.  | moderate  | The estimate carries about 23,000 cells, | top placement                |
|       | Its squarers, saturating adders, wide  |           | and the top's outline is set from its    |                              |
|       | accumulators and 5,000 flops come to   |           | first placement.                         |                              |
|       | about 23,000 cells, and hold and port  |           |                                          |                              |
|       | buffers add about 8,000 after routing. |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R12   | With the tile columns flush with the   | moderate  | Each tile column is inset 4 um from the  | top floorplan, signoff       |
|       | core edge, the buffers of the 264 west |           | core edge.                               | run --early                  |
|       | and 324 east switching ports had no    |           |                                          |                              |
|       | rows between pin and tile.             |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| R13   | The AHB-Lite ports were counted as 115 | minor     | The port table is corrected.             | top floorplan                |
|       | pins. They are 116.                    |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| C1    | A field that follows at once could     | serious   | A chain has absorbed its field when its  | +test=fields,                |
|       | erase the finished one before it is    |           | last subfield's response is complete, so | +test=review,                |
|       | ranked.                                |           | a start then is dropped and flagged      | +test=backpressure           |
|       |                                        |           | (specification 4.3).                     |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| C2    | After a restart, the old field's last  | serious   | The top acts on the tile's returned      | tile bench +test=restart,    |
|       | response could be stored as sector 0   |           | ``response_start`` and                   | +test=fields                 |
|       | of the new field.                      |           | ``response_done``, which leave in group  |                              |
|       |                                        |           | order (specification 3.3 and 4.3).       |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| C3    | A short compute reset could make the   | serious   | Each half of the handshake is held in    | +test=resets                 |
|       | register handshake perform the last    |           | reset until it has seen the other half's |                              |
|       | write again.                           |           | reset.                                   |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| C4    | Chains could accept different fields   | moderate  | A join window, a drop window and a       | +test=fields,                |
|       | and mix them in one ranking.           |           | restart window (specification 4.3, rules | +test=review, cases          |
|       |                                        |           | 1 to 5). A chain that cannot complete    | ``leave_in_drop_window``,    |
|       |                                        |           | the field with the others leaves it, and | ``leave_before_drop``,       |
|       |                                        |           | ``STATUS.MISSING`` is set. A leave after | ``leave_after_restart``,     |
|       |                                        |           | the others' last response moves the      | ``restart_at_done``,         |
|       |                                        |           | ranking count to the leaving start       | ``leave_long_after`` and     |
|       |                                        |           | (specification 4.5).                     | ``leave_just_after``         |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| C5    | The time at which new values of S, R,  | moderate  | They are latched when a field opens, and | +test=fields                 |
|       | the chain mask and the threshold take  |           | later writes apply to the next field     |                              |
|       | effect was not stated.                 |           | (specification 4.3, rule 1).             |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| C6    | ``STATUS`` showed its flags a cycle    | minor     | ``STATUS`` takes the state and the       | +test=fields                 |
|       | after the state and chains that the    |           | chains a cycle late too, so one read     |                              |
|       | same event changed.                    |           | shows one cycle (interface 6.3).         |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| W1    | A field whose next ``sample_first``    | minor     | Fixed in the specification. The ranking  | +test=review, case           |
|       | comes in group 140 of its last         |           | time counts from group 139 of the last   | ``early_next_all``: 160      |
|       | subfield on every chain ends with      |           | subfield, where the last response is     | cycles against 176, passes   |
|       | group 139. Its first beat came S*W +   |           | complete and which every ranked field    | (failed against S*W + 60     |
|       | 64 cycles after that group (160 at S = |           | has. It is at most S*W + 80, which the   | counted from the field's     |
|       | 2, 1,072 at S = 21), against the S*W + |           | engine's steps meet for W from 48 to 64  | last group)                  |
|       | 60 stated from the field's last group. |           | (specification 4.5, interface 5.3). The  |                              |
|       | At W = 64 the same case took S*W + 72. |           | model and the bench measure from group   |                              |
|       | The engine starts from the last        |           | 139. The bound of 2,100 was met either   |                              |
|       | response, 20 groups before group 159,  |           | way.                                     |                              |
|       | so only a field whose next start comes |           |                                          |                              |
|       | in groups 140 to 143 exceeded the      |           |                                          |                              |
|       | figure.                                |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+
| W2    | A ``response_done`` one group early    | minor     | Case ``restart_at_done``. Chain 0 starts | +test=review, case           |
|       | (group 138) passed every top-level     |           | again on group 139 of its last subfield, | ``restart_at_done``: passes; |
|       | run, because the top reads word 11     |           | as chains 1 and 2 absorb, so it leaves   | tile bench +test=fields:     |
|       | long after it is written, and no top   |           | the field unranked, and chain 2 drops a  | passes                       |
|       | case started a field on group 139 of a |           | start on group 140. The tile bench       |                              |
|       | last subfield. Such a start must cut   |           | already checks the pulse's group.        |                              |
|       | the chain's last subfield, while a     |           |                                          |                              |
|       | start on group 140 is dropped.         |           |                                          |                              |
+-------+----------------------------------------+-----------+------------------------------------------+------------------------------+

The areas of the window change in which no fault was found are given in the
next table, with the cases that cover them.

=========================================  ==================================================
Area                                       Cases and how they were worked
=========================================  ==================================================
SRAM addresses                             sector*12 + word in the accumulation and sector*12
                                           + tap div 4 in the scan are formed at 32 bits
                                           before the cut to 8, so sector 20 ends at word
                                           251. +test=ahb reads words 252 to 255 of every
                                           chain before and after two fields of 21 sectors,
                                           and sectors 0 to 19 through their scans.
S = 21 end to end                          cases ``workload``, ``r6_s21_r1`` and
                                           ``ties_s21``, records and SRAM words against the
                                           model
Ranking of 168 candidates                  case ``ties_s21``: equal SNRs on sectors 3, 16, 17
                                           and 20 of chains 1, 5 and 7, SNR 0 on four sectors
                                           of which the eighth record cuts one, and strongest
                                           and first-arrival taps at 47. A sorter key with
                                           four sector bits fails it.
Ranking time                               the workload measures 1,072 cycles at S = 21 from
                                           group 139 (S*W + 64). With the scan sequencer's
                                           old wrap at 63 the workload fails.
Readout against the next subfield          the tile captures word 11 in step 24, 28 cycles
                                           after an even chain's pulse, and a start in group
                                           140 rewrites it 44 cycles after the pulse (cases
                                           ``early_next`` and ``early_next_all``)
Range and reset of ``SECTORS``             reset value 21, and writes of 0, 22, all ones and
                                           21 with bit 31 set are refused (+test=ahb)
=========================================  ==================================================

3. Known gaps
=============

The gaps below were found in testing, in the layout runs or by reasoning,
and are not closed. Each is listed with its cause in the next table.

=====  ==============================================================  ==============================================
Gap    Finding                                                         State
=====  ==============================================================  ==============================================
G1     A flag that is set in the same cycle as a write clears it is    covered: an assertion bound into
       specified to stay set.                                          ``register_file`` requires a flag set by an
                                                                       event to stay set through a clear in the
                                                                       same cycle. A directed bench of that unit
                                                                       meets the case in 2,800 cycles and passes
                                                                       (section 5). The top bench runs never meet it
G2     The top bench cannot see a tile write enable stuck at 1,        caught by the tile bench's hold check
       because it reads the response words before it matters.
G3     The ``test_mode`` bypass branches of the reset synchronizers    covered only by the scan and four-state checks
       are not covered by the bench, which holds ``test_mode`` at 0.
G4     A compute reset, an ``hresetn`` pulse and a second compute      covered: a directed bench of the top runs 144
       reset within about two ``hclk`` cycles of each other.           such overlaps with register writes around
                                                                       them. Every transfer ends, every register
                                                                       then reads its reset value or a value written
                                                                       after the last ``rst_n``, and a write and its
                                                                       read back pass (section 5)
G5     The rule for the window calls for W = 48 (31,899 cells in a     fixed: W is 48 (specification 1 and 9). The
       trial synthesis against 34,417 at W = 64), and W was 64.        change also corrected the top's scan
                                                                       sequencer, whose tap count wrapped at 64,
                                                                       and the review cases ``early_next`` and
                                                                       ``r6_s21_r1`` cover the new corners
G6     The top exceeded its cell limit, 64,006 against 54,000.         closed: the limit is now twice the planned
                                                                       60,000 (specification 9)
G7     The tile's hold slack at FF is +3.6 ps at sign-off, and flat    flat timing of the routed hierarchy not run
       timing of a hierarchy has read 4 to 6 ps worse than a block
       alone.
G8     The top's placement stage placed its pins again by edge only,   fixed: the placement stage sets the top's
       so the per-row pin regions of the floorplan were lost.          regions again (commit e9c9fc6)
G9     The top's clock tree reached about 1.2 ns of insertion,         fixed on P38's placement: a trunk to the
       because the tiles and the clock gates form one macro tree.      tiles and branches aimed at the tiles'
                                                                       arrival plus their latency, registers 531
                                                                       to 575 ps at SS (R6, not yet routed)
G10    Mutants survived in the mutant runs of commits 0185135 (CI)     the saturation bound is now caught by the
       and 7af90d3, and again on commit c7adde1: the lower saturation  review case ``near_saturation``. The other
       bound of ``lane_accumulate`` with bit 8 inverted, an inverted   three change no specified output and are
       clock on one row gate of the tile's circular delay, a row gate  caught by bound assertions (sections 4 and 5)
       enable of that delay that ignores the valid (control), and a
       tile write enable that ignores the valid (top only).
G11    From an all-ones start the result sink of the top bench took    fixed: the sink records nothing before the
       two all-ones beats as records before the first compute reset    first ``rst_n`` release, and +test=ahb reads
       had acted, so every top run failed. +test=ahb also expected     those two words before the field and expects
       words 34 and 51 of each chain, above sectors 0 and 1, which a   the same values during the scan. Every top run
       field of two sectors never writes, to read 0 while the chain    passes from all ones
       is scanned.                                                     (``+verilator+rand+reset+1``), all zeros, the
                                                                       default start and random starts with seeds 1
                                                                       to 3
G12    The arbiter clears its read word when a first-repetition        asserted, not proved: an assertion bound into
       store starts, in place of a mask in front of the adders. This   ``chain_unit`` fails when an SRAM word lands,
       holds only if no scan read lands during such a store.           or the read word is not zero, during a
                                                                       first-repetition store. It stays silent in
                                                                       every top bench run, with 2,632 first stores
                                                                       and a scan read 1 cycle after one ends
                                                                       (section 5)
G13    The port budgets count from the register at the tree's mean     fixed on P38's placement: each gate stands at
       arrival, but the tree balances each clock gate's branch on its  its registers' centroid and its branch is
       own, so a gate with few registers is clocked early: the result  padded to the target, port registers within
       stream's data register about 160 ps ahead of the mean (P27).    14.3 to 21.2 ps of their mean (R6, not routed)
G14    The tile's Liberty views carry none of the 5% derates of its    guarded, not fixed: the top's ECO swaps the
       constraints: written with them and again with them set to 1,    paths into tile pins toward 40 ps of setup at
       the SS view came out the same but for its name (probe on        SS (24.9 ps left on u_tile7/scan_in[8], all
       T13). Sign-off times the top against the views, so a path into  SLVT), the leakage recovery takes none below
       a tile reads better than in flat timing: u_tile0/rst_n +29.8    that, and flat timing passes on P47. The
       ps in the view against -3.4 ps flat at held_first (P46), 26.0   top's repair holds every tile input 20 ps
       ps of it derate on the tile's paths behind the pin. Hold at FF  clear of its view's hold check (not yet
       reads better too: u_tile4/sample_data[18] +0.6 ps in the view   routed or checked flat). Views with the
       against -13.9 ps flat (P48, routed, before the repair).         derates folded into their check arcs would
                                                                       need the top rebuilt; not made
=====  ==============================================================  ==============================================

4. Surviving mutants
====================

The mutant check meets its bounds at both levels, and every survivor gets a
better test where the ports can show it. The RTL is not changed to remove a
survivor. The survivors of the runs on commit c7adde1 are listed in the next
table with the test that now catches each, or the reason why none can.

+----------------------------------------+------------------------------------------+------------------------------+
| Mutant                                 | Effect at the ports                      | Caught by                    |
+========================================+==========================================+==============================+
| ``lane_accumulate`` line 30, bit 8 of  | A sum that ends between -32767 and       | +test=review, case           |
| ``LANE_MIN`` inverted in the compare   | -32513 is clamped to -32768, which       | ``near_saturation``: the     |
| (top, chain 6, lane 2).                | changes the SRAM word and E and P in the | records of chains 0 to 7     |
|                                        | record.                                  | differ.                      |
+----------------------------------------+------------------------------------------+------------------------------+
| ``clock_gate`` in the tile's circular  | None in function. The row is written at  | no port. It shows only with  |
| delay, ``CLK`` of row 5 of level 6     | the falling edge with the data of the    | ``scan_en`` at 1, and a run  |
| inverted (tile).                       | same cycle, and a row is never read in   | with it could not pass on    |
|                                        | the cycle in which it is written.        | the scanned netlists. The    |
|                                        |                                          | bound assertion              |
|                                        |                                          | ``row clock edge`` fires in  |
|                                        |                                          | the tile bench's first run   |
|                                        |                                          | (section 5).                 |
+----------------------------------------+------------------------------------------+------------------------------+
| ``circular_delay`` line 42, the        | Row 15 is also written in idle cycles    | no port. The lag is          |
| ``load`` term of the row 15 gate       | while the pointer rests on it, and the   | unspecified (specification   |
| enable of level 7 stuck at 1 (tile,    | next valid group overwrites it before it | 2.4). The bound assertion    |
| control).                              | is read. Only a compute reset in such an | ``row clock enable`` fires   |
|                                        | idle cycle changes one later lag, whose  | in tile bench +test=case     |
|                                        | window reaches back before the reset.    | +case=tile_gaps (section 5). |
+----------------------------------------+------------------------------------------+------------------------------+
| ``response_control`` line 76, the      | Response words change in idle cycles     | tile bench +test=gaps        |
| valid, first and started terms of      | before a write group and at a restart,   | +seed=2 and +test=case       |
| ``write`` stuck at 1 (top, tile 1).    | never in the 24 cycles after             | +case=tile_workload +gaps=30 |
|                                        | ``response_done`` in which the top reads | +seed=3 (hold check). No top |
|                                        | them (G2).                               | output changes. With the     |
|                                        |                                          | valid term stuck in tile 1,  |
|                                        |                                          | the bound assertion          |
|                                        |                                          | ``response write`` fires in  |
|                                        |                                          | top bench +test=gaps         |
|                                        |                                          | (section 5).                 |
+----------------------------------------+------------------------------------------+------------------------------+

The two circular-delay mutants can be seen only inside the tile, in the row
clocks, and the sign-off bench rules do not let a testbench reach inside
``dut``. The sign-off mutant runs also simulate the RTL flattened and
without assertions, so they still count these three as survivors. The
project's own check catches each of them with an assertion bound into
``circular_delay`` or ``response_control`` (section 5).

With ``near_saturation`` in the review run, the top's mutant run catches 29
of 30 mutants and 20 of 20 control mutants (28 of 30 before), and the tile's
catches 29 of 30 and 19 of 20, unchanged. The top's bench runs take 27.7 s
of simulation together, against 23.3 s before.

5. Assertion checks
===================

The gaps and mutants that no port shows are covered by assertions bound
into the RTL and by two directed benches. The bind files in
``checks/assertions`` and the benches in ``checks/benches`` are read only by
``checks/assertions.py``. It copies the RTL to its output folder, applies a
mutant there with sed where the check calls for one, and builds and runs
under Verilator with the kit's cell models. The RTL that synthesis and
sign-off read carries no assertion. A check fails when Verilator or the
cell models are missing, when a build fails, and when a run crashes, runs
past its time limit or ends without ``BENCH PASS``. The assertions are
listed in the next table.

==========================================  ======================  ==========================================
Assertion                                   Bound into              Rule
==========================================  ======================  ==========================================
``flag set``, ``flag clear``                ``register_file``       A flag set by an event stays set through a
                                                                    clear in the same cycle, and a clear alone
                                                                    clears it (G1).
``first store read``, ``first store word``  ``chain_unit``          No SRAM word lands, and the arbiter's read
                                                                    word stays zero, during a first-repetition
                                                                    store (G12).
``row clock edge``                          ``circular_delay``      A row clock rises only while ``clk`` is
                                                                    high.
``row clock enable``                        ``circular_delay``      A row clock rises only when ``load``
                                                                    selects that row.
``response write``                          ``response_control``    A response word is written only in a valid
                                                                    group.
==========================================  ======================  ==========================================

The directed bench of ``register_file`` (``register_file_flags_tb``) sets
and clears every combination of the four flags in one cycle, from every
flag state, and reads ``STATUS`` after each. The directed bench of the top
(``reset_overlap_tb``) drops ``rst_n`` for 2 or 5 ``clk`` cycles, 0 to 14
cycles after the address phase of the first of twelve transfers (writes of
``CHAIN_MASK`` and ``THRESHOLD``, each with its own value, and reads of
``ID``). A one-cycle ``hresetn`` pulse starts at the first falling edge of
``hclk`` 0 to 4 ``clk`` cycles later, and a second ``rst_n`` of two cycles
0 to 4 ``clk`` cycles after the pulse starts. From the 16th ``hclk`` cycle
after the last release the bench reads every register, and then writes and
reads back ``CHAIN_MASK``.

The checks are make targets of ``checks/checks.mk``. They were run on
commit f4bda52 (W = 48) with ``BUILD`` outside the checkout and
``THREADS=2``. Each was also run once on a bad input, given by the
``--patch`` or ``--without-mutant`` option of ``checks/assertions.py``, to see
it fail. The results are given in the next table.

============================  ==============================================  ==============================================
Make target                   Result                                          Seen to fail on
============================  ==============================================  ==============================================
``checks-assertions``         PASS. Every run of both benches passes with no  The row 15 load mutant as a patch: 3 tile runs
                              assertion fired. The tile runs check 31,832     fail on ``row clock enable``. The store's busy
                              row clock edges. The top runs make 2,632 first  ending 8 steps early: 7 top runs fail on
                              stores, and the nearest scan reads come 1       ``first store read``, and the workload run on
                              cycle after one ends and 184 cycles before one  its records.
                              starts. The top runs take 33.1 s of
                              simulation.
``checks-assertion-mutants``  PASS. ``row clock edge`` fires in +test=case    ``--without-mutant``: no assertion fires in
                              +case=tile_workload, ``row clock enable`` in    any run, 3 misses.
                              +test=case +case=tile_gaps, and
                              ``response write`` in +test=gaps.
``checks-status-flags``       PASS. 4,096 cases, 2,800 of them with an event  A clear that wins over the event: ``flag set``
                              and a clear of one flag in the same cycle.      fires at 131 ns.
``checks-reset-overlap``      PASS. 144 overlaps. Of the transfers around     The bus half no longer refusing a waiting
                              them 1,435 ended OKAY, 149 ERROR and 144 were   transfer while the compute domain is in reset:
                              cut by ``hresetn``, and none waited more than   the transfer gets no response.
                              6 ``hclk`` cycles.
============================  ==============================================  ==============================================

With Verilator off the path a check reports ``missing tool verilator`` and
fails, and a simulator killed by SIGSEGV fails its run. Single weakenings of
the reset handshake (a hold raised before the previous seen flag has
fallen, a hold released without the seen flag, an acknowledge cleared by
the compute reset) still pass the overlap bench, because the other
conditions of the handshake cover each of them. The top-level checks take
three to five minutes each, most of it in the Verilator build, and are not
part of CI.
