Group placement: delay lines, scan enable and the outline
=========================================================

Runs ``g2`` to ``g4`` in ``runs/runs.csv``, on ``iob_group`` through placement.

Delay lines scattered by the placer (g2)
----------------------------------------

At 64 taps on a 700 x 440 um group the first placement missed setup by
0.884 ns at ss, at 87% utilization. The worst paths ran from the transmit
output flops through the delay line to ``pad_o`` and from ``pad_i`` through
the receive line to the capture flops. The stages of one line had been spread
over up to 140 um, so tap 0 alone carried most of the pad budget in wire.

We now place the lines by script in the floorplan stage. Each pin's slice
holds its receive, transmit and tristate lines west to east, tap ``k`` of a
line in row ``k`` above the pad rows, with the launch and capture flops in
the pad rows under tap 0. The pad paths went from -0.88 ns to +0.14 ns.

Size and TAPS (g1, g3)
----------------------

.. list-table::
   :header-rows: 1

   * - RTL, TAPS
     - cells after synthesis
   * - first group RTL, 64
     - 29,515
   * - current RTL, 64
     - 23,164
   * - current RTL, 32
     - 17,555

Without taps the group is about 11,900 cells, so 32 taps is the nearest the
accepted range comes to the 14,500 estimate. At 32 taps the 700 x 440 um
outline was still at 69%.

Scan enable in functional mode (g3)
-----------------------------------

With the flops swapped to scan flops the functional SDC left ``scan_en``
free, with a 5.0 ns input delay. That timed the scan enable into the 48
falling-edge pad flops in half a cycle::

    slow setup WNS -1.379 ns  TNS -65.080 ns

Shift runs at 50 ns in its own mode, so the functional SDC now holds
``scan_en`` at 0 by case analysis, with its reason. Setup came to +0.150 ns.

Outline for 50% (g4)
--------------------

A placed group at 32 taps holds about 202,000 um² of cells, scan flops and
repair buffers included, so 50% needs a core of about 404,000 um². The group
is now 832 x 520 um with 52 um slice columns.

.. list-table::
   :header-rows: 1

   * - Run
     - Outline
     - Utilization
     - Setup WNS at ss
     - Hold WNS at ff (ideal clocks)
   * - g3
     - 700 x 440 um
     - 69%
     - +0.150 ns (scan_en held)
     - -0.075 ns
   * - g4
     - 832 x 520 um
     - 49.1%
     - +0.118 ns
     - -0.079 ns

The floorplan check passes on g4. The hold misses are reset removal at the
pad registers before the clock tree exists and are left to the tree and
repair stages.
