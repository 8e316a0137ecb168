Integration notes
=================

Zoukel-QSR is delivered as one hardened block, ``qsr_top``, which holds four
hardened copies of ``qsr_slice`` in a row along its south edge. The chip
places, clocks and powers ``qsr_top`` alone. The slice's views are needed
only to rebuild or time the top. These notes give what the chip must provide
at each edge of the block and what it can expect from it. The behaviour at
the ports and registers is specified in ``interface.rst``.

The block is not signed off. We describe the design as it stands after runs
125 and 127, the last pass of both levels through the whole flow, the
sign-off command and the project's own checks. Run 125 takes the slice of
run 122 (RTL of commit 6cdac90), already through the ECO stage, through the
swap stage. Run 127 is the top of run 126 (run 123's route after the ECO and
swap stages) with a functional ECO for the APB mend of commit e75382e. Three
cells are added beside the APB registers, every signal net is routed again,
and the swap and final stages and the views run again. No cell of run 126
moved, so its floorplan, pin, bump and scan-chain figures hold for run 127.
Where a figure was not measured again on these runs, the older run that gave
it is named. Every measured figure names its run and stands in one table,
whose title says "as built", so that the release run can replace it in one
place. Memory timing rests on the kit's typical-only SRAM views and memory
power on the specification's assumed macro figures, so every figure that
depends on either is marked as an estimate.

.. list-table:: Runs cited
   :header-rows: 1

   * - run
     - level
     - what it is
     - record
   * - 43
     - ``qsr_slice``
     - the slice at 54% with the 256-bit lanes, globally routed with a
       quarter of the tracks kept free
     - ``runs/slice-route-capacity.rst``
   * - 122
     - ``qsr_slice``
     - the slice on the mended RTL from an empty build folder, with the
       gate-copy clock tree, through the ECO stage; its early views are the
       ones the top of run 123 was laid out with
     - ``runs/restore-and-reset-fixes.rst``
   * - 123
     - ``qsr_top``
     - the top on the mended RTL from an empty build folder, in bit columns,
       placed, clocked and routed in detail to no violation
     - ``runs/restore-and-reset-fixes.rst``
   * - 125
     - ``qsr_slice``
     - run 122's routed database through the swap stage, final views and
       sign-off
     - ``runs/swap-stage.rst``
   * - 126
     - ``qsr_top``
     - run 123's routed database through the ECO and swap stages, final
       views and sign-off with run 125's slice views
     - ``runs/swap-stage.rst``
   * - 127
     - ``qsr_top``
     - run 126's ECO-stage database with the APB mend of commit e75382e
       added as three cells, every signal net routed again, then the swap
       stage, final views and sign-off with run 125's slice views
     - ``runs/apb-write-unseen.rst``

Note that the top of runs 123, 126 and 127 was placed, clocked and routed on
run 122's early slice views and signed off with run 125's final ones. Run 125
keeps run 122's placement and wires and changes only cell flavours, so the
slice's outline and pins are the same in both, and the top's sign-off finds
no difference between the slice abstract that the top was laid out with and
run 125's. The slice's timing view did change. The project's own checks
(scan shift, the four-state check, idle power, the target checks and flat
timing) ran on the final results of runs 125 and 127, and the floorplan
targets on the placed databases of runs 122 and 123.

The sign-off's frozen check holds run 127 against run 126's swap-stage
database. No cell moved or was removed, three were added, and the ports,
pins, pin order, outline and clock tree are the same. The sign-off compares
run 127 for equivalence with its own netlist, run 123's synthesis with the
same three cells, and its rtl check with the mended RTL. A fresh synthesis
of the mended RTL keeps another of the merge's equal column copies and
cannot be compared register by register (``runs/apb-write-unseen.rst``).

The release run rebuilds both levels, and every figure below can move. Every
run is listed in ``runs/runs.rst``.

Hand-off views
--------------

``make views`` (and ``make signoff``, which needs it) writes each level's
views from its final database into ``build/views/LEVEL/``. The top's views
and its sign-off read the slice's from there, so that the slice handed over
is the one the top was timed with. None of them is committed. The views
described here are those of runs 125 and 127.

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
     - 125
   * - ``qsr_top``
     - 507.60 x 257.04, 130,474 um2
     - 503.28 x 252.72, 127,189 um2
     - M2 to M7
     - VDD and VSS on M9
     - 127

The slices stand in instance order from west to east, all R0, over three
rows of port buffers. Their origins stay on the 1.728 um track period, and
the strip above them is 73.44 um high. Runs 126 and 127 keep the floorplan
of run 123.

.. list-table:: Slices in the top as built (run 123)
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
frozen, and the top's context pins follow the slice's south pins. The pins in
both tables are those of the abstracts of runs 125 and 127, and run 127's
abstract is the same file as run 126's. The top of runs 126 and 127 stands
on run 122's slice pins, which run 125 keeps, but a slice built again places
its north pins again, so the top must then be placed again against it before
its pin positions are final.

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

The top of run 123 was clocked with run 122's early slice view, which stated
242.6 ps, so the match was not capped. Run 125's final view states more
(table below), and the pin arrival differs with the distance from the clock
port, since slices 0 and 3 are fed over five repeaters and slices 1 and 2
over two. Flat timing on runs 125 and 127 finds slices 0 and 3 clocked
after the top's flops and slices 1 and 2 before them.

The chip's tree treats the top's ``core_clk`` and ``apb_clk`` pins as sinks
with the insertion below.

.. list-table:: Clock insertion as built (slow corner unless stated)
   :header-rows: 1

   * - where
     - earliest / mean / latest (ps)
     - run
     - note
   * - ``qsr_slice`` flops
     - 273.9 / 293.9 / 334.8
     - 125
     - on sign-off's extraction (``make check-targets``), against 250 ps;
       fast corner 160.7 / 193.2 / 240.9 ps
   * - ``qsr_slice`` port registers
     - \- / 271.3 / \-
     - 125
     - the sign-off's reference for the slice's pin budgets; every port
       register within 39.9 ps of it, against 50 ps
   * - ``qsr_slice`` slow view, clock tree path
     - 226.8 / \- / 327.9
     - 125
     - what the top matches, up to 250 ps; typical view 172.7 to 269.5 ps,
       fast view 139.4 to 238.4 ps; run 122's early view stated 242.6 ps
   * - ``qsr_top`` flops, ``core_clk``
     - 400.8 / 474.9 / 555.2
     - 127
     - on sign-off's extraction (``make check-targets``); fast corner
       235.0 / 293.1 / 354.6 ps
   * - ``qsr_top`` port registers, ``core_clk``
     - \- / 444.1 / \-
     - 127
     - the reference from which the port budgets count; 524 of 1,378 port
       registers more than 50 ps from it, the worst by 70.2 ps; typical
       corner 333.0 ps, fast corner 274.9 ps
   * - slice clock pins in the top
     - 129.2 / \- / 200.4
     - 123
     - after the tree on placement parasitics, slices 1 and 2 at 129.6 and
       129.2 ps, slices 0 and 3 at 200.4 and 198.6 ps; not read on the
       routed top
   * - slice flops in the top
     - 397.1 / \- / 578.1
     - 125, 127
     - ``make flat-timing``; means of 538.2, 417.0, 420.8 and 492.9 ps for
       slices 0 to 3, which lag the top's flops by +68.9, -52.3, -48.5 and
       +23.6 ps on average; fast corner 231.8 to 403.9 ps
   * - ``qsr_top`` flops, ``apb_clk``
     - 131.8 / 137.2 / 149.0
     - 127
     - fast corner 81.2 / 86.3 / 98.7 ps; port registers' mean 128.2 ps,
       all within 10.9 ps of it
   * - ``qsr_top`` slow view, clock tree path
     - 291.0 / \- / 598.7 on ``core_clk``, 85.6 / \- / 112.5 on ``apb_clk``
     - 127
     - written without the ports' driving cells, as every arc of the views;
       fast view 190.3 to 441.2 ps and 62.3 to 87.3 ps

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

.. list-table:: Scan chains as built (runs 125 and 127)
   :header-rows: 1

   * - chains (``scan_in`` and ``scan_out`` bits)
     - clock
     - flops
     - inverted
   * - 4s to 4s+3, slice s's chains 0 to 3
     - ``core_clk``
     - 1,828 each
     - no
   * - 16 to 19
     - ``core_clk``
     - 2,509 each
     - yes
   * - 20
     - ``apb_clk``
     - 169
     - yes
   * - all 21, ``make scan-shift`` at the top's ports
     - both
     - pass, 3,318 shift cycles on the final netlists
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

.. list-table:: Bump plan as built (``signoff/qsr_top.toml``, runs 126 and 127)
   :header-rows: 1

   * - item
     - value
   * - grid
     - 40 um, centred on the core, VDD and VSS alternating as a chequer board
   * - bumps
     - 13 columns by 7 rows, 46 VDD and 45 VSS
   * - bump centres, die coordinates
     - x = 13.80 + 40i um (i = 0 to 12), y = 8.52 + 40j um (j = 0 to 6), VDD
       where i + j is even
   * - pad
     - 16 um on the nearest M9 strap of its net, given to the analysis as a
       source point every 2 um along the strap (400 VDD and 393 VSS points)
   * - outer bumps
     - at most 11.64 um inside the core edge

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
     - 0.26% / 0.26% (estimate), at the context bank's south-west macro
     - 125
   * - ``qsr_top``
     - 2.0%
     - 1.45% / 1.20% (estimate), at the staging register files of lanes 0
       and 1 at the west end of the north edge
     - 127

Added up, the two levels stay within the specification's 2.5% on both
rails.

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
     - 29.28 mW (estimate)
     - 125 (``runs/signoff.csv``)
   * - ``qsr_top``, with each slice at its own sign-off's power
     - 169.40 mW (estimate)
     - 127 (``runs/signoff.csv``)
   * - standard-cell idle power against a full-rate save
     - 7.64% (5.329 against 69.733 mW)
     - 125 and 127, ``make idle-power`` on the final netlists with their
       clock trees (``runs/idle-power.rst``)

The sign-off takes its activity from a simulation without cell delays, so
glitch power is left out of both totals.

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
     - ``make image-cycles`` on commit 6cdac90, the RTL of runs 122 to 126
       (``runs/restore-and-reset-fixes.rst``), and again with the APB mend
       of run 127 (``runs/apb-write-unseen.rst``); the sign-off benches of
       runs 125 and 127 read the same
   * - ``SHADOW_DEPTH`` 32 and 48
     - 477, 481
     - 494, 499
     - ``make image-cycles`` on commit 6cdac90 and with the APB mend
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
     - the slice's sign-off is OPEN on electrical and the die-area goal; the
       top's, compared with its own patched netlist, says OPEN on slack,
       clocks, electrical, levels and the die-area goal
     - 125, 127
   * - ``qsr_top:slack``
     - setup -111.1 ps at SS, 2,172 of 23,258 endpoints, 113 ns in all,
       worst from ``u_slice0/restore_ready`` into a merge broadcast register
       (estimate); +76.3 ps at TT and +152.5 ps at FF; hold +2.4 ps at FF
     - 127
   * - ``top_setup``
     - -108.2 ps, TNS -83.8 ns in the flow after the swap stage, on the
       early slice views (estimate); -94.0 ps after the repair at global
       route
     - 127, 123
   * - ``slice_eco``
     - the ECO stage's reroute moves the wires that its repair was judged on
       (+0.1 ps judged, -53.3 ps rerouted); the swap stage then meets setup
       (+0.3 ps, estimate) and hold (+9.2 ps)
     - 122, 125
   * - ``flat_timing``
     - slow setup -108.2 ps into a merge clock gate's enable and -86.0 ps
       from slice 0's restore lane into the merge, slow hold +21.5 ps; fast
       setup +152.5 ps, fast hold -12.9 ps at the context port's request
       data into slice 0 (estimate)
     - 125, 127
   * - ``slice_clock_insertion``
     - 273.9 to 334.8 ps, mean 293.9 ps, against 250 ps
     - 125
   * - ``qsr_top:clocks``
     - port-register skew 70.2 ps at SS, 60.1 ps at TT and 54.9 ps at FF
       against 50 ps; clock-pin slew 164.0 ps at TT against 60 ps at 22 of
       10,205 pins
     - 127
   * - ``qsr_slice:electrical``
     - slew over 320 ps at 7 pins at SS, worst 322.3 ps, all loads of one
       net
     - 125
   * - ``qsr_top:electrical``
     - slew over 320 ps at 20 pins at SS, 8 at TT and 11 at FF, worst
       683.3 ps at the scan-enable pins of the merge's and the AXI master's
       clock gates; no capacitance miss
     - 127
   * - ``top_gate_enable_setup``
     - -108.2 ps at the slow corner into a merge clock gate's enable
       (estimate); the slice's gate enables meet (+2.0 ps)
     - 127, 125
   * - ``qsr_top:levels``
     - the slice's sign-off says OPEN, and the check notes that
       ``rtl/qsr_apb_regs.sv``, which is not in the slice, changed after it
     - 127
   * - ``top_free_area_utilisation``
     - 29.3% of the free area against 52%
     - 123
   * - ``slice_utilisation``, ``slice_route``
     - 45% of the core against 54%, 46.4% placed; at 54% the global route
       overflows by 25,450
     - 122, 43
   * - ``qsr_slice:goals:die_area_um2``
     - 20,155 um2 against 16,700 um2
     - 125
   * - ``qsr_top:goals:die_area_um2``
     - 130,474 um2 against 93,500 um2
     - 127
   * - ``image_crc_in_memory``
     - the image in host memory carries no CRC (R2-2)
     - \-

The top's routing, DRC, LVS, IR, hold and equivalence pass at sign-off (run
127), and so do the slice's setup, hold, port skew, routing, DRC, LVS and IR
(run 125).

Not measured
------------

* The top was placed, clocked and repaired on run 122's early slice views,
  and only its sign-off and the project's own checks read run 125's final
  views. The flow's own figures for the top (``top_setup``) therefore rest
  on the early views.
* The slice clock pins' arrival in the top was not read on the routed top.
  The last figures are from run 123's tree on placement parasitics.
* The sign-off's DRC deck ran on a sample of windows, 44 of the slice's 216
  and 266 of the top's 1,326 (runs 125 and 127). ASAP7 has no LVS deck, so
  the wires were traced to the cells' pins and no device was extracted, and
  inside the top the slices were traced to their pins only.
* Flat timing covers ``func`` only.
* The netlists are built at ``SHADOW_DEPTH`` 16, so the device image at
  depths 32 and 48 comes from RTL simulation alone.
* No slice at 54% has been built on the mended RTL or with the gate-copy
  clock tree.
