Release 1.1 sign-off, second run
================================

Release 1.1's first run (S12, record "Release 1.1 sign-off run") failed the
partition's VSS IR drop, and its views read two of the partition's scan
inputs up to 12 ps optimistic in hold. This record covers the fixes, the
trials that they needed, and the release run S14, which is ``make signoff``
from a clean clone of commit ``ba67c7d`` with an empty build folder.

Partition IR drop at row ends (run I5)
--------------------------------------

A regular M5 strap that falls in a macro's 1 um halo gets no vias to the
rails, and in S12 a clock leaf buffer at such a row end was fed along 2.7 um
of rail from the next pair. The grid script now adds a strap pair at each row
end beside a macro side that lacks a regular strap of either net: 14 pairs,
each 0.2 um clear of its neighbours, because the grid builder dropped a strap
that stood 0.12 um from a strap of the other net. On the floorplan database
the farthest row end from a fed strap went from 2.66 um to 0.47 um.

Run I5 rebuilt both levels from the working tree of ``91b6122`` and ran
``signoff run signoff/ivfs_group.toml --only power,ir`` with its own
``--out``::

  PASS  ir           2 of 3 items passed, 1096 s
  drop/VDD: 0.25743 % (at most 0.3), 1.8 mV at g_bank[0].u_bank.u_ram.u_macro (113.32, 172.8)
  drop/VSS: 0.26171 % (at most 0.3), 1.83 mV at g_bank[0].u_bank.u_ram.u_macro (113.32, 172.416)
  fail pending/drop/VSS: nothing fails under the pending row ivfs_group:ir:drop/VSS: remove the row

The worst node moved from the row end to a heap bank macro, and both pending
rows (the partition's drop and the top's ``levels``) were removed.

Partition inputs in the timing model
------------------------------------

The partition's scan inputs had no port buffer, because the chains are
stitched after the ports are buffered. ``scan_in[6]`` ran 77 um and 21.5 fF
of wire to its first cell, and the model, which lumps a pin's net at the pin,
read its hold arc 12.0 ps (SS) and 6.7 ps (FF) more optimistic than flat
timing; ``scan_in[0]`` read 6.1 ps. Driven from an ideal source the model and
flat timing agree within 0.63 ps, so the error belongs to the pin's wire as
the driver sees it, and it changes with the driver. Each scan input now gets a buffer at its pin
after the stitch.

With that alone, ``fill_addr[3]`` read 9.7 ps apart at SS: setup repair after
placement had moved the buffers of ``fill_addr[7:0]`` up to 69 um from their
pins. Every input port's buffer is now kept from the repairs. On the
partition of the release, ``make views`` read every input within 4.4 ps of
flat timing (``code_data[230]``, SS).

Port paths at the top (runs S13, Q10 to Q12)
--------------------------------------------

Run S13 was ``make signoff`` from a clean clone of ``b8bc96d``, which held
both partition fixes. The partition's sign-off passed (27 checks), and every
project step passed except the port budgets::

  port-budgets: FAIL ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag`` has 13.7 ps of setup slack, target 20.0
  port-budgets: FAIL ``dma_east_ready`` has 11.6 ps of setup slack, target 20.0
  port-budgets: FAIL ``dma_east_valid``, ``dma_east_data`` has 19.9 ps of setup slack, target 20.0

The top's layout had changed with the partition's abstract and views. The
layout's own timing read ``rdreq_addr[4]`` at +40.2 ps and ``dma_east_ready``
at +22.3 ps, where flat timing read +13.7 and +11.6 ps. Both time the same
wires, and the difference is the budgets' reference register. The layout sees
the partitions as models, so the register at the mean clock arrival is one of
the top's (``u_stream_buffer.requested[21]``), which shares most of its
clock path with the port registers. Flat timing takes one inside a partition
(``u_group2/u_drain.u_forward_fifo.g_entry[5].stored[10]``), which shares
only the trunk. On ``rdreq_addr[4]`` the layout credited 49.4 ps of
reconvergence pessimism and flat timing 21.4 ps. The layout's repair therefore
left ``rdreq_addr[4]`` on three BUFx3 cells across the north partition, at
42 to 56 ps each.

The top's sign-off of S13 was stopped after 23 minutes, once the trials below
showed the fix, so S13 has no verdict at the top.

Three trials rebuilt the top alone on S13's partition (commit ``b8bc96d``
and the working tree), each followed by ``make flat-timing port-budgets``:

.. list-table::
   :header-rows: 1

   * - Trial
     - Change in the layout
     - Worst group (ps)
     - Flat SS setup (ps)
   * - S13
     - none
     - +11.6 (``dma_east_ready``)
     - +11.6
   * - Q10
     - budgets at every core port 25 ps tighter, every stage
     - -1.7 (``rdreq_ready``), outputs +37.5 to +95.3
     - -1.7
   * - Q11
     - budgets 28 ps tighter in the route's last repair only
     - +13.9 (``probe_ready``)
     - +13.9
   * - Q12
     - inputs 10 ps and outputs 25 ps tighter, every stage
     - +22.4 (``rdresp_valid``, ``rdresp_data``)
     - +22.4

Q10 tightened the inputs by more than the layout's extra credit on them
(about 10 ps), so the ready inputs, whose 512 enables take a three-level
buffer tree, were left behind. Q11 changed the routed layout by local
repair alone, and what it gained on some outputs it lost on others. Q12
tightens each direction by its measured credit, and commit ``ba67c7d`` sets
it (``SDC_INPUT_MARGIN`` and ``SDC_OUTPUT_MARGIN`` in the top's settings).
The delivered constraints have no margin.

Release run S14
---------------

Run S14 is ``make signoff`` from a clean clone of commit ``ba67c7d`` with an
empty build folder, at the pinned six threads of the layout tool, the
partition's sign-off at eight jobs and the top's at twelve. It ran from
06:43:37 to 08:21:58 UTC (1 h 38 min), and every step passed. The partition's layout is the same as S13's (equal DEF), and
the top's equals trial Q12's.

::

  SIGNOFF PASS ivfs_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS ivfs_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

Steps
~~~~~

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - Partition: synthesis, placement, clock tree, global and detailed route, final, views
     - 8, 78, 37, 27, 76, 40, 40
     - pass
   * - Top: synthesis, placement, clock tree, global and detailed route, final
     - 8, 62, 58, 29, 66, 62
     - pass
   * - Partition sign-off (beside the next rows)
     - 2,106
     - SIGNOFF PASS
   * - Floorplan checks, partition and top
     - 6, 10
     - pass
   * - Final netlist proofs, partition and top
     - 295, 276
     - pass
   * - Scan shift, partition and top
     - 28, 48
     - pass
   * - Four-state reset, partition and top
     - 13, 10
     - pass
   * - Flat timing (func and shift), clock targets, port budgets
     - 67, 3, 15
     - pass
   * - Hold share, SLVT share, cell classes, mutant proofs
     - 15, 12, 41, 10
     - pass
   * - Top sign-off
     - 3,204
     - SIGNOFF PASS

The partition passed with setup +13.7 ps (``drain_out_ready`` to
``u_drain.spare_word[28]``) and hold +6.7 ps at FF, IR drop 0.257% on VDD and
0.262% (1.83 mV) on VSS, power 261.4 mW, and DRC clean beyond the stock
rules on 128 of 638 windows. Its setup slack was +20.9 ps in S12. The layout
of the partition changed with the kept port buffers and the strap pairs, and
the worst path is now the drain's ready input.

The top passed with setup +20.0 ps at SS (``rdresp_data[80]`` to
``u_stream_buffer.in_data[80]``) and hold +5.6 ps at FF, power 1,190.4 mW
with the DMA bus full, IR drop 1.10% (7.71 mV) on VDD at an H-tree branch
buffer (x = 72.6 um) and 1.07% (7.48 mV) on VSS at a DMA port buffer in the
west column, and DRC clean beyond the stock rules on 744 of 3,717 windows
(445,567 markers in 15 stock rules, not judged). Its worst sign-off setup
path is a port path, at the +20 ps target. ``--record`` wrote the figures of
both levels into runs/signoff.csv, which is committed with this record. The
lock check is not applicable inside a whole run, as in S11 and S12.

Figures of the project's own checks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

  flat: func   SS     setup       22.41
  flat: func   SS     hold        27.28
  flat: func   FF     setup      169.21
  flat: func   FF     hold         5.29
  flat: shift  SS     setup      464.05
  flat: shift  FF     hold         5.29
  clock: SS: insertion 585.1 to 643.5 (at most 650)
  clock: SS: skew in u_group0 48.4 over 25560 sinks (at most 60)
  clock: SS: skew over the block 58.4 (at most 120)
  clock: SS: tap spread 3.0 (at most 15)
  hold: ivfs_group (4 in ivfs_top): hold buffers 2734, 229.1 um2 of 15666.0 um2 cell area, 1.46%
  hold: ivfs_top (top): hold buffers 4566, 361.0 um2 of 7669.7 um2 cell area, 4.71%
  hold: block (ivfs_top and every copy below it): hold buffers 15502, 1277.5 um2 of 70333.6 um2 cell area, 1.82%
  slvt: block (ivfs_top and every copy below it): 0 SLVT of 451757 cells, 0.00%
  cells: placed                100,070       51,477      451,757
  port-budgets: every group of ports has at least 20.0 ps of setup slack

The insertion reaches 643.5 ps against the 650 ps limit, 15 ps later than
in S12; the partitions' own trees take 343.1 to 391.5 ps and the top's
H-tree 248.9 to 251.9 ps to their pins (S12: 338.9 to 388.3 and 237.7 to
240.0 ps). The partition's hold buffers fell from 5,831 (S12) to 2,734;
the cause was not analysed. Global routing left 33
overflowing edges at the partition and 69 at the top, which the detailed
router cleared.

Port budgets
~~~~~~~~~~~~

The worst path of each group of ports in flat timing at SS (``make
port-budgets``, S14). The same table for S11 and S12 is in the record
"Release 1.1 sign-off run", section Port budgets.

.. list-table::
   :header-rows: 1

   * - Ports
     - From
     - To
     - Slack (ps)
   * - ``rdresp_valid``, ``rdresp_tag``, ``rdresp_data``
     - ``rdresp_data[48]``
     - ``u_stream_buffer.in_data[48]$_DFF_P_``
     - +22.4
   * - ``rdreq_ready``
     - ``rdreq_ready``
     - ``u_read_issue.u_request.skid_valid$_DFFE_PP_``
     - +35.9
   * - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - ``u_read_issue.u_request.out_data[23]$_DFFE_PP_``
     - ``rdreq_addr[16]``
     - +71.1
   * - ``rdresp_ready``
     - ``u_core_reset.g_copy[1].u_stage4``
     - ``rdresp_ready``
     - +89.3
   * - ``fill_valid``, ``fill_first``, ``fill_last``, ``fill_data``
     - ``fill_data[208]``
     - ``u_fill.port_data[208]$_DFF_P_``
     - +25.7
   * - ``fill_ready``
     - ``u_fill.port_valid$_DFF_P_``
     - ``fill_ready``
     - +88.2
   * - ``probe_valid``, ``probe_data``
     - ``probe_data[9]``
     - ``u_probe.u_port.capture_data[9]$_DFF_P_``
     - +59.4
   * - ``result_ready``
     - ``result_ready``
     - ``g_group[3].u_drain_hop.out_data[33]$_DFFE_PP_``
     - +33.0
   * - ``probe_ready``
     - ``u_probe.u_port.port_taken$_DFF_P_``
     - ``probe_ready``
     - +76.3
   * - ``result_valid``, ``result_data``
     - ``g_group[3].u_drain_hop.out_data[36]$_DFFE_PP_``
     - ``result_data[36]``
     - +94.4
   * - ``dma_west_valid``, ``dma_west_data``
     - ``dma_west_data[481]``
     - ``u_dma_west.capture_data[481]$_DFF_P_``
     - +25.6
   * - ``dma_east_ready``
     - ``dma_east_ready``
     - ``u_dma_east.out_data[342]$_DFFE_PP_``
     - +24.5
   * - ``dma_west_ready``
     - ``u_dma_west.room$_DFF_P_``
     - ``dma_west_ready``
     - +114.1
   * - ``dma_east_valid``, ``dma_east_data``
     - ``u_dma_east.out_data[283]$_DFFE_PP_``
     - ``dma_east_data[283]``
     - +68.7
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_wdata[8]``
     - ``u_register_port.request_data[8]$_DFFE_PP_``
     - +1,483.1
   * - ``reg_ack``, ``reg_rdata``
     - ``u_register_reset.u_stage3``
     - ``reg_ack``
     - +1,427.0

Views
~~~~~

``make views`` ran on S14's databases in the same build folder at four
threads, beside the partition's sign-off, in 597 s, and every step passed:
both abstracts, the timing read-back at both levels (42 and 44 items), and
both hand-off netlists proved equal to the RTL, each with its bad-input test.
The timing read-back's bad-input test judged the unmodified reports first,
and they passed::

  [views-timing-bad] the check passes the unmodified copy, which the damaged copies are made from
  [views-timing-bad] PASS: the check failed on every damaged input
  ivfs_group PASS SS setup model inputs: model minus flat: -4.38 ps (code_data[230]) to +0.11 ps (group_id[1]) over 436 ports
  ivfs_group PASS SS hold model inputs: model minus flat: -0.15 ps (group_id[1]) to +4.37 ps (code_data[230]) over 444 ports
  ivfs_top PASS SS hold model inputs: model minus flat: -0.21 ps (scan_in[31]) to +0.32 ps (scan_in[19]) over 1142 ports
  ivfs_top PASS SS hold model outputs: model minus flat: -1.18 ps (result_data[7]) to +3.46 ps (scan_out[8]) over 690 ports

In S12 the partition's ``scan_in[6]`` read +11.97 ps and the top's
``scan_in[22]`` +13.21 ps. The partition's abstract carries 119 supply
shapes a rail on M5 (105 in S12), with the row-end pairs. Under the
plain-number SDC the worst port is ``dma_east_data[283]`` at +35.9 ps at SS,
and no port goes negative under either file.

DRC draws
~~~~~~~~~

The further draws ran side by side on S14's layout after its sign-off, each
``signoff run signoff/LEVEL.toml --only drc --seed N`` with its own
``--out`` (``make drc-draws``, the top's two at six jobs each in
build/drc_draws_top, the partition's four at one job each in
build/drc_draws_group):

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Windows
     - Verdict
     - Markers in stock rules (not judged)
     - Time (s)
   * - Partition, the whole run's draw
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 78,619
     - 1,888
   * - Partition, seeds 1 to 4
     - 128 of 638 each
     - pass, 0 beyond the stock rules
     - 75,834; 81,193; 78,669; 77,346
     - 5,465; 5,813; 5,561; 5,572
   * - Top, the whole run's draw
     - 744 of 3,717
     - pass, 0 beyond the stock rules
     - 445,567
     - 3,197
   * - Top, seeds 1 and 2
     - 744 of 3,717 each
     - pass, 0 beyond the stock rules
     - about 446,600; 444,900
     - 5,994; 6,046

Not run
~~~~~~~

* The top's sign-off of S13, stopped after 23 minutes (see above).
* The partition's further draws were first started on S13's layout beside
  S14's early steps and stopped when the machine's free memory fell to 5 GB;
  they were run again on S14's layout as listed.
* ``make mutant-proofs`` proved #91 again; #25, #90, #93, #104 and #108 were
  not tried again.
* The routed checks of CI (``make routed-ivfs_group routed-ivfs_top``) were
  not run on S14's build beside the draws, for memory; the early checks of
  both levels were, and passed. The whole sign-off covers the routed checks.
