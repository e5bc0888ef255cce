=================================
Acquisition Engine Verification
=================================

.. ============================================================================
.. verification.rst
.. Model, testbench, unit benches and own checks
.. ============================================================================

1 Reference model
=================

The bit-exact reference model follows the functional specification step by
step and writes the testbench cases of ``tests/cases``. Its own tests check
the bank schedule of all 21 passes and of the code load's 11 passes (no bank
accessed twice in a cycle, every word visited once), the twiddle reflection
against cosine and sine, the Doppler FFT against a floating-point FFT, and a
synthetic satellite. The satellite check generates a C/A code with a code
delay, carrier and code Doppler, data-bit changes, noise and 2-bit
quantization, and shows that the fixed-point model and a floating-point
version of the same processing find the strongest peak in the same delay
and Doppler bin. The schedule test is also run on a deliberately wrong
schedule, which it rejects.

2 Testbench
===========

The self-checking testbench ``acq_engine_tb`` drives the engine only through
its ports and checks every reply packet, every result word against its case,
and the handshake and reset rules of the interface specification in every
run. Its runs are listed below.

.. table:: Testbench runs

   ========================== =========================================================================
   run                        scenario
   ========================== =========================================================================
   ``test=workload``          two blocks, stream always valid; prints the period, block and lane figures
   ``test=stalls``            stream stalls, result back-pressure with refused packets and an abort
   ``test=packet_errors``     words without the marker, unknown types, wrong lengths, saturating counts
   ``test=abort``             abort when idle, after a twiddle load, during a code load, in mid-fill
   ``test=load_order``        code before twiddles, twiddles after code, loads back to back
   ``test=windows``           window starts, configuration changed while running
   ``test=acq_reset``         rst_acq_n alone in a twiddle packet and in mid-fill, first word after it
   ``test=smp_reset``         rst_smp_n alone in mid-fill with a full pending-error register
   ``test=reset_length``      resets of the minimum length, alone and together, in each transfer cycle
   ``test=snapshot``          stale beats of an earlier snapshot in the FIFO, a snapshot that replays
   ========================== =========================================================================

The work-buffer assertions of ``acq_fft`` (no bank accessed twice in a
cycle, every word written exactly eight macro edges after its read) are
active in every run.

3 Unit benches
==============

Each unit has a bench in ``tests/unit`` that compares it bit-exactly with a
reference script of its rules, run by the ``run.sh`` of its folder. The FFT
bench runs at one and at two lanes.

4 Own checks
============

The checks below cover what the sign-off command does not judge. Each was
seen to fail on a deliberately broken input.

.. table:: Own checks

   ======================================= =====================================================
   check                                   what it holds
   ======================================= =====================================================
   ``scripts/check_floorplan.py``          utilization, outline, halos, pin sides, macro
                                           orientation, chains, routing and grid layers
   ``scripts/xprop_reset.sh``              no control output unknown after reset (Icarus)
   ``scripts/scan_shift.py``               every chain shifts a pattern end to end in shift mode
   ``scripts/clock_report.tcl``            register skew, insertion delay, macro clock offset
   ======================================= =====================================================

``make own-checks`` runs all four on the final database. On the fifth
routed database (run record "first routed databases", section 6) the scan
shift through all eight chains, the four-state reset simulation of the
final netlist and the floorplan check pass, and the clock report fails on
the register skew of ``clk_acq`` (262 ps at the slow corner against
150 ps).

5 Results
=========

The sign-off command's function checks on the RTL of commit 8de3c37, in
the first stepping's sign-off of the twenty-fifth run, give the results
below.

.. table:: Function results

   ============== =================================================================
   check          result
   ============== =================================================================
   bench          10 of 10 runs pass, 61 s in all beside the run's other jobs (37 to 51 s
                  in other runs, depending on machine load)
   mutants        29 of 30 caught over all modules, 17 of 20 in control logic; 28 of 30
                  where the draw keeps the ``acq_sync.sv`` mutant below
   coverage       98.8% of lines (1,364 of 1,380) and 97.3% of branches (606 of 623)
                  from all ten runs together, against 90%; no exclusion
   gatesim        passes on the synthesized and on the final netlist, from three random
                  starts and from all ones
   ============== =================================================================

The surviving mutants change nothing that the ports can show, so no test at
the ports catches them. The design check holds the bench to the ports, and
gatesim runs the same bench on netlists without the RTL's hierarchy, so
assertions on internal signals cannot answer them either. They are listed
below.

.. table:: Surviving mutants

   ============================= =====================================================================
   place                         change and why it stays hidden
   ============================= =====================================================================
   ``acq_fft.sv`` ``wb_req``     bank 0 loses its reset. The write enable is still reset, so the only
                                 change is one read strobe at the first edge of a reset, which no
                                 output uses
   ``acq_sync.sv`` ``stage1``    ``u_smp_reset_sync`` loses its reset. When ``rst_acq_n`` rises with
                                 the sample side out of reset, the sample-reset state falls one edge
                                 early, but the write-pointer synchronisers share that reset and
                                 show no beat before the second edge either
   ``acq_grid.sv`` ``abort``     no longer clears ``stage_last``. The stray flag reaches
                                 ``cell_last`` with ``cell_valid`` low, which ``acq_peak`` ignores,
                                 and the grid is already stopped
   ``acq_grid.sv`` stage 4       ``addend`` loads every cycle. Each cell that uses it was loaded at
                                 the edge before, so no output can change
   ``acq_sram_256x48.sv``        ``read_pending`` of ``u_wb0`` loses its reset. The read register
                                 is always reloaded by a read before its word is used
   ============================= =====================================================================
