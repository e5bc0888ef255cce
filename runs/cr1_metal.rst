==========================================
Run Record: CR-1 Grid Saturation by Metal
==========================================

.. ============================================================================
.. cr1_metal.rst
.. CR-1 made on the routed second stepping
.. ============================================================================

1 Change
========

CR-1 sets RESULT word 9 bit 18 when the reported block clamped a grid cell
at 65535. The RTL change is ``eco/cr1_function.patch``, applied by
``make cr1-source`` to a copy, and the layout change is ``eco/cr1.tcl``,
run by ``flow/metal_eco.tcl`` on a copy of the second stepping's routed
database (design description, section 7.2). The patched copy's own tests
ran first (``make cr1-tests cr1-mutants``, 4 threads):

.. table:: Own tests of the patched copy

   ================================================ ==========================
   test                                             result
   ================================================ ==========================
   12 bench runs on the patched RTL                 12 pass
   ``saturation`` and ``saturation_hold`` on the    both fail, as they must
   release 1.1 RTL                                  (``block 1 result word 9
                                                    is 10700001, expected
                                                    10740001``)
   hand-written mutants of the new lines            8 of 8 caught
   ================================================ ==========================

``saturation_hold`` holds ``seq_res_ready`` low across words 8 and 9 of a
result with the flag set. It alone catches the flag put beside the load
enable (``seq_res_data changed from 000898f1 to 000c98f1 while held by
seq_res_ready low``). Note that the bench's twelve runs take about 52 s
together, over the 40 s that the sign-off guide sets for all runs, because
a run that shows the flag set and then cleared needs three blocks.

2 Rehearsal
===========

The change was first made on a copy of the thirteenth run's second stepping
(commit 70a1acb), into which a timing ECO round of the flow had placed and
routed two full clusters, since that base has no spares. The first attempt
stopped before routing::

   [ERROR ODB-0370] Attempt to disconnect term A of dont_touch instance spare_f0_nor0

The script now lifts ``dont_touch`` from the spares and tie nets that it
rewires and sets it again afterwards. The second attempt traced every net,
used 7 spares (1 flop, 1 NOR2, 2 inverters, 2 AOI21, 1 buffer), changed
28 nets and routed them in 325 s with no violation. Its sign-off with
``signoff/acq_engine_m1.toml`` passed every check but ``record`` (the
rehearsal had no row in ``runs/signoff.csv``), with setup +0.085 ns and
hold +0.054 ns at 7.187 ns, equiv and rtl against the patched RTL, frozen
(ports, base layers, pins, pin order, outline, clock tree) with no cell
added, removed, resized or moved, and 25 nets rerouted. On the thirteenth
run's own database, which has no spare, the script stops with::

   [ERROR FLW-9320] CR-1 cannot be made by metal alone: no unused full cluster

3 Fifteenth run
===============

The fifteenth run (one clean ``make signoff`` of commit 11eb9e6) made the
change on its own second stepping. The script traced the same five nets as
on the thirteenth run, took the flag flop from ``spare_f24`` (47 um from
``u_grid.value_first``) and the link gates from ``spare_f47``, changed
28 nets and routed them in 224 s with no violation. Every check of
``signoff/acq_engine_m1.toml`` passed but one::

   FAIL  slack        41 of 42 items passed, 260 s
           fail setup/func/slow_1p08V_125C: -0.49859 ns (at least 0), u_grid.addend[1]$_DFFE_PP_/Q to u_grid.word[19]$_DFFE_PP_/D; 11 of 13296 endpoints miss, by 2.037 ns in all

The clamp was taken at the output of the ``sg13g2_a221oi_1`` that ends the
grid adder's carry chain, the slowest path of the unit, and the wire to
the flag cluster 258 um away loaded that gate with 65 fF, so its output
slew reached 1.33 ns and its delay 1.13 ns::

   5   65.4428    1.3282    1.1299    7.5569 ^ _71149_/Y (sg13g2_a221oi_1)

In the rehearsal the added clusters lay next to that gate, which hid the
load. The script now takes the clamp from the nearest buffered copy of the
clamp with a free load into the NOR2 of the cluster nearest the clamp gate
(commit 952e406), so the a221oi_1 keeps its own load. The change was made
again on the fifteenth run's second stepping with that script, and it
stopped before writing a database on an antenna ratio of the flag's long
wire from the grid to the link, at the AOI21 input that it ended on::

   Layer: Metal4
     Cumulative area ratio:  235.10
     Required ratio:  200.00 (Cumulative area) (VIOLATED)

Ended on the link cluster's XOR2 (0.44 um2 of gate against 0.24), the wire
reached 204.36, and three rounds of ``repair_antennas -jumper_only`` left
that figure as it was (``GRT-0012 Found 1 antenna violations`` in each
round, no jumper placed). Antenna diodes are cells, which a metal change
cannot add. The wire is now cut in two by the ``sg13g2_buf_4`` of the full
cluster nearest its middle, so that neither half is long enough to break
the ratio.

4 Change of record
==================

The fourth attempt, with the script of commit 21e24ae, ran on the fifteenth
run's second stepping at 8 threads. It took the flag flop and two gates
from ``spare_f24``, the NOR2 from ``spare_f33`` on a buffered copy of the
clamp, the repeater from ``spare_f35`` and three gates from ``spare_f47``,
rewired 11 cells, changed 32 nets and routed them in 301 s with no
violation and no antenna violation. The table below gives its figures.

.. table:: CR-1 layout at 7.187 ns

   ================================== =============================================
   figure                             value
   ================================== =============================================
   setup slack, hold slack            +0.104 ns, +0.074 ns (as the second stepping)
   cells added, removed, resized,     0, 0, 0, 0 (frozen ``base_layers``)
   moved
   nets rerouted (sign-off)           30
   spares used                        9: 1 flop, 1 NOR2, 2 inverters, 2 AOI21,
                                      1 XOR2, 2 buffers
   power, IR drop                     82.0 mW, 0.20%
   bench, gatesim                     16 items, 24 of 24
   coverage, mutants                  98.8% and 97.3%, 28 of 30 and 17 of 20
   scan shift                         6,012 flops on 8 chains, the flag on chain 6
   four-state reset                   passes
   metal change count                 passes (0 cells changed, 9 spares used)
   ================================== =============================================

``signoff run --record`` gave SIGNOFF PASS with 30 checks. A
``signoff run --release`` beside it passed 30 checks and failed ``record``
alone, because that row of ``runs/signoff.csv`` was not yet written, and
run again afterwards it gave SIGNOFF PASS with 31 checks. The own spare
report failed on the 150 spare flops that the fifteenth run's timing ECO
round left ``dont_touch`` (run record "base with spare cells", section 3).

5 Clean run of the final script
===============================

The seventeenth run, one clean ``make signoff`` of commit 1622560, made the
change with the final script on its own second stepping, whose ECO round
now clears its marks. It used the same 9 spares and routed the changed nets
in 239 s, and ``signoff run --record`` gave SIGNOFF PASS with 29 checks and
the same figures as the change of record above (its DEF is equal, run
record "repeatability of clean runs", section 5). The own checks passed::

   PASS scan-shift: 6012 flops on 8 chains of 284 818 818 818 818 818 819 819, 1075 cycles shifted with delays equal to the lengths
   PASS xprop netlist: outputs known from reset cycle 5 to 500 clk_acq cycles after release
   spare report: PASS
   added                   0
   removed                 0
   resized                 0
   moved                   0
   nets rewired           16
   nets rerouted          22
   nets added              9
   nets removed            0
   spares used             9
   metal change count: PASS

The own count gives 22 nets rerouted and 9 added, and sign-off's
``nets_rerouted`` figure is 30. The seventeenth run's layout is the CR-1 layout
of release 1.2.
