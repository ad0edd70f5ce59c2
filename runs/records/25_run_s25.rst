Run S25, four-cycle heap banks
==============================

Run S25 was to make release 1.5, with the heap banks that insert a survivor in four cycles, so
that the list after the heap-filling list stays within 1,100 cycles in every
random draw up to a memory round trip of 131 cycles (run record "Four-cycle
heap insert and the top's layout after it"), and the top's layout settings
that keep its hold buffers under 7% and its ports at 20 ps on the new
partition (run record "The top's hold buffers and port budgets on the
four-cycle partition"). It ran ``make signoff`` and then ``make views``
from a clean clone of ``41ab3c7`` with an empty build folder, from 03:09:52
to 05:17:53 UTC for ``make signoff``. Sign-off passed at both levels and
every one of the project's own steps passed, and ``make views`` then failed
its timing read-back, so S25 makes no release.

Layout
------

The final DEFs of both levels are byte-equal to those of trials G12 (the
partition, built at ``9066cb1``) and T12 (the top), so the trials' figures
hold for the release. The layout steps took 12 minutes::

  synth-group pass 12 s      synth-top pass 6 s
  place-group pass 92 s      place-top pass 56 s
  cts-group pass 45 s        cts-top pass 62 s
  grt-group pass 31 s        grt-top pass 22 s
  route-group pass 90 s      route-top pass 105 s
  final-group pass 37 s      final-top pass 72 s
  views-group pass 30 s

Global routing of the partition left 29 gcell edges over the adjusted
capacity after its own iterations and 136 after the repair on global routes
(843 in S22), and the top 111, all with free tracks. The detailed router left
no violation at either level. The final report swapped the input buffers of
``dma_east_ready`` (hold 8.8 ps before, 6.4 ps after) and ``rdreq_ready``
to LVT.

Sign-off
--------

::

  SIGNOFF PASS ivfs_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  figures: bench_list_cycles=1077 ... synth_cells=94210 die_area_um2=62587 cell_area_um2=17588 power_mw=270.9 period_ns=0.833 setup_slack_ns=0.021161 hold_slack_ns=0.006297
  SIGNOFF PASS ivfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
  figures: bench_list_cycles=1077 ... synth_cells=32330 die_area_um2=3.6199e+05 cell_area_um2=7655.7 power_mw=1190.1 period_ns=0.833 setup_slack_ns=0.02417 hold_slack_ns=0.006937

The partition's sign-off took 2,842 s and the top's 4,179 s. The mutant checks left the survivors that
signoff/pending lists (partition #22 and #104, top #26, #90, #91 and #106).

.. list-table::
   :header-rows: 1

   * - Figure
     - S22 (release 1.4)
     - S25 (main branch)
   * - Partition setup / hold (sign-off)
     - +21.7 / +4.4 ps
     - +21.2 / +6.3 ps
   * - Top setup / hold (sign-off)
     - +24.8 / +3.0 ps
     - +24.2 / +6.9 ps
   * - Flat timing, ``func`` setup at SS / hold at FF
     - +11.5 / +10.6 ps
     - +19.0 / +10.9 ps
   * - Worst port group (``make port-budgets``)
     - +21.6 ps (``dma_west_data``)
     - +21.2 ps (``dma_east_ready``)
   * - Hold buffers, partition / top / block
     - 2.52% / 5.38% / 2.79%
     - 1.55% / 5.37% / 1.93%
   * - Clock insertion at SS, skew in a partition / block
     - 552.2 to 614.2 ps, 50.4 / 62.0 ps
     - 585.2 to 644.8 ps, 41.6 / 59.6 ps
   * - IR drop, partition / top VDD
     - 0.26% / 1.21%
     - 0.26% / 1.22%
   * - Cells as placed, partition / top / block
     - 112,866 / 51,574 / 503,038
     - 107,289 / 53,376 / 482,532
   * - Power, partition / block
     - 263.8 / 1,190.3 mW
     - 270.9 / 1,190.1 mW
   * - Workload list time in sign-off's bench
     - 1,037 cycles
     - 1,077 cycles

The clock insertion at SS rose by about 30 ps and stays 5.2 ps under the
650 ps limit. The bench's list time, with round trips drawn from 21 to 81
cycles and returns out of order, is 1,077 cycles as in S24, 23 under the
1,100-cycle limit.

Views
-----

``make views`` wrote every view and passed its LEF read-backs (six items at
each level) and the equivalence of the partition's view netlist, and failed
its timing read-back on the partition's model (839 s)::

  [views-timing] ivfs_group FAIL SS setup model inputs: model minus flat: -5.35 ps (code_data[176]) to +0.16 ps (code_data[195]) over 436 ports (allowed -5.0 to +5.0 ps)
  [views-timing] ivfs_group FAIL SS hold model inputs: model minus flat: -0.22 ps (code_data[195]) to +5.31 ps (code_data[176]) over 444 ports (allowed -5.0 to +5.0 ps)
  views-timing: 40 passed, 2 failed

``code_data[176]``'s pin stands at x = 150.5 um and its buffer ``input311``
at x = 188.2 um, so its pin net carries about 38 um of wire before the
buffer, and the register that the buffer drives stands a further 42 um on.
Of the partition's 446 input buffers, 294 stand over 10 um from their pins
(291 in S22, where the farthest was 35.9 um and every model input stayed
within 5 ps), and the two farthest read furthest apart from flat timing::

  code_data[176]  39.8 um   SS setup -5.35 ps, hold +5.31 ps; FF setup -4.29 ps, hold +4.09 ps
  fill_addr[2]    45.5 um   SS setup -4.36 ps

The partition's placement script keeps the input buffers from the repairs
once global placement has placed them, but does not move them to their pins.
Release 1.3 met the same difference on the ``fill_addr`` pins when the
repairs moved their buffers. The check stopped at the partition, so the
top's model was not judged. Its tables read ``scan_out[16]`` in ``shift`` at
5,011.5 ps in the model against 5,017.5 ps in flat timing at SS, 5.98 ps
apart. The next layout
must stand the partition's input buffers beside their pins and find the
cause at ``scan_out[16]``, and be signed off and read back again.

Not run
-------

The top's timing read-back was not judged, and the top's ports under the
plain-number constraints got no verdict in S25. The further DRC draws of ``make drc-draws`` were not run on S25's layouts.
The workload's random draws (``make latency-draws``) were not run again in
S25, whose RTL is that of run L5.


Trials after S25
----------------

Trials G13 and T13 (from ``9f5434c``, not committed) stood every port buffer
of the partition in the row nearest to its pin, at the pin's x, right after
global placement and before it is kept from the repairs. The partition's
post-global-placement script already places its scan input buffers that way;
the trial did the same for the single buffer on each input and output pin
net (513 buffers), and detailed placement then took each to the nearest free
site. The partition routed with +20.7 ps of setup and +8.3 ps
of hold in the flow's count (S25: +19.8 and +11.7). Its output buffers came
to 15.1 um of their pins at most (119.3 um in S25) and its inputs to 30.5 um
(39.8 and 45.5 um in S25), since 446 inputs share a few rows along the pin
edge. ``make views`` on G13 and T13 passed every read-back::

  [views-timing] ivfs_group PASS SS setup model inputs: model minus flat: -3.01 ps (code_data[142]) to +0.12 ps (fill_data[49]) over 436 ports (allowed -5.0 to +5.0 ps)
  [views-timing] ivfs_top PASS SS hold model outputs: model minus flat: -1.33 ps (scan_out[16]) to +0.23 ps (scan_out[25]) over 690 ports (allowed -5.0 to +5.0 ps)
  [views] 829 s

The top laid out on G13's views (T13) lost its port paths again. Its route
ECO ended at -6.0 ps of setup under the contract's budgets, flat timing read
-21.5 ps at SS, and ``make port-budgets`` read six port groups under 20 ps:
``dma_east_ready`` -21.4, ``fill`` -19.9, ``dma_west`` -13.4,
``result_ready`` -4.2, ``rdresp`` +2.7 and ``rdreq_ready`` +3.9 ps. Its hold
buffers took 4.65% of its cell area. The change was therefore not committed:
it mends the views, and the top must be closed again on the partition that
it makes before a whole run.
