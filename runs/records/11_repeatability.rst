Repeatability of the layout
===========================

Stage reached: both levels to GDS, twice, from two clean checkouts of
``e62f147`` side by side, at the pinned six threads of the layout tool. The
layout inputs of ``e62f147`` are those of ``e71ba29``, from which the build of
runs S9 and S10 was made, so that build is a third copy to compare with.

Earlier rows of the run table moved by tens of picoseconds at placement
between runs that were taken to have the same inputs (P2 at +5.0 ps and P3 at
+37.9 ps on the same partition netlist). The partition's scripts did not
change between those commits. P2's build was not kept, so the cause of that
difference cannot be traced now. This run asks whether the flow itself gives
different layouts from the same inputs.

Each stage's DEF was compared without its date line, and the final netlist,
parasitics and GDS of each level as files. The GDS files differ in the
library header's time stamp alone, so they were compared as layouts with
KLayout's layout comparison.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Build A
     - Build B
     - Build of S9 and S10
   * - Partition
     - ``3_place.def``
     - 120cd2e2f4a4
     - 120cd2e2f4a4
     - 120cd2e2f4a4
   * - Partition
     - ``4_cts.def``
     - 9783e3aea356
     - 9783e3aea356
     - 9783e3aea356
   * - Partition
     - ``6_final.def``
     - d880178d04d1
     - d880178d04d1
     - d880178d04d1
   * - Top
     - ``3_place.def``
     - 4ab88998f54b
     - 4ab88998f54b
     - 4ab88998f54b
   * - Top
     - ``4_cts.def``
     - deb358556f47
     - deb358556f47
     - deb358556f47
   * - Top
     - ``6_final.def``
     - 6c95ce394e4e
     - 6c95ce394e4e
     - 6c95ce394e4e

The figures are the first 12 digits of each file's MD5 sum without its
``DATE`` line. The final netlists and SPEF files are equal byte for byte
(partition 9e471b1ec2d5 and 011817fa5a7d, top 09ae6349ca91 and
3eb782cf204f), and so are the partition's three timing views and its
abstract. KLayout's comparison found both GDS files of each level identical
as layouts (285 cells in the partition, 333 in the top).

The partition's placement was then run again in build B at eight threads.
Its ``3_place.def`` is again 120cd2e2f4a4, so the placement does not depend
on the thread count either.

The flow is therefore deterministic for fixed inputs: a rebuild of a commit
gives the same layout, and the same slack, in every stage. A figure in the
run table moves only with a change of the inputs.

Step times of build A, which ran beside build B:

.. list-table::
   :header-rows: 1

   * - Step
     - Partition (s)
     - Top (s)
   * - Synthesis
     - 8
     - 7
   * - Placement
     - 86
     - 62
   * - Clock tree
     - 49
     - 59
   * - Global route
     - 26
     - 26
   * - Detailed route
     - 67
     - 80
   * - Final
     - 33
     - 68
   * - Partition views
     - 24
     -

Not checked: other thread counts for the stages after placement, and
another machine.
