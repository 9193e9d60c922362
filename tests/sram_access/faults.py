#!/usr/bin/env python3
import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simulate  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = simulate.ROOT
FAULTS = ROOT / "tests" / "cases" / "sram_access_faults"
MUTANTS = ROOT / "tests" / "cases" / "sram_access_mutants"
GATES = ["rtl workload lane0 gate while idle", "rtl workload lane1 gate while idle"]
READOUT_GATE = "rtl workload readout gate while idle"
COLD = "rtl workload cold reads in a scan"
COUNTS = "rtl workload counts against model"

# fault: (patch, count table, items that must fail, rows that must differ)
EXPECTED = {
    "a": (FAULTS / "a.patch", None, {COLD, COUNTS},
          {(lane, sram, "B") for lane in (0, 1) for sram in (2, 3)}),
    "b": (FAULTS / "b.patch", None, set(GATES), set()),
    "c": (None, FAULTS / "c_counts.csv", {COUNTS}, {(1, 3, "A")}),

    # sign-off mutants that the bench passes
    "seed4_16": (MUTANTS / "seed4_16.patch", None, {READOUT_GATE}, set()),
    "seed4_103": (MUTANTS / "seed4_103.patch", None, {READOUT_GATE}, set()),
    "seed5_18": (MUTANTS / "seed5_18.patch", None, {READOUT_GATE}, set()),
    "seed5_105": (MUTANTS / "seed5_105.patch", None, {COUNTS}, {(0, 2, "A")}),
}

ITEM = re.compile(r"^sram-access: (.+?): (PASS|FAIL)\b")
ROW = re.compile(r"^\s*(\d)\s+(\d)\s+([AB])\s.*\bdiffers$")


def prepare_rtl(folder, patch):
    """Copy of the RTL of design.json in folder/rtl with the patch applied."""
    simulate.need_tool("patch")
    files = json.loads(simulate.need_file(ROOT / "design.json", "design file").read_text())["files"]
    shutil.rmtree(folder / "rtl", ignore_errors=True)
    (folder / "rtl").mkdir(parents=True)
    for path in files:
        shutil.copy(simulate.need_file(ROOT / path, "RTL file"), folder / path)
    result = subprocess.run(["patch", "-p1", "-d", str(folder), "-i",
                             str(simulate.need_file(patch, "fault patch"))],
                            capture_output=True, text=True)
    if result.returncode != 0:
        raise simulate.Setup(f"{patch.name} does not apply: {result.stdout.strip()}")
    return [folder / path for path in files]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    tally = simulate.Tally("sram-access-faults")

    def body():
        for name, (patch, table, must_fail, must_differ) in EXPECTED.items():
            folder = out / name
            folder.mkdir(parents=True, exist_ok=True)
            command = [sys.executable, str(HERE / "run_sram_access.py"), "--out", str(folder),
                       "--runs", "workload", "--jobs", str(args.jobs)]
            if patch:
                command += ["--rtl", *map(str, prepare_rtl(folder, patch))]
            if table:
                command += ["--counts", str(simulate.need_file(table, "count table"))]
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                    timeout=1800)
            output = result.stdout + result.stderr
            (folder / "run.log").write_text(output)

            items = {match.group(1): match.group(2) for match in map(ITEM.match,
                                                                     output.splitlines()) if match}
            failed = {item for item, verdict in items.items() if verdict == "FAIL"}
            differ = {(int(lane), int(sram), port) for lane, sram, port in
                      (match.groups() for match in map(ROW.match, output.splitlines()) if match)}
            for line in output.splitlines():
                if "FAIL" in line or line.endswith("differs"):
                    print(f"fault {name}: {line}", flush=True)
            ok = (result.returncode != 0 and items.get("rtl workload bench") == "PASS"
                  and failed == must_fail and differ == must_differ)
            tally.record(f"fault {name}", ok,
                         "failed for the expected reason" if ok else
                         f"exit {result.returncode}, failed {sorted(failed)}, rows {sorted(differ)}"
                         f", see {folder / 'run.log'}")

    simulate.main_guard(tally, body)


if __name__ == "__main__":
    main()
