#!/usr/bin/env python3
"""Write tests/cases/bench_eyes.hex, each pin's eye and its expected calibration.

The case follows TAPS in rtl/iob_pkg.sv, so run it again when TAPS changes.
"""

import random
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
sys.path.insert(0, str(ROOT / "model"))

import iob_model as model  # noqa: E402

# The delay grid of tb/iob_delay_cell_model.sv, as GRID_STEPS in
# tb/iob_tb_pkg.sv: each delay cell is one step, a tap is two.
GRID_STEPS = 20
PERIOD_NS = 11.111
STEP_NS = PERIOD_NS / 2 / GRID_STEPS

# Calibration settings of the run
THRESHOLD = 1
DWELL = 5
SETTLE = 5

PINS = 64
EYE, RANDOM, LOW = 0, 1, 2
RANDOM_PIN = 9
LOW_PIN = 37


def taps_of_package():
    text = (ROOT / "rtl" / "iob_pkg.sv").read_text()
    return int(re.search(r"localparam int TAPS = (\d+);", text).group(1))


def bad_taps(kind, start, width, taps):
    """Taps whose sampling point falls in the pin's transition window.

    The window opens start steps after each edge and lasts width steps. Tap t
    samples the pad 2t + 1.5 steps before the edge, so the model's skew is
    the window centre less half a step.
    """
    if kind == LOW:
        return [True] * taps
    if kind == RANDOM:
        width_ns = (GRID_STEPS + 1) * STEP_NS
    else:
        width_ns = width * STEP_NS
    skew_ns = (start + width / 2 - 0.5) * STEP_NS
    modelled = model.eye_errors(skew_ns, 2 * STEP_NS, GRID_STEPS * STEP_NS, width_ns, taps)

    # The same sampling on the bench's own grid
    if kind == EYE:
        for tap in range(taps):
            position = (-(2 * tap + 1.5) - start) % GRID_STEPS
            assert modelled[tap] == (position < width), (start, width, tap)
    return modelled


def main():
    taps = taps_of_package()
    rng = random.Random(7)
    lines = [f"// {taps} taps, {GRID_STEPS} grid steps a half period, threshold {THRESHOLD}"]
    pins = []
    for pin in range(PINS):
        kind = EYE
        if pin == RANDOM_PIN:
            kind = RANDOM
        elif pin == LOW_PIN:
            kind = LOW
        start = rng.randrange(GRID_STEPS)
        width = rng.randrange(3, 10) if kind == EYE else GRID_STEPS
        pins.append((kind, start, width, bad_taps(kind, start, width, taps)))

    for group in range(4):
        members = pins[16 * group:16 * group + 16]
        counts = [[255 if bad[tap] else 0 for (_, _, _, bad) in members] for tap in range(taps)]
        centres, failed = model.calibrate(counts, THRESHOLD)
        for lane, (kind, start, width, bad) in enumerate(members):
            mask = sum(1 << tap for tap in range(taps) if bad[tap])
            value = (width << 152) | (start << 144) | (kind << 140)
            value |= (int(failed[lane]) << 136) | (centres[lane] << 128) | mask
            lines.append(f"{value:048x}")

    header = (SETTLE << 40) | (DWELL << 24) | (THRESHOLD << 16) | (GRID_STEPS << 8) | taps
    lines.append(f"{header:048x}")
    path = Path(__file__).resolve().parent / "bench_eyes.hex"
    path.write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
