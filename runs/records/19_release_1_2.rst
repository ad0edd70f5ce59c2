Release 1.2, shift isolation ECO
================================

Release 1.1 let the handshake outputs follow scanned flops during a shift,
because the reset synchronizers hold their resets inactive while ``scan_en``
is high. Release 1.2 holds every valid and ready output low while its own
shift enable is high, as a functional ECO on release 1.1's routed top. The RTL
and the layout scripts of release 1.1 stay as they were, and make rebuilds its
database unchanged: run S15's rebuilt top DEF is byte-equal to S14's.

RTL and bench patches
---------------------

``eco/rtl.patch`` changes ``rtl/top/ivfs_top.sv`` in a copy: each of the
eight outputs comes from an internal wire, and each port is that wire ANDed
with the inverted enable (``scan_en`` for ``probe_ready``, ``fill_ready``,
``rdreq_valid``, ``rdresp_ready``, ``result_valid`` and ``reg_ack``,
``scan_dma_en`` for ``dma_east_valid`` and ``dma_west_ready``). The units
inside see the same signals as before. ``eco/bench.patch`` adds three shifts
of 200 cycles to the existing ``reset_others`` run, with traffic going on:
the DMA chains alone, the engine's chains alone in mid-drain with a register
read in flight and random DMA traffic, and both. A monitor checks the eight
outputs low at every edge while their enable is high, and during the engine's
shift the DMA checker saw 64 words pass in order with none lost. The resets
follow each shift, and a last batch runs the normal end checks.

On the patched sources the twelve runs pass (sign-off's bench, 16 of 16
items, and the simulator's ``reset_others`` after 34,067 cycles). On release
1.1's RTL with the bench patch alone, the run fails::

  [ivfs_tb] shift for 200 cycles from cycle 27456, scan_en 0 scan_dma_en 1
  [ivfs_tb] 22898.721 ns: handshake output high during scan_dma_en (dma_west_ready 1 dma_east_valid 1)
  BENCH FAIL handshake output high during scan_dma_en (dma_west_ready 1 dma_east_valid 1)

With only the two DMA gates applied it fails at the engine's shift instead
(``probe_ready 1 fill_ready 1 rdreq_valid 0 rdresp_ready 1 result_valid 1
reg_ack 0``), and with any one of the eight gates removed it fails naming that
output. The mutant draw put no mutant in the new gates, and it kept the five
survivors of release 1.1.

ECO stage (trials F1 to F3)
---------------------------

``make eco-top`` runs flow/ivfs_top/eco.tcl on release 1.1's ``6_final.odb``
as the layout variant ``eco``, then the flow's final report and GDS merge.
Each AND gate and inverter take the place of filler cells next to the port's
buffer, and only the nets whose pins changed are routed again, in about a
minute. The commit messages of the ECO stage call these trials E1 to E3.

* F1 fed each inverter from the nearest net of the enable's buffer tree. The
  north ports' nearest net lay 132 um away, and that branch took the tree
  buffer over the slew limit (``u_shift_isolation_rdreq_valid_enable/A``,
  322.8 ps against 320 ps at SS). A repeater at the tree mended it (F2,
  17 cells, electrical 13 of 13).
* F2 then met the shift constraints that time both enables from their pins.
  A path from an enable's pin to an output pin has 2 ns at SS, what the 40%
  budgets at both ends leave of 10 ns, and the trees were built for slew
  alone, since the layout times the enables for hold only. A leaf of the
  ``scan_dma_en`` tree at the west column left ``dma_west_ready`` 157 ps
  short in sign-off and 283 ps in flat timing, and the tap on ``scan_en``'s
  input buffer left ``fill_ready`` 0.3 ps short of hold at FF in flat timing.
* F3 takes each tap from the tree nets whose driver lies 40 to 400 ps from
  the enable's pin at FF, and puts a buffer every 150 um on a branch over
  100 um.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - F1
     - F2
     - F3 (release)
   * - Cells added (AND2x2, INVx1, BUFx4f)
     - 16
     - 17
     - 23 (8, 8, 7)
   * - Cells moved
     - 0
     - 0
     - 0
   * - Nets routed again
     - 28
     - 29
     - 36
   * - Router violations
     - 0
     - 0
     - 0
   * - Worst slew on the new nets at SS
     - 322.8 ps
     - within 320 ps
     - within 320 ps
   * - Enable pin to output, setup at SS (flat)
     -
     - -283.5 ps
     - +518.8 ps
   * - Enable pin to output, hold at FF (flat)
     -
     - -0.32 ps
     - +92.4 ps

The frozen check compares the ECO's DEF with release 1.1's and passes on
ports, pins, pin order, outline, clock tree and placement. It leaves filler
cells out, and an ``except`` name that matches no change fails it (F1), so
the 28 fillers that F3 replaces stand in ``eco_changes.txt`` beside the
variant's results. Each AND gate and inverter stand within 4 um of their
port's buffer.

The batches test
----------------

``+test=batches +seed=3`` tripped the testbench's 40,000-cycle watchdog on the
RTL of release 1.0 and release 1.1. The design does not stop. At the watchdog
every read was answered, the probe and fill queues were empty, and the fifth
batch was draining at the 40% ``result_ready`` rate that this test drives
(1,011 of 1,689 words out). With a larger budget the last word leaves at
cycle 41,708 and the run passes, and every result word matches the
scoreboard and the reference model. Seed 3 draws longer lists than seed 1
(214 beats a batch against 146). The seed sweep found a second testbench
fault: seeds 6 and 11 failed at the first read of batch 0, because the test
committed batch 0 before it set 32 lists to length 0, and expected a length
that the design had correctly replaced.

The testbench's drain wait and the ``batches`` watchdog now follow the sum of
the batches' own limits, and the first batch is committed after the empty
lists are set up. The RTL is unchanged, and the twelve runs still pass on
release 1.1's RTL. Every seed below passes with the fixed testbench (cycles at
the end of the run). Poppy and Verilator draw different stimulus from the same
seed, because Poppy skips a ``draw()`` call that is the right operand of a
false ``&&``, so each seed was run in both.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 20 20

   * - Test
     - Seed
     - Poppy, testbench before
     - Poppy, after
     - Verilator, after
   * - batches
     - 3
     - watchdog at 40,001
     - 41,759
     - 32,982
   * - batches
     - 4
     - watchdog at 40,001
     - 40,210
     - 34,920
   * - batches
     - 5
     - 28,099
     - 28,099
     - 29,845
   * - batches
     - 6
     - list 20 read 05eaa1b, expected 2000500
     - 39,265
     - 35,840
   * - batches
     - 7
     - 34,306
     - 34,306
     - 39,639
   * - batches
     - 8
     - 35,922
     - 35,922
     - 33,605
   * - batches
     - 9
     - 36,234
     - 36,234
     - 39,279
   * - batches
     - 10
     - watchdog at 40,001
     - 41,198
     - 36,852
   * - batches
     - 11
     - list 80 read 0a50557, expected 1000140
     - 34,574
     - 35,476
   * - batches
     - 12
     - 33,797
     - 33,797
     - 32,440
   * - random
     - 3 to 5
     - pass
     - 22,050, 31,850, 31,275
     - 28,862, 26,240, 27,690
   * - random
     - 6
     - batch 2 not drained after 40,000 cycles
     - 44,248
     - 39,265
   * - random
     - 7 to 9
     - pass
     - 33,077, 24,583, 31,171
     - 30,458, 28,599, 28,019
   * - random
     - 10 to 12
     - pass
     - 29,182, 32,844, 35,408
     - 27,206, 24,044, 36,854

Views timing test
-----------------

The views timing check's bad-input test had built a passing baseline from
flat timing's values when the check failed the clean copies, which passed a
failing check. It now stops with a plain failure and makes no damaged copy.
On release 1.1's views it passes at both levels, and a clean copy with one
model value moved past the 5 ps tolerance stops it at each level
(``code_data[230]`` at the partition, ``scan_out[8]`` at the top). ``make
views`` now runs it at both levels.

Analysis for the next layout (trial C5)
---------------------------------------

The insertion's growth from S12 to S14 (15.3 ps) is 11.9 ps in the H-tree
and 3.2 ps in the partitions' trees. One trunk net in the channel between the
south partitions, ``htree_trunk_1_out``, was routed 6 um aside and partly on
M5 and M3 (118 um and 2.17 kOhm against 104.5 um and 1.47 kOhm for the next
trunk net). With its parasitics replaced by the next net's, every register
comes 12.2 ps earlier. Trial C5 placed S14's top again with a 4 um column
free of cells along the trunk: the insertion fell from 643.5 ps to 634.1 ps at
SS (flat), and the net still carried 22 um on M5. C5 got no sign-off, DRC,
views, proofs or scan checks. The partition's worst setup path
(``drain_out_ready`` to ``u_drain.spare_word[28]``, +13.7 ps) reads +43.1 ps
in a timing session without the hold buffer that repair put on the pin net.
Both fixes are for the next layout (Specification, sections Top tree and
After the tree), and the ECO changes neither.

Release run S15
---------------

RELEASE_RUN_SECTION

Not run
-------

NOT_RUN_SECTION
