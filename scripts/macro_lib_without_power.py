#!/usr/bin/env python3
# the sign-off power analysis adds the specification's power of each macro to the instance's own Liberty
# power, so this copy of the macro's view keeps every timing arc and drops all power of its own
import re
import sys

GROUPS = ("internal_power", "leakage_power")
LEAKAGE_VALUE = re.compile(r"\bcell_leakage_power\s*:\s*([^;\s]+)\s*;")
DEFAULT_VALUE = re.compile(r"\b(default_cell_leakage_power|default_leakage_power_density)\s*:\s*([^;\s]+)\s*;")


def strip(text, group):
    out = []
    position = 0
    for match in re.finditer(r"\b%s\s*\([^)]*\)\s*\{" % group, text):
        if match.start() < position:
            continue
        depth = 0
        index = match.end() - 1
        while True:
            if text[index] == "{":
                depth += 1
            elif text[index] == "}":
                depth -= 1
                if depth == 0:
                    break
            index += 1
        line_start = text.rfind("\n", 0, match.start()) + 1
        out.append(text[position:line_start])
        line_end = text.find("\n", index)
        position = len(text) if line_end < 0 else line_end + 1
    out.append(text[position:])
    return "".join(out)


def power_left(text):
    problems = []
    for group in GROUPS:
        count = len(re.findall(r"\b%s\s*\(" % group, text))
        if count:
            problems.append(f"{count} {group} groups")
    values = [("cell_leakage_power", value) for value in LEAKAGE_VALUE.findall(text)]
    for name, value in values + DEFAULT_VALUE.findall(text):
        try:
            if float(value) != 0.0:
                problems.append(f"{name} {value}")
        except ValueError:
            problems.append(f"{name} {value} unparsed")
    if text.count("{") != text.count("}"):
        problems.append("braces unbalanced")
    return problems


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--check":
        with open(sys.argv[2]) as handle:
            problems = power_left(handle.read())
        if problems:
            sys.exit(f"{sys.argv[2]}: power left: " + ", ".join(problems))
        print(f"{sys.argv[2]}: no internal or leakage power")
        return
    if len(sys.argv) != 3:
        sys.exit("usage: macro_lib_without_power.py SOURCE TARGET | --check FILE")
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    kept = text
    for group in GROUPS:
        kept = strip(kept, group)
    kept, zeroed = LEAKAGE_VALUE.subn("cell_leakage_power : 0;", kept)
    removed = text.count("internal_power") - kept.count("internal_power")
    if removed == 0 or zeroed == 0:
        sys.exit(f"{source}: {removed} internal_power groups removed and {zeroed} cell_leakage_power set to 0; "
                 "the view no longer has the form this copy expects")
    problems = power_left(kept)
    if problems:
        sys.exit(f"{source}: power left in the copy: " + ", ".join(problems))
    with open(target, "w") as handle:
        handle.write(kept)
    print(f"{target}: {removed} internal_power groups removed, {zeroed} cell_leakage_power set to 0")


if __name__ == "__main__":
    main()
