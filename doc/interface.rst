Interface
=========

reghin-ivfs takes a batch of 32 queries, the lists that each query probes and
the queries' lookup tables, reads the probed lists from memory, and returns
the 64 best codes of each query. This page gives everything that is visible at
the block's ports and registers. It is written so that a testbench can be
built from it alone.

All ports except the register port are synchronous to ``clk`` and sampled on
its rising edge. Every stream uses valid/ready: a transfer happens in a cycle
in which both are high. A sender keeps valid and its data stable until the
transfer happens. Data is undefined while valid is low. The block never makes its own valid depend on its ready
input in the same cycle. Data and valid inputs go straight into registers at
the block's edge, every ready output comes from a register, and a ready input
reaches the block's registers through one gate. The latencies given below
count the cycle spent in those edge registers.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``clk``
     - in
     - 1
     - Core clock, 833 ps (1.2 GHz). Pin at the south centre.
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, asynchronous to ``clk`` at the pin.
   * - ``reg_clk``
     - in
     - 1
     - Register port clock, 4 ns, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - Register port reset, active low.
   * - ``dma_rst_n``
     - in
     - 1
     - Reset of the two DMA pipeline stages, active low.
   * - ``probe_valid``, ``probe_ready``
     - in, out
     - 1, 1
     - Probe stream handshake.
   * - ``probe_data``
     - in
     - 32
     - Probe word (see Probes).
   * - ``fill_valid``, ``fill_ready``
     - in, out
     - 1, 1
     - Table fill handshake.
   * - ``fill_first``, ``fill_last``
     - in
     - 1, 1
     - First and last beat of a table fill.
   * - ``fill_data``
     - in
     - 256
     - One centroid of one subquantizer for all 32 queries, byte ``q`` for query ``q``.
   * - ``rdreq_valid``, ``rdreq_ready``
     - out, in
     - 1, 1
     - Read request handshake.
   * - ``rdreq_addr``
     - out
     - 26
     - Beat address (one beat is 32 bytes).
   * - ``rdreq_tag``
     - out
     - 7
     - Request tag, returned with the data.
   * - ``rdresp_valid``, ``rdresp_ready``
     - in, out
     - 1, 1
     - Read data handshake.
   * - ``rdresp_tag``
     - in
     - 7
     - Tag of the request that this beat answers.
   * - ``rdresp_data``
     - in
     - 256
     - Four 8-byte codes, code ``k`` in bits ``64k+63:64k``.
   * - ``result_valid``, ``result_ready``
     - out, in
     - 1, 1
     - Result handshake.
   * - ``result_data``
     - out
     - 64
     - Result word (see Results).
   * - ``reg_req``, ``reg_ack``
     - in, out
     - 1, 1
     - Register port four-phase handshake on ``reg_clk``.
   * - ``reg_write``
     - in
     - 1
     - 1 for a write, 0 for a read.
   * - ``reg_addr``
     - in
     - 13
     - Word address.
   * - ``reg_wdata``, ``reg_rdata``
     - in, out
     - 32, 32
     - Write and read data.
   * - ``dma_west_valid``, ``dma_west_ready``, ``dma_west_data``
     - in, out, in
     - 1, 1, 512
     - DMA bus from the west neighbour.
   * - ``dma_east_valid``, ``dma_east_ready``, ``dma_east_data``
     - out, in, out
     - 1, 1, 512
     - DMA bus to the east neighbour.
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable. Held low in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 37, 37
     - Scan chains of the engine (see Test).
   * - ``scan_dma_en``
     - in
     - 1
     - Shift enable of the DMA stages' chains. Held low in functional operation.
   * - ``scan_dma_in``, ``scan_dma_out``
     - in, out
     - 4, 4
     - Scan chains of the DMA stages (see Test).

Data formats
------------

A list holds up to 4,096 codes of 8 bytes. Byte ``s`` of a code is its
centroid index in subquantizer ``s`` (``s`` = 0 to 7). A list is stored as
consecutive beats of four codes from its base beat address. Code ``i`` of a
list is code ``i mod 4`` of beat ``base + i / 4``. The last beat of a list whose
length is not a multiple of four holds unused codes, which are never scored.

The lookup table of query ``q`` gives an 8-bit distance ``T[q][s][c]`` for each
subquantizer ``s`` and centroid ``c``. The score of code ``x`` for query ``q`` is

.. math::

   \mathrm{score}(q, x) = \sum_{s=0}^{7} T[q][s][x_s]

an 11-bit value from 0 to 2,040. The key of a candidate is the triple (score,
list, offset), compared in that order, where offset is the code's index ``i``
in its list. Keys are unique within a query, so every set of candidates has one
defined set of 64 least keys.

Batch
-----

A batch is the unit of work. The user gives it

* a probe set: for each query, the lists that it probes (up to 32 a query, by
  convention; the block accepts any number),
* a table fill: the 32 lookup tables,
* the directory (base and length of every list), through the register port,
  at any earlier time.

The result of query ``q`` is the 64 least keys among all codes of all lists
that ``q`` probes, or all of them if there are fewer than 64. A list probed
twice by one query counts once. A query that probes nothing, or only empty
lists, has no candidate.

A batch starts scanning when three conditions hold: its probe set is closed,
a valid table fill is complete, and the previous batch has drained (its last
result word has been transferred). The probe set and the fill of the next
batch may arrive while the current batch scans or drains. The probe set of
batch N+1 and its fill can come in any order relative to each other.

Probes
------

.. list-table:: Probe word ``probe_data``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - list
     - List number, 0 to 4,095.
   * - 16:12
     - query
     - Query number, 0 to 31.
   * - 28:17
     - reserved
     - Ignored. Send zero.
   * - 29
     - first
     - First word of a batch's probe set.
   * - 30
     - present
     - The word carries a probe. When clear, list and query are ignored.
   * - 31
     - last
     - Last word of the batch's probe set.

A probe set is the words from one with ``first`` set up to and including the
next one with ``last`` set. One word can carry both flags. A batch with no
probes is closed by a single word with ``first`` and ``last`` set and
``present`` clear.

* A word with ``first`` clear that arrives while no probe set is open is
  accepted and discarded, and sets ``ERROR.probe_discard``. After ``rst_n`` no
  set is open, so a word left waiting from before the reset is thrown away
  unless it starts a set.
* A word with ``first`` set inside an open set is taken as an ordinary word of
  that set and sets ``ERROR.probe_first``.
* The same (query, list) pair given twice in one set has the effect of giving
  it once.
* Probes of one set may come in any order. Two probes for the same list, or
  for lists in the same mask word, in consecutive cycles both take effect.

The probe port registers each word as it arrives and keeps a two-entry
buffer behind that register, before it reads any field. A word therefore
reaches the mask table two cycles after its transfer at the earliest, one of
them spent in the port's register.
The port takes one word a cycle while consecutive probes fall in different
mask banks (list bits 11:10 differ). Probes into one bank are taken one every
two cycles, and ``probe_ready`` falls whenever the input buffer is full.

The mask table has two buffers. ``probe_ready`` is low from the cycle after a
word with ``last`` is accepted until the input buffer has emptied and the
other mask buffer is free, that is until the walk of the batch before has
finished and cleared it. It is low for at least two cycles after every word
with ``last``. After ``rst_n``, ``probe_ready`` stays low while both
buffers are cleared (see Resets).

Table fill
----------

A fill is 2,048 beats in subquantizer-major order: beat ``n`` holds centroid
``c = n mod 256`` of subquantizer ``s = n / 256``, and byte ``q`` of
``fill_data`` (bits ``8q+7:8q``) is ``T[q][s][c]``. ``fill_first`` marks beat 0
and ``fill_last`` marks beat 2,047.

* A beat with ``fill_first`` clear while no fill is open is accepted and
  discarded, and sets ``ERROR.fill_discard``.
* A beat with ``fill_first`` set inside an open fill restarts the count at
  beat 0 and sets ``ERROR.fill_count``.
* Beats after beat 2,047 of an open fill are discarded and set
  ``ERROR.fill_count``.
* A fill whose ``fill_last`` falls on any beat other than 2,047 is invalid:
  it sets ``ERROR.fill_count``, and no batch starts on it. The tables then
  hold a mixture, and a new complete fill must follow.

The port takes one beat a cycle. The tables are single copies, so
``fill_ready`` is low while a batch scans
(from its first list until every partition has scored its last code). It is
also low from the end of a valid fill until the batch that uses that fill has
finished scanning, so one valid fill serves exactly one batch. A fill can
therefore overlap the drain of the batch before.

Read requests and returns
-------------------------

For each list that some query probes, in ascending list order, the block
issues one read request a beat, from beat address ``base`` to
``base + ceil(length / 4) - 1``, modulo 2\ :sup:`26`. Lists that no query probes
and lists of length 0 cause no request. Requests of one list are issued in
address order. A list of length 0 is skipped entirely.

The tag is a slot number of the stream buffer. The memory may return beats in
any order, each exactly once, with the tag of its request. The memory must
answer every request within 1,000 ``clk`` cycles, not counting cycles in which
``rdresp_ready`` is low. The block issues at most 128 requests ahead of the
oldest beat not yet consumed, so no tag is reused while outstanding. A return
whose tag has no outstanding request is discarded and sets
``ERROR.stray_return``.

``rdresp_ready`` is normally high. It falls only when a returning beat cannot
be written for several cycles in a row, which the memory sees as
back-pressure.

Results
-------

.. list-table:: Result word ``result_data``
   :header-rows: 1
   :widths: 15 15 70

   * - Bits
     - Field
     - Meaning
   * - 11:0
     - offset
     - Index of the code in its list.
   * - 23:12
     - list
     - List number.
   * - 34:24
     - score
     - Score, 0 to 2,040.
   * - 39:35
     - query
     - Query number.
   * - 60:40
     - reserved
     - Zero.
   * - 61
     - empty
     - The query has no candidate. Offset, list and score are zero.
   * - 62
     - last_query
     - Last word of this query.
   * - 63
     - last_batch
     - Last word of the batch. Set only together with ``last_query`` on query 31.

Queries leave in order 0 to 31. The words of one query leave together, in an
order that is free (it is the heap order). Every query sends at least one
word: a query with no candidate sends one word with ``empty`` and
``last_query`` set. So every batch ends with exactly one word that has
``last_batch`` set, even a batch with no probes. The first queries' words can
leave while a later partition still scores.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host drives
``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises ``reg_req``, and keeps
them stable while ``reg_req`` is high. The block performs the access in the
``clk`` domain and raises ``reg_ack``, with ``reg_rdata`` valid for a read. The
host then drops ``reg_req``, and the block drops ``reg_ack``. A new access
starts only after ``reg_ack`` is low. ``reg_rdata`` holds its value until the
next read completes, or a read cut by ``reg_rst_n`` loads it. An access takes
about 8 ``reg_clk`` cycles.

.. list-table:: Registers (``reg_addr`` is a word address)
   :header-rows: 1
   :widths: 16 18 8 58

   * - Address
     - Name
     - Access
     - Meaning
   * - 0x0000 to 0x0FFF
     - ``DIR_ENTRY[L]``
     - RW
     - Directory entry of list L. A write stores base = ``DIR_BASE`` and length =
       ``reg_wdata[12:0]``. A read returns the length in bits 12:0 and loads the
       entry's base into ``DIR_BASE``.
   * - 0x1000
     - ``ID``
     - RO
     - ``0x49560000`` plus the number of code lanes a partition (2 to 4).
   * - 0x1001
     - ``STATUS``
     - RO
     - Bit 0 probe set open, bit 1 valid fill waiting (from the end of a
       valid fill until its batch starts), bit 2 scanning (until every
       partition has scored its last code), bit 3 draining (from then until
       the batch's last result word), bit 4 initialising (mask clear or quiet
       window after ``rst_n``).
   * - 0x1002
     - ``ERROR``
     - RW1C
     - Sticky errors: bit 0 ``probe_discard``, bit 1 ``probe_first``, bit 2
       ``fill_discard``, bit 3 ``fill_count``, bit 4 ``stray_return``. Writing 1
       clears a bit.
   * - 0x1003
     - ``DIR_BASE``
     - RW
     - Bits 25:0: base for the next ``DIR_ENTRY`` write, or the base of the
       last entry read. No reset clears it, and it is undefined until written.
   * - 0x1004
     - ``BATCH_COUNT``
     - RO
     - Batches drained since ``rst_n``.
   * - 0x1005
     - ``SCAN_CYCLES``
     - RO
     - ``clk`` cycles that the last batch took from the start of its scan until
       every partition had scored its last code.

Other addresses read as zero and ignore writes. Writes to read-only registers
are ignored.

A length above 4,096 is stored as written and read back unchanged, and the
scan takes it as 4,096. The directory lies in SRAM and is not
cleared by any reset. Its contents are undefined until written. A shift
under ``scan_en`` can overwrite the directory, so write it again after a
shift.

Resets
------

Each reset is asynchronous at its pin and is synchronised to its own clock.
Both edges are synchronised, so every port output changes only after a clock
edge. While a reset is asserted, and until it has passed through its
synchroniser after release, no port behind it accepts a transfer and no valid
output is high. For each ready, the table gives the edge of the port's clock
after the release at which it rises, counted as in section Test. The first
transfer can happen at the next edge. A ready rises one edge later if the
release falls close to an edge.

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n``
     - 32 ``clk`` cycles
     - Clears the whole engine: probe sets and the probe port's input buffer,
       fill state (the tables become invalid), batches in progress, heaps,
       results in flight, ``ERROR``, ``STATUS`` and the counters. The
       directory and ``DIR_BASE`` keep their contents. ``probe_ready``,
       ``fill_ready``, ``rdresp_ready``, ``rdreq_valid`` and ``result_valid``
       are low while it is asserted.
       After the release, returns are accepted and discarded, without setting
       ``ERROR.stray_return``, for a quiet window of 1,100 cycles, with
       ``rdreq_valid`` low, while the mask buffers are cleared.
       ``rdresp_ready`` rises at the 3rd edge after the release,
       ``fill_ready`` at the 14th and ``probe_ready`` at the 1,108th. The
       register port and the DMA stages are not affected.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, 13 on the shift clocks
     - Clears the register port's handshake. ``reg_ack`` is low while it is
       asserted. An access in progress may or may not take effect, and is not
       acknowledged. The engine and the DMA stages are not affected.
   * - ``dma_rst_n``
     - 8 ``clk`` cycles
     - Empties the two DMA stages. ``dma_west_ready`` and ``dma_east_valid``
       are low while it is asserted. ``dma_west_ready`` rises at the 4th edge
       after the release. Words held in the stages are lost. The engine and
       the register port are not affected.

An access to the register port while ``rst_n`` is asserted waits, with
``reg_ack`` low, and completes after ``rst_n`` is released. An access that was
performed just before ``rst_n`` was asserted may still be acknowledged while
``rst_n`` is asserted. A write cut by the reset is performed again after it,
and every write leaves the same state after a repeat. A read returns the
register's value after the reset.

After ``rst_n``, a probe word or fill beat that the sender held across the
reset is discarded unless it carries ``first`` or ``fill_first``, as described
above. Probe words that were accepted but still wait in the probe port's input
buffer when ``rst_n`` is asserted are discarded. They belong to the set that
was open, because the port takes no word after a ``last`` until the buffer has
emptied, so send that set again from its first word. Read returns of requests
issued before the reset are absorbed by the quiet window.

All three resets can be asserted together or in any order.

DMA bus
-------

The 512-bit DMA bus passes west to east through two pipeline stages inside the
block. The west stage registers every word as it arrives and keeps two more
entries behind that register, and the east stage holds two words. Both
register their ready, so a word takes two cycles from ``dma_west_*`` to
``dma_east_*`` when the east side is ready, and the bus runs at one word a
cycle. Words leave in the order they arrive, unchanged. The stages share no
logic with the engine, run on ``clk`` and are reset by ``dma_rst_n`` alone.
Their flops lie on chains of their own under ``scan_dma_en`` (see Test), so a
shift of the engine's chains leaves the bus running, at the rate of the shift
clock.

Ordering where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two probes for one mask word or bank in consecutive cycles
     - Both bits are set. A second probe to the same bank waits a cycle in
       the probe port's input buffer, and ``probe_ready`` falls once the
       buffer is full.
   * - A directory write during a walk
     - Each list uses one whole entry, the old or the new, never a mix. Which
       one is free. Write the directory between batches for a defined result.
   * - A read return against a broadcast read of the stream buffer
     - The broadcast read wins its macro. The return is written into the
       other macro, or waits in a small hold queue, and when that is full
       ``rdresp_ready`` falls. No beat is lost or duplicated.
   * - Table fill against a scan of the tables
     - Never meet: ``fill_ready`` is low while a batch scans.
   * - Several survivors for one heap bank in one cycle
     - All are queued and inserted one at a time. The result is the same for
       any insertion order.
   * - Drain of batch N against batch N+1
     - Batch N+1 starts scanning only after batch N's last result word has been
       transferred.
   * - A register access while ``rst_n`` or ``reg_rst_n`` is asserted
     - See Resets.
   * - Read returns after ``rst_n``
     - Accepted and discarded during the quiet window.
   * - Probes of batch N+2 while batch N still walks
     - ``probe_ready`` stays low after batch N+1's last word until batch N's
       walk has finished.

Test
----

The block has two shift enables. ``scan_en`` shifts the chains of the engine
and the register port, and ``scan_dma_en`` shifts the chains of the two DMA
stages. Keep both low in functional operation. While either one is high,
``clk`` and ``reg_clk`` must run at 10 ns from one scan clock, in phase
(shift mode), because the chains are timed at that period alone and the
paths between the two clocks' registers are timed as paths of one clock.
Change each enable at or after a rising edge of the scan clock and at most
4 ns after it. The enables are independent, and each
combination does the following.

.. list-table::
   :header-rows: 1
   :widths: 12 14 37 37

   * - ``scan_en``
     - ``scan_dma_en``
     - Engine and register port
     - DMA stages
   * - 0
     - 0
     - Functional operation.
     - Functional operation.
   * - 1
     - 0
     - The chains on ``scan_in`` and ``scan_out`` shift.
     - The stages pass words as in functional operation, at one word a
       ``clk`` cycle.
   * - 0
     - 1
     - Functional operation, on the shift clocks.
     - The chains on ``scan_dma_in`` and ``scan_dma_out`` shift, and the
       words held in the stages are lost.
   * - 1
     - 1
     - The chains on ``scan_in`` and ``scan_out`` shift.
     - The chains on ``scan_dma_in`` and ``scan_dma_out`` shift, and the
       words held in the stages are lost.

Both stages register their ready and take a word in every cycle, so the bus
keeps its rate of one word a cycle while the engine shifts. With ``clk`` at
10 ns that is one 512-bit word every 10 ns, against one every 833 ps in
functional operation. Traffic at the full rate needs the functional clock,
and so both enables low. In the same way the engine runs on ``clk`` at 10 ns
while only the DMA stages shift.

Scanned flops have no asynchronous reset. While ``scan_en`` is high, every
synchronised reset of the engine and of the register port is held inactive,
and while ``scan_dma_en`` is high, so is the reset of the DMA stages.

Every valid and ready output of a side is held low from the rise of that
side's enable until the side's reset has been released after the enable has
fallen, so a neighbour sees no transfer on a side that shifts and needs to do
nothing after a shift. The hold comes from an unscanned flop beside each
edge's ports, which a shift cannot change.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Enable
     - Reset of the side
     - Outputs held low
   * - ``scan_en``
     - ``rst_n``
     - ``probe_ready``, ``fill_ready``, ``rdreq_valid``, ``rdresp_ready``,
       ``result_valid``
   * - ``scan_en``
     - ``reg_rst_n``
     - ``reg_ack``
   * - ``scan_dma_en``
     - ``dma_rst_n``
     - ``dma_west_ready``, ``dma_east_valid``

A shift runs through the steps below. Edges are those of the side's clock
(``reg_clk`` for ``reg_ack``, ``clk`` for the others).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Step
     - Outputs of the side
   * - The enable rises
     - Low at once, without waiting for an edge. A valid that waits for its
       ready is withdrawn, and no transfer happens at an edge while the
       enable is high.
   * - Each edge while the enable is high
     - Low. The first such edge sets the side's isolation flop.
   * - The enable falls
     - Low. The side's flops hold shifted, undefined state.
   * - The side's reset is asserted, before or after the fall
     - Low. The last stage of the synchroniser shows the reset at the first
       edge after the assertion, and the first edge after the fall at which
       it shows the reset clears the isolation flop.
   * - The reset is released
     - Low for the synchroniser's three edges, as after any reset (see
       Resets). From the third edge after the release (the fourth if the
       release falls close to an edge) the outputs follow the side's logic,
       which starts from its reset state.

While the enable is high the side's synchronised resets are held inactive,
so a reset reaches the side's logic only after the fall. Keep the reset
asserted for at least its minimum length (see Resets) after the enable has
fallen. A reset released while the enable is still high is not seen by the
logic and needs to be given again. The side stays closed after it, except
when the release falls within three edges before the fall: the last stage
then still shows the reset after the fall and opens the side on logic that
the reset has not cleared. An enable that rises and falls between two edges
shifts nothing, sets no isolation flop, and the outputs return to their
earlier values when it falls.

Scan flops have only an inverted output, so a chain inverts between flops,
and a chain's output is the input pattern inverted an odd or even number of
times according to its length.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``scan_in`` and ``scan_out``
     - Chain
   * - 8G to 8G+7
     - The eight chains of partition G (G = 0 to 3).
   * - 32 to 35
     - The top level's ``clk`` chains.
   * - 36
     - The top level's ``reg_clk`` chain.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Bits of ``scan_dma_in`` and ``scan_dma_out``
     - Chain
   * - 0 to 3
     - The DMA stages' chains on ``clk``, with the DMA reset's last stage.

The chains are stitched after placement. Until then ``scan_out`` and
``scan_dma_out`` are driven low.
