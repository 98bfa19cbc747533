=====================================================
Run 015: release 1.1, the ``st_sync`` ECO
=====================================================

Release 1.1 adds the status register ``st_sync`` (address 0x22) to the routed release
1.0 block as an ECO (Implementation flow, section 13). This run holds:

1. ``make signoff NUM_THREADS=12`` from an empty build folder, which rebuilt release
   1.0, ran the ECO on it and signed off its configuration (sections 1 to 5);
2. the release run of the sign-off command on that build (section 6);
3. the check of the timing ECO's parasitics (section 7), a CI run (section 8) and the
   earlier attempts at the ECO's routing (section 9).

The machine had 15 cores and 47 GB. The build folder started empty on commit ad72477
and was built on as the ECO's routing changed, on commits 8a2d129, 7960a15, 8d3ac99 and ede9718
(section 3). Each time ``make signoff`` kept the stages whose inputs were unchanged by
their content keys and ran the changed stage and every stage after it again, so the
final build is the one that an empty folder gives at ede9718, stage for stage. Section
8's CI run ran beside the first 16 minutes of the build and the check of section 7
beside the ECO's first stages; nothing else ran on the machine.

1. Release 1.0 rebuilt
======================

The stage minutes below are those that ``flow/stage.py`` printed, against run 014's,
which shared its machine with a release run and a trial.

========================== ======= ======= ==========================================
Stage                      Run 014 Run 015 Database of run 015
========================== ======= ======= ==========================================
synthesis                  5.1     2.3
floorplan, pins, grid      0.4     0.2
scan, global place, chains 3.2     0.9
design-rule repair         6.5     2.6
setup repair               29.2    14.6
detailed placement         1.7     0.7
clock trees                5.4     2.7
tree repair                13.3    6.0
mode repair                30.2    13.3
global route               11.0    4.4
global route repair        33.9    16.5
detailed route             118.6   41.3
timing ECO                 8.4     4.1     every mode met its margins, input kept
routing check              3.7     1.6     422 markers, all at the tile edges
final                      5.8     2.9     release 1.0's: ``make release-1.0-check``
========================== ======= ======= ==========================================

Synthesis to the final database took 114.1 minutes. ``sha256sum --check
eco/release_1.0.sha256`` passed on the rebuilt ``6_final.odb``, ``6_final.v`` and
``1_synth.v``, so the ECO started from release 1.0's database.

2. ECO stages
=============

The final build, commit ede9718:

============ ======= ======================================================================
Stage        Minutes Result
============ ======= ======================================================================
eco_apply    0.6     23 cells added, 121 filler cells removed under them (named in
                     ``1_apply.json``), placed 0.18 to 6.43 um from their targets; 23 nets
                     created, 27 changed; four scan flops stitched, chains 1,806 to 1,809
eco_route    1.8     one window of 190 x 55 gcells, 50 touched nets, pin access 3 s, route
                     32 s, 0 router violations; no untouched net moved
eco_check    32.8    the touched nets routed again in the whole block: 1,858 s (one sweep
                     10.5 minutes, 60 router violations; one step on their tiles, 0 left);
                     whole-block check 98 s: 422 markers, all at the tile edges, no repair;
                     about 20 GB
eco_restore  0.2     3,005 nets take their wires from before the check stage (3,002 with a
                     non-default rule); 124 keep the new ones
eco_settle   7.8     79 untouched nets differed from release 1.0; 49 take their release
                     wires back in three rounds, 30 stay moved
eco_timing   3.3     every mode meets its margins at SS, TT and FF, input kept
eco_final    3.0
eco_gds      0.2
============ ======= ======================================================================

From release 1.0's final database to the ECO's GDS the stages took 49.7 minutes at 12
threads, over the target of 45 (50.7 on the build of 8d3ac99); the whole-block route of the touched nets took 31 of
them. The ECO's timing, every figure in ps with total negative slack 0 everywhere:

======= ======== ======== ======== ======= ======= =======
Mode    Setup SS Setup TT Setup FF Hold SS Hold TT Hold FF
======= ======== ======== ======== ======= ======= =======
shift   +377.3   +498.7   +558.2   +25.5   +11.5   +1.2
capture +25.3    +265.7   +389.7   +22.7   +11.5   +1.2
func    +25.3    +265.7   +389.7   +25.5   +11.5   +1.2
======= ======== ======== ======== ======= ======= =======

Against run 014's trial of the frozen repair branch (section 3 of its record), which
re-did pin access for every instance for 14 changed nets (39.6 minutes at 3 threads)
and swept the whole die until it was stopped at 30 % after 31.6 minutes, the window
route computed access for the new cells' classes in 3 s and routed the 50 touched nets
in 32 s. The whole-block route that follows it, needed for the corner spacing of
section 3, sweeps the die once without pin access (10.5 minutes at 12 threads) and is
now the stage's main cost.

3. The builds on the way
========================

============ ================================================ ==============================
Commit       ECO routing                                      Result
============ ================================================ ==============================
ad72477      window pass; whole-block check, repair of 27     ``--only frozen``:
             nets at 17 corner spacing markers (755 s);       nets_rerouted 98 (50 touched,
             restore; stages 25.1 minutes to the GDS          48 untouched), over 80
8a2d129      the same, then settle: 30 of 48 back, 18 moved   ``--only frozen``: 68; the
             (7.8 minutes)                                    sign-off run's drc failed
7960a15      touched nets routed again in the whole block,    33 untouched nets moved:
             check clean; settle with the corner rule at      83, over 80; the sign-off
             30 nm on every layer: 46 of 79 back              run was stopped
8d3ac99      the same with the corner rule at 20 nm on M1     30 moved; the sign-off run
             to M3: 49 of 79 back                             counted 81 (section 4)
ede9718      the same, with every clock net's taper flags     section 6
             restored (3,005 nets)
============ ================================================ ==============================

The sign-off run on the build of 8a2d129 failed drc with two errors of rules that stock
blocks do not break, and was stopped after its first 22 checks (every other one of them
passed):

.. code-block:: text

   FAIL  drc          3 of 5 items passed, 1011 s
           fail rule/M2.S.6: 1 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (96.04, 61.89) in fde; stock blocks have none
           fail rule/M3.S.6: 1 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (89.81, 60.81) in fde; stock blocks have none

At (96.04, 61.89) the touched net ``net497`` met ``u_ring.u_adc_cross.status[30]_reg_QN``,
and at (89.81, 60.81) the touched nets ``st_sync_reply_d[1]`` and
``st_sync_reply_load[1]`` met ``u_ring.u_adc_cross.status[19]_reg_QN`` and a ring node
net beside it, all untouched nets that no stage had moved. So the window route made
them against held wires, and neither its own checker nor the whole-block check reports
corner-to-corner spacing. Commit 7960a15 therefore routes the touched nets again in the
whole block, among ordinary neighbours, and gives the settle stage a corner rule.

The settle script also ran by hand on the restored database of ad72477 before it was
committed. Its first version ran every round in one session, and the router's checker,
which reads the block once a session, found the same markers after the nets at them had
taken their repaired wires again; each round is now a session of its own. The second
version judged markers by the tile-edge rule of the routing check. It ended with none
away from the tile edges, but five new shorts on M3 and M4 lay on the tile lines between
restored nets (``u_ring.byte_data[2]_reg_QN`` against ``scan_en_buffer_1_263_net``,
``u_ring.byte_data[3]_reg_QN`` against ``u_ring.frame_addr[1]_reg_QN``). The committed
version counts every marker that the repaired block lacks. A trial by hand of the 20 nm
corner rule on the build of 7960a15 was killed by the kernel for lack of memory in its
second round, beside that build's sign-off run.

4. Sign-off run
===============

``make signoff`` on the build of 8d3ac99 ran ``signoff run signoff/fde_eco1.toml --record
-j 9`` beside the views and own checks (41 minutes). Its verdict:

.. code-block:: text

   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 81 (at most 80)
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL fde_eco1 (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every other check passed: lock, size (104,272 cells), structure, bench 18 of 18 on the
patched copy, placement, design, frozen 7 of 7 (23 cells added, none removed, resized
or moved), coverage, gatesim 24 of 24, lvs, equiv 6 of 6 against the patched RTL,
crossings, grid, mutants, drc 3 of 3, power (110.16 mW), parasitics, electrical, slack
63 of 63 (setup +25.289 ps, hold +1.231 ps), corners, macros, rtl, ir, constrained,
exceptions, clocks, sdc and routing 6 of 6 (406.1 mm). Its figures are the
``fde_eco1`` rows of ``runs/signoff.csv``.

The DEFs that the frozen check wrote differ on 180 nets: the 23 new ones, the 27 touched
ones that existed before, the 30 moved untouched ones, and 100 clock nets whose via
segments had lost their taper flag. The restore stage had not given those back: it
compared wires by the opcodes that the database returns, which leave the taper flags
out, and the 100 nets' opcodes were unchanged. Which of the 180 nets the check counts
as its 81 is not printed. Commit ede9718 writes every clock net with unchanged shapes
again from its wire before the check stage (a trial by hand on this build: 3,005 nets,
and the adc clock root's 15 taper flags back), and ``make signoff`` now runs the
sign-off command with the release bars (section 6).

5. Own checks
=============

The own checks and the views ran beside the sign-off run of section 4, on the build of
8d3ac99, and every one passed, every bad case being rejected:

============================== ===================================================
Check                          Result
============================== ===================================================
release 1.0 rebuilt            ``6_final.odb``, ``6_final.v``, ``1_synth.v``: OK;
                               bad case rejected
comparison with release 1.0    50 touched nets, all with new wires; 30 untouched
                               nets moved; no net unrouted or open
views and read-back            SDC slack equal to the flow's (setup +25.289 ps at
                               SS, hold +1.231 ps at FF, every mode); timing models
                               within 0.32 to 0.33 ps; LEF equal to release 1.0's
                               byte for byte
clock figures                  core skew 53.6 ps (SS), 52.3 ps (FF), insertion
                               362.4 to 366.3 ps (SS), 259.3 to 262.0 ps (FF); adc
                               29.1 and 20.1 ps, 265.3 to 269.9 ps (SS), 174.4 to
                               177.5 ps (FF)
floorplan check, figures       pass; 53.85 % starting, 57.84 % placed utilization;
                               115,371 cells, 28,958 flops, 3,959 SLVT (3.4 %)
scan enable constants          pass, bad case rejected
scan shift, ECO netlist        16 chains of 1,806 to 1,809 flops (chain 3 with two
                               lockup latches), 28,907 scan flops: SCAN PASS; both
                               bad cases rejected
controller pulses with delays  core and adc pass at SS and FF; shortest phase
                               406.2 ps (core leaf, SS), 433.3 ps (FF)
controller simulations         core and adc pass without delays
reset simulation, patched RTL  core, adc, ring and all pass
============================== ===================================================

6. Release run
==============

``make signoff NUM_THREADS=12`` on commit ede9718 ran the ECO's restore stage (3,005
nets written again, 124 kept) and every stage after it again on this build, with the
same settle result (49 of 79 back, 30 moved) and timing, and then the sign-off command
with the release bars (``signoff run signoff/fde_eco1.toml --release -j 9``, 38
minutes, beside the views and own checks, which passed again). Its verdict:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2301 s
   FAIL  goals        5 of 6 items passed, 0 s
           fail nets_rerouted: 81 (at most 80)
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL fde_eco1 (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

So the restored taper flags did not change the count, and its 81st net is still not
known: the comparison with release 1.0 finds 80 nets with other wires, and no untouched
net other than the 30 has another wire encoding than in release 1.0. Release 1.1 is not
signed off. The goal is listed in ``signoff/pending`` with this figure; a fifth routing
attempt, which would have to move at most 29 untouched nets, was not made in this
run.

7. Check of the timing ECO's parasitics
=======================================

``make eco-timing-check eco-timing-check-bad NUM_THREADS=4`` ran on this run's rebuilt
release 1.0 database in 25 minutes. Both cases passed:

.. code-block:: text

   ECO check, final
   ECO check func FF: setup WNS 389.7, hold WNS 1.2 ps (after repair_design), report 389.7 and 1.2 ps
   ECO check passed: 9 mode and corner figures equal within 0.1 ps
   ECO check, unwired
   ECO check func FF: setup WNS 389.7, hold WNS 1.8 ps (after repair_design), report 389.7 and 1.8 ps
   ECO check passed: 9 mode and corner figures equal within 0.1 ps
     FAIL func FF hold WNS: -18.0 ps in the report session, 1.8 ps after swaps
     FAIL func FF hold TNS: -20.1 ps in the report session, 0.0 ps after swaps
   bad input rejected as expected (exit 1)

So every repair session of ``flow/eco_timing.tcl`` times on the extraction after
``repair_design``, with the three unwired nets estimated, while the frozen sessions of
``flow/eco.tcl`` read the same case 19.8 ps apart at FF (Implementation flow, section
8.12).

8. CI
=====

``.ci/run`` on a clean clone of commit ad72477, with an empty HOME and 4 threads, beside
the first 16 minutes of this run's build: exit 0 in 16 minutes. ``.ci/run`` on a clean clone of commit 8d3ac99, the same way, beside the sign-off
run of section 4: exit 0 in 23 minutes. The commits after it change documents,
``runs/signoff.csv``, ``flow/eco_restore.py`` and the sign-off target in
``eco/eco.mk``, none of which a CI target runs.

9. Earlier attempts
===================

The ECO's routing was tried three ways on another machine of this kind, beside other
builds; the logs went with that machine, and the figures below are those that were
taken from them at the time.

* Window passes with every untouched net held: four passes, 38.1 minutes, 7.7 GB.
  Each pass met the router's limit against held wires, and the markers went 21, 10,
  8, 7; the stage failed with 7 corner spacing markers on M2 to M4 and 30 untouched
  nets moved.
* One window pass and the routing check's repair on the whole block (the stages of
  this run without restore and settle), commit 5aa2545: 65.6 minutes from release
  1.0's database to the GDS (the check 45.7, of which the repair 38), every own check
  passing. Its sign-off run failed only the goal on re-routed nets, at 2,923: the
  repair had dropped the taper flag of 2,911 clock nets' vias. That led to the restore
  stage. Its drc passed, though the same window route gave this run's build of 8a2d129
  the two corner spacing errors of section 3: the deck judges 96 of the die's 480
  windows, and which ones were judged there is not known.
* Window passes whose neighbours within 1 um are free (``ECO_REPAIR_PASSES=2``,
  ``ECO_FREE_REACH=1``): the route and check took 29 minutes with a clean check and no
  repair, but moved 73 untouched nets.

10. Not checked, and weaknesses
===============================

* The timing stage's repair branch (swaps, sizing, buffers, the re-route and its
  settle) did not run, since every mode met its margins; it has not changed a block.
* The settle stage relies on the router's checker and on its own corner rule for
  the M1 to M3 corner spacing that the checker misses; sign-off's DRC and routing
  checks judge the result, and the DRC deck runs on 96 of the die's 480 windows.
* The final build was started empty at ad72477 and built on at three later commits
  (see the top), not started empty at ede9718; the kept stages' inputs are the same by
  content.
* The 45-minute target of the ECO stages is missed (section 2).
* The power check's activity comes from a simulation without cell delays, and the
  SRAM figures rest on typical-only views, so they are estimates.
