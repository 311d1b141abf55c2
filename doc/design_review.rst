============================
Madikeri-L1C design review
============================

The first plan was reviewed against the requirements before any design work. Concrete cases were worked through the
plan in three passes (ordinary traffic, limits with errors and mode changes, and the budgets), and only faults that
could be shown with a failing case were reported. Findings 1 to 13 come from that review. A second
review of the corrected plan worked the coherence protocol, the mode change and the memory timing again and found five
more cases (S1 to S5). Every finding was fixed in the plan before the RTL, and the RTL carries the fixes. The Murphi
models confirmed S4 and S5 and found further rules, which the specification lists with their counterexamples in section
Model checking. One of them replaces the plan's answer of a write-back entry to a snoop.

The last column names the bench run (``+test=...``), the directed case (``case`` in ``tests/cases/review.txt`` or
``tests/cases/models.txt``, run by ``+test=cases``), the Murphi model or the check that covers the case. Results stand
in the run records.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - State read in Q and written in D goes stale. A CleanInvalid snoop reads UC, a store hit to the same line reads UC
       one cycle later, the snoop writes I and the store then writes UD, so the line is dirty after it was reported gone.
     - serious
     - State flops are read and written in T only.
     - ``model/pipeline.m``, case ``review1_state_read_and_written_in_T``, ``+test=random``
   * - 2
     - One entry held both the fill and the dirty victim. With ``rready`` high the fill's beats can arrive before the
       victim's W beats have left, so W carries the new line or the fill is lost.
     - serious
     - A dirty victim takes a second entry, and each entry holds one line.
     - ``model/pipeline.m``, case ``review2_dirty_victim_with_fast_fill``, ``+test=random``
   * - 3
     - Victim way not reserved. Either a store makes the victim UD and the fill overwrites it, or pseudo-LRU gives the
       same way to a later miss (Y to way 0, Z to way 1, V to way 0).
     - serious
     - Each entry records set and way, the victim choice skips reserved ways, and lookups of a line held in an entry
       wait for it.
     - ``model/pipeline.m``, case ``review3_victim_way_reserved``
   * - 4
     - Fills, snoops and store writes ranked above core requests. A hit answers in cycle 8 behind a fill, in 9 behind a
       snoop with data, in 6 behind two stores, and stores stream at 0.5 per cycle.
     - serious
     - Accepted core requests never wait. Other users take free or forced cycles, and a store buffer merges and
       forwards. The plan's buffer has two rows. The RTL's has three, written back over two paths, so stores
       that go to different ways in turn stream at one per cycle.
     - ``+test=workload`` (hits per cycle), hit latency in every run, case
       ``review4_hit_latency_under_fills_snoops_stores``, the store streams of ``+test=cases`` (four, two and three
       ways of one set, and three sets)
   * - 5
     - Cache B copied A's raw valid. After one lost cycle in one cache, B takes one request twice and the beats never
       realign.
     - serious
     - B gets every input of A including the readies, and a valid without its twin is a mismatch.
     - ``+test=lockstep``, case ``review5_lockstep_with_stalled_channels``
   * - 6
     - Core reset in mid-traffic. A request is accepted and wiped, an open W burst stays open, old R beats fill a new
       entry, and an accepted snoop never gets its CR.
     - serious
     - The reset synchronizer's asynchronous output forces every valid and ready output low at once. The fabric's port
       is reset with ``rst_n``.
     - ``+test=reset_core``, case ``review6_core_reset_in_mid_traffic``
   * - 7
     - Across the swap into lockstep a snoop held on port B is never taken, and B's first delayed inputs carry stale
       values from before the swap.
     - serious
     - Port B answers every snoop at once with CRRESP 0 in lockstep, and the delay line's valid bits are cleared at the
       swap.
     - ``+test=mode``, ``+test=lockstep``, case ``review7_snoop_on_port_b_across_the_swap``
   * - 8
     - A correctable error in B only costs B a rewrite cycle, so B falls three cycles behind and every later beat
       mismatches, or B waits for ever for a fill copy.
     - serious
     - In lockstep a correctable data error is corrected without a write-back, and a tag error or an uncorrectable
       error raises ``mismatch``. Lockstep is left through split mode.
     - ``+test=lockstep``, ``+test=ecc``
   * - 9
     - A double tag error scrubs to a wrong address or replays for ever. A store with ``strb`` 0x0F re-encodes two bad
       bits in bytes 4 to 7 into a clean codeword. A write-back carries bad data silently.
     - serious
     - Only correctable tags are scrubbed, an uncorrectable tag invalidates its way with ``rsp_error``, a partial store
       keeps the doubleword uncorrectable, and snoop and write-back data are flagged and recorded.
     - ``+test=ecc``, case ``review9_uncorrectable_errors``
   * - 10
     - Mode-change bound with six store misses and dirty victims outstanding fails once the read latency passes about
       39 cycles, and the plan did not bound it.
     - serious
     - The idle fabric gives the first read beat within 8 cycles of its address. The walk starts beside the drain,
       in a four-row buffer of its own, and takes the sets of busy entries last.
     - ``+test=mode`` (every line dirty, six store misses accepted before the request, five store misses with dirty
       victims per cache outstanding at the hold, and the walk beside slow misses and a peer's snoop), ``+test=reset_core``
       (a core reset while the walk runs). The worst case takes 1,092 cycles.
   * - 11
     - A clock trunk of our own with the builder below each tap left 128 gated branches unbalanced, and with the macros
       aimed 20 to 40 ps early the skew reaches about 104 ps against 80.
     - serious
     - The tree builder builds from the port, gating is coarse (about 40 gates), and the macro offset is set after the
       flops' spread is measured, the two within 70 ps.
     - sign-off timing (clock skew and latency), clock-arrival table
   * - 12
     - Each check macro has ``rclk`` and ``wclk``, so there are 32 macro clock pins, not 24.
     - minor
     - The tree, the skew set, the hold plan and the clock-arrival table cover all 32.
     - sign-off timing, clock-arrival table
   * - 13
     - With 84 um data macros in a 116 um arm, check macros stacked above them leave no room for B's pipeline under the
       core B pins.
     - minor
     - B's tag and check macros go beside the logic in the top band or in the column left of the data macros.
     - floorplan check in CI, placement runs
   * - S1
     - Loads used ReadShared, which may return SharedDirty (IsShared and PassDirty), a state the cache does not have.
     - serious
     - Fixed in the plan and the RTL. Loads use ReadNotSharedDirty, and a SharedDirty response to it counts as an
       error.
     - ``model/ace_messages.m`` (every permitted response), case ``second1_loads_use_read_not_shared_dirty``,
       ``+test=random`` (SharedDirty and SLVERR responses)
   * - S2
     - Leaving lockstep after a real mismatch waits for cache B's drain and walk, which may never end once B has
       diverged.
     - serious
     - Fixed in the plan and the RTL. Only cache A's drain and walk control the change, and cache B is flushed.
     - case ``second2_leave_lockstep_after_a_mismatch``, ``+test=lockstep``, ``+test=mode``
   * - S3
     - A mode change that holds snoops while fills are outstanding deadlocks with a fabric that snoops this block
       before it completes the fills.
     - serious
     - Fixed in the plan and the RTL. Snoops are answered until both caches' reads are complete, and only then held.
     - case ``second3_mode_change_while_a_fill_needs_a_snoop``, ``+test=mode``
   * - S4
     - The check byte is read one cycle before the data, so an access right after a store-buffer drain pairs the new
       data with the old check byte.
     - serious
     - Fixed in the plan and the RTL, and confirmed by the pipeline model, which finds the failing case in 12 cycles
       without the fix. The plan lets a drained row match for one more cycle, and the model checks that form. The RTL
       instead reads the check row on the same edge as the data row, so no write falls between the two reads of one
       access, and writes a buffered row back only in a cycle in which T does not read its way. The check macro model
       returns X on a read of an address written on the same edge.
     - ``model/pipeline.m`` (the plan's form), cases ``second4_store_buffer_drain_and_check_bits`` and
       ``model_load_at_drain_cycle`` and the store streams of ``+test=cases`` (the RTL's form)
   * - S5
     - A snoop that waits for an outstanding read of the same line deadlocks with a fabric that orders the read behind
       the snoop.
     - serious
     - Fixed in the plan and the RTL, and confirmed by both models, which deadlock without the fix (3 steps in the
       message model, 4 cycles in the pipeline model). The snoop is answered from the array state until the fill's
       first beat arrives, and waits only after that.
     - ``model/ace_messages.m``, ``model/pipeline.m``, cases ``second5_snoop_before_the_fill_data``,
       ``model_snoop_meets_fill_without_data`` and ``model_snoop_after_fill_data``

Review of the first whole sign-off run
--------------------------------------

The first whole sign-off run, on route-4, was read against the plan: the layout picture, the run records, the pending
list, the constraints and the flow scripts. Its nine findings are rows 14 to 22. Row 14 changed the floorplan, so the
new floorplan and clock plan of region B went through a second independent review, with only the requirements and
that plan in hand. Its faults are rows B1 to B7.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 14
     - Cache B's T stage sat in the top band beside its tag and check macros and the rest of B at the joint, so B's
       five pipeline gates drove flops about 300 um apart. The builder padded the register tree to them, and the clock
       table read 138.8 ps of skew and 398.4 ps of insertion at SS.
     - serious
     - B's data macros stand under the top edge, its tag and check macros in one band below them, and all of B's
       logic at the joint. The gate boxes shrank from up to 247 um to 47 to 128 um (half-perimeter).
     - floorplan check in CI (region B rules), place-7, route-6. The clock table on route-6's extraction still
       misses (106.6 ps and 353.2 ps at SS), for causes of its own (specification, Known gaps).
   * - 15
     - The grid had no supply path through the macro columns. M6 and M8 both run horizontally and M7 carried no
       supply, so M6 reached the mesh only through M5-to-M8 stacks, and where a macro column cut the M5 straps the M6
       straps were fed from the column's ends. Static drop read 13.2% on VDD and 31.3% on VSS, and the stacks broke
       M6.W.2 and V7.M7.EN.1.
     - serious
     - Vertical M7 straps join every M6 strap to the M8 mesh, and the M5-to-M8 stacks are gone (route-5's grid; the
       drop estimate on place-6 fell to 9.6% and 11.3%). The drop was then split by layer, and the M5 straps, M6
       straps, M7 pairs and M8 straps were made denser or wider where it lay. The estimate reads 2.02% and 2.21% on
       place-7, at the cost of signal tracks on M5 to M7.
     - grid run records; route-6 (second grid) signed off ir at 1.18% on VDD and 1.31% on VSS, and drc with no
       class beyond a stock block's
   * - 16
     - The flow's timing did not predict sign-off's: -16.4 ps at global route against -61.5 ps signed off.
     - serious
     - The extraction is the same. The gap is the optimism of the wire estimates that repair works from (up to
       149 ps at the repair after the tree, 71 ps at global route), so those repairs now keep margins of 50 and 70 ps.
     - timing correlation record; route-6 read +67.6 ps at global route and +3.9 ps at SS signed off
   * - 17
     - The D stage's way select drove 43 loads through one BUFx5, and the worst setup path ran from it through the
       syndrome to ``rsp_error``.
     - serious
     - The select is registered once per 16-bit slice of the row (18 loads each), kept apart from register merging.
     - bench (all runs); route-6 met setup at every corner in sign-off
   * - 18
     - Hold missed on scan inputs at every corner (-19.1 ps at FF). The repair at global route stalled on one hop,
       and the others lost 11 to 18 ps to extraction against a margin of 10 ps.
     - serious
     - A hold-only pass follows the repair at global route, with a margin of 20 ps. The flow already times the shift
       paths, since it leaves ``scan_en`` free.
     - timing correlation record; route-6 met hold in both modes at SS (+12.9 ps), TT (+8.3 ps) and FF (+2.2 ps)
   * - 19
     - 40 pins missed the slew limit at SS (worst 384 ps), on nine nets, and six scan ports had no buffer.
     - minor
     - Slew is repaired to 65% of the limit, since extraction read up to 1.55 times the global-route slew. The stitch
       buffers every scan port.
     - route-6 (sign-off electrical): 5 pins at SS and 18 at FF still over the limit, on two nets that the
       estimate read under 65%. The tree stage now splits buffer-driven nets of more than 64 loads between the
       buffer and clones beside it (route-7: 53 nets, not yet signed off). Sizing the long port buffer after global
       route stopped route-7's global route (EST-0104) and was removed, so that wire has no repair; both stay on the
       pending list.
   * - 20
     - The ECO stage never repaired a database: ``repair_timing`` stopped with RSZ-0074 on the routed database.
     - serious
     - The stage repairs by Vt swaps alone, which keep every wire, and makes them on a fresh copy of the routed
       database. Its detailed route on route-6 read 1.2 million violations in its first pass, so edits that add,
       move or resize cells are made before routing instead.
     - ECO-2 record: on route-6 the stage wrote a routed database with 28 swaps (setup at SS +3.9 to +13.6 ps,
       hold at FF +2.2 ps) that passed sign-off's lvs, slack and layout checks. Its guard was seen to stop the stage
       when setup missed after the edits (-8.6 ps). ECO-4 record: the stage now also adds cells on the routed
       database (clock buffers, repeaters, hold buffers) with every other cell locked and routes them; on route-9
       (signoff-r9e) that took hold, clock slew and signal slew to passes, with one setup endpoint at SS -1.25 ps
       left, which the stage's Vt swaps after routing (ae06c2e) address.
   * - 21
     - The rtl check's register pairing and the mode-change figure of 1,092 cycles had not been through a layout.
     - minor
     - Route-5 carries both.
     - route-6 (sign-off rtl and bench)
   * - 22
     - Two mutants that a test can reach survived.
     - minor
     - Two tests: a core reset pulse that spans no clock edge during a stream of hits, and busy sets 59 and 61 left
       for the end of the walk with the order of its WriteBacks checked.
     - ``+test=reset_core``, ``+test=mode``, mutants in CI; later ``+test=cases`` catches
       mutant 4, and mutant 26 cannot be caught in Verilator (specification, Verification)
   * - B1
     - B's data macros, upright under the top edge, have their clock pins at their top corners, about 310 um from the
       clock port, further than any other sink. Fed from a tap at the joint over 190 um of wire, they arrived at
       329 ps and set the insertion delay.
     - serious
     - Turning them upside down (proposed by the review) brought the read data pins to the top, and the D stage then
       missed by 170 ps at placement (place-8), so they stay upright. Each macro clock pin is driven from its tap
       through repeaters every 80 um instead.
     - place-8, clock tree record CTS-7, route-5
   * - B2
     - The rule that aims each macro 40 ps before the earliest flop near it cannot hold with a flop spread of 79 ps
       inside an 80 ps skew limit, and B's data macros have no flop within 50 um.
     - serious
     - The targets are set again after each round of repeaters, and no target falls below the latest flop less 70 ps.
       The rule keeps the skew at 70 ps or more, so it is the next change if the extracted skew misses.
     - CTS-7, route-6 clock table (skew 106.6 ps at SS). The ECO stage now moves the register tree to SLVT and
       then slows SRAM clock buffers that arrive early: on route-6 the clock table read 77.1 ps at SS and 72.0 ps
       at FF (ECO-3 record, signoff-r6s)
   * - B3
     - The flops alone missed both clock limits on place-7 (latest 364.1 ps, spread 79.3 ps).
     - serious
     - Without the macro taps the same tree reads 278 to 329 ps at its flops: the long tap wires set the latest flop.
       With repeaters the flops read 286 to 335 ps. Two changes aimed at the remaining spread did not help.
     - CTS-7
   * - B4
     - The plan did not say on which wire resistance its clock figures rest.
     - minor
     - The M5 estimate matched route-4's extraction within 8 ps at the flops and 16 ps at the macros. The platform's
       clock wire put the macro pins 97 ps late. Closure uses the M5 estimate, and the clock table only on an
       extraction.
     - CTS-7. On route-6 the estimate no longer held: the latest flop came 23 ps later and the macro clock pins
       spread over 43 ps, because three quarters of the clock wire was routed on M2 to M4 (route-6 record). On
       route-7 the chain to cache A's data macro 2 (152 um, two stages) arrived at 344.9 ps at global route against
       271.7 ps planned, and set the worst setup path (route-7 record); open.
   * - B5
     - The core B output budget counted only the wire. The launch clock latency and clock-to-output come out of the
       775 ps, which leaves about 290 ps for wires up to 206 um from the response registers to the pins.
     - minor
     - Checked by sign-off's port budgets on route-5. If they miss, the response registers get a placement region
       under the pin span.
     - route-6 (sign-off slack, every port budget met at SS)
   * - B6
     - A clock buffer placed 3 um outside the pin edge of a tag or check macro lands on the facing macro's keep-out in
       a 4 um channel.
     - minor
     - The repeaters and buffers are legalized by the detailed placer, which keeps them out of the keep-out rings.
     - sign-off placement on route-6
   * - B7
     - No hold figure at FF was given, and the macros' input hold is 58 ps with the 10% derate, not 55 ps.
     - minor
     - FF hold is repaired and reported at every stage. The 58 ps was not confirmed from the Liberty and the
       derates, so the macro hold is judged on sign-off's timing, not on the plan's figure.
     - route-6 (sign-off hold at FF, +2.2 ps)

Write-response change
=====================

The reporting of failed WriteBacks was reviewed before its RTL was committed, by a reviewer who had no part in it and
read only the requirements, the specification, the interface document and the change. The table keeps the findings
(W1 to W9). The RTL carries the fixes, and two findings stand as known gaps of the specification.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - A failure between software's read of WB_ERROR_A and its clearing write (about 150 core cycles over the ring)
       is wiped by the clear, so a second failed line is neither counted nor located.
     - serious
     - A clearing write must carry the count it clears (bits 6:0), and is ignored otherwise. The count is 7 bits
       wide, because the ring passes write data bits 6:0 and 10:8 to the core domain.
     - ``+test=wb_error`` (clear with a stale count, clear in the cycle of a failure)
   * - W2
     - The port table and the lockstep list of pulse causes said that ``mismatch`` only reports compares, so split
       mode was specified two ways.
     - serious
     - The interface document states that failed WriteBacks pulse ``mismatch`` in either mode. The two flops that
       delay the pulse run on the ungated clock.
     - ``+test=wb_error`` (split-mode pulse at h + 3)
   * - W3
     - Failure pulses counted in MISMATCH_COUNT and STATUS bit 2 would invent lockstep mismatches (300 failures read
       as 45 failed compares) or hide one (a failure pulse in the cycle of a compare pulse).
     - serious
     - The pulse joins the mismatch flop's output at the pin, and the mismatch records take compares and lockstep
       errors only.
     - ``+test=wb_error`` (MISMATCH_COUNT unchanged by failures)
   * - W4
     - The lockstep gate on cache B's pulse had no defined cycle, so B's last walk failure entering lockstep could be
       dropped and B's copy leaving lockstep could pulse a second time.
     - serious
     - B's event counts only if its B channel came from port B in the cycle of the handshake (one flop holds the
       select).
     - ``+test=wb_error`` (lockstep failure reported once)
   * - W5
     - A snoop or a core access that waited for a failed WriteBack's response is answered as if memory held the
       line.
     - serious
     - None: telling those requesters needs changes in the snoop unit and the replay slots, which the design leaves
       out. Listed in the specification's known gaps.
     - Not covered
   * - W6
     - The victim's line could be read from an entry that the handshake had already released.
     - minor
     - The line is taken in the cycle after the handshake, while the entry still holds it (an entry is free from
       h + 2), as the interface document now states.
     - ``+test=wb_error`` (victim line recorded)
   * - W7
     - A failed walk WriteBack cannot be located, and the reason first given (a queue of 256 lines) was wrong: on
       the idle fabric at most three walk WriteBacks are outstanding.
     - minor
     - The reason is corrected (the walk does not bound its outstanding WriteBacks, so a short queue would locate
       failures on a fast fabric only). No queue was added; listed in the known gaps.
     - Not covered
   * - W8
     - Cache B's record in lockstep would count A's failures again, and its registers would read the same as A's only
       while the two were cleared together.
     - minor
     - Each record takes the failures of its own port only. Cache B takes ``bresp`` from port B, so the delay line's
       response bits stay unused.
     - ``+test=wb_error`` (B's record unchanged by a lockstep failure)
   * - W9
     - Software cannot tell a part that checks write responses from release 1.0, which reads zeros at the new
       addresses.
     - minor
     - ID reads 32'h4C314302.
     - ``+test=ring`` and ``+test=wb_error``

RTL mends after release 1.0
===========================

Six defects of release 1.0's RTL were mended together with the write-response change (snoop wait for a released
entry, a livelock of store misses to one set, a ring command at power-up, a parked store's early UD, a tag error
counted twice, the store rate to one set). A reviewer with no part in them read the requirements, the plan, the
specification, the interface document and the RTL change, and worked cases cycle by cycle, without simulation or
timing tools. Five mends showed no fault. The finding below is argued from the RTL and has no bench case yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1
     - With four or more entries, load A1 misses line A and waits on entry E, and load A2 to A parks behind A1 in
       order, not on E. The fill installs A and marks only A1's slot, whose replay clears the mark. A parked miss of
       the set with a lower id than A2 then takes A's way before A2 replays, and A2 fetches A again.
     - minor (an extra fetch; no endless loop was shown)
     - Open: mark every parked request to the filled line, including the one parking in D. The interface document
       states the narrower guarantee.
     - Not covered


Store buffer of three rows
==========================

The store-rate mend changes the plan's store buffer: three rows, written back in the form reviewed here by a write path
for each way, and the check rows read in T beside the data rows. The write-back later moved to two paths, the oldest
usable row and the oldest usable row of another way, because the per-way buses did not fit the floorplan (trial-14).
Rows T1 to T4 below come from a review of that form. A reviewer with no part in it read the requirements, the plan, the specification, the
interface document and the change, ran the bench and generated cases with monitors of its own (a check word used in
D that was read on its own write edge, a way read and written in one cycle, two rows for one array row), and estimated
the timing of ``l1c_pipe`` alone. No ordering or coherence fault was found, nor a stream that misses the stated rate.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1
     - The parked-store cases filled two rows, so with three the store took the third and never parked. With the
       parked store's UD withdrawal (``state_write_cancel``) tied off, every run passed.
     - serious (a fix left untested)
     - Fixed: the cases fill all three rows, and each checks that its stores were answered late.
     - ``tests/cases/parked_store.txt`` (``expect_late_stores``)
   * - B2
     - Stores alternate over ways 0 and 1 while a fill of way 2 waits, because a fill writes only when no row of any
       way waits. ``req_ready`` then drops for six cycles (``fill_starved``). The old buffer did the same.
     - minor
     - Open: the specification states the rule. A fill could use its own way's write path while other ways write
       back.
     - Not covered
   * - B3
     - ``req_ready`` drops for three cycles at a fill's tag write and for up to twelve at a full buffer, where the
       interface document said single cycles. The old buffer did the same.
     - minor
     - Fixed in the interface document, Core port.
     - Not covered
   * - B4
     - The register table said that INJECT_ARRAY's data target goes into the next array write, but it goes into the
       next write of the lowest way with a row waiting, after writes of other ways.
     - minor
     - Fixed in the interface document.
     - Not covered
   * - B5
     - The write data and enables to the macros, the check read now used in D, and the T stage's select copies are
       longer in an estimate of ``l1c_pipe`` alone.
     - minor (timing risk)
     - The row clock gates' enables no longer wait for the decoders (trial-14's worst path at the tree stage). The
       rest is judged on the layout.
     - trial-14 (``runs/README.rst``)
   * - B6
     - The README gave the change's size as about 1,600 cells a cache; ``l1c_pipe`` alone grows from 13,604 to
       15,659 cells.
     - minor
     - Fixed in the README.
     - -
   * - B7
     - The pipeline model keeps two rows, written back one at a time, with the check byte read in Q, so none of the
       new rules is model-checked.
     - minor
     - Open: the specification, Pipeline model, states it. The bench's store streams and directed cases cover the
       RTL's form.
     - store streams of ``+test=cases``

Snoop hold for a filled line
============================

The mend of two caches that take each other's lines (a snoop of a line that a fill has just installed waits until
every request that waited on the fill's entry has had its replay granted, and those replays go first while it waits)
was reviewed by a reviewer with no part in it, from the requirements, the plan, the specification, the interface
document and the change, with throwaway cases and an instrumented copy of the RTL in simulation. No deadlock, early
grant of a held snoop or coherence fault was found, and the Q-stage paths did not measurably lengthen in an estimate
of ``l1c_pipe`` alone.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 32 22

   * - Id
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - L1
     - INJECT_ARRAY corrupts the tag that a fill of line L writes. The replay of the load that fetched L is granted,
       which ends the snoop's hold, finds the tag error and parks for the scrub. A ReadUnique of L sent after ``rack``
       is then granted after the scrub and invalidates L before the load's second replay, which fetches L again (two
       reads of L where one is expected).
     - minor (one extra fetch; needs an upset or an injection on the tag just written)
     - Open: the interface document, Snoop against a fill, names the exception. Keeping the mark of a slot that
       parks for a scrub after its marked replay would close it.
     - Not covered
   * - T1
     - The two-path form still fed the first path, the second path and the fill row to every way, so the four ways'
       write data had three 128-bit sources spread over all four macros, not two.
     - serious (routability)
     - Fixed: the fill row and the injection join the first path before it fans out, and each way selects between
       two buses.
     - trial of the layout (not yet run on this form)
   * - T2
     - The select chain from the D stage through ``row_usable``, the first pick, the second pick and the way compare
       to the write enables and addresses is longer, by about 70 to 170 ps in an estimate of ``l1c_pipe`` alone.
     - minor (timing risk)
     - Judged on the layout: route-15 meets setup on every path at SS, the worst by 13.3 ps on another path
       (signoff-r15). The specification no longer says that only the enables wait for T.
     - signoff-r15 slack
   * - T3
     - The claim that the lowest row first would miss the rate was not reproduced: a model of every reachable state
       and an RTL variant with lowest-first picks met the rate in every stream tried.
     - minor
     - The claim is withdrawn. The order is kept (9 flops a cache); it is not shown to be needed.
     - Not covered
   * - T4
     - A fill writes while a buffered row waits when the store in D merges into that row every cycle, and then takes
       an armed injection, against the specification and the interface document.
     - minor
     - Fixed in the documents, which now state both rules.
     - Not covered
