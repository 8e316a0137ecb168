Bench steps with toggling readies (FR-1)
========================================

FR-1 requires that a ready input of a channel the block drives
(``m_axi_awready``, ``m_axi_wready``, ``m_axi_arready``,
``ctxN_record_ready``) steers only that channel's output register hold, and
that no beat or record is lost or doubled under back-pressure. We added two
pairs of bench steps, written from the interface and the plan. Every step
prints a note that starts with ``FR-1:``.

Steps
-----

Each ready that the bench drives now follows one of three patterns: its
percentage as before, inverted every cycle (``READY_TOGGLE``), or each level
held for one to three cycles at random (``READY_RUNS``). A channel at 0% stays
low in every pattern. The percentage pattern draws the same random numbers as
before, so the earlier steps are unchanged.

* ``test=axi``, at the end: awready, wready, arready and every
  ``ctxN_record_ready`` toggle each cycle while function 35 is stopped with
  13 records in the shadows, saved, discarded, restored from a changed image
  (contexts, handles and MSI-X vector with correct CRCs) and saved again. The
  other functions keep their context traffic, doorbells and completions going
  throughout. The second image must equal the restored one beat for beat,
  besides the existing checks (every beat written once, every ``wuser`` equal
  to the CRC-32C of its data, contents against the model, contexts and
  handles read back). The round is repeated for function 36 with the
  ``READY_RUNS`` pattern. The existing step with a DEVICE_SAVE of empty
  shadows and the DEVICE_RESTORE of an image with records now also runs with
  every ready toggling. At least one W beat and at least one record on every
  port must have waited on a low ready in each round.
* ``test=records``, at the end: two DMAs on each queue of function 15, then
  their 32 completions and 48 doorbells are offered back to back while every
  ``ctxN_record_ready`` toggles. Slice 3's engine takes nothing at first.
  Slice 3's doorbell and completion ready bits must fall while its records
  wait, the records of slices 0 to 2 must all be taken and delivered in the
  meantime, and after slice 3 is released all of them must be delivered.
  The scoreboard matches every record by its data, so a record taken twice
  is unknown and one that is lost is never delivered. At least one doorbell
  and one completion must be taken in the cycle after another. The step is
  repeated for function 16 with the ``READY_RUNS`` pattern.

Results on the current RTL
--------------------------

The RTL is that of main at commit fa45762 (no RTL change on this branch).
``signoff run signoff/qsr_top.toml --only bench`` and the same for
``signoff/qsr_slice.toml`` pass all twelve runs at both levels, on commit
496dbdf. The steps print (``test=records`` and ``test=axi``, seed 1)::

    136 records delivered; 42 doorbells and 28 completions taken in the cycle after another; slice 3 ready bits low with records waiting in 108 and 136 cycles
    146 records delivered; 43 doorbells and 34 completions taken in the cycle after another; slice 3 ready bits low with records waiting in 134 and 144 cycles
    AW, W and AR offers waited on a low ready in 2, 28 and 1 cycles, records on ports 0 to 3 in 68, 91, 88 and 99
    AW, W and AR offers waited on a low ready in 3, 28 and 3 cycles, records on ports 0 to 3 in 152, 127, 130 and 168

.. list-table:: Simulated cycles of the top bench (sum of the twelve runs)
   :header-rows: 1

   * - bench
     - ``test=records``
     - ``test=axi``
     - all twelve runs
     - RTL simulation reported by sign-off
   * - before (main, fa45762)
     - 4,075
     - 11,507
     - 131,172
     - 19.4 s top, 18.5 s slice (bench of commit fc22710)
   * - after (496dbdf)
     - 4,539
     - 13,847
     - 133,968
     - 20.6 s top, 18.7 s slice

The wall-clock figures move by several seconds with the machine's load (an
earlier run of the same bench read 15.1 s at the top), so the simulated
cycles are the firmer measure. Both levels stay under the 40 s limit.

With seeds 2 to 4 the AXI round sometimes saw no AW or AR offer meet a low
ready, because a function image has only a few bursts. A check on those two
channels would fail on a correct design, so only W is held to having waited.

Checks seen to fail
-------------------

We built the top bench on scratch copies of the RTL with one fault each,
none of them committed. A fault that other steps also catch was additionally
switched on only from a given time, so that the new step is judged alone.

.. list-table::
   :header-rows: 1

   * - fault
     - caught by
     - first lines
   * - ``m_axi_wready`` registered before use in ``qsr_axi_master`` (the
       case of FR-1)
     - the existing back-pressure step of ``test=axi``; switched on at the
       toggle round, the toggle round; switched on at the random round, the
       random round
     - ``write data changed before wready``,
       ``W beat 1 of 1 at 0000000300400fc0: wlast 0``
   * - ``ctx_record_ready`` registered before the shadow's output queue
     - in ``test=axi`` only the new toggle round (cycle 11551); in
       ``test=records`` the existing slow-engine step
     - ``port 0: record valid dropped before it was taken``
   * - the record router's ready bit computed from the present count instead
       of the next one, so a full buffer takes one more
     - ``test=records``, the existing stalled-engine step; switched on at
       the new step, the new step
     - ``port 2: record 5d00062d kind 0 for queue 250 ... overtook 2 older
       records``, ``records for queue 250 ... never delivered``

A ready that toggles every cycle cannot by itself show the double take of
FR-1 on one register stage: the master that learns of a take a cycle late
shows beat k again in the next cycle, but wready is low there. The
registered wready above was still caught by the toggle round, because the
registered ready also moved the master's own beat and burst bookkeeping. The
``READY_RUNS`` round, with up to three high cycles in a row, is the one that
covers the plain case.

Image cycles at three depths
----------------------------

``make image-cycles THREADS=2`` (``scripts/image_cycles.sh``) builds the top
bench at ``SHADOW_DEPTH`` 16, 32 and 48 from a copy of the package each,
runs ``test=workload`` and fails on a failed run, a missing
``FIGURE device_image_cycles`` or a figure above the limit (499 by default,
``IMAGE_LIMIT``). On commit 4b9d450::

    depth 16: device_image_cycles 498, limit 499
    depth 32: device_image_cycles 494, limit 499
    depth 48: device_image_cycles 499, limit 499
    exit 0

With ``IMAGE_LIMIT=400`` as the bad input::

    depth 16: device_image_cycles 498, above the limit of 400
    depth 32: device_image_cycles 494, above the limit of 400
    depth 48: device_image_cycles 499, above the limit of 400
    make: *** [Makefile:50: image-cycles] Error 1

The three builds take about four minutes on two threads. The missing-figure
branch was not tried.

After the last RTL changes
--------------------------

With the record router's port capture, the AXI master's W skid register and
the neighbour-first merge merged (commit 9db6745), ``make image-cycles
THREADS=2`` gives 498, 494 and 499 cycles at ``SHADOW_DEPTH`` 16, 32 and 48,
the same as before the changes. All twelve runs pass at both levels, and
the top's mutants pass both bars (``signoff run --only
lock,design,bench,coverage,mutants`` on the same commit).
