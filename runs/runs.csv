run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,allocation_loop_ps,note
tile_01,tile,finish,-1384.1,-441408.9,-17.0,0,0,6253.1,28688,,scan port on the wrong phase; test_mode gating checks and their hold padding on the mux selects
tile_02,tile,cts,-125.5,-4300.2,-46.1,,,5765.2,25969,,gating checks dropped and scan_en on shift phases; delays from the first SDC read kept beside the new ones (placement area and cells)
tile_03,tile,finish,0.0,0.0,-31.6,0,0,6308.2,30720,,delays cleared before each read; setup met; box 120.96 um gave 58.9%; hold fails only after extraction
tile_04,tile,finish,0.0,0.0,-9.5,0,0,6843.5,36325,,route hold margin 40 ps: 6297 hold buffers and 66.3%; taken back
tile_05,tile,finish,0.0,0.0,-47.3,0,0,6333.9,30900,,growth 1.11 gives box 118.80 um and 61.3%; hold misses on port inputs after extraction
tile_06,tile,finish,0.0,0.0,-27.7,0,0,6327.3,31260,,sign-off on run 05 passed slack (setup +25.1 ps and hold +5.9 ps) and failed port_buffers; every port now buffered; 61.3% of the L
top_01,top,cts,-374.7,-43882.5,1.4,,,1674.7,11954,,local clock taps per group and fence with trimmed trunks; bump budgets from each PHY clock pin (placement area and cells)
top_02,top,cts,-347.2,-43343.4,5.3,,,1674.7,11954,,first trunk repeater beside each group mux; the mux had driven 60 um wires (233 ps through it)
top_03,top,cts,-295.2,-45876.7,5.3,,,1674.7,11954,,second trim pass after legalization; west taps still 45 to 65 ps late
top_04,top,route,-447.0,-64475.6,-187.7,104,1053,1674.7,11954,,new tile views (box grew); route 530 s left 1053 violations and extraction stopped (RCX-0577); sign-off not run
tile_07,tile,finish,0.0,0.0,-20.9,0,0,6328.2,30979,,chains end on output stages at their pins; output ports on BUFx6f; notch blockage on the notch edge; whole sign-off PASS (setup +17.4 ps hold +6.1 ps IR 0.26%)
top_05,top,cts,-103.9,-14236.2,6.1,,,1674.7,11954,,link registers set level with their pins; channel regions only guide and adopt their cells; wires estimated on M5
top_06,top,finish,-8.2,-38.1,5.2,0,0,2096.3,14869,,AHB-Lite address phase registered; tile scan output stages; sign-off slack +11.1 ps setup +2.2 ps hold after two ECO stages; hold buffers 12.5% of area
top_07,top,finish,-34.4,-250.7,4.1,0,0,2074.6,14121,,shift clocks levelled with fab_clk; hold repair moved to the ECO stages (hold buffers 2.7%); sign-off setup -34.4 ps on 16 scan input paths
tile_08,tile,finish,0.0,0.0,3.7,0,0,6387.9,31672,,scan inputs take the top's least wire delay (6% of the period at FF) as their minimum and 75% as their maximum; route repair margin 20 ps; sign-off passed every check but record (setup +5.5 ps hold +2.5 ps)
top_08,top,finish,-11.8,,2.0,0,0,2241.7,15976,,tile 08 views; relay reset retimed; M5 and M6 straps over the top's rows and checkerboard bumps; worst path a south-row tile's scan output stage to the north edge
top_09,top,finish,-11.3,,2.0,0,0,2241.7,15976,,ECO at the highest area price with wide late nets and high effort; repair stayed on the same scan output path (no move gained); taken back
tile_09,tile,finish,0.0,0.0,5.2,0,0,6380.6,31457,,scan output stages and their port buffers in SLVT (67 ps faster at SS); whole sign-off PASS (setup +20.0 ps hold +4.3 ps)
top_10,top,finish,0.6,0.0,3.7,0,0,2323.4,15800,,tile 09 views; sign-off slack +16.0 ps setup and +3.5 ps hold; ir VDD 1.12% VSS 1.12% in the whole run; hold buffers 5.82% of cell area
tile_10,tile,finish,20.8,0.0,4.8,0,0,6395.4,31502,,views read the SPEF first and take the bounded pins' arcs from an ideal-clock view; output setup budgets from the reference's late arrival; check-tile-views passes at SS TT FF
top_11,top,finish,-7.5,,2.1,,,,,,balance on mid arrivals SS plus FF; scan input to tile x1_y0 at -7.5 ps where the ECO read +13.5 ps (references chosen over four scenes)
top_12,top,finish,18.7,,2.8,,,,,,delay cells removed by joining nets; sign-off read +6.9 ps on ahb_hrdata[0] (the flow credited 11.9 ps of common clock path); flat top registers +6.4 ps SS -9.5 ps FF
top_13,top,finish,26.5,,2.5,,,,,,output setup budgets from the clock edge less the reference's late arrival; hold buffers 7.37% (hold references from the slow scene)
top_14,top,finish,7.4,,-3.1,,,,,,"hold references from the fast scene; hold at SS -0.8 ps func and -3.1 ps shift, which the ECO read 12 ps better"
top_15,top,finish,5.8,,2.0,,,,,,ECO reads each mode once a corner; hold buffers 6.33%; flat top registers +3.0 ps SS -13.6 ps FF
top_16,top,finish,0.1,,2.7,,,,,,balance on the sign-off extraction then again on rerouted wires; hold buffers 6.06%; flat +7.4 ps SS -11.1 ps FF
top_17,top,finish,22.8,,2.0,,,,,,SLVT BUFx4 delay cells and a second ECO round; flat +2.0 ps SS -0.1 ps FF; hold buffers 6.82% SLVT 32.9%; PHY clocks 13 ps late at FF
top_18,top,finish,18.0,,1.9,,,,,,LVT BUFx2 in the PHY chains; flat +1.2 ps SS -0.6 ps FF; hold buffers 6.21% SLVT 23.0%; sign-off +18.1 ps setup +1.8 ps hold
top_19,top,finish,3.1,,2.1,,,,,,PHY chains trimmed again after routing and output hold budgets from the reference's early arrival; hold buffers 9.59%; taken back
top_20,top,finish,-1.1,,1.8,,,,,,as top_19 without the PHY trim; hold buffers 9.58%; the output hold change taken back
top_21,top,finish,18.0,,-2.7,,,,,,added tap delay cells put beside the chain's last cell; hold -2.7 ps at SS on an AHB input; taken back
top_22,top,finish,19.3,0.0,1.9,0,0,2346.9,15951,,the layout of top_18 with the balance's added delay cells left to the legalizer (two had stood past a row's end); sign-off +14.6 ps setup +1.85 ps hold; flat +1.2 ps SS -0.6 ps FF
tile_11,tile,finish,30.1,0.0,5.9,,,,,,tile_10 with the tree's leaves aimed at 55 ps at SS; sign-off power 9.812 mW (tree 2.31 -> 2.16 mW); setup and hold pass
tile_12,tile,finish,0.5,0.0,0.2,,,,,,power-priced placement and repair with spare slack given to power in every stage; sign-off 9.001 mW but setup -2.35 ps and hold -0.80 ps; dropped
tile_13,tile,finish,15.3,0.0,4.1,,,6325.2,,,tile_11 with hold repair on HB delay cells; hold buffers 2.67 -> 1.95% of cell area (1902 cells); SLVT 1.2%
tile_14,tile,finish,7.7,0.0,0.5,,,,,,"as tile_12 with spare slack given to power in the two placement stages alone; sign-off 8.968 mW, setup +5.5 ps, hold -1.4 ps; dropped"
tile_15,tile,finish,24.7,0.0,5.7,,,,,,"tile_13 with power-priced placement, tree and repair, no slack given; sign-off 9.333 mW, setup +26.6 ps, hold +5.4 ps"
tile_16,tile,finish,-186.4,-64379.0,5.7,,,,,,first threshold-voltage recovery stage: it timed without wires (extraction not brought to the timer); failed
tile_17,tile,finish,2.2,0.0,5.7,,,,,,recovery on extracted wires with the merged views constraints and both corners in one mode; read mesh inputs 28 ps better than the finish reports; with slack given in global placement -7.6 ps
tile_18,tile,finish,17.2,0.0,5.7,,,,,,"recovery with each mode read once a corner as sign-off does; sign-off 9.255 mW, setup +15.4 ps, hold +5.4 ps; SLVT 43 cells; the same flow with slack given in global placement left setup 8.0 and hold 0.8 ps and was dropped"
top_23,top,recover,4.2,,2.0,,,,,,HB hold repair and the first recovery stage; the recovery checked outputs alone and a swapped register's setup time took 15 ps (func SS 4.3 ps at u_control/read_select[0]); failed
top_24,top,finish,17.7,,1.3,0,0,2211.0,14735,,"recovery checking every data pin; sign-off own cells 8.403 mW (from 9.675), leakage 0.101 mW, setup +18.1 ps, hold +2.4 ps; hold buffers 1.95%; SLVT 1.8%"
top_25,top,finish,20.0,,2.4,,,2167.4,14656,,top_24 with output hold budgets counted from the reference's early arrival and the output setup tie rule; hold buffers 724 (2.29%) against 616
tile_19,tile,finish,17.2,0.0,5.7,0,0,6310.9,31165,,release 1.2 layout: tile_18's flow at 8 threads; SIGNOFF PASS with setup +15.4 ps and hold +5.4 ps; 9.255 mW; hold buffers 1.83%; SLVT 0.1%; its views' bounded pins read at their registers' slews
top_26,top,finish,5.2,,2.1,0,0,,,,first top on tile_19: the recovery's own reading left scan_out[84] at 1.6 ps (the ECO's delay cells on the scan outputs once routed)
top_27,top,finish,16.4,,2.1,0,0,,,,top_26 with cells on short paths stepped to a faster flavor (33 cells); sign-off's electrical check failed on two HB edges of 328 ps at SS (limit 320); a slew repair added to the ECO did not see them and was taken back
top_28,top,finish,16.4,,2.1,0,0,,,,top_27 with the drivers of slow edges stepped to a faster flavor (2 cells); whole run stopped when the tile's views changed
top_29,top,finish,13.2,0.0,2.4,0,0,2300.3,15540,,release 1.2 layout on the tile's new views; SIGNOFF OPEN (macros) with setup +13.2 ps and hold +2.3 ps; 83.04 mW with the tiles; own leakage 0.142 mW; hold buffers 4.76% (1423 cells); SLVT 2.9%; 202 cells to a faster flavor on short paths and 6 slow edges
top_30,top,finish,,,,,,,,,top_26's flow with output hold budgets counted from the reference's early arrival; 1039 hold cells against 973
tile_20,tile,finish,-7.7,-7.7,7.7,,,,,,release 1.2 RTL and flow with fab_clk at 750 ps; the study reads its tree stage on global routes (runs/grade_01_study.rst); extracted miss on scan_in[15] through an RVT input buffer
tile_21,tile,finish,16.8,0.0,7.7,0,0,6350.9,31779,-49.3,"grade layout: recover stage steps 51 cells on short paths down a flavor before giving back; SLVT 153 (0.5%); sign-off 750 ps +17.9/+7.0 ps, 833 ps +38.9/+7.0 ps, SIGNOFF PASS at both; 9.483 mW at 1.2 GHz, 10.134 mW at 1,333 MHz"
top_31,top,finish,,,,,,,,,"top_28 rebuilt from commit 3227892 for the hold-cell swing (973 hold cells, equal to top_28); runs/top_31_hold_swing.rst"
top_32,top,finish,1.8,,1.9,,,,,,release 1.2 flow at 750 ps on tile_20; the study reads its tree stage (runs/grade_01_study.rst); ECO read -8.6 ps on the layout tool extraction; 189 cells stepped down after it
top_33,top,finish,-6.0,,4.3,,,,,,"ECO extracts each round as sign-off does, three rounds to the margins (-12.1, -6.1, -6.1 ps); relay x2 word to tile x2_y0 stuck at -6.0 ps"
top_34,top,finish,19.9,,1.7,,,,,,"relay output inverters follow their registers; hold repair keeps a 10 ps setup floor; clock muxes found through delay cells; ECO -2.3, +11.6, +3.5 ps; 187 cells stepped down after it"
top_35,top,finish,10.8,,1.7,,,,14882,,"ECO stops at 10 ps and 2 ps extracted (two rounds); 2 cells stepped down after it; sign-off 750 ps +10.75/+3.40 ps, 833 ps +19.95/+3.40 ps; SLVT 4.0%, hold buffers 3.84%"
top_36,top,finish,18.8,,2.8,0,0,,14387,,"first trunk repeaters two rows apart below each mux; ECO +17.5, +19.0 ps in two rounds; no cell stepped down after it; SLVT 3.1%, hold buffers 2.05%"
tile_22,tile,finish,14.2,0.0,5.0,0,0,6352.7,31675,-58.5,"spare cells in the base: 314 in 23 clusters, 26 flops; views from the old slew read"
tile_23,tile,finish,14.2,0.0,5.0,0,0,6352.7,31675,-58.5,"the same layout after the kits moved into the stage scripts; views read at the early, propagated clock slew; check-tile-views passes at SS, TT and FF"
top_37,top,finish,-24.2,,2.1,,0,,,,"spare cells with full kits at the AHB-Lite decode, timer and log; log flops on groups 1 and 2 added two taps; read_select[5] from ahb_haddr"
top_38,top,finish,-22.9,,2.0,288,0,,,,"wide kits at the AHB-Lite decode and read select; spare flops only on groups with ungated registers; read_select[3] behind three hold buffers, its hold 44 ps at SS"
top_38_nospare,top,finish,-7.0,,2.1,,,,,,"scratch run without spares on top_38's global placement; read_select[3]"
top_38_pins,top,finish,18.1,,-22.6,,,,,,"scratch run with the read kit's flop at the ahb_hrdata pins; the control tap moved and read_select[0] missed hold"
top_38_recover,top,finish,0.3,,2.3,,,,,,"scratch run from top_38's balance, hold buffers on setup-failing paths taken out in the ECO"
top_39,top,finish,10.9,,2.4,317,0,2320.0,15316,,"base of release 1.4: top_38's spares and a flop-free kit at the ahb_hrdata pins; ECO takes out 290, 67 and 17 hold buffers (-7.9, +8.3, +8.3 ps)"
eco_01,eco,lock,-12.3,,2.4,,0,,,,"policy lock on top_39's spares; read-back behind the port's two buffers"
eco_03,eco,lock,-6.5,,2.4,,0,,,,"read-back at the OR3 input with the most slack; epoch_count[1] lost the patch's wire on the ahb_hwdata[1] copy"
eco_05,eco,lock,-6.3,,-2.3,,0,,,,"copies weighed by their own loads' loss; ahb_hrdata[1]; hold at the guarded-word mark"
eco_07,eco,lock,0.0,,2.4,,0,,,,"spare buffers ahead of the mark and on LOCK's other loads, read-back in place of the inner buffer; +16.4 ps at 833 ps; 21 spares used"
tile_d6_01,tile,finish,19.6,0.0,1.0,,0,5788.6,29498,-56.8,"VC_DEPTH 6 derivative from its own netlist: 114.48 um box, L at 60.4%; sign-off hold -0.7 ps at shift FF on lcl_rx_data[22] into the ingress FIFO (5 endpoints)"
top_d6_01,top,finish,18.2,,2.8,,0,,,,"derivative top on tile_d6_01, the release 1.4 spare-flop choice (groups 734, 718, 718, 729); 507.84 x 285.79 um die"
top_40,top,finish,12.2,,2.1,138,0,2266.1,15000,,"full-size top from the rolled-in RTL on tile_23, each spare flop on the least-filled ungated group of its region (groups 732, 720, 720, 727); ahb_hrdata +20.2 ps at 750 ps"
tile_d6_02,tile,finish,19.6,0.0,4.0,,0,5789.9,29520,-56.8,"the tile's hold ECO stage pads 22 endpoints in three rounds (15, 4, 3); sign-off setup +40.5 ps, hold +2.0 ps; tile_23 keeps 4 ps everywhere and is left as it was"
top_d6_02,top,finish,16.6,,2.1,606,0,2278.9,15421,,"derivative top on tile_d6_02 with the new spare-flop choice (groups 732, 720, 720, 727); route overflow cleared by detailed routing"
rollin_01,top,equivalence,,,,,,,,,"release 1.4 rebuilt at 8 threads from bdc587b (netlists and DEFs equal to the earlier clean build, GDS and SPEF but for dates); main RTL equal to the patched RTL both ways and the ECO netlist equal to main RTL, from fab_rst_n with a hint for the guarded-word mark; no answer without reset"
top_06,top,views,,,,,,,,,"hand-off views of top_40 and top_d6_02: the model writer keeps each input's entry wire at its zero-slew delay on the late side; the entry wire's growth added to the setup tables; read-back passes 12 of 12, inputs within 0.12 ps"
lock_02,top,gatesim,,,,,,,,,"lock bench on the final netlists of tile_23 and top_40 from x, zeros, ones and three draws: 24 of 24 pass; policy_gate_lock passes beside the policy test; lock register tied clear fails every test"
lock_02_d6,top,gatesim,,,,,,,,,"lock bench on the final netlists of tile_d6_02 and top_d6_02 from x, zeros, ones and three draws: 24 of 24 pass; policy_gate_lock passes beside the policy test; lock register tied clear fails every test"
log_01,top,bench,,,,,,,,,"full-log bench: logged records plus LOST equal the denials at VC_DEPTH 6 and 8 over seeds 1 to 16 and on both final netlists; reset_ahb bounds LOST after a full log and passes 16 of 16 seeds at both depths; noc_top_d6 bench, coverage, gatesim and mutants pass (86.7%, 85.0%)"
route_01,top,route,,,,2,,,,,"release 1.5 tops' route stage rerun alone: product 5 edges over adjusted capacity at the first global route and 2 at the end (M7 at the north row's PHYs), derivative 5 and 5 short of raw tracks (local port pins at capacity 0)"
route_02,top,route,,,,6,,,,,"north row's chiplet ports a track off the south row's: product 6 and 6, derivative 5 and 5; withdrawn"
route_03,top,route,,,,0,,,,,"probe with no layer adjustment: product 0 and 0, derivative 5 and 5 short of raw tracks"
route_04,top,route,,,,633,,,,,"no M7 adjustment over the PHYs: product 647 and 633; withdrawn"
route_05,top,route,,,,4,,,,,"chiplet port buffers below their tiles: product 5 and 4, all in the strip; M7 demand 447,391 to 153,864; displacement 284,421 to 3,605 um"
route_06,top,route,,,,4,,,,,"derivative with its array origin 0.096 um lower (ports a track off): 7 and 4, the five pins at capacity 0 gone"
route_07,top,route,,,,1,,,,,"strip at least 12.96 um tall: product 1 and 1 (M4 at the clock's root)"
route_08,top,route,,,,0,,,,,"clock spacing rule on each tree's root net alone: product 0 and 0; derivative with the origin rule 0 and 0"
top_41,top,finish,12.5,,2.1,0,0,1998.9,13702,,"full-size top of release 1.6 on tile_23: chiplet port buffers below their tiles, strip 12.96 um, clock spacing rule on tree roots alone, no via inside another; no overflow at any routed stage; sign-off +53.5 ps setup and +2.0 ps hold at 833 ps, 81.63 mW with the tiles, wire 400,077 um (722,880 at top_40)"
top_d6_03,top,finish,17.2,,2.1,0,0,2117.8,14826,,"derivative top of release 1.6 on tile_d6_02: the same rules with its array origin at 10.080 um (die 508.032 x 288.048 um); 24 contained vias dropped, no router marker; no overflow at any routed stage; sign-off +58.2 ps and +2.0 ps, 78.23 mW with the tiles"
tile_24,tile,finish,17.3,0.0,6.7,0,0,6375.5,32075,,"the tile from the mended RTL of release 1.7 (link-down queue budget while up, lost counts collected from an empty record register); sign-off setup +37.2 ps, +16.2 ps at 750 ps, hold +6.6 ps, 9.50 mW"
top_42,top,finish,-0.8,,2.1,,0,,,,"first top on tile_24: sign-off +40.1 ps at 833 ps but -0.9 ps at 750 ps from ahb_haddr[12] to read_select[5], a decode that synthesis mapped in seven gates (runs/top_08_ahb_port_paths.rst)"
top_43,top,finish,13.3,,1.3,,0,,,,"the AHB-Lite inputs' setup budget in synthesis takes the control taps' 75 ps lead: sign-off +54.3 ps and +13.3 ps at 750 ps, hold +1.2 ps at SS from ahb_hwdata[15] into a gated staging register"
top_44,top,finish,13.7,,1.9,0,0,2074.7,14716,,"release 1.7's top: the ECO and recovery stages time the AHB-Lite inputs' hold 10 ps harder; sign-off +54.4 ps, +13.4 ps at 750 ps, hold +1.95 ps, 83.55 mW with the tiles; scan groups 741, 720, 720 and 727 (listed)"
top_d6_04,top,finish,-0.2,,2.2,,0,,,,"first derivative top from the mended RTL, before the AHB-Lite changes; not signed off"
tile_d6_03,tile,finish,18.9,0.0,7.4,1,0,5768.5,28704,,"the derivative's tile from the mended RTL; one gcell edge over its adjusted capacity in the route stage's first global route (listed); its ECO pads 1 endpoint; sign-off +39.0 ps and +6.7 ps"
top_d6_05,top,finish,-1.7,,2.2,0,0,2047.7,13559,,"release 1.7's derivative top with both AHB-Lite changes: -1.7 ps at the flow's 750 ps (listed), sign-off +39.2 ps at 833 ps and +2.0 ps hold, 79.84 mW with the tiles"
tile_25,tile,finish,19.4,0.0,7.7,0,0,6446.2,31908,726.0,"the tile with the local input stage and the lost-count flags on the log's groups (commits cec7e37, 971fa3e); the box rule of the time took 120.96 um for 6 um2 of its L (60.2% finished); not signed off"
top_45,top,finish,2.6,,2.0,0,72,2048.6,13847,,"top on tile_25, die 533.76 x 300.91 um: 52 router violations after route and 72 after its ECO, shorts and spacing on M5 and M6 at the tiles' north edges; flow gate failed, not signed off (runs/top_09_box_and_ahb_lead.rst)"
tile_d6_04,tile,finish,19.7,0.0,5.6,0,0,5845.5,29644,740.7,"the derivative's tile with the local input stage, box 114.48 um; no overflow in any global route; the clean run of commit f17f685 rebuilt it byte for byte"
top_d6_06,top,finish,19.3,,2.1,0,0,2036.5,13580,,"derivative top on tile_d6_04 with the AHB-Lite lead of 75 ps; scan groups 732, 728, 721 and 727; not signed off"
tile_26,tile,finish,14.0,0.0,6.3,0,0,6437.7,31878,712.4,"the product's tile from the box rule of commit d4e8b5f: 118.80 um, 62.3% of its L"
top_46,top,finish,3.1,,2.0,0,0,,,,"top on tile_26 with the AHB-Lite lead of 75 ps: sign-off -5.6 ps at 750 ps from ahb_haddr[11] into u_control/read_select[0] (--only slack), a lead of 95 ps measured; not signed off further"
top_47,top,finish,8.7,,2.0,0,0,2061.3,14397,,"top on tile_26 with the AHB-Lite lead of 95 ps (commit f17f685); sign-off +8.7 ps at 750 ps (--only slack); scan groups 732, 728, 721 and 727"
top_d6_07,top,finish,18.3,,2.2,0,0,2040.7,13669,,"derivative top on tile_d6_04 with the AHB-Lite lead of 95 ps (commit f17f685); scan groups 732, 728, 721 and 727"
top_48,top,finish,15.0,,2.1,0,0,2076.3,14543,,"top on tile_25 (120.96 um tiles) with the M6 strap clearance of flow/top/power_grid.tcl, offset 0.641 um: no router violation after route, balance or ECO, flow gate passed; not signed off (runs/top_10_m6_strap_clearance.rst)"
