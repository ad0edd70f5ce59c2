Four-cycle heap insert and the top's layout after it
====================================================

Release 1.4 still let the list after the heap-filling list pass 1,100 cycles
in some random draws (run L3: one draw in 800 at round trips up to 122, 73 of
800 at 131). A monitor on the bank signals of the simulation showed where the
cycles went, and the heap banks were made faster. The top's layout, built on
the new partition's views, then left three internal paths short in sign-off,
and the route ECO got a last setup repair on the contract's port budgets.

Cause
-----

The monitor counted, between the first read requests of consecutive lists,
the cycles in which any partition held its lanes and which bank's FIFO flag
held them. In the draws examined (seed 735 at a round trip of 100, seeds 6,
45 and 78 at 131) every stall of a measured list fell in its first 150
cycles, and most before the list's first beat had returned, so the lanes were
held on the tail of the heap-filling list, not by survivors of the measured
list::

  seed 735, round trip 100: list 1300 took 1,107 cycles, 80 stall cycles, all from group 3 bank 1 (130 inserts, busy 782 cycles)
  seed 78,  round trip 131: stall episodes at cycles 6094-6106, 6115-6131, 6137-6148, 6205-6212; list 1300 requested from 6106, its first return at 6237
  seed 45,  round trip 131: stall episodes at 6285-6290, 6301-6316, 6319-6337; list 1300 requested from 6188

While the heaps fill, two queries that have seen n codes send their bank about
512 / n survivors a cycle. With a 6-cycle insert a bank holds the lanes until
n reaches about 3,072, and the backlog it builds is still draining at the end
of the heap-filling list, so any FIFO that reaches its flag there stalls all
four partitions in the next list's window. At a round trip of 131 the slot
turn leaves 4 cycles of the 1,100, so every such stall was a miss. Deeper
FIFOs only hold a larger backlog (run L4).

Fix
---

Levels 0 to 4 of each heap (nodes 0 to 30) and node 63 are flops, and only
level 5 is in the macro, so an insert takes two macro reads and at most one
write in a 4-cycle frame: the write of the last insert's level-5 node in
phase 0, the reads of the two level-5 children in phases 1 and 2, and the
level-5 decision and the level-4 write in phase 3. The lanes then run freely
from about code 2,048 of the heap-filling list, and the heap-filling list
itself took about 2,850 cycles instead of 3,900 (seed 735). A bank takes its
next key from the FIFOs that hold two or more keys first; with this order four
entries a FIFO are enough (eight before).

Four versions were laid out (partition only, trials G7 to G10, and G11 at
``08a9896``):

.. list-table::
   :header-rows: 1

   * - Run
     - Bank structure
     - Synthesized cells
     - Result
   * - G7
     - a mux on every node from its children and the new key, registered sibling orders, level-4 children muxed at the start
     - 128,692
     - global route failed: 23% of the die above capacity, 380% near the heap macros of banks 1 and 3
   * - G8
     - a clock gate on every node, loaded from its level's bus
     - 91,447
     - global route failed: 8,536 tracks of overflow, most in the centre column
   * - G9
     - G8, one read port a level for the settle cycle and the drain, level-4 orders by fixed-pair compares
     - 84,044
     - routed; -66.4 ps in the flow's count, from the drain's ``flop_index`` and the settle compares to the node clock gates
   * - G10
     - G9, levels 0 to 3 written a cycle after their compares
     - 84,025
     - routed at -0.1 ps in the flow's count (``code_data``); the partition's tree grew two levels (latency 421.6 to 444.9 ps, 357.5 to 385.4 in S22)
   * - G11
     - G10 with a load select on every node instead of a clock gate
     - 94,246
     - global route left 771 gcell edges over the adjusted capacity (843 in S22), setup +7.7 ps after it; routed at +6.9 ps and hold +37.0 ps in the flow's count

``make latency-draws`` on G11's RTL (run L5)::

  800 seeds at latencies 99 130, 1600 runs, 8 at a time
   latency  return  draws  worst     mean  above 1100   worst seed, seeds above
        99     100    800   1024   1024.0           0   1, none
       130     131    800   1096   1096.0           0   1, none
  latency-draws: PASS, 1600 draws within 1100 cycles

On L3's RTL the same target failed with 74 of 1,600 draws above 1,100 cycles.
At round trips of 21, 122, 123, 126 and 141 the draws gave 1,063 (worst of
800, four draws over 1,024, with no stall of the survivor queues), 1,024,
1,032, 1,056 and 1,176 (Specification, section Rates). In round-robin order
over all eight FIFOs and four entries, 4 of 300 draws still passed 1,100 at a
round trip of 131. The benches of both levels pass with the mutant and
coverage bars (partition 90% and 95%, top 96.7% and 85%).

Top layout
----------

The top's RTL did not change, but its timing-driven placement reads the
partition's views, whose insertion rose by 7.7 ps at SS and 10.1 ps at FF and
whose pin arcs moved by up to 60 ps. The top's placement already read
-148.4 ps at ``u_east_isolation.u_isolate`` to ``dma_east_valid`` in the
flow's count with port margins (-66.6 ps in S22), and its tree step met 1,116
hold endpoints after the first repair (794 in S22), most of them in the
stream buffer (354 endpoints against 156) and the west DMA stage (386 against
249).

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Result
   * - T3
     - G11's partition, hold buffer cap 6% of the instances
     - tree step stopped: ``[ERROR RSZ-0060] Max buffer count reached`` after 3,284 buffers, hold -4.0 ps
   * - T4
     - cap 8% (``27fcae8``)
     - 4,194 hold buffers, 4.7% of the cell area; routed at -75.8 ps in the flow's count with port margins; sign-off setup -38.4 ps at SS on three endpoints, hold +4.3 ps
   * - T5
     - T4 with the branch tree's skew bound at 25 ps
     - 2,915 hold buffers, routed at -93.4 ps in the flow's count; not taken

Sign-off's slack check on T4::

  FAIL  slack        41 of 42 items passed, 193 s
          fail setup/func/SS: -0.038368 ns (at least 0), u_stream_buffer.used[63]$_DFFE_PP_/QN to u_stream_buffer.g_bank[0].u_ram.u_macro/addr_in[1]; 3 of 24791 endpoints miss, by 0.07395 ns in all

The path carries three hold buffers (120 ps) in front of the stream buffer
macro's address, which the tree step added at FF. At FF in the layout's count
the macro's clock arrives about 45 ps after the registers that drive its
address, and the address pins kept 27.7 ps of hold at least. The route ECO's
setup repair works by the worst path in the layout's count, where the port
paths come first because they carry 45 ps (inputs) and 85 ps (outputs) of
port margin, and it left these three.

The route ECO now ends with one more repair on the functional constraints read
without the port margins (``ROUTE_CONTRACT_SETUP``), with the same hold margin.
Trial T6 (``d3644c4``) rebuilt T4's tree and route with it::

  route eco: before setup WNS  -75.7 ps, TNS -9716.1 ps, hold WNS   -0.8 ps, 0 violations, 69513 cells
  route eco: contract budgets, setup WNS -50.9 ps, hold WNS 6.9 ps
  route eco: contract budgets after the repair, setup WNS 4.0 ps, hold WNS 7.2 ps
  route eco: after  setup WNS  -72.6 ps, TNS -26275.2 ps, hold WNS    7.2 ps, 0 violations, 69771 cells

and sign-off's slack check read setup +14.0 ps and hold +7.1 ps
(``setup_slack_ns=0.014043 hold_slack_ns=0.007094``).

Run S23, ``make signoff`` at ``e8cc442`` (without the last repair), was
stopped in the partition's sign-off once T6 had passed, and its results were
not kept.

Sign-off run S24
----------------

``make signoff`` ran from a clean clone of ``d3644c4`` from 21:46:52 to
22:59:51 UTC. Both final DEFs are byte-equal to G11 and T6. Every layout step
passed. The partition's sign-off failed one check of 28::

  FAIL  rtl  registers: 166 of 29930 registers' next states differ from the RTL: g_bank[0].u_bank.active, g_bank[0].u_bank.count[0][0], ... and 161 more
        105 registers of the RTL have no partner: g_bank[0].u_bank.stored[1][1081], ...
        105 registers of the final netlist have no partner: g_bank[0].u_bank.stored[0][0][16], ...

The node registers were one array written from the generate blocks, which the
RTL reader and synthesis name differently, so the comparison could not pair
them. The project's own equivalence proof of the same netlist passed. Each
node's register is now declared in its own generate block (``9066cb1``), and
sign-off's ``rtl`` check on that partition (G12) passed all 6 items.

Of the project's own steps, three failed::

  FAIL: flat timing: SS setup WNS -15.30 ps        (u_east_isolation.u_isolate to dma_east_valid)
  port-budgets: FAIL dma_east_valid, dma_east_data has -15.3 ps of setup slack, target 20.0
                (also probe_ready 5.7, rdreq 6.5, fill 13.6, dma_west 15.4 ps)
  FAIL: hold buffer share under 7%: ivfs_top at 7.07%   (6,699 buffers, 535.7 um2 of 7,572.6 um2)

The top's sign-off had passed 19 of its checks, setup and hold included
(slack 42 of 42), when it was killed by the kernel for memory at 22:59,
because trial checks ran beside it. Its DRC, LVS, IR drop and clock checks
did not finish.

Trials G12 and T7 at ``9066cb1``
--------------------------------

With each node's register declared in its own generate block, synthesis gave
the same 94,246 cells, and both levels were laid out again. The partition's
layout differs from S24's, so the top's moved once more::

  route eco: before setup WNS  -72.1 ps, TNS -17744.0 ps, hold WNS  -15.8 ps, 0 violations, 70806 cells
  route eco: contract budgets, setup WNS 14.3 ps, hold WNS 10.5 ps
  route eco: contract budgets after the repair, setup WNS 15.4 ps, hold WNS 10.5 ps
  route eco: after  setup WNS  -29.6 ps, TNS -12295.5 ps, hold WNS   10.5 ps, 0 violations, 71570 cells

Sign-off's routed checks (routing, macros, grid, SDC, constraints, slack)
passed at both levels, and its ``rtl`` check passed on the partition::

  G12: PASS  rtl  6 of 6 items passed, 476 s
  G12: figures: setup_slack_ns=0.021161 hold_slack_ns=0.006297   (drain_out_ready to u_drain.spare_word[44]; fill_addr[5])
  T7:  figures: setup_slack_ns=0.018144 hold_slack_ns=0.00695    (dma_east_ready to u_dma_east.out_data[170]; fill_data[254])

The project's own checks on these layouts::

  flat: func   SS     setup        8.98         0.00                  0
  flat: func   FF     hold        10.46         0.00                  0
  port-budgets: FAIL ``dma_west_valid``, ``dma_west_data`` has 9.0 ps of setup slack, target 20.0
  port-budgets: FAIL ``dma_east_ready`` has 14.8 ps of setup slack, target 20.0
  hold: ivfs_top (top): hold buffers 7140, 551.6 um2 of 7752.4 um2 cell area, 7.11%
  FAIL: hold buffer share under 7%: ivfs_top at 7.11%

No whole sign-off ran at ``9066cb1``, and ``make views`` ran on none of these
layouts. The top's hold-buffer share and two port groups remain open, and
the top's tree step, which meets about 1,100 hold endpoints with these
partition views against 794 in release 1.4, is where the next layout should
start.

.. image:: ../pictures/ivfs_top_route_main.png
   :width: 420
   :alt: The routed top of trial T7

.. image:: ../pictures/ivfs_group_route_main.png
   :width: 420
   :alt: The routed partition of trial G12, with the heap banks' cells in the centre column

The routed top of trial T7 and the routed partition of trial G12 (commit
``9066cb1``).
