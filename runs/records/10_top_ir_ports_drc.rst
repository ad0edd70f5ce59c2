Top IR drop, port margin and the top's DRC windows
==================================================

Stage reached: the top rebuilt from placement on the partition's new
abstract (commit ca426d6), and a whole sign-off run of it (S8, at commit
0f7d343), SIGNOFF OPEN on one DRC rule. Run S7 was the same run on the same
layout, stopped in its DRC once its ir check had shown that the pending rows
for the IR drop no longer failed. Then the top's stacks onto the partitions
were cut to seven rows for that DRC rule, and the top was rebuilt.

IR drop at the partitions
-------------------------

Run S4 read 5.84% on VDD and 7.44% on VSS against 1.7%, with the worst
nodes at the four partitions. The analysis files show why:

* Each partition's current (262.1 mW, about 374 mA at 0.7 V) enters the
  grid at the partition's supply pin shapes, one node at the middle of each
  shape. The abstract gave each of the partition's 105 M5 stripes a rail as
  one rectangle, 220 um long, so the whole current came in at the stripes'
  middles.
* The largest currents in ``ir/VDD.current.csv`` ran along the M8 straps at
  the height of those middles (y = 509.88 um for the north copies, 6.9 mA in
  single segments), and the channel cells at that height were the other
  nodes over the limit (up to 2.5%).

The partition draws its current into its stripes all along them, through
the rail stacks of every row, as its own ir check assumes when it feeds the
partition over its M5 pins. The abstract now gives each stripe as pieces one
M8 pitch long that cover the same metal (``split_supply_pins.py`` in the
view rule). A first try cut the stripes at arbitrary places: the top's power
grid step then made 4,200 of its 34,020 stacks onto the partitions smaller,
where a cut ran under an M8 strap. The cuts now lie between the top's
straps of the same net in all four copies, derived from the top's strap
settings and the band height; the stacks came out as before (34,020 whole
and 420 shorter ones at the stripes' ends), and the floorplan check now
fails a layout with a stack cut short away from the stripe ends.

.. list-table::
   :header-rows: 1

   * - Figure
     - S4 (one shape a stripe)
     - S8 (pieces of 5.4 um)
   * - IR drop VDD
     - 5.84% (40.9 mV)
     - 0.76%
   * - IR drop VSS
     - 7.44% (52.1 mV)
     - 1.51%
   * - Worst VSS node
     - u_group3
     - the mask table macros at the west edge (x = 8.36 um)

The worst VSS node is now a band memory: the kit's fakeram LEFs give their
supply pins as long M4 rails too, so their current also comes in at the
rails' middles. That is within the limit and is left as it is.

Flat timing of the fill inputs
------------------------------

The project's flat timing of S6's layout missed setup by 1.18 ps at SS on
nine ``fill_data`` inputs::

  fill_data[21] -> hold19129 (HB2xp67) -> hold23618 (HB1xp67) -> rebuffer2739 (HB1xp67, 8.2 fF, 191 ps slew)
  -> u_fill.write_data[21]   arrival 1294.21, required 1293.03, slack -1.18

The same path met hold at FF by 47 ps, so it had room to be faster. The
route repair had seen +11.9 ps, sign-off +0.8 ps and flat timing -1.18 ps:
each counts the port budgets from a different reference, and the flat one
takes the mean arrival over the partitions' registers too. The top's setup
margin in repair went from 10 to 20 ps. After the rebuild the route repair
reads +21.9 ps, and flat timing passes: +11.5 ps setup at SS, +10.9 ps hold
at FF, with every partition crossing at least +41 ps in hold.

The top's DRC
-------------

S7 and S8 are the first top runs whose DRC ran. The deck runs on 744 of the
die's 3,717 windows of about 11 um (a fifth), which took about 1.6 hours at
twelve jobs. S8 ended::

  SIGNOFF OPEN ivfs_top (not signed off): 28 passed; open: drc; not applicable:
  frozen, antenna, rebuilt, faults, record
  fail rule/M6.W.2 4960 of 'Max. vertical width of M6 : 640nm' at (276.97, 217.60),
       (279.67, 217.60), (282.37, 217.60) and 4957 more; stock blocks have none
  542509 markers lie in 15 rules that stock blocks break too, and are not judged

The markers stand 2.7 um apart along the rows of M8 straps over the
partitions: they are the stacks from the M8 straps down to the partitions'
M5 supply stripes. The partitions' stack connection had no row limit, so
each stack had 20 rows of cuts under the 1.6 um strap and an M6 patch 1.57 um
tall (``VIA56_20_1_80_80``), against at most 0.64 um. The band's stacks were
already held to four rows for the band's M6 tracks, and have none. The
partitions' stacks are now held to seven rows (an M6 patch of 0.53 um), and
the floorplan check finds all 8,610 stacks a copy whole (``VIA56_7_1_80_80``).

A whole run of the rebuilt top was not made in this session. Run S9 ran
sign-off's power, ir, routing and slack checks on it, all passing::

The re-check described next was later removed from the project, because it
ran the kit's deck that sign-off runs. The top's DRC is judged by sign-off's
whole run alone (run S11).

  PASS  slack        42 of 42 items passed    setup +8.2 ps, hold +9.9 ps
  PASS  power        4 of 4 items passed      1,179 mW
  PASS  routing      6 of 6 items passed      0 router violations
  PASS  ir           2 of 2 items passed
        drop/VDD 0.71586 % (at most 1.7), 5.01 mV at u_stream_buffer.g_bank[1].u_ram.u_macro
        drop/VSS 1.5196 % (at most 1.7), 10.6 mV at u_mask_table.g_bank[4].u_ram.u_macro
 The project's
check ``make drc-sites`` cuts the rebuilt GDS around each of S8's 4,960
markers (1 um on every side; for a metal rule such as this one, on the
layers that the rule names), runs the flow's deck for the kit on the pieces,
and counts a marker of M6.W.2 at a site::

  drc-sites: rules M6.W.2; 4960 markers of them
  drc-sites: 2607 pieces of layout cut around them, 20161 shapes on the layers that the rules name, M6
  drc-sites: M6.W.2: 4960 sites, 0 break the rule on the whole GDS
  PASS: none of the 4960 sites breaks its rule on the whole GDS

It fails on a small layout with an M2 square under the minimum area, a gate
cut without a gate and an M6 patch 1.57 um tall (cut on every layer, and on
M6 alone), and stops when the deck is missing. It judges those places only;
the next whole run judges the rest.

S7's first 66 windows had also shown markers of GCUT.AUX.1, M4.S.2, M4.W.5,
M2.A.1, M5.W.5, M3.A.1 and M3.W.1 in the windows' report files. Looked at on
the windows' own GDS, each lay on a via enclosure, wire stub or cell piece
whose wire or gate that window's GDS did not hold, while the whole GDS did
(for example window 52: the M4 wire of net ``_05132_`` from x = 276.765 to
278.193 um at y = 266.6 um), or between the M4 obstruction drawn for a
fakeram_256x128 black box and the macro's own pin. S8 counted none of them,
and the site re-check, run on S7's 326 markers of them, found none of them
on the whole GDS.
