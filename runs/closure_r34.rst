Runs r33 and r34: the RTL mends in a new layout
================================================

The RTL of commits 6c78e07 and da68833 mends six faults at the bridge, the
divider's reset, the pads, calibration, STATUS and EYE_ADDR, and drops the
receive fabric register. Both levels were laid out again from synthesis in
these two runs. The group gained one input, ``cal_err_hold``, which the pin
placement and the constraints take by their ``cal_*`` patterns.

Run r33
-------

``r33`` is ``make signoff`` from a clean clone at da68833 at eight threads
(22:21 to 23:38). Its bench was the one before the receive latency and the
mends' tests were merged, so every bench run failed on the first words after
a core reset, which now come one word edge earlier. The layout itself
showed two faults of the flow.

The group failed its clocks check:

::

    fail port_skew/func/ss_100C_1v60/edge_clk: 0.3882 ns (at most 0.3), g_pin[10].u_pin.u_tx_output.data_odd$_DFF_PN0_/CLK at 2.278, mean 2.667
    fail slew/func/tt_025C_1v80: 218.38 ps (at most 150), g_pin[3].u_pin.u_deserializer.history[17]$_DFF_PN0_/CLK

Both registers hung on branch nets of the tree builder's edge tree
(``clkbuf_3_4_0`` and ``clkbuf_3_0_0``), one stage before the leaves around
them, at 0.30 and 0.35 ns of slew at ss. They were the only two registers of
the group on branch nets and the only two over 0.22 ns. ``data_odd`` counts
as a port register because the core reset port times its recovery. The
bank's ECO already moves such a register to the nearest leaf, but the
group's ECO did not run that step. Commit 636271d turns it on with the
bank's 0.22 ns target.

The bank's ECO stopped in its first clock step:

::

    Clock leaf clkbuf_4_14_0_word_south_quarter3_clk: 1 registers beyond 100 um moved to eco1_clock_far1 at (2728.1, 88.3) um
    [ERROR ODB-0440] Attempt to connect iterm u_cal_seq3.best_length\[7\]$_DFFE_PN0P_/CLK to a null net

The slow leaf ``clkbuf_4_4_0_word_south_quarter3`` also drove
``clkload70``, a dummy load of the tree builder. Dummy loads are clkbuf
cells with no output net, and the step tested for a clkbuf before it tested
the name, so it took ``clkload70`` for a branch and moved the register onto
its missing output net. Commit 636271d tests the name first.

Trial e33
---------

On copies of ``r33``'s routes at four threads, the fixed clock step ran
through on the bank (two far buffers, no error) and on the group moved both
registers:

::

    Clock branch clkbuf_3_4_0_edge_clk_regs: g_pin[10].u_pin.u_tx_output.data_odd$_DFF_PN0_/CLK moved to leaf clkbuf_leaf_32_edge_clk_regs, 23 um away
    Clock branch clkbuf_3_0_0_edge_clk_regs: g_pin[3].u_pin.u_deserializer.history[17]$_DFF_PN0_/CLK moved to leaf clkbuf_leaf_4_edge_clk_regs, 100 um away

The crossing entry of the mended bridge was checked on the synthesized bank
on a database written from the netlist (the check reads ``files.odb``). On
the mended RTL it passes, 11 of 11. The same entry on the RTL before the
mend fails, because there the core reset clears the APB side's synchronizer
itself::

    fail unlisted/func: 2 crossings with no [[crossing]] entry: u_edge_reset_sync.released (edge_clk) to u_config_sync.u_core_ready_sync.meta (pclk)

Run r34
-------

``r34`` is ``make signoff`` from a clean clone at 636271d at eight threads,
started at 23:40. The clone was brought forward twice while the bank was
built, to e390428 and 322aa9d, which change only ``tb/`` (the mends' tests
and the PREADY monitor); no stage of the flow reads those files.

The group's ECO moved the two registers, and the group's tree is now within
0.134 ns at ss on the edge clock:

.. list-table::
   :header-rows: 1

   * - Group at 6_final
     - r33
     - r34
   * - setup at ss
     - +0.086 ns
     - +0.081 ns
   * - hold at ff
     - +0.039 ns
     - +0.037 ns
   * - edge-clock sinks at ss, min to max
     - 2.281 to 2.762 ns
     - 2.588 to 2.723 ns
   * - sign-off clocks
     - FAIL (port skew 0.388 ns, slew 218 ps at tt)
     - PASS

A first sign-off of ``r34``'s group failed gate-level simulation in every
run at 13.7 ns: the new PREADY monitor judged the random start state before
``presetn`` had been asserted. Commit 322aa9d waits for the reset, and the
group's gate-level runs then pass, 18 of 18. The group's figures were then
recorded (``--record``) and the group gives SIGNOFF PASS.

The bank's route came out at -0.121 ns of setup at ss, on the recovery of
the fabric port registers ``group_tx_t[0..3]`` from the core reset's new last
stage ``u_edge_reset_sync.stage[3]``. The ECO took it to +0.113 ns; its
clock step ran through with a far buffer and a twin for SRAM 1's clock pins
and a dummy load, and every ECO net was routed by the second attempt.

Sign-off of ``r34`` at both levels, from ``make signoff``::

    SIGNOFF PASS iob_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF OPEN iob_bank (not signed off): 29 passed; open: goals; not applicable: lock, frozen, rebuilt, faults
        fail rx_latency_spread_cycles: 1.2 (at most 0) [open: receive latency, counted from the edge that ...]
    FLAT PASS
    CLOCK PASS
    make signoff: every step passed

The bank's only open item is the spread of receive latency over ratio and
slip, which ``signoff/pending`` lists with its cause. The figures of both
levels were written to ``runs/signoff.csv`` by ``signoff run --record`` on
``r34``'s build, the group's before the make's sign-off of the group and the
bank's while the make's sign-off of the bank ran, which then compared
against them. That file is the one changed path that the deliverable
reports name as dirty.

.. list-table::
   :header-rows: 1

   * - Figure
     - r32
     - r34
   * - group setup at ss, hold at ff
     - +0.054, +0.084 ns
     - +0.081, +0.036 ns
   * - bank setup at ss, hold at ff
     - +0.032, +0.046 ns
     - +0.113, +0.056 ns
   * - flat func setup at ss, hold at ff
     - +0.024, +0.066 ns
     - +0.067, +0.054 ns
   * - clock skew at ss and ff, insertion at ss
     - 0.561, 0.242, 5.007 ns
     - 0.586, 0.227, 4.906 ns
   * - ``word_clk_out`` after the fabric registers' mean, ss
     - 0.262 ns
     - 0.289 ns
   * - receive latency, word cycles
     - 3 word edges from the completed word
     - 2.20 to 3.50 from the last bit captured
   * - group and bank power
     - 14.47, 90.68 mW
     - 14.13, 89.32 mW
   * - bank cells after synthesis
     - 8,062
     - 8,172

After the run, ``make handoff RUN=r34`` built the hand-off folder, and its
twelve standalone SDC sessions (both levels, both modes, slow, fast and
typical) pass against the flow's timing. ``make check-levels`` wrote the
levels table: flat against sign-off differs by -0.046 ns of setup at ss in
func mode and at most 0.003 ns of hold at ff. The group's netlist of
``r34`` has not been compared with another clone's.
