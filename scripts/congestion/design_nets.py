# openroad -python design_nets.py DB NETS OUT_NETS OUT_BOXES
# For each listed net, the registers, macro pins and ports that it reaches
# through combinational and buffer cells; and the outlines of the macros
# and placement regions.
import json
import re
import sys

import odb

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
generic = re.compile(r'^(_\d+_|net\d+|rebuffer\d+|split\d+|wire\d+|max_cap\d+|max_length\d+|load_slew\d+|'
                     r'fanout\d+|hold\d+|input\d+|output\d+|repeater\d+|clkbuf.*|clkload.*|place\d+|ANTENNA.*)$')


def is_register(inst):
    master = inst.getMaster()
    return master.isBlock() or any(mterm.getSigType() == 'CLOCK' or mterm.getName() == 'CLK'
                                   for mterm in master.getMTerms())


def anchors(net, depth=6):
    seen = set()
    found = set()
    frontier = [net]
    for _ in range(depth):
        following = []
        for current in frontier:
            if current.getName() in seen:
                continue
            seen.add(current.getName())
            for bterm in current.getBTerms():
                found.add('PORT:' + bterm.getName())
            for iterm in current.getITerms():
                inst = iterm.getInst()
                if is_register(inst) or not generic.match(inst.getName()):
                    if inst.getMaster().isBlock():
                        found.add(inst.getName() + '/' + iterm.getMTerm().getName())
                    else:
                        found.add(inst.getName())
                    continue
                for other in inst.getITerms():
                    other_net = other.getNet()
                    if other_net and other_net.getSigType() not in ('POWER', 'GROUND'):
                        following.append(other_net)
        frontier = following
        if found:
            break
    return found


with open(sys.argv[3], 'w') as out:
    for line in open(sys.argv[2]):
        name = line.strip()
        if not name:
            continue
        net = block.findNet(name)
        if net is None:
            net = block.findNet(name.replace('[', '\\[').replace(']', '\\]'))
        if net is None:
            raise SystemExit(f'design_nets: net {name} is not in the database')
        out.write(f"{name}\t{net.getSigType()}\t{' '.join(sorted(anchors(net)))}\n")

die = block.getDieArea()
boxes = {'die': [die.xMin() / dbu, die.yMin() / dbu, die.xMax() / dbu, die.yMax() / dbu], 'macros': [], 'regions': []}
for inst in block.getInsts():
    if inst.getMaster().isBlock():
        box = inst.getBBox()
        boxes['macros'].append([inst.getName(), box.xMin() / dbu, box.yMin() / dbu, box.xMax() / dbu, box.yMax() / dbu])
for region in block.getRegions():
    for box in region.getBoundaries():
        boxes['regions'].append([region.getName(), box.xMin() / dbu, box.yMin() / dbu,
                                 box.xMax() / dbu, box.yMax() / dbu])
with open(sys.argv[4], 'w') as out:
    json.dump(boxes, out)
