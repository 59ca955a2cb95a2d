stage,level,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,cells,commit,rtl
synth,dei_chan,0.17,0.00,,,,796050,20478,uncommitted,stub
place,dei_chan,-0.30,-1.94,-0.69,,,886582,26491,uncommitted,stub
synth,dei_top,0.84,0.00,,,,4273016,6497,uncommitted,stub
place,dei_top,-0.01,-0.01,-0.22,,,5954020,12202,uncommitted,stub
