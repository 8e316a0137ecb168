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

Bench of commit 0b9955f
-----------------------

Three further tests were added for mutants that survived the draws of the
RTL as it stands now:

* ``test=context`` stops slice 0 under context writes spaced four cycles
  apart; the odd queue beside a written even queue must reach STOPPED as
  soon as a queue with the same spacing does. This catches top mutant 104,
  a write that holds the wrong queue in STOPPING.
* ``test=records``: after function 13 has replayed its records, doorbells to
  a stalled slice 3 engine must not raise SHADOW_ALMOST_FULL. This catches
  top mutant 103, a replay flag that never clears.
* ``test=axi``: a DEVICE_SAVE with empty shadows ahead of the DEVICE_RESTORE
  of an image with records, then a checked SAVE of the restored records.
  This catches slice mutant 5, save beats sent outside a save.

``signoff run --only mutants`` on commit 919e20e passes at both levels
(top 455 s, slice 210 s) and names these survivors:

.. list-table::
   :header-rows: 1

   * - level, mutant (draw)
     - change
     - why the ports do not show it, by reading the RTL
   * - top 1 (all)
     - ``qsr_seq.sv`` line 328: bit 1 of ``settle`` after STOP stuck at 1
     - every state that reads ``settle`` sets it again on entry
   * - top 11 (all)
     - ``qsr_slice.sv`` line 108: slice 2's ``any_stopping`` stuck at 1 in
       the root gate's enable
     - the root clock gate stays open: power only
   * - top 24 (all)
     - ``qsr_shadow.sv`` line 331: ``act_state == RUN_STATE_RUN`` stuck at 1
       in slice 3's replay append
     - a function replays only while all its queues are RUN
   * - top 27 (all)
     - ``qsr_shadow.sv`` line 504: slice 3's ``resume_command`` inverted in
       ``command_done``
     - the sequencer also waits for the merge and the bus, so only the cycle
       on which STATUS.DONE is set changes, and the interface specifies no
       latency for it
   * - top 92 (control)
     - ``qsr_merge.sv`` line 191: ``device_mode`` stuck at 1 in the body
       group count
     - a function image never reaches the last body group

These are readings, not proofs, and stay listed as weaknesses of the bench.
The same draw left slice mutants 17, 90, 104 and 106, which the next
section takes up.

Slice survivors at the slice's own ports
----------------------------------------

Two of the slice survivors above were answered in ``qsr_lane_tb``, which
drives the slice alone and so can send what the top never sends:

* A third function restore leaves idle cycles between the low and high half
  of every beat, and between two low halves. The half rules place a half by
  its flag alone, so each beat must still be complete. This catches mutant
  17, whose ``input_low`` lasts one cycle: the high half after a gap is
  dropped and the RESTORE never ends.
* Every ready output, ``ctx_record_valid`` and ``save_valid`` must be low
  from the third cycle of each reset, at power-up and in a second reset
  after the restores. After that reset the contexts and handles must be
  kept, the queues must be RUN and the shadow empty, and a read offered in
  the first cycle after it must be answered. This catches mutant 106, which
  holds ``completion_ready`` high in reset.

Both checks were tried on copies of the RTL with each mutant applied by hand:
the lane bench fails on both and passes on the RTL as it stands.

Mutants 90 and 104 are left as survivors, for the reasons below.

.. list-table::
   :header-rows: 1

   * - mutant
     - change
     - why the ports do not show it
   * - slice 90 (control)
     - ``mode == MODE_SAVE`` stuck at 1 in the record phase of the save
       generator
     - the record phase can outlast its SAVE only when a second command
       reaches the slice before the SAVE's ``seq_done``. The slice boundary
       holds ``seq_function`` from ``seq_valid`` until ``seq_done``, the top
       never sends such a command, and the interface gives no outcome for
       one. A bench outside the repository that sent a second SAVE before
       the first had ended saw the restarted SAVE hang on the mutant.
   * - slice 104 (control)
     - ``command_valid`` stuck at 0 in the pack's ``done``
     - it differs only when a new command arrives in the cycle in which a
       SAVE or RESTORE ends, again before that command's ``seq_done``

``signoff run signoff/qsr_slice.toml --only lock,design,bench,coverage,mutants``
on the new bench passes: all 29 of 30 (bar 26), control 18 of 20 (bar 14),
lines and branches 100%. The mutant check took 469 s, against 210 s for the
run on commit 919e20e, because three cores were used beside layout runs.
Mutant 10 (all), ``!pending_select[QUEUE]`` stuck at 1 in the run state of
``u_quiesce``, is a survivor of this run only. The run on commit 919e20e set
it aside by the tool's own rule, but here that proof was stopped at its CPU
limit before it finished. The lock check had nothing to compare from this
work tree. The twelve runs of ``qsr_tb`` took 18.5 s of RTL simulation at
the slice and 19.4 s at the top (``signoff run signoff/qsr_top.toml --only
bench``), against the 40 s limit. The lane bench adds about 0.01 s.

Bench with the FR-1 steps
-------------------------

``signoff run signoff/qsr_top.toml --only mutants`` on commit 496dbdf (the
RTL of fa45762 with the toggling-ready steps of
``runs/bench-fr1-readies.rst``) passes in 581 s: all 26 of 30 (bar 26),
control 19 of 20 (bar 14, one more proved equivalent). The survivors are
the same five as on commit 919e20e (top 1, 11, 24, 27 and 92), with the
readings above. The new steps neither catch nor lose any drawn mutant. A
registered ``ctx_record_ready`` in the shadow, which no earlier step of
``test=axi`` caught, is caught by the new toggle round, but the draw holds
no mutant of that kind.

Neighbour-first merge, port capture and the W skid
--------------------------------------------------

Commit 9db6745 brings the neighbour-first merge, the port capture of the
record router and the skid register behind the AXI W output. We ran
``signoff run signoff/qsr_top.toml -j 3 --only bench,mutants`` on it without
any bench change, and ``--only bench`` for ``signoff/qsr_slice.toml``:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - top bench
     - 12 of 12 runs pass, 15.5 s of simulation
   * - slice bench (``qsr_tb`` with the slice as ``dut.u_slice0`` to ``u_slice3``)
     - 12 of 12 runs pass, 15.4 s of simulation
   * - top mutants, all
     - 26 of 30 (bar 26)
   * - top mutants, control
     - 18 of 20 (bar 14), one more proved equivalent
   * - mutant check time
     - 1,045 s on three threads

The draw and the survivors are the same as in the run that the merge change
itself was judged by. Survivors 11, 24 and 27 sit in the slice, the shadow
and the quiesce tracker, whose RTL has not changed since the readings above,
so only the paths from the top into them had to be checked again. Survivors 2,
93 and 96 are read here for the first time on this RTL (2 is the old top 1 on
the same line):

.. list-table::
   :header-rows: 1

   * - mutant (draw)
     - change
     - reading
   * - 2 (all)
     - ``qsr_seq.sv`` line 328: bit 1 of ``settle`` held at 1 in
       ``STATE_SLICE_WAIT`` once every slice has answered
     - equivalent
   * - 93 (control)
     - ``qsr_merge.sv`` line 200: ``device_mode`` stuck at 1 in
       ``device_mode & (body_group == LAST_GROUP)``
     - equivalent
   * - 96 (control)
     - ``qsr_merge.sv`` line 470: slice 1's ``restore_high`` cleared in every
       cycle with no load and no shift, instead of on a drain only
     - equivalent while the slice keeps its ready rule
   * - 11 (all)
     - slice 2's root clock gate held open by ``any_stopping``
     - power only, unchanged
   * - 24 (all)
     - slice 3's replay append without the RUN check
     - equivalent, unchanged
   * - 27 (all)
     - slice 3's shadow reports ``command_done`` in every cycle but a RESUME
     - latency of ``STATUS.DONE`` at most, unchanged

Mutant 2. The select sits on ``settle`` in ``STATE_SLICE_WAIT`` when no
slice is pending. The STOP branch writes 2, whose bit 1 is already set, so
only RESUME, the CHECK and DISCARD steps of DISCARD and a refused DISCARD
change, and they leave ``settle`` at 2 or 3 instead of counting it down. Those
branches go to ``STATE_IDLE`` or stay in ``STATE_SLICE_WAIT``, and neither
reads ``settle``. Every state that reads it is entered on an edge that writes
it: 2 on the way to ``STATE_STOP_QUIESCE``, ``STATE_SAVE_COUNT``,
``STATE_SAVE_STREAM``, ``STATE_READ_WAIT`` and ``STATE_RESTORE_STREAM``, 1 on
the way to ``STATE_READ_CHECK``. The launch writes it only in ``STATE_IDLE``
and ``STATE_WAIT_BUS``, never in the cycle of the mutated select, and
``settle`` drives nothing else.

Mutant 93. ``device_mode`` is 0 only for a function image. Its body phase is
entered only from the header or record phase, which sets ``body_group`` to 0.
Position 3 of group 0 moves to group 1, and position 3 of group 1 takes the
branch before the mutated one (``!device_mode & (body_group == 7'd1)``) to the
MSI-X slot, which ends the phase. The mutated branch is therefore reached with
``body_group`` at 0 only, never at ``LAST_GROUP`` (99), and is not taken in
either version. ``body_group`` has no reset, but a reset puts the phase in
``PHASE_DONE`` and a start in ``PHASE_HEADER``, so a stale group never reaches
the body.

Mutant 96. The two versions differ only when slice 1's restore register holds
its high half and slice 1 does not take it, that is with ``restore_ready`` low
in the cycle after the low half was taken. The pack raises its registered
``restore_ready`` only when its input register will be empty. A ready that was
high for the low half in cycle t therefore stays high in t+1: the low half
loads nothing, the input register was already empty, and the loaded-beat
count is unchanged. Only a reset or an aborting command in cycle t lowers it.
The slice's reset register and the top's sample the same synchroniser output,
so a reset clears the merge's register in the same cycle, and the sequencer
sends no slice command during a restore until all four slices have ended it.
The high half is thus always taken in the cycle after the low half, as the
slice boundary in the interface states, and the mutant is not visible at the
top's ports. The merge's restore stage meets the general half rule (the sender
holds valid, flag and data until the transfer) only because of that slice
rule, and no bench of the top can hold a slice's ready low between two halves.

Mutants 11, 24 and 27. The changed top RTL reaches them only through the
record router's outputs to the slices and the merge's lanes, which neither
reading depends on. Mutant 24 still rests on the quiesce tracker: ``replaying``
is set only by RESUME, which sets the function's queues to RUN on the same
edge, and cleared by STOP, which is the only way a queue leaves RUN, and
``act_state`` and ``act_replaying`` are captured together. For mutant 27 the
sequencer stops waiting for slice 3's ``seq_done``. STOP, RESUME, CHECK,
DISCARD, RESERVE and RELEASE end in the same cycle in every slice that gets
them, so the wait still ends with the other slices. The exception is a
RELEASE sent to slice 3 alone, after slices 0 to 2 refused a RESERVE, which
ends a few cycles sooner while slice 3 frees its entries in those cycles. A
SAVE or RESTORE also waits for the merge, MSI-X and the bus. In every case at
most the cycle in which ``STATUS.DONE`` is set moves, which the interface does
not fix. A CMD write that reached the core in those few cycles would be
accepted instead of refused with ``apb_pslverr``, and its slice command would
meet slice 3 still at work. No bench step aims a CMD write at that window,
which is a weakness of the bench.

To test the readings, we applied each of the six mutants by hand to a copy of
the RTL. The slice mutants went only into the drawn instance, through a
renamed copy of the slice and the shadow. A copy of the bench printed every
output of ``qsr_top`` whenever one changed (the sign-off bench may not write
files, so the copy is not kept). In all twelve runs each mutant gave the same
trace as the unchanged RTL, to the cycle and bit, and every run passed. To
show that the comparison can fail, merge mutant 7 (``beats_of_slice[2]`` stuck
at 1 in ``first_ready``, caught by ``test=records``) was applied the same way.
It changed the traces of eight runs and failed six of them. For mutant 27
this also shows that ``STATUS.DONE`` did not move in any of the bench's
commands. These comparisons cover the bench's stimulus only, so the six
remain readings, not proofs. The tool's own proofs were stopped at their
CPU limit, and no bench step was added, because none of the six changes
behaviour at the top's ports.

Post-freeze fixes
-----------------

On the mended RTL (commit 6cdac90, with the new bench cases),
``signoff run signoff/qsr_top.toml --only lock,design,bench,coverage,mutants``
passes: all 26 of 30 and control 18 of 20, with the survivors 2, 11, 24, 27,
93 and 96 read above. The slice's sign-off of run 122 gives all 28 of 30 (27
by ``qsr_tb`` alone) and control 18 of 20 (17 by ``qsr_tb`` alone, two more
proved equivalent). Its survivors are 10, 90 and 104, read above, and one new
to this draw:

.. list-table::
   :header-rows: 1

   * - level, mutant (draw)
     - change
     - why the ports do not show it, by reading the RTL
   * - slice 15 (all)
     - ``qsr_shadow.sv`` line 265: ``act_source == source`` stuck at 1 in
       ``act_skip``
     - every record that follows one in the act stage waits one more cycle,
       so the slice handles one record every two cycles. Order and content
       stay the same, and the interface gives the slice's record rate only as
       a maximum, so no bench step can fail it on the specification.

The interface now states the rate that the slice reaches, one record every
cycle with the two kinds in turn, while records of both kinds wait for queues
of different functions and no command or context request is under way. The
last step of ``test=records`` holds each slice to it at the top's ports. It
offers 200 doorbells for functions 24 to 27 and 200 completions for functions
28 and 29 back to back, and a 300-cycle window from the 20th cycle after the
first offers must see at least 298 records delivered, 148 of each kind. The
unchanged RTL delivers 150 and 150 in every slice at depths 16, 32 and 48.
With mutant 15 applied by hand to a copy of the RTL every slice delivers 75
and 75 at all three depths, and the run fails::

  BENCH FAIL cycle 5079: slice 0 handled 75 doorbells and 75 completions in 300 cycles with both kinds waiting for different functions, not one record a cycle in turn (at least 298, 148 of each kind)

Slice mutant 15 is therefore caught by ``test=records``. The slice's
sign-off run on the commit that adds the step (run 125, second sign-off)
catches 29 of 30 mutants in the all draw, with survivor 10 alone, and 18 of
20 in the control draw, with two more proved equivalent.
