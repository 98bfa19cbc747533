# fde

fde is the receive synchronizer and frequency-domain equalizer of an IEEE 802.11ad
single-carrier receiver, built as one flat ASAP7 block with nine SRAMs in a fixed
5:1 strip. It takes four 6-bit I/Q samples per `adc_clk` cycle (880 MHz), finds the
short training field, removes the carrier offset, estimates the channel from the
channel estimation field and equalizes every 512-chip block with a 512-point
forward transform, a per-bin MMSE multiply and an inverse transform. The residual
phase is tracked from the guard intervals, and two equalized chips per `core_clk`
cycle (1.125 GHz) leave at the east edge.

![placed block, cells coloured by unit](runs/placement.png)

The picture shows the legalized placement of the frozen RTL after setup repair
(run 009), west to east: correlator and detector (red), front end (orange),
estimator (blue), forward transform (dark green), MMSE and bin multiply (light
green), inverse transform (purple) and tracker (lilac), with the nine SRAMs (black)
on the south edge.

`make layout-picture` draws the final database in the same unit colours, 1200
pixels wide (`6_final_units.png` in the build folder). It adds the clock trees:
the trunk nets as dark lines, the leaf nets as a light shade over the registers,
and every clock buffer, clock gate and root switch in magenta. The SRAMs are grey
with a black outline, and fill and tap cells are left out. A database without
routing has its clock nets drawn from the global route guides, or as lines from
driver to sinks (a bounding box above 64 sinks) when it has no guides either.
The strip under the die holds one colour box an entry, without names, in the
order of the following table.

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

The specification is `doc/plan.rst`, the ports and registers are in
`doc/interface.rst`, and the review cases are in `doc/design_review.rst`.

## Status

The block is not signed off. The RTL is frozen at commit 7432b26 with two later
changes whose reasons stand in `doc/plan.rst` section 7.2 (294d3e4, 41e3d21), and the
outline is fixed at 473.094 x 97.740 um (core 468.774 x 93.420 um, die_area_um2
46,240.2).

Run 012 (`runs/012_mode_repair.rst`) took the frozen RTL through the flow of
commit 891aa63: synthesis that keeps the RTL's register names, the tree stage that
hangs every SRAM clock on an ungated leaf, and mode repair (shift, capture and func
constraints in turn) before global routing. It routed with no violation. The timing
ECO stage then repaired the routed block in every mode (OpenROAD, extracted), but its
re-route had not ended when the pass stopped, so the final database, the GDS and
one sign-off run with every check took the routed database before its ECO.

The figures below come from the run named in each row; run 012's come from commit
891aa63, run 011's from the commits that its record names.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Block interval, full rate | 256 cycles | 256 | sign-off bench, run 012 |
| Detect latency | 14 adc_clk cycles | 10 | sign-off bench, run 012 |
| Bench runs | all pass | 18 of 18 | sign-off bench, run 012 |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | sign-off mutants, run 012 |
| Coverage | 90 % lines and branches | pass, 3 of 3 items | sign-off coverage, run 012 |
| Synthesized cells | 150,000 | 104,310 (W = 8) | run 012 |
| Placed cells | about 50,000 | 118,028 after tree repair, 113,945 standard cells in the final database | run 012 |
| Starting utilization | 54 % | 53.86 % (placed 54.15 %) | `make figures`, CI run of e6eb83b |
| Scan chains | 16, within 5 % | 16, 1,806 to 1,807 flops (0.06 %) | run 012 |
| SLVT share | 32 % | 3.00 % | run 012, `make figures` |
| Global routing overflow | 0 | 0 (601 mm) | run 012 |
| Detailed routing violations | 0 | 0 after 5 iterations (405 mm) | run 012 |
| Skew per fast domain, routed | 80 ps | core 53.6 ps (SS), 52.3 ps (FF); adc 29.1 ps (SS), 20.1 ps (FF) | run 012, `make clock-figures` |
| Insertion per controller, routed | 420 ps | core 362 to 366 ps (SS), 259 to 262 ps (FF); adc 265 to 270 ps (SS), 174 to 178 ps (FF) | run 012 |
| Setup and hold, before the ECO | 0 ps | setup -18.3 ps (SS, func and capture); hold -10.7 ps (FF, func and shift), -17.3 ps (FF, capture), -1.9 ps (TT) | run 012, sign-off slack |
| Setup and hold after the ECO's repairs, before its re-route | 0 ps | setup +0.7 ps (SS), hold +5.0 ps (FF), every mode | run 012, OpenROAD |
| Slew, before the ECO | 320 ps | 23 pins over at SS, worst 333.6 ps (run 011: 76, worst 540 ps) | run 012, sign-off electrical |
| Static IR drop per rail | 3 % | VDD 2.66 %, VSS 2.27 % | run 012, sign-off ir |
| Power on the workload | judged | 0.110 W at SS | run 012, sign-off power |
| Logic (gatesim, equiv, rtl, structure, crossings, size) | pass | pass, every check | run 012, sign-off |
| Layout (placement, macros, grid, routing, DRC, LVS) and timing set-up (corners, parasitics, clocks, SDC, constraints, exceptions) | pass | placement, macros, grid, DRC, LVS, corners, parasitics, clocks, SDC, constraints, exceptions pass; routing fails on one M3 corner spacing marker | run 012, sign-off |
| Shift simulation, routed netlist | 16 chains | 16 pass, both bad cases rejected | run 012, `make scan-sim` |

The transform width is 8 bits, the allowed width nearest the cell-count target
(run 002). At W = 8 the equalizer serves pi/2-BPSK and QPSK; its error vector
magnitude on the bench's multipath channel is about -11 dB, which is too high for
16-QAM.

## Use

The tools that the project needs are on the build machine: the `signoff` command
(the project's sign-off), OpenROAD, Yosys with `read_slang`, Verilator 5, Icarus
Verilog 13, KLayout and Python 3 with NumPy and pytest. `.ci/run` installs NumPy and
pytest where they are missing.

| Command | What it does |
|---|---|
| `make ci` | the test command: lock, design, bench, mutant and coverage checks, model tests, unit benches and their mutants, controller and reset simulations, flow through legalized global placement with the constraint checks in every mode, floorplan check, early sign-off |
| `make model` | model tests |
| `make cases` | regenerates the bench's cases from the model |
| `make units` | unit benches |
| `make unit-mutants` | unit benches on mutated copies of the RTL, each of which must fail |
| `make occ` | clock controller simulations, with their bad cases |
| `make reset-sim` | four-state reset simulation |
| `make scan-sim` | shift simulation through all 16 chains of the chained netlist |
| `make place` | flow through detailed placement with timing repair |
| `make gds` | flow on to the clock trees, routing, the final database and the GDS |
| `make layout-picture` | PNG of the final database by unit, with the SRAMs and the clock trees |
| `make clock-figures` | skew and insertion through each controller, every mode, SS and FF |
| `make views` | hand-off views: GDS, LEF, Liberty per corner, netlist, SPEF, SDC per mode |
| `make signoff` | everything to GDS and the views, then `signoff run --record` and the project's own checks |

## Open items

The misses of the sign-off command stand in `signoff/pending`, each with its figure
and run. The main ones:

- The timing ECO of run 012 (`flow/eco.tcl`, stage `5_2_eco`) met setup and hold in
  every mode at SS and FF in OpenROAD with extracted parasitics and left no slew
  violation, but its re-route of 694 nets had not ended when the pass stopped (the
  detailed router sweeps the whole block in each iteration, about 30 minutes for
  the first). The sign-off run judged the routed database before the ECO, so
  setup misses by 18.3 ps and hold by up to 17.3 ps, and 23 pins by up to 13.6 ps
  of slew, which the ECO's repairs met before its re-route.
- Sign-off's routing check finds one M3 corner spacing marker (run 012) that the
  detailed router did not report.
- The cell count is about twice the 50,000 of the plan even at W = 8.
- The block buffer's unit bench covers run 007's changes but passes with `!dropping`
  stuck at 1, a mutation that changes nothing at the buffer's ports (test plan,
  section 5.2).
- The clock controllers and the scan chains are checked by the project's own
  simulations without cell delays; the power check's activity also comes from a run
  without cell delays.
- `make views` has run on a routed database only through `make -o` (run 012, the
  database before the ECO); its views were not compared with anything.
- `flow/eco.tcl` and `flow/view_sdc.tcl` share six lines that read the Liberty files
  at both corners.
