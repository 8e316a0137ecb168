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
