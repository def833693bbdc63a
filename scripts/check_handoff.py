#!/usr/bin/env python3
"""Check a hand-off folder: every view present, the netlist's ports in each model and abstract, outlines and reference registers.

usage: check_handoff.py HANDOFF_FOLDER LEVEL [LEVEL ...]
"""
import re
import sys
from decimal import Decimal, InvalidOperation
from pathlib import Path

CORNERS = ("slow", "typical", "fast")
KIT_CELL = re.compile(r"_ASAP7_75t_(L|R|SL)$")
MEMORY = re.compile(r"^fakeram")
MODES = ("func", "shift")
SIGNOFF_ONLY = re.compile(r"at_mean_arrival|mean_clock_arrival|clock_arrival::|/opt/signoff")
REFERENCE = re.compile(r"-clock\s+\[get_clocks\s+\{?([^\s{}\]]+)\}?\]\s+-reference_pin\s+\[get_pins\s+\{([^}]+)\}\]")


def expected_views(level):
    names = [f"{level}.gds", f"{level}.lef", f"{level}.v", f"{level}.func.sdc", f"{level}.shift.sdc"]
    for corner in CORNERS:
        names += [f"{level}_{corner}.lib", f"{level}_{corner}.spef", f"{level}_{corner}.latency"]
    return names


def expand(name, msb, lsb):
    if msb in (None, ""):
        return [name]
    low, high = sorted((int(msb), int(lsb)))
    return [f"{name}[{index}]" for index in range(low, high + 1)]


def netlist_ports(text, level):
    """The level's ports, one name per bit, and the modules that its body instantiates."""
    match = re.search(rf"^module\s+{re.escape(level)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise ValueError(f"no module {level}")
    header, body = match.groups()
    listed = set(re.findall(r"[A-Za-z_]\w*", header))
    ports = []
    for direction, msb, lsb, names in re.findall(
            r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?([^;]+);", body, re.M):
        for name in (part.strip() for part in names.split(",")):
            ports += expand(name, msb, lsb)
    declared = {re.sub(r"\[\d+\]$", "", port) for port in ports}
    if not ports or declared != listed:
        raise ValueError(f"module {level}: header lists {len(listed)} ports, {len(declared)} declared")
    instances = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", body, re.M))
    instances -= {"input", "output", "inout", "wire", "assign"}
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    return ports, instances - defined


def braced(text, start):
    """The text from start to the brace that closes the first one opened after it."""
    depth = 0
    for index in range(text.index("{", start), len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start:index + 1]
    raise ValueError("unbalanced braces")


def liberty_missing(text, level, ports):
    match = re.search(rf'\bcell\s*\(\s*"?{re.escape(level)}"?\s*\)', text)
    if not match:
        raise ValueError(f"no cell {level}")
    cell = braced(text, match.start())
    pins = set(re.findall(r'\bpin\s*\(\s*"?([^")\s]+)"?\s*\)', cell))

    # a bus without member pins covers its type's range
    types = {}
    for name, body in re.findall(r'\btype\s*\(\s*"?(\w+)"?\s*\)\s*\{([^}]*)\}', text):
        bounds = re.search(r"bit_from\s*:\s*(\d+).*?bit_to\s*:\s*(\d+)", body, re.S)
        if bounds:
            types[name] = sorted(int(value) for value in bounds.groups())
    for name, kind in re.findall(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{\s*bus_type\s*:\s*"?(\w+)"?', cell):
        if kind in types:
            pins.update(expand(name, *types[kind]))
    return [port for port in ports if port not in pins]


CLOCK_TREE_PATH = re.compile(r'timing_type\s*:\s*(min|max)_clock_tree_path\s*;\s*cell_rise\s*\(\s*scalar\s*\)\s*\{\s*'
                             r'values\s*\(\s*"([^"]+)"\s*\)\s*;\s*\}\s*cell_fall\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"')


def clock_tree_faults(text, level, latency):
    """Each clock pin's clock tree paths: min below max, and spanning the registers' latency."""
    match = re.search(rf'\bcell\s*\(\s*"?{re.escape(level)}"?\s*\)', text)
    if not match:
        raise ValueError(f"no cell {level}")
    cell = braced(text, match.start())
    registers = {clock: (float(low), float(high)) for clock, low, high in
                 re.findall(r"^(\S+) registers \d+ mean \S+ min (\S+) max (\S+)\s*$", latency, re.M)}
    faults = []
    for clock, (low, high) in sorted(registers.items()):
        pin = re.search(rf'\bpin\s*\(\s*"?{re.escape(clock)}"?\s*\)', cell)
        if not pin:
            faults.append(f"no pin {clock}")
            continue
        paths = {kind: (float(rise), float(fall)) for kind, rise, fall in CLOCK_TREE_PATH.findall(braced(cell, pin.start()))}
        if set(paths) != {"min", "max"}:
            faults.append(f"pin {clock} has clock tree paths {sorted(paths) or 'none'}, not min and max")
            continue
        for edge, early, late in zip(("rise", "fall"), paths["min"], paths["max"]):
            if early > late:
                faults.append(f"pin {clock} min_clock_tree_path {edge} {early:.1f} above max {late:.1f}")
        # registers' arrivals at a rising edge, to half a picosecond
        if paths["min"][0] > low + 0.5 or paths["max"][0] < high - 0.5:
            faults.append(f"pin {clock} clock tree paths {paths['min'][0]:.1f} to {paths['max'][0]:.1f} "
                          f"do not span its registers' {low:.1f} to {high:.1f}")
    return faults


def lef_missing(text, level, ports):
    match = re.search(rf"^\s*MACRO\s+{re.escape(level)}\s*$(.*?)^\s*END\s+{re.escape(level)}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {level}")
    pins = set(re.findall(r"^\s*PIN\s+(\S+)\s*$", match.group(1), re.M))
    return [port for port in ports if port not in pins]


def lef_outside(text, level):
    """Pin and obstruction rectangles of the level's macro that reach beyond its SIZE."""
    match = re.search(rf"^\s*MACRO\s+{re.escape(level)}\s*$(.*?)^\s*END\s+{re.escape(level)}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {level}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    width, height = (Decimal(value) for value in size.groups())
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and any(Decimal(value) != 0 for value in origin.groups()):
        raise ValueError(f"ORIGIN {' '.join(origin.groups())}, not at 0 0")
    outside = []
    count = 0
    owner = layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] in ("PIN", "OBS"):
            owner = " ".join(words[:2])
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON"):
            numbers = [word for word in words[1:] if word != ";"]
            if numbers[:1] == ["MASK"]:
                numbers = numbers[2:]
            try:
                values = [Decimal(word) for word in numbers]
            except InvalidOperation:
                raise ValueError(f"unparsed line '{line.strip()}'")
            if (words[0] == "RECT" and len(values) != 4) or len(values) < 4 or len(values) % 2:
                raise ValueError(f"unparsed line '{line.strip()}'")
            count += 1
            xs, ys = values[0::2], values[1::2]
            if min(xs) < 0 or min(ys) < 0 or max(xs) > width or max(ys) > height:
                outside.append(f"{owner} {layer} {' '.join(words)}")
        elif words[0] in ("ITERATE", "VIA"):
            raise ValueError(f"unparsed line '{line.strip()}'")
    return outside, count, f"{size.group(1)} BY {size.group(2)}"


def sdc_references(text):
    """The reference register of each clock in a hand-off SDC, and the faults found."""
    faults = []
    found = SIGNOFF_ONLY.search(text)
    if found:
        faults.append(f"still uses {found.group(0)}")
    references = {}
    for clock, pin in REFERENCE.findall(text):
        references.setdefault(clock, set()).add(pin)
    if not references:
        faults.append("names no reference register")
    for clock, pins in sorted(references.items()):
        if len(pins) > 1:
            faults.append(f"{clock} has {len(pins)} reference registers, {sorted(pins)}")
    return {clock: min(pins) for clock, pins in references.items()}, faults


def check_level(folder, level, levels):
    faults = []
    for name in expected_views(level):
        path = folder / name
        if not path.is_file():
            faults.append(f"{name}: missing")
        elif path.stat().st_size == 0:
            faults.append(f"{name}: empty")
    if faults:
        return faults

    text = (folder / f"{level}.v").read_text()
    try:
        ports, external = netlist_ports(text, level)
    except ValueError as error:
        return [f"{level}.v: {error}"]

    # every module that the netlist leaves to others is a kit cell, a memory or a level handed off beside it
    for module in sorted(external):
        if KIT_CELL.search(module) or MEMORY.match(module):
            continue
        if module not in levels:
            faults.append(f"{level}.v: instantiates {module}, which is not handed off beside it")

    references = {}
    for corner in CORNERS:
        name = f"{level}_{corner}.lib"
        try:
            missing = liberty_missing((folder / name).read_text(), level, ports)
        except ValueError as error:
            missing = None
            faults.append(f"{name}: {error}")
        if missing:
            faults.append(f"{name}: lacks {len(missing)} of {len(ports)} ports, first {missing[:3]}")
        try:
            faults += [f"{name}: {fault}" for fault in clock_tree_faults(
                (folder / name).read_text(), level, (folder / f"{level}_{corner}.latency").read_text())]
        except ValueError as error:
            faults.append(f"{name}: {error}")
        name = f"{level}_{corner}.spef"
        with open(folder / name) as file:
            head = file.read(2000)
        if f'*DESIGN "{level}"' not in head:
            faults.append(f"{name}: no *DESIGN \"{level}\" line")
        name = f"{level}_{corner}.latency"
        text = (folder / name).read_text()
        if not re.search(r"^core_clk registers \d+ mean [0-9.]+", text, re.M):
            faults.append(f"{name}: no core_clk mean latency")
        clocks = re.findall(r"^(\S+) registers ", text, re.M)
        references[corner] = dict(re.findall(r"^(\S+) reference (\S+)\s*$", text, re.M))
        for clock in clocks:
            if clock not in references[corner]:
                faults.append(f"{name}: no reference register for {clock}")

    # The hand-off constraints hold the registers that at_mean_arrival took at
    # the slow corner. The other corners usually take other registers near
    # their own mean, so their files need only name one.
    for mode in MODES:
        name = f"{level}.{mode}.sdc"
        chosen, sdc_faults = sdc_references((folder / name).read_text())
        faults += [f"{name}: {fault}" for fault in sdc_faults]
        for clock, pin in sorted(chosen.items()):
            slow = references["slow"].get(clock)
            if pin != slow:
                faults.append(f"{name}: {clock} reference {pin}, but {level}_slow.latency has {slow or 'none'}")

    try:
        missing = lef_missing((folder / f"{level}.lef").read_text(), level, ports)
    except ValueError as error:
        missing = None
        faults.append(f"{level}.lef: {error}")
    if missing:
        faults.append(f"{level}.lef: lacks {len(missing)} of {len(ports)} ports, first {missing[:3]}")
    if missing is not None:
        try:
            outside, count, size = lef_outside((folder / f"{level}.lef").read_text(), level)
            if outside:
                faults.append(f"{level}.lef: {len(outside)} of {count} rectangles outside SIZE {size}, first '{outside[0]}'")
        except ValueError as error:
            faults.append(f"{level}.lef: {error}")
    if not faults:
        print(f"check_handoff {level}: {len(expected_views(level))} views, {len(ports)} ports in every model and the abstract")
        print(f"check_handoff {level}: abstract inside its outline, constraints on the slow corner's reference registers "
              + ", ".join(f"{clock} {pin}" for clock, pin in sorted(references["slow"].items())))
    return faults


def main():
    if len(sys.argv) < 3:
        print(__doc__.strip(), file=sys.stderr)
        return 2
    root = Path(sys.argv[1])
    levels = sys.argv[2:]
    failed = False
    for level in levels:
        for fault in check_level(root / level, level, levels):
            print(f"check_handoff {level}: {fault}")
            failed = True
    print("check_handoff: " + ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
