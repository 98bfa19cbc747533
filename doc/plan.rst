=====================================================
fde: single-carrier synchronizer and equalizer
=====================================================

1. Design
=========

fde is the receive synchronizer and frequency-domain equalizer of an IEEE 802.11ad
single-carrier receiver. It is one flat hardened block on ASAP7 with nine SRAMs and
about 50,000 placed cells. Samples enter at the west edge on ``adc_clk`` at four per
clock. The block finds the short training field, selects the sampling phase,
estimates and removes the carrier offset, estimates the channel from the channel
estimation field and equalizes every 512-chip block in the frequency domain.
Equalized chips leave at the east edge on ``core_clk``, two per clock, with the
residual phase removed.

The main figures are listed below.

============================== ================================================
Item                           Value
============================== ================================================
Level and top module           ``fde``, flat
Main clock                     ``core_clk``, 1.125 GHz (888.9 ps)
Converter clock                ``adc_clk``, 880 MHz (1136.4 ps), four samples
Register ring clock            ``ring_clk``, 250 MHz
Test clock                     ``scan_clk``, 100 MHz, test modes only
Throughput                     one 512-chip window per 256 ``core_clk`` cycles
Detect latency                 at most 14 ``adc_clk`` cycles
Transform width W              8 bits (8 to 12 allowed, section 7.1)
SRAMs                          nine (section 6)
Outline                        473.094 x 97.740 um die, 5:1, 54 % utilization
============================== ================================================

The ports, registers and the outcome of every access are given in the interface
specification (``doc/interface.rst``). Test inputs and expected outputs come from
the bit-true model in ``model/``.

2. Packet format
================

The single-carrier packet of IEEE 802.11ad (clause on the DMG SC PHY preamble) is
received as the standard sends it. Every preamble, guard and data chip carries the
rotation j^n.

================== ========= =================================================
Field              Chips     Content
================== ========= =================================================
Short training     2176      16 x Ga128, then -Ga128
Channel estimation 1152      Gu512, Gv512, Gv128
Block (repeated)   512       guard interval Ga64, then 448 data chips
Final guard        64        Ga64
================== ========= =================================================

A window is the 512 chips from the first data chip of one block to the last chip of
the guard interval that follows it. The guard interval in front of the data is its
cyclic prefix, so the window can be equalized with a 512-point transform for any
channel whose delay spread stays within the guard interval.

3. Clocks, modes and resets
===========================

3.1 Clocks
----------

Each clock and its use are listed below. The three functional clocks are
asynchronous to one another, and none is timed against another.

============= ========== ============================================================
Clock         Frequency  Registers
============= ========== ============================================================
core_clk      1.125 GHz  channel estimator, transforms, bin multiply, tracker, FIFO read
adc_clk       880 MHz    correlator, detector, front end, FIFO write
ring_clk      250 MHz    register ring node
scan_clk      100 MHz    every scan flop in shift, ring flops in capture
============= ========== ============================================================

3.2 Modes
---------

The block has three modes. Each is constrained by its own SDC in ``constraints/``.

======== =================================================== =======================
Mode     Clocking                                            Held inputs
======== =================================================== =======================
func     core_clk, adc_clk and ring_clk                      test_mode 0, scan_en 0
shift    scan_clk through both controllers and the ring mux  test_mode 1, scan_en 1
capture  two core_clk or adc_clk pulses per pattern, one     test_mode 1, scan_en 0
         domain per pattern; ring flops on scan_clk
======== =================================================== =======================

The two clock controllers (``u_core_ctrl`` and ``u_adc_ctrl``) are each a glitch-free
switch between ``scan_clk`` and a gated copy of the functional clock. Their state
machines run on the free functional clock, are not scanned, and drive every change
of mode. The functional gate is closed before ``scan_clk`` is selected, and the
switch is made while the tester holds ``scan_clk`` low, so that no runt pulse can
pass. After ``scan_en`` falls with the domain's capture enable high, exactly two
full functional pulses pass. The ring clock has a plain glitch-free mux on
``test_mode``, and its capture pulse on ``scan_clk`` follows the controllers'
pulses. The controllers are described in section 5.11.

3.3 Resets
----------

Each domain has its own reset pin (``core_rst_n``, ``adc_rst_n``, ``ring_rst_n``),
active low. The pin is synchronized in its domain with asynchronous assertion and
synchronous release. Logic registers use the synchronized reset as a synchronous
reset, because the kit's scan flops have no asynchronous reset.

While a domain is in reset its ports accept nothing. The outcome of a reset of one
domain alone is given below.

============ =====================================================================
Reset        Outcome
============ =====================================================================
adc_rst_n    Samples are ignored and ``adc_detect`` falls by the second ``adc_clk``
             edge after the pin falls. The crossing FIFO is cleared through the
             handshake below. Windows already complete in the block buffer are
             finished and output. The partial window, and a partial estimation
             field, are dropped. The correlator output is held invalid for 65
             words after the release, because ``corr_dly`` is not cleared and a
             correlation window reaches back 65 words.
core_rst_n   ``eq_valid`` falls by the second ``core_clk`` edge after the pin falls,
             and a block being output is cut. The crossing FIFO is cleared. The
             rest of the current packet is dropped, since its channel estimate is
             lost, and the next packet is received normally. A packet whose field
             start (section 4.1) reaches the core after the clear has ended is
             received whole.
ring_rst_n   ``ring_out_valid`` falls by the second ``ring_clk`` edge after the pin
             falls. After the release the frame parser waits for ``ring_in_valid``
             low before it takes a frame, so a frame that starts within three
             ``ring_clk`` cycles of the release is dropped whole. The registers
             return to their reset values, and these values are delivered to the
             other domains, so that each domain works with what the ring reads.
============ =====================================================================

A reset of either side of the crossing FIFO raises a clear request, which is
synchronized into the other side. Both pointers stay at zero and the read side
reports empty until both sides have acknowledged. The same request clears the
core's packet state (the regroup register, the partial window and a partial
estimation field). A block is whole only if 224 valid pairs follow
``eq_block_start``.

4. Packet schedule
==================

4.1 Acquisition
---------------

The correlator gives the Ga128 and Gb128 correlations of all four samples on every
``adc_clk`` cycle. The detector declares a packet when correlation peaks 128 chips
apart exceed the energy-normalized threshold for the programmed number of
repetitions, and raises ``adc_detect``. It then measures the carrier offset from the
conjugate products of successive peaks and waits for the sign-inverted sequence,
whose position fixes the chip timing. The sampling phase is the phase with the
larger peaks.

Let p be the index of estimation-field chip 0, the chip that follows the last chip
of -Ga128. The front end tags the start of the estimation field at chip p - 16 and
the first chip of data window k at p + 1216 + 512k - 16, corrected by the window
slips of section 4.3. The 16-chip advance keeps a path that arrives ahead of the
strongest one inside the 128-tap response: the strongest path lies at tap 16, and
taps 0 to 15 hold earlier paths. Because the windows move with the response, the
equalized window is still the window of section 2.

4.2 End of packet
-----------------

The detector ends a packet when the 64-chip energy of the selected phase stays below
``END_THRESHOLD`` for ``END_HOLD`` consecutive ``adc_clk`` words, or when
``adc_valid`` is low for a word during a packet. It then lowers ``adc_detect``, the
front end closes the packet with an end marker and stops tagging windows, and the
search restarts. The core drops a partial window or field when it meets the end
marker. A second packet is detected only after the first has ended.

4.3 Timing drift
----------------

The chip timing drifts with the carrier, because both come from one reference at
each end of the link. At 40 ppm in all, a window drifts by 0.02 chip. The front end
derives the drift per chip from the carrier offset estimate and the chip-to-carrier
ratio register, and accumulates it from the field start. When the accumulated drift
passes half a chip, the next window starts one chip earlier or later. A slip that
moves the window earlier makes one chip both the last of one window and the first
of the next. That chip crosses the FIFO once, tagged, and the core writes it into
both windows, using the spare cycles that the air rate leaves. The residual drift of
each window (at most half a chip) travels with the window, and a linear phase ramp in
the bin multiply removes it within the band. At one sample per chip the pulse's
roll-off band is aliased, and no ramp removes a fractional delay there, so a window's
error grows with its residual drift (section 7.1).

4.4 Throughput
--------------

Every core unit moves two chips per clock, so one window takes 256 ``core_clk``
cycles in each stage. The air interface delivers a window every 327 cycles. The
binding case is the packet start at the full rate, with a window every 256 cycles.
The response is complete about 10 cycles after the estimation field ends, and its
transform input then takes 256 cycles. The first window is complete 576 chips
(288 cycles) after the field ends. The coefficient writes of the single-port
``coef`` SRAM must end before the first window's reads, so the response transform
must start within 32 cycles of the field's end, including the MMSE pipeline. At the
air rate the margin is 112 cycles.

The two block buffers are interleaved rather than used as a ping-pong pair. Even
words of every window go to ``blk_buf0`` and odd words to ``blk_buf1``, so a read
alternates between the macros and a write always finds the other macro free. A new
window may fill the region being read, behind the read and never ahead of it. A
ping-pong pair of single-port macros would have to finish reading a window before
the window after next begins to fill the same macro, which leaves no slack at the
full rate.

5. Units
========

.. include:: units/acquisition.rst
.. include:: units/frontend.rst
.. include:: units/estimator.rst
.. include:: units/transform.rst
.. include:: units/tracker.rst
.. include:: units/ring.rst
.. include:: units/clocking.rst

6. Memories
===========

Every macro is the kit's own, behind a wrapper module. The instances are listed
below.

============ ===================== ========== ========== =============================
Instance     Macro                 Words x    Clock      Use
                                   bits
============ ===================== ========== ========== =============================
corr_dly     fakeregfile_32x46     32 x 46    adc_clk    64-chip correlator delay
resp_acc     fakeregfile_64x64     64 x 64    core_clk   128-tap response, two taps a word
blk_buf0/1   fakeram7_256x32       256 x 32   core_clk   one 512-chip window each
fwd_dly0/1   fakeram_256x64        256 x 64   core_clk   forward transform, outer delay lines
coef         fakeram_256x64        256 x 64   core_clk   512 MMSE coefficients, two a word
inv_dly0/1   fakeram_256x64        256 x 64   core_clk   inverse transform, outer delay lines
============ ===================== ========== ========== =============================

Every SRAM output is registered before any logic. The macros' clock-to-output is
218 ps in their typical view, 240 ps with the 10 % derate for a typical-only view,
and their setup and hold are 55 ps. These figures, and every timing figure that
rests on them, are estimates. The kit's fakeram models OR new data into old and its
fakeregfile models have the wrong ports, so the project simulates its own models
(``sim/macros/``), which overwrite.

For the static IR analysis each 256-word macro counts 3 mW and each smaller one
1 mW.

7. Implementation
=================

7.1 Size and transform width
----------------------------

The transform width W moves the area most, and the specification asks for the width
within 8 to 12 bits that comes nearest 50,000 placed cells. The flow's synthesis of
the complete RTL gave the counts below (run 002).

======= =============== ============ ============
W       Cells           Flops        Area (um2)
======= =============== ============ ============
8       103,674         28,494       16,633
10      118,123         31,708       18,960
12      129,423         34,784       20,849
======= =============== ============ ============

Every width lies above 50,000, so W is 8. The chain's error vector magnitude at
W = 8 and the nominal level (6-bit amplitude 12) is about -15 dB on a flat channel
and -11 dB on the bench's multipath channel at 25 dB SNR, against -21 dB and -19 dB
at W = 10. The block therefore serves pi/2-BPSK and QPSK, and 16-QAM only at W = 10
or more.

These figures hold for windows with little residual drift. The error against the
residual drift is listed below, from the bit-true model (``model/drift_evm.py``) on a
flat channel without noise at the nominal level, with a raised-cosine pulse of
roll-off 0.25, +40 ppm on both the carrier and the chip timing, and one packet of 48
QPSK blocks at W = 8 per row. Each row is named by the sampling offset that the drift
through the training field leaves at the centre of the estimation field.

============ ============ ============ ============ ============ ============
Field offset EVM (dB) at a residual drift of
------------ ----------------------------------------------------------------
(chip)       0 to 0.1     0.1 to 0.2   0.2 to 0.3   0.3 to 0.4   0.4 to 0.5
============ ============ ============ ============ ============ ============
0.01         -14.1        -13.2        -11.7        -10.9        -10.3
0.11         -14.3        -13.3        -11.8        -10.8        -10.2
0.24         -13.5        -12.3        -10.5        -9.6         -9.0
0.36         -12.4        -9.9         -7.5         -6.0         -5.1
============ ============ ============ ============ ============ ============

In the first two rows the gain falls to about 0.91 at residuals of 0.4 chip and more,
and the worst window of the last row is at -3.9 dB. The listing of every window
(``--windows``) places the added error at 0.45 to 0.5 of the chip rate, which holds
about two thirds of a window's error at a residual of 0.4 chip and a tenth at small
residuals. With a pulse of roll-off 0.02 (``model/drift_evm.py --span 40``, a pulse
span of 40 chips) and a field offset of up to 0.24 chip, every window lies between
-14.6 and -12.2 dB whatever its residual.

7.2 RTL freeze and outline
--------------------------

The RTL is frozen at commit 7432b26. From then on an RTL change needs a reason
from a report, a review or a failing test, and is recorded with it in ``runs/``.
The outline was derived from the synthesis of that RTL (105,300 cells with scan
flops counted as 18,886 um2, nine SRAMs of 4,550 um2 and 212 um2 of taps) at
54 % starting utilization and an aspect ratio of 5, and is fixed from then on.
It is listed below.

============================== ================================================
Item                           Value
============================== ================================================
Core                           468.774 x 93.420 um (346 rows of 0.27 um)
Core margin                    2.16 um on every side
Die                            473.094 x 97.740 um
die_area_um2                   46,240.2
Starting utilization           54.0 %
============================== ================================================

The flow takes the core from ``FP_CORE_WIDTH`` and ``FP_CORE_ROWS`` in the
``Makefile``, so a later netlist changes the utilization and never the outline.

The RTL changes after the freeze are listed below with their reasons.

========== ==================================================================
Commit     Change and reason
========== ==================================================================
294d3e4    ``fde_rotator``: first iteration written on plain vectors, because
           the reset simulation (Icarus) could not elaborate the sum of packed
           struct members; same function, every bench passes
41e3d21    ``fde_cdc_fifo``: the clear request into the write side's
           synchronizer is a register holding exactly the REQUEST state, in
           place of a decode of the state, which sign-off's crossing check
           found able to glitch into the crossing; same cycle at every port
========== ==================================================================

7.3 Spare cells
---------------

From release 1.2 the block carries spare cells in its base layers, so that a later
fix can be made in the metal layers alone. The spares stand in groups on a grid
over the core. Each group holds the cells listed below, chosen for the fixes that
this RTL most often needs: an inverted or gated bit, a 2:1 select on a register's
input, a load enable, and a small counter or sticky status flag.

========= ====================== ===== ===========================================
Kind      Cell                   Count Typical use
========= ====================== ===== ===========================================
inv_a/b   INVx2_ASAP7_75t_L      2     inverted bit, select of a 2:1 mux
buf       BUFx4_ASAP7_75t_L      1     long or heavily loaded net, hold delay
nand2     NAND2x1_ASAP7_75t_L    1     gated bit, enable term
nor2      NOR2x1_ASAP7_75t_L     1     gated bit, clear term
aoi21     AOI21x1_ASAP7_75t_L    1     sticky flag (set or hold), enable with
                                       clear
oai21     OAI21x1_ASAP7_75t_L    1     the same with the other polarity
xor2      XOR2x2_ASAP7_75t_L     1     counter bit, parity, inverted-by-select
ao22      AO22x1_ASAP7_75t_L     1     2:1 select, load enable (the kit has no
                                       mux cell)
ff_core   SDFHx1_ASAP7_75t_R     0-1   register of the core_clk domain
ff_adc    SDFHx1_ASAP7_75t_R     0-1   register of the adc_clk domain
ff_ring   SDFHx1_ASAP7_75t_R     0-1   register of the ring_clk domain
ff_*_clk  DFFHQNx1_ASAP7_75t_R   0-1   clock controller register on the free
                                       core_clk or adc_clk port clock
========= ====================== ===== ===========================================

The combinational cells are LVT, the flavour of the logic, in sizes that the flow
already places: synthesis maps to the NAND, NOR, AOI, OAI, XOR and AO22 cells
shown, and timing repair adds the INVx2 and BUFx4. The scanned flop is the scan
flop that every register of the block becomes, in RVT like the others. The clock
controllers' 26 registers run on the free port clocks and stay off the chains, so
their spare is the plain flop that they map to. A flop with an asynchronous reset
is not kept spare, because only ten registers of the block have one.

Every data input of a spare, the flops' D included, has a TIELOx1_ASAP7_75t_R of
its own beside it, which is the form that the tie repair of the design-rule stage
leaves a constant in. No input floats or lies on a rail, and the outputs are left
open. The spare cells are named ``spare_GGG_KIND``, their ties
``spare_GGG_KIND_tie_PIN`` and the tie nets ``spare_GGG_KIND_PIN``, with the
groups numbered west to east.

Each spare scan flop is clocked from its domain's ungated root net (``clk_core``,
``clk_adc`` or ``clk_ring``), so the tree builder gives it a leaf of that domain,
and the chain stage stitches it among that domain's flops. Using one therefore
changes neither its clock nor its chain, and the 16 chains stay balanced. The
last register of each domain in chain order drives the link to the next domain's
lockup latch, which design-rule repair buffers and upsizes. A spare flop there
was upsized in a trial and overlapped its tie, so the chain stage
(``SCAN_SPARES``) puts a domain's last register behind its spare flops. The
controllers' flops are clocked from ``core_clk`` or ``adc_clk`` directly.

The groups are placed by the stage ``3_2_spares``, between global placement and
the chains, since only then are the domains' registers in place. The stage works
in four steps.

1. *Clock roots.* The tree stage of releases 1.0 and 1.1 moves each clock root
   (``u_core_ctrl``, ``u_adc_ctrl``, ``u_ring_mux``) as a group by the offset
   between its cells' centroid and that of the registers that it clocks. The
   controllers' own registers move with them, and in the first build of release
   1.2 (run 017) that left the core_clk controller's spare flops 76 um from its
   registers. The spare stage therefore makes that move itself, with the same
   rule, and the tree stage leaves the roots where they are
   (``CTS_ROOTS_PLACED``), so the controllers have their final place before
   their spares are placed. Later legalization moves a cell by at most a few
   sites.
2. *Lattice.* A diamond lattice with a pitch of 14 um: rows 14 um apart, points
   28 um apart in a row, every other row shifted by 14 um, so every place lies
   within 14 um, in x plus y, of a lattice point. A group is 3.078 um wide and
   five rows high, and its cells lie within 3 um of its corner. Each point is
   moved to the nearest place where the whole group stands on rows, clear of the
   SRAMs and their halos, the SRAMs' pin channels, the tap cells, the M5 straps
   with a site on either side (under which the rails' via stacks lie), and the
   groups placed before it.
3. *Gaps.* A group is added at every place on the rows, the pin channels'
   rows included, that is farther than 19 um from a spare of some type, which
   keeps 1 um of the 20 um reach for pin offsets.
4. *Legalization and check.* Every group first gets a flop of every domain. The
   block is legalized around the fixed groups, and a group keeps the flop of a
   domain where a register of that domain lies within 19 um of it, or where that
   flop is the nearest to a register that no kept flop reaches. The stage ends
   with the spare figures below on its own database, chains aside, and fails,
   stopping the build, when any register is farther than 20 um from a spare of
   any type or from a spare flop of its domain, or when the spares take more
   than 2 % of the cell area.

*Pin channels.* Each SRAM's pin channel, 6 um wide on its pin edge, keeps its
rows under a soft blockage so that global placement leaves it to the hold
buffers of the SRAM's inputs. Legalization and repair still put registers
there: in run 017's first build a register in a channel stood 20.58 um from the
nearest ao22. The channel between ``blk_buf1`` and ``resp_acc`` is a slot
between two SRAMs on the south edge, open at its north end only, so no group
outside it reaches its closed end. Two answers were weighed: spares in the
channels' rows, or no registers in the channels. Keeping registers out would
need a hard blockage, which also keeps out the hold and repair buffers that the
channel is for, and would change the floorplan that releases 1.0 and 1.1 share.
So a group that closes a gap may stand in a channel's rows, while the lattice
keeps clear of them to leave the buffers their room. The rows under the SRAMs'
halos (1.08 um) are cut, so a group keeps at least that distance from the SRAM
pins on M4, whose access is from above the cells' M1 and M2; a group uses no more
of a channel than a register there would. The spare figures give, for each
channel, its registers, the one farthest from the spares and that register's
distance to each type.

On run 017's global placement, the stage of commit 5b69eba gave 138 groups
(126 on the lattice, 12 at gaps, some in the channels), no place on the rows
beyond 19 um, 306.8 um2 or 1.60 % of the cell area at that stage, and a
greatest distance from any register of 16.90 um (95th percentile 13.8 um) over
every type, 14.42 um for the core_clk controller's flops and 16.85 um in the
worst channel (``corr_dly``).

The combinational spares, their ties and the tie nets are dont_touch, so that tie,
design-rule and timing repair leave them as placed. The flops are not, because a
dont_touch cell takes no new connection and the tree builder must connect its
clock. Their scan output may get hold buffers in the shift mode like any chain
link, and nothing else may change them. A metal-only fix must therefore first
clear dont_touch on the spare that it uses, on that spare's tie nets and on the
ties that it takes off, since OpenROAD stops on a connection to a dont_touch cell
or net (ODB-0369 to ODB-0372). The spares that it leaves keep the flag.

*The global route repair.* The global route repair of release 1.2 also repairs
hold once more behind the setup repair's threshold voltage swaps, which took
release 1.0's hold margin at FF from 12.0 to 5.6 ps, and the first build's from
11.6 to -3.6 ps. In the clean build of commit 68fbdc0 (run 017) the buffers of
that repair left one M2 edge overflowing by one track, and the incremental
global route stops on any overflow (GRT-0116) although the detailed router
can take a few more tracks than it counts: the global router counts only 35 %
of M2's tracks (``ROUTE_ADJUSTMENT``) and leaves the rest to the detailed
router. In
release 1.2 that route may therefore end with overflow
(``GLOBAL_OVERFLOW_LIMIT``): the stage sums the overflow over the signal layers'
global routing cells from the grid that the router leaves in the database,
lists each overflowing cell with its layer and box (``grt_repair/MODE_overflow.txt``
and the stage log), and fails above **8**: eight tracks over, each within the 65 % of the
tracks that the global router leaves uncounted. Release 1.3 allows **16**: its
shift session's hold buffers left one M6 wire across the SRAM ``blk_buf1`` along
the row of an M6 strap pair, which counts one track over in each of the 10 cells
it crosses, and an SRAM's 8.36 um span 15 cells. The rows beside it keep 2 and
4 to 5 of their 9 M6 tracks free in each of those cells (the shift session's grid
in run 019), so the detailed router has room to move that wire. The three sessions
of run 019 ended with 11, 10 and 15, the last with five M2 cells in the bin
multiplier's dense logic besides the M6 row. The run record gives the detailed router's markers at those
cells, and the routing check allows none anywhere.

``make spares`` (``scripts/spare_figures.py``) reports the spares by master and
area from the final database, the greatest and 95th-percentile distance from
every register to the nearest spare of each type and to a spare flop of its own
domain, the pin channels' farthest registers, and checks the ties, clocks and
chains of the spares. It fails above 2 % of the cell area or 20 um. The spare
stage runs the same script on its database with ``--before-chains``, which
leaves out the spare flops' scan pins only. ``make spares-bad`` shows both
failing on a grid with a gap, where a clock controller's registers also lack
their spare, and passing on the full grid.

.. include:: units/flow.rst

8. Verification
===============

.. include:: units/testplan.rst
.. include:: units/ownchecks.rst
