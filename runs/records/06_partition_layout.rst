Partition clock tree, route and first sign-off
==============================================

Stage reached: GDS of the partition, and a whole ``signoff run`` on it (run
S2 of the run table). Commits: 85660b4 for the layout that S2 judged,
423f203 and the strap pitch change for the layout after it.

Clock tree
----------

The first tree (run C1) was built with the placement regions still in the
database. The tree builder kept its buffers out of the regions, so the sinks
in the lane channels and the centre column hung on long wires::

  [INFO CTS-0901]  Latency 535.8 - 787.5 ps, skew 251.7 ps, largest slew at a register 265.5 ps

The regions only serve global placement, so they are now dropped right after
it, as the top does with its DMA regions (C2)::

  [INFO CTS-0901]  Latency 443.2 - 483.5 ps, skew 40.3 ps, largest slew at a register 37.9 ps

Repair after the tree then found 9,171 endpoints missing hold in shift mode,
by up to 95 ps, and stopped at its buffer limit after 10,391 buffers. The
chains had been stitched by location before the tree existed, so most hops
ran between flops on different leaves, and each such hop took the 5% derates
on the two branches. The chains are now stitched again after the tree, leaf
by leaf (1,283 leaves), and shift mode then needed repair at 2 endpoints (C3).

The longest branches are those behind the code input's clock gates (about
230 ps from gate to register, because one gate's 289 registers span the
band). A trial with one gate for each lane's part of an entry gave 464 to
503 ps against 443 to 484 ps, within the spread between placements, and was
not kept. Insertion stays about 180 ps over the partition's 300 ps share.

Route and sign-off S2
---------------------

Global route left 47 tracks of overflow, which the detailed router cleared:
0 violations after five iterations, 13 s. The flow's own timing of the routed
partition at SS gave +7.8 ps setup. The whole sign-off run (S2, 41 minutes at
four cores) failed these checks:

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Check
     - Report line
     - Fix
   * - structure
     - ``unread_input: code_last``
     - The partition ignores the beat's last flag. The port and the top's
       flag that fed it are removed (979dd1a).
   * - electrical
     - ``slew/func/SS: 31 pins over; worst ...u_gate.u_icg/SE 0.349 ns``
     - scan_en was held by case analysis in the flow, so repair never
       buffered its net. The flow now leaves it free with setup from it
       dropped (423f203).
   * - slack
     - ``setup/func/SS: -0.005997 ns, code_data[247] to code_data_q[247]``,
       7 of 53,660 endpoints
     - 10 ps setup margin in repair.
   * - ir
     - ``drop/VDD: 0.585 %``, ``drop/VSS: 0.72329 %`` (at most 0.3)
     - M5 straps back at 2.7 um, which the routing trials of the first
       floorplan had moved to 5.4 um. A trial layout then gave 0.258% and
       0.262% (1.83 mV) with 27 tracks of global-route overflow and a clean
       detailed route.
   * - exceptions
     - two false paths without a reason of their own
     - Each exception now has its own comment.
   * - record
     - no row in runs/signoff.csv
     - The next whole run is recorded.

Passed in S2: lock, size, placement, design, crossings, equiv, grid, lvs,
bench, coverage (100% of lines and branches), macros, rtl, parasitics,
corners, power (261.7 mW, of which the macros' estimate is most), routing,
constrained, clocks, sdc, gatesim, drc and mutants.

.. list-table::
   :header-rows: 1

   * - Figure (S2)
     - Value
   * - Die
     - 285.12 x 223.56 um, 63,741 um2
   * - Cell area, synthesized cells
     - 16,100 um2, 86,293
   * - Setup / hold slack
     - -6.0 ps / +0.6 ps
   * - Hold buffers
     - 8,259 (about 4% of cell area)
   * - Power
     - 261.7 mW

Not checked
-----------

Timing of paths into the memories rests on their single typical view. The
IR figure of the 2.7 um grid comes from a trial layout in a scratch
checkout of the same commit, not from S3.
