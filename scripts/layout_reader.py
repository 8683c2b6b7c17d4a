"""LEF and DEF reading for the layout checks"""

import os
import re
from pathlib import Path


class LayoutError(Exception):
    pass


def stdcell_lef():
    """The kit's standard-cell LEF, from PLATFORM_DIR or the flow's FLOW_HOME."""
    if os.environ.get("PLATFORM_DIR"):
        platform = Path(os.environ["PLATFORM_DIR"])
    elif os.environ.get("FLOW_HOME"):
        platform = Path(os.environ["FLOW_HOME"]) / "platforms" / "ihp-sg13g2"
    else:
        raise LayoutError("neither PLATFORM_DIR nor FLOW_HOME is set, so the cell LEF is not found")
    return platform / "lef" / "sg13g2_stdcell.lef"


def read_text(path):
    path = Path(path)
    if not path.is_file():
        raise LayoutError(f"missing {path}")
    return path.read_text()


def read_lef_macros(paths):
    """Size, class and pin directions of every macro in the LEF files."""
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"size": None, "class": "", "pins": {}}
            elif name is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
                macros[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin is not None:
                macros[name]["pins"][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                macros[name]["pins"][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == name:
                    name = None
    return macros


def section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise LayoutError(f"no {name} section")
    return match.group(1)


def read_def(path, with_nets=True):
    """Units, die, components and (optionally) nets with their wiring."""
    text = read_text(path)
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if not design or not units:
        raise LayoutError(f"{path}: no DESIGN or UNITS line")
    layout = {"design": design.group(1), "units": int(units.group(1)), "components": {}, "nets": {}}

    # Components
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)(.*?);", re.S)
    for match in pattern.finditer(section(text, "COMPONENTS")):
        name = match.group(1).replace("\\", "")
        rest = match.group(3)
        place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        layout["components"][name] = {
            "master": match.group(2),
            "source": (re.search(r"\+\s+SOURCE\s+(\S+)", rest) or [None, ""])[1],
            "location": (int(place.group(2)), int(place.group(3))) if place else None,
            "orient": place.group(4) if place else None,
        }
    if not with_nets:
        return layout

    # Nets
    for statement in section(text, "NETS").split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        head, _, wiring = statement.partition("+")
        words = head.split()
        name = words[1].replace("\\", "")
        terminals = [(component.replace("\\", ""), pin.replace("\\", ""))
                     for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        layout["nets"][name] = {"terminals": terminals, "segments": wire_segments("+" + wiring)}
    return layout


def wire_segments(wiring):
    """Straight wire pieces ((x1, y1), (x2, y2), layer) of a net's routing in database units."""
    segments = []
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\s", wiring)
    if not match:
        return segments
    body = wiring[match.start():]
    body = re.split(r"\+\s+(?!ROUTED|FIXED|COVER|NOSHIELD)[A-Z]", body)[0]
    for path in re.split(r"\b(?:ROUTED|FIXED|COVER|NOSHIELD|NEW)\b", body)[1:]:
        words = path.replace("+", " ").split()
        if not words:
            continue
        layer = words[0]
        previous = None
        index = 1
        while index < len(words):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    segments.append((previous, (x, y), layer))
                previous = (x, y)
                index = close + 1
            elif word in ("RECT", "VIRTUAL"):
                # Patches are no wire, and a virtual point starts a new piece.
                close = words.index(")", index)
                if word == "VIRTUAL":
                    values = words[index + 2:close]
                    previous = (int(values[0]), int(values[1]))
                index = close + 1
            else:
                index += 1
    return segments
