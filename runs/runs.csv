run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
place_tile_reset,ord_tile,place,-0.102,-0.914,,,,3137,reset fan-out from the tile's port; ideal clocks
place_tile_reset,ord_tile,place,0.001,0.000,,,,3132,core reset registered at the tile's edge; ideal clocks
place_tile_reset,paonia_ord,place,0.033,0.000,,0,,,ideal clocks; global route without overflow
01_tile_clock_gates,ord_tile,cts,-0.092,-0.153,0.015,,,3361,clock gates held at ICGx1; builder insertion 440-454 ps
01_tile_clock_gates,ord_tile,cts,0.037,0.000,0.015,,,3290,clock gates sized; builder insertion 257-277 ps
02_top_clock_trunk,paonia_ord,cts,-0.133,-1.291,0.002,,,,trunk with gated nets listed; registers 342 ps apart; 2527 hold buffers
02_top_clock_trunk,paonia_ord,cts,-0.124,-1.095,0.002,,,,stock tree builder for comparison; 1342 hold buffers
02_top_clock_trunk,paonia_ord,final,-0.026,-0.070,0.003,0,0,,trunk as signal nets; tile pins at 429 ps SS
02_top_clock_trunk,paonia_ord,route,-0.022,-0.042,0.010,0,0,,trunk as clock nets on M6-M7 with a double rule; tile pins at 230 ps SS
03_top_grid_halo,paonia_ord,route,-0.031,-0.070,0.002,0,1,,M6 strap 63 nm from tile 7; grid halo 0
03_top_grid_halo,paonia_ord,route,-0.031,-0.107,0.009,0,0,,grid halo 0.2 um
04_scan_chain_order,ord_tile,final,0.036,0.000,0.014,0,0,3329,tile chains folded at the scan ports
04_scan_chain_order,paonia_ord,final,0.008,0.000,0.014,0,0,42845,tiles' scan_out paths met
05_partial_signoff,ord_tile,final,0.029,0.000,0.014,0,0,3329,signoff 0.033 setup 0.014 hold; five groups pass
05_partial_signoff,paonia_ord,final,0.008,0.000,0.014,0,0,42845,signoff fails clocks (174 ps clock slew at TT) and electrical (one gate over its load)
05_partial_signoff,paonia_ord,cts,-0.018,-0.046,0.015,,,42451,wide clock gates split behind buffers
05_partial_signoff,paonia_ord,route,0.018,0.000,0.012,0,0,42781,
05_partial_signoff,paonia_ord,final,0.018,0.000,0.013,0,0,42783,ECO repaired hold only; 80 nets routed again
05_partial_signoff,ord_tile,final,0.040,0.000,0.014,0,0,3327,tree builder without a skew bound
06_full_signoff,paonia_ord,final,0.0064,0.000,0.0124,0,0,,gates split above 32 loads; clock slew 151.2 ps on 2 pins
06_full_signoff,paonia_ord,final,0.0027,0.000,0.0139,0,0,,stray limit 50 um alone; 61 registers moved
06_full_signoff,paonia_ord,final,0.0208,0.000,0.0139,0,0,,stray registers by spread (2 moved); dangling buffer removed; clocks pass
07_clock_power,paonia_ord,final,0.0208,0.000,0.0139,0,0,,RTL freeze build; power on routed SPEF: idle 29.0 % two tiles 48.4 % of 14.95 mW
07_clock_power,paonia_ord,final,-0.0114,,-0.0007,0,0,,A: region gates and token root; idle 17.3 % two tiles 40.2 % of 13.62 mW
07_clock_power,paonia_ord,final,0.0013,0.000,0.0023,0,0,,B: DC gates out and allocator tail regions; idle 17.9 % two tiles 40.3 % of 12.19 mW; flat skew 169 ps
07_clock_power,paonia_ord,final,0.0055,0.000,0.0055,0,0,,C: register-net balance; idle 18.1 % two tiles 40.5 % of 12.22 mW; flat 560 ps and 65 ps
07_clock_power,paonia_ord,final,-0.0012,,0.0049,0,0,,D: spine trees on BUFx4 and BUFx8; no power saved; not kept
09_port_paths,ord_tile,final,0.0323,0.000,0.0148,0,0,,port stage; hold margins on completion (30 ps) token and ring (25 ps) inputs; cpl_valid setup 166.1 ps hold 48.1 ps
09_port_paths,paonia_ord,final,-0.0524,-0.1136,0.0141,0,0,,build A: region gates at the taps; ready into the skid gate 13.7 ps
09_port_paths,paonia_ord,final,0.0257,0.000,0.0140,0,0,,build E: ready off the merge gates; east scan ports; clock slew 52.5 ps at TT
09_port_paths,paonia_ord,final,0.0390,0.000,0.0140,0,0,,build K: balance clones by count and spread; clock slew 43.1 ps at TT; cpl2_valid setup 101.3 ps cpl hold 44.7 ps
10_idle_power,paonia_ord,final,-0.0371,-0.2348,0.0144,0,0,,build B: light buffers BUFx4; idle 15.1 % two tiles 39.0 % of 12.30 mW; not kept
10_idle_power,paonia_ord,final,0.0182,0.000,0.0134,0,0,,build G: light buffers below the tile gates; idle 15.2 % of 12.15 mW
10_idle_power,paonia_ord,final,0.0199,0.000,0.0141,0,0,,build H: delay lines to the nearest step; idle 15.0 % of 12.18 mW
10_idle_power,paonia_ord,final,0.0322,0.000,0.0140,0,0,,build I: token root gates next to it; idle 15.7 % of 11.84 mW; not kept
10_idle_power,paonia_ord,final,0.0265,0.000,0.0145,0,0,,build J: reset pipe handshake and injection gates; idle 14.7 % two tiles 38.7 % of 12.11 mW
10_idle_power,paonia_ord,final,0.0390,0.000,0.0140,0,0,,build K: idle 14.6 % two tiles 38.7 % of 12.14 mW
12_idle_after_traffic,paonia_ord,final,0.0364,0.000,0.0132,0,0,,sign-off of fa4f0ff; idle 14.6 % after reset and 33.9 % after traffic, two tiles 61.1 % of 12.14 mW
12_idle_after_traffic,ord_tile,final,0.0247,0.000,0.0137,0,0,,sign-off of fa4f0ff; layout as b2b0930
12_idle_after_traffic,paonia_ord,final,,,,,,,power check at seeds 4/5/6 on the same layout (884f909): idle after traffic 32.8/33.7/34.5 %; two tiles 61.1/60.0/61.6 %
13_power_recovery,ord_tile,final,0.0205,0.000,0.0137,0,0,3029,A1 eff4b8e lane head copies: tile after traffic 0.333 mW mean (release 1.0 0.436); after reset 0.199
13_power_recovery,paonia_ord,final,0.0335,0.000,0.0145,0,0,,A1 eff4b8e: idle 17.0 % after reset and 26.4 % after traffic; two tiles 53.6 % of 12.55 mW
13_power_recovery,ord_tile,final,0.0218,0.000,0.0143,0,0,3297,A2 S1 banked by beat (patch): estimate only; tile after traffic 0.290 mW mean (estimate) as A1
13_power_recovery,paonia_ord,cts,,,,,,,A4 first gates near taps (patch): estimate idle 15.5 % after traffic 25.5 %; top tree above gates 0.157 -> 0.180 mW
13_power_recovery,paonia_ord,final,0.0436,0.000,0.0139,0,0,,A5 80c5ffc: idle 15.5 % after reset and 24.2 % after traffic; two tiles 52.0 % of 12.51 mW; tile 63.504 um wide
13_power_recovery,ord_tile,final,0.0284,0.000,0.0151,0,0,3059,A6 eb59695 frozen outline at 68.9 %: tile after traffic 0.303 mW mean; after reset 0.175
13_power_recovery,paonia_ord,final,0.0088,0.000,0.0145,0,0,,A6 eb59695: idle 15.5 % after reset and 24.4 % after traffic; two tiles 52.3 % of 12.33 mW
13_power_recovery,paonia_ord,final,0.0340,0.000,0.0138,0,0,,A7 origin bank gates below the return gate (patch): idle 15.7 % and 24.5 %; two tiles 52.5 % of 12.35 mW
14_signoff,ord_tile,final,0.0252,0.000,0.0146,0,0,3378,sign-off of 7fd97a9 (tile built from a304d85): SIGNOFF PASS 27
14_signoff,paonia_ord,final,0.0215,0.000,0.0139,0,0,,sign-off of 7fd97a9: SIGNOFF PASS 29; idle 15.8 % after reset and 24.5 % after traffic; two tiles 52.3 % of 12.49 mW
16_release_1_1,ord_tile,final,0.0252,0.000,0.0146,0,0,3378,release run of release 1.1 (41d0e3f) in a fresh clone: SIGNOFF PASS 28; release bars SIGNOFF PASS 29
16_release_1_1,paonia_ord,final,0.0215,0.000,0.0139,0,0,,release run of release 1.1: SIGNOFF PASS 30; release bars SIGNOFF PASS 31; power check fails (idle 24.5 % after traffic; two tiles 52.3 %)
18_eco_last_drop,ord_tile,eco,0.0243,0.000,0.0133,0,0,3412,last-drop ECO on release 1.1's routed tile (E6): 286 cells added, 58 removed, 684 nets rerouted; SIGNOFF PASS 28 in ord_tile_eco
19_release_1_2,ord_tile,eco,0.0243,0.000,0.0133,0,0,3412,release run of release 1.2 (339e76d) in a fresh clone: ord_tile_eco SIGNOFF PASS 28; release bars 29
19_release_1_2,paonia_ord,final,0.0215,0.000,0.0139,0,0,,release run of release 1.2: paonia_ord_eco SIGNOFF PASS 30; release bars 31; power check fails (idle 23.2 % after traffic of 13.230 mW; two tiles 50.9 %)
21_release_1_3,ord_tile,eco,0.0243,0.000,0.0133,0,0,3412,release run of release 1.3 (ec7765f) in a fresh clone: ord_tile_eco SIGNOFF PASS 29 (rebuilt with the committed ECO views)
21_release_1_3,paonia_ord,final,0.0215,0.000,0.0139,0,0,,release run of release 1.3: paonia_ord_eco SIGNOFF PASS 31 (goals with the rate from heads apart at 8000); power check fails (idle 23.2 % after traffic of 13.230 mW; two tiles 50.9 %); full load from heads apart 15.989 mW
24_release_1_4,ord_tile,eco,0.0243,0.000,0.0133,0,0,3412,release run of release 1.4 (71d6dfd) in a fresh clone: ord_tile_eco SIGNOFF PASS 29 with its bench around release 1.1's top; release bar 30
24_release_1_4,paonia_ord,final,0.0215,0.000,0.0139,0,0,,release run of release 1.4: paonia_ord_eco SIGNOFF PASS 31 with the top's window patch proved on release 1.1's routed netlist; power check fails (idle 23.2 % after traffic of 13.230 mW; two tiles 50.9 %)
