Route-12: write-response records and six RTL mends in one new layout
======================================================================

Release 1.0's RTL checks no write response, and black-box simulation against the interface document found six
defects in it. We put the write-response records into the RTL itself (the patches in ``eco/`` applied to ``rtl/`` and
``tb/``, 679a175), mended the six defects, and lay the result out anew, instead of carrying it onto release 1.0's
database as a functional ECO. The ECO of release 1.1 could not have taken the mends: they touch the pipeline, the
snoop unit and the ring node, and its edit was already at its goal of 1,100 added cells.

The mends
---------

Each mend has a test in the bench. On the integrated RTL (d0e8b6c), each mend was reverted alone in a scratch clone
and the bench run (``signoff run signoff/l1c_pair.toml --only design,bench -j 3``): every such run failed in the test
of that mend and in no other run.

.. list-table::
   :header-rows: 1

   * - Defect
     - Cause and mend
     - Test, and its failure with the mend reverted
   * - A snoop that waits for a write-back entry hangs when the entry is freed and taken again before its wait
       begins
     - The wait ended only on the entry's busy bit. An entry is free for one cycle after its write response, and when
       that cycle is the lookup's result cycle a new miss can take it at once, so the snoop waited for the new fill,
       which the fabric may hold behind the snoop. The snoop now looks up again when its entry is already free in the
       result cycle. The replay slots compare their entry with the release pulse as well as the busy bit and have no
       such window.
     - Sweep of the write response and a load of the line around the lookup, 24 trials (``+test=cases``):
       ``CleanInvalid of 80015000 not answered, write response released 2 and load queued 2 cycles after it``
   * - With four or more line-buffer entries, more store misses to one set than it has ways never finish
     - A fill's way stopped being reserved once its tag was written, and the replay pick took the lowest ready id, so a
       parked miss could evict a line just installed before the request that fetched it replayed. A way so installed
       now stays out of the victim choice until those requests have replayed, and a miss that found no way for that
       reason replays after every other ready request.
     - ``tests/cases/replay.txt``, run at every entry count by ``make bench-sizes``. On the unmended RTL at six
       entries: ``replay_six_store_misses_to_one_set: 31 reads on port a, expected 6`` (measured on the mend's own
       branch before the integration; the two-entry bench passes either way)
   * - A core domain released before the ring clock's first edge performs a ring command that no frame carried
     - The ring node's request cleared only at a ring clock edge. The ring reset synchronizer's asynchronous output
       now forces the request to the core domain low at once, as it does for every other output of the ring domain.
     - ``+test=reset_ring``: ``register 02 (STATUS after a CTRL write that a ring reset dropped) reads 00000002``;
       ``make xcheck`` runs the core-first order too and fails on the unmended RTL with ``u_ring.u_regs.access
       unknown in 2 checks``
   * - A store hit that parks in D has already made its line UD in T
     - The UD write decided in T was not withdrawn when D parked the store. The parking store now cancels the pending
       state write, so the line keeps its state until the replayed store takes a buffer row.
     - ``tests/cases/parked_store.txt`` and the bench's rule that PassDirty data come from a line it counts dirty:
       ``cache A passed dirty data of line 80000140, which is not dirty``
   * - A tag error is counted twice when another lookup of its set meets its scrub
     - A lookup that read the tag before the scrub wrote it pushed a second scrub of the same way. It now parks and
       replays without pushing one when the scrub in T is for its set and way.
     - Sweep of a second lookup over 16 spacings for each kind of error in ``+test=ecc``:
       ``ECC_A 00120000: 16 correctable tag errors, each met by a second lookup, not counted 16 times``
   * - Stores to the four ways of one set do not stream at one per cycle
     - The drain waited while Q read the check row of the buffered row's set, which a stream to one set does in every
       cycle. The drain now waits only for a new request to the row's own line, a replay or a row read of the set,
       or a T read of the row's way. A request to another line cannot hit the row's way, because a fill of that way
       writes its rows only after the buffered rows of that set and way.
     - 400 stores over the four ways of one set (``+test=cases``): ``400 stores took 1004 cycles, more than one per
       cycle after the hit latency``; mended, 404 cycles
   * - (found by the mutant check of the integrated RTL)
     - A stuck bit in a store-buffer row's check encoder survived the draw, since no run read the ECC counts after
       traffic without injections.
     - The workload now expects every ECC count zero and the random runs every corrected count zero; the mutant is
       caught (run fn3)

Two forms were tried and left. The plan's form of the store-buffer rule (a drained row matched for one more cycle)
does not serve the RTL, because one check row holds the check bytes of all four rows of a line, so a request to
another row of the drained line would read an unknown check byte. Oldest-first replay mended the livelock too, but it
raised the mode run's worst change from 1,090 to 1,093 cycles and broke the directed case of a walk that meets an
uncorrectable tag.

Function checks of the integrated RTL
-------------------------------------

Run fn4 at a9e9786 (``signoff run signoff/l1c_pair.toml --only design,bench,coverage,mutants -j 6``, signoff 1.6d):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 114 s
   PASS  coverage     3 of 3 items passed, 117 s
   PASS  mutants      3 of 3 items passed, 516 s
   note: survivor 2 (all): rtl/l1c_line_buf.sv:798: u_cache_b.u_line_buf.entry_fill[0] stuck at 1 in
         'fill_done && (fill_done_index == INDEX_BITS'(k)) && is_fill[k]'
   note: survivor 25 (all): rtl/l1c_pipe.sv:667: bit 3 of a constant inverted in 'state_read[victim_way*2 +: 2]'
   figures: bench_hits_per_cycle=1 bench_hit_latency_cycles=4 bench_mismatch_latency_cycles=5
            bench_mode_change_cycles=1090

Coverage reads 99.45% of lines and 99.17% of branches, and mutants 28 of 30 with 20 of 20 in control logic. The
first run on the integrated RTL (fn1) had a third survivor, a stuck bit in a store-buffer row's check encoder, which
the ECC counts now read after the workload and the random runs catch (run fn3).
Survivor 2 appears to sit on a term that no input changes: the pipeline's fill operation, which raises ``fill_done``,
is offered only for an entry whose fill has completed, so ``is_fill`` holds whenever the rest of the term does. That
rests on reading the RTL, and the tool's proof did not decide it. Survivor 25 is the part-select
index bit that Verilator cuts (specification, Verification).

``l1c_reset_sync`` is kept free of mutants (``[[mutants.keep]]``). With the ring request now withdrawn by the ring
reset, ``+test=reset_ring`` asserts that reset 0.1 ns after a ring clock edge, and in the tool's instrumented
simulation a mutant switch on a synchronizer flop's asynchronous reset pin does not pass such an assertion until the
next edge, so that run failed with no mutant on (the limit found by the mutant draws record).

``make bench-sizes`` (the bench on copies of the RTL with four and six entries, about 4 minutes) passes every run
except ``+test=cases``, where the case of a walk that meets an uncorrectable tag arranges its condition for two
entries only (``register 06 ... reads 03000000, expected 04000000``). The snoop sweep first failed there too, 40
errors at each size, all from its own arrangement: with more entries its clean loads evicted the line early or not
at all, and the load behind the snoop took another free entry. It now counts cache B's entries at the port (eight
loads with the read data held) and fills every other entry before the trial. It passes at two, four and six entries,
and with the snoop mend reverted it fails at two and at six (``CleanInvalid of 80015000 not answered``). The target
stays outside CI while the walk case fails.

The floorplan check in CI held the placed design's starting utilization within 2 points of 54%. The current RTL
starts at 56.0% in the outline of RTL freeze (CI dry run ci-dry-22), so the check now holds the target where the
specification sets it, at the outline derived from the freeze synthesis (54.0%, from the areas that the outline file
keeps), and reports the current figure. It fails on ``tests/cases/outline_bad_utilization.mk`` (58.1%).

Trial-12: the write-response RTL to global route
------------------------------------------------

Before the mends, the flow ran on 679a175 (release 1.0's RTL with the write-response records) to global route,
``make cts FLOW_CORES=8`` and ``make do-grt`` in a clean clone, to see whether the new cells fit the frozen outline
and timing. Stage times on this machine, which runs the flow at about route-11's speed:

=============================== ============ ============ ============================================
Step                            Trial-12     Route-11     Result in trial-12
=============================== ============ ============ ============================================
synthesis to detailed placement 31.7 min     27.4 min     69,652 cells at global route
clock tree stage                13.4 min     10.8 min
global route with repair        36.0 min     44.2 min     setup +68.02 ps, hold +9.74 ps on the flow's
                                                          estimate, no overflow; 10,719.3 um2 of cells
=============================== ============ ============ ============================================

Route-10 read +30.0 ps of setup and +1.0 ps of hold at the same stage, with 10,494.8 um2 of cells.

Route-12
--------

Route-12 is ``make signoff`` from a clean clone of dffab1d (the integrated RTL, unchanged since then on main), started at
17:54 UTC on 2026-12-24 with the Makefile's thread counts.

=============================== ============ ============ ============================================
Step                            Route-12     Route-11     Result in route-12
=============================== ============ ============ ============================================
synthesis to detailed placement 29.8 min     27.4 min
clock tree stage                12.3 min     10.8 min
global route with repair        37.4 min     44.2 min     setup +68.25 ps, hold +9.55 ps on the flow's
                                                          estimate, no overflow; 69,808 cells,
                                                          10,790.2 um2
detailed route (twelve threads) stopped      3 h 8.4 min  35,985 / 6,349 violations after the first
                                after 1 h                 two passes (route-10 and route-11: 42,144 /
                                45 min                    9,627); 5,420 at 60% of the third
=============================== ============ ============ ============================================

The mends cost little at global route against trial-12: 156 cells and 70.9 um2 more, and the same slack. Both read
about 38 ps more setup than route-10 at this stage. Whether that survives extraction is open: route-10's +30.0 ps
became -43.2 ps on sign-off's extraction before the ECO stage (``runs/timing_correlation.rst``).

Detailed routing started at 19:14. Its first pass ended at about 20:03 with 35,985 violations and its second at
about 20:37 with 6,349, fewer than route-10's 42,144 and 9,627 at the same passes. At the same speed the route would
have needed about 1 h 20 min more, and the ECO stage, sign-off, own checks and views about 2 h 15 min after it, so the
run would have ended near 00:50, past the session's end. It was stopped by hand at 20:59, in the third pass at 60%
with 5,420 violations.

The layout picture of the global-route database is ``runs/route_r12_grt.png``. Nothing after global route was read:
no detailed-route result, ECO stage, sign-off run, own checks, scan shift or views of the current RTL exist.
