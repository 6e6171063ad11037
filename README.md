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

The bank after routing (run `r43`, commit 608e5d6): four groups in the middle tier over four SRAMs, the fabric and register tier at the top, the clock trunks in the middle channel and the lanes above the SRAMs.

The specification is `doc/spec.rst`, the ports and registers are in
`doc/interface.rst`, the review table is `doc/design_review.rst` and the
integration notes are `doc/integration.rst`.

## Status

The bank is **not signed off**. Two items are open (see the table and
`signoff/pending`). The requirements ask for a receive latency that is the
same on every pin and ratio, and the bank's receive latency depends on the
ratio and on each pin's slip. The bank's GDS, measured with the groups
inside, has one net over its antenna ratio, `u_group0/fab_tx_data[148]` at
414 against 400 on met2, which sign-off's check on the abstract passes.
Everything else signs off, flat timing included.

Run `r43` is `make signoff` at 8 threads in a clean clone at 608e5d6
(`runs/pad_wires_r43.rst`). It gives SIGNOFF PASS at `iob_group`, and at
`iob_bank`, run again with `--record` on the same build, SIGNOFF OPEN with
only the latency spread open. Flat timing, the clock report, the pad wire
check and every other own check pass; the GDS antenna check passes on the
group and fails on the bank by the one net above. Both levels' figures were
written to `runs/signoff.csv` from `r43`'s build.

Each pad port's buffer stands at the corner of its wire, in the lane above
its pin, so the top's part of a pad path is one buffer and two wires, and
`check-pad-wires` holds it to the pad budget's 0.8 ns. The bank's ECO brings
the top's edge flops to the groups' registers, since with the groups as
timing views the pad budgets count from the top's edge flops, and flat from
every edge register. In run `r39e` they were 0.225 ns apart, the views put
the pad outputs about 0.33 ns ahead of flat timing, and `pad_o[24]` failed
flat by 0.050 ns; in `r43` it passes with +0.540 ns (`doc/spec.rst`, Floorplan
and Clock tree).

Sign-off's antenna check judges the bank's routed database, where a group
or an SRAM is its abstract. `check-antenna-gds` measures the GDS with
everything inside it by the technology LEF's rules. The group's abstract
gives a pin diffusion only where it joins the pin on the pin's layer or
below, and the group's output port buffers are held on their pins
(`doc/spec.rst`, Antennas).

The RTL was changed after release 1.0 (commits 6c78e07, da68833 and
263cf3f) and both levels were laid out again from synthesis. No ECO patch
or metal change was made outside the flow's own ECO stage, so none is kept.

At 32 taps a group is 17,555 cells after synthesis, against an estimate of
14,500; even with no taps it is about 11,900, so 32, the lowest accepted tap
count, is the nearest. The group grew from the plan's 700 x 440 um to
832 x 520 um to stay at 50% utilization, and the bank to 3462.28 x 1111.44 um.

| Target (ss 1.60 V 100 C, hold also ff) | Limit | Measured | Run |
|---|---|---|---|
| Edge clock, group | 90 MHz (11.111 ns) | sign-off: setup +0.069 ns at ss, hold +0.076 ns at ff, both modes at ss, tt and ff (SIGNOFF PASS) | `r43` |
| Edge clock, bank | 90 MHz | sign-off, groups by their views: setup +0.511 ns at ss, hold +0.056 ns at ff (an estimate: group views and typical-only SRAM views). Flat with the groups' netlists and SPEF: setup +0.287 ns at ss in func mode (pad ports +0.346 ns) and +11.777 ns in shift mode; hold +0.058 ns at ff in both modes | `r43` |
| Slew, capacitance, clock slew | 0.75 ns; clock 0.15 ns at tt | no pin over at either level | `r43` |
| Antennas | the technology LEF's ratios | sign-off's check on the routed databases passes at both levels; on the GDS with the groups and SRAMs inside, none over at the group, **one net over** at the bank (`u_group0/fab_tx_data[148]`, 414 against 400 on met2) | `r43` |
| Bank throughput, each direction | 11,500 Mb/s | 11,519 Mb/s rx and tx (bench, DDR ratio 10) | `r43` |
| Transmit latency | at most 4 word cycles, from the fabric edge to the first bit out, the same on every pin and ratio | 3.00 on every pin, ratio and run | `r43` |
| Receive latency | at most 4 word cycles, from the last bit captured to the fabric edge, the same on every pin and ratio | **not met**: 2.20 (SDR 10, slip 0) to 3.50 (DDR 4, slip 3), 2 + (2 + s)/R in SDR and 2 + (3 + s)/R in DDR for slip s; within 4 everywhere, but not the same on every pin and ratio (largest per run 2.30 to 3.50) | `r43` |
| Group utilization | 50% | 49.3% placed, 54.5% routed | `r43` |
| Channels between groups | at most 25 um | 24.52 um, all three | `r43` |
| Top pad wires | 0.8 ns of the pad budget (0.84 ns with the late derate) at ss | at most 0.727 ns (`pad_i[25]`); outputs at most 0.445 ns | `r43` |
| Clock insertion and skew | at most 6.0 ns and 0.7 ns | flat, routed: insertion at most 4.976 ns at ss; skew 0.535 ns at ss and 0.199 ns at ff | `r43` |
| I/O registers within 0.15 ns of T | at ss and ff | flat, routed: 0.115 ns at ss and 0.052 ns at ff; the top's edge flops +0.049 ns and +0.018 ns from the groups' edge registers (own limit 0.1 ns) | `r43` |
| `word_clk_out` after the fabric port registers' mean | at most 0.3 ns | 0.274 ns at ss and 0.092 ns at ff | `r43` |
| Hold buffers | under 8% of cell area | group 1.14%; bank 2.24% (1,462 top and 4 x 251 group buffers) | `r43` |
| Static IR drop | 1% group and 2% top | group 0.019% fed at its pins; bank 0.039% fed over its met5 pins, SRAMs at 5 mW each (estimate) | `r43` |
| Scan shift at 20 MHz | chains of about 300 flops | group: 8 chains of 241; top: chains of 342 and 343 and one of 138 (`pclk`); every chain returns its flush pattern | `r43` |
| Delay-line pulse distortion | a DDR bit (5.556 ns) | at most 0.449 ns at ss (STA, taps 0, 16 and 31); narrowest isolated bit through tap 31 5.094 ns (gate level, routed SDF) | `r43` |
| Four-state reset | no control output unknown | none unknown after release (gate level) | `r43` |
| SRAM read setup at ss | positive, an estimate | +8.493 ns on the routed bank, worst of the eight read ports | `r43` |
| Mutants | 85% and 70% | bank 93% and 80%, group 87% and 85% | `r43` |
| Coverage | 90% of lines and branches | group 100% and 98.3%, bank 99.3% and 97.4% | `r43` |

The bank's sign-off figures rest on the groups' timing views and the SRAMs'
typical-only view, so they are estimates; flat timing reads the groups'
netlists and SPEF and still the SRAMs' typical view.

Each run is listed in `runs/runs.csv` with its commit; `runs/*.rst` record the
runs that decided something, and `runs/signoff.csv` holds the figures of
`r43`'s sign-off at both levels.

## Open items

- Receive latency is not the same on every pin and ratio. All 64 pins hand
  their words to the fabric at one word edge, so a pin whose slip moves its
  word's last bit earlier reports a longer latency, by up to (R - 1)/R word
  cycles. Only a per-pin FIFO could make them equal, which the requirements
  rule out, so the requirement itself is left to the customer
  (`doc/spec.rst`, Latency, word format and bit slip).
- Mutants survive at both levels, though both are above their limits: ten
  in the delay lines' stop decoding, and one each in the serializer's
  tristate select, the deserializer's window and the group's error-count
  summary. The delay-line survivors only release forward stages beyond
  the selected tap, which the line holds still to save power, so no port
  shows them; the sign-off command did not prove them equivalent. A trial
  that held every tap of every line for three checked word cycles in the
  `taps` run killed none of the eleven that run `r34` left, and was not kept.
- The bank's GDS has one net over its antenna ratio:
  `u_group0/fab_tx_data[148]` at 414 against 400 on met2, in `r43`. The
  group's port diode on that input joins it only above met2, so the
  abstract gives the pin no diffusion, and while met2 is etched the top's
  wire (205 of the 400 in sign-off's check, which passes) shares the
  group's own met2 and gate. That top net was routed anew with the rest of
  the bank's new layout; `r39e` passed with the same group. Diodes beside
  the 101 group input pins without diffusion, held through the bank's
  placement, moved the top's clock tree and stopped the bank's ECO in runs
  `r46` and `r48`, and were taken out (`runs/pad_wires_r43.rst`). The item
  stays in `signoff/pending`.
- `r43` was built at 608e5d6, and the flow at the final commit is that of
  608e5d6; later commits change only documents and run records.
- In the routed group 172 signal pins (101 inputs, 71 outputs) join their
  driver or diode only above met2 and carry no diffusion in the abstract.
  The bank's check protects its own gates on them but does not see the
  group's metal and gates behind an input; a chip that reuses the abstract
  must allow for both.

## Releases

Release 1.0 is commit cdeea13 (tag `v1.0`), at which `signoff run
--release` passed at both levels on run `r32`'s build. The later RTL
changes mend faults that release 1.0 has at the configuration bridge, the
word-clock divider's reset, the transmit pad registers in SDR, calibration,
STATUS and EYE_ADDR, and take one word cycle off the receive latency. There
is no release after 1.0, because `signoff run --release` needs nothing open.

## RTL

The RTL was last changed in commit 263cf3f. The group is 17,718 cells after
synthesis; coverage over all bench runs is 100% of lines and 98.3% of
branches at the group and 99.3% and 97.4% at the bank; mutants are caught at
87% (control 85%) at the group and 93% (control 80%) at the bank.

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
Both own checks are also run on a damaged input, where they must fail, and so
is the GDS antenna check, on a buffer whose input hangs on a long met2 wire.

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
`check-delay-line-sta`, `check-layout`, `check-sram-read`,
`check-pad-wires` (the top's part of every pad path against the pad
budget), `check-flat`, `clock-report`, `check-antenna-gds` (antenna ratios on each level's GDS with
the groups and SRAMs inside), `check-levels` (hierarchical against flat timing by mode and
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
