# TRIAL: KEPT WIRES AS FIXED SHAPES, FOR ONE ROUND OF THE ECO'S INCREMENTAL ROUTE
# (flow/eco_trial/incremental.tcl)
# The detailed router re-routes every regular net that it finds in a routing window, even
# where only a few nets changed, and it cannot route a regular net whose guides are gone
# (runs/eco-4.rst). A special net it leaves alone, and it reads that net's special wires as
# fixed shapes to keep clear of. This script copies the shapes of each routed signal net
# (wire segments and vias, as OpenDB's path iterator gives them) onto a special wire of the
# same net; flow/eco_trial/route_round.tcl then marks those nets special for the router, and
# removes the special wires and restores the nets' own wires after it.
# With a DRC report of the previous round, the wires of every net that the report names are
# removed first, so that this round routes those nets again.
#   argv[1]  the database (read)
#   argv[2]  the database written
#   argv[3]  optional: the previous round's DRC report
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

sys.path.append(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
from wire_shapes import wire_shapes

tech = Tech()
design = Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
started = time.time()

named = set()
if len(sys.argv) > 3:
    with open(sys.argv[3]) as report:
        for line in report:
            match = re.match(r"\s*srcs:(.*)", line)
            if match:
                named.update(src[4:] for src in match.group(1).split() if src.startswith("net:"))
removed = 0
for name in sorted(named):
    net = block.findNet(name)
    if net is None or net.isSpecial():
        continue
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
        removed += 1
if len(sys.argv) > 3:
    print(f"ECO keep: wires removed from {removed} of the {len(named)} nets that the report names")

def open_net(net):
    pins = len(net.getITerms()) + len(net.getBTerms())
    return not net.isSpecial() and net.getWire() is None and pins >= 2


to_route = sum(1 for net in block.getNets() if open_net(net))
if to_route == 0:
    print("ECO keep: every signal net has a wire, nothing to route")
    design.writeDb(sys.argv[2])
    sys.exit(0)

nets = segments = vias = 0
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    if len(net.getSWires()) > 0:
        sys.exit(f"ECO keep: signal net {net.getName()} already has special wires")
    swire = odb.dbSWire.create(net, "ROUTED")
    for shape in wire_shapes(net.getWire()):
        rect = shape.shape
        if rect.isVia():
            via = rect.getTechVia() or rect.getVia()
            odb.dbSBox.create(swire, via, shape.point.x(), shape.point.y(), "NONE")
            vias += 1
        else:
            odb.dbSBox.create(swire, rect.getTechLayer(), rect.xMin(), rect.yMin(),
                              rect.xMax(), rect.yMax(), "NONE")
            segments += 1
    nets += 1
if nets == 0:
    sys.exit("ECO keep: no routed signal net in " + sys.argv[1])
print(f"ECO keep: {nets} routed nets, {segments} wire segments and {vias} vias copied to special wires, "
      f"{time.time() - started:.0f} s")
design.writeDb(sys.argv[2])
