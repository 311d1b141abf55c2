ECO-5: the functional ECO of release 1.1
========================================

Release 1.1 reports failed WriteBacks (specification, Write responses). The change went into release 1.0's routed
database (route-10, variant eco) as an ECO, with release 1.0's RTL and scripts frozen. We ran the ECO stage four
times on that database, all at commit states of this record, with eight threads for placement and routing.

Trial runs
----------

feco-1 copied the cones of the first synthesis of the patch. It was stopped in detailed routing, because the patch was
changed for Icarus (the clear decode of the records moved below their declarations, same logic) and the new synthesis
numbered its gates differently, so the edit no longer matched the committed patch.

feco-2 copied the cones of the committed patch (77 new registers, 908 gates, 175 old gates removed), legalized them
with every release cell locked and routed them to 0 violations in about 30 minutes. The timing ECO stage on the
result then chose 62 cells, 20 of them copies of two clock leaf buffers:

.. code-block:: text

   eco: clock pin u_ring.u_regs.write_error_seen_a$_SDFFE_PP0P_/CLK slew 86.9 ps takes its own copy of clkbuf_leaf_60_clk_port_regs
   eco: pin u_cache_b.u_state.way_state[2][104]$_DFFE_PP_/SE slew 378.3 ps

Each new register had taken the clock and scan enable nets of its chain neighbour, and the neighbours of the ring
registers' new flops were few, so two leaf nets took 20 new clock pins and some scan enable nets gained loads 50 to
90 um away. The run was stopped. The ECO stage now spreads new registers over the nearest leaf and scan enable nets,
four to a net (the furthest new clock pin then lies 23 um from its leaf buffer).

Sign-off on feco-2's routed edit (``--only equiv,frozen,goals,structure``) read:

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 119 s
   FAIL  equiv        4 of 6 items passed, 325 s
           fail registers: 273 of 12282 registers' next states differ from the synthesised netlist: u_cache_a.u_line_buf.beats[0][0], ...
   FAIL  structure    6 of 7 items passed, 39 s
           fail unread_input: 2 unread inputs not listed under [[allow]] what = "unread_input": axi_a_bresp[0], axi_b_bresp[0]
           fail nets_rerouted: 2448 (at most 1700)

The differing registers all lay in cache A's line buffer. A new register enters its chain after a nearby flop, and the
stage had moved the first load on the path to the next SI pin. On that path the load was a repair buffer that also
drove functional loads, so those loads took the new register's output. The stage now moves the SI pin itself. Bit 0
of ``bresp`` is read by nothing (OKAY and EXOKAY are both success) and is listed. The goal for rerouted nets had
counted only the nets whose pins the edit changed (1,449), while the detailed router also rips up their neighbours;
the goals were set again from this trial before the run below. The two unnamed registers of the patched netlist are
given the release's names in files.synth, since equivalence pairs registers by name.

The run of the ECO: feco-3
--------------------------

feco-3 ran the stage's steps one by one on route-10's routed database (build of release 1.0 from its ``make signoff``),
with eight threads: ``make eco-edit`` with the ECO stage of 786168f, then two rounds of ``make eco``, the second at
bbe376f. It was not one
``make signoff`` from a clean checkout. Before the second round, files.synth was rebuilt by the step that the
equivalence trial led to (release 1.0's synthesised netlist with the same cones), and the first round's database was
moved to variant ``wberr_eco1``; the make target now runs the same steps in that order.

===================================== ======================= ===================== =====================
Step                                  Setup SS / hold FF (ps) Cells                 Time
===================================== ======================= ===================== =====================
release 1.0 (signoff-r10)             +5.3 / +1.2             69,992 placed         -
edit routed (stage's own extraction)  +1.7 / -9.8             985 added, 175 gone   about 35 min
timing round 1                        +5.1 / +5.0             34 Vt swaps, 29 cells about 30 min
timing round 2                        +5.5 / +5.0             3 repeaters           about 25 min
===================================== ======================= ===================== =====================

The edit's first detailed route went from 6,334 violations to 0 in eight passes with no DRT-1231 stop. The first
timing round added hold buffers (cache B's new ``b_error`` flop read ``bresp`` with no buffer and missed hold at FF
by 9.8 ps), repeaters on long new nets and Vt swaps on the setup paths through the ECO's cells. It left four long
new nets at 287 to 381 ps of slew, which the second round repeated.

Sign-off (``signoff run signoff/l1c_pair_wberr.toml -j 12 --record``, signoff-w1) read SIGNOFF FAIL with 27 checks
passed, including equiv, rtl, frozen, bench, coverage, mutants, slack, clocks, drc and lvs, and two that failed:

.. code-block:: text

   FAIL  electrical   12 of 13 items passed, 186 s
           fail port_buffers: 5 ports meet logic with no buffer or pad between: axi_a_bid[0], axi_a_bresp[1], axi_a_bvalid, axi_b_bid[0], axi_b_bresp[1]
   FAIL  gatesim      22 of 24 items passed, 394 s
           fail synth/test=wb_error: ... BENCH ERROR at cycle 48086: 1 and 0 WriteBacks outstanding before the core reset, expected some on each port

The stage had read a port on its net wherever the port's only buffer was not named as an input buffer (here hold
buffers), and the two ``bresp[1]`` ports had no buffer at all. It now reads every port behind its buffer and places a
buffer beside a port that had none (tried on the database: each of the five ports then meets one buffer). The bench
case relied on 200 cycles of random traffic to leave WriteBacks open on both ports, which gatesim's reseeded traffic
did not. It now makes every line dirty first and waits up to 5,000 cycles; with that, gatesim passed on the same
two netlists (24 of 24). Neither fix has been through a routed run and a whole sign-off, so both stand in
``signoff/pending``.

============================== ============================== ==============================
Figure                         Release 1.0 (signoff-r10)      Release 1.1 ECO (signoff-w1)
============================== ============================== ==============================
setup, func SS / TT / FF       +5.3 / +189.2 / +245.2 ps      +5.5 / +187.5 / +243.6 ps
setup, shift SS                +1,018.6 ps                    +1,020.3 ps
hold SS / TT / FF              +21.8 / +12.5 / +1.2 ps        +21.6 / +11.2 / +4.3 ps
sign-off clock skew            61.0 ps                        61.2 ps
clock slew at TT               38.6 ps                        40.7 ps
IR drop, VSS                   1.31%                          1.31%
registers                      12,205                         12,282
cells placed                   69,992                         70,834
cells added / removed          -                              1,017 / 175 (goals 1,100 / 175)
cells resized / moved          -                              34 / 0
nets rerouted                  -                              2,639 (goal 3,000)
power                          125.4 mW                       125.5 mW
mutants, all / control         28 of 30 / 20 of 20            29 of 30 / 20 of 20
============================== ============================== ==============================

The worst paths: setup at SS runs from the read data of cache A's data macro of way 2 (``rd_out[125]``) to a row
clock gate's enable in cache A's pipeline (release 1.0: to a row data flop of the same row); hold at SS, TT and FF is
the scan input hop ``scan_in[1]`` to ``u_lockstep.stage1_rdata[2]`` (release 1.0 at FF: cache A's T-stage to D-stage
write data). The ECO spent neither margin. The scan shift simulation passed on all 17 chains of the ECO's netlist,
whose lengths grew by up to 16 flops (scan_chains.txt of variant wberr), and the four-state simulation passed on the
patched RTL.

``make views`` on feco-3's database (variant wberr, sign-off's extraction) wrote every view; its abstract is byte for
byte release 1.0's (``l1c_pair.lef``, sha256 c86dd1254687703f...), as the frozen pins and outline require. The views
were not copied into ``doc/handoff``, which still holds release 1.0's, because the ECO is not signed off.

Own checks on feco-3 (``make own-checks`` with sign-off's extraction):

.. code-block:: text

   skew         69.1 ps, limit 80 ps, pass                (SS; FF 60.4 ps)
   insertion    302.2 ps at u_cache_a.u_pipe.d_slot_match[4]$_DFF_P_/CLK, limit 350 ps, pass   (FF 217.3 ps)
   hold buffers         2187, 159.4 um2, 1.51% of standard-cell area, limit 10%
   SLVT cells           8763, 12.37% of standard cells, limit 28%
   utilization          58.3%

Not run: one ``make signoff`` from a clean checkout with both releases; the ECO with the two fixes of
``signoff/pending`` through routing and a whole sign-off; the release bars on the ECO's configuration.
