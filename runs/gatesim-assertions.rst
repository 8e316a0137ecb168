Merge assertions before the first reset
======================================

The sign-off of run 110's slice failed its gate-level check on all 24 runs.
The check runs the top's bench with the slices as netlists, from three
random starts and from all ones, and every run stopped three cycles in::

   FAIL  gatesim      0 of 24 items passed, 1577 s
         fail synth/test=workload: fails from ones: %Error: qsr_merge.sv:544: Assertion failed in qsr_tb.dut.u_merge: 'assert' failed.

   bench cycle 0: test workload, seed 1
   [3000] %Error: qsr_merge.sv:544: Assertion failed in qsr_tb.dut.u_merge: 'assert' failed.

Line 544 is ``accept |-> !save_run``, one of the three assertions that came
with the shared buses and the ``restore_mode`` copies after the RTL freeze.
Each was disabled only while ``reset`` was high. The top's reset reaches
``u_merge`` through a two-flop synchroniser and a register, so from all ones
``reset`` reads 0 for the first three cycles, while every register of the
merge still holds 1, and ``accept`` and ``save_run`` were both high. The
earlier sign-off runs of the slice (runs 64 to 68) came before these
assertions, and the RTL bench does not start from all ones, so neither saw it.

The design is not at fault: nothing the block does before its first reset
is defined. The assertions now wait until a reset has written a 32-bit
signature (``checks_armed`` in ``rtl/qsr_merge.sv``), which only they read.
A random start matches it with a chance of one in 2^32. Yosys reads the RTL
without assertions and removes the register, and the synthesised top has
the same 10,211 flops with and without it (``make do-top-netlist`` into a
scratch folder).

.. list-table::
   :header-rows: 1

   * - check
     - before (commit c3bf252)
     - after (commit 6170bb6)
   * - gatesim, run 110's synthesised and final slice netlists
     - 0 of 24
     - 24 of 24 (``signoff run signoff/qsr_slice.toml --only gatesim``)
   * - top bench, 16 items
     - pass
     - pass
   * - top coverage
     - pass
     - pass
   * - top mutants, all and control
     - 26 of 30, 18 of 20
     - 26 of 30, 18 of 20, the same six survivors (``runs/mutants.rst``)

Not run
-------

* The whole sign-off of either level was not run again on the new RTL.
  Only the groups in the table were.
* The top's gate-level runs were not run, since no top netlist of the
  current floorplan is final.
