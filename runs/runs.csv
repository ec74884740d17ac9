stage,run,commit,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,cells,notes
synth,banks8,0200052,0.025,0.000,,,,12297,81912,"chosen; RVT LVT SLVT; inferred clock gates; SLVT 7.4%; ideal clocks, no wires; hold not judged; RTL working tree"
synth,banks4,0200052,0.005,0.000,,,,7032,45101,"BANKS 4; same settings; SLVT 6.8%; ideal clocks, no wires; RTL working tree"
synth,banks8_no_gating,0200052,-0.011,-0.039,,,,12683,86454,"BANKS 8 without inferred clock gates; ideal clocks, no wires; RTL working tree"
synth,banks8_rvt_lvt,0200052,-0.031,-0.486,,,,12589,84001,"BANKS 8 without SLVT; ideal clocks, no wires; RTL working tree"
