Macro clock pins on buffers of their own
========================================

The clock tree step takes the macros off the clock before the tree is built
and hangs them on the tree afterwards, so that the tree builder does not
balance them on a tree of their own. Until commit f6752e9 each macro's clock
pins joined the nearest leaf net. At the top that left the staging register
files at the far end of a leaf that already drove 14 flops:

::

   14  121.9   18.9   39.0  580.7 ^ clkbuf_leaf_468_stream_clock/Y (BUFx8_ASAP7_75t_SL)
              507.4  223.9  804.6 ^ u_staging.g_lane[3].u_regfile.u_macro/rclk (fakeregfile_64x64)

The register file saw the clock 224 ps after the leaf's flops, with a 507 ps
slew, and its address and data inputs missed hold by up to 174 ps at the fast
corner (run 48, placement parasitics).

Now each macro gets a buffer (the second of the level's clock buffers,
``BUFx8_ASAP7_75t_SL``) placed at its clock pins and fed from the net that
feeds the nearest leaf buffer, so it sits beside that leaf rather than behind
it. Both clock pins of a register file share the buffer.

Results
-------

Latency at the slow corner, from ``report_clock_latency`` in each tree
report and, for run 49, from the arrival at each clock pin on placement
parasitics with the clock wires on M5:

.. list-table::
   :header-rows: 1

   * - run
     - macros on
     - registers
     - macros
     - hold after the tree
   * - 49, slice
     - leaf nets
     - 350 to 425 ps
     - 404 to 494 ps
     - +14.5 ps
   * - 49, slice, tree again
     - own buffers
     - 350 to 425 ps
     - 396 to 455 ps
     - \-
   * - 50, slice
     - own buffers
     - from 197.0 ps
     - up to 463.2 ps
     - +14.7 ps
   * - 48, top
     - leaf nets
     - from 434.6 ps
     - up to 1,049.8 ps
     - -124.1 ps
   * - 51, top
     - own buffers
     - from 419.8 ps
     - up to 841.3 ps
     - +2.6 ps

The top's skew fell from 615.2 to 421.4 ps and its hold misses went away.
Runs 48 and 51 differ in more than the macro buffers (slice views, pins,
placement density), so the table shows the combined change at the top. The
slice's context-bank macros still see the clock up to about 60 ps after most
of its registers, since the net that feeds a leaf buffer can be far from the
macro column. The slice's insertion target of 250 ps is still missed.

Repeaters ahead of the macro buffers (run 65)
---------------------------------------------

On run 62's top the macros' own buffers stood 140 to 250 um from the driver
of the net that feeds them, with an unbuffered wire in between. The tree
stage's estimate (M5 resistance) did not show it, but at global route those
inputs had 440 to 613 ps of slew, and the staging register files' write data
and the MSI-X table's ``ce_in`` missed hold by up to 122 ps.

The tree stage now puts repeaters on that wire, one every ``cts_macro_hop``
(50 um at the top; 100 um at the slice, whose feeds are 25 to 90 um and so
get none). Run 65 took run 64's placed top (equal to run 62's) through the
tree and global route with this change, on four threads:

.. list-table::
   :header-rows: 1

   * - global route, no repair
     - run 64 (as run 62)
     - run 65 (repeaters)
   * - repeaters
     - none
     - 2 or 3 a macro, 24 in all
   * - slew at the macro buffers' inputs
     - 440 to 613 ps
     - under the limit
   * - hold, ``u_merge`` to the staging register files
     - -122.3 ps, 490 endpoints, -21.2 ns
     - -66.3 ps, 422 endpoints, -7.3 ns
   * - hold, ``u_apb_regs`` to the MSI-X table
     - -122.3 ps, 133 endpoints, -10.4 ns
     - -15.3 ps, 63 endpoints, -0.4 ns
   * - setup, ports to the record router
     - -267.5 ps
     - -125.3 ps
   * - setup, slices to ``u_merge``
     - 1,973 endpoints, -120.8 ns
     - 1,987 endpoints, -190.4 ns
   * - setup, worst and total
     - -267.5 ps, -224.2 ns
     - -256.9 ps, -295.4 ns

The per-group figures come from every failing endpoint's worst path on
global-route parasitics, grouped by the start and end units. The setup
misses from the slices into the merge moved from slice 0 to slice 3 and grew
by 70 ns in all. The tree and its hold repair differ between the runs, and
the merge's registers also take the staging buffer's read data, so hold
buffers on their inputs fall on the slice paths too; this has not been read
path by path. The worst path is now the staging register files' read data
into ``u_crc.partial``, as before (-256.9 ps against -253.1 ps).

The worst path of both runs shows why the macros are still late. In run 65
staging lane 0's read clock leaves the level-6 net that feeds it at
678.8 ps, and its two repeaters and its own buffer add 77.2, 49.8 and
73.4 ps, so ``rclk`` sees the clock at 903.9 ps (959.9 ps in run 64),
against 612.2 ps at the ``u_crc.partial`` register it feeds. The read data
then crosses the strip through one buffer that drives an unbuffered wire
(``wire8332``, 418.3 ps), since the top has no repair after its tree. Each
hop costs 50 to 77 ps on global-route parasitics, far more than the tree's
M5 estimate, so the clock wires are not on the layers the tree assumed.
