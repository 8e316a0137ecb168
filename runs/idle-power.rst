Idle power against full-rate save
=================================

The specification limits the standard cells' idle power (no context traffic,
no save or restore, clocks running) to 15% of their power during a save at one
512-bit beat per cycle. ``scripts/idle_power.sh`` measures both on one pair of
netlists, the top with the four slices inside, at the typical corner and at
1.0 ns (core) and 4.0 ns (APB). Macros are left out of both figures.

Method
------

- The bench's ``test=workload`` run already marks both windows. The idle
  window (``idle_start_ns`` to ``idle_end_ns``, 600 cycles) follows STOP of
  every function and the filling of every shadow, with no context traffic.
  The save window (``save_start_ns`` to ``save_end_ns``) is the timed device
  save with ``awready`` and ``wready`` held high, 473 beats in 497 cycles.
  No new bench run was needed.
- Verilator builds the bench around the two netlists, with cell models
  written by Yosys from the typical Liberty files and a latch model for the
  ICG cells. The trace needs ``--trace-underscore``, since synthesis names
  most nets ``_12345_``. The build takes about 18 minutes on three threads
  and is kept until a netlist or the bench changes.
- Verilator's SAIF writer counts from time zero and cannot be reopened.
  The script therefore runs the workload five times: once to read the window
  edges, and once up to each edge. A window's activity is the difference of
  two such files, and every run must pass and print the same figures.
- OpenSTA reads the typical libraries of the R, L and SL flavours, both
  netlists and ``qsr_top.func.sdc``. Every leaf pin gets the toggle rate and
  duty of its net. ``read_saif`` matches SAIF names to pins, so from this
  net-based file it annotated only the 2,752 top-level port pins, and it is
  not used. Fewer than 90% of the pins annotated is a failure.
- There are no parasitics and, on the synthesised netlists, no clock tree, so
  every figure here is a pre-layout estimate. Glitches are not counted.

Results
-------

The top netlist was synthesised from the RTL of commit dcad991 (unchanged
since bc4c0f0) by ``make top-netlist`` with ``FLOW_BUILD`` set to a
separate folder, because ``build/flow/qsr_top/results/1_synth.v`` predated
that RTL. The slice netlist was ``build/flow/qsr_slice/results/1_synth.v``,
whose recorded input hash matched the RTL. For the second row, the slice's
database after clock tree synthesis (``build/flow/qsr_slice/4_cts.odb``)
was written out with ``write_verilog``, while the top kept its ideal clock.

.. list-table::
   :header-rows: 1

   * - netlists
     - leaf instances
     - pins annotated
     - idle (mW)
     - save (mW)
     - idle / save
     - result
   * - top and slice synthesised
     - 225,205
     - 100%
     - 3.572
     - 22.294
     - 16.02%
     - FAIL
   * - top synthesised, slice after clock tree synthesis
     - 284,409
     - 100%
     - 7.946
     - 41.333
     - 19.23%
     - FAIL

The leaf count of the first row is 48,113 in the top and 44,273 in each slice,
macros included. The run of the first row ended with::

    FIGURE idle_power_mw 3.572
    FIGURE save_power_mw 22.294
    FIGURE idle_to_save_pct 16.02
    IDLE POWER FAIL: idle is 16.02% of full-rate save, above 15%

Where the idle power goes
-------------------------

In the idle window every gated clock is still. Of the 3.572 mW, 3.359 mW is
in the slices and 0.213 mW in the top. Almost all of it is clock power in the
589 flops of each slice that sit on the ungated branch, where the port
registers capture every cycle:

.. list-table::
   :header-rows: 1

   * - register group (each slice)
     - flops
     - idle, four slices (mW)
   * - ``u_ctx_bank.request_select``, the one-hot copy of the queue number
     - 256
     - 1.256
   * - ``u_shadow.g_input``, record input buffers
     - 168
     - 0.823
   * - ``u_ctx_bank.e0_data``
     - 128
     - 0.628
   * - leakage of the slices' logic cells
     - \-
     - 0.462

The one-hot E0 register alone is 5.6 points of the ratio. By the figures
above (arithmetic, not a run), a gate on ``request_select`` enabled by
``ctx_req_valid`` would bring the ratio to about 10%, and gates on all three
groups (the record slots enabled by their write) to about 4%. With the
slice's clock tree, each slice adds 0.948 mW of idle power in the tree, in
the ungated branch to those flops (70 leaf nets) and in the delay buffers on
the slice's clock input (18 nets). The top's tree is not built yet and will
add its own trunk to the four slice pins.

Failing inputs
--------------

The first two cases ran ``scripts/idle_power.tcl`` on the activity files of
the first row, changed as stated.

- An idle activity file with the nets of ``u_slice1`` to ``u_slice3``
  removed::

      idle.activity: 319470 of 800190 pins annotated (39.9%) over 600 ns
      IDLE POWER FAIL: idle.activity annotates only 39.9% of the pins

- The idle window given as the save window, so that no save runs in it::

      FIGURE idle_to_save_pct 100.00
      IDLE POWER FAIL: idle is 100.00% of full-rate save, above 15%

- The first run on the slice after clock tree synthesis stopped in the
  build, because the flow names some scan-enable buffers after their nets
  (``scan_enable_leaf_140``), which Verilator refuses. The script now renames
  such instances in its simulation copy. The next run stopped on the tap
  cells, which have no Liberty view, and those cells are now left out::

      IDLE POWER FAIL: the gate-level bench does not build
      IDLE POWER FAIL: u_slice0/PHY_EDGE_ROW_0_2_Left_407 has no Liberty cell

Each of these exited 1.

Not covered
-----------

- No final netlist exists yet, so the routed figure, with both clock trees
  and parasitics, is not measured. The tree raised the ratio by about three
  points at the slice alone.
- The idle window follows STOP with full shadows, not a fresh reset. We
  expect a similar figure after reset, since no gate should open in either
  state, but it was not measured.
- The macros' own figures (3 mW per 128x64 or 64x64 and 4 mW per 256x64) are
  estimates and are not part of the ratio.

Final netlists (runs 61 and 62)
-------------------------------

``make idle-power EARLY_VIEWS=1`` on the final netlists of run 61 (slice)
and run 62 (top), with their clock trees, hold buffers and scan, at the
typical corner:

::

   FIGURE idle_power_mw 5.999
   FIGURE save_power_mw 65.526
   FIGURE idle_to_save_pct 9.15
   IDLE POWER PASS: idle is 9.15% of full-rate save, within 15%

The largest idle shares are the slices' clock trees (0.2365 mW each), the
top's own cells (0.1126 mW) and each slice's cells (0.081 mW).

On run 64's final netlists, with the recipe of ``make idle-power`` run
directly on the built databases, the check read 6.010 mW idle against
65.558 mW of full-rate save, 9.17%, and passed. A second run on the same
netlists, now with two threads as ``make signoff`` runs it, gave the same
figures in 18 min 56 s, most of it the build of the gate-level bench::

   FIGURE idle_power_mw 6.010
   FIGURE save_power_mw 65.558
   FIGURE idle_to_save_pct 9.17
   IDLE POWER PASS: idle is 9.17% of full-rate save, within 15%
