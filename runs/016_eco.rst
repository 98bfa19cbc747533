=====================================================
Run 016: release 1.1 routed in its window
=====================================================

Run 015 took the ``st_sync`` ECO through every stage, but its release run failed the
project's goal on re-routed nets (81 for at most 80), and its ECO stages took 49.7
minutes against 45. Both came from one cause: the window's router drew corners against
held wires closer than the kit's rules allow, so the touched nets were routed again in
the whole block, which moved 79 untouched nets. This run holds:

1. the 81st net of run 015's count (section 1);
2. the route stage in the window with its corner check (section 2);
3. ``make signoff NUM_THREADS=12`` from an empty build folder at commit 0ac96c2 and the
   release run on that build (sections 3 to 5);
4. a trial of the timing stage's repair branch (section 6) and a CI run (section 7).

The machine had 15 cores and 47 GB.

1. The 81st net
===============

The frozen check writes DEFs of the start and the final database into its folder
(``build/signoff/fde_eco1/frozen``). On run 015's build they differ on exactly 81 nets:
23 new, 27 touched and 31 untouched. Nothing else differs, neither a special net nor a
taper flag. The 31st untouched net is ``u_ring.frame_addr[6]_reg_D``: its M2 patch at
(91.629, 49.455) stands on the other side of its via, ``RECT ( -23 -9 0 9 )`` for
``RECT ( 0 -9 23 9 )``, and its vias and M3 wire are unchanged. ``compare_routes.py``
read wires with the database's path iterator, which leaves patches out, and the
restore and settle stages compared only the first ``count()`` entries of each wire's
encoding (the number of points less two, 9 of this net's 27), so none of them saw it.

``scripts/compare_routes.py`` now decodes each wire as the frozen check reads the DEF:
vias, patches and the centre lines merged by layer and taper flag, new nets with wires,
and removed nets. On run 015's databases it prints 81, and ``make eco-compare-bad``
gives it a toy block whose second version moves a patch (counted) and drops the taper
flag of via paths (not counted, as the check does not count it). The old script missed
the patch there. ``make eco-compare`` now fails above the goal of 80. The restore and
settle stages compare whole encodings.

2. Route in the window
======================

The route stage and its corner check are described in the Implementation flow, section
13.3. The check was first run on the window route of commit 8a2d129, the one whose
sign-off DRC found an M2.S.6 and an M3.S.6 error. That route is the same as run 015's
final build's ``2_route.odb``, since its scripts and input were unchanged. The check
failed it:

.. code-block:: text

   ECO-CORNERS   38.0 s  21 corners within the corner spacing of a routed net's, 0 router markers, 13 nets to route again
   M2 net:net497 (96.040, 61.902) net:u_ring.u_adc_cross.status\[30\]_reg_QN (96.043, 61.884) 3 x 18 nm
   M3 net:st_sync_reply_d\[1\] (89.820, 60.811) net:u_ring.u_adc_cross.u_req_sync.sync_out_reg_QN_OR3x1_ASAP7_75t_L_C_Y_OR2x2_ASAP7_75t_L_B_Y (89.802, 60.811) 18 x 0 nm

Sign-off had placed the two errors at (96.04, 61.89) and (89.81, 60.81). The 21 hits lie
6 on M2, 13 on M3 and 2 on M4. The deck's own corner rules, run by
``scripts/corner_deck.py`` on a GDS streamed from that database over the whole window,
give 17 markers, the same two among them, where sign-off judged a sample of windows.
On run 015's final GDS (whole-block route) the same script finds none.

Before its final form the stage was tried on release 1.0's database at 12 threads, beside
other work, with the rule and keep-outs as in the flow document's table. The first form
of the check used the deck's Euclidean 20 nm. The router's checker, run on such a route
by the routing check, then still reported eight corner spacing markers: it follows the
technology LEF's rule (20 nm in x and in y on M2 and M3, 40 nm on M4 to M7), and the
check did not read patches. The committed check does both, and on the final route of
this run the checker finds no marker away from its tile edges.

3. Clean build
==============

``make signoff NUM_THREADS=12`` ran on a fresh clone of commit 0ac96c2 in an empty build
folder, started at 05:42. The two trials of section 6 ran beside release 1.0's stages
at 4 threads (from the start to 06:24, and from 06:34 to 07:29), and nothing ran
beside the ECO's stages.

Release 1.0's stages took the minutes below, against run 015's, which had the
machine to itself.

========================== ======= =======
Stage                      Run 015 Run 016
========================== ======= =======
synthesis                  2.3     2.6
floorplan, pins, grid      0.2     0.2
scan, global place, chains 0.9     0.7
design-rule repair         2.6     2.9
setup repair               14.6    14.4
detailed placement         0.7     0.8
clock trees                2.7     2.8
tree repair                6.0     6.4
mode repair                13.3    14.9
global route               4.4     4.8
global route repair        16.5    18.5
detailed route             41.3    45.2
timing ECO                 4.1     4.2
routing check              1.6     1.6
final                      2.9     3.1
total                      114.1   123.1
========================== ======= =======

``make release-1.0-check`` passed on the rebuilt ``6_final.odb``, ``6_final.v`` and
``1_synth.v``. The ECO's stages, against run 015's:

============ ======= ======= ==================================================================
Stage        Run 015 Run 016 Result in run 016
============ ======= ======= ==================================================================
eco_apply    0.6     0.6     23 cells added, 121 filler cells removed under them
eco_route    1.8     10.3    4 passes: 50, 13, 6 and 4 nets; corner hits 21, 2, 2, 0; router
                             markers 0, 1, 0, 0; keep-outs 0, 546, 631, 679; 3 untouched nets
                             moved; 53 nets re-routed by the frozen check's count
eco_check    32.8    1.6     no whole-block route; the router's checker on the window: 54
                             markers, all at its tile edges
eco_restore  0.2     0.4     no net changed by the check
eco_settle   7.8     0.3     no untouched net differs from release 1.0 but the route's three
eco_timing   3.3     3.3     every mode meets its margins at SS, TT and FF, input kept
eco_final    3.0     2.8
eco_gds      0.2     0.2
total        49.7    19.5
============ ======= ======= ==================================================================

The ECO's stages thus took 19.5 minutes from release 1.0's final database to the GDS,
against the target of 45 and run 015's 49.7. The route stage's database equals, byte
for byte, the one that the same stages had written at 4 threads on run 015's rebuilt
release 1.0 database (section 8). The three untouched nets that the route moved, each
with its reason:

================================================ ============================================
Net                                              Reason
================================================ ============================================
``u_ring.running_reg_QN_OR3x1_ASAP7_75t_L_C_A``  owner of the keep-out at which the touched
                                                 net ``net902``, held by its pin access,
                                                 left a router marker in pass 2 (M2)
``clknet_leaf_108_clk_core_regs``                held net at a hit of the touched net
                                                 ``u_ring.u_adc_cross.status[32]_reg_QN`` in
                                                 pass 2 (M3, 18 by 3 nm)
``u_ring.u_core_cross.reply_status[11]_reg_D``   held net at a hit of
                                                 ``clknet_leaf_108_clk_core_regs`` in pass 3
                                                 (M3, 18 by 3 nm)
================================================ ============================================

The timing on extraction, every figure in ps and every total negative slack 0, equals
release 1.0's in every mode and corner (run 015 read +22.7 ps for capture's hold at SS):

======= ======== ======== ======== ======= ======= =======
Mode    Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
======= ======== ======== ======== ======= ======= =======
shift   +377.3   +498.7   +558.2   +25.5   +11.5   +1.2
capture +25.3    +265.7   +389.7   +22.6   +11.5   +1.2
func    +25.3    +265.7   +389.7   +25.5   +11.5   +1.2
======= ======== ======== ======== ======= ======= =======

The picture ``016_eco_window.png`` (``make eco-picture``) shows the route's window with
held wires in grey, the touched nets in red, the three moved nets in blue and the new
cells in black.

4. Release run
==============

``make signoff`` then ran ``signoff run signoff/fde_eco1.toml --release -j 9`` (sign-off
command 1.6d) beside the ECO's views and own checks, from 08:08 to 08:41 (1,980 s of
checks). The release bars allow no open item, and the figures must lie within 2 % of
``runs/signoff.csv``. Its verdict:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 445 s
   PASS  drc          3 of 3 items passed, 1041 s
           note: the deck ran on 96 of the die's 480 windows; --seed draws others
   PASS  slack        63 of 63 items passed, 1243 s
   PASS  routing      6 of 6 items passed, 1980 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS fde_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every other check passed as well: lock, size, structure, bench (18 of 18 on the patched
copy), design, crossings, coverage, gatesim (24 of 24), lvs, equiv (6 of 6 against the
patched RTL), mutants, placement, grid, power, parasitics, electrical, corners, rtl,
macros, ir, exceptions, constrained, clocks and sdc. Its main figures:

==================== ===================================================
Figure               Run 016
==================== ===================================================
nets_rerouted        53 (goal at most 80)
cells_added          23 (goal at most 40); none moved, removed or resized
setup_slack_ns       0.025289
hold_slack_ns        0.00123
power_mw             110.16
wire_length_um       406,152
drc_violations       0
==================== ===================================================

The SHA-256 sums of the judged files stand in the report (``build/signoff/fde_eco1/
report.json``): ``6_final.odb`` ``ae8c8373...``, ``6_final.gds`` ``032dbe43...`` and
``1_synth.v`` ``9c521197...``. ``make signoff`` ended with exit 0 at 08:41, 179
minutes after its start.

5. Own checks
=============

The views and own checks ran beside the release run, on the same build, and every one
passed, every bad case being rejected:

============================== ===================================================
Check                          Result
============================== ===================================================
release 1.0 rebuilt            ``6_final.odb``, ``6_final.v``, ``1_synth.v``: OK;
                               bad case rejected
comparison with release 1.0    50 touched nets, all with new wires; 3 untouched
                               nets moved; 53 re-routed as the frozen check counts
                               them, at most 80; no net unrouted or open; bad case
                               rejected
corner check, deck's corner    toy blocks: the bad one gives its five pairs, the
rules                          good one none; the deck's M2.S.6 and M3.S.6 over the
                               window: no marker; bad case rejected
views and read-back            every view passes; LEF equal byte for byte to the
                               LEF written from release 1.0's final database
clock figures                  core skew 53.6 ps (SS), 52.3 ps (FF), insertion
                               362.4 to 366.3 ps (SS), 259.4 to 262.0 ps (FF); adc
                               29.1 and 20.1 ps, 265.3 to 269.9 ps (SS), 174.4 to
                               177.5 ps (FF)
floorplan check, figures       pass; 53.85 % starting, 57.84 % placed utilization;
                               115,371 cells, 3.43 % SLVT
scan enable constants          pass, bad case rejected
scan shift, ECO netlist        16 chains of 1,806 to 1,809 flops (0.17 %), 28,907
                               scan flops: SCAN PASS; both bad cases rejected
controller pulses with delays  core and adc pass at SS and FF
controller simulations         core and adc pass without delays
reset simulation, patched RTL  core, adc, ring and all pass
============================== ===================================================

6. Timing repair branch
=======================

The repair branch of the timing stage had never changed a block. It ran twice as a
trial (``make -f Makefile -f eco/repair_trial.mk eco-repair-trial``) on the settled
database of section 8, into a folder of its own, with a trial copy of the constraints
(``constraints/trial``) that adds 35 ps of setup and 10 ps of hold uncertainty to
``core_clk`` and ``adc_clk``. The release's constraints and database are not touched.
Both trials ran at 4 threads beside other builds. The inputs then read as follows, in
ps:

======= =============== ============== ============ ==================
Mode    Setup SS        Hold FF        Hold TT      Verdict
======= =============== ============== ============ ==================
shift   +342.3          +1.2           +11.5        meets its margins
capture -9.7 (-127.1)   -8.8 (-311.6)  +1.5         needs repair
func    -9.7 (-127.1)   -8.8 (-313.3)  +1.5         needs repair
======= =============== ============== ============ ==================

The repair sessions work in the order that ``flow/eco_timing.tcl`` gives them, swaps
and sizing before buffers. Capture swapped 451 cells (376 LVT to SLVT and one RVT to LVT
for setup, 74 LVT to RVT for hold), resized none and inserted 114 hold buffers
(``BUFx2_ASAP7_75t_R``) on 228 nets, and func then swapped one cell and inserted one
buffer. Shift had nothing to do, and its figures after ``repair_design`` equal its input
report at every corner. After repair the sessions read +0.4 ps of setup at SS and 0.0
ps of hold at FF on placement estimates of the changed nets.

The first trial failed in the route's third pass (44.9 minutes). The route took every
net of a swapped cell as touched, 1,500 nets over the whole die, since
``eco_window.py`` counts a cell of another master as changed, and from the second pass
on the corner check sent the supply nets at its hits to the next pass, which refused
them (``repair net VDD is not a signal net``). ``eco/repair_trial.patch`` fixes both in
the trial's copy of the flow: a cell swapped for one with the same footprint and pin
shapes leaves its nets untouched, and only signal and clock nets are sent on. The second
trial then routed 280 touched nets (452 cells swapped in place) in a window of nearly
the whole die, but did not converge in the stage's 6 passes:

==== ===== =============================== ===========================================
Pass Nets  Corner hits and router markers  Minutes
==== ===== =============================== ===========================================
1    280   25 and 1                        9.6 and 1.3 for the check
2    22    5 and 3                         4.1 and 1.2
3    12    3 and 14                        3.1 and 1.3
4    6     1 and 3                         2.0 and 1.2
5    4     1 and 1                         2.1 and 1.3
6    3     3 and 3                         1.8 and 1.4
==== ===== =============================== ===========================================

One net, ``u_fwd.u_stage5.u_line1.line[6][15]_reg_QN``, was routed again in every pass
after the first, each time against a keep-out of a cell's M2 obstruction beside its pin
access, which no pass can move, and two nets of the ring met a new held corner in each
pass. The stage failed as it must, without writing a database, so the repaired
figures were never compared with a fresh extraction. The fixes of
``eco/repair_trial.patch`` are not in release 1.1's flow, whose stage files stay as
they were built. The branch is therefore still not fit to change a block.

7. CI
=====

``.ci/run`` ran on a clean clone of commit e2a311e with an empty HOME and 4 threads,
on an otherwise idle machine, from 08:41:45 to 08:56:56: exit 0 in 15.2 minutes,
against the aim of 20 and run 015's 23 minutes beside a build. It ran the three new
bad cases (comparison, corner check, deck check), each rejected as required. The
commits after e2a311e change documents and empty the pending list; the sign-off
command's lock check passes with the empty list.

8. Trial release run
====================

Before the clean build, the ECO's stages of commit 692140d ran at 4 threads on run
015's rebuilt release 1.0 database (the same by content), with the result of section 3
(4 passes, 3 untouched nets moved, 53 nets re-routed), and its ``make signoff`` ran the
release run there. Every check passed but the goals:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 374 s
   PASS  drc          3 of 3 items passed, 1874 s
   PASS  routing      6 of 6 items passed, 2248 s
   FAIL  goals        6 of 7 items passed, 0 s
           fail pending/nets_rerouted: nothing fails under the pending row fde_eco1:goals:nets_rerouted: remove the row
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fde_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

The goal itself passed (``nets_rerouted`` 53), so commit 0ac96c2 took the row off the
pending list, and the clean build of section 3 was started again on it. Its first
start, on 692140d, was stopped after 62 minutes.

9. Not checked, and weaknesses
==============================

* The timing stage's repair branch has not changed a block. Its trial (section 6)
  repaired capture and func, but its route did not converge in 6 passes, and its
  two fixes live only in the trial's patch, not in release 1.1's flow.
* In the trial's repair sessions the report after the swaps showed a single endpoint
  at -454.9 ps (capture, SS) and -553.0 ps (func, SS) that the next report no longer
  had, with no cell changed in between. The cause is not known.
* The trial's capture session logged 53 hold buffers (RSZ-0032) while its list of
  changes holds 114. The difference is not resolved.
* A keep-out bars the track beside a held line end, and a keep-out of a cell's metal
  cannot be moved, so the route converges on this ECO's 50 nets but did not on the
  trial's 280 nets spread over the die.
* The corner check leaves M1 out (M1.S.6 is among the rules that stock blocks break).
  The own deck check runs M2.S.6 and M3.S.6 alone over the windows. Every other rule
  rests on sign-off's DRC, which judges a sample of the die's windows.
* The restore and settle stages stay in the chain, though for this ECO they change
  nothing (section 3).
* ``flow/eco_corners.py`` repeats the placement of a master's box of
  ``flow/eco_window.py``, and several ECO scripts walk a wire's paths the same way.
  They stay so, since release 1.1's stages read those files as they were built.
* The power check's activity comes from a simulation without cell delays, and the
  SRAM figures rest on typical-only views, so they are estimates.
