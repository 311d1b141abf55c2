Power grid by layer
===================

The grid with M7 straps (see the record of that grid) still read 67.2 mV on VDD and 78.9 mV on VSS in the flow's
estimate on place-6, against the limit of 17.5 mV. We split that drop by layer and changed the layers that hold it.
The estimate now reads 12.6 mV on VDD and 15.1 mV on VSS on place-6, and 14.1 and 15.5 mV on place-7, which has
region B's new macro places.

Where the drop was
------------------

``scripts/grid_drop.tcl`` now also writes each net's network as SPICE (write_pg_spice). ``scripts/grid_layers.py``
solves that network with ngspice and walks from a pin to the M9 block pins, at each node taking the branch that
brings the most current into it. The voltage steps along the walk add up to the pin's drop, and each step is booked
to the layer or via level that it crosses. The solution agrees with analyze_power_grid's to within 0.2 mV at the
worst pins (67.4 against 67.2 mV on VDD, 79.0 against 78.9 mV on VSS).

On the grid of the M7 record, the worst pin of each net is a tag macro, and the dense logic below the inner corner
comes close behind. Drops in mV, for the worst tag macro pin and the worst cell pin in x 100 to 125 um, y 0 to 50 um:

.. code-block:: text

   net  pin (um)      total  M2    V2   V3   M4    V4   M5    V5   M6    V6   M7    V7   M8   V8
   VDD  235.9,53.5     67.4   -     -    -   13.5  2.0   -    5.0  32.8  3.1  10.1  0.5  0.2  0.2
   VDD  115.0,20.2     64.3  15.8  3.2  4.9   -    3.3  10.8  4.7  18.0  1.4   1.5  0.4  0.0  0.2
   VSS  102.9,203.7    79.0   -     -    -   19.0  2.8   -    6.0  36.6  3.5   9.9  0.8  0.1  0.4
   VSS  115.7,20.0     64.5  33.0  2.0  3.0   -    2.0   5.8  2.6  12.1  1.4   2.2  0.1  0.0  0.2

* At the tag macros, half the drop is in one M6 strap. A 6 um macro is crossed by one M6 strap of each net, and the
  nearest M7 strap stood beside the macro, not over it (x = 224.8 um for cache A's way 1 tag macro at x 228.6 to
  243.2 um). That M6 strap carried up to 3.2 mA (VDD) and 4.0 mA (VSS) to the M7 strap, which carried up to 4.1 and
  5.2 mA a further 3 to 3.5 um to the M8 strap. An M8 strap of VDD runs over that macro at y 50.7 to 52.3 um, with no
  M7 strap there to reach it.
* In the logic, the M2 rails take 16 and 33 mV over the 3.5 and 6 um to the nearest M2 to M5 stack, and the stack, the
  M5 strap and the M6 strap take most of the rest. The cells there draw up to 40 uW/um2 in a 5.4 um square, 13 times
  the mean over the cells' area, mostly XNOR gates and buffers.
* M8, M9 and their vias hold under 1 mV on every walk.

Changes
-------

Each change follows from a row above. Cell and macro positions do not enter it, so the grid holds wherever the macros
stand.

* M5 straps at 3.6 um (was 10.8 um) and 0.216 um wide (was 0.12 um). A rail's drop grows with the square of the
  distance between stacks, and each stack and strap carries a third of the current it did. The wider strap holds
  more cuts in each stack (six V2 cuts in place of three).
* M7 pairs at 5.4 um (was 21.6 um), 0.288 um wide (was 0.544 um). A full M7 strap of each net now crosses every macro,
  so a tag macro's M6 strap reaches M7 over the macro, and no M6 run is longer than 2.7 um.
* M8 at 5.4 um, 1.2 um wide with 1.5 um spacing (was 10.8 um, 1.6 and 1.6 um), to shorten the M7 run to M8. M8 holds
  no signals.
* M6 straps 0.288 um wide (was 0.16 um), for the M6 runs and the M5 to M6 vias. With the M5 and M8 changes and M7
  pairs of 0.544 um at 10.8 um, these two still held 5.6 to 8.2 mV at every worst pin.

The macro grid and the M9 mesh are unchanged. We got there in steps, each run on place-6 with the same power and
resistances. The first row and the last two below ran ``scripts/grid_drop.tcl``. The others ran from a copy of it with
the sizes as parameters and without the placement parasitics, which leaves the cells 6% less current (346 against
367 mA on VDD), so they read a little low where a cell pin is the worst.

.. list-table::
   :header-rows: 1

   * - Grid
     - place-6 VDD
     - place-6 VSS
     - place-7 VDD
     - place-7 VSS
   * - grid of the M7 record (e6d69a4)
     - 67.2 mV
     - 78.9 mV
     -
     -
   * - M5 0.12 um at 5.4 um
     - 66.9 mV
     - 78.4 mV
     -
     -
   * - M5 0.12 um at 5.4 um, M7 0.544 um at 10.8 um
     - 27.6 mV
     - 30.4 mV
     -
     -
   * - as above with M7 0.288 um at 10.8 um
     - 34.1 mV
     - 33.0 mV
     -
     -
   * - M5 0.12 um at 5.4 um, M7 0.544 um at 10.8 um, M8 at 5.4 um
     - 26.6 mV
     - 29.6 mV
     -
     -
   * - as above with M5 at 3.6 um
     - 21.2 mV
     - 20.6 mV
     -
     -
   * - as above with M5 at 2.7 um
     - 17.7 mV
     - 19.5 mV
     -
     -
   * - M5 0.216 um at 3.6 um, M7 0.544 um at 10.8 um, M8 at 5.4 um (9964df5)
     - 16.4 mV
     - 19.4 mV
     -
     -
   * - as above with M6 0.288 um (variants g3, p7)
     - 14.8 mV
     - 15.6 mV
     - 15.5 mV
     - 17.5 mV
   * - as above with M7 0.288 um at 5.4 um (chosen, variants g4, p8)
     - 12.6 mV (1.80%)
     - 15.1 mV (2.15%)
     - 14.1 mV (2.02%)
     - 15.5 mV (2.21%)

On place-7 the grid with M7 at 10.8 um read exactly the limit on VSS, at a cell at (120.0, 26.5) um whose M6 run to
the M7 strap took 5.6 mV. M7 at 5.4 um shortens every M6 run to 2.7 um at most, which took that pin to 15.5 mV. It is
still the worst pin of VSS there.

The chosen grid, split as before, at the worst pin of each net and at its worst macro pin:

.. code-block:: text

   database  net  pin (um)      total  V1   M2    V2   V3   M4   V4   M5   V5   M6   V6   M7   V7   M8   V8
   place-6   VDD  110.3,21.3     12.6  0.5  6.5   0.4  0.6   -   0.2  1.7  0.2  1.6  0.2  0.3  0.2  0.0  0.1
   place-6   VDD  235.9,53.5      8.3   -    -     -    -   2.8  2.1   -   0.9  0.7  0.4  0.7  0.6   -   0.1
   place-6   VSS  56.2,196.0     15.1   -   13.0  0.4  0.6   -   0.2  0.2  0.1  0.0  0.0  0.4  0.1  0.1  0.0
   place-6   VSS  102.9,203.7    10.9   -    -     -    -   3.6  2.1   -   0.7  1.4  0.4  2.1  0.4  0.0  0.2
   place-7   VDD  105.5,47.8     14.1  0.2  7.2   0.7  1.1   -   0.4  2.2  0.2  1.0  0.3  0.4  0.3   -   0.1
   place-7   VDD  235.9,53.5      8.3   -    -     -    -   2.8  2.1   -   0.9  0.7  0.4  0.7  0.6   -   0.1
   place-7   VSS  120.0,26.5     15.5  0.4  6.3   0.6  0.9   -   0.3  1.8  0.5  1.2  0.4  1.9  0.3  0.8  0.2
   place-7   VSS  235.9,53.1      9.2   -    -     -    -   3.1  1.7   -   0.8  1.0  0.4  1.4  0.2  0.6  0.1

The worst pins are now cells at the hot spots, where the M2 rail takes 6 to 7 mV over at most 1.8 um to a stack.
On place-6 the worst VSS pin sits on the first row above cache B's data macros. That row's VSS rail lies on the edge of
the macros' 1 um halo, where the M5 straps end, so it has no stack over the macros' width, and its M2 takes 13 mV.
The M4 figure at the macros is the macro's own supply pins. The analysis feeds each macro's current at the middle of
each of its M4 rails, so part of it would be there under any grid.

A macro grid halo of 0.5 um in place of 1.0 um lets the core's M5 straps reach that first rail. It read 12.6 and 14.8
mV on place-6 (variant g5) and 14.1 and 14.8 mV on place-7 (variant p9), with six more PDN-0195 warnings (pdngen
dropping M5 to M6 vias near cache A's macros). We did not take it, because it brings the core's M5 straps to within
0.5 um of the macros' pin edges, and its DRC was not run.

Tracks
------

A strap keeps signals off the tracks within its half width plus the wide-metal spacing (0.072 um) plus half a wire
of its centre. Counted so, per pair of straps:

.. list-table::
   :header-rows: 1

   * - Layer
     - Before
     - Now
   * - M3, under the M5 straps' stacks
     - about 8 of 300 (2.7%)
     - about 14 of 100 (14%)
   * - M5
     - 10 of 225 (4.4%)
     - 14 of 75 (18.7%)
   * - M6
     - 9 of 84 (10.7%)
     - 13 of 84 (15.4%)
   * - M7
     - 22 of 337 (6.5%)
     - 14 of 84 (16.6%)

The stacks' M3 pads are 0.18 to 0.2 um wide and sit on every rail of their net, so a vertical M3 wire cannot pass
under an M5 strap. The M4 pads sit on the rail lines, which the old straps cut every 10.8 um and the new ones every
3.6 um. Route-4 used 23.6% of the routing resources with no layer over 37%, but route-1's overflow stood beside the
M5 straps near the bottom-edge pins, and the new straps are three times as many. Whether the next routing closes is
not known.

The estimate's power
--------------------

The SPICE netlist shows that analyze_power_grid adds each instance's own power, from the Liberty that the script
loads, to the power that the script sets. The current sources on VDD add up to 367 mA, which is 257 mW at 0.7 V and
not the 123.5 mW that the script sets, and a data macro draws 7.8 mA (5.5 mW). With only one Liberty file loaded, the
same grid read 46.5 mV in place of 67.2 mV. Counted this way, the estimate read the old grid on place-6 at 97 and 235
mV, against sign-off's 92 and 219 mV on route-4, so we left the script as it is and hold the limit against it. If
sign-off counts each instance's power once, the estimate overstates its drop.

Checks
------

The chosen grid was rebuilt on place-6's and place-7's databases (``scripts/grid_drop.tcl`` with ``GRID_REBUILD=1``,
variants g4 and p8). check_power_grid passed on both nets of both, and both nets are connected (PSM-0040). pdngen
warns 30 times on place-6 and 19 times on place-7 that it placed no via between M5 and M6 (PDN-0110, all on VSS),
where a 0.288 um M6 strap overlaps the end of a macro's M5 strap by 0.048 um at a macro edge. Every macro still has a
full M6 strap of each net across it.

For DRC, the grid was rebuilt the same way on place-6's database, written as DEF, streamed by the flow's GDS merge,
and cut down to M2 to M9 and V2 to V8, which covers the new stacks from M2 to M5. The flow's KLayout deck
(asap7.lydrc, hierarchical) then ran on the whole die in seven minutes. It reports markers once for each via cell:

.. code-block:: text

   V2.M3.AUX.2   4  VIA23_1_6_36_36
   V4.M5.AUX.2   2  VIA45_1_2_58_58
   V5.M6.AUX.2   9  VIA56_1_3_66_58, via5_6_120_288_1_2_58_322, via5_6_216_288_1_4_58_322
   V6.M7.AUX.2   8  via6_7_208_288_4_2_78_78
   V7.M8.AUX.2  60  via7_8_288_1200_15_4_78_78

Every class is one that sign-off allows in stock ASAP7 blocks (the via arrays under wide straps), and no other class
fired. M6.W.2, V7.M7.EN.1, V6.S.1-2-3 and every wire rule of M2 to M9 are clean. The grid with M7 0.544 um at
10.8 um (variant g3) gave the same classes.

Not run
-------

* No routing with the new grid. The track counts above are counted, not routed.
* The routed database's clock tree, hold buffers and workload activity will move the hot spots. The estimate's cell
  power is STA's with default activity, which puts 40 uW/um2 on a few XNOR and buffer clusters.
* Place-7 was taken from the flow variant of that run (fb1) as placed, with its own grid replaced. Its drop is an
  estimate like place-6's.
* The DRC ran on the place-6 database with the grid rebuilt, on M2 to M9 and V2 to V8, not on a routed layout, and
  not on place-7.
* No sign-off run. The remaining margin is 2.0 mV on VSS on place-7.
