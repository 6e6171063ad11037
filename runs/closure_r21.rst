Runs e20 to e22: the group clock pins, the trunk and the crossing nets
=====================================================================

Cause
-----

The clock report of ``r16`` missed its skew limit by 4 ps at ss::

    corner    sinks   earliest     latest       skew
    ss        11436      4.345      5.049      0.704
    FAIL ss: skew 0.704 ns across the bank, limit 0.7 ns

The earliest sinks were group 3's word registers, and group 2's came next.
The edge trunk gives every group pin a branch of the same length, yet
groups 2 and 3 took the clock 0.05 ns before groups 0 and 1. Read on
``r16``'s extracted bank at ss, the difference lies in the first two spans
of each side, which are equal in length but not in capacitance::

    span                     west        east
    trunk_* to repeater_*    0.101 pF    0.085 pF
    repeater_* to split_*    0.088 pF    0.078 pF
    split_* output           1.770 ns    1.718 ns
    group pins               2.141 ns    2.085 to 2.090 ns

The west spans hold 0.24 fF/um against 0.20 fF/um on the east, and the
first one also carries an antenna diode. Their drivers therefore see a
slower slew, and the west side reaches its split buffer 0.046 ns later.
The tree stage cannot see this, since it works on placement estimates.

Fix
---

The bank's ECO clock step now measures each group's registers on the
extraction (the group pin's arrival plus the mean register insertion that
the group's view gives at that pin's slew). While the four spread more than
0.03 ns (``eco_group_tolerance_ns``), it tries the smaller clock buffer
sizes on each trunk buffer that serves only early groups, and keeps the one
that brings the four closest together, one a round. On ``r16``'s route the
trials were, for the east side (groups 0 to 3 in ns, then their spread)::

    as routed                 4.561 4.560 4.504 4.511   0.058
    repeater_east clkbuf_8    4.561 4.560 4.596 4.604   0.044
    split_east clkbuf_8       4.561 4.560 4.517 4.525   0.044
    split_east clkbuf_4       4.561 4.560 4.572 4.580   0.020
    split_east clkbuf_2       4.561 4.560 4.587 4.595   0.034

``split_east`` drives only the two east branch buffers, 16 um apart, so
its size moves groups 2 and 3 together without changing their slew much
(0.116 ns at its output). Commit a3cc382.

Trial e20
---------

``e20`` ran the bank's ECO at a3cc382 on ``r16``'s bank route stage, at
four threads, with ``r16``'s group. The first clock step sized
``split_east`` to ``clkbuf_4`` and routed its 15 nets in two attempts; the
second round left the groups at a spread of 0.025 ns and changed nothing
more. The finish stage, flat timing and the clock report then ran on the
result.

.. list-table::
   :header-rows: 1

   * - at ss unless stated (ns)
     - ``r16``
     - ``e20``
   * - group registers, groups 0 to 3
     - 4.562, 4.561, 4.513, 4.505
     - 4.561, 4.560, 4.586, 4.579
   * - earliest and latest sink
     - 4.345, 5.049
     - 4.402, 5.049
   * - skew at ss, ff
     - 0.704, 0.246
     - 0.647, 0.225
   * - I/O registers, furthest from T
     - +0.101
     - +0.073
   * - flat setup, func ss
     - +0.094
     - +0.165
   * - flat hold, func and shift ff
     - +0.023
     - +0.023

The earliest sinks are now groups 0 and 1's word registers, and the latest
are still sequencer 2's registers west of SRAM 2. Sign-off at ``iob_bank``
on ``e20``'s database gave setup +0.079 ns at ss and hold +0.007 ns at ff,
as in ``r16``, and passed every check but three that need the group's own
sign-off in the same build folder (``lvs``, ``levels``, and ``record``,
whose power figure includes the groups' and came out at 32.9 mW against
the recorded 90.3 mW). A scratch folder cannot give those, so the result
is taken from the clean run below.

Run r21: make signoff from a clean clone at a3cc382
---------------------------------------------------

``r21`` is ``make signoff`` from a clean clone at a3cc382, at 8 threads.
Its group came out unlike ``r14``'s (see `Repeatability`_), and so did the
bank that reads it. The group signs off with more setup margin than
before, and the bank fails on slew and on the clock report::

    SIGNOFF PASS iob_group
    FAIL  electrical   slew/func/ss_100C_1v60: 70 pins over; worst ANTENNA_1217/DIODE 1.241 ns (at most 0.75)
    FAIL  clocks       slew/func/tt_025C_1v80: 155.88 ps (at most 150), u_cal_seq3.run_length[26]$_DFFE_PN0P_/CLK; 9 of 3213 pins over
    SIGNOFF FAIL iob_bank
    FAIL ss: I/O registers of u_group3 up to -0.151 ns off T = 4.558 ns, limit 0.15 ns
    FAIL ss: word_clk_out +0.301 ns off the fabric port registers' mean, limit 0.30 ns
    FAIL ss: skew 0.821 ns across the bank, limit 0.7 ns

.. list-table::
   :header-rows: 1

   * - ss setup, ff hold (ns)
     - ``r16``
     - ``r21``
   * - group sign-off
     - +0.038, +0.078
     - +0.120, +0.030 (PASS)
   * - bank sign-off
     - +0.079, +0.007
     - +0.052, +0.037 (FAIL, slew)
   * - flat, both modes
     - +0.094, +0.023
     - +0.083, +0.058
   * - clock skew at ss
     - 0.704
     - 0.821

Four causes stand behind the misses.

* Slew. 68 of the 70 pins sit on two nets that start at ``buf_16``
  repeaters in the channel between groups 2 and 3, run down to the strip
  and then 730 um west along it to a mux in the top (0.31 pF of wire, 33
  antenna diodes each). The drivers' outputs slew in 0.32 ns, their far
  pins in 1.21 ns, so the wire's resistance and not the driver sets the
  slew, and the ECO's sizing of drivers had nothing left to size. The other
  two are the south word trunk, whose root drives both halves of the tier
  (1,730 um of ruled wire): the east half took its input in 0.77 ns.
* Clock slew at tt. A leaf of nine sequencer registers also drives SRAM 3's
  ``clk0`` pin 230 um away. The flow read the SRAM pin at 0.337 ns at ss,
  just under the ECO's leaf target of 0.35 ns, and sign-off read the
  registers at 0.156 ns at tt.
* Skew. The top's south word tier came out later than in ``r16`` (latest
  sink 5.229 ns at SRAM 2's ``clk0``), while the groups did not move (their
  earliest register 4.407 ns), and the ECO could only pad early leaves.
* I/O registers. This group's own I/O registers spread 0.30 ns
  (4.407 to 4.706 ns in group 3, 0.12 ns in ``r16``'s group), so group 3,
  whose pin took the clock 0.02 ns before groups 0 and 1, left its earliest
  I/O register 0.151 ns under T.

Fixes in the bank's ECO
-----------------------

Each of these is in the bank's ECO clock step (``flow/iob_bank/eco_clock.tcl``
and the ECO section of ``flow/iob_bank/settings.tcl``), so the group and the
bank's earlier stages stay as they are.

* A signal net whose driver is already the largest buffer gets a
  ``buf_8`` for its pins over the slew limit, halfway along the path to
  them, on the side that keeps the path out of the macros.
* A trunk buffer whose input slews over 0.7 ns gets a driver of its own
  beside its driver, on that driver's input net, and the old net is routed
  again. The buffer with the fastest input stays on the old driver.
* The clock leaf target falls from 0.35 to 0.3 ns, so the leaf that drives
  SRAM 3's ``clk0`` hands that pin to a buffer of its own.
* While the groups' earliest register lies more than 0.65 ns under the
  top's latest sink, both sides' trunk buffers at one level are sized down
  together, the pair that brings it closest to that window. The groups are
  then brought within 0.015 ns of each other by the single buffer step of
  ``e20``, whose tolerance falls from 0.03 ns.

Trial e21
---------

``e21`` ran the bank's ECO at f984faa on ``r21``'s bank route stage, at 8
threads, with ``r21``'s group, then the finish stage, the clock report,
flat timing and the sign-off checks ``electrical``, ``clocks``, ``slack``,
``routing`` and ``antenna`` at ``iob_bank``. The first clock step split the
two slow nets (``eco1_clock_split1`` and ``split2`` in the strip at
x 2324 and 2370 um), gave ``word_south_east`` its own driver, handed
the two far sinks of the leaf that drives SRAM 3's ``clk0`` (the SRAM pin
among them) to a buffer beside that leaf, and sized ``split_west`` and
``split_east`` to ``clkbuf_4``; its nets routed in three attempts (38, 39
and 71 nets). The later rounds sized the split buffers to ``clkbuf_2`` to
hold the groups within 0.015 ns, sized two drivers and padded the early
leaves of the south tier, which its new driver had made 0.36 ns earlier.

.. list-table::
   :header-rows: 1

   * - at ss unless stated (ns)
     - ``r21``
     - ``e21``
   * - bank pins over the slew limit
     - 70
     - 0 (``electrical`` PASS)
   * - earliest and latest sink
     - 4.407, 5.229
     - 4.451, 5.021
   * - skew at ss, ff
     - 0.821, 0.278
     - 0.570, 0.218
   * - I/O registers, furthest from T
     - 0.151
     - 0.118
   * - ``word_clk_out`` after the fabric mean
     - 0.301
     - 0.301
   * - flat setup at ss, hold at ff
     - +0.083, +0.058
     - +0.109, +0.043

Sign-off's ``electrical``, ``clocks``, ``slack``, ``routing`` and
``antenna`` checks pass on ``e21``'s database (setup +0.087 ns at ss, hold
+0.042 ns at ff); the other checks were not run in the scratch folder. The
clock report still fails on one item::

    FAIL ss: word_clk_out +0.301 ns off the fabric port registers' mean, limit 0.30 ns

The port's buffer is hung on a north-tier net by the tree stage, aimed
0.15 ns after the fabric port registers' mean on placement estimates, and
routed it comes 0.3 ns after it. The ECO could only add delay to the port,
so it left it.

Trial e22: word_clk_out
-----------------------

The ECO's forwarded-clock step now moves the cell that drives the port one
level up the tree, to the input net of the buffer that fed it, when the
port's edge lies within 10 ps of the window's ceiling, and routes both nets
again. A first version then padded the port by a ``clkbuf_2`` step
(0.18 ns), which its aim did not allow: the port stayed 0.054 ns under its
aim, and sign-off's shift-mode output hold at ``word_clk_out`` missed by
0.008 ns at ff. The step now tries each ``clkbuf`` size on the extraction
and keeps the one that lands closest to the aim, no closer than 10 ps to
the ceiling (commit 1864dbd).

``e22`` ran that ECO as ``e21`` did. Its first clock step moved the port's
buffer ``output2225`` from ``clknet_leaf_3_word_north_quarter2_clk`` to
``clknet_2_0__leaf_word_north_quarter2_clk`` and put a ``clkbuf_1`` ahead
of the port, and the later rounds left it at its aim::

    Forwarded clock: word_clk_out 5.052 ns, fabric port registers' mean 4.849 ns (1856), ..., aim 5.049 ns, ceiling 5.149 ns

.. list-table::
   :header-rows: 1

   * - at ss unless stated (ns)
     - ``e21``
     - ``e22``
   * - ``word_clk_out`` after the fabric mean, ss and ff
     - 0.301, 0.102
     - 0.203, 0.059
   * - skew at ss, ff
     - 0.570, 0.218
     - 0.577, 0.217
   * - I/O registers, furthest from T
     - 0.118
     - 0.124
   * - flat setup at ss, hold at ff
     - +0.109, +0.043
     - +0.127, +0.042
   * - bank setup at ss, hold at ff (sign-off)
     - +0.087, +0.042
     - +0.089, +0.016

The clock report and flat timing pass, and sign-off's ``electrical``,
``clocks`` and ``slack`` checks pass. Its ``routing`` check fails on one
spacing violation that ``e21``'s route did not have::

    fail rules/Metal_Spacing/met3: 1 ... net10435 and top_word_root_clk at 1774.850 457.300 um

``net10435`` is one of the nets that the scratch route took up because they
lay in the way of the ECO's nets, and ``top_word_root_clk`` is a ruled trunk
net that the scratch session holds. The router reported no violation on
its own nets, so the spacing was broken against a held wire. This is listed
here as an open weakness of the ECO's route: the clean run ``r23`` at d88ffa4,
which adds only a guard against a net driven from a port, will show
whether it comes back.

Repeatability
-------------

``r21`` did not repeat ``r14``'s group layout, although both ran from a
clean clone at 8 threads and nothing that the group's stages read changed
between 20587b5 and a3cc382. The two floorplans already differ in 33 pad
registers, where a line's rising-edge and falling-edge registers trade
places (receive, transmit data and tristate registers alike)::

    r14  g_pin[0].u_pin.u_tx_output.data_fall  FIXED ( 23460 13600 )
    r21  g_pin[0].u_pin.u_tx_output.data_fall  FIXED ( 34960 13600 )

The group's floorplan script places each line's pad registers in the order
of ``lsort -unique`` over their database handles, whose text holds the
object's address, so the order changes from one session to the next. The
fix is to sort them by instance name. It changes the group's floorplan and
so every stage after it, and it is not in the flow yet; until it is, two
clean runs at one commit may give different layouts, and each run's
figures stand for its own build.
