Integration
===========

``ivfs_top`` is delivered as a hard block of 581.904 x 622.08 um in ASAP7,
timed for 1.2 GHz at the slow corner. It holds four copies of the hardened
partition ``ivfs_group`` in two rows, with the band of the top's own logic
and memories between them (Specification, sections Sizes and Top floorplan).
The chip places 32 of these blocks, eight for each HBM stack.

Every figure names the run of the Runs table that made it. The layout that you
receive is that of run S28 (commit 08197e8), the release 1.5 run, which built
both levels from a clean clone and then wrote and read back the views.
Sign-off passed at both levels (28 checks at ``ivfs_group`` and 29 at
``ivfs_top``), as did every one of the project's own steps and every read-back
of ``make views``. The layouts of S28 are byte-equal to those of trials G13
(the partition) and T25 (the top).

Release 1.5 keeps levels 0 to 4 of each heap in flops, so that a heap bank
inserts a survivor in four cycles, and its survivor queues are four entries
deep again. The list time then stays within 1,100 cycles in every random draw
up to a memory round trip of 131 cycles (run L5, Specification, sections Rates
and Lanes and survivor queues). The partition stands each port buffer at its
pin. The top's layout takes its wire estimates from the extraction rules, and
its route ends with a repair toward the 20 ps port margin that also keeps
every slew under 200 ps. Its final step swaps the first buffer of each short
input and the far-end registers of short port paths to LVT, and the H trunk's
four buffers to SLVT (Specification, sections Clocks, Top tree, After the tree
and Port margin).

Figures marked S22 are those of release 1.4's layout, given where they are
compared. Figures marked S19, S14 and S11 are those of releases 1.3, 1.1 and
1.0, and release 1.1's first run, S12, is named where its figures are
compared. Figures marked *flat* come from the project's own flat timing and
clock checks of S28, and figures marked *clock step* from the layout flow's
clock tree step of S28.

Outline
-------

The die and the core are the same rectangle, from (0, 0) to
(581.904, 622.08) um, 361,991 um2, so the block's cells and wires reach its
edges. Its rows are 0.27 um tall on the kit's 0.054 um site, and its pins lie
on its own M6 and M7 tracks, which start 0.016 um from its origin at a pitch
of 0.064 um. If your chip uses the kit's track settings, place the block's
origin on a multiple of 8.64 um in x and in y. That is where the sites, the
rows and the tracks of M2 to M9 all meet, so the block's pins and straps
stay on your tracks.

Pins
----

Every signal pin reaches 0.5 um into the die from its edge and is 0.032 um
wide. The 300 north pins and the 529 south pins are on M7 at a pitch of
0.128 um. The 514 west pins and the 514 east pins are on M6 at a pitch of
0.256 um, across the band. The bits of a bus run in ascending order from
west to east, or from south to north. The table lists the ports along each
edge in the order in which they lie, with the positions of the delivered
layout (S28), which are those of S14, S19 and S22.
The meaning of each port is given in the Interface document, section Ports.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Interface
     - Ports, in order along the edge
     - Pin centres (um)
   * - Read returns
     - ``rdresp_data[255:0]``, ``rdresp_tag[6:0]``, ``rdresp_valid``,
       ``rdresp_ready``
     - North, x = 271.760 to 305.552
   * - Read requests
     - ``rdreq_ready``, ``rdreq_valid``, ``rdreq_tag[6:0]``,
       ``rdreq_addr[25:0]``
     - North, x = 305.680 to 310.032
   * - Probes, results
     - ``probe_valid``, ``probe_ready``, ``probe_data[31:0]``,
       ``result_valid``, ``result_ready``, ``result_data[63:0]``
     - South, x = 267.280 to 279.952
   * - Register port
     - ``reg_clk``, ``reg_rst_n``, ``reg_req``, ``reg_ack``, ``reg_write``,
       ``reg_addr[12:0]``, ``reg_wdata[31:0]``, ``reg_rdata[31:0]``
     - South, x = 280.080 to 290.448
   * - Resets, clock
     - ``rst_n``, ``dma_rst_n``, ``scan_en``, ``clk``
     - South, x = 290.576 to 290.960
   * - Scan chains
     - ``scan_in[36:0]``, ``scan_out[36:0]``, ``scan_dma_en``,
       ``scan_dma_in[3:0]``, ``scan_dma_out[3:0]``
     - South, x = 291.088 to 301.584
   * - Table fill
     - ``fill_valid``, ``fill_ready``, ``fill_first``, ``fill_last``,
       ``fill_data[255:0]``
     - South, x = 301.712 to 334.864
   * - DMA bus in
     - ``dma_west_valid``, ``dma_west_ready``, ``dma_west_data[511:0]``
     - West, y = 245.264 to 376.592
   * - DMA bus out
     - ``dma_east_valid``, ``dma_east_ready``, ``dma_east_data[511:0]``
     - East, y = 245.264 to 376.592

``clk`` is at x = 290.960 um and drives a single ``BUFx12f`` beside its pin,
``htree_trunk_0``, the first buffer of the H-tree, which is one of the block's
four SLVT cells (see Clock). ``reg_clk`` is at x = 280.080 um and likewise
drives a single LVT ``BUFx12f`` beside its pin, ``reg_clk_delay_0``, the first
stage of its delay chain. Every other pin that the block uses drives, or is
driven by, one ``BUFx4f`` port buffer within 10 um of it, which stands in a
strip of 15 rows along the north and south edges, outside the partitions, or
in a 4.32 um column at each end of the band, so that each pin's load is the
buffer's pin and a few microns of wire. The inputs ``probe_data[28:17]`` and
``reg_wdata[31:26]``, which the block does not read, connect to nothing inside
it. The top's own scan outputs (``scan_out[36:32]`` and ``scan_dma_out[3:0]``)
are driven by an ``HB1xp67`` instead. At 540 inputs, 447 of them in
``dma_west_data``, hold repair put a chain of one to six buffers or delay
cells between the pin and its port buffer, whose first cell stands within
3.5 um of the pin (S28, against 325 inputs in S22). The port buffers of
``scan_en`` and ``scan_dma_en`` each drive two more buffers, a tree buffer for
the flops' scan enables and the partitions and a feed buffer for the port
isolation. The first buffer behind 203 inputs is the LVT twin of its cell, the
port buffer at 46 of them and the first hold buffer at 157 (see Port budgets).
Each east DMA pin lies at the height of its west twin, so two blocks placed
side by side in the same orientation meet pin to pin.

Port budgets
------------

The functional constraints give each port a budget against its clock. An
input budget is the time that your logic may take before the pin, and an
output budget is the time that your logic needs after it, including your
register's setup. The minimum is 0 ps both ways. The budgets count from the
mean arrival of the clock at the top's own registers, not from its pin, so
you must balance your registers against the block's registers (see Clock).

.. list-table::
   :header-rows: 1
   :widths: 56 14 30

   * - Ports
     - Clock
     - Input / output (ps)
   * - ``rdreq_*``, ``rdresp_*``, ``probe_*``, ``result_*``
     - ``clk``
     - 375 / 330
   * - ``fill_*``
     - ``clk``
     - 420 / 330
   * - ``dma_west_*``, ``dma_east_*``
     - ``clk``
     - 420 / 420
   * - ``scan_en``, ``scan_in[35:0]``, ``scan_out[35:0]``, ``scan_dma_en``,
       ``scan_dma_in[3:0]``, ``scan_dma_out[3:0]``
     - ``clk``
     - 375 / 330
   * - ``scan_in[36]``, ``scan_out[36]``
     - ``reg_clk``
     - 375 / 330
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``,
       ``reg_rdata``
     - ``reg_clk``
     - 2,000 / 2,000

The budgets assume a ``BUFx4_ASAP7_75t_R`` driving every input and 10 fF on
every output. A weaker driver or a heavier load takes time from the budget, so
time such a port at the chip with its real driver and load. Setup is not
checked on the shift enables and the scan ports in ``func``, because both
enables are low there. The uncertainty is 25 ps for setup and 10 ps for hold,
and the derate is 5% on cells and wires (10% on the memories, see Estimates).
In ``func`` the paths between ``reg_clk`` and ``clk`` are bounded to 833 ps
without hold, because the register port synchronizes its handshake. In
``shift`` one 10 ns clock drives both clock pins and every port gets 40% of
the period both ways (see Scan test).

The 5% derate on about 600 ps of clock latency takes about 60 ps from every
budget, so a budget overrun of a few tens of picoseconds fails.

The layout works to tighter budgets than these. It takes 45 ps from every
input budget and 85 ps from every output budget, and it repairs setup to 10 ps
and hold to 5 ps of slack beyond them. The route ends with one more setup
repair on the budgets without these margins, which aims at the 20 ps port
margin, and it keeps every slew under 200 ps. The final step then gives the
first buffer behind each input that is still short of its tightened budget
(its port buffer, or the first hold buffer where hold cells stand before it),
and the register at the far end of each such port path, its LVT twin, which
has the same footprint and needs no new routing, as long as hold keeps 5 ps of
slack after the swap. In S28 that gave 203 inputs an LVT first buffer and 366
port registers their LVT twin. Before the swap ``dma_east_ready`` was 37.6 ps
short of its tightened budget, with 16.5 ps of hold slack before and 14.2 ps
after, and the next two inputs, ``fill_data[195]`` and ``fill_data[65]``, were
24.7 and 24.0 ps short. The delivered constraints carry the budgets of the
table above without these margins.

The plain-number constraints, ``ivfs_top_MODE_CORNER.sdc`` (see Views and
corners), are the contract for your chip-level budgets. Each of their delays
is a budget of the table above, counted from the arrival of the clock at one
register of the top at the mean arrival of the top's registers (see Clock).
An input counts from that register's late arrival and an output from its
early arrival, so the slack under this file takes no credit from the block's
own clock path. Time the block's ports at the chip with this file, with the
Liberty model or with the netlist.

The constraints with reference pins, the block's sign-off and the project's
flat timing each count from a register of the block and give the outputs a
credit on the block's own clock path. A timer that reads the reference pins
removes the reconvergence pessimism on the clock path that the output register
shares with the reference register. Sign-off counts an output from its
reference register's late arrival. A register of your chip shares none of the
block's clock path, so your chip will not give either credit, and the output
slacks under these counts are not budgets. Inputs take no credit in any of
them, and differ only by the reference register's late arrival and the
extraction.

.. list-table:: Reference of the ``clk`` budgets at SS (S28)
   :header-rows: 1
   :widths: 28 40 16 16

   * - Timing
     - Reference register
     - Early / late (ps)
     - Output credit (ps)
   * - Plain-number constraints (contract)
     - ``u_dma_east.out_data[320]``, resolved into numbers
     - 571.3 / 654.0
     - 0
   * - Constraints with reference pins
     - ``u_dma_east.out_data[320]``
     - 571.3 / 654.0
     - 47.6 to 82.7
   * - Sign-off (partitions as models, sign-off's extraction)
     - ``u_batch_control.scan_count[18]``
     - 619.6 (mean)
     - not reported
   * - Flat timing (``make port-budgets``)
     - ``u_group1/g_bank[1].u_bank.g_fifo[0].u_fifo.g_entry[3].stored[28]``
     - 566.1 / 655.2
     - 16.8

With reference pins every output of ``clk`` takes 47.6 ps of credit, except
those of the east DMA stage, whose registers share more of their tree with
the reference register and take 57.9 to 82.7 ps. Sign-off reports its
reference register's mean arrival alone, so its credit is not given. At the
worst port of each output group its slack exceeds the contract's by 72.3 to
87.1 ps. The reference of the ``reg_clk`` budgets is
``u_register_port.request_data[25]`` in the delivered constraints and in
flat timing (567.6 / 650.1 ps) and ``u_register_port.request_data[23]`` in
sign-off (619.5 ps mean). The credit on ``reg_ack`` and ``reg_rdata`` is
70.9 to 79.0 ps with reference pins and 71.0 ps in flat timing, because the
delay chain of ``reg_clk`` (see Clock) is common to every register of the
port. In S14, before that chain, it was 10.7 ps with reference pins and in
flat timing.

The table below gives the worst setup slack of each group at SS under each
count, with the credit in brackets where it is known. The delivered
constraints were timed on the netlists with the views' parasitics
(``make views``).

.. list-table:: Worst setup slack of each group of ports at SS, in ps (S28)
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - Ports
     - Contract
     - Reference pins
     - Sign-off
     - Flat timing
   * - ``rdresp_valid``, ``rdresp_tag``, ``rdresp_data``
     - +46.0
     - +46.0
     - +26.8
     - +44.7
   * - ``rdreq_ready``
     - +49.8
     - +49.8
     - +43.1
     - +48.6
   * - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - +55.5
     - +103.0 (47.6)
     - +127.8
     - +67.1 (16.8)
   * - ``rdresp_ready``
     - +69.6
     - +117.2 (47.6)
     - +147.2
     - +81.3 (16.8)
   * - ``fill_valid``, ``fill_first``, ``fill_last``, ``fill_data``
     - +35.0
     - +35.0
     - +39.3
     - +33.8
   * - ``fill_ready``
     - +54.3
     - +101.9 (47.6)
     - +133.5
     - +65.9 (16.8)
   * - ``probe_valid``, ``probe_data``
     - +49.9
     - +49.9
     - +43.6
     - +48.7
   * - ``result_ready``
     - +60.7
     - +60.7
     - +62.0
     - +59.4
   * - ``probe_ready``
     - +40.7
     - +88.3 (47.6)
     - +116.4
     - +52.3 (16.8)
   * - ``result_valid``, ``result_data``
     - +68.8
     - +116.3 (47.6)
     - +148.4
     - +80.4 (16.8)
   * - ``dma_west_valid``, ``dma_west_data``
     - +36.6
     - +36.6
     - +36.7
     - +35.3
   * - ``dma_east_ready``
     - +25.9
     - +25.9
     - +28.1
     - +24.6
   * - ``dma_west_ready``
     - +64.7
     - +112.2 (47.6)
     - +151.8
     - +76.3 (16.8)
   * - ``dma_east_valid``, ``dma_east_data``
     - +43.7
     - +107.9 (64.2)
     - +125.9
     - +55.4 (16.8)
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - +1,388.8
     - +1,388.8
     - +1,394.2
     - +1,388.8
   * - ``reg_ack``, ``reg_rdata``
     - +1,362.0
     - +1,432.9 (70.9)
     - +1,436.1
     - +1,432.9 (71.0)

Under the contract every group keeps at least +25.9 ps at SS
(``dma_east_ready``), and every port meets its budget at SS and FF in setup
and hold. The least hold slack is +8.9 ps, at ``dma_east_data[342]`` at FF,
and the least at an input is +14.1 ps, at ``dma_east_ready`` at FF (S28),
which sign-off reads at +13.3 ps. The Liberty model reads the contract's
slack within 0.9 ps of the netlist at every group, the register port's
included (+25.9 ps at ``dma_east_ready``, +8.7 ps of hold at
``dma_east_data[342]``, see Views and corners).

Clock
-----

``clk`` enters at the middle of the south edge. A scripted H-tree carries it
up the channel between the south partitions to the centre of the band, and
from there to one tap for each partition. The trunk's four buffers, from the
pin to the centre of the band, are SLVT, and the rest of the H is LVT. Each
partition has its own tree, built to a skew bound of 40 ps, and the top's
registers hang on a branch that is delayed to meet them (Specification,
sections Clocks, Partition tree and Top tree). ``reg_clk`` has a small tree of
its own behind a chain of 26 ``BUFx12f`` buffers, which delays it to the top's
registers so that one scan clock can drive both pins in shift (see Scan test).
The chain's first stage stands beside the pin and the other 25 in the band.

.. list-table::
   :header-rows: 1
   :widths: 52 18 12 18

   * - Figure (ps), S28
     - SS
     - TT
     - FF
   * - Mean arrival of ``clk`` at the top's registers
     - 612.6
     - 470.4
     - 391.5
   * - Mean arrival of ``reg_clk`` at its registers
     - 608.8
     - 469.1
     - 390.0
   * - Mean arrival of ``clk`` at the partitions' registers (flat)
     - 610.5
     -
     - 388.6
   * - ``clk`` pin to every register of both levels (flat)
     - 591.7 to 634.2
     -
     - 374.9 to 412.7
   * - ``clk`` pin to the partitions' ``clk`` pins (flat)
     - 215.5 to 216.6
     -
     - 148.8 to 149.7
   * - A partition's ``clk`` pin to its registers (flat)
     - 376.2 to 417.6
     -
     - 226.1 to 263.0
   * - Skew over a partition's registers (flat)
     - 41.4
     -
     - 36.9
   * - Skew over every register of the block (flat)
     - 42.5
     -
     - 37.8
   * - Spread of the H's four taps (flat)
     - 1.1
     -
     - 1.0

The mean arrivals at the top's registers are those of the registers that the
delivered constraints count from (see Port budgets), and at SS and FF they
agree with flat timing's mean over the top's 10,612 registers within 0.1 ps.
Sign-off's own extraction reads them later, at 619.6, 478.5 and 400.2 ps for
``clk`` and 619.5, 479.3 and 399.7 ps for ``reg_clk`` (S28).

Your tree must deliver ``clk`` to the block's pin earlier than to your own
sinks by the mean arrival at the top's registers, 612.6 ps at SS and 391.5 ps
at FF (S28), because every budget counts from it. The ``reg_clk`` budgets
count from the register port's mean arrival in the same way, 608.8 ps at SS
and 390.0 ps at FF. The partitions' registers come 2.1 ps earlier than the
top's at SS and 2.9 ps earlier at FF on average. The insertion shrinks by more
than a third from SS to FF. The H and the partitions' trees are built from LVT
buffers, apart from the trunk's four SLVT cells, and the partitions' trees
carry long M5 wires whose delay does not shrink at FF (Specification, sections
Partition tree and Top tree). A chip tree that scales differently leaves the
difference as skew at FF, where hold has the least margin, so balance at SS
and at FF as the block's own branch is. The figures above count a ``BUFx4``
driving the ``clk`` pin, as the constraints set. The Liberty views are written
without the constraints' port drivers, so give your timer your own drivers'
transitions at the pins.

The insertion from the ``clk`` pin is 634.2 ps at SS, 15.8 ps inside its
650 ps limit (flat, S28). It was 611.8 ps in S11, 628.2 ps in S12, 643.5 ps
in S14, 632.1 ps in S19 and 614.2 ps in S22. With its port buffers at their
pins the partition's tree takes up to 417.6 ps from its pin (374.0 ps in
S22), and with the trunk in LVT buffers the latest register came 659.5 ps
after the pin (trial T20). The trunk's SLVT buffers take about 6 ps less a
stage at SS (see H-tree script). In S14 the router led one net of the H's
trunk around a crowded stretch of the channel between the south partitions
on M5 and M3, and that net alone delayed every register of the block by
12.2 ps at SS. The trunk now stands in a column of that channel that is kept
free of cells, midway between two M5 supply straps, and the arms midway
between two M8 straps (Specification, section Top tree). The trunk's nets are
routed at normal spacing, because at double spacing the channel's own clock
and port nets crowded M7 there and the router again took a trunk net down to
M5 and M3. Global routing counts only half of M7's capacity above the trunk,
so that fewer other nets are guided onto its track. The route stops when a
net of the H runs below M6 beyond its pin stubs. The H reaches the
partitions' pins at 215.5 to 216.6 ps (flat, S28), against 239.7 to 240.3 ps
with the LVT trunk in S22, 233.9 to 234.2 ps in S19, whose trunk ran at
double spacing, and 248.9 to 251.9 ps in S14.

H-tree script
~~~~~~~~~~~~~

The H is built by flow/ivfs_top/htree.tcl ahead of the tree builder, in the
top's clock tree step, from LVT buffers. The chain that delays the top's
registers is added after the tree by the step's post-tree hook, which
measures both corners. The same hook then puts a second chain of the same
cells between the ``reg_clk`` pin and its tree, fitted to the top's registers
at SS and FF, and moves that tree's root beside the chain's last stage. The
chain's first stage, ``reg_clk_delay_0``, stands in the port strip beside
the pin, so that the pin's own net is a few microns long and the wire up the
channel lies behind a cell, inside the timing model's arcs. Once the top is
routed, the final step's hook swaps the trunk's four buffers
(``htree_trunk_0`` to ``htree_trunk_3``) to their SLVT twins of the same
footprint. The trunk carries every sink of ``clk``, so the swap shortens the
insertion and moves no sink against another. The SLVT library is read in
that hook alone, because any earlier step would take its cells for other
buffers too.

.. list-table::
   :header-rows: 1
   :widths: 36 24 40

   * - Setting
     - Value
     - Effect
   * - ``HTREE_BUFFER``
     - ``BUFx12f_ASAP7_75t_L``
     - Cell of the arms, the taps and both delay chains, and of the trunk
       until the final step
   * - ``HTREE_TRUNK_BUFFER``
     - ``BUFx12f_ASAP7_75t_SL``
     - Cell of the trunk's four buffers after the final step's swap
   * - ``HTREE_SEGMENT``
     - 150 um
     - Longest step between two buffers of the trunk or an arm
   * - ``HTREE_TAP_SPREAD``
     - 15 ps
     - The step stops if the taps spread wider at SS or FF in its
       placement estimate
   * - ``MIN_CLK_ROUTING_LAYER``
     - M6
     - The H's nets are routed on M6 and M7, the arms and taps at double
       spacing and the trunk at normal spacing
   * - ``HTREE_M7_ADJUSTMENT``, ``HTREE_M7_HALF_WIDTH``
     - 0.5, 0.6 um
     - Global routing counts half of M7's capacity within 0.6 um of the
       trunk's centre line, from the pin to the band's centre
   * - ``HTREE_COLUMN``
     - 4.0 um
     - Width of the column along the trunk that is kept free of cells
   * - ``BRANCH_STAGES_MAX``, ``BRANCH_SPAN_MAX``, ``BRANCH_TOLERANCE``
     - 12, 120 um, 10 ps
     - Longest chain and widest stage spacing tried, and the miss at which
       the hook warns
   * - ``REG_CLK_STAGES_MAX``
     - 40
     - Longest chain tried on ``reg_clk``, with the branch's spacing and
       tolerance

In the S28 layout the trunk stands at x = 291.6 um and the arms at y =
309.69 um, each between two supply straps. The taps stand at x = 142.57 and
439.36 um, in the first band rows at y = 224.78 and 397.31 um. The clock step,
with the trunk still in LVT buffers, estimated them at 239.2 to 239.9 ps at SS
and 156.5 to 157.1 ps at FF. It chose a chain of seven stages 70 um apart,
which was to put the top's registers 2.1 ps after the partitions' registers at
SS and 5.2 ps before them at FF. On ``reg_clk`` it chose ``reg_clk_delay_0``
beside the pin and 25 more stages in consecutive rows, which were to put the
register port's registers 3.9 ps before the top's registers at SS and 10.8 ps
after them at FF (clock step), so the hook warned of a miss over its 10 ps
tolerance at FF. The step measures on placement estimates, which the top's
layout sessions take from the platform's extraction rules (Specification,
section Top tree). On the routed wires, with the SLVT trunk, the top's
registers come 2.1 ps after the partitions' registers at SS and 2.9 ps after
them at FF (flat), and the register port's registers 3.8 ps before the top's
at SS and 1.5 ps before them at FF (delivered constraints).

The script reads every position from the layout: the die's centre lines, the
four partitions' ``clk`` pins and the rows beside them. It assumes that
``clk`` sits at the middle of the south edge (the pin script anchors it
there), that the band lies at the middle of the die's height, and that the
partitions mirror about both centre lines. An outline that keeps these needs
no change to the script. Set the new outline in the top's layout settings
(``BAND_HEIGHT``, ``CHANNEL_MAX``, or a new partition abstract), then lay out
the top again from placement and check its clock:

.. code-block:: sh

   make place-top cts-top grt-top route-top final-top
   make flat-timing clock-targets

The clock step prints the taps and their spread at each corner on lines that
begin with ``htree:``, and the chain it chose on lines that begin with
``post cts:``. Placement redoes the power grid and rewrites the bump map, and
you must commit the new map with the change (Specification, section Top
grid).

Resets
------

Each reset is active low, asserted asynchronously at its pin and released
through its own synchronizer, so you need no timing between a reset and its
clock. The constraints bound each reset pin to 833 ps from the pin to its
synchronizer inside the block. The three resets are independent, and you can
assert them together or in any order.

.. list-table::
   :header-rows: 1
   :widths: 14 22 64

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 32 ``clk`` cycles
     - The engine. The directory and ``DIR_BASE`` keep their contents, and
       the register port and the DMA stages are not affected.
   * - ``reg_rst_n``
     - 8 ``reg_clk`` cycles, 13 on the shift clocks
     - The register port's handshake alone.
   * - ``dma_rst_n``
     - 8 ``clk`` cycles
     - The two DMA stages alone. Words held in them are lost.

The clock must run while a reset is held, because the stages behind each
synchronizer are cleared synchronously and the minimum lengths count their
cycles (Specification, section Resets). A timing model cannot carry the
833 ps bound, so ``make views`` writes it for each corner as a bound at the
block's pin (see Views and corners). Each bound is what the block's own path
from the pin to its synchronizer leaves of the 833 ps, and you must read that
file with the model so that your path to the pin is held to it. Keep
``scan_en`` low in functional operation, because while it is high every
synchronized reset is held inactive. After ``rst_n`` is released, read
returns are discarded for 1,100 cycles, and ``probe_ready`` rises only after
that window (Interface, section Resets).

DMA bus
-------

The 512-bit DMA bus crosses the block from west to east through two pipeline
stages, ``u_dma_west`` and ``u_dma_east``. The west stage takes the pins
straight into a register with two more entries behind it, and the east stage
holds two words whose enables ``dma_east_ready`` reaches through one gate.
Both register their ready, so a word takes two cycles and the bus carries one
word a cycle (Interface, section DMA bus). The stages share no logic with the engine, and
they touch only the following.

* ``clk``, through the top's register tree, like the engine.
* ``dma_rst_n``, through its own synchronizer ``u_dma_reset``. Its third
  stage resets the west stage and the west handshake, and its copy
  ``g_copy[1].u_stage4`` the east stage and the east handshake.
* ``scan_dma_en`` and the four chains on ``scan_dma_in[3:0]`` and
  ``scan_dma_out[3:0]``, which hold every flop of the stages and the DMA
  reset's scanned last stage and nothing else. ``scan_dma_en`` also holds the
  DMA reset inactive. A shift of the engine's chains under ``scan_en`` leaves
  the bus running at one word a ``clk`` cycle, which is one word every 10 ns
  at the shift clock, and a shift under ``scan_dma_en`` destroys the words
  held in the stages. ``dma_west_ready`` and ``dma_east_valid`` are held low
  from the rise of ``scan_dma_en`` until ``dma_rst_n`` has been released
  after its fall (see Scan test).
* M6 across the band, in the west over the mask table (Specification,
  section Top floorplan).

The layout holds each stage during global placement to a 24 um wide region
just inside the end macros of its side, centred at x = 105.92 um (west) and
513.28 um (east), between y = 250 and 370 um, as near its pins as the
macros allow. The hop between the stages has a whole cycle. The east stage
keeps a copy of its valid for each 64-bit section, so ``dma_east_ready``
drives eight enables. Each DMA pin has its buffer beside it, in a 4.32 um
column between the die's edge and the end macros. The stages' power is
counted with the top's cells.
Sign-off's power and IR drop take the bus as full (see Power).

Memory round trip
-----------------

The engine keeps at most 128 reads in flight, one for each slot of its stream
buffer, and a slot is issued again 6 cycles after its return is transferred.
A list of 4,096 codes (1,024 beats) therefore scans at one beat a cycle only
while your memory's round trip, from the transfer of a request to that of its
return, is at most 122 cycles. Above that a list takes 8 x (round trip + 6)
cycles, 1,096 at 131. The Interface document allows 1,000 cycles, at which a
list takes 8,048 cycles. The Specification, section Rates, derives this slot
turn.

Stalls of the partitions' survivor queues come on top, and they depend on the
tables and the codes. Each heap bank inserts a survivor in four cycles and
takes its next key from the queues that hold two or more keys first
(Specification, sections Rates and Lanes and survivor queues). The lanes then
run freely from about code 2,048 of the list that fills the heaps, and no
list after it was held up by the survivor queues in the random draws below.

.. list-table:: Workload list time at a fixed round trip over random draws (run L5, 25 December 2026, RTL of commit 08a9896)
   :header-rows: 1
   :widths: 25 15 30 30

   * - Round trip (cycles)
     - Draws
     - Worst ``list_cycles``
     - Draws over 1,100
   * - 21
     - 800
     - 1,063
     - 0
   * - 100 and 122
     - 800 each
     - 1,024
     - 0
   * - 123
     - 800
     - 1,032
     - 0
   * - 126
     - 800
     - 1,056
     - 0
   * - 131
     - 800
     - 1,096
     - 0
   * - 141
     - 400
     - 1,176
     - 400

These figures are for returns in request order. From a round trip of 100
cycles up every draw takes exactly the slot turn. At 21 cycles four draws took
1,032 to 1,063 cycles with no stall of the survivor queues, for a cause that
was not traced further (Specification, section Rates). Returns out of order
add cycles on top of the slot turn. With round trips drawn from 21 to 81
cycles, sign-off's bench run measured 1,077 cycles a list (S28). So keep the
round trip at or below 131 cycles, and note that there the slot turn leaves
only 4 of the 1,100 cycles for returns out of order. The release's RTL is that
of commit 8abba3f, on which ``make latency-draws`` repeated the draws at round
trips of 100 and 131 cycles with the same figures, and the target fails on any
draw over 1,100 cycles.

A change of list costs no cycle on lists of 64 codes (16 beats) or more that
lie at most 8 mask words apart, and a mask word holds four consecutive list
numbers. Shorter lists, or lists farther apart, lose cycles at each change.
The stream buffer holds 16 list descriptors, and the walker reads and writes
back every mask word, empty words included, in two cycles each. A list
therefore starts no sooner than two cycles for each mask word from the word
of the list before it to its own. The Specification, section Rates, gives the
bound on the cost of a change over a run of lists, and run L8 stayed within
it in every one of its 129 cases.

Scan test
---------

In shift mode the tester drives ``clk`` and ``reg_clk`` from one scan clock,
in phase, at 10 ns, and the Interface document (section Test) gives what each
combination of ``scan_en`` and ``scan_dma_en`` does and how the block leaves a
shift. The delivered ``ivfs_top_shift_CORNER.sdc`` files define that one
clock on both pins, so no path crosses between clocks in this mode. Both
enables are free, with 40% of the period (4 ns) from the mean clock arrival
at the block's registers and a minimum of 0 ns, so every combination is timed
at 10 ns: the chains, the paths that the engine and the DMA stages use while
the other side shifts, and each enable's own paths from its pin to the flops,
clock gates, isolation flops and outputs that it reaches. The change from
shift to capture and back is therefore timed in both directions. Change an
enable at or after a rising edge of the scan clock and at most 4 ns after it.
The block's sign-off, its flat timing and the delivered files all time
``scan_en`` this way.

The register port's tree is delayed by a chain of buffers to the engine's
insertion, so that its paths into the engine hold with one scan clock
(Specification, section Top tree). In ``func`` the two clocks stay
asynchronous and the register port synchronizes its handshake.

Both enables also reach outputs through the port isolation: ``scan_en``
reaches ``probe_ready``, ``fill_ready``, ``rdreq_valid``, ``rdresp_ready``,
``result_valid`` and ``reg_ack``, and ``scan_dma_en`` reaches
``dma_east_valid`` and ``dma_west_ready``. Each side's outputs are held low
from the enable's rise until that side's reset has been released after the
enable's fall, so assert the reset for at least its minimum length after the
fall (Interface, section Test). Each path from an enable's pin to an output
has both 4 ns budgets. The table gives each enable's worst paths in the
release run. The delivered ``ivfs_top_shift_CORNER.sdc`` files begin with each
enable's worst setup paths at their corner, to registers and to outputs.

.. list-table:: Worst paths of the shift enables from their pins (flat, S28)
   :header-rows: 1
   :widths: 13 23 8 14 14 28

   * - Enable
     - Path
     - Corner
     - Slack (ps)
     - Delay from the pin (ps)
     - Worst end
   * - ``scan_en``
     - Setup to registers
     - SS
     - +487.5
     - 5,320.2
     - ``u_group3/g_lane[1].u_lane.catch_data[6][46]``, scan enable
   * - ``scan_en``
     - Setup to registers
     - FF
     - +3,374.5
     - 2,502.8
     - ``u_group3/g_lane[1].u_lane.catch_data[6][46]``, scan enable
   * - ``scan_en``
     - Setup to outputs
     - SS
     - +1,185.3
     - 695.9
     - ``rdresp_ready``
   * - ``scan_en``
     - Setup to outputs
     - FF
     - +1,523.5
     - 396.1
     - ``rdreq_valid``
   * - ``scan_en``
     - Hold to registers
     - FF
     - +28.5
     - 96.5
     - ``u_register_isolation.u_isolate``
   * - ``scan_en``
     - Hold to outputs
     - FF
     - +40.8
     - 102.6
     - ``reg_ack``
   * - ``scan_dma_en``
     - Setup to registers
     - SS
     - +4,057.8
     - 1,763.3
     - ``u_dma_west.capture_data[8]``, scan enable
   * - ``scan_dma_en``
     - Setup to registers
     - FF
     - +5,038.5
     - 850.4
     - ``u_dma_west.capture_data[8]``, scan enable
   * - ``scan_dma_en``
     - Setup to outputs
     - SS
     - +1,213.4
     - 669.4
     - ``dma_west_ready``
   * - ``scan_dma_en``
     - Setup to outputs
     - FF
     - +1,560.9
     - 359.5
     - ``dma_west_ready``
   * - ``scan_dma_en``
     - Hold to registers
     - FF
     - +167.5
     - 238.6
     - ``u_east_isolation.u_isolate``
   * - ``scan_dma_en``
     - Hold to outputs
     - FF
     - +223.7
     - 286.3
     - ``dma_east_valid``

Hold is least at FF, and at SS it keeps +105.2 ps (``scan_en``) and
+328.7 ps (``scan_dma_en``) to registers. A path to the partitions' flops
runs through the top's tree to the partition's ``scan_en`` pin and on
through the partition's own tree.

The delay from ``scan_en`` to the partitions' registers, 5,320 ps at SS with
+487.5 ps of slack, is far longer than in S22 (3,230 ps and +2,584.6 ps),
and its cause is known. Both levels build the fan-out trees of ``scan_en``
with no setup requirement, because their functional constraints drop setup
from ``scan_en`` in the layout. The buffering therefore meets only the
slew, capacitance and fanout limits, at the least area, and the later setup
repairs re-chain it into long serial chains. The worst path runs through 59
buffers in series, 24 at the top and 35 in the partition, at about 90 ps a
stage. It meets its 4 ns budget, but no step of the layout times it against
that budget.

The headers of the delivered shift files time the partitions as their
models, so their paths to registers end at a partition's ``scan_en`` pin.
To registers they read 0.3 ps less setup slack than flat timing for both
enables at SS and 2.5 to 2.6 ps less at FF, and to outputs 3.2 ps more at SS
and 0.3 ps more at FF (S28).

The top's sign-off (S28) times the partitions as their models as well. At SS
its worst setup paths from ``scan_en`` reach ``u_group3/scan_en`` with
+534.3 ps and ``rdresp_ready`` with +1,266.3 ps, and those from
``scan_dma_en`` reach ``u_dma_east.skid_data[41]`` with +4,087.8 ps and
``dma_west_ready`` with +1,311.2 ps. Its output slacks include sign-off's
credit on the output budgets (see Port budgets). Over every path of ``shift``
the top's sign-off keeps +381.6 ps at SS, at the recovery check of the
``dma_rst_n`` synchronizer, and +8.4 ps of hold at FF, at the scan input of
``u_dma_east.out_data[421]``.

Power
-----

Sign-off measures power at the typical corner (TT, 0.7 V, 25 C) with the
activity of the testbench's workload run (Specification, section Rates), with
one change: the DMA bus carries a word of random data in every cycle
(``+dma_valid_percent=100``), where the workload on its own offers one in 30%
of its cycles. A full bus is the most that the fabric can bring, so the
sign-off figures bound the block's power and IR drop for any DMA traffic. The
partition's own power check reads 271.0 mW on the delivered partition layout
(S28), against 263.8 mW in S22 and 261.4 mW in S19 and S14. The top's
sign-off read the block at 1,190.0 mW with the full bus (S28), of which
38.8 mW are the top's cells, against 1,190.3 mW in S22. S28 counted each
partition at 262.2 mW, a figure of release 1.1 that the top's configuration
still held. With each partition at its S28 figure of 271.0 mW, sign-off reads
the block at 1,225.0 mW (run I6, on S28's databases). Runs I1 and I2 give the full bus and the workload's own activity
on release 1.0's layout with the grid and bump map below.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - DMA bus full (I1)
     - Workload, 30% (I2)
   * - Block
     - 1,187.4 mW
     - 1,179.0 mW
   * - Each partition, of which its memories (estimate)
     - 262.1 mW, 229.4 mW
     - 262.1 mW, 229.4 mW
   * - The band's twelve memories
     - 102.3 mW
     - 102.3 mW
   * - The top's cells
     - 36.7 mW
     - 28.3 mW
   * - Current on each rail at 0.7 V
     - about 1.70 A
     - about 1.68 A

The memories' power is a typical-corner estimate (see Estimates), and it is
about 86% of the block's, so these figures and the IR drop below rest mostly
on it.

Supply grid
~~~~~~~~~~~

The block carries both rails up to M9, and its M9 straps are its supply
pins. Both strap layers carry supply alone, since the block's signals are
routed up to M7.

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - Layer
     - Straps
     - Extent
   * - M8
     - 1.6 um, VDD and VSS 1.1 um apart, a pair every 5.4 um, VDD centred
       at y = 3.24 + 5.4k um and VSS at y = 5.94 + 5.4k um, and one 0.6 um strap in each port strip
     - Horizontal across the whole die, 115 a rail
   * - M9
     - 1.4 um, VDD and VSS 1.1 um apart, a pair every 5 um, VDD centred
       at x = 4.702 + 5k um and VSS at x = 7.202 + 5k um
     - Vertical across the whole die, 116 VDD and 115 VSS

Below them, both levels carry 0.12 um M5 straps in pairs every 2.7 um.
Stacks join M5 to M8 with a 0.08 um cut pitch and M8 to M9 with 0.114 um.
Over the partitions the M5 to M8 stacks have seven rows of cuts, and over the
band four (Specification, section Top grid).

Bumps
~~~~~

The bumps stand on one grid of 15 columns and 16 rows at a pitch of 40 um in
x and y, centred at x = 10.952 + 40i um (i = 0 to 14) and y = 11.04 + 40j um
(j = 0 to 15). Bump (i, j) is VDD where i + j is even and VSS where it is
odd, so the rails alternate along every row and every column, and each rail
has 120 bumps of 16 um. The M9 pitch divides the bump pitch, so every pad
covers three M9 straps of each rail. Your microbumps must land on this grid.

The top's power grid step writes the bump map (flow/ivfs_top/bumps.toml),
and sign-off reads it as the block's power sources. The map has a source
point on each of the three M9 straps of the bump's own rail, where the strap
crosses the M8 strap of that rail nearest the pad's centre (at most 2.7 um
from it), 360 a rail. The block's current was analysed as entering at these
points alone. If your bump grid differs, the IR figures below do not hold
until the block's analysis has been repeated with your map.

IR drop
~~~~~~~

Each rail may drop 2%. The partition takes 0.3%, measured from its M5 supply
pins, and the top 1.7%, measured from the bumps (Specification, section Power
grid). The 2% starts at the bumps, so the drop in your package and bumps comes
on top of it. Both analyses are static, at 0.7 V with the power above. The
partition dropped 0.257% (1.80 mV) on VDD and 0.261% (1.83 mV) on VSS in S28,
within 0.001 percentage points of S22, S19 and S14, both at a heap bank
memory. In S12 it dropped 0.318% on VSS at one row end beside a table macro,
where the M5 strap pair nearest the macro's edge lay in the macro grid's halo
and got no rail vias. Each such row end now has a strap pair of its own
(Specification, section Partition grid). The top dropped as follows.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 17 17

   * - Rail
     - DMA bus full, delivered layout (I6)
     - DMA bus full, release 1.4 (S22)
     - DMA bus full, release 1.1 (S14)
     - DMA bus full (I1)
     - Workload (I2)
   * - VDD
     - 1.45% (10.1 mV)
     - 1.21% (8.49 mV)
     - 1.10% (7.71 mV)
     - 0.97% (6.82 mV)
     - 0.95% (6.66 mV)
   * - VSS
     - 1.23% (8.59 mV)
     - 1.08% (7.53 mV)
     - 1.07% (7.48 mV)
     - 1.18% (8.25 mV)
     - 1.16% (8.10 mV)

On the delivered layout, with the bus full, VDD keeps 0.25 and VSS 0.47
percentage points of the top's 1.7%. S28 itself, with each partition at
262.2 mW, read 1.45% (10.1 mV) on VDD and 1.22% (8.57 mV) on VSS, at the same
nodes. The worst VDD node is a buffer of the
top's register tree in the band (x = 72.5 um), and the worst VSS node the
port buffer of ``dma_west_data[337]`` in the west column (x = 0.3 um). The
worst VSS node lay in that column in S14, S19 and S22 as well. The worst VDD
node was a leaf buffer of the same tree among the mask table memories
(x = 66.6 um) in S22, a memory clock buffer beside the mask table
(x = 29.1 um) in S19 and S12, and an H-tree branch buffer in the band
(x = 72.6 um) in S14. The layouts differ in the top's placement, and the
rise of the VDD drop since S22 was not analysed.

The S11 layout had the same M8 straps, M9 straps only under its bump columns
(four of one rail at a 4 um pitch), and a map whose columns alternated
between the rails every 20 um, starting with VDD at the west edge. The mask
table memories stand along that edge, and their nearest VSS column was 41 um
away against 21 um for VDD, so S11 read 1.52% (10.6 mV) on VSS there against
0.72% (5.01 mV) on VDD. On the present grid every bump column carries both
rails.

Two further changes followed from runs with the DMA bus full. With M9
straps of 1.6 um every 8 um, two of each rail under a pad, run
I3 read 1.28% (8.93 mV) on VDD and 1.52% (10.6 mV)
on VSS. M9 was then the thinnest layer per rail, and its straps were made
denser to the present 5 um pitch, which run I4 read as
1.12% (7.87 mV) and 1.36% (9.51 mV). Both runs still had their source points
at the pads' centres, between two M8 crossings. The analysis feeds such a point through a stub of its M9 strap
to one crossing only, and the stub's length depends on the row and the rail,
so VSS read worse than VDD over most of the die. With the points on the
crossings both rails read alike there. VSS still reads up to 1.4 mV more
than VDD at the band's west end and 1.6 mV more over the partitions at
x = 240 to 320 um, which these runs do not explain.

Routing layers
--------------

The block leaves no layer free over its area.

.. list-table::
   :header-rows: 1
   :widths: 14 46 40

   * - Layers
     - Use
     - Room over the block
   * - M1 to M5
     - Rails on M1 and M2, signals of both levels, supply straps and the
       partitions' supply pins on M5
     - None
   * - M6, M7
     - Signals of the top, the H-tree, the signal pins
     - None
   * - M8
     - Supply straps across the die, 1.1 um apart
     - None, the abstract obstructs M1 to M8
   * - M9
     - Supply straps across the die, 1.1 um apart
     - None

The block draws nothing on the pad layer, and the bumps are yours. Its
parasitics were extracted with nothing above M7 but its own straps.

Views and corners
-----------------

``make views`` builds the views below into build/views/ from the routed
database of the layout. The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C)
and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - View
     - Contents
   * - GDS
     - The whole block, with the partitions' and the cells' layout merged,
       and the memories drawn from their abstracts (see Estimates)
   * - LEF
     - Abstracts of the block and of the partition. The block's obstructs
       M1 to M8 and gives its supply pins on the M9 straps, and the
       partition's obstructs M1 to M5 and gives them on M5.
   * - Liberty
     - SS, TT and FF, each written in a session of its own from the routed
       database with the parasitics extracted there, with the clocks
       propagated and without the constraints' port drivers. The
       partition's model is written with ``scan_en`` free and its scan setup
       checks kept, so that it holds the scan arcs beside the functional ones
       and each arc is the worse of ``func`` and ``shift``. In ``func`` the
       top's case analysis on ``scan_en`` chooses the mode, and in ``shift``,
       where ``scan_en`` is free, every arc is timed.
   * - Liberty, shift
     - ``ivfs_top_shift_CORNER.lib`` for SS, TT and FF, written from the same
       routed database and parasitics as the functional model, with both
       clocks at 10 ns and both enables free. It holds the setup and hold
       arcs of ``scan_in``, ``scan_dma_in``, ``scan_en`` and ``scan_dma_en``
       to the block's flops, the clock-to-output arcs of ``scan_out`` and
       ``scan_dma_out``, each enable's path through the port isolation to
       the valid and ready outputs and ``reg_ack``, and the arcs of every
       functional port at the shift clock. Each arc refers to the clock pin
       whose tree reaches its register, so the register port's arcs refer to
       ``reg_clk``. Time it with ``ivfs_top_shift_CORNER.sdc`` and the bounds
       in ``ivfs_top_shift_resets_CORNER.sdc``. It does not contain the
       block's internal paths (the chains' shifts from flop to flop and the
       capture paths inside the block), which the block's sign-off and flat
       timing time.
   * - Verilog
     - The netlist without the physical cells (taps, fillers, decaps), and
       one with them and their supply connections
   * - SPEF
     - SS, TT and FF, of the routed block
   * - SDC
     - ``func`` and ``shift`` at each corner, in two files.
       ``ivfs_top_MODE_CORNER_reference.sdc`` keeps each budget's reference
       register pin, as the block's own constraints give it.
       ``ivfs_top_MODE_CORNER.sdc`` has every reference resolved, so that the
       budgets are plain numbers, and it is the contract for your budgets
       with the Liberty model or the netlist (see Port budgets). Each
       ``shift`` file begins with the worst setup paths of each shift enable
       at its corner (see Scan test).
   * - Port bounds
     - ``ivfs_top_resets_CORNER.sdc`` for SS, TT and FF, the bounds of
       ``rst_n``, ``reg_rst_n`` and ``dma_rst_n`` at the block's pins, to be
       read with the Liberty model and the plain-number SDC. It applies to
       every instance of ``ivfs_top`` in your design.

The kit has one extraction model, so the three SPEF files hold the same
values. Sign-off read 175.5 pF of wire capacitance at the top at every corner
(S28).

The block uses all three of the kit's threshold voltages. Its netlists hold
the H trunk's four ``BUFx12f_ASAP7_75t_SL`` cells beside the RVT and LVT
cells, and the merged GDS holds their layout, taken from the kit's SLVT cell
library. The block's Liberty models and abstracts need no cell library, but a
flow that reads the block's netlist, times it flat or merges its layout again
needs the kit's SLVT library beside the RVT and LVT ones. That is the LEF
``asap7sc7p5t_28_SL_1x_220121a.lef``, the GDS ``asap7sc7p5t_28_SL_220121a.gds``
and the Liberty ``asap7sc7p5t_INVBUF_SLVT_CORNER_nldm_220122.lib.gz`` for SS,
TT and FF, which ``make views`` reads as well. Your chip's DRC will see the
SLVT layer at these four cells.

The Liberty's arcs carry the corner's delays without the block's 5% derate,
as a cell's arcs do. Give the block's model the derates that you give your
own cells. Each view is read back by the same target, and it fails on a
damaged view. The read-back holds the model to flat timing within 5 ps at
every port, at SS and FF, in setup and hold, at both levels, with the reset
pins timed by their bounds file. It also fails on any negative port slack,
under the plain-number SDC with the model and under each SDC file with the
netlist.

On the databases of S28 the partition's model in a wrapper agrees with flat
timing of the netlist within 3.01 ps (``code_data[142]``, setup at SS). The
top's functional model agrees within 1.47 ps at every port (``scan_out[24]``,
hold at SS), and its shift model within 3.21 ps (``scan_out[6]``, setup at
SS). The ports that ``reg_clk`` clocks read within 1.0 ps (``reg_rdata[14]``,
setup at SS), because the first stage of the ``reg_clk`` chain stands beside
the pin and the pin's net does not carry the wire up the channel (see Clock).
In S19, with 224 um of wire on that net, the model read these ports up to
14.7 ps away and the read-back failed there. The partition stands its port
buffers at their pins, so that each pin's net carries little wire, which a
model can only lump as a load. In run S25, with input buffers up to 46 um from
their pins, the partition's model read ``code_data[176]`` 5.35 ps from flat
timing and the read-back failed. On S28's databases every step of ``make
views`` passed::

  [views-timing] ivfs_group PASS SS setup model inputs: model minus flat: -3.01 ps (code_data[142]) to +0.12 ps (fill_data[49]) over 436 ports (allowed -5.0 to +5.0 ps)
  [views-timing] ivfs_top shift PASS SS setup model outputs: model minus flat: -3.21 ps (scan_out[6]) to -0.20 ps (rdreq_addr[20]) over 690 ports (allowed -5.0 to +5.0 ps)
  [views] every step passed

The read-back also times the top's own constraints on the layout, which
times the partitions by their model, and on the flat netlist, which times
their gates. Paths into a partition differ there by the partition model's
error, so that comparison allows the partition model's 5 ps tolerance. Every
input of the top reads within 0.17 ps in that comparison (``scan_in[22]``,
hold at SS, S28), where in S22 the partition's ``scan_in[4]``, whose net
carried about 60 um of wire to its input buffer, read up to 2.9 ps apart.

The top buffers each partition's scan output beside the partition's pin. The
partition's model lumps the load at that pin, and on the databases of S15,
release 1.2's layout, it read the top's long wire behind the pin 5.55 ps late
at ``scan_out[16]``. The top's scan outputs read within 3.21 ps in S28 (see
above).

Estimates
---------

The memories are the kit's fakeram macros. Each has a single timing model,
at TT (0.7 V, 25 C), which the views and sign-off use at every corner. The
constraints derate the memories by 10% instead of 5% for this. Every delay
through a memory at SS or FF is therefore an estimate, and so is every slack
on a path that starts or ends at one (reghin-ivfs, section Targets and
results).

The memories' power is an estimate too. Sign-off adds a fixed figure for each
macro (3 mW for each partition memory and 5 to 6 mW for each band memory) to
what the models give. Of the block's 1,225 mW with the DMA bus full (I6),
about 1,020 mW are memory power (4 x 229.4 mW and 102.3 mW, S28), so the block's
power and its IR drop rest mostly on these estimates.

The fakeram macros have no layout in the kit. The merged GDS draws them from
their LEF abstracts, and sign-off's DRC took them from their LEF pins at
both levels (S28). Your memories must replace them in the GDS, and any
change in their timing or power changes the figures above. Each macro
stands behind one wrapper, so the change is made in one place at each level
(Specification, section Memories).

Open items
----------

* The partition's sign-off reads +17.5 ps of setup at SS
  (``code_data[245]`` to ``code_data_q[245]``), 2.5 ps under the 20 ps that
  the partition keeps for the top, while sign-off's own limit of 0 ps is met
  (S28). Its input buffers stand at their pins, so the wire to each input
  register lies behind the buffer. The partition's own layout ends its route
  at +20.7 ps of setup in its count (S28). The path carries five hold
  buffers that keep its hold at FF, and a 24 ps setup margin in the route
  gave +17.3 ps (trial G15).
* The route ECO reads the functional constraints before it extracts the
  wires, so its first repair counts the port budgets from a register chosen
  without wires, at both levels. The final step's hook had the same fault
  and extracts first now.
* The ``shift`` paths from ``scan_en`` run through serial chains of up to
  59 buffers, because the layout buffers the enable's net with no setup
  requirement (see Scan test). The delay to the partitions' registers is
  5,320 ps at SS with +487.5 ps of slack (flat, S28).
* ``dma_east_ready`` keeps its margin only through the final swaps. The
  route's repair left it 37.6 ps short of its tightened budget (S28), since
  it reaches the enables of the east stage's 512 output registers through
  ``OAI322xp33`` cells into RVT scan registers, which no repair changes. It
  keeps +25.9 ps under the contract and +24.6 ps in flat timing only after
  the LVT swap of its port buffer and of the registers at the far end of its
  paths.
* Five mutant survivors are neither killed by a test nor proved
  equivalent in S28: partition #22 and #104 and top #26, #91 and #106, as
  sign-off drew them. Partition #22 changes when the drain may start, and
  the testbench's lengths test catches it on the main branch. Each is argued to be unobservable at the ports. A sixth,
  top #90, is proved equal at the ports of the drain. The equivalence tool
  gave no verdict on the lane 2 mutant and the heap count when they were
  tried, and the others were not tried by proof.
* The memories are the kit's fakeram macros, with a single typical timing
  model and no layout, so every timing figure through a memory and the
  block's power and IR drop are estimates (see Estimates).
* Sign-off's DRC samples windows of the die, and the markers of the rules
  that the kit's stock blocks break too are not judged. Your DRC of the chip
  will see them. In S28 the partition's deck ran on 128 of its 638 windows
  and left 83,702 markers in 11 stock rules unjudged, and the top's deck ran
  on 744 of its 3,717 windows and left 449,749 markers in 15 stock rules
  unjudged. No further draw of ``make drc-draws`` was run on S28's layouts.
* Sign-off times the top with the partitions' Liberty views, and each
  partition on its own (partition +17.5 ps setup at SS and +9.2 ps hold at
  FF, top +26.8 ps and +8.4 ps, S28). Only the project's flat timing times
  both levels together (+17.9 ps setup at SS, +8.35 ps hold at FF, flat,
  S28).
* Sign-off read the slew at the end of a long scan net 1.48 times higher
  than the layout in S27, so the route now keeps every slew under 200 ps in
  the layout's count. Sign-off reads the worst pin at 299.7 ps at SS
  (``rebuffer13512/A``), 20.3 ps inside the 320 ps limit (S28).
* The list time of 1,100 cycles holds up to a memory round trip of 131
  cycles with returns in order, where the slot turn leaves 4 cycles for
  anything else, well short of the 1,000 cycles that the Interface document
  allows. At 141 cycles every draw took 1,176 cycles (run L5, see Memory
  round trip).
* The block has 480,305 cells as placed (S28), 107,609 in each partition
  and 49,869 in the top's own level, 69% over the first estimate of about
  285,000. Of these, 18,452 are hold buffers, 1.87% of the block's cell
  area. They are in every figure here already.
* The block's sign-off, the layout and the project's flat timing read the
  output budgets with a credit on the block's own clock path, which your chip
  does not give. The plain-number constraints are the contract, and under
  them the worst port is ``dma_east_ready`` at +25.9 ps at SS, and the worst
  output is ``probe_ready`` at +40.7 ps (S28, see Port budgets).
