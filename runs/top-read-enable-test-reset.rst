Read-channel beat enables and the test-mode reset bypass
========================================================

Two small changes to the top's RTL follow from run 37 and from the open
test-mode item.

Read-channel enables
--------------------

After the clock tree of run 37 the top's worst setup paths (-192.0 ps) ran
from the ``m_axi_rvalid`` input, with its 400 ps input delay, through the
AND with ``m_axi_rready`` into the enables of ``u_axi_master.beat_data``
(512 flops) and ``beat_user`` (32). The beat registers now load whenever
``m_axi_rready`` is high and a beat could be passed on
(``!read_drop | read_start``), all three from registers. ``read_valid`` still
records the handshake, and ``beat_valid`` is ``read_valid & !read_drop`` as
before. A beat that ``beat_valid`` presents was therefore loaded at the same
edge as in the old RTL, so the values at the consumer are unchanged.
``read_code`` keeps the handshake as its enable, because a dropped burst's
error response still counts. The input now reaches only ``read_valid`` and
``read_code``. Idle, ``read_drop`` is high, so the gate of the beat registers
stays closed.

Test-mode reset bypass
----------------------

With ``test_mode`` high, ``core_rst_n`` and ``apb_rst_n`` now bypass the
two-flop synchronisers and drive the reset distribution registers of each
domain and the slices' reset pins. Before, the synchronisers sat on the scan
chains with no bypass, so a capture cycle could reset the logic from shifted
values. The bus bookkeeping's reset takes ``core_rst_n`` for both of its
terms in test mode, so that no path crosses from one clock's pin to the
other's registers. In ``func`` the case analysis holds ``test_mode`` at 0 and
the paths are as before.

Checks
------

Run on the RTL of this change (``signoff run signoff/qsr_top.toml --only
lock,design,bench,coverage,mutants``, and ``make xcheck``):

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design
     - pass
   * - bench, 16 items
     - pass; ``device_image_cycles`` 497, ``context_latency_cycles`` 5
   * - coverage
     - pass
   * - mutants
     - 25 of 30 in the all draw (bar 26), as before; the same survivors
   * - four-state check
     - pass, no control output unknown in 400 core cycles after reset
   * - top synthesis
     - 48,402 cells

Not checked: no bench run drives ``test_mode`` high, so the bypass itself is
tested by no simulation, and the layout of this RTL has not been timed yet.
