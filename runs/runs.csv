run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit,note
rsf_station_1_first_place,rsf_station,place,-912.8,-667506.8,-54.2,,,3223,,725fd5d,work-tree RTL (rsf_station.sv 8c5abb80); no timing repair
rsf_station_2_repair_timing,rsf_station,place,-150.0,-58930.6,-51.4,,,3287.4,22296,725fd5d,same RTL; ABC buffers removed and repair_timing after placement
rsf_station_3_flat_synthesis,rsf_station,place,-170.3,-58817.7,-53.3,,,3220.6,22051,725fd5d,same RTL flattened before mapping; hierarchy kept
rsf_station_4_gain_buffering,rsf_station,place,-1.4,-3.1,-52.1,,,3561.3,26139,8ab836a,frozen work-tree RTL (scoreboard lookup before the response register); baseline without trees -29.3/-1882.0 ps with 22188 cells
rsf_station_5_committed_rtl,rsf_station,place,-1.4,-3.1,-52.1,,,3561.3,26139,b42d22e,committed RTL; same netlist and figures as run 4; early sign-off PARTIAL with 5 passed
rsf_fabric_1_first_place,rsf_fabric,place,-117.4,-117.4,7.5,,,2602.3,16400,b42d22e,work-tree top RTL (rsf_fabric.sv 84260e0c) over the station abstract; reset register left to the placer
rsf_fabric_2_reset_register,rsf_fabric,place,0.6,0.0,8.6,,,2600.5,16382,b42d22e,same RTL and station views; reset register at the die centre
rsf_station_6_clock_tree,rsf_station,cts,-15.4,-29.5,5.9,,,3895.4,29259,9b73322,gate clones and hung gate and macro clock pins; insertion 190.8-256.3 ps (mean 220.3) at ss and 99.0-152.3 ps at ff; hold buffers 4.2% of area; SLVT 2.2%
rsf_station_7_global_route,rsf_station,global_route,,,,36767,,3895.4,29259,9b73322,overflow at adjustment 0.25 after 5 extra iterations (10740 at 0.05); the nets across each cut of the macro row exceed its horizontal tracks; not detail-routed
rsf_fabric_3_node_reset_registers,rsf_fabric,place,0.4,0.0,9.1,,,2607.6,16437,3ddc074,work-tree RTL with ten reset registers (keep on each flop); reset registers placed by their nodes within 400 um of rst_n
rsf_fabric_4_clock_tree_and_route,rsf_fabric,cts,-42.5,-1188.1,-38.1,,,2807.2,17531,3ddc074,scripted H-tree and three register trees over a station stand-in view from its clock-tree database; hold at ss; ff hold -19.7
rsf_fabric_4_clock_tree_and_route,rsf_fabric,global_route,-26.4,-601.4,-48.3,0,,2819.1,17646,3ddc074,same; H-tree route guides on M6 and M7; ff hold -35.9
rsf_station_8_tall_core,rsf_station,global_route,-53.8,-109.5,2.6,41,,3878.9,29036,9b73322,trial floorplan with an 86.94 um core (build/rsf_station/tall_core); figures after the tree; overflow after 50 extra iterations at adjustment 0.25; not detail-routed
rsf_fabric_4_clock_tree_and_route,rsf_fabric,detailed_route,,,,,9229,2819.1,17646,3ddc074,first router pass only (30 min at 6 threads); later passes still running; no extraction
rsf_station_9_pins_above_macros,rsf_station,cts,-59.8,-81.8,-6.6,,,3896.0,29265,85a8fe3+,work tree on 85a8fe3 with the pin move of this record; core 133.16 x 86.94 um (review row F1); east and west pins above the macro row; hold at ff
rsf_station_9_pins_above_macros,rsf_station,global_route,-95.7,-6998.1,-25.4,392,,,,85a8fe3+,work tree on 85a8fe3; trial copy of the stage with 10 extra iterations and -allow_congestion; 271 overflows over the easternmost macro; timing before repair
rsf_fabric_5_taller_stations,rsf_fabric,cts,-67.9,-2366.7,-18.9,,,2793.7,17394,e79a44c,die 632.448 x 201.960 um over station run 9 stand-in views; SLVT H-tree with root buffer; taps 226 ps at ss; hold at ss
rsf_fabric_5_taller_stations,rsf_fabric,global_route,-92.8,-4561.2,-2.5,0,,2806.7,17458,e79a44c,same; hold at ff; engine inputs into stations limit setup
rsf_station_10_macro_row_east,rsf_station,place,-1.6,-3.0,-54.0,,,3564.2,26153,e79a44c,macro row at the core's east edge
rsf_station_10_macro_row_east,rsf_station,cts,-7.2,-11.8,9.9,,,3973.9,30244,4672f1f,port registers aligned and useful skew after a repair pass; station skew 99.4 ps at ss before alignment
rsf_station_11_aligned_registers,rsf_station,cts,-13.1,-39.5,9.7,,,3939.5,29799,72e34d6,every register over 25 ps early aligned; skew 63.1 ps at ss
rsf_station_11_aligned_registers,rsf_station,global_route,-101.5,-5751.3,9.7,0,,3996.0,30384,72e34d6,0 overflow after 24 extra iterations at adjustment 0.25; fetched fan-out tree across the station
rsf_fabric_6_routed,rsf_fabric,cts,2.3,0.0,-17.4,,,2771.5,17278,72e34d6,stand-in views from station run 11; register trees LVT; hold at ff (ss -21.4)
rsf_fabric_6_routed,rsf_fabric,global_route,-52.4,-1064.3,5.6,0,,2781.6,17313,72e34d6,cop and reset inputs lead setup; hold at ff
rsf_fabric_6_routed,rsf_fabric,detailed_route,,,,,0,2781.6,17313,72e34d6,7 passes in 1 h 49 min at 6 threads
rsf_station_11_aligned_registers,rsf_station,detailed_route,-135.5,,3.0,,0,3996.0,30384,72e34d6,15 passes in 84 min at 8 threads; extracted timing (setup ss; hold ff); ECO setup repair stops with RSZ-0074
rsf_fabric_6_routed,rsf_fabric,signoff,-96.3,,6.1,,,2781.6,17313,3a5673f,whole sign-off run over the routed station's views; output setup -96.3 ps and internal -57.2 ps at ss; hold at ff from the views stage
rsf_station_11_aligned_registers,rsf_station,signoff,-135.5,,-16.4,,,3996.0,30384,3a5673f,two whole sign-off runs (second with --record); hold at ff
rsf_station_12_floorplan_attempts,rsf_station,cts,-1.5,-1.5,6.1,2693,,,,29602d3,north_south: register files lying in a north and a south row; overflow from a three-iteration probe; full global route not converged after 65 extra iterations
rsf_station_12_floorplan_attempts,rsf_station,cts,-49.7,-1098.7,7.1,13284,,,,29602d3,south_pair: lying in a pair on the south edge; overflow from a three-iteration probe; full global route stopped after 49 extra iterations
rsf_station_13_routed_outline,rsf_station,cts,-33.0,-137.2,3.1,,,3942.3,29614,c4e29ca,upright outline again; heads not moved; port registers within 28.8 ps of the mean after the tree
rsf_station_13_routed_outline,rsf_station,global_route,-176.5,-29880.7,-23.7,80,,,,dc44dd3,30 extra iterations at 0.20 with congestion allowed; no repair on route parasitics (GRT-0228)
rsf_fabric_7_routed,rsf_fabric,global_route,-55.0,-3894.0,4.5,0,,2858.9,17503,27cc028,over stand-in views of a station run 13 tree; engine request inputs into the stations lead setup
rsf_fabric_7_routed,rsf_fabric,detailed_route,,,,,0,2858.9,17503,27cc028,55 min at 6 threads
rsf_station_13_routed_outline,rsf_station,detailed_route,,,,,5681,,,2314ec1,stopped unfinished in the fourth pass after 35 min at 12 threads (22457 after the first; 6921 after the third)
rsf_station_14_release,rsf_station,global_route,-245.1,-1965.6,-40.5,0,,3980.3,30195,77eab67,clean clone; hold repair on placement estimates left a weak hold cell at wb_in_data[81] driving 25.8 fF (607 ps slew); before repair -146.2 ps
rsf_station_14_release,rsf_station,detailed_route,,,,,33,,,77eab67,not converged: stopped at 33 markers after 42 iterations (four unchanged) and about 5 h 33 min at 8 threads
rsf_fabric_8_release,rsf_fabric,global_route,-80.2,-5164.7,5.0,0,,2862.9,17523,77eab67,over the station's run 14 tree views; hold +12.6 ps at SS and +5.0 ps at FF
rsf_fabric_8_release,rsf_fabric,detailed_route,,,,,0,2862.9,17523,77eab67,3934 s at 6 threads; markers 6581 1175 756 24 0
rsf_station_15_routed,rsf_station,cts,-37.9,-115.2,9.8,,,3915.3,29410,deb0b6b,repeats run 14 exactly; port registers within 25.8 ps of the mean at ss
rsf_station_15_routed,rsf_station,global_route,-170.9,-1185.4,-40.3,0,,3990.7,30242,deb0b6b,second slew and setup pass after hold repair (-71.3 ps before the last legalization and incremental route); hold at ff from clock nets read 60 ps later than a fresh route; 2124 s
rsf_station_15_routed,rsf_station,detailed_route,,,,,7,3990.7,30242,a1c772a,38 iterations at 14 threads left 2 M2 shorts (unchanged from iteration 36); a reroute of their 4 nets left 7 markers at two OA222x2 cells; 104 min
rsf_station_15_routed,rsf_station,signoff,-178.9,-2580.0,-30.7,,0,3990.7,30242,a1c772a,whole run with --record: failed routing lvs slack clocks electrical; open goals; drc passes and routing holds 5 router markers; rtl ir power port skew pass; hold at ff on scan paths into the scoreboard
rsf_fabric_9_routed,rsf_fabric,global_route,-80.2,-5164.7,5.0,0,,2862.9,17523,deb0b6b,over the station's run 15 tree views (the same as run 14's); hold +12.6 ps at SS
rsf_fabric_9_routed,rsf_fabric,detailed_route,,,,,0,2862.9,17523,deb0b6b,1595 s at 6 threads; markers 6581 1175 756 24 0
rsf_fabric_9_routed,rsf_fabric,signoff,-98.3,-4302.0,7.3,,0,2862.9,17523,a1c772a,whole run with --record over station run 15's views; failed only on stale pending rows (lef; lvs short; three M5 drc rules; record); open ir 11.9% slack clocks electrical levels goals
rsf_station_16_padded,rsf_station,cts,-38.3,-116.5,9.3,,,3917.6,29428,f6f259a,OA222x2 AO222x2 OA22x2 padded one site each side; tree as in run 15
rsf_station_16_padded,rsf_station,global_route,-70.2,-421.1,9.3,0,,3983.0,30147,f6f259a,incremental routes with 50 iterations and overflow allowed (the first try stopped with GRT-0116 after 612 hold buffers); 526 s
rsf_station_16_padded,rsf_station,detailed_route,,,,,102,3983.0,30147,f6f259a,26 markers after 38 iterations; the reroute of their 18 nets ended at 102 (30 shorts) in the scoreboard hot spot; 10015 s at 14 threads
rsf_station_16_padded,rsf_station,signoff,-77.6,-3821.0,-7.5,,102,3983.0,30147,f6f259a,whole run with --record: failed drc and slack (a stale hold TT row); open routing lvs clocks electrical goals; setup leads on eng_rsp_ready into the head clock gate; ir power rtl equiv bench gatesim mutants pass
rsf_fabric_10_eco,rsf_fabric,global_route,-80.6,-5169.4,5.0,0,,2863.4,17523,f6f259a,over the station's run 16 tree views; hold +12.6 ps at SS
rsf_fabric_10_eco,rsf_fabric,detailed_route,,,,,0,2863.4,17523,f6f259a,1989 s at 6 threads
rsf_fabric_10_eco,rsf_fabric,eco,-58.4,-605.0,7.4,,0,2874.7,17630,f6f259a,extracted after the routed ECO against station run 16's views (-85.1 ps before); 104 buffers for slew and capacitance; 5 hold buffers; edits routed clean in 1472 s at 8 threads
rsf_fabric_10_eco,rsf_fabric,signoff,-58.2,-593.9,7.4,,0,2874.7,17630,f6f259a,whole run with --record over station run 16's views: nothing failed; open ir slack clocks electrical levels goals; drc routing lvs pass; slew 4 and capacitance 3 pins over after the ECO
rsf_station_17_route,rsf_station,detailed_route,,,,,26,3983.0,30147,c7e0299,route stage without the marker reroute; 7202 s at 14 threads from run 16's global route; markers identical to run 16's first route; four attempts to clear the scoreboard window failed (record)
rsf_station_17_route,rsf_station,signoff,-77.6,-3816.0,-7.4,,26,3983.0,30147,c7e0299,whole run with --record: failed drc on the stale V4 pending row (removed); open routing lvs slack clocks electrical goals; 4 shorts and 2 M4 errors left; --release run FAIL with 22 passed
rsf_fabric_11_middle_tree,rsf_fabric,global_route,-79.6,-4920.7,5.0,0,,2863.2,17529,c7e0299,middle-tree registers on their nearest leaf; over the station's unchanged tree views; hold +11.9 ps at SS
rsf_fabric_11_middle_tree,rsf_fabric,detailed_route,,,,,0,2863.2,17529,c7e0299,1869 s at 6 threads (now pinned)
rsf_fabric_11_middle_tree,rsf_fabric,eco,-58.5,-627.2,-3.4,,80,,,c7e0299,extracted after the routed ECO against station run 17's views (-65.3 ps before); 97 cells added 80 resized; the route of the edits left 80 router markers in the end-station columns and its reroute redrew clock nets; hold at FF -3.4 ps extracted against +5.7 ps estimated
rsf_fabric_11_middle_tree,rsf_fabric,signoff,-57.4,-598.7,-2.7,,0,2872.8,17620,c7e0299,whole run with --record over station run 17 views: failed slack (new hold FF miss -2.7 ps) and clocks (stale port skew row: the port skew passes); open ir electrical levels goals; drc routing lvs pass; clock slew 72.9 ps at 2 pins (105.9 at 3)
rsf_station_18_wide_straps,rsf_station,global_route,-62.7,-367.1,10.0,0,,3989.6,30298,2985133,wide strap pairs without rail vias above the macro row; last hold pass at global route (hold -8.6 to +10.0 ps); placement and tree equal to run 17
rsf_station_18_wide_straps,rsf_station,detailed_route,,,,,1,3989.6,30298,2985133,3556 s at 14 threads; 1 M2 short in the scoreboard window (run 17: 26 markers)
rsf_station_18_wide_straps,rsf_station,eco,-335.1,,6.7,,0,3999.5,30381,2985133,routed ECO tried twice (-304.9 and -335.1 ps extracted after its clean route); not used
rsf_station_18_wide_straps,rsf_station,signoff,-72.9,-1762.0,-0.3,,1,3989.6,30298,2985133,whole run with --record: SIGNOFF OPEN; routing lvs slack clocks electrical goals open; drc passes
rsf_fabric_12_top_metal,rsf_fabric,detailed_route,,,,,0,2863.2,17529,2985133,M8/M9 strap pairs every 5.6/8 um; 2109 s at 6 threads; earlier stages equal to run 11
rsf_fabric_12_top_metal,rsf_fabric,eco,-55.6,-872.9,9.9,,0,,,2985133,extracted after the routed ECO over station run 18 views; 347 cells added 63 resized; clock nets kept; route of edits clean
rsf_fabric_12_top_metal,rsf_fabric,signoff,-55.2,,9.9,,0,,,2985133,whole run with --record over station run 18 views: SIGNOFF OPEN; drc lvs routing and hold pass; ir 4.30%/4.10% (run 11: 11.9%/7.3%); slew 1 pin cap 1 pin
rsf_station_19_clean_checkout,rsf_station,global_route,-62.7,-367.1,10.0,0,,3989.6,30298,e310f77,make signoff from a clean checkout (release 1.0); every stage equal to run 18
rsf_station_19_clean_checkout,rsf_station,detailed_route,,,,,1,3989.6,30298,e310f77,3743 s at 14 threads beside the top's route; the same M2 short as run 18
rsf_station_19_clean_checkout,rsf_station,signoff,-72.9,-1762.0,-0.3,,1,3989.6,30298,e310f77,--record: SIGNOFF OPEN 21 passed (lock N/A: no limits beside the checkout; lock alone passed); --release: SIGNOFF FAIL 23 passed
rsf_fabric_13_clean_checkout,rsf_fabric,detailed_route,,,,,0,2863.2,17529,e310f77,make signoff from a clean checkout (release 1.0); 2029 s at 6 threads; equal to run 12
rsf_fabric_13_clean_checkout,rsf_fabric,eco,-55.6,-872.9,9.9,,0,,,e310f77,347 cells added 63 resized; route clean; equal to run 12
rsf_fabric_13_clean_checkout,rsf_fabric,signoff,-55.2,,9.9,,0,,,e310f77,--record: SIGNOFF OPEN 23 passed; the same fail lines as run 12; make checks equal to runs 18 and 12
rsf_station_20_slvt_gates,rsf_station,global_route,-25.8,-150.0,10.0,0,,3962.8,29962,fc1d67f,tree stage puts 64 clock gates and clones with under 25 ps of enable slack on SLVT (from run 19's placement); three other attempts in the record
rsf_station_20_slvt_gates,rsf_station,detailed_route,,,,,5,3962.8,29962,fc1d67f,3986 s at 14 threads beside other runs; 5 M2 markers in the scoreboard window (run 19: 1)
rsf_station_20_slvt_gates,rsf_station,signoff,-45.3,-2582.0,1.2,,5,3962.8,29962,fc1d67f,setup -72.9 to -45.3 ps (255 endpoints); hold at FF met; slew 72 pins; clock slew 78 pins; top not rebuilt over it
rsf_station_21_head,rsf_station,global_route,-25.8,-150.0,10.0,0,,3962.8,29962,6f533b9,the flow at this commit in the development folder; the tree stage's content stamp there did not match the committed script and the stages from the tree on ran again; equal to run 20
rsf_station_21_head,rsf_station,detailed_route,,,,,5,3962.8,29962,6f533b9,3348 s at 14 threads beside the top's route; the same 5 markers as run 20
rsf_station_21_head,rsf_station,signoff,-45.3,-2582.0,1.2,,5,3962.8,29962,6f533b9,--record: SIGNOFF OPEN 22 passed; every line equal to run 20
rsf_station_21_port_buffers_all,rsf_station,cts,-45.7,-820.7,-21.8,,,4050.8,30970,6f533b9,probe from run 21's placement inputs: every port buffer held at its pin through global placement; 3485 hold buffers; global route stopped at repair with GRT-0183 (setup -249.2 ps before repair); not in the flow
rsf_station_21_port_buffers_out,rsf_station,cts,-26.3,-29.1,-8.4,,,3930.7,29605,6f533b9,probe: output buffers only held at their pins; global route ended in congestion (GRT-0116; 166 overflowing edges; 158 of 160 gcells at x = 65 to 80 um); not in the flow
rsf_station_21_eco_zero_adjust,rsf_station,eco,-88.7,-1927.8,3.1,0,0,3974.0,30074,6f533b9,probe: routed ECO with zero layer adjustments on run 21; 126 cells added 112 resized; routed clean (the 5 markers gone); extracted setup worse than before (-45.3); not in the flow
rsf_station_21_port_buffers_late,rsf_station,global_route,-37.3,-428.0,10.0,0,,4061.8,30382,6f533b9,probe: output buffers moved to their pins after global placement; routes like run 21 (15 extra iterations); lane outputs lead (eb_out_data[53] -37.3 ps); not routed in detail; not in the flow
rsf_fabric_14_head,rsf_fabric,global_route,-65.2,-9857.7,5.0,0,,2876.9,17529,6f533b9,the flow at this commit over station run 21's tree-stage views in the development folder
rsf_fabric_14_head,rsf_fabric,detailed_route,,,,,0,2876.9,17529,6f533b9,1892 s at 6 threads beside the station's route
rsf_fabric_14_head,rsf_fabric,eco,-29.2,-1235.4,2.1,,0,2911.1,17875,6f533b9,against station run 21's views; 353 cells added 45 resized; route clean
rsf_fabric_14_head,rsf_fabric,signoff,-28.0,,3.4,,0,2911.1,17875,6f533b9,--record: SIGNOFF OPEN 24 passed once the electrical slew and capacitance pending rows were removed (the first run failed electrical on them: nothing failed under them); setup -55.2 to -28.0 ps; make checks: flat setup -45.3 ps; flat hold -0.5 and -3.0 ps; skew 109.6 and 84.8 ps
rsf_station_21_port_chains,rsf_station,cts,1.4,0.0,9.3,,,3919.3,29149,6f533b9,probe: output buffers and their driving chains (742 registers) moved to the pins after global placement; port register 71.9 ps late; global route ended in congestion at the east edge (GRT-0116; 186 overflowing edges); not in the flow
rsf_station_21_eco_no_design_repair,rsf_station,eco,-95.1,-4575.2,6.7,0,0,,,6f533b9,probe: zero adjustments and no electrical repair on run 21; 105 cells added 103 resized; routed clean; extracted setup worse (bypass count into the response head through rerouted gain buffers); not in the flow
rsf_station_21_eco_markers_only,rsf_station,eco,-164.0,-4982.8,1.6,0,0,,,d085edc,probe: the 15 cells at run 21's 5 markers padded and their 39 nets rerouted (new global route at zero adjustments) with no timing repair; routed clean; the rerouted nets in the scoreboard hot spot came out slow (OR3x1 at 164.0 ps); not in the flow
rsf_station_21_eco_markers_vt,rsf_station,eco,-189.9,-3084.2,1.4,0,0,,,d085edc,probe: the same after Vt swaps alone (113 resized; 84 nets rerouted); routed clean; setup worse; not in the flow
rsf_station_21_eco_vt_swaps,rsf_station,eco,-27.3,-336.8,1.2,,5,3962.8,29962,9bceb94,probe on a copy of run 21: Vt swaps with a hold guard and a register pass; 124 cells swapped in place; no net rerouted; extracted after writing
rsf_station_22_head,rsf_station,eco,-27.3,-336.8,1.2,,5,3962.8,29962,9bceb94,the flow at this commit in the development folder from run 21's routed database (unchanged stages kept); the ECO equal to its probe line for line
rsf_station_22_head,rsf_station,signoff,-27.2,-274.5,1.2,,5,3962.8,29962,9bceb94,--record: SIGNOFF OPEN 22 passed; setup -45.3 to -27.2 ps (255 to 31 endpoints); output setup -24.0 ps (11 to 8); slew; clock slew and the 5 markers as run 21
rsf_station_22_markers_guides,rsf_station,markers,-27.3,-334.0,1.2,,0,3962.8,29962,9bceb94,probe: the 15 cells at run 22's 5 markers padded and their 39 nets rerouted on their stored guides with no global route at 6 threads; 0 violations; timing as the ECO's
rsf_station_23_head,rsf_station,markers,-27.3,-334.0,1.2,,0,3962.8,29962,c06cc46,the flow at this commit in the development folder from run 21's routed database; the ECO as run 22 and the markers stage equal to its probe line for line (about 46 min at 6 threads)
rsf_station_23_head,rsf_station,signoff,-27.5,-275.6,1.1,,0,3962.8,29962,c06cc46,--record: SIGNOFF OPEN 24 passed; routing and lvs pass (5 markers and the M2 short gone); open slack (-27.5 ps; output -23.7 ps) clocks (77 pins) electrical (72 pins) goals
rsf_fabric_15_head,rsf_fabric,eco,-24.1,-770.4,2.1,,0,,,9bceb94,fabric run 14's routed database against station run 22's views: its ECO read -24.1 ps extracted; stopped before sign-off to rebuild the top from its tree stage (run 16)
rsf_fabric_16_head,rsf_fabric,global_route,-64.4,-9627.1,-0.7,0,,2875.4,17527,dea0265,the top from its tree stage with the middle leaf drivers at their sinks; hold -0.7 ps at FF at global route
rsf_fabric_16_head,rsf_fabric,detailed_route,,,,,0,2875.4,17527,dea0265,1979 s at 6 threads
rsf_fabric_16_head,rsf_fabric,eco,-56.7,-1018.5,0.1,,0,,,c06cc46,against station run 23's views; 343 cells added 19 resized 37 swapped in place; route clean; -22.4 ps on estimates but -56.7 ps extracted on a hold delay cell at the west coprocessor inputs
rsf_fabric_16_head,rsf_fabric,signoff,-57.0,-1034.0,2.1,,0,,,c06cc46,--record: SIGNOFF OPEN 25 passed; clocks and electrical pass; open ir slack levels goals; make checks: flat setup -54.5 ps; flat hold -2.4 and -4.1 ps; skew 109.5 and 84.7 ps
rsf_station_24_head,rsf_station,signoff,-27.5,-275.6,1.1,,0,3962.8,29962,a67308a,--record: the flow of run 23 from an empty build folder on a new machine; SIGNOFF OPEN 24 passed; sign-off lines equal to run 23's; open slack clocks electrical goals
rsf_fabric_17_head,rsf_fabric,global_route,-64.4,-8402.2,-0.7,,,2875.5,17528,a67308a,hold cells moved beside their loads (33 moved); same stage without the move on this machine: -64.4 ps TNS -9627.1 ps
rsf_fabric_17_head,rsf_fabric,detailed_route,-56.7,,,,0,,,a67308a,2281 s at 6 threads; extracted over the station's tree-stage views; coprocessor inputs +45.0 and +70.4 ps
rsf_fabric_17_head,rsf_fabric,eco,-23.6,-589.4,9.5,,172,2908.0,17856,a67308a,against station run 24's views; 328 cells added 17 resized 38 swapped; the route left 172 markers in the end-station columns (4410 s)
rsf_fabric_17_head,rsf_fabric,signoff,-22.2,-528.4,9.5,,0,2908.0,17856,a67308a,--record: SIGNOFF OPEN 25 passed; output setup routing lvs drc pass; open ir slack levels goals; make checks: flat setup -42.1 ps; flat hold +2.5 and +1.9 ps; skew 109.6 and 84.7 ps
rsf_station_24_slew1,rsf_station,slew,-25.7,-303.7,-6.5,,0,,,working tree after 62a4142,slew stage on run 24's marker database; 10% margins; 19 buffers 29 resized 77 nets; slew misses 72 to 33; not kept (hold at FF); runs/rsf_station_slew_stage.rst
rsf_station_24_slew2,rsf_station,slew,,,,,,,,working tree after 62a4142,dont_touch on cells of paths under 25 ps of hold slack; stopped with RSZ-3006 at the scan enable
rsf_station_24_slew3,rsf_station,slew,-49.4,-513.5,-9.3,,2,,,working tree after 62a4142,25% and 20% margins with hold-path cells restored; 49 buffers 54 resized 157 nets; 43 slew misses; not kept
rsf_station_24_slew4,rsf_station,slew,-192.5,-1159.3,4.8,,0,,,working tree after 62a4142,10% margins then hold repair (55 delay cells at the lane input ports); 52 slew misses; not kept (setup)
rsf_station_24_slew5,rsf_station,slew,-28.1,-329.1,-11.4,,0,,,working tree after 62a4142,10% margins with every hold cell and hold-path cell restored; 59 slew misses; not kept; the committed form of the stage (make STATION_SLEW=1)
rsf_station_24_clock_drivers,rsf_station,probe,-113.5,,-131.7,,0,,,working tree after 16aecdb,runs/probes/clock_slew/clock_drivers.tcl on run 24's marker database: 9 register-clock drivers sized up + 65 hold cells + 88 nets rerouted; TT register clock pins over 60 ps 77 to 61 (worst 191.2 ps); not taken further
rsf_station_24_lane_band_e1,rsf_station,global_route,-82.5,-4175.2,10.0,0,,4018.7,30341,working tree after 24a352f,probe E1 (runs/probes/lane_band): 334 lane output chains moved into a band 3 to 20.5 um inside their edge after global placement; no overflow; worst path accept_data to u_wb_lane/out_data[115]; not taken
rsf_station_24_lane_band_e2,rsf_station,global_route,-84.0,-4560.9,10.0,0,,4071.1,30864,working tree after 24a352f,probe E2: as E1 with the lane input chains too (654 chains); no overflow; worst path stored_none to the response head; not taken
rsf_fabric_17_top_ir,rsf_fabric,check,,,,,,,,working tree after 24a352f,make check-top_ir on run 17's final database: 1.76% VDD and 1.63% VSS with each station's current at the top's 576 landing points; -draw lumped gives sign-off's 4.29% and 4.10%
rsf_station_24_hold_cells_f1,rsf_station,global_route,-102.8,-330.1,3.9,,,3983.4,30155,working tree after 84b7d0f,probe F1 (runs/probes/hold_cells): the top's hold_cells_to_loads after each hold repair of the global route stage from run 24's tree database; the port drives the lane input wire; not taken
rsf_station_24_hold_cells_f5,rsf_station,global_route,-212.9,-5514.1,9.6,,,4033.0,30519,working tree after 84b7d0f,probe F5: input port chains with a buffer first at the pin and the rest beside the load after each hold repair; not taken
rsf_station_24_hold_cells_f6,rsf_station,global_route,-144.8,-1126.1,10.0,,,4032.8,30517,working tree after 84b7d0f,probe F6: as F5 after the first hold repair only and only delay cells moved; response head -144.8 ps and lane inputs -143.4 ps; not taken
rsf_station_24_lane_band_e3,rsf_station,global_route,-24.7,-79.5,6.1,0,,4016.8,30648,working tree after b84577c,probe E3: the 320 lane input chains moved beside their pins after global placement from run 24's grid; worst eb lane outputs; no lane input or eng_rsp_ready among the 20 worst; taken into the flow at 246ff12
rsf_station_25_head,rsf_station,global_route,-24.7,-79.5,6.1,0,,4016.8,30648,246ff12,lane input registers beside their pins after global placement; equal to probe E3 line for line
rsf_station_25_head,rsf_station,signoff,-26.0,-30.3,0.5,,0,4016.8,30648,246ff12,--record (make signoff from the placement stage): route 0 markers; ECO -42.8 to -25.1 ps extracted; SIGNOFF OPEN 24 passed; setup -26.0 ps at desc_in[247] (2 endpoints); output -17.0 ps (4); slew 71/27/26; clock slew TT 107 pins at 80.7 ps; open slack clocks electrical goals
rsf_fabric_18_head,rsf_fabric,signoff,-23.4,-58.4,9.2,,0,2895.8,17886,246ff12,--record over the views of station run 25: SIGNOFF FAIL 25 passed; failed slack (output setup -3.0 ps from u_station_s3/scan_out[0] in the functional mode had no pending row; row added after the run); setup -23.4 ps at desc_n_in[247] (the station's own miss); ir 4.32%/4.13% (tool rows; make check-top_ir 1.77%/1.56%)
rsf_checks_25_18,both,checks,-22.8,,0.5,,,,,246ff12,make checks: flat setup -22.8 ps at SS (desc_n_out[187]); flat hold +15.3 SS +0.5 FF; skew 110.4/86.3 ps; insertion 484.8/314.2 ps; tap spread 1.5/1.0 ps; hold buffers 7.05%/2.01%; SLVT 3.07%/3.72%; check-model optimism 204.4 ps setup SS
rsf_station_24_output_transition,rsf_station,global_route,-25.8,-150.0,10.0,,,3962.8,29962,working tree after b84577c,probe G: set_max_transition 100 on the outputs in the global route stage; equal to run 24 line for line; not taken
rsf_station_25_port_chains,rsf_station,eco,-17.9,-47.4,0.5,,0,,30648,working tree after b3a067d,port chain stage by hand on run 25's markers database: 9 desc_in chains traded (delay cell and port buffer swap masters); desc_in[247] -25.1 to +96.4 ps extracted; route 0 violations
rsf_station_25_port_repeaters,rsf_station,eco,1.4,0.0,0.5,,0,,30652,working tree after b3a067d,output repeater stage by hand after the port chains: 4 repeaters on the missing eb_out_data nets (a first try on 34 nets under 10 ps was stopped at 1524 route violations); eb_out_data[57] -17.9 to +50.3 ps; route 0 violations
rsf_station_26_head,rsf_station,signoff,-13.5,-47.4,-1.2,,1,4033.3,30792,90d7803,--record (make from the placement; scan chains end at the flop nearest their pins; port chain stage kept; repeater stage refused for two route markers): SIGNOFF FAIL 22 passed; failed routing and lvs (one M2 short in the scoreboard that the markers stage's reroute cleared but its guard refused) and slack (hold -1.2 ps at FF on 2 endpoints; rows added after the run); setup -13.5 ps (8); output -28.5 ps (4); slew 67/21/21; clock slew TT 86 pins at 122.2 ps
rsf_station_27_head,rsf_station,signoff,-21.5,-48.9,0.5,,18,4016.5,30592,bf5acdc,--record (every stage from synthesis; register files on leaf buffers of their own; markers stage kept the ECO's database at 120 markers; port chain stage kept with 18; repeater stage kept its input): SIGNOFF FAIL 16 passed; failed gatesim, power and ir (the workload run fails on its throughput rule) and slack (hold row to remove); setup -15.1 ps (8); output -21.5 ps (5); slew 74/29/27; clock slew TT 31 pins at 70.3 ps
rsf_fabric_19_head,rsf_fabric,signoff,-14.0,-208.9,5.8,,0,3198,21123,0e40c7e,--record over station run 27's views (every stage from synthesis; end-station refill and alternating pointer): SIGNOFF FAIL 20 passed; failed slack (scan output row with nothing under it; removed) and goals (no throughput figure while the workload run fails; rows added); setup -14.0 ps (47) from the east end station's take into its lane output registers; routing, lvs, drc, clocks, electrical pass; bench, coverage, mutants, gatesim, power, ir open
rsf_station_28_head,rsf_station,signoff,-21.5,-48.9,0.5,,18,4016.5,30592,73ab1d5,--record on station run 27's databases (flow of bf5acdc) with the end-station head register RTL and testbench of 73ab1d5: SIGNOFF OPEN 22 passed; bench, coverage (100%/100%), mutants (29 of 30, 17 of 20), gatesim, power (70.8 mW) and ir (0.52% VDD, 0.51% VSS) pass now that the workload run passes; routing, lvs, slack, clocks, electrical and goals open under their rows
rsf_fabric_20_head,rsf_fabric,signoff,-30.0,-1034.0,10.0,,0,3508.5,23597,d5a6a85,--record over station run 27's views (every stage from synthesis; end-station head register RTL of 73ab1d5; ECO in two rounds with delay cells at the hold misses it leaves): SIGNOFF FAIL 24 passed; failed mutants (25 of 30 against 85%: survivors 14 and 30 new with the changed draw; row added after the run); open ir (tool rows: 4.34% VDD, 4.15% VSS), slack (setup -30.0 ps, 89, cop_w_req_ready select into the west end lane output registers), levels and goals; bench, coverage, gatesim, power (587.2 mW) pass; throughput 2.0 and 2.0
rsf_fabric_21_head,rsf_fabric,signoff,-10.5,-110.1,10.1,,0,3526.8,23819,42fe6e3,--record: fabric run 20's ECO database with the fanout round (every net at most 20 loads; setup -29.4 to -13.2 ps extracted): SIGNOFF OPEN 24 passed; open mutants (25 of 30 under its row), ir (tool rows: 4.34% VDD, 4.15% VSS), slack (setup -10.5 ps, 22, cop_e_req_ready select into the east end lane output registers), levels and goals; bench, coverage, gatesim, power (587.3 mW), routing, lvs, drc, clocks, electrical pass; throughput 2.0 and 2.0
rsf_station_29_head,rsf_station,signoff,-21.5,-48.9,0.5,,18,4016.5,30592,5e8ed8c,--record on station run 27's databases with the workload run of 4facad4 (patterns A, B and C; RTL of 73ab1d5): SIGNOFF FAIL 16 passed; failed gatesim, power and ir (the workload run fails on both netlists; rows added after the run); open bench, coverage, mutants (under their rows) and routing, lvs, slack, clocks, electrical, goals as in run 28
rsf_fabric_22_head,rsf_fabric,signoff,-10.5,-110.1,10.1,,0,3526.8,23819,5e8ed8c,--record on fabric run 21's databases with the workload run of 4facad4: SIGNOFF FAIL 20 passed; failed gatesim, power and ir (the workload run fails on both netlists; rows added after the run; ir's tool rows could not be tried again); open bench, coverage, mutants, slack, levels and goals (the throughput goals get no figure from the failing run)
rsf_station_30_head,rsf_station,signoff,-21.5,-48.9,0.5,,18,4016.5,30592,fe9dce4,--record on station run 27's databases with the RTL of 4d8e995 (end stations with arrival shaping) and the bench of fe9dce4: SIGNOFF OPEN 22 passed; bench, coverage (100% lines and branches), mutants (29 of 30, 17 of 20), gatesim, power (70.8 mW) and ir (0.52%) pass; open routing (18 markers, 7 shorts), lvs, slack (-15.1 ps setup, -21.5 ps output setup), clocks, electrical and goals as in run 28
rsf_fabric_23_head,rsf_fabric,signoff,-27.4,-923.5,9.9,,0,3569.0,24296,fe9dce4,--record: built from synthesis over station run 27's views with the RTL of 4d8e995 (end stations with arrival shaping) and the flow of 42fe6e3 (every stage; the fanout round's route cleared the 123 markers that both ECO rounds left): SIGNOFF OPEN 24 passed; bench, coverage (100%), gatesim, power (587.8 mW), routing, lvs, drc, clocks and electrical pass, throughput goals 2.0 and 2.0; open slack (-27.4 ps, 100 endpoints, cop_e_req_ready into the east end's lane output registers), mutants (25 of 30; control 16 of 20), ir (tool rows 4.34% and 4.15%), levels and the die-area goal
rsf_station_31_head,rsf_station,signoff,-21.5,-48.9,0.5,,18,4016.5,30592,e93330f,--record on the station built again from synthesis on an empty build folder of a new machine (flow of bf5acdc; route 120 markers, port chain stage 18, as run 27) with the RTL of 0c843c7 and the bench of 4a1df93 (cases W and E): SIGNOFF OPEN 22 passed; bench, coverage, mutants, gatesim, power (70.8 mW) and ir pass; routing, lvs, slack (-15.1 ps setup, -21.5 ps output setup), clocks, electrical and goals open under their rows as in run 30
rsf_fabric_24_route,rsf_fabric,route,-90.9,-6349.5,-3.9,0,0,3531.1,23826,0c843c7,built from synthesis with the RTL of 0c843c7 (records that follow the traffic) and the flow of 42fe6e3 over station run 31's clock-tree views: placement -15.6 ps (reset paths); clock tree -21.9 ps (cop_w_req_ready into the west end lane output registers); figures at global route (reset paths); detailed route 0 violations in 2975 s; the routed ECO was still running at this row
rsf_station_32_final,rsf_station,final,-21.5,,0.5,,18,4016.5,30592,c667a23,built from synthesis on an empty build folder with the flow of bf5acdc (unchanged; route 120 markers; port chain stage 18; views SS setup -21.5 ps and FF hold +0.5 ps as run 27); make check-metal_spacing on its final GDS: M1 0; M2 1 and M3 4 edge pairs under 18 nm at three router markers of the scoreboard window (runs/rsf_station_32_metal_spacing.rst); signoff --only drc --seed 1 passes (36 of 140 windows)
rsf_fabric_25_route,rsf_fabric,route,-90.9,-6349.5,-3.9,0,0,3531.1,23826,c667a23,built from synthesis with the RTL of 0c843c7 and the flow of 42fe6e3 over station run 32's clock-tree views (figures at global route; clock tree -21.9 ps; detailed route 0 violations in 1953 s); the top's own route-stage wiring, streamed without the stations' layout, has no M1 to M3 gap under 18 nm
rsf_station_32_head,rsf_station,signoff,-21.5,-48.9,0.5,,18,4016.5,30592,f015b6a,--record on station run 32 (built from synthesis on an empty build folder; flow of bf5acdc) with the RTL of 0c843c7 and the bench of c667a23 (illegal run with the burst of responses for no station): SIGNOFF OPEN 22 passed; bench, coverage, mutants, gatesim, power (70.8 mW), ir and drc pass; routing, lvs, slack (-15.1 ps setup, -21.5 ps output setup), clocks, electrical and goals open under their rows as in run 31; the same figures as run 31 in runs/signoff.csv
rsf_station_33_head,rsf_station,signoff,-21.5,-48.9,0.5,,2,4016.5,30592,690beb1,--record on station run 32's repeater-stage database through the spacing stage (flow/station/spacing.tcl: 4 nets at the metal spacing check's gaps rerouted with M3 obstructions around the supply via pads; 5 gaps to 0 and 18 router markers to 2) with the bench of c667a23: SIGNOFF OPEN 22 passed; bench, coverage, mutants, gatesim, power (70.8 mW), ir and drc pass; open routing and lvs (2 M2 shorts in the scoreboard window), slack (-15.1 ps setup, -21.5 ps output setup), clocks (70.3 ps), electrical (74 pins at SS, 28 at TT) and goals; make check-metal_spacing: 0 on M1 to M3
rsf_fabric_25_final,rsf_fabric,final,-73.6,-13862.5,10.3,,0,,,690beb1,routed ECO over station run 32's views (both rounds -40.9 ps extracted, 106 markers left; fanout round -73.6 ps at SS extracted, hold +10.3 ps at FF, 0 markers) and finished with station run 33's GDS; make check-metal_spacing LEVEL=fabric: 0 on M1 to M3; views not written, not signed off; the setup loss against run 23 (-28.3 ps after its fanout round) was not traced
rsf_station_34_head,rsf_station,signoff,-21.5,-48.9,0.5,,2,4016.5,30592,dfdb7a2,--record on station run 33's databases with the RTL of 0c843c7 and the bench of 8fc0aa7 (cases W and E without the drain): SIGNOFF OPEN 18 passed; bench and gatesim fail and coverage and mutants cannot run while the workload run fails (pending rows); power 70.8 mW from the third pattern alone; routing and lvs 2 M2 shorts; slack; clocks; electrical; goals
rsf_fabric_26_final,rsf_fabric,final,-5.7,-40.9,-0.3,,0,3655.1,25372,c4b89e9,run 25's ECO database (both rounds over station run 32's views) through the fanout round of c4b89e9: select trees kept out of the electrical repair; HB cells barred until the hold repair; 528 select endpoints with under 20 ps on the ECO's extraction given one or two BUFx2 on their clock (184 cells); 643 scan-input hold cells; 1078 nets routed to 0 violations; figures extracted in the round's session (its SDC reference from before the delays); finished with station run 33's GDS
rsf_fabric_26_head,rsf_fabric,signoff,-25.8,-734.1,3.5,,0,3655.1,25372,c4b89e9,--record on fabric run 26 over station run 33's views: SIGNOFF FAIL 20 passed; failed: clocks (port skew 60.7 ps at SS on 185 of 2332 port registers; row added after the run); open: bench; coverage; mutants; gatesim; ir (tool); slack (eng2_rsp_ready into u_station_n2; the delayed flops moved the mean by about 20 ps); levels; goals. Flat (runs 33 and 26): setup -61.7 ps SS; hold -2.3 ps FF; skew 131.4 ps; metal spacing 0 at both levels
rsf_fabric_27_route,rsf_fabric,route,-86.8,-3537.5,-0.8,0,0,3568.9,24249,a5f5573,built from placement with the select trees of a5f5573 (648 registers beside their select gates; clustered BUFx12f trees kept through every electrical repair) on the floorplan and grid of run 25 (RTL of 0c843c7) over station run 33's clock-tree views; figures at global route (route estimates); detailed route 0 violations in 42 min (6 threads); extracted before the ECO -45.2 ps TNS -647.0 ps (run 25: -52.8 and -3618.8)
rsf_fabric_27_final,rsf_fabric,final,-4.7,-32.6,0.4,,0,3633.5,24817,a5f5573,routed ECO over station run 33's views (round 1 -4.0 ps and round 2 -13.7 ps extracted; 0 markers) and the fanout round without a later clock (-4.7 ps at SS extracted; hold +0.4 ps at FF); finished with station run 33's GDS
rsf_station_35_head,rsf_station,signoff,-21.5,-48.9,0.5,,2,4016.5,30592,a5f5573,--record on station run 33's databases with the RTL of 0c843c7 and the bench of 8fc0aa7 again (station flow unchanged): SIGNOFF OPEN 18 passed; the same items open as on station run 34
rsf_fabric_27_head,rsf_fabric,signoff,-4.7,-32.6,0.7,,0,3633.5,24817,a5f5573,--record on fabric run 27 over station run 33's views: SIGNOFF FAIL 20 passed; failed: clocks (run 26's port-window pending row with nothing under it: 24.0 ps of 42 at SS; row removed after the run); open: bench; coverage; mutants; gatesim; ir (tool); slack (eng2_rsp_ready and the other seven engine response inputs into their stations); levels; goals. Power 588.1 mW. Flat (runs 33 and 27): setup -62.8 ps SS; hold -3.9 ps FF (cop_e_rsp_data[157]); skew 115.4 ps; make check-top_ir 1.88% and 1.65%
rsf_fabric_28_final,rsf_fabric,final,-4.8,-33.5,9.5,,0,3634.0,24825,ed15440,fabric run 27's fanout database through the hold window round of ed15440 (8 HB1xp67 on the response queue entries of cop_e_rsp_data[157] and [158]; routed to 0 violations); figures extracted in the round's session; finished with station run 33's GDS
rsf_fabric_28_head,rsf_fabric,signoff,-4.9,-34.1,9.8,,0,3634.0,24825,ed15440,--record on fabric run 28 over station run 33's views: SIGNOFF OPEN 21 passed; clocks pass (port window 23.9 ps of 42); open: bench; coverage; mutants; gatesim; ir (tool); slack (8 engine response inputs into their stations; the station's own input path); levels; goals. Power 588.1 mW. Flat (runs 33 and 28): setup -62.8 ps SS; hold +10.2 ps SS and +0.5 ps FF; skew 115.4 ps; metal spacing 0 at both levels; make check-top_ir 1.88% and 1.65%
