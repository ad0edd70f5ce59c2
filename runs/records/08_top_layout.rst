Top clock tree, route and the port paths
========================================

Stage reached: the top routed to GDS on the routed partition's views (runs
R3 to R6 of the run table), at commits c762dcb to 3eb8580.

First route (R3)
----------------

The top went from placement to GDS in about five minutes once the final
report had M8 and M9 resistance and the merge had the partition's GDS. The
flow's own timing of the routed top at SS read -59.9 ps, TNS -364 ps. Every
failing endpoint was a clock gate whose enable came from a port::

  -59.8 fill_valid     -> u_fill.u_data_gate.u_icg
  -51.4 result_ready   -> g_group[3].u_drain_hop.u_skid_gate.u_icg
  -48.7 rdreq_ready    -> u_read_issue.u_request.u_skid_gate.u_icg
  -43.9 rdresp_valid   -> u_stream_buffer.u_in_gate.u_icg
  -32.5 dma_east_ready -> u_dma_east.u_skid_gate.u_icg

The port budgets count from the mean clock arrival at the registers (733 ps
in that run), and a gate's clock comes one subtree earlier (484 ps at the
fill gate; the tree builder reported ``htree_branch_out reaches a clock gate
or divider 214.3 ps before its last register``). Gate copies next to their
registers were tried in the tree step (R4) and made none, because the nets
behind the gates are built before the branch.

RTL fix (R5)
------------

No clock gate takes its enable from a port any more. The slice's skid
register loads whenever ``in_ready`` is high (the skid entry is then always
empty), its main register whenever it is free, and the fill and read-return
data registers whenever their port is ready. Slices whose ``out_ready`` is a
port keep a plain enable, one gate from the port. The interface now states
that data is undefined while valid is low. The bench, mutants and coverage
pass on the new RTL.

After the change the top missed by -23.4 ps, now on data paths that hold
repair had lengthened::

  fill_data[148] -> u_fill.write_data[148]: 7 hold buffers, 290 ps at SS, slack -23.4 ps
  at FF the same path met hold by +74.0 ps

Hold repair (R6)
----------------

Global routing had found 1,371 port inputs missing hold and added 4,981
buffers, after the tree step had repaired hold on estimated wires. The tree
step writes its constraints with the reference register that it picked for
the mean arrival, and on global routes that register lay off the new mean.
The stock repair after global routing is now skipped at the top; a hook
reads the functional constraints again (which picks the reference anew),
repairs setup, then hold, and routes the new cells incrementally. Hold
repair at the top may also use the platform's delay cells (``HB*xp67``),
which the flow otherwise bars with every other xp cell: most top hold
misses are port inputs with setup to spare.

.. list-table::
   :header-rows: 1

   * - Figure (flow timing at SS, routed)
     - R3
     - R5
     - R6
   * - Setup WNS / TNS
     - -59.9 / -364 ps
     - -23.4 / -463 ps
     - -21.1 / -1,490 ps
   * - Hold WNS
     - +28.0 ps
     - +39.5 ps
     - +20.4 ps
   * - Top hold buffers, share of top cell area
     - 8.10%
     - 8.10%
     - 6.91%
   * - Router violations
     - 0
     - 10
     - 10

The project's flat timing of R3 with both levels' routed netlists and
parasitics: SS setup -57.4 ps (``dma_east_ready``), SS hold +25.6 ps, FF
setup +121.5 ps, FF hold +5.9 ps; every partition-to-top and top-to-partition
path met hold by at least 29 ps at FF.

Scan enable, mask table and the DMA ready (R7 to R9)
----------------------------------------------------

Sign-off's slack check on R6 read -138.6 ps where the flow read -21.1 ps, on
the same ``result_ready`` path. An AOI gate on it had one input on the
``scan_en`` net, which sign-off reported at 5.7 ns of slew::

  _48753_/A2    0.320000    5.741985   -5.421985 (VIOLATED)

The top's flow held ``scan_en`` by case analysis, so no repair had buffered
its 10,000 loads, and the slew of that input slowed the gate. The top now
leaves ``scan_en`` free in the layout as the partition does, with setup from
it dropped. The router's 10 violations were M4 spacing along the shared
edges of abutting mask-table macros; back-to-back columns now stand 0.216 um
apart and the two rows one row grid apart, and the top routes clean (R7).

The placement clock model gave the top's sinks the partitions' insertion as
ideal latency, which a partition view with its own tree already carries in
its arcs. Placement then read -95.8 ps on the hop into ``u_group3`` (R7); with
no latency on the top's sinks it reads -41.6 ps (R8). The routed result of R8
missed by 22.9 ps on ``dma_east_ready``, whose 512 enables took nine stages
after the port. The DMA east stage now keeps a copy of ``out_valid`` for
each 64-bit section (R9).

.. list-table::
   :header-rows: 1

   * - Figure
     - R7
     - R8
     - R9
   * - Placement setup WNS (flow, SS)
     - -95.8 ps
     - -41.6 ps
     - -5.3 ps
   * - Routed setup / hold, repair's own timing
     - +2.1 / +11.0 ps
     - -28.3 / +12.2 ps
     - +4.4 / +11.0 ps
   * - Routed setup, flow's SS report
     - +12.2 ps
     - -22.9 ps
     - -3.6 ps
   * - Router violations
     - 0
     - 0
     - 0
   * - Top hold buffers
     -
     -
     - 5.60% of top cell area

Sign-off's slack check on R9 (``make routed-ivfs_top``)::

  FAIL  slack        41 of 42 items passed, 169 s
        fail setup/func/SS: -0.006568 ns (at least 0), fill_data[44] to
        u_fill.write_data[44]$_DFF_P_/D; 14 of 23720 endpoints miss

The repair read +4.4 ps on the same layout. It picks the budgets' reference
register with both corners loaded, and sign-off picks it at SS alone, so the
top now repairs with the partition's 10 ps setup margin.

Left open
---------

The 5% derate on a clock latency of about 600 ps costs about 60 ps on every
port path, since the budgets' reference register and the capturing register
share little of the tree. Port paths are therefore the top's critical paths,
and their slack moves by tens of ps between placements of nearly the same
inputs.
