=====================
Implementation flow
=====================

1 Stages
========

The block is built by the project's own OpenROAD stages under make. Synthesis runs in
Yosys, the floorplan and scan stages are Python on OpenDB, and the other stages are
OpenROAD Tcl. Every stage reads the database of the stage before it and writes its own
database under ``build/fde/``. A stage is run again only when the content of its inputs
(scripts, constraints, the previous database and the settings it names) changes, since
``flow/stage.py`` keeps a hash of them beside each output. The thread count is
``NUM_THREADS`` (8 by default).

The stages are listed below.

================== ======================= ===================== =============================================
Stage              Script                  Output                Work
================== ======================= ===================== =============================================
synthesis          ``flow/synth.tcl``      ``1_synth.v``         Yosys at the SS corner, flat
floorplan          ``flow/floorplan.py``   ``2_1_floorplan.odb`` outline, zones, SRAMs, halos
pins               ``flow/pins.tcl``       ``2_2_pins.odb``      pins by edge
power              ``flow/power.tcl``      ``2_3_power.odb``     tap cells and power grid
scan replacement   ``flow/scan.py``        ``3_1_scan.odb``      flops to scan flops
global placement   ``flow/place.tcl``      ``3_2_global.odb``    global placement
chains             ``flow/scan.py``        ``3_3_chains.odb``    16 chains stitched by location
design rules       ``flow/drv.tcl``        ``3_4_drv.odb``       port buffers, tie cells, design rules
setup repair       ``flow/repair.tcl``     ``3_5_repair.odb``    setup at SS, RVT/LVT then SLVT
detailed placement ``flow/detail.tcl``     ``3_place.odb``       legalization and reports
clock tree         ``flow/cts.tcl``        ``4_1_tree.odb``      roots moved, gates split, trees, skew trim
tree repair        ``flow/cts_repair.tcl`` ``4_cts.odb``         SDC read again, setup and hold, clock NDR
mode repair        ``flow/eco.tcl``        ``4_2_modes.odb``     design rules, hold and setup by mode
global route       ``flow/route.tcl``      ``5_1_grt.odb``       global route, antenna check
detailed route     ``flow/droute.tcl``     ``5_route.odb``       detailed route, fill
timing ECO         ``flow/eco.tcl``        ``5_2_eco.odb``       as mode repair, extracted, routing restored
routing check      ``flow/drc_guard.tcl``  ``5_3_check.odb``     router's checker, re-route at markers
final              ``flow/final.tcl``      ``6_final.odb``       database, DEF, netlist, timing report
GDS                ``flow/gds.py``         ``6_final.gds``       KLayout stream with the kit's LEFs
================== ======================= ===================== =============================================

The stages after placement stand in ``flow/backend.mk``. The clock figures script
(``make clock-figures``) measures skew and insertion through each controller, one
corner per session, and ``make clock-figures-bad`` shows it rejecting a bad tree.

``make place`` runs all of them. CI (``make ci-flow``) stops after the chains and
legalizes that placement without repair into ``3_ci.odb``, because every check that it
runs is independent of timing repair.

2 Settings by stage
===================

The settings stand in the ``Makefile``, grouped by stage, and those of the clock trees
in ``flow/backend.mk`` (section 8.6). The main ones are listed below.

=================== ========================== ================================================
Stage               Setting                    Value
=================== ========================== ================================================
synthesis           libraries                  RVT then LVT, SS corner; SLVT is left to repair
synthesis           delay target               889 ps
synthesis           table read ports           no register merged into them (``-nordff``)
synthesis           arithmetic                 Booth encoding where both operands have 8 bits
                                               or more, carry-save trees ending in a prefix
                                               adder, Han-Carlson prefix carries elsewhere
synthesis           kept registers             every unit's reset copy ``unit_rst_n``
synthesis           cells not used             ``DFFHQx4`` (no scan twin), ``*x1p*``, ``*xp*``,
                                               ``SDF*``, ``ICG*``
floorplan           starting utilization       54 % of the core (cells, taps and SRAMs)
floorplan           aspect ratio               5 : 1
floorplan           core margin                2.16 um (8 rows, 45 M4 tracks)
floorplan           SRAM halo, pin channel     1.08 um, 6 um
pins                layers                     M4 on the west and east edges, M5 on the north
power               tap distance               25 um
placement           target density             0.62
design rules        tie cells                  one for each load, 0.5 um from it
repair              corners                    SS and FF loaded together
repair              setup passes               at most 100 in each of the two passes
repair              failing endpoints repaired the worst 20 % (the worst endpoint always)
tree repair         hold margin                5 ps, both corners loaded
routing             signal and clock layers    M2 to M7, clocks M4 to M7 before the tree and M5 to M7 in it
routing             global route adjustment    65 % of M2's tracks, 50 % of M3's and 15 % of
                                               M4 to M7 kept free for the detailed router
routing             fill                       R, L and SL filler cells after detailed routing
=================== ========================== ================================================

Two synthesis settings serve timing. The core units each register the synchronized
reset once more (``unit_rst_n``) so that no single net has to reach every core register
across the strip. Those registers are equal, and Yosys would merge them into one, so the
synthesis script marks them ``keep``. A register in front of a constant table (the
transforms' twiddle tables) is not merged into the table's read port. Merged, the table
is looked up from the counter's next value, which puts the counter's start and reset
logic and their fanout in front of the table in the same cycle.

3 Floorplan
===========

3.1 Outline
-----------

The outline is derived from the synthesized netlist. Every flop is counted at the area
of the scan flop that replaces it (``SDFHx1``, 0.3645 um²), because the outline is fixed
before scan insertion. The tap cells are counted at one per 25 um of every row plus two
endcaps. The core area is the sum of cells, taps and SRAMs divided by 0.54, and its height
is rounded up to whole rows at an aspect ratio of 5 : 1.

The derivation for the current RTL is given below. The outline is fixed at RTL freeze.

============================== ==============
Item                           Value
============================== ==============
Cells, scan flops counted      18,710 um²
SRAMs                          4,550 um²
Taps                           211 um²
Core at 54 %                   43,465 um²
Core width x height            468.0 x 92.9 um
Rows                           344
============================== ==============

3.2 Zones
---------

The strip is divided into zones west to east in data-flow order. Each zone is sized from
its own cell and SRAM area at the starting utilization, so that the transform zones,
which hold most of the scan flops, do not run denser than the rest. Cells that belong to
no unit are shared out in proportion. The zone boundaries are kept in the database
(property ``fde_zones``) for the floorplan check.

The zones of the current RTL are listed below.

============ ================================================ ============= =====================
Zone         Units                                            x (um)        SRAMs, pin side
============ ================================================ ============= =====================
adc          acquisition, front end, ring node, adc clocking  0 to 80       corr_dly east
estimator    FIFO, regroup, block buffer, estimator,          80 to 161     blk_buf0 west,
             sequencer                                                      blk_buf1 east,
                                                                            resp_acc east
forward      forward transform                                161 to 255    fwd_dly0 west,
                                                                            fwd_dly1 east
binmul       bin multiply, MMSE, core clocking                255 to 346    coef west
inverse      inverse transform                                346 to 439    inv_dly0 west,
                                                                            inv_dly1 east
output       phase tracker                                    439 to 468
============ ================================================ ============= =====================

3.3 SRAMs
---------

All nine SRAMs stand flush on the south edge of the core. The macros' pins lie on their
west edge as drawn, so an SRAM with its pins east is mirrored (``MY``). No SRAM is turned.
The SRAMs of a zone stand side by side at the zone's centre, in data-flow order. Each
SRAM is found by its instance name, so a change of the RTL moves no coordinate in the
scripts.

Each SRAM has a halo of 1.08 um, in which the rows are cut. Its pin edge has a channel of
6 um for the hold buffers that its inputs need. The channel keeps its rows but is covered
by a soft blockage, so that global placement leaves it free and the buffers of repair and
clock tree synthesis can use it.

4 Pins
======

The pins are placed by edge in fixed order. The north group is centred within 40 um.

============ ===================================================================== =======
Edge         Ports, in order                                                       Layer
============ ===================================================================== =======
west         ring_in_data, ring_in_valid, ring_clk, ring_rst_n, adc_detect,        M4
             adc_rst_n, adc_clk, adc_valid, adc_data
east         eq_data, eq_valid, eq_block_start, ring_out_valid, ring_out_data      M4
north centre scan_in, test_mode, scan_en, test_capture_core, test_capture_adc,     M5
             core_rst_n, core_clk, scan_clk, scan_out
============ ===================================================================== =======

5 Power grid
============

5.1 Grid
--------

The block is fed from above. The chip's bumps land on the block's M9 straps, which
are its supply pins, and the current passes down through M8, M7 and M6 to the M5
straps and the cells' M1 and M2 rails. Signals route on M2 to M7, so M8 and M9 are
made dense and M5 to M7 are kept sparse. The grid is listed below.

======= ================ ========== ========== ========== ========================================
Layer   Use              Width (um) Pitch (um) Direction  Connection down
======= ================ ========== ========== ========== ========================================
M1, M2  cell rails       0.018      0.54       horizontal M1 to M2
M5      straps           0.12       5.4        vertical   M2 (through M3 and M4)
M6      straps           0.288      5.4        horizontal M5
M7      straps           0.544      10.8       vertical   M6, cut pitch 0.078 um
M8      straps           1.6        6.48       horizontal M7, cut pitch 0.078 um
M9      straps and pins  1.6        10.8       vertical   M8, cut pitch 0.114 um
M5      SRAM straps      0.12       1.08       vertical   SRAM M4 rails, and up to M6
======= ================ ========== ========== ========== ========================================

The pitch is that of one VDD and VSS pair. The M7 straps take about 13 % of the M7
tracks. They replace via stacks from M5 to M8, whose narrow M6 landings broke every
M6 track under an M8 strap (a quarter of M6). The cut pitches keep the V6 and V7 cuts 46 nm
apart and the V8 cuts 74 nm apart, because pdngen's default arrays break the kit's
cut spacing on V6 and V8. Over each SRAM the macro grid's M5 straps cross its M4
supply rails and join the core's M6 straps, at twice the core's M5 density, since a
register file draws 1 mW from about 100 um².

The platform gives M8 and M9 no resistance, which stops OpenROAD's drop analysis
(PSM-0021). The project's estimate (``flow/ir.py``) sets 0.01 kohm/um at minimum
width for both, which is 0.4 ohm a square.

5.2 Supply current
------------------

Power and drop are judged at SS (0.63 V, 100 C), the corner of every target. There
the supply is lowest, so a given current is the largest share of it. The estimate
below was made before routing, on the CI placement (``3_ci.odb``) with a trial clock
tree built on it by ``flow/cts.tcl`` and no repair. The cells' power comes from
OpenSTA with every net toggling 0.2 times a ``core_clk`` period. That is above the
workload's mean of 0.12, which sign-off's activity run gave on the netlist of the
same placement. The SRAMs count at the figures of the specification (section 5.5),
in place of their Liberty power. The parts are listed below.

============================== =========== ============
Part                           Power (mW)  Share
============================== =========== ============
Clock tree                     44.7        36 %
Flops                          39.2        31 %
Other logic                    17.7        14 %
SRAMs                          23.0        18 %
Block                          124.6       100 %
============================== =========== ============

At 0.63 V this is 198 mA a rail over a core of about 470 x 93 um, or 2.8 W/mm². Once
the workload runs on the routed block, sign-off's power check replaces this figure.

5.3 Feed points
---------------

The chip's bump map is not fixed yet, so the block assumes a regular one and the
integration must provide at least as much. Each rail has a bump every 43.2 um (four
M9 pitches) in each of two rows, a quarter of the core height from the south and
north edges. VDD and VSS alternate every 21.6 um along a row and swap places between
the rows, 22 bumps a rail in all. Each 16 um bump pad is centred on an M9 strap of
its rail and connects to it along the pad, so its feed points are the strap's three
crossings with M8 straps of the rail under the pad. These points stand in
``[power] sources`` of ``signoff/fde.toml``, and the estimate reads them from there.
A grid fed over all its M9 straps would hide the spreading from the bumps.

5.4 Drop
--------

Under a uniform load of 4.5 uA/um² the levels of the grid add up as listed below.
Each strap segment is fed from both ends, so it drops I'R'L²/8, with I' the current
per um that it collects, R' its resistance per um and L the distance between the
straps above it.

============================== ============ ===========
Level                          Segment (um) Drop (mV)
============================== ============ ===========
M1 and M2 rails                5.4          0.25
M2 to M5 via stacks                         0.26
M5 straps                      5.4          0.34
M5 to M6 vias                               0.77
M6 to M7 vias                               0.08
M6 straps                      10.8         0.46
M7 straps                      6.48         0.19
M7 to M8, M8 to M9 vias                     0.03
M8 straps                      10.8         0.11
Grid under the M9 straps                    2.5
============================== ============ ===========

The bumps add the spreading in M8 and M9, whose sheet resistances per rail are
2.7 ohm (M9, north to south) and 1.6 ohm (M8, east to west) a square. Each bump
serves about 2,000 um², or 9 mA. Hot spots add more than the average, at the two
register files and at the largest clock buffers.

OpenROAD's static analysis (``flow/ir.py``) gave the figures below at SS for the
current of section 5.2, on the trial clock tree database with this grid.

==================================== ============ ============ ============ ============
Feed                                 VDD worst    VSS worst    VDD mean     VSS mean
==================================== ============ ============ ============ ============
bumps of section 5.3                 17.3 mV      15.2 mV      4.2 mV       4.0 mV
                                     (2.75 %)     (2.42 %)
every crossing of M9 and M8          10.9 mV      10.0 mV      1.6 mV       1.5 mV
==================================== ============ ============ ============ ============

The mean drop with every crossing fed lies below the sum above, which adds the peak
of every level. The worst point of
both rails is the register file ``corr_dly``, which draws 1 mW at the south edge of
the busy ``adc_clk`` zone. The next are the ``core_clk`` buffers beside ``resp_acc``
(13.6 mV on VDD, 14.7 mV on VSS).

The first grid had M8 at 12.96 um and M9 at 21.6 um, joined M8 to the M5 straps by
via stacks, and joined the SRAMs' M5 straps to M6 only. The steps from it are listed
below, on the same database and current. The feed was the bumps of section 5.3, or
a pattern of 16 um pads 50 um apart where marked.

================================================== ============ ============
Grid                                               VDD worst    VSS worst
================================================== ============ ============
first grid                                         61.2 mV      45.3 mV
M9 at 10.8, SRAM straps stacked to M8 (50 um)      32.3 mV      28.2 mV
and M8 at 6.48 (50 um)                             18.8 mV      17.5 mV
and stacks of four cuts only (50 um)               28.2 mV      24.8 mV
M7 straps at 21.6 in place of the stacks (50 um)   30.9 mV      29.1 mV
M7 straps at 10.8                                  18.9 mV      17.0 mV
and SRAM M5 straps at 1.08 (this grid)             17.3 mV      15.2 mV
================================================== ============ ============

Full stacks and M7 straps at 10.8 um drop alike. The M7 straps were kept because
they cost about 13 % of M7, where the stacks under M8 at 6.48 um would have cut half of
the M6 tracks.

The figures rest on an estimate before routing: an unrepaired tree, wires estimated
from the placement, a uniform activity, and the SRAMs' figures of the specification
instead of a view of their own. They leave 0.25 % on VDD and 0.58 % on VSS within the
3 % limit. Sign-off (``signoff run signoff/fde.toml``) judges the drop on the routed
block at the workload's power and decides. Its power and drop checks need a routed
database, and were not run on this placement.

5.5 SRAM power for the hand-off
-------------------------------

The specification gives each 256-word SRAM 3 mW and each smaller one 1 mW for the
static IR analysis. The figures for the hand-off are listed below. They are the
specification's, not measured, and sign-off adds them to each instance of the macro.

============ ===================== ========== ============== ==============
Instance     Macro                 Words x    Power (mW)     Supply current
                                   bits                      at 0.63 V (mA)
============ ===================== ========== ============== ==============
corr_dly     fakeregfile_32x46     32 x 46    1              1.6
resp_acc     fakeregfile_64x64     64 x 64    1              1.6
blk_buf0     fakeram7_256x32       256 x 32   3              4.8
blk_buf1     fakeram7_256x32       256 x 32   3              4.8
fwd_dly0     fakeram_256x64        256 x 64   3              4.8
fwd_dly1     fakeram_256x64        256 x 64   3              4.8
coef         fakeram_256x64        256 x 64   3              4.8
inv_dly0     fakeram_256x64        256 x 64   3              4.8
inv_dly1     fakeram_256x64        256 x 64   3              4.8
All nine                                      23             36.5
============ ===================== ========== ============== ==============

6 Scan
======

Scan is inserted by ``flow/scan.py`` in two steps. Before placement every ``DFFHQNxN``
becomes ``SDFHxN``, which keeps the instance name. Both cells give QN = not D, so the
function does not change. The scan flop has QN only, so the chains invert. ``SE`` is
joined to ``scan_en``. Flops that are not replaced are listed below.

=========================================== ==========================================
Flops                                       Reason
=========================================== ==========================================
``*occ_*``                                  clock controller registers, run on the free
                                            functional clock
``*sync_meta*`` and any flop whose D comes  first stage of a synchronizer
from a flop of another domain
``DFFASRHQN`` reset synchronizer flops      no scan flop has an asynchronous reset
=========================================== ==========================================

After global placement the scan flops are ordered domain by domain, west to east, in
vertical bands of 4 um whose direction alternates. The order is cut into 16 chains of
equal length (they differ by one flop at most), so only a chain that crosses a domain
boundary changes clock. There a ``DLLx1`` lockup latch, clocked by the launching flop's
clock, is placed between the two flops. Chain ``i`` runs from ``scan_in[i]`` to
``scan_out[i]``, which is driven by a ``BUFx2`` of its own. The RTL's constant on the
scan outputs and its tie cells are removed. ``scan_en`` gets a buffer tree of its own
(``BUFx4``, 24 loads a buffer, grouped by location, three levels for the current RTL).
Repair buffers the other high-fanout nets (fanout limit 32).

7 Placement and repair
======================

Global placement runs at a target density of 0.62 with the soft blockages of the pin
channels. Repair loads the SS and FF libraries together, with the SRAMs' typical view at
both corners. It buffers every port, gives every tie load a tie cell of its own, repairs
slew, capacitance and fanout, and then setup with RVT and LVT cells only. SLVT cells are
then freed and setup is repaired again for the paths that still fail, which keeps the SLVT
share low. Detailed placement legalizes and mirrors cells for wire length.

Synthesis maps every constant onto one tie-high and one tie-low cell
(``hilomap -singleton``). On the placement of run 009 the tie-high cell drove 151 pins,
among them the SETN and D pins of the reset synchronizers, with slews of up to 17 ns. The
design-rule stage therefore runs ``repair_tie_fanout``, which places a tie cell 0.5 um
from each load. On the chained placement of run 009 it added 150 tie-high and 158
tie-low cells.

Each setup pass is bounded to 100 passes and to the worst 20 % of the failing endpoints
(``REPAIR_PASSES``, ``REPAIR_TNS``). Without a bound, repair at full size spends its time
on thousands of endpoints that only a change of the RTL closes, and the placement
target is on the worst slack, not the total. Even bounded, a pass takes more than
half an hour while the worst paths fail by several hundred ps, so those paths are fixed in
the RTL first. Hold is not repaired here. With ideal clocks the hold
slack of the chain connections means little, and buffers added for it would be wrong
once the tree is built, so hold is repaired after clock tree synthesis (section 8.5).
The repair stage reports the hold slack at FF for information.

The flow repairs one set of constraints, ``constraints/fde_flow.sdc``. It leaves
``test_mode`` and ``scan_en`` free, so that the functional paths and the shift paths are
timed together, and keeps ``scan_clk`` apart from the functional clocks by a logically
exclusive group.

8 Clock trees
=============

The clock trees are built in two stages on the legalized placement. The tree stage
(``flow/cts.tcl``) places the clock roots and clock gates, builds the trees, joins the
SRAM clock pins to them and trims their skew. The tree repair stage
(``flow/cts_repair.tcl``) reads the constraints again on the built trees, repairs setup
and hold, and puts a non-default rule on the clock nets. Both stages read the flow's
constraints, not a mode's (section 8.5). Both estimate clock wires with the wire model of
M5 (19 ohm/um) in place of the platform's clock wire model (51 ohm/um), because the trees
are routed on M5 to M7.

8.1 Roots and clock gates
-------------------------

One output pin of each controller drives its whole domain, so the insertion delay is
least with the controller in the middle of its registers. Each clock root (``u_core_ctrl``,
``u_adc_ctrl`` and the ring clock select ``u_ring_mux``) is therefore moved as one group of
cells, by the offset between the centroid of its cells and the centroid of the sinks that
it clocks. The sinks are found through the clock gates. The moved cells are legalized
together with the gate copies described below.

The RTL builds the roots and gates from RVT cells (``ICGx2_ASAP7_75t_R``,
``OR2x4_ASAP7_75t_R``). On the placement of run 009 these took 70 ps from the functional
gate's clock pin to the root net, before any tree buffer. The stage therefore swaps every
clock gate for ``CTS_GATE_CELL`` and the OR switch of each of the three roots for
``CTS_ROOT_SWITCH``, both SLVT. The three roots stay alike, so that their shift-mode
insertion delays start alike.

A clock gate that drives more than ``CTS_GATE_SINKS`` registers is split. Its registers
are halved along the longer side of their region, and the halves again, until no part
holds more than that number. The gate keeps the first part, and every other part gets a
copy of the gate (suffix ``_1``, ``_2`` and so on) that shares its clock, enable and test
enable and drives a net of its own. Each gate and copy is then placed at the centroid of
its own registers. Unsplit, each transform gate drove about 5,480 registers over a region
120 um wide, and its subtree was four to five buffers deep. The tree builder balances
the mean arrival of every subtree against the deepest one, so it put up to five delay
buffers (about 110 ps) in front of the ungated registers and the small gated trees. In run
010 the forward and inverse transform gates were each split in four, about 1,370
registers a part. A limit of 600 registers gave 92 ps of skew in the trials of run 010.

8.2 SRAM clock pins
-------------------

The SRAM clock pins are taken off their nets before the trees are built, because the tree
builder would put the SRAMs on a tree of their own, clocked well ahead of the registers.
Once the trees stand, each pin joins the leaf net that drives the register nearest to
it, within the tree of the net that it had before and ahead of any clock gate. An SRAM is
thus clocked with the ungated registers around it. The tree builder's dummy loads
(``CKINV``) do not count as registers. Run 011 put one SRAM behind a line gate of the
estimator, because the search then went through clock gates, and sign-off's equivalence
check found it.

8.3 Trees
---------

The trees are built by ``clock_tree_synthesis`` from SLVT buffers (section 8.6), with
leaf clusters of at most 12 sinks within 20 um. Clusters 30 um across put up to 48 um of
wire (28 ps) between a branch and its leaf buffer and left single registers 19 ps later
than the rest of their leaf. In the trials of run 010 the 20 um clusters took the core
skew from 68.2 to 57.7 ps and the insertion delay from 377 to 367 ps at SS. Automatic
clusters (77 ps of skew) and clusters of 30 sinks within 50 um (79 ps) were worse. The
tree stage applies no non-default rule, because repair can stop on one (ODB-0445). The
clocks are propagated from here on.

8.4 Skew trim
-------------

Balancing by the mean arrival leaves whole subtrees early. In run 010 the channel
estimator's largest line gate (896 registers) sat 35 ps ahead of the core domain's bulk.
After the trees and the SRAM pins are in place, the trim slows such cells in the core and
adc domains. Every clock gate whose earliest sink arrives more than ``CTS_TRIM_SKEW``
ahead of the domain's latest sink takes the LVT cell of its size, and then the RVT cell
if it is still early. A swap is undone if a sink below the cell then arrives later than
the domain's latest sink, so the insertion delay does not grow. The leaf buffers are then
trimmed in the same way. The footprint stays, so no cell moves. The trim reads the SS arrivals with the flow's
constraints, counted from the clock ports, and estimates the parasitics again after each
step, since a swapped cell's nets lose theirs.

The trim of run 010 is listed below.

====== ============ ================ =================== ===================
Domain Gates slowed Leaf buffers     Sink arrivals       Sink arrivals
                    slowed           before (ps)         after (ps)
====== ============ ================ =================== ===================
core   20 of 25     189 of 1,493     431.8 to 512.3      457.5 to 512.3
adc    1 of 16      0 of 450         374.4 to 416.2      378.8 to 416.2
====== ============ ================ =================== ===================

8.5 Repair after the trees
--------------------------

The tree repair stage works in the following order:

1. The clocks are propagated before the parasitics are first estimated. With ideal
   clocks, ``estimate_parasitics -placement`` leaves the clock nets without wire, and
   repair would see trees that are too fast. On a trial placement of run 010, a first
   draft that repaired hold against trees without wire missed hold by 35 ps after
   legalization.
2. The flow's constraints are read again with ``::clock_tree_built`` set, so that the
   port budgets count from the mean arrival at the port registers of the built trees.
   The flow's constraints leave ``test_mode`` and ``scan_en`` free, so no clock gate is
   held open by a constant. In the func and capture constraints, case analysis holds the
   ring clock select's gate enable at 1. OpenSTA then passes no rising edge through that
   gate, and ``at_mean_arrival`` stops on ``ring_clk`` (func) and ``scan_clk`` (capture).
3. Setup is repaired at SS with the bounds of the placement stage (section 7), SLVT
   cells included. Hold is then repaired with both corners loaded, so that the FF corner
   sets it, at a margin of 5 ps.
4. The cells are legalized and mirrored, and the placement is checked.
5. Every clock net gets the rule ``CLOCK_2S``, which doubles the spacing at the default
   width on M5 to M7 (0.048 um on M5, 0.064 um on M6 and M7). The kit's width tables on these layers
   allow the default width or five times it and nothing between, and the double width of
   the first rule left 12,523 Rect Only errors on M5 in the detailed route of run 008.
   Below M5 the clock nets keep the default rule, so that pin access on M1 to M4 is
   unchanged.
6. Skew, slack and design-rule violators are reported, with the share of SLVT cells.

8.6 Settings
------------

The settings of the tree stages stand in ``flow/backend.mk`` and are listed below. The
leaf clusters are set in ``flow/cts.tcl``, and the repair bounds and hold margin are
those of section 2.

=================== ============================ ==========================================
Setting             Value                        Use
=================== ============================ ==========================================
``CTS_LAYERS``      M5 to M7                     clock layers of both tree stages
``CTS_ROOT_BUFFER`` ``BUFx24_ASAP7_75t_SL``      root buffer of each tree
``CTS_BUFFERS``     ``BUFx8_ASAP7_75t_SL``,      tree buffers
                    ``BUFx12f_ASAP7_75t_SL``,
                    ``BUFx16f_ASAP7_75t_SL``
``CTS_GATE_CELL``   ``ICGx2_ASAP7_75t_SL``       every clock gate
``CTS_ROOT_SWITCH`` ``OR2x6_ASAP7_75t_SL``       OR switch of each clock root
``CTS_GATE_SINKS``  1400                         most registers behind one clock gate
                                                 before it is split
``CTS_TRIM_SKEW``   40 ps                        lead of a cell's earliest sink on the
                                                 domain's latest sink at SS, beyond which
                                                 the cell is slowed
=================== ============================ ==========================================

8.7 Results
-----------

Run 010 took the legalized placement of run 009 through both stages with 4 threads. The
tree stage took 6.3 minutes and the repair stage 12.5 minutes. The clock figures script
measured the repaired database (``4_cts.odb``) with each mode's constraints, one corner a
session. Its figures are listed below against the limits of 80 ps of skew and 420 ps of
insertion delay.

====== ====== ========== ============================== ======
Corner Domain Skew (ps)  Insertion (ps), func, shift,   Result
                         capture
====== ====== ========== ============================== ======
SS     core   58.9       368.2, 372.5, 368.1            pass
SS     adc    37.4       270.0, 275.6, 269.9            pass
FF     core   60.6       264.8, 267.7, 264.8            pass
FF     adc    30.0       177.6, 181.4, 177.5            pass
====== ====== ========== ============================== ======

On the same placement, the tree stage as it stood before run 010 gave 80.8 ps of skew and
452.1 to 460.0 ps of insertion delay in the core domain at SS (run 009).

The repair stage's own figures, with the flow's constraints, are listed below.

================================= ============== ==============
Figure                            Before repair  After repair
================================= ============== ==============
setup WNS                         -60.0 ps       -1.4 ps
setup TNS                         -2,067.8 ps    -2.0 ps
hold WNS                          -54.7 ps       +0.9 ps
endpoints failing setup           128            \-
endpoints failing hold            1,591          \-
hold buffers inserted             \-             2,750
cells                             \-             117,889
SLVT cells                        \-             3,520 (3.0 %)
================================= ============== ==============

The SLVT share, with the tree cells, is 3.0 % against a limit of 32 %.

Run 010 was not routed, so its figures rest on placement parasitics and the non-default
rule is not shown to route clean. The sign-off command was not run on it, so setup and
hold in the three modes, clock slew and port skew are unjudged. Setup still fails by
1.4 ps with the flow's constraints. The trim works on SS arrivals only, and at FF the core
skew came out 1.7 ps above that at SS. Run 010 started from a placement made before the
tie repair of section 7. Its design-rule report lists 219 slew violations of up to
17 ns, and its one tie-high cell drives 151 pins.

8.8 Mode repair and timing ECO
------------------------------

The flow's constraints leave ``test_mode`` and ``scan_en`` free (section 7), so the
repairs before routing never see a mode's case analysis or its port budgets. With the
mode constraints, hold fails in shift on functional crossings that are timed from
``scan_clk`` to ``scan_clk``, and in capture on the ``scan_in`` ports into the core
registers, whose budgets count from the ring register's arrival. ``flow/eco.tcl``
repairs these mode by mode in three stages, each on the parasitics of its input. The
mode repair stage works on the tree repair's database with placement estimates
(``ECO_PARASITICS = placement``), and global routing starts from its database
(``4_2_modes.odb``). The global route repair works on the global router's parasitics
(``global``), with margins that cover the difference between that estimate and the
extraction (section 8.9), and detailed routing starts from its database
(``5_1_repair.odb``). The timing ECO does the same on the routed block with extracted
parasitics (``extracted``), restores the routing, and the routing check (section 8.10)
reads its database (``5_2_eco.odb``). Hold is repaired at FF and TT, since sign-off judges both, and setup
at SS. The table below lists the sessions of the ECO. The stages before routing have no
extraction sessions and no routing session.

The OpenROAD in use can hold several modes in one session, but not with these
constraints. A mode read by ``read_sdc -mode`` gets none of the corners made by
``define_corners``, and ``define_scene`` accepts only a mode that already exists, so the
mode's port budgets are measured before it has a corner and lose their reference
registers. The constraints of a session can be dropped only with ``sta::clear_sta``.
The sign-off port budget procedure then refuses every port budget read again, because
it keeps the ports that had an input delay with a reference pin for the whole session.
The stage therefore runs one OpenROAD session for each step, in the order listed below.

====== ===================== ==============================================================
Order  Session               Work
====== ===================== ==============================================================
1      extraction            SPEF of the routed input
2      figures, each mode    slack of the routed input, three sessions side by side;
                             where every mode meets its margins the input is kept and
                             the stage ends here
3      repair shift          hold at FF and TT
4      extraction            SPEF after the shift repair
5      repair capture        hold at FF and TT
6      extraction            SPEF after the capture repair
7      repair func           hold at FF and TT, then setup at SS
8      routing               incremental global route, detailed route, fill
9      extraction            SPEF of the restored routing
10     figures, each mode    slack of the restored routing, three sessions side by side
====== ===================== ==============================================================

The parasitics are extracted as in the final stage. Extraction drops the detailed
router's patches from the database in memory, and a repair session that extracted
before it wrote its database left Min Area, Rect Only and short violations on nets that
it had not touched. Each extraction therefore has a session of its own that writes only
the SPEF. Every figure and repair session reads both corners through
``read_liberty_ungated`` (section 8.5), the SPEF once for each corner, and the mode's
constraints with ``::clock_tree_built`` set. A net whose wires an earlier session removed
is not in the SPEF and keeps its placement estimate. Each session prints the worst and
total slack of its mode at both corners on lines that begin with ``ECO``, so the log of
the stage holds the figures of every mode before and after, with the counts of slew
and capacitance violations (OpenROAD's fanout count crashes in this version).

A repair session removes the filler cells and repairs slew, capacitance and fanout
(``repair_design``) first, since nothing else repairs them after the tree stage and
routed wires are longer than their placement estimates. Before routing it keeps 10 % of
each limit free, since the 23 slew violations of run 012 sat on nets that met the limit
on placement estimates. On the routed block it first swaps threshold voltages, which
keeps every wire because the kit's R, L and SL cells of one size share their outline
and pins (a swap is taken only where both masters' pins match). Every cell on a path
that misses setup at SS goes one step faster, for up to four rounds, and a cell on a
path that misses hold goes one step slower where the setup slack through it keeps its
margin. It then repairs hold at the stage's hold margin with its setup margin, so that
no hold buffer makes setup fail in that mode, and in func repairs setup with the bounds
of the tree repair stage. In capture, the hold paths from the ``scan_in`` ports into the
chain heads get a margin of their own in the stages before routing (section 8.9). Hold repair
can stop with endpoints left (RSZ-0064), so it runs twice. The setup repair removes no
buffers, because the test modes' hold buffers look redundant in func. Every cell that
was neither inserted nor resized is then locked, the placement is legalized and checked,
and the cells are unlocked again, so only the new and resized cells move. The new cells'
supply pins are joined by ``global_connect``. The wires of every net whose pins changed
or moved are removed. On a routed block ``repair_timing`` already routes the nets it
changes globally from the stored guides and drops their wires itself, so most of them
are bare by then. A session sees one mode only, so a hold buffer for shift can cost
setup in func. Func is repaired last for that reason, and the last figures show any mode
that got worse.

On the global route, each repair session starts the incremental global router before
it reads the parasitics and ends it after legalization, so the changed nets get new
guides in the database that the next session reads. On the routed block, the
incremental global router keeps its state within one session and takes up only nets
whose pins change while it runs. The routing session therefore starts it with one pin
of every net without wires held off and connects that pin again before the router ends,
which routes those nets. Where no net lacks wires, both routers are skipped. Detailed routing follows on the signal and clock layers
of section 2, then the antenna check, filler cells (``FILL_CELLS``), global connection
and the placement check. The session prints the detailed router's final violation
count.

A detailed route on the routed block cannot be limited to the changed nets in the
OpenROAD in use. Without ``-no_pin_access`` the router computes pin access for every
instance (11.4 minutes in run 012), and with it the new cells have no stored access
points and the router stops on an assertion. Once nets are routed, its first three
iterations rip up incrementally, but every tile of the die is still built and checked,
and a violation left after iteration 16 starts a full rip-up. Run 012's ECO re-route of
694 nets took 33 minutes for its first iteration at 12 threads and over 20 GB. The ECO
therefore swaps threshold voltages first and the global route repair leaves it little
to do, so that routing is restored only where a buffer cannot be avoided.

A trial measured the repair branch on run 013's routed block, which met every mode.
The stage ran at 3 threads beside another build, with its margins raised to 35 ps for
setup and 4 ps for hold on the command line (the flow keeps 0 and 0). The figure
sessions took 10 minutes. Shift took 1 hold swap and 7 hold buffers (14 nets without
wires), capture 377 setup swaps (no net changed) and func nothing, in 8, 10 and 10
minutes with their extractions. The routing session then had 14 nets to route. Its
pin access ran for every instance (856 unique instance patterns) and took 39.6
minutes, and its first iteration swept the die tile by tile: 10, 20 and 30 % after
12.7, 23.0 and 31.6 minutes, at 19.4 GB and rising. The trial was stopped there,
since its memory would have met the other build's detailed route. By this rate the
re-route of a handful of nets costs about 40 minutes of pin access and about 100
minutes for the first iteration at 3 threads, which is why the ECO restores routing
only where a buffer cannot be avoided, and why a swap-only repair, which leaves every
net wired, skips the routers.

The same trial showed a fault of the repair sessions. In func, ``repair_design``
changed no cell, yet the worst hold slack at FF read -10.7 ps before it and +4.1 ps
after it (SS 26.0 and 26.8 ps). The session's parasitics are therefore no longer the
extracted ones after ``repair_design``, so the swaps and repairs that follow it work
on other figures than the ones that decided to repair. No run so far has used the
repair branch on a routed block. Section 8.11 gives the cause and the script that
replaces the branch for an ECO on the release block.

The stages' settings are listed below.

====================== ============ ============ ========== ===============================
Setting                Mode repair  Global route Routed     Use
====================== ============ ============ ========== ===============================
``ECO_PARASITICS``     placement    global       extracted  estimates, global route, OpenRCX
``*_SETUP_MARGIN``     0 ps         0 ps         0 ps       setup slack that hold buffers
                                                            and setup repair must leave
``*_HOLD_MARGIN``      5 ps         12 ps        0 ps       hold margin of every mode
``*_PORT_MARGIN``      30 ps        30 ps        0 ps       extra hold margin, capture,
                                                            ``scan_in`` to the chain heads
``*_SLEW_MARGIN``      10 %         10 %         0 %        slew and capacitance limits
                                                            kept free
====================== ============ ============ ========== ===============================

The modes are repaired in the order shift, capture, func (``ECO_MODES``).

The stages' figures are OpenROAD's. The sign-off command judges the final block.

8.9 Margins of the global route repair
--------------------------------------

The margins of the global route repair come from run 012, whose global route database
and final database hold the same netlist apart from filler cells. Each mode was timed on
both, with the global router's parasitics and with the extracted SPEF, at SS, FF and TT.
The table below gives the extracted slack minus the estimated slack, in ps, over the 300
worst endpoints under either source, so a negative figure is a loss once routed.

======== ============ ===== ====== ====== ====== ====== =============================
Mode     Check        Ends  Mean   Median 5 %    Worst  WNS, estimate / extracted
======== ============ ===== ====== ====== ====== ====== =============================
func     setup, SS    347   +37.4  +32.6  +14.2  -0.2   -37.3 / -18.3
func     hold, FF     422   -2.2   -1.8   -8.3   -15.5  -23.2 / -10.7
func     hold, TT     383   -2.3   -2.0   -8.8   -19.8  -8.1 / -1.9
shift    hold, FF     423   -2.1   -1.8   -8.3   -15.5  -23.2 / -10.7
capture  hold, FF     424   -2.5   -1.8   -9.1   -27.6  -23.2 / -17.5
capture  hold, TT     386   -2.7   -2.0   -9.1   -39.5  -8.0 / -1.8
======== ============ ===== ====== ====== ====== ====== =============================

The estimate is pessimistic for setup by 32 to 40 ps in every slack band, and no
near-critical endpoint loses more than 0.2 ps, so the setup margin is 0. For hold the
estimate is slightly optimistic. Register-to-register endpoints within 10 ps of failing
lose at most 9.6 ps at FF and 9.1 ps at TT, whatever their type (scan inputs, data
inputs, SRAM inputs), so the hold margin is 12 ps. In a model that lifts every endpoint
below the margin to it and keeps each endpoint's measured loss, 10 ps is the least margin
that leaves no register path failing, and 12 ps touches 1,745 endpoints at FF and 17 at
TT. The exceptions are the capture paths from the ``scan_in`` ports into the chain heads
and one ``ring_in_data`` path, which lose 12 to 28 ps at FF and 20 to 40 ps at TT,
because the estimate puts the trees 17 to 26 ps later than the extraction does and the
ports' budgets count from the tree's arrival. A 30 ps margin for all would touch about
35,000 endpoints, so these paths get 30 ps more in capture only, as an inter-clock hold
uncertainty from ``scan_clk`` to the functional clocks within the repair session.

8.10 Routing check
------------------

The routing check runs between the timing ECO and the final stage. It runs the detailed
router's checker (``drt::check_drc``) on the whole block with the technology LEF's rules,
as sign-off does, and sign-off allows no marker. The check is needed because the router's
own count can miss a marker. Run 012 routed with 0 router violations, yet a fresh check
found one M3 corner-spacing marker (``LEF58_CORNERSPACING``, 20 nm required, 8 nm gap
between the corners on adjacent tracks). It lay between the pin access via stacks of the
SE and D pins of one scan flop, next to an SRAM edge. No option of ``detailed_route`` or
``pin_access`` in the OpenROAD in use changes how corner spacing is treated, so the
stage repairs such markers where they are found.

The stage works in the steps listed below. Its lines in the log begin with ``DRC``.

====== ================================================================================
Step   Work
====== ================================================================================
1      check of the whole block at ``NUM_THREADS``, report ``reports/drc_guard.drc``;
       with no marker away from the checker's tile edges the input is copied
       unchanged and the stage ends
2      the wires of every signal and clock net named at a marker are removed
3      detailed routing in single steps without pin access, since every instance
       keeps its stored access points and every net its stored guides: one
       incremental sweep of the die, then up to ``DRC_REPAIR_STEPS`` (3) steps on the
       tiles with markers
4      antenna check, then a second check of the whole block,
       report ``reports/drc_guard_after.drc``
5      any marker left fails the stage, otherwise the database is written
====== ================================================================================

A bare check reports false markers along the edges of the checker's tiles, and
sign-off leaves them out. On the routed block of run 013 the check found 422 markers
(end-of-line keep-out, spacing and corner spacing on M2 to M5), and every one of them
lay within 0.039 um of the lines 3.5 gcells off the gcell grid, every 7 gcells in x
and y. The stage therefore counts and reports the markers within 0.04 um of those
lines, but it routes none of their nets again and does not fail on them. A real
marker on such a line is left to sign-off's routing check. Run 012's corner spacing
marker lay 0.078 um from the nearest line.

A plain ``detailed_route`` is not used for the repair. It sweeps the whole die in its
first iterations and turns to a full rip-up when a marker is left after the 16th. A
fourth marker step turns to the router's stubborn-tile flow, which took 9.6 minutes on
the test block below. A marker whose sources hold no routable net (supply nets or
blockages only) fails the stage at once. On the test block the checker reported no
marker for a supply wire over a pin, a supply wire across the other supply net's wire,
or a blockage over a pin. The stage also does not trace the re-routed nets for opens,
which sign-off does.

The figures below were taken on a test block of 300 SDFHx1 scan flops with XOR
feedback and 13 BUFx4 scan enable buffers (fanout 24), routed on M2 to M7 in a
20.5 um square die (860 instances before filler cells). The repair case had a stray M3
wire across two nets and a supply wire on the route of a D pin. The failing case has
blockages on M2 to M4 over one flop (``make drc-guard-bad``, generated by
``make drc-guard-case``).

====================================== ========= ========= ============ ==========
Run                                    Threads   Check     Re-route     Peak RSS
====================================== ========= ========= ============ ==========
check, no marker                       1         16 s      none         0.48 GB
check, no marker                       3         6 s       none         0.48 GB
repair, 6 markers on 4 nets            3         7 + 6 s   28 s         0.96 GB
bad case, 23 markers on 15 nets        3         6 + 6 s   189 s        1.02 GB
====================================== ========= ========= ============ ==========

The block's die is about 110 times the test block's area. Scaled by area, the check
takes about 10 minutes at 3 threads, and the incremental sweep of a repair about 40
minutes. A check of run 012's final database took over 5 minutes at 2 threads and over
16 GB, which the stage needs twice when it repairs. The repair's sweep is of the size of
the ECO's first routing iteration (section 8.8). With no marker the stage costs one
check.

8.11 Timing ECO on extracted parasitics
---------------------------------------

``flow/eco_timing.tcl`` times and repairs the routed block of a functional ECO on
extracted parasitics, in place of the repair branch of ``flow/eco.tcl``, which stays as
release 1.0 built it. It keeps the sessions of section 8.8 (one mode a session, one
extraction a database) and the margins of the routed timing ECO (setup 0 ps, hold
0 ps, port 0 ps, slew and capacitance 0 %). Its steps are listed below. Routing is not
part of it: each repair session writes its database and a list of the instances and
nets that it changed (``<mode>.changes``), which the incremental router reads. The
rules stand in ``flow/eco_timing.mk``, where ``make eco-timing`` takes the ECO build's
``1_apply.odb`` to ``2_timing.odb``.

====== ============ ========================================================================
Step   Session      Work
====== ============ ========================================================================
1      extract      SPEF of the database, as in the final stage, in a session that writes
                    nothing else
2      report       slack of one mode at SS, TT and FF and a line ``ECO <mode>: meets its
                    margins`` or ``needs repair``, the three modes side by side
3      repair       design rules, threshold voltage swaps, sizing, then buffers, in each mode
                    that needs repair, in the order shift, capture, func, each on an
                    extraction of the database before it
====== ============ ========================================================================

A repair session first repairs slew and capacitance (``repair_design``). Every cell on a
path that misses setup at SS then goes one threshold voltage faster, and every cell on a
path that misses hold one slower where its setup slack allows it, as in section 8.8.
These swaps keep every wire and its extraction. In func, setup is then repaired at SS by
sizing alone, with buffering, cloning, pin swaps and buffer removal skipped. Hold is
then repaired at FF and TT with buffers, twice, and in func setup at SS with buffers.
The kit's Liberty files carry no cell footprints, and its sizes of one cell differ in
width, so a resized cell counts as moved. Only new and resized cells are legalized, the
others being locked. Every net whose pins changed or moved loses its wires and is
listed for the router, and so is every new, resized or swapped instance.

8.12 Parasitics of the ECO sessions
-----------------------------------

The fault of the repair branch reported in section 8.8 has two causes in OpenROAD 26Q2.
First, ``read_spef -corner`` gives each corner new parasitics that hold only the nets of
the SPEF, so the placement estimate that ``flow/eco.tcl`` makes before it is dropped and
a net without wires is timed with its pin capacitance alone. Second,
``estimate_parasitics`` sets the resizer's parasitics source to placement, and
``repair_design`` then estimates every net that it finds without a reduced model, which
are exactly the nets without extraction. In the trial of section 8.8, func read a
database on which the shift repair had left 14 nets without wires, so its hold buffers
were timed without wire until ``repair_design`` estimated their nets. With every net
extracted, the frozen order changes nothing (release block, func, FF hold +1.2 ps before
and after ``repair_design``). Under a parasitics source, a swap also puts the cell's nets
on the resizer's list of nets to estimate again, and ``repair_design`` directly after
one swap stops on that list (EST-0104).

``flow/eco_timing.tcl`` never runs ``estimate_parasitics``. The SPEF is read once for
each corner, and each net that it misses or reaches only in part
(``report_parasitic_annotation``) gets a placement estimate of its own
(``est::estimate_parasitic_net``). Such nets are those without wires and those whose
old wires end short of pins that a gate change gave them. After every step that changes
the netlist each net whose pins changed gets one, and after legalization each net of a
moved cell, and the delays are then found again from scratch. A net thus keeps its extraction for as long as
it keeps its wires, through any swap. The estimator finds its block only in
``estimate_parasitics`` or in a resizer command, and the single net estimate crashes
without it. Each session therefore first runs ``repair_clock_nets`` before any
constraint is read, which has no clock to repair and leaves the resizer without a
parasitics source (EST-0027). A hold repair in that place does not serve, because on the
release block, whose guides are stored, ``repair_timing`` sets a parasitics source, and
``repair_design`` then stopped on RSZ-0074.

``repair_timing`` sets that source in the repair session too, after the swaps. The
release block's figures stayed equal after it, so it does not replace the extraction,
but nets that its own moves touch are estimated by the resizer from then on. Within one
``repair_timing`` call, a net that the call makes has no parasitics until the call ends.

The check (``make eco-timing-check``, rules in ``flow/eco_timing.mk``) compares each
repair session's figures after ``repair_design`` with a report session's on a fresh
extraction of the same database, in every mode and at every corner. It fails on a
difference over 0.1 ps, on a missing figure or on an error in a log. It runs on a copy
of the release database (final) and on that copy with the wires of three nets removed
(unwired, ``tests/cases/eco_timing``), the nets of the worst hold paths at FF in the core
and the adc domain and of one ring input, as a repair session leaves them. The figures
below are the worst slack in ps of both sessions on the release database, which
agree in every row, and every total negative slack is 0. The sessions ran the script
of commit a65a852, and each repair session then stopped after it had written its
database with a Tcl error (``invalid command name "block"``), which the check counts
as a failure. The script now ends the repair session with ``exit``, and its parasitics
step also estimates nets that the SPEF reaches in part. With them, the report sessions
of the unwired case estimated the 3 nets and read FF hold +1.8 ps in every mode (setup
as on the release database). On the ECO build's ``1_apply.odb`` the func report session
estimated 49 nets (23 without wires, the others with old wires short of new pins) and
read the release figures.

Run 015 ran the whole check on both changes (``make eco-timing-check eco-timing-check-bad``
at 4 threads on that run's rebuilt release database, 25 minutes beside the ECO's own
stages). It passed: in both cases every repair session's figures after ``repair_design``
equalled the report session's on a fresh extraction within 0.1 ps in all nine modes and
corners (``ECO check passed: 9 mode and corner figures equal within 0.1 ps``). Each
session of the unwired case estimated its 3 nets and read FF hold +1.8 ps, and the final
case read the figures of the table below in every session. The report sessions took 2.6
to 3.3 minutes and the repair sessions 4.1 to 5.4 minutes at one thread each.

====== ======== ========= ======== ========
Case   Mode     Corner    Setup    Hold
====== ======== ========= ======== ========
final  shift    SS        +377.3   +25.5
final  shift    TT        +498.7   +11.5
final  shift    FF        +558.2   +1.2
final  capture  SS        +25.3    +22.6
final  capture  TT        +265.7   +11.5
final  capture  FF        +389.7   +1.2
final  func     SS        +25.3    +25.5
final  func     TT        +265.7   +11.5
final  func     FF        +389.7   +1.2
====== ======== ========= ======== ========

``make eco-timing-check-bad`` runs the same comparison on ``flow/eco.tcl``'s own report
and repair sessions in func on the unwired case, and it fails as it must. The frozen
report session times the three nets without wire, and its repair session, with no cell
changed, reads the other figures after ``repair_design`` (run 015):

.. code-block:: text

   FAIL func SS hold WNS: -18.9 ps in the report session, 25.5 ps after swaps
   FAIL func TT hold WNS: -19.9 ps in the report session, 11.5 ps after swaps
   FAIL func FF hold WNS: -18.0 ps in the report session, 1.8 ps after swaps
   FAIL func FF hold TNS: -20.1 ps in the report session, 0.0 ps after swaps
   bad input rejected as expected (exit 1)

The frozen report session thus finds func in need of repair where the estimates show
that it meets its margins.

In the earlier run of commit a65a852, beside a 12-thread rebuild, the sessions took the
minutes below at one thread each.

========================== ============ ==========
Session                    Minutes      Threads
========================== ============ ==========
extract                    1.1          1
report, each mode          6.9 to 8.4   1
repair, each mode          10.7 to 13.3 1
========================== ============ ==========

The repair branch's buffers, sizing and legalization did nothing in these runs, since
both cases meet every margin. Its estimates after a step that changes nets, the change
lists and a repair that needs the router are therefore unchecked on this block.

9 Constraints
=============

The constraints are in ps and fF, the units of the kit's Liberty files. Each mode has its
own file (``fde_func.sdc``, ``fde_shift.sdc``, ``fde_capture.sdc``), which sources the
shared parts: clocks (``fde_clocks.sdc``), derates (``fde_derates.sdc``), ports
(``fde_ports.sdc``) and crossings (``fde_crossings.sdc``).

9.1 Clocks
----------

The clocks are defined on their ports, as listed below. Setup uncertainty is 3 % of the
period, hold uncertainty 8 ps.

========== ============ ============ =========== ==========================
Clock      Period (ps)  Setup (ps)   Hold (ps)   Modes
========== ============ ============ =========== ==========================
core_clk   888.9        26.67        8           func, shift, capture
adc_clk    1136.4       34.09        8           func, shift, capture
ring_clk   4000         120          8           func, shift, capture
scan_clk   10000        300          8           shift, capture
========== ============ ============ =========== ==========================

core_clk and adc_clk stay defined in the test modes because the controllers' own
registers run on them.

9.2 Modes
---------

Each mode holds the test inputs by case analysis and closes one side of each clock
switch, as listed below. A switch is the cell that merges the two gated clocks of a
controller (or of the ring mux). It is found by query from the nets ``clk_core``,
``clk_adc`` and ``clk_ring``, and the arc of its closed side is disabled.

========= ============================================ =================================
Mode      Case analysis                                Closed switch side
========= ============================================ =================================
func      test_mode 0, scan_en 0, test_capture_* 0,    none (scan_clk is not defined);
          scan_clk 0, scan_in 0, controller scan       the ring mux passes ring_clk
          gate enables 0
shift     test_mode 1, scan_en 1, test_capture_* 0     core_clk, adc_clk, ring_clk
capture   test_mode 1, scan_en 0, test_capture_* 1     scan_clk at both controllers,
                                                       ring_clk at the ring mux
========= ============================================ =================================

In capture both controllers are timed as passing their two pulses. A pattern enables one
domain only, and the crossings between the domains are bounded in any case.

9.3 Ports
---------

Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output carries 5 fF. The
budgets are counted from the mean clock arrival at the port registers
(``at_mean_arrival``), as listed below. Minimum delays are 0.

=================================== =========== ================ =====================
Ports                               Direction   Clock            Budget (ps)
=================================== =========== ================ =====================
adc_data, adc_valid                 in          adc_clk          500
adc_detect                          out         adc_clk          450
eq_data, eq_valid, eq_block_start   out         core_clk         360
ring_in_*, ring_out_*               in, out     ring_clk         2000 (scan_clk in
                                                                 capture)
test_*, scan_en, scan_in, scan_out  in, out     scan_clk         5000 (shift, capture)
every data port in shift            in, out     scan_clk         5000
=================================== =========== ================ =====================

9.4 Exceptions
--------------

Every exception is listed below with its reason. The mode constraints hold no clock
group, and one false path covers setup, on the scan flops' D pins in shift.

=============================================== ================ =======================================
Exception                                       Modes            Reason
=============================================== ================ =======================================
max delay 888.9 ps between adc_clk and core_clk func, capture    FIFO pointers and entries, clear
registers, no clock latency; no hold check                       handshake, lockup latch of a chain
max delay 1136.4 ps between ring and adc_clk    func, capture    configuration and status handshakes
registers; no hold check
max delay 888.9 ps between ring and core_clk    func, capture    configuration and status handshakes
registers; no hold check
max delay from core_rst_n, adc_rst_n,           all              asynchronous reset pins, bounded by
ring_rst_n (888.9, 1136.4, 4000 ps); no hold                     their domain's period
max delay 10000 ps to scan_out                  func             chains move only in shift
max delay 10000 ps from scan_in to, and to      capture          a chain is loaded and unloaded one
scan_out from, the core_clk and adc_clk                          scan_clk period away from the capture
registers                                                        pulses
max delay 888.9 ps from the controller          shift, capture   the state machine sets the scan gate
registers to their scan gate enables; no hold                    while the tester holds scan_clk low
false path to the D pin of every scan flop      shift            scan_en holds every SE pin at 1, so
                                                                 D is never sampled; the kit's D arcs
                                                                 ignore SE (``make scan-case``)
disabled arcs at the clock switches             shift, capture   section 9.2
case analysis 0 on the scan gate enables        func             the state machines and the ring mux
                                                                 hold the scan gates shut
=============================================== ================ =======================================

The ring registers run on scan_clk in capture, so the ring crossings are bounded against
scan_clk there.

9.5 Derates
-----------

Cells and nets are derated by 5 % early and late. The SRAMs and register files have a
typical view only, so their cell delays are derated by 10 %. Timing figures that rest on
the SRAMs are estimates.

10 Checks
=========

The flow's own checks are listed below. Each fails on a bad input, and each fails if it
cannot run.

======================== ============================== ============================================
Check                    Make target                    Fails on
======================== ============================== ============================================
constraints and supplies ``check-flow``                 an unconstrained endpoint, a register with
                                                        no clock or several clocks, a constraint
                                                        that matches nothing, a missing port delay,
                                                        a supply pin that is not connected, a grid
                                                        whose shapes are not connected, an SRAM that
                                                        is turned, unfixed, off the grid, outside
                                                        the core or overlapping, an illegal placement
floorplan and scan       ``fpcheck``                    starting utilization outside 54 +/- 2 %,
                                                        aspect outside 5 +/- 0.25, a zone above 70 %,
                                                        an SRAM off the south edge, out of order, turned
                                                        or with its pins on the wrong side, a missing
                                                        pin channel, a cell in an SRAM keep-out, a pin
                                                        off its edge, supply pins off M9, signal
                                                        routing above M7, chains other than 16, chain
                                                        lengths more than 5 % apart, a scan flop on no
                                                        chain, a domain change without a lockup latch
placement figures        ``figures``                    an SLVT share above 32 % of cells
scan enable constants    ``scan-case``                  a scan flop whose SE pin is not at 1 under the
                                                        shift constraints or not at 0 under the
                                                        capture constraints, or no scan flop found
bad case                 ``fpcheck-bad``                the floorplan check or the figures accepting
                                                        ``tests/cases/fpcheck/bad.def``
bad case                 ``scan-case-bad``              ``scan-case`` accepting the shift constraints
                                                        with ``scan_en`` held at 0
                                                        (``tests/cases/scan_case``)
======================== ============================== ============================================

``check-flow`` reads the placed block once with each mode's constraints and once with the
flow's. OpenSTA passes no rising edge through a clock gate whose enable or test enable is
held at 1, so registers behind such a gate read as unclocked there. Those findings are
printed as notes, not failures, because sign-off times them.

The bad case is a small DEF with a square outline, a turned SRAM, an SRAM off the south
edge, two SRAMs out of order, a pin on the wrong edge, two SLVT cells of three and no
chain. ``make fpcheck-bad`` passes only if both checks reject it for those reasons.

11 Hand-off views
=================

The views for chip integration are written from the final database into
``build/fde/views/`` by ``make views`` (``flow/views.mk``). Each view is a stage
under ``flow/stage.py``, so it is written again only when its inputs change. The
views are listed below.

============= ============================== ====================== ======================================
View          File                           Script                 Source
============= ============================== ====================== ======================================
layout        ``fde.gds``                    ``flow/gds.py``        copy of ``6_final.gds``
netlist       ``fde.v``                      ``flow/final.tcl``     copy of ``6_final.v``, without tap and
                                                                    filler cells
abstract      ``fde.lef``                    ``flow/view_lef.tcl``  ``write_abstract_lef``, every layer
                                                                    that carries a shape blocked
parasitics    ``fde_ss.spef``,               ``flow/view_spef.tcl`` OpenRCX with the kit's rules, one
              ``fde_tt.spef``,                                      file under each corner's name
              ``fde_ff.spef``
constraints   ``fde_func.sdc``,              ``flow/view_sdc.tcl``  each mode's SDC read on the final
              ``fde_shift.sdc``,                                    database, written by ``write_sdc``
              ``fde_capture.sdc``
timing models ``fde_ss.lib``,                ``flow/view_lib.tcl``  ``write_timing_model``, functional
              ``fde_tt.lib``,                                       mode, one session a corner
              ``fde_ff.lib``
============= ============================== ====================== ======================================

The kit's extraction rules hold a single RC model, so one extraction serves every
corner and is written under each corner's name. The constraints are read with the clock tree marked as built, so the port
budgets count from the mean clock arrival at the port registers of the extracted tree.
Both corners are loaded for this, and the SPEF is read once for each of them.
``write_sdc`` expands the register groups of the crossing constraints into lists of
cells, which makes the functional file far longer than its sources.

Each timing model is written in a session that loads only its own corner, because with
both corners loaded the fast model takes the slow corner's clock-to-output. The model
reads the written functional constraints without their ``set_driving_cell`` and
``set_load`` lines, since ``write_timing_model`` adds the driving cell's delay to every
arc from an input and counted the output load twice. ``write_timing_model`` sets the
derates aside, so the models carry no on-chip variation, and their output arcs carry the
late delay only. Their SRAM arcs rest on the SRAMs' typical view, so figures taken from
them are estimates. ``make views-check`` reads every view back, and the differences it
finds are listed in the integration datasheet (``doc/integration.rst``).

12 Sign-off run
===============

``make signoff-1.0`` builds the block from synthesis to GDS, and then starts ``signoff run
signoff/fde.toml --record``, which writes the run's figures to ``runs/signoff.csv``. The
command reads none of the files that the views or the project's own checks write, so
they run beside it. The command gets all but three of ``NUM_THREADS``, and the views,
their read-back and the own checks share the other three, one thread each. The own
checks read the final database: the clock figures, the routing check's bad case, the
floorplan check, the placement figures, the scan enable constants and the bad case of
each, the clock controller simulations with and without delays, the reset simulation
and the scan shift simulation of the final netlist. Every step runs even when one
before it fails, the command's log is printed at the end, and the target fails if any
step did. ``signoff/fde.toml`` names the files under ``build/fde``, so the target
refuses any other ``BUILD``.
``make signoff`` signs off the current release, 1.1, which section 13 describes, with
the release bars (``--release``); ``ECO_SIGNOFF_MODE=--record`` writes its figures again.

13 Functional ECO
=================

Release 1.1 adds the status register ``st_sync`` (address 0x22, section 4 of the interface
document) to the routed release 1.0 block as an ECO. The stages of sections 1 to 12 stay
as they are and rebuild the release 1.0 database in ``build/fde`` byte for byte, and
``make release-1.0-check`` compares its SHA-256 sums and those of both netlists with
``eco/release_1.0.sha256``. The ECO's stages read that database and write
``build/eco1``. The RTL, model and bench changes are patches in ``eco/st_sync``, which
``flow/eco_source.py`` applies to a copy of the sources in ``build/eco1/src`` before it
regenerates the bench's cases there with the patched generator.

13.1 Gate-level patch
---------------------

The patch is written by hand in ``eco/st_sync/gates.py`` as a list of cells with their
pin connections, the existing pins that move to new nets, and the register that each
new flop follows on its clock leaf and scan chain. It adds 23 cells to the adc side and
the ring side of the status handshake and to the read mux. The cells are listed below.

=========================== ======= ========================================================
Group                       Cells   Function
=========================== ======= ========================================================
source buffers              2       ``sync_phase`` and the detect flag, each buffered at its
                                    register, so that the front end and ``adc_detect``
                                    keep their loads and the buffers drive the long wires
reply register, adc domain  8       ``reply_status[33:32]``, each a scan flop, an inverter
                                    for Q, a load gate and a hold multiplexer (AO21)
status register, ring       6       ``status[33:32]``, each a scan flop, a keep gate and an
                                    OA211 that loads, holds and clears
read mux                    7       address 0x22 decoded from the byte register, and an
                                    OR into the D input of ``read_hold[1:0]``
=========================== ======= ========================================================

The new registers carry the names that synthesis gives them in the patched RTL
(``u_ring.u_adc_cross.reply_status[32]_reg`` and so on), so the sign-off command's
equivalence check pairs them with the synthesized patched RTL (``build/eco1/1_synth.v``,
made by ``flow/synth.tcl`` from the copy). The existing read mux gives zero at 0x22, so
the new term is ORed into ``read_hold[1:0]``'s next state behind the existing logic, and
the two D pins move to the OR gates' outputs. A net and a cell must not share a name,
because Yosys refuses such a netlist.

13.2 Placement, clocks and scan
-------------------------------

``flow/eco_apply.py`` places the patch on the release 1.0 final database. A new cell
goes only onto sites that filler cells hold, so no placed cell moves and the halos, pin
channels and blockages that the flow kept free stay free. Each cell is drawn to the
centre of its nets, each net counting once at the centre of its other pins, over eight
rounds in which the new cells move together (clock nets and nets of more than 40 pins
left out), and then put on the nearest free span in the order of the patch. The two
source buffers stand at their registers and the reply load gates at the reply
registers, so that the long wires are driven by buffers. The filler cells under the new
cells are removed and named in ``build/eco1/1_apply.json``, and the gaps are filled
again after routing.

Each new flop joins the clock leaf and the scan enable net of the register that it
follows, which is a register of its own domain next to it, and takes that register's
place in the scan chain: the register's QN feeds the new flop's SI, and the new flop's
QN feeds what the register fed. The stage walks back along the scan inputs to find
each chain, adds the new flops to the chain lengths of the scan stage's record, and
writes the result in the same format for the shift simulation.

13.3 Routing
------------

Only the nets that the ECO touched are routed. A net is touched when its pins differ
from those in the reference database (the release 1.0 final database) or when one of its
cells is new, moved, turned or of another master, so a timing repair after the ECO is
taken up by the same comparison. The detailed router cannot be confined to chosen nets
of the whole block, so the nets are routed in a scratch copy of the block cut down to a
window around them, and their wires are spliced back. ``flow/eco_route.sh`` runs the
scripts listed below once for each pass.

======================== ======================================================================
Script                   Work
======================== ======================================================================
``eco_window.py``        nets of the pass, their guides from the incremental global router, the
                         window and its scratch copy, and the corner keep-outs
``eco_route.tcl``        detailed route of the scratch copy in single steps: one incremental
                         sweep, then up to ``ECO_ROUTE_STEPS`` steps on the tiles with markers
``eco_splice.py``        the window's wires back into the block; stored access points of the
                         new cells; filler cells, global connection and the placement check
``eco_corner_check.py``  corner spacing of every net routed so far against all metal of the
                         first window, and the router's markers; the nets of the next pass
``compare_routes.py``    nets whose wires differ from the reference, after the last pass
======================== ======================================================================

The window is the box of the nets' guides and pins with a halo of 3 um
(``ECO_WINDOW_HALO``), on the gcell grid, and it becomes the die of the scratch copy.
Every other net is held. It becomes a special net with its wires as fixed shapes, so
the router can neither move it nor needs access to its pins. Only the cells with a pin
on a routed net stay in the scratch copy, since the router computes access for every
class of like cells that holds one of them. The other cells become blockages: their M2
pins and obstructions (scan flops and clock gates) in the whole window, and their M1 and
V1 shapes within 1 um (``ECO_KEEP_REACH``) of a remaining cell, where access vias land.
The scratch copy starts with no stored access points, because the router writes the
points it computes into the masters' stored catalog and crashes there when old and new
entries meet. The router is stepped by hand, because its own schedule rips up every net
of a tile in its 17th and 25th iterations.

The technology LEF gives M2 and M3 a corner-to-corner spacing of 20 nm and M4 to M7 one
of 40 nm, measured in x and in y (``LEF58_CORNERSPACING``), and the deck's M2.S.6 and
M3.S.6 rules want 20 nm Euclidean, which the LEF's rule covers. The router keeps the
rule between routed wires and its checker reports it, but neither holds it against the
fixed shapes of held nets. The corner check (``flow/eco_corners.py``) therefore judges
each pass: a convex corner of a routed net's metal on M2 to M7 that faces a corner of
another net's or cell's metal closer than the layer's spacing in x and in y is a hit.
The metal includes via enclosures and the patches of a wire, which the database's path
iterator leaves out. On the window route of commit 8a2d129, which had no such check and
whose sign-off DRC found one M2.S.6 and one M3.S.6 error, the check finds 21 hits on 13
touched nets (6 on M2, 13 on M3, 2 on M4), both errors among them, and the own deck
check of section 13.4 finds 17 markers in the window.

Each pass after the first routes the nets at the hits again, with every other net held,
and puts a keep-out at each convex corner of held metal within 0.3 um
(``ECO_KEEPOUT_RADIUS``) of a hit. A keep-out is a square blockage on the corner's
diagonal (8 nm on M2 and M3, 24 nm on M4 to M6, 18 nm on M7), so large that the
router's minimum spacing to it keeps a routed corner out of the rule's square. It also
bars the adjacent track beside the held line end, so keep-outs cannot stand at every
held corner. From the second pass on, the held net at a hit is routed as well, since a
net that meets a held corner again tends to meet another one after each further pass.
Where the router leaves a marker at a keep-out, the routed net is held there by its pin
access, and the net that owns the keep-out is routed in the next pass as well. A hit or
a router marker after ``ECO_CORNER_PASSES`` (6) passes fails the stage. Every untouched
net that the stage routes is counted and named by the comparison with release 1.0, and
the settle stage takes the nets of the passes as routed (section 13.4).

Keep-outs were tried in three ways on release 1.0's database before the stage took its
form. The figures come from trials at 12 threads beside other work.

========================================== ========================================================
Keep-outs                                  Result
========================================== ========================================================
2 nm, at every held corner on M2 and M3    58,120 keep-outs; the router left 17 markers at pin
near the touched guides, in the first pass access (spacing and end-of-line keep-out against a
                                           keep-out); failed
near the hits and at every held corner in  22,093 keep-outs in pass 2, where the router left 59
the guides of a later pass's nets          markers; not converged after 6 passes (21 minutes)
near the hits only; nets at a hit and      one touched net met a new held corner after each pass;
owners of keep-outs at markers routed      one hit left after 4 passes
as above, and from the second pass on the  the stage of this section
held net at a hit routed too
========================================== ========================================================

The figures below are from run 016 (``make signoff NUM_THREADS=12`` from an empty build
folder at commit 692140d):

========================= ==================================================================
Step                      Run 016
========================= ==================================================================
pass 1                    window of 190 x 55 gcells, 50 touched nets, 14,218 untouched nets
                          held as 235,498 special shapes; pin access 5 s, route 38 s, 0
                          router violations; 21 corner hits on 13 nets
pass 2                    13 nets, 546 keep-outs; 2 hits, 1 router marker at a keep-out
pass 3                    6 nets, 631 keep-outs; 2 hits
pass 4                    4 nets, 679 keep-outs; no hit and no marker
result                    3 untouched nets moved, 53 nets re-routed as the frozen check
                          counts them
stage ``eco_route``       10.3 minutes, of which each pass's corner check about 40 s
========================= ==================================================================

A new cell has no stored access pattern, and the router aborted on the new cells while
reading the guides (``GuideProcessor::coverPins``) when it routed without pin access. The
router computes one pattern for each class of cells with one master, orientation and
track offsets. The splice therefore gives each new cell the pattern index and the
preferred access points of a placed cell of its class, and it fails when a class has no
placed cell.

Run 015's record lists four earlier ways of routing the ECO. The last of them routed
the touched nets again in the whole block after one window pass (31 minutes, a sweep of
the die), which moved 79 untouched nets, of which the settle stage gave 49 back.

13.4 Check, restore and settle
------------------------------

The check stage runs the router's checker (``flow/eco_check.py``) on the union of the
route's windows with every shape within 2 um of them, and it routes nothing: a marker
away from the checker's tile edges (section 8.10) fails it. The checker sees the
corner spacing between ordinary nets, so it also judges the corner check's work once
the held nets are ordinary again. Since the sign-off DRC judges a sample of the die's
10 um windows, ``make eco-corner-deck`` runs the deck's two corner rules
(``scripts/corner_deck.py``, the M2.S.6 and M3.S.6 lines of the kit's deck) on the
ECO's GDS over the whole union of the windows.

The restore and settle stages serve a check that changes wires, as the routing check of
section 8.10 does with its repair. The restore stage (``flow/eco_restore.py``) gives
each net whose wire the check stage changed, but whose shapes it left as they were, its
wire from before the check. The settle stage (``flow/eco_settle.sh``) gives every
untouched net whose wires differ from release 1.0, other than the nets that the route
stage routed, its release wires back, runs the router's checker on the whole block, and
gives the nets at each marker that the repaired block does not have their repaired
wires again, until a check finds no new marker; its corner rule is that of section
13.3. Both compare the whole wire encoding, patches and taper flags included. Run 015
compared only the first ``count()`` entries of each encoding (the number of points
less two), which left the moved patch of ``u_ring.frame_addr[6]_reg_D`` unseen, and
that net was the 81st that the frozen check counted there. With the check stage
routing nothing, both stages leave the block as it is, and the settle stage ends after
reading its inputs when no other net differs.

In run 016 the check stage took 1.6 minutes (54 markers, all at the tile edges), the
restore stage 0.4 and the settle stage 0.3, and neither changed a net. ``make
eco-corner-deck`` found no marker over the window (0.000 39.900) (108.300 71.250).
``make eco-compare-bad``, ``eco-corners-bad`` and ``eco-corner-deck-bad`` hold the
comparison, the corner check and the deck check to toy blocks that each must reject.

13.5 Timing, final database and GDS
-----------------------------------

The timing stage (section 8.11) times every mode at SS, TT and FF on a fresh extraction
of the settled block. In run 016 every mode met its margins, so the input was kept:

======= ======== ======== ======== ======= ======= =======
Mode    Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
======= ======== ======== ======== ======= ======= =======
shift   +377.3   +498.7   +558.2   +25.5   +11.5   +1.2
capture +25.3    +265.7   +389.7   +22.6   +11.5   +1.2
func    +25.3    +265.7   +389.7   +25.5   +11.5   +1.2
======= ======== ======== ======== ======= ======= =======

The figures are worst slacks in ps, and every total negative slack is 0; they equal
release 1.0's in every mode and corner. No net lacked an extraction, and there were no
slew or capacitance violations. The stage took 3.3 minutes. The repair branch has not
changed a block: in a trial with extra uncertainty it repaired two modes, but its
route did not converge (run 016's record, section 6). The final stage (``flow/final.tcl``) and the GDS stage are those of release 1.0.

13.6 ``make signoff`` minutes
-----------------------------

Run 016 ran ``make signoff NUM_THREADS=12`` on a fresh clone of commit 0ac96c2 in an
empty build folder. Two trials ran at 4 threads beside release 1.0's stages, and
nothing beside the ECO's. Its minutes:

================================== ========= ===================================================
Part                               Minutes   Note
================================== ========= ===================================================
release 1.0, synthesis to final    123.1     detailed route 45.2, global route repair 18.5,
                                             mode repair 14.9, setup repair 14.4
ECO, apply to GDS                  19.5      sections 13.3 to 13.5; the route stage 10.3
patched copy and its synthesis     2.5       ``eco_source`` 0.3, ``eco_synth`` 2.2
sign-off run                       33        ``-j 9``, beside the views and the own checks;
                                             routing was its longest check
================================== ========= ===================================================

``make signoff`` thus took 179 minutes, and the build to the ECO's GDS about 143.

14 Release 1.2
==============

Release 1.2 places and routes release 1.1's function anew, with spare cells in the
base layers (design plan, section 7.3). ``make signoff`` builds it with
``RELEASE=1.2``, which sets the build folder to ``build/r12``, copies and patches the
RTL there as release 1.1's build does (``eco/source.mk``), and reads
``flow/release12.mk`` in place of ``eco/eco.mk``. Releases 1.0 and 1.1 keep their
targets (``make signoff-1.0``, ``make signoff-1.1``), and every change to a stage that
they also run holds only where release 1.2's build sets it. The changes are listed
below with the report that gave each.

============================ ================================= ==========================================
Change                       Setting                           Reason
============================ ================================= ==========================================
spare stage ``3_2_spares``   ``SPARE_*``, chains read its      the spare plan; its domains need the
after global placement       database                          registers' places
chain order                  ``SCAN_SPARES``                   a trial's design-rule repair upsized a
                                                               spare flop that drove the link to the next
                                                               domain's lockup latch (SDFHx1 to SDFHx2,
                                                               overlapping its tie, DPL-0033)
hold repair behind the       ``ECO_HOLD_AFTER_SETUP``,         release 1.0's functional setup repair took
global route repair's setup  global route repair only          hold at FF from 12.0 to 5.7 ps, under the
repair                                                         stage's 12 ps margin (its log)
starting utilization         ``FPCHECK_START``                 counts the spares: the floorplan check
                                                               reads ``3_2_spares.odb``
clock roots placed by the    ``CTS_ROOTS_PLACED``, tree stage  run 017: the tree stage moved the core_clk
spare stage                                                    controller 76 um from its spare flops
spare figures at the end of  the stage's own command           run 017: a reach miss (20.58 um in a pin
the spare stage                                                channel) was found only on the final
                                                               database
incremental route may end    ``GLOBAL_OVERFLOW_LIMIT`` = 8,    run 017, clean build of 68fbdc0: one M2
with overflow                global route repair only          overflow of 1 stopped the stage (GRT-0116)
============================ ================================= ==========================================

The clock roots' move, the pin channels' groups and the overflow bound are
explained in the design plan, section 7.3. In releases 1.0 and 1.1 the three new
settings are empty, and the stages run as before: the tree stage moves the roots
itself, and the incremental global route stops on any overflow.

Floorplan, SRAM places, power grid, constraints and every other setting are
release 1.0's. The sign-off configuration ``signoff/fde_r12.toml`` holds ports, pins,
pin order and outline frozen against ``signoff/fde_r12_pins.def``, which
``scripts/pin_def.py`` writes from release 1.1's final database (``make pin-def``) with
that database's SHA-256 in its header. The sign-off command needs cells in a frozen
start, so the file also holds release 1.1's rows and SRAMs. ``make lef-pins`` compares
release 1.2's hand-off LEF with the same file.
