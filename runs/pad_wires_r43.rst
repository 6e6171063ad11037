Runs r42 to r48: pad wires, the top's edge registers and group pin diodes
=========================================================================

Run ``r39e`` failed flat timing by 0.050 ns on ``pad_o[24]`` in func mode at
ss, while the bank's own timing on the groups' views read the same path at
+0.311 ns::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  pad setup   pad hold  unannotated  check_setup
    func   ss         -0.050     -0.050      0.418      0.000     -0.050      0.711            0            0

Two faults met on that path. The top's part of it, from ``u_group1/pad_o[8]``
to the port, took 1.02 ns at ss against the 0.8 ns of the pad budget (0.84 ns
with the late derate). Placement had left the port buffer ``output2081``
(``buf_4``) at x 1330 um under SRAM 1, 219 um west of its pin at x 1549 um,
so the corner repeater drove 0.146 pF of lane, corridor and the wire back
under the SRAM, and the port buffer then drove 0.058 pF back east to the pin.
Fifteen pad ports were over 0.84 ns, the worst the two of pin 24 and the
inputs of the slices over an SRAM, which passed the port buffer, a repeater
from placement beside the corner and the corner repeater.

The second fault was in the reference. The pad budgets count from the mean
arrival of the edge registers that a session times. With the groups as views
those are the top's 17 edge flops, and flat they are every edge register of
the bank. The top's came 0.225 ns after the groups' at ss (4.784 against
4.559 ns), and the views took the late arrival of ``u_word_divider.count[0]``
(5.116 ns) where flat timing took that of a group register (4.788 ns). The
views therefore timed every pad output 0.33 ns better than flat timing, and
the ECO, whose setup margin is 0.03 ns, had no reason to touch
``pad_o[24]``. That is also why a 0.15 ns margin (trial ``r40``) left it
alone. The views' path::

    Startpoint: u_group1 (falling edge-triggered flip-flop clocked by edge_clk)
    Endpoint: pad_o[24] (output port clocked by edge_clk)
      1    0.057    0.184    4.883   12.594 ^ u_group1/pad_o[8] (iob_group)
      6    0.146    0.368    0.479   13.073 ^ pad_corner_pad_o_24_11715/X (sky130_fd_sc_hd__buf_8)
      1    0.058    0.267    0.522   13.595 ^ output2081/X (sky130_fd_sc_hd__buf_4)
                                       15.927 ^ u_word_divider.count[0]$_SDFF_PP0_/CLK (sky130_fd_sc_hd__sdfxtp_1)
                              -2.000   13.927   output external delay
                                        0.311   slack (MET)

The tree stage pads the top's edge roots to a target that counts the
groups' registers 0.24 ns later than placement estimates them (run ``r7``).
Routed, the groups now land only about 0.07 ns later, so both edge roots
were padded past them, and the ECO pads only early leaves.

Fixes
-----

Commit e105aaa places each pad port's buffer (``buf_8``) in the lane
straight above its pin and takes placement's repeaters off the chain
(``flow/iob_bank/pad_paths.tcl``). The top's part of a pad path is then one
buffer and two wires. ``check-pad-wires``, a new own check, holds it to
0.84 ns at ss and fails when it cannot find a timed path from a pad port to
a group pin. It failed on ``r39e`` with 15 ports over::

    FAIL pad_wires pad_o[24]: 1.021 ns from u_group1/pad_o[8], limit 0.840 ns
    FAIL pad_wires pad_t[24]: 1.026 ns from u_group1/pad_t[8], limit 0.840 ns
    FAIL pad_wires pad_i[21]: 0.896 ns from u_group1/pad_i[5], limit 0.840 ns
    PAD WIRES FAIL

The same commit gives the bank ECO's clock step a section that brings each
edge root's registers to the groups' registers' mean, by resizing one of the
root's clock delay cells a round, and makes the clock report fail when the
top's edge registers are more than 0.1 ns from the groups' edge registers.
The report failed on ``r39e``::

    FAIL ss: top's edge registers +0.225 ns off the groups' edge registers' mean 4.559 ns, limit 0.10 ns
    FAIL ff: top's edge registers +0.101 ns off the groups' edge registers' mean 1.734 ns, limit 0.10 ns
    CLOCK FAIL

Trial r42
---------

``r42`` took ``r39``'s group and the bank up to its clock tree, and built
the bank from its route stage on at e105aaa, with the shared ECO script
(``flow/scripts/eco.tcl``) kept at its earlier content so that the group was
not built again. The change to that script only drops a test for the corner
repeaters' names, which no longer exist. The route stage took 14 repeaters
off the pad chains::

    Pad ports: 192 buffers at the corridor feet, y 458.47 um, 14 repeaters taken out

The first ECO clock step found no cell to resize, because every padding
cell sits on nets with the trunk's wide rule, which the first form left
alone. Commit 608e5d6 takes a padding cell whose two nets are two-pin nets
under 30 um, since only a long trunk net is hard to route again (run
``b13``). It also balances each edge root by itself. Balanced together, the
mean came right with the south root's eight flops at about 4.23 ns and the
north root's nine at 4.876 ns, and the views would have taken a reference
register 0.3 ns from the mean. ``r42``'s ECO was run again from its route at
608e5d6::

    Top edge registers on top_edge_root: 8, mean 4.634 ns, groups' registers 4.564 ns
    Top edge registers on top_edge_root: no padding cell brings them closer
    Top edge registers on top_edge_north: 9, mean 4.876 ns, groups' registers 4.564 ns
    Top edge registers on top_edge_north: top_edge_north_pad1 now sky130_fd_sc_hd__clkdlybuf4s25_1, mean 4.547 ns

The south root stays 0.07 to 0.08 ns late, since its nearest step is 0.33 ns.
The ECO routed the resized cell's ruled nets in its first attempts, and flat
timing passed::

    mode   corner  setup WNS  setup TNS   hold WNS   hold TNS  pad setup   pad hold  unannotated  check_setup
    func   ss          0.287      0.000      0.417      0.000      0.346      0.669            0            0
    func   ff          2.276      0.000      0.058      0.000      2.276      0.134            0            0
    shift  ss         11.777      0.000      0.399      0.000     11.777      0.968            0            0
    shift  ff         13.779      0.000      0.058      0.000     13.779      0.243            0            0
    FLAT PASS

``pad_o[24]`` went from -0.050 to +0.540 ns flat, and its top part from
1.021 to 0.408 ns. The worst top part is now an input's, 0.727 ns
(``pad_i[25]``), where the pad ring's driver drives the corridor. The
flat hold at ff fell from +0.095 to +0.058 ns on the same path as before,
from ``u_cal_seq3.dwell_cycles[10]`` to ``u_word_divider.word_phase``; the
cause of the 0.037 ns was not traced. Both self-tests were run on
``r42``'s build and failed the damaged inputs as they must
(``check-pad-wires-selftest``, ``clock-report-selftest``). ``r42`` was not
signed off; it only judged the change before the clean run.

Run r43: clean clone at 608e5d6
-------------------------------

``r43`` is ``make signoff`` in a clean clone at 608e5d6. It built the same
bank as ``r42``, message for message. The group gives SIGNOFF PASS with the
figures already recorded. The bank's sign-off failed only its ``record``
check, because its setup slack moved beyond the recorded figure's band, and
left the latency spread open::

    fail setup_slack_ns: 0.51143, recorded as 0.046617 (within 0.222)
    SIGNOFF FAIL iob_bank (not signed off): 28 passed; failed: record; open: goals; not applicable: lock, frozen, rebuilt, faults

Run again on the same build with ``--record``, which wrote both levels'
figures to ``runs/signoff.csv``, the bank gives::

    SIGNOFF OPEN iob_bank (not signed off): 28 passed; open: goals; not applicable: lock, frozen, rebuilt, faults, record

``make handoff RUN=r43`` gives 12 HANDOFF SDC PASS. Flat timing, the clock
report, the pad wire check and every other own check passed, but the GDS
antenna check found one net over its ratio on the bank::

    layer     ratio   limit  gate um2  junction  net: pins
    met2        414     400    0.1590    0.0000  u_group0/fab_tx_data[148]: u_group0/PIN/fab_tx_data[148] u_group0/hold7052/A u_group0/port_diode143/DIODE
    ANTENNA GDS FAIL: 1 violations (a net on a layer), worst 414 against 400 on met2 (u_group0/fab_tx_data[148])

Sign-off's check reads the group pin through the abstract, which gives it
0.126 um² of gate and no diffusion, since the group's port diode joins the
pin only above met2. It put the top's met2 at 205 against 400::

    Pin:   u_group0/fab_tx_data[148] (iob_group)
      Layer: met2
        Partial area ratio:  204.90
        Required ratio:  400.00 (Side area)

The rest is the group's own met2 between the pin and its hold buffer, which
no top check sees. That top net was routed anew with the rest of the
new layout, and ``r39e`` had passed with the same group. The abstract has 172 signal
pins without diffusion (101 inputs, 71 outputs).

Group pin diodes: runs r44 to r48
---------------------------------

Commit 1e99a11 put a ``diode_2`` in the row just outside the group, across
from each of the abstract's 172 signal pins without diffusion, on the top's
net (``flow/iob_bank/pin_diodes.tcl``, in the route stage before global
routing). ``r44`` was a clean clone at 1e99a11, stopped in its group build when
the trial beside it showed the diodes' cost. In that trial, ``r45`` (``r43``'s
build from the bank's route stage, 1e99a11), the 684 diodes went in during
the route stage. Detailed placement pushed the cells beside the groups up to
14 um, the routed clock tree moved (the groups' registers from 4.564 to
4.638 ns at ss), the first ECO clock step changed 187 cells, and its routing
met a pin without an access point::

    [ERROR DRT-1231] Pin u_cal_seq1.settle_cycles\[6\]$_DFFE_PN0P_/RESET_B does not have access point
    eco_route: attempt 2 ends; the next routes 12 of these nets again and 205 more: ...

``r45`` was stopped. Commit c8985e7 puts the diodes in before global
placement, held there until it ends, and only on the 101 input pins without
diffusion: the gates and metal that the top cannot see lie behind inputs,
while an output's port buffer sits on its pin. That gives 404 diodes.

``r47`` took ``r43``'s group and the bank's synthesis to power grid, and
built the bank from placement at c8985e7. The route stage stopped at once,
since the pad chain walk counted the new diode on ``pad_i[13]``'s net as a
second load::

    Error: route.tcl, 40 pad_paths: pad_i[13] fans out to 2 pins after input1298

Commit acd4c83 leaves diodes out of that walk. The route then reached
-0.036 ns at ss after its second repair (``r43``: -0.204 ns), and the first
ECO clock step stopped on the placement check::

    [WARNING DPL-0011] Padding check failed (2).
     u_apb_reset_sync.u_sync.meta$_DFF_PN0__1
     u_config_sync.core_alive$_DFF_PN0__2
    [ERROR DPL-0033] detailed placement checks failed.

Both are ``conb_1`` tie cells, and on the routed database each has an
antenna diode from the route stage's later rounds against its side, inside
the one-site padding that the flow gives tie cells. The route itself was
clean. Trial ``r41`` had stopped on the same check. The ECO places its own
cells with a free site on each side, so commit 5ebfa2c runs its final
placement check without the tie padding.

``r46`` was a clean clone at c8985e7, brought forward to acd4c83 before the
bank's route and to 5ebfa2c before its ECO, and ``r48`` a clean clone at
d8e8230, which also gives the ECO's clock step the two-drive delay cells as
finer steps. Both built the same bank up to its ECO. With the diodes the
top's tree came out differently: the route left the south edge root's
leaves at up to 0.89 ns of slew at ss, eight top sinks that hang on no leaf
buffer fell under the ECO's floor and were padded one by one, and after the first round
a top word sink arrived at 5.449 ns at ss against 5.004 ns before it::

    Balance: 255 leaves, top sinks from 4.487 ns, latest sink 5.449 ns, floor 4.949 ns
    Balance: 0 root and 182 leaf buffers in 1 rounds, top sinks from 4.586 ns, latest sink 5.449 ns

The second clock round then padded 194 leaves (``r46``) and 182 (``r48``)
towards that sink. In ``r46``
its routing lost the wires of the ruled net ``top_edge_north_clk`` and the
ECO stopped::

    eco_route: 1 nets left without wires, such as top_edge_north_clk

``r48`` needed nine attempts for its first clock round's routes and was
stopped in the second. The cause of the late word sink was not traced.
Commit b50cd13 takes the diodes out, with the pad chain fix, the ECO's
placement check and the finer padding steps that came with them, so the
flow is again that of 608e5d6, which ``r43`` built. The GDS antenna
violation stays in ``signoff/pending``.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``r39e``
     - ``r43``
   * - flat setup, func ss (pad ports)
     - -0.050 ns (-0.050 ns)
     - +0.287 ns (+0.346 ns)
   * - ``pad_o[24]``, flat setup at ss
     - -0.050 ns
     - +0.540 ns
   * - flat hold, func and shift ff
     - +0.095 and +0.067 ns
     - +0.058 and +0.058 ns
   * - worst top part of a pad path, limit 0.840 ns
     - 1.026 ns (``pad_t[24]``), 15 ports over
     - 0.727 ns (``pad_i[25]``)
   * - top's edge flops against the groups' edge registers, ss and ff
     - +0.225 and +0.101 ns
     - +0.049 and +0.018 ns
   * - bank sign-off setup at ss, hold at ff
     - +0.047 and +0.040 ns
     - +0.511 and +0.056 ns
   * - clock skew at ss and ff
     - 0.569 and 0.224 ns
     - 0.535 and 0.199 ns
   * - GDS antenna check, bank
     - pass
     - 1 net over (414 against 400, met2)

``check-pad-wires-selftest`` was run again on ``r43``'s build and failed
the loaded ``pad_o[24]`` and the missing SPEF as it must.

``make check-levels`` on ``r43`` puts the views' reference for the pad
budgets at ``u_word_divider.mode_ratio[3]`` (4.596 ns at ss) and flat
timing's at a group register (mean 4.546 ns). The largest gap left between
the views and flat timing is 0.225 ns at ss, on the recovery of
``u_group0``'s falling-edge tristate registers from the core reset, which
the views time against the rising edge; the ECO repairs paths through
``core_rst_n`` to a 0.45 ns margin for that reason, and the path passes flat
with +0.287 ns.
