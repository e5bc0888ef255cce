===============================================
Run record: trial synthesis at both lane counts
===============================================

.. ============================================================================
.. synth_trial.rst
.. Cell counts that set the BUTTERFLIES default
.. ============================================================================

1 Purpose
=========

The complete RTL was synthesized at ``BUTTERFLIES`` = 1 and 2 to choose the
default lane count. The rule is to take the value whose cell count lies
nearest the planned 32,000 cells, with cycles per period scaling inversely.

2 Method
========

Two synthesis runs were made on the same RTL commit, differing only in the
package parameter. The per-unit counts come from Yosys with each unit as its
own top (``synth -flatten``, ``dfflibmap``, ``abc -D 7405`` on the slow
Liberty), macros and clock gates as black boxes. The flow's own synthesis
(``ABC_AREA`` = 1) gave the flat totals, with the buffers that the flow
later removes (``REMOVE_ABC_BUFFERS``) left out.

3 Result
========

The counts per unit are listed below (cells, then flip-flops).

.. table:: Logic cells and flip-flops by unit

   =================== ============= ============= ======= =====
   unit                1 lane cells  2 lanes cells flops 1 flops 2
   =================== ============= ============= ======= =====
   ``acq_link``        1,692         1,692         578     578
   ``acq_control``     746           746           345     345
   ``acq_ingress``     2,290         2,290         493     493
   ``acq_fft``         11,373        18,765        1,440   2,013
   ``acq_window``      1,486         1,486         297     297
   ``acq_corner_turn`` 1,915         1,915         789     789
   ``acq_doppler_fft`` 7,893         7,893         1,178   1,178
   ``acq_grid``        3,189         3,189         631     631
   ``acq_peak``        1,776         1,776         303     303
   sum of units        32,360        39,752        6,054   6,627
   =================== ============= ============= ======= =====

The flat totals agree. The default mapping gave 32,483 and 39,560 cells,
and the flow's area mapping 38,800 and 46,500 logic cells without buffers.
The flop counts include the read registers of the macro wrappers.

4 Decision
==========

One lane lies nearest 32,000 cells under both mappings, so the default is
``BUTTERFLIES`` = 1. A pass then takes 1,032 cycles and a period about
22,300, within the limit of 25,000 cycle-butterflies. The two-lane build
remains available and is unit-tested bit-exactly.

5 Weaknesses
============

The FFT lanes and the Doppler FFT are above their plan because each complex
product uses four split real multiplies. The flop count is above the plan's
5,300 mainly from the link's result registers and the corner turn's address
copies.
