Slice placement after the RTL timing fixes
==========================================

Run: ``make slice-place FLOW_BUILD=build/flow THREADS=4`` on the RTL of
commit bc4c0f0, with the flow scripts as they stood at 20:10 (timing-driven
global placement, synthesis buffers kept). It took 28 min 51 s from
synthesis to the placed database.

The placement before it (run 7 of the table, RTL of 18:31) ended repair at
-172 ps with 1,075 failing endpoints. Its worst paths were reported to the
RTL owners:

* ``seq_valid`` used raw in the shadow's act stage (-235 ps before repair)
* ``save_data`` built by a 512-bit multiplexer in front of the port (-643 ps
  before repair)
* the S1 lookup from the request's queue number through a 256-way decode to
  the descriptor store enable (-289 ps)
* the lookup-valid qualifier running through the whole record lookup

The RTL of bc4c0f0 answers all four: the shadow decodes commands from the
registered command, ``save_data`` leaves a register, E0 keeps a one-hot copy
of the queue number so that S1 has no decoder, and the record lookup reads the
flags through the plain decode. The context read still has its five stages.

.. list-table::
   :header-rows: 1

   * - figure
     - before (run 7)
     - after
   * - synthesis cells
     - 44,093
     - 44,273
   * - endpoints failing before repair
     - 1,250
     - 2
   * - WNS before repair (ps)
     - -442.7
     - -24.7
   * - WNS after repair (ps)
     - -172.0
     - +5.9
   * - TNS after repair (ns)
     - -83.1
     - 0.0
   * - worst hold, ideal clocks (ps)
     - -7.6
     - -7.8
   * - design area after placement
     - 9,080 um2
     - 8,965 um2 (56% in the report)

From ``build/flow/qsr_slice/logs/3_place.log``::

    [INFO RSZ-0094] Found 2 endpoints with setup violations.
        0* | ... |  -24.666 |      -75.8 |      -38.0 |      2 | u_shadow.act_state\[0\]$_DFFE_PP_/D
     final | ... |    5.913 |        0.0 |        0.0 |      0 | u_ctx_bank.context_enable\[1\]$_SDFF_PP0_/D

The worst path now runs from a quiesce count register through the run-state
and count select of S1 to the context macro enable (20 cells, 923 ps of
arrival against 929 ps required). Cells by threshold after repair: RVT 74.1%,
LVT 16.5%, SLVT 9.4% (limit 35%). The hold figure is with ideal clocks and
is for the clock tree stage to fix.

Timing is at the slow corner in ``func`` with 5% OCV, 30 ps setup
uncertainty, the scan flops swapped in and chained, and the clock gates in
place, on placement parasitics. The ``shift`` mode check of the same database
passes (worst setup slack 5,788 ps at 10 ns).
