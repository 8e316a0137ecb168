Top clock tree and repair
=========================

Runs 80 to 83 rebuild the top's clock tree stage and turn on repair after
global route, on run 64's placed top (the floorplan of runs 58 to 65) with
the early slice views of run 64. They were run at two threads for the tree
and three for the global route, outside the stage hashes
(``make do-top-cts`` and ``make do-top-global-route-final`` with
``EARLY_VIEWS=1``), and judged at global route. No detailed route was run.

The tree of run 64
------------------

The tree builder put the four slice pins on a macro tree of their own and
padded the register tree to match the slices' insertion, which the view
states as 320.6 to 438.6 ps (mean 379.6 ps). At global route of run 64 the
trunk to every top register carried 25 delay buffers:

::

   2    8.6    8.3   16.6   56.3 ^ clkbuf_1_0_0_core_clk/Y (BUFx12f_ASAP7_75t_SL)
   1    2.8    5.4    9.3   65.6 ^ delaybuf_169_core_clk/Y (BUFx12f_ASAP7_75t_SL)
   ...
   2    8.0    7.6    9.3  274.0 ^ delaybuf_193_core_clk/Y (BUFx12f_ASAP7_75t_SL)
   3   20.0   19.4   18.4  292.4 ^ clkbuf_leaf_0_core_clk/Y (BUFx8_ASAP7_75t_SL)
   1    2.6   15.3   16.6  308.9 ^ u_stream_gate.u_cell/GCLK (ICGx1_ASAP7_75t_SL)

(fast corner; 330 ps at the slow one). Three more causes showed in the same
database:

* The staging register files hung on a buffer of their own that was fed from
  a level-6 net of the stream gate's tree, 140 to 250 um away. Lane 0's write
  clock arrived at 678.5 ps at the fast corner, 278 ps after the
  ``u_merge.staging_write_data`` register that writes it (400.7 ps), so the
  write data missed its 50 ps hold by 113.6 ps at global route.
* The APB tree's leaf for the address registers (``clkbuf_4_0__f_apb_clk``)
  stood at x = 96.7 um while its eight registers sit on the west edge at
  x = 1.8 um. ``u_apb_regs.paddr_q[8]`` saw a 232.7 ps clock slew at global
  route, which sign-off reads as 278 ps at the typical corner.
* The tree was estimated with clock wires on M5 (19 ohm/um), but the router
  was free to take them from M2 (46 ohm/um), so a 50 um hop ahead of a macro
  took 50 to 77 ps at global route.

What changed
------------

The clock tree stage (``flow/scripts/cts.tcl``, with the top's values in
``flow/qsr_top/settings.tcl``) now does the following. Each step is off at
its default, so the slice's tree is built as before.

* Hardened blocks come off the clock before the tree is built
  (``cts_block_clock_pins``). Afterwards each block's clock pin is fed from
  the clock port through a repeater every 50 um. The stage reads the view's
  ``min_clock_tree_path`` and ``max_clock_tree_path``, matches their mean up
  to ``cts_block_insertion_limit`` (250 ps, the slice's budget), and adds
  delay buffers ahead of the register tree until the blocks' mean lag is
  within half a buffer, or ahead of a block that would lead. The first
  buffer measures the step, since the first one took 48 ps against about
  21 ps for the others.
* A clock gate with more than 500 sinks is copied for each 60 um stretch
  that its sinks span, and each copy is placed among its own sinks. On this
  floorplan the stream gate became 3 gates (4,989 sinks), the AXI gate 2,
  the MSI-X gate 3 and the sequencer's gate 2.
* The tree builder balances the number of levels across the gates
  (``-balance_levels``).
* A leaf buffer that stands more than 25 um from the middle of its registers
  moves there. Five moved, the APB address leaf by 133.3 um.
* A macro is fed from the net of its own branch from which it would see the
  clock nearest the registers' mean arrival, counting 30 ps for each
  repeater and for its own buffer, and never from a gate's output. The
  repeaters count from the nearest pin of that net.
* Net repair (``repair_design``) runs before the setup and hold repair after
  the tree, which already followed the port budgets on the built tree.

The global route stage routes clock nets from M5 up (``clock_min_layer``), as
the tree's estimate assumes, and the top repairs after it
(``route_repair 1``, with hold, ``route_repair_hold``). Its report now also
gives the figures before repair. The ECO stage keeps the clock layers, and
the top's ``eco_repair`` is now 1.

Repair after global route
-------------------------

The top's repair after global route had been switched off because, in run
52, it printed no progress in 45 minutes. We ran it by hand on run 65's
global route with one thread. ``repair_design`` mended 70 slew violations in
37 s, and ``repair_timing -setup -repair_tns 100`` then worked through the
4,018 failing endpoints in 9 min 19 s:

::

   Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol  |  Worst
     570* |      35 |     309 |      101 |      1 |   100 |    +0.0% | -105.626 |   -20119.4 |  -238255.7 |   4018 | u_record_route.g_kind\[0\].g_slice\[1\].g_entry\[1\].u_entry_gate.u_cell/ENA
     820* |      47 |     445 |      125 |      3 |   118 |    +0.0% | -105.626 |   -20042.0 |  -186721.0 |   4018 | u_record_route.g_kind\[0\].g_slice\[1\].g_entry\[1\].u_entry_gate.u_cell/ENA
    final |     105 |    3129 |      459 |     35 |   312 |    +0.1% | -103.448 |   -18735.0 |   -96020.1 |   3233 | u_record_route.g_kind\[0\].g_slice\[1\].g_entry\[1\].u_entry_gate.u_cell/ENA

WNS went from -256.9 to -103.4 ps and TNS from -295.4 to -96.0 ns. The
repair did not stall: its progress line names the worst endpoint, and that
stays at a record router's gate enable, fed from ``doorbell_queue`` with no
register between, which no sizing can mend. The total fell throughout. The
repair is therefore on again at the top. What does bind it is the slice
boundary (below): of the 4,140 endpoints that run 80's route left, the
resizer mended little in 1,300 iterations (-269.5 to -236.3 ns, 941 cells
resized) and stopped, since those paths are set by the slices' clocks.

Results
-------

Run 80 had a step of 15 ps assumed for the trunk's delay buffers and put 9
on the trunk (214 ps), where about 130 ps were needed. The slices then took
delay buffers of their own, and the registers' mean arrival was 522.1 ps. Its global route with repair was stopped during hold repair, after
about ten minutes, to give its cores to run 83. Run 81 fed the macros by
latency from any net of their branch, a gate's own output included. A
register file's wire on the output of an ``ICGx1`` slowed all of that gate's
registers, lane 6's read clock came at 763.9 ps, and setup read -261.4 ps
(TNS -480.2 ns); such outputs are now excluded. Run 82 tried 100 um hops to
the slice pins, which came later than with 50 um (slice 0 at 241.9 ps
against 215.7 ps), and was stopped after the tree. Run 83 has every change
above.

Clock, at the slow corner. The figures were read in an OpenROAD session on
each database, with each register's latency taken midway between early and
late as the port budgets take it. Port registers are those in the fan-in of
an output or the fan-out of an input; on run 64 this count gives the 201 of
2,892 registers over 50 ps that sign-off reported.

.. list-table::
   :header-rows: 1

   * - figure
     - run 64
     - run 65
     - run 83
   * - delay buffers ahead of the registers
     - 25 (330 ps)
     - 25
     - 4 (111 ps)
   * - slice clock pins
     - 198.8 to 296.8 ps (GR)
     - 201.0 to 281.8 ps (GR)
     - 166.1 to 218.4 ps (GR)
   * - top registers, min / mean / max
     - 647.3 / 669.0 / 772.0 ps (GR)
     - 645.9 / 667.5 / 756.7 ps (GR)
     - 417.6 / 438.7 / 481.1 ps (GR)
   * - port registers off the mean (limit 50 ps)
     - 103.0 ps, 201 of 2,892 over (GR)
     - 89.2 ps, 200 over (GR)
     - 41.1 ps, none over (GR; 37.2 ps at the fast corner)
   * - APB port registers off the mean
     - 58.0 ps, 8 of 85 over (GR)
     - 57.1 ps, 8 over (GR)
     - 24.0 ps, none over (GR; 18.0 ps at the fast corner)
   * - register clock pins over 60 ps of slew
     - 24 (GR)
     - 21 (GR)
     - 8 (GR)

Timing at global route is given without repair, as runs 64 and 65 had it,
and with the repair that run 83's stage now makes (two rounds of net, setup
and hold repair with an incremental route after each). Endpoints are split
by where the failing path starts or ends.

.. list-table::
   :header-rows: 1

   * - figure
     - run 64
     - run 65
     - run 83
     - run 83, repaired
   * - after the tree: setup, TNS
     - -127.0 ps, -43.4 ns
     - -114.2 ps, -32.0 ns
     - -160.9 ps, -330.6 ns
     - \-
   * - after the tree: hold, hold buffers
     - +14.8 ps, 6,800
     - +14.8 ps, 6,632
     - -26.8 ps, 11,332
     - \-
   * - global route: setup, TNS, endpoints
     - -267.5 ps, -224.2 ns, 3,966
     - -256.9 ps, -295.4 ns, 4,028
     - -198.6 ps, -412.6 ns, 4,588
     - -172.6 ps, -331.7 ns, 4,595
   * - of which the top's own paths
     - \-
     - -256.9 ps, -94.8 ns, 1,795
     - -176.5 ps, -44.5 ns, 1,272
     - -131.9 ps, -39.6 ns, 1,265
   * - of which from the slices
     - \-
     - -160.2 ps, -199.3 ns, 2,203
     - -198.6 ps, -368.0 ns, 3,298
     - -172.6 ps, -291.9 ns, 3,312
   * - hold, endpoints
     - -122.3 ps, 997
     - -66.3 ps, 800
     - -34.6 ps, 78
     - -11.9 ps, 3
   * - hold at the staging register files' write data
     - -122.3 ps, 490
     - -66.3 ps, 422
     - -34.6 ps (75 top endpoints in all)
     - none
   * - slew violations
     - 204
     - 210
     - 133
     - 24
   * - overflow (a quarter of the tracks free)
     - 10
     - \-
     - 173 (M6 168)
     - 173

The repair took 35 minutes on three threads, including both incremental
routes. Its setup passes ended after 2,300 iterations with the worst
endpoint at ``u_seq.beats[3]``, fed from ``u_slice3/seq_record_count``, and
its hold pass added 483 buffers in the first round and 2 in the second. The
three hold misses left are context request bits into slices 0 and 3
(``ctx3_req_queue[2]`` to ``u_slice3``, -11.9 ps), where the view asks for
hold at a pin that is clocked early.

The top's own paths gain most. At global route without repair run 83 has
1,272 failing endpoints of its own (-44.5 ns, worst -176.5 ps from staging
lane 7's read data into ``u_crc.partial``), where run 65 had 1,795
(-94.8 ns, -256.9 ps from lane 0). The register files now see the clock with
the registers around them, so their write data misses hold by at most
34.6 ps before repair (75 of the top's endpoints miss hold in all) and not at
all after it, against 422 endpoints and -66.3 ps in run 65. The registers' latencies spread over 63.5 ps against
124.7 ps, every port register is within 41.1 ps of the mean, and
``u_apb_regs.paddr_q[8]`` is 24.0 ps off its clock's mean.

The slice boundary loses. The view states 379.6 ps, and the tree matches
250 ps of it, so every slice register is clocked about 130 ps after the top's
mean, and slices 0 and 3, whose pins stand 309 and 334 um from the clock
pin, a further 55 ps. Paths from the slices into ``u_merge`` and ``u_seq``
make 3,312 of run 83's failing endpoints at global route (-291.9 ns after
repair), and the hold repair after the tree buffered the context ports into
the slices (11,332 hold buffers, against 6,800 in run 64). That is the slice's miss of
its 250 ps budget (``slice_clock_insertion``), which the top no longer hides
with a delay chain. With a slice inside its budget the chain matches the
view in full.

Not run or not checked
----------------------

* No detailed route, no ECO stage and no sign-off on the new tree. The ECO
  stage's repair at the top (``eco_repair 1``) has not run.
* Global route overflows by 173, 168 of it on M6, against 10 in run 64.
  With clocks from M5 up, M6 is their only horizontal layer. Whether the
  detailed route closes on it, or the clocks need M4 as well, is open.
* Figures after the tree are on placement parasitics with the clock wires
  on M5, those at global route on its own parasitics. The typical corner,
  at which sign-off judges clock-pin slew, was not timed here.
* The gate copies follow the stretch of the strip that each gate's registers
  span, measured on this floorplan; the bit-column floorplan was not run.
* The record router's gate enable (-105.6 ps at global route) waits for the
  RTL change to its port capture.
