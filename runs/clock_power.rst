=========================
Run Record: Clock Power
=========================

.. ============================================================================
.. clock_power.rst
.. Where the power goes, and the clock tree rebuilt for it
.. ============================================================================

1 Release 1.2
=============

The nineteenth run is one clean ``make signoff NUM_CORES=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` of commit fef5b02 (release 1.2) on a machine other
than the one of the seventeenth run. ``make clock-power`` reads its sign-off
power report of the first stepping (workload at 7.405 ns, typical corner)
together with the routed database, and sums the power by part. The table
below gives the result.

.. table:: Release 1.2, first stepping, by part (nineteenth run)

   ============================== ======= ========= ======
   part                           cells   mW        share
   ============================== ======= ========= ======
   trunk (tree builder's H-trees) 82      1.78      2.2%
   clock gates                    19      0.04      0.1%
   tap buffers                    221     1.36      1.7%
   levels inside the taps         254     5.47      6.9%
   leaf buffers (sg13g2_buf_16)   1,347   16.06     20.2%
   balance pads (sg13g2_buf_4)    909     4.19      5.3%
   SRAM clock branch              68      1.02      1.3%
   tree builder's dummy loads     477     0.10      0.1%
   clk_smp tree                   99      0.95      1.2%
   clock tree                     3,476   30.96     38.9%
   registers                      6,161   18.57     23.3%
   macros                         15      22.10     27.7%
   other logic                    47,473  8.03      10.1%
   total                                  79.66     100%
   ============================== ======= ========= ======

The total equals sign-off's ``power_mw`` (79.6633 mW), and the clock tree
equals its clock group (30.959 mW). The plan's figures are confirmed with
two corrections of count. The plan named 1,298 leaf buffers at 16.0 mW and
210 buffers inside the taps at 3.8 mW, counted by name under the taps. The
script walks the nets, and finds 46 more leaf buffers in the gated domains
that had no taps and the 3 leaf copies of the SRAM reach fix (together
0.05 mW), and 44 more buffers inside the taps, the 38 splits of the fanout
fix among them (1.69 mW). The clk_acq leaf nets carried 4.22 registers on
average. Sign-off's clock-pin slew at the typical corner was 45.9 ps.

All figures of the nineteenth run's first stepping equal ``runs/signoff.csv``
of release 1.2 (setup +0.206545 ns, hold +0.073738 ns, 924,074 um2,
3,188,086 um of wire, 79.6633 mW), and so does the own register skew
(0.280 ns slow, 0.267 ns fast).

2 Tree of release 1.3
=====================

The tree builder's default buffer list gave every leaf ``sg13g2_buf_16``,
so the tree was rebuilt by the flow's own scripts (design description,
section 6.1). Its levels are fixed by structure: trunk, domain head, domain
buffer, one branch level, tap and leaf, with leaves of ``sg13g2_buf_4``
holding up to 7 registers within 100 um. The domains then differed by up
to 0.82 ns at the slow corner, mostly in wire. Four trials on the
nineteenth run's placement settled how to even them, judged by the own
register skew at the tree stage (placement estimate):

.. table:: Balance trials at the tree stage

   ==================================================== =============== ===============
   trial                                                skew slow (ns)  skew fast (ns)
   ==================================================== =============== ===============
   one delay cell a tap, chosen at the slow corner      0.154           0.252
   one cell each at domain and tap, both corners        0.254           0.188
   as before, with repeaters on hops over 300 um        0.248           0.137
   one cell each at domain, branch and tap, repeaters,  0.179           0.149
   fast corner at half weight
   ==================================================== =============== ===============

A delay cell scales between the corners more than a long wire does, so a
compact domain padded to a long-wired one at the slow corner came out early
at the fast corner. The repeaters make the long hops cell-like, and the
third level of cells fills the gap between ``sg13g2_dlygate4sd2_1`` and
``sg13g2_dlygate4sd3_1`` (0.34 and 0.62 ns). The last trial is the flow of
release 1.3. Its clock figures from ``report_power`` (typical corner, the
tool's default data activity) against release 1.2 are given below.

.. table:: Clock group of report_power before sign-off

   ==================================== ============= =============
   stage                                release 1.2   release 1.3
   ==================================== ============= =============
   tree (placement estimate)            39.3 mW       12.9 mW
   global route (routing estimate)      41.2 mW       14.7 mW
   ==================================== ============= =============

The tree of release 1.3 has 1,046 leaves (5.7 registers each, 1,005 of
them on ``clk_acq``), 194 taps, 38 branches, 25 domain buffers, 5 head buffers, 21
repeaters and 155 balance cells. Setup at global route came out at
+0.204 ns against +0.128 ns for release 1.2, and hold repair there took 20
buffers against 513.

3 Trial build
=============

The flow of section 2 was built from the nineteenth run's placement into a
trial build and signed off at 7.405 ns (``signoff/acq_engine.toml``, lock
compared). Power came out at 59.96 mW against 79.66 mW, and every check
passed but two:

* ``slack``: setup -0.011 ns on one endpoint, ``seq_cfg_valid`` to
  ``u_link.rx_ready``. The post-route hold repair had put a
  ``sg13g2_dlygate4sd3_1`` (0.68 ns) on that port path, which its own
  extraction read at +0.226 ns of setup afterwards, 0.024 ns under its
  margin of 0.25 ns. The gap to sign-off's extraction was 0.237 ns, and
  sign-off read the hold of that path at +0.360 ns with the cell, so it
  was not needed at that size. The margin is now 0.35 ns.
* ``parasitics``: pin ``A2`` of the spare gate ``spare_g6_aoi`` hung on a
  node of its own in the extraction of ``spare_g6_hi0_net``, with no
  resistor to the rest of the net, while the router, LVS and sign-off's
  trace of the wires found it joined. The flow's own extraction showed the
  same. Routed again as it was, with another seed, or with the tie cell
  one site over, the net came out the same. With ``spare_g6_aoi`` mirrored
  in place it was extracted whole. The post-route stage now finds such
  nets in its extraction (``flow/spef_open.tcl``, bad case
  ``tests/cases/spef_open``) and mirrors the cell of each stray pin before
  it routes them again.

The own clock report of the trial build (placement estimate) gave a
register skew of 0.201 ns at the slow corner and 0.166 ns at the fast
corner, an SRAM lead of 1.058 to 1.127 ns at the slow corner and 0.530 to
0.616 ns at the fast corner, and a leaf shift for one more clock pin and
150 um of wire of at most 0.057 ns at the slow corner and 0.025 ns at the
fast corner. The smallest margin of a leaf next to a full spare cluster was
0.495 ns for setup and 0.054 ns for hold, both on the placement
estimate.

4 Twenty-second and twenty-third runs
=====================================

The twenty-second run, one clean ``make signoff NUM_CORES=8`` of commit
69de431, built the base with the mended flow. Its placement and clock tree
equal the trial's (``3_place.odb`` and ``4_cts.odb`` byte-equal), and its
post-route stage found and mended the open of ``spare_g6_hi0_net``
(FLW-9106, FLW-9107). The extraction that found it ran in the routing
session, though, and dropped the router's patches before the database was
written: sign-off's routing check then failed on 9,648 min-area markers
(Metal2 to Metal4) and 8 spacing markers. The run was stopped, and the extraction and the mending
now run in sessions of their own.

The twenty-third run is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` of commit 7e29537 in a fresh clone, whose build
folder was given the twenty-second run's stage outputs from synthesis to
detailed routing. Their inputs are equal by content hash, so make rebuilt
the stages from the post-route hold stage on, and all sign-off and own
checks of the three layouts. This was done to finish within the session;
a fully clean ``make signoff`` of that commit has not been run.

The first stepping of the twenty-third run signed off (SIGNOFF PASS, 28
checks) at 59.96 mW, setup +0.080 ns and hold +0.067 ns at 7.405 ns. The
extraction open of ``spare_g6_hi0_net`` was found and mended as on the
trial (FLW-9106, FLW-9107), and sign-off's parasitics, routing and slack
checks passed. The first invocation stopped at the final stage, because the
seeded build folder lacked ``5_route.sdc``, which the routing stage
writes; with that file taken from the twenty-second run the same
``make signoff`` went on from the final stage.

5 Release 1.3
=============

``make clock-power`` on the twenty-third run's first stepping gives the
parts below, against release 1.2 (section 1).

.. table:: First stepping by part, release 1.2 and 1.3

   ============================== ============= ============= =============
   part                           release 1.2   release 1.3   change
   ============================== ============= ============= =============
   trunk and domain levels        1.78 mW       2.26 mW       +0.48 mW
   tap buffers and balance cells  1.36 mW       2.53 mW       +1.17 mW
   levels inside the taps         5.47 mW       --            -5.47 mW
   leaf buffers                   16.06 mW      5.33 mW       -10.73 mW
   balance pads                   4.19 mW       --            -4.19 mW
   clock gates, SRAM branch,      2.11 mW       1.40 mW       -0.71 mW
   clk_smp, dummy loads
   clock tree                     30.96 mW      11.51 mW      -19.45 mW
   registers                      18.57 mW      18.47 mW      -0.10 mW
   macros                         22.10 mW      22.11 mW      0
   other logic                    8.03 mW       7.87 mW       -0.16 mW
   total                          79.66 mW      59.96 mW      -19.70 mW
   ============================== ============= ============= =============

The clock tree has 1,581 cells against 3,476. Its 1,005 ``clk_acq`` leaves
of ``sg13g2_buf_4`` hold 5.70 registers on average (664 of them hold 7),
against 1,358 leaves of 4.22 in release 1.2. The registers' clock pins did
not draw more power with the slower leaf edges. The plan had estimated the
tree at 15.5 mW and the registers at 2 mW more.

The second stepping took two timing ECO rounds on the new base. Round 1
resized 3 cells and moved 1, and failed sign-off by 0.052 ns on one
endpoint (``u_fft.bit_d[2]`` to ``b2_im[3]`` of lane 0); round 2, from
round 1's parasitics, passed (SIGNOFF PASS, 29 checks). Together they
touched 5 of 55,239 instances (5 resized, 2 moved). At 7.187 ns the second
stepping draws 61.73 mW: clock tree 11.85 mW, registers 19.00 mW, leaves
5.49 mW. Release 1.2's second stepping drew 82.0 mW.

The CR-1 layout was made again by the same script on the new second
stepping (SIGNOFF PASS, 29 checks): 9 spares used, no cell changed,
25 nets rerouted and 9 added. Its flag flop joined the leaf
``clkleaf_473_clk``, which held 7 registers and now holds 8, within the
kit's fanout limit, and the spare report names it. It draws 61.73 mW, as
the second stepping does. All three layouts of release 1.3 are within the
70 mW goal, so the power rows left the pending list.
