sim/ecp5/CLKDIVF.v
sim/ecp5/DCCA.v
sim/ecp5/DCSC.v
sim/ecp5/ECLKBRIDGECS.v
sim/ecp5/DELAYF.v
sim/ecp5/DP16KD.v
sim/ecp5/ECLKSYNCB.v
sim/ecp5/EHXPLLL.v
sim/ecp5/IDDRX1F.v
sim/ecp5/IDDRX2F.v
sim/ecp5/ODDRX1F.v
sim/ecp5/ODDRX2F.v
sim/ecp5/OSCG.v
