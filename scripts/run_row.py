import argparse
import csv
import datetime
import os
import sys

parser = argparse.ArgumentParser(description="Append one run's figures to runs/runs.csv.")
parser.add_argument("level")
parser.add_argument("stage")
parser.add_argument("run_id")
parser.add_argument("note")
parser.add_argument("--build", default="build")
parser.add_argument("--table", default="runs/runs.csv")
args = parser.parse_args()

path = os.path.join(args.build, args.level, "reports", f"{args.stage}.metrics")
if not os.path.isfile(path):
    sys.exit(f"missing {path}")
metrics = {}
with open(path) as handle:
    for line in handle:
        key, value = line.split(None, 1)
        metrics[key] = value.strip()

columns = ["date", "level", "run", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "cell_area_um2", "note"]
row = {
    "date": datetime.date.today().isoformat(),
    "level": args.level,
    "run": args.run_id,
    "stage": args.stage,
    "wns_ns": metrics.get("setup_wns_ns", ""),
    "tns_ns": metrics.get("setup_tns_ns", ""),
    "hold_ns": metrics.get("hold_wns_ns", ""),
    "overflow": metrics.get("overflow", ""),
    "drc": metrics.get("drc", ""),
    "cell_area_um2": metrics.get("cell_area_um2", ""),
    "note": args.note,
}

new_table = not os.path.isfile(args.table)
with open(args.table, "a", newline="") as handle:
    writer = csv.DictWriter(handle, fieldnames=columns)
    if new_table:
        writer.writeheader()
    writer.writerow(row)
