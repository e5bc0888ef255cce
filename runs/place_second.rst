=================================================
Run record: placement with the scan pins held
=================================================

.. ============================================================================
.. place_second.rst
.. Placement of the frozen-candidate RTL at 7.405 ns
.. ============================================================================

1 Run
=====

The RTL of commit 7af651a was placed again after the flow's function SDC
began to hold ``scan_en`` and ``scan_mode`` at 0, as the function mode is
signed off. Before, the free scan pins made the timing-driven placement and
the repair work on paths that function never has.

2 Figures
=========

The tool's own lines, from the checks that read each mode's SDC as it is
signed off, with ideal clocks:

.. code-block:: text

   [INFO FLW-9040] func slow setup WNS -0.115 ns TNS -0.447 ns, fast hold WNS -0.276 ns
   [INFO FLW-9040] shift slow setup WNS 2.156 ns TNS 0.000 ns, fast hold WNS -0.276 ns

The comparison with the run before is listed below.

.. table:: Before and after

   ======================== ============== ==============
   figure                   scan pins free scan pins held
   ======================== ============== ==============
   func setup WNS, slow     -1.510 ns      -0.115 ns
   func setup TNS, slow     -23.53 ns      -0.447 ns
   hold WNS, fast           -0.281 ns      -0.276 ns
   shift setup WNS, slow    +1.758 ns      +2.156 ns
   ======================== ============== ==============

3 Diagnosis
===========

The worst slack is inside the bar of 5% of the period (-0.37 ns) at
placement. Hold is repaired after the clock tree.
