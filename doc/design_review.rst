Design review
=============

The plan was reviewed against the requirements before design work, again
after the first pass of the specification, when the stream buses became
256-bit lanes, and after the first full pass, when the floorplan was
revised. Each row gives the failing case, its
severity, what the plan now does, and the test or run that covers it. Bench
runs are named by their plusargs (``test=...``), and each prints a ``note:``
line that names the finding it checks (for example ``DR-03: CRC error on
RESTORE``). A row whose cover is still open says so.

Findings on the plan
--------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-01
     - A doorbell is delivered to a RUN queue with no DMA open, STOP arrives,
       the queue goes STOPPED at once and the engine's retiring write is
       dropped, so the doorbell is in neither the image nor a replay.
     - high
     - The count holds records delivered and not yet retired, and every
       delivered record is retired by one WRITE_RETIRE.
     - ``test=records`` (STOP between delivery and retire);
       Murphi ``model/protocol.m``
   * - DR-02
     - A queue engine reads one deep bank every cycle during a save; with port
       priority the save never ends.
     - high
     - The stream has priority and reserves its slots three cycles ahead;
       ``ctx_req_ready`` is low in reserved cycles, so accepted requests keep
       5 cycles.
     - ``test=contention``; Murphi ``model/pipeline.m``
   * - DR-03
     - Restored records overflow a shadow, or a CRC error part way through a
       restore leaves records applied and a retry duplicates them.
     - high
     - Record counts in the header are reserved in every slice before
       anything is written; a function image is CRC-checked in the staging
       buffer before broadcast; a failed device restore removes the records
       written from the image.
     - ``test=restore_errors``
   * - DR-04
     - A full shadow holds a completion that quiesce needs behind doorbells,
       and the shared record port stalls the whole device.
     - high
     - Separate doorbell and completion paths with a buffer per slice and
       kind; a STOPPING record is delivered when the shadow is full; only the
       full slice's doorbell path waits; almost-full at ``SHADOW_DEPTH - 8``.
     - ``test=shadow``; Murphi ``model/protocol.m`` (deadlock)
   * - DR-05
     - A doorbell lands in the shadow after SAVE and DISCARD drops it.
     - medium
     - Saved records are marked; DISCARD is refused with RECORD_AFTER_SAVE if
       an unsaved record of the function exists.
     - ``test=records``
   * - DR-06
     - A slice with its root gate closed never sees a synchronous reset, and
       its gate enable is unknown at power-up.
     - high
     - Every gate in front of registers with a reset includes the
       synchronised reset in its enable, and a reset lasts at least 16
       cycles. The record-input slots have no reset, and their gates open on
       the slot's write alone.
     - ``test=core_reset`` (first request taken exactly four cycles after
       ``core_rst_n`` rises); ``make xcheck``, the four-state Icarus run of
       the synthesised top, and ``make four-state`` on run 64's final
       netlists (``runs/xcheck.rst``)
   * - DR-07
     - Sixteen issues wrap a 4-bit count to zero and STOP marks a busy queue
       STOPPED.
     - medium
     - A 6-bit count; WRITE_ISSUE at a count of 48 is refused with BUSY.
     - ``test=limits``
   * - DR-08
     - The top cannot reach 52% of its free area with four abutted 1 : 1.5
       slices in a 2 : 1 outline.
     - high
     - No fix keeps every requirement. The slices are placed as close as
       routing allows and the free-area utilisation is measured and listed.
     - ``runs/top-floorplan-place.rst`` (32.1% at 4.32 um channels) and
       ``runs/top-global-route-strip.rst`` (28.2% placed at 11.232 um).
       The strip grew to 125 um for its buses, and the 2 : 1 core to 613 um
       around it (DR-09, run 58), which takes the figure to 12.7% of
       107,533 um2. In bit columns at 11.232 um channels the placed top
       reads 29.7% (run 78, ``runs/top-bit-columns.rst``). Missed and
       listed in ``signoff/pending``
   * - DR-09
     - The north strip above the slices needs about 1,320 horizontal wires
       against about 1,150 tracks.
     - medium
     - ``seq_quiesced`` replaces a 64-bit vector, MSI-X sits at the far west,
       the staging macros are split in two groups, and the channel is set at
       global route.
     - ``runs/top-global-route-strip.rst``: at 4.32 um channels up to 3,339
       nets cross the strip against about 2,350 tracks; at 11.232 um the strip
       routes and 10,845 of overflow is left, nearly all at the staging
       register files. ``runs/top-global-route-congestion.rst``: with the
       groups moved outward, 568 is left, none of it at the files. After the
       clock tree, with the slices' pins spread (run 37), 3,355 is left in the
       strip's centre. ``runs/top-first-pass.rst``: judged with a quarter of
       the tracks kept free, as the detailed route needs (run 52's route at
       full capacity left 277,499 violations in its first iteration), the
       strip overflows by 93,721 at a height of half the width (run 54) and
       by 90,138 with its cells spread (run 55); 3,914 nets cross its middle.
       With a strip of 125 um the placed top's route overflows by 41 at 0.6
       of the width (run 57) and by 2 in a 2 : 1 core of 613 um, wider than
       the row of slices (run 58). In bit columns the strip is 73.44 um and
       overflows by 14,141 (run 78, ``runs/top-bit-columns.rst``). Open
       until the top routes
   * - DR-10
     - Slice flops lag the top's by their insertion delay, so about 2,260
       top-to-slice paths need hold buffers.
     - high
     - Slice insertion at most 250 ps; the top's tree clocks each slice pin
       early by the latency of its timing view; flat timing checks both levels.
     - ``scripts/flat_timing.sh`` (``runs/flat-timing.rst``), seen to fail on
       bad inputs. In the top's first
       tree a slice pin sees the clock at 170.5 ps and the top's flops from
       350.6 ps (``runs/top-first-pass.rst``). The slice's insertion was
       about 300 to 395 ps, over the 250 ps (``runs/slice-clock-tree.rst``),
       and is 390.9 to 493.6 ps with the clock pin at the middle of the
       north edge (run 66, ``runs/slice-clock-pin.rst``). In run 52 the slice pins see the clock
       at about 181 ps, the views' tree latency is 324 to 494 ps, and the
       top's registers sit at about 420 to 840 ps; hold is met by 0.1 ps
       after the top's tree, and the slice's own insertion is 197.0 to
       463.2 ps (run 50). On the routed levels (run 61's slice, run 62's
       top, sign-off): the slice's hold misses by 32.4 ps at FF inside the
       slice, and the top's by 75.8 ps at FF from the merge into the staging
       register files and by 39.5 ps at SS from ``doorbell_data`` into the
       record router. Flat timing on run 64's final netlists and SPEF: the
       slices' registers lead the top's by 18 to 92 ps on average at the
       slow corner, and the worst hold across a slice boundary is -19.1 ps
       (slow) and -34.2 ps (fast) (``flat_timing`` in ``signoff/pending``).
       The top's new tree matches the slices' view only up to 250 ps, so
       the paths from the slices lose the excess (run 83,
       ``runs/top-clock-repair.rst``; run 79 on the bit columns,
       ``runs/top-bit-columns.rst``). Open
   * - DR-11
     - A context request cannot open the slice's root clock gate within its
       own cycle.
     - medium
     - The port registers, the activity detector and the gate enables sit on
       an ungated branch, and the root gate opens for S1 from the registered
       valid.
     - ``runs/slice-place-rtl-fixes.rst``: every setup path of the placed
       slice meets, the gate enables included, with ideal clocks.
       ``runs/slice-clock-tree.rst``: with the built tree and the root gate
       at the clock pin, the root gate's enable meets by 0.4 ps at the slow
       corner on placement parasitics. The E0 registers now sit behind a gate
       of their own on the ungated branch, opened by ``ctx_req_valid``
       (``runs/slice-rtl-gates.rst``), whose enable path is not yet timed in
       a layout. Run 61's slice sign-off: the worst setup path is a port
       input into ``u_ctx_bank.request_select`` (-121.8 ps), not a gate
       enable; its other 367 failing endpoints have not been read for gate
       enables. ``make check-targets`` on run 64: the worst gate enable in
       the slice misses setup by 56.1 ps at the slow corner, and by 33.0 ps
       in run 66 (``runs/slice-clock-pin.rst``). Open
   * - DR-12
     - Macro power alone uses much of the top's IR-drop share.
     - medium
     - Bumps on a 40 um grid as sources, staging macros in two groups, the
       split confirmed from the slice's measured drop.
     - ``signoff run --only power,ir`` at each level. The top's
       configuration fed the first-pass mesh at 105 bumps (15 x 7) on a
       40 um grid with the rails alternating, from
       ``scripts/bump_sources.py``, and feeds the bit-column mesh at 91
       (13 x 7), whose drop has not been measured. On run 62's
       routed top, with one source point a bump, the drop was 5.86% on VDD
       (at staging register file lane 1, north edge) and 5.16% on VSS,
       against 2% (``runs/top-first-pass.rst``); the slice's own drop passed
       (run 61). With the sources as points along a 16 um pad, run 64 reads
       3.34% on VDD and 3.26% on VSS, worst at the staging register files
       beyond the last bump row; the slice reads 0.27% against 0.5%. Open

Second review of the specification
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - A RUN queue with 48 DMAs open takes 16 doorbells, and the 6-bit count
       wraps to zero; or 48 delivered doorbells make every issue BUSY.
     - high
     - Doorbells and replayed records are delivered only while the count is
       below 32; issues keep their limit of 48, so the count stays at or
       below 48.
     - ``test=limits``; Murphi ``model/protocol.m`` (no wrap)
   * - R2-2
     - The beat CRC travels only on the AXI user bits, which host memory does
       not keep, so a stored image loses its CRCs.
     - high
     - Not fixed. At depth 16, dropping the state beats and carrying 16
       CRCs a beat gives 457 data beats and 29 CRC beats, 486 in all. The
       measured fill and drain of a device save is 25 cycles (498 cycles for
       473 beats), so the image would end near 511 cycles against 499. The
       fix needs the fill and drain cut to 13 cycles first.
     - open, listed in ``signoff/pending`` (``image_crc_in_memory``)
   * - R2-3
     - With a full shadow, a second doorbell of a STOPPING queue passes
       through while its first waits in the shadow, so replay moves the tail
       backwards.
     - medium
     - When the shadow is full and holds a record of the same queue, the
       oldest such record is delivered and the new one takes its entry.
     - ``test=shadow``; Murphi ``model/protocol.m`` (order)
   * - R2-4
     - Doorbells that arrive during a restore take the entries that the
       image's records need, or are erased when the restore fails.
     - medium
     - RESERVE takes the image's record count in the cycle of the check;
       arrivals use only unreserved entries; a failure removes only records
       written from the image.
     - ``test=restore_errors`` (a failed restore keeps the doorbell, arrivals
       skip reserved entries, device restore)
   * - R2-5
     - A stopped queue fills its slice's doorbell buffer, and the single
       ``doorbell_ready`` then blocks doorbells of every slice.
     - medium
     - ``doorbell_ready`` and ``completion_ready`` have one bit per slice,
       driven only by that slice's buffer; the sender may offer another
       slice's record while one waits.
     - ``test=shadow`` and ``test=limits``

Review of the 256-bit stream lanes
----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - With one 512-bit register above each slice, a device save at depth 16
       with every shadow full takes each slice's two record beats back to
       back, but the second cannot be whole until two cycles after the first
       is taken. Four gaps in the records phase delay the body, and the
       image ends at 501 cycles against 499. At depths 32 and 48 slice 0's
       three or four record beats reach the stage two cycles apart, and
       slices 1 to 3 refill a freed entry too late for their third record
       beat, so W stops for 6 and 10 cycles and the image ends at 499 and
       507 cycles.
     - high
     - The stage above each slice holds two beats, in its save register and
       in its restore register, which a save leaves unused, and halves are
       written straight into them. A half flag places every half, and a
       high half without a low half before it is dropped. Above depth 24
       the stage has a third save entry. A device save sends its first
       record half in the cycle after ``seq_valid``, and the header waits
       until slice 0 holds as many halves as it has record beats, so every
       record beat is taken back to back. W starts at once for an image of
       11 or more record beats. The image ends at 498, 494 and 499 cycles at
       depths 16, 32 and 48.
     - ``test=workload`` (``FIGURE device_image_cycles``, W beats back to
       back with ``m_axi_wready`` high); the run prints no note for this row.
       The sign-off bench leaves no half behind, since a core reset clears
       both sides in the same cycle. ``make lanes`` sends lone high halves
       and replaced low halves to slice 0's restore port (a bench of the
       slice alone) and to the top's save receiver of slice 0 (halves forced
       during ``test=function``).
       CI runs the bench at depth 16 only. The depth-32 and depth-48 figures
       come from local Verilator builds with ``SHADOW_DEPTH`` changed, which
       CI does not run. In those builds all twelve runs pass, now that the
       bench's watchdog grows with the depth and its DR-07,
       DISCARD_SEES_BUFFER and R2-1 steps no longer assume a shadow of 16.
       Before that, ``test=function`` stopped at the 50,000-cycle watchdog
       and ``test=limits`` failed its record count, from those assumptions
       alone. The 499 cycles at depth 48 count from the APB access, and 493
       from the cycle in which the command starts in the core.

Review of the floorplan revision
--------------------------------

The first full pass (run 64) led to a revision: the top's datapath in bit
columns over the row of slices, the slice's clock pin at the middle of its
north edge, every input captured before any logic, and the outline goals.
The revised plan was reviewed with the first pass's measured figures.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - FR-1
     - With ``m_axi_wready`` registered before use, the master learns of a
       take one cycle late and offers the same beat again, so the host takes
       it twice; dropping ``wvalid`` after each beat instead halves the rate
       and the image takes about 970 cycles. ``awready``, ``arready`` and
       ``ctxN_record_ready`` are alike, and a doubled record breaks the
       open-work count.
     - high
     - Valid and data inputs are captured first. A ready input steers only
       its channel's output register and small state: the AXI master keeps
       a skid register behind the W output, and the shadow's record output
       already had two places. ``doorbell_ready`` and ``completion_ready``
       come from registers, and each slice and kind has three buffer
       entries, one of them for the record still in the port register.
     - ``test=axi`` and ``test=records``, ``FR-1:`` steps with every ready
       toggling each cycle and at random (``runs/bench-fr1-readies.rst``).
       A ready toggling every cycle cannot by itself show a doubled take on
       one register stage; the random pattern covers that case.
   * - FR-2
     - A flat four-to-one select leaves about 2,000 wires at the strip's
       centre with MSI-X, CRC partials, the record router and controls, 39
       a micron of a 51 um strip, where the first pass routed 31 and failed
       at 49.
     - high
     - The merge is neighbour-first (``u_merge.g_pair``: slices 0 and 1,
       and 2 and 3), then each column selects between the two pairs
       (``u_merge.g_column``). The CRC keeps one registered partial a column
       (``u_crc.g_column``) and one fold. The nets across the centre and
       across each register file are counted before the strip is routed.
     - the top's global route with a quarter of the tracks kept free, and
       the crossing counts, in ``runs/top-bit-columns.rst``. Run 78 has
       2,448 nets across the centre and 14,141 of overflow at the register
       files of lanes 3 and 4. Open
   * - FR-3
     - Over slice 0 the strip would hold two register files, both MSI-X
       macros, APB, sequencer, AXI address logic and the CRC's final stage,
       about 76% locally against 50% over the other slices.
     - medium
     - Only columns 0 and 1, MSI-X and APB at the west end; sequencer, AXI
       address and response logic, the CRC fold and the record router
       toward the centre.
     - each quarter's local utilisation in the placed top's report
       (``runs/top-bit-columns.rst``), 26.8, 40.4, 39.8 and 12.0% from west
       to east in run 78
   * - FR-4
     - The device image has one cycle to spare (498, 494 and 499 cycles at
       depths 16, 32 and 48), so one register added on the save path breaks
       the limit at depth 48.
     - high
     - No register was added on the save path: the pair stage of the merge
       is combinational into the column register, the W skid register only
       holds a beat while ``wready`` is low, and the record ports are off
       the save path. Every such change is measured at the three depths.
     - ``make image-cycles``: 498, 494 and 499 cycles after the merge and
       port changes (``runs/bench-fr1-readies.rst``)
   * - FR-5
     - A top insertion of 400 ps taken from the clock pin leaves
       ``doorbell_ready`` at -90 ps.
     - rejected
     - The port budgets count from the mean clock arrival at the port
       registers, in the SDC and in sign-off, so insertion does not consume
       them. What binds is the spread of the port registers about that mean
       (50 ps), which the clock tree keeps.
     - sign-off's clocks check (port-register skew) at both levels; flat
       timing counts the top's port budgets from the top's own registers
       (``runs/flat-timing.rst``)
