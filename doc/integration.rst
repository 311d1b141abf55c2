=========================
Madikeri-L1C integration
=========================

The chip carries four instances of ``l1c_pair``, one for each lockstep-capable core pair. Each instance is an L-shaped
hard block whose notch, at the upper right, is left to the cluster's trace and debug unit. Core A abuts the right edge
of the lower arm and core B the top edge of the left arm. The AXI and ACE ports of both caches face the fabric on the
bottom edge, and the ring, ``mismatch`` and scan pins are on the left edge.

These notes give what the chip must provide around the block. The ports and registers are specified in the
Madikeri-L1C interface document, and the budgets are derived in the Madikeri-L1C specification. Figures from a layout
come from the released layout of release 1.2 (commit 64e65ff): route-15, one ``make signoff`` of the current
RTL from a clean clone, with the base flow built at commit c267008 and ``make signoff`` run at commit d384175 (variant
eco, the ECO stage's output). Its sign-off run signoff-r15 reads **SIGNOFF PASS**. The rules for the fabric and the
safety island are those of the same RTL, which checks write responses. The files in ``doc/handoff``, the
clock-arrival table among them, come from the same database.

Outline and orientation
=======================

=============================== ===================================== =============
Item                            Box (um)                              Area (um2)
=============================== ===================================== =============
bounding box                    0-247.32 x 0-239.22                   59,164
notch (trace and debug unit)    x 111.294-247.32, y 119.61-239.22     16,270
block, the L                    lower arm 247.32 x 119.61,            42,894
                                left arm 111.294 x 119.61 above it
=============================== ===================================== =============

The abstract obstructs the two rectangles of the L on every layer and leaves the notch free. The notch edges carry no
pins, and ``make views`` fails if one does.

The block may be placed in R0, MY, MX or R180. Pins on the bottom and top edges are on the vertical layers M5 and M7,
pins on the side edges on the horizontal layers M4 and M6, and the supply straps run horizontally on M8 and vertically
on M9. A rotation by 90 degrees would turn every pin and strap across its layer's direction, so R90, R270 and their
mirrored forms are not allowed. The chip picks the orientation that brings each edge to its neighbour:

=========== =============== ================= ============================ ============================ ============
Orientation Notch           AXI and ACE edge  Core A                       Core B                       Ring, scan
=========== =============== ================= ============================ ============================ ============
R0          upper right     bottom            right edge of the lower arm  top edge of the left arm     left
MY          upper left      bottom            left edge of the lower arm   top edge of the right arm    right
MX          lower right     top               right edge of the upper arm  bottom edge of the left arm  left
R180        lower left      top               left edge of the upper arm   bottom edge of the right arm right
=========== =============== ================= ============================ ============================ ============

Pins
====

The table gives the pins in R0, as the released abstract (route-15) has them. The pins of each span alternate between
its two layers and are spread evenly over it. ``clk`` and ``rst_n`` sit on the bottom edge just left and right of the
inner corner's x.

=================================== ======= ====================== ===========
Span                                Pins    Position (um)          Layers
=================================== ======= ====================== ===========
bottom, B's AXI and ACE             608     x 2.1 to 109.2         M5, M7
bottom, ``clk``                     1       x 111.26 to 111.29     M5
bottom, ``rst_n``                   1       x 112.27 to 112.30     M5
bottom, A's AXI and ACE             608     x 114.4 to 245.2       M5, M7
right edge of the lower arm, core A 179     y 3.2 to 59.6          M4, M6
top edge of the left arm, core B    179     x 3.1 to 55.5          M5, M7
left, ring, ``mismatch``, scan      56      y 10.9 to 108.8        M4, M6
notch edges                         0
=================================== ======= ====================== ===========

``ring_clk`` is the lowest pin of the left edge (y = 10.9 um, M4).

Power
=====

The block has one supply pair, ``VDD`` and ``VSS``. The grid inside has M1 and M2 rails, M5 and M6 straps and an M8 and
M9 mesh, and the block's supply pins are the straps of that mesh. The chip's grid joins them on M8 or M9. It cannot
cross the block on those layers, because the abstract obstructs them over the whole L.

======= ======= ======================================================================
Layer   Net     Straps (R0), as the released abstract has them
======= ======= ======================================================================
M9      VSS     23, vertical, 1.6 um wide, left edges at x = 4.28 + 10.8 k um
M9      VDD     23, vertical, 1.6 um wide, left edges at x = 7.48 + 10.8 k um
M8      VSS     44, horizontal, 1.2 um wide, lower edges at y = 4.48 + 5.4 k um
M8      VDD     43, horizontal, 1.2 um wide, lower edges at y = 7.18 + 5.4 k um
======= ======= ======================================================================

The M9 straps run from y = 1.07 um to the top of their arm: the ten of each net in the left arm to 238.15 um, the
thirteen right of the joint to 118.61 um. The M8 straps run from x = 4.28 um (VSS) or 7.48 um (VDD) to 243.48 um (VSS)
or 246.68 um (VDD) in the lower arm, and to 108.48 um (VSS) or 106.28 um (VDD) in the left arm; the VSS strap at
y = 117.88 um, 1.7 um below the notch, also stops at 108.48 um.

The macros' power is what their Liberty models and the specification's per-macro figures give (3.0 mW per data
macro, 1.0 mW per check macro and 0.5 mW per tag macro), so it is an estimate. On the workload run at TT, sign-off
(signoff-r15) read 125.0 mW for the whole block, 108.1 mW of it in the macros, about 179 mA per rail at 0.7 V, so the
four instances draw about 0.71 A.

The static drop limit of 2.5% per rail covers the whole path from the chip's supply to the cells, and the drops of the
chip's grid and of the block add. Sign-off judges the block alone, fed at its own M9 pins as ideal supplies, against
2.5%. The share that the block uses is therefore its sign-off figure d, and the chip's grid may add at most 2.5% - d
from its supply to the block's pins.

=========== ==================================== ======================================
Rail        Block's drop d (signoff-r15)         Left to the chip's grid
=========== ==================================== ======================================
VDD         1.24% (8.68 mV), at A's way-1 tag      1.26% (about 8.8 mV at 0.7 V)
VSS         1.33% (9.29 mV), at A's way-0 tag      1.17% (about 8.2 mV at 0.7 V)
=========== ==================================== ======================================

The chip's grid must bring each rail to the block's M9 pins with no more than that drop, at the four instances' 0.71 A.

Clock
=====

``clk`` runs at 800 MHz (1.25 ns) in functional mode and at 10 ns in shift mode. ``ring_clk`` runs at 200 MHz, is
asynchronous to ``clk``, and also runs at 10 ns in shift mode. The block builds its own core tree from the ``clk`` pin
to 12,510 flops and the 32 macro clock pins (each check macro has ``rclk`` and ``wclk``).

The specification's limits are 350 ps of insertion delay from the ``clk`` pin to every sink and 80 ps of skew over the
core-domain flops and the macro clock pins. The released layout meets both at SS and FF on sign-off's extraction
(route-15, own clock table in ``make signoff``):

====== ================= ================== ================= ============= ==============
Corner Flops (ps)        Macro pins (ps)    Mean of flops     Skew (ps)     Insertion (ps)
====== ================= ================== ================= ============= ==============
SS     277.8 to 342.8    302.8 to 347.5     310.5             69.8          347.5
FF     188.1 to 254.7    199.4 to 243.5     213.7             66.6          254.7
====== ================= ================== ================= ============= ==============

These are late arrivals with the constraints' derates, from the clock-arrival table of the hand-off
(``doc/handoff/clock_arrival.rst``), which lists every macro clock pin and the flops that exchange data with it at both
corners; the flop range and mean are taken from the same run's full table of sinks. The SRAM models are typical only,
so the figures at the macro pins are estimates. At SS the latest sink is the ``clk`` pin of cache B's data macro of
way 0, and the earliest and the latest flops (277.8 and 342.8 ps) are both in cache A's line-buffer row 1. At FF the
latest sink is that same line-buffer flop, and the earliest are three flops of cache A's line-buffer walk rows.

The chip must treat the ``clk`` pin as a sink whose own insertion is the block's mean arrival, 310.5 ps at SS and 213.7
ps at FF over the flops. It delivers ``clk`` to the pin that much earlier than to its own registers that exchange data
with the block (the core pair, the fabric port and the safety island). Sign-off's own clock-arrival figure, the mean
from which the constraints pick the reference register of the port budgets, is taken over another set of sinks and reads
288.5 ps at SS and 198.9 ps at FF (signoff-r15). These notes have not reconciled the two means. The Liberty view carries
the block's range as ``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk`` (244.9 and 324.0 ps at SS, 168.4 and
239.0 ps at FF, rising edge). The Liberty view is written without a driving cell on the ports (see Views), so its range
does not equal the table's, which counts the constraints' ``BUFx2_ASAP7_75t_L`` driver. The chip's tree adds its own
skew to the pin on top of the block's.

The macros were planned to be clocked about 30 ps earlier than the flops around them, so that the flop-to-macro paths
meet the macros' 55 ps input hold without buffers. Route-15 does not have that offset. Counted against the mean
arrival of the flops that exchange data with it, a macro clock pin is on average 10.7 ps later at SS (from 40.3 ps
later to 6.5 ps earlier over the 32 pins) and 0.4 ps earlier at FF (from 33.7 ps later to 21.0 ps earlier). Cache
B's data macros lag their flops the most. Sign-off's hold check passes at every corner all the same, by 5.9 ps at FF
(signoff-r15). The offset is internal and needs nothing from the chip.

Port budgets
============

Every port budget is the external delay that the block allows for, counted from the mean clock arrival at the block's
registers. The constraints express this with ``-reference_pin`` on the register whose arrival is nearest that mean,
at each corner. The chip must meet the budgets with its own registers clocked in line with that mean, as the section
above describes. Every port is registered inside the block.

=================================== ============ ======================= ==================
Ports                               Clock        Budget, functional mode Budget, shift mode
=================================== ============ ======================= ==================
``core_*``                          ``clk``      440 ps in and out       3.0 ns
``axi_*``, ``ace_*``                ``clk``      625 ps in and out       3.0 ns
``mismatch``                        ``clk``      680 ps                  3.0 ns
``ring_in_*``, ``ring_out_*``       ``ring_clk`` 2.0 ns in and out       3.0 ns
``scan_in*``, ``scan_out*``         ``clk``      375 ps                  3.0 ns
``scan_ring_in``, ``scan_ring_out`` ``ring_clk`` 1.5 ns                  3.0 ns
=================================== ============ ======================= ==================

The minimum external delay is 0 on every port. The block meets hold for an input that changes right at the mean clock
arrival, and a register of the chip that captures an output of the block must meet hold on the Liberty view's minimum
delays. The budgets assume that every input, clocks and resets included, is driven by a ``BUFx2_ASAP7_75t_L``, that
each core output drives 2 fF and that every other output drives 4 fF. The chip must buffer a longer wire near the pin.

Resets
======

=============== ================================================================================================
Port            Use
=============== ================================================================================================
``rst_n``       core-domain reset, active low, asserted asynchronously, released inside by a synchronizer
``ring_rst_n``  ring-domain reset, the same for the ring domain
=============== ================================================================================================

Each reset may be applied alone. Both must be low together at power-up, and a reset pulse must last at least two cycles
of its domain's clock, so that the synchronizer and the synchronous resets behind it act. The two releases may come in
either order, and before or after the other domain's clock starts. While a reset is low, every valid and ready output of
its domain is low at once, so no port accepts a transfer while the logic behind it is in reset. The interface document,
section Resets, gives the outcome at every port and the first cycle after each reset.

* A core reset alone empties both caches, the line buffers and the store buffers, returns to split mode and abandons a
  mode change in progress. It also abandons every outstanding AXI and ACE transaction, so **the fabric's side of both
  ports must be reset with** ``rst_n``. A fabric that kept them open would wait for ever or deliver stale beats into a
  new entry. The ring keeps passing frames, and a ring request that reaches the core domain during the reset is
  answered when it ends.
* A ring reset alone resets the ring node, drops a request that the core domain has not yet seen and leaves the caches
  and the mode in force running. The ring must be idle when ``ring_rst_n`` is released.

Fabric
======

Each cache is an ACE master with its own port, and the interconnect treats the two ports as two masters in split mode.

* The block issues only ReadNotSharedDirty, ReadUnique and WriteBack, always for a whole line with the fixed fields of
  the interface document. The fabric may return any read response that ACE permits for each of them.
* The fabric must accept the W beats of a started write burst without waiting for a snoop response from the same cache,
  because a cache sends no CD beat while one of its W bursts is open.
* The first W beat of a write-back follows its AW handshake.
* ``bresp`` is checked. A WriteBack answered with SLVERR or DECERR is not retried: its line's dirty
  data may be lost, and the failure is counted in the cache's WriteBack error record, read over the ring, and pulses
  ``mismatch`` three cycles after the B handshake, in either mode (interface document, Write responses). A snoop or a
  core access that waited for the failed WriteBack is answered as if memory held the line (specification, Known
  gaps), so the fabric should still report write errors of its own to the safety island.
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
   before any data at once from the array, and holds one that comes after the first beat until the line is installed
   and the accesses that waited on the read have been replayed (interface document, Snoop against a fill).
4. The fabric uses the CD data whenever DataTransfer is set. A read snoop answered from a line on its way to memory
   carries DataTransfer with PassDirty 0, and memory is stale until the WriteBack lands.

Mode change
-----------

A mode change holds the core ports, drains the reads, holds the snoops, writes back every dirty line and swaps cache B's
inputs. The fabric sees this sequence:

1. The walk starts in the fourth cycle and issues up to 256 WriteBacks on port A, and on port B too when lockstep is
   entered, beside the reads that are still draining.
2. Snoops are answered until both caches have no read outstanding. A snoop accepted while the walk runs, other than
   DVM and the unused codes, which get 0 at once, is answered only after every WriteBack that the walk has issued has
   its write response.
3. Then ``acready`` stays low on both ports until the new mode is in force.

**During a mode change the fabric must complete this block's write-backs without snooping this block**, since those
snoops are not taken until the change ends. It must also return the write responses without waiting for a snoop answer
from this block.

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
* After a ring reset, a request whose response has not arrived is sent again. A write may then be performed twice, which
  matters only for INJECT_FILL and INJECT_ARRAY, since they may be armed a second time.
* The cores should have no accesses outstanding when a mode change is requested. With more misses outstanding than the
  line buffers hold at once, the change can exceed the 1,100-cycle bound (see the specification, section Mode-change
  bound).
* A mode change is requested by writing CTRL after STATUS bit 1 (busy) reads 0. The change has ended when bit 1 reads 0
  again, and bit 0 then gives the mode in force. A write to CTRL during a change is answered but ignored.
* After a mismatch in lockstep, the safety software reads MISMATCH_ADDR and MISMATCH_COUNT and leaves lockstep by
  writing CTRL to 0. The change does not depend on cache B, so it completes even when B has diverged.
* After a ``mismatch`` pulse, the safety software also reads STATUS bits 3 and 4, since a failed WriteBack pulses the
  same pin. It clears a cache's WriteBack error record by writing back the count that it read from WB_ERROR_A or
  WB_ERROR_B; a write that carries another count is ignored, so a failure between the read and the write is not lost.

Frames for other nodes pass with one ``ring_clk`` cycle of delay. A request to this node is answered after the crossing
into the core domain and back, a few ring cycles.

Safety output
=============

``mismatch`` is a pulse of one core cycle for each mismatching compare and for each failed WriteBack of either cache's
own port, launched from a flop. The safety island at the die edge must capture it on ``clk`` within the 680 ps output
budget. The flag comes 5 cycles after A's beat at the port, and 3 cycles after the B handshake of a failed WriteBack.
The counts, the sticky flags and the first lines of both kinds of record stay readable over the ring until cleared.

Scan
====

The block has 16 core-domain chains (``scan_in[15:0]`` to ``scan_out[15:0]``) and one ring-domain chain
(``scan_ring_in`` to ``scan_ring_out``), all on the left edge. In the released layout (route-15) ten core chains
hold 782 flops and six hold 781 (12,506 in all), and the ring chain holds 62. The chain report of the build gives
each chain's length, first and last flop.

* Every flop is an SDFH flop that shifts through its inverting output, so a chain of odd length delivers its input
  inverted. The test program must take each chain's parity from the chain report.
* ``scan_en`` is the shift enable and also the test enable of every clock gate. It must be 0 in functional mode.
* Both clocks shift at 100 MHz, and in shift mode every port has a 3.0 ns budget, the scan ports against their chain's
  clock. The core chains shift on ``clk`` and the ring chain on ``ring_clk``.
* The macros, the synchronizers and the reset synchronizers are not in the chains, so the SRAMs need their own test.

Views
=====

``make views`` writes every view from the final database of the variant that ``make signoff`` judged, into
``build/views``, with a manifest naming the run, the database and its checksum, and the commit of the scripts. ``make
handoff`` copies the small text views into ``doc/handoff``, where they are committed. Those in ``doc/handoff`` come from
the released run, route-15 (``make signoff`` from a clean clone, base flow at c267008 and ``make signoff`` at
d384175, variant eco, signoff-r15); its manifest gives the database's checksum and a short checksum of every view.

=============================== ======================================= ============================================
View                            File                                    Notes
=============================== ======================================= ============================================
abstract                        ``doc/handoff/l1c_pair.lef``            L outline as obstructions on every layer,
                                                                        signal pins by edge, M8 and M9 supply pins
SDC, functional and shift mode  ``doc/handoff/l1c_pair_func.sdc``,      as sign-off reads them, ``scan_en`` held
                                ``doc/handoff/l1c_pair_shift.sdc``      by case analysis, one command per group of
                                                                        ports
clock-arrival table             ``doc/handoff/clock_arrival.rst``       SS and FF, every macro clock pin and its
                                                                        exchanging flops
routed GDS                      ``build/views/l1c_pair.gds``
netlists                        ``build/views/l1c_pair.v``,             without physical cells, and with every
                                ``build/views/l1c_pair_power.v``        cell and the supply pins
SPEF at SS and FF               ``build/views/l1c_pair_slow.spef``,     sign-off's extraction of each corner when
                                ``build/views/l1c_pair_fast.spef``      it judged the same database, else the
                                                                        views' own, one file for both (ASAP7 has one
                                                                        set of extraction rules)
Liberty at SS and FF            ``build/views/l1c_pair_slow.lib``,      the block's own timing on that extraction,
                                ``build/views/l1c_pair_fast.lib``       each corner in a session of its own
=============================== ======================================= ============================================

* The Liberty views are written without any driving cell on the inputs, because the timing model counts a port's
  driving cell into its arcs and the chip times its own driver as well. With the ``BUFx2_ASAP7_75t_L`` of the
  constraints, the hold arcs of the ``clk`` inputs of route-4 (an earlier layout, the one measured for this) read 10.8 ps less on average at SS (3.9 to 88.1 ps) and
  4.4 ps less at FF, so that much hold would have been hidden. The setup and hold arcs are single values taken at an
  ideal input slew, and the output arcs are tables over the load.
* The macros' Liberty is typical only and derated by 10%, so the block's Liberty figures on macro paths are estimates.
* The SDC names an internal register as the reference pin of its port budgets. It serves the block's own timing. At the
  chip level the block is timed by its Liberty view.
