run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,commit,note
rsf_station_1_first_place,rsf_station,place,-912.8,-667506.8,-54.2,,,3223,,725fd5d,work-tree RTL (rsf_station.sv 8c5abb80); no timing repair
rsf_station_2_repair_timing,rsf_station,place,-150.0,-58930.6,-51.4,,,3287.4,22296,725fd5d,same RTL; ABC buffers removed and repair_timing after placement
rsf_station_3_flat_synthesis,rsf_station,place,-170.3,-58817.7,-53.3,,,3220.6,22051,725fd5d,same RTL flattened before mapping; hierarchy kept
rsf_station_4_gain_buffering,rsf_station,place,-1.4,-3.1,-52.1,,,3561.3,26139,8ab836a,frozen work-tree RTL (scoreboard lookup before the response register); baseline without trees -29.3/-1882.0 ps with 22188 cells
rsf_station_5_committed_rtl,rsf_station,place,-1.4,-3.1,-52.1,,,3561.3,26139,b42d22e,committed RTL; same netlist and figures as run 4; early sign-off PARTIAL with 5 passed
rsf_fabric_1_first_place,rsf_fabric,place,-117.4,-117.4,7.5,,,2602.3,16400,b42d22e,work-tree top RTL (rsf_fabric.sv 84260e0c) over the station abstract; reset register left to the placer
rsf_fabric_2_reset_register,rsf_fabric,place,0.6,0.0,8.6,,,2600.5,16382,b42d22e,same RTL and station views; reset register at the die centre
