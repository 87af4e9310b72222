#!/usr/bin/env python3
# ============================================================================
# bench.py  Builds and runs of the top-level bench for metal-only releases
# ============================================================================

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

VERILATOR = [
    "verilator", "--binary", "--timing", "--timescale", "1ns/1ps",
    "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
    "--output-groups", "4", "--output-split-cfuncs", "1000",
    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE=",
    "--top-module", "pme_tb",
]
COMMON_PLUSARGS = ["+verilator+seed+1", "+period_ns=0.941"]


def parse_pairs(items):
    pairs = []
    for item in items:
        name, _, files = item.partition("=")
        pairs.append((name, [f for f in files.split(",") if f]))
    return pairs


def build(args, bench_name, bench_file, design_name, design_files):
    """Returns (executable, None) or (None, reason)."""
    for path in design_files + [bench_file]:
        if not os.path.exists(path):
            return None, f"MISSING {path}"
    models = [args.models] + ([args.cells] if design_files[0].endswith(".v") else [])
    inputs = models + design_files + [bench_file]
    folder = os.path.join(args.out, "obj", f"{bench_name}_{design_name}")
    exe = os.path.join(folder, "bench")
    log = folder + ".build.log"
    if os.path.exists(exe) and os.path.getmtime(exe) >= max(os.path.getmtime(p) for p in inputs):
        return exe, None
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    command = VERILATOR + ["-j", str(args.threads), "-Mdir", folder, "-o", "bench"] + inputs
    print(f"bench.py: building {bench_name} bench on {design_name} ({len(design_files)} files)", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        handle.write(" ".join(command) + "\n")
        handle.flush()
        status = subprocess.run(command, cwd=args.root, stdout=handle, stderr=subprocess.STDOUT).returncode
    if status != 0 or not os.path.exists(exe):
        with open(log) as handle:
            print("".join(handle.readlines()[-20:]), end="")
        return None, f"BUILD ERROR, see {log}"
    print(f"bench.py: built {exe} in {time.time() - start:.0f} s", flush=True)
    return exe, None


def run(args, exe, plusargs, log):
    """Returns (status, seconds): status is 'done', 'timeout' or 'crash'."""
    command = [exe] + COMMON_PLUSARGS + plusargs.split()
    start = time.time()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        try:
            code = subprocess.run(command, cwd=args.root, stdout=handle, stderr=subprocess.STDOUT,
                                  timeout=args.timeout).returncode
            status = "done" if code == 0 else f"exit {code}"
        except subprocess.TimeoutExpired:
            status = "timeout"
    return status, time.time() - start


def classify(status, log):
    """Outcome of one run: PASS, FAIL or ERROR, with the bench's failure lines."""
    with open(log, errors="replace") as handle:
        lines = [line.rstrip("\n") for line in handle]
    fails = [line for line in lines if line.startswith("BENCH FAIL")]
    figures = [line for line in lines if line.startswith("FIGURE ")]
    finished = "BENCH PASS" in lines or any(
        re.match(r"BENCH FAIL (\d+ checks failed|stopped after)", line) for line in fails)
    if status == "timeout":
        return "ERROR", "time-out of the run", fails, figures
    if any("watchdog:" in line for line in fails):
        return "ERROR", "bench watchdog (time-out)", fails, figures
    if not finished:
        return "ERROR", f"no closing BENCH line ({status})", fails, figures
    if "BENCH PASS" in lines and not fails:
        return "PASS", "BENCH PASS", fails, figures
    return "FAIL", fails[0] if fails else "", fails, figures


def plusargs_of(root):
    with open(os.path.join(root, "design.json")) as handle:
        return json.load(handle)["bench"]["plusargs"]


def describe(files):
    if len(files) == 1:
        path = files[0]
        if not os.path.exists(path):
            return path
        stamp = time.strftime("%Y-%m-%d %H:%M:%S", time.localtime(os.path.getmtime(path)))
        return f"{path} (written {stamp})"
    return os.path.dirname(files[0]) + "/ (the files of design.json)"


def label_of(plusargs):
    return re.sub(r"[^A-Za-z0-9_=+.-]+", ",", plusargs.strip()).replace("+", "")


# ----------------------------------------------------------------------------
# runs: the release's own test against the expected outcome
# ----------------------------------------------------------------------------

def mode_runs(args):
    test = args.test
    new_test, new_prefix = f"+test={test}", f"BENCH FAIL {test}:"
    os.makedirs(os.path.join(args.out, "runs"), exist_ok=True)
    benches = dict(parse_pairs(args.bench))
    selected = set(args.only.split()) if args.only else None
    results = {}
    for spec in args.run:
        number, title, design_name, files, expected = spec.split("|")
        files = [f for f in files.split(",") if f]
        result_file = os.path.join(args.out, "runs", f"{test}_{number}.result")
        if selected is not None and number not in selected:
            if os.path.exists(result_file):
                with open(result_file) as handle:
                    results[number] = json.load(handle) | {"this_time": False}
            else:
                results[number] = {"number": number, "title": title, "design": describe(files),
                                   "expected": expected, "outcome": "not run", "seconds": 0,
                                   "message": "", "this_time": False}
            continue
        log = os.path.join(args.out, "runs", f"{test}_{number}.log")
        exe, reason = build(args, "eco", benches["eco"][0], design_name, files)
        if exe is None:
            outcome, message, seconds = "ERROR", reason, 0.0
            if reason.startswith("MISSING"):
                outcome = "MISSING"
                message = f"no netlist at {reason.split(' ', 1)[1]}; make it first (make eco-finish)"
        else:
            status, seconds = run(args, exe, new_test, log)
            outcome, message, fails, _ = classify(status, log)
            if outcome == "FAIL":
                new = [line for line in fails if line.startswith(new_prefix)]
                if new:
                    message = new[0]
                else:
                    outcome, message = "ERROR", f"the bench failed, but not on a {test} check: " + message
        result = {"number": number, "title": title, "design": describe(files), "expected": expected,
                  "outcome": outcome, "seconds": round(seconds, 1), "message": message,
                  "log": log, "time": time.strftime("%Y-%m-%d %H:%M:%S")}
        with open(result_file, "w") as handle:
            json.dump(result, handle)
        results[number] = result | {"this_time": True}
        print(f"run {number} ({title}): {outcome}, expected {expected}, {seconds:.1f} s: {message}", flush=True)

    lines = [f"Runs of {new_test} with the release {args.release} bench",
             f"written {time.strftime('%Y-%m-%d %H:%M:%S')}; a run counts as FAIL only when the bench reports a",
             f"{test} check; a build error, time-out or other failure is ERROR", ""]
    header = f"{'run':<4}{'design':<34}{'expected':<10}{'outcome':<9}{'as expected':<13}{'seconds':>8}  message"
    lines += [header, "-" * len(header)]
    good = True
    for spec in args.run:
        number = spec.split("|")[0]
        result = results[number]
        matches = result["outcome"] == result["expected"]
        if result["this_time"] and not matches:
            good = False
        mark = ("yes" if matches else "NO") if result["this_time"] else "(earlier)" if result["outcome"] != "not run" else "-"
        lines.append(f"{number:<4}{result['title']:<34}{result['expected']:<10}{result['outcome']:<9}{mark:<13}"
                     f"{result['seconds']:>8}  {result['message']}")
    lines.append("")
    for spec in args.run:
        number = spec.split("|")[0]
        result = results[number]
        note = "" if result["this_time"] else " (not run this time"
        if not result["this_time"] and result.get("time"):
            note += f", result of {result['time']}"
        note += ")" if note else ""
        lines.append(f"run {number}: {result['design']}{note}")
    text = "\n".join(lines) + "\n"
    with open(args.table, "w") as handle:
        handle.write(text)
    print(text, end="")
    if not good:
        print(f"bench.py: a run of {test} did not end as expected, see {args.table}")
        return 1
    print(f"bench.py: every run of {test} made this time ended as expected ({args.table})")
    return 0


# ----------------------------------------------------------------------------
# locked and suite: every plusarg of design.json on several designs
# ----------------------------------------------------------------------------

READBACK = re.compile(r"read of 0x008 returned ([0-9a-fA-F]{8}), expected ([0-9a-fA-F]{8}) under mask ffffffff")
EXTRA_IRQ = [re.compile(r"done_irq is 1, expected 0 \(DONE \d, DONE_IRQ_EN \d\)"),
             re.compile(r"done_irq is 1 after the unload, DONE_IRQ_EN is 0")]
SUMMARY = re.compile(r"BENCH FAIL (\d+ checks failed|stopped after \d+ failed checks)")


def explain(fails):
    """Splits the failure lines of a 1.4 run into explained and unexplained."""
    explained, unexplained = [], []
    readback = False
    for line in fails:
        match = READBACK.search(line)
        if match and int(match.group(1), 16) ^ int(match.group(2), 16) == 2:
            readback = True
    for line in fails:
        match = READBACK.search(line)
        if SUMMARY.match(line):
            continue
        if match and int(match.group(1), 16) ^ int(match.group(2), 16) == 2:
            explained.append((line, "IRQ_ENABLE bit 1 (CORE_RESET_IRQ_EN) is read back from 1.4 on; "
                                    "the locked bench wrote 1 there and expects 1.3's 0"))
        elif readback and any(pattern.search(line) for pattern in EXTRA_IRQ):
            explained.append((line, "done_irq raised by CORE_RESET_SEEN and CORE_RESET_IRQ_EN, which the "
                                    "locked bench set by writing bit 1; its 1.3 model knows only DONE"))
        else:
            unexplained.append(line)
    return explained, unexplained


def run_matrix(args, bench_name, bench_file, designs, plusarg_list, folder):
    outcomes = {}
    for design_name, files in designs:
        exe, reason = build(args, bench_name, bench_file, design_name, files)
        for plusargs in plusarg_list:
            key = (design_name, plusargs)
            if exe is None:
                outcomes[key] = {"outcome": "MISSING" if reason.startswith("MISSING") else "ERROR",
                                 "message": reason, "fails": [], "figures": [], "seconds": 0.0}
                continue
            log = os.path.join(folder, f"{design_name}.{label_of(plusargs)}.log")
            status, seconds = run(args, exe, plusargs, log)
            outcome, message, fails, figures = classify(status, log)
            outcomes[key] = {"outcome": outcome, "message": message, "fails": fails,
                             "figures": figures, "seconds": seconds, "log": log}
            print(f"{design_name:<7} {plusargs:<70} {outcome:<6} {seconds:7.1f} s  {message}", flush=True)
    return outcomes


def matrix_table(designs, plusarg_list, outcomes):
    width = max(len(p) for p in plusarg_list) + 2
    header = f"{'plusargs':<{width}}" + "".join(f"{name:>18}" for name, _ in designs)
    lines = [header, "-" * len(header)]
    for plusargs in plusarg_list:
        row = f"{plusargs:<{width}}"
        for name, _ in designs:
            result = outcomes[(name, plusargs)]
            cell = result["outcome"]
            if result["outcome"] == "FAIL":
                cell += f" ({sum(1 for line in result['fails'] if not SUMMARY.match(line))})"
            if result["seconds"]:
                cell += f" {result['seconds']:.0f}s"
            row += f"{cell:>18}"
        lines.append(row)
    return lines


def mode_locked(args):
    folder = os.path.join(args.out, "locked")
    os.makedirs(folder, exist_ok=True)
    designs = parse_pairs(args.design)
    bench_file = dict(parse_pairs(args.bench))["locked"][0]
    plusarg_list = plusargs_of(args.root)
    outcomes = run_matrix(args, "locked", bench_file, designs, plusarg_list, folder)

    base = designs[0][0]
    lines = [f"Locked bench tb/pme_tb.sv (unchanged), every plusarg of design.json, against {base}",
             f"written {time.strftime('%Y-%m-%d %H:%M:%S')}; FAIL (n) counts the failed checks", ""]
    for name, files in designs:
        lines.append(f"{name}: {describe(files)}")
    lines.append("")
    lines += matrix_table(designs, plusarg_list, outcomes)
    lines.append("")

    good = True
    baseline_bad = [p for p in plusarg_list if outcomes[(base, p)]["outcome"] != "PASS"]
    if baseline_bad:
        good = False
        lines.append(f"BASELINE: {len(baseline_bad)} plusargs do not pass on {base}; nothing can be compared there")
    differences = 0
    for name, _ in designs[1:]:
        for plusargs in plusarg_list:
            result = outcomes[(name, plusargs)]
            reference = outcomes[(base, plusargs)]
            if result["outcome"] == "MISSING":
                continue
            same_figures = result["figures"] == reference["figures"]
            if result["outcome"] == reference["outcome"] and result["fails"] == reference["fails"] and same_figures:
                continue
            differences += 1
            lines.append(f"DIFFERENCE {name} {plusargs}: {reference['outcome']} on {base}, {result['outcome']} on {name}")
            if result["outcome"] == "ERROR":
                lines.append(f"  unexplained: {result['message']}")
                good = False
                continue
            if not same_figures:
                lines.append(f"  unexplained: figures {result['figures']} against {reference['figures']}")
                good = False
            if reference["outcome"] != "PASS":
                continue
            explained, unexplained = explain(result["fails"])
            reasons = {}
            for line, reason in explained:
                reasons.setdefault(reason, []).append(line)
            for reason, group in reasons.items():
                lines.append(f"  explained ({len(group)} lines): {reason}")
                for line in group[:3]:
                    lines.append(f"    {line}")
            if any(line.startswith("BENCH FAIL stopped after") for line in result["fails"]):
                lines.append("  note: the bench stopped after 40 failed checks, so the rest of this test did not run")
            for line in unexplained:
                lines.append(f"  unexplained: {line}")
                good = False
    if differences == 0:
        lines.append("No difference.")
    missing = sorted({name for (name, _), r in outcomes.items() if r["outcome"] == "MISSING"})
    for name in missing:
        lines.append(f"{name}: not present, not run ({outcomes[(name, plusarg_list[0])]['message']})")
    lines.append("")
    lines.append("VERDICT: " + ("every difference is explained by the release 1.4 change" if good else
                                "a difference is not explained, or a run did not finish"))
    text = "\n".join(lines) + "\n"
    with open(args.table, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if good else 1


def mode_suite(args):
    folder = os.path.join(args.out, "suite")
    os.makedirs(folder, exist_ok=True)
    designs = parse_pairs(args.design)
    bench_file = dict(parse_pairs(args.bench))["eco"][0]
    plusarg_list = plusargs_of(args.root) + [f"+test={args.test}"]
    outcomes = run_matrix(args, "eco", bench_file, designs, plusarg_list, folder)
    lines = [f"Release {args.release} bench, every plusarg of design.json and +test={args.test}",
             f"written {time.strftime('%Y-%m-%d %H:%M:%S')}", ""]
    lines += matrix_table(designs, plusarg_list, outcomes)
    bad = [(name, p) for (name, p), r in outcomes.items() if r["outcome"] != "PASS"]
    for name, plusargs in bad:
        lines.append(f"NOT PASSED {name} {plusargs}: {outcomes[(name, plusargs)]['message']}")
    lines.append("")
    lines.append("VERDICT: " + ("all pass" if not bad else f"{len(bad)} runs did not pass"))
    text = "\n".join(lines) + "\n"
    with open(args.table, "w") as handle:
        handle.write(text)
    print(text, end="")
    return 0 if not bad else 1


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["runs", "locked", "suite"])
    parser.add_argument("--root", required=True, help="project root, where the bench finds tests/cases")
    parser.add_argument("--out", required=True, help="work folder")
    parser.add_argument("--models", required=True, help="ICG and SRAM models")
    parser.add_argument("--cells", required=True, help="standard-cell models, for netlists")
    parser.add_argument("--bench", action="append", default=[], help="NAME=FILE")
    parser.add_argument("--design", action="append", default=[], help="NAME=FILE[,FILE...]")
    parser.add_argument("--run", action="append", default=[], help="NUMBER|TITLE|DESIGN|FILES|EXPECTED")
    parser.add_argument("--only", default="", help="run numbers to run, all when empty")
    parser.add_argument("--table", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1800)
    parser.add_argument("--test", default="core_reset_irq", help="the release's own test")
    parser.add_argument("--release", default="1.4")
    args = parser.parse_args()
    return {"runs": mode_runs, "locked": mode_locked, "suite": mode_suite}[args.mode](args)


if __name__ == "__main__":
    sys.exit(main())
