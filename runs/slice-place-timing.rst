Slice timing at placement
=========================

The slice at ``SHADOW_DEPTH`` 16 (44,093 cells, RTL of 18:31) was placed on
its floorplan with scan flops, clock gates and taps in, and repaired
(``make slice-place``). At the slow corner in ``func``::

   worst slack max -235.7
   tns max -127969.1
   worst slack min -7.6

   Startpoint: seq_valid (input port clocked by core_clk)
   Endpoint: u_shadow.act_count[4]$_DFFE_PP_
                         500.0  500.0 v input external delay
   ...         13 cells ...
                               1165.2   data arrival time
                                929.6   data required time

The target is -50 ps. We grouped the endpoints after ``repair_design`` and
before timing repair, to see where the time goes:

.. list-table:: Worst slack by group before timing repair (ps)
   :header-rows: 1

   * - group
     - slack
     - path
   * - to ``save_data``
     - -643
     - ``u_pack.device`` to ``save_data[248]``, 9 cells, 4 of them a buffer tree
   * - from ``seq_*``
     - -533
     - ``seq_valid`` to ``u_shadow.act_count[2]``, 15 cells
   * - register to register, ``u_desc_store``
     - -289
     - ``u_ctx_bank.request_queue[7]`` to ``u_desc_store.enable``, 15 cells
   * - register to register, ``u_ctx_bank``
     - -255
     - ``request_queue[7]`` to ``s1_context_read``
   * - register to register, ``u_quiesce``
     - -222
     - ``request_queue[1]`` to ``pending_zero``, 16 cells
   * - register to register, ``u_pack``
     - -175
     - ``device`` to a beat entry's ``lane_data``, 14 cells
   * - from ``ctx_*``
     - -109
     - ``ctx_record_ready`` to ``u_shadow.out_second[30]``, 7 cells
   * - from ``save_ready``
     - -63
     - ``save_ready`` to ``u_pack.select_entry[2]``, 13 cells
   * - to ``ctx_*`` outputs
     - +67
     - ``ctx_rsp_valid`` register to its pin
   * - to macro pins
     - +573
     - context write data to ``wd_in``
   * - from macro pins
     - +617
     - ``rd_out`` to the context read register

Diagnosis
---------

* The macro paths have over half a cycle of slack, so the column of macros on
  the west edge, with pins facing the logic, serves the context pipeline.
* The failing paths are logic depth, not wire. Three inputs (``seq_valid``,
  ``save_ready``, ``ctx_record_ready``) are used deep in the logic although
  the slice has only 500 ps of the cycle after the pin, and ``save_data``
  leaves through a combinational 512-bit mux. The S1 lookup decodes the queue
  index and selects the run state of 256 queues in one cycle. These are RTL
  causes and were reported to the RTL owners with their paths.
* The flow's own share was the 138 slew violations that timing repair left,
  now repaired again after it.

Not checked here: hold with a built clock tree, and routed parasitics.

The RTL of commit bc4c0f0 registers the look-ahead, the save beat and the S1
queue decode, and the same flow then placed the slice at +5.9 ps with no
failing endpoint (run 16 of the table).
