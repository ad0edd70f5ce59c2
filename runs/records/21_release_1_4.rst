Release 1.4, register reset cuts, survivor queues and the partition's skew bound
================================================================================

A reading of release 1.3 found two faults of the RTL and one tree setting
that did less than its comment said. A ``DIR_ENTRY`` write cut by ``rst_n``
was made again after the reset with ``DIR_BASE`` cleared, so the entry lost
its base while the host held an acknowledge. Bursts of survivors on the list
after the heap-filling list filled four-entry survivor queues and stalled all
four partitions past the list-time budget. The partition's tree settings had
lost their skew bound. Release 1.4 mends all three, lays out both levels
again, and adds a chain stage beside the ``reg_clk`` pin for the top's timing
models.

RTL and testbench
-----------------

``DIR_BASE`` has no reset, and the register file finishes no access while
``rst_n`` is asserted (``finish`` is gated with the reset), so a cut access
is made again with the state that the host gave it. ``+test=reset_min`` now
cuts a ``DIR_ENTRY`` write, a ``DIR_BASE`` write and a ``DIR_ENTRY`` read
with ``rst_n`` in every ``clk`` cycle from the rise of ``reg_req`` to the
acknowledge, and reads back the entry, the base that its read loads and
``DIR_BASE``. On release 1.3's RTL (``044d6e2``) sign-off's simulator gave::

  reset_min:    BENCH FAIL DIR_ENTRY write cut by rst_n in clk cycle 0: DIR_BASE 0000000, DIR_ENTRY[3078] length 2211 with base 0000000; expected base 137f0ce, length 2211
  reset_core:   BENCH FAIL DIR_BASE through rst_n: register 1003 reads 00000000, expected 00012345 under mask ffffffff
  reset_others: BENCH FAIL DIR_BASE read during rst_n returned 00000000, not the 01234567 written before the reset

With the checks made to report rather than stop, every one of the 25 cut
``DIR_ENTRY`` writes, 16 of the 20 cut ``DIR_BASE`` writes and 16 of the 26
cut reads went wrong on that RTL. On the new RTL the 12 bench runs of both
levels pass, with the mutant and coverage bars met.

Every survivor FIFO holds eight entries (four before, at four lanes) and
raises its flag at seven. ``make latency-draws`` runs the workload at fixed
round trips of 100 and 131 cycles over seeds 1 to 800 each and fails on any
draw above 1,100 cycles:

.. list-table::
   :header-rows: 1

   * - Run
     - RTL
     - Round trip 100: worst, over 1,100
     - Round trip 131: worst, over 1,100
     - Verdict
   * - L2
     - ``044d6e2``, four entries
     - 1,134, 2 of 800
     - 1,179, 226 of 800
     - ``latency-draws: FAIL, 228 of 1600 draws above 1100 cycles`` (604 s)
   * - L3
     - ``b19bd43``, eight entries
     - 1,107, 1 of 800
     - 1,167, 73 of 800
     - ``latency-draws: FAIL, 74 of 1600 draws above 1100 cycles`` (822 s)
   * - L4
     - ``b19bd43`` with sixteen entries, a trial
     - seed 735: 1,039
     - 10 of L3's 73 failing seeds still over
     - not run over every seed

Seed 735 takes 1,107 cycles at every round trip from 21 to 122, so the miss
is its own stalls, not the slot turn. The target stays in as a failing check
and signoff/pending lists it. Sixteen entries were not laid out.

The partition's tree gets its 40 ps skew bound again (``CLOCK_MAX_SKEW`` in
``CTS_ARGS``). The tree builder reported a tree skew of 27.9 ps and up to
28.4 ps more from routing, within the bound.

Partition layout
----------------

The eight-entry queues add about 8,400 cells and 2,000 um2 to the centre
column of each partition (the centre region holds 9,767 um2 of cells in
14,760 um2 of boxes, against 7,721 um2 before), and utilization rose from
65.3% to 69.2% at global route. Global routing then left 843 gcell edges over
by a track, all with free tracks (127 in S19), most of them in the 1.2 um gaps
between the lower table macros of lanes 0 and 3, where lane nets cross. The
detailed router cleared every one and left no violation, so the outline was
kept.

In G3 the route step repaired functional hold first and shift hold after it.
The shift repair sees no functional setup, and it resized six cells and added
three buffers on ``drain_out_ready`` to ``u_drain.drain_out_data[36]``, whose
hold in shift was 4.5 ps against its 7 ps margin::

  route eco: before setup WNS   12.6 ps, TNS     0.0 ps, hold WNS   -0.7 ps, 0 violations, 121015 cells
  route eco: after  setup WNS   -6.1 ps, TNS    -6.1 ps, hold WNS    7.4 ps, 0 violations, 121024 cells

The final report then read -4.7 ps from ``drain_out_ready`` to
``u_drain.drain_out_data[38]`` through two new ``HB1xp67``. The partition now
repairs shift hold first and functional hold last, under the 20 ps setup floor
(G4: +24.1 ps setup and 7.1 ps hold after the step). The top keeps the other
order, because in T1 the shift repair, run first, padded ``dma_east_ready``
and ``fill_data`` for shift hold and left 750 functional endpoints short of
the port margins (-44.3 ps, TNS -21,758 ps in the layout's count, against
-10.2 ps and -593.5 ps in T2 with the functional repair first).

Sign-off read the partition's hold at +3.3 ps at FF in G4, on the inputs from
``code_data`` to ``code_data_q``, whose budgets count from a register at the
mean arrival. The layout picks that register with both corners loaded and
sign-off at FF alone, and read the same paths about 6 ps better. The route
step's functional hold margin went to 9 ps (G5: +3.2 ps in sign-off) and then
12 ps (G6: +4.4 ps, setup +21.7 ps, 114 cells added), where the repair stops
near 10.5 ps under the setup floor. Flat timing reads those paths at about
+45 ps at FF.

.. list-table:: Partition, sign-off's slack at the trials
   :header-rows: 1

   * - Run
     - Route step
     - Setup, SS (ps)
     - Hold, FF (ps)
   * - G4
     - shift repair first, hold margin 5 ps
     - +21.95
     - +3.28
   * - G5
     - hold margin 9 ps
     - +26.20
     - +3.23
   * - G6
     - hold margin 12 ps
     - +21.69
     - +4.44

Top layout
----------

A stage of the ``reg_clk`` chain (``reg_clk_delay_0``) now stands in the
port strip beside the pin, in the first free place above it, and drives the
wire up the channel to the chain in the band. In the release run the chain
took that stage and 23 more 10 um apart (22 in S19). On T2's databases the top's models read every register port pin within
1.3 ps of flat timing, against up to 14.7 ps in S19. The views check then
failed its constraint comparison at ``scan_in[28]`` by 2.25 to 2.84 ps against
its 2 ps allowance. That port is the partition's ``scan_in[4]``, whose net
runs 50 um round congestion to its input buffer, and the partition's own model
reads it 2.2 ps from flat timing. The allowance for paths into a partition is
now the partition model's own tolerance (5 ps), which its read-back holds.

The first release candidate, S20 at ``3472e18``, stopped at the top's route
step on the H layer check::

  htree layers: htree_trunk_1_out has 11.6 um on M5, 0.4 um on M4, 20.0 um on M3 beyond its pin stubs
  [ERROR FLW-0970] htree layers: htree_trunk_1_out run below M6 beyond their pin stubs

Its global routes had passed the same check. In the south channel the fill
port's registers, their gated clock tree (``clknet_1_0_0__12579_`` on M7 from
97 to 167 um) and repair buffers of ``u_fill.port_data`` run many M7 wires
along the trunk, and the detailed router led the trunk net at double spacing
round them. Trials in a build with the same partition (K1 to K4):

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - H layer check
   * - K1
     - M7 over a 4 um column at 20% of its capacity
     - guides: three trunk nets off M7 (100.3 um of M5 on one)
   * - K2
     - 50% over 4 um
     - guides: 2.8 um of M5 on ``htree_trunk_1_out``
   * - K3
     - 50% over 1.2 um on the trunk's track
     - guides pass; wires: 11.9 um of M5 on ``htree_trunk_1_out``
   * - K4
     - K3, and the trunk's nets at normal spacing
     - guides and wires pass

The trunk's nets now route at normal spacing, and M7 keeps half its capacity
over 0.6 um on each side of the trunk's track. The arms, taps and chains keep
double spacing. K4's top DEF is byte-equal to the release run's.

Release candidate S21 (``8568ed9``) built both levels and passed every
layout step, then stopped in the partition's sign-off because the H layer
check's bad-input test found nothing to fail on::

  htree layers test: input315 renamed htree_trunk_99
  htree layers: 12 nets of the H checked on their guides, 0 over the allowance below M6 beyond the pin stubs
  FAIL: the check passes a layout whose H runs below M6

The test had picked the first buffer whose net ran 10 um below M6, and in
this layout all of that wire lay within the pin stubs that the check allows,
so the check rightly passed it. The test now picks the buffer whose net runs
longest below M6 (rebuffer17468, 188.1 um on the guides, and rebuffer10322,
144.6 um on the wires of this layout), and the check fails both.

Release run S22
---------------

``make signoff`` ran from a clean clone of ``38db251`` with an empty build
folder and a copy of the locked limits beside it, from 15:20:13 to
17:47:52 UTC (2 h 28 min), and was recorded with ``--record``
(runs/signoff.csv). The final DEFs of both levels are byte-equal to those of
S21 and K4. The route steps reported (partition, then the top, whose setup counts the
port margins)::

  route eco: after  setup WNS   20.9 ps, TNS     0.0 ps, hold WNS   10.5 ps, 0 violations, 121129 cells
  route eco: after  setup WNS  -28.6 ps, TNS  -189.1 ps, hold WNS    4.6 ps, 0 violations, 68702 cells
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
     - 3,493
     - ``SIGNOFF PASS ivfs_group: 28 passed``
   * - ``signoff-ivfs_top``
     - 4,697
     - ``SIGNOFF PASS ivfs_top: 29 passed``
   * - ``equiv-final-group``, ``equiv-final-top``
     - 277, 210
     - ``equivalence: ivfs_group: equivalent`` (37.47 s of proof), ``equivalence: ivfs_top: equivalent`` (16.00 s)
   * - ``scan-shift-ivfs_group``, ``scan-shift-ivfs_top``
     - 52, 88
     - ``scan-shift ivfs_top: PASS`` (37 chains and the DMA stages' 4)
   * - ``four-state-ivfs_group``, ``four-state-ivfs_top``
     - 18, 28
     - pass
   * - ``flat-timing``
     - 145
     - ``flat: func SS setup 11.48``, ``flat: func FF hold 10.64``, ``flat: shift SS setup 625.70``, ``flat: shift FF hold 11.63``
   * - ``clock-targets``
     - 5
     - ``clock: SS: insertion 552.2 to 614.2 (at most 650)``, ``skew in u_group0 50.4``, ``skew over the block 62.0``, ``tap spread 0.6``
   * - ``port-budgets``
     - 26
     - ``every group of ports has at least 20.0 ps of setup slack``: ``dma_west_data[15]`` 21.6, ``rdresp_data[20]`` 22.3, ``dma_east_ready`` 25.9, ``rdreq_ready`` 26.2
   * - ``hold-share``
     - 20
     - ``ivfs_group ... 2.52%``, ``ivfs_top ... 5.38%``, ``block ... 2.79%``
   * - ``slvt-share``
     - 16
     - ``0 SLVT of 503038 cells, 0.00%``
   * - ``cell-classes``
     - 72
     - ``placed 112,866 51,574 503,038``; ``hold 5,663 5,044 27,696``
   * - ``mutant-proofs``, ``isolation-mutants``, ``htree-layers-test``
     - 17, 44, 3
     - pass; 19 of 19 isolation mutants fail the shift run; the layer check fails its damaged guides and wires
   * - floorplan checks
     - 7, 10
     - ``utilization: 66.2% of the die, target 63% (58 to 68 accepted at placement)``

The shift enables in flat timing::

  flat: shift SS setup scan_en to registers: slack 2584.57, delay 3230.29, to u_group0/u_code_input.g_entry[17].stored[233]$_DFF_P_/SE
  flat: shift SS setup scan_en to ports: slack 1116.19, delay 771.38, to reg_ack
  flat: shift FF hold scan_en to registers: slack 107.18, delay 179.81, to u_register_isolation.u_isolate/D
  flat: shift SS setup scan_dma_en to ports: slack 1055.16, delay 834.61, to dma_west_ready
  flat: shift FF hold scan_dma_en to ports: slack 202.64, delay 263.20, to dma_east_valid

In the partition's sign-off the worst paths are +21.7 ps setup at SS and
+4.4 ps hold at FF (``code_data[222]`` to ``code_data_q[222]``). In the top's,
``u_stream_buffer.in_tag[5]`` to ``u_stream_buffer.preferred`` at SS (+24.8
ps) and ``fill_data[190]`` to ``u_fill.port_data[190]`` at FF (+3.0 ps in
``func``, +3.1 ps in ``shift``). Both hold figures are under the margins that
the levels keep (5 ps), and signoff/pending lists them. IR drop is 0.26% in
the partition (1.80 and 1.83 mV) and 1.21% on VDD (8.49 mV) and 1.08% on VSS
(7.53 mV) at the top. Power at the typical corner is 263.8 mW a partition
and 1,190.3 mW for the block with the DMA bus full. Sign-off's DRC judged
128 of the partition's 638 windows (86,702 stock markers) and
744 of 3,717 of the top's (457,815 stock markers), with no marker beyond the stock rules.

.. list-table:: Before and after, release run against release run
   :header-rows: 1

   * - Figure
     - S19 (release 1.3)
     - S22 (release 1.4)
   * - Partition setup / hold, sign-off (ps)
     - +24.1 / +6.2
     - +21.7 / +4.4
   * - Top setup / hold, sign-off (ps)
     - +22.9 / +11.3
     - +24.8 / +3.0
   * - Flat ``func`` setup SS / hold FF (ps)
     - +12.5 / +7.3
     - +11.5 / +10.6
   * - Skew in a partition / over the block (ps)
     - 54.5 / 56.5
     - 50.4 / 62.0
   * - Insertion at SS (ps)
     - 575.6 to 632.1
     - 552.2 to 614.2
   * - Register port, model minus flat (ps)
     - up to 14.7
     - within 1.4
   * - Cells as placed (block)
     - 453,380
     - 503,038
   * - Hold buffers, partition / top / block
     - 1.45% / 6.33% / 1.99%
     - 2.52% / 5.38% / 2.79%
   * - Global route overflow, partition / top (edges)
     - 127 / 83
     - 843 / 358
   * - Power, partition / block (mW)
     - 261.4 / 1,190.7
     - 263.8 / 1,190.3

DRC draws
---------

``make drc-draws`` ran the partition's seeds 3 and 4 at two jobs each, in a
build whose partition DEF is byte-equal to S22's, beside S22's sign-off:

.. list-table::
   :header-rows: 1

   * - Draw
     - Windows
     - Verdict
     - Markers in stock rules (not judged)
     - Time (s)
   * - Partition, seed 3
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 88,786
     - 3,535
   * - Partition, seed 4
     - 128 of 638
     - pass, 0 beyond the stock rules
     - 87,396
     - 3,461

The top's further draws (about 100 minutes each) were not run.

Views
-----

``make views`` on S22's databases took 774 s (18:01:01 UTC end) and passed
every step, the timing read-back of both levels in every mode included::

  views-timing: 42 passed, 0 failed
  views-timing: 44 passed, 0 failed
  views-timing: 48 passed, 0 failed
  [views] every step passed

The register port's pins now read within 1.4 ps of flat timing (``reg_ack``,
-1.36 ps, SS hold), against up to 14.7 ps in S19. Under the plain-number
constraints, the contract, the worst ports are ``dma_east_valid`` at +17.09
ps of setup at SS and ``fill_data[190]`` at +5.09 ps of hold at FF (+4.17 ps
in ``shift``) with the netlists, and +16.83 ps and +5.04 ps with the model::

  [views-timing] ivfs_top PASS SS setup budgets flat: worst port slack 17.09 ps at dma_east_valid
  [views-timing] ivfs_top PASS FF hold budgets flat: worst port slack 5.09 ps at fill_data[190]

Not run: the top's further DRC draws, gate simulation beyond sign-off's own,
and ``make latency-draws`` on anything but RTL.
