run,date,commit or RTL state,level,stage reached,WNS ps,TNS ps,hold WNS ps,overflow,DRC count,cell area um2,cells,notes
lane-001,2026-12-20,da0e554 with the lane RTL of 07:19,lane,clock tree (trials),,,,,,,,clock tree buffers: mean SS latency RVT 272.1 LVT 217.3 SLVT 177.8 ps; SLVT taken
lane-002,2026-12-20,da0e554 with the lane RTL of 07:25,lane,final,22.6,0,3.8,2 edges,0,7768.8,52271,first route to GDS; FF hold under the 6 ps margin and global-route overflow; hold margin 10 and adjustment 20%
lane-003,2026-12-20,da0e554 with the lane RTL of 07:25 to 08:07,lane,place,,,,,,,,equivalence: proved in 18 and 20 s; altered netlists fail (exit 1 and 2); RTL copy for synthesis
lane-004,2026-12-20,da0e554 with the lane RTL of 08:21,lane,global route (stopped),,,,3 edges,,,,congestion trials; one site of padding in global placement and adjustment 15%
lane-005,2026-12-20,da0e554 with the lane RTL of 08:57,lane,final,37.5,0,10.4,0,0,6353.2,41365,skew limit 12 ps against 20 on one placement: SS spread 18.0 against 23.7 and setup +37.5 against +25.3
lane-006,2026-12-20,da0e554 with the lane RTL of 09:06,lane,final and views,25.0,0,11.3,0,0,6357.2,41468,routed lane and views; latency SS mean 191.3 spread 14.4; sign-off slack +34.7 setup and +11.1 hold; equivalence proved in 26 s
engine-001,2026-12-20,2286acf to 33f6910,engine,place,47.1,0,,,,,,top RTL paths fixed: counters registered and split; lane readies into registers only; link outputs from registers; -162.4 before on the same floorplan
engine-002,2026-12-20,5f52c38 with lane-006 views,engine,place,50.9,0,11.8,,,,30445,top placed on the routed lane's views; floorplan check 34 of 34; FF setup +295.1
lane-007,2026-12-20,94d407a,lane,global route (stopped),12.4,0,10.0,4 edges,,6497.4,42255,committed lane RTL; placed -98.5 before the tree; global route 4 gcell edges over capacity; routed figures stay lane-006
lane-008,2026-12-20,564cfba to 678c6e0,lane,final and views; whole sign-off,20.6,0,8.2,1 edge (allowed),0,6585.8,42952,density 0.45; three placements against the walker column's edges; whole sign-off FAIL on structure (stamp unread) electrical (slew +4 ps) gatesim (bench start-up) record
engine-003,2026-12-20,678c6e0 to 17d8af9 with lane-008 views,engine,global route (stopped),,,,208 to 8 edges,,,,west-east crossing: claims register file moved; north strip 55 um; 15% reserve; clock delay in the H
lane-009,2026-12-20,c2bf663 with f63f6a7 settings,lane,final and views; whole sign-off,29.8,0,3.8,0,0,6735.7,45431,lane RTL frozen; die sized for routed cells (54.0% routed); hold margin 15 ps after -0.3 ps at 10 ps
engine-004,2026-12-20,87efa8d with lane-009 views,engine,final after ECO; whole sign-off,0.4,0,13.8,3 edges (allowed),0,5603.1,46406,ECO round -9.8/-19.2 to +0.4/+13.8 ps; flat timing met between registers; insertion 651 ps skew 216 ps
engine-005,2026-12-20,working tree after f8ebb87 (clock scripts of 3eacd3d in progress) with lane-009 views,engine,final after ECO,8.6,0,11.3,1 edge (allowed),0,5180.5,41137,gate roots and gate-group balance; delay cells sized for their loads; trunk rule; insertion 637.1 skew 234.6 (descriptor macros late)
engine-006,2026-12-20,as engine-005 with the clock trim in the ECO round,engine,final after ECO,31.7,0,11.3,1 edge (allowed),0,5164.6,40927,trim on extracted wires chased the west strip's two flops: insertion 662.9 skew 202.3
engine-007,2026-12-20,as engine-006 with memory buffers and the small-region rule,engine,final after ECO,40.2,0,12.1,3 edges (allowed),0,5032.5,39476,descriptor macros still 140 ps late on a far leaf: insertion 638.8 skew 194.7
engine-008,2026-12-20,3eacd3d with lane-009 views,engine,final after ECO; whole sign-off (SIGNOFF OPEN),25.9,0,11.7,1 edge (allowed),0,4945.7,38727,memory roots: insertion 495.6 skew 63.5 trunk and H 238.5 at SS; flat timing met in all modes; 15636 buffers
lane-010,2026-12-20,3eacd3d with a trial of lane macro clocks raised (not kept),lane,final and views,31.6,0,4.2,0,0,6732.2,45189,lane register spread 30.3 to 30.1 ps at SS; raised macro became the earliest; lane-009 kept
lane-011,2026-12-20,b57a9e7 with a trial of lane macro clocks balanced from both sides (not kept),lane,final,37.1,0,9.0,0,0,6716.6,45138,lane register spread 20.4 ps at SS and 18.0 at FF against 30.3 and 24.3 in lane-009; not taken this round
lane-012,2026-12-20,30f8c07 with the macro clock balance of 2f6d1b0 (trial),lane,final and views,23.7,0,8.1,0,0,6718.3,45078,macro clock pins moved up or given a delay cell at the buffer: register spread 17.1 ps at SS and 17.0 at FF against 30.3 and 24.3 in lane-009
lane-013,2026-12-20,2f6d1b0 with the found-entry mask RTL (trial),lane,final and views,18.8,0,13.9,0,0,6915.1,46183,die sized from the netlist grew to 187.866 x 134.190 um; spread 16.0 ps at SS; not kept
engine-013,2026-12-20,2f6d1b0 with lane-013 views (trial),engine,global route (failed),,,,7 edges,,,,the larger lane left single nets on gcell edges of no capacity in the channels (GRT-0116); the lane's outline is frozen from then on
lane-014,2026-12-20,a07c59a's outline with the delay cells at the macro buffer,lane,final and views,23.8,0,12.5,0,0,6875.1,45716,frozen outline; placed utilization 53.1% (project check); routed 54.6%; one level up overshot by 24 to 35 ps and was taken back: spread 26.1 ps at SS
lane-015,2026-12-20,a07c59a (trial of the committed flow),lane,final and views,32.3,0,11.6,0,0,6858.5,45671,delay cells halfway to the net's driver: spread 16.2 ps at SS and 13.0 at FF; at the driver: 25.1; at the buffer: 4 gcell edges over at the posted_lo pins
lane-016,2026-12-21,e45c96b (make lane),lane,final and views; whole sign-off (SIGNOFF PASS),32.3,0,11.6,0,0,6858.5,45671,identical to lane-015; found-entry marks; utilization 53.1% placed and 54.5% routed
engine-016,2026-12-21,c7ecbae with lane-016 views (make engine),engine,final after ECO; sign-off's layout checks (not kept),32.3,0,11.3,2 edges (allowed),0,5759.4,44392,flat timing met in every mode (setup +32.3 hold +11.3); flat clock at SS: insertion 511.2 skew 75.4 lane skew 20.2 trunk and H 282.8 (plan 250); sign-off electrical failed: 37 scan-enable pins at 0.378 ns against 0.32 at SS and hdr_valid without a port buffer
engine-017,2026-12-21,4439696 flow on c7ecbae RTL with lane-016 views (make engine),engine,final after ECO; whole sign-off stopped after electrical failed,32.3,0,10.8,3 edges (allowed; 1 short of tracks),0,5700.7,43311,WNS is flat timing (flow's own +59.9); port buffers of hdr_valid and test_mode restored after placement; the ECO's slew repair added 4 buffers and resized 3 cells; 620 hold buffers in the ECO; flat timing met in every mode (setup +32.3 hold +10.8); flat clock at SS: insertion 509.3 skew 84.3 lane skew 20.2 trunk and H 280.7 (plan 250); sign-off electrical: 152 scan-enable pins up to 0.367 ns against 0.32 at SS and constant under case analysis so the ECO's repair passed them by
engine-018,2026-12-21,a01cebf flow on c7ecbae RTL with lane-016 views (make engine),engine,final after ECO; whole sign-off (SIGNOFF OPEN: 28 passed and the worst header interval open),32.3,0,10.8,3 edges (allowed; 1 short of tracks),0,5701.4,43318,the ECO repairs the scan-enable tree with the case lifted (11 buffers and 13 resized); no slew over the limit in a timing session on the extracted database; flat timing and flat clock as engine-017 (setup +32.3 hold +10.8; insertion 509.3 skew 84.3 trunk and H 280.7)
engine-019,2026-12-21,a01cebf with BUFx16f and BUFx24 in the region trees (trial),engine,global route (failed),,,,5 edges; 3 short of tracks,,,,latest region at 524.8 ps against 533.8 at the tree stage and 7 delay buffers in the H against 8; not kept
lane-units-2,2026-12-21,d797e7b with the units parameter (make -C flow/lane units ENTRIES_PER_BUCKET=2),lane,synthesis by unit (no layout),,,,,,6956.5,49475,two entries a bucket; borders kept; 40874 cells and 5834.8 um2 at four in the same setup; not simulated at two
engine-020,2026-12-21,port buffers at the pins on c7ecbae RTL with lane-016 (make lane engine in a clean clone),engine,final after ECO; hand-off read-back passed (0.20%); sign-off slack and electrical passed,49.0,0,11.2,1 edge short of tracks (allowed),0,5701.6,43510,WNS and hold are the flow's own at SS and FF; 160 data inputs got a BUFx4_ASAP7_75t_SL at the pin (first buffer beyond 10 um); lane netlist and views byte for byte those of lane-016; a first trial with BUFx3 met setup by 14.2 ps and one with the buffers ahead of the placement repair left 2 global-route edges short of tracks
lane-017,2026-12-21,9a489b8 (release 1.0; make RELEASE=1 in a clean clone),lane,final; release sign-off SIGNOFF PASS (29 passed),37.2,0,12.0,0,0,6858.5,45671,WNS and hold from sign-off at SS and FF; netlist DEF and views byte for byte those of lane-016; mutants 29 of 30 and 17 of 20; make handoff passed
engine-021,2026-12-21,9a489b8 (release 1.0; make RELEASE=1 in a clean clone),engine,final after ECO; release sign-off SIGNOFF FAIL (29 passed; goals failed on the open header interval),50.0,0,10.9,1 edge short of tracks (allowed),0,5701.6,43510,WNS and hold from sign-off at SS and FF; netlist and DEF byte for byte those of engine-020; flat setup +32.3 hold +11.2; flat clock at SS insertion 511.5 skew 77.2 trunk and H 283.0 (plan 250); hand-off read-back 0.20%
engine-022,2026-12-21,5e0ba84 (make -C flow/engine all),engine,final after ECO; whole sign-off with --record (SIGNOFF OPEN: 23 passed; open bench gatesim coverage mutants levels goals),31.8,0,12.3,4 edges over; 2 short (3 allowed),0,7455.9,56197,"WNS and hold are the flow's own at SS and FF; claims decided by key with the header record on the free clock; two runs before it: the working copy before 57b3641 reached final (59,367 cells, setup +36.7) and 57b3641 stopped at global route with 3 edges of no capacity under a top M7 strap, then after the allowance of three missed flat skew (146.3 ps at SS) with 85 gates in the north strip; flat timing setup +32.3 hold +12.3 every mode; flat clock at SS insertion 467.7 skew 90.7 trunk and H 226.7 lane skew 20.2"
lane-018,2026-12-21,5e0ba84 (make lane; lane RTL and flow as lane-017),lane,final; whole sign-off without --record (SIGNOFF FAIL),37.2,0,12.0,0,0,6858.5,45671,"WNS and hold from sign-off; failed bench and gatesim on the held case of +test=claims, coverage and mutants not measured, record on the moved bench figures; its pending rows were written after it started"
lane-019,2026-12-21,5e0ba84 (the build of lane-018),lane,final; whole sign-off with --record (SIGNOFF OPEN: 24 passed),37.2,0,12.0,0,0,6858.5,45671,"WNS and hold from sign-off; open: bench and gatesim on the held case of +test=claims, coverage and mutants not measured; IR 0.291% VDD and 0.288% VSS, 21.51 mW; scan shift 0 mismatches, four-state clean, SLVT 10.9%"
lane-020,2026-12-22,a871f0a (make -C flow/lane final views; test mode held until reset),lane,final; whole sign-off with --record (SIGNOFF PASS: 28 passed),40.4,0,9.9,0,0,6919.4,46450,"WNS and hold from sign-off at SS and FF (flow +35.0 and +8.5); bench with the locked testbench of 24bec33; coverage 99.35% lines 99.23% branches; mutants 28 of 30 and 17 of 20; IR 0.269% VDD 0.267% VSS; 21.49 mW; scan shift 0 mismatches; four-state clean; SLVT 12.1%; utilization 54.8%"
engine-023,2026-12-22,0d628b4 (RTL of a871f0a; make -C flow/engine all with lane-020),engine,final after ECO; whole sign-off with --record (SIGNOFF OPEN: 28 passed; open goals),33.1,0,13.5,1 edge over; 1 short (3 allowed),0,7420.1,55816,"WNS and hold from sign-off at SS and FF (flow +27.5 and +13.7); levels PASS with lane-020; 113.12 mW with the four lanes; IR 0.774% VDD 1.070% VSS at the full load; coverage 99.05% lines 98.47% branches; mutants 27 of 30 and 18 of 20; flat timing setup +35.0 hold +13.4 every mode; flat clock at SS insertion 526.6 skew 80.6 trunk and H 298.4 (plan 250) lane skew 20.0; ECO 1338 new or resized cells"
