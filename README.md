# Zoukel-QSR

Zoukel-QSR is the queue-context save and restore engine of a migration-capable
SR-IOV NIC. It holds the contexts and in-flight DMA handles of 1024 queues in
four slices, tracks which queues have quiesced, keeps the doorbells and
completions that arrive while a queue is stopped, and streams the state of one
of 64 functions, or of the whole device, to host memory over a 512-bit AXI4
master at one beat per cycle. It is implemented on ASAP7 at 1.0 GHz as four
hardened copies of `qsr_slice` under the top `qsr_top`, with 30 SRAM macros.

![qsr_top placed in bit columns (run 123 of runs/runs.rst, run 122's early slice views): a 2 : 1 core of 503 x 253 um as wide as the row of slices, the eight staging register files upright along the north edge over their columns, lane 2's at the west edge of its column, the MSI-X halves at the far west; the merge's cells gather over the western three slices, cells coloured by unit](doc/pictures/qsr_top_place.png)

![qsr_slice placed at 45% with the 256-bit lanes (run 122): the context bank and the descriptor store in one column on the west edge, the macros 2.16 um apart, pins black, cells coloured by unit](doc/pictures/qsr_slice_place.png)

The design is **not signed off**. The RTL is frozen. Runs 125 (slice) and
127 (top) are the last complete pass of both levels:

- A write held in its APB access phase through `apb_rst_n` could take
  effect twice, so a held RESTORE put its records in the shadow twice. An
  access whose setup phase the APB logic did not see is now answered, a
  read as usual and a write with `apb_pslverr` and no effect (commit
  e75382e, the fifth change after freeze). `test=apb_reset` holds a RESTORE
  and a register write through the reset at each `core_clk` cycle of the
  access phase; it failed before the mend and passes after it
  (`runs/apb-write-unseen.rst`).
- The top of run 127 is run 126's layout with a functional ECO for that
  mend: three cells beside the APB registers, every signal net routed again
  (45,462 to 0 violations), then the swap and final stages and the views.
  No cell of run 126 moved, by the sign-off's frozen check. Its sign-off
  says OPEN with 24 checks passing, among them equivalence with its own
  netlist patched alike, the comparison with the mended RTL, gate-level
  simulation, routing, DRC, LVS, IR (1.45% on VDD, 1.20% on VSS, against
  2%) and hold (+2.4 ps). It is open on setup (-111.1 ps at 2,172 of
  23,258 endpoints; run 126: -128.0 ps), port-register skew (70.2 ps),
  clock-pin slew at 22 pins, slew at 20 pins on the clock gates' scan
  enable, the slice's OPEN verdict and die area.
- The slice (run 125: run 122's route, commit 6cdac90, through the ECO stage
  and the new swap stage) meets setup (+0.3 ps) and hold (+9.2 ps) at
  sign-off for the first time, and passes routing, DRC, LVS, IR (0.26%),
  port skew (39.9 ps), equivalence, gate-level simulation, bench, coverage
  and mutants. It is OPEN on slew at 7 pins of one net (worst 322.3 ps
  against 320 ps) and on die area, also when repeated on commit 757f58a
  with the APB mend and its bench steps.
- Run 126 (run 123's route, commit 6cdac90, on run 122's early slice
  views, timed at sign-off with run 125's final views) was the first
  bit-column top through the whole flow and sign-off, which said OPEN on
  setup (-128.0 ps), port-register skew (70.3 ps), clock-pin slew, slew on
  the clock gates' scan enable, the slice's verdict and die area.
- The swap stage after the ECO moves cells on failing paths to a faster
  threshold flavour in place, which keeps every wire, since the flavours of
  an ASAP7 cell share outline and pins. It took the slice from -53.3 to
  +0.3 ps and the top from -149.7 to -113.8 ps. It also found that the ECO
  and swap sessions read their extractions back with instances named like
  nets, whose nets were left part-annotated. The swap stage now renames
  them as the final stage does, and the ECO stage still has the fault
  (`runs/swap-stage.rst`).
- Seven faults found at the top's ports after freeze are mended (the fourth
  post-freeze change below), and both levels were laid out again from
  synthesis on the mended RTL (runs 122 and 123,
  `runs/restore-and-reset-fixes.rst`). The top's detailed route went from
  45,609 violations to none in seven iterations (twelve threads, about an
  hour).
- The slice was rebuilt from an empty build folder on a new machine (run
  110, commit c3bf252, with its own clock trunk). Its sign-off passes
  routing, DRC, LVS, IR, hold (+12.0 ps) and equivalence, and is open on
  setup (-25.2 ps at 28 endpoints; run 66: -39.4 ps), slew at 57 pins, port
  skew (141.9 ps against 50 ps) and die area. Its gate-level check failed on
  three merge assertions that fired before the first reset; they now wait
  for a reset, and the check passes 24 of 24 on run 110's netlists
  (`runs/gatesim-assertions.rst`). The slice's tree has since been rebuilt
  with every unit gate copied to drive at most 20 flops directly, which
  takes the insertion to 280.9 to 323.7 ps and the port registers to within
  -31.0 and +34.5 ps of their mean at global route (run 107), not yet routed
  in detail (`runs/slice-clock-copies.rst`).
- The top is built in eight bit columns over the row of slices, with the
  merge neighbour-first, one shared 256-bit bus each way across the centre
  and a copy of the buses' select in each column. Its core is 503 x 253 um
  (run 64: 613 x 307 um). Net repair had buffered its wide selects and
  enables as chains of up to 21 buffers, so its repair after global route
  never finished. The place stage now gives every net of more than 24 loads
  a tree of buffers first: placement went from -249.5 to -18.1 ps and the
  repair after global route finishes at -12.3 ps, TNS -28 ps (runs 111 and
  112, `runs/top-fanout-trees.rst`).
- Run 112, with seven register files on their side, was the first
  bit-column top routed in detail. Its router kept 6,676 violations after
  20 iterations, all but three on M4 at the files' pins, which lie 96 nm
  apart along a file's south edge on its side. The files stand upright
  again, and the placed top's global route then overflows by 664 with lane
  2's file at the west edge of its column (run 116), nearly all at that
  file, where about 1,970 nets cross the strip. Routed in detail (run 118,
  without the repair after global route), the upright files' top went from
  42,263 violations to 56 after 13 iterations, none at the files' pins. No
  bit-column top has yet routed clean through the whole flow or been signed
  off.

The open items are listed below and in `signoff/pending`.

**RTL freeze** is declared at commit 207aaae. Its last changes capture the
doorbell and completion inputs in port registers before any decode or gate
enable, give the AXI master a skid register behind its W output, and build
the merge neighbour-first in pairs and bit columns. All twelve bench runs
pass at both levels and the device image still ends at 498, 494 and 499
cycles at depths 16, 32 and 48. Later RTL changes need a reason from a
report, a review or a failing test. The first such change (commits fb90b4e
and 2607854) lets save and restore share one 256-bit bus in each direction
across the strip's centre, with the high half of the MSI-X beat on the same
buses, because run 78's global route overflowed at the register files next to
the centre (`runs/top-bit-columns.rst`, runs 97 and 98). The second gives
each column its own copy of the buses' select, because one register fanned
out along the strip cost 470 ps at placement (run 99). The third (commit
6170bb6) lets the merge's assertions wait for a reset, because they fired
before the first reset in the sign-off's gate-level runs from all ones
(run 110). The fourth (commits f11c62d to 206fceb) mends seven faults seen
at the top's ports: a RESTORE into another function than the image's, a
DISCARD after a save that ended with an error, the function states after
DEVICE_SAVE, the restore header's unused bits and counts above 48, an APB
access set up during the APB reset, a core-register read cut by a core
reset, and AXI offers withdrawn by a reset of the core alone. Each has a
bench case that failed before its mend, and all twelve runs pass at depths
16, 32 and 48 (`runs/restore-and-reset-fixes.rst`). The fifth (commit
e75382e) answers a write whose setup phase the APB logic did not see with
`apb_pslverr`, so that a write held through an APB reset takes effect at
most once; the top took it by a functional ECO (run 127). The outlines at
freeze are:

| level | die (um) | area (um2) | note |
|---|---|---|---|
| `qsr_slice` | 116.64 x 172.80 | 20,155 | 45% of the core, goal 16,700 um2 at 54% |
| `qsr_top` | 507.60 x 257.04 | 130,474 | bit columns, 11.232 um channels (run 116 floorplan, routed clean in run 123), goal 93,500 um2 |

## Targets

Figures come from the runs named in `runs/runs.rst`. Runs 125 and 127 are
the last complete pass of both levels, through sign-off and the project's own
checks (run 127 is run 126's top with a functional ECO), and run 64 the
one before them. Memory timing rests on the kit's typical-only
macro views, so every timing figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| context read latency at full request rate | 5 cycles | 5 | bench, all runs (`signoff run --only bench`) |
| device image, command to last beat | 499 cycles | 498 for the longest image at depth 16 (473 beats, every shadow full), 494 and 499 at depths 32 and 48, with the APB mend | `scripts/image_cycles.sh` (as `make image-cycles`) on commit 3f08564, `runs/apb-write-unseen.rst` |
| bench run time, twelve runs | 40 s | 21.7 s for the twelve runs in the sign-off command's bench check with the held-write steps; run one after another on a loaded machine 38.4 s at depth 16 and 52.2 s at depth 48 (35.0 s at depth 16 before those steps, 15.5 s before the post-freeze cases) | `signoff run --only lock,design,bench` and local builds on commit 3f08564 |
| line and branch coverage | 90% | top 98.09% and 98.44%, slice 100% and 100% | `signoff run --only coverage` on commit 9db6745 (top), sign-off of run 66 (slice) |
| mutants, all / control | 26 of 30, 14 of 20 | top 26 and 18 with the APB mend, the same six survivors argued; slice 29 and 18, survivor 10 argued, now that the rate step of `test=records` catches mutant 15 | sign-off of run 127, run 125's sign-off on commit 5327120, `runs/mutants.rst` |
| slice cells at synthesis | 43,300 planned (about 26,000 estimated), at most 87,000 | 42,968 at `SHADOW_DEPTH` 16 | `make slice-synth`, run 122 |
| top cells at synthesis | 53,000 planned (about 17,000 estimated), at most 106,000 | 63,270 on the post-freeze RTL, the netlist that runs 123 to 127 are built from (run 127 adds 3 cells); a fresh synthesis with the APB mend gives 63,524 | `make top-netlist`, runs 123 and 127 |
| slice utilisation | 54% | 45% committed, 46.4% placed; at 54% global route overflows by 25,450 | runs 50 and 43, `runs/slice-route-capacity.rst` |
| top free-area utilisation | 52% | 29.2% placed in bit columns, core 503.28 x 252.72 um (12.7% in the first pass) | run 116, `runs/top-fanout-trees.rst` |
| channels between slices | at most 12 um | 11.232 um; 0.864 um overflowed by 345,891 (run 70) | run 78, `runs/top-bit-columns.rst` |
| setup uncertainty, hold uncertainty | 30 ps, 10 ps | as specified in every SDC | `constraints/` |
| slice setup slack, slow corner, `func` | 0 | +0.3 ps by the sign-off command, hold +9.2 ps (run 125, after the swap stage); -53.3 ps after the ECO stage (run 122); run 64: -395.3 ps | run 125, `signoff run`, `runs/swap-stage.rst` |
| top setup slack, slow corner, `func` | 0 | -111.1 ps by the sign-off command at 2,172 of 23,258 endpoints (113 ns), hold +2.4 ps, on run 125's slice views; -108.2 ps in the flow on the early views; run 126: -128.0 ps; run 64: -351.7 ps | run 127, `signoff run`, `runs/apb-write-unseen.rst` |
| slice clock insertion, slow corner | 250 ps | 334.8 ps at the latest flop, mean 293.9 ps, on sign-off's extraction of the gate-copy tree (run 125); port skew met at sign-off (39.9 ps); run 66: 390.9 to 493.6 ps | `make check-targets` on run 125, `runs/slice-clock-copies.rst` |
| SLVT share of cells | at most 35% | slice 12.9%, top 18.8%, final, after the swap stage | `make check-targets` on runs 125 and 127 |
| flat timing across the slices | 0 | slow setup -108.2 ps (a merge clock gate's enable), slow hold +21.5 ps; fast setup +152.5 ps, fast hold -12.9 ps (the context port's data into slice 0); runs 125 and 126: slow setup -102.9 ps | `make flat-timing` on runs 125 and 127 |
| flops behind clock gates | at least 85% | slice 99.5%, top 96.4%, final | `make check-targets` on runs 125 and 127 |
| standard-cell idle power | at most 15% of full-rate save | 7.64% on the final netlists with their clock trees (runs 125 and 127, as on 125 and 126); run 64: 9.17% | `make idle-power` on runs 125 and 127, `runs/idle-power.rst` |
| scan chains | every chain shifts | 21 of 21 through the top's ports, 3,318 shift cycles | `make scan-shift` on the final netlists of runs 125 and 127, `runs/scan-shift.rst` |
| control outputs after reset | none unknown | none unknown in 400 core cycles, final netlists | `make four-state` on runs 125 and 127, `runs/xcheck.rst` |
| top global route | no overflow | 1,115 after the tree on the mended RTL (run 123); none after the tree with the files on their side (runs 101 and 112); with the files upright 664 on the placed top (run 116), nearly all at lane 2's file | runs 112, 116 and 123, `runs/top-fanout-trees.rst` |
| top detailed route | no violation | none after 7 iterations on the mended RTL (run 123) and after the ECO stage's reroute, confirmed by sign-off (routing, DRC and LVS pass, run 126), and after the ECO of run 127 (45,462 to none in 8 iterations, confirmed by sign-off); 56 after 13 iterations with the files upright and no repair (run 118); 6,676 with the files on their side (run 112) | runs 112, 118, 123, 126 and 127, `signoff run` |
| slice global route | no overflow | 3 with a quarter of the tracks kept free, at 45% (162 with the slice's own trunk, run 92; none with clock nets from M4, run 107) | runs 66 and 107 |
| slice detailed route | no violation | none after the ECO stage, confirmed by sign-off | runs 110 and 125, `signoff run` |
| static IR drop per rail | 2.5% (top 2.0%, slice 0.5%) | top 1.45% on VDD and 1.20% on VSS, at the west staging register files; slice 0.26%; run 64 (first pass): 3.34% | runs 125 and 127, `signoff run` (DR-12) |

## Open items

Closed at this stage:

- The slice meets setup (+0.3 ps) and hold (+9.2 ps) at sign-off after the
  swap stage (run 125), and the top routes clean through the whole flow
  and passes routing, DRC, LVS, hold and IR at sign-off (runs 126 and
  127: 1.45% on VDD and 1.20% on VSS against its 2% share; run 64's first
  pass read 3.34%). The slice's clock-gate enables meet setup (+2.0 ps, `make check-targets`).
- RTL freeze (commit 207aaae): the record router captures its inputs before
  any decode or gate enable and drives its readies from registers, the AXI
  master's W output has a skid register so that `m_axi_wready` steers only
  that output, and the merge is built neighbour-first in pairs and bit
  columns with a clock gate a column. Bench steps with every ready toggling
  each cycle and at random find no lost or doubled beat or record
  (`runs/bench-fr1-readies.rst`), and the design review has rows FR-1 to
  FR-5.
- `make signoff` runs both levels' sign-off with `--record` and then every
  own check (`make own-checks`), each with a time limit, and fails if any
  fails. Flat timing applies both levels' exceptions, and the target check
  finishes both corners in minutes (`runs/flat-timing.rst`,
  `runs/check-targets-bad-input.rst`).
- The top's clock tree no longer pads the trunk to the slices' insertion,
  splits its large clock gates by stretch of the strip, and feeds each macro
  from the branch nearest its registers' arrival; the top repairs after
  global route again, which did not stall (`runs/top-clock-repair.rst`).
- Both levels go from an empty build folder to GDS with the committed flow
  and through the whole sign-off command, and scan shift and idle power pass
  on the final netlists (run 64).
- The specification (`doc/interface.rst`), the plan with its floorplan,
  budgets and flow (`doc/plan.rst`), the review table
  (`doc/design_review.rst`), and the integration notes for the chip
  (`doc/integration.rst`).
- Murphi models of the record protocol and the context pipeline pass, and each
  of their 13 broken variants fails (`runs/model_check.rst`).
- The RTL passes all twelve bench runs at both levels, with every accepted
  context response at exactly 5 cycles, and the benches reach 98% of the top's
  lines and branches and all of the slice's.
- The staging register files no longer block the top's route: moved outward
  along the north strip, they took the overflow from 10,845 to 568
  (`runs/top-global-route-congestion.rst`).
- The top's `shift` check of the placed database meets (+113.5 ps), now that
  the check gives `scan_en` one shift period instead of the crossing bound.
- Every scan chain of the placed netlists shifts through (`make scan-shift`).
- Standard-cell idle power is 4.42% of full-rate save power on the
  synthesised netlists, against 15%, now that the slice's E0 and
  record-input registers have clock gates of their own
  (`runs/slice-rtl-gates.rst`).
- The save and restore streams cross each slice edge as 256-bit lanes, which
  take the slice's north pins from 1,154 to 644 and pass every bench run
  (`doc/design_review.rst`, R3-1).
- The top's read channel no longer drives the enables of its 544 beat
  flops, and the reset pins bypass the synchronisers in test mode
  (`runs/top-read-enable-test-reset.rst`). `test=core_reset` and
  `test=apb_reset` now raise `test_mode` and check that each reset acts and
  ends two cycles sooner than in functional mode.
- The committed flow runs up to 30 detailed-route iterations and then the
  ECO stage at both levels, and the slice's detailed route converges to 4
  violations at 45% (run 50).
- The top's global route is down to 5 overflow (run 52), now that a slice's
  `scan_en` pin is tiled where the pin is: its leaf stood under the slice, and
  its net ran across the slice, which made a row of 614 overflow on M2 in
  runs 48 and 51.
- Each macro's clock pins hang on a buffer of their own, which took the
  top's hold after the tree from -124.1 to +0.1 ps
  (`runs/clock-macro-buffers.rst`).
- The bench passes at depths 32 and 48 in local builds, now that its
  watchdog and three steps no longer assume a shadow of 16.

Open, each with its figure in `signoff/pending` where it misses a target:

- The slice does not route at 54% with signals up to M6
  (`runs/slice-route-capacity.rst`), so it is placed at 45%. Run 67 shared
  the 54% overflow out by unit and found a thin band across the whole slice,
  with no unit's structure holding most of it (`runs/slice-54-congestion.rst`),
  so no fourth attempt was made. The die-area goals of both levels (16,700
  and 93,500 um2) are missed with it.
- The slice's ECO (run 66) repairs by sizing and keeps its result only when
  its own extraction is no worse. Its router reported no violation, but the
  database was written after extraction, which drops the router's patches,
  and sign-off read 17,138 M2 minimum-area and 11,467 corner-spacing markers
  and 7 wires missing from the GDS. The stage now writes before extracting
  (commit 0f61cac), and run 68, the same ECO on run 66's route, passes
  routing, DRC and LVS at sign-off.
- The slice's insertion is 334.8 ps at its latest flop against 250 ps (mean
  293.9 ps, run 125, on sign-off's extraction). Its tree is built without the
  tree builder: every unit gate is copied to drive at most 20 flops within
  30 um directly, the spine has a repeater at most every 60 um, and the
  leaves are balanced by measured arrival after the tree and again at
  global route (`runs/slice-clock-copies.rst`). The far half of the slice
  alone needs about 314 ps at global route, so the budget is missed. The
  tree meets port skew (39.9 ps) at sign-off.
- The top misses setup by 111.1 ps at sign-off (run 127; run 126:
  128.0 ps), worst from the slices' restore lanes into the merge's
  broadcast registers and through the merge's lane select, and the worst
  clock-gate enable by 108.2 ps (run 126: 100.0 ps).
  Its global route kept 1,115 overflow after the tree (run 123), and the
  ECO stage's own figures rest on part-annotated nets: it timed the nets
  of 4,589 renamed buffers on an incomplete read of its extraction, so its
  repair was judged at -109.3 ps where the whole extraction gives
  -149.7 ps (`runs/swap-stage.rst`). The ECO stage has not been mended.
- The top's clock-gate SE pins on the scan enable miss the slew limit at
  20 pins (683.3 ps at the worst, run 127), since the flow's slew repair
  runs with `scan_en` held at 0, and its port registers are skewed by
  70.2 ps against 50 ps with clock-pin slew of 164.0 ps at 22 pins.
- The top's tree clocks its flops at 360.8 to 471.8 ps at the slow corner on
  placement parasitics, with the clock slew at one record-router register
  at 161.1 ps against 60 ps (run 117), and its port registers lie within
  -28.2 and +51.2 ps of their mean. The tree stage inserts about 9,400 hold
  buffers, most of them ahead of the register files' write data.
- The top's detailed route took about an hour on twelve threads with about
  23 GB in use on the machine (run 123; 1 h 27 to 1 h 33 min at a peak of
  30.7 GB on the first-pass floorplan), so it cannot run beside another
  router on this machine's 47 GB.
- Flat timing applies both levels' exceptions, with those on slice pins
  moved to the boundary. On runs 125 and 127 it reads slow setup -108.2 ps
  at a merge clock gate's enable (-102.9 ps from slice 0's restore lane on
  runs 125 and 126), and fast hold -12.9 ps at the context port's request
  data into slice 0
  and -12.4 ps at a merge broadcast register. Only `func` is timed flat.
- The slice's doorbell and completion inputs enable the shadow's input slot
  gates directly. The record router drives them from registers, and both
  levels time the path, but the plan's rule of a register before any gate
  enable holds at the top's pins only.
- In local builds at depths 32 and 48 all twelve bench runs pass; CI builds
  and runs depth 16 only. `make image-cycles` runs all three.
- The sign-off bench leaves no half of a beat behind. The receivers' rules
  for a lone high half and a replaced low half are exercised only by
  `make lanes`, on slice 0's lanes; slices 1 to 3 are not covered.
- The beat CRC travels only on the AXI user signals, so an image stored in
  memory that drops them cannot be checked on restore (review case R2-2).
- The slice's `test_mode` pin reaches no logic, since the slice takes its
  reset from the top, where `test_mode` bypasses the reset synchronisers.
- Idle power is 7.64% of full-rate save power on the final netlists of
  runs 125 and 127 with their clock trees.
- The slice keeps 7 pins over the slew limit (322.3 ps against 320 ps), the
  loads of one net whose driver stands 95 um away, which the swap stage
  cannot mend without a reroute.
- The top of run 127 is run 126's layout with a functional ECO. Its scripts
  (`flow/eco/write_unseen.mk`, with its Tcl and the frozen check's
  configuration) run at commit ce8413d on run 126's build folder, and
  are kept outside `make` and CI. `make` builds a new top from the mended
  RTL, which needs no patch; that layout has not been run.
  A fresh synthesis of the mended RTL merges `restore_mode` into another of
  the merge's equal column copies than run 123's netlist did, and the
  sign-off's equivalence check then fails on 3,157 registers, so run 127 is
  compared with its own netlist patched alike
  (`runs/apb-write-unseen.rst`).
- The held-write steps of `test=apb_reset` never saw two outcomes that
  they allow, an answer with `apb_pslverr` because the first RESTORE was
  still busy and a write dropped with no RESTORE at all. The bench's
  `apb_clk` always rises 0.1 ns after a `core_clk` edge, so the steps move
  the reset against the access phase and not against the other clock.

## Test command

```
make ci
```

It compares the project with its locked limits, checks that no file names
the withdrawn macro, runs the model tests, runs `signoff run --only
lock,design,bench,coverage,mutants` on both levels, takes the slice through
global placement and the top through synthesis, runs `signoff run --early` on
both, holds the slice's database and the flow settings to the floorplan and
scan targets, and runs the four-state check of the synthesised top. `.ci/run`
installs what it needs and calls it. On 15 cores it took 16 minutes on
commit 4e9ce6f with nothing beside it, 26 minutes on commit ecc1119
beside the top's sign-off and 19 minutes on commit 757f58a beside the
slice's, against an aim of 20, mostly the two mutant
checks and the slice's timing-driven global placement.

`make signoff` rebuilds both levels to GDS, writes their hand-off views,
runs the sign-off command on each with `--record` (about 15 minutes for the
slice on run 125 and 86 for the top on run 127), and then the project's
own checks: scan shift, the
four-state check of the final netlists, idle power, the target checks, the
floorplan targets and flat timing. Each prints its verdict, one that runs
longer than `CHECK_TIMEOUT` (two hours) is stopped and fails, and the target
fails if any of them fails. The checks only read the built results, so each
can also run alone (for example `make flat-timing`), and `CHECK_FLOW` and
`CHECK_SIGNOFF` point them at another build. On the results of runs 125 and
127 the checks took 45 minutes in two groups beside the top's sign-off
(scan shift 12, four-state 1.5, idle power 25, target checks 2, floorplan
under 1 and flat timing 6 minutes): scan shift, four-state and idle power
pass, and the target checks, floorplan targets and flat timing fail on the
misses listed in `signoff/pending`. `make model` runs the Murphi models and `make lanes` the
two benches of stray halves on the lanes, both outside CI, and
`make pictures` redraws the layout pictures in `doc/pictures`.
`make image-cycles` runs the workload at `SHADOW_DEPTH` 16, 32 and 48 and
fails if any device image takes more than 499 cycles; it is run after every
change to the save path (`runs/bench-fr1-readies.rst`).

## Hand-off views

`make views` writes the views of both levels from their final databases into
`build/views/qsr_slice/` and `build/views/qsr_top/`, and `make signoff`
builds them before it runs the sign-off command. The top's timing views and
SDC are written with the slice's views from `build/views/qsr_slice/`, and the
top's sign-off reads the slice's LEF, Liberty and GDS from there too, so the
top is signed off with the slice as it is handed over. Each level's views are
one stage, which runs again when the content of its inputs changes. None of
them is committed.

| view | file in `build/views/LEVEL/` | made by |
|---|---|---|
| layout, the kit's cells merged in | `LEVEL.gds` | the final stage; the fakeram and fakeregfile macros are empty cells, since the kit has no layout for them |
| abstract | `LEVEL.lef` | `write_abstract_lef`, in the slow corner's view session |
| timing at the slow, typical and fast corners | `LEVEL_slow.lib`, `LEVEL_typical.lib`, `LEVEL_fast.lib` | `flow/scripts/abstract.tcl`, one openroad session a corner on the final SPEF, from the `func` SDC without its driving cells |
| netlist | `LEVEL.v` | the final stage, without fill and tap cells |
| parasitics at the slow, typical and fast corners | `LEVEL_slow.spef`, `LEVEL_typical.spef`, `LEVEL_fast.spef` | the final stage's extraction; ASAP7 has one set of extraction rules (a single RC corner), so the three files are the same |
| constraints of the `func` and `shift` modes | `LEVEL.func.sdc`, `LEVEL.shift.sdc` | `flow/scripts/view_sdc.tcl`, which reads the mode's SDC from `constraints/` on the final database and its SPEF at the slow and fast corners and writes it back with OpenSTA |

Notes for the integrator:

- Memory timing rests on the kit's typical-only macro views, so every
  figure in the Liberty views is an estimate.
- The written SDC names the register that sets each port's reference, as
  picked on the extracted clock wires, where the committed SDC calls the
  sign-off command's `at_mean_arrival`. It carries no comments, and the
  reasons for its exceptions stand in `constraints/`.
- The timing views are written in `func` only, so the top's `shift` mode
  times the slices with the same views. They keep the slices' `scan_in`
  setup arcs whatever `scan_en` holds.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
its built-in slang front end, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Icarus Verilog, KLayout, rumur (Debian) and pytest
(Debian's python3-pytest).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` our own macro models |
| `tb/` | the self-checking top-level testbench and the scan-shift and four-state benches |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and every stage from floorplan to GDS; `flow/eco/` functional ECOs of a laid-out level, outside `make` |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | model tests; `tests/cases/` inputs that the project writes itself |
