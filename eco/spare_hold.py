"""Held wiring for the spare tie nets"""

import sys

import odb

opcodes = {getattr(odb.dbWireDecoder, name): name for name in dir(odb.dbWireDecoder) if name.isupper()}


def read(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        sys.exit(f"spare_hold: cannot read {path}")
    return database, database.getChip().getBlock()


def other_layer(via, layer):
    bottom, top = via.getBottomLayer(), via.getTopLayer()
    return top if layer.getName() == bottom.getName() else bottom


def routes(def_path, prefix):
    """Each net's routing statements from the NETS section of a DEF, the new nets left out"""
    statements = {}
    with open(def_path) as handle:
        inside = False
        name = None
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1]
                statements[name] = []
            if name is not None and not name.startswith(prefix):
                statements[name].extend(words)
    return statements


def hold(net, words, tech, block):
    """Turn a net's routing into special shapes that the router cannot move"""
    rule = net.getNonDefaultRule()
    swire = odb.dbSWire_create(net, "ROUTED")
    layer = None
    point = None
    taper = False
    boxes = 0
    index = words.index("ROUTED") if "ROUTED" in words else len(words)
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tech.findLayer(words[index + 1])
            point = None
            taper = False
            index += 2
            continue
        if word == "TAPER":
            taper = True
            index += 1
            continue
        if word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and (x, y) != tuple(point):
                width = layer.getWidth()
                if rule is not None and not taper and rule.getLayerRule(layer) is not None:
                    width = rule.getLayerRule(layer).getWidth()
                half = (width + 1) // 2
                odb.dbSBox_create(swire, layer, min(point[0], x) - half, min(point[1], y) - half,
                                  max(point[0], x) + half, max(point[1], y) + half, "NONE")
                boxes += 1
            point = (x, y)
            index = end + 1
            continue
        if word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            odb.dbSBox_create(swire, layer, point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2, "NONE")
            boxes += 1
            index += 7
            continue
        if word in (";", "+"):
            break
        via = tech.findVia(word) or block.findVia(word)
        if via is None:
            sys.exit(f"spare_hold: {net.getName()} has a word that the reader does not take: {word}")
        odb.dbSBox_create(swire, via, point[0], point[1], "NONE")
        layer = other_layer(via, layer)
        boxes += 1
        index += 1
    odb.dbWire_destroy(net.getWire())
    net.clearGuides()
    net.setSpecial()
    return boxes


def copy(source_net, target_net, target_block):
    """Encode a routed wire of one database into a net of another, by names"""
    tech = target_block.getDataBase().getTech()
    decoder = odb.dbWireDecoder()
    decoder.begin(source_net.getWire())
    if target_net.getWire() is not None:
        odb.dbWire_destroy(target_net.getWire())
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target_net))
    while True:
        opcode = opcodes.get(decoder.next())
        if opcode == "END_DECODE":
            break
        if opcode == "PATH":
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode == "JUNCTION":
            encoder.newPath(decoder.getJunctionValue(), decoder.getWireType())
        elif opcode == "POINT":
            x, y = decoder.getPoint()[:2]
            encoder.addPoint(x, y)
        elif opcode == "POINT_EXT":
            x, y, extension = decoder.getPoint_ext()[:3]
            encoder.addPoint(x, y, extension)
        elif opcode == "TECH_VIA":
            encoder.addTechVia(tech.findVia(decoder.getTechVia().getName()))
        elif opcode == "VIA":
            encoder.addVia(target_block.findVia(decoder.getVia().getName()))
        elif opcode == "RECT":
            encoder.addRect(*decoder.getRect())
        elif opcode == "ITERM":
            term = decoder.getITerm()
            target = target_block.findInst(term.getInst().getName()).findITerm(term.getMTerm().getName())
            encoder.addITerm(target)
        elif opcode == "BTERM":
            encoder.addBTerm(target_block.findBTerm(decoder.getBTerm().getName()))
        else:
            sys.exit(f"spare_hold: {source_net.getName()} holds a {opcode} that the copy does not take")
    encoder.end()


def shapes(words, tech, block, rule):
    """The rectangles of one net's routing, each with its layer name"""
    found = []
    layer = None
    point = None
    taper = False
    index = words.index("ROUTED") if "ROUTED" in words else len(words)
    while index < len(words):
        word = words[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER"):
            layer = tech.findLayer(words[index + 1])
            point = None
            taper = False
            index += 2
        elif word == "TAPER":
            taper = True
            index += 1
        elif word == "(":
            end = words.index(")", index)
            values = words[index + 1:end]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            if point is not None and (x, y) != tuple(point):
                width = layer.getWidth()
                if rule is not None and not taper and rule.getLayerRule(layer) is not None:
                    width = rule.getLayerRule(layer).getWidth()
                half = (width + 1) // 2
                found.append((layer.getName(), min(point[0], x) - half, min(point[1], y) - half,
                              max(point[0], x) + half, max(point[1], y) + half))
            point = (x, y)
            index = end + 1
        elif word == "RECT":
            x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
            found.append((layer.getName(), point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2))
            index += 7
        elif word in (";", "+"):
            break
        else:
            via = tech.findVia(word) or block.findVia(word)
            if via is None:
                sys.exit(f"spare_hold: a route has a word that the reader does not take: {word}")
            for box in via.getBoxes():
                if box.getTechLayer() is not None:
                    found.append((box.getTechLayer().getName(), point[0] + box.xMin(), point[1] + box.yMin(),
                                  point[0] + box.xMax(), point[1] + box.yMax()))
            layer = other_layer(via, layer)
            index += 1
    return found


if __name__ == "__main__":
    mode, source, target, prefix = sys.argv[1:5]
    if mode == "blocked":
        # Write the row spans under routed Metal1, Via1 and Metal2 shapes, widened by the layer's spacing
        database, block = read(source)
        tech = database.getTech()
        statements = routes(sys.argv[5], prefix)
        margins = {name: tech.findLayer(name).getSpacing() for name in ("Metal1", "Via1", "Metal2")}
        rows = sorted({row.getOrigin()[1] for row in block.getRows()})
        height = block.getRows()[0].getSite().getHeight()
        spans = 0
        with open(target, "w") as handle:
            for name, words in statements.items():
                net = block.findNet(name)
                if net is None or net.isSpecial():
                    continue
                for layer, x1, y1, x2, y2 in shapes(words, tech, block, net.getNonDefaultRule()):
                    if layer not in margins:
                        continue
                    margin = margins[layer]
                    for row_y in rows:
                        if row_y < y2 + margin and row_y + height > y1 - margin:
                            handle.write(f"{row_y}\t{x1 - margin}\t{x2 + margin}\n")
                            spans += 1
        print(f"spare_hold: {spans} row spans under routed Metal1, Via1 and Metal2 written to {target}")
    elif mode == "hold":
        # Hold every routed net but the new ones
        database, block = read(source)
        statements = routes(sys.argv[5], prefix)
        tech = database.getTech()
        held = 0
        boxes = 0
        for net in block.getNets():
            if net.isSpecial() or net.getName().startswith(prefix) or net.getWire() is None:
                continue
            if net.getName() not in statements:
                sys.exit(f"spare_hold: {net.getName()} is routed in the database but not in the DEF")
            boxes += hold(net, statements[net.getName()], tech, block)
            held += 1
        odb.write_db(database, target)
        print(f"spare_hold: {held} routed nets held as {boxes} fixed shapes in {target}")
    elif mode == "splice":
        # Copy the new nets' routes into the database with the original wiring
        routed_database, routed_block = read(source)
        database, block = read(target)
        copied = 0
        for net in routed_block.getNets():
            if not net.getName().startswith(prefix):
                continue
            if net.getWire() is None:
                sys.exit(f"spare_hold: {net.getName()} was not routed")
            copy(net, block.findNet(net.getName()), block)
            copied += 1
        odb.write_db(database, sys.argv[5])
        print(f"spare_hold: {copied} routed nets copied from {source} into {sys.argv[5]}")
    else:
        sys.exit(f"spare_hold: unknown mode {mode}")
