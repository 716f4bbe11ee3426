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
