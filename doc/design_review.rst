Design review
=============

The plan was reviewed before design work against the requirements alone.
Each row is a case that failed on the plan as first written, worked through
step by step, with the change that followed and the test or run that shows
it. Runs are named by their testbench plusargs (``test=...``). Rows 18 to 21
come from a second reading of the plan, rows 22 and 23 from the layout, and
rows 24 to 31 from a reading of release 1.0's views and records as a chip
integration team reads them, rows 32 to 34 from release 1.1's sign-off
runs and views, rows 44 to 53 from a reading of release 1.2 as it was
handed off, and rows 54 to 58 from a reading of release 1.3.

.. list-table::
   :header-rows: 1
   :widths: 4 38 10 28 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Every query probes a list, so a heap bank can receive 8 candidates a
       cycle. A lane that cannot hold must reserve queue room for 2 to 3 cycles
       of candidates before it issues. A 16-entry queue then deadlocks or admits
       two beats in three cycles, about 1,536 cycles a list.
     - serious
     - Lane pipelines hold, with a register behind each SRAM output. The stall
       is registered once. Each bank has one FIFO for each lane and query, at
       least 32 entries a bank, sized in the specification.
     - ``test=workload`` (``list_cycles`` at most 1,100), every query on every
       list; the FIFO overflow assertion in the partition RTL
   * - 2
     - The last list of a batch is probed by one query, so three partitions
       drop its flagged beat, never see the batch end and never report idle.
       ``fill_ready`` stays low and the engine hangs.
     - serious
     - ``batch_end`` travels on its own port after the last beat and is never
       dropped.
     - ``test=random``, ``test=lengths`` (last list of a batch served by one
       partition)
   * - 3
     - Levels 0 to 5 of a heap hold 63 keys. The root is then the 63rd best,
       and a query with 64 or more candidates returns 63 words.
     - serious
     - Node 63 (level 6) is kept in flops with the root and levels 1 to 4.
     - Every run compares each query's 64 keys with the scoreboard
   * - 4
     - A list of 4,093 codes ends with a beat of one code. The other lanes
       score whatever follows in memory, and the filter inserts it, or inserts
       candidates of queries that are not in the mask while their heap fills.
     - serious
     - The filter passes a candidate only when its code is below the beat's
       code count, its query is in the mask, and its key is below the root or
       the heap is not full.
     - ``test=lengths`` (0, 1, 2, 3, 4 and 4,093 codes, absent queries)
   * - 5
     - ASAP7's scan flops have no reset and its reset flop has no scan input.
       Scanned synchronizer stages cannot clear at once, a scanned flop cannot
       keep an asynchronous reset, and chain data that reaches a reset pin
       clears flops in mid-shift.
     - serious
     - The synchronizer stages are unscanned. Every scanned flop has a
       synchronous reset. Synchronized resets gate the ready outputs and are
       held inactive while ``scan_en`` is high.
     - Scan shift simulation of every chain at both levels (``make
       scan-shift-ivfs_group``, ``make scan-shift-ivfs_top``) and sign-off's
       crossings check; ``test=reset_core``, ``test=reset_min``
   * - 6
     - Queries 0 to 7 send no probe. Partition 0 emits nothing, partition 1
       waits for it forever, and the next batch never starts. A batch with no
       candidates has no word to carry its end.
     - serious
     - A query with no candidate sends one empty word with its last flag. A
       partition forwards upstream words until the last word of query 8G-1.
       Query 31's last word carries the batch's last flag.
     - ``test=lengths`` (idle queries, idle partition, batch without probes,
       batch of empty lists)
   * - 7
     - ``rst_n`` alone after fill beat 1,000. The source resumes at beat 1,000,
       which is written as centroid 0 of subquantizer 0, and every later batch
       uses shifted tables. Reads outstanding at the reset return later with
       tags that new slots reuse.
     - serious
     - ``fill_first`` and ``fill_last`` frame a fill. The count restarts after
       ``fill_last`` and after ``rst_n``, and a wrong count sets an error and
       blocks the batch. After ``rst_n`` the stream buffer accepts and discards
       returns for 1,100 cycles, longer than the stated maximum latency of
       1,000, before it issues.
     - ``test=reset_core`` (mid-fill, reads outstanding), ``test=registers``
       (count error)
   * - 8
     - The table macros draw 2.15 W/mm2 over a partition. A top grid on this
       kit dropped 1.3% at 1.6 W/mm2, so the top would take about 1.75% of a
       1.6% share.
     - serious
     - The 2% drop is split 0.3% in the partition and 1.7% in the top. Bumps on
       M9 at most 40 um apart on each rail, with the sources on the straps
       under the pads.
     - Sign-off ``ir`` at both levels, the top with the bump map as sources
       (run S3: 0.262% in the partition; run S8: 0.76% on VDD and 1.51% on
       VSS at the top)
   * - 9
     - A top clock branch matched to the partitions' delay at SS is mostly
       cells, while the partitions' trees carry long M5 wires. At FF the cells
       speed up and the wire does not, so the top's registers are early and
       hold buffers exceed 7%.
     - serious
     - The top's branch uses the same buffers and a similar share of wire as
       the partitions' trees, and is matched at FF as well as SS. Hold buffers
       are counted at each level and block-wide.
     - ``make flat-timing`` at SS and FF (every partition-to-top and
       top-to-partition path meets hold by at least 41.0 ps at FF in run
       S14) and ``make hold-share`` (top 4.71%, block 1.82%, run S14)
   * - 10
     - After batch N+1's probes close, batch N+2's probes go into the buffer
       that batch N is still walking, so bits ahead of the walker are scanned
       as batch N and then cleared.
     - minor
     - ``probe_ready`` stays low after a last flag until the other buffer's
       walk has finished.
     - ``test=batches``
   * - 11
     - A 12-beat skid buffer that stalls at nine free restarts with three beats
       held, so each stall costs about six idle cycles in all partitions.
     - minor
     - 18 beats, stall while nine or more are held.
     - ``test=workload``
   * - 12
     - With fewer than four lanes, codes 2 and 3 of each beat go unscored.
     - minor
     - A beat stays ceil(4/``LANES``) cycles in the lanes.
     - Every run at the chosen ``LANES``
   * - 13
     - The 256x128 macros have no write mask, so each probe holds its bank for a
       read and a write, and a walk costs a read and a write a word.
     - minor
     - The real rates are stated in the specification.
     - ``test=batches`` (probe rate into one bank)
   * - 14
     - The directory macros and the mask table do not fit between the first DMA
       stage and the centre without covering the zone that faces partitions 0
       and 3.
     - minor
     - Mask table at the west end, directory at the east end, stream buffer at
       the centre. The zones facing the partitions' pins hold no macro.
     - Top floorplan picture and placement
   * - 15
     - Sign-off holds registers on port paths within 30 ps of their mean at
       every corner, tighter than the plan's skew budget.
     - minor
     - 30 ps port-register budget at each level.
     - Sign-off ``clocks`` check (layout milestone)
   * - 16
     - Rows under 14 um beside a macro get no tap: the 12 um channels and
       narrow lane channels.
     - minor
     - Taps by script in such rows, lane channels at least 18 um.
     - Sign-off ``--early`` tap rule in CI
   * - 17
     - Copies of a partition keep each pin's x position, so the drain hops 0 to
       1 and 2 to 3 are about one partition wide.
     - minor
     - A register slice in the band on every hop.
     - Top timing
   * - 18
     - ``rst_n`` falls 20 ps before a ``clk`` edge while the memory returns
       beats. A synchronizer that clears asynchronously drops ``rdresp_ready``
       inside the memory port's setup window, so some of its flops see a
       transfer and others do not.
     - serious
     - Both edges of each reset are synchronized. The synchronizer's last
       stage has no clear, and every ready gate and synchronous reset is driven
       from it, so a ready changes only after a clock edge. The minimum reset
       length includes the extra stage.
     - ``test=reset_min`` (pulses at every offset), timing of the ready outputs
       from clocked flops
   * - 19
     - The sender holds a probe word or fill beat of the old batch across
       ``rst_n``. After the reset the word is accepted, and the next batch
       returns candidates from a list that was not probed, or uses tables
       shifted by one beat.
     - serious
     - Probe words and fill beats carry a first flag. After ``rst_n`` and
       between sets, words without it are discarded with an error bit. A batch
       starts only on a fill whose last flag fell on beat 2,047.
     - ``test=reset_core`` (word and beat held across the reset),
       ``test=registers``
   * - 20
     - The plan gave two opposite stall rules for the lanes (hold, and never
       hold), and the survivor queues fitted only one.
     - serious
     - Lanes hold. Each FIFO reserves room only for the cycles that the stall
       takes to reach the lanes. The specification states the one rule.
     - ``test=workload``; the FIFO overflow assertion
   * - 21
     - A batch with no probes cannot be expressed: a closing word with query 0
       and list 0 is either a real probe or a lost one, depending on the
       reading.
     - serious
     - A ``present`` flag in the probe word. A word with ``last`` set and
       ``present`` clear closes the set without setting a mask bit.
     - ``test=lengths`` (batch with no probes)
   * - 22
     - The worst input and output of the top close by +4 to +14 ps at SS.
       Each valid or ready pin passes four to six cells of handshake logic
       before it reaches the enables of a 256-bit or 512-bit register, and
       the 5% derate on about 600 ps of clock latency takes about 59 ps from
       every port path.
     - moderate
     - A port stage at each edge of the top (release 1.1): data and valid
       pins go straight to registers, each ready output comes from a
       register, and each ready input reaches its enables through one gate,
       with a two-entry skid where the handshake needs one. The latency seen
       at the ports is unchanged. The top's repair aims at 30 ps.
     - ``make port-budgets``, which fails under 20 ps on any group of ports
       (tables before and after in the release run's record), flat timing
   * - 23
     - The plan estimated about 285,000 cells for the block. The layout has
       about 462,000, because the heap banks, lanes and skid buffer are
       larger than estimated and setup and hold repair add about 79,000
       cells.
     - moderate
     - The specification's Sizes section gives each unit's size as
       synthesized and as placed and the plan's size from them, with the
       causes and two layout changes that could cut the repair growth.
     - ``make cell-classes``
   * - 24
     - The top's timing model reads inputs up to 11 ps away from flat timing,
       hold-optimistic, because each north or south pin net carries up to
       17 fF of wire over a partition before its first cell. The read-back
       passed it with a 12 ps tolerance.
     - moderate
     - A strip of rows along the north and south edges, outside the
       partitions, and a column at each end of the band hold every port's
       buffer next to its pin. The partition is 4.05 um lower for the strips.
       The read-back holds the models to 5 ps at every port.
     - ``make floorplan-check-ivfs_top`` (pin nets), ``make views``
   * - 25
     - The partition's Liberty is written with ``scan_en`` held at 0, so the
       top's shift-mode sign-off times the partitions' scan pins against a
       model without shift arcs, and flat timing covers the functional mode
       alone.
     - moderate
     - The partition's models are written so that they hold in both modes,
       with the scan arcs present. Flat timing adds shift mode at SS and FF.
     - ``make views-group``, ``make flat-timing``
   * - 26
     - The DMA stages sit on the top's chains 32 to 35 under the engine's
       ``scan_en``, so a shift of the engine corrupts words on the fabric,
       which the requirements keep apart from the engine.
     - serious
     - The DMA stages' flops form four chains of their own on
       ``scan_dma_in`` and ``scan_dma_out`` under ``scan_dma_en``, which also
       holds the DMA reset inactive.
     - ``make floorplan-check-ivfs_top`` (``dma_chains``), ``make
       scan-shift-ivfs_top`` (each flop's shift enable), shift-mode sign-off
   * - 27
     - The bump map puts VDD and VSS columns 20 um apart, finer than the
       microbump pitch of a die beside HBM stacks on an interposer, and the
       IR result rests on it.
     - moderate
     - A checkerboard of VDD and VSS bumps at 40 um in x and y, analysed
       with the DMA bus carrying a word every cycle.
     - sign-off ``ir`` at the top with the new map
   * - 28
     - The README states ``list_cycles`` as met with no condition, but the
       128 stream buffer slots cover a memory round trip of only about 130
       cycles, and the interface lets the memory answer within 1,000.
     - moderate
     - The memory sizes are fixed by the requirements. The specification,
       the integration notes and the README give the list time against the
       round trip. The slot turn keeps it within 1,100 cycles up to a round
       trip of 131 cycles and at 8 x (round trip + 6) above.
     - ``make latency-sweep`` (run L1)
   * - 29
     - Sign-off's DRC judges a sample of windows, 134 of 667 at the partition
       and 744 of 3,717 at the top, so a marker elsewhere goes unseen.
     - minor
     - The release layout gets four more draws at the partition and two at
       the top, each with its own seed.
     - The release run's record
   * - 30
     - The partition's hold repair was capped at 10% of its instances,
       against the 7% limit on hold buffer area, and the top's at the
       tool's default.
     - minor
     - The cap is 6% at both levels. Both layouts are unchanged by it
       (run K1).
     - ``make hold-share``, run K1
   * - 31
     - The specification's clock table and row 9 gave figures of older runs,
       and the port budget table labelled the ``result_ready`` row as probes.
     - minor
     - Both give the release run's figures, and the table labels each row by
       its ports, with a row of its own for the probe inputs.
     - The release run's record
   * - 32
     - The partition's VSS drop read 0.318% against its 0.3% share in
       release run S12, at a clock leaf buffer on a row end beside a table
       macro, where the nearest strap pair lies in the macro's halo and gets
       no rail vias.
     - major
     - A strap pair at each row end beside a macro side that lacks a
       regular strap of either net (Specification, section Partition grid).
     - Sign-off ``ir`` of the partition, run I5 and the release run
   * - 33
     - The partition's timing model read the hold arc at ``scan_in[6]`` up
       to 12 ps optimistic, and at ``scan_in[0]`` 6 ps, because those pins
       had no port buffer (the chains are stitched after the ports are
       buffered) and carried up to 21 fF of wire to their first cell, which
       the model lumps at the pin. Setup repair after placement also moved
       the buffers of ``fill_addr[7:0]`` away from their pins, and with the
       scan inputs fixed, ``fill_addr[3]`` read 9.7 ps apart.
     - moderate
     - Each scan input gets a buffer at its pin after the stitch, and every
       input port's buffer is kept from the repairs.
     - ``make views`` on the release run
   * - 34
     - With the partition re-laid for rows 32 and 33, the top's port paths
       kept only +11.6 ps (``dma_east_ready``) to +19.9 ps in flat timing
       (run S13), against the +20 ps target, while the layout's own timing
       read +22 ps and more. The layout takes its budgets' reference
       register among the top's registers, since it sees the partitions as
       models, and flat timing takes one inside a partition, which shares
       less clock path with the port registers, so the layout credits 10 ps
       (inputs) to 28 ps (outputs) more reconvergence pessimism.
     - moderate
     - The layout closes the core ports against budgets 10 ps (inputs) and
       25 ps (outputs) tighter than the delivered constraints.
     - ``make port-budgets`` (trials Q10 to Q12, the release run)
   * - 35
     - During scan shift ``rdreq_valid``, ``result_valid``, ``rdresp_ready``,
       ``probe_ready``, ``fill_ready`` and ``reg_ack`` follow scanned flops,
       because the reset synchronizers hold their resets inactive while
       ``scan_en`` is high, and under ``scan_dma_en`` so do
       ``dma_east_valid`` and ``dma_west_ready``. A live neighbour then sees
       made-up requests, results, acknowledges and DMA words, and words from
       the west are dropped. The interface lets the two enables be raised
       one at a time.
     - major
     - Release 1.2 holds each valid and ready output low while its own
       shift enable is high, as a functional ECO on release 1.1
       (Specification, sections Test and Shift isolation ECO).
     - The ``reset_others`` run with the ECO's bench patch, which fails on
       release 1.1's RTL; sign-off of ``ivfs_top-eco`` (with gate
       simulation) in release run S15
   * - 36
     - The DMA stages run on ``clk``, which runs at 10 ns in shift mode, but
       the shift constraints held both enables at 1, so the cases with one
       enable high, which the interface offers, were not timed, and the
       interface did not say at what rate the bus passes words while the
       engine shifts.
     - moderate
     - The shift constraints leave both enables free, so every combination
       is timed at 10 ns, and the interface and the integration notes give
       what each combination does and the bus's rate in each.
     - Sign-off's ``shift`` mode in release run S15
   * - 37
     - The top's port budgets had three references: sign-off and the views
       take a register of the top (the partitions are models), flat timing a
       register inside a partition, and the plain-number constraints none.
       The integration notes advised the constraints with reference pins,
       whose credit is reconvergence pessimism on the block's own clock
       path, which a neighbour's register does not share.
     - moderate
     - The plain-number constraints are the contract for chip-level
       budgets, and the integration notes give every port group's slack
       under each count. The layout's two compensations for the same effect
       are derived as one port margin, and the next layout drops the port
       share of ``SETUP_SLACK_MARGIN`` (Specification, section Port
       margin).
     - ``make views`` (the contract at every port), the table of the
       integration notes (S14)
   * - 38
     - Both modes held ``scan_en`` and ``scan_dma_en`` constant, so their
       networks were never timed, and the README's settling figure for the
       partition's ``scan_en`` pointed to a section without it.
     - moderate
     - Flat timing of both levels, the partition's sign-off and the
       delivered shift constraints time both enables from their pins within
       their 4 ns budgets at 10 ns, and the top's sign-off times
       ``scan_dma_en``. The layouts keep the shift constraints that they were
       built with, and a second file frees ``scan_en``. The top's sign-off
       holds ``scan_en`` at 1, because its 4 ns budget into the register
       port's ``reg_clk`` flops cannot fit the limits' 0.833 ns cap on
       ``set_max_delay`` (signoff/pending). The integration notes and the
       delivered shift constraints give each enable's worst path.
     - Run E1, ``make flat-timing`` and sign-off in release run S15
   * - 39
     - The clock insertion grew from 611.8 ps (S11) and 628.2 ps (S12) to
       643.5 ps (S14) against the 650 ps limit, with no clock script
       changed. One H-tree trunk net in the channel between the south
       partitions was routed around the channel's crowded stretch on M5 and
       M3 (118 um and 2.17 kOhm against 1.47 kOhm), which delays every
       register by 12.2 ps.
     - moderate
     - A 4 um column along the trunk is kept free of cells, the trunk and arms
       stand between supply straps, and the route stages stop on H wire below
       M6 beyond the pin stubs (Specification, section Top tree).
     - Release run S19: insertion 575.6 to 632.1 ps at SS (flat); ``make
       htree-layers-test``
   * - 40
     - The ``batches`` test with seed 3 tripped its 40,000-cycle watchdog on
       the RTL of both releases. The design does not stop: the fifth batch
       was still draining at the 40% ``result_ready`` rate that the test
       drives. Seeds 6 and 11 failed on a testbench fault, which set 32
       lists to length 0 after committing the first batch.
     - minor
     - The testbench's drain wait and the ``batches`` watchdog follow the
       batches' own limits, and the first batch is committed after the
       empty lists are set up. The RTL is unchanged.
     - ``batches`` and ``random`` with seeds 3 to 12 each, in both
       simulators (the release 1.2 record)
   * - 41
     - The views timing check's bad-input test built a passing baseline from
       flat timing's values when the check failed the clean copies, so a
       failing check passed.
     - moderate
     - The test stops with a plain failure when the check fails the clean
       copies, and makes no damaged copy then. ``make views`` runs it at
       both levels.
     - ``make views`` on release run S15; a clean copy with one value moved
       past the tolerance stops it at each level
   * - 42
     - The partition's setup fell from +20.9 ps (S12) to +13.7 ps (S14): hold
       repair put a buffer on the pin net of ``drain_out_ready``, in front
       of the kept input buffer, which delays the setup branch to the 64
       ``spare_word`` registers too. The top's hold repair margin was cut
       from 5 ps to 2 ps, and hold at ``fill_data[178]`` kept +5.6 ps at FF.
     - minor
     - Each kept input buffer's pin net is kept free of repair cells, the
       partition repairs setup alone on global routes and pads only missing
       hold ends after routing, and the top repairs hold with 5 ps, paid for
       by the port margin (Specification, section After the tree).
     - Release run S19 (partition and top sign-off, flat timing)
   * - 43
     - The ECO's RVT AND gate in the path of ``dma_east_valid`` left that
       output 0.10 ps short of its budget under the plain-number constraints,
       the contract, at SS (``make views`` on release run S15), while sign-off
       and flat timing, which credit the block's own clock path, passed it.
     - minor
     - Release 1.3 gates the ports in the RTL, and the layout carries the
       port margin in the budgets (Specification, sections Shift isolation
       and Port margin).
     - ``make views`` on release run S19
   * - 44
     - When an enable falls, release 1.2's gates open at once, while the flops
       behind the valid outputs and the scanned copies of the synchronizers'
       last stage (``u_stage4``) hold shifted state until the next ``clk``
       edge. At that edge ``rdreq_valid``, ``result_valid`` or
       ``dma_east_valid`` can rise with made-up data, and a ready can rise too.
       Asserting the side's reset before the fall does not stop it, because
       the synchronous reset reaches the flops only at that edge, and a valid
       that rises and falls without a transfer breaks the valid/ready rule.
     - serious
     - An unscanned isolation flop beside each edge's ports holds its valid and
       ready outputs low from the enable's rise until the side's reset has been
       released after the fall (Specification, section Shift isolation). No
       neighbour needs to do anything after a shift.
     - ``test=reset_others``, which checks every handshake output at every
       edge through each shift and its reset with random neighbours, and
       fails on release 1.2's RTL (release 1.3 record)
   * - 45
     - Raising an enable withdraws a waiting valid. The interface stated it,
       but the testbench raised an enable only when no valid was pending.
     - minor
     - The behaviour stands, as the Interface document, section Test, gives
       it. The testbench raises each enable while a valid waits on each side.
     - ``test=reset_others`` (release 1.3 record)
   * - 46
     - The testbench checked the outputs only while an enable was high, held
       the neighbour's valids and readies low after a shift, and the record's
       statement that removing each gate fails a test had no log line behind
       it.
     - moderate
     - The monitor runs at every edge of the side's clock, the neighbour stays
       random, and ``make isolation-mutants`` removes each gate in turn and
       requires a failing line for each.
     - ``make isolation-mutants`` (release 1.3 record)
   * - 47
     - The top's sign-off held ``scan_en`` at 1 in ``shift``, so no sign-off
       mode timed the isolation gates' enable arcs, the top's ``scan_en``
       network to the clock gates' test enables, or the endpoints on
       ``reg_clk``. The cuts of the flat timing rested on a condition that
       sign-off did not see.
     - moderate
     - In ``shift`` one scan clock drives ``clk`` and ``reg_clk`` in phase, as
       the Interface document, section Test, requires, so nothing crosses
       and ``scan_en`` is timed from its pin. The ``reg_clk`` tree is
       balanced to the ``clk`` tree, and the register port's crossings are
       declared for ``func`` alone.
     - Sign-off of the top in the release 1.3 run, both corners
   * - 48
     - The isolation gates took their enable from leaves of the trees that
       drive the clock gates' test enables.
     - minor
     - The gates get a sized feed of their own from each enable's port
       buffer, timed in both modes at both corners.
     - Sign-off of the top and ``make flat-timing`` in the release 1.3 run
   * - 49
     - The chip had no timing model of the top in ``shift``, so it could not
       time ``scan_en``, ``scan_in`` or the gated outputs.
     - minor
     - ``make views`` writes a ``shift`` Liberty of the top at each corner and
       reads it back like the functional models.
     - ``make views`` on the release 1.3 run
   * - 50
     - The top closed its ports with two settings, ``SETUP_SLACK_MARGIN``
       (40 ps, every path) and the budgets' own margins, so every inner path
       of the top carried the port margin as well.
     - minor
     - The port margin is carried by the budgets alone, and
       ``SETUP_SLACK_MARGIN`` returns to the partition's 10 ps
       (Specification, section Port margin).
     - ``make views`` (the plain-number constraints) and ``make
       port-budgets`` on the release 1.3 run
   * - 51
     - The README's first line called release 1.2 signed off, although the
       cell class step of its release run had stopped.
     - minor
     - The first line says exactly what the release run passed.
     - README at release 1.3
   * - 52
     - The integration notes' port table still said that no port went
       negative, from S14, and ``signoff/pending`` gave S14's cell counts.
     - minor
     - The tables and the pending rows are taken from the release run.
     - Integration notes and ``signoff/pending`` at release 1.3
   * - 53
     - Some README figures (the gated outputs' +56.9 ps, for example) had no
       report line in any run record.
     - minor
     - Every README figure has its report line in the release record.
     - The release 1.3 record
   * - 54
     - ``DIR_BASE`` is written, then a ``DIR_ENTRY`` write is cut by
       ``rst_n`` before the ``clk`` side takes it. The write is performed
       again after the reset, but ``rst_n`` has cleared ``DIR_BASE``, so the
       entry gets base 0 while the host holds an acknowledge. A ``DIR_BASE``
       write that reaches the register file as ``rst_n`` takes effect is
       acknowledged and not performed.
     - serious
     - ``DIR_BASE`` has no reset, and the register file finishes no access
       while ``rst_n`` is asserted, so a cut access is made again with the
       state that the host gave it.
     - ``test=registers``: both writes cut by ``rst_n`` at every ``clk``
       offset from the request to the acknowledge
   * - 55
     - A bank's 6-cycle insert holds the lanes until about code 3,072 of the
       list that fills the heaps, and the backlog it leaves stalls all four
       partitions early in the next list. Over 800 random draws, 226 lists
       passed 1,100 cycles at a round trip of 131 cycles and 2 at 100 with
       four-entry FIFOs, and 73 and 1 with eight.
     - serious
     - Levels 0 to 4 of each heap in flops, so an insert takes 4 cycles, and
       a bank serves the FIFOs that hold two or more keys first. Four
       entries a FIFO (Specification, sections Rates and Lanes and survivor
       queues).
     - ``make latency-draws``: the workload at round trips of 100 and 131
       cycles over 800 seeds each
   * - 56
     - The partition's tree settings said that the tree had a skew bound, and
       had none, so only ``make clock-targets`` would see a rebuild that
       passed the 60 ps.
     - minor
     - The tree builder gets the 40 ps bound again.
     - ``make clock-targets`` in the release 1.4 run
   * - 57
     - The top's timing models read the register port's pins up to 14.7 ps
       from flat timing, because the 224 um of ``reg_clk`` wire from the pin
       to the delay chain's first stage was one lumped load on the pin's net.
     - minor
     - A chain stage stands next to the pin, so that the wire lies behind a
       cell and inside the model's arcs.
     - ``make views`` on the release 1.4 run
   * - 58
     - After the detailed route, the partition's hold repair in shift mode
       padded ``drain_out_ready`` to ``u_drain.drain_out_data``, a path that
       is short in both modes, and took its functional setup to -6.1 ps,
       because that repair sees no functional setup.
     - minor
     - Hold is repaired in shift mode first and in functional mode last,
       under the 20 ps setup floor.
     - The partition's route step and sign-off in the release 1.4 run
