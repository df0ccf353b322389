#!/usr/bin/env python3
# ============================================================================
# area_by_kind.py : cell area of a netlist by kind and by register group
# ============================================================================

import re
import sys
from collections import defaultdict
from pathlib import Path

OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "CON", "SN", "H", "L"}
CELL = re.compile(r"^\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
PIN = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text()
        for name, width, height in re.findall(r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text,
                                              re.MULTILINE | re.DOTALL):
            sizes[name] = float(width) * float(height)
    return sizes


# Register group of a flop: its RTL name without bit and element indices
def group_name(instance):
    name = instance.lstrip("\\").split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


def main():
    netlist, lefs = sys.argv[1], sys.argv[2:]
    sizes = lef_sizes(lefs)
    cells = []
    for master, name, pins in CELL.findall(Path(netlist).read_text()):
        cells.append((master, name, dict(PIN.findall(pins))))

    driver = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = index

    # An enable multiplexer drives a flop's D and reads that flop's output, directly or through one inverter
    kinds = defaultdict(float)
    counted = set()
    groups = defaultdict(lambda: [0, 0.0])
    for index, (master, name, pins) in enumerate(cells):
        if not master.startswith("DFF"):
            continue
        groups[group_name(name)][0] += 1
        groups[group_name(name)][1] += sizes[master]
        own = {pins.get("QN"), pins.get("Q")} - {None}
        source = driver.get(pins.get("D"))
        if source is None or source in counted:
            continue
        inputs = {net for pin, net in cells[source][2].items() if pin not in OUTPUT_PINS}
        inverted = {cells[driver[net]][2].get("Y") for net in inputs
                    if net in driver and cells[driver[net]][0].startswith("INV")
                    and set(cells[driver[net]][2].values()) & own}
        if inputs & own or inverted - {None}:
            counted.add(source)

    for index, (master, name, pins) in enumerate(cells):
        area = sizes[master]
        if master.startswith("DFF") or master.startswith("SDF"):
            kinds["flops"] += area
        elif master.startswith("ICG"):
            kinds["clock gates"] += area
        elif index in counted:
            kinds["enable multiplexers"] += area
        else:
            kinds["other logic"] += area

    total = sum(kinds.values())
    print(f"{'kind':<24}{'area um2':>10}")
    for kind in ("flops", "clock gates", "enable multiplexers", "other logic"):
        print(f"{kind:<24}{kinds[kind]:>10.1f}")
    print(f"{'total':<24}{total:>10.1f}")
    print()
    print(f"{'register group':<36}{'flops':>7}{'area um2':>10}")
    for group, (count, area) in sorted(groups.items()):
        print(f"{group:<36}{count:>7}{area:>10.1f}")


if __name__ == "__main__":
    main()
