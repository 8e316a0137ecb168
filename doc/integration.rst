Integration notes
=================

Zoukel-QSR is delivered as one hardened block, ``qsr_top``, which contains
four hardened copies of ``qsr_slice``. The chip sees only ``qsr_top``.

Hand-off views
--------------

``make views`` builds the views from the final databases into
``build/views/qsr_top/`` (and the slice's, which the top's views and sign-off
read, into ``build/views/qsr_slice/``). None of them is committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/views/qsr_top/qsr_top.gds``
   * - abstract
     - ``build/views/qsr_top/qsr_top.lef``
   * - timing, slow, typical and fast
     - ``build/views/qsr_top/qsr_top_{slow,typical,fast}.lib``
   * - netlist
     - ``build/views/qsr_top/qsr_top.v``
   * - parasitics, slow, typical and fast
     - ``build/views/qsr_top/qsr_top_{slow,typical,fast}.spef``
   * - constraints
     - ``build/views/qsr_top/qsr_top.{func,shift}.sdc``

The kit has one set of extraction rules, so the three SPEF files are the
same. The SDC files are the committed ones in ``constraints/``, read on the
final database and written back with each port delay's reference register
resolved.

Memory figures in these views come from the kit's abstract, typical-only
macro models and are estimates.

Connections
-----------

* ``core_clk`` and ``apb_clk`` are asynchronous. Both resets may be asserted
  asynchronously. Each must be held for at least 16 cycles of its own clock.
* The AXI master issues INCR bursts of 64-byte beats with id 0 and full byte
  strobes. The chip ties ``awsize`` and ``arsize`` to 6, ``awburst`` and
  ``arburst`` to INCR, and every ``wstrb`` bit high at the bridge.
* The host bridge must give ``m_axi_ruser`` the CRC-32C of each returned beat.
  The image in host memory does not carry the CRCs, so a bridge that keeps no
  user bits must recompute them, and storage faults are then not detected.
  This is a known limit of the present image layout.
* The doorbell and completion senders see one ready bit for each slice. A
  record transfers when ``*_valid`` and the ready bit of its slice
  (``*_queue[1:0]``) are both high, and the sender may offer another record
  while one waits.
* ``scan_en`` and ``test_mode`` are low in functional operation. In shift mode
  both clocks run at 10 ns and the 21 chains run from ``scan_in`` to
  ``scan_out``. With ``test_mode`` high, ``core_rst_n`` and ``apb_rst_n``
  reach the reset registers without their synchronisers, so the tester holds
  them high through capture unless it means to reset the block.

Power
-----

The block's supply pins are on M9 (the top's mesh). The static IR-drop limit
of 2.5% is shared out as 0.5% inside each slice and 2.0% in the top, so the
chip's grid must deliver the supply at the block's bumps within its own share.
Each 128 x 64 and 64 x 64 macro is assumed to draw 3 mW and each 256 x 64
macro 4 mW.
