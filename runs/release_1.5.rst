========================
Run Record: Release 1.5
========================

.. ============================================================================
.. release_1.5.rst
.. Closure round of the first stepping: register skew and leaf margin
.. ============================================================================

1 Fault
=======

Release 1.4 (twenty-fourth run) passed sign-off on all three layouts, but
its own clock report gave two figures worse than release 1.3's:

- Leaf margin. The paths launched on ``clkleaf_884_clk``
  (``u_control.unit_abort`` to ``u_fft.wb_addr[1][2]``) kept 0.030 ns of
  setup slack at 7.405 ns against the 0.039 ns shift of one more clock pin
  and 150 um of wire, a margin of -0.010 ns. The path crosses the block
  through a ``sg13g2_buf_2`` driving 280 fF at a slew of 0.89 ns and a
  ``sg13g2_buf_1`` driving 78 fF. The flow's own extraction read the
  first stepping's worst setup slack at +0.171 ns after the post-route hold
  stage, against sign-off's +0.030 ns, so no repair of the flow saw the
  path as short.
- Register skew. 0.204 ns at the slow corner and 0.183 ns at the fast
  corner, against 0.201 and 0.166 ns in release 1.3. The clock report
  of the twenty-fourth run's tree database (``4_cts.odb``) gives
  0.200/0.183 ns, its global-route and routed databases 0.201/0.183 and
  0.204/0.183 ns, so the skew is set by the tree's balance and hardly moves
  afterwards. The balance picks one cell of ``sg13g2_buf_4`` and three delay
  gates for each domain buffer, branch and tap, steps of 0.1 to 0.3 ns, by
  the middle of each tap's arrivals.

Neither figure comes from the RTL mend of release 1.4; both come from its
new placement.

2 Mend
======

The first stepping is now the routed base after one closure round
(``make close``, design description, sections 6.1 and 7.1), run in the
timing ECO's engine at 7.405 ns on sign-off's extraction of the routed base
(``signoff run --only parasitics``, ``-D stage=base``):

- Clock trim. ``flow/clock_trim.tcl`` measures, one corner a session as
  the clock report does, every tap under each choice of its input cell
  (none, ``sg13g2_buf_4`` or a delay gate) and its own drive
  (``sg13g2_buf_4``, ``_8`` or ``_16``), changing at most one tap of each
  branch at a time. ``flow/clock_trim.py`` takes the choice that holds every
  register within the least window at both corners, keeping each tap's
  present cells where the window allows. The tables are measured again
  around that choice, and the choice is made again.
- Setup. The stages of every path within 0.125 ns of failing at 7.405 ns
  are sized up on sign-off's parasitics.
- Hold. Endpoints whose hold the trim made worse and left under 0.05 ns
  get one ``sg13g2_dlygate4sd1_1``.

The second stepping's rounds and the CR-1 metal change start from the
closure round's database, and its sign-off configuration's frozen start and
netlist follow it.

Trials on the twenty-fourth run's base, in a build of their own:

- The first tables read a tap's present choice up to 21 ps away from the
  same tap measured before any change. A cell put back after the choice
  "none" was given its orientation after its location, which moves the
  location by a row; with the orientation set first, the tap measured in
  its pass equals the tap measured before any change, on every tap.
- One choice predicted 0.140/0.138 ns and measured 0.152/0.140 ns when
  applied: taps of one branch load the same net. The second choice around
  it changed 2 more taps, predicted 0.143/0.140 ns and measured
  0.143/0.140 ns.
- One full round with a choice from the faulty tables gave a setup leaf
  margin of +0.162 ns, a hold leaf margin of +0.046 ns and skew 0.160/0.167
  ns on the clock report with sign-off's parasitics of the result.

3 Twenty-fifth run
==================

In a fresh clone with an empty build folder, ``make final NUM_CORES=8`` of
commit abb1f30 built the routed base in 53 minutes. Its inputs equal those
of commit 8de3c37 by content, and its databases equal the twenty-fourth
run's byte for byte at synthesis, placement, the tree stage, the routed
stage and ``6_final.odb``, with the same ``6_final.v`` and ``6_final.def``.
As in earlier runs ``5_1_grt.odb`` differs in bytes and the GDS in its
time stamps. ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` of commit 836c712 then ran in the same build. The
base stages had equal inputs by content and were not rebuilt; it made the
closure round in 33 minutes and signed off the first stepping in 37
(SIGNOFF PASS, 28 checks), whose own checks all passed. It then stopped at the
second stepping: ``flow/eco.mk`` expands its rounds' rules when it is read,
and it was read ahead of ``flow/close.mk``, so the first round's start was
``/6_final.odb``. With the include order mended (commit cf81485), ``make
signoff-second`` and ``make signoff-m1`` ran in the same build. The
first stepping's clock power was taken again with the trim cells counted
as tap cells (commit bfb60f9).

``make signoff-second`` signed off the second stepping after one round
(SIGNOFF PASS, 29 checks) in 52 minutes, and then exited with status 2:
its own clock report failed the hold margin of four leaves, with hold
slacks of 0.000 to 0.009 ns on the paths from ``scan_in[1]`` to the first
flop of its chain (``u_ingress.window[26]``, pin SCD), where sign-off's
hold is +0.064 ns. The report read the round's written ``6_1_fill.sdc``,
whose port delays count from ``u_grid.u_ng0.rdata[6]``, a register that
the round's session picked with both corners loaded and that the fast
corner clocks at 0.94 ns against a mean of 1.226 ns. The report now
resolves each corner's SDC from ``constraints/func.sdc`` in a session of
that corner with sign-off's parasitics, as the views do (commit d1a11de),
and was run again on all three layouts' databases: the first stepping's
figures did not change, and the second stepping passes.

``make signoff-m1`` made the metal change on the second stepping (the
same 10 spares as in release 1.4, the flag on ``spare_f34_flop0`` joined to
``clkleaf_460_clk``, 24 nets rerouted and 10 added, no cell changed) and
signed it off (SIGNOFF PASS, 29 checks) in 43 minutes. Its own clock report,
still reading the written SDC, failed in the same way on the same four
leaves, and passed when run again after commit d1a11de; every other own
check passed. ``make views-stepping1``, ``make views-stepping2`` and ``make
views-patched`` wrote and checked the views of the three layouts beside the
sign-off runs (integration notes, section 7.4), and ``signoff run
--release`` with the lock compared ran on each layout from the checkout.

The closure round changed 34 of the 177 taps: 18 lost their input
``sg13g2_buf_4``, 3 got ``sg13g2_buf_4`` for their ``sg13g2_dlygate4sd1_1``,
11 got ``sg13g2_buf_16`` and 7 ``sg13g2_buf_4`` as tap cells. The first
trim choice changed 32 taps and predicted 0.140/0.138 ns, the second,
measured around it, changed 2 more and predicted 0.143/0.140 ns. Setup
sizing at 0.125 ns resized 3 cells on 12 endpoints, and no hold endpoint
needed a cell. The round touched 42 of 55,467 instances (18 removed, 24
resized, 11 of them moved in legalisation) and routed 78 nets again.

4 Results
=========

The table compares the run of record of release 1.4 (twenty-fourth run)
with the twenty-fifth run. Clock figures are the own clock report's, with
sign-off's parasitics for the slack of the leaf margins.

.. table:: Release 1.4 and release 1.5

   ================================== ================= =================
   figure                             release 1.4       release 1.5
   ================================== ================= =================
   placed instances, first stepping   55,467            55,449
   cell area, first stepping          847,784 um2       847,711 um2
   first stepping setup, 7.405 ns     +0.030 ns         +0.177 ns
   first stepping hold                +0.054 ns         +0.064 ns
   first stepping power               59.70 mW          59.72 mW
   clock tree power                   10.97 mW          10.98 mW
   clock tree cells                   1,525             1,507
   register skew, slow and fast       0.204, 0.183 ns   0.143, 0.140 ns
   SRAM lead, slow                    1.06 to 1.14 ns   1.05 to 1.14 ns
   SRAM lead, fast                    0.50 to 0.59 ns   0.50 to 0.59 ns
   leaf shift, slow and fast, max     0.054, 0.024 ns   0.054, 0.024 ns
   leaf margin, first stepping setup  -0.010 ns         +0.137 ns
   leaf margin, first stepping hold   +0.019 ns         +0.046 ns
   clock-pin slew, typical            75.6 ps           75.6 ps
   static IR drop                     0.15%             0.15%
   ECO rounds to 7.187 ns             1                 1
   ECO cells touched                  6 (0.01%)         2 (0.00%)
   second stepping setup              +0.089 ns         +0.112 ns
   second stepping power              61.46 mW          61.47 mW
   leaf margin, second stepping       +0.050, +0.046    +0.073, +0.046
   CR-1 spares used                   10                10
   CR-1 setup                         +0.089 ns         +0.112 ns
   CR-1 power                         61.46 mW          61.47 mW
   leaf margin, CR-1                  +0.050, +0.046    +0.073, +0.046
   ================================== ================= =================

Every layout gave SIGNOFF PASS with its configuration and the locked limits
(28, 29 and 29 checks in the run, 30, 31 and 31 with ``--release``). The
first stepping's worst setup path now runs from ``u_fft.bit_d[0]`` to
``u_fft.g_lane[0].u_lane.b2_im[8]`` (+0.177 ns), and the path from
``u_control.unit_abort`` to ``u_fft.wb_addr`` keeps +0.297 ns.

5 What failed or was not checked
================================

- The run is not one uninterrupted ``make signoff``: the routed base came
  from ``make final`` of commit abb1f30, and the second stepping and CR-1
  were made by their own targets after the Makefile's include order was
  mended (section 3).
- The closure round and the layouts made from it were built once; only
  the routed base was compared with another clean run.
- The clock trim is made on the routed base, so routing and the post-route
  hold stage are made on the tree stage's balance, which still leaves
  0.200/0.183 ns at that stage. The trim is judged on the placement
  estimate, the clock report's terms.
- The CR-1 layout's register skew at the slow corner is 0.150 ns, the
  target itself: the flag flop makes its leaf arrive 7 ps later than the
  second stepping's latest register (2.544 against 2.537 ns).
