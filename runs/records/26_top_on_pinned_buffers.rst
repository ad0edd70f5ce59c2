The top on the partition with its port buffers at the pins
==========================================================

Run S25 failed ``make views`` because the partition's port buffers stood
where global placement had put them, up to 46 um from an input pin and 119 um
from a scan output pin. Trial G13 stood each of them at its pin (commit
``52b4401``), and its views passed every read-back, but the top laid out on
them (T13) lost its port paths: the route ECO ended at -6.0 ps under the
contract's budgets, flat timing read -21.5 ps at SS, and six port groups were
under the 20 ps that ``make port-budgets`` asks. Trials T14 to T20 rebuilt
the top on G13's views. Each ran from placement, or from the route step where
only that step changed.

Cause
-----

The gap between flat timing and the layout's count is the same for every
input of one layout, because it is the difference between the two reference
registers' late arrivals: flat timing takes a partition register near the
mean arrival of all registers, and the layout, which sees the partitions as
models, takes a register of the top::

  layout      flat ref late   layout ref late   flat minus layout, every input
  S25         665.9 ps        657.0 ps          -8.9 ps
  T13         680.2 ps        654.9 ps          -25.3 ps

The top's post-tree script sizes a delay chain so that the mean arrival at
the top's registers meets that of the partitions' registers, on placement
estimates. Those estimates read the chain and the H's arms slower than the
router lays them. Mean arrivals at SS of each stored stage, from the tree
step's database on the estimates and from the final database on extraction::

                              taps     top's registers   register port
  S25  after the tree         251.3    638.6             640.3
  S25  routed                 238.3    614.3             637.4
  T13  after the tree         251.2    643.8             631.2
  T13  routed                 241.1    611.8             627.9

The top's registers came out 24 to 32 ps earlier than estimated, the taps 10
to 13 ps, and the register port's registers, behind a chain of close
buffers, 3 ps. So the top's registers ran 11 to 22 ps ahead of the
partitions' after routing, and every input lost that much in flat timing. In
shift mode, where ``clk`` and ``reg_clk`` are one clock, the register port's
registers were then late against the core's, and in T13 the shift-mode hold
repair of the route ECO padded 20 ends from -33.6 ps and resized 376 cells,
after which the contract's budgets read -59.2 ps of setup, below the -39.6 ps
that the functional repair had left under the layout's tighter budgets.

With the router's estimates taken from the platform's extraction rules, the
same stored tree stages read 241.2, 613.2 and 631.3 ps (T13) and 241.5, 612.8
and 637.2 ps (S25), within 3.4 ps of the routed layouts. A wire value set for
clock nets alone (trial T15) changed nothing, because the router prices clock
trunks by their routing layers (Team tools, section Session settings).

``dma_east_ready`` reaches the enables of the east DMA stage's 512 output
registers. With the estimates mended (T16) it was the one port under 20 ps,
at +8.7 ps, and the route ECO's last repair stopped at +6.2 ps under the
contract's budgets: its path ends in an ``OAI322xp33`` before an RVT scan
register, which sets 38.7 ps of setup behind a 61 ps slew, and neither cell is
open to the repairs (no repair uses ``xp`` cells, and scan registers keep the
flavour that synthesis chose). The final report's hook took back the LVT swap
of its input buffer, because it read the constraints before extracting the
wires, so their reference register was picked on no wires, and it read hold
after the swap at 4.8 ps where the extracted layout gives 12.5 ps.

Fix
---

* The top's layout sessions read the extraction rules for their estimates
  (``tools/hooks/top_settings.tcl``, commit ``975a4a3``).
* The final report's hook extracts before it reads the constraints, and it
  swaps the register at the far end of each port path still short of its
  layout budget to its LVT twin of the same footprint, where hold keeps 5 ps
  (commit ``68a2b8c``).
* The route ECO's repair on the contract's budgets aims at the 20 ps port
  margin (``ROUTE_CONTRACT_MARGIN``) and keeps rounds for small gains.
* The final report's hook swaps the H trunk's four buffers to SLVT (commit
  ``d244340``, see Clock insertion).

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Route ECO, contract after the repair
     - Port groups under 20 ps (flat, SS)
   * - T13
     - G13's views
     - -6.0 ps
     - dma_east_ready -21.4, fill -19.9, dma_west -13.4, result_ready -4.2,
       rdresp +2.7, rdreq_ready +3.9
   * - T14
     - T13's route step, shift repair first
     - -101.8 ps
     - not run
   * - T15
     - T13, clock wire value of M6 and M7 in the estimates
     - -6.0 ps (layout equal to T13)
     - not run
   * - T16
     - T13, estimates from the extraction rules
     - +6.2 ps
     - dma_east_ready +8.7
   * - T17
     - T16, repair price of area 20, ends within reach closed
     - +1.3 ps
     - fill -0.2, dma_east_ready +5.0, dma_west +5.5
   * - T18
     - T16, contract repair to 20 ps with small gains
     - +6.3 ps
     - dma_east_ready +9.4
   * - T19
     - T18, DMA valid and ready pins in the middle of the bus, final hook
       extracts first
     - -8.0 ps
     - dma_east_ready +0.6, fill +2.9, dma_east_data +14.2, dma_west +16.4,
       probe_ready +16.7
   * - T20
     - T18, final hook extracts first and swaps short port paths'
       registers
     - +6.3 ps
     - none (worst dma_east_ready +25.5)
   * - T21
     - T20, SLVT trunk built at the tree step
     - +13.3 ps
     - none (but 282 SLVT cells, see Clock insertion)
   * - T22
     - T21, SLVT cells kept from every other step
     - -2.1 ps
     - dma_east_ready +11.8, dma_west +15.2, dma_east_data +17.8, fill +19.4
   * - T23
     - T20's route, SLVT trunk swapped in the final report
     - +6.3 ps (T20's route)
     - none (worst dma_east_ready +28.4)

T14 repaired shift-mode hold first: 226 ends from -33.6 ps, 1,524 cells
resized and 695 buffers, and the later setup repairs gained nothing. T17's
higher price of area placed the top differently, and its route repair padded
the fill inputs' hold to 241 ps of buffers at SS (186 ps in T16). T19 placed
the top differently as well, and its DMA pins were put back. T17 to T19 were
therefore not kept.

T20 lays out exactly as T18 up to the final report, where its hook swapped
251 input buffers and 394 registers::

  pre final: dma_east_ready buffer input567 to BUFx4f_ASAP7_75t_L, setup -38.8 ps, hold 14.7 ps before and 12.4 ps after
  pre final: 394 port registers swapped to LVT, 0 kept RVT for hold

On T20, ``make port-budgets`` passed with ``dma_east_ready`` +25.5 ps, fill
+33.6, ``dma_west`` +35.1 and every other group higher, flat timing read
+17.9 ps of setup at SS and +8.3 ps of hold at FF, ``make hold-share`` gave
the top 5.37% (block 1.87%), and sign-off's slack check passed at +25.7 ps and
+8.2 ps. ``make views`` passed every read-back on T20 (48 timing
comparisons).

Clock insertion
---------------

Release run S26 built T20's layouts again from a clean clone of ``68a2b8c``
(byte-equal DEFs), and its own step ``clock-targets`` failed::

  clock: SS: insertion 617.0 to 659.5 (at most 650)
  clock: SS: clk enters u_group0 at 241.1 (mean over 1 entry pins), then takes 376.2 to 417.5 to its registers

With the port buffers at their pins the partition's tree takes 376.2 to
417.5 ps from its pin (S25: up to about 406 ps), and the H 241 ps to the
taps. S26 was stopped. The H's trunk carries every sink of ``clk``, so a
faster trunk shortens the insertion and moves no sink against another. Its
four ``BUFx12f`` cells have SLVT twins of the same footprint, about 6 ps
faster a stage at SS.

Built from SLVT buffers at the tree step (T21), the trunk took the taps from
240.9 to 218.3 ps, but the top had to read the SLVT library in every session.
That changed its placement, the tree builder behind the clock gates took
SLVT buffers before the flow marks its unused cells, and the route ECO took
more: 282 SLVT cells, flat timing +0.96 ps of hold at FF and sign-off +2.9 ps.
Kept from them in every session (T22), the top placed and routed differently
again, and four port groups fell under 20 ps. The final report's hook now
reads the SLVT buffer library and LEF itself and swaps the trunk after the
route (T23, on T20's route)::

  pre final: 4 trunk buffers swapped to BUFx12f_ASAP7_75t_SL
  clock: SS: insertion 593.6 to 636.1 (at most 650)
  port-budgets: every group of ports has at least 20.0 ps of setup slack

In T23 flat timing read +17.94 ps of setup at SS and +8.29 ps of hold at FF,
the top's final netlist was proved equal to its RTL, its scan chains shifted,
the top kept 4 SLVT cells (0.01%) and 5.37% of hold buffers, and sign-off's
slack check passed at +28.3 and +8.2 ps.

Release run S27
---------------

S27 ran ``make signoff`` from a clean clone of ``d244340`` (10:01 to 11:48
UTC). Both layouts are byte-equal to those of G13 and T23. Every one of the
project's own steps passed, and the partition signed off::

  SIGNOFF PASS ivfs_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
  SIGNOFF FAIL ivfs_top (not signed off): 26 passed; failed: drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, faults, record

The top failed three checks:

* LVS and DRC: the merge placed the two trunk buffers that stand flipped
  (``htree_trunk_1`` and ``htree_trunk_3``) by their GDS outline instead of
  their LEF, because the final step had not given the merge the SLVT LEF::

    fail gds/cells: 4 cells differ between the GDS and the database: htree_trunk_1 (BUFx12f_ASAP7_75t_SL) is not at its place in the GDS, ...
    fail rule/VT.AUX.2: 2 of 'VT layers (LVT, SLVT, and SRAMVT) may not overlap' at (291.41, 309.56) in ivfs_top, ...

  Every one of the 16 DRC markers lies at these two cells. The final step now
  gives the merge that LEF (commits ``200d87b`` and ``ae8807c``). Trial T24,
  S27's top with the final step again, gave a byte-equal DEF, and sign-off's
  LVS passed on it (7 of 7 items).
* Electrical: one pin is over the slew limit at SS::

    fail slew/func/SS: 1 pins over; worst load_slew21981/A 0.3439 ns (at most 0.32)

  The net ``net21680`` runs 220 um on M7 over ``u_group3``, from a
  ``BUFx5`` in the south port strip to an ``HB1xp67`` that drives
  ``u_group3/scan_in[1]``. It carries 44.3 fF in the layout's extraction,
  where the layout reads 233 ps of slew at that pin and 265 ps at its worst
  pin, so no repair saw it. A swap of the driver to LVT would not mend it,
  because the wire's own RC sets most of that slew (see After S27).

Other figures of S27: top setup +28.3 ps at SS and hold +8.2 ps at FF in
sign-off; partition +17.5 ps (``code_data[245]``, under the partition's own
20 ps) and +9.2 ps; static IR drop at the top 1.45% on VDD (10.1 mV) and
1.22% on VSS; partition 0.26%; power 1,190 mW (block) and 271.0 mW (partition);
mutants 96.7% and 85% at the top with the same survivors as S25.

.. image:: ../pictures/ivfs_group_route.png
   :width: 420
   :alt: The routed partition of S27

After S27
---------

The route ECO now bounds every slew at 200 ps at the top (``ROUTE_MAX_SLEW``,
commit ``23d90ce``), about two thirds of the 320 ps limit, since the layout
read net21680's slew 1.48 times lower than sign-off. Trial T25 laid out S27's
top again from the route step with it. The ECO's first repair found 149 pins
over 200 ps and left none::

  [INFO RCX-0910] Routed: setup slack -39.300, total -13655.411, hold slack -14.372, pins at or over limits 149.
  [INFO RCX-0911] Round 1 kept: setup slack -31.299, total -8893.691, hold slack 3.726, pins at or over limits 0.
  PASS  electrical   13 of 13 items passed, 157 s
  PASS  slack        42 of 42 items passed, 158 s

On T25 every port group kept +24.6 ps or more in flat timing
(``dma_east_ready``), flat timing read +17.89 ps of setup at SS and +8.35 ps
of hold at FF, the insertion was 591.7 to 634.2 ps, the top's hold buffers
5.36% of its cell area, and sign-off's slack +26.8 and +8.4 ps. Its final
netlist was proved equal to the RTL and its chains shifted. Sign-off's LVS
passed on it (7 of 7), and its DRC passed the two GDS items (every cell and
wire at its place) but its run of the DRC rules stopped when the disk filled
(errno 28 writing a window's GDS) and was not run again. No whole ``make
signoff`` and ``make views`` has run on the main branch.

Not changed
-----------

* The route ECO reads the functional constraints before it extracts the
  wires, as the final report's hook did, so its first repair counts the port
  budgets from a register chosen without wires. This holds at both levels;
  changing it needs the partition laid out again.
* With the partition's port buffers at their pins, the ``shift`` delay from
  the ``scan_en`` pin to the partitions' registers rose from about 3.2 ns to
  5.3 ns, with +485 ps of slack at SS in S26 (S22: +2,585 ps). The cause was
  not looked into.
* The route repair still leaves ``dma_east_ready`` some 35 to 40 ps short of
  its tightened budget, and only the final swaps take it over 20 ps.
* The partition's port buffers stand 2.3 to 35.2 um (inputs) and 2.3 to
  26.1 um (outputs) from their pins in S27, measured from pin centre to cell
  centre. Commit ``52b4401`` gave 30.5 and 15.1 um for G13, measured to the
  cells' nearest edges.
