=================================================
Run record: scan chains restitched after the tree
=================================================

.. ============================================================================
.. scan_hold.rst
.. Shift hold of the scan chains after the tree
.. ============================================================================

1 Run
=====

The routed database of the fifth run (commit f3a68d4) missed hold on scan
inputs at sign-off, by 0.216 ns at the slow corner and 0.137 ns at the fast
corner, in both modes. The chains were stitched by location after global
placement, before any clock tree existed, and are now reordered along the
built tree by ``flow/scan_restitch.tcl``, which ``flow/shift_hold.tcl``
sources ahead of its repair. The stage was run twice on copies of the fifth
run's build, from its database after the tree (``4_1_cts.odb``, before the
shift repair), once with the former session ("before") and once with the
restitch ("after"). The stage log of each is
``orfs/logs/ihp-sg13g2/acq_engine/base/4_2_shift_hold.log`` of its copy.

2 Cause
=======

Nearly every failing hop runs from a flop under a clock gate into a flop of
the ungated register tree, and the two trees share nothing but the
``clk_acq`` pin. The worst one at the slow corner is listed below from the
sign-off hold report of the shift mode.

.. table:: Worst shift hold path of the fifth run, slow corner

   ======= =================================== =============================== ==================
   role    flop                                leaf clock driver               clock arrival (ns)
   ======= =================================== =============================== ==================
   launch  ``u_doppler.u_stage2.line_q[0][6]`` ``clkpad_848`` (Doppler gate)   2.698 (early)
   capture ``u_fft.wb_wdata[3][35]``           ``clkpad_1489`` (register tree) 3.492 (late)
   ======= =================================== =============================== ==================

The two flops are 135 um apart, so the hop is short, but the clock arrives
0.79 ns later at the capture flop and the slack is -0.216 ns. The second
path (``u_fft.g_lane[0].u_lane.y5a_re[5]`` under the FFT lane gate into
``u_fft.wb_wdata[2][20]``) has the same shape. With placement parasitics
the same hops were only 0.10 to 0.11 ns early to late, and the shift repair
saw no violation (worst +0.041 ns), so it left them alone. The routed trees then
moved apart as whole subtrees: against the placement estimate, the Doppler
and FFT lane gates came out 0.09 to 0.10 ns earlier at the slow corner and
the register tree 0.09 ns later on average (up to 0.36 ns next to the FFT
write buffers). Only 2,678 of the 6,048 hops stayed under one clock driver.
A replay of the routed database with its sign-off parasitics gave 16 failing
scan inputs at the slow corner and 52 at the fast corner, with the same
worst slacks as sign-off. All 16 hops of the slow corner and 48 of the fast
corner go from a gated tree into the register tree, three go from one gate
to another and one stays in the register tree.

3 Restitch
==========

Each chain keeps its flops, its clock domain, its ports and its length. Its
flops are grouped by the nearest clock gate above them (the clock pin for an
ungated flop) and then by leaf clock driver. Gate groups follow one another
from the latest mean arrival to the earliest, so a chain changes gated tree
only from a later tree into an earlier one, between 0 and 12 times a chain.
Inside a gate group the chain starts on the earliest leaf and walks on to
the nearest unvisited leaf, where a step to a later leaf counts 4 um of
wire per ps. Flops of one leaf run from late to early. Arrivals are those of
the fast corner after the tree, which has the least margin on a hop. The
chain ends on its last flop that has a reset and is not a synchronizer
first stage, and the scan output is moved onto it. Hops longer than 100 um
are driven through an ``sg13g2_buf_1`` at the launch flop, so that the scan
wire does not load a functional Q net. Without these buffers a 165 um hop
from ``u_fft.inverse`` made the function-mode setup slack of the slow corner
-0.173 ns. Buffers that drove only a former scan input are removed, and
``scan_chains.rpt`` is written again in its former format.

4 Figures
=========

The figures below come from the two runs of section 1, with placement
parasitics unless the row says otherwise. The routed rows replay the new
order on the routed database of the fifth run with its sign-off parasitics.
The replay leaves every hold buffer off the scan hops, gives the new scan
connections no wire, and excludes the first flop of each chain, whose input
delay the replay session does not compute as sign-off does.

.. table:: Shift hold before and after the restitch

   ============================================== =================== ===================
   figure                                         before              after
   ============================================== =================== ===================
   shift hold WNS slow / fast, after the tree     +0.076 / +0.041 ns  +0.076 / +0.041 ns
   shift hold WNS slow / fast, after the restitch --                  +0.149 / +0.033 ns
   shift hold WNS slow / fast, after the repair   +0.076 / +0.050 ns  +0.149 / +0.050 ns
   shift hold TNS slow / fast, every step         0 / 0               0 / 0
   hold buffers inserted by the shift repair      5                   2
   former scan-hop buffers removed                --                  276
   hop buffers inserted                           --                  375
   delay cells in the design after the stage      385                 110
   scan hop length, flop to flop                  136.3 mm            254.0 mm
   placement HPWL after the stage                 2,689.9 mm          2,818.9 mm
   hops under one leaf clock driver               2,678 of 6,048      4,707 of 6,048
   function setup WNS, slow                       +0.005 ns           +0.004 ns
   function hold WNS slow / fast                  +0.076 / +0.050 ns  +0.151 / +0.050 ns
   routed scan inputs failing hold, slow          16 (-0.216 ns)      0 (+0.007 ns)
   routed scan inputs failing hold, fast          52 (-0.137 ns)      6 (-0.051 ns)
   ============================================== =================== ===================

The hold buffers of the shift repair went to D inputs of ``u_control``
registers in both runs, and after the restitch none went to a scan hop. The
routed figures of the function mode are the same as those of the shift mode.
The routed replay of the former order without the 423 buffers on its hops
failed on 40 scan inputs at the slow corner and 211 at the fast corner.

The scan shift check of the restitched netlist passed, with 6,056 flops on
chains of 284, 824, 825, 824, 825, 824, 825 and 825 flops, 1,081 cycles
shifted. The placement check passed on a DEF written from the restitched
database with the new chain report.

5 Open points
=============

Six hops still fail at the fast corner in the replay. Four lie inside the
ungated register tree around the FFT write buffers, where the routed tree
adds up to 0.36 ns to the placement estimate, and two cross from the Doppler
and FFT lane gates into the corner-turn gates. These two were 0.01 to
0.08 ns late to early with placement parasitics and are 0.14 to 0.15 ns
early to late when routed. Both kinds depend on how far the
routed tree departs from its estimate, so hold is not guaranteed by the
order alone while the register skew stays above the hop margin.

The scan hop length rose by 118 mm, or 4.8 % of the placement HPWL,
because each chain now covers its strip once per gate group. Global route,
detailed route and sign-off were not run on the restitched database. The
function-mode hold repair at global route will see the new hops, and its
buffer count was not measured.
