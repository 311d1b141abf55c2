CTS-7: macro clock taps on place-7
==================================

CTS-7 is the clock tree of place-7 (flow variant fb1, commit 9234eb1) built by the flow's own CTS step, with the post
hook of commit 7f473e6 run on it without its timing repair, on one thread. Flow variant fb1tree is the same tree with
the post hook of place-7. Every figure below is a placement estimate with the typical-only SRAM models.

Two estimates of the clock arrival
----------------------------------

The tree is estimated in two ways, which differ by 50 to 100 ps at SS:

* the flow's own estimate, with clock wires on M5 (19 ohm/um, 0.17 fF/um), as set in the pre hook;
* the clock table's placement estimate, with the platform's clock wire (51 ohm/um, 0.14 fF/um).

Both were run on route-4's final database, whose sign-off extraction is known, and compared sink by sink at SS:

=========================== ============== ============== =============== ===========
Estimate                    Skew (ps)      Insertion (ps) Flops, SPEF     Macro pins,
                                                          minus estimate  SPEF minus
                                                          (mean, sd)      estimate
=========================== ============== ============== =============== ===========
sign-off extraction (SPEF)  138.8          398.4          -               -
M5 clock wires              105.6          389.8          -8.1, 10.9      -15.5
platform clock wire         125.9          464.7          -52.5, 23.8     -97.3
=========================== ============== ============== =============== ===========

The M5 estimate follows the extraction (correlation 0.84 over the flops and 0.89 over the macro pins), while the
platform's wire puts the macro pins 97 ps late and does not even rank them in order (correlation -0.13). Route-4's
clock nets were routed 25% on M2, 32% on M3, 19% on M4 and 20% on M5 (from its DEF), and the platform's figure is
well above the resistance of that mix. The clock table's placement estimate is therefore not used for closure. The
M5 estimate misses the extraction's skew by 33 ps, mostly because 26 flops of A's pipeline row 1
(``u_cache_a.u_pipe.g_row[1].data_q``) arrived 63 ps later after routing than estimated and became the latest sinks.
Without them the extraction reads 119.8 ps of skew, 14 ps above the M5 estimate, which is more than the 10 ps that the
target rule leaves for routing.

Macro taps
----------

In fb1tree every macro clock buffer sat beside its macro and hung on a tap net with a wire of up to 190 um. The two
data macros of B under the top edge shared ``clknet_leaf_3_clk_port`` at 187 um, and that leaf drives flops of B's
line buffer. Without the macros the same tree reads 278.1 to 328.7 ps at its flops, and with them 284.8 to 364.1 ps,
so the wires of the macro buffers, not the tree, set the latest flop and 29 ps of the flop spread.

The post hook now drives each macro buffer from a BUFx4 at a pin of its tap and through BUFx16f repeaters every 80 um.
The tap sees 0.5 fF and a short stub. A first try with a BUFx16f at the tap (2.3 fF) slowed every flop by 29 ps,
because four of them sat on the lightly loaded nets next to the root. The tap pin is chosen by a line fitted to the
chains of the round before (about 68 ps plus 0.58 ps per um at SS), and the targets are set again after each round.
Repeaters every 50 um cost 0.66 ps per um and left B's data macros 25 ps later than every 80 um.

.. code-block:: text

   cts_post: flop arrivals 285.7 to 334.9 ps
   cts_post: u_cache_a.g_way\[0\].u_check.u_macro/wclk  tap clk_port_regs  at 103.9, 151.6 um, 2 stages, target 264.9, arrival 251.6
   cts_post: u_cache_b.g_way\[0\].u_data.u_macro/clk    tap clk_port       at  44.0, 285.0 um, 4 stages, target 264.9, arrival 279.5
   cts_post: 66 tap buffers and repeaters

========================================= ============== ==============
Tree alone on place-7, M5 estimate        fb1tree        CTS-7
========================================= ============== ==============
flops at SS (ps)                          284.8 to 364.1 285.7 to 334.9
flop spread at SS (ps)                    79.3           49.2
macro pins at SS (ps)                     247.2 to 328.7 251.6 to 279.5
skew at SS (ps)                           116.9          83.3
insertion at SS (ps)                      364.1          334.9
skew and insertion at FF (ps)             82.0, 241.5    58.4, 217.3
clock table at SS, platform wire (ps)     182.7, 473.9   97.8, 386.5
clock table at FF, platform wire (ps)     171.8, 371.5   82.0, 273.4
========================================= ============== ==============

The macro pins now lie 6 to 34 ps before the earliest flop. Their errors against the target reach 13 ps, so the
earliest pin (A's check macro 0, 251.6 ps) sets the skew 13 ps above the 70 ps that the target rule allows. B's data
macros 0 and 1 cannot be reached in time even from the port buffer's net, 285 um of repeated wire away, and come
15 ps after their target.

Flop spread
-----------

Without the macros the tree's flops spread over 50.6 ps, and 94% of them lie within 285 to 315 ps. The ends are whole
gate groups, which the builder balances in steps of one buffer level:

=================================================== ====== ============ =====================================
Gate                                                Flops  SS (ps)      Cause
=================================================== ====== ============ =====================================
``u_lockstep.u_gate_delay2_evict``                  156    278 to 286   one level less than the median
``u_cache_b.u_pipe.u_gate_t``                       180    278 to 291   one level less than the median
``u_lockstep.u_gate_stage1_r``                      137    319 to 324   whole branch late, 30 um box
``u_cache_a.u_line_buf.u_gate_r``                   137    313 to 329   flops over 100 um of the bottom edge,
                                                                        leaf wires of 60 to 65 um
=================================================== ====== ============ =====================================

Two fixes were tried on the tree without the macros. Neither is in the flow.

* Each gate whose flops' mean lay more than 8 ps from the median was moved to a tap pin within 20 um whose arrival
  should bring the mean to the median, one gate per tap, in two rounds. Nine gates moved, one of them twice, but a
  gate moved onto a leaf net saw a slow input and overshot by up to 26 ps, and the spread only went from 50.6 to
  49.5 ps.
* A cluster diameter of 30 um in place of the builder's own choice of 50 um left the earliest and latest flop exactly
  where they were (278.1 and 328.7 ps), with 223 fewer clock buffers.

The whole flow step
-------------------

The flow's CTS step with this hook and its timing repair ran on place-7 as flow variant fb1cts on two threads in
15 minutes, 7 of them in the hook. Repair ended at +4.0 ps of setup slack and inserted 1,333 hold buffers for 1,051
endpoints, and detailed placement legalized everything. The legalized tree measures as the tree alone:

.. code-block:: text

   SUM: flops 12053 286.0 / p50 310.2 / 335.1 (spread 49.1), macro pins 32 251.0 / 279.3, SKEW 84.1 INSERTION 335.1
   SUM: clock buffers 1167 (delay 17); ICG ENA 34, worst setup slack 32.2, 0 negative; WNS 3.7

At FF it reads 59.0 ps of skew and 217.4 ps of insertion.

Route-5's placement
-------------------

The same tree and hook were built alone on route-5's placement (flow variant r5tree, placed from the new RTL):

============================= ============== ============== ========= ============== ==================
Tree alone on route-5         Flops SS (ps)  Macro pins     Skew SS   Insertion SS   Skew, insertion
                                             SS (ps)        (ps)      (ps)           FF (ps)
============================= ============== ============== ========= ============== ==================
without the macros            284.8 to 329.9 -              -         329.9          -
with the macro taps           290.8 to 334.6 256.3 to 271.0 78.3      334.6          58.9, 219.2
============================= ============== ============== ========= ============== ==================

The tree of route-5 fails setup at the enables of B's pipeline row gates by up to 229.7 ps at SS before repair.
The path runs from ``u_cache_b.u_pipe.d_slice_select[15]`` (clocked at 301.6 ps) through about 1,280 ps of logic
and wire to ``u_cache_b.u_pipe.g_row[0].u_gate_row.u_icg/ENA``, whose gate is clocked at 165 ps, near the top of its
own branch. On place-7 the worst gate enable was -72.9 ps, which repair closed.

What was not run
----------------

- No routing or extraction of this tree. The FF figures use the same M5 estimate with the FF libraries.
- Clock slew at SS (platform wire) is 56.9 ps at worst over the flops, gates and macros, as before, and 29.5 ps at the
  macro pins (M5 estimate). Inside the chains a repeater input sees up to 70.3 ps, where a BUFx4 at the tap drives up
  to 80 um.
- Hold was not looked at.
