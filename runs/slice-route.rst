Slice route
===========

Three global routes of the slice ran on the clock-tree databases of
``runs/slice-clock-tree.rst``. None of them reaches zero overflow, and the
overflow lies on the vertical layers. The slice is a 1 : 1.5 portrait with
1,154 pins on its north edge (10.7 per um) and 315 on the south, so most
nets run north and south, on M3 and M5, while M6 stays nearly empty:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              514924        271756           52.78%             3 /  1 / 180
   M3              674384        532196           78.92%             0 /  3 / 175
   M4              525192        215537           41.04%             3 /  0 / 142
   M5              520127        311185           59.83%             0 /  2 / 317
   M6              412472         46949           11.38%             3 /  0 / 75
   Total          2647099       1377623           52.04%             9 /  6 / 889

.. list-table::
   :header-rows: 1

   * - run
     - clock tree
     - extra iterations
     - overflow
     - time
     - outcome
   * - 25
     - run 23
     - 30
     - 1,334
     - 32 min
     - stopped in repair, in favour of run 24's tree
   * - 26
     - run 24
     - 30
     - 1,185
     - 32 min
     - repair took setup from -332.8 to +0.02 ps and hold to +7.5 ps; the
       incremental route after it ran 35 minutes without ending and was
       stopped
   * - 30
     - run 24
     - 15
     - 889
     - 15 min
     - no repair (``route_repair 0``); -463.2 ps on global-route parasitics,
       TNS -19.3 ns, hold -9.1 ps; detailed route started

Run 30 leaves timing to the ECO stage (``flow/scripts/eco.tcl``), which
repairs on extracted parasitics and routes only the changed nets again. Its
detailed route (8 threads) had reached 40% of the first iteration after
31.5 minutes, with 56,535 violations and 14.2 GB, and was stopped: it could
not end within the session. Its first attempt had stopped at once, because
``detailed_route`` no longer takes ``-bottom_routing_layer``; the layers
come from ``set_routing_layers``.

Cause
-----

A picture of the congestion report over the placed cells shows nearly all of
the overflow in one place: a horizontal band across the descriptor store at
about 140 um, and a column above it at about 35 um. The SRAM obstructs M1 to
M4, so only M6 is left for horizontal wires over it, and M6 carries the
power straps. 239 of the 1,154 north pins stood over the macro column
(x below 21.6 um), so their nets came down over the macro and turned east
across it.

Fix
---

``flow/qsr_slice/pins.tcl`` now keeps the north pins over the logic, from
the macro column's east edge plus its halo to the core's east edge, as the
context pins already were. That is 13.6 pins per um of edge, against about
24 per um that M3 and M5 give at two tracks apart. Run 33 placed and routed
the slice again from the floorplan with this change:

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - after the tree (ps)
     - overflow
     - global-route WNS, TNS
     - hold (ps)
   * - 30
     - +5.9
     - +0.4
     - 889
     - -463.2 ps, -19.3 ns
     - -9.1
   * - 33
     - +10.4
     - +0.1
     - 444
     - -177.3 ps, -3.6 ns
     - -8.2

The horizontal overflow is nearly gone (M2 19, M4 13, M6 20). What is left
is vertical (M3 183, M5 209) in a smaller band at the north-west corner of
the logic, beside the descriptor store's pin edge, where the stream pins and
the store's pins meet. A wider channel on that pin edge, or the store moved
down the column, is the next change. The detailed route of run 33 has not
run.
