=======================
fde interface
=======================

1. Ports
========

All ports are listed below by edge. Budgets are counted from the mean clock arrival
at the port registers. Every output is driven by a register of its clock.

================== ===== ==== ============ ========== ==========================================
Port               Dir   Bits Edge         Clock      Budget and use
================== ===== ==== ============ ========== ==========================================
adc_clk            in    1    west                    880 MHz converter clock
adc_rst_n          in    1    west         async      adc domain reset, active low
adc_data           in    48   west         adc_clk    input 500 ps, four samples
adc_valid          in    1    west         adc_clk    input 500 ps
adc_detect         out   1    west         adc_clk    output 450 ps, packet detected
ring_clk           in    1    west                    250 MHz ring clock
ring_rst_n         in    1    west         async      ring domain reset, active low
ring_in_data       in    8    west         ring_clk   input 2.0 ns
ring_in_valid      in    1    west         ring_clk   input 2.0 ns
ring_out_data      out   8    east         ring_clk   output 2.0 ns
ring_out_valid     out   1    east         ring_clk   output 2.0 ns
eq_data            out   40   east         core_clk   output 360 ps, two equalized chips
eq_valid           out   1    east         core_clk   output 360 ps
eq_block_start     out   1    east         core_clk   output 360 ps, first pair of a block
core_clk           in    1    north centre            1.125 GHz main clock
core_rst_n         in    1    north centre async      core domain reset, active low
scan_clk           in    1    north centre            100 MHz test clock
test_mode          in    1    north centre scan_clk   5 ns, static in a pattern
scan_en            in    1    north centre scan_clk   5 ns
test_capture_core  in    1    north centre scan_clk   5 ns, capture enable of the core domain
test_capture_adc   in    1    north centre scan_clk   5 ns, capture enable of the adc domain
scan_in            in    16   north centre scan_clk   5 ns, chain inputs
scan_out           out   16   north centre scan_clk   5 ns, chain outputs (low in the RTL)
================== ===== ==== ============ ========== ==========================================

2. Converter interface
======================

``adc_data`` carries four samples per ``adc_clk`` cycle, taken at twice the chip
rate. Sample k (k = 0 oldest) lies in bits 12k+11 to 12k, with I in the upper six
bits and Q in the lower six, in two's complement. Samples 0 and 2 belong to sampling
phase 0, and samples 1 and 3 to phase 1. A word is taken in the cycle where
``adc_valid`` is high. A low ``adc_valid`` outside a packet only suppresses
detection. Inside a packet it ends the packet (plan, section 4.2).

``adc_detect`` rises at most 14 ``adc_clk`` cycles after the cycle that presents the
last word of the training sequence repetition that completes detection. It stays
high until the end of the packet, and the converter interface holds its gain while
it is high.

3. Equalized output
===================

``eq_data`` carries two chips per ``core_clk`` cycle, chip 0 (the earlier) in bits
19 to 0, each as 10-bit I over 10-bit Q in two's complement, with the standard's j^n
rotation removed. A unit-energy symbol has an amplitude of about 128. Each block
gives 224 consecutive cycles with ``eq_valid`` high, and ``eq_block_start`` is high
with the first pair. Blocks leave in the order in which they were received. The
output is never stalled.

4. Register ring
================

.. include:: units/registers.rst

5. Concurrent requests
======================

Where two requests can meet on one resource, the outcome is given below.

=========================================== =====================================================
Case                                        Outcome
=========================================== =====================================================
A configuration register is written during  The new value reaches its domain within six of that
a packet                                    domain's cycles. Values that act per packet are
                                            taken once per packet, the chip-to-carrier ratio
                                            when the sign-inverted sequence fixes the packet's
                                            timing (``sync_valid``) and the noise override at
                                            the start of the response transform. A later
                                            change acts from the next packet.
A status register is read while its domain  The ring returns the last value that the domain
updates it                                  delivered. The order of the read and the update is
                                            free.
A second packet arrives while the first is  The detector searches only after the first packet has
still in the core pipeline                  ended. The core finishes the first packet's windows,
                                            and the second packet's response transform waits
                                            until the transform input is free.
A reset arrives during a transfer           Section 3.3 of the plan gives the outcome for each
                                            domain.
Two windows complete while both block       The incoming window is dropped. This cannot happen at
buffers are busy                            the stated rates.
=========================================== =====================================================
