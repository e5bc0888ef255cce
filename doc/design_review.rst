================================
Acquisition Engine Design Review
================================

.. ============================================================================
.. design_review.rst
.. Faults found in the plan and what covers them
.. ============================================================================

1 Result
========

The plan was reviewed against the requirements by working concrete cases
through it. Each fault below was shown by a failing case and has been fixed
in the plan. The last column names the test, assertion or run that covers
the fix. Bench runs are named by their ``+test`` argument.

.. table:: Review findings

   ===== ======== ============================================= ============================================= ==========================================
   item  severity failing case                                  fix                                           covered by
   ===== ======== ============================================= ============================================= ==========================================
   DR-1  serious  A wrapper address register ahead of the       Latency counted in macro edges, exactly       RTL assertion in ``acq_fft`` (write eight
                  macro put the write nine cycles after the     eight; the macro input latches are the input  edges after the read), active in every
                  read address.                                 register.                                     bench run
   DR-2  serious  Span-2 passes in natural order read and       Butterfly order per span (functional          RTL assertion in ``acq_fft`` (no bank twice
                  wrote the same two banks in 168 of 512        specification section 3.6).                   in a cycle); schedule test in the model
                  cycles.                                                                                     tests
   DR-3  serious  A macro clock 0.3 ns early missed the 1.06 ns Macro clock about 0.9 ns early at the slow    hold at both corners in the sign-off run;
                  input hold of A_DIN on 1,848 pins.            corner, at least 0.35 ns at the fast corner.  macro clock offset script
   DR-4  serious  Two refused packets under result              One pending-error register, a lost-error      ``test=stalls``
                  back-pressure blocked the receive side.       count, transmit priority.
   DR-5  serious  A clk_acq reset in mid-packet made payload    Header marker, and the sequencer's link ends  ``test=acq_reset``, ``test=packet_errors``
                  words look like headers.                      reset with the engine.
   DR-6  serious  After an abort the next hypothesis started    ``s_axis_tuser`` marks beat 0; start and      ``test=abort``, ``test=smp_reset``
                  at an arbitrary sample.                       abort discard up to it.
   DR-7  serious  A configuration sent during a code load was   Idle, loading and running states; status at   ``test=load_order``
                  refused and START used the old one.           the end of each load.
   DR-8  serious  A code table transformed with random          CODE refused while the twiddle table is       ``test=load_order``
                  twiddles was marked valid.                    invalid; a twiddle load invalidates the code.
   DR-9  minor    Window start 1 read banks 1, 3, 2, 1.         33 groups aligned to four.                    ``test=windows`` (starts 1, 2, 3, 1990)
   DR-10 minor    The flop estimate left out the macros'        Revised unit table.                           cell and flop count of the first synthesis
                  registers.
   DR-11 minor    The macro columns were narrower than the      805 um columns with 10 um halos.              floorplan check script, placement density
                  macros.                                                                                     map
   DR-12 minor    Setup uncertainty rounded up (0.223 ns).      0.2222 ns and 0.4582 ns in the limits.        sign-off sdc check in both configurations
   DR-13 minor    The last inverse pass was said to share one   Text corrected (twiddles differ by +j).       model twiddle and floating-point checks
                  twiddle.
   R2-1  serious  Beats of an earlier snapshot left in the      A tuser beat during period 0 restarts the     ``test=snapshot``
                  FIFO shifted the hypothesis by 64 samples.    fill at point 0.
   R2-2  serious  The SAMPLE_RESET abort was lost behind a      Own registers for SAMPLE_RESET and for a      ``test=smp_reset``
                  full pending-error register.                  refused START.
   R2-3  serious  rst_acq_n cleared ``s_axis_tready``           tready falls synchronously to clk_smp;        ``test=acq_reset``, ``test=reset_length``
                  asynchronously to the snapshot memory.        rst_smp_n resets the memory's port too.
   R2-4  serious  An abort during a code load left a half       A table is invalid from the start of its      ``test=abort``
                  written code table marked valid.              load until its last word is stored.
   ===== ======== ============================================= ============================================= ==========================================

2 Review of the spare cells and CR-1
====================================

The spare cells of the base and the CR-1 change, which adds
``grid_saturated`` in RESULT word 9 bit 18 by metal alone (design plan,
sections 4.5 and 7.2), were reviewed in the same way with the findings below.

.. table:: Review findings, spare cells and CR-1

   ===== ======== ============================================= ============================================= ==========================================
   item  severity failing case                                  fix                                           covered by
   ===== ======== ============================================= ============================================= ==========================================
   MR-1  serious  The flag was never cleared. Its register is   The first update of each block                ``test=saturation`` on the patched RTL
                  on the grid unit's gated clock, which         (``update_index`` zero, as for                (``make cr1-tests``) and on the CR-1
                  ``active`` enables only from the edge that    ``value_first``) loads the flag with that     netlist (gatesim of ``make signoff-m1``),
                  samples the one-cycle ``start``, so a clear   update's clamp.                               mutants ``clear_on_start`` and
                  on ``start`` was lost and every block and                                                   ``never_cleared``
                  hypothesis after a clamping block reported
                  the flag until reset.
   MR-2  serious  A word-9 term at the D pin of bit 18,         The flag is ORed into bit 18 of               ``test=saturation_hold`` on the patched
                  selected by the word index, rewrote the grid  ``next_data``, on the data side of the load   RTL and netlist, mutant ``beside_enable``,
                  sum held in word 8 while ``seq_res_ready``    enable. The metal change script finds that    link port slack at 7.187 ns in
                  was low. Qualified by ``tx_load``, it         net before it changes a wire.                 ``make signoff-m1``
                  lengthened the ``seq_res_ready`` path, which
                  binds the port budget at 7.187 ns (+0.133 ns
                  in release 1.1) and cannot be resized by
                  metal alone.
   MR-3  serious  The stitching hook takes every scan flop and  Stitching and both checks leave ``spare_*``   ``make scan-shift`` through every chain of
                  stops on one clocked by neither port, so      flops out by name, with the reason. The metal the CR-1 layout, flag flop on its chain,
                  spares created later broke stitching and      change joins the flag flop into a chain by    and the floorplan check of ``make ci``
                  failed the floorplan and scan check of CI and cutting one hop.
                  the scan shift check. After CR-1 the flag
                  flop was a working flop outside every chain.
   MR-4  serious  Spares created after global placement and     Only spare gates and tie cells are            the base through the tree and sign-off
                  marked ``dont_touch`` stop clock tree         ``dont_touch``. Spare flops are free, with    (run record "base with spare cells"),
                  synthesis (ODB-0370), so the new base got no  their clock pins tied.                        ``make spare-report`` (spares by kind, no
                  database.                                                                                   ``dont_touch`` spare flop)
   MR-5  serious  The 560 cells in clusters of 12 gave about 47 Reach per zone (150 um in the ingress and     ``make spare-report`` (reach by zone) on
                  clusters at about 200 um pitch, while a reach block-phase-and-link zones, 250 um in the FFT the base, bad case
                  of 150 um over the three zones needs 77 to    datapath), a gate-only cluster in each        ``tests/cases/spare_out_of_reach``, the
                  121. Registers in the 80 um macro channels    channel, and a count derived per zone in the  routed CR-1 change at 7.187 ns
                  lay up to about 390 um from a cluster.        design plan, section 4.5 (first estimate
                                                                about 850 cells).
   MR-6  minor    Leaf clock nets filled to 8, the kit's fanout Leaves of at most 7 sinks, and a reset net    ``make spare-report`` (free clock and
                  limit and the tree's leaf cluster size, and   with a free load within reach of every full   reset loads)
                  reset nets buffered to 8 left the spare flop  cluster that has a register within reach.
                  no free load within reach.
   MR-7  minor    Synthesis can fold the clamp into other       Every net of the change is traced from        nets traced (FLW-9323) in the log of
                  logic, so a script that looks its net up by   registers that keep their RTL names, and the  ``make cr1-eco``
                  name finds nothing.                           script stops (FLW-9320) before any wire
                                                                changes if one is missing.
   MR-8  minor    Synthesised in the base flow, the patched RTL The patched RTL is synthesised in its own     equiv and rtl in ``make signoff-m1``
                  would replace the netlist that the first      flow variant (``cr1_synth``), and the base    against the patched RTL
                  stepping is signed off against.               keeps the first stepping's netlist.
   ===== ======== ============================================= ============================================= ==========================================

Note that the macro channels carry no reach bound. The spare report gives
their distance, which on release 1.2 was 292 um to the nearest cluster and
412 um to a full one (run record "base with spare cells", section 2).

3 Review of the clock power recovery
====================================

The clock tree rebuilt for power in release 1.3, which must hold the
workload power to 70 mW on every layout, was reviewed in the same way with
the findings below.

.. table:: Review findings, clock power recovery

   ===== ======== ============================================= ============================================= ==========================================
   item  severity failing case                                  fix                                           covered by
   ===== ======== ============================================= ============================================= ==========================================
   CP-1  serious  Outside the tree the base draws 48.8 mW at    A goal of 70 mW on every layout, and the      run record "clock power" (tree and
                  7.405 ns and 50.3 mW at 7.187 ns. With a tree estimate stated per stepping with about 2 mW  registers at the tree stage and at
                  of 14 to 18 mW the second stepping comes to   for the registers' clock pins.                sign-off, each layout),
                  64.7 to 68.8 mW against a goal of 68 mW, and                                                ``make clock-power`` on each layout's
                  the stated margin of 3 mW was the first                                                     sign-off power report, the power goal of
                  stepping's at mid-estimate. Slower clock                                                    each sign-off configuration
                  edges also raise the registers' clock-pin
                  power.
   CP-2  serious  The leaf size was 8 in one place and 7 in     At most 7 sinks on every ``clk_acq`` leaf     ``make spare-report`` on every layout in
                  another. Leaves filled to the fanout limit of net.                                          ``make signoff``, bad case
                  8 make the CR-1 spare flop a ninth load, and                                                ``tests/cases/spare_leaf_over_7``
                  the CR-1 layout then fails the fanout check,                                                (``make spare-report-test``)
                  which metal alone cannot mend.
   CP-3  serious  A drive-2 leaf sized for 7 close registers    Leaf buffers of drive 4. The clock report     ``make clock-report`` with the sign-off
                  gains the spare flop's pin and up to 150 um   gives each leaf's arrival shift for one more  parasitics on the base and after the ECO
                  of wire, and its registers' clock arrives     pin and 150 um of wire, and the base keeps    round, bad case
                  later. With the tree frozen and no resizing,  that slack on leaves next to full clusters.   ``tests/cases/clock_shift_short_period``
                  their hold at the fast corner or setup at                                                   (``make clock-report-test``), the CR-1
                  7.187 ns can fail.                                                                          sign-off
   CP-4  minor    A tree with 0.27 ns of skew met the power     150 ps stays the target. The 0.280 and        skew check of ``make clock-report`` in
                  recovery plan, while the clock tree section   0.267 ns of release 1.2 are a bound that the  ``make signoff``, pending row
                  of the design plan (section 6) asks for       new tree must not exceed, and a miss stays    ``register_skew``
                  150 ps.                                       listed with its figure.
   ===== ======== ============================================= ============================================= ==========================================

4 Checked without a fault
=========================

In the first plan, the cycle budgets (11,557 cycles a period and 4,161 a
block at two butterflies), the link budget of 2.59 ns inside the block, the
crossing bound of 7.0 ns, the column heights, the pin counts per edge, the
fill bank map, the twiddle octant, the block floating-point headroom and a
first estimate of static IR drop were recomputed without a fault.

In the clock power recovery, the reduction percentages, the link budgets of
2.59 and 2.52 ns and the shares of the power table were recomputed without
a fault.
