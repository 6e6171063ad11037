Bench and mutants
=================

Runs ``bench1`` and ``mut1`` in ``runs/runs.csv``.

Delay-cell model (bench1)
-------------------------

A delay of 0.1 ns on each of the 12,288 delay cells, as a delayed continuous
assignment, ran at 0.15 to 2 us of simulated time a second in Verilator, and
one build took 8 minutes, because every cell is a trigger checked at every
time step. The model in ``tb/iob_delay_cell_model.sv`` clocks every cell on
one shared grid of 20 steps an edge-clock half period, so each cell delays by
exactly one step (0.278 ns, a tap 0.556 ns, near the ss figure). The bench
turns the grid on only where delays matter (calibration, the high-tap part
of turnaround and the tap-priority check); elsewhere the cells are plain
logic.

``signoff run signoff/iob_bank.toml --only lock,design,bench`` passes all
runs in 98 s with the build::

    PASS  bench        12 of 12 items passed, 98 s
    figures: bench_rx_mbps=11519 bench_tx_mbps=11519 bench_rx_latency_cycles=3 bench_tx_latency_cycles=3

Two RTL faults were found by the bench against the interface and fixed at
the cause: SETTLE read 4 after reset where 8 is specified, and after core
reset every pin drove for one word cycle because the fabric port reset its
tristate word to 0.

Mutants (mut1)
--------------

::

    fail all: 66.667 % (at least 85), 20 of 30 caught
    fail control: 50 % (at least 70), 10 of 20 caught

The survivors are faults on one pin or one line: delay-line decoder bits
stuck or inverted, the slip wrap at R = 9 or 10, a fabric receive step
direction, the calibration block of fabric steps and the pin decode of APB
tap writes. The bench drives those features on a few pins only. They stand
in ``tb/pending`` until the bench exercises every tap of every line on every
pin and reads every tap back. Forward-chain stop signals beyond the turn only
stop toggling and may change no port value.
