========================================================
Channel estimator, sequencer, coefficients, bin multiply
========================================================

1 Function
==========

Four ``core_clk`` units turn the estimation field into equalizer coefficients and apply them
to every window.

``fde_chanest`` correlates the derotated field chips with Ga128 and Gb128 at two chips per
clock and sums eight signed, rounded correlations per tap into the 64 x 64 register file
``resp_acc``, two 16-bit complex taps per word. It also estimates the noise variance from
the taps that lie past the guard interval. ``fde_sequencer`` feeds the forward transform,
first with the response (taps scaled to W bits, then zeros) and then with the data windows.
``fde_mmse`` turns the transformed response into one MMSE coefficient per bin and writes them
into the ``coef`` SRAM of ``fde_binmul``, which multiplies every window bin by its coefficient
and by a linear phase ramp that removes the window's residual timing drift within the band.

The bit-true models are ``model/fde_model/chanest.py`` (``estimate``, ``taps``,
``noise_estimate``), ``sequencer.py`` (``response_frame``, ``window_frame``), ``mmse.py``
(``coefficients``, ``Format``) and ``binmul.py`` (``window``). The unit benches compare the RTL
with them bit for bit (section 8).

2 Ports
=======

The port lists are those of ``rtl/fde.sv``. The tables below give the timing rules that the
neighbouring units rely on. Every unit uses ``rst_n`` as a synchronous reset of its control
registers only.

The channel estimator has the following ports.

================ ===== ====== ==============================================================
Port             Dir   Bits   Description
================ ===== ====== ==============================================================
``scan_en``      in    1      test enable of the delay-line clock gates
``clear``        in    1      drop a partial field and an unread response
``in_valid``     in    1      field word valid
``in_first``     in    1      word holding stream chips 0 and 1 (chip 0 is F)
``in_abort``     in    1      drop a partial field and an unread response
``in_chips``     in    32     {chip 2m+1, chip 2m}, each {I, Q} 8 bits
``cfg_noise``    in    16     bit 15 selects bits 14..0 as ``noise_var``
``resp_ready``   out   1      a complete response waits
``resp_start``   in    1      read the response, taken only while ``resp_ready``
``resp_valid``   out   1      64 consecutive cycles from 3 cycles after ``resp_start``
``resp_first``   out   1      with the first ``resp_valid``
``resp_taps``    out   64     {tap 2t+1 {I, Q}, tap 2t {I, Q}}, 16 bits each
``noise_var``    out   16     valid from ``resp_first`` to the next ``resp_start``
``st_noise``     out   16     last noise estimate, without the override
================ ===== ====== ==============================================================

The sequencer has the following ports.

================= ===== ======= ============================================================
Port              Dir   Bits    Description
================= ===== ======= ============================================================
``resp_ready``    in    1       response waiting (it has priority)
``resp_start``    out   1       starts a response frame
``resp_valid``    in    1       response words, 3 cycles after ``resp_start``
``resp_taps``     in    64      two taps per word
``win_ready``     in    1       complete window in the block buffer
``win_pkt_first`` in    1       first window of a packet, with ``win_ready``
``win_drift``     in    8       drift of that window, with ``win_ready``
``win_start``     out   1       starts a window frame
``win_valid``     in    1       window words, 3 cycles after ``win_start``
``win_word``      in    32      {chip 2t+1, chip 2t}
``coef_busy``     in    1       a response frame is being turned into coefficients
``out_*``         out           transform input, 256 consecutive cycles per frame
================= ===== ======= ============================================================

``fde_mmse`` takes the forward transform output (``in_*``) and ``noise_var`` and drives
``coef_busy`` and the write port ``coef_wr_en``, ``coef_wr_addr`` (8 bits, t) and
``coef_wr_data`` ({coefficient lane 1 {I, Q}, coefficient lane 0 {I, Q}}, 16 bits each).
``fde_binmul`` takes the same transform output and the write port and drives the inverse
transform input (``out_*``) with the frame's tag.

3 Channel estimator
===================

3.1 Field and taps
------------------

The field (IEEE Std 802.11ad-2012, clause 21, channel estimation field) is Gu512 =
[-Gb128 -Ga128 +Gb128 -Ga128], Gv512 = [-Gb128 +Ga128 -Gb128 -Ga128] and Gv128 = -Gb128, and
it follows the short training field's last sequence -Ga128. The estimator's chip stream
starts at F, 16 chips ahead of field chip 0, so tap t is the lag t - 16 of the channel and the
main path of an aligned packet sits at tap 16.

Tap t is the sum over the eight segments s = 0..7 of Gu512 and Gv512 of the correlation of
segment s's own sequence with the 128 stream chips that start at 128 s + t, multiplied by the
segment's sign. The schedule is given below.

======= ============== ======== ====== ======================== =========================
Segment Field chips    Sequence Sign   Correlation ends at chip Stream words m
======= ============== ======== ====== ======================== =========================
0       0..127         Gb128    -      127 + t                  64..127
1       128..255       Ga128    -      255 + t                  128..191
2       256..383       Gb128    +      383 + t                  192..255
3       384..511       Ga128    -      511 + t                  256..319
4       512..639       Gb128    -      639 + t                  320..383
5       640..767       Ga128    +      767 + t                  384..447
6       768..895       Gb128    -      895 + t                  448..511
7       896..1023      Ga128    -      1023 + t                 512..575
======= ============== ======== ====== ======================== =========================

A single path then gives exactly one non-zero tap (8 x 128 x amplitude / 8). For a path at
lag d the correlation of segment s at tap t is offset by e = t - 16 - d. Its window covers
the tail of segment s and the head of the next segment (e > 0) or the head of segment s and
the tail of the previous one (e < 0). The own-sequence parts add to 4 (R\ :sub:`a`\ (e) +
R\ :sub:`b`\ (e)), which is zero for a complementary pair. The cross parts between segment s
and its neighbour carry the product of the two signs. Going forward, the Gb-to-Ga pairs
(0,1), (2,3), (4,5), (6,7) have the products +, -, -, + and the Ga-to-Gb pairs (1,2), (3,4),
(5,6) and (7, Gv128) have -, +, -, +. Going back, the Gb-from-Ga pairs (0, -Ga128 of the
training field), (2,1), (4,3), (6,5) have +, -, +, - and the Ga-from-Gb pairs (1,0), (3,2),
(5,4), (7,6) have +, -, -, +. Each group sums to zero, so every offset with :math:`|e| < 128` cancels. Taps 0 to
127 with paths at lags 0 to 48 need e from -64 to 111. The model test runs an impulse at
every lag from 0 to 48, lags -16, -9 and -1 and two-path channels, and finds the exact delta.
Note that the estimator sees a path delayed by d turned by j\ :sup:`-d`, because the front
end removes the standard's j\ :sup:`n` rotation after the channel.

3.2 Correlator and formats
--------------------------

The correlator is the time-reversed generation lattice of the standard, delays 1, 8, 2, 4,
16, 32 and 64 chips with weights -1, -1, -1, -1, +1, -1, -1. Ga128 read backwards is the
lattice's impulse response, so its two outputs are the Ga128 and Gb128 correlations ending at
the current chip. The delay acts on the b path and is counted in valid chips, because the
field arrives with gaps at the air rate. Two chips per clock need only the even delays halved
and a one-chip register for the delay of 1. The formats are given below.

====================== ======================== ============================================
Quantity               Format                   Note
====================== ======================== ============================================
Chip                   8 bits, -127..127        -128 is read as -127
Lattice stage k        8 + k bits               no stage can overflow
Correlation            15 bits                  at most 127 x 128 = 16,256
Term                   13 bits                  (sign x correlation + 4) >> 3
Tap                    16 bits                  at most 8 x 2,032 = 16,256
====================== ======================== ============================================

The lattice has six negative weights. A stage with a negative weight forms a + b and a - b as
usual but swaps the two outputs, so that its outputs carry the sign -1 instead of being
negated. The signs of the six stages cancel, and the lattice outputs are exact.

Each lattice stage clocks its delay line through its own clock gate (``fde_clk_gate``), enabled
by the stage's valid flag, with ``scan_en`` as the test enable so that the lines shift in scan
mode. The gate replaces the hold multiplexer that every line flop would otherwise need. The odd
positions of each line hold the inverted word, because the kit's flops have only a QN output
and a plain chain of them needs an inverter per flop.

Eight full-scale correlations would need 19 bits, so each is shifted right by 3 with rounding
(half up, after the sign) before it is added. A full-scale field therefore stays within 16
bits. The -128 chip is read as -127 so that every partial sum of the lattice stays below
2\ :sup:`7+k` in magnitude. This changes only a chip at the most negative level, by one part
in 128.

3.3 Accumulation
----------------

The input word m (counted from ``in_first``) yields the correlations that end at chips 2m and
2m+1. Tap pair (2w, 2w+1) with w = m mod 64 takes the correlation ending at chip 2m-1 (kept
from the previous word) and the one ending at chip 2m. The word is active from m = 64 to
575, so segment s covers words 64 (s + 1) to 64 (s + 1) + 63. Every active word is a
read-modify-write of ``resp_acc`` word w. The read is issued one cycle before the terms are
ready, and the add takes two cycles (the low byte and its carry first) before the write. Segment 0 writes without reading, which clears the
previous packet's taps. The same word is touched again 64 words later, so no bypass is needed.

3.4 Noise
---------

The noise estimate is computed from taps 64 to 127 (lags 48 to 111), which hold noise only,
as they are written for the last time (words 544 to 575).

.. math::

   \mathrm{noise\_var} = \min\left(\left\lfloor \frac{\sum_{t=64}^{127} (I_t^2 + Q_t^2) + 32}{64} \right\rfloor, 65535\right)

With tap noise of variance 16 sigma\ :sup:`2` per part, this is 16 times the complex noise
variance of one chip (2 sigma\ :sup:`2`, in chip LSB squared). A tap of magnitude 2048 or
more saturates the result by itself, so the RTL squares such a tap as exactly 2048 and all
others as 12-bit values, with the same result. The 12-bit value is registered once more and
squared as three 6 x 6 products (high part squared, cross product, low part squared), which are
joined with one add in the next cycle. A path at lag 48 (tap 64) falls into the
estimate, so the estimate assumes a delay spread below 48 chips. ``cfg_noise`` is sampled
two cycles after ``resp_start``, and with bit 15 set its bits 14..0 replace the estimate in
``noise_var``. ``st_noise`` always shows the estimate.

3.5 Hand-off
------------

``resp_ready`` rises 13 cycles after the cycle that presents the word holding stream chips
1150 and 1151 (word 575, counted from F), once the last write and the noise sum are done. The response waits until
``resp_start``. ``in_abort``, ``clear`` and a new ``in_first`` drop a partial field and a
response that has not been started. A read-out in progress always completes. Words after word
575 are ignored until the next ``in_first``.

4 Sequencer
===========

4.1 Frames
----------

A frame is 256 consecutive ``out_valid`` cycles with ``out_first`` on the first, and frames
may follow back to back. Each start is answered by its source 3 cycles later, and the
sequencer registers the words once, so a frame enters the transform 4 cycles after its start.
A new frame starts when the transform input is free, which it is 256 cycles after the previous
start. A response frame has priority and starts when ``resp_ready`` is high and ``coef_busy``
is low. Its words 0 to 63 carry taps 2t and 2t+1 and words 64 to 255 are zero, with the tag
{kind 1, 0, 0}. Each tap becomes a W-bit point as

.. math::

   x = \mathrm{sat}_W\left(\left\lfloor (tap + 2^{14-W}) / 2^{15-W} \right\rfloor\right)

so a single path at the nominal chip level of 48 gives 6144 / 2\ :sup:`15-W` (192 at W = 10)
and only the full-scale tap 16,256 can saturate. A window frame starts when ``win_ready`` is
high, no response waits, and the hold of section 4.2 has run out. Its points are the chips
shifted up by W - 8 bits, with the tag {kind 0, ``win_pkt_first``, ``win_drift``} taken at
``win_start``.

4.2 Coefficient hold and schedule budget
----------------------------------------

The ``coef`` SRAM has one port, so the coefficient reads of the first window frame after a
response frame must begin after the last coefficient write. Both frames pass through the same
transform, so its latency L cancels. With the response frame started at cycle R and the window
frame at X, the last response bin leaves the transform at R + 4 + 255 + L and is written 19
cycles later. The first window bin reaches ``fde_binmul`` at X + 4 + L and its coefficient is
read one cycle later. The reads therefore follow the writes when X >= R + 274. The sequencer
holds window frames until R + 274 (255 + 19 cycles after the start), which is exactly the
least start.

The binding case is the full rate, when the regroup delivers a word every cycle. The budget
below counts cycles from the estimator input of word 575 of the field.

=============================================================== ============ ==============
Step                                                            Cycles       Cycle
=============================================================== ============ ==============
Last correlation, accumulate, noise sum, ``resp_ready``         13           13
Response frame start R (same cycle)                             0            13
Earliest window frame start allowed, R + 274                    274          287
Window 0 complete at the regroup output (576 chips)             288          288
Block buffer ``rd_ready``, window frame start X (at least)      1            289
Margin                                                                       2
=============================================================== ============ ==============

The first window therefore does not wait, and the windows then follow back to back. The
bench measures 276 cycles between the two frames against the 274 held (section 8), with
the window ready 289 cycles after word 575. At the
air rate window 0 completes about 368 cycles after word 575 and the margin is about 80
cycles. Holding window frames on ``coef_busy`` instead would not do, because ``coef_busy``
only falls 277 + 255 + 19 cycles after the response frame starts. Window 0 would start about
265 cycles late, past the point where window 2 begins to overwrite its block buffer. The
sequencer therefore uses ``coef_busy`` only to hold a second response frame.

5 MMSE coefficients
===================

5.1 Definition
--------------

For each bin value H at the natural index k = fwd_order(t, lane) the coefficient is

.. math::

   C = \frac{\overline{H}\, e^{-j\pi k/4}}{|H|^2 + \sigma^2} \cdot 2^{F}

The factor e\ :sup:`-j pi k/4` delays the equalized window by 64 chips cyclically, so that
its trailing guard interval leaves the inverse transform first. A response bin carries
2\ :sup:`W-8-S_R` chip units (S\ :sub:`R` = 3 is the forward transform's shift on response
frames), so sigma\ :sup:`2` in bin units is ``noise_var`` x 2\ :sup:`2(W-8)-2S_R-4`.

5.2 Datapath
------------

The numerator is conj(H) multiplied by one of the eight values 1, 1-j, -j, -1-j, -1, -1+j, j,
1+j (swaps, negations and one add), so the 1/sqrt(2) of odd k moves into the reciprocal. The
denominator :math:`D = |H|^2 2^G + \mathrm{noise\_var}\, 2^N` is exact in DW bits. A
leading-zero count e normalizes it to a 16-bit mantissa m in [2\ :sup:`15`, 2\ :sup:`16`),
with lower bits dropped. The reciprocal is a 64-entry seed r0 = round(2\ :sup:`9` / mu) at
the centre of each interval (mu = m / 2\ :sup:`16`, index = bits 14..9 of m) and one Newton
step

.. math::

   u = \lfloor (2^{26} - m\, r_0) / 2^{12} \rfloor, \qquad r = \lfloor r_0\, u / 2^9 \rfloor \approx 2^{13}/\mu

which is accurate to better than 2\ :sup:`-11.5` (15 bits). The step keeps 13 fraction bits
of r and 14 bits of u. Two more bits of each would about halve the coefficient error given
below, with wider Newton and final products, while the equalizer error of section 7 does not
change at the precision given there. On odd k, r becomes round(r x 2896 / 4096).
The coefficient is the numerator times r, shifted right by (13 + DW - G - F) - e with rounding
(half up) and saturated to 16 bits. The binary points for the allowed widths are listed below.

=== ===== ===== ===== =========== ============ ================= ======================
W   G     N     DW    F           Shift range  Flat-channel bin  Flat-channel C
=== ===== ===== ===== =========== ============ ================= ======================
8   10    0     27    14          0..16        6                 2730
10  6     0     27    16          0..20        24                2730
12  2     0     27    18          0..24        96                2730
=== ===== ===== ===== =========== ============ ================= ======================

F = W - S\ :sub:`R` + 9 puts the coefficient of a flat channel at the nominal chip level of
48 near 2\ :sup:`11`, which leaves a factor of 12 (21.6 dB) for faded bins before saturation.
The largest MMSE coefficient is 1 / (2 sigma), so the headroom covers a fade to a bin SNR of
about 27 dB below nominal. For F > 14 the product is shifted left by F - 14 before the final
shift (2 at W = 10, 4 at W = 12), so that the shift is never negative and the table's ranges
include it. A bin of zero gives a zero coefficient. Against
floating point the coefficients are within 0.71 LSB plus 2\ :sup:`-11` of their value.

5.3 Timing
----------

The lanes are identical. A coefficient is written 19 cycles after its bin reaches
``fde_mmse`` (input register, numerator pick and negation in parallel with squares, power and
denominator, leading zeros, normalization, seed, three cycles for m r0 and u, two for r0 u, the
odd-k scale in two cycles, three cycles for the final product and one each for the shift and
the rounding). The product m r0 is formed as r0 m[15:9] 2\ :sup:`9` from a 128-entry table
plus the two products of m[8:0] with the halves of r0. Bits 11..0 of the sum are added in one
cycle and only their carry and a zero flag are kept, because u = NOT(P\ :sub:`H` - z) modulo
2\ :sup:`14`, with P\ :sub:`H` = bits 25..12 of m r0 and z set when bits 11..0 are zero. This
keeps every carry chain of the step at 14 bits or less. ``coef_busy`` is high from the response frame's first bin to its last write. Window
frames pass through ``fde_mmse`` without effect.

6 Bin multiply
==============

Each window bin Y is multiplied by its coefficient and by the drift ramp.

.. math::

   Z = \mathrm{sat}_{W+2}\left(\left\lfloor (C\,Y + 2^{P-2}) / 2^{P-1} \right\rfloor\right), \quad
   out = \mathrm{rot}\left(Z, -k' \cdot drift\right)

with P = F + S\ :sub:`R` - S\ :sub:`F` - (W - 12 + S\ :sub:`I`) = 21 - S\ :sub:`F` -
S\ :sub:`I` = 11 (S\ :sub:`F` = 6 and S\ :sub:`I` = 4 are the forward window shift and the
inverse shift), so that a unit symbol leaves the inverse transform near 2\ :sup:`W-3`. Z keeps
one fraction bit, and the rotator ``fde_rotator`` (IN_W = W + 2, OUT_W = W, PH_W = 17,
SHIFT = 1) turns it by the phase -k' x drift in units of 2\ :sup:`-17` turn, with k' =
((k + 384) mod 512) - 256 and k the natural bin index. Bin 384 carries zero frequency after
the front end's j\ :sup:`-n` derotation, and k' is the signed frequency in 1/512 cycles per
chip. ``drift`` is in 1/256 chip, and a positive value is a window cut that much late, whose
content therefore leads. The phase -2 pi k' drift / (512 x 256) delays the content back. The
front end reports its residual timing this way, and a model test with a +40 ppm packet
confirms that the ramp lowers the error of window 13 (drift 0.3 chip) by more than half.
The roll-off band, aliased at one sample per chip, is not corrected by the ramp, so the
error still grows with the drift (design plan, section 7.1).

The coefficient word t is read in the cycle after bin pair t arrives, reaches its register
two cycles later, and the bins wait in registers alongside. ``fde_binmul`` drives the SRAM's
single port with the MMSE write whenever ``coef_wr_en`` is high and otherwise with the
window read, and the hold of section 4.2 keeps the two apart.

The complex product uses three real products. With C = p + jq and Y = r + js the products are
k1 = r (p + q), k2 = p (s - r) and k3 = q (r + s), and CY = (k1 - k3) + j (k1 + k2) exactly,
so the result is the same as with four products. The bin sums are formed while the coefficient
is read, and p + q in the cycle after its register. Each product is built from four slices of
the W + 1 bit operand, three unsigned slices of floor((W + 3) / 4) bits and the signed rest
(2, 2, 2 and 3 bits at W = 8, 3, 3, 3 and 2 at W = 10). The slice products are formed in one
cycle, summed in pairs in the next and the pairs summed in the third, so that at W = 8 and 10
each register takes one carry chain after at most one carry-save level. With three slices the products and
their sums missed the period by up to 75 ps, because both ended in long ripple-carry adders.
The ramp phase -k' x drift is formed alongside from three 3-bit slices of the drift, summed
over two cycles, and waits in registers until the rotator takes it one cycle ahead of Z
(``AHEAD`` = 1), which keeps the phase decoding out of the first micro-rotation. The output follows the
input by 20 cycles (``LATENCY`` = 9 + ``fde_pkg::ROT_LATENCY``), as listed below.

======= ==============================================================================
Cycle   Work
======= ==============================================================================
1       input register, coefficient address
2, 3    SRAM read and its register, bin sums s - r and r + s
4       coefficient sum p + q
5       slice products
6       sums of slice pairs
7       products k1, k2, k3
8       real and imaginary sums with the rounding constant
9       shift by P - 1 and saturation to W + 2 bits
10..20  ``fde_rotator`` (drift ramp)
======= ==============================================================================

Response frames produce no output.

7 Equalizer figures
===================

The model chain (estimator, sequencer, bit-true transforms, coefficients, bin multiply,
inverse) on a noise-free three-path channel at the nominal level (6-bit amplitude 12) gives
the errors below for a unit symbol at 2\ :sup:`W-3`.

=== ===================== ===================
W   rms error (linear)    gain
=== ===================== ===================
8   0.198 (-14.1 dB)      0.98
10  0.045 (-27.0 dB)      0.99
12  0.016 (-35.8 dB)      1.00
=== ===================== ===================

At W = 8 the error comes mainly from the response bins, which are about 6 LSB for a flat
channel after the response shift of the forward transform.

8 Verification
==============

``python3 -m pytest model/tests/test_estimator.py`` covers the schedule and the exact delta
(section 3.1), full-scale input (taps within 16 bits), the noise estimate and override, the
tap scaling, the coefficients against floating point for W = 8, 10 and 12 and their zero
case, the gain plan and the order of the guard interval after the inverse transform, the
ramp sign on a window cut 0.3 chip late and on a +40 ppm packet, and that the RTL's transform
shifts, seed table, reciprocal widths and hold agree with the models.

``make -C tests/unit/chanest`` runs the estimator and the sequencer against the models. The
field words come with gaps as at the air rate or back to back, and the cases are an impulse
at the full rate with two windows on time, three paths with noise and a window already
waiting, an aborted and a cleared field, a full-scale field with the noise override, a path
beyond the guard interval (saturated noise), strong noise, and a field aborted 6 cycles after
its last word, while that word is still in the noise pipeline. It checks every response word,
``noise_var``, ``st_noise``, the 3-cycle timing, every transform input point and tag, the
frame lengths and the hold, and that ``resp_ready`` stays low from every abort or clear until
the next field's first word. It prints ``FIGURE window_wait_cycles`` and
``FIGURE window_frame_after_response_cycles``.

``make -C tests/unit/binmul`` runs ``fde_mmse`` and ``fde_binmul`` on bit-true transform
outputs of three packets. The second has a deep fade and no noise, and in the third
``noise_var`` changes right after the first bin of the response frame, whose coefficients must
all follow the first bin's value. In the first and third packets the window frame follows the
response frame by 18 cycles (the least allowed), and the drifts run from -128 to 127. It
checks every coefficient write, its address and ``coef_busy``, that no window read meets a
write, and every output bin and tag. Both benches take ``W=8`` or ``W=12`` to run at another
width.

Each bench fails on a planted fault (``make planted``). The estimator bench fails when
segment 2 is added with the wrong sign and when the delay-line clock gates are held open
(lines that also move on the gaps of the air-rate field), the bin multiply bench when the ramp
index omits the quarter-band offset. With the response-to-window gap one cycle shorter than the hold allows,
the bin multiply bench reports the meeting of a read and a write. The estimator bench also
fails on the ``!kill`` survivor of the sign-off mutant check (``make mutant-kill``) and the
bin multiply bench on the ``frame_noise`` survivor (``make mutant-frame-noise``), as listed in
section 5.1 of the Testbench and test plan.

9 Implementation figures
========================

The cell counts below come from a flat yosys run of each unit alone (``synth -flatten``, flops
mapped without DFFHQx4, ``abc -D 888`` on the RVT SS libraries, SRAMs and clock gates as black
boxes). The first implementation is listed beside the present one, at W = 10 and W = 8.

============== ========= ========= ========= ========= ====== ===============================================
Unit           W = 10    W = 10    W = 8     W = 8     Flops  Main parts
               first     present   first     present
============== ========= ========= ========= ========= ====== ===============================================
fde_chanest    18,981    10,880    18,981    10,880    4,261  lattice delay lines (3,300 flops), noise sum
fde_sequencer  438       438       412       412       102    counters and tap scaling
fde_mmse       16,350    14,276    14,311    12,152    2,145  two lanes, 12 partial products each, shifters
fde_binmul     14,059    14,375    11,972    12,041    2,652  three real products per bin, two rotators
Total          49,828    39,969    45,676    35,485
============== ========= ========= ========= ========= ====== ===============================================

The flop counts are those at W = 10. The counts of ``fde_binmul`` include its two ``fde_rotator``
instances. Before the rotators moved to eleven registers and the products to three cycles,
``fde_binmul`` was 12,122 cells (1,605 flops) at W = 10 and 10,630 at W = 8. The rotators
account for about 960 cells of the growth at W = 8 and the product stages for about 450,
nearly all of it flops. The savings against the first implementation come from the following
changes.

* The estimator's delay lines are clock-gated instead of held by multiplexers, and their odd
  positions hold inverted words (section 3.2). Together these remove about 7,400 cells.
* The estimator's negative lattice weights are folded into the stages' signs, so no stage
  negates its input (section 3.2).
* The bin multiply forms each complex product from three real products instead of four
  (section 6) and carries fewer partial-product bits between its cycles.
* The reciprocal keeps 13 fraction bits instead of 16 (section 5.2), which narrows the Newton
  step and the final products of ``fde_mmse``.
* The coefficient write address is a counter that restarts on the frame's first bin, instead
  of an 18-stage address pipeline.
* The side-band delay chains of ``fde_mmse`` and ``fde_binmul`` (numerator, exponent, ramp phase
  and tag) hold inverted values at odd positions, for the same reason as the delay lines.

Only the reciprocal change alters results. The models follow it, and the other changes leave
every bit as before.

A timing estimate used OpenROAD on each unit alone at W = 10, with global placement, wire
estimates from placement, buffering and sizing with RVT, LVT and SLVT cells, ideal clocks and
a period of 818 ps (888 ps less 3% uncertainty and a 5% derate). The results are listed below.

============== =========== ============ ========================================================
Unit           Worst slack SLVT cells   Worst paths
============== =========== ============ ========================================================
fde_chanest    0 ps        8%           lattice adders, accumulator
fde_mmse       0 ps        11%          reciprocal products, final shift
fde_binmul     0 ps        4%           slice products, pair sums, rotator iterations
============== =========== ============ ========================================================

Before the rotators moved to one micro-rotation per register and the products to three
cycles, ``fde_binmul`` had -118 ps with 34% SLVT cells. Its worst paths were the rotator's
registers of three micro-rotations, then the slice products and their sums (up to -75 ps).
At W = 8 the unit meets the period with 352 SLVT cells of 12,120 (3%). No clock tree, scan
flop or hold figure is included, so these figures are estimates.
