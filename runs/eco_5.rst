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

The run of the ECO
------------------

feco-3 is ``make eco-edit`` and ``make eco ECO_SOURCE=wberr_edit FLOW_VARIANT=wberr`` at the state of this record.
