Runs
====

Each row is a run that decided something. Timing is at SS in ``func``: with
ideal clocks and before hold repair at placement, with the trees and after
repair from the clock tree on. The stage says whose timing it is, the flow's
own report or sign-off's. Overflow is global routing's, DRC the detailed
router's violations; both are blank where the run did not reach that step or
the figure was not kept. Area is the die. The records in records/ give the
paths and the reasons.

.. list-table::
   :header-rows: 1
   :widths: 6 12 16 9 9 9 9 6 12 12

   * - Run
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - S1
     - 9c16f54
     - synthesis, LANES 2 to 4
     -
     -
     -
     -
     -
     -
     - Cell count and the number of lanes
   * - H1
     - c023003
     - RTL, one partition
     -
     -
     -
     -
     -
     -
     - Heap level 3 moved into flops
   * - B1
     - c0fa334
     - RTL, whole block
     -
     -
     -
     -
     -
     -
     - Workload list time at the ports
   * - P1
     - 9f035fb (first netlist)
     - partition placed
     - +22.0
     - 0
     - -6.5
     -
     -
     - 61,327
     - First placement of both levels
   * - P2
     - 9f035fb
     - partition placed
     - +5.0
     - 0
     - -9.8
     - 31,786 (trial global route)
     -
     - 61,327
     - First placement of both levels
   * - T1
     - acd36f4 (stand-in partition)
     - top placed
     - -32.6
     - -203
     - -9.9
     -
     -
     - 295,235
     - First placement of both levels
   * - T2
     - bf20422 (partition views of P2)
     - top placed
     - -14.0
     - -229
     - -8.8
     -
     -
     - 348,554
     - First placement of both levels
   * - T3
     - bf20422
     - top placed
     - -77.8
     - -648
     - -9.0
     -
     -
     - 348,554
     - First placement of both levels
   * - P3
     - 4f5361a (clean checkout)
     - partition placed
     - +37.9
     - 0
     - -9.7
     -
     -
     - 61,327
     - First placement of both levels
   * - T4
     - 4f5361a (clean checkout)
     - top placed
     - -60.2
     - -2,064
     - -8.4
     -
     -
     - 348,554
     - First placement of both levels
   * - P4
     - bfef5d3 (CI run, clean checkout)
     - partition placed
     - +37.9
     - 0
     - -9.7
     -
     -
     - 61,327
     - First placement of both levels
   * - T5
     - bfef5d3 (CI run, clean checkout)
     - top placed
     - -44.5
     - -1,628
     -
     -
     -
     - 348,554
     - First placement of both levels
   * - P5
     - trial before 8f0bcdc
     - partition placed, trial global route
     - +32.3
     -
     -
     - 7,040 (trial)
     -
     - 63,741
     - Partition congestion
   * - P6
     - trial before 8f0bcdc
     - partition placed, trial global route
     - -50.7
     -
     -
     - 1,138 (trial)
     -
     - 63,741
     - Partition congestion
   * - P7
     - trial before 8f0bcdc
     - partition placed, trial global route
     - +28.9
     -
     -
     - 611 (trial)
     -
     - 63,741
     - Partition congestion
   * - P8
     - 8f0bcdc
     - partition placed, trial global route
     - +35.7
     -
     -
     - 12 (trial)
     -
     - 63,741
     - Partition congestion
   * - C1
     - 85660b4 (trial)
     - partition clock tree, regions kept
     -
     -
     -
     -
     -
     - 63,741
     - Partition clock tree, route and first sign-off
   * - C3
     - 85660b4
     - partition clock tree, chains stitched by leaf
     -
     -
     -
     -
     -
     - 63,741
     - Partition clock tree, route and first sign-off
   * - R1
     - 85660b4
     - partition routed (flow timing, SS)
     - +7.8
     -
     -
     - 47
     - 0
     - 63,741
     - Partition clock tree, route and first sign-off
   * - S2
     - 85660b4
     - partition, whole sign-off
     - -6.0
     -
     - +0.6
     -
     - 0
     - 63,741
     - Partition clock tree, route and first sign-off
   * - C4
     - c762dcb
     - partition clock tree in LVT buffers
     -
     -
     -
     -
     -
     - 63,741
     - Partition clock tree in LVT buffers
   * - R2
     - c762dcb
     - partition routed (flow timing, SS)
     - +20.7
     - 0
     - +32.3
     - 38
     - 0
     - 63,741
     - Partition clock tree in LVT buffers
   * - S3a
     - c762dcb
     - partition, sign-off slack, electrical, clocks, routing
     - +16.4
     - 0
     - +4.1
     -
     - 0
     - 63,741
     - Partition clock tree in LVT buffers
   * - R3
     - c762dcb
     - top routed (flow timing, SS)
     - -59.9
     - -364
     - +28.0
     -
     -
     - 361,991
     - Top clock tree, route and the port paths
   * - R5
     - 5390bb6
     - top routed (flow timing, SS)
     - -23.4
     - -463
     - +39.5
     -
     - 10
     - 361,991
     - Top clock tree, route and the port paths
   * - R6
     - 3eb8580
     - top routed (flow timing, SS)
     - -21.1
     - -1,490
     - +20.4
     -
     - 10
     - 361,991
     - Top clock tree, route and the port paths
   * - S3
     - e798e2d
     - partition, whole sign-off: PASS
     - +23.0
     - 0
     - +8.3
     -
     - 0
     - 63,741
     - Whole sign-off of both levels
   * - R7
     - trial after e798e2d
     - top routed (repair's timing)
     - +2.1
     - 0
     - +11.0
     -
     - 0
     - 361,991
     - Top clock tree, route and the port paths
   * - R8
     - trial before 3ca1ed1
     - top routed (repair's timing)
     - -28.3
     - -2,637
     - +12.2
     -
     - 0
     - 361,991
     - Top clock tree, route and the port paths
   * - R9
     - b6cb65f
     - top routed (repair's timing)
     - +4.4
     - 0
     - +11.0
     -
     - 0
     - 361,991
     - Top clock tree, route and the port paths
   * - S4
     - 7e7e5c4
     - top, whole sign-off, stopped in DRC
     - +0.8
     - 0
     - +10.8
     -
     - 0
     - 361,991
     - Whole sign-off of both levels
   * - S5
     - 6d2a76a
     - top, every sign-off check but DRC
     - +0.8
     - 0
     - +10.8
     -
     - 0
     - 361,991
     - Whole sign-off of both levels
   * - S6
     - 6d2a76a
     - top, sign-off size to clocks with the record
     - +0.8
     - 0
     - +10.8
     -
     - 0
     - 361,991
     - Whole sign-off of both levels
   * - S7
     - 0f7d343
     - top, whole sign-off, stopped in DRC
     - +5.9
     - 0
     - +10.6
     -
     - 0
     - 361,991
     - Top IR drop, port margin and the top's DRC windows
   * - S8
     - 0f7d343
     - top, whole sign-off: OPEN, DRC rule M6.W.2
     - +5.9
     - 0
     - +10.6
     -
     - 0
     - 361,991
     - Top IR drop, port margin and the top's DRC windows
   * - S9
     - e71ba29
     - rebuilt top, sign-off power, ir, routing and slack
     - +8.2
     - 0
     - +9.9
     -
     - 0
     - 361,991
     - Top IR drop, port margin and the top's DRC windows
   * - S10
     - e71ba29
     - rebuilt top, sign-off DRC alone: 0 violations beyond the stock rules
     -
     -
     -
     -
     - 0
     - 361,991
     - Top IR drop, port margin and the top's DRC windows
   * - R1
     - e62f147 (two clean checkouts)
     - both levels to GDS twice: the same DEF at every stage
     -
     -
     -
     -
     -
     - 361,991
     - Repeatability of the layout
   * - S11
     - 3a5741e (clean clone, make signoff)
     - both levels rebuilt and signed off: SIGNOFF PASS at the partition and the top, every own check passes
     - +8.2
     - 0
     - +9.9
     -
     - 0
     - 361,991
     - Release sign-off run
   * - K1
     - fb7cd8b with the hold cap at 6%
     - both levels, every stage
     -
     -
     -
     -
     -
     -
     - Hold repair cap
   * - S12
     - b0274e2 (release 1.1)
     - whole sign-off, both levels
     - +20.9 (partition), +31.2 (top)
     - 0
     - +9.3, +8.5
     - 69, 117
     - 0
     - 361,991
     - Release 1.1 sign-off run
   * - D1
     - b0274e2, layout of S12
     - DRC draws, partition seeds 1 to 4, top seed 1
     -
     -
     -
     -
     - 0
     - 62,587
     - Release 1.1 sign-off run
   * - I5
     - 91b6122 (working tree)
     - partition power and IR
     -
     -
     -
     -
     -
     - 62,587
     - Release 1.1 sign-off, second run
   * - S13
     - b8bc96d
     - whole sign-off; the top's stopped
     - +13.7 (partition)
     - 0
     - +6.7 (partition)
     - 33, 94
     - 0
     - 361,991
     - Release 1.1 sign-off, second run
   * - Q10
     - b8bc96d and working tree
     - top routed, flat port paths at SS
     - -1.7
     - -1.7
     -
     -
     - 0
     - 361,991
     - Release 1.1 sign-off, second run
   * - Q11
     - b8bc96d and working tree
     - top routed, flat port paths at SS
     - +13.9
     - 0
     -
     -
     - 0
     - 361,991
     - Release 1.1 sign-off, second run
   * - Q12
     - b8bc96d and working tree
     - top routed, flat port paths at SS
     - +22.4
     - 0
     - +5.3 (flat, FF)
     -
     - 0
     - 361,991
     - Release 1.1 sign-off, second run
   * - S14
     - ba67c7d (release 1.1)
     - whole sign-off, both levels
     - +13.7 (partition), +20.0 (top)
     - 0
     - +6.7, +5.6
     - 33, 69
     - 0
     - 361,991
     - Release 1.1 sign-off, second run
   * - D2
     - ba67c7d, layout of S14
     - DRC draws, partition seeds 1 to 4, top seeds 1 and 2
     -
     -
     -
     -
     - 0
     - 361,991
     - Release 1.1 sign-off, second run
   * - F1
     - 8030352, layout of S14
     - shift isolation ECO on the routed top, sign-off frozen and electrical
     -
     -
     -
     -
     - 0
     - 361,991
     - Release 1.2, shift isolation ECO
   * - F2
     - a11d6d4, layout of S14
     - ECO with a repeater on the north branch, sign-off slack and electrical
     - +19.7 (top)
     - 0
     - +5.8
     -
     - 0
     - 361,991
     - Release 1.2, shift isolation ECO
   * - F3
     - f466304, layout of S14
     - ECO with taps by delay, sign-off timing and layout checks, flat timing
     - +19.7 (top)
     - 0
     - +5.4
     -
     - 0
     - 361,991
     - Release 1.2, shift isolation ECO
   * - S15
     - 2c66bf4 (release 1.2)
     - whole sign-off, ivfs_group and ivfs_top-eco, views
     - +13.7 (partition), +19.7 (top)
     - 0
     - +6.7, +5.4
     - 33, 69
     - 0
     - 361,991
     - Release 1.2, shift isolation ECO
   * - F4
     - 864fb5f, layout of S15
     - ECO with LVT gates, sign-off slack, electrical and frozen, views
     - +21.4 (top)
     - 0
     - +5.2
     -
     - 0
     - 361,991
     - Release 1.2, shift isolation ECO
   * - C5
     - ba67c7d, top placed again
     - top with a cell-free column along the H trunk, flat timing
     - +32.2 (flat)
     -
     - +5.3 (flat, FF)
     - 71
     -
     - 361,991
     - Release 1.2, shift isolation ECO
   * - Q1
     - eb1f7ef
     - top routed, flat port paths at SS
     - +16.4
     -
     -
     -
     - 0
     - 361,991
     - Port paths
   * - Q4
     - Q2 with the east DMA stage inside the directory
     - top routed, flat port paths at SS
     - +25.8
     -
     -
     -
     - 0
     - 361,991
     - Port paths
   * - Q9
     - d8a9b0d less two changes
     - top routed, flat port paths at SS
     - +40.6
     -
     -
     -
     - 0
     - 361,991
     - Port paths
   * - I1
     - release 1.0 layout, new grid and bump map
     - top power and IR, DMA bus full
     -
     -
     -
     -
     -
     - 361,991
     - Release 1.1 sign-off run
   * - I2
     - release 1.0 layout, new grid and bump map
     - top power and IR, workload activity
     -
     -
     -
     -
     -
     - 361,991
     - Release 1.1 sign-off run
   * - I3
     - release 1.0 layout, M9 1.6 um every 8 um
     - top power and IR, DMA bus full
     -
     -
     -
     -
     -
     - 361,991
     - Release 1.1 sign-off run
   * - I4
     - release 1.0 layout, M9 1.4 um every 5 um, points at pad centres
     - top power and IR, DMA bus full
     -
     -
     -
     -
     -
     - 361,991
     - Release 1.1 sign-off run
   * - E1
     - 3ca4294 to ea85c7a, layouts of S14
     - shift enables timed, sign-off timing at both levels and flat
     - +3,536 (partition), +469 (top), shift
     -
     - +6.7 (partition), +5.6 (top), FF
     -
     -
     - 361,991
     - Shift enables
   * - L1
     - 4ef258e (RTL)
     - RTL, whole block, workload at fixed memory latencies
     -
     -
     -
     -
     -
     -
     - List time against memory latency
   * - G1
     - dd5bae6, partition from the tree on
     - partition, pin nets kept free of repair, sign-off slack
     - +9.0
     -
     - +8.1
     -
     - 0
     - 62,587
     - Release 1.3, shift isolation in the RTL
   * - G2
     - 3584c2e, partition from the tree on
     - partition, global route repairs setup only, route step pads missing hold ends, 7 ps shift margin, 20 ps setup floor; sign-off slack
     - +24.1
     -
     - +6.2
     - 127
     - 0
     - 62,587
     - Release 1.3, shift isolation in the RTL
   * - N1
     - 16dbbc3, top
     - one shift clock, reg_clk chain with its root at the pin; sign-off slack, constrained, crossings, clocks
     - +25.6
     -
     - +2.8
     -
     - 0
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - N2
     - 6ab0fb7, top
     - reg_clk chain with its root beside its last stage, enable feeds; sign-off as N1
     - +26.9
     -
     - +3.8
     -
     - 0
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - M1
     - f363e44, top
     - H trunk column, margins 30 ps in and 85 ps out; flat port budgets
     -
     -
     -
     -
     - 0
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - M2
     - 4e7c5a0, top
     - input margin 45 ps, reset bound in the layout; sign-off slack, electrical, clocks, views
     - +34.1
     -
     - +5.9
     - 70
     - 0
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - S16
     - 1c1bd07
     - whole sign-off, stopped in the partition's sign-off after two own steps failed
     - -20.4 (top, layout's budgets)
     - -1,082
     - +11.3
     - 127, 83
     - 0
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - A1
     - a1c0886 settings, used build
     - top placed and routed again with 55 ps at the inputs; sign-off slack
     - +23.0 (top)
     - 0
     - +7.7
     -
     - 0
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - S17
     - a1c0886
     - whole sign-off, stopped by the H layer check in the top's route stage
     - -40.7 (top, layout's budgets)
     - -13,358
     - +6.2
     -
     -
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - W1
     - 63d3edc scripts, layout of S16
     - final report with the input buffer swap; flat port budgets and timing
     - +12.5 (flat)
     - 0
     - +7.3 (flat, FF)
     -
     - 0
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - S18
     - 63d3edc
     - whole sign-off, stopped by a full disk in the partition's global route
     -
     -
     -
     -
     -
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - S19
     - 63d3edc (release 1.3)
     - whole sign-off, ivfs_group and ivfs_top, views
     - +24.1 (partition), +22.9 (top)
     - 0
     - +6.2, +11.3
     - 127, 83
     - 0
     - 361,991
     - Release 1.3, shift isolation in the RTL
   * - L2
     - 044d6e2
     - RTL, workload over 800 seeds at round trips 100 and 131, four-entry queues
     -
     -
     -
     -
     -
     -
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - L3
     - b19bd43
     - RTL, workload over 800 seeds at round trips 21 to 131 (400 at 141), eight-entry queues
     -
     -
     -
     -
     -
     -
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - L4
     - b19bd43, sixteen entries (trial)
     - RTL, seed 735 and L3's 73 failing seeds at 131
     -
     -
     -
     -
     -
     -
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - G3
     - 800de9b
     - partition, routed, shift hold repaired last
     - -4.7 (flow)
     - -4.7
     - +7.4 (flow)
     - 843
     - 0
     - 62,587
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - G4
     - ec91ce7
     - partition, routed, shift hold repaired first; sign-off slack
     - +21.95
     - 0
     - +3.28
     - 843
     - 0
     - 62,587
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - T1
     - ec91ce7
     - top, routed, both hold repairs with the shift repair first
     - -41.6 (flow, port margins)
     - -21,757.8
     - +31.5 (flow)
     - 89
     - 0
     - 361,991
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - T2
     - 3e1beb5
     - top, routed, functional hold repair first; sign-off slack, views
     - +23.06
     - 0
     - +7.62
     - 89
     - 0
     - 361,991
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - G5
     - 3e64add, route hold margin 9 ps (trial)
     - partition, route hold margin 9 ps; sign-off slack
     - +26.20
     - 0
     - +3.23
     - 843
     - 0
     - 62,587
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - G6
     - eb587c5
     - partition, route hold margin 12 ps; sign-off slack
     - +21.69
     - 0
     - +4.44
     - 843
     - 0
     - 62,587
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - S20
     - 3472e18
     - whole sign-off, stopped by the H layer check at the top's route
     -
     -
     -
     -
     - 0
     - 361,991
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - K1
     - 3472e18 with M7 at 20% over the trunk (trial)
     - top, global route, H layer check failed on guides
     -
     -
     -
     - 294
     -
     - 361,991
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - K2
     - 3472e18 with M7 at 50% over 4 um (trial)
     - top, global route, H layer check failed on guides
     -
     -
     -
     - 318
     -
     - 361,991
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - K3
     - 3472e18 with M7 at 50% over 1.2 um (trial)
     - top, routed, H layer check failed on wires
     - -26.0 (flow, port margins)
     - -460.4
     - +7.5 (flow)
     - 382
     - 0
     - 361,991
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - K4
     - 8568ed9
     - top, routed, trunk at normal spacing; own checks
     - +11.48 (flat)
     - 0
     - +10.64 (flat, FF)
     - 358
     - 0
     - 361,991
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - S21
     - 8568ed9
     - whole sign-off, stopped in the partition's sign-off after the H layer check's bad-input test passed a damage that lay within the pin stubs
     - +11.48 (flat)
     - 0
     - +10.64 (flat, FF)
     - 843, 358
     - 0
     - 361,991
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - S22
     - 38db251 (release 1.4)
     - whole sign-off, ivfs_group and ivfs_top, views
     - +21.7 (partition), +24.8 (top)
     - 0
     - +4.4, +3.0
     - 843, 358
     - 0
     - 361,991
     - Release 1.4, register reset cuts, survivor queues and the partition's skew bound
   * - L5
     - 08a9896
     - RTL, workload over 800 seeds at round trips 21 to 131 (400 at 141), four-cycle heap banks
     -
     -
     -
     -
     -
     -
     - Four-cycle heap insert and the top's layout after it
   * - L6
     - 08a9896
     - RTL, latency sweep
     -
     -
     -
     -
     -
     -
     - Four-cycle heap insert and the top's layout after it
   * - G7
     - heap trial, a mux on every node
     - partition, global route failed
     -
     -
     -
     - failed
     -
     - 62,587
     - Four-cycle heap insert and the top's layout after it
   * - G8
     - heap trial, a clock gate on every node
     - partition, global route failed
     -
     -
     -
     - failed
     -
     - 62,587
     - Four-cycle heap insert and the top's layout after it
   * - G9
     - heap trial, read port a level
     - partition, routed
     - -66.4 (flow)
     - -99,296
     - +35.1 (flow)
     - 1,953 tracks
     -
     - 62,587
     - Four-cycle heap insert and the top's layout after it
   * - G10
     - heap trial, settle a cycle later
     - partition, routed
     - -0.1 (flow)
     -
     - +35.0 (flow)
     - 1,791 tracks
     -
     - 62,587
     - Four-cycle heap insert and the top's layout after it
   * - G11
     - 08a9896
     - partition, routed
     - +6.9 (flow)
     - 0
     - +37.0 (flow)
     - 771
     -
     - 62,587
     - Four-cycle heap insert and the top's layout after it
   * - T3
     - 08a9896
     - top, tree step stopped at the 6% hold buffer cap
     -
     -
     - -4.0 (flow)
     -
     -
     - 361,991
     - Four-cycle heap insert and the top's layout after it
   * - T4
     - 27fcae8
     - top, routed; sign-off slack
     - -38.4
     - -74
     - +4.3
     - 114
     -
     - 361,991
     - Four-cycle heap insert and the top's layout after it
   * - T5
     - 27fcae8 with the branch skew bound at 25 ps (trial)
     - top, routed
     - -93.4 (flow, port margins)
     -
     - +35.4 (flow)
     -
     -
     - 361,991
     - Four-cycle heap insert and the top's layout after it
   * - T6
     - d3644c4
     - top, routed, last repair on the contract's port budgets; sign-off slack
     - +14.0
     - 0
     - +7.1
     - 114
     -
     - 361,991
     - Four-cycle heap insert and the top's layout after it
   * - S23
     - e8cc442
     - whole sign-off, stopped in the partition's sign-off after T6
     -
     -
     -
     -
     -
     -
     - Four-cycle heap insert and the top's layout after it
   * - S24
     - d3644c4
     - whole sign-off; partition failed rtl, top killed for memory after 19 checks; own checks
     - +18.5 (partition)
     - 0
     - +6.9 (partition)
     - 771, 114
     - 0
     - 361,991
     - Four-cycle heap insert and the top's layout after it
   * - G12
     - 9066cb1
     - partition, routed; routed checks and rtl
     - +21.2
     - 0
     - +6.3
     -
     - 0
     - 62,587
     - Four-cycle heap insert and the top's layout after it
   * - T7
     - 9066cb1
     - top, routed; routed checks, own checks
     - +18.1
     - 0
     - +6.9
     -
     - 0
     - 361,991
     - Four-cycle heap insert and the top's layout after it
   * - L7
     - 8abba3f
     - RTL, 400 lists of 1 to 16 beats after a heap-filling list, 21 fixed round trips from 1 to 122: every change within the Specification's rule
     -
     -
     -
     -
     -
     -
     - List changes after short lists
   * - L8
     - 08197e8
     - RTL, 63 to 400 lists of 1 to 16 beats 1 to 64 list numbers apart after a heap-filling list, fixed round trips from 2 to 122: every change within the Specification's rule
     -
     -
     -
     -
     -
     -
     - List changes with the short lists spread
   * - T8
     - 8abba3f, repair after global routing on placement estimates
     - top from the tree step, routed; sign-off slack, own checks: hold share 5.37%, rdreq_ready and dma_east_ready +11 ps in flat timing
     - +17.6
     - 0
     - +6.9
     - 111
     - 0
     - 361,991
     - The top's hold buffers and port budgets on the four-cycle partition
   * - T9
     - T8 with a BUFx12f at each ready input and pin nets kept from repair
     - top from placement, routed; own checks: flat timing -2.6 ps at SS, five port groups under 20 ps
     - -2.6 (flat)
     -
     -
     -
     - 0
     - 361,991
     - The top's hold buffers and port budgets on the four-cycle partition
   * - T10
     - T8 with a BUFx12f at each ready input and the LVT swap under 0 ps
     - top from placement, routed; own checks: three port groups under 20 ps
     -
     -
     -
     -
     - 0
     - 361,991
     - The top's hold buffers and port budgets on the four-cycle partition
   * - T11
     - T8 with the LVT swap under 0 ps
     - final report on T8's route; dma_east_ready +11.5 ps in flat timing, not swapped for hold
     -
     -
     -
     -
     - 0
     - 361,991
     - The top's hold buffers and port budgets on the four-cycle partition
   * - T12
     - 41ab3c7 (T11 with hold checked after the swap)
     - final report on T8's route; sign-off slack, own checks: every port group +21.2 ps or more, hold share 5.37%
     - +24.2
     - 0
     - +6.9
     - 111
     - 0
     - 361,991
     - The top's hold buffers and port budgets on the four-cycle partition
   * - S25
     - 41ab3c7
     - whole sign-off: SIGNOFF PASS at both levels, every own step passed; make views failed the partition model's timing read-back (code_data[176], 5.35 ps)
     - +21.2 (partition), +24.2 (top)
     - 0
     - +6.3 (partition), +6.9 (top)
     - 136, 111
     - 0
     - 361,991
     - Run S25, four-cycle heap banks
   * - G13
     - 9f5434c with the partition's port buffers stood at their pins (not committed)
     - partition, routed; views: every read-back passes
     - +20.7 (flow)
     - 0
     - +8.3 (flow)
     -
     - 0
     - 62,587
     - Run S25, four-cycle heap banks
   * - T13
     - 9f5434c with the partition's port buffers stood at their pins (not committed)
     - top on G13's views, routed; own checks: six port groups under 20 ps, flat timing -21.5 ps
     - -6.0 (contract, flow)
     -
     - +9.7 (flow)
     -
     - 0
     - 361,991
     - Run S25, four-cycle heap banks
   * - T14
     - 9f5434c, T13's route with the shift repair first (not committed)
     - top, routed; route ECO contract -101.8 ps
     - -101.8 (contract, flow)
     -
     - +9.4 (flow)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T15
     - 9f5434c, T13 with a clock wire value of M6 and M7 (not committed)
     - top, routed; equal to T13
     - -6.0 (contract, flow)
     -
     - +9.7 (flow)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T16
     - 975a4a3's estimates on G13's views
     - top, routed; own checks: dma_east_ready +8.7 ps, the other port groups +26.5 ps or more, flat timing +8.65 / +11.29 ps, hold share 5.36%
     - +6.2 (contract, flow)
     -
     - +11.7 (flow)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T17
     - T16 with a higher price of area and ends within reach closed (not committed)
     - top, routed; own checks: fill -0.2, dma_east_ready +5.0, dma_west +5.5 ps
     - +1.3 (contract, flow)
     -
     - +11.1 (flow)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T18
     - T16 with the contract repair aimed at 20 ps
     - top, routed; own checks: dma_east_ready +9.4 ps
     - +6.3 (contract, flow)
     -
     - +11.7 (flow)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T19
     - T18 with the DMA valid and ready pins in the middle of the bus (not committed)
     - top, routed; own checks: five port groups under 20 ps, dma_east_ready +0.6 ps
     - -8.0 (contract, flow)
     -
     - +8.8 (flow)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T20
     - 68a2b8c
     - top, routed; own checks: every port group +25.5 ps or more, flat timing +17.94 / +8.29 ps, hold share 5.37%, clock insertion 659.5 ps (650 allowed); sign-off slack +25.7 / +8.2 ps; make views passed
     - +25.7 (sign-off)
     - 0
     - +8.2 (sign-off)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - S26
     - 68a2b8c
     - whole sign-off from a clean clone, stopped in the partition's sign-off: clock-targets failed (insertion 659.5 ps); layouts byte-equal to G13 and T20
     -
     -
     -
     -
     -
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T21
     - 9f9c774, SLVT trunk at the tree step
     - top, routed; own checks: every port group 20 ps or more, insertion 631.8 ps, but 282 SLVT cells, flat hold +0.96 ps at FF, sign-off hold +2.9 ps
     - +25.2 (sign-off)
     - 0
     - +2.9 (sign-off)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T22
     - T21 with the SLVT cells kept from the other steps (not committed)
     - top, routed; own checks: four port groups under 20 ps (dma_east_ready +11.8 ps)
     - -2.1 (contract, flow)
     -
     - +10.7 (flow)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T23
     - d244340, T20's route with the SLVT trunk swapped in the final report
     - top, final stage; own checks: every port group +28.4 ps or more, insertion 593.6 to 636.1 ps, flat timing +17.94 / +8.29 ps, hold share 5.37%, 4 SLVT cells, equivalence proved; sign-off slack +28.3 / +8.2 ps
     - +28.3 (sign-off)
     - 0
     - +8.2 (sign-off)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - S27
     - d244340
     - whole sign-off from a clean clone: SIGNOFF PASS at the partition, every own step passed; the top failed drc, lvs (two SLVT trunk cells off their places in the merged GDS) and electrical (one pin's slew 343.9 ps, 320 allowed); layouts byte-equal to G13 and T23
     - +17.5 (partition), +28.3 (top)
     - 0
     - +9.2 (partition), +8.2 (top)
     - 176, 190
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T24
     - ae8807c, S27's route with the final step again
     - top, final stage; sign-off's LVS passes
     -
     -
     -
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - T25
     - 23d90ce, S27's route step again with every slew bounded at 200 ps
     - top, routed; own checks: every port group +24.6 ps or more, flat timing +17.89 / +8.35 ps, insertion 634.2 ps, hold share 5.36%; sign-off electrical, slack and LVS pass; DRC's rule run stopped on a full disk
     - +26.8 (sign-off)
     - 0
     - +8.4 (sign-off)
     -
     - 0
     - 361,991
     - The top on the partition with its port buffers at the pins
   * - S28
     - 08197e8
     - whole sign-off from a clean clone: SIGNOFF PASS at both levels (28 and 29 checks), every own step passed, make views passed every read-back; layouts byte-equal to G13 and T25; release 1.5
     - +17.5 (partition), +26.8 (top)
     - 0
     - +9.2 (partition), +8.4 (top)
     - 176, 190
     - 0
     - 361,991
     - Release 1.5
   * - I6
     - 08197e8 with the partition's power at its S28 figure in the top's configuration
     - sign-off's power and IR checks of the top on S28's databases: block 1,225.0 mW, IR drop 1.449% VDD, 1.227% VSS
     -
     -
     -
     -
     -
     - 361,991
     - Release 1.5
   * - G14
     - 08197e8 with the route ECO extracting before it reads the constraints
     - partition from the route step: layout byte-equal to S28's
     - +20.7 (layout)
     - 0
     - +8.3 (layout)
     -
     - 0
     - 62,587
     - Release 1.5
   * - T26
     - G14's change at the top
     - top from the route step; own checks: flat timing +24.56 ps setup, +4.36 ps hold at FF (under the 5 ps kept), every port group +24.6 ps or more, hold share 4.97%; not signed off
     - +24.56 (flat)
     - 0
     - +4.36 (flat)
     -
     - 0
     - 361,991
     - Release 1.5
   * - G15
     - 08197e8 with the partition's route ECO setup margin at 24 ps
     - partition from the route step; sign-off slack: +17.3 ps setup at ``code_data[245]``, +8.0 ps hold at FF
     - +17.3 (sign-off)
     - 0
     - +8.0 (sign-off)
     -
     - 0
     - 62,587
     - Release 1.5
