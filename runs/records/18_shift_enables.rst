Shift enables
=============

Release 1.1 held both shift enables constant in every sign-off mode: ``func``
at 0 and ``shift`` at 1. Neither network was timed, so nothing checked that
``scan_en`` and ``scan_dma_en`` settle between a shift and a capture, and the
combinations with one enable high that the Interface document offers were
not constrained. The README's figure of about 2.1 ns for the partition's
``scan_en`` named no run.

The shift constraints now leave both enables free. Every combination is then
timed at 10 ns, with each enable's paths from its pin under the 4 ns budget of
every shift port. The partition's layout reads its shift constraints for hold
repair, so that file stays as release 1.1 was built from it, and sign-off,
flat timing and the views read a second file after it that frees
``scan_en``. The top's layout reads no shift constraints, so the top's file
frees the enables itself. ``scan_en`` also reaches the register port on
``reg_clk``, so it has the same budget against ``reg_clk``, and its paths from
one clock's edge into the other clock's registers are cut.

Run E1 timed release 1.1's layouts of run S14 (links to that build, read
only) at commits ``3ca4294`` to ``ea85c7a``: ``signoff run --only
timing,crossings`` at both levels, each into its own folder, ``make
flat-timing``, and the shift SDC of the views at SS and FF. The same
flat session with release 1.1's top shift constraints, and S14's own
sign-off reports, give the figures before.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure, shift mode at SS
     - Release 1.1 constraints (S14)
     - Enables free (E1)
   * - Partition sign-off, endpoints timed from ``scan_en``
     - none
     - 25,732
   * - Partition sign-off, worst setup slack
     - +5,672.6 ps (``scan_out[0]``)
     - +3,536.1 ps (``scan_en``)
   * - Partition sign-off, endpoints timed
     - 107,472
     - 133,204
   * - Top sign-off, endpoints timed
     - 50,963
     - 61,672
   * - Top sign-off, worst setup and hold slack
     - +469.5 ps, +30.1 ps
     - +469.5 ps, +30.1 ps
   * - Flat, ``scan_en`` to registers
     - no path
     - +1,943.5 ps, 3,858.2 ps from the pin
   * - Flat, ``scan_dma_en`` to registers
     - no path
     - +3,827.6 ps, 1,978.8 ps from the pin
   * - Flat, worst setup and hold slack
     - +464.1 ps, +27.3 ps
     - +464.1 ps, +27.3 ps

The partition's sign-off passed all nine checks of the two groups. Its worst
shift path is now the enable's::

  PASS  slack        36 of 36 items passed, 479 s
  PASS  exceptions   3 of 3 items passed, 1374 s
  PASS  constrained  19 of 19 items passed, 1375 s
  Startpoint: scan_en (input port clocked by clk)
  Endpoint: g_lane[1].u_lane.catch_data[7][20]$_DFF_P_
                                          3.5361   slack (MET)

``make flat-timing`` passed, and with release 1.1's top shift constraints the
same check fails, since no path from an enable is timed::

  FAIL: flat timing: SS shift times no setup path from scan_en to registers; ...

The top's sign-off passed crossings (the resets are now judged as reset
crossings in both modes), slack, clocks, electrical, sdc, corners and
parasitics, and failed two checks::

  FAIL  constrained  18 of 19 items passed, 1823 s
        fail crossings/shift: clk to reg_clk: no bound on the paths to u_register_port.ack_q$_DFF_P_/D, u_register_port.ack_q$_DFF_P_/SE and 116 more; reg_clk to clk: no bound on the paths to engine_reset_n$_DFF_P_/SE, engine_reset_stage$_SDFF_PP1_/D and 8058 more
  FAIL  exceptions   2 of 3 items passed, 1823 s
        fail paths: 2 of 17 exceptions match no path in any mode: set_false_path at constraints/ivfs_top_shift.sdc:84, set_false_path at constraints/ivfs_top_shift.sdc:85

Sign-off takes the cut paths as clock crossings, which need a bound of at most
833 ps, while the budget of ``scan_en`` alone is 4 ns, so no bound can hold
them. Without the cuts the one-period bound fails them by up to 8.9 ns
(``scan_en`` to ``reg_ack``). The timer does remove the cut paths, but
sign-off's exception check finds no path under them. A cut through the port's
net instead crashed sign-off's timer in the shift session at SS. Timing the
two clocks as one in shift mode was tried in a session of the layout tool and
fails hold by up to 417 ps on the register port's held data, because the
``reg_clk`` tree is about 500 ps shorter than the ``clk`` tree.

Not run: the layouts were not rebuilt, the whole ``make views`` was not run
(only its shift SDC step, from S14's views), and the ECO top's sign-off was
not run with these constraints.

Decision
--------

The top's sign-off holds ``scan_en`` at 1 again and times ``scan_dma_en``
free, which reaches only the DMA stages on ``clk``. A second file,
``constraints/ivfs_top_shift_enables.sdc``, frees ``scan_en`` with its budget
against ``reg_clk`` and the two cuts, and flat timing and the hand-off views
read it after the top's shift constraints, as the partition's sign-off reads
its own. The conflict between the 4 ns shift budget and the specification's
0.833 ns cap on ``set_max_delay`` stays open as the pending row
``ivfs_top_scan_en_signoff``. Flat timing of the ECO's layout (trial F3, commit
``2c66bf4``) times both enables and passes::

  flat: shift SS setup scan_en to ports: slack 595.51, delay 1286.43, to rdresp_ready
  flat: shift SS setup scan_dma_en to ports: slack 518.79, delay 1365.55, to dma_east_valid
  flat: shift FF hold scan_en to registers: slack 69.58, delay 116.42, to u_batch_control.scan_count[1]$_DFFE_PP_/SE
  PASS: flat timing has no negative setup or hold slack in func, shift at SS, FF
