#!/usr/bin/env python3
# ============================================================================
# slack_compare.py  Endpoint slack of two sign-off runs, path by path
# ============================================================================

import argparse
import sys
from pathlib import Path

parser = argparse.ArgumentParser()
parser.add_argument("--before", required=True, help="timing folder of the earlier sign-off run")
parser.add_argument("--after", required=True, help="timing folder of the later sign-off run")
parser.add_argument("--report", required=True)
parser.add_argument("--threshold-ps", type=float, default=0.5)
args = parser.parse_args()


def slacks(path):
    """(check, endpoint) -> (slack in ps, startpoint) from sign-off's sta.tsv."""
    table = {}
    for line in path.read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit(f"slack-compare: FAIL unparsed slack line in {path}: {line}")
        table[(fields[2], fields[5])] = (float(fields[4]) * 1000.0, fields[6])
    if not table:
        sys.exit(f"slack-compare: FAIL no slack in {path}")
    return table


lines = []
for mode in ("func", "shift"):
    for corner in ("SS", "TT", "FF"):
        before_file = Path(args.before) / mode / corner / "sta.tsv"
        after_file = Path(args.after) / mode / corner / "sta.tsv"
        for path in (before_file, after_file):
            if not path.is_file():
                sys.exit(f"slack-compare: FAIL {path} not found")
        before = slacks(before_file)
        after = slacks(after_file)
        changed = []
        for key in sorted(set(before) | set(after)):
            old = before.get(key)
            new = after.get(key)
            if old is None or new is None or abs(new[0] - old[0]) > args.threshold_ps:
                changed.append((key, old, new))
        lines.append(f"{mode} {corner}: {len(after)} endpoints, {len(changed)} changed by more than "
                     f"{args.threshold_ps} ps or new or gone")
        for check in ("setup", "hold"):
            worst_before = min((value[0] for (kind, _), value in before.items() if kind == check), default=None)
            worst_after = min((value[0] for (kind, _), value in after.items() if kind == check), default=None)
            if worst_before is not None and worst_after is not None:
                lines.append(f"  worst {check:5s} {worst_before:9.2f} -> {worst_after:9.2f} ps")
        for (check, endpoint), old, new in sorted(changed, key=lambda row: (row[2] or row[1])[0]):
            old_text = f"{old[0]:9.2f}" if old else "      new"
            new_text = f"{new[0]:9.2f}" if new else "     gone"
            start = (new or old)[1]
            lines.append(f"  {check:7s} {old_text} -> {new_text} ps  {endpoint}  from {start}")

Path(args.report).write_text("\n".join(lines) + "\n")
print("\n".join(line for line in lines if not line.startswith("  ") or line.startswith("  worst")))
print(f"slack-compare: every changed endpoint in {args.report}")
