.. =============================================================================
.. frontend.rst : front end, crossing, regroup and block buffer
.. =============================================================================

==========================================================
Front end, crossing FIFO, regroup and block buffer
==========================================================

1 Rotator
=========

``fde_rotator`` turns a complex value by an angle given as an unsigned fraction of a turn.
It serves the front end, the bin multiply and the phase tracker, each with its own
parameters. The rotator is a CORDIC of nine micro-rotations (i = 1 to 9) with one
micro-rotation per register. The angle is truncated to 14 bits per turn and the nearest
quarter turn is applied first by swaps and inversions, so that the residual angle stays
within plus or minus 1/8 turn. The nine directions follow from the residual alone, so the
remaining angle runs one iteration ahead of the data and every iteration after the first
takes its direction from the sign bit of a register. With ``AHEAD`` set, the phase is taken
one clock before the data, and the quarter turn and the first direction are decoded into
registers, so that the first micro-rotation also starts from flops. The result does not
depend on ``AHEAD``. The CORDIC gain of 1.16443 is removed
after the last micro-rotation by a constant in signed-digit form, and the result is rounded
and saturated.

The parameters and ports are listed below.

=============  =====  ===========================  ==============================================
Name           Dir    Width                        Description
=============  =====  ===========================  ==============================================
``IN_W``       param                               input I and Q width
``OUT_W``      param                               output I and Q width
``PH_W``       param                               phase width
``SHIFT``      param                               output scale 2^-SHIFT
``COEF``       param                               fraction bits of the gain constant, 4 to 20
                                                   (default 12)
``AHEAD``      param                               1: ``in_phase`` one clock before ``in_x``
                                                   (default 0)
``clk``        in     1                            clock, no reset and no valid
``in_x``       in     2 IN_W                       {I, Q}, two's complement
``in_phase``   in     PH_W                         angle = 2 pi in_phase / 2^PH_W
``out_x``      out    2 OUT_W                      {I, Q}, 11 clocks after ``in_x``
=============  =====  ===========================  ==============================================

The result is exact to the bit against ``model/fde_model/rotator.py`` (``rotate``). With
G = 3 guard bits, the datapath holds D = IN_W + 1 + G - SHIFT bits and the steps are the
following.

1. The phase is truncated to p (14 bits per turn) and 2^11 is added with wrap. The top two
   bits give the quarter q, and r = (p mod 2^12) - 2^11 is the residual in 2^-14 turn.
2. The input is placed at G - SHIFT fraction bits (a right shift with floor if negative)
   and turned by j^q. A negation is done by inversion, so it gives -v - 1.
3. For i = 1 to 9 the direction is positive when the remaining angle z (starting at r) is
   not negative. A positive step gives x - floor(y 2^-i) and y + floor(x 2^-i) and
   subtracts A_i from z, a negative step the opposite. A_i = round(2^14 atan(2^-i) / 2 pi)
   is 1209, 639, 324, 163, 81, 41, 20, 10 and 5.
4. The gain constant is C = round(2^COEF / 1.16443), 3518 for COEF 12 and 440 for COEF 9,
   in non-adjacent signed-digit form. Each output part is the sum of the rounding constant
   and the terms +/- floor(v 2^(k - COEF)) for every nonzero digit k, shifted right by G
   with floor and saturated at plus or minus (2^(OUT_W-1) - 1).

The rounding constant is 2^(G-1) less half the difference between the subtracted terms and
the added terms that drop bits, rounded down, which removes the mean truncation of the gain
terms (3 for COEF 12 and for COEF 9). The directions are a function of the 4,096 residuals
only, and the model test checks for every residual that the angle left before iteration i
fits in 14 - i bits, which is where the RTL reads its sign.

The angle error of the nine micro-rotations is at most 2.8 mrad (1.2 mrad rms) over all
residuals, and the phase truncation adds at most 0.38 mrad. The worst case is close to the
earlier table rotator's 3.1 mrad (1/2048 turn). The output errors against an exact rotation
of random full-scale inputs, in output steps, are listed below for each caller, without the
saturated samples.

=====================  ======================  =========  =========  ==========  ==========
Caller                 IN_W, OUT_W, PH_W,      Table      Table      CORDIC      CORDIC
                       SHIFT, COEF             max        rms        max         rms
=====================  ======================  =========  =========  ==========  ==========
front end              6, 8, 16, -2, 9         1.17       0.45       1.56        0.50
bin multiply, W = 10   12, 10, 17, 1, 12       2.67       0.84       2.33        0.69
tracker, W = 10        10, 10, 10, 0, 12       0.77       0.41       2.26        0.67
tracker, W = 8         8, 10, 10, -2, 12       0.77       0.41       2.47        0.67
=====================  ======================  =========  =========  ==========  ==========

The tracker's error grows because its 10-bit phase addressed the old table exactly. At its
output level (a unit symbol near 128) the rms error of 0.67 is -45.6 dB, and the tracker
model tests still hold a quadrature residual of at most 3 at W = 8. Every row of the chain's
EVM table (``model/evm.py``, W = 8, 10 and 12) moves by 0.2 dB or less against the table
rotator.

The front end uses IN_W 6, OUT_W 8, PH_W 16, SHIFT -2 and COEF 9, which makes a chip four
times the sample level. The gain constant 440/512 is 0.07% above the exact value, which is
less than a tenth of a chip step at full scale.

The pipeline is listed below. Its depth is ``fde_pkg::ROT_LATENCY`` (11) for every
parameter set, and every caller delays its side band by that constant.

==========  ==========================================================================
Register    Work
==========  ==========================================================================
1           quarter turn and iteration 1, angle left after iteration 1
2 .. 9      iteration i, angle left after iteration i (up to i = 8)
10          gain terms in two groups (alternate digits, the rounding constant with the
            second group)
11          sum of the groups, shift by G, saturation
==========  ==========================================================================

Each register holds at most one carry chain of D + 1 bits. In register 10 a group of two
gain terms and the rounding constant first passes one carry-save level. A micro-rotation
takes about 450 ps at the slow corner with RVT cells, so two of them in one register do not
fit core_clk once OCV and the scan flops are counted. The earlier arrangement of two, three, three and one iterations in
four registers missed core_clk by 507 ps at the tracker's widths after sizing. The gain
terms are split by digit position, and the sum of the two groups is exactly the sum of
step 4, so the result is unchanged to the bit.

The timing estimates below come from each caller's unit alone, synthesized as in section 7
and then placed by OpenROAD (global placement, wire estimates from placement,
``repair_design`` and ``repair_timing`` with RVT, LVT and SLVT cells, ideal clocks). The
period is the clock less 3% uncertainty and a 5% derate, so 818 ps for core_clk and
1,050 ps for adc_clk. ``repair_timing`` stops once the slack is met, so the SLVT share shows
how much sizing each unit needed.

==================================  ===========  ===========  ==================
Netlist                             Period       Worst slack  SLVT cells
==================================  ===========  ===========  ==================
``fde_rotator`` alone, tracker      818 ps       -55 ps       1,014 of 2,049
widths, W = 10, four registers
``fde_rotator`` alone, tracker      818 ps       +2 ps        11 of 2,269
widths, W = 10, eleven registers
``fde_frontend``                    1,050 ps     +8 ps        24 of 7,432
``fde_binmul``, W = 8               818 ps       0 ps         352 of 12,120
``fde_binmul``, W = 10              818 ps       0 ps         591 of 14,473
``fde_tracker``, W = 8              818 ps       0 ps         50 of 9,040
``fde_tracker``, W = 10             818 ps       +1 ps        81 of 9,478
==================================  ===========  ===========  ==================

No clock tree, scan flop or hold figure is included, so these figures are estimates.

2 Front end
===========

2.1 Operation
-------------

``fde_frontend`` runs on adc_clk. Every adc word enters a 21-word delay line, so that
the front end can start from the estimation field's advanced start F after the
acquisition has found the sign-inverted training sequence. Let p be the chip that follows
the last chip of -Ga128, in the chip numbering 2w + slot of the selected sampling phase.
The field start is F = p - 16, so it sits in the slot opposite to ``sync_slot`` and in
word w_s - 8 (``sync_slot`` 0) or w_s - 7 (``sync_slot`` 1), where w_s is the word that
held the last -Ga128 chip. ``sync_valid`` comes 12 clocks after w_s, so the F word leaves
the delay line 1 or 2 clocks after ``sync_valid``. From then on one FIFO entry is written
per adc word, in the order of the words, until the packet ends.

Each word gives two chips of the selected phase (samples 0 and 2 for phase 0, samples 1
and 3 for phase 1). Chip m (counted from F, m = -1 for the chip before F when F is in slot
1) is turned by the angle

.. math::

   \phi_m = -(cfo\_inc \cdot m) - n_m \cdot 2^{14} \quad \mathrm{mod}\; 2^{16}

in units of 2^-16 turn, which removes the carrier offset and the standard's j^n rotation
together. The index n_m restarts at 0 on F and on every window's first chip. The rotated
value is rounded to 8-bit I and Q with symmetric saturation at plus or minus 127. The
carrier phase accumulator is never restarted within a packet, so the field and every
window share one phase reference.

2.2 Window positions and drift
------------------------------

Window k nominally starts at field chip 1216 + 512k (p + 1152 + 64 + 512k - 16). The chip
timing drift comes from the carrier offset, since both are derived from one reference at
each end. The drift rate in units of 2^-32 chip per chip is the signed product

.. math::

   rate = cfo\_inc \cdot cfg\_chip\_ratio

with ``cfo_inc`` in 2^-16 turn per chip and ``cfg_chip_ratio`` the chip rate over the
carrier frequency as an unsigned 0.16 fraction (1907 for 1.76 GHz chips on a 60.48 GHz
carrier). A positive rate means that the transmitter's reference is faster, so that the
chips arrive early.

The drift is measured from the field's centre (field chip 576) to each window's centre.
A 44-bit residual R starts at rate x 896 for window 0 and gains rate x 512 for each later
window. Before every window one slip step is taken at most:

* R at least 2^31 (half a chip): the window starts one chip earlier and R loses 2^32.
  From window 1 on, the common chip ends window k - 1 and starts window k. It is sent
  once and carries the tags W and R.
* R below -2^31: the window starts one chip later and R gains 2^32. From window 1 on, the
  chip between the two windows is in neither.

The W entry carries the residual drift d = round(R / 2^24) in 1/256 chip, saturated to
-128 .. 127. A positive d means that the window starts d chips after its ideal position,
so its content is advanced by d chips against the channel estimate. The bin multiply's
ramp takes d back within the band but not in the aliased roll-off band (design plan,
section 7.1). The rule keeps up
with one step per window while the drift stays below 1/1024 chip per chip (about 1,000
ppm), which is far beyond the 40 ppm of the specification. The rate is formed by a 16-step
shift-and-add multiplier after ``sync_valid``, two clocks a step, and the first decision is
made about 37 clocks later, long before window 0. Every 44-bit addition of R is split into
two clocks, and the slip test, the step and the rounding of d take one clock each, so a
decision ends 6 clocks after its window starts.

2.3 End of packet and reset
---------------------------

``pkt_end`` is held back 10 clocks and then replaces the entry of the word that leaves the
delay line by one entry with eop set, and the front end stops. The delay makes the marker
take the place of the word that ended the packet (the first word with ``in_valid`` low, or
the word that completes the end hold), so every word taken before it reaches
the core. A word with ``in_valid`` low that leaves the delay line during a packet ends the
packet in the same way. A ``sync_valid`` during a packet starts the new packet without an
eop entry, and the core side treats the new F as the end of the old packet. The last data
entry of a packet therefore belongs to word e - 12 when ``pkt_end`` is high in clock e.
Releases 1.0 to 1.2 place the marker when ``pkt_end`` arrives, in place of word e - 21, which drops
the last 10 words taken before an ``in_valid`` low end and with them a window whose chips
were all taken.

While ``rst_n`` is low the front end is idle and ``out_valid`` is low from the first edge.
The valid bits of the delay line are cleared, so no word from before the reset is sent.
Only the valid flag of the input register uses ``rst_n`` directly, so a word in the first clock
after a release is taken. The other registers, those of ``fde_frontend_drift`` included, reset
from the unit's own registered copy (``unit_rst_n``), one clock later. They see only zero
inputs in that clock, so the output is the same as with the shared reset, and the shared reset
net stays short.

2.4 Ports and entry format
--------------------------

The ports are those of the top level. They are listed below.

====================  =====  =====  ===================================================
Port                  Dir    Bits   Description
====================  =====  =====  ===================================================
``clk``, ``rst_n``    in     1      adc_clk and its synchronized reset
``scan_en``           in     1      not used (no clock gate in the front end)
``in_valid``          in     1      adc word valid
``in_data``           in     48     four samples, sample k in bits 12k+11 .. 12k
``sync_valid``        in     1      pulse 12 clocks after the word with the last -Ga128 chip
``sync_phase``        in     1      sampling phase
``sync_slot``         in     1      slot of the last -Ga128 chip in its word
``cfo_inc``           in     16     carrier increment per chip, signed, 2^-16 turn
``pkt_end``           in     1      end of packet pulse
``cfg_chip_ratio``    in     16     chip rate over carrier frequency, 0.16, taken at sync
``out_valid``         out    1      one entry per clock from the F word
``out_data``          out    47     FIFO entry
====================  =====  =====  ===================================================

The entry format is given below. Tags are {R, W, F} with F in the low bit.

=========  ===========  ================================================================
Bits       Field        Content
=========  ===========  ================================================================
15:0       chip0        earlier chip, {I, Q}, 8 bits each
31:16      chip1        later chip
34:32      tag0         tags of chip0
37:35      tag1         tags of chip1
45:38      drift        residual drift of the window whose W is in this entry, else 0
46         eop          end of packet, all other bits 0
=========  ===========  ================================================================

The first entry of a packet leaves ``out_data`` 13 clocks after ``sync_valid`` when
``sync_slot`` is 0 and 14 clocks after it when ``sync_slot`` is 1. The entry of an adc word
leaves 33 clocks after the word was presented (21 in the delay line, one input register of
the rotators and ``ROT_LATENCY``). The bit-true model is
``model/fde_model/frontend.py`` (``entries``, ``packet_entries``).

3 Crossing FIFO
===============

3.1 Operation
-------------

``fde_cdc_fifo`` holds 16 entries of 47 bits in flops, written on adc_clk and read on
core_clk. The pointers are 5-bit Gray counts, each passed through an ``fde_sync`` into the
other domain. The read side presents an entry whenever its pointer differs from the
synchronized write pointer, and the core takes it in the same cycle, so there is no
back-pressure. The core reads at 1.125 GHz and the adc side writes at most at 880 MHz, so
the FIFO holds a few entries at most. A write that finds the FIFO full is dropped, so an
unread entry is never overwritten.

Each of the 16 words is clocked through its own ``fde_clk_gate``, enabled by a write to
that address, so the memory flops need no load multiplexer. The read side selects the word
with a one-hot register that steps with its pointer, which leaves no address decoder ahead
of the 47-bit read multiplexer. The gate's test enable is
``scan_en``, which opens every word clock during scan shift. With ``scan_en`` high in
functional mode every word would load ``wr_data`` on each adc_clk edge, so the port must
be low outside test modes.

3.2 Clear handshake
-------------------

A reset of either side clears both sides through a four-phase handshake, with the read
side in charge. Neither pointer is ever reset by its own domain's reset, because a pointer
that jumps while the other side reads it gives stale entries. The write side zeroes its
pointer only while it sees the read side's request, and the read side zeroes its pointer
only while it is clearing. The read side's states are given below.

==========  ===========  =====================================================
State       Request      Leaves when
==========  ===========  =====================================================
READY       0            a clear is pending (own reset) or the write side asks
PREPARE     0            the acknowledge is low
REQUEST     1            the acknowledge is high
RELEASE     0            the acknowledge is low, then READY
==========  ===========  =====================================================

The write side's acknowledge is its registered copy of the synchronized request. A write
side reset raises its own request line, which stays high until the write side sees the
read side's request. The read side leaves READY for a pending own reset or for that line.
A reset of the read side only marks the clear pending and never cuts a phase of a
handshake in progress, so every request edge meets exactly one acknowledge edge.

The rules that verification relies on are:

* ``rd_clear`` is high from the clock in which ``rd_rst_n`` is low, or the write side's
  request is seen, until the handshake returns to READY. ``rd_valid`` is low while
  ``rd_clear`` is high.
* Writes are dropped while the write side is in reset, while its request is high, and
  while it sees the request or holds the acknowledge.
* Entries written before the write side sees the request are discarded. Entries that were
  complete before a write side reset may still be read in the few core cycles before the
  request arrives, and ``rd_clear`` then follows.
* After the last reset is released the clear ends within two handshakes, each of which
  crosses each way twice. The testbench measured at most 26 core_clk cycles at the
  functional clock rates. The first write accepted after a clear lands at address 0.

The ports are listed below.

===============================  =====  =====  =========================================
Port                             Dir    Bits   Description
===============================  =====  =====  =========================================
``scan_en``                      in     1      test enable of the word clock gates
``wr_clk``, ``wr_rst_n``         in     1      adc_clk and its synchronized reset
``wr_valid``, ``wr_data``        in     1, 47  entry from the front end
``rd_clk``, ``rd_rst_n``         in     1      core_clk and its synchronized reset
``rd_valid``, ``rd_data``        out    1, 47  entry presented, taken in the same cycle
``rd_clear``                     out    1      clear in progress, clears the core units
===============================  =====  =====  =========================================

4 Regroup
=========

``fde_regroup`` runs on core_clk. It registers each FIFO entry and places its two chips
in order, so that field chip 0 and every window's chip 0 become the earlier chip of a
word. One chip is held between words. The field stream (``est_*``) carries field chips
0 .. 1183 as 592 words, with ``est_first`` on the word holding chips 0 and 1. Window
words (``win_*``) come 256 to a window, with ``win_first`` on word 0 and ``win_last`` on
word 255. ``win_pkt_first`` (first window after F) and ``win_drift`` (the W entry's
drift) are held on every word of the window.

A chip tagged R is written as chip 511 of the window before and as chip 0 of the new
window. The front end removed j^n with n = 0 for this chip, so its copy as chip 511 is
multiplied by j (I' = -Q, Q' = I), which gives the j^-511 of that position. The
saturation at plus or minus 127 keeps the negation exact. An R chip in slot 0 makes two
words from one entry, and a three-word output queue passes the extra word on in the next
cycle without an entry, which the air rate always leaves. The words made from an entry are
registered as they are, and the queue's head is the older of them and the words still
waiting, so the two chip slots and the queue never chain within one cycle.

An eop entry, ``clear`` or a new F drops the open window and the open field. If the field
has not reached chip 1183, ``est_abort`` is pulsed (in order with the field words for eop
and a new F, at once for ``clear``). After a reset, an eop or a clear the regroup waits
for the next F, so windows without a field are dropped. W tags are honoured only after the
field is complete. The bit-true model is ``model/fde_model/regroup.py``.

5 Block buffer
==============

``fde_block_buffer`` keeps up to two windows in ``blk_buf0`` and ``blk_buf1``
(``fde_ram_256x32``, single port). The macros are interleaved, not used as a ping-pong
pair. Each holds two regions of 128 words, and word t of the window in region g is
stored in macro t mod 2 at address 128 g + t / 2 (integer division). A read takes one
word per cycle and so alternates between the macros, and a write that meets the read in
the same macro waits a cycle in a four-word input queue. This is what lets a window be
read and another written in every cycle, which two single-port ping-pong buffers cannot
do at one window per 256 cycles.

A window's first word takes a free region. If neither region is free, it takes the region
whose read has started and fills it behind the read. Word 0 cannot be written while word 0
is read, and the read then moves one word per cycle, so a write never passes the read and
no word is overwritten before it has been read. If both regions hold windows that wait
unread, the first word waits in the queue, and a window that would overflow the queue is
dropped whole. A new first word during filling restarts the same region.

The queue's words stay in their slots and a head pointer moves. The first and last flags of
the head word are held in two registers that always equal the flags of the head slot, so
the choice of region and the pop start from flops. The head word itself is read through a
one-hot copy of the pointer.

``rd_ready`` is high while a complete window waits and the read port is free or in its
last address cycle, so that reads can follow back to back. ``rd_pkt_first`` and
``rd_drift`` describe that window and must be taken with ``rd_start``. Windows are read in
the order in which they were completed. A ``rd_start`` while ``rd_ready`` is high gives
``out_valid`` for exactly 256 consecutive cycles from 3 cycles after ``rd_start``
(address, macro, register), with ``out_first`` on the first word. ``clear`` drops the
window being filled and the queue, and complete windows and a read in progress still
finish.

With words arriving every cycle (adc_clk at the core_clk rate) and ``rd_start`` given in
the cycle in which ``rd_ready`` rises, windows are read every 256 cycles without a drop.
A reader that waits longer than about two cycles at that rate makes the queue overflow,
and windows are dropped. At the air rate a window arrives every 327 cycles and nothing is
dropped unless the reader falls more than a window behind.

The ports are listed below.

=====================================  =====  =====  ===================================
Port                                   Dir    Bits   Description
=====================================  =====  =====  ===================================
``clk``, ``rst_n``, ``clear``          in     1      core_clk, reset, packet clear
``win_*``                              in            window words from the regroup
``rd_ready``                           out    1      a full window can be started
``rd_pkt_first``, ``rd_drift``         out    1, 8   description of that window
``rd_start``                           in     1      start a read, pulse
``out_valid``, ``out_first``           out    1, 1   256 cycles from 3 after ``rd_start``
``out_word``                           out    32     {chip 2t+1, chip 2t}
=====================================  =====  =====  ===================================

6 Verification
==============

The model tests are in ``model/tests/test_frontend.py``. The unit testbenches run under
Verilator from ``tests/unit/frontend``, ``tests/unit/fifo`` and ``tests/unit/regroup``
(``make`` in each), writing only under ``build/``. Their cases are listed below.

==================  ============================================================================
Testbench           Cases
==================  ============================================================================
rotator             4,096 vectors against the model for five parameter sets (the front end,
                    the tracker at W = 10 and 8, the bin multiply at W = 10, and a short
                    phase with SHIFT above the guard bits), quadrant corners
front end           six packets against the model (``tests/cases/frontend_units.toml``): both
                    slots and phases, repeats and skips, end by ``pkt_end``, by an invalid word
                    and by a new ``sync_valid``, full-scale offsets, first entry clock
FIFO                five clock ratios (1136/889, 889/1136, 889/889, 1000/3100, 3100/1000 ps),
                    three seeds, each reset alone with the FIFO empty, holding one entry and
                    one short of full, a write in the first cycle after the write reset, the
                    full case, 40 resets at random points in mid traffic
regroup             front-end model entries through regroup and block buffer, idle input
                    cycles as at the air rate, then eight windows at 260 cycles each and
                    eight at 256 cycles each (reads every 256 cycles required), a prompt
                    and a slow reader, R in both slots, skips, eop in a field and in a
                    window, clear in a field and in a window, F without eop, windows
                    before F, a full-rate packet with a repeated chip in every second
                    window, which must bring the output queue to its three words
==================  ============================================================================

Each directory also has a ``four-state`` target that runs its testbench under Icarus, so
that the unknown power-up state must settle through the resets. The FIFO testbench
numbers every entry and checks that each read is a written entry,
that reads rise strictly, that nothing written before the start of a clear is read after
it, that no entry is lost outside a clear and that every clear ends within 64 read clocks
after the resets are released. The synchronizers are simulated without metastability, so
the handshake's order is exercised by the clock ratios and reset points only. The FIFO
testbench holds ``scan_en`` low and uses its own behavioural model of the kit's clock
gate (``tests/unit/fifo/icg_model.sv``).

7 Cell counts
=============

The cell counts come from a plain yosys mapping of each unit (``read_slang``,
``synth -flatten``, ``dfflibmap`` without DFFHQx4, ``abc -D`` at the unit's clock period,
1136 ps for adc_clk units and 889 ps for core_clk units) onto the RVT slow-corner
libraries, with the SRAMs as black boxes and without scan. Clock gates count as flops.
The rotator is listed per instance (each caller has two) at the parameters of its caller,
for the table rotator it replaced, for the CORDIC in four registers and for the present
CORDIC in eleven.

=============================  ======  ======  ======  ======  ======  ======
Rotator instance               Table           CORDIC, 4       CORDIC, 11
-----------------------------  --------------  --------------  --------------
Caller, width                  Cells   Flops   Cells   Flops   Cells   Flops
=============================  ======  ======  ======  ======  ======  ======
front end                      2,194   140     1,530   104     1,822   333
bin multiply, W = 10           4,624   210     1,983   126     2,509   407
bin multiply, W = 8            3,834   190     1,735   110     2,074   359
tracker, W = 10                3,826   194     1,852   119     2,239   379
tracker, W = 8                 3,293   178     1,753   119     2,240   375
=============================  ======  ======  ======  ======  ======  ======

The six instances take 13,140 cells at W = 10 and 12,272 at W = 8, against 10,730 and
10,036 in four registers and 21,288 and 18,642 for the table rotator. Most of the growth is
flops: each register holds both parts of the datapath (14 bits each for the tracker at
W = 10) and the remaining angle (12 bits after iteration 1, one bit less after each
further iteration). The logic itself is still the eighteen carry chains of the
micro-rotations and the gain adders. The mapping moves these counts by about 4% for changes
of the source that leave the logic the same.

The units of this document are listed below.

====================  ======  ======  ========================================================
Unit                  Cells   Flops   Main contributors
====================  ======  ======  ========================================================
front end             7,283   2,126   two rotators 1,822 each, delay line 1,029 flops
crossing FIFO         1,895   817     752 memory flops behind 16 clock gates
regroup               1,247   228     three-word output queue, input register
block buffer          1,319   256     four-word input queue, output register
====================  ======  ======  ========================================================

Before the CORDIC the front end was 8,185 cells, and with the CORDIC in four registers
7,027 cells and 1,668 flops in the same run as the present figure. Before the clock gates
the FIFO was 3,392 cells, each of its memory flops having a load multiplexer.
