=========================
Madikeri-L1C integration
=========================

The chip carries four instances of ``l1c_pair``, one for each lockstep-capable core pair. Each instance is an L-shaped
hard block of 253.8 x 245.7 um whose notch, at the upper right, is left to the cluster's trace and debug unit. Core A abuts
the right edge of the lower arm and core B the top edge of the left arm. The AXI and ACE ports of both caches face the
fabric on the bottom edge, and the ring, ``mismatch`` and scan pins are on the left edge. The notch edges carry no pins.

These notes list what the surrounding chip must provide. The ports and registers are specified in the Madikeri-L1C
interface document, and the budgets are derived in the Madikeri-L1C specification.

Fabric
======

Each cache is an ACE master with its own port, and the interconnect treats the two ports as two masters in split mode.

* The fabric's side of both ports must be reset with ``rst_n``. A core reset abandons every outstanding AXI and ACE
  transaction of the block, so a fabric that kept them open would wait for ever or deliver stale beats into a new entry.
* The block issues only ReadNotSharedDirty, ReadUnique and WriteBack, always for a whole line with the fixed fields of
  the interface document. The fabric may return any read response that ACE permits for each of them.
* The fabric must accept the W beats of a started write burst without waiting for a snoop response from the same cache,
  because a cache sends no CD beat while one of its W bursts is open.
* The first W beat of a write-back follows its AW handshake.
* ``bresp`` is not checked, so write errors must be reported by the fabric itself.
* Snoops of both ports are answered in AC order, and DVM snoops get CRRESP 0 at once.
* ``crready`` must not wait for a WriteBack of the same line from the same port. The block holds the AW of a WriteBack
  while the CR of a snoop to its line waits, so that the WriteBack cannot pass older dirty data in the snoop's answer.

The coherence of the block rests on four rules of the fabric. The message model checks the block against a fabric that
keeps them.

1. The fabric completes a WriteBack while a snoop to the same port and line waits. A snoop other than a read, to a line
   on its way to memory, is answered only after that WriteBack's write response, so a fabric that holds the WriteBack
   behind the snoop deadlocks.
2. Dirty data taken from a snoop response reach memory before a later WriteBack of the same line from the same port.
   Otherwise the older data overwrite the newer and a write is lost.
3. No read data for a line go to a port while a snoop to that line is outstanding at that port, and no snoop to the line
   goes to the port from the first read beat until its ``rack``. The block answers a snoop that meets its own read
   before any data at once from the array, and holds one that comes after the first beat until the line is installed.
4. The fabric uses the CD data whenever DataTransfer is set. A read snoop answered from a line on its way to memory
   carries DataTransfer with PassDirty 0, and memory is stale until the WriteBack lands.

Mode change
-----------

A mode change holds the core ports, drains the reads, holds the snoops, writes back every dirty line and swaps cache B's
inputs. The fabric sees this sequence:

1. The walk starts in the fourth cycle and issues up to 256 WriteBacks on port A, and on port B too when lockstep is
   entered, beside the reads that are still draining.
2. Snoops are answered until both caches have no read outstanding. A snoop accepted while the walk runs is answered
   only after every WriteBack that the walk has issued has its write response.
3. Then ``acready`` stays low on both ports until the new mode is in force.

The fabric must therefore return this block's write responses without waiting for a snoop answer from this block, and
must complete its WriteBacks without snooping this block, since those snoops are not taken until the change ends.

The specification's bound of 1,100 cycles holds for an idle fabric with no snoop pending. An idle fabric keeps every
ready high, returns the first read beat within 8 cycles of its address, sends the beats one per cycle and returns each
write response within 4 cycles of the last W beat. A slower fabric stretches the change by its extra latency on each of
the up to ``LINE_BUFFERS`` outstanding reads and by any stall of the W channel during the walk.

Port B in lockstep
------------------

While lockstep is in force, AXI port B is idle (every valid, ``rready``, ``bready``, ``rack`` and ``wack`` low) and ACE
port B answers every snoop at once with CRRESP 0 and no data. A snoop filter may drop port B's lines when lockstep is
entered, since the change writes back and invalidates all of them.

Register ring
=============

The node's number is the parameter ``RING_NODE`` (6 bits), and each of the four instances needs its own number. The ring
master must follow these rules:

* At most one request is outstanding on the whole ring. The node relies on this to send its response without a buffer.
* The ring must be idle when ``ring_rst_n`` is released, since a node takes the rest of a cut frame as a new frame.
* After a ring reset, a request whose response has not arrived is sent again. A write may then be performed twice, which
  matters only for INJECT_FILL and INJECT_ARRAY, since they may be armed a second time.
* The cores should have no accesses outstanding when a mode change is requested. With more misses outstanding than the
  line buffers hold at once, the change can exceed the 1,100-cycle bound (see the specification, section Mode-change
  bound).
* A mode change is requested by writing CTRL after STATUS bit 1 (busy) reads 0. The change has ended when bit 1 reads 0
  again, and bit 0 then gives the mode in force. A write to CTRL during a change is answered but ignored.
* After a mismatch in lockstep, the safety software reads MISMATCH_ADDR and MISMATCH_COUNT and leaves lockstep by
  writing CTRL to 0. The change does not depend on cache B, so it completes even when B has diverged.

The ring runs at 200 MHz. Frames for other nodes pass with one ``ring_clk`` cycle of delay. A request to this node is
answered after the crossing into the core domain and back, a few ring cycles.

Safety output
=============

``mismatch`` is a pulse of one core cycle for each mismatching compare, launched from a flop. The safety island at the die
edge must capture it on ``clk``, with the 680 ps output budget of the interface. The flag comes 5 cycles after A's beat at
the port. The count, the sticky flag and the first line stay readable over the ring until cleared.

Clocks and resets
=================

=============== ============ ===================================================================================
Port            Frequency    Notes
=============== ============ ===================================================================================
``clk``         800 MHz      enters on the bottom edge below the inner corner, 10 ns in shift mode
``ring_clk``    200 MHz      asynchronous to ``clk``, 10 ns in shift mode
``rst_n``       none         active low, asserted asynchronously, released inside by a synchronizer
``ring_rst_n``  none         the same for the ring domain
=============== ============ ===================================================================================

The block's insertion delay, from the ``clk`` pin to every flop and macro clock pin, is at most 350 ps, and its skew is at
most 80 ps. The hand-off includes a table of clock arrival at every macro clock pin and at the flops that exchange data
with it, at SS and FF. The chip's clock tree must deliver ``clk`` to the pin with its own skew budget on top of these.

Each reset may be applied alone. Both resets must be low together at power-up. A reset pulse must last at least two
cycles of its domain's clock, so that the synchronizer and the synchronous resets behind it act.

Scan
====

The block has 16 core-domain chains (``scan_in[15:0]`` to ``scan_out[15:0]``) and one ring-domain chain
(``scan_ring_in`` to ``scan_ring_out``). Each core chain holds about 690 flops and the ring chain 64. The chains invert
at every flop, and the chain report of the build gives each chain's length and parity. ``scan_en`` is the shift enable
and also opens every clock gate. It must be 0 in functional mode. Both clocks shift at 100 MHz, and in shift mode every
port has a 3.0 ns budget, the scan ports against their chain's clock. The macros, the synchronizers and the reset
synchronizers are not in the chains.

Power
=====

The supply pins are on the M9 mesh. The macros draw 3.0 mW per data macro, 1.0 mW per check macro and 0.5 mW per tag
macro, 36 mW for the 24 of one instance. The static drop is kept within 2.5% per rail inside the block, counted from its
own supply pins. The chip's grid drop to those pins adds to this and must be budgeted at chip level, so that the two
together stay within the chip's limit.

Views
=====

The hand-off holds the routed GDS, the LEF abstract, the netlist, the constraints by mode (``func`` and ``shift``), SPEF
and the Liberty timing model. The macros' Liberty is typical only and derated by 10%, so the block's Liberty figures on
macro paths are estimates.
