Flat timing across the hierarchy
================================

The sign-off command times the top with each slice as its Liberty view, so
paths inside a slice and the balance between the top's tree and the slices'
trees are not seen at the top (DR-10). ``scripts/flat_timing.sh`` times the
whole design in one OpenSTA session a corner: the top's netlist with the four
slices linked as the slice's netlist, the kit's cells and the SRAM views, the
top's SPEF and the slice's SPEF read once into each slice instance
(``read_spef -path u_sliceN``), both levels' ``func`` SDC translated to the
flat design, OCV and propagated clocks. ``make flat-timing`` runs the slow
and fast corners side by side, two threads each.

The script reports worst setup and hold slack, the worst paths that pass a
slice pin in either direction, and the mean clock arrival at the flops of the
top and of each slice. It exits with 1 on negative slack, on a missing input,
on a black box with connected pins, on a slice instance that is not found, on
a SPEF read that annotates fewer than 99% of its nets, on any loaded driver
left without parasitics or with only some of its loads, and on any SDC
command that it cannot translate or whose condition the flat design does not
meet.

Constraints in the flat design
------------------------------

Each level's SDC is read command by command (``scripts/flat_sdc.tcl``), so
that every exception of either level holds in the flat design with the same
meaning and reason:

* A slice pin is a path's end or start at the top, where the slice is a
  timing view, but a hierarchical pin in the flat design. An exception that
  names slice pins in ``-from`` or ``-to`` names them in ``-through``
  instead, which matches the same paths. The top's two SLICE CHAINS false
  paths are the only such exceptions. The first read them as written and
  matched nothing in the flat design.
* The top's port budgets count from the mean clock arrival at the top's own
  registers, as in the top's sign-off. In the flat design the sign-off command's
  ``at_mean_arrival`` also counted the slices' 29,248 flops, which are
  ordinary registers there. It chose a register in slice 1 (late arrival
  664.5 ps at the slow corner, against 719.3 ps at the register now chosen),
  which moved every port budget of the top by about 55 ps.
* The slice's clocks, port delays, drivers and loads describe its boundary,
  which the joined netlists replace. They are counted and left out.
* The slice's case analysis (``scan_en`` and ``test_mode`` at 0) is checked
  against the top: every load of each slice pin must carry the held value,
  as the top's own case analysis sets it. The slice's derates on library
  cells are applied (the context bank's 10% on ``fakeram7_128x64``), and a
  derate without objects must equal the top's.
* The slice SDC has no false or multicycle path and no delay bound. Any that
  it gains would be applied to each instance with the instance's prefix.

Every exception applied is listed, after the comment lines above it in its
SDC, in ``build/checks/flat_CORNER.constraints``.

Run 64
------

Run 64's sign-off netlists and SPEF (``layout/final.v`` and
``parasitics/SS.spef`` and ``FF.spef`` of each level's sign-off run)::

   make flat-timing CHECK_FLOW=RUN64/flow CHECK_SIGNOFF=RUN64/signoff

   core_clk: mean arrival 671.6 ps over 9046 of the top's registers, reference u_axi_master.beat_user[17]$_DFFE_PP_/CLK at 671.6 ps
   sdc_translation                        0 problems        0  PASS
     8 slice pins held by the slice SDC, checked against the top
   setup_slack/slow                         -395.9ps      0ps  FAIL
   hold_slack/slow                           -38.6ps      0ps  FAIL
   boundary_setup_slack/slow                -395.9ps      0ps  FAIL
   boundary_hold_slack/slow                  -19.1ps      0ps  FAIL
   setup_slack/fast                         -109.5ps      0ps  FAIL
   hold_slack/fast                           -75.8ps      0ps  FAIL
   boundary_setup_slack/fast                 -53.9ps      0ps  FAIL
   boundary_hold_slack/fast                  -34.2ps      0ps  FAIL

The path of -442.4 ps from ``scan_in[12]`` to a scan input in slice 3 is
gone at the slow corner, and its -129.8 ps at the fast corner with it. What
is left:

* Slow setup, -395.9 ps: ``ctx2_req_queue[4]`` through the top's port buffer
  into ``u_slice2/u_ctx_bank.request_select[13]``. The top's sign-off reads
  this class of path at the slice's view as -351.7 ps (``qsr_top:slack``).
  Next come -395.3 ps inside each slice (``u_desc_store.write``), as in the
  slice's own sign-off (``qsr_slice:slack``).
* Slow hold, -38.6 ps: the record router's doorbell entries, against
  -39.5 ps in the top's sign-off at the same corner.
* Fast setup, -109.5 ps into a record-router entry gate's enable, and fast
  hold, -75.8 ps at the staging register files' write data: both equal to
  the top's sign-off at the fast corner.
* Across the boundary: the same context port path at the fast corner
  (-53.9 ps, ``ctx2_req_queue[4]``), and hold from the slices' save lanes
  into the top's merge registers (-19.1 ps at the slow corner,
  ``u_slice1/u_pack.save_data[212]`` to ``u_merge.held_data[980]``) and from
  ``u_slice1/u_shadow.doorbell_ready`` into the record router's ``room``
  register (-34.2 ps at the fast corner).
* The slices' flops lead the top's by 18.0, 92.4, 90.9 and 47.1 ps on
  average at the slow corner (slices 0 to 3), and lag by 29.6, -39.3, -45.7
  and 4.6 ps at the fast corner.

.. list-table:: Run 64, flat timing before and after the translated SDC (ps)
   :header-rows: 1

   * - corner
     - setup
     - hold
     - boundary setup
     - boundary hold
   * - slow, before
     - -442.4
     - -86.2
     - -442.4
     - -19.1
   * - slow, after
     - -395.9
     - -38.6
     - -395.9
     - -19.1
   * - fast, before
     - -129.8
     - -75.8
     - -129.8
     - -34.2
   * - fast, after
     - -109.5
     - -75.8
     - -53.9
     - -34.2

Both corners together took 5 min 30 s on two threads each, at about 4.6 GB
a session.

Notes on the set-up:

* A slice's port nets are looked up under the top's net that they join, so a
  slice SPEF is expected to annotate its D_NETs less its ports (46,541 of
  48,010 for the placed slice). The 11 unannotated drivers left are unread
  top inputs (``apb_paddr[1:0]``, ``m_axi_bid[3:0]``, ``m_axi_rid[3:0]`` and
  ``m_axi_rlast``), which have no wire.
* The top's SDC derates only the top's SRAMs, so the script repeats the slice's
  10% derate on ``fakeram7_128x64``.
* Taps and fill have neither a view nor pins and stay black boxes (15,873).
* The SPEF's divider is read from the file and set before each read, as the
  sign-off command does for flat layouts.

Runs on the placed databases
----------------------------

No level is routed yet, so we wrote the netlists of both placed databases with
``write_verilog`` and estimated their parasitics from placement
(``estimate_parasitics -placement -spef_file``). No tree is built at either
level, so every gate drives its flops straight and the slack is tens of
nanoseconds negative. These runs show that the linking, the SPEF reads and the
reports work, not the design's timing::

   scripts/flat_timing.sh --corner slow --libs 'SS CELLS AND SRAM VIEWS' \
     --top top_place.v --top-spef top.spef --block slice_place.v --block-spef slice.spef \
     --instances 'u_slice0 u_slice1 u_slice2 u_slice3' --sdc constraints/qsr_top.func.sdc --log LOG

   unlinked_cells                                  0        0  PASS
   spef/top_place.v                      55732/55732      99%  PASS
   spef/u_slice0                         46542/46541      99%  PASS
   unannotated_drivers                             0        0  PASS
   partially_annotated_drivers                  1088        0  FAIL
   setup_slack/slow                       -55738.2ps      0ps  FAIL
   hold_slack/slow                        -54275.3ps      0ps  FAIL
   boundary_setup_slack/slow              -47171.0ps      0ps  FAIL
   boundary_hold_slack/slow               -43001.2ps      0ps  FAIL

The worst boundary setup path runs from ``u_merge.restore_valid[3]`` in the top
to the enable of ``u_slice3/u_pack.u_input_gate``, so paths are traced through
the slice pins as intended.

.. list-table:: Placed databases
   :header-rows: 1

   * - corner
     - setup (ps)
     - hold (ps)
     - boundary setup (ps)
     - boundary hold (ps)
     - partially annotated drivers
   * - slow
     - -55,738.2
     - -54,275.3
     - -47,171.0
     - -43,001.2
     - 1,088
   * - fast
     - -28,802.4
     - -28,879.4
     - -24,853.9
     - -24,317.8
     - 1,088
   * - slow, no parasitics
     - -24,245.0
     - -24,187.6
     - -21,094.1
     - -17,407.2
     - not read

The 1,088 partially annotated drivers are all scan enable leaves, 199 in each
slice and 292 in the top. Each leaf net has the name of its buffer
(``scan_enable_leaf_N``). The SPEF writes a net's inner nodes as
``NET:K``, and the reader takes ``scan_enable_leaf_N:K`` for pin ``K`` of that
instance (warning 1652), so those loads lose their wires. The flow must name
the buffers apart from their nets before the check can pass.

Broken inputs
-------------

Each of these runs stopped with exit 1:

.. list-table::
   :header-rows: 1

   * - input
     - what the script printed
   * - the slice SPEF path pointing to no file
     - ``flat timing: cannot read .../no_such.spef``
   * - ``u_slice9`` in place of ``u_slice3``
     - ``instance/u_slice9  missing  linked  FAIL``, nothing timed
   * - the top's netlist given as the slice's
     - ``unlinked_cells  4  0  FAIL`` (``u_slice0`` to ``u_slice3`` as
       ``qsr_slice`` black boxes), nothing timed
   * - run 64's netlists without parasitics, with a copy of the slice SDC
       that holds ``scan_en`` at 1
     - ``sdc_translation  4 problems  0  FAIL``, one a slice: ``the slice SDC
       holds u_slice0/scan_en at 1, but u_slice0/scan_enable_leaf_85_buffer/A
       and 6 more loads are not``
   * - the same, with ``set_disable_timing [get_cells u_ctx_bank*]`` added to
       the slice SDC
     - ``flat timing slow: FAIL (flat timing: set_disable_timing in
       slice_disable.sdc cannot be translated), nothing timed``

What is still open
------------------

* A boundary net is annotated from the side of its driver. Whether OpenSTA
  joins the two levels' wires of such a net has not been checked.
* The reference register for the top's port budgets is chosen by this script
  as the sign-off command's procedure would choose it, from the flat session's arrivals. The top's
  flops arrive about 10 ps earlier there than in the top's own session with
  the slices' views (mean late arrival 709.1 against 719.1 ps at the slow
  corner), so the chosen register differs from the sign-off's
  (``u_merge.broadcast_data[921]`` at the slow corner).
* Only the ``func`` mode is timed flat. The ``shift`` mode, which times the
  slice chains' pins, is not.
