Run F: the narrowed replicas through placement and the tree
============================================================

Run F is the RTL of commit f4d8190 (copies of the precision and weight
selects cut to the bits that their consumers read) with the flow of commit
4aed65a to the tree and of ca33966 for global routing, built with ``make -f
mk/flow.mk`` on the committed settings, eight threads. It reached the tree;
its global routing was in the repair when the machine it ran on was
replaced, and its files went with it. Run G repeats it from synthesis on the
flow of commit 8c85cac.

Synthesis, floorplan and placement
----------------------------------

.. code-block:: text

   quantity                            run E      run F
   synthesized cells                 160,824    161,008
   utilization at floorplan (%)        55.08      55.53   (frozen outline, PASS)
   Yosys run time                          -       6:35
   global placement (3_3)                  -      17:02
   resize and repair (3_4)                 -       7:57
   detailed placement (3_5)                -       3:29
   WNS after the placement repair (ps)  -2.7      -7.16
   SLVT share after placement (%)        0.8        1.1

The replica check passes after placement (493 bits in 30 copies of 8
registers, none cloned or removed), so the bits cut after run E were the
only dead ones. The stage table at placement (SS, ideal clocks, placement
parasitics, ``make measure-stage-balance``):

.. code-block:: text

   stage   d00    d01    d02   d03   d05   d06   d07   d08   d09   d10   d11   d12
   slack   7.5  183.2  125.6   3.7  41.9  35.4   0.3   1.8  -2.7  18.9   0.1   6.9
   spread 185.9 ps between d09 and d01, limit 90.9 ps

Every stage from d03 on is within 42 ps of zero. The spread is d01 and d02
alone, as in run E (172.9 ps).

Clock tree
----------

The tree stage took 37 minutes 31 seconds, and the run to the tree 1 hour
17 minutes 45 seconds, with a peak of 3.2 GB.

.. code-block:: text

   leaf sizing            spread of leaf arrivals 89.9 -> 87.4 ps (third round undone)
   port registers         -36.0..+36.5 ps -> -12.1..+50.3 ps of the mean
                          (182 moved, 29 on a buffer, 83 clocked later, 14 gate copies)
   setup repair           start WNS -45.9 ps, TNS -7.18 ns, 690 endpoints
   hold repair            2,106 endpoints, 6,531 hold buffers (+2.1% cell area)

   make measure-clock-tree, 4_cts.odb, SS, placement parasitics
   clk          10,227 registers, mean 397.3 ps, skew 90.4 ps, 1,761 buffers, depth 8 to 13
   u_req.u_output.u_port_gate branch   396.6 to 447.9 ps
   SRAM clock pins                     15 to 40 ps after the mean

The port step moved one group of port registers to 50.3 ps after the mean,
past sign-off's window of 45.45 ps. A move changes the load of the leaf it
joins, so the arrival it planned was not the one it got. The step now
returns any moved register that ends more than 40 ps from the mean to its
own clock net (commit 8c85cac), which run G is the first to use.

Own timing after the tree (SS, propagated clocks, placement parasitics) gave
WNS -43.5 ps and TNS -7.24 ns. Every failing class is at the quad ports:

.. code-block:: text

   u_req.port_owned_plain[1]          -43.5   flt_req_block through the owned bits
   u_req.port_owned_astc               -41 to -39
   u_req.lookup_set[4]                 -24.6   format decode and tile mask before lookup
   u_req.set_owned[7]                  -22.9   from flt_rsp_ready
   u_req.port_issued                   -22.7   issued-list key compare
   u_req.u_output.u_port_gate enable   -17.5   from flt_rsp_ready
   u_req.lookup_tag                    -11
   u_req.skid_set                       -7.9
   u_req.u_lookup_gate copy enable      -6.4   from flt_req_valid
   flt_req_ready (output)               +4.6

Moving the capture registers later on the tree did not help the request
flags, because the same registers launch the lookup paths that follow. The
input side has to change in the RTL.

Global routing
--------------

Global routing started its repair from WNS -57 ps on 1,801 endpoints, with
TNS going from -44 to -34 ns by iteration 2,052, when the machine was
replaced. No figure after the repair exists for run F.

ECO stage on run D
------------------

The ECO stage (``flow/eco.tcl``) was run once on a copy of run D's routed
database, on six threads with ``DETAILED_ROUTE_END_ITERATION=1`` on the
command line, to time its steps. It is not a run of the committed flow.

.. code-block:: text

                         routed (run D)    after repair (estimated parasitics)
   setup WNS, SS         -91.9 ps          -35.2 ps
   setup TNS, SS         -24.0 ns          -3.0 ns
   hold, both corners    -26.4 ps (FF)     +15.0 ps (1,113 hold buffers)
   slew pins             214               31
   setup repair 1,076 s, hold repair 229 s, 2,016 cells new or resized, 4,387 nets to route again

Incremental detailed routing spent about 30 minutes in pin access and then
found 5,963 violations at 30% of its first pass, at 41.6 GB, and was stopped
to keep memory for run F. On a database that still has the router's
violations, the ECO's routing costs about as much as a full detailed route.
The routed figures were read with one ``read_spef`` for both corners, which
can leave the fast corner's hold a few picoseconds off; the stage now reads
the parasitics for each corner by name.

Recovery after global routing
-----------------------------

On run E's tree, ``repair_timing -recover_power 10`` took 145 s for 2,000
paths, resized 198 cells and left WNS, TNS and the stage table as they were
(spread 160.6 ps before and after). Recovery is therefore not in the flow
(commit ca33966), and the stage spread needs logic moved into d01 and d02.

Not run
-------

- Detailed routing, the ECO stage and sign-off of run F.
- The port step's return of overshooting registers on a fresh tree (run G).
