# Zoukel-QSR

Zoukel-QSR is the queue-context save and restore engine of a migration-capable
SR-IOV NIC. It holds the contexts and in-flight DMA handles of 1024 queues in
four slices, tracks which queues have quiesced, keeps the doorbells and
completions that arrive while a queue is stopped, and streams the state of one
of 64 functions, or of the whole device, to host memory over a 512-bit AXI4
master at one beat per cycle. It is implemented on ASAP7 at 1.0 GHz as four
hardened copies of `qsr_slice` under the top `qsr_top`, with 30 SRAM macros.

![qsr_top placed (runs 62 and 64 of runs/runs.rst, early slice views): a 2 : 1 core of 613 x 307 um, the four slices in the middle of the south edge, the MSI-X halves at the west end of the north strip and the staging register files at both ends of its north edge, cells coloured by unit](doc/pictures/qsr_top_place.png)

![qsr_slice placed at 45% with the 256-bit lanes (runs 61 and 64, the committed flow): the context bank and the descriptor store in one column on the west edge, the macros 2.16 um apart, pins black, cells coloured by unit](doc/pictures/qsr_slice_place.png)

The design is **not signed off**. Both levels now go from a clean checkout
to GDS with the committed flow, and both have a complete sign-off report
(run 64, `runs/slice-eco.rst` and `runs/top-first-pass.rst`). The slice is
placed at 45% of its core, not the specified 54%, because it does not route
at 54% with signals up to M6 (three attempts,
`runs/slice-route-capacity.rst`). At 45% it routes, and its ECO stage
repairs on the extraction read for each corner and routes every signal net
again, to no violation. Its sign-off passes 24 checks, DRC, LVS, IR,
equivalence and routing among them, and is open on slack (setup -395.3 ps
at the slow corner, hold -14.5 ps at two endpoints at the fast one),
electrical (slew at 304 pins) and clocks (clock slew at 5 pins, port skew
65.6 ps). The ECO's net repair, which now reads the extraction, lengthened
the nets it buffered, so setup and slew are worse than in run 61 (-121.8 ps,
313 pins), while hold is better (-32.4 ps at 74 endpoints then).

The top runs on early slice views from the slice's global route and is
signed off with the slice's final views. Its 2 : 1 core of 613 um around a
strip of 125 um routes to one M3 spacing violation in 30 iterations, and its
sign-off passes 23 checks, DRC, LVS, crossings and equivalence among them,
and fails slack (setup -351.7 ps at the slow corner, hold -75.8 ps at the
fast one), electrical (slew at 1,113 pins), clocks (port skew 89.6 ps, clock
slew at 9 pins), IR (3.34% against the top's 2%), routing (the router's
one M3 spacing marker) and levels (the slice is not signed off).
The top's clock tree inserts 387 to 856 ps, 330 ps of it in a chain of delay
buffers that matches the slices' internal insertion, and the top's route
and ECO stages do not repair. The RTL is not frozen. A doorbell input runs
straight into a record-router clock gate's enable, which only a change to
the router's port capture can shorten, and the top's other setup misses have
had no repair after its tree, so it is not yet known which of them need RTL
changes. The open items are listed below and in `signoff/pending`.

## Targets

Figures come from the runs named in `runs/runs.rst`. Run 61 is the slice in
the committed flow, and run 62 the top on early slice views from run 61's
global route; runs 50 to 52 are the earlier slice and tops. Memory timing rests on the kit's typical-only
macro views, so every timing figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| context read latency at full request rate | 5 cycles | 5 | bench, all runs (`signoff run --only bench`) |
| device image, command to last beat | 499 cycles | 498 for the longest image at depth 16 (473 beats, every shadow full); 494 and 499 at depths 32 and 48 (`make image-cycles` on commit 4b9d450), 493 at depth 48 counted from the command's start in the core | bench `test=workload` |
| bench run time, twelve runs | 40 s | 18.5 s (slice) and 19.4 s (top) of RTL simulation | `signoff run --only bench` on commit fc22710, `runs/mutants.rst` |
| line and branch coverage | 90% | top 98.05% and 98.4%, slice 100% and 100% | `signoff run --only coverage`, CI dry run of commit 7574ea9 |
| mutants, all / control | 26 of 30, 14 of 20 | slice 30, 18 (lane bench of commit fc22710); top above both bars, five survivors argued in `runs/mutants.rst` | `signoff run` of run 64 |
| slice cells at synthesis | about 26,000 (estimate) | 43,306 at `SHADOW_DEPTH` 16 | `make slice-synth` |
| top cells at synthesis | about 17,000 (estimate) | 52,815 | `make top-netlist` |
| slice utilisation | 54% | 45% committed, 46.4% placed; at 54% global route overflows by 25,450 | runs 50 and 43, `runs/slice-route-capacity.rst` |
| top free-area utilisation | 52% | 12.7% placed, in a 2 : 1 core of 613.44 x 306.72 um set by the strip the buses need | run 58, `runs/top-first-pass.rst` |
| channels between slices | at most 12 um | 11.232 um | `make floorplan-targets` on run 64, `runs/top-global-route-strip.rst` |
| setup uncertainty, hold uncertainty | 30 ps, 10 ps | as specified in every SDC | `constraints/` |
| slice setup slack, slow corner, `func` | 0 | -395.3 ps by the sign-off command (431 endpoints), on nets that the ECO's long-wire buffers lengthened; hold -14.5 ps at the fast corner (2 endpoints); run 61: -121.8 and -32.4 ps | run 64, `signoff run`, `runs/slice-eco.rst` |
| top setup slack, slow corner, `func` | 0 | -351.7 ps by the sign-off command (4,288 endpoints, 335.1 ns), the context ports into the slices, then -296.2 ps into a record-router clock gate; hold -75.8 ps at the fast corner (586 endpoints, staging register files' write data) | run 64, `signoff run`, `runs/top-first-pass.rst` |
| slice clock insertion, slow corner | 250 ps | up to 506.4 ps on sign-off's SPEF (mean 420.9 ps, skew 112.9 ps), 356.7 ps at the fast corner; 193.2 to 466.2 ps in the tree report | `make check-targets` on run 64, tree reports of runs 61 and 64 |
| SLVT share of cells | at most 35% | slice 14.3%, top 13.9%, final | `make check-targets` on run 64 |
| flat timing across the slices | 0 | with both levels' SDC translated: slow setup -395.9 ps (a context port into slice 2) and -395.3 ps inside the slices, hold -38.6 ps; fast setup -109.5 ps, hold -75.8 ps | `make flat-timing` on run 64, `runs/flat-timing.rst` |
| flops behind clock gates | at least 85% | slice 99.5%, top 97.4%, final | `make check-targets` on run 64 |
| standard-cell idle power | at most 15% of full-rate save | 9.17% on the final netlists with their clock trees (6.010 of 65.558 mW); 4.42% on the synthesised netlists | `make idle-power` on run 64, `runs/idle-power.rst` |
| scan chains | every chain shifts | 21 of 21 through the top's ports, 3,070 shift cycles | `make scan-shift` on run 64's final netlists, `runs/scan-shift.rst` |
| control outputs after reset | none unknown | none unknown in 400 core cycles, final netlists | `make four-state` on run 64, `runs/xcheck.rst` |
| top global route | no overflow | 10 after the tree, a quarter of the tracks free (2 on the placed top in run 58) | runs 62 and 64 |
| top detailed route | no violation | 1 (M3 spacing to a VSS rail), every net routed, antennas clean | runs 62 and 64 |
| slice global route | no overflow | 34 with a quarter of the tracks kept free, at 45% | runs 61 and 64 |
| slice detailed route | no violation | none after the ECO stage's reroute of every net, which sign-off confirms (run 61 left one M3 spacing) | run 64 |
| static IR drop per rail | 2.5% (top 2.0%, slice 0.5%) | top 3.34% on VDD and 3.26% on VSS at the north staging register files, with each bump fed along its 16 um pad; slice 0.27% | run 64, `signoff run` (DR-12) |

## Open items

Closed at this stage:

- Both levels go from an empty build folder to GDS with the committed flow
  and through the whole sign-off command, and scan shift and idle power pass
  on the final netlists (run 64).
- The specification (`doc/interface.rst`), the plan with its floorplan,
  budgets and flow (`doc/plan.rst`), and the review table
  (`doc/design_review.rst`).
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
  (`runs/slice-route-capacity.rst`), so it is placed at 45% with a placement
  density of 0.50. The global placer packs cells to that density whatever the
  utilisation, which is why 45% at a density of 0.60 left the slice's south
  empty and 40% routed worse (runs 44, 45 and 49).
- The ECO stage repairs on the extraction read for each corner, with the
  port budgets measured again on it, and then routes every signal net again,
  clock nets included (with the clock wires kept, run 63's first iteration
  left 187,072 violations). On run 64 its repair reached setup +0.1 ps and
  hold +2.4 ps and the reroute ended clean, but its `repair_design`, which
  now reads the extraction, added 60 long-wire buffers whose nets came out
  longer, and sign-off reads setup -395.3 ps and slew misses up to 740.6 ps
  (`runs/slice-eco.rst`). Whether the buffers' legalisation or the reroute
  lost the time has not been measured.
- The flow's final report now reads the extraction for each corner, and on
  run 64's top it came within 0.5 ps of sign-off's setup and hold.
- Hold is repaired after the tree and in the ECO stage only. On
  global-route parasitics hold repair at the slice, and setup repair at the
  top, printed no progress in 32 and 45 minutes (runs 50 and 52).
- The macros' clock buffers share the feed of the nearest tree leaf, which
  at the top ran 140 to 250 um unbuffered to them: 613.4 ps of slew at the
  MSI-X table's clock buffer and hold misses of 122 ps at the staging
  register files' write data at global route (runs 62 and 64). The tree
  stage now puts a repeater every 50 um on that wire (commit c9634b7), which
  at global route cleared those slew misses and took that hold to -66.3 ps,
  but the staging read clock still arrives at 903.9 ps against 612.2 ps at
  the CRC registers it feeds (run 65, `runs/clock-macro-buffers.rst`). No
  routed run has used the repeaters yet.
- In local builds at depths 32 and 48 all twelve bench runs pass, and the
  depth-48 image takes 499 cycles from the APB access (493 from the
  command's start in the core). Only depth 16 is built and run in CI.
- The sign-off bench leaves no half of a beat behind. The receivers' rules
  for a lone high half and a replaced low half are exercised only by
  `make lanes`: at the slice's restore port by a bench of the slice alone
  (also run by the slice's coverage and mutant checks), and on slice 0's save
  and restore lanes inside the top by halves forced during `test=function`.
  Slices 1 to 3 are not covered, and the pack's assumption that a beat's
  source holds still between its two halves is argued, not tested.
- The slice's clock insertion is 197.0 to 463.2 ps against 250 ps (run 50).
  The clock pin sits at a corner, every flop is behind two gate levels, and
  the tree builder balances the registers on the ungated branch against the
  clock gates' subtrees. Each macro now has a clock buffer of its own
  (`runs/clock-macro-buffers.rst`).
- The top reaches 12.7% of its free area against 52% (DR-08). The slices
  are larger than planned (43,000 cells against 26,000), and the strip above
  them had to grow to 125 um for the 3,914 nets that cross its middle
  (runs 54 and 55 overflowed by about 90,000 with a strip of about 80 um), so
  the 2 : 1 core is 613 um wide (run 58, `runs/top-first-pass.rst`).
- The top's clock tree inserts 387.1 to 855.9 ps on `core_clk`, 330 ps of
  it in 25 delay buffers on the trunk that match the slices' internal
  insertion, and missed setup by 127.0 ps (TNS 43.4 ns) after 6,800 hold
  buffers; its worst own path is an input into a record-routing clock gate
  that the tree clocks 175 ps before the registers that the input's budget
  counts from. Without repair at global route the top reads -267.5 ps (runs
  62 and 64). Its detailed route takes 1 h 27 to 1 h 33 min at a peak of
  30.7 GB, so it cannot run beside another router or a sign-off run on this
  machine's 47 GB. The top's ECO stage does not repair (`eco_repair` 0), so
  the routed top keeps the tree's and the route's misses.
- The top's IR drop is 3.34% against its 2% share, worst at the staging
  register files on the north edge, beyond the last bump row (run 64,
  DR-12).
- Flat timing across the slices (run 64) now applies both levels'
  exceptions, with those on slice pins moved to the boundary, and reads
  slow setup -395.9 ps on a context port path into slice 2 and -395.3 ps
  inside each slice, hold -38.6 ps at the slow corner and -75.8 ps at the
  fast one (`runs/flat-timing.rst`).
- In `func` the paths between the slice chains' top pins and the slices are
  false, since `scan_en` is held low and those pins join only scan pins
  (`constraints/qsr_top.func.sdc`, checked by `scripts/check_floorplan.py`);
  the top's own chains' ports keep their 500 ps.
- The top's synthesised netlist has 52,815 cells against a ceiling of 34,000.
- The beat CRC travels only on the AXI user signals, so an image stored in
  memory that drops them cannot be checked on restore (review case R2-2).
- The slice's `test_mode` pin reaches no logic, since the slice takes its
  reset from the top, where `test_mode` now bypasses the reset synchronisers.
- Idle power is 9.17% of full-rate save power on the final netlists of
  run 64 with their clock trees (6.010 against 65.558 mW), against 4.42% on
  the synthesised netlists with ideal clocks; the top of run 64 was built
  on early slice views.
- The flow names each scan-enable leaf buffer after its net. The final stage
  renames such instances, since Verilog and SPEF keep both in one namespace.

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
installs what it needs and calls it. On 15 cores, beside layout runs, it
took 21 and 24 minutes on commits 55ea459 and e9cbbcd, against an aim of
20, mostly the two mutant checks and the slice's timing-driven global
placement.

`make signoff` rebuilds both levels to GDS, runs the sign-off command on
each with `--record`, and then the project's own checks: scan shift, the
four-state check of the final netlists, idle power, the target checks, the
floorplan targets and flat timing. Each prints its verdict, one that runs
longer than `CHECK_TIMEOUT` (two hours) is stopped and fails, and the target
fails if any of them fails. The checks only read the built results, so each
can also run alone (for example `make flat-timing`), and `CHECK_FLOW` and
`CHECK_SIGNOFF` point them at another build. On run 64's results
`make own-checks` took 41 minutes on a loaded machine (scan shift 11, four-state
2, idle power 20, target checks 2.5, floorplan under 1 and flat timing
6 minutes): scan shift, four-state and idle power pass, and the target
checks, floorplan targets and flat timing fail on the misses listed in
`signoff/pending`. `make model` runs the Murphi models and `make lanes` the
two benches of stray halves on the lanes, both outside CI, and
`make pictures` redraws the layout pictures in `doc/pictures`.
`make image-cycles` runs the workload at `SHADOW_DEPTH` 16, 32 and 48 and
fails if any device image takes more than 499 cycles; it is run after every
change to the save path (`runs/bench-fr1-readies.rst`).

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
| `flow/` | synthesis settings and every stage from floorplan to GDS |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | model tests; `tests/cases/` inputs that the project writes itself |
