=========================================
Run Record: Repeatability of Clean Runs
=========================================

.. ============================================================================
.. repeatability.rst
.. First stage that differed between clean runs
.. ============================================================================

1 Symptom
=========

A clean ``make signoff`` of commit de04803 on another machine (8 threads)
signed off both steppings, but not with the figures of the run of record
(thirteenth run, commit 70a1acb, 8 threads). The table below gives the
figures that moved.

.. table:: Figures of two clean runs of one flow

   ================================= ================== ==================
   figure                            thirteenth run     other machine
   ================================= ================== ==================
   first stepping setup slack        +0.224 ns          +0.198 ns
   first stepping hold slack         +0.054 ns          +0.058 ns
   cell area                         901,846 um2        903,980 um2
   register skew, slow / fast        0.260 / 0.277 ns   0.246 / 0.277 ns
   second stepping setup slack       +0.133 ns          +0.177 ns
   second stepping cells resized     3                  2
   ================================= ================== ==================

2 First stage that differs
==========================

Each stage's database of two clean runs of one flow was compared on this
machine: the file itself, a sorted dump of every instance (name, master,
location, orientation, status) and of every net's pins, and a dump in
database order with the object ids. The eighth and ninth runs (commits
fc22763 and 819df38, whose flows differ only after routing) and the tenth
and thirteenth runs (commits 46f96cb and 70a1acb, which differ from the
clock tree on) were both taken at 8 threads.

.. table:: Stage outputs of the eighth and ninth runs

   ============================ ========= ============ ===============
   stage output                 file      sorted dump  database order
   ============================ ========= ============ ===============
   1_synth to 3_4_place_resized equal     equal        equal
   3_5_place_dp                 differs   equal        differs
   4_1_cts, 4_cts               differs   differs      differs
   5_1_grt and later            differs   differs      differs
   ============================ ========= ============ ===============

Detailed placement wrote the same cells, places and nets, but 2,852 lines of
the ordered dump differ, starting with the SRAM pin buffers: for example
``u_corner_turn.u_cm1.u_macro_din22848`` has id 48050 in one run and another
id in the other. From the tree stage on, the tree builder took its tap nets
in another order (``CTS-0095`` lists ``clktap_107_clk`` first in one log and
``clktap_64_clk`` in the other), so its dummy loads were numbered
differently (2,290 lines of the sorted dump, 1,014 of them nets), and
from global route on the layouts differ in placement as well. The tenth and
thirteenth runs show the same first difference at ``3_5_place_dp``.

3 Cause and fix
===============

The hook that replaces the SRAM tie cells after detailed placement removed
the old ties in the order of ``lsort -unique`` over their odb handles. A
handle is printed with its memory address, which changes from run to run,
so the ties were destroyed in another order, and the database reused their
ids for the following cells in that order. The order of ids then steered
the tree builder. The ties are now removed in the order of their names
(commit baabb45). No other hook sorts or keys a dictionary by handle.

Two runs of the fixed flow from the thirteenth run's floorplan, both at
6 threads, then wrote identical files for ``3_5_place_dp``, ``3_place``,
``4_1_cts`` and ``4_cts``. Their ``5_1_grt`` files still differ in bytes,
but their DEF, route guides, gcell usage and object ids are identical, and
a global route of the thirteenth run's tree at 3 threads wrote the same DEF
as the one at 8 threads. The tree stage was also run four times on one
input, twice with address randomisation switched off, and gave one file.

4 Two clean runs of the fixed flow
==================================

The fourteenth run (commit 198804a) and the fifteenth run (commit 11eb9e6,
whose changes after 198804a lie outside the inputs of every stage of the
base and of the timing ECO) are clean clones built with ``make signoff`` at
8 threads. Every stage output was compared as a file.

.. table:: Stage outputs of the fourteenth and fifteenth runs

   ===================================== =====================================
   stage output                          file
   ===================================== =====================================
   ``1_2_yosys.v`` to ``4_cts.odb``      equal
   ``5_1_grt.odb``                       differs in bytes, DEF equal
   ``route.guide``                       equal
   ``5_2_route.odb``, ``5_3_fillcell``   equal
   ``5_4_hold_func``, ``5_4_hold_shift`` equal
   ``5_route.odb``, ``6_final.odb``      equal
   ``6_final.v``, ``6_final.def``        equal
   ``6_final.gds``                       differs only in the dates of its
                                         BGNLIB and 316 BGNSTR records
   SPEF files                            differ only in the ``*DATE`` line
   ===================================== =====================================

The global route database differs in bytes that its DEF, its guides, its
gcell usage and its object ids do not show, and the detailed router then
wrote the same database from it, so the first stepping of both runs signed
off with the same figures. A clean rebuild on another machine has not been
compared since the fix, so a difference between machines with identical
inputs is neither seen nor excluded.

5 Third clean run, all three layouts
====================================

The seventeenth run is a clean clone of commit 1622560 built with ``make
signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``. Its flow differs
from the fifteenth run's in two places: the timing ECO round clears the
``dont_touch`` marks that it sets (commit bc5e071), and the CR-1 script is
the corrected one of commit 21e24ae. The table below compares its outputs
with those of the fifteenth run, whose CR-1 layout of record was made
again on that run's second stepping with the same script.

.. table:: Stage outputs of the fifteenth and seventeenth runs

   ===================================== =====================================
   stage output                          comparison
   ===================================== =====================================
   base ``1_2_yosys.v`` to ``6_final``   files equal
   second stepping ``eco/6_final.odb``   file differs (the cleared marks),
                                         DEF equal
   CR-1 ``cr1/6_final.odb``              file differs, DEF equal
   sign-off figures of the three         equal, except the bench's run time
   layouts                               (``rtl_simulation_s``)
   ``runs/signoff.csv`` after --record   equal
   routed picture of the CR-1 GDS        equal
   ===================================== =====================================

The DEFs were written by ``write_def`` from each database and compared
whole. The run took 3 hours 2 minutes with a 4-thread job beside it, 90
minutes of them to the first stepping's verdict.

6 Clean run on another machine
==============================

The nineteenth run is one clean ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` of commit fef5b02 (release 1.2) on a machine other
than the one of the fourteenth to seventeenth runs. The databases of the earlier machine were not at hand, so the
comparison is of figures. Every figure that ``--record`` writes to
``runs/signoff.csv`` came out equal on all three layouts, and so did the
own register skew. The table below gives the main ones.

.. table:: Nineteenth run against release 1.2

   ======================================== ================================
   figure                                   nineteenth run
   ======================================== ================================
   verdicts                                 SIGNOFF PASS, 28, 29 and 29
                                            checks
   first stepping setup, hold               +0.206545 ns, +0.073738 ns
   cell area, wire length                   924,074 um2, 3,188,086 um
   power                                    79.6633 mW
   second stepping round 1                  5 instances touched (0.01%)
   CR-1                                     9 spares used, 0 cells changed
   ``runs/signoff.csv`` after --record      equal
   own register skew, slow and fast         0.280 ns and 0.267 ns
   ======================================== ================================

The run took 185 minutes. Its timing ECO round printed "0 added,
0 removed, 4 resized or moved", while ``scripts/eco_changes.py`` counted
4 resized and 2 moved, 5 instances touched. The round counted before
legalisation, which moved two cells, and named the two kinds together.
It now counts after legalisation in the terms of ``eco_changes.py``.
