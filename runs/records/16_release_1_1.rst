Release 1.1 sign-off run
========================

Run S12 is ``make signoff`` from a clean clone of commit ``b0274e2`` with an
empty build folder, at the pinned six threads of the layout tool, the
partition's sign-off at eight jobs and the top's at ten. It rebuilt both
levels to GDS, ran the partition's whole sign-off beside the project's own
checks, then the top's whole sign-off, from 00:50:45 to 03:23 UTC
(2 h 33 min with the top's second sign-off; the steps of the first pass took 48 min before the partition's sign-off ended).

::

  SIGNOFF FAIL ivfs_group (not signed off): 26 passed; failed: ir; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL ivfs_top (not signed off): 27 passed; failed: levels; not applicable: lock, frozen, antenna, rebuilt, faults, record

The partition failed one item::

  FAIL  ir           1 of 2 items passed, 1564 s
          fail drop/VSS: 0.31771 % (at most 0.3), 2.22 mV at clkbuf_leaf_374_clk (250.83, 72.9)
          note: static, with ideal supplies: VDD over its 105 pin shapes on M5; VSS over its 105 pin shapes on M5

Seven rail nodes exceed 2.1 mV, all at one row end at y = 72.9 um, from
x = 249.9 to 250.8 um. The row starts 1 um right of a table macro of lane 3
(``g_lane[3].g_table[1]``, x = 232.1 to 248.82 um), at the west edge of the
lane channel, where a clock leaf buffer stands. The M5 strap pair nearest the
macro (VDD at x = 249.6, VSS at 249.78 um) lies inside the macro grid's 1 um
halo and has no vias to the rails, so these cells are fed along the M1 and M2
rails from the next pair at x = 252.3 and 252.48 um. The partition's
outline changed for the port strips, its placement with it, and the leaf
buffer came to this spot. Release 1.0 dropped 0.262% at the partition. No
offset of the 2.7 um strap pitch puts a pair inside every channel edge (the
worst feed distance stays above 2.3 um for every offset), so the fix is a
strap pair inside each channel edge or a keep-out of high-current cells there.
Both need a new layout of both levels, which did not fit before this release.
The miss stands in signoff/pending, and release 1.1 is not signed off at the
partition. VDD dropped 0.258%.

The top failed only ``levels``, because the partition's report says FAIL::

  FAIL  levels       0 of 1 items passed, 0 s
          fail ivfs_group: build/signoff/ivfs_group/report.json says FAIL

Every other check of the top passed: setup +31.2 ps and hold +8.5 ps over
every mode and corner, power 1,191.2 mW with the partitions, IR drop 1.41%
on VDD and 1.06% on VSS with the DMA bus full, and DRC on 744 of the die's
3,717 windows with 428,739 markers in 15 stock rules, not judged.

The lock check is not applicable inside a whole run, as in S11. ``--record``
wrote the figures of both levels into runs/signoff.csv, which is committed
with this record.

Steps
-----

.. list-table::
   :header-rows: 1

   * - Step
     - Time (s)
     - Verdict
   * - Partition: synthesis, placement, clock tree, global and detailed route, final, views
     - 7, 112, 47, 30, 76, 31, 21
     - pass
   * - Top: synthesis, placement, clock tree, global and detailed route, final
     - 4, 47, 55, 27, 40, 69
     - pass
   * - Partition sign-off (beside the next rows)
     - 1,958
     - SIGNOFF FAIL (ir)
   * - Floorplan checks, partition and top
     - 6, 7
     - pass
   * - Final netlist proofs, partition and top
     - 205, 309
     - pass
   * - Scan shift, partition and top (41 chains and the 4 DMA chains)
     - 32, 53
     - pass
   * - Four-state reset, partition and top
     - 12, 12
     - pass
   * - Flat timing (func and shift), clock targets, port budgets
     - 54, 3, 12
     - pass
   * - Hold share, SLVT share
     - 12, 9
     - pass
   * - Cell classes
     - 33
     - FAIL, then pass (below)
   * - Mutant proofs
     - 10
     - pass
   * - Top sign-off
     - 353 (killed), then 4,211 alone
     - SIGNOFF FAIL (levels: the partition's report says FAIL), every other check passed

Cell classes failed because the buffers that the layout puts at the top's
scan input pins (``scan_input_buffer_N``) matched no class::

  cells: cannot classify scan_input_buffer_0 (BUFx4f_ASAP7_75t_R)
  FAIL: cells not classified

Commit ``0682115`` adds them to the scan class and changes nothing else. The
check was then run on S12's databases in the same build folder and passed:
468,224 cells as placed (4 x 103,310 + 54,984), 377,223 at synthesis, of
which 29,001 hold buffers, 56,514 setup repair and 8,202 design repair.

Figures of the project's own checks
-----------------------------------

::

  flat: func   SS     setup       24.77
  flat: func   SS     hold        29.42
  flat: func   FF     setup      173.33
  flat: func   FF     hold         8.34
  flat: shift  SS     setup      463.76
  flat: shift  FF     hold         8.34
  clock: SS: insertion 576.6 to 628.2 (at most 650)
  clock: SS: skew in u_group0 49.4 over 25560 sinks (at most 60)
  clock: SS: skew over the block 51.7 (at most 120)
  clock: SS: tap spread 2.3 (at most 15)
  hold: ivfs_group (4 in ivfs_top): hold buffers 5831, 472.1 um2 of 15931.5 um2 cell area, 2.96%
  hold: ivfs_top (top): hold buffers 5677, 459.6 um2 of 7917.7 um2 cell area, 5.80%
  hold: block (ivfs_top and every copy below it): hold buffers 29001, 2348.2 um2 of 71643.6 um2 cell area, 3.28%
  slvt: block (ivfs_top and every copy below it): 0 SLVT of 468224 cells, 0.00%
  port-budgets: every group of ports has at least 20.0 ps of setup slack

Port budgets
------------

Before, in S11 (run record "Release sign-off run", section Port budgets),
the worst path of each edge in flat timing at SS:

.. list-table::
   :header-rows: 1

   * - Edge in S11
     - Worst port
     - Slack (ps)
   * - North, read data in
     - ``rdresp_valid``
     - +18.6
   * - North, read requests out
     - ``rdreq_tag[2]``
     - +46.8
   * - South, table fill in
     - ``fill_valid``
     - +4.1
   * - South, fill ready out
     - ``fill_ready``
     - +84.2
   * - South, ``result_ready`` in (labelled "probes in" in S11)
     - ``result_ready``
     - +28.5
   * - South, results out
     - ``result_valid``
     - +53.3
   * - DMA bus in
     - ``dma_east_ready``
     - +5.9
   * - DMA bus out
     - ``dma_east_data[254]``
     - +13.8
   * - Register port in and out
     - ``reg_addr[10]``, ``reg_rdata[2]``
     - +1,530.7, +1,502.2

After, in S12, by group of ports (``make port-budgets``; every group keeps
at least +20 ps, the worst +24.8 ps at ``fill_data``). The columns are as in
S11's table. Data and valid inputs now reach their registers with no logic,
so their Logic column is the driving cell at the pin (70.6 ps), and their
buffers carry the wire over the partition and the hold repair that a
straight input needs.

.. list-table::
   :header-rows: 1

   * - Ports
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
   * - ``rdresp_valid``, ``rdresp_tag``, ``rdresp_data``
     - ``rdresp_data[132]``
     - ``u_stream_buffer.in_data[132]$_DFF_P_``
     - 375.0
     - 213.6
     - 50.6
     - 70.6
     - 642.6
     - 543.3
     - 59.2
     - 25.0
     - 67.7
     - 31.8
   * - ``rdreq_ready``
     - ``rdreq_ready``
     - ``u_read_issue.u_request.out_data[7]$_DFFE_PP_``
     - 375.0
     - 105.4
     - 60.5
     - 178.4
     - 642.6
     - 552.5
     - 59.7
     - 25.0
     - 45.1
     - 53.9
   * - ``rdreq_valid``, ``rdreq_addr``, ``rdreq_tag``
     - ``u_read_issue.u_request.out_data[16]$_DFFE_PP_``
     - ``rdreq_addr[9]``
     - 330.0
     - 165.6
     - 58.5
     - 164.7
     - 633.5
     - 556.0
     - 59.4
     - 25.0
     - 0.0
     - 31.5
   * - ``rdresp_ready``
     - ``u_stream_buffer.ready_q$_DFF_P_``
     - ``rdresp_ready``
     - 330.0
     - 209.3
     - 47.4
     - 125.4
     - 627.7
     - 556.0
     - 59.1
     - 25.0
     - 0.0
     - 44.0
   * - ``fill_valid``, ``fill_first``, ``fill_last``, ``fill_data``
     - ``fill_data[0]``
     - ``u_fill.port_data[0]$_DFF_P_``
     - 420.0
     - 179.2
     - 73.7
     - 70.6
     - 642.6
     - 567.7
     - 60.5
     - 25.0
     - 65.2
     - 24.8
   * - ``fill_ready``
     - ``u_fill.port_taken$_DFF_P_``
     - ``fill_ready``
     - 330.0
     - 158.2
     - 25.1
     - 178.1
     - 641.6
     - 556.0
     - 59.8
     - 25.0
     - 0.0
     - 50.8
   * - ``probe_valid``, ``probe_data``
     - ``probe_data[13]``
     - ``u_probe.u_port.capture_data[13]$_DFF_P_``
     - 375.0
     - 200.7
     - 64.5
     - 70.6
     - 642.6
     - 556.4
     - 59.9
     - 25.0
     - 54.9
     - 56.4
   * - ``result_ready``
     - ``result_ready``
     - ``g_group[3].u_drain_hop.out_data[17]$_DFFE_PP_``
     - 375.0
     - 167.5
     - 43.0
     - 165.5
     - 642.6
     - 556.2
     - 59.9
     - 25.0
     - 33.6
     - 37.5
   * - ``probe_ready``
     - ``u_probe.u_port.port_taken$_DFF_P_``
     - ``probe_ready``
     - 330.0
     - 174.4
     - 29.0
     - 163.0
     - 647.0
     - 556.0
     - 60.1
     - 25.0
     - 0.0
     - 40.4
   * - ``result_valid``, ``result_data``
     - ``u_core_reset.g_copy[2].u_stage4``
     - ``result_valid``
     - 330.0
     - 191.7
     - 42.5
     - 141.9
     - 642.2
     - 556.0
     - 59.8
     - 25.0
     - 0.0
     - 35.6
   * - ``dma_west_valid``, ``dma_west_data``
     - ``dma_west_data[293]``
     - ``u_dma_west.capture_data[293]$_DFF_P_``
     - 420.0
     - 223.9
     - 42.9
     - 70.6
     - 642.6
     - 553.8
     - 59.7
     - 25.0
     - 35.5
     - 26.6
   * - ``dma_east_ready``
     - ``dma_east_ready``
     - ``u_dma_east.out_data[505]$_DFFE_PP_``
     - 420.0
     - 137.1
     - 58.0
     - 133.1
     - 642.6
     - 544.5
     - 59.3
     - 25.0
     - 33.3
     - 28.9
   * - ``dma_west_ready``
     - ``u_dma_west.room$_DFF_P_``
     - ``dma_west_ready``
     - 420.0
     - 134.7
     - 22.2
     - 117.3
     - 624.5
     - 556.0
     - 59.0
     - 25.0
     - 0.0
     - 65.2
   * - ``dma_east_valid``, ``dma_east_data``
     - ``u_dma_east.out_data[225]$_DFFE_PP_``
     - ``dma_east_data[225]``
     - 420.0
     - 149.6
     - 29.0
     - 122.7
     - 627.9
     - 556.0
     - 59.2
     - 25.0
     - 0.0
     - 34.7
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``reg_addr[11]``
     - ``u_register_port.request_address[11]$_DFFE_PP_``
     - 2000.0
     - 225.9
     - 47.6
     - 138.8
     - 163.2
     - 141.8
     - 15.2
     - 25.0
     - 45.7
     - 1495.6
   * - ``reg_ack``, ``reg_rdata``
     - ``u_register_port.reg_rdata[30]$_DFFE_PP_``
     - ``reg_rdata[30]``
     - 2000.0
     - 290.2
     - 49.7
     - 253.9
     - 163.4
     - 141.3
     - 15.2
     - 25.0
     - 0.0
     - 1376.2


Views
-----

``make views`` was run on S12's databases in the same build folder, at two
threads, in 708 s. It wrote every view, and both hand-off netlists were
proved equal to the RTL. The read-back of the timing models failed on the
partition's scan inputs, and the make step stopped there, so the top's
comparison was run again by its own command on the reports that the step had
written. Every functional port of both levels matches flat timing within
5 ps at SS and FF in setup and hold::

  ivfs_top PASS SS setup model inputs: model minus flat: -0.01 ps (fill_data[124]) to +0.26 ps (dma_rst_n) over 1104 ports
  ivfs_top PASS SS setup model outputs: model minus flat: -0.85 ps (reg_rdata[18]) to -0.28 ps (result_data[11]) over 649 ports
  ivfs_top PASS SS hold model outputs: model minus flat: -3.28 ps (scan_out[23]) to +1.85 ps (scan_out[9]) over 690 ports
  ivfs_top FAIL SS hold model inputs: model minus flat: -0.19 ps (dma_west_data[239]) to +13.21 ps (scan_in[22]) over 1142 ports
  ivfs_group FAIL SS hold model inputs: model minus flat: -0.20 ps (fill_valid) to +11.97 ps (scan_in[6]) over 444 ports
  ivfs_group FAIL FF hold model inputs: model minus flat: -0.12 ps (fill_valid) to +6.65 ps (scan_in[6]) over 444 ports

In release 1.0 the top's inputs differed by up to 11 ps. With every port
buffer at its pin the top's inputs now differ by at most 0.3 ps. The misses
are the hold arc of the partition's ``scan_in[6]``, which the model reads up
to 12 ps more optimistic than its gates, and the top's ``scan_in`` ports of
the four copies of that chain (``scan_in[22]`` the worst), which inherit it.
The partition's model is written with ``scan_en`` free, so its scan arcs
hold in both modes; the difference at that one chain input was not
explained in this release. The worst port slack under the plain-number SDC
is +5.5 ps at the top (``rdreq_addr[9]``, SS setup), where the reference-pin
SDC reads +33.8 ps, and no port goes negative under either file.

DRC draws
---------

The partition's four further draws ran side by side beside the top's second
sign-off, each ``signoff run signoff/ivfs_group.toml --only drc --seed N -j 2``
with its own ``--out`` (``make drc-draws``):

.. list-table::
   :header-rows: 1

   * - Level, draw
     - Windows
     - Verdict
     - Markers in stock rules (not judged)
   * - Partition, the whole run's draw
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 73,140 in 10 rules
   * - Partition, seed 1
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 71,180 in 12 rules
   * - Partition, seed 2
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 75,731 in 11 rules
   * - Partition, seed 3
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 73,597 in 10 rules
   * - Partition, seed 4
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 71,747 in 11 rules
   * - Top, the whole run's draw
     - 744 of 3,717
     - pass, 0 beyond the stock rules
     - 428,739 in 15 rules
   * - Top, seed 1
     - 744 of 3,717
     - pass, 0 beyond the stock rules
     - 426,711 in 15 rules

The partition's draws took 2,625 to 2,784 s each, 2,789 s in all. The top's
draw with seed 1 ran alone afterwards at 13 jobs, in 2,938 s.

No draw found a marker beyond the stock rules. The top's second further
draw was not run (see Not run).

Not run
-------

* The second further DRC draw of the top (seed 2): the top's sign-off had
  to be run again after it was killed (see below), and a draw of the top
  takes about 50 minutes, which did not fit before the release landed.
* ``make mutant-proofs`` proved #91 again; #25, #90, #93, #104 and #108 were
  not tried again.

The top's first sign-off was killed after 353 s, when four DRC draws of the
partition were started beside it and the machine ran out of memory::

  make[1]: *** [Makefile:388: signoff-ivfs_top] Killed

It was run again alone, with the same command (``signoff run
signoff/ivfs_top.toml -j 10 --record``), on the same build folder, from
commit ``0682115``, which differs from ``b0274e2`` only in the cell class
check.

Power grid and bumps
--------------------

The bump map became a checkerboard of VDD and VSS bumps at 40 um in x and y,
and the top's IR drop was analysed with the DMA bus carrying a word every
cycle. Before the release, runs I1 to I4 rebuilt release 1.0's top (commit
``fb7cd8b``) with the new map and grid and ran ``signoff run
signoff/ivfs_top.toml --only power,ir``, each with its own ``--out``, the
partitions counted at their own measured power:

.. list-table::
   :header-rows: 1

   * - Run
     - Map and M9
     - DMA bus
     - Power (mW)
     - VDD
     - VSS
   * - Release 1.0 (S11)
     - columns 20 um apart, four straps under each
     - 30%
     - 1,179.0
     - 0.72% (5.01 mV)
     - 1.52% (10.6 mV)
   * - I3
     - checkerboard, points at pad centres, M9 1.6 um every 8 um
     - 100%
     - 1,187.3
     - 1.28% (8.93 mV)
     - 1.52% (10.6 mV)
   * - I4
     - checkerboard, points at pad centres, M9 1.4 um pairs every 5 um
     - 100%
     - 1,187.4
     - 1.12% (7.87 mV)
     - 1.36% (9.51 mV)
   * - I1
     - checkerboard, points at the M8 crossings, M9 1.4 um pairs every 5 um
     - 100%
     - 1,187.4
     - 0.97% (6.82 mV)
     - 1.18% (8.25 mV)
   * - I2
     - as I1
     - 30%
     - 1,179.0
     - 0.95% (6.66 mV)
     - 1.16% (8.10 mV)
   * - S12
     - as I1, on the delivered layout
     - 100%
     - 1,191.2
     - 1.41% (9.87 mV)
     - 1.06% (7.39 mV)

In release 1.0 VSS read twice VDD because the bump columns alternated every
20 um from a VDD column at the west edge, where the mask table stands, and
the nearest VSS column was 41 um from it against 21 um for VDD. In the
checkerboard every column carries both rails. A source point at a pad's
centre lies between two M8 crossings and reaches the grid through a stub of
its strap, so the points moved onto the crossings (I4 to I1). In S12 the
worst VDD node is a memory clock buffer beside the mask table (x = 29.2 um),
2.9 mV above I1; S12 differs from I1 in the M8 offset and the port buffer
columns at the band's ends, and that difference was not analysed further.
