=====================================
Acquisition Engine Unit Interfaces
=====================================

.. ============================================================================
.. units.rst
.. Ports and handshakes between the units of the engine
.. ============================================================================

1 Conventions
=============

Every unit of the ``clk_acq`` domain has the ports ``clk`` (the ungated
``clk_acq``), ``rst_n`` (the synchronized engine reset, asserted
asynchronously) and ``scan_en``. A unit gates the clock of its own large
register groups through ``acq_clock_gate`` with a registered enable and
``scan_en`` on the test enable. Every macro clock pin is on the ungated
``clk``, because the clock tree drives the macros from an earlier branch.

A pulse is high for exactly one cycle and comes from a register. A start
pulse may be given only while the unit is idle, and a unit answers it by one
done pulse. An abort pulse returns the unit to idle at once, with no done
pulse. Control, data and address outputs come from registers unless a row
says otherwise. Bit vectors of several lanes put lane 0 in the low bits.

The work buffer, twiddle and code spectrum macros belong to ``acq_fft``, the
correlation matrix macros to ``acq_corner_turn`` and the grid macros to
``acq_grid``. Other units reach them through the ports of their owner, which
registers each request into its macro input registers. A request port may be
used only while its owner is not running a pass or block phase of its own.

2 acq_ingress
=============

.. table:: acq_ingress ports

   ================== === ===== ================================================================
   port               dir width function
   ================== === ===== ================================================================
   clk_smp            in  1     sample clock
   smp_rst_n          in  1     synchronized sample reset
   s_axis_*           --  --    the stream ports of the engine
   nco_freq           in  32    NCO frequency word, stable during a hypothesis
   hyp_start          in  1     pulse: NCO phase to zero, discard to the next tuser beat, clear snapshot_restart
   abort              in  1     pulse: stop a fill, discard to the next tuser beat
   fill_start         in  1     pulse: fill the next period's 2,048 points
   first_period       in  1     with fill_start: this fill is period 0, where tuser restarts the fill
   fill_done          out 1     pulse: all writes of the fill have been issued
   chip_fill_start    in  1     pulse: expand the staged chips into the work buffer
   chip_fill_done     out 1     pulse
   snapshot_restart   out 1     a tuser beat came after period 0's fill (sticky)
   smp_reset_active   out 1     the clk_smp side is in reset, synchronized to clk
   fill_we            out 1     work-buffer group write
   fill_addr          out 8     group address a (words 4a to 4a+3)
   fill_half          out 1     0: points 4a+k, 1: points 1024+4a+k
   fill_data          out 96    lane k (bits 24k+23:24k) is point 4a+k of the half, {Q, I}
   chip_re            out 1     staged chip word read
   chip_addr          out 5     chip word index
   chip_rdata         in  32    valid in the third cycle after the request cycle
   ================== === ===== ================================================================

3 acq_fft
=========

.. table:: acq_fft ports

   ================== === ===== ================================================================
   port               dir width function
   ================== === ===== ================================================================
   start              in  1     pulse: run the passes on the work buffer
   code_mode          in  1     with start: 1 for the 11 passes of a code load, 0 for 21 passes
   abort              in  1     pulse
   done               out 1     pulse after the last write of the last pass
   exponent           out 6     sum of the pass shifts, valid from done to the next start
   fill_*             in  --    from acq_ingress
   chip_re, chip_addr in  --    from acq_ingress, CS0 word chip_addr, bits 31:0
   chip_rdata         out 32
   tw_we              in  1     twiddle word write
   tw_addr            in  8
   tw_wdata           in  32
   chip_we            in  1     staged chip word write, into CS0 word chip_waddr, bits 31:0
   chip_waddr         in  5
   chip_wdata         in  32
   wb_read_re         in  1     work-buffer group read
   wb_read_addr       in  8     group address a
   wb_read_data       out 192   lane k (bits 48k+47:48k) is word 4a+k, valid in the third cycle
                                after the request cycle
   cs_we              in  1     code spectrum word write
   cs_addr            in  9     bit 8 selects CS1
   cs_wdata           in  64
   ================== === ===== ================================================================

4 acq_window
============

.. table:: acq_window ports

   ================== === ===== ================================================================
   port               dir width function
   ================== === ===== ================================================================
   start              in  1     pulse
   code_mode          in  1     with start: 1 stores the code spectrum, 0 writes a matrix row
   abort              in  1     pulse
   done               out 1     pulse after the last write
   window_start       in  11    S, stable during a hypothesis
   period             in  5     with start: the row p to write
   fft_exponent       in  6
   wb_read_*          --  --    to acq_fft
   cs_*               out --    to acq_fft
   cm_we              out 1     matrix word write
   cm_bank            out 2
   cm_addr            out 8
   cm_wdata           out 64
   rexp_we            out 1     row exponent write, with the last matrix write of the row
   rexp_period        out 5
   rexp_value         out 6
   ================== === ===== ================================================================

5 acq_corner_turn
=================

.. table:: acq_corner_turn ports

   ================== === ===== ================================================================
   port               dir width function
   ================== === ===== ================================================================
   start              in  1     pulse: read the block
   abort              in  1     pulse
   done               out 1     pulse with the last output sample
   signs              in  32    with start
   slip_rate          in  32    R, stable during a hypothesis
   block_index        in  16    with start
   block_exponent     out 6     E_b, valid from the cycle after start to the next start
   cm_*               in  --    from acq_window
   out_valid          out 1     high in 4,096 consecutive cycles, d major and p minor
   out_i, out_q       out 8
   out_last           out 1     with the last sample
   ================== === ===== ================================================================

6 acq_doppler_fft
=================

.. table:: acq_doppler_fft ports

   ================== === ===== ================================================================
   port               dir width function
   ================== === ===== ================================================================
   abort              in  1     pulse: empty the pipeline
   in_valid           in  1     from acq_corner_turn
   in_i, in_q         in  8
   in_last            in  1
   out_valid          out 1     4,096 outputs in consecutive cycles, d major, position q minor
   out_i, out_q       out 13
   out_last           out 1
   ================== === ===== ================================================================

The unit drains itself after ``in_last``.

7 acq_grid
==========

.. table:: acq_grid ports

   ================== === ===== ================================================================
   port               dir width function
   ================== === ===== ================================================================
   start              in  1     pulse at the start of each block phase
   first_block        in  1     with start: block 0 of a hypothesis, sets G to block_exponent
   block_exponent     in  6     E_b, with start
   abort              in  1     pulse
   in_*               in  --    from acq_doppler_fft
   cell_valid         out 1     one updated cell
   cell_value         out 16
   cell_delay         out 7     d
   cell_bin           out 5     Doppler bin bitrev5(q)
   cell_last          out 1     with the last cell
   grid_sum           out 28    final in the cycle of cell_last and held to the next start
   grid_exponent      out 6     G
   ================== === ===== ================================================================

8 acq_peak
==========

.. table:: acq_peak ports

   ================== === ===== ================================================================
   port               dir width function
   ================== === ===== ================================================================
   clear              in  1     pulse at the start of each block phase
   cell_*             in  --    from acq_grid
   done               out 1     pulse when the list is final after cell_last
   peak_value         out 128   entry e (bits 16e+15:16e), entry 0 strongest
   peak_delay         out 56    entry e in bits 7e+6:7e
   peak_bin           out 40    entry e in bits 5e+4:5e
   ================== === ===== ================================================================

9 acq_control and acq_link
==========================

``acq_link`` holds the receive skid buffer, the header check, the pending
error and status registers and the transmitter. ``acq_control`` holds the
configuration, the table valid flags, the sign queue, the phase sequencer
and the period and block counters, and drives every start, abort and mode
signal above. Their interface to each other is internal to the pair.
