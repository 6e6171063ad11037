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

The bank after routing (run `r32`, commit 168f978): four groups in the middle tier over four SRAMs, the fabric and register tier at the top, the clock trunks in the middle channel and the lanes above the SRAMs.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`.

## Status

The design is **signed off**, as release 1.0 (see below).

Run `r32` is `make signoff` from a clean clone at 8 threads
(`runs/closure_r32.rst`). It gives SIGNOFF PASS at `iob_group` and at
`iob_bank`, flat timing passes in both modes at ss and ff, the clock report
passes, and every own check passes. `signoff run --release` then passes at
both levels, and `runs/signoff.csv` holds `r32`'s figures. Nothing stands
in `signoff/pending`.

The clone was made at 301c0de and brought forward twice while the bank's
route and the first step of its ECO ran, to fd4552f and then to 168f978,
and the two ECO stamps were renewed by hand to the final scripts before
`make handoff`. The commits after 301c0de change only the bank's ECO; the
first step forward came before that ECO started, and the second changes
only its slow steps, which had not started. The group's netlist
is the one that run `r31` built from another clone, and the bank's ECO
database is bit for bit the one that trial `e32` built on a copy of `r31`'s
route, so the run stands for `make signoff` at 168f978. A second clean run
at the release commit has not been made.

At 32 taps a group is 17,555 cells after synthesis, against an estimate of
14,500; even with no taps it is about 11,900, so 32, the lowest accepted tap
count, is the nearest. The group grew from the plan's 700 x 440 um to
832 x 520 um to stay at 50% utilization, and the bank to 3462.28 x 1111.44 um.

| Target (ss 1.60 V 100 C, hold also ff) | Limit | Measured | Run |
|---|---|---|---|
| Edge clock, group | 90 MHz (11.111 ns) | sign-off: setup +0.054 ns at ss, hold +0.084 ns at ff, both modes at ss, tt and ff (SIGNOFF PASS) | `r32` |
| Edge clock, bank | 90 MHz | sign-off, groups by their views: setup +0.032 ns at ss, hold +0.046 ns at ff in shift mode (SIGNOFF PASS; an estimate: group views and typical-only SRAM views). Flat with the groups' netlists and SPEF: setup +0.024 ns at ss and hold +0.066 ns at ff in both modes | `r32` |
| Slew, capacitance, clock slew | 0.75 ns; clock 0.15 ns at tt | no pin over at either level | `r32` |
| Bank throughput, each direction | 11,500 Mb/s | 11,519 Mb/s rx and tx (bench, DDR ratio 10) | `r32` |
| Receive and transmit latency | at most 4 word cycles, the same in every run | 3 and 3 in every run | `r32` |
| Group utilization | 50% | 49.5% placed, 55.0% routed | `r32` |
| Channels between groups | at most 25 um | 24.52 um, all three | `r32` |
| Clock insertion and skew | at most 6.0 ns and 0.7 ns | flat, routed: insertion at most 5.007 ns at ss; skew 0.561 ns at ss and 0.242 ns at ff | `r32` |
| I/O registers within 0.15 ns of T | at ss and ff | flat, routed: 0.105 ns at ss and 0.034 ns at ff | `r32` |
| `word_clk_out` after the fabric port registers' mean | at most 0.3 ns | 0.262 ns at ss and 0.090 ns at ff | `r32` |
| Hold buffers | under 8% of cell area | group 1.10%; bank 2.58% (1,876 top and 4 x 249 group buffers) | `r32` |
| Static IR drop | 1% group and 2% top | group 0.016% fed at its pins; bank 0.039% fed over its met5 pins, SRAMs at 5 mW each (estimate) | `r32` |
| Scan shift at 20 MHz | chains of about 300 flops | group: 8 chains of 261; top: 9 of 341 or 342 and one of 137 (`pclk`); every chain returns its flush pattern | `r32` |
| Delay-line pulse distortion | a DDR bit (5.556 ns) | at most 0.420 ns at ss (STA, taps 0, 16 and 31); narrowest isolated bit through tap 31 5.133 ns (gate level, routed SDF) | `r32` |
| Four-state reset | no control output unknown | none unknown after release (gate level) | `r32` |
| SRAM read setup at ss | positive, an estimate | +8.319 ns on the routed bank, worst of the eight read ports | `r32` |
| Mutants | 85% and 70% | bank 93% and 70%, group 87% and 85% | `r32` |
| Coverage | 90% of lines and branches | group 100% and 98.3%, bank 99.3% and 96.4% | `r32` |

The bank's sign-off figures rest on the groups' timing views and the SRAMs'
typical-only view, so they are estimates; flat timing reads the groups'
netlists and SPEF and still the SRAMs' typical view.

Each run is listed in `runs/runs.csv` with its commit; `runs/*.rst` record the
runs that decided something, and `runs/signoff.csv` holds the figures of
`r32`'s sign-off at both levels.

## Release 1.0

Release 1.0 is commit cdeea13, at which `signoff run --release` passed at
both levels on run `r32`'s build. Its design, constraints and flow are
those of commit 168f978; the commits between them empty
`signoff/pending`. What the release leaves open:

- Mutants survive at both levels, though both are above their limits:
  eleven in the delay lines' stop decoding, and one each in the
  serializer's tristate select at ratio 4, the deserializer's window, the
  group's error-count summary and the core registers' refusal decode.
  The bench drives those features on a few pins only (`runs/bench.rst`).
- The group's setup margin at ss is +0.054 ns. Run `r28` gave +0.024 ns
  from the same scripts and `r24`, `r31` and `r32` gave +0.054 ns, and
  where `r28` parted has not been found.
- The bank signs off with the groups' views and the SRAMs' typical-only
  view, and flat timing with the typical SRAM view, so those figures are
  estimates.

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
