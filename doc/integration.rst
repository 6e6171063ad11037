Integration notes
=================

``iob_bank`` is one 64-pin I/O bank of the FPGA's I/O column, a strip of
3462.28 x 1111.44 um with the pad ring to its south and the fabric to its
north. It holds four copies of the 16-pin partition ``iob_group``
(832 x 520 um, hardened once), four eye-map SRAMs and the top logic, and it
routes on met1 to met5. These notes give what the chip needs to place,
connect, time and test the bank from the hand-off folder. The ports and
registers are specified in ``doc/interface.rst`` and the design in
``doc/spec.rst``.

The bank is signed off, as release 1.0. The hand-off and every figure
below come from run ``r32``, built by ``make signoff`` from a clean clone
and released at commit cdeea13 (``runs/closure_r32.rst``): both levels give
SIGNOFF PASS, flat timing passes in both modes at ss and ff, and the clock
report and every own check pass. ``runs/runs.csv`` lists each run with its
commit. The counted registers come from run ``b11r``, the same flow on an
earlier placement, and the pin positions from the abstract of run ``b9``;
each says so in its run column. The reports in ``runs/``
(``port_budgets.txt``, ``clock_arrival.txt``, ``flat_timing.txt``,
``ir_power.txt`` and ``physical.txt``), which the hand-off folder carries,
are now generated from run ``r43``, a later layout that is not signed off
(the README lists what is open), so they differ from the release figures
quoted here. Figures that rest on the groups' timing views or on the SRAMs'
typical-only view are estimates and are marked so.

Hand-off folder
---------------

``make handoff RUN=name`` fills ``build/handoff/`` with a folder for each
level, ``iob_bank`` and ``iob_group``. The chip needs the bank's folder. The
group's folder is there for a flat check of the chip or a look inside a
group.

.. list-table::
   :header-rows: 1

   * - File (``LEVEL`` is the level)
     - Contents
   * - ``6_final.gds``
     - routed layout. The bank's holds the groups' and the SRAMs' layouts.
   * - ``LEVEL.lef``
     - abstract: outline, pins, obstructions and antenna figures. A pin
       carries the gate area that it reaches, and diffusion only where a
       driver or diode joins it on the pin's layer or below, so a pin
       without ANTENNADIFFAREA must be protected at the chip's level.
   * - ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
     - timing views at ss (100 C, 1.60 V), tt (25 C, 1.80 V) and ff
       (-40 C, 1.95 V)
   * - ``iob_group_shift_ss.lib`` and the tt and ff ones
     - the group's shift-mode views, where they were built
   * - ``6_final.v``
     - routed netlist
   * - ``6_final.slow.spef``, ``6_final.fast.spef``, ``6_final.typical.spef``
     - parasitics extracted with the max, min and nominal rules
   * - ``LEVEL.MODE.CORNER.sdc``
     - constraints for the modes ``func`` and ``shift`` at the corners
       ``slow``, ``fast`` and ``typical``
   * - ``MANIFEST``, in ``build/handoff/``
     - size, sha256 and path of every file, with the run, the commit, the
       state of the tree and the build folder

The constraints stand alone. Every value is resolved and nothing is sourced,
and each file is timed in a fresh sta session against the flow's own timing
of the same database, within 0.005 ns, before it is copied. There is one file
for each corner, because the budgets count from the register nearest the
mean clock arrival, and that register differs by corner. Timing one corner
with another corner's file moved slack by up to 0.017 ns on run ``b9``.
``make handoff`` also stops when a level's views were written from another
database than the one handed off.

Pins
----

Signal pins are on met2 on the south and north edges, and the power pins are
on met5. The positions below are from the abstract of run ``b9``, in um from
the bank's south-west corner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Pins
     - Order and position
   * - south
     - ``pad_i``, ``pad_o``, ``pad_t``
     - pad order, west to east, as triples ``pad_i[p]``, ``pad_o[p]``,
       ``pad_t[p]`` 1.38 um apart. ``pad_i[0]`` is at x 54.97 and
       ``pad_t[63]`` at x 3407.45.
   * - south, middle
     - ``edge_clk``, ``edge_rst_n``, ``test_mode``, ``scan_en``
     - ``edge_clk`` at x 1731.21, the other three within 40 um of it
   * - south, under group ``k``
     - ``scan_in`` and ``scan_out`` bits ``8k`` to ``8k+7``
     - east of the group's pad pins
   * - north
     - the ``fab_`` ports
     - each pin's bits straight above its slice of the group
   * - north, middle
     - ``apb_*``, ``pclk``, ``presetn``, ``word_clk_out``, ``scan_in`` and
       ``scan_out`` bits 32 to 41
     - within 250 um of the middle (``word_clk_out`` at x 1942.81)

For example, bank pin 21 is pin 5 of ``u_group1``. Its slice lies over an
SRAM, so its pads ``pad_i[21]``, ``pad_o[21]`` and ``pad_t[21]`` sit at the
foot of the corridor beside that SRAM, at x 1047.19 to 1049.95, still in pad
order. Its fabric bits, ``fab_rx_data[219:210]`` among them, lie on the north
edge between x 1151 and 1162.

The group's own pins follow the same pattern on its 832 um edges. The pad
pins are under their slices on the south edge, with ``edge_clk`` in the
middle (x 416.07), ``word_phase`` and ``core_rst_n`` beside it, the ``cal_``
pins towards the west corner, and ``test_mode``, ``scan_en`` and the scan
ports towards the east corner. The fabric, ``cfg_`` and ``stat_`` pins are
on the north edge above their slices.

Clocks at the boundary
----------------------

``edge_clk`` enters at the middle of the south edge from the pad ring's
clock buffer. The constraints drive it, like every input, with a
``sky130_fd_sc_hd__buf_4``. Inside the bank a placed trunk carries it to the
four group clock pins. Every flop and SRAM clock pin of both clocks aims at
one arrival, and the groups' I/O registers are held within 0.15 ns of their
mean ``T``. The pad ring's insertion and the bank's ``T`` are absorbed by
calibration, which centres each pin in its eye.

The word clock is ``edge_clk`` with one pulse kept in ``N`` (``N`` = 2 to
10), so its rising edges are rising edges of ``edge_clk`` and its high phase
is 5.556 ns. It is timed at divide by 2, a 22.222 ns period. It leaves the
bank as ``word_clk_out`` on the north edge, and the fabric logic on the
``fab_`` ports must be clocked by it. The rising edge at the port must lie
within 0.3 ns of the mean arrival at the bank's fabric port registers at ss
and at ff. The fabric adds those 0.3 ns to its uncertainty and times its side
of the ``fab_`` ports against ``word_clk_out`` at the pin.

.. list-table::
   :header-rows: 1

   * - Arrival after the ``edge_clk`` edge at the port (ns)
     - ss
     - ff
     - Limit
     - Run
   * - ``T``, the groups' I/O registers
     - 4.621
     - 1.755
     -
     - ``r32``
   * - I/O registers, farthest from ``T``
     - 0.105
     - 0.034
     - 0.15
     - ``r32``
   * - group clock pins
     - 2.090 to 2.101
     - 0.798 to 0.804
     -
     - ``r32``
   * - SRAM clock pins (estimate)
     - 4.453 to 4.892
     - 1.665 to 1.828
     -
     - ``r32``
   * - every sink of both clocks
     - 4.446 to 5.007
     - 1.660 to 1.903
     - 6.0 insertion
     - ``r32``
   * - skew across the bank
     - 0.561
     - 0.242
     - 0.7
     - ``r32``
   * - fabric port registers, mean
     - 4.775
     - 1.784
     -
     - ``r32``
   * - ``word_clk_out`` at the port
     - 5.037
     - 1.874
     -
     - ``r32``
   * - ``word_clk_out`` after the fabric registers' mean
     - 0.262
     - 0.090
     - 0.3
     - ``r32``

At ss the earliest sink is SRAM 3's clk0 and the latest are the top's edge
flops. ``make clock-report`` measures all of these, flat, at ss and ff in functional
mode, and ``runs/clock_arrival.txt`` keeps its table.

``pclk`` enters on the north edge and is asynchronous to both. In shift mode
the tester drives ``edge_clk`` and ``pclk`` at 20 MHz.

Port budgets
------------

A budget is the delay outside the level. It counts from the clock edge at the
register nearest the mean clock arrival of the level's registers, which the
SDC names with ``-reference_pin`` at each corner.

.. list-table::
   :header-rows: 1

   * - Bank ports
     - Clock
     - ``func``, max and min (ns)
     - ``shift``, max and min (ns)
   * - ``pad_i``, ``pad_o``, ``pad_t``
     - ``edge_clk``
     - 2.0 and 0.0, both edges
     - 10.0 and 0.0, rising edge
   * - ``fab_*``
     - word clock (``word_clk_out`` at the chip)
     - 10.0 and 0.0
     - 10.0 and 0.0, on ``edge_clk``
   * - ``apb_*``
     - ``pclk``
     - 20.0 and 0.0
     - 10.0 and 0.0
   * - ``edge_rst_n``, ``presetn``
     - ``edge_clk``, ``pclk``
     - 2.0 and 0.0, asserted asynchronously, the wire bounded by 11.111 ns
     - held at 1
   * - ``test_mode``, ``scan_en``
     - ``edge_clk``
     - held at 0
     - held at 1
   * - ``scan_in``, ``scan_out``
     - ``edge_clk`` and ``pclk`` in ``func``, the chain's clock in ``shift``
     - 2.0 and 0.0
     - 10.0 and 0.0
   * - ``word_clk_out``
     - word clock
     - 2.0 and 0.0, so that no output is left without a budget
     - 10.0 and 0.0

The pad budget leaves 5.556 - 2.0 - 0.3 = 3.26 ns inside the bank at DDR.
Of this, 0.8 ns goes to the top's pad wires and 0.15 ns to a group's offset
from ``T``. The group therefore has 3.0 ns outside its pad pins and keeps
2.26 ns inside.

The register that a budget counts from depends on how the bank is read. The
bank's sign-off reads the groups by their views, so the mean is over the
top's own registers, and for the pads these are the top's edge flops.
Flat timing counts every register of the bank. The two agree because the
bank's ECO brings the top's edge flops to the groups' registers' mean, and
the clock report fails when they are more than 0.1 ns apart. The hand-off
SDCs are written from the flow's session on the routed bank, which also
reads the groups by their views, so they count as the sign-off does.

.. list-table::
   :header-rows: 1

   * - Clock
     - Registers counted, sign-off and flat
     - Mean arrival at ss (ns), sign-off and flat
     - At ff
     - Run
   * - ``edge_clk``
     - 15 and 3,027
     - 4.772 and 4.715
     - 1.830 and 1.794
     - ``b11r``
   * - ``word_clk``
     - 3,061 and 8,409
     - 4.471 and 4.635
     - 1.685 and 1.749
     - ``b11r``
   * - ``pclk``
     - 137 and 137
     - 1.005 and 1.004
     - 0.384 and 0.384
     - ``b11r``

.. list-table::
   :header-rows: 1

   * - Bank slack (ns)
     - func ss
     - func ff
     - shift ss
     - shift ff
     - Run
   * - pad ports, setup, flat
     - +0.024
     - +2.155
     - +11.485
     - +13.594
     - ``r32``
   * - pad ports, hold, flat
     - +0.641
     - +0.158
     - +0.949
     - +0.241
     - ``r32``
   * - whole bank, setup, flat
     - +0.024
     - +2.155
     - +11.485
     - +13.594
     - ``r32``
   * - whole bank, hold, flat
     - +0.430
     - +0.066
     - +0.323
     - +0.066
     - ``r32``
   * - whole bank, setup, sign-off (group views, estimate)
     - +0.032
     - +2.170
     - +11.629
     - +13.629
     - ``r32``
   * - whole bank, hold, sign-off (group views, estimate)
     - +0.503
     - +0.069
     - +0.227
     - +0.046
     - ``r32``

The group's budgets are derived from the bank's under Timing budgets in
``doc/spec.rst`` and are not locked. ``runs/port_budgets.txt`` lists every
port class with its budget, the ``signoff/iob_group.toml`` entry that binds
it, and the worst slack that the group's sign-off measured against it.

.. list-table::
   :header-rows: 1

   * - Group ports
     - ``func``, max and min (ns)
     - Worst setup
     - Worst hold
     - Run
   * - ``pad_i``
     - 3.0 and 0.0 on ``edge_clk``, both edges
     - +0.212 (ss)
     - +0.084 (ff)
     - ``r32``
   * - ``pad_o``, ``pad_t``
     - 3.0 and 0.0 on ``edge_clk``, both edges
     - +0.054 (ss, ``pad_o``)
     - +0.437 (ff)
     - ``r32``
   * - ``core_rst_n``
     - 3.0 and 0.0 on ``edge_clk``
     - +0.172 (ss, recovery)
     - +0.225 (ff, removal)
     - ``r32``
   * - ``fab_``, ``cfg_``, ``stat_``, ``cal_``
     - 5.0 and 0.0 on the group's word clock
     - +8.421 (ss)
     - +0.124 (ff)
     - ``r32``
   * - ``word_phase``, ``scan_in``, ``scan_out``
     - 5.0 and 0.0 on ``edge_clk``, ``scan_in`` hold only
     - +0.301 (ss)
     - +0.306 (ff)
     - ``r32``
   * - ``test_mode``, ``scan_en``
     - held at 0
     - not timed
     - not timed
     - ``r32``

In shift mode every group port has 10.0 and 0.0 ns on ``edge_clk``.

Resets
------

Both resets are active low and asserted asynchronously, and each can be
asserted alone. ``edge_rst_n`` has one synchronizer at the top, whose output
reaches all four groups as ``core_rst_n``, so every pin leaves reset on the
same edge-clock edge. ``doc/interface.rst`` states the behaviour at the ports
in full under Resets.

.. list-table::
   :header-rows: 1

   * - Asserted alone
     - What the chip sees
   * - ``edge_rst_n``
     - Core registers take their reset values and calibration is aborted.
       ``pad_o`` is 0, ``pad_t`` is 1 (released) and ``fab_rx_data`` is 0.
       The fabric ports take no words, and ``word_clk`` and
       ``word_clk_out`` stop low within three edge-clock cycles while
       ``edge_clk`` runs. APB-side registers work, and core-side accesses end
       with PSLVERR. The SRAMs keep their contents. The core leaves reset on
       the fourth rising edge of ``edge_clk`` after the release and the first
       word edge comes five edge-clock cycles later.
   * - ``presetn``
     - The APB side returns to idle and SCRATCH to 0. The core keeps its
       configuration and traffic goes on. New core-side accesses wait with
       ``apb_pready`` low until the bridge has drained.

Test mode and scan chains
-------------------------

``test_mode`` and ``scan_en`` must be 0 in functional operation. For a shift
both are held at 1 and both resets are held released. With ``test_mode`` at 1
the word-clock gates pass ``edge_clk`` and the reset synchronizers pass the
reset ports straight through, so a 0 shifting through a synchronizer resets
nothing, while a reset that moved during a shift would clear the chains.
Each chain holds the flops of one clock, the edge and word domains together
or ``pclk``. Falling-edge flops lead the group's chains, so no lockup latch is
needed.

.. list-table::
   :header-rows: 1

   * - Chains (``scan_in``, ``scan_out`` bits)
     - Flops each
     - Shift clock
     - Where
     - Run
   * - 0 to 31
     - 261, of which 4 to 8 falling-edge at the head
     - ``edge_clk``
     - chain ``j`` of group ``k`` is bit ``8k + j``
     - ``r32``
   * - 32 to 40
     - 341 or 342
     - ``edge_clk``
     - the top's edge and word flops
     - ``r32``
   * - 41
     - 137
     - ``pclk``
     - the top's APB side
     - ``r32``

The shift simulations of ``check-scan`` and ``check-scan-bank`` pass on the
netlists of run ``r32``: every chain of the group and of the top returns a 0011
pattern and a walking one after exactly its length, and no flop is left
unknown. The bank's simulation has the groups and SRAMs as stubs, so the
chains through the groups are shifted only in the group's own netlist.
``runs/physical.txt`` lists every chain with its ports, length, clock and
result.

Power
-----

The supplies are ``VPWR`` and ``VGND``. The SRAMs' ``vccd1`` and ``vssd1``
are joined to them, and the bank has one power domain.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Power pins (run ``b9``)
   * - bank
     - met1 rails and met4 straps 1.6 um wide at a 54.4 um pitch outside the
       groups and SRAMs. Over the whole bank run met5 straps 3.2 um wide at
       a 54.4 um pitch, which join the groups' met4 pins and the SRAMs' met4
       rings.
     - 20 met5 straps of each net from x 11.04 to 3451.38 um, the two nets
       alternating 27.2 um apart, and 10 shorter ``VPWR`` shapes over the
       SRAMs
   * - group
     - met1 rails, one ``VPWR`` and one ``VGND`` strap on met4 in each 52 um
       slice, 1.6 um wide
     - 16 met4 straps of each net, from y 7.92 to 511.6 um

The chip must feed the bank over its met5 pins. The 3% static IR-drop limit
is shared as 1% inside a group and 2% at the top, because a cell in a group
sees its group's drop on top of the drop at the group's pins. The sign-off
solves each level with ideal supplies at that level's pins. Each SRAM is
taken at 5 mW or more and each group at the power of its own run.

.. list-table::
   :header-rows: 1

   * - Figure
     - Group
     - Bank
     - Run
   * - static IR drop, ``VPWR`` (share)
     - 0.016% (1%)
     - 0.039% (2%), at ``u_eye_ram0``, an estimate
     - ``r32``
   * - static IR drop, ``VGND`` (share)
     - 0.016% (1%)
     - 0.023% (2%), an estimate
     - ``r32``
   * - power on the sustained workload at tt
     - 14.47 mW
     - 90.68 mW, of which 57.87 mW in the groups and 22.80 mW in the SRAMs
       (an estimate)
     - ``r32``

The workload is the bench's sustained traffic on all 64 pins at DDR ratio 10.
Its activity comes from a run without cell delays, so glitch power is left
out. ``runs/ir_power.txt`` gives each rail's worst node and the macro powers
that the analysis used.

SRAM timing view
----------------

The eye-map macro ``sky130_sram_1kbyte_1rw1r_32x256_8`` has a typical
Liberty view only (25 C, 1.80 V). The constraints use it at every corner with
its cell delays derated by 10% each way. The macro's clock tree lies inside
its Liberty arcs, so the clock pins are what the bank balances and reports.
These figures rest on the view and are estimates:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - SRAM read setup at ss, worst of the eight read ports
     - +8.319 ns (``u_eye_ram3`` port 1)
     - ``r32``
   * - SRAM clock pin arrival, ss and ff
     - 4.453 to 4.892 ns and 1.665 to 1.828 ns
     - ``r32``
   * - power of each SRAM in the IR analysis
     - 5.70 mW
     - ``r32``
   * - bank power, and the bank's IR drop at ``u_eye_ram0``
     - 90.68 mW, 0.039%
     - ``r32``

The word clock falls at 5.556 ns and rises at 22.222 ns, so read data, which
appear after the falling edge, have 16.7 ns to the next rising edge at divide
by 2.

Group abstract and timing model
-------------------------------

``make group-views`` writes the group's views into
``build/iob_group/views/`` from the routed ``build/iob_group/6_final.odb``
(``flow/scripts/abstract.tcl``), and ``make bank-views`` writes the bank's.
The timing views are written one corner a session, on parasitics extracted at
that corner, from ``constraints/iob_group.model.sdc`` and
``constraints/iob_bank.model.sdc``.

.. list-table::
   :header-rows: 1

   * - View
     - Contains
   * - abstract LEF
     - outline, signal pins on met2, power pins on met4 (group) or met5
       (bank), obstructions on the routing layers, and on each pin the gate
       area of the cells its net reaches and the diffusion area of its
       diodes and drivers, taken from the layout
   * - timing view
     - setup and hold arcs at each input and clock-to-output arcs at each
       output, all to ``edge_clk``, and the clock insertion from the
       ``edge_clk`` pin to the registers

What the views leave out matters at the level above:

- Word-side ports are timed against ``edge_clk``. The view writer keeps only
  arcs to clocks on ports, so the group's ``fab_``, ``cfg_``, ``stat_`` and
  ``cal_`` ports and ``word_phase`` get one edge-clock cycle with 5.0 ns
  outside the group, where flat timing gives them a word cycle. Setup at
  the word-side group inputs reads about 10.6 ns worse with the views
  (``lv9``). The bank's own view times the ``fab_`` ports against
  ``edge_clk`` in the same way, and the chip's constraints create the word
  clock on ``word_clk_out``.
- No derates. The level above derates the views' delay arcs by 5% but not
  their setup and hold arcs, which the writer computes without derates. The
  views therefore overstate hold at the group inputs by up to 0.27 ns at ss
  and 0.10 ns at ff (median 0.22 and 0.085 ns over ``u_group0``'s 370
  inputs, ``lv9``).
- An ideal clock edge at the group's ``edge_clk`` pin, because a driving cell
  would be counted into every arc. At the top, the branch buffers drive that
  pin with 0.30 ns (rise) and 0.24 ns (fall) transitions at ss, so flat the
  pad outputs leave 0.12 ns later at ss, 0.07 ns at tt and 0.04 ns at ff
  than the views say (``lv9``).
- Paths inside the level. The bank's sign-off times each group only at its
  pins, and the group's own sign-off covers the rest.
- Shift mode. The group's shift views equal the functional ones except that
  the setup and hold arcs of ``scan_en`` are gone, and the bank's sign-off
  reads the functional views in both modes (``lv9``).

Flat timing of both levels with their netlists and SPEF (``make
check-flat``, ``runs/flat_timing.txt``) stays the acceptance check.

Deliverable reports
-------------------

``make deliverables RUN=name`` writes these reports into ``runs/`` from a
finished run. Each names the script, the run and the commit in its first
line, and none is written when one of its inputs is missing.

.. list-table::
   :header-rows: 1

   * - Report
     - Contents
     - Read from
   * - ``port_budgets.txt``
     - every port class of the group with its budget in each mode, the
       binding limit, the heading of ``doc/spec.rst`` that derives it, and
       the worst setup and hold slack
     - the group's sign-off
   * - ``clock_arrival.txt``
     - arrival at each group and SRAM clock pin, the registers of each
       group and the top, and ``word_clk_out``, at ss and ff, against the
       targets
     - ``make clock-report``
   * - ``flat_timing.txt``
     - worst setup and hold by mode and corner, with the worst paths
     - ``make check-flat``
   * - ``ir_power.txt``
     - static IR drop per rail at each level against its share, and power on
       the workload
     - both levels' sign-off
   * - ``physical.txt``
     - hold-buffer area, group utilization, channel widths, scan chains of
       both levels
     - ``make check-layout``, ``check-scan``, ``check-scan-bank`` and the
       flow's reports

Known limits
------------

None of these fails a check, and ``signoff/pending`` is empty.

.. list-table::
   :header-rows: 1

   * - Limit
     - Figure
     - Run
   * - nets between the tiers
     - 65 routed nets cross between the north and south tiers, most of
       them on met1 and met2 through the centre channel. The router can
       still send one round the bank (5,473 um for a 600 um net in run
       ``r31``), and the ECO then buffers it along its wire
     - ``r31``, ``r32``
   * - delay-line reach at 32 taps
     - tap 31 about 4.3 ns behind tap 0 at ff, 0.78 of a DDR bit, so an eye
       centred beyond the line is set at the nearest end of its passing run
     - ``g7``
   * - SRAM timing
     - typical-only view, every figure that rests on it is an estimate
     -
