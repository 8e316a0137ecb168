Top floorplan and placement
===========================

The top's netlist (47,470 cells, the four slices as black boxes) was linked
with the slice's abstract and timing views and placed on its floorplan:
four slices in a row along the south, all R0, 4.32 um channels before
rounding, the staging groups at the north edge, MSI-X at the west end of the
strip. The floorplan report::

   free area 32239 um2, top cells and macros 10362 um2, 32.1% of it (planned 52%)
   core 444.96 x 222.48 um, die 449.28 x 226.80 um

Free-area utilisation misses 52% (DR-08). The slices came out at 105.84 x
157.68 um instead of the planned 87 x 131 um, and the 2 : 1 outline grows with
their row, so the free area is about twice the planned 15,000 um2.

First placement
---------------

Global placement ran in 5 minutes to a density overflow of 0.099. The first
legalisation then failed::

   [INFO DPL-0034] Detailed placement failed on the following 1077 instances:
   [INFO DPL-0035]  u_axi_master.beat_data\[309\]$_DFFE_PP_
   [ERROR DPL-0036] Detailed placement failed.

Cause
-----

* The channels between the register files of each staging group have no
  rows, and the global placer had put cells into them and onto the macros.
* The host pins were spread over 200 um of the north edge, above the two
  staging groups, whose gap was 30 um. The AXI master's registers and the
  port buffers of those pins crowded the rows under the macros, and a second
  try with a 60 um legalisation window had not finished after 22 minutes.

* The slices stood 2.16 um above the core's lower edge, and the tap step cuts
  every row within 2.16 um of a macro, so no row was left under the slices
  for the 1,260 context port buffers. The legaliser carried them up past the
  slices by rip-up and replace, which is what took so long (a stack trace
  showed ``dpl::Opendp::ripUpAndReplace``).

Fix
---

* Each staging group, channels included, is a placement blockage.
* The groups stand 80 um apart and the host pins sit over the gap only, about
  70 um of the north edge at every second M5 and M7 track.
* The channel beside each register file is 3.7 um, narrower than two halos.
  At 5.5 um a row segment with only end caps was left between two files, and
  the grid check failed on it (``PSM-0069 Check connectivity failed on VDD``).
* The slices stand three buffer rows plus a halo above the core's lower edge,
  rounded up to 4.32 um, which leaves 16 rows for the port buffers.

With these, legalisation took under five minutes, but the placement check
then failed on end caps that stood inside the blockages::

   [WARNING DPL-0004] Placed in rows check failed (224).
   [ERROR DPL-0033] detailed placement checks failed.

The blockages had reached 1.6 um past the halos of the outer register files,
over row ends that the tap step had already capped. They now end exactly at
the halos.

The resizer was also slow on the top: ``repair_design`` printed no progress
line (one every 10% of the nets) in six minutes, against under a minute for
the whole slice, with a stack in ``GraphDelayCalc::findDelays`` seeding the
input drivers. The top is therefore placed without timing repair for now, and
its timing is reported as placed.

Placed top
----------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - placed instances (slices, taps and port buffers included)
     - 58,624
   * - free-area utilisation, placed
     - 33.6% (target 52%)
   * - WNS, TNS at the slow corner in ``func``, no repair
     - -842.0 ps, -1,063.9 ns
   * - worst hold, ideal clocks
     - -1.5 ps
   * - scan chains
     - four core chains of 2,254 or 2,255 flops, one APB chain of 168

``scripts/check_floorplan.py --level qsr_top`` passes every item but the
utilisation. The worst path (``u_merge.restore_valid[3]`` to
``u_merge.restore_data[1184]``, 10 cells) carries 387 ps on one AO222 driving
51 fF and 390 ps on a NOR2 behind a 323 ps slew, and ``scan_en`` has a 2.2 ns
slew. These are nets that repair would buffer, so the figure says nothing yet
about the top's logic depth. The next work on the top is to find why the
resizer stalls there.

Global route of the strip
-------------------------

One global route of the placed top, up to M7, with five extra iterations
against overflow (each took two to three minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1198474        580266           48.42%            13 /  1 / 67067
   M4             1128433        564432           50.02%            11 /  0 / 46878
   M6              847463        400408           47.25%             8 /  0 / 14393
   M7              837213         41747            4.99%             1 /  7 / 364
   Total          6519117       2359477           36.19%            35 / 23 / 138801
   [WARNING GRT-0115] Global routing finished with congestion.

We sorted the 16,057 congested tiles of the router's report by place:

.. list-table::
   :header-rows: 1

   * - place
     - tiles
     - overflow
     - nets
   * - north strip (above the slices)
     - 4,925
     - 25,325
     - merge, record and stream buses along the strip
   * - top 40 um of the slices
     - 11,132
     - 26,620, nearly all on tiles of zero capacity
     - ``save_data`` (5,129 tiles), ``restore_data`` (5,219), the record buses

Diagnosis
---------

* The strip does not route at this channel width, which confirms DR-09. The
  horizontal layers M2, M4 and M6 carry the overflow while M7 is 5% used.
* Half of the overflow sits where the 512-bit save and restore buses reach the
  slices' north edge. The slice has 1,154 pins on 106 um of that edge, 11 a
  micron, and the router detours into the slice's blocked area to reach them.

What follows from it, in the plan's order: channels up to 12 um (each micron
raises the strip by 1.5 um), then the 256-bit lanes over two cycles, which
halve the stream pins of each slice. The route ran on a top placed without
timing repair and on the slice views of run 7, and no detailed route was run.
