run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001,2026-12-25,ed_part,place,0.0145,0.000,0.0229,,,10516,20650,first full-size placement; core 130.90 x 168.21 um; 47.8% utilization; SLVT 7.3%
002,2026-12-25,allium_ed,place,0.0624,0.000,0.0171,,,,23245,interim partition abstract from run 001; die 344.6 x 357.5 um; halo clear
