run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
tile_01,tile,finish,-1384.1,-441408.9,-17.0,0,0,6253.1,28688,scan port on the wrong phase; test_mode gating checks and their hold padding on the mux selects
tile_02,tile,cts,-125.5,-4300.2,-46.1,,,5765.2,25969,gating checks dropped and scan_en on shift phases; delays from the first SDC read kept beside the new ones (placement area and cells)
tile_03,tile,finish,0.0,0.0,-31.6,0,0,6308.2,30720,delays cleared before each read; setup met; box 120.96 um gave 58.9%; hold fails only after extraction
tile_04,tile,finish,0.0,0.0,-9.5,0,0,6843.5,36325,route hold margin 40 ps: 6297 hold buffers and 66.3%; taken back
tile_05,tile,finish,0.0,0.0,-47.3,0,0,6333.9,30900,growth 1.11 gives box 118.80 um and 61.3%; hold misses on port inputs after extraction
