# Probe run by hand on station run 24 (runs/rsf_station_slew_stage.rst); not part of the flow
from openroad import Design, Tech
import odb
tech = Tech(); design = Design(tech)
design.readDb("build/rsf_station/6_final.odb")
block = design.getBlock()
out = open("build/probes/st_hpwl.txt","w")
for net in block.getNets():
    if net.getSigType() not in ("SIGNAL","CLOCK"): continue
    xs=[];ys=[]
    for it in net.getITerms():
        ok,x,y = it.getAvgXY()
        if ok: xs.append(x); ys.append(y)
    for bt in net.getBTerms():
        bb = bt.getBBox(); xs.append((bb.xMin()+bb.xMax())//2); ys.append((bb.yMin()+bb.yMax())//2)
    if len(xs)<2: continue
    out.write("%s %s %d %d\n"%(net.getName(), net.getSigType(), max(xs)-min(xs)+max(ys)-min(ys), len(xs)))
out.close()
