Top global route and the channel width
======================================

The top was placed without repair on the views of the slice of run 16 and
routed globally to M7 (``flow/scripts/global_route.tcl``, five extra
iterations), first at the 4.32 um channels of run 14 and then at 11.232 um,
the widest channel under the specification's 12 um that keeps the slice
origins on the 1.728 um grid. Nothing else changed between the two runs.

Channels of 4.32 um
-------------------

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1258175        532066           42.29%            10 /  2 / 44386
   M3             1513988        521022           34.41%             2 /  8 / 5241
   M4             1185412        545801           46.04%            11 /  0 / 36157
   M5             1138491        217263           19.08%             2 /  7 / 436
   M6              891031        388806           43.64%             8 /  0 / 10104
   M7              883283         41021            4.64%             1 /  5 / 167
   Total          6870380       2245979           32.69%            34 / 22 / 96491

We counted the nets of the placed top that cross each vertical line of the
strip. Up to 3,339 of them cross it (at x = 300 um, under the east staging
group), and 2,925 at the centre. The strip is 60.5 um high. Under the
staging groups the register files block M1 to M4 in its upper half, which
leaves about 2,350 horizontal tracks on M2, M4 and M6 there before power
straps and pin access. Of the overflow in the router's report, 32,449 lies
in the columns of the east staging group and 4,426 in those of the west
group. Where the strip is full, the router runs the stream buses down into
the top 40 um of slice 2 under the east group, on tiles of zero capacity
(``save_data``, ``restore_data`` and the record buses).

Channels of 11.232 um
---------------------

The core grows to 473.04 x 237.60 um and the strip to 71.3 um. ::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1620486        487287           30.07%             4 /  1 / 1623
   M3             1941311        465131           23.96%             1 /  4 / 67
   M4             1520065        542587           35.69%             5 /  0 / 4989
   M5             1445804        221936           15.35%             1 /  4 / 33
   M6             1116489        440712           39.47%             8 /  0 / 2479
   M7             1127691         33304            2.95%             1 /  4 / 31
   Total          8771846       2190957           24.98%            20 / 13 / 9222

Of the overflow in the report, 8,009 lies in the columns of the east staging
group, 1,147 in those of the west group and 35 elsewhere. The buses along the
strip and down to the slice pins now route. What is left sits on the register
files and in their 3.456 um channels, where only M5 to M7 pass over the
files and each file brings over 200 pins to one edge.

.. list-table::
   :header-rows: 1

   * - channel (um)
     - core (um)
     - strip (um)
     - free-area utilisation
     - overflow
     - east group
     - west group
     - elsewhere
   * - 4.32
     - 453.60 x 226.80
     - 60.5
     - 30.6%
     - 96,491
     - 32,449
     - 4,426
     - 8,242
   * - 11.232
     - 473.04 x 237.60
     - 71.3
     - 23.9%
     - 9,222
     - 8,009
     - 1,147
     - 35

The figures by place come from the router's congestion report (the sum over
its tiles, not the layer table). Pictures:
``build/top_pd/pictures/qsr_top_congestion_channel_4um.png`` and
``qsr_top_congestion_channel_11um.png``.

Repaired placements
-------------------

Both runs above were placed without timing repair. The repaired placement at
4.32 um (run 19, 7,646 more buffers) routed with 97,802, and the repaired
placement at 11.232 um (run 21) with 10,845, of which 8,911 lies at the east
group and 1,482 at the west group::

   M2             1620497        536981           33.14%             4 /  0 / 2080
   M4             1520065        542133           35.67%             5 /  0 / 5074
   M6             1116489        394609           35.34%             6 /  0 / 3427
   Total          8771857       2356156           26.86%            18 / 11 / 10845

On its global-route parasitics run 21 reads -505.9 ps, at the merge's write
register of the east staging files (``u_merge.staging_write_data[259]``),
whose nets detour around the congestion. Its pictures are
``build/top_pd/pictures/qsr_top_place.png`` and ``qsr_top_congestion.png``.

What follows
------------

* The channel is now 11.232 um (``flow/qsr_top/settings.tcl``). It costs
  free-area utilisation, which falls from 30.6% to 23.9% against the
  specification's 52% (DR-08).
* The strip's buses route at this width, so the overflow left does not call
  for the 256-bit lanes. It calls for more room at the staging register
  files, such as wider channels between them (tried below). Why the east
  group carries six times the overflow of the west one is not yet known.
* M7 carries 3 to 5% at both widths. Only the staging files' pins and the
  stream buses need more horizontal room, and M7 runs vertically.
* The slice's 512 ``restore_data`` pins sit within 32 um of its north edge
  and ``save_data`` within 46 um (about 11 pins a micron). Spreading them
  over the whole 108 um edge is for the slice's pin script.

Wider staging channels
----------------------

A try with 8.64 um channels between the register files, at 11.232 um between
the slices, stopped in legalisation (run 22)::

   [WARNING DPL-0004] Placed in rows check failed (1344).
   [ERROR DPL-0033] detailed placement checks failed.

At that width the tap step leaves a 4.32 um row segment between two files,
and its end caps stand inside the blockage that covers each group. The
blockages would have to end at each file's halo, with the channel rows kept
free of logic some other way, before that lever can be judged.

Not run: the slice pin order, a change of row use in the strip, any channel
between 4.32 and 11.232 um, and detailed routing.
