stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
synth,banks8,0200052,0.025,0.000,,,,12297,81912,"chosen; RVT LVT SLVT; inferred clock gates; SLVT 7.4%; ideal clocks, no wires; hold not judged; RTL working tree"
synth,banks4,0200052,0.005,0.000,,,,7032,45101,"BANKS 4; same settings; SLVT 6.8%; ideal clocks, no wires; RTL working tree"
synth,banks8_no_gating,0200052,-0.011,-0.039,,,,12683,86454,"BANKS 8 without inferred clock gates; ideal clocks, no wires; RTL working tree"
synth,banks8_rvt_lvt,0200052,-0.031,-0.486,,,,12589,84001,"BANKS 8 without SLVT; ideal clocks, no wires; RTL working tree"
place,first_full,ef1a71f,-0.058,-0.352,,,,15728,93663,"placed, before repair; worst path ACK queue head to the arbiter's quad register"
place,repaired,ef1a71f,0.023,0.000,,,,,,"placed after setup repair"
cts,first_full,ef1a71f,0.020,0.000,0.015,,,,,"core_clk tree skew 22 ps by the builder; shift hold repaired"
route,first_full,ef1a71f,0.021,0.000,0.017,18,0,,,"global-route estimate; 18 gcell edges over adjusted capacity with free tracks; detailed route 0 violations"
final,first_full_ss,ef1a71f,0.024,0.000,0.017,,0,,,"SS, extracted, functional mode"
final,first_full_ff,ef1a71f,0.187,0.000,0.001,,0,,,"FF, extracted, functional mode; hold 1 ps"
eco,second,68f70a1,0.026,0.000,0.018,,0,,,"ECO on extracted wires; 0 router violations after the ECO"
eco,third_slow,b36dd52,0.039,0.000,0.017,,0,,,"ECO at SS on extracted wires; scan-enable slew repaired at global route"
eco,third_fast,b36dd52,0.195,0.000,0.006,,0,,,"ECO hold pass at FF"
signoff,full3,b36dd52,0.049,0.000,0.003,,0,,,"sign-off slack: setup +49 ps, hold +2.95 ps (FF); IR 1.16% per rail; DRC and LVS pass"
signoff,full4,74e1e39,0.049,0.000,0.003,,0,17112,93639,"layout of b36dd52 rebuilt; separate checkout, so the lock was not compared; every other check passed, constraint checks included"
synth,review_fix,c6101a7,-0.004,,,,,,95666,"OPEN checked against the stored pointer; 23761 registers; slack is the synthesis estimate of the layout"
place,review_fix,664abf8,0.031,0.000,,,,15942,,"placed after setup repair"
cts,review_fix,664abf8,0.008,0.000,0.016,,,,,"core_clk tree skew 30 ps by the builder; shift hold repaired"
route,review_fix,664abf8,0.021,0.000,0.016,,0,,,"detailed route 0 violations"
eco,review_fix_slow,664abf8,0.026,0.000,0.017,,0,,,"ECO at SS on extracted wires"
eco,review_fix_both,664abf8,0.026,0.000,0.006,,0,,,"ECO with SS and FF loaded together; slack is the worst over both corners, hold at FF"
final,review_fix_ss,664abf8,0.026,0.000,0.025,,0,17164,,"SS, extracted, functional mode"
signoff,full5,664abf8,0.029,0.000,0.007,,0,17164,95642,"SIGNOFF PASS; lock compared; IR 1.07%; clock skew 36.5 ps, port skew 11.6 ps; figures recorded"
synth,margin,15fc602,0.000,,,,,,92607,"registered root-gate enables; SRAM slow views; slack is the synthesis estimate of the layout"
place,margin,15fc602,0.024,0.000,,,,15765,,"frozen outline 332.316 x 222.48 um; 35 centred bumps; utilization 56.7%"
cts,margin,15fc602,0.022,0.000,0.015,,,,,"core_clk skew 23.0 ps SS, 16.5 ps FF (make skew-report on the final layout)"
route,margin,15fc602,0.019,0.000,0.017,21,0,,,"global route overflow 21 (as on 664abf8); detailed route 0 violations"
eco,margin_both,15fc602,0.035,0.000,0.010,,0,,,"ECO with SS and FF loaded together, FF hold margin 10 ps"
signoff,check8,15fc602,0.040,0.000,0.007,,,,,"signoff --only slack,corners,power,ir; IR 0.74% at virus power (193.35 mW); not a whole sign-off"
eco,trial_cts20,50e5fb7,0.017,0.000,0.008,27,0,,,"trial: clock cluster diameter 20 um; IR 0.72% / 0.67%; not kept, gives back 18.6 ps of setup"
eco,trial_padding,50e5fb7,0.029,0.000,0.008,18,0,,,"trial: two sites of padding on every tree buffer; IR 0.77% / 0.72%; not kept"
eco,trial_root12,15fc602,0.039,0.000,0.011,20,0,,,"trial: BUFx12f root for every tree; IR 0.74% / 0.73%, virus power 198.2 mW; not kept"
signoff,release,b743c9e,0.039,0.000,0.010,,0,17371,92583,"release: make signoff from a clean checkout; SIGNOFF PASS, lock compared; IR 0.79% at 197.33 mW; clock skew 23.3 ps, port skew 11.1 ps; own checks 10 of 10; figures recorded"
eco,ir_T1,6fc3444,,,,,,,,"IR ECO trial on the release layout, uncommitted settings: the four spine strap windows only, at global route; signoff --only ir: VDD 4.57 / VSS 5.37 mV; figures as noted then, folder not kept"
eco,ir_T4,6fc3444,,,,,,,,"IR ECO trial, uncommitted settings: T1, the VSS piece at bank 2's north edge and buffer moves, at global route; signoff --only ir: VDD 4.57 / VSS 4.40 mV; figures as noted then, folder not kept"
eco,ir_T5,4af798e,0.032,0.000,0.029,19,0,,,"IR ECO as committed (T4 and the move of clkbuf_2_1_0__026096_), routed; the stage's own final timing at SS; signoff --only frozen,ir (eco_fi): frozen 8 of 8, VDD 4.59 / VSS 4.40 mV"
eco,ir_T6,4af798e,0.039,0.000,0.009,,0,,,"IR ECO trial: the committed straps and VSS piece with no cell moved (uncommitted override of eco_moves), routed; signoff --only slack,ir (t6): setup +38.974 ps, hold +8.997 ps on rx_data[78], VDD 4.56 / VSS 4.40 mV; not kept"
signoff,release_rebuild,4af798e,0.039,0.000,0.010,25,0,17371,92583,"make signoff from a clean checkout of 4af798e, release 1.0's layout rebuilt with the same checksums: SIGNOFF PASS, lock compared, figures as release 1.0; own checks 10 of 10"
signoff,eco,4af798e,0.039,0.000,0.010,19,0,17371,92583,"same run, the IR ECO's layout: SIGNOFF FAIL on goals alone (setup 0.038897 < 0.038974, hold 0.009992 < 0.01015), 28 checks passed; IR 4.59 / 4.40 mV, 197.40 mW, clock skew 32.8 ps; own checks 11 of 11; not signed off"
eco,ir_T8,working tree,0.039,0.000,0.010,,0,,,"IR ECO trial: straps kept clear of every signal route (M6 clearance 0.12 um), no cell moved; 0 nets rerouted; signoff --only slack,ir: setup +38.974, hold +10.150 ps; ir refused (VDD is not in one piece: pieces whose cuts were left out); not kept"
eco,ir_T10,working tree,0.039,0.000,0.010,,0,,,"IR ECO trial: T8 with M5 columns searched and pieces joined by cuts; 0 nets rerouted; signoff --only grid,ir and --only slack: grid 7 of 7, setup +38.974, hold +10.150 ps, VDD 5.49 / VSS 5.38 mV; not kept"
eco,ir_T11,working tree,,,,,0,,,"IR ECO trial: T10 with M5 columns at a quarter of the pitch; 0 nets rerouted; signoff --only grid,ir: VDD 5.47 / VSS 5.38 mV; not kept"
eco,ir_T12,working tree,0.039,0.000,0.009,,0,,,"IR ECO trial: spine windows free, receive strip and VSS piece keep the timing nets; 2,154 nets rerouted; signoff --only slack,ir: setup +38.974, hold +9.371 ps on rx_data[78], VDD 4.56 / VSS 5.37 mV; not kept"
eco,ir_T14,working tree,0.039,0.000,0.009,,0,,,"IR ECO trial: spine windows and piece keep clock and scan data nets, receive strip the timing nets; signoff --only slack,ir: setup +38.974, hold +9.325 ps on rx_data[78], VDD 4.56 / VSS 4.87 mV; not kept"
eco,ir_T15,working tree,0.039,0.000,0.010,,0,,,"IR ECO trial: T14 with a 0.5 um halo around clock wires; signoff --only slack: setup +38.974, hold +10.127 ps on the snoop scan shift path; ir not run; not kept"
eco,ir_T16,working tree,0.039,0.000,0.010,,0,,,"IR ECO trial: T15 with quarter-pitch columns in the receive strip; signoff --only slack,ir,frozen: frozen 9 of 9, setup +38.974, hold +10.127 ps, VDD 5.17 / VSS 5.36 mV; not kept"
eco,ir_T17,working tree,0.039,0.000,0.010,,0,,,"IR ECO trial: every window keeps clock and scan data nets, halo on M4 to M7; signoff --only slack,ir: setup +38.974, hold +10.128 ps, VDD 5.12 / VSS 4.56 mV; not kept"
eco,ir_T18,64e3813,0.039,0.000,0.010,19,0,,,"IR ECO committed at 64e3813, replaced by T20: T17 without the halo around the arbiter tree; 1,361 nets rerouted, 0 router violations; signoff --only slack,ir: setup +38.974, hold +10.128 ps, VDD 4.75 / VSS 4.56 mV; make eco-own 10 of 11 (eco-ir-aim fails on VDD)"
eco,ir_T19a,working tree,0.039,0.000,0.010,,0,,,"IR ECO trial: T18 with a halo of 0.25 um; signoff --only slack,ir: setup +38.974, hold +10.128 ps, VDD 4.68 / VSS 5.34 mV; not kept"
signoff,eco_T18,64e3813,0.039,0.000,0.010,19,0,17371,92583,"make eco-signoff in a clean clone of 64e3813 (T18): SIGNOFF PASS oldmeldrum_ack_eco, 29 checks, goals 8 of 8; 197.37 mW; own checks: eco-ir-aim fails on VDD (4.75 mV)"
eco,ir_T20,5da3b60,0.039,0.000,0.010,19,0,,,"IR ECO as committed: T18 with one VDD M5 piece over clkbuf_2_0__f__026090_ (x = 178.628 um, 10 stacks); 1,367 nets rerouted, 0 router violations; signoff --only ir,slack: setup +38.974, hold +10.128 ps, VDD 4.59 / VSS 4.56 mV, aim met on both rails"
signoff,rel13,96c57fc,0.039,0.000,0.010,25,0,17371,92583,"make signoff from a clean checkout of 96c57fc: release layout SIGNOFF PASS, 28 checks, own checks 10 of 10; ECO sign-off killed for want of memory (a trial sign-off beside it); no ECO result"
signoff,rel14,c96f8dd,0.039,0.000,0.010,25,0,17371,92583,"make signoff from a clean checkout of c96f8dd: release layout SIGNOFF PASS, 28 checks, own checks 10 of 10, GDS 7e61dc73 as rel13; build machine shut down during the ECO sign-off; no ECO result"
signoff,release11,c96f8dd,0.039,0.000,0.010,25,0,17371,92583,"release 1.1: make signoff from a clean checkout of c96f8dd, 8,743 s: release layout SIGNOFF PASS, 28 checks, figures of release 1.0, own checks 10 of 10"
signoff,release11_eco,c96f8dd,0.039,0.000,0.010,19,0,17371,92583,"release 1.1, same run, the ECO's layout: SIGNOFF PASS oldmeldrum_ack_eco, 29 checks, frozen 9 of 9, goals 8 of 8; setup +38.974, hold +10.128 ps; IR 4.59 / 4.56 mV; 197.37 mW; port skew 11.8 ps; own checks 11 of 11, drop aim met"
signoff,release12,9135147,0.039,0.000,0.010,19,0,17379,90869,"release 1.2: make signoff SIGNOFF_LEVELS=quickack from a clean checkout of 9135147, 4,966 s: views of releases 1.0 and 1.1 rebuilt with their checksums; SIGNOFF PASS oldmeldrum_ack_quickack, 29 checks, frozen 8 of 8, goals 10 of 10; setup +39.002, hold +10.179 ps; IR 4.59 / 4.56 mV; 197.4 mW; own checks 13 of 13; cells counted on the patched synthesis"
signoff,release20,9630b67,0.042,0.000,0.011,4,0,17476,91150,"release 2.0: make signoff from a clean checkout of 9630b67, 5,479 s: SIGNOFF FAIL oldmeldrum_ack, 27 of 28 checks passed, equiv undecided on 13 spare flops behind small inferred clock gates; goals 10 of 10; setup +41.686, hold +10.904 ps; IR 3.73 / 3.44 mV; 195.88 mW; own checks 15 of 15; releases 1.0 to 1.2 rebuilt with their six checksums"
signoff,release20_fix,12bf29a,0.042,0.000,0.011,5,,,,"signoff run --only equiv,slack on the layout of 12bf29a (spare flops on clock nets of 64 flops or more), working folder: equiv 6 of 6, slack 36 of 36, setup +41.770, hold +10.854 ps; whole sign-off not run"
signoff,r21_trial1,9ce2cfa,0.030,0.000,0.011,,,,,"release 2.1 closure: first layout with the two bank fixes, working folder; signoff run --only slack,equiv,goals: equiv 6 of 6, slack 36 of 36, setup +29.66 ps under the goal on rx_valid to u_rx.skid_data; flow final stage +36.00"
signoff,r21_trial2,5a77532,0.037,0.000,0.011,,,,,"ECO extracts and reads the constraints again, final stage reads them again after its SPEF, working tree; signoff --only slack,equiv,routing: setup +37.30 ps; flow final +34.43"
signoff,r21_trial3,797fa48,0.038,0.000,0.011,,,,,"as r21_trial2 with the extracted repair aimed at 37 ps, working tree; signoff --only slack: setup +38.197 ps on the rx_valid enable of u_rx's clock gate; flow final +37.17"
flow,r21_trial4,797fa48,0.035,0.000,0.011,,,,,"as r21_trial2 with the aim at 40 ps, working tree: flow final +34.83 ps on the same enable path, worse than 37; sign-off stopped"
signoff,r21_tA,797fa48,0.041,0.000,0.011,,,,,"as r21_trial3 with the port buffers sized, not removed, by the ECO (rx_valid's BUFx3 to BUFx6f, 537 kept), worktree; signoff --only slack: setup +41.36, hold +10.78 ps; chosen"
signoff,r21_tB,797fa48,0.043,0.000,0.011,,,,,"as r21_tA with the aim at 38 ps, worktree; signoff --only slack: setup +42.78, hold +10.778 ps"
signoff,release21,c22b822,0.041,0.000,0.011,11,0,17553,91662,"release 2.1: make signoff from a clean checkout of c22b822, 4,989 s: SIGNOFF PASS oldmeldrum_ack, 28 checks, goals 10 of 10; setup +41.36, hold +10.78 ps; IR 4.13 / 3.48 mV; 196.61 mW; port skew 10.0 ps; own checks 15 of 15; releases 1.0 to 1.2 rebuilt with their six checksums; GDS 8f0b02ce, netlist f38a0835"
