Release sign-off run
====================

Run S11 is ``make signoff`` from a clean clone of commit ``3a5741e`` with an
empty build folder, at the pinned six threads of the layout tool, the
partition's sign-off at eight jobs and the top's at ten. It rebuilt both
levels to GDS, ran the partition's whole sign-off beside the project's own
checks, then the top's whole sign-off. Every step passed, in 1 h 38 min of
wall time (16:10 to 17:48 UTC), with a peak of 20.6 GB in one process.

::

  SIGNOFF PASS ivfs_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ivfs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
  [signoff] every step passed

The lock check is not applicable inside a whole run, so both levels' locks
were checked alone with ``signoff run --only lock`` at ``bc0ea3b`` (2 of 2
items each). ``record`` wrote 17 figures of the top and none of the partition
changed, because ``--record`` was given. The record file is committed with
this run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - Partition: synthesis, placement, clock tree, global and detailed route, final, views
     - 8, 85, 41, 23, 53, 31, 18
     - pass
   * - Top: synthesis, placement, clock tree, global and detailed route, final
     - 5, 42, 35, 15, 47, 49
     - pass
   * - Partition sign-off (beside the next row)
     - 1,945
     - SIGNOFF PASS
   * - Own checks: floorplan of each level, final-netlist proofs, scan shift and four-state reset of each level, flat timing, clock targets, port budgets, hold and SLVT shares
     - 5, 6, 156, 13, 27, 41, 13, 13, 48, 2, 16, 11, 10
     - pass
   * - Top sign-off
     - 3,485
     - SIGNOFF PASS

The top's sign-off takes most of the time, and its DRC most of that (3,476 s
of check time over 744 of 3,717 windows at ten jobs). Its other checks had
finished after 1,718 s.

The layout of this run is the one of run R1 and of runs S9 and S10: each
stage's DEF has the same sum without its date line (partition final
d880178d04d1, top final 6c95ce394e4e).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Setup slack, worst mode and corner (SS)
     - +23.0 ps
     - +8.2 ps (``fill_valid`` to ``u_fill.beat[8]``)
   * - Hold slack (FF)
     - +8.3 ps
     - +9.9 ps
   * - Static IR drop, VDD and VSS
     - 0.26% (1.83 mV)
     - 0.72% (5.01 mV) and 1.52% (10.6 mV)
   * - Power at TT with the workload's activity
     - 262.1 mW (229.4 mW macros)
     - 1,179.0 mW (1,150.7 mW macros and partitions)
   * - DRC beyond the stock rules, router violations, LVS
     - 0, 0, pass
     - 0, 0, pass
   * - DRC windows run, stock markers not judged
     - 134 of 667, 73,479
     - 744 of 3,717, 430,015
   * - Mutants caught (all, control)
     - 100%, 95%
     - 96.7%, 80%
   * - Cells as placed, die
     - 103,150; 285.12 x 223.56 um
     - 49,202; 581.904 x 622.08 um

The project's own checks of the same build::

  flat: SS setup wns_ps 4.06, hold wns_ps 33.86; FF setup wns_ps 148.25, hold wns_ps 11.23
  worst crossings: setup group_to_top +125.6 ps (SS), hold top_to_group +39.7 ps (FF)
  clock: SS: insertion 565.9 to 611.8 (at most 650)
  clock: SS: skew over the block 45.9 (at most 120), in a partition at most 37.3 (at most 60)
  clock: SS: tap spread 1.5 (at most 15)
  hold: block: hold buffers 28171, 2126.2 um2 of 70496.7 um2 cell area, 3.02%
  slvt: block: 0 SLVT of 461802 cells, 0.00%
  scan-shift: 8 partition chains of 3,195 flops and 37 top chains, pass
  four-state: both levels, netlist and RTL, pass
  equivalence: ivfs_group: equivalent (23 s); ivfs_top: equivalent (8 s)

Port budgets
------------

``make port-budgets`` split the worst setup path of each edge in the flat
block at SS. The launch clock of an input is the late arrival at the
constraints' reference register, which the outside delay counts from, and
the capture clock of an output is that register's early arrival. The derate
column is the share of both clock branches that the 5% derate takes.

.. list-table::
   :header-rows: 1

   * - Edge
     - From
     - To
     - Outside
     - Buffers
     - Wires
     - Logic
     - Launch clock
     - Capture clock
     - Derate
     - Uncertainty
     - Setup
     - Slack
   * - North, read data in
     - ``rdresp_valid``
     - ``u_stream_buffer.in_tag[2]$_DFFE_PP_``
     - 375.0
     - 108.0
     - 50.0
     - 138.9
     - 633.3
     - 548.0
     - 59.0
     - 25.0
     - 32.1
     - 18.6
   * - North, read requests out
     - ``u_read_issue.u_request.out_data[2]$_DFFE_PP_``
     - ``rdreq_tag[2]``
     - 330.0
     - 199.4
     - 30.7
     - 143.9
     - 624.5
     - 546.7
     - 58.5
     - 25.0
     - 0.0
     - 46.8
   * - South, table fill in
     - ``fill_valid``
     - ``u_fill.beat[8]$_DFFE_PP_``
     - 420.0
     - 128.8
     - 31.4
     - 111.0
     - 633.3
     - 553.5
     - 59.3
     - 25.0
     - 33.0
     - 4.1
   * - South, fill ready out
     - ``u_fill.ready_q$_DFF_P_``
     - ``fill_ready``
     - 330.0
     - 198.5
     - 36.5
     - 90.9
     - 635.3
     - 546.7
     - 59.0
     - 25.0
     - 0.0
     - 84.2
   * - South, probes in
     - ``result_ready``
     - ``g_group[3].u_drain_hop.out_data[62]$_DFFE_PP_``
     - 375.0
     - 107.5
     - 48.0
     - 123.3
     - 633.3
     - 550.0
     - 59.1
     - 25.0
     - 42.4
     - 28.5
   * - South, results out
     - ``u_core_reset.g_copy[2].u_stage4``
     - ``result_valid``
     - 330.0
     - 198.2
     - 30.4
     - 132.5
     - 631.1
     - 546.7
     - 58.8
     - 25.0
     - 0.0
     - 53.3
   * - DMA bus in
     - ``dma_east_ready``
     - ``u_dma_east.out_data[44]$_DFFE_PP_``
     - 420.0
     - 85.1
     - 48.7
     - 124.4
     - 633.3
     - 540.0
     - 58.6
     - 25.0
     - 30.6
     - 5.9
   * - DMA bus out
     - ``u_dma_east.out_data[254]$_DFFE_PP_``
     - ``dma_east_data[254]``
     - 420.0
     - 131.4
     - 43.5
     - 144.3
     - 622.4
     - 546.7
     - 58.4
     - 25.0
     - 0.0
     - 13.8
   * - Register port in
     - ``reg_addr[10]``
     - ``u_register_port.request_address[10]$_DFFE_PP_``
     - 2000.0
     - 161.2
     - 61.3
     - 152.6
     - 157.9
     - 135.1
     - 14.6
     - 25.0
     - 46.3
     - 1530.7
   * - Register port out
     - ``u_register_port.reg_rdata[2]$_DFFE_PP_``
     - ``reg_rdata[2]``
     - 2000.0
     - 193.8
     - 84.3
     - 186.1
     - 158.0
     - 135.5
     - 14.7
     - 25.0
     - 0.0
     - 1502.2

Every port path closes, the fill and DMA inputs by +4.1 and +5.9 ps. Three
causes show in the table.

* Derate. About 59 ps of each clock-edge budget goes to the 5% derate on the
  two clock branches, each about 550 to 630 ps long. Shorter branches would
  cut it, but the insertion is set by the partitions' trees and the H-tree,
  and every port register hangs on the top's branch, which is balanced to the
  partitions.
* Capture branch. Without the derate, the top's port registers are clocked
  at about 577 ps and the reference register in a partition at about 603 ps,
  so input paths lose about 26 ps and output paths gain it.
* Handshake logic. ``fill_valid``, ``rdresp_valid``, ``result_ready`` and
  ``dma_east_ready`` each pass four to six cells of valid-ready logic (111 to
  139 ps of logic) before the
  enables of a wide register. Only an RTL change removes that, a registered
  ready or a skid stage at each port, and the RTL is frozen.

None of these can be removed by the layout without changing another budget.
Because the flow is deterministic (run R1), a rebuild of the same commit does
not move these slacks.

Views
-----

``make views`` was run afterwards on this run's databases, from commit
``da30288`` (only the views' own scripts differ from ``3a5741e``), in 335 s::

  [views] every step passed

The abstracts match the floorplan and the DEF (522 partition pins, 1,848 top
pins). The timing models in a wrapper, with the levels' derates applied,
match flat timing of the netlists within 1.5 ps at the partition's outputs
and 2.3 ps at its inputs, and within 11 ps at the top's inputs. The top's
difference grows with the pin's wire capacitance (up to 17 fF), which a model
gives as a lumped load. The three reset pins are left out of that comparison,
because their max-delay exception cannot be written into a model. With the
references resolved to numbers, ``dma_east_data[254]`` reads -9.5 ps at SS
against +13.8 ps with the reference register, because a number cannot give the
credit for the clock path that the output register shares with the reference.
The hand-off netlists were proved equal to the RTL.

``make cell-classes`` was run afterwards on this run's databases too, from
commit ``ee36849``. It put every cell in one class (461,802 as placed).

Trials
------

The partition was built once more from a clone of ``e28d885`` with its hold
margin lowered from 5 ps to 2 ps, to see how many hold buffers the margin
costs, and judged by sign-off's slack, electrical and routing checks alone.

.. list-table::
   :header-rows: 1

   * - Partition
     - S11 (5 ps)
     - Trial (2 ps)
   * - Hold buffers
     - 5,568
     - 5,452
   * - Hold slack at FF (sign-off)
     - +8.3 ps
     - +5.2 ps
   * - Setup slack at SS (sign-off)
     - +23.0 ps
     - +25.7 ps

The margin costs 116 cells a partition, so it stays at 5 ps.

Not run
-------

* ``make cell-classes`` and ``make mutant-proofs`` joined ``make signoff``'s
  own steps after this run. The cell count ran on this run's databases
  (above); the mutant proof reads no layout and passed at ``f0c8728``.
* Sign-off's DRC judged a sample of windows (134 of 667 at the partition, 744
  of 3,717 at the top), as it does by default.
