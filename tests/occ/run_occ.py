#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
import simulate  # noqa: E402

HERE = Path(__file__).resolve().parent
CONTROLLERS = ("u_core.u_cam_occ", "u_core.u_core_occ")
OUTPUT_CELL = "u_clock_or.u_cell"
GATE_CELL = "sg13g2_slgcp_1"

# scan_en low for 60 ns instead of at least 160 ns
PROTOCOL_BREAK = ["+capture_ps=60000"]

# RTL state of one controller besides its two gate latches, with widths
RTL_REGISTERS = (("u_scan_en_sync.stage1", 1), ("u_scan_en_sync.stage2", 1),
                 ("pulse_count", 2))

BOUND = re.compile(r"^[ \t]*set[ \t]+scan_enable_bound[ \t]+(.*?)[ \t]*(?:;[ \t]*#.*)?$", re.M)
FIRST_PULSE = re.compile(r"^FIRST PULSE window (\d+), fall at phase ([\d.]+) ns of cam_clk "
                         r"and ([\d.]+) ns of core_clk: cam_clk ([\d.]+) ns, core_clk ([\d.]+) ns$")

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+|[^()\s]+)\s*\)")


def kit_cells(models):
    """Output pins and, for latches and flops, the state net of every kit cell."""
    cells = {}
    for model in models:
        text = Path(model).read_text()
        for name, body in re.findall(r"^module\s+(\w+)\s*\((.*?)^endmodule", text, re.M | re.S):
            outputs = set()
            for group in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
                outputs |= {pin.split()[-1] for pin in re.sub(r"\[.*?\]", "", group).split(",")}
            state = re.search(r"^\s*ihp_(?:dff|latch)\w*\s*\(\s*(\w+)\s*,", body, re.M)
            cells[name] = (outputs, state.group(1) if state else None)
    return cells


def reference(instance, net):
    if instance.startswith("\\"):
        return f"occ_tb.dut.{instance} .{net}"
    return f"occ_tb.dut.{instance}.{net}"


def netlist_state(netlist, cells):
    """Latches and flops in the fan-in of each controller's output cell.

    The search runs backwards from the output cell through the kit's cells up
    to the ports, so it needs no names of the flops in between.
    """
    text = Path(netlist).read_text()
    instances = {}
    driver = {}
    for master, name, pins in INSTANCE.findall(text):
        if master not in cells:
            continue
        connections = dict(PIN.findall(pins))
        instances[name] = (master, connections)
        for pin, net in connections.items():
            if pin in cells[master][0]:
                driver[net] = name

    state = []
    for controller in CONTROLLERS:
        start = f"\\{controller}.{OUTPUT_CELL}"
        if start not in instances:
            raise simulate.Setup(f"no instance {start[1:]} in {netlist}")
        seen = set()
        waiting = [start]
        found = []
        while waiting:
            name = waiting.pop()
            if name in seen:
                continue
            seen.add(name)
            master, connections = instances[name]
            if cells[master][1]:
                found.append((name, master))
            for pin, net in connections.items():
                if pin not in cells[master][0] and net in driver:
                    waiting.append(driver[net])
        latches = [name for name, master in found if master == GATE_CELL]
        if len(latches) != 2 or len(found) > 12:
            raise simulate.Setup(f"{controller}: expected two {GATE_CELL} and a few flops in the "
                                 f"fan-in of {OUTPUT_CELL}, found {len(found)} cells")
        state += [(reference(name, cells[master][1]), name.lstrip("\\"), 1)
                  for name, master in sorted(found)]
    return state


def rtl_state(cells):
    latch = cells[GATE_CELL][1]
    state = []
    for controller in CONTROLLERS:
        for gate in ("u_func_gate", "u_scan_gate"):
            state.append((f"occ_tb.dut.{controller}.{gate}.u_cell.{latch}",
                          f"{controller}.{gate}.u_cell", 1))
        for register, width in RTL_REGISTERS:
            state.append((f"occ_tb.dut.{controller}.{register}", f"{controller}.{register}",
                          width))
    return state


def write_state_module(path, state):
    lines = ["`timescale 1ns/1ps",
             "module occ_state;",
             "",
             "  task automatic deposit(input string start, inout int seed, output int missed);",
             "    logic [31:0] value;",
             "",
             "    missed = 0;"]
    for target, label, width in state:
        bits = f"value[{width - 1}:0]"
        lines += ["",
                  "    value = start == \"ones\" ? '1 : start == \"zeros\" ? '0 : $random(seed);",
                  f"    $deposit({target}, {bits});",
                  f"    if ({target} !== {bits})",
                  "      missed++;",
                  f"    $display(\"start {label} = %b\", {bits});"]
    lines += ["  endtask", "", "endmodule", ""]
    Path(path).parent.mkdir(parents=True, exist_ok=True)
    Path(path).write_text("\n".join(lines))
    return Path(path)


def read_bound(sdc):
    """scan_enable_bound of the shift constraints in ns, or a reason why not."""
    if not Path(sdc).is_file():
        return None, f"{sdc} not found"
    values = BOUND.findall(Path(sdc).read_text())
    if not values:
        return None, f"no 'set scan_enable_bound <ns>' line in {sdc}"
    if len(values) > 1:
        return None, f"{len(values)} 'set scan_enable_bound' lines in {sdc}"
    try:
        bound = float(values[0])
    except ValueError:
        return None, f"scan_enable_bound '{values[0]}' in {sdc} is not a plain number"
    if bound <= 0.0:
        return None, f"scan_enable_bound {bound} in {sdc} is not positive"
    return bound, ""


def bound_verdict(sdc, shortest):
    bound, problem = read_bound(sdc)
    if bound is None:
        return False, problem
    low = min(shortest.values())
    return low >= 1.5 * bound, (f"shortest {low:.3f} ns against 1.5 x scan_enable_bound = "
                                f"{1.5 * bound:.3f} ns")


def first_pulses(name, output, rounds):
    """Fall-to-pulse times of every capture of one run, or a reason why not."""
    lines = [line for line in output.splitlines() if line.startswith("FIRST PULSE")]
    times = []
    for line in lines:
        match = FIRST_PULSE.match(line)
        if match is None:
            return None, f"{name}: cannot read '{line}'"
        window, cam_phase, core_phase, cam, core = match.groups()
        times.append((float(cam), float(core), f"{name} window {window}, fall at "
                      f"{cam_phase}/{core_phase} ns of cam_clk/core_clk"))
    if len(times) != rounds:
        return None, f"{name}: {len(times)} of {rounds} captures measured"
    return times, ""


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("--rtl", nargs="*", help="RTL files instead of those of design.json")
    parser.add_argument("--netlist", help="gate-level netlist of mezdra")
    parser.add_argument("--seeds", type=int, default=8)
    parser.add_argument("--rounds", type=int, default=16)
    parser.add_argument("--parked-seeds", type=int, default=4,
                        help="random starts with scan_clk parked high")
    parser.add_argument("--sdc", default=str(simulate.ROOT / "constraints" / "shift.sdc"),
                        help="constraints holding scan_enable_bound")
    parser.add_argument("--jobs", type=int, default=4)
    args = parser.parse_args()
    out = Path(args.out)
    tally = simulate.Tally("occ")

    def body():
        models = simulate.kit_models()
        cells = kit_cells(models)
        if cells.get(GATE_CELL, (None, None))[1] is None:
            raise simulate.Setup(f"no latch found in the kit model of {GATE_CELL}")
        benches = [HERE / "occ_tb.sv", HERE / "occ_monitor.sv"]
        targets = [("rtl", simulate.rtl_files(args.rtl), [], lambda: rtl_state(cells))]
        if args.netlist:
            netlist = simulate.need_file(args.netlist, "netlist")
            stubs = simulate.pad_stubs(netlist, models, out / "netlist" / "pad_stubs.v")
            targets.append(("netlist", [netlist, stubs], ["NETLIST"],
                            lambda: netlist_state(netlist, cells)))

        runs = []
        seed_runs = {}
        checks = {}
        for target, sources, defines, state in targets:
            try:
                state_module = write_state_module(out / target / "occ_state.sv", state())
                image = simulate.compile_sim(out / target, "occ_tb",
                                             benches + [state_module] + sources + models, defines)
            except simulate.Setup as problem:
                tally.record(f"{target} compile", False, str(problem))
                continue

            def add(name, plusargs, log, check=None):
                runs.append((name, image, plusargs, out / target / log))
                checks[name] = check

            seed_runs[target] = []
            for seed in range(1, args.seeds + 1):
                name = f"{target} seed {seed}"
                seed_runs[target].append(name)
                add(name, [f"+seed={seed}", f"+rounds={args.rounds}"], f"seed_{seed}.log")
            add(f"{target} protocol break", ["+seed=101", "+rounds=4", *PROTOCOL_BREAK],
                "protocol_break.log", protocol_break)
            add(f"{target} scan_clk high ones", ["+seed=1", "+start=ones"], "parked_ones.log")
            for seed in range(1, args.parked_seeds + 1):
                add(f"{target} scan_clk high random seed {seed}",
                    [f"+seed={seed}", "+start=random"], f"parked_random_{seed}.log")
            add(f"{target} missing pulses", ["+seed=103", "+start=zeros", "+drop_pulses"],
                "missing_pulses.log", missing_pulses)
            add(f"{target} reset in capture", ["+seed=102", "+rounds=4", "+reset_in_capture"],
                "reset_in_capture.log", reset_in_capture)

        results = simulate.run_sims(args.jobs, runs)
        for name, (verdict, output) in results.items():
            if checks[name] is None:
                ok = verdict is not None and verdict.startswith("OCC PASS")
                detail = verdict or "no result line"
                if not ok:
                    errors = [line for line in output.splitlines() if line.startswith("ERROR")]
                    detail += "".join(f"\n    {line}" for line in errors[:5])
                tally.record(name, ok, detail)
            else:
                tally.record(name, *checks[name](verdict, output))

        # SHORTEST FALL TO FIRST PULSE
        shortest_all = {}
        for target, names in seed_runs.items():
            times = []
            problems = []
            for name in names:
                measured, problem = first_pulses(name, results[name][1], args.rounds)
                if measured is None:
                    problems.append(problem)
                else:
                    times += measured
            if problems:
                tally.record(f"{target} scan_en fall to first pulse", False, "; ".join(problems))
                continue
            cam = min(times, key=lambda time: time[0])
            core = min(times, key=lambda time: time[1])
            shortest = {"cam_clk": cam[0], "core_clk": core[1]}
            shortest_all[target] = shortest
            print(f"occ: {target} shortest scan_en fall to first pulse over {len(times)} captures: "
                  f"cam_clk {cam[0]:.3f} ns ({cam[2]}), core_clk {core[1]:.3f} ns ({core[2]})",
                  flush=True)
            ok, verdict = bound_verdict(args.sdc, shortest)
            tally.record(f"{target} scan_en fall to first pulse", ok,
                         f"cam_clk {cam[0]:.3f} ns, core_clk {core[1]:.3f} ns, {verdict}")

        # The bound check must fail on a copy without the line and on one whose
        # bound is the measured shortest time.
        if shortest_all:
            shortest = min(min(times.values()) for times in shortest_all.values())
            original = Path(args.sdc).read_text() if Path(args.sdc).is_file() else ""
            stripped = BOUND.sub("", original)
            cases = [("scan_enable_bound missing", stripped, "no 'set scan_enable_bound"),
                     ("scan_enable_bound too large",
                      stripped + f"\nset scan_enable_bound {shortest:.3f}\n", "shortest")]
            for name, text, reason in cases:
                copy = out / f"{name.replace(' ', '_')}.sdc"
                copy.write_text(text)
                ok, verdict = bound_verdict(copy, {"all": shortest})
                expected = not ok and reason in verdict
                tally.record(name, expected, f"failed as expected, {verdict}" if expected else
                             f"expected a failure of the bound check, got {verdict}")

    simulate.main_guard(tally, body)


# EXPECTED FAILURES

def error_lines(output):
    return [line for line in output.splitlines() if line.startswith("ERROR")]


def protocol_break(verdict, output):
    # The break must be seen by the protocol monitor and by the pulse checks.
    broken = "PROTOCOL" in output
    caught = re.search(r"^ERROR (capture|shift|straddle)", output, re.M) is not None
    ok = verdict is not None and verdict.startswith("OCC FAIL") and broken and caught
    return ok, ("failed as expected" if ok else
                f"expected a failure of the pulse checks, got {verdict}")


def missing_pulses(verdict, output):
    # Three cam_clk pulses are held low. Exactly those three must be missed.
    errors = error_lines(output)
    missing = [line for line in errors if line.startswith("ERROR missing cam_clk")]
    others = [line for line in errors
              if not line.startswith(("ERROR missing cam_clk", "ERROR func"))]
    ok = (verdict is not None and verdict.startswith("OCC FAIL") and len(missing) == 3
          and not others)
    return ok, (f"failed as expected, {len(missing)} cam_clk pulses missed" if ok else
                f"expected 3 missed cam_clk pulses only, got {verdict}, {len(missing)} missed"
                + "".join(f"\n    {line}" for line in others[:5]))


def reset_in_capture(verdict, output):
    # cam_rst_n and then core_rst_n fall in a capture, and only the monitor sees it.
    protocol = [line for line in output.splitlines() if line.startswith("PROTOCOL")]
    resets = [line for line in protocol if "rst_n low while test_mode is 1" in line]
    ok = (verdict is not None and verdict.startswith("OCC FAIL") and len(resets) == 2
          and len(protocol) == 2 and not error_lines(output))
    return ok, ("failed as expected, " + "; ".join(line.split(": ", 1)[1] for line in resets)
                if ok else f"expected two reset violations only, got {verdict}"
                + "".join(f"\n    {line}" for line in (protocol + error_lines(output))[:5]))


if __name__ == "__main__":
    main()
