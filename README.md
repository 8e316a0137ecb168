# Zoukel-QSR

Zoukel-QSR is the queue-context save and restore engine of a migration-capable
SR-IOV NIC. It holds the contexts and in-flight DMA handles of 1024 queues in
four slices, tracks which queues have quiesced, keeps the doorbells and
completions that arrive while a queue is stopped, and streams the state of one
of 64 functions, or of the whole device, to host memory over a 512-bit AXI4
master at one beat per cycle. It is implemented on ASAP7 at 1.0 GHz as four
hardened copies of `qsr_slice` under the top `qsr_top`, with 30 SRAM macros.

![qsr_top placed (run 46 of runs/runs.rst, slices before the 256-bit lanes): the four slices along the south, the MSI-X halves at the west end of the north strip and the two staging groups mirrored about its centre, cells coloured by unit](doc/pictures/qsr_top_place.png)

![qsr_slice placed with the 256-bit lanes at 54% (run 43): the context bank and the descriptor store in one column on the west edge, pins black, cells coloured by unit](doc/pictures/qsr_slice_place.png)

The design is **not signed off**, and neither level has been routed. The
slice does not route at its specified 54% utilisation with signals up to M6.
Three attempts missed it: the macro column and pin spreading of runs 33 to 35,
the real track capacity and strap pitch of run 39, and the plan's fallback,
256-bit stream lanes between each slice and the top, which this commit
carries (run 43). The lanes more than halved the slice's global-route
overflow, and at 45% it is down to 1,032 (run 44), so the slice's
utilisation is the next decision. The flow to GDS stands as scripts, but its
detailed route, ECO, final and sign-off stages have not yet run to the end
on either level. The RTL is not frozen. The open items are listed below and
in `signoff/pending`.

## Targets

Figures come from the runs named in `runs/runs.rst`. Runs 41, 42 and 46 are
of the RTL before the 256-bit lanes, and runs 43 to 45 of the lanes. Memory
timing rests on the kit's typical-only macro views, so every timing figure is
an estimate.

| target | limit | measured | run |
|---|---|---|---|
| context read latency at full request rate | 5 cycles | 5 | bench, all runs (`signoff run --only bench`) |
| device image, command to last beat | 499 cycles | 498 for the longest image at depth 16 (473 beats, every shadow full) | bench `test=workload` |
| bench run time, twelve runs | 40 s | 25.9 s | `signoff run signoff/qsr_top.toml --only bench` |
| line and branch coverage | 90% | top 98.0% and 98.3%, slice 100% and 100% | `signoff run --only coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | top 26, 17; slice 27, 17 | `signoff run --only mutants` on commit 8951dae |
| slice cells at synthesis | about 26,000 (estimate) | 43,306 at `SHADOW_DEPTH` 16 | `make slice-synth` |
| top cells at synthesis | about 17,000 (estimate) | 52,815 | `make top-netlist` |
| slice utilisation | 54% | 54.5% of the core at floorplan, but global route overflows by 25,450 there; 1,032 at 45% | runs 43 and 44, `runs/slice-route-capacity.rst` |
| top free-area utilisation | 52% | 24.1% placed | run 46, `runs/top-first-pass.rst` |
| channels between slices | at most 12 um | 11.232 um | `runs/top-global-route-strip.rst` |
| setup uncertainty, hold uncertainty | 30 ps, 10 ps | as specified in every SDC | `constraints/` |
| slice setup slack, slow corner, `func` | 0 | -7.1 ps after the clock tree; -338.7 ps on global-route parasitics before repair | run 43 |
| top setup slack, slow corner, `func` | 0 | -290.5 ps after the clock tree with the lanes (-146.7 ps before) | runs 48 and 46, `runs/top-first-pass.rst` |
| slice clock insertion, slow corner | 250 ps | 211.5 to 462.7 ps | run 41, `build/flow/qsr_slice/reports/cts.txt` |
| SLVT share of cells | at most 35% | slice 12.5%, top 8.7%, after the clock tree (taps excluded) | runs 24 and 32 |
| flops behind clock gates | at least 85% | slice 99.6% (synthesised), top 97.4% (placed) | `runs/slice-rtl-gates.rst`, `scripts/check_targets.py` |
| standard-cell idle power | at most 15% of full-rate save | 4.42% on the synthesised netlists (16.02% before the new gates) | `runs/slice-rtl-gates.rst` |
| scan chains | every chain shifts | 21 of 21 through the top's ports | `runs/scan-shift.rst`, placed netlists |
| top global route | no overflow | 1,034 after the clock tree with the lanes (3,355 before, run 37) | run 48 |
| slice global route | no overflow | 25,450 at 54% with a quarter of the tracks kept free (0 at full capacity in run 35, whose detailed route failed) | run 43, `runs/slice-route-capacity.rst` |
| static IR drop per rail | 2.5% | not measured yet | |

## Open items

Closed at this stage:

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

Open, each with its figure in `signoff/pending` where it misses a target:

- The slice does not route at 54% with signals up to M6
  (`runs/slice-route-capacity.rst`). Its overflow lies on the vertical layers,
  M3 and M5, since its pins are on the north and south edges and its flops
  fill the whole height. The detailed route of run 44 (45%), run 47, ran
  outside the committed flow and left 53,776 violations after its first
  iteration and 17,433 after its second (237,013 at 54% before the lanes);
  whether it ends clean is not yet known.
- At 40% the global route overflowed by 14,599 in a band across the slice at
  the height of the top of the macro column (run 45), more than at 45%. The
  cause is not known.
- The committed flow stops each detailed route after its first iteration and
  skips the ECO stage (`route_end_iteration 0`, `eco_repair 0`). The ECO,
  final and abstract stages have still not run on a routed database.
- With the lanes a device image takes 498 cycles at depth 16, one under the
  limit. Built locally at depths 32 and 48 it takes 494 and 499 cycles with W
  back to back, so depth 48 has no cycle to spare. In those local builds
  `test=function` stops at the bench's watchdog and `test=limits` fails its
  record count, as they did before the lanes. Only depth 16 is built and run
  in CI.
- The sign-off bench leaves no half of a beat behind. The receivers' rules
  for a lone high half and a replaced low half are exercised only by
  `make lanes`: at the slice's restore port by a bench of the slice alone
  (also run by the slice's coverage and mutant checks), and on slice 0's save
  and restore lanes inside the top by halves forced during `test=function`.
  Slices 1 to 3 are not covered, and the pack's assumption that a beat's
  source holds still between its two halves is argued, not tested.
- The slice's clock insertion is 211.5 to 462.7 ps against 250 ps (run 41).
  The clock pin sits at a corner, and every flop is behind two gate levels.
- The top reaches 24.1% of its free area against 52% (DR-08). The slices are
  larger than planned (43,000 cells against 26,000), and a 2 : 1 outline
  around a row of four of them leaves about 43,300 um2 free.
- After the clock tree the top misses setup by 146.7 ps and TNS by 127.6 ns
  (run 46), and with the lanes by 290.5 ps and 20.6 ns, with hold missed by
  124.1 ps at the staging register files (run 48). Its tree reaches the
  top's registers at 435 to 1,050 ps, far behind the slices' clock pins at
  about 262 ps. Its global route overflows by 1,034 with the lanes (run 48),
  against 3,355 before (run 37). The top's `scan_out` ports miss
  their 500 ps in `func` after placement, since the chains end in the strip.
- The top's synthesised netlist has 52,815 cells against a ceiling of 34,000.
- The beat CRC travels only on the AXI user signals, so an image stored in
  memory that drops them cannot be checked on restore (review case R2-2).
- The slice's `test_mode` pin reaches no logic, since the slice takes its
  reset from the top, where `test_mode` now bypasses the reset synchronisers.
- The idle-power figure of 4.42% rests on synthesised netlists with ideal
  clocks. The slice's tree raised the old figure by about three points, and
  the routed figure is not measured.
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
installs what it needs and calls it. On 15 cores it took 33 to 49 minutes
(39 and 49 in this session's two runs, with layout runs beside them), against an aim of 20, mostly the two mutant checks and the slice's
timing-driven global placement.

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
each, then the scan shift simulation, the idle-power check, the target checks
and flat timing. `make model` runs the Murphi models and `make lanes` the
two benches of stray halves on the lanes, both outside CI, and
`make pictures` redraws the layout pictures in `doc/pictures`.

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
