Bank placement
==============

Runs ``b1`` and ``b2`` in ``runs/runs.csv``, on ``iob_bank`` through placement
with the groups as macros from their abstract and the SRAMs by their
typical-only view. Every figure here rests on those views and is an estimate.

North tier (b2)
---------------

With the plan's 80 um north tier the global-route estimate overflowed by
5,809, and routes between the fabric pins and the groups' north edges
detoured through the groups. About 2,100 group pins face that tier. At
110 um the overflow is 0 at 23% usage. The die is 3462 x 1111 um, still
3.1:1.

Group views (b2)
----------------

Views written from the placed group left ``scan_en`` unbuffered at 11.5 pF,
which cost the bank 12.5 ns. They now come from the group after scan
stitching, where that net is buffered.

.. list-table::
   :header-rows: 1

   * - Path group
     - Setup WNS at ss
     - Hold WNS at ff
   * - edge_clk
     - +1.089 ns
     - +0.164 ns
   * - recovery and removal
     - +1.283 ns
     - +0.145 ns
   * - word_clk
     - +2.644 ns
     - -3.069 ns at ``word_clk_out`` only
   * - pclk
     - +13.28 ns
     - +0.135 ns

The worst setup path is ``pad_i[54]`` into group 3, a slice over an SRAM
whose pin sits at the foot of the corridor. The hold miss is the word-clock
net before any tree (3,070 sinks, 53 ns slew into the port buffer). The pad
output arcs of the group view read -16.6 ns in the path report against
+2.1 ns from ``report_dcalc`` and need flat timing to be judged. Placement
regions for the sequencers made the global placer diverge (GPL-0304) and
were dropped; the sequencers land in their SRAMs' west corridors by
connectivity.
