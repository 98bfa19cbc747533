.. =============================================================================
.. registers.rst : ring frame format and register map
.. =============================================================================

============================
Ring frames and register map
============================

1 Ring frames
=============

The register ring is byte serial on ring_clk (250 MHz). A byte is a value on ``ring_in_data``
in a cycle with ``ring_in_valid`` high, and a frame is four such bytes in consecutive cycles.
Frames may follow one another without idle cycles. The fde node has the node identifier 0x10.

The frame format is given below.

======  ==========================  ==================================================
Byte    Bits                        Content
======  ==========================  ==================================================
0       7:0                         node identifier
1       7                           1 for a write, 0 for a read
1       6:0                         register address
2       7:0                         data bits 15:8
3       7:0                         data bits 7:0
======  ==========================  ==================================================

Every frame leaves on ``ring_out_data`` and ``ring_out_valid`` two ring_clk cycles after it
arrived, with its cycle spacing kept, unless a ring reset drops it (section 4). A frame for another node leaves unchanged. A write to
this node leaves unchanged and writes the register. A read of this node leaves with the
register's value in bytes 2 and 3, in place of what the frame carried.

2 Register map
==============

Every register is 16 bits wide. The registers are listed below. A configuration register is
held in the ring domain (the value that reads return) and in its destination domain (the value
that the logic uses).

=======  ======================  ======  =========  ===========  ======================================
Address  Name                    Access  Reset      Domain       Content
=======  ======================  ======  =========  ===========  ======================================
0x00     ``ID``                  R       0xFDE1     ring         block identifier
0x01     ``XFER``                R       0x0000     ring         bit 0: a written adc value is not yet
                                                                 applied, bit 1: the same for core
0x10     ``cfg_det_threshold``   RW      0x2000     adc          detection threshold, energy-normalized
0x11     ``cfg_det_repeat``      RW      0x0004     adc          repetitions needed for a detection
0x12     ``cfg_end_threshold``   RW      0x0100     adc          end-of-packet energy threshold,
                                                                 above the noise after a packet
                                                                 (Acquisition, section 6)
0x13     ``cfg_end_hold``        RW      0x0020     adc          adc words below it that end a packet
0x14     ``cfg_chip_ratio``      RW      0x0773     adc          chip rate over carrier frequency,
                                                                 unsigned 0.16 (1.76 / 60.48 GHz)
0x18     ``cfg_noise``           RW      0x0000     core         bit 15 override enable, bits 14:0
                                                                 noise variance used when enabled
0x20     ``st_cfo``              R       0x0000     from adc     last carrier offset estimate
0x21     ``st_packets``          R       0x0000     from adc     detections, wrapping
0x22     ``st_sync``             R       0x0000     from adc     bit 0: sampling phase locked by the
                                                                 last detection, bit 1:
                                                                 ``adc_detect``, bits 15:2 zero
0x28     ``st_blocks``           R       0x0000     from core    blocks output, wrapping
0x29     ``st_noise``            R       0x0000     from core    last noise variance
=======  ======================  ======  =========  ===========  ======================================

The formats of the configuration and status values are defined by the units that use them. The
register ``st_sync`` exists from release 1.1 on, and in release 1.0 its address reads as zero like
any other unused address. Its bit 0 is the sampling phase that the front end uses
(``sync_phase``). It is taken when the sign-inverted training sequence fixes a packet's timing and
cleared by an adc reset, so inside a training field it still holds the previous packet's phase
while bit 1 (``adc_detect`` as the handshake samples it) is already set. Any other address reads
as zero. A write to a read-only or unused address has no effect.

3 Timing of an access
=====================

A written value reaches the ring copy at once, so a read in the next frame returns it, even back
to back. It then crosses to its destination by a four-phase request and acknowledge that carries
one register at a time, lowest address first. In the destination every bit of the register
changes at the same clock edge. Status values are sampled in their domain at every handshake,
about every 30 ns, and a read returns the latest sample that has crossed.

The delays are listed below, counted from the ring_clk edge that takes byte 3 of the write. The
bounds follow from the handshake's round trip of at most six ring_clk and six destination cycles
(31 ns with adc_clk, 29 ns with core_clk).

====================================================  =============  ======================
Delay                                                 Bound          Unit testbench
====================================================  =============  ======================
one write, no other value waiting                     40 ns          29 ns
last of five adc values waiting at once               165 ns         33 ns after the last
                                                                     of five frames sent
                                                                     back to back
destination reset release to every value restored     180 ns         141 ns
age of a status value when read                       45 ns          not measured
====================================================  =============  ======================

The bounds assume the functional clock rates. While ``XFER`` is nonzero, a value that has been
written is not yet in use in its domain.

4 Access outcomes
=================

The outcome of every kind of access is listed below.

===========================================  ==========================================================
Access                                       Outcome
===========================================  ==========================================================
write, then read in the next frame           the read returns the new value
write to a register that is in use           the domain uses the old value up to one clock edge and
                                             the new value after it, never a mix of the two
repeated writes to one register              the last value is applied, and earlier ones that come
                                             within the time of a crossing may never reach the domain
writes to several registers of one domain    each is applied, lowest address first among those
                                             waiting, so the order of application is not the order
                                             of the frames
write during a destination reset             taken into the ring copy, applied after the domain
                                             leaves reset
configuration read while its domain resets   returns the ring copy (the last value written)
status read while its domain resets          returns the last sample taken before the reset
destination reset alone                      the domain's values are the reset values during the
                                             reset, and every ring copy is sent again after it, so
                                             the domain holds the ring values again within 180 ns
ring reset alone                             every register returns to its reset value, and the
                                             reset values are delivered to the adc and core domains,
                                             which use them from then on. Status reads return zero
                                             until the first sample crosses
frames back to back                          each is taken, and a read directly after a write returns
                                             the written value
frame for another node                       passed on unchanged, no effect here
read or write of an unused address           a read returns zero, a write has no effect
frame cut short (valid low before byte 3)    no effect, passed on as it came, except that a read of
                                             this node carries its data in the bytes that arrive
ring_rst_n low                               no frame is taken or passed on, and ``ring_out_valid`` is
                                             low from the first ring_clk edge after the pin falls, so
                                             by the second
frame at the ring reset release              dropped whole, and not passed on, if it is under way at
                                             the release or starts at one of the first three ring_clk
                                             edges at which the pin is high. A frame that starts at
                                             the fourth edge or later is taken if ``ring_in_valid``
                                             was low at an edge from the third on before it starts.
                                             Until then every frame is dropped whole and not passed
                                             on, back-to-back frames included
===========================================  ==========================================================

The edge counts at the ring reset release hold for a pin that meets the reset synchronizer's
setup time. A release that does not may be seen one edge later, and a frame starting at the fourth
edge is then dropped whole.
