Front end drops writes through a signal index
=============================================

Run: ``signoff run signoff/qsr_top.toml --only mutants`` on the RTL of
commit 10cf0db, whose testbench passed all twelve runs under Verilator.

Before any mutant is drawn, the check runs the bench on the RTL as Yosys reads
it (``read_slang``, ``proc``, ``flatten``). Ten of the twelve runs failed::

    error run: with no mutant on, run test=workload of qsr_tb does not pass on
    the RTL as Yosys reads it: BENCH FAIL cycle 5867: FUNCTION_STATE of
    function 1 is 0, expected 2

Synthesis uses the same front end, so the netlist would have carried the same
fault, and the gate-level runs would have failed much later.

Diagnosis
---------

We simulated each unit twice under Verilator, once as RTL and once as the
Yosys output, with the same random inputs and every flop starting at zero,
and compared the outputs cycle by cycle. Two units differed:

* ``qsr_seq``: the STOP write ``states[2*command_function +: 2] <=
  FUNCTION_STOPPING`` was lost (``function_state`` differed at cycle 41).
* ``qsr_msix``: ``beat[128*capture_slot +: 128] <= ram_read_data`` lost the
  vector of slot 2.

Both are writes whose left-hand index is a signal, in a clocked block that
also writes the whole vector elsewhere. Small test modules with the same
pattern were read correctly, so the trigger depends on the surrounding block.
We did not reduce it further.

Fix
---

The RTL never indexes the left-hand side of an assignment with a signal. Such
writes are decoded with a loop over constant indices (``qsr_seq``,
``qsr_msix``, ``qsr_merge``, ``qsr_shadow``, ``qsr_pack``). The comparison
then shows no difference on any of the five units, and the bench still passes
all twelve runs (device_image_cycles 492, context_latency_cycles 5).

The random comparison reaches little of the deeper state of ``qsr_shadow``
and ``qsr_pack``, so it is not a proof. The gate-level bench runs of the
sign-off are the check that covers the netlist.
