Top fanout trees: the repair after global route finishes
========================================================

The bit-column top routed globally after its clock tree from run 100 on, but
its repair after global route never finished (runs 97, 98, 100 and 101), and
the place stage left -249.5 ps with 2,427 failing endpoints. Runs 111 and 112
rebuilt the top on a new machine from commit c3bf252, with the slice of run
110 (the same commit) as its early views from global route. Both used four
threads and the do-stage targets, run 111 with the committed flow and run 112
with the change below.

Cause
-----

We traced the worst paths of run 111's placed top stage by stage. The
APB crossing's word select shows the pattern::

   u_apb_regs.cross_word[1]$_DFFE_PP_/QN    SDFHx1_ASAP7_75t_R   fo=2   arr=696
   wire9837/Y                               BUFx4f_ASAP7_75t_L  (119,220) fo=8  arr=742
   load_slew9836/Y                          BUFx4f_ASAP7_75t_L  (137,220) fo=9  arr=779
   load_slew9834/Y                          BUFx3_ASAP7_75t_SL  (141,220) fo=8  arr=808
   ...                                      17 more buffers, x = 142 to 228 um
   load_slew9805/Y                          BUFx3_ASAP7_75t_SL  (230,212) fo=6  arr=1379
   PATH slack=-279.9 bufs=21 u_apb_regs.cross_word[1] -> u_apb_regs.acknowledge_data[16]

The place stage removes the synthesis buffers and lets ``repair_design``
buffer the nets again from the cells' places. On a net with hundreds of
loads spread along the strip, its slew repair inserts a buffer near each
cluster of loads in turn, so the net becomes a chain that follows its route,
here 21 buffers over 110 um. The stage register enables behind the slices'
``save_valid``, the MSI-X slot select and the ``restore_mode`` selects have
the same shape. Timing repair then works on thousands of endpoints behind
those chains, and after global route, where every change is routed again,
it did not finish.

Fix
---

The place stage now builds a tree for every net of more than 24 loads
before net repair (``place_fanout_limit`` in ``flow/qsr_top/settings.tcl``,
the ``FANOUT TREES`` step in ``flow/scripts/place.tcl``). The loads are
halved across the longer side of their box until a group holds at most 16,
and each group gets a ``BUFx4f`` at its centre, level by level up to the
driver. Clock nets and the scan controls are left out. On run 111's globally
placed top, 421 nets got trees of 4,242 buffers, and net repair then added
4,315 buffers where it had added 6,873.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 111 (committed flow)
     - run 112 (fanout trees)
   * - place stage's timing repair, end
     - -249.5 ps, 2,427 endpoints
     - -1.3 ps, 1 endpoint
   * - placed top, report (ps / ns)
     - -249.5 / -214.1
     - -18.1 / -0.2
   * - nets across the centre
     - 1,397
     - 1,452
   * - clock tree stage (ps / ns), hold (ps)
     - -69.8 / -13.2, -25.8
     - 0.0 / 0.0, -25.7
   * - hold buffers in the tree stage
     - 8,965
     - 9,418
   * - global route after the tree, overflow
     - not run
     - 0
   * - global route before repair (ps / ns), hold (ps), slew pins
     - not run
     - -237.3 / -66.6, -46.4, 431
   * - global route after two rounds of repair (ps / ns), hold (ps), slew pins
     - not run
     - -12.3 / -0.03, -36.4, 75

Run 112's repair after global route took about 30 minutes for its two
rounds. The first round's timing repair took the worst slack from -145.5 to
-8.5 ps (1,701 endpoints to 3), the second from -78.9 to -12.3 ps after the
incremental route. Before repair the worst path ran from the MSI-X write slot
select to the MSI-X table's high half at the west edge (-237.3 ps), since the
table's write data is selected near x = 170 um, where the shared buses
arrive, and then crosses 150 um of the strip through four wire buffers.

The hold misses left after global route are at slice 0's context request
pins (``u_slice0/ctx_req_queue[7]``, -36.4 ps), where the repair reports
that it could not reach the margin (RSZ-0064).

Detailed route of run 112
-------------------------

Run 112 was the first bit-column top routed in detail (ten threads, from
its global route after the tree). The router's violations fell from 49,139
after the first iteration to 16,220 and 7,067, and then stayed between
6,459 and 6,761 from the fifth iteration on, at about a minute an iteration.
We stopped it in its 21st iteration. The report of the 20th iteration places
them::

   Lef58EolKeepOut M4  3,978
   Metal Spacing   M4  1,325
   Lef58SpacingEndOfLine M4  1,325
   Min Area        M4     47
   Metal Spacing   M3      1
   6,673 of 6,676 at y = 246.24 um, the files' south edge

   violation type: Metal Spacing
     srcs: net:net8401 net:net8949
     bbox = (160.2970, 246.2400) - (160.3200, 246.2640) on Layer M4

Every one but three lies on the row of pins along the south edge of the
seven register files on their side. The kit's file has its 207 signal pins
as 24 nm squares on M4, 96 nm apart along its west edge, where upright they
take M4 wires in M4's own direction. On its side the same pins lie 96 nm
apart along a horizontal edge, each is reached by a via from M5, and the
via's M4 landings of two neighbouring pins break M4's end-of-line and
spacing rules. No setting of the router mends that, so the files stand
upright again, with their pins toward the centre (``flow/qsr_top/macros.tcl``).

Runs 115 and 116: the files upright again
-----------------------------------------

Runs 115 and 116 rebuilt the top from run 111's netlist with the fanout
trees and every file upright (six threads). The placed top's global route
with a quarter of the tracks kept free overflowed by 1,228 in run 115, 1,200
of it in the 40 um around lane 2's file (x = 157 to 166 um), where 2,005
nets cross the strip. Lane 2's column is where the most nets cross (up to
2,184 at x = 173 um), and its west edge has the fewest in the column, so run
116 stands that file at the column's west edge (``staging_outer_lanes``).

.. list-table::
   :header-rows: 1

   * - figure
     - run 112 (files on their side)
     - run 115 (upright)
     - run 116 (upright, lane 2 west)
   * - nets across lane 2's file
     - 2,021
     - 2,005
     - 1,971
   * - placed top, setup (ps / ns)
     - -18.1 / -0.23
     - -1.0 / -0.001
     - -12.3 / -0.26
   * - placed global route overflow
     - not run (run 101: 4)
     - 1,228 (M4 801, M6 306, M2 93)
     - 664 (M4 373, M6 240, M2 42)

Run 116 after the tree, and run 118 routed in detail
----------------------------------------------------

Run 116 built its tree at -2.4 ps and hold -29.9 ps with 9,371 hold
buffers. Its global route after the tree overflowed by 1,826 with a quarter
of the tracks kept free, and the repair took about an hour, from -230.5 ps,
TNS -168.0 ns to -53.6 ps, TNS -19.7 ns, hold -26.5 ps and 106 slew pins.
The first round's timing repair stopped at -115.1 ps, worst at
``u_merge.g_column[2].merged_data[25]``, where run 112 without the overflow
reached -8.5 ps.

Run 117 rebuilt run 116's tree stage with the slice's new tree scripts
merged (``runs/slice-clock-copies.rst``), to see that the top's tree does
not change with them. It gave the same tree, -2.4 ps and 9,371 hold buffers,
and the new clock report: ``core_clk`` reaches the top's 10,043 flops at
360.8 to 471.8 ps at the slow corner, the port registers lie within -28.2
and +51.2 ps of their mean, and one record-router register sees a clock slew
of 161.1 ps, on placement parasitics.

Run 118 took run 116's tree database through global route without repair
and then the detailed route (twelve threads), to learn whether the upright
files route at all::

   iteration     0       1      2      3     4     5     6     7    8    9    10   11   12
   violations    42,263  9,081  7,316  437   158   132   100   89   88   88   83   62   56

   [INFO DRT-0199]   Number of violations = 56.
   Viol/Layer          M3     M4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      3      0      3      0
   Metal Spacing        1      4      5      0      0      0      0
   Short                0      2      0      0     31      0      1

The upright files route. The violations fell below 500 by the fourth
iteration and to 56 after the thirteenth, spread over M4 to M7 with no row
of them at the files, and the router was still working through its later
iterations (three to five minutes each) when this record was written. The
run was stopped there, with the session, so its last count is not known.

Not run or still open
---------------------

* The shift-mode check of the place stage was not run on run 112, whose
  place stage ran as a scratch session from run 111's globally placed
  database with the committed ``place.tcl``; the later stages ran through
  the do-stage targets.
* The slice's early views (run 110 at global route) were linked, not its
  final views.
* Run 112's route was stopped in its 21st iteration, and no ECO, final
  stage or sign-off was run on any of these tops.
* Run 118 has no repair after global route, so its timing says nothing
  about closure. It shows only that the upright files route.
