=====================================================
Run 014: release run and a clean ``make signoff``
=====================================================

This run holds three parts on commit 50904d6, whose pending list holds no fde row:

1. the release run of the sign-off command on run 013's final database and GDS,
   with the locked limits beside the project (section 1);
2. ``make signoff NUM_THREADS=12`` on a fresh checkout in an empty build folder
   (section 2);
3. a trial of the timing ECO's repair branch on run 013's routed block (section 3).

The release run and the trial ran beside the clean build, on a machine of 15 cores
and 47 GB.

1. Release run
==============

``signoff run signoff/fde.toml --release --out build/signoff/release -j 4`` (sign-off
command 1.6d) judged the files of run 013's build folder: ``1_synth.v``,
``6_final.odb`` and ``6_final.gds``, whose SHA-256 sums the report lists
(``e8844703...``, ``c98c3188...`` and ``8404144c...``). The release bars allow no
open item. It took 93 minutes at 4 cores beside the clean build, and its verdict was:

.. code-block:: text

   SIGNOFF PASS fde: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

============ ====== ===========================================================
Check        Result Figure or note
============ ====== ===========================================================
lock         pass   2 of 2: the locked limits equal the project's copy
size         pass   2 of 2, 104,301 cells
design       pass   14 of 14
bench        pass   18 of 18: detect latency 10 cycles, block interval 256,
                    air interval 328
structure    pass   7 of 7, two listed latches
coverage     pass   3 of 3: 97.85 % lines, 97.29 % branches
mutants      pass   28 of 30 (93.3 %), 17 of 20 in control logic (85.0 %)
gatesim      pass   24 of 24
equiv        pass   6 of 6; one compare point rests on 20,000 random cycles
rtl          pass   7 of 7
crossings    pass   11 of 11
placement    pass   4 of 4: 115,348 cells, 57.83 % utilization
macros       pass   19 of 19
grid         pass   7 of 7
routing      pass   6 of 6: no marker, open or short; 405.8 mm, 1,036,302 vias
drc          pass   3 of 3, 0 violations
lvs          pass   7 of 7 (metal and vias traced to the cells' pins)
power        pass   6 of 6: 110.15 mW on the workload
ir           pass   2 of 2: 2.66 % (16.8 mV), static
parasitics   pass   3 of 3
corners      pass   14 of 14
slack        pass   63 of 63: setup +25.3 ps (func and capture, SS), hold
                    +1.2 ps (FF, every mode), +11.5 ps at TT
electrical   pass   19 of 19
clocks       pass   27 of 27
sdc          pass   32 of 32
constrained  pass   26 of 26
exceptions   pass   3 of 3: 38 exceptions, 29,862 endpoints
goals        pass   4 of 4: die area and height within the outline
record       pass   18 of 18: every figure within 2 % of ``runs/signoff.csv``
frozen       n/a    the configuration freezes nothing
antenna      n/a    the kit has no antenna rules
rebuilt      n/a    no committed view is listed
levels       n/a    no hardened block inside
faults       n/a    no planted fault is listed
============ ====== ===========================================================

The figures are those of run 013's sign-off run (``runs/signoff.csv``, which this run
did not write). The notes of the run are the ones known from run 013: the SRAMs'
views are typical only, so their paths, power and drop are estimates; one RC model
serves every corner; the LVS traces metal and vias to the cells' pins, since the kit
has no LVS deck; equivalence is checked with the test inputs at 0.

2. Clean ``make signoff``
=========================

A fresh checkout of commit 50904d6 ran ``make signoff NUM_THREADS=12`` in an empty
build folder. The stage minutes below are those that ``flow/stage.py`` printed; the
release run (4 cores) and the trial of section 3 (3 cores) ran on the same machine beside
it, so they are not the flow's figures on an idle machine.

========================== ======= ======= ==========================================
Stage                      Run 013 Run 014 Database of run 014 against run 013's
========================== ======= ======= ==========================================
synthesis                  4.3     5.1     same netlist (SHA-256 ``e8844703...``)
floorplan, pins, grid      0.4     0.4     same
scan, global place, chains 3.4     3.2     same
design-rule repair         5.5     6.5     same
setup repair               26.6    29.2    same
detailed placement         1.6     1.7     6 bytes differ; the next stage's database
                                           is the same
clock trees                6.0     5.4     same
tree repair                14.6    13.3    same
mode repair                30.4    30.2    same
global route               9.5     11.0    same
global route repair        33.3    33.9    same
detailed route             125.1   118.6   same: 0 violations, 1,036,302 vias,
                                           peak 20.1 GB
timing ECO                 11.9    8.4     every mode met its margins, input kept
routing check              6.0     3.7     422 markers, all at the checker's tile
                                           edges; input kept
final                      8.4     5.8     same (SHA-256 ``c98c3188...``)
GDS                        0.6     0.4     same apart from the dates in its 183
                                           library and structure headers
========================== ======= ======= ==========================================

The stages from synthesis to GDS took 276.8 minutes, 4.6 hours (run 013: 282). Every
stage database equals run 013's byte for byte, apart from six bytes of the detailed
placement's database that do not reach the next stage, and the GDS's header dates.
So the flow of this commit rebuilds the database that the release run of section 1
judged, from an empty build folder at 12 threads, and the layout picture of run 013
(``runs/013_units.png``) is that of run 014's final database too.

The sign-off run that ``make signoff`` started beside the views and own checks
(``signoff run signoff/fde.toml --record -j 9``) took 69 minutes and ended:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 2528 s
   PASS  electrical   19 of 19 items passed, 2515 s
   PASS  routing      6 of 6 items passed, 4130 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS fde: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its figures equal run 013's (``runs/signoff.csv`` was written again unchanged:
setup +25.289 ps, hold +1.23 ps, 110.15 mW, 405.8 mm). Beside it every own check
passed with run 013's figures, and every bad case was rejected:

============================== ===================================================
Check                          Result
============================== ===================================================
views and read-back            SDC slack equal to the flow's (setup +25.289 ps at
                               SS, hold +1.230 ps at FF, every mode); timing models
                               within 0.32 to 0.33 ps; LEF as placed
clock figures                  core skew 53.6 ps (SS), 52.3 ps (FF), insertion
                               362.4 to 366.3 ps (SS), 259.3 to 262.0 ps (FF); adc
                               29.1 and 20.1 ps, 265.3 to 269.9 ps (SS)
floorplan check, figures       pass; 57.83 % placed utilization
scan enable constants          pass, bad case rejected
controller simulations, SDF    two pulses per capture; shortest phase 406.2 ps
                               (core leaf, SS), limit 400 ps
controller, reset simulations  pass, bad cases rejected
scan shift simulation          16 chains pass, bad cases rejected
routing check bad case         rejected
============================== ===================================================

``make signoff`` ended without error at 5 hours 47 minutes after it started.

3. Trial of the ECO's repair branch
===================================

Runs 013 and 014 never used the timing ECO's repair branch, since the routed block
met every mode. To measure it, the ECO stage ran on a copy of run 013's build folder
at 3 threads with its margins raised on the command line (``ROUTED_SETUP_MARGIN=35``,
``ROUTED_HOLD_MARGIN=4``; the flow keeps 0 and 0). Its lines:

.. code-block:: text

   ECO shift swaps: 0 faster for setup, 1 slower for hold
   [INFO RSZ-0032] Inserted 7 hold buffers.
   ECO shift cells: 7 inserted, 0 resized, 1 swapped, 0 others moved, 14 nets changed, 0 wires removed
   ECO capture swaps: 377 faster for setup, 0 slower for hold
   ECO capture SS: setup WNS 35.4 TNS 0.0, hold WNS 22.6 TNS 0.0 ps (after swaps)
   ECO capture cells: 0 inserted, 0 resized, 377 swapped, 0 others moved, 0 nets changed, 0 wires removed
   ECO func FF: setup WNS 390.8 TNS 0.0, hold WNS -10.7 TNS -10.7 ps (before repair)
   ECO func FF: setup WNS 390.8 TNS 0.0, hold WNS 4.1 TNS 0.0 ps (after swaps)
   ECO func swaps: 0 faster for setup, 0 slower for hold
   ECO nets to route: 14
   [INFO DRT-0164] Number of unique instances = 856.
   [INFO DRT-0267] cpu time = 01:57:55, elapsed time = 00:39:35, memory = 3220.79 (MB), peak = 3297.99 (MB)
       Completing 10% with 0 violations.
       elapsed time = 00:12:44, memory = 10154.53 (MB).
       Completing 30% with 7 violations.
       elapsed time = 00:31:38, memory = 19409.73 (MB).

The figure sessions took 10 minutes and the three repair sessions 8, 10 and 10
minutes with their extractions. The routing session's pin access ran for every
instance and took 39.6 minutes, and its first iteration swept the die tile by tile.
The trial was stopped at 30 % of that iteration, since its memory (19.4 GB and
rising) would have met the clean build's detailed route. Section 8.8 of the
Implementation flow gives the reading: a re-route of a handful of nets costs about 40
minutes of pin access and about 100 minutes for the first iteration at 3 threads.

The trial also found a fault. In func, ``repair_design`` changed no cell, yet the
worst hold slack at FF read -10.7 ps before it and +4.1 ps after it. The repair
session's parasitics are therefore no longer the extracted ones after
``repair_design``. The stage's decision to keep its input rests on the figure
sessions, which run no repair, so runs 013 and 014 are not affected; the repair
branch is not changed yet, and its cause in OpenROAD was not traced.

4. Not checked
==============

* The release run judged run 013's build folder, not run 014's: the two hold the same
  netlist and final database (equal SHA-256 sums), and GDS files that differ only in
  their header dates. No release run was made on run 014's folder itself.
* The ECO trial was stopped in its first routing iteration, so the whole cost of a
  re-route and the router's final violation count after an ECO are extrapolated, not
  measured. The parasitics fault that it found is not fixed.
* The stage minutes were taken with other runs on the machine (section 2).
* The power check's activity comes from a simulation without cell delays, and the
  SRAM figures rest on typical-only views, so they are estimates.
