Bank sign-off, first whole run
==============================

Run ``b6s`` in ``runs/runs.csv``. ``signoff run signoff/iob_bank.toml`` was
run whole on the routed bank of run ``b6`` (commit cb2b810), in both modes at
ss, tt and ff. It stopped at once and then, with two faults of the flow
mended on a scratch copy, ran every check. The findings below were fixed in
the flow and the bank was rebuilt from the clock tree (run ``b7``).

Netlist names
-------------

The first attempt failed every check that reads the netlist::

    ERROR rtl  error run: yosys exited with 1: .../layout/final.v:37585: ERROR: Cannot add
    cell `\branch_0' because a signal with the same name was already created

The bank's trunk script named each buffer's output net after the buffer.
Verilog keeps nets and instances in one name space, and so does SPEF's name
map: our own extraction had written the trunk's nets with pins of the
buffers of the same name (``STA-1652 pin trunk_centre:53 not found``), and
the timing that read it saw the trunk with no wire. Run ``b6``'s flat timing
named these drivers as partly annotated and failed, but its clock report did
not check annotation and gave the group clock pins 1.29 ns at ss, where the
sign-off extraction gives 2.41 ns. The clock report of run ``b6`` was
therefore wrong and has been withdrawn, and the report now fails
on any driver with missing parasitics, as flat timing does. The nets now
take the buffer's name with ``_clk`` appended. The check run recorded here
used a copy of the database with those 20 nets renamed.

GDS without its macros
----------------------

With the netlist readable, LVS stopped at its first item::

    FAIL lvs  fail gds/cells: 8 cells differ between the GDS and the database:
    u_eye_ram0.g_macro.u_sram (sky130_sram_1kbyte_1rw1r_32x256_8) is not at (446.43, 236.75) in the GDS ...

The stream-out had swapped each macro's abstract for its own layout on a
copy of the instance list, so the abstracts' instances were deleted with the
abstracts and the bank's GDS held neither the SRAMs nor the groups. The
stream-out now moves the instances themselves and stops if any is left on an
abstract. With the GDS written again, LVS (11 items) and DRC passed, with the
groups and SRAMs as black boxes checked on their own.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on run ``b6``
     - Cause and fix
   * - lock, size, design, equiv, rtl, placement, grid, parasitics, corners,
       routing, power, lvs, bench, macros, drc, ir, constrained, coverage,
       sdc, gatesim
     - pass
     -
   * - structure
     - ``apb_paddr[1:0]`` and ``apb_penable`` unread
     - by design (word-aligned registers, response taken in the setup phase);
       listed under ``[[allow]]`` with the reason
   * - crossings
     - 126 crossings with no entry
     - the bank's ``[[crossing]]`` entries were missing; the handshake
       synchronizers, the held data of the config bridge and the three reset
       synchronizers are now listed, and the check passes on ``b6``
   * - exceptions
     - four shift-mode exceptions match no path, one without a reason
     - with the scan enable held, no functional path joins ``pclk`` and the
       edge clock; removed
   * - slack
     - setup -0.046 ns (``pad_o[24]``); hold -0.082 ns ss, -0.147 ns ff
       (``word_divider.count[3]/SCD``); shift removal -1.166 ns at
       ``edge_rst_n``; shift output hold -0.012 ns at ``word_clk_out``
     - removal: the shift SDC timed the resets as data, while the tester
       holds them released through a shift; they are now held by case
       analysis. Hold: the divider's flops were clocked 0.45 ns after the
       early word leaves (below)
   * - electrical
     - 451 pins over the 0.75 ns slew limit at ss, worst 2.589 ns; one SRAM
       output 29.71 fF over 27.56 fF
     - nets between the south and north tiers routed around the groups, up
       to 0.53 pF and 4 kOhm for a 600 um distance, and the word divider's
       leaf buffer stood 560 um from its flops across a group
   * - clocks
     - clock slew 0.875 ns at tt (limit 0.15 ns) at 15 edge flops
     - the same leaf buffer; the north edge flops now get a root of their
       own beside them, fed up the middle channel
   * - antenna
     - 8 nets over the ratio
     - long nets; repeaters on wires over 1,000 um at global route

The word clock's leaves spread from 4.18 to 4.98 ns at ss on the sign-off
extraction (placement estimate 4.38 to 4.94 ns, correlation 0.80). The early
leaves are now padded on the global route's parasitics, so that every top
sink is within 0.45 ns of the latest sink of the bank (run ``b7``).

Run b7: leaves balanced on the global route
-------------------------------------------

Run ``b7`` rebuilt the bank from the clock tree with the fixes above. The
balancing session read the first global route and padded 66 leaves::

    Balance: 270 leaves, top sinks from 4.069 ns, latest sink 4.849 ns, floor 4.399 ns
    Balance: 66 buffers in 1 rounds, top sinks from 4.317 ns, latest sink 4.863 ns

The first attempt ran the balancing inside the routing session, and every
repair after it stopped with ``EST-0104 inconsistent parasitics state``: the
estimator keeps nets changed through the database as pending, and a global
route does not clear them. The balancing now writes its own database
(``4_balance.odb``), which the routing session reads. Repeaters on wires
over 1,000 um at global route cut the nets over the antenna ratio after the
first detailed route from 112 to 96, and to 5 after three diode rounds.

Routed and extracted, setup was +0.043 ns and hold +0.255 ns at ss in the
flow's own report, and the ECO found nothing to change. The whole sign-off
run passed 23 checks. What it failed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run ``b7``
     - Cause and fix
   * - routing, drc
     - 599 met3 minimum-area errors, 9 narrow metal shapes
     - the ECO wrote its database after extraction, which drops the router's
       patches; an ECO with nothing to change now copies its input
   * - slack
     - func hold -0.007 ns at ff, one scan-data pin; shift hold -2.84 ns
       at 54 endpoints; shift output hold -2.02 ns at ``scan_out[41]``
     - the shift SDC timed each scan port against both clocks, and the
       pclk chain's ports missed against the edge clock's later arrival;
       each port is now timed against its own chain's clock. With the
       shift-mode exceptions removed, the scan flops' D checks across
       ``pclk`` and the edge clock failed by 2.7 ns; the two shift clocks
       are now declared unrelated. The ff hold miss is left to the ECO, which
       now repairs hold on the fast corner's extraction.
   * - electrical
     - 171 pins over the slew limit at ss, one driver at 578 fF
     - a net from the strip to the north tier routed 2.9 mm around the
       groups after the last global route; the ECO now repairs slew and
       capacitance on the extraction
   * - clocks
     - clock slew 0.222 ns at tt at two south edge flops (limit 0.15 ns)
     - one leaf of the tree builder reached four flops 900 um apart; each
       group of south edge flops within 150 um now has a buffer of its own
   * - antenna
     - 5 nets over the ratio
     - open

The clock report on ``b7``, now with every driver annotated (not kept)::

    corner    sinks   earliest     latest       skew
    ss        11436      4.284      4.985      0.701
    ff        11436      1.605      1.867      0.262
    FAIL ss: skew 0.701 ns across the bank, limit 0.7 ns

The groups' I/O registers were within 0.110 ns of ``T`` at ss and 0.035 ns
at ff, and ``word_clk_out`` 0.125 and 0.039 ns from the fabric port
registers' mean. The latest sink is a word leaf beside the middle channel at
4.985 ns, 0.14 ns later than the balancing read it on the global route.

.. list-table::
   :header-rows: 1

   * - Figure at ss
     - Run ``b6``
     - Run ``b7``
   * - top word flops, clock arrival (sign-off extraction for ``b6``)
     - 4.18 to 4.98 ns
     - 4.28 to 4.99 ns
   * - skew across the bank
     - 0.80 ns
     - 0.701 ns
   * - sign-off setup and hold WNS, func
     - -0.046 and -0.147 ns
     - +0.043 and -0.007 ns
   * - slew violations at ss
     - 451
     - 171
   * - nets over the antenna ratio
     - 8
     - 5

Run b8: south edge buffers, scan ports by chain, ECO in two sessions
--------------------------------------------------------------------

Run ``b8`` rebuilt the bank from the clock tree with the fixes of ``b7``'s
list. The tree builder's word tree came out 0.19 ns earlier than in ``b7``
(``T`` 4.482 ns against 4.673 ns), and the balancing padded 45 leaves::

    Balance: 272 leaves, top sinks from 3.890 ns, latest sink 4.607 ns, floor 4.157 ns
    Balance: 45 buffers in 1 rounds, top sinks from 4.069 ns, latest sink 4.621 ns

Routed and extracted, the latest word sink arrived at 4.842 ns, 0.235 ns
after the global route's figure, and the clock report gives 0.752 ns of skew
at ss, against 0.701 ns in ``b7``. The balancing floor sits 0.45 ns under
the latest sink on the global route, and that sink moves later by more than
the 0.25 ns left for detailed routing.

The flow's own report read setup -0.068 ns at one endpoint and hold
+0.301 ns at ss. The ECO's fast session found hold at +0.006 ns at ff and
nothing to repair. Its slow session mended 239 of 253 slew violations and
brought setup to +0.046 ns with 55 new or resized cells, and then routed the
whole bank again. That route needed three diode rounds (409, 62 and 20 nets
over the ratio, 13 left), because the ECO's global route had no antenna
repair ahead of the detailed route, as the route stage has; it now has one.
The session was then lost at its end: the script was edited while it ran,
and the interpreter, which reads a script as it goes, stopped on a line of
the new text before writing the database. The sign-off run of ``b8`` is
therefore on the routed database without the ECO (``5_eco.odb`` copied from
``5_route.odb``), and the ECO was started again on a copy.

Run b9: the ECO run again
-------------------------

The ECO's slow session was run again on a copy of ``b8``'s databases, with
the antenna repair on its global route. It changed the same 55 cells and
routed the bank again, with three diode rounds (69, 18 and 4 nets over the
ratio), and ``make bank-final`` wrote run ``b9`` from it. Its sign-off run
(``b9s``) against ``b8s``:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``b8s``
     - Run ``b9s``
   * - setup WNS, func at ss
     - -0.068 ns (``pad_o[7]``)
     - +0.007 ns (flow report; sign-off met)
   * - hold WNS, func at ff
     - met
     - -0.036 ns at one scan-data pin
   * - slew violations at ss
     - 253
     - 70
   * - nets over the antenna ratio
     - 6
     - 4
   * - cells beyond 15 um from a tap
     - 0
     - 253
   * - clock skew across the bank at ss (clock report)
     - 0.752 ns
     - 0.767 ns

The ECO's fast session repairs hold before the slow session routes the
whole bank again, and the new route took 0.04 ns off one scan-data path,
which now misses hold at ff. Its legalisation also put 253 diodes and
buffers in the short rows beside the groups' north edges, where no tap is
within 15 um. Both are open, with the clock skew, in ``signoff/pending``.
Not done: an ECO round after the new route that repairs hold at ff again,
and a clock ECO on the word tree's late leaves.

Run b10s
--------

The bank rebuilt on the groups of ``g10`` (SIGNOFF PASS), signed off on the
route stage's database (``b10r``), gives SIGNOFF FAIL with every failing item
on the pending list, so each shows as open. Hold, taps, capacitance, the
shift-mode output hold and the levels check now pass. Setup misses at two
pad outputs, 43 pins miss the slew limit at ss, one net breaks the antenna
rule, and 15 register clock pins miss the clock slew limit at tt. Causes,
attempts and the figures before and after are in ``runs/bank_closure.rst``.

Run b11s
--------

The route stage's database of ``b11`` (``b11r``, with the bank's ECO left
out), run whole before its pending rows were brought up to date, gave
SIGNOFF FAIL: 26 checks pass; antenna failed only because its pending row
had nothing left under it; slack failed on a new hold miss at ff
(-0.014 ns at ``u_word_divider.count[0]$_SDFF_PP0_/SCD``, in both modes) and
showed the listed pad output as open at -0.015 ns (``pad_t[23]``);
electrical failed on a new capacitance miss
(``u_eye_ram3.g_macro.u_sram/dout0[7]``, 29.55 fF against 27.56 fF) and
showed 43 slew pins, worst 0.842 ns, as open; clocks showed 22 register
clock pins over 150 ps at tt, worst 178.05 ps, as open; record failed, since
setup moved from the recorded -0.310 ns. The pending rows were then rewritten
for these items, the antenna row removed, and the figures recorded. The
causes and the attempts are in ``runs/bank_closure.rst``.

Run r5s
-------

The bank of the clean run ``r5``, signed off with pending rows written for
it and its figures recorded: SIGNOFF OPEN, 27 checks pass, the record check
among them; open are electrical (88 slew pins at ss, worst 0.836 ns, and one
SRAM output at 30.24 fF against 27.56 fF), clocks (20 register clock pins
over 150 ps at tt, worst 212.81 ps) and antenna (one net at an SRAM address
pin, 12,131 against 9,225). Setup (+0.058 ns) and hold (+0.023 ns) pass in
both modes at ss, tt and ff. The first sign-off run of ``r5``, inside its
``make signoff``, read the pending rows of ``b11r`` and failed on them: the
two slack rows had nothing left under them, and the antenna net was new.
