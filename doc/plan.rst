Specification
=============

reghin-ivfs is the IVF-PQ batch scan engine of a vector search chip. It scans
the inverted lists of a batch of 32 queries, scores every code against each
query's lookup tables, and keeps the 64 best codes of each query. It is built
in ASAP7 for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C), as one top level,
``ivfs_top``, and four copies of one hardened partition, ``ivfs_group``.

What is visible at the ports and registers is given in the Interface
document. This document gives the structure behind it.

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
     - Levels 4 and 5 of two queries' heaps (nodes 15 to 62), one key a word.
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
costs no cycle.

A probe holds its mask bank for a read and a write, so the probe port takes
one probe a cycle only while consecutive probes fall in different banks, and
one every two cycles into one bank. The walker spends a read and a write on
each mask word, so a walk of the 1,024 words of a buffer takes at least 2,048
cycles, less than two lists of full length.

With independent scores, a query that has seen n codes keeps about
64 ln((n + 4,096) / n) of the next 4,096, which is 44 on its second list of
4,096 codes. When every query probes a list, a heap bank (two queries) then
receives about 90 inserts in 1,024 cycles, so a bank must average at most
11 cycles an insert. Levels 0 to 3 (nodes 0 to 14) and node 63 are flops,
and levels 4 and 5 are in the macro. An insert into a full heap then takes at
most four macro reads and two writes, in a 6-cycle period.

With levels 3 to 5 in the macro, as first planned, an insert took six reads
and three writes (9 cycles), and the list after the heap-filling list took up
to 1,197 cycles in a scratch workload over 20 seeds, over the 1,100-cycle
limit. With level 3 in flops the same 20 seeds gave at most 1,060 cycles (mean
1,028), for about 1,900 more flops a partition.

The workload run of the testbench sends a batch in which every list holds
4,096 codes and all 32 queries probe the same five lists. It prints
``FIGURE list_cycles N``, where N is the largest number of cycles between the
first read request of one list and the first read request of the next, over
every list but the first (which fills the heaps) and the last. This is measured
at the ports, because in steady state a read can be issued only when a beat is
consumed, so the gap between two lists' first requests is the time taken to
consume a list.

The stream buffer has 128 slots. At one beat a cycle it covers a read latency
of up to about 110 cycles, the slots less those held in the read and
broadcast stages.

The stream buffer's two macros are single-port, so at one beat a cycle they
must take one read and one write every cycle. With slot s fixed in macro s[0],
beats that return out of order kept landing on the macro being read, the
write buffers filled and ``rdresp_ready`` fell for about 160 cycles a list.
The workload then measured 1,323 cycles a list. A returning beat is therefore
written into any free word of the macro that is not being read, and a location
table maps the slot to its word. A 2-entry hold queue remains for the cycles in
which neither macro can take the beat, with ``rdresp_ready`` as the last
resort. The workload then measured at most 1,076 cycles a list over 20 seeds.

Probe port
----------

The probe pins lie on the south edge, 224 um below the band that holds the
probe inverter and the mask table. When the inverter decoded ``first``,
``present`` and ``last`` straight from the pins, the paths into its ready
register were the worst of the top at placement. The port is therefore a
two-entry register slice (``ivfs_slice``) with a registered ready, beside the
pins, and the inverter decodes only the slice's outputs. The slice adds one
cycle between a probe's transfer and its read-modify-write, and two words to
the inverter's own two-entry queue.

One bit still passes a gate before a register. A transfer with ``last`` set
clears the port's open flag, so that ``probe_ready`` is low in the next
cycle, as the Interface document requires. The flag is set again once the
slice is empty and the inverter's registered ready is high, which means that
the set was taken and the other mask buffer is free. ``probe_ready`` is the
AND of the slice's ready, the open flag and the south edge's reset copy, three
flops beside the pins.

The fill port also decodes ``fill_first`` and ``fill_last`` before its first
register. Its input budget is 420 ps, and no fill path was among the worst at
placement, so it keeps its structure.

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
  holds ``fill_ready`` low for 8 cycles after release, so that the partitions
  are out of reset first. The register port's ``clk`` side keeps its
  done flag through ``rst_n`` (it falls only with the request), so that an
  access is never acknowledged twice, and an access cut by the reset is redone
  after it. 32 cycles cover every stage with margin.
* ``reg_rst_n``, 8 ``reg_clk`` cycles: three synchronizer stages, and the
  ``clk`` side must see the request fall through its own two-stage
  synchronizer, under one ``reg_clk`` cycle.
* ``dma_rst_n``, 8 ``clk`` cycles: three synchronizer stages and the two
  stages' own registers.

Test
----

Every flop but the three stages of each reset synchronizer is a muxed-D scan
flop, the copies of the third stage included. ASAP7's
scan flop (``SDFHx1``) has only an inverted output, so chains invert. Clock
gates are ``ICGx1`` cells behind ``ivfs_clock_gate``, with their test enable on
``scan_en``. Each partition has eight chains. The top has four chains on
``clk`` and one on ``reg_clk``, which are never mixed, so no lock-up latch is
needed. Scan flops are swapped in after the floorplan and the chains are
stitched by location after global placement.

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
assertion checks in every FIFO. Deeper FIFOs did not shorten the workload,
because the bank's insert rate is the limit.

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
taps about 205 um2, so 63% utilization needs a core of 59,994 um2. The core is
272.16 x 220.32 um and the partition 274.32 x 223.56 um (aspect 1.23). Across,
four lane strips of 51.94 um (two SRAM columns and an 18.5 um adder channel)
flank a 64.4 um centre column. Upwards, a 38.88 um strip along the pin edge
holds the code input and the drain, then two rows of tables with a 9.84 um
channel between them, where the adder trees close.

The top is 560.30 x 622.08 um: the east partitions start 11.66 um east of the
west ones (the widest gap under 12 um on which site and M5 track grids meet),
and the band between the rows is 174.96 um, set by the 166.6 um directory
macros.

The block's cells are over the plan's estimate: 84,620 logic cells a
partition and 30,345 at the top at synthesis, about 368,800 in all against
about 285,000 planned as placed. ``LANES`` stays at 4, because with fewer
lanes a beat stays two cycles and a list of 4,096 codes takes at least 2,048
cycles.
