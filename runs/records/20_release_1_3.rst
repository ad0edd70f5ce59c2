Release 1.3, shift isolation in the RTL
=======================================

Release 1.2's gates held the handshake outputs low only while an enable was
high. When the enable fell they opened at once, while the flops behind them
and the scanned copies of the synchronizers' last stage still held shifted
state, and a reset asserted before the fall reached those flops only at the
next edge. Release 1.3 moves the isolation into the RTL, holds each side's
outputs from the enable's rise until that side's reset has been released
after the fall, times ``scan_en`` in the top's sign-off with one scan clock,
and lays out both levels again with the margin fixes of the specification.

RTL and testbench
-----------------

Each edge of the top has an ``ivfs_port_isolation`` block with one unscanned
flop (``u_isolate``), set at every edge while the enable is high and cleared
at the first edge with the enable low at which the unscanned last stage of
the side's synchronizer shows the reset (Specification, section Shift
isolation). The ECO's patches, its stage, its sign-off configuration and its
make targets left main. Release 1.2 stays buildable from ``2c66bf4``.

The testbench follows each side of a shift from the enable's rise through its
reset to the first transfers after it, at every ``clk`` edge and every
``reg_clk`` edge for ``reg_ack``, with the neighbours' valids and readies
random throughout and both clocks at 10 ns while an enable is high. Nine
shifts (each enable alone and both, each with the reset before the fall,
after it, and inside the shift, which must leave the side closed until a
second reset) run at the end of ``reset_others`` in sign-off's bench and as
``+test=shift`` in the simulator. Each shift is entered with a valid waiting
(``rdreq_valid``, ``result_valid``, ``dma_east_valid``, or ``reg_ack`` with
``reg_req`` held), which must fall within 10 ps with no transfer counted.
Sign-off's design check allows 12 bench runs, so the shifts live inside
``reset_others``.

On release 1.2's RTL (``2c66bf4`` with its ``eco/rtl.patch``) the shift run
fails in its second shift::

  BENCH FAIL DMA output high after scan_dma_en fell, before dma_rst_n (dma_west_ready 1 dma_east_valid 1)

and with that shift taken out of a copy of the bench, at the engine::

  BENCH FAIL engine output high after scan_en fell, before rst_n (probe_ready 1 fill_ready 1 rdreq_valid 0 rdresp_ready 1 result_valid 1)

``make isolation-mutants`` runs the shift run on 19 copies of the RTL that
each lack one part of the isolation, after a pass on the unchanged copy.
Every copy fails, with these lines (the port named in each):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Mutant
     - Failing line
   * - A port's gate removed (``*_open`` to ``*_live``), each of the five
       engine ports
     - ``engine output high 10 ps after scan_en rose (<port> 1, others 0)``
   * - ``reg_ack`` without its gate
     - ``reg_ack high while scan_en is high``
   * - ``dma_west_ready``, ``dma_east_valid`` without their gates
     - ``DMA output high 10 ps after scan_dma_en rose (<port> 1)``
   * - A port's hold after the fall removed (gate on the enable kept), each
       engine port
     - ``engine output high after scan_en fell, before rst_n (<port> 1)``
   * - ``reg_ack``'s hold removed
     - ``reg_ack high after scan_en fell, before reg_rst_n``
   * - The DMA ports' holds removed
     - ``DMA output high after scan_dma_en fell, before dma_rst_n (<port> 1)``
   * - ``port_open`` ignores the isolation flop
     - ``DMA output high after scan_dma_en fell, before dma_rst_n (dma_west_ready 1 dma_east_valid 0)``
   * - ``port_open`` without the enable
     - ``engine output high 10 ps after scan_en rose (probe_ready 1 ... rdreq_valid 1 rdresp_ready 1 ...)``
   * - One synchronizer stage short at the ports
     - ``engine output high at clock edge 3 after rst_n rose (... rdresp_ready 1 ...)``

The hold of ``dma_east_valid`` fails only with a stalled neighbour, since a
random ready empties the east stage before the fall, so one shift stalls
that ready on purpose. A mutant that changes the isolation flop only for a
reset released within three edges before the fall survived and was dropped.
That window opens the side on logic that a reset of one or two cycles has
cleared, and the Interface document (section Test) now requires the reset to
last its minimum length after the fall. RTL simulation never shifts a chain,
so the scrambled state after a real shift is seen only in sign-off's gate
simulation, and no release close to an edge (the fourth-edge case) is run.

The top's mutant draw on the new RTL keeps the five survivors of release 1.2
(bench 16 of 16, mutants 2 of 2, coverage 5 of 5); the directory survivor is
now #26.

Shift mode at the top
---------------------

The top's shift constraints put one 10 ns clock on ``clk`` and ``reg_clk`` and
leave both enables free, so sign-off times ``scan_en`` without a cut or a
bound between clocks, and the register port's crossings are declared for
``func`` alone. On the placed top without a correction, the ``reg_clk``
registers arrived at 157.3 ps (SS) and 101.0 ps (FF) against the top's
618.3 and 385.4 ps, and shift hold missed by 430.3 ps at SS on request data
into the register file. The tree step now puts a chain of 22 ``BUFx12f``
cells 10 um apart between the ``reg_clk`` pin and its tree, fitted at SS and
FF, and moves the tree's root beside the chain's last stage. In N1 the root stayed at the pin, so the clock ran up the channel and back
down, and ``reg_clk`` came 32 ps late at FF in sign-off. After the chain,
308 hold buffers closed the shift paths (most on ``reg_rdata`` and the
register file's address and data registers). Each enable is split at its
port buffer into a tree buffer for the SE pins and the partitions and a feed
buffer for the isolation logic.

.. list-table:: Top trials N1 and N2 of the shift constraints (sign-off on each trial's own layout)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Release 1.2
     - N1
     - N2
   * - Func setup, SS (ps)
     - +19.7
     - +25.6
     - +26.9
   * - Func hold, FF (ps)
     - +5.4
     - +2.8
     - +3.8
   * - Shift hold, SS / FF (ps)
     - not timed
     - +35.7 / +3.4
     - +38.5 / +3.8
   * - ``scan_en`` setup, SS / FF (ps)
     - not timed
     - +1,259 / +1,574
     - +1,291 / +1,590
   * - Mean arrival ``clk`` / ``reg_clk``, SS (ps)
     -
     - 613.1 / 633.9
     - 606.5 / 611.3

N2's hold sat under 5 ps because the top still repaired hold with a
2 ps margin, which the margin work below raised to 5 ps.

Margins
-------

Partition. Keeping repair cells off the input pin nets alone read +9.0 ps of
setup (trial G1). The global routes put the drain's output registers about
15 ps later at FF than extraction does, and hold repair there added about
2,200 buffers for misses that were not real, so the global-route step now
repairs setup only (+12.0 ps). The route step's hold repair padded ends that
already met the margin, which took setup from 27.0 to 10.6 ps, and it now pads
only the ends that miss (+22.8 ps, hold +4.9 ps). A 7 ps shift-mode hold
margin gave +6.1 ps of hold, and a 20 ps setup floor at the route step
+24.1 ps of setup (trial G2, the layout that S19 rebuilt).

Top. A column 4 um wide along the H trunk is kept free of cells. Placed by
geometry alone, the trunk sat over a VSS M5 strap whose stacks to M8 closed
M6 and M7, so the router led ``htree_trunk_1_out`` down to M5. The trunk's
buffers now stand midway between two M5 straps and the arms midway between
two M8 straps. A 75% cut of M7 capacity over the trunk made it worse, because
the cut also took capacity from the trunk itself. The route stages stop when
an H net runs below M6 beyond its pin stubs. Dropping the port share of
``SETUP_SLACK_MARGIN`` (40 to 10 ps) with 30 ps at the inputs left
``dma_east_ready`` at +11.0 ps in flat timing (trial M1), and 45 ps with 85 ps
at the outputs met every target on the trial layout (M2: insertion 564.7 to
624.8 ps, sign-off setup +34.1 ps and hold +5.9 ps, flat port paths
+24.4 ps). The reset pins are
bounded at 500 ps in the layout once the tree stands, since the model of the
new RTL otherwise carried a recovery arc at ``dma_rst_n`` that the bound at
the pin counted a second time (69 ps below flat timing).

Shift model
-----------

``make views`` writes a ``shift`` Liberty of the top at each corner and reads
it back. On release 1.2's layout the read-back passed 47 of 48 items: each
partition's ``scan_out[0]`` drove 31.7 fF of top wire, which the partition's
model lumps at the pin, so the model read 5.55 ps late at ``scan_out[16]``
at SS. The top now buffers each partition scan output beside its pin. With
one clock on both pins the model related every register-port arc to ``clk``
and read up to 46.6 ps worse than flat timing, so the model session gives
``reg_clk`` its own clock with the same waveform.

Release candidates
------------------

S16 (``1c1bd07``) rebuilt both levels cleanly. Two of the project's steps
failed:

* ``port-budgets``: ``dma_east_ready`` had 15.9 ps of setup slack against
  20. The route repair had left that input 18.9 ps short of its tightened
  budget, through 160 ps of buffers to 512 enables.
* ``htree-layers-test``: the check passed its damaged copy. The test's
  damaged net carried 21 um of M3 and M5 that started at its pins, and the
  check counted a whole shape that touched a pin's reach as a stub. It now
  counts only the part of a shape beyond the reach, and its test damages a
  net with one load.

S16 was stopped during the partition's sign-off. A trial in a used build with
55 ps at the inputs (A1) met the port target, but a clean run of that setting (S17,
``a1c0886``) placed differently, its route repair ended 40.7 ps short, and
the H's first trunk net ran 26.3 um on M3 and 6.4 um on M5, which the
corrected layer check stopped. The input margin went back to 45 ps, and the
final report now swaps the input buffer of each port still 10 ps short of its
tightened budget to its LVT twin, which has the same footprint and needs no
new routing, while its hold keeps 10 ps. On S16's routed layout that swapped
``dma_east_ready``'s buffer alone and took it to +26.6 ps in flat timing
(W1). A1's placement was byte-equal to S16's, so the setting given on make's
command line there had reached only the later stages, while S17, with it in
the configuration, placed differently. S18
at ``63d3edc`` stopped after 3 minutes on a full disk, which further DRC
draws beside it had filled.

RELEASE_RUN_PLACEHOLDER
