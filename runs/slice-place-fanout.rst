Slice placement and the high-fanout nets
========================================

The first placement runs of the slice (depth 16, 44,077 cells) stopped in
``repair_design``::

   Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
   ---------------------------------------------------------------------
           0 |     +0.0% |       0 |       0 |             0 |     41628

and printed nothing more for over ten minutes. A stack trace showed
``rsz::RepairDesign::repairNet`` with a delay update for each net.

Cause
-----

Two kinds of net were too large for the resizer to take quickly.

* ``scan_en`` drives the SE pin of every scan flop and clock gate, 7,191 pins
  on one net after the scan swap. Placement frees it from case analysis so
  that it is repaired, and the resizer worked on it alone for the whole time.
* The floorplan step removed the synthesis buffers, which left 165 nets of
  fanout 64 to 1,219 (stream register enables, reset, gate enables).

We separated the two with a scratch run that kept ``scan_en`` under case
analysis. It repaired 36,000 of 40,163 nets in four minutes and then stopped
on the remaining large nets.

Fix
---

* The synthesis buffers stay in the netlist (``flow/scripts/floorplan.tcl``).
* ``flow/scripts/scan.tcl`` builds the leaves of the ``scan_en`` net before
  repair: one buffer at the centre of the SE pins in each square tile, 123
  leaves at 10.8 um. ``repair_design`` then drives only the leaves.
* The parasitics are estimated again after each tie repair, which otherwise
  stops the next resizer command with ``EST-0104``.

.. list-table::
   :header-rows: 1

   * - run
     - repair_design
     - repair_timing
     - WNS (ps)
     - TNS (ns)
   * - buffers removed, ``scan_en`` flat
     - stopped after 10 min at 0 of 41,628 nets
     - not reached
     - not reached
     - not reached
   * - buffers kept, ``scan_en`` leaves
     - under 1 min, 2,041 buffers in 1,211 nets
     - 11 min, WNS -643 before, -235 after
     - -235.7
     - -128.0

The placed run had 138 slew violations left after ``repair_timing`` (330 ps
against 320 ps, on ``scan_en`` leaves and on nets that timing repair had
loaded), so the flow now repairs the nets again after timing repair, and the
leaves are BUFx6f on 8.64 um tiles.
