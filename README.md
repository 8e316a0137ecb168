# Zoukel-QSR

Zoukel-QSR is the queue-context save and restore engine of a migration-capable
SR-IOV NIC. It holds the contexts and in-flight DMA handles of 1024 queues in
four slices, tracks which queues have quiesced, keeps the doorbells and
completions that arrive while a queue is stopped, and streams the state of one
of 64 functions, or of the whole device, to host memory over a 512-bit AXI4
master at one beat per cycle. It is implemented on ASAP7 at 1.0 GHz as four
hardened copies of `qsr_slice` under the top `qsr_top`, with 30 SRAM macros.

The design is **not signed off**. This commit holds the trial netlist: the
specification, the RTL, the testbench and models, the constraints, and both
levels taken to placement. The open items are listed below and in
`signoff/pending`.

## Targets

| target | limit | measured | run |
|---|---|---|---|
| context read latency | 5 cycles | pending | bench `test=workload` |
| device image | < 500 cycles | pending | bench `test=workload` |
| slice cells | about 26,000 | pending | `make slice-synth` |
| top cells | about 17,000 | pending | `make top-synth` |
| slice utilisation | 54% | pending | `make slice-floorplan` |
| top free-area utilisation | 52% | pending | `make top-floorplan` |
| placed setup slack, slow corner | within 50 ps of the period | pending | `make slice-place` |

## Test command

```
make ci
```

It runs the lock comparison, the check that no file names the withdrawn
macro, the model tests, `signoff run --only lock,design,bench` on both levels,
the slice flow through global placement, `signoff run --early` on both
levels, and the floorplan check. `.ci/run` installs what it needs and calls
it. `make model` runs the Murphi models (outside CI), and `make signoff` runs
every level to GDS and the whole sign-off.

## Tools

The project needs the machine's `signoff` command (the sign-off), Yosys with
its built-in slang front end, OpenROAD and OpenROAD-flow-scripts with the
ASAP7 platform, Verilator, Icarus Verilog, KLayout, rumur (Debian) and pytest.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file; `rtl/models/` our own macro models |
| `tb/` | the self-checking top-level testbench |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the floorplan, grid, placement and scan stages |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | plan, interface, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |
| `tests/` | model tests; `tests/cases/` inputs that the project writes itself |
