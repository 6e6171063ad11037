Hierarchical against flat timing, run b9
========================================

Run ``lv9``. The bank's sign-off reads the four groups by their timing views,
and our flat check reads both levels' netlists and SPEF. On run ``b9`` the two
agreed in functional mode at ss, while in shift mode flat timing failed hold
by 0.143 ns at ss where the sign-off passed. The group's views are written from
a functional-mode SDC only, so a shift-mode view was the first suspect.

We wrote shift-mode views of the group (``make group-views-shift``, from
``constraints/iob_group.model_shift.sdc``) and timed the bank of ``b9`` with
``make check-levels`` at ss, tt and ff: with the functional views as the
sign-off reads them, in shift mode also with the shift views, and flat. The
table ``runs/levels_b9.txt`` comes from ``flow/checks/levels_table.py`` and
sets these beside the figures of the bank's whole sign-off run ``b9s``. Our
sessions with the functional views give the sign-off's worst slack to 1 ps in
every mode and corner, and our flat sessions give the flat check's figures.

Shift-mode views
----------------

The shift views equal the functional views arc for arc, to 0.01 ps, except
that the setup and hold arcs of ``scan_en`` are gone. The functional
view SDC creates no word clock, so the view writer already times the word
registers on ``edge_clk`` through the word-clock gate, and the gate's clock
arc does not depend on ``test_mode``. The bank holds ``scan_en`` by case
analysis in shift mode, so the missing arcs time nothing there. With the
shift views the bank's shift slack is the same as with the functional views
at every corner (column ``shift vw`` of the table). The groups' views are
therefore not why flat and hierarchical timing part in shift mode.

The sign-off cannot read another view per mode in any case. A scratch copy of
``signoff/iob_bank.toml`` named the group's Liberty through a ``[vars]``
entry and set that entry again under the shift ``[[mode]]``. ``signoff
validate`` accepted it, and ``signoff run --only timing`` on the ``b9``
databases gave the figures of ``b9s``, but the shift session's script read
the functional view all the same::

    set ::so::libs [list ".../sky130_fd_sc_hd__ss_100C_1v60.lib" ... ".../modeviews/func/iob_group_ss.lib"]
    set ::so::vars [list "group_mode" "shift" "SIGNOFF_CORNER" "ss_100C_1v60" ...]

A mode's variables reach only its SDC. Since the two views time the same, we
list no item for this.

Why flat and the views differ
-----------------------------

Three things in the hierarchical reading move slack by more than 20 ps.

The port budgets count from the register nearest the mean clock arrival
(``at_mean_arrival``). The sign-off leaves the hardened groups out of that
mean, which matches the specification's "mean arrival of the top's registers",
while a flat session counts every register of the bank. In shift mode the
top's 3,076 ``edge_clk`` registers include its word registers, which arrive
early, and their mean at ss is 4.230 ns. Flat, the 11,436 registers have a
mean of 4.452 ns. The reference register moves from the top's word tree into
a group, 0.21 ns later at ss, 0.13 ns at tt and 0.08 ns at ff. That is all
of the ``word_clk_out`` hold difference, whose data path lies wholly in the
top::

    views  4.136  data arrival   4.069 required (u_cal_seq3.run_length[19]/CLK at 4.019)   slack  0.068
    flat   4.136  data arrival   4.279 required (u_group0/g_pin[9].u_pin.odd_data/CLK at 4.229)   slack -0.143

In functional mode the same happens to ``word_clk`` (3,061 top registers
against 8,409, mean 0.21 ns later at ss), and the later reference also shares
less of the tree with the launching register, so it earns less pessimism
credit. At ff, 21 ``fab_rx_data`` outputs miss hold flat by up to 0.015 ns
(``fab_rx_data[441]``, +0.145 ns with the views). They sit behind the scan-data
pin in the flat check's worst slack and show only in its hold TNS of
-0.198 ns.

The views are written with an ideal edge at the group's ``edge_clk`` pin,
because a driving cell there would be counted into every arc. At the top, the
branch buffers drive that pin with 0.30 ns (rise) and 0.24 ns (fall)
transitions at ss, which slows the group's first clock buffer. On the group
alone, ``edge_clk`` to ``pad_t[7]`` takes 4.255 ns from an ideal edge and
4.375 ns from a 0.25 ns one. Flat, the pad outputs therefore leave 0.12 ns
later at ss, 0.07 ns at tt and 0.04 ns at ff than the views say. The
``edge_clk`` reference registers of the two readings lie within 0.04 ns of
each other in functional mode, so this is most of the ``pad_t`` setup
difference there. In shift mode the later reference register outweighs it.

The bank's 5% derates reach the views' delay arcs but not their setup and
hold arcs, which the writer computes without derates. A hold arc at a group
input carries the group's clock latency less its data delay, so flat timing,
which derates both, needs 5% of their sum more. A scratch session through
each of ``u_group0``'s 370 inputs in functional mode found the views' hold
slack larger than flat by 0.22 ns (median, worst 0.27 ns) at ss and by
0.085 ns (worst 0.10 ns) at ff. Only the pad inputs, whose budget counts
from the later flat reference, come out the other way. At ``fab_tx_data[0]``
at ss the view's hold arc is 0.810 ns, the Liberty's figure as it stands,
and the slack is 1.796 ns with the views and 1.557 ns flat. Every such path
at ``u_group0`` keeps at least 0.80 ns of hold slack at ss and 0.17 ns at ff
flat, so nothing fails, but the hierarchical sign-off overstates hold at the
group inputs by up to 0.27 ns at ss and 0.10 ns at ff. Setup at the word-side group inputs reads about 10.6 ns worse with the
views, because the views time those ports against ``edge_clk`` by design.

Results
-------

Worst slack in ns. The sign-off column is run ``b9s`` (functional views in
both modes), and the other two come from run ``lv9``.

.. list-table::
   :header-rows: 1

   * - Mode, corner, check
     - Sign-off
     - Shift views
     - Flat
     - Worst endpoint and cause of the difference
   * - func ss setup
     - 0.007
     -
     - 0.007
     - recovery at ``group_tx_data[79]``, a path in the top
   * - func ss hold
     - 0.165
     -
     - 0.165
     - scan-data pin ``group_tx_data[421]``, top
   * - func tt setup
     - 1.617
     -
     - 1.558
     - ``pad_t[6]`` and ``pad_t[7]``, ideal clock edge in the view
   * - func tt hold
     - -0.029
     -
     - -0.029
     - scan-data pin, top
   * - func ff setup
     - 2.202
     -
     - 2.169
     - ``pad_t[7]``, ideal clock edge in the view
   * - func ff hold
     - -0.036
     -
     - -0.036
     - scan-data pin, top (flat also has the 21 fabric outputs above)
   * - shift ss setup
     - 11.364
     - 11.364
     - 11.478
     - ``pad_t[7]``, reference register 0.23 ns later flat, less 0.12 ns of
       ideal clock edge
   * - shift ss hold
     - 0.068
     - 0.068
     - -0.143
     - ``word_clk_out``, reference register 0.21 ns later flat
   * - shift tt setup
     - 12.902
     - 12.902
     - 12.973
     - ``pad_t[7]``, as at ss
   * - shift tt hold
     - -0.029
     - -0.029
     - -0.125
     - ``word_clk_out`` (0.001 with the views), reference register
   * - shift ff setup
     - 13.543
     - 13.543
     - 13.591
     - ``pad_t[7]``, as at ss
   * - shift ff hold
     - -0.036
     - -0.036
     - -0.101
     - ``word_clk_out`` (-0.018 with the views), reference register

The flat misses in shift mode are ``word_clk_out`` at every corner and the
scan-data pin ``fab_rx_data[429]`` to ``group_tx_data[421]/SCD`` at tt and ff,
which is the same in both readings.

What this leaves
----------------

The two readings count the port budgets from different registers, and the
views leave out the transition at the group's clock pin and the OCV inside
their setup and hold arcs. Flat timing remains the acceptance check. The
shift views add nothing that the functional views lack, so the sign-off keeps
one view per corner. Three changes would bring the readings together, and
none is made here: a flat reference that counts the top's registers only, a
clock-pin transition in the view SDCs at each corner, and a margin for the
views' hold arcs at the group inputs.

No whole sign-off was run. The ``group-views-shift`` rule ran only as a dry
run (``make -n``), and its command was then run as written but at two
threads, since the Makefile pins eight. ``check-levels`` ran through make on
a scratch folder of links to the ``b9`` databases, with every stage file
marked old. The flow writes no tt SPEF, so the sessions at tt read the
sign-off's extraction of the bank and the view writer's extraction of the
group. The per-input comparison at ``u_group0`` came from a scratch session
that is not kept.

Run b11r
--------

``make check-levels LEVELS_RUN=b11r`` on the route stage's database of
``b11`` (``runs/levels_b11r.txt``). The sessions with the groups' views now
read the bank's SPEF that the sign-off extracted itself (run ``b11s``), and
reproduce its figures to the picosecond at every mode and corner; with the
flow's own extraction, run ``b10r`` had come out 2.3 ps off at func ff hold,
over the check's 1 ps tolerance. The flat sessions read the flow's SPEF of
both levels.

The differences over 20 ps between flat and the sign-off are in shift mode
and in func setup at ff, and come from the registers that the port budgets
count from, as on ``b9``: in shift mode the sign-off's mean of ``edge_clk``
is over the top's 3,076 registers (4.472 ns at ss, 1.686 ns at ff), while
flat counts all 11,436, the groups' among them (4.656 and 1.761 ns). Flat
shift hold at ss reads 0.000 ns against +0.176 ns, and at ff the output hold
at ``word_clk_out`` misses by 0.047 ns, whose edge leaves 0.076 ns after the
fabric registers' mean at ff but only 0.003 ns after flat's mean of every
edge register. The shift-mode views give the same hold as the functional
ones and 35 to 78 ps more setup, on paths with 11 to 13 ns to spare.
