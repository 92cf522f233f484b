run,level,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,commit_or_note
hist_top_place_previous,top,place,0.22,0.00,-0.29,0.099,,235527,grid in three pieces and 3902 supply pins open; place check fails
hist_top_place_grid,top,place,0.24,0.00,-0.30,0.099,,235547,channel straps join the grid; place check clean; reset chains 6.33 ns
hist_top_place_reset,top,place,-0.12,-0.12,-0.20,0.098,,238171,reset trees 2.85 ns; place check clean; new RTL and placement moved merger path
hist_chan_place_first,partition,place,-2.24,-21.92,-0.01,,,251073,ideal clock; tie cells a median 460 um from their pins
hist_chan_cts_first,partition,cts,0.068,0.00,0.081,,,266790,spread 0.383 ns slow; buffers 100 um apart and 60 um clusters
hist_chan_cts_spacing,partition,cts,0.058,0.00,0.082,,,265424,buffers 200 um apart and 100 um clusters; spread 0.249 ns
hist_chan_cts_sram,partition,cts,0.051,0.00,0.077,,,265482,one buffer ahead of each SRAM; spread 0.206 ns; SRAMs at the flops' mean
hist_chan_grt_ties,partition,grt,,,,3574,,,tie cells on their pins; overflow over the inner SRAMs; logic spread across them
hist_chan_grt_regions,partition,grt,,,,7752,,,bank regions; stopped at iteration 25; even channel full
hist_chan_grt_relaxed,partition,grt,,,,1841,,,Metal2 and Metal3 held back by 0.30
hist_chan_grt_channel,partition,grt,,,,185,,,channels 110.40 um; Metal5 blocked over the inner SRAMs by via landings
hist_chan_grt_landings,partition,grt,-0.401,-0.401,0.013,0,,270250,two rows of cuts at the SRAM supply pins; repair buffer 290 um from its SRAM pin
hist_chan_grt_drivers,partition,grt,0.056,0.00,0.080,0,,268474,SRAM drivers moved beside their pins; repair after antenna diodes; spread 0.238 ns at CTS
hist_chan_route_first,partition,signoff,-0.211,-0.803,-0.078,0,0,268555,routed clean; sign-off hold misses at SRAM inputs; SRAM clock 0.21 ns late; 45 slew and 16 load pins over
hist_chan_route_margins,partition,signoff,0.209,0.00,-0.049,0,0,269776,SRAM clock buffer dropped; margins 0.15 ns setup 0.12 ns hold 20% load; 9 hold endpoints and 15 pins over
hist_chan_grt_hold22,partition,grt,,,,0,,,hold margin 0.22 ns; 1125 delay cells after the tree; GRT-0232 in the repair after antenna insertion
hist_chan_grt_hold15,partition,grt,,,,0,,,hold margin 0.15 ns with 40% load and 50% slew margins; GRT-0232 in the repair after antenna insertion
hist_top_place_views,top,place,0.45,0.00,-0.29,,,237050,partition's routed views; merger paths from pt_valid 3.17 ns; worst path from m_axis_tready
hist_top_cts_builder,top,cts,-1.47,-533,-1.92,,,,builder's latency balance put 24 buffers ahead of the AXI gate; two-corner clk_axi latency drew 574 false hold cells
hist_top_route_first,top,route,0.37,0.00,-0.07,0,0,265911,own branch balance; delay cells at the root drove 0.11 pF; free branch 0.35 ns late; skew 0.759 ns
hist_top_route_balanced,top,route,0.33,0.00,0.04,0,0,267062,delay cells beside the first tree buffer; hold margin 0.12; insertion 2.469 ns skew 0.473 ns; 22 slew and load misses at sign-off
hist_chan_grt_readregs,partition,grt,,,,4,,,read registers moved to their SRAM pins; 224 SRAM-crossing drivers doubled; SRAM clock buffers; GRT-0232 over the even inner SRAM after hold repair
hist_chan_grt_metal5,partition,grt,,,,1,,,Metal5 at full capacity; GRT-0232 at the same place
hist_chan_grt_closure,partition,grt,0.278,0.00,0.122,0,,,read registers left to the placer; 223 drivers doubled; SRAM clock buffers; no overflow
hist_chan_route_closure,partition,route,0.213,0.00,-0.002,0,0,,flow extraction before the ECO; SRAM clock transition 0.099 ns; SRAM pins within 0.013 ns
hist_chan_eco_first,partition,signoff,-0.329,-0.329,0.043,0,0,271251,ECO hold and electrical repair; drain path -0.329 ns and reset recovery -0.145 ns; 2 pins over
hist_top_route_ports,top,route,0.15,0.00,0.04,0,0,267702,105 port buffers sg13g2_buf_4 and 84 SRAM drivers moved; sign-off -0.099 ns setup at m_axis_tready and 4 slew and load misses; insertion 2.493 ns skew 0.492 ns
hist_chan_eco_final,partition,signoff,0.230,0.00,0.038,0,0,271770,ECO with drain bus buffers; setup and hold met at all corners; B_DOUT[5] 65.13 fF over 64; budget spread 0.303 ns slow
hist_chan_signoff_pass1,partition,signoff,0.230,0.00,0.038,0,0,271770,whole sign-off after the ECO; 26 checks pass; one SRAM output at 65.13 fF and the mutant bar fail
hist_top_signoff_pass1,top,signoff,-0.099,-0.111,0.033,0,369,267702,whole sign-off; 25 checks pass; setup at m_axis_tready; 4 slew and load pins; DRC at the spine SRAM edges; levels
hist_chan_signoff_sramout,partition,signoff,0.203,0.00,0.042,0,0,272104,ten bench runs; 24 SRAM outputs buffered at the pin; SIGNOFF PASS; clock spread 0.319 ns
hist_top_signoff_eco,top,signoff,0.177,0.00,0.047,0,0,267878,5 um side halo on spine SRAMs; top ECO; DRC clean; flat hold -0.027 ns on reset ports in shift
hist_chan_signoff_branches,partition,signoff,0.333,0.00,0.051,0,0,271030,nine branch buffers moved onto their leaves; clock spread 0.263 ns; SIGNOFF PASS
hist_top_signoff_splitroot,top,signoff,0.236,0.00,0.087,0,1,268410,reset synchronizer delay cells; ECO router left clknet_0_clk in two pieces; LVS open
hist_top_signoff_final,top,signoff,0.234,0.00,0.087,0,0,268413,split nets routed again; SIGNOFF OPEN on the mutant bar only; flat hold +0.049 ns
hist_release_rebuild,top,signoff,0.234,0.00,0.087,0,0,268413,make signoff on a clean clone; both DEFs equal to the working build; partition PASS and top OPEN on mutants
hist_top_floorplan_old,top,place,0.45,0.00,-0.31,0.098,,237256,old die 2739.52 x 2179.28 um from the planned partition; top-check fails on the 131.36 um channel and 428.04 um spine; 283 of 287 ports over 100 um from their registers
hist_top_floorplan_place,top,place,0.49,0.00,-0.32,0.117,,240085,die 2628.32 x 2110.34 um from the hardened partition; channel 20.16 um and spine 359.10 um; port register strips and pin bands; 71 of 287 ports over 100 um; top-check clean
hist_top_floorplan_grt,top,grt,0.08,0.00,0.32,0,,270652,new die after CTS and global route; no overflow on any layer; slow corner with flow extraction; fast hold not run
hist_chan_grid_base,partition,grt,0.275,0.00,0.122,0,,269596,committed grid of Metal1 and TopMetal1; 40 PDN-0110 at one TopMetal1 strap over an SRAM edge; 15 extra router iterations
hist_chan_grid_wide,partition,grt,-0.091,-0.090,0.122,0,,,Metal5 straps 2.4 um every 75.6 um between rails; Metal5 resources -5.2%; wire +3.2%; filter path short
hist_chan_grid_mirror,partition,grt,0.082,0.00,0.101,0,,,u_mem1 at MXR90 on the committed grid; 26 extra router iterations; overflow over the even inner SRAM
hist_chan_grid_wide_mirror,partition,grt,-0.694,-4.997,-0.011,0,,,wide Metal5 straps and u_mem1 at MXR90; even bank write data into the turned SRAM
hist_chan_grid_narrow,partition,grt,0.147,0.00,0.109,0,,,Metal5 straps 1.6 um every 151.2 um to the die edge; 8 Metal5 supply pins fail the floorplan check
hist_chan_grid_m5,partition,grt,0.147,0.00,0.109,0,,273535,Metal5 straps 1.6 um every 151.2 um between rails; Metal5 resources -1.9%; R270 kept; place and floorplan checks clean
hist_top_mutants_patience12,top,mutants,,,,,,,patience = 12 in a run-time copy on the previous bench; the same five of the all draw undecided; 25 of 30 and 16 of 20 caught; 479 s
hist_top_mutants_holdchecks,top,mutants,,,,,,,bench checks outputs held while not valid; 25 of 30 and 17 of 20 caught (control 91 now caught); masking checks pass on all ten runs
hist_top_eco_unbalanced,top,eco,0.454,0.00,0.053,,0,268413,top ECO rerun unchanged; sign-off timing setup 0.234 hold 0.087; 493 hold cells 8050.5 um2; ECO router split clknet_0_clk again; top branches 0.07 to 0.17 ns late
hist_top_eco_balanced,top,eco,0.464,0.00,0.066,,0,268301,clock balance pass ahead of the hold ECO; sign-off timing setup 0.272 hold 0.069; branches within 0.03 ns; 487 hold cells 7952.5 um2; clock nets held fixed; no split net
hist_chan_signoff_metal5,partition,signoff,-0.123,-0.123,0.070,0,0,274570,Metal5 straps rebuilt through the ECO; setup missed at u_bank_even/u_mem0 A_DIN[0] behind a buffer 520 um off its driver's path
hist_chan_signoff_detours,partition,signoff,0.006,0.00,0.075,0,0,274560,ECO moves chain buffers onto their driver's path; SIGNOFF PASS
hist_chan_signoff_third,partition,signoff,0.011,0.00,0.072,0,0,274562,ECO holds the double-width clock wires fixed; SIGNOFF PASS, 30 checks
hist_top_signoff_outline,top,signoff,0.351,0.00,0.079,0,0,270630,die on the partition outline with the balance pass; six pins over 300 fF (electrical fails)
hist_top_signoff_third,top,signoff,0.331,0.00,0.079,0,0,270946,long nets split in the ECO; SIGNOFF OPEN on the mutant bar only; flat setup +0.018 ns and hold +0.037 ns
hist_release_third,top,signoff,0.331,0.00,0.079,0,0,270946,make signoff on a clean clone of 822ff8e in 81 min; DEFs equal and GDS equal by strmcmp; every figure equal; top record item fails on the figures recorded after the commit
hist_chan_leaves_fourth,partition,eco,-0.041,0.00,-0.028,0,,,flow extraction after the leaf step moved two late leaves; before the ECO
hist_chan_signoff_fourth,partition,signoff,0.012,0.00,0.074,0,0,274553,budget with the top's branch buffer; leaf step ahead of the ECO; SIGNOFF PASS; spread 0.183 ns flat
hist_top_signoff_fourth,top,signoff,0.310,0.00,0.063,0,0,271197,tree and balance to the branch buffers plus the mean latency; SIGNOFF OPEN on the mutant bar only; flat branches -0.039 to +0.004 ns
hist_release_fourth,top,signoff,0.310,0.00,0.063,0,0,271197,make signoff on a clean clone of 6234364 in 79 min; DEFs equal and GDS equal by strmcmp; every figure equal; exit 0
hist_chan_slow_drivers_trial,partition,signoff,0.640,0.00,0.052,0,,,slow-driver step tried on the fourth pass's routed partition; sign-off timing checks only
hist_chan_signoff_r11_first,partition,signoff,0.391,0.00,0.033,0,0,276130,spare cells and slow-driver step; electrical FAIL: A_MEN of u_bank_even/u_mem1 at 0.618 ns
hist_chan_signoff_r11,partition,signoff,0.392,0.00,0.031,0,0,276177,SRAM input buffers added; SIGNOFF PASS; release run PASS
hist_top_signoff_r11_first,top,signoff,0.366,0.00,0.058,0,0,273740,clock input buffer and spare cells; SIGNOFF OPEN on mutants; flat clock report failed: table branch -0.141 ns at the fast corner
hist_top_signoff_r11_table,top,signoff,,,,0,,,table gate among its sinks; electrical FAIL: wire6772 321 fF; run stopped after the failure
hist_top_signoff_r11,top,signoff,0.396,0.00,0.078,0,0,273740,ECO repair buffers made sg13g2_buf_4; SIGNOFF OPEN on mutants only; flat branches -0.050 to +0.007 ns
hist_release_r11,top,signoff,0.396,0.00,0.078,0,0,273740,make signoff on a clean clone of e08f997: DEFs and netlists equal byte for byte and GDS equal by strmcmp; both verdicts and sign-off figures equal; hand-off, flat, clock, hold-area, idle power, scan and reset checks pass; figures equal but for the commit named; exit 0 in 90 min
hist_top_eco1_route1,top,eco,,,,,,,ECO 1 first routing: antenna fault on u_regs/net4137 (ratio 254 against 200); jumper repair left it; layout not written
hist_top_eco1_route2,top,eco,,,,,,,ECO 1 with lifted guides on touched nets: antenna fault on the moved neighbour u_regs/net4222 (223); layout not written
hist_top_eco1,top,signoff,0.394,0.00,0.078,0,0,273739,ECO 1 of 6bf6bc1 on the release 1.1 top: 7 spares rewired; frozen 0 cells added/removed/moved/resized; 26 nets rerouted; SIGNOFF PASS 31 checks; --release PASS 32 checks
hist_release_r12,top,signoff,0.394,0.00,0.078,0,0,273739,make signoff on a clean clone of f50edbd: three DEFs and netlists equal byte for byte and GDS equal by strmcmp; three verdicts and sign-off figures equal; hand-off views equal; own checks pass; exit 2 after 108 min in the figures step (top power runs folder); fixed in fb9f2e7 where make figures passes with equal figures
hist_chan_125_place_first,partition,place,-0.857,-3.08,,,,,125 MHz grade first build placed at 8.00 ns with nominal RC; five filter products behind a nand2_1 and an a21oi_1
hist_chan_125_grt_first,partition,grt,-0.916,-10.15,0.123,,,,grade first build: 96 even-bank cells (placement repair buffers) legalized beyond the inner SRAM; A_DIN paths 2.4 ns worse than placed
hist_chan_125_grt_strays,partition,grt,-0.086,-0.09,0.121,,,,bank cells moved into their channel before legalization (CHAN_BANK_STRAYS); reset recovery and RMW loop left
hist_chan_125_route_strays,partition,route,-0.687,-1.81,0.002,0,0,,routed before the ECO with bank strays moved; sign-off slack check; the ECO's nominal extraction read -0.212
hist_chan_125_eco_strays,partition,eco,-1.121,-31.95,0.070,0,0,,ECO on nominal parasitics made setup worse (69 endpoints); ECO with sign-off's RC factors read -1.124 after its routing
hist_chan_125_place_rc,partition,place,-0.969,-4.83,,,,,flow estimates at sign-off's RC corners (slow C x1.12); filter products closed by sizing after the tree
hist_chan_125_grt_rc,partition,grt,-0.133,-0.28,0.121,,,,RC corners in the flow; last legalization moved at most 11 um (192 um before)
hist_chan_125_route_rc,partition,route,0.102,0.00,-0.021,0,0,,routed before the ECO; sign-off slack check; two hold misses at SRAM A_DIN
hist_chan_125_signoff,partition,signoff,0.121,0.00,0.075,0,0,279722,ECO with RC corners; SIGNOFF PASS 29 checks in the --record run
hist_top_125_place_first,top,place,-0.12,-0.27,-0.38,,,,grade top on the grade partition's views; merger's m_axis_tready paths; clk_axi read data bit 6 +0.12
hist_top_125_grt_first,top,grt,0.21,0.00,0.38,,,,single-corner session with nominal RC
hist_top_125_signoff_first,top,signoff,-0.105,-0.11,,,,,--record run stopped: slack one endpoint (m_axis_tready to m_axis_tdata[58]); frozen: 258 pins moved and 265 order changes against release 1.2
hist_top_125_place_pins,top,place,-0.13,-0.23,-0.33,,,,second build with release 1.2's port shapes (constraints/hist_top_125_pins.tcl); 288 of 288 ports equal
hist_top_125_grt_pins,top,grt,0.35,0.00,0.39,,,,second build; single-corner session with nominal RC; routed with no violation; after its clock balance the ECO's two-corner session read -0.342 setup; ECO and sign-off not finished in release 1.3
hist_chan_r14_eco_first,partition,eco,0.781,0.00,-0.185,,,,release 1.4 partition (4.8 ns output budget); ECO's extracted report; slow-driver step sped u_bank_even u_mem1 A_DIN[25] from 1.03 ns hold slack to -0.149 ns; sign-off stopped
hist_chan_r14_eco_kept,partition,signoff,0.374,0.00,-0.022,0,,,SRAM-input nets kept from the slow-driver step; sign-off hold -0.022 ns fast at A_DIN[25] and slew 14 pins over (2.81 ns on an SRAM address net that repair_design left)
hist_chan_r14_eco_final,partition,signoff,0.374,0.00,0.028,0,0,277740,nets over 2.0 ns sized whatever their slack; hold repaired to 0.10 ns; all checks pass but record before the record run
hist_top_r14_eco_first,top,signoff,-0.121,-0.12,,0,,,release 1.4 top ECO at nominal RC read +0.127 ns; sign-off m_axis_tready to u_merger/m_axis_tdata[6] through an sg13g2_a21oi_2 driving 162 fF at 1.06 ns
hist_top_r14_eco_final,top,signoff,0.332,0.00,0.068,0,0,274110,top ECO with the slow-driver step and sign-off's RC factors; every check passes but mutants (tool:) and record before the record run
hist_top_125_r14_balance,top,balance,,,,,,,point FIFO +0.22 to +0.12 ns late through four balance rounds with no stage of its own; moved ahead of its leaf buffer it came to -0.05 ns in one
hist_top_125_r14_eco_first,top,signoff,-0.317,-0.59,,0,,,grade top ECO without the slow-driver step; m_axis_tready to u_merger/m_axis_tdata[14]
hist_top_125_r14_eco_final,top,signoff,-0.032,-0.07,0.054,0,0,,grade top with the slow-driver step; three endpoints through an sg13g2_a22oi_1 at 0.44 ns; frozen passes against the release 1.4 top
hist_chan_125_r14,partition,signoff,0.123,0.00,0.080,0,0,,grade partition rebuilt with the release 1.4 scripts; DEF byte-equal to the build of the first ECO rule and to its trials
hist_top_125_r14_weak_all,top,signoff,-0.005,-0.005,0.054,0,,,grade top ECO with buffers beside one-size gates from 0.25 ns at any load (45 nets); tdata[62] through a buf_4 beside an a22oi_1 that drove 5 fF (+0.24 ns)
hist_top_125_r14_weak_floor,top,signoff,-0.0026,-0.0026,0.054,0,,,grade top ECO with the 20 fF floor on those buffers (24 nets); m_axis_tready to u_merger/m_axis_tdata[1]; kept
hist_top_125_r14_slow_sizing,top,signoff,-0.033,-0.056,,0,,,gate sizing at the slow corner alone on the kept ECO's result (3 cells, 6 nets routed again); not kept
hist_top_r14_eco_sram,top,signoff,0.294,0.00,0.068,0,0,274083,top ECO of commit e7654fa (SRAM input step) on the working build's balanced top; every check passes but mutants (tool:); --record run
hist_top_125_r14_eco_sram,top,signoff,0.043,0.00,0.054,0,0,285445,grade top ECO of commit e7654fa (SRAM input step before the slow-driver step); DEF byte-equal to the clone trial; every check passes but mutants (tool:); --record run
hist_top_r14_clone_eco_sram,top,signoff,0.235,0.00,0.064,0,0,273940,clean clone's release top (its own global placement) with the top ECO of commit e7654fa; whole sign-off without --record: every check passes but mutants (tool:)
