.. ===========================================================================
.. microarchitecture.rst : module breakdown and internal interfaces
.. ===========================================================================

===============================
Promontory-CE microarchitecture
===============================

1. Modules
==========

The RTL is split into the modules of the next table, one module per file in
``rtl/``. Shared sizes are in ``promontory_pkg``.

=======================  ====================================================
Module                   Content
=======================  ====================================================
``promontory``           top: tiles, corridor registers, chain units,
                         engine control, host interface, reset distribution
``correlator_tile``      one chain's correlator and response (partition)
``chain_unit``           one chain's response readout, accumulation, SRAM
                         arbitration and statistics engine
``engine_control``       field control of all chains, scan sequencer, sorter
                         and result stream
``host_interface``       AHB-Lite slave, register handshake and register file
``clock_gate``           ICG wrapper (``ICGx1_ASAP7_75t_R``)
``synchronizer``         two-stage synchronizer wrapper
``chain_sram``           ``fakeram_256x128`` wrapper
=======================  ====================================================

Tile-internal and unit-internal submodules are named by their owners. Every
module has a ruled banner with its file name and a short description.

2. Host interface ports
=======================

``host_interface`` connects the AHB-Lite ports of the top to the compute
domain. Its compute-side ports are listed in the next table. All are
synchronous to ``clk`` and active high unless named ``_n``.

=========================  ====  =====  =========================================
Port                       Dir   Width  Function
=========================  ====  =====  =========================================
``clk``                    in    1      compute clock
``compute_rst``            in     1     compute reset, synchronized
``test_mode``              in    1      bypass of its reset synchronizers
``scan_en``                in    1      clock-gate test enable
``run``                    out   1      ``CONTROL.RUN``
``abort``                  out   1      one-cycle pulse on a write of ABORT
``chain_mask``             out   8      ``CHAIN_MASK``
``sectors``                out   5      ``SECTORS``
``repeats``                out   6      ``REPEATS``
``threshold``              out   32     ``THRESHOLD``
``engine_state``           in    2      engine state for ``STATUS``
``joined``                 in    8      joined chains for ``STATUS``
``absorbed``               in    8      absorbed chains for ``STATUS``
``set_dropped``            in    1      pulse, sets ``STATUS.DROPPED``
``set_missing``            in    1      pulse, sets ``STATUS.MISSING``
``set_restarted``          in    1      pulse, sets ``STATUS.RESTARTED``
``set_aborted``            in    1      pulse, sets ``STATUS.ABORTED``
``field_ranked``           in    1      pulse, increments ``FIELD_COUNT``
``result_count``           in    4      ``RESULT_COUNT``
``record_select``          out   3      record to read
``record_beat0``           in    64     beat 0 of the selected record
``record_beat1``           in    64     beat 1 of the selected record
``sram_request``           out   1      read request, held until done
``sram_chain``             out   3      chain of the read
``sram_word``              out   8      word address
``sram_tap``               out   2      tap within the word
``sram_done``              in    1      pulse, the read has completed
``sram_data``              in    32     {Q, I} of the tap, valid with done
=========================  ====  =====  =========================================

``record_beat0`` and ``record_beat1`` are combinational reads of the
sorter's record array. ``engine_control`` keeps that array from the start of
a field's stream until the next field enters SCANNING, and returns zero for
records at or above ``result_count``.

The AHB-Lite ports keep their protocol names. ``hresetn`` is used directly
in the ``hclk`` domain. The compute half receives a synchronized copy of
``hresetn`` and the bus half a synchronized copy of ``compute_rst``.

3. Chain unit ports
===================

``chain_unit`` serves one chain. Its ports are listed in the next table.

=========================  ====  =====  =========================================
Port                       Dir   Width  Function
=========================  ====  =====  =========================================
``clk``                    in    1      compute clock
``rst``                    in    1      chain reset, same stage as its tile
``scan_en``                in    1      clock-gate test enable
``response_select``        out   4      to the tile
``response_data``          in    136    from the tile
``store``                  in    1      pulse: accumulate the tile's response
``store_sector``           in    5      sector of the stored response
``store_first``            in    1      first repetition: write, don't add
``store_busy``             out   1      an accumulation is in progress
``scan_start``             in    1      pulse: compute statistics of a sector
``scan_sector``            in    5      sector to scan
``threshold``              in    32     latched first-arrival threshold
``stat_valid``             out   1      pulse: statistics below are ready
``stat_peak``              out   32     P
``stat_energy``            out   38     E
``stat_strongest``         out   6      strongest tap
``stat_first``             out   6      first-arrival tap
``stat_snr``               out   15     SNR
``read_request``           in    1      AHB-Lite read, held until done
``read_word``              in    8      word address
``read_tap``               in    2      tap in the word
``read_done``              out   1      pulse, read data valid
``read_data``              out   32     {Q, I}
=========================  ====  =====  =========================================

``store`` is given one cycle after the field control sees ``response_done``,
which is two cycles after the tile's pulse on an odd chain and three on an
even chain. The unit reads the 12 response words and finishes the SRAM
writes within 32 cycles of the tile's pulse. The unit registers the tile's
word twice, once in a register fed only by ``response_data`` and placed by
the tile, and once beside the adders in the SRAM strip, so that the route of
up to 300 um between the two has a cycle of its own. The second register
sits inside each lane's adder module (``lane_accumulate``). Bit 0 of a tap
never reaches the scaled sum, so neither register keeps it. A store of a
first repetition reads nothing, and the arbiter clears its read word when
that store starts, so the adders add zero without a mask in front of them.
Steps of a store count from 0 in the cycle after ``store``, and word w takes
the steps of the next table, each register taking its value at the end of
the step.

=====  ==========================================================
Step   Word w
=====  ==========================================================
2w     ``response_select`` set to w
2w+1   select registered in the tile
2w+2   SRAM read of the stored word, word w registered in the tile
2w+3   word w registered at the tile side of the route
2w+4   word w registered beside the adders
2w+5   SRAM write of the sum
=====  ==========================================================

The tile therefore reads word 11 in step 24, 28 cycles after its pulse on
an even chain and 15 cycles before a ``sample_first`` at group 140 can have
that word overwritten.

``scan_start`` is given only while ``store_busy`` is low, and ``stat_valid``
follows it after a fixed number of cycles. A read request waits while an
accumulation or a scan holds the SRAM.

The statistics engine is pipelined for 888 ps as the next table gives. With
a magnitude m = 256 h + l, each tap square is formed from the squares of h
and l and from the two 8 by 4 products of h with the halves of l. The
logarithm unit registers its exponent, so every stage holds one adder, one
set of small products or one shift. The engine, its products
(``square_products``) and its energy, peak and arrival update
(``sector_update``) are kept as modules of their own in synthesis, like
the accumulate, and the engine then placed within the period (runs P22 and
P23).

=========  ===========================================================
Stage      Operation
=========  ===========================================================
1 to 3     word request and SRAM read
4          lane select of the tap
5          magnitudes of I and Q
6          products h*h, l*l, h*l[7:4] and h*l[3:0] of each magnitude
7          square of I and of Q, a sum of three terms each
8          tap power, then energy, peak and first-arrival update
SNR 1      exponent of P, E - P
SNR 2      L(P), exponent of E - P
SNR 3      L(E - P)
SNR 4      SNR = L(P) - L(E - P), then ``stat_valid``
=========  ===========================================================

