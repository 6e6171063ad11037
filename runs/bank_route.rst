Bank clock tree and routing
===========================

Runs ``b3`` to ``b6`` in ``runs/runs.csv``. ``make bank`` took the bank from
the group's routed views (run ``g7``) through scan, the clock tree and
routing. The bank has 10 chains of its own: nine of 341 or 342 edge and word
flops and one of 137 ``pclk`` flops.

Trunk and padding
-----------------

The first tree placed its trunk cells as fixed cells at computed points.
Detailed placement refused them twice: off the site grid (DPL-0006), and then
on tap cells (DPL-0005). They are now snapped to a row that holds the point
and left to the legaliser.

The first target ``T`` was the groups' register arrival, and the top's trees
were padded to it. The word tree, which spans the whole 3.46 mm strip, came
out 0.5 ns later than the groups without any padding::

    Target arrival T at slow: 4.226 ns (group pins 1.947 ns, group insertion 2.165 to 2.393 ns)
    top_word_root: 3061 registers, 0 padding stages, mean arrival 4.727 ns

``T`` is now the latest of the three mean arrivals, and the groups are padded
on both sides of the trunk. A clock delay cell (0.9 ns at ss) overshot by
0.38 ns, so a cell that overshoots by more than the 0.12 ns tolerance is
swapped for a ``clkbuf_2``.

Global routing then read the trunk far slower than the tree builder's
estimate: the centre buffer drove both sides of the trunk and the top's roots,
0.9 pF, in 0.76 ns, and its slew of 0.88 ns cost the next stage another
0.87 ns. The groups' pins arrived at 3.48 ns (east) and 3.78 ns (west)
against 2.52 ns estimated, and hold failed by 0.87 ns at ss. The trunk was
rebuilt so that no buffer drives more than about 430 um.

Global routing
--------------

With the group's layer adjustments (0.6 and 0.45 on met1 and met2) global
routing did not converge in 50 extra iterations. At 0.3 on every layer, as
the placement's estimate used, 73 units of overflow were left in a test run.
In the route stage, where the detailed router's pin access ran first, 3,068
remained, on met2 and met4 in gcells inside the groups, whose north-edge pins
were reached from inside the macros. Without that pin access, 25 to 31
remained, at most 3 in one gcell, under and beside the second SRAM and at the
groups' north edges. The route stage was set to pass them to the detailed
router (``route_allow_congestion``), against our rule of no overflow before
detailed routing, and it stalled, as told below. With the layer cut at 0.15
no overflow is left.

Repair at global route
----------------------

Electrical repair with incremental global routing started ahead of it took
over 20 minutes on the bank, because every change was routed again at once.
With incremental routing started after the repairs, as in the stock flow,
the repairs took 15 minutes (567 slew and 77 capacitance violations mended
with 547 buffers and 360 resized cells, setup repaired to +0.100 ns), but
ending the incremental route then ran for over 35 minutes in maze routing
without finishing. The route stage now legalises and runs the whole global
route again, which takes 8 minutes.

Both runs read the same global route at the start::

    Global route at slow: setup WNS -0.951 ns TNS -74.209 ns, hold WNS -0.746 ns TNS -9.165 ns

The third run then stopped for over 15 minutes in antenna repair, which also
routes its changed nets incrementally. The cause of all three stalls was the
overflow that global routing left: incremental routing works to remove it on
every call. With the capacity cut at 0.15 on every layer the first global
route converged with no overflow, and everything after it ran at its usual
pace (run ``b6``)::

    Global route at slow: setup WNS -1.253 ns TNS -122.574 ns, hold WNS 0.163 ns TNS 0.000 ns
    After repair at slow: setup WNS 0.018 ns TNS 0.000 ns, hold WNS 0.105 ns TNS 0.000 ns

.. list-table::
   :header-rows: 1

   * - Global route
     - Layer cut 0.3 (``b5``)
     - Layer cut 0.15 (``b6``)
   * - overflow
     - 25 to 31
     - 0
   * - setup and hold WNS at ss
     - -0.951 and -0.746 ns
     - -1.253 and +0.163 ns
   * - after repair
     - +0.097 and -0.737 ns
     - +0.018 and +0.105 ns
   * - slew and capacitance repairs
     - 567 and 77
     - 519 and 61

Detailed routing
----------------

The first detailed route of run ``b6`` ended with no violations. Antenna
checking then found 112 nets over the ratio, and each round of diode repair
is followed by a whole detailed route of 10 to 13 minutes on the bank::

    [INFO ANT-0002] Found 112 net violations.
    [INFO ANT-0002] Found 39 net violations.
    [INFO ANT-0002] Found 15 net violations.

After three rounds 8 nets remain over the ratio (``ANT-0002``), with no
router violations. ``make bank-final`` then wrote the database, the netlist,
both corners' SPEF and a GDS that was meant to hold the SRAMs' and the routed
group's layouts; the sign-off run later found the macros missing from it
(``runs/bank_signoff.rst``). The timing ECO on the routed database was not run on the bank, and
its whole sign-off run, flat timing and the clock report are still to come.

.. list-table::
   :header-rows: 1

   * - Figure, groups by their timing views
     - ss
     - ff
   * - setup WNS and TNS
     - -0.287 and -4.181 ns
     - +2.101 ns
   * - hold WNS and TNS
     - -0.194 and -0.353 ns
     - -0.186 and -1.367 ns
   * - top word flops, clock arrival
     - 3.504 to 4.459 ns (spread 0.956 ns)
     - 1.338 to 1.672 ns
   * - group clock pins
     - 1.354 to 1.363 ns
     - 0.518 to 0.522 ns

The word tree's spread at ss is over the 0.7 ns limit by itself. Its
branches across the 3.46 mm strip were built on the tree builder's met3
estimate and routed longer.
