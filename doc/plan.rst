Specification
=============

reghin-ivfs is the IVF-PQ batch scan engine of a vector search chip. It scans
the inverted lists of a batch of 32 queries, scores every code against each
query's lookup tables, and keeps the 64 best codes of each query. It is built
in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C), as one top level,
``ivfs_top``, and four copies of one hardened partition, ``ivfs_group``.

What is visible at the ports and registers is given in the Interface
document. This document gives the structure behind it.

The RTL is frozen at commit ``3ca1ed1``. A later change to the RTL needs a
reason from a report, a review or a failing test, and its commit names that
reason.

Structure
---------

The top inverts the probes into a list-to-query mask table, walks it in list
order, reads each probed list's base and length from the directory, issues
one read a beat, and buffers the returning beats for broadcast to the four
partitions. Partition ``u_groupG`` serves queries 8G to 8G+7. Each partition
has ``LANES`` code lanes, and each lane scores one code a cycle for all eight
queries. Survivors of a threshold filter queue into four heap banks. At the
end of a batch the heaps drain along the chain ``u_group0`` to ``u_group3``
to the result port.

Partition ports
---------------

Every partition port is registered inside the partition next to its pin, and
every top register that faces a partition sits in the band next to that
partition's pins.

.. list-table::
   :header-rows: 1
   :widths: 24 6 8 62

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock.
   * - ``rst_n``
     - in
     - 1
     - Synchronous reset, active low, from the top's reset pipeline.
   * - ``group_id``
     - in
     - 2
     - Partition number G, tied at the top.
   * - ``code_valid``
     - in
     - 1
     - A code beat is present this cycle. There is no ready; see the stall rule.
   * - ``code_data``
     - in
     - 256
     - Four codes, code ``k`` in bits ``64k+63:64k``.
   * - ``code_list``
     - in
     - 12
     - List number of the beat.
   * - ``code_beat``
     - in
     - 10
     - Beat index in the list, so code ``k`` has offset ``4 * code_beat + k``.
   * - ``code_count``
     - in
     - 3
     - Number of valid codes in the beat, 1 to 4. Codes ``k >= code_count`` are
       never scored.
   * - ``code_mask``
     - in
     - 8
     - Bit j set when query 8G+j probes the list.
   * - ``code_stall``
     - out
     - 1
     - The partition's skid buffer is filling (see Stall loop).
   * - ``batch_end``
     - in
     - 1
     - One-cycle pulse, at least one cycle after the batch's last code beat.
       Sent to every partition, even one that received no beat.
   * - ``scan_done``
     - out
     - 1
     - High from the time the partition has scored every beat sent before
       ``batch_end`` and inserted or dropped every survivor, until its own part
       of the drain has ended. Low after reset.
   * - ``fill_valid``
     - in
     - 1
     - Table fill word present.
   * - ``fill_addr``
     - in
     - 11
     - Subquantizer in bits 10:8, centroid in bits 7:0.
   * - ``fill_data``
     - in
     - 64
     - Byte j is the table entry of query 8G+j.
   * - ``drain_in_valid``, ``drain_in_ready``
     - in, out
     - 1, 1
     - Result words from the upstream partition.
   * - ``drain_in_data``
     - in
     - 64
     - Result word, in the format of ``result_data``.
   * - ``drain_out_valid``, ``drain_out_ready``
     - out, in
     - 1, 1
     - Result words to the downstream partition or the result port.
   * - ``drain_out_data``
     - out
     - 64
     - Result word.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8, 8
     - The partition's eight scan chains.

Rules between the top and a partition:

* Fill words reach a partition only while no batch scans: after its
  ``scan_done`` has risen for the batch before (or after reset), and before
  the first code beat of the next batch. A partition needs no fill
  back-pressure. Each lane registers the fill word next to its tables, so a
  word is written two cycles after it reaches the pins, which is still ahead
  of the first table read of a code beat that arrives in the next cycle (at
  least three cycles after it arrives).
* A partition forwards every upstream drain word unchanged, until the word
  with ``last_query`` set for query 8G-1. It then sends its own queries 8G to
  8G+7, in order, once its ``scan_done`` is high. Partition 0 has no upstream
  (``group_id`` = 0) and sends its own words as soon as ``scan_done`` is high.
  Partition 3 sets ``last_batch`` on the last word of query 31. Draining
  empties the heaps.
* The next batch's first code beat can arrive in the cycle after the
  partition's own last drain word was transferred. A partition that still
  needs cycles to clear its heaps holds ``code_stall`` high meanwhile.

Stall loop
----------

A partition registers ``code_stall`` from its skid buffer's count. The top
registers the stall next to the partition's pins, ORs the four, and registers
the result into the stream buffer's read enable, so that a stall reaches the
read enable in 4 cycles. The rule at the partition's pins is:

* If ``code_stall`` is high in cycle t, ``code_valid`` is low in cycle t+7.

So at most six beats arrive after the first cycle of a stall, plus those that
the partition's own input register and count register hold. The skid buffer
holds 18 beats and raises ``code_stall`` while it holds nine or more, so it
never overflows and restarts without a gap.

Batch sequence
--------------

A batch goes through four phases: probe, fill, scan and drain. Probes of
batch N+1 fill one mask buffer while batch N walks the other. The fill of
batch N+1 is written once batch N has finished scanning, while N drains. Batch
N+1 starts scanning when its probe set is closed, its 2,048 fill beats are
written, and batch N has drained.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Phase
     - What happens
   * - Probe
     - The probe inverter sets bit q of the mask word of list L for each probe
       (q, L), by read-modify-write, in the buffer that is not being walked.
   * - Fill
     - The fill distributor sends 64 bits of each fill beat to each partition,
       which writes them into table s, address c, of every lane.
   * - Scan
     - The walker reads the mask buffer in list order and clears it behind
       itself. For each list with a non-zero mask the directory gives base and
       length, the read issue requests its beats, and the stream buffer
       broadcasts them in order to the four partitions, which score every code
       for the queries in the mask.
   * - Drain
     - The heaps leave along the partition chain to the result port, queries
       0 to 31 in order.

Memories
--------

Every macro stands behind a wrapper, so that the kit's macro can be changed in
one place.

.. list-table::
   :header-rows: 1
   :widths: 22 22 8 48

   * - Wrapper
     - Macro
     - Count
     - Contents
   * - ``ivfs_table_ram``
     - ``fakeram_256x64``
     - 128
     - Lookup table of one subquantizer for the eight queries of a partition,
       one copy a lane. Word c holds centroid c, byte j query 8G+j.
   * - ``ivfs_heap_ram``
     - ``fakeram7_128x64``
     - 16
     - Level 5 of two queries' heaps (nodes 31 to 62), one key a word.
   * - ``ivfs_mask_ram``
     - ``fakeram_256x128``
     - 8
     - Mask table: two buffers of four banks. List L is in bank L[11:10], word
       L[9:2], 32-bit slice L[1:0].
   * - ``ivfs_directory_ram``
     - ``fakeram7_2048x39``
     - 2
     - Length (bits 38:26) and base (bits 25:0) of each list.
   * - ``ivfs_stream_ram``
     - ``fakeram7_64x256``
     - 2
     - Stream buffer. A returning beat goes to a free word of whichever macro
       is not being read, and a 128-entry location table records where each
       slot is.

The macros are single-port with a one-cycle read. None has a write mask, so
the mask table is updated by read-modify-write.

Rates
-----

Four lanes take one beat a cycle, so a list of 4,096 codes takes 1,024
cycles. The requirement of 1,100 cycles a list therefore leaves 76 cycles a
list for list changes, stalls and heap back-pressure. The walker, the
directory and the read issue run ahead of the broadcast, so a change of list
costs no cycle on lists of 64 codes (16 beats) or more that lie at most 8 mask
words apart.

Shorter lists lose cycles at each change, because the stream buffer has 16
list descriptors. A list holds one from its first read request until its last
beat has been broadcast, which takes about the memory's round trip plus the
list's B beats plus 7 cycles, and longer when the returns come back out of
order. So at most 16 lists are in flight. The walker reads and writes back
every mask word, empty words included, and takes two cycles for each. A list
therefore starts no sooner than 2 d cycles after the one before, where d is the
number of mask words from that list's word to its own. For each change of a
run of lists of B beats, take the largest of 0, (round trip + 8 + B) / 16 - B
and 2 d - B cycles. A change costs at most the average of these over the run.
Take the largest for each change before you average, because the gaps between
probed lists vary and the mean of d alone gives too little. Right after a long
list, whose beats fill the stream buffer, the next 15 lists also wait for
those beats, and the 16th starts up to 128 - 15 B cycles late, once.

Run L7 (26 December 2026, RTL of commit ``8abba3f``) read 400 lists of 1 to 16
beats after a list of 1,024 codes that filled the heaps, with one, two and
four lists to a mask word. No later code reached a heap, and every return came
back in request order at a fixed round trip, at 21 round trips from 1 to 122
cycles. Every point stayed within these bounds. At a round trip of 41 cycles a
change cost 2.0 cycles after lists of one beat, 1.1 after two, 0.1 after three
and none after four, and 2.2, 1.3, 0.3 and 0.2 with the late start spread over
the 399 changes.

Run L8 (26 December 2026, RTL of commit ``08197e8``) read batches like those
of L7 with the short lists spread over the mask words, 1 to 64 list numbers
apart, after lists of 1 to 16 beats at round trips from 2 to 122 cycles. Every
one of its 129 cases stayed within these bounds. With lists 8 apart and a round
trip of 41 cycles, a change from the 33rd list on cost 3.0 cycles after
one-beat lists and 2.0 after two-beat lists. Lists of 16 beats 64 apart took
32 cycles each there, two cycles for each of 16 mask words.

A probe holds its mask bank for a read and a write, so the probe port takes
one probe a cycle only while consecutive probes fall in different banks, and
one every two cycles into one bank. The walker spends a read and a write on
each mask word, so a walk of the 1,024 words of a buffer takes at least 2,048
cycles, less than two lists of full length.

With independent scores, a query that has seen n codes keeps about
64 ln((n + 4,096) / n) of the next 4,096, which is 44 on its second list of
4,096 codes. When every query probes a list, a heap bank (two queries) then
receives about 90 inserts in 1,024 cycles, an average of 11 cycles an insert.
The average is not what sets the bank's speed. While the heaps fill, two
queries that have seen n codes each send a bank about 512 / n survivors a
cycle, so a bank that takes one insert every c cycles holds the lanes up until
n reaches 512 c, and its backlog must be gone by the end of the list, or it
stalls the first cycles of the next one. Levels 0 to 4 (nodes 0 to 30) and
node 63 are therefore flops, and only level 5 is in the macro. An insert
takes two macro reads and at most one write in a 4-cycle frame, whatever depth
it reaches, so the lanes run freely from about code 2,048 of the heap-filling
list on.

With levels 4 and 5 in the macro (four reads and two writes in a 6-cycle
period, release 1.4), the lanes were held up to code 3,072 and the backlog
reached into the next list, so one draw in 800 took 1,107 cycles at round trips
up to 122 and 73 of 800 took up to 1,167 at 131 (run L3). With levels 3 to 5 in
the macro, as first planned, an insert took nine cycles.

The workload run of the testbench sends a batch in which every list holds
4,096 codes and all 32 queries probe the same five lists. It prints
``FIGURE list_cycles N``, where N is the largest number of cycles between the
first read request of one list and the first read request of the next, over
every list but the first (which fills the heaps) and the last. This is measured
at the ports, because in steady state a read can be issued only when a beat is
consumed, so the gap between two lists' first requests is the time taken to
consume a list.

The stream buffer has 128 slots. A slot is taken when its read is issued and
is free again once its beat has been broadcast, so it turns once in the
memory's round trip (from the transfer of the request to that of the return)
plus 6 cycles in the block. A list of 1,024 beats needs eight turns of every
slot. At one beat a cycle the slots therefore cover a round trip of up to 122
cycles, and above that a list takes 8 x (round trip + 6) cycles. At the 1,000
cycles that the Interface document allows a list takes 8,048 cycles. Stalls
of the survivor queues would come on top of the slot turn. They depend on the
tables and the codes, so the list time is judged over many random draws
(run L5 below).

The table gives run L6 (25 December 2026, RTL of commit ``08a9896``), made
by ``make latency-sweep``, whose figures are those of run L1 (RTL of commit
``4ef258e``). It runs the workload with the memory's latency
fixed by ``+memory_latency=N``, so that the testbench's memory presents each
return N cycles after the request and the return is transferred one cycle
later. The simulator of the sweep and sign-off's simulator gave the same
figures.

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Latency N (cycles)
     - Round trip (cycles)
     - ``list_cycles``
     - Slot turn (cycles)
   * - 20, 60, 90, 100, 110, 115, 120, 121
     - N + 1
     - 1,024
     - 128
   * - 122
     - 123
     - 1,032
     - 129
   * - 125
     - 126
     - 1,056
     - 132
   * - 130
     - 131
     - 1,096
     - 137
   * - 131
     - 132
     - 1,104
     - 138
   * - 135
     - 136
     - 1,136
     - 142
   * - 140
     - 141
     - 1,176
     - 147
   * - 200
     - 201
     - 1,656
     - 207
   * - 400
     - 401
     - 3,256
     - 407
   * - 999
     - 1,000
     - 8,048
     - 1,006

At a fixed latency the returns come back in request order. With the latency
drawn from 20 to 80 cycles, as the workload run draws it, they come back out
of order, and sign-off's bench run of S24 (commit ``d3644c4``) measured 1,077
cycles a list against 1,024 at any fixed latency in that range. Reordering
adds cycles that the table does not show.

Run L5 (25 December 2026, RTL of commit ``08a9896``) ran the workload at
fixed round trips over many seeds, each with its own tables and codes, with
``make latency-draws`` (round trips 100 and 131) and the same runs at the
other round trips:

.. list-table::
   :header-rows: 1
   :widths: 20 16 24 20 20

   * - Round trip (cycles)
     - Draws
     - Worst ``list_cycles`` (seed)
     - Mean
     - Draws over 1,100
   * - 21
     - 800
     - 1,063 (82)
     - 1,024.1
     - 0
   * - 100
     - 800
     - 1,024
     - 1,024.0
     - 0
   * - 122
     - 800
     - 1,024
     - 1,024.0
     - 0
   * - 123
     - 800
     - 1,032
     - 1,032.0
     - 0
   * - 126
     - 800
     - 1,056
     - 1,056.0
     - 0
   * - 131
     - 800
     - 1,096
     - 1,096.0
     - 0
   * - 141
     - 400
     - 1,176
     - 1,176.0
     - 400

From a round trip of 100 up, every draw takes the slot turn of the table
above. At 21, four draws took 1,032 to 1,063 cycles with no stall of the
survivor queues. In the worst of them (seed 82) the read issue held all 128
slots for 39 cycles while the stream buffer waited 37 of them for the beat of
its oldest slot, and the cause was not traced further. A list stays within
1,100 cycles up to a round trip of 131 cycles.

The stream buffer's two macros are single-port, so at one beat a cycle they
must take one read and one write every cycle. With slot s fixed in macro s[0],
beats that return out of order kept landing on the macro being read, the
write buffers filled and ``rdresp_ready`` fell for about 160 cycles a list.
The workload then measured 1,323 cycles a list. A returning beat is therefore
written into any free word of the macro that is not being read, and a location
table maps the slot to its word. A 2-entry hold queue remains for the cycles in
which neither macro can take the beat, with ``rdresp_ready`` as the last
resort. The workload then measured at most 1,076 cycles a list over 20 seeds.

Port stages
-----------

Every stream port of the top has a stage at its edge, so that no port path
carries handshake logic (Design review, row 22). Data and valid pins go
straight to registers. Each ready output comes from a register, gated only by
the edge's reset copy and, at the probe and fill ports, by the captured word
that closes a set or a fill. Each ready input reaches its enables through one
gate. The latency seen at the ports is that of release 1.0, because each stage
takes the place of a register that was already there.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Port
     - Stage
   * - Probes, DMA west
     - A capture register that loads the pins whenever the port shows ready,
       with a two-entry skid behind it (``ivfs_port_stage``). The word passes
       on from the capture register in the next cycle when the unit behind
       takes it, and waits in the skid when it does not. The stage shows
       ready only while both the word in the capture register and one more
       would fit, so the port runs at one word a cycle with a registered
       ready.
   * - Table fill, read returns
     - A capture register of valid, data and the ready that the port showed.
       The unit behind never refuses a captured beat, so no skid is needed,
       and the beat is classified a cycle after its transfer, where the
       first register of release 1.0 stood.
   * - Results, read requests, DMA east
     - The output slice (``ivfs_slice``) whose section enables are the OR
       of the port's ready and the section's empty flag. The ready is no
       longer gated by the reset copy, because a word that the slice moves
       while its valid is held low by the reset is cleared with the whole
       engine two cycles later. The batch's last result word is registered
       before batch control sees it, a cycle later than before.

``probe_ready`` must be low from the cycle after a word with ``last`` is
accepted. The captured word's ``last`` bit therefore gates the ready at once,
and the port's open flag falls at the next edge and rises again once the
stage is empty and the inverter's registered ready is high, which means that
the set was taken and the other mask buffer is free. ``fill_ready`` falls in
the same way in the cycle after the beat that completes a fill, from a
register that marks that the next beat is beat 2,047.

Resets
------

Each reset is asserted asynchronously at the first two stages of its
synchronizer (``ivfs_reset_sync``, two ``DFFASRHQNx1`` cells and a third,
plain flop). The third stage has no clear, so the synchronized reset rises and
falls only at a clock edge, and every ready output and every synchronous reset
is driven from it or from a copy of it. No scanned flop has an asynchronous
reset. While ``scan_en`` is high every synchronized reset is held inactive.

With one third stage for ports on opposite edges, its output crossed the
whole top in front of the ports' output budgets, and those paths were among
the worst at placement. The third stage is therefore copied for each edge that
it gates, so that each copy is placed beside that edge's port registers. A copy
is a plain flop on ``clk`` with the same D as the third stage, so all copies
release in the same cycle as the stage, and every port leaves reset in the
same cycle as with a single stage.

.. list-table::
   :header-rows: 1
   :widths: 22 24 54

   * - Synchronizer
     - Flop
     - Drives
   * - ``u_core_reset``
     - ``u_stage3``
     - The two pipeline stages to the units and the partitions
   * - ``u_core_reset``
     - ``g_copy[1].u_stage4``
     - North edge: ``rdreq_valid``, ``rdreq_ready``, ``rdresp_ready``
   * - ``u_core_reset``
     - ``g_copy[2].u_stage4``
     - South edge: ``probe_ready``, ``fill_ready``, ``result_valid``,
       ``result_ready``
   * - ``u_dma_reset``
     - ``u_stage3``
     - West edge: ``dma_west_valid``, ``dma_west_ready`` and the first DMA
       stage
   * - ``u_dma_reset``
     - ``g_copy[1].u_stage4``
     - East edge: ``dma_east_valid``, ``dma_east_ready`` and the second DMA
       stage
   * - ``u_register_reset``
     - ``u_stage3``
     - The ``reg_clk`` side of the register port

Synthesis keeps the instantiated synchronizer cells by their names
(``u_stage`` and one more character), and the copies are named
``u_stage4`` to fall under that rule, because equal registers would otherwise
be merged into one. The scan swap leaves out only ``u_stage1`` to
``u_stage3``, so the copies are ordinary scanned flops.

The minimum lengths of the Interface document are derived as follows.

* ``rst_n``, 32 ``clk`` cycles: three synchronizer stages, two pipeline
  stages to the units, one more to the partitions and the partitions' own
  input register must all see the reset, about seven cycles. The fill port
  counts 8 cycles after the units have left reset before it raises
  ``fill_ready``, so that the partitions are out of reset first.
  The register port's ``clk`` side keeps its
  done flag through ``rst_n`` (it falls only with the request), so that an
  access is never acknowledged twice. It finishes no access while ``rst_n``
  is asserted, and ``DIR_BASE`` has no reset, so an access cut by the reset
  is redone after it with the state that the host gave it. 32 cycles cover
  every stage with margin.
* ``reg_rst_n``, 8 ``reg_clk`` cycles: three synchronizer stages, and the
  ``clk`` side must see the request fall through its own two-stage
  synchronizer, under one ``reg_clk`` cycle.
* ``reg_rst_n`` on the shift clocks, 13 cycles: the register file on ``clk``
  finishes the directory trip of an access that the reset cuts, and the trip
  must end before the next request reaches it. Otherwise the end of the trip
  sets the done flag for the next request, which is then acknowledged with
  the read data of the cut access and never performed. Counted in edges from
  the assertion, the register port still takes a request at the first edge,
  the register file takes it at the fourth, and the trip then lasts up to 15
  edges: two to reach the directory, up to eight behind lookups of the
  walker, four through the bank and one to finish. The walker holds eight
  list credits, and a credit takes nine cycles to come back, so the directory
  is free for an access at least once in nine cycles. The trip therefore ends
  by the 19th edge. After the release, the next request passes the three
  stages of the reset synchronizer, the request flop of the register port and
  the two-stage request synchronizer, and the register file can take it at
  the 7th edge. The release must therefore come at least 13 edges after the
  assertion. The done flag of an access that was acknowledged before the
  reset has left the ``reg_clk`` synchronizer by the 7th edge after the
  assertion, well before that. At the functional clocks the trip ends about
  20 ns after the assertion, while the next request needs the 8 cycles
  (32 ns) and three ``reg_clk`` edges of the synchronizer.
* ``dma_rst_n``, 8 ``clk`` cycles: three synchronizer stages and the two
  stages' own registers.

Test
----

Every flop but the three stages of each reset synchronizer is a muxed-D scan
flop, the copies of the third stage included. ASAP7's
scan flop (``SDFHx1``) has only an inverted output, so chains invert. Clock
gates are ``ICGx1`` cells behind ``ivfs_clock_gate``, with their test enable on
``scan_en``. Each chain runs on one clock, and the clocks are never mixed, so
no lock-up latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Bits of ``scan_in`` and ``scan_out``
     - Clock
     - Flops a chain
   * - 8G to 8G+7
     - ``clk`` in partition G
     - 3,195
   * - 32 to 35
     - ``clk`` in the top
     - 2,517
   * - 36
     - ``reg_clk``
     - 76

Scan flops are swapped in after the floorplan, and the chains are stitched
after global placement. Each clock's flops are cut into vertical stripes of
equal count, one a chain, and a chain runs up and down 8 um columns of its
stripe, an even number of them. Both of its ends then lie low, near the pins,
and no hop between neighbours in a column crosses a macro. No chain of the top
ends on a flop of a reset synchronizer.

Once the clock tree stands, the chains are stitched again in the same way,
with every flop taken at the centre of the flops on its leaf of the tree, so
that a chain passes through a leaf's flops in one run. A hop between two flops
of one leaf shares the whole clock path and needs no hold buffer, while a hop
between leaves takes the derated difference of their branches. With the chains
stitched by location alone, 9,171 partition endpoints missed hold in shift
mode (run record "Partition clock tree, route and first sign-off").

Every valid and ready output, and ``reg_ack``, is held low from the rise of
its side's enable until the side's reset has been released after the
enable's fall (section Shift isolation), so a neighbour sees no transfer on a
side that shifts and needs to do nothing after it. Release 1.1 held only the
synchronized resets inactive in shift, so these outputs followed scanned
flops (Design review, row 35), and release 1.2 gated them with the enables
alone, so they opened on shifted state when the enable fell (Design review,
row 44).

Lanes and survivor queues
-------------------------

Lanes hold on a stall. A stall stops new lookups at each lane's head, and a
register behind each table SRAM output catches the read that is in flight, so
no SRAM output has to be held. There is one stall rule for the lanes and one
sizing rule for the queues.

With four lanes a beat spends one cycle in the lanes, and each lane scores one
code a cycle through eight registers:

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Stage
     - Place
     - Logic in front of the register
   * - L0
     - centre
     - read of the skid buffer
   * - L1
     - lane
     - code byte to the SRAM address
   * - L2
     - lane
     - SRAM read (218 ps) and the catch register's mux
   * - L3 to L5
     - lane
     - adder tree: tables s and s+4 first, then pairs, then halves
   * - L6
     - centre
     - compare with the heap root, mask and code count

Each bank has one FIFO for each lane and query (eight at four lanes), four
entries deep, so 32 entries a bank. A FIFO takes at most one key a cycle. Its
high flag counts the push of the same cycle and is ORed into the stall
register, which holds every lane stage one cycle later, so a FIFO must keep one
entry free for the key that arrives while the stall register loads. It
therefore raises its flag at three entries and never overflows, which an
assertion checks in every FIFO.

A bank takes its next key from the FIFOs that hold two or more keys, in
round-robin order among them, and from the others only when none does. A
backlog then spreads over the eight FIFOs before one of them raises its flag,
and any flag stalls all four partitions. With the 4-cycle insert and this
order, four entries stalled no list after the heap-filling one in 1,600 random
draws (run L5). In round-robin order over all eight FIFOs, 4 of 300 draws
still passed 1,100 cycles at a round trip of 131.

Partition port budgets
----------------------

Every partition port is registered next to its pin, and every top register that
faces it sits in the band next to those pins. A port path is therefore one
register-to-register path split between the levels, counted from the mean
clock arrival on each side. The top's side holds the band register's
clock-to-output (about 90 ps at SS), up to about 80 ps of buffered band wire,
the clock offset between the levels (up to the 120 ps block-wide skew), setup
(30 ps) and the 25 ps uncertainty, about 345 ps. The partition's side holds an
input buffer and a short wire to the pin register, or for outputs the register
and its pin buffer, about 105 to 120 ps. Of the 833 ps, 500 ps go to the top's
side, which leaves the partition 308 ps after uncertainty, and both sides keep
more than 150 ps of margin. The minimum is 0 ps both ways. In ``shift`` both
sides get 40% of the 10 ns period. ``drain_out_ready`` is the one input that is
not registered before use, because a valid that leaves a register cannot wait a
cycle for a registered ready, so it drives only the two-entry output buffer's
control.

Sizes
-----

The partition's macros take 32 x 16.72 x 42.0 + 4 x 16.72 x 21.6 = 23,916 um2.
The first synthesis gave 11,835 um2 of cells, the scan swap adds 1,840 um2 and
taps about 205 um2, so 63% utilization needs a core of 59,994 um2. The first
outline was therefore a core of 272.16 x 220.32 um in a partition of 274.32 x
223.56 um (aspect 1.23). Its trial global route overflowed, and the partition
was widened from 274.32 to 285.12 um for routing, all of it in the centre
column (run record "Partition global route congestion"). For release 1.1 its
outer edge, away from the pins, came down by 4.05 um to 219.51 um, so that the
top keeps a strip of 15 rows along its north and south edges for the port
buffers (Design review, row 24). Its pin edge and everything measured from it
stay where they were.

The top's outline follows from the partition's. The east partitions start on
a multiple of 0.432 um, where the 0.054 um sites and the 0.048 um M5 tracks
meet, so that their pins stay on track. The channel between the two columns
may be at most 12 um, and the widest channel on that grid is 11.66 um, so the
east partitions start at 296.784 um. The band between the rows must hold the
directory macros, which are the tallest macros of the top at 166.6 um, with
their 1.08 um halos, on the 2.16 um grid in y on which macros are placed
(see Floorplan). The band is 81 such grids (174.96 um), which leaves 3.24 um
below the directory and 5.12 um above it.

.. list-table::
   :header-rows: 1
   :widths: 12 30 12 46

   * - Level
     - Outline (um)
     - Area (um2)
     - Notes
   * - Partition
     - 285.12 x 219.51, core 282.96 x 216.27
     - 62,587
     - Aspect 1.299.
   * - Top
     - 581.904 x 622.08, core equal to the die
     - 361,991
     - Width 296.784 + 285.12, height 2 x (219.51 + 4.05) + 174.96.

The top reads the partition's outline from the partition's abstract, so you
must lay out the partition before the top.

The block has about 462,000 cells as placed, against the first estimate of
about 285,000. ``LANES`` stays at 4, because with fewer lanes a beat stays two
cycles and a list of 4,096 codes takes at least 2,048 cycles.

Cells by unit
~~~~~~~~~~~~~

The heap banks, the lanes and the skid buffer make up most of the
partition, and the stream buffer, the two DMA stages and the band registers
that feed the partitions make up most of the top. The table below gives each
unit's size at synthesis and in the final layout, and the size that the plan
now takes for it. The first plan gave about 285,000 cells for the block,
65,000 a partition and 25,000 at the top, with no figure by unit.

The counts come from the cell class check, which you run with
``make cell-classes``. It reads each level's final DEF and netlist and its
synthesized netlist, and puts every placed cell in exactly one class: logic,
clock tree (tree buffers and clock gates), hold buffers, setup repair
(rebuffers and rebuilt logic), design repair (slew, capacitance and port
buffers), ties, scan (chain output buffers) and physical-only cells (taps,
end caps, fillers and decaps). Physical-only cells, memories and partitions
are left out of the count. A cell belongs to the unit in its name. Synthesis
keeps the partition's units by name, but not the top's, so a cell without a
unit in its name goes to the one unit whose cells it feeds, or else to the
one unit among those that drive it. Cells that serve several units are
listed as shared, and the top's cells that only drive partition pins are
listed under those pins. The figures below were counted on the final layouts
of run S11.

.. list-table::
   :header-rows: 1
   :widths: 34 8 14 14 14 16

   * - Unit
     - Copies
     - Planned before
     - Synthesized
     - Placed
     - Planned now
   * - Heap banks (``g_bank[*].u_bank``)
     - 4
     -
     - 53,712
     - 60,316
     - 60,300
   * - Lanes (``g_lane[*].u_lane``)
     - 4
     -
     - 16,206
     - 21,132
     - 21,100
   * - Code input and skid buffer (``u_code_input``)
     - 1
     -
     - 8,846
     - 10,736
     - 10,700
   * - Filters (``g_lane[*].u_filter``)
     - 4
     -
     - 3,453
     - 3,691
     - 3,700
   * - Drain (``u_drain``)
     - 1
     -
     - 2,581
     - 3,323
     - 3,300
   * - Port registers of the partition
     - 1
     -
     - 452
     - 2,064
     - 2,100
   * - Lane control (``u_lane_control``)
     - 1
     -
     - 1,024
     - 1,134
     - 1,100
   * - Shared in the partition
     -
     -
     - 23
     - 754
     - 800
   * - **Partition**
     -
     - 65,000
     - 86,297
     - 103,150
     - 103,100
   * - Stream buffer (``u_stream_buffer``)
     - 1
     -
     - 12,466
     - 15,137
     - 15,100
   * - DMA east stage (``u_dma_east``)
     - 1
     -
     - 3,131
     - 6,596
     - 6,600
   * - Band registers (``g_group[*].u_feed``)
     - 4
     -
     - 3,553
     - 6,524
     - 6,500
   * - DMA west stage (``u_dma_west``)
     - 1
     -
     - 2,068
     - 5,791
     - 5,800
   * - Directory (``u_directory``)
     - 1
     -
     - 2,347
     - 2,896
     - 2,900
   * - Mask table (``u_mask_table``)
     - 1
     -
     - 1,980
     - 2,346
     - 2,300
   * - Drain hops (``g_group[*].u_drain_hop``)
     - 4
     -
     - 1,399
     - 2,218
     - 2,200
   * - Walker (``u_walker``)
     - 1
     -
     - 1,553
     - 2,015
     - 2,000
   * - Fill distributor (``u_fill``)
     - 1
     -
     - 385
     - 1,467
     - 1,500
   * - Read issue (``u_read_issue``)
     - 1
     -
     - 1,032
     - 1,276
     - 1,300
   * - Probe port (``u_probe``)
     - 1
     -
     - 263
     - 552
     - 600
   * - Register file and port (``u_register_file``, ``u_register_port``)
     - 1
     -
     - 713
     - 948
     - 900
   * - Batch control (``u_batch_control``)
     - 1
     -
     - 430
     - 456
     - 500
   * - Partition pins, resets and the top's own registers
     -
     -
     - 28
     - 305
     - 300
   * - Shared in the top
     -
     -
     - 33
     - 675
     - 700
   * - **Top**
     -
     - 25,000
     - 31,381
     - 49,202
     - 49,200
   * - **Block (four partitions and the top)**
     -
     - 285,000
     - 376,569
     - 461,802
     - about 462,000

Synthesized counts include the ties (5 in the partition and 2 in the top),
so they are 5 and 2 above the logic cells that synthesis reports.

Causes of the large units
^^^^^^^^^^^^^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - Unit
     - What sets its size
   * - Heap bank
     - 3,757 flops, 32 clock gates and about 15,400 cells a bank at
       synthesis (commit ``9066cb1``). Levels 0 to 4 and node 63 of two heaps
       are 2,240 flops (2 x 32 nodes of 35 bits), and the eight survivor
       queues 1,120 (8 x 4 entries of 35 bits). Each queue entry loads
       through its own clock gate, and each node selects between its level's
       bus and its own value, so no node reads its children. A start follows
       registered sibling orders down to level 3 and compares the eight
       level-4 sibling pairs of each heap (16 compares of 35 bits). In the
       settle cycle one read port a level, which the drain also uses, gives
       the four nodes on the path, and four compares set how far the new key
       goes down. A mux on every node from its children made the bank about
       24,000 cells and left the centre column at 380% of what the router
       could fill (run G7), and a clock gate on every node added two levels
       to the partition's tree (run G10).
   * - Lane
     - 1,706 flops a lane: the table read and its catch register (2 x 512
       bits), the adder tree registers (288, 160 and 88 bits) and the lookup
       and fill words. The adder tree is 56 adders a lane (eight queries, each
       with four 9-bit, two 10-bit and one 11-bit adder). Of the 2,868 hold
       buffers of the four lanes, 1,872 sit in front of the ``read_word``
       registers, which take the table output or the catch register and are
       clocked through the lane's clock gate.
   * - Code input
     - The skid buffer holds 18 beats of 289 bits (5,202 flops, 18 clock
       gates) and reads them through an 18-way select of 289 bits. Each gate
       clocks 289 registers across the band, and the unit takes 471 clock
       tree cells.
   * - Port registers of the partition
     - 437 port registers. The layout adds 432 port and slew buffers and 1,125 hold
       buffers, 1,010 of them between an input buffer and its port register,
       because every input has a minimum delay of 0 ps.
   * - Stream buffer
     - 3,536 flops: the 128-entry location table (896 bits), the descriptors
       (938), the write buffers (530), the input and broadcast beats
       (2 x 256) and three 128-bit slot maps.
   * - DMA stages
     - A skid register and an output register of 512 bits in each stage. The
       west stage takes 2,839 hold buffers at its input registers (2,269 in
       front of the skid and output data). The east stage takes 2,205 setup
       repair cells and 631 port and slew buffers on the bus towards the east
       edge.
   * - Band registers
     - 370 flops for each partition. A beat is broadcast to the four sets,
       which stand in the zones facing the partitions' pins, and those wires
       take 2,732 setup repair cells.

Repair growth
^^^^^^^^^^^^^

Every unit keeps its synthesized cells in the layout, less the 8,789 over
the block that the repairs remove or rebuild. The growth therefore comes from
the 94,022 cells that the layout flow inserts, and setup and hold repair give
79,185 of them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Class
     - Partition
     - Top
     - Block
   * - Synthesized
     - 86,297
     - 31,381
     - 376,569
   * - Logic
     - 83,939
     - 31,304
     - 367,060
   * - Clock tree (with 172 and 24 clock gates of the RTL)
     - 1,951
     - 593
     - 8,397
   * - Hold buffers
     - 5,568
     - 5,899
     - 28,171
   * - Setup repair
     - 10,174
     - 10,318
     - 51,014
   * - Design repair
     - 1,228
     - 1,006
     - 5,918
   * - Ties
     - 284
     - 79
     - 1,215
   * - Scan
     - 6
     - 3
     - 27
   * - Placed
     - 103,150
     - 49,202
     - 461,802

The partition holds 8,652 rebuffers after placement, before the clock tree
and its margins, and 9,087 in the final layout, so most setup repair follows
the wires and fan-outs of the compare and broadcast nets rather than the
repair margins. Hold buffers
have three sources. At the port inputs they come from the 0 ps minimum
delay. On the shift paths, about 950 a partition and 1,612 at the top end
at a scan input. The rest sit inside units, most of them in front of the
lanes' ``read_word`` registers.

Two changes to the layout settings were considered for the repair growth.

* Lower the partition's hold margin (``HOLD_SLACK_MARGIN`` in the
  partition's layout settings) from 5 ps to 2 ps. The hold repair log
  suggested that most of the partition's late hold buffers bought the last
  3.5 ps. A trial build of the partition with 2 ps (run record "Release
  sign-off run", section Trials) placed 5,452 hold buffers against 5,568, so
  the margin costs only 116 cells a partition. The margin stays at 5 ps.
* Stitch the top's chains again by leaves of the clock tree once the tree
  stands, as the partition's post-tree script already does. The top stitches
  by location only, and 1,612 of its hold buffers (16% of its 10,144 scan
  flops) end at a scan input, against about 950 for the partition's 25,560
  flops (3.7%). At the partition's rate the top would need about 380, which
  would save about 1,200 cells, 0.3% of the block. This change to the top's
  post-tree script has not been tried.

These were looked at and are not candidates:

* Synthesis keeps every register one for one in the polarity of the RTL,
  which costs about 5% of cells in output inverters, because sign-off's RTL
  check pairs the registers by name and polarity.
* Without the partition's port buffers (432 a partition), the inputs would
  lose the buffer's delay, and the 1,010 hold buffers that the inputs already
  need show that most of the saving would come back as hold buffers.
* The top's setup margin covers the amount by which flat timing reads the
  port paths worse than the repair does. It was 20 ps in release 1.0 and is
  40 ps from release 1.1, where the inputs go straight to registers and read
  up to 25 ps worse (run record "Port paths").
* The broadcast to the band registers and the DMA bus cross the band by the
  floorplan's distances. Their buffers carry the wire and cannot be removed
  by a setting.
* The 0 ps minimum input delay of the partition covers the clock offset
  between the levels, up to the block's 120 ps skew. Raising it needs a flat
  hold analysis of both levels first, and is a change of constraints, not of
  settings.

Floorplan
---------

Partition floorplan
~~~~~~~~~~~~~~~~~~~

Every signal pin of the partition is on M5 along its south edge, which faces
the band, at a pitch of 0.144 um (522 pins from x = 107.0 to 182.0 um).
``clk`` is on the M5 track nearest the middle of the edge. The code data of
the west lanes lie west of it and those of the east lanes east of it.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Side of ``clk``
     - Ports, from west to east
   * - West
     - ``scan_in``, ``scan_en``, ``fill_valid``, ``fill_addr``, ``fill_data``,
       ``code_data[127:0]``, ``code_valid``, ``code_count``, ``code_beat``,
       ``code_list``, ``code_mask``
   * - East
     - ``rst_n``, ``group_id``, ``batch_end``, ``code_stall``, ``scan_done``,
       ``code_data[255:128]``, the ``drain_in`` ports, the ``drain_out``
       ports, ``scan_out``

Across, four lane strips flank the centre column, lanes 0 and 1 to the west
and 2 and 3 to the east. A lane strip holds two facing columns of four tables
with the lane channel between them, and the tables' pins face the channel.
Upwards, the tables stand against the north edge of the core in two pairs of
rows, split by the middle channel, and the band along the pins lies below
them. Tables s and s+4 of a lane share a height, with tables 0 and 4 lowest.

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Across, from the west edge
     - Width (um)
     - Contents
   * - Core margin
     - 1.08
     -
   * - Lanes 0 and 1
     - 2 x 51.94
     - Each two table columns of 16.72 um and an 18.5 um lane channel
   * - Centre column
     - 75.20
     - Heap banks, filters, code input, lane control and drain
   * - Lanes 2 and 3
     - 2 x 51.94
     - As lanes 0 and 1
   * - Core margin
     - 1.08
     -

.. list-table::
   :header-rows: 1
   :widths: 30 16 54

   * - Upwards, from the south edge
     - Height (um)
     - Contents
   * - Core margin
     - 2.16
     -
   * - Band
     - 28.08
     - Code input and drain, with the 20 um pin strip along the pins
   * - Table rows 0 and 1
     - 85.20
     - Two rows of 42.0 um tables, 1.2 um apart
   * - Middle channel
     - 20.64
     - Lane scores towards the centre column
   * - Table rows 2 and 3
     - 85.20
     - As rows 0 and 1
   * - Up to the core edge
     - 1.20
     -
   * - Core margin
     - 1.08
     -

Macros are placed on a 2.16 um grid in y, where the cell rows and the M4
tracks meet, so that the M4 pins on their left edges are on track. The middle channel is set to 19.9 um
(``LANE_MID_CHANNEL``) and comes to 20.64 um on that grid. The four heap banks
stand in the centre column against the backs of the inner lanes' tables with
their pins inward, banks 0 and 1 on its west side and 2 and 3 on its east
side. Each bank is centred on one half of the stack (banks 0 and 2 on the
upper half), so that its own registers can gather above and below it.

The channels and the column are sized as follows.

* A lane channel holds the lane's adder trees and catch registers, about
  830 um2 of cells in 3,556 um2 at global placement. Rows under 14 um wide beside a macro get no
  tap from the flow's tap step, so a lane channel is at least 18 um (Design
  review, row 16). At 18.5 um a strip is 2 x 16.72 + 18.5 = 51.94 um.
* The tables block M1 to M4, so a horizontal wire can cross a table column
  only in the band, in the middle channel or in the 1.2 um gaps between table
  rows. Each lane's scores leave for the centre column through the middle
  channel. With soft placement blockages over the table columns,
  which keep cells off its tracks, the trial global route overflowed by 2,144
  tracks, and by 12 once the channel was 19.9 um tall (run P8).
* The heap banks hold more than half of the partition's cells. Held between
  the tables alone, they filled the centre column to 76% in a trial, so the
  banks and filters reach down into the band, to 20 um above the bottom of
  the core (``PIN_STRIP_HEIGHT``). The strip below is left to the code input,
  whose 256 data pins lie under the column. The column is 75.20 um wide and took all of the 10.8 um by
  which the partition was widened.

During global placement, regions hold each lane's trees and catch registers to
its channel, and the filters and heap banks to the centre column above the pin
strip. The code input, lane control and drain are left free and gather at the
pins. The regions are inclusive, and they are dropped right after global
placement, because left in place they kept the clock tree's and the repairs'
buffers out of them, and the first tree then reached its sinks at 535.8 to
787.5 ps (run C1).

Top floorplan
~~~~~~~~~~~~~

The partitions stand in two rows with the band between them, and every
partition's pins face the band. The north row is placed R0 with its pins
facing south, and the south row is mirrored (MX) with its pins facing north.

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Instance
     - Origin (um)
     - Orientation
   * - ``u_group0``
     - 0, 398.52
     - R0
   * - ``u_group1``
     - 296.784, 398.52
     - R0
   * - ``u_group2``
     - 296.784, 4.05
     - MX
   * - ``u_group3``
     - 0, 4.05
     - MX

The band runs from y = 223.56 to 398.52 um and holds the top's macros. The
partitions stand 4.05 um in from the north and south edges.

.. list-table::
   :header-rows: 1
   :widths: 20 20 8 18 34

   * - Unit
     - Macro
     - Count
     - Size (um)
     - Place
   * - Mask table
     - ``fakeram_256x128``
     - 8
     - 16.72 x 84.0
     - West end, x = 4.32 to 90.92 um, two rows of four at y = 226.80 and
       312.96 um
   * - Directory
     - ``fakeram7_2048x39``
     - 2
     - 20.33 x 166.6
     - East end, x = 528.282 and 557.226 um, y = 226.80 um
   * - Stream buffer
     - ``fakeram7_64x256``
     - 2
     - 33.25 x 46.8
     - Centre, x = 246.888 and 301.752 um, y = 287.28 um

The mask table stands 4.32 um from the west edge, and its columns are in pairs whose
pins face a shared 9.72 um channel (``MASK_CHANNEL``). Back-to-back columns
stand at least 0.216 um apart (``MASK_GAP``, 0.236 um on the site grid) and
the two rows one 2.16 um grid apart, because abutting macros left M4 spacing
violations along their shared edges that no route could clear (run record
"Top clock tree, route and the port paths"). Both directory macros have their
pins facing west, towards the read issue logic, with an 8.64 um channel
between them (``DIRECTORY_CHANNEL``). The stream buffer's two macros face each
other across the 21.6 um broadcast channel (``STREAM_CHANNEL``), which is also
the centre of the clock H.

No macro stands in the 70 um zones (``ZONE_WIDTH``) that face the
partitions' pins, from x = 107.56 to 177.56 um and from 404.34 to 474.34 um,
and the floorplan step stops if one does (Design review, row 14). Soft
blockages keep cells off the slivers of rows between the end macros and the
partitions. They are a few rows tall, too short for the M5 straps, so a cell
there would draw its current along the rails from tens of microns away.

Each DMA stage is held during global placement to a 24 x 120 um region at
the middle of the band. The stages share no logic with the engine, so nothing
else pulls them into place. Each stands just inside the end macros of its
side, the west stage centred at x = 105.92 um and the east stage at
x = 513.28 um, as near its pins as the macros allow, because the hops from
the pins have only what the port budgets leave. The hop between the stages
has a whole cycle. The regions
are dropped after global placement, because left in place they made the
detailed placer move the bus's repair buffers by up to 200 um. Trials that
put both stages, or the east stage alone, in columns at the band's ends
stretched the top's clock tree and broke timing (run record "Port paths").

Every port's buffer stands next to its pin, so that each pin net is a few
microns long and the block's timing views see the pin's load at the pin
(Design review, row 24). The buffers of the north and south ports stand in
strips of 15 rows (4.05 um, ``PORT_STRIP``) along those edges, outside the
partitions, and those of the DMA bus in columns of 4.32 um
(``DMA_WEST_COLUMN``, ``DMA_EAST_COLUMN``) between the die's edge and the end
macros. The layout places and fixes them before global placement, each on the
free site nearest its pin, at most 10 um away (``PORT_BUFFER_REACH``). A strip
is shorter than the M8 pitch, so its rails reach the mesh through the M5
straps of the strip where an M8 strap of the same net crosses it, and where
no regular M8 strap of a net crosses a strip, the grid adds a 0.6 um strap of
that net inside it (the VDD strap at y = 621.39 um).

.. list-table::
   :header-rows: 1
   :widths: 10 8 10 72

   * - Edge
     - Layer
     - Pitch (um)
     - Ports
   * - North
     - M7
     - 0.128
     - Read returns and requests, centred on the die (300 bits)
   * - South
     - M7
     - 0.128
     - Probes, results, the register port, the resets and ``scan_en`` west
       of ``clk``, then ``clk`` at the middle of the edge, ``scan_in`` and
       ``scan_out`` east of it and the table fill beyond (520 bits)
   * - West
     - M6
     - 0.256
     - DMA input, centred on the band (514 bits)
   * - East
     - M6
     - 0.256
     - DMA output, each bit at the height of its west twin (514 bits)

The DMA bus is spread over most of the band's height, because its M6 wires
run over the mask table, where the supply stacks take many of the M6 tracks.
Every port gets a ``BUFx4f`` port buffer, because the north and south ports
lie about 200 um from the band, the buffer drives the wire over the partition,
and the repairs leave port buffers as they are.

Clocks
------

Both levels take ``clk`` at the middle of their south edge. The top brings
it through a scripted H-tree to one tap for each partition, and each partition
has its own tree from its pin to its registers. The top's own registers hang
on a branch that is delayed so that they meet the partitions' registers.

The limits below are judged at SS by the project's clock check, which reads
the flat timing of both routed levels, here in run S28 (commit ``08197e8``).
The partition tree's estimate is the tree builder's own in the same run.

.. list-table::
   :header-rows: 1
   :widths: 50 14 36

   * - Figure at SS
     - Limit
     - Measured
   * - Insertion, top ``clk`` pin to any register
     - 650 ps
     - 591.7 to 634.2 ps
   * - Skew over the block
     - 120 ps
     - 42.5 ps
   * - Skew inside a partition
     - 60 ps
     - 41.4 ps
   * - Spread of the four H-tree taps
     - 15 ps
     - 1.1 ps
   * - Top ``clk`` pin to a partition's ``clk`` pin
     -
     - 215.5 to 216.6 ps
   * - Partition ``clk`` pin to its registers
     -
     - 376.2 to 417.6 ps
   * - Partition tree, tree builder's estimate
     -
     - 411.4 to 439.5 ps, skew 28.2 ps

Partition tree
~~~~~~~~~~~~~~

The partition's tree is built by the layout flow's tree builder, with sink
clustering, clock gates cloned and a skew bound of 40 ps (``CLOCK_MAX_SKEW``,
the top's bound, 20 ps inside the limit), from LVT buffers (``BUFx4f``,
``BUFx8`` and ``BUFx12f``). The registers stay RVT. With the RVT family that the tree
builder takes by default, insertion was 474.7 to 517.6 ps (run record
"Partition clock tree in LVT buffers"). The tree is 11 to 15 cells deep.

Top tree
~~~~~~~~

The H-tree is built by script before the tree builder runs, from ``BUFx12f``
LVT cells (``HTREE_BUFFER``), the tree builder's own family, so that both
scale alike between corners. Once the top is routed, the final report's hook
swaps the trunk's four buffers to their SLVT twins of the same footprint
(``HTREE_TRUNK_BUFFER``). The trunk is common to every sink of ``clk``, so the
swap shortens the insertion without moving one sink against another. With
the partition whose port buffers stand at their pins the latest registers
came 659.5 ps after the pin with the LVT trunk (trial T20), over the 650 ps
limit, and 636.1 ps with the SLVT trunk (T23). The SLVT cells are read in
that hook alone, because in every layout session they changed the top's
placement and the tree builder and the route repair took them for other
buffers (trials T21 and T22). These four are the block's only SLVT cells.

* The trunk runs from the ``clk`` pin up the channel between the south
  partitions to the centre of the band, with its buffers at equal steps at
  most 150 um apart (``HTREE_SEGMENT``).
* Two arms run west and east along the middle of the band to the x of the
  partitions' clock pins.
* Each arm ends in two tap buffers, one for each partition, in the first band
  row beside that partition's pin edge.

The east half mirrors the west and the south taps mirror the north ones, so
the four taps see the same cells and the same wire. The H's cells and nets are
kept as built, and its nets are routed on M6 and M7, the arms and taps at
double spacing and the trunk at normal spacing, with the widths left as they
are because the estimates would not see a wider wire. The fill port's
registers, clock tree and port nets crowd M7 in the south channel, where a
trunk net at double spacing was led round on M5 and M3, so M7 also keeps
half its capacity over the trunk's track in global routing. The tree step stops if the taps spread over more than 15 ps in its
placement estimate.

The trunk crosses the channel between the south partitions, which it shares
with the paths of the south ports. In S14 that channel held 2,331 cells (188
fill port registers, 448 hold buffers and 1,048 setup repair buffers among
them), and after the repair on global routes its tightest spot was the trunk's
second buffer (y = 104 um). The net from that buffer to the next one went
6 um east and up the channel's edge, with 21.5 um on M5 and 7.0 um on M3,
118.0 um of wire and 2.17 kOhm against 104.5 um and 1.47 kOhm for the next
trunk net. It alone delays every register of the block by 12.2 ps at SS, as
a timing session with that net's parasitics replaced by those of the next
trunk net shows. The taps then come at 236.8 to 239.8 ps, where S12's were
237.7 to 240.0 ps, so this net accounts for the H's growth since S12 (11.9 ps),
and the partitions' trees for 3.2 ps. The insertion of S14 reaches 643.5 ps
against the 650 ps limit.

From release 1.3 the floorplan keeps cells out of a column 4 um wide along
the trunk in that channel, apart from the rows of the trunk's buffers. In
trial C5 (S14's top placed again with that column) the trunk stayed in its
column but still carried 22.3 um on M5 over a VSS strap, whose stacks up to
M8 closed the M6 and M7 tracks above it. The trunk's buffers therefore stand
midway between two M5 supply straps, and the arms run midway between two M8
straps, where no stack closes M6. The global route and the detailed route
stop when a net of the H carries more than ``HTREE_STRAY_MAX`` (1 um) of wire
below M6 farther than ``HTREE_STUB_REACH`` (2 um) from its pins, and ``make
htree-layers-test`` shows that check failing on a damaged copy of the routed
top.

The top's own registers hang on a branch buffer at the centre of the H. Once
the tree is built, the tree step measures the partitions' registers (the
taps plus the partitions' insertion, read from their timing views) and the
top's registers at SS and FF, and puts a chain of ``BUFx12f`` cells between
the H's centre and the branch to close the difference. A cell's delay shrinks
at FF and a wire's does not, so the span between the chain's stages sets how
the chain scales between corners, and the count sets its length. The step
tries spans up to 120 um and counts up to 12, keeps the chain whose worst
miss over both corners is smallest, and warns if a miss exceeds 10 ps. A
branch matched at SS alone would be mostly cells and would come early at FF,
where the partitions' long M5 wires do not speed up (Design review, row 9).
In S14 the step chose four stages 100 um apart and expected the top's
registers 2.3 ps after the partitions' registers at SS and 7.5 ps before
them at FF. The step measures on placement estimates, which the top's layout
sessions take from the platform's extraction rules. On them the mean
arrivals at SS at the taps, at the top's registers and at the register port's
registers came within 3.4 ps of the routed layout (T13, S25). With the platform's wire
values alone the estimates read the chain and the H's arms 10 to 24 ps slower
at SS than the router lays them, so the top's registers came 11 to 22 ps
ahead of the partitions' after routing (S25, T13), and flat timing, whose
reference register lies in a partition, read every input that much lower
than the layout (run record "The top on the partition with its port buffers
at the pins"; see Port margin).

Before the tree builder runs, the script takes every load off the port's net,
builds the trees behind the top's clock gates (24 gated nets, skew bound
40 ps), and leaves the branch and ``reg_clk`` to the flow's tree step. The
twelve memories stay off the clock until the tree stands. Each is then
clocked by a buffer beside the nearest leaf of the register tree, fed from
that leaf's input, so that it sees the same cells as the registers there. A
tree of their own would clock them well ahead of the registers that they talk
to.

The register port's own tree would clock its registers about 460 ps before
the top's registers at SS. In shift mode one scan clock drives ``clk`` and
``reg_clk`` in phase (Interface, section Test), so the register port's paths
into the engine are timed as paths of one clock, and without a correction
they missed hold by up to 430 ps. The tree step therefore puts a chain of
``BUFx12f`` cells (``reg_clk_delay_N``) between the ``reg_clk`` pin and that
tree, fitted at SS and FF as the branch's chain is, and moves the tree's root
beside the chain's last stage. The chain stands in the band's first whole
rows above the channel between the south partitions. Its stage 0 stands in
the port strip beside the pin and drives the wire up the channel, because a
timing model lumps the wire of a clock pin's own net as a load without its
resistance, and with that wire on the pin's net the top's models read the
register port's clock about 12 ps late. Hold is then repaired
under the shift constraints after the tree and after routing. In a trial
layout the chain took 22 stages 10 um apart, the register port's registers
then came 4.8 ps after the top's registers at SS and 0.9 ps after them at FF
(mean arrivals), and 308 hold buffers closed the shift paths, most of them on
``reg_rdata`` and the register file's address and data registers. In S22 the
chain took stage 0 and 23 stages 10 um apart, and the register port's
registers came 6.0 ps before the top's at SS and 3.6 ps after them at FF.

No clock gate of the top takes its enable from a port. After the tree a
gate's clock comes one subtree (about 214 ps) ahead of its registers', while
the port budgets count from the registers' mean arrival, so a gate enabled
from a port loses that time from its budget (run record "Top clock tree,
route and the port paths").

After the tree
~~~~~~~~~~~~~~

At both levels the functional constraints are read again once the tree
stands, so that the port budgets count from the tree's mean arrival at the
port registers. The partition then repairs setup with a 10 ps margin and
hold with a 5 ps margin, and so does the top from release 1.3, which
carries its port margin in the budgets alone (see Port margin). The partition also repairs hold on the
shift paths under the shift constraints. The top keeps its tree's cells as
built, because resizing them for setup or hold would move whole leaves away
from the balanced arrival. Hold repair at the top may use the
kit's delay cells (``HB*xp67``), which the flow otherwise bars with every
other xp cell, because most of the top's hold misses are port inputs with
setup to spare.

Before the H-tree exists, the top is placed with ideal clocks. A partition
view written from a layout with its own tree carries the partition's
insertion in its arcs, so the top's sinks then get no latency. With a view
that has no tree, the top's sinks get ``GROUP_INSERTION`` (345 ps) instead.
One latency cannot follow the insertion at both corners, so hold from the
partitions' outputs is left to the timing after the tree.

Hold repair must leave a port's pin net alone. In S14 the partition's hold
repair put a buffer on the pin net of ``drain_out_ready``, between the pin and
the kept input buffer, so every load of the port was delayed, and the long
branch through an ``OR2x6`` and an ``OAI22`` to the 64 ``u_drain.spare_word``
registers was the partition's worst setup path at +13.7 ps (sign-off).
Once the tree stands, the partition marks the net between each input pin and
its kept buffer as untouchable, so every later repair pads only the branches
behind the buffer. On global routes the partition reads the functional
constraints again and repairs setup only. Those routes put the drain's
output registers about 15 ps later at FF than extraction does, and hold
repair there added over 2,000 buffers for misses that were not real. After
the detailed route, the partition repairs hold first in shift mode, to 7 ps,
because sign-off reads the short scan paths up to 3 ps below the layout. That
repair sees no functional setup, and a functional input path that is also
short in shift (``drain_out_ready`` to ``u_drain.drain_out_data``) can take
its padding, so the functional repair comes last. It pads only the ends that
miss its 5 ps margin, and may not take setup below 20 ps. The top keeps the
other order. Its functional repair pads the ports' hold paths under the setup
floor first, which leaves the shift repair little to do. In the other order
the shift repair padded ``dma_east_ready`` and ``fill_data`` for hold in
shift and left 750 functional endpoints short of the port margins.

The top's repair on global routes times the wires on placement estimates.
Its global routes lay the tree's upper nets that also reach a clock gate
partly on M2 to M5, where the detailed router lays them on M6 and M7, and on
those routes the registers of the top's west half read about 25 ps late at
FF. Hold repair there padded every DMA input for misses that were not real.
In trial T7 it added 2,990 buffers, the top's hold buffers came to 7.11% of
its cell area, and the padding left ``dma_west_data`` at +9.0 ps in flat
timing. On placement estimates the repair added none (trial T12), and the
top came to 5.37% (run record "The top's hold buffers and port budgets on
the four-cycle partition").

The top's repairs after routing go by the worst path in the layout's count,
where the port paths come first because the budgets carry the port margin.
The top therefore ends the step with one more setup repair on the functional
constraints read without the margins, under the same hold margin, so that the
internal paths that sign-off counts are not left short. It aims at the 20 ps
port margin (see Port margin). The top's route ECO also bounds every slew at
200 ps, because the layout reads the slew of a long wire up to 1.5 times
lower than sign-off does (run S27: 233 against 343.9 ps at the end of a
220 um scan net over a partition, where the limit is 320 ps). In trial T6 this repair, then aimed at 0 ps,
took the worst internal path from -50.9 ps to +4.0 ps, three stream buffer
address paths that carried hold buffers from the tree step (run record
"Four-cycle heap insert and the top's layout after it").

The top's hold repair stops at 2 ps in the layout's own count. Its worst hold
path in S14 is ``fill_data[178]`` to ``u_fill.port_data[178]`` at +5.6 ps at FF
(sign-off), and the delivered plain-number constraints read it at +9.0 ps.
Each fill input reaches its register through its port buffer and five hold
buffers (78 ps at FF). Of the 256 fill port registers, 188 stand in the
channel between the south partitions, where the subtree behind ``u_fill``'s
data gate reaches them last among the top's registers, 14 ps after the mean
arrival at FF in the layout's extraction and 26 ps in sign-off's, while an
input's minimum budget of 0 ps counts from the mean. The next layout takes
the top's hold margin back to 5 ps. On an input that goes straight to its
register each ps of hold at FF costs two to three ps of setup at SS, so the
fill and DMA inputs give up 6 to 9 ps, and the port margin below leaves room
for it.

Port margin
~~~~~~~~~~~

The top's port budgets count from the mean clock arrival at a register of
the top, and the delivered plain-number constraints, the contract for the
chip (Integration notes, section Port budgets), count every budget that way
without any credit on the block's own clock path. The layout reads the same
budgets with the partitions as models, so its reference register is also one
of the top's, and it reads each input as the contract does. It credits each
output with the reconvergence pessimism on the clock path that the output
register shares with the reference register. Flat timing (``make
port-budgets``) takes its reference inside a partition, where the mean
arrival of all registers lies, and credits the outputs only with the H-tree
that both share. Sign-off reads the inputs with its own extraction. The
table gives how much lower each count reads a port than the layout's own
count at SS in S14, when the top's registers still ran ahead of the
partitions' (see Top tree).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Count
     - Inputs (ps)
     - Outputs (ps)
   * - Contract (plain-number constraints)
     - 0
     - 43.2 to 73.7
   * - Flat timing, reference 17.9 ps later
     - 17.9
     - 10.4 to 40.9
   * - Sign-off, with its own extraction
     - up to 20.3
     - none

Every port path must keep +20 ps in flat timing (``make port-budgets``) and
under the contract, and sign-off must keep 0 ps. The top carries this margin
in the budgets alone. ``SETUP_SLACK_MARGIN`` is 10 ps for every path, and
``SDC_INPUT_MARGIN`` (45 ps) and ``SDC_OUTPUT_MARGIN`` (85 ps) tighten the core
ports' budgets in the layout alone. Flat timing reads the inputs within a few
ps of the layout's count once the top's registers meet the partitions' (3 ps
above it in trials T16 and T20, see Top tree), and the outputs 32 to 48 ps
below it (T20), and the contract read the outputs 44 to 53 ps below it in
S14. The route repair
closes an input only as far as it can. On an input with a wide fanout it
stops short: ``dma_east_ready`` reaches 512 enables through ``OAI322xp33``
cells into RVT scan registers, which no repair changes, and it ended about
40 ps short of its tightened budget, +8.7 ps in flat timing (T16). The route
ECO therefore ends with a repair on the contract's budgets that aims at the
20 ps port margin (``ROUTE_CONTRACT_MARGIN``), and the final report's hook
swaps the first buffer behind each input pin still short of its tightened
budget (its port buffer, or the first hold buffer where hold cells stand
before it), and the register at the far end of each such port path, to its
LVT twin of the same footprint, where hold keeps the layout's 5 ps margin
after the swap
(``PORT_SWAP_SLACK`` and ``PORT_SWAP_HOLD_MARGIN``). The hook reads the
constraints after it extracts the wires, because the register that the
budgets count from depends on them. In trial T20 it swapped 251 input buffers
and 394 registers, and ``dma_east_ready`` kept +25.5 ps in flat timing. The
outputs would keep +20 ps with about 65 ps, and 85 ps is the value that was
tried.

The layout also bounds the reset pins at 500 ps once the tree stands, where
the delivered and sign-off constraints give 833 ps. The ``dma_rst_n`` path is
longer than the clock insertion at its synchronizer, so without the tighter
bound the block's timing model carries a recovery arc at that pin which the
bound at the pin counts a second time, and the model read 69 ps below flat
timing.

Power grid
----------

The supply may drop 2% on each rail. The partition takes 0.3% of it and the
top 1.7%, because the table macros draw about 2.15 W/mm2 over a partition,
and a top grid on this kit dropped 1.3% at 1.6 W/mm2 (Design review, row 8).
The partition's drop is measured from its own M5 supply pins, and the top's
from the bumps.

Partition grid
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Layer
     - Shapes
     - Joined to
   * - M1, M2
     - 0.018 um rails along the cell rows
     - Each other
   * - M5
     - 0.12 um straps, VDD and VSS 0.072 um apart, a pair every 2.7 um
       (``M5_STRAP_PITCH``), and one more pair at each row end beside a
       macro's side where no regular strap of either net stands
     - M2, and the macros' M4 supply rails

The M5 straps are the partition's supply pins, which the top joins from
above. The partition routes its signals on M2 to M5, so M6 and above over it
belong to the top.

The strap pitch comes from the drop share. The routing trials of the first
floorplan had the straps at 5.4 um, whose via stacks take half as many M3 and
M4 tracks, and sign-off run S2 then read 0.585% on VDD and 0.723% on VSS. At
2.7 um, sign-off run S3 passed its ir check with 0.258% on VDD and 0.262%
(1.83 mV) on VSS. The partition still routes at that pitch, with 38 tracks of
global-route overflow that the detailed router clears (run R2).

A strap that falls in a macro's 1 um halo gets no vias to the rails, so the
cells at that row end are fed along up to 2.7 um of rail from the next pair.
Once the partition's outline had moved, a clock leaf buffer stood at such a
row end in lane 3 and read 0.318% on VSS (run S12). The grid script therefore
adds a pair at each of the 14 row ends beside a macro side that lacks a
regular strap, placed 0.2 um clear of the neighbouring straps, because the
grid builder drops a strap whose vias would not fit beside its neighbour's.
No row end is then more than 0.47 um from a fed strap, and the drop is 0.257%
on VDD and 0.262% on VSS (run I5).

Top grid
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Layer
     - Shapes
     - Where
   * - M1, M2
     - 0.018 um rails along the cell rows
     - The top's rows
   * - M5
     - 0.12 um straps, VDD and VSS 1.23 um apart, a pair every 2.7 um
     - The top's rows and over the band macros' M4 supply pins
   * - M8
     - 1.6 um straps, 1.1 um apart, a pair every 5.4 um, VDD centred at
       y = 3.24 + 5.4k um
     - Across the whole block, symmetric about the band's centre line, and
       one 0.6 um strap in each port strip for the rail that the pairs miss
   * - M9
     - 1.4 um straps, 1.1 um apart, a pair every 5 um, VDD 6.25 um west of
       each bump column
     - Across the whole block

Stacks join M5 to M8 with a 0.08 um cut pitch and M8 to M9 with a 0.114 um
cut pitch, because the kit's default via arrays break the cut spacing rules
above M5. Over the top's rows and the band macros, the M5 to M8 stacks are
held to four rows of cuts, so that they leave most M6 tracks under each M8
strap to the band's signals. The partitions are joined by stacks from M8
down to their M5 supply pins.

The partition's abstract gives each of its M5 supply stripes as pieces one
M8 pitch (5.4 um) long, which together cover the same metal as the stripe.
An IR analysis at the top loads a hardened block at the middle of each of its
supply pin shapes; with one shape a stripe, each partition's whole current
(about 374 mA) came in at the stripes' middles, and the M8 straps at that
height carried it, which read 5.84% on VDD and 7.44% on VSS in run S4. The
partition draws its current into the stripes along their length, through the
rail stacks of every row, and the pieces load them that way: run S7 read
0.76% and 1.51%. The cuts between pieces lie between the top's M8 straps of
the same net in all four copies (VDD at 4.32 um and VSS at 1.62 um past each
multiple of 5.4 um in the partition's own y, in release 1.0), so that every
stack onto a stripe stays whole; the view rule derives them from the top's strap settings
and the band height, and the floorplan check fails on a stack that a cut
runs through.

The bumps stand on one grid at 40 um (``BUMP_PITCH``) in x and y, a pitch
that a die beside HBM stacks on an interposer can use, with VDD and VSS
alternating as on a chessboard (Design review, row 27). On this die that
gives 15 columns and 16 rows, 120 bumps a rail, and every bump column carries
both rails. The pads are 16 um wide, and the M9 pitch divides the bump
pitch, so each pad covers three M9 straps of each rail. A bump feeds the grid
through the three M9 straps of its rail under its pad, each at its crossing
with the M8 strap of that rail nearest the pad's centre, so the bump map has
360 source points a rail. The analysis feeds a point between two crossings
through a stub of its strap, so points at the pads' centres read up to
1.3 mV more.

The top's power grid step writes the bump map from the M9 straps that it has
laid, and the top's sign-off reads the map as its power sources. The map is
kept with the top's layout settings, so when the outline changes you must
commit the new map with the change.

Shift isolation
---------------

Each edge of the top has an isolation block (``ivfs_port_isolation``) beside
its ports: south (``probe_ready``, ``fill_ready``, ``result_valid``), north
(``rdreq_valid``, ``rdresp_ready``), the register port (``reg_ack``), west
(``dma_west_ready``) and east (``dma_east_valid``). The block holds one
unscanned flop, ``u_isolate``, on the edge's clock. The flop is set at every
edge while the side's enable is high, and cleared at the first edge with the
enable low at which the unscanned last stage of the side's reset
synchronizer (``u_stage3``) shows the reset. The port's gate is

``port_open = live & ~isolated & ~enable``

where ``live`` is the edge's own copy of the synchronized reset. The units
take ``port_open`` in place of that copy, so a unit sees its port closed
whenever the neighbour does, and no transfer is counted inside that the port
did not show.

A shift leaves the side's flops with made-up state until its reset clears
them. The synchronous reset reaches those flops only at the edges after the
reset's assertion, so asserting the reset before the enable falls is not
enough by itself, which was the fault of release 1.2's gates (Design review,
row 44). The isolation flop is not on a chain and its input is the enable,
so no shift can clear it. The last stage that clears it is unscanned as well,
while the copies ``u_stage4`` that feed the edges are scanned. A copy may
therefore hold shifted state in the first cycle after the fall, when the
isolation flop still closes the port. An enable that rises and falls between
two edges sets no flop and shifts nothing, and the outputs return as they
were.

The layout splits each enable at its port buffer into two buffers fixed
beside it. ``scan_en_tree_buffer`` and ``scan_dma_en_tree_buffer`` drive the
buffer trees to the scan flops' and clock gates' SE pins and the partitions'
pins. ``scan_en_feed_buffer`` and ``scan_dma_en_feed_buffer`` drive every
other load, found by query, which are the isolation logic, the register
port's request and acknowledge gates and the engine's reset stage, so the
isolation gates never hang on a leaf of the SE trees. Both are ``BUFx4f``.
In ``shift`` the enables are timed free from their pins at both corners, so
the feeds are timed by sign-off. In ``func`` sign-off holds both enables at 0
and times the isolation flops and their outputs.

The cycle-by-cycle behaviour at the ports is given in the Interface document,
section Test. The testbench checks every handshake output at every edge of
its clock from the enable's rise through the reset to the first transfers
after it, for each enable alone and both together, with the neighbour's
valids and readies random throughout.

Release 1.2 was release 1.1 with a functional ECO that placed an AND gate and
an inverter at each of the eight output buffers of the routed top. Its
layout, scripts and patches remain at commit ``2c66bf4``.
