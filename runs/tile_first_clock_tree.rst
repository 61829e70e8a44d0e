Tile first clock tree
=====================

The clock tree was built on the RTL 1 placement (BUFx12, M5 wire estimate,
sink clustering) and repaired for setup and then hold at both corners with a
15 ps hold margin. The run stopped in hold repair:

.. code-block:: text

   final |       2 |     339 |       27 |     11 |     7 |    +0.1% |  -44.911 |      -44.9 |     -269.3 |     11 | u_contexts/g_context\[2\].u_gate/u_icg/ENA
   [INFO RSZ-0046] Found 8181 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -68.716 | -28282.518 | u_step/s1[19]$_SDFF_PP0_/SI
       final |       0 |   11737 |            0 |   +10.0% | -11.938 | -453.628 | u_setup/queue_credit$_SDFF_PP0_/SI
   [ERROR RSZ-0060] Max buffer count reached.

Two causes stand out. Setup misses at the clock gates' enables, which are
clocked at the gate, ahead of the branch below it, so an enable formed from
late flops and logic loses that branch's insertion delay. Hold misses on the
scan inputs, since the chains were stitched by location alone and so linked
flops on different gated branches, whose skew is up to 69 ps.

The stitching now keeps each clock gate's flops together and crosses
branches only between groups, and hold repair may add up to 30% buffers.
The enable paths need RTL work (an enable taken from a flop close to the
gate).

Second run, on the RTL 3 placement, with the grouped chains:

.. code-block:: text

   [INFO RSZ-0094] Found 145 endpoints with setup violations.
       final |       0 |     104 |        9 |      3 |     0 |    +0.0% |    0.370 |        0.0 |        0.0 |      0 | u_macro_bitmap/g_word\[2\].g_byte\[3\].u_gate/u_icg/ENA
   [INFO RSZ-0046] Found 4363 endpoints with hold violations.
       final |       0 |    4710 |            0 |    +4.9% |  15.000 |   0.000 | u_contexts/g_context[4].g_axis[1].value[14]$_SDFF_PP0_/SI
    155.52  373.69 latency
            218.17 skew

=====================  ==============  ==============  ==============
Figure                 RTL 1           RTL 3           RTL 4
=====================  ==============  ==============  ==============
hold endpoints         8,181           4,327           4,213
hold buffers           11,737 (stop)   4,404           4,782
setup WNS (ps)         -44.9           +5.1            +0.9
hold WNS (ps)          -11.9           +14.8           +14.8
flop latency (ps)      not reached     157 (FF) to     not measured
                                       368 (SS)
=====================  ==============  ==============  ==============

The RTL 3 and RTL 4 columns are from the scripts as they now stand (flow
mode with scan_en buffered, chains grouped by clock gate).

Grouping the chains by clock gate halved the hold endpoints, and the run
completed. The latency report's 156 to 374 ps mixes the fast corner's
earliest sink with the slow corner's latest. At SS alone, a context's state
flop sits at 313 ps and a plane flop of the next context at 372 ps, each
behind its own clock gate and two buffers below it, the plane branch with
three delay buffers above its gate. The 221 ps that report_clock_skew gives
is the gating check from a free-running flop to a clock gate's own clock
pin. A per-corner skew report at the port registers, which the
specification holds to 30 ps at ASAP7, is not run yet. The tree builder's
-balance_levels option moved the spread by 3 ps.
