Slice port registers behind clock gates, and a late save_ready
=============================================================

Two changes to the slice RTL follow from the layout and power runs. The
E0 port registers and the record input slots, which sat on the ungated
branch and captured every cycle, are now behind clock gates of their own.
The save stream's output order in ``qsr_pack`` now forms its next state for
both outcomes of ``take`` from registers and lets ``take`` select at the
registers, so that ``save_ready`` arrives at the end of the path. The
function at every port is unchanged.

Idle power
----------

``runs/idle-power.rst`` measured the standard cells' idle power at 16.02% of
full-rate save power, against the specification's 15%. Of the 3.572 mW idle,
3.359 mW was in the slices, and nearly all of it was the clock of three
register groups that capture on the ungated branch:

.. list-table::
   :header-rows: 1

   * - register group (each slice)
     - flops
     - idle before, four slices (mW)
     - gate and enable
   * - ``u_ctx_bank.request_select`` (``e0_select``)
     - 256
     - 1.256
     - ``u_request_gate``, ``reset | ctx_req_valid``
   * - ``u_ctx_bank.e0_data``, ``e0_op``, ``e0_queue``
     - 139
     - 0.628 (``e0_data``)
     - ``u_request_gate``
   * - ``u_shadow.g_input`` slots
     - 160
     - 0.823 (with the 8 pointer and fill flops)
     - ``g_place[*].u_slot_gate``, the slot's write

The E0 gate follows the rule of the other gates and includes the
synchronised reset. Its registers are read only under ``e0_valid`` or a valid
or enable that follows from it (the S1 decision, the macro and descriptor
controls, the quiesce lookups and count writes, the shadow's act stage and
the S2 to S4 tags). ``e0_valid`` is set only at an edge where
``ctx_req_valid`` opened the gate, so every value that is used is the one
that the ungated register held. One case needs no action. The context and
descriptor address and write data registers load from E0 during reset, but
the same reset clears the macro enables, and these registers are loaded
again at every edge that sets an enable.

Each record slot gets its own gate, opened by exactly its old load condition
(``push`` with the write pointer on that slot), so it holds the same value in
every cycle as before. The slots have no reset, and their gates have no reset
term. The slot register is now ``g_input[*].g_place[*].stored``, and the
names ``request_select``, ``e0_data`` and ``g_input`` are kept.

Late save_ready
---------------

After the clock tree of run 33 the slice met setup by +0.1 ps, on a path
from the ``save_ready`` input (half the cycle in the slice's budget) through
``beat_ready``, ``take``, the adder on ``out_index`` and the comparisons on
its sum into ``u_pack.select_entry[*]``, ``select_state``,
``select_records`` and the enable of ``u_pack.u_save_gate``. Run 35, with
the north pins spread over the whole edge, missed it by 52.4 ps after the
tree (``u_pack.select_entry[1]``). The first
placed slice already showed this path at 13 cells and -63 ps before repair
(``runs/slice-place-timing.rst``).

``out_index_next``, ``select_entry_next``, ``select_records_next``,
``select_state_next``, ``select_beat_next``, ``entry_busy_next`` and
``entry_complete_next`` are now two-entry arrays indexed by ``take``, each
entry formed from registers alone in ``g_take``. The registers take
``[take]``, so ``save_ready`` reaches them through ``take`` and one
multiplexer. The save gate's enable was already ``reset | take`` and is
unchanged.

On the synthesised slice the deepest path from ``save_ready`` has 6 cells
instead of 11. The counts are the most cells on any path from the
port to each register group, buffers included, in netlists built by
``make slice-synth`` from the RTL of commit b5fed33 and from this RTL:

.. list-table::
   :header-rows: 1

   * - endpoint in ``u_pack``
     - cells before
     - cells after
   * - ``select_entry[*]``
     - 11
     - 6
   * - ``select_state``, ``select_beat[*]``
     - 10
     - 6
   * - ``select_records``
     - 10
     - 4
   * - ``out_index[*]``
     - 6
     - 5
   * - ``entry_busy[*]``, ``entry_complete[*]``
     - 4
     - 4
   * - ``u_save_gate`` enable
     - 3
     - 3

We proved the new ``qsr_pack`` equal to the old one with Yosys
(``equiv_make``, ``equiv_simple -seq 2``, ``equiv_induct -seq 2``). All
8,118 equivalence points were proven. As a check of the method, a copy with
``out_index + 2`` for a taken beat failed it with 15 points unproven.

Results
-------

Bench and coverage ran as in the Makefile's ``bench`` target, with the
checks ``lock,design,bench,coverage`` and output folders of their own
(``build/signoff/qsr_slice.rtl2``, ``build/signoff/qsr_top.rtl``). The top's
run and the mutant check (``signoff run signoff/qsr_slice.toml --only
mutants``) used the RTL before a last edit of ``qsr_pack`` that removed an
alias signal, whose name the synthesised ``select_entry`` register had
taken. The proof above covers both versions, and the slice's run used the
final RTL.

.. list-table::
   :header-rows: 1

   * - level
     - design
     - bench
     - coverage, lines and branches
     - figures
   * - ``qsr_slice``
     - PASS, 14 items
     - PASS, 15 items, 12 runs
     - 100% (802 of 802), 100% (329 of 329)
     - latency 5 cycles, device image 497 cycles
   * - ``qsr_top``
     - PASS, 14 items
     - PASS, 16 items, 12 runs
     - 97.987%, 98.322%
     - latency 5 cycles, device image 497 cycles

The mutant check passed with 27 of 30 caught over all modules (bar 26) and 17
of 20 in control logic (bar 14), the same as the last slice run in
``runs/mutants.rst``. None of the six survivors lies in the changed lines.

``make slice-synth`` and ``make top-netlist`` built both netlists from this
RTL, and ``scripts/idle_power.sh`` measured them as ``runs/idle-power.rst``
describes, on the same windows of the workload run (idle 6,169 to 6,769 ns,
save 6,778 to 7,274 ns). The top's RTL is unchanged and its netlist has the
same 48,117 cells as before. Gated flops were counted on both synthesised
slices by tracing each flop's clock pin to the gate that drives it. The count
before is also what ``scripts/check_targets.py`` found on the placed
database.

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - slice cells at synthesis
     - 44,273
     - 43,885
   * - slice flops behind a clock gate
     - 6,976 of 7,565 (92.2%), 377 gates
     - 7,531 of 7,565 (99.6%), 382 gates
   * - idle standard-cell power (mW)
     - 3.572
     - 0.863
   * - full-rate save power (mW)
     - 22.294
     - 19.505
   * - idle / save
     - 16.02% (FAIL)
     - 4.42% (PASS)

The idle run ended with::

    leaf instances total      223653
    idle.activity: 796762 of 796762 pins annotated (100.0%) over 600 ns
    idle standard-cell power 0.863 mW
    save standard-cell power 19.505 mW
    FIGURE idle_to_save_pct 4.42
    IDLE POWER PASS: idle is 4.42% of full-rate save, within 15%

Each slice now spends 0.162 mW idle, mostly leakage of its logic cells
(0.117 mW). The record input group fell from 0.206 mW a slice to 0.011 mW,
and ``request_select`` and ``e0_data`` to 0.1 uW or less. The save power also
fell, because the same flops no longer take the clock during a save either.
The slice has 388 fewer cells at synthesis, in part because the record
slots no longer need a hold multiplexer on each bit, and stays under its
ceiling of 52,000. The 34 flops left on the ungated branch are the
registered sequencer inputs, ``reset``, ``e0_valid``, ``ctx_req_ready``, the
input pointers, fill counts and ready flags, and the three status levels to
the sequencer.

Open points
-----------

- No layout has been built from this RTL, so neither the save_ready path nor
  the new gate enables have been timed. The E0 gate's enable comes from
  ``ctx_req_valid`` and the slot gates' enables from ``doorbell_valid`` and
  ``completion_valid``, each with half the cycle in the budget, and a gate's
  clock pin sits ahead of its flops in the tree.
- The E0 registers now see the clock one gate later than before. This adds
  to the hold requirement on the ``ctx_req_*`` inputs and changes the
  insertion that the top's tree balances against at the slice's port
  registers. Neither was measured.
- The idle figure rests on synthesised netlists with ideal clocks and no
  parasitics. With the slice's clock tree the ratio rose by about three
  points in ``runs/idle-power.rst``, and that netlist was not measured again.
- The plan's rule that every gate enable includes the synchronised reset
  does not hold for the slot gates, whose flops have no reset.
- The lock check was not applicable in this checkout, so the locked limits
  were not compared.
- The top's coverage, the gate-level checks of the sign-off command and the
  four-state check were not run on this RTL.
