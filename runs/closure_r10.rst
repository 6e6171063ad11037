Runs r10 and r11: the group signs off, the launch roots aimed earlier
=====================================================================

Both runs are ``make signoff`` from clean clones at 8 threads on a new
machine. ``r10`` ran at 408354b, the commit of ``r9``. Its group came out
exactly as ``r9``'s, stage by stage (17,555 cells, the same ECO rounds,
setup +0.003 ns at ss and hold +0.089 ns at ff after the ECO), so on this
machine a rebuild repeats. The whole flow of a level runs about three times
as fast here: the group from synthesis to GDS in 37 minutes, the bank's
route stage in 30 minutes against 77 in ``r7``.

The group of r10
----------------

The group's whole sign-off failed only on the two rows of
``signoff/pending`` that ``r7`` had left, since nothing failed under them::

    fail pending/output_setup/func/ss_100C_1v60: nothing fails under the pending row iob_group:slack:output_setup/func/ss_100C_1v60: remove the row
    figures: ... setup_slack_ns=0.004055 hold_slack_ns=0.089326 ...

Both rows were removed. The tap-0 sizes cleared the slew pins, and with the
pad registers held through the diode rounds setup came to +0.004 ns. Our own
checks passed on the same database: the scan flush of 8 chains, the
four-state reset, and the delay line in simulation and in STA (distortion at
most 0.417 ns at ss and 0.111 ns at ff against 1.389 ns).

The margin of +0.004 ns is short of the +0.03 ns aimed at. The worst path is
``pad_o[1]`` from its falling-edge data register. Its clock came 0.060 ns
after the pad reference, because the ECO's clock step left the falling-edge
launch root 0.057 ns after its aim::

    pad_launch_fall_root: fall edge 0.065 ns off its aim
    pad_launch_fall_root: 32 registers, clkdlybuf4s25_2 on delaynet_3_edge_clk, fall edge at 2.700 ns against 2.643 ns

The root's cells (four clock buffers and four double-drive delay cells on
three feeds) leave gaps of 0.05 to 0.15 ns between delays, and the output
hold of the launch registers keeps 0.44 ns at ff, so their aim of 0.04 ns
ahead of the edge registers' mean left setup margin unused.

Trial g11 and run r11
---------------------

Trial ``g11`` ran the group again from the tree on ``r10``'s placement with
two changes in ``flow/iob_group/pad_clock.tcl``: the launch roots aim
0.07 ns ahead of the mean, and each root also chooses among the
single-drive cells (``clkbuf_1`` and the four ``clkdlybuf4s*_1``). The
falling-edge launch root took a ``clkbuf_1`` one buffer lower and ended
0.002 ns from its aim. Its sign-off gave SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - Group, sign-off at ss (hold at ff)
     - ``r10``
     - ``g11`` and ``r11``
   * - setup
     - +0.004 ns at ``pad_o[1]``
     - +0.120 ns at ``pad_o[1]``
   * - hold
     - +0.089 ns, pad input at pin 11
     - +0.030 ns, ``core_rst_n`` removal at pin 5's capture register
   * - pad registers at ss, flow extraction
     - 2.665 to 2.745 ns (0.080 ns)
     - 2.537 to 2.727 ns (0.190 ns)
   * - slew pins
     - 0
     - 0

The pad registers now spread over 0.190 ns at ss, each within 0.1 ns of
their mean, since the launch registers sit 0.07 ns under the capture
registers on purpose. Hold fell to +0.030 ns, because the capture roots
took other feeds and the removal of ``core_rst_n`` at the capture registers
became the worst hold check.

``r11`` is ``make signoff`` from a clean clone at ef7d20f, the commit of
those two changes. Its group repeated ``g11`` exactly, gave SIGNOFF PASS,
and passed our own checks (scan flush, four-state reset, delay line in
simulation and STA).

The bank of r10
---------------

The bank was routed in 30 minutes with no routing violation, at +0.034 ns
of setup at ss and +0.019 ns of hold at ff on the route stage's extraction,
with 136 slew pins at ss, most of them antenna diodes. Its ECO ran three
rounds in 2 hours 20 minutes, most of it in the scratch routes around the
held wires, where the nets in the way grew to 401 in one attempt. Each slow
step cleared the slew pins to 17 or fewer, and each route of its repeaters
and their diodes brought 72 to 107 back. The final database read -0.017 ns
at ss and +0.031 ns at ff in the flow, with the top's word flops from 4.735
to 5.238 ns at ss.

The bank's whole sign-off then failed on two faults of the ECO:

* Every reader of the final netlist stopped at its first ECO net, whose
  name begins with a digit::

      final.v:60: ERROR: syntax error, unexpected TOK_CONSTVAL
      wire 5_eco1_clock_clkbuf_4_0_0_word_south_quarter3_clk_0_clk;

  The equivalence, RTL, structure, crossing, power, IR and gate-level checks
  could not run, nor could our bank scan flush, flat timing and clock
  report. The ECO now names its cells after the stage without the leading
  digit (``eco1_clock_...``, commit 097e28c). No run has read such a
  netlist yet.

* 217 signal nets are open in routing and LVS::

      fail opens: 217 of 18869 signal nets open: fab_tx_t[126] (hold10930/A on li1 at 1688.630 1067.575 um does not reach port fab_tx_t[126]), ...

  The routing check passes on the route stage's database and finds 65 open
  nets on the database of the ECO's first step. Those 65 nets had wires in
  the DEF that the scratch session read and none in the DEF that it wrote,
  and none of them was listed to be routed or held. Every step of the ECO
  lost such nets, 26 to 242 of them. A copy of the first step's last
  attempt, with the nets counted after each command, found them all wired
  after the detailed route of the ECO's nets and 43 of them stripped by the
  first antenna repair::

      probe after detailed route: 0 watched nets without wires:
      probe after repair_antennas: 43 watched nets without wires: _0184_ _0888_ _1503_ ...
      probe after antenna route: 41 watched nets without wires: ...

  The router routed 2 of them again and reported no violation, and the
  session checked only its own nets for wires, so it did not stop. The
  scratch session now copies every wired net's wires before each antenna
  repair and puts them back on the nets that the repair stripped, routes a
  net that still loses its wires afresh in the next attempt, and
  ``eco_splice.py`` stops when a net leaves without the wires it came in
  with (commit 2256d81). On the same copy the repair stripped 41 nets, all
  got their wires back, and the router then reported 6 violations, whose 72
  nets the next attempt routes afresh. The splice's check fails on ``r10``'s
  first step as it must::

      eco_splice: 65 nets lost their wires in the scratch session, such as _0057_ _0149_ _0184_ _0888_ _1173_

  The next attempt of that copy, with those 72 nets added, restored 45, 26
  and 21 stripped nets in its three antenna rounds, ended the first two
  with no violation and the third with one, and handed 35 nets to a further
  attempt, so the attempts converge but take 14 minutes each. No whole ECO
  has run with the fix yet.

The other sign-off items on this database, which rest on the open nets'
missing wires where they touch them:

.. list-table::
   :header-rows: 1

   * - Bank sign-off of ``r10``
     - result
   * - setup at ss
     - -0.019 ns, ``pad_i[55]`` to ``u_group3/pad_i[7]`` (one endpoint)
   * - hold
     - +0.007 ns
   * - slew at ss
     - 177 pins over 0.75 ns, worst 0.816 ns at antenna diodes
   * - capacitance at ss
     - 1 pin, ``u_eye_ram2`` ``dout1[29]`` at 28.35 fF against 27.56 fF
   * - register clock slew at tt, antenna nets
     - pass, so their pending rows were removed
   * - DRC, grid, placement, macros, bench, mutants, coverage, levels
     - pass

Our own checks on ``r10``'s bank: the layout targets pass (hold buffers
2.57% of the bank's cell area, channels 24.52 um, group utilization 49.5%
placed) and the SRAM read paths pass (+8.253 ns at worst, an estimate);
the bank's scan flush, flat timing and clock report stopped at the
netlist.

Trial r11: a stronger slow step at the bank
-------------------------------------------

``r11``'s bank ran to its route stage at ef7d20f, with the group of ``g11``
(-0.007 ns at ss and +0.063 ns at ff after routing). Its ECO was then
started at ed9756e, whose slow step left out ``buf_2`` as well and kept a
30% slew margin, since ``r10``'s ``buf_2`` repeaters on 640 to 760 um of
strip wire had reached 1.41 ns once routed, one with 11 diodes. The first
slow step cleared 146 slew pins to 2, but it sized or added 198 cells, and
the scratch routes took 749 nets::

    Routed at slow: setup WNS -0.047 ns TNS -0.047 ns, hold WNS 0.352 ns TNS 0.000 ns, 346 slew and 0 capacitance violations

The next clock step stopped at a legality check beside an SRAM's tie cell
(DPL-0033, padding). The change was taken out again (e336434). The ECO
was restarted from ``r11``'s route stage at that commit and stopped in its
first slow step to free the machine for the records; ``r11``'s route stage
database is kept on this machine for the next run.

What is open
------------

The group is signed off on ``r10`` and on ``r11``. The bank is not: it has
no final database without open nets, so its sign-off, flat timing and clock
report have no figures from this machine. The bank's ECO with both fixes
(names, stripped wires) has been started again from ``r11``'s route stage
at commit 2256d81, as run ``r12``. Its first step, the clock step, routed
its 35 nets in three attempts with no net stripped, and sign-off's routing
check passes on that step's database (the same check found 65 open nets
after ``r10``'s first step). The run had not ended when this was written.
