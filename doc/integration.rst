=====================================
Acquisition Engine Integration Notes
=====================================

.. ============================================================================
.. integration.rst
.. What the chip must provide around the block
.. ============================================================================

1 Block
=======

``acq_engine`` is a hard block with one power domain (VDD 1.2 V, VSS). Its
signals use Metal1 to Metal5, its grid Metal5 and TopMetal1, and it leaves
TopMetal2 to the chip. The hand-off views are the GDS, the LEF abstract, the
Liberty timing views at the slow, typical and fast corners, the netlist,
the SPEF and the SDC of each mode.

2 Pins
======

The pins are grouped by edge as the table below gives.

.. table:: Pin sides

   ======= =========================================================================
   edge    pins
   ======= =========================================================================
   west    ``s_axis_tdata``, ``s_axis_tuser``, ``s_axis_tvalid``, ``s_axis_tready``,
           ``clk_smp``, ``rst_smp_n``
   east    ``seq_cfg_data``, ``seq_cfg_valid``, ``seq_cfg_ready``,
           ``seq_res_data``, ``seq_res_valid``, ``seq_res_ready``, ``rst_acq_n``
   north   ``clk_acq``, at the centre of the edge
   south   ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
   ======= =========================================================================

3 Timing budgets
================

The block is signed off with the budgets below, counted from the mean clock
arrival at its port registers. The chip must meet the outside share.

.. table:: Port budgets

   ================= ============== ================================
   interface         clock          share of the period outside
   ================= ============== ================================
   snapshot stream   ``clk_smp``    45% on inputs and outputs
   sequencer link    ``clk_acq``    65% on inputs and outputs
   every port, shift tester clock   40%
   other ports       as listed      50%
   ================= ============== ================================

Inputs are taken as driven by ``sg13g2_buf_4`` and outputs as loaded by
20 fF.

4 Resets
========

Both resets are active low and asserted asynchronously, and each must be held
for at least 8 ``clk_smp`` cycles. The interface specification, section 5,
gives what a reset of one domain alone does. The chip must also:

- reset the sequencer's ends of both links with ``rst_acq_n``, because the
  links carry no framing other than the packet headers;
- reset the snapshot memory's stream port with ``rst_smp_n``;
- let the snapshot memory set ``s_axis_tuser`` on beat 0 of each snapshot
  and replay the snapshot from its start after its end.

5 Test
======

Scan is full, with eight chains: chain 0 on the ``clk_smp`` domain and chains
1 to 7 on ``clk_acq``. In shift each clock pin carries a 25 MHz tester
clock of its own (40 ns), with ``scan_en`` and ``scan_mode`` high. The two
need no phase relation, since no chain crosses a domain, and the block is
signed off with them unrelated. Each port is timed against the clock of its
domain with 40% of the period outside the block, and ``scan_en`` and
``scan_mode`` against both. ``scan_mode`` bypasses the reset synchronizers
so that the tester drives the resets directly, in step with the clock of
their domain. In function both test pins must be tied low.

6 Power
=======

The block's VDD and VSS pins are its TopMetal1 vertical straps. The static
drop analysis assumes chip TopMetal2 rails at a 100 um pitch for each net,
joined to every TopMetal1 strap that they cross. The block's own share of the
drop budget is 2% of the supply on each rail, which the chip must add to
its own drop. The expected power is about 100 mW at the typical corner.
