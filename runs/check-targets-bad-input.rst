Target checks on good and broken inputs
=======================================

``scripts/check_targets.py`` holds each level to the targets that the
sign-off command does not measure: the SLVT share, the share of flops behind
clock gates, and the clock insertion and skew at the slow and fast corners. It
prints one line a target (name, measured, limit, verdict) and exits with 1 on
any failure, including a file or timing session that it cannot read or that
does not finish. Static IR drop is left to the sign-off command's ``ir``
check, which holds each level to its own share.

What is counted
---------------

* SLVT share: standard cells whose master ends in ``_SL``, over all standard
  cells of the level. Taps, fill, decap and antenna cells are left out, by
  their LEF class. They carry no logic, the kit has them in every flavour,
  and fill alone would let the free area set the share. Macros, and the slices
  at the top, are not standard cells. Each level is held to 35% on its own,
  which also holds the whole design to it.
* Gated flops: a flop counts when its ``CLK`` pin is reached from the ``GCLK``
  output of an ICG through buffers and inverters only, traced net by net in
  the database. A flop below a fine gate that itself hangs below the root gate
  counts once. Clock gates and latches are not flops.
* Insertion and skew: one OpenROAD session for each level and corner
  (``scripts/check_clocks.tcl``), with the level's Liberty, its func SDC, the
  sign-off run's ``layout/final.odb`` and SPEF, and propagated clocks. The
  sessions run two at a time, two threads each, beside the counts, and one
  that has not ended after 30 minutes is stopped and fails. Every loaded
  driver must be fully annotated from the SPEF, or the line
  ``parasitics/LEVEL/CORNER`` fails. Insertion is the latest rising arrival
  at a flop's clock pin, skew the spread of those arrivals. Macro and slice
  clock pins are left out, since the tree balances them apart. Only the slice
  has an insertion limit (250 ps at the slow corner). Skew and the other
  insertions have no target, so they are printed for the record and fail only
  when they cannot be measured. The same session gives the worst setup slack
  at the clock gate enables, which DR-11 asks for once the tree is built.

First runs, on placed databases
-------------------------------

These runs came before any routed database. The script then also summed the
IR drop of both levels, read from the sign-off reports, and could estimate
the wires from placement. Both parts were removed for run 64 (below). Every
run used ``--threads 2``. The wires were estimated from placement
(``--spef LEVEL:CORNER none``) and the IR figures came from hand-written
reports, since no sign-off run with ``ir`` existed yet::

   openroad -exit -no_init -python scripts/check_targets.py --log-dir LOGS --threads 2 \
     --odb qsr_slice build/flow/qsr_slice/3_place.odb --odb qsr_top build/flow/qsr_top/3_place.odb \
     --sdc qsr_slice constraints/qsr_slice.func.sdc --sdc qsr_top constraints/qsr_top.func.sdc \
     --libs slow 'SS CELLS' --libs fast 'FF CELLS' --libs qsr_slice:slow 'SLICE MACROS' ... \
     --spef qsr_slice:slow none ... --report qsr_slice SLICE.json --report qsr_top TOP.json

On the placed databases both levels pass the counts::

   slvt_share/qsr_slice                             9.4%      35% PASS  4418 of 46928 standard cells; 2063 taps, fill and decap left out
   gated_flops/qsr_slice                           92.2%      85% PASS  6976 of 7565 flops below 377 gates; 0 latches left out
   slvt_share/qsr_top                               8.8%      35% PASS  4472 of 50989 standard cells; 7621 taps, fill and decap left out
   gated_flops/qsr_top                             97.4%      85% PASS  8945 of 9186 flops below 21 gates; 0 latches left out

Without a tree each gate drives its flops straight, so the insertion is tens
of nanoseconds and fails, as it should. On the slice's first clock tree
(``4_cts.odb``) the figures are real, and the slice misses its budget by a
factor of two::

   clock_insertion/qsr_slice/core_clk/slow       518.6ps    250ps FAIL  mean 466.4 ps over 7565 flops; parasitics estimated from placement
   clock_skew/qsr_slice/core_clk/slow             83.1ps        - PASS  parasitics estimated from placement
   gate_enable_setup/qsr_slice/slow              -10.0ps      0ps FAIL  parasitics estimated from placement
   clock_insertion/qsr_slice/core_clk/fast       352.2ps        - PASS  mean 306.4 ps over 7565 flops; parasitics estimated from placement

Broken inputs
-------------

We broke a copy of that clock tree database in a scratch OpenROAD session:
every second logic cell with an ``_SL`` twin was swapped to it (17,325 cells),
and the flops below every third clock gate (1,862) were moved onto the
``core_clk`` port net. The top's report was edited so that its ``VDD`` drop
read 2.2%::

   slvt_share/qsr_slice                            42.4%      35% FAIL  24148 of 57006 standard cells; 2063 taps, fill and decap left out
   gated_flops/qsr_slice                           67.6%      85% FAIL  5114 of 7565 flops below 377 gates; 0 latches left out
   clock_insertion/qsr_slice/core_clk/slow      4849.4ps    250ps FAIL  mean 4203.7 ps over 7565 flops; parasitics estimated from placement
   gate_enable_setup/qsr_slice/slow            -1604.9ps      0ps FAIL  parasitics estimated from placement
   ir_drop_sum/VDD                                2.620%     2.5% FAIL  qsr_slice 0.420%, qsr_top 2.200%
   check_targets: 5 failed (slvt_share/qsr_slice, gated_flops/qsr_slice, clock_insertion/qsr_slice/core_clk/slow, gate_enable_setup/qsr_slice/slow, ir_drop_sum/VDD)

Missing and unreadable inputs fail too::

   slvt_share/qsr_slice                                -        - FAIL  cannot read .../no_such.odb
   clock_insertion/qsr_slice/slow                      -        - FAIL  missing .../no_such.odb, .../no_such.spef
   ir_drop/qsr_top                                     -        - FAIL  ...: drop/VSS gives no drop: 'VSS is not in one piece; see the check grid'
   ir_drop/qsr_top                                     -        - FAIL  ...: the report has no check ir
   ir_drop_sum/VSS                                     -        - FAIL  no figure at qsr_slice

.. list-table::
   :header-rows: 1

   * - input
     - failed lines
     - exit
   * - placed databases, estimated wires, passing reports
     - 3 (insertion and gate enables, no tree)
     - 1
   * - slice clock tree database
     - 2 (insertion 518.6 ps, gate enable -10.0 ps)
     - 1
   * - broken copy and a top drop of 2.2%
     - 5
     - 1
   * - missing database, SPEF and report, report without ``ir``
     - every line that needs them
     - 1

Run 64
------

Run 64's first pass ran the four timing sessions one after the other, on the
flow's ``final/6_final.odb``. The top's slow session took about 10 minutes
and its fast session had not ended after more than 20, nearly all of it in
the annotation count. That count looked up each unannotated driver with
``get_pins NAME``, which takes the name as a pattern, so the brackets of a
name such as ``u_seq.read_address[23]$_DFFE_PP_/D`` made every lookup a
search of the whole design. The script now looks names up exactly
(``sta::find_pin``, and ``sta::find_net`` for ports), runs the sessions two
at a time beside the counts, and reads the sign-off run's own
``layout/final.odb``, whose names are those of its SPEF. The IR part is gone,
since the sign-off command's ``ir`` check already holds each level to its
share::

   make check-targets CHECK_FLOW=RUN64/flow CHECK_SIGNOFF=RUN64/signoff

   slvt_share/qsr_slice                            14.3%      35% PASS  7976 of 55588 standard cells; 303670 taps, fill and decap left out
   gated_flops/qsr_slice                           99.5%      85% PASS  7278 of 7312 flops below 383 gates; 0 latches left out
   slvt_share/qsr_top                              13.9%      35% PASS  10292 of 73891 standard cells; 2991118 taps, fill and decap left out
   gated_flops/qsr_top                             97.4%      85% PASS  8973 of 9214 flops below 21 gates; 0 latches left out
   clock session qsr_top/slow ended after 1.6 min
   clock session qsr_top/fast ended after 1.6 min
   clock session qsr_slice/fast ended after 1.1 min
   clock session qsr_slice/slow ended after 1.1 min
   clock_insertion/qsr_slice/core_clk/slow       506.4ps    250ps FAIL  mean 420.9 ps over 7312 flops
   clock_skew/qsr_slice/core_clk/slow            112.9ps        - PASS  from 393.5 ps
   gate_enable_setup/qsr_slice/slow              -56.1ps      0ps FAIL
   clock_insertion/qsr_slice/core_clk/fast       356.7ps        - PASS  mean 281.2 ps over 7312 flops
   clock_skew/qsr_slice/core_clk/fast             99.3ps        - PASS  from 257.4 ps
   clock_insertion/qsr_top/core_clk/slow         809.6ps        - PASS  mean 719.1 ps over 9046 flops
   clock_skew/qsr_top/core_clk/slow              112.5ps        - PASS  from 697.1 ps
   clock_insertion/qsr_top/apb_clk/slow          247.3ps        - PASS  mean 175.4 ps over 168 flops
   clock_skew/qsr_top/apb_clk/slow                86.7ps        - PASS  from 160.6 ps
   gate_enable_setup/qsr_top/slow               -296.2ps      0ps FAIL
   clock_insertion/qsr_top/core_clk/fast         552.7ps        - PASS  mean 470.4 ps over 9046 flops
   clock_skew/qsr_top/core_clk/fast               97.7ps        - PASS  from 454.9 ps
   clock_insertion/qsr_top/apb_clk/fast          194.6ps        - PASS  mean 123.4 ps over 168 flops
   clock_skew/qsr_top/apb_clk/fast                86.6ps        - PASS  from 108.0 ps
   check_targets: 3 failed (clock_insertion/qsr_slice/core_clk/slow, gate_enable_setup/qsr_slice/slow, gate_enable_setup/qsr_top/slow)

Every loaded driver was annotated at both levels and corners, so no
``parasitics`` line failed. The whole target took 2 min 46 s on a loaded
machine (load average about 15), against more than 30 minutes before. The
slow-corner figures equal those of the first pass.

.. list-table:: Run 64, time of the top's timing sessions
   :header-rows: 1

   * - session
     - before
     - after
   * - top, slow
     - about 10 min
     - 1.6 min
   * - top, fast
     - not ended after 20 min
     - 1.6 min
   * - whole check
     - not ended at landing
     - 2 min 46 s

Two broken inputs exercised the new parts. Each exited with 1:

* the slice's SPEF given as the top's: ``parasitics/qsr_top/slow FAIL 27265
  loaded drivers have no parasitics and 49435 have them for some loads only``
  (the insertion lines printed beside it come from wrong wires and do not
  count);
* the slice alone with ``--timeout 20``: ``clock_insertion/qsr_slice/slow
  FAIL no result within 20 s``.

Open points
-----------

* The insertion check has not been seen to pass, since no slice tree meets
  250 ps yet.
* The top's flops are counted with their own tree only. Whether the top's
  tree clocks each slice pin early by the slice's insertion is read by flat
  timing (``runs/flat-timing.rst``).
