#!/usr/bin/env python3
"""Hold the read-data route from each symbol bank to its first register to the limit."""
import argparse
import glob
import gzip
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from defread import Def  # noqa: E402

LIMIT_UM = 160.0
BANKS = 16
BANK_MASTER = "fakeram7_256x256"
BANK_NAME = re.compile(r"^g_pair\[(\d+)\]\.u_channel\.u_bank_([ab])\.u_macro$")
WIRING = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def platform_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def default_liberty():
    lib_dir = os.path.join(platform_dir(), "lib", "NLDM")
    files = sorted(path for vt in ("LVT", "SLVT")
                   for group in ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
                   for path in glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))
    files += [os.path.join(lib_dir, f"fakeram7_{size}.lib") for size in ("256x256", "128x64")]
    return files


def default_lef():
    lef_dir = os.path.join(platform_dir(), "lef")
    return [os.path.join(lef_dir, name) for name in (
        "asap7sc7p5t_28_L_1x_220121a.lef", "asap7sc7p5t_28_SL_1x_220121a.lef",
        "fakeram7_256x256.lef", "fakeram7_128x64.lef")]


def read_text(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


class Library:
    """Pin directions and the sequential cells, from Liberty."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.sequential = set()
        pattern = re.compile(r"^\s*(cell|pin|bus|direction|ff|latch|statetable|memory|clock_gating_integrated_cell)"
                             r"\s*[(:]\s*\"?([^)\";]*)", re.M)
        for path in paths:
            cell = None
            pin = None
            for match in pattern.finditer(read_text(path)):
                keyword, value = match.group(1), match.group(2).strip()
                if keyword == "cell":
                    cell = value
                    pin = None
                    self.outputs.setdefault(cell, set())
                    self.inputs.setdefault(cell, set())
                elif cell is None:
                    continue
                elif keyword in ("pin", "bus"):
                    pin = value if keyword == "pin" else value + "[*]"
                elif keyword == "direction" and pin:
                    if value in ("input", "output"):
                        (self.outputs if value == "output" else self.inputs)[cell].add(pin)
                elif keyword in ("ff", "latch", "statetable", "memory", "clock_gating_integrated_cell"):
                    self.sequential.add(cell)

    def known(self, master):
        return master in self.outputs

    def is_output(self, master, pin):
        pins = self.outputs.get(master, ())
        return pin in pins or re.sub(r"\[\d+\]$", "[*]", pin) in pins

    def output_pins(self, master):
        return self.outputs.get(master, ())


class Geometry:
    """Cell sizes and pin centres, from LEF, for the half-perimeter estimate."""

    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        for path in paths:
            macro = pin = None
            boxes = []
            for line in read_text(path).splitlines():
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "SIZE" and macro:
                    self.sizes[macro] = (float(words[1]), float(words[3]))
                elif words[0] == "PIN" and macro:
                    pin, boxes = words[1], []
                elif words[0] == "RECT" and pin:
                    numbers = [float(word) for word in words[1:5]]
                    boxes.append(numbers)
                elif words[0] == "END" and len(words) > 1 and pin and words[1] == pin:
                    if boxes:
                        x = (min(box[0] for box in boxes) + max(box[2] for box in boxes)) / 2
                        y = (min(box[1] for box in boxes) + max(box[3] for box in boxes)) / 2
                        self.pins[(macro, pin)] = (x, y)
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None

    def pin_position(self, master, pin, x, y, orient):
        if master not in self.sizes:
            raise KeyError(f"no LEF for {master}")
        width, height = self.sizes[master]
        px, py = self.pins.get((master, pin), (width / 2, height / 2))
        return {
            "N": (x + px, y + py), "S": (x + width - px, y + height - py),
            "FN": (x + width - px, y + py), "FS": (x + px, y + height - py),
            "W": (x + height - py, y + px), "E": (x + py, y + width - px),
            "FW": (x + py, y + px), "FE": (x + height - py, y + width - px),
        }[orient]


def wire_length(routing, units):
    """Length in um of the wire segments of one net's routing text."""
    total = 0
    for part in re.split(r"\bNEW\b", routing):
        previous = None
        for match in re.finditer(r"(RECT|VIRTUAL)?\s*\(\s*([-\d*]+)\s+([-\d*]+)[^)]*\)", part):
            if match.group(1) == "RECT":
                continue
            x = previous[0] if match.group(2) == "*" else int(match.group(2))
            y = previous[1] if match.group(3) == "*" else int(match.group(3))
            if previous and not match.group(1):
                total += abs(x - previous[0]) + abs(y - previous[1])
            previous = (x, y)
    return total / units


class Nets:
    def __init__(self, path, layout):
        with open(path) as handle:
            text = handle.read()
        start = re.search(r"^NETS \d+ ;", text, re.M)
        end = re.search(r"^END NETS", text, re.M)
        if not start or not end:
            raise ValueError(f"{path} has no NETS section")
        self.units = layout.units
        self.pins = {}
        self.routing = {}
        self.net_of = {}
        for statement in text[start.end():end.start()].split(";"):
            head = re.match(r"\s*-\s+(\S+)", statement)
            if not head:
                continue
            name = head.group(1).replace("\\", "")
            body = statement[head.end():]
            split = re.search(r"\s\+\s+(?!SYNTHESIZED)[A-Z]", body)
            connections = body[:split.start()] if split else body
            pins = []
            for match in re.finditer(r"\(\s*(\S+)\s+(\S+)[^)]*\)", connections):
                component, pin = match.group(1).replace("\\", ""), match.group(2).replace("\\", "")
                pins.append((component, pin))
                if component != "PIN":
                    self.net_of[(component, pin)] = name
            self.pins[name] = pins
            wiring = re.search(r"\+\s+(?:%s)\s" % "|".join(WIRING), body)
            if wiring:
                self.routing[name] = body[wiring.end():]

    def routed_length(self, net):
        if net not in self.routing:
            return None
        return wire_length(self.routing[net], self.units)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", nargs="?", default="build/flow/6_final.def")
    parser.add_argument("--estimate", action="store_true",
                        help="without routing, take the half-perimeter of each net's pins")
    parser.add_argument("--limit", type=float, default=LIMIT_UM, help="um, %(default)s")
    parser.add_argument("--liberty", nargs="+", default=None)
    parser.add_argument("--lef", nargs="+", default=None)
    args = parser.parse_args()

    try:
        layout = Def(args.def_file)
        nets = Nets(args.def_file, layout)
        library = Library(args.liberty or default_liberty())
    except (OSError, ValueError, AttributeError) as error:
        print(f"route_length: cannot read the inputs: {error}")
        print("FAIL")
        return 1

    components = {name: (master, x, y, orient) for name, master, _, x, y, orient in layout.components}
    banks = sorted((name for name, (master, *_) in components.items() if master == BANK_MASTER and BANK_NAME.match(name)),
                   key=lambda name: (int(BANK_NAME.match(name).group(1)), name))
    if len(banks) != BANKS:
        print(f"route_length: {len(banks)} symbol banks named g_pair[n].u_channel.u_bank_a/b.u_macro, expected {BANKS}")
        print("FAIL")
        return 1

    routed = bool(nets.routing)
    if not routed and not args.estimate:
        print(f"route_length: {args.def_file} has no routed wires; --estimate gives a half-perimeter figure instead")
        print("FAIL")
        return 1
    use_estimate = not routed

    geometry = None
    if use_estimate:
        try:
            geometry = Geometry(args.lef or default_lef())
        except OSError as error:
            print(f"route_length: cannot read LEF: {error}")
            print("FAIL")
            return 1
    ports = {name: (x, y) for name, (_, x, y) in layout.pins.items()}

    def net_length(net):
        if not use_estimate:
            return nets.routed_length(net)
        points = []
        for component, pin in nets.pins[net]:
            if component == "PIN":
                if pin in ports:
                    points.append(ports[pin])
                continue
            master, x, y, orient = components[component]
            if x is None or master not in geometry.sizes:
                return None
            points.append(geometry.pin_position(master, pin, x, y, orient))
        if not points:
            return 0.0
        xs, ys = zip(*points)
        return max(xs) - min(xs) + max(ys) - min(ys)

    # longest path from a net to the first register, as (length, nets on it)
    memo = {}
    unmeasured = set()
    unfollowed = set()

    def longest(net, depth=0):
        if net in memo:
            return memo[net]
        if depth > 64:
            raise RecursionError(f"no register within 64 levels after {net}")
        memo[net] = None
        length = net_length(net)
        if length is None:
            unmeasured.add(net)
            length = 0.0
        best = None
        for component, pin in nets.pins[net]:
            if component == "PIN":
                continue
            master = components[component][0]
            if not library.known(master):
                unfollowed.add(master)
                continue
            if library.is_output(master, pin):
                continue
            if master in library.sequential:
                if best is None:
                    best = (0.0, ())
                continue
            for output in library.output_pins(master):
                next_net = nets.net_of.get((component, output))
                if next_net:
                    found = longest(next_net, depth + 1)
                    if found and (best is None or found[0] > best[0]):
                        best = found
        memo[net] = None if best is None else (length + best[0], (net,) + best[1])
        return memo[net]

    read_pins = {bank: [] for bank in banks}
    for (component, pin), net in nets.net_of.items():
        if component in read_pins and pin.startswith("rd_out["):
            read_pins[component].append((int(pin[7:-1]), pin, net))

    worst = None
    open_pins = 0
    dead_ends = []
    for bank in banks:
        bank_worst = None
        open_pins += 256 - len(read_pins[bank])
        for _, pin, net in sorted(read_pins[bank]):
            try:
                found = longest(net)
            except RecursionError as error:
                print(f"route_length: {bank} {pin}: {error}")
                print("FAIL")
                return 1
            if found is None:
                dead_ends.append(f"{bank} {pin}")
            elif bank_worst is None or found[0] > bank_worst[0]:
                bank_worst = (found[0], pin, found[1])
        if bank_worst:
            length, pin, path = bank_worst
            print(f"{bank:40s} {pin:12s} {length:7.1f} um over {len(path)} nets: "
                  + ", ".join(f"{net} {net_length(net) or 0.0:.1f}" for net in path))
            if worst is None or length > worst[0]:
                worst = (length, bank, pin, path)

    kind = "half-perimeter estimate" if use_estimate else "routed"
    if worst is None:
        print("route_length: no read path from any bank reaches a register")
        print("FAIL")
        return 1
    length, bank, pin, path = worst
    print("worst path: " + ", ".join(f"{net} {net_length(net) or 0.0:.1f}" for net in path))
    print(f"read data route ({kind}): worst {length:.1f} um at {bank} {pin}, limit {args.limit:.0f} um")
    faults = []
    if unmeasured:
        missing = "unplaced pins or no LEF" if use_estimate else "no routing"
        faults.append(f"{len(unmeasured)} nets on the read paths have {missing}, first {sorted(unmeasured)[0]}")
    if unfollowed:
        faults.append(f"the read paths pass cells with no Liberty: {', '.join(sorted(unfollowed)[:5])}")
    if dead_ends:
        faults.append(f"{len(dead_ends)} read data pins reach no register, first {dead_ends[0]}")
    if open_pins:
        faults.append(f"{open_pins} read data pins of the banks are not connected")
    if length > args.limit:
        faults.append(f"{length:.1f} um is over the limit of {args.limit:.0f} um")
    for fault in faults:
        print("route_length: " + fault)
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
