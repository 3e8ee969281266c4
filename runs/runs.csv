run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001-first-placement,detail_place,0.56,0.00,-0.67,n/a,n/a,712179,ideal clocks; worst path us_txd[7] from a transmit flop far from its pad
002-divider-clock,early sign-off,n/a,n/a,n/a,n/a,n/a,n/a,timer did not finish in 15 min with the divider flop's clock pin as source; 75 s after the fix
003-rst-n-crossing,synth,-1.03,n/a,n/a,n/a,n/a,n/a,synthesis estimate; rst_n through the SPI clear arcs into ring_clk flops; +0.16 after the fix
004-port-registers,detail_place,1.06,0.00,-0.66,n/a,n/a,706796,ideal clocks; ring port registers held at their pads
005-output-registers,detail_place,1.34,0.00,-0.66,n/a,n/a,703437,ideal clocks; every output register held at its pad; setup repair
006-tree-trial,trial tree,1.27,0.00,-2.62,n/a,n/a,n/a,scratch session; propagated clocks; latency 1.82-2.53 ns; no repair
007-spare-reach,detail_place,1.34,0.00,-0.66,n/a,n/a,708627,spares planned for 140 um; 146 groups; farthest row point 141.2 um
008-clock-tree,cts,1.25,0.00,0.03,n/a,n/a,n/a,trunk of 8 buf_16 to the core centre; latency 2.20-2.68 ns and skew 0.48 ns at placement; nets listed gave 1.39 ns skew
009-first-route,eco,-1.66,-6.46,0.07,144,14,n/a,flow's own extraction; TDM inputs short of setup; 14 grid vias at u_strm_ret; tester inputs moved to 2 ns
010-fill-density,gds,n/a,n/a,n/a,n/a,n/a,n/a,own tiled fill; global Metal1 30.9 to 35.4%; Activ 35.9%; GatPoly 15.8%
011-first-signoff,signoff,-5.10,-218.09,-0.04,144,41,760865,SIGNOFF FAIL; func +1.25/+0.10 and shift clean; capture budgets; ports on TopMetal2; local density; TV1 grid vias
012-second-signoff,signoff,1.25,0.00,0.10,144,10,760865,SIGNOFF FAIL; timing clean in every mode and corner; LVS clean; drc only MnFil.h windows in the core; us_sd/ds_sd capture bound fixed after
013-core-fill,drc only,n/a,n/a,n/a,n/a,1,n/a,1 um squares in the core on Metal1 to Metal4; M1Fil.h M3Fil.h M4Fil.h pass; one M2Fil.h window at 24.08%
015-recorded-signoff,signoff,1.25,0.00,0.10,144,1,760865,28 checks pass; drc only one M2Fil.h window at 24.08%; figures written to runs/signoff.csv
016-mutant-survivors,mutants,n/a,n/a,n/a,n/a,n/a,n/a,design bench coverage and mutants only; 28/30 and 16/20 caught as in 015; survivors 29 and 91 equivalent; 6 92 99 100 not reachable at the pins (review M1-M4); no test added
017-routed-outline,signoff,0.99,0.00,0.09,185,1,760760,outline from the routed growth: 53.05% routed on a 1984.8 um core and 7.534 mm2 die; decap kept through the ECO (8.43%); 170 spare groups reach the 512x32 interiors; drc only M2Fil.h
018-fill-margin,gds,n/a,n/a,n/a,n/a,1,n/a,strips in the core on Metal2 to Metal4 and a larger front-end tile; worst Metal2 window 28.06%; Activ 36.69% GatPoly 16.22%; kit deck: density and filler rules clean; 512 metal1_pin_Offgrid in the kit's 256x32 SRAM
019-clean-signoff,signoff,0.78,0.00,0.08,194,0,753544,make signoff from a clean checkout of fb7fb31 in 65 min; SIGNOFF PASS with 29 checks; own checks pass; spare reach in the 1024x32 centres stays open
020-release,release,0.78,0.00,0.08,194,0,753544,release 1.0 of fb7fb31: make views in 31 s; signoff --release SIGNOFF PASS in 36 min
021-role-change-bench,bench,n/a,n/a,n/a,n/a,n/a,n/a,+test=rolechange: fails on the 1.0 RTL with 313 errors (46 and 45 new-stream bytes served at old positions) and passes on the 1.1 RTL; bypass 8 clocks after the CTRL write
022-record-items,checks,n/a,n/a,n/a,n/a,n/a,n/a,capture outputs held from the capture edge to the first shift strobe at 40 ns in RTL and routed simulation and in timing; rnc_ctrl_direction unit bench repeats run 016's table
023-metal-eco1,eco,n/a,n/a,n/a,n/a,0,n/a,metal-only ECO 1 on the release database: six spares of groups 54 and 37; 13 nets rerouted on Metal2 and Metal3; masks Metal1 (Via1 landings) Via1 Metal2 Via2 Metal3 changed; no cell added moved resized or removed
024-port-multicycles,checks,n/a,n/a,n/a,n/a,n/a,n/a,MII and TDM exceptions hold in RTL and routed simulation; MII output hold at the mii_rx_clk pin -1.296 ns slow and -0.707 ns fast; crossings line 38 also names scan and reset pins (passing)
025-clean-signoff-1.1,signoff,0.78,0.00,0.08,n/a,0,753544,make signoff from a clean sibling clone of 3ae10c1 in 71 min: base 29 and ECO 30 checks passed; both failed record on the multicycle sum (7 against 16 recorded after the capture multicycle change); own checks fail only on listed items
026-release-1.1,release,0.78,0.00,0.08,n/a,0,753544,release 1.1 of 6bde11a on run 025's build: base SIGNOFF PASS (30); ECO SIGNOFF PASS (31) and with --release in 34 min; 13 nets rerouted and no cell changed; make views in 31 s
027-metal-eco2,eco,0.78,0.00,0.08,n/a,0,753544,metal-only ECO 2 on the 1.1 database: eight spares of groups 113 33 79 and 80; mii_rx_clk from a flop one ring clock ahead of the outputs (hold +8.865 ns slow at its pin); MII and TDM clears retimed; 32 nets rerouted; masks Metal1 to Metal5 and Via1 to Via4 changed; SIGNOFF PASS (30) with --record
028-clean-signoff-1.2,signoff,0.78,0.00,0.08,n/a,0,753544,make signoff from a clean sibling clone of 7578652 in 68 min: 1.0 SIGNOFF PASS (30) 1.1 SIGNOFF PASS (31) 1.2 SIGNOFF PASS (31) side by side; own checks fail only on listed items; the 1.1 and 1.2 DEFs equal runs 025 and 027; make views in 38 s
029-release-1.2,release,0.78,0.00,0.08,n/a,0,753544,release 1.2 of 7578652 on run 028's build: SIGNOFF PASS (31) with --release in 25 min; mii_rx_clk one ring clock ahead of the MII outputs (hold +8.865 ns slow at its pin)
030-power-1.2,power,n/a,n/a,n/a,n/a,n/a,n/a,release 1.2's power at the workload split by group from run 028's layout and sign-off activity: 79.151 mW against 79.175; clock network 27.5 mW; routing memories read every clock; 5396 flops change in under 1% of clocks
031-fold-layout,signoff,1.27,0.00,0.07,n/a,0,755200,folded RTL of be9d07d before any power measure: make gds in 3 min 52 s; sign-off 29 checks passed and record failed on the 1.0 recording (multicycles 10 against 7); power 80.085 mW
032-gated-layout,signoff,n/a,n/a,0.06,n/a,n/a,760929,140 clock gates of the power plan on the folded RTL: power 62.245 mW against the goal of 62.7; every DEF-based sign-off check passed; drc and lvs read a GDS still being written and were stopped
033-release-2.0-layout,signoff,1.30,0.00,0.08,n/a,0,763290,release 1.2's outline kept (die 7.534 mm2 against 7.555 when sized): power 62.602 mW against the goal of 62.7; 28 checks passed and mutants failed at 25 of 30 on two undecided equivalent mutants (listed as a tool item); figures recorded
034-released-builds,signoff,0.78,0.00,0.08,n/a,0,753544,make released-builds: 7578652's make signoff in a folder under the build with no lock beside it; SIGNOFF PASS for 1.0 (29) 1.1 (30) 1.2 (30) with lock not applicable; DEF sums and GDS layer digests equal to run 028's; own-check failures all rows of that commit's list; 72 min at THREADS=4
035-clean-signoff-2.0,signoff,1.30,0.00,0.08,n/a,0,763287,make signoff from a clean clone of cbd4ae8 (stages built at ef422a0): SIGNOFF OPEN (29 passed; open: mutants as a tool item); record matched; power 62.602 mW against the goal of 62.7; own checks all pass; exit 0
036-power-2.0,power,n/a,n/a,n/a,n/a,n/a,n/a,release 2.0 power by group: 62.576 mW against the sign-off's 62.602; clock pins 18.748 to 5.586 mW and tree 8.671 to 5.106 mW against release 1.2; 60.788 mW over a window of the configuration phase with no traffic
037-release-2.0,release,1.30,0.00,0.08,n/a,0,763287,release run of 2.0 on run 035's build: SIGNOFF FAIL (29 passed; mutants open as a tool item, which a release may not carry); release 1.2 stays the released design
038-released-builds-2.0,signoff,0.78,0.00,0.08,n/a,0,753544,make released-builds in run 035's clean clone: first run judged a failure after the 1.2 sign-off was killed for want of memory; second run RELEASED PASS (three SIGNOFF PASS, sums and digests equal to run 028, own-check failures all listed) in 68 min
039-datapath-reset-run,bench,n/a,n/a,n/a,n/a,n/a,n/a,dpreset run: datapath reset over SPI at all eight ring clocks of a TDM bit with data on every output; sign-off mutants on the RTL at 25d3e41: all draw 26 of 30 and control 16 of 20 (mutants 29 and 98 caught)
040-clean-signoff-2.0,signoff,1.30,0.00,0.08,n/a,0,763287,make signoff from a clean clone of 25d3e41 with an empty build folder: SIGNOFF PASS (30 passed); record matched; power 62.602 mW against the goal of 62.7; own checks all pass; exit 0
041-release-2.0,release,1.30,0.00,0.08,n/a,0,763287,release run of 2.0 on run 040's build (25d3e41): SIGNOFF PASS with --release (30 passed); release 2.0 is the released design; run 038's released builds stand
042-gate-route-trial,synthesis,n/a,n/a,n/a,n/a,n/a,506561,make gate-trial: route B infers 76 gates for 344 flops (28594 cells) as the reset constraints keep the other groups ungated; route A (the committed 3.0 RTL) 24207 cells with 230 of 5298 gated flops keeping a narrower hold path; route A taken
043-release-3.0-first-layout,signoff,1.01,0.00,0.08,n/a,0,715170,first 3.0 layout on the 2722.24 um die: SIGNOFF FAIL on power 63.68 mW against the goal of 62.7 (data pins of the write queues and ring packet receivers without hold paths) and on the record; 61.742 mW with their data pins isolated
044-release-3.0-recorded,signoff,1.37,0.00,0.07,n/a,0,711043,3.0 with isolated data pins and the control queue gates split: SIGNOFF PASS with --record (29 passed); power 61.623 mW against the goal of 62.7 (2.0: 62.602); die 7.411 mm2; own checks pass; no redundant gate fault; mutants 26 of 30 and 18 of 20
046-released-builds-3.0,signoff,n/a,n/a,n/a,n/a,0,n/a,make released-builds at c0a2566: RELEASED PASS for 7578652 (1.0 to 1.2, 83 min) and 25d3e41 (2.0, 54 min): SIGNOFF PASS lines, DEF sums and GDS digests as recorded, own-check failures all listed
045-release-3.0,release,1.37,0.00,0.07,n/a,0,711043,make signoff from a clean clone of b7e61d6: SIGNOFF PASS (30 passed), record matched, goals met, own checks pass, exit 0; --release SIGNOFF PASS; views written; proof against 2.0 INCONCLUSIVE and listed; release 3.0 is the released design
048-proof-chain,equiv,n/a,n/a,n/a,n/a,n/a,n/a,3.0 RTL against 2.0 RTL by unit: 16 unit steps and the top (30 compared blocks) EQUIVALENT in 122 s; paired registers INCONCLUSIVE on four units so every step runs with free registers; four bad inputs NOT-EQUIVALENT
049-output-unit-proofs,equiv,n/a,n/a,n/a,n/a,n/a,n/a,MII transmitter and stream mapper against 2.0 from both resets held 8 clocks: EQUIVALENT in 11 s and 53 s with no hint; both output clears moved by one ring clock NOT-EQUIVALENT
050-bench-runs-3.1,bench,n/a,n/a,n/a,n/a,n/a,n/a,tdmlanes and ctlcount pass on the RTL in both simulators and on the routed netlist; ctlcount catches mutant 28 and 15 survives; mutants 27 of 30 and 18 of 20; test-file check fails on its seven bad inputs
051-transition-limits,signoff,1.37,0.00,0.07,n/a,0,711043,0.22 ns clock and 2.0 ns data limits met by the 3.0 layout (worst 0.201 and 1.774 ns slow); core side fixed at 1962.24 um; final DEF byte-equal to 3.0's, so no mask change
052-kit-sram-markers,drc,n/a,n/a,n/a,n/a,n/a,n/a,the kit deck on the 256x32 SRAM alone gives the same 512 metal1_pin_Offgrid markers at the same places as the chip: they come with the macro
053-release-3.1-recorded,signoff,1.37,0.00,0.07,n/a,0,711043,3.0 layout with the transition limits and the extra bench: SIGNOFF PASS with --record (29 passed) and the record unchanged; mutants 27 of 30 and 18 of 20; proof chain passes in 247 s
047-released-builds-3.1,signoff,n/a,n/a,n/a,n/a,0,n/a,make released-builds at cd99c51: RELEASED PASS for 7578652 (77 min) and 25d3e41 (47 min) and for b7e61d6 (3.0; 49 min; run alone before them); DEF sums and GDS digests as recorded; judge fails on all twelve bad inputs
054-release-3.1,release,1.37,0.00,0.07,n/a,0,711043,make signoff from a clean checkout of 185ea65 beside the lock: SIGNOFF PASS (30 passed) with the record matched and every own check passing in 48.5 min; --release SIGNOFF PASS; final DEF and GDS digests equal to 3.0's; release 3.1 is the released design
055-core-limit-trial,cts,1.36,0.00,0.04,n/a,n/a,n/a,core data limit in a layout-only file: synthesis byte-equal to 3.0 (24213 cells); with 3.0's placement the tree is 3.0's (1438 buffers; aim 83.6 ps); with the placement repair at 1.0 ns 1507 buffers at the same aim
056-layout-3.2,signoff,1.32,0.00,0.09,1123,0,723626,3.2 layout: core data pins at most 0.929 ns (3.0: 1.774 ns and 1030 over 1.0 ns); kit cut resistances from the tree on after a tree input read 0.147 ns here and 0.223 ns in sign-off; make signoff SIGNOFF PASS with every own check; 61.931 mW
057-bench-fold,bench,n/a,n/a,n/a,n/a,n/a,n/a,lane and counter bodies appended to stream and ctrl after a restart: twelve runs carry fourteen bodies in 15.5 s; mutants 27 of 30 and 18 of 20 counted by the sign-off; bad inputs fail with the bodies' messages
058-released-builds-3.2,signoff,n/a,n/a,n/a,n/a,0,n/a,185ea65 rebuilt in a worktree in 48 min: SIGNOFF PASS and sums equal to 3.0's; judge and bad inputs pass over all four commits; an extracted folder without the repository fails
059-release-3.2-recorded,signoff,1.32,0.00,0.09,n/a,0,723626,3.2 layout signed off with --record: SIGNOFF PASS (28 passed); five recorded figures move with the layout; mutants 27 of 30 counted by the twelve runs
060-release-3.2,release,1.32,0.00,0.09,n/a,0,723626,make signoff from a clean checkout of d408a97 beside the lock: SIGNOFF PASS (30 passed) with every own check in 38.8 min; --release SIGNOFF PASS; DEF and GDS digests equal run 056's; release 3.2 is the released design
061-hand-off-targets,checks,n/a,n/a,n/a,n/a,n/a,n/a,make ci in a fresh clone with an empty HOME at 4 threads in 12 min (largest process 1.0 GiB); report-masks 9.5 min 5.2 GiB; report-sram-drc 10.7 min 2.3 GiB; views 18 s; power split 61.897 mW; gate-trial failed on an unfilled job budget and passed after the fix
062-hand-off-loose-ends,checks,n/a,n/a,n/a,n/a,n/a,n/a,make bench 23 s 0.20 GiB; make equiv-release undecided after 58 min at 1.35 GiB as in run 045; gate trial counts traced to the RTL (3.x groups have no enable behind a wire gate) and the reset timing; clock-path limit still dropped by sign-off 1.6d
063-released-builds-one-run,release,n/a,n/a,n/a,n/a,n/a,n/a,make released-builds from a clean checkout of 4cee5f8 over 7578652 25d3e41 b7e61d6 185ea65 in one invocation at 4 threads: 3 h 34 min exit 0; every commit RELEASED PASS with DEF sums and GDS digests as recorded; 17 bad inputs fail; largest process 8.36 GiB and tree 40.0 GiB
064-test-mode-mux-faults,checks,n/a,n/a,n/a,n/a,n/a,n/a,reset-mux count mended to every mux on test_mode and the cone feeding only its unselected input: 102 faults at 20 muxes on the routed netlist of run 065's 3.3 layout (old script 6 at 2); 106 on 3.2's rebuilt netlist; 82 on the stitched netlist; three bad inputs pass
065-layout-3.3,signoff,1.29,0.00,0.09,0,0,717628,3.3 layout from synthesis with the bypass-abort mend: SIGNOFF PASS (29 passed) with --record; every own check passes; excepted endpoints 571 to 531 from scan links between spi_sck and ring_clk flops; mutants 27 of 30 and 18 of 20
066-release-3.3,release,1.29,0.00,0.09,n/a,0,717628,make signoff from a clean checkout of a8d5675 beside the lock: SIGNOFF PASS (30 passed) with every own check in 85 min beside other runs; --release SIGNOFF PASS; DEF and GDS digests equal run 065; release 3.3 is the released design; clock-path limit still dropped
067-released-builds-3.3,release,n/a,n/a,n/a,n/a,n/a,n/a,release 3.2 joins the released builds as a worktree of d408a97: sums from a make gds build whose netlist and DEF repeat run 060; make released-builds RELEASED_COMMITS=d408a97 THREADS=4 in 1 h 41 min beside other runs; RELEASED PASS; five bad inputs fail
068-top-metal-fill,drc,n/a,n/a,n/a,n/a,0,n/a,the kit's extra rules on release 3.3's merged GDS: TM1Fil.a 25129 and TM2Fil.a 27269 markers (every 4.8 um top-metal tile); with 5.4 um tiles sign-off drc with the extra rules passed (863 rules); masks TopMetal1 and TopMetal2 changed; both decks on ten cut windows show only the kit's pad cells (Pad.fR; Pad.kR; Pad.d1R) and the SRAM's offgrid pins besides the seal ring and an SRAM that the cut breaks
069-release-3.4,release,1.29,0.00,0.09,n/a,0,717628,make signoff from a clean checkout of 660921e beside the lock with the kit's extra rules: SIGNOFF PASS (30 passed) with every own check in 84.4 min at 8 threads beside other runs; --release SIGNOFF PASS without the extra rules; DEF equal to run 065 and GDS digests equal to run 068's mended fill; release 3.4 is the released design; clock-path limit still dropped
