Interface of the I/O bank
=========================

This document states what is seen at the ports and registers of ``iob_bank``
and of its hardened partition ``iob_group``. It is written to verify from: a
testbench that follows it needs nothing else. The clocks, floorplan and budgets
behind it are in ``doc/spec.rst``.

The bank serves 64 pins. Pin ``p`` belongs to group ``p / 16`` and is pin
``p % 16`` of that group. Every pin has its own receive path (pad to fabric)
and transmit path (fabric to pad), each with a delay line of ``TAPS`` taps
(``TAPS`` is set in ``rtl/iob_pkg.sv``; 64 is planned and 32 to 128 are
accepted).

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``edge_clk``
     - port
     - 11.111 ns (90 MHz)
     - pad registers, serializers and deserializers, both edges
   * - ``word_clk``
     - ``edge_clk`` gated by the word divider
     - ``N`` edge-clock periods
     - word registers, calibration, fabric port, eye-map SRAMs
   * - ``word_clk_out``
     - port, the word clock forwarded to the fabric
     - as ``word_clk``
     - fabric logic that talks to the ``fab_`` ports
   * - ``pclk``
     - port
     - 40 ns (25 MHz), asynchronous to ``edge_clk``
     - APB

The word clock is ``edge_clk`` with one pulse kept in every ``N``. Its rising
edges coincide with rising edges of ``edge_clk`` and its high phase lasts half
an edge-clock period. ``N`` follows from the mode: ``N = R`` in SDR and
``N = R / 2`` in DDR, where ``R`` is the serialization ratio (4 to 10). In the
text below a *word edge* is a rising edge of ``word_clk_out`` and a *word
cycle* is the time between two word edges.

``edge_rst_n`` resets the core (the edge-clock and word-clock domains) and
``presetn`` resets the APB side. Both are active low and asserted
asynchronously. Either can be asserted alone; what each does is stated in
`Resets`_.

Bank ports
----------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``edge_clk``
     - in
     - 1
     -
     - edge clock, from the pad ring's clock buffer
   * - ``edge_rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pad_i``
     - in
     - 64
     - ``edge_clk``
     - receive data from the pads, bit ``p`` is pin ``p``
   * - ``pad_o``
     - out
     - 64
     - ``edge_clk``
     - transmit data to the pads
   * - ``pad_t``
     - out
     - 64
     - ``edge_clk``
     - output disable to the pads: 1 releases the pin (high impedance)
   * - ``fab_rx_data``
     - out
     - 640
     - ``word_clk``
     - received words, bits ``[10p+9:10p]`` for pin ``p``
   * - ``fab_tx_data``
     - in
     - 640
     - ``word_clk``
     - words to transmit, bits ``[10p+9:10p]`` for pin ``p``
   * - ``fab_tx_t``
     - in
     - 256
     - ``word_clk``
     - tristate words, bits ``[4p+3:4p]`` for pin ``p``, 1 releases
   * - ``fab_rx_tap_step``
     - in
     - 64
     - ``word_clk``
     - move the receive tap of pin ``p`` by one
   * - ``fab_rx_tap_up``
     - in
     - 64
     - ``word_clk``
     - direction of that step, 1 is one tap more delay
   * - ``fab_tx_tap_step``
     - in
     - 64
     - ``word_clk``
     - move the transmit tap of pin ``p`` by one
   * - ``fab_tx_tap_up``
     - in
     - 64
     - ``word_clk``
     - direction of that step
   * - ``fab_rx_slip``
     - in
     - 64
     - ``word_clk``
     - slip the receive word of pin ``p`` by one bit
   * - ``word_clk_out``
     - out
     - 1
     -
     - forwarded word clock
   * - ``pclk``
     - in
     - 1
     -
     - APB clock
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address, bits ``[1:0]`` ignored
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - write strobes, must be ``4'b1111``
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data, 0 when ``apb_pslverr`` is 1
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``pclk``
     - APB4 response
   * - ``test_mode``
     - in
     - 1
     -
     - 0 in functional operation
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``scan_in``
     - in
     - ``BANK_CHAINS``
     - ``edge_clk`` or ``pclk``
     - scan chain inputs
   * - ``scan_out``
     - out
     - ``BANK_CHAINS``
     - ``edge_clk`` or ``pclk``
     - scan chain outputs

``test_mode`` and ``scan_en`` must be 0 in functional operation. In the RTL the
scan outputs are driven low; the chains are stitched in the layout.

Word format
-----------

Bit 0 of a word is the first bit on the wire. With ratio ``R`` the bits
``[R-1:0]`` of each 10-bit word field carry data. On receive the unused upper
bits read 0; on transmit they are ignored.

In SDR one bit is sampled or driven on each rising edge of ``edge_clk``. In DDR
one bit is sampled or driven on each edge, rising and falling. DDR takes even
ratios only. A receive bit is sampled by ``edge_clk`` at the pad register after
the receive delay line, so the pad must hold it stable around that edge.

The four bits of a tristate word cover the data bits of the transmit word:
tristate bit ``i`` covers data bits ``floor(i R / 4)`` to
``floor((i+1) R / 4) - 1``. At ``R = 10`` the bits 0 to 3 cover data bits 0-1,
2-4, 5-6 and 7-9. ``pad_t`` therefore changes only on bit boundaries. ``pad_o``
carries its data bit also where the tristate bit releases the pin. A pin that
the fabric releases in every word stays released through a MODE write. The
tristate signal passes through its own delay line, set by the pin's transmit
tap, so that at the pad every tristate bit covers exactly its own data bits at
every tap.

Latency
-------

Receive latency runs from the edge-clock edge that captures the last bit of a
word at the pad register to the word edge at which the fabric takes the word.
Transmit latency runs from the word edge at which the fabric launches a word to
the edge-clock edge at which its first bit leaves the output register. Both
are given in word cycles.

A receive word is *complete* at the word edge ``W0`` at which the deserializer
takes it (see the window below). It is driven on ``fab_rx_data`` from just
after word edge ``W1`` until just after ``W2``, so the fabric takes it with
``word_clk_out`` at ``W2``. Its last bit was captured ``2 + s`` edge-clock
cycles before ``W0`` in SDR and ``1.5 + s / 2`` in DDR, where ``s`` is the
pin's slip. The receive latency is therefore ``2 + (2 + s) / R`` word cycles in
SDR and ``2 + (3 + s) / R`` in DDR. It depends on the ratio and the slip and
lies between 2.20 (SDR ratio 10, slip 0) and 3.50 (DDR ratio 4, slip 3). Every
slip completes its word at the same word edge, so every pin of the bank
delivers its word at ``W2`` whatever its slip.

Transmit latency is 3 word cycles at every pin, rate, ratio and tap setting.
The fabric launches a word on ``fab_tx_data`` (and its ``fab_tx_t``) just after
word edge ``W0``, and the bank samples it at ``W1``. Bit 0 of that word leaves
the output register just after ``W3`` and reaches ``pad_o`` after the transmit
delay line, which at tap 0 is a single pair of cells. In DDR bit 1 follows the
falling edge after ``W3``, and so on.

The receive window is fixed to the word edge. With slip 0 the word complete
at ``W0`` holds the ``R`` most recent bits that have reached the deserializer
by then:

- in SDR, the bits sampled by the ``R`` rising edges from ``W0 - R - 1`` to
  ``W0 - 2`` (in edge-clock cycles), the last one being bit ``R - 1``;
- in DDR, the bits sampled by the ``R`` edges that end with the falling edge at
  ``W0 - 1.5``, the last one being bit ``R - 1``.

With slip ``s`` the window moves ``s`` bits back in time. Every slip from 0 to
``R - 1`` therefore completes its word at the same word edge, and only the bit
alignment changes.

Throughput is ``R`` bits per pin per word cycle. At DDR with ``R = 10`` this is
180 Mb/s a pin and 11,520 Mb/s for the bank in each direction.

Receive path
------------

Slip
~~~~

A one-word-cycle pulse on ``fab_rx_slip[p]`` (sampled at a word edge) adds 1
to the slip of pin ``p``, wrapping from ``R - 1`` to 0. An input held at 1 adds
1 for every word edge that samples it. The new alignment holds from the word
completed at the next word edge but one. A MODE write that changes the rate or
the ratio sets every slip to 0, and a slip in the word cycle in which the write
makes that change may be lost.

PRBS-7 checker
~~~~~~~~~~~~~~

Each pin checks its aligned receive stream against PRBS-7 (``x^7 + x^6 + 1``).
The checker predicts each bit from the bits received before it, in wire order
and across word boundaries: bit ``n`` is in error when it differs from
``b[n-7] XOR b[n-6]``. Every zero that follows six or more zeros is also
counted in error, because PRBS-7 holds at most six in a row and a line held low
would otherwise check as error-free. The error count is 16 bits and saturates
at 65,535. It is cleared by a write to ``PIN_STATUS`` of the pin, by the
calibration sequencer at each tap, and by core reset. After core reset the
checker's history and word register hold zeros, which it checks like received
bits. A count read soon after a core reset therefore also holds their zero-run
errors, and a ``PIN_STATUS`` write should clear it before a measurement.

Taps
~~~~

Tap 0 is the shortest delay. Each further tap adds about 0.14 ns at the fast
corner and 0.5 ns at the slow one. A tap change takes effect at once in the
line, so the bits in flight during a change can be corrupted.

Transmit path
-------------

The word sampled at ``W1`` is shifted out starting at ``W3`` as stated in
`Latency`_. Each 4-bit tristate word is expanded to per-bit values by the
mapping in `Word format`_. After core reset and until the first word is
shifted out, ``pad_o`` is 0 and ``pad_t`` is 1.

Tap steps
---------

A pulse on ``fab_rx_tap_step[p]`` or ``fab_tx_tap_step[p]`` for one word cycle
moves that tap by one, up when the matching ``_up`` bit is 1, down otherwise.
A step that the fabric launches just after word edge ``W0`` is sampled at
``W1`` and moves the tap, and with it the line's delay, at ``W2``. An input
held at 1 moves the tap once for every word edge that samples it. A step
saturates at 0 and at ``TAPS - 1``.

Where requests meet on one tap register in one word cycle, one wins:

.. list-table::
   :header-rows: 1

   * - Register
     - Sources, highest priority first
     - Note
   * - receive tap
     - calibration sequencer, APB write, fabric step
     - while the group calibrates, fabric steps are ignored and APB writes end with PSLVERR
   * - transmit tap
     - APB write, fabric step
     - calibration does not touch it

A losing fabric step is dropped, not delayed.

Calibration
-----------

Each group has a calibration sequencer and a 256 x 32 SRAM (512 x 32 above
64 taps) that holds its eye map. A write of 1 to ``CAL_CTRL.start[k]`` starts
group ``k``. For each tap ``t`` from 0 to ``TAPS - 1`` the sequencer

1. loads tap ``t`` into the receive tap of all 16 pins,
2. waits ``SETTLE`` word cycles,
3. clears the 16 error counters,
4. waits ``CAL_CTRL.dwell`` word cycles,
5. writes the 16 error counts, each saturated to 8 bits, as four words at
   addresses ``4t + q`` (``q`` = 0 to 3). Word ``4t + q`` holds pins
   ``4q`` to ``4q+3`` of the group, pin ``4q`` in bits ``[7:0]``.

Every one of the 16 counts covers the same ``dwell`` words: the word complete
at the word edge at which the group takes the clear, and the ``dwell - 1``
words after it. At ratio 4, for example, a pin held high fails 4 bits a word,
so at dwell 1 every byte of the map reads 4.

It then reads the map back and, for each pin, finds the longest run of
consecutive taps whose count is at or below ``CAL_CTRL.threshold``. Of runs of
equal length the lowest wins. The pin's receive tap is loaded with the run's
centre, ``start + (length - 1) / 2`` rounded down. A pin with no such tap gets
tap 0 and sets its group's ``CAL_STATUS.failed`` bit. The group's ``busy`` bit
is 1 from the start until the last tap is loaded; ``done`` is then set. A start
of group ``k`` clears its ``done`` and ``failed`` bits.

A start of a group that is already busy is ignored. Core reset aborts a
calibration; the SRAM contents are not reset. While a group calibrates its
pins still receive and transmit.

Registers
---------

All registers are 32 bits at word-aligned byte addresses. Bits that are not
listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Side
     - Access
     - Fields (reset value)
   * - 0x000
     - ID
     - APB
     - RO
     - ``[31:16]`` 0x10B4, ``[15:8]`` revision 0x01, ``[7:0]`` TAPS
   * - 0x004
     - SCRATCH
     - APB
     - RW
     - ``[31:0]`` free (0)
   * - 0x008
     - STATUS
     - APB
     - RO
     - ``[0]`` core in reset, ``[7:4]`` calibration busy per group, ``[11:8]`` done per group. Busy and done pass separate synchronizers, so at a start or at the end of a sweep one read can show both or neither. CAL_STATUS gives the pair together.
   * - 0x010
     - MODE
     - core
     - RW
     - ``[0]`` DDR (1), ``[7:4]`` ratio R (10)
   * - 0x014
     - CAL_CTRL
     - core
     - RW
     - ``[3:0]`` start per group (write 1, reads 0), ``[15:8]`` threshold (0), ``[31:16]`` dwell in word cycles (64)
   * - 0x018
     - CAL_STATUS
     - core
     - RO
     - ``[3:0]`` busy, ``[7:4]`` done, ``[11:8]`` failed, per group (0)
   * - 0x01C
     - SETTLE
     - core
     - RW
     - ``[7:0]`` settle time in word cycles (8)
   * - 0x020
     - EYE_ADDR
     - core
     - RW
     - ``[8:0]`` word address, ``[13:12]`` group (0); at 64 taps or fewer bit 8 is ignored and reads 0
   * - 0x024
     - EYE_DATA
     - core
     - RO
     - the eye-map word at EYE_ADDR
   * - 0x100 + 4p
     - RX_TAP[p]
     - core
     - RW
     - ``[6:0]`` receive tap of pin ``p`` (0)
   * - 0x200 + 4p
     - TX_TAP[p]
     - core
     - RW
     - ``[6:0]`` transmit tap of pin ``p`` (0)
   * - 0x300 + 4p
     - PIN_STATUS[p]
     - core
     - RO, a write clears
     - ``[15:0]`` PRBS error count, ``[19:16]`` slip of pin ``p``; any write clears the count and ends without error

A MODE write with a ratio outside 4 to 10, or an odd ratio in DDR, ends with
PSLVERR and changes nothing. So does a tap write of ``TAPS`` or more, a write
with ``apb_pstrb`` other than ``4'b1111``, any access to an unlisted address,
and a write to a read-only register. A dwell of 0 is taken as 1 and a settle
time of 0 as 1; the registers read back what was written. A sequencer takes
the threshold, dwell and settle time when it starts, and a start takes the
threshold and dwell of the CAL_CTRL write that carries it. A MODE write that
changes the rate or the ratio restarts the word divider, so the words in flight
during it are lost; latency holds again from the third word edge after the
write completes on APB. A MODE write of the same values loses nothing.

EYE_ADDR's word address is cut to the macro's address width. Words above
``4 x TAPS - 1`` read whatever the SRAM holds. ``apb_pstrb`` is not checked on
reads.

Access timing
~~~~~~~~~~~~~

APB-side registers, and every access refused on the APB side (an unlisted
address, a write to a read-only register, a bad ``apb_pstrb``), answer with no
wait state. A core-side access is passed to the core over a four-phase request
and acknowledge and answers with wait states, usually two to four word cycles
plus four ``pclk`` cycles. The APB side leaves reset two ``pclk`` edges after
``presetn`` is released; a transfer whose setup phase falls in that window is
answered with wait states instead.

Where accesses meet
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - EYE_DATA read of a group that calibrates
     - PSLVERR, data 0. The SRAM's two ports never meet on one address.
   * - RX_TAP write to a pin of a group that calibrates
     - PSLVERR, tap unchanged
   * - RX_TAP write and fabric rx step in one word cycle, no calibration
     - the write wins, the step is dropped
   * - TX_TAP write and fabric tx step in one word cycle
     - the write wins, the step is dropped
   * - CAL_CTRL start and an RX_TAP write to that group
     - in the order the core takes them; APB accesses are taken one at a time, so a write after the start sees the group busy
   * - PIN_STATUS write and a calibration clear in one cycle
     - both clear the count
   * - core-side access while the core is in reset
     - PSLVERR, data 0, nothing changes
   * - core-side access pending when ``edge_rst_n`` is asserted
     - ends with PSLVERR; a write may or may not have reached the core before the reset, which then clears it. An access is pending until ``apb_pready`` rises, and one whose ``apb_pready`` is already high ends with its own response. The APB side sees the assertion at the second or third rising edge of ``pclk`` after it, so an access whose ``apb_pready`` rises before then can also end with its own response. Either way it ends exactly once, and a write is never performed after the reset.
   * - access pending when ``presetn`` is asserted
     - the access is abandoned; the core completes or drops the old request, see `Resets`_

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset asserted alone
     - What happens
   * - ``edge_rst_n``
     - Every core register takes its reset value: taps 0, slips 0, error counts 0, MODE to DDR ratio 10, calibration aborted. The word divider stops synchronously, so after at most two more pulses in the first three edge-clock cycles ``word_clk`` and ``word_clk_out`` stay low. At power-up with ``edge_rst_n`` asserted they can pulse on each of the first three rising edges of ``edge_clk``. ``pad_o`` is 0, ``pad_t`` is 1 and ``fab_rx_data`` is 0. The fabric ports take no words. Core-side APB accesses end with PSLVERR; APB-side registers work as usual. The SRAMs keep their contents.
   * - ``presetn``
     - The APB side returns to idle and SCRATCH to 0. STATUS keeps showing the core's state, including in the first ``pclk`` cycle after the release. The core keeps its configuration and traffic goes on. A core-side request that was pending is completed or dropped by the core. Until a round trip through the core's synchronizers shows that the old request and acknowledge are both low, new core-side accesses wait with ``apb_pready`` low; they then proceed as usual.

The outputs take their reset values as soon as ``edge_rst_n`` is asserted:
``fab_rx_data`` at once, ``pad_o`` and ``pad_t`` after the transmit line's
delay. Bits that were sampled while the core was in reset read 0 in the first
receive words after it.

After ``edge_rst_n`` is released the core leaves reset on the fourth rising
edge of ``edge_clk`` (the fifth, if the release comes close to the first), in
every group at once, so every pin has the same latency. The word-clock pulses
that follow an assertion therefore all come while the core is still in reset.
The first word edge comes five edge-clock cycles after the core leaves reset
and takes the words on ``fab_tx_data`` and ``fab_tx_t``, and the word cycle
that it starts lasts ``N`` edge-clock cycles. STATUS bit 0 reads 1 until the
release has passed the APB side's synchronizer; a core-side access that starts
before then ends with PSLVERR. After that, core-side accesses wait with
``apb_pready`` low until a round trip through the core's synchronizers shows
the old request and acknowledge both low, as after ``presetn``. An access in
the first ``pclk`` cycle after ``presetn`` is released is accepted and answered
as above.

Test mode
---------

With ``test_mode`` at 1 the word-clock gates pass ``edge_clk`` unchanged and
the reset synchronizers pass ``edge_rst_n`` and ``presetn`` straight through,
so shifting never resets the bank. ``scan_en`` at 1 shifts the chains. Chains
hold flops of one clock domain each: the edge and word domains share chains,
``pclk`` has its own.

Group ports
-----------

``iob_group`` has 16 pins. Its pad-side, fabric-side and test ports are the
bank's, 16 pins wide and in the same bit order, plus the ports below. All of
them are timed on ``edge_clk`` or the group's own word clock, which it makes
from ``edge_clk`` and ``word_phase``.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Function
   * - ``core_rst_n``
     - in
     - 1
     - south
     - synchronized core reset, released on an edge-clock edge
   * - ``word_phase``
     - in
     - 1
     - south
     - sampled as 1 at the edge-clock edge one cycle before each word edge, 0 at the others
   * - ``cal_active``
     - in
     - 1
     - south
     - the group calibrates: fabric rx steps are ignored
   * - ``cal_tap_wr``
     - in
     - 1
     - south
     - load ``cal_tap`` into receive taps
   * - ``cal_tap_all``
     - in
     - 1
     - south
     - 1: all 16 pins, 0: pin ``cal_tap_pin``
   * - ``cal_tap_pin``
     - in
     - 4
     - south
     - pin for a single load
   * - ``cal_tap``
     - in
     - 7
     - south
     - tap value
   * - ``cal_err_clear``
     - in
     - 1
     - south
     - clear all 16 error counts
   * - ``cal_err_hold``
     - in
     - 1
     - south
     - while 1, all 16 error counts keep their value; a clear still acts
   * - ``cal_err_sel``
     - in
     - 2
     - south
     - selects pins ``4q`` to ``4q+3``
   * - ``cal_err_word``
     - out
     - 32
     - south
     - their counts saturated to 8 bits, registered, one word cycle after ``cal_err_sel``
   * - ``cfg_ddr``, ``cfg_ratio``
     - in
     - 1, 4
     - north
     - rate and ratio, held between MODE writes
   * - ``cfg_tap_wr``
     - in
     - 1
     - north
     - APB tap write
   * - ``cfg_tap_tx``
     - in
     - 1
     - north
     - 1: transmit tap, 0: receive tap
   * - ``cfg_tap_pin``
     - in
     - 4
     - north
     - pin
   * - ``cfg_tap``
     - in
     - 7
     - north
     - tap value
   * - ``cfg_err_clear``
     - in
     - 1
     - north
     - clear the error count of pin ``cfg_stat_pin``
   * - ``cfg_stat_pin``
     - in
     - 4
     - north
     - pin whose status is read
   * - ``stat_rx_tap``, ``stat_tx_tap``
     - out
     - 7 each
     - north
     - taps of that pin, registered
   * - ``stat_slip``
     - out
     - 4
     - north
     - slip of that pin, registered
   * - ``stat_errors``
     - out
     - 16
     - north
     - error count of that pin, registered

The strobes ``cal_tap_wr``, ``cal_err_clear``, ``cfg_tap_wr`` and
``cfg_err_clear`` last one word cycle. The other ``cal_*`` and ``cfg_*`` inputs
are levels that are valid with their strobe or held between MODE writes. All of
them are sampled at the group's word edge, which coincides with the bank's.
