Runs r12 to r14: the bank's ECO repairs timing alone
====================================================

Run r12: the slow step did not converge
---------------------------------------

``r12`` resumed ``r11``'s checkout by its stamps at 2256d81, the commit
that puts back the wires that the scratch session's antenna repair strips.
The group's ECO ran again for the new cell names and came out as ``r11``'s.
The bank's ECO restarted from ``r11``'s route stage. Its clock step routed
its 35 nets in three attempts with no net stripped, and sign-off's routing
check passed on that step's database, where ``r10``'s first step had left
65 open nets.

The slow step then sized or added 48 cells and handed 102 nets to the
scratch route. Every attempt left violations near the held wires, and each
antenna round loaded new nets, so the nets to route afresh grew instead of
shrinking::

    attempt        1    2    3    4    5    6    7    8
    nets         102  207  226  338  360  451  466  514
    violations    29    1   14    1    6    2    1   28

    eco: held nets still grew after 8 attempts

The ECO stopped there. Most of those cells were the slow step's electrical
repair, repeaters on the long nets between the tiers, and in ``r10`` those
repeaters had come back over the slew limit once routed (72 to 107 pins a
round). The ECO now repairs timing alone: ``eco_electrical_repair 0`` in
the bank's ECO settings leaves out the slow step's ``repair_design``
(commit 20587b5). The slew pins that the route stage leaves stay listed in
``signoff/pending``, and their cause is traced below.

Trial e13 and run r13
---------------------

Trial ``e13`` ran ``eco_rounds.sh`` at 20587b5 on ``r11``'s bank route
stage. The clock step routed in three attempts (25, 26 and 35 nets) with
no violation. The fast and slow steps changed nothing, and the second round
found nothing to do, so the final database is the clock step's. The worst
setup path at ss was a recovery check::

    setup WNS -0.008 ns at ss
    u_edge_reset_sync released (edge_clk) -> group_tx_tap_step[61] RESET_B (word_clk), 11.111 ns

``repair_timing`` found no cell to size on it. The reset reaches that
register through a chain of about 15 ``buf_4`` and ``buf_12`` repeaters
that placement's electrical repair built along the north tier. Hold was
+0.061 ns at ff, hold buffers 0.69% of the bank's cell area, and the top's
word flops took their clock from 4.630 to 5.216 ns at ss and 1.726 to
1.947 ns at ff.

``r13`` was ``make signoff`` from a clean clone at 253bdd4, pulled to
20587b5 during the bank's route stage. Its group came out byte for byte as
``r11``'s (LEF and Liberty alike, setup +0.120 ns, hold +0.032 ns), and its
bank ECO as ``e13``'s. The machine stopped during the group's sign-off, so
its logs and sign-off reports are lost, and ``r13`` has no recorded
sign-off figures.

The slew pins of the route stage
--------------------------------

On ``r11``'s bank route stage 146 pins were over the 0.75 ns slew limit at
ss, 139 of them antenna diodes, on five nets:

.. list-table::
   :header-rows: 1

   * - net
     - path
     - routed
     - diodes
   * - ``net12900``, ``net12894``
     - ``u_core_regs`` write data bits 27 and 10, from the north tier at
       about (1864, 1041) um to two muxes at (1853, 459) um under group 2
     - about 2.0 mm each, 845 um on met1 and 1115 um on met2
     - 33 each
   * - ``net8139``
     - an ``a222oi`` at (1700, 451) um to an ``a21boi`` in the north tier
     - about 650 um, on met2 in the channel between groups 1 and 2
     - 34
   * - ``net8561``
     - write data bit 31 to a mux at (1727, 451) um
     - about 650 um, on met2 in the same channel
     - 38
   * - ``word_south_clk``
     - the word clock's south root, one ``clkbuf_16`` driving both
       860 um branches
     - 
     - 

The first two left the north tier through the channel between groups 2
and 3, ran down the corridor east of SRAM 2, west along the die's south
edge at y = 5 um and up the corridor west of SRAM 2, although their ends
lie 580 um apart in y and 10 um in x. The lane above SRAM 2 that would
have taken them straight carries the group's pad wires, and the centre
channel the clock trunks and the request bus. Global routing had no
overflow (met4 6% and met5 13% used), with one congestion hotspot at
(1545, 428) um. Both nets run on met1 and met2 only, so each diode that
the antenna rounds add sits on a slow RC line: 1.24 ns of slew at the far
end, although a ``buf_16`` drives them.

Run r14 and trial t14: the nets between the tiers
-------------------------------------------------

``r14`` is ``make signoff`` from a clean clone at 20587b5 on a new machine,
at 8 threads. The bank's route stage came out differently from ``r11``'s
(setup -0.034 ns at ss and hold +0.032 ns at ff on its extraction, 73 slew
pins against 146), so this machine does not repeat the last one's routes.

``make bank-crossing-nets`` (``flow/scripts/crossing_nets.tcl``) lists the
nets that have pins both under the groups' south edge and over their north
edge, with their routed length by layer. On ``r14``'s route stage there are
66, each cut to about 1 mm or less by the route stage's repeaters (longest
1,038 um, 408 um of it on met1 and 630 um on met2). Almost all of them run
on met1 and met2, although met4 carries only 6.5% of its capacity.

Trial ``t14`` (commit 1b3df41) gave every net between the tiers with at
most 16 loads a ``buf_8`` at each mouth of the channel nearest its ends,
before the route stage's global route, on ``r14``'s balanced tree
database. Before the route stage's repeaters there are 127 such nets, and
111 of them have both ends within about 150 um of the centre channel: the
placer puts the top's register and sequencer logic on both sides of it.
With those 111 held to the centre channel, which has about 53 met2 and 26
met4 tracks beside the clock trunks, the global route had not removed its
overflow after 241 extra iterations (20 minutes), where the same database
without the repeaters needed 13. The trial was stopped and taken out.
Held to other channels, those nets would run round an SRAM, as
``net12900`` did. The crossing count comes from where the placer puts the
top's logic, and the fix lies there: regions that keep each unit's logic
in one tier, so that only the planned request bus crosses the centre
channel. The bank is synthesized flat, so its combinational cells carry no
unit name for such regions, and that change was not made in this session.

The bank of r14
---------------

The group signed off (SIGNOFF PASS, setup +0.038 ns at ss and hold
+0.078 ns at ff) and passed our own checks. The bank's sign-off failed on
two classes, besides the pending rows of ``r10``'s open nets, which no
longer fail and were removed::

    fail slew/func/ss_100C_1v60: 106 pins over; worst ANTENNA_1011/DIODE 0.8519 ns (at most 0.75)
    fail setup/func/ss_100C_1v60: -0.03418 ns (at least 0), pad_i[7] to u_group0/pad_i[7]; 1 of 8186 endpoints miss

Routing, LVS, DRC, antennas, IR drop, the bench, the mutants and
equivalence passed, and so did the bank's scan flush, which had not run
since ``r5``. Flat timing missed setup at ss by 0.035 ns on the same pad
path, and the clock report read 0.704 ns of skew at ss.

The slew pins were the antenna diodes of four nets across the centre
channel, each driven by a ``buf_4`` that placement's repair had put at a
channel mouth (674 to 792 um of wire and up to 47 diodes). ``pad_i[7]``
belongs to a slice above SRAM 0, and its top wire took 0.98 ns against the
0.8 ns of the pad budgets::

    input1355 (buf_6)          0.248 ns   drives 0.009 pF, the buffer beside it
    place9918 (buf_12)         0.267 ns   drives 0.138 pF
    wire                       0.098 ns
    pad_corner_pad_i_7 (buf_12) 0.348 ns

``repair_timing`` on the routed database found nothing to size, and with
buffer removal allowed it stopped with a segmentation fault.

Run r15: sizing and merging in the ECO's slow step
--------------------------------------------------

Two changes to the ECO's slow step (commits f098c51 and 8cf7d09), both for
the bank only:

* Each buffer that drives a pin over the slew limit is sized up to the
  smallest buffer with at least twice its drive (``eco_electrical_repair
  drivers``). No net is added, so the scratch route takes only the sized
  cells' nets.
* On a path under the setup margin, a buffer that a buffer drives alone is
  taken out and the first buffer takes the larger size
  (``eco_merge_buffer_pairs``). This runs before the incremental global
  route, which stopped on a removed buffer (GRT-0703). Port buffers stay.

``r15`` copied ``r14``'s build and ran ``make signoff`` at 8cf7d09. The
group's ECO ran again for the changed script and came out as ``r14``'s
(same sign-off figures). The bank's slow step merged ``place9918`` into
``input1355`` (now ``buf_12``) and sized the four drivers to ``buf_8``; its
scratch route took 10 nets in one attempt with no violation:

.. list-table::
   :header-rows: 1

   * - Bank
     - ``r14``
     - ``r15``
   * - setup at ss, sign-off
     - -0.034 ns, ``pad_i[7]``
     - +0.079 ns
   * - hold at ff, sign-off
     - +0.007 ns
     - +0.007 ns
   * - slew pins at ss
     - 106, worst 0.852 ns
     - 0
   * - flat setup at ss, func
     - -0.035 ns
     - -0.037 ns
   * - clock skew at ss
     - 0.704 ns
     - 0.704 ns

The bank's sign-off then failed only on the pending rows of the items that
now pass. Flat timing still missed setup at ss, on another path::

    u_edge_reset_sync.released -> u_group3/errors[55] RESET_B
    recovery check against word_clk, uncertainty 0.6 ns, slack -0.037 ns

The bank's own timing reads the same reset at ``u_group3/core_rst_n`` with
+0.306 ns, because the group's views time its word-side ports against
``edge_clk``. The top part of that path holds two ``buf_4`` back to back,
so the merge also runs on the paths through the groups' reset pins, up to
0.45 ns (commit 25b988e, run ``r16``).

The skew comes from the other end of the tree. The earliest sinks are
group 3's word registers (4.345 ns at ss), and the latest are sequencer 2's
registers in the corridor west of SRAM 2 (5.049 ns), whose leaves spend
0.49 ns against 0.35 ns for other leaves of their tier. The ECO's clock
step now gives such a leaf a twin beside the far half of its sinks, on the
leaf's own input net (commit 9988694).

Run r16: both levels sign off
-----------------------------

``r16`` is ``make signoff`` at 25b988e in ``r15``'s checkout. The group's
ECO ran again for the changed script and came out as before. The bank's
slow step merged ``place9580`` into ``place9581`` on the reset path into
group 3, besides ``pad_i[7]``'s pair and the four sized drivers, and routed
11 nets in one attempt. The later rounds found nothing to do.

.. list-table::
   :header-rows: 1

   * - ss setup, ff hold (ns)
     - ``r14``
     - ``r15``
     - ``r16``
   * - group sign-off
     - +0.038, +0.078
     - +0.038, +0.078
     - +0.038, +0.078 (PASS)
   * - bank sign-off
     - -0.034, +0.007
     - +0.079, +0.007
     - +0.079, +0.007 (PASS)
   * - flat, both modes
     - -0.035, +0.023
     - -0.037, +0.023
     - +0.094, +0.023
   * - bank slew pins at ss
     - 106
     - 0
     - 0
   * - clock skew at ss
     - 0.704
     - 0.704
     - 0.704

Both levels gave SIGNOFF PASS, flat timing passed in both modes at ss and
ff, and every own check passed but the clock report::

    FAIL ss: skew 0.704 ns across the bank, limit 0.7 ns

The flat and hierarchical figures now differ by 0.015 ns at ss; the bank's
hold of +0.007 ns is its own shift-mode output hold, which flat timing
reads as +0.023 ns.

Trial r17 and the late leaves
-----------------------------

The latest sinks are sequencer 2's registers on three leaves of the south
word tree's second quarter. Their parent buffer drives a net that spans
480 x 420 um, so they take their input 0.07 ns after its near loads and
then spend 0.49 ns in the leaf, against 0.35 ns for other leaves of the
tier. Trial ``r17`` (commit 9988694) gave each late leaf a twin beside the
far half of its sinks, on the leaf's own input net. Routed and extracted,
the top's word flops came from 4.411 to 5.096 ns at ss, against 4.460 to
5.049 ns before, since the twins loaded the shared net further. The run was
stopped and the change taken out (2137ffd).

Trial ``r18`` (commit 1ded33e) moved a late leaf up to its parent's input
net instead, one buffer earlier, for the next round's padding to lift if it
came out early. The first clock step moved leaves 31 and 32; leaf 30,
which it did not move, became the latest at 5.053 ns::

    clkbuf_leaf_30_word_south_quarter2_clk A 4.596 X 5.033 net clknet_2_2__leaf_word_south_quarter2_clk
    clkbuf_leaf_31_word_south_quarter2_clk A 3.906 X 4.304 net clknet_0_word_south_quarter2_clk
    u_cal_seq2.read_word[16] CLK 5.053 ns

The moved leaves' registers came to 4.296 ns, for the next round to pad.
The slow step's scratch route then grew from 6 to 13 to 39 nets, where
``r16``'s had routed in one attempt, and the run was stopped for time and
the change taken out (d48a5a7). The committed flow is again ``r16``'s, and
the skew stays listed in ``signoff/pending`` with its best figure,
0.704 ns.

What is open
------------

``r16``'s skew miss and the clean runs that followed are taken up in
``runs/closure_r21.rst``.
