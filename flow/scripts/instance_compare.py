import argparse
import collections
import re
import statistics
import sys

import odb

FILL = re.compile(r'^sg13g2_(fill|decap)_')
KINDS = ['added', 'removed', 'master', 'moved', 'orientation']


def load(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        sys.exit(f'instance_compare: cannot read {path}')
    block = db.getChip().getBlock()
    units = block.getDbUnitsPerMicron()
    cells = {}
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if FILL.match(master):
            continue
        x, y = inst.getLocation()
        cells[inst.getName()] = (master, x / units, y / units, inst.getOrient())
    nets = {}
    for net in block.getNets():
        if net.getSigType() in ('POWER', 'GROUND'):
            continue
        pins = frozenset((term.getInst().getName(), term.getMTerm().getName()) for term in net.getITerms())
        ports = frozenset(term.getName() for term in net.getBTerms())
        wire = net.getWire()
        nets[net.getName()] = (pins | ports, wire.getLength() if wire else 0)
    return block.getName(), cells, nets


def name(text):
    return text.replace('\\', '')


parser = argparse.ArgumentParser()
parser.add_argument('--old', required=True)
parser.add_argument('--new', required=True)
parser.add_argument('--list', help='TSV of every changed instance')
args = parser.parse_args()

old_top, old, old_nets = load(args.old)
new_top, new, new_nets = load(args.new)
if not old or not new:
    sys.exit('instance_compare: a database has no instances besides fill')

# INSTANCES
changes = []
for inst in sorted(old.keys() - new.keys()):
    changes.append(('removed', inst, old[inst][0], '', 0.0))
for inst in sorted(new.keys() - old.keys()):
    changes.append(('added', inst, '', new[inst][0], 0.0))
for inst in sorted(old.keys() & new.keys()):
    before, after = old[inst], new[inst]
    distance = abs(after[1] - before[1]) + abs(after[2] - before[2])
    if before[0] != after[0]:
        changes.append(('master', inst, before[0], after[0], distance))
    if distance:
        changes.append(('moved', inst, before[0], after[0], distance))
    if before[3] != after[3]:
        changes.append(('orientation', inst, before[0], after[0], distance))

# NETS
rewired = sorted(net for net in old_nets.keys() & new_nets.keys() if old_nets[net][0] != new_nets[net][0])
rerouted = sorted(net for net in old_nets.keys() & new_nets.keys() if old_nets[net][1] != new_nets[net][1])
nets_added = len(new_nets.keys() - old_nets.keys())
nets_removed = len(old_nets.keys() - new_nets.keys())

# SUMMARY
print(f'OLD {args.old} ({old_top}, {len(old)} instances without fill)')
print(f'NEW {args.new} ({new_top}, {len(new)} instances without fill)')
counts = collections.Counter(kind for kind, *_ in changes)
for kind in KINDS:
    print(f'KIND {kind} {counts[kind]}')
print(f'CHANGED {len({inst for _, inst, *_ in changes})}')
distances = [distance for kind, *_, distance in changes if kind == 'moved']
if distances:
    print(f'MOVED median {statistics.median(distances):.2f} um, largest {max(distances):.2f} um (x plus y)')
for kind in KINDS:
    masters = collections.Counter(f'{before} -> {after}' if kind == 'master' else before or after
                                  for what, _, before, after, _ in changes if what == kind)
    for master, count in masters.most_common(12):
        print(f'MASTER {kind} {master} {count}')
print(f'NETS added {nets_added} removed {nets_removed} with other connections {len(rewired)} with other wiring {len(rerouted)}')
for net in rewired[:10]:
    print(f'REWIRED {name(net)}')

if args.list:
    with open(args.list, 'w') as table:
        table.write('change\tinstance\told_master\tnew_master\tdistance_um\n')
        for kind, inst, before, after, distance in changes:
            table.write(f'{kind}\t{name(inst)}\t{before}\t{after}\t{distance:.3f}\n')
