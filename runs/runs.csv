run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,notes
flow_bringup_1,2026-12-23,uncommitted,floorplan,,,,,,,grid stopped on PDN-0179 with Metal5 straps and rails in one pass; provisional netlist
flow_bringup_2,2026-12-23,e551493,place,-0.393,-1.198,-0.683,2% of die over capacity,,769961,two-pass grid; platform views; floorplan check passes; provisional netlist with ideal clocks
unit_synthesis_8,2026-12-23,e551493,synth,,,,,,2978952,"units alone at LANES 8, 204637 cells, union_find 137987 cells"
unit_synthesis_4,2026-12-23,e551493,synth,,,,,,2542072,"units alone at LANES 4, 159956 cells, union_find 96453 cells"
