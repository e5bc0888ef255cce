==========================================================
Run record: first clock tree and global route of the RTL
==========================================================

.. ============================================================================
.. cts_grt_first.rst
.. Clock tree, SRAM clock branch and global route
.. ============================================================================

1 Run
=====

The RTL of commit 7af651a was taken through placement, the designed clock
tree, timing repair after the tree and global route (``make grt``) at
7.405 ns. The SRAM clock pins were taken off the tree before it was built
and driven afterwards from the ``clk_acq`` pin through a buffer chain for
each facing pair.

2 Figures
=========

The figures of the run are listed below, from one-corner timing sessions of
the function mode as it is signed off, with placement parasitics.

.. table:: Clock tree and global route figures

   ==================================================== ==================================
   figure                                               value
   ==================================================== ==================================
   clk_acq insertion, slow, min / mean / max            2.434 / 2.854 / 3.214 ns
   clk_acq register skew, slow and fast                 0.780 ns and 0.445 ns (limit 0.150)
   SRAM clock ahead of the register mean, slow          0.866 to 0.978 ns, all 15 pass
   SRAM clock ahead of the register mean, fast          0.565 to 0.614 ns, all 15 pass
   clk_smp skew, slow                                   0.016 ns
   func setup WNS and TNS, slow corner, after the tree  -1.21 ns, -25.6 ns
   hold WNS, slow and fast corner                       +0.03 ns and +0.05 ns
   global route overflow                                0 on every layer
   antenna violations after repair                      0 (138 jumpers and diodes)
   utilization after the tree and repair                57%
   ==================================================== ==================================

3 Diagnosis
===========

The tree builder's obstruction-aware mode moved branch buffers up to 1 mm
away from the SRAM columns (``clkbuf_6_21_0`` at 479, 242 um drove a leaf at
105, 1240 um), which gave 0.90 ns of skew. With ``-no_obstruction_aware`` and
padding buffers ahead of early leaves the skew fell to 0.48 ns in a
prototype, but registers outside the padded leaves stay early, so the skew
target is still missed.

The repair after the tree was misled twice by paths that function mode
never has. A free ``scan_mode`` timed the reset bypass into
``s_axis_tready`` as a clk_acq to clk_smp crossing (-8.13 ns), and a free
``scan_en`` reached 6,056 scan-enable pins of both domains under the 7.0 ns
crossing bound (-1.53 ns over 4,972 endpoints). The repair spent its effort
there and left the true worst paths (``u_fft.wb_wdata`` and the twiddle
multiplier registers, -1.21 ns) alone. The flow now holds both pins at 0 by
case analysis, as the function mode is signed off, and the next run judges
the result.

4 Not run
=========

Detailed routing, fill, GDS and the whole sign-off run were not started,
because timing was not nearly met at global route. Shift-mode hold is not
repaired by the flow since the scan pins are held, and is left to the next
run.

5 Second run, scan pins held
============================

With ``scan_en`` and ``scan_mode`` held in the flow (commit d360f7d), the
repair after the tree found 34 setup endpoints in place of 4,972 and ended
at a setup WNS of -0.14 ns and a hold WNS of +0.04 ns in the flow's own
two-corner view. The SRAM clocks again led the register mean (target
1.988 ns against a mean of 2.938 ns at the slow corner). Global route ended
without overflow, and its antenna repair removed all 164 violations with
96 jumpers and 157 diodes, but it took 119 minutes, mostly in the antenna
repair's repeated routing, so detailed routing could not be started within
the session.
