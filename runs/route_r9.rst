Route-9: far leaf buffers moved up a level, and a slew repair after the global-route repairs
============================================================================================

Route-9 is ``make signoff`` from a clean checkout of b803882 with an empty build folder, at the recorded thread counts
(eight for the flow, twelve for detailed routing), on the machine of route-8.

Cause and change
----------------

On route-8's tree database the global-route estimate read the ten registered slice selects of cache A's D stage about
30 ps after every other clock pin of ``clk`` (``runs/route_r8.rst``, latest registers at global route): the tree
builder had hung their two leaf buffers on a parent buffer 74 and 104 um away, and the wire read 54 ps and 166 ps of
slew at global route where the placement estimate had read it short. The tree stage (``flow/cts_post.tcl``) now hangs
a leaf buffer that lies more than ``CTS_LEAF_REACH`` (60 um) from its parent buffer on the parent's own input net, so
that the long wire stands in place of a buffer stage, before the SRAM clock chains are planned.

Route-8's global route also ended with one slew over the limit, 325.0 ps at SS at the scan input of
``u_cache_a.u_pipe.d_slice_select[47]``, at the end of a 56 um wire from a BUFx6f that the stage's repair_design had
placed before its timing repair. The global-route stage (``flow/grt_post.tcl``) now runs repair_design once more
after its repairs, and hold repair after that.

Probe before the run (three threads)
------------------------------------

The tree stage with the change, run at three threads on route-8's placement, moved the two leaf buffers and no
other, and read the flops at 246.3 to 286.2 ps on its estimate (route-8: 246.2 to 291.9 ps); its repair ended at
+50.4 ps with 1,589 hold buffers. The clock probe on that database (``scripts/clock_probe.tcl``, global route without
repair) read:

.. code-block:: text

   clock pins of clk (registers and SRAMs)   235.4 - 309.6 ps   (route-8's tree database: 251.7 - 346.9 ps)
   SRAM clock pins                           244.1 - 294.3 ps
   pins per 10 ps: 230: 1, 240: 3, 250: 35, 260: 1,716, 270: 2,948, 280: 4,900, 290: 2,219, 300: 339

That is a spread of 74.2 ps on the global-route estimate, against 95.2 ps before. Route-9's tree stage at eight
threads wrote the same database as this probe's at three (sha1 c0069c9169af), from the same placement as route-8
(sha1 31ffc11ca1c7), so the probe's figures are route-9's.
