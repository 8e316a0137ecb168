Target checks on good and broken inputs
=======================================

``scripts/check_targets.py`` holds each level to the targets that the
sign-off command does not measure: the SLVT share, the share of flops behind
clock gates, the clock insertion and skew at the slow and fast corners, and the
static IR drop of each rail summed over the two levels. It prints one line a
target (name, measured, limit, verdict) and exits with 1 on any failure,
including a file, report section or timing session that it cannot read.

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
* Insertion and skew: one OpenROAD session a corner and level
  (``scripts/check_clocks.tcl``), with the level's Liberty, its func SDC, the
  sign-off run's SPEF and propagated clocks. Every loaded driver must be fully
  annotated from the SPEF, or the line ``parasitics/LEVEL/CORNER`` fails. Insertion is the latest rising
  arrival at a flop's clock pin, skew the spread of those arrivals. Macro and
  slice clock pins are left out, since the tree balances them apart. Only the
  slice has an insertion limit (250 ps at the slow corner). Skew and the other
  insertions have no target, so they are printed for the record and fail only
  when they cannot be measured. The same session gives the worst setup slack
  at the clock gate enables, which DR-11 asks for once the tree is built.
* IR drop: the ``drop/NET`` items of the ``ir`` check in each level's
  ``report.json``, summed by rail and held to 2.5%. A report without the
  check, an item without a figure, or a rail that one level lacks fails.

Runs
----

Every run used ``--threads 2``. The databases are not routed yet, so the wires
were estimated from placement (``--spef LEVEL:CORNER none``) and the IR figures
came from hand-written reports, since no sign-off run with ``ir`` exists yet::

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

Open points
-----------

* No sign-off run has extracted a SPEF yet. The SPEF branch of
  ``check_clocks.tcl`` has read one written by ``estimate_parasitics
  -placement -spef_file`` from the placed slice. It gave the same insertion as
  the estimate in the session, and failed the line ``parasitics/qsr_slice/slow``
  because 199 scan enable leaf nets were only partly annotated: each has the
  name of its buffer, so the reader takes the net's inner nodes for pins of
  that buffer (warning 1652). The flow has to name the two apart.
* The insertion check has not been seen to pass, since no slice tree meets
  250 ps yet.
* The locked shares (0.5% and 2.0%) add up to exactly 2.5%, so the sum can only
  fail when a level already misses its own share, for example while its
  ``ir`` item is listed as pending.
