run,level,stage,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cells,area_um2,note
cdeq_tile-first-synth,cdeq_tile,synth,7778d1b-dirty,0.0000,,,,,15285,2315.6,synthesis estimate meets 666.7 ps with 4 ps to spare; 45% of the planned 36000 placed cells
cdeq_tile-first-place,cdeq_tile,place,7778d1b-dirty,-0.0080,-0.0285,0.0120,,,16240,2579.5,chains ordered on an untimed first placement; scan wire 5.37 mm; worst path group_sum to total
cdeq_tile-scan-order,cdeq_tile,place,7778d1b-dirty,-0.0149,-0.7416,0.0105,,,16012,2573.1,chains stitched after timing-driven placement; scan wire 3.59 mm; 23 SE pins behind scan_en miss
cdeq_tile-place-repair,cdeq_tile,place,7778d1b-dirty,0.0000,0.0000,0.0101,0,,16126,2585.4,setup repair after repair_design; worst slack +29.8 ps; overflow from the routability estimate
cdeq_tile-first-route,cdeq_tile,route,b984be7-dirty,0.0000,0.0000,-0.0082,0,0,17511,2687.5,func repaired alone; shift hold -8.2 ps at the input registers (minimum input delay 0 in shift)
cdeq_tile-mode-repair,cdeq_tile,route,b984be7-dirty,0.0000,0.0000,0.0104,0,0,18385,2755.1,both modes repaired at both corners; sign-off setup +22.8 ps and hold +9.95 ps; scan_en tree 624 cells
cdeq_tile-route-signoff,cdeq_tile,route,b984be7-dirty,0.0000,0.0000,0.0106,0,0,17874,2724.6,scan_en tree rebuilt (149 cells); sign-off setup +25.5 ps and hold +10.6 ps; 18 checks pass; power and ir open
cdeq_top-first-route,cdeq_top,route,cefb9a3-dirty,,,,977,14206,,,repair on global routes added 12462 buffers against crosstalk into and over the tiles; router left 14206 violations; stage failed
cdeq_top-no-noise-cures,cdeq_top,route,cefb9a3-dirty,0.0000,0.0000,0.0069,0,0,17445,35415.2,crosstalk cures off; sign-off setup +75.6 ps and hold +6.9 ps; reg_addr[7] without a port buffer; area counts the tiles and SRAM
cdeq_top-route-signoff,cdeq_top,route,502a439-dirty,0.0000,0.0000,0.0100,0,0,16408,35324.2,SRAM on a leaf at its pin (+6.3 ps from the registers' mean); sign-off setup +81.7 ps and hold +9.95 ps; 18 checks pass; crossings open; area counts the tiles and SRAM
cdeq_tile-whole-signoff,cdeq_tile,signoff,83ee390,0.0000,0.0000,0.0106,0,0,17874,2724.6,whole sign-off SIGNOFF PASS (26 checks); power 19.6 mW; IR 0.457% VDD against 0.5%
cdeq_top-whole-signoff,cdeq_top,signoff,83ee390,0.0000,0.0000,0.0100,0,0,16399,2701.8,whole sign-off 28 checks pass; IR 2.36% VDD and 2.23% VSS against 1.8% fails; power 190.1 mW with the tiles
cdeq_top-ir-wide-m8m9,cdeq_top,signoff,49e5cf5-dirty,0.0000,0.0000,0.0105,0,0,,,M8 and M9 straps at 2.0 um; sign-off power and ir only: IR 2.01% VDD (14.0 mV) and 1.93% VSS against 1.8% fails; power 193.6 mW
cdeq_top-ir-grid,cdeq_top,signoff,49e5cf5-dirty,0.0000,0.0000,0.0105,0,0,16125,35566.3,M8 and M9 at 2.0 um and an M7 pair at each tile's M6 pin centre; sign-off power and ir only: IR 1.33% VDD (9.33 mV) and 1.29% VSS pass; power 193.6 mW; flow setup +75.8 ps; area counts the tiles and SRAM
cdeq_top-grid-signoff,cdeq_top,signoff,b7497a0,0.0000,0.0000,0.0100,0,0,16116,2944.0,whole sign-off SIGNOFF PASS (29 checks) on the widened grid; IR 1.333% VDD and 1.294% VSS against 1.8%; power 193.6 mW
cdeq_tile-eco-round1,cdeq_tile,eco,e9d2ec1,0.0000,0.0000,0.0104,0,0,17874,2724.6,VDD strap and pin on M6 along the south core edge; 19 nets rerouted; SIGNOFF PASS (29 checks); IR 0.317% VDD (was 0.457%) and 0.306% VSS; setup +28.3 ps
cdeq_tile-eco-round2,cdeq_tile,eco,c3d7f52,0.0000,0.0000,0.0095,0,0,17874,2724.6,VDD M5 strap with rail vias along the west core edge and clkbuf_leaf_19__02585_ moved six rows; 44 nets rerouted; SIGNOFF PASS (28 checks) and release PASS (29); IR 0.290% VDD and 0.306% VSS; setup +28.3 ps; skew 15.4 ps
cdeq_top-eco-start,cdeq_top,route,c3d7f52,0.0000,0.0000,0.0113,0,0,16297,35220.1,the ECO start rebuilt with the tile's ECO views; flow setup +74.2 ps; sign-off power and ir only: IR 1.190% VDD and 1.285% VSS; power 189.3 mW
cdeq_top-eco,cdeq_top,eco,06f9b53,0.0000,0.0000,0.0107,0,0,16288,2597.7,71 M7 straps over the spine with 1597 via arrays; 656 nets rerouted; SIGNOFF PASS (30 checks); IR 1.180% VDD and 1.280% VSS; spine worst 7.34 to 6.83 mV; setup +71.9 ps
cdeq_tile-spares,cdeq_tile,eco,cdc8c67,0.0000,0.0000,0.0106,0,0,18547,2780.1,base with 271 spares (26 flops) in 11 clusters; clock leaf buffer moved by rule; whole sign-off SIGNOFF PASS (28 checks) with --record; IR 0.236% VDD and 0.265% VSS; power 19.76 mW; setup +24.3 ps; spread 8.4 ps
cdeq_top-spares-start,cdeq_top,route,cdc8c67,0.0000,0.0000,0.0083,0,0,16803,,the spared top's ECO start (5_route; flow summary figures); sign-off power and ir only (signoff/cdeq_top-route.toml): IR 1.202% VDD and 1.306% VSS; power 193.3 mW
cdeq_top-spares,cdeq_top,eco,cdc8c67,0.0000,0.0000,0.0105,0,0,16921,2890.4,base with 311 spares (30 flops) in 11 clusters; M7 straps and hold repair on the routed wires (127 buffers; 36 resized); whole sign-off SIGNOFF PASS (30 checks) with --record; IR 1.193% VDD and 1.300% VSS; power 193.2 mW; setup +73.2 ps
cdeq_top-rev1,cdeq_top,eco,43c089d,0.0000,0.0000,0.0105,0,0,16921,2890.4,register port revision 1 on 12 spare gates and 1 spare flop; 27 nets routed (+202.9 um) and 235 moved by the router; frozen base_layers kept; whole sign-off SIGNOFF PASS (30 checks) with --record; IR 1.300% VSS; setup +73.2 ps
cdeq_tile-release-1.1,cdeq_tile,eco,b96ce5c,0.0000,0.0000,0.0106,0,0,18547,2780.1,clean clone with an empty build folder; make signoff SIGNOFF_FLAGS=--release (65 min 44 s for all three runs and the project checks); SIGNOFF PASS (29 checks with lock and record); figures as cdeq_tile-spares
cdeq_top-rev1-release-1.1,cdeq_top,eco,b96ce5c,0.0000,0.0000,0.0105,0,0,16921,2890.4,same clean-clone run; cdeq_top-eco and cdeq_top-rev1 SIGNOFF PASS (31 checks each with lock and record); frozen base_layers kept; every project check passed; figures as cdeq_top-spares and cdeq_top-rev1
cdeq_tile-pairs,cdeq_tile,eco,f8ec769-dirty,0.0000,0.0000,0.0106,0,0,17378,2544.6,carry-save pairs into the tree (544 product registers gone); fixed outline at 62.2% start; flow setup +21.0 ps; SLVT 22.7%; sign-off --only power 17.655 mW
cdeq_tile-recover,cdeq_tile,eco,a80f4da-dirty,0.0000,0.0000,0.0106,0,0,17342,,repair's power recovery after hold repair; flow setup +20.0 ps; SLVT 16.2%; sign-off --only power 17.412 mW
cdeq_tile-leaves,cdeq_tile,eco,a80f4da-dirty,0.0000,0.0000,0.0108,0,0,17432,,clock leaves BUFx4f to BUFx12f aiming at 50 ps (143 buffers); flow setup +18.9 ps; SLVT 15.3%; sign-off --only power 17.172 mW
cdeq_tile-holdcells,cdeq_tile,eco,a80f4da-dirty,0.0000,0.0000,0.0114,0,0,16777,,hold repair with HB1xp67 to HB4xp67; flow setup +16.7 ps; SLVT 15.9%; sign-off --only power 16.726 mW
cdeq_tile-1.2,cdeq_tile,eco,c9e75bf,0.0000,0.0000,0.0097,0,0,16966,2486.8,buffers taken down with 40 ps of slack (32 in the tile); whole sign-off SIGNOFF PASS (28 checks) with --record (4eaf401); power 16.797 mW; IR 0.237% VSS; setup +27.7 ps
cdeq_top-recover,cdeq_top,eco,a80f4da-dirty,0.0000,0.0000,0.0122,0,0,15594,,power recovery and hold delay cells; flow setup +39.3 ps; SLVT 1.5%; sign-off --only power: own cells 27.21 mW; register spread 52.0 ps in the flow
cdeq_top-ramgate,cdeq_top,cts,a80f4da-dirty,-0.0128,-0.0224,0.0120,,,16611,,"clock gate ahead of the SRAM: SRAM clock 481.5 ps, spread 109.6 ps, port offset 50.2 ps, 1591 hold buffers on its data pins; stopped at routing and not kept"
cdeq_top-regions,cdeq_top,eco,c9e75bf-dirty,-0.0019,,0.0118,0,0,16899,,"clock buffers joined their registers' region after the tree: spread 100.5 ps, port registers 49.1 ps from the mean; not kept"
cdeq_top-tighttree,cdeq_top,eco,c9e75bf-dirty,0.0000,0.0000,0.0122,0,0,16431,,"-max_skew 10 -max_slew 30: spread 49.8 ps, 309 clock buffers; not kept"
cdeq_top-1.2,cdeq_top,eco,c9e75bf,0.0000,0.0000,0.0112,0,0,16432,2201.3,"buffers taken down with 40 ps of slack (4093 buffers, no BUFx16f left); whole sign-off SIGNOFF PASS (30 checks) with --record (46d0b04); power 162.9 mW (own cells 21.37 mW); IR 1.096% VSS; setup +48.4 ps; clocks spread 32.0 ps, port 14.3 ps, slew 40.2 ps"
cdeq_tile-1.3-first,cdeq_tile,eco,c2ba7ca,0.0000,0.0000,0.0104,0,0,16851,2475.8,first tile on the release 1.3 outline (1066 sites by 213 rows); placed setup +27.2 ps; global route no overflow; sign-off SIGNOFF PASS (28 checks): 16.88 mW; clock spread 7.8 ps but edge 30.5 ps at TT over release 1.2's 28.1 ps; not kept
cdeq_tile-aim44,cdeq_tile,eco,c2ba7ca-dirty,0.0000,0.0000,0.0104,0,0,17140,2490.3,leaves aim at a 44 ps clock edge: worst edge 43.1 ps at SS in the flow (45.5 with 50); not kept
cdeq_tile-aim40,cdeq_tile,eco,c2ba7ca-dirty,0.0000,0.0000,0.0114,0,0,16812,2479.4,leaves aim at a 40 ps clock edge: worst edge 40.5 ps at SS in the flow; not kept
cdeq_tile-aim42,cdeq_tile,eco,c2ba7ca-dirty,0.0000,0.0000,0.0105,0,0,17019,2490.6,leaves aim at a 42 ps clock edge: 36.4 ps at SS in the flow; sign-off --only power and clocks: 16.894 mW; edge 25.2 ps at TT; spread 10.2 ps; kept
cdeq_tile-1.3,cdeq_tile,eco,754298c,0.0000,0.0000,0.0105,0,0,17019,2490.6,release 1.3 tile; whole sign-off SIGNOFF PASS (28 checks) with --record (2806eac); 16.89 mW; setup +25.5 ps; hold +10.4 ps; IR 0.273% VDD (0.420% before the ECO); clocks spread 10.2 ps; port 5.9 ps; edge 25.2 ps
cdeq_top-1.3-first,cdeq_top,route,c2ba7ca-dirty,0.0000,0.0000,0.0111,0,0,16304,,first top on the new outline with release 1.2's tree: flow spread 80.6 ps and port registers 41.5 ps after the tree; the IR ECO's router check found 1007 violations (vias past the strap region's edge; tile straps reaching into the spine); not kept
cdeq_top-bound51,cdeq_top,cts,c2ba7ca-dirty,,,,,,,,one tree pass with a 51 ps skew bound: flow spread 39.2 ps and port registers 17.8 ps; not kept
cdeq_top-bound30,cdeq_top,cts,c2ba7ca-dirty,,,,,,,,one tree pass with a 30 ps skew bound: flow spread 60.8 ps and port registers 35.4 ps; not kept
cdeq_top-notiming,cdeq_top,cts,c2ba7ca-dirty,,,,,,,,one tree pass without the data paths in view: flow spread 96.4 ps; not kept
cdeq_top-gatedfirst,cdeq_top,cts,c2ba7ca-dirty,,,,,,,,trees behind the 20 clock gates first: flow spread 50.3 ps and port registers 16.9 ps; kept as a step
cdeq_top-sparesinks,cdeq_top,cts,c2ba7ca-dirty,-0.0736,-0.3743,0.0120,,,14742,,gated trees first with the spare flops as sinks: flow spread 70.7 ps; not kept
cdeq_top-balance,cdeq_top,cts,c2ba7ca-dirty,-0.2093,-15.7510,-0.1011,,,15857,,sink groups brought to the latest by 250 buffers without regions: the legalizer threw them up to 75 um; flow spread 189.3 ps; not kept
cdeq_top-1.3-regions,cdeq_top,eco,e751482,0.0000,0.0000,0.0123,0,0,16465,,tree buffers in their loads' regions before the balance: flow spread 20.0 ps after the tree; sign-off --only clocks and slack: spread 33.7 ps; port 8.7 ps; edge 25.6 ps; setup +46.4 ps
cdeq_top-tile42,cdeq_top,eco,754298c,0.0000,0.0000,0.0122,0,0,16485,,the same on the tile of the 42 ps aim: setup repair moved the pocket's tree 29 ps late; flow spread 45.8 ps after the tree; not kept
cdeq_top-held,cdeq_top,eco,2be2891,0.0000,0.0000,0.0122,0,0,16485,,tree held in place after its balance: sign-off clocks spread 24.9 ps; port 11.9 ps; edge 23.5 ps; record run stopped: two hold buffers on SRAM data pins at 326 ps against 320 ps; one buffer moved by the ECO
cdeq_top-routebalance,cdeq_top,eco,2be2891-dirty,-0.0014,,0.0125,0,0,17055,,balanced once more on the global routes: flow spread 37.9 ps and port registers 17.8 ps once routed; not kept
cdeq_top-spares12,cdeq_top,eco,3089442,0.0000,0.0000,0.0121,0,0,16505,,hold buffers' edges repaired with 10% in hand; ECO locks its cells through hold repair: sign-off electrical and frozen pass; clocks spread 23.7 ps; port 10.2 ps; but 332 spares in 16505 cells (2.01%); not kept
cdeq_top-1.3,cdeq_top,eco,2b4d48c,0.0000,0.0000,0.0124,0,0,16944,2279.8,release 1.3 top: no spare cluster on a macro (290 spares; 1.71%); ECO drivers behind 14 hold cells with long wires; whole sign-off SIGNOFF PASS (30 checks) with --record (94e8d20); 165.7 mW; setup +35.6 ps; hold +12.3 ps; IR 1.121% (1.128% before the ECO); clocks spread 22.0 ps; port 10.2 ps; edge 25.3 ps
cdeq_tile-1.3-at625,cdeq_tile,eco,754298c,-0.0162,,,,,17019,2490.6,release 1.3's routed tile timed at 625 ps on its sign-off netlist and SS parasitics (make stage-paths): 96 of the worst 200 endpoints fail; edges 3 to 4 -16.2 ps; 4 to 5 -13.0 ps; 2 to 3 -11.7 ps (runs/speed-grade-1.4-stages.rst)
cdeq_top-1.3-at625,cdeq_top,eco,2b4d48c,-0.0061,,,,,16944,2279.8,release 1.3's routed top timed at 625 ps: 4 tiles' scan outputs fail their one-period bound; window ports +40.4 ps
cdeq_tile-625-resynth,cdeq_tile,route,305f53c,-0.0070,,0.0101,0,0,16620,2495.4,release 1.3's RTL implemented at 625 ps: functional paths -7.0 ps in the flow (group sums); 27 flow-only scan_en paths into clock gates down to -12.2 ps; not kept
cdeq_tile-splitsums,cdeq_tile,eco,b1136f0-dirty,0.0080,,0.0116,0,0,16626,2478.4,group sums and total split into low part; carries and high part: sign-off --only slack and clocks at 625 ps: setup +8.0 ps; hold +11.6 ps; equivalence passes; kept
cdeq_top-625-first,cdeq_top,eco,b1136f0-dirty,-0.0034,,0.0112,0,0,15917,,first top at 625 ps: sign-off setup -3.4 ps on win_i[162] (two HB3xp67 of the tree stage's hold repair and two BUFx4 with 60 ps of hold to spare); an HB1xp67 on an SRAM data pin at 320.5 ps against 320; not kept
cdeq_top-ecotrim,cdeq_top,eco,b1136f0-dirty,,,,,,,,hold delay cells on paths short of setup swapped in place for BUFx2 in the ECO: 233 to 907 candidates; the ECO's hold repair put back 319 to 477 buffers and the router's check failed; not kept
cdeq_top-ctsnohold,cdeq_top,eco,b1136f0-dirty,-0.0007,,0.0094,0,0,15612,,hold repair left out of the tree stage only: the global routes' repair put three delay cells on win_i[91]; sign-off setup -0.7 ps with 70 ps of hold to spare; not kept
cdeq_top-ecohold,cdeq_top,eco,b1136f0-dirty,0.0309,,0.0114,0,0,15459,,hold repaired once by the ECO on the extracted wires (1946 hold buffers): sign-off --only slack clocks electrical frozen at 625 ps: setup +30.9 ps; hold +11.4 ps; kept
cdeq_tile-margin20,cdeq_tile,eco,1171abe-dirty,-0.0189,,0.0111,0,0,16840,2488.0,setup repair on the global routes with 20 ps in hand against the flow-only scan_en paths into clock gates: those fell to -18.9 ps in the flow; not kept
cdeq_tile-scangates,cdeq_tile,eco,075ca87,0.0129,0.0000,0.0102,0,0,16352,2464.2,the flow no longer repairs scan_en's setup into the clock gates' SE pins (timed by sign-off in neither mode): flow +12.9 ps; sign-off at 625 ps setup +18.7 ps; hold +9.6 ps; kept
cdeq_tile-1.4,cdeq_tile,eco,075ca87,0.0000,0.0000,0.0096,0,0,16352,2464.2,release 1.4 tile at 1.5 GHz: whole sign-off of cdeq_tile-eco SIGNOFF PASS (28 checks) with --record; 16.92 mW; setup +60.4 ps; hold +9.6 ps; IR 0.248% VDD (0.361% before the ECO); clock skew 6.4 ps; port 3.8 ps; edge 31.4 ps
cdeq_tile-1.4-1600,cdeq_tile,eco,075ca87,0.0000,0.0000,0.0096,0,0,16352,2464.2,release 1.4 tile at 1.6 GHz: whole sign-off of cdeq_tile-1600 SIGNOFF PASS (28 checks) with --record; 18.05 mW; setup +18.7 ps; hold +9.6 ps; IR 0.265% VDD (0.385% before the ECO)
cdeq_top-1.4,cdeq_top,eco,075ca87,0.0000,0.0000,0.0104,0,0,17025,2266.3,"release 1.4 top at 1.5 GHz: whole sign-off of cdeq_top-eco SIGNOFF PASS (30 checks) with --record; 165.1 mW; setup +83.2 ps; hold +10.4 ps; IR 1.124% VSS (1.129% before the ECO); clocks spread 26.4 ps; port 7.7 ps (clk), 9.8 ps (reg_clk); edge 24.6 ps; 2119 hold buffers of the ECO"
cdeq_top-1.4-1600,cdeq_top,eco,075ca87,0.0000,0.0000,0.0104,0,0,17025,2266.3,"release 1.4 top at 1.6 GHz: whole sign-off of cdeq_top-1600 SIGNOFF PASS (30 checks) with --record, counting the tile's 1600 run; 175.9 mW; setup +41.5 ps; hold +10.4 ps; IR 1.199% VSS (1.204% before the ECO)"
cdeq_top128-store-1,cdeq_top128,eco,8be9728-dirty,0.0000,0.0000,0.0111,0,0,16169,32217.3,"derivative's first layout at 625 ps (flow figures): macros on their gates as tree sinks; macros' clock pins -58.5 to -39.5 ps from their registers' mean at SS; registers' mean 343.5 ps against the base's 287.3 ps; setup -110.9 ps after the tree; led to the macros off the tree while it is built (runs/cdeq_top128-store.rst)"
cdeq_top128-store-2,cdeq_top128,cts,f1fe2b2-dirty,0.0015,0.0000,-0.0619,,,14243,32091.0,"macros and gates off the tree, each gate then on the input of the nearest ungated leaf, 15 to 69 um away: macros +110.7 to +150.2 ps late at SS, 16 over the bound; led to the gates as tree sinks moved one level up"
cdeq_top128-store-3,cdeq_top128,cts,21fae29-dirty,-0.0233,-0.0388,-0.0511,,,15157,32133.4,"gates as tree sinks moved one level up, ICGx1: +102.6 to +144.1 ps at SS, 16 over; the ICGx1 drove the macro's 25 fF clock pin with 143 ps of edge and 82 ps of delay at FF; led to ICGx4"
cdeq_top128-store-4,cdeq_top128,eco,f9110f7,0.0000,0.0000,0.0120,0,0,17184,32273.5,"layout that stands: ICGx4 gates; macros -7.1 to +9.1 ps at SS and -9.3 to +2.2 ps at FF after routing; setup +29.8 ps at 625 ps (flow); pocket and band 18.4% placed; no overflow"
cdeq_top128-route-1,cdeq_top128,route,f9110f7-dirty,,,,0,,,,"signoff run signoff/cdeq_top128-route.toml --only levels,power,ir: SIGNOFF FAIL on levels alone, since the tile's run predates the shared units' new RTL, which the tile's bench reads; power 165.3 mW, IR 1.129% (VSS) before the ECO; led to the tile's runs renewed"
cdeq_top128-1600-route-1,cdeq_top128,route,f9110f7-dirty,,,,0,,,,"signoff run signoff/cdeq_top128-1600-route.toml --only power,ir while the tile's 1.6 GHz run was being renewed: ERROR, no build/signoff/cdeq_tile-1600/report.json; run again after it"
cdeq_top128-1600-route,cdeq_top128,route,cd96a3c,,,,0,,,,"signoff run signoff/cdeq_top128-1600-route.toml --only levels,power,ir: 175.9 mW, IR 1.204% (VSS) before the ECO; the 1.6 GHz ECO bar becomes 1.21"
cdeq_tile-1.5,cdeq_tile,eco,cd96a3c,0.0000,0.0000,0.0096,0,0,16352,2464.2,release 1.5 tile at 1.5 GHz: whole sign-off of cdeq_tile-eco SIGNOFF PASS (28 checks) with --record on release 1.4's unchanged layout; renewed because the tile's bench reads the top's RTL; 16.92 mW; setup +60.4 ps; IR 0.248%
cdeq_tile-1.5-1600,cdeq_tile,eco,cd96a3c,0.0000,0.0000,0.0096,0,0,16352,2464.2,release 1.5 tile at 1.6 GHz: whole sign-off of cdeq_tile-1600 SIGNOFF PASS (28 checks) with --record; 18.05 mW; setup +18.7 ps; IR 0.265%
cdeq_top128-1.5,cdeq_top128,eco,cd96a3c,0.0000,0.0000,0.0096,0,0,17172,2319.0,"release 1.5 derivative at 1.5 GHz: whole sign-off of cdeq_top128-eco SIGNOFF PASS (30 checks) with --record; 165.9 mW; setup +72.1 ps; hold +9.6 ps; IR 1.124% VSS (1.129% before the ECO); clocks spread 27.6 ps; port 5.2 ps (clk), 8.2 ps (reg_clk); edge 27.6 ps"
cdeq_top128-1.5-1600,cdeq_top128,eco,cd5b672,0.0000,0.0000,0.0096,0,0,17172,2319.0,"release 1.5 derivative at 1.6 GHz: whole sign-off of cdeq_top128-1600 SIGNOFF PASS (30 checks) with --record, counting the tile's 1600 run; 176.6 mW; setup +30.4 ps; hold +9.6 ps; IR 1.199% VSS (1.204% before the ECO)"
cdeq_top-1.6-gate-on-tree,cdeq_top,route,be3e42d-dirty,0.0508,0.0000,-0.0325,0,0,14747,32189.5,"base with its SRAM gate as a sink of the register tree while it is built (release 1.5's derivative method): tiles' pins 215.8 ps at CTS, 250 balance buffers, routed mean 327.3 ps; stopped before the ECO"
cdeq_top-1.6-gates-off,cdeq_top,route,467ab29,0.0498,0.0000,-0.0299,0,0,14571,32179.1,"gate and SRAM off the tree, gate on the nearest leaf's input: 135 balance buffers, routed mean 308.4 ps, SLVT 7.3% (chains of fanout-one buffers ahead of the west columns at the 15 ps skew bound)"
cdeq_top128-1.6-gates-off,cdeq_top128,route,467ab29,,,,0,0,,,"derivative with the gates off the tree: balance target 318.2 ps (349.2 in release 1.5), 198 balance buffers, routed mean 292.4 ps"
cdeq_top-1.6-cts-distance60,cdeq_top,cts,467ab29-dirty,,,,,,,,"trial: tree builder with 60 um between tree cells; 257 balance buffers and 395.3 ps at CTS; rejected"
cdeq_top128-1.6-cts-distance60,cdeq_top128,cts,467ab29-dirty,,,,,,,,"trial: 60 um between tree cells; 166 balance buffers and 355.4 ps at CTS; rejected"
cdeq_top-1.6-cts-tile-tree,cdeq_top,cts,467ab29-dirty,,,,,,,,"trial: the tiles on a tree of their own built first; balance target 360.4 ps; rejected"
cdeq_top128-1.6-cts-tile-tree,cdeq_top128,cts,467ab29-dirty,,,,,,,,"trial: the tiles on a tree of their own built first; balance target 330.1 ps; rejected"
cdeq_top-1.6-cts-skew33,cdeq_top,cts,467ab29-dirty,-0.0169,-0.0679,-0.0282,,,14659,32179.4,"tree builder's skew bound 33 ps with one balance buffer per group: target 319.2 ps, 258 buffers, 315.5 ps at CTS"
cdeq_top128-1.6-cts-skew33,cdeq_top128,cts,467ab29-dirty,-0.0232,-0.0346,-0.0314,,,14780,32090.6,"skew bound 33 ps, one buffer per group: target 311.8 ps, 133 buffers, 307.0 ps at CTS"
cdeq_top-1.6-cts-shared,cdeq_top,cts,cc8bf9b,-0.0061,-0.0061,-0.0316,,,14572,32170.4,"skew bound 33 ps and shared balance buffers: 115 buffers, 315.8 ps at CTS; kept"
cdeq_top128-1.6-cts-shared,cdeq_top128,cts,cc8bf9b,-0.0495,-0.1549,-0.0316,,,14006,32065.7,"skew bound 33 ps and shared balance buffers: 98 buffers, 307.8 ps at CTS; kept"
cdeq_top-1.6-hold-1,cdeq_top,route,1456f68-dirty,0.0417,0.0000,0.0116,0,0,16157,32281.5,"hold attempt 1: repair on the global routes from the extraction rules, the store's and scan-in exclusions not applied in shift mode; 1,572 cells before routing, 347 in the ECO"
cdeq_top128-1.6-hold-1,cdeq_top128,eco,1456f68-dirty,,,,0,0,,,"hold attempt 1: 1,632 cells before routing and 436 in the ECO (2,068 against 1,972); store inputs repaired on global routes, up to 7.0 ps optimistic"
cdeq_top128-1.6-hold-2,cdeq_top128,eco,1456f68-dirty,0.0232,0.0000,0.0119,0,0,16084,32171.9,"hold attempt 2: exclusions in every mode, macros aimed at -20 to +10 ps: 1,084 cells before routing and 534 in the ECO (1,618 in all, 67.0% before routing); most optimistic +5.2 ps"
cdeq_top-1.6-hold-3,cdeq_top,eco,5cb5a03-dirty,,,,0,0,,,"hold attempt 3: repairs before routing aimed 5 ps past the ECO's margin: 2,010 cells before routing and 284 in the ECO (2,294 against 2,119); rejected"
cdeq_top128-1.6-hold-3,cdeq_top128,eco,5cb5a03-dirty,0.0375,0.0000,0.0149,0,0,16726,32204.0,"hold attempt 3: aimed 5 ps past the ECO's margin: 1,805 cells before routing and 368 in the ECO (2,173 against 1,972, 83.1% before routing), most optimistic +5.2 ps; rejected"
virus-candidates-tile-1.7,cdeq_tile,signoff,277499c,,,,,,,,"make virus-candidates-tile on release 1.6's routed tile, 21 candidates at 1.5 GHz TT: release 1.6's virus 16.913 mW; inverting stream 18.5 to 21.075 mW; c7 (-7+j24, low bits 01) 21.075 mW the most, c7d (c7 with a BIST after each pair) 21.067 mW; d3 (random windows, opposite pairs) failed the bench on 2,820 saturated outputs"
virus-candidates-tops-1.7,cdeq_top,signoff,94e91de,,,,,,,,"make virus-candidates-cdeq_top on release 1.6's base: a 160.2, c5 204.5, c7 206.6, c7b 209.0, c7d 210.4 mW with the SRAM's fixed 3 mW added; derivative (release 1.6's layout, first run) a 163.5, c5 207.7, c7 209.8, c7b 221.4 mW; c7d chosen as the virus"
virus-candidates-tops-threads,cdeq_top,signoff,76b8551,,,,,,,,"first candidate runs at both tops cut their dumps in threads of one process; stopped for the slow cut and run again in processes"
glitch-estimate-1.6-virus,cdeq_tile,signoff,50f5a2d,,,,,,,,"make glitch-estimate on release 1.6's virus: timed 19.823 mW, zero delay 16.916 mW, ratio 1.172 over 479 cycles; failing runs on a scope with no instance and a renamed SDF gave GLITCH ESTIMATE FAIL"
glitch-estimate-1.7-missing,cdeq_tile,signoff,277499c,,,,,,,,"make glitch-estimate failed on a missing TT.spef: the tile's record run had emptied its folder; run again on the --only power,ir run of the same layout"
glitch-estimate-1.7,cdeq_tile,signoff,277499c,,,,,,,,"make glitch-estimate on release 1.7's virus: timed 24.029 mW, zero delay 21.069 mW, ratio 1.140 over 1,994 cycles; multipliers 1.246, adder tree 1.254"
cdeq_tile-route-1.7,cdeq_tile,route,277499c,,,,0,,,,"signoff run signoff/cdeq_tile-route.toml --only power,ir at release 1.7's virus: 21.24 mW, 0.606% (VDD, port buffer input1398); the ECO goal becomes 0.61 (1.6 GHz: 22.66 mW, 0.646%, goal 0.65)"
cdeq_tile-eco-wrong-out,cdeq_tile,eco,25cfe62,,,,,,,,"signoff run signoff/cdeq_tile-eco.toml without --out went to build/signoff/cdeq_tile-eco, which the tops do not read; stopped and run again into build/signoff/cdeq_tile"
cdeq_tile-record-1.7,cdeq_tile,eco,7a69599,0.0604,,0.0096,0,0,16352,,"record runs of cdeq_tile-eco and cdeq_tile-1600 at release 1.7's virus: SIGNOFF PASS; 21.24 and 22.66 mW; IR 0.354% and 0.378%"
cdeq_top-route-1.7,cdeq_top,route,277499c,,,,0,,,,"signoff run signoff/cdeq_top-route.toml and -1600-route --only power,ir: 212.7 mW 1.435% (VSS at u_tile1), 226.5 mW 1.531%; ECO goals 1.44 and 1.54"
cdeq_top128-route-1.7,cdeq_top128,route,277499c,,,,0,,,,"signoff run signoff/cdeq_top128-route.toml and -1600-route --only power,ir: 226.3 mW 2.255% and 240.9 mW 2.343% (VDD at store macro 3 under the virus's BISTs), over the locked 1.8%; ECO goals 2.26 and 2.35"
cdeq_top128-eco-c7,cdeq_top128,eco,76b8551,,,,0,,,,"--only power,ir of cdeq_top128-eco at candidate c7 (no BIST): 212.2 mW, 1.425% at u_tile1; the BISTs of c7d moved the worst point to the store"
cdeq_top128-straps-half,cdeq_top128,eco,94e91de-dirty,0.0232,,0.0119,0,0,16083,,"store straps at half the gap on M5 and M6 over each macro (44 and 26 straps, 1,722 vias): 2.075% and 2.156% at store macro 3; not kept"
cdeq_top128-straps-m7,cdeq_top128,eco,94e91de-dirty,0.0232,,0.0119,0,0,16084,,"and 11 M7 straps at half the gap over the cluster: 1.939% and 2.015%; not kept"
cdeq_top128-straps-quarter-oom,cdeq_top128,eco,b3cd434-dirty,,,,,,,,"straps at a quarter of the gap: the layout tool ran out of memory (20 GB) in a search of every net for every strap; the search now runs once"
cdeq_top128-straps-quarter,cdeq_top128,eco,2c0af8e,0.0232,,0.0122,0,0,16079,,"132 M5, 78 M6 and 33 M7 straps over the store at a quarter of each gap, 386 nets routed again: 1.708% and 1.775%; kept"
cdeq_top-record-1.7,cdeq_top,eco,94647cf,0.0877,,0.0115,0,0,16613,,"record runs of cdeq_top-eco and cdeq_top-1600 at release 1.7's virus: SIGNOFF PASS; 212.9 and 226.8 mW; IR 1.426% and 1.521%; ECO output the same as release 1.6's"
cdeq_top128-1600-record-stopped,cdeq_top128,eco,8efb0e5,,,,,,,,"record run of cdeq_top128-1600 stopped at its start: its new power goal was not yet committed"
cdeq_top128-record-1.7,cdeq_top128,eco,e805ba7,0.0743,,0.0116,0,0,16079,,"record runs of cdeq_top128-eco and cdeq_top128-1600 with the store straps: SIGNOFF PASS; 226.7 and 241.3 mW; IR 1.708% and 1.775%"
virus-candidates-cdeq_top128-stopped,cdeq_top128,signoff,8efb0e5,,,,,,,,"candidate runs at the derivative stopped twice to leave memory to record runs and once after a record run emptied build/signoff/cdeq_top128"
crossings-request-1.7-layouts,cdeq_top,signoff,c7eed6d,,,,,,,,"signoff run signoff/TOP-eco.toml --only crossings with the request's entry at stages = 3, on release 1.7's layouts rebuilt from 9100429 (16613 and 16079 cells): FAIL at both tops, stage 2 of 3 of u_engine.u_request_sync feeds the engine's logic (8 of 9, 9 of 10 items)"
bench-request-sync-3,cdeq_top,signoff,52d60a3,,,,,,,,"signoff run --only bench on a clone with the three-flop request synchronizer: cdeq_top at 1.5 GHz and cdeq_top128-1600 at 1.6 GHz, 16 of 16 each; BUSY probes with +busy_bist_short: longest BUSY 90, 85, 176 and 165 as in release 1.7"
cdeq_top-layout-1.8,cdeq_top,eco,52d60a3,0.0410,0.0000,0.0121,0,0,16932,32318.8,"new layout with the three-flop request synchronizer: 135 clock balance buffers (target 323.1 ps), 2064 hold cells (76.6% before detailed routing), route stage mean clk arrival 297.9 ps"
cdeq_top128-layout-1.8,cdeq_top128,eco,52d60a3,0.0223,0.0000,0.0126,0,0,17265,32252.9,"new layout with the three-flop request synchronizer and the store straps: control region's leaves the latest groups at 332.2 ps (release 1.7 311.8), 129 balance buffers, 1925 hold cells (67.4%), route stage mean clk arrival 304.3 ps"
cdeq_top-signoff-oom-1.8,cdeq_top,signoff,52d60a3,,,,,,,,"first whole sign-off of cdeq_top-eco started beside cdeq_top128-eco's ran out of memory in its timing step and was killed; run again alone"
cdeq_top-record-1.8,cdeq_top,eco,52d60a3,0.0815,,0.0114,0,0,16932,,"record runs of cdeq_top-eco and cdeq_top-1600: SIGNOFF PASS; 212.3 and 226.1 mW; IR 1.425% and 1.521% (starts 1.434% and 1.530%); setup +81.5 and +39.8 ps"
cdeq_top128-record-1.8,cdeq_top128,eco,52d60a3,0.0711,,0.0120,0,0,17265,,"record runs of cdeq_top128-eco and cdeq_top128-1600: SIGNOFF PASS; 227.9 and 242.6 mW; IR 1.711% and 1.778% at store macro 3 (starts 2.257% and 2.346%); setup +71.1 and +29.4 ps"
cdeq_tile-record-1.8,cdeq_tile,eco,52d60a3,0.0604,,0.0096,0,0,16352,,"record runs of cdeq_tile-eco and cdeq_tile-1600 on the unchanged tile: SIGNOFF PASS, the recorded figures unchanged"
power-compare-stopped-1.8,cdeq_top,signoff,52d60a3,,,,,,,,"make power-compare in the working tree stopped twice to leave the cores to the release run: without POWER_UNITS during its first top run, and with POWER_UNITS=1 after the base at 1.5 GHz (virus16 159.9 mW against 170.7, 76.2%, 74.5% and 74.5% of the virus); the release run gives all four"
ci-1.8,all,ci,3ec2234,,,,,,,,"bash .ci/run on a clean clone with an empty HOME and environment, beside the release run: 35 of 35 steps in 36 min 7 s"
release-1.8,all,signoff,8d3261c,,,,,,,,"make signoff SIGNOFF_FLAGS=--release on a clean clone: six release runs SIGNOFF PASS (29, 31, 31, 29, 31, 31 checks, lock and record among them), every project check passed, the derivative's glitch budget open; 194 min 33 s, exit 0; final DEFs identical to the record runs' and the CI clone's"
ci-51fcf41,all,ci,51fcf41,,,,,,,,"bash .ci/run on a clean clone with an empty HOME and environment, alone on the machine: 35 of 35 steps in 24 min 16 s, exit 0"
clock-hold-checks-1.8,all,signoff,d88e0a5,,,,,,,,"the new checks on release 1.8's layouts and record runs (flow of 52d60a3): route-check-cdeq_top128 FAIL at 304.3 ps against 300; clock-power FAIL 3.874 against 3.802 mW and 4.132 against 4.056 mW; hold-estimate-cdeq_top FAIL +7.1 ps (1 of 648 over 5 ps), derivative pass +3.4 ps; ir-budget-cdeq_top128-1600 FAIL 3.15% against its listed 3.14%, 1.5 GHz open at 3.01%"
clock-gates-regions-scratch,cdeq_top128,place,0b63849-dirty,,,,,,,,"scratch: each clock gate added to its registers' region before global placement; detailed placement failed (DPL-0036) on all 40 registers of column_output_1, its gate and 11 repair buffers; not kept"
clock-gates-centre-scratch,cdeq_top128,eco,0b63849-dirty,0.0664,0.0000,0.0121,0,0,15931,32150.4,"scratch: clock gates moved to their registers' centre after placement for timing: 62 balance buffers (target 312.3 ps), route-stage mean clk arrival 291.4 ps, but 8.0% SLVT routed (the scan_en tree); hold cells 1957"
clock-gates-centre-base-scratch,cdeq_top,eco,0b63849-dirty,,,,,,,,"scratch: the same flow on the base; the ECO stopped on a wiring fault (a loop on clknet_leaf_2_reg_clk after its detailed route); a later scratch run of the same stage passed"
scratch-collision-base,cdeq_top,cts,0b63849-dirty,,,,,,,,"scratch: a second make of the base's clock stage started by mistake beside the first in the same build folder; both stopped, the stage run again alone"
lvt-60ps-scratch,all,eco,0b63849-dirty,,,,,,,,"scratch: SLVT buffers back to LVT with 40 ps of slack and a slew of at most 60 ps: 360 swapped and 611 kept in the derivative (5.7% SLVT routed), base 4.4%; slew bound raised to 100 ps"
window-hold-at-cts-scratch,cdeq_top128,eco,0b63849-dirty,0.0732,0.0000,0.0123,0,0,15969,,"scratch: window port registers repaired in the clock stage on the placement's wires: estimate within +1.5 ps on 369 endpoints with 726 hold cells, but the ECO put 723 more on those the routed wires left short: 1982 in all, 60.3% before detailed routing; not kept"
store-ends-recorded-scratch,all,eco,0b63849-dirty,,,,,,,,"scratch: the clock stage's store inputs set against the route stage's extraction beside its own endpoints: base window +5.0 ps, store +6.5 ps and 93.8% within 10 ps; derivative store +5.1 ps"
window-buffers-kept-scratch,cdeq_top,eco,0b63849-dirty,0.0709,0.0000,0.0122,0,0,16294,,"scratch: every window port buffer kept through the route stage's hold repair: window estimate +2.2 ps but 1580 hold cells at the route stage, 2281 in all (over release 1.5's 2119); not kept"
cdeq_top-layout-1.9,cdeq_top,eco,0c83abd,0.0702,0.0000,0.0121,0,0,16091,32251.0,"clock gates at their registers' centre, SLVT buffers with slack to LVT, 23 window port buffers on long wires kept through hold repair: 122 balance buffers (target 308.8 ps), route-stage mean clk arrival 279.2 ps, 2078 hold cells (76.1% before detailed routing), estimate within 10 ps on 99.0% of 734, most optimistic +4.3 ps, SLVT 2.1% routed"
cdeq_top128-layout-1.9,cdeq_top128,eco,0c83abd,0.0340,0.0000,0.0122,0,0,15948,32151.8,"the same flow: 62 balance buffers (target 312.3 ps), route-stage mean clk arrival 290.9 ps, 1975 hold cells (78.1%), estimate within 10 ps on 100% of 713, most optimistic +4.5 ps, SLVT 2.6% routed; the same figures as the scratch build of the flow"
cdeq_top-route-start-1.9,cdeq_top,route,0c83abd,,,,,,,,"signoff run signoff/cdeq_top-route.toml and -1600-route.toml --only levels,power,ir on the new 5_route: 211.5 and 225.3 mW, worst drop 1.429% and 1.525% (VSS at u_tile1's feed); the ECO's goals become 1.43 and 1.53"
cdeq_top128-route-start-1.9,cdeq_top128,route,0c83abd,,,,,,,,"signoff run signoff/cdeq_top128-route.toml and -1600-route.toml --only levels,power,ir on the new 5_route: 225.2 and 239.7 mW, worst drop 2.248% and 2.335% (VDD at store macro 3's feed, over the locked 1.8% before the straps, SIGNOFF FAIL as expected); the goals become 2.25 and 2.34"
signoff-stopped-1.9,all,signoff,0c83abd,,,,,,,,"make signoff SIGNOFF_FLAGS=--record stopped during cdeq_top-1600: the ECO goals came from release 1.8's starts; the tile's two record runs (SIGNOFF PASS, figures unchanged) stand, the base's and derivative's 1.5 GHz runs (SIGNOFF PASS against the old goals) were run again after the goals were updated"
cdeq_tile-record-1.9,cdeq_tile,eco,0c83abd,0.0604,,0.0096,0,0,16352,,"record runs of cdeq_tile-eco and cdeq_tile-1600 on the unchanged tile: SIGNOFF PASS, the recorded figures unchanged"
cdeq_top-record-1.9,cdeq_top,signoff,0dd735e,0.1083,,0.0116,0,0,16091,,"record runs of cdeq_top-eco and cdeq_top-1600 on the new layout, one at a time: SIGNOFF PASS (30 checks each); 211.7 and 225.6 mW, setup +108.3 and +66.6 ps, hold +11.6 ps, IR 1.421% and 1.516% (goals 1.43, 1.53), clk arrival 282.1 ps at SS, clock tree buffers 3.575 and 3.813 mW"
cdeq_top128-record-1.9,cdeq_top128,signoff,0dd735e,0.0837,,0.0112,0,0,15948,,"record runs of cdeq_top128-eco and cdeq_top128-1600 on the new layout, one at a time: SIGNOFF PASS (30 checks each); 225.4 and 239.9 mW, setup +83.7 and +42.0 ps, hold +11.2 ps, IR 1.701% and 1.768% (goals 2.25, 2.34), clk arrival 292.0 ps at SS, clock tree buffers 3.497 and 3.730 mW"
ci-0dd735e,all,ci,0dd735e,,,,,,,,"bash .ci/run on a clean clone with an empty HOME and environment, beside make signoff's project checks: 37 of 37 steps (hold-estimate of both tops among them) in 30 min 27 s, exit 0"
project-checks-1.9,all,signoff,0dd735e,,,,,,,,"make signoff SIGNOFF_FLAGS=--record with SIGNOFF_RUNS set to the four tops, in the working tree: four record runs SIGNOFF PASS, then every project check passed (route, floorplan, SLVT, equivalence and scan shift of each level; hold-estimate; sources, reset and register port benches; flat timing; glitch estimate; ir-budget with the derivative's 1.6 GHz glitch budget open at its listed 3.14%; clock-power; power-compare; handoff and handoff-check, largest gap 0.3 ps); 11,400 s, exit 0"
ci-ac50cb9,all,ci,ac50cb9,,,,,,,,"bash .ci/run on a clean clone with an empty HOME and environment, alone on the machine: 37 of 37 steps in 25 min 12 s, exit 0"
hold-cells-check-1.9,all,eco,ff33dd4,,,,,,,,"make hold-cells (flow/checks/hold_cells.py) on release 1.9's final netlists (15ff4fa): base 2,220 over release 1.5's 2,189 and derivative 1,984 over 1,977, FAIL on both; with a later scratch build's route-stage netlist beside release 1.9's final netlist it failed on 1,060 hold cells missing from the final netlist"
hold-cells-1.5-rebuilt,all,eco,db9311a,,,,,,,,"release 1.5 rebuilt on a clone with make cdeq_tile-final cdeq_top-final cdeq_top128-final, counted by flow/checks/hold_cells.py: base 2,189 (its ECO's 65 drivers included), derivative 1,977 (85); 17,025 and 17,184 cells"
hold-1.10-setup-buffers-out,cdeq_top,eco,15ff4fa-dirty,,,0.0119,0,0,,,"scratch: the setup repair's own hold buffers taken out after it in the clock and route stages: base 2,304 hold cells (store step 257, route 1,422, ECO 485, drivers 140), derivative 1,991; not kept"
hold-1.10-exceptions,cdeq_top,route,15ff4fa-dirty,,,,,,,,"scratch: hold exceptions on every endpoint during setup repair in both stages: the clock stage's setup repair still put in 117 hold buffers; with the exceptions taken off the route stage put in 2,680 hold cells and stopped in its hold estimate report (both tops); not kept"
hold-1.10-pad-route,all,eco,15ff4fa-dirty,,,0.0122,0,0,,,"scratch: route stage's hold repair padding no endpoint beyond the margin: base 2,216, derivative 2,001 hold cells; not kept"
hold-1.10-pad-store,all,eco,15ff4fa-dirty,,,0.0122,0,0,,,"scratch: the clock stage's store step padding no endpoint beyond the margin: base 2,207 (store 138), derivative 2,001 (store 110); not kept"
hold-1.10-pad-both,all,eco,15ff4fa-dirty,,,0.0118,0,0,,,"scratch: no padding beyond the margin in both stages, the setup repair's hold buffers taken out: base 2,054 and derivative 1,990, but the ECO took 789 and 833 and 55.6% of the base's were placed before detailed routing; not kept"
hold-1.10-last-steps,all,cts,15ff4fa-dirty,,,,,,,,"scratch: the clock stage's setup repair without its last steps: the same 109 hold buffers in the base's; not kept"
hold-1.10-aim-bufx2,all,eco,15ff4fa-dirty,,,0.0119,0,0,,,"scratch: base aimed at +2 to +12 ps (and +2 to +8 ps) with the BUFx2 balance buffer alone, derivative at -20 to 0 ps (and -20 to -5 ps): base 1,871, derivative 1,847 hold cells, but the SRAM ended at -3.1 ps at the clock stage and -8.0 ps at SS after routing, outside its window, which the routed clock report flags; not kept"
cdeq_top-layout-1.10,cdeq_top,eco,1501d52,0.0689,0.0000,0.0121,0,0,16309,,"new layout: SRAM aimed at +8 to +18 ps, a BUFx4f balance buffer brings it from -4.2 to +13.2 ps at the clock stage; +8.1 ps at SS and -0.7 ps at FF after routing; hold cells 1,837 (78.9% before detailed routing), 45 on the store's inputs in the clock stage; clk arrival 279.9 ps at the route stage, 122 balance buffers, routed SLVT 1.6%; flow slack at 625 ps"
cdeq_top128-layout-1.10,cdeq_top128,eco,1501d52,0.0467,0.0000,0.0120,0,0,15647,,"new layout: macros aimed at -20 to 0 ps, -14.6 to -8.8 ps at the clock stage, -17.5 to -13.8 ps at SS after routing; hold cells 1,847 (81.4%), 56 on the store's inputs in the clock stage; clk arrival 292.3 ps at the route stage, 62 balance buffers, routed SLVT 3.0%; flow slack at 625 ps"
route-starts-1.10,all,route,1501d52,,,,,,,,"signoff run signoff/TOP[-1600]-route.toml --only levels,power,ir on the new 5_route: base 211.9 and 225.7 mW, 1.435% and 1.531% (VSS at u_tile1); derivative 225.1 and 239.5 mW, 2.247% and 2.335% (VDD at store macro 3, SIGNOFF FAIL before its straps as expected); goals 1.44, 1.54, 2.25, 2.34"
cdeq_tile-record-1.10,cdeq_tile,eco,233eb86,0.0604,,0.0096,0,0,16352,,"record runs of cdeq_tile-eco and cdeq_tile-1600 on the unchanged tile, after the tops: SIGNOFF PASS (28 checks each), the recorded figures unchanged"
cdeq_top-record-1.10,cdeq_top,signoff,233eb86,0.1110,,0.0117,0,0,16309,,"record runs of cdeq_top-eco and cdeq_top-1600 on the new layout, one at a time: SIGNOFF PASS (30 checks each); 212.1 and 226.0 mW, setup +111.0 and +69.3 ps, hold +11.7 ps, IR 1.426% and 1.521% (goals 1.44, 1.54), clk arrival 280.9 ps at SS"
cdeq_top128-record-1.10,cdeq_top128,signoff,233eb86,0.0819,,0.0100,0,0,15647,,"record runs of cdeq_top128-eco and cdeq_top128-1600 on the new layout, one at a time: SIGNOFF PASS (30 checks each); 225.3 and 239.8 mW, setup +81.9 and +40.2 ps, hold +10.0 ps (scan hop g_column[2].held_i[114] to column_valid[2]/SI), IR 1.700% and 1.767% (goals 2.25, 2.34), clk arrival 293.6 ps at SS"
signoff-loop-stopped-1.10,all,signoff,233eb86,,,,,,,,"make signoff SIGNOFF_FLAGS=--record with the tops first: its serial loop was stopped once the six record runs had passed, and its project checks ran in two make calls side by side (the four power comparisons; every other check in the loop's order)"
ci-233eb86,all,ci,233eb86,,,,,,,,"bash .ci/run on a clean clone with an empty HOME and environment, beside the record runs: 39 of 39 steps (hold-cells of both tops among them) in 42 min 26 s, exit 0"
layout-verify-211bb70,all,eco,211bb70,,,,,,,,"scratch build of the tile and both tops at commit 211bb70 (one comment changed in flow/cdeq_top/store.tcl): 6_eco.def of each level byte for byte identical to the record runs' layouts"
ci-37e504f,all,ci,37e504f,,,,,,,,"bash .ci/run on a clean clone with an empty HOME and environment, alone on the machine: 39 of 39 steps in 32 min 16 s, exit 0"
