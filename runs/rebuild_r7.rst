Run r7: the rebuild on a new machine
====================================

``r7`` is a rebuild of both levels from a clean clone at 8 threads on a new
machine, whose OpenROAD reports the same version (26Q2) as before. The
clone started at f98625f and was fast-forwarded to each of the three fixes
below before the stage that the fix changes had run, so every stage ran
once on the inputs of commit 8d8dcec. Synthesis gave the same 17,555 cells
a group, but placement and everything after it differ from ``r5``, so the
group's closure of ``g10`` and ``r5`` did not carry over.

Group route: GRT-0183
---------------------

The route stage stopped twice alike in the electrical repair, which routes
its changes incrementally::

    [ERROR GRT-0183] Net clknet_0_edge_clk_regs: heap underflow during 3D maze routing.

The net is the root of the group's register tree, which the tree builder
gives a non-default rule (``CTS_NDR_1``), as it does 22 other root and pad
root nets. With those rules taken off before the global route
(``route_clear_tree_rules`` in the group's settings), the stage ran through.
The bank keeps its own trunk rule and was not changed.

Group ECO: the electrical repair
--------------------------------

Routed and extracted, the group missed setup by 0.082 ns at ss. The ECO's
clock step took that to -0.043 ns, and its slow step then mended three slew
pins at 0.750 ns, the tap-0 return cell of pin 15's receive line and the two
capture flops that it drives, with a ``buf_2`` repeater on that pad input
path::

    Routed at slow: setup WNS -0.043 ns TNS -0.093 ns, hold WNS 0.224 ns TNS 0.000 ns, 3 slew and 0 capacitance violations
    Repaired at slow: setup WNS -0.184 ns TNS -0.184 ns, hold WNS 0.224 ns TNS 0.000 ns, 0 slew and 0 capacitance violations

Sizing won back part of it, and the ECO ended at -0.097 ns. The slow step
now runs its electrical repair inside an ODB ECO journal and undoes it when
setup falls below the lower of the margin and the routed figure. The delay
cells are kept at their size by the wrapper, so the repair has no other move
there.

.. list-table::
   :header-rows: 1

   * - Group, flow figures at ss (hold at ff)
     - setup
     - hold
     - slew pins over 0.75 ns
   * - routed
     - -0.082 ns
     - +0.027 ns
     - 3
   * - ECO with the repair kept
     - -0.097 ns
     - +0.062 ns
     - 0
   * - ECO with the repair undone (``r7``)
     - -0.023 ns at ``pad_t[8]``
     - +0.062 ns
     - 3, at 0.76 ns

The worst path launches from the falling-edge tristate register of pin 8,
whose root the clock step could set no nearer than 0.038 ns after its aim,
and its tap-0 return cell, a ``mux2i_1``, drives the output buffer 24 um
away at 0.399 ns of slew. The slew pins have the same cell at their root:
pin 15's receive tap-0 return cell drives its two capture registers, one of
them 61 um away among pin 14's cells. The wrapper keeps the delay cells at
their size, so neither repair can touch the driver. The pad registers
spread over 0.158 ns at ss against the plan's 0.15 ns.

A scratch session on a copy of ``r7``'s ECO database then swapped the 48
tap-0 return cells, which end every line, to ``mux2i_2``, legalised them
with every other cell locked, and routed their 176 nets again. This keeps
every tap's added delay, since the last stage is common to all taps. The
slew pins went, and setup came to -0.006 ns at ``pad_t[13]``, whose return
cell now drives the output buffer at 0.343 ns of slew behind a ``mux2i_1``
forward cell (hold +0.061 ns at ff, no routing violation). It is not part
of the flow yet: a stronger pair for tap 0 belongs in the delay line's
mapping, with the delay-line checks run again, and the bank would read new
views.

After an undo the session's timing is no longer that of the extraction,
since the nets that the repair touched lose their annotation. In the third
round the slow step read +0.037 ns after the undo with no cell changed, and
the step rightly changed nothing.

Bank
----

The bank was placed, clocked and routed on the views of ``r7``'s group. Its
route stage took 77 minutes, four detailed routes with the three diode
rounds, and ended without routing violations. The route stage's own figures
on its extraction:

.. list-table::
   :header-rows: 1

   * - Bank, flow figures
     - route stage
     - after the ECO's first clock step
   * - setup at ss
     - -0.104 ns at ``pad_t[24]``, from ``u_group1``
     - -0.055 ns
   * - hold at ff
     - +0.016 ns
     - +0.012 ns
   * - slew pins over 0.75 ns at ss
     - 75, worst 2.34 ns
     - 75
   * - drivers over their capacitance limit at ss
     - 2, ``place8492`` at 0.57 pF against 0.50 pF
     - 2
   * - top word flops at ss
     - 4.201 to 4.839 ns
     - 4.299 to 4.833 ns

The worst slews are on one net: a placement repeater over its capacitance
limit drives three antenna diodes and three gates at 2.34 ns. The electrical
repair of the route stage works on the global route, before the diode
rounds, and the ECO's slow step is where these are mended.

The ECO's clock step padded one leaf, split one far sink off a slow leaf,
and measured the forwarded clock::

    Forwarded clock: word_clk_out 4.790 ns, fabric port registers' mean 4.493 ns (1856), edge registers' mean 4.676 ns (3088 top, 2088 a group), aim 4.876 ns, ceiling 4.793 ns
    Forwarded clock: within half a step of its aim, left as it is

The edge registers' mean lies 0.183 ns above the fabric port registers'
mean, so a port 0.2 ns after the first would be 0.383 ns after the second,
over the forwarded-clock window of 0.3 ns. At 0.114 ns after every edge
register's mean at ss the port is expected about 0.04 ns after it at ff,
which the flat shift-mode output hold needs 0.05 ns for. With the top's
word tree 0.18 ns under the groups' registers on average, the two aims
cannot both be met by placing the port alone.

The ECO stopped in its hold step. The router refused the guides after the
diode round of the second route attempt::

    [INFO GRT-0015] Inserted 22 diodes.
    [ERROR DRT-0352] Input route guides are congested.

The scratch session routes its first global route with
``-allow_congestion``, since the held wires leave some congestion, but the
diode repair routed its own changes without it and marked the guides
congested. The repair now takes ``-allow_congestion`` too. With the ECO
stopped, the bank has no final database in this run, and no sign-off or
own check of the bank ran on it.

The ECO was then run again from the route stage's database with the fix,
by ``eco_rounds.sh`` with the bank's make environment, since ``make bank``
first reran the group's ECO (``eco_route.py`` is in every level's ECO
stamp). Its clock step repeated the first run's to the picosecond, its hold
step put two hold buffers in and routed in three attempts, and its slow
step's repair took the slew pins from 71 to 6 and the drivers over their
capacitance from 2 to 1, with setup unchanged at -0.052 ns on the session's
estimate, and buffered the SRAM output ``u_eye_ram2`` ``dout1[2]``. This
run had not ended when the records were written, so its routed result, the
later rounds, sign-off, flat timing and the clock report of the bank are not
known from this machine.
