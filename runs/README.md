# Runs

One row for each run that decided something. Setup at SS, hold at FF, in ps. A record of each is beside this file.

| run | commit | stage reached | WNS | TNS | hold | overflow | DRC | area | record |
|---|---|---|---|---|---|---|---|---|---|
| slice trial | 44a5898 | detailed placement | +57.8 | 0 | -12.1 (ideal clock, before repair) | not routed | not routed | 19,039 synthesized cells, 5,247 um2, 44.5% | [slice_trial_place.rst](slice_trial_place.rst) |
| slice route 1 | b644d8e (flow before its hold margin change) | detailed route | +16.0 | 0 | +3.7 | 0 | 0 | 3,509 hold buffers | [slice_route.rst](slice_route.rst) |
| slice route 2 | b644d8e | GDS and abstract | +12.7 | 0 | +9.6 | 0 | 0 | 24,317 cells, 49.3% | [slice_route.rst](slice_route.rst) |
| slice sign-off 1 | b644d8e | full sign-off, FAIL on clock slew | +19.2 | 0 | +9.6 | 0 | 0 | 3,354 um2 cells, die 13,174 um2 | [slice_signoff_1.rst](slice_signoff_1.rst) |
| engine route 1 | 1bbd36e | GDS, whole sign-off run, FAIL | -386.6 (func) | -80.6 ns | -326.0 (SS) | 0 | 0 | 63,779 cells, 10,238 um2, die 720.8 x 246.0 um | [engine_route_1.rst](engine_route_1.rst) |
| slice sign-off 2 | b3a5742 | full sign-off, PASS | +19.3 | 0 | +7.3 | 0 | 0 | 24,255 cells, 3,348 um2, 49.2% | [slice_signoff_2.rst](slice_signoff_2.rst) |
| engine clock tree 1 | b3a5742 | clock tree, capped hold repair | -355.9 (func) | -71.8 ns | -198.6 | not judged | not routed | 6,780 hold buffers, 63,779 cells | [engine_clock_tree.rst](engine_clock_tree.rst) |
| engine trial | ce1bcf9 | global placement | -199.5 (func), -412.8 (flow) | -2.87 ns (func) | not judged | not judged | not routed | 46,419 own synthesized cells, 53,619 placed | [engine_trial_place.rst](engine_trial_place.rst) |
| engine place 2 | 5799538 to b3a5742 | detailed placement with setup repair | -3.9 (func) | -11.0 (func) | -16.7 before repair | not judged | not routed | 46,584 own synthesized cells, 54,164 placed | [engine_place_2.rst](engine_place_2.rst) |
| engine clock trunk | d99114a | clock tree, seven flow runs and six diagnostic runs | -110.9 (func, cts 7) | -2.06 ns | -20.6 (cts 7) | not judged | not routed | 7,362 hold buffers, 64,793 cells | [engine_clock_trunk.rst](engine_clock_trunk.rst) |
| engine route 2 | d99114a | GDS, sign-off run of the routed database, FAIL | -271.2 (func) | -11.95 ns | -27.2 | 0 | 0 | 64,793 cells, 10,681 um2 | [engine_route_2.rst](engine_route_2.rst) |
| ECO attempt 4 | c2e37d1 (ECO stage) on engine route 2 (d99114a) | ECO repair, detailed route of 47,146 nets, GDS; not signed off | -441.9 (func) | -16.23 ns | -1.3 | not run | 0 (router) | 65,398 cells, 10,734 um2, 7,647 hold buffers | [engine_eco_4.rst](engine_eco_4.rst) |
| stage keys | c472561 | detailed placement, keyed reruns (synth and floorplan skipped, place rerun on a hook edit) | +58.8 | 0 | -11.1 (FF, ideal clock, before repair) | not routed | not routed | 42.4% placed, die 164.86 x 83.70 um | [stage_keys.rst](stage_keys.rst) |
| RC correlation | 246109b | estimates of engine route 2 against its extraction | -292.6 at global route (not -113.9) | | | | | 66,951 nets compared | [engine_rc_correlation.rst](engine_rc_correlation.rst) |
| slice clock tree 3 | b235dd3 | clock tree on the old floorplan, chains by arrival | +7.3 | 0 | +4.7 | not judged | not routed | 363 hold buffers (4,407 before) | [slice_route_3.rst](slice_route_3.rst) |
| slice route 3 | b235dd3 | GDS, new floorplan | +17.1 | 0 | -5.4 (SRAM pins) | 0 | 0 (router) | 520 hold buffers, 44.8% | [slice_route_3.rst](slice_route_3.rst) |
| slice route 4 | b235dd3 and SRAM margin | GDS | +15.4 | 0 | -0.9 (lane outputs) | 0 | 0 (router) | 579 hold buffers, 44.9% | [slice_route_3.rst](slice_route_3.rst) |
| slice route 5 | 647a903 | GDS, whole sign-off run, FAIL on scan enable slew | +18.7 | 0 | +2.5 | 0 | 0 | 653 hold buffers, 44.9%, die 13,799 um2 | [slice_route_3.rst](slice_route_3.rst) |
| slice route 6 | 647a903 and SLEW_MARGIN 20 | GDS, whole sign-off run, FAIL on scan enable slew | +14.3 | 0 | +3.4 | 0 | 0 | 660 hold buffers, 44.9% | [slice_route_3.rst](slice_route_3.rst) |
| slice route 7 | 765c548 | GDS, whole sign-off run, FAIL on scan enable slew only | +16.6 | 0 | +1.4 | 0 | 0 | 652 hold buffers, 45.0%, die 13,799 um2 | [slice_route_3.rst](slice_route_3.rst) |
| slice route 8 | b1de1c5 | GDS, whole sign-off run, PASS (28 checks) | +18.7 | 0 | +1.9 | 0 | 0 | 643 hold buffers, 45.2%, die 13,799 um2 | [slice_route_4.rst](slice_route_4.rst) |
| engine route 5 | 765c548 | clock tree; global route stopped with overflow over slices 3 and 7 | -48.4 (tree) | -0.89 ns | +4.1 (tree) | over 20,000 cells | not routed | 2,854 hold cells, 61,464 cells | [engine_route_3.rst](engine_route_3.rst) |
| engine route 6 | 765c548, FIFO reach 160 um | clock tree | -100.6 | -13.34 ns | -11.1 | not judged | not routed | 3,367 hold cells | [engine_route_3.rst](engine_route_3.rst) |
| engine route 7 | 765c548, both strips 30 um | global route stopped, overflow as route 5 | -56.9 (tree) | -2.25 ns | -5.3 (tree) | 4,758 cells at iteration 20 | not routed | 3,397 hold cells | [engine_route_3.rst](engine_route_3.rst) |
| engine clock tree 2 | route-2 netlist, b235dd3 flow | clock tree, chains by arrival, lead 0 | -71.4 | -3.03 ns | -42.6 | not judged | not routed | 1,872 hold buffers | [engine_route_3.rst](engine_route_3.rst) |
| engine route 3 | 40ac735 RTL | clock tree, stopped in global routing | -107.2 | -19.06 ns | +5.0 | not judged | not routed | 2,355 hold cells | [engine_route_3.rst](engine_route_3.rst) |
| engine route 4 | 647a903, FIFO in the east strip | global route, overflow not cleared | -86.3 (tree) | -2.99 ns | -3.7 (tree) | strip overflow | not routed | 2,940 hold cells | [engine_route_3.rst](engine_route_3.rst) |
| engine route 8 | 543030d before its last edit (FIFO spread at 60% with its multiplexers) | global route stopped, overflow across the spine | -96.9 (tree) | -12.05 ns | -17.2 (tree) | 36,374 on 19,934 cells | not routed | 3,371 hold cells | [engine_route_4.rst](engine_route_4.rst) |
| engine route 9 | 543030d | GDS, sign-off run without decks before the ECO, FAIL on slack and slew | -44.2 | -0.93 ns | -26.3 (FF), -28.8 (SS) | 0 | 0 (router) | 61,572 cells, 66.5%, port skew 41.6 ps | [engine_route_4.rst](engine_route_4.rst) |
| engine route 9 ECO | ff4bc53 (ECO stage) on engine route 9 | ECO, detailed route of 2,042 nets, GDS, whole sign-off run with --record: OPEN on slack and slew, 27 passed | -12.8 | -45.9 ps | +2.3 (FF), +18.2 (SS) | 0 | 0 | 62,849 cells, 1,313 changed, 154 slew pins | [engine_route_4.rst](engine_route_4.rst) |
| ECO attempt 6 | sizing in place, uncommitted edit of the ECO stage, on engine route 9 | ECO detailed route, stopped in its second pass | not judged | | | 0 | 19,114 after the first pass (12,673 in attempt 5) | 406 drivers sized in place | [engine_eco_7.rst](engine_eco_7.rst) |
| ECO attempt 7 | `eco_rounds.tcl` as first written (committed with fixes made during the run) on engine route 9 | two extracted ECO rounds, GDS, sign-off run without decks and function checks: FAIL on routing and LVS (patches lost to the ECO's own extraction), slew 19 pins | +2.5 | 0 | +2.5 (FF), +12.4 (SS) | 0 | 0 (router), 54,347 by sign-off's rules | 62,993 cells, 1,840 changed or added | [engine_eco_7.rst](engine_eco_7.rst) |
| project checks, attempt 5 | 548066d levels (slice route 8, engine route 9 with attempt 5) | scan flush, four-state reset, flat timing, level figures | -24.8 (flat, slice 4 input) | -70.7 ps | +2.3 (flat, FF) | | | scan flush and reset pass on both levels | [engine_eco_7.rst](engine_eco_7.rst) |
| slice qnan ECO | e300839 on slice route 8 | ECO, GDS, sign-off from the checkout: FAIL on gatesim and rtl (base bench and RTL) and record | +11.8 | 0 | +4.6 | 0 | 0 | 628 cells added, 0 of 20,730 moved | [slice_qnan_eco.rst](slice_qnan_eco.rst) |
| clean build 1 | 548066d, fresh clone | slice: whole sign-off, PASS (28 checks), equal to slice route 8; top: global route, then detailed routing still running | slice +18.7; top -3.3 at global route | top -3.3 ps | slice +1.9; top +2.4 (FF) at global route | 0 | slice 0 | top 61,838 cells, 3,464 hold cells at global route | [clean_build_1.rst](clean_build_1.rst) |
| core workload | d6d0f98 | RTL bench | | | | | | 2.40 to 2.15 cycles a flit | [core_host_write_window.rst](core_host_write_window.rst) |
| message model | 58f46ba | Murphi | | | | | | deadlock found and fixed | [model_kept_grants.rst](model_kept_grants.rst) |
| slice-qnan sign-off | 81bfde4 on slice route 8 (ECO by make in two passes) | whole sign-off from the patched copy, PASS (29 checks) | +11.2 | 0 | +3.8 | 0 | 0 | 634 cells added, 0 of 20,736 moved, 45.4% | [slice_qnan_eco.rst](slice_qnan_eco.rst) |
| top grid trials | 72dc927 (route 9 with ECO attempt 5, grid redrawn by pdngen) | sign-off `--only lock,power,ir` on five grids | | | | | | IR 5.72% (10.8 um M7 pitch) to 2.14% (2.7 um, offset 46) on `VDD` | [engine_route_10.rst](engine_route_10.rst) |
| engine route 10 | 30c7758 (grid, NIC offset, edge margins) | GDS, sign-off `--only` before the ECO: IR, routing and LVS pass; slack, slew (454 pins) and port skew (48.7 ps, 1 register) fail | -71.8 (-1.7 at global route) | -582.8 ps | +1.8 (FF), +17.9 (SS) | 0 | 0 (router) | 61,839 cells, IR 1.95% / 1.74% | [engine_route_10.rst](engine_route_10.rst) |
| ECO attempt 8 | `eco_rounds.tcl` of e5f0e3d on engine route 10 | two extracted ECO rounds, detailed routing stalled at 4,331 violations; not signed off | -2.3 (flow report) | -3.3 ps | +2.1 (FF) | 0 | 4,331 (router) | 63,027 cells, 1,397 changed or added, 56 nets over 290 ps | [engine_route_10.rst](engine_route_10.rst) |
| ECO attempt 5 script on route 10 | `eco.tcl` of ff4bc53 on engine route 10 | ECO detailed route stopped on DRT-1231 at `u_host_write.stage_chunk[0][1]/SI` after its second pass (1,535 violations) | not judged | | | 0 | 1,535 when stopped | 935 cells changed or added, 1,421 nets | [engine_route_10.rst](engine_route_10.rst) |
| ECO attempt 9 | `eco_rounds.tcl` of a677c65 on engine route 10 | ECO round 1 routed incrementally: DRT-1231 once, then stalled at 1,002 violations (407 in the host-write FIFO's blocks); round 2 stopped by hand; not signed off | +0.3 (sizing, round 1) | | | 0 | 1,002 (router, round 1) | 703 cells changed or added (41 enable clusters, 443 slew buffers, 3 port-register clock buffers) | [engine_route_10.rst](engine_route_10.rst) |
| ECO attempt 10 | `eco_rounds.tcl` of 6c0c7b2 on engine route 10, 8 threads | two extracted rounds, round 1 routed in full, both routed clean, GDS; sign-off `--only` (no decks, no function checks): routing, LVS, IR, clocks pass; slack and slew open | -13.3 | -28.2 ps | +2.2 (FF), +19.2 (SS) | 0 | 0 (router) | 62,490 cells, 18 slew pins, port skew 30.5 ps, IR 1.95% / 1.74% | [engine_route_10.rst](engine_route_10.rst) |
| ECO attempt 11 | `eco_rounds.tcl` of 1f68524, resumed from attempt 10's round 2 | round 3 split 7 nets (31 buffers): routing stuck at 174 violations for 60 passes; round 4 stopped by its own family check (FLW-0985); not signed off | not judged | | | 0 | 174 (router) | 38 nets rerouted | [engine_route_10.rst](engine_route_10.rst) |
| ECO attempt 12 | round 3 of threshold voltage alone (uncommitted, in 383d2e0 with a change), resumed from attempt 10's round 2 | 27 swaps (+8.4 ps in the ECO's view), 12 family changes undone; lost with the machine in its final report | not known | | | 0 | not known | 15 swaps kept | [engine_route_10.rst](engine_route_10.rst) |
| clean build 2 slice | b67c1ae, fresh clone on the new machine | GDS, abstract, whole sign-off: PASS (27 in the clone); `--release` from the checkout: PASS (29) | +18.7 | 0 | +1.9 | 0 | 0 | slice route 8 reproduced, 45.2% | [clean_build_2.rst](clean_build_2.rst) |
| clean build 2 qnan slice | b67c1ae/4be9298 | ECO, sign-off from the patched copy: PASS (29) | +11.2 | 0 | +3.8 | 0 | 0 | 634 cells added, 0 of 20,736 moved | [clean_build_2.rst](clean_build_2.rst) |
| clean build 2 top ECO | b67c1ae (round 3 by repair_timing vt_swap) | full ECO; sign-off stopped after LVS: FAIL on parasitics and LVS (479 nets lost their wires in round 3) | -3.3 | -12.2 ps | -7.5 (FF) | 0 | 0 (router) | route 10 and ECO rounds 1-2 reproduced exactly | [clean_build_2.rst](clean_build_2.rst) |
| ECO attempt 13 | f9ca2f3, round 3 by replace_cell, resumed from clean build 2's round 2 | round 3, GDS, whole sign-off with --record cut off in its DRC: every other check passes but slew (open) and the stale engine:slack row | +8.4 (flow) | 0 | +2.2 (FF) | 0 | 0 | 53 swaps, all 64,646 wires kept, 18 slew pins | [clean_build_2.rst](clean_build_2.rst) |
| engine route 11a | c7b9df6 (branch `route11`): enable clusters in the flow, die margins closed to M1-M6 | global route | -2.7 | -2.7 ps | +1.7 (FF), +18.5 (SS) | 0 | not routed | 62,626 cells, 819 enable clusters; edge nets still on M2 in the slice's free band | [engine_route_11.rst](engine_route_11.rst) |
| engine route 11b | 23f4197 (branch `route11`): closed boxes 1 um into each slice | global route | -3.4 | -5.9 ps | +2.3 (FF), +15.4 (SS) | 0 | not routed | 62,692 cells; edge nets through the spine; 45 slew pins in the estimate | [engine_route_11.rst](engine_route_11.rst) |
| make signoff 1 | e0c7978 in clean build 2 (slice and top stages skipped by key, timing ECO in full) | slice and qnan slice sign-off, top ECO, engine-base sign-off; stopped after phase 2 | slice +18.7, top +8.4 | 0 | slice +1.9, top +2.2 (FF) | 0 | 0 (top and slice) | slice-base PASS (27), slice-qnan PASS (28), engine-base OPEN on slew only (27 passed, 18 pins); yield ECO killed for memory | [make_signoff_1.rst](make_signoff_1.rst) |
| engine-qnan sign-off 1 | e0c7978 (patched copy), by hand on make signoff 1's build | whole sign-off with --record | +8.4 | 0 | +2.2 (FF) | 0 | 0 | OPEN on the base top's slew only, 27 passed; lock PASS from f5286b4 | [make_signoff_1.rst](make_signoff_1.rst) |
| slice releases | 202e915 (slice-base, checkout) and e0c7978 (slice-qnan, patched copy) | `--release` runs of make signoff 1's slices | +18.7 and +11.2 | 0 | +1.9 and +3.8 | 0 | 0 | SIGNOFF PASS, 29 checks each | [make_signoff_1.rst](make_signoff_1.rst) |
| slew stage, attempt 14 | cbc9ffb on make signoff 1's timing ECO | split and placement (5 buffers, 0 base cells moved); incremental routing stopped on DRT-1231; whole-design routing ended at 125 violations | not judged | | | | 125 (router) | VSS against clock trunks on M1-M2, as attempt 11; iteration sign-off (no decks): the split nets pass, 1/7/39 other slew pins (SS/TT/FF), hold -0.5 ps at FF, LVS and routing pass, FAIL | [engine_slew_eco.rst](engine_slew_eco.rst) |
| slew stage, attempt 15 | 175949b on make signoff 1's timing ECO | split, pin-access step (98 nets), incremental routing clean in 4 passes, GDS | +8.5 (flow report) | 0 | +2.2 | not judged | 0 (router) | 5 buffers, 0 base cells moved, 71 other nets' wires changed | [engine_slew_eco.rst](engine_slew_eco.rst) |
| slew sign-off | 83aa1f6, attempt 15's database (`signoff run signoff/engine.toml --record`) | full sign-off, `SIGNOFF PASS engine-base: 29 passed` | +8.5 | 0 | +2.2 | 0 | 0 | die 183,848 um2, 66.6%, IR 1.95% | [engine_slew_eco.rst](engine_slew_eco.rst) |
| yield ECO on attempt 15 | 175949b (ECO), 7e87c77 (sign-off) | routed clean, GDS; sign-off stopped in its DRC deck: equivalence, gate simulation, slack and electrical fail | -1,087.1 | -29.53 ns | +2.3 | not judged | 0 (router) | 216 cells added, 28 removed, 0 moved | [engine_yield_eco.rst](engine_yield_eco.rst) |
| flat timing on the slew sign-off | 7e87c77 (`make flat-timing` on that run's extraction) | both levels, every slice, both modes, SS and FF: FAIL | -1.9 (receive inputs) | -21.0 | +2.2 | | | across the slices +25.7 setup, hold met | [make_signoff_1.rst](make_signoff_1.rst) |
| engine-qnan sign-off 2 | 57dc726 (patched copy), on the slew stage's top | whole sign-off with --record | +8.5 | 0 | +2.2 (FF) | 0 | 0 | SIGNOFF PASS, 28 passed; lock PASS from the checkout; IR 1.96% | [engine_slew_eco.rst](engine_slew_eco.rst) |
| engine-base release | 57dc726 | `signoff run signoff/engine.toml --release` on the slew stage's top | +8.5 | 0 | +2.2 | 0 | 0 | SIGNOFF PASS, 30 passed (record check 18 of 18) | [engine_slew_eco.rst](engine_slew_eco.rst) |
| engine-qnan release | a9234c5 (patched copy) | `make signoff-engine-qnan QNAN_SIGNOFF_FLAGS=--release` on the slew stage's top | +8.5 | 0 | +2.2 | 0 | 0 | SIGNOFF PASS, 29 passed (record check 18 of 18); lock PASS from the checkout | [engine_slew_eco.rst](engine_slew_eco.rst) |
| yield ECO trials to placement | 70c4075, 00dcf5c (`ENGINE_YIELD_STOP=placed`, outside the build) | patch by proof, repair, placement; no routing | new flags -8.5 on placement estimates (base itself -71.9 there) | | | not routed | not routed | 587 cells added, 360 removed; every compared endpoint equal to the revision | [engine_yield_eco.rst](engine_yield_eco.rst) |
| make signoff 2 (started) | ea789ae, pulled to 00dcf5c | slice sign-off `SIGNOFF PASS slice-base: 28 passed` (lock PASS); stopped in the top's detailed routing to free memory | slice +18.7 | 0 | slice +1.9 | | | to be resumed | [make_signoff_2.rst](make_signoff_2.rst) |
| yield ECO by proof, routed | 00dcf5c | ECO, incremental detailed route (49 min, 0 violations), GDS | -25.9 (flow) | -163.4 | +2.3 | | 0 | 587 cells added, 360 removed, 88 base cells resized (0.12%); its first sign-off killed for memory after equiv, gatesim, electrical and frozen passed | [engine_yield_eco.rst](engine_yield_eco.rst) |
| yield sign-off 2 | 3b488e4, swap stage (89 SLVT swaps, wires kept) | whole sign-off with --record | +7.3 | 0 | +2.3 | 0 | 0 | SIGNOFF FAIL, 28 passed, failed: levels (slice run on the base RTL); pick loop 788.2 ps | [engine_yield_eco.rst](engine_yield_eco.rst) |
| yield pick-loop trial | cd2c680, outside the build | swap stage with the loop pass | +7.3 (flow) | | +2.3 | | | loop 748.7 ps (budget 754), 114 swaps | [engine_yield_eco.rst](engine_yield_eco.rst) |
| yield sign-off 3 | c1d9a12, swap stage with the loop pass (114 swaps) | slice run from the yield copy, then whole sign-off with --record | +7.3 | 0 | +2.3 | 0 | 0 | SIGNOFF PASS engine-yield, 29 passed; lock PASS from the checkout; pick loop 748.7 ps; scan flush pass | [engine_yield_eco.rst](engine_yield_eco.rst) |
| engine-yield release | c8a58b0 (patched copy), yield sign-off 3's database | `make eco-yield-signoff YIELD_SIGNOFF_FLAGS=--release` | +7.3 | 0 | +2.3 | 0 | 0 | SIGNOFF PASS engine-yield: 30 passed; not applicable: lock, antenna, rebuilt, faults; lock PASS from the checkout | [engine_yield_eco.rst](engine_yield_eco.rst) |
| make signoff 3 (resumed) | 38bfd0b (repaired RTL), 86b6d39 to 8e36092 (top ECO stages) | slices signed off (`SIGNOFF PASS slice-base: 28 passed`, `slice-qnan: 28 passed`), slice checks PASS; top routed, timing ECO, slew stage, gate threshold-voltage stage; engine-base sign-off FAIL on slew alone (electrical: 4 pins at FF up to 0.84 ps over; clocks: 12 pins at TT up to 0.59 ps over), slack PASS; yield ECO stopped on register names (FLW-0974) | top +5.7 (flow report; -72.8 before the ECO, -19.1 after it) | 0 | +1.0 (FF), +19.1 (SS) | 0 at global routing | 0 (router) | 62,812 cells, 3,293 hold cells, SLVT 10.1% | [make_signoff_3.rst](make_signoff_3.rst) |
| engine-base sign-off, make signoff 3 | 4327daa, ceab0dc's slew stage and 8e36092's gate stage | full sign-off with --record, `SIGNOFF PASS engine-base: 29 passed` | +5.7 | 0 | +1.0 (FF), +8.5 (TT), +19.1 (SS) | 0 | 0 | clock slew 51.9 ps, port skew 40.0 ps, IR 1.96% / 1.74%, 290.3 mW | [make_signoff_3.rst](make_signoff_3.rst) |
| top checks on that top | 4327daa | scan flush (56 chains), four-state reset, level figures: PASS; flat timing: FAIL on hold | +2.8 (flat) | 0 | -3.8 (flat, FF, u_slice_6 tx_word[4]) | | | the view reads +8.55 ps on the same path (late-derated arc) | [make_signoff_3.rst](make_signoff_3.rst) |
| yield ECO, make signoff 3 | ba8ea9e (name map for the live counters) on the gate stage's result | proof (181 changed endpoints, check 1: 0 of 17,684 differ), incremental route clean, swap stage | -27.9, -13.9 after the swap stage | -344.5, -83.8 ps | +0.4 | | 0 (router) | 637 cells added, 439 removed, 178 base cells moved; not signed off (setup) | [make_signoff_3.rst](make_signoff_3.rst) |
| slice-output hold stage | 8322992 on the gate stage's result | one BUFx2 SLVT at a D pin, incremental route clean, GDS | +6.1 (flow report) | 0 | +0.9 (FF), +19.1 (SS) | | 0 (router) | 2 nets and 68 for pin access routed, 66 other wires changed | [make_signoff_3.rst](make_signoff_3.rst) |
| engine-base sign-off on the final base top | 18387fb, the slice-output hold stage's result | full sign-off with --record, `SIGNOFF PASS engine-base: 29 passed` | +6.1 | 0 | +0.9 (FF), +8.5 (TT), +19.1 (SS) | 0 | 0 | clock slew 51.9 ps, port skew 39.7 ps, IR 1.96% / 1.74% | [make_signoff_3.rst](make_signoff_3.rst) |
| flat timing on the final base top | 18387fb | `make flat-timing`: PASS; `make flat-timing-qnan`: FAIL on setup | +0.7 (base slices), -1.6 (qnan slices, receive input) | -2.1 ps (qnan) | +0.9 (across the slices +6.0) | | | | [make_signoff_3.rst](make_signoff_3.rst) |
| engine-qnan sign-off on the final base top | 6ea898c (patched copy) | full sign-off with --record: `SIGNOFF FAIL engine-qnan`, 27 passed, failed: design (13 bench runs, at most 12) | +6.1 | 0 | +0.9 | 0 | 0 | records not committed; qnan views pass | [make_signoff_3.rst](make_signoff_3.rst) |
| engine-qnan sign-off, bench in twelve runs | 22addd4 (patched copy) | full sign-off with --record: `SIGNOFF PASS engine-qnan: 28 passed`; lock PASS from the checkout | +6.1 | 0 | +0.9 | 0 | 0 | the qnan vector files in one `special` run (`+vectors2`) | [make_signoff_3.rst](make_signoff_3.rst) |
| status crossing repair | 7f38af0 (RTL before it: 9215329's `status_crossing.sv`) | bench `reset_fabric` with twenty new rounds; sign-off's function checks | | | | | | before: BENCH FAIL, 4 errors; after: all twelve bench runs pass, function checks 5 passed (mutants 29 of 30, 19 of 20) | [top_rtl_repair.rst](top_rtl_repair.rst) |
| make signoff 4 (started) | 564ce46 (slice), 7f38af0 (top) | slice and qnan slice signed off (`SIGNOFF PASS slice-base: 28 passed`, `slice-qnan: 28 passed`, records unchanged), slice checks PASS, yield slice sign-off PASS (28); the top to global routing, no overflow, then in detailed routing | slice +18.7; top -17.3 at global routing | -40.5 ps | +2.9 at global routing | 0 | | 61,951 cells, 3,012 hold cells at global routing | [make_signoff_4.rst](make_signoff_4.rst) |
| make signoff 4, top route and timing ECO (not finished) | 93e0532, 9171d66 (ECO stage) on 7f38af0 | top detailed route, 0 violations; timing ECO round 1 routed with 0 violations, round 2 in incremental routing when the session stopped; the build folder did not survive to the next session | -29.6 (flow report before the ECO) | -178.9 ps | -1.4 (FF), -3.3 (SS) | 0 | 0 (router) | 61,951 cells, 3,012 hold cells, SLVT 9.1%; round 1: 1,015 cells changed, full global route without overflow | [make_signoff_4.rst](make_signoff_4.rst) |
| status crossing, events after the release | 34f7e93 (RTL before it: 7f38af0 and 9215329) | bench `reset_fabric` with twenty more rounds; sign-off's function checks | | | | | | 7f38af0: BENCH FAIL, 36 errors; 9215329: 3 errors; 34f7e93: BENCH PASS, function checks 5 passed (mutants 29 of 30, 19 of 20) | [top_rtl_repair.rst](top_rtl_repair.rst) |
| make signoff 5 (phase 1) | 34f7e93 (RTL), d5eb1fb (flow) | slice and qnan slice signed off (`SIGNOFF PASS slice-base: 28 passed`, `slice-qnan: 28 passed`, records unchanged), slice checks and yield slice sign-off PASS; the top routed clean, then the timing ECO, slew, gate threshold-voltage and slice-output hold stages; phases 2 and 3 not run, the build folder lost with the machine | slice +18.7; top +0.5 (flow report) | 0 | slice +1.9; top +0.2 (FF) | 0 | 0 (router) | 63,637 cells, SLVT 11.3%; one Liberty slew miss, 375.5 ps at `eco_slew_buffer_1/A` | [make_signoff_5.rst](make_signoff_5.rst) |
| make signoff 6 (phase 1) | 34f7e93 (RTL), ce807bf and 38878eb (slew stage) | slice and qnan slice signed off again (`SIGNOFF PASS slice-base: 28 passed`, `slice-qnan: 28 passed`, records unchanged), slice checks and yield slice sign-off PASS; the top to its timing ECO with make signoff 5's figures; the slew stage of ce807bf stopped (its split kept the driver's wire long); that of 38878eb, the gate stage and the slice-output hold stage done, no pin over a Liberty limit; phases 2 and 3 not run | slice +18.7; top +0.5 after the gate stage (flow report) | 0 | slice +1.9; top +0.2 (FF) | 0 | 0 (router) | 63,637 cells, SLVT 11.3% | [make_signoff_6.rst](make_signoff_6.rst) |

`signoff.csv` holds the figures that `signoff run --record` wrote for the slice and the top in their last recorded sign-off runs.
