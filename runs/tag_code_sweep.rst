Tag code sweep
==============

A change of one column of the tag code passed every test of the bench: in the (28,22) column table the column of
tag word bit 21, a reserved bit, was changed from ``6'h2f`` to ``6'h2e``. This record gives why the bench missed it,
the sweep that the ecc run gained, and the runs on both benches. All runs are of the RTL, at afa6421 and d68339e.

Why the bench missed it
-----------------------

The encoder and the decoders share the table, so a tag round trip is unchanged. The reserved bits 20 and 21 are
always written as zero, so their columns never enter the stored check bits, and the column of bit 21 matters only
where a syndrome is matched against it. A single error still decodes as itself. The new column has even weight, so a
double error whose syndrome equals it, or one that includes bit 21, can now decode as a single error. INJECT_ARRAY
makes double tag errors only in adjacent bits, and among the 27 adjacent pairs only bits 20 and 21 change:

==================== ================================ ===============================
Double error         Syndrome, table as designed      Syndrome, changed table
==================== ================================ ===============================
bits 20 and 21       ``6'h30``, uncorrectable         ``6'h31``, column of bit 7: corrected
==================== ================================ ===============================

The existing cases made double tag errors at bits 4 and 5 (ecc, lockstep and cases runs) and at bits 0 to 13, 18
and 19 (the scrub spacings of the ecc run), never at bit 20. A calculation over all 378 bit pairs of the tag
word (a few lines of Python, not kept) found 34 pairs that decode differently, every other one non-adjacent, which
no stimulus at the ports can make, since a tag word is written only by a fill or by a scrub's rewrite.

The sweep
---------

The ecc run now injects, in each cache, a single error at each of the 28 bits of the tag word and a double error at
each of the 27 adjacent pairs, each into the tag written by a load's fill. After each it reads the ECC register and
expects the tag counts to have grown by exactly one of the right kind, with no data count. It expects one
``rsp_error`` for the load over a double error and none over a single error, and a second load of the line must
hit after a correctable tag and read the line again after an uncorrectable one.

Runs
----

.. code-block:: text

   table changed, bench of afa6421:
   signoff run signoff/l1c_pair.toml --only design,bench -j 6 --out build/new
   FAIL  bench        15 of 16 items passed, 40 s
           fail run/test=ecc: BENCH FAIL, after: BENCH ERROR at cycle 27364: core A: 0 error responses for a
           load over a double tag error in bit 20

   table changed, bench of d68339e:
   signoff run signoff/l1c_pair.toml --only bench -j 6 --out build/old
   PASS  bench        16 of 16 items passed, 42 s

   table as designed, bench of afa6421 (make ci-function FUNCTION_JOBS=6, 4 min 29 s):
   PASS  bench        16 of 16 items passed, 46 s
   PASS  coverage     3 of 3 items passed, 50 s
   PASS  mutants      3 of 3 items passed, 268 s

Both runs with the changed table used a copy of ``design.json``, ``rtl/``, ``tb/``, ``tests/`` and ``signoff/``
outside the checkout, with the one line changed, so the design check failed there on the missing documents.

=================================== ================== ==================
Figure                              Bench of d68339e   Bench of afa6421
=================================== ================== ==================
changed table                       16 of 16 pass      ecc run fails
ecc run, cycles                     19,291             41,258
ecc run, Verilator wall time        0.14 s             0.57 s
coverage, lines / branches          99.46% / 99.34%    99.46% / 99.34%
mutants, all / control              28 of 30, 19 of 20 28 of 30, 19 of 20
=================================== ================== ==================

On the netlists, sign-off run signoff-r16 (at ae0f59e, on route-16's ECO variant, which repeats route-15's layout)
ran the bench with the sweep on the synthesized and the final netlist: gatesim 24 of 24, the ecc run passing on both
from three random starts and from all ones.

At e508a20 the sweep takes both error widths in one loop with one counter check. The stimulus is unchanged (the ecc
run still takes 41,258 cycles and fails at cycle 27,364 on the changed table), ``make ci-function`` gives the same
figures, and ``signoff run -D variant=eco --only gatesim`` on route-16 passed 24 of 24 (gs-r16b).

.. code-block:: text

   signoff-r16 (ae0f59e, route-16's ECO variant):
   PASS  gatesim      24 of 24 items passed, 787 s
   PASS  rtl          7 of 7 items passed, 1749 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS l1c_pair: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   gs-r16b (e508a20, route-16's ECO variant):
   PASS  gatesim      24 of 24 items passed, 235 s

What stays open: double data errors are still tried at a few bit pairs only, so a change of the data code's table
that keeps its columns distinct shows only where one of those pairs meets it (specification, Known gaps).
