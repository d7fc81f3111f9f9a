#!/usr/bin/env python3
import csv
import json
import os
import re
import sys

RAILS = ("VDD", "VSS")


class Unusable(Exception):
    pass


def setting(name):
    value = os.environ.get(name, "")
    if not value:
        raise Unusable(f"{name} is not set")
    return value


def existing(path):
    if not os.path.isfile(path):
        raise Unusable(f"no file at {path}")
    return path


def figure(report_path, name):
    with open(existing(report_path)) as handle:
        report = json.load(handle)
    value = report.get("figures", {}).get(name)
    if value is None:
        raise Unusable(f"{report_path} gives no {name}")
    return float(value)


# SLICE OUTLINES
def slice_size(lef_path, master):
    text = open(existing(lef_path)).read()
    block = re.search(rf"MACRO\s+{master}\b(.*?)END\s+{master}\b", text, re.S)
    size = block and re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", block.group(1))
    if not size:
        raise Unusable(f"{lef_path} gives no size for {master}")
    return float(size.group(1)), float(size.group(2))


def slice_outlines(def_path, lef_path, master):
    text = open(existing(def_path)).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        raise Unusable(f"{def_path} has no UNITS line")
    dbu = float(units.group(1))
    width, height = slice_size(lef_path, master)
    outlines = {}
    pattern = rf"-\s+(\S+)\s+{master}\b[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)"
    for name, x, y, orient in re.findall(pattern, text):
        dx, dy = (height, width) if orient in ("E", "W", "FE", "FW") else (width, height)
        x0, y0 = int(x) / dbu, int(y) / dbu
        outlines[name.replace("\\", "")] = (x0, y0, x0 + dx, y0 + dy)
    if not outlines:
        raise Unusable(f"{def_path} places no {master}")
    return outlines


# GRID VOLTAGES
# Columns are found by name, so that the node and segment forms both serve. A segment counts
# under a slice when either end lies inside it.
def column(header, *names):
    for index, label in enumerate(header):
        if label.strip().lower() in names:
            return index
    return None


def nodes(path):
    with open(existing(path), newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if not header:
            raise Unusable(f"{path} is empty")
        voltage = column(header, "voltage", "v", "volts", "voltage_v")
        instance = column(header, "instance", "inst")
        points = []
        for pair in (("x", "y"), ("x location", "y location"), ("x_um", "y_um"), ("x0", "y0"), ("x1", "y1")):
            xi, yi = column(header, pair[0]), column(header, pair[1])
            if xi is not None and yi is not None:
                points.append((xi, yi))
        if voltage is None or not points:
            raise Unusable(f"{path}: no voltage and coordinate columns in {header}")
        for row in rows:
            if not row:
                continue
            owner = row[instance].replace("\\", "") if instance is not None else ""
            try:
                yield owner, [(float(row[xi]), float(row[yi])) for xi, yi in points], float(row[voltage])
            except (ValueError, IndexError):
                raise Unusable(f"{path}: unreadable row {row}")


def worst_under(path, outlines, rail):
    worst = {}
    for owner, points, volts in nodes(path):
        for name, (x0, y0, x1, y1) in outlines.items():
            if owner == name or any(x0 <= x <= x1 and y0 <= y <= y1 for x, y in points):
                if name not in worst:
                    worst[name] = volts
                elif rail == "VDD":
                    worst[name] = min(worst[name], volts)
                else:
                    worst[name] = max(worst[name], volts)
    return worst


def main():
    ir_dir = setting("IR_DIR")
    voltages = {rail: existing(os.path.join(ir_dir, f"{rail}.voltage.csv")) for rail in RAILS}
    top_share = float(setting("TOP_SHARE_PCT"))
    slice_share = float(setting("SLICE_SHARE_PCT"))
    master = os.environ.get("SLICE_MASTER", "kcc_slice")
    outlines = slice_outlines(setting("TOP_DEF"), setting("SLICE_LEF"), master)

    # The supply follows from the top run's own drop, in mV and in percent.
    top_report = setting("TOP_REPORT")
    drop_pct = figure(top_report, "ir_drop_pct")
    if drop_pct <= 0:
        raise Unusable(f"{top_report} gives a drop of {drop_pct}%, which sets no supply")
    supply = figure(top_report, "ir_drop_mv") / drop_pct / 10.0
    slice_own = figure(setting("SLICE_REPORT"), "ir_drop_pct")

    worst = {}
    for rail in RAILS:
        worst[rail] = worst_under(voltages[rail], outlines, rail)

    failures = []
    print(f"IR drop per slice instance, supply {supply:.3f} V, slice's own drop {slice_own:.3f}%")
    print(f"shares: top grid {top_share}%, slice {slice_share}%, total {top_share + slice_share:.1f}% per rail")
    print()
    print(f"{'instance':<10} {'rail':<4} {'worst V':>9} {'top mV':>8} {'top %':>7} {'slice %':>8} {'total %':>8}")
    for name in sorted(outlines):
        for rail in RAILS:
            if name not in worst[rail]:
                failures.append(f"{name} {rail}: no grid node under the slice")
                print(f"{name:<10} {rail:<4} {'-':>9}")
                continue
            volts = worst[rail][name]
            drop = supply - volts if rail == "VDD" else volts
            top_pct = 100.0 * drop / supply
            total = top_pct + slice_own
            print(f"{name:<10} {rail:<4} {volts:9.5f} {1000 * drop:8.2f} {top_pct:7.3f} {slice_own:8.3f} {total:8.3f}")
            if top_pct > top_share:
                failures.append(f"{name} {rail}: top grid drop {top_pct:.3f}% is over its share of {top_share}%")
            if total > top_share + slice_share:
                failures.append(f"{name} {rail}: total {total:.3f}% is over {top_share + slice_share:.1f}%")
    if slice_own > slice_share:
        failures.append(f"slice's own drop {slice_own:.3f}% is over its share of {slice_share}%")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("IR INSTANCES FAIL" if failures else "IR INSTANCES PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Unusable as problem:
        print(f"IR INSTANCES FAIL: {problem}")
        sys.exit(2)
