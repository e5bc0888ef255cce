================================
Acquisition Engine Design Plan
================================

.. ============================================================================
.. design.rst
.. Units, clocking, floorplan, power and timing plan
.. ============================================================================

1 Design
========

The engine is implemented flat in IHP SG13G2 as the block ``acq_engine``,
with 15 single-port SRAM macros and about 32,000 standard cells. The data
flows west to east: samples enter on the west edge, pass the FFT column and
the FFT datapath, are stored in the matrix column and leave as result
packets on the east edge. The functional specification defines the values
and the interface specification the ports.

2 Units
=======

The units are listed below with their macros and the planned size at two
butterflies, counting the registers at the macros that each unit owns.

.. table:: Units

   ======================= ======================================================= ============== ====== =====
   unit                    function                                                macros         cells  flops
   ======================= ======================================================= ============== ====== =====
   ``acq_link``            skid buffer, header check, transmitter, error registers                1,600  280
   ``acq_control``         configuration, table flags, sign queue, sequencer                      1,500  300
   ``acq_ingress``         FIFO, snapshot alignment, NCO, wipe-off, fills                         2,000  560
   ``acq_fft``             addresses, bank map, crossbars, lanes, twiddles         WB0-3, TW,     14,500 2,100
                                                                                   CS0, CS1
   ``acq_window``          window maximum, scaling, row and code spectrum store                   2,000  400
   ``acq_corner_turn``     matrix read with slip, signs, exponent alignment        CM0-3          1,300  450
   ``acq_doppler_fft``     32-point single-path delay-feedback pipeline                           5,500  900
   ``acq_grid``            power, noncoherent read-modify-write                    NG0-3          2,000  600
   ``acq_peak``            sorted list of eight cells                                             1,800  250
   wrappers                SRAM, clock gate, synchronizer, reset synchronizer                     1,300  460
   ======================= ======================================================= ============== ====== =====

The macros are the kit's single-port memories with bit masks. Each sits
behind an ``acq_sram_*`` wrapper with a read register at its outputs, and its
inputs are driven by registers of the owning unit.

.. table:: Macros

   ============================ =================================== ================ ==========
   macros                       kit cell                            size (um)        area (um2)
   ============================ =================================== ================ ==========
   WB0 to WB3                   ``RM_IHPSG13_1P_256x48_c2_bm_bist`` 596.48 x 118.78  70,850
   TW                           ``RM_IHPSG13_1P_256x32_c2_bm_bist`` 416.64 x 118.78  49,489
   CS0, CS1, CM0-CM3, NG0-NG3   ``RM_IHPSG13_1P_256x64_c2_bm_bist`` 784.48 x 118.78  93,181
   ============================ =================================== ================ ==========

The 15 macros cover 1.265 mm2.

One change was made to the RTL after it was frozen. The fill lanes of
``acq_ingress`` (``lane_i``, ``lane_q``) had no reset. Every write sets bit 0
of ``lane_i``, so synthesis held that bit at a constant 1, and the sign-off's
RTL comparison found eight next states of the FFT's write-data registers
that differ from the RTL in states before the first lane write (run record
"register pairing of the RTL check", section 5). The lanes now reset to zero
with the reset of their clock domain, which leaves every flop of the netlist
with a register of the RTL to pair with.

3 Clocks, modes and budgets
===========================

The clocks of each mode are listed below. Setup uncertainty is 3% of the
period, hold uncertainty 50 ps.

.. table:: Clocks

   ============= ====== ================================= ==================
   clock         mode   period                            setup uncertainty
   ============= ====== ================================= ==================
   ``clk_acq``   func   7.405 ns (132 x 1.023 MHz)        0.2222 ns
   ``clk_acq``   func   7.187 ns (136 x 1.023 MHz), ECO   0.2222 ns
   ``clk_smp``   func   15.273 ns (65.472 MHz)            0.4582 ns
   both ports    shift  40.0 ns (25 MHz tester clock)     1.2 ns
   ============= ====== ================================= ==================

The two functional clocks are asynchronous. Every crossing is bounded by
``set_max_delay -ignore_clock_latency`` of 7.0 ns with ``set_false_path
-hold``, so a Gray pointer bit settles within one ``clk_acq`` period at both
steppings. In ``shift`` both clock ports carry the tester clock and no chain
crosses a domain, so no lockup latch is needed. ``scan_en`` and
``scan_mode`` are 0 in ``func`` and 1 in ``shift`` by case analysis.

The port budgets count from the mean clock arrival at the port registers.
The sequencer link keeps 65% of the ``clk_acq`` period outside, which leaves
0.35 x 7.405 = 2.59 ns inside at 135.036 MHz and 2.52 ns at 139.128 MHz, so
every link port is registered and the link registers are placed near the
east edge. The snapshot stream keeps 45% of the 15.273 ns period outside and
has 8.40 ns inside. In ``shift`` every port keeps 40% of 40 ns outside.

4 Floorplan
===========

4.1 Outline
-----------

The core is a rectangle of 1.6:1 at 53% starting utilization, taken as the
area of the scan-inserted standard cells and the macros over the core area,
before clock tree and repair. With the planned 0.67 mm2 of cells and
1.265 mm2 of macros the core is 3.65 mm2, or 2,415 x 1,510 um. The outline
is fixed at RTL freeze from the measured cell area (section 4.4).

4.2 Macro columns
-----------------

The macros form two columns in data-flow order. A column is a stack of
facing pairs, the upper macro with its pins down (R0) and the lower one
mirrored with its pins up (MX), so the two share an 80 um channel that holds
their address, data and read registers. Pairs are stacked back to back 20 um
apart, which gives a column height of 4 x (2 x 118.78 + 80) + 3 x 20 =
1,330 um inside the 1,510 um core. Metal1 to Metal4 are blocked over the
macros, so east-west signals cross a column on Metal5 and in the channels.

.. table:: Zones, west to east

   ============================ ========== ============================================================
   zone                         width (um) contents
   ============================ ========== ============================================================
   ingress                      110        FIFO, NCO, wipe-off, fill, clk_smp tree
   FFT column                   805        CS0 over CS1, TW over WB0, WB1 over WB2, WB3 over a channel
   FFT datapath                 350        butterfly lanes, crossbars, twiddle unit, window unit
   matrix and grid column       805        CM0 over CM1, CM2 over CM3, NG0 over NG1, NG2 over NG3
   block phase and link         345        corner turn, Doppler FFT, grid adder, peaks, control, link
   ============================ ========== ============================================================

A column of 805 um holds the 784.48 um macro with a 10 um halo on each
side.

4.3 Pins
--------

Pins sit at the middle of the zone that uses them: the snapshot stream,
``clk_smp`` and ``rst_smp_n`` on the west edge, the sequencer link and
``rst_acq_n`` on the east edge, ``clk_acq`` at the centre of the north edge
and the scan pins on the south edge under the FFT datapath.

4.4 Outline at freeze
---------------------

The outline was fixed on the RTL of commit 7af651a, at RTL freeze.
Measured on its synthesized netlist with tie cells split, synthesis buffers
removed and every flop swapped to its scan twin (``make size``), the
scan-inserted logic is 46,315 cells (6,056 flops) of 737,091 um2, and the
15 SRAMs take 1,264,693 um2. At 53% of the core and 1.6:1 this gives the
outline below, with the core on the 0.48 um site and 3.78 um row grid.

.. table:: Outline at RTL freeze

   ====================== ============================ ======================
   item                   size (um)                    area
   ====================== ============================ ======================
   die                    2478.72 x 1558.62            3.863 mm2
   core                   2458.56 x 1538.46            3.782 mm2, 1.598:1
   core margin            10.08 on each side           --
   ====================== ============================ ======================

Later RTL changes need a reason from a report, a review or a failing test,
and are listed in the run records with that reason.

4.5 Spare cells
---------------

The base carries spare cells for metal-only changes. A full cluster holds
two scan flops with reset (``sg13g2_sdfrbpq_1``), two each of NAND2, NOR2
and inverter, and one each of AOI21, OAI21, MUX2, XOR2 and ``sg13g2_buf_4``.
Its 32 inputs are tied by four tie cells of at most eight loads each
(Liberty's fanout limit), three tie-low and one tie-high, so a full cluster
is 17 cells and 268.6 um2, about 71 um of row. A gate-only cluster has the
gates and three tie cells, 14 cells and 141.5 um2. Flops have D, SCD, SCE,
CLK and RESET_B low, so they stay in reset and out of the clock tree, and
every gate's output is static. Outputs are open.

The reach to the nearest full cluster is 150 um of Manhattan distance in
the ingress and the block-phase-and-link zones, which hold the control,
grid, peak and packet logic, and 250 um in the FFT datapath and in the
strips of the macro columns outside the channels. The clusters are planned
10 um inside these reaches, because legalisation spreads a cluster over its
71 um of row and repair buffers arrive after the plan. Each logic zone gets
a lattice of sites over its whole height, in columns with every other one
shifted by half a row pitch, and the lattice with the fewest sites whose
worst point of the zone lies within reach is taken. The macro columns get
sites one at a time, each where it brings the most placed cells and free
row points into reach. Every channel under an upright macro gets a
gate-only cluster at its middle. The zones and sites follow from the macro
placement and the global placement, as the table below gives them for the
outline at RTL freeze.

.. table:: Spare clusters by zone

   ======================= ====== ======= ========== ======== =======
   zone                    width  reach   plan       clusters cells
                           (um)   (um)    reach (um)
   ======================= ====== ======= ========== ======== =======
   ingress                 116    150     140        10       170
   FFT and matrix columns  805    250     240        23       391
   FFT datapath            369    250     240        12       204
   block phase and link    364    150     140        30       510
   macro channels          --     --      --         8        112
   total                   --     --      --         83       1,387
   ======================= ====== ======= ========== ======== =======

The 1,387 cells are about 2.4% of the routed instances and 21,300 um2, or
0.6% of the core. That is more than a first estimate of 850 cells, which
left out the tie cells and planned on the reach itself. Spare gates and tie
cells are ``dont_touch``. Spare flops are not, because a ``dont_touch``
flop stops the tree builder, and their tied clock pins keep them out of the
tree. Scan stitching and the scan checks leave every ``spare_*`` flop out
by name.

A metal-only change must also find a free load on the nets that it joins.
The tree builder clusters leaves to 7 sinks and the clock fanout split holds
every net that clocks a register to 7 loads, one under the kit's limit, so
each leaf of ``clk_acq`` keeps a free load. The reset tree of ``clk_acq``
is buffered to the limit of 8, and the spare report checks that a leaf
and a reset net with a free load lie within reach of every full cluster
that has a clk_acq register within reach. The free loads of the clk_smp
nets, which clock and reset the ingress FIFO, are not checked.

5 Power grid
============

The grid uses Metal1 followpins, Metal5 horizontal straps and TopMetal1
vertical straps, which are also the block's VDD and VSS pins. Every SRAM gets
Metal5 stripes across its Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins.
TopMetal2 carries no wire of the block. The integration notes assume chip
TopMetal2 rails at a 100 um pitch per net, and their crossings with the
TopMetal1 straps are the sources of the static drop analysis. The block's
share of the drop is at most 2% of the supply on each rail. The workload
power is given in the integration notes, section 6.

6 Clock tree
============

``clk_acq`` reaches about 5,000 registers, the clock gates and 15 macro clock
pins from the north pin. The macro clock pins are taken off the tree
builder's macro tree and driven from an earlier branch, so that they arrive
about 0.9 ns before the registers at the slow corner and at least 0.35 ns
before them at the fast corner. The offset is set by the macros' input hold
(``A_DIN`` 1.06 ns at the slow corner), which a register launching on the
same edge would otherwise miss, and it also shortens the read path of
5.58 ns (with derate). The macros' input setup is negative, so their inputs
keep more than 5 ns of slack. Register skew is held to 150 ps in each domain,
and the fanout limit of 8 of the kit binds the tree too. ``clk_smp`` has its
own small tree in the ingress zone.

The SRAM branch leads the register mean by 1.10 ns at the slow corner,
because with 0.95 ns the read path into the word registers missed setup at
global route.

6.1 Register clock tree
-----------------------

Release 1.2 clocked the registers through 1,347 leaf buffers of drive 16
that the tree builder chose by default, and 909 pad buffers evened its taps.
Its clock tree drew 31.0 mW of the 79.7 mW workload power (run record
"clock power"). From release 1.3 every level below the domain heads is
built by the flow's own scripts, and the tree builder makes only the trunk
from the north pin to the heads, from an explicit buffer list. The levels of
every ``clk_acq`` register are listed below.

.. table:: Levels of the register clock tree

   ============= ===================== ===============================================
   level         cell                  rule
   ============= ===================== ===============================================
   trunk         sg13g2_buf_16, _8     tree builder, buffers every 300 um
   domain head   clock gate, or buf_4  gate moved to the middle of its registers
   domain buffer sg13g2_buf_16         beside the head, one per domain
   branch        sg13g2_buf_16         exactly one level, at most 8 taps
   tap           sg13g2_buf_8, _4, _16 at most 8 leaves within 300 um; drive trimmed
   leaf          sg13g2_buf_4          at most 7 registers within 100 um
   ============= ===================== ===============================================

The ungated registers form head domains of at most 512 registers, each
with a head buffer in place of the gate. A hop longer than 300 um above
the taps gets repeaters (``sg13g2_buf_8``). The domains still differ in
wire, and each domain buffer, branch and tap then gets at most one cell at
its input, chosen from ``sg13g2_buf_4`` and the three delay gates by
measuring each at both corners. Delay cells scale between the corners more
than wire does, so the choice weighs the fast corner's spread at one half.
Leaves of drive 4 keep the arrival shift of a metal-only change small: one
more clock pin and 150 um of wire on a leaf are given per leaf by the clock
report, and the first stepping keeps that much setup and hold slack on the
leaves next to full spare clusters.

These cells step by 0.1 to 0.3 ns, and the balance judges each tap by the
middle of its arrivals, so the routed base keeps up to 0.2 ns of register
skew. The closure round of the first stepping (section 7.1) trims every
tap on the routed base: each tap's input cell (none or one of the four
cells) and its own drive (``sg13g2_buf_4``, ``_8`` or ``_16``, steps of
0.01 to 0.05 ns) are measured one corner a session on the placement
estimate, the terms of the clock report (``flow/clock_trim.tcl``), and the
choice that holds the earliest and the latest register within the least
window at both corners is taken (``flow/clock_trim.py``). The taps of one
branch move each other when several change, so the tables are measured
again around the first choice and the choice is made a second time.

In the first stepping of release 1.5 (twenty-fifth run) the closure round
changed 34 of the 177 taps: it took the input ``sg13g2_buf_4`` out of 18,
put ``sg13g2_buf_4`` for the ``sg13g2_dlygate4sd1_1`` of 3, and gave 11
taps ``sg13g2_buf_16`` and 7 ``sg13g2_buf_4``. The tree then
has 1,507 cells against release 1.2's 3,476 and draws 10.98 mW of the
workload's 59.72 mW against 31.0 mW of 79.7 mW (run record "release 1.5").
Its register skew is 0.143 ns at the slow corner and 0.140 ns at the fast
corner, within the 150 ps target, against 0.204 and 0.183 ns on the routed
base, and its SRAM lead is 1.05 to 1.14 ns at the slow corner and 0.50 to
0.59 ns at the fast corner. The shift of one more clock pin and 150 um of
wire is at most 0.054 ns at the slow corner and 0.024 ns at the fast
corner, and the smallest leaf margin is 0.137 ns for setup and 0.046 ns for
hold. The clock-pin slew at the typical corner is 75.6 ps, half of its
150 ps limit.

7 Timing plan
=============

The RTL is pipelined so that every register-to-register path fits 7.187 ns
at placement, with scan, clock gates, 5% derates and uncertainty in. The
known long paths are the macro read path, the read crossbar, the multiplier
stages, the corner-turn address and the peak insertion. The first stepping
is implemented at 7.405 ns, closed by one round on its routed database
(section 7.1) and signed off at 7.405 ns. The second stepping is reached
from that database by at most three timing ECO rounds that resize,
buffer, clone or move cells on at most 4% of the instances, with no new
register and with the RTL, outline, pins, macros and clock tree unchanged.

The ECO can only rework the cones of the paths that fail at 7.187 ns, and
it keeps the first stepping's clock tree. The fifth routed database, timed at
7.187 ns on its sign-off parasitics, failed setup on 9 endpoints (WNS
-0.255 ns, TNS -0.727 ns) whose fan-in cones hold 2,628 instances, which is
more than the ECO can plausibly rework. The flow's repairs after the tree
and at global route therefore run with a setup margin of 0.22 ns, the
difference of the two periods (7.405 - 7.187 = 0.218 ns) rounded up. The
first stepping is still timed and signed off at 7.405 ns, and the ECO is left
with what routing and extraction take back.

7.1 Closure round of the first stepping
---------------------------------------

The first stepping is the routed base after one closure round
(``make close``, ``flow/close.mk``, flow variant ``close``), which runs in
the timing ECO's engine (``flow/eco_round.tcl``) at 7.405 ns on sign-off's
extraction of the routed base (``signoff run --only parasitics`` with
``stage=base``). The flow's own repairs read the slow corner up to 0.14 ns
optimistic against that extraction, so the base alone can leave a path
with less setup slack than a metal change's shift on its leaf. The round
(``eco/close.tcl``):

* trims the register clock tree at its taps (section 6.1), and only there;
* sizes up the stages of every path within 0.125 ns of failing, the slow
  corner's largest leaf shift (0.054 ns) and 0.07 ns for the stale
  parasitics of the changed nets;
* mends hold where the trim made it worse and left less than 0.05 ns, with
  one ``sg13g2_dlygate4sd1_1`` ahead of the endpoint.

The engine lets a round change clock-tree cells only where its script names
them. The round's cells are counted as the ECO rounds' are, and the second
stepping's rounds and CR-1 start from its database.

7.2 Timing ECO of the second stepping
-------------------------------------

The ECO keeps the first stepping's tree, chains, macros and pins, so what it
can change is the logic of the paths that fail at 7.187 ns. Its classes
were chosen from the worst paths of the sixth routed database at 7.187 ns
on its sign-off parasitics (80 endpoints, WNS -0.352 ns; run record "timing
ECO rounds of the second stepping", section 2):

* chains of single-load ``rebuffer`` cells that the flow's setup repair left
  on side paths (up to 18 in series, 2.3 ns on one path) are cut down to
  their last cell;
* single-load buffers on nets of at most 15 fF, which neither isolate a
  fanout nor drive a long wire, are taken out, since the paths between them
  are xor2 and xnor2 stages that come in one drive only;
* the remaining stages are sized up with a margin of 0.10 ns, which covers
  the stale parasitics of the changed nets in the edit session;
* hold is mended only where the round itself made it worse, because a
  session with both corners loaded reads the clock-gated domains' hold up
  to 0.16 ns pessimistic;
* a second round would move logic cells towards their pins where all their
  nets get shorter, and a third would apply every class again at 0.15 ns.

Buffering of long nets and cloning are not available on a routed database
read back into OpenROAD (RSZ-0074, GRT-0703), and pin swaps were dropped
after one lengthened a rerouted net by 4 fF.

The flow's setup margin of 0.22 ns (section 7) left the eighth routed
database (commit fc22763) at 7.187 ns with 2 failing endpoints and a WNS of
-0.017 ns on its sign-off parasitics. The first round took out one surplus
buffer and resized two cells (3 of 55,961 instances), and the round's
sign-off with ``signoff/acq_engine_s2.toml`` ended SIGNOFF PASS, with setup
+0.116 ns and hold +0.032 ns at 7.187 ns, so no second round ran. On the
thirteenth routed database (commit 70a1acb, release 1.1) the start
had no failing endpoint at 7.187 ns; the first round sized up 3 cells
(3 of 55,936 instances) and signed off with setup +0.133 ns and hold
+0.054 ns. On the base with spare cells (seventeenth run, commit 1622560,
release 1.2) the first round added 1 cell, resized 4 and moved 2, which
touched 5 of 57,438 instances, and signed off with setup +0.104 ns and hold +0.074 ns.
On the first stepping of release 1.5 (twenty-fifth run, after the closure
round) one endpoint failed at 7.187 ns by 0.041 ns; the first round took
out one buffer and resized one cell (2 of 55,449 instances) and signed off
with setup +0.112 ns and hold +0.064 ns.

7.3 CR-1 by metal only
----------------------

The grid saturation flag of CR-1 is made on the second stepping's routed
database with spare cells and wires alone, and it is timed at 7.187 ns.
The script (``eco/cr1.tcl``, run by ``flow/metal_eco.tcl``) finds every net
that it joins by tracing from registers that keep their RTL names, and it
stops before any wire changes if one of them is missing. Synthesis keeps the
grid adder's clamp and the first-update strobe only in inverted form, and
the loaded bit 18 of ``next_data`` as the inverted data input of the result
data register's enable gate.

.. table:: Nets of the change, as traced

   ===================================== ===================================================
   net                                   traced from
   ===================================== ===================================================
   clamp, inverted                       the AOI221 that takes ``u_grid.addend_over``
   stage_valid[4] and first update,      the NAND3 ahead of ``u_grid.value_first``'s load
   inverted
   stage_valid[4], inverted              the inverter on ``u_grid.stage_valid[4]``
   next_data[18], inverted               input A1 of the AOI21 enable gate of
                                         ``u_link.seq_res_data[18]``
   tx_index == 9                         the select of word 9 bit 17 (``u_link.result_restart``)
   ===================================== ===================================================

The full cluster nearest ``u_grid.value_first`` gives the flag flop, an
AOI21 that adds the flag held outside a first update, and an inverter that
drives the flop's D. The NOR2 that forms clamp and stage_valid[4] is taken
from the cluster nearest the clamp gate, and it reads a buffered copy of the
clamp. That gate ends the grid adder's carry chain, the slowest path of the
unit, and a wire from its output to a cluster 258 um away cost 0.499 ns of
setup at 7.187 ns. The flop takes the clock leaf of ``u_grid.value_first``,
which keeps a free load, the nearest reset net of ``clk_acq`` with a free
load and the nearest scan enable net with one. It enters the grid unit's
chain just ahead of ``u_grid.value_first``, on the same leaf, so the hop
into it and the hop out of it keep their clock arrival. The flag cluster's
``sg13g2_buf_4`` drives the flag to the link, and the buffer of the cluster
half way repeats it, because the undivided wire broke the Metal4 antenna
ratio at the receiving gate and diodes are cells. At the link an XOR2 with
one input on its tie-low cell receives it, and an inverter and an AOI21 of
the cluster nearest ``u_link.seq_res_data[18]`` form the inverted bit
``~(next_data[18] | flag & tx_index == 9)``, which takes the place of the
enable gate's data input. ``tx_load`` on the gate's other inputs is left as
it is, so a held word stays held and the ``seq_res_ready`` path keeps its
length. No cell is added, removed, moved or resized, and the fill stays.
