# Summary of an end_trace.sv log: per end, the requests turned away, the idle cop_req cycles and
# the cycles a waiting response was not inserted, from the cycle given on (default 0).
# Usage: python3 end_trace.py LOG [FIRST_CYCLE]
import sys,re
rows=[]
for l in open(sys.argv[1]):
    if not l.startswith('QT '): continue
    f=l.split()
    c=int(f[1])
    def side(o):
        q=int(f[o][1:]); a=f[o+1][1:]; t=f[o+2][1:]; v=int(f[o+3][1:]); rq=int(f[o+4][2:]); of=f[o+5][1:]; ins=f[o+6][1:]
        return dict(q=q,a=a,t=t,v=v,rq=rq,o=of,i=ins)
    rows.append((c,side(3),side(12)))
lo=int(sys.argv[2]) if len(sys.argv)>2 else 0
for name,k in (('W',1),('E',2)):
    ref=[r[0] for r in rows if r[k]['a']!=r[k]['t'] and r[0]>=lo]
    idle=[r[0] for r in rows if r[k]['v']==0 and r[0]>=lo]
    rwait=[r[0] for r in rows if (r[k]['o']!=r[k]['i']) and r[0]>=lo]
    print(name,'refusals',len(ref),ref[:15]); print(name,'idles',len(idle),idle[:15]); print(name,'rsp waits',len(rwait),rwait[:15])
