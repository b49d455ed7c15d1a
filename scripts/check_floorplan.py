#!/usr/bin/env python3
"""Hold a placed DEF and the flow settings to the floorplan and scan plan."""
import glob
import os
import re
import sys

from defread import Def, read_pin_order, side_of

PAIR_PATTERN = re.compile(r"g_pair\[(\d+)\]\.u_channel\.u_bank_([ab])\.u_macro$")


def settings(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set (\w+) (\S+|\{[^}]*\})$", line.strip())
            if match:
                values[match.group(1)] = match.group(2)
    return values


def master_sizes():
    sizes = {}
    lefs = glob.glob(os.path.expandvars("$FLOW_HOME/platforms/asap7/lef/*.lef"))
    for path in lefs:
        with open(path) as handle:
            text = handle.read()
        for name, width, height in re.findall(r"^MACRO (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
            sizes[name] = (float(width), float(height))
    return sizes


def nets_of(path):
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    body = text[start.end():re.search(r"^END NETS", text, re.M).start()]
    nets = {}
    for entry in body.split(";"):
        name = re.search(r"^\s*-\s+(\S+)", entry)
        if name:
            nets[name.group(1).replace("\\", "")] = [
                (inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", entry)]
    return nets


def trace_chains(nets, masters, count):
    pins = {}
    for net, members in nets.items():
        for inst, pin in members:
            pins[(inst, pin)] = net

    # the next scan input or scan output behind a net, through buffers and inverters that repair added
    def successor(net, chain):
        queue, seen = [net], set()
        while queue:
            net = queue.pop(0)
            if net in seen or net not in nets:
                continue
            seen.add(net)
            for inst, pin in nets[net]:
                if inst == "PIN" and pin == f"scan_out[{chain}]":
                    return "end", None
                if pin == "SI":
                    return "flop", inst
            for inst, pin in nets[net]:
                if pin == "A" and masters.get(inst, "").startswith(("BUF", "INV", "HB", "CKINV", "CKBUF")):
                    queue.append(pins.get((inst, "Y")))
        return None, None

    chains = []
    for chain in range(count):
        net = pins.get(("PIN", f"scan_in[{chain}]"))
        length, reached = 0, False
        while net is not None and length <= len(masters):
            kind, flop = successor(net, chain)
            if kind == "end":
                reached = True
                break
            if kind is None:
                break
            length += 1
            net = pins.get((flop, "QN"))
        chains.append((chain, length, reached))
    return chains


def main(def_path, settings_path, order_path="flow/pin_order.txt"):
    plan = settings(settings_path)
    layout = Def(def_path)
    sizes = master_sizes()
    faults = []
    halo = float(plan["macro_halo"])
    left, bottom, right, top = layout.die
    margin = float(plan["core_margin"])
    row_gap = float(plan.get("bank_row_gap", 0.0))
    core = (left + margin, bottom + margin, right - margin, top - margin)
    core_width, core_height = core[2] - core[0], core[3] - core[1]
    aspect = core_width / core_height
    if "core_size" in plan:
        planned = [float(value) for value in plan["core_size"].strip("{}").split()]
        if abs(core_width - planned[0]) > 1e-3 or abs(core_height - planned[1]) > 1e-3:
            faults.append(f"core {core_width:.3f} x {core_height:.3f} um, planned {planned[0]} x {planned[1]}")
    if abs(aspect - float(plan["core_aspect"])) > 0.01:
        faults.append(f"core aspect {aspect:.3f}, planned {plan['core_aspect']}")

    macros, cells = [], []
    cell_area = 0.0
    for name, master, status, x, y, orient in layout.components:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        box = (x, y, x + width, y + height)
        if master.startswith("fakeram"):
            macros.append((name, master, status, box, orient))
        elif master.startswith(("FILLER", "DECAP")):
            continue
        else:
            cells.append((name, box))
            if not master.startswith("TAPCELL"):
                cell_area += width * height
    macro_area = sum((box[2] - box[0]) * (box[3] - box[1]) for _, _, _, box, _ in macros)
    tap_area = sum((box[2] - box[0]) * (box[3] - box[1]) for name, box in cells if name.startswith("TAP"))
    utilization = (cell_area + tap_area + macro_area) / (core_width * core_height)
    start = float(plan["core_utilization"])
    if not start <= utilization <= start + 0.15:
        faults.append(f"utilization {100 * utilization:.1f}%, expected {100 * start:.0f}% to {100 * start + 15:.0f}%")

    pairs = {}
    grid = 0.001
    for name, master, status, box, orient in macros:
        if status not in ("FIXED", "FIRM", "COVER"):
            faults.append(f"{name} is {status}")
        if any(abs(value / grid - round(value / grid)) > 1e-6 for value in box[:2]):
            faults.append(f"{name} is off the manufacturing grid")
        if box[0] < core[0] - 1e-6 or box[1] < core[1] - 1e-6 or box[2] > core[2] + 1e-6 or box[3] > core[3] + 1e-6:
            faults.append(f"{name} lies outside the core")
        match = PAIR_PATTERN.search(name)
        if master == "fakeram7_256x256":
            if not match:
                faults.append(f"{name} belongs to no pair")
                continue
            wanted = "FN" if match.group(2) == "a" else "N"
            if orient != wanted:
                faults.append(f"{name} is {orient}, expected {wanted} ({'MY' if wanted == 'FN' else 'R0'})")
            pairs.setdefault(int(match.group(1)), {})[match.group(2)] = box
        else:
            if orient != "N":
                faults.append(f"{name} is {orient}, expected N (R0)")
            if box[1] < core[1] + 2 * 84.0 + row_gap or box[0] > core[0] + core_width / 2:
                faults.append(f"{name} is not in the west half of the north strip")
    if sorted(pairs) != list(range(8)):
        faults.append(f"pairs found: {sorted(pairs)}")
    for pair, banks in sorted(pairs.items()):
        if set(banks) != {"a", "b"}:
            faults.append(f"pair {pair} has banks {sorted(banks)}")
            continue
        channel = banks["b"][0] - banks["a"][2]
        if not 13.0 <= channel <= 16.0 or banks["a"][1] != banks["b"][1]:
            faults.append(f"pair {pair}: channel {channel:.2f} um, A at y {banks['a'][1]}, B at y {banks['b'][1]}")
        row = banks["a"][1] - core[1]
        if abs(row - (pair // 4) * (84.0 + row_gap)) > 0.01:
            faults.append(f"pair {pair} is at {row:.2f} um above the core edge, expected row {pair // 4}")
    for i, (name, _, _, box, _) in enumerate(macros):
        for other, _, _, other_box, _ in macros[i + 1:]:
            if box[0] < other_box[2] and other_box[0] < box[2] and box[1] < other_box[3] and other_box[1] < box[3]:
                faults.append(f"{name} overlaps {other}")

    keepouts = [(box[0] - halo, box[1] - halo, box[2] + halo, box[3] + halo) for _, _, _, box, _ in macros]
    intruders = [name for name, box in cells
                 if any(box[0] < k[2] - 1e-6 and k[0] < box[2] - 1e-6 and box[1] < k[3] - 1e-6 and k[1] < box[3] - 1e-6
                        for k in keepouts)]
    if intruders:
        faults.append(f"{len(intruders)} cells in macro keep-outs, first {intruders[:3]}")

    edges = read_pin_order(order_path)
    for edge, names in edges.items():
        for name in names:
            if name in layout.pins and side_of(layout.pins[name], layout.die) != edge:
                faults.append(f"pin {name} is not on the {edge} edge")
    layers = [int(layer[1:]) for layer in re.findall(r"M\d", plan["signal_layers"] + plan["clock_layers"])]
    if not layers or min(layers) < 1 or max(layers) > 7:
        faults.append(f"routing layers {plan['signal_layers']}, {plan['clock_layers']} leave M1-M7")
    for name, pin in layout.pins.items():
        if pin[0] and int(pin[0][1:]) > 7:
            faults.append(f"signal pin {name} on {pin[0]}")

    masters = {name: master for name, master, *_ in layout.components}
    chains = trace_chains(nets_of(def_path), masters, int(plan["scan_chains"]))
    broken = [chain for chain, length, reached in chains if not reached or length == 0]
    if broken:
        faults.append(f"scan chains not traced from scan_in to scan_out: {broken}")
    lengths = [length for _, length, _ in chains]
    # spare flops stand outside the chains
    scan_flops = sum(1 for name, master, *_ in layout.components
                     if master.startswith("SDFH") and not name.startswith("spare_"))
    if sum(lengths) != scan_flops:
        faults.append(f"{sum(lengths)} flops in chains, but {scan_flops} scan flops placed")

    print(f"core {core_width:.2f} x {core_height:.2f} um (aspect {aspect:.3f}), utilization {100 * utilization:.1f}%, "
          f"{len(macros)} macros, {len(pairs)} pairs, {len(chains) - len(broken)} chains of {min(lengths)} to "
          f"{max(lengths)} flops")
    for fault in faults[:40]:
        print("FAIL: " + fault)
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:]))
