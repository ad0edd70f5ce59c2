Release 1.5
===========

Run S28 ran ``make signoff`` from a clean clone of commit ``08197e8`` with an
empty build folder and the locked limits beside it, from 14:53:31 to
16:57:38 UTC on 26 December 2026 (2 h 4 min), and then ``make views`` on its
databases (12 min 35 s). Both levels gave SIGNOFF PASS, every one of the
project's own steps passed, and every read-back of the views passed. Sign-off
ran with ``--record`` and wrote the figures of both levels into
runs/signoff.csv, which is committed with this record. Release 1.5 is this
run.

The layouts are byte-equal to those of trials G13 (partition) and T25 (top),
which were built stage by stage in used builds. The partition is S27's. The
top differs from S27's from the route step on, where the route ECO now keeps
every slew under 200 ps (run record "The top on the partition with its port
buffers at the pins", sections Release run S27 and After S27). The merge reads
the LEF of the SLVT trunk buffers, so the GDS holds them at their places.

Result
------

Sign-off's last lines::

  SIGNOFF PASS ivfs_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  PASS  lvs          7 of 7 items passed, 1592 s
  PASS  electrical   13 of 13 items passed, 210 s
  PASS  drc          3 of 3 items passed, 4004 s
          note: the deck ran on 744 of the die's 3717 windows; --seed draws others
  SIGNOFF PASS ivfs_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's worst slew and its electrical items::

  electrical slew/func/SS pass 0 pins over; worst rebuffer13512/A 0.2997 ns (at most 0.32)
  electrical slew/func/TT pass 0 pins over; worst u_group3/scan_in[1] 0.2868 ns (at most 0.3195)
  lvs opens pass 0 of 52964 nets open

The project's steps, from ``build/signoff_steps.txt`` and the log::

  flat: func   SS     setup       17.89         0.00                  0
  flat: func   FF     hold         8.35         0.00                  0
  clock: SS: insertion 591.7 to 634.2 (at most 650)
  clock: SS: tap spread 1.1 (at most 15)
  port-budgets: every group of ports has at least 20.0 ps of setup slack
  hold: ivfs_top (top): hold buffers 5504, 398.6 um2 of 7431.4 um2 cell area, 5.36%
  slvt: ivfs_top (top): 4 SLVT of 49869 cells, 0.01%
  [views] every step passed

.. list-table:: S27 and S28
   :header-rows: 1

   * - Figure
     - S27 (``d244340``)
     - S28 (``08197e8``)
   * - Sign-off, partition / top
     - PASS / FAIL (drc, lvs, electrical)
     - PASS / PASS
   * - Top DRC beyond the stock rules
     - 16 markers at two trunk cells
     - 0
   * - Top worst slew at SS
     - 343.9 ps (320 allowed)
     - 299.7 ps
   * - Top setup / hold (sign-off)
     - +28.3 / +8.2 ps
     - +26.8 / +8.4 ps
   * - Partition setup / hold (sign-off)
     - +17.5 / +9.2 ps
     - +17.5 / +9.2 ps
   * - Worst port group (``dma_east_ready``, flat)
     - +28.4 ps
     - +24.6 ps
   * - Flat timing, setup at SS / hold at FF
     - +17.94 / +8.29 ps
     - +17.89 / +8.35 ps
   * - Insertion at SS
     - 593.6 to 636.1 ps
     - 591.7 to 634.2 ps
   * - Top hold buffers
     - 5.37%
     - 5.36%
   * - Top IR drop, VDD / VSS
     - 1.45% / 1.22%
     - 1.45% / 1.22%
   * - Block power (typical corner, DMA bus full)
     - 1,190.0 mW
     - 1,190.0 mW
   * - Cells as placed, top / block
     - 49,819 / 480,255
     - 49,869 / 480,305
   * - Contract (``make views``), setup / hold
     - +26.9 / +9.2 ps
     - +25.9 / +8.7 ps

In ``make views`` the partition's model reads -3.01 to +2.62 ps against flat
timing (``code_data[142]`` setup at SS, ``code_data[6]`` hold at SS), and the
top's within -3.21 to +0.94 ps (``scan_out[6]`` in ``shift``), every one
within the 5 ps tolerance.

The shift enable's delay
------------------------

In ``shift`` the path from the ``scan_en`` pin to the partitions' registers
takes 5,320 ps at SS (+487.5 ps of slack) and 2,503 ps at FF, against
3,230 ps at SS in S22. The worst path, to
``u_group3/g_lane[1].u_lane.catch_data[6][46]``, passes 59 buffers, 24 at the
top and 35 in the partition, mostly BUFx2 and BUFx3 at 63 to 113 ps each, and
about 400 ps of wire. It holds no hold buffer or delay cell, and its slews
stay under 153 ps. The trees are large: 490 buffers at the top for 8,123 scan
enables and four partition pins, and 1,937 in each partition for 29,896.

The cause is the layout's constraints. The functional constraints that the
layout reads drop setup from ``scan_en``, and the shift constraints serve only
hold repair, so no step gives the enable's trees a delay target. Global
placement builds them for slew, capacitance and fanout at least area, and
each later setup repair, which sizes every cell for slack and area, re-chains
them. In the partition the depth to the example register grew from 16
buffers after global placement to 30 after the placement repair and 35 after
the clock tree step's repair. At the top u_group3's pin went from 8 to 22.
This was traced on the databases of T25 and G13, which are S28's. A delay
target for ``scan_en`` in the layout's constraints would build shorter trees.
That changes both layouts, so it is left for a later release, and the shift
slack of +487.5 ps stands.

The partitions' power in the top's sign-off
-------------------------------------------

The top's sign-off counts each partition at the power that its configuration
states, which was still 262.21 mW from release 1.1, while the partition's own
sign-off reads 270.97 mW in S28. So S28's block power and IR drop read about
35 mW low. The configuration now states 270.97 mW, and run I6 ran sign-off's
power and IR checks again on S28's databases with it::

  PASS  power        4 of 4 items passed, 273 s
  PASS  ir           2 of 2 items passed, 1340 s
  drop/VDD 1.4486 % (at most 1.7), 10.1 mV at clkbuf_5_0__f_htree_branch_out (72.468, 309.15)
  drop/VSS 1.2274 % (at most 1.7), 8.59 mV at input832 (0.324, 332.64)

.. list-table::
   :header-rows: 1

   * - Figure
     - S28 (262.21 mW a partition)
     - I6 (270.97 mW a partition)
   * - Block power
     - 1,190.0 mW
     - 1,225.0 mW
   * - IR drop, VDD / VSS
     - 1.4457% / 1.2243%
     - 1.4486% / 1.2274%

Extracting before the constraints in the route ECO
---------------------------------------------------

The route ECO reads the functional constraints before it extracts the wires,
and the port budgets take their reference register by timing when they are
read, so its first repair counts from a register chosen on no wires. Trials
G14 and T26 ran the route step again on S28's inputs with the two commands
in the other order. The partition's layout came out byte-equal to S28's
(G14), with the same route ECO summary::

  route eco: after  setup WNS   20.7 ps, TNS     0.0 ps, hold WNS    8.3 ps, 0 violations, 115872 cells

The top's changed (T26). Its contract repair ended at +6.4 ps of setup
against +4.3 ps in S28 and added 1,489 cells against 1,874, and the project's
checks read:

.. list-table::
   :header-rows: 1

   * - Figure
     - S28
     - T26
   * - Flat timing, setup at SS
     - +17.89 ps
     - +24.56 ps
   * - Flat timing, hold at FF
     - +8.35 ps
     - +4.36 ps (``dma_east_ready`` to ``u_dma_east.out_data[157]``)
   * - Worst port group (``dma_east_ready``)
     - +24.6 ps
     - +24.6 ps
   * - Insertion at SS
     - 591.7 to 634.2 ps
     - 592.1 to 634.6 ps
   * - Top hold buffers
     - 5.36%
     - 4.97%

T26 misses the 5 ps of hold that each level keeps, at the registers that the
final step swaps to LVT behind ``dma_east_ready``, whose hold that step
judges in the layout's count. So the order was not changed on the main
branch. Sign-off was not run on T26.

The partition's setup target
----------------------------

Sign-off reads the partition's setup at +17.5 ps at ``code_data[245]``,
under the 20 ps that the partition keeps for the top, while the route ECO
stops at +20.7 ps in the layout's count. Trial G15 raised the route ECO's
setup margin (``ROUTE_SETUP_SLACK_MARGIN``) from 20 to 24 ps on S28's
inputs. The repair stopped at +20.8 ps in the layout's count::

  route eco: after  setup WNS   20.8 ps, TNS     0.0 ps, hold WNS    9.9 ps, 0 violations, 115874 cells

and sign-off's slack check read +17.3 ps of setup at the same port and
+8.0 ps of hold at FF. The path from ``code_data[245]`` holds the port
buffer, two inverters and five hold buffers (``BUFx2``, 143 ps at SS) that
keep its hold at FF, since the constraints let a code input arrive from 0
to 500 ps after the mean clock arrival. At FF the code inputs are also the
nearest to their hold bound (``code_data[201]``, +8.6 ps). A hold buffer
costs about 2.4 times as much at SS as it gives at FF, so the window leaves
no room for both 20 ps of setup and the hold that the repair keeps, and a
lower functional hold margin took these inputs to +3.2 ps of hold at FF in
an earlier run (the partition's configuration gives that figure). The
margin stays at 20 ps, and the target stays open with its best figure.

Mutant survivors
----------------

The project tried proofs of two survivors that had never been tried. The
partition's #22 drops the queue, candidate and engine terms from the heap
bank's idle (signoff/pending had described it as the settle term). At the
heap bank's ports it is not equivalent (37 s and 31 s): idle rises while a
survivor queue still holds a key, so the partition's ``scan_done`` rises
early and the drain can start before the bank has inserted its backlog. The
testbench never left such a backlog at the end of a batch. Its lengths test
now ends with a batch in which queries 2 and 3 alone read list 4095, the last
in the walk, and all 64 codes survive into their empty heaps, while queries 0
and 1 have no codes (commit ``099fd09``). With the mutant in ``u_group0``
the run ends::

  BENCH FAIL batch 5 query 2: 57 words, expected 64

and sign-off's bench and mutants checks of the partition on that commit
read::

  PASS  bench        15 of 15 items passed, 81 s
  all 100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 1 set aside)

The top's #106 (reset leaves query 0's heap count) got no verdict in 900 s
each way on the heap bank behind the four lane filters that read
``heap_full``, with the macro as registers. Both cases stand in
Team tools, section Mutant proofs.

Not run
-------

``make drc-draws`` was not run on S28's layouts, so sign-off's DRC saw 128 of
the partition's 638 windows and 744 of the top's 3,717. The integration notes
take S28's figures where S28 measured them, and name the run of any other.
