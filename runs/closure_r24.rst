Runs e23, r24 and e24: held wires as drawn, and the bank's last slew misses
==========================================================================

Two changes went in ahead of ``r24``. The group's floorplan now places the
pad registers in order of instance name (commit d95642c), so the rise and
fall registers of a line take the same slots in every run. The ECO's scratch
route now gives the router the held trunk wires as ``STRIPE`` boxes
(commit 2535dca).

Held wires
----------

In trial ``e22`` a rerouted net came 0.2 um from a trunk stub on met3::

    fail rules/Metal_Spacing/met3: 1 ... net10435 and top_word_root_clk at 1774.850 457.300 um

The stub is a wide-rule box of 0.83 x 0.60 um. The scratch session held it
as a special box of shape type ``NONE`` and shrank it by half its narrow
side, to make up for the half width that the router adds at each end of
such a box. The router reads a ``NONE`` box as a path along its longer side.
Shrunk to 0.23 x 0.60 um, the stub turned upright, and the router saw it
0.3 um short at both ends, so it put ``net10435``'s via where the real stub
ends. A ``STRIPE`` box is read as drawn, with no extension, so the boxes now
go in unchanged.

Trial ``e23`` ran the bank's ECO at 2535dca on ``r21``'s route at four
threads. Its steps needed the same attempts as ``e22`` (3, 2, 2 and 1), and
sign-off's routing, antenna, electrical, clocks and slack checks pass. The
clock report passes (skew 0.572 ns at ss) and so does flat timing (setup
+0.125 ns at ss, hold +0.042 ns at ff).

Run r24
-------

``r24`` is ``make signoff`` from a clean clone at 2535dca, at eight threads
(07:53 to 10:45). Every own check passes, and so does the group::

    SIGNOFF PASS iob_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL iob_bank (not signed off): 28 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, faults
    FLAT PASS
    CLOCK PASS

.. list-table::
   :header-rows: 1

   * - at ss unless stated (ns)
     - ``r21``
     - ``r24``
   * - group setup, hold at ff (sign-off)
     - +0.120, +0.030
     - +0.054, +0.084
   * - bank setup, hold (sign-off)
     - +0.052, +0.037
     - +0.087, +0.053
   * - flat setup, hold at ff
     - +0.083, +0.058
     - +0.080, +0.064
   * - skew at ss, ff
     - 0.821, 0.278
     - 0.582, 0.214
   * - I/O registers, furthest from T
     - 0.151
     - 0.081
   * - ``word_clk_out`` after the fabric mean, ss and ff
     - 0.301, 0.102
     - 0.286, 0.097
   * - slew pins over 0.75 ns at ss
     - 70
     - 7
   * - register clock slew at tt
     - 0.156
     - 0.155
   * - routing violations
     - 0
     - 0

The group's layout differs from ``r21``'s because of the new register
order. Its setup margin came down from +0.120 to +0.054 ns, still above
the +0.03 ns aimed at.

Slew at ss
----------

Sign-off lists seven pins::

    fail slew/func/ss_100C_1v60: 7 pins over; worst _5194_/A 1.472 ns (at most 0.75), ANTENNA_252/DIODE 1.472 ns (at most 0.75)

The flow's extraction shows where they come from::

    _5194_/A                                  0.75    1.38   -0.63 (VIOLATED)
    ANTENNA_252/DIODE                         0.75    1.38   -0.63 (VIOLATED)
    place8162/A                               0.75    0.78   -0.03 (VIOLATED)
    wire9880/X                                0.75    0.78   -0.03 (VIOLATED)
    clkbuf_leaf_0_word_south_quarter2_clk/A   0.75    0.75   -0.00 (VIOLATED)
    clkbuf_leaf_32_word_south_quarter2_clk/A  0.75    0.75   -0.00 (VIOLATED)

``net7887`` runs from ``place7887``, a ``clkbuf_16`` that placement's repair
put in the north tier at (1616, 1017) um, to a ``clkinv_1`` just south of
group 1 at (1619, 470) um. Routed, it is 3.0 mm long: west through the
channel between groups 0 and 1, down past SRAM 1 and back east. The ECO's
halfway buffer took only ``buf_16`` drivers, and the slow step sizes only
``buf`` cells, so both left it and ``wire9880``, a ``clkbuf_1`` repeater::

    ECO at slow: place7887 (sky130_fd_sc_hd__clkbuf_16) drives a pin over the slew limit and is no buffer, left as it is
    ECO at slow: wire9880 (sky130_fd_sc_hd__clkbuf_1) drives a pin over the slew limit and is no buffer, left as it is

The two leaves hang on ``clknet_2_2__leaf_word_south_quarter2_clk``, whose
``clkbuf_16`` at the north edge of SRAM 2 drives eight leaves spread over
560 x 420 um, with 1.66 mm of wire. The trunk step gave a driver of its own
only to buffers of the placed trunk, by name.

Clock slew at tt
----------------

::

    fail slew/func/tt_025C_1v80: 155.25 ps (at most 150), group_tx_data[161]$_DFF_PN0_/CLK; 2 of 3213 pins over

The leaf ``clkbuf_leaf_7_word_north_quarter1_clk`` drives 14 sinks, one of
them 381 um away, and the flow reads 0.240 ns at ss at its sinks. The
leaf step's target was 0.3 ns, set from ``r21``'s failing leaf, whose
registers read 0.25 ns. Both runs put the tt limit of 0.15 ns at about
0.23 ns on the flow's ss extraction, so the target was too loose.

Fix
---

Commit 9ba2239 changes only the bank's ECO clock step and its settings:

.. list-table::
   :header-rows: 1

   * - miss
     - change
   * - ``net7887``
     - a ``clkbuf_16`` driver counts as the largest buffer, so its slow
       pins get a ``buf_8`` halfway, and a halfway point inside a group or
       an SRAM moves into the channel beside it (here the centre channel)
   * - ``wire9880``
     - a ``clkbuf`` repeater on a signal net over the slew limit becomes the
       ``buf`` of twice its drive
   * - leaves 0 and 32 of quarter 2
     - the tree builder's buffers join the trunk step, so a buffer whose
       input is over 0.7 ns gets a driver of its own
   * - clock slew at tt
     - leaf target 0.22 ns at ss (``eco_clock_slew_ns``)

Trial e24 and run r25
---------------------

``e24`` ran that ECO on ``r24``'s route at four threads. Its first clock
step split seven leaves at the new target, put ``eco1_clock_split1`` at
(1731.4, 743.2) um in the centre channel, and gave leaves 0, 31 and 32 of
quarter 2 drivers of their own. Its 58 nets could not be routed around the
held wires::

    eco_route: antenna round 1: 2 violations, 21 nets in the way to route afresh, ...
    eco_route: antenna round 1: 2 violations, 84 nets in the way to route afresh, ...
    eco_route: attempt 8 ends; 62 violations, 48 nets in the way ...
    5_eco1_clock: the held nets in the router's way still grew after 8 attempts

``r25``, ``make signoff`` from a clean clone at 9ba2239, gave SIGNOFF PASS at
the group and stopped in the bank's ECO at the same step, with the same
sequence of attempts. The bank therefore has no final database at 9ba2239,
and its sign-off, flat timing and the clock report failed for want of it.

The cause lies in the scratch route, not in the new cells alone: the
antenna rounds of attempts 2 and 4 put diodes where they break spacing, and
each attempt releases every net near a violation, so the list grows faster
than the router settles it. ``r24``'s own first step, with 41 nets, needed
three attempts along the same path. Commit 9ba2239 has been reverted, so the flow builds as in ``r24``. The
next step is to bound the step's
changes (the leaf splits at 0.22 ns are seven of its nets) or to route the
antenna round's diodes without releasing their neighbours.

Not checked
-----------

Whether the name order makes two clean runs give the same group has not
been compared cell by cell; ``r24`` and ``r25`` both gave SIGNOFF PASS at
the group, and the bank ECO's first step followed the same attempts on both
routes.
