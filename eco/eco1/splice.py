# The touched nets' wiring from the scratch route copied into the edited database, which is
# written as the fill stage's database of the flow variant eco1.
import os
import sys
import odb
from openroad import Design, Tech

work = os.environ["ECO1_DIR"]
touched = open(os.path.join(work, "touched_nets.txt")).read().split()

tech = Tech()
design = Design(tech)
design.readDb(os.path.join(work, "eco1_edit.odb"))
block = design.getBlock()
layers = {layer.getName(): layer for layer in block.getTech().getLayers()}
tech_vias = {via.getName(): via for via in block.getTech().getVias()}

routed_db = odb.dbDatabase.create()
odb.read_db(routed_db, os.path.join(work, "eco1_route.odb"))
routed = routed_db.getChip().getBlock()


# The decoder gives a patch rectangle's corners through output arguments, which the Python
# interface lacks, so they are read from the wire's own operands: a RECT opcode and three
# OPERAND entries after it.
RECT_OPCODE = 0x0E
OPERAND_OPCODE = 0x0B


def patch_rectangles(wire):
    rectangles = []
    for index in range(wire.length()):
        if wire.getOpcode(index) & 0x1F != RECT_OPCODE:
            continue
        if [wire.getOpcode(index + k) & 0x1F for k in (1, 2, 3)] != [OPERAND_OPCODE] * 3:
            sys.exit(f"FAIL eco1/splice: patch at {index} of {wire.getNet().getName()} lacks its operands")
        rectangles.append([wire.getData(index + k) for k in range(4)])
    return rectangles


def copy_wire(source, target):
    rectangles = patch_rectangles(source.getWire())
    decoder = odb.dbWireDecoder()
    decoder.begin(source.getWire())
    wire = odb.dbWire_create(target)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            encoder.newPath(layers[decoder.getLayer().getName()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[decoder.getJunctionValue()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[decoder.getJunctionValue()], layers[decoder.getLayer().getName()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[decoder.getJunctionValue()], layers[decoder.getLayer().getName()], decoder.getWireType())
        elif opcode == odb.dbWireDecoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == odb.dbWireDecoder.TECH_VIA:
            junctions[decoder.getJunctionId()] = encoder.addTechVia(tech_vias[decoder.getTechVia().getName()])
        elif opcode == odb.dbWireDecoder.RECT:
            if not rectangles:
                sys.exit(f"FAIL eco1/splice: {source.getName()} has more patches than operands")
            encoder.addRect(*rectangles.pop(0))
        elif opcode == odb.dbWireDecoder.ITERM:
            iterm = decoder.getITerm()
            encoder.addITerm(block.findInst(iterm.getInst().getName()).findITerm(iterm.getMTerm().getName()))
        elif opcode == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        elif opcode == odb.dbWireDecoder.RULE:
            # The scratch route's spacing rule keeps the default widths, so the copy has none.
            pass
        else:
            sys.exit(f"FAIL eco1/splice: {source.getName()} has wiring of kind {opcode} (a block via), which is not copied")
    encoder.end()
    if rectangles:
        sys.exit(f"FAIL eco1/splice: {source.getName()} has {len(rectangles)} patches that the decoder did not give")


def wire_boxes(wire):
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    piece = odb.dbWirePathShape()
    boxes = []
    while paths.getNextPath(path):
        while paths.getNextShape(piece):
            shape = piece.shape
            if shape.isVia():
                name = (shape.getTechVia() or shape.getVia()).getName()
            else:
                name = shape.getTechLayer().getName()
            boxes.append((name, shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
    return sorted(boxes)


# ECO wires stay on M2 to M4: wire segments on those layers, and vias no higher than V3.
allowed = {"M2", "M3", "M4"}
for via in block.getTech().getVias():
    if via.getTopLayer().getName() in allowed and via.getBottomLayer().getName() in {"M1", "M2", "M3"}:
        allowed.add(via.getName())

# SPLICE
for name in touched:
    source = routed.findNet(name)
    target = block.findNet(name)
    if source is None or target is None or source.getWire() is None:
        sys.exit(f"FAIL eco1/splice: no routed wire for {name}")
    if target.getWire() is not None:
        sys.exit(f"FAIL eco1/splice: {name} still has wires in the edited database")
    copy_wire(source, target)
    for kind, *box in wire_boxes(target.getWire()):
        if kind not in allowed:
            sys.exit(f"FAIL eco1/splice: {name} has wiring on {kind}, outside M2 to M4")
    if wire_boxes(target.getWire()) != wire_boxes(source.getWire()):
        sys.exit(f"FAIL eco1/splice: the copy of {name} differs from its route")
    target.setWireAltered(True)
print(f"ECO1 SPLICE {len(touched)} nets copied from the scratch route")
odb.write_db(design.getDb() if hasattr(design, "getDb") else block.getDataBase(), os.path.join(work, "eco1_spliced.odb"))
