Integration notes
=================

Zoukel-QSR is delivered as one hardened block, ``qsr_top``, which holds four
hardened copies of ``qsr_slice`` in a row along its south edge. The chip
places, clocks and powers ``qsr_top`` alone. The slice's views are needed
only to rebuild or time the top. These notes give what the chip must provide
at each edge of the block and what it can expect from it. The behaviour at
the ports and registers is specified in ``interface.rst``.

The block is not signed off. We describe the design as it stands: the slice
of run 68, the top's floorplan in bit columns of runs 78 and 79, and run 64,
the last top that went through the whole sign-off, on the earlier floorplan.
Every measured figure names its run and stands in one table, whose title
says "as built", so that the release run can replace it in one place.
Memory timing rests on the kit's typical-only SRAM views and memory power on
the specification's assumed macro figures, so every figure that depends on
either is marked as an estimate.

.. list-table:: Runs cited
   :header-rows: 1

   * - run
     - level
     - what it is
     - record
   * - 64
     - both
     - last complete build and sign-off of both levels; the top on its
       first-pass floorplan
     - ``runs/slice-eco.rst``, ``runs/top-first-pass.rst``
   * - 66
     - ``qsr_slice``
     - the slice with its clock pin at the middle of the north edge, routed
     - ``runs/slice-clock-pin.rst``
   * - 68
     - ``qsr_slice``
     - run 66's route (clock pin at the middle of the north edge) through
       the ECO stage, final views and sign-off
     - ``runs/slice-clock-pin.rst``
   * - 78
     - ``qsr_top``
     - the floorplan in bit columns, placed and globally routed with ideal
       clocks
     - ``runs/top-bit-columns.rst``
   * - 79
     - ``qsr_top``
     - run 78's placement through the new clock tree and global route,
       stopped in the repair after it
     - ``runs/top-bit-columns.rst``
   * - 83
     - ``qsr_top``
     - the new clock tree on run 64's placement, global route with repair
     - ``runs/top-clock-repair.rst``
   * - 92
     - ``qsr_slice``
     - the slice's own clock trunk, built and globally routed, not routed in
       detail
     - ``runs/slice-clock-trunk.rst``

Note that runs 78 and 79 linked the early slice views of run 64, not the
views of run 68, and that the committed flow builds the slice with the clock
trunk of run 92, which run 68 does not have. The release run therefore
rebuilds both levels, and every figure below can move. Every run is listed
in ``runs/runs.rst``.

Hand-off views
--------------

``make views`` (and ``make signoff``, which needs it) writes each level's
views from its final database into ``build/views/LEVEL/``. The top's views
and its sign-off read the slice's from there, so that the slice handed over
is the one the top was timed with. None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file under ``build/views/LEVEL/``
   * - layout, the kit's cells merged in
     - ``LEVEL.gds``
   * - abstract
     - ``LEVEL.lef``
   * - timing, slow, typical and fast
     - ``LEVEL_{slow,typical,fast}.lib``
   * - netlist
     - ``LEVEL.v``
   * - parasitics, slow, typical and fast
     - ``LEVEL_{slow,typical,fast}.spef``
   * - constraints, one file a mode
     - ``LEVEL.{func,shift}.sdc``

The kit has one set of extraction rules, so the three SPEF files are the
same. The SDC files are the committed ones in ``constraints/``, read on the
final database and written back with each port delay's reference register
resolved. The SRAM macros have no layout in the kit, so they are empty cells
in the GDS. The timing views are written from ``func``, so a chip that times
``shift`` with them gets the slices' functional arcs. The timing views are
written one corner a session and without driving cells, because
``write_timing_model`` would otherwise count the port driver into every arc.

Outline and pins
----------------

Both levels are rectangles with a 2.16 um margin between die and core. The
slice is a 1 : 1.5 portrait rectangle with its five macros in one column on
the west edge. The top is a 2 : 1 rectangle as wide as the row of slices,
with the 512-bit datapath in a strip above them.

.. list-table:: Outlines as built
   :header-rows: 1

   * - level
     - die (um)
     - core (um)
     - signal layers
     - supply pins
     - run
   * - ``qsr_slice``
     - 116.64 x 172.80, 20,155 um2
     - 112.32 x 168.48, 18,924 um2
     - M2 to M6
     - VDD and VSS on M6
     - 68
   * - ``qsr_top`` in bit columns
     - 507.60 x 257.04, 130,474 um2
     - 503.28 x 252.72
     - M2 to M7
     - VDD and VSS on M9
     - 78, placed only
   * - ``qsr_top``, first pass
     - 617.76 x 311.04, 192,148 um2
     - 613.44 x 306.72
     - M2 to M7
     - VDD and VSS on M9
     - 64, replaced by the bit columns

The slices stand in instance order from west to east, all R0, over three
rows of port buffers. Their origins stay on the 1.728 um track period, and
the strip above them is 73.44 um high.

.. list-table:: Slices in the top as built (run 78)
   :header-rows: 1

   * - instance
     - origin (um)
     - channel to the next slice
   * - ``u_slice0``
     - 3.456, 8.64
     - 11.232 um
   * - ``u_slice1``
     - 131.328, 8.64
     - 11.232 um
   * - ``u_slice2``
     - 259.200, 8.64
     - 11.232 um
   * - ``u_slice3``
     - 387.072, 8.64
     - \-

The top's pins are placed by ``flow/qsr_top/pins.tcl``, which finds each group
by name. The chip should put the host bridge and the record sources to the
north of the block, the queue engines to the south and the APB and test
controller to the west.

.. list-table:: ``qsr_top`` pins
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - place
   * - ``core_clk``
     - 1
     - north
     - M5
     - middle of the edge
   * - ``m_axi_wdata``, ``m_axi_rdata``
     - 1,024
     - north
     - M5
     - bits 64c to 64c+63 over bit column c, the west (c even) or east (c odd)
       half of slice c/2, in bit order, with ``wdata`` and ``rdata`` of one bit
       side by side
   * - the other ``m_axi_*`` pins, ``core_rst_n``, ``doorbell_*``,
       ``completion_*``
     - 335
     - north
     - M5, M7
     - a 26 um window at the middle of the edge
   * - ``ctxN_*``
     - 4 x 315
     - south
     - M5
     - each straight under its slice pin
   * - ``apb_*``, ``apb_clk``, ``apb_rst_n``, ``scan_en``, ``test_mode``,
       ``scan_in``, ``scan_out``
     - 132
     - west
     - M4, M6
     - above the slices, from 183.6 um up

.. list-table:: ``qsr_slice`` pins
   :header-rows: 1

   * - pins
     - count
     - edge
     - layer
     - place
   * - ``core_clk``
     - 1
     - north
     - M5
     - middle of the edge (x = 58.33 um), the root clock gate beside it
   * - ``ctx_*``
     - 315
     - south
     - M3, M5 alternating
     - in name order over the logic east of the macro column
   * - every other signal pin
     - 643
     - north
     - M3, M5
     - over the logic east of the macro column, at least three tracks apart,
       next to their cells after a first placement
   * - VDD, VSS
     - \-
     - east and west
     - M6
     - the core grid's M6 straps across the slice, extended to the die edge

The slice's north pins are placed afresh by every slice build and are not
frozen, and the top's context pins follow the slice's south pins. Since the
top of runs 78 and 79 stands on run 64's slice views, whose clock pin is at
the north-east corner, the top must be placed again against the release
slice before its pin positions are final.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - pin
     - ``func``
     - ``shift``
     - reaches
   * - ``core_clk``
     - north, M5
     - 1.0 ns
     - 10 ns
     - the top's flops and macros, the four slice clock pins
   * - ``apb_clk``
     - west, M4
     - 4.0 ns
     - 10 ns
     - the APB registers and the APB side of the crossing

The two clocks are asynchronous, and the block assumes no phase relation
between them. Each SDC sets 30 ps of setup and 10 ps of hold uncertainty and
a 5% derate, and 10% on the typical-only macros.

The top has no root clock gate. Its tree builder clocks the top's own
registers and macros, and the flow then takes each slice's ``core_clk`` pin
off that tree and feeds it from the clock port through a repeater every
50 um. Each slice pin is clocked early by the latency that the slice's
timing view states, so that a slice register sees the clock when a top
register does. The match is capped at the slice's budget of 250 ps
(``cts_block_insertion_limit``), because a delay chain on the top's trunk
that matched a larger insertion would add the excess to every top path.
While the slice inserts more than 250 ps, its registers are clocked after
the top's by the excess, and paths from the slices into the top lose it
(``top_setup`` under the open misses).

The chip's tree treats the top's ``core_clk`` and ``apb_clk`` pins as sinks
with the insertion below.

.. list-table:: Clock insertion as built (slow corner unless stated)
   :header-rows: 1

   * - where
     - earliest / mean / latest (ps)
     - run
     - note
   * - ``qsr_slice`` flops
     - 390.9 / 430.0 / 493.6
     - 66
     - on sign-off's extraction of the route that run 68's ECO starts from,
       against 250 ps
   * - ``qsr_slice`` slow view, clock tree path
     - 318.2 / \- / 442.4
     - 68
     - what the top matches, up to 250 ps; typical view 256.5 to 361.9 ps,
       fast view 224.2 to 322.2 ps
   * - ``qsr_slice`` flops with the trunk
     - 122 / \- / 312
     - 92
     - after the tree on placement parasitics, not routed
   * - ``qsr_top`` flops, ``core_clk``
     - \- / 719.1 / 809.6
     - 64
     - first-pass tree with 25 delay buffers on its trunk; fast corner
       470.4 ps mean, 552.7 ps latest
   * - ``qsr_top`` port registers, ``core_clk``
     - \- / 671.7 / \-
     - 64
     - the reference from which the port budgets count
   * - ``qsr_top`` flops, ``core_clk``, bit columns
     - 373.6 / 411.6 / 473.6
     - 79
     - after the tree on placement parasitics, not routed; port registers
       within 45.5 ps of their mean
   * - slice clock pins in the top, bit columns
     - 151.9 / \- / 195.8
     - 79
     - as above
   * - slice flops in the top, bit columns
     - 531 / \- / 575
     - 79
     - the pin plus the slow view's mean, 120 to 164 ps after the top's
       mean; 2,206 of the 2,970 failing setup endpoints after the tree start
       in a slice
   * - ``qsr_top`` flops, ``apb_clk``
     - \- / 175.4 / 247.3
     - 64
     - fast corner 123.4 ps mean, 194.6 ps latest

Port budgets
------------

Every budget is a delay outside the pin, counted from the mean clock arrival
at the top's port registers, as the sign-off command takes it. An input must
arrive within its budget after that edge, and an output leaves the block in
time for the chip's logic to take its budget before the next edge. Hold is
checked with no delay outside any pin (``-min 0``), which holds while the
chip's registers at these ports are clocked at the same arrival as the
block's port registers. Every input is timed as driven by a
``BUFx4_ASAP7_75t_R`` and every output into 10 fF, so the chip's drivers
must be at least that strong and its loads no larger.

.. list-table:: ``qsr_top`` port budgets (ps)
   :header-rows: 1

   * - interface
     - ports
     - clock
     - input delay, max / min
     - output delay, max / min
     - inside the block
   * - host AXI
     - ``m_axi_*``
     - ``core_clk``
     - 400 / 0
     - 400 / 0
     - valid and data captured first; ``awready``, ``wready`` and ``arready``
       steer only their channel's output register
   * - doorbell, completion
     - ``doorbell_*``, ``completion_*``
     - ``core_clk``
     - 550 / 0
     - 550 / 0
     - captured in port registers; the readies come from registers
   * - context
     - ``ctxN_*``
     - ``core_clk``
     - 450 / 0
     - 450 / 0
     - one port buffer in the top, then the slice's E0 registers;
       ``ctxN_record_ready`` steers the record output
   * - APB
     - ``apb_p*`` in, ``apb_*`` out
     - ``apb_clk``
     - 1,800 / 0
     - 1,800 / 0
     - \-
   * - scan, ``shift``
     - ``scan_in``, ``scan_out``, ``scan_en``
     - ``core_clk`` for chains 0 to 19, ``apb_clk`` for chain 20
     - 3,000 / 0
     - 3,000 / 0
     - in ``shift`` every functional port keeps its ``func`` budget
   * - scan, ``func``
     - ``scan_in``, ``scan_out``
     - as above
     - 500 / 0
     - 500 / 0
     - the slices' chain pins carry false paths, since ``scan_en`` is held
       at 0
   * - resets
     - ``core_rst_n``, ``apb_rst_n``
     - asynchronous
     - 1,000 to the first synchroniser stage, no hold check
     - \-
     - two-flop ``qsr_sync`` in each domain

``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in
``shift`` by case analysis. The only timing exceptions are the reset bounds,
the APB to core crossing (bounded to 1.0 ns without clock latency, no hold
check) and the slices' chain pins in ``func``. Each has its reason in the
SDC.

The slice is closed against budgets of its own at its pins. The context pins
get the top's 450 ps plus 50 ps for the top's port buffer and wire, every
north pin 500 ps, which splits the cycle with the top's registers, and the
scan pins 3.5 ns in ``shift``.

Reset and test
--------------

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - use
   * - ``core_rst_n``
     - north
     - core reset, active low, which may be asserted asynchronously and is
       held for at least 16 ``core_clk`` cycles
   * - ``apb_rst_n``
     - west
     - APB reset, active low, held for at least 16 ``apb_clk`` cycles
   * - ``scan_en``
     - west
     - shift enable of every chain and test enable of every clock gate
   * - ``test_mode``
     - west
     - bypasses the reset synchronisers, so that a reset pin drives the reset
       registers of its domain directly
   * - ``scan_in[20:0]``, ``scan_out[20:0]``
     - west
     - chain inputs and outputs

The core reset acts three ``core_clk`` cycles after its pin falls and ends
three cycles after it rises. While the core is in reset no port of the core
domain accepts a transfer. What a reset of one domain alone does is given in
``interface.rst`` (Clocks and resets). In test mode the tester must hold both
reset pins high through capture unless it means to reset the block. The
slice's ``test_mode`` pin reaches no logic, since the slice takes its reset
from the top.

Scan is full, with chains per clock domain. Every flop is an ``SDFH``, whose
only output is QN, so each stage inverts and a chain of odd length returns
its pattern inverted. Both clocks shift at 100 MHz with ``scan_en`` and
``test_mode`` at 1. The flow's global placement log prints the length of
every chain (``scan: chain N on CLOCK has M flops``), and ``make
scan-shift`` holds the final netlists to it.

.. list-table:: Scan chains as built
   :header-rows: 1

   * - chains (``scan_in`` and ``scan_out`` bits)
     - clock
     - flops, run 64
     - flops, runs 68 and 78
     - inverted
   * - 4s to 4s+3, slice s's chains 0 to 3
     - ``core_clk``
     - 1,828 each
     - 1,828 each
     - no
   * - 16, 18
     - ``core_clk``
     - 2,261 each
     - 2,509 each
     - yes
   * - 17, 19
     - ``core_clk``
     - 2,262 each
     - 2,509 each
     - no in run 64, yes in run 78
   * - 20
     - ``apb_clk``
     - 168
     - 168
     - no
   * - all 21, ``make scan-shift`` at the top's ports
     - both
     - pass, 3,070 shift cycles on the final netlists
     - not run, since the top in bit columns has no final netlist
     - \-

The shift check is recorded in ``runs/scan-shift.rst``. Capture is not
simulated, and the project writes no test patterns.

Power
-----

The slice's supply pins are the M6 straps of its core grid (0.288 um every
5.4 um), which reach the die edge. The top crosses each slice with M7 straps
(0.544 um every 10.8 um) and joins them to the slice's M6 pins. The top's
mesh is M8 and M9, 2 um straps every 10 um, and its M9 straps are the
block's VDD and VSS pins. The chip feeds them from bumps, and the sign-off
command's IR analysis takes each bump pad as an ideal source, so drop in the
bumps and the package is not in the figures below and must be budgeted by
the chip.

.. list-table:: Bump plan as built (``signoff/qsr_top.toml``)
   :header-rows: 1

   * - item
     - value
   * - grid
     - 40 um, centred on the core, VDD and VSS alternating as a chequer board
   * - bumps
     - 13 columns by 7 rows, 46 VDD and 45 VSS, from run 72's grid, which
       runs 78 and 79 keep
   * - bump centres, die coordinates
     - x = 13.80 + 40i um (i = 0 to 12), y = 8.52 + 40j um (j = 0 to 6), VDD
       where i + j is even
   * - pad
     - 16 um on the nearest M9 strap of its net, given to the analysis as a
       source point every 2 um along the strap (400 VDD and 393 VSS points)
   * - outer bumps
     - at most 11.64 um inside the core edge
   * - first pass, run 64
     - 15 by 7 bumps, 53 VDD and 52 VSS, 945 points, on the 613.44 um core

``scripts/bump_sources.py`` writes the sources from the top's power grid and
stops if the outer bumps stand more than half a pitch inside a core edge.
The chip's bump map must put its bumps where the sources stand.

The specification limits the static drop to 2.5% a rail. Because the drops of
the two levels add, it is shared out as 0.5% inside each slice and 2.0% in
the top, each held by that level's sign-off.

.. list-table:: Static IR drop as built
   :header-rows: 1

   * - level
     - share
     - drop, VDD / VSS
     - run
   * - ``qsr_slice``
     - 0.5%
     - 0.27% (estimate); run 68 passes its share
     - 64
   * - ``qsr_top``, first pass
     - 2.0%
     - 3.34% / 3.26% (estimate), at the staging register files on the north
       edge beyond the last bump row
     - 64
   * - ``qsr_top`` in bit columns
     - 2.0%
     - not measured, since the sign-off command judges it only on a routed
       database and none exists
     - 78

The memory power is the specification's assumption. It is set as
``macro_mw`` in each level's locked limits and added to every instance's
Liberty power, so each figure built on it is an estimate.

.. list-table:: Macro power assumed
   :header-rows: 1

   * - macro
     - size (um)
     - in each slice
     - in the top
     - each
     - all 30
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 4
     - 0
     - 3 mW
     - 48 mW
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 1
     - 2
     - 4 mW
     - 24 mW
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 0
     - 8
     - 3 mW
     - 24 mW

That is 16 mW in each slice and 32 mW in the top's own macros, 96 mW in all.

.. list-table:: Power as built, sign-off workload at the typical corner
   :header-rows: 1

   * - figure
     - value
     - run
   * - ``qsr_slice``
     - 29.99 mW (estimate)
     - 66, whose route run 68 keeps (``runs/signoff.csv``)
   * - ``qsr_top``, with each slice at its own sign-off's power
     - 173.28 mW (estimate)
     - 64 (``runs/signoff.csv``)
   * - standard-cell idle power against a full-rate save
     - 9.17% (6.010 against 65.558 mW)
     - 64, ``make idle-power`` (``runs/idle-power.rst``)

Host DMA bridge
---------------

Every write beat carries the CRC-32C of its 64 bytes on
``m_axi_wuser[31:0]``, and a restore checks every beat against the CRC that
comes with it on ``m_axi_ruser[31:0]``. The image in host memory holds no
CRC of its own. The host DMA bridge must therefore store the 32 user bits
with each beat and return them with the same beat on ``m_axi_ruser``, or the
image's CRC cannot be checked:

* A bridge that drops the user bits returns a wrong CRC, and every restore
  fails with error CRC. A function restore is then refused with no side
  effect, and a device restore stops, removes the records written from the
  image and leaves every function STOPPED.
* A bridge that recomputes the CRC from the stored data lets every restore
  pass, but a fault in storage then goes undetected.

This is review case R2-2, a listed miss (``image_crc_in_memory`` in
``signoff/pending``). Carrying the CRCs inside the image would break the
specification's 499 cycles (table below).

The other rules of the bus are in ``interface.rst`` (Host bus). The bridge
must accept INCR bursts of up to 64 beats of 64 bytes that never cross a
4 KB boundary, with id 0 and every beat full. ``awsize``, ``arsize``,
``awburst``, ``arburst`` and ``wstrb`` are not ports, so the chip ties them
at the bridge to 6, INCR and all ones. A device image takes 473 beats
(30,272 bytes) at ``SHADOW_DEPTH`` 16, and a function image at most 26
beats at depth 48. The
499-cycle limit holds with ``m_axi_awready`` and ``m_axi_wready`` high, and
back-pressure from the bridge lengthens the save.

.. list-table:: Device image as built, from the command to the last W beat
   :header-rows: 1

   * - image
     - beats
     - cycles
     - source
   * - ``SHADOW_DEPTH`` 16, every shadow full
     - 473
     - 498
     - ``make image-cycles`` (``runs/bench-fr1-readies.rst``)
   * - ``SHADOW_DEPTH`` 32 and 48
     - 477, 481
     - 494, 499
     - as above
   * - CRCs carried in the image, depth 16
     - 486
     - about 511
     - derived in review case R2-2 from the measured fill and drain of 25
       cycles

Open misses
-----------

Each miss below stands in ``signoff/pending`` under its key, where its cause
is given. Figures of setup and hold rest on the typical-only SRAM views and
are estimates.

.. list-table:: Open misses as built
   :header-rows: 1

   * - key
     - figure against the target
     - run
   * - ``full_signoff``
     - the top's sign-off FAILs on slack, electrical, clocks, IR, routing
       and levels; the slice's would be OPEN on slack, clocks, electrical
       and the die-area goal, but has not been run again to show it
     - 64, 68
   * - ``qsr_slice:slack``
     - setup -39.4 ps at SS, 117 endpoints (estimate); hold -10.8 ps at FF,
       1 endpoint (estimate)
     - 68
   * - ``qsr_top:slack``
     - setup -351.7 ps at SS, 4,288 endpoints, worst from ``ctx1_req_queue[4]``
       into slice 1 (estimate); output setup -82.5 ps at
       ``completion_ready[0]`` (estimate); hold -75.8 ps at FF into the
       staging register files (estimate)
     - 64
   * - ``top_setup``
     - with the new tree, -172.6 ps at global route after repair, 3,312
       endpoints on paths from the slices (estimate)
     - 83 (first-pass floorplan)
   * - ``flat_timing``
     - slow setup -395.9 ps, a context port into slice 2; hold -38.6 ps at
       SS and -75.8 ps at FF (estimate)
     - 64
   * - ``slice_clock_insertion``
     - 390.9 to 493.6 ps against 250 ps
     - 66
   * - ``qsr_slice:clocks``
     - port-register skew 70.6 ps at SS against 50 ps
     - 68
   * - ``qsr_top:clocks``
     - port-register skew 89.6 ps at SS against 50 ps; clock-pin slew
       278.1 ps at TT against 60 ps
     - 64
   * - ``qsr_slice:electrical``
     - slew over 320 ps at 32 pins at SS
     - 68
   * - ``qsr_top:electrical``
     - slew over 320 ps at 1,113 pins at SS; capacitance over 23.04 fF at
       2 pins
     - 64
   * - ``slice_gate_enable_setup``, ``top_gate_enable_setup``
     - -33.0 ps in the slice (estimate), -296.2 ps at the top from
       ``doorbell_queue[0]`` (estimate)
     - 66, 64
   * - ``qsr_top:ir``
     - 3.34% on VDD and 3.26% on VSS against 2.0% on the first pass (estimate);
       the bit-column grid reads 1.78% and 1.48% by the estimate before
       routing
     - 64, 84
   * - ``top_setup``
     - -317.2 ps, TNS -537.8 ns at global route after the tree, before a
       repair that has not finished
     - 101
   * - ``top_route``, ``qsr_top:routing``
     - the bit columns have not been routed in detail; the first pass left
       1 M3 spacing violation
     - 64
   * - ``top_free_area_utilisation``
     - 29.4% of the free area against 52%
     - 101
   * - ``slice_utilisation``, ``slice_route``
     - 45% of the core against 54%; at 54% the global route overflows by
       25,450
     - 68, 43
   * - ``qsr_slice:goals:die_area_um2``
     - 20,155 um2 against 16,700 um2
     - 68
   * - ``qsr_top:goals:die_area_um2``
     - 130,474 um2 in bit columns, 192,148 um2 in the first pass, against
       93,500 um2
     - 78, 64
   * - ``image_crc_in_memory``
     - the image in host memory carries no CRC (R2-2)
     - \-

Not measured
------------

* The top in bit columns has no routed database, so it has no extracted
  timing, IR drop, DRC, LVS, final netlist or scan shift. Its timing above
  comes from placement and global route.
* The slice with its own clock trunk (run 92) has not been routed in detail,
  and its insertion after routing is not known.
* The slice's insertion at the fast corner was not read for runs 66 and 68.
* No LEF or Liberty view of the top exists.
* Flat timing covers ``func`` only, and only on run 64.
