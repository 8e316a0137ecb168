Scan shift through every chain
==============================

Every flop is an SDFH after the scan swap, and its only output is QN, so each
stage inverts the shifted bit. ``scripts/scan_shift.sh`` checks all 21 chains
at the ports of ``qsr_top``, 16 of them through the four slices, on gate-level
netlists of the top and the slice. A database given instead of a netlist is
written out with ``write_verilog`` first.

The check has two parts:

* ``scripts/scan_shift.py`` traces each chain back from ``scan_out[N]``
  through buffers, inverters, scan flops (QN to SI) and the slice's own chains
  until it reaches ``scan_in[N]``. It fails on a chain that ends anywhere else,
  on a scan flop that is on no chain or on two, on a flop that is not a scan
  flop, on a chain with flops of two clocks, and on a length that differs from
  the flow log's ``scan: chain N on CLOCK has M flops``. It writes each chain's
  length, inversion and clock for the testbench.
* ``tb/qsr_scan_tb.sv`` runs the netlists in four-state Icarus with the kit's
  cell models, holding ``test_mode`` and ``scan_en`` at 1, the resets asserted
  and every other input at 0. It shifts one clock domain at a time at 100 MHz
  with the other clock stopped. Each chain gets 64 zeros and then 256 bits of
  its own pseudo-random sequence, the first of them a 1. From the cycle where
  the first zero must appear, ``scan_out`` is compared bit by bit with the
  input delayed by exactly the chain's length and inverted once per stage. An
  unknown value counts as a mismatch, so a chain that holds X after the flush
  fails, and a pattern that arrives early fails on its first bit.

The script exits with 1 when the trace or the simulation fails, when a netlist
is missing, on a compile error, on a crash of the simulator, and when the run
takes longer than ``SCAN_SHIFT_TIMEOUT`` (3,600 s by default).

Run on the placed databases
---------------------------

::

   scripts/scan_shift.sh --top-log build/flow/qsr_top/logs/3_1_global_place.log \
     --slice-log build/flow/qsr_slice/logs/3_1_global_place.log \
     build/h_scan/placed build/flow/qsr_top/3_place.odb build/flow/qsr_slice/3_place.odb

The top is the placed database of run 21 in ``runs/runs.rst``, and the slice
is a newer placement with 7,565 scan flops. The top's database was linked
against the views of an earlier slice. That has no effect here, because the
slice enters the simulation as its own netlist and only the port names must
match.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
     - inversion
   * - 0, 1, 2 (and 4 to 6, 8 to 10, 12 to 14)
     - ``core_clk``
     - 1,891 each, through slice chains 0 to 2
     - yes
   * - 3 (and 7, 11, 15)
     - ``core_clk``
     - 1,892, through slice chain 3
     - no
   * - 16, 18
     - ``core_clk``
     - 2,254
     - no
   * - 17, 19
     - ``core_clk``
     - 2,255
     - yes
   * - 20
     - ``apb_clk``
     - 168
     - no

The lengths agree with the flow logs, and every scan flop of both levels is on
exactly one chain (4 x 7,565 in the slices and 9,186 in the top).

::

   scan_shift: chain 3 on core_clk: 1892 flops, inversion 0, 256 pattern bits back after exactly 1892 cycles
   scan_shift: chain 17 on core_clk: 2255 flops, inversion 1, 256 pattern bits back after exactly 2255 cycles
   scan_shift: chain 20 on apb_clk: 168 flops, inversion 0, 256 pattern bits back after exactly 168 cycles
   SCAN SHIFT PASS: 21 chains, 3063 shift cycles at 100 MHz

The run takes 12 min 12 s on one thread, nearly all of it in the simulation
(2,575 ``core_clk`` cycles and 488 ``apb_clk`` cycles). The trace takes about
15 s and the compile about 1 min. The two runs on bad inputs below took
11 min 21 s each.

Bad inputs
----------

We broke copies of the placed netlists in two ways.

In the slice netlist, the SI of ``u_ctx_bank.e0_data[65]`` was moved from the
QN of ``u_ctx_bank.e0_data[91]`` to the QN of the flop before it, so slice
chain 1 skips one flop. The run was held to the chain table of the good
netlists with ``--chains``, so that the simulation runs as well as the trace::

   scan_shift: qsr_slice: scan flop u_ctx_bank.e0_data[91]$_DFF_P_ is on no chain
   scan_shift: qsr_slice chain 1: 1890 flops traced, log says ('core_clk', 1891)
   SCAN SHIFT FAIL: 3 chain problems in the netlists
   scan_shift: chain 1 cycle 1890 scan_out is 0, expected 1
   scan_shift: chain 1 on core_clk: 559 mismatches over 685 checked cycles, the pattern fits 1890 stages with inversion 0 against 1891 expected
   SCAN SHIFT FAIL: 4 of 21 chains, 2232 mismatches

Chains 5, 9 and 13 fail in the same way, since every slice runs the same
netlist. In the top netlist, the SE pin of ``u_apb_regs.paddr_q[8]`` on chain
20 was tied to 0. The chain is intact as wiring, so the trace passes and only
the simulation finds it::

   scan_shift: chain 20 cycle 167 scan_out is 1, expected 0
   scan_shift: chain 20 on apb_clk: 195 mismatches over 321 checked cycles, the pattern fits no length
   SCAN SHIFT FAIL: 1 of 21 chains, 195 mismatches

.. list-table::
   :header-rows: 1

   * - netlists
     - trace
     - simulation
     - exit
   * - placed top and slice
     - pass
     - 21 of 21 chains pass
     - 0
   * - slice with one flop bypassed
     - 3 problems
     - chains 1, 5, 9, 13 fail
     - 1
   * - top with one SE tied to 0
     - pass
     - chain 20 fails
     - 1
   * - no netlist at the path given
     - not run
     - not run
     - 1
   * - ``SCAN_SHIFT_TIMEOUT=30``
     - pass
     - stopped, ``no result within 30 s``
     - 1

The first attempt on the placed netlists stopped at compile, because the scan
step gives each ``scan_en`` leaf buffer the name of its net
(``scan_enable_leaf_12`` is both a wire and a ``BUFx6f_ASAP7_75t_R`` in one
module), which Verilog does not allow. The script renames such instances in
its own copy of the netlists and reports how many (199 in the slice, 292 in
the top). The fix belongs in the scan step.

Limits of the check
-------------------

* The models have no timing. Flop outputs get 50 ps of clock-to-output delay
  in the run-time copy of the cell models, because with zero delay a flop
  behind a clock gate would see its neighbour's new value in the same edge.
  Hold and setup of the shift paths are left to the timer's ``shift`` mode.
* Two flops swapped within one chain give the same length and inversion, so a
  shift cannot see them. Only capture patterns would.
* Capture (``scan_en`` low for one cycle) is not simulated.
* ``test_mode`` reaches the slice ports but drives no logic in either level,
  so the run does not depend on it. The clock gates open for ``scan_en``.
* The run above used the placed databases.

Final netlists (runs 61 and 62)
-------------------------------

``make scan-shift EARLY_VIEWS=1`` on the final netlists of run 61 (slice,
after its ECO stage) and run 62 (top), with their clock trees and hold
buffers:

::

   scan_shift: chain 20 on apb_clk: 168 flops, inversion 0, 256 pattern bits back after exactly 168 cycles
   SCAN SHIFT PASS: 21 chains, 3070 shift cycles at 100 MHz

The top of run 62 was built on early slice views, and its netlist joins the
slices' final netlist of run 61; the shift does not depend on the views.

On run 64's final netlists, with the recipe of ``make scan-shift`` run
directly on the built databases, all 21 chains shifted through in 3,070
cycles and the check passed. The recipe now needs only the final netlists to
exist, so ``make scan-shift CHECK_FLOW=RUN64/flow`` ran it on the same
netlists without starting the flow, and passed again in 9 min 18 s
(7 min 25 s for the script alone on a less loaded machine)::

   SCAN SHIFT PASS: 21 chains, 3070 shift cycles at 100 MHz
