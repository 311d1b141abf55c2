====
Runs
====

Each row is one run of the flow or of the sign-off command on a committed state. Times are at SS with ideal clocks
until a clock tree exists. Hold is ``-`` before the tree. Records of the runs that decided something follow the table.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Utilization
   * - place-1
     - 9a905d2 (``LINE_BUFFERS`` 4)
     - placement
     - -401.4
     - -558.7
     - -
     - GP 0.10
     - -
     - 10,826
     - 55.8%
   * - place-2
     - fcae818 (``LINE_BUFFERS`` 4)
     - placement
     - -56.1
     - -6.4
     - -
     - GP 0.10
     - -
     - 10,630
     - 55.4%
   * - ci-dry-1
     - e7d5f15 (``LINE_BUFFERS`` 2)
     - placement, check failed (grid)
     - -26.5
     - -0.14
     - -
     - GP 0.10
     - -
     - 8,868
     - 54.2%
   * - ci-dry-2
     - e430a1e (``LINE_BUFFERS`` 2)
     - placement, CI passed
     - -125.5
     - -11.5
     - -
     - GP 0.10
     - -
     - 8,880
     - 53.9%
   * - route-1
     - e7d5f15 (``LINE_BUFFERS`` 2), clock settings of 6f0f9a7
     - global route, detailed route running
     - -91.5
     - -10.3
     - 0 failing
     - GR 0
     - -
     - 9,893
     - 56.6%

   * - place-3
     - 7522606 (``LINE_BUFFERS`` 2)
     - placement
     - -64.5
     - -0.17
     - -
     - -
     - -
     - 8,768 (synthesis at scan size)
     - 54.0% at floorplan
   * - route-3
     - 7522606, clock settings of c8e1ae0
     - clock tree; global route stopped after 108 extra iterations without clearing its overflow
     - +0.4 after the tree's repair
     - -
     - -60.9 (SI pins, left by repair)
     - stopped
     - -
     - 9,582
     - -

   * - route-4
     - 7522606, flow of 3e0c8bd (8baab7c with the ECO stage)
     - global route with 0 overflow; detailed route at 4,281 violations after its third pass when stopped
     - -16.4 at global route
     - -0.08
     - -3.2 (one scan input)
     - GR 0
     - -
     - 9,942
     - -

   * - ci-dry-3
     - 282ff51 (``LINE_BUFFERS`` 2)
     - placement, CI passed in 24 minutes (exit 0)
     - -64.5
     - -0.17
     - -
     - GP 0.10
     - -
     - 8,768 (synthesis at scan size)
     - 54.0%

Records
=======

* ``place_timing.rst``: the first placement and the RTL changes that took WNS from -401 to -56 ps.
* ``ci_dry_run.rst``: the first clean CI run at ``LINE_BUFFERS`` 2, and the power grid fault it found.
* ``ci_dry_run_2.rst``: the CI run that passed, and the set-index paths that its placement missed.
* ``grid_fix.rst``: the power grid change that connects every macro wherever it stands.
* ``route_r1.rst``: the first run past placement, why the stock clock tree was dropped, and timing at global route.
* ``place_3.rst``: the one-hot state read and its placement.
* ``route_r4.rst``: the clock tree study, route-3's stop and route-4 through global route.
* ``own_checks_bad_inputs.rst``: the own sign-off scripts on a test tree and on bad inputs.
