# Zoukel-QSR

Zoukel-QSR is the queue-context save and restore engine of a migration-capable
SR-IOV NIC. It holds the contexts and in-flight DMA handles of 1024 queues in
four slices, tracks which queues have quiesced, keeps the doorbells and
completions that arrive while a queue is stopped, and streams the state of one
of 64 functions, or of the whole device, to host memory over a 512-bit AXI4
master at one beat per cycle. It is implemented on ASAP7 at 1.0 GHz as four
hardened copies of `qsr_slice` under the top `qsr_top`, with 30 SRAM macros.

![qsr_top placed (run 37 of runs/runs.rst): the four slices along the south, the MSI-X halves at the west end of the north strip and the two staging groups mirrored about its centre, cells coloured by unit](doc/pictures/qsr_top_place.png)

![qsr_slice placed (run 35): the context bank and the descriptor store in one column on the west edge, pins black, cells coloured by unit](doc/pictures/qsr_slice_place.png)

The design is **not signed off**. This commit holds the whole flow to GDS as
scripts and the project's own checks for `make signoff`. The first pass
routes both levels with one detailed-route iteration and no ECO, so that the
GDS and the sign-off report show every miss of that state. Neither level's
detailed route comes near to clean: the slice's first iteration left 237,013
violations (run 38), although its global route ends without overflow, and
the top's was stopped in its first iteration. The RTL changed in this commit (clock gates on the slice's
E0 and record-input registers, a late `save_ready` in the pack), and no layout
has been built from it yet, so the RTL is not frozen. The open items are
listed below and in `signoff/pending`.

## Targets

Figures come from the runs named in `runs/runs.rst`. The layouts of runs 34
to 38 are of the RTL of commit b5fed33, before the slice's new clock gates. Memory timing rests on the kit's typical-only macro
views, so every timing figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| context read latency at full request rate | 5 cycles | 5 | bench, all runs (`signoff run --only bench`) |
| device image, command to last beat | 499 cycles | 497 for the longest image at depth 16 (473 beats, every shadow full) | bench `test=workload` |
| bench run time, twelve runs | 40 s | 25.9 s | `signoff run signoff/qsr_top.toml --only bench` |
| line and branch coverage | 90% | top 98.0% and 98.3%, slice 100% and 100% | `signoff run --only coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | top 25, 19; slice 27, 17 | `runs/mutants.rst` |
| slice cells at synthesis | about 26,000 (estimate) | 43,885 at `SHADOW_DEPTH` 16 | `runs/slice-rtl-gates.rst` |
| top cells at synthesis | about 17,000 (estimate) | 48,117 | `make top-netlist` |
| slice utilisation | 54% | 53.3% of the core at floorplan | `make slice-floorplan` |
| top free-area utilisation | 52% | 28.6% placed | run 29, `runs/top-global-route-congestion.rst` |
| channels between slices | at most 12 um | 11.232 um | `runs/top-global-route-strip.rst` |
| setup uncertainty, hold uncertainty | 30 ps, 10 ps | as specified in every SDC | `constraints/` |
| slice setup slack, slow corner, `func` | 0 | -52.4 ps after the clock tree; -269.1 ps on global-route parasitics before repair | run 35 |
| top setup slack, slow corner, `func` | 0 | -192.0 ps after the clock tree, -452.7 ps at global route | run 37, `runs/top-first-pass.rst` |
| slice clock insertion, slow corner | 250 ps | about 300 to 395 ps at the gated flops | run 24, `runs/slice-clock-tree.rst` |
| SLVT share of cells | at most 35% | slice 12.5%, top 8.7%, after the clock tree (taps excluded) | runs 24 and 32 |
| flops behind clock gates | at least 85% | slice 99.6% (synthesised), top 97.4% (placed) | `runs/slice-rtl-gates.rst`, `scripts/check_targets.py` |
| standard-cell idle power | at most 15% of full-rate save | 4.42% on the synthesised netlists (16.02% before the new gates) | `runs/slice-rtl-gates.rst` |
| scan chains | every chain shifts | 21 of 21 through the top's ports | `runs/scan-shift.rst`, placed netlists |
| top global route | no overflow | 3,355 after the clock tree, eight extra iterations | run 37 |
| slice global route | no overflow | 0 with the store on the bank and the pins spread (444 before) | run 35, `runs/slice-route.rst` |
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
- The slice's global route ends without overflow, with the descriptor store
  on the context bank and the north pins spread over the whole edge (run 35).

Open, each with its figure in `signoff/pending` where it misses a target:

- Neither level's detailed route converges. The slice's global route ends
  without overflow (run 35), but its vertical layers stay full (M3 79%, M5
  68% of their tracks, against M4 43% and M6 16%), and the first
  detailed-route iteration ends with 237,013 violations after 2 h 36 min on
  eight threads (run 38). About 5,000 of the slice's nets run 40 um or
  more north and south, between the context port on the south edge and the
  stream pins on the north. With the platform's quarter of the tracks taken
  off, the M5 straps at the platform's pitch and the clock nets at the
  default rule (run 39), the slice's global route needs 98% of the usable M3
  tracks and 87% of M5, and overflows by 58,696. The netlist does not fit the
  planned 54% with routing to M6. The plan's own fallback, 256-bit stream
  lanes over two cycles, would narrow the widest paths at both levels, and a
  lower utilisation would miss the 54% target.
- The first pass therefore stops each detailed route after one iteration and
  skips the ECO stage (`route_end_iteration 1`, `eco_repair 0`). The ECO
  stage has still not run on a routed database.
- The slice's clock insertion is about 300 to 395 ps against 250 ps
  (`runs/slice-clock-tree.rst`). The clock pin sits at a corner, and every
  flop is behind two gate levels.
- The top reaches 28.6% of its free area against 52% (DR-08). The slices are
  larger than planned (44,000 cells against 26,000), and a 2 : 1 outline
  around a row of four of them leaves about 43,300 um2 free.
- After the clock tree the top misses setup by 192.0 ps (run 37), from the
  read channel's `m_axi_rvalid` into the enables of the AXI master's 512
  beat registers, and on the top's own strip paths. Its tree reaches the top
  flops at up to 857 ps (run 32), and its global route overflows by 3,355.
- The top's mutant check catches 25 of 30 against 26. The survivors change no
  port value, or only power or latency that the interface leaves free.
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
installs what it needs and calls it. On 15 cores it took 33 to 42 minutes
(42 with two layout runs beside it), against an aim of 20, mostly the two mutant checks and the slice's
timing-driven global placement.

`make signoff` rebuilds both levels to GDS and runs the sign-off command on
each, then the scan shift simulation, the idle-power check, the target checks
and flat timing. `make model` runs the Murphi models (outside CI), and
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
