Slice congestion at 54% by unit
===============================

The slice is placed at 45% because at 54% its global route overflows on
the vertical layers M3 and M5 (``runs/slice-route-capacity.rst``). Before
the top is rebuilt we asked whether one unit's structure holds most of that
overflow, in which case a change to it would be a fourth attempt. Run 66
answers it: no unit and no structure does. The overflow is a band across
the whole width of the slice, and its wires come from every unit in about
the proportion in which each unit uses M3 and M5 over the whole slice.

Run
---

Run 66 is the committed flow of commit fa45762 with ``utilisation`` set to
0.54 in ``flow/qsr_slice/settings.tcl`` and nothing else changed, on two
threads, from the committed synthesis. The floorplan came out as planned
(core 101.52 x 153.36 um, die 105.84 x 157.68 um, 54.4% of the core). The
committed placement density of 0.50 is below what 54% allows, and the
global placer raised it itself::

   [WARNING GPL-0302] Target density 0.5000 is too low for the available free area.
   [INFO GPL-1004] Minimum Feasible Density        0.5500 (cell_area / free_area)

Placement, repair and the clock tree ran as committed (``make slice-cts``).
The global route is the route stage's own script with ``route_repair`` set
to 0, so it stops after the first global route with a quarter of each
layer's tracks kept free and 15 congestion iterations. The repair rounds
and their incremental routes were left out because the question is the
first route's overflow. The route took 14 min::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              355588        229967           64.67%             1 /  1 / 24
   M3              478301        419278           87.66%             0 /  4 / 10799
   M4              372102        233733           62.81%             1 /  1 / 32
   M5              366070        275662           75.30%             0 /  4 / 7404
   M6              269376         72365           26.86%             1 /  1 / 11
   Total          1841437       1231005           66.85%             3 / 11 / 18270

That is less than run 43's 25,450 (placement density 0.60, older RTL), with
the same pattern: M3 and M5 full, M4 and M6 with room.

.. list-table::
   :header-rows: 1

   * - stage
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
   * - placement (8,705 um2, 56%)
     - +14.3
     - 0
     - -7.2
   * - clock tree
     - -15.4
     - -0.2
     - +13.8
   * - global route, no repair
     - -194.6
     - -20.8
     - -91.5

Method
------

``scripts/congestion_by_unit.py`` reads the routed database and the
synthesised netlist::

   openroad -exit -no_init -python scripts/congestion_by_unit.py \
     5_1_global_route.odb results/1_synth.v --picture PNG --pairs TSV

The overflow of each gcell and layer is the router's own usage less its
capacity, as stored in the database, and its sum per layer equals the
router's report above. Each gcell's overflow on a layer is shared equally
among the nets whose route guides cross that gcell on that layer. A net
belongs to the unit of its driver.

Only 10,167 of the 55,630 cells carry their unit in their name, mostly the
flops, because synthesis flattens the slice and names the logic it makes
by number. Every other cell takes the unit that most of its neighbours
have, spreading ring by ring from the named cells across nets of up to 32
pins. That leaves 2,747 cells unlabelled (5%), most of them placement and
repair buffers between units. A buffer or gate between two units can land
in either, so the unit figures below are good to a few percent. To name
the structures, each net driven by logic is also given the nearest
register, macro or port that it feeds and the nearest one that feeds it.

By unit
-------

.. list-table:: Share of the M3 and M5 overflow, and of all M3 and M5 use, by unit (run 66)
   :header-rows: 1

   * - unit
     - cells
     - cells in an overflowing gcell
     - M3 overflow
     - M3 use
     - M5 overflow
     - M5 use
     - M3 and M5 overflow
   * - ``u_quiesce``
     - 19,045
     - 4,278
     - 46.0%
     - 42.0%
     - 34.1%
     - 41.4%
     - 7,500 (41.2%)
   * - ``u_ctx_bank``
     - 5,204
     - 910
     - 19.5%
     - 14.4%
     - 34.4%
     - 21.4%
     - 4,661 (25.6%)
   * - ``u_pack``
     - 17,158
     - 3,929
     - 21.0%
     - 22.2%
     - 21.6%
     - 26.5%
     - 3,864 (21.2%)
   * - ``u_shadow``
     - 8,296
     - 857
     - 6.4%
     - 11.7%
     - 6.3%
     - 8.4%
     - 1,160 (6.4%)
   * - ``u_desc_store``
     - 844
     - 34
     - 2.1%
     - 2.2%
     - 3.0%
     - 1.3%
     - 457 (2.5%)
   * - unlabelled
     - 2,747
     - 557
     - 4.9%
     - 7.0%
     - 0.4%
     - 0.8%
     - 556 (3.1%)

Each unit's share of the overflow is close to its share of the M3 and M5
use over the whole slice. Only the context bank stands out on M5, with
34.4% of the overflow against 21.4% of the use, because the band passes
over three of its four macros (below).

On run 64's 45% database, taken through the same script, the 31 overflow
that the database holds on M3 and M5 is 67% ``u_quiesce``, 13% ``u_pack``
and 13% ``u_ctx_bank``, but 31 tracks in a slice are too few to stand for a
structure.

By structure
------------

The script lists the overflow by the register or port that a net comes
from and the one it goes to, 169 pairs in all. The table sums them into
the structures of the RTL.

.. list-table:: M3 and M5 overflow by structure (run 66, 18,203 in all)
   :header-rows: 1

   * - structure
     - overflow
     - share
   * - context bank: request data from E0 to the macro pins, macro outputs, response
     - 3,467
     - 19.0%
   * - quiesce: queue selects from the context bank and count write decodes into the 256 queues
     - 2,739
     - 15.0%
   * - quiesce: record lookup read of count and flags into the shadow
     - 2,157
     - 11.9%
   * - pack: entry lane loads from the bank, the store and the records
     - 2,144
     - 11.8%
   * - pack: save beat select from the lanes and records
     - 2,109
     - 11.6%
   * - quiesce: count outputs, request read and next run state
     - 2,103
     - 11.6%
   * - quiesce: state words (``state_bytes``) into the save select
     - 1,500
     - 8.2%
   * - shadow: entries and record output
     - 795
     - 4.4%
   * - clock nets
     - 443
     - 2.4%
   * - pack: restore unpack
     - 413
     - 2.3%
   * - other
     - 332
     - 1.8%

The quiesce tracker's read multiplexers (the lookup read into the shadow
and the request read) hold about 15%, its table of 256 run states and
counts with all its reads and writes about 46%, and the pack and unpack of
the 256-bit lanes about 26%. None of them holds most of the overflow, and
the largest single structure, the context bank's request data path, holds
19%.

Where it is
-----------

.. image:: ../doc/pictures/qsr_slice_54_congestion.png

The picture (``doc/pictures/qsr_slice_54_congestion.png``, made by the
script) shows the cells of run 66 pale in their unit's colour
(``u_quiesce`` orange, ``u_pack`` pink, ``u_shadow`` purple, ``u_ctx_bank``
green, ``u_desc_store`` blue), the macros grey and the overflowing gcells in
red. The overflow lies in a band 36 to 90 um up the slice, over the whole
width, the macro column included:

::

   overflow of M3 and M5 by 10 um band of height (y from the die's south edge)
      30 to   40 um      570
      40 to   50 um     3009
      50 to   60 um     4141
      60 to   70 um     4796
      70 to   80 um     4486
      80 to   90 um     1147
   overflow of M3 and M5 by 10 um band of width: 1,611 to 1,838 in every
   10 um from x = 0 to 100 um, 872 in the last 6 um

It is spread thin: 8,286 gcells overflow on M3 and 6,221 on M5, by one or
two tracks each (six at most on the two layers together). In those gcells
the router's usage is 8.2% over the M3 track count and 10.0% over the M5
count, with the quarter kept free counted as used. The usage on M3 rises
from the south edge to a peak between 55 and 80 um and falls again toward
the north edge, with the same capacity in every row. This is the
north-south traffic of the whole slice crossing its lower middle, where the
context port's data from the south meets the quiesce table and the lanes
that stretch the full height of the core, and not one structure's hot spot.

Conclusion
----------

No unit's structure holds most of the M3 and M5 overflow at 54%. The
quiesce tracker, the largest unit, holds 41% of it by the unit of each net
and 46% by structure, spread over four structures, the largest of which (its queue selects and count write decodes) holds
15%, and its read multiplexers hold about 15% together. The largest single
structure, the context bank's request data path, holds 19%. There is
therefore no fourth attempt, and the slice stays at 45% with
``slice_utilisation`` listed as a miss.

Note that the excess is small against the traffic. The band is about 10%
over its tracks, and each of the six largest structures carries 12% to 19%
of the wires in it. A change that took one of them out of the band whole
might therefore take much of the overflow with it, but none of them can
leave the band without its wires running elsewhere, and the router would
still have to find room for them on M3 and M5.

Not run or not checked
----------------------

- The route stage's two repair rounds and incremental routes did not run,
  so the timing after global route is without repair.
- No detailed route ran on run 66.
- The unit of unnamed cells is inferred from their neighbours, not read
  from the netlist, and the sharing of a gcell's overflow among its nets
  is equal, not weighted by the router's choice of which net to detour.
- The grouping of the 169 pairs into structures was done by hand from
  their register names.
