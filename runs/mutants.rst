Mutants
=======

Runs: ``signoff run signoff/qsr_top.toml --only mutants`` and the same for
``signoff/qsr_slice.toml``, about 13 minutes each. The check draws 30 mutants
over all modules (bar 26 caught) and 20 in control logic (bar 14).

The first top run (RTL of bc4c0f0, bench of 10cf0db) failed before any mutant
was drawn, because the RTL as Yosys reads it did not pass the bench; that is
recorded in ``frontend_index_writes.rst``. After the fix it drew its mutants.

.. list-table::
   :header-rows: 1

   * - level and draw
     - first run
     - after the sweep
     - after the error and replay checks
   * - top, all
     - 23 of 30
     - 24 of 30
     - 25 of 30 (fails, bar 26)
   * - top, control
     - 14 of 20
     - 18 of 20
     - 19 of 20
   * - slice, all
     - 25 of 30
     - 27 of 30
     - not rerun (CI run of commit d732490: pass)
   * - slice, control
     - 17 of 20
     - 17 of 20
     - not rerun (CI run of commit d732490: pass)

The bench changes that caught survivors:

* ``test=function`` stops every function with one open DMA in each slice, on
  a different local queue in each of four rounds, replays every function and
  writes all 1024 contexts afterwards. Several survivors sat on one queue of
  one function in one slice (for example slice 3, function 25, local queue
  2), which a directed test of function 0 never reached.
* ``test=core_reset`` holds ``m_axi_wready`` low over a core reset in the
  middle of a save, then issues a new save while bursts granted before the
  reset are still owed.
* ``test=shadow`` sends doorbells while their function replays, and
  ``test=limits`` holds eight open DMAs on every queue of slice 0.
* ``test=restore_errors`` answers the first burst of a device save with
  SLVERR and checks the rule that the interface now gives for what follows
  (no new write address from the fifth cycle, zero beats after that). This
  caught mutant 21.
* ``test=function`` checks, after each replay round, that every function
  that has just replayed takes its new records straight through: with the
  record ports stalled, ``SHADOW_DEPTH - 6`` doorbells per slice must not
  raise the almost-full interrupt. This caught mutant 103.

Top survivors
-------------

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports do not show it
   * - 2
     - ``settle`` after STOP stuck in ``qsr_seq``
     - every state that reads ``settle`` sets it again on entry
   * - 10
     - ``phase[1]`` stuck in the merge's ``accept``
     - in PHASE_DONE every slot is zero, so the accept is masked
   * - 24
     - ``act_state == RUN`` stuck at 1 in the shadow's replay append
     - a function replays only while all its queues are RUN
   * - 91
     - ``device_mode`` stuck at 1 in the merge's body group count
     - a function image never reaches the last body group
   * - 11
     - slice 2 root clock gate held open
     - power only
   * - 27
     - slice 3 reports ``seq_done`` early on RESUME
     - the sequencer also waits for the merge and the bus, so only latency
       changes, and the interface gives no latency for commands

The proofs of the first four did not finish within the check's time, so they
count as survivors. The top's all draw therefore stays below its bar and is
listed in ``signoff/pending``.
