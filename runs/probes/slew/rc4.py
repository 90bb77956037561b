# Probe run by hand on station run 24 (runs/rsf_station_slew_stage.rst); not part of the flow
exec(open('runs/probes/slew/rc2.py').read().split("names = {}")[0])
import collections
h={}
for l in open('build/probes/st_hpwl.txt'):
    n,t,w,p=l.split(); h[n.replace('\\','')]=(t,int(w)/dbu,int(p))
rows=[]
for n,(t,w,p) in h.items():
    d=lens.get(n)
    if not d or w<1: continue
    L=sum(d[l] for l in ['M1','M2','M3','M4','M5'])/dbu
    rows.append((L/w,n,t,w,p,L))
import statistics
for lo,hi in [(2,2),(3,4),(5,10),(11,40),(41,10000)]:
    s=[r for r in rows if lo<=r[4]<=hi and r[2]=='SIGNAL']
    tl=sum(r[5] for r in s); tw=sum(r[3] for r in s)
    print("pins %d-%d: nets %d routed/hpwl total %.2f median %.2f p90 %.2f"%(lo,hi,len(s),tl/tw,statistics.median([r[0] for r in s]),sorted(r[0] for r in s)[9*len(s)//10]))
s=[r for r in rows if r[4]==2 and r[3]>20 and r[2]=='SIGNAL']; s.sort(reverse=True)
print("2-pin nets over 20um: %d, routed/hpwl total %.2f"%(len(s), sum(r[5] for r in s)/sum(r[3] for r in s)))
for r in s[:15]: print("  %.2f %s hpwl %.1f routed %.1f"%(r[0],r[1],r[3],r[5]))
