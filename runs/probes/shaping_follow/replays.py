# replays.py DIR: the replay line (earlier traffic and pattern) of every failing pattern in a sweep folder
import sys,re,glob
for f in sorted(glob.glob(sys.argv[1]+'/s*.log')):
    pre=None
    for line in open(f):
        if line.startswith('prelude replay:'): pre=line.split(':',1)[1].strip()
        m=re.match(r'^prelude drained after \d+ cycles: (\+pre_shift=\d+)',line)
        if m and pre: pre=re.sub(r'\+pre_shift=\d+',m.group(1),pre)
        m=re.match(r'^workload pattern \d+ FAIL: .*idle (\d+)/(\d+).*replay (\+.*)$',line)
        if m: print(m.group(1),m.group(2),pre,m.group(3).strip())
