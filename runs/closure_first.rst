Run record: closure of the first stepping
=========================================

.. ============================================================================
.. closure_first.rst
.. Sign-off misses of the fifth database and their fixes
.. ============================================================================

1 Starting point
================

The fifth routed database (flow commit f3a68d4, RTL 7af651a, run record
"first routed databases") was SIGNOFF OPEN at 7.405 ns with four sign-off
items and one own target missed. Each class of miss is taken below with its
cause, its fix and its figures before and after.

2 Margin for the second stepping
================================

The fifth database was timed at 7.187 ns, one corner a session, on sign-off's
extracted parasitics (``scripts/period_margin.tcl``, function mode, logs in
``checks/margin`` of that build). The same script at 7.405 ns gave exactly
the sign-off figures, so it reads the database as sign-off does.

.. table:: Function mode setup and hold of the fifth database

   ========== ======= ============ ============ ========= ============ =========
   period     corner  setup WNS    setup TNS    failing   fan-in cone  hold WNS
   ========== ======= ============ ============ ========= ============ =========
   7.405 ns   slow    -0.037 ns    -0.037 ns    1         170          -0.216 ns
   7.187 ns   slow    -0.255 ns    -0.727 ns    9         2,628        -0.216 ns
   7.187 ns   fast    +1.421 ns    0            0         0            -0.137 ns
   ========== ======= ============ ============ ========= ============ =========

The fan-in cone counts every cell between the failing endpoints and their
launching registers, macros and ports. The 9 endpoints lie in lane 0 of the
FFT engine (``a2_im``, ``a2_re`` and the twiddle multiplier's partial
products), and their cones are 2,628 instances, more than the 1,500 that an
ECO within 4% of the instances can plausibly rework. The flow's repairs after
the tree and at global route therefore keep a setup margin of 0.22 ns, the
difference of the two periods, as derived in the design document, section
"Timing plan".

3 Setup endpoint
================

The one failing endpoint at 7.405 ns runs from ``u_fft.bit_d[2]`` to
``u_fft.g_lane[0].u_lane.a2_im[9]``::

   2    0.011    0.083    0.360    3.533 v u_fft.bit_d[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
   ...
   5    0.022    0.155    0.326    6.568 ^ place17606/X (sg13g2_buf_1)
   7    0.034    0.224    0.301    6.869 ^ place17605/X (sg13g2_buf_1)
   4    0.017    0.122    0.248    7.117 ^ place17604/X (sg13g2_buf_1)
   ...
   1    0.221    0.581    0.624    9.352 v place16757/X (sg13g2_buf_2)
                 0.601    0.088    9.441 v u_fft.g_lane[0].u_lane.a2_im[9]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                          3.173    3.173   clock network delay (propagated)    launch
                          2.738   10.143   clock network delay (propagated)    capture

Two causes add up. The capture register is clocked 0.435 ns before the launch
register, which is the register skew of section 6 with the late derate on
top. The last stage is a ``buf_2`` that drives 221 fF of wire to the
register, and three ``buf_1`` of the placement repair stand in series on the
same path. The fix is the tree's (section 6) and the repair's setup margin
(section 2), which makes the repair size those buffers.

4 Global route of the new tree and netlist
==========================================

The tapped clock tree (run record "clk_acq tree built on compact taps"), the
restitched scan chains (run record "scan chains restitched after the
tree"), the synthesis that keeps flop names (run record "register pairing of
the RTL check") and the repair's setup margin were taken together from
synthesis to global route twice, with and without the SRAM pin script (run
record "SRAM pin ties and pin buffers"), in clean clones of commit 32c63e9 at 6
threads. Both stopped in global route::

   with SRAM pin script     [ERROR GRT-0232] Routing congestion too high.
                            (incremental route after the repair of slew and capacitance)
   without it               [ERROR GRT-0116] Global routing finished with congestion.
                            Metal3 25, Metal4 9, Metal5 20, Metal2 2 overflowing gcells

.. table:: Global route of commit 32c63e9

   ====================== ============ ============ =========== ============
   figure                 fifth run    with pins    without     unit
   ====================== ============ ============ =========== ============
   setup WNS after tree   0.00         -0.01        +0.08       ns
   first route demand     434,644      453,524      457,183     tracks
   first route time       75           211          failed      s
   congested gcells       0            5            56
   ====================== ============ ============ =========== ============

Every congested gcell lies at the corners of the channel between ``u_wb1``
and ``u_wb2`` (x 324 to 367 um and 885 to 921 um, y 547 to 691 um), whose
pins face each other, and the overflow is one track on the horizontal
layers. The demand rose by 4% over the fifth run, mostly on Metal4 and
Metal5 (clock taps at a 300 um buffer distance and longer scan hops). The
SRAM pin script lowered the count of congested gcells, because its ties
replace the long tie wires that crossed the channels, so it stays. The
horizontal adjustments were lowered from 0.4 to 0.30 on Metal3 and from
0.10 to 0.05 on Metal5, which gives each gcell about three more horizontal
tracks.

5 Sixth routed database
=======================

A clean clone of commit a8eda1e was taken from synthesis to a filled GDS by
``make signoff NUM_CORES=8 SIGNOFF_JOBS=10 SIGNOFF_ARGS=--record`` in one
command. Synthesis to global route took 27 minutes, the first global route
46 seconds with no overflow, and detailed route with its antenna repair
38 minutes. The post-route hold stage was not yet part of that
commit. ``signoff run`` ended::

   SIGNOFF FAIL acq_engine (not signed off): 20 passed; failed: gatesim, equiv,
   power, ir; open: rtl, slack, clocks, electrical

The four failures have one cause. ``equiv`` found 483 registers whose next
states differ from the synthesized netlist, and the testbench fails on the
final netlist. ``equiv`` on the placed database passed, on the clock tree
stage's ``4_1_cts.odb`` passed, and on ``4_cts.odb`` after the shift hold
step failed. Tracing one register's fan-in showed why::

   before   wire25356/A <- u_doppler.count[0]$_DFF_PN0_/Q
   after    wire25356/A <- u_control.config_window_start[9]$_DFF_PN0_/Q

The restitch moved the input of the first buffer on the old last flop's path
to ``scan_out``, and that buffer also drove functional loads. The restitch
now leaves that path alone, disconnects only the port, drives it from a
buffer of its own at the new last flop, and prunes the old path where it has
no load left. Rebuilt from the same ``4_1_cts.odb``, the clock tree database
passes ``equiv`` and the scan shift simulation (6,010 flops on 8 chains). The
routed database has not been rebuilt with the fix.

The other classes, on the sixth database, against the fifth:

.. table:: Sign-off misses by class, fifth and sixth routed databases

   ======================== ================================ ================================
   class                    fifth (f3a68d4)                  sixth (a8eda1e)
   ======================== ================================ ================================
   setup, slow, 7.405 ns    -0.037 ns, 1 endpoint            +0.033 ns
   hold, both modes         -0.22 slow, -0.14 fast, 54 SCD   -0.072 fast, 1 SCD
   SRAM pin slew            9 pins, up to 1.42 ns            7 A_DIN pins, up to 0.668 ns
   SRAM pin capacitance     23 A_DOUT, up to 84 fF           1 A_DOUT, 69 fF
   fanout                   pass                             20 tap root buffers at 16
   clock-pin slew, typical  7 pins, 218 ps                   20 pins, 348 ps (u_ingress)
   register skew (own)      0.262 slow, 0.334 fast           0.205 slow, 0.237 fast
   rtl next states          884 differ, 357/340 unpaired     483 (restitch) + 8, 4/0 unpaired
   cell area                956,314 um2                      900,500 um2
   ======================== ================================ ================================

The hold miss is the kind that the post-route hold stage repairs (run record
"post-route hold repair"), which joined the flow in commit fb22535. The tap
root buffers drive two subtrees of eight taps each, so the tap script must
keep the root's fanout within the kit's limit of 8, and the slow clock pins
of ``u_ingress`` sit on one long leaf. Neither was fixed in this session.

6 Seventh and eighth routed databases
=====================================

Two clean clones were taken to sign-off with ``make signoff NUM_CORES=8
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``. The seventh (commit e74509e) is the
sixth's flow with the restitch fix and the post-route hold stage; its
placement and tree came out identical to the sixth's (same pad count, same
head arrivals). The eighth (commit fc22763) adds the fixes below, each at
the cause found on the sixth database:

* ``flow/clock_fanout.tcl``: the tree builder leaves out the buffers of the
  inner levels of a short H-tree, so each tap's root buffer drove its 16 leaf
  buffers itself. Every clock buffer with more than 8 loads now gets its
  loads split by median bisection behind new buffers of its own cell, ahead
  of the balance (FLW-9075: 19 buffers over 8 loads, 38 buffers added).
* ``flow/clock_taps.tcl``: groups of up to 16 registers were exempt from
  the span limit; one group of ``u_ingress`` spread over 670 um on one tap,
  and its leaf nets reached 348 ps of clock-pin slew. Groups are now cut by
  span at any size (217 taps against 173). The placement estimate of the
  clock-pin slew at the typical corner fell from 0.195 to 0.042 ns on the
  sixth placement.
* ``flow/macro_pin_eco.tcl``, in the function-mode session of the post-route
  hold stage: SRAM inputs over 0.45 ns of slew and outputs over 50 fF on the
  flow's extraction get a buffer beside the macro. On the sixth database that
  extraction read the failing pins 1.10 to 1.11 times lower than sign-off
  (A_DIN[21] of ``u_wb2`` 0.602 against 0.668 ns, A_DOUT[5] of ``u_cs0``
  62.0 against 69.1 fF), hence the thresholds. The eighth database got 15
  such buffers, all inputs.
* ``rtl/acq_ingress.sv``: the fill lanes are reset, so that synthesis no
  longer holds bit 0 of ``lane_i`` at a constant (design description,
  section 2).

.. table:: Sign-off by class, sixth to eighth routed databases (7.405 ns)

   ======================== ============================ ============================ ============================
   class                    sixth (a8eda1e)              seventh (e74509e)            eighth (fc22763)
   ======================== ============================ ============================ ============================
   setup, slow              +0.033 ns                    +0.043 ns                    +0.201 ns
   hold, fast, both modes   -0.072 ns, 1 SCD             +0.056 ns                    +0.032 ns
   equiv, gatesim, power    fail (restitch fault)        pass                         pass
   SRAM pin slew            7 A_DIN, up to 0.668 ns      2 A_DIN, up to 0.716 ns      pass
   SRAM pin capacitance     1 A_DOUT, 69.1 fF            1 A_DOUT, 69.1 fF            pass
   fanout                   20 tap roots at 16           20 tap roots at 16           pass
   clock-pin slew, typical  20 pins, 348 ps              13 pins, 228 ps              pass
   rtl                      483 + 8 next states differ   8 next states differ         pass
   register skew (own)      0.205 slow, 0.237 fast       not run                      0.267 slow, 0.277 fast
   power, IR drop           not run                      78.6 mW, 0.19%               79.9 mW, 0.19%
   cell area                900,500 um2                  906,881 um2                  901,514 um2
   ======================== ============================ ============================ ============================

Both runs ended ``SIGNOFF FAIL`` only because ``signoff/pending`` still held
rows for checks that now pass (``fail pending/*: nothing fails under the
pending row``): on the eighth database every check passed apart from those
rows, among them drc (1,932 s), lvs, antenna and routing. The rows were
removed in commit 819df38. The seventh run's own clock report was not run,
since its second stepping was stopped for the new ECO rounds.

On the eighth database the post-route hold stage added 15 SRAM pin buffers
and 15 hold buffers in function mode and none in shift mode, and routed them
with 3 antenna rounds in 1,028 s (FLW-9105). Scan shift (6,011 flops on 8
chains) and the four-state reset simulation pass on its final netlist.

The register skew rose from 0.205 to 0.267 ns at the slow corner: the split
tap roots give 19 taps one buffer level more, which the balance evens out
head by head, but not inside each tap. It stays listed under
``register_skew``.

7 Ninth run and the run of record
=================================

A clean clone of commit 819df38, whose flow, hooks, RTL and first-stepping
configuration equal commit fc22763's apart from the pending rows, was taken
to a filled GDS by ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8`` (69 minutes to
``make final``). Its tree came out identical to the eighth's (FLW-9071: 1,042
pads, heads 2.790 to 2.912 ns at the slow corner), but global and detailed
routing did not: the post-route hold stage added 18 SRAM pin buffers and 3
hold buffers against 15 and 15, and routed them with no antenna round in
305 s against 3 rounds in 1,028 s. The ninth database is therefore another
layout of the same netlist. Its sign-off (``signoff run
signoff/acq_engine.toml`` on the ninth build, commit cf11c58's configuration,
without ``--record``) ended ``SIGNOFF FAIL`` with three misses:

.. table:: Eighth and ninth databases, same flow

   ======================== ============================ ============================
   figure                   eighth (fc22763)             ninth (819df38)
   ======================== ============================ ============================
   setup, slow, 7.405 ns    +0.201 ns                    +0.093 ns
   hold, fast               +0.032 ns                    +0.060 ns
   clock-pin slew, typical  pass                         153.3 ps on one pin
                                                         (``u_fft.u_cs0.rdata[31]``)
                                                         against 150
   slew, slow               pass                         2.511 ns on one net
                                                         (``fanout21663/A``,
                                                         ``ANTENNA_232/A``) against
                                                         2.507
   record                   --                           ``power_mw`` not yet in
                                                         ``runs/signoff.csv``
   placed cells, cell area  55,961, 901,514 um2          55,807, 899,438 um2
   power, IR drop           79.9 mW, 0.19%               79.8 mW, 0.19%
   ======================== ============================ ============================

Both misses of the layout are under 3% of their limits and come from the
routing, which the flow does not reproduce from run to run although every
stage runs with 8 threads. The flow keeps no margin on the clock-pin slew
(the tree's leaves are judged only by sign-off) nor on the 2.5 ns slew
limit of the kit's cells (the repairs aim at 0.75 ns on estimated wires, and
one net still reached 2.51 ns routed). This is listed in
``signoff/pending`` as ``first_stepping_rebuild``, and a rebuild of the first
stepping must be signed off before it replaces the database of record.

The run of record is therefore the eighth build: its flow stages ran in one
clean clone of fc22763, and ``signoff run signoff/acq_engine.toml
--record`` was run on it again with the configuration of commit cf11c58
(section 6 gives its figures), followed by ``make signoff-second`` of the same
commit on that build (run record "timing ECO rounds of the second stepping",
section 4). The own checks of the eighth database (scan shift, four-state
reset, clock report, floorplan) are those of its first run.

8 Margin on the rebuild's two misses
=====================================

Both items that the ninth run missed were traced to a cause in the flow,
not to the router's randomness.

- **Clock-pin slew.** ``u_fft.u_cs0.rdata[31]`` sits in the strip above the
  u_cs0 SRAM, while its leaf buffer ``clkbuf_2_2__f_clktap_23`` and the
  other four registers of that leaf net sit below it. The tree builder runs
  without obstruction awareness, so nothing kept the cluster on one side.
  The routed net went round the 785 um wide macro: 180 fF of wire on five
  pins, 60 ps of slew at the near registers and 154 ps at the far one at
  the typical corner on sign-off's parasitics. The eighth and ninth
  databases placed the register alike and routed it 144.5 and 153.3 ps. A
  scan of both databases found seven registers cut off from their leaf
  buffer so (both L-shaped paths cross an SRAM): ``u_fft.u_cs0.rdata[17]``,
  ``[22]``, ``[27]``, ``[31]`` and ``u_grid.word[29]`` to ``[31]``. They
  were the block's worst clock-pin slews.
- **Cell slew.** ``fanout21663/A`` and ``ANTENNA_232/A`` are loads of a
  ``sg13g2_buf_1`` of the ``scan_en`` tree whose net spans 1.2 mm. The
  function SDC holds ``scan_en`` and ``scan_mode`` at 0, and repair_design
  skips a net under case analysis, so the repair to 0.75 ns after the tree
  never saw the two trees: they kept the placement stage's repair to the
  kit's 2.5 ns. Sign-off times slew in the shift mode too, where the net is
  live, and read 2.443 ns (eighth) and 2.511 ns (ninth) against 2.507.

The flow changes, at commit 46f96cb:

- ``flow/clock_reach.tcl`` (after the tree, ahead of the fanout split and
  the tap balance) moves a cut-off register to the nearest leaf buffer of
  the same clock domain that it reaches without crossing an SRAM, within
  250 um and under 8 loads, and otherwise gives it a buffer of its own.
  On the eighth placement: 7 registers cut off, 3 moved, 4 buffered; none
  cut off after the stage.
- ``flow/cts_post.tcl`` lifts the case analysis of ``scan_en`` and
  ``scan_mode`` for the slew and capacitance repair and sets it again for
  the timing repair. The worst estimated slew of the ``scan_en`` tree at
  the slow corner after the tree fell from 1.98 to 0.60 ns; the repair
  found 960 slew violations against 929 and inserted 937 buffers against
  911.

Two clean clones of 46f96cb ran ``make signoff``: the tenth with
``NUM_CORES=8``, the eleventh with ``NUM_CORES=6``. Both signed off the first
stepping.

.. table:: Tenth and eleventh runs, first stepping (7.405 ns)

   ============================ ===================== =====================
   figure                       tenth (8 threads)     eleventh (6 threads)
   ============================ ===================== =====================
   verdict                      SIGNOFF PASS, 28      SIGNOFF PASS, 29
   setup, slow                  +0.266 ns             +0.195 ns
   hold, fast                   +0.073 ns             +0.062 ns
   clock-pin slew, typical      59.8 ps (limit 150)   62.9 ps
   worst slew, slow             0.540 ns at           0.575 ns at
                                ``u_tw`` A_DIN[17]    ``u_tw`` A_DIN[17]
                                (limit 0.595)         (limit 0.595)
   ``scan_en`` tree, slow       1.164 ns              --
   placed cells, cell area      56,128, 904,564 um2   55,893, 901,327 um2
   power, IR drop               80.0 mW, 0.18%        79.8 mW, 0.18%
   register skew, slow / fast   0.341 / 0.320 ns      --
   ============================ ===================== =====================

The ``scan_en`` figure is the worst slew on the tree, timed on the tenth
database with sign-off's slow parasitics (2.451 ns on the eighth). The
tenth run's record check was not applicable (``--record`` writes the
record), and the eleventh ran without it. The eleventh was stopped in its
ECO round to free its cores.

Each fix left a weaker item in sight:

- **SRAM input slew.** ``A_DIN[17]`` of u_tw is driven straight from a
  register 190 um away. The post-route pin ECO read 0.445 ns on the flow's
  extraction, just under its 0.45 ns threshold, and sign-off read 0.575 ns:
  a ratio of 1.30 on this net (cap 51.3 against 67.6 fF), against the 1.11
  on which the threshold was set. The threshold is 0.40 ns from commit
  70a1acb.
- **Register skew.** It rose from 0.267 to 0.341 ns at the slow corner. The
  earliest registers were now the rest of the u_fft.u_cs0 read-data tap
  (2.711 ns against 2.784 on the eighth database), and the latest were
  unchanged (3.052 ns, tap 60). The buffer that clock_reach.tcl gave a
  cut-off register added a level, and clock_balance.tcl, which judges a tap
  by its latest register, then padded the tap by that register. From
  commit b29d71a the register hangs on a copy of its leaf buffer fed by the
  net one level up (a level down only where that net already has 8 loads,
  2 of the 4), and the balance leaves such registers out. On the eighth
  placement the tree stage then gave 2.784 to 3.022 ns at the slow corner,
  the eighth database's own spread, against 2.711 to 3.022.

The thirteenth run is a clean clone of commit 70a1acb (both changes above)
taken through ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``.
A twelfth, of commit b29d71a, was stopped in synthesis when the SRAM threshold
changed. The thirteenth is the run of record.

.. table:: Thirteenth run, first stepping (7.405 ns)

   ============================ ==========================================
   figure                       thirteenth (70a1acb)
   ============================ ==========================================
   verdict                      SIGNOFF PASS, 28 checks
   setup, slow                  +0.224 ns (shift +4.743 ns)
   hold, fast                   +0.054 ns (shift +0.054 ns)
   clock-pin slew, typical      56.8 ps (limit 150)
   worst slew, slow             0.427 ns at ``u_wb0`` A_DIN[32]
                                (limit 0.595)
   worst load, slow             55.0 fF at ``u_wb3`` A_DOUT[41] (limit 64)
   placed cells, cell area      55,936, 901,846 um2
   power, IR drop               80.0 mW, 0.19%
   register skew, slow / fast   0.260 / 0.277 ns
   SRAM clock lead, slow / fast 1.01 to 1.10 / 0.60 to 0.69 ns
   ============================ ==========================================

The tree stage reported the same cut-off registers as on the eighth
placement (FLW-9077: 7 cut off, 3 moved, 4 leaf copies, 2 of them a level
down), and the post-route pin ECO buffered 27 SRAM inputs and outputs at
the lower threshold, against 16 in the tenth run. Scan shift through the 8
chains, the four-state reset simulation and the floorplan check pass; the
clock report misses only the register skew, which stays listed in
``signoff/pending``. The run took 93 minutes from the clone to the first
stepping's verdict.
