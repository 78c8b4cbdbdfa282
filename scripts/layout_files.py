"""Readers for LEF, DEF and gate-level Verilog, shared by the layout checks."""

import re
import sys
from pathlib import Path


class ReadError(Exception):
    pass


def fail(check, message):
    print(f"{check}: FAIL: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise ReadError(f"cannot read {path}: {error}")


def read_lef(paths):
    """Macros as {name: (width, height, class)} and sites as {name: (width, height)}, in um."""
    macros = {}
    sites = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sites[name] = (float(size.group(1)), float(size.group(2)))
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+);", body)
            if not size or not kind:
                raise ReadError(f"{path}: macro {name} has no SIZE or CLASS")
            macros[name] = (float(size.group(1)), float(size.group(2)), " ".join(kind.group(1).split()))
    if not macros:
        raise ReadError("no LEF macro was read")
    return macros, sites


def read_lef_pins(paths):
    """Pins of each macro as {macro: {pin: (direction, use)}}."""
    pins = {}
    for path in paths:
        text = read_text(path)
        for name, body in re.findall(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            pins[name] = {}
            for pin, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                pins[name][pin] = (direction.group(1) if direction else "INPUT", use.group(1) if use else "SIGNAL")
    return pins


def section(text, name, path):
    found = re.search(rf"^\s*{name}\s+(\d+)\s*;(.*?)^\s*END\s+{name}", text, re.S | re.M)
    if not found:
        raise ReadError(f"{path} has no {name} section")
    return int(found.group(1)), found.group(2)


def read_def(path):
    """Units, die box, rows and components of a DEF, lengths in um."""
    text = read_text(path)

    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text)
    if not units:
        raise ReadError(f"{path} has no UNITS DISTANCE MICRONS")
    scale = float(units.group(1))

    die = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not die:
        raise ReadError(f"{path} has no DIEAREA")
    corners = [(int(x) / scale, int(y) / scale)
               for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", die.group(1))]
    xs = [x for x, _ in corners]
    ys = [y for _, y in corners]
    box = (min(xs), min(ys), max(xs), max(ys))

    rows = []
    for match in re.finditer(r"^\s*ROW\s+(\S+)\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+"
                             r"(?:\s+DO\s+(\d+)\s+BY\s+(\d+)(?:\s+STEP\s+(\d+)\s+(\d+))?)?\s*;",
                             text, re.M):
        name, site, x, y, count_x, count_y, step_x, step_y = match.groups()
        rows.append({"name": name, "site": site, "x": int(x) / scale, "y": int(y) / scale,
                     "count_x": int(count_x or 1), "count_y": int(count_y or 1),
                     "step_x": int(step_x or 0) / scale, "step_y": int(step_y or 0) / scale})

    declared, body = section(text, "COMPONENTS", path)
    components = []
    for entry in body.split(";"):
        entry = entry.strip()
        if not entry:
            continue
        match = re.match(r"-\s+(\S+)\s+(\S+)(.*)$", entry, re.S)
        if not match:
            raise ReadError(f"{path}: unreadable component entry '{entry[:60]}'")
        name, master, rest = match.groups()
        place = re.search(r"\+\s+(PLACED|FIXED|COVER|UNPLACED)\b(?:\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+))?", rest)
        status = place.group(1) if place else "UNPLACED"
        component = {"name": name.replace("\\", ""), "master": master, "status": status}
        if place and place.group(2) is not None:
            component.update(x=int(place.group(2)) / scale, y=int(place.group(3)) / scale, orient=place.group(4))
        components.append(component)
    if len(components) != declared:
        raise ReadError(f"{path}: COMPONENTS declares {declared} entries, {len(components)} were read")
    design = re.search(r"^\s*DESIGN\s+(\S+)\s*;", text, re.M)
    return {"design": design.group(1) if design else None, "scale": scale, "box": box, "rows": rows,
            "components": components}


def read_netlist_cells(path):
    """Instance masters of a flat or hierarchical gate-level Verilog netlist."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    modules = set(re.findall(r"^\s*module\s+(\S+?)\s*[(#;]", text, re.M))
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    masters = []
    for master, _ in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(",
                                text, re.M | re.S):
        if master in keywords or master in modules:
            continue
        masters.append(master)
    if not masters:
        raise ReadError(f"{path} holds no cell instance")
    return masters


def read_netlist_pins(path):
    """Instances of a flat gate-level netlist as {name: (master, {pin: net})}."""
    text = read_text(path)
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    keywords = {"module", "input", "output", "inout", "wire", "reg", "assign", "endmodule", "supply0", "supply1"}
    instances = {}
    for master, name, body in re.findall(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;",
                                         text, re.M | re.S):
        if master in keywords:
            continue
        pins = {pin: net.strip().lstrip("\\").strip() for pin, net in re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)}
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        raise ReadError(f"{path} holds no cell instance")
    return instances
