Slice synthesis and the shadow depth
====================================

Run: ``make slice-synth THREADS=4`` (ORFS synthesis at the WC corner, RVT,
LVT and SLVT, ``-noabc``), twice on the same RTL with only ``SHADOW_DEPTH``
in ``rtl/qsr_pkg.sv`` changed. The RTL is that of commit 832b47e, which was
still being debugged against the testbench, so the counts will move a little.

.. list-table:: ``build/flow/qsr_slice/reports/synth_stat.txt``
   :header-rows: 1

   * - ``SHADOW_DEPTH``
     - cells
     - DFFHQNx1
     - ICGx1
     - area with macros (um2)
     - synthesis time
   * - 32
     - 49,031
     - 7,584
     - 392
     - 8,542
     - 5 min 46 s
   * - 16
     - 44,077
     - 6,815
     - 376
     - 7,839
     - 5 min 0 s

The plan estimates 26,000 cells for a slice, and the shadow depth is the
parameter that moves size most. At both depths the slice is far above the
estimate, so we set ``SHADOW_DEPTH`` to 16, the end of the accepted range
that comes nearest. The 16 entries save 4,954 cells (about 310 a shadow entry,
including the pack side's record multiplexers).

The rest of the excess is not in the shadow. The quiesce tracker alone holds
256 run states and 6-bit counts in 2,048 flops with an adder and compare per
queue, and the pack unit holds 512-bit beats in each direction. Neither can be
cut without cutting function. The locked ceiling of 52,000 cells a slice is
met at either depth.

What changed with the depth: a device image at depth 16 has 473 beats instead
of 477, and the shadow-full and almost-full tests run at 16 and 8 entries.
