#!/usr/bin/env python3
"""Integration-note tables from the flat timing report and the pin order."""
import argparse
import pathlib
import re
import sys

MODES = ("func", "shift")
CORNERS = (("slow", "SS"), ("fast", "FF"))
ROW = re.compile(r"^(u_\w+) (.+?)\s+(setup|hold)\s+(\S+)\s+(\S+)(?:\s+(\S+))?")


def fail(message):
    print(f"handoff tables FAIL: {message}")
    sys.exit(1)


def read_rows(path, columns):
    if not path.is_file():
        fail(f"{path} is missing")
    rows = {}
    lines = path.read_text().splitlines()
    heads = [index for index, line in enumerate(lines) if line.startswith("copy and port group")]
    if not heads:
        fail(f"{path} has no table")
    for line in lines[heads[0] + 1:]:
        match = ROW.match(line)
        if not match:
            fail(f"{path}: unparsed line: {line}")
        copy, group, side = match.group(1), match.group(2), match.group(3)
        values = match.groups()[3:3 + columns]
        rows[(copy, group, side)] = values
    if not rows:
        fail(f"{path} holds no row")
    return rows


def number(text):
    return None if text in ("no", "none", "-") else float(text)


def cell(values):
    return " / ".join("no path" if value is None else f"{value:+.1f}" for value in values)


def list_table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        lines.extend(f"     - {entry}" for entry in row[1:])
    return lines


def budgets(work):
    tables = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            tables[mode, corner] = read_rows(work / f"{mode}_{corner}.budgets", 1)
    copies = sorted({key[0] for table in tables.values() for key in table})
    groups = {}
    for table in tables.values():
        for copy, group, side in table:
            groups.setdefault("bank" if copy.startswith("u_bank") else "correlator", []).append(group)
    lines = []
    for level, names in groups.items():
        level_copies = [copy for copy in copies if copy.startswith("u_bank") == (level == "bank")]
        rows = []
        for group in dict.fromkeys(names):
            row = [group]
            for copy in level_copies:
                setup = min(number(tables[mode, "slow"][copy, group, "setup"][0]) for mode in MODES
                            if (copy, group, "setup") in tables[mode, "slow"]) \
                    if any((copy, group, "setup") in tables[mode, "slow"] for mode in MODES) else None
                hold = min(number(tables[mode, "fast"][copy, group, "hold"][0]) for mode in MODES
                           if (copy, group, "hold") in tables[mode, "fast"]) \
                    if any((copy, group, "hold") in tables[mode, "fast"] for mode in MODES) else None
                row.append(cell([setup, hold]))
            rows.append(row)
        lines += list_table(f"Worst flat slack through the {level}'s pins, setup at SS / hold at FF (ps)",
                            ["port group"] + [f"``{copy}``" for copy in level_copies], rows) + [""]
    return lines


def correlation(work):
    columns = [(mode, corner, name) for corner, name in CORNERS for mode in MODES]
    tables = {(mode, corner): read_rows(work / f"{mode}_{corner}.correlation", 3) for mode, corner, _ in columns}
    lines = []
    for level in ("bank", "correlator"):
        groups = []
        for table in tables.values():
            groups += [group for copy, group, side in table if copy.startswith("u_bank") == (level == "bank")]
        rows = []
        for group in dict.fromkeys(groups):
            row = [group]
            for mode, corner, _ in columns:
                table = tables[mode, corner]
                worst = []
                for side in ("setup", "hold"):
                    found = [number(values[2]) for (copy, name, entry), values in table.items()
                             if name == group and entry == side and copy.startswith("u_bank") == (level == "bank")
                             and number(values[2]) is not None]
                    worst.append(max(found) if found else None)
                row.append(cell(worst))
            rows.append(row)
        lines += list_table(f"View less flat slack through the {level}'s pins, worst copy, setup / hold (ps)",
                            ["port group"] + [f"{mode} {name}" for mode, _, name in columns], rows) + [""]
    return lines


def minimum(work):
    """Least earliest arrival against each input group's minimum budget, over copies, modes and corners."""
    rows = {}
    for mode in MODES:
        for corner, name in CORNERS:
            path = work / f"{mode}_{corner}.minimum"
            if not path.is_file():
                fail(f"{path} is missing")
            lines = path.read_text().splitlines()
            heads = [index for index, line in enumerate(lines) if line.startswith("copy ")]
            if not heads:
                fail(f"{path} has no table")
            for line in lines[heads[0] + 1:]:
                if line.startswith("reference:"):
                    break
                match = re.match(r"^(u_\w+)\s+(.+?)\s+(\d+)\s+(-?\d+\.\d|no path)(?:\s+(-?\d+\.\d))?", line)
                if not match:
                    fail(f"{path}: unparsed line: {line}")
                copy, ports, budget, earliest = match.group(1), match.group(2), int(match.group(3)), match.group(4)
                level = "bank" if copy.startswith("u_bank") else "correlator"
                key = (level, ports)
                entry = rows.setdefault(key, {"budget": budget, "least": None, "where": ""})
                if earliest != "no path":
                    value = float(earliest)
                    if entry["least"] is None or value < entry["least"]:
                        entry.update(least=value, where=f"{copy}, {mode} {name}")
    if not rows:
        fail(f"no minimum budget in {work}")
    table = []
    for (level, ports), entry in rows.items():
        least = "no path" if entry["least"] is None else f"{entry['least']:.1f}"
        spare = "" if entry["least"] is None else f"{entry['least'] - entry['budget']:+.1f}"
        table.append([level, f"``{ports}``", str(entry["budget"]), least, spare, entry["where"]])
    return list_table("Minimum input budgets against the earliest flat arrival, less the reference register's early clock (ps)",
                      ["level", "ports", "budget", "earliest", "spare", "where"], table) + [""]


def hold_buffers(folder):
    """Hold buffers of each level's final database by cause, and the design's sum with the bank counted four times."""
    copies = {"mus_top": 1, "sig_bank": 4, "correlator": 1}
    table = []
    totals = None
    header = None
    for level, count in copies.items():
        path = folder / f"{level}.txt"
        if not path.is_file():
            fail(f"{path} is missing")
        lines = path.read_text().splitlines()
        if len(lines) < 2 or not lines[0].startswith("level "):
            fail(f"{path} has no table")
        names, values = lines[0].split(), lines[1].split()
        if len(names) != len(values) or values[0] != level:
            fail(f"{path}: unparsed line: {lines[1]}")
        causes = names[2:names.index("hold_buffers") + 1]
        header = header or causes
        if causes != header:
            fail(f"{path}: its causes differ from the other levels'")
        numbers = [0 if value == "-" else int(value) for value in values[2:2 + len(causes)]]
        table.append([f"``{level}``" + (f" (x{count})" if count > 1 else "")] + [str(value) for value in numbers])
        totals = [a + count * b for a, b in zip(totals or [0] * len(numbers), numbers)]
    table.append(["design"] + [str(value) for value in totals])
    return list_table("Hold buffers in the final databases by cause",
                      ["level"] + [name.replace("_", " ") for name in header], table) + [""]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--flat", default="build/checks/flat_timing")
    parser.add_argument("--pins", default="build/handoff/pin_order/summary.rst")
    parser.add_argument("--hold", default="build/handoff/hold_buffers")
    parser.add_argument("--run", required=True, help="the run and commit that made the figures")
    parser.add_argument("--out", default="doc/generated")
    args = parser.parse_args()
    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    note = [f".. generated by scripts/handoff_tables.py from {args.run}; do not edit", ""]
    pins = pathlib.Path(args.pins)
    if not pins.is_file():
        fail(f"{pins} is missing")
    for name, lines in (("budgets", budgets(pathlib.Path(args.flat)) + minimum(pathlib.Path(args.flat))),
                        ("hold_buffers", hold_buffers(pathlib.Path(args.hold))),
                        ("correlation", correlation(pathlib.Path(args.flat))),
                        ("pin_order", pins.read_text().splitlines())):
        (out / f"{name}.rst").write_text("\n".join(note + lines) + "\n")
    print(f"handoff tables PASS: budgets, hold buffers, correlation and pin order written to {out}")


if __name__ == "__main__":
    main()
