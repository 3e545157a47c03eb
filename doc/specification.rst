.. ===========================================================================
.. specification.rst : Promontory-CE functional and physical specification
.. ===========================================================================

=================================
Promontory-CE specification
=================================

1. Overview
===========

Promontory-CE is the channel-estimation and beam-training engine of a 60 GHz
802.11ay receiver. It correlates the beam-refinement training (TRN) fields of
eight receive chains against the complementary Golay pair Ga128 and Gb128,
builds a 48-tap channel response for every TRN subfield, accumulates repeated
subfields per transmit sector in SRAM, and ranks the sectors by SNR.

The engine is built as eight identical ``correlator_tile`` partitions under
the top level ``promontory``. Tile c serves receive chain c. The compute clock
``clk`` runs at 1.125 GHz (888 ps) and the AHB-Lite clock ``hclk`` at 400 MHz.
The two clocks are asynchronous. The process is ASAP7, and the slow corner
(SS, 0.63 V, 100 C) sets every timing figure below unless stated otherwise.

The main sizes are given in the next table.

======================================  ==========  =========================
Quantity                                Value       Symbol
======================================  ==========  =========================
Receive chains and tiles                8           ``CHAINS``
Samples per cycle and chain             4           (a group)
Golay length                            128         N
TRN subfield                            640         samples (160 groups)
Response window                         48          W, ``RESPONSE_TAPS``
Response words per tile                 12          W/4
Sectors per chain                       21          floor(1024 / W)
SRAM per chain                          256 x 128   ``fakeram_256x128``
Maximum repetitions per sector          32          R
======================================  ==========  =========================

The window W is a parameter of ``promontory_pkg``. It is 48, the value that
the sizing rule of section 9 calls for, so each chain's SRAM holds 21
sectors of 48 taps.

2. Training field and arithmetic
================================

2.1 Golay pair
--------------

Ga128 and Gb128 are generated as in IEEE Std 802.11-2020, subclause 20.11
(Golay sequences). With A0(n) = B0(n) = delta(n) and, for k = 1 to 7,

.. code-block:: text

   Ak(n) = Wk * Ak-1(n) + Bk-1(n - Dk)
   Bk(n) = Wk * Ak-1(n) - Bk-1(n - Dk)

   D = (1, 8, 2, 4, 16, 32, 64)
   W = (-1, -1, -1, -1, +1, -1, -1)

the sequences are Ga128(n) = A7(127 - n) and Gb128(n) = B7(127 - n) for
n = 0 to 127. Ga128 starts with +1 +1 -1 -1 -1 -1 -1 -1 -1 +1. The aperiodic
autocorrelations of Ga128 and Gb128 add to 256 at lag 0 and to 0 elsewhere,
which the reference model checks.

A TRN subfield is the sequence Ga128, -Gb128, Ga128, Gb128, Ga128 of 640
samples, sent as pi/2-BPSK, so sample n carries c(n) * j^n, where c(n) is the
binary chip (IEEE Std 802.11ay-2021, clause 28, TRN field). Segments of 128
samples are numbered s = 0 to 4. A training field is S x R subfields sent
back to back, sector by sector: subfields k = 0 to S*R - 1 carry sector
k div R, repetition k mod R.

2.2 Sample groups
-----------------

A 64-bit sample group carries four samples. Lane j (0 to 3) holds I in bits
[16j+7:16j] and Q in bits [16j+15:16j+8], both signed two's complement. The
oldest sample is in lane 0. ``sample_first`` marks the group whose lane 0
holds sample 0 of a training field, so sample n of a field is always in lane
n mod 4 and every subfield starts in lane 0.

2.3 Derotation
--------------

The tile multiplies sample n by j^-n. Since n mod 4 equals the lane, lane j
is multiplied by the fixed factor j^-j, as the next table gives. The results
are 9-bit signed (the negation of -128 is +128).

======  ==========  ==================  ==================
Lane    Factor      Derotated I         Derotated Q
======  ==========  ==================  ==================
0       1           I                   Q
1       -j          Q                   -I
2       -1          -I                  -Q
3       +j          -Q                  I
======  ==========  ==================  ==================

2.4 Correlation
---------------

With x(n) the derotated complex samples of a chain, counted from its last
``sample_first``, the correlations at sample n are

.. code-block:: text

   Ra(n) = sum over m = 0..127 of x(n - 127 + m) * Ga128(m)
   Rb(n) = sum over m = 0..127 of x(n - 127 + m) * Gb128(m)

computed separately for I and Q at full precision (16-bit signed). The
correlator runs on the stream of valid groups without regard to
``sample_first``, so a lag whose window reaches back before a field start
uses the samples that came before it. A lag whose window reaches back to a
group received before the end of the last compute reset is unspecified.
Ra(n) is "the lag that ends at sample n". The largest magnitude is
128 x 128 = 16384, which 16 bits hold.

The tile computes Ra and Rb with the dual-output efficient Golay correlator.
Since Ga128 is the time reverse of A7, the matched filter of Ga128 is the
generator itself, with the delays on the B branch:

.. code-block:: text

   a0 = b0 = x
   ak(n) = Wk * ak-1(n) + bk-1(n - Dk)        k = 1..7
   bk(n) = Wk * ak-1(n) - bk-1(n - Dk)
   Ra = a7,  Rb = b7

Level k adds one bit, so level k outputs (9 + k)-bit values.

2.5 Correlation output
----------------------

Each Ra lag is rounded to 10 bits, half up and saturating:

.. code-block:: text

   corr = clamp((Ra + 8) >>> 4, -512, 511)

where ``>>>`` is an arithmetic right shift (floor). Four bits are dropped so
that a single-path peak saturates from an input amplitude of 64 LSB upward
(128 x 64 / 16 = 512). A full-scale peak of 16384 would need a 5-bit shift,
and no received signal reaches it, so that choice would leave saturation
untestable. A correlation group holds the lags ending at the four samples of
one sample group, lane j holding 10-bit I in bits [20j+9:20j] and Q in bits
[20j+19:20j+10].

2.6 Subfield response
---------------------

For every subfield the tile forms the response, for tap t = 0 to W-1,

.. code-block:: text

   h(t) = Ra(127 + t) - Rb(255 + t) + Ra(383 + t) + Rb(511 + t)

with sample indices counted from the subfield's first sample. Term s ends t
samples after segment s, so tap 47 ends at sample 558 and every window lies
inside the same subfield. The fifth segment is the guard after the four that
are summed, so no sample of the next sector's beam enters the response. A
propagation path that is later than t samples still carries the end of the
previous subfield's last Ga128 into the first samples of the window of tap t,
so the early taps of a multipath channel hold that leakage. The reference
model computes it exactly from the received samples.

17-bit bound. The four windows of h(t) are disjoint and adjacent, 512
samples in all, each weighted by a chip of value +1 or -1. A derotated
component lies in [-128, 128], but +128 arises only as the negation of
-128, which is possible in lanes 2 and 3 of I and lanes 1 and 2 of Q (table
in 2.3). In every lane a derotated component reaches either +128 or
-128, never both, so a product of chip and sample reaches 128 in magnitude
only where the chip has the matching sign. The largest sum is therefore
512 x 127 plus the number of positions whose chip has that sign. The reference model
enumerates every tap and component and finds the largest positive sum to be
65,296, and by symmetry the most negative is -65,296, so every h(t) fits
17-bit signed without saturation.

2.7 Accumulation
----------------

Each response tap is scaled and accumulated per sector in the chain's SRAM:

.. code-block:: text

   scaled  = (h + 2) >>> 2                           (15-bit range)
   sum     = clamp(stored + scaled, -32768, 32767)   (16-bit, saturating)

The first repetition of a sector writes ``scaled`` without reading.

2.8 Statistics and SNR
----------------------

For each sector's W taps (I and Q 16-bit signed):

.. code-block:: text

   p(t)      = I(t)^2 + Q(t)^2                       32-bit unsigned
   E         = sum of p(t)                           38-bit unsigned
   P         = max p(t)
   strongest = smallest t with p(t) = P
   first     = smallest t with p(t) >= THRESHOLD, else strongest
   SNR       = L(max(P, 1)) - L(max(E - P, 1))       15-bit signed

An all-zero response gives P = E = 0, strongest = first = 0 and
SNR = L(1) - L(1) = 0.

L is a base-2 logarithm with 8 fraction bits and a linear mantissa. For an
integer x of at least 1, with e the index of its most significant set bit,

.. code-block:: text

   L(x) = 256 * e + ((x * 256) >> e) - 256

that is, the eight bits below the leading one, zero-filled when e < 8.
L(1) = 0, L(3) = 384, L(2^37) = 9472. L fits 14 bits unsigned.

2.9 Ranking
-----------

Every (chain, sector) pair of the field is a candidate. Candidates are
ordered by SNR, larger first. Equal SNRs go to the lower chain, then the
lower sector. The eight first, or all when there are fewer, are returned.

3. Tile
=======

3.1 Ports
---------

The tile's ports are listed in the next table. Every input is sampled and
every output is driven on the rising edge of ``clk``.

======================  =====  =====  ==========================================
Port                    Dir    Width  Function
======================  =====  =====  ==========================================
``clk``                 in     1      compute clock
``rst_n``               in     1      synchronous reset, active low
``sample_data``         in     64     sample group (section 2.2)
``sample_valid``        in     1      group valid
``sample_first``        in     1      group holds a field's sample 0
``corr_data``           out    80     correlation group (section 2.5)
``corr_valid``          out    1      correlation group valid
``response_select``     in     4      response word to read
``response_data``       out    136    selected response word
``response_done``       out    1      a subfield response is complete
``response_start``      out    1      a field's first group has been correlated
``scan_en``             in     1      scan shift enable
``test_mode``           in     1      test mode
``scan_in``             in     9      scan chain inputs
``scan_out``            out    9      scan chain outputs
======================  =====  =====  ==========================================

``sample_first`` is honoured only together with ``sample_valid``.

3.2 Correlation pipeline
------------------------

The correlation path has exactly 11 register stages from ``sample_data`` to
``corr_data``: an input register, a derotation register, one register per
butterfly level (7), a rounding register and an output register. A group at
the tile's sample port in cycle c appears at ``corr_data`` in cycle c + 11.
``corr_valid`` is ``sample_valid`` delayed by the same 11 cycles.

Each level's delay line (D samples of b) advances only on that level's
input valid. D = 1 and D = 2 are lane shifts that keep the last one or two
lanes of the previous valid group. D of 4 or more is D/4 groups deep in
every lane. The delay lines of D = 32 and D = 64 are circular buffers with
one clock-gated row per group, so only one row is clocked per valid group.
The delay lines have no reset and are not cleared by ``sample_first``.

3.3 Response
------------

The tile counts valid groups at the output of the butterfly levels from the
delayed ``sample_first`` (group g = 0 to 159 of the subfield, wrapping). Tap t
of segment s is the lag at sample 128s + 127 + t. Response word w holds taps
4w to 4w+3, tap 4w+k in bits [34k+16:34k] (I) and [34k+33:34k+17] (Q), 17-bit
signed. Tap 4w comes from lane 3 of group 32s + 31 + w and taps 4w+1 to 4w+3
from lanes 0 to 2 of group 32s + 32 + w. Word w is therefore written in group
32s + 32 + w: set from segment 0 and added for segments 1 to 3, with the sign
of section 2.6.

``response_done`` is a one-cycle pulse after word 11 of segment 3 is written
(subfield group 139). All words then hold the complete response until
word w is overwritten by the next subfield's segment 0, 52 + w cycles
later at full rate, or 32 + w cycles after a ``sample_first`` in groups 140
to 159. ``response_select`` and the selected word are both registered in
the tile, so a select at the port in cycle c gives its word at
``response_data`` in cycle c + 2, and the port has no path from input to
output. Selects of 12 to 15 name no word, and the word they give is
unspecified.

``response_start`` is a one-cycle pulse when the group marked
``sample_first`` leaves the butterfly levels. Pulses of ``response_start``
and ``response_done`` leave the tile in the order of the groups that caused
them, so the top can tell an old field's last response from a new field's.

No ``response_done`` is given before the first ``sample_first`` after reset.
A ``sample_first`` in mid-subfield restarts the group count at 0.

4. Top level
============

4.1 Ports
---------

The top's ports are listed in the next table. Bits of chain c occupy slice c
of each packed vector (for example ``sample_data[64c+63:64c]``).

========================  =====  =====  =====================================
Port                      Dir    Width  Function
========================  =====  =====  =====================================
``clk``                   in     1      compute clock
``rst_n``                 in     1      compute reset, asynchronous, active low
``sample_data``           in     512    eight sample streams
``sample_valid``          in     8      group valid per chain
``sample_first``          in     8      field start per chain
``corr_data``             out    640    eight correlation streams
``corr_valid``            out    8      correlation valid per chain
``result_data``           out    64     result beat
``result_valid``          out    1      result beat valid
``result_ready``          in     1      result beat accepted
``hclk``                  in     1      AHB-Lite clock
``hresetn``               in     1      AHB-Lite reset, active low
``hsel`` to ``hresp``      --     114    AHB-Lite slave (section 6)
``scan_en``               in     1      scan shift enable
``test_mode``             in     1      test mode
``scan_in``               in     85     scan chain inputs
``scan_out``              out    85     scan chain outputs
========================  =====  =====  =====================================

4.2 Correlation latency
-----------------------

Every chain has one top register stage: the east-column chains (odd c) on
the sample path, ahead of the tile, and the west-column chains (even c) on
the correlation path, after it. The latency from the cycle in which a lag's
last sample is at the west port to the cycle in which the lag is at the east
port is therefore exactly 12 cycles for every chain, whatever the valid
pattern. The bound is 18.

4.3 Field control
-----------------

Each chain's field control acts on its tile's ``response_start`` and
``response_done`` pulses, so it sees a field exactly as the tile does.
Every chain's pulses take one top register at the tile, because the route
from a tile to the engine is too long for the field rules to follow it in
one cycle at 888 ps. An even chain's pulses take a second register, to match
the one that an odd chain's samples take ahead of its tile. The field
control therefore sees every chain's pulses 12 cycles after their group is
at the west port, and the windows below are counted alike there. A window
runs over the 16 cycles after the start that opens it. Starts in the same
cycle as the opening start of a field open the field with it, so a start
joins when it comes 0 to 16 cycles after the opening one. A start in IDLE
1 to 16 cycles after a dropped one is dropped. Starts in one cycle are each
decided on their own, with the windows as they stood at the start of that
cycle, but a ``response_done`` in the same cycle is taken first, since it
comes from an older group. The engine states are listed in the next table.

===========  ====================================================
State        Meaning
===========  ====================================================
IDLE         no field open
ABSORBING    a field is open and its chains are absorbing it
SCANNING     statistics of every sector are being computed
STREAMING    the ranked records are being returned
===========  ====================================================

The rules below decide what a ``response_start`` on enabled chain c does.
A start on a chain outside ``CHAIN_MASK`` (or outside the latched mask of an
open field) is ignored without a flag.

1. In IDLE with ``CONTROL.RUN`` = 1 and no drop window running, the start
   opens a field. ``CHAIN_MASK``, ``SECTORS``, ``REPEATS`` and ``THRESHOLD``
   are latched for the whole field, and later writes apply to the next
   field. Chain c joins, and a join window of 16 cycles opens.
2. Within the join window, a start on another chain of the latched mask
   joins it to the field.
3. When the join window ends, chains of the latched mask that have not
   joined leave the field, and ``STATUS.MISSING`` is set if there are any.
4. A start on a joined chain that has not absorbed its field, while no
   joined chain has absorbed it, restarts that chain: its subfield count
   returns to 0 and its sector 0 is written anew. ``STATUS.RESTARTED`` is
   set and a restart window of 16 cycles (re)starts. Once a joined chain has
   absorbed the field, such a start belongs to a field that the absorbed
   chain will drop, so the chain leaves the field as a chain that never
   joined does, and the start is dropped. ``STATUS.MISSING`` and
   ``STATUS.DROPPED`` are set and a drop window of 16 cycles (re)starts.
5. A start on a chain that has absorbed its field, on a chain of the
   latched mask that has not joined after the join window, in SCANNING or
   STREAMING, or in IDLE while a drop window runs, is dropped:
   ``STATUS.DROPPED`` is set and a drop window of 16 cycles (re)starts. When
   a start is dropped on a chain that has absorbed while a restart window
   runs, every chain that restarted since that window began leaves the
   field, and ``STATUS.MISSING`` is set. A ranking therefore never mixes two
   fields. A chain that cannot complete the field with the others leaves it
   and is reported as missing.
6. In IDLE with ``CONTROL.RUN`` = 0, starts are ignored without a flag.
   ``CONTROL.RUN`` resets to 1, so a field that starts right after a compute
   reset is taken with the reset values of the other registers.

Each ``response_done`` of a joined chain that has not absorbed its field is
subfield k of the chain (k counting from 0 since its last start). It is
stored as sector k div R, repetition k mod R (section 2.7). The chain has
absorbed its field when subfield S x R - 1 is complete, that is at the
``response_done`` of the last subfield. From then it is locked until the
scan has read its sectors. A field whose next ``sample_first`` follows the
last group at once is therefore never restarted, and the new start is
dropped and flagged.

When every chain still joined has absorbed its field and its last
accumulation is written, the engine enters SCANNING, then STREAMING, then
IDLE. A chain that leaves the field is neither scanned nor ranked, and its
SRAM words keep whatever the field wrote.

``CONTROL.ABORT`` returns the engine to IDLE from ABSORBING or SCANNING at
once, discarding the field, and sets ``STATUS.ABORTED``. In STREAMING the
abort waits until the last beat has been accepted.

4.4 SRAM use
------------

Sector s of a chain occupies words s*W/4 to s*W/4 + W/4 - 1, so word a
holds taps 4(a - s*W/4) to 4(a - s*W/4) + 3 of sector s. With W/4 = 12,
sector 20 ends at word 251, and words 252 to 255 belong to no sector and
are never written by a field. Tap k of a word holds I in bits [32k+15:32k]
and Q in bits [32k+31:32k+16]. Requests for one SRAM are served in a fixed
order: accumulation first, then the statistics scan, then AHB-Lite reads.
Accumulation reads and writes each word once per response, in at most 32
cycles after ``response_done``.

For a tile's ``response_done`` pulse in cycle d, the top drives
``response_select`` = w in cycles d + 2w + 4 and d + 2w + 5 on an odd chain,
and one cycle later on an even chain. Word w is then at ``response_data``
from cycle d + 2w + 6 on an odd chain and d + 2w + 7 on an even chain, while
every word holds (section 3.3). The word takes two top registers on its way
to the adders, one beside the tile and one in the SRAM strip, because the
route between them is too long to share a cycle with the adders at 888 ps.
The 12 words take 24 cycles, and word 11 is at ``response_data`` in cycle
d + 29 on an even chain. It holds until cycle d + 63 at full rate, and at
least until d + 43 when the next ``sample_first`` comes in group 140.

An AHB-Lite read of a word that is being accumulated returns either its old
or its new value, and the order is otherwise free. Words of sectors at or
above S are never written by a field and keep their contents.

4.5 Scan and ranking
--------------------

The statistics engines of all joined chains read sector s = 0 to S-1 in
step, one tap per cycle, and pass each (chain, sector) candidate to the
sorter. The scan takes S*W cycles, at most 1,008 at S = 21, and the sorter
takes up to 168 candidates (8 chains of 21 sectors).

The ranking cycle count is measured from the cycle in which group 139 of
the field's last subfield is at the west port, on the chain whose last
response is complete last, to the cycle in which the first result beat is
valid. The engine starts from that response, and every ranked field has
it. When a chain leaves the field after that group (section 4.3), the
count starts from the cycle in which the leaving chain's start is at the
west port. The field's last group is not used, because a ``sample_first`` in
groups 140 to 159 cuts the last subfield and the field then ends with any
of groups 139 to 159 (section 4.3). The steps that follow group 139 are
given in the next table.

================================================  ==============
Step                                              Cycles at most
================================================  ==============
``response_done`` leaves the tile (section 4.3)   11
last accumulation written (section 4.4)           32
SCANNING entered and sector 0 started             2
scan of S sectors, one tap a cycle                S*W
statistics pipeline after the last tap            13
last sector's candidates sorted, one a cycle      9
first result beat registered                      1
================================================  ==============

The steps add to S*W + 68. In the RTL the last accumulation is written 28
cycles after the pulse, so the first beat is valid S*W + 64 cycles after
group 139, 1,072 at S = 21. Each further response word adds two cycles to
the accumulation, so at W = 64, where the last response is complete at group
143, the steps add to S*W + 76. The ranking cycle count is at most S*W + 80
for any W from 48 to 64, 1,088 at S = 21, against the bound of 2,100.

4.6 Result stream
-----------------

A beat is transferred on a rising edge of ``clk`` with ``result_valid`` and
``result_ready`` both high. Once ``result_valid`` is high it stays high, and
``result_data`` stays unchanged, until the beat is transferred (a compute
reset aside). ``result_ready`` may be high or low at any time. Each record
is two beats, rank 0 first. The fields are given in the next table.

======  =========  ===============================================
Beat    Bits       Field
======  =========  ===============================================
0       [31:0]     P, peak tap power
0       [37:32]    strongest tap
0       [43:38]    first-arrival tap
0       [58:44]    SNR (signed, section 2.8)
0       [61:59]    0
0       [62]       0 (beat index)
0       [63]       0
1       [37:0]     E, response energy
1       [42:38]    sector
1       [45:43]    chain
1       [48:46]    rank
1       [61:49]    0
1       [62]       1 (beat index)
1       [63]       1 on the last beat of the stream, else 0
======  =========  ===============================================

The records are also kept in the register file (section 6.3).

5. Clocks, resets and test
==========================

5.1 Clocks
----------

``clk`` clocks the tiles, the SRAMs and all of the top except the AHB-Lite
slave's bus half, which runs on ``hclk``. The two are asynchronous. Every
clock gate is an ``ICGx1_ASAP7_75t_R`` behind the wrapper ``clock_gate``,
whose test enable is ``scan_en``.

5.2 Resets
----------

``rst_n`` is asynchronous and is synchronized to ``clk`` by a two-stage
synchronizer, then pipelined by two more stages to the tiles. Each chain's
field control in the top is reset from the same stage as its tile, so both
leave reset in the same cycle. All flip-flops use synchronous resets, since
the ASAP7 scan flops have no reset pin. In ``test_mode`` the synchronizer is
bypassed so that the reset is controllable from ``rst_n``.

``hresetn`` is released synchronously to ``hclk`` and is used directly by
the AHB-Lite half, which takes a transfer in the first ``hclk`` cycle after
release. The AHB-Lite half and the compute half of the register handshake
each receive a synchronized copy of the other domain's reset.

The effects of a reset of one domain alone are listed in the next table.

==================  ========================================================
Reset               Effect
==================  ========================================================
``rst_n`` alone     Tiles, field control, SRAM control, scan, sorter,
                    result stream and register file return to reset values.
                    SRAM contents are kept. ``result_valid`` is low.
                    An AHB-Lite transfer in progress ends with ERROR, and a
                    transfer while the compute domain is in reset gets
                    ERROR. A write cut by the reset is never performed.
``hresetn`` alone   The AHB-Lite half returns to idle. A write that
                    was already handed to the compute half may be
                    performed within about 1 ns of the reset edge, and no
                    transfer is performed after that. Registers and the
                    compute state are kept.
==================  ========================================================

No port accepts a transfer while the logic behind it is in reset: samples
and field starts are ignored, ``result_valid`` is low, and AHB-Lite
transfers get ERROR while ``rst_n`` holds the compute domain in reset.
A ``sample_first`` is honoured when it is sampled on the 8th or a later
rising edge of ``clk`` after ``rst_n`` rises, and ignored before the 3rd.
Between these it is taken by the tile and the top together or by neither,
depending on the synchronizer's resolution, because the top acts only on the
tile's returned ``response_start``.

5.3 Scan
--------

Every flip-flop is a scan flop on a chain of at most 1,000 flops, and each
chain lies in one clock domain. A tile has 9 chains, on ``scan_in[8:0]`` and
``scan_out[8:0]``. The count was fixed at the tile's first synthesis, when
its 8,099 flops at W = 64 exceeded 8 chains of 1,000, and it is kept at
W = 48, where the trial synthesis gave 7,555 flops, about 840 per chain.
The top brings the tiles' 72 chains and its own 13
(12 on ``clk`` for its 10,700 compute flops, 1 on ``hclk``) to the south
edge, tile c on bits 9c to 9c+8 and the top's own on bits 72 to 84. Each
tile chain ends in one top register beside its tile, which is one more bit
of the chain when it shifts, because the route from a tile in row 3 down to
its port is too long for the port's 40% budget in ``func``. In the RTL the
tile's scan outputs and the top's own are tied low. Chains are stitched
after placement. In ``shift`` both clocks run
at 10 ns, ``scan_en`` is 1 and every clock gate is open.

6. AHB-Lite slave
=================

6.1 Transfers
-------------

The slave takes one transfer at a time. Every transfer crosses to the
compute domain by a request/acknowledge handshake through two-stage
synchronizers, with address and data held until acknowledged. The slave
inserts wait states (``hreadyout`` low) until the compute half answers. A
register transfer typically has five to seven wait states, and at most 16,
counted with ``clk`` at 888 ps and ``hclk`` at 2.5 ns. ``htrans`` IDLE and BUSY get a zero-wait OKAY. NONSEQ and SEQ are treated
alike, and ``hburst``, ``hprot`` and ``hmastlock`` are not used.

A transfer gets the two-cycle ERROR response when its size is not a word
(``hsize`` other than 2), its address is not word aligned, the address maps
to nothing, it writes a read-only location, it writes ``SECTORS`` or
``REPEATS`` out of range, or the compute domain is in reset. A refused write
changes nothing. Address bits above 15 are ignored.

6.2 Registers
-------------

The registers are listed in the next table. Unused bits read 0.

========  ================  ====  ============  ================================
Offset    Name              Type  Reset         Function
========  ================  ====  ============  ================================
0x0000    ``ID``            RO    0x50434531    identification
0x0004    ``CONTROL``       RW    0x1           [0] RUN, [1] ABORT (write 1,
                                                reads 0)
0x0008    ``STATUS``        RW1C  0             [1:0] state (0 IDLE,
                                                1 ABSORBING, 2 SCANNING,
                                                3 STREAMING), [8] DROPPED,
                                                [9] MISSING, [10] RESTARTED,
                                                [11] ABORTED, [23:16] joined
                                                chains, [31:24] absorbed
                                                chains
0x000C    ``CHAIN_MASK``    RW    0xFF          [7:0] enabled chains
0x0010    ``SECTORS``       RW    21            [4:0] S, 1 to 21
0x0014    ``REPEATS``       RW    1             [5:0] R, 1 to 32
0x0018    ``THRESHOLD``     RW    0xFFFFFFFF    first-arrival threshold
0x001C    ``RESULT_COUNT``  RO    0             [3:0] records in the record window
0x0020    ``FIELD_COUNT``   RO    0             [15:0] fields ranked
========  ================  ====  ============  ================================

In ``STATUS`` only bits 8 to 11 are writable, and writing 1 clears them.
A write of any value to ``CONTROL`` bit 1 = 0 has no abort effect.

6.3 Result and SRAM windows
---------------------------

The read-only windows are given in the next table.

===================  ==============================================
Offset               Content
===================  ==============================================
0x0100 + 16r         record r (0 to 7) beat 0 bits [31:0]
0x0104 + 16r         record r beat 0 bits [63:32]
0x0108 + 16r         record r beat 1 bits [31:0]
0x010C + 16r         record r beat 1 bits [63:32]
0x8000 + 0x1000c     SRAM of chain c, word a, tap k at
+ 16a + 4k           offset 16a + 4k: {Q[15:0], I[15:0]}
===================  ==============================================

The record window shows the sorter's record array. Records at or above
``RESULT_COUNT`` read 0. The records and ``RESULT_COUNT`` are cleared when
the next field enters SCANNING and by an abort in ABSORBING or SCANNING.
They are written when a field's sorter finishes, one cycle before the engine
enters STREAMING, and ``FIELD_COUNT`` is incremented one cycle after that
entry.

7. Floorplan
============

The tile is 2.5:1 with samples entering on the west edge, correlation
leaving on the east edge, and the response port, clock, reset and scan pins
on the north edge. The top places the tiles in two columns of four, chain
2r at row r of the west column and chain 2r+1 at row r of the east column,
with the SRAMs in a strip along the north edge. The physical plan is given
in Promontory-CE floorplan, sections 2 and 3.

8. Timing budgets
=================

The port budgets of the top are those of the specification's limits:
sample inputs 355 ps, correlation outputs 400 ps, result port 445 ps and
AHB-Lite 1.25 ns, with 27 ps setup and 8 ps hold uncertainty. The tile's
budgets follow from its place in the top and are derived in Promontory-CE
floorplan, section 6.

9. Size
=======

The response window moves the size most. The sizing rule sets W within 48
to 64, in steps of 4, to come nearest the tile's planned size, and the
planned sizes are then corrected to what the full function measures. Logic
is never added or removed to reach a size. The first syntheses gave the
counts in the next table.

=================  ==========  ============  ============
Level              W           Cells         Flops
=================  ==========  ============  ============
correlator_tile    64          34,417        8,099
correlator_tile    48, trial   31,899        7,555
promontory         64          62,421        10,859
=================  ==========  ============  ============

W = 48 comes nearest, so W is 48, with 21 sectors of 48 taps in each SRAM,
and the tile is planned at 32,000 cells. The top is planned at 60,000
cells with about 10,900 flops. That is about twice the 5,000 flops first
counted from the plan, because every stage of the 888 ps pipeline through
the statistics, the readout and the corridors is a full word. Every ASAP7
scan flop also has only the inverted output QN, so most flop outputs take
an inverter. The eight statistics engines hold about half of the top, and
little of the top's own logic depends on W.

Each level's cell limit is twice its planned count, as the next table gives.

=================  ============  ============
Level              Planned       Cell limit
=================  ============  ============
correlator_tile    32,000        64,000
promontory         60,000        120,000
=================  ============  ============

10. RTL freeze
==============

The RTL of both levels was frozen, the tile's at commit dd2d00f and the
top's at commit 1dc7f85, and both levels were routed and judged on it at
W = 64. The change of W to 48 (section 9) then changed ``promontory_pkg``,
which both levels read, and the top's scan sequencer, whose tap count had
relied on wrapping at 64. A later change under ``rtl/`` must give its
reason in its commit message, from a run's report, the design review or a
failing test. CI runs line and branch coverage at both levels from the
freeze on.

The measured outline of each level at the freeze, at W = 64, is given in
the next table. Utilization is counted as Promontory-CE floorplan defines
it, from the routed databases (``make checks-utilization``).

===============  ===================  ===================  ==========  ======  ========  =====
Level            Die (um)             Core (um)            Core (um2)  Target  Measured  Run
===============  ===================  ===================  ==========  ======  ========  =====
correlator_tile  166.968 x 66.960     164.808 x 64.800     10,679.6    58%     57.42%    T11
promontory       351.432 x 389.070    350.892 x 388.530    136,332.1   53%     53.11%    P37
===============  ===================  ===================  ==========  ======  ========  =====

The core of each level is inset in its die by 1.08 um (tile) and 0.27 um
(top) on every side. Two items stood open at the freeze, the window and the
top's cell count. Section 9 settles both: W is 48, and the top's limit
follows its corrected plan.
