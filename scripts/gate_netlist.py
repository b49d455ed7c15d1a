#!/usr/bin/env python3
"""Cell models and scan chains of a gate netlist, for the netlist simulations."""
import argparse
import glob
import os
import re
import shlex
import subprocess
import sys

GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
HAND_MODELS = ("tb/models/ICGx1_ASAP7_75t_L.v", "tb/models/ICG_sizes_ASAP7_75t_L.v", "tb/models/fakeram7_128x64.v")
CHAINS = 16


def platform_dir():
    return os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")


def liberty_files():
    lib_dir = os.path.join(platform_dir(), "lib", "NLDM")
    return sorted(path for vt in ("LVT", "SLVT") for group in GROUPS
                  for path in glob.glob(os.path.join(lib_dir, f"asap7sc7p5t_{group}_{vt}_SS_nldm_*.lib*")))


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
        self.instances = {}
        self.aliases = []
        pattern = re.compile(r"^\s*(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", re.S)
        pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
        for statement in text.split(";"):
            words = statement.split(None, 1)
            if not words or words[0] in ("module", "endmodule", "input", "output", "inout", "wire", "reg", "supply0",
                                         "supply1"):
                continue
            if words[0] == "assign":
                left, _, right = words[1].partition("=")
                self.aliases.append((clean(left), clean(right)))
                continue
            match = pattern.match(statement)
            if not match:
                continue
            master, name, body = match.groups()
            self.instances[clean(name)] = (master, {pin: clean(net) for pin, net in pin_pattern.findall(body)})


def clean(name):
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


class Models:
    """Ports and plain functions of the cell models, read back from their Verilog."""

    def __init__(self, paths):
        self.outputs = {}
        self.inputs = {}
        self.function = {}
        for path in paths:
            with open(path) as handle:
                text = handle.read()
            for match in re.finditer(r"^\s*module\s+(\w+)(.*?)^\s*endmodule", text, re.S | re.M):
                name, body = match.groups()
                self.outputs[name] = set(re.findall(r"\boutput\s+(?:wire\s+|reg\s+)?(?:\[[^]]*\]\s*)?(\w+)", body))
                self.inputs[name] = set(re.findall(r"\binput\s+(?:wire\s+)?(?:\[[^]]*\]\s*)?(\w+)", body))
                plain = re.search(r"assign\s+(\w+)\s*=\s*(~?)\s*(\w+)\s*;", body)
                if plain and len(self.inputs[name]) == 1 and len(self.outputs[name]) == 1 \
                        and body.count("assign") == 1 and "always" not in body:
                    self.function[name] = "invert" if plain.group(2) else "buffer"


def write_models(netlist_path, folder):
    os.makedirs(folder, exist_ok=True)
    cells = os.path.join(folder, "cells.v")
    if not os.path.exists(cells):
        command = os.environ.get("MODELS", "")
        if not command:
            raise RuntimeError("MODELS is not set to the command that writes the Verilog models of a Liberty file")
        libraries = liberty_files()
        if not libraries:
            raise RuntimeError(f"no Liberty files under {platform_dir()}")
        parts = []
        for library in libraries:
            result = subprocess.run(shlex.split(command) + [library], capture_output=True, text=True)
            if result.returncode != 0 or "module" not in result.stdout:
                raise RuntimeError(f"{command} {library} failed: {result.stderr.strip()[:300]}")
            parts.append(result.stdout)
        with open(cells + ".part", "w") as handle:
            handle.write("\n".join(parts))
        os.replace(cells + ".part", cells)

    ram = os.path.join(folder, "fakeram7_256x256.v")
    with open(os.path.join(platform_dir(), "verilog", "fakeram7_256x256.v")) as handle:
        text = handle.read()
    # the kit's model ORs a write into the old word
    plain = text.replace("(wd_in) | (mem[addr_in])", "wd_in")
    if plain == text:
        raise RuntimeError("the kit's fakeram7_256x256 model has changed; its write is not the one expected")
    with open(ram, "w") as handle:
        handle.write(plain)

    files = [cells, *HAND_MODELS, ram]
    models = Models(files)
    netlist = Netlist(netlist_path)
    missing = {}
    for master, pins in netlist.instances.values():
        if master not in models.outputs:
            missing.setdefault(master, 0)
            missing[master] += len(pins)
    connected = sorted(master for master, count in missing.items() if count)
    if connected:
        raise RuntimeError(f"no model for {len(connected)} connected cells: {', '.join(connected[:8])}")
    physical = os.path.join(folder, "physical.v")
    with open(physical, "w") as handle:
        for master in sorted(missing):
            handle.write(f"module {master}();\nendmodule\n")
    files.append(physical)
    with open(os.path.join(folder, "models.f"), "w") as handle:
        handle.write("\n".join(os.path.abspath(path) for path in files) + "\n")
    print(f"models: {len(models.outputs)} cells, {len(missing)} physical cells without pins: {', '.join(sorted(missing))}")


def trace_chains(netlist_path, models_list, output):
    with open(models_list) as handle:
        models = Models([line.strip() for line in handle if line.strip()])
    netlist = Netlist(netlist_path)

    sinks = {}
    outputs_of = {}
    for name, (master, pins) in netlist.instances.items():
        for pin, net in pins.items():
            if pin in models.inputs.get(master, ()):
                sinks.setdefault(net, []).append((name, pin))
            elif pin in models.outputs.get(master, ()):
                outputs_of.setdefault(name, {})[pin] = net
    for left, right in netlist.aliases:
        sinks.setdefault(right, []).append(("=" + left, "A"))

    # spare flops stand outside the chains
    scan_flops = {name for name, (master, pins) in netlist.instances.items()
                  if "SI" in models.inputs.get(master, ()) and "SE" in models.inputs.get(master, ())
                  and not name.startswith("spare_")}

    def next_stop(net):
        """Scan inputs and ports reached from a net through buffers and inverters, with the inversions."""
        stops = []
        queue = [(net, 0)]
        seen = set()
        while queue:
            current, inversions = queue.pop()
            if current in seen:
                continue
            seen.add(current)
            if current.startswith("scan_out["):
                stops.append(("port", current, inversions))
            for name, pin in sinks.get(current, ()):
                if name.startswith("="):
                    queue.append((name[1:], inversions))
                    continue
                master = netlist.instances[name][0]
                if name in scan_flops and pin == "SI":
                    stops.append(("flop", name, inversions))
                elif models.function.get(master):
                    out = next(iter(outputs_of.get(name, {}).values()), None)
                    if out:
                        queue.append((out, inversions + (models.function[master] == "invert")))
        return stops

    lines = []
    faults = []
    chained = set()
    for chain in range(CHAINS):
        net = f"scan_in[{chain}]"
        flops = 0
        inversions = 0
        last = net
        broken = None
        while broken is None:
            stops = next_stop(net)
            if len(stops) != 1:
                where = f"after {last}" if flops else "at its input"
                kind = "ends nowhere" if not stops else f"forks to {', '.join(stop[1] for stop in stops[:3])}"
                broken = f"chain {chain} {kind} {where} ({flops} flops)"
                break
            kind, name, path_inversions = stops[0]
            inversions += path_inversions
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    broken = f"chain {chain} ends at {name}"
                break
            if name in chained:
                broken = f"chain {chain} runs into {name} a second time"
                break
            chained.add(name)
            flops += 1
            pins = outputs_of.get(name, {})
            if "QN" in pins:
                inversions += 1
                net = pins["QN"]
            elif "Q" in pins:
                net = pins["Q"]
            else:
                broken = f"chain {chain}: {name} drives nothing"
            last = name
        if broken:
            faults.append(broken)
            continue
        lines.append(f"{chain} {flops} {inversions % 2}")
        print(f"chain {chain:2d}: {flops:4d} flops, {'inverting' if inversions % 2 else 'not inverting'}")
    unchained = len(scan_flops - chained)
    print(f"chains: {len(chained)} of {len(scan_flops)} scan flops chained")
    if unchained:
        faults.append(f"{unchained} scan flops are on no chain")
    with open(output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for fault in faults:
        print("chains: " + fault)
    return 1 if faults else 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("task", choices=("models", "chains"),
                        help="models: write OUTPUT/models.f, the model files that the netlist needs; "
                             "chains: write OUTPUT, one line per chain with its index, flops and 1 if it inverts")
    parser.add_argument("netlist")
    parser.add_argument("output")
    parser.add_argument("--models", help="models.f that the models task wrote (chains only)")
    args = parser.parse_args()
    try:
        if args.task == "models":
            write_models(args.netlist, args.output)
            return 0
        return trace_chains(args.netlist, args.models, args.output)
    except (OSError, RuntimeError, KeyError) as error:
        print(f"gate_netlist: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
