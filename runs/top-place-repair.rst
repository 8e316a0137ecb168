Top placement with timing repair
================================

The top of run 14 was placed without repair, because ``repair_design`` had
printed no progress line in six minutes. This run finds the cause, and places
the top with net and timing repair on the views of the slice of run 16
(108.00 x 159.84 um, so the core is now 453.60 x 226.80 um at 4.32 um
channels).

Cause
-----

Two things hid each other.

* The log is written through an 8 kB buffer. A scratch run of
  ``repair_design -verbose`` on the placed top stopped its log at exactly
  8,192 bytes, in the middle of a progress line, while the process went on
  working. Six minutes without a line did not mean six minutes without
  progress.
* With the repair of each net traced (``set_debug_level RSZ repair_net 1``) and
  every line stamped with the time, the first 44,000 of 55,743 nets took
  2 min 20 s, about 3 ms each. The nets of the merge's held registers
  (``u_merge.held_data``) then took about 1.3 s each.

Those registers sit on the stream clock gate. With ideal clocks each gated
clock is one net, and the top's are far larger than the slice's::

   4962 .CLK(stream_clock)      1955 .CLK(axi_clock)      668 .CLK(msix_clock)
    940 .CLK(slice_clk)          (the slice's largest)

``repair_design`` first resizes the driver of each net to a target slew, and
the driver of a held register's net is the flop itself. A new flop master
changes a pin on the stream clock net (4,979 pins in the placed top), so the estimator and the timer
redo that whole net and its sinks. In a scratch session one flop swap and a
timing update took 17.8 s on ``stream_clock`` and 58 ms on ``seq_clock``
(520 pins). The stream clock alone has about 5,000 such flops, which
puts net repair above an hour. The stack of run 14
(``GraphDelayCalc::findDelays``) fits this recalculation.

Fix
---

* The flop masters are kept out of net repair on the top
  (``place_fixed_masters`` in ``flow/qsr_top/settings.tcl``, applied by
  ``flow/scripts/place.tcl`` around each ``repair_design``). Timing repair
  may still size flops. Net repair of the same placed top then took 54 s
  (6,012 buffers in 1,858 nets) and WNS went from -784.5 to -618.4 ps.
* ``flow/scripts/place.tcl`` runs repair again on the top
  (``place_repair 1``). The slice keeps its path through the script, because
  it sets neither variable.

Placed with repair
------------------

From ``build/top_pd/flow/qsr_top/logs/3_place.log`` (``make -f flow/flow.mk
do-top-place FLOW_BUILD=build/top_pd/flow THREADS=1``)::

   [INFO RSZ-0038] Inserted 6017 buffers in 1855 nets.
   [INFO RSZ-0094] Found 2894 endpoints with setup violations.
       0* | ... | -619.584 |   -17142.5 |  -488348.8 |   2894 | u_merge.staging_write_data\[3\]$_DFFE_PP_/D
    final | ... | -126.960 |    -7840.7 |     -517.5 |      9 | u_slice3/scan_in[0]

Net repair took 23 s, timing repair 4 min 46 s, and the second net repair 17 s.
The worst path left was a net that repair had not buffered::

   500.0  500.0 ^ input external delay
   78.8   31.8   33.7  540.9 ^ input1789/Y (BUFx24_ASAP7_75t_SL)
         1288.1  426.8  967.7 ^ u_slice3/scan_in[0] (qsr_slice)
                -129.9  840.1   library setup time
                        -127.6   slack (VIOLATED)

The slice's pins have no slew limit, so a net that ends on one is not
buffered for its length, and ``scan_in[12]`` on the west edge reached the
fourth slice through 450 um of bare wire. The top now gives net repair a
longest wire of 100 um (``place_max_wire_length``).

With it, timing repair ended at -39.4 ps on two endpoints, and the second
net repair left -47.5 ps::

   [INFO RSZ-0038] Inserted 7646 buffers in 2798 nets.
    final | ... |  -39.389 |    -7315.2 |      -40.1 |      2 | u_record_route.g_kind\[1\].g_slice...

.. list-table::
   :header-rows: 1

   * - placement (4.32 um channels)
     - WNS (ps)
     - TNS (ns)
     - worst hold (ps)
     - area (um2)
   * - no repair
     - -784.5
     - -852.4
     - -1.9
     - 79,798
   * - repair, flops held in net repair
     - -127.6
     - -0.5
     - -1.4
     - 80,984
   * - and wires of at most 100 um
     - -47.5
     - -1.4
     - -1.6
     - 81,277

The worst paths left end at the record route's ``room`` flag of slice 1
(-47.5 ps) and at the read address of the east staging files (-33.1 ps). Nineteen INVx1 outputs stay at 354 ps of
slew against the 320 ps limit.

The same flow on the floorplan with 11.232 um channels (see
top-global-route-strip) ended timing repair at +0.019 ps with no failing
endpoint. The second net repair then added 117 buffers in 111 nets, and the
placed top reads -27.0 ps, TNS -0.23 ns and -0.6 ps of hold (run 21)::

    final | ... |    0.019 |    -7200.0 |        0.0 |      0 | u_slice3/scan_in[0]
   [INFO RSZ-0038] Inserted 117 buffers in 111 nets.
   worst slack max -27.0
   tns max -226.4

Its worst endpoints are record registers of slice 0 (``u_record_route``,
-27.0 ps) and the CRC's partial sums (-24.5 ps), and 15 outputs stay over the
slew limit. The resizer warns that a longest wire under 151 um adds delay
(``RSZ-0065``), and a longer limit has not been tried.

Not checked here: hold with a built clock tree, and timing on routed
parasitics. The shift-mode check of the placed top (``3_check_shift``) reads
-2,437.1 ps in its ``path delay`` group, from ``scan_en`` (3.0 ns of input
delay in shift) through the one-cycle bound of the APB crossing to the SE
pins of the crossing registers. That figure was -5,820.8 ps without repair
and comes from the constraints, not from placement.
