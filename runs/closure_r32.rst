Runs r31 and r32: the ECO route's attempts, a 5.5 mm detour, SRAM output loads
===============================================================================

The clean run ``r31`` at 01315a5 was the first whole run of the ECO changes
of 9ab2c22, e1d4434 and 7dd03db (``runs/closure_r28.rst``). Its bank failed
because the ECO's first slow step could not be routed and was dropped. The
trials ``e31`` to ``e32`` on ``r31``'s route found the causes, and ``r32``
took the fixes.

Run r31
-------

``r31`` is ``make signoff`` from a clean clone at 01315a5 at eight threads
(01:47 to 05:00)::

    SIGNOFF PASS iob_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF FAIL iob_bank (not signed off): 26 passed; failed: slack, clocks, electrical, record; not applicable: lock, frozen, rebuilt, faults
    FAIL func ss: pad setup slack -0.008 ns
    FLAT FAIL
    CLOCK PASS

The group came out with setup +0.054 ns at ss and hold +0.084 ns at ff,
the figures of ``r24``, and ``r31``'s group netlist is the one that ``r32``
built from another clone. The group therefore repeats at a fixed thread
count; ``r28``'s +0.024 ns is not explained by this, and no ``r28`` database
is left to compare.

The clock report passes (skew 0.591 ns at ss and 0.244 ns at ff), and the
bank's clock slew passes, so the clocks check failed only on the pending
row, which had nothing left under it. The misses were all in the slow steps'
share of the work:

::

    fail setup/func/ss_100C_1v60: -0.1632 ns (at least 0), pad_i[7] to u_group0/pad_i[7]; 5 of 8186 endpoints miss
    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_eye_ram3.g_macro.u_sram/dout0[14] 28.77 fF (at most 27.56)
    fail slew/func/ss_100C_1v60: 156 pins over; worst ANTENNA_1503/DIODE 1.706 ns (at most 0.75)

    5_eco1_slow: violations left ... after 8 attempts (32, 40, 76, 106, 139, 189, 229, 257 nets)
    5_eco1_slow: dropped; the ECO goes on from 5_eco1_fast without slow steps

A 5.5 mm detour
---------------

``net12431`` runs from ``wire12431``, a ``buf_16`` in the centre channel at
(1724.5, 549.4) um, to ``place7917`` in the north tier at (1658.3,
1082.6) um, 600 um apart. The global route had already sent it round the
bank (its guides span x 1621 to 3443 um and the whole height), although it
reported no overflow, and the detailed route followed: 5,473 um, of which
3,616 um on met1 along the south edge, up the east edge on met2 and back
along the north edge. ``place7917/A`` read 5.99 ns at ss on the route. The
ECO's clock step put one buffer halfway along the wire, which left 2.7 mm of
met1 with 35 diodes and 1.68 ns at the far pin.

Commit 301c0de makes that a chain: a slow net whose routed wire is longer
than twice ``eco_split_span_um`` (1,500 um) gets buffers at equal spacing
along it, so ``net12431`` got three, at 1,368 um spacing. The far pin then
passed in every trial that routed the step.

The ECO route's attempts
------------------------

Each attempt of the scratch route used to start again from the ECO's DEF
with every net of the attempts before it, plus the nets within a margin of
each violation that grew by 1 um an attempt. In ``r31``'s first slow step
every attempt left one to four met1 shorts in the same crowded corner of the
north tier, near (1620, 1018) um, and the set grew eightfold. Commit 301c0de
lets an attempt that ends with violations write its wires to a progress DEF,
from which the next attempt routes only the nets named in a violation and
the nets in their way, with the margin held at 3 um from the third attempt.

Trial ``e31`` at 301c0de showed that this is right for the router's own
violations but wrong after a diode round. A progress DEF written after the
antenna repair carries its diodes and the cells that they pushed aside, and
the next attempt met 15 shorts between wires that no attempt had routed.
The clock step then went back and forth between two sets of about 33 nets
and was dropped after ten attempts. Commit a8da5bd writes the progress DEF
only after a route without diodes, and after a diode round or a pin-access
stop the next attempt starts from the same DEF as the one before, with all
of its nets.

.. list-table::
   :header-rows: 1

   * - step on ``r31``'s route
     - ``r31`` (01315a5)
     - ``e31`` (301c0de)
     - ``e31b`` (a8da5bd)
   * - first clock step
     - 3 attempts
     - dropped after 10
     - 5 attempts (37, 38, 17, 38, 57 nets)
   * - first slow step
     - dropped after 8 (32 to 257 nets)
     - not reached
     - 2 attempts (30 and 9 nets)

Setup on the pad inputs
-----------------------

After ``e31b``'s first slow step the bank missed setup at ss by 0.104 ns
on ``pad_i[54]``, whose port buffer ``input1343`` (``buf_16``) drove a
``buf_6`` 400 um away before the pad corner's repeater, 0.895 ns from the
port to the group's pin. The ECO's merge of buffer pairs skipped it because
an antenna diode sat on the net between the two. Commit fd4552f does not
count diodes as loads there. Trial ``e31c`` ran the slow steps again from
``e31b``'s first fast step with that change::

    ECO at slow: buffer place9688 (sky130_fd_sc_hd__buf_6) taken out after input1343 (sky130_fd_sc_hd__buf_16, now sky130_fd_sc_hd__buf_16)
    6_final at slow (extracted parasitics)
    setup  WNS    0.032 ns  TNS     0.000 ns

Every later step routed in one attempt, no slew pin was left, and sign-off
passed slack, antenna, routing, IR and the clocks, the last two checks
failing only on their pending rows. One pin failed::

    fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_eye_ram3.g_macro.u_sram/dout0[14] 28.55 fF (at most 27.56)

SRAM output loads
-----------------

The flow's timer does not report that pin, although its own ``report_net``
gives the same 28.55 fF that sign-off reads. The SRAM's Liberty sets the
limit on the ``dout`` bus, and the flow's checks passed the pin at this
load in ``e31c``. Commit 168f978 has the slow step measure the load of every
SRAM output itself and buffer those over ``eco_macro_output_load_pf``
(26.2 fF, 5% under the limit). Trial ``e32`` repeated ``e31c`` with it::

    ECO at slow: u_eye_ram0.g_macro.u_sram/dout1[21] drives 0.02770 pF, over 0.02620 pF
    ECO at slow: u_eye_ram1.g_macro.u_sram/dout1[26] drives 0.02689 pF, over 0.02620 pF
    ECO at slow: u_eye_ram2.g_macro.u_sram/dout1[24] drives 0.02641 pF, over 0.02620 pF
    ECO at slow: u_eye_ram3.g_macro.u_sram/dout0[14] drives 0.02855 pF, over 0.02620 pF

Run r32
-------

``r32`` is ``make signoff`` from a clean clone made at 301c0de (03:51 to
06:33). The clone was brought forward to fd4552f while the bank was
routing, and to 168f978 while the first clock step of the bank's ECO was
routing, so that the ECO's slow steps ran the fixes above. The commits after
301c0de change nothing before the bank's ECO, the one that came in during
the ECO changes only its slow steps, and the group's ECO runs neither the
held-wire route nor the bank's merge and SRAM-output code. The bank's ECO database is bit for bit the one of ``e32``,
and the group's netlist the one of ``r31``::

    SIGNOFF PASS iob_group: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS iob_bank: 30 passed; not applicable: lock, frozen, rebuilt, faults
    FLAT PASS
    CLOCK PASS
    make signoff: every step passed

.. list-table::
   :header-rows: 1

   * - figure
     - ``r31``
     - ``r32``
   * - bank setup at ss, sign-off
     - -0.163 ns
     - +0.032 ns
   * - bank hold at ff, sign-off
     - +0.046 ns
     - +0.046 ns
   * - bank slew pins at ss
     - 156
     - 0
   * - SRAM output over 27.56 fF
     - 1
     - 0
   * - flat setup at ss, func
     - -0.008 ns
     - +0.024 ns
   * - flat hold at ff
     - +0.066 ns
     - +0.066 ns
   * - skew at ss and ff
     - 0.591 and 0.244 ns
     - 0.561 and 0.242 ns

Before ``make handoff`` the two ECO stamps of the build were renewed by hand
to the scripts of 168f978, whose content is what ran, so that make would not
route the ECOs again. ``signoff/pending`` was emptied (commits 18143ba and
cdeea13), ``signoff run --record`` wrote ``runs/signoff.csv`` and
``signoff run --release`` ran at both levels, all at cdeea13 on ``r32``'s
build. ``make handoff``, ``make deliverables`` and ``make pictures`` ran on
the same build, and ``check-handoff-sdc`` passed for every level, mode and
corner within 0.005 ns.

Not checked
-----------

The trials ran the ECO by hand on copies of ``r31``'s build, the later ones
from ``e31b``'s first fast step. ``r32`` ran the fixes in one sequence but
was brought forward during the run, and no clean run has been started at
168f978 or later. Why the global router sent ``net12431`` round the bank with no
overflow reported has not been traced.
