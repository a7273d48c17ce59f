#!/usr/bin/env python3
# The sign-off power analysis adds the specification's power of each macro to the instance's own Liberty
# power, so this copy of the macro's view drops its internal_power groups and keeps every timing arc.
import re
import sys


def strip(text):
    out = []
    position = 0
    for match in re.finditer(r"\binternal_power\s*\(\s*\)\s*\{", text):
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


def main():
    source, target = sys.argv[1], sys.argv[2]
    with open(source) as handle:
        text = handle.read()
    kept = strip(text)
    removed = text.count("internal_power") - kept.count("internal_power")
    if removed == 0 or "internal_power" in kept:
        sys.exit(f"{source}: {removed} internal_power groups removed, {kept.count('internal_power')} left")
    if kept.count("{") != kept.count("}"):
        sys.exit(f"{source}: braces unbalanced after the removal")
    with open(target, "w") as handle:
        handle.write(kept)
    print(f"{target}: {removed} internal_power groups removed")


if __name__ == "__main__":
    main()
