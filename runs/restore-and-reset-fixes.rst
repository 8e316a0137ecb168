Restore, save-state and reset fixes after freeze
================================================

Seven faults were found at the ports of ``qsr_top`` after RTL freeze, each
at ``SHADOW_DEPTH`` 16 and 48. They are mended in the pack, the sequencer,
the APB register block and the AXI master, and the testbench has a case for
each. Both levels were then laid out again from synthesis (runs 122 and 123).

Faults and mends
----------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend
   * - RESTORE into another function ended with HEADER, and with the header
       rewritten the record came back on the old function's queue
     - the header check compared the function field with the command's, and
       the pack passed each record's local queue on unchanged
     - the field is not checked, and a function restore puts the command's
       function into bits 7:2 of each record's local queue
   * - DISCARD after a SAVE that ended with AXI dropped a record that no
       good image holds (also after a failed DEVICE_SAVE)
     - the shadow marks records saved when the SAVE starts, and the failed
       save left the function SAVED
     - a save that ends with an error leaves its functions STOPPED, so
       DISCARD is refused with BAD_STATE until a save ends without error
   * - DEVICE_SAVE left every function but the one saved before STOPPED
     - the SAVED update was guarded by ``!device``
     - every function becomes SAVED
   * - a header bit in 511:112 passed, and 49 to 63 records in a slice gave
       NO_ROOM
     - only bits 111:0 of the header beat reached the sequencer, and each
       count was tested only for bits 7:6
     - the sequencer keeps one flop for any set bit in 511:112, and each
       count must be 48 or less
   * - an APB access set up in the APB reset, or in the first two cycles
       after it, was never answered
     - an access started only on a registered setup phase, and the port
       registers are held clear until three edges after the pin
     - an unanswered access phase (no ``apb_pready`` in this or the previous
       cycle) also starts an access
   * - a core-register read cut by a core reset after the core's
       acknowledgement ended OKAY with zero
     - the core reset cleared the acknowledged word and error while the
       synchronised acknowledgement still stood
     - the word and error have no reset and change only while a request is
       open and unanswered
   * - a reset of the core alone withdrew ``m_axi_awvalid``, ``m_axi_wvalid``
       and ``m_axi_arvalid`` before their handshake
     - the valids and the W output followed the core reset, the owed counts
       the bus reset
     - the valids and ``m_axi_wlast`` follow the bus reset, no new offer is
       made in the core reset, and an address taken then is owed like the
       others

The failed-save mend is in the sequencer rather than in the shadow, so that
the slice keeps its ports. The saved marks are read only by CHECK and
DISCARD, which only a SAVED function may run, and only a save that ended
without error makes a function SAVED.

A DEVICE_RESTORE needs every function STOPPED. After a DEVICE_SAVE on the
same device the software therefore discards every function first, and the
workload and ``axi`` runs now do so.

Testbench cases
---------------

The cases went into existing runs of ``tb/qsr_tb.sv``, since the bench has
its twelve runs. On the design before the mends (commit 034a7f9, with its
``qsr_pack.sv`` for the second half of the first case) each failed with the
same line at depths 16 and 48:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - failure before the mend
   * - restore into function 40
     - ``function``
     - ``RESTORE of function 40 failed with error 4``; with the header
       naming 40, ``records for queue 645 (slice 1 local 161 function 40)
       never delivered``
   * - DISCARD after a failed SAVE and DEVICE_SAVE
     - ``restore_errors``
     - ``DISCARD of function 7 after a save that ended with an error
       succeeded and dropped 1 records that no image holds`` (function 30
       for the DEVICE_SAVE)
   * - DEVICE_SAVE state
     - ``contention``
     - ``FUNCTION_STATE of 63 functions differs; function 0 is 2, expected
       3``
   * - header bits 112, 255, 256 and 511
     - ``restore_errors``
     - ``RESTORE of function 7: ERROR 0 code 0, expected code 4``
   * - 49 and 63 records in a slice
     - ``restore_errors``
     - ``ERROR 1 code 5, expected code 4``
   * - APB access in and after the APB reset
     - ``apb_reset``
     - ``an ID read set up in cycle -14 from the rise of apb_rst_n got no
       apb_pready within 60 cycles`` (also cycles 1 and 2)
   * - read cut by the core reset, swept over 4 to 20 cycles
     - ``core_reset``
     - ``8 IRQ_ENABLE reads cut by core_rst_n ended without pslverr and
       without 00000033`` (offsets 9 to 16)
   * - AXI offers across a core reset
     - ``core_reset``
     - ``awvalid dropped before awready`` and the same for W and AR

The AXI monitor now holds every offer to the AXI rule that a valid stays up
with its payload until its handshake, outside test mode. Bits 38 and 60 of
the header and the NO_ROOM counts (17 and 48 records at depth 16) pass on the
old design too.

With every mend, all twelve runs pass at depths 16, 32 and 48 (each run's
binary from ``make image-cycles``), and the sign-off's bench passes 16 of 16.
The device image ends at 498, 494 and 499 cycles at depths 16, 32 and 48
(``make image-cycles``), unchanged.

Weaknesses left
---------------

- An existing probe of the ``apb_reset`` run gives up on an access set up in
  the reset after the usual number of wait states. It still passes, since the
  access now ends later, but it no longer tests what its name says.
- After the APB fix a core-register write that the master holds across an
  APB reset is answered after the reset as a new access, so it can take
  effect twice. The interface allows this ("a write may or may not take
  effect"), and no case checks it.
- The acknowledged word and error now have no reset, and the AXI valids
  reset only with the bus. The four-state check of the synthesised top
  (``make xcheck``, in CI on commit 526a212) finds no control output unknown
  in 400 core cycles after reset. It has not been run on the final netlists
  of this layout pass.

Layout pass
-----------

Both levels were built from an empty build folder on the mended RTL. Every
input of their stages is the same at commit 6cdac90 as in the build, which
each stage checks by content. Earlier notes named commit 8cac193, which
holds the same slice but lacks the APB and AXI master mends that the top's
synthesis read. The slice ran on eight threads (run 122), and the top on
seven threads up to its global route with run 122's early views (run 123).

.. list-table::
   :header-rows: 1

   * - figure
     - slice, run 122
     - top, run 123
   * - cells at synthesis
     - 42,968 (run 110: 43,301)
     - 63,270
   * - global route overflow
     - 4
     - 1,115 (run 116: 1,826)
   * - setup after the repair at global route
     - +0.1 ps
     - -94.0 ps, TNS -77.3 ns (run 116: -53.6 ps, -19.7 ns)
   * - detailed route
     - 39,899 to 0 violations in 9 iterations
     - 45,609 to 0 violations in 7 iterations
   * - routed, on the ECO stage's extraction
     - -64.6 ps, TNS -5.55 ns, hold -25.1 ps, 271 slew pins
     - -127.5 ps, TNS -141.0 ns, hold -3.3 ps, 569 slew pins
   * - after the ECO stage
     - -53.3 ps, TNS -0.45 ns, hold +9.2 ps, 22 slew pins
     - still running when the pass was landed
   * - sign-off
     - OPEN: setup, slew, die area; port skew 45.9 ps now met
     - not run

The top's global route with its repair took 2 h 4 min, against about an
hour in run 116. The log shows the first round's setup repair ending within
35 minutes. The hold repair on global-route parasitics and the second round
took the rest, and the hold repair added only 2 and 13 buffers. Run 124
repeated the stage from run 123's tree with one round and no hold repair, in
40 minutes, with hold left at -67.5 ps for the ECO stage, which repairs hold
on extracted parasitics. The committed flow still runs both rounds with hold
repair, since run 124 was not routed in detail.

The top's setup after global route is 40 ps and 57 ns of TNS worse than run
116's, from the same floorplan. The worst endpoints after repair are the AXI
master's owed-beat counter (fed by ``m_axi_awready``), the merge's column
data and the CRC's partial sums. The paths were not traced further in this
pass.
