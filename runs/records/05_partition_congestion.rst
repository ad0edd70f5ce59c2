Partition global route congestion
=================================

Stage reached: placement with timing repair, then a trial global route on the
placed database (the flow's layer adjustment of 0.25 on M2 to M5). Each trial
below is one placement at six threads from the same inputs but the change
named. Netlist: commit 96f125c for P7 and P8, the one before it for P5 and P6.

Cause
-----

The first placement (P2) overflowed 31,786 tracks, on M2 and M4, with the
worst spot at the west edge of the east lanes. The placer had spread the heap
banks, which hold 54,000 of the partition's 86,000 cells, over the lane
channels, so each lane's thresholds and survivors crossed its table columns.
A table column is 16.72 um wide and its macros block M1 to M4, so a net can
cross it only through the middle channel, the band along the pins and the
1.2 um gaps between table rows. Three further loads used the same tracks: the
64-bit table fill, which one set of drivers sent to all 32 tables, the scan
chains, whose order by stripe zig-zagged across the columns, and the via
stacks of M5 straps at 2.7 um, which took M3 and M4 tracks at every row.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 8 52 14 14

   * - Run
     - Change (each keeps the ones above unless it says otherwise)
     - WNS (ps)
     - Overflow
   * - P2
     - no regions
     - +5.0
     - 31,786
   * - P5
     - lanes held to their channels, filters and heap banks to the full
       height of the centre column
     - +32.3
     - 7,040
   * -
     - heap banks above the band only (centre column 76% full)
     - +23.4
     - 11,112
   * -
     - heap banks above a 20 um strip along the pins
     - +17.5
     - 6,125
   * -
     - as the line above, M5 straps at 5.4 um
     - -32.7
     - 2,200
   * -
     - as the line above it, die 10.8 um wider
     - -55.0
     - 1,752
   * - P6
     - both, 5.4 um straps and the wider die
     - -50.7
     - 1,138
   * -
     - P6 with the heap macros at the north end of the column
     - -4.4
     - 4,664
   * -
     - P6 with a 19.9 um middle channel, band 28.8 um
     - -42.7
     - 2,780
   * - P7
     - P6, fill registered in each lane, scan chains in 8 um columns
     - +28.9
     - 611
   * -
     - P7 with the heap banks down to the pins
     - -27.1
     - 4,892
   * -
     - P7, soft placement blockages in the middle channel over the columns
     - +33.0
     - 2,144
   * - P8
     - the line above, middle channel 19.9 um
     - +35.7
     - 12
   * -
     - P8 without the blockages
     - +49.7
     - 1,811

The figures move by tens of percent between placements of nearly the same
inputs, so a single trial decides only large steps. P8 keeps every change
that helped, and each of its parts is also justified by where the overflow
was: the fill and scan changes removed the nets that crossed the double
columns through the row gaps, the wider column and the strap pitch gave the
heap banks and their M3 and M4 tracks room, and the blocked and taller middle
channel carries the lane scores into the centre column. The last overflow of
P8 was 12 tracks at the lower heap macros.

Worst report lines of P8's trial route::

  M2   891852  ...  23.56%   4 / 0 / 230   (P7)
  Total                     2 / 1 / 12     (P8)
  [INFO GRT-9011] Tightest area (153.9, 87.8) (156.2, 90.1) um: 111% of what
  detailed routing can fill; 0.8% of the die is above 100%.

Cost
----

The partition is now 285.12 x 223.56 um (aspect 1.275), 63,742 um2, and its
placed utilization is 60%, under the 63% of the floorplan targets, which the
clock tree and hold repair will raise. The top grows by 21.6 um in width. The
regions are dropped after global placement, because left in place they kept
the clock tree's buffers out of the regions.

Not checked
-----------

The trials were judged at global route only. Timing of the trials is at
placement with ideal clocks, and differs by up to 80 ps between trials for
reasons of placement alone.
