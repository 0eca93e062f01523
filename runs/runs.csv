run,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,notes
trial-synth,cceeaaf,placement,-0.555,-13.03,-0.674,n/a,n/a,1104285,core 1678 x 1118 um; 58.8% utilization; worst path through the NLMS step rounding
outline-53,cceeaaf,placement,-0.894,-20.6,n/a,n/a,n/a,1106000,trial outline 1797.39 x 1198.26 um; 52.8% utilization
place-1,13308ff,placement,-0.255,-1.414,-0.701,n/a,n/a,1106606,slow corner; hold with ideal clocks; 53,602 placed standard cells
cts-1,e1807db~,clock tree,-1.925,-12.642,0.050,n/a,n/a,n/a,buffers 100 um apart; 39 chained rebuffers on the divider path; 33 scan flops left out of the chains
route-0,e1807db~,global route,n/a,n/a,n/a,0,n/a,n/a,from cts-1; Metal2 49% and Metal3 47% used; stopped before detailed routing because of the unstitched flops
cts-2,e1807db~,clock tree,-1.413,-7.466,0.050,n/a,n/a,n/a,buffers 200 um apart; -0.763 after removing the chained rebuffers; divider accumulation found
full-1,e1807db,sign-off,-0.286,n/a,-2.053,0,0,821208,SIGNOFF FAIL: slack and electrical; DRC and LVS clean; cell area without fill; hold -0.042 in func
full-2,55dcd6c,detailed route,-0.887,-70.692,-0.078,0,0,n/a,global-route estimates; stopped in the ECO at reset_path
pw,e1807db~,clock tree,-0.010,n/a,0.049,n/a,n/a,n/a,idle power 23.38% of load
pw2,55dcd6c~,clock tree,-0.260,-3.048,0.043,n/a,n/a,n/a,idle power 21.85% of load
pw3,55dcd6c~,clock tree,-0.721,-36.744,0.049,n/a,n/a,n/a,no insertion delay; power not run
pw4,55dcd6c~,clock tree,-0.488,-18.491,0.043,n/a,n/a,n/a,idle power 16.72% of load
signoff-1,687a27d,sign-off,-0.644,n/a,-0.045,0,0,834414,SIGNOFF FAIL (stale pending row; port skew 0.553 ns unlisted); clean checkout of 098ffd4 continued at 687a27d from the route step; utilization 58.6%; idle power 20.41%
signoff-2,cbcef5f,sign-off,-0.644,n/a,-0.045,0,0,834414,signoff run again on the build of signoff-1 with the pending list of its misses: SIGNOFF OPEN (slack clocks electrical open); --record wrote runs/signoff.csv
signoff-3,764533d,sign-off,-0.644,n/a,-0.045,0,0,834414,make signoff from a clean clone without a stop (1 h 41 min); SIGNOFF OPEN (slack clocks electrical open); own checks as signoff-1; figures equal signoff-1
pass-2,8933922~,sign-off,-0.696,n/a,-0.027,0,0,841608,development build on 7 threads; utilization 53.36%; idle power 19.46%; port skew met; 12 slew misses; signoff FAIL only on the stale port-skew row and the record of the old outline
signoff-4,8933922,sign-off,-0.696,n/a,-0.027,0,0,841575,make signoff from a clean clone without a stop (1 h 32 min); SIGNOFF OPEN (slack electrical open); utilization 53.35% PASS; idle power 19.46%
eco-1,8933922~,detailed route,-0.696,n/a,-0.027,0,0,n/a,trial ECO with a 0.1 ns hold margin on estimates and delay cells at leftover endpoints; 1 endpoint padded; sign-off hold unchanged; not kept
signoff-5,eeced05,sign-off,-0.696,n/a,-0.027,0,0,841575,make signoff from a clean clone without a stop (1 h 20 min); SIGNOFF OPEN (slack electrical open); figures equal signoff-4
size-1,171032a+,synthesis,n/a,n/a,n/a,n/a,n/a,n/a,flat synthesis 46489 logic cells; units kept apart 47865 (make unit-size); not a flow run
tree-1,eeced05~,clock tree,-0.346,-4.831,0.100,n/a,n/a,n/a,variant G of the tree study on the placement of signoff-5; latency 2.45-2.58 ns mean per branch (base 2.84-2.99); 92 delay buffers (base 207); idle 16.19% at placement estimates (base 19.28%)
trunks-1,171032a~,detailed route,n/a,n/a,n/a,n/a,0,n/a,trunk nets of signoff-4 routed again with guides lifted to Metal4/Metal5 and a 1.2 um Metal2/Metal3 trunk width; router violations 0; routed-clock report 554 problems (599 before on the exact pin-stack rule); full flow not run
eco-2,171032a~,sign-off slack,-0.696,-19.46,+0.026,0,n/a,n/a,hold ECO on extracted parasitics scaled per corner in the route step (4 threads); 13 hold buffers; sign-off hold +0.026 ns; setup 81 endpoints (80 before)
dev-1,cb9c7f7,sign-off,-0.285,n/a,0.029,0,0,848680,development build on 6 threads; ECO repair_design cost 0.5 ns setup and one antenna; idle power 9.11%; utilization 53.66%; routed-clock report 683 problems
release-1,d84c644,sign-off,-0.051,-0.051,0.029,0,0,848609,make signoff from a clean clone without a stop (1 h 31 min); SIGNOFF OPEN (slack electrical open); idle power 9.11%; gated share 98.7%; utilization 53.66%; routed-clock report 683 problems
eco-3,45d3c04~,detailed route,+0.126,0.000,+0.010,0,0,n/a,"ECO of 45d3c04 by driver script on the routed database of release-1 (6 threads); 13 buffers beside SRAM pins, 1 flop and 5 gates resized; 0 slew and 0 capacitance violations on the ECO extraction; sign-off not run"
trunks-2,63bf425~,detailed route,+0.105,n/a,+0.008,0,0,n/a,"trunks routed alone on Metal4/Metal5 before the main route; routed-clock report 0 problems with trunks as fixed wire (683 before); full route stage stopped on diodes that antenna repair put on fixed trunk nets; not kept in the flow"
release-2,45d3c04,detailed route,-0.051,-0.051,+0.012,0,0,n/a,"make signoff from a clean clone; stopped in the route ECO (MACRO_PLACE_HALO is not passed to the route step) after the same pre-ECO figures as release-1; fixed in 620860a"
release-3,fe65cd2,sign-off,+0.168,0.000,+0.027,0,0,848863,"make signoff from a clean clone without a stop (1 h 13 min); SIGNOFF PASS (29 checks); own check clock_trunks open (682 problems); idle power 9.10%; gated share 98.7%; utilization 53.67%"
trunks-3,60b0313~,detailed route,-0.711,-2.449,+0.006,0,0,n/a,"trunk stage in the flow: trunks routed alone on Metal4/Metal5 with 3 diodes on free sites, routed-clock report PASS on 5_1_trunks.odb; route step trials: the tool's antenna repair dropped 5 fixed trunks, special-net hold crashed global and detailed routing, own antenna repair kept every trunk; last trial stopped in ECO hold repair (RSZ-3009, fixed in 0c73612); figures are pre-ECO, slow setup and fast hold"
release-4,0c73612,route ECO,-0.711,-2.449,+0.006,0,0,n/a,"make signoff from a clean clone; stopped by hand in the route ECO once the same pre-ECO figures as trunks-3 trial 5 (7 threads) showed that it would end at -0.021 ns with 2 slew violations"
trunks-3-eco,0c73612~,route ECO,+0.032,0.000,+0.019,0,0,n/a,"ECO variants on the pre-ECO database of trunks-3 trial 5 by a driver script (6 threads): margin 0.2 -0.054; two passes with pin swaps -0.061; two passes sizing only +0.032 with 0 slew and 0 capacitance violations; trunks unchanged"
release-5,2537e3d,trunk stage,n/a,n/a,n/a,n/a,n/a,n/a,"make signoff from a clean clone; stopped by hand in the trunk stage when the ECO variant it carried (margin 0.2) ended at -0.054 ns in trunks-3-eco"
release-6,4dc52a5,route,n/a,n/a,n/a,0,0,n/a,"make signoff from a clean clone; stopped by hand after the main route (trunks unchanged) when its ECO variant (two passes with pin swaps) ended at -0.061 ns in trunks-3-eco"
release-7,ce931e2,sign-off,+0.113,0.000,+0.017,0,0,n/a,"make signoff from a clean clone (8 threads); SIGNOFF FAIL on routing (4 shorts, 21 spacing), drc (24) and lvs (2 shorts): signal wires under five trunks that the ECO's route had changed and the flow copied back; setup/hold slow +0.113/+0.137, fast +3.058/+0.017; build lost with the machine (runs/release-7.rst)"
release-8,46766f0,route ECO,-0.034,-0.034,+0.017,0,0,n/a,"make signoff from a clean clone (8 threads), flow as ce931e2; repeated release-7's ECO lines exactly (pass 1 -0.034 ns, the same five trunks copied back) and was stopped by hand; its pre-ECO database feeds eco-4 and eco-5"
eco-4,cc0c0c1,route ECO,+0.036,0.000,+0.019,0,0,n/a,"ECO with the route check on release-8's pre-ECO database loaded afresh (driver script, 6 threads): checker 0 markers between nets and 65 within single trunks after the main route and after each pass; no trunk changed; pass 1 -0.061, pass 2 +0.036 ns, 0 slew, 0 capacitance"
release-9,0f8e787,route,n/a,n/a,n/a,n/a,n/a,n/a,"make signoff from a clean clone; stopped by hand in the main route's antenna repair, since eco-4 showed that its route check would stop on the 65 markers within single trunks"
release-10,cc0c0c1,placement,n/a,n/a,n/a,n/a,n/a,n/a,"make signoff from a clean clone; stopped by hand in placement when the ECO moved to a session of its own (95007f0)"
eco-5,95007f0,route ECO,+0.032,0.000,+0.019,0,0,n/a,"the route hook (flow/eco.tcl) with its ECO session on release-8's routed database (driver script, 6 threads): route check 0 markers between nets; no trunk changed; pass 2 +0.032 ns, 0 slew, 0 capacitance; routed-clock report PASS on its database (466 trunk nets); make route-check-bad failed as it must"
release-11,95007f0,sign-off,+0.032,0.000,+0.019,0,7,853962,"make signoff from a clean clone, empty build (8 threads, 1 h 35 min); SIGNOFF FAIL on routing (4 Metal5 spacing at trunk line ends), drc (M5.b 7 at the same places) and rebuilt (slow view from release-7, scan_mode constraints 3 ps); LVS clean; every own check PASS incl. the routed-clock report; idle 8.93%; gated 98.7%; utilization 53.89% (runs/release-11.rst)"
trunk-space-1,799949f,trunk spacing,n/a,n/a,n/a,0,0,n/a,"scripts/trunk_space.tcl on a copy of release-11's routed database (6 threads): the four Metal5 places found (8 box pairs), 4 nets dropped, 31 trunk shapes blocked, router 0 violations, second measure 0; make trunk-space-bad (wire 0.14 um from a trunk corner, no reroute) failed as it must"
release-12,799949f,sign-off,+0.032,0.000,+0.019,0,0,853962,"make signoff in a clean clone on release-11's build (flow inputs unchanged, so the trunk spacing stage, fill, GDS, views, sign-off and own checks ran; 8 threads, 45 min); trunk spacing cleared the four Metal5 places in one round; SIGNOFF PASS (30 checks); every own check PASS incl. routed-clock report (466 trunk nets); idle 8.93%; gated 98.7%; utilization 53.89%; antenna-strict 28 items 202.8-209.1 (runs/release-12.rst)"
release-12-release,88da18f,release,+0.032,0.000,+0.019,0,0,853962,"signoff run --release in a clean clone of 88da18f on release-12's build: SIGNOFF PASS (31 checks, record 17 of 17)"
release-13,ef7e3f7,sign-off,+0.032,0.000,+0.019,0,0,853962,"make signoff from a clean clone with an EMPTY build folder (8 threads), flow as 799949f, started 04:09: the same ECO lines and trunk spacing result as release-12; signoff run SIGNOFF PASS (30 checks, rebuilt equal to the committed views, routing 0, DRC 0, LVS clean) at 05:51; its own checks were still running when the session's records were landed and are not reported"
spares-1,44a127c,route ECO,-0.251,-0.251,-0.001,0,n/a,n/a,"flow from global placement with spare cells on release-13's synthesis and floorplan (8 threads); first try: spares without supplies (global_connect skipped do-not-touch cells, ODB-0383), stopped at global route; second try: ECO stopped in antenna repair on a diode name already in use (fixed in 133981b), ECO session rerun: setup +0.079, fast hold +0.045 on its extraction; placed netlist refused by Icarus (tie net named as its cell, fixed in dee9794) (runs/spares-2.rst)"
spares-2,dee9794,route,+0.079,0.000,+0.045,0,0,n/a,"as spares-1 with the net names fixed and the ECO fix (route step run again): placement -0.107 ns 7 endpoints, GRT -0.811 -> -0.195 ns, before ECO -0.251 ns 1 endpoint, after ECO +0.079 / +0.045 ns; spare-cells PASS (846 spares, 47 clusters, largest distance 260.1 um); check-floorplan, scan-flush, four-state PASS on the placed netlist; views committed in 2c04738 (runs/spares-2.rst)"
ci-8600e78,8600e78,placement,n/a,n/a,n/a,n/a,n/a,n/a,"make ci in a clean clone with empty build and HOME: 16 of 16 passed in about 11 minutes, flow through placement 406 s"
spares-2-signoff,2c04738,sign-off,+0.079,0.000,+0.045,0,n/a,864772,"signoff run signoff/acc.toml on the build of spares-2 (views of 2c04738): every finished check PASS but routing (1 Metal4 spacing: signal via pad and patch 0.19 um from a trunk line end, _013112_ / clknet_2_1__leaf__096254_ at 637.15 923.77); SIGNOFF FAIL (29 passed, record 17 of 17; drc M4.b 2 markers at the same place); power 50.10 mW; own checks: scan-flush, four-state, gated-share 96.5%, utilization 54.36%, clock-report PASS 470 trunk nets, clock-branches PASS after the spare-flop fix (4852101), grade, spare-cells, handoff-derates PASS; idle 9.00% (3.76 of 41.83 mW)"
metal-eco-1,4852101,metal ECO,n/a,n/a,n/a,0,0,n/a,"make metal-eco on a copy of spares-2's final database: 3 connections (spare_ring_0 inverts the overrun status bit), 153814 cells unchanged, 711 trunks unchanged, 0 markers between nets; make metal-eco-bad stopped as it must (runs/metal-eco-1.rst)"
spares-3,cd42d24,sign-off,n/a,n/a,n/a,0,0,n/a,"copy of spares-2's build; trunk spacing stage now reads patch rectangles, found the Metal4 pair (0.193 um) and routed one net again; signoff --only routing,drc,lvs,antenna: all PASS (runs/spares-2.rst)"
release-14,cd42d24 / 19d5003,sign-off,+0.079,0.000,+0.045,0,0,864772,"make signoff of cd42d24 in a fresh clone with an empty build folder (8 threads): flow 15:28-16:50, views 16:54, stopped at the hand-off read-back (scan_shift fast, 6 endpoints 35 fs apart); after the fix scripts/signoff.sh --record in a fresh clone of 19d5003 on the same build: SIGNOFF PASS, 30 checks; own checks scan_flush, four_state, idle_power, gated_share, utilization, clock_trunks (470 trunk nets), clock_branches, spare_cells, grade PASS, handoff_sdc and handoff_derates see runs/release-14.rst; idle 9.00%, gated 96.5%, utilization 54.36%; trunk spacing 5 pairs (3 nets) rerouted (runs/release-14.rst)"
metal-eco-2,cd42d24,metal ECO,+0.079,0.000,+0.045,0,0,n/a,"make metal-eco and metal-eco-signoff on release-14's build: 3 connections, 153814 cells unchanged, 711 trunks unchanged; signoff/acc_rehearsal.toml: 20 checks PASS incl. frozen, equiv, routing, drc, lvs, slack (PARTIAL by --only); clock-report PASS 470 trunk nets (runs/metal-eco-2.rst)"
release-14-release,e0fc19d,sign-off,+0.079,0.000,+0.045,0,0,864772,"signoff run signoff/acc.toml --release in a fresh clone of e0fc19d on release-14's build: SIGNOFF PASS, 31 checks, record 17 of 17; make handoff-bad failed as it must (runs/release-14.rst)"
release-14-own,e0fc19d / 598e89f,own checks,n/a,n/a,n/a,n/a,n/a,n/a,"on release-14's build: handoff_sdc func slow and fast PASS against sign-off (19d5003, 33 min each, signoff.sh stopped at 20:35); scan_shift slow and fast with e0fc19d PASS against sign-off (6 fast endpoints through sign-off's path); handoff-derates PASS at both corners; handoff-sdc-bad stopped on a script error (sta::find_port), fixed in 598e89f; with 3b8b29b (reader in 0.2 s) handoff-sdc-check PASS at all four in under 2 minutes and handoff-sdc-bad FAIL on 15 differing slacks, as it must (runs/release-14.rst)"
release-15,3b8b29b,sign-off,+0.079,0.000,+0.045,0,0,864772,"make signoff SIGNOFF_ARGS=--record in a fresh clone of 3b8b29b with an empty build folder (8 threads), 21:45 to 00:15: flow to GDS 23:24, hand-off views and read-back 23:29, SIGNOFF PASS 30 checks, every own check PASS (scan_flush, four_state, idle_power 9.00%, gated_share 96.5%, utilization 54.36%, clock_trunks 470 trunk nets, clock_branches, spare_cells, grade, handoff_sdc, handoff_derates); same layout as release-14 (GDS equal but time stamps), same 15 recorded figures (runs/release-15.rst)"
release-15-release,3b8b29b,sign-off,+0.079,0.000,+0.045,0,0,864772,"signoff run signoff/acc.toml --release on release-15's build in the same clone: SIGNOFF PASS, 31 checks, record 17 of 17; make handoff-bad and make handoff-sdc-bad failed as they must; make worst-paths PASS within 1 ps of sign-off (runs/release-15.rst)"
metal-eco-3,3b8b29b,metal ECO,+0.079,0.000,+0.045,0,0,n/a,"make metal-eco and metal-eco-signoff on release-15's build: 3 connections, 153814 cells unchanged, 711 trunks unchanged; signoff/acc_rehearsal.toml: 20 checks PASS incl. frozen 3 of 3, equiv, rtl, routing, drc, lvs, slack (PARTIAL by --only); clock-report PASS 470 trunk nets (runs/metal-eco-2.rst)"
ci-2bc7f5b,2bc7f5b,placement,n/a,n/a,n/a,n/a,n/a,n/a,"make ci in a clean clone with empty build and HOME: 16 of 16 passed in 10.5 minutes (01:02 to 01:13)"
trunks-4,dfb9202,final,n/a,n/a,n/a,0,0,n/a,"make route of release 1.2's flow inputs, then the old and the new trunk spacing stage and routed-clock report: old stage leaves 12 shapes of 7 nets inside 0.42 um (closest 0.216 um); new stage 17 shapes of 10 nets in round 0, none in round 1; report PASS closest 0.420 um (runs/trunks-4.rst)"
reference-1-route-1,3b7224c,route,n/a,n/a,n/a,0,n/a,n/a,"stopped in the route's antenna repair: no free diode site within 15 um of a capture flop beside lane 0's history SRAM (runs/reference-1.rst)"
reference-1-route-2,9800c64,route,n/a,n/a,n/a,0,1,n/a,"stopped at the route's design-rule check: Metal3 short between trunk nets delaynet_84_clk and delaynet_85_clk at a mirrored pad (runs/reference-1.rst)"
reference-1,c906667,sign-off,+0.069,0.000,+0.036,0,30,870079,"make signoff SIGNOFF_ARGS=--record on the build of c906667 (restarted from the trunk stage; re-dated by hand once): SIGNOFF FAIL, 28 passed, routing and drc fail on 30 Metal3 Min Area (M3.d) at turned trunk pads; every own check PASS: idle 9.01%, gated 96.6%, utilization 54.58%, clock report 466 trunks closest other net 0.420 um (runs/reference-1.rst)"
reference-2,459ddb7,sign-off,+0.069,0.000,+0.036,0,0,870079,"make signoff SIGNOFF_ARGS=--record on a build that took synthesis to global route from reference-1 (no input of those stages changed), re-dated by hand before each make: SIGNOFF PASS 30 checks, every own check PASS (idle 9.01%, gated 96.6%, utilization 54.58%, clock report 466 trunks closest other net 0.420 um); release 1.3 (runs/reference-2.rst)"
peak-1,e71d937,global route,-0.591,-52.4,n/a,n/a,n/a,n/a,"make signoff SIGNOFF_ARGS=--record in a clean clone, stopped in global-route repair: the threshold registers' clock-gate enables ran through four sums and a compare (-0.908 ns before repair, -0.379 ns after the tree) (runs/peak-1.rst)"
peak-2,d4d6281,global route,n/a,n/a,n/a,n/a,n/a,n/a,"bounds registered a step before their compare: -0.067 ns after the tree, worst at a lane multiply; stopped when the RTL changed for DR35 (runs/peak-1.rst)"
peak-3,a93d148,global route,-0.476,-81.0,n/a,n/a,n/a,n/a,"stopped after global-route repair ended at -0.477 ns (TNS -90.7), the peak level's two adders in one cycle among the worst (runs/peak-3.rst)"
peak-4,718b074,hand-off,+0.102,0.000,+0.035,0,0,882798,"make handoff in a clean clone, then signoff run --record --only the recording checks (14 of 14 PASS) and every own check PASS (idle 9.24%, gated 96.6%, utilization 55.13%, clock report 461 trunks closest other net 0.420 um); global-route repair ended at -0.229 ns; views and recorded figures committed in ef3bfc2 (runs/peak-4.rst)"
release-16,ef3bfc2,sign-off,+0.102,0.000,+0.035,0,0,882798,"make signoff in a clean clone of ef3bfc2 with an empty build folder, one run from synthesis to the own checks (15:55 to 17:40): SIGNOFF PASS 31 checks, record 17 of 17, views equal to peak-4's; every own check PASS (idle 9.24%, gated 96.6%, utilization 55.13%, clock report 461 trunks closest other net 0.420 um); release 1.4 (runs/release-16.rst)"
release-16-release,ef3bfc2,sign-off,+0.102,0.000,+0.035,0,0,882798,"signoff run signoff/acc.toml --release on release-16's build in the same clone: SIGNOFF PASS, 31 checks; make worst-paths PASS within 1 ps (runs/release-16.rst)"
ci-ef3bfc2,ef3bfc2,placement,n/a,n/a,n/a,n/a,n/a,n/a,"make ci in a clean clone with empty build and HOME: 18 of 18 passed in 13 minutes (16:13 to 16:26)"
antenna-strict-16,ef3bfc2,GDS check,n/a,n/a,n/a,n/a,0,n/a,"make antenna-strict on release-16's GDS (11 minutes): 8 Ant.b items at a ratio of 212.6, all standing (up to 220), 0 fail, PASS (runs/release-16.rst)"
excess-1,d2140d2,route,-0.554,-27.1,n/a,n/a,n/a,n/a,"make handoff of the first peak-excess reference on 8 threads, stopped in the detailed route when a review changed the RTL again; global-route repair ended at -0.554 ns with 67 endpoints failing (runs/release-17.rst)"
excess-2,2ba6c78,global route,-0.100,-0.4,n/a,n/a,n/a,n/a,"make handoff of the peak-excess reference with the faster start, stopped in the global route when a second review found steady-state false sides and release 1.3's side reference was taken back; figures after the clock tree (runs/release-17.rst)"
record-17,e084b71,sign-off,+0.069,0.000,+0.036,0,0,870079,"signoff run --record with the 14 recording checks on reference-2's build (same flow inputs as 22dc635) in a clone with release 1.3's views: 14 of 14 PASS, runs/signoff.csv written (runs/release-17.rst)"
ci-f309f4a,f309f4a,placement,n/a,n/a,n/a,n/a,n/a,n/a,"make ci through .ci/run in a clean clone with empty build and HOME: 18 of 18 passed in 697 s (21:10 to 21:21), mutants 96.7% / 95.0% with survivors 19 and 109"
release-17,e084b71,sign-off,+0.069,0.000,+0.036,0,0,870079,"make signoff in a clean clone of e084b71 with an empty build folder, one run from synthesis to the own checks (20:57 to 22:50): SIGNOFF PASS 31 checks, record 17 of 17, views equal to the committed ones; every own check PASS (idle 9.01%, gated 96.6%, utilization 54.58%, clock report 466 trunks closest other net 0.420 um); release 1.5, release 1.3's layout repeated (runs/release-17.rst)"
release-17-release,e084b71,sign-off,+0.069,0.000,+0.036,0,0,870079,"signoff run signoff/acc.toml --release on release-17's build in the same clone: SIGNOFF PASS, 31 checks; make worst-paths PASS within 1 ps (runs/release-17.rst)"
antenna-strict-17,e084b71,GDS check,n/a,n/a,n/a,n/a,0,n/a,"make antenna-strict on release-17's GDS (22:51 to 23:04): 0 items, PASS (runs/release-17.rst)"
ci-accd8cf,accd8cf,placement,n/a,n/a,n/a,n/a,n/a,n/a,"make ci through .ci/run in a clean clone with empty build and HOME: 18 of 18 passed in 749 s (12:40 to 12:53), mutants 96.7% / 95.0% with survivors 19 and 109, the root-gate testbench with freq_limit"
