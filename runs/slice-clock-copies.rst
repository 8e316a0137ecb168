Slice clock tree with gate copies
=================================

Runs 102 to 107 rebuild the slice's clock tree from one placed database
(``3_place.odb`` of the committed flow, same RTL and floorplan as run 66)
and take it through global route. All used four threads. Run 106 is the
global route of run 105's tree stage, and run 107 repeats both stages with
the committed scripts and reads the same figures. No detailed route,
extraction or sign-off was run, so every figure here is on placement or
global-route parasitics, not on sign-off's extraction.

Where the stages were
---------------------

In run 66 a gated flop's clock passed about twelve stages: the builder's
root buffer 55 um south of the pin, the root gate, five buffer levels and
delay buffers down to the unit gate, and two or three more levels below it
(``runs/slice-clock-pin.rst``). Run 92's trunk removed the levels above the
unit gates, but kept the builder's levels below them, and its spine was one
unbuffered net of 157 um (``runs/slice-clock-trunk.rst``). Below the trunk
every stage was a single buffer of 23 to 37 ps, so the stage count, not any
one stage, set the insertion.

Tree
----

``flow/scripts/cts.tcl`` now builds the whole slice tree itself, and the
builder is not run when a level has both a trunk and gate copies:

- Every clock gate but the root gate is copied so that each copy drives at
  most 20 flops lying within 30 um (width and height together), directly,
  with no buffer between. The groups come from halving the sinks along the
  longer side of their box. Each copy stands at its flops' centre, takes its
  original's clock and enable nets, and its test enable joins the nearest
  leaf of the scan enable's buffer tree. The 383 gates became 760 (377
  copies of 63 gates), all ``ICGx4`` (SL).
- The root gate drives the southern spine's first segment itself, since that
  segment carries no tap, and a ``BUFx24`` beside it drives the northern
  spine. Each spine is cut into equal segments of at most 60 um with a
  ``BUFx24`` repeater at each cut.
- Each 20 um band of sinks has one ``BUFx24`` tap on each side of the spine.
  A tap feeds the leaves of its half band. A ``BUFx12f`` leaf drives at most
  30 flops or 8 gate copies of one 20 um square, and each SRAM macro's clock
  pin has a leaf of its own.
- The ungated branch has a trunk of the same kind from the pin. It holds the
  request gate, whose 395 context-port flops now hang on 20 copies.
- Each leaf is then delayed to the latest leaf by measured arrival: first as
  many ``BUFx4`` (RVT) as fit under the latest leaf, then ``BUFx2`` (SL),
  which may pass it by a quarter of their step. The step of each kind is
  measured on the earliest leaf.

After the tree stage of run 104, on its placement parasitics with the clock
wires on M5, the latest flop is clocked through the pin, the root gate, two
repeaters, a tap, a delay buffer, a leaf and a gate copy:

::

     3    7.5   37.2   15.9   15.9 ^ core_clk (in)
     2   14.1   37.8   34.5   50.5 ^ u_root_gate.u_cell/GCLK (ICGx5_ASAP7_75t_SL)
     5   20.8   21.0   39.1   89.6 ^ clkbuf_trunk_u_root_gate_u_cell_south_repeat1/Y (BUFx24_ASAP7_75t_SL)
     6   23.1   23.1   43.9  133.5 ^ clkbuf_trunk_u_root_gate_u_cell_south_repeat2/Y (BUFx24_ASAP7_75t_SL)
     7   22.3   23.9   45.2  178.7 ^ clkbuf_trunk_u_root_gate_u_cell_tap0_west/Y (BUFx24_ASAP7_75t_SL)
     1    2.4   17.5   26.7  205.4 ^ clkbuf_trunk_u_root_gate_u_cell_tap0_2_gate_1_delay0/Y (BUFx2_ASAP7_75t_SL)
     7   16.6   21.3   22.3  227.7 ^ clkbuf_trunk_u_root_gate_u_cell_tap0_2_gate_1/Y (BUFx12f_ASAP7_75t_SL)
    16   15.6   45.9   37.6  265.3 ^ u_pack.g_entry[0].g_lane[6].u_gate.u_cell/GCLK (ICGx4_ASAP7_75t_SL)
                46.3    2.4  267.7 ^ u_pack.g_entry[0].g_lane[6].lane_data[11]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

The southern band is 160 um below the pin. Reaching its leaves takes about
180 ps, of which the two spine segments and the tap take 128 ps, so a leaf
and a gate copy below them leave little of the 250 ps.

Global route
------------

At global route the leaves spread again. Run 102 balanced them to 237 to
276 ps on placement parasitics, and its global route read 243 to 325 ps:
the routed clock wires are longer than their estimate, the more so for the
far leaves and for the leaves behind long delay chains. So
``flow/scripts/route_global.tcl`` now balances the trunk's leaves once more
after the first route, on the routed parasitics, towards the latest leaf
that has no delay buffer. It removes buffers from a leaf's chain by their
own measured delay, adds the mix of both kinds nearest the shortfall, and
routes the changes incrementally before the repair.

Clock nets route from M4 up instead of M5, and the slice takes 30
congestion iterations. The stage's report now gives the flops' arrival
(late, slow corner, as the target check reads it), the worst clock slew at
the registers and at the gates, the port registers' latency about the mean
of every register at each corner, and the count of gate copies whose clock,
enable or test enable does not trace back through buffers to their
original's driver.

Runs 103 and 104 stopped in the first repair after that balance (run 103):

::

   route: 160 leaves at 246.2 to 301.3 ps, balanced to 296.7 ps
   route: 0 delay buffers removed and 116 added, leaves at 274.2 to 305.4 ps
   [ERROR EST-0104] inconsistent parasitics state

Both made their edits directly in the database between
``global_route -start_incremental`` and ``-end_incremental``. The stage now
makes them with the resizer's ``insert_buffer`` and ``remove_buffers``
ahead of the incremental route, as the repair does its own. The resizer
legalises each new buffer with the detailed placer, and run 105 stopped on a
floating-point exception there, since the placer had not yet run in the
session. One legalisation pass now comes first. Run 106 completed with
these changes.

Results
-------

Slow corner, late arrival of the flops (as the target check reads it), on
placement parasitics with the clock wires on M5 after the tree stage, and on
global-route parasitics after the route stage's repair. Run 66's tree and
run 92's trunk are in ``runs/slice-clock-pin.rst`` and
``runs/slice-clock-trunk.rst``.

================================  ===========  ===========  ===============  ==============
figure                            run 66       run 92       run 102          runs 105 to 107
================================  ===========  ===========  ===============  ==============
gates (copies)                    383          383          596 (213)        760 (377)
flops after the tree (ps)         335 to 425   122 to 312   237 to 276       227 to 268
mean after the tree (ps)          \-           \-           249.8            249.2
register clock slew, tree (ps)    37.6         38.7         181.9            51.5
hold buffers of the tree          6,817        4,109        3,589            3,689
flops at global route (ps)        386 to 504   not read     243 to 325       281 to 324
mean at global route (ps)         426.1 (1)    \-           278.9            303.4
port registers, SS (ps)           \-           \-           -31.6, +40.1     -16.7, +14.4
port registers, FF (ps)           \-           \-           -38.9, +51.6     -31.0, +34.5
register clock slew, route (ps)   \-           \-           not read         60.7
overflow                          3            162          0                0
setup WNS (ps), TNS (ns)          0.0, 0.0     0.0, 0.0     -109.3, -15.90   +0.7, 0.0
hold WNS (ps)                     -51.4        -86.0        -31.5            -9.1
slew misses                       0            0            162              0
================================  ===========  ===========  ===============  ==============

(1) Flops behind two gates only. Clock slew is the worst at a register's
clock pin at the slow corner.

The port registers are given as their spread about the mean latency of
every register (midway between early and late, as sign-off takes it). Run
103's tree still had 16 slew misses at the request gate copies' test
enables, since a copy then chose among the leaves beside its original's
only. From run 104 on it chooses among every leaf of the scan enable's
tree, and the tree stage has none. Run 102's slew misses are the test
enables of the copies on their originals' leaves, and its setup misses are
paths from the context request inputs into ``u_ctx_bank.request_select``. Its two repair rounds had reached +0.6 and
+1.2 ps on their own estimates, so the miss appeared in the last
incremental route. It was not traced further. Run 106, with the same
repair, ends at +0.7 ps, its worst path a shadow entry flag into a lane
gate's enable.

Run 106's global route balanced 160 leaves from 246.8 to 318.7 ps towards
313.6 ps, the latest leaf without a delay buffer, and added 191 delay
buffers. The leaves that set that figure are the far half of the slice, so
the balance raises the mean by about 25 ps and lowers the worst arrival only
by the spread it removes. It took the port registers at the fast corner from
run 102's -38.9 to +51.6 ps to -31.0 to +34.5 ps.

The insertion still misses 250 ps by about 70 ps at global route. A far
leaf needs the root gate, two spine segments and a tap before it (about
180 ps on placement parasitics), and the leaf and gate copy below. The
root gate's 1,276 loads over 160 um of spine need those stages. The routed
clock wires then add more: the latest leaf went from 257.6 ps after the
tree to 313.6 ps at global route.

What was not checked
--------------------

- No detailed route, extraction or sign-off. The insertion limit is judged
  on sign-off's extraction, the port-register skew at every corner and the
  clock slew at the typical corner, and none of them was run. The flow has
  no typical corner, so the clock slew above is the slow corner's.
- Signoff's ``equiv`` check, which proves the clock gates as enables, needs
  the final netlist and was not run. The route stage's own count finds
  every copy's clock, enable and test enable on its original's drivers
  through buffers only (``gate copies: 377, 0 pins off``).
- Hold is repaired at the tree stage and left to the ECO stage after global
  route, as before (-9.1 ps at 106 endpoints).
- The route stage's shortening of a delay chain did not occur in run 106
  (no leaf was over its target), and its guard against an empty
  ``remove_buffers`` was added after the run, so that path is untested on a
  full run.
- Runs 103 and 104 stopped in the route stage with EST-0104 after direct
  database edits between the start and the end of an incremental route, and
  run 105 with a floating-point exception in the resizer's legalisation
  before the detailed placer had run in the session. Their tree stages
  completed, and run 105's database is the one run 106 routed.
