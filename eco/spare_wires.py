"""Routed shapes read from a DEF"""

import sys

import odb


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
                sys.exit(f"spare_wires: a route has a word that the reader does not take: {word}")
            for box in via.getBoxes():
                if box.getTechLayer() is not None:
                    found.append((box.getTechLayer().getName(), point[0] + box.xMin(), point[1] + box.yMin(),
                                  point[0] + box.xMax(), point[1] + box.yMax()))
            layer = other_layer(via, layer)
            index += 1
    return found
