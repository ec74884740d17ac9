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
