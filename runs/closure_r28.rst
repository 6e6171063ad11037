Runs r28, e28 and e29: leaf splits, a slow logic cell, and the bank's skew
===========================================================================

The bank's ECO took up ``r24``'s two slew misses again in commits 0e31f0d
and 650b403, after 9ba2239 had been reverted (``runs/closure_r24.rst``).
The trials that shaped those commits come first, then the clean run
``r28`` at 5ab86aa and the two trials on its route.

Trials e26, e26-a and e27
-------------------------

Commit 0e31f0d keeps the four repairs of 9ba2239 but moves the halfway
buffer of ``net7887``. It no longer goes into the centre channel. The
ECO walks the net's routed wire from the driver to the slow pin and puts a
``buf_8`` at the point halfway along it, outside the macros, so the new
wires follow the old route. Trial ``e26`` ran it on ``r24``'s route at
eight threads::

    ECO at slow: net7887 split at (936.3, 345.2) um, route 2996 um

The first clock step routed in three attempts, and ``_5194_/A`` came down
from 1.38 to 0.47 ns at ss on the flow's extraction. The first slow step
then grew from 12 to 49, 72, 104 and 194 nets over five attempts, and the
trial was stopped. Each antenna round had placed 24 to 59 diodes and left
one to three violations behind, whose neighbours were released into the
next attempt.

``e26-a`` repeated that step's second attempt (49 nets) at four threads in
a scratch folder:

.. list-table::
   :header-rows: 1

   * - antenna repair
     - diodes
     - violations left
   * - 30% under the rule (the flow's setting)
     - 24
     - 1
   * - 30%, diodes only
     - 24
     - 1
   * - 10% under the rule
     - 4
     - 0

At 30% the repair puts a diode on every net within 30% of its limit, and
the diodes crowd the pins they protect, so a new spacing violation comes
up beside one of them. At 10% only the four nets that need it get a diode.
The same 23 nets were released at four and at eight threads, so the scratch
route does not depend on the thread count. Commit 650b403 sets the bank's
margin to 10% and drops a step that cannot be routed in eight attempts, so
a failed step costs its repair but not the database.

``e27`` ran the ECO at 650b403 on ``r24``'s route at four threads. Every step
routed: the first clock step in two attempts, the first slow step in four
(8, 37, 55 and 84 nets), the second clock and slow steps in two each, with
no slew pin left after the second slow step. The machine was shut down
while the third round's slow step (two cells sized, four nets) was routing,
so ``e27`` has no sign-off, and the clean run ``r27`` at 92caadd was lost in
the bank's route stage at the same time.

Run r28
-------

``r28`` is ``make signoff`` from a clean clone at 5ab86aa, at eight threads
(17:31 to 20:25)::

    SIGNOFF PASS iob_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL iob_bank (not signed off): 28 passed; failed: clocks, electrical; not applicable: lock, frozen, rebuilt, faults
    FLAT PASS
    FAIL ss: skew 0.740 ns across the bank, limit 0.7 ns
    CLOCK FAIL

The other own checks pass. The group's setup at ss came out at +0.024 ns,
against +0.054 ns in ``r24``, and the bank's route differs from ``r24``'s
(the repeater of the long net is ``place7856`` with 2,097 um of route,
where ``r24`` had ``place7887`` with 2,996 um), so the group's layout did
not repeat between the two runs. The ECO routed every step and dropped
none. Its first clock step needed four attempts.

::

    fail slew/func/ss_100C_1v60: 2 pins over; worst wire9858/A 0.83 ns (at most 0.75), _5308_/Y 0.8299 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 195.47 ps (at most 150), core_rdata[9]$_DFFE_PP_/CLK; 1 of 3213 pins over

Leaf splits
-----------

At the 0.22 ns target the first clock step split seven tree buffers. Each
split put a copy of the buffer beside it and moved the sinks beyond
100 um to the copy::

    Clock leaf clkbuf_2_2__f_word_south_quarter1_clk: slew 0.414 ns, 7 sinks beyond 100 um moved to eco1_clock_far1
    Clock leaf clkbuf_4_15_0_word_south_quarter3_clk: slew 0.401 ns, 2 sinks beyond 100 um moved to eco1_clock_far4
    Clock leaf clkbuf_leaf_32_word_south_quarter2_clk: slew 0.258 ns, 1 sinks beyond 100 um moved to eco1_clock_far7

Three of the seven moved only SRAM clock pins. The copy drove the same long
wire, so the pins kept 0.24 to 0.30 ns of slew, and the added stage made
them late. SRAM 2's ``clk0`` became the bank's latest sink at 5.186 ns at
ss, against 4.969 ns for the latest sink before the ECO, and the skew rose
to 0.740 ns. The register clock slew limit does not cover SRAM pins (the
tt check counts 3,213 register pins), so the split gained nothing there.

``clkbuf_2_2__f_word_south_quarter1_clk`` is no leaf. It feeds seven
leaves of quarter 1 spread over 400 x 380 um, and the tree builder hung
one register, ``core_rdata[9]``, on the same net. The split moved six
leaves and the register behind the new buffer. The register still read
0.298 ns at ss, which is the 195 ps at tt above.

A slow logic cell
-----------------

``_5308_`` is an ``a222oi_1`` in the north tier that drives the repeater
``wire9858`` 26 um away over 45 um of route. Its output slew comes from its
inputs, which placement's repeaters drive at 0.49 to 0.63 ns at ss::

    A2 net8274 slew 0.530
    B1 net8260 slew 0.491
    C1 net8263 slew 0.627
    Y  _1648_  slew 0.830

The cell has no larger size, and the slow step sized only buffers, so it
was left as it is.

Trial e28
---------

``e28`` ran the ECO on ``r28``'s route at eight threads with three changes:
SRAM clock pins left out of the splits, the new buffer placed among the far
sinks instead of beside the leaf, and a ``buf_4`` after a logic cell that
drives a pin over the limit. The splits fell from seven to four and the
skew was mended, but neither slew miss was::

    fail slew/func/ss_100C_1v60: 2 pins over; worst _5308_/Y 0.9226 ns (at most 0.75), eco2_slow_drive11/A 0.9226 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 187.22 ps (at most 150), core_rdata[9]$_DFFE_PP_/CLK; 10 of 3213 pins over

The buffer after ``_5308_`` read 0.77 ns at its input, and a second one in
the next round 0.92 ns, since the cell itself is slow. ``eco1_clock_far1``,
now beside the register, still drove the six leaves and read 0.290 ns at
``core_rdata[9]``. The first slow step needed four attempts (14 to 86
nets). The clock report passes with 0.657 ns of skew at ss, and flat
timing with +0.042 ns of setup and +0.024 ns of hold.

Fix
---

Commit 9ab2c22 keeps the SRAM exclusion of ``e28`` and changes the rest:

.. list-table::
   :header-rows: 1

   * - miss
     - change
   * - skew 0.740 ns
     - SRAM clock pins are left out of the leaf splits
   * - ``core_rdata[9]`` at 195 ps at tt
     - a slow register on a net that also feeds tree buffers moves to the
       output of the nearest of those buffers, one stage later like the
       registers around it; the net is not split
   * - far registers of a true leaf
     - only register pins move, to a buffer placed at the far register
       nearest their centroid
   * - ``_5308_`` at 0.83 ns
     - the buffers that drive a slow logic cell's inputs over 0.4 ns are
       sized up (``place8274`` and ``place8260`` to ``buf_8``,
       ``place8263`` to ``buf_4``); the buffer after the cell is dropped

Trial e29
---------

``e29`` ran the ECO of 9ab2c22 on ``r28``'s route at eight threads. The
register on the branch net moved and the far split of the north-tier leaf
kept its registers under the target::

    Clock branch clkbuf_2_2__f_word_south_quarter1_clk: core_rdata[9]$_DFFE_PP_/CLK moved to leaf clkbuf_leaf_30_word_south_quarter1_clk, 127 um away
    Clock leaf clkbuf_4_15_0_word_south_quarter3_clk: 9 registers over 0.22 ns with no register beyond 100 um, left as it is

Two misses remain::

    fail slew/func/ss_100C_1v60: 2 pins over; worst _5308_/Y 0.8209 ns (at most 0.75), wire9858/A 0.8209 ns (at most 0.75)
    fail slew/func/tt_025C_1v80: 180.97 ps (at most 150), ram_addr[29]$_DFFE_PN0P_/CLK; 9 of 3213 pins over

Larger drivers at ``_5308_``'s inputs took its output from 0.83 to 0.82 ns
only, so the cell itself is too weak for the limit. Its pull-up is three
p-devices in series, and the a222oi has no larger size. The bank is now
mapped without ``a222oi_1`` (commit e1d4434, in its synthesis settings),
which rebuilds the bank from synthesis and has not yet been
through a run.

The nine registers of ``clkbuf_4_15_0_word_south_quarter3_clk`` sit within
50 um of the leaf, but the same net runs to SRAM 3's clock pin and to a
dummy load of the tree builder (``clkload116``, an ``inv_12``) 90 um away,
and a ``clkbuf_2`` pad from the tree stage feeds the leaf. In ``r28`` the
split moved both loads behind a buffer and the registers passed; with SRAM
pins left out, nothing moves. This leaf needs the SRAM pin and the dummy
load on a driver of their own that adds no stage.

Commit 7dd03db gives such loads a copy of the leaf beside it, on the leaf's
input net. Trial ``e30`` ran it on ``r28``'s route. After its first clock
step the flow's extraction at ss reads:

.. list-table::
   :header-rows: 1

   * - pin
     - clock slew (ns)
     - arrival (ns)
   * - the nine registers of ``clkbuf_4_15_0_word_south_quarter3_clk``
     - 0.105 (0.285 before)
     - 4.666
   * - SRAM 3 ``clk0``, ``clk1``
     - 0.262, 0.298
     - 4.650, 4.766
   * - ``core_rdata[9]``
     - 0.101
     - 5.028

Its first slow step then needed more than five attempts (18, 47, 80, 190
and 203 nets), where ``e29``'s needed two, and ``e30`` had not reached
sign-off when this record was written, so its sign-off figures are not
known.

The clock report passes with 0.651 ns of skew at ss, flat timing passes
(+0.041 ns of setup at ss, +0.022 ns of hold at ff), and the bank's own
setup and hold are +0.061 and +0.026 ns.

.. list-table::
   :header-rows: 1

   * - bank, at ss unless stated (ns)
     - ``r28``
     - ``e28``
     - ``e29``
   * - setup, hold at ff (sign-off)
     - +0.064, +0.023
     - +0.064, +0.024
     - +0.061, +0.026
   * - flat setup, hold at ff
     - +0.044, +0.022
     - +0.042, +0.024
     - +0.041, +0.022
   * - skew at ss, ff
     - 0.740, 0.273
     - 0.657, 0.230
     - 0.651, 0.227
   * - slew pins over 0.75 ns, worst
     - 2, 0.830
     - 2, 0.923
     - 2, 0.821
   * - register clock slew at tt, pins over
     - 0.195, 1
     - 0.187, 10
     - 0.181, 9

Not checked
-----------

The three trials reused ``r28``'s group and the bank's route up to the ECO, so
they do not show how the changes fare on another route. The message that
names the buffer after a logic cell was corrected after ``e28`` ran, and
that buffer was then dropped. Where ``r24`` and ``r28`` part in the
group's flow has not been looked for.
