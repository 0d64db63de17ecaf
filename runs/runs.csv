run,date,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,note
001,2026-12-25,ed_part,place,0.0145,0.000,0.0229,,,10516,20650,first full-size placement; core 130.90 x 168.21 um; 47.8% utilization; SLVT 7.3%
002,2026-12-25,allium_ed,place,0.0624,0.000,0.0171,,,,23245,interim partition abstract from run 001; die 344.6 x 357.5 um; halo clear
004,2026-12-25,ed_part,cts,0.0287,0.000,0.0100,,,10683,23975,tree of 245 LVT buffers with the SRAM clock pins on it; latency 159 to 204 ps slow derated; placement estimates
005,2026-12-25,ed_part,route,0.0293,0.000,0.0101,0,0,10760,25305,slack from global routes; 0 router violations with a 0.096 um gap between the stacked error-row SRAMs (2 M4 spacing markers when abutted)
006,2026-12-25,ed_part,views,0.0322,0.000,0.0057,,,10760,25305,extracted; one corner a session; hold read -21 ps until the SPEF was read back
007,2026-12-25,ed_part,signoff,0.0383,0.000,0.0073,0,0,10760,25305,22 checks pass; reset runs of the testbench fail on the reference period; IR 0.48%; utilization 48.9%
008,2026-12-25,allium_ed,cts,0.0381,0.000,0.0101,,,99984,29737,hand-built trunk on M6-M7 and five taps; placement estimates; PLL to partition pin 169-176 ps and flat skew 34 ps extracted
009,2026-12-25,allium_ed,route,0.0455,0.000,0.0108,0,60,100514,,slack from global routes; 60 router violations at the PLL pins with 60 nm halo openings; openings widened to 84 nm
010,2026-12-25,allium_ed,route,0.0474,0.000,0.0101,0,0,100600,,0 router violations once the PLL abstract keeps 72 nm of M5 beside each pin (30 markers with the committed 48 nm)
011,2026-12-25,allium_ed,signoff,0.0827,0.000,-0.0179,0,48,100329,34403,24 checks pass; hold at the ingress inputs fails with the 160 nm trunk extracted as least width; M9 bump squares break M9.W.5; IR 0.96%
012,2026-12-25,ed_part,signoff,0.0487,0.000,0.0096,0,0,10750,20650,core narrowed to 123.01 um; utilization 51.95%; every check passes but record; power 30.8 mW (SRAMs 18.0 mW); IR 0.67%; insertion 164 ps; skew 16 ps
013,2026-12-25,allium_ed,signoff,0.0236,0.000,0.0026,0,0,95155,37361,52% partition; 28 checks pass; levels and record open; IR 1.24%; flat insertion 363 ps; skew 37 ps; reference mux beside the core mux
014,2026-12-25,both,signoff,0.0242,0.000,0.0091,0,0,,,clean make signoff; ed_part SIGNOFF PASS; allium_ed fails ir (VSS 2.86%) and record; flat insertion 371 ps; skew 30 ps; summed VSS 3.53%
015,2026-12-25,allium_ed,ir,,,,,,,,M8 straps under every bump centre and arrays set from the die's centre; VSS 2.86% to 1.10%; VDD 1.42% to 1.65%; levels and ir only
016,2026-12-25,both,signoff,0.0334,0.000,0.0020,0,0,,139362,clean make signoff of 67dd112 with --record; SIGNOFF PASS at both levels; IR VDD 1.65% VSS 1.10%; port registers 21.5 ps from the mean
017,2026-12-26,allium_ed_mirror,eco,0.0353,0.000,0.0024,,0,,37777,mirror ECO on the run 016 build; column logic beside its registers and repair of the new cells only (-242 and -98 ps before); scan chains kept on the tapped registers; 803 cells added; 1976 nets rerouted over the bound of 1625
018,2026-12-26,all,signoff,0.0332,0.000,0.0024,0,0,,140165,clean make signoff of bd659f0 (17770b2 from the ECO's sign-off on) with --record; ed_part and allium_ed SIGNOFF PASS; allium_ed_mirror SIGNOFF OPEN on nets_rerouted; mirror-checks 11 of 11; hand-off 1.1 timing within -9.4 to +15.6 ps
019,2026-12-26,allium_ed_mirror,eco,0.0267,0.000,0.0023,,,,37618,reversal at the port registers' D nets; slack read on run 018 first (83.5 ps into m_tdata); three layouts (1364 1419 1406 nets); flops kept at their templates after a 67.8 ps clock slew; partial sign-off 644 cells added and 1405 nets rerouted
020,2026-12-26,all,signoff,0.0267,0.000,0.0023,0,0,,140006,clean make signoff of 1837e23 (d5e16c2 from the ECO on); ed_part and allium_ed SIGNOFF PASS; allium_ed_mirror failed goals only on the stale pending row; mirror-checks 11 of 11
021,2026-12-26,all,signoff,0.0267,0.000,0.0023,0,0,,140006,clean make signoff of 83fd0d2 with --record; ed_part allium_ed and allium_ed_mirror SIGNOFF PASS; 644 cells added and 1405 nets rerouted; mirror-checks 11 of 11; hand-off 1.1.1 timing within -9.9 to +15.6 ps; release 1.1.1
022,2026-12-26,all,measure,,,,,,,140006,power by cell class and hold gap of run 021's build; top repair 9354 cells (5579 put in on global routes for nets into or over partitions); partition hold gap up to 8.7 ps at leaf-crossing scan inputs; flat shift check made to time gated registers
023,2026-12-26,all,signoff,0.0287,0.000,0.0044,0,0,,128670,release 1.2 first layouts on the run 021 build; partition 30.88 mW (attempts: gating 30.78; BUFx8 leaves 30.79; both 30.71); top without sharpening buffers 32726 cells; top clock gating 2.96 mW lower but 144 ps skew (dropped); all technical checks pass; power goals open
024,2026-12-26,all,signoff,0.0416,0.000,0.0074,0,0,,128769,make signoff of f4337ca with --record; ed_part allium_ed allium_ed_mirror SIGNOFF PASS with hand-off hashes equal to run 021; release 1.2 stopped on --record with --release and ran on the same build from 282823e; ed_part_r12 and allium_ed_r12 SIGNOFF OPEN on power (30.76 and 147.9 mW); die 128769 cells; flat setup +39.7 ps and hold at least +7.4 ps
025,2026-12-26,all,signoff,0.0416,0.000,0.0074,0,0,,128769,one clean make signoff of cb2be03 with --record and the 1.2 release bars; ed_part allium_ed allium_ed_mirror SIGNOFF PASS with hand-off hashes equal to run 021; ed_part_r12 and allium_ed_r12 SIGNOFF OPEN on power (30.76 and 147.9 mW) and FAIL at the release bars on the same rows only; every DEF and GDS equal to run 024
026,2026-12-26,allium_ed_r121,eco,-0.1087,,,,,,128769,first interlock ECO of 17 gates on the 1.2 top; sign-off failed setup at SS on eye 1's snapshot compares and frozen layer/M1 (50 new VIA12); forms A to F timed with an extraction of their own; its build was lost with its machine
027,2026-12-27,allium_ed_r121,signoff,0.0379,0.000,0.0074,,0,,128769,interlock ECO form G on a rebuild of 1.2 with the recorded hashes; 31 spares and 58 nets; SIGNOFF OPEN with frozen layer/M1 (56 new VIA12 and the M1 mask equal) and levels (1.2's partition) open; power 147.91 mW; masks V1 M2 V2 M3 V3 M4 V4 M5
028,2026-12-27,all,signoff,0.0379,0.000,0.0074,0,0,,128769,one clean make signoff of 93d061e with --record in 220 minutes on two sides; ed_part allium_ed allium_ed_mirror SIGNOFF PASS with hand-off hashes equal to run 021; ed_part_r12 and allium_ed_r12 OPEN on power with hand-off hashes equal to run 025; allium_ed_r121 OPEN on frozen layer/M1 and levels only and FAIL at the release bars on the same rows; every 1.2 and 1.2.1 DEF and GDS equal to run 027
029,2026-12-27,allium_ed_r13,signoff,0.0238,0.000,0.0070,0,0,,135869,first 1.3 layouts at 0.800 ns with a placement margin of 20 ps; flat setup +13.9 ps and no failing class; ed_part_r13 and allium_ed_r13 FAIL on gatesim (a bench race at 0.800 ns in reset_core) and record; die 135869 cells over 135000; power 32.39 and 156.27 mW
030,2026-12-27,allium_ed_r13,signoff,0.0406,0.000,0.0048,0,0,,133675,release 1.3 layouts of b49b4a4 with the placement margin at 0 and the bench race fixed; ed_part_r13 and allium_ed_r13 SIGNOFF PASS with --record (28 and 29); flat setup +26.8 ps and hold +4.8 ps; r13-checks 14/14; hand-off timing FAIL on ss s_axis_l data hold (view pessimistic by 24.0 ps); abstract equal to 1.2
031,2026-12-27,all,signoff,0.0406,0.000,0.0048,0,0,,133675,make signoff of 2a573ad on three sides beside the lock; ed_part_r13 and allium_ed_r13 SIGNOFF PASS at the release bars (29 and 30) with layouts equal to run 030; the 1.0 top sign-off killed for memory and run again on the same build (SIGNOFF PASS 29, checks 10/10, hand-off hashes equal to run 021); 1.1.1 and 1.2 hand-off hashes equal to runs 021 and 025; 1.3 hand-off timing FAIL on one group; the 1.2.1 side not ended at landing
032,2026-12-27,allium_ed_r13,signoff,0.0079,0.000,0.0074,0,0,,134513,release 1.3 relaid with rst_ref_n in the core reset clear (035a330); ed_part_r13 SIGNOFF PASS (29) and unchanged; allium_ed_r13 SIGNOFF PASS with --record (29); flat setup +7.9 ps and hold +7.4 ps (FF) with SS hold +21.5 (func) and +10.9 ps (shift); r13-checks 14/14; thirteen bench and period faults caught
033,2026-12-27,all,signoff,0.0079,0.000,0.0074,0,0,,134513,make signoff of 606b3e4 on three sides beside the lock; ed_part and allium_ed SIGNOFF PASS with project checks 10/10 and flat SS hold; ed_part_r12 and allium_ed_r12 OPEN on power with checks 11/11 and hand-off hashes equal to run 025; ed_part_r13 and allium_ed_r13 SIGNOFF PASS at the release bars (29 and 30) with layouts equal to run 032; the 1.3 top killed for memory and its side run again on the same build; 1.3 hand-off timing PASS (-7.0 to +15.3 ps) and abstract PASS; 1.1.1 and 1.2.1 steps not ended at landing
034,2026-12-28,all,signoff,0.0312,0.000,0.0016,,0,,128769,rst_ref_n core clear by ECO on the final 1.0 top (one AND2) and the final 1.2 top (one AO22 spare; metal-only) with the mirror and interlock ECOs made again on them (1ad3223); allium_ed_reset and allium_ed_mirror SIGNOFF PASS with 30 checks (the mirror PASS at the release bars with 31); allium_ed_r12_reset and allium_ed_r121 OPEN with 27 and 28 checks on pending rows alone; checks 11/11; 11/11; 12/12 and 13/13; 16 rst_ref_n faults caught; hand-off hashes of 1.0 to 1.2.1 renewed
035,2026-12-28,all,signoff,0.0198,0.000,0.0016,0,0,,128769,make signoff of 1b0e59d on the build of runs 033 and 034 (no layout stage ran); allium_ed_reset and allium_ed_mirror SIGNOFF PASS (31); allium_ed_r13 and ed_part_r13 PASS at the release bars; 1.2 and 1.2.1 tops first read an emptied partition report (power 24.85 mW; record FAIL) and were run again after e8a00b1: OPEN (28 and 29) on pending rows alone; checks 11/11 11/11 12/12 13/13 14/14; hand-off hashes equal run 034; every fault caught
