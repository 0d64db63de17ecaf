# ----------------------------------------------------------------------------
# layout_read.py - readers of DEF and LEF files
# ----------------------------------------------------------------------------
"""Readers shared by the report generators. Each raises Unreadable when a
file is missing or a statement can't be parsed."""

import re

CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
END_OF_CONNECTIONS = re.compile(r"(?:^|\s)[+;](?:\s|$)")
PLACEMENT = re.compile(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)")


class Unreadable(Exception):
    pass


def plain(name):
    """A DEF or Verilog name without its escapes."""
    return name.lstrip("\\").replace("\\", "")


def read_lef(paths):
    """{macro: {'class', 'size', 'pins': {pin: {'direction', 'use', 'shapes'}}}}"""
    macros = {}
    for path in paths:
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            raise Unreadable(str(error))
        macro = pin = None
        in_obs = in_properties = False
        layer = None
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            key = words[0]
            if key == "PROPERTYDEFINITIONS" or in_properties:
                in_properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if key == "MACRO":
                macro = {"class": None, "size": None, "pins": {}}
                macros[words[1]] = macro
                pin, in_obs = None, False
            elif macro is None:
                continue
            elif key == "CLASS" and pin is None:
                macro["class"] = " ".join(word for word in words[1:] if word != ";")
            elif key == "SIZE":
                try:
                    macro["size"] = (float(words[1]), float(words[3]))
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}:{number}: unparsed SIZE")
            elif key == "PIN":
                pin = {"direction": None, "use": "SIGNAL", "shapes": []}
                macro["pins"][words[1]] = pin
                layer = None
            elif key == "OBS":
                in_obs, pin = True, None
            elif key == "END" and len(words) > 1 and pin is not None and words[1] in macro["pins"]:
                pin = None
            elif key == "END" and len(words) == 1 and in_obs:
                in_obs = False
            elif pin is not None and key == "DIRECTION":
                pin["direction"] = words[1]
            elif pin is not None and key == "USE":
                pin["use"] = words[1]
            elif pin is not None and key == "LAYER":
                layer = words[1]
            elif pin is not None and key == "RECT":
                try:
                    pin["shapes"].append((layer, *map(float, words[1:5])))
                except ValueError:
                    raise Unreadable(f"{path}:{number}: unparsed RECT")
    for name, macro in macros.items():
        if macro["size"] is None:
            raise Unreadable(f"macro {name} has no SIZE")
    return macros


def read_def(path, nets=False):
    """Die, components, pins and blockages of a DEF, and the connections of
    its NETS when asked. Coordinates are in um."""
    try:
        handle = open(path)
    except OSError as error:
        raise Unreadable(str(error))
    layout = {"design": None, "units": None, "die": None, "components": [], "pins": [], "blockages": [],
              "nets": {}}
    declared = {}
    section = None
    statement = []
    net = None
    connecting = False
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    layout["design"] = words[1]
                elif words[0] == "UNITS":
                    layout["units"] = float(words[3])
                elif words[0] == "DIEAREA":
                    values = [float(word) for word in re.findall(r"-?\d+", line)]
                    if len(values) != 4:
                        raise Unreadable(f"{path}:{number}: a DIEAREA that is not a rectangle")
                    layout["die"] = values
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "BLOCKAGES") and len(words) > 1:
                    section = words[0]
                    declared[section] = int(words[1])
                    statement, net, connecting = [], None, False
                elif words[0] == "SPECIALNETS":
                    section = "SPECIALNETS"
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == section:
                if statement:
                    raise Unreadable(f"{path}:{number}: unterminated statement in {section}")
                section = None
                continue
            if section == "SPECIALNETS":
                continue
            if section == "NETS":
                if words[0] == "-":
                    net = plain(words[1])
                    layout["nets"][net] = []
                    connecting = True
                    text = line.split(None, 2)[2] if len(words) > 2 else ""
                elif connecting and words[0] == "(":
                    text = line
                else:
                    continue
                if not nets:
                    connecting = False
                    continue
                cut = END_OF_CONNECTIONS.search(text)
                if cut:
                    text, connecting = text[:cut.start()], False
                layout["nets"][net] += [(plain(instance), pin) for instance, pin in CONNECTION.findall(text)]
                continue
            statement.append(line.strip())
            if not line.rstrip().endswith(";"):
                continue
            text = " ".join(statement)
            statement = []
            if not text.startswith("-"):
                raise Unreadable(f"{path}:{number}: unparsed {section} statement: {text[:60]}")
            if section == "COMPONENTS":
                parts = text.split()
                place = PLACEMENT.search(text)
                layout["components"].append({
                    "name": plain(parts[1]), "master": parts[2],
                    "status": place.group(1) if place else "UNPLACED",
                    "origin": (float(place.group(2)), float(place.group(3))) if place else None,
                    "orient": place.group(4) if place else None})
            elif section == "BLOCKAGES":
                kind = text.split()[1]
                component = re.search(r"\+\s*COMPONENT\s+(\S+)", text)
                layout["blockages"].append({
                    "kind": "PLACEMENT" if kind == "PLACEMENT" else text.split()[2],
                    "component": plain(component.group(1)) if component else None,
                    "rects": [tuple(float(value) for value in rect) for rect in re.findall(
                        r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)]})
            else:
                layout["pins"].append(def_pin(text, path, number))
    if layout["units"] is None or layout["die"] is None:
        raise Unreadable(f"{path}: no UNITS or DIEAREA")
    for name in ("COMPONENTS", "PINS", "BLOCKAGES") + (("NETS",) if nets else ()):
        if name == "BLOCKAGES" and name not in declared:
            continue
        found = len(layout["nets"]) if name == "NETS" else len(layout[name.lower()])
        if name not in declared:
            raise Unreadable(f"{path}: no {name} section")
        if found != declared[name]:
            raise Unreadable(f"{path}: {found} of {declared[name]} {name.lower()} read")
    scale = layout["units"]
    layout["die"] = [value / scale for value in layout["die"]]
    for component in layout["components"]:
        if component["origin"]:
            component["origin"] = tuple(value / scale for value in component["origin"])
    for pin in layout["pins"]:
        if pin["origin"]:
            pin["origin"] = tuple(value / scale for value in pin["origin"])
        pin["shapes"] = [(layer, *(value / scale for value in box)) for layer, *box in pin["shapes"]]
    for blockage in layout["blockages"]:
        blockage["rects"] = [tuple(value / scale for value in rect) for rect in blockage["rects"]]
    return layout


def def_pin(text, path, number):
    """One PINS statement: name, net, direction, use, shapes and placement
    of its first port."""
    name = text.split()[1]
    pin = {"name": name, "net": None, "direction": None, "use": "SIGNAL", "shapes": [],
           "origin": None, "orient": None}
    for key in ("NET", "DIRECTION", "USE"):
        found = re.search(rf"\+\s*{key}\s+(\S+)", text)
        if found:
            pin[key.lower()] = found.group(1)
    for layer, x1, y1, x2, y2 in re.findall(r"\+\s*LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text):
        pin["shapes"].append((layer, float(x1), float(y1), float(x2), float(y2)))
    place = PLACEMENT.search(text)
    if place:
        pin["origin"] = (float(place.group(2)), float(place.group(3)))
        pin["orient"] = place.group(4)
    elif pin["use"] == "SIGNAL":
        raise Unreadable(f"{path}:{number}: pin {name} is not placed")
    return pin


def placed_box(origin, orient, size):
    """The outline of a placed macro or pin shape in die coordinates."""
    width, height = size
    if orient in ("W", "E", "FW", "FE"):
        width, height = height, width
    return (origin[0], origin[1], origin[0] + width, origin[1] + height)
