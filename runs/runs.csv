run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,note
001-first-placement,detail_place,0.56,0.00,-0.67,n/a,n/a,712179,ideal clocks; worst path us_txd[7] from a transmit flop far from its pad
002-divider-clock,early sign-off,n/a,n/a,n/a,n/a,n/a,n/a,timer did not finish in 15 min with the divider flop's clock pin as source; 75 s after the fix
003-rst-n-crossing,synth,-1.03,n/a,n/a,n/a,n/a,n/a,synthesis estimate; rst_n through the SPI clear arcs into ring_clk flops; +0.16 after the fix
004-port-registers,detail_place,1.06,0.00,-0.66,n/a,n/a,706796,ideal clocks; ring port registers held at their pads
005-output-registers,detail_place,1.34,0.00,-0.66,n/a,n/a,703437,ideal clocks; every output register held at its pad; setup repair
006-tree-trial,trial tree,1.27,0.00,-2.62,n/a,n/a,n/a,scratch session; propagated clocks; latency 1.82-2.53 ns; no repair
007-spare-reach,detail_place,1.34,0.00,-0.66,n/a,n/a,708627,spares planned for 140 um; 146 groups; farthest row point 141.2 um
