.. =============================================================================
.. testplan.rst : top-level testbench and test plan
.. =============================================================================

Testbench and test plan
=======================

The top-level testbench (``tb/fde_tb.sv``, module ``fde_tb``) drives the ``fde`` top
with converter words and ring bytes written by the model, and checks every output
against the specification and against the bit-true chain model. It is written from
the specification and the unit models, not from the RTL. One run is selected with
``+test=NAME``, and each run reads its stimulus and expected outputs from
``tests/cases/NAME/``. The last line of a run is ``BENCH PASS`` or ``BENCH FAIL``.

1. Testbench
------------

1.1 Clocks and resets
~~~~~~~~~~~~~~~~~~~~~

The clocks are driven at the periods below. ``+period_ns`` sets the ``core_clk``
period. In the ``fullrate`` run ``adc_clk`` takes the ``core_clk`` period, so that
windows arrive every 256 ``core_clk`` cycles.

============= ============ ==================================================
Clock         Period (ns)  Use
============= ============ ==================================================
core_clk      0.8889       every run
adc_clk       1.1364       every run except ``fullrate``
ring_clk      4.0          every run
scan_clk      10.0         during the first reset, and throughout ``ring``
============= ============ ==================================================

``test_mode``, ``scan_en`` and both capture enables are held low. Every run starts
with all three resets low for eight ``ring_clk`` periods with every clock running,
and no output is judged before the resets have been released. A stopped clock
finishes its high phase and rests low. Some runs stop ``adc_clk`` or ``core_clk``
for a few cycles to set the fill of the crossing FIFO: ``adc_clk`` is held while
``core_clk`` runs 24 cycles, which empties the FIFO, and then ``core_clk`` is held
while ``adc_clk`` runs exactly N cycles inside a packet's data, which writes N
entries. In the reset runs the reset pin then falls with both clocks stopped. In the
``drift`` run both clocks simply go on, and the FIFO must absorb the hold. Reset pins
fall and rise a quarter period after a falling edge of their clock.

1.2 Stimulus and sampling
~~~~~~~~~~~~~~~~~~~~~~~~~

One converter word is driven on every falling edge of ``adc_clk``, with ``adc_valid``
from the case file, so each word is presented at the next rising edge. The words go
on while ``adc_rst_n`` is low. Ring bytes and the ``ring_rst_n`` level are played the
same way, one entry per ``ring_clk`` edge. Outputs are sampled on falling edges, so
that each sample shows the result of the rising edge just before it.

1.3 Checks
~~~~~~~~~~

Every run applies the checks below. A run fails if any of them does not hold, and it
prints at most 20 error lines.

====================== ===============================================================
Check                  Rule
====================== ===============================================================
case data              ``info.hex`` carries the layout's magic word, and the expected
                       outputs exist. A case written without the chain model fails.
block framing          ``eq_block_start`` only with ``eq_valid``, then exactly 224
                       consecutive valid pairs, and no valid pair outside a block,
                       unless ``core_rst_n`` falls during the block
block contents         every whole block equals an expected block bit for bit, in
                       order. A missing block fails through the next two checks.
dropped packet         no block of a packet whose estimation field began before a core
                       reset appears after that reset
complete output        every expected block of a packet marked exact appears
detection              ``adc_detect`` rises once for each packet marked for detection,
                       at most 14 words after the word at which the chain model
                       completes detection and not before it, and never outside a
                       packet
detection latency      at most 14 ``adc_clk`` cycles (section 1.4)
end of packet          ``adc_detect`` falls after every packet, at most 64 words after
                       the word at which the chain model ends it and not before it
                       (unless an adc reset came first), and before the next packet
                       ends its training field
reset fall             ``adc_detect``, ``eq_valid`` and ``ring_out_valid`` are low from
                       the second rising edge of their clock after their reset pin
                       falls, for as long as the pin is low
ring replies           ``ring_out_valid`` on every ``ring_clk`` edge equals the ring node
                       model's, and so does every byte of every checked frame, compared
                       at the edge where it leaves (two edges after it came in)
status registers       ``st_cfo``, ``st_packets``, ``st_blocks`` and ``st_noise`` read
                       zero before the first packet, and the chain model's values once a
                       packet is out and before the next is detected
transfer flags         ``XFER`` reads 0x0002 in the frame directly after a ``cfg_noise``
                       write, 0x0001 directly after an adc register write, and zero once
                       both have settled
throughput             ``fullrate``: at most 256 cycles between consecutive blocks
decisions              ``multipath``: no chip outside a square around its sent symbol
                       (x 128), and EVM below a limit, both set by the transform
                       width (section 3)
watchdog               the run ends within four times its planned duration
====================== ===============================================================

1.4 Figures
~~~~~~~~~~~

The figures printed by the runs are listed below.

=============================== ============= =============================================
Figure                          Runs          Meaning
=============================== ============= =============================================
``detect_latency_cycles``       every run     worst over the run, in ``adc_clk`` cycles,
                                with a        from the rising edge that presents the word
                                detection     holding the last sample of the completing
                                              repetition to the edge that raises
                                              ``adc_detect``
``block_interval_cycles``       fullrate      largest spacing of consecutive
                                              ``eq_block_start`` pulses after the first,
                                              in ``core_clk`` cycles (one packet)
``air_block_interval_cycles``   workload      largest spacing of consecutive blocks of
                                              one packet at the real clock rates
=============================== ============= =============================================

The completing repetition is taken as the last one whose final word was presented
at or before the rising ``adc_detect`` edge. The word holding the last sample of a
repetition is the word of the sample nearest the centre of that repetition's last
chip on the strongest path, and the generator writes it for every repetition.

2. Stimulus and expected outputs
--------------------------------

2.1 Packet generator
~~~~~~~~~~~~~~~~~~~~

``model/fde_model/tx.py`` builds IEEE 802.11ad single-carrier packets. Ga128, Gb128
and Ga64 follow the standard's clause 21, "Golay sequences", and are built by its
delay and weight recursion, reversed into time order. The short training field is
16 repetitions of Ga128 and one of -Ga128, the channel estimation field is Gu512,
Gv512 and Gv128, and each block is a Ga64 guard interval and 448 data symbols, with
a final guard interval after the last block. Data are pi/2-BPSK, pi/2-QPSK or pi/2
16-QAM. Every chip is rotated by j^n, with n counted from the first preamble chip over
the preamble and restarted at every guard interval and at the final guard interval
(clause 21, common preamble and SC block transmission). All field lengths are
multiples of four, so a count over the whole packet gives the same rotation.

The channel applies, in this order, paths with integer or fractional delays and
complex gains (normalized to unit power), a raised-cosine pulse with 0.25 roll-off at
two samples per chip, a common reference offset in ppm that sets both the carrier
offset (of 60.48 GHz) and the sampling offset (applied by evaluating the pulse at the
offset sample times), an optional separate carrier offset, and Gaussian noise. The
samples are scaled so that a unit chip has the set level (12 by default), rounded and
saturated to 6 bits, and packed four to a word as the interface section specifies.
Every run has a fixed seed.

2.2 Models
~~~~~~~~~~

``model/fde_model/chain.py`` composes the unit models: acquisition, front end,
channel estimator, sequencer, forward transform, MMSE coefficients, bin multiply,
inverse transform and phase tracker. It turns the converter words of a whole run into
the detected packets and the equalized chips of each of their windows. The FIFO
entries pass through the regroup model, whose words are gathered into each packet's
estimation field and its complete windows. Register values are given per run, or per
packet where the ``ring`` run changes them.

``model/fde_model/reference.py`` is a floating-point receiver with ideal timing. It
interpolates the 6-bit samples at the true chip times, removes the true carrier
offset and the rotation, estimates 128 taps from the estimation field by the
complementary correlations, and equalizes each window with an MMSE filter that uses
the true noise power. ``model/evm.py`` prints the EVM of the reference, of the core
on ideal chips, and of the whole chain, against the sent symbols and against the
reference, for W = 8, 10 and 12.

The EVM of four-block QPSK packets at level 12 with no offset is given below in dB.
The flat channel has one path, the multipath channel the five paths of the
``multipath`` run's first packet. The SNR is that of the noise added before the
converter. The 6-bit converter alone limits the reference to about -26 dB.

========== ===== === ========= ============= ==========
Channel    SNR   W   Reference Chain vs sent Chain vs
                                             reference
========== ===== === ========= ============= ==========
flat       25 dB 8   -23.4     -15.0         -15.4
flat       25 dB 10  -23.4     -21.1         -25.1
flat       25 dB 12  -23.4     -23.1         -36.0
flat       35 dB 8   -25.9     -15.5         -15.9
flat       35 dB 10  -25.9     -24.0         -27.6
flat       35 dB 12  -25.9     -25.3         -36.6
multipath  25 dB 8   -20.8     -10.7         -11.0
multipath  25 dB 10  -20.8     -18.8         -23.1
multipath  25 dB 12  -20.8     -20.6         -33.4
multipath  35 dB 8   -24.7     -10.9         -11.0
multipath  35 dB 10  -24.7     -21.2         -23.6
multipath  35 dB 12  -24.7     -24.1         -33.1
========== ===== === ========= ============= ==========

At W = 10 the chain loses about 2 dB against the reference at 25 dB SNR. At W = 8,
the width in ``rtl/fde_pkg.sv``, it loses about 8 dB on the flat channel and 10 dB
on the multipath channel, where 16-QAM is no longer decided reliably. A residual
timing drift also costs EVM that the bin multiply's ramp cannot recover, because the
window holds one sample per chip and the band edges above half the chip rate alias.
At 40 ppm and W = 10 the EVM falls from -22 dB in the first window to -16 dB in the
eighth (0.18 chip of drift). The loss grows with the residual drift, which reaches
half a chip next to every slip.

2.3 Case files
~~~~~~~~~~~~~~

``make cases`` runs ``model/gen_cases.py``, which writes the files below for every
run. The transform width is read from ``rtl/fde_pkg.sv`` (``--width`` overrides it),
so the expected outputs always follow the RTL's W. The files are read with
``$readmemh`` and start with a comment line naming their generator.

=================== ====================================================================
File                Contents
=================== ====================================================================
``adc.hex``         one word per ``adc_clk`` edge, {adc_valid, adc_data}
``info.hex``        run layout: counts, run flags, per packet its first and last word,
                    the last word of each training repetition, its expected blocks
                    and flags, and the reset events
``eq.hex``          expected ``eq_data``, 224 words per block, blocks in output order
``symbols.hex``     sent symbols x 128 in the same layout (``multipath`` only)
``ring.hex``        ``ring`` and ``cut``: {pin, valid, byte} per ``ring_clk`` edge
``ring_out.hex``    ``ring`` and ``cut``: {checked, valid, byte} expected per edge
=================== ====================================================================

Words that the design cannot see while its converter side is in reset, up to three
words after the pin rises, are given to the chain model as invalid words.

3. Runs
-------

The runs are listed below. Every run checks block framing and contents, detection and
its latency, and the end of each packet. All twelve take about 3 s of simulation
together in Verilator on the RTL, and the bench check takes about 30 s with its build.

============== ==================================================== ======================================
Run            Stimulus                                             Also checks
============== ==================================================== ======================================
workload       three packets of four blocks (QPSK, 16-QAM, BPSK),   activity for power;
               two-path channels, -12 to +20 ppm, real rates        ``air_block_interval_cycles``
fullrate       one packet of eight QPSK blocks, ``adc_clk`` at the  ``block_interval_cycles`` at most 256
               ``core_clk`` period
detect         five one-block packets: +40, -40 and -25 ppm, a      detection for every sampling phase and
               carrier offset without timing drift, all four        chip-pair parity, a second packet at
               sampling phase and chip-pair parity combinations,    another level
               last packet at half level after a 160-word gap
drift          two 27-block packets at +40 and -40 ppm, with        window slips both ways, drift ramp;
               ``core_clk`` held five times while the FIFO takes    the FIFO absorbs a hold that takes it
               9 to 12 entries                                      to 15 entries without losing one
fullscale      level 31 BPSK, level 40 16-QAM (saturating), and     estimator headroom, saturation in the
               level 31 constant data, which drives a forward       forward transform
               transform bin to its limit
adc_reset      four packets; adc reset with the FIFO holding one    packet start in the first cycle after
               entry, then 15 entries, then empty with              release; complete windows still
               ``adc_detect`` high and held while the rest of the   output; samples in reset ignored;
               packet arrives                                       ``adc_detect`` fall
core_reset     four packets; core reset with the FIFO holding one   entries arriving in the first cycle
               entry, then 15, during output after 100 pairs, and   after release; rest of the packet
               empty in a training field                            dropped; ``eq_valid`` fall
ring           three packets. Before the first, writes of the       replies per edge; every register reads
               detection repeat (20, clamped to 15), threshold,     its reset value after a ring reset,
               end hold and noise override, read-back, pass-        the second packet is detected and
               through frames, cut frames, writes to read-only      equalized with the reset values, a
               addresses, ``XFER`` after writes. A ring reset       write after the reset still reaches
               alone inside the first packet's data, frames on      its domain; status after each packet
               each side of both releases. After it, only the
               threshold is written; before the third packet,
               repeat, end hold and noise override
noise          2,500 words of noise with bursts 15 and 5 times      no detection and no output
               stronger, ``adc_valid`` low for 3 words and for 1
cut            packet ended in its estimation field, by one low     partial window and field dropped,
               ``adc_valid`` word, and in a window; then a whole    next packet whole; a dropped field
               packet                                               leaves ``st_noise`` as it was
gaps           three packets 130 words apart (the end hold plus     detection restarts right after an end;
               the energy window), ``adc_valid`` low for one word   a low ``adc_valid`` outside a packet
               6 words before the first and in the last word        only suppresses detection
               before the third
multipath      QPSK and 16-QAM over paths ahead of the strongest    decisions and EVM against the sent
               (0.3 at -3 chips, 0.4 at -1.4 chips) and fractional  symbols
               delays up to 21.6 chips
============== ==================================================== ======================================

The limits of the ``multipath`` run follow the transform width, because W = 8 costs
about 10 dB of EVM on its channel (section 2.2). They are listed below. At W = 8 the
chain model itself gives -10.3 dB and 2 wrong QPSK decisions, and -12.1 dB and 155
wrong 16-QAM decisions of 1,344 per packet, so the limits there only catch a block
that is misplaced or wrongly equalized. The bit-exact comparison with the chain model
holds at every width.

====== ============= =====================
W      EVM limit     Decision half-width
====== ============= =====================
8      -9 dB         110
9      -12 dB        80
10-12  -14 dB        60
====== ============= =====================

4. Review cases
---------------

The review cases that the bench covers are listed below. R5, R8, R11, M2, M3 and S2
are covered by unit tests, the controller simulations and the flow.

====== ================================================================================
Case   Coverage
====== ================================================================================
R1     every run: the guard interval leads each window, else the tracker's output differs
R2     every run: the stimulus carries the standard's rotation
R3     ``detect``: packets at both chip-pair parities
R4     every run: the estimate uses the Gb128 segments of the estimation field
R6     ``adc_reset``, ``core_reset``: FIFO empty, holding one entry and one short of full;
       ``drift``: the FIFO at 15 entries drained without a reset
R7     ``drift``: 40 ppm both ways over 27 blocks
R9     ``core_reset``: reset after 100 pairs of a block, and the two-edge fall of every
       valid output in every reset
R10    ``ring``: a frame starting one edge after each release is dropped whole, and the
       ring reset returns every register to its reset value in every domain
R12    ``fullscale``
M1     ``adc_reset``: a packet that starts in the first word after the release
S1     ``multipath``: paths 3 and 1.4 chips ahead of the strongest
S3     ``drift``: residual drift up to half a chip on every window
S4     ``drift``: at +40 ppm window 23 starts one chip early and shares a chip with
       window 22, at -40 ppm one chip between windows 22 and 23 is skipped
S5     ``detect``, ``cut``, ``gaps``: every packet ends and the next is detected
====== ================================================================================

5. Coverage and mutants
-----------------------

The bench's runs reach 97.9 % of the RTL's lines (3,098 of 3,166) and 97.3 % of its
branches (1,869 of 1,921) against a bar of 90 % (run 012, commit 891aa63). Most of the
rest are the clock controllers' test-mode states, which only the controller simulations
reach, the block buffer's overflow path, which its unit bench drives (section 5.3), and
saturation branches that no packet within the specification drives.

The mutant check of run 012 (commit 891aa63) caught 28 of 30 mutants drawn over all
modules (bar 26) and 17 of 20 in control logic (bar 14). Its five survivors are exactly
those of the sign-off run of commit 461cdb6, because the draw follows each expression's
own text and none of those expressions has changed. Each of them fails the unit bench
check listed in section 5.1, and ``make unit-mutants`` runs these checks in CI. An
earlier run on an earlier RTL caught 27 of 30 mutants drawn over all modules (bar 26)
and 15 of 20 in control logic (bar 14). Those figures were taken with ``fde_cfg_cross``
simulated as written. Yosys writes its indexed register write
(``dest_cfg[xfer_index*REG_W +: REG_W]``) as a part-select that runs partly out of
range, and Verilator reads such a select as zero, so on that netlist every configuration
value reaches its domain as zero and every run fails before any mutant is applied.
Icarus reads the same netlist correctly.

The mutant check runs the top-level bench only, so a survivor stays one there even when a
unit bench catches it.

5.1 Survivors with a unit bench check
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivors of run 012 are listed below with the reason why no short run of the
top-level bench can reach them.

================ ============================= ================================================
Module           Mutation                      Reason
================ ============================= ================================================
``fde_regroup``  bit 0 of ``total`` stuck at 0 the queue count goes wrong only when three words
                                               wait, after two repeated chips in slot 0 with no
                                               idle cycle between them. Repeats alternate
                                               between the slots and come about 49 windows
                                               apart at 40 ppm, and each idle cycle at the air
                                               rate takes one waiting word away
``fde_fft_fwd``  bit 6 of the reset value of   the clock gate runs 64 extra cycles after reset,
                 ``busy_count`` inverted       and no output is valid in them. The earlier run
                                               left the same survivor
``fde_mmse``     ``in_valid && in_first``      ``frame_noise`` is then loaded on every cycle
                 stuck at 1 in the load of     with a response tag. ``noise_var`` changes only
                 ``frame_noise``               at the start of a response frame, which the
                                               sequencer holds until the last coefficient of
                                               the previous one is written. The earlier run
                                               left the same survivor
``fde_chanest``  ``!kill`` stuck at 1 in the   only a field dropped while its last word is
                 load of ``complete``          still in the 12-cycle square and sum pipeline
                                               then completes, and its response frame only
                                               rewrites the coefficients before the next
                                               packet's own response does. The earlier run
                                               left the same survivor
``fde_fft_ctrl`` bit 7 of the reset value of   ``index`` is reloaded at every frame start,
                 ``index`` inverted in         and ``fire`` waits for a start, so no output
                 ``u_inv.u_rotate1``           changes. The earlier run left the same survivor
================ ============================= ================================================

Each survivor fails the unit bench check below. The target, run as ``make -C
tests/unit/BENCH TARGET``, applies the mutation with sed to a copy of the RTL file in the
bench's build folder, runs the bench on the copy, and passes only when the bench fails
with the expected message.

======= =============================================================== ======================
Bench   Check                                                           Target
======= =============================================================== ======================
regroup a packet with a repeated chip in every second window enters at  ``mutant-total``
        the full rate, so three words wait in the output queue. Every
        word is compared with the model, and the bench fails unless the
        queue (``count`` plus ``latest_count``) held three words
fft     the clock gate enable of both transforms is compared on every   ``mutant-busy-count``
        edge with its rule, open in reset and until 280 cycles after
        the last input and closed otherwise, so an idle transform must
        have its gate closed from the first edge after reset
binmul  ``noise_var`` moves right after the first bin of the third      ``mutant-frame-noise``
        response frame, and every coefficient word must still follow
        the value of the first bin
chanest a field is aborted 6 cycles after its last word, and            ``mutant-kill``
        ``resp_ready`` must stay low from every abort or clear until
        the next field's first word
fft     the position counters of ``u_rotate1`` and ``u_rotate2`` in     ``mutant-index``
        both transforms are read by hierarchical reference at the
        first edge after each reset and must be zero
======= =============================================================== ======================

The ``fde_fft_ctrl`` file holds the counter of every stage, so the copy of ``mutant-index``
sets bit 7 of the reset value in every 8-bit position counter, ``u_inv.u_rotate1`` among them.
The bench names each counter that it finds wrong.

5.2 Other survivors of the earlier run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The survivors of the earlier run that run 012 did not leave are listed below with the
reason why no short run can reach them.

=============================== ============================================================
Survivor                        Reason
=============================== ============================================================
``fde_mmse_lane``, constant     adds 8 in 4,096 to the odd-bin reciprocal, which changes a
in ``part_b_12``                coefficient only through a rounding carry
``fde_fft_inv``, ``~rst_n``     the gated datapath then misses its reset only when the
inverted in ``run``             transform is idle, where its registers already hold their
                                reset values
``fde_block_buffer``,           changes nothing at the ports (below)
``!dropping`` stuck at 1
``fde_tracker``, line clock     the line then shifts while it holds no valid chip, which
gate enable stuck at 1          changes only power
=============================== ============================================================

The clock gate check of the fft bench also fails on the ``fde_fft_inv`` survivor, whose
gate then opens outside reset (target ``mutant-inv-run``). The ``fde_mmse_lane`` and
``fde_tracker`` survivors have no unit bench check.

``!dropping`` appears twice in ``fde_block_buffer``, in ``store`` and in ``push``, and
the block buffer bench passes with either one stuck at 1 over 3 seeds of about 12
overflows each. After an overflow no window is being filled, and every slot of the
queue holds a word of the dropped window, since the overflowing word is written into
the head slot. Stuck in ``store``, the dropped words are written into the slot after the
last counted one but never counted, and the next pushed word overwrites that slot, so
the queue never shows them. Stuck in ``push``, the dropped words are counted but not
written, so the counted slots show earlier words of the same window. None of them is a
first word, so each is discarded in the cycle after it becomes the head, without a
write. In both cases the next first word reaches the head in the same cycle as without
the mutant, and the macros, ``rd_ready`` and the output are unchanged. A queue that
overflows while it holds the first word of a second window cut short behind it would
keep that word in a slot, and is not reached.

5.3 Block buffer unit bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level bench drives the block buffer only with a prompt reader at the stated
rates, so ``fde_block_buffer`` has a testbench of its own in ``tests/unit/blkbuf``
(module ``tb_blkbuf``, run by ``make units``). It holds a cycle model of the buffer
written from its specification in the front end chapter: a plain four-word first-in
first-out queue whose head flags are read from the head entry, two regions holding
windows by number, the write rules (a free region, a restart on a new first word, a
fill behind a started read, a wait while the read uses the word's macro), the overflow
that drops a window whole, ``clear``, the registered reset and the three-stage read.
The model does not place regions, because no port shows which one holds a window.

On every cycle after the first reset, ``rd_ready`` and ``out_valid`` must equal the
model's, and with them ``rd_pkt_first``, ``rd_drift``, ``out_first`` and ``out_word``.
Apart from the model, every read must show exactly 256 consecutive words of one window
that was offered whole, from 3 cycles after ``rd_start``, in the order in which the
windows arrived, with the ``rd_pkt_first`` and ``rd_drift`` seen at ``rd_start``, and
``out_valid`` must be low from the second edge of a reset. Every word carries its
window's number and its place in a spread 32-bit pattern, and idle input cycles carry
random flags and data. The cases are listed below.

========================== ============================================= ===========================
Case                       Stimulus                                      Expected
========================== ============================================= ===========================
empty                      ``rd_start`` pulsed while nothing is stored   ignored
air rate                   24 windows, 22 % idle input cycles, reader    nothing dropped
                           0 to 3 cycles late
air rate, late reader      30 windows, reader 72 to 140 cycles late, so  model only
                           that reads run while windows end
full rate                  10 windows back to back, reader at once       nothing dropped, reads
                                                                         256 cycles apart
full rate, one late start  one start late by 1, 2, 3, 6, 50 or 200       nothing dropped at 1
                           cycles                                        and 2
full rate, late reader     every start late by 1 to 4 cycles, 0 to 3     model only
                           idle cycles between windows
both regions full          a third window with the reader back after 0   model only (kept up to
                           to 6 of its words                             2, dropped whole after)
reader held                four windows                                  two dropped whole
cut windows                1 to 255 words, then a whole window, at both  every whole window read
                           rates and with the reader held
stray words                words of a window whose first word was lost   dropped
clear                      during a fill behind a read, a first word in  the read and the waiting
                           the next cycle; with a first word waiting in  window finish; the
                           the queue                                     queued window is dropped
reset                      1 to 3 cycles in mid traffic, a first word    the next windows are read
                           in the first cycle out of reset
random                     400 windows: rates, cut windows, stray words, model only
                           readers up to 700 cycles late, clears, resets
========================== ============================================= ===========================

The runs of ``make -C tests/unit/blkbuf`` on the frozen RTL (seeds 1, 2 and 3) give the
figures below, which show that the bench reaches the queue's limit and every write
rule.

============================================== ========== ========== ==========
Figure                                         Seed 1     Seed 2     Seed 3
============================================== ========== ========== ==========
cycles checked                                 221,930    223,286    222,900
whole windows offered                          653        654        663
whole windows read                             636        633        645
cycles with four words queued                  779        798        778
overflows                                      12         11         11
fills behind a read                            165        152        154
writes held by the read's macro                6,565      6,311      6,470
restarts by a new first word                   52         52         41
============================================== ========== ========== ==========

The full-rate cases show that one late start costs no window (up to 200 cycles tried),
because the lateness stays in the read's timing and the regions absorb it. What fills
the queue is a write held by the read's macro, which each late start can add at the full
rate. A reader that is late by 1 cycle at every window therefore drops a window after
about four windows.

Each mutant below is applied by sed to a copy of the RTL in the bench's build folder
(``make -C tests/unit/blkbuf mutant-NAME``, all of them by ``mutants``), and the target
passes only when the bench fails with the message given. ``make unit-mutants`` runs them
in CI. The first two are in the head flags, which run 007 put into registers.

========== ======================================================= ===================
Target     Mutation                                                Message
========== ======================================================= ===================
follow     the next head's flags are taken from the head slot,     ``out_word``
           not from the slot after it
last       a head that stays loses its last flag                   ``rd_ready 0``
overflow   the queue takes a fifth word (limit 4 read as 5)        ``rd_ready 0``
order      a completed window becomes the next read even while an  ``rd_drift``
           older one waits
clear      ``clear`` leaves the queue's words in place             ``rd_ready 1``
========== ======================================================= ===================

The bench also fails on a fill behind the read switched off, a restart switched off,
the read-end term of ``rd_ready`` removed, a wrong reset of the one-hot head select,
the completion taken at word 254, the input word taken as the next head when three
words wait rather than one, and a clear that keeps the window being filled. It passes on ``!dropping`` stuck
at 1 (section 5.2), on the dropping flag cleared by an overflow, which also changes
nothing at the ports, and on the head flags kept, and not taken from the input word,
when a full queue overflows. That last mutation changes the ports only when a queue
that holds the middle of one window overflows on the first word of the next, which the
bench does not reach.

6. Controller simulation with routed delays
-------------------------------------------

``make occ-sdf`` runs each clock controller on the routed netlist with its cell and wire
delays, at SS and at FF. ``DB`` names the routed database (default
``build/fde/6_final.odb``), and its extracted SPEF is read from beside it. The ring clock
select has no controller and is not part of this simulation.

6.1 Delays and netlist
~~~~~~~~~~~~~~~~~~~~~~

Each corner's SDF is written in an OpenROAD session of its own, which reads that
corner's Liberty files in the way the flow does (without the clock gates' arc
conditions), the database, its SPEF and the flow's constraints, which set the driving
cell of every port. The SDF carries the delay calculator's arc delays without derates.
The SS simulation takes its late values and the FF simulation its early ones.

Each controller is simulated in Icarus on its cone of the routed netlist: every cell of
the controller, every cell in their fanin back to the ports, and the clock tree path
from the controller's output gate (``occ_clk_or``) to one register clock pin. That
register is the ungated one whose clock arrives last at the corner. The cone keeps the
delays of the whole netlist, since the SDF was written from it, so the cells left out
still load their nets. The whole netlist was not simulated. The kit's cell models are
read in place and written to the build folder for each threshold voltage, with a time
precision of 1 fs and without the edge-sensitive ``ifnone`` paths that Icarus rejects.

The bench steps through func, shift (8 scan_clk pulses), capture, shift, capture,
shift, capture, shift and func, with scan_en falling at three phases of the functional
clock. Each capture carries one ring capture pulse on scan_clk, 40 ns after scan_en
falls, which must not reach the domain.

6.2 Checks
~~~~~~~~~~

The checks are given in the next table. They apply at the controller's output and at
the leaf clock pin, from the first functional window to the end of the run.

================== =================================================================
Check              Rule
================== =================================================================
short phase        no high or low phase shorter than 45 % of the SDC period
                   (400.0 ps for core_clk, 511.4 ps for adc_clk), switches included
capture            exactly two pulses, one period apart within 1 %, each high for
                   45 % to 55 % of the period
shift              one pulse for every scan_clk pulse after 12 functional cycles of
                   settling, before the next scan_clk fall
func               one pulse for every func_clk pulse after settling, one period apart
annotation         the delays from the functional clock port to the output and from
                   the output to the leaf equal the sums of the SDF's values within
                   0.5 ps, in both directions
simulator          no SDF warning or error from Icarus, and no unknown level
================== =================================================================

6.3 Results
~~~~~~~~~~~

The results on run 012's routed database (``6_final.odb`` with its ``6_final.spef``) are
given in the next table. Every run passes. The pulses of the three captures are the
same to 0.1 ps, their spacing equals the period, and no switch gives a shorter phase
than the functional ones. The core leaf is
``u_tracker.u_rot1.point[8][27]_reg`` (11 stages below the output) and the adc leaf
``u_acq.u_correlator.u_lattice.u_stage2.p_out[59]_reg`` (6 stages), at both corners.

====== ====== ====== ============ ============= ============== ============= =========
Domain Corner Point  Capture high Low between   Shortest phase Limit         From port
                     (ps)         pulses (ps)   (ps)           (ps)          (ps)
====== ====== ====== ============ ============= ============== ============= =========
core   SS     output 453.2        435.7         435.7          400.0         122.9
core   SS     leaf   482.6        406.3         406.3          400.0         406.3
core   FF     output 447.3        441.6         441.6          400.0         70.8
core   FF     leaf   455.4        433.5         433.5          400.0         265.0
adc    SS     output 574.1        562.3         562.3          511.4         140.5
adc    SS     leaf   586.2        550.2         550.2          511.4         318.7
adc    FF     output 571.1        565.3         565.3          511.4         79.6
adc    FF     leaf   574.2        562.2         562.2          511.4         197.7
====== ====== ====== ============ ============= ============== ============= =========

Every path stretches the high phase, because the cells fall more slowly than they
rise. The core leaf at SS has the least margin, 6.3 ps: the input tree and the clock
gate add 8.8 ps to the high phase and the tree below the output 29.4 ps more (283.4 ps
rise against 312.8 ps fall).

6.4 Bad cases
~~~~~~~~~~~~~

Each case in ``tests/cases/occ_sdf/`` is applied to the core cone at SS and must be
rejected, through ``scripts/expect_failure.py``. The results are listed below.

============ ======================================================== ===================
Case         Fault                                                    Result
============ ======================================================== ===================
and_gate     functional clock gate replaced by an AND gate with the   rejected, 54.0 ps
             gate's clock delays                                      runt and 3 pulses
                                                                      per capture
slow_rise    100 ps added to the rise of the output gate's            rejected, 353.2 ps
             functional input in the SDF                              high phases
============ ======================================================== ===================

6.5 Limits
~~~~~~~~~~

Icarus ignores SDF entries under COND, so the cone's SDF leaves them out, and the
run fails if a clock cell of the cone has an arc with COND entries only. No arc of the
cones of run 012 depends on them. The timing checks of the cell models are not run and
the SDF's TIMINGCHECK entries are left out, so setup, hold and width at the
controller's registers and latches are left to static timing. Path delays are
inertial in Icarus, so a runt narrower than the next cell's delay is filtered before it
reaches an observed pin. The clock ports switch with no transition time, and the delays
of the first stages assume the flow's driving cell. The SDF sessions take about 4.5
minutes and 2.5 GB each, each cone 30 s and each simulation under a second.

7. Not covered
--------------

The bench does not cover the following.

- The test modes (shift and capture) and the clock controllers' transitions, which
  have their own simulations.
- Overflow of the crossing FIFO, which the specification excludes, and two windows
  meeting two busy block buffers, which cannot happen at the stated rates. The block
  buffer's unit bench covers the latter (section 5.3).
- A configuration write that lands during a packet's detection or its response
  transform, whose outcome the specification leaves to the next packet.

8. Release 1.1 bench
--------------------

Release 1.1 adds the status register ``st_sync`` (address 0x22). The RTL, the ring model,
this bench with its case generator, and the ring unit bench of release 1.0 stay as they
are, and the changes are patches in ``eco/st_sync/``. ``make eco-src`` copies the sources
into ``build/eco1/src``, applies the patches and generates the cases again with the
patched generator, which takes under a minute. The copy's bench reads its cases from the
folder that ``+cases`` names. Its twelve runs are those of section 3, and only ring
traffic is added to them, so every converter word and expected block is unchanged.

A ring entry can be a marker that holds the script until an adc reset of the run has
fallen (bit 10) or risen (bit 11), and its byte gives the number of that reset. Once the
reset has done so, the marker takes no ``ring_clk`` edge, and the next entry is driven
at the following edge. ``ring_out_valid`` must stay low while the script waits.

The reads of ``st_sync`` are listed below.

============== ====================================================== =========================================
Run            Reads                                                  Expected value
============== ====================================================== =========================================
detect         ``st_sync`` in the first block of each of the five     the packet's sampling phase (0, 1, 0, 1,
               packets, and after the packet has ended                1) with bit 1 set, then without it
ring           with the other status registers, before the first      0 with no packet, then the phases
               packet and after each packet                           (0, 0, 1)
cut            with the other status registers, after the first and   0 (phase 0) both times
               the last packet
noise          ``st_sync`` and ``st_packets`` after each burst        zero, since no packet is detected
adc_reset      ``st_cfo``, ``st_packets`` and ``st_sync`` while the   0x0002, the sample before the reset
               third adc reset is low, with ``adc_detect`` high in    (``adc_detect`` high, no phase locked
               the training field                                     since the second reset)
adc_reset      ``st_sync`` in a frame that starts at the first        0x0002, since the reset values have not
               ``ring_clk`` edge after the release                    crossed yet
adc_reset      all three once the reset values have crossed, and      zero, then the fourth packet's values
               again after the fourth packet
============== ====================================================== =========================================

The generator takes bit 0 from the chain model's last sync after the last adc reset
release, and bit 1 from its detection and end words. It stops with an error if a read of
``adc_detect`` falls within 100 words of a change of that flag, since the sample that a
read returns may be up to 45 ns old. The ring unit bench of the copy reads 0x22 in its
replay and compares a read with the held ``st_sync`` input, and its status check covers
the 48-bit adc reply.

The function checks of the copy on commit efe34c2 gave the results below. The bench,
mutant and coverage rows come from ``make eco-mutants`` (``signoff run
signoff/fde_eco1.toml --only lock,design,bench,mutants,coverage``), and the last two rows
from ``make eco-unit-ring`` and ``make eco-reset-sim``. The five surviving mutants are
those of section 5, and each fails its unit bench check (section 5.1). One mutant fell in
the new read mux entry and was caught by the ``adc_reset`` run.

=========================== ============================ ==================================
Check                       Bar                          Result
=========================== ============================ ==================================
bench                       every run passes             12 of 12 runs
mutants, all modules        26 of 30                     28 of 30
mutants, control logic      14 of 20                     17 of 20
line coverage               90 %                         97.9 % (3,099 of 3,167)
branch coverage             90 %                         97.3 % (1,870 of 1,922)
ring unit bench             every check passes           pass
reset simulation            no control output unknown    pass in all four runs, and its bad
                            after reset                  case is rejected
=========================== ============================ ==================================

The 1.0 RTL with the patched bench fails the ``detect``, ``ring`` and ``adc_reset`` runs,
since 0x22 reads zero there. With bit 1 of ``st_sync`` tied low the ``detect`` and
``adc_reset`` runs fail, and with bit 0 tied low the ``detect`` and ``ring`` runs fail.
