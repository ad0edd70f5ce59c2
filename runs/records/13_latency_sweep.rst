List time against memory latency
================================

Run L1 is ``make latency-sweep`` on the RTL of commit ``4ef258e``, on 23
December 2026. It runs the workload once for each of 17 fixed memory
latencies, five runs side by side at one thread each, and took 7 s of wall
time. The testbench's memory presents each return N cycles after its request
(``+memory_latency=N``), so the round trip from request to return transfer
is N + 1 cycles. The same 17 runs under sign-off's simulator gave the same
figures.

Cause
-----

The stream buffer has 128 slots and a list of 4,096 codes has 1,024 beats,
so a list needs eight turns of every slot. A slot turns once in the round trip
plus 6 cycles in the block, which the sweep shows as a turn of N + 7 cycles
at every latency above the knee. The slots cover one beat a cycle up to a
round trip of 122 cycles.

::

   latency  return  list_cycles  slot turn  turn - latency
       121     122         1024      128.0             7.0
       122     123         1032      129.0             7.0
       130     131         1096      137.0             7.0
       131     132         1104      138.0             7.0
       999    1000         8048     1006.0             7.0

Result
------

.. list-table::
   :header-rows: 1

   * - Round trip (cycles)
     - ``list_cycles``
   * - 21 to 122 (N = 20, 60, 90, 100, 110, 115, 120, 121)
     - 1,024
   * - 123 / 126 / 131
     - 1,032 / 1,056 / 1,096
   * - 132 / 136 / 141
     - 1,104 / 1,136 / 1,176
   * - 201 / 401 / 1,000
     - 1,656 / 3,256 / 8,048

The list time stays within 1,100 cycles up to a round trip of 131 cycles. At
the 1,000 cycles that the Interface document allows, a list takes 8,048.

Not run
-------

The sweep fixes the latency, so every return comes back in request order.
Latencies drawn over a window, which reorder the returns, were not swept. The
workload's own draw of 20 to 80 cycles gave 1,048 cycles a list in sign-off's
bench run of the same commit.
