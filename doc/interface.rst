======================
Madikeri-L1C interface
======================

The block ``l1c_pair`` contains two L1 data caches, A and B. Each has a 64-bit load/store port toward its core and an
AXI4 port of 128 bits with the ACE read, write and snoop extensions toward the coherent fabric. A register ring on its own
clock controls the mode, reads the error records and injects errors for self-test. In split mode the two caches are
independent coherent masters. In lockstep mode cache A serves core A and the fabric, cache B repeats A's work two cycles
later, and ``mismatch`` reports any difference between them.

This document gives what is seen at the ports and in the registers. The internal design, the budgets and the mode-change
bound are derived in the Madikeri-L1C specification.

Ports
=====

Every functional port is sampled or launched on the rising edge of its clock. The budget is the external delay that the
block allows for, counted from the mean clock arrival at the block's registers. An input budget is the delay before the
pin, and an output budget is the delay after it. The letter x stands for a or b, and both caches have the full set.

.. table:: Port groups

   ===================== ========== ============ ==================================== ===========================
   Group                 Clock      Budget (ps)  Edge                                 Pins
   ===================== ========== ============ ==================================== ===========================
   core request, x       clk        440 in/out   A right edge of the lower arm,       110 each
                                                 B top edge of the left arm
   core response, x      clk        440 out      as the request                       69 each
   AXI, x                clk        625 in/out   bottom, B left of clk, A right       429 each
   ACE snoop, x          clk        625 in/out   bottom, beside the same cache's AXI  179 each
   safety                clk        680 out      left                                 1
   register ring         ring_clk   2000 in/out  left                                 18
   scan, core chains     clk        3000 in/out  left                                 33
                                    shift, 375
                                    func
   scan, ring chain      ring_clk   3000 in/out  left                                 2
                                    shift, 1500
                                    func
   clocks and resets     none       none         ``clk``, ``rst_n`` bottom below the  4
                                                 inner corner, ``ring_clk``,
                                                 ``ring_rst_n`` left
   ===================== ========== ============ ==================================== ===========================

The block has 1,632 pins. The parameters are ``LINE_BUFFERS`` (line-buffer entries per cache, 2 by default, 2 to 6
accepted) and ``RING_NODE`` (the ring node number, 1 by default).

Clocks, resets and scan
-----------------------

==================== ===== ===== =============================================================================
Port                 Dir   Width Meaning
==================== ===== ===== =============================================================================
``clk``              in    1     core clock, 1.25 ns in functional mode, 10 ns in shift mode
``rst_n``            in    1     core-domain reset, active low, asserted asynchronously
``ring_clk``         in    1     ring clock, 5.0 ns, asynchronous to ``clk``, 10 ns in shift mode
``ring_rst_n``       in    1     ring-domain reset, active low, asserted asynchronously
``scan_en``          in    1     scan shift enable, also the test enable of every clock gate, 0 in functional mode
``scan_in``          in    16    inputs of the 16 core-domain chains
``scan_out``         out   16    outputs of the 16 core-domain chains
``scan_ring_in``     in    1     input of the ring-domain chain
``scan_ring_out``    out   1     output of the ring-domain chain
==================== ===== ===== =============================================================================

The resets are asynchronous inputs without a budget. The constraints bound their paths to one period of their domain's
clock (1,250 ps for ``rst_n``, 5,000 ps for ``ring_rst_n``). ``scan_en`` is held by case analysis in each mode. The scan
outputs are tied low in the RTL and driven by the last flop of their chain after scan insertion, so they keep a budget
in functional mode as well. In shift mode every other port also has a budget of 3,000 ps against its clock.

The budgets assume that every input, clocks and resets included, is driven by a ``BUFx2_ASAP7_75t_L``, that each core
output drives 2 fF and that every other output drives 4 fF.

Core request and response
-------------------------

======================== ===== ===== ==========================================================================
Port                     Dir   Width Meaning
======================== ===== ===== ==========================================================================
``core_x_req_valid``     in    1     request valid
``core_x_req_ready``     out   1     the cache takes the request in this cycle if valid is high
``core_x_req_id``        in    3     request tag, returned with the response
``core_x_req_addr``      in    32    byte address, doubleword aligned (bits 2 to 0 are zero)
``core_x_req_write``     in    1     1 for a store, 0 for a load
``core_x_req_wdata``     in    64    store data, byte i in bits 8i+7 to 8i
``core_x_req_strb``      in    8     store byte enables, ignored for loads
``core_x_rsp_valid``     out   1     response valid for one cycle, with no ready
``core_x_rsp_id``        out   3     the request's id
``core_x_rsp_rdata``     out   64    load data
``core_x_rsp_error``     out   1     the access met an uncorrectable error or a fabric error
======================== ===== ===== ==========================================================================

AXI memory port
---------------

The constant fields are driven as listed whenever the channel's valid is high.

======================== ===== ===== ==========================================================================
Port                     Dir   Width Meaning
======================== ===== ===== ==========================================================================
``axi_x_awvalid``        out   1     write address valid
``axi_x_awready``        in    1
``axi_x_awid``           out   4     entry index for a victim, 4'hF for a mode-change write-back
``axi_x_awaddr``         out   32    line address, bits 5 to 0 zero
``axi_x_awlen``          out   8     3 (four beats)
``axi_x_awsize``         out   3     4 (16 bytes)
``axi_x_awburst``        out   2     2'b01 (INCR)
``axi_x_awlock``         out   1     0
``axi_x_awcache``        out   4     4'b1111
``axi_x_awprot``         out   3     0
``axi_x_awsnoop``        out   3     3'b011 (WriteBack)
``axi_x_awdomain``       out   2     2'b01 (inner shareable)
``axi_x_awbar``          out   2     0
``axi_x_wvalid``         out   1     write data valid
``axi_x_wready``         in    1
``axi_x_wdata``          out   128   line data, beat k holds bytes 16k to 16k+15
``axi_x_wstrb``          out   16    all ones
``axi_x_wlast``          out   1     high on the fourth beat
``axi_x_bvalid``         in    1     write response valid
``axi_x_bready``         out   1     tied high (low only in reset)
``axi_x_bid``            in    4
``axi_x_bresp``          in    2     SLVERR and DECERR fail the WriteBack (Write responses)
``axi_x_arvalid``        out   1     read address valid
``axi_x_arready``        in    1
``axi_x_arid``           out   4     line-buffer entry index
``axi_x_araddr``         out   32    line address, bits 5 to 0 zero
``axi_x_arlen``          out   8     3
``axi_x_arsize``         out   3     4
``axi_x_arburst``        out   2     2'b01 (INCR)
``axi_x_arlock``         out   1     0
``axi_x_arcache``        out   4     4'b1111
``axi_x_arprot``         out   3     0
``axi_x_arsnoop``        out   4     4'b0011 (ReadNotSharedDirty) or 4'b0111 (ReadUnique)
``axi_x_ardomain``       out   2     2'b01 (inner shareable)
``axi_x_arbar``          out   2     0
``axi_x_rvalid``         in    1     read data valid
``axi_x_rready``         out   1     tied high (low only in reset)
``axi_x_rid``            in    4
``axi_x_rdata``          in    128   line data, beat k holds bytes 16k to 16k+15
``axi_x_rresp``          in    4     {IsShared, PassDirty, RESP}
``axi_x_rlast``          in    1
``axi_x_rack``           out   1     read acknowledge
``axi_x_wack``           out   1     write acknowledge
======================== ===== ===== ==========================================================================

ACE snoop port
--------------

======================== ===== ===== ==========================================================================
Port                     Dir   Width Meaning
======================== ===== ===== ==========================================================================
``ace_x_acvalid``        in    1     snoop address valid
``ace_x_acready``        out   1
``ace_x_acaddr``         in    32    snooped address, the line is bits 31 to 6
``ace_x_acsnoop``        in    4     snoop type
``ace_x_acprot``         in    3     ignored
``ace_x_crvalid``        out   1     snoop response valid
``ace_x_crready``        in    1
``ace_x_crresp``         out   5     {WasUnique, IsShared, PassDirty, Error, DataTransfer}
``ace_x_cdvalid``        out   1     snoop data valid
``ace_x_cdready``        in    1
``ace_x_cddata``         out   128   line data, beat k holds bytes 16k to 16k+15
``ace_x_cdlast``         out   1     high on the fourth beat
======================== ===== ===== ==========================================================================

Safety and register ring
------------------------

======================== ===== ===== ==========================================================================
Port                     Dir   Width Meaning
======================== ===== ===== ==========================================================================
``mismatch``             out   1     one-cycle pulse per mismatching compare or failed WriteBack
``ring_in_valid``        in    1     ring byte valid
``ring_in_data``         in    8     ring byte
``ring_out_valid``       out   1     ring byte valid
``ring_out_data``        out   8     ring byte
======================== ===== ===== ==========================================================================

Core port
=========

A request is accepted in the cycle in which ``core_x_req_valid`` and ``core_x_req_ready`` are both high at the rising
edge of ``clk``. We call it cycle 0. The core keeps valid high and the fields stable until the request is accepted. All
accesses are cacheable. A load returns the whole doubleword at ``req_addr`` and ignores ``req_strb``. A store writes the
bytes whose strobe is set, and at least one strobe bit must be set.

Every accepted request gets exactly one response, a cycle with ``rsp_valid`` high and the request's id. A load's response
carries the data. A store's response is an acknowledgement, and its ``rsp_rdata`` is not specified. The core accepts a
response in every cycle.

The core may have up to eight requests in flight, one for each id. It must not issue a request with an id whose response
it has not yet received. Responses can return in any order, so a hit can complete ahead of an older miss.

The hit latency is 4 cycles. A load to a line held in SC, UC or UD, accepted in cycle 0, has its response in cycle 4
unless the line is held in a line-buffer entry, an earlier request to the line is parked, or a tag in its set needs a
scrub. A load whose doubleword was just written by a store, or lies in a row held in the store buffer, returns the
merged data with the same latency. A store to a line held in UC or UD also responds in cycle 4, except when it finds
every store-buffer row busy and is replayed.

Load hits stream at one per cycle. Stores stream at one per cycle while consecutive stores go to rows of different ways.
``req_ready`` drops for a few cycles when another user needs the arrays (a fill's tag write, a snoop lookup or a snoop's
data read, a fill whose rows have waited behind buffered stores, a drain of a full store buffer). It stays low while every line-buffer entry is busy and while a mode change
is in progress. An accepted request never waits for such a user.

A miss takes a line-buffer entry, reads the line from the fabric and is replayed once the line is installed. A miss that
finds no free entry waits inside the cache and takes the next entry that frees, so up to eight misses can be outstanding
while at most ``LINE_BUFFERS`` reads are open on the fabric. A store to a line held in SC first invalidates the cache's
own copy and then reads the line with ReadUnique.

Errors
------

``rsp_error`` is set, and ``rsp_rdata`` is not specified, in these cases:

* a load whose doubleword holds an uncorrectable error,
* an access that waited for the scrub of an uncorrectable tag in its set (the way is invalidated),
* an access whose fill returned an error response (the line is not installed).

A store into a doubleword that holds an uncorrectable error completes without ``rsp_error``. Unless it sets all eight
strobe bits, the doubleword stays uncorrectable, and the next load of it gets ``rsp_error``. A correctable error is
corrected in the returned data and reported only in the ring's ECC counters. The ECC rules are given in the
specification, section Error correction.

AXI and ACE usage
=================

Transactions
------------

The block issues only these transactions, always for one whole 64-byte line.

================== ================= =========== =============================================================
Transaction        Channel           Snoop code  Used for
================== ================= =========== =============================================================
ReadNotSharedDirty AR                4'b0011     a load miss
ReadUnique         AR                4'b0111     a store to a line in I or SC (after the own copy is
                                                 invalidated)
WriteBack          AW, W             3'b011      a dirty victim, and every dirty line in a mode change's walk
================== ================= =========== =============================================================

``arid`` is the index of the line-buffer entry that owns the read, so at most ``LINE_BUFFERS`` reads are outstanding.
The first W beat of a write-back comes at the earliest in the cycle after its AW handshake.
``awid`` is the entry index for a victim and 4'hF for a walk write-back. The walk's write-backs therefore share one id,
and the ordering that AXI then imposes on their responses is harmless. ``rready`` and ``bready`` are high whenever the
core domain is out of reset, because every outstanding transaction owns its buffer.

Read responses
--------------

The four R beats of a read arrive in ascending address order, the first beat holding bytes 0 to 15 of the line. The state
in which the line is installed follows ``rresp[3:2]``.

=============== =============== ================== ===================================================
IsShared        PassDirty       ReadNotSharedDirty ReadUnique
=============== =============== ================== ===================================================
0               0               UC                 UC, a store then makes it UD
0               1               UD                 UD
1               0               SC                 error
1               1               error              error
=============== =============== ================== ===================================================

A read whose beats carry ``rresp[1:0]`` other than 2'b00, or whose response is marked error in the table, is an error.
The line is not installed, the access that missed gets ``rsp_error``, and other accesses that waited for the entry are
replayed and miss again. The read is acknowledged as usual.

Acknowledgements
----------------

``axi_x_rack`` is high for one cycle in the cycle after the last R beat of each read is accepted, errored reads included.
``axi_x_wack`` is high for one cycle in the cycle after each B handshake, failed WriteBacks included.

Write responses
---------------

A WriteBack whose response carries ``bresp`` SLVERR (2'b10) or DECERR (2'b11) has failed, and memory may not hold the
line. OKAY and EXOKAY are successes. The block retries nothing. A victim's entry is released as after OKAY, and the
walk counts the response like any other, so the mode change completes in the same cycles. The line's dirty data may
therefore be lost, and the failure is reported to software in the cache's WriteBack error record and to the safety
island on ``mismatch``, in either mode.

========================================================== =========
Event                                                      Cycle
========================================================== =========
B handshake with SLVERR or DECERR at the port              h
record updated (a ring read performed from h + 2 sees it)  h + 1
``mismatch`` high                                          h + 3
========================================================== =========

The record of each cache holds a flag (STATUS bit 3 for cache A, bit 4 for cache B), a count saturating at 127
(WB_ERROR_A, WB_ERROR_B) and the first failure since the last clear (WB_LINE_A, WB_LINE_B). A victim's failure is
recorded with its line, which the entry still holds in cycle h + 1 (the entry is free from h + 2). The walk's
WriteBacks share one id, and the walk does not bound how many of them are outstanding, so the block keeps no line for
them. A failed walk WriteBack is recorded with the walk bit set and the line field zero.

Each record takes only the failures of its own port. In lockstep, cache B's B transfers are copies of port A's, and
those copies are neither recorded in B's record nor pulsed, so a failure in lockstep is reported once, by cache A. The
source is taken in the cycle of B's handshake. During a change into lockstep each cache walks to its own port and
reports its own failures, even when the pulse comes after the swap. Leaving lockstep, cache B walks on copies of A's
inputs until the swap, and only A reports.

A clearing write must carry the count that it clears. Software reads WB_ERROR_x and WB_LINE_x, writes the count back
to WB_ERROR_x, and reads WB_ERROR_x again. A failure after the read leaves the count unequal, so the write is ignored
and the next read shows the failure. The mismatch records (STATUS bit 2, MISMATCH_COUNT and MISMATCH_ADDR) count
compares and lockstep errors only, and a failed WriteBack's pulse joins them at the pin.

Snoops
------

Each AC transfer gets one CR transfer, and the CR transfers follow the order of the AC handshakes. A response with
DataTransfer set is followed by four CD beats in ascending address order, ``cdlast`` on the fourth. CD transfers keep
the order of their snoops. The CR transfer and the CD beats of one snoop may come in either order.

The response depends on the snoop and on the line's state in the array. ``crresp`` is given as a hexadecimal value of
{WasUnique, IsShared, PassDirty, Error, DataTransfer}, followed by the state that the line takes.

=================================== ========== =========== =========== ===========
Snoop (``acsnoop``)                 I          SC          UC          UD
=================================== ========== =========== =========== ===========
ReadOnce (0000)                     00, I      09, SC      19, UC      19, UD
ReadShared (0001), ReadClean        00, I      09, SC      19, SC      1D, SC
(0010), ReadNotSharedDirty (0011)
ReadUnique (0111), CleanInvalid     00, I      00, I       10, I       15, I
(1001)
CleanShared (1000)                  00, I      08, SC      18, UC      1D, UC
MakeInvalid (1101)                  00, I      00, I       10, I       10, I
any other code, DVM included        00         00          00          00
=================================== ========== =========== =========== ===========

A snoop to a line that is held in a write-back entry, a dirty line on its way to memory, is answered in one of two
ways.

* ReadOnce, ReadShared, ReadClean and ReadNotSharedDirty are answered from the entry with ``crresp`` 09 (DataTransfer
  and IsShared) and the entry's data, whether or not the WriteBack has been issued, as often as they come. PassDirty is
  0 because the WriteBack takes the dirty data to memory, and WasUnique is 0 because an earlier answer may have left
  another master a copy.
* ReadUnique, CleanInvalid, CleanShared and MakeInvalid wait until the entry's write response, and are then answered
  from the array, in which the line is invalid (``crresp`` 00, no data).

The entry keeps the line until its write response and the last CD beat of every snoop that it answers. A snoop that
arrives while the entry is still reading the line's rows from the array waits for them.

A snoop to a line held in a fill entry that has received no read data yet is answered from the array, in which the line
is invalid, so ``crresp`` is 0. Once the first R beat of the fill has been accepted, the snoop waits as given under
Where requests meet, Snoop against a fill.

When the snoop data hold an uncorrectable doubleword, the Error bit (1) is added to ``crresp`` and the CD beats carry the
data as read. The line address is recorded in POISON_A or POISON_B.

Lockstep at the ports
=====================

While lockstep is in force, the ports behave as follows.

* Core A and port A work as in split mode.
* Cache B receives a two-cycle-delayed copy of every input of cache A, from core A and from port A (request fields and
  valid, R, B and AC channels, and every ready).
* ``core_b_req_ready`` and ``core_b_rsp_*`` carry cache B's own outputs, so they repeat core A's two cycles later. The
  inputs ``core_b_req_*`` are ignored.
* Every valid output of AXI port B is low, and so are ``axi_b_rready``, ``axi_b_bready``, ``axi_b_rack`` and
  ``axi_b_wack``. The payload outputs are not specified.
* ACE port B answers every snoop at once with ``crresp`` 0 and no data, except while a mode change holds snoops.
  ``acready`` is high while no answer is pending, and ``crvalid`` rises in the cycle after the AC handshake and stays
  high until ``crready``. Port B thus takes at most one snoop every two cycles.
* ``mismatch`` pulses for one cycle for each compare that finds a difference between A's and B's fill beats, eviction
  beats or channel valids, and for each uncorrectable data error or tag error in either cache. It also pulses for
  each failed WriteBack, in lockstep and in split mode (section Write responses).

The mismatch pulse comes 5 cycles after the R handshake of A's beat at the port, and 4 cycles after a W or CD handshake
(the specification's limit is 6).

Register ring
=============

Frames
------

The ring carries six-byte frames on ``ring_clk``, one byte per cycle with ``ring_in_valid`` high on six consecutive
cycles. A frame begins at the first valid byte after an idle cycle or after the sixth byte of the previous frame, so
frames may follow each other directly.

====== ===================================================================
Byte   Content
====== ===================================================================
0      {cmd[1:0], node[5:0]}
1      register word address
2 to 5 data bits 7:0, 15:8, 23:16, 31:24
====== ===================================================================

======= =================
``cmd`` Frame
======= =================
2'b00   read request
2'b01   write request
2'b10   read response
2'b11   write response
======= =================

A response frame, or a request whose node field is not ``RING_NODE``, leaves on ``ring_out`` one ``ring_clk`` cycle after
it arrives, unchanged. A request to this node is consumed, performed in the core domain, and answered by a response frame
with the same node and address. A read response carries the register's value, and a write response carries the value
written. The ring master has at most one request outstanding on the whole ring, so the response never meets a passing
frame. A request to this node that arrives while the node is still busy with another is consumed and dropped without a
response.

The request crosses to the core domain by a four-phase handshake, which works at any ratio of the two clocks. A request
that reaches the core domain while ``clk`` is stopped is performed and answered when ``clk`` runs again.

Registers
---------

Registers are 32 bits wide. Bits not listed read 0 and ignore writes. Every register except CTRL is in the core domain and
is reset by ``rst_n``. CTRL's readback is in the ring domain and is reset by ``ring_rst_n``. It takes a written value
when the core domain acknowledges the write.

======= ================ =============== ======================================================================
Address Name             Access          Content
======= ================ =============== ======================================================================
0x00    ID               RO              32'h4C314302
0x01    CTRL             RW              bit 0 target mode (1 lockstep). A write sends a mode request with
                                         this target. A read returns the last value written.
0x02    STATUS           RO              bit 0 mode in force (1 lockstep), bit 1 mode change busy, bit 2
                                         mismatch seen since the last clear, bit 3 failed WriteBack of cache A
                                         since the last clear, bit 4 the same for cache B
0x03    MISMATCH_COUNT   RO, write       bits 15:0 count of mismatch pulses, failed WriteBacks' pulses not
                                         counted, saturating at 65,535. A write
                         clears          clears the count, STATUS bit 2 and MISMATCH_ADDR.
0x04    MISMATCH_ADDR    RO              {line, 6'b0} of the first mismatching compare since the last clear,
                                         the line of A's fill beat, else B's fill beat, else A's eviction
                                         beat, else B's, and zero when the compare held no beat. A lockstep
                                         error counts as a compare of its cycle: the line of a beat compared
                                         in that cycle, or zero.
0x05    ECC_A            RO, write       cache A: bits 7:0 data corrected, 15:8 data uncorrectable, 23:16 tag
                         clears          corrected, 31:24 tag uncorrectable, each saturating at 255
0x06    ECC_B            RO, write       the same for cache B
                         clears
0x07    POISON_A         RO, write       {line, 5'b0, valid}: the last write-back or snoop data of cache A that
                         clears          carried an uncorrectable doubleword
0x08    POISON_B         RO, write       the same for cache B
                         clears
0x09    INJECT_FILL      RW              bits 6:0 bit number, bit 8 arm. In lockstep the next R beat copied to
                                         cache B has that bit inverted. Arm reads 0 once done.
0x0A    INJECT_ARRAY     RW              bits 6:0 bit number, bit 8 arm, bit 9 target (0 data, 1 tag), bit 10
                                         cache (0 A, 1 B). The next array write of that kind in that cache, as
                                         chosen below, has the bit inverted as stored. Arm reads 0 once done.
0x0B    MODE_CYCLES      RO              bits 15:0 core cycles of the last completed mode change, saturating
0x0C    WB_ERROR_A       RO, write       cache A: bits 6:0 count of failed WriteBacks, saturating at 127. A
                         clears          write whose bits 6:0 equal the count clears the count, STATUS bit 3
                                         and WB_LINE_A. Other writes change nothing.
0x0D    WB_LINE_A        RO              {line, 4'b0, walk, valid} of cache A's first failed WriteBack since
                                         the last clear. For a walk WriteBack the line field is zero.
0x0E    WB_ERROR_B       RO, write       the same for cache B, with STATUS bit 4 and WB_LINE_B
                         clears
0x0F    WB_LINE_B        RO              the same for cache B
======= ================ =============== ======================================================================

Unknown addresses read 0, ignore writes, and still get a response.

A write to CTRL sends a mode request to the sequencer. A request for the mode already in force completes at once and
changes nothing, MODE_CYCLES included. The CTRL readback is the last target written, which is not always the mode in
force (STATUS bit 0).

INJECT_ARRAY's data target inverts bit n (bits 6:0, 0 to 127) of the 128-bit data row after its check bytes have been
computed, so the doubleword that holds bit n reads back with a single-bit error. A store rewrites the other doubleword
of its row as read, so a second injection into that doubleword, made on a store to its neighbour, gives a double error.
Where several rows wait to be written, the bit goes into the write of the oldest of them, or of the fill row when no
buffered row can be written, so one row takes it, and it waits while loads and stores keep reading that row's way.
The tag target inverts bit n (bits 4:0, 0 to 27) of the 28-bit tag word as stored, check bits included. With bit 6 set
it also inverts bit n + 1 in the same write, which makes a double error, and bit 5 is ignored. Tag bit numbers above 27
are reserved. INJECT_FILL acts only in lockstep and stays armed until then. Writing a register with arm 0 disarms it,
and a write in the cycle in which the injection is applied takes precedence.

MODE_CYCLES counts from the first core cycle in which the sequencer sees the synchronized request to the first cycle in
which the new mode is in force.

Where requests meet
===================

These outcomes hold in split mode, and in lockstep for cache A, which cache B repeats.

Load after store, same row
   A load accepted after a store of the same core to the same doubleword returns the store's bytes merged with the
   earlier value, with the hit latency, for any spacing including back to back.

Load after store, buffered row
   A load or store that meets a row held in the store buffer takes the row from the buffer, and the buffer never writes
   a row to the arrays between an access's check-byte read and its data read. A load therefore never pairs new data
   with old check bits, or the reverse.

Accesses of one core to one line
   Accesses of one core to one line take effect in acceptance order. Their responses may come in a different order only
   when they are to different lines.

Two misses to one line
   The first miss takes an entry and issues the read. The second access finds the line held in the entry and waits. It
   is replayed after the line is installed, in acceptance order, and then hits, or issues ReadUnique if it is a store and
   the line came in SC. One line never has two reads outstanding from one cache.

More misses to one set than it has ways
   Each miss reserves a way of its set, and a miss that finds every way reserved waits. No miss evicts a line that a
   fill has just installed before every access that waited on that fill's entry has been replayed, and no snoop takes
   it before then (Snoop against a fill), so each of them is answered from the line that it fetched. A later access
   to the same line that waits behind the first in order, rather than on the entry, is not so protected: another miss
   of the set may take the way, or a snoop the line, before it replays, and it then misses and fetches the line again.
   The waiting misses take the ways in turn, in an order that is free.

Lookup of a line held in an entry
   An access to a line held in a fill entry waits until the line is installed. An access to a line held in a write-back
   entry waits until the entry's write response and then misses.

Snoop against a fill
   Before the fill's first R beat is accepted, the snoop is answered from the array (the line is invalid, ``crresp`` 0).
   After it, the snoop waits until the line is installed and every access that waited on the fill's entry has been
   replayed, and is then answered from the line as those accesses left it. A snoop that comes after the install waits
   for the same replays. They need nothing from the fabric, but the fabric must not hold the fill's remaining beats
   back for this snoop's response. An access among them that is replayed once more, because it finds every
   store-buffer row busy (Snoop against a buffered store or a store hit in flight) or a correctable error in the tag
   that the fill wrote, can lose the line to the snoop before that second replay and fetch it again.

Snoop against a write-back entry
   A read snoop is answered from the entry as given under Snoops, and the WriteBack goes ahead unchanged. Any other
   snoop of the line waits for the WriteBack's write response, so the fabric must complete that WriteBack while the
   snoop waits.

Write response against a waiting snoop's lookup
   The write response may come in any cycle around the lookup of a snoop that must wait for it, and a new miss may
   take the freed entry in the next cycle, for the same line or another. The snoop's wait still ends with that write
   response. The snoop then looks the line up again, and a new fill of the line without read data gives ``crresp`` 00.

WriteBack against a waiting snoop response
   ``awvalid`` of a WriteBack does not rise while the CR transfer of a snoop to the same line waits for ``crready``.
   Once raised, it stays high until ``awready``.

Snoop against a buffered store or a store hit in flight
   The state of a line is read and written in one pipeline stage, so a snoop and a core access to the same line take
   effect in the order in which they reach that stage. A store that gets there first is in the snoop's data (the
   snoop's row reads take a buffered row from the buffer). A store that finds every store-buffer row busy takes effect
   only when it is replayed, so a snoop that reaches that stage before the replay finds the line as it was before the
   store (a UC line answers without PassDirty). While a snoop that returns data from the array reads its
   rows, the line is locked, stores to it wait and loads go ahead. A store that gets there after an invalidating snoop
   misses and issues ReadUnique. Which of the two goes first is free.

Two snoops
   Snoops are taken one at a time in AC order, with an intake queue of two.

Write burst against a snoop
   W bursts and CD bursts of one cache never overlap. A snoop's CD waits for a W burst already started, and the reverse.
   The fabric must accept the W beats of a started burst without waiting for a snoop response from the same cache.

Core request against a mode change
   ``req_ready`` is low from the first cycle of the change until the new mode is in force. Accepted requests complete
   first, misses included.

Snoops against a mode change
   Snoops are answered until both caches have no read outstanding. From then on ``acready`` stays low until the new
   mode is in force. Snoops accepted before that are answered. The walk starts in the fourth cycle of the change, so
   its WriteBacks run beside the reads that drain. A snoop accepted meanwhile, other than DVM and the unused codes,
   which get 0 at once, is answered only after every WriteBack that the walk has issued has its write response, so
   the fabric must return those responses without waiting for a snoop answer from this block (Madikeri-L1C
   integration, section Mode change).

Ring write during a mode change
   The response frame is sent and CTRL takes the new value, but the sequencer ignores the mode request. Software reads
   STATUS until bit 1 is clear before it writes CTRL.

Counter update against a clear
   The clearing write wins. A mismatch, ECC or poison event in the cycle of the write is lost.

Failed WriteBack against a clear
   A clearing write of WB_ERROR_x compares its bits 6:0 with the count in the cycle in which it is performed, before
   that cycle's failure. If they are equal the record is cleared and that failure is then recorded, so the count reads
   1, the STATUS bit is set and WB_LINE_x holds that WriteBack. A failure in an earlier cycle after software's read
   makes the count unequal, and the write is ignored. No failed WriteBack is therefore lost to a clear.

Failed WriteBack against a ring read
   A read performed in the cycle in which the record takes a failure returns the value before it. The next read sees
   the failure.

Failed WriteBacks of both caches in one cycle
   Each cache's record takes its own failure, and ``mismatch`` pulses once for the cycle.

Failed WriteBack against a mismatching compare
   If a failure's pulse falls in the cycle of a compare's pulse, ``mismatch`` pulses once. MISMATCH_COUNT counts the
   compare and WB_ERROR_x the failure, so neither is lost in the records.

Failed WriteBack at saturation
   With the count at 127 a further failure leaves the count, the STATUS bit and WB_LINE_x as they are, and still
   pulses ``mismatch``. A failure while the STATUS bit is set counts and leaves WB_LINE_x as it is.

Resets
======

The two resets act alone. While ``rst_n`` is low, these outputs are low at once, without waiting for a clock edge:
``core_x_req_ready``, ``core_x_rsp_valid``, every ``axi_x_*valid``, ``axi_x_rready``, ``axi_x_bready``,
``axi_x_rack``, ``axi_x_wack``, ``ace_x_acready``, ``ace_x_crvalid``, ``ace_x_cdvalid`` and ``mismatch``. While
``ring_rst_n`` is low, ``ring_out_valid`` is low at once. Other outputs are not specified during a reset.

Core reset alone
   Both caches lose every line and every outstanding request, the line buffers and store buffers empty, the mode
   returns to split and a mode change in progress is abandoned. Every core-domain register returns to its reset value.
   Outstanding AXI and ACE transactions are abandoned, so the fabric's port for this block must be reset with
   ``rst_n``. The ring keeps passing frames. A ring request that reaches the core domain during the reset is performed
   when the reset ends, and its response is then sent. A request that the core domain performed just before the reset,
   but whose acknowledge the ring node had not yet seen, is performed a second time after the reset, so a CTRL write in
   that window starts its mode change again. The WriteBack error records clear with the other core-domain registers,
   and a WriteBack that the reset abandons is not recorded, since its response never comes.

Ring reset alone
   The ring node returns to idle and CTRL reads 0. A request that the core domain has not yet seen is dropped without a
   response and does not change CTRL. A request that it has seen is performed, and its response is lost. Frames that
   arrive during the reset are lost, and a reset that cuts a passing frame makes the node take the rest of that frame
   as a new frame, so the ring must be idle when ``ring_rst_n`` is released. The core domain, the caches and the mode in
   force are not affected. A failed WriteBack during a ring reset is recorded, and a read after the reset returns it.

Both resets at power-up
   Both resets are low together at power-up, and either may be released first, before or after the other domain's
   clock has started. No ring command is performed until a request frame for this node arrives, and the registers
   then read their reset values.

End of a reset
   Each reset is released by its synchronizer at the second rising edge of the domain's clock after the reset input
   rises. ``core_x_req_ready`` rises at the third rising edge of ``clk``, so a core request held valid through the reset
   is accepted at the fourth. The other core-domain ports work normally from the third edge. The ring node takes a frame
   whose first byte is sampled at the third rising edge of ``ring_clk`` after ``ring_rst_n`` rises, or later.
