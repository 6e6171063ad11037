Group from placement to routed GDS
==================================

Runs ``g5`` and ``g6`` in ``runs/runs.csv``: ``make group`` from the placed
group to ``6_final.gds``, then ``signoff run signoff/iob_group.toml --only
timing,layout,structure``. The run took 1,623 s on 8 threads, 1,352 s of it
in routing.

Corners in one session
----------------------

With both corners loaded after the tree, OpenSTA mixed them in the word
clock's latency up to its gate, and fast-corner hold read -480 ns of TNS
against -28 ns with one corner loaded. Each session after the tree now loads
one corner: hold repair at ff first, then setup and hold at ss. The cost is
that the ff hold repair cannot see ss setup; one hold buffer cost
``pad_i[13]`` 0.32 ns at ss.

The word clock is removed while the tree is built. As a generated clock it
hid the word sinks from the balancing (CTS-0179), and the edge sinks then
arrived 1.1 ns early.

Parasitics in the session
-------------------------

After ``extract_parasitics`` the session's timer read slews about ten times
too low, and ``pad_o[3]`` at +0.31 ns where sign-off read -0.04 ns. The flow
now writes a SPEF and reads it back; its figures then match sign-off's.
Without a slew margin 62 pins ended up to 0.24 ns over the 0.75 ns limit at
ss after diodes and detailed routing; ``repair_design -slew_margin 30
-cap_margin 20`` after global route cleared them.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - After the tree (estimate)
     - Routed, extracted
   * - Setup WNS at ss
     - -1.410 ns
     - -1.431 ns (scan_in), then -0.077 ns (``pad_o[3]``)
   * - Hold WNS at ss and ff
     - +0.227 and +0.087 ns
     - +0.233 and +0.092 ns
   * - Clock insertion at ss
     - 2.53 to 2.84 ns
     - 2.43 to 2.80 ns
   * - Clock skew at ss and ff
     - 0.314 and 0.105 ns
     - 0.373 and 0.112 ns
   * - Pad-register spread at ss and ff
     - 0.238 and 0.088 ns
     - 0.194 and 0.058 ns (plan 0.15 ns)
   * - Hold buffers
     - 1.20% of cell area
     - 1.17%

Global route had no overflow (met1 57%, met2 52%, met3 39%, met4 40%). The
detailed router ended with 0 violations and check_antennas with 0, after 964
diodes and one more repair-and-route round.

Sign-off, timing and layout only (g6)::

    fail setup/func/ss_100C_1v60: -1.4317 ns ... scan_in[2] to g_pin[5].u_pin.fall_bit$_DFF_NN0_/SCD; 9 of 4177 endpoints miss
    fail output_setup/func/ss_100C_1v60: -0.079442 ns ... data_rise to pad_o[3]

Fourteen checks pass, among them routing, antenna, grid, power (13.75 mW),
ir (0.016%), clocks (latency 2.69 ns, skew 0.373 ns, port skew 0.221 ns,
clock slew 90 ps) and electrical.

Causes and what followed
------------------------

The scan_in misses are the functional SDC timing scan data into the
falling-edge chain heads in half a cycle. With ``scan_en`` at 0 no flop
selects SCD in that mode, and shift times the path at 50 ns, so the
functional SDC now cuts only the setup of those paths. The group has not
been rebuilt with it yet.

The pad paths miss because a falling edge reaches the pad registers 0.13 ns
before a rising one at ss: the clock port drives a 320 um net to the gate
branch and the buffers one level above the leaves each drive 0.2 to 0.25 pF.
Three attempts did not close it. A root buffer at the clock pin stopped the
tree builder. A 60 um buffer spacing aligned the edges on estimated wires,
but the ff hold repair then put 1.6 ns on ``core_rst_n`` and broke recovery
by 0.73 ns at ss, so it was reverted unrouted. A buffer ahead of the
falling-edge flops was judged on the broken in-session extraction and not
tried again. The next attempts are a repair round on the routed SPEF and a
smaller hold margin on the pad inputs.

Not run here: DRC, LVS, equivalence, crossings and gate-level simulation.
