.. ===========================================================================
.. interface.rst : ports, registers and protocols of the engine
.. ===========================================================================

=======================
Promontory-CE interface
=======================

1. Design at its ports
======================

Promontory-CE takes one sample stream per receive chain on its west edge and
returns one correlation stream per chain and a single result stream on its
east edge. It is programmed and read through an AHB-Lite slave on its north
edge. The streams and all engine state run on the compute clock ``clk``. Only
the bus half of the AHB-Lite slave runs on the fabric clock ``hclk``. The
eight ``correlator_tile`` partitions are hardened once and placed eight
times, so their own ports are specified as well (section 10).

A reference such as "specification 4.3" names a section of the Promontory-CE
specification, whose arithmetic is not repeated here. "Section 7.2" names a
section of this document. Every compute-domain input is sampled and every
compute-domain output is driven on the rising edge of ``clk``, and the
AHB-Lite ports likewise on the rising edge of ``hclk``. A port budget is the
delay allowed outside the block, counted from the clock at the block's
registers. Every budget has a minimum of 0 ps, so an input may change right
after the clock edge.

2. Clocks
=========

The two clocks are listed in the next table. They are asynchronous to each
other. In the ``shift`` mode ``scan_en`` is 1 and every clock gate is open.

========  ==============  ===============  ===================  ==================
Clock     Period, func    Period, shift    Uncertainty, setup   Uncertainty, hold
========  ==============  ===============  ===================  ==================
``clk``   888 ps          10 ns            27 ps                8 ps
``hclk``  2,500 ps        10 ns            27 ps                8 ps
========  ==============  ===============  ===================  ==================

Both clocks must run while their reset is asserted, because every flip-flop
resets synchronously. ``hclk`` may stop while no transfer is in progress and
``hresetn`` is high. Either clock may run slower than its period in the
table, in any ratio to the other that keeps the ``hclk`` period above twice
the ``clk`` period. The wait states of section 6.1 and the ``hclk`` cycles
of section 9.5 are counted at the table's periods.

Every input is driven by a ``BUFx2_ASAP7_75t_R`` and every output is loaded
with 10 fF.

3. Top-level ports
==================

3.1 Stream ports
----------------

The stream ports are listed in the next table. Bits of chain c occupy slice
c of each packed vector. The column "In reset" gives an output's value while
the compute domain is in reset, and says of an input that it is ignored then.

==================  ====  =====  =====  ===========  ========  ====================================
Port                Dir   Width  Clock  In reset     Budget    Function
==================  ====  =====  =====  ===========  ========  ====================================
``sample_data``     in    512    clk    ignored      355 ps    sample groups, chain c on
                                                               [64c+63:64c] (section 4.1)
``sample_valid``    in    8      clk    ignored      355 ps    group valid per chain
``sample_first``    in    8      clk    ignored      355 ps    group holds sample 0 of a field
``corr_data``       out   640    clk    unspecified  400 ps    correlation groups, chain c on
                                                               [80c+79:80c] (section 4.2)
``corr_valid``      out   8      clk    0            400 ps    correlation group valid per chain
``result_data``     out   64     clk    unspecified  445 ps    result beat (section 5)
``result_valid``    out   1      clk    0            445 ps    result beat valid
``result_ready``    in    1      clk    ignored      445 ps    result beat accepted
==================  ====  =====  =====  ===========  ========  ====================================

3.2 AHB-Lite ports
------------------

The AHB-Lite ports are listed in the next table. All are timed to ``hclk``
with a budget of 1,250 ps. The column "In reset" applies while ``hresetn``
is low.

=================  ====  =====  ===========  ============================================
Port               Dir   Width  In reset     Function
=================  ====  =====  ===========  ============================================
``hclk``           in    1      running      fabric clock
``hresetn``        in    1      low          fabric reset, active low, released
                                             synchronously to ``hclk``
``hsel``           in    1      ignored      slave select
``haddr``          in    32     ignored      byte address, bits 31 to 16 ignored
``htrans``         in    2      ignored      transfer type
``hwrite``         in    1      ignored      write
``hsize``          in    3      ignored      transfer size, 2 (word) only
``hburst``         in    3      ignored      not used
``hprot``          in    4      ignored      not used
``hmastlock``      in    1      ignored      not used
``hwdata``         in    32     ignored      write data
``hready``         in    1      ignored      previous transfer complete
``hrdata``         out   32     unspecified  read data
``hreadyout``      out   1      1            transfer done
``hresp``          out   1      0            1 for ERROR
=================  ====  =====  ===========  ============================================

3.3 Clock, reset and test ports
-------------------------------

The remaining ports are listed in the next table. Chains 0 to 83 of the scan
ports shift on ``clk`` and chain 84 on ``hclk``. Tile c's chains occupy bits
9c to 9c+8 and the top's own chains bits 72 to 84 (specification 5.3).

=============  ====  =====  ==========  ====================================  ==============================
Port           Dir   Width  Clock       Budget                                Function
=============  ====  =====  ==========  ====================================  ==============================
``clk``        in    1      own         none                                  compute clock
``rst_n``      in    1      none        888 ps to its synchronizer in         compute reset, asynchronous,
                                        ``func``, 4,000 ps in ``shift``       active low
``scan_en``    in    1      clk         40% of the period                     scan shift enable
``test_mode``  in    1      clk         held at 0 in ``func``, 4,000 ps in    test mode, bypasses the reset
                                        ``shift``                             synchronizers
``scan_in``    in    85     clk, hclk   40% of the chain's clock period       scan chain inputs
``scan_out``   out   85     clk, hclk   40% of the chain's clock period       scan chain outputs, 0 in RTL
                                                                              from the first ``clk`` edge
=============  ====  =====  ==========  ====================================  ==============================

4. Sample and correlation streams
=================================

4.1 Sample groups
-----------------

A 64-bit sample group carries four samples of 8-bit signed I and Q, the
oldest in lane 0, as the next table gives (specification 2.2).

======  ============  ============
Lane    I             Q
======  ============  ============
0       [7:0]         [15:8]
1       [23:16]       [31:24]
2       [39:32]       [47:40]
3       [55:48]       [63:56]
======  ============  ============

A group is taken in every cycle in which its chain's ``sample_valid`` is
high. Any pattern of idle cycles is allowed, and it changes neither the
values nor the latency of the correlation. The sample streams have no
backpressure. ``sample_first`` is honoured only together with
``sample_valid``. It marks the group whose lane 0 holds sample 0 of a
training field, so every subfield starts in lane 0. A field is S x R
subfields of 160 groups each, sent sector by sector (specification 2.1). At
the full rate a chain takes one subfield every 160 cycles.

4.2 Correlation groups
----------------------

An 80-bit correlation group carries the four rounded Ga128 lags that end at
the four samples of one sample group, lane j holding the lag that ends at
the sample in lane j. The layout is given in the next table, and the values
are those of specification 2.4 and 2.5.

======  ============  ============
Lane    I             Q
======  ============  ============
0       [9:0]         [19:10]
1       [29:20]       [39:30]
2       [49:40]       [59:50]
3       [69:60]       [79:70]
======  ============  ============

A group that is at the west port in cycle c leaves the east port in cycle
c + 12, with ``corr_valid`` high, on every chain and for every pattern of
``sample_valid`` (specification 4.2). ``corr_valid`` is ``sample_valid``
delayed by 12 cycles. The specification's bound on this latency is 18
cycles. The correlation streams have no ready signal, so the receiver must
take every group.

A lag whose window reaches back to a group received before the end of the
last compute reset is unspecified (specification 2.4). After a compute reset
this covers the lags of the first 31 groups taken and lanes 0 to 2 of the
32nd. ``corr_data`` is unspecified whenever ``corr_valid`` is low.

5. Result stream
================

5.1 Handshake
-------------

A beat is transferred on a rising edge of ``clk`` at which ``result_valid``
and ``result_ready`` are both high. Once ``result_valid`` is high it stays
high, and ``result_data`` stays unchanged, until the beat is transferred.
Only a compute reset ends a beat early, and that beat is lost.
``result_ready`` may be high or low in any cycle, for any length of time,
and the stream waits without a limit. The engine may leave cycles without a
beat between beats. No beat is repeated or skipped. ``result_data`` is
unspecified while ``result_valid`` is low.

5.2 Records
-----------

Each record is two beats, beat 0 first. Its fields are given in the next
table (specification 4.6), and their values are those of specification 2.8.

======  =========  =====================================================
Beat    Bits       Field
======  =========  =====================================================
0       [31:0]     P, peak tap power, unsigned
0       [37:32]    strongest tap
0       [43:38]    first-arrival tap
0       [58:44]    SNR, signed, 8 fraction bits
0       [61:59]    0
0       [62]       0, beat index
0       [63]       0
1       [37:0]     E, response energy, unsigned
1       [42:38]    sector
1       [45:43]    chain
1       [48:46]    rank
1       [61:49]    0
1       [62]       1, beat index
1       [63]       1 on the last beat of the stream, else 0
======  =========  =====================================================

5.3 Content and timing
----------------------

A ranked field returns one record for each of its candidates, up to eight.
The candidates are the S sectors of every joined chain, so the stream holds
the smaller of 8 and S times the number of joined chains. Records leave in
rank order, rank 0 first, and the order of specification 2.9 decides the
ranks. Bit 63 of beat 1 marks the last record.

The first beat is valid at most S x W + 80 cycles after group 139 of the
field's last subfield is at the west port, on the chain whose last response
is complete last (specification 4.5). The count starts there even when a
``sample_first`` in groups 140 to 159 cuts that subfield. When a chain
leaves the field after that group (section 7.2), it starts from the cycle
in which the leaving chain's start is at the west port. The figure is
1,088 cycles at S = 21, with 168 candidates from eight chains, against the
specification's bound of 2,100 cycles. The records are in the record window
(section 6.4) before the first beat is valid.

6. AHB-Lite slave
=================

6.1 Transfers
-------------

The slave takes an address phase when ``hsel``, ``hready`` and ``htrans[1]``
are high. NONSEQ and SEQ are treated alike. IDLE and BUSY get a zero-wait
OKAY response. The slave handles one transfer at a time and crosses it to
the compute domain, driving ``hreadyout`` low until the compute half
answers. At the periods of section 2, a register transfer typically has
five to seven wait states, and at most 16, and a transfer whose address
phase follows two or more idle bus cycles has five. One whose address phase comes
in the last cycle of the previous transfer, or one cycle after it, can wait
one or two cycles more, because its request is raised only once the previous
acknowledge has crossed back low. A read of an SRAM window can wait longer
(section 8.1), and so can the first transfer after ``hresetn`` when the reset
cut such a read (section 9.2). Write data are taken from ``hwdata`` in the
data phase. Read data are valid on ``hrdata`` in the last cycle of an OKAY
response.

``hburst``, ``hprot`` and ``hmastlock`` are not used. Address bits 31 to 16
are ignored, so the map repeats every 64 KB within the slave's select.

6.2 ERROR response
------------------

A refused transfer gets the two-cycle ERROR response (``hresp`` high with
``hreadyout`` low, then both high), which may follow wait states, no more
than a register transfer has unless a compute reset cuts a read of an SRAM
window (section 8.1). A refused write changes nothing. The cases are listed
in the next table (specification 6.1).

======================================  ==========================================
Case                                    Detail
======================================  ==========================================
size other than a word                  ``hsize`` other than 2
address not word aligned                ``haddr[1:0]`` other than 0
address maps to nothing                 offsets 0x0024 to 0x00FF and 0x0180 to
                                        0x7FFF
write to a read-only location           ``ID``, ``RESULT_COUNT``, ``FIELD_COUNT``,
                                        the record and SRAM windows
``SECTORS`` out of range                32-bit write data outside 1 to 21
``REPEATS`` out of range                32-bit write data outside 1 to 32
compute domain in reset                 section 9.5
======================================  ==========================================

6.3 Registers
-------------

The registers are listed in the next table, with their values after a
compute reset (specification 6.2). Unused bits read 0, and writes to them
are ignored.

=======  ================  ====  ============  ==========================================
Offset   Name              Type  Reset         Content
=======  ================  ====  ============  ==========================================
0x0000   ``ID``            RO    0x50434531    identification
0x0004   ``CONTROL``       RW    0x00000001    [0] RUN, [1] ABORT
0x0008   ``STATUS``        RW1C  0x00000000    engine state, flags and chains, see
                                               the next table
0x000C   ``CHAIN_MASK``    RW    0x000000FF    [7:0] enabled chains
0x0010   ``SECTORS``       RW    0x00000015    [4:0] S, 1 to 21
0x0014   ``REPEATS``       RW    0x00000001    [5:0] R, 1 to 32
0x0018   ``THRESHOLD``     RW    0xFFFFFFFF    first-arrival threshold on tap power
0x001C   ``RESULT_COUNT``  RO    0x00000000    [3:0] records in the record window
0x0020   ``FIELD_COUNT``   RO    0x00000000    [15:0] fields ranked, wrapping at 2^16
0x0100   record window     RO    0x00000000    section 6.4
0x8000   SRAM window       RO    kept          section 6.5
=======  ================  ====  ============  ==========================================

``CONTROL.RUN`` allows a field to open (section 7.2). Writing 1 to
``CONTROL.ABORT`` aborts the field (section 7.5), and the bit reads 0. Every
write to ``CONTROL`` also writes RUN, so an abort written with bit 0 clear
also stops further fields from opening until RUN is set again.

The reset value of ``THRESHOLD`` lies above every possible tap power, which
is at most 2^31, so the first-arrival tap then equals the strongest tap.

The fields of ``STATUS`` are listed in the next table. Bits 8 to 11 are
cleared by writing 1, and writes to the other bits are ignored. When an
event sets a flag in the same cycle as a write clears it, the flag stays set.

=======  ===========  ====  ======================================================
Bits     Field        Type  Meaning
=======  ===========  ====  ======================================================
[1:0]    state        RO    0 IDLE, 1 ABSORBING, 2 SCANNING, 3 STREAMING
[8]      DROPPED      W1C   a field start was dropped (section 7.2)
[9]      MISSING      W1C   a chain of the latched mask did not join or left
                              the field (section 7.2)
[10]     RESTARTED    W1C   a joined chain was restarted
[11]     ABORTED      W1C   a field was aborted
[23:16]  joined       RO    chains that joined the last field opened
[31:24]  absorbed     RO    chains that have absorbed the last field opened
=======  ===========  ====  ======================================================

The joined and absorbed chains are cleared when a field opens and by an
abort in ABSORBING or SCANNING, and are otherwise kept after the field ends.
A read of ``STATUS`` returns the state, the flags and the chains of one
cycle, so an event that changes several of them shows them all in the same
word.

6.4 Record window
-----------------

Record r (0 to 7) occupies four words, as the next table gives
(specification 6.3).

===============  ================================
Offset           Content
===============  ================================
0x0100 + 16r     beat 0, bits [31:0]
0x0104 + 16r     beat 0, bits [63:32]
0x0108 + 16r     beat 1, bits [31:0]
0x010C + 16r     beat 1, bits [63:32]
===============  ================================

Records at or above ``RESULT_COUNT`` read 0. The records and
``RESULT_COUNT`` are cleared when the next field enters SCANNING and by an
abort in ABSORBING or SCANNING. They are written when a field's sorter
finishes, one cycle before the engine enters STREAMING, and ``FIELD_COUNT``
is incremented one cycle after that entry. An abort in the cycle between
discards the field, so its records can be read in that cycle only and it is
not counted. The four words of a record are read by separate transfers,
which can straddle a change. Reading ``RESULT_COUNT`` and ``FIELD_COUNT``
before and after the four words shows whether they straddled a change,
apart from that one cycle.

6.5 SRAM window
---------------

The word at offset 0x8000 + 0x1000c + 16a + 4k returns tap k (0 to 3) of
word a (0 to 255) of chain c's SRAM, with Q in bits [31:16] and I in bits
[15:0]. Tap t of sector s lies in word a = s x W/4 + t div 4 at k = t mod 4,
with W/4 = 12 (specification 4.4), so sector 20 ends at word 251. Words of
sectors at or above S, and words 252 to 255, are never written by a field.
The SRAM contents are undefined after power-up and are kept through either
reset.

7. Field control
================

7.1 Engine states
-----------------

The engine takes one training field at a time across the enabled chains.
Its states are given in the next table with their ``STATUS`` codes
(specification 4.3).

=====  ===========  =========================================================
Code   State        Meaning
=====  ===========  =========================================================
0      IDLE         no field open
1      ABSORBING    a field is open and its chains are absorbing it
2      SCANNING     statistics of every sector are being computed
3      STREAMING    the ranked records are being returned
=====  ===========  =========================================================

A field is open from the start that opens it until the engine returns to
IDLE. While it is open, the latched copy of ``CHAIN_MASK`` decides which
chains take part. In IDLE the register itself does.

The field control acts on each tile's returned ``response_start`` and
``response_done`` marks, so it sees a field exactly as the tile does. The
marks of every chain reach it 12 cycles after their group is at the west
port (specification 4.3). Windows are counted in the cycles in which the
field control sees the marks.

7.2 Field starts
----------------

A start is a ``sample_first`` group on one chain. Each start is decided by
the first row of the next table that matches it (specification 4.3, rules 1
to 6). Starts on several chains in the same cycle are each decided on their
own, with the state and windows as they stood at the start of that cycle. A
chain whose last ``response_done`` comes in that cycle has absorbed by then.

==================================================  ==================================================
Case                                                Outcome
==================================================  ==================================================
chain outside ``CHAIN_MASK`` in IDLE, or outside    ignored, no flag
the latched mask while a field is open
IDLE, drop window running                           dropped, ``STATUS.DROPPED`` set, drop window
                                                    restarts
IDLE, ``CONTROL.RUN`` = 0                           ignored, no flag
IDLE, ``CONTROL.RUN`` = 1                           opens a field, which latches ``CHAIN_MASK``,
                                                    ``SECTORS``, ``REPEATS`` and ``THRESHOLD``, and
                                                    the chain joins and the join window starts
ABSORBING, chain absorbed                           dropped, ``STATUS.DROPPED`` set, drop window
                                                    restarts, and while a restart window runs,
                                                    every chain restarted in it leaves the field
                                                    and ``STATUS.MISSING`` is set
ABSORBING, chain joined and not absorbed, and       chain leaves the field and the start is
another joined chain absorbed                       dropped, ``STATUS.MISSING`` and
                                                    ``STATUS.DROPPED`` set, drop window restarts
ABSORBING, chain joined and not absorbed            chain restarts, so its subfield count returns
                                                    to 0 and its sector 0 is written anew,
                                                    ``STATUS.RESTARTED`` set, restart window
                                                    restarts
ABSORBING, chain not joined, join window running    chain joins
ABSORBING, chain not joined after the join window   dropped, ``STATUS.DROPPED`` set, drop window
                                                    restarts
SCANNING or STREAMING                               dropped, ``STATUS.DROPPED`` set, drop window
                                                    restarts
==================================================  ==================================================

The join window runs over the 16 cycles after the opening start. Starts in
the cycle of the opening start open the field together with it, so a start
joins when it comes 0 to 16 cycles after the opening one. When the window
ends, the chains of the latched mask that have not joined leave the field,
and ``STATUS.MISSING`` is set if there are any. An abort ends the join
window without setting MISSING. The marks of every chain take the same 12
cycles from the west port (section 7.1), so a start on chain b whose group
is at the west port in cycle p(b) joins a field opened by chain a in cycle
p(a) when p(b) - p(a) lies between 0 and 16.

A dropped start runs a drop window over the 16 cycles after it, and a later
drop restarts it. An abort does not end a drop window. A dropped start
changes no chain's subfield count.

A restart runs a restart window over the 16 cycles after it, and a later
restart on any chain restarts it. A chain that leaves the field is no longer
joined, so ``STATUS`` shows its joined bit clear and its later marks are
ignored. The field is ranked on the chains that remain once each of them has
absorbed it, so a ranking never holds sectors of two fields. Both ways of
leaving set ``STATUS.MISSING`` with ``STATUS.DROPPED``, which tells them
apart from the drop of a field that follows a complete one, which sets
``STATUS.DROPPED`` alone.

7.3 Absorbing a field
---------------------

Each ``response_done`` of a joined chain that has not absorbed its field is
subfield k of that chain, where k counts from 0 since the start that opened,
joined or restarted the chain. It is stored as sector k div R, repetition k
mod R, and repetition 0 writes without reading (specification 2.7). The
chain has absorbed its field at the ``response_done`` of subfield
S x R - 1. It is then locked until the scan has read its sectors. Marks of
chains that have not joined, or that have absorbed, are ignored.

A tile completes a response only when 140 groups of a subfield have passed
without a new start, so a start in mid-subfield discards that subfield on its
chain. A field whose next ``sample_first`` follows its last group at once is
ranked normally, and that start is dropped and flagged.

7.4 Ranking
-----------

When every joined chain has absorbed its field and its last accumulation is
written, the engine enters SCANNING. It reads sectors 0 to S - 1 of every
joined chain and enters STREAMING when the sorter finishes. It returns to
IDLE one cycle after the last beat is transferred, so a start that the field
control sees in the cycle of that transfer or the next is dropped and
flagged. A new field can open only in IDLE after any drop window has ended.

7.5 Abort
---------

The effect of a write of 1 to ``CONTROL.ABORT`` depends on the engine state,
as the next table gives (specification 4.3).

===========  =================================================================
State        Effect
===========  =================================================================
IDLE         none, no flag
ABSORBING    the engine returns to IDLE at once and discards the field,
             ``STATUS.ABORTED`` is set
SCANNING     as in ABSORBING
STREAMING    the stream runs to its last beat, the engine then returns to
             IDLE and sets ``STATUS.ABORTED``
===========  =================================================================

A discarded field leaves ``FIELD_COUNT`` unchanged and clears the records
and ``RESULT_COUNT``. The SRAM words of its sectors hold whatever it had
written, and a word whose accumulation was under way holds its old or its
new value. The tiles' later marks of the discarded field are ignored, since
no chain is joined in IDLE.

7.6 Register writes during a field
----------------------------------

``CHAIN_MASK``, ``SECTORS``, ``REPEATS`` and ``THRESHOLD`` are latched when a
field opens, and a write while it is open takes effect at the next opening.
A read returns the value last written, not the latched one. A write answered
OKAY before the field's first ``sample_first`` is at the west port is in
effect for that field, because the register changes before the answer
returns and the field opens at least 10 cycles after its start is at the
port. A write that completes later, but before the field opens, may or may
not apply to it. Clearing ``CONTROL.RUN`` while a field is open does not
stop that field, and no later field opens until RUN is set again.

8. Requests that meet
=====================

8.1 SRAM
--------

Each chain's SRAM serves accumulation first, then the statistics scan, then
AHB-Lite reads (specification 4.4). Accumulation reads and writes each word
of a sector once per response, within 32 cycles of ``response_done``. The
scan only reads. The outcomes where requests meet are given in the next
table.

===========================================  ==========================================
Requests                                     Outcome
===========================================  ==========================================
accumulation and a read of the same word     the read returns the old or the new sum,
                                             the order is free
accumulation and a read of another word      the read returns the stored value after
                                             at most 32 ``clk`` cycles of waiting
scan and a read                              the read returns the stored value and
                                             waits at most until the scan ends
accumulation and scan                        never meet, since the scan starts after
                                             the last accumulation is written
accumulation under way and a restart of      the accumulation completes, and the
its chain                                    restarted count writes every sector anew
                                             before the chain absorbs
accumulation under way and an abort          the word holds its old or its new value
===========================================  ==========================================

8.2 Registers, marks and streams
--------------------------------

The other places where requests meet are listed in the next table.

===========================================  ==========================================
Requests                                     Outcome
===========================================  ==========================================
starts on several chains in one cycle        each decided on its own (section 7.2)
``response_done`` and ``response_start`` of  never in the same cycle, and they arrive
one chain                                    in the order of their groups (section
                                             10.3)
write to a field register and a field        section 7.6
opening
write to ``CONTROL.RUN`` and a start in      the start sees the old or the new RUN, the
IDLE                                         order is free
write clearing a ``STATUS`` flag and an      the flag stays set
event setting it in the same cycle
sorter update or clear and a read of a       each word read returns its old or its new
record, ``RESULT_COUNT`` or ``FIELD_COUNT``  value (section 6.4)
result backpressure and a field start        the engine stays in STREAMING, so the
                                             start is dropped and flagged
abort and a stream under way                 the stream completes (section 7.5)
either reset and a transfer or a stream      section 9
===========================================  ==========================================

9. Resets
=========

9.1 Compute reset
-----------------

``rst_n`` is synchronized by two stages and pipelined by two more to the
tiles (specification 5.2). A low level that spans two rising edges of
``clk`` is always taken. A shorter pulse resets the whole compute domain or
none of it, because the domain resets only from the synchronizer's output.
From the 8th rising edge of ``clk`` after ``rst_n`` falls, every compute
output holds its reset value until the domain leaves reset. Before that edge
each output behaves as without the reset or already holds its reset value,
and a beat ended there is lost.

A ``sample_first`` is honoured when it is sampled on the 8th or a later
rising edge of ``clk`` after ``rst_n`` rises, and ignored before the 3rd.
Between these it is taken by the tile and the top together or by neither
(specification 5.2). ``CONTROL.RUN`` resets to 1, so a field taken in the
first cycles after reset is ranked with the reset values of ``CHAIN_MASK``,
``SECTORS``, ``REPEATS`` and ``THRESHOLD``.

9.2 Fabric reset
----------------

``hresetn`` is released synchronously to ``hclk`` and is used directly by
the bus half, which takes a transfer in the first ``hclk`` cycle after
release. That transfer waits no longer than a register transfer (section
6.1), unless the reset cut a read of an SRAM window, which it then also
waits behind (section 8.1). Both halves receive a synchronized copy of the
other domain's reset.

9.3 Reset of one domain alone
-----------------------------

The effects of a reset of one clock domain alone are given in the next table
(specification 5.2).

==================  ==========================================================
Reset               Effect
==================  ==========================================================
``rst_n`` alone     Tiles, field control, SRAM control, scan, sorter, result
                    stream and register file return to their reset values.
                    SRAM contents are kept, and a word being accumulated holds
                    its old or its new value. ``corr_valid`` and
                    ``result_valid`` are low, and a beat not yet transferred
                    is lost. An AHB-Lite transfer in progress ends with ERROR.
                    A write cut by the reset is never performed, and every
                    register holds its reset value afterwards, whatever
                    transfers came around the reset.
``hresetn`` alone   The bus half returns to idle, with ``hreadyout`` high and
                    ``hresp`` low. A transfer not yet completed on the bus is
                    dropped. A write so cut has been performed before the
                    reset or is never performed. Registers, engine state,
                    streams and SRAM contents are kept.
==================  ==========================================================

No transfer is ever performed twice, whatever the resets around it.

9.4 Ports in reset
------------------

No port accepts a transfer while the logic behind it is in reset. The next
table gives each port's behaviour.

=====================================  =========================================
Port                                   While its domain is in reset
=====================================  =========================================
``sample_data``, ``sample_valid``,     ignored
``sample_first``
``corr_data``, ``corr_valid``          ``corr_valid`` low, ``corr_data``
                                       unspecified
``result_data``, ``result_valid``,     ``result_valid`` low, ``result_ready``
``result_ready``                       ignored
AHB-Lite, ``rst_n`` low                every transfer gets ERROR
AHB-Lite, ``hresetn`` low              no transfer is taken, ``hreadyout``
                                       high, ``hresp`` low
=====================================  =========================================

9.5 AHB-Lite around a compute reset
-----------------------------------

The bus half sees the compute domain in reset through a synchronized copy of
its reset. Once ``rst_n`` has been high for 16 ``hclk`` cycles, the bus half
sees a compute reset within six ``clk`` cycles and three ``hclk`` cycles
after ``rst_n`` falls, and a transfer then in progress ends with ERROR. A
transfer whose address phase it takes while it sees the compute domain in
reset is answered ERROR, so a transfer in the first ``hclk`` cycle after
``rst_n`` rises is answered ERROR. From the 16th ``hclk`` cycle after
``rst_n`` rises every transfer is served, and in between a transfer is
served or answered ERROR. The first transfer served reads the reset values.

10. correlator_tile partition
=============================

10.1 Ports
----------

The tile serves one chain. Its ports are listed in the next table, with the
budgets that follow from its place in the top (Promontory-CE floorplan,
section 6). Every port is timed to the tile's ``clk``, and in ``shift``
every input and output has 4,000 ps.

=====================  ====  =====  ===========  ========  ========================================
Port                   Dir   Width  In reset     Budget    Function
=====================  ====  =====  ===========  ========  ========================================
``clk``                in    1      running      none      compute clock
``rst_n``              in    1      low          440 ps    synchronous reset, active low
``sample_data``        in    64     ignored      420 ps    sample group (section 4.1)
``sample_valid``       in    1      ignored      420 ps    group valid
``sample_first``       in    1      ignored      420 ps    group holds sample 0 of a field
``corr_data``          out   80     unspecified  460 ps    correlation group (section 4.2)
``corr_valid``         out   1      0            460 ps    correlation group valid
``response_select``    in    4      read         440 ps    response word to read
``response_data``      out   136    unspecified  440 ps    selected response word
``response_done``      out   1      0            440 ps    a subfield response is complete
``response_start``     out   1      0            440 ps    a field's first group has been
                                                           correlated
``scan_en``            in    1      used         360 ps    scan shift enable
``test_mode``          in    1      used         360 ps    test mode, 0 in ``func``
``scan_in``            in    9      used         360 ps    scan chain inputs
``scan_out``           out   9      shifts       360 ps    scan chain outputs, 0 in RTL
=====================  ====  =====  ===========  ========  ========================================

10.2 Streams
------------

The tile's sample and correlation groups have the formats of section 4. A
group at ``sample_data`` in cycle c appears at ``corr_data`` in cycle c + 11,
whatever the valid pattern, and ``corr_valid`` is ``sample_valid`` delayed
by 11 cycles (specification 3.2). A group at the ports in a cycle in which
``rst_n`` is high is taken, and one in a cycle in which it is low is
ignored.

10.3 Response port
------------------

``response_data`` is the word selected by ``response_select`` two cycles
earlier: the tile registers the select and the selected word. Word w (0 to
11) holds taps 4w to 4w+3 as the next table gives, each 17-bit signed
(specification 3.3). A select of 12 to 15 gives an unspecified word.

======  ============  ============
Tap     I             Q
======  ============  ============
4w      [16:0]        [33:17]
4w+1    [50:34]       [67:51]
4w+2    [84:68]       [101:85]
4w+3    [118:102]     [135:119]
======  ============  ============

``response_start`` and ``response_done`` are one-cycle pulses. Each follows
the group that causes it by exactly 10 cycles, counted from the cycle in
which that group is at ``sample_data``. ``response_start`` follows the group
marked ``sample_first``, and ``response_done`` follows group 139 of a
subfield, in which word 11 of the last summed segment is written. Since both keep this one delay, the two never pulse in the same
cycle and leave the tile in the order of their groups.

After ``response_done`` every word holds the complete response until the
next subfield or field writes it, in its own group 32 + w. At full rate word
w therefore keeps its value for at least 52 + w cycles from the cycle of
``response_done`` when the next subfield starts at group 160, and for at
least 32 + w cycles when a ``sample_first`` comes in groups 140 to 159. The
top must read word w within that time, and reads word 11, the last, 29
cycles after ``response_done`` at the latest (specification 4.4).

No ``response_done`` is given before the first ``sample_first`` after reset.
A ``sample_first`` in mid-subfield restarts the group count at 0, and the
interrupted subfield gives no ``response_done``. The tile goes on counting
subfields of 160 valid groups after a field ends, and the top ignores those
marks. ``response_data`` is unspecified from reset until the first
``response_done``.
