================================================================
Run 018: release 1.2, spare reach judged where spares are placed
================================================================

This run follows up run 017's results on release 1.2 (design plan, section 7.3;
flow, section 14). It holds:

1. the changes of commit 5b69eba and their trials on short stages (section 1);
2. the clean build of commit 5b69eba from an empty folder (section 2);
3. the spare figures at each check point and on the final database (section 3);
4. the global route repair's overflow (section 4);
5. the sign-off runs on that build (section 5);
6. what is open (section 6) and CI (section 7).

The machine had 15 cores and 47 GB. Release 1.2 counts this build as the second
attempt at the spare reach; the first was run 017's first build, and run 017's clean
build of commit 68fbdc0 stopped on a flow fault before any target was measured.

1. Changes and trials
=====================

Commit 5b69eba changes release 1.2's flow only; every new setting is empty in
releases 1.0 and 1.1.

- *Reach judged at the spare stage.* The spare stage legalizes the block around its
  groups and ends with ``scripts/spare_figures.py --before-chains`` on its own
  database, the script of the final figures without the spare flops' scan pins.
  Any register beyond 20 um of a spare of any type, or of a spare flop of its
  domain, fails the stage and stops the build; CI runs the stage too.
- *Pin channels.* A group that closes a gap may stand in an SRAM pin channel's
  rows; the lattice keeps clear of the channels (design plan, section 7.3, with
  the reason). The spare figures list each channel's farthest register.
- *Controllers.* The spare stage moves the three clock roots to their registers'
  centroid by the tree stage's rule, and the tree stage leaves them there
  (``CTS_ROOTS_PLACED``). Every group first gets a flop of every domain; after
  legalization a group keeps only the flops that some register needs.
- *Overflow.* The global route repair's incremental route may end with overflow up
  to ``GLOBAL_OVERFLOW_LIMIT`` = 8, summed over the signal layers' global routing
  cells; each overflowing cell is listed, and more fails the stage.
- *Bad cases.* ``make spares-bad`` runs the gap case with and without
  ``--before-chains``; the gap case now also lacks the spare of a clock
  controller's four registers (``4 registers need a ff_core_clk spare and there is
  none``). Both are rejected for the listed reasons and the full grid passes.

Trials:

- The spare stage of 5b69eba on run 017's clean-build global placement (commit
  68fbdc0's ``3_2_global.odb``, whose inputs equal 5b69eba's): 138 groups (126 on the
  lattice, 12 at gaps), no sampled place beyond 19 um, SPARES PASS, 1.60 % of the
  cell area at that stage, greatest distance 16.90 um (xor2). 1.0 minute.
- The global route repair's functional session of run 017's clean build, rerun
  from its shift-mode database with the new end of the incremental route (3
  threads): ``ECO overflow: 1 in 1 global routing cells, limit 8`` (M2, 286.71 to
  287.28 um by 2.28 to 2.85 um, in the bin multiplier's dense logic on the south
  edge), then FF hold 12.0 ps, setup +0.2 ps at SS. Run 017 had stopped there on
  GRT-0116.
- The overflow count was first read on run 017's global route database, whose
  router reported no overflow: it counted 0 on every layer, in 1.5 s.

2. Clean build
==============

``make signoff NUM_THREADS=12 R12_SIGNOFF_MODE=--record`` ran on a fresh clone of
commit 5b69eba in an empty build folder, with the folder of locked files beside it,
from 16:02, alone on the machine but for the CI dry run of section 7 (16:02 to
16:21) and the trial of the functional session of section 1 (3 threads, to 16:12). The stages took the minutes below.

========================== =======
Stage                      Minutes
========================== =======
synthesis                  3.4
floorplan, pins, grid      0.2
scan, global place, chains 2.1
spares, with legalization  1.4
design-rule repair         3.7
setup repair               16.8
detailed placement         0.6
clock trees                2.7
tree repair                5.4
mode repair                13.4
global route               4.5
global route repair        15.1
detailed route             40.6
timing ECO                 24.9
routing check              1.9
final                      3.6
GDS                        0.3
========================== =======

GDS was written at 18:23, 141 minutes after the start. The detailed route ended
with no violation after its fourth iteration (35.3 minutes of routing); the
router's log gives its peak memory as 20,540.6 MB. The timing ECO changed nothing
(one threshold voltage swap in the shift session) but took 24.9 minutes for its
extractions and reports. The routing check found 375 markers, all at the
checker's tile edges, as the first build did (346); sign-off's DRC is the judge.

The routed block, as the timing ECO's last reports read it on extracted
parasitics:

.. code-block:: text

   ECO func SS: setup WNS 24.4 TNS 0.0, hold WNS 27.8 TNS 0.0 ps (output)
   ECO func FF: setup WNS 400.2 TNS 0.0, hold WNS 2.6 TNS 0.0 ps (output)
   ECO capture FF: setup WNS 400.2 TNS 0.0, hold WNS 2.6 TNS 0.0 ps (output)
   ECO shift FF: setup WNS 554.9 TNS 0.0, hold WNS 2.6 TNS 0.0 ps (output)

against release 1.0's +25.3 ps setup (SS) and +1.2 ps hold (FF), and the first
build's +16.1 and +2.8 ps.

3. Spare figures
================

The spare stage moved the clock roots first:

.. code-block:: text

   SPARES root u_core_ctrl   50 cells moved by (43.6, -39.4) um to (275.6, 54.2) um, 22488 registers
   SPARES root u_adc_ctrl    51 cells moved by (-3.2, -13.9) um to (50.0, 49.9) um, 6185 registers
   SPARES root u_ring_mux     4 cells moved by (40.3, -5.6) um to (94.6, 57.5) um, 268 registers

It placed 138 groups (126 on the lattice, 12 at gaps), 7 of them in pin channels'
rows (groups 033, 036, 037, 041, 058, 059 and 118), with no sampled place beyond
19 um. The groups kept 115 core, 35 adc and 6 ring flops and 2 and 3 flops on the
free ``core_clk`` and ``adc_clk`` clocks: 1,403 spares and 2,783 ties, 306.8 um2.
The tree stage printed no root move (``CTS_ROOTS_PLACED``). The figures, in um,
greatest and 95th percentile over every register of the block (28,956; the
controllers' 13 and 13 for their flops), at the two points that the flow checks,
with the tree stage's database read once by hand (``scripts/spare_figures.py
build/r12/4_1_tree.odb``), which gave the spare stage's figures to the hundredth:

=========== ============= =============
Type        Spare stage   Final
=========== ============= =============
inv         16.66 / 13.53 16.80 / 13.53
buf         16.80 / 13.72 16.74 / 13.72
nand2       16.72 / 13.70 16.72 / 13.70
nor2        16.83 / 13.73 17.24 / 13.73
aoi21       16.60 / 13.73 16.60 / 13.70
oai21       16.76 / 13.73 16.97 / 13.73
xor2        16.90 / 13.71 16.63 / 13.71
ao22        16.77 / 13.74 16.86 / 13.74
ff_core     15.28 / 13.72 15.80 / 13.72
ff_adc      16.85 / 13.82 16.81 / 13.88
ff_ring     15.07 / 13.82 15.07 / 13.82
ff_core_clk 14.42         14.42
ff_adc_clk  11.83         11.90
area        1.60 %        1.46 %
=========== ============= =============

The area is 306.8 um2 in both, against the cell area at each point (19,197.5 and
20,998.3 um2). Every register lies within 17.3 um of each type; both checks passed
(``SPARES PASS``), and ``make spares`` on the final database found no problem in
the ties, clocks, chains, names or dont_touch flags.

Each pin channel on the final database, with its registers, the farthest one from
the spares, and that register's distances (um) to its types:

================ ==== ================================================ ===== ======================================================
Channel of       Reg. Farthest register                                Worst By type (inv buf nand2 nor2 aoi21 oai21 xor2 ao22 flop)
================ ==== ================================================ ===== ======================================================
corr_dly         12   u_acq.u_correlator.late_q[26]_reg                16.81 16.26 15.75 15.24 16.81 16.16 16.72 15.86 16.68 16.33
coef             16   u_binmul.coef_3[6]_reg                           17.24 16.80 16.29 15.82 17.24 16.60 16.97 15.75 16.48 15.43
blk_buf0         1    u_chanest.u_corr_q.g_stage[1]...line[3][15]_reg  5.16  5.16 4.65 4.14 5.16 4.52 4.90 3.67 4.94 3.89
blk_buf1         2    u_chanest.u_corr_q.g_stage[5]...line[0][2]_reg   2.65  0.46 1.35 1.86 0.83 1.48 1.10 2.32 1.60 2.65
resp_acc         10   u_blkbuf.out_word[27]_reg                        9.75  8.88 8.37 7.90 9.47 8.78 9.70 8.48 9.75 8.69
fwd_dly0         6    u_fwd.u_stage2.u_line0.line[63][6]_reg           9.13  8.35 9.13 8.66 8.14 8.82 7.90 9.13 7.86 8.91
fwd_dly1         17   u_fwd.u_line.g_lane[1].older_n[0]_reg            13.12 10.94 11.83 12.33 11.31 11.95 11.57 12.80 12.07 13.12
inv_dly0         8    u_inv.u_line.g_lane[0].older_n[11]_reg           13.75 12.93 12.42 11.95 13.52 12.83 13.75 12.53 13.74 12.69
inv_dly1         3    u_inv.u_line_bfly.out0_n[15]_reg                 15.16 13.80 14.69 15.16 13.59 14.27 13.36 14.58 13.31 14.36
================ ==== ================================================ ===== ======================================================

The flop is the register's own domain's (adc for ``corr_dly``, core elsewhere). The
slot between ``blk_buf1`` and ``resp_acc``, whose far end held run 017's worst
register at 20.58 um, is ``blk_buf1``'s pin channel; it now holds groups 036 and 037,
and its farthest register lies 2.65 um from its types.

The picture ``018_release_spares.png`` (``scripts/spare_picture.py``) shows the
final database: cells grey, SRAMs dark grey, spare groups red, and blue where a
group also holds an adc or ring flop.

4. Overflow in the global route repair
======================================

The global route repair ran its three sessions in the order shift, capture, func,
each ending the incremental route with the overflow count of design plan 7.3:

.. code-block:: text

   ECO shift cells: 1873 inserted, 2 resized, 0 swapped, 0 others moved, 3695 nets changed
   ECO overflow: 4 in 4 global routing cells, limit 8
   ECO overflow cell: M4 86.640 88.920 87.210 89.490 1
   ECO overflow cell: M4 123.690 34.770 124.260 35.340 1
   ECO overflow cell: M6 122.550 34.770 123.120 35.340 1
   ECO overflow cell: M6 123.120 34.770 123.690 35.340 1
   ECO capture cells: 248 inserted, 0 resized, 0 swapped, 0 others moved, 483 nets changed
   ECO overflow: 1 in 1 global routing cells, limit 8
   ECO overflow cell: M4 123.690 34.770 124.260 35.340 1
   ECO func FF: setup WNS 383.4 TNS 0.0, hold WNS 0.9 TNS 0.0 ps (after setup repair)
   ECO func cells: 36 inserted, 18 resized, 1064 swapped, 0 others moved, 142 nets changed
   ECO overflow: 1 in 1 global routing cells, limit 8
   ECO overflow cell: M4 123.690 34.770 124.260 35.340 1

*Where and why.* The shift session's hold repair added 1,873 buffers on the scan
paths. Three of its four overflowing cells, and the one that stayed, lie at x
122.6 to 124.3 um, y 34.8 to 35.3 um: over the east edge of ``blk_buf1``
(116.4 to 124.7 um), whose pins stand on M4 along that edge and face the slot
between ``blk_buf1`` and ``resp_acc``. Above ``resp_acc``'s top (30.2 um) the slot
opens, and the nets into ``blk_buf1``'s pins there, two of them through hold
buffers (``hold4830``, ``hold5036``) in the 6 x 6 um around the cell, all reach the
pins on M4 at the edge. The SRAM's LEF obstructs M1 to M4 over its whole area,
so a global routing cell that straddles its edge keeps only the M4 tracks that lie
in the slot. The overflow is one M4 track in one such cell. The cell at (86.9, 89.2) um,
in open logic with 16 hold buffers in its 6 x 6 um, cleared in the later
sessions. The functional session's setup repair again spent the hold margin (FF
12.0 to 0.9 ps; run 017: to -0.9) and its hold repair restored 12.0 ps; its
buffers added no overflow. Run 017's clean build had stopped on one M2 overflow
at its end.

*Detailed route.* The detailed router ended with no marker anywhere
(``reports/droute.drc`` is empty), so none at the listed cells, and sign-off's DRC
passed (section 5).

5. Sign-off
===========

The same ``make signoff`` then ran the sign-off command with ``--record`` beside
the views, their read-back, the own checks and the scan shift simulation, from 18:23
to 19:04 (make's exit status 0):

.. code-block:: text

   SIGNOFF PASS fde_r12: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``lock`` and ``frozen`` were among the passed checks (the folder of locked files
stood beside the checkout; ports, pins, pin order and outline unchanged from release
1.1). The record rewrote the ``fde_r12`` rows of ``runs/signoff.csv``, committed
alone as bf3373a: setup slack 0.024406 ns, hold 0.002572 ns, cell area 20,998.3
um2, power 110.806 mW, wire length 417,193 um (the first build's rows: 0.016067,
0.002835, 20,979.4, 111.06, 412,610). Beside it:

- views read back with the flow's slack to the picosecond (SDC: setup +24.406 ps at
  SS in func and capture, +371.534 ps in shift; hold +2.572 ps at FF in every mode),
  and their bad cases were rejected;
- clock figures at SS: core skew 65.4 ps, insertion 365.7 to 365.8 ps; adc 50.0 ps,
  278.6 to 278.7 ps (limits 80 and 420 ps); at FF 56.3 and 34.5 ps;
- floorplan and placement figures: starting utilization 54.56 % with the spares,
  placed 58.67 %, SLVT 3.45 %, 29,063 scan flops in 16 chains of 1,816 to 1,817
  (0.06 %);
- the clock controllers' simulations with SDF, the reset simulation and the 16-chain
  shift simulation passed; ``make lef-pins`` found release 1.1's 155 pins unchanged;
- every bad case of these checks was rejected for its listed reasons.

The release run followed on the same build folder: ``make signoff NUM_THREADS=12``
in the same clone, moved to commit bf3373a (the recorded figures; its diff from
5b69eba touches ``doc/plan.rst``, ``doc/units/flow.rst`` and ``runs/signoff.csv``
only, so every stage kept its database), with the folder of locked files beside it,
from 19:06 to 19:44 (make's exit status 0, the views, own checks and shift
simulation passing again beside it):

.. code-block:: text

   SIGNOFF PASS fde_r12: 30 passed; not applicable: antenna, rebuilt, levels, faults

``lock``, ``frozen`` and ``record`` (18 of 18 items against the recorded rows)
were among the passed checks. The four with nothing to judge are those that release
1.1's release run left so, with the command's reasons: no ``[[rebuilt]]`` view is
listed, the kit has no antenna rules, no macro is a hardened block with a GDS and no
netlist (levels), and no ``[[fault]]`` is listed for the run.

*Memory.* The detailed route's own log gives a peak of 20,540.6 MB; ``/usr/bin/time
-v`` around the whole make gives 22,942,044 kB as the largest resident set of any
one process, the detailed route's. A sampling every 30 s (the three largest
processes and the machine's used memory) gave the sign-off command 16,289 MB at
most, and the machine 28,360 MB with the views and own checks beside it; during
the detailed route the machine used 21,309 MB. Two detailed routes, or one beside a
sign-off run, therefore do not fit in 47 GB with room to spare.

6. Open
=======

- Release 1.1's rebuild: ``make signoff-1.1 NUM_THREADS=12`` ran on a fresh clone
  of commit bf3373a (its diff from 5b69eba: ``doc/plan.rst``, ``doc/units/flow.rst``,
  ``runs/signoff.csv``) from empty ``build/fde`` and ``build/eco1``, alone on the
  machine, from 19:48. It was stopped at 20:55, as its detailed route began, so that
  this session could end between runs; the detailed route and the later stages,
  the ECO, ``make release-1.0-check``, ``make release-1.1-check`` and its sign-off
  run have not run. Every stage database up to there equals the one of run 017's
  rebuild of release 1.0 at commit 68fbdc0, which equalled run 016's, byte for byte
  (SHA-256): ``1_synth.v``, ``2_1_floorplan``, ``3_1_scan``, ``3_2_global``,
  ``3_3_chains``, ``3_4_drv``, ``3_5_repair``, ``4_1_tree``, ``4_cts``,
  ``4_2_modes``, ``5_1_grt`` and ``5_1_repair``. ``3_place.odb`` differs in 6
  bytes, as run 014 found, and the tree stage's database after it is equal. The
  tree stage and both repair stages, whose scripts and settings commit 5b69eba
  changed, thus gave release 1.0's databases; the stage keys of that folder let the
  rebuild go on from the detailed route. Commit 5b69eba changed files that releases 1.0 and 1.1 read (the tree
  script, the repair script, the stage settings of the tree and global route
  repair stages), with every change empty in their builds; only that rebuild shows
  them inert.
- The global route repair's functional setup repair still spends the hold margin
  (12.0 to 0.9 ps at FF in this build), and the hold repair behind it restores it.
- The routing check reports its markers at the checker's tile edges (375 here); the
  sign-off command's DRC is the judge and passed.
- The timing ECO stage changed nothing but took 24.9 minutes for its extractions
  and reports.

7. CI
=====

``.ci/run`` on a clean clone of commit 26405dd (code as 5b69eba) with an empty HOME,
at 4 threads, beside the first 19 minutes of the clean build: exit 0 in 18.2 minutes
(16:02:48 to 16:20:59). Its spare stage gave the same figures as the clean build's
(SPARES PASS, 138 groups, 1.60 %).

A second dry run on a clean clone of commit 3f1abb7 (the later commits change this
record only), on an idle machine: exit 0 in 18.1 minutes (20:57:37 to 21:15:42).
