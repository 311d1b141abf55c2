Route-11: make signoff on a slower machine
==========================================

Route-11 is ``make signoff`` from a clean clone of main at 498171b, with an empty build folder, ``PYTHON_EXE`` set to
the machine's Python with the ``klayout`` module, and the Makefile's thread counts (eight for the flow, twelve for
detailed routing and the ECO stage). It was meant to give both releases from one run: release 1.0 rebuilt and signed
off, then the functional ECO of release 1.1 with its sign-off. It started at 21:50:23 UTC on 2026-12-23 on a machine
of the same kind and size as before (15 cores, 48 GB), whose cores read ``Intel Xeon Processor @ 2.00GHz``.

The flow repeated route-10 figure for figure, at about half of route-10's speed:

=========================================== ============== ============== ==========================================
Step                                        Route-11       Route-10       Result in route-11
=========================================== ============== ============== ==========================================
synthesis to detailed placement             27.4 min       14.5 min
clock tree stage                            10.8 min       6.2 min
global route with its repair                44.2 min       23.1 min       setup +30.03 ps, hold +1.04 ps on the
                                                                          flow's estimate, as route-9 and route-10
detailed route (twelve threads)             3 h 8.4 min    1 h 27.6 min   42,144 / 9,627 / 8,051 / 736 / 134 / 71 /
                                                                          18 / 18 / 1 / 1 / 1 / 0 violations (peak
                                                                          34.1 GB)
fill, final report, GDS                     9.9 min        8.3 min        final report: setup -43.19 ps, as route-9
                                                                          and route-10 before the ECO stage
ECO stage (twelve threads)                  56.2 min       28.4 min       11 Vt swaps after routing; one DRT-1231
                                                                          restart on the same pin as route-10
=========================================== ============== ============== ==========================================

Times are from the stage logs' dates. Route-10's are from the release 1.0 record. The detailed route's first two
passes took 43.2 and 29.3 minutes of wall time here (8 h 15 min and 5 h 33 min of processor time).

The ECO stage ran from 02:31 to 03:27 and wrote what route-10's wrote: its detailed route stopped once on DRT-1231
at ``u_cache_a.u_line_buf.fill_beat_data[23]$_DFF_P_/SE``, as in route-10, and routed again to 0 violations, and
its check on sign-off's extraction method read the same lines as route-10's:

.. code-block:: text

   eco_check: setup at slow 5.3 ps, -43.2 ps before the stage
   eco_check: hold at slow 21.7 ps, 20.9 ps before the stage
   eco_check: setup at fast 245.7 ps, 246.7 ps before the stage
   eco_check: hold at fast 1.2 ps, -2.0 ps before the stage
   eco_final: 11 Vt swaps

The GDS's checksum (ed02d17928bd7bd5...) differs from the one in release 1.0's manifest; whether only the file's
dates differ was not looked at. No layout picture was made of route-11: its figures equal route-10's, whose picture
is ``runs/route_r9e.png``, but the two layouts were not compared file by file.

The release 1.0 sign-off inside the run (``signoff run signoff/l1c_pair.toml -D variant=eco -j 12 --record``,
signoff 1.6d, 03:33 to 04:19, the rtl check 2,709 s of it) read:

.. code-block:: text

   SIGNOFF PASS l1c_pair: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup  func SS +5.316 ps, TT +189.202 ps, FF +245.189 ps; shift SS +1,018.603 ps
   hold   SS +21.754 ps, TT +12.541 ps, FF +1.249 ps (both modes)
   clocks clock skew 60.957 ps, clock slew 38.558 ps; port skew 25.4 ps
   ir     1.31% (9.166 mV); power 125.4 mW (108.1 mW in the macros); wire 812,600 um
   cells  69,992 placed (10,497.1 um2), 63,145 at synthesis, 12,205 registers
   mutants 29 of 30 (96.7%), control 20 of 20; coverage 99.41% lines, 99.29% branches

Every figure equals signoff-r10's except mutants, where the case added for mutant 4 (release 1.1 work on the frozen
bench) now catches one more; ``--record`` left ``runs/signoff.csv`` unchanged. The own checks, scan shift and
four-state simulation that follow in ``make signoff`` were still running when the run was stopped.

Scaled by this machine's speed, the release 1.1 half of ``make signoff`` (the functional ECO with its two timing
rounds, its sign-off, own checks and views, about 2 h 50 min on the earlier machine) would take about 5 h 30 min more,
so the whole run about 12 hours. That is longer than a working session, so one ``make signoff`` with both releases
cannot run in one session on this machine. The run was stopped when this work landed.

What follows from it
--------------------

* ``make signoff-eco`` now runs the release 1.1 half alone, on the release 1.0 database that an earlier ``make
  signoff`` of the same commit left in the build folder; ``make signoff`` calls it after its first half, with the
  same commands as before. The two halves can thus run in two sessions where the build folder is kept.
* Nothing of release 1.1 ran in route-11: the two fixes in the ECO's ``signoff/pending`` (port buffers, the bench's
  core-reset case) are still not confirmed by a routed run and a whole sign-off.
