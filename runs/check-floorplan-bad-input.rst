Floorplan check on a broken database
====================================

``scripts/check_floorplan.py`` passed the slice's globally placed database
with no failure. To see that it fails where it should, we broke a copy of that
database in a scratch OpenROAD session and checked it again:

* the descriptor store turned from ``MY`` to ``R0``, so that its pins face the
  west edge;
* ``ctx_req_valid`` moved from the south edge to the north edge;
* the SE pin of one scan flop disconnected from ``scan_en``.

::

   openroad -exit -no_init -python scripts/check_floorplan.py --level qsr_slice --stage global BROKEN.odb

   FAIL  u_desc_store.u_ram.u_macro (fakeram_256x64, R0) has its pins toward the logic
   FAIL  u_desc_store.u_ram.u_macro keeps 2.16 um free of rows, not 168 such as ['ROW_384_2', 'ROW_385_2', 'ROW_386_2']
   FAIL  pins on their edges (1154 north, 315 south), not 1 such as ['ctx_req_valid']
   FAIL  315 ctx_* pins in order along their edge, not 1 such as ['ctx_req_valid']
   FAIL  scan_en reaches SE of 6814 of 6815 flops
   check_floorplan qsr_slice: 5 failed

The script exited with 1. Turning the macro in place also moved its box off
the rows that the tap step had cut, so the keep-out check failed with it. A
database that cannot be read stops the script with a non-zero exit as well.

.. list-table::
   :header-rows: 1

   * - database
     - failed items
     - exit
   * - globally placed slice
     - 0
     - 0
   * - broken copy
     - 5
     - 1

Pending utilisation and scan ports
----------------------------------

Two items were added after run 49. With ``--pending signoff/pending``, a
utilisation outside its band is reported as ``open`` when the pending file
lists the level's key (``slice_utilisation`` or
``top_free_area_utilisation``), and does not count as a failure; every other
item still fails. The scan-port item checks that each ``scan_in`` port
reaches, through buffers, only flops' ``SI`` pins and slices' ``scan_in``
pins, and that each ``scan_out`` port comes only from a flop's or lockup
latch's output or a slice's ``scan_out`` pin. The top's functional
constraints rest on it (``constraints/qsr_top.func.sdc``, SLICE CHAINS).

On run 49's placed slice (45%, placement density 0.50), with and without the
pending file, and on a copy in which ``scan_in[0]`` also drives the ``A`` pin
of one ``NAND2x1`` cell (rewired by a scratch odb script):

::

   --pending signoff/pending, run 49:
   open  utilisation 46.8% of 18924 um2, target 54% (52 to 60% once placed) (listed in the pending file as slice_utilisation)
   pass  8 scan ports join only scan pins
   check_floorplan qsr_slice: 0 failed, 1 open

   no pending file, run 49:
   FAIL  utilisation 46.8% of 18924 um2, target 54% (52 to 60% once placed)
   check_floorplan qsr_slice: 1 failed, 0 open

   --pending signoff/pending, rewired copy:
   FAIL  8 scan ports join only scan pins, not 1 such as ['scan_in[0] to NAND2x1_ASAP7_75t_R/A']
   check_floorplan qsr_slice: 1 failed, 1 open

Run 48's placed top passed the scan-port item with its 42 scan ports (0
failed, 1 open: free-area utilisation 26.9% of 48,756 um2).

Channels and run 64
-------------------

The top's item for the channels between slices was added for run 64. The
slices stand in one row, so each channel is the gap between the outlines of
two neighbouring slices, and every gap must lie between 0 and 12 um.
``make floorplan-targets`` runs the script on each level's placed database
without the pending file, so a utilisation miss fails there. On run 64 every
item passes except utilisation, at both levels::

   FAIL  utilisation 46.3% of 18924 um2, target 54% (52 to 60% once placed)
   check_floorplan qsr_slice: 1 failed, 0 open

   pass  channels between 4 slices 11.232, 11.232, 11.232 um, at most 12 um
   FAIL  utilisation 12.7% of 107533 um2, target 52% (50 to 58% once placed)
   check_floorplan qsr_top: 1 failed, 0 open

On a copy of run 64's placed top with ``u_slice3`` moved 1 um east in a
scratch odb script, the channel item failed, as did the slice's keep-out
from the rows it now overlaps::

   FAIL  u_slice3 keeps 2.16 um free of rows, not 656 such as ['ROW_16_5', 'ROW_17_5', 'ROW_18_5']
   FAIL  u_slice3 keeps 2.16 um free of cells, not 656 such as ['PHY_EDGE_ROW_16_5_Left_6992', 'PHY_EDGE_ROW_17_5_Left_6993', 'PHY_EDGE_ROW_18_5_Left_6994']
   FAIL  channels between 4 slices 11.232, 11.232, 12.232 um, at most 12 um
   check_floorplan qsr_top: 4 failed, 0 open

Each level takes 3 to 10 s.

Bit columns
-----------

The top's items for the bit-column floorplan (slice row and channels, core
width against the row, beat pins over their columns and in bit order, each
register file in its lane's column, the centre pins and ``core_clk``) were
checked on two placed databases:

.. list-table::
   :header-rows: 1

   * - database
     - failed items
     - exit
   * - run 70 (bit columns)
     - 0 (free-area utilisation open)
     - 0
   * - run 64 (first pass, a bad input for the new items)
     - 11
     - 1

The failures on run 64 are the beat pins out of bit order and off their
columns, the core 113.184 um wider than the row of slices, six register files
outside their lanes' columns and 225 record and AXI control pins outside the
centre window (``runs/top-bit-columns.rst``).

Register files on their side
----------------------------

A register file on its side must have its pins on its south edge, toward
the logic, and an upright one must face the centre. We checked the rule on
run 112's placed top as built, and on a copy in which lane 3's file was
turned from ``MXR90`` to ``R270`` in place (same box, pins on the north
edge), by a short odb script outside the repository::

   run 112, as placed
   open  utilisation 29.2% of 46567 um2, target 52% (50 to 58% once placed) (listed in the pending file as top_free_area_utilisation)
   check_floorplan qsr_top: 0 failed, 1 open

   run 112, lane 3's file turned to R270
   FAIL  u_staging.g_lane\[3\].u_regfile.u_macro (fakeregfile_64x64, R270) has its pins on its south edge, toward the logic
   check_floorplan qsr_top: 1 failed, 1 open

The check exits 0 on the first and 1 on the second. A first try turned the
file to ``R90`` and let odb move its origin, and the check then failed on the
file's keep-out (40 rows and 1,014 cells inside it) but passed its pins,
which ``R90`` also puts on the south edge.
