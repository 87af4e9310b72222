#!/usr/bin/env python3
# ============================================================================
# hold_loss.py  Hold slack lost per endpoint from a flow stage to sign-off
# ============================================================================
"""An endpoint's loss is its hold slack at the stage less its sign-off slack,
the worse of the two modes. It is strict when no cell was added or resized
after the stage in its fan-in cone or on the cone's nets. It fails when the
loss exceeds the margin and the sign-off slack is negative (exit 1; a missing
input exits 2).

Run as: hold_loss.py --dir DIR --margin 6 [--band 10] [--report FILE]
          [--stages cts grt] [--corners ff ss] [--modes func shift]
          [--spef ff=FILE ss=FILE] [--final-odb FILE]
"""

import argparse
import hashlib
import math
import os
import sys


def fail(message):
    print(f"hold-loss: FAIL  {message}")
    sys.exit(2)


def load(path):
    """{pin: (kind, slack or None)} of one hold_loss.tcl TSV."""
    if not os.path.isfile(path):
        fail(f"{path} not found; the session that writes it did not run")
    table = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:4] != ["pin", "master", "kind", "slack"]:
            fail(f"{path} is no hold_loss.tcl TSV")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            slack = None if fields[3] == "INF" else float(fields[3])
            table[fields[0]] = (fields[2], slack)
    if not table:
        fail(f"{path} holds no endpoint")
    return table


def names(path):
    if not os.path.isfile(path):
        fail(f"{path} not found; the cone session did not run")
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip()}


def percentile(values, q):
    """Linear interpolation between closest ranks, as numpy's default."""
    if not values:
        return math.nan
    ordered = sorted(values)
    position = (len(ordered) - 1) * q / 100.0
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def figures(values):
    if not values:
        return 0, math.nan, math.nan, math.nan
    return len(values), sum(values) / len(values), percentile(values, 99), max(values)


def body_digest(path):
    """Digest of a SPEF without its header lines up to *NAME_MAP (date, program)."""
    digest = hashlib.sha1()
    with open(path, "rb") as handle:
        in_header = True
        for line in handle:
            if in_header:
                if line.startswith(b"*NAME_MAP") or line.startswith(b"*D_NET"):
                    in_header = False
                elif not line.startswith(b"*DATE"):
                    digest.update(line)
                continue
            digest.update(line)
    return digest.hexdigest()


def fmt(value, width=6):
    return f"{'-':>{width}}" if value is None or math.isnan(value) else f"{value:{width}.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--dir", required=True, help="folder of the TSVs and cone lists")
    parser.add_argument("--margin", type=float, required=True, help="hold margin of the stages' repair, ps")
    parser.add_argument("--band", type=float, default=10.0,
                        help="repaired to the margin: stage slack below margin + band, ps (default 10)")
    parser.add_argument("--stages", nargs="+", default=["cts", "grt"])
    parser.add_argument("--corners", nargs="+", default=["ff", "ss"])
    parser.add_argument("--modes", nargs="+", default=["func", "shift"])
    parser.add_argument("--spef", nargs="*", default=[], help="corner=FILE, for the report")
    parser.add_argument("--final-odb", default="", help="final database, for the report")
    parser.add_argument("--report", default="", help="plain-text report (also printed)")
    parser.add_argument("--top", type=int, default=3, help="largest strict losses listed per stage and corner")
    args = parser.parse_args()

    margin = args.margin
    limit = margin + args.band
    out = []
    say = out.append

    say("Hold slack lost from the flow stages to sign-off-like timing (make hold-loss)")
    say(f"margin {margin:g} ps; repaired to the margin: stage slack below {limit:g} ps (margin + {args.band:g})")
    say(f"loss = stage slack - sign-off slack, the worse of {', '.join(args.modes)} per endpoint; ps")

    # Parasitics of the sign-off sessions
    spefs = dict(item.split("=", 1) for item in args.spef)
    for corner, path in spefs.items():
        origin = "the signoff tool's file of this corner" if os.path.basename(path).upper() == f"{corner.upper()}.SPEF" \
            else "no per-corner file: one SPEF serves every corner"
        say(f"sign-off {corner.upper()} parasitics: {path} ({origin})")
        if args.final_odb and os.path.isfile(path) and os.path.isfile(args.final_odb) \
                and os.path.getmtime(path) < os.path.getmtime(args.final_odb):
            say(f"  WARNING: {path} is older than {args.final_odb}")
    existing = [path for path in spefs.values() if os.path.isfile(path)]
    if len(set(existing)) > 1 and len({os.path.getsize(path) for path in existing}) == 1:
        if len({body_digest(path) for path in existing}) == 1:
            say("  the SPEFs are one extraction (identical past the header): the corners differ in libraries only")

    # Sign-off slack: worse mode per endpoint and corner
    signoff = {}
    for corner in args.corners:
        worst = {}
        for mode in args.modes:
            for pin, (kind, slack) in load(os.path.join(args.dir, f"final_{mode}_{corner}.tsv")).items():
                if slack is None:
                    continue
                if pin not in worst or slack < worst[pin][1]:
                    worst[pin] = (kind, slack, mode)
        signoff[corner] = worst

    say("")
    header = (f"{'stage':5} {'corner':6} {'compared':>8} {'repaired':>8} {'strict':>6} "
              f"{'mean':>6} {'p99':>6} {'max':>6} | {'strict all':>10} {'mean':>6} {'p99':>6} {'max':>6} "
              f"| {'so<margin':>9} {'max loss':>8} | {'fails':>5}")
    say("repaired: stage slack below the margin + band; strict: no cell added or resized after the stage")
    say("in the fan-in cone or on its nets; so<margin: endpoints with sign-off slack below the margin")
    say(header)
    say("-" * len(header))

    failures = []
    tops = []
    notes = []
    for stage in args.stages:
        changed = names(os.path.join(args.dir, f"cone_{stage}.txt"))
        held = names(os.path.join(args.dir, f"cone_{stage}_hold.txt"))
        summary_path = os.path.join(args.dir, f"changes_{stage}.txt")
        if os.path.isfile(summary_path):
            words = open(summary_path).read().split()
            counts = dict(zip(words[0::2], words[1::2]))
            notes.append(f"after {stage}: {counts.get('hold', '?')} hold buffers, {counts.get('new', '?')} other new cells, "
                         f"{counts.get('resized', '?')} resized; {counts.get('cone', '?')} endpoints behind a change, "
                         f"{counts.get('hold_cone', '?')} behind a later hold buffer")
        for corner in args.corners:
            staged = load(os.path.join(args.dir, f"{stage}_{corner}.tsv"))
            rows = []
            for pin, (kind, slack) in staged.items():
                if slack is None or pin not in signoff[corner]:
                    continue
                _, final, mode = signoff[corner][pin]
                rows.append(dict(pin=pin, kind=kind, stage=slack, signoff=final, mode=mode,
                                 loss=slack - final, strict=pin not in changed, hold=pin in held,
                                 repaired=slack < limit))
            if not rows:
                fail(f"no endpoint of {stage} {corner} is timed at sign-off")
            for row in rows:
                row["fails"] = row["loss"] > margin and row["signoff"] < 0
            band_strict = [r["loss"] for r in rows if r["repaired"] and r["strict"]]
            all_strict = [r["loss"] for r in rows if r["strict"]]
            below = [r["loss"] for r in rows if r["signoff"] < margin]
            failed = [r for r in rows if r["fails"]]
            failures += [(stage, corner, r) for r in failed]
            n, mean, p99, top = figures(band_strict)
            n_all, mean_all, p99_all, top_all = figures(all_strict)
            say(f"{stage:5} {corner.upper():6} {len(rows):8d} {sum(r['repaired'] for r in rows):8d} {n:6d} "
                f"{fmt(mean)} {fmt(p99)} {fmt(top)} | {n_all:10d} {fmt(mean_all)} {fmt(p99_all)} {fmt(top_all)} "
                f"| {len(below):9d} {fmt(max(below) if below else None, 8)} | {len(failed):5d}")
            ranked = sorted((r for r in rows if r["repaired"] and r["strict"]), key=lambda r: -r["loss"])
            tops += [(stage, corner, r) for r in ranked[:args.top]]

            with open(os.path.join(args.dir, f"loss_{stage}_{corner}.tsv"), "w") as handle:
                handle.write("pin\tkind\tstage_slack\tsignoff_slack\tsignoff_mode\tloss\tstrict\t"
                             "later_hold_buffer\trepaired\tfails\n")
                for r in sorted(rows, key=lambda r: -r["loss"]):
                    handle.write(f"{r['pin']}\t{r['kind']}\t{r['stage']:.3f}\t{r['signoff']:.3f}\t{r['mode']}\t"
                                 f"{r['loss']:.3f}\t{int(r['strict'])}\t{int(r['hold'])}\t{int(r['repaired'])}\t"
                                 f"{int(r['fails'])}\n")

    say("")
    for note in notes:
        say(note)
    if tops:
        say("")
        say(f"largest losses among the strict endpoints repaired to the margin ({args.top} per stage and corner):")
        for stage, corner, r in tops:
            say(f"  {stage} {corner.upper()} {r['pin']} ({r['kind']}): stage {r['stage']:.2f}, "
                f"sign-off {r['signoff']:.2f} ({r['mode']}), loss {r['loss']:.2f}")

    say("")
    say(f"endpoints that would fail sign-off (loss above the {margin:g} ps margin and sign-off slack below 0): "
        f"{len(failures)}")
    for stage, corner, r in sorted(failures, key=lambda f: f[2]["signoff"]):
        say(f"  FAIL {stage} {corner.upper()} {r['pin']} ({r['kind']}): stage {r['stage']:.2f}, "
            f"sign-off {r['signoff']:.2f} ({r['mode']}), loss {r['loss']:.2f}, "
            f"{'strict' if r['strict'] else 'changed after the stage'}")
    say("hold-loss: " + ("FAIL" if failures else "PASS"))

    text = "\n".join(out) + "\n"
    print(text, end="")
    if args.report:
        with open(args.report, "w") as handle:
            handle.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
