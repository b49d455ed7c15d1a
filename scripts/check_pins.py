#!/usr/bin/env python3
"""Hold the placed pins to the pin order file: every port bit on its edge, in the listed order."""
import sys

from defread import Def, read_pin_order, side_of

# clockwise: west and north run upward and eastward, east and south the other way
ASCENDING = {"west": True, "north": True, "east": False, "south": False}


def main(def_path, order_path):
    layout = Def(def_path)
    edges = read_pin_order(order_path)
    faults = []
    listed = [pin for pins in edges.values() for pin in pins]
    for name in sorted(set(layout.pins) - set(listed)):
        faults.append(f"{name} is placed but not in {order_path}")
    for name in sorted(set(listed) - set(layout.pins)):
        faults.append(f"{name} is listed but not placed")
    if len(listed) != len(set(listed)):
        faults.append("a pin is listed twice")
    for edge, pins in edges.items():
        axis = 2 if edge in ("west", "east") else 1
        previous = None
        for name in pins:
            pin = layout.pins.get(name)
            if pin is None:
                continue
            side = side_of(pin, layout.die)
            if side != edge:
                faults.append(f"{name} is on the {side} edge, not the {edge}")
            position = pin[axis]
            if previous is not None and (position <= previous[1]) == ASCENDING[edge]:
                faults.append(f"{name} at {position:.3f} is out of order after {previous[0]} at {previous[1]:.3f}")
            previous = (name, position)
    for edge, pins in edges.items():
        axis = 2 if edge in ("west", "east") else 1
        placed = [name for name in pins if name in layout.pins]
        if placed:
            print(f"{edge}: {len(placed)} pins, {placed[0]} at {layout.pins[placed[0]][axis]:.3f} "
                  f"to {placed[-1]} at {layout.pins[placed[-1]][axis]:.3f} um")

    # stream groups on the north edge
    north = [name for name in edges.get("north", []) if name in layout.pins]
    groups = {}
    for prefix in ("s_fft_", "m_est_"):
        members = [layout.pins[name][1] for name in north if name.startswith(prefix)]
        if not members:
            faults.append(f"no {prefix}* pin on the north edge")
            continue
        groups[prefix] = (min(members), max(members))
        print(f"north {prefix}*: {len(members)} pins from {min(members):.3f} to {max(members):.3f} um")
    if len(groups) == 2 and groups["s_fft_"][1] >= groups["m_est_"][0]:
        faults.append("the FFT stream group does not lie west of the estimate stream group")
    for fault in faults[:40]:
        print("FAIL: " + fault)
    print(f"pins: {len(layout.pins)} placed, {len(listed)} listed, {len(faults)} faults")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]))
