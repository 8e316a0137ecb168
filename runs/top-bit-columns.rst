Top floorplan in bit columns
============================

The first pass put the CRC, the AXI master and its host pins at the middle
of the north edge and the staging register files at the two ends, so every
beat crossed the strip twice. Runs 70 to 72 build the top in eight bit
columns instead, on the netlist of the flat four-to-one merge (52,815
cells), and run 73 on that of the merge built in pairs and columns, all on
the slice's early views of 116.64 x 172.80 um.

Floorplan
---------

The core is as wide as the row of four slices and the 2 : 1 outline sets its
height. The slices stand along the south edge, west to east in slice order,
all R0, over three rows of port buffers. Slice origins stay on the 1.728 um
track period, so a slice of 116.64 um leaves 0.864 um between neighbours at a
channel setting of 0.

Column c holds bits 64c to 64c+63 and is the west (c even) or east (c odd)
half of slice c/2, 58.32 um wide. Over each column the scripts place, by
query:

* the ``m_axi_wdata`` and ``m_axi_rdata`` pins of its bits on the north edge,
  in bit order, ``wdata`` and ``rdata`` of one bit side by side on M5
  (``flow/qsr_top/pins.tcl``);
* staging lane c's register file at the north edge in the middle of the
  column, mirrored west of the centre so that every file's pins face the
  centre (``flow/qsr_top/macros.tcl``). Lane 0 moves east of the MSI-X table
  and 10.8 um of room for its logic, and still stands in column 0.

The MSI-X halves stand at the far west of the strip. The AXI address,
response and control pins, ``wuser`` and ``ruser``, ``core_rst_n`` and the
doorbell and completion pins share a 40 um window at the centre of the north
edge, ``core_clk`` is in its middle, APB and scan are on the west edge above
the slices, and each context pin stands under its slice pin. The place stage
now writes ``reports/strip.txt`` (``flow/qsr_top/strip_report.tcl``): the
nets that cross the strip's middle and each register file's centre line, the
worst line on a 4.32 um sweep, and the utilisation of each quarter of the
core and of the whole free area. A strip net has a pin at or above the
slices' north edge, and it crosses a line when its pins lie on both sides.

Every run used two threads, the do-stage targets from floorplan to the
placed top's global route (``flow/scripts/global_route.tcl``, a quarter of
the tracks kept free), and the slice's early views of run 64's slice global
route (``build/flow/qsr_slice/views.early``).

Run 70: channel 0, no guidance
------------------------------

::

   slices 0.864 um apart, row 3.456 to 472.608 um, strip 56.16 um
   core 470.88 x 235.44 um, die 475.20 x 239.76 um
   nets across the centre (x = 237.60 um): 3159
   most nets across one line: 3305 at x = 218.16 um
   quarter 0 (over slice 0): 44.8% of 7598 um2
   quarter 1 (over slice 1): 49.6% of 7523 um2
   quarter 2 (over slice 2): 50.5% of 7561 um2
   quarter 3 (over slice 3): 29.7% of 7561 um2
   free area: 43.6% of 30242 um2

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              799288        630363           78.87%            16 /  1 / 163056
   M3              993111        562610           56.65%             2 /  7 / 40988
   M4              780491        569650           72.99%            11 /  1 / 102697
   M5              747602        260352           34.82%             1 /  5 / 14869
   M6              548855        350646           63.89%             7 /  0 / 23198
   M7              543551         25176            4.63%             1 /  6 / 1083
   Total          4412898       2398797           54.36%            38 / 20 / 345891

The free area is used at 43.6% once placed, against 12.7% in run 58, and
the quarters range from 29.7% (east) to 50.5%. The strip did not route. About
3,200 nets cross its middle, as many as in the first pass, and a 56 um strip
offers about 2,600 horizontal tracks on M2, M4 and M6 with a quarter kept
free, and about 1,600 where a register file blocks M2 and M4. The overflow
lies between x = 120 and 360 um, and more than half of it in tiles over the
slices, where the router pushed the strip's nets out onto M7. Of the nets
across the centre after global placement, 1,783 are driven by unnamed logic
(the merge select and CRC trees), 512 by the slices' save lanes, 254 by the
R beat register and 176 by the register files' read data.

The count is set by the flat four-to-one select of today's merge: each
slice's 256-bit lane reaches all eight columns, and each column's read data
reaches all four slices' restore registers.

Run 71: register anchors
------------------------

Run 71 placed the datapath's registers, found by name, before global
placement (``flow/qsr_top/guide.tcl``): each slice's stage registers
(``u_merge.held_data``, ``broadcast_data``, ``restore_data``, 1,024 a slice)
over the slice's lane pins, and each column's ``m_axi_wdata``,
``stage_data``, ``beat_data``, ``staging_write_data``, CRC partial and MSI-X
save registers (352 a column) at its north edge, fixed at every second
register width. Everything else was as in run 70, except the power grid
(M8 and M9 straps of 2 um every 10 um, which no signal uses).

::

   nets across the centre (x = 237.60 um): 3816
   most nets across one line: 5319 at x = 287.28 um
   quarter 0 (over slice 0): 55.2% of 7598 um2
   quarter 1 (over slice 1): 47.0% of 7523 um2
   quarter 2 (over slice 2): 47.6% of 7561 um2
   quarter 3 (over slice 3): 47.4% of 7561 um2
   free area: 49.3% of 30242 um2

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              798721       1268370          158.80%            35 /  2 / 657239
   M4              780491       1077807          138.09%            23 /  1 / 484265
   M6              548855        577396          105.20%            14 /  1 / 169605
   Total          4412331       4546886          103.05%            79 / 36 / 1698656

The anchors made it worse. The placed wire length doubled (2.03 against
1.09 million um), and the worst line carries 5,319 nets against 3,305. With
the flat select, each slice's 512 held registers feed all eight columns, so
fixing them over the slice sends 512 outputs along the strip, where the
placer had put them beside the selects and sent the 256 lane inputs instead.
The guidance stays in the scripts, off (``guide_registers`` 0), with its name
patterns listed at its top, so that it can be tried again once the merge is
built in pairs and columns.

Run 72: the widest channel
--------------------------

Run 72 went back to run 70's placement (no anchors) and set the channel to
11.232 um, the widest under the specification's 12 um that keeps the slice
origins on the 1.728 um period. Each micron of channel adds 1.5 um of strip.

::

   slices 11.232 um apart, row 3.456 to 503.712 um, strip 73.44 um
   core 503.28 x 252.72 um, die 507.60 x 257.04 um
   nets across the centre (x = 253.80 um): 3387
   nets across u_staging.g_lane\[3\].u_regfile.u_macro (x = 220.18 um): 3038
   nets across u_staging.g_lane\[4\].u_regfile.u_macro (x = 289.30 um): 3164
   most nets across one line: 3460 at x = 270.00 um
   quarter 0 (over slice 0): 25.1% of 11642 um2
   quarter 1 (over slice 1): 39.8% of 11642 um2
   quarter 2 (over slice 2): 40.2% of 11642 um2
   quarter 3 (over slice 3): 8.6% of 11642 um2
   free area: 28.4% of 46567 um2

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1262715        584619           46.30%             9 /  1 / 46358
   M3             1539527        528998           34.36%             1 /  6 / 10450
   M4             1211229        568607           46.94%            10 /  1 / 39472
   M5             1135234        276759           24.38%             1 /  5 / 1191
   M6              819175        366465           44.74%             7 /  1 / 13525
   M7              810707         39928            4.93%             1 /  6 / 156
   Total          6778587       2365376           34.89%            29 / 20 / 111152

The overflow fell to a third of run 70's, but the strip still does not
route. About 3,400 nets cross the middle of a strip that offers about 3,400
horizontal tracks with a quarter kept free, and about 2,400 at the register
files of lanes 3 and 4, which carry 3,038 and 3,164. All the reported
overflow lies between x = 120 and 360 um, half of it at the strip's height
and half below it, in the channels and over the slices. The placement's
setup improved with the room (-76.3 ps, TNS -4.1 ns with ideal clocks,
against -210.8 ps and -209.1 ns in run 70).

Run 72 is the best of the three and its floorplan stays in the scripts,
although it misses both the "no overflow" judgement and the free-area
target (28.4%). The flat select's nets at the centre exceed what a strip
within the 12 um channel limit can carry, so the floorplan alone cannot make
the top route. The merge built in pairs and columns (neighbour-first) is
expected to leave about 1,000 data wires at the centre, and run 73 measures
it on this floorplan.

Run 73: the merge in pairs and columns
--------------------------------------

The merge built in pairs and columns (slices 0 and 1, and 2 and 3, merged
above their channel, then a select and staging write register per column)
landed in main during this work. Run 73 took that RTL (commit 4abb474,
59,564 cells) through synthesis and run 72's floorplan to the placed top's
global route, with no other change.

::

   nets across the centre (x = 253.80 um): 2847
   nets across u_staging.g_lane\[3\].u_regfile.u_macro (x = 220.18 um): 2910
   nets across u_staging.g_lane\[4\].u_regfile.u_macro (x = 289.30 um): 2767
   most nets across one line: 3112 at x = 235.44 um
   quarter 0 (over slice 0): 26.9% of 11642 um2
   quarter 1 (over slice 1): 39.3% of 11642 um2
   quarter 2 (over slice 2): 39.9% of 11642 um2
   quarter 3 (over slice 3): 11.9% of 11642 um2
   free area: 29.5% of 46567 um2

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1256777        565749           45.02%             8 /  1 / 24006
   M4             1211229        577313           47.66%             9 /  1 / 25567
   M6              819175        371830           44.74%             6 /  1 / 7278
   Total          6772649       2383610           35.19%            27 / 18 / 60705

The overflow fell to 60,705 and placement setup to -31.3 ps (TNS -0.37 ns,
ideal clocks), but the strip still does not route. The nets across the
middle fell by 540, not by the 1,000 that the plan expects. What is left
sits at the register files of lanes 3 and 4, not at the centre line
between them: of the overflow in the router's report, 9,689 lies between
x = 200 and 240 um and 6,636 between 280 and 320 um, against 1,799 between
them. Lanes 3 and 4 stand where about 2,800 to 2,900 nets pass and only
M6 crosses a file, so the next attempt should move these two files toward
the outer edge of their columns, and only then narrow the channel again.
Register anchors with the new name patterns were not tried.

Runs 74 to 77: the frozen RTL, by net group
-------------------------------------------

Main's frozen RTL (neighbour-first merge, record-router port capture, the AXI
W skid) synthesises to the netlist of run 73 (59,564 cells, the same file),
so runs 74 to 77 reuse it and run 72's floorplan at 11.232 um. They used four
threads and the same do-stage targets and early slice views.

We first broke run 73's 2,847 nets across the middle down by what drives
them and what they reach (``scripts/strip_nets_by_group.py``, on the placed
database). A net counts as a control when it reaches 24 or more registers
through its buffers, and the others go by the named registers, nets and
pins at both ends.

.. list-table:: Nets across the centre line (x = 253.80 um)
   :header-rows: 1

   * - group
     - plan
     - run 73
     - run 76 (anchors)
     - run 77 (no anchors)
   * - save: slice stage or pair to column register, with the slot select
     - 512
     - 590
     - 577
     - 540
   * - save: lane pins to a stage register on the far side
     - 0
     - 116
     - 2
     - 148
   * - restore broadcast: staging read data to the slices' restore registers
     - 512
     - 481
     - 520
     - 468
   * - controls of 24 or more registers (selects, enables, zero fill)
     - 60 to 90
     - 537
     - 134
     - 124
   * - MSI-X: beat register, RAM read and write data
     - 128 to 256
     - 517
     - 399
     - 431
   * - CRC: partial inputs, and partials to the fold
     - 128
     - 231
     - 140
     - 305
   * - AXI R beat register to the column registers
     - 0
     - 80
     - 91
     - 16
   * - sequencer, AXI address and APB
     - (in controls)
     - 76
     - 319
     - 164
   * - records
     - up to 168
     - 105
     - 115
     - 96
   * - scan, AXI W, staging write, the rest
     - \-
     - 114
     - 131
     - 173
   * - total
     - about 2,000
     - 2,847
     - 2,428
     - 2,465

In run 73 the groups over the plan had three causes:

* The trees that synthesis built for the wide selects and enables
  (``read_seen`` and ``read_ready_seen`` for the beat valid into the merge
  and the CRC input select, 168 nets; ``read_drop`` and ``header_phase`` for
  the R beat load, 76; the merge's slot selects, 87; the slices' write
  entries, 47) have no places, so one buffer fed registers at both ends of
  the strip.
* The placer put registers on the far side of the centre: slice 1's stage
  registers (116 lane nets), the CRC partials of columns 0 to 2, whose inputs
  came 77, 20 and 14 nets at a time from their files, bits of the MSI-X beat
  register and the R beat register of columns 1 to 3.
* The MSI-X beat register took both the RAM's 128-bit read data to every slot
  and the 128-bit write select back from every slot (128 nets each way), and
  some beat bits also sat away from their column.

Changes
~~~~~~~

* Register anchors (``flow/qsr_top/guide.tcl``) now lay each group in
  columns of a few rows, in pin or bit order: each slice's ``held_data`` and
  ``broadcast_data`` over the slice, in the order of the ``save_data`` and
  ``restore_data`` pins they serve, and each bit column's ``m_axi_wdata``,
  ``skid_data``, ``stage_data``, ``beat_data``, MSI-X beat, merge column and
  CRC partial registers (418 a column) in the column under its register file.
* The register files of lanes 3 and 4 stand at the outer edge of their
  columns (x = 191.81 and 305.86 um, centres 195.99 and 310.04 um), so that
  108 um at the centre carry no file (``staging_outer_lanes``).
* The centre pin window is 26 um instead of 40 um (335 pins).
* The place stage removes the synthesis buffers before net repair
  (``remove_synthesis_buffers``), so that repair_design builds every tree from
  its sinks' places.

Run 74 removed the buffers at the floorplan and anchored at two register
widths. Its routability pass found 57% of the routing tiles overflowed, and
the global placer then diverged (HPWL 1.55e7 um at iteration 4,700 against
1.25e6 um before), so the run was stopped. Run 75 kept the buffers through
global placement and ended with an error after the routability pass had
inflated the cells by 90% (55% of the tiles overflowed)::

   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

The anchors had filled their bins to the 0.50 placement density. Run 76
anchored at four widths over the whole slice and completed, after going
back once to its best snapshot in the routability pass. Note that the first
pass (without pins) diverges near iteration 400 and goes back to its best
snapshot in every run here, run 77 without anchors included.

Run 76: anchors and rebuilt trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   nets across the centre (x = 253.80 um): 2428
   nets across u_staging.g_lane\[2\].u_regfile.u_macro (x = 161.43 um): 2893
   nets across u_staging.g_lane\[3\].u_regfile.u_macro (x = 195.99 um): 2887
   nets across u_staging.g_lane\[4\].u_regfile.u_macro (x = 310.04 um): 2867
   nets across u_staging.g_lane\[5\].u_regfile.u_macro (x = 348.05 um): 2694
   most nets across one line: 3065 at x = 213.84 um
   quarter 0 (over slice 0): 37.1% of 11642 um2
   quarter 1 (over slice 1): 33.7% of 11642 um2
   quarter 2 (over slice 2): 33.3% of 11642 um2
   quarter 3 (over slice 3): 21.6% of 11642 um2
   free area: 31.4% of 46567 um2

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1254804        744164           59.31%            10 /  2 / 53667
   M4             1210767        756480           62.48%            10 /  1 / 40774
   M6              819175        515036           62.87%             9 /  2 / 13563
   Total          6769700       3578349           52.86%            35 / 24 / 123474

The centre now carries what the RTL asks for: save 577 and restore 520
against 512 each, controls 134 against 537, CRC 140, lane nets 2. But the
overflow doubled (123,474 against 60,705) and the routed demand rose by half
(3.58 against 2.38 million). Of the overflow in the router's report, 9,496
lies between x = 160 and 200 um and 14,000 between 280 and 360 um, and only
1,002 between 240 and 280 um. Every line off the centre carries more than in
run 73 (2,893 at lane 2 against 2,298, 2,694 at lane 5 against 2,188). A
slice's lane pin j feeds bits j and 256 + j, which belong to columns four
apart, so stage registers laid in lane-pin order send half of each slice's
beat along the slice's own width before it joins the pair, on top of the
pair's 512 nets along the strip. Run 73's placer had put them nearer their
columns. The sequencer and AXI address logic also straddles the narrower
window (319 nets at the centre against 76). Setup at placement fell to
-244.6 ps (TNS -206.0 ns), and to -723.1 ps at global route. Timing repair
started at -1.31 ns on 5,761 endpoints and took about 12 minutes.

Run 77: rebuilt trees without the anchors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 77 kept everything of run 76 but the anchors (``guide_registers`` 0):
the files of lanes 3 and 4 at the outer edges, the 26 um window and the
trees rebuilt at the place stage.

::

   nets across the centre (x = 253.80 um): 2465
   nets across u_staging.g_lane\[2\].u_regfile.u_macro (x = 161.43 um): 2201
   nets across u_staging.g_lane\[3\].u_regfile.u_macro (x = 195.99 um): 2517
   nets across u_staging.g_lane\[4\].u_regfile.u_macro (x = 310.04 um): 2245
   nets across u_staging.g_lane\[5\].u_regfile.u_macro (x = 348.05 um): 1788
   most nets across one line: 2773 at x = 218.16 um
   quarter 0 (over slice 0): 26.4% of 11642 um2
   quarter 1 (over slice 1): 40.5% of 11642 um2
   quarter 2 (over slice 2): 39.5% of 11642 um2
   quarter 3 (over slice 3): 12.5% of 11642 um2
   free area: 29.7% of 46567 um2

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1256481        498390           39.67%             5 /  0 / 4971
   M3             1539356        493432           32.05%             1 /  4 / 93
   M4             1210767        517450           42.74%             8 /  0 / 8193
   M5             1134891        256915           22.64%             1 /  4 / 54
   M6              819175        355670           43.42%             5 /  0 / 2181
   M7              810707         41859            5.16%             1 /  5 / 53
   Total          6771377       2163716           31.95%            21 / 13 / 15545

The overflow fell to a quarter of run 73's (15,545 against 60,705), the
routed demand by a tenth (2.16 against 2.38 million), and the worst line
carries 2,773 nets against 3,112. The rebuilt trees took the controls at
the centre from 537 to 124 nets. Without the anchors the CRC partial inputs
(303) and the lane nets of slice 1 (148) are again on the far side of the
centre, so the centre still carries 2,465 nets. What overflow is left lies
at the files: of the router's report, 8,932 between x = 160 and 200 um
(lanes 2 and 3, files at 157.25 and 191.81 um) and 4,145 between 280 and
320 um (lane 4 at 305.86 um), against 72 between 240 and 280 um. Only 242
of it lies below the strip. Setup was -26.5 ps at placement (TNS -2.1 ns)
and -269.0 ps at global route (TNS -283.8 ns). Timing repair at the place
stage started from -1.31 ns after the trees were rebuilt, and took about
12 minutes, against a few for run 73.

The floorplan check passes every item on run 77's placed database, the
register files of lanes 3 and 4 included, with the free-area utilisation
(29.7% against 52%) open as before. Run 77 is the best figure so far and its
scripts stay. It does not route,
so the narrower channel (4.32 um) was not tried.

Run 78: lanes 2 and 5 at the outer edges too
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 78 is run 77 with the files of lanes 2 and 5 also at the outer edge of
their columns (``staging_outer_lanes`` 2 to 5, files at 134.78 and
364.61 um)::

   nets across the centre (x = 253.80 um): 2448
   nets across u_staging.g_lane\[2\].u_regfile.u_macro (x = 138.96 um): 1763
   nets across u_staging.g_lane\[3\].u_regfile.u_macro (x = 195.99 um): 2590
   nets across u_staging.g_lane\[4\].u_regfile.u_macro (x = 310.04 um): 2240
   nets across u_staging.g_lane\[5\].u_regfile.u_macro (x = 368.79 um): 1453
   most nets across one line: 2761 at x = 218.16 um
   free area: 29.7% of 46567 um2 (quarters 26.8, 40.4, 39.8, 12.0%)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1255998        503666           40.10%             6 /  1 / 5217
   M4             1210227        508108           41.98%             8 /  1 / 6911
   M6              819175        361690           44.15%             5 /  0 / 1726
   Total          6770002       2157495           31.87%            22 / 16 / 14141

The overflow fell a little, to 14,141. It still lies at the files of lanes
3 and 4 (8,116 between x = 160 and 200 um, 4,122 between 280 and 320 um),
which stand where 2,590 and 2,240 nets cross. Setup was -58.9 ps at
placement (TNS -7.3 ns) and -287.1 ps at global route (TNS -203.1 ns).
Run 78 is the best figure, and its setting stays.

Where the top stands
~~~~~~~~~~~~~~~~~~~~

No floorplan routes yet at 11.232 um. The best is run 78, 14,141 of
overflow, and the core cannot grow beyond the row of slices, so the strip
stays at 73.44 um. Two things limit it:

* The register files of lanes 3 and 4 block M1 to M4 where 2,590 and 2,240
  nets cross, and 12,200 of the 14,141 lie at them (run 78). They cannot
  leave their columns, so the crossings there must fall.
* At the centre the RTL itself needs about 1,500 nets: the save and the
  restore broadcast each send 512 (run 77: 540 and 468), MSI-X at least 256
  (128 read data east, 128 write data west), the CRC partials 128, and the
  records about 100. Placement adds the rest (MSI-X 431, CRC 305, slice 1's
  lane nets 148). The anchors of run 76 removed these extras at the centre
  but cost more along the slices than they saved.

Save and restore never run at the same time, and each uses one 256-bit
eastbound and one 256-bit westbound path across the centre (pair 0's high
columns and pair 1's low columns). Sharing those two paths between save and
restore, with a select at each end, is the RTL change that would take the
data nets at the centre from about 1,000 to about 500.

Run 79: the new tree on the bit columns
---------------------------------------

Run 79 takes main's top as committed, run 78's floorplan with the tree and
repair stages of runs 80 to 83 (``runs/top-clock-repair.rst``), which had
only been tried on the first pass's floorplan. It links main's netlist
(the file of runs 73 to 78) with run 64's early slice views and runs
``make do-top-synth do-top-floorplan do-top-pdn do-top-global-place
do-top-place do-top-cts do-top-global-route-final EARLY_VIEWS=1 THREADS=4``.
The placed top is run 78's: ``reports/strip.txt`` and ``reports/place.txt``
match run 78's line for line (2,448 nets across the centre, -58.9 ps and
TNS -7.3 ns at placement). The clock figures were read in an OpenROAD
session on the tree's database, at the slow corner on placement
parasitics with clock wires on M5, each register's latency taken midway
between early and late as the port budgets take it.

The tree stage split the AXI gate into 8 copies, each slice's merge gate
into 3, the MSI-X gate into 5 and the sequencer's gate into 3, matched the
slices' view (379.6 ps) up to 250 ps, and put three delay buffers ahead of
the registers::

   cts: u_slice0 fed from core_clk over 254.7 um with 5 repeaters; its view states 379.6 ps, matched 250.0 ps
   cts: u_slice1 fed from core_clk over 126.8 um with 2 repeaters; its view states 379.6 ps, matched 250.0 ps
   cts: blocks lag the registers by 0.7 ps after 3 delay buffers
   cts: u_staging.g_lane\[0\].u_regfile.u_macro aimed at 409.3 ps against the registers' 295.4 ps
   cts: u_staging.g_lane\[0\].u_regfile.u_macro fed over 218.5 um with 3 repeaters

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -285.748 |   -15516.6 |  -350565.9 |   3618 | u_merge.g_slice\[3\].broadcast_data\[213\]$_DFFE_PP_/D
    final |      30 |    1157 |      105 |     32 |    47 |    +0.0% | -181.389 |   -15009.7 |  -157304.8 |   2870 | u_seq.beats\[2\]$_DFFE_PP_/D

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -148.048 | -101584.367 | u_staging.g_lane[0].u_regfile.u_macro/wdata_in[7]
       final |       0 |   15417 |            0 |    +1.2% | -17.416 | -61.481 | u_slice3/ctx_req_queue[2]

.. list-table:: Clock and timing at the slow corner
   :header-rows: 1

   * - figure
     - run 83 (first pass floorplan)
     - run 79, after the tree
     - run 79, global route
   * - delay buffers ahead of the registers
     - 4 (111 ps)
     - 3
     - \-
   * - ``core_clk`` top registers, min / mean / max
     - 417.6 / 438.7 / 481.1 ps (GR)
     - 373.6 / 411.6 / 473.6 ps (10,036 registers)
     - not read
   * - slice clock pins
     - 166.1 to 218.4 ps (GR)
     - 151.9 to 195.8 ps
     - not read
   * - port registers off the mean (limit 50 ps)
     - 41.1 ps, none over (GR)
     - 45.5 ps, none of 1,380 over; APB 4.6 ps
     - not read
   * - register clock pins over 60 ps of slew
     - 8 (GR)
     - 16 (worst 100.2 ps)
     - not read
   * - setup, TNS, endpoints
     - -198.6 ps, -412.6 ns, 4,588 (GR)
     - -181.8 ps, -169.2 ns, 2,958
     - -361.1 ps, -546.1 ns, 4,766 (before repair)
   * - of which the top's own
     - -176.5 ps, -44.5 ns, 1,272 (GR)
     - -159.9 ps, -42.7 ns, 765
     - not read
   * - of which from the slices
     - -198.6 ps, -368.0 ns, 3,298 (GR)
     - -181.8 ps, -129.0 ns, 2,206
     - not read
   * - hold, endpoints
     - -34.6 ps, 78 (GR)
     - -16.9 ps, 9 (15,417 hold buffers)
     - -136.2 ps, 1,068 (before repair)
   * - slew violations
     - 133 (GR)
     - 9
     - 2,015 (before repair)
   * - overflow (a quarter of the tracks free)
     - 173 (M6 168)
     - \-
     - 17,005 (M4 7,774, M2 6,167, M6 2,874)

The split by origin and the clock figures come from the OpenROAD session on
the tree's database, which reads 2,970 failing setup endpoints and
-171.7 ns against the stage report's 2,958 and -169.2 ns. Of the 2,970, 2
end at slice pins. Run 83's figures are at global route without repair.

On the bit columns the tree does what it did on the first pass. The
registers sit 100 ps apart at most, every port register is within 45.5 ps
of the mean, and the APB registers within 4.6 ps. The slices again lose:
their registers are clocked at the pin plus 379.6 ps, 531 to 575 ps, which
is 120 to 164 ps after the top's mean, and 2,206 of the 2,970 failing
endpoints after the tree start in a slice. The top's own paths fail at 765
endpoints (-42.7 ns, worst -159.9 ps).

Three faults are new on this floorplan:

* Staging lane 0's register file stands at the west end, and the tree fed
  it from the root of the stream clock over 218.5 um with three repeaters.
  Its clock comes at 652.7 ps against the registers' mean of 411.6 ps, and
  its write data missed hold by 148.0 ps before repair. The hold repair
  added 15,417 buffers (11,332 in run 83). How many of them went to lane 0
  and how many to the slices' context ports was not counted.
* The gate copies' scan-enable pins carry 356 to 844 ps of slew
  (``u_axi_gate.u_cell_column7/SE`` 844.2 ps against 320 ps). These are
  the 9 slew violations after the tree, on the copies of the AXI and MSI-X
  gates. Why the stage's net repair left them was not looked into.
* 16 register clock pins exceed 60 ps of slew, against 8 in run 83.

The global route finished its eight extra iterations 18 minutes after the
tree and wrote its report before repair. The run was stopped in the net
repair that follows, 50 minutes after it started, so no global-route
database was written, the clock figures at global route were not read and
the repair after it did not run::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1255965        534713           42.57%             7 /  1 / 6167
   M3             1539201        537421           34.92%             1 /  7 / 105
   M4             1210227        519804           42.95%             9 /  1 / 7774
   M5             1134694        274464           24.19%             2 /  3 / 62
   M6              819175        352213           43.00%             5 /  0 / 2874
   M7              810707         36430            4.49%             1 /  3 / 23
   Total          6769969       2255045           33.31%            25 / 15 / 17005

   worst slack max -361.1
   tns max -546079.1
   worst slack min -136.2
   setup violations 4766, hold violations 1068, slew violations 2015

The overflow rose from run 78's 14,141 to 17,005, most of it on M2 and M4
as before, with the clocks now held to M5 and above and 15,417 hold buffers
added. Setup fell from -169.2 ns after the tree to -546.1 ns, with 2,015
slew violations. Which share of that is the overflowed strip and which the
tree was not separated, so the tree on the bit columns can only be judged
at global route once the strip routes.

Not run or not checked in run 79:

* The repair after global route, the global-route database and the clock
  figures at global route, as above.
* The fast corner, except for hold in the stage reports.
* Whether the lane 0 feed and the gate copies' scan-enable slew also occur
  with a lighter strip.


Runs 97 and 98: save and restore share the centre
-------------------------------------------------

Run 78 left 12,200 of its 14,141 overflow at the register files of lanes 3
and 4, where 2,590 and 2,240 nets cross the strip. Of what the RTL needs at
the centre, the save beat and the restore broadcast each took 512 wires:
pair 0's high columns eastward and pair 1's low columns westward on save, and
the staging read data of columns 0 to 3 eastward and of columns 4 to 7
westward on restore. The sequencer never runs a save and a restore at the
same time, so both directions can carry either operation on one bus.

RTL change
~~~~~~~~~~

This is a change after the RTL freeze (commit 207aaae), with run 78's
report as its reason. It is in ``rtl/qsr_merge.sv``, and ``qsr_top`` only
passes ``save_run`` to the merge.

* Run 97 (commit fb90b4e): each direction across the middle of the strip is
  one kept 256-bit bus, ``u_merge.eastbound`` and ``u_merge.westbound``. At
  the sending end ``restore_mode`` selects the far pair's save bits or the
  near columns' restore beat. ``restore_mode`` is a register that the merge
  loads at its start and holds for the whole operation. The columns drop
  the bus during a restore, because read beats are merged into the staging
  write registers while the broadcast runs, and the slices' restore
  registers load from it only on an accepted restore slot.
* Run 98 (commit 2607854): the high half of the MSI-X beat rides the same
  buses, eastward in the MSI-X save slot and westward on restore, since the
  MSI-X table stands at the west end of the strip.

The kept names that the scripts and the strip report use
(``u_merge.g_pair[p].merged``, ``u_merge.g_column[c].merged_data`` and
``broadcast``, ``u_crc.g_column[c].partial``) are unchanged, so no flow
script changed. Note that the place stage removes the buffers behind the
kept buses, so only 135 of the 256 ``eastbound`` nets keep their name in
run 97's placed database.

Two assertions at the end of ``qsr_merge`` check that a save beat is never
taken while ``broadcast_run`` is high and that a restore beat is never
accepted while ``save_run`` is high. The RTL had no assertion before, so
these set the convention: concurrent assertions under an ``ASSERTIONS``
label at the end of the module, on its ``clk`` and disabled in reset.
Synthesis reads the RTL with slang's ``--ignore-assertions``, the sign-off's
mutants are drawn without assertions, and Verilator checks them in every
bench run. Each was seen to fail once, on copies of ``qsr_seq`` that raise
``broadcast_run`` with ``save_run`` at a save's start, and ``save_run`` with
``broadcast_run`` at a restore's start (``test=workload``)::

   [6789000] %Error: qsr_merge.sv:519: Assertion failed in qsr_tb.dut.u_merge: 'assert' failed.
   [8261000] %Error: qsr_merge.sv:520: Assertion failed in qsr_tb.dut.u_merge: 'assert' failed.

Verification
~~~~~~~~~~~~

The bench is unchanged. Both commits were run with ``make image-cycles``,
``make bench`` (``signoff run --only lock,design,bench,coverage,mutants`` at
both levels), and the first also with ``make ci``, which passed.

.. list-table::
   :header-rows: 1

   * - check
     - frozen RTL
     - commit fb90b4e (run 97)
     - commit 2607854 (run 98)
   * - device image cycles at depths 16, 32, 48
     - 498, 494, 499
     - 498, 494, 499
     - 498, 494, 499
   * - bench runs passed, top and slice
     - 12 and 12
     - 12 and 12
     - 12 and 12
   * - RTL simulation, top and slice (s)
     - 15.5 and 15.4
     - 22.7 and 19.4
     - 21.6 and 23.1
   * - top lines and branches
     - 98.09% and 98.44%
     - 98.09% and 98.44%
     - 98.09% and 98.44%
   * - top mutants, all and control (bars 26 and 14)
     - 26 and 18
     - 26 and 18
     - 26 and 18
   * - slice mutants, all and control
     - 28 and 18 (commit 47a4575, run with these)
     - 28 and 18
     - 28 and 18
   * - top cells at synthesis
     - 59,564
     - 60,435
     - 62,466

The top's survivors are those of the frozen RTL (2, 11, 24, 27, 93 and 96,
with the readings in ``runs/mutants.rst``). Mutant 96's line moved from 470
to 489 and 491. The slice's draw leaves 10, 15, 90 and 104. Mutant 15
(``act_source == source`` stuck at 1 in the shadow's ``act_skip``) was caught
by ``test=axi`` in run 64's sign-off, and it survives on main's commit
47a4575 as well, so it is not due to this change. It has not been read yet.
The simulation times were taken beside two layout runs.

Run 97: shared buses
~~~~~~~~~~~~~~~~~~~~

Run 97 builds the top netlist of commit fb90b4e and takes it through the
do-stage targets from floorplan to the placed top's global route, and from
the same placed database through the tree to global route
(``do-top-cts do-top-global-route-final``), with four threads and run 78's
floorplan as committed. Run 64's early slice views are no longer in the main
build folder, so run 97 links run 64's routed slice views
(``build/flow/qsr_slice/views``, without ``EARLY_VIEWS``). Their LEF is the
same file, so placement and net counts compare with run 78, but paths into
the slices do not: the view states 385.2 ps of insertion against 379.6 ps,
and the worst placement path ends at a slice's ``ctx_req_queue`` pin::

   nets across the centre (x = 253.80 um): 2173
   nets across u_staging.g_lane\[2\].u_regfile.u_macro (x = 138.96 um): 1867
   nets across u_staging.g_lane\[3\].u_regfile.u_macro (x = 195.99 um): 2436
   nets across u_staging.g_lane\[4\].u_regfile.u_macro (x = 310.04 um): 2054
   nets across u_staging.g_lane\[5\].u_regfile.u_macro (x = 368.79 um): 1432
   most nets across one line: 2613 at x = 213.84 um
   free area: 29.5% of 46567 um2 (quarters 26.2, 41.2, 38.5, 12.1%)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1256012        480197           38.23%             4 /  1 / 2649
   M3             1539201        485769           31.56%             1 /  5 / 40
   M4             1210227        494680           40.87%             7 /  0 / 4800
   M5             1134694        252224           22.23%             2 /  3 / 40
   M6              819175        356178           43.48%             5 /  0 / 1505
   M7              810707         26912            3.32%             1 /  2 / 20
   Total          6770016       2095960           30.96%            20 / 11 / 9054

The nets across the centre fell by 275, not by 512. Of the 135 eastbound
selects that keep their name, 120 stand east of the centre, 10 to 25 um
past it, so for those bits both the pair's save bit and the column's restore
bit cross the middle. All but one westbound select stand east of the
centre, as intended. The overflow fell to 9,054, still at the files: 5,688
of the router's report between x = 160 and 200 um and 2,353 between 280 and
320 um, with none below the strip. Across lane 3's file the largest groups
were the restore broadcast (472), MSI-X (387), lane pins to a stage register
(271) and the save beat (265). MSI-X was the second group at lane 3 and 266
nets at the centre, which run 98 takes up.

After the tree the stage's repair went from -367.5 to -168.5 ps (TNS
-301.6 ns, 4,088 endpoints) with 14,159 hold buffers (run 79: -181.4 ps,
-157.3 ns, 15,417). The slice pins were fed over 126.8 to 280.0 um and
matched 250 ps of the view's 385.2 ps. The global route after the tree
reads, before repair::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1256000        502441           40.00%             5 /  1 / 3493
   M4             1210227        506030           41.81%             7 /  0 / 6116
   M6              819175        356162           43.48%             5 /  0 / 2237
   Total          6770004       2187723           32.31%            20 / 11 / 11968

   worst slack max -508.0
   tns max -819339.0
   worst slack min -57.8
   setup violations 5465, hold violations 900, slew violations 1617

The worst setup path at the placed top's global route (-380.3 ps) is the
merge's take enable into the staging write registers of column 7, which
met by 17.3 ps on placement parasitics. It crosses the strip through nine
buffers, so its loss at global route is detour around the overflowed files.
The repair after global route started at -468.5 ps on 5,567 endpoints and
had not finished when this record was written.

Run 98: the MSI-X beat on the shared buses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run 98 is run 97 on the netlist of commit 2607854, in its own build folder
(``build/flow98``), with the same views and targets::

   nets across the centre (x = 253.80 um): 2013
   nets across u_staging.g_lane\[2\].u_regfile.u_macro (x = 138.96 um): 1912
   nets across u_staging.g_lane\[3\].u_regfile.u_macro (x = 195.99 um): 2037
   nets across u_staging.g_lane\[4\].u_regfile.u_macro (x = 310.04 um): 1724
   nets across u_staging.g_lane\[5\].u_regfile.u_macro (x = 368.79 um): 1440
   most nets across one line: 2311 at x = 222.48 um
   free area: 29.7% of 46567 um2 (quarters 28.2, 40.8, 40.3, 9.5%)

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1255987        443718           35.33%             3 /  0 / 107
   M3             1539201        444250           28.86%             0 /  3 / 10
   M4             1210227        451008           37.27%             4 /  0 / 1051
   M5             1134694        196571           17.32%             1 /  3 / 6
   M6              819175        345281           42.15%             4 /  0 / 558
   M7              810707         14816            1.83%             0 /  1 / 6
   Total          6769991       1895644           28.00%            12 /  7 / 1738

The crossings at lanes 3 and 4 fell by 399 and 330, and the overflow to
1,738, of which 1,293 lies between x = 160 and 200 um (lane 3) and 427
between 120 and 160 um (lane 2). The routed demand fell by a tenth (1.90
against 2.10 million). The strip still does not route, but it is the first
bit-column top within a few thousand of it.

Timing got worse. Placement reads -418.0 ps (TNS -498.1 ns) against
-153.2 ps (TNS -18.4 ns) in run 97. The worst paths start at the merge's
slot decode (``body_position``), whose MSI-X slot now gates the 256 high
bits of the MSI-X beat at the sending end of the eastbound bus. Those gates
stand along the strip, so the select runs through 22 buffers (about
780 ps) before it reaches them, and then on across the centre into column 6
and into slices 2 and 3. The paths into the slices' restore registers pass
the save side of the eastbound select, which a restore never uses since
``restore_mode`` then selects the column broadcast, but no exception covers
them, and none should be written before the select's own delay is mended.
Run 98's tree and global route after it had not finished when this record
was written.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - run 78 (frozen RTL)
     - run 97 (shared buses)
     - run 98 (and the MSI-X beat)
   * - netlist cells
     - 59,564
     - 60,435
     - 62,466
   * - nets across the centre
     - 2,448
     - 2,173
     - 2,013
   * - across the files of lanes 2, 3, 4, 5
     - 1,763, 2,590, 2,240, 1,453
     - 1,867, 2,436, 2,054, 1,432
     - 1,912, 2,037, 1,724, 1,440
   * - most across one line
     - 2,761
     - 2,613
     - 2,311
   * - free-area utilisation, placed
     - 29.7%
     - 29.5%
     - 29.7%
   * - placement setup, ideal clocks
     - -58.9 ps, TNS -7.3 ns
     - -153.2 ps, -18.4 ns (slice pins, routed views)
     - -418.0 ps, -498.1 ns
   * - overflow, placed top's global route
     - 14,141 (M2 5,217, M4 6,911, M6 1,726)
     - 9,054 (M2 2,649, M4 4,800, M6 1,505)
     - 1,738 (M2 107, M4 1,051, M6 558)
   * - overflow at x = 160 to 200 um and 280 to 320 um
     - 8,116 and 4,122
     - 5,688 and 2,353
     - 1,293 and 6
   * - setup at the placed top's global route, ideal clocks
     - -287.1 ps, -203.1 ns
     - -380.3 ps, -425.9 ns
     - -574.6 ps, -888.4 ns
   * - overflow after the tree (run 79 for the frozen RTL)
     - 17,005
     - 11,968
     - not finished
   * - setup and hold after the tree, global route before repair
     - -361.1 ps, -546.1 ns, hold -136.2 ps (run 79)
     - -508.0 ps, -819.3 ns, hold -57.8 ps
     - not finished

Not run or not checked
~~~~~~~~~~~~~~~~~~~~~~

* Neither run routes globally, so no detailed route was started, and the
  4.32 um channel was not tried.
* The early slice views of runs 78 and 79 were not available, so the paths
  into the slices of runs 97 and 98 are timed on the routed views and do
  not compare with those runs.
* The MSI-X slot select of run 98 needs a fix before its timing can be
  judged: a register for the slot a cycle ahead, placed with the gates, or
  the gating moved into the MSI-X table, either of which must keep the
  device image within 499 cycles.
* Slice mutant 15 survives on main as well, and has not been read.
* The fast corner was read only for hold in the stage reports.
* The plan's description of the merge in ``doc/plan.rst`` does not yet
  mention the shared buses.

Figures against the first pass
------------------------------

Run 64's placed database has run 58's floorplan, and the strip report was
run on it as it stands.

.. list-table::
   :header-rows: 1

   * - figure
     - run 58 / 64 (first pass)
     - run 70
     - run 71
     - run 72
     - run 73 (merge in columns)
     - run 76 (anchors, frozen RTL)
     - run 77 (no anchors, frozen RTL)
   * - core (um)
     - 613.44 x 306.72
     - 470.88 x 235.44
     - 470.88 x 235.44
     - 503.28 x 252.72
     - 503.28 x 252.72
     - 503.28 x 252.72
     - 503.28 x 252.72
   * - die (um)
     - 617.76 x 311.04
     - 475.20 x 239.76
     - 475.20 x 239.76
     - 507.60 x 257.04
     - 507.60 x 257.04
     - 507.60 x 257.04
     - 507.60 x 257.04
   * - space between slices (um)
     - 11.232
     - 0.864
     - 0.864
     - 11.232
     - 11.232
     - 11.232
     - 11.232
   * - strip (um)
     - 127.44
     - 56.16
     - 56.16
     - 73.44
     - 73.44
     - 73.44
     - 73.44
   * - free-area utilisation, placed
     - 12.7% of 107,533 um2
     - 43.6% of 30,242 um2
     - 49.3%
     - 28.4% of 46,567 um2
     - 29.5% of 46,567 um2
     - 31.4%
     - 29.7%
   * - quarters, west to east
     - 9.1, 27.2, 14.3, 3.9%
     - 44.8, 49.6, 50.5, 29.7%
     - 55.2, 47.0, 47.6, 47.4%
     - 25.1, 39.8, 40.2, 8.6%
     - 26.9, 39.3, 39.9, 11.9%
     - 37.1, 33.7, 33.3, 21.6%
     - 26.4, 40.5, 39.5, 12.5%
   * - nets across the middle
     - 3,914 (run 55, x = 300 um); 3,362 (run 64)
     - 3,159
     - 3,816
     - 3,387
     - 2,847
     - 2,428
     - 2,465
   * - most across one line
     - 3,672 (run 64)
     - 3,305
     - 5,319
     - 3,460
     - 3,112
     - 3,065
     - 2,773
   * - global-route overflow, placed, a quarter of the tracks free
     - 2 (run 58)
     - 345,891
     - 1,698,656
     - 111,152
     - 60,705
     - 123,474
     - 15,545
   * - placement setup, ideal clocks
     - -65.8 ps, TNS -1.45 ns (run 58)
     - -210.8 ps, -209.1 ns
     - -682.4 ps, -1,560.7 ns
     - -76.3 ps, -4.1 ns
     - -31.3 ps, -0.37 ns
     - -244.6 ps, -206.0 ns
     - -26.5 ps, -2.1 ns
   * - static IR drop, top
     - 3.34% VDD, 3.26% VSS (run 64)
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured
     - not measured

Floorplan check
---------------

``scripts/check_floorplan.py`` now holds the top to its columns: the slices
in name order with channels of at most 12 um, the core no more than 3.888 um
wider than the row (one 2.16 um core step and one 1.728 um origin period),
the row at most 6.48 um above the core's south edge, the beat pins in bit
order over their columns, each register file at the north edge of its lane's
column, the AXI control and record pins within 44 um of the north edge's
centre and ``core_clk`` within 2.16 um of it. On the placed databases of
runs 70 and 72 it passes every item but the free-area utilisation, which is
open in the pending list. Run 64's placed database, with the first pass's floorplan,
is a bad input for it, and it fails with exit 1::

   FAIL  512 m_axi_wdata* pins in order along their edge, not 257 such as ['m_axi_wdata[1]', 'm_axi_wdata[4]', 'm_axi_wdata[7]']
   FAIL  512 m_axi_rdata* pins in order along their edge, not 277 such as ['m_axi_rdata[1]', 'm_axi_rdata[2]', 'm_axi_rdata[3]']
   FAIL  core 613.44 um wide, 113.184 um wider than the row of slices (at most 3.888)
   FAIL  beat pins over their bit columns, not 863 such as ['m_axi_rdata[0]', 'm_axi_rdata[100]', 'm_axi_rdata[101]']
   FAIL  u_staging.g_lane\[1\].u_regfile.u_macro stands at the north edge of column 1 (117.07 to 175.39 um)
   FAIL  AXI control, doorbell and completion pins within 44 um of the north edge's centre, not 225 such as ['completion_data[0]', 'completion_data[10]', 'completion_data[11]']
   check_floorplan qsr_top: 11 failed, 1 open

(five more lines of the same kind for lanes 2 to 6).

Power grid
----------

The bumps now stand on a 40 um grid centred on the core, with as many rows
and columns as bring the outer ones within half a pitch of every core edge
(``scripts/bump_sources.py``, which stops if they do not). The M8 and M9
straps are 2 um every 10 um, two and a half times the metal of run 64, for
the register files' 4.8 mA each at the north edge. The kit allows at most
2 um on these layers (PDN-0107 at 3.2 um). The ``[power]`` sources of
``signoff/qsr_top.toml`` were regenerated from run 72's power grid (13 x 7
bumps, the outer ones at most 11.64 um inside the core edge). IR drop was
not measured, because the sign-off command judges it only on the final
database and ``--early`` runs no IR check.

Not run or still open
---------------------

* Only run 79 built a clock tree on these floorplans, and it was stopped
  during repair after global route. No detailed route or sign-off was run.
* Placement timing in run 70's narrow strip (-210.8 ps, TNS -209.1 ns)
  was not studied.
* No floorplan routes yet. The best on the frozen RTL is run 78's, 14,141
  of overflow at the widest channel, gathered at the files of lanes 3 and 4,
  and with the shared buses and the MSI-X beat on them run 98's, 1,738, so
  no narrower channel was tried.
* Anchors were tried only as fixed registers. Anchoring only the CRC
  partials and the MSI-X beat register, which run 76 kept in their columns,
  was not tried.
* The shift-mode timing check at placement of runs 76 and 77 was not
  read.
* The slice stages in this build folder were not rebuilt, so the top's
  stages ran through the do-stage targets rather than the stage hashes.
* The plan's description of the top floorplan in ``doc/plan.rst`` still
  describes the first pass.
