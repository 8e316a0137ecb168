Swap stage (runs 125 and 126)
=============================

The ECO stage repairs setup by sizing on the extraction of the routed
database, then routes every signal net again and extracts once more. On run
122's slice its repair reached +0.1 ps, and the rerouted database read
-53.3 ps at 39 endpoints:

.. code-block:: text

   final |       0 |     191 |        0 |      0 |    12 |    +0.0% |    0.066 |        0.0 |        0.0 |      0 | u_pack...
   eco: repaired database setup -53.27 tns -448.12 hold 9.18 slews 22

The worst path ran from a shadow slot register through a NAND2x2 into a
chain of four placement buffers that fans the act stage's select out to 55
loads, with 47 ps of clock skew against it. Another sizing pass would meet
the same problem, since each of its reroutes moves the wires it was judged
on.

Fix
---

The R, L and SL flavours of every ASAP7 cell have the same outline, pins and
blockages in the kit's LEF and differ only in the implant layer (all 212
cells compared). A cell can therefore take a faster flavour in place, with
no legalisation and no reroute, and the extraction of the routed database
stays exact. The new stage ``5_4_swap.odb`` (``flow/scripts/swap.tcl``)
works on that extraction:

* Each round moves every cell on a failing path, and every driver of a net
  over its slew limit, one flavour faster (R to L, L to SL).
* A swapped cell goes back a flavour where its outputs fall below the hold
  floor, with the scan ports free as in the ECO stage's hold repair. The floor
  is the level's hold margin (15 ps) or the routed worst, if that is lower.
* The stage stops with an error if any cell moved or vanished, and keeps its
  result only if setup, TNS, hold and slew are all no worse.

The extraction runs in a session of its own (``flow/scripts/extract.tcl``),
because extraction drops the router's patches from the database in memory.
The timer's incremental update after ``replace_cell`` left required times
stale: the slice read -1176.6 ps after the first round where a full update
gave -21.8 ps, and the path through the reported vertex had +22.7 ps. Every
measurement in the stage starts from a full update.

Names
-----

The first top run of the stage read -98.9 ps after its swaps, and the final
stage's own extraction of the result gave -132.4 ps. The worst path of the
final report passes a fanout-tree buffer whose net the swap stage timed at
17.0 fF and the final stage at 53.4 fF:

.. code-block:: text

   swap stage   24   17.0   36.3   39.2  986.5 v fanout_tree_3295/Y (BUFx4f_ASAP7_75t_SL)
   final stage  24   53.4  117.3   48.2  995.5 v fanout_tree_3295_buffer/Y (BUFx4f_ASAP7_75t_SL)

The fanout trees and the scan enable leaves name a buffer after its net. The
final stage renames such instances before it extracts, because Verilog keeps
instances and nets in one namespace. Without the rename the SPEF reader
could not find the buffers' pins (the STA-1652 warnings, over a thousand in
each ECO and swap log), and those nets were left part-annotated. The rename
is now one proc (``flow/scripts/names.tcl``) that the extraction, swap and
final sessions share. On the top it renames 4,589 instances, on the slice
215. After it the swap logs carry no STA-1652 warning.

The ECO stage reads its extractions back in the same way, so its repair and
its judgement were made on the same part-annotated nets. On the top the
ECO database read -109.3 ps in its own report and -149.7 ps with the names
mended. ``flow/scripts/eco.tcl`` is not changed in this pass, since a change
to it runs the ECO again at both levels. That weakness stays open.

Slice, run 125
--------------

Run 122's routed and repaired slice, three threads. The stage took 9 min.

.. code-block:: text

   swap: round 1 moved 231 cells faster, now: setup -21.8 ps, tns -62.0 ps, hold 7.0 ps, 7 slew violations
   swap: round 2 moved 25 cells faster, now: setup -9.8 ps, tns -10.5 ps, hold 3.8 ps, 7 slew violations
   swap: round 3 moved 10 cells faster, now: setup 1.2 ps, tns 0.0 ps, hold 3.8 ps, 7 slew violations
   cells swapped: 258 (to L 181, to SL 77), 6 steps taken back for hold

.. list-table::
   :header-rows: 1

   * - slice
     - setup (ps)
     - TNS (ps)
     - hold (ps)
     - slew pins
   * - ECO stage (run 122)
     - -53.3
     - -448.1
     - +9.2
     - 22
   * - swap stage (run 125)
     - +0.3
     - 0.0
     - +9.2
     - 7

The seven pins left over the slew limit (320.5 to 322.4 ps against 320 ps)
are the loads of one net, ``net4729``. Its driver, a BUFx3 already in SL,
stands at y = 104 um and its loads at y = 7 to 10 um, so only a larger
buffer or a new one on the wire would mend it, and both need the reroute
that the swap stage avoids.

To see the moved-cell check fail, a copy of the stage moved one swapped cell
by one site before its checks. It stopped with
``swap: u_shadow.g_input\[0\].g_place\[1\].stored\[36\]$_DFF_P_ moved or vanished``
and exit code 1.

With the names mended the slice's stage gave the same figures to the tenth
of a picosecond.

Top, run 126
------------

Run 123's routed top through the ECO stage (eight threads for the swap). The
ECO stage sized 2,109 cells and rerouted every signal net, from 45,644 to 0
violations in its detailed route. It kept its repair on its own figures,
-127.5 to -109.3 ps, TNS -141.0 to -108.8 ns, hold -3.3 to +7.2 ps and 569 to
50 slew pins, which rest on the part-annotated nets.

.. code-block:: text

   swap: routed: setup -149.7 ps, tns -176917.2 ps, hold 7.2 ps, 63 slew violations
   swap: round 1 moved 6177 cells faster, now: setup -107.6 ps, tns -117959.6 ps, hold 3.3 ps, 20 slew violations
   swap: round 2 moved 3931 cells faster, now: setup -100.0 ps, tns -94989.1 ps, hold -5.1 ps, 18 slew violations
   cells swapped: 6388 (to L 2741, to SL 3647), 485 steps taken back for hold

.. list-table::
   :header-rows: 1

   * - top, names mended
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - slew pins
   * - ECO stage (run 123's route)
     - -149.7
     - -176.9
     - +7.2
     - 63
   * - swap stage (run 126)
     - -113.8
     - -96.5
     - +7.2
     - 18

Taking back 485 steps for hold cost 13.8 ps of setup. The top's worst paths
are long wires, which a faster flavour shortens little, so the top stays
open on setup.

Sign-off and own checks
-----------------------

Both levels went through the whole sign-off command with ``--record``, the
slice on run 125's views and the top on run 126's with the slice's final
views. The slice's run was repeated on commit 5327120, which adds the rate
step to ``test=records``, with the same verdict.

.. code-block:: text

   SIGNOFF OPEN qsr_slice (not signed off): 26 passed; open: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF FAIL qsr_top (not signed off): 22 passed; failed: routing, ir; open: slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

The top's two failures were pending rows under which nothing failed any more
(``nothing fails under the pending row qsr_top:routing: remove the row``, and
the same for IR), so both rows were removed. The second whole run, on commit
82e6308 with the rate step in the bench, gives the same figures and::

   SIGNOFF OPEN qsr_top (not signed off): 24 passed; open: slack, clocks, electrical, levels, goals; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - slice (run 125)
     - top (run 126)
   * - setup, SS, ``func``
     - +0.3 ps
     - -128.0 ps, 2,181 of 23,258 endpoints
   * - hold
     - +9.2 ps
     - +2.5 ps
   * - slew
     - 7 pins (322.3 ps)
     - 22 pins at SS, the clock gates' SE pins (683.2 ps)
   * - port-register skew
     - 39.9 ps
     - 70.3 ps against 50 ps
   * - routing, DRC, LVS
     - pass
     - pass
   * - IR drop, VDD and VSS
     - 0.26%, 0.26%
     - 1.45%, 1.20%
   * - gate-level simulation
     - 24 of 24
     - 24 of 24

The project's own checks ran on these results (``make own-checks``). Scan
shift passes (21 chains, 3,318 shift cycles), the four-state check of the
final netlists passes, and idle power is 7.64% of full-rate save. The target
checks pass on SLVT share (slice 12.9%, top 18.8%), gated flops (99.5% and
96.4%) and the slice's gate enables (+2.0 ps), and fail on the slice's
insertion (334.8 ps against 250 ps) and the top's gate enables (-100.0 ps).
The floorplan targets fail on both utilisations (46.4% and 29.3%). Flat
timing fails on slow setup (-102.9 ps, slice 0's restore lane into the
merge) and fast hold (-12.9 ps at the context port's data into slice 0).

Still open
----------

* The ECO stage reads its extractions back without renaming the instances
  named like nets, so its repair and its judgement rest on part-annotated
  nets. Mending it reruns the ECO at both levels.
* The top misses setup by 128.0 ps, and the swap stage cannot go further on
  its long wires. Its slew misses sit on the scan enable to the clock gates,
  which the flow's slew repair does not see with ``scan_en`` held at 0.
* The slice's seven slew pins need a reroute of one net.
