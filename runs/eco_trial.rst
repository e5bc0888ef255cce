Run record: trial timing ECO round at 7.187 ns
==============================================

.. ============================================================================
.. eco_trial.rst
.. Rehearsal of the first timing ECO round
.. ============================================================================

1 Start
=======

The round ran on ``6_final.odb`` of the fifth run (commit f3a68d4), in a
copy of the fifth run's build, with 4 threads (``make eco``, flow variant
``eco1``, logs in ``orfs/logs/ihp-sg13g2/acq_engine/eco1`` of the copy).
The edits were timed on sign-off's SPEF of the fifth run at both corners
(``ECO_SPEF_SLOW`` and ``ECO_SPEF_FAST``). At 7.187 ns the start failed
setup at the slow corner on the 9 endpoints of lane 0 of the FFT (``a2_im``,
``a2_re`` and the twiddle multiplier's partial products), from FLW-9201 of
the log ``6_0_eco``::

   before  func   slow  setup WNS  -0.255 ns, TNS    -0.727 ns,     9 failing endpoints
   before  func   fast  setup WNS   0.000 ns, TNS     0.000 ns,     0 failing endpoints

2 Edits
=======

The worst paths end behind ``buf_1`` and ``buf_2`` stages that drive long
wires to the lane's registers (run record "First closure at 7.405 ns",
section 3). ``eco/round1.tcl`` therefore sizes up the cells on the failing
cones and swaps commutative inputs, with a setup margin of 0.02 ns. Sizing
changes no connection, so every other wire stays. The repair resized 11
instances and swapped pins on 8, and ended at +0.004 ns in its own view
(RSZ-0062 for two endpoints inside the margin).

Buffering of long nets and cloning were tried first and stopped the
session with RSZ-0074 ("Failed to build tree from global routes"), because
a session that starts from a routed database holds no global routes. Both
are left out of the round. No cell was moved towards its loads, since the
legaliser places only the round's own cells.

3 Route
=======

The 23 nets of the resized cells had no wire left after the repair
(FLW-9206 "0 of 23 changed nets unrouted"), so the resizer removes them
itself. The clock nets lost their non-default rule for the route, as in the
post-route hold stage. The detailed route converged without an antenna
round::

   [INFO DRT-0199]   Number of violations = 193.
   [INFO DRT-0199]   Number of violations = 12.
   [INFO DRT-0199]   Number of violations = 5.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-9208] round routed with 0 antenna rounds in 678 s

The edit session took 741 s from reading the database to writing
``6_1_fill.odb``.

4 Results
=========

The result was timed on its own OpenRCX extraction (logs ``6_9_eco_func_slow``
and ``6_9_eco_func_fast``), and the start on the same extraction (log
``base/6_9_start_func_slow``). The table gives the figures of both, with
sign-off's SPEF for the start in the first column.

.. table:: Trial round at 7.187 ns, function mode

   ======================== ============= ============= =============
   figure                   start, SPEF   start, RCX    round 1, RCX
   ======================== ============= ============= =============
   slow setup WNS           -0.255 ns     no failure    no failure
   slow setup TNS           -0.727 ns     0             0
   slow failing endpoints   9             0             0
   slow hold WNS            -0.216 ns     -0.195 ns     -0.195 ns
   fast hold WNS            -0.137 ns     not run       -0.148 ns
   ======================== ============= ============= =============

The platform's extraction rules read setup about 0.22 ns better than
sign-off's (run record "Post-route hold repair"), so they show no failure
on the start either and cannot judge the round. The hold misses belong to
the first stepping and are the post-route hold stage's work.
``scripts/eco_changes.py`` on the result gave::

   resized                11
   moved                   7
   touched                11  0.02% (limit 4.00%)
   flops                6056 -> 6056
   macros                 15 -> 15
   ECO CHANGES PASS

The 7 moved cells are resized cells that the legaliser shifted.

5 Not finished
==============

The edit session stopped after writing ``6_1_fill.odb`` and ``.sdc``, on a
change to ``flow/eco_round.tcl`` made while it ran, so ``make eco`` did not
reach its report steps. ``do-6_report``, the function-mode timing and
``do-gds`` were then run by hand on the same variant. Setup after the round
on sign-off's parasitics, the shift mode, and sign-off itself were not run.
The engine's handling of pin swaps (their nets are routed again, the cells
stay locked) was added after this run and has not been run.
