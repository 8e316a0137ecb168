Murphi models
=============

Run: ``make model`` at commit 4718fa8, rumur from Debian, verifiers built with
``cc -O2 -mcx16`` and four threads, 7 min 3 s in all.

.. list-table::
   :header-rows: 1

   * - model
     - result
     - states
     - time
   * - ``protocol``
     - pass
     - 1,603,408
     - 128 s
   * - ``pipeline``
     - pass
     - 167,552
     - 28 s

Each broken variant clears one rule switch and must fail. All 13 failed as
expected, for example::

    protocol-EJECT_RULE: caught as expected, liveness property "slice can drain" violated (158 s)
    protocol-DISCARD_SEES_BUFFER: caught as expected, invariant "nothing of the function is left behind after DISCARD" failed (0 s)
    pipeline-READY_FROM_RESERVATION: caught as expected, request meets the stream in a bank slot (8 s)
    pipeline-WRITE_AT_READ_EDGE: caught as expected, read misses an earlier write (4 s)

The models are at their smallest colliding size (two queues, three shadow
entries, limits 3 and 2 standing for 48 and 32), so the shadow depth of the
build does not enter them. What they leave out is listed in
``model/README.rst``.
