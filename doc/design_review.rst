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
   DR-5  serious  A clk_acq reset in mid-packet made payload    Header marker, and the sequencer's link ends  ``test=reset_acq``, ``test=packet_errors``
                  words look like headers.                      reset with the engine.
   DR-6  serious  After an abort the next hypothesis started    ``s_axis_tuser`` marks beat 0; start and      ``test=abort``, ``test=reset_smp``
                  at an arbitrary sample.                       abort discard up to it.
   DR-7  serious  A configuration sent during a code load was   Idle, loading and running states; status at   ``test=load_order``
                  refused and START used the old one.           the end of each load.
   DR-8  serious  A code table transformed with random          CODE refused while the twiddle table is       ``test=load_order``
                  twiddles was marked valid.                    invalid; a twiddle load invalidates the code.
   DR-9  minor    Window start 1 read banks 1, 3, 2, 1.         33 groups aligned to four.                    ``test=window`` (starts 1, 2, 3, 1990)
   DR-10 minor    The flop estimate left out the macros'        Revised unit table.                           cell and flop count of the first synthesis
                  registers.
   DR-11 minor    The macro columns were narrower than the      805 um columns with 10 um halos.              floorplan check script, placement density
                  macros.                                                                                     map
   DR-12 minor    Setup uncertainty rounded up (0.223 ns).      0.2222 ns and 0.4582 ns in the limits.        sign-off sdc check in both configurations
   DR-13 minor    The last inverse pass was said to share one   Text corrected (twiddles differ by +j).       model twiddle and floating-point checks
                  twiddle.
   R2-1  serious  Beats of an earlier snapshot left in the      A tuser beat during period 0 restarts the     ``test=snapshot_restart``
                  FIFO shifted the hypothesis by 64 samples.    fill at point 0.
   R2-2  serious  The SAMPLE_RESET abort was lost behind a      Own registers for SAMPLE_RESET and for a      ``test=reset_smp``
                  full pending-error register.                  refused START.
   R2-3  serious  rst_acq_n cleared ``s_axis_tready``           tready falls synchronously to clk_smp;        ``test=reset_acq``, ``test=reset_min``
                  asynchronously to the snapshot memory.        rst_smp_n resets the memory's port too.
   R2-4  serious  An abort during a code load left a half       A table is invalid from the start of its      ``test=abort``
                  written code table marked valid.              load until its last word is stored.
   ===== ======== ============================================= ============================================= ==========================================

2 Checked without a fault
=========================

The cycle budgets (11,557 cycles a period and 4,161 a block at two
butterflies), the link budget of 2.59 ns inside the block, the crossing
bound of 7.0 ns, the column heights, the pin counts per edge, the fill bank
map, the twiddle octant, the block floating-point headroom and a first
estimate of static IR drop were recomputed without a fault.
