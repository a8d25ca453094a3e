run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,notes
01_first_synthesis,d10ac21,synthesis,0,0,,,,28900,estimate by synthesis; 50914 cells at 20 descriptors
02_first_placement,6d75c98,placement,17.2,0,,,,31683,56516 placed cells; utilization 64.2%
03_clock_trees,6d75c98,cts,30.5,0,10.5,,,32097,unstitched placement and uncommitted tree stage; 68853 instances; core 284 ps mean 35 ps spread at SS
04_first_route,6d75c98,route,12.9,0,10.0,0,16,32196,16 markers at rd_out[0] of the upper LLID and counter row; extracted timing
04_flip_trial,6d75c98,route,,,,,,,upper macro row flipped in a scratch floorplan; stopped at DRT-0073 with 796 pins off track
04_gap_trial,6d75c98,route,35.4,0,3.4,0,0,32921,macro rows 0.96 um apart in a scratch floorplan; on the uncommitted scan stitching of the time
05_stitched_route,774446d,route,29.0,0,3.1,0,16,32901,layout stages uncommitted; 69277 cells; core 283 ps 46 ps spread at SS; lane capture 127 and 121 ps
05_stitched_route_gap,774446d,route,31.7,0,4.8,0,0,33018,macro rows 0.96 um apart in a scratch floorplan; sign-off +34.4 ps setup and +3.8 ps hold in func; shift hold -132.7 ps on 154 lane-to-core paths
06_first_signoff,f2d6256,signoff,22.8,0,4.7,0,0,34455,whole sign-off 25 passed; structure crossings gatesim record failed; structure and crossings pass on rerun
07_idle_breakdown,f2d6256,power,,,,,,,idle 56.1% of full load at TT (10.87 of 19.37 mW); breakdown by kind and unit
08_root_gates,a4db58d,route,36.0,0,1.6,0,0,34013,root clock gates; idle 6.6% of full load at TT (1.02 of 15.55 mW); sign-off --only slack electrical clocks structure crossings equiv pass
09_clean_signoff_run,b02652a,signoff,41.8,0,6.1,0,0,,clean checkout; 26 passed; failed mutants (listed) and clocks port skew 39.6 ps over 35.5 ps
10_closing_signoff,4d53ddd,signoff,19.9,0,4.3,0,0,,SIGNOFF OPEN: 27 passed; mutants open (listed); idle 6.2% at TT; IR 0.70% VDD 0.74% VSS; --record
11_lane_turn_mutants,6b65856,mutants,,,,,,,mutant check 25 of 30 (bar 85%) after the lane turn check; control 18 of 20; gatesim 24 of 24; commit lost before it landed (see the record)
12_release_signoff,f46fb74,signoff,19.9,0,4.3,0,0,,clean checkout of a first release attempt; SIGNOFF OPEN: 27 passed; mutants open 25 of 30; make checks and read-back pass; idle 6.3% at TT; IR 0.70% VDD 0.74% VSS; commit lost before it landed (see the record)
13_release_run,f46fb74,signoff,19.9,0,4.3,0,0,,--release on the run 12 build: SIGNOFF FAIL; 28 passed; mutants 25 of 30 fail (no open item allowed at a release); record passes; commit lost before it landed (see the record)
14_saturation_trial,a596a79,bench,,,,,,,trial flood step catches the counter saturation mutant but takes 29 s; bench would reach its 40 s limit; not taken in; commit lost before it landed (see the record)
15_saturation_mutants,d029682,mutants,,,,,,,counter saturation step in the counters run; mutant check 26 of 30 passes (bar 85%); bench 32.3 s; pending list empty; commit lost before it landed (see the record)
16_release_signoff,26e7bc6,signoff,19.9,0,4.3,0,0,,release 1.0 from a clean checkout: SIGNOFF PASS; 28 passed; mutants 26 of 30; make checks and read-back pass; idle 6.3% at TT; IR 0.70% VDD 0.74% VSS; --record (figures unchanged); 141 min
17_release_run,26e7bc6,signoff,19.9,0,4.3,0,0,,--release on the run 16 build: SIGNOFF PASS; 29 passed; record 18 of 18 (all 16 figures equal); mutants 26 of 30; release 1.0; 66 min
18_cut_frame_cases,af06a3d,bench,,,,,,,cut-frame cases in the errors run: fail on the release 1.0 RTL with 14 counter mismatches (DROP_CUT 0 for 1 and more); pass on the fixed RTL with coverage 99.8/98.2 and mutants 26 of 30; bench 36.1 s
19_patch_trials,63ee41e,patch,,,,,0,,patch stage by hand on 1.0's routed database before commit: trial 1 rerouted 17 untouched nets; trial 2 shut in a pin (DRT-0073); trial 3 left 7 markers; trial 4 with held wires and moves: 72 cells added; 0 moved; 139 nets rerouted; 0 markers
20_patch_build,63ee41e,signoff,17.3,0,4.3,0,0,,working tree with the 1.0 bench: check-base 27 of 27 equal to 1.0; patch 72 added 0 moved 139 rerouted; eco nothing to fix; SIGNOFF PASS 30 passed with frozen; 63 min
21_release_signoff,7254925,signoff,17.3,0,4.3,0,0,,release 1.1 from a clean checkout: SIGNOFF PASS; 30 passed with frozen (72 added; 0 moved; 139 rerouted); check-base equal to 1.0; make checks and read-back pass; record 18 of 18 (csv unchanged); first attempt on f57e2e1 failed size/equiv/gatesim/record (no synthesized netlist); 121 min
22_release_run,7254925,signoff,17.3,0,4.3,0,0,,--release on the run 21 build: SIGNOFF PASS; 30 passed; record 18 of 18 (csv not renewed); frozen passes; mutants 26 of 30; release 1.1; 60 min
23_grade_gap,b74d1ec,timing,-21.9,-253.4,4.9,,,,release 1.1's routed layout timed by the flow with the 1.5 GHz grade's constraints; 36 failing setup endpoints at SS (18 aligner to buffer manager; pb_ready_i -21.9 ps); no hold miss at FF
24_grade_first_build,ae72484,route,5.1,0,6.8,0,0,34477,1.5 GHz grade synthesized and laid out at 0.666 ns in 1.1's outline and pins; flow +2.7/+7.2 ps after the ECO stage (2558 hold buffers); sign-off slack routing frozen pass; 55 SLVT cells; area before the ECO
25_grade_clock_trees,cc99de2,route,29.1,0,7.6,0,0,,core tree of the 1.5 GHz grade: clock report at SS 392.1 ps insertion and 92.6 ps skew on run 24; balanced tree 393.4/64.1; memory clock buffers beside their leaves 367.1/64.2 (taken; flow setup +29.1 ps); ECO trim 64.7 to 66.6 (taken out); skew stays open
26_grade_signoff,7ca59f6,signoff,19.5,0,5.8,0,0,14873,1.5 GHz grade from a clean checkout: SIGNOFF PASS 29 passed; base and release 1.1 equal; make checks misses core skew at SS 64.2 ps (limit 60); read-back passes; --record wrote the grade's rows; 153 min
27_grade_release_run,211b22a,signoff,19.5,0,5.8,0,0,14873,1.5 GHz grade release run in a fresh clone: make signoff stopped after base and release 1.1 compared equal and the first checks; signoff --release SIGNOFF PASS 30 passed with the record check; figures equal to run 26; 71 min; core skew at SS stays open
28_grade_skew_pads,1e193ac,route,,,,0,0,,core skew of the 1.5 GHz grade: D pads in the tree stage by placement estimate 83.6 ps skew 389.0 ps insertion on the routed layout (dropped); E BUFx4 pads on 15 early clock nets (174 registers) on the routed layout 56.7 ps skew 367.1 ps insertion at SS by the clock report; router 0 violations; slack and sign-off not run; not in the flow
29_grade_clock_pad_stage,04e37c0,route,20.4,0,6.9,0,0,,clock pad stage in the 1.5 GHz grade flow (15 BUFx4 on early core clock nets after routing) and ECO setup margin 15 ps: core skew at SS 56.0 ps (was 64.2) insertion 367.3 ps; sign-off routing slack frozen pass; make checks and read-back pass; a 5 ps margin left the SS view minimum period at 666.3 ps (now 657.9)
30_grade_pad_signoff,4dfc8d2,signoff,20.4,0,6.9,0,0,14877,1.5 GHz grade with the clock pad stage from a clean checkout: SIGNOFF PASS 29 passed; base and release 1.1 equal; make checks all passed (core skew at SS 56.0 ps insertion 367.3 ps); read-back passes; --record renewed the grade rows; 137 min beside the CI rehearsal
31_grade_pad_release_run,4dfc8d2,signoff,20.4,0,6.9,0,0,14877,1.5 GHz grade release run on the build of run 30: SIGNOFF PASS 30 passed with the record check; figures equal to run 30; 67 min
32_release_and_handshake_cases,d99de52,bench,,,,,,,new bench cases fail on the RTL of 672bcc1 (4 of 8 long frames; MAX_LENGTH written and a counter cleared in a control reset) and pass on 6803be9; bench 12 of 12 both grades; mutants 26 of 30 and 18 of 20; largest frame length without bank-full drops at full eight-port load 2928 octets
33_release_1_3_layouts,c9cbc83,route,19.5,0,6.7,0,0,,both grades laid out anew from the RTL with release 1.1's pins (pin reference); 1.41 GHz grade skew at SS 66.9 ps without pads and 56.8 with the clock pad stage (37 nets); 1.5 GHz grade skew 56.8 ps (pad stage changed nothing); crossings entry order fixed; frozen check passes on both; figures of the 1.41 GHz grade's flow
34_release_1_3_signoff,c9cbc83,signoff,30.6,0,6.7,0,0,14638,1.41 GHz grade from a clean checkout: SIGNOFF PASS 29 passed; make checks all passed (core skew at SS 56.8 ps); hand-off read-back passes; load 88.6%; 81 min
34_release_1_3_signoff,c9cbc83,signoff,41.6,0,1.3,0,0,14584,1.5 GHz grade from a clean checkout beside it: SIGNOFF PASS 29 passed; make checks all passed (core skew at SS 56.8 ps); hand-off read-back fails pb_ready_i setup at SS (views 35.9 ps against layout 41.3 ps; 5.4 ps apart; bar 5); load 83.2%; 81 min
35_readback_port_buffers,f5c604b,signoff,,,,0,,,1.5 GHz read-back miss traced: the views' writer times input checks at each output's largest load (46 fF) and gate inputs on one net timed as switching together; output ports with inner loads get a buffer after the trees; working build read-back 0.1 ps apart on pb_ready_i at SS; clean runs of f5c604b failed electrical (scan_mode_i slew 353 ps at SS in 1.41 GHz; scan_in_i[15] unbuffered in 1.5 GHz); CI rehearsal of f5c604b passed in 37 min
36_clean_signoff_a53a09a,a53a09a,signoff,,,,0,,,clean runs of both grades stopped before their verdicts (27 checks ended and passed in each); working build of the 1.5 GHz grade missed core skew at SS (62.2 ps); pad floor 322 ps (afef2e0) gave 56.9 ps but 69 ps clock slew at TT; BUFx12 pads (1a4f0b4) give 54.6 ps; hold -0.2 ps at FF at sign-off where the ECO stage read +0.6 ps; the stage repairs hold below 1 ps (c15cf3f): slack 36 of 36 and hold +5.1 ps
37_signoff_1410,afef2e0,signoff,44.8,0,7.1,0,0,14664,1.41 GHz grade from a clean checkout: SIGNOFF PASS 29 passed; make checks all passed (core skew at SS 55.8 ps; insertion 361.4 ps); hand-off read-back passes within 0.8 ps; load 88.6%; 84 min
38_signoff_1500,c15cf3f,signoff,21.1,0,5.1,0,0,14789,1.5 GHz grade from a clean checkout: SIGNOFF PASS 29 passed; make checks all passed (core skew at SS 56.2 ps; insertion 378.3 ps); hand-off read-back passes within 0.9 ps (pb_ready_i setup at SS 26.4 against 26.3 ps); load 83.2%
