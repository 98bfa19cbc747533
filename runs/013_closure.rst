=========================================================
Run 013: shift constraints, global route repair, routing
=========================================================

This run took the frozen RTL from synthesis through the flow of commit 89a8649 and
later, in a build folder that started empty, with 12 threads. It was the first run
with the shift constraints that drop the scan flops' D checks (``make scan-case``),
hold repair at TT as well as SS and FF, a slew margin of 10 % before routing, the
global route repair stage (``5_1_repair``) and the ECO's threshold voltage swaps. An
earlier start of the same run on another machine was lost at tree repair with that
machine, and it left nothing but the stage figures, which this run repeated to the
last digit. The stages up to the global route repair ran on commit 1f3ce01 and the
later ones on d0bb353, which holds the same stage files. The final stage, the GDS
and the sign-off run took commit 6c43594 in a second build folder (section 7),
whose one change to a stage file, an extra hold repair in the ECO, was taken back
without having run (section 3). The current flow therefore rebuilds this database.

1. Stages
=========

The stage minutes below are those that ``flow/stage.py`` printed.

========================== ======= ==============================================
Stage                      Minutes Result
========================== ======= ==============================================
synthesis                  4.3     104,310 cells, W = 8
floorplan, pins, grid      0.4     \-
scan, global placement,    3.4     16 chains of 1,806 to 1,807 flops, 2 lockup
chains                             latches
design-rule repair         5.5     150 tie-high and 158 tie-low cells
setup repair               26.6    WNS -19.3 ps, TNS -0.21 ns, hold -7.6 ps
detailed placement         1.6     \-
clock trees                6.0     \-
tree repair                14.6    WNS -1.4 ps, hold +1.2 ps, 118,028 cells,
                                   2.9 % SLVT
mode repair                30.4    368 cells added (266 shift, 98 capture,
                                   4 func); every mode met with placement
                                   estimates
global route               9.5     no overflow, 600 mm; WNS -37.3 ps, hold
                                   -22.7 ps
global route repair        33.3    1,910 cells added; setup +0.1 ps, hold
                                   +5.6 ps (FF) on the global route (section 3)
detailed route             125.1   0 violations after 5 iterations, 406 mm,
                                   1,036,302 vias
timing ECO                 11.9    every mode met its margins on the routed
                                   block, so the input was kept (section 5)
routing check              6.0     422 markers, all at the checker's tile edges;
                                   input kept (section 6)
final                      8.4     \-
GDS                        0.6     \-
========================== ======= ==============================================

The stages from synthesis to GDS took 282 minutes with the routing check, 4.7 hours.
Detailed routing took 125 minutes, 20 more than in run 012, with the global route
repair's 1,910 extra cells: pin access 10.4 minutes and iterations of 35.5, 48.2,
18.2, 10.1 and 0.1 minutes (28,368, 2,378, 1,278, 15 and 0 violations), at a peak of
20.4 GB. Run 012's timing ECO had not ended after more than two hours of re-routing;
this run's took 11.9 minutes, since it had nothing to repair.

2. Shift constraints and the hold buffers of shift
==================================================

The kit's scan flops carry setup and hold arcs on D that do not depend on SE, so
case analysis on ``scan_en`` does not remove them, and run 012's mode repair put
796 hold buffers on shift paths. The shift constraints now hold a false path to the
D pin of every scan flop (Implementation flow, section 9.4), with
``make scan-case`` as its proof: under the shift constraints every one of the
28,903 scan flops has SE at constant 1, and the bad case with ``scan_en`` at 0 is
rejected. The mode repair's lines before and after are listed below.

.. code-block:: text

   run 012  ECO shift FF: setup WNS 563.2 TNS 0.0, hold WNS -115.0 TNS -5253.8 ps (before repair)
   run 012  [INFO RSZ-0032] Inserted 796 hold buffers.
   run 012  ECO shift cells: 811 inserted, 0 resized, 0 others moved, 1293 nets changed
   run 013  ECO shift FF: setup WNS 563.2 TNS 0.0, hold WNS -115.0 TNS -619.1 ps (input)
   run 013  [INFO RSZ-0038] Inserted 102 buffers in 50 nets.
   run 013  [INFO RSZ-0032] Inserted 164 hold buffers.
   run 013  ECO shift cells: 266 inserted, 17 resized, 0 swapped, 0 others moved, 508 nets changed

The hold buffers of the mode repair in shift fell from 796 to 164 and the nets that
it changed from 1,293 to 508 (102 of run 013's buffers are slew buffers of the new
10 % margin). The endpoints left under the mode repair's 5 ps margin at FF on the
tree repair's database were read with the shift constraints: 83 scan inputs (SI) of
chain hops, 17 SRAM inputs, and 9 D pins of plain flops, the first stages of
synchronizers whose source and destination both run on ``scan_clk`` in shift (worst
``u_ring.u_core_cross.u_req_sync.sync_meta_reg/D``, -115 ps). No D pin of a scan
flop is among them. These are paths that shift times.

The global route repair then inserted 1,617 hold buffers in shift for its 12 ps
margin. On the global route's parasitics at FF, the shift endpoints under 12 ps are
1,378 scan inputs of chain hops, 191 SRAM inputs and one plain flop's D pin, so
these buffers too serve paths that shift times. They are the cost of the margin of
section 8.9 of the Implementation flow, which the run 012 comparison set at 12 ps.

3. Global route repair
======================

The global route of the mode repair's database (``5_1_grt``) had no overflow,
600 mm of wire, and with the flow's constraints WNS -37.3 ps and hold -22.7 ps, as
in run 012. The new stage ``5_1_repair`` then repaired every mode on the global
router's parasitics, with the margins of section 8.9 of the Implementation flow
(setup 0 ps, hold 12 ps, 30 ps more on the capture paths from ``scan_in``, 10 % of
the slew and capacitance limits). Each repair session routed its changes with the
incremental global router, and detailed routing read the stage's guides. Its lines:

.. code-block:: text

   ECO shift FF: setup WNS 553.4 TNS 0.0, hold WNS -21.6 TNS -113.2 ps (input)
   ECO capture SS: setup WNS -37.3 TNS -1818.3, hold WNS 19.3 TNS 0.0 ps (input)
   ECO capture FF: setup WNS 368.0 TNS 0.0, hold WNS -22.6 TNS -196.2 ps (input)
   ECO func TT: setup WNS 230.5 TNS 0.0, hold WNS -7.6 TNS -19.7 ps (input)
   ECO func FF: setup WNS 368.0 TNS 0.0, hold WNS -22.7 TNS -197.4 ps (input)
   ECO shift: 6 slew and 0 capacitance violations (input)
   [INFO RSZ-0038] Inserted 108 buffers in 54 nets.
   [INFO RSZ-0032] Inserted 1617 hold buffers.
   ECO shift cells: 1725 inserted, 3 resized, 0 swapped, 0 others moved, 3395 nets changed, 0 wires removed
   [INFO RSZ-0032] Inserted 182 hold buffers.
   ECO capture cells: 182 inserted, 0 resized, 0 swapped, 0 others moved, 354 nets changed, 0 wires removed
   ECO func SS: setup WNS -37.3 TNS -1816.2, hold WNS 28.2 TNS 0.0 ps (before repair)
   ECO func FF: setup WNS 368.0 TNS 0.0, hold WNS 12.0 TNS 0.0 ps (before repair)
   [INFO RSZ-0032] Inserted 3 hold buffers.
   ECO func cells: 3 inserted, 25 resized, 537 swapped, 0 others moved, 103 nets changed, 0 wires removed
   ECO func SS: setup WNS 0.1 TNS 0.0, hold WNS 27.1 TNS 0.0 ps (output)
   ECO func TT: setup WNS 244.9 TNS 0.0, hold WNS 16.8 TNS 0.0 ps (output)
   ECO func FF: setup WNS 379.9 TNS 0.0, hold WNS 5.6 TNS 0.0 ps (output)
   ECO func: 0 slew and 0 capacitance violations (output)

The stage took 33.3 minutes and added 1,910 cells. It met setup (+0.1 ps at SS)
and the slew and capacitance limits with their 10 % margin in every mode, but it
left hold at FF at 5.6 ps against its 12 ps margin. The functional setup repair
came after the hold repair and took hold at FF from 12.0 to 5.6 ps, since its
threshold voltage swaps and sizing sped up cells on short paths as well (537 cells
went to a faster threshold voltage). A last hold repair after the functional setup
repair would keep the margin; it was written during the run and taken back, since
the routed block met hold without it and the flow must rebuild the database that
sign-off judged. The global wire length after the repairs was 603 mm, with no
overflow on any layer (M2 47.9 %, M3 28.8 %, M4 13.3 % of the resources).

4. Detailed routing
===================

Detailed routing read the global route repair's guides and ended with no
violation. Its figures are in section 1. The pin access step still ran for every
instance (10.4 minutes), since the database held no access points from an earlier
route.

5. Timing ECO
=============

The ECO stage extracted the routed block and timed every mode at SS, TT and FF,
three sessions side by side. Every mode met the ECO's margins (setup 0 ps, hold
0 ps, slew and capacitance at their limits), so the stage kept its input and no
swap, buffer or re-route was needed:

.. code-block:: text

   ECO func SS: setup WNS 25.3 TNS 0.0, hold WNS 25.5 TNS 0.0 ps (input)
   ECO func TT: setup WNS 265.7 TNS 0.0, hold WNS 11.5 TNS 0.0 ps (input)
   ECO func FF: setup WNS 389.7 TNS 0.0, hold WNS 1.2 TNS 0.0 ps (input)
   ECO shift FF: setup WNS 558.2 TNS 0.0, hold WNS 1.2 TNS 0.0 ps (input)
   ECO capture SS: setup WNS 25.3 TNS 0.0, hold WNS 22.6 TNS 0.0 ps (input)
   ECO capture FF: setup WNS 389.7 TNS 0.0, hold WNS 1.2 TNS 0.0 ps (input)
   ECO func: 0 slew and 0 capacitance violations (input)
   ECO shift: meets its margins (input)
   ECO capture: meets its margins (input)
   ECO func: meets its margins (input)

The figures before and after the global route repair are listed below with run
012's, all with extracted parasitics of the routed block.

================================== =================== ===================
Figure (OpenROAD, extracted)       Run 012, routed     Run 013, routed
================================== =================== ===================
setup WNS, SS, func                -18.3 ps            +25.3 ps
hold WNS, FF, func and shift       -10.7 ps            +1.2 ps
hold WNS, FF, capture              -17.5 ps            +1.2 ps
hold WNS, TT, func                 -1.9 ps             +11.5 ps
slew and capacitance violations    23                  0
ECO stage                          not ended (> 2 h)   11.9 minutes, kept
================================== =================== ===================

Setup came out 25.2 ps better than on the global route (+0.1 ps), in line with
the 32 to 40 ps of pessimism measured in run 012. Hold at FF came out 4.4 ps worse
(5.6 to 1.2 ps), within the 9.6 ps that the 12 ps margin was set for. The flow's
final stage read WNS +25.29 ps and hold +1.23 ps with its own constraints. Neither
the ECO's threshold voltage swaps nor its re-route ran in this run, so their cost is
still measured only by run 012 and the trial of section 8.8 of the Implementation
flow.

6. Routing check
================

The routing check stage (``flow/drc_guard.tcl``) first ran on the routed block in the
sign-off build folder, as of commit d0bb353, and found 422 markers with the router's
checker, where detailed routing had reported none:

.. code-block:: text

   DRC check took 342 s
   DRC markers: 422
   DRC  Corner Spacing  M3  (21.9420 42.9890 21.9600 43.0030) net:u_acq.u_correlator...
   DRC  Corner Spacing  M2  (86.3510 53.8560 86.3590 53.8740) net:u_ring.data_high[2]... net:scan_en_buffer_1_231_net

They were end-of-line keep-out (271), metal spacing (80), corner spacing (41),
end-of-line spacing (24), minimum width (5) and short (1) markers on M1 to M5 (267 on
M3), and they lay on a few lines across the die. Every one was within 0.039 um
of the lines 3.5 gcells off the gcell grid, every 7 gcells in x and y, that is, on
the edges of the checker's tiles, where sign-off leaves a bare check's false markers
out. The stage would have removed the wires of about 400 nets, swept the die again
and failed on the same markers, so it was stopped after its check, and the stage
was changed to report such markers apart and repair only the rest (commit 2958e6f).
Run on the same database, it then gave:

.. code-block:: text

   DRC check took 356 s
   DRC markers: 422, 422 at the checker's tile edges

and copied its input unchanged (byte for byte), at 8 threads and about 22 GB. Its
bad case is still rejected. The database that sign-off judged is therefore the one
that ``make gds`` gives: the routed block, kept by the ECO and by the routing check,
through the final stage. The final stage ran twice, in the run's build folder from
the ECO's database and in the sign-off build folder from the routing check's copy,
and both wrote the same ``6_final.odb``.

7. Sign-off
===========

One run of the sign-off command with every check (``signoff run signoff/fde.toml
--record -j 9``) judged the final database and GDS in a second build folder, whose
flow stages up to the ECO were the run's own (the ECO's database copied, byte for
byte equal to the routed one, the routing check's output placed by hand as in
section 6, then the final stage and the GDS run there). The views, their read-back
and the project's own checks ran beside it. The results are below.

============ ====== ===========================================================
Check        Result Figure or cause
============ ====== ===========================================================
lock         n/a    no locked limits beside the second build folder's checkout
size         pass   2 of 2, 104,310 cells
design       pass   14 of 14
bench        pass   18 of 18
structure    pass   7 of 7, two listed latches
coverage     pass   3 of 3
gatesim      pass   24 of 24
mutants      pass   28 of 30, 17 of 20 (the survivors of run 012)
crossings    pass   11 of 11
lvs          pass   7 of 7
equiv        pass   6 of 6
grid         pass   7 of 7
placement    pass   4 of 4
drc          pass   3 of 3 (96 of 480 windows, as the command draws them)
electrical   fail   19 of 20: every slew, capacitance and port item passes; the
                    twentieth is the stale pending row
parasitics   pass   3 of 3
slack        fail   63 of 64: setup and hold pass in func, shift and capture
                    at SS, TT and FF; the 64th is the stale pending row
corners      pass   14 of 14
power        pass   6 of 6
ir           pass   2 of 2
rtl          pass   7 of 7; one compare point on 20,000 random cycles
macros       pass   19 of 19
exceptions   pass   3 of 3
constrained  pass   26 of 26
clocks       pass   27 of 27
sdc          pass   32 of 32
routing      fail   6 of 7: no marker, open or short; the seventh is the stale
                    pending row of run 012's marker
goals        pass   4 of 4 (die area and height within the outline)
record       n/a    16 figures written to runs/signoff.csv
levels       n/a    no hardened block inside
verdict      FAIL   24 passed; failed routing, slack, electrical, each on its
                    stale pending row only
============ ====== ===========================================================

Setup and hold passed in every mode at every corner (setup +25.3 ps, hold +1.2 ps
in the run's figures), and no pin broke a slew or capacitance limit, where run 012
had missed setup by 18.3 ps, hold by 17.3 ps and the slew limit on 23 pins. The
routing check found no marker: it checks the die in strips with two tile sizes,
and its 122 markers with 17 um tiles and 13 with 21 um tiles had none in common,
so run 012's M3 corner spacing marker did not recur. The three checks failed only
because the pending list still held run 012's rows for them, which the command
fails when nothing stands under them. All three rows are now removed. The run took
83 minutes at 9 cores beside the views and own checks. The lock check had nothing
to compare, because the second build folder's checkout had no locked limits beside
it.

The project's own checks on the final database gave the figures below. The
floorplan check first failed on this database: it counted the filler cells and
read every zone at 96 to 100 %. It was changed to leave filler and decap cells out
(commit 409f5b7) and then passed, with zones at 44.9 to 63.5 %.

============================== ===================================================
Check                          Result
============================== ===================================================
clock figures                  pass: core skew 53.6 ps (SS), 52.3 ps (FF); adc
                               29.1 ps (SS), 20.1 ps (FF); insertion 362.4 to
                               366.3 ps (core, SS), 265.3 to 269.9 ps (adc, SS)
floorplan check                pass after the fill fix; starting utilization
                               53.85 %, 57.83 % routed without fill
placement figures              115,348 cells, 28,954 registers, 10,179 buffers,
                               3.43 % SLVT, 20,631.5 um2 of cells
scan enable constants          28,903 scan flops, SE at 1 in shift and at 0 in
                               capture; bad case rejected
controller simulations, SDF    pass at SS and FF: two pulses per capture, shortest
                               phase 406.2 ps (core leaf, SS), 433.3 ps (FF);
                               both bad cases rejected
controller simulations         pass, bad cases rejected
reset simulation               pass, bad case rejected
scan shift simulation          16 chains pass, both bad cases rejected
routing check bad case         rejected
views and read-back            every view written and read back: SDC slack equal
                               to the flow's (setup +25.3 ps, hold +1.2 ps), timing
                               models within 0.33 ps of the block, LEF as placed;
                               the three bad cases rejected
============================== ===================================================

8. Not checked
==============

* The sign-off run's verdict is not SIGNOFF PASS (section 7), and no second run
  with the corrected pending list was made. No release run was made.
* The ECO's threshold voltage swaps, its buffers and its re-route did not run,
  since the routed block met every margin, so their minutes are still unmeasured
  on a routed block of this flow.
* The routing check's repair branch ran only on its test block and bad case; on
  the block it found nothing to repair.
* ``make signoff`` did not run as one command: the views and own checks were
  started by hand beside the sign-off command, because the target's sub-makes do
  not inherit ``-o`` and began to rebuild the flow in the second build folder
  (stopped at design-rule repair; its synthesis wrote the same netlist, and the
  final database was not touched).
* The power check's activity comes from a simulation without cell delays, and the
  SRAM figures rest on typical-only views, so they are estimates.
