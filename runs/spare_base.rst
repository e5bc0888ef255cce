==================================
Run Record: Base with Spare Cells
==================================

.. ============================================================================
.. spare_base.rst
.. Spare cells in the base of release 1.2
.. ============================================================================

1 Changes to the flow
=====================

The base keeps the RTL of release 1.1 and gains spare cells (design
description, section 4.5). After global placement ``flow/spare_plan.py``
plans 75 full and 8 gate-only clusters from the zones and the placement,
and ``flow/spare_cells.tcl`` creates their 1,387 cells, which legalisation
places with the rest. The tree builder clusters leaves to 7 sinks and the
clock fanout split holds every register leaf to 7 loads. Scan stitching,
the placement check (``check_setup`` lists the spare flops' tied clock pins
as unclocked), the floorplan check and the scan shift check leave spare
flops out by name.

Two faults showed in the fourteenth run before it reached the tree:

* The spare gates and ties stayed off the supply nets, because
  ``global_connect`` skips ``dont_touch`` cells. The placement check
  failed on 2,474 supply pins (``FLW-9041 supply pin spare_f48_lo2/VDD is
  on no net``). The spare cells now get VDD and VSS when they are created.
* The same check failed on ``check_setup``'s 150 unclocked spare clock
  pins, which it now leaves out by name.

2 Fourteenth run
================

The fourteenth run is one clean ``make signoff`` of commit 198804a at
8 threads. Its first stepping signed off, and the table below compares it
with the thirteenth run (release 1.1, commit 70a1acb).

.. table:: First stepping with and without spares

   =============================== ================== ==================
   figure                          thirteenth run     fourteenth run
   =============================== ================== ==================
   verdict                         SIGNOFF PASS       SIGNOFF PASS
   setup slack, 7.405 ns           +0.224 ns          +0.207 ns
   hold slack                      +0.054 ns          +0.074 ns
   placed instances                55,936             57,438
   cell area                       901,846 um2        924,074 um2
   utilisation (sign-off figure)   --                 58.0%
   power                           80.0 mW            79.7 mW
   IR drop                         0.19%              0.19%
   register skew, slow / fast      0.260 / 0.277 ns   0.280 / 0.267 ns
   clock-pin slew, typical         56.8 ps            45.9 ps
   =============================== ================== ==================

The spare report on its routed database (``make spare-report``) passed:

.. code-block:: text

   spare clusters: 75 full, 8 gate-only, 1387 cells
   reach by zone (Manhattan, um):
     zone       cells    full   plan     any  farthest cell
     ingress     5986   134.7  150.0   134.7  _54005_
     column     12851   243.8  250.0   243.8  u_ingress.u_fifo.memory\[1\]\[1\]$_DFFE_PP_
     datapath   20696   218.9  250.0   218.9  u_grid.u_ng3.rdata\[8\]$_DFFE_PP_
     link       10909   137.8  150.0   137.8  _68552_
     channel     5281   411.6      -   292.4  scan_hop_buffer_293
   clk_acq leaf nets: 1358, without a free load: 0
     loads per leaf net: 1: 47, 2: 30, 3: 22, 4: 538, 5: 494, 6: 194, 7: 33
   clk_acq reset nets: 4871, with a free load: 4792
   full clusters with no register within reach: 5 (spare_f41, spare_f42, spare_f50, spare_f51, spare_f0)
   spare report: PASS

Five full clusters lie in rows that hold no register within their reach
(the empty north-east corner and the strips above the SRAM columns), so
their free clock and reset loads are not judged. The channel cells are up
to 292 um from the nearest cluster of either kind and 412 um from a full
cluster, which the plan does not bound. The placement legalised the spares
with a maximum displacement of 143.6 um and 4% more wire length, as without
them.

3 Second stepping
=================

The fourteenth run's second stepping signed off after one timing ECO round
(SIGNOFF PASS, 29 checks, setup +0.104 ns and hold +0.074 ns at 7.187 ns,
4 cells resized and 2 moved, 5 of 57,438 instances touched, or 0.01%).
Spares are not counted as touched, and none was touched. Its own spare
report failed on all 150 spare flops:

.. code-block:: text

   FAIL spare_f5_flop0 is dont_touch, which stops the tree builder
   FAIL spare_f5_flop1 is dont_touch, which stops the tree builder
   spare report: FAIL

The ECO round marks every flop, macro and clock cell ``dont_touch`` to
protect them from its edits and wrote the database with the marks in place.
The round now clears the marks it set before it writes the database
(commit bc5e071), so a later change finds the spare flops free.

The seventeenth run, a clean ``make signoff`` of commit 1622560, passed the
spare report on all three layouts. The excerpt below is that of the CR-1
layout, in which 9 spares are used.

.. code-block:: text

   reach by zone (Manhattan, um):
     zone       cells    full   plan     any  farthest cell
     ingress     5986   134.7  150.0   134.7  _54005_
     column     12851   243.8  250.0   243.8  u_ingress.u_fifo.memory\[1\]\[1\]$_DFFE_PP_
     datapath   20696   218.9  250.0   218.9  u_grid.u_ng3.rdata\[8\]$_DFFE_PP_
     link       10909   137.8  150.0   137.8  _68552_
   clk_acq leaf nets: 1358, without a free load: 0
   spare report: PASS
