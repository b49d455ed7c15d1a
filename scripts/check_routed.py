#!/usr/bin/env python3
"""Fail a routed layout on unrouted nets, router markers or negative slack that signoff/pending does not list."""
import argparse
import fnmatch
import re
import sys

SUPPLY = {"VDD", "VSS"}


def pending_keys(path):
    keys = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not line.startswith("#"):
                keys.append(words[0])
    return keys


def listed(keys, wanted):
    return [key for key in keys if fnmatch.fnmatch(wanted, key) or fnmatch.fnmatch(key, wanted)]


def unrouted_nets(def_path):
    with open(def_path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = re.search(r"^END NETS", text, re.M)
    if not start or not end:
        raise ValueError(f"{def_path} has no NETS section")
    found = []
    for statement in text[start.end():end.start()].split(";"):
        head = re.match(r"\s*-\s+(\S+)", statement)
        if not head or head.group(1) in SUPPLY:
            continue
        body = statement[head.end():]
        split = re.search(r"\s\+\s+[A-Z]", body)
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)[^)]*\)", body[:split.start()] if split else body)
        if len(connections) > 1 and not re.search(r"\+\s+(ROUTED|FIXED|COVER)\s", body):
            found.append(head.group(1))
    return found


def router_markers(drc_path):
    with open(drc_path) as handle:
        blocks = handle.read().split("violation type:")[1:]
    signal = supply = 0
    for block in blocks:
        sources = re.search(r"srcs:(.*)", block)
        nets = re.findall(r"net:(\S+)", sources.group(1)) if sources else []
        if nets and all(net in SUPPLY for net in nets) and "inst:" not in sources.group(1):
            supply += 1
        else:
            signal += 1
    return signal, supply


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("drc_report")
    parser.add_argument("timing_report")
    parser.add_argument("--pending", default="signoff/pending")
    args = parser.parse_args()

    faults = []
    try:
        keys = pending_keys(args.pending)
        unrouted = unrouted_nets(args.def_file)
        signal, supply = router_markers(args.drc_report)
        with open(args.timing_report) as handle:
            head = handle.readline()
    except (OSError, ValueError) as error:
        print(f"check_routed: cannot read the inputs: {error}")
        print("FAIL")
        return 1

    match = re.match(r"setup wns (\S+) tns (\S+), hold wns (\S+)", head)
    if not match:
        print(f"check_routed: no slack line in {args.timing_report}")
        print("FAIL")
        return 1
    setup, tns, hold = (float(value) for value in match.groups())
    print(f"unrouted nets {len(unrouted)}, router markers {signal} on signals and {supply} between supply shapes, "
          f"setup {setup:.1f} ps (tns {tns:.1f}), hold {hold:.1f} ps")

    if unrouted:
        faults.append(f"{len(unrouted)} nets are not routed, first {unrouted[0]}")
    if signal and not listed(keys, "ndpsync:routing:rules/*"):
        faults.append(f"{signal} router markers on signal nets, and no pending row for routing rules")
    if supply and not listed(keys, "ndpsync:routing:rules/*"):
        faults.append(f"{supply} router markers between supply shapes, and no pending row for routing rules")
    if setup < 0 and not listed(keys, "ndpsync:slack:setup/*"):
        faults.append(f"setup slack {setup:.1f} ps, and no pending row for setup slack")
    if hold < 0 and not listed(keys, "ndpsync:slack:hold/*"):
        faults.append(f"hold slack {hold:.1f} ps, and no pending row for hold slack")
    for fault in faults:
        print("check_routed: " + fault)
    print("FAIL" if faults else "PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
