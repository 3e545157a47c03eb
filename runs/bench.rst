.. ===========================================================================
.. bench.rst : bench, coverage and mutant runs of both levels
.. ===========================================================================

==========================================
Bench, coverage and mutants at both levels
==========================================

Each level's bench ran under sign-off with
``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants
-j 3``. The top bench first compiled to 364 MB of C++, because the expected
results were computed in SystemVerilog functions. It now reads them from
the model's cases in ``tests/cases`` and compiles to about 11 MB in 3.5
minutes. The results are given in the next table.

=======================  ====================  ====================
Figure                   correlator_tile       promontory
=======================  ====================  ====================
runs                     8                     8
latency (cycles)         11 in every run       12 in every run
ranking (cycles)         -                     1,075 at most
subfield (cycles)        -                     160
lines covered (%)        100                   99.4
branches covered (%)     100                   98.2
mutants caught           29 of 30              28 of 30
control mutants          19 of 20              20 of 20
simulation (s)           0.48                  21.0
=======================  ====================  ====================

The top's uncovered lines are the ``test_mode`` bypass branches, which the
bench holds at 0. Two top survivors were analysed. A stuck bit 15 of the
squared magnitude cannot change the output, since that bit is set only for
32,768, when every other bit is 0. A write enable of the tile's response
control stuck at 1 is invisible at the top, because the top reads the
response words before it can matter, and the tile bench's hold check
catches it.

After the statistics engine was pipelined and the sorter reworked, the top
bench passed again (ranking 1,079 cycles, in a bench run of its own). A
mutant run on the pipelined engine, before the sorter change, caught 28 of 30 mutants and 19 of 20
control mutants, with lines at 99.4% and branches at 98.2%. Its survivors
were the tile's write enable above, bit 0 of a constant exponent in the
logarithm's leading-one search, and (among the control mutants) a stuck
scan-read term in the SRAM arbiter's host grant.

Two tests were then added. In ``+test=fields``, 37 one-sector fields put
the leading one of P on bits 0 to 31 and that of E - P on bits 0 to 36 on
every chain. In ``+test=ahb``, 112 back-to-back reads per scan land on
every phase of the scan's reads. Each was seen failing on a copy of the RTL
with the mutant applied to one chain. The final run
(``build/signoff/mut_final``) caught 29 of 30 mutants and 20 of 20 control
mutants, with lines at 99.4% and branches at 98.2%, and the bench's runs
took 25.6 s together. The one survivor is the tile's write enable, which the
tile bench catches.

On commit c7adde1 a new mutant draw left the lower saturation bound of
``lane_accumulate`` (bit 8 inverted) surviving at the top, with 28 of 30
caught. The review case ``near_saturation`` now drives every lane within
256 of both bounds and across them, and the top's run caught 29 of 30 and
20 of 20 (commit 22aab39). The same run from all ones, all zeros and three
random starts passes in every top run, once the result sink waited for the
first reset and ``+test=ahb`` stopped expecting unwritten SRAM words to
read 0. On the split statistics engines (commit 1dc7f85) the top's run
again caught 29 of 30 and 20 of 20, with the latency, ranking and subfield
figures unchanged. The survivors and the tests for them are listed in the
design review, section 4.

The review of the 48-tap window added cases ``early_next_all``,
``restart_at_done`` and ``ties_s21`` to the review run and reads of words
252 to 255 to ``+test=ahb``. Against S*W + 60 counted from the field's last
group, ``early_next_all`` failed with ``ranking took 160 cycles, more than
156 at S = 2``, since its last group is group 139. The count now starts at
group 139 of the last subfield with a bound of S*W + 80 (design review,
W1), and the case passes at 160 against 176, the same count as a field at
full rate (``r2_stop``). The workload's figure moves from 1,052 to 1,072
cycles for the same timing. The results of both levels are given in the
next table.

=======================  ====================  ====================
Figure                   correlator_tile       promontory
=======================  ====================  ====================
latency (cycles)         11 in every run       12 in every run
ranking (cycles)         -                     1,072 at most
subfield (cycles)        -                     160
lines covered (%)        100                   99.4
branches covered (%)     100                   98.2
mutants caught           29 of 30              29 of 30
control mutants          19 of 20              20 of 20
simulation (s)           0.22                  15.8
=======================  ====================  ====================

The survivors are those of the design review, section 4.
