run,date,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
1,2026-12-22,6790713,placed,55.5,0.0,-4.9,,,,45312,first placement of the full RTL; SLVT 30.4% of cells over the 28% limit
2,2026-12-22,6790713,placed,5.1,0.0,-7.4,,,,47917,repair kept to LVT; SLVT 0.2% and about 50 ps less slack; not kept
3,2026-12-22,d5d307d,placed,14.5,0.0,-8.2,0,,34997,43604,repair in both flavours then SLVT cells with slack back to LVT; SLVT 24.9%; netlist proved equal to the RTL; early sign-off partial with no failure; overflow from a trial global route outside the flow
