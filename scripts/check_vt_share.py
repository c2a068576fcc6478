#!/usr/bin/env python3
# SLVT share of the assembly

import argparse
import pathlib
import re
import subprocess
import sys

LIMIT_PERCENT = 28.0
LEVELS = ("fdb_bank", "fdb_tree", "crinoid_fdb")
PARTITIONS = ("fdb_bank", "fdb_tree")
FLAVOURS = ("L", "SL", "R")
STANDARD_CELL = re.compile(r"\w+_ASAP7_75t_(SL|L|R)")
PHYSICAL_CELL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(SL|L|R)")
MACRO = re.compile(r"fakeram\w*")
KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri", "wand", "wor"}
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\S")


class NetlistError(Exception):
    pass


# Instances by cell type in a gate netlist of one module
def read_netlist(path):
    text = path.read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    tokens = [token for token in TOKEN.findall(text) if token != "endmodule"]
    modules = []
    cells = {}
    statement = []
    for token in tokens:
        if token != ";":
            statement.append(token)
            continue
        if not statement:
            continue
        first = statement[0]
        if first == "module":
            modules.append(statement[1])
        elif first not in KEYWORDS:
            if len(statement) < 3 or (statement[2] != "(" and statement[1] != "#"):
                raise NetlistError(f"{path}: statement not understood: {' '.join(statement[:6])}")
            cells[first] = cells.get(first, 0) + 1
        statement = []
    if statement:
        raise NetlistError(f"{path}: text after the last statement: {' '.join(statement[:6])}")
    if len(modules) != 1:
        raise NetlistError(f"{path}: {len(modules)} modules, and the count needs exactly one")
    return modules[0], cells


# Cells by flavour, excluded cells and partition copies of one level
def classify(level, cells):
    flavours = dict.fromkeys(FLAVOURS, 0)
    excluded = {"physical": 0, "macro": 0}
    copies = {}
    unknown = []
    for cell, count in cells.items():
        if cell in PARTITIONS:
            copies[cell] = count
        elif PHYSICAL_CELL.fullmatch(cell):
            excluded["physical"] += count
        elif MACRO.fullmatch(cell):
            excluded["macro"] += count
        elif match := STANDARD_CELL.fullmatch(cell):
            flavours[match.group(1)] += count
        else:
            unknown.append(f"{cell} ({count})")
    if unknown:
        raise NetlistError(f"{level}: cells of no known kind: {', '.join(sorted(unknown))}")
    return flavours, excluded, copies


def percent(part, whole):
    return 100.0 * part / whole if whole else 0.0


def check(arguments):
    netlists = {level: pathlib.Path(arguments.signoff) / level / "layout" / "final.v" for level in LEVELS}
    for override in arguments.netlist:
        level, _, file = override.partition("=")
        if level not in LEVELS or not file:
            print(f"check_vt_share: FAIL netlist option {override} is not LEVEL=FILE with LEVEL in {', '.join(LEVELS)}")
            return 1
        netlists[level] = pathlib.Path(file)

    failures = []
    counts = {}
    for level, path in netlists.items():
        print(f"check_vt_share: reading {level} from {path}")
        if not path.is_file():
            failures.append(f"netlist {level}: {path} is missing")
            continue
        try:
            module, cells = read_netlist(path)
            if module != level:
                raise NetlistError(f"{path}: module {module}, expected {level}")
            counts[level] = classify(level, cells)
        except NetlistError as error:
            failures.append(f"parse {error}")

    # Copies of each level
    copies = {"crinoid_fdb": 1}
    if "crinoid_fdb" in counts:
        for partition in PARTITIONS:
            copies[partition] = counts["crinoid_fdb"][2].get(partition, 0)
            if not copies[partition]:
                failures.append(f"netlist {partition}: not placed in the top")

    rows = []
    totals = dict.fromkeys(FLAVOURS, 0)
    excluded_total = {"physical": 0, "macro": 0}
    for level in LEVELS:
        if level not in counts:
            rows.append([level, "-", "-", "-", "-", "-", "-", "not read"])
            continue
        flavours, excluded, _ = counts[level]
        cells = sum(flavours.values())
        times = copies.get(level)
        rows.append([level, str(times) if times else "-", str(cells)] + [str(flavours[f]) for f in FLAVOURS]
                    + [f"{percent(flavours['SL'], cells):.1f}%", f"{excluded['physical']} physical, {excluded['macro']} SRAM"])
        if times:
            for flavour in FLAVOURS:
                totals[flavour] += times * flavours[flavour]
            for kind in excluded:
                excluded_total[kind] += times * excluded[kind]
    complete = all(level in counts for level in LEVELS) and all(copies.get(level) for level in LEVELS)
    total = sum(totals.values())
    share = percent(totals["SL"], total)
    if complete:
        rows.append(["total", "", str(total)] + [str(totals[f]) for f in FLAVOURS]
                    + [f"{share:.1f}%", f"{excluded_total['physical']} physical, {excluded_total['macro']} SRAM"])
    else:
        rows.append(["total", "", "-", "-", "-", "-", "-", "not counted, a level is missing"])

    header = ["Level", "Copies", "Cells", "LVT (_L)", "SLVT (_SL)", "RVT (_R)", "SLVT share", "Excluded"]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in [header] + rows]
    lines.append("")
    lines.append("Cells are standard cells of the final netlists, one line per instance. The banks count once per")
    lines.append("copy in the top. Physical-only cells (taps, fillers, decaps) and the SRAM macros are excluded.")

    if complete and share > LIMIT_PERCENT:
        failures.append(f"share SLVT is {share:.1f}% of {total} cells, above {LIMIT_PERCENT:g}%")
    lines.append("")
    for failure in failures:
        lines.append(f"check_vt_share: FAIL {failure}")
    if not failures:
        lines.append(f"check_vt_share: PASS SLVT is {share:.1f}% of {total} cells, at most {LIMIT_PERCENT:g}%")
    report = "\n".join(lines)
    print(report)
    if arguments.out:
        out = pathlib.Path(arguments.out)
        out.parent.mkdir(parents=True, exist_ok=True)
        sources = ", ".join(f"{level} {path}" for level, path in netlists.items())
        out.write_text(f"SLVT share from {sources}\n\n{report}\n")
    return 1 if failures else 0


def selftest(arguments):
    cases = pathlib.Path("tests/cases/vt_share")
    out = pathlib.Path(arguments.out or "build/vt_share/selftest")
    out.mkdir(parents=True, exist_ok=True)
    passed = failed = 0
    for case in sorted(path for path in cases.iterdir() if path.is_dir()):
        expected = case.name.split("_")[0]
        print(f"selftest: {case.name}")
        result = subprocess.run([sys.executable, __file__, "--signoff", str(case), "--out", str(out / f"{case.name}.txt")],
                                capture_output=True, text=True)
        (out / f"{case.name}.log").write_text(result.stdout + result.stderr)
        if expected == "good":
            ok = result.returncode == 0 and "\ncheck_vt_share: PASS" in result.stdout
        else:
            ok = result.returncode != 0 and f"\ncheck_vt_share: FAIL {expected} " in result.stdout
        if ok:
            print(f"selftest: {case.name} {'passes' if expected == 'good' else f'fails {expected}'} as it should")
            passed += 1
        else:
            print(f"selftest: FAIL {case.name} did not {'pass' if expected == 'good' else f'fail {expected}'} (exit {result.returncode})")
            print(result.stdout[-2000:] + result.stderr[-2000:])
            failed += 1
    if not passed + failed:
        print(f"selftest: FAIL no cases in {cases}")
        return 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


def main():
    parser = argparse.ArgumentParser(description="SLVT share of the final netlists of every level")
    parser.add_argument("--signoff", default="build/signoff", help="signoff output folder (build/signoff)")
    parser.add_argument("--netlist", action="append", default=[], metavar="LEVEL=FILE",
                        help="read LEVEL from FILE instead, for example fdb_bank=build/fdb_bank/fdb_bank_final.v")
    parser.add_argument("--out", help="report file, or the results folder of the selftest")
    parser.add_argument("--selftest", action="store_true", help="run the cases in tests/cases/vt_share")
    arguments = parser.parse_args()
    return selftest(arguments) if arguments.selftest else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
