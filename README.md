# Zoukel-QSR

Zoukel-QSR is the queue-context save and restore engine of a migration-capable
SR-IOV NIC. It holds the contexts and in-flight DMA handles of 1024 queues in
four slices, tracks which queues have quiesced, keeps the doorbells and
completions that arrive while a queue is stopped, and streams the state of one
of 64 functions, or of the whole device, to host memory over a 512-bit AXI4
master at one beat per cycle. It is implemented on ASAP7 at 1.0 GHz as four
hardened copies of `qsr_slice` under the top `qsr_top`, with 30 SRAM macros.

![qsr_top placed (run 21 of runs/runs.rst): the four slices along the south, the staging register files and MSI-X in the north strip, cells coloured by unit](doc/pictures/qsr_top_place.png)

The design is **not signed off**. This commit holds the trial netlist: the
specification, the RTL, the testbench and models, the constraints, and both
levels taken to placement. Routing, GDS and the full sign-off run are the next
stage. The open items are listed below and in `signoff/pending`.

## Targets

Figures come from the runs named. The RTL has not changed since commit
bc4c0f0, on which both placements ran; the bench figures are from commit
ab6a4ec, the mutant figures from the CI run of that commit, and the top's
placement uses the flow settings of this commit. Memory timing rests on the
kit's typical-only macro views, so every timing figure is an estimate.

| target | limit | measured | run |
|---|---|---|---|
| context read latency at full request rate | 5 cycles | 5 | bench, all runs (`signoff run --only bench`) |
| device image, command to last beat | 499 cycles | 497 for the longest image at depth 16 (473 beats, every shadow full) | bench `test=workload` |
| bench run time, twelve runs | 40 s | 25.9 s | `signoff run signoff/qsr_top.toml --only bench` |
| mutants, all / control | 26 of 30, 14 of 20 | top 25, 19; slice 27, 17 | `runs/mutants.rst` |
| slice cells at synthesis | about 26,000 (estimate) | 44,273 at `SHADOW_DEPTH` 16 | `runs/slice_synth_depth.rst` |
| top cells at synthesis | about 17,000 (estimate) | 47,470 | `runs/top-early-constraints.rst` |
| slice utilisation | 54% | 54.2% at floorplan | `make slice-floorplan` |
| top free-area utilisation | 52% | 28.2% placed, at 11.232 um channels | run 21, `runs/top-global-route-strip.rst` |
| slice placed setup slack, slow corner, `func` | within 50 ps of the period | +5.9 ps, TNS 0 | `runs/slice-place-rtl-fixes.rst` |
| top placed setup slack, slow corner, `func` | within 50 ps of the period | -27.0 ps, TNS -0.23 ns | run 21, `runs/top-place-repair.rst` |
| SLVT share of cells | at most 35% | slice 9.4% after placement | `runs/slice-place-rtl-fixes.rst` |
| flops behind clock gates | at least 85% | slice 92.2%, top 97.4% | a Yosys count of the RTL before mapping, not yet a committed check |
| channels between slices | at most 12 um | 11.232 um | `runs/top-global-route-strip.rst` |
| top global route | no overflow | 10,845, nearly all at the staging register files | run 21, `runs/top-global-route-strip.rst` |

## Open items

Closed at this stage:

- The specification (`doc/interface.rst`), the plan with its floorplan and
  budgets (`doc/plan.rst`), and the review table (`doc/design_review.rst`).
- Murphi models of the record protocol and the context pipeline pass, and each
  of their 13 broken variants fails (`runs/model_check.rst`).
- The RTL passes all twelve bench runs at both levels, with every accepted
  context response at exactly 5 cycles.
- Both levels are placed on their designed floorplans within 50 ps of the
  period at the slow corner, with scan flops, clock gates, 5% OCV and 30 ps
  uncertainty: the slice at +5.9 ps and the top at -27.0 ps.
- No control output of the synthesised top is unknown after reset in a
  four-state simulation (`make xcheck`, `runs/xcheck.rst`).

Open, each with its figure in `signoff/pending`:

- The top's global route still overflows by 10,845, nearly all of it in the
  narrow channels of the staging register files; the strip itself routes at
  11.232 um channels, so the stream buses stay 512 bits wide (DR-09). On
  global-route parasitics the top is at -505.9 ps, where nets detour round
  the east staging group.
- The top reaches 28.2% of its free area against 52% (DR-08). The slices are
  larger than planned (44,000 cells against 26,000), and a 2 : 1 outline
  around a row of four of them, with 11.232 um channels, leaves about
  43,300 um2 free.
- The top's `shift` check of the placed database reads -2,437 ps from
  `scan_en` to the APB-domain crossing registers, through the one-cycle bound
  of the crossing; the shift constraints need an exception for `scan_en`.
- The top's mutant check catches 25 of 30 against 26. The survivors change no
  port value, or only power or latency that the interface leaves free.
- The beat CRC travels only on the AXI user signals, so an image stored in
  memory that drops them cannot be checked on restore (review case R2-2).
  Carrying the CRCs in the image needs about 29 more beats, which the
  499-cycle budget does not hold with the present fill and drain of 24 cycles.
- Clock trees, routing, GDS and the full sign-off run are not done yet.
- The Yosys front end dropped some writes whose left-hand index is a signal
  (`runs/frontend_index_writes.rst`). The RTL avoids the pattern, and the
  gate-level runs of the full sign-off are the check that covers it.

## Test command

```
make ci
```

It compares the project with its locked limits, checks that no file names
the withdrawn macro, runs the model tests, runs `signoff run --only
lock,design,bench,mutants` on both levels, takes the slice through global
placement and the top through synthesis, runs `signoff run --early` on both,
holds the slice's database and the flow settings to the floorplan and scan
targets, and runs the four-state check of the synthesised top. `.ci/run`
installs what it needs and calls it. On 15 cores it took 36 minutes for
commit d732490, against an aim of 20, mostly the two mutant checks and the
slice's timing-driven global placement. `make model` runs the Murphi models
(outside CI), and `make pictures` redraws the layout pictures in
`doc/pictures`.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
its built-in slang front end, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Icarus Verilog, KLayout, rumur (Debian) and pytest
(Debian's python3-pytest).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` our own macro models |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the floorplan, grid, placement and scan stages |
| `scripts/` | the withdrawn-macro check and the floorplan check |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | model tests; `tests/cases/` inputs that the project writes itself |
