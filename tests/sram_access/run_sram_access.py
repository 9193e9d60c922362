#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import io
import json
import os
import re
import subprocess
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simulate  # noqa: E402

HERE = Path(__file__).resolve().parent
ROOT = simulate.ROOT
DUT = "mezdra_tb.dut"
LANES = 2
SRAMS = 4

# Cases that each bench run plays, in order (tb/README.rst, Runs).
RUN_CASES = {
    "workload": ["workload"],
    "quarter": ["quarter", "second_dimmer", "edges"],
}

LIBERTY = "ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_1024x32_c2_bm_bist_typ_1p20V_25C.lib"
WRITE_WHEN = "A_MEN&A_WEN&!A_REN"
READ_WHEN = "B_MEN&!B_WEN&B_REN"

LINE = re.compile(r"^ACCESS (count|cold|gate|time)((?: \w+=[\w.]+)+)\s*$")


# PROBES
def rtl_probes(rtl):
    lane = next((path for path in rtl if path.name == "mezdra_lane.sv"), None)
    if lane is None:
        raise simulate.Setup("no mezdra_lane.sv among the RTL files")
    enables = re.findall(r"^\s*logic\s+(\w*write_en)\s*;", lane.read_text(), re.M)
    if not enables:
        raise simulate.Setup(f"no write enables declared in {lane}")
    core = f"{DUT}.u_core"
    return {
        "macro": lambda l, s: f"{core}.u_lane{l}.u_sram{s}.u_macro",
        "gate": lambda unit: f"{core}.u_{unit}_gate.u_cell",
        "core_reset_n": f"{core}.rst_core_n",
        "sync_reset_n": f"{core}.rst_sync_n",
        "control": [f"{core}.u_control.state"],
        "readout": [f"{core}.ro_start", f"{core}.ro_busy", f"{core}.ro_reading"],
        "lane": [[f"{core}.u_lane{l}.stage_valid"]
                 + [f"{core}.u_lane{l}.{name}" for name in enables] for l in range(LANES)],
    }


def netlist_probes(netlist):
    """Flop outputs and cell pins of a flat netlist, by instance name."""
    names = {name.lstrip("\\") for _, name in
             simulate.INSTANCE.findall(simulate.need_file(netlist, "netlist").read_text())}

    def escaped(name):
        return f"{DUT}.\\{name} "

    def flops(register, at_least=1):
        pattern = re.compile(rf"{register}(\[\d+\])?\$_[A-Z]+_[A-Z0-9]*_")
        found = sorted(name for name in names if pattern.fullmatch(name))
        if len(found) < at_least:
            raise simulate.Setup(f"no flop of {register} in {netlist}")
        return [escaped(name) + ".Q" for name in found]

    def one_flop(register):
        found = flops(register)
        if len(found) != 1:
            raise simulate.Setup(f"{len(found)} flops of {register} in {netlist}")
        return found[0]

    def cell(name):
        if name not in names:
            raise simulate.Setup(f"no instance {name} in {netlist}")
        return escaped(name)

    lanes = []
    for l in range(LANES):
        lane = rf"u_core\.u_lane{l}\."
        lanes.append(flops(lane + r"stage_valid") + flops(lane + r"\w*write_en"))
    return {
        "macro": lambda l, s: cell(f"u_core.u_lane{l}.u_sram{s}.u_macro"),
        "gate": lambda unit: cell(f"u_core.u_{unit}_gate.u_cell"),
        "core_reset_n": one_flop(r"u_core\.u_reset\.u_core_rst_sync\.stage2"),
        "sync_reset_n": one_flop(r"u_core\.u_reset\.u_sync_rst_sync\.(?:q|stage2)"),
        "control": flops(r"u_core\.u_control\.state"),
        "readout": [one_flop(r"u_core\.u_control\.ro_start"),
                    one_flop(r"u_core\.u_readout\.busy"),
                    one_flop(r"u_core\.u_readout\.reading")],
        "lane": lanes,
    }


def write_probes(probes, path):
    lines = []
    for l in range(LANES):
        for s in range(SRAMS):
            macro, index = probes["macro"](l, s), SRAMS * l + s
            for pin, target in (("A_CLK", "a_clk"), ("A_MEN", "a_enable"), ("B_CLK", "b_clk"),
                                ("B_MEN", "b_enable")):
                lines.append(f"assign {target}[{index}] = {macro}.{pin};")
            lines.append(f"assign a_mask[{index}] = {macro}.A_BM;")
    for index, unit in enumerate(("lane0", "lane1", "readout")):
        lines.append(f"assign gated_clk[{index}] = {probes['gate'](unit)}.GCLK;")
    lines.append(f"assign core_reset_n = {probes['core_reset_n']};")
    lines.append(f"assign sync_reset_n = {probes['sync_reset_n']};")
    lines.append(f"assign control_now = 32'({{{', '.join(probes['control'])}}});")
    lines.append(f"assign readout_now = 32'({{{', '.join(probes['readout'])}}});")
    for l in range(LANES):
        lines.append(f"assign lane_now[{l}] = 32'({{{', '.join(probes['lane'][l])}}});")
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines) + "\n")


# BUILD AND RUN
def verilator_cells(folder):
    """Copy of the kit's standard cells with every delayed_ net tied to its pin.

    Verilator drives the delayed nets of $setuphold but not those of $recrem,
    so the reset pin of every resettable flop would stay asserted. The copy
    drops the specify blocks and assigns the nets directly.
    """
    cells = simulate.need_file(simulate.kit_ref() / "sg13g2_stdcell/verilog/sg13g2_stdcell.v",
                               "kit model")
    text, blocks = re.subn(r"(?ms)^\s*specify\b.*?^\s*endspecify\b", "", cells.read_text())

    def tie(match):
        names = [name.strip() for name in match.group(1).split(",")]
        return match.group(0) + "".join(f"\n\tassign {name} = {name[len('delayed_'):]};"
                                        for name in names)

    text, ties = re.subn(r"wire\s+(delayed_\w+(?:\s*,\s*delayed_\w+)*)\s*;", tie, text)
    if blocks == 0 or ties == 0:
        raise simulate.Setup(f"no specify blocks or delayed nets found in {cells}")
    folder.mkdir(parents=True, exist_ok=True)
    copy = folder / "sg13g2_stdcell_verilator.v"
    copy.write_text(text)
    return copy


def build(out, sources, jobs):
    simulate.need_tool("verilator")
    obj = out / "obj"
    binary = obj / "mezdra_tb"
    binary.unlink(missing_ok=True)
    command = ["verilator", "--binary", "--timing", "-Wno-fatal", "-Wno-ASSIGNIN",
               "--timescale", "1ns/1ps", "--top-module", "mezdra_tb", "--Mdir", str(obj),
               "-o", "mezdra_tb", "-j", str(jobs), f"-I{out}",
               *[f"-I{folder}" for folder in sorted({str(Path(s).parent) for s in sources})],
               *map(str, sources)]
    log = out / "build.log"
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=7200)
    log.write_text(" ".join(command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0 or not binary.is_file():
        errors = [line for line in (result.stdout + result.stderr).splitlines()
                  if line.startswith("%Error")]
        raise simulate.Setup(f"build failed ({log}): " + "; ".join(errors[:3]))
    return binary


def run_bench(binary, test, log, timeout):
    try:
        result = subprocess.run([str(binary), f"+test={test}", "+period_ns=10"], cwd=ROOT,
                                capture_output=True, text=True, timeout=timeout)
        output = result.stdout + result.stderr
    except subprocess.TimeoutExpired:
        output = f"timeout after {timeout} s\n"
    log.write_text(output)
    return output


def parse_monitor(output):
    """Counts, gate figures and failures from the ACCESS lines of a run."""
    counts, cold, gates, failures, unparsed = {}, {}, {}, [], []
    time_ns = None
    for line in output.splitlines():
        if not line.startswith("ACCESS"):
            continue
        if line.startswith("ACCESS FAIL "):
            failures.append(line[len("ACCESS FAIL "):])
            continue
        match = LINE.match(line)
        if not match:
            unparsed.append(line)
            continue
        fields = dict(item.split("=") for item in match.group(2).split())
        try:
            if match.group(1) == "count":
                key = (int(fields["lane"]), int(fields["sram"]), fields["port"])
                counts[key] = (int(fields["enabled"]), int(fields.get("mask_bits", 0)))
            elif match.group(1) == "cold":
                cold[(int(fields["lane"]), int(fields["sram"]))] = int(fields["scan_reads"])
            elif match.group(1) == "gate":
                gates[fields["unit"]] = (int(fields["idle_cycles"]), int(fields["idle_edges"]))
            else:
                time_ns = float(fields["ns"])
        except (KeyError, ValueError):
            unparsed.append(line)
    expected = {(l, s, port) for l in range(LANES) for s in range(SRAMS) for port in "AB"}
    if set(counts) != expected or len(gates) != 3 or len(cold) != LANES * 2 or time_ns is None:
        unparsed.append(f"{len(counts)} count, {len(cold)} cold, {len(gates)} gate lines"
                        f"{'' if time_ns is not None else ', no time line'}")
    return counts, cold, gates, failures, unparsed, time_ns


# MODEL COUNTS
def model_counts(cases, table):
    """Summed counts of the cases: {(lane, sram, port): (enabled, mask_bits)}."""
    if table:
        text = simulate.need_file(table, "count table").read_text()
        source = str(table)
    else:
        script = simulate.need_file(ROOT / "model" / "access_counts.py", "model script")
        result = subprocess.run([sys.executable, str(script), *cases], cwd=ROOT,
                                capture_output=True, text=True, timeout=1800)
        if result.returncode != 0:
            raise simulate.Setup(f"{script.name} {' '.join(cases)} failed: "
                                 + (result.stderr.strip().splitlines() or ["no message"])[-1])
        text = result.stdout
        source = f"{script.name} {' '.join(cases)}"

    reader = csv.DictReader(io.StringIO(text))
    columns = ["case", "lane", "sram", "port", "enabled", "mask_bits"]
    if reader.fieldnames != columns:
        raise simulate.Setup(f"{source}: header {reader.fieldnames}, expected {columns}")
    rows, totals = {}, {}
    for row in reader:
        try:
            key = (int(row["lane"]), int(row["sram"]), row["port"].strip().upper())
            value = (int(row["enabled"]), int(row["mask_bits"] or 0))
        except (TypeError, ValueError):
            raise simulate.Setup(f"{source}: cannot read row {row}") from None
        if key[0] not in range(LANES) or key[1] not in range(SRAMS) or key[2] not in "AB":
            raise simulate.Setup(f"{source}: no such port in row {row}")
        if row["case"] == "total":
            totals[key] = value
        elif row["case"] in cases:
            if (row["case"], key) in rows:
                raise simulate.Setup(f"{source}: row {row} given twice")
            rows[(row["case"], key)] = value
    summed = {}
    for case in cases:
        for key in ((l, s, port) for l in range(LANES) for s in range(SRAMS) for port in "AB"):
            if (case, key) not in rows:
                raise simulate.Setup(f"{source}: no row for case {case}, lane {key[0]}, "
                                     f"SRAM {key[1]}, port {key[2]}")
            enabled, mask = summed.get(key, (0, 0))
            summed[key] = (enabled + rows[(case, key)][0], mask + rows[(case, key)][1])
    if not table and totals and totals != summed:
        raise simulate.Setup(f"{source}: total rows differ from the sum of the case rows")
    return summed


# ENERGY
def clock_energies(liberty):
    """Rise energies (pJ) of A_CLK and B_CLK by their when condition."""
    text = simulate.need_file(liberty, "Liberty file").read_text()
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or \
            not re.search(r'voltage_unit\s*:\s*"1V"', text):
        raise simulate.Setup(f"{liberty}: internal power is not in pF * V^2 (pJ)")
    energies = {}
    for pin in ("A_CLK", "B_CLK"):
        start = re.search(rf"\bpin\s*\(\s*{pin}\s*\)", text)
        if not start:
            raise simulate.Setup(f"{liberty}: no pin {pin}")
        end = re.compile(r"\b(pin|bus)\s*\(").search(text, start.end())
        block = text[start.end():end.start() if end else len(text)]
        for when, value in re.findall(r'when\s*:\s*"([^"]+)"\s*;\s*rise_power\s*\(\s*"scalar"\s*\)'
                                      r'\s*\{\s*values\s*\(\s*"?([\d.eE+-]+)"?\s*\)', block):
            energies[re.sub(r"\s+", "", when)] = float(value)
    for when in (WRITE_WHEN, READ_WHEN):
        if when not in energies:
            raise simulate.Setup(f"{liberty}: no rise_power when {when}")
    return energies[WRITE_WHEN], energies[READ_WHEN]


def signoff_macro_power(report):
    path = Path(report) if report else None
    if path is None or not path.is_file():
        return None, f"not available ({report or 'no report given'})"
    try:
        data = json.loads(path.read_text())
        value = float(data["figures"]["macro_power_mw"])
    except (ValueError, KeyError, TypeError):
        return None, f"not available (no macro_power_mw in {path})"
    items = data.get("checks", {}).get("power", {}).get("items", [])
    run = next((item.get("text", "") for item in items if item.get("name") == "total"), "")
    return value, f"{path}" + (f", {run}" if run else "")


# TABLE
def print_table(target, test, measured, model):
    print(f"\n{target} +test={test}: monitor and model per lane, SRAM and port")
    print(f"{'lane':>4} {'sram':>4} {'port':>4} {'monitor':>9} {'model':>9} "
          f"{'mask bits':>10} {'model':>10}")
    wrong = []
    for l in range(LANES):
        for s in range(SRAMS):
            for port in "AB":
                key = (l, s, port)
                have, want = measured[key], model[key]
                differs = have[0] != want[0] or (port == "A" and have[1] != want[1])
                mask = (f"{have[1]:>10} {want[1]:>10}" if port == "A" else f"{'':>10} {'':>10}")
                print(f"{l:>4} {s:>4} {port:>4} {have[0]:>9} {want[0]:>9} {mask}"
                      f"{'  differs' if differs else ''}")
                if differs:
                    wrong.append(f"lane {l} SRAM {s} port {port} {have} against {want}")
    return wrong


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", nargs="*", help="RTL files instead of those of design.json")
    parser.add_argument("--netlist", help="gate-level netlist of mezdra instead of the RTL")
    parser.add_argument("--runs", nargs="*", default=list(RUN_CASES), choices=list(RUN_CASES))
    parser.add_argument("--counts", help="count table that replaces the model's output")
    parser.add_argument("--report", help="sign-off report.json with macro_power_mw")
    parser.add_argument("--liberty", help="typical Liberty file of the SRAM macro")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    tally = simulate.Tally("sram-access")

    def body():
        # The counts of a scan that a reset abandons depend on the pixels in
        # flight, so a case with a reset entry is refused.
        for test in args.runs:
            for case in RUN_CASES[test]:
                cam = simulate.need_file(ROOT / "tests" / "cases" / f"{case}.cam", "case file")
                if re.search(r"^[23]", cam.read_text(), re.M):
                    raise simulate.Setup(f"case {case} holds a reset, its counts are not defined")

        if not args.liberty and not os.environ.get("PDK_ROOT"):
            raise simulate.Setup("PDK_ROOT is not set")
        liberty = Path(args.liberty or Path(os.environ["PDK_ROOT"]) / LIBERTY)
        write_energy, read_energy = clock_energies(liberty)
        models = simulate.kit_models()
        bench = [simulate.need_file(ROOT / "tb" / "mezdra_tb.sv", "bench"),
                 simulate.need_file(HERE / "sram_monitor.sv", "monitor")]
        model = {test: model_counts(RUN_CASES[test], args.counts) for test in args.runs}

        if args.netlist:
            target = "netlist"
            netlist = simulate.need_file(args.netlist, "netlist")
            probes = netlist_probes(netlist)
            design = [netlist, simulate.pad_stubs(netlist, models, out / target / "pad_stubs.v")]
            models = [verilator_cells(out / target / "models") if source.name == "sg13g2_stdcell.v"
                      else source for source in models]
            timeout = 7200
        else:
            target = "rtl"
            design = simulate.rtl_files(args.rtl)
            probes = rtl_probes(design)
            timeout = 600
        write_probes(probes, out / target / "access_probes.svh")
        binary = build(out / target, [*design, *bench, *models], args.jobs)

        with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
            outputs = dict(zip(args.runs, pool.map(
                lambda test: run_bench(binary, test, out / target / f"{test}.log", timeout),
                args.runs)))

        figures = []
        for test in args.runs:
            name = f"{target} {test}"
            output = outputs[test]
            verdict = next((line for line in reversed(output.splitlines())
                            if line.startswith("BENCH ")), None)
            tally.record(f"{name} bench", verdict == "BENCH PASS", verdict or "no result line")

            counts, cold, gates, failures, unparsed, time_ns = parse_monitor(output)
            tally.record(f"{name} monitor lines", not unparsed,
                         "all read" if not unparsed else f"cannot read: {unparsed[0]}")
            for line in failures:
                print(f"{name}: ACCESS FAIL {line}")
            other = [line for line in failures if "cold read" not in line and "gate" not in line]
            tally.record(f"{name} monitor", not other, "no failure" if not other else other[0])
            if unparsed:
                continue

            scan_reads = sum(cold.values())
            tally.record(f"{name} cold reads in a scan", scan_reads == 0,
                         ", ".join(f"lane {l} SRAM {s} {n}" for (l, s), n in sorted(cold.items())))
            for unit, (cycles, edges) in gates.items():
                tally.record(f"{name} {unit} gate while idle", edges == 0 and cycles > 0,
                             f"{edges} edges in {cycles} idle cycles")

            wrong = print_table(target, test, counts, model[test])
            tally.record(f"{name} counts against model", not wrong,
                         "all equal" if not wrong else f"{len(wrong)} differ, first {wrong[0]}")

            writes = sum(counts[(l, s, "A")][0] for l in range(LANES) for s in range(SRAMS))
            reads = sum(counts[(l, s, "B")][0] for l in range(LANES) for s in range(SRAMS))
            energy_pj = writes * write_energy + reads * read_energy
            figures.append((test, writes, reads, energy_pj, time_ns))

        # ENERGY FIGURES
        value, where = signoff_macro_power(args.report)
        print(f"\nmacro energy by access count, {liberty.name}: A_CLK rise_power when "
              f"{WRITE_WHEN} {write_energy} pJ, B_CLK rise_power when {READ_WHEN} "
              f"{read_energy} pJ")
        print(f"{'run':>10} {'writes':>9} {'reads':>9} {'energy uJ':>10} {'time us':>9} "
              f"{'by count mW':>12} {'sign-off mW':>12}")
        for test, writes, reads, energy_pj, time_ns in figures:
            signoff = f"{value:>12.2f}" if value is not None and test == "workload" else \
                f"{'-':>12}"
            print(f"{test:>10} {writes:>9} {reads:>9} {energy_pj * 1e-6:>10.3f} "
                  f"{time_ns * 1e-3:>9.2f} {energy_pj / time_ns:>12.2f} {signoff}")
        shown = f"{value:.2f} ({where})" if value is not None else where
        print(f"sign-off macro_power_mw: {shown}")

    simulate.main_guard(tally, body)


if __name__ == "__main__":
    main()
