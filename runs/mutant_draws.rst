Mutant draws with other seeds
=============================

Sign-off's mutants check draws its mutants from each expression's text; ``--seed N`` gives another draw, for a
review. Two such draws over release 1.0's configuration stopped before any mutant ran, because the bench's
``+test=reset_core`` failed on the RTL as Yosys reads it with no mutant switched on. This record gives the cause
found. Both runs were made at 498171b, whose RTL and bench are release 1.0's.

Runs
----

.. code-block:: text

   mut-s1: signoff run signoff/l1c_pair.toml --only mutants --seed 1 -j 3 --out build/signoff/mut_s1
   ERROR mutants      0 of 1 items passed, 89 s
           error run: with no mutant on, run test=reset_core of l1c_pair_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL, after: BENCH ERROR at cycle 123: port A: a valid or ready output is not low
           during core reset

   mut-s3: signoff run signoff/l1c_pair.toml --only mutants --seed 3 -j 3 --out build/signoff/mut_s3
   ERROR mutants      0 of 1 items passed, 83 s
           error run: with no mutant on, run test=reset_core of l1c_pair_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL, after: BENCH ERROR at cycle 126: core A: request taken before req_ready may rise
           after a reset pulse between two edges

The default draw (no ``--seed``) passes the same baseline in every sign-off run so far (signoff-r10, signoff-w1).

What was run to find the cause
------------------------------

* The bench built by hand from the RTL itself (Verilator with the same options as the check's build, and the
  check's cell models for the reset synchronizer's flops and the clock gates) passes ``+test=reset_core`` with the
  check's arguments (``+verilator+seed+1``, and also with seeds 0 and 3): 20,670 cycles, 0 errors.
* The check's instrumented netlist (``mutated.v``) puts each mutant behind a switch, ``net ^ on[k]`` or
  ``net & ~on[k]``, with every switch off in the baseline. In the seed-1 draw one switch sits on the
  asynchronous reset pin (RESETN) of the core reset synchronizer's second stage, ``u_core_reset.u_second``; in the
  seed-3 draw one sits on the same pin of its first stage, ``u_core_reset.u_first``. The seed-1 draw also puts
  switches on the clock pins of a clock gate (``u_cache_b.u_pipe.u_gate_response``), of a register file's read
  clock and of a ring synchroniser, the seed-3 draw on the last of these.
* With every switch left in place except the one on the reset pin (that pin joined straight to ``rst_n``, which is
  what the switch gives when off), the baseline passes: 20,670 cycles, 0 errors, for both draws. With only the clock
  pins' switches removed, seed 1 still fails with the same 20 errors.

So with its switch off, the netlist is the same logic as the RTL, and the bench fails only in Verilator's run of
the instrumented netlist: the core reset asserted between clock edges does not reach the stage behind the switch
(seed 1: the outputs stay up during every core reset; seed 3: the synchronizer releases one edge early). A
20-line reduction (the same flop model, a switch module and an asserted pulse between edges) did not reproduce the
missed edge, so the exact event-ordering cause inside Verilator was not found.

What follows
------------

The finding concerns review draws only; the sign-off's own draw is not affected. Listing the reset synchronizer
under ``[[mutants.keep]]`` would keep switches off its pins, but it changes the sign-off configuration of a released
design and its mutant draw, so it was not done for release 1.0 or 1.1. The review draws of seeds 1 and 3 therefore
judged no mutant at all; the sign-off's own draw is the only one that has run to its end.

The default draw after the ring request gate
--------------------------------------------

The ring node's request to the core domain now falls at once with the ring reset, and ``+test=reset_ring`` checks it
with a ring reset asserted 0.1 ns after the edge that raised a request. The sign-off's own draw then stopped on its
baseline as well. Both runs were made on the RTL and bench of 90ffab4.

.. code-block:: text

   mut-d1: signoff run signoff/l1c_pair.toml --only mutants -j 2 --out build/signoff/mutants
   ERROR mutants      0 of 1 items passed, 205 s
           error run: with no mutant on, run test=reset_ring of l1c_pair_tb does not pass on the RTL as Yosys
           reads it: BENCH FAIL, after: BENCH ERROR at cycle 527: register 02 (STATUS after a CTRL write that a
           ring reset dropped) reads 00000002, expected 00000000 under mask ffffffff

The default draw has a switch on ``RESETN`` of the ring reset synchronizer's second stage,
``u_ring_reset.u_second`` (``ring_rst_n & ~on[14]`` in ``mutated.v``). It was always there, but no run depended on
that stage's asynchronous assertion until now. With that pin joined straight to ``ring_rst_n``, the same build
passes ``+test=reset_ring`` (5,452 cycles, 0 errors), so this is the missed edge found for the review draws.

``signoff/l1c_pair.toml`` therefore lists ``l1c_reset_sync`` under ``[[mutants.keep]]``, which keeps every switch off
both synchronizers.

.. code-block:: text

   mut-d2: the same command with the keep
   PASS  mutants      3 of 3 items passed, 914 s
           all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 1 set aside)
           control: 100 % (at least 70), 20 of 20 caught (1 others proved equivalent)
           survivor 2 (all): rtl/l1c_line_buf.sv:798: u_cache_b.u_line_buf.entry_fill[0] stuck at 1 in the logic
           of u_cache_b.u_line_buf.fill_release
           survivor 25 (all): rtl/l1c_pipe.sv:642: bit 3 of a constant inverted in 'state_read[victim_way*2 +: 2]'

The figures equal signoff-r10's (28 of 30 and 20 of 20). The second survivor is the part-select mutant that the
specification lists. The review draws of seeds 1 and 3 were not run again with the keep.
