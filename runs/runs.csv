run,level,stage_reached,outline_um,cells,std_cell_area_um2,utilization_pct,setup_wns_ps,setup_tns_ps,hold_wns_ps,overflow,drc,record
part-synth-1,btu_part,synthesis,,137977,17597,,,,,,,part_synth.rst
part-synth-2,btu_part,synthesis,,114082,14750,,,,,,,part_synth.rst
part-synth-3,btu_part,synthesis,,113413,14717,,,,,,,part_synth.rst
part-place-1,btu_part,detailed placement,226.80 x 196.56,110740,15384,49.1,-39.2,-1309,-3.5 (ideal clocks),placer 9.7% of tiles,not run,part_place.rst
part-place-2,btu_part,detailed placement,220.32 x 190.08,110773,15396,52.4,-35.7,-610,-3.5 (ideal clocks),global route 430 (M2 to M5),not run,part_place.rst
top-synth-1,btu,synthesis,,45879,7144,,,,,,,top_place.rst
top-place-1,btu,detailed placement,524.88 x 390.96,56141,8711,44.6 (spine),-0.8,-0.8,-11.5 (ideal clocks),placer 1.8% of tiles,not run,top_place.rst
part-synth-4,btu_part,synthesis (4 lanes; modules over 2000 gates kept),,84252,11024,,,,,,,part_flat.rst
part-synth-5,btu_part,synthesis (4 lanes; flat),,73506,10024,,,,,,,part_flat.rst
part-place-3,btu_part,detailed placement (4 lanes; flat),187.92 x 172.80,75215,11313,55.0,-66.6,-4061,,,not run,part_flat.rst
part-place-4,btu_part,detailed placement (4 lanes; flat; long paths split),194.40 x 177.12,70789,11079,50.8,-17.5,-23.6,,,not run,part_timing.rst
top-place-2,btu,detailed placement (flat 4-lane partition),473.04 x 365.04,48454,,,+43.2,0,-14.7 (ideal clocks),,not run,top_place_flat_part.rst
part-cts-1,btu_part,clock tree (repair stopped: RSZ-0060),194.40 x 177.12,,,,,,-57.0,,not run,part_cts.rst
part-cts-2,btu_part,clock tree (trim; macro clock buffers; 5 ps hold margin),194.40 x 177.12,85238,,,-0.2,-0.2,-11.5,,not run,part_cts.rst
part-grt-1,btu_part,global route (failed: GRT-0116),194.40 x 177.12,,,,,,,4106,not run,part_route.rst
part-grt-2,btu_part,global route (macro rows kept clear),194.40 x 177.12,,,,-7.8,-7.8,+5.0 (with margin),0,not run,part_route.rst
part-route-1,btu_part,GDS (flow's final report; one SPEF read),194.40 x 177.12,85993,12549,55.3,-4.0,-10.7,-9.0 (fast; 204 endpoints),0,0 (router),part_route.rst
top-trial-1,btu,global route (on the partition's clock-tree views),473.04 x 365.04,,,,-11.7,,-114.5 after tree,0,not run,top_trial.rst
part-signoff-1,btu_part,sign-off run (FAIL),194.40 x 177.12,85993,12404,55.3,-4.0,-10.7,-6.7 (FF; 127 endpoints),,0 (DRC deck),part_signoff.rst
part-eco-1,btu_part,ECO (killed in detailed route: out of memory),194.40 x 177.12,,,,+1.1 (before routing),,-9.1 (before routing),,not reached,part_eco.rst
top-grt-2,btu,global route (gated-branch trim; 3 hold passes),473.04 x 365.04,,,,-170.3,-5447,-30.9 (1255 endpoints),0,not run,top_route.rst
top-grt-ring,btu,global route (variant: ring drivers; repair after global route),473.04 x 365.04,,,,-102.2,-335,met,0,not run,top_route.rst
top-route-1,btu,GDS; sign-off run (FAIL),473.04 x 365.04,73851,10698,,-183.3,,-25.8 (FF; 725 endpoints),0,0 (router); DRC deck passes,top_route.rst
top-gatesim-1,btu,gate-level simulation of the routed top with the partition assertions waiting for a full reset,473.04 x 365.04,,,,,,,,,top_gatesim.rst
part-route-2,btu_part,GDS (leaf-ordered scan; named array flops; scan_en timed),200.88 x 170.64,82993,11879,53.5,-35.7 (flow SDC; scan_en to SE),-2365.3,-17.3 (flow; table macro),0,0 (router),part_closure.rst
part-signoff-2,btu_part,sign-off run (FAIL: slack; clocks; electrical; record),200.88 x 170.64,82993,11738,53.5,-9.9,-46.4,-18.2 (FF; 119 endpoints),,0 (DRC deck),part_closure.rst
part-eco-2,btu_part,ECO (stopped in detailed route: every net routed again),200.88 x 170.64,,,,-18.9 (before routing),,,,not reached,part_closure.rst
top-grt-band-1,btu,global route (ring band; redesigned grid; tree balanced to the partition mean),486.00 x 373.68,66926,,85.4 (core with macros),-3611.9 (scan_en across clocks; ring paths +233.7),-49986200,-48.7,0,not run,top_band.rst
part-route-3,btu_part,GDS (second-round tree: repair after restitch; leaf split; macro clock buffers halfway),200.88 x 170.64,82830,11727,53,-8.9 (flow SDC; global route),,+5.0 (flow; global route),0,0 (router),part_closure2.rst
part-eco-3,btu_part,ECO by threshold-voltage swaps; sign-off run (FAIL: lvs; slack; electrical; clocks; ir),200.88 x 170.64,82830,,53,+1.0 (after swaps),,-25.7 (SS; scan_in[3]),,0 (router),part_closure2.rst
part-eco-4,btu_part,ECO with routing (first try); partial sign-off (FAIL: slack; electrical; clocks),200.88 x 170.64,83489,11781,54,met,,-5.1 (FF; 3 endpoints),,0 (router),part_closure2.rst
top-grt-band-2,btu,global route (partition feeds padded; band M2 closed; slew and hold repair after global route),486.00 x 373.68,,,,-393.4 (scan_en at-speed only),,+3.7,0,not run,top_band_grt2.rst
top-route-t2,btu,detailed route (killed: out of memory beside a partition sign-off; then stopped to route the partition's ECO),486.00 x 373.68,,,,,,,,not reached,top_band_grt2.rst
top-grt-band-3,btu,global route (clock leaves and SRAM clock buffers as in the partition's ECO),486.00 x 373.68,,,,-394.8 (scan_en at-speed only),,+2.2,0,not run,top_band_grt2.rst
part-eco-5,btu_part,ECO with routing (second try) and a second round of swaps; sign-off run (FAIL: stale pending rows; slack; record),200.88 x 170.64,83489,11783,53.7,+1.1,,-9.7 (FF; 68 endpoints),,0 (DRC deck),part_closure2.rst
part-eco-6,btu_part,ECO route on the routed ECO's own extraction (53 hold buffers); slack check (FAIL: hold at FF on 1 endpoint),200.88 x 170.64,83643,,53.7,+0.9,,-0.1 (FF; 1 endpoint),,0 (router),part_closure3.rst
part-eco-7,btu_part,third round of swaps (9 launching flops slowed on trial); sign-off run SIGNOFF PASS,200.88 x 170.64,83643,11794,53.7,+0.9,,+5.0,,0 (DRC deck),part_closure3.rst
top-route-t3,btu,detailed route and final report; partial sign-off (ir clocks levels gatesim lvs pass; electrical and slack open); flat timing; scan timing; scan shift,486.00 x 373.68,63571,9551,,-139.0 (func SS; 70 endpoints),-2941,-8.0 (FF; 79 endpoints),0,0 (router),top_route3.rst
top-eco-t3,btu,ECO route with setup repair (its detailed route stopped on DRT-1231 twice; restart stopped),486.00 x 373.68,,,,-72.0 (in session; scan_out[21] and [22] only),,+5.0 (in session),,not reached,top_route3.rst
top-droute-t3,btu,detailed route of the t3 ECO's database in a session of its own (stopped on DRT-1231 at the same pin),486.00 x 373.68,,,,,,,,not reached,top_eco_t4.rst
top-eco-t4,btu,ECO from the routed top (SDC read after the parasitics; partition feeds padded; slew setup and hold repair) routed from the guides; sign-off run (stopped by a memory guard after 21 checks; slack and electrical open; macros and exceptions fail); flat timing,486.00 x 373.68,64030,9620,,-37.7 (func SS; 3 endpoints),-57.5,+14.3 SS; FF met in sign-off; -6.5 flat (41 endpoints),0,0 (router),top_eco_t4.rst
top-eco-t5,btu,second ECO round on top-eco-t4's extraction (slew setup and hold repair; scan-out repeaters; current partition abstract) routed from the guides; sign-off run; flat timing; scan timing; scan shift,486.00 x 373.68,64154,9634,,+0.9 (flat func SS; sign-off met),0.0,+14.3 SS; FF met in sign-off; -4.6 flat (25 endpoints),0,0 (router),top_eco_t4.rst
top-eco-t6-a,btu,third ECO round on top-eco-t5 (slew cut on the extraction; hold into the partitions with 35 ps of hold uncertainty) repair session; route from the guides stopped after 27 passes at 17 to 34 violations (guides of untouched nets copied in after the repair),486.00 x 373.68,,,,+7.7 before (in session; sign-off extraction),,-4.6 before (in session; flat-equivalent); 154 hold buffers,,not reached,top_eco_t6.rst
top-eco-t6-b,btu,route of the touched nets alone around top-eco-t5 wires; stopped on DRT-1231 twice (scan-enable pins),486.00 x 373.68,,,,,,,,not reached,top_eco_t6.rst
top-eco-t6-c,btu,third round again with every guide in the repair session (identical repair); route from the guides identical to top-eco-t6-a after two passes (27575 then 4389 violations); stopped,486.00 x 373.68,,,,+7.7 before (in session),,-4.6 before (in session); 154 hold buffers,,not reached,top_eco_t6.rst
top-eco-t6-d,btu,third round again with the routing layers restored (routing_layers.tcl); route from the guides converged in six passes; sign-off run SIGNOFF FAIL on grid and ir only (new cells on no supply net); flat timing; scan timing; scan shift,486.00 x 373.68,64417,,,+0.9 (flat func SS); +5.2 sign-off,0.0,+0.7 flat FF; +0.85 sign-off FF,0,0 (router),top_eco_t6.rst
top-eco-t6-e,btu,top-eco-t6-d with every supply pin tied (supply_connect.tcl) then final report and GDS; sign-off run SIGNOFF PASS (29 checks); hand-off views and SDC files,486.00 x 373.68,64417,,,+5.2 (sign-off func SS),0.0,+0.85 (sign-off FF),0,0 (drc deck; 373 sampled windows),top_eco_t6.rst
top-grt-ring4,btu,committed top flow by make through global route with four ring repeaters a leg (part-eco-7 views); ring judged against top-grt-band-3,486.00 x 373.68,56196,,,-404.9 (scan_en at speed only),,+4.29,0,not reached,top_ring4.rst
part-clean-grt-1,btu_part,clean make from synthesis; global route's hold repair stopped on GRT-0232 (incremental route overflow at a table macro channel); stopped,200.88 x 170.64,,,,-3.2 (flow SDC),,-49.4 before repair; 494 endpoints,1 (incremental),not reached,part_macro_clock.rst
part-clean-grt-2,btu_part,clean make; tree and global route again with SRAM clock buffers beside their pins,200.88 x 170.64,77437,,,-8.0 (flow SDC; scan enable),,+5.0 (326 hold buffers),0,not reached,part_macro_clock.rst
top-grt-ring4-b,btu,top-grt-ring4 again from the floorplan with SRAM clock buffers beside their pins,486.00 x 373.68,55963,,,-403.6 (scan_en at speed only),,+4.55 (359 hold buffers),0,not reached,top_ring4.rst
part-clean-route,btu_part,clean make: detailed route (71 minutes at 8 threads; 0 violations after 8 passes) and final report,200.88 x 170.64,,,,-18.6 (flow SDC; scan_en at speed),-704.8 (flow SDC),,0,0 (router),part_macro_clock.rst
part-clean-eco-1,btu_part,clean make: first ECO round; swap session stopped by the kernel at 49 GB during hold trials of launching flops,200.88 x 170.64,,,,+6.1 (func; in session),,-19.9 before (func; in session),,not reached,part_macro_clock.rst
part-clean-eco-2,btu_part,clean make: first ECO round again with at most 20 flop trials; swap session grew about 1 GB a minute during the trials and was stopped at 19 GB,200.88 x 170.64,,,,+6.1 (func; in session),,-19.9 (func; in session; after two hold rounds),,not reached,part_macro_clock.rst
part-clean-eco-3,btu_part,clean make: first ECO round with no flop trials; swaps ended (setup +6.1 ps and hold -19.9 ps in session); repair placed 147 hold buffers; stopped during its route,200.88 x 170.64,,,,+6.1 (func; in session),,-19.9 before hold buffers (func; in session),,not reached,part_macro_clock.rst
part-clean-eco-4,btu_part,clean make: first ECO round with 14792 nets routed again (neighbours within 1 um); the router stalled at 2143 violations for 55 passes twice and the flow went on; stopped in the second round,200.88 x 170.64,,,,+6.1 (func; in session),,-19.9 before (func; in session),,2143 (router),part_macro_clock.rst
part-clean-eco-5,btu_part,clean make: first ECO round without neighbours (842 nets); two restarts on DRT-1231; the router stalled at 3229 violations after three passes; stopped,200.88 x 170.64,,,,+6.1 (func; in session),,-19.9 before (func; in session),,3229 (router),part_macro_clock.rst
part-clean-eco-6,btu_part,clean make: ECO round 1 routed whole from the guides (0 violations; 70 minutes) and round 2 swaps; round 3 repair (41 buffers) stopped before its route,200.88 x 170.64,,,,+7.7 (func; in session),,+3.2 (func; in session),,0 (router),part_macro_clock.rst
part-clean-eco-7,btu_part,clean make: ECO rounds 3 and 4 (round 3 routed whole from the guides to 0 violations in 78 minutes); make signoff-part gives SIGNOFF PASS (28 checks),200.88 x 170.64,77930,11727,53.5,+1.9 (sign-off),,+2.6 (sign-off FF),,0,part_macro_clock.rst
flat-preview-clean-part,btu,probe: flat timing func FF of the signed-off top (top-eco-t6-e) with the clean partition's netlist and SPEF; 44 of 60 hold misses inside u_part0 and u_part1 behind a feed buffer 43 um from their clock pins,486.00 x 373.68,,,,+173.2 (flat FF),,-5.2 (flat FF),,,top_clock_feed.rst
top-clean-cts-1,btu,clean make: feed's last stage beside the partition pins (1.8 um); the pad loop leapfrogged for eight rounds (pins 47 ps apart; partition registers 714 ps against 616); stopped,486.00 x 373.68,,,,,,,,,top_clock_feed.rst
top-clean-cts-2,btu,clean make: pad window 12 ps still leapfrogged; the new balance check stopped CTS after 12 rounds,486.00 x 373.68,,,,,,,,,top_clock_feed.rst
top-clean-cts-3,btu,clean make: pads to a fixed target with a BUFx6f on overshoot; pins 11.9 ps apart; partitions' registers within 9 ps of the top's (SS; placement parasitics); 7 root delay buffers; 2929 hold buffers at CTS,486.00 x 373.68,,,,,,,,,top_clock_feed.rst
top-clean-grt-1,btu,clean make: global route of top-clean-cts-3 with no overflow (252 hold buffers); detailed route stopped at the landing after four passes (2899 violations),486.00 x 373.68,,,,,,,0,2899 (router; stopped),top_clock_feed.rst
top-clean-route-1,btu,clean make: detailed route of top-clean-grt-1 at 8 threads in six passes (0 violations); fill and final report (flow SDC with scan_en at speed: setup -545.0; hold -6.3; 21 slew pins),486.00 x 373.68,63822,,,-545.0 (flow SDC),,-6.3 (flow SDC),0,0 (router),top_clean_eco.rst
top-clean-eco-1,btu,clean make: ECO round 1 (26 slew and 188 hold buffers; setup left -208.3 at scan_out[21] behind ring_out[0] on a clock leaf 436 um away); whole top routed at 12 threads in 71 minutes (0 violations),486.00 x 373.68,64039,,,-267.0 before; -208.3 after repair (func; in session),,+5.0 after repair (func; in session),,0 (router),top_clean_eco.rst
top-clean-eco-2,btu,clean make: ECO round 2 (ring_out[0] moved to a leaf 6.5 um away; 5 slew and 18 hold buffers; scan-out repeaters); whole top routed at 12 threads in 73 minutes (0 violations); abstract refreshed; stopped as round 3 began,486.00 x 373.68,64045,,,+6.8 (func SS; sta on the routed top),,+3.8 (func FF; sta on the routed top),,0 (router),top_clean_eco.rst
top-clean-eco-3,btu,clean make: ECO round 3 (51 hold buffers on the partitions' output paths with an early derate of 0.91 on the partitions; 45 slew and 16 hold buffers); whole top routed at 12 threads in 83 minutes with pin access (0 violations),486.00 x 373.68,,,,+6.8 before (func; in session),,+5.0 after the output-path repair (func; in session),,0 (router),top_clean_eco.rst
release-1,both,make -k -j3 signoff of the clean build at 2d6c1e9: partition SIGNOFF PASS (28 checks); top SIGNOFF FAIL (levels and record: started beside the partition's run); flat and scan timing met; top floorplan check failed on two ring legs over u_part1,486.00 x 373.68,,,,+1.9 (flat func SS),0.0,+3.3 (flat func FF),,0 (partition drc),release.rst
top-clean-eco-4,btu,clean make: ECO round 4 (two ring nets over u_part1 get guides inside the band); routed around the kept wires it stopped on DRT-1231 at an untouched register; whole-top route from the guides stopped at the landing in its second pass,486.00 x 373.68,,,,,,,,26236 (router; first pass; stopped),release.rst
release-1b,btu,signoff run of the clean build's third-round top (the database of release-1) after the partition's run had ended: SIGNOFF PASS (29 checks); IR 1.33%; power 350.59 mW with the partitions,486.00 x 373.68,,,,+5.9 (sign-off func SS),,+4.35 (sign-off FF),,0 (drc deck; 373 sampled windows),release.rst
rtl-repairs-bench,both,benches on the repaired RTL: partition 12 of 12 (collinear fails before the repair); top 17 of 17 (drain_resets fails before); 6-lane workload 500.0 dihedrals per 1000 cycles (470.6 before); mutants partition 28 of 30 and 18 of 20; top 29 of 30 and 19 of 20,,,,,,,,,,rtl_repairs.rst
mix-variants-1,btu,probe: top bench mixed test with the generator changed in a scratch copy to A A A D D D (166.5 terms per 1000 cycles); A D D D D D D D (285.8) and A D (333.3); A A A D D gives 208.3,,,,,,,,,,rtl_repairs.rst
part-repair-synth,btu_part,synthesis of the repaired RTL in five forms of the collinearity test: six datapaths 83166 cells (16900 um2 with macros; 72797 and 15569 before); one datapath with a negated quotient 74102 (15795; tree step -63.5 ps); compares on 44 bits 76036 (15984; placed 52.4%); on 27 bits 75573 (15930; placed 52.1%); unnegated quotient and 22-bit compares 74706 (15848; placed 51.9%),200.88 x 172.80,74706,11570,51.9,,,,,,rtl_repairs.rst
part-repair-1,btu_part,make part-views FLOW_CORES=8 from synthesis at f58caa2: placed; clock tree (3659 hold buffers; 2307 east of x = 180 um); global route; base route stopped 3 h 39 min in with 38 violations left for three passes; all in one 20 x 20 um window beside the link pins,200.88 x 172.80,74706,15848,51.9,-14.9 (global route; register to register; flow SDC),,,0,38 (router; stopped),part_repair_layout.rst
part-pins-trial,btu_part,trial: link pins at four M4 tracks apiece (123.1 um window); placed again; clock tree: 3413 hold buffers (2376 east of x = 180 um); same full bins; not taken,200.88 x 172.80,,,,-51.1 (clock tree; flow),,,,,part_repair_layout.rst
part-trim-gated-trial,btu_part,trial: clock tree on the placement of part-repair-1 with the latency trim through the clock gates; five delay buffers removed; 3112 hold buffers (1890 east of x = 180 um); run from the floorplan as part-repair-2 (cb8c94f),200.88 x 172.80,,,,-2.6 (clock tree; flow),,+4.86 (clock tree; flow),,,part_repair_layout.rst
part-repair-2,btu_part,make part-grt FLOW_CORES=8 from the floorplan at cb8c94f (trim through the clock gates): placed as part-repair-1; global route with 3969 hold buffers (2398 east of x = 180 um) and the same full bins; worse than part-repair-1; trim taken back (37751c7),200.88 x 172.80,74706,15848,51.9,-223.9 (global route; port path; flow SDC),-1596.6,,0,not routed,part_repair_layout.rst
part-hold-cells-trial,btu_part,trial: tree step and global route on the placement of part-repair-1 with hold repair by HB4xp67 delay cells then BUFx2: 1694 hold cells at the tree step (935 east of x = 180 um); global route no overflow with 2028 hold cells; worst setup -15.9 ps (a link register); TNS -234.7 ps; hold +1.7 ps at FF; fullest bin still beside the pins (76.7%),200.88 x 172.80,,,,-15.9 (global route; flow SDC),-234.7,+1.7 (global route; FF),0,,part_repair_layout.rst
part-repair-3,btu_part,floorplan to detailed route with hold repair by delay cells and spacer cells beside the link pins (7329c75; placement and tree step rebuilt byte for byte by make part-grt FLOW_CORES=8): placed 51.9%; tree step 1590 hold cells (691 east) setup +0.07 ps hold +3.96 ps; global route no overflow; 1737 hold cells; worst setup -8.8 ps; TNS -22.2 ps; hold -0.5 ps at FF; fullest bin 71.5% away from the pins; detailed route 0 violations after 8 passes (1 h 22 min at 8 threads; 30.1 GB); routed setup -29.0 ps and hold -6.1 ps before the ECO,200.88 x 172.80,74706,11567,51.9,-29.0 (routed; before the ECO),-341.4 (flow final report),-6.1 (routed; before the ECO),0,0 (router),part_repair_layout.rst
restart-bench,btu,top bench on the restart handshake (9ec7816): drain_resets_next at clk_reg 50 ns fails before the change (terms ahead of owed drains; up to 54 forces returned) and passes after it; make bench-late passes with 1509 late synchronizer edges and fails with the core's wait removed; CI dry run at 7329c75 passed in 29 min 26 s; mutants top 28 of 30 and 18 of 20 (survivors 3 29 105 108) and partition 28 of 30 and 18 of 20,,,,,,,,,,restart_handshake.rst
ci-545327f,both,CI dry run of .ci/run in a clean clone of 545327f with an empty HOME beside the partition's ECO route at 14 threads: passed in 28 min 54 s; mutants top 29 of 30 and 18 of 20 (survivors 29 105 108); partition 28 of 30 and 18 of 20; make bench-late passed,,,,,,,,,,restart_handshake.rst
part-repair-3-eco,btu_part,make part-eco FLOW_CORES=8 on part-repair-3: round 1 swaps (setup -29.0 to +5.2 ps; hold -6.1 ps) and repair (287 cells) with a whole route at 14 threads (0 violations); round 2 swaps (setup -21.8 to +5.1 ps; hold -0.3 ps); round 3 repair (42 cells; its session read setup +5.1 ps and hold 0.0 ps) with a whole route (0 violations after 8 passes); round 4 and the final report stopped at their start,200.88 x 172.80,,,,+5.1 (round 3 session; before its repair),,0.0 (round 3 session; before its repair),,0 (router; round 3),part_repair_layout.rst
part-repair-3-eco-4,btu_part,make part-eco FLOW_CORES=8: round 4 swaps on round 3's route (setup -8.0 to +5.8 ps; hold +3.7 ps; 19 and 13 swaps); final report and GDS; floorplan check 53.6%; SLVT 7.3%,200.88 x 172.80,,12123,53.6,+5.8 (func; its session),,+3.7 (func; its session),,0 (router; round 3),part_repair_layout.rst
signoff-part-r4,btu_part,signoff run on round 4 (4 threads): SIGNOFF FAIL (25 passed): slew 333.4 ps at FF on one 53-pin net; clock-pin slew 76.8 ps at TT on one leaf; rtl check 8 registers behind a merged shift bit; record (synth cells 74698 against 72789),200.88 x 172.80,,,,,,,,0 (drc pass),part_repair_layout.rst
part-repair-3-eco-5,btu_part,make part-eco: round 5 (18 slew buffers; far leaf buffer moved; 2 hold buffers; 22 cells); routed around kept wires with 764 neighbours it rose to 7432 violations and was stopped; whole partition routed again at 14 threads (0 violations after 8 passes; 31.6 GB),200.88 x 172.80,,,,-1.9 (func SS; own session on the final SPEF),-1.9,+1.8 (func FF),,0 (router),part_repair_layout.rst
part-repair-3-eco-6,btu_part,make part-eco: round 6 swaps (9 for setup; 11 for hold); final report and GDS; floorplan check 53.6%; SLVT 7.3%; scan shift 4 of 4 chains,200.88 x 172.80,,12125,53.6,+4.6 (func; its session),,+4.7 (func; its session),,0 (router; round 5),part_repair_layout.rst
signoff-part-r6,btu_part,signoff run --record on round 6 (3 threads; 36 min): SIGNOFF PASS (28 checks); setup +4.626 ps; hold +5.096 ps; IR 0.465%; clock-pin slew 57.7 ps at TT; 63.29 mW; mutants 28 of 30 and 18 of 20,200.88 x 172.80,,11983,,+4.626 (sign-off),,+5.096 (sign-off),,0 (drc pass),part_repair_layout.rst
ci-f2da9bb,both,CI dry run of .ci/run in a clean clone of f2da9bb with an empty HOME beside the top's detailed route at 12 threads: passed in 24 min 37 s; mutants top 29 of 30 and 18 of 20 (survivors 29 105 108); partition 28 of 30 and 18 of 20,,,,,,,,,,top_repair_layout.rst
top-repair-probe,btu,make top-synth FLOW_CORES=4 then make top-grt FLOW_CORES=8 on the partition's fourth-round views: no overflow; own session with the functional SDC: setup -26.2 (clk_core) and -270.0 (scan_out[21]); hold -7.3; not routed (views changed),486.00 x 378.00,,,,-270.0 (func SS; global route),,-7.3 (func FF; global route),0,,top_repair_layout.rst
top-repair-1-grt,btu,make top-grt FLOW_CORES=12 on the signed-off partition's views: placement 152497 um2 (85% by ORFS); 2933 hold buffers at the tree; global route 927567 um with no overflow and 279 hold buffers; own session: setup -11.5 (clk_core) and -78.7 (scan_out[21]); hold +0.1,486.00 x 378.00,,,85,-78.7 (func SS; global route),,+0.1 (func FF; global route),0,,top_repair_layout.rst
top-repair-1-route,btu,make top-final FLOW_CORES=12: detailed route 0 violations after 8 passes in 67 min (30.4 GB); own session on the routed top: setup -61.1 (scan_out[21]) and -42.7 (clk_core); hold -14.5; floorplan check: no ring wire over a partition; one port buffer (input612) in the band (FAIL),486.00 x 378.00,,,,-61.1 (func SS; routed),-699.6,-14.5 (func FF; routed),,0 (router),top_repair_layout.rst
band-fence-scratch,btu,scratch trial outside make at 4 threads with the placed partition's views: fenced detailed placement failed (DPL-0036) on two scan_en buffers off every row above the partitions; with those grouped (bd76764) placement and tree step legalized with 3549 and 3602 ring cells grouped; floorplan check PASS on the placed and tree databases (input612 below the band); global route stopped on congestion in the spine at u_part3's link (overflow 400; placed views; not judged),486.00 x 378.00,,,,,,,400,,top_band_fence.rst
ci-d178304,both,CI dry run of .ci/run in a clean clone of d178304 with an empty HOME beside the partition's ECO route at 14 threads: passed in 27 min 06 s,,,,,,,,,,top_band_fence.rst
part-rebuild-1,btu_part,make part-views FLOW_CORES=8 from synthesis at a006a51 (empty build folder): base route and ECO rounds 1 to 5 repeat part-repair-3 and its ECO pass for pass (base route 1 h 16 min at 8 threads; round 5 route 0 violations after 8 passes); stopped in round 6 when its machine was shut down; no views and no sign-off,200.88 x 172.80,,,,,,,,0 (router; round 5),part_repair_layout.rst
ci-b993339,both,CI dry run of .ci/run in a clean clone of b993339 with an empty HOME beside the partition's ECO at 14 threads and a scratch top at 4: passed in 27 min 26 s; top mutant survivors 29 105 108,,,,,,,,,,top_band_fence.rst
fence-grt-scratch,btu,scratch trials outside make at 4 threads with the placed partition's views and a hand-set 250 ps latency: without the fence 14517 hold buffers at the tree step and global route overflow 10; with it 3549 ring cells grouped at placement; 16008 hold buffers and overflow 354; both at u_part3's link pins in the spine (not judged),486.00 x 378.00,,,,,,,354,,top_band_fence.rst
part-rebuild-2,btu_part,make part-views FLOW_CORES=8 from synthesis at b993339 (empty build folder): base route 30144 to 0 violations in 8 passes as part-repair-3 (1 h 22 min at 8 threads beside other runs; 30.1 GB); ECO rounds 1 to 4 finished; stopped in round 5 when the session landed; no views and no sign-off,200.88 x 172.80,,,,,,,,0 (router; round 3),part_repair_layout.rst
