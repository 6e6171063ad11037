Runs r8 and r9: tap 0 resized, pad registers held, the bank tree aimed at routed arrivals
=====================================================================================

Both runs are ``make signoff`` from clean clones at 8 threads on the machine
of ``r7``. Neither reached the bank's final database. ``r8`` was stopped in
the bank's route stage to free the cores for ``r9``, and ``r9`` ended with
the machine in the bank's route stage. Their logs and databases went with
that machine, so the figures below are the ones read off the stage logs
while the runs were going, and no report excerpt could be kept.

Tap 0 of the delay lines
------------------------

In ``r7`` both group misses sat at the tap-0 return cell, a ``mux2i_1``.
Setup at ss was timed on a copy of ``r7``'s tap-0 trial database with tap
0's two stages swapped to other sizes and no other change:

.. list-table::
   :header-rows: 1

   * - Tap 0 forward, return
     - setup at ss
   * - ``mux2i_1``, ``mux2i_2`` (trial ``tap0``)
     - -0.006 ns
   * - ``mux2i_2``, ``mux2i_2``
     - -0.026 ns
   * - ``mux2i_2``, ``mux2i_4``
     - +0.011 ns
   * - ``mux2i_4``, ``mux2i_4``
     - -0.053 ns
   * - ``mux2i_1``, ``mux2i_4``
     - -0.100 ns

A ``mux2i_4`` return cell driven by a ``mux2i_1`` is slower than before,
and a ``mux2i_4`` forward cell loads the line's input. The flow now maps
tap 0 as a ``mux2i_2`` forward and a ``mux2i_4`` return cell
(``delay_tap0_cells`` in the group's settings). Both sizes are one grid step
wider than ``mux2i_1``, so the floorplan's first attempt, which placed each
pair next to its slice's cells, stopped with "no room for tap 0 of tx_line
in slice 0". The floorplan now packs the tap-0 pairs slice by slice between
the row's tap cells. The delay-cell model of the bench takes both sizes as
the same one-step stage, and the group's bench passed on it (12 of 12
runs).

Run r8: the diode rounds moved a pad register
---------------------------------------------

``r8`` started at 8afcb07 and was fast-forwarded to 475acc4 before the
bank's tree. The group's route stage read -0.101 ns at ``pad_t[15]``. Its
falling-edge tristate register had stood at x = 809.14 um from the
floorplan to the tree and came out of the route stage at 712.54 um: the
legalisation after each diode round had moved it 97 um from its pin. The
ECO took the group to +0.017 ns of setup at ss and +0.039 ns of hold at ff,
with two slew pins at 1.05 ns left (a net into pin 15's rising-edge data
register) because the ECO's slow repair cost setup and was undone
(-0.157 ns). The pad registers spread over 0.097 ns at ss.

The route stage and the ECO now hold the pad registers (the flops in the
fan-out of ``pad_i`` and the fan-in of ``pad_o`` and ``pad_t``, 96 in a
group) FIRM through every diode round, and give them back PLACED before the
database is written (``route_hold_pad_registers``).

The bank tree of ``r8``
-----------------------

In ``r7`` the groups' registers came out 0.24 ns later on the routed bank
than the tree stage's estimate (4.505 against about 4.745 ns at ss) and the
top's word flops 0.16 ns earlier (4.653 against 4.494 ns). The tree now
aims each set at where routing takes it (``tree_group_route_shift_ns`` and
``tree_word_route_shift_ns`` in the bank's settings), and the SRAM clock
pins at the aim less the word shift. In ``r8`` the tree's aim came to
4.786 ns, the word flops after the tree spread from 4.374 to 5.057 ns
(mean 4.876 ns, against 4.206 to 4.893 ns and 4.653 ns in ``r7``), and hold
repair added 1,866 buffers against about 1,300 in ``r7``. These are tree
stage figures on the global route estimate. The run stopped before the
bank was routed, so the shift's effect on routed skew is not known.

Run r9
------

``r9`` ran at 408354b, with both changes above. The route stage logged
"Pad registers held through the diode rounds: 96".

.. list-table::
   :header-rows: 1

   * - Group, flow figures at ss (hold also at ff)
     - ``r7``
     - ``r8``
     - ``r9``
   * - route stage setup
     - -0.082 ns
     - -0.101 ns
     - -0.017 ns at ``pad_o[1]``
   * - ECO setup
     - -0.023 ns
     - +0.017 ns
     - +0.003 ns
   * - ECO hold at ss and ff
     - +0.062 ns at ff
     - +0.070 and +0.039 ns
     - +0.366 and +0.089 ns
   * - slew pins over 0.75 ns after the ECO
     - 3
     - 2
     - 0
   * - pad registers' spread at ss
     - 0.158 ns
     - 0.097 ns
     - 0.080 ns

The ECO of ``r9`` went through three rounds. In the first, the slow step's
repair made a 1.07 ns slew on a counter bit and was mended in the next
round. In the second, a hold buffer of the fast step went on the
``core_rst_n`` net and broke recovery at ss by 0.723 ns, which the slow
step mended by cloning 14 drivers (+0.007 ns). The third round was a clock
step only. The edge clock's skew across the group's registers was
0.116 ns.

What was not done
-----------------

``r9``'s group reached its final database, but its sign-off and own checks
had not started when the machine stopped, and the bank reached only its
route stage. The group's setup margin of +0.003 ns is short of the
+0.03 ns aimed at, so the group's result can still turn on the router's
noise.
