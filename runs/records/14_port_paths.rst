Port paths
==========

Release 1.0 closed its worst port paths at +4.1 ps (``fill_valid``) and
+5.9 ps (``dma_east_ready``) in flat timing at SS, and its top timing model
read inputs up to 11 ps away from flat timing, because each north or south
pin net carried up to 17 fF of wire over a partition before its first cell
(Design review, rows 22 and 24). The target for release 1.1 is at least
+20 ps of setup slack on every group of top ports in flat timing with
extracted parasitics, which ``make port-budgets`` now checks, and a pin net
of at most 10 um, which the floorplan check now holds.

The RTL change came first (commit ``eb1f7ef``): data and valid pins go
straight to registers, ready outputs come from registers, and ready inputs
reach their enables through one gate. The layout trials below were then made
on the top, each from placement on, with the partition laid out once at its
new outline. Run Q1 used the old outline. Each row gives the worst
group of ports in flat timing at SS (``make port-budgets``) and the flow's
own final setup slack.

.. list-table::
   :header-rows: 1
   :widths: 6 44 16 34

   * - Run
     - Layout
     - Flow WNS (ps)
     - Worst port groups in flat timing (ps)
   * - Q1
     - Port stages in the RTL, layout as in release 1.0
     - +16.4
     - ``dma_east_*`` out +6.2, ``dma_east_ready`` +15.9, all others +25.0
       or more
   * - Q2
     - Q1 with every port buffer fixed at its pin in strips and columns
     - +19.0
     - ``dma_east_*`` out +5.3, ``dma_east_ready`` +5.5, ``fill_ready``
       +8.2, ``dma_west_*`` +17.0, ``fill_*`` +19.4
   * - Q3
     - Q2 with both DMA stages in 13 um columns at the band's ends, repair
       margin 30 ps
     - -58.9
     - collapse: the stages' clocks spread over 130 ps and the hop between
       them crossed 570 um
   * - Q4
     - Q2 with the east stage just inside the directory, repair margin
       30 ps
     - +25.8
     - ``dma_east_ready`` +9.9, ``fill_*`` +10.7, ``rdresp_*`` +10.8,
       ``dma_west_*`` +11.7, ``result_ready`` +12.2
   * - Q5
     - Q4 with repair margin 20 ps
     - +15.8
     - five groups from +6.5 to +19.4
   * - Q6
     - Q4 with the east stage in a 13 um column beyond the directory, hold
       margin 2 ps
     - -17.7
     - collapse, as Q3
   * - Q7
     - Q4 with hold margin 2 ps
     - +26.5
     - ``dma_west_*`` +9.5, ``fill_*`` +10.1, ``rdresp_*`` +13.0,
       ``dma_east_ready`` +17.1
   * - Q8
     - Q7 with hold repaired by buffers instead of delay cells
     - +27.1
     - ``dma_west_*`` +10.4, ``fill_*`` +12.8, all others +21.4 or more
   * - Q9
     - Q8 with the west stage just inside the mask table
     - +40.6
     - ``dma_east_*`` out +11.6, all others +27.7 or more

Causes
------

* Hold on straight inputs. An input that goes straight to a register has
  almost no delay, so its hold at FF is made of repair cells, and they cost
  two to three times as much setup at SS. In Q4 the path from ``fill_data``
  had four delay cells, 136 ps at SS::

    ^ input721/Y (BUFx4f_ASAP7_75t_R)      41.90
    ^ rebuffer3279/Y (BUFx2_ASAP7_75t_L)   55.70
    ^ hold19510/Y (HB1xp67_ASAP7_75t_R)    45.58
    ^ hold23965/Y (HB1xp67_ASAP7_75t_R)    29.77
    ^ hold24506/Y (HB1xp67_ASAP7_75t_R)    28.83
    ^ hold26653/Y (HB1xp67_ASAP7_75t_R)    32.51

  Buffers in place of delay cells (Q8) and a hold margin of 2 ps in place of
  5 ps (Q7) took back 10 to 25 ps on the inputs.
* Reference register. Flat timing counts the budgets from a register of a
  partition, whose clock arrives about 90 ps later at SS, derate included,
  than the top's port registers. The flow counts them from the top's own
  registers, so flat timing reads inputs about 20 ps worse than the flow
  and outputs about 20 ps better. The repair margin of 30 ps covers that.
* Distance. The DMA pins lie beyond the end macros, so each stage stands as
  near its pins as the macros allow (Q9). Stages beyond the macros, in
  columns at the die's edges (Q3, Q6), hang on the far ends of the top's
  clock tree and broke timing.
* Clock placement. Between Q8 and Q9 the east stage's output registers moved
  to a leaf 18 ps later, and ``dma_east_*`` out fell from +27.0 to +11.6 ps
  with nothing else changed near them.

Commit ``d8a9b0d`` holds the layout of Q9 with two more changes: the scan
inputs of the top's own chains get buffers at their pins too, and the M8
straps moved by 0.4 um so that every partition copy gets the same number of
whole straps. The release run gives its figures.
