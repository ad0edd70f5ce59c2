The top's hold buffers and port budgets on the four-cycle partition
===================================================================

On the partition with four-cycle heap banks (trial G12, commit ``9066cb1``)
the top passed sign-off's routed checks but missed two of the project's own
targets (trial T7): its hold buffers took 7.11% of its cell area, over the
7% of requirement 6, and flat timing read ``dma_west_valid`` and
``dma_west_data`` at +9.0 ps and ``dma_east_ready`` at +14.8 ps, under the
20 ps that the project keeps at the top's ports. Trials T8 to T12 rebuilt the
top on the same partition views from the tree step or from placement.

Cause
-----

T7's hold buffers were traced from each buffer chain to its first other load.
Against release 1.4's top (S22) the west DMA stage had 2,184 of them against
932, and the stream buffer 1,096 against 627. The tree step closed hold on
placement estimates with +1.4 ps at worst, and the repair after global
routing then found 547 ends short, the worst ``u_dma_west.capture_data[415]``
at -33.5 ps, and added 2,990 hold buffers. The routed layout then read those
ends well over their margin::

  u_dma_west.capture_data[109], hold at FF     placement  global routes  extracted (T7)
  clkbuf_2_0__f_htree_branch_out/Y              34.5 ps    56.5 ps        36.3 ps
  slack                                         +20.3 ps   -19.7 ps       +30.8 ps

The net into that buffer, ``clknet_leaf_0_htree_branch_out``, drives the
west half of the top's register tree and one partition's fill clock gate. Its
global routes ran partly on M2 to M5 (guides on every layer from M1 to M7),
and the detailed router laid it on M6 (130.7 um) and M7 (57.8 um), with its
wider rule. The estimate on the global routes gave 33.0 fF of wire, and
extraction 25.1 fF. Every register behind that net therefore read about
25 ps late at FF on the global routes, and every DMA input there was padded
for it. At SS that padding is 1.6 times longer, which took the DMA inputs'
setup budget. The partition met the same effect at its drain in release 1.1
and repairs only setup on its global routes.

``rdreq_ready`` and ``dma_east_ready`` reach the enables of a whole output
stage. In the layout's count they ended at -9.8 and -9.5 ps of their
tightened budgets, and flat timing, whose reference register lies in a
partition, read them 24 ps lower than the layout (launch clock 665.9 ps late
at SS against 642.0 ps), at +11.2 and +11.5 ps. The final report's LVT swap
took only inputs under -10 ps and with 10 ps of hold before the swap.

Fix
---

The repair after global routing at the top times the wires on placement
estimates (``GRT_REPAIR_ESTIMATE``), which price the tree's nets on M6 and M7
and came within 2 ps of extraction on the net above. The swap of short input
buffers to LVT takes every input with negative slack in the layout's count
(``PORT_SWAP_SLACK`` = 0) and takes a swap back where hold falls under the
layout's 5 ps margin after it (``PORT_SWAP_HOLD_MARGIN``).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change from T7
     - Top hold share
     - Port budgets under 20 ps (flat, SS)
     - Flat timing
   * - T7
     - none
     - 7.11%
     - dma_west +9.0, dma_east_ready +14.8
     - pass
   * - T8
     - repair after global routing on placement estimates
     - 5.37%
     - rdreq_ready +11.2, dma_east_ready +11.5
     - pass
   * - T9
     - T8, a BUFx12f at each ready input, pin nets kept from repair
     - 4.30%
     - rdresp -2.6, fill -1.8, dma_west +1.3, dma_east_ready +8.3, result_ready +12.2
     - SS setup -2.57 ps
   * - T10
     - T8, BUFx12f at each ready input, LVT swap under 0 ps
     - 4.32%
     - dma_west +5.4, fill +10.6, dma_east_ready +17.0
     - pass
   * - T11
     - T8, LVT swap under 0 ps
     - 5.37%
     - dma_east_ready +11.5
     - pass
   * - T12
     - T11, hold checked after the swap against 5 ps
     - 5.37%
     - none (worst dma_east_ready +21.2)
     - pass

T8's repair on global routes added no cell (its setup repair was taken back
as a whole), and its route ECO started at -65.4 ps of setup in the layout's
count with a TNS of -5,789 ps, against -17,744 ps in T7, and added 2,688
cells. In T9 the untouchable pin nets moved each input's hold padding behind
its port buffer, where delay cells drove the wire into the band
(``rdresp_data[206]`` through two ``HB1xp67`` of 108 and 131 ps at 8 fF), so
that change was dropped. T9 and T10 also placed the top anew, and their port
paths moved by 10 to 30 ps either way, so the stronger ready buffers were
not kept either. T11 and T12 lay out exactly as T8, and only the final
report's swap differs::

  pre final: dma_east_ready buffer input514 to BUFx4f_ASAP7_75t_L, setup -9.5 ps, hold 8.8 ps before and 6.4 ps after
  pre final: rdreq_ready buffer input1309 to BUFx4f_ASAP7_75t_L, setup -9.8 ps, hold 46.5 ps before and 43.8 ps after

T12's top passed sign-off's slack check at +24.2 ps of setup and +6.9 ps of
hold (T7: +18.1 and +6.9), with 5,448 hold buffers (411.1 um2 of 7,655.7
um2), and every port group kept 21.2 ps or more in flat timing. Release run
S25 built the same layouts from a clean clone of ``41ab3c7``.

Not run on the trials: sign-off's other checks (DRC, LVS, IR drop, clocks),
which S25 runs.
