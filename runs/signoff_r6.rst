Sign-off run on route-6
=======================

Signoff-r6 is the sign-off run inside ``make signoff`` on a clean checkout of commit 5f8d355 (route-6, variant base,
since the ECO stage was stopped, see ``route_r6.rst``). It ran ``signoff run signoff/l1c_pair.toml -D variant=base -j
12`` from 17:22 to 18:31, with the rtl check the longest at 68 minutes. Lock was not applicable, because the clean
checkout lay outside the project's usual folder.

Result
------

.. code-block:: text

   FAIL  slack        fail pending/*: nothing fails under the pending row l1c_pair:slack: remove the row
   FAIL  ir           fail pending/*: nothing fails under the pending row l1c_pair:ir: remove the row
   FAIL  drc          fail pending/*: nothing fails under the pending row l1c_pair:drc: remove the row
   FAIL  rtl          fail pending/*: nothing fails under the pending row l1c_pair:rtl: remove the row
   OPEN  clocks       fail slew/func/TT: 111.27 ps (at most 60), u_cache_a.u_pipe.g_row[0].check_q[14]$_DFF_P_/CLK;
                      9 of 12205 pins over
   OPEN  electrical   fail slew/func/SS: 5 pins over; worst place12830/A 0.3386 ns (at most 0.32)
                      fail slew/func/FF: 18 pins over; worst _067550_/B 0.3353 ns (at most 0.32)
   FAIL  record       fail bench_mode_change_cycles: 1090, recorded as 1135 (within 22.7)
                      fail setup_slack_ns: 0.003905, recorded as -0.061473 (within 0.025)
                      (and cell area, synthesized cells, timed endpoints and wire length)
   SIGNOFF FAIL l1c_pair (not signed off): 21 passed; failed: rtl, ir, drc, slack, record; open: clocks, electrical;
   not applicable: lock, frozen, antenna, rebuilt, levels, faults

Slack, IR drop, DRC and the rtl check passed every item of their own, and failed only on the pending list's rows from
route-4, which are now removed. The record check compares with ``runs/signoff.csv``, which still held route-4's
figures. So the misses of route-6 are clock slew on one leaf net and signal slew on two nets, which stay on the pending
list with the clock table's skew and insertion.

========================== ========================== ==========================
Figure                     Route-4 (signoff-r4)       Route-6 (signoff-r6)
========================== ========================== ==========================
setup, func, SS            -61.5 ps                   +3.9 ps
setup, func, TT / FF       not read                   +171.6 ps / +227.6 ps
hold, SS / TT / FF         -5.8 / -2.5 / -19.1 ps     +12.9 / +8.3 / +2.2 ps
setup, shift, SS           not read                   +1,026.0 ps
clock slew at TT           113 ps on 41 pins          111.3 ps on 9 pins
signal slew over 320 ps    40 pins at SS              5 pins at SS, 18 at FF
static drop VDD / VSS      13.2% / 31.3%              1.18% / 1.31% (9.2 mV worst)
DRC beyond stock classes   153 markers                0
router violations          0                          0
rtl check                  1,605 registers misnamed   pass
placed cells               69,983                     68,471
cell area                  9,942 um2                  10,279 um2
power (workload)           123.5 mW                   123.8 mW
========================== ========================== ==========================

The command's own skew figure reads 78.0 ps and its mean clock arrival 282.0 ps at SS; the project's clock table
measures the skew as the spread from the earliest to the latest of all flops and macro clock pins, and reads 106.6 ps
(``route_r6.rst``). The DRC deck ran on 120 of the die's 600 windows, with 121,785 markers in the 17 rules that stock
blocks break too.

Own checks
----------

``make signoff`` then ran the own checks on sign-off's extraction. The clock table failed (skew 106.6 ps at SS and
86.0 ps at FF, insertion 353.2 ps at SS), and the cell shares (1.41% hold buffers, 9.26% SLVT) and the utilization
(57.6%) passed. The scan shift simulation passed on the final netlist:

.. code-block:: text

   scan_shift_sim: l1c_pair, 17 chains, 959 shift cycles, netlist build/own_checks/scan_shift/netlist.v
   scan_shift_sim: PASS, 17 chains

The four-state simulation failed, because Icarus no longer compiles the RTL. The D stage's slice copies (df73618)
select with two loop indices inside a replication, which Icarus 13 rejects:

.. code-block:: text

   rtl/l1c_pipe.sv:1142: error: A reference to a net or variable (`s') is not allowed in a constant expression.
   rtl/l1c_pipe.sv:1142: error: Array index expressions must be constant here.
   36 error(s) during elaboration.
   xcheck: FAIL: iverilog could not compile the RTL

The check had last run on RTL 7522606 in signoff-r4 and is not part of CI, so the change went through the bench,
coverage, mutants and layout without it. It stands on the pending list until the loop is written in a form that
Icarus reads and the bench and mutant checks have run again on it.

Not run
-------

* The ECO stage's routed database, and so a sign-off of a repaired variant.
* A run with ``--record`` on route-6, so ``runs/signoff.csv`` keeps route-4's figures until one is made.
