#!/usr/bin/env python3
# ============================================================================
# utilization.py : outline ratio and utilization against the floorplan
# ============================================================================

import os
import re
import sys
from pathlib import Path

# Outline targets of the specification; the partition's utilization is the floorplan's figure
ASPECT_TARGETS = {"pbuf_cluster": 1.5, "pbuf_top": 2.0, "pbuf_top_2p": 2.0}
UTILIZATION_TARGETS = {"pbuf_cluster": 58.0}
# The derivative keeps the released top's die, in um
DIE_TARGETS = {"pbuf_top_2p": (475.2, 237.6)}
DIE_TOLERANCE_UM = 0.001
ASPECT_TOLERANCE_PERCENT = 0.5
UTILIZATION_TOLERANCE_POINTS = 1.0

KIT_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SRAM_MASTERS = {
    "pbuf_cluster": (),
    "pbuf_top": ("fakeram_256x64", "fakeram7_256x32", "fakeregfile_64x64"),
    "pbuf_top_2p": ("fakeram7_256x32", "fakeregfile_64x64", "fakeregfile_128x64"),
}


class CheckError(Exception):
    pass


def read_text(path):
    try:
        return Path(path).read_text()
    except OSError as error:
        raise CheckError(f"cannot read {path} ({error.strerror})") from error


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        for name, width, height in re.findall(
                r"^MACRO\s+(\S+).*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", read_text(path), re.MULTILINE | re.DOTALL):
            sizes[name] = float(width) * float(height)
    return sizes


# Utilization is standard-cell area over the core area that macros and partitions leave free. Fill, decap and
# tap cells are left out. The core is the extent of the rows.
def measure(def_path, sizes):
    text = read_text(def_path)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.MULTILINE)
    die = re.search(r"^DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text, re.MULTILINE)
    rows = re.findall(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)",
                      text, re.MULTILINE)
    components = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.MULTILINE | re.DOTALL)
    if not (units and die and rows and components):
        raise CheckError(f"{def_path} lacks units, die area, rows or components")

    dbu = float(units.group(1))
    x0, y0, x1, y1 = (int(value) for value in die.groups())
    heights = sorted({int(row[2]) for row in rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    if row_height <= 0:
        raise CheckError(f"{def_path}: fewer than two rows")
    left = min(int(row[1]) for row in rows)
    bottom = min(int(row[2]) for row in rows)
    right = max(int(row[1]) + int(row[3]) * int(row[5]) for row in rows)
    top = max(int(row[2]) for row in rows) + row_height
    core_area = (right - left) * (top - bottom) / dbu ** 2

    cell_area = 0.0
    macro_area = 0.0
    entries = re.findall(r"^\s*-\s+(\S+)\s+(\S+)", components.group(2), re.MULTILINE)
    if len(entries) != int(components.group(1)):
        raise CheckError(f"{def_path}: {len(entries)} components read of {components.group(1)}")
    for _, master in entries:
        if master not in sizes:
            raise CheckError(f"{def_path}: no LEF size for {master}")
        if not KIT_CELL.search(master):
            macro_area += sizes[master]
        elif not PHYSICAL.match(master):
            cell_area += sizes[master]

    return {
        "width": (x1 - x0) / dbu,
        "height": (y1 - y0) / dbu,
        "utilization": 100.0 * cell_area / (core_area - macro_area),
    }


def main():
    level = sys.argv[1]
    stage = sys.argv[2] if len(sys.argv) > 2 else "7_final"
    build = Path("build") / level
    platform = Path(os.environ.get("PLATFORM_DIR", Path(os.environ.get("FLOW_HOME", "")) / "platforms/asap7"))

    try:
        lefs = [platform / f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
        lefs += [platform / f"lef/{master}.lef" for master in SRAM_MASTERS[level]]
        if level != "pbuf_cluster":
            lefs.append(Path("build/pbuf_cluster/pbuf_cluster.lef"))
        sizes = lef_sizes(lefs)

        floorplan = measure(build / "2_floorplan.def", sizes)
        placed = measure(build / "4_place.def", sizes)
        final = measure(build / f"{stage}.def", sizes)
    except CheckError as error:
        print(f"FAIL utilization {level} {stage}: {error}")
        return 1

    failures = []
    aspect_target = ASPECT_TARGETS[level]
    aspect = final["width"] / final["height"]
    if abs(aspect - aspect_target) > ASPECT_TOLERANCE_PERCENT / 100.0 * aspect_target:
        failures.append(f"outline ratio {aspect:.4f} against {aspect_target:.4f}")

    if level in DIE_TARGETS:
        width, height = DIE_TARGETS[level]
        if abs(final["width"] - width) > DIE_TOLERANCE_UM or abs(final["height"] - height) > DIE_TOLERANCE_UM:
            failures.append(f"die {final['width']:.3f} x {final['height']:.3f} um against {width} x {height} um")

    target_text = ""
    if level in UTILIZATION_TARGETS:
        target = UTILIZATION_TARGETS[level]
        if abs(floorplan["utilization"] - target) > UTILIZATION_TOLERANCE_POINTS:
            failures.append(f"floorplan utilization {floorplan['utilization']:.1f} % against {target:.1f} %")
        target_text = f" (target {target:.1f} +- {UTILIZATION_TOLERANCE_POINTS:.1f})"

    verdict = "FAIL" if failures else "PASS"
    print(f"{verdict} utilization {level} {stage}: outline {final['width']:.2f} x {final['height']:.2f} um, "
          f"ratio {aspect:.4f} (target {aspect_target:.2f} +- {ASPECT_TOLERANCE_PERCENT} %); utilization "
          f"{floorplan['utilization']:.1f} % at floorplan{target_text}, {placed['utilization']:.1f} % placed, "
          f"{final['utilization']:.1f} % at {stage}" + (f"; {', '.join(failures)}" if failures else ""))
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
