Design review
=============

The plan was reviewed before any design work by working concrete cases
through it by hand, and nothing was run. Rows R1 to R11 are the faults found
in the first plan, and rows S1 to S6 those found when the fixed plan was
worked through again. Every fix is in ``doc/spec.rst`` and
``doc/interface.rst``. The last column names the test or run that must show
the fault gone, with the run that showed it or, where nothing has run yet,
the word open.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A chain of mux2 cells delays a falling edge 0.44 ns more than a rising
       one at every tap at ss. An isolated 5.556 ns PRBS bit vanishes near
       tap 13, so calibration centres every pin in the first dozen taps and
       transmit taps above 13 delete bits. STA at tap 0 and a zero-delay
       bench both miss it.
     - high
     - Each tap is a pair of inverting mux2i stages in a folded line, so both
       edges pass the same transitions. About 0.14 ns a tap at ff and 0.5 ns
       at ss. The settle time covers the whole line.
     - ``make check-delay-line-sta``: rise and fall through taps 0, 16 and
       31 of all 48 lines on the routed group, at most 0.250 ns of
       distortion at ss and 0.062 ns at ff against a 1.389 ns bound;
       ``make check-delay-line-sim``: an isolated 1 and 0 through tap 31 of
       every line with the routed group's SDF, narrowest pulse 5.336 ns of
       5.556 ns at ss and 5.506 ns at ff (run ``g7``)
   * - R2
     - The pad split (0.5 ns top wire, 2.76 ns in the group) left out pad
       wires of slices over an SRAM that detour 0.9 to 1.4 mm (0.8 to 1.1 ns
       at ss), up to 0.35 ns between a group's I/O registers and the bank
       mean, and about 0.3 ns of derates. A group that met its own budget
       failed flat by up to 1 ns.
     - high
     - SRAMs centred under their groups, so every slice is within about
       240 um of a corridor. The budget is 0.8 ns of top wire, 0.15 ns of
       offset and 3.0 ns outside the group. All I/O registers within 0.15 ns
       of one arrival.
     - Flat timing across both levels at ss and ff on every pad port, and the
       clock report for the I/O registers: the I/O registers of all four
       groups lie within 0.105 ns of ``T`` at ss and 0.034 ns at ff, and
       flat pad timing passes with +0.024 ns of setup at ss and +0.158 ns
       of hold at ff (run ``r32``). ``make check-pad-wires`` holds the top's
       part of every pad path to 0.8 ns: at most 0.727 ns at ss (run
       ``r43``). Closed
   * - R3
     - At DDR ratio 4 a transmit word taken at W1 by the fabric register, W2
       by the group and W3 by the serializer's word register loads one edge
       cycle later and leaves one more later, about 4.1 word cycles, against
       3.2 at SDR ratio 10. Receive varies with the ratio the same way.
     - high
     - The group's input register is also the serializer's word register,
       and the shift register loads on the edge-clock edge before a word
       edge, so bit 0 leaves on a word edge at every ratio and transmit
       latency is 3 word cycles everywhere. Receive is settled by R7.
     - Bench run ``latency`` at every ratio, SDR and DDR, and every other
       run print 3 transmit cycles; the transmit goals pass in the bank's
       sign-off (run ``r36e``)
   * - R4
     - The last stage of the ``edge_rst_n`` synchronizer becomes a scan
       flop. A 0 shifted into it clears every resettable flop, and the flush
       reads back reset values. ``presetn`` does the same to the APB side.
     - high
     - ``iob_reset_sync`` passes the reset port through when ``test_mode``
       is 1, the shift constraints fix ``test_mode`` by case analysis, and
       the reset crossings have their own entries in each mode.
     - ``make check-scan``: the group's eight stitched chains return a 0011
       pattern and a walking one after exactly 261 cycles with ``core_rst_n``
       held, and no flop is unknown (run ``scan1``). ``make
       check-scan-bank``: the top's ten chains (nine of 341 or 342 edge and
       word flops, one of 137 ``pclk`` flops) do the same with both resets
       held
   * - R5
     - ``presetn`` asserted 25 ns after a tap-write request clears the held
       value while the core's synchronizer is still taking the request, and
       the core loads tap 0 or a mix. With ``edge_rst_n`` alone a pending
       request survives, and the core applies a write that APB reported as
       failed. A toggle handshake would replay the last write after a reset.
     - medium
     - Four-phase request and acknowledge on every bridge, held data with a
       load enable and no reset. The APB side gives up its request while the
       core is in reset and raises a new one only after the synchronized
       acknowledge is low.
     - Bench run ``resets``: core reset alone against a pending TX_TAP write
       at six offsets and a pending EYE_DATA read at four, a 1 ns core reset
       against a pending TX_TAP write at eight edge-clock phases, a core
       reset against a pending access at 16 ``pclk`` phases, APB reset alone
       against pending reads and writes, then an access in the first cycle
       after each release; STATUS in the first cycle after a ``presetn``
       pulse while ``edge_rst_n`` is held asserted (run ``r36e``)
   * - R6
     - A 4-bit tristate word shifted over 10 data bits runs out after 4, and
       ``pad_t`` takes the fill value, so a pin set to release a shared bus
       drives it for 6 bits of every 10.
     - medium
     - Tristate bit ``i`` covers data bits ``floor(i R / 4)`` to
       ``floor((i+1) R / 4) - 1`` at every ratio, expanded by the serializer,
       so ``pad_t`` changes only on bit boundaries. The delay of ``pad_t`` is
       settled by S1.
     - Bench run ``turnaround`` at SDR ratio 6 and DDR ratio 10, checking
       ``pad_t`` against the mapping at the pin (run ``bench1``)
   * - R7
     - Counted from the last bit captured, a slip of R-1 at DDR ratio 10
       leaves the word's last bit 66.7 ns old at the word edge, more than a
       word cycle, so pins with different slips report latencies a cycle
       apart.
     - medium
     - The window is taken from the freshest bits, so slips 0 to R-1
       complete at the same word edge and every pin delivers its word at the
       same fabric edge. Counted from the last bit captured, as the
       requirements define it, receive latency is 2 + (2 + s)/R word cycles
       in SDR and 2 + (3 + s)/R in DDR, 2.20 to 3.50, within the bound of 4
       but not the same on every pin and ratio. Only a per-pin FIFO could
       equalize it, which the requirements rule out, so the spread stands as
       a listed miss.
     - Bench runs ``latency`` (pin ``p`` at slip ``p mod R`` at every ratio)
       and ``slip``: 2.20 to 3.50 word cycles, none over 4; the bank's goal
       on the spread stays open in ``signoff/pending`` (run ``r36e``)
   * - R8
     - The APB bus, about 88 wires, was to run from the north-edge pins to
       registers in the south tier through one 20 um channel of 64 vertical
       tracks, shared with the word-clock trunk.
     - medium
     - ``iob_apb_regs`` and the APB side of the bridge sit in the north tier
       under the APB pins, and channels are 25 um. Only the core-side bus
       crosses to the south tier.
     - Bank placement with the APB block in the north tier (run ``b2``); the
       bank's global route leaves 25 to 31 units of overflow, at most 3 in
       a gcell, under the second SRAM and at the groups' north edges, and
       none in the channels (run ``b5``)
   * - R9
     - Any ``TAPS`` above 64 needs the 512x32 macro, 683.1 um wide, which
       leaves 17 um beside it in a 700 um column, and ``TAPS`` is set only
       after the first synthesis.
     - medium
     - The floorplan follows ``TAPS``. Up to 64 taps the 256x32 macro in R0,
       above that the 512x32 macro in R90, a south tier of about 720 um and
       groups of about 800 x 385 um.
     - ``TAPS`` is 32, so the 256x32 macro in R0 serves and the variant is
       not needed; the floorplan script derives the tiers from the macros'
       sizes (run ``b2``)
   * - R10
     - APB receive-tap writes were not blocked during calibration. A write
       during one tap's dwell puts errors in the map, splits the true run and
       costs the pin half its margin.
     - low
     - Such writes end with PSLVERR, and ``doc/interface.rst`` states the
       priority of a sequencer load, an APB write and a fabric step on one
       tap register.
     - Bench run ``calibration``: an RX_TAP write and an EYE_DATA read to a
       calibrating group end with PSLVERR and fabric steps are ignored (run
       ``bench1``)
   * - R11
     - The SRAM read window was given as about 13 ns. With ``-edges {1 2 5}``
       the word clock falls at 5.556 ns and rises at 22.222 ns, which gives
       16.7 ns at divide by 2.
     - low
     - Corrected, and derived from the clock edges in the specification.
     - ``make check-sram-read``: setup of every read path of the four SRAMs
       at ss, an estimate on the typical-only view derated by 10%; +7.51 ns
       at worst on the routed bank (run ``chk8``)
   * - S1
     - ``pad_t`` bypasses the transmit delay line. At transmit tap 40 (about
       20 ns at ss, 3.6 DDR bits) the driver turns off before the last bits
       reach the pin, and turns on with 20 ns of old data.
     - high
     - A third delay line, set by the transmit tap, carries ``pad_t``.
     - Bench run ``turnaround``: at transmit taps up to the last, with the
       delay-cell model on, every ``pad_o`` and ``pad_t`` change lands at the
       edge plus the same tap delay (run ``bench1``)
   * - S2
     - An all-zero stream satisfies ``x^7 + x^6 + 1``, so a line held low
       checks error-free and calibration can centre on a false run.
     - medium
     - The checker also counts a bit that ends a run of seven zeros, which
       PRBS-7 never holds.
     - Bench runs ``prbs`` and ``calibration``: a pin held low counts errors
       and fails its calibration (run ``bench1``)
   * - S3
     - After ``presetn`` alone, at divide by 10, an old acknowledge still in
       the APB side's synchronizer can complete a new access that the core
       never took.
     - medium
     - After ``presetn`` a drain request crosses to the core, which echoes it
       only when its request and acknowledge are low and nothing is pending.
       New accesses wait for the echo.
     - Bench run ``resets``: APB reset alone at divide by 5 and by 10 against
       pending core reads and writes; the first access after the release
       returns its own value (run ``bench1``)
   * - S4
     - An asynchronous reset of a clock-gate enable inside the latch's setup
       window can give a runt word-clock pulse to the running fabric and the
       SRAMs.
     - high
     - The divider and the gate-enable registers have no asynchronous reset
       and are cleared synchronously by a copy of the core reset on
       ``edge_clk``.
     - Bench run ``resets`` asserts core reset at several edge-clock offsets
       and checks the word clock (run ``bench1``); the gating checks pass at
       ss, tt and ff in the group's sign-off, and the bank's setup and hold,
       which time the gate's enable, pass in both modes at ss, tt and ff in
       its sign-off and flat (run ``r32``). Closed
   * - S5
     - ``word_clk_out`` has no defined phase against the registers that the
       fabric budgets count from, so ``fab_tx_data`` could be taken a cycle
       early or ``fab_rx_data`` miss hold in the fabric.
     - medium
     - The specification places its edge at the port within 0.3 ns of the
       fabric port registers' mean arrival at ss and ff, and the flow aims
       it 0.2 ns after that mean at ss.
     - The ``word_clk_out`` entry of the clock report: 0.262 ns after the
       fabric port registers' mean at ss and 0.090 ns at ff, and shift-mode
       hold, the port's output hold among it, passes in the bank's sign-off
       (worst +0.046 ns at ff, at ``word_clk_out``) and flat (worst
       +0.066 ns at ff), run ``r32``. Closed
   * - S6
     - Case analysis on the tap registers removes their step logic and scan
       paths from timing, and a hold miss there breaks a chain in silicon.
     - medium
     - Case analysis moved to the select pins of the delay cells.
     - Setup and hold in both modes at ss and ff, with the tap registers'
       paths timed: the group signs off in both modes at ss, tt and ff, the
       bank's setup and hold pass in its sign-off, and flat timing passes in
       both modes at ss and ff (run ``r32``: group +0.054 ns and +0.084 ns,
       bank +0.032 ns and +0.046 ns, flat +0.024 ns and +0.066 ns). Closed
