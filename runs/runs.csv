run,lanes,stage,cells,logic_cells,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,utilization_pct,record
r01,3,synthesis,89031,88916,1,0,,,,23057,,r01_first_synthesis.rst
r02,3,placement,96436,,15.8,0,,,,25171,52.0,r02_first_placement.rst
r03,3,clock tree,,,6.2,0,10.0,,,25647,53.0,r02_first_placement.rst
r04a,3,route,,,,,,0,1,,,r04_first_route.rst
r04b,3,route,106701,,18.8,0,7.8,0,0,25553,53.1,r04_first_route.rst
r05,3,signoff (logic timing layout),106701,,28.8,0,8.4,0,0,15061,53.1,r05_first_signoff.rst
r06,3,route (M7 ties),107000,,22.8,0,7.2,0,0,25611,53.1,r06_grid_drc.rst
r06s,3,signoff (drc grid ir crossings),,,,,,,0,,,r06_grid_drc.rst
r07,3,signoff (all checks),106747,89008,39.5,0,4.4,0,0,15062,53.1,r07_signoff.rst
r08,3,eco (timing),,,39.5,0,8.9,0,0,,53.1,r08_eco.rst
r09,3,signoff (clean checkout),101753,89008,39.5,0,8.9,0,0,15063,53.1,r09_clean_signoff.rst
r09r,3,signoff --release (clean checkout),101753,89008,39.5,0,8.9,0,0,15063,53.1,r09_clean_signoff.rst
r10,3,unit placement of r09 (placed and routed),101753,89008,,,,,,,,r10_unit_placement.rst
r11,3,trial to route: lane and centre regions,,,33.3,0,1.1,0,0,15286,53.3,r11_trial_fenced_centre.rst
r12,3,trial to route: strips of equal fill,,,34.7,0,8.2,0,0,15030,52.8,r12_trial_equal_fill.rst
r13,3,trial to route: lanes fenced and centre open,,,36.4,0,5.3,0,0,15048,52.8,r13_trial_open_centre.rst
r14,3,trial to route: staging memory over line buffer,,,27.4,0,9.1,0,0,14959,52.6,r14_trial_column_swap.rst
r15,3,trial to route: input stream pins at the centre,,,28.5,0,9.5,0,0,15142,53.0,r15_trial_stream_pins.rst
r16,3,mutant survivor 18 (model search),,,,,,,,,,r16_mutant_arithmetic.rst
r17,3,trial to route: divider box,,,33.6,0,9.3,0,0,14960,52.6,r17_trial_divider_box.rst
r18,3,signoff (clean checkout; lock copy not found),102414,89008,44.7,0,7.7,0,0,14974,52.9,r18_clean_signoff_hold.rst
r19,3,signoff (clean checkout),102793,89008,44.5,0,9.8,0,0,15001,53.0,r19_release_1_1.rst
r19r,3,signoff --release (clean checkout),102793,89008,44.5,0,9.8,0,0,15001,53.0,r19_release_1_1.rst
r20,3,synthesis: area study,76468,76348,0,0,,,,21686,,r20_area_study.rst
r21,3,trial to ECO and sign-off timing,94113,76340,33.2,0,10.5,0,0,13988,53.7,r21_gated_layout.rst
r22,3,signoff (clean checkout; pending keys unread),94113,76340,33.2,0,10.5,0,0,13988,53.7,r22_release_1_2.rst
r23,3,signoff command on the build of r22,94113,76340,33.2,0,10.5,0,0,13988,53.7,r22_release_1_2.rst
r23r,3,signoff --release (build of r22),94113,76340,33.2,0,10.5,0,0,13988,53.7,r22_release_1_2.rst
r24,3,synthesis: area study and gate trials,75662,75536,1,0,,,,21593,,r24_area_study.rst
r25a,3,trial to ECO (outline from placed area; router's timing),,,27.1,0,15.6,0,0,,55.9,r25_pyramid_gates_layout.rst
r25b,3,trial to final and views (router's timing),93261,75528,25.6,0,14.1,0,0,13905,54.2,r25_pyramid_gates_layout.rst
r26,3,signoff (clean checkout),93261,75528,34.8,0,12.2,0,0,13905,54.2,r26_release_1_3.rst
r26r,3,signoff --release (build of r26),93261,75528,34.8,0,12.2,0,0,13905,54.2,r26_release_1_3.rst
r27a,4,synthesis,94575,94431,,,,,,,,r27_four_lane_layout.rst
r27b,4,placement to final and views (router's timing),117349,94431,19.6,0,13.3,0,0,17479,53.4,r27_four_lane_layout.rst
r27d,4,signoff subset (layout checks and timing),117349,94431,26.8,0,12.4,0,0,17479,53.4,r27_four_lane_layout.rst
r28,4,signoff (clean checkout),117349,94421,26.8,0,12.4,0,0,17479,54.0,r28_ofe4_signoff.rst
r29,3,signoff (clean checkout, configuration ofe),93261,75528,34.8,0,12.2,0,0,13905,54.2,r29_ofe_signoff.rst
r28r,4,signoff --release (build of r28),117349,94421,26.8,0,12.4,0,0,17479,54.0,r28_ofe4_signoff.rst
r29r,3,signoff --release (build of r29),93261,75528,34.8,0,12.2,0,0,13905,54.2,r29_ofe_signoff.rst
r30,4,trace of SRAM input hold after the tree (placed database of r28),,,,,,,,,,r30_sram_hold_trace.rst
r31,3 and 4,hold residual of each stage's timer against sign-off (release 2.0 layouts),,,,,,,,,,r31_hold_residual.rst
r32,4,trials k1 to k8 of the hold recovery flow (k8 figures on the ECO's timer),107232,94421,41.7,0,12.0,0,0,16687,52.7,r32_hold_recovery_layouts.rst
r33,4,signoff (clean checkout, configuration ofe4),107232,94421,41.9,0,12.0,0,0,16687,52.7,r33_ofe4_signoff.rst
r34,3,signoff (clean checkout, configuration ofe),86864,75528,40.0,0,12.0,0,0,13444,53.2,r34_ofe_signoff.rst
r35,3 and 4,trace of the core clock latency and layouts with the common trunk fix (without spares),,,,,,,,,,r35_clock_latency_trace.rst
r36,3 and 4,layouts without and with spare cells (trial; ofe with spares),88377,75528,39.7,0,12.1,0,0,13510,53.4,r36_spare_layouts.rst
r37,4,signoff (clean checkout, configuration ofe4),107494,94421,40.1,0,11.4,0,0,16691,52.7,r37_ofe4_signoff.rst
r38,3,signoff (clean checkout, configuration ofe),88377,75528,39.7,0,12.1,0,0,13510,53.4,r38_ofe_signoff.rst
r37r,4,signoff --release (build of r37),107494,94421,40.1,0,11.4,0,0,16691,52.7,r37_ofe4_signoff.rst
r38r,3,signoff --release (build of r38),88377,75528,39.7,0,12.1,0,0,13510,53.4,r38_ofe_signoff.rst
r39,3 and 4,metal revision 1 trials (route passes and equivalence reference),,,40.1,0,11.4,,0,,,r39_metal_revision_trials.rst
r40,4,signoff of metal revision 1 (configuration ofe4_eco1),107494,94478,40.1,0,11.4,0,0,16691,52.7,r40_ofe4_eco1_signoff.rst
r41,3,signoff of metal revision 1 (configuration ofe_eco1),88377,75579,39.7,0,12.1,0,0,13510,53.4,r41_ofe_eco1_signoff.rst
r42,4,signoff of base and metal revision 1 (clean checkout; configurations ofe4 and ofe4_eco1),107494,94478,40.1,0,11.4,0,0,16691,52.7,r42_ofe4_release_2_3.rst
r43,3,signoff of base and metal revision 1 (clean checkout; configurations ofe and ofe_eco1),88377,75579,39.7,0,12.1,0,0,13510,53.4,r43_ofe_release_2_3.rst
r42r,4,signoff --release of metal revision 1 (build of r42; configuration ofe4_eco1),107494,94478,40.1,0,11.4,0,0,16691,52.7,r42_ofe4_release_2_3.rst
r43r,3,signoff --release of metal revision 1 (build of r43; configuration ofe_eco1),88377,75579,39.7,0,12.1,0,0,13510,53.4,r43_ofe_release_2_3.rst
r44,4,signoff of a new layout of base and metal revision 1 (clean checkout; configurations ofe4 and ofe4_eco1); port skew goal failed,106063,93719,40.4,0,11.7,0,0,16587,52.6,r44_ofe4_release_2_4.rst
r45,3,signoff of a new layout of base and metal revision 1 (clean checkout; configurations ofe and ofe_eco1),87137,75054,41.2,0,12.0,0,0,13480,53.3,r45_ofe_release_2_4.rst
r46,4,signoff --release of base and metal revision 1 (layout of r44 on commit aa4004f; configurations ofe4 and ofe4_eco1),106063,93719,40.4,0,11.7,0,0,16587,52.6,r46_ofe4_release_run.rst
