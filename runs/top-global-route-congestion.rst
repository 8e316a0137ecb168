Top global route at the staging register files
==============================================

Run 21 placed the top with repair at 11.232 um channels and routed it
globally with 10,845 overflow, nearly all of it over the staging register
files, and the timer read -505.9 ps on global-route parasitics. This run finds
the cause and moves the two staging groups along the north strip. Nothing
else changed: the channel between slices stays 11.232 um, the core stays
473.04 x 237.60 um, and signals still route from M2 to M7.

All runs here used the slice views and the linked netlist of run 21
(``build/top_pd/flow``, slice 108.00 x 159.84 um), copied into
``build/h_congestion``. They are older than the views in ``build/flow``,
whose slice is 105.84 x 157.68 um and gives a 464.40 um core.

Cause
-----

We split the router's congestion report of run 21 by place. Of its 10,845,
7,692 sit in tiles over the eight files and their channels, 2,331 elsewhere
in the strip and 568 on one row of tiles across slices 1 to 3 (below). The
overflow over the files is horizontal. Over file 4, for example::

   ('over file 4', 'Horizontal') tiles 754 overflow 2272
   ('over file 4', 'Vertical') tiles 7 overflow 16

The register file obstructs M1 to M4, so over it M6 is the only horizontal
layer below M8. A 0.57 um gcell there has 9 horizontal tracks against about
36 in the open strip, and the M6 straps take another 12% of those. Each
group therefore cuts the horizontal capacity of the top 30 um of the
71.3 um strip to a quarter.

The route guides of run 21 show who uses it. Between 330 and 445 nets cross
each east file horizontally, 368 of the 445 over file 4 on M6. Fewer than
half of them touch a staging file. The rest pass through, and over file 4
189 of these have every pin below the files on both sides: the router lifts
them over the macros because the strip under the files is full.

The strip is fullest exactly where the groups stood. We counted the nets
whose pins span each vertical line of the placed strip:

.. list-table::
   :header-rows: 1

   * - x (um)
     - 64
     - 104
     - 152
     - 184
     - 208
     - 248
     - 280
     - 320
     - 360
     - 408
   * - nets across
     - 1,386
     - 1,658
     - 2,072
     - 2,743
     - 3,171
     - 3,019
     - 3,131
     - 2,812
     - 1,353
     - 609

The merge, the CRC and the AXI master meet the slices' 512-bit buses between
about 180 and 330 um. The east group (284 to 328 um) stood in the middle of
that stretch, and of the west group only file 3 (185 to 193 um) did. Files 0
to 2 sat where about 2,100 nets cross and had 8 overflow between them, although
their pins face their neighbours across the same 3.456 um channels as the east
files. So the pin-side channel is not the cause, and the wider channels of run
22 are not needed.

Fix
---

The groups move outward along the north edge (``flow/qsr_top/macros.tcl``),
to where fewer nets cross the strip. The west group stands 21.6 um east of the
MSI-X table (``staging_msix_gap``), which leaves room for the table's own
logic, from 65.66 to 110.31 um. The east group is its mirror image about the
core's centre, from 366.34 to 410.98 um. Both groups still face the centre
from the north edge, with the same channels and placement blockages. The
host pins keep their 80 um at the centre of the north edge, now a setting of
their own (``host_span``) instead of the gap between the groups.

We first put the east group against the core's east edge (430.27 to
474.92 um), where almost nothing crosses. It routed without overflow at the
files, but the read address of lane 7, which comes combinationally from
``m_axi_wready`` (400 ps input delay), then ran through five wire buffers to
the far east and missed setup by 69.8 ps at placement. The mirror position
leaves about 1,350 nets across the east group and takes 64 um off that path.

Results
-------

The quick routes ran ``flow/scripts/global_route.tcl`` on the globally placed
database, without repair, to compare floorplans. The placed runs went through
``place.tcl`` with repair and then the same global route. WNS and TNS on
placement parasitics come from ``reports/place.txt``, on global-route
parasitics from ``reports/global_route.txt``. The overflow by place is the sum
over the report's tiles.

.. list-table::
   :header-rows: 1

   * - run
     - groups (um)
     - stage
     - overflow
     - at the files
     - WNS placement (ps)
     - WNS route (ps)
     - TNS route (ns)
   * - 21
     - 148.6-193.3, 283.7-328.3
     - placed, route
     - 10,845
     - 7,692
     - -27.0
     - -505.9
     - -360.6
   * - 21
     - 148.6-193.3, 283.7-328.3
     - quick route
     - 13,542
     - 4,579
     - \-
     - \-
     - \-
   * - east edge
     - 65.7-110.3, 430.3-474.9
     - quick route
     - 3,267
     - 0
     - \-
     - \-
     - \-
   * - east edge
     - 65.7-110.3, 430.3-474.9
     - placed, route
     - 571
     - 0
     - -69.8
     - -238.4
     - -102.4
   * - mirror
     - 65.7-110.3, 366.3-411.0
     - placed, route
     - 568
     - 0
     - -46.1
     - -225.9
     - -114.8

The quick route of run 21's own placement still overflows by 4,579 at the
files. The rest of its 13,542 lies at the slices' north pins, where the
unlegalised and unbuffered placement crowds them, and repair and legalisation
clear most of it. The mirrored floorplan ran twice, once from a copy of the
settings and once through ``make do-top-floorplan do-top-pdn
do-top-global-place do-top-place do-top-global-route`` with the files in
``flow/qsr_top`` (``build/h_congestion/qsr_top``), and gave the same figures
both times::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1620252        552648           34.11%             1 /  0 / 568
   M3             1941274        490391           25.26%             0 /  0 /  0
   M4             1520104        568158           37.38%             0 /  0 /  0
   M5             1445737        181592           12.56%             0 /  0 /  0
   M6             1116489        412286           36.93%             0 /  0 /  0
   M7             1127691         11844            1.05%             0 /  0 /  0

Pictures: ``build/h_congestion/pictures/route_run21.png``,
``route_east_edge.png``, ``route_mirror.png`` (overflow tiles over the
placement) and ``place_mirror.png``.

What is left
------------

* The 568 are one row of zero-capacity tiles at y = 107.73 um across slices
  1 to 3, made by three nets between long-wire buffers (for example
  ``wire10185`` at 120.2, 62.5 um in the channel west of slice 1 and
  ``wire10671`` at 233.0, 88.2 um in the channel east of it). Each must cross
  a slice, over which no horizontal layer below M8 is free. Run 21 has the
  same 568 on the same row. They come from buffer placement in net repair,
  not from the top's floorplan.
* Timing on global-route parasitics is still -225.9 ps, at the merge's
  staging write register (``u_merge.staging_write_data``). The path runs
  from ``u_axi_master.read_drop`` through 16 stages of select fanout (fanout
  8 to 15 at each) and reads +27.4 ps on placement parasitics. On the routed
  estimate nearly every stage is 10 to 60 ps slower, so this is a
  correlation and logic-depth matter for repair after global route, not a
  detour around congestion.
* Setup at placement is -46.1 ps, against -27.0 ps in run 21, at
  ``u_record_route`` and ``u_merge.held_data``. The staging files now lie
  130 to 170 um from the AXI master.
* The floorplan check of the placed database passes every macro and pin
  item and fails only the known utilisation (28.6% against 52%, DR-08).
* The M6 straps over the files were left alone, and detailed routing was not
  run.
