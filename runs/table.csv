run,design,stage reached,WNS ps,TNS ps,hold ps,overflow,DRC count,area um2,record
flow-01,prach RTL (DECIM_MULTIPLIERS 8),place,19.4,0.0,-3.3,,not run,36090 (synthesis),runs/flow-01-first-rtl.rst
