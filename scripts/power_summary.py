import argparse
import re
import sys
import tomllib
from pathlib import Path


class Unreadable(Exception):
    pass


def result_lines(path):
    path = Path(path)
    if not path.is_file():
        raise Unreadable(f"{path}: missing, the run that writes it failed (see its log)")
    lines = [line for line in path.read_text().splitlines() if line.strip()]
    if not lines:
        raise Unreadable(f"{path}: empty")
    return lines


def parse(pattern, line, path):
    match = re.fullmatch(pattern, line)
    if not match:
        raise Unreadable(f"{path}: unparsed line: {line}")
    return match


# FLAT TIMING
FLAT_LINE = (r"(?P<mode>\w+) (?P<corner>\w+) (?P<check>setup|hold) wns (?P<wns>-?[\d.]+) "
             r"tns (?P<tns>-?[\d.]+) failing (?P<failing>\d+) endpoints (?P<endpoints>\d+) "
             r"from (?P<start>\S+) to (?P<end>\S+)")


PARASITICS_LINE = r"(?P<mode>\w+) (?P<corner>\w+) parasitics unannotated (?P<unannotated>\d+) partial (?P<partial>\d+)"


def flat_timing(files):
    passed = True
    for path in files:
        for line in result_lines(path):
            if " parasitics " in line:
                item = parse(PARASITICS_LINE, line, path)
                good = int(item["unannotated"]) == 0
                passed &= good
                print(f"{item['mode']:5} {item['corner']:4} SPEF   drivers with loads and no parasitics "
                      f"{item['unannotated']}, partly annotated {item['partial']}  {'pass' if good else 'FAIL'}")
                continue
            item = parse(FLAT_LINE, line, path)
            wns = float(item["wns"])
            tns = float(item["tns"])
            failing = int(item["failing"])
            good = wns >= 0.0 and tns >= 0.0 and failing == 0
            passed &= good
            print(f"{item['mode']:5} {item['corner']:4} {item['check']:5}  WNS {wns:9.3f} ns  "
                  f"TNS {tns:11.3f} ns  failing {failing:5} of {item['endpoints']}  "
                  f"worst {item['start']} -> {item['end']}  {'pass' if good else 'FAIL'}")
    return passed


# IDLE POWER
# Sign-off's bar for the share of cell pins whose activity the simulation gives
ANNOTATED_MIN_PCT = 95.0

POWER_LINE = (r"(?P<window>run|load|idle) (?P<level>\w+) cells (?P<cells>\d+) pins (?P<pins>\d+) "
              r"annotated (?P<annotated>\d+) cell_mw (?P<cell>[\d.eE+-]+) clock_mw (?P<clock>[\d.eE+-]+) "
              r"macro_mw (?P<macro>[\d.eE+-]+) pad_mw (?P<pad>[\d.eE+-]+)")
WINDOW_NAMES = {"run": "whole workload run", "load": "full load", "idle": "idle"}


def idle_power(files, limit_pct):
    power = {}
    passed = True
    for path in files:
        for line in result_lines(path):
            item = parse(POWER_LINE, line, path)
            key = (item["window"], item["level"])
            if key in power:
                raise Unreadable(f"{path}: {item['window']} {item['level']} given twice")
            pins = int(item["pins"])
            if pins == 0 or int(item["cells"]) == 0:
                raise Unreadable(f"{path}: no cells or pins in {item['level']}")
            power[key] = float(item["cell"])
            annotated_pct = 100.0 * int(item["annotated"]) / pins
            good = annotated_pct >= ANNOTATED_MIN_PCT
            passed &= good
            total = float(item["cell"]) + float(item["macro"]) + float(item["pad"])
            print(f"{item['window']:4} {item['level']:9}  standard cells {float(item['cell']):8.3f} mW "
                  f"(clock {float(item['clock']):7.3f})  macros {float(item['macro']):6.3f}  "
                  f"pads {float(item['pad']):6.3f}  all {total:8.3f} mW  "
                  f"pins annotated {item['annotated']} of {pins} ({annotated_pct:.2f}%, at least "
                  f"{ANNOTATED_MIN_PCT:g}%)  {'pass' if good else 'FAIL'}")

    for window in WINDOW_NAMES:
        for level in {key[1] for key in power}:
            if (window, level) not in power:
                raise Unreadable(f"no {WINDOW_NAMES[window]} power of {level}")
    load = sum(value for key, value in power.items() if key[0] == "load")
    idle = sum(value for key, value in power.items() if key[0] == "idle")
    if load <= 0.0:
        raise Unreadable("full-load power is not positive")
    ratio = 100.0 * idle / load
    good = ratio <= limit_pct
    passed &= good
    print(f"chip       standard cells, full load {load:.3f} mW, idle {idle:.3f} mW, ratio {ratio:.2f}% "
          f"(limit {limit_pct:g}%)  {'pass' if good else 'FAIL'}")
    return passed


# IR DROP
LEVEL_LINE = r"(?P<level>\w+) power_mw (?P<power>[\d.eE+-]+) pins (?P<pins>\d+) annotated (?P<annotated>\d+)"
DROP_LINE = (r"(?P<level>\w+) (?P<net>\w+) worst_mv (?P<worst>[\d.eE+-]+) "
             r"at_partition_mv (?P<at_pins>[\d.eE+-]+|none) supply_v (?P<supply>[\d.]+) "
             r"current_ma (?P<current>[\d.eE+-]+) sources (?P<sources>\d+)")
DENSITY_LINE = (r"(?P<level>\w+) (?P<net>\w+) layer (?P<layer>\w+) ratio (?P<ratio>[\d.eE+-]+) "
                r"current_ma (?P<current>[\d.eE+-]+) limit_ma (?P<limit>[\d.eE+-]+) "
                r"at (?P<place>\S+)")
SEGMENTS_LINE = (r"(?P<level>\w+) (?P<net>\w+) segments unmatched (?P<unmatched>\d+) "
                 r"in_cell_pins (?P<in_cells>\d+) in_cell_pins_max_ma (?P<in_cells_ma>[\d.eE+-]+)")


def level_limits(files):
    total = 0.0
    for path in files:
        with open(path, "rb") as stream:
            limits = tomllib.load(stream)
        try:
            total += float(limits["limits"]["ir_drop_pct"])
        except KeyError as missing:
            raise Unreadable(f"{path}: no ir_drop_pct") from missing
    return total


def ir_drop(files, limit_pct):
    drops = {}
    density = []
    segments = []
    passed = True
    for path in files:
        for line in result_lines(path):
            if " power_mw " in line:
                item = parse(LEVEL_LINE, line, path)
                pins = int(item["pins"])
                if pins == 0:
                    raise Unreadable(f"{path}: no cell pins in {item['level']}")
                annotated_pct = 100.0 * int(item["annotated"]) / pins
                good = annotated_pct >= ANNOTATED_MIN_PCT
                passed &= good
                print(f"{item['level']:9}       power {float(item['power']):8.3f} mW at full load, "
                      f"pins annotated {item['annotated']} of {pins} ({annotated_pct:.2f}%, at least "
                      f"{ANNOTATED_MIN_PCT:g}%)  {'pass' if good else 'FAIL'}")
            elif " layer " in line:
                density.append(parse(DENSITY_LINE, line, path))
            elif " segments " in line:
                segments.append(parse(SEGMENTS_LINE, line, path))
            else:
                item = parse(DROP_LINE, line, path)
                if int(item["sources"]) == 0:
                    raise Unreadable(f"{path}: {item['level']} {item['net']} has no supply source")
                drops[(item["level"], item["net"])] = item

    for (level, net), item in sorted(drops.items()):
        supply = float(item["supply"])
        print(f"{level:9} {net:4}  worst drop {float(item['worst']):7.3f} mV "
              f"({100.0 * float(item['worst']) / 1000.0 / supply:.3f}%) from {item['sources']} sources, "
              f"current {float(item['current']):7.2f} mA")

    for net in ("VDD", "VSS"):
        top = drops.get(("mahlab_rx", net))
        partition = drops.get(("rx_dsp", net))
        if top is None or partition is None:
            raise Unreadable(f"{net}: a level's drop is missing")
        if top["at_pins"] == "none":
            raise Unreadable(f"{net}: no drop of the top's grid at the partition's supply pins")
        at_pins = float(top["at_pins"])
        total = at_pins + float(partition["worst"])
        pct = 100.0 * total / 1000.0 / float(top["supply"])
        good = pct <= limit_pct
        passed &= good
        print(f"chip      {net:4}  top at the partition's pins {at_pins:7.3f} mV + partition "
              f"{float(partition['worst']):7.3f} mV = {total:7.3f} mV ({pct:.3f}%, "
              f"limit {limit_pct:g}%)  {'pass' if good else 'FAIL'}")

    if not density or not segments:
        raise Unreadable("no current density figures")
    for item in density:
        ratio = float(item["ratio"])
        good = ratio <= 1.0
        passed &= good
        print(f"{item['level']:9} {item['net']:4}  {item['layer']:9} worst current "
              f"{float(item['current']):8.4f} mA of {float(item['limit']):8.4f} mA "
              f"({100.0 * ratio:.1f}%) at {item['place']}  {'pass' if good else 'FAIL'}")
    for item in segments:
        good = int(item["unmatched"]) == 0
        passed &= good
        print(f"{item['level']:9} {item['net']:4}  solver segments on no grid shape {item['unmatched']}, "
              f"inside standard cells' own pins {item['in_cells']} (largest "
              f"{float(item['in_cells_ma']):.4f} mA, left to the cell library)  {'pass' if good else 'FAIL'}")
    return passed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("check", choices=["flat", "idle", "ir"])
    parser.add_argument("files", nargs="+")
    parser.add_argument("--limit", type=float)
    parser.add_argument("--limits", nargs="+", help="limits files whose ir_drop_pct shares add up to the limit")
    args = parser.parse_args()
    title = {"flat": "FLAT TIMING", "idle": "IDLE POWER", "ir": "IR DROP"}[args.check]
    if args.check == "idle" and args.limit is None:
        parser.error("--limit is needed")
    if args.check == "ir" and (args.limit is None) == (args.limits is None):
        parser.error("give --limit or --limits")

    try:
        if args.check == "flat":
            passed = flat_timing(args.files)
        elif args.check == "idle":
            passed = idle_power(args.files, args.limit)
        else:
            limit = args.limit if args.limit is not None else level_limits(args.limits)
            passed = ir_drop(args.files, limit)
    except (Unreadable, OSError, tomllib.TOMLDecodeError) as error:
        print(f"error: {error}")
        passed = False

    print(f"{title} {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
