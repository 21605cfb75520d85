#!/usr/bin/env python3
import argparse
import concurrent.futures
import csv
import hashlib
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

VERILATOR_OPTIONS = [
    "--binary", "--timing", "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP",
    "-Wno-TIMESCALEMOD", "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique",
    "--x-assign", "unique", "--output-groups", "4", "--output-split-cfuncs", "1000",
    "-MAKEFLAGS", "OPT_FAST=-O1 OPT_GLOBAL=-O1",
]

# Lines that fail a run wherever they stand, as in the sign-off's bench check
FAILURE = re.compile(r"BENCH FAIL|%Error|%Fatal|Assertion failed|Segmentation fault|core dumped|terminate called")
REASON = re.compile(r"ERROR|BENCH FAIL|%Error|%Fatal|Assertion failed|Segmentation fault|terminate called", re.I)


def parse_seeds(text):
    if text == "own":
        return None
    seeds = []
    for part in text.split(","):
        first, _, last = part.partition("-")
        if not first.isdigit() or (last and not last.isdigit()):
            raise SystemExit(f"SEEDS FAIL: cannot read seeds '{text}'")
        seeds.extend(range(int(first), int(last or first) + 1))
    return seeds


def test_of(entry):
    match = re.search(r"\+test=(\S+)", entry)
    return match.group(1) if match else "workload"


def plan_runs(entries, test, seeds, seeds_of):
    groups = []
    for entry in entries:
        if test != "all" and test_of(entry) != test:
            continue
        chosen = seeds_of.get(test_of(entry), seeds)
        words = entry.split()
        others = [word for word in words if not word.startswith("+seed=")]
        if chosen is None:
            own = [word[len("+seed="):] for word in words if word.startswith("+seed=")]
            runs = [(own[-1] if own else "-", words)]
        elif len(others) < len(words):
            runs = [(str(seed), [f"+seed={seed}" if word.startswith("+seed=") else word for word in words])
                    for seed in chosen]
        else:
            runs = [(str(seed), words + [f"+seed={seed}"]) for seed in chosen]
        groups.append((test_of(entry), " ".join(others), runs))
    return groups


def file_list(design, source, rtl_dir, netlists, kit_models, out):
    bench = design["bench"]
    if source == "rtl":
        files = [rtl_dir + name[len("rtl"):] if rtl_dir and name.startswith("rtl/") else name
                 for name in design["files"]]
        files += sorted(str(path) for path in Path("models").glob("*.v"))
        return files + bench["files"]

    # Netlists run with the kit's cell models, renamed for each threshold that they use
    missing = [name for name in netlists if not Path(name).is_file()]
    if missing:
        raise RuntimeError("missing netlist " + " ".join(missing))
    models = sorted(str(path) for path in Path("models").glob("*.v"))
    cells = subprocess.run([sys.executable, "tests/xcheck/kit_cells.py", "--kit", kit_models, "--models", *models,
                            "--netlists", *netlists, "--out", str(out / "cells")],
                           capture_output=True, text=True)
    if cells.returncode != 0:
        raise RuntimeError("no cell models, " + (cells.stdout + cells.stderr).strip().replace("\n", " "))
    return netlists + cells.stdout.split() + models + bench["files"]


def build(design, files, build_run, jobs, out):
    bench = design["bench"]
    folders = sorted({str(Path(name).parent) for name in files} | {"."})
    command = shlex.split(build_run) + VERILATOR_OPTIONS + [
        "--timescale", bench.get("timescale") or "1ns/1ps", "-j", str(jobs),
        "--Mdir", str(out / "obj"), "--top-module", bench["top"], "-o", "bench",
    ] + [f"-I{folder}" for folder in folders] + files
    binary = out / "obj" / "bench"

    # The build is kept while its command and every input are unchanged
    digest = hashlib.sha256(" ".join(command).encode())
    for name in files:
        digest.update(Path(name).read_bytes())
    stamp = out / "build.stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        print(f"build: kept {binary}")
        return binary, 0.0

    stamp.unlink(missing_ok=True)
    (out / "build.cmd").write_text(shlex.join(command) + "\n")
    start = time.monotonic()
    with open(out / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    seconds = time.monotonic() - start
    if result.returncode != 0 or not binary.is_file():
        tail = (out / "build.log").read_text().splitlines()[-15:]
        raise RuntimeError("build failed, exit %d\n%s" % (result.returncode, "\n".join(tail)))
    stamp.write_text(digest.hexdigest())
    print(f"build: {seconds:.0f} s, {binary}")
    return binary, seconds


def judge(text, code, timed_out, timeout):
    lines = text.splitlines()
    reason = next((line.strip() for line in lines if REASON.search(line)), "")
    if timed_out:
        return False, f"time-out after {timeout:g} s" + (f", {reason}" if reason else "")
    if code < 0:
        return False, f"crash, signal {-code}" + (f", {reason}" if reason else "")
    failures = [line.strip() for line in lines if FAILURE.search(line)]
    # Verilator's own closing lines start with "- "
    printed = [line.strip() for line in lines if line.strip() and not line.startswith("- ")]
    last = printed[-1] if printed else ""
    if failures:
        return False, reason or failures[0]
    if last != "BENCH PASS":
        return False, f"last line '{last}'" if last else "no output"
    if code != 0:
        return False, f"exit {code}"
    return True, last


def run_one(binary, simulator_args, plusargs, period, timeout, log_path):
    command = [str(binary)] + simulator_args + plusargs + [f"+period_ns={period}"]
    timed_out = False
    with open(log_path, "w") as log:
        log.write("# " + shlex.join(command) + "\n")
        log.flush()
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            code = process.wait()
            timed_out = True
    text = Path(log_path).read_text(errors="replace").split("\n", 1)[1]
    return judge(text, code, timed_out, timeout)


def main():
    parser = argparse.ArgumentParser(description="Run a bench over many seeds and judge each run.")
    parser.add_argument("--design", required=True, help="designs/LEVEL.json")
    parser.add_argument("--source", choices=["rtl", "netlist"], default="rtl")
    parser.add_argument("--rtl", default="", help="folder that replaces rtl/ in the design's files")
    parser.add_argument("--netlists", default="", help="colon-separated netlists for --source netlist")
    parser.add_argument("--kit-models", default="", help="the kit's cell models for --source netlist")
    parser.add_argument("--test", default="all")
    parser.add_argument("--seeds", default="own", help="e.g. 1-300 or 1-5,9; own keeps the bench's seeds")
    parser.add_argument("--seeds-of", action="append", default=[], metavar="TEST=SEEDS",
                        help="other seeds for one test")
    parser.add_argument("--plusargs", action="append", default=[], help="runs in place of the bench's list")
    parser.add_argument("--period", default="1.0")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=120.0, help="seconds a run may take")
    parser.add_argument("--build-run", default="verilator", help="the build command")
    parser.add_argument("--out", required=True)
    parser.add_argument("--build-dir", default="", help="where the bench is built; default OUT")
    parser.add_argument("--record", default="", help="CSV that gets one row for the sweep")
    args = parser.parse_args()

    start = time.monotonic()
    design = json.loads(Path(args.design).read_text())
    level = Path(args.design).stem
    out = Path(args.out)
    shutil.rmtree(out / "logs", ignore_errors=True)
    (out / "logs").mkdir(parents=True)
    build_dir = Path(args.build_dir or out)
    build_dir.mkdir(parents=True, exist_ok=True)

    seeds_of = {}
    for item in args.seeds_of:
        test, _, seeds = item.partition("=")
        seeds_of[test] = parse_seeds(seeds)
    groups = plan_runs(args.plusargs or design["bench"]["plusargs"], args.test, parse_seeds(args.seeds), seeds_of)
    if not groups:
        print(f"SEEDS FAIL {level}: no bench run has +test={args.test}")
        return 1

    try:
        netlists = [name for name in args.netlists.split(":") if name]
        if args.source == "netlist" and not netlists:
            raise RuntimeError("no netlists given")
        files = file_list(design, args.source, args.rtl, netlists, args.kit_models, build_dir)
        missing = [name for name in files if not Path(name).is_file()]
        if missing:
            raise RuntimeError("missing " + " ".join(missing))
        binary, build_seconds = build(design, files, args.build_run, args.jobs, build_dir)
    except RuntimeError as error:
        print(f"SEEDS FAIL {level} {args.source}: {error}")
        return 1

    # Netlists start from random register values, as in the sign-off's gate runs
    simulator_args = ["+verilator+seed+1"]
    if args.source == "netlist":
        simulator_args.append("+verilator+rand+reset+2")

    run_start = time.monotonic()
    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        futures = {}
        for index, (_, _, runs) in enumerate(groups):
            for seed, plusargs in runs:
                name = ",".join(word.lstrip("+") for word in plusargs)
                log_path = out / "logs" / f"{name}.log"
                future = pool.submit(run_one, binary, simulator_args, plusargs, args.period, args.timeout, log_path)
                futures[future] = (index, seed, plusargs, log_path)
        for future in concurrent.futures.as_completed(futures):
            index, seed, plusargs, log_path = futures[future]
            try:
                passed, line = future.result()
            except OSError as error:
                passed, line = False, f"did not run: {error}"
            results[(index, seed)] = passed
            if not passed:
                print(f"FAIL {' '.join(plusargs)} +period_ns={args.period}: {line} ({log_path})", flush=True)
    run_seconds = time.monotonic() - run_start

    # SUMMARY
    rows = []
    for index, (test, plusargs, runs) in enumerate(groups):
        failed = [seed for seed, _ in runs if not results.get((index, seed), False)]
        rows.append({"test": test, "plusargs": plusargs, "seeds run": len(runs),
                     "passed": len(runs) - len(failed), "failed": len(failed), "failing seeds": " ".join(failed)})
    with open(out / "summary.csv", "w", newline="") as handle:
        writer = csv.DictWriter(handle, fieldnames=list(rows[0]))
        writer.writeheader()
        writer.writerows(rows)

    width = max(len(row["plusargs"]) for row in rows)
    print(f"{'runs':<{width}}  {'seeds':>5}  {'passed':>6}  {'failed':>6}  failing seeds")
    for row in rows:
        print(f"{row['plusargs']:<{width}}  {row['seeds run']:>5}  {row['passed']:>6}  {row['failed']:>6}  "
              f"{row['failing seeds']}")
    total = sum(row["seeds run"] for row in rows)
    failed = sum(row["failed"] for row in rows)
    wall = time.monotonic() - start
    print(f"seeds {level} {args.source} period {args.period}: {total} runs, {total - failed} passed, "
          f"{failed} failed; build {build_seconds:.0f} s, runs {run_seconds:.0f} s, wall {wall:.0f} s; "
          f"{out / 'summary.csv'}")

    if args.record:
        record = Path(args.record)
        new = not record.is_file()
        with open(record, "a", newline="") as handle:
            writer = csv.writer(handle)
            if new:
                writer.writerow(["sweep", "level", "source", "test", "seeds", "period", "runs", "passed", "failed",
                                 "build s", "runs s", "wall s"])
            seeds = " ".join([args.seeds] + args.seeds_of)
            writer.writerow([out.name, level, args.source, args.test, seeds, args.period, total,
                             total - failed, failed, round(build_seconds), round(run_seconds), round(wall)])
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
