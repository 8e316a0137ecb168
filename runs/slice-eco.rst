Slice ECO stage
===============

The ECO stage (``flow/scripts/eco.tcl``) repairs the routed database on
extracted parasitics and routes it again. On run 50's routed slice it
crashed in its detailed route, so that run's final stage and GDS were made
from the routed database without repair (``runs/runs.rst``, run 50).

What run 50's ECO did
---------------------

Extraction, then ``repair_design`` (nothing to do), setup repair (no
violation) and hold repair with the scan controls free: 1,691 endpoints from
-129.4 ps to -19.2 ps with 849 new cells (0.6% of the area), legalised with
every unchanged cell locked (849 diamond moves, at most 13.9 um). The nets of
the new cells, 1,696 of 55,459, lost their wires, the incremental global route
gave them guides, and the detailed route started on 10 threads. Its first
iteration passed 1,442,600 violations at 30% of the die and ended with
3,796,364, with 11,345 ``checkConnectivity break`` lines on nets such as
``_00001_`` and ``scan_enable_leaf_199`` to ``206``, then a segmentation
fault. The stage's own log lost its tail with the crash; make's output kept it.

Probes on run 50's routed database
----------------------------------

Both probes ran the same repair on the same database with five threads each,
outside the stage hashes (``/var/cache`` work folders).

* A: before rerouting, the script also compared every signal net's pins
  before and after the repair, to catch nets whose pins change without a
  changed cell (a removed buffer, swapped pins). It found none: 849 cells
  changed, 0 other nets. Its first routing iteration took memory as run 50's
  had (22.8 GB at 20% on five threads, against 13.2 GB for probe B at the
  same point), and it was stopped there to keep the machine's memory for the
  other runs.
* B: every signal net loses its wires and is routed again from the guides.
  Its first iteration ended with 47,808 violations in 35 minutes (run 50's
  fresh route: 43,624), at 20.9 GB.

Commit 3573379 makes B the stage's way: the ECO stage now costs a full
detailed route.

Run 53: the stacked macros apart
--------------------------------

Run 50's four remaining router violations were M4 spacing where the wire
into each context-bank macro's lowest pin (``read_data[0]``, at its
south-west corner as mirrored) met the obstruction of the macro stacked
under it, since the macros abutted. Commit 3573379 stacks the five macros
2.16 um apart (one step of their origin grid). The rows in the gaps fall
inside the halos and are cut, and the core grows to at least 137.04 um for
the column. Run 53 took the committed flow from synthesis to global route in
57 minutes on four threads:

.. list-table::
   :header-rows: 1

   * - stage
     - run 50
     - run 53
   * - placement, setup / hold (ps)
     - +13.3 / -7.1
     - +8.1 / -7.7
   * - clock tree, setup / hold (ps)
     - 0.0 / +14.7
     - +0.3 / +14.9
   * - global route overflow
     - 37
     - 34
   * - setup after repair on global-route parasitics (ps)
     - -94.3
     - -34.7

Its detailed route waits for memory: with probe B and the top's runs on the
machine, a third router of 20 to 25 GB did not fit in 47 GB. Whether the gap
clears the four markers is therefore not yet known.

Run 61: the gap routed, and the ECO stage to its end
----------------------------------------------------

Run 61 is the committed flow at commit 9b08c3d (global-route repair in two
rounds, ``runs/slice-route.rst``), on ten threads for detailed routing and
the ECO stage.

The detailed route from run 61's global route ended with no violation after
nine iterations (43,457, 10,499, 8,796, 501, 60, 29, 24, 24, 0) in 40
minutes, peak 23.6 GB; every net is routed and ``check_antennas`` found
nothing. The 2.16 um gap between the stacked macros removed run 50's four M4
spacing markers.

The ECO stage then read the routed database with extracted parasitics:

* ``repair_design``: nothing to do. It printed ``EST-0027`` (no estimated
  parasitics, wire-load models used), so it did not judge the extracted
  wires, and run 50's sign-off slew misses are not tested by it.
* setup: no violation on extracted parasitics.
* hold, scan controls free: 1,362 endpoints, worst -111.2 ps and total
  -5.66 ns (``u_ctx_bank.request_valid``), to +15.0 ps, the stage's margin;
  the area grew by 0.6%.
* 793 cells changed and legalised with the others locked (at most 13.3 um
  moved), 1,582 nets touched, and every signal net routed again.

Its detailed route took 28 iterations and 51 minutes (peak 24.7 GB):
47,064, 11,655, 9,922, 820, 234, 173, 119, 119, 86, 31, 31, 3, 3, then 1 in
each of the last fifteen. The one left is an M3 metal spacing between
``scan_enable_leaf_21`` and a VSS rail at (34.614, 165.763) um.

Run 61's sign-off
-----------------

``signoff run signoff/qsr_slice.toml`` on run 61's final database and GDS
took 21 minutes. Excerpt of its summary:

::

   PASS  size, placement, structure, grid, design, crossings, coverage,
         bench, equiv, macros, lvs, parasitics, corners, gatesim, drc,
         exceptions, constrained, sdc, ir
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 313 pins over; worst _73436_/C 0.3937 ns (at most 0.32)
         fail slew/func/TT: 98 pins over; worst _46694_/B 0.3657 ns
         fail slew/func/FF: 121 pins over; worst _46694_/B 0.3638 ns
   OPEN  slack        29 of 36 items passed
         fail setup/func/SS: -0.12178 ns, ctx_req_queue[1] to
              u_ctx_bank.request_select[101]$_SDFF_PP0_/D; 368 of 15373 endpoints miss, by 15.54 ns in all
         fail hold/func/FF: -0.032397 ns, seq_quiesced$_SDFF_PP0_/QN to
              u_quiesce.g_function[36].g_queue[1].run_state[0]$_SDFFE_PP0P_/SI; 74 of 15373 endpoints miss
   OPEN  clocks       8 of 10 items passed
         fail slew/func/TT: 158.75 ps (at most 60), u_ctx_bank.s1_op[2]$_DFF_P_/CLK; 5 of 7312 pins over
   OPEN  routing      5 of 6 items passed
         fail rules/Metal_Spacing/M3: 1: VSS and scan_enable_leaf_21 at 34.614 165.780 um
   ERROR record       runs/signoff.csv has no row for qsr_slice
   figures: synth_cells=43301 die_area_um2=20155 core_area_um2=18924 cell_area_um2=7652.7
            wire_length_um=7.2569e+05 power_mw=30.282 setup_slack_ns=-0.12178 hold_slack_ns=-0.032397

A second run with ``--record`` (34 minutes, three jobs, beside the top's
detailed route) gave the same items and wrote the 18 figures to
``runs/signoff.csv``; with every failed check on ``signoff/pending`` its
verdict is ``SIGNOFF OPEN qsr_slice (not signed off): 24 passed; open:
routing, slack, clocks, electrical``.

Against run 50's run: drc and LVS still pass, the port-register skew now
passes, and setup got worse. The worst setup path is a context-port input
(500 ps budget after the reference register's clock at 418.8 ps) through
two buffers that the ECO's hold repair added (``hold16265``, ``hold16266``,
54 ps) into ``request_select[101]``, whose gated branch clocks it at
366.8 ps. The ECO's repair judged the ports against the budget that the
flow's SDC computes when it is read, before the parasitics are loaded, so
the hold buffers it added cost setup that it did not see. The flow's own
final report on the same database reads setup +59.9 ps and hold -53.7 ps;
a separate session that read the written SPEF read +56.8 ps hold at
``request_valid``, where the final report had -53.7 ps. The final report's
figures are therefore not to be trusted until the stage reads its SPEF for
each corner, as sign-off does.

Run 63: per-corner parasitics in the ECO
----------------------------------------

Run 63 took copies of run 61's databases up to its detailed route into a
separate build folder and ran the ECO stage of commit 0d92a43, which reads
the extraction for each corner (``read_spef -corner slow`` and ``fast``,
from one ``write_spef``) and reads the SDC again on the extracted clock
wires, so that the port budgets count from the registers' extracted mean
arrival as sign-off's do. Before repair it read setup -62.2 ps and hold
-46.5 ps on run 61's routed database. Its repair:

* ``repair_design`` mended 70 slew nets; it still printed EST-0027, and the
  worst pin left was 370.9 ps at ``_60238_/B``.
* setup to +0.1 ps, hold to +2.4 ps: the hold repair stopped short of its
  15 ps margin (RSZ-0064) after 77 hold buffers; 1,540 cells changed.

That commit also kept the clock nets' wires through the reroute. Its
incremental global route gave the kept clock nets no guides, and the first
iteration of the detailed route ended with 187,072 violations and a
connectivity error (DRT-0206) on a kept clock net, so commit 019c87d routes
every signal net again, clock nets included, as run 61 did. The second
detailed route was stopped twice when free memory fell under 2.5 GB beside
the top's sign-off run (about 30 GB), and the machine was then replaced with
an empty ``/var/cache``: run 63 wrote no ECO database and has no sign-off.

Run 64: the committed flow on a replaced machine
------------------------------------------------

Run 64 rebuilt the slice from commit 919e20e on an empty ``/var/cache``
(eight threads to global route, ten for detailed route and ECO). Up to its
detailed route it equals run 61 in every figure, and its ECO repair equals
run 63's: setup -62.2 to +0.1 ps, hold -46.5 to +2.4 ps (77 hold buffers,
RSZ-0064), and ``repair_design``, which now reads the extraction, inserted
60 buffers in 70 nets and resized 3 cells. 1,540 cells changed and every
signal net was routed again, to no violation after its iterations (48,725
and 11,040 in the first two, 4 near the end, then none).

``signoff run signoff/qsr_slice.toml -j 3 --record`` (40 minutes, beside the
top's detailed route):

::

   PASS  lock, size, structure, grid, design, placement, lvs, equiv,
         crossings, coverage, bench, macros, power, parasitics, corners, ir,
         exceptions, constrained, sdc, drc, gatesim, rtl, mutants, goals
   OPEN  slack        31 of 36 items passed
         fail setup/func/SS: -0.39526 ns, u_ctx_bank.request_queue[6]$_DFF_P_/QN to
              u_desc_store.write$_SDFF_PP0_/D; 431 of 15373 endpoints miss, by 69.07 ns in all
         fail setup/func/TT: -0.13724 ns; 265 of 15373 endpoints miss
         fail setup/func/FF: -0.023543 ns, ctx_req_queue[4] to u_ctx_bank.request_select[101]; 3 miss
         fail hold/func/FF: -0.014494 ns, u_quiesce.g_function[12].g_queue[3].count[0] to
              u_ctx_bank.request_select[233]$_SDFF_PN0_/SI; 2 of 15373 endpoints miss
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 304 pins over; worst _74600_/B1 0.7406 ns (at most 0.32)
   OPEN  clocks       5 of 10 items passed
         fail port_skew/func/SS/core_clk: 0.065607 ns (at most 0.05),
              u_ctx_bank.request_select[201]$_SDFF_PN0_/CLK at 0.4575, mean 0.3919
         fail slew/func/TT: 156.6 ps (at most 60), u_ctx_bank.s1_op[2]$_DFF_P_/CLK
   FAIL  routing      6 of 7 items passed
         fail pending/*: nothing fails under the pending row qsr_slice:routing: remove the row

Against run 61, hold is nearly met (-14.5 ps at two endpoints, against
-32.4 ps at 74) and the route is clean, so its pending row is gone; the
routing check's only failure was that stale row. Setup and slew are much
worse. The slew misses sit on nets that the ECO's ``repair_design``
buffered for length: ``_74600_/B1`` was on a 172.6 um net from
``place4531`` before the ECO and is on a 298.8 um net from the new
``wire16026`` after it, and another net whose driver and sinks did not
change (``input8379``) grew from 128.1 to 260.4 um in the reroute. The
repair's +0.1 ps was read on the extraction from before it, in which the
new buffers' nets have no extracted wires, so the time was lost between the
repair and sign-off: in the legalisation of the new buffers with every
other cell locked, or in the reroute of every net. Which of the two has not
been measured. The next run should leave ``repair_design`` out of the ECO
stage, or keep it to sizing, and compare its sign-off with this one.
