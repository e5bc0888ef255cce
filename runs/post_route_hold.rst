Run record: post-route hold repair
==================================

.. ============================================================================
.. post_route_hold.rst
.. Hold repair on extracted parasitics after routing
.. ============================================================================

1 Cause
=======

Sign-off of the fifth database (``build5``, commit f3a68d4) missed hold by
0.22 ns at the slow corner and 0.14 ns at the fast corner, on scan inputs in
both modes. The flow repairs hold only on estimated wires, before routing, so
the routed wires into the SCD pins were never judged. The stage in
``flow/post_route_hold.tcl`` repairs hold on OpenRCX parasitics of the routed
database and routes the new cells incrementally.

2 Stage
=======

The stage runs after ``do-route`` (``make post-route-hold``). It reads
``5_3_fillcell.odb`` and writes ``5_route.odb``, so that it can run again on
the same input. Its sessions are listed below.

.. table:: Sessions of the stage

   ======================== =================================================
   log                      work
   ======================== =================================================
   5_4_hold_func            extraction, function-mode hold repair at both
                            corners, legalisation of the new cells, global
                            route of the changed nets
   5_4_hold_shift           the same in shift mode
   5_4_hold_route           detailed route, antenna rounds, fill, supplies
   5_4_hold_report_func     extraction and timing of the result
   5_4_hold_report_shift    the same in shift mode
   ======================== =================================================

Each mode has its own session because OpenSTA cannot drop a mode's
constraints. Hold is repaired with ``HOLD_SLACK_MARGIN`` (0.05 ns). Every cell
that existed before the repair is locked during legalisation, so only the
new buffers move. The wires of every net on a new buffer are removed before
the incremental global route.

A hold buffer may not take a path below 0.25 ns of setup slack. On the fifth
database the stage's own extraction read the slow-corner setup WNS as
+0.181 ns, against -0.037 ns on sign-off's parasitics, so a smaller margin
would not protect sign-off's worst path. The stage extracts with the
platform's rules alone, whereas sign-off uses the kit's rules with its own
via resistances and corner scaling.

3 Trial on the fifth database
=============================

The trial ran on a copy of ``build5``'s ``5_3_fillcell.odb`` in
``/var/cache/acq_engine/h_eco`` with 3 threads. Logs are in
``h_eco/orfs/logs/ihp-sg13g2/acq_engine/base/5_4_hold_*.log`` and the buffer
lists in ``h_eco/orfs/reports/ihp-sg13g2/acq_engine/base/5_4_hold_*.rpt``.

.. table:: Hold repair, from FLW-9101, FLW-9102 and RSZ-0032 of the repair logs

   ======= ======= ============ ============ ======== ============
   mode    corner  hold before  hold after   buffers  setup before
   ======= ======= ============ ============ ======== ============
   func    slow    -0.195 ns    +0.051 ns    124      +0.181 ns
   func    fast    -0.148 ns    +0.051 ns             +1.499 ns
   shift   slow    +0.017 ns    +0.051 ns    5        +4.714 ns
   shift   fast     0.000 ns    +0.051 ns             +6.008 ns
   ======= ======= ============ ============ ======== ============

The shift session starts from the function repair, whose buffers sit on the
same SCD pins, so its figures before repair are already close to zero.
Sign-off read -0.22 and -0.14 ns in shift mode on the unrepaired database.
The "hold after" column is the repair's own worst figure over both corners,
on the parasitics before routing (final row of the repair table). All 129 cells are
``sg13g2_dlygate4sd3_1``. Of the 124 function-mode buffers, 107 delay an SCD
pin, 12 a D pin and the rest a gate input ahead of a register. The largest
groups are in ``u_fft`` (the write data and address registers of the
working buffers and corner turn) and ``u_doppler.count``. Neither mode
left ``RSZ-0064``.

4 Problems
==========

The first detailed route of the trial stopped after its pin access with 89
errors of this kind::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(1916.4, 907.49)
   end=(1916.64, 908.04), layer Metal2 on net net481
   Error: post_route_hold.tcl, 95 DRT-1010

Every such net runs to an SRAM pin or to a port (``s_axis_tready``), whose
pins lie off the routing grid. The router wrote those wires itself but cannot
read them back into a new session. Dropping only the wires whose first point
is extended did not help, because the encoding differs after a database is
written again. The route step therefore removes the wires of every net on a
macro pin or a port (4,314 nets on this database) ahead of the detailed
route, which then passed its pin access without the error.

The detailed route that followed did not converge in the time given to the
trial. Its first iteration, on 3 threads, ended with 365,215 violations over
the whole block, mostly shorts on Metal3 and minimum-area errors on Metal2,
although only 139 nets of new buffers and the 4,314 nets above had lost their
wires::

   [INFO DRT-0199]   Number of violations = 365215.
   Short                0      2  13759 131716      8  35106     16  22857

Such a count points to wiring that the router reads back from the database
differently from what it wrote, as with DRT-1010, and not to the ECO itself.
The run was stopped in its second iteration, so the route time, the DRC
count after detailed route, and the hold and setup after routing were not
measured. Two remedies remain to be tried: removing only the nets that
DRT-1010 names, and a full detailed route that keeps the global guides,
which took 20 minutes for a smaller block on 8 threads.
