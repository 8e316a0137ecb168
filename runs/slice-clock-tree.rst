Slice clock tree
================

Runs 23 and 24 build the slice's clock tree on the placed database of run 20's
scripts (``3_place.odb``, WNS +5.9 ps with ideal clocks). Both use
``flow/scripts/cts.tcl``: the SRAM clock pins are taken off the clock while the
tree is built and hung on a register leaf afterwards, clock wires are estimated
on M5, and timing is repaired on propagated clocks after the SDC is read again
with ``clock_tree_built`` set, so that the port budgets count from the mean
register arrival. Hold is repaired with ``scan_en`` and ``test_mode`` free, so
the flop-to-flop shift paths are repaired too.

First tree
----------

Run 23 used the synthesised ``ICGx1`` root gate and RVT clock gates. The script
moved the root gate next to ``core_clk`` (DR-11), but the tree builder moved it
back towards its sinks, to (53.7, 79.6) um. The tree then had three gated
levels:

::

     93.0   93.0 ^ core_clk (in)
     60.8  197.8 ^ u_root_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
     37.4  363.4 ^ u_ctx_bank.u_control_gate.u_cell/GCLK (ICGx1_ASAP7_75t_R)
      3.1  449.2 ^ u_ctx_bank.context_address[0]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)

To match this, the ungated branch got a chain of nine ``delaybuf`` buffers.
The root gate drove its 6.7 fF with a 104 ps slew. One SRAM was hung on a
leaf that drives clock gates, not flops, and one on the delay chain, so the
SRAM arrivals spread from 174 to 480 ps.

Second tree
-----------

Run 24 makes three changes:

* Every clock gate takes its SLVT twin.
* The root gate becomes ``ICGx5_ASAP7_75t_SL``. It is held ``FIRM`` at the
  clock pin while the tree is built and released afterwards.
* An SRAM is hung only on a leaf that drives flops.

The root gate's stage fell from 60.8 to 26.5 ps. The 73 to 84 ps wire from the
gate at the pin to the tree's root buffer in the middle of the slice is now
the longest stage.

.. list-table::
   :header-rows: 1

   * - run
     - setup WNS (ps)
     - TNS (ns)
     - hold (ps)
     - latency min to max, with SRAMs (ps)
     - skew (ps)
   * - 23
     - -14.6
     - -0.04
     - +14.3
     - 173.7 to 480.0
     - 306.4
   * - 24
     - +0.4
     - 0
     - +14.2
     - 178.3 to 415.3
     - 237.0

Figures are at the slow corner on placement parasitics (``reports/cts.txt``).
Run 24 ran at four threads beside run 23's global route, and its database was
taken into the stage folder with its input hashes. The gated flops reach the
clock at about 300 to 395 ps, so the 250 ps insertion in the plan is still
missed. That miss is in ``signoff/pending`` (``slice_clock_insertion``). What
limits it:

* ``core_clk`` sits at the north-east corner, so about 130 um of trunk runs
  to the middle of the slice.
* Every flop is behind two gates (root, then bank).
* The balancing delay chain on the ungated branch follows the slowest gated
  branch.

A pin in the middle of the north edge and a shallower gate tree are the next
changes. Both change the placement, so they wait for the next full pass.
