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

Release run S19
---------------

``make signoff`` ran from a clean clone of ``63d3edc`` with an empty build
folder and a copy of the locked limits beside it, from 03:17:00 to 05:01:26
UTC (1 h 44 min), and was recorded with ``--record`` (runs/signoff.csv). Its top
placement is byte-equal to S16's, and its route step reported the same repair
as S16's before the final report swapped ``dma_east_ready``'s buffer::

  route eco: after  setup WNS  -20.4 ps, TNS -1082.0 ps, hold WNS   11.3 ps, 0 violations, 69832 cells
  pre final: dma_east_ready buffer input560 to BUFx4f_ASAP7_75t_L, setup -15.2 ps, hold 10.1 ps before
  htree layers: 11 nets of the H checked on their wires, 0 over the allowance below M6 beyond the pin stubs

Sign-off::

  SIGNOFF PASS ivfs_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ivfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  [signoff] every step passed

Every project step passed (build/signoff_steps.txt):

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Step
     - Time (s)
     - Line
   * - ``signoff-ivfs_group``
     - 2,312
     - ``SIGNOFF PASS ivfs_group: 28 passed``
   * - ``equiv-final-group``, ``equiv-final-top``
     - 199, 204
     - ``equivalence: ivfs_group: equivalent`` (26.18 s of proof),
       ``equivalence: ivfs_top: equivalent`` (8.97 s)
   * - ``scan-shift-ivfs_group``, ``scan-shift-ivfs_top``
     - 34, 54
     - ``scan-shift ivfs_top: PASS`` (37 chains and the DMA stages' 4)
   * - ``four-state-ivfs_group``, ``four-state-ivfs_top``
     - 14, 15
     - pass
   * - ``flat-timing``
     - 75
     - ``flat: func SS setup 12.51``, ``flat: func FF hold 7.25``,
       ``flat: shift SS setup 673.51``
   * - ``clock-targets``
     - 4
     - ``clock: SS: insertion 575.6 to 632.1 (at most 650)``, ``skew in
       u_group0 54.5``, ``skew over the block 56.5``, ``tap spread 0.3``
   * - ``port-budgets``
     - 17
     - ``every group of ports has at least 20.0 ps of setup slack``:
       ``rdreq_ready`` 24.1, ``rdresp_data[177]`` 26.4, ``dma_east_ready``
       26.6, ``probe_ready`` 66.4
   * - ``hold-share``
     - 13
     - ``ivfs_group ... 1.45%``, ``ivfs_top ... 6.33%``, ``block ... 1.99%``
   * - ``slvt-share``
     - 11
     - ``0 SLVT of 453380 cells, 0.00%``
   * - ``cell-classes``
     - 51
     - ``placed 100,169 52,704 453,380``; ``hold 2,724 6,064 16,960``
   * - ``mutant-proofs``, ``isolation-mutants``, ``htree-layers-test``
     - 14, 30, 1
     - pass; 19 of 19 isolation mutants fail the shift run; the layer check
       fails its damaged guides and wires

The shift enables in flat timing::

  flat: shift SS setup scan_en to registers: slack 1840.38, delay 3962.57, to u_group0/g_lane[1].u_lane.catch_data[7][20]$_DFF_P_/SE
  flat: shift SS setup scan_en to ports: slack 1185.44, delay 700.37, to reg_ack
  flat: shift FF hold scan_en to registers: slack 71.16, delay 144.14, to u_register_isolation.u_isolate/D
  flat: shift SS setup scan_dma_en to ports: slack 965.09, delay 923.44, to dma_east_valid
  flat: shift FF hold scan_dma_en to registers: slack 178.89, delay 242.17, to u_west_isolation.u_isolate/D

In the top's sign-off, the worst paths are ``u_stream_buffer.used[122]`` to
a stream buffer memory at SS (setup +22.9 ps, build/signoff/ivfs_top/timing/func/SS/setup.rpt),
``last_word`` to ``u_register_file.data_q[6]`` at FF (hold +11.3 ps, in both
modes) and ``scan_en`` through ``scan_en_feed_buffer`` to ``reg_ack`` at SS
in ``shift`` (+1,277.2 ps). The partition's are +24.1 ps and +6.2 ps. IR drop
at the top is 1.28% on VDD (8.99 mV) and 1.10% on VSS (7.71 mV), and 0.26% in
the partition (1.80 and 1.83 mV). Power at the typical corner is 261.4 mW a
partition and 1,190.7 mW for the block with the DMA bus full (``figures:
... power_mw=1190.7``). Sign-off's DRC judged 744 of the top's 3,717 windows
and 128 of the partition's 638, with no marker beyond the rules that stock
blocks break (447,159 and 78,577 markers in those rules).

DRC draws
---------

``make drc-draws`` ran for the partition alone, with seeds 1 and 2 at two
jobs each, one after the other beside the release run. Seed 1 ran on a build
whose partition DEF is byte-equal to S19's (the GDS differs only in its
header dates) and seed 2 on S19's build:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
     - Markers in stock rules (not judged)
     - Time (s)
   * - Partition, seed 1
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 76,448
     - 2,442
   * - Partition, seed 2
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 81,427
     - 2,380

Views
-----

``make views`` on S19's databases took 700 s and passed every step but the
timing read-back of the top, which passed 36 of 44 items::

  [views-timing] ivfs_top FAIL SS setup model outputs: model minus flat: -14.70 ps (reg_rdata[27]) to -0.29 ps (rdreq_addr[10]) over 649 ports (allowed -5.0 to +5.0 ps)
  [views-timing] ivfs_top FAIL SS setup model inputs: model minus flat: -0.22 ps (fill_data[225]) to +11.45 ps (reg_addr[8]) over 1104 ports (allowed -5.0 to +5.0 ps)
  [views-timing] ivfs_top PASS SS setup budgets flat: worst port slack 24.62 ps at dma_east_data[334]
  [views-timing] ivfs_top PASS SS setup budgets model: worst port slack 23.97 ps at dma_east_data[334]
  [views-timing] ivfs_top PASS FF hold budgets flat: worst port slack 10.59 ps at dma_east_ready

Each of the eight failing items is the register port's pins, at SS and FF in
setup and hold, and every other port reads within 0.9 ps. Since the clean
copies fail, the bad-input test of the top stops, and make did not go on to
the shift read-back, which was run by hand on the same reports: 40 of 48
items pass, the same register-port pins fail, and ``scan_out`` reads within
0.21 ps after the partition scan outputs' buffers::

  [views-timing] ivfs_top shift FAIL SS setup model outputs: model minus flat: -14.70 ps (reg_rdata[27]) to +0.21 ps (scan_out[23]) over 690 ports (allowed -5.0 to +5.0 ps)

The model reads the register port's clock about 12 ps late at SS: its inputs
read better and its outputs worse, and hold the other way. The ``reg_clk``
pin sits at (280.08, 0.25) um and the chain's first stage
``reg_clk_delay_1`` at (290.47, 224.37) um, so 224 um of wire lies on the
pin's net before its first cell, and a model lumps a pin's net as one load
without its resistance (the reason for the read-back's 5 ps tolerance, in
flow/views.mk). A chain stage or a buffer beside the pin would keep that wire
behind a cell, as the partitions' scan outputs now do. It was found after
the run and has not been laid out (signoff/pending
``ivfs_top_views_register_port``). The register port's budgets keep over
1,390 ps of slack.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - S15 (release 1.2)
     - S19 (release 1.3)
   * - Partition setup / hold, sign-off
     - +13.7 / +6.7 ps
     - +24.1 / +6.2 ps
   * - Top setup / hold, sign-off
     - +19.7 / +5.4 ps
     - +22.9 / +11.3 ps
   * - ``scan_en`` in the top's sign-off
     - held at 1
     - timed, +1,277.2 ps at SS to ``reg_ack``
   * - Clock insertion at SS (flat)
     - 585.1 to 643.5 ps
     - 575.6 to 632.1 ps
   * - Skew in a partition / over the block
     - 48.4 / 58.4 ps
     - 54.5 / 56.5 ps
   * - Tap spread
     - 3.0 ps
     - 0.3 ps
   * - Flat timing, func setup SS / hold FF
     - +22.4 / +5.3 ps
     - +12.5 / +7.3 ps
   * - Flat port paths, worst
     - +22.4 ps
     - +24.1 ps
   * - Contract, worst port at SS
     - -0.10 ps (``dma_east_valid``)
     - +24.62 ps
   * - Hold buffers partition / top / block
     - 1.46 / 4.71 / 1.82%
     - 1.45 / 6.33 / 1.99%
   * - Top IR drop VDD / VSS
     - 1.10 / 1.07%
     - 1.28 / 1.10%
   * - Cells as placed
     - 451,780
     - 453,380

The flat func setup fell from +22.4 to +12.5 ps, inside the top and away
from the ports, after the top's setup repair margin went from 40 to 10 ps.
The top's hold buffer share rose with the shift hold repair behind the
``reg_clk`` chain.

Not run
-------

* The top's further DRC draws (``make drc-draws`` with the top's seeds), which
  take about 100 minutes each and 20 GB or more beside a sign-off: the
  session had no room for them after the release run. The partition's seeds 3
  and 4 were not run either.
* A first attempt at two partition draws beside the release candidate S18
  filled the disk and stopped both.
* The fix of the register port's model miss (a chain stage beside the
  ``reg_clk`` pin) was not laid out.
