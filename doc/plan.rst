Zoukel-QSR design plan
======================

Zoukel-QSR saves and restores the queue state of a migration-capable SR-IOV
NIC. It holds the contexts and in-flight DMA handles of 1024 queues, tracks
which queues have quiesced, keeps the doorbells and completions that arrive
while a queue is stopped, and streams the state of one function or of the
whole device to host memory over a 512-bit AXI4 master, and back. It is built
on ASAP7 at 1.0 GHz as four hardened copies of one slice under a shared top.

The ports, registers, commands and image layout are specified in
``interface.rst``. This note gives the structure, the pipeline, the clocking,
the floorplan and the budgets, with the sizes derived.

Organisation
------------

Queue ``n`` lives in slice ``n mod 4`` at local index ``n div 4``, and function
``f`` owns queues ``16f`` to ``16f+15``. Every slice therefore holds four local
queues of every function, so a function's save draws on all four slices
equally and the top merges four streams at a quarter rate each.

.. list-table:: Slice units (``qsr_slice``, 43,300 cells planned)
   :header-rows: 1

   * - unit
     - function
   * - ``qsr_ctx_bank``
     - 256 x 128-bit contexts in four ``fakeram7_128x64`` (two deep on local
       index bit 7, two wide), request pipeline and stream slots
   * - ``qsr_desc_store``
     - 256 in-flight 64-bit handles in one ``fakeram_256x64``
   * - ``qsr_quiesce``
     - run state and 6-bit open-work count of each queue, in flops
   * - ``qsr_shadow``
     - ``SHADOW_DEPTH`` records in arrival order, with the record arbiter
       toward the queue engines
   * - ``qsr_pack``
     - save and restore beats of the slice, in the image's slice order

.. list-table:: Top units (``qsr_top``, 53,000 cells planned)
   :header-rows: 1

   * - unit
     - function
   * - ``qsr_seq``
     - command sequencer, 64 function states, slice commands and clock enables
   * - ``qsr_merge``
     - four-to-one save merge and restore broadcast, one stage above each slice
   * - ``qsr_staging``
     - 64 x 512-bit staging buffer in eight ``fakeregfile_64x64``
   * - ``qsr_crc``
     - CRC-32C of a beat, two pipeline stages, shared by save and restore
   * - ``qsr_msix``
     - 256 MSI-X vectors of 128 bits in two ``fakeram_256x64``
   * - ``qsr_axi_master``
     - AXI4 512-bit master, bursts of up to 64 beats on 4 KB boundaries
   * - ``qsr_apb_regs``
     - APB slave in ``apb_clk`` and the request/acknowledge crossing
   * - ``qsr_record_route``
     - doorbells and completions to their slice, a buffer for each slice and kind

The specification estimated about 26,000 cells for a slice and 17,000 for
the top. The first synthesis gave 43,306 cells a slice at ``SHADOW_DEPTH`` 16,
the end of the range nearest the estimate, and 52,815 for the top with the
256-bit lanes, so the planned sizes are corrected to 43,300 and 53,000. The
excess is function, not padding: 256 run states and counts in flops, 512-bit
beats in each direction, four stage registers of 1,024 bits, and a CRC of
about 8,000 XOR2 before sharing. The locked ceilings are twice the corrected
sizes, 87,000 and 106,000 cells. The frozen RTL (commit 207aaae) gives
59,564 cells for the top (``make top-netlist``).

Memories sit behind the wrappers ``qsr_ram_128x64``, ``qsr_ram_256x64`` and
``qsr_regfile_64x64``. Clock gates sit behind ``qsr_clock_gate`` (an ICGx1
whose test enable is ``scan_en``) and synchronisers behind ``qsr_sync``. Every
macro has a simulation model of our own, because the kit ships an empty stub
for ``fakeram7_128x64``, a model with other ports for ``fakeregfile_64x64``,
and a model that ORs writes into the old word for ``fakeram_256x64``.

The current memory release withdrew the 256 x 128 single-port macro. The
context bank is therefore four 128 x 64 macros, two deep by two wide, at the
same read latency. The build makes its macro list from the installed kit and
drops the withdrawn view, and a check in CI fails if any file names it.

.. list-table:: Macros (areas from the LEF views)
   :header-rows: 1

   * - macro
     - size (um)
     - per slice
     - in top
     - area (um2)
   * - ``fakeram7_128x64``
     - 16.72 x 21.60
     - 4
     - 0
     - 361.2 each
   * - ``fakeram_256x64``
     - 16.72 x 42.00
     - 1
     - 2
     - 702.2 each
   * - ``fakeregfile_64x64``
     - 8.36 x 28.00
     - 0
     - 8
     - 234.1 each

That gives 2,147 um2 of macros in each slice and 3,277 um2 in the top, 30
macros in all. Their timing views are typical only (218 ps clock to output,
50 ps setup and hold), so every figure that rests on them is an estimate and
they carry a 10% derate.

Context pipeline
----------------

A request accepted in cycle ``t`` has its response at the port in cycle
``t+5``, for every operation and with no stall after acceptance.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - E0
     - port register captures the request, on the slice's ungated clock branch
   * - S1
     - deep-bank decode, run-state and count lookup, status decision; macro
       controls registered next to the macros
   * - S2
     - controls reach the macro pins; reads and writes act at this edge
   * - S3
     - macro read, deep-bank select, read register
   * - S4
     - status and response register at the port

The S3 budget is the one that the memory change moved. At the slow corner:

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - macro clock to output, 218 ps with the 10% derate
     - 240
   * - deep-bank 2:1 select and its wire from four macros in one column
     - about 150 (derived)
   * - read register setup and clock uncertainty
     - 30 + 30
   * - left for clock skew and wire
     - about 550 (derived)

Every write commits at the edge where a later read samples, so a read in the
next cycle sees it and the bank needs no write-forward select. The save and
restore stream has priority over the port. It reserves its bank slot three
cycles ahead, and ``ctx_req_ready`` is low in every reserved cycle, so an
accepted request never meets the stream.

Quiesce, shadow and replay
--------------------------

A queue's count is its open work: DMAs issued and not completed, plus records
delivered to its engine and not yet retired. STOP sets a function's queues to
STOPPING, and a queue becomes STOPPED when its count is zero and none of its
writes is in the pipeline. The rules for records in each run state, the count
limits, the shadow's order, reservation and eject rules, and the commands are
in ``interface.rst``. They were model-checked in Murphi before the RTL was
written (``model/``).

The count limits keep the 6-bit count from wrapping. Issues are refused at 48,
and doorbells and replayed records are delivered only below 32, so the count
never exceeds 48 and delivered doorbells can never fill it against issues.

Image and streaming
-------------------

A device image at ``SHADOW_DEPTH`` 16 (this build) with full shadows has 473
beats:

.. list-table::
   :header-rows: 1

   * - section
     - beats
   * - header
     - 1
   * - records, 12 a beat, at most 2 per slice
     - 8
   * - per slice: 64 context, 32 handle and 4 state beats
     - 400
   * - MSI-X, four vectors a beat
     - 64
   * - total
     - 473

At 32 entries the records take 12 beats and the total is 477, at 48 entries
16 beats and 481. A slice reads a
context (128 bits) and a handle (64 bits) each cycle, in groups of eight
queues, so it can supply three beats in eight cycles (0.375 a cycle) against
the 0.25 that its share of the stream needs. MSI-X supplies a beat every four
cycles and takes one slot in five while its 64 beats last. The device image
must end within 499 cycles of the command, which leaves 26 cycles at depth 16,
22 at 32 and 18 at 48, for the pipeline fill and drain. A function image has at
most 26 beats, so it fits the 64-beat staging buffer whole and is CRC-checked
there before any of it is broadcast.

Stream lanes
~~~~~~~~~~~~

The save and restore streams cross each slice edge as 256-bit lanes, and a
beat crosses in two transfers, low half first, each marked by a half flag.
We chose the lanes because the slice did not route with its 1,154 north pins
(``runs/slice-route.rst``) and the top's strip overflowed where the slices'
buses come up into it (``runs/top-first-pass.rst``). The lanes take the slice
to 644 north pins and halve the wires between each slice and its stage in the
strip. The 512-bit buses along the strip, from the four stages to the staging
write register and from the staging read side back to them, keep their width.

A lane carries a beat every two cycles, against the 0.375 beats a cycle that
a slice can supply and the 0.25 that its share of a device body needs. The
records phase is different, because the merge takes the record beats of one
slice back to back. The stage above each slice therefore holds two beats: its
save register and its restore register, which a save leaves unused. Halves
are written straight into these registers, and each slice's port register
shrinks to 256 bits. Above depth 24 a slice can have three or four record
beats, and its stage gets a third save entry (512 flops per slice, none at
depth 16).

The records phase is sized from slice 0, whose record slots follow the header.
With the SAVE command on the slices' ``seq_valid`` in cycle S, the merge can
take the header from S+4. A slice with r record beats has 2r halves to send, one a cycle:

* A device save loads the low half of the first record beat into the slice's
  port register in the cycle after S, from the shadow's valid entries, so the
  first half crosses in S+2 and beat k is whole in the stage at S+2+2k.
* The header waits until slice 0 holds r halves, which is S+2+r, and is taken
  no earlier than S+4. Beat k of slice 0 is then taken at S+2+r+k, after it is
  whole, so the merge takes every record beat back to back.
* Slices 1 to 3 fill their entries before their slots come up and hold the
  low half of the next beat in the port register. A freed entry holds a whole
  beat again three cycles after its take. With two entries the third record
  beat would miss its slot by a cycle, and with three the fourth is whole in
  time.

The header therefore waits r - 2 cycles when slice 0 has three or four record
beats, and each of these cycles adds one to the image. The slices' first body
beat is whole 15 cycles after S. An image with at least 11 record beats
(``COVER_BEATS`` in ``qsr_merge``) reaches its first body slot at S+16 or
later, so it releases the write channel at once. A save with fewer record
beats holds W until its first body beat is merged, and one with none until
its second.

The bench measures a device save with every shadow full, from the CMD access
to the last W beat, with ``m_axi_wready`` held high:

.. list-table::
   :header-rows: 1

   * - ``SHADOW_DEPTH``
     - image beats
     - header wait
     - cycles
     - W idle before the fix
     - cycles before the fix
   * - 16
     - 473
     - 0
     - 498
     - 0
     - 498
   * - 32
     - 477
     - 1
     - 494
     - 6
     - 499
   * - 48
     - 481
     - 2
     - 499
     - 10
     - 507

Before the fix the header was taken at S+4 whatever the record count, the
first half crossed in S+4, and every stage had two entries, so slice 0's
record beats were taken two cycles apart and slices 1 to 3 each missed a slot
after their second beat. The same depth-32 build with 512-bit buses gave 493
cycles. At depth 16 the image takes one cycle more than with 512-bit buses,
because the first body beat is whole a cycle later. At depth 48 the image
ends at the limit of 499 cycles, so that depth has no cycle to spare in the
command path or the staging buffer.

A restore beat is loaded whole into the restore register and leaves it as two
halves. The high half moves down to the lane's flops when the low half is
taken, so the lane is driven from flops on both sides. A restoring slice
takes the next beat only once its input register is empty, so the second half
adds a cycle to every beat. By count of beats, the broadcast of a device
restore then takes 943 cycles instead of 841, and that of a function restore
16 instead of 15 (derived, not measured by a bench run). No limit applies to
either.

Clocks, reset and test
----------------------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
   * - ``core_clk``
     - 1.0 ns (``func``), 10 ns (``shift``)
     - top flops and macros, the four slice clock pins
   * - ``apb_clk``
     - 4.0 ns (``func``), 10 ns (``shift``)
     - APB registers and the APB side of the crossing

The two clocks are asynchronous. The only crossing is the APB request and
acknowledge pair, each through a two-flop ``qsr_sync``, with the data held
stable while the request is up. The bound on the crossing paths is 1.0 ns.

Each slice has a root clock gate at its clock pin, opened by
``seq_clock_enable`` from the sequencer, by a registered request or record
valid, by pending work, and in reset. The port registers, the activity
detector and the gate enables sit on a small ungated branch, so the request
that opens the gate is itself registered on a free clock and the gate opens
for S1 (DR-11). Finer gates below the root cover the banks of state flops.
Every gate in front of registers with a reset has the synchronised reset in
its enable, and a reset lasts at least 16 cycles, so a slice whose gate was
closed still sees the reset (DR-06).

The slice's insertion delay is budgeted at 250 ps at the slow corner. Its
``core_clk`` pin is at the middle of its north edge with the root gate
beside it, and no flop is behind more than two gates (root and unit). The
trees are built by ``flow/scripts/cts.tcl`` with SLVT buffers, every clock
gate takes its SLVT twin, and the slice's root gate is upsized to ``ICGx5``.
The SRAM clock pins were left out of the tree and hung afterwards on the
branch that gives them the clock nearest their registers' arrival. As built
(run 66), the slice's flops see the clock at 390.9 to 493.6 ps on sign-off's
extraction, so the budget is missed: a gated flop's clock passes about 12
stages (``runs/slice-clock-pin.rst``).

The committed flow builds the slice's tree itself, without the tree
builder (``cts_trunk_*`` and ``cts_gate_copy_*`` in
``flow/qsr_slice/settings.tcl``). Every unit gate is copied so that each
copy drives at most 20 flops within 30 um directly. The root gate feeds a
spine down the middle of the core with a repeater at most every 60 um, a
tap on each side of the spine in every 20 um band feeds the leaves of its
half band, and a leaf drives the flops or gate copies of one 20 um square,
or the clock pin of one SRAM. The leaves are balanced by measured arrival
after the tree and again after the first global route. A gated flop's
clock then passes the root gate, at most two repeaters, a tap, a leaf and
its gate copy, with delay buffers ahead of the nearer leaves. At global
route the flops see the clock at 280.9 to 323.7 ps (run 107, not
extracted), so the budget is still missed, because the leaves of the far
half of the slice alone arrive at about 314 ps. The port registers lie
within -31.0 and +34.5 ps of the mean latency at the fast corner
(``runs/slice-clock-copies.rst``).

The top's tree takes the slice pins off the tree builder's macro tree and
feeds each from the clock port through a repeater every 50 um. It balances
them against the latency that the slice's timing view states, but only up
to the slice's 250 ps budget, so that no delay chain on the top's trunk
matches an insertion above the budget (DR-10). A clock gate with more than
500 sinks is copied for each 60 um stretch of its sinks, leaf buffers far
from their registers move to them, and clock nets route from M5 up. On the
first-pass floorplan this took the trunk's delay chain from 25 buffers
(330 ps) to 4, and the port registers' spread about their mean from 103 ps
to 41 ps (run 83, ``runs/top-clock-repair.rst``). While the slices exceed
their budget, the paths from the slices into the top lose the excess. On the
bit columns (run 79, ``runs/top-bit-columns.rst``) the slice pins see the
clock at 151.9 to 195.8 ps and the port registers lie within 45.5 ps of
their mean, and the slices' registers are clocked 120 to 164 ps later than
the top's.

Scan is full, with chains per clock domain: four in each slice, four core and
one APB chain in the top, 21 in all at top ports. ``scan_en`` and
``test_mode`` select shift mode, in which both clocks run at 10 ns. With
``test_mode`` high the reset pins bypass the top's synchronisers and drive
the reset registers of each domain directly, so a capture cycle resets the
logic only when the tester holds a reset pin low, never from values shifted
into the synchronisers. The clock gates take ``scan_en`` as their test
enable. The slice's ``test_mode`` pin reaches no logic, since the slice takes
its reset from the top.

Floorplan
---------

Slice
~~~~~

The slice is a 1 : 1.5 portrait rectangle. The floorplan script derives the
size from the synthesised netlist after the scan swap and the utilisation
setting, and rounds both edges to 2.16 um, a multiple of the row and of the
M4 pitch. The netlist at ``SHADOW_DEPTH`` 16 has 43,306 cells, which with
scan flops take 6,321 um2 beside 2,147 um2 of macros. At the specified 54%
that gives a core of 101.52 x 153.36 um (die 105.84 x 157.68 um,
16,689 um2), and there the global route overflows on the vertical layers M3
and M5 in three attempts (runs 33 to 35, 39 and 43,
``runs/slice-route-capacity.rst``). Run 67 shared that overflow out by unit
and found it in a thin band across the whole slice, with no unit holding
most of it (``runs/slice-54-congestion.rst``), so the slice is placed at 45%
as a listed miss.

.. list-table:: Slice floorplan as built (run 66)
   :header-rows: 1

   * - item
     - value
   * - core
     - 112.32 x 168.48 um, 18,924 um2
   * - die (2.16 um margin)
     - 116.64 x 172.80 um, 20,155 um2
   * - utilisation at the floorplan
     - 44.7%
   * - pins
     - 644 on the north edge (5.5 a micron), 315 on the south edge
   * - ``core_clk``
     - middle of the north edge (x = 58.33 um) on M5, the root clock gate
       held in the top row beside it

The five macros form one column on the west edge, 128.4 um tall in all,
mirrored so that their pins face the logic. The four context bank macros are
stacked from the south corner beside the context port, the two halves of each
deep bank next to each other, and the descriptor store stands on top of them.
The plan had the store at the north corner beside the stream pins, but there
its pin edge met the descent of the stream pins into the logic and the global
route overflowed (run 33). Origins lie on the 2.16 um grid, so the pins meet
the M4 tracks. A 2.16 um halo keeps rows and cells off the pin side.

The context port is on the south edge and every other pin on the north edge.
The context pins are spread in name order over the south edge east of the
macro column, one every 0.26 um on M3 and M5 alternately, and the top puts its
port pins straight under them. The north pins were placed next to their cells
after a first placement, at least three tracks apart, so that they spread
over the whole width of the logic. Their places from run 35 were kept in
``flow/qsr_slice/pin_positions.tcl``, written by ``make slice-pins``, because
the top is placed against them. The 256-bit lanes changed the stream ports,
so that file was removed. The slice's placement now places the pins afresh
at every run. The bit-column top (runs 70 to 79) was placed against run 64's
early slice views, whose clock pin stood at the north-east corner, so the
top's floorplan must be placed again against the slice as built. Signals route up to M6. M5 and M6 straps carry power,
and the M6 straps are the block's supply pins. Taps stand every 25 um, within
the kit's 30 um.

The scan swap makes every flop a mux-scan flop before placement. After global
placement the flops are stitched into four chains of equal length, each
running down and back up a vertical strip so that both ends sit near the
north edge, and ``scan_en`` gets one leaf buffer per 8.64 um tile before
the nets are repaired.

Top
~~~

The top is a 2 : 1 rectangle as wide as the row of four slices along its
south edge, west to east in slice order, all R0, over three rows of port
buffers. The strip above the slices holds the 512-bit datapath in eight bit
columns of 64 bits, two over each slice, so that a beat's bits stay in their
column from the AXI pins to the merge. Over column c (bits 64c to 64c+63)
the scripts place, by query, the ``m_axi_wdata`` and ``m_axi_rdata`` pins of
those bits in bit order on the north edge and staging lane c's register file
at the north edge (``flow/qsr_top/pins.tcl``, ``flow/qsr_top/macros.tcl``).
The files stand upright (8.36 x 28 um) with their pins toward the centre,
lanes 0 to 3 mirrored. Lane 2's file stands at the west edge of its column,
where the fewest nets of that column cross the strip. On its side a file
would block M1 to M4 over only 8.36 um of the strip's height, but its pins,
96 nm apart, then lie along a horizontal edge, and the detailed route could
not reach them without breaking M4's end-of-line and spacing rules (run 112).
The MSI-X halves stand at the far west of the strip, and APB and scan pins
on the west edge. The AXI address, response and control pins, ``wuser``,
``ruser``, the reset and the doorbell and completion pins share a 26 um
window at the centre of the north edge, with ``core_clk`` in its middle.
Each context pin stands under its slice pin. Signals route up to M7, and M8
and M9 carry the power mesh, fed from bumps on a 40 um grid whose rows and
columns reach within half a pitch of every core edge.

The merge is built neighbour-first. Slices 0 and 1, and 2 and 3, are merged
as pairs (``u_merge.g_pair``), and each column then selects between the two
pairs into its own register (``u_merge.g_column``), so that only the half of
each pair's beat that belongs to the far columns crosses the strip's centre.
Save and restore never run together, so they share one 256-bit bus in each
direction across the centre (``u_merge.eastbound``, ``u_merge.westbound``),
and the high half of the MSI-X beat rides them too. Each column keeps its own
copy of ``restore_mode`` for its share of the buses' selects. Before net
repair the place stage gives every net of more than 24 loads a tree of
buffers, 16 loads to a buffer at their centre, since net repair otherwise
buffers such a select or enable as a chain along its route.
The CRC keeps a registered 32-bit partial in each column (``u_crc.g_column``)
and one fold. The place stage reports the nets that cross the strip's middle
and each register file, and the utilisation of each quarter
(``flow/qsr_top/strip_report.tcl``).

.. list-table:: Top floorplan as built (run 116)
   :header-rows: 1

   * - item
     - value
   * - core
     - 503.28 x 252.72 um
   * - die
     - 507.60 x 257.04 um, 130,474 um2
   * - channel between slices
     - 11.232 um
   * - strip above the slices
     - 73.44 um
   * - free-area utilisation once placed
     - 29.2% (quarters west to east 29.6, 39.2, 34.4 and 13.4%)
   * - nets across the strip's middle
     - 1,392 (2,448 in run 78, 3,914 in the first pass, run 55)
   * - nets across lane 2's file, the most at a file
     - 1,971
   * - global-route overflow, a quarter of the tracks kept free
     - 664 on the placed top, 1,826 after the tree, nearly all at lane 2's file

With the fanout trees the place stage reads -12.3 ps and the repair after
global route finishes (run 116: -53.6 ps, TNS -19.7 ns, where runs 97 to 101
did not finish). The upright files route in detail (run 118: 56 violations
after 13 iterations, without repair), where the files on their side left
6,673 faults at their pins (run 112). A channel of 0.864 um (a 56 um strip)
overflowed by 345,891 (run 70), and register anchors by name made every
attempt worse (runs 71, 74 to 76). The records are in
``runs/top-fanout-trees.rst`` and ``runs/top-bit-columns.rst``.

The first pass put the CRC, the AXI master and its host pins at the middle of
the north edge and the register files at the two ends, so every beat crossed
the strip twice. It needed a strip of 125 um and a core of 613 um, wider than
the row of slices, and routed to one violation at 12.7% of its free area
(runs 58 and 64, ``runs/top-first-pass.rst``).

Budgets
-------

.. list-table::
   :header-rows: 1

   * - item
     - budget
   * - setup and hold uncertainty
     - 30 ps and 10 ps
   * - derate
     - 5% early and late on cells and nets, 10% on the typical-only macros
   * - host AXI ports
     - 400 ps input and output delay
   * - doorbell and completion ports
     - 550 ps
   * - context ports
     - 450 ps
   * - APB ports
     - 1.8 ns
   * - scan ports (``shift``)
     - 3.0 ns
   * - slice clock insertion
     - at most 250 ps at the slow corner
   * - SLVT cells
     - at most 35% of cells
   * - flops behind clock gates
     - at least 85%
   * - idle standard-cell power
     - at most 15% of full-rate save power
   * - static IR drop
     - 0.5% in the slice and 2.0% in the top, 2.5% in total

Slice port budgets
~~~~~~~~~~~~~~~~~~

The slice is closed on its own, so each of its ports gets a delay outside the
pin that stands for the top's part of the path. Every delay counts from the
mean clock arrival at the registers, as at the top, and the top's tree clocks
each slice pin early by the slice's insertion delay, so the two levels' port
registers share one reference.

* The context ports pass through the top unregistered. A top pin reaches its
  slice pin through one port buffer in the rows under the slices and a few
  microns of wire, which we allow 50 ps at the slow corner. An input that
  arrives 450 ps after the edge at the top pin therefore arrives 500 ps after
  it at the slice pin. An output must leave the top pin 450 ps before the
  edge, so it must leave the slice pin 500 ps before it.
* The north ports face registers in the top: the record route buffers, the
  merge stage above each slice and the sequencer. A top register's clock to
  output and its wire along the strip take about 250 ps, and a slice input
  needs a few buffers more than that to reach its own port register. We split
  the cycle evenly, 500 ps outside the pin and 500 ps inside it, in both
  directions. The reset pin carries the top's synchronised reset and is
  treated the same.
* The scan pins get the top's 3.0 ns in ``shift``, plus 500 ps for the wire
  from the top's west edge to the slice's north edge. In ``func`` they idle
  and take the north ports' budget, so that no endpoint is left open.
* Hold uses no delay outside the pin (``-min 0``) on every port, which is
  safe while the top's registers are balanced with the slice's.

.. list-table:: Slice port budgets (outside the pin, ps)
   :header-rows: 1

   * - ports
     - top budget
     - top's part
     - slice input delay
     - slice output delay
   * - ``ctx_*``
     - 450
     - 50
     - 500
     - 500
   * - ``doorbell_*``, ``completion_*``, ``save_*``, ``restore_*``, ``seq_*``, ``core_rst_n``
     - register in the top
     - 500
     - 500
     - 500
   * - ``scan_in``, ``scan_out``, ``scan_en`` (``shift``)
     - 3000
     - 500
     - 3500
     - 3500

Constraints
~~~~~~~~~~~

Each level has one SDC for each mode (``constraints/LEVEL.MODE.sdc``),
arranged by clock and then by interface. The clocks, uncertainties and port
delays are the specification's, in ps. ``func`` holds ``scan_en`` and
``test_mode`` at 0 and ``shift`` holds them at 1. Every cell and net has a 5%
derate early and late, and the macros, whose views are typical only, 10% on
their cell delays. The top's exceptions are few and each has its reason beside
it in the SDC:

* The reset pins reach only the first stage of a ``qsr_sync``. Their paths
  are bounded to 1.0 ns and have no hold check.
* Paths between ``apb_clk`` and ``core_clk`` cross through the four-phase
  handshake with the data held stable. They are bounded to one core cycle
  with clock latency ignored, and have no hold check.
* In ``func`` the slices' scan chains are false paths: with ``scan_en`` held
  low, bits 0 to 15 of ``scan_in`` reach only the chains' scan inputs and
  bits 0 to 15 of ``scan_out`` come only from the chains' last flops, which
  ``scripts/check_floorplan.py`` confirms in each placed level. The
  ``shift`` mode times them.

The slice has no exception beyond the case analysis of its scan controls.

Flow
----

Synthesis runs in OpenROAD-flow-scripts at the slow corner. Every later stage
is a script of our own in ``flow/scripts``, run by ``flow/flow.mk`` with the
level's settings in ``flow/LEVEL/settings.tcl``. A stage runs again when the
content of its inputs changes.

.. list-table::
   :header-rows: 1

   * - stage
     - database
     - what it does
   * - floorplan
     - ``2_1_floorplan.odb``
     - outline from the netlist's area, macros, taps, scan swap to SDFH
   * - pdn
     - ``2_2_pdn.odb``
     - power grid
   * - global placement
     - ``3_1_global_place.odb``
     - two passes around pin placement, then the scan chains by location
   * - placement
     - ``3_place.odb``
     - scan enable leaves, ties, port buffers, net and timing repair
   * - clock tree
     - ``4_cts.odb``
     - gates and tree, constraints again on the built tree, setup and hold repair
   * - global route
     - ``5_1_global_route.odb``
     - route guides, repair where the level asks for it (``route_repair``)
   * - detailed route
     - ``5_2_route.odb``
     - routing to the level's top layer
   * - ECO
     - ``5_3_eco.odb``
     - repair on extracted parasitics, changed nets routed again, or the
       routed database passed on where the level sets ``eco_repair 0``
   * - swap
     - ``5_4_swap.odb``
     - cells on failing paths and drivers of nets over the slew limit one
       threshold flavour faster on the ECO stage's extraction, every wire
       and place kept
   * - final
     - ``final/6_final.*``
     - fill, netlist, DEF, SDC, SPEF, GDS with the kit's cells merged in

The first pass (runs 35 to 38) stopped the detailed route early
(``route_end_iteration 1``) and passed the database on unrepaired. Both
levels now run the router's 30 iterations and repair in the ECO stage
(``route_end_iteration 30``, ``eco_repair 1``).

The ECO stage sizes on the routed database's extraction and then routes
every signal net again, so its result is judged on a new extraction that
differs from the one it repaired on. On run 122's slice its repair reached
+0.1 ps and the rerouted database read -53.3 ps. The swap stage closes that
gap without touching a wire. The R, L and SL flavours of an ASAP7 cell share
their outline, pins and blockages and differ only in the implant layer, so a
cell can take a faster flavour in place and the extraction stays exact. Each
round moves every cell on a failing path, and every driver of a net over its
slew limit, one flavour faster. A swapped cell goes back a flavour where its
outputs fall below the level's hold margin (or the routed worst, if lower)
with the scan ports free, and the result is kept only if no figure is worse
than the ECO stage's (``runs/swap-stage.rst``).

A functional change after layout can be made as an ECO on the routed top
instead of a new layout. The RTL is synthesised again, that netlist becomes
the one that sign-off's equivalence check compares with, and a script under
``flow/eco`` adds the changed logic to the ECO stage's database, reroutes,
and runs the swap and final stages and the views on the result. Such a
script belongs to the layout it patches and is not part of ``make``. The
top of run 127 is run 126's layout patched by
``flow/eco/write_unseen.mk`` (``runs/apb-write-unseen.rst``), and ``make``
builds a new layout from the current RTL, which needs no patch.

The slice's timing views (``views/``) are written from ``6_final.odb`` and
its SPEF, one corner a session, so that the fast view does not take the slow
corner's clock-to-output. The top links them with its netlist. ``make views``
gathers both levels' hand-off views under ``build/views``, the top's timed
with the slice's.

Verification
------------

* The self-checking testbench ``tb/qsr_tb.sv`` drives ``qsr_top`` through its
  ports only and checks it against a reference model of its own. Its runs are
  listed in the README and in ``designs/qsr_top.json``. The slice is tested
  where it stands, as ``dut.u_slice0``.
* ``model/qsr_model.py`` is a Python reference model of the context port,
  quiesce tracker, shadow, image layout and CRC, with its own tests.
* ``model/protocol.m`` and ``model/pipeline.m`` are Murphi models of the
  record protocol and of the context pipeline (``make model``). Each
  counterexample that they gave while the rules were settled is a directed
  step of the testbench, named after the model's rule switch:

  .. list-table::
     :header-rows: 1

     * - counterexample
       - switch
       - bench run
     * - a full shadow ejects records without limit and wraps the count
       - ``GATE_EJECT``
       - ``test=limits``
     * - DISCARD misses a doorbell that waits in a record buffer
       - ``DISCARD_SEES_BUFFER``
       - ``test=limits``
     * - a record arrives during RESTORE and overtakes the restored ones
       - ``GUEST_WAITS_FOR_RESUME``
       - ``test=restore_errors``
     * - a delivery in the cycle of a STOP transition is lost
       - ``STOP_SEES_SAME_CYCLE_COUNT``
       - ``test=limits`` (a sweep of six offsets)
     * - an issue and a completion of one queue in one cycle
       - ``COUNT_ADDS_ALL_CHANGES``
       - ``test=records`` (a sweep of twelve offsets)
* Sign-off is the installed ``signoff`` command with ``signoff/qsr_slice.toml``
  and ``signoff/qsr_top.toml``.
* Our own checks cover what the command does not measure, and ``make
  signoff`` runs them after it. ``scripts/scan_shift.sh`` traces every chain
  of the final netlists and shifts a pattern through it at the top's ports.
  ``scripts/idle_power.sh`` compares the standard cells' power in the
  workload's idle window with a full-rate save. ``scripts/xcheck.sh`` runs
  the final netlists in four-state Icarus and fails on any control output
  left unknown after reset. ``scripts/check_targets.py`` counts the SLVT
  share and the gated flops and measures clock insertion and skew at each
  level. ``scripts/check_floorplan.py`` holds each placed level to its
  utilisation and the top to its channels. ``scripts/flat_timing.sh`` times
  the top with the slices as their routed netlists at the slow and fast
  corners, with both levels' exceptions. IR drop is the sign-off command's
  check at each level.
