=================================================
Run record: SRAM pin ties and pin buffers
=================================================

.. ============================================================================
.. macro_pins.rst
.. SRAM pin slew and load after placement
.. ============================================================================

1 Cause
=======

Sign-off of the routed database of the fifth run (commit f3a68d4) failed the
electrical check on SRAM pins at the slow corner. The lines from its report
are:

.. code-block:: text

   slew/func/slow_1p08V_125C         9 pins over; worst u_fft.u_wb1.u_macro/A_BM[23] 1.422 ns (at most 0.5952)
   capacitance/func/slow_1p08V_125C  23 pins over; worst u_corner_turn.u_cm2.u_macro/A_DOUT[47] 83.91 fF (at most 64)

None of the nine slew pins is a constant. Two are A_BM[22] and A_BM[23] of
``u_fft.u_wb1``, on one net from a ``sg13g2_buf_2`` placed about 190 um
east of them beside an inverter that it also drives. The other seven are A_DIN pins on nets that a single
buffer takes to two to four macros of a column. Tie cells have no timing
arc, so the 2,578 tie nets on SRAM pins are never judged for slew.

Every one of these nets looked legal at placement. The placement estimate of
the fifth run (``orfs/results/.../3_place.odb`` of its build) was compared
with the sign-off SPEF of the same nets, as listed below.

.. table:: Estimated and routed load of the failing SRAM pin nets

   ============================ ============= ============= ================
   pins                         estimate (fF) routed (fF)   routed slew (ns)
   ============================ ============= ============= ================
   wb1 A_BM[22], A_BM[23]       82            319           1.422
   cm0 to cm3 A_DIN[12]         113           297           0.68
   ng2 A_DIN[34], A_DIN[42]     77, 78        157, 143      0.67, 0.61
   wb3 A_DIN[39]                101           73            0.63
   A_DOUT, 864 pins             up to 54      up to 84      --
   ============================ ============= ============= ================

On A_DOUT the routed load was 1.15 times the estimate at the median and up to
2.2 times. Every A_DOUT pin over 64 fF had an estimate of 36 fF or more,
while the repair after the tree aims at 51 fF (CAP_MARGIN of 20%). The
A_DOUT nets over the limit that were inspected have one load each, placed
120 to 130 um east of the pin beyond the macro's edge. The repair at global route and the hold repair then
left A_DIN[39] of ``u_fft.u_wb3`` on a ``sg13g2_dlygate4sd3_1``.

2 Fix
=====

The placement hook ``supply_connect.tcl`` now sources ``macro_pins.tcl``
after detailed placement. It makes three changes before a second legalization.

* The one-tie-a-pin nets on the SRAMs are replaced by ties of each macro's
  own, one for each group of at most eight adjacent pins of one polarity
  (Liberty's fanout limit of 8), placed in the channel under the group. Their
  nets are dont_touch. A_DLY stays on a tie-high cell.
* Every A_DOUT net with an estimate above 35 fF gets a ``sg13g2_buf_2`` in
  the channel at the pin. Where the only load is already a buffer, that
  buffer is moved to the pin instead. The net from the pin is dont_touch, so
  that repair_timing cannot remove the stage.
* Every SRAM input net with an estimate above 60 fF gets a ``sg13g2_buf_2``
  at each macro, which drives only that macro's pins.

The input nets were dont_touch in a first run. The hold repair at global
route then stopped on ``u_fft.u_wb1.u_macro/A_DIN[44]`` at -0.432 ns
(RSZ-0064), since hold buffers for SRAM inputs go on exactly those nets. The
flag was removed, and the second run repaired hold to +0.051 ns.

3 Figures
=========

Both columns start from the same ``3_4_place_resized.odb`` of the fifth
run. The "before" column is the fifth run's own ``3_place.odb``, and the
"after" column is the same step run again with the new hook, in a copy of
the fifth run's build. Figures are from placement parasitics at the slow
corner with ideal clocks. The tool's own line from the placement log is:

.. code-block:: text

   [INFO FLW-9090] SRAM ties: 7609 tie cells before, 5423 after
   [INFO FLW-9091] SRAM pin buffers: 174 added and 52 moved on A_DOUT, 487 added on inputs

The results are compared below.

.. table:: Placement, before and after

   ======================================= ============= =============
   figure                                  before        after
   ======================================= ============= =============
   standard cells                          52,851        51,326
   tie cells on SRAM pins                  2,578         392
   tie net length to SRAM pins (HPWL)      49.3 mm       20.6 mm
   pin buffers added (moved)               --            661 (52)
   A_DOUT load, worst                      53.8 fF       34.9 fF
   A_DOUT pins above 35 fF                 226           0
   SRAM input nets above 60 fF (pins)      491           0
   SRAM input slew, worst                  0.587 ns      0.499 ns
   SRAM read path setup WNS                +0.13 ns      +0.17 ns
   setup WNS, all paths                    -0.68 ns      -0.77 ns
   setup TNS, all paths                    -3.31 ns      -3.75 ns
   total HPWL after the hook               2.382 m       2.399 m
   ======================================= ============= =============

The worst read path (``u_fft.u_wb0.rdata[21]``) gained 0.04 ns, because the
moved repair buffer unloads the SRAM output. The worst path of the design is
the twiddle multiplier (``ii_high[15]``) in both, and moved by 0.09 ns with
the second legalization.

After the tree (``4_1_cts.odb`` of the first run, propagated clocks), all
392 ties and 661 buffers were still in place at ``sg13g2_buf_2``, and the
worst read path had +1.03 ns against +1.05 ns in the fifth run. The repair
after the tree ended at a setup WNS of +0.07 ns, against 0.00 in the fifth
run.

4 Not checked
=============

The database was not routed, and sign-off was not run on it, so the routed
slew and load of the SRAM pins are not measured yet. The figures of
section 1 predict them.

The clock tree scripts changed while these runs were made. The second run
reached global route with a setup WNS of -0.264 ns (279 endpoints, worst
``u_fft.u_wb3.rdata[18]``), while a run from the fifth run's own placement
with the clock scripts of twenty minutes later reached +0.103 ns. The two differ
in more than the SRAM pins, and the read paths must be compared again on one
version of the clock tree flow before this change is taken to routing.
