Hand-off views from route-4
===========================

We wrote the hand-off views and the clock-arrival table from route-4's final database (variant r4, RTL 7522606), the
only routed layout so far, to have the files and their scripts in place before the released run. Route-4 is not
signed off, so every figure here is route-4's and will be replaced.

Gaps in the first views
-----------------------

Reading the nine views that ``make views`` had written from route-4 showed these gaps against the hand-off list:

* The abstract had its supply pins on M9 only. The M8 straps of the mesh lay under the M8 obstruction, so the chip's
  grid could not join the block on M8.
* There was one SPEF for both corners, and the Liberty of each corner read that one file.
* The Liberty views kept the driving cell of every data input and dropped only that of the clocks. The timing model
  counts that buffer into the port's setup and hold arcs, which the chip's timing of its own driver counts again.
  Without it, the 587 hold arcs of the ``clk`` inputs rose by 10.8 ps on average at SS (3.9 to 88.1 ps,
  ``ace_a_acvalid`` by 43.8 ps) and by 4.4 ps at FF (1.8 to 32.6 ps), and the setup arcs fell by about as much.
  That much hold was hidden.
* ``make views`` took ``FLOW_VARIANT`` (default ``base``), not the variant that ``make signoff`` judged, and nothing
  recorded which run and commit had made a view.
* No view was committed, and the clock table existed only under ``build``.

The fixes are in ``flow/views.tcl``, ``flow/views_liberty.tcl`` and ``flow/views.mk``. The M8 straps become pins of
their net in the views session only. A signal pin on a notch edge now stops the views. Each corner has its own SPEF
file, which is sign-off's extraction of that corner when sign-off judged the same database, and otherwise the views'
own extraction hard-linked under both names, since ASAP7 has one set of extraction rules. The Liberty views are
written without any driving cell. ``make signoff`` records the variant that it judged, ``make views`` follows it and
writes a manifest, and ``make handoff`` copies the abstract, both SDCs and the clock-arrival table into
``doc/handoff``.

Run
---

.. code-block:: text

   make views FLOW_VARIANT=r4 FLOW_CORES=2 VIEWS_RUN="route-4, variant r4 (RTL 7522606, flow of 3e0c8bd and c3c5834), not signed off"
   make clock-table-SS clock-table-FF FLOW_VARIANT=r4 FLOW_CORES=1
   make handoff HANDOFF_NOTE="Route-4 is not signed off. ..."

The views took about 13 minutes on two threads, each clock table about 4 minutes on one. The parasitics were the
views' own extraction (71,639 routed nets), since the sign-off extraction of route-4 had been removed by later
sign-off runs. The clock tables read route-4's ``6_final.spef`` and gave the same figures as on the sign-off extraction:

.. code-block:: text

   views: 11 M8 straps of VDD added as pins
   views: 11 M8 straps of VSS added as pins
   views: parasitics extracted from 71639 routed nets, one file for both corners
   clock table SS: skew 138.8 ps (limit 80), insertion 398.4 ps (limit 350), 32 macro clock pins, 10899 flops
   clock table FF: skew 96.1 ps (limit 80), insertion 272.4 ps (limit 350), 32 macro clock pins, 10899 flops

=============================== ========================= ====================================
View                            Before                    After
=============================== ========================= ====================================
abstract, supply pins           M9, 12 straps per net     M9, 12 straps, and M8, 11 per net
SPEF                            one file                  one per corner (the same extraction)
Liberty, driving cells          all inputs but the clocks none
hold arcs of ``clk`` inputs, SS with the buffer's delay   10.8 ps higher on average
committed SDC                   none                      func 93 kB, shift 92 kB
clock-arrival table             build only                ``doc/handoff/clock_arrival.rst``
=============================== ========================= ====================================

SDC of the hand-off
-------------------

``write_sdc`` gives every port a line of its own, 741 kB for the functional mode. ``scripts/handoff_sdc.py`` joins the
lines that differ only in their port (4,941 lines into about 860) and checks that they split back into exactly the
lines that were read. We also read each joined file into OpenSTA on route-4's database and wrote it again with
``write_sdc``. Both modes came out byte for byte equal to the files that ``write_sdc`` had written from the
constraints.

``make views`` now writes the abstract and both SDCs in this hand-off form, each with a line that names its
generator, and ``make handoff`` copies them unchanged. The sign-off command's ``rebuilt`` check compares committed
views with built ones byte for byte (a comment line added to a copy of the abstract failed it), so the committed files
carry no run or commit of their own. Those are in ``doc/handoff/manifest.txt``. A test configuration with a
``[[rebuilt]]`` entry for each of the three files passed on the committed copies against ``build/views``. Route-4's
Liberty, SDC and abstract came out identical in two runs of ``make views`` on the same database, and the SPEF differed
only in its ``*DATE`` line.

Clock-arrival table
-------------------

The table lists the 32 macro clock pins at SS and FF, with the number and arrival range of the flops that launch into
each macro and of those that capture its outputs, and then every such flop by register, 337 registers in all. At SS
the macros' clock pins arrive at 259.6 to 312.6 ps and the flops at 295.0 to 398.4 ps (mean 343.8 ps). A macro clock
pin is on average 57.9 ps earlier than the mean of its exchanging flops at SS and 29.8 ps at FF, against the planned
offset of about 30 ps.

Bad inputs
----------

Each was run at commit 429ba85 and exited with status 1 (the views step through make with 2).

============================ ================================ ====================================================
Script                       Result                           Input (in ``tests/cases``)
============================ ================================ ====================================================
``flow/views.tcl``           stops with one pin on the notch  route-4 with ``mismatch`` moved onto the notch's
                                                              lower edge by ``pin_on_notch.py``
``scripts/handoff_sdc.py``   fails, a port appears twice      ``handoff_sdc_repeated_port.sdc``
``scripts/clock_arrival.py`` fails, views and clock tables    ``handoff_manifest_other_database.txt``
                             from different databases
============================ ================================ ====================================================

.. code-block:: text

   Error: views.tcl, 68 views: 1 pins on the notch edges, first mismatch
   handoff sdc: FAIL: port mismatch appears twice under 'set_load -pin_load 4.0000'
   clock arrival: FAIL: the views come from build/flow/results/asap7/l1c_pair/base/6_final.odb, the clock tables
   from /var/cache/madikeri/build/flow/results/asap7/l1c_pair/r4/6_final.odb

Not checked
-----------

* The abstract was not read into a chip-level floorplan, so no placement of the block, no join of a chip grid to its
  M8 and M9 pins and no routing to its signal pins has been tried.
* The abstract obstructs every layer over the L, the Pad layer included, as the writer gives it.
* The Liberty views were not compared with flat timing at a chip level, and their macro arcs rest on the typical-only
  SRAM models.
* Sign-off's own per-corner extraction was not available for route-4, so its path through the views is untried.
