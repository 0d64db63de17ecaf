run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001,2026-12-25,ed_part,place,0.0145,0.000,0.0229,,,10516,20650,first full-size placement; core 130.90 x 168.21 um; 47.8% utilization; SLVT 7.3%
002,2026-12-25,allium_ed,place,0.0624,0.000,0.0171,,,,23245,interim partition abstract from run 001; die 344.6 x 357.5 um; halo clear
004,2026-12-25,ed_part,cts,0.0287,0.000,0.0100,,,10683,23975,tree of 245 LVT buffers with the SRAM clock pins on it; latency 159 to 204 ps slow derated; placement estimates
005,2026-12-25,ed_part,route,0.0293,0.000,0.0101,0,0,10760,25305,slack from global routes; 0 router violations with a 0.096 um gap between the stacked error-row SRAMs (2 M4 spacing markers when abutted)
006,2026-12-25,ed_part,views,0.0322,0.000,0.0057,,,10760,25305,extracted; one corner a session; hold read -21 ps until the SPEF was read back
007,2026-12-25,ed_part,signoff,0.0383,0.000,0.0073,0,0,10760,25305,22 checks pass; reset runs of the testbench fail on the reference period; IR 0.48%; utilization 48.9%
