import argparse
import pathlib
import sys

import mezdra_model as model
from make_cases import CaseError, read_case

CASES = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases"


def case_file(name):
    path = pathlib.Path(name)
    if path.suffix == ".cam" or len(path.parts) > 1:
        return path
    return CASES / f"{name}.cam"


def count_case(cam):
    """Port counts of both lanes, and the reasons why they cannot be trusted."""
    entries, expected = read_case(cam)
    machine = model.Mezdra()
    scans = machine.run(entries)
    problems = list(machine.undecided)
    if expected is None:
        problems.append(f"no heights file beside {cam} to check the model's reading of it")
    elif [height for scan in scans for height in scan.heights] != expected:
        problems.append(f"the model's heights differ from {pathlib.Path(cam).with_suffix('.hgt')}")
    return machine.counts, problems


def rows(case, counts):
    for lane, lane_counts in enumerate(counts):
        for sram in range(model.SRAMS):
            yield f"{case},{lane},{sram},A,{lane_counts.a_enabled[sram]},{lane_counts.a_mask_bits[sram]}"
            yield f"{case},{lane},{sram},B,{lane_counts.b_enabled[sram]},"


def main():
    parser = argparse.ArgumentParser(description="SRAM port counts of the model, as CSV")
    parser.add_argument("cases", nargs="+", help="case name in tests/cases, or path of a .cam file")
    arguments = parser.parse_args()

    print("case,lane,sram,port,enabled,mask_bits")
    total = [model.PortCounts() for _ in range(model.LANES)]
    failed = []
    for name in arguments.cases:
        cam = case_file(name)
        try:
            counts, problems = count_case(cam)
        except (OSError, CaseError, model.AmbiguousStream, ValueError) as error:
            counts, problems = None, [str(error)]
        if problems:
            for problem in problems:
                print(f"{name}: no counts, {problem}", file=sys.stderr)
            failed.append(name)
            continue

        for line in rows(cam.stem, counts):
            print(line)
        for lane in range(model.LANES):
            total[lane].add(counts[lane])

    if len(arguments.cases) > 1:
        if failed:
            print(f"no total, because {', '.join(failed)} gave no counts", file=sys.stderr)
        else:
            for line in rows("total", total):
                print(line)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
