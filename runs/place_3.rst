Place-3: the one-hot state read
===============================

Place-3 is the flow through detailed placement on commit 7522606, flow variant p3, on four threads. It is the first
placement after the state read of each cache was changed to select its set by a one-hot copy of the set index.

At e430a1e (ci-dry-2) every path of cache A over the bound started at the T-stage set index
``u_cache_a.u_pipe.t_address[3]``, which drove the 64-way read multiplexers of all 704 state and replacement flops
through about 400 ps of buffers and wire. The set index is now also decoded in Q and registered beside the T-stage
address as 64 select bits, each of which drives the AND-OR terms of the 11 flops of its own set. The bench, coverage and
mutant results did not change (15 of 15, 98.9% lines, 98.4% branches, 26 of 30 and 19 of 20 mutants).

.. code-block:: text

   PLACEMENT CHECK
   setup WNS -64.5 ps, TNS -170.9 ps

   unit                                       worst ps  endpoints  worst endpoint
   u_cache_a.u_line_buf                          -64.5          2  u_cache_a.u_line_buf.walk_set_state[1]$_DFF_P_/D
   u_lockstep                                    -26.3          8  u_lockstep.evict_address_diff$_SDFF_PP0_/D
   output ports                                   -4.6          1  axi_b_awvalid

============================ ============== ==============
Figure at SS, ideal clocks   ci-dry-2       place-3
============================ ============== ==============
WNS                          -125.5 ps      -64.5 ps
TNS                          -11.5 ns       -0.17 ns
failing endpoints            145            11
synthesized cells            59,452         58,978
============================ ============== ==============

The worst path is now the mode walk's read of the state array, 22 levels from ``walk_pointer`` through the walk-set
logic to the 64-way multiplexers that the walk uses. It is left to the timing repair after the tree, because it fails on
two endpoints only. The placement check found no unconstrained endpoint, unmatched name, illegal macro or unconnected
supply. This placement is the start of run route-3.
