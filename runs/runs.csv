run,commit,level,stage_reached,setup_wns_ns,setup_tns_ns,hold_wns_ns,overflow,drc,area_um2,note
g1,c74e418,iob_group,synthesis,,,,,,216413,"first synthesis at TAPS 64 of the first group RTL: 29,515 cells"
g2,c74e418,iob_group,placement,-0.884,,,,,254030,"TAPS 64, 700 x 440 um, 87% utilization, delay stages scattered by the placer"
g3,10fb624,iob_group,placement,-1.379,-65.080,-0.063,0,,201713,"TAPS 32 (17,555 cells), 700 x 440 um, 69%; scan_en free in func: half-cycle scan-enable paths into falling-edge pad flops"
g4,10fb624,iob_group,placement,0.118,0.000,-0.079,0,,202258,"832 x 520 um, 49%; delay lines placed by script; scan_en 0 in func; hold before the tree"
g5,3a2c420,iob_group,routed GDS,-1.431,-10.74,0.069,0,0,216052,"scan stitched (8 chains of 261), tree, hold repair at ff then ss, routed with 964 diodes; extracted; worst setup scan_in into falling-edge chain heads, then pad_o[3] -0.077 and pad_i[13] -0.044"
b1,1b11ae0,iob_bank,placement,1.127,0.000,-3.121,0,,2176830,"group abstract of the 700 x 440 um placement; top 8,043 cells after synthesis"
b2,3a2c420,iob_bank,placement,1.089,0.000,-3.069,0,,,"3462 x 1111 um, north tier 110 um; group views from the stitched group; ff hold miss only at word_clk_out before the tree; estimate (abstract, typical-only SRAM)"
bench1,0e4963b,iob_bank,bench,,,,,,,"eight runs pass; 11,519 Mb/s each way, latency 3 and 3 in every run"
mut1,0e4963b,iob_bank,mutants,,,,,,,"20 of 30 and 10 of 20 control caught; survivors in single-pin delay-line decoders, slip wrap, fabric steps, tap select"
scan1,6ab3fb1,iob_group,scan flush,,,,,,,"8 chains of 261 return the flush pattern and a walking one; damaged copy fails on chains 0, 2 and 5"
g6,3a2c420,iob_group,signoff timing and layout,-1.432,,0.069,,0,216052,"14 checks pass (structure, placement, grid, antenna, routing, power 13.75 mW, ir 0.016%, clocks, electrical, sdc, constrained, exceptions, corners, parasitics); slack fails"
mut2,a103417,both,mutants,,,,,,,"bank 28 of 30 and 14 of 20 control; group 26 of 30 and 17 of 20; both pass"
cov1,0e4963b,iob_bank,coverage,,,,,,,"lines and branches at 90% or more over all runs (signoff coverage, 3 of 3 items)"
g7,ac98061,iob_group,routed GDS,-0.019,-0.019,0.075,0,0,216221,"rebuilt with the scan_in setup cut and setup repair at global route; worst pad_t[0] output; ECO gains nothing; 1.18% hold buffers"
g8,ac98061,iob_group,signoff whole run,-0.019,,0.076,,5,216221,"25 of 28 checks pass; fails slack (pad_t[0] -0.019 ns), drc (5 npc.2 between o21ai and and2_0) and record"
g9,32ae16a,iob_group,signoff drc,,,,,0,,"NPC gaps under 0.27 um closed in the stream-out (5 filled); drc passes"
b3,195a415,iob_bank,clock tree,,,,,,,"trunk to the four group pins, T from the word tree (4.73 ns at ss), SRAM clocks and word_clk_out hung after the tree; global routing read the groups' pins 1.0 to 1.3 ns late (centre buffer 0.9 pF)"
b4,af64d4a,iob_bank,global route,-1.342,-168.977,-0.868,3068,,,"with the detailed router's pin access first: 3,068 overflow in gcells inside the groups; without it 25 to 73"
b5,f1cd532,iob_bank,global route and repair,0.097,0.000,-0.737,31,,,"groups' registers, top edge and top word flops at 4.50, 4.58 and 4.52 ns after the tree (estimate); group pins within 10 ps at global route; 567 slew and 77 capacitance repairs; detailed routing not finished"
cov2,f1cd532,iob_bank,coverage,,,,,,,"lines 99.3% and branches 96.4% over all bench runs"
chk1,f1cd532,both,own checks,,,,,,,"delay-line STA and gate-level runs, four-state reset, layout targets, scan flush of group and top chains pass on g7 and the placed bank; self-tests fail as they must"
b6,cb2b810,iob_bank,routed GDS,-0.287,-4.181,-0.194,0,0,,"layer cut 0.15: no global-route overflow; 0 router violations, 8 antenna nets left after three repair rounds; groups by their timing views; word flops 3.50 to 4.46 ns at ss; ECO, sign-off run, flat timing and clock report not run"
b6s,cb2b810,iob_bank,signoff whole run,-0.046,,-0.147,,0,,"on b6 with the trunk nets renamed and the GDS streamed again with its macros: 22 checks pass (lvs, drc, ir, power, routing, bench, gatesim, rtl among them); fail structure (3 unread APB inputs), crossings (126 unlisted), antenna (8 nets), electrical (451 slew pins at ss), clocks (slew 0.875 ns at 15 edge flops at tt), slack, exceptions (4 shift-mode); b6 clock report void (trunk unannotated)"
b7,3b2343e,iob_bank,routed GDS,0.043,0.000,0.255,0,0,,"leaves balanced on the global route (66 buffers, top sinks from 4.069 to 4.317 ns); repeaters on wires over 1,000 um; 0 router violations, 5 antenna nets; flow report at ss; ECO found nothing"
b7s,3b2343e,iob_bank,signoff whole run,0.043,,-2.839,,617,223860,"23 checks pass; fail routing and drc (599 met3 min-area from the ECO writing after extraction), antenna (5), electrical (171 slew pins), clocks (0.222 ns at 2 south edge flops, tt), slack (ff hold -0.007; shift hold -2.84 from scan ports timed against both clocks); clock report skew 0.701 ns at ss"
r1,3b2343e,both,make signoff from a clean clone,-0.038,,0.035,,,216630,"THREADS=4: group rebuilt to GDS and signed off whole: FAIL (setup -0.038 ns at pad_o[1], 3 endpoints; 5 pins at 0.796 ns slew), 24 checks pass; bank stopped in scan (chain ending on two neighbouring synchronizer stages, fixed in the next commits); own checks on the group pass; bank checks fail for want of a bank"
b8,1028c27,iob_bank,routed GDS,-0.068,-0.068,0.301,0,0,223167,"south edge flops on buffers of their own, 45 leaves balanced; routed: 0 router violations, 6 antenna nets; flow report at ss; word sinks 4.091 to 4.842 ns, skew 0.752 ns; ECO (commit 8a0ccd5) mended 239 of 253 slew pins and setup to +0.046 ns, then was lost unwritten; final database without it"
b8s,de9f7a4,iob_bank,signoff whole run,-0.068,,-0.026,,0,223167,"25 checks pass (lvs, drc, ir 0.039%, power 87 mW, routing, clocks, crossings, bench, mutants); fail antenna (6 nets), electrical (253 slew pins at ss), slack (pad_o[7] setup -0.068; shift word_clk_out hold -0.026 at ff), constrained (shift crossings unbounded, mended in the next commit); levels open"
flat8,de9f7a4,iob_bank,flat timing and clock report,-0.003,-0.003,-0.094,,,,"flat, every driver annotated: func ss setup -0.003 (pad), func hold +0.301 ss and 0.000 ff, shift hold -0.094 ss and -0.088 ff; clock report: skew 0.752 ns ss (fail), 0.278 ff, I/O registers within 0.062 ns of T"
chk8,de9f7a4,iob_bank,own layout checks,,,,,,,"routed bank b8: SRAM read setup +7.51 ns at worst (estimate); hold buffers 2.25% of the bank, 1.18% of the group; channels 24.52 um; group utilization 49.1% placed"
b9,8a0ccd5,iob_bank,routed GDS after ECO,0.007,0.000,0.165,0,0,223167,"b8 with the ECO run again on a copy (slow session: 55 cells, whole new route, three diode rounds 69/18/4); flow report at ss; hold -0.036 ns at ff after the new route; word sinks 3.990 to 4.757 ns, skew 0.767 ns"
b9s,e1e86cc,iob_bank,signoff whole run,0.007,,-0.036,,0,,"25 checks pass (lvs, drc, ir, power, routing, clocks, constrained, exceptions, crossings, bench, mutants); fail placement (253 cells beyond 15 um from a tap), slack (hold -0.036 ff at one scan-data pin; shift word_clk_out hold -0.018 ff), electrical (70 slew pins at ss); open antenna (4 nets), levels"
flat9,e1e86cc,iob_bank,flat timing and clock report,0.007,0.000,-0.143,,,,"flat, every driver annotated: func setup +0.007 ss, func hold +0.165 ss and -0.036 ff, shift hold -0.143 ss and -0.101 ff; clock report: skew 0.767 ns ss (fail), 0.277 ff; I/O registers within 0.082 ns of T"
g10,94bb5b9,iob_group,routed GDS after ECO,0.061,0.000,0.034,0,0,218404,"tree and route at 626afb1, ECO at 94bb5b9; pad registers on four trees by edge and kind (launch and capture), roots fed and sized on arrival; routed -0.103 ns at pad_t[3], ECO clock step -0.012 ns, ECO setup repair +0.061 ns at ss; hold +0.054 ss, +0.034 ff; 372 input port diodes; abstract antenna figures from the layout; THREADS=8"
g10s,66229e1,iob_group,signoff whole run,0.062,,0.031,,0,218400,"SIGNOFF PASS: 28 checks pass (slack, drc, lvs, antenna, ir, power, bench, mutants, coverage, gatesim, goals with die_area 432,640 um2); recorded in runs/signoff.csv; own checks on g10 pass: scan flush of 8 chains of 261, four-state reset, delay-line simulation and STA"
r2,92e8229,both,make signoff from a clean clone,-0.062,,-0.039,,,,"THREADS=8 from a clean clone, flow of the session start (baseline): group SIGNOFF OPEN (setup -0.062 ns at pad_t[0], 27 checks pass); bank SIGNOFF FAIL: clocks (10 register clock pins over 150 ps slew at tt, 181.6 ps), slack (two pending hold rows no longer fail), open electrical (294 slew pins at ss, worst SRAM din0 4.16 ns), antenna (3 nets), taps (338 cells, 41.17 um); flat: func setup +0.026 ss, hold +0.027 ff, shift hold -0.039 ff; clock report passes; own layout, scan, reset, delay-line and SRAM checks pass"
b10,94bb5b9,iob_bank,routed,-0.309,-0.379,0.035,0,0,220790,"from synthesis at THREADS=8 on the groups of g10: word gate and enable beside the trunk centre, word trunk per tier to quarters (quarter trees by the tree builder), trunk nets on a double width and spacing rule; balance 31 buffers on the global route (top sinks 4.434 to 4.936 ns); routed: setup -0.309 ns at pad_o[24] (top wire 1.5 ns round SRAM 1), hold +0.446 ss and +0.035 ff, 43 slew pins, top sinks 4.347 to 5.097 ns on the route stage's extraction"
b10e,4e85161,iob_bank,ECO attempts on b10,-0.332,-1.369,-1.303,,,,"incremental ECO route stopped with DRT-1231 at reset pins (also with nothing changed, 6734c64 and earlier); pads step stopped with GRT-0703 (withdrawn); deferred ECO (clock step 30 leaf pads, hold none, setup sizing 45 cells, one full route): the south word trunk net word_south_clk came out at 1.118 pF against 0.396 pF, hold -1.303 ns ss and -0.477 ns ff; result not used"
b10r,d8bab38,iob_bank,routed GDS without ECO,-0.310,-0.379,0.034,0,0,220790,"the route stage's database of b10 through fill, GDS and views with the ECO left out (5_eco.odb a copy of 5_route.odb), because the ECO's result of b10e was worse"
flat10,d8bab38,iob_bank,flat timing and clock report,-0.310,-0.467,-0.044,,,,"b10r flat, every driver annotated: func setup -0.310 ss (pad_o[24]), hold +0.374 ss and +0.034 ff; shift hold +0.024 ss and -0.044 ff at word_clk_out; clock skew 0.750 ns at ss (one north top edge flop at 5.097, word flops 4.347 to 4.856, groups 4.545 to 4.850), 0.342 at ff; I/O registers within 0.116 ns of T; word_clk_out 0.215 and 0.072 ns after the fabric registers' mean"
chk10,d8bab38,iob_bank,own checks,,,,,,,"b10r: scan flush of 42 bank chains passes; hold buffers 2.06% of the bank, 1.12% of the group; channels 24.52 um; SRAM read setup +7.096 ns at worst (estimate)"
b10s,5876f70,iob_bank,signoff whole run,-0.310,,0.012,,0,220790,"on b10r with its pending rows: SIGNOFF OPEN, 26 checks pass (lvs, drc, ir 0.039%, power 89.2 mW, routing, crossings, bench, equiv, levels with g10s PASS, goals, placement with no tap miss); open: slack (setup -0.310 ns at pad_o[24] and -0.069 ns at pad_t[7] at ss), electrical (43 slew pins at ss, worst 1.793 ns), clocks (15 register clock pins over 150 ps at tt, 424.84 ps at gate_enable), antenna (1 net, 428 against 400); recorded in runs/signoff.csv; hand-off of b10r built with its 12 standalone SDCs passing their check"
r3,0022d6b,both,make signoff from a clean clone (stopped),0.061,,0.054,,,,"THREADS=8 from a clean clone: the group reproduced g10 through its ECO (setup +0.061 ns, hold +0.054 ns at ss on the extraction); stopped in the bank's route stage once run b11 showed the ECO's router cutting the trunk nets"
b11,0022d6b,iob_bank,routed,-0.015,-0.015,-0.014,0,0,,"clock tree rebuilt on b10's placement (word gate's enable register moved before clustering), route stage with 81 pad corner repeaters: setup -0.015 ns at pad_t[23] (pad_o[24] top wire 0.964 ns against 1.501), hold -0.014 ns at ff, 43 slew pins worst 0.84 ns; a first route stage at a 50% slew margin stopped after 35 minutes in repair_design"
b11e,50bc25b,iob_bank,ECO attempts on b11,-0.293,-2.100,0.046,,,,"ECO clock step (word tiers 0.27 and 0.25 ns under the groups' registers, a clkbuf_2 each): the router cut the ruled trunk nets short (trunk_root_clk 458 to 20 um) and the fast step stopped with DRT-0206; on copies with the rule taken off: 17 to 18 trunk nets rerouted within 5%, pad reference 0.28 ns earlier (setup -0.293 ns), hold +0.046 ns at ff, the slow step cleared 44 slew pins and sized 81 cells to -0.231 ns but its route did not converge (5,517 to 2,065 violations); DRT-1231 reroute mended on a copy of b10 in two extra routes"
b12,f460ea0,iob_bank,global route (stopped),0.036,,-0.341,,,,"trees and trunks on the default rule: the north edge root read 6.008 ns on the global route, balancing padded 544 leaves, hold -0.341 ns at ss after the route stage's repair; stopped in detailed routing, rule restored"
b11r,a634221,iob_bank,routed GDS without ECO,-0.015,-0.015,-0.014,0,0,,"b11's route stage through fill, GDS and views with the bank's ECO left out (the Makefile's bank_eco_skip)"
flat11,a634221,iob_bank,flat timing and clock report,-0.021,-0.021,-0.047,,,,"b11r flat, every driver annotated: func setup -0.021 ns at ss (pad_t[23]), hold -0.014 ns at ff; shift hold -0.047 ns at ff at word_clk_out; clock report passes: skew 0.675 ns at ss and 0.267 ns at ff, insertion at most 4.866 ns, I/O registers within 0.107 ns of T, word_clk_out 0.232 and 0.076 ns after the fabric registers' mean"
r5,a634221,both,make signoff from a clean clone,0.058,,0.023,0,0,222518,"THREADS=8 from a clean clone at a634221 (bank ECO left out; sign-off steps read the checkout fast-forwarded to c03aae4, records and pending rows only): group SIGNOFF PASS (setup +0.062 ns, hold +0.031 ns, as g10s); bank SIGNOFF FAIL against the b11r pending rows (slack passes, +0.058 and +0.023 ns; new antenna net); own checks pass apart from flat (shift hold -0.018 ns at ff at word_clk_out) and the clock report (skew 0.723 ns at ss); SRAM read +7.866 ns; hold buffers 2.09% bank, 1.12% group"
r5s,ca3d6b1,iob_bank,signoff whole run on r5,0.058,,0.023,,0,222518,"r5's bank with pending rows for r5 and its figures recorded (signoff run --record): open electrical (88 slew pins at ss, worst 0.836 ns; SRAM1 dout0[5] 30.24 fF against 27.56), clocks (20 pins over 150 ps at tt, worst 212.81 ps), antenna (net12160 at SRAM3 addr1[3], 12131 against 9225); IR 0.039%, power 89.3 mW"
h5,6cf49b1,both,hand-off,,,,,,,"make handoff RUN=r5 on the databases of r5: 37 files with MANIFEST (tree clean); the 12 standalone SDCs (2 levels, 2 modes, 3 corners) time as the flow does within 0.005 ns in a fresh sta session"
b13,069cd3b,iob_bank,ECO on a copy of r5's route (stopped in the slow step),0.055,0.000,0.022,,,,"ECO routed around held wires in a scratch session from DEF: every net held, nets in the way grew 20 to 90 to 375; clock nets held, 964 and 4314 violations; ruled nets held with segment ends trimmed, clock step clean in the second attempt; clock step alone: setup +0.055 ns at ss, hold +0.022 ns at ff, word sinks 4.188 to 4.703 ns at ss (4.129 to 4.706 on r5's route); slow step 30, 2 and 1 violations in three attempts, stopped for r6"
r7,8d8dcec,both,make group group-views bank-route from a clean clone on a new machine,-0.023,-0.023,0.062,0,0,218690,"THREADS=8; clone started at f98625f and fast-forwarded to d5d0070 (ECO hook), d8607d3 (group tree on the default rule after GRT-0183 twice in the route stage's repair) and 8d8dcec (ECO undoes an electrical repair that costs setup) before the stages they change ran; group synthesis as before (17,555 cells), placement onward differs from r5; group routed -0.082 ns, ECO -0.023 ns at pad_t[8] at ss (the repair kept: -0.097 ns), hold +0.062 ns at ff, 3 slew pins at 0.76 ns; bank routed in 77 minutes with no violation: setup -0.104 ns at pad_t[24], hold +0.016 ns at ff, 75 slew pins (worst 2.34 ns on one diode-loaded net), 2 drivers over capacitance"
r7gs,91e6bbe,iob_group,signoff whole run,-0.022,,0.061,,0,218686,"r7's group with its pending rows (signoff run --record): SIGNOFF OPEN, 25 checks pass (lvs, drc, antenna, ir, power, bench, gatesim, mutants, coverage, clocks, crossings); open slack (output setup -0.022 ns at pad_t[8], func ss) and electrical (3 pins at 0.756 ns at ss, pin 15 rx tap 0); own checks on r7's group pass: scan flush of 8 chains of 261, delay line STA and simulation, four-state reset"
tap0,8d8dcec,iob_group,scratch trial on r7's ECO database,-0.006,-0.009,0.061,,0,218866,"the 48 tap-0 return cells as mux2i_2, legalised with every other cell locked, 176 nets routed again: no slew pin over 0.75 ns, setup -0.006 ns at pad_t[13] at ss, hold +0.061 ns at ff, no routing violation; not in the flow"
r7e,8d8dcec,iob_bank,ECO on r7's route (stopped),-0.055,,0.012,,,,"clock step: 1 leaf padded, 1 far sink split off a slow leaf (0.437 ns), word_clk_out 4.790 ns at ss against the fabric registers' mean 4.493 ns and every edge register's mean 4.676 ns, left (ceiling 4.793 ns); top word flops 4.299 to 4.833 ns; hold step stopped in its second route attempt with DRT-0352 after a diode round; with -allow_congestion on the diode repair the same attempt routed through (3 violations, 16 nets for a third); rerun from the route stage by eco_rounds.sh at 1f50d92: clock step as before, hold step 2 buffers in three attempts, slow step repair 71 to 6 slew pins and 2 to 1 capacitance drivers at -0.052 ns (estimate), not ended when recorded"
tap0sta,8d8dcec,iob_group,STA on a copy of the tap0 trial database,0.011,,,,,,"tap 0's stages swapped by size with no other change, setup at ss: mux2i_1 and mux2i_2 -0.006 ns, mux2i_2 and mux2i_2 -0.026, mux2i_2 and mux2i_4 +0.011, mux2i_4 and mux2i_4 -0.053, mux2i_1 and mux2i_4 -0.100 (forward and return); the flow takes mux2i_2 and mux2i_4"
r8,475acc4,both,make signoff from a clean clone (stopped in the bank's route stage),0.017,,0.039,,,,"clone at 8afcb07, fast-forwarded to 475acc4 before the bank's tree; group route -0.101 ns at pad_t[15], whose falling-edge register the diode rounds' legalisation moved from x 809.14 to 712.54 um; group ECO +0.017 ns at ss, hold +0.039 ns at ff, 2 slew pins at 1.05 ns (repair undone, -0.157 ns), pad registers within 0.097 ns; bank tree aim 4.786 ns, word flops 4.374 to 5.057 ns after the tree (mean 4.876), 1,866 hold buffers; stopped to free the cores for r9"
r9,408354b,both,make signoff from a clean clone (machine stopped in the bank's route stage),0.003,,0.089,,,,"pad registers held FIRM through the diode rounds (96); group route -0.017 ns at pad_o[1]; ECO of three rounds: setup +0.003 ns at ss, hold +0.366 ns at ss and +0.089 ns at ff, no slew pin, pad registers within 0.080 ns at ss, edge skew 0.116 ns; group sign-off and own checks not started and the bank not routed when the machine stopped; logs lost with the machine"
r10,408354b,both,make signoff from a clean clone on a new machine,-0.019,-0.019,0.007,0,,230360,"THREADS=8; the group repeated r9 stage by stage (ECO +0.003 ns at ss); group signoff: fails only on the two stale pending rows (setup +0.004 ns at pad_o[1] at ss, hold +0.089 ns at ff, no slew pin), mutants and every other check pass, own checks pass; bank routed in 30 minutes (+0.034 ns ss, +0.019 ns ff, 136 slew pins), ECO three rounds in 2 h 20 min, final -0.017 ns ss in the flow; bank sign-off FAIL: netlist names with a leading digit stop every netlist reader, 217 open nets from the ECO's scratch routes, setup -0.019 ns at pad_i[55], hold +0.007 ns, 177 slew pins worst 0.816 ns, 1 SRAM output over its capacitance; layout targets and SRAM read pass, bank scan flush, flat timing and clock report stopped at the netlist"
g11,ef7d20f,iob_group,trial from the tree on r10's placement,0.120,,0.030,0,0,219656,"launch roots aimed 0.07 ns ahead of the edge registers' mean and single-drive root cells; signoff whole run SIGNOFF PASS: setup +0.120 ns at pad_o[1] at ss, hold +0.030 ns at ff (core_rst_n removal at pin 5's capture register); pad registers 2.537 to 2.727 ns at ss"
r11,e336434,both,make signoff from a clean clone (bank ECO stopped),0.120,,0.030,0,0,219656,"clone at ef7d20f: the group repeated g11, SIGNOFF PASS, own checks pass (scan flush, four-state reset, delay line in simulation and STA); bank routed at -0.007 ns ss and +0.063 ns ff with 146 slew pins; ECO at ed9756e (buf_2 left out, 30% slew margin): first slow step sized or added 198 cells and routed 749 nets, slew pins 346 at -0.047 ns, then DPL-0033 at an SRAM tie cell; change taken out (e336434), ECO restarted from the route stage and stopped in its first slow step"
eco1p,097e28c,iob_bank,copy of r10's first ECO step's last scratch route,,,,,,,"nets counted after each command: none lost after the ECO nets' detailed route, 43 stripped by the first antenna repair, 41 still without wires after its route, 65 after the third round; with the wires copied and put back (2256d81): 41 restored, then 6 violations and 72 nets for the next attempt; eco_splice.py's new check fails on r10's step with 65 nets"
r12,2256d81,both,r11's checkout resumed by stamps (bank ECO running when recorded),,,,,,,"the group's ECO ran again for the new cell names and came out as r11's; the bank's ECO restarted from r11's route stage: first step (clock) routed 35 nets in three attempts, passed the splice's lost-wire check, and sign-off's routing check passes on its database (no open net); not ended when recorded"
e13,20587b5,iob_bank,ECO trial on r11's route stage,-0.008,,0.061,,,,"eco_rounds.sh run directly on r11's bank route stage: clock step three attempts (25, 26 and 35 nets) with no violation, fast and slow steps changed nothing, final from the clock step; worst setup a recovery check u_edge_reset_sync.released to group_tx_tap_step[61] RESET_B (-0.008 ns at ss, flow extraction); hold buffers 0.69%; top word flops 4.630 to 5.216 ns at ss"
r13,20587b5,both,make signoff from a clean clone (machine stopped in the group sign-off),,,,,,,"clone at 253bdd4 pulled to 20587b5 in the bank's route stage; group byte for byte as r11's (setup +0.120 ns, hold +0.032 ns, LEF and Liberty alike); bank ECO as e13's; logs and reports lost with the machine"
t14,1b3df41,iob_bank,trial: repeaters at both mouths of a channel on r14's balanced tree,,,,,,,"127 nets between the tiers with at most 16 loads, 111 held to the centre channel; global route still had overflow after 241 extra iterations (20 minutes) against 13 without the repeaters; stopped and taken out (runs/closure_r12.rst)"
r14,20587b5,both,make signoff from a clean clone on a new machine,-0.034,-0.034,0.007,0,0,226722,"THREADS=8; group SIGNOFF PASS (setup +0.038 ns at ss, hold +0.078 ns at ff) and its own checks pass; bank routed at -0.034 ns ss (pad_i[7]) with 73 slew pins, ECO three rounds with no route violation, sign-off FAIL on 106 slew pins (antenna diodes of four buf_4-driven nets, worst 0.852 ns) and setup -0.034 ns at pad_i[7], stale pending rows; bank LVS, DRC, routing, antenna, IR, bench, mutants, equivalence pass; own checks: scan flush both levels, four-state reset, delay line, layout targets and SRAM reads pass; flat func ss setup -0.035 ns; clock report skew 0.704 ns at ss (limit 0.7)"
r15,8cf7d09,both,"r14's build copied, make signoff at the ECO's driver sizing and pair merge",0.079,,0.007,0,0,226741,"group ECO ran again and came out as r14's, SIGNOFF PASS; bank ECO slow step merged pad_i[7]'s buffer pair and sized four buf_4 to buf_8: setup +0.082 ns at ss and no slew pin in the flow, 10 nets routed in one attempt; bank sign-off fails only on stale pending rows (setup +0.079 ns, hold +0.007 ns); flat func ss setup -0.037 ns, a recovery path from u_edge_reset_sync into u_group3's word registers that the group views read 0.34 ns better; clock skew 0.704 ns at ss"
r16,25b988e,both,make signoff in r15's checkout (build started by r14 from a clean clone),0.079,,0.007,0,0,226734,"group ECO ran again and came out as r14's, SIGNOFF PASS (setup +0.038 ns, hold +0.078 ns); bank ECO merged pad_i[7]'s pair and the reset path's buf_4 pair into group 3, sized four drivers: SIGNOFF PASS (setup +0.079 ns at ss, hold +0.007 ns at ff, shift mode), no slew pin; flat timing passes (setup +0.094 ns at ss, hold +0.023 ns at ff, both modes); own checks pass but the clock report: skew 0.704 ns at ss (limit 0.7), group 3 word registers 4.345 ns to sequencer 2's at 5.049 ns"
r17,9988694,iob_bank,"trial: r16's build copied, bank ECO with late-leaf twins (stopped)",,,,,,,"clock step split sequencer 2's seven late leaves of the south word quarter 2 (4.99 to 5.05 ns against a limit of 4.908 ns from the groups' view) into twins on their shared input net; routed and extracted, the top's word flops came from 4.411 to 5.096 ns at ss against 4.460 to 5.049 ns in r16, so the skew would rise; stopped and taken out (2137ffd)"
r18,1ded33e,iob_bank,"trial: r16's build copied, bank ECO with the late leaves moved up (stopped)",-0.038,,,,,,first clock step moved leaves 31 and 32 of the south word quarter 2 to their parent's input net; leaf 30 became the latest sink at 5.053 ns and the moved registers came to 4.296 ns at ss; the slow step's scratch route grew from 6 to 13 to 39 nets; stopped for time and taken out (d48a5a7)
r16s,25b988e,both,signoff run --record on r16's databases,0.079,,0.007,,0,226734,"both levels SIGNOFF PASS and recorded in runs/signoff.csv: group setup +0.038 ns at ss and hold +0.078 ns at ff; bank setup +0.079 ns at ss, hold +0.007 ns at ff (shift), IR drop 0.039%, power 90.29 mW (estimate), mutants 93% and 70%"
h16,25b988e,both,make handoff RUN=r16 and its SDC check,,,,,,,"37 files with MANIFEST (tree marked dirty by the deliverable reports that make deliverables RUN=r16 had just written in the checkout); the 12 standalone SDCs (2 levels, 2 modes, 3 corners) time as the flow does within 0.005 ns in a fresh sta session; check-handoff-sdc-selftest fails on each damaged copy as it must"
r19,4ca143a,both,make signoff from a clean clone (stopped at the group's ECO by the end of a session),,,,,,,"flow identical to r16's; stopped during the group's first slow ECO step, so no figure"
r20,6bee3af,both,make signoff from a clean clone (stopped at the bank's route),,,,,,,"flow identical to r16's; stopped once the group-pin balancing of e20 was committed, since its result would not be the final commit's"
e20,a3cc382,iob_bank,"trial: bank ECO, finish, flat timing, clock report and bank sign-off on r16's bank route at 4 threads",0.082,,0.023,,0,,"clock step sized split_east to clkbuf_4, group registers 4.561/4.560/4.586/4.579 ns at ss (spread 0.025 ns, was 0.058 ns); 15 nets routed in two attempts; clock report skew 0.647 ns at ss and 0.225 ns at ff (CLOCK PASS); flat setup +0.165 ns at ss, hold +0.023 ns at ff, both modes (FLAT PASS); bank sign-off setup +0.079 ns, hold +0.007 ns, every check passed but lvs, levels and record (power 32.9 against 90.3 mW), which need the group's own sign-off in the same build folder"
r21,a3cc382,both,make signoff from a clean clone,0.052,,0.030,0,0,227725,"group SIGNOFF PASS (setup +0.120 ns at ss, hold +0.030 ns at ff); its floorplan differs from r14's in 33 pad registers (an ordering by object handle), so the whole layout differs; bank SIGNOFF FAIL on electrical (70 pins over the slew limit at ss: 68 on two crossing nets driven by buf_16, 1.24 ns, and the south word trunk's east half at 0.77 ns) and clocks (clock slew 0.156 ns at tt on nine registers of a leaf that also drives SRAM 3's clk0); bank setup +0.052 ns, hold +0.037 ns; flat timing passes (setup +0.083 ns, hold +0.058 ns); clock report fails: skew 0.821 ns at ss (group 3's I/O register 4.407 ns to SRAM 2's clk0 5.229 ns), group 3's I/O registers 0.151 ns under T, word_clk_out 0.301 ns after the fabric mean; every other own check passes"
e21,f984faa,iob_bank,"trial: bank ECO at 8 threads on r21's bank route, finish, clock report, flat timing and sign-off electrical, clocks, slack, routing, antenna",0.087,,0.042,,0,,"two slow nets split halfway, word_south_east given its own driver, SRAM 3's clk0 leaf split, split_west/east to clkbuf_4 then clkbuf_2; clock step nets routed in 3, 2 and 2 attempts; no slew pin, clock slew passes at tt; clock report skew 0.570 ns at ss (was 0.821), I/O registers within 0.118 ns of T, word_clk_out 0.301 ns after the fabric mean (fails by 1 ps, as in r21); flat setup +0.109 ns, hold +0.043 ns"
r22,f984faa,both,make signoff from a clean clone (stopped in the group's tree stage),,,,,,,"stopped once the forwarded-clock step of e22 was ready, so that the clean run would be at the final commit"
e22,1864dbd,iob_bank,"trial: bank ECO at 8 threads on r21's bank route, finish, clock report, flat timing and sign-off electrical, clocks, slack, routing, antenna",0.089,,0.016,,1,,"as e21, and word_clk_out's buffer moved from clknet_leaf_3_word_north_quarter2_clk to its parent's input net with a clkbuf_1 ahead of the port; clock report passes (skew 0.577 ns at ss, I/O registers within 0.124 ns of T, word_clk_out 0.203 and 0.059 ns after the fabric mean); flat setup +0.127 ns, hold +0.042 ns (shift ff); sign-off electrical, clocks and slack pass (shift output hold +0.016 ns at ff), routing fails on one met3 spacing violation between net10435 and top_word_root_clk at (1774.85, 457.30) um"
r23,d88ffa4,both,make signoff from a clean clone at d88ffa4 (stopped by the session's end in the group's route stage),,,,,,,
r24-a,d95642c,both,make signoff from a clean clone (stopped in the group's placement stage),,,,,,,"stopped once the ECO route's held-wire fix was committed, so that the clean run would include it"
e23,2535dca,iob_bank,"trial: bank ECO at 4 threads on r21's bank route, finish, clock report, flat timing and sign-off electrical, clocks, slack, routing, antenna",0.086,,0.015,,0,,"held trunk wires given to the ECO router as STRIPE boxes, read as drawn; steps routed in 3, 2, 2 and 1 attempts as in e22; sign-off routing, antenna, electrical, slack and clocks pass; clock report passes (skew 0.572 ns at ss, I/O registers within 0.125 ns of T, word_clk_out 0.203 and 0.059 ns after the fabric mean); flat setup +0.125 ns, hold +0.042 ns (shift ff)"
r24,2535dca,both,make signoff from a clean clone,0.054,,0.053,0,0,228089,"group SIGNOFF PASS (setup +0.054 ns ss, hold +0.084 ns ff); bank SIGNOFF FAIL on electrical (7 slew pins at ss, worst _5194_/A 1.472 ns on net7887, 3.0 mm from a clkbuf_16 repeater; a clkbuf_1 repeater at 0.78 ns; two tree leaves' inputs at 0.752 ns) and clocks (155.25 ps at tt at two registers of clkbuf_leaf_7_word_north_quarter1_clk); bank setup +0.087 ns, hold +0.053 ns; routing, antenna, drc, lvs pass; flat PASS (+0.080, +0.064 ns); clock report PASS (skew 0.582 ns ss, I/O registers within 0.081 ns of T, word_clk_out 0.286 and 0.097 ns after the fabric mean); every own check passes"
e24,9ba2239,iob_bank,trial: bank ECO at 4 threads on r24's bank route; stopped in the first clock step's route,,,,,,,"seven leaves split at the 0.22 ns target, net7887 split in the centre channel at (1731.4, 743.2) um, three quarter-2 leaves given drivers of their own; the scratch route's nets grew from 58 to 407 over 8 attempts (antenna diodes of rounds 2 and 4 left violations that released 21 and 84 more nets), and the ECO stopped"
r25,9ba2239,both,make signoff from a clean clone; bank stopped in the ECO's first clock step,,,,,,,"group SIGNOFF PASS; the bank ECO's first clock step failed as in e24, with the same attempts (58 to 407 nets over 8 attempts), so the bank has no final database and its sign-off, flat timing and the clock report could not run"
e26,0e31f0d,iob_bank,trial: bank ECO at 8 threads on r24's bank route; stopped by hand in the first slow step's route,,,,,,,"first clock step: seven leaves split at 0.22 ns, net7887's buf_8 put halfway along its 2,996 um route at (936.3, 345.2) um, leaves 31, 32 and 0 of quarter 2 on one new driver; routed in 3 attempts, _5194_/A at 0.47 ns at ss after it (1.38 ns before); the first slow step's nets grew from 12 to 49, 72, 104 and 194 over five attempts, each antenna round at a 30% margin placing 24 to 59 diodes and leaving 1 to 3 violations"
e26-a,0e31f0d,iob_bank,"scratch-route test of e26's first slow step, attempt 2 inputs (49 nets), 4 threads",,,,,,,"antenna margin 30%: 24 diodes, 1 violation, the same 23 nets released as in e26 at 8 threads; 30% with -diode_only: the same; 10%: 4 diodes, 0 violations and no antenna violation left"
r26,0e31f0d,both,make signoff from a clean clone (stopped in the bank's tree stage),,,,,,,"stopped once e26 showed that its bank ECO would not converge, so that the clean run would include the antenna margin of 650b403"
r27-a,650b403,both,make signoff from a clean clone (stopped in the group's placement stage),,,,,,,"stopped to empty the pending list first, since a row with nothing failing under it fails sign-off"
e27,650b403,iob_bank,trial: bank ECO at 4 threads on r24's bank route; lost with the machine in round 3's slow step,,,,,,,"first clock step routed in 2 attempts; round 1 slow step converged in 4 attempts (8, 37, 55, 84 nets); round 2 clock step 2 attempts (setup +0.021 ns before its slow step), round 2 slow step 2 attempts with no slew pin left after repair; round 3 clock and fast steps changed nothing; the machine was shut down while round 3's slow step (4 nets) was routing, so no sign-off ran on it"
r27,92caadd,both,make signoff from a clean clone; lost with the machine in the bank's route stage,,,,,,,"group stages finished; the machine was shut down during the bank's detailed route, so no figures were recorded"
r28,5ab86aa,both,make signoff from a clean clone,0.024,,0.023,0,0,227098,"group SIGNOFF PASS (setup +0.024 ns ss, hold +0.067 ns ff); bank SIGNOFF FAIL on electrical (2 slew pins at ss: wire9858/A 0.83 ns, driven by the a222oi_1 _5308_) and clocks (195.47 ps at tt at core_rdata[9], driven by the ECO's far buffer eco1_clock_far1); bank setup +0.064 ns, hold +0.023 ns (shift, ff); routing, antenna, drc, lvs pass; flat PASS (+0.044, +0.022 ns); clock report FAIL (skew 0.740 ns ss, latest sink SRAM 2's clk0 at 5.186 ns behind eco1_clock_far7); I/O registers within 0.112 ns of T, word_clk_out 0.220 and 0.077 ns after the fabric mean; the other own checks pass"
e28,9ab2c22 (earlier form),iob_bank,"trial: bank ECO at 8 threads on r28's bank route, sign-off, clock report and flat timing",0.064,,0.024,,0,,"SRAM clock pins out of the leaf splits (4 splits instead of 7), far buffers among the far sinks, a buf_4 after a logic cell over the slew limit; bank SIGNOFF FAIL on electrical (_5308_/Y 0.923 ns at ss after two such buffers) and clocks (187.22 ps at tt at core_rdata[9], 10 of 3213 pins); clock report PASS (skew 0.657 ns ss, 0.230 ns ff); flat PASS (+0.042, +0.024 ns)"
e29,9ab2c22,iob_bank,"trial: bank ECO at 8 threads on r28's bank route, sign-off, clock report and flat timing",0.061,,0.026,,0,,"core_rdata[9] moved from its branch net to leaf 30 of quarter 1; input drivers of _5308_ sized up (its output 0.83 to 0.82 ns); bank SIGNOFF FAIL on electrical (_5308_/Y 0.821 ns at ss) and clocks (180.97 ps at tt at ram_addr[29], 9 registers of clkbuf_4_15_0_word_south_quarter3_clk, whose net also runs to SRAM 3's clock pin and a dummy load); clock report PASS (skew 0.651 ns ss, 0.227 ns ff); flat PASS (+0.041, +0.022 ns)"
e30,7dd03db,iob_bank,trial: bank ECO at 8 threads on r28's bank route; not at sign-off when recorded,,,,,,,"SRAM 3's clock pin and the dummy load clkload116 moved to a copy of clkbuf_4_15_0_word_south_quarter3_clk on its input net: its nine registers at 0.105 ns of clock slew at ss after the first clock step (0.285 ns in e29), SRAM 3's pins at 4.650 and 4.766 ns, core_rdata[9] at 0.101 ns; the first slow step's route grew from 18 to 203 nets over five attempts"
r31,01315a5,both,make signoff from a clean clone,-0.163,-0.284,0.046,0,0,224790,"group SIGNOFF PASS (setup +0.054 ns ss, hold +0.084 ns ff, the figures of r24); bank SIGNOFF FAIL on slack (setup -0.163 ns at ss, pad_i[7] to u_group0/pad_i[7], 5 endpoints), electrical (156 slew pins at ss, worst ANTENNA_1503/DIODE 1.706 ns on the net of place7917/A, routed 5,473 um round the bank's east edge; SRAM 3's dout0[14] at 28.77 fF), record (the setup figure) and clocks (only because the pending clock-slew row has nothing failing under it); the ECO's first slow step was dropped after its route grew from 32 to 257 nets in eight attempts, so no slow step ran; flat FAIL (func setup -0.008 ns at ss, a pad path); clock report PASS (skew 0.591 ns ss, 0.244 ns ff; I/O registers within 0.129 ns of T; word_clk_out 0.263 and 0.090 ns after the fabric mean); the other own checks pass"
e31,301c0de,iob_bank,trial: bank ECO at 8 threads on r31's bank route; stopped once its clock step had been dropped,,,,,,,"the clock step put three buffers along the 5,473 um net of wire12431; on the progress DEF the clock step's route went back and forth between two sets of about 33 nets (15 shorts after each DEF written behind a diode round), was dropped after ten attempts, and the ECO went on without clock steps"
e31b,a8da5bd,iob_bank,"trial: bank ECO at 8 threads on r31's bank route, to the second round's fast step",,,,,,,"first clock step routed in five attempts (37, 38, 17, 38, 57 nets), first slow step in two (30, 9); place7917/A no longer over the slew limit after the chain of three buffers; after the first slow step setup -0.104 ns at ss (pad_i[54] to u_group3/pad_i[6], its port buffer and a buf_6 not merged because of an antenna diode between them) and one slew pin at 0.75 ns"
e31c,fd4552f,iob_bank,"trial: bank ECO slow steps at 8 threads from e31b's first fast step, finish and bank sign-off",0.032,0.000,0.063,,0,,"place9688 merged into pad_i[54]'s port buffer; every later step routed in one attempt; flow at 6_final: setup +0.032 ns ss, hold +0.063 ns ff, no slew pin; bank SIGNOFF FAIL on electrical (u_eye_ram3 dout0[14] 28.55 fF against 27.56 fF) and on the two pending rows with nothing failing under them; slack, antenna, routing, ir and clocks pass"
e32,168f978,iob_bank,"trial: bank ECO slow steps at 8 threads from e31b's first fast step, finish and bank sign-off",0.032,0.000,0.066,,0,,"four SRAM outputs over 26.2 fF buffered (u_eye_ram3 dout0[14] at 28.55 fF among them); first slow step routed in two attempts (39 and 28 nets), every later step in one; bank sign-off passes every check but electrical and clocks, which fail only on their pending rows; its 5_eco.odb is the one r32 built"
r32,168f978,both,"make signoff from a clean clone at 301c0de, brought to fd4552f during the bank's route and to 168f978 during the first clock step of its ECO",0.032,0.000,0.046,0,0,224910,"group SIGNOFF PASS (setup +0.054 ns ss, hold +0.084 ns ff); bank SIGNOFF PASS (setup +0.032 ns ss at pad_i[10], hold +0.046 ns at ff in shift at word_clk_out; no slew or capacitance pin over); flat PASS (setup +0.024 ns ss, hold +0.066 ns ff, both modes); clock report PASS (insertion at most 5.007 ns, skew 0.561 ns ss and 0.242 ns ff, I/O registers within 0.105 ns of T, word_clk_out 0.262 and 0.090 ns after the fabric mean); every own check passes; hand-off SDCs within 0.005 ns of the flow; then signoff --record and --release at both levels at cdeea13"
r33,da68833,both,make signoff from a clean clone (bench before the tests were merged),,,,0,0,,"group SIGNOFF FAIL: every bench run on the old first-word check; clocks: port skew 0.388 ns at ss (g_pin[10] data_odd on branch net clkbuf_3_4_0, 2.278 against mean 2.667) and clock slew 218 ps at tt (g_pin[3] history[17] on branch net clkbuf_3_0_0); flow at 6_final setup +0.086 ns ss, hold +0.039 ns ff. Bank routed (setup +0.079 ns ss, hold +0.052 ns ff) and its ECO stopped in the first clock step (ODB-0440: a register moved onto the missing output net of dummy load clkload70), so no bank sign-off (runs/closure_r34.rst)"
e33,636271d,both,trial: first ECO clock step at 4 threads on r33's routes of both levels,,,,,,,"bank clock step runs through (two far buffers, no error); group clock step moves data_odd and history[17] to their nearest leaves; crossing entry of the mended bridge passes on the synthesized bank (11 of 11) and fails on the RTL before the mend (u_core_ready_sync.meta and core_ready unlisted)"
r34,636271d,both,"make signoff from a clean clone at 636271d, brought to e390428 and 322aa9d (tb only) while the bank was built",0.113,0.0,0.056,0,0,224508,"group SIGNOFF PASS (setup +0.081 ns ss at pad_t[4], hold +0.036 ns ff, clock slew 121 ps at tt, port skew 0.085 ns at ss); bank SIGNOFF OPEN, only the pending receive latency spread open (1.20 word cycles against 0; receive 2.30 to 3.50 by run maximum, 2.20 to 3.50 over pins), setup +0.113 ns ss at pad_i[21], hold +0.056 ns ff; figures recorded with --record at both levels (runs/closure_r34.rst)"
r36,263cf3f,both,make signoff from a clean clone at 263cf3f,0.195,0.0,0.045,0,0,226524,"group identical to r34's (netlists, DEF, LEF and Liberty views byte for byte; GDS apart from its dates), SIGNOFF PASS; bank route setup +0.103 ns ss; bank SIGNOFF OPEN, only the pending receive latency spread open (setup +0.195 ns ss, hold +0.045 ns ff); check-flat FAIL: func ss -0.274 ns on 20 recoveries of group 3's word registers, all through hold10667 (dlygate4sd3_1, 1.24 ns) between u_edge_reset_sync.stage[3] and the core_rst_n mux; bank mutant survivor 110, the APB reset's test-mode bypass (runs/closure_r36.rst)"
r36e,f2af6d2,iob_bank,"make signoff again in r36's clone brought to f2af6d2: the bank's ECO and later stages built again",0.185,0.0,0.045,0,0,226529,"ECO clock step takes _9855_/A0 back to u_edge_reset_sync.stage[3] from hold10667; group SIGNOFF PASS (setup +0.081 ns ss, hold +0.036 ns ff); bank SIGNOFF OPEN, only the receive latency spread open (setup +0.185 ns ss at pad_i[7], hold +0.045 ns ff); FLAT PASS (func +0.108 ns ss, hold +0.048 ns ff); CLOCK PASS (insertion 4.927 ns, skew 0.587 ns ss and 0.231 ns ff, I/O registers within 0.103 ns of T, word_clk_out 0.244 ns after the fabric mean); every own check passes; bank mutants 93.3% and 80%; bank figures recorded with --record"
r37,b55b5a7,both,make signoff from a clean clone at b55b5a7,0.185,0.0,0.045,0,0,226529,"repeats r36e's figures at both levels (group SIGNOFF PASS, bank SIGNOFF OPEN with only the receive latency spread, FLAT PASS, CLOCK PASS, every own check passes); the GDS antenna check of commit 4a2fd88, run on its bank GDS, finds 116 violations, worst 2025 against 400 on met3 at place9364/A (stat_rx_tap[17]), none on the group (runs/antenna_r39.rst)"
r38,3a6515b,iob_bank,"r37's group with the new abstract, the bank built again in a clone at 3a6515b",0.154,0.0,0.040,0,0,226048,"abstract gives a pin diffusion only where it joins on the pin's layer or below (284 of 638 group pins without); 712 antenna violations at the bank's first global route (r37 566), 1,805 diodes; group SIGNOFF PASS, bank SIGNOFF OPEN with only the latency spread, FLAT PASS, CLOCK PASS; GDS antenna check 18 violations, worst 494 against 400 on met3 on each group's cal_err_word[28]; check-antenna-gds in its first form (Magic) did not end on the bank and was stopped"
r39,4a2fd88,both,"make signoff in a clone at 4a2fd88, with the group's synthesis, floorplan and power grid taken from r38's build",0.047,0.0,0.040,0,0,,"group output port buffers held on their pins (170 of 638 pins now without diffusion in the abstract); group SIGNOFF PASS (setup +0.069 ns ss, hold +0.076 ns ff); bank route setup -0.417 ns ss on core reset recoveries to the fabric port registers, +0.044 ns after the ECO's first slow step; bank SIGNOFF OPEN, only the latency spread (setup +0.047 ns ss, hold +0.040 ns ff); ANTENNA GDS PASS at both levels; check-flat FAIL: func ss -0.050 ns at pad_o[24] (runs/antenna_r39.rst)"
r39e,ee1e0fc,iob_bank,"make signoff again in r39's clone brought to ee1e0fc: the bank's ECO and later stages built again",0.047,0.0,0.040,0,0,224863,"ECO clock step takes out hold11606 (flat recovery of u_group0's falling-edge tristate registers +0.163 to +0.501 ns); group SIGNOFF PASS; bank SIGNOFF OPEN, only the latency spread (setup +0.047 ns ss, hold +0.040 ns ff); check-flat FAIL as in r39 (func ss -0.050 ns at pad_o[24], listed in signoff/pending); CLOCK PASS (insertion 4.998 ns, skew 0.569 ns ss and 0.224 ns ff); ANTENNA GDS PASS at both levels; every other own check passes; 12 HANDOFF SDC PASS; both levels' figures recorded with --record"
r40,ee1e0fc,iob_bank,"trial: r39e's build with the bank's ECO setup margin at 0.15 ns (not committed), stopped at the group's sign-off",0.058,0.0,0.094,0,0,,"ECO resized pad_i input buffers only; flat func ss still -0.050 ns at pad_o[24]; change dropped (runs/antenna_r39.rst)"
r41,3182267,iob_bank,"trial: pad corner repeaters buf_12 (not committed), the bank from its route in r39e's build",-0.111,-1.669,0.047,0,,,"route setup -0.111 ns ss; the ECO's first clock step stopped on DPL-0033, padding of the tie cell u_eye_ram3.g_macro.u_sram_18 (conb_1 on wmask0[2]), cause not traced; not timed flat, change dropped (runs/antenna_r39.rst)"
r42,e105aaa,iob_bank,"trial: r39's group and the bank to its clock tree, the bank from its route at e105aaa and its ECO again at 608e5d6 (eco.tcl kept at 5bc4b5c, whose only change drops the corner repeaters' names)",0.523,0.0,0.058,0,0,,"pad port buffers at the corridor corners (14 repeaters taken out); first ECO found no padding cell to resize (all on ruled nets), at 608e5d6 top_edge_north_pad1 to clkdlybuf4s25_1 (north root 4.876 to 4.547 ns, groups 4.564 ns); PAD WIRES PASS (worst 0.727 ns, pad_o[24] 0.408 ns, r39e 1.021 ns); CLOCK PASS (top edge +0.049 ns ss); FLAT PASS (func ss +0.287 ns, pad_o[24] +0.540 ns; hold ff +0.058 ns); not signed off (runs/pad_wires_r43.rst)"
r43,608e5d6,both,make signoff in a clean clone at 608e5d6,0.511,0.0,0.056,0,0,223920,"the same bank as r42; group SIGNOFF PASS; bank SIGNOFF FAIL in make signoff on record only (setup +0.511 ns against the recorded +0.047 ns), and run again with --record SIGNOFF OPEN with only the latency spread; FLAT PASS, CLOCK PASS, PAD WIRES PASS; ANTENNA GDS FAIL on the bank: u_group0/fab_tx_data[148] 414 against 400 on met2 (top's wire 205 in sign-off's check, the rest the group's met2 behind a port diode joined above met2) (runs/pad_wires_r43.rst)"
r44,1e99a11,both,"clean clone at 1e99a11, stopped in the group's build",,,,,,,stopped when trial r45 showed the route-stage pin diodes' cost
r45,1e99a11,iob_bank,"trial: r43's build, the bank from its route with 684 group pin diodes in the route stage (route.tcl kept at 608e5d6, the diodes sourced from pad_paths.tcl)",-0.123,-2.047,-0.057,,,,"cells beside the groups moved up to 14 um; routed clock moved (groups' registers 4.564 to 4.638 ns); first ECO clock step changed 187 cells and its routing met DRT-1231 at u_cal_seq1.settle_cycles[6]/RESET_B; stopped, diodes moved to placement (runs/pad_wires_r43.rst)"
r46,c8985e7,both,"make signoff in a clean clone at c8985e7, brought to acd4c83 before the bank's route and to 5ebfa2c before its ECO",,,,,,,"404 group pin diodes held through the bank's placement; group SIGNOFF PASS; bank ECO: top word sink at 5.437 ns after the first clock round, 194 leaf buffers in the second, whose routing left top_edge_north_clk without wires; no bank database (runs/pad_wires_r43.rst)"
r47,c8985e7,iob_bank,"trial: r43's group, the bank from placement at c8985e7 (404 pin diodes held through global placement), again from its route at acd4c83",-0.036,-0.283,0.392,,,,"route stopped first on pad_paths (pad_i[13]'s pin diode counted as a load), fixed in acd4c83; route setup -0.036 ns ss after the second repair; the first ECO clock step stopped on DPL-0033, route-stage diodes inside two conb_1 tie cells' padding (runs/pad_wires_r43.rst)"
r48,d8e8230,both,"make signoff in a clean clone at d8e8230, stopped in the bank's ECO",,,,,,,"the same bank as r46 to its ECO; first clock round routed in nine attempts, latest top sink 5.449 ns, 182 leaf buffers in the second round; stopped, diodes and the ECO changes taken out in b50cd13 (runs/pad_wires_r43.rst)"
