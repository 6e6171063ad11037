"""Bit-level reference model of the I/O bank."""

# Word edges from a completed receive word to the fabric edge, and from the
# fabric edge to the first bit out
RX_LATENCY = 2
TX_LATENCY = 3

RATIOS = range(4, 11)
TRISTATE_BITS = 4
GROUP_PINS = 16
ERROR_COUNT_MAX = 0xFFFF
EYE_COUNT_MAX = 0xFF


def _check_ratio(ratio):
    if ratio not in RATIOS:
        raise ValueError(f"ratio {ratio} is outside 4 to 10")


def prbs7_bits(count, state=0x7F):
    """PRBS-7 bits in wire order.

    The state holds the seven bits before the stream, the latest in bit 0.
    """
    if not 0 < state <= 0x7F:
        raise ValueError("PRBS-7 state must be a nonzero 7-bit value")
    bits = []
    for _ in range(count):
        bit = ((state >> 6) ^ (state >> 5)) & 1
        state = ((state << 1) | bit) & 0x7F
        bits.append(bit)
    return bits


def prbs7_errors(bits, history=(0,) * 7):
    """PRBS-7 error count of a received stream, saturated to 16 bits.

    The history holds the seven bits received before the stream, oldest first,
    and takes part in both the prediction and the zero-run rule.
    """
    if len(history) != 7:
        raise ValueError("history must hold seven bits")
    stream = list(history) + list(bits)
    errors = 0
    for n in range(7, len(stream)):
        bit = stream[n]
        predicted = stream[n - 7] ^ stream[n - 6]

        # A seventh zero in a row counts even when predicted, because a line
        # held low predicts itself.
        zero_run = bit == 0 and not any(stream[n - 6:n])

        if bit != predicted or zero_run:
            errors += 1
    return min(errors, ERROR_COUNT_MAX)


def tristate_bits(t_word, ratio):
    """Per-bit tristate values of one word, bit 0 first."""
    _check_ratio(ratio)
    values = []
    for i in range(TRISTATE_BITS):
        first = i * ratio // TRISTATE_BITS
        end = (i + 1) * ratio // TRISTATE_BITS
        values += [(t_word >> i) & 1] * (end - first)
    return values


def tx_stream(words, t_words, ratio):
    """pad_o and pad_t bit streams for a sequence of fabric words."""
    _check_ratio(ratio)
    if len(words) != len(t_words):
        raise ValueError("every word needs its tristate word")
    pad_o = []
    pad_t = []
    for word, t_word in zip(words, t_words):
        pad_o += [(word >> j) & 1 for j in range(ratio)]
        pad_t += tristate_bits(t_word, ratio)
    return pad_o, pad_t


def rx_words(bits, ratio, slip, phase):
    """Receive words of a bit stream, one for every word edge.

    With slip 0 word k starts at bit phase + k * ratio, and slip s starts every
    window s bits earlier. Bits from before the stream read 0.
    """
    _check_ratio(ratio)
    if not 0 <= slip < ratio:
        raise ValueError(f"slip {slip} is outside 0 to {ratio - 1}")
    if not 0 <= phase < ratio:
        raise ValueError(f"phase {phase} is outside 0 to {ratio - 1}")
    words = []
    start = phase - slip
    while start + ratio <= len(bits):
        word = 0
        for j in range(ratio):
            if start + j >= 0:
                word |= bits[start + j] << j
        words.append(word)
        start += ratio
    return words


def rx_latency_cycles(ratio, ddr, slip):
    """Receive latency in word cycles, from the capture of a word's last bit to the fabric edge.

    The last bit is captured 2 + slip edge-clock cycles before the word edge
    that completes the word in SDR, and 1.5 + slip / 2 in DDR, where the
    falling-edge register takes it. A word cycle is R edge-clock cycles in SDR
    and R / 2 in DDR.
    """
    _check_ratio(ratio)
    if ddr and ratio % 2:
        raise ValueError(f"DDR ratio {ratio} is odd")
    if not 0 <= slip < ratio:
        raise ValueError(f"slip {slip} is outside 0 to {ratio - 1}")
    steps = ratio // 2 if ddr else ratio
    captured_before = (3 + slip) / 2 if ddr else 2 + slip
    return RX_LATENCY + captured_before / steps


def eye_errors(skew_ns, tap_ns, bit_ns, window_ns, taps):
    """For each tap, whether its sampling point lies in the transition window.

    A point exactly on the edge of the window samples cleanly.
    """
    half_window = window_ns / 2
    errors = []
    for tap in range(taps):
        point = (skew_ns + (tap + 1) * tap_ns) % bit_ns
        errors.append(min(point, bit_ns - point) < half_window)
    return errors


def calibrate(counts, threshold):
    """Centre tap and failed flag of every pin, from counts[tap][pin]."""
    if not counts:
        raise ValueError("the eye map has no taps")
    pins = len(counts[0])
    for row in counts:
        if len(row) != pins:
            raise ValueError("every tap needs a count for every pin")
        if any(not 0 <= count <= EYE_COUNT_MAX for count in row):
            raise ValueError("eye-map counts are 8 bits")

    centres = []
    failed = []
    for pin in range(pins):
        best_start = 0
        best_length = 0
        run_start = None

        # Only a longer run replaces the best, so the lowest of equal runs wins.
        for tap in range(len(counts) + 1):
            is_open = tap < len(counts) and counts[tap][pin] <= threshold
            if is_open and run_start is None:
                run_start = tap
            elif not is_open and run_start is not None:
                if tap - run_start > best_length:
                    best_start = run_start
                    best_length = tap - run_start
                run_start = None

        if best_length:
            centres.append(best_start + (best_length - 1) // 2)
            failed.append(False)
        else:
            centres.append(0)
            failed.append(True)
    return centres, failed


def eye_map_words(counts):
    """Eye-map SRAM words of one group, listed by address (4 * tap + quad)."""
    words = []
    for row in counts:
        if len(row) != GROUP_PINS:
            raise ValueError(f"a group has {GROUP_PINS} pins")
        for quad in range(GROUP_PINS // 4):
            word = 0
            for lane in range(4):
                count = row[4 * quad + lane]
                if not 0 <= count <= EYE_COUNT_MAX:
                    raise ValueError("eye-map counts are 8 bits")
                word |= count << (8 * lane)
            words.append(word)
    return words
