CI time
=======

CI runs the sign-off command's function checks (lock, design, bench, coverage, mutants) beside the flow through
placement, then the placement check, the early sign-off and the floorplan check. The clean-clone runs ci-dry-4 and
ci-dry-5 took 49.5 and 50.2 minutes against an aim of 20. All times below were taken on the shared machine at a
load of about 15, so they are longer than on an idle one.

Where the time went
-------------------

The bench, coverage and mutant checks each build the testbench with Verilator (``--timing``, ``-O1``), and each
build stalled on one translation unit. In ci-dry-6, the clean-clone run of 4fc7974, the bench's build started at
08:09:48 and its objects were done at 08:34:51, and the three builds then held the jobs that the runs and proofs
needed, so the function checks took 77.5 minutes. We repeated the bench's build by hand at one job
(bench-build-0):

.. code-block:: text

   verilator 22.9 s, c++ 1481.0 s
   1382.208972984 Vbench_l1c_pair_tb__0.o
     25.342983068 Vbench_vm_classes_3.o
     16.114237382 Vbench_vm_classes_1.o

``Vbench_l1c_pair_tb__0.cpp`` held 19.3 MB of the 27.5 MB of C++. Almost all of it was one coroutine, the main
sequence's initial block, of 281,253 lines. Verilator had inlined every test and every task that a test calls into
it (3,059 task and function bodies, with 1,008 suspension points), and it unrolls loops with constant bounds, so
each of the 512 store requests of ``dirty_every_line`` became a copy of ``core_store``'s body. The compiler spent 23
minutes on that one function. The coverage and mutant builds carry the same unit (21.2 MB and 19.3 MB).

The runs themselves are short. The eleven runs took 5.8 s together in bench-build-0, and ci-fn-j2 reports
``rtl_simulation_s`` 4.7, against the 40 s that the sign-off command allows for all runs. The rest of the function checks'
time is the mutant check's own work: a proof model from Yosys (156 s), its AIG (42 s) and one ABC proof for each of
the 54 mutants drawn, of about 12 s each, which spread over the jobs that the command is given.

The fix
-------

The tests, the ring register access, the queueing of core requests, the waits and ``fail`` are now compiled as
functions of their own (``/*verilator no_inline_task*/``, commit c7910c9). Each test is a coroutine of its own, a
store request in an unrolled loop is a call, and each wait or register access is one function instead of hundreds
of copies. No test, run or check changed. Verilator warns (IMPURE) that it can't order a non-inlined task that
touches module variables, so the bench turns that warning off where its state is declared. These tasks run only in
the main sequence's processes and in clocked blocks. The only design inputs that they write are ``rst_n`` and
``ring_rst_n``, which the design sees through value-change triggers, and the generated triggers are the same in both
builds apart from a wait on a local variable of ``ring_with_core_clock_stopped``, which moved to Verilator's dynamic
scheduler.

We compared every run's log before and after. Apart from the source line of ``$finish`` and Verilator's own wall
time, all eleven logs are the same line for line, with the same cycle counts and figures. The mutant check's table
(``mutants.csv``) of ci-fn-j2 and ci-fn-j3 is the same as ci-dry-6's in every row, down to the run that caught each
mutant, and coverage is unchanged. The bench check alone (lock, design, bench) now takes 58 s at three jobs
(bench-final, on ece7225).

.. list-table::
   :header-rows: 1

   * - Bench build
     - bench-build-0 (4fc7974)
     - bench-build-1 (c7910c9)
   * - Verilator
     - 22.9 s, 27.5 MB of C++ in 41 files
     - 3.5 s, 6.9 MB in 35 files
   * - Largest coroutine
     - main sequence, 281,253 lines
     - ``test_mode``, 5,492 lines
   * - Slowest unit
     - 1,382 s
     - 12 s
   * - C++ compile
     - 1,481 s at one job
     - 51 s at two jobs
   * - Eleven runs
     - 5.8 s
     - 4.9 s

.. list-table::
   :header-rows: 1

   * - Function checks
     - ci-dry-6 (4fc7974, -j 4)
     - ci-fn-j2 (c7910c9, -j 2)
     - ci-fn-j3 (c7910c9, -j 3)
   * - bench
     - 4,284 s
     - 242 s
     - 226 s
   * - coverage
     - 4,291 s
     - 250 s
     - 232 s
   * - mutants
     - 4,651 s
     - 862 s
     - 702 s
   * - whole run
     - 4,651 s
     - 865 s
     - 704 s

The figures were the same in every run: hits per cycle 1.0, hit latency 4, mismatch latency 5, mode change 1,090
cycles, 99.41% of lines, 99.29% of branches, 28 of 30 mutants and 20 of 20 in control logic.

The flow half
-------------

With the bench fixed, the flow is the longer half. In ci-dry-6 (four threads) its steps took these times, from the
file times of its logs and databases:

.. list-table::
   :header-rows: 1

   * - Step
     - Time (min)
   * - synthesis (ABC alone 4.2)
     - 6.8
   * - floorplan, macros, taps, grid
     - 3.4
   * - global placement (placer 8.9, scan stitching 2.1)
     - 11.9
   * - the other placement steps
     - 4.8
   * - placement check
     - 2.9
   * - early sign-off
     - 4.0
   * - floorplan check
     - 0.2
   * - whole flow half
     - 34.2

Synthesis, the timing-driven repair inside global placement and the scan stitching run on one thread. We ran the
global placement step of ci-dry-6 again from its own database at one and at two threads (gp-1, gp-2), side by side:

.. list-table::
   :header-rows: 1

   * - Global placement step
     - gp-1 (1 thread)
     - gp-2 (2 threads)
     - ci-dry-6 (4 threads)
   * - ``global_placement``
     - 474 s
     - 449 s
     - 533 s
   * - scan stitching
     - 121 s
     - 121 s
     - 127 s
   * - whole step
     - 769 s
     - 750 s
     - 711 s
   * - database (sha1, first 20)
     - 3f1e8f4ba500b100d3bd
     - 3f1e8f4ba500b100d3bd
     - 3f1e8f4ba500b100d3bd

The placement is the same at every thread count, and more threads gain a few percent at most. CI now gives the
function checks six jobs and the flow eight threads, and runs the placement check beside the early sign-off and the
floorplan check, since all three only read the placed database. That takes the placement check's 2.9 minutes off
the path.

What was not measured
---------------------

* No whole CI run on a clean clone was made with the new settings, since it needs all 15 cores. The command is
  ``git clone <tree> /tmp/ci_x && cd /tmp/ci_x && env -i PATH=/usr/local/bin:/usr/bin:/bin:/usr/sbin:/sbin:/opt/eda/bin
  HOME=/tmp/hx CI=true bash .ci/run``.
* The function checks were timed at two and three jobs only. Fitting a fixed part and a part that divides over the
  jobs to those two runs (382 s and 966 s) gives about 540 s at six jobs, an estimate.
* The new order of the steps after placement was not run, since the early sign-off alone takes four jobs.
* The flow's times at eight threads are not measured. On the figures above, CI will take about 31 minutes on a
  loaded machine, set by the flow, and stays above 20 minutes until synthesis or global placement gets faster.
