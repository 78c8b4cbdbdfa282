run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
tile_01,tile,finish,-1384.1,-441408.9,-17.0,0,0,6253.1,28688,scan port on the wrong phase; test_mode gating checks and their hold padding on the mux selects
tile_02,tile,cts,-125.5,-4300.2,-46.1,,,5765.2,25969,gating checks dropped and scan_en on shift phases; delays from the first SDC read kept beside the new ones (placement area and cells)
tile_03,tile,finish,0.0,0.0,-31.6,0,0,6308.2,30720,delays cleared before each read; setup met; box 120.96 um gave 58.9%; hold fails only after extraction
tile_04,tile,finish,0.0,0.0,-9.5,0,0,6843.5,36325,route hold margin 40 ps: 6297 hold buffers and 66.3%; taken back
tile_05,tile,finish,0.0,0.0,-47.3,0,0,6333.9,30900,growth 1.11 gives box 118.80 um and 61.3%; hold misses on port inputs after extraction
tile_06,tile,finish,0.0,0.0,-27.7,0,0,6327.3,31260,sign-off on run 05 passed slack (setup +25.1 ps and hold +5.9 ps) and failed port_buffers; every port now buffered; 61.3% of the L
top_01,top,cts,-374.7,-43882.5,1.4,,,1674.7,11954,local clock taps per group and fence with trimmed trunks; bump budgets from each PHY clock pin (placement area and cells)
top_02,top,cts,-347.2,-43343.4,5.3,,,1674.7,11954,first trunk repeater beside each group mux; the mux had driven 60 um wires (233 ps through it)
top_03,top,cts,-295.2,-45876.7,5.3,,,1674.7,11954,second trim pass after legalization; west taps still 45 to 65 ps late
top_04,top,route,-447.0,-64475.6,-187.7,104,1053,1674.7,11954,new tile views (box grew); route 530 s left 1053 violations and extraction stopped (RCX-0577); sign-off not run
