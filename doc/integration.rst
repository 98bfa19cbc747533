.. =============================================================================
.. integration.rst : datasheet of the fde block for chip integration
.. =============================================================================

===========================
fde integration datasheet
===========================

1. Block
========

fde is the receive synchronizer and frequency-domain equalizer of the chip's IEEE
802.11ad single-carrier receiver, one flat ASAP7 hard block with nine SRAMs. Four
6-bit I/Q samples enter at the west edge on every ``adc_clk`` cycle (880 MHz), and
two equalized chips leave at the east edge on every ``core_clk`` cycle (1.125 GHz),
never stalled. A register ring node on ``ring_clk`` (250 MHz) configures the block,
and ``scan_clk`` (100 MHz) shifts its 16 scan chains. Its function is specified in
the fde specification (fde: single-carrier synchronizer and equalizer) and its ports
and registers in the fde interface.

The block is signed off in releases 1.0, 1.1 and 1.2; sections 1.2 and 1.3 give what
releases 1.1 and 1.2 change. Every other view and figure below is release 1.0's, from
run 013, whose final database is the routed block, which the timing ECO and the
routing check kept unchanged. The release run of the sign-off command
(``signoff run signoff/fde.toml --release``) judged that database and gave SIGNOFF
PASS, with setup and hold in every mode at SS, TT and FF, the electrical limits, DRC,
LVS, power and IR drop among its checks (see below and the README). Each generated
table names the run that made it, and ``make datasheet`` writes them again from a
later database (section 10.3).

.. begin generated status, written by make datasheet

The release run of the sign-off command on run 013 judged the database that these views
were written from and gave SIGNOFF PASS.

Every item of its 29 checks passed. Not applicable: antenna, faults, frozen, levels,
rebuilt.

.. end generated

1.1 Views
---------

The views are written by ``make views`` into ``build/fde/views/`` and are listed
below. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

=============== ===================================== =============================================
View            Files                                 Content
=============== ===================================== =============================================
layout          ``fde.gds``                           final layout, with the SRAMs as empty cells
                                                      of the kit's abstracts that the chip fills
                                                      with the macro layouts
abstract        ``fde.lef``                           outline, signal and supply pins, every
                                                      occupied layer obstructed
netlist         ``fde.v``                             final netlist without tap and filler cells
                                                      and without supply connections
timing models   ``fde_ss.lib``, ``fde_tt.lib``,       functional mode, one model a corner
                ``fde_ff.lib``
parasitics      ``fde_ss.spef``, ``fde_tt.spef``,     one extraction under three names
                ``fde_ff.spef``
constraints     ``fde_func.sdc``, ``fde_shift.sdc``,  each mode written on the final netlist,
                ``fde_capture.sdc``                   self-contained
=============== ===================================== =============================================

The kit's extraction rules hold a single RC model, so the three SPEF files are one
extraction and carry the same parasitics. The timing models cover the functional
mode only. The test modes are timed from the netlist with their SDC.

1.2 Release 1.1
---------------

Release 1.1 adds the read-only status register ``st_sync`` at address 0x22 (fde
interface, section 4), which bring-up software reads over the register ring to see the
sampling phase that the correlator locked and the detect flag. It is an ECO on the
routed release 1.0 block: 23 cells are placed on sites that filler cells held, and
the 50 nets that it touched are routed again in a window around them. Three untouched
nets near them were routed again where a touched net could not keep the corner spacing
otherwise, and every other wire is release 1.0's (run 016). What changes
for integration is listed below. Every other section of this datasheet gives release
1.0's figures, since the generated tables are written from ``build/fde``.

=================== =================================================================================
Item                Release 1.1 against release 1.0
=================== =================================================================================
ports               unchanged: the same names, directions, pin shapes, sides and order, and the same
                    outline (the sign-off command's frozen check)
abstract (LEF)      unchanged: the abstract written from the ECO's final database equals release 1.0's
                    byte for byte (run 016)
registers           0x22 reads ``st_sync``; in release 1.0 it read zero like any unused address
port timing         no net of a port is touched. The flow's worst slacks in every mode and corner
                    equal release 1.0's (run 016). The timing models are written from the ECO's
                    database and read back against its own analysis; they were not compared arc by
                    arc with release 1.0's
scan chains         four new scan flops, each in the place of a register of its domain beside it: 16
                    chains of 1,806 to 1,809 flops (0.17 % apart, release 1.0: 1,806 to 1,807),
                    the same scan ports, and the shift simulation passes on the ECO's netlist
clock trees         the four new flops hang on existing leaves of their domains; core skew 53.6 ps at
                    SS and 52.3 ps at FF, insertion 362.4 to 366.3 ps at SS; adc skew 29.1 and 20.1 ps,
                    insertion 265.3 to 269.9 ps at SS, as in release 1.0 within 0.1 ps (run 016)
power               110.16 mW on the bench's workload at SS (release 1.0: 110.15 mW), and static drop
                    within its limit on both rails (the sign-off command, run 016)
=================== =================================================================================

``make eco-views`` writes release 1.1's views into ``build/eco1/views/``, and
``make eco-views-check`` reads them back as section 10 describes.

1.3 Release 1.2
---------------

Release 1.2 is release 1.1's function placed and routed anew with spare cells in the
base layers, so that a later fix can be made in the metal layers alone (fde design
plan, section 7.3). It is signed off (run 018). What changes for integration is
listed below; the generated tables of the other sections still come from
``build/fde``, release 1.0's build.

=================== =================================================================================
Item                Release 1.2 against release 1.1
=================== =================================================================================
ports               unchanged: the same names, directions, pin shapes, sides and order, and the same
                    outline (the sign-off command's frozen check against release 1.1's DEF); the
                    hand-off LEF's 155 pins equal release 1.1's (``make RELEASE=1.2 lef-pins``)
registers           as release 1.1
placement, routing  new: every cell is placed and routed again, so no view of release 1.1 other than
                    its pins and outline carries over
spare cells         138 groups of INVx2 (2), BUFx4, NAND2x1, NOR2x1, AOI21x1, OAI21x1, XOR2x2 and
                    AO22x1 (LVT), with scan flops of the three domains and plain flops on the free
                    ``core_clk`` and ``adc_clk`` clocks where registers lie near; every input tied
                    low by a cell of its own, outputs open; 306.8 um2, 1.46 % of the cell area;
                    every register within 17.3 um of each type (run 018)
port timing         the timing models are written from release 1.2's database and read back against
                    its own analysis; flow setup slack +24.4 ps at SS and hold +2.6 ps at FF in every
                    mode (release 1.1: +25.3 and +1.2 ps)
scan chains         the scanned spares are stitched into their domains' chains: 16 chains of 1,816 to
                    1,817 flops (0.06 % apart), the same scan ports; the shift simulation passes
clock trees         core skew 65.4 ps, insertion 365.7 to 365.8 ps at SS; adc skew 50.0 ps, insertion
                    278.6 to 278.7 ps at SS (limits 80 and 420 ps)
power               110.81 mW on the bench's workload at SS, static drop within its limit (the
                    sign-off command, run 018)
=================== =================================================================================

``make RELEASE=1.2 views`` writes release 1.2's views into ``build/r12/views/``, and
``make RELEASE=1.2 views-check`` reads them back as section 10 describes.

1.4 Release 1.3
---------------

Release 1.3 is release 1.2 with two mends of the adc side, placed and routed anew
with release 1.2's flow and spare cells. The detector's search takes the largest hit
of a whole repetition (fde acquisition unit, section 5.2), and the front end places
the end marker in the place of the word that ended the packet (fde front end,
section 2.3). What changes for integration is listed below.

=================== =================================================================================
Item                Release 1.3 against release 1.2
=================== =================================================================================
ports               unchanged: names, directions, pin shapes, sides, order and outline (the sign-off
                    command's frozen check against release 1.1's DEF, run 019)
registers           as release 1.2
behaviour           a search that restarts between the strongest path's peak and a weaker one (after a
                    pause of ``adc_valid`` outside a packet or an adc reset) locks the strongest path;
                    a packet that ends with ``adc_valid`` low keeps every window whose chips were all
                    taken; the detection latency of a first hit on the strongest peak is unchanged
placement, routing  new, as for release 1.2
port timing         flow setup slack +17.4 ps at SS and hold +2.7 ps at FF in every mode on the extracted
                    parasitics (release 1.2: +24.4 and +2.6 ps)
clock trees         on the extracted parasitics: core skew 62.5 ps at SS and 59.8 ps at FF, insertion
                    341.4 to 343.7 ps at SS; adc skew 51.8 and 37.9 ps, insertion 258.4 to 261.6 ps
                    at SS (limits 80 and 420 ps, run 019)
power               110.79 mW on the bench's workload at SS (the sign-off command, run 019)
=================== =================================================================================

``make RELEASE=1.3 views`` writes release 1.3's views into ``build/r13/views/``, and
``make RELEASE=1.3 views-check`` reads them back as section 10 describes.

2. Outline and floorplan
========================

The block is a 5:1 strip between the transmit baseband to the north and the
front-end control block to the south, and its outline is fixed. Signal pins stand on
the west edge (converter and ring input), the east edge (equalized chips and ring
output) and in a group of 40 um at the middle of the north edge (clocks, resets and
test). The south edge carries no pin. The abstract obstructs M1 to M9 over the whole
die, so the top routes nothing across the block and connects only at its pins.

.. begin generated outline, written by make datasheet

The outline of run 013 is given below.

=========== ======================================
Item        Value
=========== ======================================
Die         473.094 x 97.740 um, origin at (0, 0)
Core        (2.160, 2.160) to (470.934, 95.580) um
Orientation R0, as drawn in the LEF
=========== ======================================

The SRAMs of run 013 stand on the south edge as listed below (lower left corner).

================== ================= ======= ============= ====== ========
Instance           Macro             x (um)  Size (um)     Orient Clock
================== ================= ======= ============= ====== ========
u_acq.corr_dly     fakeregfile_32x46 37.152  6.08 x 16.80  MY     adc_clk
u_blkbuf.blk_buf0  fakeram7_256x32   105.840 8.36 x 42.00  R0     core_clk
u_blkbuf.blk_buf1  fakeram7_256x32   116.370 8.36 x 42.00  MY     core_clk
u_chanest.resp_acc fakeregfile_64x64 131.814 8.36 x 28.00  MY     core_clk
u_fwd.fwd_dly0     fakeram_256x64    192.780 16.72 x 42.00 R0     core_clk
u_fwd.fwd_dly1     fakeram_256x64    211.626 16.72 x 42.00 MY     core_clk
u_binmul.coef      fakeram_256x64    298.566 16.72 x 42.00 R0     core_clk
u_inv.inv_dly0     fakeram_256x64    378.918 16.72 x 42.00 R0     core_clk
u_inv.inv_dly1     fakeram_256x64    397.764 16.72 x 42.00 MY     core_clk
================== ================= ======= ============= ====== ========

.. end generated

3. Pins
=======

.. begin generated pins, written by make datasheet

The signal pins of run 013 are listed below by edge, south to north on the west and east
edges and west to east on the north edge. Each position is the centre of the pin along
its edge, and a bus runs from bit 0. The M4 and M5 pins are 0.024 um wide and reach
0.084 um into the die.

===== ================== ====== ===== ==== ==============================
Edge  Port               Dir    Layer Axis Position (um)
===== ================== ====== ===== ==== ==============================
west  ring_in_data[7:0]  input  M4    y    14.124 to 17.148, step 0.432
west  ring_in_valid      input  M4    y    17.580
west  ring_clk           input  M4    y    18.012
west  ring_rst_n         input  M4    y    18.444
west  adc_detect         output M4    y    18.876
west  adc_rst_n          input  M4    y    19.308
west  adc_clk            input  M4    y    19.740
west  adc_valid          input  M4    y    20.172
west  adc_data[47:0]     input  M4    y    20.604 to 40.908, step 0.432
north scan_in[15:0]      input  M5    x    223.212 to 229.692, step 0.432
north test_mode          input  M5    x    230.124
north scan_en            input  M5    x    230.556
north test_capture_core  input  M5    x    230.988
north test_capture_adc   input  M5    x    231.420
north core_rst_n         input  M5    x    231.852
north core_clk           input  M5    x    232.284
north scan_clk           input  M5    x    232.716
north scan_out[15:0]     output M5    x    233.148 to 239.628, step 0.432
east  eq_data[39:0]      output M4    y    46.092 to 62.940, step 0.432
east  eq_valid           output M4    y    63.372
east  eq_block_start     output M4    y    63.804
east  ring_out_valid     output M4    y    64.236
east  ring_out_data[7:0] output M4    y    64.668 to 67.692, step 0.432
===== ================== ====== ===== ==== ==============================

.. end generated

4. Power
========

4.1 Grid and supply pins
------------------------

The block is fed from above. The chip's bumps land on the block's M9 straps, which
are its VDD and VSS pins, and the current passes down through M8 to M5 to the cell
rails. The layers of the grid are given in the Implementation flow, section 5.1. The
abstract obstructs M9 as well, so the chip connects to these pins from above, at its
bumps.

.. begin generated supply, written by make datasheet

The supply pins of run 013 are the full-height M9 straps listed below (x of the left
edge of each strap).

==== ===== ====== ========== ========== ==============
Rail Layer Straps Width (um) Pitch (um) x (um)
==== ===== ====== ========== ========== ==============
VDD  M9    43     1.60       10.80      8.56 to 462.16
VSS  M9    44     1.60       10.80      5.36 to 469.76
==== ===== ====== ========== ========== ==============

The static IR analysis feeds each rail at the points listed below, three M8 crossings
under each assumed bump, in two rows of bumps.

==== ===== =========================== ===================
Rail Bumps Bump x (um)                 Feed points y (um)
==== ===== =========================== ===================
VDD  11    9.36 to 441.36, step 43.20  20.32, 26.80, 33.28
VDD  11    30.96 to 462.96, step 43.20 65.68, 72.16, 78.64
VSS  11    27.76 to 459.76, step 43.20 17.12, 23.60, 30.08
VSS  11    6.16 to 438.16, step 43.20  68.96, 75.44, 81.92
==== ===== =========================== ===================

Sign-off's static analysis of run 013 gave the drops below at SS (0.63 V), with 110.2 mW
on the workload, of which the SRAMs drew 48.3 mW.

==== =============== ======== ========= ============== =======================================
Rail Worst drop (mV) Drop (%) Limit (%) Limit used (%) Worst point (um)
==== =============== ======== ========= ============== =======================================
VDD  16.8            2.66     3         89             u_acq.corr_dly.u_macro (40.192, 10.704)
VSS  14.3            2.27     3         76             u_acq.corr_dly.u_macro (40.192, 9.936)
==== =============== ======== ========= ============== =======================================

The block leaves 0.34 % (2.1 mV) on VDD and 0.73 % (4.6 mV) on VSS of the limit to the
levels above it (run 013).

.. end generated

4.2 Share of the drop limit
---------------------------

The drops of a hierarchy add, so the 3 % static IR limit covers the block and the
chip's path to its bumps together. The block's analysis feeds ideal supplies at the
assumed bumps, so the drop in the chip's bumps, package and grid above the M9 straps
must fit within what the block leaves of the limit, or the limit must be split
between the levels. The bumps assumed above are the block's requirement on the bump
map. A sparser map must be analysed again with ``[power] sources`` of the sign-off
configuration changed to the real bumps.

5. Clocks
=========

Each clock, its pin and the root that drives its registers are listed below.

=========== ========== ========== ============ ===========================================
Clock       Frequency  Period     Pin          Root
=========== ========== ========== ============ ===========================================
core_clk    1.125 GHz  888.9 ps   north centre controller ``u_core_ctrl``
adc_clk     880 MHz    1136.4 ps  west         controller ``u_adc_ctrl``
ring_clk    250 MHz    4000 ps    west         clock select ``u_ring_mux``
scan_clk    100 MHz    10000 ps   north centre all three roots, test modes only
=========== ========== ========== ============ ===========================================

The three functional clocks are asynchronous to one another. The specification
allows at most 80 ps of skew in each fast domain and at most 420 ps of insertion
delay through each controller, so that the neighbours that share ``core_clk`` and
``adc_clk`` can match it. A neighbour balances its own tree against the latency from
the block's clock pin given in the second table.

.. begin generated clocks, written by make datasheet

The skew and insertion delay of run 013 are listed below, one row for each clock root
and corner. Insertion counts from the clock pin of the gate that passes the mode's clock
in the controller to the latest register, and the skew is the same in every mode. The
ring clock select is not judged.

======== =========== ====== ========= ========= ====================================
Clock    Root        Corner Registers Skew (ps) Insertion (ps), func, shift, capture
======== =========== ====== ========= ========= ====================================
core_clk u_core_ctrl SS     22488     53.6      362.5, 366.3, 362.4
core_clk u_core_ctrl FF     22488     52.3      259.4, 262.0, 259.3
adc_clk  u_adc_ctrl  SS     6184      29.1      265.4, 269.9, 265.3
adc_clk  u_adc_ctrl  FF     6184      20.1      174.4, 177.5, 174.3
ring_clk u_ring_mux  SS     267       32.2      \-, \-, \-
ring_clk u_ring_mux  FF     267       24.8      \-, \-, \-
======== =========== ====== ========= ========= ====================================

The functional timing models of run 013 give the latency from each clock pin to its
earliest and latest register below (rising edge, extracted parasitics, no derate).

========= ====== ============= ===========
Clock pin Corner Earliest (ps) Latest (ps)
========= ====== ============= ===========
adc_clk   SS     244.6         284.9
core_clk  SS     306.4         380.1
ring_clk  SS     111.5         154.0
adc_clk   TT     192.7         225.0
core_clk  TT     244.5         302.6
ring_clk  TT     90.2          126.9
adc_clk   FF     165.7         194.3
core_clk  FF     211.2         267.9
ring_clk  FF     79.6          113.7
========= ====== ============= ===========

.. end generated

The skew and insertion figures of run 013 above were made by ``make clock-figures``
when it still estimated the clock wires from the placement (M5 wire model), while
the latencies come from the extracted parasitics. The two differ by the wire
estimate and by the path from the pin to the controller. ``make clock-figures`` now
reads a routed database with the SPEF that the final stage writes beside it, and
fails without it. Release 1.3's figures from it are given in section 1.4.

6. Port timing
==============

6.1 Budgets
-----------

The constraints give every port a budget against the clock of its interface, listed
below. A budget counts from the clock as it arrives at the port registers, not from
the edge at the block's clock pin, so a neighbour that times from its own launch
register sees the budget shifted by the difference of the two trees. An input may
change as late as its budget after that arrival, and an output is valid its budget
before the next one.

.. begin generated budgets, written by make datasheet

The port budgets below are those of the written constraints of run 013. Each counts from
the clock's arrival at one register near the middle of the port registers' arrivals (the
reference pin of the SDC), given at SS and FF as the mean of its early and late arrival.
The arrival counts from the ideal edge ahead of the BUFx4 driving cell that the
constraints put on every input, the clock pins included.

================================================================ ======= === ======== ======== ======== =============== ===============
Ports                                                            Mode    Dir Clock    Max (ps) Min (ps) Arrival SS (ps) Arrival FF (ps)
================================================================ ======= === ======== ======== ======== =============== ===============
adc_data, adc_valid                                              func    in  adc_clk  500      0        291.1           189.0
adc_detect                                                       func    out adc_clk  450      0        291.1           189.0
eq_block_start, eq_data, eq_valid                                func    out core_clk 360      0        369.6           244.7
ring_in_data, ring_in_valid                                      func    in  ring_clk 2000     0        172.9           114.5
ring_out_data, ring_out_valid                                    func    out ring_clk 2000     0        172.9           114.5
adc_data, adc_valid                                              capture in  adc_clk  500      0        291.1           188.9
adc_detect                                                       capture out adc_clk  450      0        291.1           188.9
eq_block_start, eq_data, eq_valid                                capture out core_clk 360      0        369.5           244.7
ring_in_data, ring_in_valid                                      capture in  scan_clk 2000     0        221.9           148.6
ring_out_data, ring_out_valid                                    capture out scan_clk 2000     0        221.9           148.6
scan_en, scan_in, test_capture_adc, test_capture_core, test_mode capture in  scan_clk 5000     0        221.9           148.6
scan_out                                                         capture out scan_clk 5000     0        221.9           148.6
every input                                                      shift   in  scan_clk 5000     0        365.5           242.6
every output                                                     shift   out scan_clk 5000     0        365.5           242.6
================================================================ ======= === ======== ======== ======== =============== ===============

.. end generated

6.2 Timing at the pins
----------------------

Counted from the edge at the block's clock pin, the ports need the setup and hold
times and give the clock-to-output delays below. A negative setup time means that the
data may arrive after the edge. The block's figures include the constraints' 5 %
derates (10 % on the SRAMs). The timing models carry no derate and give the model's
figures, so the chip's analysis must add its own on-chip variation to them.

.. begin generated porttiming, written by make datasheet

The inputs of run 013 need the setup and hold times below, each the worst bit of its
port.

============= ======== ====== ================= ================= ================ ================
Port          Clock    Corner Setup, block (ps) Setup, model (ps) Hold, block (ps) Hold, model (ps)
============= ======== ====== ================= ================= ================ ================
adc_data      adc_clk  SS     -76.4             -95.9             172.1            153.3
adc_valid     adc_clk  SS     -94.5             -112.3            180.2            161.5
ring_in_data  ring_clk SS     4.3               -6.5              95.1             85.1
ring_in_valid ring_clk SS     3.5               -6.9              82.9             72.3
adc_data      adc_clk  TT     -81.1             -95.4             153.8            139.1
adc_valid     adc_clk  TT     -90.2             -103.7            156.0            141.9
ring_in_data  ring_clk TT     -12.4             -20.6             80.5             72.4
ring_in_valid ring_clk TT     -12.5             -20.7             69.0             60.5
adc_data      adc_clk  FF     -85.2             -97.1             142.9            130.8
adc_valid     adc_clk  FF     -90.3             -101.6            142.1            130.4
ring_in_data  ring_clk FF     -20.6             -27.7             77.3             70.4
ring_in_valid ring_clk FF     -20.6             -27.8             65.8             58.5
============= ======== ====== ================= ================= ================ ================

The outputs of run 013 change within the clock-to-output delays below at 5 fF, the
latest and the earliest bit of each port.

============== ======== ====== ================== ================== ==================== ====================
Port           Clock    Corner Latest, block (ps) Latest, model (ps) Earliest, block (ps) Earliest, model (ps)
============== ======== ====== ================== ================== ==================== ====================
adc_detect     adc_clk  SS     449.9              428.2              380.5                419.9
eq_block_start core_clk SS     492.1              468.4              424.5                466.0
eq_data        core_clk SS     565.0              537.9              459.7                505.9
eq_valid       core_clk SS     522.7              497.5              445.5                491.2
ring_out_data  ring_clk SS     547.6              521.2              446.5                489.9
ring_out_valid ring_clk SS     523.4              498.2              447.8                494.8
adc_detect     adc_clk  TT     334.2              318.0              286.6                315.6
eq_block_start core_clk TT     380.9              362.5              330.8                362.3
eq_data        core_clk TT     426.8              406.2              351.0                385.5
eq_valid       core_clk TT     397.7              378.5              342.4                376.6
ring_out_data  ring_clk TT     419.9              399.7              333.3                366.1
ring_out_valid ring_clk TT     397.5              378.4              338.1                372.9
adc_detect     adc_clk  FF     272.0              258.8              235.1                258.7
eq_block_start core_clk FF     323.4              307.7              280.7                307.0
eq_data        core_clk FF     359.7              342.4              293.2                321.8
eq_valid       core_clk FF     332.3              316.2              287.7                316.0
ring_out_data  ring_clk FF     346.5              329.7              269.5                295.9
ring_out_valid ring_clk FF     326.2              310.4              274.8                302.8
============== ======== ====== ================== ================== ==================== ====================

.. end generated

The model's output arcs carry the late clock-to-output delay only. A hold check at
the neighbour that reads an output through the model therefore sees the output change
later than the block does, as listed in section 10.2. Such a check must use the block's
earliest figure above, or time the block from its netlist and SPEF.

7. Test
=======

7.1 Modes
---------

Each mode is selected by the test inputs, as listed below. The clock controllers
run on ``core_clk`` and ``adc_clk``, so both clocks must run in every mode.

======== ================================================ =================================
Mode     Inputs                                           Clocks of the registers
======== ================================================ =================================
func     ``test_mode`` 0, ``scan_en`` 0, ``scan_clk`` 0   ``core_clk``, ``adc_clk``,
                                                          ``ring_clk``
shift    ``test_mode`` 1, ``scan_en`` 1                   ``scan_clk`` through both
                                                          controllers and the ring select
capture  ``test_mode`` 1, ``scan_en`` 0, one of           two pulses of ``core_clk`` or
         ``test_capture_core`` and ``test_capture_adc``   ``adc_clk``, ring registers on
         at 1                                             ``scan_clk``
======== ================================================ =================================

7.2 Tester sequence
-------------------

Each controller switches its domain between the functional clock and ``scan_clk``
by a state machine on the functional clock, with both gates closed across every
switch. The tester drives it as follows, with edges counted as rising edges of the
domain's functional clock after the input changes:

1. With ``scan_clk`` low, raise ``test_mode`` and ``scan_en``. The last functional
   pulse comes at edge 3 and the scan gate opens after edge 5, and ``scan_clk`` must
   stay low for at least 10 ns.
2. Shift at up to 100 MHz for as many ``scan_clk`` cycles as the longest chain holds
   flops (table of section 7.3), loading the next pattern while the last response is
   unloaded.
3. Set the capture enable of the one domain that the pattern tests
   (``test_capture_core`` or ``test_capture_adc``) no later than the next step, and
   hold it until ``scan_en`` rises again.
4. With ``scan_clk`` low, lower ``scan_en``. The scan gate closes after edge 3, and
   the domain gets exactly two full functional pulses at edges 6 and 7. The second
   ends at most 8.5 ns after the fall in the ``adc_clk`` domain. The other domain
   gets none.
5. To capture into the ring registers, pulse ``scan_clk`` once, no earlier than
   10 ns after ``scan_en`` fell.
6. With ``scan_clk`` low, raise ``scan_en`` and keep ``scan_clk`` low for 10 ns. The
   scan gate opens after edge 3, and the next shift (step 2) unloads the response.
7. To leave test, lower ``test_mode`` with ``scan_clk`` low. The scan gate closes
   after edge 3 and the first functional pulse comes at edge 6.

``test_mode``, ``scan_en`` and the capture enables change only while ``scan_clk`` is
low, and ``core_rst_n`` and ``adc_rst_n`` stay high in the test modes. The controller
simulations show exactly two full pulses per capture and no pulse shorter than 45 %
of the functional period (Clocking, resets and memories, section 6.2).

7.3 Scan chains
---------------

Every register except the controllers' own, the reset synchronizers and the first
stage of each synchronizer is a scan flop with an inverting output, so a chain of odd
length returns its pattern inverted. A lockup latch stands wherever a chain passes
from one clock tree to the next, clocked by the tree of the flop before it.

.. begin generated chains, written by make datasheet

The chains of run 013 are listed below (28,903 scan flops, lengths 1,806 to 1,807). A
chain marked inverted returns the complement of what was shifted in.

===== =========== ============ ===== ========================= ======= ========
Chain Input       Output       Flops Clocks, in order          Lockups Inverted
===== =========== ============ ===== ========================= ======= ========
0     scan_in[0]  scan_out[0]  1806  adc_clk                   0       no
1     scan_in[1]  scan_out[1]  1806  adc_clk                   0       no
2     scan_in[2]  scan_out[2]  1807  adc_clk                   0       yes
3     scan_in[3]  scan_out[3]  1806  adc_clk ring_clk core_clk 2       no
4     scan_in[4]  scan_out[4]  1807  core_clk                  0       yes
5     scan_in[5]  scan_out[5]  1806  core_clk                  0       no
6     scan_in[6]  scan_out[6]  1807  core_clk                  0       yes
7     scan_in[7]  scan_out[7]  1806  core_clk                  0       no
8     scan_in[8]  scan_out[8]  1806  core_clk                  0       no
9     scan_in[9]  scan_out[9]  1807  core_clk                  0       yes
10    scan_in[10] scan_out[10] 1806  core_clk                  0       no
11    scan_in[11] scan_out[11] 1807  core_clk                  0       yes
12    scan_in[12] scan_out[12] 1806  core_clk                  0       no
13    scan_in[13] scan_out[13] 1807  core_clk                  0       yes
14    scan_in[14] scan_out[14] 1806  core_clk                  0       no
15    scan_in[15] scan_out[15] 1807  core_clk                  0       yes
===== =========== ============ ===== ========================= ======= ========

The lockup latches of run 013 are listed below.

=============== ===== ========== ==================================== =======================================================================
Latch           Chain Clocked by After                                Before, clocked by
=============== ===== ========== ==================================== =======================================================================
scan_lockup_3_0 3     adc_clk    u_fifo.u_req_sync.sync_out_reg       u_ring.byte_data[1]_reg (ring_clk)
scan_lockup_3_1 3     ring_clk   u_ring.u_core_cross.xfer_data[9]_reg u_chanest.u_corr_q.g_stage[6].u_stage.g_even.line[9][26]_reg (core_clk)
=============== ===== ========== ==================================== =======================================================================

.. end generated

The shift simulation of the routed netlist of run 013 (``make scan-sim``) returned
every chain's pattern at its length and polarity. Capture was not simulated, and the
simulation has no cell delays, so the shift paths' hold and the lockup latches rest
on the shift-mode timing analysis.

8. Resets
=========

Each domain has its own active-low reset pin, asserted asynchronously and released
through a two-stage synchronizer in its domain. The pins need no timing relation to
any clock, and their paths to the synchronizers are bounded by one period of their
domain. A reset of one domain alone is allowed at any time, and no port accepts a
transfer while the logic behind it is in reset. The behaviour of each reset is
listed below.

============== ========== ===================================================================
Pin            Domain     Behaviour
============== ========== ===================================================================
``core_rst_n`` core_clk   ``eq_valid`` falls by the second ``core_clk`` edge after the pin
                          falls, and a block being output is cut. The core leaves reset on
                          the third edge after release. The crossing FIFO is cleared, and
                          the rest of the current packet is dropped. A packet whose
                          estimation field start reaches the core after the clear has
                          ended is received whole.
``adc_rst_n``  adc_clk    ``adc_detect`` falls by the second ``adc_clk`` edge after the pin
                          falls. Samples are ignored, windows already complete are still
                          output, and the correlator output stays invalid for 65 words
                          after release.
``ring_rst_n`` ring_clk   ``ring_out_valid`` falls by the second ``ring_clk`` edge after the
                          pin falls. After release the node waits for ``ring_in_valid`` low,
                          so a frame that starts within three ``ring_clk`` cycles of the
                          release is dropped whole. The registers return to their reset
                          values.
============== ========== ===================================================================

A block on ``eq_data`` is whole only if 224 valid pairs follow ``eq_block_start``.
The outcome of each reset in mid-traffic is given in the fde specification, section
3.3.

9. SRAMs
========

The nine SRAMs are the kit's macros, whose Liberty views are typical only (0.70 V,
25 C). Their timing in every corner and their power are therefore estimates. Timing
uses the typical clock-to-output of 218 ps with a 10 % derate at every corner (fde
specification, section 6), and the power below uses the typical energies without
scaling to the corner's supply.

.. begin generated srams, written by make datasheet

The SRAM figures are listed below. Sign-off's power of run 013 is each instance's on the
workload at SS. The energies and leakage are those of the macro's Liberty view, whose
clock energy has no read or write condition, so a read and a write cost the same clock
energy and a write adds the toggle energy of each data bit that changes. Clocked every
cycle, a macro draws the power in the Full column. The IR column is the specification's
figure for the IR analysis.

======== ================= ======== ============= =========================== ==================== ============ ========= =======
Instance Macro             Clock    Sign-off (mW) Clock energy per cycle (pJ) Data bit toggle (pJ) Leakage (uW) Full (mW) IR (mW)
======== ================= ======== ============= =========================== ==================== ============ ========= =======
corr_dly fakeregfile_32x46 adc_clk  4.88          5.38                        0.013                128.9        4.86      1
blk_buf0 fakeram7_256x32   core_clk 3.16          2.69                        0.013                128.9        3.16      3
blk_buf1 fakeram7_256x32   core_clk 3.16          2.69                        0.013                128.9        3.16      3
resp_acc fakeregfile_64x64 core_clk 6.19          5.38                        0.013                128.9        6.18      1
fwd_dly0 fakeram_256x64    core_clk 1.30          2.69                        0.013                128.9        3.16      3
fwd_dly1 fakeram_256x64    core_clk 1.30          2.69                        0.013                128.9        3.16      3
coef     fakeram_256x64    core_clk 3.16          2.69                        0.013                128.9        3.16      3
inv_dly0 fakeram_256x64    core_clk 1.08          2.69                        0.013                128.9        3.16      3
inv_dly1 fakeram_256x64    core_clk 1.08          2.69                        0.013                128.9        3.16      3
======== ================= ======== ============= =========================== ==================== ============ ========= =======

.. end generated

Sign-off's figures follow from the workload's toggle rates on each macro's clock and
data pins, so a macro whose clock runs every cycle draws close to its Full figure.
The IR analysis of the specification took 3 mW for each 256-word macro and 1 mW for
each smaller one, while the register files drew about 5 and 6 mW on the workload
(run 012), so the drop around ``corr_dly`` and ``resp_acc`` is estimated from their
Liberty power, not from the specification's figure.

10. View read-back
==================

10.1 Checks
-----------

``make views-check`` reads every view back with the tool that an integrator would
use and fails on any mismatch, as listed below. ``make views-check-bad`` feeds each
check one fault and requires its rejection.

=============== ========================================= ==============================================
View            Read-back                                 Fails on
=============== ========================================= ==============================================
constraints     OpenSTA with the final netlist, the       an object that matches nothing, a ``source``
                corner's SPEF and the kit's Liberty,      or a path in the file, a worst slack of any
                setup at SS and hold at FF                path group more than 1 ps from the flow's
                                                          own session, a different count of
                                                          unconstrained endpoints
timing models   OpenSTA with the model in a wrapper,      a port slack more than 1 ps from the block
                against the netlist, SPEF and functional  timed without derates, a port without an arc
                constraints at the same corner
abstract        OpenROAD reads the LEF as a library cell  a size other than the die or the frozen
                beside the final database                 outline, a pin shape, side, layer, direction
                                                          or use other than in the database, any part
                                                          of M1 to M7 not obstructed
=============== ========================================= ==============================================

The kit's clock gate views carry a ``when`` condition on the falling arcs of
``ICGx*``. OpenSTA then drops the gate's rising arc wherever a mode holds the enable
at 1, which the functional and capture modes do at the ring clock select, and the
ring registers go untimed. The read-back therefore reads the kit's Liberty files
with those conditions removed, as the flow does (Implementation flow, section 8.5),
and the chip's analysis must do the same. Read as shipped (``READ_KIT_AS_SHIPPED=1
make views-check-sdc-func``, run 012), the functional constraints left 470 endpoints
unconstrained and no ``ring_clk`` path group, with the same worst slacks.

10.2 Results
------------

.. begin generated readback, written by make datasheet

Each mode's written constraints, read into a fresh OpenSTA with the netlist and SPEF of
run 013, gave the worst slacks below against the flow's own session.

======= ========= ========= ============== =========== =======================
Mode    Check     Flow (ps) Read-back (ps) Path groups Unconstrained endpoints
======= ========= ========= ============== =========== =======================
func    setup, SS 25.289    25.289         4           0
func    hold, FF  1.230     1.230          3           0
shift   setup, SS 377.272   377.272        4           0
shift   hold, FF  1.230     1.230          3           0
capture setup, SS 25.289    25.289         4           0
capture hold, FF  1.230     1.230          3           0
======= ========= ========= ============== =========== =======================

Each corner's timing model of run 013, read into OpenSTA in a wrapper, reproduced the
block timed without derates within the figure of the third column at every port. Against
the block's own derated analysis the model gains the slack in the other columns, the
most at any port of each kind, which is the difference to allow for.

====== ===== ==================== ================ =============== ================= ================
Corner Ports Without derates (ps) Input setup (ps) Input hold (ps) Output setup (ps) Output hold (ps)
====== ===== ==================== ================ =============== ================= ================
SS     110   0.32                 19.6             18.8            27.2              46.9
TT     110   0.32                 14.3             14.7            20.6              34.8
FF     110   0.33                 11.9             12.1            17.4              28.7
====== ===== ==================== ================ =============== ================= ================

The abstract of run 013 read back as below.

============ ========================================================================================
Item         Result
============ ========================================================================================
Size         473.094 x 97.740 um, die 473.094 x 97.740 um
Pins         155, every shape as in the database
Obstructions M1 100 %, M2 100 %, M3 100 %, M4 100 %, M5 100 %, M6 100 %, M7 100 %, M8 100 %, M9 100 %
============ ========================================================================================

.. end generated

10.3 Rebuilding
---------------

On a new final database (``build/fde/6_final.odb`` with its DEF, netlist and GDS),
the views, their read-back and this datasheet are written again as follows:

1. ``make views`` writes the views. ``make -o build/fde/6_final.odb -o
   build/fde/6_final.gds views`` keeps make from rebuilding a database that was
   copied in.
2. ``make -j3 views-check`` and ``make views-check-bad`` read them back.
3. ``make clock-figures CLOCKED=build/fde/6_final.odb`` and the sign-off run
   (``signoff run signoff/fde.toml``) measure the same database.
4. ``make datasheet DATASHEET_RUN=NNN`` writes the generated tables from those
   outputs, and refuses a sign-off output that judged another database
   (``SIGNOFF_OUT`` names its folder, ``build/signoff/fde`` by default).

11. Known limits
================

The limits known at run 013 are listed below.

* The transform datapath is 8 bits wide. The equalizer's error vector magnitude is
  then about -15 dB on a flat channel and -11 dB on the bench's multipath channel at
  25 dB SNR (fde specification, section 7.1), which serves pi/2-BPSK and QPSK but
  not 16-QAM.
* The SRAM views are typical only, so every timing and power figure that rests on
  them is an estimate, and the GDS holds no SRAM layout.
* One RC model serves every corner.
* The timing models carry no on-chip variation and give outputs their late delay
  only (sections 6.2 and 10.2). They cover the functional mode only.
* The kit's clock gate Liberty files must be read without their ``when`` conditions
  (section 10.1).
* The skew and insertion figures of releases 1.0 to 1.2 rest on estimated clock wires
  (section 5). Release 1.3's come from the extracted parasitics (section 1.4).
* The scan chains were simulated without cell delays. The clock controllers were
  simulated with the routed block's SDF delays at SS and FF (``make occ-sdf``).
