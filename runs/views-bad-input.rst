Hand-off views on a good and a missing database
===============================================

``make views`` gathers each level's GDS, abstract, timing views, netlist,
SPEF and SDC under ``build/views/LEVEL/``. Each level is one stage, which
reruns when the content of its inputs changes. The top's timing views
(``top-abstract``) and its SDC are written with the slice's views from
``build/views/qsr_slice/``.

Setup
-----

We built the views from existing final databases, without running the flow:
the routed slice of run 68 and the top of run 64, copied into a build folder
of their own. Their stage hashes were recorded from other commits, so a plain
``make views`` would have rebuilt both levels from the floorplan. We
therefore held the flow's stages back with make's ``-o`` option, so that only
the view stages ran::

   make slice-views -o slice-abstract THREADS=3
   make top-abstract -o top-final -o slice-views THREADS=3
   make views -o slice-abstract -o top-abstract THREADS=3

The slice's Liberty views and LEF are those that ``do-slice-abstract`` wrote
for run 68 from the same final database. Its recipe now comes from the same
definition as the top's, and ``make -n`` prints the same commands as before.

Good input
----------

Every file was written, and each stage recorded its hash. The top's three
view sessions took 1.5 to 2 minutes each, and each SDC session about 2
minutes. A second ``make views`` found both stages unchanged in 2 s. After
a change to a comment in ``flow/scripts/view_sdc.tcl`` both stages ran again
(6 min 43 s for the two levels) and wrote byte-identical SDC files.

.. list-table::
   :header-rows: 1

   * - level
     - GDS (MB)
     - LEF (kB)
     - Liberty, each (kB)
     - netlist (MB)
     - SPEF, each (MB)
     - SDC func, shift (kB)
   * - ``qsr_slice`` (run 68)
     - 120.5
     - 162
     - 790 to 792
     - 7.1
     - 146.5
     - 459, 412
   * - ``qsr_top`` (run 64)
     - 486.1
     - 450
     - 2,324 to 2,332
     - 8.4
     - 249.0
     - 1,195, 1,321

The clock to output of ``m_axi_wvalid`` at the smallest load reads 624 ps in
the fast view, 764 ps in the typical view and 1,030 ps in the slow view, so
each view has its own corner. Each written SDC keeps its mode's case analysis
(``scan_en`` and ``test_mode`` at 0 in ``func`` and at 1 in ``shift``), the
derates, the driving cells and the exceptions, and names the reference
register of each port delay.

Missing database
----------------

We moved the top's ``final/6_final.odb`` aside and ran ``make views`` as
above::

   build/views/qsr_slice/qsr_slice.shift.sdc: inputs unchanged
   stage: input build/flow/qsr_top/final/6_final.odb is missing
   [ERROR ORD-0007] build/flow/qsr_top/final/6_final.odb does not exist.
   Error: view_sdc.tcl, 10 ORD-0007
   make[1]: *** [flow/flow.mk:355: do-top-views] Error 1
   make: *** [flow/flow.mk:352: top-views] Error 2
   exit 2

The stage removed the top's old views first, so no SDC was left behind, and
it recorded no hash. With the database back, ``make views`` wrote the top's
views again in 4 minutes and exited with 0.

.. list-table::
   :header-rows: 1

   * - input
     - ``make views``
     - top's SDC files
   * - complete
     - exit 0
     - written
   * - top's final database missing
     - exit 2
     - removed, stage not recorded
   * - database restored
     - exit 0
     - written again

Top sign-off on the hand-off views
----------------------------------

``signoff run signoff/qsr_top.toml --only lock,design,macros`` read the
slice's LEF, Liberty and GDS from ``build/views/qsr_slice/``. Design passed,
and lock was not applicable in this checkout. Macros failed::

   FAIL  macros       14 of 15 items passed, 650 s
           fail lef/qsr_slice: 624 differences from the LEF that the layout was made with: pin completion_data[0], ...

The top of run 64 was placed against run 64's slice, and run 68's slice has
624 of its 961 pins elsewhere (``completion_data[0]`` moved from x = 42.336
to 37.872 um on the north edge). The check therefore does what it should. The
pair in this test is not consistent, and the top must be rebuilt on the
slice that it is handed over with, as ``make signoff`` does.

Not checked
-----------

* ``make views`` without ``-o``, which would have rebuilt both levels.
* The written SDC files were not read back by another timer.
* The sign-off command does not compare a block's Liberty views with its
  layout.
