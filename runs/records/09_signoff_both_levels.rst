Whole sign-off of both levels
=============================

Stage reached: ``signoff run`` whole at the partition (run S3, on the layout
of commit e798e2d) and at the top (run S4, on the layout of commit 7e7e5c4).

Partition (S3)
--------------

The partition passed every check, 49 minutes at four jobs::

  SIGNOFF PASS ivfs_group: 27 passed; not applicable: frozen, antenna, rebuilt,
  levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Figure (S3)
     - Value
   * - Setup / hold slack (worst mode and corner)
     - +23.0 ps at SS / +8.3 ps at FF
   * - Clock latency, skew, port skew
     - 359 ps, 36.9 ps, 12.2 ps
   * - Static IR drop
     - 0.262% (1.83 mV)
   * - Utilization, placed cells
     - 64.2%, 103,150
   * - Router violations, DRC
     - 0, 0
   * - Coverage, mutants caught
     - 100% of lines and branches; 100%, and 95% of control mutants
   * - Power at the workload (typical corner)
     - 262.1 mW, of which the macros' estimate is 229.4 mW

Against S2 the partition gained the LVT clock tree, the repair on the routed
database and the 2.7 um strap pitch, which cleared its slack, electrical and
ir failures.

Top (S4)
--------

S4 failed five checks::

  fail unread_input: 18 unread inputs not listed under [[allow]]: probe_data[17] ...
  fail drivers: 1 nets with drivers that can fight: scan_out[32]
  fail unlisted/func: 32 crossings with no [[crossing]] entry: scan_in[31]
       (asynchronous) to u_group3.scan_in[7] (clk)
  fail macros: 1 of 3532 macro inputs differ from the synthesised netlist:
       u_group2/group_id[0]
  fail drop/VDD: 5.8383 % (at most 1.7), 40.9 mV at u_group1 (438.756, 510.84)
  fail drop/VSS: 7.4373 % (at most 1.7), 52.1 mV at u_group3 (141.78, 111.243)

Slack, electrical, clocks, grid, routing checks that had run by then, lvs,
power, bench and coverage passed; the slack check read +0.8 ps setup and
+10.8 ps hold.

* The unread inputs are the reserved bits 28:17 of the probe word and bits
  31:26 of ``reg_wdata``, which no register has. Both are now listed with
  their reason.
* The scan inputs of the partitions' chains go straight from the top's ports
  to the partitions, and are static in functional mode. They are now a
  crossing of scheme ``static`` with that reason.
* ``scan_out[32]`` and ``u_group2/group_id[0]`` had shared one tie-low net,
  which the scan stitch gave a net of its own for the port but left under the
  port's name. Read from DEF, that net was taken for the port's, so the
  chain's end seemed to drive the partition's ID pin. The stitch now renames
  such a net, and the two checks that read the DEF (``equiv``, ``rtl``)
  follow from it.
* The IR drop is open. The four worst nodes are the partitions, each of whose
  current this analysis takes at a single node at the partition's centre;
  the other 1,647 nodes over the limit are cells in the channel between the
  partitions at the height of those nodes (up to 2.5%). The average drop is
  0.14% on VDD and 0.22% on VSS.

DRC time and run S5
-------------------

The top's DRC runs the flow's deck on 744 windows of 10 um, a fifth of the
die. After 35 minutes at four jobs 93 windows had run, which puts the whole
check at about 4.5 hours, so S4 was stopped in it and wrote no report. The
fixes above went into the layout of commit 6d2a76a, and run S5 ran every
check but DRC on it::

  SIGNOFF FAIL ivfs_top (not signed off): 26 passed; failed: routing, record;
  open: ir; not applicable: frozen, antenna, rebuilt, faults; not run: drc

Structure, crossings, equiv and rtl now pass, and so do slack, electrical,
clocks, lvs, gatesim, mutants and the levels check, which read the
partition's passing run. The routing check's rule step was killed by the
kernel for memory (``Out of memory: Killed process ... openroad.bin``,
10.6 GB), because a CI run on a clean checkout was routing beside it; S4 had
passed that check on the same wiring. The record check found no row for the
top in runs/signoff.csv, since S4 never finished.

Run S6 then ran the size, placement, routing, power, ir, slack, clocks and
electrical checks with ``--record`` on the same layout, alone on the
machine, and wrote the top's rows of runs/signoff.csv::

  PASS  routing      6 of 6 items passed, 2994 s
  PASS  clocks       16 of 16 items passed, 3209 s
  SIGNOFF PARTIAL ivfs_top (not signed off): 7 passed; open: ir

Not checked
-----------

Sign-off's timing of the top uses the partition's Liberty views as given;
the project's flat timing covers the paths inside the partitions. The top's DRC
has not been judged.
