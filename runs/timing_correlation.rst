Timing correlation on route-4: the flow against sign-off
=========================================================

Route-4 (variant r4, RTL 7522606) missed setup at SS by 61.5 ps in its sign-off run, while the flow had read
-16.4 ps at global route. We timed route-4's databases again in the flow's way and in sign-off's way and compared
them endpoint by endpoint, to find where the difference comes from and what margins the repair steps need.

What was run
------------

* Sign-off on route-4's routed database, ``signoff run signoff/l1c_pair.toml -D variant=r4 --only
  parasitics,slack,electrical -j 4``. It read the same figures as the whole run (setup -61.5 ps at SS on 329
  endpoints, hold -19.1 ps at FF, 40 pins over the slew limit at SS).
* OpenROAD sessions in the flow's way on the same netlist: both corners in one session, ``constraints/func.sdc`` with
  ``scan_en`` free, clocks propagated, and the constraints read again after the parasitics as the post-CTS hook does.
  The parasitics came from placement (clock wires on M5, as the repair after the tree sees them), from the global
  routes of ``5_1_grt.odb``, and from the flow's own extraction ``6_final.spef``, read once and once per corner.
* For each endpoint and side we kept the worst path, its start, and the clock arrival at every register, and
  grouped endpoints by the class of sign-off's worst path.

Extraction, corners and derates
-------------------------------

The flow's extraction and sign-off's are the same. Both run OpenRCX with the platform's rules and the same via
resistances, and ``6_final.spef`` differs from sign-off's SPEF only in its date line. The flow's final report reads
-61.47 ps at SS, as sign-off does. The +250.4 ps read on that extraction in an earlier two-corner session is the fast
corner's setup, and the same log reads -61.47 ps at the slow corner.

Timing both corners in one session does not move setup. It moves fast-corner hold only through the stock final
report, which reads the SPEF once:

.. list-table::
   :header-rows: 1

   * - Route-4, hold at FF
     - Worst (ps)
     - Misses
     - Difference from sign-off, per endpoint (ps)
   * - Flow, SPEF read once
     - -17.8
     - 12
     - -2.4 to +6.8
   * - Flow, ``read_spef -corner`` for each corner
     - -19.1
     - 12
     - 0.0 (ports within 0.7)
   * - Sign-off
     - -19.1
     - 12
     -

Port paths differ by at most 0.7 ps, because the register that stands for the mean clock arrival is chosen over both
corners in the flow and over one in sign-off. Derates and clock reconvergence pessimism are the same in both, since
the same SDC is read and the written SDCs keep the 5% and the macros' 10%. None of these explains the 45 ps.

Where the difference comes from
-------------------------------

The difference is in the parasitics that the repair steps see. The table gives the worst slack and the misses per
class, and the estimate's optimism (estimate minus sign-off) over the endpoints that sign-off reads within 100 ps of
setup or 30 ps of hold.

.. list-table::
   :header-rows: 1

   * - Class, check
     - Placement wires
     - Global route
     - Sign-off
     - Optimism of placement, median / 95% / max (ps)
     - Optimism of global route, median / 95% / max (ps)
   * - flop to flop, setup SS
     - +3.0, 0
     - -16.4, 15
     - -61.5, 169
     - 59 / 108 / 149
     - 21 / 56 / 68
   * - flop to macro, setup SS
     - +0.3, 0
     - +0.2, 0
     - -51.0, 156
     - 44 / 105 / 117
     - 11 / 49 / 65
   * - macro to flop, setup SS
     - +209.6, 0
     - +189.1, 0
     - +181.1, 0
     - far from the limit
     - far from the limit
   * - input to flop, setup SS
     - +14.8, 0
     - -0.3, 1
     - -10.3, 4
     - 41 / 110 / 118
     - 9 / 52 / 70
   * - flop to output, setup SS
     - +9.6, 0
     - +4.5, 0
     - -4.8, 1
     - 5 / 33 / 33
     - -4 / 10 / 10
   * - flop to flop, hold FF
     - +7.7, 0
     - -3.2, 1
     - -19.1, 10
     - 0 / 8 / 70
     - 0 / 4 / 19
   * - input to flop, hold FF
     - +2.5, 0
     - +10.7, 0
     - -3.7, 2
     - 6 / 18 / 31
     - 1 / 10 / 20
   * - flop to flop, hold SS
     - +17.0, 0
     - +17.5, 0
     - +5.6, 0
     - 11 / 27 / 35
     - 11 / 22 / 27
   * - input to flop, hold SS
     - +18.8, 0
     - +14.0, 0
     - -5.8, 3
     - 25 / 36 / 36
     - 12 / 33 / 33

Each cell of the first three columns gives the worst slack in ps and the number of misses. Macro to flop, and flop
to macro for hold, stay far from the limit. All three columns time the netlist that went into detailed routing,
so the placement column is what the repair after the tree would have read of it.

We split each endpoint's optimism into the clock part (capture minus launch arrival) and the data part:

.. code-block:: text

   setup SS, 2,677 endpoints      median   95%    max
     global route   clock           1.0   17.8   35.1
                    data           15.4   50.9   71.8
     placement      clock           4.3   19.1   29.9
                    data           42.5  101.6  152.0
   hold FF, 14,142 endpoints
     global route   clock           0.0    3.7   17.6
     placement      clock           0.0    7.2   59.9

* Setup is lost mostly on data wires. Both estimates read data nets faster than the routed extraction, placement by
  about 40 ps on a critical path and global route by about 15 ps.
* Global route reads the clock arrival at the median register 25 ps later than the extraction at SS (12 to 35 ps for
  nine registers in ten). The skew of one critical path in twenty is off by more than 18 ps.
* Hold after the tree is lost on the clock, because some branches are routed much longer than the placement estimate
  draws them. On the same placement, the gated branch of ``u_cache_a.u_pipe.g_row[1]`` reached ``data_q[69]`` at
  332 ps at SS by the placement estimate, 403 ps by the global route and 394 ps routed. The stage into
  ``clkbuf_4_2__f`` of that branch takes 72 ps at FF for 6.7 fF of load.

The worst path shows the 45 ps. Repair at global route ended at +0.011 ps, the incremental route after it gave
-16.4 ps, and extraction gave -61.5 ps on ``rsp_error``. Of the 64 ps that this endpoint lost between the global
route and the extraction, 17.5 ps are skew (its clock 32.6 ps earlier, that of the launching ``d_select[3]`` 15.1 ps
earlier) and the rest is the syndrome tree's wires.

Hold on scan inputs
-------------------

Sign-off reads the same hold misses in the functional and in the shift mode. The scan ports have the same minimum
budget (0 ps) in both SDCs, and the flow, with ``scan_en`` free, times the same shift paths at both corners. The flow
saw these paths, so its constraints are not the cause.

.. code-block:: text

   FF  -19.1  grt  -3.2  u_cache_a.u_pipe.g_row[1].data_q[69]/SI    <- u_cache_a.u_state.way_state[3][112]/QN
   FF   -6.2  grt +11.5  u_cache_a.u_pipe.g_row[1].data_q[118]/SI   <- u_cache_b.u_state.way_state[0][19]/QN
   FF   -3.7  grt +13.6  u_lockstep.delay1_fill_data[79]/SI         <- scan_in[10]
   SS   -5.8  grt +14.0  u_cache_a.u_line_buf.g_rows[1].row_q[3][14]/SI <- scan_in[2]

All 12 misses at FF and 3 at SS are long shift hops: between the caches, into the lockstep delay lines, or from a
scan port. They failed for two reasons.

* The hold repair at global route stalled on ``data_q[69]/SI`` for 1,150 iterations at -26.2 ps and gave up at
  -3.2 ps (RSZ-0064). A hold-only ``repair_timing`` on the saved global-route database took it and the four other
  endpoints under the margin to the margin with six buffers, so the stall is the repair's and not the path's.
* The others were repaired to 10 to 14 ps and lost 11 to 18 ps to the extraction, more than the margin of 10 ps.

The chains of the next run go through one clock gate's flops at a time and buffer every hop longer than 10 um, which
removes most of these hops.

Slew
----

The 40 pins over 320 ps at SS sit on nine nets. The global route read all of them under the limit, so the repair at
global route left them.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Loads, extent (um)
     - Global route SS (ps)
     - Sign-off SS (ps)
     - Ratio
   * - ``net13905``
     - BUFx2 from placement repair
     - 2, 118
     - 286
     - 384
     - 1.34
   * - ``_010689_``
     - SDFHx1 ``way_state[0][101]`` QN, shift hop
     - 4, 112
     - 314
     - 373
     - 1.19
   * - ``_000683_``
     - SDFHx1 ``way_state[0][71]`` QN, shift hop
     - 4, 105
     - 277
     - 354
     - 1.28
   * - ``axi_a_rdata[124]``
     - port, input buffer 130 um inside
     - 1, 130
     - 249
     - 347
     - 1.39
   * - ``scan_in[0]``
     - port, no buffer
     - 1, 172
     - 311
     - 340
     - 1.09
   * - ``net13894``
     - BUFx2 from placement repair
     - 3, 105
     - 261
     - 337
     - 1.29
   * - ``_000021_``
     - AOI21x1
     - 1, 62
     - 277
     - 334
     - 1.21
   * - ``axi_a_rvalid``
     - port, input buffer 128 um inside
     - 1, 128
     - 246
     - 331
     - 1.35
   * - ``net12862``
     - BUFx10, 109 loads (24 pins over)
     - 109, 28
     - 225
     - 329
     - 1.46

The same BUFx10 net reads 219 ps at FF by the global route and 339 ps at sign-off, a ratio of 1.55. The scan hops
and the scan port are handled by the new chains and by the port buffers of the scan stitch. In the place-6 database
every scan port drives a buffer of its own and nothing else, where route-4 had six scan ports without one.

Margins
-------

.. list-table::
   :header-rows: 1

   * - Setting
     - Before
     - Now
     - Reason
   * - ``CTS_SETUP_MARGIN`` (repair after the tree)
     - 0 ps
     - 50 ps
     - median optimism of placement wires on setup, 46 ps, so global route starts near its own target
   * - ``CTS_HOLD_MARGIN``
     - 10 ps
     - 10 ps
     - hold lost after the tree comes from the tree moving, which a margin here does not follow
   * - ``GRT_SETUP_MARGIN`` (global route)
     - 0 ps
     - 70 ps
     - largest optimism of the global route on setup, 71 ps, so detailed routing starts with setup met
   * - ``GRT_HOLD_MARGIN``
     - 10 ps
     - 20 ps
     - largest optimism at FF, 21 ps, against 10 ps that the misses lost
   * - hold pass after global route (``grt_post.tcl``)
     - none
     - ``repair_timing -hold``, guarding setup at zero
     - the stage's own hold repair stalled on one endpoint
   * - ``SLEW_MARGIN``
     - 0%
     - 35%
     - the extraction read up to 1.55 times the global route's slew

The margins of each stage are set by its own hook, since the stock helper reads ``SETUP_SLACK_MARGIN`` and
``HOLD_SLACK_MARGIN`` at every stage and the floorplan's repair should keep its own. ``SLEW_MARGIN`` applies to the
repair at placement and at global route.

The repair after the tree, on route-4's placement
-------------------------------------------------

We ran the clock-tree stage again from route-4's placement with these settings (variant t5, four threads). The tree
came out as before (flop arrivals 310.2 to 371.8 ps at SS), and setup reached the new margin with little area, mostly
by Vt swaps:

.. list-table::
   :header-rows: 1

   * - Repair after the tree
     - Setup margin
     - Setup WNS (ps)
     - Resized
     - Buffers
     - Hold WNS at FF (ps)
     - Time (s)
   * - route-4
     - 0
     - +0.3
     - 71
     - 9
     - +10.0
     - 440
   * - t5
     - 50
     - +50.2
     - 478 (400 of them Vt swaps)
     - 52
     - -30.1 (RSZ-0064)
     - 1,122

Hold repair stalled on a few scan inputs. The one left worst, ``u_cache_a.u_state.pending_plru_value[1]/SI``, is fed
by ``u_cache_a.u_pipe.t_address[8]``, whose output also drives a functional path with 63 ps of setup slack. The
repair guards setup at the driver, and 63 ps less the margin of 50 leaves too little for the delay that the scan
branch needs, although the scan input itself has 1,077 ps. The stall on route-4's global route was of the same kind.
The hold pass after global route therefore guards setup at zero. The chains of the next run buffer every hop longer
than 10 um, which gives most shift hops a driver of their own. A pin that still fails could get a buffer of its own
in front of it before one more pass. We tried that in the hook on route-4's global route: ``insert_buffer`` stopped
inside the detailed placer (signal 8), and a buffer made with odb calls was placed and routed, but the next
``repair_timing`` stopped with EST-0104 (inconsistent parasitics state). It is not in the flow.

Costs and open points
---------------------

* On route-4's global-route database after its repair, 1,668 endpoints lie below 70 ps of setup slack. The repair
  there took 16 minutes for 646 failing endpoints, so the stage will take longer.
* A hold margin of 20 ps would put 7,485 endpoints of route-4 below the target at FF, 6,250 of them scan inputs. That is
  the old chain order, where hold buffers were 6.22% of the cell area. With the new chains the count must be read
  again at global route, against the limit of 10%.
* Neither estimate was calibrated. A layer parasitics file fitted to the extraction could replace part of the setup
  margin, and was not tried.
* The stock final report reads its SPEF once, so its FF hold is up to 7 ps optimistic. It has no hook between reading
  and reporting, so sign-off's figure is the one to quote.
* The global route of t5 with these settings had not finished when this was written, so the margin at global route,
  its run time and its hold buffers are not yet shown on a database.
* Nothing here was routed. The margins rest on one layout and are checked by the next full run's sign-off.
