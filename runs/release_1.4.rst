========================
Run Record: Release 1.4
========================

.. ============================================================================
.. release_1.4.rst
.. Sample reset at the last result, laid out again
.. ============================================================================

1 Fault and mend
================

A hypothesis ends with the RESULT of its last block or with a SAMPLE_RESET
error, never with both (interface description, sections 4.2 and 5.2). In
``acq_control`` the state ``S_BLOCK_END`` of the last block, the cycle in
which ``result_load`` is high and the result becomes pending, still counted
as running. A synchronized sample reset that rose in that cycle therefore
also raised ``sample_reset``, and the finished hypothesis was answered by
its RESULT and then by a SAMPLE_RESET error with the same tag. The state is
now left out of ``running`` (commit 8de3c37).

The link and control unit bench gained a test that raises
``smp_reset_active`` in the cycle of the last block's ``result_load`` and,
on a second hypothesis, one cycle earlier, in the cycle of ``peak_done``.
The first must give the RESULT alone, the second the SAMPLE_RESET alone.
On the RTL before the mend the first case failed on all three seeds:

.. code-block:: text

   ERROR cycle 23009: after the result with a sample reset: unexpected reply aa040001
   ERROR cycle 23009: abort pulse after the last result load
   BENCH FAIL 2 errors

Moved one cycle later, into the first idle cycle, the same case passed on
that RTL, so it sits on the boundary. With the mend all three seeds pass,
and the bench now runs in ``make ci``. The sign-off command's function
checks passed on the mended RTL before the layout run (lock, design, bench,
coverage, mutants).

2 Twenty-fourth run
===================

The twenty-fourth run is ``make signoff NUM_CORES=8 SIGNOFF_JOBS=12
SIGNOFF_ARGS=--record`` of commit 8de3c37 in a fresh clone with an empty
build folder, on a machine whose cache held nothing of earlier runs. It
built the base from synthesis to GDS and signed off the first stepping in
89 minutes, and then stopped twice on faults of the project's own scripts
that the new netlist showed:

- The first ECO round stopped with ``ODB-0370`` (disconnect of term D of
  dont_touch instance ``u_fft.wb_addr[2][6]``): the round took out a
  single-load buffer whose load is a protected flop, and the reconnection
  of the flop's pin was refused. The round now lifts the mark on the load
  around the reconnection, as its hold mend already did (commit e8dbe4b).
- The spare report failed ``spare_f1`` in the ingress zone: nearest
  clk_acq reset net with a free load 161 um and leaf clock net 169 um
  away, against 150 um. The registers within its reach are the clk_smp
  FIFO's (``u_ingress.u_fifo.memory``, 61 um), which have other clock and
  reset nets. The report now judges free loads at clusters with a clk_acq
  register within reach, from the registers that the dump's leaf walk
  finds, and a new bad case holds the failing rule (commit 3460f7f).
- The CR-1 metal change stopped before any edit (``FLW-9320``: grid
  clamp, 0 loads of ``u_grid.addend_over`` match). The new synthesis has
  no AOI221 giving the inverted clamp. The script now finds the clamp by
  simulating the grid adder's fan-out on random words with the Liberty's
  cell functions: a NAND4 (``_31297_``) gives the clamp itself, and its
  buffered copy passes a spare inverter. The word-9 select of the link
  moved from the A pair to the B pair of its AOI22 and is now taken from
  either (commit 01296ae).

The second stepping and CR-1 were then made in the same build by ``make
signoff-second`` (commit e8dbe4b, 42 minutes) and ``make signoff-m1``
(commit 01296ae). The CR-1 sign-off then failed ``frozen`` alone: its
configuration still excepted ``spare_f24_flop0``, the flag flop of release
1.3, and the change had taken ``spare_f34_flop0``. With the exception
mended (commit 6fff3d5), ``make signoff-m1`` ran again on the same metal
change in 34 minutes. The base stages had equal inputs by
content and were not rebuilt. The first stepping's spare report was run
again with the mended script, and passed. ``make views NUM_CORES=4`` then
wrote and checked the hand-off views of all three layouts in 34 minutes
(integration notes, section 7.4).

3 Results
=========

The table compares the run of record of release 1.3 (twenty-third run,
commit 7e29537) with the twenty-fourth run.

.. table:: Release 1.3 and release 1.4

   ================================ ================= =================
   figure                           release 1.3       release 1.4
   ================================ ================= =================
   synthesized cells                48,018            48,029
   placed instances                 55,239            55,467
   cell area                        844,630 um2       847,784 um2
   first stepping setup, 7.405 ns   +0.080 ns         +0.030 ns
   first stepping hold              +0.067 ns         +0.054 ns
   first stepping power             59.96 mW          59.70 mW
   clock tree power                 11.51 mW          10.97 mW
   register skew, slow and fast     0.201, 0.166 ns   0.204, 0.183 ns
   clock-pin slew, typical          73.5 ps           75.6 ps
   static IR drop                   0.10%             0.15%
   ECO rounds to 7.187 ns           2                 1
   ECO cells touched                5 (0.01%)         6 (0.01%)
   second stepping setup            +0.085 ns         +0.089 ns
   second stepping power            61.73 mW          61.46 mW
   CR-1 spares used                 9                 10
   CR-1 setup                       +0.086 ns         +0.089 ns
   CR-1 power                       61.73 mW          61.46 mW
   ================================ ================= =================

Every layout gave SIGNOFF PASS with its configuration and the locked limits
(28, 29 and 29 checks in the run, 30, 31 and 31 with ``--release``). The
first stepping's worst setup path runs from ``u_control.unit_abort`` to
``u_fft.wb_addr[1][2]`` across the block, with 6.6 ns of logic and wire.

4 What failed or was not checked
================================

- Register skew: 0.204 and 0.183 ns against 150 ps (signoff/pending).
- Leaf margin of the first stepping: the paths launched on
  ``clkleaf_884_clk`` (``u_control.unit_abort``) have 0.030 ns of setup
  slack against a shift of 0.039 ns, a margin of -0.010 ns. A metal change
  that adds a register to that leaf would need timing work. The second
  stepping keeps 0.050 ns, and the hold margins pass (signoff/pending).
- The run is not one uninterrupted ``make signoff``: the second stepping
  and CR-1 ran in the same build after the three mends above, which touch
  neither the base stages nor any check of the sign-off command.
- No second clean run of commit 8de3c37 was made, so the stage-by-stage
  repeatability of release 1.2 is not shown for release 1.4.
