import csv
import os
import re
import sys

PASS = "BENCH PASS"
NOT_CAUGHT = "not caught"


def read_cases(path):
    with open(path, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    if not rows:
        sys.exit(f"{path}: no cases")
    for number, row in enumerate(rows, 2):
        if not all(row.get(column) for column in ("fault", "run", "expected")):
            sys.exit(f"{path}:{number}: needs fault, run and expected")
    return rows


def runs_of(rows):
    runs = []
    for row in rows:
        run = (row["fault"], row["run"])
        if run not in runs:
            runs.append(run)
    return runs


def plusargs(fault, run):
    return f"+test={run}" if fault == "none" else f"+test={run}@+{fault}"


def log_name(fault, run):
    return f"test={run}.log" if fault == "none" else f"test={run},{fault}.log"


# LOG READING
# As in the bench's own runs, Verilator's closing lines start with a dash and the last other line
# is the verdict.
def read_log(path):
    if not os.path.isfile(path):
        return None
    with open(path, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle if not line.startswith("- ")]
    return {
        "last": lines[-1] if lines else "",
        "errors": sum("%Error" in line for line in lines),
        "mismatches": [line for line in lines if line.startswith("MISMATCH at ")],
    }


def judge(row, log):
    expected = row["expected"]
    if log is None:
        return False, "no log, run did not run"
    last = log["last"]
    if last != PASS and not last.startswith("BENCH FAIL"):
        return False, f"no verdict, last line: {last[:60]}"
    count = len(log["mismatches"])
    passed = last == PASS and log["errors"] == 0

    if expected == PASS:
        if passed:
            return True, "BENCH PASS"
        return False, f"FAILED, {count} mismatches, {log['errors']} error lines"

    if expected == NOT_CAUGHT:
        if passed:
            return True, "BENCH PASS, listed miss"
        return False, f"caught ({count} mismatches), so the case list is out of date"

    pattern = re.compile(r"MISMATCH at [0-9.]+ ns: " + re.escape(expected))
    if last.startswith("BENCH FAIL") and any(pattern.match(line) for line in log["mismatches"]):
        return True, f"seen, BENCH FAIL with {count} mismatches"
    return False, f"NOT SEEN, {last[:60]}"


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--runs":
        print(" ".join(plusargs(*run) for run in runs_of(read_cases(sys.argv[2]))))
        return 0
    if len(sys.argv) != 3:
        sys.exit("usage: judge_faults.py --runs CASES | judge_faults.py CASES LOG_DIR")
    rows = read_cases(sys.argv[1])
    log_dir = sys.argv[2]
    good = True

    # Every run that a fault uses must also pass with no fault.
    clean = {row["run"] for row in rows if row["fault"] == "none" and row["expected"] == PASS}
    for run in sorted({row["run"] for row in rows} - clean):
        print(f"run {run} has no case without a fault")
        good = False

    logs = {run: read_log(os.path.join(log_dir, log_name(*run))) for run in runs_of(rows)}
    widths = (22, 10, 78)
    print(f"{'fault':<{widths[0]}} {'run':<{widths[1]}} {'expected':<{widths[2]}} result")
    for row in rows:
        ok, result = judge(row, logs[(row["fault"], row["run"])])
        good = good and ok
        print(f"{row['fault']:<{widths[0]}} {row['run']:<{widths[1]}} {row['expected']:<{widths[2]}} {result}")

    print("FAULTS PASS" if good else "FAULTS FAIL")
    return 0 if good else 1


if __name__ == "__main__":
    sys.exit(main())
