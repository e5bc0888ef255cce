Run record: first routed databases
==================================

.. ============================================================================
.. route_first.rst
.. First detailed routes and the first whole sign-off run
.. ============================================================================

1 Runs
======

The frozen RTL of commit 7af651a was taken to a routed database five times
at 7.405 ns. The first run (the flow before commit 833aae5) kept
the leaf-based clock padding and stopped during its antenna rounds. The
second run (commit 833aae5) balanced ``clk_acq`` by register group, buffered
the scan ports, and reached a filled GDS, on which ``signoff run`` was made
whole with 12 cores.

.. table:: Stage times of the second run, 8 and 6 threads

   ============================== ==========
   stage                          minutes
   ============================== ==========
   synthesis to placement         4
   clock tree and repair          7
   global route                   3
   detailed route and antennas    35
   final reports and GDS          2
   ============================== ==========

2 First run
===========

Global route without antenna repair took 3 minutes in place of 119, and
detailed route 11 minutes with no violation. The antenna repair after it
found 162 violations and inserted 390 diodes, but each of its rounds took
about 10 minutes in ``checkAntennaViolations``, and one violation was still
left after three rounds. The log also showed why so many nets broke the
rule::

   [WARNING GRT-0281] Net scan_en has a large fanout of 6076 terminals.

The function SDC holds ``scan_en`` at 0, and both ``buffer_ports`` and
``repair_design`` skip a net under case analysis, so the port drove every
scan-enable pin through one net. The run was stopped before the final stage.

3 Second run
============

With the scan ports buffered in their own step, detailed route left 5
antenna violations in place of 162, and two rounds cleared them. The clock
tree after repair gave a setup WNS of -0.03 ns and a hold WNS of +0.04 ns in
the flow's own view.

.. table:: Register arrival of clk_acq after the tree, slow corner, from scripts/clock_report.tcl

   ============================ ================= ============== =============
   clock balance                insertion (ns)    skew (ns)      pad buffers
   ============================ ================= ============== =============
   by leaf buffer, first run    2.488 to 3.403    0.914          2,789
   by register group            2.918 to 3.410    0.492          2,284
   ============================ ================= ============== =============

The groups of the second run lie within 0.12 ns of each other except the
64 write-data registers of the corner turn. The tree builder stood several
branch buffers of their gated subtree over the SRAM column, and the
legaliser moved them by up to 150 um, which made the subtree 0.4 ns late.
The obstruction-aware mode was tried on the placed database and spread the
raw tree further (2.35 to 3.33 ns against 2.47 to 2.98 ns), so it was not
taken.

4 Sign-off of the second run
============================

The whole run found the faults below. Each was fixed in the flow for the
next run, and none called for an RTL change.

.. table:: Findings of the whole run on the second database

   ============================= ============================================= ==============================================
   check                         finding                                       fix
   ============================= ============================================= ==============================================
   rtl, structure, equiv,        the final netlist does not read: a padding    each inserted clock buffer keeps its name and
   crossings, gatesim, power, ir buffer and its output net had one name        its output net takes the name with ``_clk``
   routing                       VDD to VSS on Metal5 at 61.48, 22.68 um       Metal5 straps moved from the rails to
                                 where a rail's via stack crossed a strap      mid-row (offset 13.23 um)
   slack, setup                  -1.97 ns, 82 endpoints, behind nets of over   repair_design after the tree with 20% slew
                                 200 fF on one-drive cells                     and capacitance margin, and repair at global
                                                                               route with its parasitics
   electrical                    356 slew and 157 capacitance misses at the    as for setup
                                 slow corner, SRAM ``A_DOUT`` up to 141 fF
   slack, hold in function       -0.32 ns into the late corner-turn write      hold repair at global route
                                 data registers
   slack, hold and removal in    -2.15 ns on FIFO pointers into their          one tester clock for each clock port, with the
   shift                         synchronizers, one tester clock reached       crossings bounded as in function mode, and a
                                 both domains                                  shift-mode hold repair after the tree
   clocks, port skew in shift    2.18 ns, both domains under one clock         as for shift hold
   clocks, clock-pin slew        205 ps at one late write-data register        not fixed, see section 3
   ============================= ============================================= ==============================================

Placement, antenna, grid, macros, corners, coverage, mutants, bench,
design, size, constraints, exceptions and sdc passed. LVS found only the
short above. DRC found 2,468 TopVia1 shapes wider than 0.42 um
(``TV1.a``), all on the rows where a rail's via stack and a Metal5 strap's
via array overlapped, which the same move of the straps removes.

5 Third run
===========

The third run (commit 5751540) carried every fix of section 4 and was signed
off whole with ``--record`` (runs/signoff.csv). Global route needed 10 extra
iterations and ended without overflow, and its repair ended at a setup WNS
of -0.55 ns on the twiddle multiplier in the flow's view.

.. table:: Whole sign-off run of the third database

   ============================================== =====================================================
   result                                         checks
   ============================================== =====================================================
   pass                                           lock, design, size, bench, coverage, mutants,
                                                  gatesim (both netlists), equiv, structure, crossings,
                                                  placement, macros, grid, routing, antenna, power,
                                                  ir, drc, lvs, corners, parasitics, constrained,
                                                  exceptions, sdc, goals
   open                                           slack, electrical, clocks, rtl
   not applicable                                 frozen, rebuilt, levels, faults
   ============================================== =====================================================

.. table:: Main figures of the third database

   ============================================== ==============================
   figure                                         value
   ============================================== ==============================
   setup WNS, function mode, slow corner          -3.04 ns (57 endpoints)
   hold WNS, fast corner                          -0.16 ns (16 endpoints)
   slew and capacitance misses, slow corner       34 and 69 pins
   clock-pin slew, typical corner                 367 ps on 19 pins (limit 150)
   clk_acq register skew, slow and fast corner    0.279 and 0.252 ns
   SRAM clock ahead of the registers              0.85 to 0.96 ns slow, 0.57 to 0.61 fast
   power at the workload                          83.3 mW
   cell area                                      943,169 um2
   wire length                                    3.11 m
   ============================================== ==============================

The worst setup path runs from ``u_fft.cycle_pipe`` to a lane's ``code2``
register through a one-drive gate whose output slews 3.55 ns on a long wire.
Liberty allows 2.5 ns, so the repair left such gates in place. The clock-pin
slew comes from balance pads that take over the register pins of a branch
buffer: placed at the buffer, a ``buf_4`` drove five registers far from it.
The rtl check pairs the RTL's registers with the netlist's by name and could
not pair 357 of them (the corner turn's exponent shift register and the
Doppler rotator's partial products), so the next states of 884 registers
that read them differ in random cycles. The final netlist is proved equal to
the synthesized one, and the bench passes on both netlists.

The project's own checks on this database: the scan shift simulation passes
through all eight chains (6,056 flops), the four-state reset simulation of
the final netlist passes, the floorplan check passes (52.92% utilization),
and the clock report fails on the register skew only.

6 Fourth and fifth runs
=======================

The setup misses of the third database sat behind one-drive gates whose
outputs slewed 1.7 to 3.6 ns on long wires, which Liberty's 2.5 ns limit
allows. The fourth run (commit 7c58a69) repairs to a slew of 0.75 ns after
the tree, leads the SRAM clock by 1.10 ns and removes rebuffer chains before
global route. Its repair after the tree ended at a setup WNS of 0.00 ns, but
the 700 extra buffers left one-track horizontal overflows along the SRAM
column edges, and global route stopped after four rounds of 30 iterations.
The fifth run (commit f3a68d4) derates Metal3 by 0.4 in place of 0.5 and
places each balance pad that takes over register pins among them, one size
up. Global route ended without overflow after 16 iterations, at a setup WNS
of -0.011 ns after its repair, and detailed route and three antenna rounds
took 45 minutes.

.. table:: Whole sign-off runs of the third and fifth databases

   ============================================== ==================== ====================
   figure                                         third (5751540)      fifth (f3a68d4)
   ============================================== ==================== ====================
   setup WNS, function mode, slow corner          -3.04 ns, 57 ends    -0.037 ns, 1 end
   hold WNS, worst corner                         -0.16 ns, 16 ends    -0.22 ns, 54 ends
   slew misses, slow corner                       34 pins              9 pins
   capacitance misses, slow corner                69 pins              23 pins
   clock-pin slew, typical corner                 367 ps, 19 pins      218 ps, 7 pins
   clk_acq register skew, slow and fast corner    0.279 and 0.252 ns   0.262 and 0.334 ns
   SRAM clock ahead of the registers, slow        0.85 to 0.96 ns      1.04 to 1.13 ns
   SRAM clock ahead of the registers, fast        0.57 to 0.61 ns      0.64 to 0.68 ns
   power at the workload                          83.3 mW              85.3 mW
   cell area                                      943,169 um2          956,314 um2
   ============================================== ==================== ====================

The fifth database passes DRC, LVS, routing, antennas, grid, IR, power,
parasitics, corners, equivalence, structure, crossings and gatesim on both
netlists. The one setup miss runs from ``u_fft.bit_d`` into a lane's
``a2_im`` register. The hold misses are the scan inputs (``SCD``) of
``u_fft.wb_wdata`` and neighbouring registers, chain hops whose capture
clock is late, which the shift-mode repair after the tree judged on
placement parasitics only. The slew misses are the byte-mask pins of the
SRAMs, tied constants on long wires that repair_design leaves alone, and
the capacitance misses are SRAM data outputs (up to 84 fF against 64). The
rtl check gives the same pairing result as on the third database. The
project's own checks pass on the fifth database but for the register skew.

7 Not run
=========

No ECO round has been made on the fifth database, which would take its
hold misses and its one setup miss. The second stepping was not started.
``make signoff`` has not been run end to end as one command from a clean
checkout. The fifth database was built by ``make route`` from synthesis in
an empty build folder, followed by the flow's final stage, and judged by
``signoff run -D build=FOLDER --record`` and the own checks, as the target
does in turn.
