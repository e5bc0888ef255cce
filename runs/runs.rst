=======================
Acquisition Engine Runs
=======================

.. ============================================================================
.. runs.rst
.. Table of implementation runs
.. ============================================================================

The runs that decided something are listed below, newest last. Slack is at
the slow corner for setup and at the fast corner for hold, in ns, with the
clock ideal before the tree. Routed figures are the whole sign-off run's,
with extracted parasitics.

.. table:: Runs

   ======== ========= ============ ======== ======== ======== ========= ===== ============ ==========================
   commit   stage     clk_acq (ns) WNS      TNS      hold     overflow  DRC   cell area    record
   ======== ========= ============ ======== ======== ======== ========= ===== ============ ==========================
   7aa23fc  synthesis 7.405        --       --       --       --        --    --           synth_trial.rst
   7aa23fc  placement 7.405        +0.096   0        -0.277   not run   --    736,884 um2  place_first.rst
   7af651a  global rt 7.405        -1.21    -25.6    +0.03    0         --    57% util.    cts_grt_first.rst
   d360f7d  placement 7.405        -0.115   -0.447   -0.276   not run   --    53% util.    place_second.rst
   d360f7d  global rt 7.405        -0.14    --       +0.04    0         --    --           cts_grt_first.rst
   833aae5  routed    7.405        -1.97    -47.2    -0.30    0         2468  912,240 um2  route_first.rst
   5751540  routed    7.405        -3.04    -23.2    -0.16    0         0     943,169 um2  route_first.rst
   7c58a69  global rt 7.405        0.00     --       +0.03    failed    --    --           route_first.rst
   f3a68d4  routed    7.405        -0.037   -0.037   -0.14    0         0     956,314 um2  route_first.rst
   32c63e9  global rt 7.405        -0.01    --       +0.04    failed    --    --           closure_first.rst
   32c63e9  global rt 7.405        +0.08    --       +0.05    56 gcells --    --           closure_first.rst
   a8eda1e  routed    7.405        +0.033   0        -0.072   0         0     900,500 um2  closure_first.rst
   a8eda1e  ECO rh. D 7.187        -0.084   -0.135   -0.072   --        --    --           eco_rounds.rst
   e74509e  routed    7.405        +0.043   0        +0.056   0         0     906,881 um2  closure_first.rst
   fc22763  routed    7.405        +0.201   0        +0.032   0         0     901,514 um2  closure_first.rst
   fc22763  ECO rd. 1 7.187        +0.116   0        +0.032   0         0     901,497 um2  eco_rounds.rst
   819df38  routed    7.405        +0.093   0        +0.060   0         0     899,438 um2  closure_first.rst
   cf11c58  fc22763   7.405        +0.201   0        +0.032   0         0     901,514 um2  closure_first.rst
   cf11c58  ECO rd. 1 7.187        +0.116   0        +0.032   0         0     901,497 um2  eco_rounds.rst
   46f96cb  routed    7.405        +0.266   0        +0.073   0         0     904,564 um2  closure_first.rst
   46f96cb  ECO rd. 1 7.187        +0.117   0        +0.073   0         0     904,575 um2  eco_rounds.rst
   46f96cb  routed    7.405        +0.195   0        +0.062   0         0     901,327 um2  closure_first.rst
   70a1acb  routed    7.405        +0.224   0        +0.054   0         0     901,846 um2  closure_first.rst
   70a1acb  ECO rd. 1 7.187        +0.133   0        +0.054   0         0     901,858 um2  eco_rounds.rst
   70a1acb  CR-1 reh. 7.187        +0.085   0        +0.054   0         0     --           cr1_metal.rst
   198804a  routed    7.405        +0.207   0        +0.074   0         0     924,074 um2  spare_base.rst
   198804a  ECO rd. 1 7.187        +0.104   0        +0.074   0         0     924,098 um2  spare_base.rst
   11eb9e6  routed    7.405        +0.207   0        +0.074   0         0     924,074 um2  repeatability.rst
   1622560  routed    7.405        +0.207   0        +0.074   0         0     924,074 um2  repeatability.rst
   1622560  ECO rd. 1 7.187        +0.104   0        +0.074   0         0     924,098 um2  repeatability.rst
   1622560  CR-1      7.187        +0.104   0        +0.074   0         0     924,098 um2  cr1_metal.rst
   fef5b02  routed    7.405        +0.207   0        +0.074   0         0     924,074 um2  repeatability.rst
   fef5b02  ECO rd. 1 7.187        +0.104   0        +0.074   0         0     924,098 um2  repeatability.rst
   fef5b02  CR-1      7.187        +0.104   0        +0.074   0         0     924,098 um2  repeatability.rst
   c3fc9a3  global rt 7.405        +0.204   --       +0.051   0         --    --           clock_power.rst
   c3fc9a3  routed    7.405        -0.011   -0.011   +0.068   0         0     844,630 um2  clock_power.rst
   7e29537  routed    7.405        +0.080   0        +0.067   0         0     844,630 um2  clock_power.rst
   7e29537  ECO rd. 1 7.187        -0.052   -0.052   +0.067   0         0     844,643 um2  clock_power.rst
   7e29537  ECO rd. 2 7.187        +0.085   0        +0.067   0         0     844,654 um2  clock_power.rst
   8de3c37  routed    7.405        +0.030   0        +0.054   0         0     847,784 um2  release_1.4.rst
   e8dbe4b  ECO rd. 1 7.187        +0.089   0        +0.054   0         0     847,798 um2  release_1.4.rst
   6fff3d5  CR-1      7.187        +0.089   0        +0.054   0         0     847,798 um2  release_1.4.rst
   836c712  closure   7.405        +0.177   0        +0.064   0         0     847,711 um2  release_1.5.rst
   cf81485  ECO rd. 1 7.187        +0.112   0        +0.064   0         0     847,708 um2  release_1.5.rst
   cf81485  CR-1      7.187        +0.112   0        +0.064   0         0     847,708 um2  release_1.5.rst
   ======== ========= ============ ======== ======== ======== ========= ===== ============ ==========================

The cf11c58 rows are the eighth build (flow of commit fc22763) signed off
again with the configuration of commit cf11c58 (SIGNOFF PASS, 28 checks), and
its first ECO round (SIGNOFF PASS, 29 checks). The ninth run (819df38) is a
rebuild of the same flow that failed sign-off on two items (run record
"closure of the first stepping", section 7). The 46f96cb rows are two clean
``make signoff`` runs of the flow with margin on those items, the tenth
(8 threads, both steppings SIGNOFF PASS) and the eleventh (6 threads, first
stepping SIGNOFF PASS, stopped in its ECO round); section 8 of that record.
The 70a1acb routed and ECO rows are the thirteenth run, the run of record
of release 1.1: one clean ``make signoff`` of commit 70a1acb, SIGNOFF PASS on both steppings (28 and
29 checks).
The 70a1acb CR-1 row is the rehearsal of the metal change on a copy of the
thirteenth run's second stepping with two spare clusters added. The 198804a
rows are the fourteenth run, the first clean ``make signoff`` of the base
with spare cells, and the 11eb9e6 rows the fifteenth, whose databases equal
the fourteenth's at every stage.
The 1622560 rows are the seventeenth run, the run of record of release
1.2: one clean ``make signoff`` that built and signed off all three layouts
(SIGNOFF PASS, 28, 29 and 29 checks), with the fifteenth run's figures.
The fef5b02 rows are the nineteenth run, one clean ``make signoff`` of
release 1.2 on another machine, with every figure of the seventeenth run.
The c3fc9a3 rows are the trial build of the clock tree of release 1.3 on
the nineteenth run's placement (global route in the flow's own view,
routed in sign-off's), which failed sign-off on the setup of one port path
and on the extraction of one spare tie net (run record "clock power",
section 3).
The 7e29537 rows are the twenty-third run, the run of record of release
1.3, whose build folder held the twenty-second run's stages up to detailed
routing (run record "clock power", section 4).
The 8de3c37, e8dbe4b and 6fff3d5 rows are the twenty-fourth run, the run
of record of release 1.4: a clean ``make signoff`` of commit 8de3c37 that
signed off the first stepping, and ``make signoff-second`` and ``make
signoff-m1`` in the same build after mends to the project's own scripts
(run record "release 1.4", section 2).
The 836c712 and cf81485 rows are the twenty-fifth run, the run of record of
release 1.5: ``make final`` of commit abb1f30 in a fresh clone, whose
routed base equals the twenty-fourth run's byte for byte, then ``make
signoff`` of commit 836c712, which made the closure round and signed off
the first stepping, and ``make signoff-second`` and ``make signoff-m1`` of
commit cf81485 in the same build after the Makefile's include order was
mended (run record "release 1.5", section 3).
