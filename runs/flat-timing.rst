Flat timing across the hierarchy
================================

The sign-off command times the top with each slice as its Liberty view, so
paths inside a slice and the balance between the top's tree and the slices'
trees are not seen at the top (DR-10). ``scripts/flat_timing.sh`` times the
whole design in one OpenSTA session a corner: the top's netlist with the four
slices linked as the slice's netlist, the kit's cells and the SRAM views, the
top's SPEF and the slice's SPEF read once into each slice instance
(``read_spef -path u_sliceN``), the top's ``func`` SDC, OCV and propagated
clocks.

The script reports worst setup and hold slack, the worst paths that pass a
slice pin in either direction, and the mean clock arrival at the flops of the
top and of each slice. It exits with 1 on negative slack, on a missing input,
on a black box with connected pins, on a slice instance that is not found, on
a SPEF read that annotates fewer than 99% of its nets, and on any loaded driver
left without parasitics or with only some of its loads.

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

What is still open
------------------

* No run has used extracted SPEF or a built tree at the top. The final run
  needs the sign-off runs' ``layout/final.v`` and ``parasitics/CORNER.spef``
  of both levels.
* The top's SDC places its port delays against the mean clock arrival of all
  registers, which in a flat session includes the slices' flops.
* A boundary net is annotated from the side of its driver. Whether OpenSTA
  joins the two levels' wires of such a net has not been checked.
