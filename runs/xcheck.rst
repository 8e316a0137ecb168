Four-state check after reset
============================

``make xcheck`` runs ``scripts/xcheck.sh``: Icarus simulates the synthesised
top with the synthesised slice inside, on the kit's cell models (run-time
copies renamed for the LVT and SLVT flavours) and our own macro models. Every
flop starts unknown. Both resets are held for 24 APB cycles with every input
idle, and for 400 core cycles after they end the run samples every control
output: ``ctxN_req_ready``, ``ctxN_rsp_valid``, ``ctxN_record_valid``,
``doorbell_ready``, ``completion_ready``, the AXI valid, ready and ``wlast``
outputs, ``apb_pready``, ``apb_pslverr`` and ``apb_irq``.

.. list-table::
   :header-rows: 1

   * - netlists
     - result
   * - top synthesised at 18:14 from RTL before commit bc4c0f0, slice from
       commit bc4c0f0
     - ``XCHECK FAIL: 400 unknown control output samples``, every one of them
       ``m_axi_wlast``
   * - top and slice synthesised from commit d732490 (the CI run's netlists)
     - ``XCHECK PASS: no control output unknown in 400 core cycles after reset``

The first run is the check failing on a bad input: in that RTL the AXI
master's ``m_axi_wlast`` register had no reset, so it stayed unknown while
``m_axi_wvalid`` was low. The RTL of bc4c0f0 resets it, and the second run
passes. Each run takes under two minutes.

The check covers the idle state after reset only. It does not drive traffic,
and data outputs are not sampled, because their value is defined only while
their valid is high.

Run 64
------

``make signoff`` runs the check on the final netlists (``make four-state``),
which carry the scan chains, clock trees and hold buffers, while CI runs it on
the synthesised ones (``make xcheck``). On run 64 both passed::

   make four-state CHECK_FLOW=RUN64/flow
   XCHECK PASS: no control output unknown in 400 core cycles after reset

.. list-table::
   :header-rows: 1

   * - netlists of run 64
     - result
     - time
   * - synthesised
     - ``XCHECK PASS``
     - 35 s
   * - final
     - ``XCHECK PASS``
     - 66 s
