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
late and early Liberty timing models at the slow, typical and fast corners,
the netlist, the SPEF and the SDC of each mode.

Release 1.5 hands off three layouts of one base, which carries 83 clusters of
spare cells for later metal changes (design description, section 4.5). Its
register clock tree is built by the project's own scripts for power and
trimmed at its taps on the routed base (design description, section 6.1).
The first stepping (7.405 ns) and the second stepping (7.187 ns) have the
function of the interface description. The CR-1 layout adds the grid
saturation flag in RESULT word 9 bit 18 (interface description of the
patched copy) and differs from the second stepping in metal and vias
alone, so a chip that places the second stepping takes the CR-1 layout
with its masks above the base layers. Its views are those of ``patched``
under ``views/``. Release 1.5 has the RTL, placement and routing of release
1.4 except for the closure round of the first stepping (34 clock taps and
3 logic cells, and their wires) and the second stepping's ECO round made
again on it, so its masks differ from release 1.4's at those cells and
wires, in the base layers too.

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
its own drop. The workload power at the typical corner, from sign-off's
power report of release 1.5, is 59.7 mW on the first stepping, 61.5 mW on
the second stepping and 61.5 mW on the CR-1 layout.

7 Views
=======

The hand-off views are written by ``make views`` from three routed
databases, each into a folder of its own under ``build/views``. The
databases are given in the table below, with their paths under the flow's
``results/ihp-sg13g2/acq_engine`` folder.

.. table:: Databases of the views

   ============= =========== ========================================= ======================
   folder        ``clk_acq`` database                                  make variables
   ============= =========== ========================================= ======================
   ``stepping1`` 7.405 ns    ``close/6_final.odb``, the first stepping ``STEPPING1_ODB``,
                                                                       ``STEPPING1_GDS``,
                                                                       ``STEPPING1_PERIOD``
   ``stepping2`` 7.187 ns    ``eco/6_final.odb``, written by the ECO   ``ECO_ODB``,
                             rounds of the second stepping             ``ECO_GDS``,
                                                                       ``STEPPING2_PERIOD``
   ``patched``   7.187 ns    ``cr1/6_final.odb``, the metal change     ``PATCHED_ODB``,
                             CR-1 on the second stepping               ``PATCHED_GDS``,
                                                                       ``PATCHED_PERIOD``
   ============= =========== ========================================= ======================

The GDS of the second and third database is taken from beside it unless
given. The target checks all three databases and their GDS first and stops
with a message naming the missing file before any view is written.
``make views-stepping1``, ``make views-stepping2`` and ``make
views-patched`` write one folder alone.

7.1 Contents
------------

Each folder holds the views below.

.. table:: Views of one stepping

   ======================================= ==============================================
   file                                    content
   ======================================= ==============================================
   ``acq_engine.gds``                      routed GDS with cells and SRAMs, as streamed
                                           by the flow
   ``acq_engine.lef``                      abstract: signal pins on Metal2 and Metal3,
                                           VDD and VSS as the TopMetal1 straps,
                                           obstructions on Metal1 to Metal5
   ``acq_engine.v``                        logical netlist with the antenna diodes,
                                           without fill, decap and tap cells
   ``acq_engine_lvs.v``                    physical netlist for LVS, every cell with
                                           its supply pins
   ``spef/acq_engine_CORNER.spef``         parasitics at the slow, typical and fast
                                           corner
   ``lib/acq_engine_CORNER.lib``           late timing model of the ``func`` mode at
                                           each corner
   ``lib/acq_engine_CORNER_min.lib``       early timing model of the ``func`` mode at
                                           each corner
   ``sdc/acq_engine_MODE_CORNER.sdc``      constraints of ``func`` and ``shift`` at
                                           each corner
   ======================================= ==============================================

A top reads both models of a corner, the late one with ``read_liberty -max``
and the early one with ``read_liberty -min``. They hold the same cell
``acq_engine`` with the same pins and arcs and differ only in the
clock-to-output tables, which in the early model have a load axis of their
own. A top that reads the late model alone times output hold against the
latest path, which was optimistic by up to 0.36 ns on the views of the
fifteenth run (section 7.3).

A top times each corner with that corner's SDC file, because the port
delays of the files count from different registers (section 7.2).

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
The block's own wires from the pin to those cells are not given. The
abstract has no partial metal areas, so the top's check counts only its own
wires against the gate area.

The logical netlist keeps the antenna diodes, because the SPEF names their
pins. A top that reads the SPEF with a netlist without them loses their
capacitance. With the netlist written before, the SDC check of section 7.3
differed from the block by up to 84 ps (``scan_in[6]`` setup).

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

The late model is written by ``write_timing_model`` in the same session,
after ``constraints/func.sdc`` has been read with ``::clock_tree_built`` set.
``set_driving_cell`` is left out of that reading, because the model writer
adds the delay of the clock port's driver to every arc. The writer sets the
SDC's derates, port delays and loads aside, so the models are nominal and
the chip applies its own derates to them. Input constraints are scalars at
zero input slew, and clock-to-output delays are tables over the output load
at seven points. The input hold constraints come from the earliest data
paths, but each output has a single clock-to-output table, that of the
latest path, and the writer has no option for early arcs (it takes only
``-scene``, ``-library_name`` and ``-cell_name``).

The early model is therefore written in the same session as a copy of the
late model in which the clock-to-output tables, delay and transition for
rise and fall, hold the block's earliest arrival at the port. The block is
timed with the derates set aside and each output's load set to a point of
the axis less the model pin's capacitance, because OpenSTA adds that
capacitance to the top's load at the model's output. The earliest arrival is
flat up to the capacitance of the port's own net and rises beyond it, and on
some ``scan_out`` ports it first steps down by about 50 ps. A chord between
two of the late model's seven loads then lies above the curve, which is
optimistic for hold. Each segment of the late axis is therefore cut into 16,
and every interval whose slope agrees with neither neighbour (a chord error
above 0.02 ps) is halved four times more, which gives each early table 101 or
102 loads. Inside such an interval the curve can follow the line of either
neighbour, so each end of it is lowered to the line of the far neighbour,
and every value is set 0.05 ps low for rounding. Each distinct axis has a
table template of its own. The input constraints and the clock tree arcs
are those of the late model.

The SDC of each mode is written at each corner, in a session of its own with
that corner's Liberty and SPEF alone, and read back by ``write_sdc`` with
six digits. The project's SDC counts the port delays from the register
nearest the mean clock arrival, which differs between corners (on the first
stepping's ``clk_acq`` ports ``u_corner_turn.exponent[2][2]`` at slow,
``u_doppler.u_stage1.line_i[5][8]`` at typical and
``u_link.result_value[125]`` at fast). The files name that register as the
reference pin, so they stand without the Tcl procedure that the committed SDC
sources. They keep the driving cells and loads of section 3.

7.3 Checks
----------

``make views`` runs three checks on every stepping and fails if any fails
or cannot run. A missing file, an unreadable result or a session that stops
counts as a failure.

The LEF check (``scripts/views_check_lef.py``) reads the abstract and the
GDS, with the layer numbers taken from the platform's GDS map. Every pin
rectangle must be covered by drawn or pin shapes on the same layer in the
GDS, with a label of the pin's name inside it. Every label in the top cell
must belong to a pin. Supply pins must be on TopMetal1 and signal pins on
Metal2 to Metal5, obstructions must lie on exactly Metal1 to Metal5, and the
size must equal the extent of the GDS. Every signal input must carry an
``ANTENNAGATEAREA`` and every signal output an ``ANTENNADIFFAREA`` above
zero. The values themselves are not compared with the netlist.

The model check (``scripts/views_port_timing.tcl`` and
``scripts/views_check_model.py``) times each corner twice in the ``func``
mode: the block flat, from the database and the view's SPEF, and one
instance of the models under a top with the same ports, the late model read
with ``-max`` and the early one with ``-min``. Both read the SDC without
driving cells and derates, and every port delay is replaced by a zero delay
from the ideal clock edge. The setup and hold slack of every input and
output is compared at the SDC's 20 fF. The outputs are then timed again
over a load sweep, at external loads that put the model's total at each
load of the late model's axis and at the fifths of every segment between
them. The early model's own points are sixteenths of those segments and
their halves, so the fifths fall between them. The differences must stay
within the limits below, where a positive difference means that the models
are optimistic.

.. table:: Model check limits

   ========================== ============================ ============================
   port slack                 model optimistic by at most  model pessimistic by at most
   ========================== ============================ ============================
   input setup                10 ps                        10 ps
   input hold                 10 ps                        10 ps
   output setup at 20 fF      10 ps                        150 ps
   output setup, load sweep   10 ps                        not limited
   output hold, 20 fF, sweep  0.01 ps                      20 ps
   ========================== ============================ ============================

The late model's clock-to-output is computed with a lumped output load,
which makes it longer than the block's, more so as the load grows, so
output setup is allowed more pessimism. The early model must never be
optimistic, and 0.01 ps covers the rounding of the slacks. Clock ports,
``scan_en`` and ``scan_mode`` (held by case analysis) and the resets
(bounded by ``set_max_delay``) are not compared.

The SDC check (``scripts/views_sdc_timing.tcl`` and
``scripts/views_check_sdc.py``) reads each mode's SDC view back at the
corner at which it was written. A fresh OpenSTA session reads the Liberty
files of that corner, the logical netlist, that corner's SPEF and the view
SDC, one command at a time. A command that fails or prints a warning fails
the check, because OpenSTA only warns on an object that it cannot find and
drops the constraint. An OpenROAD session on the routed database with the
same Liberty and SPEF sources ``constraints/func.sdc`` or
``constraints/shift.sdc`` as the views were written. The setup and hold
slack of every port other than the clocks must agree within 0.1 ps between
the two, and a port that is missing or constrained in one session only
fails the check.

Each check was seen to fail on a bad input, as the table below gives, with
the command kept beside each case under ``tests/cases``. The two LEF cases
were run on the trial views of the fifth routed database and the GDS of the
eighth. ``views_lef_pin_moved`` predates the antenna values, so the check
now also reports every signal pin of that case as lacking its antenna
value. The other cases were run on the views of the fifteenth run's
databases, made with the scripts of this change, on the first stepping.
The single-table model is that stepping's own late model of each corner,
read alone (``make view-check-model VIEW_STEPPING=stepping1 CHECK_MIN_LIB=``).

.. table:: Bad inputs

   ============================== ============================== ===============================
   case                           fault                          result
   ============================== ============================== ===============================
   ``views_lef_pin_moved``        ``s_axis_tdata[0]`` moved 2 um 4 problems: neither pin covered
                                  ``seq_cfg_valid`` on Metal4    nor labelled in the GDS
   ``views_lef_no_antenna``       no antenna values on           2 problems: input without
                                  ``seq_cfg_valid`` and          ``ANTENNAGATEAREA``, output
                                  ``seq_res_valid``              without ``ANTENNADIFFAREA``
   ``views_model_driving_cell``   fast model written with        1,563 of 2,902 port checks
                                  ``set_driving_cell``, read     outside, inputs by up to 573 ps
                                  alone
   single-table model             late model read alone at       1,261 of 2,702 port checks
                                  every corner                   outside at slow, 1,262 of 2,716
                                                                 at typical, 1,274 of 2,742 at
                                                                 fast, every one an output hold
                                                                 (up to 363.4 ps)
   ``views_model_early_chord``    slow early model of the        185 of 2,702 port checks
                                  fifteenth run, exact at the    outside, 183 of them output
                                  seven late-axis loads only     hold optimistic by up to 77.3 ps
                                                                 (``scan_out[1]``, 257 fF)
   ``views_sdc_input_delay``      ``func`` view at slow,         1 of 246 port slacks differs,
                                  ``-max`` input delay of        ``seq_cfg_valid`` setup by
                                  ``seq_cfg_valid`` raised by    -100.0 ps
                                  100 ps
   ``views_sdc_no_clock``         ``func`` view at slow without  80 commands not taken, from
                                  the ``create_clock`` of        line 15 on, and no slack
                                  ``clk_smp``                    compared
   ``views_sdc_typical_at_slow``  typical-corner ``func`` view   240 of 246 port slacks differ,
                                  read at the slow corner        by -4.4 to +4.3 ps
   ============================== ============================== ===============================

The fifteenth run's early models of the typical and fast corner also fail
the check, with output hold optimistic by up to 54.4 ps and 32.2 ps.

7.4 Views of release 1.5
------------------------

The views of release 1.5 come from the databases of the twenty-fifth run
(first stepping after the closure round, second stepping and CR-1 made in
the same build), written and checked by ``make views-stepping1``, ``make
views-stepping2`` and ``make views-patched`` (``NUM_CORES`` 4, 3 and
3) beside the run's sign-off runs. On every layout the abstract
has 127 pins with 190 shapes and antenna values on the 125 signal pins, and
the LEF check, the model checks at the three corners and the SDC checks of
both modes at the three corners passed. The SDC check found each view SDC
to give the project's slack at every port to 0.1 ps. In ``func`` 240 port
slacks were compared and 6 are unconstrained in both sessions, in
``shift`` 242 and 4. The output hold of the late model read alone was not
measured on these views (section 7.3 gives it for the fifteenth run's).

The table gives the worst ``func`` slacks of the view sessions, which time
the block without driving cells, in ns.

.. table:: Views of release 1.5, func mode

   ======= ============== ============== ============== ==============
   corner  stepping 1     stepping 2     CR-1 setup     hold, all
           setup          setup                         three
   ======= ============== ============== ============== ==============
   slow    +0.177         +0.112         +0.112         +0.300
   typical +1.168         +1.091         +1.091         +0.156
   fast    +1.601         +1.524         +1.524         +0.064
   ======= ============== ============== ============== ==============

The largest differences that the model check found, model slack less
block slack, equal those of the views of release 1.4 to 0.1 ps, on all
three layouts. The inputs are within 0.01 ps at every corner. At the 20 fF of the SDC the late model's output setup is up
to 94.3 ps pessimistic at slow, 59.9 ps at typical and 38.8 ps at fast, and
its output hold within 0.2 ps. Over the load sweep, which adds 2,478 to
2,526 output checks a corner to the 238 at 20 fF, the output setup is up to
378.1 ps pessimistic at slow, at the far end of the axis, and at most
0.2 ps optimistic, and the output hold up to 15.9 ps pessimistic.

7.5 Limits
----------

The early models are never optimistic at the loads that the model check
sweeps, and they are at most 16 ps pessimistic there in release 1.5.
They are exact, less 0.05 ps, only at the points of their own axis. Where the block's curve
bends or steps, the point before the step is lowered to the line after it,
so within 2 fF on either side of each ``scan_out`` step the early model is
pessimistic by up to 54 ps. A step narrower than the finest
interval, or a bend between two points that agree in slope, is not seen.
The transition tables are lowered in the same way but are not checked,
because the model check has no cell behind the output. The late model is
compared for setup at 20 fF, and over the sweep only its optimism is
bounded. The ``shift`` mode has no model, only its SDC.

A top that times several corners in one session reads one SDC for all of
them, so its port delays count from the register of that file's corner.
The typical view read at the slow corner differs from the project's SDC by
up to 4.4 ps (``views_sdc_typical_at_slow``). Neither netlist has been run
through LVS or equivalence against the RTL here, and the copied GDS gets no
DRC of its own. The LEF check reads rectangles only and fails on a polygon.
