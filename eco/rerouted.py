#!/usr/bin/env python3
# ============================================================================
# rerouted.py  Nets whose wiring a metal-only change altered
# ============================================================================

import argparse
import re
import sys
from collections import Counter

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="DEF of the start database")
parser.add_argument("--after", required=True, help="DEF after the change")
parser.add_argument("--changed", required=True, help="ECO log line with the changed nets")
parser.add_argument("--report", required=True)
args = parser.parse_args()


def fail(message):
    print(f"rerouted: FAIL {message}")
    sys.exit(1)


# ----------------------------------------------------------------------------
# DEF nets
# ----------------------------------------------------------------------------

def read_nets(path, section):
    """Net name -> (pins, routing statements) of one NETS or SPECIALNETS section."""
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^{section} \d+ ;\n(.*?)^END {section}", text, re.S | re.M)
    if not match:
        fail(f"{path} has no {section} section")
    nets = {}
    for statement in match.group(1).split(";"):
        statement = statement.strip()
        if not statement:
            continue
        if not statement.startswith("- "):
            fail(f"{path}: unparsed {section} statement {statement[:60]!r}")
        head, _, routing = statement.partition("+ ROUTED")
        name = head.split()[1]
        pins = tuple(sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)))
        wires = tuple(sorted(part.split() and " ".join(part.split())
                             for part in re.split(r"\bNEW\b", routing) if part.strip()))
        extra = re.findall(r"\+ (?!ROUTED)\w+", head)
        nets[name] = (pins, wires, tuple(extra))
    return nets


def layer_figures(wires):
    """Wire length in DEF units and vias, by layer."""
    length = Counter()
    vias = Counter()
    for wire in wires:
        tokens = wire.split()
        layer = tokens[0]
        points = []
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)|(\S+)", " ".join(tokens[1:])):
            if match.group(1) is not None:
                x, y = match.group(1), match.group(2)
                last = points[-1] if points else (0, 0)
                points.append((last[0] if x == "*" else int(x), last[1] if y == "*" else int(y)))
            elif match.group(3) not in ("RECT", "VIRTUAL", "MASK") and not match.group(3).startswith(("(", ")")):
                token = match.group(3)
                if not re.fullmatch(r"-?\d+", token):
                    vias[token] += 1
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            length[layer] += abs(x1 - x0) + abs(y1 - y0)
    return length, vias


before = read_nets(args.before, "NETS")
after = read_nets(args.after, "NETS")
special_before = read_nets(args.before, "SPECIALNETS")
special_after = read_nets(args.after, "SPECIALNETS")

with open(args.changed) as handle:
    line = next((line for line in handle if line.startswith("ECO: changed nets ")), None)
if line is None:
    fail(f"{args.changed} has no 'ECO: changed nets' line")
changed = set(line.split()[3:])
if not changed:
    fail("the ECO names no changed net")

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

rows = []
for name in sorted(set(before) | set(after)):
    old = before.get(name)
    new = after.get(name)
    if old is not None and new is not None and old[1] == new[1] and old[0] == new[0]:
        continue
    if old is None:
        reason = "new net of the change"
    elif new is None:
        reason = "net gone"
    elif old[0] != new[0]:
        reason = "pins changed by the change"
    elif name in changed:
        reason = "wires taken off by the change and routed again"
    else:
        reason = "neighbour, same pins, wires moved by the detailed router"
    old_length, old_vias = layer_figures(old[1] if old else ())
    new_length, new_vias = layer_figures(new[1] if new else ())
    rows.append((name, reason, sum(old_length.values()), sum(new_length.values()),
                 sum(old_vias.values()), sum(new_vias.values()), old_length, new_length))

unexplained = [row[0] for row in rows if row[1] == "net gone"]
unlisted = [row[0] for row in rows if row[1] != "neighbour, same pins, wires moved by the detailed router"
            and row[0] not in changed]
special = sorted(name for name in set(special_before) | set(special_after)
                 if special_before.get(name) != special_after.get(name))

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

with open(args.after) as handle:
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", handle.read(), re.M).group(1))

counts = Counter(row[1] for row in rows)
with open(args.report, "w") as report:
    report.write(f"{'net':40s} {'um before':>10s} {'um after':>10s} {'vias before':>11s} {'vias after':>10s}  reason\n")
    for name, reason, old_length, new_length, old_vias, new_vias, _, _ in rows:
        report.write(f"{name:40s} {old_length / units:10.2f} {new_length / units:10.2f} "
                     f"{old_vias:11d} {new_vias:10d}  {reason}\n")
    layers = Counter()
    for row in rows:
        layers.update({layer: row[7][layer] - row[6].get(layer, 0) for layer in row[7]})
        layers.update({layer: -row[6][layer] for layer in row[6] if layer not in row[7]})
    report.write("\n")
    for reason, count in sorted(counts.items()):
        report.write(f"{count:5d}  {reason}\n")
    report.write(f"nets rerouted {len(rows)}, of which changed by the ECO {len(rows) - counts['neighbour, same pins, wires moved by the detailed router']}\n")
    report.write("wire length change by layer (um): "
                 + " ".join(f"{layer}={layers[layer] / units:+.2f}" for layer in sorted(layers)) + "\n")
    report.write(f"wire length change (um) {sum(row[3] - row[2] for row in rows) / units:+.2f}, "
                 f"vias {sum(row[5] - row[4] for row in rows):+d}\n")
    report.write(f"special nets changed {len(special)}\n")

print(f"rerouted: {len(rows)} nets rerouted, {counts['neighbour, same pins, wires moved by the detailed router']} "
      f"of them neighbours; report {args.report}")
if unexplained:
    fail(f"nets gone from the database: {' '.join(unexplained)}")
if unlisted:
    fail(f"nets with new pins or wires that the ECO does not list: {' '.join(unlisted)}")
if special:
    fail(f"supply or special nets changed: {' '.join(special)}")
print("rerouted: PASS")
