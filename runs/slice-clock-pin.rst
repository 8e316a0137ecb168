Slice clock pin in the middle of the north edge
===============================================

Run 66 takes the slice from its floorplan to sign-off with ``core_clk`` in
the middle of the north edge, the root clock gate beside it, a tree whose
clock gates are clustered more tightly, an ECO stage that no longer repairs
nets, and views written without driving cells. Synthesis was reused from
run 64 (same RTL and inputs). Eight threads were used up to global route and
ten for detailed route and the ECO stage.

Clock pin and root gate
-----------------------

``flow/qsr_slice/pins.tcl`` keeps a 2 um slot free in the middle of the
north edge while the other pins are placed and then moves ``core_clk``
into it (58.33 um of the 116.64 um edge, on M5).
``flow/qsr_slice/root_gate.tcl`` finds the root gate as the clock gate on
the clock pin's net whose gated clock has the most loads, gives it the root
gate's master and holds it in the top row under the pin from global
placement on, so that its enable logic is placed towards the pin:

::

   root_gate: u_root_gate.u_cell at 57.726 170.370 um, 952 loads

The tree stage releases it, moves it to the pin and holds it there while the
tree is built, as before.

Every flop is behind at most two clock gates. Walking the clock network of
the built tree from the pin through buffers and gates gives 34 flops with no
gate (the ungated branch), 1,136 behind one gate and 6,157 behind two (the
root gate and the unit's gate), and none behind three.

What sets the insertion
-----------------------

Moving the pin did not shorten the insertion much. On placement parasitics
with the clock wires on M5 the latest flop moved from 451 ps (run 64) to
425 ps and the mean from 377 to 371 ps. The trunk from the pin to the middle
of the slice was never the main part. A gated flop's clock passes twelve
stages, and the gate tree alone takes five buffer levels:

::

     2   14.4   52.8   31.0  531.0 v core_clk (in)
     2    9.4   16.5   27.7  558.7 v clkbuf_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
     3   10.6   14.6   24.3  583.0 v clkbuf_1_0__f_core_clk/Y (BUFx12f_ASAP7_75t_SL)
     2   21.2   41.8   35.4  618.5 v u_root_gate.u_cell/GCLK (ICGx5_ASAP7_75t_SL)
     2   15.6   21.8   50.3  668.7 v clkbuf_0_slice_clk/Y (BUFx12f_ASAP7_75t_SL)
     3   19.1   21.7   30.1  698.8 v clkbuf_1_0_0_slice_clk/Y (BUFx12f_ASAP7_75t_SL)
     2    7.5   12.8   27.4  726.2 v clkbuf_3_2_0_slice_clk/Y (BUFx12f_ASAP7_75t_SL)
     2    5.7   16.2   29.0  755.3 v clkbuf_leaf_74_slice_clk/Y (BUFx8_ASAP7_75t_SL)
     1    2.6   22.7   22.7  778.0 v u_ctx_bank.u_response_gate.u_cell/GCLK (ICGx1_ASAP7_75t_SL)
     8   25.2   25.6   26.1  804.1 v clkbuf_0_u_ctx_bank.response_clk/Y (BUFx12f_ASAP7_75t_SL)
     2    5.4   11.3   24.9  829.0 v clkbuf_3_7_0_u_ctx_bank.response_clk/Y (BUFx12f_ASAP7_75t_SL)
     9    5.3   10.0   18.2  847.3 v clkbuf_4_15__f_u_ctx_bank.response_clk/Y (BUFx12f_ASAP7_75t_SL)
                10.0    0.2  847.4 v u_ctx_bank.ctx_rsp_data[21]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_R)

That is the earliest flop of the tree (falling edge, slow corner), and it
passes no balancing buffer: about 340 ps is what two gate levels cost with
this builder. The 377 clock gates under the root gate stand all over the
slice, next to their flops, so their tree spans the whole core (191 um of
average wire from the root, ``CTS-0101``). The builder then pads the other
branches up to the latest one with chains of delay buffers (eight under the
root gate in front of its own flops, more on the ungated branch), so the
flops gather at 350 to 400 ps. Without that balancing
(``-no_insertion_delay``) the ungated flops come at 91 ps and the latest
gated ones still at 411 ps, so balancing is not what makes the insertion.

Tree options tried on the placed database (placement parasitics, clock
wires on M5, slow corner; the first two rows after the stage's repair, the
others straight after the builder):

.. list-table::
   :header-rows: 1

   * - options
     - earliest (ps)
     - mean (ps)
     - latest (ps)
     - clock-pin slew (ps)
   * - as committed
     - 338.2
     - 375.5
     - 446.7
     - 37.6
   * - BUFx16f root and trunk, leaves of 16 within 30 um
     - 344.2
     - 380.3
     - 435.0
     - 78.4
   * - gates clustered ten to a buffer within 40 um
     - 334.8
     - 370.8
     - 432.2
     - 37.6
   * - as above, leaves of 30 within 40 um, BUFx16f
     - 347.3
     - 380.1
     - 436.2
     - 52.8
   * - as above with ``-balance_levels``
     - 334.8
     - 370.8
     - 432.2
     - 37.6
   * - no balancing (``-no_insertion_delay``)
     - 91.2
     - 350.7
     - 410.6
     - 48.5

The gates are now clustered ten to a buffer within 40 um
(``cts_options`` in ``flow/qsr_slice/settings.tcl``).

On global-route parasitics the same tree reads 41 to 59 ps more than the
estimate on M5: 386.0 to 504.0 ps, mean 425.7 ps. The router puts much of
the clock on M2 and M3, at 36 to 46 ohm/um against M5's 19.
A global route of the built tree with the clock nets held to M4 to M6
(``set_routing_layers -clock M4-M6``, no repair) read 373.0 to 480.0 ps,
mean 415.4 ps: 10 to 24 ps better than on M2 to M6. That is too little to
reach 250 ps, and the flow's routes keep the clock on M2 to M6.

Stages
------

.. list-table:: Slow-corner setup, TNS, worst hold at either corner and slew
   :header-rows: 1

   * - stage
     - run 64
     - run 66
   * - placement (placement parasitics)
     - +8.1 ps, hold -7.7 ps
     - +0.4 ps, hold -8.4 ps
   * - clock tree, after repair
     - +0.3 ps, TNS 0, hold +14.9 ps
     - -8.3 ps (one endpoint), TNS -8.3 ps, hold +13.2 ps, no slew miss
   * - global route, after two repair rounds
     - -6.8 ps, TNS -10.3 ps, hold -59.9 ps, overflow 34
     - 0.0 ps (+0.05), TNS 0, hold -51.4 ps, no slew miss, overflow 3
   * - detailed route, extracted for each corner
     - -62.2 ps, hold -46.5 ps
     - -44.9 ps, TNS -2.37 ns, hold -41.1 ps, 391 slew misses; 1 M3 spacing
       violation after 25 iterations (54 min)
   * - sign-off of the routed database (no ECO)
     - not run
     - setup -44.9 ps (170 endpoints), hold -41.1 ps FF (99), slew 368 pins
       at SS, port skew 61.3 ps, clock-pin slew within 60 ps, one M3 spacing
   * - ECO stage, extracted for each corner
     - +0.1 ps, hold +2.4 ps before its reroute; sign-off after it: setup
       -395.3 ps, hold -14.5 ps, slew 304 pins, port skew 65.6 ps, clock-pin
       slew 156.6 ps
     - -39.8 ps, TNS -1.99 ns, hold -10.8 ps, 76 slew misses after its
       reroute, no router violation; sign-off not finished at this record

The global route repair reached +0.05 ps, so it left no margin for the
route, which lost 45 ps on the extraction. A setup margin at global route
was not tried in this run.

The routed slice timed by sign-off's own extraction (``check_clocks.tcl``
on its slow SPEF) puts the flops at 390.9 to 493.6 ps, mean 430.0 ps,
against 506.4 ps and a mean of 420.9 ps in run 64. The worst path into a
clock gate's enable is -33.0 ps (run 64: -56.1 ps).

ECO stage
---------

The stage no longer calls ``repair_design``, and its setup repair only
sizes cells (``-skip_buffering -skip_gate_cloning -skip_buffer_removal``).
Its slew misses are mended by sizing too: the driver of each net over the
limit takes the strongest cell of its function and flavour, twice. On the
routed slice that left 12 of 65 nets over the limit. Setup repair then
sized 95 cells and hold repair added 15 buffers, before the reroute:

::

   eco: routed database setup -44.93 tns -2370.81 hold -41.07 slews 391
   eco: 12 nets over the slew limit after sizing
   [INFO RSZ-0051] Resized 95 instances: 29 up, 0 up match, 0 down, 66 VT
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   [INFO RSZ-0032] Inserted 15 hold buffers.
   worst slack max -2.1
   worst slack min -6.4
   eco: 1079 cells changed, 2238 nets touched, every signal net rerouted

The reroute of every net ended with no violation after 13 iterations
(43,659 and 10,906 in the first two, 6 before the last). The extraction
after it:

::

   routed: setup -44.9 ps, tns -2370.8 ps, hold -41.1 ps, 391 slew violations
   repaired: setup -39.8 ps, tns -1986.0 ps, hold -10.8 ps, 76 slew violations
   kept: the repaired database

Every figure improved, and the route's M3 spacing marker is gone. The stage
extracts again after the reroute and keeps the repaired database
only if its setup, TNS, hold, slew count and router violations are no worse
than the routed one's. Otherwise it passes the routed database on
unchanged, so the stage can no longer make a figure worse than the route
left it, as it did in run 64.

Views
-----

``flow/scripts/abstract.tcl`` already wrote one corner a session. It now
reads the parasitics before the SDC, so that the port budgets count from
the extracted mean arrival, and it drops every ``set_driving_cell``, since
``write_timing_model`` counts a port's driving cell into its arcs.

Not done or not checked
-----------------------

* Sign-off of the ECO's database (``signoff run signoff/qsr_slice.toml -j 3
  --record``) was started after this record was written, so its figures
  are not in it.
* Insertion is still far over 250 ps. The two gate levels and the builder's
  tree over gates spread across the whole slice cost about 340 ps on their
  own. Meeting the budget needs a shallower gate tree (the unit gates placed
  close to the root gate, or fewer of them), not a different pin.
* Port skew misses by 11 ps: ``u_ctx_bank.request_queue[6]`` at 461.5 ps
  against a mean of 400.3 ps, on the request gate's subtree of 443 flops on
  the ungated branch.
* The gate depth was counted by a session of its own on the built tree, not
  by a committed check.
* Synthesis came from run 64, and the stage hashes of floorplan to placement
  were recorded again after ``cts_options`` was added to the settings,
  which only the tree stage reads.

Sign-off of the ECO's database
------------------------------

We ran ``signoff run signoff/qsr_slice.toml -j 4 --record`` on run 66's
final database (a checkout of commit 8fc88a9 with the build of run 66). The
verdict is FAIL on routing, DRC and LVS, and OPEN on slack, clocks,
electrical and the die-area goal::

   FAIL  lvs          6 of 7 items passed
           fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 56.994 20.097 um, ...
   OPEN  slack        33 of 36 items passed
           fail setup/func/SS: -0.039355 ns (at least 0), ctx_req_queue[1] to u_ctx_bank.request_select[81]$_SDFF_PP0_/D; 117 of 15373 endpoints miss
           fail hold/func/FF: -0.010842 ns (at least 0), u_ctx_bank.request_op[2]$_DFF_P_/QN to u_ctx_bank.s1_op[2]$_DFF_P_/D; 1 of 15373 endpoints miss
   OPEN  clocks       7 of 10 items passed
           fail port_skew/func/SS/core_clk: 0.07056 ns (at most 0.05), u_ctx_bank.request_queue[4]$_DFF_P_/CLK at 0.4643, mean 0.3938; 15 of 1576 port registers over
   FAIL  routing      5 of 20 items passed
           fail rules/Corner_Spacing/M3: 6440 in .../routing/violations.txt
           fail rules/Min_Area/M2: 17138 in .../routing/violations.txt
           note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The router had reported no violation, and the routed database before the
ECO had one M3 spacing. The ECO stage extracted the rerouted database to
judge it and wrote it afterwards, and extraction drops the router's
patches, so the written wires broke minimum area and corner spacing on M2
to M6 and seven M2 wires went missing from the GDS. The stage now writes
the repaired database before it extracts (commit 0f61cac). Run 68 repeats
the ECO stage on run 66's route with that change.

.. list-table:: Run 66 by sign-off against run 64
   :header-rows: 1

   * - figure
     - run 64
     - run 66
   * - setup, SS, ``func``
     - -395.3 ps, 431 endpoints
     - -39.4 ps, 117 endpoints
   * - hold, FF
     - -14.5 ps, 2 endpoints
     - -10.8 ps, 1 endpoint
   * - slew over 320 ps, SS / TT / FF
     - 304 / 202 / 206 pins
     - 32 / 23 / 60 pins
   * - port-register skew, SS
     - 65.6 ps
     - 70.6 ps
   * - clock-pin slew over 60 ps
     - 5 pins
     - none
   * - routing, DRC, LVS
     - pass
     - fail (patches lost)

Run 68: the ECO with the database written before extraction
-------------------------------------------------------------

Run 68 repeats run 66's ECO stage on run 66's routed database with the
stage of commit 0f61cac, then the final and abstract stages, and sign-off
(``signoff run signoff/qsr_slice.toml -j 4 --record``, a checkout of commit
eaad398 with run 66's build). The ECO's own figures equal run 66's (1,079
cells changed, router violations 0, setup -39.8 ps, hold -10.8 ps, 76 slew
misses on its extraction). Sign-off now passes routing, DRC (44 of the 216
windows) and LVS, and each fails only on its stale pending row, which has
since been removed::

   FAIL  lvs          7 of 8 items passed
           fail pending/*: nothing fails under the pending row qsr_slice:lvs: remove the row
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row qsr_slice:routing: remove the row
   FAIL  drc          3 of 4 items passed
           fail pending/*: nothing fails under the pending row qsr_slice:drc: remove the row
   PASS  ir           2 of 2 items passed

Slack, clocks and electrical read as in run 66 (setup -39.4 ps, hold
-10.8 ps, port skew 70.6 ps, 32 slew pins at SS). With the stale rows gone
the slice's verdict would be OPEN on slack, clocks, electrical and the
die-area goal; sign-off has not been run again to show it.
