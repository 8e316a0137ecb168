# Zoukel-QSR

Zoukel-QSR is the queue-context save and restore engine of a migration-capable
SR-IOV NIC. It holds the contexts and in-flight DMA handles of 1024 queues in
four slices, tracks which queues have quiesced, keeps the doorbells and
completions that arrive while a queue is stopped, and streams the state of one
of 64 functions, or of the whole device, to host memory over a 512-bit AXI4
master at one beat per cycle. It is implemented on ASAP7 at 1.0 GHz as four
hardened copies of `qsr_slice` under the top `qsr_top`, with 30 SRAM macros.

![qsr_top placed (run 31 of runs/runs.rst): the four slices along the south, the MSI-X halves at the west end of the north strip and the two staging groups mirrored about its centre, cells coloured by unit](doc/pictures/qsr_top_place.png)

The design is **not signed off**, and no level has a routed GDS yet. This
commit holds the whole flow to GDS as scripts (clock tree, global and
detailed route, ECO, fill, netlist, SPEF and GDS, the slice's hand-off views)
and the project's own checks for `make signoff`. Both levels have a built
clock tree, and the slice a global route. The slice's first detailed route
was stopped after the congestion at its descriptor store was traced to north
pins over the macro column. With its pins over the logic the slice's global
route overflows by 444 instead of 889, and its detailed route has not run.
The open items are listed below and in `signoff/pending`, and the RTL is not
frozen.

## Targets

Figures come from the runs named in `runs/runs.rst`. The RTL has not changed
since commit bc4c0f0. Memory timing rests on the kit's typical-only macro
views, so every timing figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| context read latency at full request rate | 5 cycles | 5 | bench, all runs (`signoff run --only bench`) |
| device image, command to last beat | 499 cycles | 497 for the longest image at depth 16 (473 beats, every shadow full) | bench `test=workload` |
| bench run time, twelve runs | 40 s | 25.9 s | `signoff run signoff/qsr_top.toml --only bench` |
| line and branch coverage | 90% | top 98.0% and 98.3%, slice 100% and 100% | `signoff run --only coverage` |
| mutants, all / control | 26 of 30, 14 of 20 | top 25, 19; slice 27, 17 | `runs/mutants.rst` |
| slice cells at synthesis | about 26,000 (estimate) | 44,273 at `SHADOW_DEPTH` 16 | `runs/slice_synth_depth.rst` |
| top cells at synthesis | about 17,000 (estimate) | 48,117 | `make top-netlist` |
| slice utilisation | 54% | 53.3% of the core at floorplan | `make slice-floorplan` |
| top free-area utilisation | 52% | 28.6% placed | run 29, `runs/top-global-route-congestion.rst` |
| channels between slices | at most 12 um | 11.232 um | `runs/top-global-route-strip.rst` |
| setup uncertainty, hold uncertainty | 30 ps, 10 ps | as specified in every SDC | `constraints/` |
| slice setup slack, slow corner, `func` | 0 | +0.1 ps after the clock tree; -177.3 ps on global-route parasitics before repair | run 33 |
| top setup slack, slow corner, `func` | 0 | -147.1 ps after the clock tree | run 32, `runs/top-first-pass.rst` |
| slice clock insertion, slow corner | 250 ps | about 300 to 395 ps at the gated flops | run 24, `runs/slice-clock-tree.rst` |
| SLVT share of cells | at most 35% | slice 12.5%, top 8.7%, after the clock tree (taps excluded) | runs 24 and 32 |
| flops behind clock gates | at least 85% | slice 92.2%, top 97.4% | `scripts/check_targets.py` on the placed databases |
| standard-cell idle power | at most 15% of full-rate save | 16.02% on the synthesised netlists | `runs/idle-power.rst` |
| scan chains | every chain shifts | 21 of 21 through the top's ports | `runs/scan-shift.rst`, placed netlists |
| top global route | no overflow | 568 with the staging groups moved outward | run 29 |
| slice global route | no overflow | 444 with the north pins over the logic (889 before) | run 33, `runs/slice-route.rst` |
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

Open, each with its figure in `signoff/pending` where it misses a target:

- No level is routed. The slice's global route left 889 overflow, nearly
  all in a band across the descriptor store, because 239 of the 1,154 north
  pins stood over the macro column, and its first detailed-route iteration
  had reached 40% after 31.5 minutes when it was stopped
  (`runs/slice-route.rst`). With the pins over the logic the overflow is 444,
  vertical, beside the descriptor store's pin edge (run 33). The top's global
  route after the clock tree had not ended after two hours.
  The full sign-off run, the ECO stage and the flat timing, target and power
  checks of the final databases have not run.
- The slice's clock insertion is about 300 to 395 ps against 250 ps
  (`runs/slice-clock-tree.rst`). The clock pin sits at a corner, and every
  flop is behind two gate levels.
- Standard-cell idle power is 16.02% of full-rate save power against 15%. It
  is nearly all the clock of the slices' ungated E0 and record-input
  registers (`u_ctx_bank.request_select`, `u_ctx_bank.e0_data`,
  `u_shadow.g_input`), which an RTL change should gate.
- The top reaches 28.6% of its free area against 52% (DR-08). The slices are
  larger than planned (44,000 cells against 26,000), and a 2 : 1 outline
  around a row of four of them leaves about 43,300 um2 free.
- After the clock tree the top misses setup by 147.1 ps, on the slices' scan
  inputs in `func` (the slice view keeps a setup arc on `scan_in`) and on the
  top's own strip paths, and its tree reaches the top flops at up to 857 ps.
- The top's mutant check catches 25 of 30 against 26. The survivors change no
  port value, or only power or latency that the interface leaves free.
- The beat CRC travels only on the AXI user signals, so an image stored in
  memory that drops them cannot be checked on restore (review case R2-2).
- `test_mode` reaches no logic at either level. The clock gates take `scan_en`
  as their test enable and the reset synchronisers are on the chains without
  a bypass, so a capture cycle can reset the logic from shifted data.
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
installs what it needs and calls it. On 15 cores it took 33 to 36 minutes,
against an aim of 20, mostly the two mutant checks and the slice's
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
