# 64-pin FPGA I/O bank in sky130

`iob_bank` is one of the eight 64-pin I/O banks of a mid-size FPGA. It sits
between the pad ring (south) and the fabric (north). Every pin receives and
transmits at up to 180 Mb/s in DDR through a tap-delay line in each direction
and a 4:1 to 10:1 serializer and deserializer with bit slip. A PRBS-7 checker
with an error counter lets one calibration sequencer per 16-pin group sweep the
receive taps, keep the eye map in an SRAM and centre each pin. The bank is four
identical `iob_group` partitions, hardened once and placed four times, under a
top with four SRAMs, a 90 MHz edge clock, a gated word clock and APB. The kit
is sky130 (sky130hd cells, sky130 SRAM macros); the flow is our own Yosys and
OpenROAD Tcl driven by make.

![bank after routing](runs/bank_route.png)

The bank after routing (run `r28`, commit 5ab86aa): four groups in the middle tier over four SRAMs, the fabric and register tier at the top, the clock trunks in the middle channel and the lanes above the SRAMs.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`.

## Status

The design is **not signed off**, and release 1.0 has not been cut.

The last `make signoff` from a clean clone is run `r28` at commit 5ab86aa,
at 8 threads (`runs/closure_r28.rst`). The group gives SIGNOFF PASS (setup
+0.024 ns at ss, hold +0.067 ns at ff, both modes at ss, tt and ff), and
flat timing passes in both modes at ss and ff (+0.044 ns and +0.022 ns).
The bank fails sign-off on two checks, while its setup (+0.064 ns) and
hold (+0.023 ns), routing, antennas, DRC and LVS pass. Two pins are over
the slew limit at ss (0.83 ns at the output of an `a222oi_1` whose inputs
are slow), and one register that the tree builder hung on a branch net
sees 195 ps of clock slew at tt against 150 ps. The clock report fails on
skew (0.740 ns at ss against 0.7 ns), because the ECO's leaf splits put
SRAM clock pins behind an extra buffer. Every other own check passes.
`signoff/pending` lists the three misses with their figures.

Commit 9ab2c22 changes the bank's ECO for these causes, and commit e1d4434
maps the bank without the `a222oi_1`. On `r28`'s route the ECO of 9ab2c22
brings the skew to 0.651 ns and moves the slow register to a leaf (trial
`e29`), but nine registers of one south-tier leaf, whose net also runs to
an SRAM clock pin, still read 181 ps at tt. Commit 7dd03db puts that SRAM pin and a dummy
load of the tree on a copy of the leaf, which took the nine registers from
0.285 to 0.105 ns at ss after the first clock step in trial `e30`. None of
these commits has been through a whole run yet.

The group's setup margin at ss was +0.054 ns in `r24` and is +0.024 ns in
`r28`, below the +0.03 ns aimed at. The commits between the two runs
leave the group's settings and steps as they were, so the group's layout
does not yet repeat from run to run, and where the two runs part has not
been found. The hand-off folder, the deliverable reports in
`runs/` and the integration notes still come from run `r16`, which gave
SIGNOFF PASS at both levels with only the skew over its limit (0.704 ns).

At 32 taps a group is 17,555 cells after synthesis, against an estimate of
14,500; even with no taps it is about 11,900, so 32, the lowest accepted tap
count, is the nearest. The group grew from the plan's 700 x 440 um to
832 x 520 um to stay at 50% utilization, and the bank to 3462.28 x 1111.44 um.

| Target (ss 1.60 V 100 C, hold also ff) | Limit | Measured | Run |
|---|---|---|---|
| Edge clock, group | 90 MHz (11.111 ns) | sign-off: setup +0.024 ns at ss, hold +0.067 ns at ff, both modes at ss, tt and ff (SIGNOFF PASS) | `r28` |
| Edge clock, bank | 90 MHz | sign-off, groups by their views: setup +0.064 ns at ss, hold +0.023 ns at ff (estimate: group views and typical-only SRAM views). Flat with the groups' netlists and SPEF: setup +0.044 ns at ss and hold +0.022 ns at ff in both modes | `r28` |
| Slew, capacitance, clock slew | 0.75 ns; clock 0.15 ns at tt | bank: 2 pins over 0.75 ns at ss (worst 0.83 ns) and one register clock pin at 0.195 ns at tt (fail); group passes | `r28` |
| Bank throughput, each direction | 11,500 Mb/s | 11,519 Mb/s rx and tx (bench, DDR ratio 10) | `r28` |
| Receive and transmit latency | at most 4 word cycles, the same in every run | 3 and 3 in every run | `r28` |
| Group utilization | 50% | 49.5% placed, 55.0% routed | `r28` |
| Channels between groups | at most 25 um | 24.52 um, all three | `r28` |
| Clock insertion and skew | at most 6.0 ns and 0.7 ns | flat, routed: insertion at most 5.186 ns at ss; skew 0.740 ns at ss (fail) and 0.273 ns at ff | `r28` |
| I/O registers within 0.15 ns of T | at ss and ff | flat, routed: 0.112 ns at ss and 0.045 ns at ff | `r28` |
| `word_clk_out` after the fabric port registers' mean | at most 0.3 ns | 0.220 ns at ss and 0.077 ns at ff | `r28` |
| Hold buffers | under 8% of cell area | group 1.10%; bank 2.56% (1,867 top and 4 x 249 group buffers) | `r28` |
| Static IR drop | 1% group and 2% top | group 0.016% fed at its pins; bank 0.039% fed over its met5 pins, SRAMs at 5 mW each (estimate) | `r28` |
| Scan shift at 20 MHz | chains of about 300 flops | group: 8 chains of 261; top: 9 of 341 or 342 and one of 137 (`pclk`); every chain returns its flush pattern | `r28` |
| Delay-line pulse distortion | a DDR bit (5.556 ns) | at most 0.402 ns at ss (STA, taps 0, 16 and 31); narrowest isolated bit through tap 31 5.156 ns (gate level, routed SDF) | `r28` |
| Four-state reset | no control output unknown | none unknown after release (gate level) | `r28` |
| SRAM read setup at ss | positive, an estimate | +7.567 ns on the routed bank, worst of the eight read ports | `r28` |
| Mutants | 85% and 70% | bank 93% and 70%, group 87% and 85% | `r28` |
| Coverage | 90% of lines and branches | group 100% and 98.3%, bank 99.3% and 96.4% | `r28` |

The bank's sign-off figures rest on the groups' timing views and the SRAMs'
typical-only view, so they are estimates; flat timing reads the groups'
netlists and SPEF and still the SRAMs' typical view.

Each run is listed in `runs/runs.csv` with its commit; `runs/*.rst` record the
runs that decided something, and `runs/signoff.csv` holds the figures of
`r16`'s sign-off at both levels.

## RTL freeze

The RTL is frozen at commit 1b11ae0, the last commit that changed `rtl/`.
None of the reports since then has called for an RTL change. From here on an RTL
change needs a reason from a report, a review or a failing test. At the
freeze the group is 17,555 cells after synthesis; coverage over all bench
runs is 100% of lines and 98.3% of branches at the group and 99.3% and 96.4%
at the bank; mutants are caught at 87% (control 85%) at the group and 93%
(control 70%) at the bank.

## Building and testing

Tools this project needs, all installed on the machine and used where they
lie: `signoff` (the sign-off command, only SIGNOFF PASS is signed off), Yosys
with read_slang, OpenROAD, Verilator, Icarus Verilog, KLayout, Magic and
Netgen, Python 3 with pytest, and the sky130A PDK in `$PDK_ROOT`.

The test command is

    make ci

which `.ci/run` calls after installing what it uses. It runs the reference
model's tests, `signoff run --only lock,design,bench` at both levels, the group
flow through placement with its gate (every endpoint constrained, every
constraint matching, legal macros, connected supplies), `signoff run --early`
on the placed group and the synthesized bank, and the floorplan and scan check.
Both own checks are also run on a damaged input, where they must fail.

Flow targets, each stage saved as a database under `build/LEVEL/`:

    make group          # iob_group: synthesis to routed GDS
    make group-views    # its abstract LEF and timing views at ss, tt and ff
    make bank           # iob_bank with the four groups as hardened blocks, to GDS
    make bank-views     # the bank's own abstract and timing views
    make handoff RUN=name   # hand-off folder of both levels with its MANIFEST
    make signoff            # everything from the sources, signoff at both levels, our own checks
    make deliverables RUN=name  # the reports in runs/ from a finished run
    make bank-crossing-nets     # nets between the bank's tiers with their routed length by layer
    make pictures               # layout pictures of both levels for runs/

Each level runs synthesis, floorplan, power grid, placement, scan stitching,
clock tree with hold repair at ff and setup repair at ss, routing, a timing
ECO on the routed database, fill and GDS. The bank's ECO routes its nets in
a scratch session around the fixed wires of every other net, with the
ruled clock trunks held as special nets (`runs/bank_closure.rst`). Our own checks, each with a
`-selftest` target that feeds it a damaged input, are `check-scan`,
`check-scan-bank`, `check-reset-x`, `check-delay-line-sim`,
`check-delay-line-sta`, `check-layout`, `check-sram-read`, `check-flat`,
`clock-report`, `check-levels` (hierarchical against flat timing by mode and
corner), `check-handoff-sdc` (the standalone hand-off SDCs timed in a fresh
session against the flow's timing) and `deliverables` (see `doc/spec.rst`,
Verification).

The hand-off folder holds, for each level, the GDS, the abstract LEF,
Liberty at ss, tt and ff, the final netlist, SPEF at the slow, fast and
typical extraction corners, a standalone SDC for each mode and corner with
every value resolved, the integration notes and the deliverable reports, and
a MANIFEST with each file's size and sha256, the commit and the run.

`THREADS` is pinned at 8 in the Makefile for every stage of every level and is
hashed into every stage stamp; make stops if it is given another value, since
the placer, the tree builder and the router give other results at another
count. Runs recorded from `r2` on use 8 threads. Earlier runs used the counts
that their stage logs name: run `r1`, a `make signoff` at 4 threads, gave the
group -0.038 ns of setup where run `g8` has -0.019 ns.

`make signoff` compares each level's figures with the committed
`runs/signoff.csv` (the sign-off check `record`) and does not rewrite it;
`make signoff-record` records a run's figures, a step taken on purpose after a
change that moves them.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file |
| `tb/` | the self-checking top-level bench and the delay-cell model |
| `model/` | Python reference model and its tests |
| `constraints/` | SDC by level and mode (`func`, `shift`) and the group's view SDC |
| `flow/` | stage scripts, per-level settings and floorplans, own checks |
| `signoff/` | sign-off configurations and the specification's locked limits |
| `doc/` | specification, interface, review table, integration notes |
| `runs/` | table of runs, run records, layout pictures |
| `tests/cases/` | test inputs the project writes itself |
