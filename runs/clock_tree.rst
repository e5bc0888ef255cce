==============================================
Run record: clk_acq tree built on compact taps
==============================================

.. ============================================================================
.. clock_tree.rst
.. Register skew and insertion of the clk_acq tree
.. ============================================================================

1 Run
=====

The clock tree stage was rerun alone on the placed database
(``3_place.odb``) of the fifth run (commit f3a68d4), in a copy of the fifth
run's build, with ``make -f $FLOW_HOME/Makefile do-cts`` at 4 threads. The
shift-mode hold step (``4_2_shift_hold``) was not run. Every figure is from
the stage output ``4_cts.odb`` with placement parasitics, read by the own
clock report (``scripts/clock_report.tcl``) in one session a corner, as
``make clock-report`` does. The report's skew limit is 0.150 ns in each
corner.

2 Starting point
================

The fifth run's ``4_cts.odb``, read the same way, gives the figures below
(clock report of the slow and the fast corner).

.. code-block:: text

   FAIL clk_acq: 5772 registers, insertion min 2.900 mean 3.005 max 3.163 ns, skew 0.262 ns (limit 0.150)
   FAIL clk_acq: 5772 registers, insertion min 1.380 mean 1.482 max 1.714 ns, skew 0.334 ns (limit 0.150)

Before padding the tree builder left the registers between 2.458 and
3.054 ns at the slow corner, and 2,287 pad buffers were needed to bring the
groups to 2.900 to 3.114 ns (``4_1_cts.log`` of the fifth run). A register
path passed up to 23 buffers, 20 of them ``sg13g2_buf_16``.

3 Diagnosis
===========

The register arrivals of the unpadded tree were read per clock domain (the
root net and the output of each of the 19 clock gates) and per 200 um tile.
The table below gives the slow-corner spread of the largest domains with the
stock settings at a buffer distance of 300 um.

.. table:: Arrival spread per domain, unpadded tree, slow corner

   ============================== ========= ============= ==============
   domain                         registers extent (um)   arrival (ns)
   ============================== ========= ============= ==============
   root net (ungated registers)   2,060     2,380 x 1,270 1.920 to 2.312
   ``u_doppler.pipe_clk``         1,146     1,100 x 1,500 1.962 to 2.402
   ``u_fft.g_lane[0].u_lane.clk`` 671       1,080 x 940   2.155 to 2.477
   ``u_grid.data_clk``            309       1,180 x 500   1.976 to 2.266
   ``u_peak.list_clk``            268       320 x 280     2.070 to 2.093
   ``clk_smp``                    284       compact       0.019 spread
   ============================== ========= ============= ==============

Every domain that spans the die is spread over 0.3 to 0.45 ns inside
itself, while a compact domain of up to 300 registers stays within 0.08 ns.
In one 200 um tile registers differed by up to 0.29 ns: neighbours hang on
branches of different length (``u_window.req_select`` is reached over a
detour to x = 1,853 um and a 193 um leaf wire). The domain means differ by
a further 0.26 ns, which is the coarse balance of gated against free
branches. Padding 5,700 registers at the leaves cannot remove the spread
inside a leaf group, and the pads scale differently between corners from
the wire-dominated branches, which is why the fast corner ends worse than
the slow one.

4 Attempts
==========

Attempt 1 changed only the tree builder's options and was judged on the
unpadded tree (scratch runs on a copy of the fifth run's build). Neither the
buffer distance nor any other option reduced the spread inside a domain.

.. table:: Attempt 1, unpadded tree, slow and fast corner

   ================================= ============= ============= ===========
   option (otherwise as fifth run)   skew slow     skew fast     mean slow
   ================================= ============= ============= ===========
   as fifth run, distance 100 um     0.595         0.470         2.727
   ``-balance_levels``               0.595         0.470         2.732
   distance 200 um                   0.549         0.405         2.310
   distance 300 um                   0.558         0.484         2.153
   distance 500 um                   0.649         0.535         2.135
   ``-sink_clustering_max_diameter`` 0.552         0.388         2.243
   ``-num_static_layers 3``          0.857         0.657         2.289
   ``-obstruction_aware``            0.970         0.811         2.135
   ================================= ============= ============= ===========

Attempt 2 keeps the tree builder to compact nets (``flow/clock_taps.tcl``).
Before the tree, each domain larger than 64 registers or wider than 300 um
is cut by median bisection into groups, and each group gets an
``sg13g2_buf_8`` tap at its centre. The tree builder then builds every net
by name (``-clk_nets``). The tap buffer must lie outside the tree builder's
buffer list and carry the netlist source type, or the net is skipped
(CTS-0105). Without ``-clk_nets`` the tree builder treats the taps as gated
branches and chains delay buffers ahead of them (7 ns of insertion in a
trial). After the tree, ``flow/clock_balance.tcl`` pads each tap, or each
gate whose domain needed no tap, to the latest one, with the pads beside
the tap. Inside a tap the registers then arrive within 0.038 ns (90th
percentile of 184 heads) and at most 0.097 ns.

Attempt 3 fed the 13 gates whose domains needed taps from the pin through
repeater spokes of their own, so that the gated domains would need less
padding than the free taps. The spoke root drives 13 branches, and the
gates received the clock at 0.88 to 1.63 ns, no earlier than through the
register tree. Choosing each tap's pad count against both corners at once
(two targets searched jointly) made the slow corner worse than it gained at
the fast one. Both were tried on the scratch runs and dropped.

.. table:: Attempts 2 and 3, padded, scratch runs without repair

   ======================================== ========== ========== ========= =====
   variant                                  skew slow  skew fast  mean slow pads
   ======================================== ========== ========== ========= =====
   taps of 128, span 500 um                 0.357      0.236      2.638     468
   taps of 64, span 300 um                  0.216      0.275      2.616     770
   taps of 64 and gate spokes               0.190      0.261      2.710     1,022
   taps of 64, pads chosen for both corners 0.295      0.243      2.855     1,115
   taps of 64, pads on the corner average   0.418      0.195      2.794     1,025
   ======================================== ========== ========== ========= =====

5 Result
========

Attempt 2 with taps of 64 registers and a span of 300 um is left in the flow.
The SRAM branch follows the lower register mean with four stages of
``sg13g2_buf_8`` (``MACRO_CLOCK_STAGES``), which needs 3 to 6 pads a pair.
The full stage was run twice, each time on a copy of the fifth run's build,
with a balance tolerance of 0.04 ns and of 0.02 ns (kept). The figures below
come from the clock reports of both corners and the tree stage log of each
run.

.. table:: Clock tree stage, fifth run and attempt 2

   ============================================ ============ ============ ============
   figure                                       fifth run    tolerance    tolerance
                                                4_cts        0.04 ns      0.02 ns
   ============================================ ============ ============ ============
   register skew, slow (ns)                     0.262        0.239        0.187
   register skew, fast (ns)                     0.334        0.276        0.281
   insertion, slow, min / mean / max (ns)       2.900 /      2.514 /      2.570 /
                                                3.005 /      2.645 /      2.670 /
                                                3.163        2.752        2.758
   insertion, fast, min / mean / max (ns)       1.380 /      1.235 /      1.243 /
                                                1.482 /      1.360 /      1.370 /
                                                1.714        1.511        1.524
   clock pin slew, typical, max (ns)            0.219        0.170        0.170
   clock pins over 0.150 ns, typical            7            3            3
   SRAM clock ahead, slow (ns)                  1.042-1.132  all pass     1.061-1.132
   SRAM clock ahead, fast (ns)                  pass         all pass     0.584-0.675
   clk_smp skew, slow (ns)                      0.019        0.022        0.022
   clock cells (tree, taps, pads, SRAM branch)  4,571        3,099        3,139
   balancing pads                               2,287        770          808
   setup WNS after the stage, slow (ns)         0.00         -0.10        +0.10
   hold WNS after the stage (ns)                0.04         0.04         0.04
   ============================================ ============ ============ ============

The typical-corner slew was read from the same database with the typical
Liberty views in a session of its own, which gives 0.219 ns on 7 pins for
the fifth run as sign-off did. Note that ``SETUP_SLACK_MARGIN`` (0.22) was
set for both runs of attempt 2 and not for the stage of the fifth run, so
the setup figures do not compare the trees alone. The run at 0.04 ns ended
with one endpoint at -0.10 ns (``u_twiddle_multiplier.ii_high[15]``) after
the last legalisation.

6 Open points
=============

Register skew still misses 0.150 ns at both corners. At the slow corner the
heads end within 0.13 ns of one another, since a pad adds 0.12 ns, and the
taps add up to 0.1 ns inside. At the fast corner the gated domains that span
the die (``u_fft``, ``u_grid``, ``u_doppler``) are 0.1 to 0.15 ns late
against the padded free taps, because their gate and second tree carry more
wire than the pads do. The next step is to give those gates a tree that
matches the free taps in wire and buffer count, for example a gate placed
at the centre of its taps with an H-tree of its own, and to trim the last
half pad by the size of the tap buffer.

The shift-mode hold step, global route and sign-off were not run on this
tree, and the clock nets were not given upper layers, so the routed skew is
unchecked.
