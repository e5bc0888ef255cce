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

7 Views
=======

The hand-off views are written from the routed database of each stepping by
``make views``, into ``build/views/stepping1`` (``clk_acq`` at 7.405 ns,
from ``6_final.odb``) and ``build/views/stepping2`` (7.187 ns, from the
database of the ECO rounds, given by ``ECO_ODB`` and ``ECO_GDS``). The target
stops with a message before any view is written if the second stepping's
database or GDS is missing. ``make views-stepping1`` writes the first
stepping alone. The periods are the make variables ``STEPPING1_PERIOD`` and
``STEPPING2_PERIOD``.

7.1 Contents
------------

Each stepping's folder holds the views below.

.. table:: Views of one stepping

   ================================= ==============================================
   file                              content
   ================================= ==============================================
   ``acq_engine.gds``                routed GDS with cells and SRAMs, as streamed
                                     by the flow
   ``acq_engine.lef``                abstract: signal pins on Metal2 and Metal3,
                                     VDD and VSS as the TopMetal1 straps,
                                     obstructions on Metal1 to Metal5
   ``acq_engine.v``                  logical netlist, without fill, decap, tap
                                     and antenna cells
   ``acq_engine_lvs.v``              physical netlist for LVS, every cell with
                                     its supply pins
   ``spef/acq_engine_CORNER.spef``   parasitics at the slow, typical and fast
                                     corner
   ``lib/acq_engine_CORNER.lib``     timing model of the ``func`` mode at each
                                     corner
   ``sdc/acq_engine_MODE.sdc``       constraints of ``func`` and ``shift``
   ================================= ==============================================

7.2 Generation
--------------

The abstract is written by ``write_abstract_lef`` from the routed database.
The VSS pins end 0.41 um short of their straps, so each supply pin is
widened to its whole strap before the abstract is written. The writer also
covers the TopMetal1 straps and the span between them with obstructions,
although nothing but the straps is drawn on that layer. Obstructions are
therefore kept on Metal1 to Metal5 only, and the LEF check confirms that
every TopMetal1 shape in the GDS is a pin.

The writer gives the pins no antenna values, so a top's router and antenna
check would see no gate behind an input and no diffusion on an output. Each
signal pin therefore gets the sums over the cell pins on its net inside the
block, taken from the standard cells' LEF: ``ANTENNAGATEAREA`` (under
``ANTENNAMODEL OXIDE1``) from the gate inputs, and ``ANTENNADIFFAREA`` from
the drivers and antenna diodes. Every port of the block is buffered, so an
input carries the gate of one or two buffers (2.90 um2 on ``clk_acq``,
behind two ``sg13g2_buf_16``) and an output the diffusion of its driver.
The block's own wires from the pin to those cells are not given: the
abstract has no partial metal areas, so the top's check counts only its own
wires against the gate area.

Parasitics are extracted by OpenRCX with the platform's rules, which hold
one nominal model. Each corner is extracted and modelled in an OpenROAD
session of its own, with that corner's Liberty loaded, because with several
corners loaded the fast model takes the slow clock-to-output delays. The
corners are given in the table below. The capacitance factors are those of
the sign-off extraction, and resistance is kept at nominal.

.. table:: Corners of the views

   ======= ==================================== ====================== ===========
   corner  standard cells                       SRAMs                  capacitance
   ======= ==================================== ====================== ===========
   slow    ``sg13g2_stdcell_slow_1p08V_125C``   ``slow_1p08V_125C``    x 1.12
   typical ``sg13g2_stdcell_typ_1p20V_25C``     ``typ_1p20V_25C``      x 1.00
   fast    ``sg13g2_stdcell_fast_1p32V_m40C``   ``fast_1p32V_m55C``    x 0.88
   ======= ==================================== ====================== ===========

The timing model is written by ``write_timing_model`` in the same session,
after ``constraints/func.sdc`` has been read with ``::clock_tree_built`` set.
``set_driving_cell`` is left out of that reading, because the model writer
adds the delay of the clock port's driver to every arc. The writer sets the
SDC's derates, port delays and loads aside, so the models are nominal and
the chip applies its own derates to them. Input constraints are scalars at
zero input slew, and clock-to-output delays are tables over the output load.

The SDC of each mode is read in a typical-corner session with the typical
SPEF and written back by ``write_sdc``. Port delays then name the register
nearest the mean clock arrival as their reference pin, so the files stand
without the helper that the committed SDC sources. They keep the driving
cells and loads of section 3.

7.3 Checks
----------

``make views`` runs two checks on every stepping and fails if either fails
or cannot run.

The LEF check (``scripts/views_check_lef.py``) reads the abstract and the
GDS, with the layer numbers taken from the platform's GDS map. Every pin
rectangle must be covered by drawn or pin shapes on the same layer in the
GDS, with a label of the pin's name inside it. Every label in the top cell
must belong to a pin. Supply pins must be on TopMetal1 and signal pins on
Metal2 to Metal5, obstructions must lie on exactly Metal1 to Metal5, and the
size must equal the extent of the GDS. Every signal input must carry an
``ANTENNAGATEAREA`` and every signal output an ``ANTENNADIFFAREA`` above
zero; the values themselves are not compared with the netlist.

The model check (``scripts/views_port_timing.tcl`` and
``scripts/views_check_model.py``) times each corner twice in the ``func``
mode: the block flat, from the database and the view's SPEF, and one
instance of the model under a top with the same ports. Both read the SDC
without driving cells and derates, and every port delay is replaced by a
zero delay from the ideal clock edge. The slack of each port is then
compared with the limits below, where a positive difference means that
the model is optimistic.

.. table:: Model check limits

   ================ ============================ ============================
   port slack       model optimistic by at most  model pessimistic by at most
   ================ ============================ ============================
   input setup      10 ps                        10 ps
   input hold       10 ps                        10 ps
   output setup     10 ps                        150 ps
   ================ ============================ ============================

The model's clock-to-output is computed with a lumped output load, which
makes it longer than the block's, so outputs are allowed more pessimism.
Clock ports, ``scan_en`` and ``scan_mode`` (held by case analysis) and the
resets (bounded by ``set_max_delay``) are not compared.

Each check was seen to fail on a bad input kept under ``tests/cases``, as
the table below gives, with the command kept beside each case. The first
two were run on the build5 trial of section 7.4 (logs ``h_views/bad_lef.log``
and ``h_views/bad_model.log``). The bad model's outputs stay inside the wider
output limit, so it is the input constraints that reject it. The third was
run against the GDS of the eighth routed database, after the antenna values
were added. ``views_lef_pin_moved`` predates them, so the check now also
reports every signal pin of that case as lacking its antenna value.

.. table:: Bad inputs

   ============================ ============================== ===============================
   case                         fault                          result
   ============================ ============================== ===============================
   ``views_lef_pin_moved``      ``s_axis_tdata[0]`` moved 2 um 4 problems: neither pin covered
                                ``seq_cfg_valid`` on Metal4    nor labelled in the GDS
   ``views_model_driving_cell`` fast model written with        152 of 195 port slacks outside,
                                ``set_driving_cell``           every input, by 33 to 87 ps
   ``views_lef_no_antenna``     no antenna values on           2 problems: input without
                                ``seq_cfg_valid`` and          ``ANTENNAGATEAREA``, output
                                ``seq_res_valid``              without ``ANTENNADIFFAREA``
   ============================ ============================== ===============================

7.4 Views of the run of record
------------------------------

The views of both steppings were made by ``make views`` (commit 7ee4e9b, whose
view scripts equal those of 70a1acb) from the build of record, the thirteenth
run (run record "closure of the first stepping", section 8, and "timing ECO
rounds of the second stepping", section 5), in about 12 minutes on two
threads. On both steppings the abstract has 127 pins with 190 shapes and
antenna values on the 125 signal pins, and the LEF check and the model
checks at the three corners passed (195 port checks each). The same target
passed on the tenth run's build. Earlier views, of the eighth build and of a
trial on the fifth routed database, had no antenna values and are
superseded.

The table gives the worst ``func`` slacks of the view sessions, which time
the block without driving cells, in ns.

.. table:: Views of the run of record, func mode

   ======= ====================== ====================== ======================
   corner  stepping 1 setup (ns)  stepping 2 setup (ns)  hold, both (ns)
   ======= ====================== ====================== ======================
   slow    +0.224                 +0.133                 +0.160
   typical +1.134                 +1.056                 +0.111
   fast    +1.551                 +1.474                 +0.071
   ======= ====================== ====================== ======================

The model check notes that output hold is not judged: the model is up to
0.39 ns (slow, ``seq_cfg_ready``), 0.24 ns (typical, ``seq_cfg_ready``) and
0.15 ns (fast, ``seq_res_valid``) optimistic.

7.5 Limits
----------

The model has a single clock-to-output table, the latest path, so its
output hold is optimistic. In the trial it was so by up to 623 ps at the
slow corner and 255 ps at the fast corner, at ``seq_res_valid``, and on the
eighth build by up to 0.41 ns and on the run of record by up to 0.39 ns,
both at ``seq_cfg_ready``. Hold at the
block's outputs must therefore be timed in the chip with the netlist and
SPEF, or with at least that margin. The ``shift`` mode has no model, only its
SDC. Neither netlist has been run through LVS or equivalence against the
RTL here, the copied GDS gets no DRC of its own, and the SDC files have not
been read back in a fresh session. The LEF check reads rectangles only and
fails on a polygon.
