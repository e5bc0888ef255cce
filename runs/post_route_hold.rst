Run record: post-route hold repair
==================================

.. ============================================================================
.. post_route_hold.rst
.. Hold repair on extracted parasitics after routing
.. ============================================================================

1 Cause
=======

Sign-off of the fifth run (commit f3a68d4) missed hold by
0.22 ns at the slow corner and 0.14 ns at the fast corner, on scan inputs in
both modes. The flow repairs hold only on estimated wires, before routing, so
the routed wires into the SCD pins were never judged. The stage in
``flow/post_route_hold.tcl`` repairs hold on OpenRCX parasitics of the routed
database and routes the new cells incrementally. The figures below come from
a copy of the fifth run's build (logs in
``orfs/logs/ihp-sg13g2/acq_engine/base`` of the copy), run on 4 threads.

2 Stage
=======

The stage runs after ``do-route`` (``make post-route-hold``). It reads
``5_3_fillcell.odb`` and writes ``5_route.odb``, so that it can run again on
the same input. Its sessions are listed below.

.. table:: Sessions of the stage

   ======================== =================================================
   log                      work
   ======================== =================================================
   5_4_hold_extract         OpenRCX extraction of the routed database,
                            written as ``5_4_hold_before.spef`` only
   5_4_hold_func            function-mode hold repair at both corners on
                            that SPEF, legalisation of the new cells, global
                            route of the changed nets
   5_4_hold_shift           the same in shift mode
   5_4_hold_route           detailed route, antenna rounds, fill, supplies
   5_4_hold_report_func     extraction and timing of the result
   5_4_hold_report_shift    the same in shift mode
   ======================== =================================================

Each mode has its own session because OpenSTA cannot drop a mode's
constraints. Hold is repaired with ``HOLD_SLACK_MARGIN`` (0.05 ns), and a
hold buffer may not take a path below 0.25 ns of setup slack, which covers
the gap of 0.22 ns between this extraction and sign-off's at the slow corner.
Every cell that existed before the repair is locked during legalisation, so
only the new buffers move. The wires of every net on a new buffer are
removed before the incremental global route. The shift session reads the
same SPEF, so the nets split by the function-mode buffers keep their old
values there (508 STA-1651 warnings); the report sessions time the routed
result on a fresh extraction.

3 Cause of the routing failure
==============================

The first trial stopped with 89 errors of this kind after pin access::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(0.96, 819)
   end=(14.4, 819.42), layer Metal3 on net s_axis_tready

With the wires of the 4,314 nets on macro pins and ports removed, the route
passed pin access but ended its first iteration with 365,215 violations.
Both come from ``extract_parasitics``. It orders the wires of every net from
its driver and writes them back into the database in that form, and the
detailed router reads such wires wrongly: diagonal segments at off-grid SRAM
pins and ports, and shorts and minimum-area errors everywhere else. The
repair sessions extracted and then wrote their database, so every later
session inherited the rewritten wires.

The ladder below isolated it on ``6_final.odb`` with nothing changed
(logs ``exp_a1`` and ``exp_a2``).

.. table:: Detailed route of an unchanged database

   ==================================== =========== ===================
   session                              DRT-1010    violations
   ==================================== =========== ===================
   fillers removed, incremental GRT     0           308, 308, 308
   the same after extract_parasitics    89          stopped
   ==================================== =========== ===================

The 308 violations of the first row did not fall in three iterations. All
are Metal1 and Metal2 spacing between a clock net and a neighbour, the
supply rails or an SRAM, at 0.25 to 0.32 um, which passes the layer's
0.21 um but not the 0.42 um of the tree's non-default rule (``CTS_NDR_*``,
182 nets). They sit on pin and via shapes that the router cannot rip up.

4 Fix
=====

Extraction now runs in sessions that write no database (``extract`` and
``report``), and the repair sessions read its SPEF. The route session drops
the non-default rule of the 182 clock nets before ``detailed_route``; their
wires already keep the wider spacing. No wire is removed beyond the nets
of the new buffers. The route session calls the router as the stock stage
does::

   detailed_route -output_drc .../5_4_hold_drc.rpt -or_seed 1 \
     -droute_end_iter 64 -verbose 1
   repair_antennas, and detailed_route again while it finds violations

The incremental global route takes the layers and capacities of the global
route stage (``flow/route_layers.tcl``). In a session that starts from a
routed database, ``global_route -start_incremental`` and
``-end_incremental`` route the dirty nets only and keep the stored guides
of every other net (441,593 guides before, 442,116 with the new nets).

5 Results
=========

The detailed route converged in five iterations with no antenna round,
as the log ``5_4_hold_route`` shows::

   [INFO DRT-0199]   Number of violations = 311.
   [INFO DRT-0199]   Number of violations = 94.
   [INFO DRT-0199]   Number of violations = 81.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO FLW-9105] detailed route with 0 antenna rounds: 479 s
   [INFO ANT-0002] Found 0 net violations.

The whole stage took 716 s: 114 s for extraction and both repairs, 503 s
for the route session with fill and 99 s for both reports. The table gives
the worst slack of each mode and corner from FLW-9101, on the stage's own
extraction.

.. table:: Slack before and after the stage

   ======= ======= ============ ============ ============= =============
   mode    corner  hold before  hold after   setup before  setup after
   ======= ======= ============ ============ ============= =============
   func    slow    -0.195 ns    +0.062 ns    +0.181 ns     +0.182 ns
   func    fast    -0.148 ns    +0.051 ns    +1.499 ns     +1.499 ns
   shift   slow    +0.062 ns    +0.062 ns    +4.714 ns     +4.436 ns
   shift   fast    +0.028 ns    +0.051 ns    +6.008 ns     +5.821 ns
   ======= ======= ============ ============ ============= =============

The function session inserted 124 ``sg13g2_dlygate4sd3_1`` (126 endpoints,
107 on SCD pins) and the shift session one more. Its "before" figures are
taken after the function repair. Both reports give a total negative slack of
zero for setup and hold.

6 Not checked
=============

Sign-off was not run on ``5_route.odb``, so its hold at sign-off's
parasitics, its DRC deck and LVS are open. The stage was not run through
a content-hash stamp of its own.
