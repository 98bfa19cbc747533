.. =============================================================================
.. ring.rst : register ring node and its crossings
.. =============================================================================

==================
Register ring node
==================

1 Function
==========

``fde_ring_node`` is the block's node on the byte-serial register ring. It runs on ring_clk
(250 MHz), passes every frame on two cycles after it arrived, acts on frames addressed to it,
and keeps the configuration and status registers. Two crossings, ``u_adc_cross`` and
``u_core_cross`` (both ``fde_cfg_cross``), carry the configuration values into the adc and core
domains and bring the status values back. The frame format, the register map and the outcome of
every access are given in the register document (Ring frames and register map).

The node is made of three modules:

* ``fde_ring_node``: input register, frame parser, output register and the two crossings.
* ``fde_ring_regs``: ring copies of the configuration registers with their reset values, write
  decode and read multiplexer.
* ``fde_cfg_cross``: one four-phase handshake between the ring domain and one destination
  domain, with the destination's copies of the configuration registers.

Its bit-true model is ``model/fde_model/ring.py`` (``RingNode``, cycle by cycle on the byte
stream, with the crossings taken as settled).

2 Ports
=======

The ports are those of ``u_ring`` in ``fde``.

=====================  =====  ======  ==========  ==============================================
Port                   Dir    Bits    Clock       Function
=====================  =====  ======  ==========  ==============================================
``NODE_ID``            param  8                   node identifier, 0x10
``clk``                in     1                   ring_clk
``rst_n``              in     1       ring        synchronized ring reset, active low
``in_data``            in     8       ring        ring input byte
``in_valid``           in     1       ring        ring input valid
``out_data``           out    8       ring        ring output byte, from a flop
``out_valid``          out    1       ring        ring output valid, from a flop
``adc_clk``            in     1                   adc domain clock
``adc_rst_n``          in     1       adc         synchronized adc reset
``core_clk``           in     1                   core domain clock
``core_rst_n``         in     1       core        synchronized core reset
``cfg_det_threshold``  out    16      adc         from a flop in the adc domain
``cfg_det_repeat``     out    16      adc         from a flop in the adc domain
``cfg_end_threshold``  out    16      adc         from a flop in the adc domain
``cfg_end_hold``       out    16      adc         from a flop in the adc domain
``cfg_chip_ratio``     out    16      adc         from a flop in the adc domain
``cfg_noise``          out    16      core        from a flop in the core domain
``st_cfo``             in     16      adc         sampled at each adc handshake
``st_packets``         in     16      adc         sampled with ``st_cfo``
``st_sync``            in     16      adc         sampled with ``st_cfo``, from release 1.1
``st_blocks``          in     16      core        sampled at each core handshake
``st_noise``           in     16      core        sampled with ``st_blocks``
=====================  =====  ======  ==========  ==============================================

3 Frame handling
================

3.1 Parser
----------

The input bytes are registered first. The parser counts the bytes of a frame from 0 to 3 and
restarts at zero after any idle cycle, so back-to-back frames are counted in fours. Byte 0 sets
whether the frame is for this node. With byte 1 the address is kept and the addressed register
is read into a 16-bit hold register, so both data bytes of a read come from one sample. Byte 2 is
kept, and a write takes effect with byte 3. The output register passes each byte on, or puts
the hold register's bytes in place of bytes 2 and 3 of a read to this node. The pass-through
latency is two ring_clk cycles (input register and output register).

3.2 Ring reset
--------------

``out_valid`` and the parser state are reset, so in reset no byte is taken or passed on. The
input valid flop has no reset, so the parser sees the line as it is when the reset releases. It
takes no byte until it has seen the line idle at an edge after a first edge out of reset. With
the two-flop release of the reset synchronizer, a frame that is under way at the release or that
starts at one of the first three edges at which ``ring_rst_n`` is high is dropped whole, and a
frame starting at the fourth edge or later is taken. No part of a dropped frame is passed on, so
the next node never sees a fragment.

A ring reset also returns every register to its reset value, and the crossings then deliver the
reset values to the adc and core domains (section 4.3).

4 Crossings
===========

4.1 Handshake
-------------

Each crossing is one four-phase loop that runs without pause. The ring side raises ``req`` with a
request bus (a valid bit, a register index and 16 data bits). The destination side sees ``req``
through a two-flop ``fde_sync``, copies the bus into the addressed register if the valid bit is
set, samples its status inputs into a reply bus, and raises ``ack``. The ring side sees ``ack``
through its own ``fde_sync``, copies the reply into its status registers, and drops ``req``. The
destination drops ``ack`` when it sees ``req`` low, and the ring side starts the next request
when it sees ``ack`` low.

Each bus is written only in the clock that starts its qualifier and holds until the other side
has answered, so it is stable for the two synchronizer edges before it is used (a qualified
crossing). The crossing paths are listed below for the constraints.

=========================================  ===========  ===============================
Path                                       From         Qualified by
=========================================  ===========  ===============================
request bus ``xfer_*``                     ring_clk     ``req``
reply bus ``reply_*``                      adc_clk or   ``ack``
                                           core_clk
``req`` into ``u_req_sync``                ring_clk     two-flop synchronizer
``ack`` into ``u_ack_sync``                adc_clk or   two-flop synchronizer
                                           core_clk
=========================================  ===========  ===============================

4.2 Pending values
------------------

A write sets the register's dirty bit in the ring side. When the loop starts a request it takes
the lowest dirty register and clears its bit, and a write in the same clock sets it again. When
no bit is set the request carries no value and serves only to sample the status. ``XFER`` reads,
for each domain, whether a dirty bit is set or a request in flight carries a value.

4.3 Reset of one side
---------------------

A reset of either side returns that side to idle (``req`` or ``ack`` low), and the loop picks up
from whatever state the other side is in, because each side only waits for the other's signal
to reach a level. A toggle handshake would instead lose its parity.

* Destination reset. The destination's registers return to their reset values, and a ``stale``
  flag is set. The first reply after the reset carries it, and the ring side then sets every
  dirty bit of that domain, so every ring copy is sent again. A write that was in flight
  is therefore never lost.
* Ring reset. Every configuration register returns to its reset value, and the reset values
  are delivered to the adc and core domains, which then use them in place of the values written
  before the reset. The ring copies are reset and every dirty bit is set, so every copy is sent
  again. The destinations are not reset themselves, and the status registers read zero until
  the first sample crosses.

Both sides hold off after their reset before they take part again: the ring side for 4 ring_clk
cycles, and the destination for 17 of its own cycles. The ring side's hold-off lets its
synchronizer, which is reset with it, show the destination's real ``ack`` before the first
request. The destination's hold-off keeps the reply bus unchanged for longer than the ring side
takes to act on an ``ack`` that was raised just before the reset (two ring_clk edges, 8 ns).
Seventeen destination cycles are 15.1 ns on core_clk and 19.3 ns on adc_clk, so this holds with
margin at the functional rates and in the test modes, where every domain runs on scan_clk.

The destination side resets from its own registered copy of ``dest_rst_n``
(``dest_unit_rst_n``), one destination clock after the domain's reset, so that the domain's
shared reset net does not reach the 80 configuration flops. An acknowledge raised in that clock
is the case above, and the hold-off starts one clock later, so the argument holds unchanged.

4.4 Destination logic
---------------------

Each destination side holds only the synchronizer, ``ack``, a 5-bit hold-off counter and its
end flag, the ``stale`` flag, the configuration flops and the reply bus. Its deepest path is the
index decode that enables a configuration register, a 3-bit compare.

5 Resources
===========

The cell counts below come from a yosys run of the node alone (read_slang, ``synth -flatten``,
``abc -D 860`` on the ASAP7 RVT SS libraries), before scan insertion.

============================  ========  ========
Part                          Cells     Flops
============================  ========  ========
``fde_ring_node`` in all      1,838     452
============================  ========  ========

Of the flops, 96 are ring copies, 96 destination copies, 128 the status samples and their
ring-side registers, and 38 the two request buses.

A static timing check of that netlist, without placement, wires or buffering, with ideal clocks
and the crossings cut, gives a worst slack of 395 ps at core_clk, 660 ps at adc_clk and 1,541 ps
at ring_clk with 2.0 ns port budgets. The end of the destination's hold-off is a flop, so that
the capture enable is one gate from flops.

6 Verification
==============

``model/tests/test_ring.py`` checks the model: write and read back, reset values and the
identifier, frames for other nodes, unknown and read-only addresses, a read right after a write,
a frame cut short, and a frame at every offset from three edges before to seven edges after the
ring reset release.

The unit testbench ``tests/unit/ring`` (Icarus, ``make run``) runs the node with the project's
reset synchronizers and synchronizers at the three functional clock rates. It has two parts:

* A replay of 1,521 ring_clk cycles from the model, compared cycle by cycle (``out_valid`` and
  ``out_data``): reads of every address, writes and read-back at gaps of 0, 1 and 3 cycles, other
  nodes, unused and read-only addresses, a frame cut short, 24 frames back to back, seven ring
  resets with a frame at offsets -3 to 4 around each release, and 60 random frames.
* Directed runs with the status inputs changing: 24 resets of each destination domain alone at
  offsets swept across a write and its handshake, each followed by a write in the first ring
  cycle after the release, and 12 ring resets alone in the middle of a frame and a handshake.
  After each, the testbench waits for ``XFER`` to clear and compares every destination value with
  its expected value.

Monitors check throughout that a destination value is always one that was written or a reset
value, that every status value reaching the ring side was presented at the inputs, that each bus
is unchanged from before its qualifier was sampled until it is used, and that ``ring_out_valid``
is low from the first edge after the ring reset pin falls. The testbench also measures the
crossing delays with the ring otherwise idle and fails if they pass the bounds given in the
register document.

The results are listed below.

==============================================  ==============================================
Run                                             Result
==============================================  ==============================================
model tests                                     7 passed
unit testbench                                  pass, 767 bytes compared, 60 reset runs
destination hold-off of 1 cycle                 fails (reply changed after its acknowledge)
parser armed without a cycle out of reset       fails (replay mismatch at a reset release)
``stale`` flag never set                        fails (values lost after an adc reset)
request bus reloaded while ``req`` is high      fails (bus changed after its request)
``ack`` used without its synchronizer           fails (reply changed after its acknowledge)
ring side pausing after every handshake         fails (values back later than 180 ns)
==============================================  ==============================================

The testbench measured a single write applied 29 ns after its frame and every value restored
141 ns after a destination reset. Metastability is not modelled, so the hold-off argument of
section 4.3 rests on the analysis above.
