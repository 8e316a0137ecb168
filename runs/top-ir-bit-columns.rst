Top IR drop on the bit-column grid, estimated before routing
============================================================

The top in bit columns (runs 70 to 79) has a new power grid: M8 and M9
straps of 2 um every 10 um in place of run 64's 1.6 um every 20 um, and a
40 um bump grid centred on the 507.60 x 257.04 um die, 13 columns by 7 rows
with the rails alternating and the outer bumps at most 11.64 um inside the
core edge. The specification's 2.5% per rail is shared 0.5% to the slice and
2.0% to the top. The last measured drop is run 64's sign-off on the first
pass, 3.34% on VDD and 3.26% on VSS, at the staging register files on the
north edge where the bump rows ended 25 um short.

The sign-off judges IR drop only on the final database, and no bit-column
floorplan routes yet, so we estimated the drop on run 79's tree database
(``4_cts.odb``: placed, clock tree built, not routed) with OpenROAD's
``analyze_power_grid``. These figures are estimates. They do not replace the
sign-off's ir check.

Method
------

``scripts/ir_estimate.sh`` writes the ``[power]`` sources of
``signoff/qsr_top.toml`` as one PSM source file a rail (a 2 um square at each
point, as wide as the M9 strap under it), then runs one OpenROAD session a
rail with one thread each, and lists the worst drop and each macro's drop.
It was run as::

   IR_LIBS='TT cell Liberty, fakeregfile_64x64.lib, fakeram_256x64.lib' \
   IR_ACTIVITY=<run 64 sign-off>/activity/activity.tcl \
   scripts/ir_estimate.sh build/ir/run84 build/run79/4_cts.odb

Supply, resistances and power follow the sign-off's ir check as closely as
we could match them:

.. list-table::
   :header-rows: 1

   * - item
     - sign-off's ir check
     - estimate (run 84)
   * - database
     - the final routed database
     - run 79's tree database, no routing, fill or later repair
   * - supply
     - 0.7 V, the typical corner
     - 0.7 V
   * - feed points
     - ``power.sources``, 400 on VDD and 393 on VSS
     - the same points, each a 2 um square in the PSM source file
   * - sheet resistance
     - the kit's (M1 1.268 to M7 0.401 ohm a square), M8 and M9 at M7's
       0.401, vias 17.2 to 6.3 ohm a cut
     - the same
   * - cells
     - the workload's activity on the final netlist, extracted parasitics,
       typical corner
     - OpenSTA at the typical corner on placement parasitics, with run 64's
       workload activity set on the 54,138 of 277,492 pins whose names
       match, the rest propagated: 10.3 mW (run 64's sign-off: 9.8 mW)
   * - macros
     - Liberty power plus ``macro_mw``
     - the same: 4.11 mW a register file, 4.64 mW an MSI-X half
   * - slices
     - their own run's power
     - 29.99 mW each, the slice's sign-off of runs 66 and 68
   * - total
     - 173.3 mW (run 64)
     - 172 mW

The extraction rules' 8.4e-3 and 8.9e-3 for M8 and M9 are not used, because
the sign-off sets its own resistances whatever ``set_layer_rc`` gives, and
for M8 and M9 these are M7's 0.401 ohm a square.

A first try with OpenSTA's default activity (a variant of run 84) put
120 mW into the top's cells and read 4.63% and 3.90% on the same database. The script therefore needs the
workload's activity and stops without it.

The method on run 64
--------------------

Run 85 applies the same script to run 64's final database, with run 64's
945 feed points in 1.6 um squares (its straps' width) and its own workload
activity on every pin. The sign-off read that database at 3.34% and 3.26%.
The estimate finds the same worst instances at the same places and reads
about a quarter higher::

   VDD: worst drop 4.186% (29.30 mV) at u_staging.g_lane\[1\].u_regfile.u_macro (81.94, 294.72) on M1
   VSS: worst drop 4.094% (28.66 mV) at u_staging.g_lane\[2\].u_regfile.u_macro (94.04, 294.72) on M1

Power agrees within 1% (171 against 173 mW), and the resistances are the
same. On run 79's database (variants of run 84), squares of 0.4, 2, 4 and
8 um read 1.85, 1.78, 1.64 and 1.56% on VDD, and loading the platform's
layer RC or not changed nothing. So the difference most likely lies in how PSM takes a source file's
squares against the sign-off's own feed, which we did not trace. The estimate
is taken as about 25% pessimistic.

Run 84: the bit-column grid
---------------------------

::

   Net              : VDD
   Total power      : 1.72e-01 W
   Supply voltage   : 7.00e-01 V
   Worstcase IR drop: 1.24e-02 V
   Percentage drop  : 1.78 %
   VDD: worst drop 1.776% (12.43 mV) at u_staging.g_lane\[0\].u_regfile.u_macro (57.75, 240.72) on M1

   Net              : VSS
   Worstcase IR drop: 1.04e-02 V
   Percentage drop  : 1.48 %
   VSS: worst drop 1.482% (10.38 mV) at u_staging.g_lane\[1\].u_regfile.u_macro (92.31, 240.72) on M1

.. list-table:: Drop at each macro, run 84 (% of 0.7 V)
   :header-rows: 1

   * - macro
     - x (um)
     - VDD
     - VSS
   * - staging lane 0
     - 57.75
     - 1.776
     - 1.253
   * - staging lane 1
     - 92.31
     - 1.463
     - 1.482
   * - staging lane 2
     - 138.96
     - 1.680
     - 1.302
   * - staging lane 3
     - 195.99
     - 1.475
     - 1.290
   * - staging lane 4
     - 310.04
     - 1.501
     - 1.321
   * - staging lane 5
     - 368.79
     - 1.530
     - 1.118
   * - staging lane 6
     - 417.17
     - 1.374
     - 1.446
   * - staging lane 7
     - 475.92
     - 1.525
     - 1.376
   * - MSI-X, low and high halves
     - 34.28, 10.52
     - 1.156, 1.057
     - 0.896, 0.842
   * - slices 0 to 3, at their pins
     - \-
     - 0.561 to 0.605
     - 0.509 to 0.770

Both rails are under the top's 2.0%, and under it by more once the method's
25% is allowed for. The register files stay the worst places. The worst
cell reads 1.21% on VDD, in the row ends beside lane 0's file, and 0.77% on
VSS, and south of y = 220 um no cell reads over 0.86% and 0.54%. At the
slices the top's drop is 0.8% at most, and the slice's own 0.27% (run 66)
comes on top.

Where the drop comes from
-------------------------

Each file draws 5.9 mA through 19 VDD and 20 VSS pin stripes of 96 nm on
M4, on a 28 um macro, fed by the 0.12 um M5 straps every 2.7 um above it.
With M8 and M9 at the extraction rules' 8.4e-3 and 8.9e-3 ohm a square,
almost no resistance, the same database reads 1.08% and 1.00% (a variant of
run 84).
So about 0.7 points of the VDD figure lie in the mesh and the spreading from
the bumps, and about 1.1 points between M7 and the files' pins.

The order of the files follows the chequer board. Each file stands near a
bump of one rail and in a hole of the other. Lane 0's file (x = 57.75 um)
has VSS's bump at x = 54.16 um above it, but VDD's nearest bumps are 40 um
to the east and west in the top row and 38 um to the south, so VDD is worst
there and VSS second from best. Lane 6 (x = 417.17 um) sits under a VDD
bump and reads the lowest VDD drop, and lane 5 under a VSS bump the lowest
VSS drop.

We left ``flow/qsr_top/grid.tcl`` and ``scripts/bump_sources.py`` as they
are, since the estimate meets the share with margin. Should the sign-off of
a routed top read over 2.0%, the larger part to work on is the feed below
M8: straps of the memories' grid on M5 over each file, across its pin
stripes. Moving the bump grid helps one rail at a file and hurts the other,
since every file stands in a hole of one of them.

Run 86: the files on their side
-------------------------------

Run 101 laid seven of the eight register files on their side (``MXR90``),
where their M4 supply bars run upright and reach the grid only through via
stacks to the M6 straps that cross them (``side_files`` in
``flow/qsr_top/grid.tcl``), 18 VDD and 19 VSS stacks a file. We ran the same
estimate on run 101's tree database, with run 64's activity as before::

   IR_LIBS=... IR_ACTIVITY=<run 64 sign-off>/activity/activity.tcl \
   scripts/ir_estimate.sh build/ir/run86 <run 101>/4_cts.odb

.. list-table::
   :header-rows: 1

   * - figure
     - run 84, files upright (run 79)
     - run 86, files on their side (run 101)
   * - VDD drop
     - 1.78%, lane 0's file
     - 2.489%, lane 4's file (288.67, 250.42 um)
   * - VSS drop
     - 1.48%, lane 1's file
     - 1.958%, lane 1's file

The VDD estimate is over the top's 2.0% share. Run 85 read 25% above the
sign-off on the same database, so the sign-off may read near 2.0%, but we do
not count on that. The drop now sits at the files, whose current enters
through few stacks. More crossing straps over each file on its side (M6 in
the ``side_files`` grid, at a finer pitch than the core's 5.4 um) would add
stacks in proportion. Runs 120 and 121 below measure such a grid.

Bad input
---------

The source step stops when the configuration has no feed points. The slice's
configuration has none::

   $ IR_LIBS=... IR_ACTIVITY=... scripts/ir_estimate.sh build/ir/bad build/run79/4_cts.odb signoff/qsr_slice.toml
   IR ESTIMATE FAIL: signoff/qsr_slice.toml gives no power.sources.VDD
   IR ESTIMATE FAIL: python3 scripts/ir_estimate.py sources "$config" "$out" exited with 1 (line 27)

with exit 1. Without ``IR_ACTIVITY`` it stops with ``IR ESTIMATE FAIL:
IR_ACTIVITY must name a readable activity file of the sign-off's power
check``, and it also fails when a session does not finish or its log has no
IR report.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - run 64, sign-off
     - run 85, estimate on run 64
     - run 84, estimate on run 79
   * - grid
     - M8, M9 1.6 um every 20 um
     - as run 64
     - M8, M9 2 um every 10 um
   * - bumps, feed points
     - 105, 945
     - 105, 945
     - 91, 793
   * - power
     - 173.3 mW
     - 171 mW
     - 172 mW
   * - VDD drop
     - 3.34%, lane 1's file
     - 4.19%, lane 1's file
     - 1.78%, lane 0's file
   * - VSS drop
     - 3.26%, lane 2's file
     - 4.09%, lane 2's file
     - 1.48%, lane 1's file

Not checked
-----------

* The sign-off's ir check was not run, and cannot be before the top routes.
* The database has no routing, fill or decap, and none of the buffers that
  repair after global route and the ECO will add. Run 79 already carries
  15,417 hold buffers.
* Four fifths of the pins took propagated activity, because run 79's netlist
  is not run 64's. No workload was simulated on run 79's netlist.
* The slices count with the power of their own sign-off (runs 66 and 68)
  and the early views of run 64's slice.
* Current density was not looked at.
* The cause of the estimate's 25% over the sign-off on run 64 was not found.

Runs 120 and 121: more feed into the files on their side
--------------------------------------------------------

Since run 101, seven of the eight staging register files lie on their side
(``MXR90``). Their M4 supply bars then run upright beside the M5 straps and
reach the grid only through M4 to M6 via stacks where an M6 strap crosses
them (``side_files`` in ``flow/qsr_top/grid.tcl``). At the core's 5.4 um M6
pitch exactly one strap of each net crosses a file of 8.36 um height, in
its northern half, so each file's 5.9 mA entered through 18 VDD and 19 VSS
stacks, and over two or three M7 straps.

We estimated the drop on run 111's tree database (``4_cts.odb``) as it is
(run 120), then on a copy whose grid was ripped up and rebuilt by pdngen
with the changed ``grid.tcl`` (run 121). The same rebuild with the unchanged
``grid.tcl`` gave the same shapes and exactly the figures of run 120.

Activity
~~~~~~~~

The sign-off's power check needs the final netlist, its extracted parasitics
and a workload simulated on it, so it cannot run on a tree database, and
run 64's activity file is no longer available. These runs therefore use an
activity file of our own. Every pin is set to a fixed share of OpenSTA's
default propagated activity, 0.080 for standard cells and 0.212 for macro
pins, chosen so that the power matches run 84's workload figures:

.. list-table::
   :header-rows: 1

   * - power
     - run 84, workload activity
     - runs 120 and 121, scaled activity
   * - top cells
     - 10.3 mW
     - 10.55 mW
   * - register file, with its 3 mW
     - 4.11 mW
     - 4.120 mW
   * - MSI-X half, with its 4 mW
     - 4.64 mW
     - 4.668 mW
   * - total, slices at 29.99 mW
     - 172 mW
     - 173 mW

The totals agree, but the spatial spread of the cells' power is OpenSTA's
default one and not the workload's, and no pin takes its activity by name
(``activity: 0 of 272780 pins by name``). The absolute figures of runs 120
and 121 are therefore not comparable with runs 84 and 85. Only run 121
against run 120 is a fair comparison, since both use the same activity.

Run 120: where the drop is
~~~~~~~~~~~~~~~~~~~~~~~~~~

::

   Percentage drop  : 2.53 %
   VDD: worst drop 2.529% (17.70 mV) at u_staging.g_lane\[4\].u_regfile.u_macro (288.67, 250.42) on M1
   Percentage drop  : 1.96 %
   VSS: worst drop 1.956% (13.69 mV) at u_staging.g_lane\[1\].u_regfile.u_macro (91.68, 250.42) on M1

VDD is over the top's 2.0% share at lanes 1 to 7 except 5, and the upright
file of lane 0 reads 1.778% as in run 84. The drop is local to each file. At
lane 4 the cells within 6 um south of the file read 4.4 mV on average, while
the file itself reads 17.7 mV. So about 13 mV of the drop lies between the
mesh and the file's pins.

To split it we lowered the resistance of some layers a hundredfold on the
same database (VDD, variants of run 120). Note that PSM takes the platform's
``set_layer_rc`` values for M1 to M7 and V1 to V8 where they are set, so a
change in the technology layer alone changes nothing, and both were scaled.

.. list-table::
   :header-rows: 1

   * - layers lowered
     - worst VDD drop
   * - none (run 120)
     - 17.70 mV, lane 4
   * - M4, V4, M5, V5 (bars and stacks)
     - 10.58 mV, lane 4
   * - M6, V6
     - 9.10 mV, lane 3
   * - M7, V7
     - 8.70 mV, lane 4
   * - M8, V8, M9 (mesh)
     - 12.28 mV, lane 2

The file's own feed (M4 to M7) holds most of the drop, and the mesh less.
With one M6 strap over a file, the current has few stacks and runs along the
bars, and along M6 and M7 to the two or three points where they cross.

Run 121: three M6 straps and M7 at half pitch
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``side_files`` grid now has M6 straps of its own every 2.7 um (three of
each net across a file) and M7 straps every 5.4 um over the file, joined to
M4, to each other and to M8. A file on its side now takes 54 VDD and 57 VSS
stacks, and 15 VDD and 18 VSS M6 to M7 vias at lane 4 (2 and 2 before).

::

   Percentage drop  : 1.73 %
   VDD: worst drop 1.733% (12.13 mV) at u_staging.g_lane\[0\].u_regfile.u_macro (57.75, 240.72) on M1
   VDD:   u_staging.g_lane\[3\].u_regfile.u_macro        1.472% at (219.55, 250.42)
   Percentage drop  : 1.55 %
   VSS: worst drop 1.550% (10.85 mV) at u_staging.g_lane\[1\].u_regfile.u_macro (91.68, 250.42) on M1

We tried other grids over the files as variants of run 121 on the same
database and activity. The M6 and M7 tracks are counted over a file of lane
1 to 7 (131 M6 and 437 M7 tracks at 0.064 um), where supply metal or its
spacing covers the track.

.. list-table::
   :header-rows: 1

   * - grid over a file on its side
     - M6 straps a net
     - M6 tracks taken
     - M7 tracks taken
     - worst VDD on a side file
     - worst VSS on a side file
   * - core pitches (run 120)
     - 1
     - 13
     - 40 to 60
     - 2.529%, lane 4
     - 1.956%, lane 1
   * - M6 every 2.7 um
     - 3
     - 36
     - 40 to 60
     - 1.946%, lane 4
     - 1.696%, lane 2
   * - M6 every 1.8 um
     - 5
     - 61
     - 40 to 60
     - 1.856%, lane 4
     - 1.474%, lane 2
   * - M7 every 5.4 um
     - 1
     - 13
     - 107
     - 2.080%, lane 3
     - 1.745%, lane 1
   * - M6 every 4.05 um, M7 every 5.4 um
     - 2
     - 24
     - 107
     - 1.706%, lane 3
     - 1.740%, lane 1
   * - M6 every 2.7 um, M7 every 5.4 um (run 121)
     - 3
     - 36
     - 107
     - 1.472%, lane 3
     - 1.550%, lane 1

M6 straps alone stop paying after three a net, because the current still
meets M7 at only two or three straps. Run 121's grid is the only one that
brings every side file well under 2.0% on both rails. The worst VDD drop is
now lane 0's upright file, whose grid did not change (1.778% in run 120).
VSS at lanes 1 and 6 reads a little more than with M6 straps alone (1.550%
against 1.509%, and 1.419% against 1.371%). The file's own M7 straps
replace the core's over it, but we did not trace why VSS loses there.

pdngen gives the same warnings as on run 111's grid and no new one (18
PDN-0110 at lane 0's upright file and 55 PDN-0195 at the MSI-X high half),
and both nets pass ``check_power_grid``. The new supply metal ends at
y = 255.16 um, as before, 1.68 um short of the north pins, and no M7 pin
lies over a file. On run 111's placement the pins of at most 54 nets lie
north and south of one file (lane 1) and at most 93 east and west of it
(lane 6). After the change 95 of the 131 M6 tracks and 330 of the 437 M7
tracks over a file are still free, as well as the tracks south of the file.

.. list-table:: Runs 120 and 121
   :header-rows: 1

   * - figure
     - run 120, grid of run 111
     - run 121, ``side_files`` with its own M6 and M7 straps
   * - stacks into a file on its side, VDD and VSS
     - 18, 19
     - 54, 57
   * - M6 and M7 tracks taken over a file
     - 13 of 131, 40 to 60 of 437
     - 36 of 131, 107 of 437
   * - VDD drop
     - 2.529%, lane 4's file (288.67, 250.42 um)
     - 1.733%, lane 0's upright file (57.75, 240.72 um); 1.472% at lane 3, the worst side file
   * - VSS drop
     - 1.956%, lane 1's file (91.68, 250.42 um)
     - 1.550%, lane 1's file

Not checked in runs 120 and 121
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The sign-off's power and ir checks were not run. No workload was simulated
  on run 111's netlist, and the activity is the scaled default above.
* The top was not routed again with the new grid, not even globally. The
  track counts above are of the grid over the files, and the net counts come
  from pin boxes on the placement, not from a route.
* The grid was rebuilt on a placed database. The flow builds it at
  floorplan, where the same ``grid.tcl`` gave the same shapes and warnings,
  but no run has yet placed cells around the new straps.
* DRC of the new supply metal was not checked. pdngen builds its vias with
  the same settings as the core grid's.
* Current density and the 25% by which the method read high on run 64
  (run 85) were not looked at again.
