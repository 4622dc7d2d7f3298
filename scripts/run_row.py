import argparse
import csv
import datetime
import os
import sys

parser = argparse.ArgumentParser(description="Append one run's figures to runs/runs.csv.")
parser.add_argument("metrics", help="a stage's .metrics file")
parser.add_argument("level")
parser.add_argument("run_id")
parser.add_argument("note")
parser.add_argument("--table", default="runs/runs.csv")
args = parser.parse_args()

if not os.path.isfile(args.metrics):
    sys.exit(f"missing {args.metrics}")
metrics = {}
with open(args.metrics) as handle:
    for line in handle:
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"{args.metrics}: unreadable line {line!r}")
        metrics[fields[0]] = fields[1]

columns = ["date", "level", "run", "stage", "wns_ns", "tns_ns", "hold_ns", "overflow", "drc", "cell_area_um2", "note"]
row = {
    "date": datetime.date.today().isoformat(),
    "level": args.level,
    "run": args.run_id,
    "stage": metrics["stage"],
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
