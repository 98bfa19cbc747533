.. =============================================================================
.. integration.rst : datasheet of the fde block for chip integration
.. =============================================================================

===========================
fde integration datasheet
===========================

1. Block
========

fde is the receive synchronizer and frequency-domain equalizer of the chip's IEEE
802.11ad single-carrier receiver, one flat ASAP7 hard block with nine SRAMs. Four
6-bit I/Q samples enter at the west edge on every ``adc_clk`` cycle (880 MHz), and
two equalized chips leave at the east edge on every ``core_clk`` cycle (1.125 GHz),
never stalled. A register ring node on ``ring_clk`` (250 MHz) configures the block,
and ``scan_clk`` (100 MHz) shifts its 16 scan chains. Its function is specified in
the fde specification (fde: single-carrier synchronizer and equalizer) and its ports
and registers in the fde interface.

The block is not signed off. Every view and every figure below comes from run 012,
whose final database is the routed block before its timing ECO, because the ECO's
re-route had not ended. Setup, hold and slew are open on that database, and one
routing marker stands. Each generated table names the run that made it, and
``make datasheet`` writes them again from a later database (section 10.3).

.. begin generated status
.. end generated

1.1 Views
---------

The views are written by ``make views`` into ``build/fde/views/`` and are listed
below. The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

=============== ===================================== =============================================
View            Files                                 Content
=============== ===================================== =============================================
layout          ``fde.gds``                           final layout; the SRAMs are empty cells of
                                                      the kit's abstracts, to be filled with the
                                                      macro layouts at the chip level
abstract        ``fde.lef``                           outline, signal and supply pins, every
                                                      occupied layer obstructed
netlist         ``fde.v``                             final netlist without tap and filler cells
                                                      and without supply connections
timing models   ``fde_ss.lib``, ``fde_tt.lib``,       functional mode, one model a corner
                ``fde_ff.lib``
parasitics      ``fde_ss.spef``, ``fde_tt.spef``,     one extraction under three names
                ``fde_ff.spef``
constraints     ``fde_func.sdc``, ``fde_shift.sdc``,  each mode written on the final netlist,
                ``fde_capture.sdc``                   self-contained
=============== ===================================== =============================================

The kit's extraction rules hold a single RC model, so the three SPEF files are one
extraction and carry the same parasitics. The timing models cover the functional
mode only. The test modes are timed from the netlist with their SDC.

2. Outline and floorplan
========================

The block is a 5:1 strip between the transmit baseband to the north and the
front-end control block to the south, and its outline is fixed. Signal pins stand on
the west edge (converter and ring input), the east edge (equalized chips and ring
output) and in a group of 40 um at the middle of the north edge (clocks, resets and
test). The south edge carries no pin. The abstract obstructs M1 to M9 over the whole
die, so the top routes nothing across the block and connects only at its pins.

.. begin generated outline
.. end generated

3. Pins
=======

.. begin generated pins
.. end generated

4. Power
========

4.1 Grid and supply pins
------------------------

The block is fed from above. The chip's bumps land on the block's M9 straps, which
are its VDD and VSS pins, and the current passes down through M8 to M5 to the cell
rails. The layers of the grid are given in the Implementation flow, section 5.1. The
abstract obstructs M9 as well, so the chip connects to these pins from above, at its
bumps.

.. begin generated supply
.. end generated

4.2 Share of the drop limit
---------------------------

The drops of a hierarchy add, so the 3 % static IR limit is shared between the block
and the chip's path to its bumps. The block's analysis feeds ideal supplies at the
assumed bumps, so the drop in the chip's bumps, package and grid above the M9 straps
must fit within what the block leaves of the limit, or the limit must be split
between the levels. The bumps assumed above are the block's requirement on the bump
map. A sparser map must be analysed again with ``[power] sources`` of the sign-off
configuration changed to the real bumps.

5. Clocks
=========

Each clock, its pin and the root that drives its registers are listed below.

=========== ========== ========== ============ ===========================================
Clock       Frequency  Period     Pin          Root
=========== ========== ========== ============ ===========================================
core_clk    1.125 GHz  888.9 ps   north centre controller ``u_core_ctrl``
adc_clk     880 MHz    1136.4 ps  west         controller ``u_adc_ctrl``
ring_clk    250 MHz    4000 ps    west         clock select ``u_ring_mux``
scan_clk    100 MHz    10000 ps   north centre all three roots, test modes only
=========== ========== ========== ============ ===========================================

The three functional clocks are asynchronous to one another. The specification
allows at most 80 ps of skew in each fast domain and at most 420 ps of insertion
delay through each controller, so that the neighbours that share ``core_clk`` and
``adc_clk`` can match it. A neighbour balances its own tree against the latency from
the block's clock pin given in the second table.

.. begin generated clocks
.. end generated

The skew and insertion figures are those of ``make clock-figures``, which estimates
the clock wires from the placement (M5 wire model), while the latencies come from
the extracted parasitics. The two differ by the wire estimate and by the path from
the pin to the controller.

6. Port timing
==============

6.1 Budgets
-----------

The constraints give every port a budget against the clock of its interface, listed
below. A budget counts from the clock as it arrives at the port registers, not from
the edge at the block's clock pin, so a neighbour that times from its own launch
register sees the budget shifted by the difference of the two trees. An input may
change as late as its budget after that arrival, and an output is valid its budget
before the next one.

.. begin generated budgets
.. end generated

6.2 Timing at the pins
----------------------

Counted from the edge at the block's clock pin, the ports need the setup and hold
times and give the clock-to-output delays below. A negative setup time means that the
data may arrive after the edge. The block's figures include the constraints' 5 %
derates (10 % on the SRAMs). The timing models carry no derate and give the model's
figures, so the chip's analysis must add its own on-chip variation to them.

.. begin generated porttiming
.. end generated

The model's output arcs carry the late clock-to-output delay only. A hold check at
the neighbour that reads an output through the model therefore sees the output change
later than the block does, as listed in section 10.2. Such a check must use the block's
earliest figure above, or time the block from its netlist and SPEF.

7. Test
=======

7.1 Modes
---------

Each mode is selected by the test inputs, as listed below. The clock controllers
run on ``core_clk`` and ``adc_clk``, so both clocks must run in every mode.

======== ================================================ =================================
Mode     Inputs                                           Clocks of the registers
======== ================================================ =================================
func     ``test_mode`` 0, ``scan_en`` 0, ``scan_clk`` 0   ``core_clk``, ``adc_clk``,
                                                          ``ring_clk``
shift    ``test_mode`` 1, ``scan_en`` 1                   ``scan_clk`` through both
                                                          controllers and the ring select
capture  ``test_mode`` 1, ``scan_en`` 0, one of           two pulses of ``core_clk`` or
         ``test_capture_core`` and ``test_capture_adc``   ``adc_clk``, ring registers on
         at 1                                             ``scan_clk``
======== ================================================ =================================

7.2 Tester sequence
-------------------

Each controller switches its domain between the functional clock and ``scan_clk``
by a state machine on the functional clock, with both gates closed across every
switch. The tester drives it as follows, with edges counted as rising edges of the
domain's functional clock after the input changes:

1. With ``scan_clk`` low, raise ``test_mode`` and ``scan_en``. The last functional
   pulse comes at edge 3 and the scan gate opens after edge 5, and ``scan_clk`` must
   stay low for at least 10 ns.
2. Shift at up to 100 MHz for as many ``scan_clk`` cycles as the longest chain holds
   flops (table of section 7.3), loading the next pattern while the last response is
   unloaded.
3. Set the capture enable of the one domain that the pattern tests
   (``test_capture_core`` or ``test_capture_adc``) no later than the next step, and
   hold it until ``scan_en`` rises again.
4. With ``scan_clk`` low, lower ``scan_en``. The scan gate closes after edge 3, and
   the domain gets exactly two full functional pulses at edges 6 and 7. The second
   ends at most 8.5 ns after the fall in the ``adc_clk`` domain. The other domain
   gets none.
5. To capture into the ring registers, pulse ``scan_clk`` once, no earlier than
   10 ns after ``scan_en`` fell.
6. With ``scan_clk`` low, raise ``scan_en`` and keep ``scan_clk`` low for 10 ns. The
   scan gate opens after edge 3, and the next shift (step 2) unloads the response.
7. To leave test, lower ``test_mode`` with ``scan_clk`` low. The scan gate closes
   after edge 3 and the first functional pulse comes at edge 6.

``test_mode``, ``scan_en`` and the capture enables change only while ``scan_clk`` is
low, and ``core_rst_n`` and ``adc_rst_n`` stay high in the test modes. The controller
simulations show exactly two full pulses per capture and no pulse shorter than 45 %
of the functional period (Clocking, resets and memories, section 6.2).

7.3 Scan chains
---------------

Every register except the controllers' own, the reset synchronizers and the first
stage of each synchronizer is a scan flop with an inverting output, so a chain of odd
length returns its pattern inverted. A lockup latch stands wherever a chain passes
from one clock tree to the next, clocked by the tree of the flop before it.

.. begin generated chains
.. end generated

The shift simulation of the routed netlist of run 012 (``make scan-sim``) returned
every chain's pattern at its length and polarity. Capture was not simulated, and the
simulation has no cell delays, so the shift paths' hold and the lockup latches rest
on the shift-mode timing analysis.

8. Resets
=========

Each domain has its own active-low reset pin, asserted asynchronously and released
through a two-stage synchronizer in its domain. The pins need no timing relation to
any clock, and their paths to the synchronizers are bounded by one period of their
domain. A reset of one domain alone is allowed at any time, and no port accepts a
transfer while the logic behind it is in reset. The behaviour of each reset is
listed below.

============== ========== ===================================================================
Pin            Domain     Behaviour
============== ========== ===================================================================
``core_rst_n`` core_clk   ``eq_valid`` falls by the second ``core_clk`` edge after the pin
                          falls, and a block being output is cut. The core leaves reset on
                          the third edge after release. The crossing FIFO is cleared, and
                          the rest of the current packet is dropped.
``adc_rst_n``  adc_clk    ``adc_detect`` falls by the second ``adc_clk`` edge after the pin
                          falls. Samples are ignored, windows already complete are still
                          output, and the correlator output stays invalid for 65 words
                          after release.
``ring_rst_n`` ring_clk   ``ring_out_valid`` falls by the second ``ring_clk`` edge after the
                          pin falls. After release the node waits for ``ring_in_valid`` low,
                          so a frame that starts within three ``ring_clk`` cycles of the
                          release is dropped whole. The registers return to their reset
                          values.
============== ========== ===================================================================

A block on ``eq_data`` is whole only if 224 valid pairs follow ``eq_block_start``.
The outcome of each reset in mid-traffic is given in the fde specification, section
3.3.

9. SRAMs
========

The nine SRAMs are the kit's macros, whose Liberty views are typical only (0.70 V,
25 C). Their timing in every corner and their power are therefore estimates. Timing
uses the typical clock-to-output of 218 ps with a 10 % derate at every corner (fde
specification, section 6), and the power below uses the typical energies without
scaling to the corner's supply.

.. begin generated srams
.. end generated

Sign-off's figures follow from the workload's toggle rates on each macro's clock and
data pins, so a macro whose clock runs every cycle draws close to its Full figure.
The IR analysis of the specification took 3 mW for each 256-word macro and 1 mW for
each smaller one, while the register files drew about 5 and 6 mW on the workload
(run 012), so the drop around ``corr_dly`` and ``resp_acc`` is estimated from their
Liberty power, not from the specification's figure.

10. View read-back
==================

10.1 Checks
-----------

``make views-check`` reads every view back with the tool that an integrator would
use and fails on any mismatch, as listed below. ``make views-check-bad`` feeds each
check one fault and requires its rejection.

=============== ========================================= ==============================================
View            Read-back                                 Fails on
=============== ========================================= ==============================================
constraints     OpenSTA with the final netlist, the       an object that matches nothing, a ``source``
                corner's SPEF and the kit's Liberty,      or a path in the file, a worst slack of any
                setup at SS and hold at FF                path group more than 1 ps from the flow's
                                                          own session, a different count of
                                                          unconstrained endpoints
timing models   OpenSTA with the model in a wrapper,      a port slack more than 1 ps from the block
                against the netlist, SPEF and functional  timed without derates, a port without an arc
                constraints at the same corner
abstract        OpenROAD reads the LEF as a library cell  a size other than the die or the frozen
                beside the final database                 outline, a pin shape, side, layer, direction
                                                          or use other than in the database, any part
                                                          of M1 to M7 not obstructed
=============== ========================================= ==============================================

The kit's clock gate views carry a ``when`` condition on the falling arcs of
``ICGx*``. OpenSTA then drops the gate's rising arc wherever a mode holds the enable
at 1, which the functional and capture modes do at the ring clock select, and the
ring registers go untimed. The read-back therefore reads the kit's Liberty files
with those conditions removed, as the flow does (Implementation flow, section 8.5),
and the chip's analysis must do the same. Read as shipped (``READ_KIT_AS_SHIPPED=1
make views-check-sdc-func``, run 012), the functional constraints left 470 endpoints
unconstrained and no ``ring_clk`` path group, with the same worst slacks.

10.2 Results
------------

.. begin generated readback
.. end generated

10.3 Rebuilding
---------------

On a new final database (``build/fde/6_final.odb`` with its DEF, netlist and GDS),
the views, their read-back and this datasheet are written again as follows:

1. ``make views`` writes the views. ``make -o build/fde/6_final.odb -o
   build/fde/6_final.gds views`` keeps make from rebuilding a database that was
   copied in.
2. ``make -j3 views-check`` and ``make views-check-bad`` read them back.
3. ``make clock-figures CLOCKED=build/fde/6_final.odb`` and the sign-off run
   (``signoff run signoff/fde.toml``) measure the same database.
4. ``make datasheet DATASHEET_RUN=NNN`` writes the generated tables from those
   outputs, and refuses a sign-off output that judged another database
   (``SIGNOFF_OUT`` names its folder, ``build/signoff/fde`` by default).

11. Known limits
================

The limits known at run 012 are listed below.

* The block is not signed off (section 1). Its timing ECO met setup and hold in every
  mode in OpenROAD with extracted parasitics before its re-route, but the views carry
  the database before the ECO.
* The transform datapath is 8 bits wide. The equalizer's error vector magnitude is
  then about -15 dB on a flat channel and -11 dB on the bench's multipath channel at
  25 dB SNR (fde specification, section 7.1), which serves pi/2-BPSK and QPSK but
  not 16-QAM.
* The SRAM views are typical only, so every timing and power figure that rests on
  them is an estimate, and the GDS holds no SRAM layout.
* One RC model serves every corner.
* The timing models carry no on-chip variation and give outputs their late delay
  only (sections 6.2 and 10.2). They cover the functional mode only.
* The kit's clock gate Liberty files must be read without their ``when`` conditions
  (section 10.1).
* The skew and insertion figures rest on estimated clock wires (section 5).
* The clock controllers and the scan chains were simulated without cell delays.
