run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
01,a31553e,place,-6.6,-12.3,,,,18938,55725,first full-size placement on the planned floorplan; ideal clocks; hold and routing not yet judged
