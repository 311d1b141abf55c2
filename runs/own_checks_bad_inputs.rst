Own checks on a test tree and on bad inputs
===========================================

We ran the three scripts behind ``make own-checks`` on a copy of the placed database (``3_place.odb``,
``LINE_BUFFERS`` 4), with a clock tree that we built for the test alone. It was a stock
``clock_tree_synthesis`` (BUFx4 and BUFx12 in LVT, sink clustering, clock wires estimated on M5), and its
parasitics were written by ``estimate_parasitics -placement -spef_file`` and read back as the SPEF of both
corners. The tree is not the project's, and its figures say nothing about the final clock. Each script was then
given a bad input made by a generator in ``tests/cases``.

Test tree
---------

The clock table ran in about four minutes a corner. The stock tree misses both limits at both corners, so the
table cannot show a pass yet. The macros come out late, as the requirements' known risks expect.

.. code-block:: text

   clock table SS: skew 235.5 ps (limit 80), insertion 678.7 ps (limit 350), 32 macro clock pins, 12671 flops
   clock table FF: skew 135.4 ps (limit 80), insertion 409.3 ps (limit 350), 32 macro clock pins, 12671 flops

A tree built the same way, whose wires the script estimated itself from the platform's clock wire figure
(51 ohm/um), read 193.8 ps of skew and 732.0 ps of insertion at SS. The cell shares and the utilization passed on the test database.

.. code-block:: text

   SLVT cells           8699, 11.01% of standard cells, limit 28%
   hold buffers         0, 0.0 um2, 0.00% of standard-cell area, limit 10%
   outline              253.800 x 245.700 um, notch 139.590 x 122.850 um (55.0% x 50.0%)
   utilization          57.0%

Bad inputs
----------

===================================  ======================  ======
Generator                            Script                  Result
===================================  ======================  ======
``delay_macro_clock.tcl``            ``clock_table.tcl`` SS  six BUFx2 ahead of ``u_cache_a.g_way[0].u_data.u_macro/clk`` move it from 598.0 to 752.0 ps, the latest sink, and skew from 235.5 to 308.9 ps
the placed database, no tree         ``clock_table.tcl`` SS  stops with 5,039 sinks and gates on the port's net
corner ``XX``                        ``clock_table.tcl``     stops before reading anything
``inflate_cell_shares.py`` (hold)    ``cell_shares.py``      fails at 12.00% of standard-cell area
``inflate_cell_shares.py`` (slvt)    ``cell_shares.py``      fails at 30.00% of standard cells
``fill_notch.py`` (cell)             ``utilization.py``      fails with one instance in the notch
``fill_notch.py`` (outline)          ``utilization.py``      fails because the die is not an L
===================================  ======================  ======

Each failing run exited with status 1. The lines that the scripts printed:

.. code-block:: text

   FAIL: skew 308.9 ps is over the limit of 80 ps
   FAIL: insertion delay 752.0 ps at u_cache_a.g_way[0].u_data.u_macro/clk is over the limit of 350 ps
   FAIL: no clock tree: 5039 sinks and clock gates hang on the net of port clk
   FAIL: corner 'XX' is not SS or FF
   FAIL: hold buffers take 12.00% of standard-cell area
   FAIL: SLVT cells are 30.00% of standard cells
   FAIL: 1 instances lie in the notch, first place17101
   FAIL: the die outline is not an L with its notch at upper right: [(0, 0), (0, 245700), (253800, 245700), (253800, 0)]

What was not checked
--------------------

- No routed database existed, so the clock table has not read a SPEF from extraction, and ``make own-checks`` has
  run only with the test database and its estimated SPEF in place of ``6_final.odb``.
- The hold-buffer count rests on the resizer's naming (``hold`` and a number). The test database had no hold
  repair, so only the generator's buffers were ever counted.
- The SRAM models give no internal clock delay, so the path that adds it to the insertion delay has only been
  exercised on a hand-written Liberty fragment.

Keep-out rings
--------------

The floorplan check's keep-out test now asks for a blockage over each of the four sides of a macro's ring, since the
keep-outs are rings. On place-6 it passed with ``MACRO_KEEPOUT`` = 1.0. Given a configuration copy with 2.0, wider
than the rings, it failed every macro:

.. code-block:: text

   floorplan check: 5155 failures     (24 macros with no keep-out of 2.0 um, the rest cells inside the wider keep-out)

Region B
--------

The floorplan check now also asks that region B's data row stands against the top edge, that B's tag and check
macros lie below it, and that no flop stands in the left arm. It passed on place-7. Given a copy of that database from
``raise_region_b.py``, which moves B's tag macro of way 0 and one B pipeline flop into the strip left of the data row,
it failed and exited with status 1:

.. code-block:: text

   FAIL: macro u_cache_b.g_way\[0\].u_tag.u_macro has no keep-out of 1.0 um
   FAIL: macro u_cache_b.g_way\[0\].u_tag.u_macro in the upper arm is not below the data macros
   FAIL: flop u_cache_b.u_pipe.alloc_primary\[0\]$_DFF_P_ lies in the upper arm

On place-6, which has the earlier region B, it reported 468 failures: the data row not against the top edge, eight
tag and check macros above it, and 459 flops in the left arm.

ECO swap list
-------------

The ECO stage's second session (``flow/eco_apply.tcl``) takes only Vt swaps from the first. Given the list
``tests/cases/eco_swaps_resize.txt``, which asks to size route-6's BUFx10 ``place10624`` up to BUFx16f, on route-6's
database (``make -f $FLOW_HOME/Makefile ... run RUN_SCRIPT=flow/eco_apply.tcl`` in a variant holding the ECO's input
files), it stopped before writing a database and exited with status 2:

.. code-block:: text

   Error: eco_apply.tcl, 23 eco_apply: place10624 is BUFx10_ASAP7_75t_L, and BUFx16f_ASAP7_75t_L is not a Vt swap of it

The swap code moved into ``flow/eco_lib.tcl`` (procedure ``eco_apply_swaps``, shared by ``eco_apply.tcl`` and
``eco_final.tcl``) after that test. At 24834e8 the procedure was run again on the same list, in an OpenROAD session
that read route-9's routed base database (sha1 95632172cc98), sourced ``flow/eco_lib.tcl`` and called it; there
``place10624`` is a BUFx2, and the session stopped with status 2 before any swap:

.. code-block:: text

   place10624 is BUFx2_ASAP7_75t_L
   Error: eco: place10624 is BUFx2_ASAP7_75t_L, and BUFx16f_ASAP7_75t_L is not a Vt swap of it

The first session's guard on timing was seen to stop the stage in ECO-2 (eco8, setup -8.6 ps after the edits). Its
guard against added, moved or resized cells has not been seen to fail.

ECO timing guard
----------------

Since 5790c98 the guard lets the edits leave a missed check missed if they do not make it worse, and still stops the
stage when they make a check miss. With the block of ``tests/cases/eco_guard_slowdown.tcl`` inserted ahead of the
``CHANGES`` section of a copy of ``flow/eco.tcl``, on route-6's final database in a variant of its own (about 13
minutes), the session stopped with an error after writing its swap list, so ``make eco`` would not apply it:

.. code-block:: text

   guard test: 13089 SLVT cells made RVT
   eco: after  slow setup  worst   -434.8 ps  total  -481547.2 ps
   Error: eco_guardtest.tcl, 213 eco: setup is missed at slow after the edits (-434.8 ps, 3.9 ps before)

The branch that passes a check missed before and after, no worse, has not been seen on a database that misses.

ECO check after routing
-----------------------

``flow/eco_check.tcl`` reads the routed ECO database on a new extraction and stops the stage where a check is missed
and worse than before. Run by hand on route-9's Vt-swap ECO database (variant ``ecoc``) with its record of the slack
before the stage replaced by 0 ps at every corner, it stopped as it should:

.. code-block:: text

   eco_check: hold at fast -2.0 ps, 0.0 ps before the stage
   Error: eco_check.tcl, 45 eco_check: hold is missed at fast after the stage (-2.0 ps, 0.0 ps before)

That was the check as of 8702f68. It then gained its Vt swaps after routing; the version of ae06c2e was run on
route-9's routed ECO database (variant ``ecof``) with the true record and passed, and was not run again on a bad
record.

ECO hold buffers in the cell shares
-----------------------------------

Since the ECO stage adds hold buffers named ``eco_hold_<N>``, ``scripts/cell_shares.py`` counts them with the
resizer's ``hold<N>``. On the ECO database of signoff-r9e it counted 2,176 hold buffers (2,159 before, and the
stage's 17). ``tests/cases/inflate_cell_shares.py --what hold --prefix eco_hold_`` added 19,636 unconnected BUFx2
named so to a copy, and the check failed at 13.33% of standard-cell area, exit status 1.
