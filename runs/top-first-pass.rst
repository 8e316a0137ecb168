Top first pass
==============

Runs 31 and 32 take the top from synthesis through the clock tree, with the
committed scripts and settings, on the floorplan of run 29
(staging groups mirrored about the centre). The netlist is a fresh synthesis
of the RTL of bc4c0f0 (48,117 cells; the earlier 47,470 came from an older
netlist). The slice views are the interim ones written from the slice's
clock-tree database (run 24, placement parasitics), because the routed slice
was not ready. Their outline and pins are those of the final slice
(108.00 x 159.84 um), and the slow view states the clock pin's insertion as
300 to 408 ps (``min_clock_tree_path`` and ``max_clock_tree_path``). The runs
were made at four threads in a work folder, outside the stage hashes.

Placement
---------

Placement with repair took 7 minutes. Setup at the slow corner is -83.2 ps
(TNS -0.39 ns) with ideal clocks, and hold -5.7 ps. The cells take 81,435 um2
with the macros, 28.6% of the free area. SLVT is 7.0% of the cells. The
``shift`` check of the placed database reads +113.5 ps: it now gives
``scan_en`` one shift period to its flops, in place of the APB crossing's
1.0 ns bound, which had read -2,437 ps in run 21.

Clock tree
----------

``core_clk`` reaches 25 gate and slice sinks on its own tree and 73 flops,
and the stream clock gate drives 4,965 flops across the strip. The tree
clocks slice 1's pin at 170.5 ps and the top's flops from 350.6 ps, so the
slices are clocked early as DR-10 asks. The other slice pins were not read
out.

::

   Clock core_clk
     350.6         network latency u_merge.restore_data[892]$_DFFE_PP_/CLK
             856.7 network latency u_msix.u_ram_high.u_macro/clk
   ---------------
     350.6   856.7 latency
             506.0 skew

Hold repair added 9,853 buffers (0.9% of the area) for 2,589 endpoints and
ends at +14.9 ps. Setup ends at -147.1 ps, TNS -52.7 ns:

::

   u_slice3/scan_in[2] (qsr_slice)      1304.79 1451.88 -147.10 (VIOLATED)
   u_staging.g_lane[6].u_regfile.u_macro/raddr_in[4] (fakeregfile_64x64) 1527.25 1639.48 -112.23 (VIOLATED)
   u_record_route.g_kind[1].g_slice[0].room$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R) 1518.05 1614.68  -96.64 (VIOLATED)

The worst four are the scan inputs of slice 3, which run from the west edge
across the die. The slice view keeps a setup arc on ``scan_in`` in ``func``,
although ``scan_en`` is held low there, so these paths are timed at 1 ns.
The staging read addresses and the record routing registers follow, where the
tree reaches the top's flops late (up to 857 ps at the MSI-X macros).

What failed or was not run
--------------------------

* The top's global route of the clock-tree database (run 32, 15 extra
  iterations, four threads) had not ended after two hours, and detailed
  routing did not start in this pass.
* The top's tree is deep: the stream gate's 4,965 flops sit under one gate
  with a 506 ps spread. A trunk of its own for the strip, or the stream
  registers split over several gates, is the next change.

Second pass against the slice of run 35 (run 37)
------------------------------------------------

Run 37 linked the same top netlist with slice views written from run 35's
clock-tree database, whose north pins spread over the whole edge, and placed
it in ``build/lead_top2`` with the committed top settings (eight extra
global-route iterations, one detailed-route iteration). The views were
written one corner a session, as ``flow/scripts/abstract.tcl`` does.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - note
   * - placement
     - -95.7
     - -2.3
     - -14.9
     -
   * - clock tree
     - -192.0
     - -60.8
     - -95.8
     - 2,272 setup endpoints; hold repair added only 32 buffers
   * - global route
     - -452.7
     - -535.7
     - -229.0
     - overflow 3,355 (M2 1,572, M4 1,302, M6 447)

After the tree the worst paths start at ``m_axi_rvalid`` and end on the
enables of ``u_axi_master.beat_data``, whose 512 flops load from the read
channel in the cycle that the input arrives. The hold misses are scan inputs
of the record routing registers and the MSI-X table's write data, which the
hold repair left, since those paths also miss setup.

The first global route of this database (same settings as run 32) reran its
eight extra iterations each time it dropped the tree's wide rule from one
more clock net. Of the 92 clock nets, four had been dropped after 38 minutes,
when it was stopped. ``flow/scripts/route_global.tcl`` now takes the rule off
every clock net first, and the second attempt ended after one round of
iterations (37 minutes in all, 13 of them in pin access).

Its detailed route (one iteration, four threads, 10.1 GB) reached 10% of the
first iteration after 8 minutes, had not reached 20% after 36, and was
stopped to give the slice's run 39 the cores. No routed top database exists.

Run 46: the new read-channel enables
------------------------------------

Run 46 built the top of commit 208c5fa, with the read-channel beat registers
enabled from registers and the test-mode reset bypass, on interim slice
views written from run 41's clock tree (a slice of the same 512-bit RTL,
``runs/slice-route-capacity.rst``). It used the same scripts and settings as
run 37.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - note
   * - placement
     - -184.8
     - -17.6
     - -8.3
     - free-area utilisation 24.1% of 43,343 um2
   * - clock tree
     - -146.7
     - -127.6
     - -1.9
     - core clock latency 386.6 to 979.9 ps at the slow corner

No path from ``m_axi_rvalid`` is among the worst any more. After placement
the worst endpoints are the top's own ``scan_out`` ports in ``func``, whose
last chain flops stand in the strip far from the west edge, and after the
tree they are the slices' ``scan_in`` pins from the top's chains and the
staging buffer's read address and room flag. The core tree now reaches the
top's flops at 387 to 780 ps and the MSI-X macros at up to 980 ps, while the
slices' clock pins are reached at about 198 ps, early by their views'
latency. TNS grew from -60.8 to -127.6 ns because most strip paths now start
late on a tree that is about 400 ps deeper than the slices' pins. The tree's
depth across the 477 um die is the top's main timing item.

Its global route was stopped after 21 minutes to give the machine's cores to
the slice runs, and the stream lanes of commit 8951dae change the top's
netlist, so this run stops at the clock tree.

Run 48: the top with the 256-bit lanes
--------------------------------------

Run 48 built the top of commit 852cb82, with the lanes, on interim views
from run 44's clock tree, a slice at 45% (116.64 x 172.80 um). The top grows
to 511.92 x 259.20 um, and its cells take 22.6% of 48,756 um2 of free area.
After placement it misses setup by 125.7 ps with a TNS of 0.7 ns, against
-184.8 ps and 17.6 ns in run 46, and the worst endpoint is a slice's
``scan_in`` pin fed from a top chain. After the clock tree it misses setup
by 290.5 ps (TNS 20.6 ns) and hold by 124.1 ps:

.. list-table::
   :header-rows: 1

   * - check
     - worst endpoints
     - cause
   * - setup
     - ``u_slice3/scan_in[1:3]``, ``u_slice2/scan_in[1:2]`` (-290.5 to -197.1 ps)
     - the top's core chains run along the strip to the eastern slices, and
       the ports' budget in ``func`` holds these pins too
   * - setup
     - ``u_record_route`` room flags (-127.3 ps)
     - strip paths launched late on the deep tree
   * - hold
     - ``u_staging.g_lane[3]`` write data and read address (-124.1 ps)
     - the register file's clock arrives at 920 to 1,050 ps, 600 ps after the
       earliest top flop

The core tree reaches the top's registers at 435 to 1,050 ps (615 ps of
skew), and the slices' clock pins at about 262 ps. The staging register
files, hung on the nearest register leaf after the tree is built, sit at the
far end of it. The top's tree, built as one tree over a 512 um die, is its
main closure item. Its global route, at full capacity as before, ended with
1,034 of overflow (M2 766, M4 201, M6 67) after 11 minutes, against 3,355 in
run 37 with 512-bit buses from the slices.

Run 51: pins, slice chains and macro clocks
-------------------------------------------

Run 51 built the top of commit 9964c05 with four changes against run 48:

* the APB, scan and test pins sit on the west edge beside the strip, above
  the slices, rather than along the whole edge;
* in ``func`` the paths between the slice chains' top pins (``scan_in`` and
  ``scan_out`` bits 0 to 15) and the slices are false, since ``scan_en`` is
  held low there and those pins join only scan pins, which
  ``scripts/check_floorplan.py`` checks in each level's placed database;
* each macro's clock pins hang on a buffer of their own
  (``runs/clock-macro-buffers.rst``);
* the placement density is 0.50, as in the slice.

Its interim slice views came from run 50's globally placed slice for
floorplan and placement, and from run 50's tree for the clock tree. The
placement views carry no clock tree, so the slice's clock-to-output arcs read
1,231 ps there and placement's -752.9 ps (``ctx*_rsp_data``) means nothing.
After the clock tree:

.. list-table::
   :header-rows: 1

   * - figure
     - run 48
     - run 51
   * - setup, slow corner
     - -290.5 ps
     - -195.3 ps
   * - TNS
     - -20.6 ns
     - -21.9 ns
   * - hold, fast corner
     - -124.1 ps
     - +2.6 ps
   * - core clock latency
     - 434.6 to 1,049.8 ps
     - 419.8 to 841.3 ps
   * - tree step
     - about 60 min
     - 22 min
   * - global-route overflow
     - 1,034
     - 618

The worst setup endpoints are now the record routers' room flags of slice 0
(-195.3 ps) and the slices' ``ctx_record_ready`` and ``ctx_req_queue`` pins
(-140 ps). The slices' clock pins are reached at about 181 ps, early by the
views' tree latency (324 to 494 ps), while the top's record-routing flops sit
at up to 814 ps, so paths from them into a slice lose the difference.

617 of the 618 overflow are on M2 in one row 107.7 um up the die, across
slices 1 to 3, from three nets of the scan-enable tree. The tree's tiling
took each slice's ``scan_en`` pin at the slice's south-west corner, so the
leaf stood in the buffer rows under the slices, and the wire buffers that
repair put on its net were legalised into the channels at mid-height, with
nothing but the slice between them. Commit a64b3c8 tiles a macro's pin where
the pin is. Run 48's row at the same height came from the same tree (its net
``net9355`` runs from a channel buffer to ``u_slice2/scan_en``), although
commit 96ac203, which moved the west pins, blamed their nets for it; the move
stands on its own grounds, but it did not touch that row. The rest of run
48's overflow, on M4 and M6 in the strip, is gone, which we put down to the
lower placement density. Run 51 was stopped during repair after global
route, and run 52 starts again from global placement.

Run 52: scan-enable tiling
--------------------------

Run 52 placed the top again from global placement with commit a64b3c8's
tiling, now on run 50's tree views from the start. Placement read -133.9 ps
(TNS 1.1 ns), and after the tree -194.9 ps (TNS 16.3 ns) with hold met by
0.1 ps. Global route ended with 5 overflow (M2 3, M4 2) in 10 minutes:

::

   Total          9885254       2291559           23.18%             3 /  0 /  5

Setup repair on global-route parasitics found 3,340 failing endpoints and
printed no progress in 45 minutes, so it was stopped, and commit 4b81f01
leaves repair at the top to the ECO stage. The global route was run again
without it, and the detailed route started at 00:29 on five threads. At 30%
of its first iteration, after about 40 minutes, it counted 81,565
violations, against 43,624 at the end of the slice's first iteration, so the
top's route will take hours more; how it ends was not known when this record
was written.

Run 52 was stopped at the end of its first detailed-routing iteration, with
277,499 violations (99,834 shorts, 107,336 end-of-line keep-out, 32,808
metal spacing, 24,983 end-of-line spacing, 12,533 cut spacing; 111,079 of
them on M2). Its global route had been made at full capacity, so the five
overflows hid a strip that the router could not use. Commit 06c43cc keeps a
quarter of every layer's tracks free in the top's global route and in the
placement's route measure.

Runs 54 and 55: the strip at a quarter of the tracks free
---------------------------------------------------------

Run 54 took run 52's placement, with run 50's routed slice views, through
the clock tree and a global route that kept a quarter of the tracks free.
After the tree, setup read -182.8 ps (TNS -16.0 ns) and hold -1.8 ps. The
global route ended with 93,721 overflow (M2 43,282, M4 35,125, M6 11,091),
nearly all of it in the strip between x = 160 and 330 um, over its whole
height. Run 55 placed at a density of 0.32 to spread the strip's cells:
placement -165.0 ps (TNS -43.0 ns), tree -197.1 ps (TNS -65.8 ns, hold
+8.0 ps, clock latency 416 to 826 ps), and 90,138 overflow, while the
route's demand grew from 2.54 to 2.99 million. Spreading does not help: the
wires, not the cells, fill the strip.

A count of the nets that cross the vertical line x = 300 um of run 54's
placement found 3,914 that run horizontally across it: about 1,020 between
the slices and ``u_merge``, 286 from ``m_axi_rdata`` to the AXI master, and
the rest among the staging lanes, the record routers and the MSI-X tables.
The strip of about 80 um then offered about 3,700 derated horizontal
tracks over M2 to M6, fewer than the nets that cross it, before any vertical
wire or via takes its share. The strip had to grow.

Runs 57 and 58: a taller strip
------------------------------

Run 57 set the outline's height to 0.6 of its width, which gave a strip of
about 125 um over the slices. The placed top's global route overflowed by 41
(M2 10, M4 27, M6 4) and placement read -95.7 ps (TNS -0.3 ns, hold
-6.0 ps), but the floorplan check fails the aspect of 0.600, since the top is
a 2 : 1 rectangle. Commit 1503308 keeps 2 : 1: the new setting
``strip_height`` (125.28 um) and the slice row's height fix the core's
height, and its width follows from the aspect. The core is 613.44 x
306.72 um (die 617.76 x 311.04 um), with the row of slices in the middle of
its south edge. The bump sources were written again for the wider die
(15 x 7 bumps).

.. list-table::
   :header-rows: 1

   * - figure
     - run 54 (strip about 80 um)
     - run 57 (0.6 of the width)
     - run 58 (2 : 1, 613 um)
   * - placement setup, slow corner
     - -133.9 ps (run 52)
     - -95.7 ps
     - -65.8 ps
   * - placement TNS
     - -1.1 ns (run 52)
     - -0.3 ns
     - -1.45 ns
   * - placement hold, fast corner
     - \-
     - -6.0 ps
     - -5.5 ps
   * - global-route overflow, a quarter of the tracks free
     - 93,721 (after the tree)
     - 41 (placed)
     - 2 (placed; M4 1, M6 1)
   * - floorplan check
     - \-
     - fails the aspect
     - passes but the free-area utilisation, 12.7% of 107,533 um2

Run 58's design area is 94,286 um2 with the slices. Its clock tree and
final global route were started and were lost, with every database of these
runs, when the machine was replaced with an empty ``/var/cache``; the top is
built again from committed files in the next run.

Run 62: the top to detailed routing on early slice views
--------------------------------------------------------

Run 62 builds the top from committed files on run 58's floorplan, with the
slice's views written from run 61's global-routed database
(``make top-route EARLY_VIEWS=1``: ``build/flow/qsr_slice/views.early``,
one corner a session, placement parasitics), so that the top ran beside the
slice's detailed route. Four threads up to global route, eight for the
detailed route.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS / TNS, slow corner
     - hold, fast corner
     - other
   * - placement
     - -44.6 ps / -0.69 ns
     - -2.4 ps
     - 50% of the core's rows by ``report_design_area`` (94,283 um2 with the slices)
   * - clock tree
     - -127.0 ps / -43.4 ns
     - +14.8 ps
     - 6,800 hold buffers; ``core_clk`` insertion 387.1 to 855.9 ps (the latest a staging register file's read clock), 2,004 setup endpoints left by repair
   * - global route, no repair (``route_repair`` 0)
     - -267.5 ps / -224.2 ns
     - -122.3 ps
     - overflow 10 (M2 2, M3 4, M6 2, M7 2); 204 pins over the slew limit, the worst the inputs of the macros' own clock buffers (613.4 ps at the MSI-X table's, 440.1 ps at staging lanes 0 and 1)

The worst path after the tree runs from the ``doorbell_queue[0]`` input,
whose budget counts from the registers' mean arrival (715.5 ps), to the
enable of a record-routing clock gate that the tree clocks at 540.9 ps,
175 ps earlier. At global route the worst hold misses are the staging
register files' write data and the MSI-X table's ``ce_in`` (-122 ps): the
macros' clock buffers stand beside the macros, far from the tree leaf whose
feed they share, and the long unbuffered wire to them makes their clocks
late on global-route parasitics, which the tree's placement estimate did not
show.

The first detailed-route attempt on four threads reached 23.7 GB while the
slice's ECO stage held 23.3 GB, with 1 GB left, and was stopped. The second,
on eight threads beside the slice's final stage and sign-off, ended its
first iteration with 41,376 violations in 24 minutes (run 52 at full
capacity: 277,499), peak 29.0 GB.

The detailed route ran all 30 iterations: 41,376, 11,113, 8,913, 718, 229,
54, 38, 28, 22, 22, 13, 7, 7, then 1 in each of the last seventeen, in
1 h 27 min on eight threads (peak 30.7 GB). Every net is routed and
``check_antennas`` found nothing. The one violation left is an M3 metal
spacing between ``_00905_`` and a VSS rail at (269.514, 305.083) um, near
the core's north edge, the same kind as the slice's one marker after its
ECO stage. The top's ECO stage passes the routed database on unchanged
(``eco_repair`` 0), and its final stage placed 2,976,122 filler cells in
the free area.

Run 62's final stage and first sign-off run
-------------------------------------------

``make top-final EARLY_VIEWS=1`` wrote the top's first GDS (485 MB, the
slices' GDS of run 61 merged in) in five minutes. The flow's own final report
reads setup -45.4 ps (TNS -0.84 ns) and hold -71.7 ps; it reads the
parasitics once for both corners (``runs/slice-eco.rst``), so these are not
sign-off figures.

``signoff run signoff/qsr_top.toml -j 6`` started on that GDS with the
slices' final views of run 61. After 30 minutes it had reported:

::

   PASS  lock, size, design, equiv, bench (16 of 16), coverage, gatesim (24 of 24)
   FAIL  structure    4 of 6 items passed
         fail constant_output: 20 constant outputs not listed under [[allow]]:
              m_axi_araddr[0], ... and 15 more
         fail unread_input: 11 unread inputs not listed under [[allow]]:
              apb_paddr[0], apb_paddr[1], m_axi_bid[0], m_axi_bid[1], m_axi_bid[2] and 6 more
   N/A   antenna      the kit has no antenna rules

By 58 minutes it had also reported:

::

   PASS  rtl (7 of 7), grid (7 of 7), mutants (2 of 2), placement (4 of 4), macros (15 of 15)
   FAIL  crossings    2 of 3 items passed
         fail unlisted/func: 5982 crossings with no [[crossing]] entry: core_reset_n (core_clk) to
              u_apb_regs.u_core_reset_sync.stage1 (apb_clk), scan_in[15] (asynchronous) to
              u_slice3.scan_in[3] (core_clk), u_apb_regs.acknowledge (core_clk) to
              u_apb_regs.u_acknowledge_sync.stage1 (apb_clk) and 11 more

Among its proposed entries are the APB synchronisers, the core reset, the
scan inputs into the slices, and the slices' ``seq_record_count`` into
``u_seq``, which the command could not place in a scheme. The top's
``[[crossing]]`` list has not been written for the routed top yet.

The 20 constant outputs are, by the synthesised netlist, the low six bits of
``m_axi_araddr`` and ``m_axi_awaddr`` and the four bits of ``m_axi_arid``
and ``m_axi_awid``. Its timing, layout, DRC and LVS checks had not reported
when the session had to land (after 58 minutes), so the top has no complete sign-off report
yet (``signoff/pending``, ``full_signoff``).

Run 62's second sign-off run
----------------------------

With the constant outputs and unread inputs allowed and the top's crossings
listed (commits 1b11faf and d719269), ``signoff run signoff/qsr_top.toml -j 6
--record`` ran again on run 62's GDS with the slices' final views of run 61.
The machine was replaced while it routed its tiles for the last checks, so
its report was lost and it recorded nothing; the items below were read from
its log as they were printed. Checks that passed: lock, size, structure,
design, equiv, bench, coverage, gatesim, rtl, placement, mutants, grid, lvs,
crossings, power, parasitics, corners, macros, drc (397 of 1,984 windows
judged; 320,046 markers in 16 rules of the kit's standard-cell blocks not
judged), constrained, exceptions and sdc. Checks that failed:

* slack: setup -296.2 ps at SS, ``doorbell_queue[0]`` to the enable of a
  record-routing clock gate; 4,322 of 21,228 endpoints, -336.5 ns in all.
  The larger groups: ``u_slice3`` to ``u_merge.restore_data`` (974
  endpoints, -179.1 ps), ``u_slice3`` and ``u_slice0`` to
  ``u_merge.broadcast_data`` (641 and 367, -151.8 and -173.6 ps),
  ``m_axi_wready`` to ``u_axi_master.m_axi_wdata`` (512, -111.2 ps) and
  ``stage_data`` (404, -61.2 ps), ``u_axi_master.read_valid`` to
  ``u_merge.staging_write_data`` (350, -140.4 ps), the staging register
  files to ``u_crc.partial`` (178, -221.9 ps), and the doorbell and
  completion inputs to the record router (-99.8 to -296.2 ps); output
  setup -82.5 ps at five endpoints (``completion_ready[0]``). TT setup
  -175.9 ps, FF -109.5 ps. Hold -75.8 ps at FF from
  ``u_merge.staging_write_data`` to the staging register files' ``wdata_in``
  (591 endpoints, 12.54 ns in all), -39.5 ps at SS (33 endpoints,
  ``doorbell_data`` into the record router), -37.8 ps at TT (113
  endpoints). The reference register's ``core_clk`` arrival is 0.672 ns.
* electrical: slew over the limit at 1,110 pins at SS (worst 546.4 ps at
  ``_63435_/A1``), 38 at TT and 35 at FF (worst the staging register files'
  clock buffer inputs, 371.6 and 374.8 ps); capacitance over the limit at 3
  pins (worst ``_52445_/Y``, 26.24 fF against 23.04 fF).
* clocks: port-register skew 89.6 ps at SS (201 of 2,892 port registers;
  a record-router register clocked at 0.761 ns against the mean of
  0.672 ns), 82.8 ps at TT, 80.1 ps at FF; clock-pin slew 278.1 ps at TT at
  9 pins (``u_apb_regs.paddr_q[8]``).
* ir: 5.86% on VDD (41 mV, at staging register file lane 1, 81.94 um,
  294.72 um, the north edge) and 5.16% on VSS (36.1 mV) against 2%, with
  one source point at each bump (53 VDD and 52 VSS bumps).

The routing check had not reported (the detailed route had left one M3
spacing violation). The top's ECO and route stages ran no repair
(``route_repair`` and ``eco_repair`` 0), so the slew, capacitance and hold
misses are what the clock-tree stage's placement estimate left; the setup
misses are the slices' clock-to-output into the merge (about 0.68 ns), the
tree's depth and the clock gates clocked ahead of the reference register.
The bump sources have since been redrawn as 16 um pads (commit 919e20e).

Where the top's insertion comes from
------------------------------------

Run 64 repeats run 62 from the same commit and thread counts, and its
placement, tree and global route give the same figures. Its clock paths at
global route show where the top's insertion of 387 to 856 ps comes from. The
slices' views carry their own insertion, so the tree builder clocks each
slice pin early (``u_slice0/core_clk`` at 314.8 ps, ``u_slice3`` at
270.6 ps) and delays the rest of the tree to match the slices' internal
registers: the trunk to the top's own registers has 25 delay buffers in
series (``delaybuf_169_core_clk`` to ``delaybuf_193_core_clk``, 12.7 to
14.5 ps each, 330 ps in all at the slow corner) ahead of the stream clock
gate. The top's registers therefore see the clock at about 600 ps, and every
path pays the 5% derate on that much more clock path where it is not shared.

The slices' insertion (193 to 466 ps against the 250 ps of the plan,
``slice_clock_insertion``) sets the length of that chain. A slice path into
the merge itself has room at global route: slice 0's ``save_data[84]``
leaves the slice 590 ps after its clock pin, crosses about 300 um through
three repeaters and three gates, and meets ``u_merge.restore_data[84]`` with
284 ps to spare.

Run 64's sign-off
-----------------

Run 64 rebuilt the top on a replaced machine from the same commit and thread
counts as run 62 (four threads, eight for the detailed route), on early
views from run 64's slice global route, which equals run 61's. Every stage
up to the detailed route gave run 62's figures, the route again ended with
the one M3 spacing violation, and the final stage, which now reads the
extraction for each corner, reads setup -296.7 ps and hold -75.8 ps, within
0.5 ps of sign-off. ``signoff run signoff/qsr_top.toml -j 8 --record`` ran
on its GDS with run 64's slice views and GDS (the slice's own sign-off is in
``runs/slice-eco.rst``):

::

   PASS  lock, size, design, structure, equiv, bench, coverage, gatesim, grid,
         mutants, rtl, placement, crossings, power, parasitics, corners,
         constrained, exceptions, sdc, lvs, drc, macros
   FAIL  electrical   1 of 13 items passed
         fail slew/func/SS: 1113 pins over; worst _63435_/A1 0.5523 ns (at most 0.32)
         fail capacitance/func/SS: 2 pins over; worst _52445_/Y 25.67 fF (at most 23.04)
         fail slew/func/TT: 38 pins over; worst
              clkbuf_macro_u_staging_g_lane__0___u_regfile_u_macro/A 0.3716 ns
   FAIL  slack        26 of 36 items passed
         fail setup/func/SS: -0.35165 ns, ctx1_req_queue[4] to u_slice1/ctx_req_queue[4];
              4288 of 21228 endpoints miss, by 335.1 ns in all
         fail output_setup/func/SS: -0.082482 ns, u_record_route...room to completion_ready[0]
         fail hold/func/SS: -0.039524 ns, doorbell_data[15] to u_record_route...stored[15]
         fail setup/func/TT: -0.17588 ns, doorbell_queue[0] to a record-router clock gate's ENA
         fail hold/func/FF: -0.075777 ns, u_merge.staging_write_data[55] to
              u_staging.g_lane[0].u_regfile.u_macro/wdata_in[55]; 586 of 21218 endpoints miss
   FAIL  clocks       11 of 16 items passed
         fail port_skew/func/SS/core_clk: 0.08963 ns (at most 0.05),
              u_record_route.g_kind[0].g_slice[1].room at 0.7613, mean 0.6717
         fail slew/func/TT: 278.09 ps (at most 60), u_apb_regs.paddr_q[8]$_DFF_P_/CLK
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 3.3351 % (at most 2), 23.3 mV at u_staging.g_lane[1].u_regfile.u_macro
         fail drop/VSS: 3.2606 % (at most 2), 22.8 mV at u_staging.g_lane[2].u_regfile.u_macro

The run took 2 h 8 min. Its last checks:

::

   FAIL  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M3: 1: VSS and _00905_ at 269.514 305.100 um
   FAIL  levels       0 of 1 items passed
         fail qsr_slice: build/signoff/qsr_slice/report.json says FAIL
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL qsr_top (not signed off): 23 passed; failed: routing, ir, slack,
         clocks, electrical, levels

The routing check re-checks the route one tile at a time and finds the
router's one marker. The levels check reads the slice's report, whose
verdict is FAIL only because of the stale ``qsr_slice:routing`` row that
the slice's run reported and that has since been removed. The slice's
sign-off has not been run again without the row, so what levels reads from
an OPEN slice report has not been seen.

DRC ran the deck on 397 of the die's 1,984 windows and judged none of the
320,456 markers in the 16 rules that stock blocks break too. Against run
62's sign-off with run 61's slice views, the top's own figures are the same
(record router, merge, staging, slew, skew), and the worst setup path is now
a context port into a slice: the slice's view asks 328 ps of setup at
``ctx_req_queue``, since run 64's slice misses inside by 395.3 ps. The
sources along each bump's pad took the drop from 5.86% to 3.34%; the worst
drop is still at the staging register files on the north edge, beyond the
last bump row.
