run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,std_area_um2,cells,note
001-first-synthesis,c353f72,synthesis,-158,,,,,18895,114326,WQ_DEPTH 3; synthesis estimate; 2.4 times the planned cells
002-placement-wq2,5d95063,placement,-55.5,-996.7,-5.1,29,,17686,126347,WQ_DEPTH 2; S 267.84 um; utilization 52.9%
003-clock-tree-trial,30b0f66,cts,-100.4,-137108,1.6,,,,,trial placement of the WQ_DEPTH 3 netlist; core_clk 321 to 356 ps estimated; RX 98 to 106 ps
004-first-routed-layout,6d59f03,final,-61.6,-63958,6.8,10,556,24153,154084,WQ_DEPTH 2; overflow on M6 only; markers all at notch pins; TX window -49 ps; 23106 hold buffers
005-hold-margin,d044323,eco,-73.0,-62139,4.4,9,556,23562,146235,hold margin 5 ps at CTS and global route; 14739 hold buffers
006-rtl-paths-at-placement,95bbefd,placement,-3.4,-3.4,-5.2,,,20379,93900,register paths only; from -78.2 ps at c0baf05 by three RTL changes
007-clean-route,e33fcf1,final,-9.5,-3043,0.3,0,0,21335,119163,RTL 95bbefd; S 267.84 um; utilization 52.7%; scan_en bound from the mean clock arrival -9.5 ps; 5470 hold cells
007-clean-route,1a130c5,final,1.0,0,0.5,0,0,20868,113038,RTL 95bbefd; SDC 8ecd500; S 263.52 um; utilization 53.6%; TX window met at both corners; 5247 hold cells; core_clk skew 85 ps
008-shift-hold-and-clock-gates,ce2a81b,final,3.5,0,3.3,0,0,20817,112236,RTL 95bbefd; both modes timed from the tree on; shift hold +9.5 ps at FF; TX window 3.3 ps or more a side; ICGx2 SLVT gates; core_clk 237 to 317 ps at SS; 4388 hold cells; sign-off slack passes; IR estimate 5.35%
009-power-grid,dfbe78a,final,4.5,0,3.2,0,0,20859,112484,RTL 95bbefd; M5 straps 0.216 um every 2.16 um with 2x2 cuts to M8; IR estimate 1.66% VDD and 1.57% VSS (from 5.35% and 5.03%); sign-off IR 0.90% and 0.92%; utilization 53.5%; 4412 hold cells; SLVT 9.6%; TX windows re-centred by threshold on the final wires
010-full-signoff,ce2a81b,signoff,4.1,0,3.4,0,0,20817,112236,whole sign-off of the layout of runs/008: 28 checks pass; record open; IR 1.56% VDD and 1.80% VSS; power 84.0 mW at TT
011-outline-and-hold-cells,23d276e,placement,,,,,,,113361,trial with a 1.08 um core margin (uncommitted): the floorplan check failed; 50.7% placed against 53% +- 2 points
011-outline-and-hold-cells,23d276e,route,,,,1,,,,trial with a 1.62 um core margin and macros off the M4 track grid (uncommitted): detailed routing stopped with no access point on 1112 macro pins
011-outline-and-hold-cells,3dab20f,final,3.4,0,3.9,3,0,21036,112531,trial D: S 263.52 um with a 1.62 um margin; utilization 52.9%; routed past one global-route overflow edge; 5487 delay cells
011-outline-and-hold-cells,3dab20f,final,2.9,0,4.0,1,0,20985,111313,trial E1 (uncommitted variant of 3dab20f): no hold repair on global-route parasitics; 4161 delay cells; utilization 52.8%
011-outline-and-hold-cells,3dab20f,final,3.5,0,3.8,1,0,20985,111320,trial E2 (uncommitted variant of 3dab20f): hold repaired on the ECO's extraction alone; 1291 endpoints missed by up to 45.7 ps before it; 4319 delay cells; not kept
011-outline-and-hold-cells,494a9e6,final,4.2,0,4.0,0,0,20935,110817,trial E3: result input registers clocked a stage early; 3577 delay cells; utilization 52.7%; no overflow; sign-off slack and electrical pass
012-release-signoff,cfff0ee,signoff,4.5,0,3.3,0,0,20781,111485,clean make signoff: 28 checks pass; record fails on its stale pending row; IR 0.91% and 0.91%; power 84.5 mW; utilization 52.8%; 3987 delay cells
012-release-signoff,17823d9,signoff,4.5,0,3.3,0,0,20781,111485,release 1.0: clean make signoff ends in SIGNOFF PASS with an empty pending list; own checks pass; the same layout as at cfff0ee; make handoff passes
013-release-1.1-eco,59fdbd8,eco,-117.7,-22866.7,3.8,,0,,,ECO trial on uncommitted ECO scripts: the patched legality net drove the loads of the buffers that repeated the old one; 176.6 ps short before repair and 117.7 after
013-release-1.1-eco,5eaaf6e,eco,3.1,0,3.8,,0,,,ECO with the old net replaced ahead of its buffers and a 5 ps setup margin; sign-off parasitics failed on 39 nets whose old wires did not reach the new pins
013-release-1.1-eco,741af21,eco,3.1,0,3.8,,0,,,ECO with changed nets routed whole; 41 nets of the new registers unrouted because their names kept plain bus brackets
013-release-1.1-eco,08e67b3,signoff,4.5,0,3.3,,0,20811,111774,release 1.1 ECO in a clean clone: 554 cells added and 273 removed and none moved; 1541 nets rerouted; utilization 52.9%; SIGNOFF OPEN with 28 checks passed and equiv open as a fault of the command; own checks and the equivalence proof pass on both layouts
013-release-1.1-eco,08e67b3,signoff,4.5,0,3.3,0,0,20781,111485,release 1.0 configuration run again alone in the clean clone of 08e67b3 after the ECO: SIGNOFF PASS with the same figures; its layout byte for byte the release run's
014-release-1.1-signoff,5ed3a55,signoff,,,,,,,,first clean clone: the two configurations side by side at 4 jobs each used 44.9 GB of 48 in four minutes and the release configuration's run was stopped; make eco1 had not built the ECO's synthesized netlist (its variable was set after the rule) so the ECO's size and equiv checks had no file
014-release-1.1-signoff,b784992,signoff,4.5,0,3.3,,0,20811,111774,release 1.1 in a clean clone: the ECO's synthesized netlist is release 1.0's with the same change; SIGNOFF PASS with 29 checks passed and an empty pending list in 88 minutes at 8 jobs; ECO DEF byte for byte that of runs/013
014-release-1.1-signoff,b784992,signoff,4.5,0,3.3,0,0,20781,111485,release 1.0 configuration after the ECO's in the same clone: SIGNOFF PASS with the same figures in 93 minutes at 8 jobs; its DEF the release run's byte for byte; own checks pass on both layouts
014-release-1.1-signoff,403eb68,ci,,,,,,,,CI failed the sign-off design check: 14 bench runs where a bench has at most 12; the two new tests became phases of runs 3 and 12
014-release-1.1-signoff,43d5f47,ci,,,,,,,,CI in a clean clone with an empty HOME passed in 27.5 minutes beside the release configuration's sign-off run
014-release-1.1-signoff,bf0ef22,signoff,4.5,0,3.3,,0,20811,111774,whole ECO configuration again in the working checkout with the odd-ring and port B fault phases on its unchanged layout: SIGNOFF PASS with 30 checks passed and the record check within its bars of runs/signoff.csv; 103 minutes at 8 jobs
015-release-1.1-side-by-side,d3120c2,signoff,4.5,0,3.3,,0,20811,111774,make signoff in a clean clone with the two configurations side by side at 3 jobs each on 7 cores apiece: ECO configuration SIGNOFF PASS with 29 checks passed in 155 minutes; memory peaked at 47.0 GB of 47.0
015-release-1.1-side-by-side,d3120c2,signoff,4.5,0,3.3,0,0,20781,111485,release 1.0 configuration beside it: SIGNOFF PASS with 28 checks passed in 162 minutes; both DEFs byte for byte as recorded; own checks and proofs pass; runs/signoff.csv unchanged
015-release-1.1-side-by-side,3fb6591,bench,,,,,,,,the refill check at a bound of one control word failed ten times in five runs on the unchanged design; the interface was corrected to two words (F8) and the check passes at c1f639a
015-release-1.1-side-by-side,b6deb3b,mutants,,,,,,,,review draws on the first new bench: seed 2 kills 102 and 103 (survivors 25 97 105); seed 3 kills 10 23 107 (survivors 29 91 101); own draw 30 of 30 and 20 of 20
015-release-1.1-side-by-side,796a067,mutants,,,,,,,,seed 2 unchanged; seed 3 with the engine 0 step kills 29 (survivors 91 101)
015-release-1.1-side-by-side,796a067,bench,,,,,,,,first form of the bad-CRC echo phase (uncommitted on top of 796a067) failed test=ring on the unchanged design: its word closed a burst in flight and the port went into RESYNC; the phase now runs after the traffic drains
015-release-1.1-side-by-side,2220492,ci,,,,,,,,CI in a clean clone with an empty HOME passed in 27.4 minutes beside the whole ECO configuration run; ECO mutants 100% and control 95%
015-release-1.1-side-by-side,9933555,mutants,,,,,,,,review draws on the final bench: seed 2 29 of 30 and 18 of 20 (survivors 25 97 105); seed 3 30 of 30 and 19 of 20 (survivor 91); 101 killed by the echo with a bad CRC in test=ring
015-release-1.1-side-by-side,2220492,handoff,,,,,,,,make handoff-eco1 in the side-by-side clone passed every view check in 6.5 minutes; views equal the working checkout byte for byte but the GDS headers with their write times
015-release-1.1-side-by-side,2220492,signoff,4.5,0,3.3,,0,20811,111774,whole ECO configuration on the final bench in the side-by-side clone beside CI: SIGNOFF PASS with 30 checks passed and the record check 22 of 22; 91 minutes at 8 jobs
015-release-1.1-side-by-side,234ac1c,bench,,,,,,,,bench checks after the two timeout failures were added (--only lock design bench coverage mutants gatesim): all pass; partial run and not a sign-off
015-release-1.1-side-by-side,234ac1c,ci,,,,,,,,CI in a clean clone with an empty HOME passed in 21.8 minutes
016-release-1.2-eco,working,eco,-11.0,,3.8,,0,,,first plan of 26 cells: XOR gates fed straight from refresh_tag and placed between registers 55 um apart; routed -34.6 ps and -11.0 ps after repair at head_ready[5]; not kept
016-release-1.2-eco,14bf366,eco,3.1,0,3.8,,0,20817,111812,46 cells (refresh_tag through its own buffer; new cells placed by their release neighbours); head_ready worst 47.9 ps from 88.8; no repair cell; release 1.1 rebuilt through the generalized stage to its DEF byte for byte
016-release-1.2-eco,14bf366,signoff,4.5,0,3.3,,0,20817,111812,whole terrapin_lar_eco2 run in the working checkout on the release 1.1 bench: every check passed but record (no row yet); cells added 46 moved 0 nets rerouted 96
016-release-1.2-eco,14bf366,model,,,,,,,,retire pipeline Murphi model at the RTL timing: rings of 1 2 3 tags pass with the mask (575 51812 1862329 states); without the mask RING=1 fails: tag retired twice
016-release-1.2-eco,14bf366,mutants,,,,,,,,first form of the one-tag phase: mask mutants 2 of 3 caught; the compare without tag bit 9 survived; led to the 513-tag wrap of 46a9ab5
016-release-1.2-eco,5a4cc70,ci,,,,,,,,CI in a clean clone with an empty HOME passed in 18.0 minutes
016-release-1.2-eco,46a9ab5,mutants,,,,,,,,mask mutants 3 of 3 caught with the 513-tag wrap; review draws on release 1.2: seed 2 leaves 25 97 105 and seed 3 leaves 91 as on release 1.1; none in the mask
016-release-1.2-eco,46a9ab5,signoff,,,,,,,,release run in a clean clone on the replaced machine: DEF hashes of releases 1.0 and 1.1 matched and release 1.2 gave 8ae4c685 as in the working checkout; SIGNOFF PASS terrapin_lar_eco2 29 checks; make signoff exit 0; peak 29.9 GB; records lost with the machine; release 1.2 DEF hash recorded in 5ef76be
016-release-1.2-eco,5ef76be,ci,,,,,,,,CI in a clean clone with an empty HOME passed in 21.1 minutes beside the release run's rebuild; release 1.2 draw leaves control mutant 104
016-release-1.2-eco,5ef76be,signoff,4.5,0,3.3,,0,20817,111812,release run: make signoff in a clean clone with build/ empty; DEF hashes of releases 1.0 1.1 1.2 matched; SIGNOFF PASS terrapin_lar_eco2 29 checks with --record; own checks mask mutants and both proofs passed; 3 h 10 min; memory peak 30.3 GB
016-release-1.2-eco,5ef76be,handoff,,,,,,,,first try: make handoff and handoff-eco1 side by side in one build folder; handoff-eco1 stopped at once on a shared stamp scratch file; no stage reran; rerun one after the other
016-release-1.2-eco,5ef76be,handoff,,,,,,,,views of releases 1.2 1.0 and 1.1 from the release run's layouts: every view passed (11.7 13.8 12.0 minutes on 3 threads); the three LEF abstracts identical
017-release-1.3-trial,806d406,eco,-503.1,-709199,3.8,,,,,release 1.3 trial on release 1.2's database: tags issued at dispatch with the write held on its issued state (variants/issued_hold.patch); 565 cells added 475 removed; utilization 52.92%; setup missed at the result crossbar's write_data through the scoreboard's issued read; not signed off
018-release-1.3-eco,ec4e61c,signoff,4.461,,3.321,,0,20883.2,,first sign-off run of release 1.3 (layout of trial 20; DEF 0c5076eb): SIGNOFF FAIL on clocks only; engine crossbar's new registers on an early leaf: port skew 52.6 ps (44.4 allowed) and TT clock slew 73.4 ps (60 allowed); 836 cells added 0 moved 2064 nets rerouted; rows not kept in signoff.csv
018-release-1.3-eco,e16436a,eco,3.1,,3.8,,,,,trial 22 and make eco3 with ECO_LEAF_EARLIEST=260: crossbar registers on clknet_leaf_165; own scan check then found done[63]/SI moved onto new logic by the patch (chain 9)
018-release-1.3-eco,063b748,eco,3.1,,3.8,,,,,make eco3 with ECO_KEEP_SCAN_INPUTS and ECO_CHAIN_LIMIT=2000 (DEF 3b78ed34): 811 cells added 285 removed none moved; own checks pass; longest chain 1998; 26701 um2 of 26704; not signed off
018-release-1.3-eco,f43fce4,ci,,,,,,,,CI in a clean clone with an empty HOME passed in 59.4 minutes beside the release run's sign-off of release 1.3; release 1.3 draw: control mutants 85% (105 and 106 survive in a run with --only)
018-release-1.3-eco,f43fce4,handoff,,,,,,,,make handoff-eco3 on the rebuilt release 1.3 layout (DEF 3b78ed34) in a checkout whose build folder was a copy of the release run's: every view passed (GDS LEF Liberty at SS TT FF and SDC of both modes at three corners) in 27.3 minutes beside the sign-off run
018-release-1.3-eco,1f77d07,signoff,4.462,,3.321,,0,20882.2,112346,release run: make signoff on the replaced machine with build/ empty; DEF hashes of releases 1.0 to 1.3 matched (3b78ed34); SIGNOFF PASS terrapin_lar_eco3 29 checks with --record in 14771 s; port skew 33.5 ps; TT clock slew 50.4 ps; 811 cells added 0 moved 2064 nets rerouted; own checks faults and two-step equivalence passed in a copy of its build folder at the final content
018-release-1.3-eco,8ba8104,ci,,,,,,,,CI in a clean clone with an empty HOME passed in 60.3 minutes (exit 0) with the release 1.3 dispatch unit testbench (244 dispatches and 244 issues)
