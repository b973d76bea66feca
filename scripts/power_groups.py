#!/usr/bin/env python3
"""Sum sign-off's per-instance workload power (power/instances.tsv) by the role of each cell.

Usage: power_groups.py INSTANCES.tsv [BASE_INSTANCES.tsv]
With a second file, prints both and the difference, in mW.
Roles come from the flow's instance names (clock buffers, hold cells, spares, port buffers)
and, for the design's own cells, from the library cell (macros, flops, clock gates, logic).
"""
import csv
import re
import sys

RULES = [
    (r"^clkbuf_early_(macro|pair)|^clkbuf_macro|^clkbuf_delay_u_", "clock: memory branches"),
    (r"^clkbuf_early_station|^clkbuf_station|^clkbuf_delay_.*station", "clock: station branches"),
    (r"^clkbuf_early_", "clock: early trunks"),
    (r"^clk(buf|load|inv)|^clkdelay|^delay_macro|^clock_", "clock: balanced tree"),
    (r"^spare_", "spare cells"),
    (r"^hold", "hold cells"),
    (r"^port_buffer|^input|^output", "port buffers"),
]


def role(name, cell):
    for pattern, label in RULES:
        if re.search(pattern, name):
            return label
    if cell.startswith("fake"):
        return "memories"
    if re.match(r"(DFF|SDF|DHL|DLL|ASYNC)", cell):
        return "registers and latches"
    if cell.startswith("ICG"):
        return "clock gates"
    if name.startswith("rebuffer") or name.startswith("remap") or name.startswith("load"):
        return "repair buffers"
    return "logic"


def read(path):
    groups = {}
    with open(path) as handle:
        rows = csv.DictReader(handle, delimiter="\t")
        if rows.fieldnames is None or "total_w" not in rows.fieldnames:
            sys.exit(f"power_groups: {path} has no total_w column")
        for row in rows:
            label = role(row["instance"], row["cell"])
            count, total, leakage = groups.get(label, (0, 0.0, 0.0))
            groups[label] = (count + 1, total + float(row["total_w"]) * 1e3, leakage + float(row["leakage_w"]) * 1e3)
    return groups


def main():
    if len(sys.argv) not in (2, 3):
        sys.exit(__doc__)
    new = read(sys.argv[1])
    base = read(sys.argv[2]) if len(sys.argv) == 3 else {}
    labels = sorted(set(new) | set(base), key=lambda k: -new.get(k, (0, 0.0, 0.0))[1])
    print(f"{'role':28} {'cells':>7} {'mW':>8}" + (f" {'base cells':>10} {'base mW':>8} {'delta mW':>8}" if base else ""))
    for label in labels:
        c, p, _ = new.get(label, (0, 0.0, 0.0))
        line = f"{label:28} {c:7d} {p:8.3f}"
        if base:
            bc, bp, _ = base.get(label, (0, 0.0, 0.0))
            line += f" {bc:10d} {bp:8.3f} {p - bp:+8.3f}"
        print(line)
    total = sum(v[1] for v in new.values())
    line = f"{'total':28} {sum(v[0] for v in new.values()):7d} {total:8.3f}"
    if base:
        btotal = sum(v[1] for v in base.values())
        line += f" {sum(v[0] for v in base.values()):10d} {btotal:8.3f} {total - btotal:+8.3f}"
    print(line)


main()
