APB write held through an APB reset (run 127)
=============================================

A write held in its APB access phase through ``apb_rst_n`` could take effect
twice. AMBA APB3 keeps a transfer in its access phase until PREADY, so a
master that is not reset with the block sees one transfer, and the write in
it may take effect once or not at all.

Cause
-----

``qsr_apb_regs`` starts an access from a setup phase, or from an access phase
that has had no ``apb_pready`` in this or the previous cycle
(``access_waiting``). The second way answers an access whose setup phase fell
in the APB reset. When the setup phase was seen before the reset reached the
APB logic, the request crossed and the core took and ran the write. The reset
then cleared the request and the APB state before the acknowledgement came
back, and once the reset ended the same access phase started an access again
and forwarded the write a second time. The core cannot tell it from a new
write. For a ``CMD`` write of RESTORE the function's records went into the
shadow twice, a later SAVE wrote record counts 2, 2, 2, 0, and each doorbell
was delivered twice after RESUME.

Fix
---

An access that starts without a seen setup phase is still answered once the
reset ends, a read as before and a write with ``apb_pslverr`` and no effect
(commit e75382e). A held write therefore takes effect at most once, and an
access offered during the reset or set up in the first two ``apb_clk`` cycles
after ``apb_rst_n`` rises is still answered. ``doc/interface.rst`` (Clocks and
resets) states the rule.

Bench
-----

``test=apb_reset`` holds two writes through an APB reset that falls in each
``core_clk`` cycle of the access phase in turn, until the access is answered
before the reset acts in four phases in a row (eight phases). The master keeps
the transfer until ``apb_pready``.

* A RESTORE of function 21, whose image at A has one record in each of slices
  0 to 2: the access must be answered within 24 ``apb_clk`` cycles of the
  reset's end, the image header at A is read at most once (AXI read bursts at
  A), ``STATUS`` agrees, and where the RESTORE ran a SAVE to a second address
  holds counts 1, 1, 1, 0 with each record once, and after RESUME each
  doorbell is delivered once.
* An ``IMAGE_ADDR_LO`` write, which must end with the old or the written
  value, and with the written one after an answer without ``apb_pslverr``.

Before the mend the RESTORE step fails at depths 16 and 48 wherever the reset
falls in the first ``apb_clk`` cycle of the access phase (``core_clk`` cycles
0 to 3):

.. code-block:: text

   BENCH FAIL cycle 6655: one RESTORE written to CMD and held through apb_rst_n (fell in core_clk cycle 0 of the access phase) read the image header 2 times
   function 21 image at 0000000500009000 header: slice 0 record count 2, expected 1

After it the access in those phases ends with ``apb_pslverr`` five cycles
after ``apb_rst_n`` rises and the header is read once. In cycles 4 to 7 it
is answered before the reset acts, without an error, and the RESTORE runs
once. The ``IMAGE_ADDR_LO`` write ended with the written value in all eight
phases, four of them with ``apb_pslverr``. All twelve runs pass at depths 16,
32 and 48, and the device image ends at 498, 494 and 499 cycles
(``scripts/image_cycles.sh``).

Two outcomes that the checks allow never occurred: an answer with
``apb_pslverr`` because the first RESTORE was still busy, and a write dropped
with no RESTORE at all. The bench's ``apb_clk`` always rises 0.1 ns after a
``core_clk`` edge, so the sweep moves the reset against the access phase and
not against the other clock.

Layout, run 127
---------------

The top was patched by a functional ECO on run 126's layout rather than laid
out again, since a new layout from synthesis takes about five hours to its
views. ``flow/eco/write_unseen.mk`` runs on run 126's build folder and is not
part of ``make``, which builds a new layout from the mended RTL and needs no
patch.

The patch adds three cells beside the APB registers (NOR3, NAND3, AND2) and
feeds the decode of ``paddr_q[8]`` with ``paddr_q[8] | write_unseen``. Bits
15:8 of the address only decide whether the access names a register, so a
write whose setup phase was not seen becomes an access to no register, which
the APB state machine already answers with ``apb_pslverr`` and does not
forward. It goes into the ECO stage's database, and the swap and final stages
and the views run again on the result (router twelve threads, swap and final
eight, views four).

.. code-block:: text

   eco: paddr_q[8] decode loads: _081247_/C
   eco: u_apb_regs.eco_access_write_nor at 61.290 184.950 um
   cells added: 3, decode loads moved: 1, router violations: 0

With only the patch's nine nets unrouted, the router stopped in its first
iteration on a pin without access point (DRT-1231, the SE pin of
``u_merge.g_slice[3].broadcast_data[182]`` on an untouched scan enable net),
both from the swap stage's database and from the ECO stage's. Every signal
net was therefore routed again from its guides, as the ECO stage does, from
45,462 to 0 violations in eight iterations (60 min). The first attempt
stopped at its own check on the register names, which the database keeps
with escaped brackets. The check on router violations was not seen to fail.

.. list-table::
   :header-rows: 1

   * - top
     - setup (ps)
     - TNS (ns)
     - hold (ps)
     - slew pins
   * - run 126, ECO stage, names mended
     - -149.7
     - -176.9
     - +7.2
     - 63
   * - run 127, patched and rerouted
     - -147.0
     - -164.3
     - +7.1
     - 79
   * - run 126, swap stage
     - -113.8
     - -96.5
     - +7.2
     - 18
   * - run 127, swap stage
     - -108.2
     - -83.8
     - +7.1
     - 20

The swap stage moved 6,242 cells (2,628 to L, 3,614 to SL, 462 steps back
for hold), against 6,388 in run 126. The sign-off's frozen check, with run
126's swap-stage database as its start (``flow/eco/write_unseen.toml``),
passes: no cell moved or removed, 3 added, 754 in another flavour than run
126's swap gave them, 49,080 nets rerouted, and the same ports, pins, pin
order, outline and clock tree.

Equivalence
-----------

The sign-off compares the layout register by register with
``files.synth``. Against a fresh synthesis of the mended RTL (63,524 cells)
it failed on 3,157 registers and 58 macro inputs of the save path. Synthesis
merges the merge's ``restore_mode`` into one of its eight kept column copies,
which are equal registers, and the fresh synthesis chose column 4's where
run 123's netlist, and so the layout, has column 3's:

.. code-block:: text

   run 123's netlist   u_staging.write_room, u_msix.save_valid read u_merge.g_column[3].restore_copy
   fresh synthesis     u_staging.write_room, u_msix.save_valid read u_merge.g_column[4].restore_copy

The check takes each register's output as a free input, so two copies that
always hold the same value count as different. The layout is therefore
compared with its own netlist, run 123's synthesis with the same patch
(``flow/eco/write_unseen_netlist.tcl``), and the rtl check compares it with
the mended RTL.

The layout part ran as committed at 441eade. The patch then moved into a
proc of its own (``flow/eco/write_unseen_patch.tcl``), which the netlist
script shares, without a change in what it does.

Sign-off
--------

``signoff run signoff/qsr_top.toml --record -j 10`` on run 127 with run
125's slice views, 86 minutes:

.. code-block:: text

   PASS  equiv        6 of 6 items passed
   PASS  rtl          7 of 7 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench        16 of 16 items passed
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed
   PASS  ir           2 of 2 items passed
   OPEN  slack        35 of 36 items passed
   OPEN  clocks       11 of 16 items passed
   OPEN  electrical   7 of 13 items passed
   SIGNOFF OPEN qsr_top (not signed off): 24 passed; open: slack, clocks, electrical, levels, goals

.. list-table::
   :header-rows: 1

   * - sign-off
     - run 126
     - run 127
   * - setup, SS
     - -128.0 ps, 2,181 endpoints, 126.5 ns
     - -111.1 ps, 2,172 endpoints, 113 ns
   * - hold, FF
     - +2.5 ps
     - +2.4 ps
   * - port-register skew, SS
     - 70.3 ps
     - 70.2 ps
   * - clock-pin slew, TT
     - 166.4 ps at 22 pins
     - 164.0 ps at 22 pins
   * - slew over 320 ps, SS
     - 22 pins
     - 20 pins
   * - IR drop, VDD / VSS
     - 1.45% / 1.20%
     - 1.45% / 1.20%
   * - mutants, all / control
     - 26 / 18
     - 26 / 18, the same survivors

The worst path is still slice 0's restore lane into the merge's broadcast
registers, and the run changes none of the open items. The first whole run
compared the layout with the fresh synthesis, failed on equivalence as
above, and was stopped once its netlist had been replaced.

The project's own checks on runs 125 and 127 give the same verdicts as on
runs 125 and 126. Scan shift (21 chains, 3,318 cycles), the four-state check
and idle power (7.64%) pass. The target checks fail on the slice's insertion
(334.8 ps) and the top's worst clock-gate enable (-108.2 ps, run 126:
-100.0 ps), the floorplan targets on utilisation, and flat timing on slow
setup (-108.2 ps at a merge clock gate's enable, run 126: -102.9 ps) and
fast hold (-12.9 ps). The slice's figures were read from the repeat of its
sign-off on commit 5327120, whose parasitics the target checks need.

The slice's sign-off reads the top's RTL and testbench for its bench, so it
was repeated on commit 757f58a (``signoff run signoff/qsr_slice.toml
--record``, 20 minutes): OPEN with 26 checks passing, on the same slew miss
(7 pins, 322.3 ps) and die area, and the same figures in
``runs/signoff.csv``.
