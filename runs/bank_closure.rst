Bank closure, runs b10 to b12
=============================

Run ``b10`` rebuilt the bank from synthesis at 8 threads on the groups of
run ``g10``, with a new word-clock trunk and a reworked ECO. The ECO's result
(``b10e``) came out worse than the routed database, so the database signed
off, ``b10r``, is the route stage's without the ECO, and its sign-off run is
``b10s``. This record gives each class of miss of ``b9s`` with its cause, the
fix and the figures before and after.

Word clock skew
---------------

The clock report of ``b9`` read 0.767 ns of skew at ss against 0.7 ns. The
top's word flops spread from 3.990 to 4.757 ns: the tree builder had made one
word tree over the whole bank from a gate that the placer left at the west
end of the strip, and the sequencer flops either side of an SRAM hung on
branches of very different length::

    u_cal_seq2.read_word[0]$_DFFE_PN0P_/CLK  4.757  clkbuf_leaf_213_net2225/X
    u_cal_seq1.best_length[1]$_DFFE_PN0P_/CLK  3.990  clkbuf_leaf_14_net2225/X

The gate and its enable driver now stand beside the trunk's centre, and a
placed trunk in each tier splits into halves and quarters by equal branches
(``doc/spec.rst``, Clock tree). The trunk nets are routed at twice the width
and spacing. The word flops now spread half as far, and the skew is set by
one edge flop of the top's north root instead (flat clock report, run
``flat10``):

.. list-table::
   :header-rows: 1

   * - Sinks at ss (ns)
     - ``b9``
     - ``b10r``
   * - top word flops
     - 3.990 to 4.757
     - 4.347 to 4.856
   * - groups' registers
     - 4.395 to 4.681
     - 4.545 to 4.850
   * - top edge flops
     - 4.471 to 4.597
     - 4.570 to 5.097
   * - skew (limit 0.7)
     - 0.767
     - 0.750
   * - ``word_clk_out`` after the fabric registers' mean, ss and ff
     - 0.128 and 0.036
     - 0.215 and 0.072

The north root of the top's edge flops was padded at the tree stage with
three delay cells and three ``clkbuf_2`` to a ``T`` of 4.697 ns on placement
estimates and came out 0.24 ns after the next latest sink once routed. The
ECO's clock step, which would have padded the early word leaves to within
0.55 ns of the latest sink, belongs to the ECO result that was not used. The
wide rule did not hold the global route's figures: the latest sink moved
from 4.936 ns on the global route to 5.097 ns routed, about as much as in
``b9``. ``word_clk_out`` now leaves 0.2 ns after the fabric registers' mean at
ss, and the bank's shift-mode output hold at ff, -0.018 ns in ``b9s``, passes.
Flat timing, which counts that hold from a mean over the groups' registers
too, still misses it by 0.044 ns (``runs/levels.rst``).

Hold, slew, capacitance and taps after the ECO
----------------------------------------------

In ``b9`` the ECO routed the whole bank again after its slow session, which
moved a scan-data path 0.04 ns after the fast session had repaired it
(hold -0.036 ns at ff), let ``clkbuf_1`` repeaters drive 0.5 to 0.75 mm of
rerouted wire (70 slew pins, worst 2.81 ns, ``runs/crossing_b9.rst``), and
set every locked cell, the taps among them, to PLACED, so that the next
legalisation moved taps and left 253 cells over 15 um from one.

The ECO now places only the cells it adds or resizes, each in a gap with a
free site on either side, gives every other cell back its own status, and
leaves the weakest buffers out of its electrical repair. We meant it to
route only the changed nets as well, as it does in the group. On the bank
the detailed router stopped with DRT-1231 each time, at a reset pin of a
sequencer flop one row from a new clock buffer::

    [ERROR DRT-1231] Pin u_cal_seq2.best_start\[24\]$_DFFE_PN0P_/RESET_B does not have access point

It stopped the same way in a session that changed nothing and only routed
that reset net again (``group_tx_data[203]$_DFF_PN0_/RESET_B``), so the cause
is the router routing a few nets around the fixed wires of all the others,
not the ECO's cells. Rerouting the nets of every cell within 3 um and one
row, and then within 10 um and two rows, did not help. The bank's ECO steps
therefore only place, and one route step then routes the whole design again
on the guides that each step's global route brought up to date.

The deferred ECO of ``b10e`` placed 30 clock pads, found no hold to repair
at ff on the route stage's extraction, sized 45 cells at ss, and routed the
whole bank again. In that route the south word trunk net ``word_south_clk``
took 8,343 um of wire (5,851 on met3 and 2,297 on met4) against 1,980 um in
the route stage, 1.118 pF against 0.396 pF, the south word flops lost about
1.3 ns, and hold failed by 1.303 ns at ss and 0.477 ns at ff. The north trunk
net kept its length (1,897 against 1,890 um). Why the wide rule's south net
detoured in the second route is not found yet. Without the
ECO, the routed bank signs off as follows (``b10s``):

.. list-table::
   :header-rows: 1

   * - Item
     - ``b9s``
     - ``b10s``
   * - hold, worst mode and corner
     - -0.036 ns at ff
     - met (+0.012 ns)
   * - shift output hold at ``word_clk_out``
     - -0.018 ns at ff
     - met
   * - slew pins over 0.75 ns at ss
     - 70, worst 2.81 ns
     - 43, worst 1.793 ns
   * - drivers over their capacitance limit at ss
     - 5
     - none
   * - cells over 15 um from a tap
     - 253
     - none
   * - register clock pins over 150 ps at tt
     - none
     - 15, worst 424.84 ps

The 43 slew pins are what the route stage's second electrical repair left,
and the ECO that would have repaired them was not used. The clock slew miss
is new: the clock tree script moves the word gate's enable register to the
trunk's centre after the south edge flops have been clustered on their
buffers, so the enable register's leaf wire runs 870 um. The script now
moves them first. On a scratch copy of the scanned bank the enable
register's leaf buffer then stands 16 um from it at the tree stage; no
routed build has passed through the change yet.

Pad outputs
-----------

The route stage's repair put ``pad_o[24]``'s repeaters on its first global
route, which ran west round SRAM 1 to a port on the SRAM's east side, and the
top wire from ``u_group1/pad_o[8]`` took 1.5 ns against the 0.8 ns that the
budgets leave it (setup -0.309 ns at ss). An ECO step that removed the middle
repeaters of each failing pad output stopped with GRT-0703 under the
incremental global route and was withdrawn. Sizing in the ECO's setup repair
brought it to -0.255 ns on the ECO's own
estimate, but with the ECO's result set aside the database signed off keeps
-0.310 ns at ``pad_o[24]`` and -0.069 ns at ``pad_t[7]``.

Nets between the tiers
----------------------

``runs/crossing_b9.rst`` lists the 146 connections that cross the row of
groups in ``b9`` and finds that the slew and capacitance misses sat on the
ECO's weak repeaters rather than on detours, and that none of the antenna
nets crosses the row. Its placement plan for the register block and the
sequencers, which would take the crossings from 146 to about 103, is not
built yet. The groups' inputs now carry a diode each inside the group, and
the group's abstract gives each pin the gate and diffusion areas of its
layout in place of a fixed 0.06 um2.

With the diodes the three configuration nets into ``u_group0`` and
``u_group3`` that broke the antenna rule at the top pass. One net is left,
``group_rx_data[305]`` on met2 at 428 against 400, after the route stage's
three diode rounds.

What was not done
-----------------

The bank is not signed off. Its open items, each listed in
``signoff/pending``, are the two pad outputs, 43 slew pins, one antenna net,
the clock slew at the word gate's enable register, the skew of 0.750 ns and
the flat shift-mode hold at ``word_clk_out``. The ECO's clock step, its
incremental route (which works at the group) and the crossing plan of
``runs/crossing_b9.rst`` are not in the signed-off database. The bank was
not rebuilt from the clock tree with the enable register moved first, and
no ``make signoff`` from a clean checkout ran on the flow of this record.

Runs b11 and b12
----------------

Run ``b11`` rebuilt the bank from its scanned placement of ``b10`` (commit
0022d6b, 8 threads): the clock tree with the word gate's enable register
moved before the south edge flops are clustered, and a route stage with a
repeater at the corner of each pad wire that runs over an SRAM
(``flow/iob_bank/pad_paths.tcl``, 81 repeaters, ``doc/spec.rst``).

A first route stage also held slews 50% under the limit, as against 30%;
its electrical repair on the global route had not ended after 35 minutes,
each repeater routing its nets again (``updateDirtyRoutes`` under
``repair_design``), and was stopped. The route stage of ``b11`` at 30%:

.. list-table::
   :header-rows: 1

   * - Route stage, extracted
     - ``b10``
     - ``b11``
   * - setup at ss
     - -0.309 ns at ``pad_o[24]``
     - -0.015 ns at ``pad_t[23]``
   * - top wire of ``pad_o[24]``
     - 1.501 ns
     - 0.964 ns
   * - hold at ff
     - +0.035 ns
     - -0.014 ns
   * - worst slew pin at ss (SRAM pins aside)
     - 1.79 ns
     - 0.84 ns

The ECO then ran its clock step on the extraction. It measured the south and
north word tiers 0.270 and 0.253 ns under the groups' registers' mean (4.720
ns) and put one ``clkbuf_2`` ahead of each tier's root, four nets to route.
The detailed router, in its new session, routed 87 nets again, 20 of them
trunk nets on the double width and spacing rule, and cut some short::

    trunk_root_clk    457.7 um before, 19.6 um after
    trunk_centre_clk  342.4 um before, 69.8 um after

The report read the groups' clock pins 0.36 ns early, and the next step
stopped::

    [ERROR DRT-0206] checkConnectivity error.
    ... repeater_east sky130_fd_sc_hd__clkbuf_16 X repeater_east_clk

On a copy, with the rule taken off every net before the route, the router
still routed 18 trunk nets again, within 5% of their length, and none was
cut. The top's edge flops then came 0.13 to 0.28 ns earlier, the flop nearest
their mean, which the pad budgets count from, changed from
``u_word_divider.count[3]`` (4.837 ns) to ``count[0]`` (4.555 ns), and the
pad outputs missed setup by up to 0.293 ns. The slow step repaired every slew
pin and brought setup to -0.231 ns by sizing 81 cells, mostly the pad
outputs' port buffers, but its route of 158 nets did not converge (2,293,
2,065 and 1,969 violations in its first three passes) and was stopped.

The rule had not kept the global route's figures either (the north word
tier 0.24 ns earlier once extracted in ``b10r``), so ``b12`` builds the trees
and trunks on the default rule, and the ECO's clock step brings the word
tiers and the top's edge roots to the groups' registers' mean on the
extraction.

The DRT-1231 stop at reset pins is mended by routing the named net again: on
a copy of ``b10`` with one net changed, the router stopped at
``u_cal_seq2.best_start[24]$_DFFE_PN0P_/RESET_B`` and then at
``group_tx_data[203]$_DFF_PN0_/RESET_B``; with both nets' wires taken away
the third route ended clean.

Run ``b12`` built the trees and trunks on the default rule from the same
placement. On the global route the north edge root then read 6.008 ns, 1.1
ns after the other sinks (its channel repeater's net runs 730 um up the
middle channel), and the balancing padded 544 leaves towards it; setup and
hold after the route stage's repair read +0.036 and -0.341 ns at ss. The
run was stopped in detailed routing, and the rule stays.

Three attempts at a bank ECO that changes only what it repairs have now
failed: routing every net again (``b10e``: the south word trunk on a 8,343 um
detour), routing the changed nets with the trunks on their rule (``b11``:
trunk nets cut short), and routing them with the rule taken off (copies of
``b11``: trunks rerouted, pad reference moved 0.28 ns, no convergence on the
setup step). The bank's ECO is therefore left out, and the route stage's
database goes to fill and GDS (``b11r``). On a copy the ECO's steps had
cleared every slew pin and brought hold at ff to +0.046 ns; those are the
items that stay open.

``b11r`` against ``b10r``, whole sign-off and our own flat checks:

.. list-table::
   :header-rows: 1

   * - Item
     - ``b10r`` (``b10s``)
     - ``b11r`` (``b11s``)
   * - setup at ss, worst pad output
     - -0.310 ns at ``pad_o[24]``
     - -0.015 ns at ``pad_t[23]``
   * - hold at ff
     - +0.012 ns
     - -0.014 ns, one scan input of the word divider
   * - slew pins over 0.75 ns at ss
     - 43, worst 1.793 ns
     - 43, worst 0.842 ns
   * - drivers over their capacitance limit
     - none
     - 1, an SRAM output at 29.55 fF against 27.56 fF
   * - register clock pins over 150 ps at tt
     - 15, worst 424.84 ps
     - 22, worst 178.05 ps
   * - antenna nets
     - 1
     - none
   * - clock skew at ss (flat clock report)
     - 0.750 ns (fails)
     - 0.675 ns (passes)
   * - flat shift hold at ff at ``word_clk_out``
     - -0.044 ns
     - -0.047 ns

LVS, DRC, IR drop, power, routing, crossings, the bench, equivalence,
placement and the clock report pass. The word gate's enable register,
moved before the edge flops are clustered, now has its leaf beside it, and
the one late edge flop of ``b10r`` (5.097 ns) is gone: the latest sink is a
group register at 4.866 ns and the earliest an SRAM clock pin at 4.192 ns.

Run r5
------

``make signoff`` from a clean clone at a634221, 8 threads, with the bank's
ECO left out. The bank was built from synthesis, and its placement differs
from that of ``b10`` and ``b11`` (the tree stage's ``T`` 4.717 against
4.697 ns), so its figures differ from ``b11r``:

.. list-table::
   :header-rows: 1

   * - Item
     - ``b11r``
     - ``r5``
   * - setup, worst mode and corner (sign-off)
     - -0.015 ns at ``pad_t[23]``
     - +0.058 ns
   * - hold, worst mode and corner (sign-off)
     - -0.014 ns at ff
     - +0.023 ns at ff
   * - slew pins over 0.75 ns at ss
     - 43, worst 0.842 ns
     - 88, worst 0.836 ns
   * - SRAM output over its capacitance limit
     - 29.55 fF against 27.56 fF
     - 30.24 fF against 27.56 fF
   * - register clock pins over 150 ps at tt
     - 22, worst 178.05 ps
     - 20, worst 212.81 ps
   * - antenna nets
     - none
     - 1, at an SRAM address pin
   * - clock skew at ss (flat)
     - 0.675 ns
     - 0.723 ns
   * - flat shift hold at ff at ``word_clk_out``
     - -0.047 ns
     - -0.018 ns

Every timing path of the bank now meets setup and hold at ss, tt and ff in
both modes, in the sign-off and flat, apart from the shift-mode output hold
at ``word_clk_out`` in flat timing. The open items are the ones that the
ECO repaired on copies of ``b11``: slews and the capacitance left by the
route stage's last diode rounds, the antenna net, and the word tiers, which
stay 0.24 ns under the groups' registers once extracted and set both the
skew (the earliest sink is a top word flop at 4.129 ns) and the flat output
hold at ``word_clk_out``. Not built: the crossing-net placement plan of
``runs/crossing_b9.rst``, and an ECO that holds the trunk wires while it
routes the changed nets.

Run b13: an ECO that holds the trunk wires
------------------------------------------

``b13`` ran the ECO on a copy of ``r5``'s routed bank, whose route stage
``r6`` repeats exactly. The ECO's nets are routed in a scratch session read
from the DEF, in which held nets are special nets that the router keeps as
they are (``flow/scripts/eco_route.py``), and the held nets are put back as
plain nets afterwards (``eco_splice.py``, ``eco_load.tcl``). Where a
violation stays, the nets in its way are routed afresh in a new attempt
from the DEF. The first trials, each on the clock step's 10 to 20 nets:

.. list-table::
   :header-rows: 1

   * - Held as special nets
     - Result
   * - every routed net
     - violations at cramped pins that the router could not mend; the nets
       to route afresh grew from 20 to 90 and 375 in three attempts
   * - clock nets only
     - 964 spacing violations between held vias and plain wires that had
       been clean
   * - clock nets only, vias as their layer shapes
     - 4,314 violations
   * - nets with a non-default rule (55 trunk and root nets)
     - 9 violations, four of them at held wire ends
   * - the same, held segments without their end extension
     - 5 violations, none at a held net; clean in the second attempt

The held segments' violations showed the router extending a special
segment by half its width at each end once more: a trunk wire end read
0.07 um nearer its neighbour than it lies (1037.37 against 1037.44 um at
``top_edge_north_clk``). Held segments now go in without that extension.
The router keeps every other net's wires as they are, since the global
router makes guides only for unrouted nets (633 guides for the first
step's 20 nets), so the nets named in a violation and the signal nets
within a micron of it (two in the second attempt) are routed afresh.

With every net held, the clock step's buffer ahead of each word tier's root
rerouted the trunk nets of that tier, and the nets in their way grew from
20 to 64 and 156 in three attempts, so the bank's ECO pads leaves only. The
root step was not tried again with only the ruled nets held. A leaf that the tree
builder stretched to a far sink, SRAM 3's second clock pin 350 um from a
sequencer leaf, first got a copy of its buffer at the far sink on the
leaf's input net. That net is the output of the route stage's ``clkbuf_2``
pad, whose slew then rose to 0.98 ns, and hold at ss missed by 0.024 ns
inside the sequencer's chain. The far sinks now get a buffer beside the
leaf, which drives the long wire instead of the leaf.
