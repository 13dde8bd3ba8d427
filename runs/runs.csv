run,date,commit,stage,wns_core_ps,tns_core_ps,wns_xb_ps,wns_reg_ps,hold_ps,overflow,drc,cell_area_um2,cells,note
r01,2026-12-25,54381ac,synth,,,,,,,,8419,65950,first synthesis; 13045 flops
