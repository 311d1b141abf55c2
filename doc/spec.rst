==========================
Madikeri-L1C specification
==========================

Madikeri-L1C is the split-lock pair of L1 data caches for one lockstep-capable core pair. Two identical 16 KB, four-way,
write-back caches with 64-byte lines sit behind the two cores' 64-bit load/store ports, and each has its own AXI4 port of
128 bits with ACE snoop channels. In split mode the caches are independent coherent masters. In lockstep mode cache A
serves the master core and the fabric, cache B runs two cycles behind on copies of everything A receives, and a
comparator checks every fill and eviction beat of the two. A ring write changes the mode.

The block is one flat level, ``l1c_pair``, implemented in ASAP7 at 800 MHz (1.25 ns) with OpenROAD-flow-scripts. The
ports, the protocols and the register map are given in the Madikeri-L1C interface document. This note is the plan of
record. It fixes the structure, derives the sizes, budgets and bounds, and states the rules that verification checks.

Background
==========

The mode change borrows the idea of a bounded restore procedure from "Case Study: On-Demand Coherent Cache for Avionic
Applications" (Pyka, Rohde, Zaykov, Uhrig), section 3, "The Time Predictable ODC2". There, leaving shared mode writes
back every modified shared line and invalidates it, and the cost is bounded by the line count. Our mode change writes back
every dirty line and clears all valid state in one cycle, so its time is bounded by the 256 lines of a cache. The rest of
that paper (software-controlled coherence) does not apply here, since both caches are full ACE masters.

Organisation
============

The 32-bit address splits into a 20-bit tag, a 6-bit set index and a 6-bit line offset. Each cache has 64 sets of four
ways, that is 256 lines.

.. table:: Memories per cache

   ================= ======================== ===== =================================================================
   Memory            Kit macro                Count Content
   ================= ======================== ===== =================================================================
   data              ``fakeram_256x128``      4     one per way, row = set and beat, 128 bits
   check bits        ``fakeregfile_64x64``    4     one per way, row = set, one check byte for each of the line's
                                                    eight doublewords, written with a byte mask
   tag               ``fakeram7_64x28``       4     one per way, 20-bit tag, 2 reserved bits written as zero,
                                                    6 check bits
   ================= ======================== ===== =================================================================

Valid and dirty state (two bits per line: I, SC, UC, UD) and three tree pseudo-LRU bits per set are held in flops. The
macros are reached only through the wrappers ``l1c_data_ram``, ``l1c_check_ram`` and ``l1c_tag_ram``. Since the kit's
models of the check and tag macros cannot be used, the project has its own behavioural models of all three with the
kit's pin names. The check macro model returns all X when a read and a write of the same address fall on one edge.

.. table:: Units

   =========================== ===================== ==================================================================
   Unit                        Module (instance)     Content
   =========================== ===================== ==================================================================
   cache                       ``l1c_cache``         one cache, instantiated as ``u_cache_a`` and ``u_cache_b``
   pipeline                    ``l1c_pipe``          port register, Q, T and D stages, store buffer, forced cycles,
                                                     victim choice
   state                       ``l1c_state``         line states, pseudo-LRU bits, way reservations
   line buffers                ``l1c_line_buf``      ``LINE_BUFFERS`` entries of one line, AXI channels, victim and
                                                     walk write-back, ``rack`` and ``wack``
   snoop control               ``l1c_snoop``         AC intake, lookups through the pipeline, CR and CD
   ECC                         ``l1c_secded72``,     SEC-DED (72,64) for data, (28,22) for tags
                               ``l1c_secded28``
   lockstep                    ``l1c_lockstep``      two-cycle input copies for B, beat delay lines, comparator,
                               (``u_lockstep``)      port B snoop answer, fill injection
   mode sequencer              ``l1c_mode_seq``      hold, drain, walk, valid clear, swap
                               (``u_mode``)
   register ring               ``l1c_ring_node``     ring node in the ``ring_clk`` domain, handshake to the core-domain
                               (``u_ring``)          registers of ``l1c_ring_regs``
   wrappers                    ``l1c_clock_gate``,   the only modules that instantiate kit cells
                               ``l1c_sync``,
                               ``l1c_reset_sync``
   =========================== ===================== ==================================================================

Pipeline
========

A request is accepted in cycle 0 when valid and ready are both high, and the hit latency is counted from that cycle.

===== ========= ============================================================================================
Cycle Stage     Work
===== ========= ============================================================================================
0     port      request registered at the port
1     Q         arbitration, tag address to the macros, set index to the state flops
2     T         tag read, four-way 20-bit compare with the tag syndrome, state read and update, store-buffer
                match, hit way, check-row address, data macro enable for the hit way only, victim choice and
                way reservation on a miss
3     D         data row and check byte (or the store-buffer row), way select, syndrome, single-bit
                correction, store merge, response registered
4     response  ``rsp_valid`` with data at the port
===== ========= ============================================================================================

The hit latency is therefore 4 cycles against the specification's limit of 5. The spare cycle is kept for timing repair.

The state flops are read and written in T only, so two operations in a row on one line never see stale state. A state
or pseudo-LRU update decided in T is registered and lands one cycle later, and the T read of the same set takes the
pending value, so the next operation sees it as if it had been written in T. The one exception is the state update of
a store that parks in D, which is withdrawn before it lands (see Store buffer). An accepted core request never waits.
Every other user of the macros takes a free cycle of the macro it needs, or a forced cycle, which the pipeline makes by
dropping ``req_ready`` two cycles ahead, so that no accepted request is in its way.
Forced cycles serve a fill's tag write, snoop lookups and snoop data reads, the mode walk, and the drain of a full store
buffer. A fill writes each data row and its check bytes in a cycle in which its way's data macro is free and no
buffered row waits to be written back (see Store buffer).

Store buffer
------------

A store hit reads its row in T, merges in D, and places the merged row with its check byte in a store buffer of three
rows. A load or store that matches a buffered row, or the row that the store in D writes in the same cycle, takes the
row from the buffer, so a store to a buffered row needs no array read. Victim, snoop and walk row reads take a buffered
row from the buffer in the same way.

The check row is read on the same edge as the data row, addressed from T, and D uses both words. No array write can
therefore fall between the check read and the data read of one access. The data macros have one port, and a check read
on the write edge of its row gets no defined word from the written way, so a buffered row is written back, data and
check bytes on one edge, only in a cycle in which T does not read that way's data macro. An access that reads a way's
arrays then never meets a write of that way, and an access that matches a buffered row takes the row from the buffer
and ignores the arrays' words. A row is not written back in the cycle in which the store in D merges into it. The check
macro model returns X on a read of an address written on the same edge, so a breach of this rule shows in simulation.

Two rows can be written back in a cycle, over two write paths: the oldest usable row (or the fill row), and the
oldest usable row of another way. Each way takes the path whose row is its own. The rows and the write data are
chosen from flops, and only each way's write enable and its address select wait for T's hit way. A
fill writes a row only in a cycle in which no buffered row of any way can be written back (a row that the store in D
merges into cannot), and never while a buffered row of its set and way remains. A fill row that has waited four cycles drops ``req_ready`` until the fill's rows are written
(``fill_starved``).

Load hits stream at one per cycle, and stores stream at one per cycle while consecutive stores go to rows of different
ways. In a row's first cycle in the buffer the second store after it is in T, and in its second cycle the third. These
two stores go to different ways, so the row is written back within two cycles. At most two rows are then valid at the
start of a cycle, and the store in D takes the third. ``req_ready`` drops while all three rows are valid. A store that
still finds every row busy in D is parked and replayed, so its response comes later than cycle 4. Its hit wrote UD in
T, and in D that write is still pending, so the parking store withdraws it. The line keeps its state until the
replayed store takes a buffer row, and a snoop or a victim choice that reads it in between finds it as it was before
the store.

Misses and line buffers
=======================

On a miss the request takes a line-buffer entry. The entry records the set and the reserved victim way, issues the AXI
read, takes four beats and fills the arrays. The missing request is then replayed. A dirty victim takes a second entry,
into which its four rows are read before the fill can overwrite them, and is written back with WriteBack. The entry keeps
that line until its write response. Clean victims are dropped silently.

* Each entry holds exactly one line, and ``arid`` or ``awid`` is its index.
* The victim choice skips reserved ways, so two misses never get the same way.
* A lookup of a line held in an entry waits for that entry's release. A new miss reads the busy flags, so a released
  entry stays free for at least one cycle. The replay slots and the snoop unit check the entry once more in the cycle
  after the lookup. An entry that is free by then was released in the lookup's cycle, and the request looks up again
  instead of waiting on whatever miss takes the entry next.
* With no free entry the pipeline stops accepting requests. A miss that finds no free entry is parked in a replay slot
  for its id and replayed when an entry frees. At most ``LINE_BUFFERS`` fills and victims are outstanding on the
  fabric, but up to eight misses can be outstanding at the core port.
* Requests to one line take effect in acceptance order. A new request to a line that already has a parked request
  parks behind it, the parked requests of one line replay one at a time, oldest first, and a replayed request that has
  to wait again keeps its place.
* A fill keeps the way of the line that it installs for every request that waited on its entry, until each of them
  has been granted its replay, and the victim choice skips a kept way as it skips a reserved one. Otherwise a parked
  miss of the same set that replays first takes the way and evicts the line, and with four or more entries the misses
  of one set can evict each other's lines without end. A snoop of the line waits for the same replays (see
  Coherence). A request that parked behind another of the same line, rather than on the entry, is not marked, so it
  can lose the line to such a miss or snoop and fetch it again (design review R1).
* Parked requests replay lowest id first. A miss that found no way of its set to take, with at least one of them
  kept, replays after all others. While any entry is free it is ready again every third cycle, and three such misses
  would take every replay cycle from the requests that must use the kept lines before a way can free. A miss that
  waits for a second free entry for its dirty victim is ready as often, so while a snoop waits for the replays of
  kept lines, the requests that their fills marked replay ahead of all others.
* ``rready`` and ``bready`` stay high, because every outstanding transaction owns its entry.

Write responses
---------------

A write response with ``bresp[1]`` set (SLVERR or DECERR) is a failed WriteBack. It still releases its victim entry or
counts against the walk, so the entries, the walk and the mode-change bound behave as for a good response, and nothing
is retried. A retry could repeat for
ever against a slave that answers DECERR.

* The line buffer registers ``bresp[1]`` with ``bid`` in the cycle after the B handshake. A failure then gives a
  one-cycle event with the victim entry's line, which the entry still holds in that cycle, or with the walk bit when
  ``bid`` is 4'hF.
* Each cache's record sits in the core-domain registers: a flag, a 7-bit saturating count and the first failure since
  the last clear. A clear carries the count it clears and is ignored otherwise, so a failure between software's read
  and its clear is never wiped. A clear in the cycle of a failure clears first and then records it.
* The walk's WriteBacks share one id, and the walk counts them without bound, so a line queue would have to be as
  deep as the walk is long to hold every failure. A failed walk WriteBack is recorded by the walk bit alone.
* Cache B takes ``bresp`` from port B itself. Its event counts only if B's B channel came from port B in the cycle of
  the handshake (one flop holds the select), so a lockstep failure is reported once, by cache A, and a failure on
  port B just before the swap into lockstep is still reported.
* Two flops beside the comparator delay the events to cycle h + 3, and their output is ORed with the mismatch flop
  at the pin. The mismatch records take only compares and lockstep errors.
* The ID register reads 32'h4C314302, so software can tell this design from one that does not check ``bresp``.

The registers, the cycle of each step and the outcomes where a failure meets a read, a clear, saturation or a failure
of the other cache are given in the interface document, sections Write responses and Where requests meet.

Coherence
=========

Loads that miss use ReadNotSharedDirty, because the cache has no SharedDirty state. A store to a line in I or SC
invalidates its own copy and uses ReadUnique. Dirty victims and the mode walk use WriteBack. The read response, snoop
response and acknowledgement rules are tabled in the interface document, section AXI and ACE usage.

The snoop answers that depend on a line-buffer entry were settled with the message model (see Model checking).

* A snoop to a line in a write-back entry is answered from the entry only if it is a read: ReadOnce, ReadShared,
  ReadClean and ReadNotSharedDirty get the entry's data with DataTransfer and IsShared, PassDirty 0 and WasUnique 0.
  PassDirty is 0 because the WriteBack in flight takes the dirty data to memory. WasUnique is 0 because an earlier answer
  from the entry may already have given another master a copy. The entry stays until its write response and the last
  CD beat of every snoop that it answers, and a snoop that arrives while the entry is still reading its rows waits for
  them.
* ReadUnique, CleanInvalid, CleanShared and MakeInvalid to a line in a write-back entry wait until the entry's write
  response and are then looked up again. The line is invalid by then, so the answer is 0 without data. An earlier
  answer would let another master take the line and write it while the old WriteBack is still on its way, and that
  WriteBack would then overwrite the newer data. A CleanShared could also complete before memory holds the line.
* A WriteBack is not started while the CR of a snoop to the same line waits for its handshake. Otherwise the fabric can
  take the WriteBack ahead of older dirty data that the snoop passed, and memory ends with the older value.
* A snoop to a line in a fill entry is answered from the array state until the first read beat is accepted, and waits for
  the fill after that. Holding every such snoop deadlocks with a fabric that orders the read behind the snoop.
* A snoop of a line that a fill has installed is not looked up until every request that waited on the fill's entry
  has been granted its replay. Otherwise two caches that miss on the same lines can each give a line up to the
  other's snoop before the request that fetched it replays and fetch it again, so that requests of both cores wait
  longer than the 2,000-cycle bound of the cases run's refetch trials. The replays
  need nothing from the fabric, and while the snoop waits they go ahead of the other parked requests, so the wait
  is bounded. The hold is one flop, set from the fill in Q and in T and from the marked replay slots of the snoop's
  line, which keeps the line compares out of the Q grants. It clears one cycle after the last of those grants.

Error correction
================

Data use SEC-DED (72,64) per doubleword, with the check byte in the check macro. Tags use SEC-DED (28,22) over the tag and
the two reserved bits. In split mode these rules apply:

* A hit needs a zero tag syndrome. Tags are checked on the valid ways of the looked-up set only.
* A lookup or snoop that finds a nonzero syndrome in any valid way of its set parks and schedules a scrub of that way,
  one at a time. A correctable tag is rewritten corrected, counted once, and the waiting requests replay. A lookup
  whose Q stage falls in the cycle before the scrub's reads the tag as it was, and reaches D while the scrub is in T.
  It schedules no second scrub of that way and is treated as a request that waited for the scrub.
* An uncorrectable tag invalidates its way and is counted once. The line's data are lost with it, dirty or not.
  Requests to that set that waited for the scrub get ``rsp_error``, and a waiting snoop looks up again.
* The walk uses the corrected tag of each line it writes back. A line whose tag is uncorrectable is not written back
  and is counted.
* A correctable data error is corrected in D and counted. The corrected row is written back through the store buffer
  when a buffer row is free, and otherwise the error is corrected again at the next read.
* An uncorrectable data error gives ``rsp_error`` to a load and is counted.
* A store into an uncorrectable doubleword writes a check byte that decodes as uncorrectable again (the encoded byte
  with two bits inverted), unless all eight strobe bits are set. This keeps a partial store from turning bad bytes into
  a clean codeword. The store itself completes without ``rsp_error``, and the next load of the doubleword reports it.
* A store rewrites the whole 128-bit row, since the data macro has no write mask. The other doubleword of the row is
  written back as read, with its check byte unchanged, so an error in it stays exactly as it was.
* Write-back and snoop data pass the correction logic. An uncorrectable doubleword is sent as read, sets the CRRESP Error
  bit on a snoop, and records the line in the cache's POISON register when the row is read.

Counting is one event for each array row read in which a doubleword was corrected, or was uncorrectable, whoever reads
it (core access, victim, snoop or walk). A store's row read counts a correctable error in its other doubleword too,
though it writes that doubleword back as read. Rows taken from the store buffer are not checked. The counts saturate at
255 in the ECC register. INJECT_ARRAY makes single errors in either array of either cache. A double tag error is made in one
tag write with its double bit (bit 6), and a double data error by two injections into one doubleword, the second on a
store to the other doubleword of the row. In lockstep the rules change as the next section says.

Lockstep
========

In lockstep, cache B's inputs are two-cycle copies of every input that cache A receives. These are the core A request
fields and valid, and A's AXI and ACE inputs, readies included. B's AXI and ACE outputs are forced idle at the ports and
never reach the fabric. ``core_b_req_ready`` and the ``core_b_rsp_*`` outputs carry B's own results, and the fields of
``core_b_req_*`` are ignored. Port B answers every snoop at once with CRRESP 0, because B holds no line of its own.

No event may change one cache's timing alone, since B would then fall out of step and every later beat would mismatch.

* A correctable data error is corrected in D without a write-back. Both caches see it only if both arrays hold it, and
  either way the beats they produce are equal.
* A tag error, correctable or not, and an uncorrectable data error raise ``lockstep_error``, which raises ``mismatch``.
  Lockstep is then left through a mode change to split.

The comparator takes A's fill and eviction beats (valid, line, beat index, 128 data bits) and A's channel valids
(``arvalid``, ``awvalid``, ``wvalid``, ``crvalid``, ``cdvalid``, ``rack``, ``wack``), delays them by two stages and
compares them with B's. Fill beats are the R beats, tapped from the R input register one cycle after the handshake and
tagged with the entry's line. Eviction beats are W and CD beats, tapped in the cycle of the handshake. W and CD bursts
of one cache never overlap, so one eviction tap serves both. A valid on one side without its twin is a mismatch, so a
lost handshake is caught too. The compare stage registers the XOR of the two beats and an OR over each 16-bit group, and
the next stage drives ``mismatch`` from a flop.

============================================ ============ ==============
Event                                        Fill beat    Eviction beat
============================================ ============ ==============
A's beat handshake at the port               h            h
beat tap in cache A                          h + 1        h
A's beat after two delay stages, B's tap     h + 3        h + 2
XOR and group OR registered                  h + 4        h + 3
``mismatch`` high                            h + 5        h + 4
============================================ ============ ==============

The mismatch latency is thus 4 cycles after the beat tap, and at most 5 after the port handshake, against the
specification's limit of 6. The ring holds a sticky flag, a saturating count and the first line.

For self-test, INJECT_FILL inverts one chosen bit of the next R beat copied to B, and INJECT_ARRAY inverts one data or
tag bit, or two neighbouring tag bits, on the next array write of a chosen cache.

Mode change
===========

A mode change is requested by a write to CTRL, synchronized into the core domain. A request for the mode already in force
completes at once, a request during a change is ignored, and a core reset aborts a change and returns to split mode.

1. Both caches get ``hold_core`` and stop accepting core requests. In the fourth cycle of the change, when no request
   can still enter a pipeline, both caches start the walk of step 3, which runs beside the drain. The sequencer waits
   until both report ``reads_idle`` (no fill entry busy, no read outstanding) and ``core_idle``, so that no miss still
   in a pipeline can issue its read after snoops are held. Snoops are still answered meanwhile, so a fabric that needs
   a snoop answer before it completes one of our reads cannot deadlock.
2. Both caches get ``hold_snoop``. The sequencer waits for ``snoops_idle`` and ``core_idle`` on both, and then lets the
   walks take the sets that they deferred (``walk_revisit``).
3. The walk writes back every UD line. Entering lockstep, both caches walk, each to its own port. Leaving lockstep,
   cache B walks two cycles behind A on its copies of A's inputs, and its write-backs stay inside the block.
4. ``clear_valid`` sets every line of both caches to I in one cycle.
5. Cache B's inputs are swapped, the delay line's valid bits are cleared and the holds are released in the same cycle. The
   new mode is in force from the next cycle.

In lockstep, cache B's ``hold_core``, ``hold_snoop``, ``walk_start`` and ``walk_revisit`` come through the same
two-cycle delay as its other inputs. Leaving lockstep, steps 1 and 2 wait only for cache A's idle flags and for port
B's snoop answer, because a cache B that diverged after a real mismatch may wait for ever on a transfer that only it
issued. For the same reason the clear waits at most three cycles after A's ``walk_done`` for B's, and cache B gets
``flush`` in the clear. Each drain step trusts the idle flags from its fourth cycle on, because a cache may take one
more transfer after a hold rises and cache B reports two cycles late. The comparator compares while lockstep is in
force, through the whole of a change out of lockstep, and stops in the clear.

Walk
----

The walk visits one line per cycle and reads the four rows of each dirty line into a four-row buffer of its own, which
feeds the W channel. It takes the corrected tag of every line it writes back. Row reads and W beats overlap, so the W
channel carries one beat per cycle across line boundaries. The walk counts outstanding write responses, so its rate
does not depend on ``LINE_BUFFERS``. ``walk_done`` rises when the last line has been sent and every write response is
back, those of the victims included, so that no write-back of cache B is left open on its port when lockstep is entered.
Lines stay UD after the walk until ``clear_valid``. The walk does not use a line-buffer entry, because with two
entries a store miss with a dirty victim needs both, and the drain would then wait for the walk. Its buffer adds 512
flops to each cache.

Because the walk runs beside the drain, it meets sets that the drain still changes. These rules keep it exact.

* A set is busy while a replay slot, a line-buffer entry, a scrub or an operation in the port, T or D stage is on it.
  The walk reads a set's busy flag with its state one cycle ahead. In its first pass it defers a busy set whole and goes
  on with the next. A set that is not busy keeps its state until the clear, because the core is held, the drain only
  touches the sets of its own requests, and a snoop stops the walk (below).
* After step 2 nothing is busy, and the walk visits the deferred sets, lowest first.
* The drain goes first in the pipeline. Victim reads and tag writes rank above the walk's reads as before, and while a
  parked request waits to replay the walk starts no new line. A dirty victim whose rows are in its entry takes the
  write queue ahead of the walk, and the walk starts no line while one waits. Victim and walk lines then follow each
  other on AW and W in queue order.
* While a snoop is in the snoop unit, the walk starts no new line. The snoop's lookup waits until every line that the
  walk has read has its write response, so no WriteBack of the walk is in flight when the snoop moves the line's
  ownership. The snoop then sees the line's state as it is, and the walk goes on from where it stopped, reading the
  state again.

Mode-change bound
-----------------

The specification's limit is 1,100 cycles with an idle fabric and no snoop pending. An idle fabric keeps every ready
high, gives the first read beat within 8 cycles of its address, sends the beats one per cycle and returns each write
response within 4 cycles of the last W beat. The count runs from the first core cycle in which the sequencer sees the
synchronized request to the first cycle in which the new mode is in force.

With the walk beside the drain, the drain adds to the change only through the pipeline cycles and W beats that it takes
from the walk, and through deferred sets that remain when the first pass ends. The pipeline takes
requests only while one entry is free, and with two entries and every line dirty at most five store misses with dirty
victims per cache are outstanding at the hold (a first miss that takes both entries and those accepted in the cycles
before ``req_ready`` falls).

The mode run measures the worst case with every line dirty and five store misses with dirty victims per cache
outstanding at the hold, on an idle fabric at its slowest. These are the phases of the change into lockstep, before
the change (mode run at commit 7522606) and after it.

.. table:: Mode-change cycles, worst case of the mode run

   ======================================================= ======== ========
   Phase                                                   Before   After
   ======================================================= ======== ========
   hold raised, five store misses drained                  90       0
   snoop hold settled, walk started                        5        3
   walk beats                                              1,024    1,024
   victims' beats in the walk                              0        16
   W idle in the walk (first beat, drain, last response)   12       43
   done flag seen, valid clear, swap and release           2        2
   MODE_CYCLES                                             1,133    1,088
   at the ports                                            1,137    1,092
   ======================================================= ======== ========

The phases add up to MODE_CYCLES. The row at the ports is the bench's count (``FIGURE mode_change_cycles``, from the
first ``clk`` edge after the ``ring_clk`` edge that takes the CTRL frame's last byte to ``core_a_req_ready`` high
again), which is MODE_CYCLES + 4. Before, the
five misses took about 18 cycles each in a row. After the change the drain ends 105 cycles into the change, and the walk takes 1,083 cycles from its start. Its W channel is idle
in 43 of them, mostly in the pipeline cycles that the drain takes from it (four victim reads, a tag write and a replay
or two for each miss). With every line dirty the change therefore costs about 1,043 cycles plus 10 for each store miss
with a dirty victim outstanding at the hold, which gives 1,093 for the five that two entries allow, 7 below the limit.
The walk's one beat per cycle is the part that matters, since a single bubble per line would add 256 cycles.

With more entries the misses no longer wait for each other, but each still costs the walk about 10 cycles, so six such
misses would come to about 1,103. The margin therefore holds at ``LINE_BUFFERS`` = 2 only.

Resets
======

Each domain has an ``l1c_reset_sync``, two flops of the kit's ``DFFASRHQNx1_ASAP7_75t_L`` with asynchronous reset. Its
output is asserted asynchronously and released at the second rising clock edge after the reset input rises. All other
flops are reset synchronously, since the kit's scan flops have no asynchronous reset, and the memories are not reset. The
asynchronous output also forces every valid and ready output of its domain low at once, so no port accepts a transfer
while the logic behind it is in reset.

* A core reset alone empties both caches (all lines I), the line buffers, the store buffers, the snoop queues and the
  pipelines, clears the comparator and delay lines, resets every core-domain register, returns to split mode and aborts a
  mode change. It abandons the outstanding AXI and ACE transactions, so the fabric's port for this block is reset with
  ``rst_n``. The ring node keeps its request up and is answered when the reset ends. The WriteBack error records
  clear, and a WriteBack that the reset abandons is never recorded.
* A ring reset alone resets the ring node and CTRL's readback, and drops a request that the core domain has not yet seen.
  The core domain runs on, and a failed WriteBack in the ring reset is recorded as usual.
* The request that the ring node sends to the core domain is a valid of the ring domain, so the ring reset's
  asynchronous output forces it low as well. Its flop clears only at a ``ring_clk`` edge and powers up at random, so a
  core domain released before the ring clock's first edge could otherwise take a command that no frame carried.
  Either reset may be released first, before or after the other domain's clock starts.

The port-level outcomes, and the first cycle after each reset, are given in the interface document, section Resets.

Clocks
======

``clk`` (1.25 ns) clocks about 11,000 flops (about 13,400 with four entries), 32 clock gates (36 with four) and the 32
clock pins of the 24 macros (each check macro has ``rclk`` and ``wclk``). ``ring_clk`` (5.0 ns) clocks the ring node,
and the two are asynchronous. Every crossing goes through ``l1c_sync`` with the data held stable and qualified by the
handshake. The request passes one AND gate with the ring reset before its synchronizer. Both inputs are launched by
ring-domain flops, and the reset is released only after a ``ring_clk`` edge has cleared the request flop, so the gate
never raises the synchronizer's input. An assertion that meets the request's rising edge can at worst leave a short
pulse, which the synchronizer takes as a request seen or not seen, the same two outcomes as a reset just after that
edge.

Clock tree
----------

The tree builder builds the core tree from the ``clk`` pin on the bottom edge below the inner corner (x = 111.3 um), with
LVT buffers and the wires estimated on M5. The macros' clock pins are taken off before the tree is built and then hung on
the register tree, never on a tree of their own. Gating is coarse, one ``l1c_clock_gate`` per line-buffer entry,
store-buffer row, delay-line stage, comparator stage and pipeline bank, so the tree builder can balance the gated
branches. Every gate's test enable is ``scan_en``.

The flow adds three things to the builder's own tree, each measured on the place-3 database with the tree alone (no
repair), at SS, with the clock wires estimated on M5.

* A BUFx12 beside the ``clk`` pin takes the port's load, so the port's driver sees one short wire. Driving the wire to
  the root of the tree, the port and the root's slow input had cost 63 to 67 ps and 53 ps.
* Every clock gate is swapped from the wrapper's ICGx1 to ICGx4 before the tree is built. An ICGx1 took 33 to 98 ps to
  drive its subtree, and the builder padded the ungated branches to match, up to 14 buffers deep. With ICGx4 the gates
  take 24 to 41 ps and the ungated branches are 10 buffers deep.
* The root, the branches and the leaves use BUFx16f in place of BUFx12, because the upper branches cross both arms.

================================= ===================== ===========
Tree                              Arrivals at SS (ps)   Spread (ps)
================================= ===================== ===========
builder, BUFx12                   409 to 517            108
with the port buffer              390 to 501            111
and BUFx16f root and branches     379 to 464            86
and ICGx4 clock gates             317 to 415            98
and BUFx16f leaves (the flow's)   286 to 393            107
================================= ===================== ===========

Even the last tree misses the insertion limit of 350 ps by about 40 ps and the skew limit of 80 ps by about 25 ps in
this estimate. The builder branches two ways at each level, so the ungated flops sit 10 buffers from the port. A tree
that meets both limits needs wider branching near the root, which the builder does not offer, or a trunk of our own,
whose gated branches the design review found unbalanced.

Four changes were then tried on route-4's placement, each with the tree and the macro taps alone, at SS with M5
wire estimates. The latest flop there is an ungated one at the joint, ten buffers from the port. The builder pads the
register tree to the five cache-B pipeline gates, whose flops stand in two groups, at the joint and in the top band of
region B with B's data macros between them, so each of their subtrees spans about 300 um.

=============================================================== ============== ========== ===========
Tree                                                            Insertion (ps) Skew (ps)  FF skew (ps)
=============================================================== ============== ========== ===========
the flow's, with the macro taps                                 393.2          107.3      78.5
own trunk of BUFx24, the builder below each tap (``-clk_nets``) 434.4          276.9      -
two-level trunk, one BUFx24 for each arm                        391.1          183.5      -
macro tap buffers beside the tap's driver                       380.7          100.8      67.4
clock gates moved to their flops' centroid before the tree      441.7          127.1      82.7
=============================================================== ============== ========== ===========

With ``-clk_nets`` the gated nets become roots of their own, and the builder no longer balances them. Moved to their
centroids, the B gates land between their two groups and the gate tree covers four times the area. None of these is in
the flow.

Region B was then re-planned so that all of B's pipeline sits at the joint (see Floorplan). On the placement of run
place-7 the six B pipeline gates drive flops within 47 to 128 um (half-perimeter of their flops' box), against 145 to
241 um on place-6. The tree alone, with the macro taps and no repair, measured as above:

======================================= ============ ============ ========= ============== =========
Tree on                                 Flops SS     Macro pins   Skew SS   Insertion SS   Flop
                                        (ps)         SS (ps)      (ps)      (ps)           spread
======================================= ============ ============ ========= ============== =========
route-4's placement (the flow's tree)   310 to 393   286 to 322   107.3     393.2          83.0
place-7 (flow variant fb1tree)          285 to 364   247 to 329   116.9     364.1          79.3
======================================= ============ ============ ========= ============== =========

Insertion fell by 29 ps, and the worst clock slew is now 57 ps at SS and 52 ps at TT, with no clock pin over 60 ps.
Without the macro taps the same tree reads 278 to 329 ps at its flops. Each macro buffer hung on its tap with a wire
of up to 190 um, and the two data macros of B under the top edge shared a leaf of B's line buffer, so the taps made
the latest flop and 29 ps of the flop spread.

Each macro buffer is now driven from a BUFx4 placed at a pin of its tap, so the tap gains 0.5 fF and a short stub, and
through BUFx16f repeaters every 80 um. The tap pin is chosen by the chain delay fitted over the rounds (about 68 ps
plus 0.58 ps per um at SS), and the targets are set again after each round, because the chains also move the flops.
With the tree alone (run CTS-7):

============================= ============ ============ ========= ============== ========= ==================
Tree                          Flops SS     Macro pins   Skew SS   Insertion SS   Flop      Skew, insertion
                              (ps)         SS (ps)      (ps)      (ps)           spread    FF (ps)
============================= ============ ============ ========= ============== ========= ==================
place-7, buffers on the taps  285 to 364   247 to 329   116.9     364.1          79.3      82.0, 241.5
place-7, through repeaters    286 to 335   252 to 280   83.3      334.9          49.2      58.4, 217.3
route-5, through repeaters    291 to 335   256 to 271   78.3      334.6          43.8      58.9, 219.2
============================= ============ ============ ========= ============== ========= ==================

The insertion is within 350 ps in this estimate. On place-7 the skew is 13 ps over the 70 ps of the target rule, because
the chosen taps leave pins up to 15 ps off their targets, and B's data macros cannot be reached earlier than 278 ps even
from the port buffer's net. The flop spread of about 50 ps comes from whole gate groups that the builder balances in
steps of one buffer level (the lockstep evict delay gate and B's T-stage gate early, the lockstep stage-1 read gate and
A's line-buffer read gate late). Moving those gates to other taps did not reduce it (see the run record).

The clock table's placement estimate uses the platform's clock wire, 51 ohm/um, and reads 50 to 100 ps later than
the M5 estimate. On route-4's database the M5 estimate followed the sign-off extraction within 8 ps on average at the
flops and 16 ps at the macro pins, while the platform's wire put the macro pins 97 ps late. Route-4's clock nets were
routed mostly on M2 to M5. Closure therefore uses the M5 estimate, and the clock table's figure counts only on the
extraction.

Skew and macro offset
---------------------

The skew limit of 80 ps covers all core-domain flops and all 32 macro clock pins. The macros need 55 ps of input hold
(50 ps in their Liberty plus the 10% derate), and with 8 ps of hold uncertainty a flop-to-macro path must be 63 ps long.
A fast flop launches in about 30 ps at FF, so about 33 ps are missing on every such path. We clock the macros earlier
than the flops around them by an offset instead of padding every path with hold buffers. The offset is set by hand once
the flops' spread is measured after the tree is built:

* The flops' spread plus the macro offset stays within 70 ps. This leaves 10 ps of the 80 ps limit for the difference
  between the tree builder's estimate and the extracted sign-off figure.
* With a flop spread of about 40 ps the offset is about 30 ps, which covers most of the macros' hold need.
* The offset costs flop-to-macro setup paths what it gives macro-to-flop paths (see Timing budgets).

Hold buffers must stay under 10% of the standard-cell area. The clock-arrival table of the hand-off lists every macro
clock pin and the flops that exchange data with it, at SS and FF.

Timing budgets
==============

Setup is closed at SS (0.63 V, 100 C) with 5% OCV on cells and nets, 10% on the macros (their Liberty is typical only),
35 ps setup uncertainty and the propagated clock. Hold is closed at SS and FF with 8 ps uncertainty. The figures below
use the kit's SS LVT scan flop (about 65 ps clock to output and 25 ps setup before derating) and the macros' 218 ps clock
to output and 50 ps setup, derated. About 15 ps are set aside for OCV on the unshared clock paths. The macro offset is
taken as 30 ps.

.. table:: Time left for logic and wire in one core cycle, derated (ps)

   ================ ==================================================== =========
   Path             Derivation                                           Available
   ================ ==================================================== =========
   flop to flop     1250 - 35 - 15 - 68 - 26                             1106
   flop to macro    1250 - 35 - 15 - 68 - 55 - 30 (offset)               1047
   macro to flop    1250 - 35 - 15 - 240 - 26 + 30 (offset)              964
   macro to macro   1250 - 35 - 15 - 240 - 55                            905
   ================ ==================================================== =========

.. table:: Stage budgets (ps, derated)

   ============================ ================ ================================================= ======== =========
   Stage                        Path class       Planned logic and wire                            Planned  Available
   ============================ ================ ================================================= ======== =========
   Q                            flop to macro    arbitration 150, address mux 60, wire 100          326     1047
   T, tag to data macro enable  macro to macro   compare and tag syndrome 150, hit way and enable   263      905
                                                 100
   T, tag to state flops        macro to flop    compare 150, state update 100, wire 60             326      964
   D, load                      macro to flop    way select 80, syndrome 150, correction 100, wire  410      964
                                                 60
   D, store                     macro to flop    as load, then merge 40 and check-byte encode 130   588      964
   store buffer drain           flop to macro    row select 80, wire 60                             147     1047
   A to B copy, per stage       flop to flop     about 145 um of repeated wire                      200     1106
   compare stage                flop to flop     XOR and 16-bit OR, wire from both arms             200     1106
   ============================ ================ ================================================= ======== =========

The T stage is the one that the floorplan must protect, because the tag macro, the compare and the data macro enable
share one cycle. The tag macros therefore sit between the data macros and the T logic.

The state read selects its set by a one-hot copy of the set index, decoded in Q and registered beside the T-stage
address, so that each select bit drives only the 11 flops of its own set. Selected by the six index bits, the read
multiplexers of cache A's state flops, which the placer spreads along the strip below the data macros, took about
400 ps of buffers and wire at SS in placement (run ci-dry-2).

The D stage's row select (ways 0 to 3 and the three store-buffer rows) is registered in eight equal copies, one for each
16-bit slice of the row with its two check bits, so that each copy drives 18 loads instead of 144, and each select
bit of the T stage drives eight flops. A single select flop was the start of the worst setup path of route-4, through
one buffer with 43 loads and the syndrome to ``rsp_error`` (-61.5 ps at SS in the sign-off run). The copies carry the
keep attribute, because synthesis would otherwise merge them back into one flop.

Port budgets
------------

Port budgets count from the mean clock arrival at the registers. The registers on port paths are kept within 30 ps of
that mean, and every port is registered inside the block.

======================== ========== ========= ====================================== =========
Ports                    Clock      Budget    Derivation                             Available
======================== ========== ========= ====================================== =========
``core_*`` inputs        clk        440 ps    1250 - 440 - 35 - 26 - 30              719
``core_*`` outputs       clk        440 ps    1250 - 440 - 35 - 68 - 30              677
``axi_*``, ``ace_*`` in  clk        625 ps    1250 - 625 - 35 - 26 - 30              534
``axi_*``, ``ace_*`` out clk        625 ps    1250 - 625 - 35 - 68 - 30              492
``mismatch``             clk        680 ps    1250 - 680 - 35 - 68 - 30              437
``ring_in_*``            ring_clk   2.0 ns    5000 - 2000 - 35 - 26 - 30             2909
``ring_out_*``           ring_clk   2.0 ns    5000 - 2000 - 35 - 68 - 30             2867
every input (shift)      clk or     3.0 ns    10000 - 3000 - 35 - 26 - 30            6909
                         ring_clk
every output (shift)     clk or     3.0 ns    10000 - 3000 - 35 - 68 - 30            6867
                         ring_clk
core scan ports (func)   clk        375 ps    1250 - 375 - 35 - 68 - 30              742
ring scan ports (func)   ring_clk   1.5 ns    5000 - 1500 - 35 - 68 - 30             3367
======================== ========== ========= ====================================== =========

The AXI and ACE outputs have the least room. Their registers are placed within about 100 um of the bottom edge, which
the line buffers face.

The constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``) set these budgets against the mean clock
arrival. Every input is driven by ``BUFx2_ASAP7_75t_L``, clocks and resets included, the core outputs carry 2 fF and
all other outputs 4 fF. Each scan port keeps its budget in functional mode, because after stitching every scan output
is driven by the last flop of its chain. In shift mode ``scan_en`` is held at 1 and every port, functional or scan, has
the 3.0 ns budget, so that no endpoint is left unconstrained. In functional sign-off ``scan_en`` is held at 0. The flow
alone leaves it free with a 375 ps budget, so that hold repair also sees the shift paths.

The sign-off limits carry the port budgets of the requirements in functional mode. The project's sign-off configuration
adds entries for the ports that the requirements leave to the implementation. An entry asks that the constraints'
maximum input and output delay be at least its budget and their minimum delay at most 0.

=========== ======= ============ ========== ==================
Ports       Mode    Budget (ns)  Load (fF)  Driver
=========== ======= ============ ========== ==================
``scan_*``  func    0.375        4          BUFx2_ASAP7_75t_L
``core_*``  shift   3.0          2          BUFx2_ASAP7_75t_L
every port  shift   3.0          4          BUFx2_ASAP7_75t_L
every port  func    none         none       BUFx2_ASAP7_75t_L
=========== ======= ============ ========== ==================

The last entry only names the driver of the clocks, the resets and ``scan_en``. The ring scan ports are constrained at
1.5 ns, above the 0.375 ns that the ``scan_*`` entry asks for.

Flat timing
-----------

The design is flat, one level with no hardened block, so the sign-off's own timing of the flat layout is the flat timing
and no separate flat run is needed. Every figure that rests on the macros' typical-only Liberty (macro paths, the macro
offset, the clock-arrival table) is an estimate, derated by 10%.

Crossings and asynchronous inputs are bounded by ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``,
never by clock groups. Crossings between ``clk`` and ``ring_clk`` are bounded to 1,250 ps in both directions, ``rst_n``
to 1,250 ps and ``ring_rst_n`` to 5,000 ps.

Floorplan
=========

Size
----

The requirements estimate about 52,000 standard cells and accept 2 to 6 line-buffer entries per cache, planning 4.
Synthesis to the kit's LVT, RVT and SLVT cells at the core period gives more at every setting of ``LINE_BUFFERS``:

=================== ========== ========== ==========
``LINE_BUFFERS``    2          4          6
=================== ========== ========== ==========
cells               58,978     72,200     82,300
=================== ========== ========== ==========

Following the plan's sizing rule, the block is built with the setting nearest the estimate. That is two entries per
cache, the low end of the accepted range, so no accepted setting comes nearer. At RTL freeze (7522606) synthesis gave
58,978 cells, 13% above the estimate. The block's planned size is therefore about 59,000 cells at synthesis, not 52,000.

In the released layout (release 1.2, route-15) synthesis gives 69,668 standard cells (sign-off's count in
signoff-r15), after the RTL changes that followed the freeze, the store buffer of three rows and its two write paths
the largest of them. The layout adds buffers to that: route-15 holds 75,992 standard cells as placed, 11,295.6 um2, of
which 1,986 are hold buffers (the ECO stage's one among them). The count is that of ``scripts/cell_shares.py``, every
instance of a core cell with fill, decap, tap and end cells left out, and without the 24 macros.

The plan's flop count of about 11,000 at four entries left out the replay slots, which hold the address, data and
strobes of every core id (about 1,000 flops per cache), because an accepted request never stalls and a miss parks.
With four entries synthesis gave 13,357 flops, with two about 11,000. The released layout has 12,576 registers in
sign-off's count, 12,510 of them flops on the core clock's tree.

Outline
-------

The outline is an L with its notch at the upper right, 55% of the bounding box's width by 50% of its height. The macros
take 13,810.7 um2 (eight each of 1,404.48, 234.08 and 87.78 um2 from the kit's LEF). The plan's first estimate of
8,000 um2 of cells gave a box of 240 x 232 um, whose lower arm is 116 um high, enough for the 84 um data macros with rows
beside them.

The outline is derived from the synthesized netlist by ``scripts/outline.py``, which writes ``flow/outline.mk``. The rule
is as follows.

* The cell area is counted with every flop at the size of its scan twin, since the floorplan swaps them.
* Cells and macros are divided by the starting utilization of 54%, which gives the area that the rows must cover.
* The bounding box keeps the plan's aspect ratio of 232 / 240.
* The rows start 1.08 um (four rows) inside the die edge, all round the L.
* The width is a multiple of 1.08 um and the height of 0.54 um, so that both arms hold whole sites and the notch edge
  falls on a row boundary.
* The size is the smallest that meets these rules.

The outline was derived by this rule from the synthesis at RTL freeze (two entries per cache, 58,978 cells of which
10,963 are flops):

========================= ======================================== ===========
Item                      Box (um)                                 Area (um2)
========================= ======================================== ===========
cells at scan size                                                 8,768.2
macros                                                             13,810.7
rows needed at 54%                                                 41,813
die, bounding box         247.32 x 239.22                          59,164
notch                     x 111.294-247.32, y 119.61-239.22        16,270
die L                                                              42,894
rows (core L)             1.08 inside the die L                    41,848
utilization               22,579 / 41,848                          54.0%
========================= ======================================== ===========

The lower arm is 119.61 um high and the left arm 111.294 um wide. The outline is fixed from RTL freeze on, so that
later growth of the netlist shows as utilization, not as a new outline.

Regions
-------

============= ========================= ==========================================================================
Region        Box (um)                  Content
============= ========================= ==========================================================================
A, lower arm  x 111-247, y 0-120        cache A, its macros against the notch edge, its pipeline toward the core A
                                        pins, its line buffers toward its AXI pins
B, left arm   x 0-111, y 120-239        cache B's macros, data macros under the top edge, tag and check macros
                                        below them facing the joint, no logic
joint         x 0-111, y 0-120          comparator, delay-line landing, mode sequencer, ring node, the whole of
                                        cache B's pipeline, B's line buffers and AXI interface
============= ========================= ==========================================================================

* The data macros stand in mirrored pairs (MY, then R0) with their pins facing a channel of 10 um, in a row along the
  notch edge of their arm. The notch edges carry no pins.
* In region A the tag and check macros stand 3 um right of the inner corner, the check macros in two pairs above the tag
  macros in two pairs, and the data row closes the row 3 um inside the right edge. No wire between the joint and a data
  pin crosses a data macro, over which M6 is the only free horizontal layer. On trial-16e's placement the store buffer
  and the line buffers lie under the data row, and the rest of cache A's pipeline under the tag and check macros and at
  the right edge of the joint.
* In region B the data row stands under the top edge and ends at the vertical notch edge. The tag and check macros
  share one band below it, 28 um high, with their bottom edge 3.4 um above the joint. The check pair nearest the notch
  is centred on the data channel above it, and the other check pair and the tag macros (two pairs, one above the
  other) close up to its left, back to back. Every pin edge of the band opens downwards into the joint, where the whole
  of B's pipeline is placed, so that no pipeline bank spans the arm.
* Global placement is kept out of the rest of the left arm by a soft blockage. The legalizer and the repair may still
  put buffers there, mainly in the strip left of the data row (x 1-19 um), which lies under the first 56 core B pins.
  The other core B pins are above data macros 0 and 1 and their channel, and their wires cross the macros on M5 to M7
  (the macros block M1 to M4 only) to the port registers at the top of the joint, about 130 um down.
* Macros keep R0 or MY, so that their M4 pins keep horizontal access. Each macro has a hard keep-out of 1 um, and each
  data channel a soft one.
* The A to B copies cross from region A to cache B's pipeline at the joint in two register stages.

Pins
----

Each cache has 429 AXI pins and 179 ACE pins, and each core port has 179. The pins are spread evenly over the spans
below, alternating between two layers and kept on the tracks. Each core port takes the outer half of its edge, next to
the free corner of its arm where its port registers and pipeline sit. The inner corner is at x = 111.29 um,
y = 119.61 um.

=================================== ======= ====================== =========== ==========
Span                                Pins    Position (um)          Mean pitch  Layers
=================================== ======= ====================== =========== ==========
bottom, B's AXI and ACE             608     x 2.1 to 109.2         0.176 um    M5, M7
bottom, ``clk`` and ``rst_n``       2       x 111.3 to 112.3                   M5
bottom, A's AXI and ACE             608     x 114.4 to 245.2       0.215 um    M5, M7
right edge of the lower arm, core A 179     y 3.2 to 59.6          0.317 um    M4, M6
top edge of the left arm, core B    179     x 3.1 to 55.5          0.294 um    M5, M7
left, ring, mismatch, scan          56      y 10.9 to 108.8        1.78 um     M4, M6
notch edges                         0
=================================== ======= ====================== =========== ==========

The B side of the bottom edge is the densest, at 0.352 um per pin on each of its two layers, which is about 7 tracks of
M5 (0.048 um) or 5 tracks of M7 (0.064 um) per pin.

Layers and power
----------------

Signals route on M1 to M7. The grid has M1 and M2 rails, M5 and M6 straps, vertical M7 straps, and an M8 and M9 mesh
that carries the block's supply pins. Every M6 strap is joined to each M7 strap that it crosses, and the M7 straps to
the M8 straps, so that the grid needs no via stacks through a signal layer. The rails reach M5 through stacks at every
crossing. The static drop must stay within 2.5% per rail (17.5 mV) with the macro powers of the requirements (3.0 mW per
data macro, 1.0 mW per check macro, 0.5 mW per tag macro, 36 mW for all 24) and the cell power of the workload run.

===== ========== ========= ======================= ===============================================
Layer Direction  Width     Pitch of a VDD/VSS pair Signal tracks taken
===== ========== ========= ======================= ===============================================
M1    horizontal 0.018 um  rails, 0.54 um per net  cell rails
M2    horizontal 0.018 um  rails, 0.54 um per net  one track at each row edge
M5    vertical   0.216 um  3.6 um                  18.7% of M5, and about 14% of M3 under the stacks
M6    horizontal 0.288 um  5.4 um                  15.4%
M7    vertical   0.288 um  5.4 um                  16.6%
M8    horizontal 1.2 um    5.4 um                  no signals
M9    vertical   1.6 um    10.8 um                 no signals, block pins
===== ========== ========= ======================= ===============================================

The sizes follow from where the drop lies. Under dense logic the rails carry a cell's current to the nearest stack,
and their drop grows with the square of the M5 pitch. A 6 um tag macro is crossed by one M6 strap of each net, which
must reach an M7 strap over the macro, so the M7 pitch plus one strap (5.69 um) stays below the width of the narrowest
macro (8.36 um). The M6 runs to M7 are then 2.7 um at most. The grid depends on no cell or macro position.

Every macro gets its own M5 straps (0.12 um, 2.7 um pitch) across its M4 supply rails, joined to the M6 straps above.
Any macro at least 5.69 um high (the M6 pitch plus one strap) is crossed by a full M6 strap of each net, and the grid
script stops with an error for a lower one.

Scan
====

Full scan is inserted by the project's own odb script after floorplan, because the flow's scan replacement fails on
ASAP7. Every plain flop becomes an SDFH flop of the same threshold voltage. The flops of ``l1c_sync`` and
``l1c_reset_sync`` stay out of the chains, and so do the macros. After global placement the flops are stitched by
placement into 16 balanced core-domain chains (``scan_in[i]`` to ``scan_out[i]``) and one ring-domain chain
(``scan_ring_in`` to ``scan_ring_out``).

* A chain stays in one clock domain and never ends on a synchronizer's first stage. Flops behind a clock gate belong to
  the core domain, since ``scan_en`` opens every gate.
* Within the core domain a chain takes the flops of one clock gate at a time, in placement order, and the gates'
  groups follow each other by their centroids. Flops of different gates sit on different branches of the clock tree,
  and route-4's chains, ordered by placement alone, crossed between gates at 4,063 of 10,942 shift hops, which carried
  6,809 of its 8,486 hold buffers. Ordered by gate, the same placement has 32 such crossings, for 51% more shift wire
  (31,700 against 21,000 um).
* A shift hop longer than 10 um gets a BUFx2 beside the flop that drives it, so that the shift wire does not load the
  flop's functional output. Without it, placement timing fell from -64.5 to -96.5 ps on a set-index flop whose next
  chain stage lay 93 um away. Every scan port gets a buffer of its own as well, because the flow buffers its ports
  before the chains exist (route-4's sign-off found six scan ports without one). The placement of run place-6 has
  335 of these buffers.
* SDFH has only a QN output, so the chain inverts at each flop. A pattern leaves a chain of n flops inverted when n is
  odd.
* The core chains differ by at most one flop, about 690 flops each at two entries (830 or 831 in a build with four),
  and the ring chain holds 64. A full load takes about 7 us at the 10 ns shift clock.
* In shift mode both clocks run at 10 ns and ``scan_en`` is 1. The scan ports have 3.0 ns input and output budgets, 30%
  of the period, against ``clk`` for the core chains and ``ring_clk`` for the ring chain.

Verification
============

The testbench is written from this specification and the interface document, and sees only the ports of ``l1c_pair``.
A Python transaction model of both caches, the comparator and the mode change gives its expected results. Two Murphi
models came before the RTL. The message model (``model/ace_messages.m``) has two caches, an interconnect and memory at
one line. The pipeline model (``model/pipeline.m``) follows one cache's Q, T and D stages cycle by cycle with the state
flops, the store buffer, forced cycles, way reservations, a fill entry, a write-back entry and snoops.

Bench figures
-------------

Every figure is counted in rising edges of ``clk``. Cycle 0 of a transfer is the cycle in which its valid and ready are
sampled high.

``FIGURE hits_per_cycle``
   Each cache gets a window of at least 256 back-to-back load hits on an idle fabric, with no fill, snoop or store in
   the window. The figure is the number of responses divided by the cycles from the window's first response to its
   last, inclusive, and the lower of the two caches is printed. The target is 1.0.

``FIGURE hit_latency_cycles``
   For every load that the model counts as a hit (the line in SC, UC or UD, not held in an entry, no earlier request to
   the line parked, no tag error in its set), the cycles from its acceptance to the cycle in which ``rsp_valid`` is high
   with its id. The worst over the run is printed. The plan gives 4 against the limit of 5, which the requirements set
   for load hits.

``FIGURE mismatch_latency_cycles``
   In lockstep, with INJECT_FILL armed, the cycles from the R handshake at port A of the beat that the injection
   corrupts to the first cycle with ``mismatch`` high. The plan gives 5 against the limit of 6.

``FIGURE mode_change_cycles``
   From the first rising edge of ``clk`` after the rising edge of ``ring_clk`` that takes the CTRL write frame's last
   byte to the first cycle in which ``core_a_req_ready`` is high again. This is MODE_CYCLES + 4, and an idle core sees
   ``core_a_req_ready`` low for MODE_CYCLES - 1 cycles of the change. The bench fails a change whose MODE_CYCLES, read
   over the ring, is larger than its own count. The worst over the run is printed, and the limit is 1,100.

Runs
----

================== ==========================================================================================
Run                Content
================== ==========================================================================================
workload           sustained load hits on both caches, then mixed traffic that gives the activity for power
random, seed 1, 2  split-mode traffic on both cores with shared lines, snoops from the fabric and the other
                   cache, every permitted ACE response and some error responses, random back-pressure
lockstep           lockstep with INJECT_FILL and INJECT_ARRAY, mismatch latency, MISMATCH_COUNT saturation
mode               mode changes both ways with every line dirty on an idle fabric, six store misses accepted
                   just before each request, and a change into lockstep with five store misses with dirty
                   victims per cache outstanding at the hold, on an idle fabric at its slowest; then slow
                   store misses in the first sets, which the walk meets while their fills land, and a read
                   let go in the fabric during the change, whose snoop of cache B meets B's walk
ecc                single and double errors through INJECT_ARRAY, counters, ``rsp_error``, poison, correction,
                   a second lookup of the set swept across the scrub of each kind of tag error, and every
                   single and adjacent double tag error that INJECT_ARRAY can make, in both caches
reset_core         core reset alone in mid-traffic, then an access in the first cycle after it ends, and core
                   resets in a mode change, one while the walk runs beside slow store misses
reset_ring         ring reset alone in mid-traffic, then a frame in the first cycle after it ends; power-up with
                   the core domain released first, and a ring reset just after a request's edge
backpressure       every channel stalled at random
ring               every register, frames for other nodes passing through, a request that meets the last
                   acknowledge while the core clock is stopped
cases              directed cases, ``tests/cases/review.txt`` for the design review's findings,
                   ``tests/cases/models.txt`` with one case for each counterexample of the models,
                   ``tests/cases/replay.txt`` with more misses to one set than it has ways and
                   ``tests/cases/parked_store.txt`` with snoops and victim choices around a parked store;
                   then streams of 400 stores over four, two and three ways of one set and over three sets,
                   consecutive stores to different ways, the write response swept around a snoop's lookup of a
                   write-back entry, a snoop held for a fetched line beside stores that wait for a second entry,
                   and eight trials of both cores missing on the lines of one set, in which every request must be
                   answered within 2,000 cycles
wb_error           every write response code on both ports and in the walk, records, clears and saturation,
                   failures in lockstep, and a core reset among failures
================== ==========================================================================================

The model replays every directed case and rejects a snoop response that its own rules contradict.

Every run also checks the protocol at both ports, the data of every load against the golden memory, and ownership: a
store must be acknowledged only by a cache that owns its line, a WriteBack is issued only for a line that is dirty by
these rules (filled with PassDirty, or stored to since its fill) and only once, a snoop is answered with PassDirty only
for such a line, and after every mode change the walk has written back every dirty line of each walking cache. A
store acknowledged while a snoop passes its line dirty keeps the line dirty when the snoop data lack its bytes.

CI also runs the sign-off command's coverage and mutant checks on these runs. The bars are 90% of lines and branches,
26 of 30 mutants over all modules and 14 of 20 in control logic. The run of the bench with the case of the walk that
meets an uncorrectable tag reached 99.4% of lines, 99.3% of branches, 29 of 30 mutants and 20 of 20. The lines that no
test reaches are these:

* The default arms of the sequencer's and the snoop's step registers. Each register uses fewer codes than it has and
  is reset to IDLE.
* The I arm of the downgrading snoops' next state. The next state is computed only for the hit way, which is never I.
* The snoop intake queue accepting while it pops full. ``acready`` is registered from the next queue count and is low
  while both entries are valid.

One mutant survives, and the model that the simulator builds does not contain it. It inverts bit 3 of the part-select index in the victim's
dirty test (``state_read[victim_way*2 +: 2]``), which makes the index 2 x way - 8. By the language rules that index
is out of range and the select reads X, but Verilator reduces the index of a part-select of the 8-bit state to its
three low bits. The inverted bit is dropped when the model is built, and the model of this mutant is the original
design, so no test can catch it in this simulator. A four-state simulator would read X there.

A second survivor, in the draw of ci-dry-26, disables the second write path of the store buffer for one way (its way
compare stuck at 0). Every store stream of the bench still takes 404 cycles with the compare disabled for any one
of the four ways, and a cycle model of the drain finds no stream of up to ten stores whose rate depends on one way's
second path, only on the second path as a whole. It has no test.

Three mutants that earlier runs left alive are now caught:

* Cache B's walk taking an uncorrectable tag as clean (the uncorrectable flag of B's scrub decoder stuck at 0).
  Every tag write is followed by a lookup of its set, but leaving lockstep cache B takes its second walk pass from
  A's sequencer, two cycles late, and not from its own idle flags. A lookup that B alone delays can then fall after
  that pass has started. The case ``errors_walk_meets_an_uncorrectable_tag`` of the cases run loads a line into set
  60 with a double tag error in B, while B has two misses of its own (lines that B alone has lost) that need both
  entries for a dirty victim. These replay first and read their victims when the fill ends, so B's walk reaches the
  line while the scrub of its tag is under way. The walk drops the line and counts the tag a second time, and the
  case reads that count in ECC_B, where the mutant leaves it one short. The walk's rule for a correctable tag is
  still not tested. With a single tag error in the same case, the scrub rewrites the tag before the walk reads it.
* The clear of way 3 taking the value in the state write register instead of I. That register holds what the T stage
  computed in the cycle before, which at a mode change is always I, because T then holds no lookup, snoop or fill. A
  core reset pulse that spans no clock edge leaves the core domain in reset for two edges only, and with a load hit in
  T the way is left UD. The reset_core run applies such a pulse during a stream of hits and loads every way again.
* One bit of the walk's choice of the next deferred set stuck at 0 when only sets 58 to 63 are deferred, which sends
  the walk to the even set below an odd one. The mode run holds fills in the fabric until the first pass has gone
  past sets 59 and 61 and checks the order and count of the walk's WriteBacks.

Model checking
--------------

Both Murphi models are run by ``make model`` outside CI, with rumur 2025.02.02 on two threads and the generated C built
with ``-O2 -mcx16``. A run that finds an error, crashes or passes 300 s fails the target. Each model checks its
invariants, a liveness property (every transaction completes, or the cache drains), and cover properties that show
that the colliding cases are reached.

The message model's write response carries no response code. A failed response needs no state and no message of its
own, since it releases the entry and answers the waiting snoops exactly as a good one does, and the model's error for a
response that no entry expects covers both.

============= ===================================================== ========== =========== ========
Model         Size                                                  States     Rules fired Run time
============= ===================================================== ========== =========== ========
message       two caches, the fabric with a third master, memory,   390,504    1,744,434   14 s
              one line
pipeline      one cache: one set of two ways, three lines of one    2,392,601  5,472,058   182 s
              row of two doublewords, two entries, two buffer rows,
              two core requests in flight
============= ===================================================== ========== =========== ========

The whole target takes about 5 minutes. About 60 s of the pipeline run is exploration and the rest is the liveness
proof, which runs on one thread. The pipeline model has about 2 minutes of margin to the time limit, so any growth of it
must be measured.

Message model
~~~~~~~~~~~~~

The message model checks these invariants: one unique copy, valid lines hold the latest value, one dirty owner, dirty
data is the latest, and memory holds the latest value when no cache owns the line. Its fabric returns every permitted
read response (UC, UD or SC for ReadNotSharedDirty, UC or UD for ReadUnique, UD also without dirty data, and error) and
forces SC when a snoop answered IsShared. The snoops modelled are ReadOnce, ReadShared, ReadClean, ReadNotSharedDirty,
ReadUnique, CleanShared, CleanInvalid and MakeInvalid. The third master reads, writes whole lines after ReadUnique or
MakeInvalid, and checks memory after CleanShared and CleanInvalid. A read may return any value that was the latest at
some time during its transaction, since a store may follow the snoop's lookup before the fabric collects the answer.
The covers reach a snoop that meets a fill without data in 74,112 states, a snoop that waits for a fill to install in
27,372, a read snoop that meets a write-back entry in 7,584 and an invalidating snoop that waits for a write response
in 2,652.

What the model found, and what had to be decided:

* The planned answer of a write-back entry to an invalidating snoop (data with PassDirty 0 and IsShared 0) lets another
  master write the line before the old WriteBack lands, which then overwrites it (17 steps). The invalidating snoops and
  CleanShared now wait for the write response (see Coherence).
* The planned WasUnique 1 in an answer from a write-back entry is wrong once an earlier answer has given another cache an
  SC copy (29 steps). The entry now answers WasUnique 0.
* Second review case 5 is confirmed. A snoop that waits for a fill without data deadlocks in 3 steps. Once data have
  arrived, waiting is safe, and that path is reached.
* A WriteBack issued while the CR of a CleanShared snoop that passed dirty data still waits can reach memory first, and
  memory then ends with the older value (18 steps). The cache now holds the AW while a CR of the same line waits.
* The cache treats SharedDirty on ReadNotSharedDirty and IsShared on ReadUnique as errors. The model's fabric never sends
  them, so that handling is not model-checked.
* The design needs four rules of the fabric, which the integration notes carry. Without the first the model deadlocks
  in 12 steps, and without the second a write is lost in 18 steps.

Pipeline model
~~~~~~~~~~~~~~

The pipeline model follows Q, T and D cycle by cycle with the state flops, the store buffer, forced cycles, way
reservations, fill and write-back entries and snoops. It checks that requests to one line take effect in acceptance
order, that loads, stores, snoops and victims see the latest value, that every read pairs data and check byte of one
write and never meets the unknown check byte that the macro returns when a read and a write of one row fall on one
edge, that memory holds the latest value of a line that no cache owns, and that the cache always drains. It models
the plan's stalls and no others:

* ``req_ready`` is low when no entry is free, and when the buffered rows and the stores in flight could overfill the
  buffer.
* A miss that finds no entry, no pair of entries for a dirty victim or no unreserved way parks and replays through a
  forced cycle when an entry frees.
* Forced cycles go first to a fill's tag write, then to replays, snoop lookups and snoop data reads, in that order.

The model needed the rules below. The third and the last are the plan's fixes of second review cases 4 and 5, which the
model confirms, and the others were missing from the plan. The RTL keeps each rule, in the form given in the last column
where it differs.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Rule
     - Without it
     - RTL
   * - T matches the buffered rows and the row that the store in D writes, and the row is taken in D.
     - Two stores to the two doublewords of one row in consecutive cycles lose the first (11 cycles).
     - The same.
   * - A buffered row is not written to the arrays in the cycle in which a store in D merges into it.
     - A store merges into a stale row (20 cycles).
     - The same.
   * - A row written to the arrays stays valid for matching one more cycle (second review case 4).
     - A load whose check read falls in the write cycle reads an unknown check byte with the new data (12 cycles).
     - A written row is not matched again. The check row is read on the data row's edge instead, so no write falls
       between the two reads, and a row waits only while T reads its way (see Store buffer).
   * - A snoop that needs data reserves its way from its lookup to its data read.
     - A miss takes the way that the snoop's lookup invalidated and fills it first, and the snoop data carry an unknown
       check byte (17 cycles).
     - The line is locked from the snoop's T stage to its last row read. Stores to it park, loads go ahead, and no miss
       takes the locked way.
   * - A victim's row read waits until no buffered row of its way remains, and a fill's row write waits for the victim's
       row read of that way.
     - The victim is read before its last store reaches the array (16 cycles).
     - Victim, snoop and walk row reads take a buffered row from the buffer instead of waiting. A fill writes its rows
       only after its victim's entry holds all four rows and no buffered row of that set and way remains.
   * - Requests waiting on a line replay in the forced cycles directly behind its tag write, with ``req_ready`` low
       until the last replay.
     - A load accepted while the tag write is in Q hits ahead of the replayed store, and returns the old value (12
       cycles).
     - A new request to a line with a parked request parks behind it, and the parked requests of one line replay one
       at a time, oldest first. The fill keeps the line's way for them until each has been granted its replay, so a
       parked miss of the set that replays first cannot evict the line (see Misses and line buffers).
   * - A replayed request keeps its place among the waiting requests until it passes T.
     - Two loads wait on a write-back entry, and the first misses again and parks behind the second (34 cycles).
     - The same. A replayed request keeps its slot and its age.
   * - A snoop to a line whose fill has no data yet is answered from the array.
     - Deadlock in 4 cycles, since the fabric holds the read data behind the snoop.
     - The same.

The plan also let a snoop drain a buffered row before its data read. A variant without it passes (2,403,769 states),
because the data read already takes the row from the buffer, so the RTL leaves it out.

The model keeps the plan's store buffer of two rows, written back one at a time, with the check byte read one cycle
ahead of the data. The RTL's three rows, written back oldest first over two paths with the check row read beside the
data, are not
model-checked. The RTL's forms of the drain, victim read and replay-order rules are covered by directed cases and the
store streams of the cases run only.

To stay within 300 s the pipeline model leaves out the following (a run with all of it took 965 s):

* Only line 0 carries data. Lines 1 and 2 keep the value 0 and are only loaded, so a wrong line's row still shows as a
  wrong value.
* Loads of line 0 read doubleword 0 only, and stores write both. Values are 0 and 1.
* A line is one row and one fill beat.
* Fills return UC only. UD differs only in the dirty bit, and SC lines come from ReadShared snoops.
* Snoops are ReadShared or ReadUnique to line 0. CleanShared is left to the message model.
* The fabric does at most one thing per cycle.
* The first unreserved way stands in for pseudo-LRU.
* There are no ECC errors and no error responses.
* The mode change (holds, snoops answered until the reads complete, the walk) is not modelled.

Own checks
----------

These scripts cover the targets that the sign-off command does not measure. Each one fails when it cannot run, and each
has a bad input in ``tests/cases`` on which it must fail.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Script
     - Measures
     - Limit and weak points
   * - ``scripts/clock_table.tcl`` (``make own-checks``, SS and FF)
     - The late arrival of ``clk`` at every core-domain register and at the 32 macro clock pins, with the SDC's
       derates and the sign-off parasitics, and the registers that exchange data with each macro through logic alone.
       Skew is the latest minus the earliest arrival, and insertion is the arrival plus any clock path inside a macro's
       model.
     - Skew 80 ps and insertion 350 ps at each corner. Fails when sinks hang on the port's net. The SRAM models are
       typical only and have no internal clock path, so macro figures are estimates.
   * - ``scripts/cell_shares.py``
     - Hold buffers (the resizer's ``hold`` names) as a share of standard-cell area, and SLVT cells as a share of the
       cell count, without fill, tap and end cells.
     - 10% and 28%. A hold buffer inserted under another name is not counted.
   * - ``scripts/utilization.py``
     - Cells and macros over the core L of the final database.
     - No limit on the figure. Fails when the die or core is not the planned L or when a row or instance lies in the
       notch.
   * - ``scripts/check_floorplan.py`` (CI, placed database)
     - Utilization at floorplan, the empty notch, the 1 um macro keep-outs, macro orientation, data macros in mirrored
       pairs against their notch edge, the side of every pin, the routing layers and the scan chains, traced from
       ``scan_in`` to ``scan_out``.
     - Utilization within 2 points of 54%, data macros within 6 um of the notch edge, chains balanced within 2%.
   * - ``scripts/scan_shift_sim``
     - Shifts a random pattern through every chain of a netlist at once in Icarus with ``scan_en`` high, and checks
       every bit after the chain's length with the chain's parity.
     - Logic only: its own flop models have a fixed 20 ps clock to output and the macros are stubs.
   * - ``scripts/xcheck``
     - A four-state simulation of the RTL in Icarus from both resets: no control output may be unknown from the second
       ``clk`` cycle on, through idle, split traffic, a snoop, a ring read, the change to lockstep and lockstep traffic.
       It runs twice, once with the ring reset released first and once with the core reset released before the first
       ``ring_clk`` edge. The ring registers' command strobe is checked too, because Icarus takes an unknown strobe as
       no command and so hides it from the outputs.
     - One fixed sequence on the RTL, not on a netlist.

Known gaps
----------

Figures of the released layout are those of route-15 (``make signoff`` from a clean clone, sign-off run signoff-r15,
route-15 record).

* The mode-change bound holds with 7 cycles to spare at two line-buffer entries (1,093 cycles at the ports in the mode
  run), and would be missed by about three cycles with six entries and six store misses with dirty victims (see
  Mode-change bound).
* The released layout meets setup and hold in both modes at SS, TT and FF with thin margins: +13.3 ps of setup at SS
  (from the D stage's registered slice select to a row data register of cache A's pipeline) and +5.9 ps of hold at FF
  (a lockstep delay-line hop). Its insertion delay at SS is 347.5 ps against 350 ps, set by the SRAM clock chain of
  cache B's data macro of way 0, which the tree stage plans on its placement estimate.
* The flow's estimate reads long wires short: the tree stage plans the SRAM clock chains on an M5 wire estimate, while
  most routed clock wire lies on M2 to M4 (route-7 record), and global route's setup estimate differs from the routed
  extraction by tens of ps on SRAM output wires (timing correlation record).
* The tree stage hangs a leaf buffer that lies more than 60 um from its parent on the parent's input net. Once routed,
  its flops arrive early, because the wire is faster than the stage it skips; the ECO stage moves such leaves to a
  slower Vt on the routed extraction (three leaves of cache A's line-buffer rows in route-15).
* Hold on scan-input hops and the last hold misses at FF are met only after the ECO stage's routed edits (one hold
  buffer in route-15). The flow before it has no repair for the long port wire.
* The ECO stage's detailed route takes the wires off every scan-enable net first, because the scan-enable pin of SDFHx1
  has a 1 um M2 shape that the flow's route joins far from the pin's access points and the router then stops on
  DRT-1231; it still starts again with a net's wires destroyed if the error comes back. It also takes the tree's
  non-default rule (double spacing) off the root nets for that route, so the wires it reroutes on them keep only the
  default rules. Its analysis session cannot see what its new cells do to the wires they load; the swaps after routing
  mend that only where a Vt is left (ECO-4 record).
* The grid of Layers and power meets the drop limit in the released layout (1.24% on VDD and 1.33% on VSS in
  sign-off, with ideal supplies at the M9 pins) with no DRC class beyond a stock block's. It takes signal tracks on M3
  and M5 to M7, and the detailed route's first pass leaves 43,331 violations, which the router clears.
* The SRAM models are typical only, with no internal clock path, and their power is what Liberty and the
  per-macro figures give, so clock arrivals at the macro pins, the macro paths' timing, power and drop are estimates.
* The cell count exceeds the requirements' estimate at every setting of ``LINE_BUFFERS`` (see Size).
* The RTL's forms of three pipeline rules are covered by directed cases only (see Pipeline model), and the mode change is
  not model-checked.
* Progress of two caches that miss on the same lines rests on the trials of the cases run, since the message model
  has one line and the pipeline model one cache.
* The pipeline model keeps ``req_ready`` low before a store could find the buffer full, so a store that parks in D and
  the withdrawal of its state update are covered by directed cases only (``tests/cases/parked_store.txt``).
* Sign-off builds the bench with the default of two entries only. ``make bench-sizes`` runs it at other counts
  outside CI. There the case of the walk that meets an uncorrectable tag fails, because its stimulus needs both entries
  of a two-entry cache to be busy, and with more entries the walk no longer meets the tag.
* The reset synchronizers carry no mutants in sign-off's mutant check: its instrumented simulation does not pass a
  reset asserted between clock edges through a mutant switch on a flop's asynchronous pin, so the ring reset run fails
  with no mutant on (mutant draws record).
* The error handling of SharedDirty on ReadNotSharedDirty and IsShared on ReadUnique rests on the random runs alone.
* A failed WriteBack is reported only in this block's record and on ``mismatch``. A snoop that waited for the
  WriteBack's response (ReadUnique, CleanInvalid, CleanShared or MakeInvalid) is then answered as if memory held the
  line, and a core access that waited for it refetches the line from memory without ``rsp_error``. Telling those
  requesters would need changes in the snoop unit and the replay slots, which the design leaves out.
* INJECT_ARRAY makes a double tag error only in two adjacent bits of one tag word, and the ecc run tries all 27 such
  pairs in each cache. The two reserved tag bits are always written as zero, so a change in the tag code's column for
  either of them alters only the decoding of errors, and shows at the ports only where an adjacent pair's syndrome
  meets it. A tag word is written only by a fill, as a new code word, or by a scrub, as the corrected word, so
  errors never build up in one word, and a change that alters only the decoding of other bit pairs can't be shown by
  any functional stimulus.
* The bench makes double data errors at a few bit pairs only. A change in the data code's column table that keeps
  every column distinct from the others and from the check bits' columns alters only the check bytes, which no port
  shows, and the decoding of some double errors, so the bench sees it only where one of its pairs meets such a
  syndrome.
* A failed walk WriteBack is recorded without its line, so software cannot tell which dirty line of the mode change
  was lost.
