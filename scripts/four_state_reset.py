import argparse
import json
import os
import re
import shutil
import subprocess
import sys
from pathlib import Path

SIGNALS = [
    "fr_clk", "fr_valid", "fr_pair", "fr_data", "spi_miso", "irq_n", "bist_done", "bist_fail",
    "rx_dsp.clk", "rx_dsp.rst_n", "rx_dsp.smp_valid", "rx_dsp.smp_ready", "rx_dsp.dec_valid",
    "rx_dsp.dsp_busy", "rx_dsp.reg_req", "rx_dsp.reg_ack", "rx_dsp.reg_irq", "rx_dsp.bist_start",
    "rx_dsp.bist_busy", "rx_dsp.bist_done", "rx_dsp.bist_fail", "rx_dsp.scan_out",
    "core_rst_n", "fe_rst_n",
]

KIT_MODELS = [
    "sg13g2_stdcell/verilog/sg13g2_udp.v",
    "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
    "sg13g2_io/verilog/sg13g2_io.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_64x64_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v",
    "sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v",
]

# Icarus messages that leave the simulated function alone: the kit's
# specify paths (not simulated), sensitivity to a whole vector where a
# slice was read, and a note on synthesis style.
HARMLESS = [
    re.compile(r"^\S+:\d+: sorry: ifnone with an edge-sensitive path is not supported\.$"),
    re.compile(r"^\S+:\d+: sorry: constant selects in always_\* processes are not fully supported "
               r"\(the process will be sensitive to all bits in '.*'\)\.$"),
    re.compile(r"^\S+:\d+: warning: A for statement must use the index \(\w+\) in the condition "
               r"expression to be synthesized in an always_comb process\.$"),
]


def fail(message):
    print(message)
    print("FAIL four-state reset")
    sys.exit(1)


# CHECKED_SOURCE names a folder other than the project's root that holds
# design.json and the RTL and bench it lists, such as a patched copy.
source_root = Path(os.environ.get("CHECKED_SOURCE") or ".")

parser = argparse.ArgumentParser()
parser.add_argument("--design", default=str(source_root / "design.json"))
parser.add_argument("--bench", default=str(source_root / "tb" / "four_state_tb.sv"))
parser.add_argument("--reset-ns", type=float, required=True)
parser.add_argument("--cycles", type=int, default=500)
parser.add_argument("--work", required=True)
arguments = parser.parse_args()

# INPUTS
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        fail(f"missing tool: {tool}")
if "PDK_ROOT" not in os.environ:
    fail("PDK_ROOT is not set")

kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
design_file = Path(arguments.design)
design = json.loads(design_file.read_text())
sources = [kit / model for model in KIT_MODELS] + [design_file.parent / name for name in design["files"]]
sources.append(Path(arguments.bench))
for source in sources:
    if not source.is_file():
        fail(f"missing input: {source}")

# BUILD
# The partition's concurrent assertions are beyond Icarus and are left out.
work = Path(arguments.work)
work.mkdir(parents=True, exist_ok=True)
image = work / "four_state_tb.vvp"
build = subprocess.run(
    ["iverilog", "-g2012", "-gsupported-assertions", "-DFUNCTIONAL", "-s", "four_state_tb",
     "-o", str(image)] + [str(source) for source in sources],
    capture_output=True, text=True)
(work / "build.log").write_text(build.stdout + build.stderr)
for line in (build.stdout + build.stderr).splitlines():
    if not any(pattern.match(line) for pattern in HARMLESS):
        fail(f"iverilog: {line}")
if build.returncode != 0 or not image.is_file():
    fail(f"iverilog exit {build.returncode}, see {work / 'build.log'}")

# SIMULATION
run = subprocess.run(
    ["vvp", "-n", str(image), f"+reset_ns={arguments.reset_ns}", f"+cycles={arguments.cycles}"],
    capture_output=True, text=True)
(work / "run.log").write_text(run.stdout + run.stderr)
if run.returncode != 0:
    fail(f"vvp exit {run.returncode}, see {work / 'run.log'}")
if run.stderr.strip():
    fail(f"vvp: {run.stderr.strip().splitlines()[0]}")

# REPORT
reset_ns = None
samples = None
values = {}
ended = False
for line in run.stdout.splitlines():
    fields = line.split()
    if len(fields) == 3 and fields[0] == "RESET" and fields[2] == "ns":
        reset_ns = float(fields[1])
    elif len(fields) == 2 and fields[0] == "SAMPLES":
        samples = int(fields[1])
    elif len(fields) == 5 and fields[0] == "SIGNAL":
        name, width, value, unknown = fields[1], int(fields[2]), fields[3], int(fields[4])
        values[name] = (value[-width:], unknown)
    elif fields == ["END"]:
        ended = True
    else:
        fail(f"unparsed line in {work / 'run.log'}: {line}")

if not ended or reset_ns is None or not samples:
    fail(f"incomplete report in {work / 'run.log'}")
missing = [name for name in SIGNALS if name not in values]
if missing:
    fail(f"not reported: {' '.join(missing)}")

if reset_ns > 0:
    print(f"rst_n low for {reset_ns:.1f} ns, then {arguments.cycles} core cycles ({samples} samples)")
else:
    print(f"rst_n never asserted, {arguments.cycles} core cycles ({samples} samples)")

bad = 0
for name in SIGNALS:
    value, unknown = values[name]
    if unknown == 0 and not re.search(r"[xXzZ]", value):
        print(f"{name:20s} known    ends {value}")
    else:
        print(f"{name:20s} UNKNOWN  in {unknown} of {samples} samples, ends {value}")
        bad += 1

if bad:
    print(f"FAIL four-state reset: {bad} of {len(SIGNALS)} signals unknown after release")
    sys.exit(1)
print(f"PASS four-state reset: {len(SIGNALS)} signals known after release")
