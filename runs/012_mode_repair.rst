===============================================
Run 012: register names, mode repair and the ECO
===============================================

This pass took the frozen RTL through the flow with the synthesis change for
register names (dcc0316), the tree stage's SRAM clock fix (17dc64e) and the
mode repair stages (d2a573a, 891aa63), to a GDS and through one run of the
sign-off command with every check. Synthesis to tree repair ran in an earlier
build folder on the same files, whose stage keys the flow of 891aa63 matched,
so those stages were kept; the stages from mode repair on ran with 12 threads.
The timing ECO's re-route had not ended when the pass had to stop, so the
final stage, the GDS and the sign-off run took the routed database before its
ECO (``make -o build/fde/5_2_eco.odb build/fde/6_final.gds`` with a copy of
``5_route.odb`` standing as ``5_2_eco.odb``, in a build folder of its own).

======================= ========= ================================================
Stage                   Minutes   Result
======================= ========= ================================================
synthesis               kept      104,310 cells, 16,783 um2
setup repair            kept      WNS -19.3 ps, TNS -0.21 ns, hold -7.6 ps
detailed placement      kept      WNS -25.7 ps
tree repair             kept      WNS -1.4 ps, TNS -0.002 ns, hold +1.2 ps, 118,028
                                  cells, 2.9 % SLVT
mode repair             30.2      875 cells added (811 shift, 60 capture, 4 func);
                                  every mode met with placement estimates
global route            11.0      no overflow, 601 mm; WNS -37.3 ps, hold -23.2 ps
detailed route          105.3     0 router violations after 5 iterations, 405 mm,
                                  1,029,416 vias
timing ECO              \-        repairs done (345 cells added); re-route not
                                  finished when the pass stopped (section 4)
final, before the ECO   8.4       on the routed database, with 3 threads
GDS, before the ECO     0.5       \-
======================= ========= ================================================

1. Register names
=================

Synthesis now maps register arrays to flops before ``synth`` without joining
their words (``memory -nordff -nowiden``) and keeps the configuration
crossing's unreset transfer index in binary. The netlist has 104,310 cells,
55 more than run 011's. On the mode repair stage's database, used as a stand-in
for the final one while routing ran, the sign-off command's rtl check passed
7 of its 8 items in 37 minutes; the eighth was the stale pending row of run
011. equiv and gatesim passed likewise (6 of 7 and 24 of 25, the stale row
each), and size, structure and crossings passed. The tree stage hangs
``u_blkbuf.blk_buf0``'s SRAM clock on ``clknet_leaf_34_clk_core_regs``, an
ungated leaf.

2. Mode repair before routing
=============================

The tree repair works with the flow's constraints, which leave ``test_mode``
and ``scan_en`` free. The mode repair stage (``flow/eco.tcl``, one OpenROAD
session a step) reads each mode's constraints in turn with placement estimates,
repairs slew, capacitance and fanout, then hold at SS and FF, and in func
setup at SS; only new and resized cells move. Its lines:

.. code-block:: text

   ECO shift SS: setup WNS 381.0 TNS 0.0, hold WNS -134.3 TNS -2807.6 ps (before repair)
   ECO shift FF: setup WNS 563.2 TNS 0.0, hold WNS -115.0 TNS -5253.8 ps (before repair)
   ECO shift: 91 slew and 0 capacitance violations (before repair)
   [INFO RSZ-0038] Inserted 15 buffers in 7 nets.
   [INFO RSZ-0032] Inserted 796 hold buffers.
   ECO shift cells: 811 inserted, 0 resized, 0 others moved, 1293 nets changed, 0 wires removed
   ECO capture SS: setup WNS -1.4 TNS -2.1, hold WNS -89.9 TNS -553.3 ps (before repair)
   ECO capture FF: setup WNS 330.3 TNS 0.0, hold WNS -66.7 TNS -511.5 ps (before repair)
   [INFO RSZ-0032] Inserted 60 hold buffers.
   ECO func SS: setup WNS -1.4 TNS -2.1, hold WNS 22.6 TNS 0.0 ps (before repair)
   ECO func FF: setup WNS 330.3 TNS 0.0, hold WNS 5.0 TNS 0.0 ps (before repair)
   ECO func cells: 4 inserted, 2 resized, 0 others moved, 16 nets changed, 0 wires removed
   ECO shift SS: setup WNS 381.0 TNS 0.0, hold WNS 22.6 TNS 0.0 ps (output)
   ECO shift FF: setup WNS 563.2 TNS 0.0, hold WNS 5.0 TNS 0.0 ps (output)
   ECO capture SS: setup WNS 0.6 TNS 0.0, hold WNS 21.7 TNS 0.0 ps (output)
   ECO capture FF: setup WNS 330.3 TNS 0.0, hold WNS 5.0 TNS 0.0 ps (output)
   ECO func SS: setup WNS 0.6 TNS 0.0, hold WNS 22.6 TNS 0.0 ps (output)
   ECO func FF: setup WNS 330.3 TNS 0.0, hold WNS 5.0 TNS 0.0 ps (output)
   ECO func: 0 slew and 0 capacitance violations (output)

3. Routing
==========

The 91 slew violations of the placement estimate sat on seven nets, which
design-rule repair buffered. Shift took 796 hold buffers for the functional
crossings that it times on scan_clk, capture 60 for the scan inputs.

Global routing used 48.2 % of the M2 capacity left to it, 28.7 % of M3's and
13.1 % of M4's, with no overflow (601 mm). Its estimate after routing was
WNS -37.3 ps and hold -23.2 ps with the flow's constraints, against -44.1 and
-3.7 ps in run 011; the hold figure is that of the mode repair's buffers on
global route parasitics. Detailed routing took 12 minutes of pin access and
converged as below.

=========== ============ ===========
Iteration   Violations   Run 011
=========== ============ ===========
0           28,812       28,670
1           2,248        2,281
2           1,170        1,029
3           11           12
4           0            0
=========== ============ ===========

Pin access took 11.6 minutes, and the iterations 30, 39, 14.5 and 6.8 minutes
(run 011's iteration 1 took 11). The routed block holds 405 mm of wire and
1,029,416 vias.

4. Timing ECO
=============

The ECO stage extracts the routed block with OpenRCX, reports every mode,
and repairs the modes in turn as the mode repair does, each on a fresh
extraction; it then routes the changed nets again (incremental global route,
detailed route on the whole block), fills, and reports every mode on a last
extraction. Its lines:

.. code-block:: text

   ECO shift SS: setup WNS 377.1 TNS 0.0, hold WNS 9.1 TNS 0.0 ps (input)
   ECO shift FF: setup WNS 558.0 TNS 0.0, hold WNS -10.7 TNS -192.3 ps (input)
   ECO capture SS: setup WNS -18.3 TNS -39.9, hold WNS 7.5 TNS 0.0 ps (input)
   ECO capture FF: setup WNS 384.8 TNS 0.0, hold WNS -17.5 TNS -251.6 ps (input)
   ECO func SS: setup WNS -18.3 TNS -39.9, hold WNS 9.0 TNS 0.0 ps (input)
   ECO func FF: setup WNS 384.8 TNS 0.0, hold WNS -10.7 TNS -194.0 ps (input)
   ECO func: 23 slew and 0 capacitance violations (input)
   [INFO RSZ-0034] Found 2 slew violations.
   [INFO RSZ-0038] Inserted 4 buffers in 2 nets.
   [INFO RSZ-0032] Inserted 226 hold buffers.
   ECO shift SS: setup WNS 377.1 TNS 0.0, hold WNS 22.2 TNS 0.0 ps (after repair)
   ECO shift FF: setup WNS 558.0 TNS 0.0, hold WNS 5.0 TNS 0.0 ps (after repair)
   ECO shift cells: 320 inserted, 0 resized, 0 others moved, 632 nets changed, 312 wires removed
   [INFO RSZ-0032] Inserted 11 hold buffers.
   ECO capture SS: setup WNS -18.3 TNS -39.9, hold WNS 7.5 TNS 0.0 ps (after repair)
   ECO capture FF: setup WNS 384.8 TNS 0.0, hold WNS 5.0 TNS 0.0 ps (after repair)
   ECO capture cells: 23 inserted, 0 resized, 0 others moved, 46 nets changed, 23 wires removed
   ECO func SS: setup WNS -18.3 TNS -39.9, hold WNS 20.2 TNS 0.0 ps (before repair)
   ECO func FF: setup WNS 384.8 TNS 0.0, hold WNS -19.4 TNS -152.0 ps (before repair)
   ECO func SS: setup WNS 0.7 TNS 0.0, hold WNS 22.2 TNS 0.0 ps (after repair)
   ECO func FF: setup WNS 384.8 TNS 0.0, hold WNS 5.0 TNS 0.0 ps (after repair)
   ECO func: 0 slew and 0 capacitance violations (after repair)
   ECO func cells: 2 inserted, 4 resized, 0 others moved, 16 nets changed, 14 wires removed

The routed input missed hold by up to 17.5 ps at FF and setup by 18.3 ps at SS,
far less than run 011's routed block (hold -117 ps in shift and -118 ps in
capture), since the mode repair had taken those before routing. The repairs
added 345 cells and removed the wires of 349 nets; with the nets whose pins
changed, 694 nets were left to route. Global routing of them was quick, but
the detailed router swept the whole block: pin access took 11.4 minutes, and
its first iteration 33 minutes, ending with 383 violations. Its second
iteration was at 80 % with 138 violations when the pass had to stop, with the
sign-off run of the routed database taking the cores from it (section 6). The
ECO's database, and so its figures after routing, do not exist. A routed ECO
costs about as much as the whole detailed route here.

5. Final block and clocks
=========================

The final stage and the GDS ran on the routed database before its ECO, in a
build folder of their own. The final stage's report with the flow's
constraints gave:

.. code-block:: text

   tns max -39.91
   wns max -18.31
   worst slack min -10.70

The clock figures of that final database (``make clock-figures``, one session a
mode and corner) are below. Both fast domains meet 80 ps of skew and 420 ps of
insertion delay in every mode at both corners.

====== ====== ========== ===================================
Corner Domain Skew       Insertion (func, shift, capture)
====== ====== ========== ===================================
SS     core   53.6 ps    362.5, 366.3, 362.4 ps
SS     adc    29.1 ps    265.4, 269.9, 265.3 ps
FF     core   52.3 ps    259.4, 262.0, 259.3 ps
FF     adc    20.1 ps    174.4, 177.5, 174.3 ps
====== ====== ========== ===================================

``make figures`` on it gives 113,945 standard cells (28,954 flops, 8,776
buffers), 3.00 % SLVT (3,423 SLVT, 75,425 LVT, 35,097 RVT) and 20,512 um2 of
cell area. The shift simulation through all 16 chains of its netlist passes
(1,806 to 1,807 flops each), and both bad cases are rejected. The layout is
shown below; at full size it shows the SRAMs and the filled rows and little
else.

.. image:: 012_layout.png

6. Sign-off
===========

One run of the sign-off command with every check (``signoff run
signoff/fde.toml --record -j 10``, 891aa63) judged the final database and GDS
of the routed block before its ECO, in the build folder of section 5. It took 85 minutes,
and its verdict was SIGNOFF FAIL (23 passed; failed routing, power, ir; open
slack, electrical). Its
pending list was that of run 011 with the gatesim, equiv and rtl rows removed
(they had passed on the mode repair's database), and rows for slack,
electrical, power and ir. The results are below.

============ ====== ===========================================================
Check        Result Figure or cause
============ ====== ===========================================================
lock         pass   \-
design       pass   14 of 14
bench        pass   18 of 18
coverage     pass   3 of 3
mutants      pass   28 of 30, 17 of 20 (the survivors are those of run 011)
gatesim      pass   24 of 24
size         pass   104,310 cells
equiv        pass   6 of 6
rtl          pass   7 of 7; one compare point on 20,000 random cycles
structure    pass   two listed latches
crossings    pass   11 of 11
placement    pass   4 of 4
macros       pass   19 of 19
grid         pass   7 of 7
lvs          pass   7 of 7 (metal and vias traced to the cells' pins)
drc          pass   3 of 3
power        pass*  6 of 7: 0.110 W at SS on the workload; the seventh item
                    was the pending row, which no failure stood under
ir           pass*  2 of 3: VDD 2.66 %, VSS 2.27 % against 3 %; the third
                    item was the pending row
parasitics   pass   3 of 3
corners      pass   14 of 14
slack        fail   setup -18.3 ps (SS, func and capture); hold -10.7 ps (FF,
                    func and shift), -17.3 ps (FF, capture), from its reports
electrical   fail   23 pins over 320 ps at SS, worst 333.6 ps, from its reports
clocks       pass   27 of 27
sdc          pass   32 of 32
constrained  pass   26 of 26
exceptions   pass   3 of 3
slack        open   setup -18.3 ps (SS, func and capture, 5 endpoints); hold
                    -10.7 ps (FF, func and shift, 48 endpoints), -17.3 ps
                    (FF, capture), -1.9 ps (TT)
electrical   open   23 pins over 320 ps at SS, worst 333.6 ps
routing      fail   5 of 6: one M3 corner spacing marker between
                    scan_en_buffer_1_55_net and u_acq.corr_dly.rd_data[31]
                    at (19.899, 25.857) um
goals        pass   2 of 2
record       n/a    16 figures written to runs/signoff.csv
============ ====== ===========================================================

The power and ir rows are removed from the pending list, since both checks
now pass, and a routing row is added for the one marker; the run's verdict counts them as failures only for the rows.
Setup misses by 18.3 ps at SS on five endpoints in func and capture, hold by
10.7 ps at FF in func and shift and 17.3 ps in capture, and 23 pins at SS
exceed 320 ps of slew by up to 13.6 ps. These are the figures that the ECO
stage read on its input, and its repairs met them in OpenROAD before its
re-route (section 4).

7. Not checked
==============

* The timing ECO's re-route did not end, so no database after the ECO exists,
  and sign-off did not judge one. The flow's final stage reads the ECO's
  database; this pass ran it on the routed database through ``make -o``.
* While the sign-off run was under way, a ``make clock-figures`` in the same
  build folder, started without ``-o``, began to rebuild the flow there from
  synthesis. It was stopped at placement. Its synthesis wrote a netlist equal,
  byte for byte, to the one the run had started with, and the final database
  and GDS were not touched.
* ``make views`` ran on this final database (SPEF, LEF, netlist, GDS, SDC for
  each mode and a timing model for each corner); the views were not compared
  with anything.
* The power check's activity comes from a simulation without cell delays, so
  glitch power is left out; the SRAMs' power is what their Liberty and the
  configuration state.
