Slice routing capacity and the 256-bit lanes
============================================

Run 38 showed that a global route without overflow does not make the slice
routable: the detailed route of run 35's database left 237,013 violations
after its first iteration. The global router had judged the slice at the
full track count of every layer. The platform's own flow keeps a quarter of
each layer free (``set_global_routing_layer_adjustment ... 0.25``), and the
runs below judge the slice with that figure, which the slice's flow now uses
(``route_layer_adjustment``). Runs 41 to 45 use the same scripts, 15
extra global-route iterations and pins placed afresh by ``place_pins``. Run
41 is the flow of commit 208c5fa at full capacity, and the others keep a
quarter of the tracks free. Run 39 is the previous session's run of the
512-bit RTL with the same adjustment and the M5 straps at twice their pitch.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - utilisation
     - north pins
     - clock tree WNS (ps)
     - global route overflow
     - M3 / M5 use
   * - 41
     - 512-bit streams
     - 54%, full capacity
     - 1,154
     - -18.0
     - 486
     - 82.6% / 62.7%
   * - 39
     - 512-bit streams, M5 straps 5.4 um apart
     - 54%
     - 1,154
     - -52.2
     - 58,696
     - 98% / 87%
   * - 42
     - 512-bit streams
     - 45%
     - 1,154
     - +1.0
     - 5,530
     - 76.2% / 61.7%
   * - 43
     - 256-bit lanes
     - 54%
     - 644
     - -7.1
     - 25,450
     - 92.0% / 81.3%
   * - 44
     - 256-bit lanes
     - 45%
     - 644
     - -12.4
     - 1,032
     - 74.1% / 60.3%
   * - 45
     - 256-bit lanes
     - 40%
     - 644
     - -42.3
     - 14,599
     - 71.3% / 59.4%

Run 43's route, in the tool's own lines:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              354814        249051           70.19%             0 /  1 / 29
   M3              477761        439705           92.03%             0 /  4 / 14359
   M4              372582        247119           66.33%             0 /  1 / 60
   M5              366070        297737           81.33%             0 /  4 / 10973
   M6              269376         93149           34.58%             0 /  1 / 29
   Total          1840603       1326761           72.08%             0 / 11 / 25450

Cause
-----

The overflow is on the two vertical signal layers, M3 and M5, while M4 and
M6 keep a third to two thirds of their tracks. The slice is a 1 : 1.5
portrait whose pins are all on its north and south edges, and its flops, the
quiesce tracker's 2,048 among them, are spread over the whole height, so most
long nets run north and south. With M6 as the top signal layer, only M3 and
M5 carry them.

The 256-bit lanes (the plan's fallback) took 510 pins off the north edge and
halved the overflow at 54%, from 58,696 in run 39 to 25,450, although run 39
had the M5 straps at twice the pitch. It is still far from routable. At 45%
the 512-bit RTL overflows by 5,530 (run 42) and the lanes by 1,032 (run 44),
nearly all of it on M3 and M5 between 100 and 140 um up the slice.

Run 45, at 40%, overflowed by 14,599, more than at 45%. Its overflow lies in
a band from 80 to 120 um up the slice across its whole width, at the height
of the descriptor store and the top of the macro column, which is 128.4 um
tall in a core of 179.3 um. Run 49 below found the cause. Global routes of these size took 28 to 33 minutes on four
threads each, and the figures of one run at one utilisation are not a trend.

Three different attempts have now missed the 54% utilisation with routing to
M6: the macro column and pin spreading of runs 33 to 35, the real capacity
and strap pitch of run 39, and the 256-bit lanes of run 43. The slice's
utilisation therefore stands in ``signoff/pending`` as a miss with these
figures.

Timing
------

Placement met setup in every run (+0.1 to +22.3 ps). After the tree the
worst paths are within 42 ps, and hold is met by 13.5 to 14.8 ps. Timing
on global-route parasitics follows the overflow: run 41 read -247.5 ps (TNS
-25.4 ns), run 42 -223.0 ps and run 43 -338.7 ps, with slew misses on nets
that the router took round the congestion.

Not run
-------

None of these global routes ended without overflow, so no detailed route
ran within the series. The detailed route of run 44's database, the nearest
to routable, was started afterwards as run 47, with up to 31 iterations on
eight threads and outside the committed flow's settings. It falls by about
three times an iteration, where run 38 (512-bit streams at 54%) ended its
first iteration at 237,013:

::

   [INFO DRT-0199]   Number of violations = 53776.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 17433.     (iteration 1)

Run 47 ended after all its iterations in 3 h 19 min, with 4 router
violations, every net routed and ``check_antennas`` clean (0 nets, 0 pins).
Iterations 0 to 3 took 39, 45, 40 and 21 minutes; the later ones took
minutes each:

::

   iteration   0       1       2       3      4   5   6   7   8  9
   violations  53,776  17,433  16,235  1,173  99  39  31  31  5  4

No ECO, fill, GDS or sign-off ran on it, and its RTL (commit 8951dae) is
older than the one committed. So a slice with the lanes at 45% routes to
within 4 violations. The IR drop of the slice grid has still not been
measured.

The empty south: run 49
-----------------------

The pictures of runs 44 and 45 show why run 45 routed worse than run 44: the
global placer packs the cells to the placement density (0.60) whatever the
utilisation, and at 45% and 40% it left the south of the slice empty and the
north as crowded as at 54%. Run 45's band of overflow is the edge of that
packed region. Run 49 placed run 44's RTL at 45% with a placement density of
0.50, outside the committed settings. Its cells fill the whole core, and its
global route with a quarter of each layer kept free ended at 63 overflow (M3
39, M5 24), against 1,032 in run 44.

Its timing on global-route parasitics, without repair, read -336.1 ps (TNS
-159.1 ns) and hold -126.1 ps, with slews up to 654 ps on nets that placement
buffered for its own estimates. The clock tree alone had left -15.1 ps and
+14.5 ps of hold. Repair after global route was off in the committed settings
because the incremental route after it had not finished in 35 minutes on a
congested slice; with 63 overflow it has little to do.

The committed settings (``flow/qsr_slice/settings.tcl``) therefore place the
slice at 45% with a density of 0.50, repair timing after global route, run up
to 30 detailed-route iterations and then the ECO stage. The 54% stays a miss
(``slice_utilisation`` and ``slice_route`` in ``signoff/pending``).

Run 50: the committed flow
--------------------------

Run 50 took the committed RTL through the committed flow at 45% with a
placement density of 0.50 (commit 89a8e4d). Global route left 37 overflow
with a quarter of each layer kept free, and setup repair on global-route
parasitics took the worst slack from -248.3 to +0.1 ps, which read -94.3 ps
(TNS -7.1 ns) after the incremental route. Hold waits for the ECO stage,
since the first try at hold repair on global-route parasitics printed nothing
past its first line in 32 minutes. The detailed route took 1 h 51 min on ten
threads:

::

   iteration   0       1       2      3    4   5   6  7  8 to 25
   violations  43,624  10,888  8,636  428  30  11  7  7  4 (8 once)

The 4 left are M4 spacing markers, one at the east edge of each of the four
context-bank macros, 21.6 um apart (x = 18.86 um, y = 23.76, 45.36, 66.96
and 88.56 um). Every net is routed and ``check_antennas`` is clean. On
extracted parasitics the ECO stage found no setup violation, and 1,691
endpoints missing hold by up to 129.4 ps (TNS 7.3 ns).

The ECO stage then repaired hold to -19.2 ps (TNS 46.5 ps) with 849 changed
cells and 1,696 nets to route again, and its detailed route stopped with a
segmentation fault after reporting degenerate wire segments
(``Error2: bp.y() >= ep.y()``) and ``checkConnectivity break, net
ctx_req_data[18]``. The final stage first stopped on the fillers
(``DPL-0050 No fillers found for LVTN``), since it offered only the regular
flavour's, and commit 9c36c84 gives it all three. Run 50's final stage,
GDS and views were then made from the routed database, without the ECO's
repair:

::

   Design area 9820 um^2 52% utilization.
   worst slack max 82.5
   tns max 0.0
   worst slack min -129.4

Its full sign-off run was started on that database, on the committed
configuration of commit 89a8e4d.
