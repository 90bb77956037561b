# Probe run by hand on station run 24 (runs/rsf_station_slew_stage.rst); not part of the flow
import re,sys,collections
import numpy as np
deff, spef = sys.argv[1], sys.argv[2]
txt = open(deff).read()
dbu=int(re.search(r'UNITS DISTANCE MICRONS (\d+)', txt).group(1))
i = txt.index('\nNETS '); j = txt.index('END NETS', i)
lens = {}
for stmt in txt[i:j].split(';'):
    stmt = stmt.strip()
    if not stmt.startswith('-'): continue
    name = stmt.split()[1].replace('\\','')
    d = collections.Counter()
    for seg in re.split(r'(?:ROUTED|NEW)\s+', stmt)[1:]:
        lay = seg.split()[0]
        pts = re.findall(r'\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+-?\d+)?\s*\)', seg)
        px=py=None
        for x,y in pts:
            x = px if x=='*' else int(x); y = py if y=='*' else int(y)
            if px is not None: d[lay] += abs(x-px)+abs(y-py)
            px,py=x,y
        for v in re.findall(r'\)\s*(VIA\d\d)', seg): d[v]+=dbu
    lens[name] = d
names = {}
caps = {}; rs=collections.Counter(); cur=None; inres=False
for line in open(spef):
    if line.startswith('*') and re.match(r'\*\d+ ', line) and cur is None:
        k,v = line.split(None,1); names[k]=v.strip().replace('\\',''); continue
    if line.startswith('*D_NET'):
        _,n,c = line.split(); cur = names.get(n,n); caps[cur]=float(c)*1000; inres=False; continue
    if line.startswith('*RES'): inres=True; continue
    if line.startswith('*END'): inres=False; continue
    if inres:
        p=line.split()
        if len(p)>=4: rs[cur]+=float(p[3])
feats = ['M1','M2','M3','M4','M5','VIA12','VIA23','VIA34','VIA45']
rows=[]
miss=0
for n,c in caps.items():
    d = lens.get(n)
    if d is None: miss+=1; continue
    L = sum(d[l] for l in feats[:5])/dbu
    if L < 3: continue
    rows.append((n,c,rs[n],[d[f]/dbu for f in feats]))
print("spef nets",len(caps),"unmatched",miss,"used",len(rows))
A=np.array([r[3] for r in rows]); C=np.array([r[1] for r in rows]); R=np.array([r[2] for r in rows])
sc,*_=np.linalg.lstsq(A,C,rcond=None); sr,*_=np.linalg.lstsq(A,R,rcond=None)
print("C fit fF per um / per via:", {f:"%.3f"%v for f,v in zip(feats,sc)})
print("R fit ohm per um / per via:", {f:"%.1f"%v for f,v in zip(feats,sr)})
print("lengths um:", {f:"%.0f"%v for f,v in zip(feats,A.sum(0))})
# residual quality
pc=A@sc; print("C fit: total meas %.0f pred %.0f, rel rms %.3f"%(C.sum(),pc.sum(),np.sqrt(np.mean(((pc-C)/C)**2))))
