=====================================================
Run record: timing ECO rounds of the second stepping
=====================================================

.. ============================================================================
.. eco_rounds.rst
.. Timing ECO rounds at 7.187 ns, rehearsals and the rounds of record
.. ============================================================================

1 Engine
========

``make signoff-second`` runs the rounds of ``eco/`` in turn on the first
stepping's ``6_final.odb``, each as a flow variant (``eco1`` to ``eco3``) of
``flow/eco_round.tcl``:

* the edit session reads the start database with the sign-off parasitics of
  that database at both corners (the first stepping's sign-off for the
  first round, the round before's sign-off for the others), protects flops,
  macros and every clock-tree cell, and sources the round's script;
* only the round's new, resized and moved cells are legalized, every net on
  them loses its wires, and global and detailed routing run incrementally
  (the clock nets' non-default rule is dropped for the route, as in the
  post-route hold stage);
* fill, the stock final report and the GDS follow, then one timing session
  for each mode and corner on the flow's own extraction;
* ``signoff run signoff/acq_engine_s2.toml`` signs the round off whole. A
  round that passes ends the ECO; otherwise the next round starts from it.
  Where none passes, ``scripts/eco_best.py`` names the round whose worse of
  setup and hold slack is highest, and that round becomes the variant
  ``eco``.

``scripts/eco_changes.py`` counts the instances touched over all rounds
against the first stepping (every standard cell but fill and tap cells) and
checks that the flops and the macros' places are unchanged.

2 Rehearsals on the sixth routed database
=========================================

The sixth database (commit a8eda1e) was the only routed one with sign-off
parasitics when the rounds were written. At 7.187 ns on those parasitics it
failed setup on 80 endpoints (WNS -0.352 ns, TNS -6.22 ns): 68 link
registers behind the ports ``seq_res_ready`` and ``seq_cfg_valid``, and 12
twiddle-multiplier partial products and butterfly registers of lane 0 of the
FFT behind ``u_fft.inverse`` and ``u_fft.bit_d``.

Reading the worst paths named three causes:

* ``u_fft.inverse`` to ``ii_low[4]`` ran through 16 ``rebuffer`` cells in
  series, each a ``buf_1`` driving only the next one on a few microns of
  wire, 2.3 ns in all. The block held chains of 7, 16, 16 and 18 such cells,
  left by the flow's setup repair, and two cells of the kind on each port
  path.
* ``u_fft.inverse`` to ``ir_low[15]`` is 40 stages of xor2_1, xnor2_1 and
  nand2 cells, most of which come in one drive only, with single-load
  buffers between them on nets of 6 to 30 fF, such as ``place17414`` (a
  ``buf_1`` between two xor2 stages, 0.16 ns) and ``place16594`` (a ``buf_2``
  ahead of the flop, 0.21 ns).
* the port paths have 8 to 9 stages after the input buffer, behind a budget
  of 35% of the period.

Each rehearsal ran on its own copy of the sixth database with 3 threads and
was timed by ``signoff run signoff/acq_engine_s2.toml --only slack`` (and
``electrical`` for the last). The sixth database's own hold miss (-0.072 ns,
one scan input, from before the post-route hold stage) and its electrical
misses are in every column.

.. table:: First-round rehearsals on the sixth database at 7.187 ns, sign-off figures

   ============================================ =========== ========= ==================================
   round 1 variant                              setup WNS   failing   notes
   ============================================ =========== ========= ==================================
   start                                        -0.352 ns   80        --
   A: sizing up and pin swaps                   -0.097 ns   --        11 resized by the old round
   B: chains cut, sizing and swaps,             -0.181 ns   --        38 delay cells; a swap lengthened
   repair_timing -hold                                                a net of ir_low[15]'s path by 4 fF
   C: chains cut, sizing up only (margin 0.10), -0.147 ns   --        38 delay cells on phantom misses
   repair_timing -hold
   D: chains and surplus buffers cut, sizing    -0.084 ns   2         45 cells removed, 57 resized;
   up (margin 0.10), hold mended where worse                          0.18% of the instances
   ============================================ =========== ========= ==================================

What each variant taught:

* Pin swaps move a net between pins, so its wire is routed again, and the
  new wire can be longer than the old one: in B the swap on ``_55228_``
  lengthened the net of ``_55227_`` from 17.2 to 21.2 fF, and that path
  lost 0.08 ns. Swaps were dropped.
* With both corners loaded, the edit session reads the clock-gated domains'
  hold at the fast corner up to 0.16 ns worse than sign-off, one corner at
  a time: 8 misses down to -0.113 ns where sign-off saw one at -0.072 ns.
  ``repair_timing -hold`` then put 38 delay cells on nets of the paths being
  sped up, and C lost 0.05 ns against D on ``ir_low[15]`` in small steps of
  added load. The rounds now mend only the hold that they make worse
  themselves (``mend_hold`` in ``eco/common.tcl``).
* ``remove_buffers`` merges the buffer's two nets, and the incremental
  global router then looks for global routes of both at the buffer's pin,
  which a routed database read back does not hold (GRT-0703). The rounds
  take buffers out by hand: the loads move onto the input net, and the
  buffer and its output net are deleted.
* The session keeps the old parasitics of every net that it changes until
  the round is routed and extracted, so it reads the changed paths
  optimistic: D ended at -0.006 ns on the flow's extraction and at
  -0.084 ns at sign-off. The sizing margin is 0.10 ns.

A second round (cells on the failing paths moved to the median of the other
pins on their nets where that saved at least 20 um, then sizing up) was run
on D's result with D's sign-off parasitics. It moved 8 cells, saved 388 um of
half-perimeter in its own estimate, resized 41 cells, and made the worst
path worse: -0.120 ns against D's -0.084 ns at sign-off. The path to
``ir_low[15]`` shows why: ``rebuffer25875``, a ``buf_16``, moved towards its
loads, and the net of the ``buf_16`` ahead of it grew from 115 to 226 fF,
0.09 ns later at that stage. A shorter sum of half-perimeters is no measure
of delay when it moves wire from one stage to the next. The moves now leave
buffers alone and take only cells whose nets all get shorter (none longer
by more than 5 um); on the sixth database that leaves 3 cells and 99 um.
This version has not been routed.

3 First round on the eighth routed database
===========================================

The eighth database (commit fc22763, run record "closure of the first
stepping", section 6) came out of the flow with 0.201 ns of setup slack at
7.405 ns. ``make signoff-second`` of commit 819df38 was run on its build
from a clone of that commit with 8 threads. At 7.187 ns on the first
stepping's sign-off parasitics the edit session read (FLW-9201)::

   before  func   slow  setup WNS  -0.017 ns, TNS    -0.022 ns,     2 failing endpoints
   before  func   fast  hold  WNS   0.000 ns, TNS     0.000 ns,     0 failing endpoints

and the round did::

   round 1: 0 of 0 rebuffer cells in series taken out, on paths within 0.05 ns
   round 1: 1 of 1 single-load buffers on short nets taken out
   Resized 2 instances: 2 up
   round: 0 delay cells for hold, 0 endpoints left
   round routed with 0 antenna rounds in 295 s

No chain was left on this database: the ``rebuffer`` chains of the sixth
had come from the repair at global route against the buffers of the old
tree. ``scripts/eco_changes.py`` counted 3 instances touched of 55,961
(0.01%, 1 removed, 2 resized, 1 of them moved by the legaliser), flops 6,011
to 6,011 and the 15 macros in place; ``[frozen]`` found 0 changes in ports,
logic, clock tree, pins, pin order and outline.

Sign-off of the round (``signoff/acq_engine_s2_round1`` of that build)
ended::

   SIGNOFF FAIL acq_engine_s2 (not signed off): 27 passed; failed: power, ir, record

with setup +0.116 ns and hold +0.032 ns in the function mode (slow and fast
corner), and the shift mode at +4.806 and +0.032 ns. The three failures
were of the configuration, not of the layout:

* ``power``: the workload bench ran ``clk_acq`` at 7.406 ns, the first
  stepping's period, where the mode signs off 7.187 ns. The configuration
  now passes ``+period_ns=7.187`` to the workload run (the bench reads the
  first ``+period_ns`` it is given); ``signoff run --only power`` on the same
  build then passed at 82.2 mW.
* ``ir`` needs the workload's power.
* ``record``: ``runs/signoff.csv`` had no row of ``acq_engine_s2``, since the
  rehearsal ran without ``--record``.

Views of both steppings were made from this build by ``make views``
(12 minutes on 2 threads); the LEF check and the model checks at the three
corners passed on both.

4 Rounds of the eighth build
=============================

The second stepping of release 1.0 was the first round on the eighth routed
database, run by ``make signoff-second NUM_CORES=8 SIGNOFF_JOBS=8
SIGNOFF_ARGS=--record`` of commit cf11c58 on the eighth build, after that
build's first stepping had been signed off again with ``--record`` (run
record "closure of the first stepping", section 7). The round was the same
as in section 3: one single-load buffer on a short net taken out, two cells
sized up, no hold cell, routed with no antenna round in 285 s. Its sign-off
ended::

   SIGNOFF PASS acq_engine_s2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

so no second or third round ran. The figures of the start (the first
stepping's database on its own sign-off parasitics at 7.187 ns, from the
edit session) and of the round (sign-off) are:

.. table:: Second stepping at 7.187 ns, worst slack in ns by mode and corner

   ============== =========== =========== =========== =========== ======== ======== =========
   database       func setup  func hold   shift setup shift hold  TNS      failing  touched
                  slow        fast        slow        fast                 endpts   instances
   ============== =========== =========== =========== =========== ======== ======== =========
   start          -0.017      +0.032      --          --          -0.022   2        --
   round 1        +0.116      +0.032      +4.806      +0.032      0        0        3 (0.01%)
   ============== =========== =========== =========== =========== ======== ======== =========

Setup at the typical and fast corners was +1.001 and +1.464 ns in the
function mode, and hold at the slow and typical corners +0.079 and
+0.049 ns. The start's hold and shift figures are the first stepping's
sign-off at 7.405 ns, since the edit session times the function mode only.
``scripts/eco_changes.py`` counted 1 removed, 2 resized and 1 of them moved
by the legaliser, 6,011 flops before and after, and the 15 macros in place,
and ``[frozen]`` found no change in ports, logic, clock tree, pins, pin order
or outline. Power at the workload, now run at 7.187 ns, is 82.2 mW and the
static IR drop 0.20%. Scan shift through all 8 chains passes on the round's
netlist, and so does the four-state reset simulation. The worst slack of the round, +0.116 ns at the slow corner, is the
hand-off figure of the second stepping.

5 Rounds of record
==================

The second stepping of record is the first round of the thirteenth run, a
clean clone of commit 70a1acb taken through ``make signoff NUM_CORES=8
SIGNOFF_JOBS=8 SIGNOFF_ARGS=--record``, right after its first stepping had
been signed off (run record "closure of the first stepping", section 8). The
flow's setup margin of 0.22 ns left that database at 7.187 ns with no failing
endpoint on its sign-off parasitics (FLW-9201, before: 0 failing in both
corners), so the round had no chain or surplus buffer to take out and sized
up 3 cells on paths within its 0.10 ns margin. It added no hold cell and was
routed with no antenna round in 264 s. Its sign-off ended::

   SIGNOFF PASS acq_engine_s2: 29 passed; not applicable: lock, rebuilt, levels, faults, record

so no second or third round ran.

.. table:: Second stepping of record at 7.187 ns, worst slack in ns by mode and corner

   ============== =========== =========== =========== =========== ======== ======== =========
   database       func setup  func hold   shift setup shift hold  TNS      failing  touched
                  slow        fast        slow        fast                 endpts   instances
   ============== =========== =========== =========== =========== ======== ======== =========
   start          >= 0        +0.054      --          --          0        0        --
   round 1        +0.133      +0.054      +4.740      +0.054      0        0        3 (0.01%)
   ============== =========== =========== =========== =========== ======== ======== =========

The edit session reports a worst slack only below zero, so the start's setup
is given as not negative; its hold is the first stepping's sign-off at
7.405 ns. Setup at the typical and fast corners was +1.027 and +1.458 ns in
the function mode, and hold at the slow and typical corners +0.102 and
+0.074 ns. ``scripts/eco_changes.py`` counted 3 resized, 2 of them moved by
the legaliser, nothing added or removed, 6,011 flops before and after and
the 15 macros in place, and ``[frozen]`` found no change in ports, logic,
clock tree, pins, pin order or outline. Power at the workload is 82.3 mW
and the static IR drop 0.20%. Scan shift through all 8 chains and the
four-state reset simulation pass on the round's netlist. The worst slack of
the round, +0.133 ns at the slow corner, is the hand-off figure of the second
stepping.

The tenth run (commit 46f96cb) went the same way: one round, 2 cells resized,
SIGNOFF PASS with setup +0.117 ns and hold +0.073 ns.
