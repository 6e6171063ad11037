Specification of the I/O bank
=============================

The bank is one of the eight 64-pin I/O banks of a mid-size FPGA for
industrial and space equipment. It sits in the FPGA's I/O column with the pad
ring to the south and the fabric to the north. Each pin can receive and
transmit serial data at up to 180 Mb/s in DDR. A received bit passes a
tap-delay line, is captured on one or both edges of the 90 MHz edge clock and
is gathered into a word of 4 to 10 bits, which the fabric takes on the slower
word clock. A transmitted word goes the opposite way. Each pin has a PRBS-7
checker, and each group of 16 pins has a calibration sequencer that sweeps the
receive taps, keeps an eye map in an SRAM and centres each pin in its eye. At
DDR ratio 10 the 64 pins move 11.52 Gb/s in each direction.

What is seen at the ports and registers, the latency definitions, the outcome
of colliding requests and the effect of each reset are stated in
``doc/interface.rst``, which is written to verify from. This document is the
plan behind it: structure, clocks, floorplan, budgets and checks. The kit is
sky130 (sky130hd cells and the sky130 SRAM macros), and the flow is our
Yosys and OpenROAD Tcl driven by make.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Estimate
   * - top
     - ``iob_bank``
     - 1
     - 10,500 cells and four SRAMs
   * - hardened partition
     - ``iob_group``
     - ``u_group0`` to ``u_group3``, west to east, all R0
     - 14,500 cells each

The group is hardened once and placed four times, about 68,500 cells in all.
Pins ``16k`` to ``16k+15`` belong to group ``k``. Each level has a
sign-off configuration and limits in ``signoff/``.

A group contains 16 pin slices (``iob_pin``), its word-clock gate at the clock
entry, the mode registers, the pin decode of tap writes and error clears, the
error-count mux that the sequencer reads, and the status read-back. A pin
slice is made of these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``iob_delay_line`` (three)
     - none
     - receive, transmit data and transmit tristate lines of ``TAPS`` taps,
       built from ``iob_delay_cell`` (one mux2i each)
   * - ``iob_rx_capture``
     - ``edge_clk``, both edges
     - input registers
   * - ``iob_deserializer``
     - ``edge_clk`` to word
     - history of the last 2R-1 bits, word window, bit slip
   * - ``iob_prbs_checker``
     - word
     - PRBS-7 check of the aligned word, 16-bit saturating error count
   * - ``iob_serializer``
     - word to ``edge_clk``
     - word and tristate registers, shift registers loaded from them
   * - ``iob_tx_output``
     - ``edge_clk``, both edges
     - output and tristate registers
   * - ``iob_tap_control``
     - word
     - receive and transmit tap registers

The top contains these units:

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``iob_apb_regs``
     - ``pclk``
     - APB4 slave and the APB-side registers (ID, SCRATCH, STATUS)
   * - ``iob_config_sync``
     - ``pclk`` and word
     - four-phase bridge that carries core-side accesses
   * - ``iob_core_regs``
     - word
     - core-side registers, performs the bridged accesses
   * - ``iob_word_divider``
     - ``edge_clk``
     - word phase and the enable of the top's word-clock gate
   * - ``iob_clock_gate``
     - ``edge_clk``
     - latch-based word-clock gate, one at the top and one in each group
   * - ``iob_reset_sync``
     - ``edge_clk``, ``pclk``
     - one synchronizer per reset
   * - ``iob_cal_sequencer`` (four)
     - word
     - calibration of group ``k``, owns port 0 of its SRAM
   * - ``iob_eye_ram`` (four, ``u_eye_ram0`` to ``u_eye_ram3``)
     - word
     - eye map, ``sky130_sram_1kbyte_1rw1r_32x256_8``
   * - ``iob_fabric_port``
     - word
     - fabric port registers
   * - ``iob_sync``
     - any
     - two-flop synchronizer

SRAMs, clock gates and synchronizers appear only behind their wrappers, so the
flow and the constraints find them by module.

Data path
---------

The rate (SDR or DDR) and the ratio ``R`` (4 to 10) are set for the whole bank
by MODE. The word clock keeps one edge-clock pulse in ``N``, with ``N = R``
in SDR and ``N = R / 2`` in DDR, so DDR takes even ratios only. A pin moves
``R`` bits each word cycle.

.. list-table::
   :header-rows: 1

   * - Mode
     - N
     - Word clock
     - Per pin
   * - SDR, R = 4
     - 4
     - 22.5 MHz
     - 90 Mb/s
   * - SDR, R = 10
     - 10
     - 9 MHz
     - 90 Mb/s
   * - DDR, R = 4
     - 2
     - 45 MHz
     - 180 Mb/s
   * - DDR, R = 10 (reset value)
     - 5
     - 18 MHz
     - 180 Mb/s

On receive, ``pad_i`` passes the receive delay line and is sampled by a
rising-edge register and, in DDR, a falling-edge register. The deserializer
shifts one or two bits a cycle into a history of 2R-1 bits. At each word edge
it takes ``R`` of them as the aligned word, which the PRBS checker reads and
the group drives to its north edge. The fabric port register at the top
takes it once more and drives ``fab_rx_data``.

On transmit, the fabric port register takes ``fab_tx_data`` and ``fab_tx_t``
at a word edge, and the group's input register, which is also the
serializer's word register, takes them at the next. The shift registers load
on the edge-clock edge that ``word_phase`` marks, the last one before the
following word edge, and shift one bit a cycle in SDR or two in DDR. In DDR
the pad value is the XOR of a rising-edge and a falling-edge register, each
loaded so that the XOR shows the right bit. The clock never enters the data
path, and the output changes once per edge. The data and tristate bits then
pass their delay lines to ``pad_o`` and ``pad_t``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Func
     - Shift
     - Uncertainty, setup and hold
   * - ``edge_clk``
     - port, middle of the south edge, from the ring's clock buffer
     - 11.111 ns
     - 50 ns
     - 0.3 and 0.05 ns
   * - ``word_clk``
     - generated at the five word-clock gate outputs
     - 22.222 ns, timed at divide by 2
     - not defined, the gates are transparent
     - 0.6 and 0.05 ns
   * - ``word_clk_out``
     - generated on the output port
     - as ``word_clk``
     - not defined
     - 0.6 and 0.05 ns
   * - ``pclk``
     - port, north edge, asynchronous to both
     - 40 ns
     - 50 ns
     - 1.0 and 0.05 ns

We make the word clock by gating ``edge_clk``, not with a divider flop.
``iob_word_divider`` counts edge-clock cycles and marks one in ``N`` with
``word_phase``. Five latch-based gates (``sky130_fd_sc_hd__sdlclkp`` behind
``iob_clock_gate``), one at each group's clock entry and one at the top, take
their enables through the same number of edge-clock register stages from the
divider, so all five pulse on the same edge-clock edge. A gate keeps one
``edge_clk`` pulse in ``N``. The word clock's rising edges are therefore
rising edges of ``edge_clk``, and its high phase is half an edge-clock period
at every ratio.

The constraints define one clock ``word_clk`` on all five gate outputs with
``create_generated_clock -source [get_ports edge_clk] -edges {1 2 5}``. This
is divide by 2, a 22.222 ns period with a 5.556 ns high phase, which is the
shortest word cycle the divider can make. Any larger ``N`` has more time,
so no multicycle path is needed.

A MODE write restarts the divider's count. The divider compares the mode it
is given with a registered copy, and the restart leaves at least two
edge-clock cycles between the last old word edge and the first new one, so no
word cycle is ever shorter than the one that is timed.

Modes are ``func`` (``test_mode`` and ``scan_en`` at 0) and ``shift``
(``test_mode`` and ``scan_en`` at 1, both clocks at 20 MHz). In test mode the
gate's SCE pin, tied to ``test_mode``, makes it transparent, so the word
registers shift on ``edge_clk`` and each domain has one shift clock.

Edge to word crossing
~~~~~~~~~~~~~~~~~~~~~

The serializer load (word to edge) and the deserializer capture (edge to
word) cross between the two clocks within one edge-clock cycle, on 1,536 bits
(24 a pin: 10 receive, 10 transmit and 4 tristate). A FIFO would absorb the
insertion difference, but it would make the latency depend on where the
pointers start, and the FPGA needs deterministic SERDES timing. We keep these
crossings inside the groups instead. There both clocks grow from one clock
pin and one tree, with the gate at the head of the word branch, so the tree
builder balances gated and ungated sinks together and STA times each
crossing as an ordinary single-cycle path between related clocks. For
example, at DDR ratio 4 the last shift before word edge ``W0`` happens one
edge-clock cycle earlier, and the word register takes the window 11.111 ns
later at ``W0``.

The word clock itself never crosses the group boundary. A group has one clock
port (``edge_clk``) and receives ``word_phase``, the divided clock's phase,
from which it makes its word clock.

Latency, word format and bit slip
---------------------------------

The requirements bound both latencies by 4 word cycles, receive from the last
bit captured to the fabric edge and transmit from the fabric edge to the
first bit out. The exact definitions are in ``doc/interface.rst``.

- On transmit, the group's input register is also the serializer's word
  register, and the shift register loads on the edge-clock edge just before a
  word edge, so bit 0 always leaves the output register at a word edge
  (``W3`` for a word the fabric launched after ``W0``). Transmit latency is 3
  word cycles on every pin, rate, ratio and tap. The transmit tap delay
  follows the output register and is not part of the count.
- On receive, the window is taken from the freshest bits in the history, so
  every slip from 0 to R-1 completes its word at the same word edge ``W0`` and
  only the bit alignment changes. The group drives ``fab_rx_data`` straight
  from the completed-word register, and the fabric register at the top takes
  it at ``W1``, so the fabric takes the word at ``W2``. The last bit of a word
  is captured 2 + s edge-clock cycles before ``W0`` in SDR and 1.5 + s/2 in
  DDR, which gives a receive latency of 2 + (2 + s)/R word cycles in SDR and
  2 + (3 + s)/R in DDR. It ranges from 2.20 (SDR ratio 10, slip 0) to 3.50
  (DDR ratio 4, slip 3), within the bound at every ratio and slip.

The receive latency cannot be the same on every pin and ratio as the
requirements ask. The fabric takes all 64 pins at one word edge, and a slip
of s moves the last bit of a pin's word s bits earlier, so two pins with
different slips differ by up to (R - 1)/R word cycles. The only way to make
them equal would be a per-pin delay of up to one word, which is the FIFO that
the requirements rule out. Its spread over ratio and slip is listed as a miss.

A pulse on ``fab_rx_slip`` moves the window one bit back in time, wrapping
from R-1 to 0. A change of rate or ratio clears all slips.

Each tristate word has 4 bits for up to 10 data bits. Tristate bit ``i``
covers data bits ``floor(i R / 4)`` to ``floor((i+1) R / 4) - 1``, and the
serializer spreads it over those bits when it loads, so ``pad_t`` changes
only on bit boundaries at every ratio. A shift register that runs past its
word fills with released bits.

.. list-table::
   :header-rows: 1

   * - R
     - Tristate bit 0
     - Bit 1
     - Bit 2
     - Bit 3
   * - 4
     - 0
     - 1
     - 2
     - 3
   * - 6
     - 0
     - 1 and 2
     - 3
     - 4 and 5
   * - 10
     - 0 and 1
     - 2 to 4
     - 5 and 6
     - 7 to 9

Delay line
----------

Each line is folded. A forward chain of mux2i stages runs out from the input,
and at the selected tap a return chain takes the signal and brings it back to
the output. Tap ``t`` passes ``t+1`` forward and ``t+1`` return stages, so
each tap adds one pair of inverting stages. Tap 0 is the first pair and the
shortest path, which is what STA times (see `Timing exceptions`_). Forward
stages beyond the turn are held at a constant so that an idle line does not
toggle. The select pins are decoded from the pin's tap register in the slice.

The RTL builds every stage as ``mux2i_1``. The group flow gives tap 0's pair,
which is in every tap's path, a ``mux2i_2`` forward stage and a ``mux2i_4``
return stage: the return stage drives the line's output, the pad's output
buffer or the capture registers, and at ``mux2i_1`` it left the falling-edge
output paths 0.022 ns past their budget at ss and three pins over the slew
limit (run ``r7``). The step between taps is unchanged, and the offset of
tap 0 falls. The simulation model gives the stronger cells the same one
grid step as the others.

A tap is about 0.14 ns at ff and 0.5 ns at ss. At ``TAPS`` = 32 the last
tap, 31, lies about 4.3 ns (0.78 DDR bits) behind tap 0 at ff and 15 ns at
ss on the routed group. A tap change takes effect at once, and the bits in
flight during a change can be corrupted.

Pulse distortion
~~~~~~~~~~~~~~~~

In a chain of non-inverting mux2 cells a falling edge is delayed about 0.44 ns
more than a rising edge at every tap at ss (0.67 against 0.25 ns for
mux2_1). An isolated 5.556 ns PRBS bit would vanish near tap 13, and
calibration would centre all pins in the first dozen taps. In the folded line
every stage inverts, so along any path a rising input edge takes the falling
arc of one stage and the rising arc of the next, and a falling input edge the
reverse. Neighbouring stages of one kind cancel each other's asymmetry, and a
bit leaves the line wider or narrower by about one stage's rise-fall
difference at any tap, which is small against a DDR bit. We check it on the
routed group with parasitics at taps 0, 16 and 31 (the first, middle and last
at ``TAPS`` = 32) at ss and ff, by STA and by a gate-level run of an isolated
1 and 0 with the extracted delays.

Tristate line
~~~~~~~~~~~~~

``pad_t`` passes a third delay line, identical to the transmit data line and
set by the same transmit tap. Without it the tristate would lead the data by
the whole tap delay. At transmit tap 40 (about 20 ns at ss, 3.6 DDR bits) the
driver would release the pin before the word's last bits reached it, and turn
on with 20 ns of old data. The two transmit lines are placed side by side in
the slice so that their delays track. Even the full 5% OCV derate between
them at tap 63 at ss (1.6 ns) is under a third of a DDR bit. The third line
costs 2 x TAPS cells a pin, 1,024 a group at 32 taps.

PRBS-7 checker
--------------

The checker tests the aligned stream against ``x^7 + x^6 + 1``. Bit ``n`` is
predicted as ``b[n-7] XOR b[n-6]`` from the bits before it in wire order,
across word boundaries, and only the ``R`` data bits of a word are checked.
The word's error count and the 16-bit saturating counter are one register
stage each, so an error reaches the counter two word edges after its word is
complete. A clear also drops the errors still in those stages, and a hold
stops both stages.

An all-zero stream satisfies the recurrence (0 XOR 0 is 0). A line held low
would check clean at all taps, and calibration would centre it on a false
run without flagging the group. A maximal-length PRBS-7 sequence holds at most
six zeros in a row, so the checker also counts as an error each bit that ends
a run of seven zeros. A line held high already fails the recurrence.

Calibration
-----------

A write to ``CAL_CTRL.start[k]`` starts the sequencer of group ``k``. For
each tap ``t`` from 0 to TAPS-1 it loads ``t`` into the receive taps of all 16
pins, waits SETTLE word cycles, clears the error counters, dwells
``CAL_CTRL.dwell`` word cycles, and stores the 16 counts, each saturated to 8
bits, as four words in port 0 of its SRAM. The group returns one of those
words a word cycle, so the sequencer raises ``cal_err_hold`` to stop all 16
counters first. The hold comes dwell + 2 word edges after the clear, when the
last dwell word has reached the counters, and the four words are then read
from the held counts. Every count therefore covers the same dwell words.

.. list-table::
   :header-rows: 1

   * - Address
     - Bits 7:0
     - Bits 15:8
     - Bits 23:16
     - Bits 31:24
   * - ``4t + q``, ``q`` = 0 to 3
     - pin ``4q``
     - pin ``4q+1``
     - pin ``4q+2``
     - pin ``4q+3``

At 32 taps the map fills half of the 256-word macro. After the sweep the
sequencer reads the map back one quarter at a time, and four run trackers keep
for each pin the longest run of consecutive taps whose count is at or below
``CAL_CTRL.threshold``. Of runs of equal length the lowest wins. The pin is
loaded with the run's centre, ``start + (length - 1) / 2`` rounded down. For
example, a run from tap 12 to tap 27 has length 16 and centre 19. A pin with no
passing tap gets tap 0 and sets the group's failed bit.

The settle time must let everything that a tap change disturbed leave the
checker before the counters are cleared. That is the line's full delay at ss
(0.5 ns a tap, 32 ns at 64 taps), the seven bits of checker history behind the
last disturbed bit, and the 1.5 edge-clock cycles (DDR) from the last sample
to the completed word. The clear must then come at least one word edge after
that word is complete. At DDR ratio 4 (22.2 ns words) this is
32 + 39 + 16.7 = 88 ns, so the word is complete at the fourth word edge after
the load and SETTLE must be at least 5 (7 at 128 taps). The reset value of 8
covers every mode at up to 128 taps.

A sweep takes about ``TAPS x (SETTLE + dwell + 7)`` word cycles and the
read-back about ``4 x (TAPS + 7)`` more, which is close to 2,700 word cycles
(150 us at DDR ratio 10) at the reset values. The pins keep receiving and
transmitting throughout. While a group calibrates, fabric receive-tap steps to
it are ignored, APB receive-tap writes to it end with PSLVERR, and so does a
read of its map, so the sequencer's port 0 and the APB's port 1 never meet on
one address.

Configuration bridge
--------------------

APB-side registers answer with no wait state. All other accesses are carried
by ``iob_config_sync`` to ``iob_core_regs`` on the top's word clock, in four
phases:

1. The APB side loads the address, data and direction into held registers
   and raises the request.
2. The core side sees the request through an ``iob_sync``, performs the
   access, holds the response and raises the acknowledge.
3. The APB side sees the acknowledge, ends the APB transfer with the response
   and drops the request.
4. The core drops the acknowledge when it sees the request low, and the APB
   side starts no new access until it sees the acknowledge low.

The held registers have a load enable and no reset, so neither reset can
change them while the other side may be reading them. They are stable from
before the request rises until after the core has taken them, so they need a
bounded delay rather than a synchronizer. An access takes two synchronizer
stages each way plus the access itself, usually two to four word cycles plus
four ``pclk`` cycles.

The APB side learns that the core is in reset from ``core_alive``, a ``pclk``
flop that the core reset clears at once and that returns to 1 at the first
``pclk`` edge after the release, so even a short pulse on ``edge_rst_n`` is
seen. Only a two-flop synchronizer samples it, and every APB-side decision
(ending the access, its PSLVERR, dropping the request) uses the synchronizer's
output, so all of them take the reset at the same ``pclk`` edge. An
asynchronous clear reaching those flops directly could land inside their
setup window and give one access two different endings, or none, which would
hang the bus. The price is that the APB side sees the assertion two or three
``pclk`` edges late, and an access acknowledged in that time ends with its
own response.

The ``pclk`` synchronizers that sample core-side state (``core_alive``, the
acknowledge, the drain echo and the calibration busy and done bits) have no
reset. ``presetn`` restarts only the APB side, so they keep following the core,
and STATUS gives the core's state in the first ``pclk`` cycle after
``presetn``.

The request may then still be up when the core leaves reset. The core's
request synchronizer resets to 1, and the core takes a request only after it
has seen the request low since its reset, so it never performs an access that
was pending at the reset. After a core reset the APB side also drains, as
after ``presetn`` below, so that no new request can rise before the core has
seen the old one low.

``presetn`` alone clears the request but not the core side, whose old
acknowledge may still be high or on its way. At divide by 10, an acknowledge
still in the APB side's synchronizer when ``presetn`` is released could
complete a new access that the core never took. So ``presetn`` also sets a
drain request, which crosses through the same depth of synchronizer as the
request. The core echoes it only after it has seen its request low, its
acknowledge low and no access pending. New core-side accesses wait with
``apb_pready`` low until the echo has come back and gone low again.

Resets
------

``edge_rst_n`` resets the core (edge and word domains) and ``presetn`` the APB
side. Both are asserted asynchronously and either can be asserted alone. The
full behaviour at the ports is in ``doc/interface.rst``. In short:

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - Effect
   * - ``edge_rst_n``
     - Core registers take their reset values, calibration is aborted, the
       word clock stops, ``pad_t`` releases all pins and the fabric ports take
       no words. APB-side registers keep working, and core-side accesses end
       with PSLVERR. The SRAMs keep their contents.
   * - ``presetn``
     - The APB side returns to idle. The core keeps its configuration and
       traffic goes on. New core-side accesses wait for the drain above.

``edge_rst_n`` has one synchronizer at the top, asserted at once and released
on the fourth edge: two synchronizer flops and two more stages. Its output
goes to all four groups as ``core_rst_n``, a
timed signal whose recovery and removal are checked, so all flops of the bank
leave reset on the same edge and the latency is the same on all pins.
``presetn`` has a synchronizer on ``pclk``.

All flops become scan flops, including the synchronizers' last stages. A 0
shifting through the ``edge_rst_n`` synchronizer would reset the whole core in
the middle of a shift, and the flush would read back reset values. When
``test_mode`` is 1, ``iob_reset_sync`` therefore passes the reset port
straight through, and the shift constraints fix ``test_mode`` by case
analysis.

The divider and the registers that feed the five gate enables have no
asynchronous reset. They are stopped and restarted by a copy of the core reset
taken on ``edge_clk``. An asynchronous clear of an enable inside the latch's
setup window could cut a word-clock pulse short and give a runt pulse to the
running fabric (through ``word_clk_out``) and to the SRAMs. With a synchronous
clear an enable changes only just after a rising edge, while the gate's latch
is closed, so the pulses are always full width. As a consequence the word
clock stops two or three edge-clock cycles after ``edge_rst_n`` is asserted,
and only while ``edge_clk`` runs. The last of those pulses comes on the third
rising edge after the assertion, and the two extra release stages keep the
core in reset until at least the fourth, even for a short pulse. The core's
first word edge then comes five edge-clock cycles after the release, and the
word cycle that it starts lasts N edge-clock cycles.

Floorplan
---------

The bank is a strip of about 3,460 x 1,070 um, close to 3:1, in three tiers
from south to north.

.. list-table::
   :header-rows: 1

   * - Tier
     - Height
     - Contents
   * - south
     - 470 um
     - SRAM ``k`` centred below group ``k``, sequencer ``k`` in a corridor
       beside it, and at the centre the clock root, the divider and the
       ``edge_rst_n`` synchronizer
   * - groups
     - 520 um
     - ``u_group0`` to ``u_group3``, 832 x 520 um each, with 25 um channels
   * - north
     - 80 um
     - fabric port registers above their pins, and at the centre
       ``iob_apb_regs``, the bridge and ``iob_core_regs``

The sizes follow from the cell estimate and the data flow:

- The plan started from 700 x 440 um, which at 50% holds about 154,000 um²
  of cells, 10.6 um² a cell for the estimated 14,500 cells. The first
  synthesis gave more (see `Sizing`_). At 32 taps a placed group holds about
  202,000 um² of cells, scan flops and repair buffers included, so at 50% the
  core needs about 404,000 um². The group is 832 x 520 um, whose core of
  about 820 x 508 um puts it at 49% after placement.
- The width is 16 slice columns of 52 um. Each column holds one pin, with
  its delay lines and I/O registers at the south and its word registers at the
  north.
- The strip is 4 x 832 + 3 x 25 = 3,403 um of groups and channels plus a
  30 um margin at each end, and about 470 + 520 + 80 = 1,070 um tall.
- The south tier is the macro's 397.5 um plus about 36 um above and below it
  for the halo and the east-west pad, calibration and clock wires.
- A 479.78 um macro centred in an 832 um column leaves corridors of 176 um on
  each side, about 170 um after the halo, and 377 um between two SRAMs.

The SRAMs go south because of wire counts. About 460 signals run between a
group and the fabric edge (16 pins x 29: 10 receive, 10 transmit, 4 tristate
and 5 step and slip controls), and only 48 between a group and the pads. An
SRAM tier north of the groups would leave about 920 um of the bank's width,
roughly 3,000 vertical tracks on met2 and met4 before power, for about 1,950
signals. In the south tier only 192 pad wires pass the SRAMs.

Pad pins are on the south edge in pad order. The macro blocks met1 to met4
and met5 runs east to west, so no pad wire can cross an SRAM from north to
south. A slice over a corridor has its pins directly below it, and the pins of
slices over an SRAM sit at the foot of the nearer corridor, still in pad
order. The slice over the middle of an SRAM is 240 um from a corridor, so the
longest pad wire is about 240 + 470 um, near 0.75 mm. Each pad port's buffer
stands in the lane straight above its pin, at the corner of the wire
(``flow/iob_bank/pad_paths.tcl``, in the route stage before global routing),
and the repeaters that placement put between it and the group pin are taken
out. The run along the lane and the run down the corridor are then separate
nets with no way round an SRAM, and the top's part of a pad path is one
buffer and two wires. On an output the group drives the lane and the port
buffer (``buf_8``) the corridor, and on an input the pad ring's driver
drives the corridor and the port buffer the lane. ``check-pad-wires`` holds
that part of every pad path to the budgets' 0.8 ns at ss (0.84 ns with the
late derate). Left to placement, ``pad_o[24]``'s port buffer sat 219 um
west of its pin under SRAM 1 in run ``r39``, and its top part took 1.02 ns.

In R0 the macro has the clock, data and mask pins of port 0 on its south edge
and the address and controls of port 0 on its west edge. Port 1 has its
clock and data on the north edge and its address on the east edge. Sequencer
``k`` therefore sits in the west corridor of SRAM ``k``, and the read port's
wires leave towards the group and the channels. Both clock pins of each macro
are word-clock sinks.

Inside a group, the pad pins are on the south edge under their slices, with
``edge_clk`` at the middle of that edge, ``core_rst_n`` and ``word_phase``
beside it, and the ``cal_`` pins towards the west corner, above the
sequencer. The fabric, configuration
and status pins are on the north edge above their slices. Groups route on met1
to met4 and leave met5 to the top, which routes on met1 to met5. North-south
top signals therefore use the channels. A 25 um channel has about 54 met2 and
27 met4 tracks, about 240 for the three. They carry the word-clock trunk to
the north tier, in the centre channel, and the core-side bus between
``iob_core_regs`` and the south tier. That bus has about 65 control wires
(mode, calibration settings and status, eye-map address and enables) and the
eye-map read data. The mux that picks one SRAM's read data is placed in the
south tier, so only 32 data bits climb and the bus stays near 100 wires.

Above 64 taps the map needs the 512x32 macro
(``sky130_sram_2kbyte_1rw1r_32x512_8``, 683.1 x 416.54 um), which would leave
17 um beside it in a 700 um column. It is then placed in R90 (416.5 x
683.1 um), the south tier grows to about 720 um, and the groups become about
800 x 385 um (the same area) with 50 um slice columns. The strip is then about
3,335 x 1,185 um and stays near 3:1.

Clock tree
----------

All flops and SRAM clock pins of both clocks aim at one arrival ``T`` of
about 3.5 ns at ss, within a 0.7 ns window, against limits of 6.0 ns insertion
and 0.7 ns skew. The I/O registers of all four groups are held within 0.15 ns
of ``T`` at ss and ff, because the pad budgets count from their mean.

A group's tree, behind its clock pin, gives an insertion ``I`` of about
2 ns at ss for its gate and about 2,200 sinks. At the top a placed trunk runs
from the root at the middle of the south edge to two split points, midway
between groups 0 and 1 and between groups 2 and 3, 725 um each way. From each
split point two branches of 362.5 um reach the group clock pins at the middle
of the groups' south edges. The four branches are equal, about 1,090 um, and
arrive at ``T - I``, about 1.5 ns at ss. The top's sinks are padded to
``T``. Top port budgets count from the mean arrival of the top's registers on
port paths, so those must match the groups' internal registers, not the group
clock pins.

Inside a group, the pad registers have trees of their own. The launch
registers (those that drive ``pad_o`` and ``pad_t``) and the capture
registers (those that ``pad_i`` reaches) each get a root buffer in the middle
of the pad rows before clock tree synthesis (``flow/iob_group/clock_tree.tcl``),
so the tree builder builds each set a tree along the pad rows and balances it
with the rest of the edge tree. Each root then takes the cell that lands its
registers nearest their aim: the edge registers' mean for the capture
registers, and 0.07 ns ahead of it for the launch registers. The launch
registers' outputs keep over 0.4 ns of hold at ff, while their setup at ss is
the group's worst path: at 0.04 ns ahead, and with only double-drive root
cells, ``pad_o[1]`` kept +0.004 ns (run ``r10``). On the shared leaves of the plain tree the
pad registers spread over 0.09 ns at ss and ``pad_t[0]`` missed its setup by
0.019 ns (run ``g8``). The group's tree is routed on the default wire rule,
because with the tree builder's rules on its root nets the global router
stopped inside the route stage's repair (GRT-0183, run ``r7``).

The trunk is built by ``flow/iob_bank/clock_tree.tcl`` from
``sky130_fd_sc_hd__clkbuf_16`` cells: a root at the port, a centre buffer
where the trunk meets the 46 um strip between the SRAMs' tops and the groups'
south edges, and on each side a start buffer beside the centre, a repeater
halfway out, a split buffer midway between the two group pins and a branch
buffer beside the split for each group. No trunk buffer drives more than
about 430 um of wire. The top's edge flops get a root buffer beside the
centre buffer. The word gate, with the cell that drives its enable, is moved
beside the centre, and a buffer next to it drives a placed word trunk in
each tier: along the strip for the south tier's sequencers and SRAMs, and
along the middle of the north tier for the fabric port registers, reached by
a repeater up the middle channel. Each word trunk splits at the quarter
points of the die into halves and quarters by branches of about 860 and
430 um, and the tree builder builds only the eight quarters' trees and the
``pclk`` tree. One word tree from the tree builder over the whole bank spread
the top's word flops from 3.99 to 4.76 ns at ss once routed (run ``b9``),
because sequencer flops either side of an SRAM hung on branches of very
different length. The trunk nets get a non-default rule of twice the width
and spacing on met3 to met5. Built on the default rule instead (run
``b12``), the north edge root read 6.01 ns on the global route, 1.1 ns after
the other sinks, and the balancing padded 544 leaves after it, so the rule
stays. It does not keep the global route's figures either: extracted, the
north word tier came 0.24 ns earlier than on the global route in ``b10r``.

``T`` is then the latest of four mean arrivals: the groups' registers (the
group pins' mean arrival plus the group's insertion as its timing view gives
it), the top's edge flops, and the word flops of each tier. The others are
padded at their roots, the groups on both sides of the trunk alike, with
clock delay cells until each is within 0.12 ns of ``T``. A delay cell that
would overshoot by more gives way to a ``clkbuf_2``.

The top's edge flops north of the groups (the word divider and its
neighbours) have a root of their own in the north tier, fed by a repeater in
the middle channel. Left to the tree builder from the strip, their leaf
buffer was legalised into the strip, 560 um from them across a group, and
their clock slew was 0.87 ns at tt against a 0.15 ns limit.

The tree builder balances the top's trees on placement estimates, which know
nothing of the groups in the way, and the word tree's leaves spread 0.8 ns at
ss once routed and extracted. The route stage therefore balances the top's
leaves again on the first global route (``flow/iob_bank/clock_balance.tcl``).
Every leaf buffer, and every sink hung on an inner net such as an SRAM clock
pin, whose earliest sink is more than 0.09 ns ahead of a floor 0.45 ns below
the bank's latest sink gets a ``clkbuf_2`` (0.18 ns at ss) ahead of it per
round, or a clock delay cell (0.9 ns) where a whole one fits. The 0.25 ns
left under the 0.7 ns limit is for detailed routing and extraction.

The ECO on the routed database then starts with a clock step at ss. It pads
the top's leaves once more by their extracted arrival to within 0.5 ns of
the bank's latest sink, which leaves the top's sinks within 0.59 ns of it.
The 0.1 ns left under the limit is margin for the extraction of sign-off.

The same step brings the top's edge flops to the groups' registers. With the
groups as timing views, the pad budgets count from the top's edge flops
alone, and flat from every edge register of the bank, nearly all of them
the groups'. The two timings agree on the pad ports only when these arrive
together. In run ``r39`` the top's edge flops came 0.225 ns after the
groups' registers at ss, and the views timed every pad output about 0.33 ns
better than flat timing. While an edge root's flops lie more than 0.05 ns
from the groups' registers, one clock delay cell ahead of that root a round
takes the size (``clkdlybuf4s50_1`` down to ``clkdlybuf4s15_1``, or
``clkbuf_2``) that brings them closest. The clock report fails when they are
more than 0.1 ns apart.

SRAM clock pins are taken off the word tree before clock tree synthesis and
connected afterwards to a net of the south word trunk chosen so that the
pin arrives within the window. Of the eight nearest such nets, the one that
brings the pin closest to ``T`` is taken. The macro's internal clock delay lies inside its Liberty
arcs, so the pin is what we balance and report.

``word_clk_out`` is a balanced endpoint of the top's word tree. Its rising
edge at the port must lie within 0.3 ns of the mean arrival at the fabric port
registers, at ss and at ff. The fabric times its side of the ``fab_`` ports
against ``word_clk_out`` at the pin and takes the 0.3 ns as added
uncertainty. Without a stated window the forwarded clock could leave early,
and the fabric would launch ``fab_tx_data`` soon enough for the bank to take
it a cycle early, or late, and ``fab_rx_data`` would change inside the
fabric's hold window. The port's buffer is taken off the word net before
clock tree synthesis and then driven from the one of its eight nearest
nets of the north word trunk that places the edge closest to 0.2 ns after
that mean at ss. At 0.128 ns after it (run ``b9``) the edge was only
0.036 ns after it at ff, and the output hold of ``word_clk_out`` in shift
mode, which counts from the edge registers' mean, missed by 0.018 ns.

Timing ECO
----------

The routed database of each level goes through a timing ECO
(``flow/scripts/eco.tcl`` and ``eco_rounds.sh``). Each step reads the
parasitics that the last report session extracted, repairs, and places only
the cells it adds or resizes. A new cell goes into the nearest gap that
leaves a free site on each side, and every other cell is locked and keeps
its own placement status, so taps and the clock trees never move. The steps
are a clock step at ss where the level balances its clocks, hold at ff with
a 0.02 ns margin, and slew, capacitance, setup and hold at ss. Setup is
mended by sizing, pin swaps and cloning only, because rebuffering on a routed
database builds its trees from global routes that do not cover every pin
(RSZ-0074). The electrical repair leaves out ``clkbuf_1``, ``clkbuf_2`` and
``buf_1``, whose repeaters made most of the bank's slew misses of run ``b9``.
It is undone where it takes setup below the lower of the margin and the
routed figure, since a repeater on a pad path can cost more than the slew
it mends (0.14 ns for a 0.750 ns slew at a tap-0 cell of the group, run
``r7``).

The group views time ``core_rst_n`` against ``edge_clk`` only, so the bank's
own timing reads the reset into the groups' word registers better than flat
timing does. The bank's clock step therefore looks at every path through a
group's ``core_rst_n`` within 0.45 ns of failing. Where the tree stage's hold
repair has put a delay cell on such a path for a scan data pin beside it, the
path's next pin goes back to the cell's input net and the cell keeps the scan
pin.

Each step routes only the nets on the cells that it changed, and the steps
repeat in rounds until one changes nothing. In a new session on the routed
bank the detailed router finds no access point at the reset pins of a few
flops whose nets it routes again (DRT-1231), even with nothing else
changed; such a net then loses its wires too and the route runs again. On a
copy of ``b10`` two nets went so and the third route ended clean. Routing
every net again instead took the south word trunk on a detour (8,343 um
against 1,980 um, run ``b10e``).

On the bank the ECO's nets are routed in a scratch session read from the
DEF (``flow/scripts/eco_route.py``). The nets with a non-default rule, the
clock trunks and the roots of the trees, become special nets there, whose
shapes the router keeps as they are, and every other net keeps its wires,
since the global router makes guides only for unrouted nets. Where a
violation stays after twelve passes, the nets named in it and the signal
nets within a micron of it (two in a second attempt, three from the third)
are routed afresh in a new attempt. An attempt whose own route ends with
violations writes its wires to a progress DEF, and the next one routes only
those nets on it. After a violation in a diode round the next attempt
starts from the same DEF as the one before, with all of that attempt's nets
and the new ones, because the diodes and the cells that they pushed aside
gave shorts between wires that no attempt had routed (trial ``e31``). When
every attempt started from the ECO's DEF with all earlier nets, the first
slow step of run ``r31`` grew from 32 to 257 nets in eight attempts and was
dropped. A step that is not routed in ten attempts is dropped, and the ECO
goes on without that kind of step. ``eco_splice.py`` then puts the
special nets back as plain nets, with their rule, and ``eco_load.tcl``
reads the database from that DEF. The antenna repair in the scratch session
also strips the wires of nets that it gives no diode, and the router left
them unrouted with no violation reported, so run ``r10``'s bank came out
with 217 open nets. Those nets now get their wires back from a copy taken
before the repair, a net that still loses its wires is routed afresh in the
next attempt, and ``eco_splice.py`` stops when any net that came in with
wires leaves without them. Routed in the ECO's own session, the
trunk nets were rerouted on their wide rule around the changed nets and
some were cut short (``trunk_root_clk`` kept 20 of its 458 um in run
``b11``). Holding every net as a special net left the router no room at
cramped pins (run ``b13``).

In the group, the route stage and every ECO step hold the pad registers
(the 96 flops that ``pad_i`` reaches or that drive ``pad_o`` and
``pad_t``) fixed through the diode rounds and free them again before the
database is written. The legalisation after a diode round had moved the
falling-edge tristate register of pin 15 97 um from its pin, and its output
setup fell to -0.101 ns (run ``r8``).

The group's clock step sets the pad-register roots again on the extraction
and is undone if it costs setup or hold. The bank's clock step pads the
top's early leaves by their extracted arrival to within 0.5 ns of the
bank's latest sink, one ``clkbuf_2`` a round, and a leaf less than half a
pad under that floor is left, so the top's sinks end within 0.59 ns of the
latest. It does not buffer ahead of the word tiers' roots, since that
reroutes the ruled trunk nets. A leaf whose sinks see more than 0.35 ns of
clock slew at ss on the flow's extraction hands its sinks beyond 100 um to
a buffer of the same size beside it, which then drives the long wire. The
slow step also buffers an SRAM output that is over its capacitance limit at
the pin, which the electrical repair leaves as it is. It measures each SRAM
output's load itself and buffers those over 26.2 fF, 5% under the
Liberty's 27.56 fF, because the flow's timer passed SRAM 3's ``dout0[14]``
at 28.55 fF, which sign-off failed (trial ``e31c``).

A signal net whose driver is already the largest buffer and whose far pins
are still over the slew limit gets buffers along its routed wire in the
clock step, one halfway, or a chain at equal spacing where the wire is
longer than 3,000 um. In run ``r31`` a 600 um net from the centre channel
to the north tier was routed 5,473 um round the bank's east edge, mostly
on met1, and took 5.99 ns at its far pin. One buffer halfway left 1.68 ns,
and a chain of three took it under the limit.

The leaf pads lift the top's registers but not ``word_clk_out``, so the
bank's clock step also aims the forwarded edge 0.2 ns after the later of two
means at ss: the fabric port registers', and that of every edge register of
the bank, the groups' counted by their views (pin arrival plus the mean
register insertion of the view's table). Flat timing in shift mode counts
the port's output hold from the second. While the edge lies more than half
a step under its aim, and a step keeps it within 0.3 ns of the fabric
registers' mean, a ``clkbuf_2`` goes between the port's buffer and the port,
one a round, which leaves the trunk nets as they are.

Antennas
--------

The bank's antenna repair sees a group only through its abstract, so the
abstract states what a top wire on each pin shares while a layer is etched.
A pin gets the gate area of the cells that its net reaches inside the group,
and the diffusion of its drivers and diodes only where they join the pin on
the pin's layer or below. A driver that meets a met2 pin only through met4
does not protect a top wire on that pin until met4 is etched, yet the top's
checker takes a pin's diffusion for every layer. A pin whose diffusion joins
higher gets none in the abstract, and the bank then protects its own gates
on that net.

The top's checker cannot see the metal inside a group either, so each of the
group's output port buffers is placed on its pin and held there through
global placement (``place_output_buffers_at_pins``). The wire from the
driving logic to the buffer is then the group's own net, which the group's
repair sees, and the pin's net stays a few microns long. Left to global
placement, the buffers of the calibration and status outputs settled beside
their logic, up to 365 um from the pin, with met3 and met4 inside the group
that no top check counted.

``check-antenna-gds`` measures the routed GDS of each level with everything
inside it, cells, groups and SRAMs, using KLayout's antenna check and the
technology LEF's rules. On each layer it takes the side area (perimeter
times thickness) of the metal, or the area of the cuts, that a net has when
that layer is etched, over the net's gate area. A net with no junction on
it by then is held to the LEF's bare ratio (400 on met1 to met5, 75 on li1).
One with a junction is held to the line through the last two points of the
LEF's table, 2,600 plus 400 per um² of junction on the metal layers, about
2,770 with one ``diode_2``.

Power
-----

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Static IR drop
   * - group
     - met1 rails, met4 straps, power pins on met4
     - 1%
   * - top
     - met4 straps outside groups and SRAMs, met5 straps across the whole
       bank joining the groups' met4 pins and the SRAMs' met4 rings
     - 2%

A cell in a group sees its group's drop on top of the drop at the group's
pins, so the 3% limit is shared as 1% in the group and 2% at the top. Each
SRAM is taken at 5 mW.

Timing budgets
--------------

.. list-table::
   :header-rows: 1

   * - Path
     - Arithmetic
     - Budget
   * - pad, inside the bank
     - 5.556 - 2.0 - 0.3
     - 3.26 ns before derates
   * - group pad-side ports
     - 2.0 + 0.8 + 0.15, rounded up
     - 3.0 ns outside the group, 2.26 ns inside
   * - group word-side ports
     - 11.111 - 5.0 - 0.6
     - 5.0 ns outside the group, 5.5 ns inside
   * - fabric
     - 22.222 - 10 - 0.6
     - 11.6 ns inside the bank
   * - APB
     - 40 - 20 - 1.0
     - 19 ns inside the bank
   * - edge to word in a group
     - one edge-clock cycle
     - 11.111 ns
   * - SRAM read
     - 22.222 - 5.556
     - 16.7 ns at divide by 2, an estimate

The pad budget is a DDR half period, 5.556 ns, less the 2.0 ns outside the
bank and 0.3 ns of setup uncertainty. Of the 3.26 ns left, 0.8 ns goes to
the top's pad wires and 0.15 ns to the offset of a group's I/O registers from
the bank's mean arrival. The group therefore sees 3.0 ns outside its pad pins
and keeps 5.556 - 3.0 - 0.3 = 2.26 ns for its path at tap 0, with the 5%
derates included. The rounding covers the derate on the top's wires.
``core_rst_n`` also gets the pad budget, because it is released on a rising
edge and reaches the falling-edge pad registers half a cycle later.

A group's timing model has only ``edge_clk``, so its word-side ports (the
``fab_``, ``cfg_``, ``stat_`` and ``cal_`` ports and ``word_phase``) are timed
against ``edge_clk`` there, one edge-clock cycle, although the flat design
gives them a word cycle. We split that cycle as 5.0 ns outside the group and
5.5 ns inside. The top's side is short, because the fabric port registers sit
right above the group's north edge and the sequencers beside its south edge.

The fabric and APB budgets are generous for the bank, whose registers sit at
those ports.

The word clock falls at 5.556 ns and rises at 22.222 ns. SRAM read data
appear after the falling edge, so data registered on the next rising edge have
16.7 ns at divide by 2. The macro has only a typical Liberty view, derated by
10%, and everything that rests on it is marked as an estimate.

The clock arrival target is ``T`` about 3.5 ns at ss within 0.7 ns, as stated
under `Clock tree`_. It leaves 2.5 ns to the 6.0 ns insertion limit.

In shift mode all ports have 10 ns outside the bank and the group in a 50 ns
cycle.

Timing exceptions
-----------------

Each exception has a written reason next to it in the constraints, and none
is a blanket false path or clock group.

.. list-table::
   :header-rows: 1

   * - Exception
     - Mode
     - Reason
   * - ``set_case_analysis`` on the select pins of all delay cells, at the
       values they take at tap 0
     - func, shift
     - The pad budgets are stated with the taps at 0, and calibration absorbs
       the rest of the line. Holding the select pins instead of the tap
       registers keeps the tap registers, their step and decode logic and
       their scan paths timed. Case analysis on the registers would take all
       of them out of timing, and a hold miss on one of those scan paths would
       break a chain in silicon.
   * - ``set_case_analysis 0`` on ``test_mode`` and ``scan_en``
     - func
     - In functional mode the gates follow their enables and the reset
       synchronizers are in the path.
   * - ``set_case_analysis 1`` on ``test_mode`` and ``scan_en``
     - shift
     - The gates are transparent, the reset ports drive the reset trees
       directly and are timed as inputs, and the chains shift.
   * - ``set_max_delay -ignore_clock_latency 11.111`` with
       ``set_false_path -hold`` on all paths between ``pclk`` and the edge
       or word clocks
     - func
     - The clocks are asynchronous. Each such bit enters an ``iob_sync`` or is
       held until a synchronized handshake lets the other side take it. One
       edge-clock period is shorter than two cycles of either destination
       clock, so held data settle before they are used.
   * - ``set_max_delay -ignore_clock_latency`` with ``set_false_path -hold``
       from ``edge_rst_n`` and ``presetn`` to their synchronizers, and from
       the core reset to the APB side's ``core_alive`` flop
     - func
     - Asynchronous reset inputs. The synchronizers handle the release.

Scan
----

All flops become mux-D scan flops. Chains hold about 300 flops each and one
clock domain, the edge and word domains together and ``pclk`` separately.
Falling-edge flops lead their chain or sit behind a lockup latch. Behind a
rising-edge flop, a falling-edge flop would take the bit that flop took in
the same cycle, and the chain would lose one. No chain ends on a
synchronizer's first stage, so that a value caught unstable in a capture cycle
has a flop stage to settle before it reaches ``scan_out``.

A group has ``GROUP_CHAINS`` = 8 chains for about 2,200 flops, about 275 a
chain. The top has ``TOP_CHAINS`` = 10, most of them for the roughly 1,860
fabric port registers and at least one for ``pclk``. The bank has
``BANK_CHAINS`` = 42 scan inputs and outputs, one pair per chain. All three
are set in ``rtl/iob_pkg.sv``. The chains are stitched in the layout, and the
RTL drives ``scan_out`` low.

Sizing
------

``TAPS`` in ``rtl/iob_pkg.sv`` is the sizing parameter. 64 are planned and 32
to 128 are accepted. After the first synthesis it is set to come nearest
14,500 cells a group. One tap costs 96 delay cells a group (three lines, two
cells, 16 pins) plus about 80 cells of decode.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Group cells after synthesis
   * - 64
     - 23,164
   * - 32
     - 17,555

Even with no taps the group is about 11,900 cells, so the estimate of 14,500
cannot be reached inside the accepted range, and 32 is the nearest. The cost
is reach at the fast corner. 32 taps span about 4.5 ns at ff, 0.81 of a DDR
bit, so an eye whose centre lies beyond the line's span at ff is centred at
the nearest end of the passing run rather than at its true centre. At ss the
line spans about 16 ns, almost three DDR bits. Above 64 taps the floorplan
changes as described under `Floorplan`_.

Verification
------------

A Python reference model, written from this document and
``doc/interface.rst``, predicts the words, latencies, error counts and eye
maps. The self-checking top-level testbench is written from the same
documents by someone other than the RTL's author. It uses a delay-cell model
with a per-tap delay, so that calibration finds real eyes. Every run that
moves data prints ``FIGURE rx_latency_cycles`` and
``FIGURE tx_latency_cycles``, and the limits require at most 4 cycles with
the same figure in all runs. The receive figure is the largest receive
latency of the run in word cycles, counted from the edge that captured each
word's last bit, and the bench fails a run in which any word takes more
than 4. The workload prints ``FIGURE rx_mbps`` and
``FIGURE tx_mbps``, against 11,500 Mb/s a direction.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - workload
     - sustained traffic on all 64 pins at DDR ratio 10, throughput, and the
       activity for power
   * - latency at every ratio, SDR and DDR
     - both latencies, with pin ``p`` at slip ``p mod R``, so every slip of
       every ratio is measured
   * - turnaround at SDR ratio 6 and at DDR ratio 10
     - ``pad_t`` covers its data bits and no others at the pad, also at a high
       transmit tap, and a pin released in every word stays released through
       a change from DDR to SDR
   * - slips
     - slips 0 and R-1 at ratios 4 and 10 give the same latency
   * - calibration
     - sweep, map contents and centre against the model, and every pad held
       high at dwell 0 to 3, where every count must be 4 per dwell word
   * - core reset and APB reset
     - each reset alone in mid-traffic and against a pending configuration
       write and eye-map read at several offsets, then an access in the first
       cycle after the release; a 1 ns core reset against a pending TX_TAP
       write at eight edge-clock phases; a core reset against a pending
       access at 16 ``pclk`` phases; STATUS in the first cycle after
       ``presetn`` during calibration and while ``edge_rst_n`` is held
       asserted
   * - tap write during calibration
     - PSLVERR, tap and map unchanged
   * - PRBS low line
     - a pin held low counts errors and calibration flags its group

Our scripts cover what the sign-off command does not measure. Each one is
run once on a damaged input by its self-test target, where it must fail.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Fails when
   * - ``check-flat``
     - flat timing of the bank with the four groups' netlists and SPEF, both
       modes at ss and ff
     - any negative slack, an unannotated net or an unconstrained endpoint
   * - ``clock-report``
     - clock arrival at each group pin, SRAM clock pin, the registers of each
       group and of the top, and ``word_clk_out``, at ss and ff
     - insertion over 6.0 ns, bank skew over 0.7 ns, an I/O register more
       than 0.15 ns from ``T``, ``word_clk_out`` more than 0.3 ns from the
       fabric port registers' mean, the top's edge registers more than 0.1 ns
       from the groups' edge registers' mean
   * - ``check-pad-wires``
     - the top's part of every pad path at ss on the routed bank, from the
       group pin to the port or from the end of the input delay to the group
       pin
     - any over 0.84 ns (0.8 ns of the pad budget and the 5% late derate),
       or a pad port without a timed path to a group pin
   * - ``check-delay-line-sta``
     - rise and fall through taps 0, 16 and 31 of every line at ss and ff
     - distortion over a quarter of a DDR bit (1.389 ns)
   * - ``check-delay-line-sim``
     - an isolated 1 and 0 through tap 31 of every line, gate level with the
       routed group's SDF at ss and ff
     - an output pulse under half a DDR bit (2.778 ns)
   * - ``check-reset-x``
     - four-state gate-level run of the bank through both resets
     - any X or Z on ``pad_o``, ``pad_t``, ``fab_rx_data``, ``word_clk_out``,
       ``apb_pready`` or ``apb_pslverr`` after the release
   * - ``check-scan``, ``check-scan-bank``
     - shift of a 0011 pattern and a walking one through every chain of the
       group and the top
     - a chain that does not return both after exactly its length, or a flop
       left unknown
   * - ``check-layout``
     - hold-buffer area, placed group utilization, channel widths
     - hold buffers at 8% of cell area or more, utilization outside 45 to
       55%, a channel over 25 um
   * - ``check-sram-read``
     - setup of every SRAM read path at ss, an estimate on the typical-only
       view
     - a negative slack or an SRAM output pin without a timed path
   * - ``check-antenna-gds``
     - antenna ratios of each level's GDS, groups and SRAMs included, by
       the technology LEF's rules (see `Antennas`_)
     - any net over its ratio on any layer, or a report that lacks a layer

CI also holds the placed group to the floorplan and scan rules.
