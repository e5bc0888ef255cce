=============================================
Run record: register pairing of the RTL check
=============================================

.. ============================================================================
.. rtl_check.rst
.. Register pairing of the netlist against the RTL
.. ============================================================================

1 Finding
=========

The sign-off's RTL comparison pairs each flop of the final netlist with a
register of the RTL and compares their next states. On the routed database
of the fifth run (commit f3a68d4) it failed as below, while the comparison
of the final with the synthesized netlist passed and the bench passed on
both netlists::

   fail registers: 884 of 5720 registers' next states differ from the RTL:
        u_control.fill_start, u_control.grid_start, u_peak.active, ...
   note: 357 registers of the RTL have no partner: u_doppler.u_stage1.line_q[11][0], ...
   note: 340 registers of the final netlist have no partner: u_corner_turn.exponent[0][10], ...

2 Cause
=======

The slang frontend elaborates every unpacked array as a Yosys memory and
turns case tables into ROMs. The ORFS synthesis script then optimized them as
memories before it mapped them to flops, and it recoded the phase sequencer.
None of this changed the function, which is why the netlist comparison and
the bench passed, but it took the flops away from their RTL names and
encoding. The effects found in the fifth run's synthesized netlist
(``orfs/results/.../1_2_yosys.v`` of its build) are listed below.

.. table:: What synthesis did to the unpaired registers of the fifth run

   ================================================= ====================================================
   RTL registers                                     netlist of the fifth run
   ================================================= ====================================================
   ``u_corner_turn.exponent``, 32 words of 6 bits    2 words of 96 bits (``exponent[0][0]`` to ``[1][95]``)
   ``u_doppler.u_stage1.line_i``, ``line_q``         16 words of 9 bits widened to 8 words of 18
   ``u_doppler.u_stage2.line_i``, ``line_q``         8 words of 10 bits widened to 2 words of 40
   ``u_fft.cycle_pipe``                              8 words of 10 bits widened to 2 words of 40
   ``u_doppler.stage1_twiddle``, ``stage2_twiddle``  absorbed by the twiddle ROMs, whose decoded outputs
                                                     were registered instead (``u_rotate1.cosine``)
   ``u_control.state``, 4-bit binary                 recoded one-hot in 11 flops
   ================================================= ====================================================

The rotator partial products (``ic_high``, ``ic_low`` and the like) were not
moved themselves. Their next states are taken over the twiddle index, which
had no partner after the ROM absorbed it, so they could not be compared. The
one-hot sequencer made 11 registers differ in random cycles (``state``,
``fill_start``, ``grid_start``, ``block_index`` and the pulse chain of
``u_peak`` behind ``peak_clear``). Kept in the RTL encoding, the same
registers are proved equal (section 4), so these differences came from
start states that the other encoding cannot represent, such as RTL states
14 and 15 or netlist words with two hot bits. Reset never reaches them.

3 Fix
=====

Two synthesis settings keep every flop at its RTL name and encoding:

- ``SYNTH_CANONICALIZE_TCL`` runs ``memory_collect`` and ``memory_map``
  right after elaboration, so each array word becomes flops named after it
  (``exponent[5][2]``) before any memory pass can widen it or absorb a
  register.
- ``SYNTH_ARGS = -nofsm`` leaves the sequencer in its 4-bit RTL encoding.

No register is moved by synthesis after this change, so the sign-off
configuration needs no ``[[retimed]]`` entry. The ORFS script already names
each flop after its output net before the flops are mapped, so no rename
step was added.

4 Results
=========

Synthesis was run on a copy of the fifth run's build with the two settings
and taken to the floorplan, where the scan flops are swapped in. The check
was run on that database with 2 cores, while the time of the fifth run
comes from its whole sign-off run. The intermediate run had the memory
mapping alone. Cell counts after scan insertion come from ``flow/size.tcl``
with its output directed to the run folder.

.. table:: RTL check and size, before and after

   ==================================== =============== ================ ====================
   figure                               fifth run       memory map only  memory map and
                                        (routed)        (floorplan)      -nofsm (floorplan)
   ==================================== =============== ================ ====================
   RTL registers without partner        357             57               4
   netlist registers without partner    340             0                0
   registers compared                   5,720           6,032            6,089
   next states that differ              884             146              8
   next states left to random runs      7               20               25
   RTL check time                       820 s           182 s            112 s
   netlist against synthesized          pass, 104 s     not run          pass, 11 s
   synthesized cells                    48,509          47,659           47,627
   cells after scan insertion           46,315          not run          45,560
   flops                                6,056           6,016            6,010
   cell area after scan insertion       737,091 um2     not run          727,495 um2
   ==================================== =============== ================ ====================

The check figures of the fifth run come from its sign-off report
(``signoff/acq_engine/report.json`` of its build), the others from the RTL
check logs of the two runs on the copy, and the cell counts from the size
logs before and after the change. The netlist after scan insertion is 755
cells and 1.3% of cell area smaller, so the fixed outline still holds.

With the memory mapping alone, 57 RTL registers were still unpaired, most of
them partial-product sign bits that synthesis merges with the bit below, and
146 next states differed. With the sequencer in its RTL encoding as well,
the check paired all but four of them.

The placed database of the same netlist gave the same eight differences
in 123 s, and the size, structure, crossing and netlist checks passed on
it. The bench passed on the synthesized netlist and
on that of the floorplan, 20 of 20 runs from four start states each.

5 Remaining differences
=======================

Eight next states still differ, ``u_fft.wb_wdata[0..3][0]`` and ``[24]``,
which load bit 0 of the fill lanes. That bit (``fill_data[0]``, ``[24]``,
``[48]``, ``[72]``) is held by ``u_ingress.lane_i``, which has no reset.
Every write sets it, because a chip writes +1 or -1 (5'h01, 5'h1f) and the
carrier wipe-off only produces odd values. Synthesis therefore replaced the
four flops by the constant 1, and the write-buffer bits became sync-set
flops. The FFT takes fill data only in the cycle after a lane write
(``fill_we``), so the RTL and the netlist can differ only before the first
lane write after power-up. The random start states of the check include
such states, but no run from reset reaches them.

A Yosys proof on ``acq_ingress`` shows that from any state, one clock
later, ``fill_we`` implies bit 0 of all four lanes::

   sat -seq 2 -set-at 2 fill_we 1 -prove-skip 1 -prove fill_data[0] 1 ...
   SAT proof finished - no model found: SUCCESS!

Without the ``fill_we`` condition the same proof finds a counterexample,
so it is not vacuous. These eight are start-state artefacts of a register
without reset, not a fault of the netlist, and the check stays open on them
until the sign-off accepts that reading.

6 Not checked
=============

Clock tree and routing were not run on the new netlist. At placement the
setup WNS at the slow corner was -0.535 ns against -0.679 ns for the fifth
run, but the TNS was -38.0 ns against -3.3 ns, with 149 failing endpoints
against 11 (``3_9_check_func.log`` of each build). Most are ``u_fft.wb_wdata`` bits
behind the ``bit_d`` write decode, where a small NAND drives 0.13 pF with a
1.2 ns slew. The placement also ran with the flow files of other open
changes, so the comparison is not controlled, and the timing repair after
the clock tree has to be watched. The routed database keeps the old netlist
until the whole flow reruns from synthesis.
