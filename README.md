# fde

fde is the receive synchronizer and frequency-domain equalizer of an IEEE 802.11ad
single-carrier receiver, built as one flat ASAP7 block with nine SRAMs in a fixed
5:1 strip. It takes four 6-bit I/Q samples per `adc_clk` cycle (880 MHz), finds the
short training field, removes the carrier offset, estimates the channel from the
channel estimation field and equalizes every 512-chip block with a 512-point
forward transform, a per-bin MMSE multiply and an inverse transform. The residual
phase is tracked from the guard intervals, and two equalized chips per `core_clk`
cycle (1.125 GHz) leave at the east edge.

![routed block, cells coloured by unit](runs/013_units.png)

The picture shows the final routed block of run 013 (`make layout-picture`), west
to east: correlator and detector (red), front end (orange), estimator (blue),
forward transform (dark green), MMSE and bin multiply (light and mid green),
inverse transform (purple) and tracker (lilac), with the nine SRAMs (grey, black
outline) on the south edge. The clock trees are drawn over the cells: trunk wires
dark, leaf wires as a light shade over the registers, and every clock buffer,
clock gate and root switch in magenta. Fill and tap cells are left out. The strip
under the die holds one colour box an entry, in the order of the following table.

| Box | Colour | Cells |
|---|---|---|
| 1 | `#d6604d` red | correlator and detector (`u_acq`) |
| 2 | `#f4a582` orange | front end (`u_frontend`) |
| 3 | `#fddbc7` pale orange | clock-domain FIFO (`u_fifo`) |
| 4 | `#d1e5f0` pale blue | regroup (`u_regroup`) |
| 5 | `#92c5de` light blue | block buffer (`u_blkbuf`) |
| 6 | `#4393c3` blue | channel estimator (`u_chanest`) |
| 7 | `#2166ac` dark blue | sequencer (`u_seq`) |
| 8 | `#1b7837` dark green | forward transform (`u_fwd`) |
| 9 | `#a6dba0` light green | MMSE (`u_mmse`) |
| 10 | `#5aae61` green | bin multiply (`u_binmul`) |
| 11 | `#762a83` purple | inverse transform (`u_inv`) |
| 12 | `#c2a5cf` lilac | tracker (`u_tracker`) |
| 13 | `#bf812d` brown | register ring node (`u_ring`) |
| 14 | `#bebebe` light grey | clock controllers, resets and other top-level cells |
| 15 | `#787878` grey | SRAM |
| 16 | `#ff00ff` magenta | clock buffer, inverter, clock gate or root switch |
| 17 | `#141414` near black | clock trunk wire |

The specification is the design plan (`doc/plan.rst`), the ports and registers are
in the interface document (`doc/interface.rst`), the review cases in the design
review (`doc/design_review.rst`), and what chip integration needs in the
integration datasheet (`doc/integration.rst`).

## Status

### Release 1.3

Release 1.3 is release 1.2 with two mends of the adc side (Acquisition unit, section
5.2; Front end, section 2.3). The detector's search takes the largest hit of the whole
repetition after its first hit, so a search that starts between the strongest path's
peak and a weaker one (after a pause of `adc_valid` or an adc reset) still locks the
strongest path. The front end holds `pkt_end` back 10 clocks, so the end marker takes
the place of the word that ended the packet and a valid-low end right after a window
keeps that window. Both stand as patches on release 1.2's source (`eco/search_end`)
with the model and the bench's `gaps` run, which fails on release 1.2's RTL and passes
on release 1.3's (`runs/019_search_end.rst`, section 1). The changes reach the
correlator's and the front end's registers, beyond what one group of spares can take,
so release 1.3 is placed and routed anew with release 1.2's flow, spares included:
`make signoff` builds it in `build/r13` (`RELEASE=1.3`). Release 1.3's record run
(`make signoff R12_SIGNOFF_MODE=--record` on run 019's clean build of commit 47d98bf's
source and the flow of commit ddd4d22) gave `SIGNOFF PASS fde_r13: 29 passed`, and the
make, with the views, their read-back and every own check, exited 0. Its release run
(`make signoff`, which compares the recorded figures) has not run yet, so release 1.3
is not yet released (open items). The figures below come from run 019
(`runs/019_search_end.rst`).

| Target | Limit | Release 1.3 (run 019) | Source |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 29 passed (record run); release run not yet run | `signoff run signoff/fde_r13.toml` |
| Bench on RTL and netlists | all pass | 18 of 18; gatesim 24 of 24; `gaps` run fails on release 1.2's RTL | sign-off bench, gatesim |
| Setup, hold, every mode at SS, TT and FF | 0 ps | flow setup +17.4 ps (SS), hold +2.7 ps (FF); sign-off slack passes | sign-off slack, flow |
| Skew and insertion, extracted parasitics | 80 ps, 420 ps | core 62.5 ps (SS), 59.8 ps (FF), insertion 341.4 to 343.7 ps (SS); adc 51.8 and 37.9 ps, 258.4 to 261.6 ps (SS) | `make clock-figures` |
| Overflow left by the global route repair | 16 (release 1.3) | 15; no detailed route marker | global route repair |
| Power | judged | 110.79 mW at SS | sign-off power |
| CI (`.ci/run`, clean clone, empty HOME) | 20 minutes aimed | 28.9 minutes at 4 threads beside the build (commit 47d98bf), exit 0 | run 019 |

### Release 1.2

Release 1.2 places and routes release 1.1's function anew with spare cells in the base
layers (design plan, section 7.3; flow, section 14), so that later fixes can be made in
metal alone. `make signoff` builds it in `build/r12`. Release 1.2 is signed off at
commit bf3373a: its release run (`signoff run signoff/fde_r12.toml --release`) on run
018's clean build of commit 5b69eba gave SIGNOFF PASS, 30 checks passed, and antenna,
rebuilt, levels and faults had nothing to judge, as in release 1.1's release run.
Still open: the rebuild of release 1.1 from an empty folder after release 1.2's flow
changes, which shows those changes inert for releases 1.0 and 1.1 (open items).

Run 018 ran `make signoff NUM_THREADS=12 R12_SIGNOFF_MODE=--record` on a fresh clone of
commit 5b69eba in an empty build folder (141 minutes to GDS), then `make signoff` on the
same build folder at commit bf3373a, whose diff from 5b69eba changes documents and the
recorded figures only. The spare stage moves the clock roots to their registers, places
138 groups on a 14 um diamond lattice and at every gap (7 of them in the SRAMs' pin
channels), legalizes, and stops the build if any register lies beyond 20 um of a spare
of any type or of its domain's flop; CI runs that stage. The figures of the table below
come from run 018 (`runs/018_spares_release.rst`), beside release 1.0's (runs 013 and
014).

| Target | Limit | Release 1.2 (run 018) | Release 1.0 | Source |
|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 30 passed (release run); record run 29 passed | pass | `signoff run signoff/fde_r12.toml` |
| Ports, pins, pin order, outline | unchanged from release 1.1 | pass (frozen, 4 of 4); 155 LEF pins equal | | sign-off frozen, `make RELEASE=1.2 lef-pins` |
| Setup, hold, every mode at SS, TT and FF | 0 ps | 63 of 63 items pass; flow setup +24.4 ps (SS), hold +2.6 ps (FF) | +25.3 ps, +1.2 ps | sign-off slack, flow |
| Spares | 2 % of cell area, 20 um reach | 138 groups, 1,403 spares and 2,783 ties, 306.8 um2 (1.46 %); greatest distance 17.24 um (nor2), 95th percentile 13.88 um or less for every type; controllers' flops 14.42 and 11.90 um | none | `make RELEASE=1.2 spares`, spare stage |
| Overflow left by the global route repair | 8 | 1 (one M4 track at `blk_buf1`'s pin edge); no detailed route marker | 0 | global route repair |
| Scan chains | 16, within 5 % | 1,816 to 1,817 flops (0.06 %); shift simulation passes | 1,806 to 1,807 | `make fpcheck`, `make scan-sim` |
| Skew and insertion (SS), on estimated clock wires | 80 ps, 420 ps | core 65.4 ps, 365.8 ps; adc 50.0 ps, 278.7 ps | core 53.6 ps, 366.3 ps; adc 29.1 ps, 269.9 ps | `make clock-figures` as it then was |
| Utilization, SLVT share | 54 %, 32 % | 54.56 % start with the spares, 58.67 % placed; 3.45 % SLVT | 53.85 %, 57.84 %; 3.43 % | `make fpcheck`, `make figures` |
| Power, IR drop | judged, 3 % | 110.81 mW at SS; IR passes | 110.15 mW; passes | sign-off power, ir |
| Views, controller pulses, reset | pass | pass | pass | `make views-check`, `make occ-sdf`, `make eco-reset-sim` |
| CI (`.ci/run`, clean clone, empty HOME) | 20 minutes aimed | 18.1 minutes at 4 threads on an idle machine (commit 3f1abb7), exit 0 | | run 018 |

### Release 1.1

Release 1.1 adds the read-only status register `st_sync` at address 0x22 (the
sampling phase that the last detection locked, and the detect flag) to the routed
release 1.0 block as an ECO: 23 new cells on sites that filler cells held, no start
cell moved or removed, and only the nets that the ECO touched routed again, in a window
around them with every other net held (Implementation flow, section 13). Release 1.1
is signed off. Its release run of the sign-off command (`make signoff`, which runs
`signoff run signoff/fde_eco1.toml --release`) on run 016's clean build of commit
0ac96c2 gave SIGNOFF PASS: 30 checks passed and none failed, and antenna, rebuilt,
levels and faults had nothing to judge (`runs/016_eco.rst`, section 4).

Run 016 ran `make signoff NUM_THREADS=12` on a fresh clone of commit 0ac96c2 in an
empty build folder: release 1.0's stages rebuilt its final database and netlists with
the same SHA-256 sums (`make release-1.0-check`), and the ECO's stages took 19.5
minutes from release 1.0's final database to the ECO's GDS, against the target of 45.
The later commits add the trial of the timing repair branch (section 6 of the run's
record) and change documents, none of which a stage of `make signoff` reads. The figures of the table below come from run 016.

| Target | Limit | Release 1.1 (run 016) | Source |
|---|---|---|---|
| Release 1.0 rebuilt | byte for byte | final database and both netlists equal (SHA-256) | `make release-1.0-check` |
| ECO stages, release 1.0 database to GDS | 45 minutes | 19.5 minutes at 12 threads on an idle machine | run 016 |
| CI (`.ci/run`, clean clone, empty HOME) | 20 minutes aimed | 15.2 minutes at 4 threads on an idle machine, exit 0 | run 016 |
| Cells added | at most 40 | 23, no start cell moved, resized or removed; 121 filler cells under them taken out | sign-off frozen |
| Nets re-routed | at most 80 | 53: the 50 touched nets and 3 untouched nets, each moved at a corner that the router could not clear otherwise | sign-off frozen, `make eco-compare` |
| Corner spacing of the routed nets | none closer than the rule | no hit after 4 route passes; the deck's M2.S.6 and M3.S.6 find no marker over the whole window | `flow/eco_corner_check.py`, `make eco-corner-deck` |
| Ports, pins, pin order, outline, clock trees | unchanged | pass; the four new flops are the only new sinks | sign-off frozen |
| Abstract (LEF) | unchanged | equal byte for byte to the LEF written from release 1.0's final database | `make eco-views` |
| Bench of the patched copy | all pass | 18 of 18, and 24 of 24 on the netlists | sign-off bench, gatesim |
| Equivalence with the patched RTL | pass | 6 of 6 | sign-off equiv |
| Setup and hold, every mode at SS, TT and FF | 0 ps | 63 of 63 items pass; flow setup +25.3 ps (SS), hold +1.2 ps (FF), equal to release 1.0's in every mode and corner | sign-off slack, flow |
| Scan chains | 16, within 5 % | 1,806 to 1,809 flops (0.17 %); shift simulation passes | `make eco-scan-sim` |
| Skew and insertion, on estimated clock wires | 80 ps, 420 ps | core 53.6 ps, 362.4 to 366.3 ps; adc 29.1 ps, 265.3 to 269.9 ps (SS) | `make eco-clock-figures` as it then was |
| Utilization, SLVT share | 54 %, 32 % | 53.85 % start, 57.84 % placed; 3.43 % SLVT | `make eco-fpcheck`, `make eco-figures` |
| DRC, LVS, routing | pass | pass (DRC on 96 of the die's 480 windows, 0 markers beyond stock rules) | sign-off |
| Power on the workload | judged | 110.16 mW at SS | sign-off power |
| Views read back | within 1 ps | every view passes | `make eco-views-check` |
| Controller pulses, reset simulation | pass | pass | `make eco-occ-sdf`, `make eco-reset-sim` |

### Release 1.0

The block is signed off as release 1.0. The release run of the sign-off command
(`signoff run signoff/fde.toml --release`, which allows no open item) on commit
50904d6 judged the final database and GDS of run 013 and gave SIGNOFF PASS: 29
checks passed and none failed, and frozen, antenna, rebuilt, levels and faults had
nothing to judge (record in `runs/014_release.rst`). Setup and hold passed in func,
shift and capture at SS, TT and FF, with slew and capacitance, placement, grid, DRC,
LVS, routing, power, IR drop, the clock, constraint and exception checks, the bench,
mutants, coverage and the logic checks. The pending list holds no fde row. The figures of this README come from commit
50904d6 and runs 013 and 014.

The RTL is frozen at commit 7432b26 with two later changes whose reasons stand in the
design plan, section 7.2 (294d3e4, 41e3d21), and the outline is fixed at 473.094 x
97.740 um (core 468.774 x 93.420 um, 46,240.2 um2 of die).

Run 013 built that database from synthesis to GDS in an empty build folder with the
flow of commits 1f3ce01 and d0bb353, whose stage files up to the timing ECO are those
of this commit; the timing ECO and the routing check kept the routed block unchanged.
Run 014 then ran `make signoff NUM_THREADS=12` on a fresh checkout of commit 50904d6
in an empty build folder. Every stage database from synthesis to the final one equals
run 013's byte for byte (the GDS apart from its header dates), and the build took 4.6
hours to GDS. Its sign-off run (`signoff run signoff/fde.toml --record`) on that build
gave SIGNOFF PASS (28 passed, none failed; it wrote the same figures to
`runs/signoff.csv`), and the views, their read-back and the project's own checks beside it
passed with run 013's figures (`runs/014_release.rst`). The release run above judged
run 013's build folder, whose final database and netlist have the same SHA-256 sums as
run 014's.

## Targets of release 1.0

Every figure below comes from run 013's final database unless its row names
another. The sign-off rows are from the release run of the sign-off command on that
database (`runs/014_release.rst`), the others from the project's own scripts on it
(`runs/013_closure.rst`).

| Target | Limit | Measured | Source |
|---|---|---|---|
| Block interval, full rate | 256 cycles | 256 | sign-off bench |
| Detect latency | 14 adc_clk cycles | 10 | sign-off bench |
| Bench runs | all pass | 18 of 18, and 24 of 24 on the netlists | sign-off bench, gatesim |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants |
| Coverage | 90 % lines and branches | pass, 3 of 3 items | sign-off coverage |
| Synthesized cells | 150,000 | 104,310 (W = 8) | sign-off size |
| Placed cells | about 50,000 (estimate) | 115,348 standard cells, 28,954 of them registers | `make figures` |
| Starting utilization | 54 % | 53.85 % (57.83 % routed, without fill) | `make fpcheck` |
| Scan chains | 16, within 5 % | 16, 1,806 to 1,807 flops (0.06 %), 2 lockup latches | `make fpcheck`, `make scan-sim` |
| SLVT share | 32 % | 3.43 % | `make figures` |
| Global routing overflow | 0 | 0 (603 mm after the global route repair) | flow |
| Detailed routing violations | 0 | 0 after 5 iterations (406 mm, 1,036,302 vias) | flow |
| Setup and hold, func, shift, capture at SS, TT and FF | 0 ps | every item passes; flow's own figures setup +25.3 ps (SS), hold +1.2 ps (FF) | sign-off slack, flow |
| Slew and capacitance | Liberty and SDC limits | every item passes (run 012: 23 pins over 320 ps) | sign-off electrical |
| Skew per fast domain | 80 ps | core 53.6 ps (SS), 52.3 ps (FF); adc 29.1 ps (SS), 20.1 ps (FF) | `make clock-figures` |
| Insertion per controller | 420 ps | core 362.4 to 366.3 ps (SS), 259.3 to 262.0 ps (FF); adc 265.3 to 269.9 ps (SS), 174.3 to 177.5 ps (FF) | `make clock-figures` |
| Static IR drop per rail | 3 % | pass, both rails | sign-off ir |
| Power on the workload | judged | 110.15 mW at SS | sign-off power |
| Logic (gatesim, equiv, rtl, structure, crossings, size) | pass | pass, every check | sign-off |
| Layout and timing set-up (placement, macros, grid, DRC, LVS, corners, parasitics, clocks, SDC, constraints, exceptions, goals) | pass | every check passes | sign-off |
| Routing | no marker, no open or short | every item passes | sign-off routing |
| Shift simulation, routed netlist | 16 chains | 16 pass, both bad cases rejected | `make scan-sim` |
| Controller pulses with delays | 2 per capture, no phase under 400 ps | 2 per capture; shortest phase 406.2 ps (core leaf, SS), 433.3 ps (FF) | `make occ-sdf` |
| Views read back | within 1 ps | every view passes; SDC slack equal to the flow's, timing models within 0.33 ps | `make views-check` |

The specification estimated about 50,000 placed cells. The measured count is
115,348, and the planned size is corrected to it: the block holds 28,954 registers,
which set its size, and the register count by unit is listed below from the same
database (`make figures`). The transform width is 8 bits, the smallest the
specification allows and the nearest to the estimate (run 002); at W = 8 the
equalizer serves pi/2-BPSK and QPSK, and its error vector magnitude on the bench's
multipath channel is about -11 dB, too high for 16-QAM.

| Unit | Cells | Registers |
|---|---|---|
| forward transform (`u_fwd`) | 17,517 | 5,500 |
| inverse transform (`u_inv`) | 16,149 | 5,465 |
| channel estimator (`u_chanest`) | 10,303 | 4,518 |
| correlator and detector (`u_acq`) | 14,737 | 3,109 |
| bin multiply (`u_binmul`) | 11,866 | 2,338 |
| front end (`u_frontend`) | 7,459 | 2,185 |
| MMSE (`u_mmse`) | 12,398 | 2,065 |
| tracker (`u_tracker`) | 8,032 | 1,856 |
| clock-domain FIFO (`u_fifo`) | 1,229 | 818 |
| register ring node (`u_ring`) | 1,671 | 434 |
| regroup (`u_regroup`) | 1,135 | 278 |
| block buffer (`u_blkbuf`) | 997 | 259 |
| sequencer (`u_seq`) | 388 | 95 |
| controllers, resets, ring mux | 133 | 32 |
| tree, repair and scan cells without a unit | 11,334 | 2 |


## Hand-off views

`make views` writes the views for chip integration from the final database into
`build/fde/views/`, and `make signoff` builds them too. None of them is committed.

| View | File | Read back by |
|---|---|---|
| layout | `fde.gds` | the sign-off command's DRC and LVS |
| abstract | `fde.lef` | OpenROAD beside the final database: size, pins, obstructions |
| netlist | `fde.v` | OpenSTA, with the SPEF and each mode's SDC |
| parasitics | `fde_ss.spef`, `fde_tt.spef`, `fde_ff.spef` | OpenSTA |
| constraints | `fde_func.sdc`, `fde_shift.sdc`, `fde_capture.sdc` | a fresh OpenSTA session: every object matched, worst slack within 1 ps of the flow's |
| timing models | `fde_ss.lib`, `fde_tt.lib`, `fde_ff.lib` | OpenSTA: port timing against the block's own analysis |

`make views-check` reads every view back and fails on a difference beyond its
bound, and `make views-check-bad` shows that each read-back rejects a view with one
planted fault. `make datasheet DATASHEET_RUN=NNN` writes the generated tables of the
integration datasheet again from a run's final database, read-back, clock figures
and sign-off output.

## Use

The tools that the project needs are on the build machine: the `signoff` command
(the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout and Python 3 with NumPy and pytest. `.ci/run` installs NumPy and
pytest where they are missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks of release 1.0's RTL, model tests, unit benches and their mutants, controller and reset simulations, the bad cases of the spare figures and the LEF pin check; release 1.3's flow with its spares through legalized global placement with the constraint checks in every mode, floorplan check, scan enable check with its bad case, early sign-off; and on release 1.3's patched copy, its bench, mutant and coverage checks, model tests, ring, acquisition and front-end unit benches and reset simulation. Release 1.1's ECO checks (`eco-compare-bad`, `eco-corners-bad`, `eco-corner-deck-bad`) are no longer in CI; they last ran there at commit 5d38e9b |
| `make model` | model tests |
| `make cases` | regenerates the bench's cases from the model |
| `make units` | unit benches |
| `make unit-mutants` | unit benches on mutated copies of the RTL, each of which must fail |
| `make occ` | clock controller simulations without delays, with their bad cases |
| `make occ-sdf` | clock controller simulations of the final netlist with SDF delays at SS and FF, with their bad cases |
| `make reset-sim` | four-state reset simulation |
| `make scan-sim` | shift simulation through all 16 chains of the chained netlist |
| `make scan-case` | every scan flop's SE at 1 under the shift constraints and at 0 under capture (`scan-case-bad`: its bad case) |
| `make place` | flow through detailed placement with timing repair |
| `make gds` | flow on to the clock trees, mode repair, routing, timing ECO, routing check, the final database and the GDS |
| `make layout-picture` | PNG of the final database by unit, with the SRAMs and the clock trees |
| `make clock-figures` | skew and insertion through each controller, every mode, SS and FF; a routed database is read with the SPEF beside it, a placed one with estimated wires (`clock-figures-bad`: its bad cases) |
| `make figures` | cells, registers and cells by unit, utilization and SLVT share of a database |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF per corner, SDC per mode |
| `make views-check` | read-back of every view (`views-check-bad`: its bad cases) |
| `make signoff` | release 1.3: release 1.2's RTL with the search and packet end mends and spare cells, from synthesis to GDS in `build/r13` (`RELEASE=1.3`), then `signoff run signoff/fde_r13.toml --release` (`R12_SIGNOFF_MODE=--record` to write the figures again) beside the views, their read-back and the project's own checks; `make RELEASE=1.2 signoff` does the same for release 1.2 in `build/r12` |
| `make signoff-1.1` | release 1.1: release 1.0 to GDS, the ECO on it, then `signoff run signoff/fde_eco1.toml --release` beside the ECO's views, their read-back and the project's own checks |
| `make signoff-1.0` | release 1.0: everything to GDS, then `signoff run signoff/fde.toml --record` beside the views, their read-back and the own checks |
| `make release-1.0-check` | SHA-256 of the rebuilt release 1.0 database and netlists against `eco/release_1.0.sha256` |
| `make release-1.1-check` | SHA-256 of the rebuilt release 1.1 database and netlists against `eco/release_1.1.sha256` (`release-1.1-check-bad`: its bad case) |
| `make RELEASE=1.3 spares` | spare inventory and area by master, each register's distance to the nearest spare of each type, each pin channel's farthest register, and the spares' ties, clocks and chains, on release 1.3's final database (`RELEASE=1.2` for release 1.2's) (`SPARES_DB` for another); the spare stage runs the same figures on its own database and stops the build on a miss; `spares-bad`: the bad cases of both |
| `make RELEASE=1.3 lef-pins` | release 1.3's hand-off LEF against release 1.1's pins and outline (`RELEASE=1.2` for release 1.2's) (`lef-pins-bad`: its bad case) |
| `make pin-def` | writes release 1.2's frozen start `signoff/fde_r12_pins.def` from release 1.1's final database |
| `make RELEASE=1.3 place`, `gds`, ... | any stage of release 1.3 in `build/r13` (`RELEASE=1.2`: release 1.2 in `build/r12`) |
| `make eco` | the ECO's stages on release 1.0's final database: patch, window route with its corner check, the router's check of the window, restore, settle, timing, final database (`build/eco1/`) |
| `make eco-views`, `make eco-views-check` | the ECO's hand-off views and their read-back |
| `make eco-compare`, `make eco-corner-deck`, `make eco-picture` | the ECO's nets against release 1.0 as the frozen check counts them (at most 80), the deck's corner rules over the route's window, and a picture of the window; `eco-compare-bad`, `eco-corners-bad` and `eco-corner-deck-bad` are their bad cases |
| `make -f Makefile -f eco/repair_trial.mk eco-repair-trial` | trial of the timing stage's repair branch with extra uncertainty (`constraints/trial`), in its own folder; not part of the release |
| `make eco-timing-check` | each timing ECO repair session's figures against a fresh extraction (`eco-timing-check-bad`: the frozen sessions, which must fail) |

## Open items

Release 1.3's release run (`make signoff` on run 019's build folder, which compares
the recorded `fde_r13` figures) has not run; it is listed in `signoff/pending`.

The pending list (`signoff/pending`) also holds one row of the project's own,
`release_1_1_rebuild`: release 1.2's flow changes (commit 5b69eba) touch the tree
script, the repair script and two stages' settings that releases 1.0 and 1.1 also run,
each empty in their builds, and only a rebuild of release 1.1 from empty `build/fde`
and `build/eco1` (`make signoff-1.1`, alone on the machine, with `make release-1.0-check`
and `make release-1.1-check`) shows them inert. That rebuild ran at commit bf3373a after
release 1.2's release run (run 018) and was stopped as its detailed route began: every
stage database through the global route repair, the tree and repair stages included,
equals release 1.0's byte for byte (3_place.odb aside, 6 bytes that do not reach the
next stage); the detailed route, the ECO, the two checks and its sign-off run have not
run. The other open items are:

- The global route repair's functional setup repair spends the hold margin (12.0 to
  0.9 ps at FF in run 018); release 1.2 repairs hold once more behind it, and its
  incremental route may end with up to 8 tracks of overflow (1 in run 018) for the
  detailed router to clear.
- The timing ECO's repair branch (swaps, sizing, buffers, its route and settle) has
  not changed a block. Its trial in run 016, with extra uncertainty in a trial copy of
  the constraints, repaired capture and func (451 swaps, 115 hold buffers), but its
  route of 280 nets over the whole die did not converge in 6 passes, and the trial
  needed two fixes of the flow (cells swapped in place keep their wires, supply nets
  are never routed again). The fixes stand in `eco/repair_trial.patch`, not in release
  1.1's flow, whose stage files stay as they were built.
- The route stage's keep-outs bar the track beside a held line end, and a keep-out of
  a cell's metal cannot move. In the trial one net met such a keep-out in every pass,
  and two others met a new held corner after each pass.
- The corner check leaves M1 out, and the own deck check runs only M2.S.6 and M3.S.6
  over the ECO's window. Every other rule rests on sign-off's DRC, which judges a
  sample of the die's windows.
- The cell count is more than twice the estimate of about 50,000 even at W = 8.
- The block buffer's unit bench covers run 007's changes but passes with `!dropping`
  stuck at 1, a mutation that changes nothing at the buffer's ports (test plan,
  section 5.2).
- The power check's activity comes from a simulation without cell delays, so glitch
  power is left out, and every figure that rests on the SRAMs' typical-only timing
  and power views is an estimate.
- `flow/eco.tcl` and `flow/view_sdc.tcl` share six lines that read the Liberty files,
  and `flow/eco_corners.py` repeats a box placement of `flow/eco_window.py`; several
  ECO scripts walk a wire's paths alike. The files stay as the releases' stages read
  them.
