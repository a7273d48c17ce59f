#!/usr/bin/env python3
"""Summary of a detailed-routing violation report: counts by type and layer, the densest 10 um bins, and the
nets and instances named most often. Every entry must parse, or the script fails."""
import collections
import re
import sys

if len(sys.argv) != 2:
    sys.exit("usage: drc_summary.py route_drc.rpt")
report = sys.argv[1]
pattern = re.compile(
    r"^violation type: (?P<type>[^\n]+)\n\tsrcs:(?P<srcs>[^\n]*)\n"
    r"(?:\tcongestion information:[^\n]*\n)?"
    r"\tbbox = \((?P<x0>[-\d.]+), (?P<y0>[-\d.]+)\) - \((?P<x1>[-\d.]+), (?P<y1>[-\d.]+)\) on Layer (?P<layer>\S+)\n",
    re.M)

with open(report) as file:
    text = file.read()
entries = list(pattern.finditer(text))
if len(entries) != text.count("violation type:"):
    sys.exit(f"{report}: {text.count('violation type:')} entries, {len(entries)} parsed")

by_type = collections.Counter()
layers = collections.Counter()
bins = collections.Counter()
sources = collections.Counter()
for entry in entries:
    by_type[(entry["type"].strip(), entry["layer"])] += 1
    layers[entry["layer"]] += 1
    x = (float(entry["x0"]) + float(entry["x1"])) / 2
    y = (float(entry["y0"]) + float(entry["y1"])) / 2
    bins[(int(x // 10) * 10, int(y // 10) * 10)] += 1
    for source in entry["srcs"].split():
        if source not in ("net:VDD", "net:VSS"):
            sources[source] += 1

print(f"{report}: {len(entries)} violations")
names = sorted({kind for kind, _ in by_type})
order = sorted(layers, key=lambda name: (re.sub(r"\d", "", name), int(re.sub(r"\D", "", name) or 0)))
print(f"{'type':<22}" + "".join(f"{layer:>7}" for layer in order))
for name in names:
    print(f"{name:<22}" + "".join(f"{by_type[(name, layer)]:>7}" for layer in order))
print("densest 10 um bins (x, y of the lower left corner in um):")
for (x, y), count in bins.most_common(12):
    print(f"  ({x:>3}, {y:>3}) {count}")
print("sources named most often (supplies left out):")
for source, count in sources.most_common(12):
    print(f"  {source} {count}")
