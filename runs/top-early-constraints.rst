Top constraints, first early check
==================================

The top's netlist (47,470 cells, the four slices as black boxes) was judged
with ``signoff run signoff/qsr_top.toml --early build/flow/qsr_top/results/1_synth.v``.
It failed in ``sdc`` and ``constrained``::

   fail read/func: constraints/qsr_top.func.sdc:63: port 'scan_in\[1?[0-9]\]' not found
   fail input_delay/func: 16 inputs have no set_input_delay: scan_in[0], scan_in[10], ...
   fail driver/func: core_clk, core_rst_n, scan_in[0] and 15 more: driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
   fail input_delay/shift: apb_paddr[10], ... no [[timing.port]] gives input_ns (the SDC has [0, 1.8] ns as written at SS)

Cause
-----

* The core scan pins were selected with ``get_ports -regexp``. Sign-off reads
  the SDC with plain patterns, so the pattern matched nothing and sixteen scan
  inputs were left without a delay.
* The specification's port budgets cover the functional ports in ``func`` and
  the scan ports in ``shift``. The SDC also constrains the functional ports in
  ``shift``, the idle scan ports in ``func``, and gives the clocks and resets a
  driver, and none of those had a budget to be held to.

Fix
---

* The SDCs list the twenty core chains by number.
* ``signoff/qsr_top.toml`` gives the functional ports their ``func`` budgets in
  ``shift`` as well, the scan ports 500 ps in ``func``, and every other port the
  specification's driver and load. The APB scan chain's ``func`` budget was
  lowered from 1.8 ns to 500 ps to match.

.. list-table::
   :header-rows: 1

   * - run
     - sdc
     - constrained
     - exceptions
     - verdict
   * - before
     - 15 of 23
     - 10 of 12
     - not reached
     - FAIL
   * - after
     - pass
     - pass
     - pass
     - PARTIAL (the best an early run gives)

Not judged here: paths into and out of the slices, which have no Liberty view
in an early run of the netlist.
