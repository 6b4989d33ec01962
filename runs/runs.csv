run,date,commit or RTL state,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,notes
lane-001,2026-12-20,da0e554 with the lane RTL of 07:19,lane,clock tree (trials),,,,,,,,clock tree buffers: mean SS latency RVT 272.1 LVT 217.3 SLVT 177.8 ps; SLVT taken
lane-002,2026-12-20,da0e554 with the lane RTL of 07:25,lane,final,22.6,0,3.8,2 edges,0,7768.8,52271,first route to GDS; FF hold under the 6 ps margin and global-route overflow; hold margin 10 and adjustment 20%
lane-003,2026-12-20,da0e554 with the lane RTL of 07:25 to 08:07,lane,place,,,,,,,,equivalence: proved in 18 and 20 s; altered netlists fail (exit 1 and 2); RTL copy for synthesis
lane-004,2026-12-20,da0e554 with the lane RTL of 08:21,lane,global route (stopped),,,,3 edges,,,,congestion trials; one site of padding in global placement and adjustment 15%
