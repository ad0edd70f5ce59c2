Partition clock tree in LVT buffers
===================================

Stage reached: the partition routed to GDS at commit c762dcb (run C4 of the
run table), with sign-off's slack, electrical, clocks and routing checks on
it (run S3a).

Cause
-----

The tree of run C3 took the tree builder's default family, which was the
RVT ``BUFx10`` family, because RVT is the first threshold the flow names::

  [INFO CTS-0934] Sign-off wants the ways from a clock to its registers alike,
  so the tree keeps to the families of BUFx10_ASAP7_75t_R.
  [INFO CTS-0901]  Latency 474.7 - 517.6 ps, skew 42.9 ps

That left the partition about 180 ps over its 300 ps share of the 650 ps
insertion target, and every crossing path paid 5% derate on that latency.

Fix
---

The tree is now built from an LVT list (``BUFx4f``, ``BUFx8``, ``BUFx12f``),
given to the tree builder in the partition's settings. The registers stay
RVT. Nothing else changed between C3 and C4::

  [INFO CTS-0102]  Path depth 11 - 15
  [INFO CTS-0901]  Latency 367.8 - 394.5 ps, skew 26.7 ps, largest slew at a register 39.5 ps

.. list-table::
   :header-rows: 1

   * - Figure
     - C3 (RVT tree)
     - C4 (LVT tree)
   * - Insertion at SS, tree builder's estimate
     - 474.7 to 517.6 ps
     - 367.8 to 394.5 ps
   * - Skew at SS
     - 42.9 ps
     - 26.7 ps
   * - Flow setup / hold at SS after detailed routing
     - -7.9 / -6.2 ps
     - +20.7 / +32.3 ps
   * - Global-route overflow
     - 27
     - 38
   * - Router violations
     - 3 (end-of-line spacing at one flop of ``u_drain``)
     - 0

Sign-off's own timing of C4 (run S3a, ``--only slack,electrical,clocks,routing``,
20 minutes at four jobs)::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  routing      6 of 6 items passed
  FAIL  electrical   9 of 13 items passed
        fail slew/func/SS: 4 pins over; worst load_slew14348/A 0.4076 ns (at most 0.32)
  figures: setup_slack_ns=0.016366 hold_slack_ns=0.00408

Across both levels (the project's flat timing and clock scripts on the
routed partition and a routed top), clk reaches the partitions' registers
at 568.9 to 617.9 ps at SS, against 650 ps, with 36.9 ps of skew inside a
partition and 49.1 ps over the block.

Left open
---------

The four pins over the slew limit lie on one branch of the ``scan_en``
buffer tree in a heap bank. The flow sees them too (434 ps), and the repair
on the routed database is the next step. Global routing leaves 38 tracks of
overflow, which the detailed router clears.
