# Hold slack lost per endpoint class between two lists written by scripts/hold_loss.tcl:
# python3 scripts/hold_classes.py CLOCK_TREE_LIST ROUTED_LIST
import re,collections,statistics,sys
def load(f):
    d={}
    for l in open(f):
        p,s=l.split(); d[p]=float(s)
    return d
c=load(sys.argv[1]); r=load(sys.argv[2])
print('endpoints under 40 ps: clock-tree stage',len(c),', routed',len(r))
print('worst: clock-tree stage %.1f, routed %.1f' % (min(c.values()),min(r.values())))
def cls(p):
    if 'u_macro' in p: return 'RAM inputs'
    if 'pick' in p: return 'router pick flags'
    if 'scan_lockup' in p: return 'lockup latches'
    if p.endswith('/SI'): return 'scan inputs (SI)'
    parts=p.split('.')
    return '.'.join(parts[:2]) if p.startswith('u_front.g_lane') or p.startswith('u_back.g_bank') else parts[0]
loss=collections.defaultdict(list); worst=collections.defaultdict(lambda:1e9)
for p,s in r.items():
    if s>15 or p not in c: continue
    k=cls(p); loss[k].append(c[p]-s); worst[k]=min(worst[k],s)
print('%-28s %6s %10s %8s %8s %8s' % ('class (routed slack < 15 ps)','count','worst ps','loss p50','p90','max'))
for k,v in sorted(loss.items(), key=lambda kv:-len(kv[1])):
    v=sorted(v)
    print('%-28s %6d %10.1f %8.1f %8.1f %8.1f' % (k,len(v),worst[k],statistics.median(v),v[int(0.9*(len(v)-1))],v[-1]))
