================================================
Run record: first placement of the complete RTL
================================================

.. ============================================================================
.. place_first.rst
.. Floorplan and placement at 7.405 ns
.. ============================================================================

1 Run
=====

The complete RTL of commit 7aa23fc (one butterfly lane) was synthesized,
floorplanned and placed with the project's flow (``make place``) at
7.405 ns, with scan flops swapped in after the floorplan and eight chains
stitched after global placement.

2 Figures
=========

The main figures are listed below.

.. table:: Placement figures

   ================================================ ===========================
   figure                                           value
   ================================================ ===========================
   synthesized cells (buffers included)             48,472
   cells after buffer removal and scan swap         46,330
   flip-flops, all scan twins                       6,056
   clock gates kept                                 19
   standard-cell area                               736,884 um2
   macro area                                       1,264,693 um2
   core                                             2458.56 x 1538.46 um (1.598:1)
   utilization, cells and macros over core          52.92%
   func, slow corner, setup WNS and TNS (ideal)     +0.096 ns, 0 ns
   func, fast corner, hold WNS (before the tree)    -0.277 ns
   shift, slow corner, setup WNS                    +3.857 ns
   scan chains                                      284 (clk_smp), 7 x 824 or 825
   placer overflow at the end of global placement   0.195
   ================================================ ===========================

The tool's own lines:

.. code-block:: text

   [INFO FLW-9040] func slow setup WNS 0.096 ns TNS 0.000 ns, fast hold WNS -0.277 ns
   [INFO FLW-9040] shift slow setup WNS 3.857 ns TNS 0.000 ns, fast hold WNS -0.277 ns
   [INFO GPL-1005] Routability final weighted congestion: 1.3222

3 Diagnosis
===========

Setup meets the bar of the trial netlist (worst slack at least -0.37 ns)
with margin, before the clock tree. Hold is repaired after the tree. The
congestion estimate from the placed cells exceeds the Metal2 to Metal5
capacity in hot spots around the FFT datapath zone and at the mouths of the
macro channels, so global routing decides whether the 40% density cap on
the channels is enough. During development the flow's checks found cells
added by placement repair with no supply connection, which a
``global_connect`` after detailed placement fixed.

4 Not checked
=============

Global routing was not run in this record, and the hold figure is from
before the clock tree.
