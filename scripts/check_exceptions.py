#!/usr/bin/env python3
# ==========================================================================
# check_exceptions.py : SDC timing exceptions against the specification's table
# ==========================================================================

import argparse
import glob
import os
import re
import sys

EXCEPTIONS = (
    "set_false_path",
    "set_multicycle_path",
    "set_max_delay",
    "set_min_delay",
    "set_case_analysis",
    "set_disable_timing",
    "set_clock_groups",
)
SYNCHRONOUS = {"CLK_CORE", "CLK_D2", "CLK_D4"}
TITLE = "Exception table"


def normalize(text):
    text = re.sub(r"\s+", " ", text.strip())
    text = re.sub(r"([\[{]) ", r"\1", text)
    return re.sub(r" ([\]}])", r"\1", text)


# --------------------------------------------------------------------------
# SDC
# --------------------------------------------------------------------------
def sdc_commands(path):
    """Every exception command of one file, as (line, text)."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    commands = []
    number = 0
    while number < len(lines):
        start = number
        line = lines[number]
        while line.endswith("\\") and number + 1 < len(lines):
            number += 1
            line = line[:-1] + " " + lines[number]
        number += 1
        code = line.strip()
        if code.startswith("#"):
            continue
        for statement in code.split(";"):
            words = statement.split()
            if words and words[0] in EXCEPTIONS:
                commands.append((start + 1, normalize(statement)))
    return commands


def level_and_mode(path):
    match = re.fullmatch(r"(\w+)_(func|shift)\.sdc", os.path.basename(path))
    if not match:
        return None
    return match.group(1), match.group(2)


# --------------------------------------------------------------------------
# Specification table
# --------------------------------------------------------------------------
def table_rows(path):
    """Rows of the first list-table under the section titled TITLE."""
    with open(path) as handle:
        lines = handle.read().split("\n")
    underline = re.compile(r"[-=~^]{3,}")
    title = None
    for number, line in enumerate(lines[:-1]):
        if re.fullmatch(r"[\d.]+ " + TITLE, line.strip()) and underline.fullmatch(lines[number + 1].strip()):
            title = number
            break
    if title is None:
        return None
    body = title + 2
    while body < len(lines) and not lines[body].startswith(".. list-table::"):
        if body + 1 < len(lines) and lines[body].strip() and underline.fullmatch(lines[body + 1].strip()):
            return None
        body += 1
    rows = []
    cells = None
    for line in lines[body + 1:]:
        if line.strip() and not line.startswith(" "):
            break
        if re.match(r"\s+\* - ", line):
            cells = [line.split("* - ", 1)[1].strip()]
            rows.append(cells)
        elif re.match(r"\s+- ", line) and cells is not None:
            cells.append(line.split("- ", 1)[1].strip())
        elif line.strip() and cells is not None:
            cells[-1] += " " + line.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--spec", default="doc/specification.rst")
    parser.add_argument("sdc", nargs="*")
    arguments = parser.parse_args()
    files = arguments.sdc or sorted(glob.glob("sdc/*.sdc"))

    faults = []

    # Exceptions in the SDC
    found = {}
    for path in files:
        key = level_and_mode(path)
        if key is None:
            faults.append(f"{path}: no level and mode in the file's name")
            continue
        if not os.path.exists(path):
            faults.append(f"{path}: missing")
            continue
        for line, text in sdc_commands(path):
            if "$" in text:
                faults.append(f"{path}:{line}: cannot read an exception built from variables: {text}")
                continue
            found.setdefault(key, []).append((f"{path}:{line}", text))
    checked = {level_and_mode(path) for path in files} - {None}

    # Rows of the table
    rows = table_rows(arguments.spec)
    if rows is None:
        print(f"FAIL {arguments.spec}: no section titled '{TITLE}' with a list-table")
        return 1
    if not rows or [cell.lower() for cell in rows[0]] != ["level", "mode", "constraint", "reason"]:
        print(f"FAIL {arguments.spec}: the table's header is not Level, Mode, Constraint, Reason")
        return 1
    listed = {}
    absent = []
    for cells in rows[1:]:
        if len(cells) != 4:
            faults.append(f"{arguments.spec}: row {cells} does not have four cells")
            continue
        level, mode, constraint, reason = cells
        level = level.strip("`")
        if len(reason.split()) < 3:
            faults.append(f"{arguments.spec}: {constraint} has no written reason")
        commands = re.findall(r"``(set_\w+[^`]*)``", constraint)
        if constraint.lower().startswith("none"):
            absent.extend((level, mode, command.split()[0]) for command in commands)
            continue
        if len(commands) != 1:
            faults.append(f"{arguments.spec}: row '{constraint}' does not hold one SDC command")
            continue
        listed.setdefault((level, mode), []).append(normalize(commands[0]))

    # Both ways
    for key in sorted(checked):
        in_sdc = [text for _, text in found.get(key, [])]
        in_table = listed.get(key, [])
        for place, text in found.get(key, []):
            if text not in in_table:
                faults.append(f"{place}: not in the table ({key[0]}, {key[1]}): {text}")
        for text in in_table:
            if text not in in_sdc:
                faults.append(f"{arguments.spec}: listed for ({key[0]}, {key[1]}) but not in its SDC: {text}")
    for key in sorted(set(listed) - checked):
        if not arguments.sdc:
            faults.append(f"{arguments.spec}: rows for ({key[0]}, {key[1]}), which has no SDC file")

    # Kinds declared absent
    for level, mode, command in absent:
        for key in sorted(checked):
            if level not in ("all", key[0]) or mode not in ("all", key[1]):
                continue
            for place, text in found.get(key, []):
                if text.split()[0] == command:
                    faults.append(f"{place}: the table declares no {command}: {text}")

    # No false path or clock group among the synchronous clocks
    for key in sorted(found):
        for place, text in found[key]:
            command = text.split()[0]
            clocks = set(re.findall(r"\b(CLK_CORE|CLK_D2|CLK_D4)\b", text)) & SYNCHRONOUS
            if command == "set_clock_groups" and clocks:
                faults.append(f"{place}: clock group on {sorted(clocks)}: {text}")
            if command == "set_false_path" and len(clocks) >= 2:
                faults.append(f"{place}: false path among {sorted(clocks)}: {text}")

    for fault in faults:
        print(f"FAIL {fault}")
    total = sum(len(commands) for commands in found.values())
    if faults:
        print(f"FAIL {len(faults)} differences between {len(files)} SDC files and the exception table")
        return 1
    print(f"PASS {total} exceptions in {len(files)} SDC files, each a row of the exception table")
    return 0


if __name__ == "__main__":
    sys.exit(main())
