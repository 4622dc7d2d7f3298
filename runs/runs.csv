date,level,run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,cell_area_um2,note
2026-12-24,rx_dsp,r1,place_global,-1.604,-142.726,-0.650,,,969251,LANES 6, first placement of the full RTL; LMS write-back path misses
2026-12-24,rx_dsp,r1,place_detail,-1.791,-159.904,-0.639,0,,996227,repair_design only; no global-route overflow
2026-12-24,rx_dsp,r2,place_global,-1.680,-747.193,-0.652,,,961309,"LANES 4, Han-Carlson adders; ideal clocks"
2026-12-24,rx_dsp,r2,place_detail,-0.273,-9.966,-0.648,0,,988402,repair_design and worst-path setup repair; no global-route overflow
2026-12-24,mahlab_rx,r2,place_global,-1.220,-12.717,-1.628,,,106068,partition from r2 by its abstract and slow timing model
2026-12-24,mahlab_rx,r2,place_detail,-1.138,-11.884,-1.630,0,,111087,"only the framer pins miss, against an ideal forwarded clock; internal worst +0.188 ns"
2026-12-24,mahlab_rx,r3,place_global,1.188,0.000,-0.173,,,105985,"framer clocks with the latency of their divider, gates and pad; partition by its slow view without driving cell"
2026-12-24,mahlab_rx,r3,place_detail,1.196,0.000,-0.896,0,,110987,"framer bus +3.230 ns against fr_clk; worst path bist_done at +1.196 ns"
