.. =============================================================================
.. acquisition.rst : correlator, detector and vectoring CORDIC
.. =============================================================================

===========
Acquisition
===========

1 Function
==========

``fde_acquisition`` runs on ``adc_clk`` and takes every converter word (four 6-bit I/Q
samples, two chips in each of the two sampling phases). It finds the short training field
(STF), raises ``adc_detect`` while a packet lasts, locates the sign-inverted last sequence
(-Ga128) to the sample, chooses the sampling phase and estimates the carrier offset. The front
end takes its timing, phase and offset from the ``sync_*`` and ``cfo_inc`` outputs.

The unit contains ``u_correlator`` (``fde_correlator``), the 64-chip delay ``corr_dly``
(``fde_ram_32x46``) and ``u_detector`` (``fde_detector``). The correlator gives the Ga128
correlation of all four samples on every clock, together with the 64-chip energy of each
phase. The detector picks one candidate sample per word, thresholds its correlation against
that energy, follows peaks 128 chips apart, declares the packet after the programmed number of
repetitions and then waits for the peak whose sign is inverted. Its carrier offset is the
angle of the summed conjugate products of successive peaks, taken by a vectoring CORDIC that
runs one iteration at a time (section 5.3) with the arithmetic of ``fde_cordic_vector``
(section 8).

The bit-true model is ``model/fde_model/acquisition.py`` (``acquire``). It takes the adc words
and valid flags from the first word after reset and returns the word indices of the decisions,
from which the output clocks follow by the fixed latencies of section 7.

2 Ports
=======

The ports of ``fde_acquisition`` are listed below. Every output is a register output.

======================== ===== ===== ==========================================================
Port                     Dir   Bits  Description
======================== ===== ===== ==========================================================
``clk``                  in    1     ``adc_clk``
``rst_n``                in    1     synchronized reset, active low, used synchronously
``scan_en``              in    1     not used (no clock gate in this unit)
``in_valid``             in    1     ``adc_valid``
``in_data``              in    48    ``adc_data``, sample k in bits 12k+11:12k, I above Q
``cfg_det_threshold``    in    16    detection threshold (section 6)
``cfg_det_repeat``       in    16    peaks needed for a detection (section 6)
``cfg_end_threshold``    in    16    end-of-packet energy threshold (section 6)
``cfg_end_hold``         in    16    words below the end threshold that end a packet
``detect``               out   1     ``adc_detect``, high from detection to end of packet
``sync_valid``           out   1     one-clock pulse, -Ga128 found
``sync_phase``           out   1     sampling phase (0: samples 0 and 2, 1: samples 1 and 3)
``sync_slot``            out   1     chip of the word holding the last chip of -Ga128
``cfo_inc``              out   16    carrier phase per chip, signed, 2^-16 turn
``pkt_end``              out   1     one-clock pulse at the end of a packet
``st_cfo``               out   16    last ``cfo_inc``
``st_packets``           out   16    detections since reset, wrapping
======================== ===== ===== ==========================================================

``sync_phase``, ``sync_slot`` and ``cfo_inc`` change only in the clock where ``sync_valid`` is
high and hold until the next one. All registers reset to zero.

3 Input conditioning
====================

Each 6-bit sample x is rounded to 5 bits as min(max((x + 1) >> 1, -15), 15). The symmetric
limit lets the later negations stay within five bits. The standard rotates every chip by j^n,
so each rounded sample is multiplied by (-j)^n, where n = 2w + s counts chips from the first
word after reset (w is the word index, s = 0 for samples 0 and 1, s = 1 for samples 2 and 3).
The multiplication is a swap and negation of I and Q. The packet's own chip count differs from
n by a constant, which leaves a fixed multiple of 90 degrees in the channel phase.

The conditioned word (four samples of 5-bit I and Q, 40 bits) is written into ``corr_dly`` on
every clock and into the 40-bit register ``chips_q``, which feeds the lattice. Bits 45:40 of
``corr_dly`` are written as zero. ``corr_dly`` is not cleared by reset (section 4.3).

4 Correlator
============

4.1 Lattice
-----------

Ga128 follows the standard's recursion with the delays D = (1, 8, 2, 4, 16, 32, 64) chips and
the weights W = (-1, -1, -1, -1, +1, -1, -1) (IEEE 802.11ad, Golay sequences). The standard
lists each sequence as the recursion read backwards, so the recursion itself, applied to the
received chips, is the matched filter. With A6 and B6 the sequences after six stages,

.. math::

   G_a(n) = -(A_6 * x)(n) + (B_6 * x)(n - 64)

where G(n) is the correlation of the 128 chips that end with chip n.

``u_lattice`` (``fde_golay_lattice``) computes it as the seven-stage lattice in transposed
form. The stages run in the reverse order of the recursion (64, 32, 16, 4, 2, 8, 1 chips), and
each stage computes p' = W (p + q) and q' = delay(p - q). The output is p + q after the last
stage. The first stage is taken by ``corr_dly``, so the six stages in flops start from
(p, q) = (-x, x64), with x64 the samples read back from ``corr_dly``, 64 chips (32 words) old.
The transposed form puts the longest delays on the narrowest values. Because the lattice is
linear, the same stages started from (-x, -x64) would give Gb128, which the unit does not
need. Each chip delay of D is 2D samples, so D = 1 pairs samples 2 and 3 with samples 0 and 1
of the same word and samples 0 and 1 with samples 2 and 3 of the previous word. Every other
delay is D/2 whole words, and the two sampling phases never mix.

The widths are listed below. Every value is two's complement, per I and Q and per sample.

====================== ========= =========== ==================================================
Stage (delay, weight)  Input     Output      Delay storage
====================== ========= =========== ==================================================
64 chips, -1           5 bits    5 bits      ``corr_dly``
32 chips, -1           5 and 5   6           16 words x 48 bits
16 chips, +1           6         7           8 words x 56 bits
4 chips, -1            7         8           2 words x 64 bits
2 chips, -1            8         9           1 word x 72 bits
8 chips, -1            9         10          4 words x 80 bits
1 chip, -1             10        11          2 samples x 22 bits
output p + q           11        12          Ga128, peak 128 x 15 = 1,920 at full scale
====================== ========= =========== ==================================================

The pipeline registers sit where the data are narrow: ``chips_q`` before the lattice (40 bits),
p and q after the 4-chip stage (128 bits) and after the 8-chip stage (160 bits), and the
output register (96 bits).

4.2 corr_dly
------------

The write pointer counts every clock from zero at reset. The read address is the write
pointer plus one, so the registered read data holds word w - 32 in the clock where ``chips_q``
holds word w. A word is read 31 clocks after it is written and is overwritten one clock after
its read. Both ports run on every clock.

4.3 Energy and window validity
------------------------------

The 64-chip energy of phase p is E64 = sum of I^2 + Q^2 over the 64 conditioned chips of that
phase that end with the current word (32 words). It is kept as a running sum: the live word's
energy is added and the energy of the word read from ``corr_dly`` is subtracted. Words before
reset count as zero, so the subtraction starts 32 words after the release. E64 is 15 bits
(at most 28,800). At the nominal level (6-bit amplitude 12) it is about 2,300 in the STF, and
the noise of the bench stimulus alone gives about 15.

The correlation of a word is valid when the word and the 64 words before it were presented
with ``in_valid`` high since reset (65 words, because the window of a slot-0 chip reaches slot 1
of the word 64 words back). The detector ignores invalid correlations. After a reset the
output is therefore held invalid for 65 words, longer than the 32 words that ``corr_dly`` needs
to be rewritten.

5 Detector
==========

5.1 Candidate and threshold
---------------------------

The detector drops two bits of every Ga128 correlation (floor), giving 10-bit values g, and
inverts negative values without the carry (m = g for g >= 0, m = -g - 1 otherwise). Each word
has one candidate. While the detector tracks (section 5.2) the candidate is the locked sample.
Otherwise it is the sample with the largest approximate magnitude

.. math::

   A = \max(m_I, m_Q) + \lfloor \min(m_I, m_Q) / 2 \rfloor

the first of equals in the order phase 0 slot 0, phase 0 slot 1, phase 1 slot 0, phase 1 slot 1.
For magnitudes of 32 and more, A lies between 0.97 and 1.12 times the magnitude of m. It only
chooses the sample. The candidate
is a hit when its power P = m_I^2 + m_Q^2 passes

.. math::

   P > T \cdot \lfloor E_{64} / 16 \rfloor \quad \text{and} \quad \lfloor E_{64} / 16 \rfloor > 0

with T = ``cfg_det_threshold[15:8]`` and E64 of the candidate's phase and word. P is about a
sixteenth of the squared magnitude S of the Ga128 correlation, so a hit means S > T E64, or
rho > T / 256 with the normalized metric rho = S / (256 E64). A clean STF gives rho = 1, and
noise alone gives a mean of 1/128. Both chips of a word use the E64 that ends with slot 1.

Only one power and one threshold level are formed per word. A sample stronger than the
candidate can be passed over only when its magnitude lies within 12 % of the candidate's,
which at a peak means the other sampling phase close to the middle between two samples, where
either phase serves.

The candidate is chosen in step 2 of the pipeline (section 7) from the mode of four words
earlier. The only effect is that the three words after the detector leaves TRACK are tested
at the locked sample rather than at the strongest. The model follows the same rule.

5.2 Peak tracking
-----------------

The detector handles one word per clock and has four modes.

====== ============================================================================================
Mode   Action per word
====== ============================================================================================
SEARCH A hit makes the candidate the locked sample and starts REFINE.
REFINE For 63 more words (15 before release 1.3), a hit with a larger P than the locked sample
       replaces it. The locked sample fixes the sampling phase and the chip slot, and the next
       peak is expected 64 words after it. Then TRACK starts with a count of one.
TRACK  Only the expected word is examined, for a hit at the locked phase and slot. A miss
       returns to SEARCH (or to WAIT during a packet). A hit whose product with the previous peak
       has a negative real part is the inverted sequence. Any other hit counts one repetition,
       adds its product to the offset sum and becomes the previous peak.
WAIT   Nothing until the end of the packet.
====== ============================================================================================

The first peak of TRACK has no previous peak, so its product and its sign test are skipped.

REFINE spans a whole repetition, so the largest peak of a repetition is locked even when a
search starts between it and a weaker one (a later path, a neighbouring sample or the other
phase), as after a pause of ``in_valid`` or an adc reset that hides the strongest peak. With
the 15 words of releases 1.0 to 1.2 the weaker peak was locked and TRACK never examined the
stronger one again. The first examined word of TRACK can follow REFINE's last word directly,
while the candidate selection, four words behind, still takes the largest sample of that word.

A packet is declared (``detect`` rises) when the count reaches the repetition limit.
``st_packets`` counts it one clock later. An inverted peak before that returns to SEARCH.
During the packet, the inverted peak gives ``sync_valid`` with the locked phase and slot, and
with ``cfo_inc`` from the products summed so far. The search is suspended until the packet
ends.

5.3 Carrier offset
------------------

The product of a peak c with the previous peak d is c conj(d), exact on the 10-bit values. It
is needed for the expected word only, so two 10 x 6 multipliers form it over four clocks while
that word passes steps 1 to 4. They take d in two digits (bits 4:0 unsigned, bits 9:5 signed).
The real part (c_I d_I + c_Q d_Q) comes from the first two clocks, in time for the sign test,
and the imaginary part (c_Q d_I - c_I d_Q) from the next two. The operand register takes the
locked sample one clock before the first turn.

Up to 16 products are summed in 24-bit I and Q. After each product, the sum is shifted up one
bit per clock for as long as both parts keep a redundant sign bit, at most 14 bits, and its
upper 10 bits enter a vectoring CORDIC with the arithmetic of ``fde_cordic_vector`` (``IN_W``
= 10, ``ANG_W`` = 10). It runs on one stage, one iteration per two clocks (shift, then add),
and returns the phase advance over 128 chips in 2^-10 turn. Then

.. math::

   cfo\_inc = \lfloor (angle + 1) / 2 \rfloor

in 2^-16 turn per chip, between -256 and 256. The new value is ready at most 40 clocks after
the sign test of the product, well before the next peak 64 words later.

The inverted sequence is recognized by the sign of the real part, whose margin falls to zero
at a quarter turn per 128 chips (3.4 MHz, or 57 ppm of 60.48 GHz). The bit-true model
(``model/cfo_reach.py``, 40 packets per point on a flat channel at the nominal level, the chip
timing drifting with the carrier) finds it in every packet up to 0.23 turn per 128 chips
(52 ppm) at an SNR of 10 dB or more (noise of 2.7 per I and Q). At 0.24 turn, 16 of 40
packets at 10 dB are synchronized on a wrong peak, and at 0.245 turn 1 of 40 at 21 dB. The
standard's worst case of 40 ppm in all turns 0.18 turn per 128 chips.

5.4 End of packet
-----------------

During a packet, each word is checked before the tracking step. The packet ends when the word
was presented with ``in_valid`` low, or when E64 of the locked phase has been below
``cfg_end_threshold`` for ``cfg_end_hold`` consecutive words including this one. Then
``detect`` falls, ``pkt_end`` pulses and the search restarts with the next word.

6 Registers
===========

The unit reads four registers of the ring node, in the adc domain, and drives two status
registers. Their formats and the reset values that the unit relies on are listed below.

===================== ========= ==================================================================
Register              Reset     Format and use
===================== ========= ==================================================================
cfg_det_threshold     0x2000    bits 15:8: T, a candidate hits when rho > T/256 (0x20: rho >
                                0.125). Bits 7:0 are ignored.
cfg_det_repeat        0x0004    peaks 128 chips apart that declare a packet, 3 to 15. Smaller
                                values act as 3, larger as 15.
cfg_end_threshold     0x0100    E64 below which a word counts towards the end, unsigned
                                (about 1/9 of the nominal STF energy). It must lie above the
                                E64 of the noise that follows a packet (about ``st_noise`` /
                                16), so the reset value serves packets of about 10 dB SNR or
                                more at the nominal level.
cfg_end_hold          0x0020    consecutive words below the end threshold that end a packet,
                                unsigned, 0 acts as 1
st_cfo                0x0000    last ``cfo_inc``, signed, 2^-16 turn per chip
st_packets            0x0000    detections since the adc reset, wrapping
===================== ========= ==================================================================

A repetition limit of at least 3 makes sure that one product has been summed before an
inverted peak can be accepted.

7 Latency
=========

A word is presented in clock 0, the clock where ``in_valid`` and ``in_data`` are sampled. The
steps of the detection path are listed below, each ending in a register.

===== ==================================================================
Clock Step
===== ==================================================================
0     input register
1     rounding, j^-n (``chips_q``)
2     lattice stages 32, 16 and 4 chips
3     lattice stages 2 and 8 chips
4     lattice stage 1 chip, output sum, Ga128
5     detector step 1: approximate magnitudes, end-of-packet energy flag
6     step 2: candidate of the word
7     step 3: squares of the candidate, threshold level in two halves
8     step 4: power P and threshold level
9     step 5: threshold compare, mode, count and packet state
10    output register
===== ==================================================================

The output latencies follow from it and are given below, in clocks after the presenting clock
of the word that decides the output.

================ ======= ==============================================================
Output           Clocks  Deciding word
================ ======= ==============================================================
``detect`` rises 11      word holding the peak of the repetition that completes detection
``sync_valid``   12      word holding the last chip of -Ga128 (one register more)
``pkt_end``      11      word that ends the packet, ``detect`` falls in the same clock
================ ======= ==============================================================

The detect latency is 11 clocks against the limit of 14. A reset makes every output low by the
first clock edge after ``rst_n`` falls.

The correlator's input register and write pointer, its output flags and the detector's output
registers use ``rst_n`` directly, so a word in the first clock after a release is taken. The
registers between them reset from each unit's own registered copy (``unit_rst_n``), one clock
later. They start from zero and see only zero inputs in that clock, so the outputs are the same
as with the shared reset, and the shared reset net stays short.

8 Vectoring CORDIC
==================

``fde_cordic_vector`` returns the angle of a vector as a signed fraction of a turn. The phase
tracker instantiates it, and the detector runs the same arithmetic one iteration at a time
(section 5.3). Its parameters and ports are listed below.

================= ===== =========== ==============================================================
Name              Dir   Width       Description
================= ===== =========== ==============================================================
``IN_W``          param             input I and Q width, 2 or more
``ANG_W``         param             angle width, 2 to 27
``STAGE_ITERS``   param             iterations per pipeline stage, 1 or 2 (default 2)
``clk``           in    1
``rst_n``         in    1           resets the valid pipeline only
``in_valid``      in    1
``in_i``          in    IN_W        I, two's complement
``in_q``          in    IN_W        Q, two's complement
``out_valid``     out   1           ``in_valid`` delayed by the latency
``out_angle``     out   ANG_W       atan2(Q, I) in 2^-ANG_W turn, two's complement
================= ===== =========== ==============================================================

The latency is 1 + ceil(ANG_W / STAGE_ITERS) clocks: 6 for ``ANG_W`` = 10 with two iterations
per stage, 11 with one. The pipeline takes a new vector on every clock and has no stall. Two
iterations chain two adders of IN_W + 6 bits through the sign of the first, about 1.2 ns of
logic at the SS corner before placement, so one iteration per stage is needed at 880 MHz and
above. The result does not depend on ``STAGE_ITERS``. The arithmetic, exact to the bit against
``model/fde_model/cordic.py`` (``cordic_vector(i, q, in_w, ang_w)``, ``latency(ang_w,
stage_iters)``), is the following.

* A vector with I < 0 is negated and its angle starts at half a turn, otherwise at zero.
* I and Q are scaled by 2^4 into IN_W + 6 bits. The angle is kept in ANG_W + 4 bits.
* ANG_W iterations follow. Iteration i rotates towards the positive I axis: if Q >= 0,
  I += Q >> i, Q -= I >> i and the angle grows by a_i, otherwise the opposite. The shifts are
  arithmetic and both updates use the old I and Q.
* a_i is atan(2^-i) / 2 pi in units of 2^-32 turn, rounded (the table in the RTL), then rounded
  half up to ANG_W + 4 bits.
* The output adds 2^3 and drops four bits, wrapping to ANG_W bits.

The RTL keeps Q after iteration n in IN_W + 7 - n bits (IN_W + 4 for n up to 3, and never
fewer than 8), which shortens the Q add of the later stages. Running 27 iterations on every
input pair for IN_W of 2 to 12 shows that Q always fits, so the result is unchanged. The I
add takes the shifted Q as its magnitude less one plus a carry-in, which fits in that width
less the shift, so the upper part of the I add is an increment. A second copy of the sign of
Q, registered inverted, steers the I and angle adds and halves the load on the sign.

For vectors of magnitude at least 2^(IN_W-2) and ANG_W not above IN_W, the error is below one
unit of the last place. Small vectors lose accuracy, and (0, 0) gives a fixed angle.

9 Verification
==============

The model tests are ``model/tests/test_acquisition.py``. They check the Golay sequences
against the standard's listing, the rounding, the rotated correlation peak (128 times the
amplitude only with j^-n removed), the lattice against direct correlation of Ga128 (and of
Gb128 from the pair (-x, -x64)) over random input, the energy window and the window validity,
detection of a clean STF at carrier offsets of -40 to +40 ppm, at several sampling phases and
both slot parities, detection at 3 dB signal-to-noise ratio, a multipath channel, repetition
limits of 3, 6 and 12, no detection on noise alone at three levels, the end of packet by
energy, by ``adc_valid`` low and for a packet cut before -Ga128, the bounds of the approximate
magnitude, the CORDIC's accuracy and table, and the detector's angle table against the RTL.
The carrier offset estimate must lie within 2 units of ``cfo_inc`` of the true offset.

The detection figures of the candidate rule were compared with those of the earlier rule,
which tested all four samples of every word, on the same stimulus. The table below gives
them for 40 packets per noise level at random offsets within +/-40 ppm and random sampling
phases (chip level 12, noise given per I and Q in 6-bit units), and for 20,000 words of noise
alone at 0.45, 4, 10, 16 and 25.

====== ================================= =========================== ===========================
Noise  Synchronized at the right sample  Largest ``cfo_inc`` error   Mean ``cfo_inc`` error
       (earlier, now)                    (earlier, now)              (earlier, now)
====== ================================= =========================== ===========================
3      40, 40                            1.06, 1.06                  0.38, 0.38
6      40, 40                            1.32, 1.32                  0.50, 0.50
8.5    40, 40                            1.45, 1.45                  0.51, 0.51
10     40, 40                            1.33, 1.33                  0.63, 0.66
14     40, 40                            2.11, 2.11                  0.82, 0.82
18     6, 6                              9.47, 9.47                  3.94, 3.94
22     1, 1                              5.21, 5.21                  5.21, 5.21
====== ================================= =========================== ===========================

Noise alone gave no detection and no hit under either rule.

The unit bench ``tests/unit/acq`` (``make unit-acq``) replays one stream through the RTL and
compares, clock by clock, every valid correlator output (Ga128 and both energies) and every
``detect`` edge, ``sync_valid`` (with phase, slot and ``cfo_inc``) and ``pkt_end`` with the
model, and the status values at the end. The stream holds five packets at -40 to +33 ppm and
different sampling phases, a multipath packet cut by ``adc_valid`` low, ``adc_valid`` low
outside a packet, a reset during a packet's data and a reset during another packet's STF
(that packet is detected before the reset and again after it). The same bench runs
``fde_cordic_vector`` at four sizes against the model, latency included, and drives 600 forced
product sums through the detector's angle unit (``make angle``, Icarus). The results are given
below.

=================================================== ============================================
Check                                               Result
=================================================== ============================================
expected lines compared (Verilator)                 11,403, no mismatch
correlator outputs among them                       11,381
detections, syncs, packet ends                      6, 5, 4
detect latency (``FIGURE detect_latency_cycles``)   11 clocks, limit 14
same replay in Icarus (``make icarus``)             no mismatch, no unknown value logged
CORDIC (IN_W, ANG_W, STAGE_ITERS) = (10, 10, 1),    every angle and its clock exact
(12, 10, 2), (12, 12, 2), (16, 14, 1)
detector angle unit, 600 sums from 0 to 2^23        every ``cfo_next`` exact, 37 clocks after
                                                    ``acc_new`` at most
``make planted`` (read address one word late, one   both benches fail, as required
angle constant one unit high)
=================================================== ============================================

The latency is measured from the word that holds the last chip of the completing repetition in
the stimulus, not from the model's decision.

10 Synthesis and timing
=======================

``fde_acquisition`` and its two parts were synthesized alone with yosys (``read_slang``,
``synth -flatten``, ``dfflibmap`` and ``abc -D 1136`` on the ASAP7 RVT SS libraries, the flow's
list of barred cells, ``corr_dly`` as a black box, no scan insertion). The counts are listed
below, for the present RTL and for the earlier one (four powers per word, two lattices and a
pipelined CORDIC) under the same script. They are estimates before placement. The earlier
correlator gave between 13,232 and 15,170 cells in different runs of the same script, because
abc follows the order of the netlist's names. Every other figure repeated exactly.

============================ ========== ========== ============== ========== ==========
Part                         Cells      Flops      Area (um^2)    Earlier    Plan
                                                                  cells      estimate
============================ ========== ========== ============== ========== ==========
``fde_correlator`` alone     9,086      2,452      1,353          15,170     11,500
``fde_detector`` alone       5,123      694        685            9,758      4,500
``fde_acquisition``, flat    14,075     3,130      2,024          24,020     16,000
============================ ========== ========== ============== ========== ==========

The correlator needs 1,644 fewer flops with one seven-stage lattice in place of two six-stage
ones, and 116 fewer again with its pipeline registers where the data are narrow.
The detector saves three of four powers and one of two threshold products through the
candidate rule, two of four multipliers and the serial imaginary part because both parts of
the product take turns on the same two multipliers, and about 1,300 cells by running the
CORDIC on one stage.

The netlist was then timed with OpenROAD (``repair_design`` and ``repair_timing`` without
placement, the kit's wire RC per unit length, ideal clock, non-scan flops). The results are
given below.

======================== ================== ================== ==================================
Clock period             Worst slack        Total negative     Slowest endpoints
                         (earlier RTL)      slack (earlier)
======================== ================== ================== ==================================
1,136 ps (``adc_clk``)   +11 ps (-2 ps)     0 ps (-10 ps)      product multipliers, CORDIC x
936 ps                   -113 ps (-191 ps)  -958 ps (-6,852)   product multipliers, CORDIC y
======================== ================== ================== ==================================

Each stage therefore fits the ``adc_clk`` period before placement, as the earlier RTL did, but
without the margin of about 200 ps that scan flops, wires, skew and OCV will take. The
slowest stage is a 10 x 6 product from registers to registers, which the flow's timing repair
after placement has to size. The threshold level is split over two clocks for the same reason.

11 Limits
=========

* The carrier offset must stay within 52 ppm (0.23 turn per 128 chips) at an SNR of 10 dB or
  more. The standard's 40 ppm turns 0.18 turn (section 5.3).
* A packet whose STF is mostly lost to the gain loop is detected only if the repetition limit
  is reached before -Ga128. Otherwise the search restarts at -Ga128.
* A hit missed at the expected word during a packet stops the tracking, and no ``sync_valid``
  follows for that packet. The packet still ends normally.
* Only the candidate of a word is tested (section 5.1).
* The configuration registers are taken as static while a packet is received.
