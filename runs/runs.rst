Runs
====

Every run of the flow that decided something, in order. Timing is at the slow
corner in ``func``, with 5% OCV and 30 ps setup uncertainty. Up to run 22 the
clocks are ideal (no tree is built yet) and the parasitics come from
placement. From run 23 the clocks are propagated, and the parasitics come from
placement, global route or extraction, as the stage reached says. Hold is the
worst hold slack at either corner. Overflow is the global placer's final
density overflow, or the global router's overflow where a route was run. Area
is ``report_design_area`` (cells and macros). A dash means the run did not get
that far, and DRC is not run before detailed routing.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - 1
     - ``qsr_slice``, depth 32, 49,031 cells
     - global placement, stopped in the timing-driven pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - 8,542 (synthesis)
     - slice-global-place-timing-driven
   * - 2
     - ``qsr_slice``, depth 16, 44,077 cells
     - global placement, stopped in the timing-driven pass
     - \-
     - \-
     - \-
     - \-
     - \-
     - 7,839 (synthesis)
     - slice-global-place-timing-driven
   * - 3
     - ``qsr_slice``, depth 16
     - global placement, routability driven
     - \-
     - \-
     - \-
     - 0.099
     - \-
     - 8,767
     - slice-global-place-timing-driven
   * - 4
     - ``qsr_slice``, depth 16
     - placement, stopped in ``repair_design``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice-place-fanout
   * - 5
     - ``qsr_slice``, depth 16, 44,093 cells
     - placement
     - -235.7
     - -128.0
     - -7.6
     - 0.099
     - \-
     - 9,080
     - slice-place-timing
   * - 6
     - ``qsr_slice``, depth 16
     - placement, nets repaired after timing repair
     - -195.1
     - -108.1
     - -7.6
     - 0.099
     - \-
     - 9,085
     - slice-global-place-timing-driven
   * - 7
     - ``qsr_slice``, depth 16
     - placement after a timing-driven global placement
     - -172.0
     - -83.1
     - -9.2
     - 0.099
     - \-
     - 9,143
     - slice-global-place-timing-driven
   * - 8
     - ``qsr_top``, 47,470 cells
     - synthesis, early check failed
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,625 (synthesis)
     - top-early-constraints
   * - 9
     - ``qsr_top``
     - synthesis, early check partial
     - \-
     - \-
     - \-
     - \-
     - \-
     - 9,625 (synthesis)
     - top-early-constraints
   * - 10
     - ``qsr_top``
     - global placement, then legalisation failed on 1,077 cells
     - \-
     - \-
     - \-
     - 0.099
     - \-
     - \-
     - top-floorplan-place
   * - 11
     - ``qsr_top``, blockages on the staging groups
     - legalisation stopped by hand after 27 min
     - \-
     - \-
     - \-
     - 0.099
     - \-
     - \-
     - top-floorplan-place
   * - 12
     - ``qsr_top``, groups 80 um apart
     - power grid check failed (``PSM-0069``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-floorplan-place
   * - 13
     - ``qsr_top``, buffer rows under the slices
     - placement check failed (``DPL-0033``, 224 end caps)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-floorplan-place
   * - 14
     - ``qsr_top``, blockages ending at the halos
     - placement without repair, global route
     - -842.0
     - -1,063.9
     - -1.5
     - 138,801 (route)
     - \-
     - 77,603 (slices included)
     - top-floorplan-place
   * - 15
     - ``qsr_slice``, RTL of 20:14, 44,273 cells
     - global placement, the CI path (``make slice-global-place``, 4 threads, 24 min)
     - \-
     - \-
     - \-
     - 0.100
     - \-
     - 9,505 (placement area)
     - \-
   * - 16
     - ``qsr_slice``, RTL of commit bc4c0f0, 44,273 cells
     - placement (``make slice-place`` in a build folder of its own)
     - +5.9
     - 0.0
     - -7.8
     - \-
     - \-
     - 8,965
     - slice-place-rtl-fixes
   * - 17
     - ``qsr_top``, slice views of run 16, 4.32 um channels
     - placement without repair, global route
     - -784.5
     - -852.4
     - -1.9
     - 96,491 (route)
     - \-
     - 79,798
     - top-global-route-strip
   * - 18
     - ``qsr_top``, flops held in net repair
     - placement
     - -127.6
     - -0.5
     - -1.4
     - \-
     - \-
     - 80,984
     - top-place-repair
   * - 19
     - ``qsr_top``, wires of at most 100 um
     - placement, global route
     - -47.5
     - -1.4
     - -1.6
     - 97,802 (route)
     - \-
     - 81,277
     - top-place-repair
   * - 20
     - ``qsr_top``, 11.232 um channels
     - placement without repair, global route
     - -648.9
     - -542.4
     - +2.7
     - 9,222 (route)
     - \-
     - 79,924
     - top-global-route-strip
   * - 21
     - ``qsr_top``, 11.232 um channels
     - placement, global route
     - -27.0
     - -0.2
     - -0.6
     - 10,845 (route)
     - \-
     - 81,271
     - top-place-repair
   * - 22
     - ``qsr_top``, 11.232 um channels, 8.64 um between the staging files
     - legalisation failed (``DPL-0033``, 1,344 end caps in the group blockages)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-global-route-strip
   * - 23
     - ``qsr_slice``, first clock tree
     - clock tree
     - -14.6
     - -0.04
     - +14.3
     - \-
     - \-
     - \-
     - slice-clock-tree
   * - 24
     - ``qsr_slice``, SLVT gates, root gate at the pin
     - clock tree
     - +0.4
     - 0
     - +14.2
     - \-
     - \-
     - \-
     - slice-clock-tree
   * - 25
     - ``qsr_slice``, run 23's tree
     - global route, 30 extra iterations; stopped in repair
     - \-
     - \-
     - \-
     - 1,334 (route)
     - \-
     - \-
     - slice-route
   * - 26
     - ``qsr_slice``, run 24's tree
     - global route and repair (-332.8 ps to +0.02 ps, hold +7.5 ps); the incremental route after repair did not end in 35 minutes
     - +0.02
     - 0
     - +7.5
     - 1,185 (route)
     - \-
     - \-
     - slice-route
   * - 27
     - ``qsr_top``, staging groups at the centre, quick route
     - global route of the globally placed database
     - \-
     - \-
     - \-
     - 13,542 (route)
     - \-
     - \-
     - top-global-route-congestion
   * - 28
     - ``qsr_top``, east group against the core's east edge
     - placement, global route
     - -69.8
     - -0.95
     - +3.5
     - 571 (route)
     - \-
     - 81,486
     - top-global-route-congestion
   * - 29
     - ``qsr_top``, staging groups mirrored about the centre
     - placement, global route
     - -46.1
     - -0.26
     - -0.7
     - 568 (route)
     - \-
     - 81,452
     - top-global-route-congestion
   * - 30
     - ``qsr_slice``, run 24's tree
     - global route, 15 extra iterations, no repair
     - -463.2
     - -19.3
     - -9.1
     - 889 (route)
     - \-
     - \-
     - slice-route
   * - 31
     - ``qsr_top``, run 29's floorplan, fresh netlist, interim slice views
     - placement
     - -83.2
     - -0.39
     - -5.7
     - \-
     - \-
     - 81,435
     - top-first-pass
   * - 32
     - ``qsr_top``, run 31
     - clock tree
     - -147.1
     - -52.7
     - +14.9
     - \-
     - \-
     - \-
     - top-first-pass
   * - 33
     - ``qsr_slice``, north pins over the logic
     - placement (+10.4 ps), clock tree (+0.1 ps, hold +12.8 ps), global route with 15 extra iterations, no repair
     - -177.3
     - -3.6
     - -8.2
     - 444 (route)
     - \-
     - \-
     - slice-route
   * - 34
     - ``qsr_slice``, run 33
     - detailed route on 8 threads, stopped at 60% of the first iteration after 65 minutes
     - \-
     - \-
     - \-
     - \-
     - 98,853 (router, unfinished)
     - \-
     - slice-route
   * - 35
     - ``qsr_slice``, descriptor store on the bank, north pins over the whole edge
     - placement (-10.6 ps), clock tree (-52.4 ps, hold -8.1 ps), global route with 15 extra iterations
     - -269.1
     - -22.9
     - -78.6
     - 0 (route)
     - \-
     - \-
     - slice-route
   * - 36
     - ``qsr_slice``, run 35 with a quarter of the tracks taken off in placement and route, M5 straps 5.4 um apart
     - clock tree, stopped by DPL-0036 after 6,315 hold buffers
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - slice-route
   * - 37
     - ``qsr_top``, fresh netlist, interim slice views from run 35's tree
     - placement (-95.7 ps), clock tree (-192.0 ps, hold -95.8 ps), global route with 8 extra iterations, detailed route stopped between 10% and 20% of the first iteration
     - -452.7
     - -535.7
     - -229.0
     - 3,355 (route)
     - \-
     - \-
     - top-first-pass
   * - 38
     - ``qsr_slice``, run 35
     - detailed route, one iteration, 8 threads
     - \-
     - \-
     - \-
     - \-
     - 237,013 after the first iteration (router)
     - \-
     - slice-route
   * - 39
     - ``qsr_slice``, run 35's pins with M5 straps 5.4 um apart, a quarter of the tracks taken off in global route, clock nets at the default rule
     - placement (-14.3 ps), clock tree (-52.2 ps, hold +13.8 ps), global route with 15 extra iterations
     - -275.3
     - -24.9
     - -70.9
     - 58,696 (route, derated)
     - \-
     - \-
     - slice-route
   * - 40
     - ``qsr_slice``, probe at 40% utilisation with run 39's settings, pins placed afresh
     - placement (+3.8 ps, ideal clocks), global route of the placed database not finished
     - +3.8
     - 0.0
     - -7.1
     - \-
     - \-
     - \-
     - slice-route
   * - 41
     - ``qsr_slice``, RTL of commit 208c5fa (512-bit streams), committed flow at full routing capacity
     - placement (+0.1 ps, hold -5.4 ps), clock tree (-18.0 ps, hold +14.6 ps), global route with 15 extra iterations in 15 min on 8 threads
     - -247.5
     - -25.4
     - -43.8
     - 486 (route)
     - \-
     - 9,011
     - slice-route-capacity
   * - 42
     - ``qsr_slice``, as run 41 at 45% with a quarter of the tracks kept free in global route
     - placement (+4.1 ps), clock tree (+1.0 ps, hold +13.5 ps), global route with 15 extra iterations
     - -223.0
     - -67.4
     - -168.7
     - 5,530 (route, derated)
     - \-
     - 8,856
     - slice-route-capacity
   * - 43
     - ``qsr_slice``, 256-bit lanes (commit 8951dae), 54%, derated global route
     - placement (+9.9 ps), clock tree (-7.1 ps, hold +14.4 ps), global route with 15 extra iterations
     - -338.7
     - -70.1
     - -91.7
     - 25,450 (route, derated)
     - \-
     - 8,822
     - slice-route-capacity
   * - 44
     - ``qsr_slice``, as run 43 at 45%
     - placement (+22.3 ps), clock tree (-12.4 ps, hold +14.6 ps), global route with 15 extra iterations
     - -244.5
     - -81.3
     - -146.3
     - 1,032 (route, derated)
     - \-
     - 8,776
     - slice-route-capacity
   * - 45
     - ``qsr_slice``, as run 43 at 40%
     - placement (+5.7 ps), clock tree (-42.3 ps, hold +14.8 ps), global route with 15 extra iterations
     - -331.6
     - -105.0
     - -73.5
     - 14,599 (route, derated)
     - \-
     - 8,865
     - slice-route-capacity
   * - 46
     - ``qsr_top``, RTL of commit 208c5fa, interim slice views from run 41's tree
     - placement (-184.8 ps), clock tree (hold -1.9 ps); global route stopped after 21 minutes
     - -146.7
     - -127.6
     - -1.9
     - \-
     - \-
     - 81,498 (slices included)
     - top-first-pass
   * - 47
     - ``qsr_slice``, run 44's database (lanes, 45%), outside the committed settings (up to 31 iterations)
     - detailed route, 8 threads, ended after all its iterations in 3 h 19 min (iterations 0 to 3 took 39, 45, 40 and 21 min); every net routed, check_antennas clean; no ECO, fill or GDS
     - \-
     - \-
     - \-
     - \-
     - 53,776, 17,433, 16,235, 1,173, 99, 39, 31, 31, 5 and 4 after iterations 0 to 9; 4 at the end (router)
     - \-
     - slice-route-capacity
   * - 48
     - ``qsr_top``, lanes RTL of commit 852cb82, interim slice views from run 44's tree (slices 116.64 x 172.80 um)
     - placement (-125.7 ps, TNS -0.7 ns, hold -1.5 ps), clock tree, global route with 8 extra iterations in 11 min on 4 threads (timing after the tree)
     - -290.5
     - -20.6
     - -124.1
     - 1,034 (route; M2 766, M4 201, M6 67)
     - \-
     - 93,717 (slices included)
     - top-first-pass
   * - 49
     - ``qsr_slice``, run 44's RTL and settings at 45% with placement density 0.50, outside the committed settings
     - placement, clock tree (-15.1 ps, hold +14.5 ps), global route with 15 extra iterations; timing on global-route parasitics without repair
     - -336.1
     - -159.1
     - -126.1
     - 63 (route, derated; M3 39, M5 24)
     - \-
     - \-
     - slice-route-capacity
   * - 50
     - ``qsr_slice``, committed flow of commit 89a8e4d (45%, placement density 0.50, 10 threads from global route)
     - placement (+13.3 ps, hold -7.1 ps), clock tree (0.0 ps, hold +14.7 ps), global route with 15 extra iterations and setup repair (-94.3 ps after the incremental route), detailed route in 1 h 51 min on 10 threads; ECO stage crashed in its detailed route after hold repair (-19.2 ps); final stage and GDS from the routed database by hand: setup +82.5 ps, hold -129.4 ps on extracted parasitics
     - +82.5
     - 0.0
     - -129.4
     - 37 (route, derated; M3 and M5)
     - 4 (router, M4 spacing at the macros)
     - 8,783 (placed)
     - clock-macro-buffers
   * - 51
     - ``qsr_top``, commit 9964c05 with the west pins of 96ac203, interim slice views from run 50's global placement (placement) and tree (clock tree)
     - placement (-752.9 ps on the placement views), clock tree, global route with 8 extra iterations in 9 min; stopped in repair
     - -195.3
     - -21.9
     - +2.6
     - 618 (route; M2 617, M4 1)
     - \-
     - 93,885 (slices included)
     - top-first-pass
   * - 52
     - ``qsr_top``, scan-enable tiling of commit a64b3c8, interim slice views from run 50's tree from placement on
     - placement (-133.9 ps, TNS -1.1 ns), clock tree, global route with 8 extra iterations in 10 min; setup repair after it stopped after 45 min without progress, and the global route run again without repair (commit 4b81f01)
     - -194.9
     - -16.3
     - +0.1
     - 5 (route)
     - \-
     - 93,777 (slices included)
     - top-first-pass
   * - 53
     - ``qsr_slice``, commit 3573379: the stacked macros 2.16 um apart, otherwise run 50's flow (four threads)
     - placement (+8.1 ps, hold -7.7 ps), clock tree (+0.3 ps, hold +14.9 ps), global route with 15 extra iterations and setup repair, 57 min from synthesis; stopped before detailed routing, which waits for memory and cores
     - -34.7
     - -0.03
     - -59.9
     - 34 (route, derated; M3 19, M5 15)
     - \-
     - 8,754 (placed)
     - slice-eco
   * - 54
     - ``qsr_top``, run 52's placement with run 50's final slice views, a quarter of the tracks kept free in global route
     - clock tree, global route with 8 extra iterations; stopped
     - -182.8
     - -16.0
     - -1.8
     - 93,721 (route, derated; M2 43,282, M4 35,125, M6 11,091)
     - \-
     - \-
     - top-first-pass
   * - 55
     - ``qsr_top``, as run 54 with placement density 0.32
     - placement (-165.0 ps, TNS -43.0 ns), clock tree, global route with 8 extra iterations; stopped
     - -197.1
     - -65.8
     - +8.0
     - 90,138 (route, derated; M2 40,946, M4 35,024, M6 10,996)
     - \-
     - \-
     - top-first-pass
   * - 56
     - ``qsr_slice``, run 50's routed database through the ECO stage of commit 3573379 (every signal net routed again), five threads
     - hold repair on extracted parasitics (-129.4 ps to -19.2 ps, 849 cells), then the detailed route of every signal net: 47,808, 13,377, 11,261, 1,946, 1,347, 1,292, 1,240 and 1,227 violations in its first eight iterations (about 7 minutes each after the first), against run 50's 428 and 30 at its fourth and fifth; ended by a machine restart in the ninth, no database written
     - \-
     - \-
     - -19.2 (before routing)
     - \-
     - 1,227 (eighth iteration, not final)
     - \-
     - slice-eco
   * - 57
     - ``qsr_top``, as run 54 with an outline of 0.6 of the width (strip of 125 um), placement density 0.50
     - placement (hold -6.0 ps), the placement's global route with 5 extra iterations; the outline breaks the required 2 : 1, so not taken further
     - -95.7
     - -0.3
     - -6.0
     - 41 (placed, derated; M2 10, M4 27, M6 4)
     - \-
     - \-
     - top-first-pass
   * - 58
     - ``qsr_top``, commit 1503308: a 2 : 1 core of 613.44 x 306.72 um around a strip of 125 um, slices in the middle of the south edge
     - placement (hold -5.5 ps), the placement's global route with 5 extra iterations; its clock tree and global route were started and lost with the machine, which was replaced with an empty ``/var/cache``
     - -65.8
     - -1.4
     - -5.5
     - 2 (placed, derated; M4 1, M6 1)
     - \-
     - 94,286 (slices included)
     - top-first-pass
   * - 59
     - ``qsr_slice``, commit 1503308 on a replaced machine with an empty ``/var/cache`` (eight threads)
     - global route, equal to run 53 in every figure; its detailed route on five threads stood at 25,373 violations at 70% of the first iteration when the session ended, no database kept
     - -34.7
     - -0.03
     - -59.9
     - 34 (route, derated; M3 19, M5 15)
     - \-
     - 8,754 (placed)
     - slice-route
   * - 60
     - ``qsr_slice``, as run 59, rebuilt on a replaced machine (eight threads)
     - global route, equal to run 59; its report lists 38 pins over the 320 ps slew limit (up to 561.5 ps), which a ``repair_design`` on that route mends with 9 buffers in 6 nets; detailed route stopped after 15 minutes for the change of run 61
     - -34.7
     - -0.03
     - -59.9
     - 34 (route, derated; M3 19, M5 15)
     - \-
     - 8,754 (placed)
     - slice-route
   * - 61
     - ``qsr_slice``, commit 9b08c3d: global-route repair in two rounds (eight threads to global route, ten for detailed route and ECO)
     - global route (-6.8 ps, TNS -10.3 ps, hold -59.9 ps, no pin over the slew limit); detailed route with no violation in nine iterations (40 min); ECO stage: hold -111.2 to +15.0 ps on extracted parasitics, 793 cells, every signal net rerouted to 1 violation in 28 iterations (51 min); final stage, GDS, views; sign-off FAIL with slack, electrical, clocks and routing open (``runs/slice-eco.rst``)
     - -121.8 (sign-off, SS)
     - -15.5 (sign-off)
     - -32.4 (sign-off, FF)
     - 34 (route, derated; M3 19, M5 15)
     - 1 (M3 spacing)
     - 9,865 (final)
     - slice-eco
   * - 62
     - ``qsr_top``, commit 9b08c3d on run 58's floorplan, with early slice views from run 61's global route (four threads, eight for detailed route)
     - placement (-44.6 ps, hold -2.4 ps), clock tree (-127.0 ps, TNS -43.4 ns, hold +14.8 ps, 6,800 hold buffers), global route without repair, detailed route: first iteration 41,376 violations in 24 minutes
     - -267.5 (global route)
     - -224.2 (global route)
     - -122.3 (global route)
     - 10 (route, derated; M2 2, M3 4, M6 2, M7 2)
     - \-
     - 94,283 (placed, slices included)
     - top-first-pass
   * - 63
     - ``qsr_slice``, run 61's routed database through the ECO stage of commit 0d92a43 (extraction read for each corner, port budgets measured again on it, clock wires kept), ten threads
     - ECO repair from setup -62.2 ps and hold -46.5 ps to +0.1 and +2.4 ps (77 hold buffers, 70 slew nets, 1,540 cells); the reroute with the clock wires kept ended its first iteration with 187,072 violations and a connectivity error, and the run with every net rerouted was stopped for memory beside the top's sign-off; no database
     - +0.1 (ECO, extracted)
     - \-
     - +2.4 (ECO, extracted)
     - \-
     - \-
     - \-
     - slice-eco
   * - 64
     - ``qsr_slice``, commit 919e20e on a replaced machine with an empty ``/var/cache`` (eight threads to global route, ten for detailed route and ECO)
     - equal to run 61 up to detailed route and to run 63 in its ECO repair (+0.1 ps, hold +2.4 ps); every net rerouted to no violation; final stage, GDS, views; sign-off OPEN: setup -395.3 ps and slew misses on nets that the ECO's long-wire buffers lengthened, hold -14.5 ps at 2 endpoints, routing clean (``runs/slice-eco.rst``)
     - -395.3 (sign-off, SS)
     - -69.1 (sign-off)
     - -14.5 (sign-off, FF)
     - 34 (route, derated; M3 19, M5 15)
     - 0
     - 9,910 (final)
     - slice-eco
   * - 64
     - ``qsr_top``, commit 919e20e on a replaced machine, early slice views from run 64's slice global route (four threads, eight for detailed route and final)
     - equal to run 62 up to detailed route (1 M3 spacing violation after 30 iterations); final stage on per-corner extraction within 0.5 ps of sign-off; sign-off FAIL with slack, electrical, clocks and IR (``runs/top-first-pass.rst``)
     - -351.7 (sign-off, SS)
     - -335.1 (sign-off)
     - -75.8 (sign-off, FF)
     - 10 (route, derated; M2 2, M3 4, M6 2, M7 2)
     - 1 (M3 spacing)
     - 95,198 (final, slices included)
     - top-first-pass
   * - 65
     - ``qsr_top``, run 64's placed top through the tree stage with repeaters ahead of the macros' clock buffers (commit c9634b7) and global route, four threads
     - clock tree (-114.2 ps, TNS -32.0 ns, hold +14.8 ps, 6,632 hold buffers, 24 repeaters), global route without repair: hold into the staging register files -66.3 ps (run 64: -122.3 ps), no slew miss at the macro buffers, setup from the slices into the merge worse; judged at global route only (``runs/clock-macro-buffers.rst``)
     - -256.9 (global route)
     - -295.4 (global route)
     - -66.3 (global route)
     - \-
     - \-
     - \-
     - clock-macro-buffers
   * - 66
     - ``qsr_slice``: ``core_clk`` in the middle of the north edge, root gate held beside it, gates clustered ten to a buffer, ECO stage without net repair (eight threads to global route, ten for detailed route and ECO)
     - clock tree (-8.3 ps, hold +13.2 ps), global route (0.0 ps, hold -51.4 ps, no slew miss), detailed route to 1 M3 spacing in 54 min; sign-off of the routed database: setup -44.9 ps, hold -41.1 ps, slew at 368 pins, port skew 61.3 ps, flops clocked at 390.9 to 493.6 ps; ECO stage sized 95 cells for setup and the drivers of 53 slew nets and added 15 hold buffers; its reroute ended with no violation and its extraction read setup -39.8 ps, TNS -1.99 ns, hold -10.8 ps and 76 slew misses, so the stage kept it; its sign-off was not finished at the record (``runs/slice-clock-pin.rst``)
     - -44.9 (sign-off of the route, SS)
     - -2.41 (sign-off)
     - -41.1 (sign-off, FF)
     - 3 (route, derated)
     - 0 by the router after the ECO stage; sign-off: 11,467 corner-spacing and 17,138 M2 minimum-area markers, the patches dropped by the ECO's extraction
     - 9,807 (routed)
     - slice-clock-pin
   * - 68
     - ``qsr_slice``, run 66's route through the ECO stage of commit 0f61cac (database written before extraction), final and abstract
     - sign-off: routing, DRC and LVS clean (each failed only on its stale pending row); setup -39.4 ps, hold -10.8 ps, 32 slew pins, port skew 70.6 ps
     - -39.4 (sign-off, SS)
     - -1.95 (sign-off)
     - -10.8 (sign-off, FF)
     - 3 (route, derated)
     - 0 (sign-off)
     - 9,807 (routed)
     - slice-clock-pin
   * - 67
     - ``qsr_slice`` at 54% (``utilisation`` 0.54, the placer's density raised from 0.50 to 0.55 by the tool), commit fa45762, two threads
     - global route without repair: overflow by unit and structure, none holding most (``runs/slice-54-congestion.rst``)
     - -194.6 (global route)
     - -20.8 (global route)
     - -91.5 (global route)
     - 18,270 (route, derated; M3 10,799, M5 7,404)
     - \-
     - 8,705 (placed)
     - slice-54-congestion
   * - 70
     - ``qsr_top``, commit 363c409, bit columns with 0.864 um between slices (core 470.88 x 235.44 um, strip 56.16 um), early slice views of 116.64 x 172.80 um, two threads
     - global route of the placed top, ideal clocks, a quarter of the tracks free; 3,159 nets across the strip's middle, free area 43.6% (quarters 44.8, 49.6, 50.5, 29.7%)
     - -623.7 (global route)
     - -1,074.9 (global route)
     - -2.4 (placement)
     - 345,891 (route, derated; M2 163,056, M4 102,697, M3 40,988)
     - \-
     - 93,813 (placement, slices included)
     - top-bit-columns
   * - 71
     - ``qsr_top``, commit 8ff2d85, run 70 with the datapath registers anchored by name over their slices and columns, M8 and M9 straps of 2 um every 10 um, two threads
     - global route of the placed top, ideal clocks; 3,816 nets across the middle, 5,319 at the worst line, free area 49.3%; anchors left off
     - -1,657.5 (global route)
     - -3,507.7 (global route)
     - -2.4 (placement)
     - 1,698,656 (route, derated; M2 657,239, M4 484,265)
     - \-
     - 95,533 (placement, slices included)
     - top-bit-columns
   * - 72
     - ``qsr_top``, commit b76cc56, run 70 with 11.232 um between slices (core 503.28 x 252.72 um, strip 73.44 um), two threads
     - global route of the placed top, ideal clocks; 3,387 nets across the strip's middle, free area 28.4% (quarters 25.1, 39.8, 40.2, 8.6%); placement -76.3 ps, TNS -4.1 ns; best of runs 70 to 72, kept
     - -340.5 (global route)
     - -303.7 (global route)
     - -2.4 (placement)
     - 111,152 (route, derated; M2 46,358, M4 39,472, M6 13,525)
     - \-
     - 93,847 (placement, slices included)
     - top-bit-columns
   * - 73
     - ``qsr_top``, commit 4abb474 (the merge built in pairs and columns, 59,564 cells), run 72's floorplan, two threads
     - global route of the placed top, ideal clocks; 2,847 nets across the strip's middle, free area 29.5% (quarters 26.9, 39.3, 39.9, 11.9%); placement -31.3 ps, TNS -0.37 ns; overflow gathered at the register files of lanes 3 and 4
     - -340.5 (global route)
     - -524.9 (global route)
     - -2.4 (placement)
     - 60,705 (route, derated; M4 25,567, M2 24,006, M6 7,278)
     - \-
     - 94,364 (placement, slices included)
     - top-bit-columns
   * - 74
     - ``qsr_top``, commit 4fe1239's scripts with the synthesis buffers removed at the floorplan and anchors at two register widths, run 73's netlist (main's frozen RTL), four threads
     - global placement, stopped: diverged in both passes (HPWL 1.55e7 um at iteration 4,700)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-bit-columns
   * - 75
     - ``qsr_top``, run 74 with the synthesis buffers kept until the place stage, four threads
     - global placement, failed (GPL-0305, divergence after 90% routability inflation)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-bit-columns
   * - 76
     - ``qsr_top``, commit 4fe1239 with the anchors on at four register widths, lanes 3 and 4 at the outer column edges, 26 um centre window, trees rebuilt at the place stage, four threads
     - global route of the placed top, ideal clocks; 2,428 nets across the middle (2,847 before), 3,065 at the worst line (x = 213.84 um), free area 31.4% (quarters 37.1, 33.7, 33.3, 21.6%); placement -244.6 ps, TNS -206.0 ns
     - -723.1 (global route)
     - -1,157.4 (global route)
     - -2.4 (placement)
     - 123,474 (route, derated; M2 53,667, M4 40,774, M6 13,563)
     - \-
     - 95,252 (placement, slices included)
     - top-bit-columns
   * - 77
     - ``qsr_top``, run 76 without the anchors (commit 4fe1239 as committed: lanes 3 and 4 at the outer column edges, 26 um centre window, trees rebuilt at the place stage), four threads
     - global route of the placed top, ideal clocks; 2,465 nets across the middle, 2,773 at the worst line (x = 218.16 um), free area 29.7% (quarters 26.4, 40.5, 39.5, 12.5%); placement -26.5 ps, TNS -2.1 ns; overflow at the files of lanes 2 to 4; best so far, kept
     - -269.0 (global route)
     - -283.8 (global route)
     - -2.4 (placement)
     - 15,545 (route, derated; M4 8,193, M2 4,971, M6 2,181)
     - \-
     - 94,448 (placement, slices included)
     - top-bit-columns
   * - 78
     - ``qsr_top``, run 77 with the files of lanes 2 to 5 at the outer column edges, four threads
     - global route of the placed top, ideal clocks; 2,448 nets across the middle, 2,761 at the worst line, free area 29.7%; placement -58.9 ps, TNS -7.3 ns; overflow at the files of lanes 3 and 4; best so far, kept
     - -287.1 (global route)
     - -203.1 (global route)
     - -2.4 (placement)
     - 14,141 (route, derated; M4 6,911, M2 5,217, M6 1,726)
     - \-
     - 94,471 (placement, slices included)
     - top-bit-columns
   * - 79
     - ``qsr_top``, main's top (run 78's floorplan, the tree and repair stages of runs 80 to 83) from main's netlist and run 64's early slice views, four threads; placement identical to run 78's
     - global route, stopped in the repair after it at 50 minutes; tree: -181.8 ps, TNS -169.2 ns at 2,958 endpoints (2,206 from the slices), hold -16.9 ps, 15,417 hold buffers, registers 373.6 / 411.6 / 473.6 ps, slice pins 151.9 to 195.8 ps, port registers within 45.5 ps, 16 clock pins over 60 ps, 9 slew violations; global route before repair: -361.1 ps, hold -136.2 ps at 1,068, 2,015 slew violations (``runs/top-bit-columns.rst``)
     - -361.1 (global route, unrepaired)
     - -546.1 (global route, unrepaired)
     - -136.2 (global route, unrepaired)
     - 17,005 (route, derated; M4 7,774, M2 6,167, M6 2,874)
     - \-
     - \-
     - top-bit-columns
   * - 80
     - ``qsr_top``, run 64's placed top through the new tree stage (slice pins fed from the root and matched up to 250 ps, gates split along the strip, clocks routed from M5) and global route with repair, two threads for the tree and three for the route
     - clock tree (-107.3 ps, TNS -223.8 ns, hold -23.2 ps, 11,185 hold buffers; 9 delay buffers on the trunk where about 6 were needed); global route with 187 overflow (4 horizontal, 1 vertical at most a tile), setup repair -144.0 to -117.8 ps, TNS -269.5 to -236.3 ns; stopped during hold repair (``runs/top-clock-repair.rst``)
     - -117.8 (global route, repaired)
     - -236.3 (global route, repaired)
     - \-
     - 187 (route, derated)
     - \-
     - \-
     - top-clock-repair
   * - 81
     - ``qsr_top``, as run 80 with the macros fed by latency, a gate's output allowed as the feed, and the trunk's step measured
     - clock tree: -261.4 ps, TNS -480.2 ns, hold -26.2 ps; a register file's feed on an ``ICGx1`` output slowed the gate's registers (lane 6 read clock at 763.9 ps); rejected
     - -261.4 (clock tree)
     - -480.2 (clock tree)
     - -26.2 (clock tree)
     - \-
     - \-
     - \-
     - top-clock-repair
   * - 82
     - ``qsr_top``, as run 83 with 100 um hops to the slice pins
     - tree only: slice pins at 188.4 to 241.9 ps against 164.0 to 220.1 ps with 50 um hops; stopped during repair
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-clock-repair
   * - 83
     - ``qsr_top``, run 64's placed top through the tree stage of commit 11c5b4e (gate outputs excluded as macro feeds, leaf buffers moved to their registers) and global route with repair, two and three threads
     - clock tree (-160.9 ps, TNS -330.6 ns, hold -26.8 ps, 11,332 hold buffers, 4 delay buffers on the trunk, registers 403.0 to 463.0 ps); global route -198.6 ps, TNS -412.6 ns, hold -34.6 ps at 78 endpoints, 133 slew violations before repair, and -172.6 ps, -331.7 ns, hold -11.9 ps at 3, 24 slew violations after it; top's own paths -39.6 ns, from the slices -291.9 ns (their view states 379.6 ps, matched 250 ps); port registers within 41.1 ps of the mean (``runs/top-clock-repair.rst``)
     - -172.6 (global route, repaired)
     - -331.7 (global route, repaired)
     - -11.9 (global route, repaired)
     - 173 (route, derated; M6 168)
     - \-
     - \-
     - top-clock-repair
   * - 84
     - ``qsr_top``, IR estimate (not the sign-off's check) on run 79's tree database: ``analyze_power_grid`` fed at the 793 points of ``signoff/qsr_top.toml``, 0.7 V, the sign-off's resistances, run 64's workload activity by pin name, slices at 29.99 mW, 172 mW in all (``scripts/ir_estimate.sh``), two threads
     - IR estimate: VDD 1.78% at staging lane 0's file, VSS 1.48% at lane 1's, against the top's 2.0%; grid left as it is (``runs/top-ir-bit-columns.rst``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-ir-bit-columns
   * - 85
     - ``qsr_top``, the estimate of run 84 on run 64's final database with its 945 feed points
     - IR estimate: VDD 4.19% and VSS 4.09% at the files of lanes 1 and 2, where run 64's sign-off read 3.34% and 3.26%; the estimate reads about 25% high (``runs/top-ir-bit-columns.rst``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-ir-bit-columns
   * - 86
     - ``qsr_top``, the estimate of run 84 on run 101's tree database, with seven register files on their side
     - IR estimate: VDD 2.489% at lane 4's file (288.67, 250.42 um), VSS 1.958% at lane 1's, against the top's 2.0%; the files on their side reach the grid through 18 VDD and 19 VSS via stacks each (``runs/top-ir-bit-columns.rst``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-ir-bit-columns
   * - 90
     - ``qsr_slice``, run 66's placed database through the tree stage with a trunk from the root gate (one tap a side per band, driven by the root gate, the builder's leaves kept), the root gate on the pin's net and the ungated branch delayed by measurement, four threads
     - clock tree (-4.7 ps, hold +14.9 ps, 6,095 hold buffers); sinks at 142 to 325 ps on placement parasitics, the trunk's far tap at 281.7 ps of slew; not routed (``runs/slice-clock-trunk.rst``)
     - -4.7 (clock tree)
     - \-
     - +14.9 (clock tree)
     - \-
     - \-
     - \-
     - slice-clock-trunk
   * - 91
     - ``qsr_slice``, run 66's placed database, trunk of commit 851c939: a BUFx24 beside the root gate, a tap per 20 um band and a leaf per 20 um square, the builder's tree under the root gate removed, clock nets from M5 at global route, four threads
     - clock tree (-1.2 ps, hold +14.4 ps, 4,329 hold buffers, sinks at 144 to 322 ps); global route with repair: sinks at 155 to 380 ps (run 66: 386 to 504 ps), 194 setup misses into the context request selects, 3 slew misses at the trunk's taps, overflow 140, 118 of it on M6 (``runs/slice-clock-trunk.rst``)
     - -53.3 (global route)
     - -4.00 (global route)
     - -15.8 (global route)
     - 140 (route, derated; M3 6, M5 16, M6 118)
     - \-
     - \-
     - slice-clock-trunk
   * - 92
     - ``qsr_slice``, as run 91 with each trunk split in a northern and a southern net, leaves capped at 30 sinks and the ungated branch on a trunk of its own (the committed ``cts.tcl``), four threads
     - clock tree (-1.9 ps, hold +13.7 ps, 4,109 hold buffers, sinks at 122 to 312 ps, worst flop clock slew 38.7 ps); global route with repair: setup met, hold -86.0 ps at 912 endpoints, no slew miss, overflow 162 (115 on M6); clock arrivals at global route not read (``runs/slice-clock-trunk.rst``)
     - -1.9 (clock tree)
     - \-
     - +13.7 (clock tree)
     - \-
     - \-
     - \-
     - slice-clock-trunk
   * - 97
     - ``qsr_top``, commit fb90b4e (save and restore share one 256-bit bus each way across the centre, 60,435 cells) on run 78's floorplan, run 64's routed slice views, four threads
     - global route of the placed top: 2,173 nets across the centre, 2,436 and 2,054 at the files of lanes 3 and 4, free area 29.5%; placement -153.2 ps, TNS -18.4 ns (slice pins); tree: -168.5 ps, TNS -301.6 ns, 14,159 hold buffers; global route after the tree before repair: -508.0 ps, TNS -819.3 ns, hold -57.8 ps, overflow 11,968 (``runs/top-bit-columns.rst``)
     - -380.3 (global route of the placed top)
     - -425.9 (global route of the placed top)
     - -12.7 (placement)
     - 9,054 (route, derated; M4 4,800, M2 2,649, M6 1,505)
     - \-
     - 94,350 (placement, slices included)
     - top-bit-columns
   * - 98
     - ``qsr_top``, commit 2607854 (run 97 with the high half of the MSI-X beat on the shared buses, 62,466 cells), as run 97
     - global route of the placed top: 2,013 nets across the centre, 2,037 and 1,724 at the files of lanes 3 and 4, free area 29.7%; placement -418.0 ps, TNS -498.1 ns from the MSI-X slot select's 22-buffer chain; tree: -332.2 ps, TNS -603.0 ns, 13,181 hold buffers; global route after the tree before repair: -579.5 ps, TNS -1,303.4 ns, hold -41.5 ps, overflow 3,316 (``runs/top-bit-columns.rst``)
     - -574.6 (global route of the placed top)
     - -888.4 (global route of the placed top)
     - -9.1 (placement)
     - 1,738 (route, derated; M4 1,051, M6 558, M2 107)
     - \-
     - 94,438 (placement, slices included)
     - top-bit-columns
   * - 99
     - ``qsr_top``, run 98's netlist, register files on their side (``MXR90``) at the north edge, run 64's slice views, four threads
     - global route of the placed top: 1,930 nets across the centre, free area 29.7%; placement -347.0 ps, TNS -515.6 ns from the single ``restore_mode`` register's 470 ps buffer chain (``runs/top-bit-columns.rst``)
     - -347.0 (placement)
     - -515.6 (placement)
     - -12.3 (placement)
     - 41 (route, derated; M4 26, M2 10, M6 5)
     - \-
     - \-
     - top-bit-columns
   * - 100
     - ``qsr_top``, run 99 with a copy of ``restore_mode`` in each column (62,715 cells), as run 99
     - global route of the placed top: 1,373 nets across the centre, free area 29.3%; placement -196.9 ps, TNS -172.4 ns; tree: -195.8 ps, TNS -448.3 ns; global route after the tree: no overflow, -358.5 ps, TNS -747.7 ns, hold -12.9 ps before repair, repair stopped after 45 minutes (``runs/top-bit-columns.rst``)
     - -358.5 (global route after the tree, before repair)
     - -747.7 (global route after the tree, before repair)
     - -12.9 (global route after the tree, before repair)
     - 0 (route after the tree, derated)
     - \-
     - \-
     - top-bit-columns
   * - 101
     - ``qsr_top``, run 100 with lane 0's register file upright, run 68's routed slice views, four threads
     - global route of the placed top: 1,399 nets across the centre, overflow 4, free area 29.4%; placement -249.5 ps, TNS -204.6 ns; tree: -156.2 ps, TNS -272.1 ns, 13,253 hold buffers; global route after the tree: no overflow, -317.2 ps, TNS -537.8 ns, hold -53.9 ps, 546 slew pins before repair (``runs/top-bit-columns.rst``)
     - -317.2 (global route after the tree, before repair)
     - -537.8 (global route after the tree, before repair)
     - -53.9 (global route after the tree, before repair)
     - 0 (route after the tree, derated)
     - \-
     - \-
     - top-bit-columns
   * - 102
     - ``qsr_slice``, the committed placed database (RTL and floorplan of run 66), tree without the builder: 213 copies of 62 unit gates at 20 flops each, spines with a repeater every 60 um, a tap on each side of the spine per 20 um band, leaves balanced by measured arrival, clock nets from M4, 30 congestion iterations, four threads
     - clock tree (+1.9 ps, hold +14.8 ps, 3,589 hold buffers, flops at 237.4 to 275.8 ps, 70 slew misses at the copies' enables); global route with repair: flops at 243.4 to 324.9 ps (mean 278.9 ps), port registers -38.9 to +51.6 ps about the mean at FF, setup misses from the context request inputs into ``u_ctx_bank.request_select``, 162 slew misses at the copies' test enables, no overflow (``runs/slice-clock-copies.rst``)
     - -109.3 (global route)
     - -15.90 (global route)
     - -31.5 (global route)
     - 0 (route, derated)
     - \-
     - \-
     - slice-clock-copies
   * - 103
     - ``qsr_slice``, as run 102 with the copies' flops within 30 um (377 copies of 63 gates), their test enables on the nearest leaf of their original's scan-enable buffer, enables repaired after the tree, and the leaves balanced again at global route by direct database edits, four threads
     - clock tree (+1.9 ps, hold +12.8 ps, 3,689 hold buffers, flops at 227.0 to 267.7 ps, worst register clock slew 51.5 ps, port registers -18.7 to +24.0 ps at FF, 16 slew misses at the request gate copies' test enables); global route: leaves 246.2 to 301.3 ps balanced towards 296.7 ps with 116 delay buffers, -164.6 ps, TNS -28.81 ns and hold -9.1 ps before repair; the stage stopped in the first repair (EST-0104) (``runs/slice-clock-copies.rst``)
     - -164.6 (global route, before repair)
     - -28.81 (global route, before repair)
     - -9.1 (global route, before repair)
     - 0 (route, derated)
     - \-
     - \-
     - slice-clock-copies
   * - 104
     - ``qsr_slice``, as run 103 with each copy's test enable on the nearest leaf of the whole scan-enable tree, and one parasitic estimate after each route, four threads
     - clock tree as run 103 but without slew misses; global route: leaves 246.8 to 318.7 ps balanced towards 313.6 ps with 191 delay buffers, flops at 280.9 to 323.7 ps, -126.4 ps, TNS -11.52 ns and hold -9.1 ps before repair; stopped again in the first repair (EST-0104) (``runs/slice-clock-copies.rst``)
     - -126.4 (global route, before repair)
     - -11.52 (global route, before repair)
     - -9.1 (global route, before repair)
     - 0 (route, derated)
     - \-
     - \-
     - slice-clock-copies
   * - 105
     - ``qsr_slice``, as run 104 with the route stage's balance made through the resizer ahead of the incremental route, four threads
     - clock tree as run 104; global route stopped on a floating-point exception in the resizer's legalisation of the first delay buffer, before the detailed placer had run in the session (``runs/slice-clock-copies.rst``)
     - +1.9 (clock tree)
     - 0.0 (clock tree)
     - +12.8 (clock tree)
     - \-
     - \-
     - \-
     - slice-clock-copies
   * - 106
     - ``qsr_slice``, run 105's tree stage through global route with one legalisation pass ahead of the balance, four threads
     - global route with repair: 191 delay buffers added at the leaves, flops at 280.9 to 323.7 ps (mean 303.4 ps), port registers -16.7 to +14.4 ps at SS and -31.0 to +34.5 ps at FF about the mean, worst register clock slew 60.7 ps at SS, every gate copy on its original's drivers, no slew miss, no overflow; 250 ps insertion still missed (``runs/slice-clock-copies.rst``)
     - +0.7 (global route)
     - 0.0 (global route)
     - -9.1 (global route)
     - 0 (route, derated)
     - \-
     - \-
     - slice-clock-copies
   * - 107
     - ``qsr_slice``, the committed ``cts.tcl`` and ``route_global.tcl`` of commit 841de10 from the same placed database through the tree and global route, four threads
     - clock tree and global route as runs 105 and 106 to the last figure: flops at 227.0 to 267.7 ps after the tree and 280.9 to 323.7 ps (mean 303.4 ps) at global route, port registers -31.0 to +34.5 ps at FF, no overflow, no slew miss (``runs/slice-clock-copies.rst``)
     - +0.7 (global route)
     - 0.0 (global route)
     - -9.1 (global route)
     - 0 (route, derated)
     - \-
     - \-
     - slice-clock-copies
   * - 110
     - ``qsr_slice``, commit c3bf252 rebuilt on a new machine from an empty build folder, eight threads, through the ECO stage, final, abstract and views
     - global route -> 0.3 ps, hold -49.4 ps before the ECO's hold repair; route 0 violations, -80.5 ps, TNS -11.17 ns, hold -30.1 ps, 374 slew pins on its extraction; ECO kept: -26.2 ps, TNS -0.58 ns, hold +12.8 ps, 58 slew pins; sign-off in ``runs/signoff.csv``
     - -26.2 (ECO's extraction)
     - -0.58 (ECO's extraction)
     - +12.8 (ECO's extraction)
     - 0 (route, derated)
     - 0 (router)
     - 9,649 (final)
     - top-fanout-trees
   * - 111
     - ``qsr_top``, commit c3bf252 with run 110's early slice views, four threads
     - placement -249.5 ps, TNS -214.1 ns, 2,427 endpoints after repair; 1,397 nets across the centre; tree: -69.8 ps, TNS -13.2 ns, hold -25.8 ps, 8,965 hold buffers; no global route after the tree (``runs/top-fanout-trees.rst``)
     - -69.8 (tree)
     - -13.2 (tree)
     - -25.8 (tree)
     - \-
     - \-
     - 94,274 (placed)
     - top-fanout-trees
   * - 112
     - ``qsr_top``, run 111 with a buffer tree on every net of more than 24 loads ahead of the place stage's net repair
     - placement -18.1 ps, TNS -0.23 ns; 421 trees of 4,242 buffers; tree: 0.0 ps, hold -25.7 ps, 9,418 hold buffers; global route after the tree: no overflow, -237.3 ps, TNS -66.6 ns before repair, -12.3 ps, TNS -0.03 ns, hold -36.4 ps, 75 slew pins after two rounds of repair (``runs/top-fanout-trees.rst``)
     - -12.3 (global route after the tree)
     - -0.03 (global route after the tree)
     - -36.4 (global route after the tree)
     - 0 (route after the tree, derated)
     - \-
     - 94,216 (placed)
     - top-fanout-trees
   * - 115
     - ``qsr_top``, run 112 with every register file upright, pins toward the centre, six threads
     - placed top: -1.0 ps; global route with a quarter of the tracks kept free overflows by 1,228 (M4 801, M6 306, M2 93), 1,200 of it around lane 2's file, where 2,005 nets cross (``runs/top-fanout-trees.rst``)
     - -1.0 (placed)
     - -0.001 (placed)
     - -6.4 (placed)
     - 1,228 (placed, derated)
     - \-
     - 94,226 (placed)
     - top-fanout-trees
   * - 116
     - ``qsr_top``, run 115 with lane 2's file at the west edge of its column, six threads
     - placed top: -12.3 ps, overflow 664; tree: -2.4 ps, hold -29.9 ps, 9,371 hold buffers; global route after the tree: overflow 1,826, -230.5 ps, TNS -168.0 ns, hold -67.9 ps, 898 slew pins before repair, -53.6 ps, TNS -19.7 ns, hold -26.5 ps, 106 slew pins after two rounds of repair (``runs/top-fanout-trees.rst``)
     - -2.4 (tree)
     - -0.003 (tree)
     - -29.9 (tree)
     - 1,826 (route after the tree, derated)
     - \-
     - 94,205 (placed)
     - top-fanout-trees
   * - 117
     - ``qsr_top``, run 116's tree stage again with the tree scripts of runs 102 to 107 merged
     - the same tree as run 116 (-2.4 ps, 9,371 hold buffers); core_clk reaches 10,043 flops at 360.8 to 471.8 ps at the slow corner, clock slew up to 161.1 ps at a register, port registers -28.2 to +51.2 ps about their mean (placement parasitics)
     - -2.4 (tree)
     - -0.003 (tree)
     - -29.9 (tree)
     - \-
     - \-
     - \-
     - top-fanout-trees
   * - 118
     - ``qsr_top``, run 116's tree database routed globally without repair and then in detail, twelve threads
     - detailed route of the upright files: 42,263, 9,081, 7,316, 437, 158 and 132 violations after iterations 0 to 5, 56 after the 13th (31 M6 shorts, none at the files' pins); stopped with the session in its later iterations; no repair, so its timing is not a closure figure (``runs/top-fanout-trees.rst``)
     - \-
     - \-
     - \-
     - 1,826 (route after the tree, derated)
     - 56 (router, 13th iteration)
     - \-
     - top-fanout-trees
   * - 120
     - ``qsr_top``, IR estimate (not the sign-off's check) on run 111's tree database as it is: ``scripts/ir_estimate.sh`` with an activity of our own (every pin at 0.080 of OpenSTA's default activity, macro pins at 0.212), 10.55 mW in the top's cells, 4.11 mW a register file, 173 mW in all; one thread a rail
     - IR estimate: VDD 2.53% at lane 4's file on its side, VSS 1.96% at lane 1's, against the top's 2.0%; one M6 strap of each net crosses a file on its side; not comparable with runs 84 and 85, whose activity was the workload's (``runs/top-ir-bit-columns.rst``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-ir-bit-columns
   * - 121
     - ``qsr_top``, run 120 on a copy of the database whose grid pdngen rebuilt with the ``side_files`` grid's own M6 straps every 2.7 um and M7 straps every 5.4 um
     - IR estimate: VDD 1.73% at lane 0's upright file, 1.47% at the worst file on its side (lane 3), VSS 1.55% at lane 1's; 54 VDD stacks into a file on its side (18 before); no new PDN warning; not routed (``runs/top-ir-bit-columns.rst``)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
     - top-ir-bit-columns
   * - 122
     - ``qsr_slice``, commit 8cac193 (the post-freeze fixes) from an empty build folder, gate-copy clock tree, eight threads, through the ECO stage, final, abstract and views (2 h 40 min)
     - global route 4 overflow, setup repair -173.0 -> +0.1 ps; route 39,899 -> 0 violations in 9 iterations, -64.6 ps, TNS -5.55 ns, hold -25.1 ps, 271 slew pins on its extraction; ECO kept: -53.3 ps, TNS -0.45 ns, hold +9.2 ps, 22 slew pins; sign-off OPEN on slack, electrical and die area, port skew 45.9 ps passes (``runs/signoff.csv``)
     - -53.3 (sign-off)
     - -0.47 (sign-off)
     - +9.2 (sign-off)
     - 4 (route, derated)
     - 0 (router and sign-off)
     - 9,381 (final)
     - restore-and-reset-fixes

Run 7 gave the timing and abstract views that the top of run 14 uses. Run 16
is the first slice to meet the target, after the RTL changes that the paths of
run 7 asked for.
