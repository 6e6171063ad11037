"""Tests of the bank reference model."""

import random
from pathlib import Path

import pytest

import iob_model as model

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"


def state_history(state):
    return tuple((state >> (6 - i)) & 1 for i in range(7))


def pack_bits(words, ratio):
    bits = []
    for word in words:
        bits += [(word >> j) & 1 for j in range(ratio)]
    return bits


# PRBS-7 generator

def test_prbs7_first_bits():
    assert model.prbs7_bits(8) == [0, 0, 0, 0, 0, 0, 1, 0]


def test_prbs7_period():
    bits = model.prbs7_bits(3 * 127)
    assert bits[127:] == bits[:-127]
    assert sum(bits[:127]) == 64

    # Every nonzero window once a period
    cycle = bits[:127] + bits[:6]
    windows = {tuple(cycle[n:n + 7]) for n in range(127)}
    assert len(windows) == 127
    assert (0,) * 7 not in windows


def test_prbs7_recurrence():
    bits = model.prbs7_bits(300, state=0x35)
    stream = list(state_history(0x35)) + bits
    for n in range(7, len(stream)):
        assert stream[n] == stream[n - 7] ^ stream[n - 6]


def test_prbs7_rejects_zero_state():
    with pytest.raises(ValueError):
        model.prbs7_bits(10, state=0)


# PRBS-7 checker

@pytest.mark.parametrize("state", [0x7F, 0x01, 0x40, 0x5A])
def test_clean_stream_has_no_errors(state):
    bits = model.prbs7_bits(1000, state)
    assert model.prbs7_errors(bits, state_history(state)) == 0


def test_clean_stream_after_reset_history():
    bits = model.prbs7_bits(500)
    assert model.prbs7_errors(bits[7:], tuple(bits[:7])) == 0


def test_single_error_counts_three():
    bits = model.prbs7_bits(200)
    history = tuple(bits[:7])
    stream = bits[7:]
    position = next(n for n in range(50, 150) if stream[n] == 0)
    stream[position] = 1
    assert model.prbs7_errors(stream, history) == 3


def test_spaced_errors():
    bits = model.prbs7_bits(2000)
    history = tuple(bits[:7])
    stream = bits[7:]

    # Turn zeros into ones so that no new zero run appears
    flipped = 0
    position = 20
    while position < len(stream) - 10:
        if stream[position] == 0:
            stream[position] = 1
            flipped += 1
            position += 8
        else:
            position += 1
    assert flipped > 100
    assert model.prbs7_errors(stream, history) == 3 * flipped


def test_error_at_end_of_stream():
    bits = model.prbs7_bits(100)
    history = tuple(bits[:7])
    stream = bits[7:]
    stream[-1] ^= 1
    assert model.prbs7_errors(stream, history) == 1


def test_zero_run_after_reset():
    assert model.prbs7_errors([0] * 100) == 100


def test_zero_run_after_ones():
    # Bit 6 is a prediction error and ends the first run of seven, so it counts once
    assert model.prbs7_errors([0] * 100, (1,) * 7) == 94


def test_line_held_high():
    assert model.prbs7_errors([1] * 100, (1,) * 7) == 100


def test_error_count_saturates():
    assert model.prbs7_errors([0] * 70000) == 0xFFFF


def test_clean_stream_through_slipped_words():
    ratio = 10
    bits = model.prbs7_bits(2000)
    for slip in range(ratio):
        words = model.rx_words(bits, ratio, slip, phase=3)
        received = pack_bits(words[1:], ratio)
        assert model.prbs7_errors(received[7:], tuple(received[:7])) == 0


# Tristate mapping

@pytest.mark.parametrize("ratio", model.RATIOS)
def test_tristate_covers_every_bit_once(ratio):
    owners = []
    for i in range(4):
        values = model.tristate_bits(1 << i, ratio)
        assert len(values) == ratio
        owners.append([j for j, value in enumerate(values) if value])
        assert owners[i] == list(range(i * ratio // 4, (i + 1) * ratio // 4))
    covered = sorted(j for bits in owners for j in bits)
    assert covered == list(range(ratio))
    assert model.tristate_bits(0xF, ratio) == [1] * ratio
    assert model.tristate_bits(0x0, ratio) == [0] * ratio


def test_tristate_ratio_10_example():
    assert model.tristate_bits(0b0001, 10) == [1, 1, 0, 0, 0, 0, 0, 0, 0, 0]
    assert model.tristate_bits(0b0010, 10) == [0, 0, 1, 1, 1, 0, 0, 0, 0, 0]
    assert model.tristate_bits(0b0100, 10) == [0, 0, 0, 0, 0, 1, 1, 0, 0, 0]
    assert model.tristate_bits(0b1000, 10) == [0, 0, 0, 0, 0, 0, 0, 1, 1, 1]


def test_tristate_ratio_4_and_6():
    assert model.tristate_bits(0b0101, 4) == [1, 0, 1, 0]
    assert model.tristate_bits(0b0110, 6) == [0, 1, 1, 1, 0, 0]


def test_tristate_rejects_bad_ratio():
    for ratio in (3, 11):
        with pytest.raises(ValueError):
            model.tristate_bits(0, ratio)


# Transmit stream

def test_tx_stream_order():
    pad_o, pad_t = model.tx_stream([0b0000000011, 0x3FF], [0b0010, 0b1000], 10)
    assert pad_o == [1, 1, 0, 0, 0, 0, 0, 0, 0, 0] + [1] * 10
    assert pad_t == [0, 0, 1, 1, 1, 0, 0, 0, 0, 0] + [0] * 7 + [1] * 3


def test_tx_stream_ignores_upper_bits():
    pad_o, pad_t = model.tx_stream([0x3F0], [0], 4)
    assert pad_o == [0, 0, 0, 0]
    assert pad_t == [0, 0, 0, 0]


def test_tx_stream_needs_tristate_words():
    with pytest.raises(ValueError):
        model.tx_stream([1, 2], [0], 4)


# Receive window and round trip

def test_slip_moves_window_back():
    bits = [1, 0, 0, 0, 0, 0, 0, 0]
    assert model.rx_words(bits, 4, slip=0, phase=0) == [0b0001, 0]
    assert model.rx_words(bits, 4, slip=1, phase=0) == [0b0010, 0]
    assert model.rx_words(bits, 4, slip=3, phase=0) == [0b1000, 0]
    assert model.rx_words(bits, 4, slip=1, phase=1) == [0b0001, 0]


def test_rx_drops_incomplete_last_word():
    assert model.rx_words([1] * 9, 4, slip=0, phase=0) == [0xF, 0xF]
    assert model.rx_words([1] * 9, 4, slip=0, phase=2) == [0xF]


def test_rx_rejects_bad_slip_and_phase():
    with pytest.raises(ValueError):
        model.rx_words([0] * 20, 4, slip=4, phase=0)
    with pytest.raises(ValueError):
        model.rx_words([0] * 20, 4, slip=0, phase=4)


@pytest.mark.parametrize("ratio", model.RATIOS)
def test_round_trip_every_slip(ratio):
    generator = random.Random(ratio)
    mask = (1 << ratio) - 1
    words = [generator.getrandbits(10) for _ in range(40)]
    t_words = [generator.getrandbits(4) for _ in range(40)]
    expected = [word & mask for word in words]
    t_expected = []
    for t_word in t_words:
        values = model.tristate_bits(t_word, ratio)
        t_expected.append(sum(value << j for j, value in enumerate(values)))
    pad_o, pad_t = model.tx_stream(words, t_words, ratio)
    assert len(pad_o) == len(pad_t) == 40 * ratio

    for phase in range(ratio):
        for slip in range(ratio):
            delay = (phase - slip) % ratio
            line = [generator.getrandbits(1) for _ in range(delay)] + pad_o
            received = model.rx_words(line, ratio, slip, phase)

            # A window moved back past the word edge takes the word one cycle later
            lag = 1 if slip > phase else 0
            assert len(received) == len(words) + lag
            assert received[lag:] == expected

            t_line = [0] * delay + pad_t
            assert model.rx_words(t_line, ratio, slip, phase)[lag:] == t_expected


@pytest.mark.parametrize("ratio", [4, 7, 10])
def test_wrong_slip_misaligns(ratio):
    generator = random.Random(100 + ratio)
    words = [generator.getrandbits(ratio) for _ in range(30)]
    pad_o, _ = model.tx_stream(words, [0] * len(words), ratio)
    for slip in range(1, ratio):
        received = model.rx_words(pad_o, ratio, slip, phase=0)
        assert received[1:] != words


def test_latencies():
    assert model.RX_LATENCY == 2
    assert model.TX_LATENCY == 3


# Receive latency from the last bit captured

MODES = [(ratio, False) for ratio in model.RATIOS] + [(ratio, True) for ratio in (4, 6, 8, 10)]


@pytest.mark.parametrize("ratio, ddr, slip, cycles", [
    (10, False, 0, 2.20),
    (4, True, 0, 2.75),
    (10, True, 8, 3.10),
    (10, True, 9, 3.20),
    (4, False, 3, 3.25),
    (4, True, 3, 3.50),
])
def test_rx_latency_cycles(ratio, ddr, slip, cycles):
    assert model.rx_latency_cycles(ratio, ddr, slip) == pytest.approx(cycles)


def test_rx_latency_range():
    cycles = {}
    for ratio, ddr in MODES:
        for slip in range(ratio):
            cycles[(ratio, ddr, slip)] = model.rx_latency_cycles(ratio, ddr, slip)
    assert min(cycles, key=cycles.get) == (10, False, 0)
    assert max(cycles, key=cycles.get) == (4, True, 3)
    assert min(cycles.values()) == pytest.approx(2.20)
    assert max(cycles.values()) == pytest.approx(3.50)


@pytest.mark.parametrize("ratio, ddr", MODES)
def test_rx_latency_last_slip(ratio, ddr):
    steps = ratio // 2 if ddr else ratio
    cycles = model.rx_latency_cycles(ratio, ddr, ratio - 1)
    assert cycles == pytest.approx(model.RX_LATENCY + 1 + 1 / steps)


def test_rx_latency_rejects_bad_mode():
    with pytest.raises(ValueError):
        model.rx_latency_cycles(5, True, 0)
    with pytest.raises(ValueError):
        model.rx_latency_cycles(6, False, 6)


# Eye model

def test_eye_errors_on_boundaries():
    errors = model.eye_errors(0.0, 0.5, 5.0, 1.0, 64)
    assert [tap for tap, error in enumerate(errors) if error] == [9, 19, 29, 39, 49, 59]


def test_eye_errors_with_skew():
    errors = model.eye_errors(0.25, 0.5, 5.0, 1.0, 64)
    closed = [tap for tap, error in enumerate(errors) if error]
    assert closed == [8, 9, 18, 19, 28, 29, 38, 39, 48, 49, 58, 59]
    assert model.eye_errors(5.25, 0.5, 5.0, 1.0, 64) == errors
    assert model.eye_errors(-4.75, 0.5, 5.0, 1.0, 64) == errors


def test_eye_to_calibration():
    pins = [model.eye_errors(0.25, 0.5, 5.0, 1.0, 64) for _ in range(16)]
    pins[5] = model.eye_errors(0.0, 0.5, 5.0, 1.0, 64)
    counts = [[255 if pins[pin][tap] else 0 for pin in range(16)] for tap in range(64)]
    centres, failed = model.calibrate(counts, 0)
    assert centres == [3] * 5 + [4] + [3] * 10
    assert not any(failed)


def test_eye_fully_closed():
    errors = model.eye_errors(0.0, 0.14, 5.556, 6.0, 64)
    assert all(errors)


# Calibration

def read_case(path):
    case = {"counts": []}
    for line in path.read_text().splitlines():
        fields = line.split()
        if not fields or fields[0].startswith("#"):
            continue
        if fields[0] == "threshold":
            case["threshold"] = int(fields[1])
        elif fields[0] == "centre":
            case["centres"] = [int(value) for value in fields[1:]]
        elif fields[0] == "failed":
            case["failed"] = [value == "1" for value in fields[1:]]
        elif fields[0] == "tap":
            assert int(fields[1]) == len(case["counts"])
            case["counts"].append([int(value) for value in fields[2:]])
        else:
            raise ValueError(f"{path.name}: unknown line {line!r}")
    return case


CASE_FILES = sorted(CASES.glob("calibration_*.txt"))


def test_calibration_cases_exist():
    assert len(CASE_FILES) >= 3


@pytest.mark.parametrize("path", CASE_FILES, ids=lambda path: path.stem)
def test_calibration_case(path):
    case = read_case(path)
    assert len(case["counts"]) in (32, 64, 128)
    centres, failed = model.calibrate(case["counts"], case["threshold"])
    assert centres == case["centres"]
    assert failed == case["failed"]


def test_calibration_tie_goes_low():
    counts = [[0 if tap in (2, 3, 6, 7) else 9] for tap in range(10)]
    assert model.calibrate(counts, 0) == ([2], [False])


def test_calibration_rejects_wide_counts():
    with pytest.raises(ValueError):
        model.calibrate([[256]], 0)


# Eye map packing

def test_eye_map_words():
    counts = [[(16 * tap + pin) & 0xFF for pin in range(16)] for tap in range(64)]
    words = model.eye_map_words(counts)
    assert len(words) == 256
    assert words[0:4] == [0x03020100, 0x07060504, 0x0B0A0908, 0x0F0E0D0C]
    assert words[4] == 0x13121110
    assert words[4 * 63 + 3] == 0xFFFEFDFC
    for tap in range(64):
        for quad in range(4):
            word = words[4 * tap + quad]
            for lane in range(4):
                assert (word >> (8 * lane)) & 0xFF == counts[tap][4 * quad + lane]


def test_eye_map_rejects_bad_rows():
    with pytest.raises(ValueError):
        model.eye_map_words([[0] * 15])
    with pytest.raises(ValueError):
        model.eye_map_words([[0] * 15 + [300]])
