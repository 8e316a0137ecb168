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
