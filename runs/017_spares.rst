=====================================================
Run 017: release 1.2, spare cells placed and routed anew
=====================================================

Release 1.2 is release 1.1's function placed and routed anew with spare cells in the
base layers (design plan, section 7.3; flow, section 14). This run holds:

1. a trial of the spare stage on release 1.0's global placement, and the review of
   the plan on it (section 1);
2. a first build of release 1.2 and its sign-off run (sections 2 and 3);
3. the clean build of the release commit and its release run (section 4).

The machine had 15 cores and 47 GB.

1. Trial on release 1.0's placement
===================================

The spare stage ran on release 1.0's global placement, followed by the chain,
design-rule and detailed placement scripts. It placed 130 groups (126 on the lattice)
of 291.5 um2. Legalization failed on one spare:

.. code-block:: text

   spare_032_ff_ring_tie_D (TIELOx1_ASAP7_75t_R) overlaps spare_032_ff_ring (SDFHx2_ASAP7_75t_R)
   [ERROR DPL-0033] detailed placement checks failed.

The flop was the ring domain's last flop in chain order, so it drove the link to the
next domain's lockup latch across 110 um, and design-rule repair buffered that link
and upsized the flop. The chain stage now puts a domain's last register behind its
spare flops (``SCAN_SPARES``). With the rule, the design-rule stage changed no spare
and no tie, and a legalization moved none of the 3,954 spare cells and ties. The
review of the plan worked its cases on this trial (design review, section 5).

2. First build
==============

``make RELEASE=1.2 build/r12/6_final.gds NUM_THREADS=12`` ran on a clone of commit
1cdd3f1. Synthesis to global placement came from the same folder's start on commit
9f7e076 a few minutes before, whose inputs to those stages are the same. A rebuild of
release 1.1 (``make signoff-1.1``) ran beside it at a lower priority, and its detailed
route was held while this build routed.

The spare stage placed 130 groups: 108 with a core flop, 33 with an adc flop, 7 with a
ring flop, and 3 and 4 with a flop on the free ``core_clk`` and ``adc_clk`` port
clocks, 290.2 um2 in all. The stages took the minutes below, against run 016's
release 1.0 stages.

========================== ======= ==========
Stage                      Run 016 First build
========================== ======= ==========
synthesis                  2.6     3.1
floorplan, pins, grid      0.2     0.2
scan, global place, chains 0.7     0.8
spares                     \-      0.8
design-rule repair         2.9     3.7
setup repair               14.4    20.0
detailed placement         0.8     0.8
clock trees                2.8     2.9
tree repair                6.4     5.9
mode repair                14.9    13.4
global route               4.8     4.1
global route repair        18.5    15.8
detailed route             45.2    34.3
timing ECO                 4.2     3.9
routing check              1.6     1.5
final                      3.1     2.8
========================== ======= ==========

2.1 Hold after the global route repair
--------------------------------------

Release 1.0's hold of +1.2 ps at FF came from the global route repair: in its
functional session, setup repair's 548 threshold voltage swaps took the FF hold
margin from 12.0 to 5.7 ps, and nothing repaired hold after them. The first build did
the same, further. Its functional session, with the hold repair behind setup repair
that only release 1.2 sets (``ECO_HOLD_AFTER_SETUP``):

.. code-block:: text

   ECO func FF: setup WNS 364.5 TNS 0.0, hold WNS 11.6 TNS 0.0 ps (before repair)
   ECO func FF: setup WNS 364.5 TNS 0.0, hold WNS -3.6 TNS -3.6 ps (after setup repair)
   ECO func FF: setup WNS 364.5 TNS 0.0, hold WNS 12.0 TNS 0.0 ps (after repair)
   ECO func cells: 30 inserted, 23 resized, 703 swapped, 0 others moved, 158 nets changed

Setup stayed at +0.1 ps at SS. The routed block then met every mode's margins, and
the timing ECO kept it: setup +16.1 ps (SS) and hold +2.8 ps (FF), against release
1.0's +25.3 and +1.2 ps.

3. Sign-off run of the first build
==================================

``make signoff`` on the first build (its checkout at commit e72e992, whose later
commits change documents only) gave:

.. code-block:: text

   SIGNOFF FAIL fde_r12 (not signed off): 28 passed; failed: record; not applicable: lock, antenna, rebuilt, levels, faults
   error run: runs/signoff.csv has no row for fde_r12: run once with --record, and commit it

The lock had nothing to judge because that checkout had no folder of locked files
beside it. Every other check passed, frozen among them (ports, pins, pin order and
outline against release 1.1's, 0 changes each). The views, their read-back, the
controller and reset simulations, the scan shift simulation and every own check with
its bad case passed, except the spare figures:

.. code-block:: text

   SPARES reach ao22  28956 registers, greatest  20.58 um (u_fwd.u_line.g_lane\[1\].out_n\[14\]_reg to spare_050_ao22)
   SPARES reach flop core_clk  13 registers, greatest  75.98 um (u_core_ctrl.occ_func_en_reg to spare_065_ff_core_clk)

Two causes were found. The stage sampled the rows outside the SRAMs' pin channels
only, and the register stood in a channel. The clock tree stage moves each
controller to its domain's register centroid, 44 um east and 40 um south for
``u_core_ctrl``, after the spare stage had placed its free-clock flops. The stage
now samples every row, keeps a new group clear of earlier ones, and places the
free-clock flops where the tree stage will move the controller, which it predicts
from the same centroids (275.4, 52.8 um against the first build's 276.1, 52.7).

A record run (``signoff run signoff/fde_r12.toml --record``) on the first build wrote
its figures to ``runs/signoff.csv``, so that the release run of the clean build has
figures to lie within 2 % of.

4. Clean build of commit 68fbdc0
================================

``make signoff NUM_THREADS=12`` ran on a fresh clone of commit 68fbdc0 in an empty
build folder, with the folder of locked files beside it, from 12:33. Its spare stage
placed 138 groups (126 on the lattice, 12 added at gaps): 116 with a core flop, 34
with an adc flop, 7 with a ring flop, 4 and 8 with a flop on ``core_clk`` and
``adc_clk``. 323 sampled places, all in the SRAMs' pin channels, stayed beyond 19 um
of some type, and are left to the spare figures on the final database.

The build stopped after 60 minutes in the global route repair, whose functional
session ended with:

.. code-block:: text

   ECO func FF: setup WNS 366.3 TNS 0.0, hold WNS -0.9 TNS -0.9 ps (after setup repair)
   M2              421511        204300           48.47%             1 /  0 /  1
   [ERROR GRT-0116] Global routing finished with congestion.

Setup repair again took hold under its margin (12.0 to -0.9 ps at FF), and the hold
repair behind it added the buffers whose nets left one M2 overflow of 1 in the
incremental global route, which stops on any overflow. The build did not reach
detailed routing, so release 1.2 has no release run. The next attempt must let the
incremental route finish with such an overflow (for detailed routing to clear) or
keep the hold buffers out of the crowded M2 tiles, behind release 1.2's setting.

5. Earlier releases
===================

The rebuild of release 1.1 (``make signoff-1.1``) that ran beside the first build was
killed by the kernel for memory in release 1.0's detailed route, while the first
build's sign-off run was using the rest. Release 1.0's stages from synthesis through
the global route repair were then rebuilt on a clone of commit 68fbdc0, whose changes
to the chain stage, the repair script and the stage settings hold only under release
1.2's settings. Each database equals run 016's byte for byte (``1_synth.v``,
``3_1_scan.odb``, ``3_2_global.odb``, ``3_3_chains.odb``, ``4_cts.odb``,
``4_2_modes.odb``, ``5_1_grt.odb``, ``5_1_repair.odb``). The later stages were not
rebuilt. ``eco/release_1.1.sha256`` holds the sums of run 016's release 1.1 build,
and ``sha256sum --check`` passes on that folder; ``make release-1.1-check`` has not
run on a rebuild.

6. Open
=======

- Release 1.2 is not signed off: the first build missed the spare reach (section 3),
  and the clean build of its fix stopped in the global route repair (section 4). Two
  of the three attempts that the release allows are spent.
- The hold repair behind the global route repair's setup repair restores the 12 ps
  margin (first build: -3.6 to 12.0 ps at FF, final +2.8 ps against release 1.0's
  +1.2), but its buffers caused the overflow of section 4.
- The first build's figures (``runs/signoff.csv``, rows ``fde_r12``) come from a
  build whose spare stage differs from the release's, so a release run of a later
  build may need them recorded again.
- The rebuild of release 1.1 from an empty folder is still to be shown (section 5).

The picture ``017_first_build_spares.png`` (``scripts/spare_picture.py``) shows the
first build's final database: cells grey, SRAMs dark grey, spare groups red, and
blue where a group also holds an adc or ring flop.

7. CI
=====

``.ci/run`` on a clean clone of commit 29fc255 with an empty HOME, at 4 threads, beside
no build: exit 0 in 15.2 minutes (15:02 to 15:17). A run on commit 68fbdc0 had failed
in the spare figures on the legalized database before the tree stage (the controllers'
spares, section 3), which CI no longer runs.
