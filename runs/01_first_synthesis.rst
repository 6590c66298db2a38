Run 01: first synthesis and the in-flight size
==============================================

The first full synthesis at the SS corner (RVT and LVT, 1.111 ns) took the
whole RTL with 64 in-flight entries. It gave far more cells than the plan's
50,000 instances, and nearly all of the difference was the in-flight match.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells at 64 entries
   * - in-flight store
     - 50,220
   * - directory
     - 8,433
   * - insert network
     - 4,504
   * - intake
     - 4,006
   * - bucket store
     - 2,828
   * - stripe issue
     - 2,338
   * - whole design
     - 76,650 (19,603 registers)

An in-flight entry costs about 660 cells, not the plan's 470. The plan left
out the per-record state multiplexers and the inverters behind the flops.
The accepted range of ``INFLIGHT_ENTRIES`` is 48 to 64, so we set it to 48,
the value nearest 50,000 instances. The next synthesis (commit 17b193d and
later) gave 65,411 cells with 16,131 flops, which is still about 30% above
the plan. We did not cut further, because the parameter is at the bottom of
its range and every other unit holds only what its function needs.

Unchecked here: these counts come from synthesis runs in scratch folders
with the hierarchy kept, so the per-unit figures are approximate.
