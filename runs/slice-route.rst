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

Detailed route of run 33
------------------------

Run 34 started the detailed route of run 33 on 8 threads. Pin access was
clean (``#stdCellPinNoAp = 0``, 7 min 48 s), but the first iteration grew
violations faster than it went forward, and it was stopped after 65 minutes:

::

   Completing 10% with 0 violations.       elapsed time = 00:03:53
   Completing 30% with 52814 violations.   elapsed time = 00:12:52
   Completing 50% with 52814 violations.   elapsed time = 00:36:50
   Completing 60% with 98853 violations.   elapsed time = 00:46:34, memory = 16435.28 (MB)

Three causes in our own flow came out of reading the scripts against the
platform's:

- Every clock net carries the tree builder's wide rule: 779 nets in the
  slice, 92 at the top. At the top the global router gave up the rule one net
  at a time and ran all its extra iterations again after each, which is why
  the top's global route of runs 32 and 37 did not end.
- The global router is given every track of every layer. The platform takes
  a quarter off each layer, because the detailed router cannot use them all
  beside the cells' pins. Our router therefore hands the detailed router
  guides that it cannot honour.
- The M5 straps stand 2.7 um apart, half the platform's pitch. Each strap
  pair has a stack of vias down to the rails on every row, and those stacks
  close M3 and M4 tracks.

Second floorplan
----------------

Run 35 moved the descriptor store down onto the context bank and spread the
north pins over the whole width of the logic (at least three tracks apart,
nine slots in ten filled). The north-west corner of the logic, where the
stream pins and the store's pin edge had met, now holds cells instead of the
store. The global route ended without overflow:

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS (ps)
     - after the tree (ps)
     - hold after the tree (ps)
     - overflow
     - global-route WNS, TNS
     - global-route hold (ps)
   * - 33
     - +10.4
     - +0.1
     - +12.8
     - 444
     - -177.3 ps, -3.6 ns
     - -8.2
   * - 35
     - -10.6
     - -52.4
     - -8.1
     - 0
     - -269.1 ps, -22.9 ns
     - -78.6

Timing moved the other way. After the tree the worst path is the late
``save_ready`` input into ``u_pack.select_entry``, which run 33 had met by
0.1 ps, and at global route the quiesce tracker's pending count and the scan
inputs of the pack lanes (hold). The vertical layers stay full: M3 at 79.4%
and M5 at 67.6% of their tracks, against M4 at 42.9% and M6 at 15.7%.

The top is placed against the slice's pins, so the pins of run 35 are now
kept (``flow/qsr_slice/pin_positions.tcl``, written by ``make slice-pins``),
and the slice no longer moves them.

Run 36 took the platform's quarter off every layer in placement and global
route and put the M5 straps 5.4 um apart. Routability-driven placement then
saw the slice at a weighted congestion of 1.40 and packed the cells to a
target density of 0.92. The tree's hold repair added 6,315 buffers, and 70
of them found no site (``DPL-0036``), so the run stopped in the clock-tree
stage. Run 39 keeps the full tracks in placement and takes the quarter off in
global route only.

Run 39 then went through the clock tree (-52.2 ps, hold +13.8 ps, 7,076 hold
buffers) and routed globally with the platform's quarter taken off every
layer and the clock nets at the default rule. The wider strap pitch gave the
router 4% more M3 tracks and 6% more M5 tracks than run 35, but the vertical
layers are still full:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              369606        274958           74.39%             3 /  2 / 547
   M3              520883        510302           97.97%             1 /  7 / 34403
   M4              397623        273410           68.76%             4 /  2 / 516
   M5              406955        355640           87.39%             1 /  5 / 23046
   M6              279368         97070           34.75%             2 /  1 / 184
   Total          1974435       1511380           76.55%            11 / 17 / 58696

This is what the detailed router meets in every run since 30. At the
planned 54% the slice's netlist asks for nearly all of the vertical tracks
that can be used, while the horizontal layers have a quarter to two thirds
left. About 5,000 nets run 40 um or more north and south (guides of run 35),
most of them buffered by repair between the context port's logic at the south
end and the stream logic at the north. No setting of the router will fit
that. The plan's fallback for the top's strip, 256-bit stream lanes over two
cycles, would also narrow the slice's pack and unpack paths, and it is the
next change that we will weigh against a lower utilisation (a miss of the
54% target).

Run 38 took run 35's global route into the detailed router with one
iteration, to give this pass a routed database:

::

   Completing 30% with 72819 violations.    elapsed time = 00:19:18
   Completing 60% with 130511 violations.   elapsed time = 00:56:30
   Completing 80% with 189949 violations.   elapsed time = 01:33:51, memory = 19940.68 (MB)
   Completing 100% with 237013 violations.  elapsed time = 02:36:19, memory = 20096.81 (MB)

Its database, final stage, GDS and sign-off run did not fit in the session
and are not reported here.

Run 38's first iteration ended with 237,013 violations, and the router went
on into a second iteration (``-droute_end_iter 1`` runs iterations 0 and 1),
which the end of the session stopped.

Run 40 is a probe, not a candidate. It placed the slice at 40% utilisation
(die 123.12 x 183.60 um, pins placed afresh) and placed at +3.8 ps with
ideal clocks. Its global route, on the placed database without a tree and
with the quarter taken off, sees 708,287 usable M3 tracks and 545,397 on M5,
against run 39's 520,883 and 406,955. The route had not ended when the
session closed, so its overflow is not known.

Runs 60 and 61: slew after the global route's repair
----------------------------------------------------

Run 60 rebuilt run 59 on a replaced machine and came out equal to it in
every figure. Its global-route report (``reports/global_route.txt``) lists
38 pins over the 320 ps slew limit, up to 561.5 ps, although the repair
after global route had found 48 slew violations and left none. The worst
nets are placement buffers driving small clusters 80 um or more away, such
as ``net4395`` (``place4395``, a BUFx3 at y 113.5 um, seven loads at y 31 to
34 um, 49 fF of wire on global-route parasitics). The incremental route that
follows the repair gave such nets new, longer routes. A ``repair_design`` on
that route, in a probe session on run 60's database, found 6 nets and mended
them with 9 buffers, after which no pin was over the limit. This is the
lead for the slew misses of run 50's sign-off (332 pins at SS,
``qsr_slice:electrical``), for which the ECO's ``repair_design`` on
extracted parasitics had found nothing to do.

Run 61 repairs in two rounds, each with its own incremental route
(``flow/scripts/route_global.tcl``). The second round found the same 6 slew
violations (10 buffers) and one setup endpoint (11 cells resized):

.. list-table::
   :header-rows: 1

   * - global route
     - run 60, one round
     - run 61, two rounds
   * - setup after the last repair, before its route (ps)
     - +0.09
     - +0.11
   * - setup on the final route, WNS / TNS
     - -34.7 ps / -34.7 ps
     - -6.8 ps / -10.3 ps
   * - hold on the final route (ps)
     - -59.9
     - -59.9
   * - pins over the 320 ps slew limit
     - 38, up to 561.5 ps
     - none

The hold misses are the scan inputs of the context port's registers
(``u_ctx_bank.request_select[11]``/SI and others, -59.9 to -44.8 ps), which
the tree's hold repair met on placement parasitics (+14.9 ps); they are left
to the ECO stage's repair on extracted parasitics.
