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
the end of the run). The four-state simulator and Verilator draw different
stimulus from the same seed, because the simulator skips a ``draw()`` call
that is the right operand of a false ``&&``, so each seed was run in both.

.. list-table::
   :header-rows: 1
   :widths: 14 10 36 20 20

   * - Test
     - Seed
     - Simulator, testbench before
     - Simulator, after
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

Run S15 was ``make signoff`` from a clean clone of ``2c66bf4`` with an empty
build folder, from 19:57:34 to 21:52:11 UTC (1 h 55 min). It rebuilt release
1.1's layouts in 10 min: the top's ``6_final.def`` is byte-equal to S14's. The
ECO's sources, synthesis and stage took 88 s, and the ECO's ``6_final.def`` is
byte-equal to trial F3's. ::

  SIGNOFF PASS ivfs_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ivfs_top-eco: 29 passed; not applicable: lock, antenna, rebuilt, faults, record
  PASS  frozen       6 of 6 items passed, 292 s
  PASS  goals        4 of 4 items passed: 1048 (at most 1100), 3.6199e+05 (at most 3.62e+05), 23 (at most 23), 0 (at most 0)
  PASS  gatesim      24 of 24 items passed, 705 s
  PASS  drc          3 of 3 items passed, 4115 s
          note: the deck ran on 744 of the die's 3717 windows; --seed draws others
  figures: cells_added=23 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=36

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - S14 (release 1.1)
     - S15 (release 1.2)
   * - Top setup, sign-off, SS
     - +20.0 ps (``rdresp_data[80]``)
     - +19.7 ps (``rdresp_data[80]``)
   * - Top hold, sign-off, FF
     - +5.6 ps
     - +5.4 ps (``fill_data[178]``)
   * - Enable pin to a gated output, sign-off (``scan_dma_en``, SS)
     - not timed
     - +654.4 ps (``dma_east_valid``)
   * - Port budgets, flat, SS, worst group
     - +22.4 ps (``rdresp_data``)
     - +22.4 ps (``rdresp_data``); gated outputs +56.9 ps and more
   * - Flat ``shift`` from ``scan_en`` / ``scan_dma_en`` to outputs, SS
     - not timed
     - +595.5 / +518.8 ps
   * - Flat hold from ``scan_en`` at FF
     - not timed
     - +69.6 ps (registers), +92.4 ps (outputs)
   * - Top IR drop, VDD / VSS
     - 7.71 / 7.48 mV
     - 7.71 / 7.48 mV
   * - Top power
     - 1,190.4 mW
     - 1,190.4 mW
   * - Cells as placed, top
     - 51,477
     - 51,500
   * - DRC markers beyond the stock rules
     - 0
     - 0 (445,594 stock markers)

The partition's figures are S14's (setup +13.7 ps, hold +6.7 ps, IR 1.83 mV,
261.4 mW). Every project step passed except ``cell-classes``::

  cells: cannot classify u_shift_isolation_dma_west_ready_enable_buffer_0 (BUFx4f_ASAP7_75t_R)
  FAIL: cells not classified

The repeaters' names end in a number, as the flow's own inserted cells do, and
the check knows no such name. The check now takes them as design repair, in a
commit ``02e8f4f``, and its run on S15's build from that commit
passes::

  cells: placed                100,070       51,500      451,780
  PASS: every placed cell of every level is in exactly one class

Sign-off's draw judged the windows of 21 of the 23 ECO cells
(``scripts/eco_drc_windows.py`` on S15's DRC folder, with the die cut into
59 x 63 windows): every pair but the one at ``reg_ack``, and every repeater.
``make views ECO=1`` in S15's checkout took 634 s and passed every step but
the timing read-back of the top, 43 of 44 items::

  [views-timing] ivfs_top FAIL SS setup budgets model: worst port slack -0.10 ps at dma_east_valid; 1 ports below 0 (dma_east_valid), the plain numbers lose up to 87.04 ps of clock credit at outputs
  [views-timing-bad] FAIL: the check fails the clean copies of the ivfs_top reports, so no damaged copy is made

The plain-number constraints are the contract for the chip's budgets, and
they give the outputs none of the clock credit that sign-off (+43.9 ps at
this port in the layout's count) and flat timing (+0.64 ps) take.
``dma_east_valid`` had little margin under them before the ECO, and the
ECO's RVT AND gate in its path took the rest. The test of the check stopped
at the failing clean copy, as it now must. At the partition every read-back
passed, and the test failed every damaged copy.

Trial F4 (the ECO stage with ``AND2x2_ASAP7_75t_L`` in place of the RVT gate,
on the same start database) reads ``dma_east_valid`` at +12.6 ps under the
contract, and ``make views ECO=1`` passed every step (648 s, 44 of 44 timing
items at the top, the test of the check passing at both levels). On F4's
layout sign-off's slack (42 of 42 items, setup +21.4 ps at SS, hold +5.2 ps
at FF), electrical (13 of 13) and frozen (6 of 6) checks passed, with 23
cells added and none moved. Flat timing was not run again on F4, so its
views compared the models with F3's flat reports.
The ECO stage at HEAD places the LVT gate. F4 is a trial: it has had no
whole ``make signoff``, so release 1.2 stays S15's layout with this miss.

Not run
-------

* ``make signoff`` was not run again whole after the cell class check's
  fix; only that step was run again on S15's build.
* No further DRC draw (``make drc-draws``) was run on the ECO's layout, so
  the ``reg_ack`` pair's window stays unjudged.
* The bench check's netlist run is the gate simulation of sign-off, which
  passed; the exit from a shift was not simulated at gate level with other
  timing than sign-off's.
* The mutant draw put no mutant in the new gates; each gate's removal was
  run by hand instead, and each failed ``reset_others``.
* Trial C5 and the analysis of the partition's setup got no sign-off; the
  fixes that they support are for the next layout.
* The five mutant survivors of release 1.1 were not tried again by proof.
