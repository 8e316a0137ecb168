Slice global placement, timing driven
=====================================

The first placements of the slice used a timing-driven second pass
(``global_placement -timing_driven -routability_driven``), once on the
``SHADOW_DEPTH`` 32 netlist (49,031 cells) and once at depth 16 (44,077
cells). Both stopped making progress at the first timing iteration::

   [INFO GPL-0100] Timing-driven iteration 1/2, virtual: false.
   [INFO GPL-0101]    Iter: 264, overflow: 0.632, keep resizer changes at: 1, HPWL: 322228934
   Iteration |   Area    |

The depth-16 run sat there for seven minutes. A stack trace of the process
showed it inside ``rsz::Resizer::findResizeSlacks``, rebuffering one net after
another (``rsz::Rebuffer::fullyRebuffer``) with a full arrival update each
time.

Cause
-----

The floorplan step removed the synthesis buffers. That left 165 nets with a
fanout over 64 (the register enables of the 512-bit stream registers, the
reset and the clock gate enables, up to 1,219 loads), plus ``scan_en`` with
7,191 SE pins from the scan swap. The timing-driven pass rebuffers every such
net at each timing iteration.

Fix
---

* The synthesis buffers are kept (see the placement record), which takes most
  of the high-fanout nets away, and ``scan_en`` gets its leaf buffers at
  placement.
* While the buffers were still removed, the second pass was made routability
  driven only, and timing was repaired once at placement.
* With the buffers kept, the timing-driven pass was tried again on the same
  floorplan. Its two timing iterations took about three minutes each, and the
  slice then repaired to a better figure, so the slice's second pass is timing
  driven again (``place_timing_driven`` in its settings). The top's stays
  routability driven, because the resizer is slow there (see the top's
  placement record).

.. list-table::
   :header-rows: 1

   * - run
     - second pass
     - time
     - WNS before / after timing repair (ps)
     - TNS after (ns)
   * - depth 32, buffers removed
     - timing and routability driven
     - no progress line in 5 min of the first timing iteration
     - not reached
     - not reached
   * - depth 16, buffers removed
     - timing and routability driven
     - stopped by hand after 7 min in the first timing iteration
     - not reached
     - not reached
   * - depth 16, buffers kept
     - routability driven
     - 3 min
     - -643 / -195
     - -108.1
   * - depth 16, buffers kept
     - timing and routability driven
     - 9 min
     - -443 / -172
     - -83.1

Note that the second row was stopped on a log that the tool writes in blocks,
so it may have been nearer the end of its iteration than it looked. The first
row was read on the tool's own output.
