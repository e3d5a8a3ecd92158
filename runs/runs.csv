run,record,stage,lanes,cells,wns_ns,tns_ns,hold_wns_ns,overflow,drc,core_area_um2,design_area_um2,utilization_pct,slvt_pct
placement-trial,runs/placement-trial.rst,detailed placement,32,45190,0.0112,0,-0.0105,0.0985,not routed,22671.8,12953,57,9.2
