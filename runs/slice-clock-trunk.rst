Slice clock trunk
=================

Runs 90 to 92 rebuild the slice's clock tree from run 66's placed database
(``3_place.odb`` of run 66, same inputs) with a trunk down the middle of the
slice. All used four threads. None reached the 250 ps insertion budget. At
global route, run 91's tree clocks its sinks at 155 to 380 ps at the slow
corner, against 386 to 504 ps for run 66's, and run 92 (the same trunk with
the ungated branch on one of its own) reads 122 to 312 ps after the tree
stage, against 322 ps for run 91 there.

What run 66's tree spent
------------------------

We walked run 66's tree from ``core_clk`` to its latest sinks (slow corner,
placement parasitics, clock wires estimated on M5). The context-bank macro
at the south end saw the clock at 432 ps:

::

   core_clk -> clkbuf_0_core_clk (60.2,117.7)        34.3 ps  net of 56.7 um, south and back
   -> clkbuf_1_0__f_core_clk (57.3,141.8)            62.2 ps
   -> u_root_gate.u_cell/CLK (58.3,170.4)            85.3 ps
   -> 8 delay buffers, clkbuf_regs_1_core_clk        246.1 ps  net of 93 um from the root gate
   -> clkbuf_0_slice_clk_regs, two more levels       311.8 ps
   -> clkbuf_macro_..._u_macro (21.2,47.2)           377.0 ps  leaf net of 144.5 um, slew 127.5 ps
   -> u_ctx_bank.g_deep[0].g_wide[1].u_ram.u_macro/clk  432.2 ps

Three things cost most of the time:

- The tree builder counts the root gate as one sink of the ungated tree. It
  put that tree's root buffer at the ungated sinks' centroid, 55 um south of
  the pin, and brought the clock back north to the gate. The root gate's
  clock pin therefore sat at 85 ps instead of about 7 ps.
- Between the root gate and its 377 unit gates there were five buffer levels
  and the builder's delay buffers (CTS-0033 inserted 94 of them). The unit
  gates' clock pins sat at 245 to 325 ps.
- The ungated branch (34 flops, the shadow's slot gates and the context
  request gate) had a chain of about 20 BUFx12f delay buffers (about 14 ps
  each), because the builder balanced it against that slow gated tree.

Sinks by the number of gates above them, run 66, slow corner:

======================  =====  =========  =========  =========
sinks                   count  min (ps)   mean (ps)  max (ps)
======================  =====  =========  =========  =========
flops, no gate             34  397.2      400.3      404.4
flops, one gate         1,124  363.5      383.7      424.9
flops, two gates        6,154  334.8      368.3      393.2
macros                      5  382.7      402.9      432.2
unit gates (clock pin)    377  244.7      310.1      325.4
======================  =====  =========  =========  =========

Trunk
-----

``flow/scripts/cts.tcl`` keeps the builder for the trees below the unit
gates and for the ungated branch, and replaces the part under each root gate
when a level sets ``cts_trunk_pitch`` (the top does not, so its tree is
unchanged):

- Every buffer between the root gate and its first gates, flops and macros
  is removed. A BUFx24 (SL) beside the root gate drives one net straight
  down the middle of the core.
- That net feeds one BUFx12f tap for each 20 um band of sinks. Each tap
  feeds a BUFx8 leaf for every 20 um square of its band that holds clock
  gates or macros, and one for every square that holds flops. The flop
  leaves sit behind two more BUFx8, about the delay of a unit gate and its
  first buffer, so that the root gate's own flops are clocked near the gated
  ones.
- The root gate's clock pin joins the pin's own net.
- Delay buffers of the builder (a clock buffer that feeds exactly one other
  clock buffer) are collapsed. The builder runs with
  ``-delay_buffer_derate 0 -dont_use_dummy_load``.
- A chain of RVT BUFx4 at the pin then delays the ungated branch, one buffer
  at a time, until its registers' mean arrival meets the mean of every
  register at the slow corner.

Clock nets route from M5 at global route (``clock_min_layer``, read by
``flow/scripts/route_global.tcl`` as on the main branch), as the tree's
estimate assumes. The clock buffers stay SL, as in run 66, because a
BUFx12f's stage is about 14 ps in SL at the slow corner and the budget is
already missed with them. Only the ungated branch's delay chain is RVT,
where delay is wanted. The plan asks for RVT in the clock tree, so this
stays a deviation.

Run 92 (not committed as a stage result, see below) splits each trunk net
in two, one BUFx24 for the northern bands and one for the southern, caps a
leaf at 30 sinks, and gives the ungated branch a trunk of its own from the
pin. Run 90 had one tap on each side for 7 bands, driven by the root gate
itself, and kept the builder's leaf buffers. The ICGx5 could not drive 154 um and 14
taps (slew 281.7 ps and 129 ps at the furthest tap), and the builder's
latency buffers stayed on the leaves. Run 91 is the structure above.

::

   run 91, latest gated flop, slow corner, placement parasitics
   core_clk -> u_root_gate.u_cell/CLK (58.3,170.4)     7.1 ps
   -> clkbuf_trunk_u_root_gate_u_cell (BUFx24)        29.9 ps
   -> ..._tap1 (58.9,34.0)                           112.8 ps  trunk net of 156.9 um, 9 taps, slew 185.2 ps
   -> ..._tap1_1_gate (33.5,35.1)                    149.3 ps
   -> u_pack.g_entry[0].g_lane[2].u_gate.u_cell/CLK  178.1 ps
   -> clkbuf_0_..., clkbuf_3_5__f_... (builder)      234.1 ps
   -> u_pack.g_entry[0].g_lane[2].lane_data[30]/CLK  257.1 ps

   run 91, latest sink, on the ungated branch
   core_clk -> clkbuf_ungated_delay_1, _0 (BUFx4, RVT)   109.7 ps
   -> clkbuf_0_core_clk (60.2,117.7), clkbuf_1_1__f     141.9 ps  net of 112.7 um to the gate
   -> u_ctx_bank.u_request_gate.u_cell/CLK (67.8,64.8)  181.4 ps
   -> three levels of the builder, 72.1 um net          284.9 ps  slew 80.0 ps
   -> u_ctx_bank.e0_data[80]$_DFF_P_/CLK (29.1,7.0)     322.2 ps

Results
-------

Slow corner, after the tree stage's repair, on placement parasitics with
the clock on M5 (the stage's own estimate), and at global route for runs 66
and 91:

===========================  =========  =========  =========  =========
figure                       run 66     run 90     run 91     run 92
===========================  =========  =========  =========  =========
flops, no gate (ps)          397 - 404  158 - 166  158 - 167  122 - 138
flops, one gate (ps)         364 - 425  142 - 322  144 - 322  145 - 283
flops, two gates (ps)        335 - 393  216 - 325  166 - 320  167 - 312
mean, flops two gates (ps)   368.3      279.6      259.8      252.8
macros (ps)                  383 - 432  189 - 219  206 - 241  191 - 240
unit gate clock pins (ps)    245 - 325  156 - 250  108 - 257  110 - 235
worst flop clock slew (ps)   37.6       36.6       150.5      38.7
worst gate clock slew (ps)   50.9       52.3       167.6      119.9
setup WNS (ps)               -8.3       -4.7       -1.2       -1.9
hold WNS (ps)                +13.2      +14.9      +14.4      +13.7
hold buffers added           6,817      6,095      4,329      4,109
at global route
all sinks (ps)               386 - 504  \-         155 - 380  not read
mean, flops two gates (ps)   426.1      \-         303.8      \-
setup WNS, TNS               0.0, 0.0   \-         -53.3 ps,  0.0, 0.0
                                                   -4.00 ns
hold WNS (ps)                -51.4      \-         -15.8      -86.0
slew misses                  0          \-         3          0
overflow                     3          \-         140        162
===========================  =========  =========  =========  =========

At global route run 91 misses setup at 194 endpoints, the worst into
``u_ctx_bank.request_select`` from the context request registers, whose
clock is now earlier than the gated flops that they feed. The three slew
misses are the taps' inputs on the trunk net (336.8, 332.1 and 320.7 ps
against 320 ps). The overflow rises from 3 to 140, 118 of it on M6, because
every clock net now routes on M5 and M6 and the horizontal runs of the taps
and leaves take M6.

What limits it
--------------

The trunk is now the largest part. One net of 156.9 um on M5 (19.3 ohm/um,
0.17 fF/um) carrying nine BUFx12f inputs (2.3 fF each) took 83 ps from the
BUFx24 to the furthest tap, with 185 ps of slew, and 337 ps of slew at
global route. Its wire alone is about 3 kohm and 27 fF, an Elmore delay of
about 40 ps before any load, and every tap below the middle adds about 5 ps.
Repeaters do not buy much: 40 um segments of BUFx12f cost about 25 ps each,
so the 150 um from the pin to the south end take 60 to 100 ps either way.

The path to run 91's latest gated flop splits as follows (slow corner,
placement parasitics): pin to root gate 7 ps, root gate 23 ps, trunk driver
and trunk 83 ps, tap 37 ps, leaf 29 ps, unit gate 23 ps, and the builder's
two levels below the gate 56 ps, 257 ps in all. Below the trunk every stage
is a single buffer of 23 to 37 ps, so a gated flop 150 um from the pin
needs about 175 ps besides the trunk. With the trunk's 60 to 100 ps that is
235 to 275 ps on placement parasitics, before global route adds about 50 ps
(run 91). The 220 ps target at global route therefore needs one stage less
below the trunk as well as a faster trunk.

The ungated branch holds the context request gate, whose 443 flops capture
the context port at the south edge. The builder drives it from the north
through two levels and a 112.7 um net, and the delay chain that balances the
branch sits in front of it. Its flops are now the latest sinks (322 ps). The
chain was sized on the mean of the whole branch, which the request gate's
flops dominate, so it added 73 ps where the branch's own port registers
needed less.

Weaknesses and what was not checked
-----------------------------------

- Leaf buffers drive every flop of a square, up to 165 pins on one BUFx8,
  and clock-pin slew reached 150.5 ps at flops and 167.6 ps at gate clock
  pins, above the 60 ps limit. The squares need a limit on their loads.
- Run 92's global route ended with setup met, no slew miss, hold -86.0 ps
  at 912 endpoints and overflow 162 (115 on M6). Its clock arrivals at
  global route were not read before the record, so its insertion there is
  not known. Its script is the committed ``cts.tcl``.
- Port-register skew was not measured (no sign-off run). The ungated
  branch's registers were balanced to the mean of every register, not to
  the port registers under the gates.
- The tree stage still adds 4,329 hold buffers, since the root gate's flops,
  the gated flops and the ungated branch are not balanced within 50 ps.
- No detailed route, ECO or extraction was run, so sign-off's SPEF figure
  for this tree is not known.

Next steps
----------

- Size the ungated branch's delay on its port registers rather than on the
  mean of every register, and balance the context request flops against
  the gated flops that they feed.
- Keep the leaf and tap nets on M3 and M4 and only the trunk on M5, so that
  M6 does not overflow.
- Take a level out of each unit gate's tree (a stronger gate that drives the
  leaves), which is the one part of the path that the trunk does not touch.
