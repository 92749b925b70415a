#!/usr/bin/env python3
"""Planted faults in the register bank, each run against the testbench.

Exit status: 0 when the killed share reaches the bar, 1 under it, 2 when the check cannot run.
"""

import argparse
import concurrent.futures
import json
import os
import pathlib
import re
import shlex
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TARGET = "rtl/dpd_regs.sv"
BENCH = "tb/dpd_tb.sv"
FIELDS = ("{files}", "{top}", "{cache}", "{plusargs}")


class CannotRun(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--simulator", required=True,
                        help="one bench run, with the fields {files}, {top}, {cache} and {plusargs}")
    parser.add_argument("--tests", required=True, help="bench tests, each a +test= entry of design.json")
    parser.add_argument("--plusargs", default="", help="plusargs added to every run")
    parser.add_argument("--cells", default="", help="cell models that the RTL needs")
    parser.add_argument("--faults", default="tests/cases/regs_faults")
    parser.add_argument("--bench-patch", help="patch applied to a copy of the testbench")
    parser.add_argument("--out", default="build/regs_faults")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("--first", action="store_true", help="stop a fault at its first failing run")
    parser.add_argument("--bar", type=float, default=70.0, help="percent of faults that must be killed")
    return parser.parse_args()


# faults of the index, each with its patch
def read_faults(folder):
    index = folder / "faults.txt"
    if not index.is_file():
        raise CannotRun(f"no fault index {index}")
    faults = []
    for number, line in enumerate(index.read_text().splitlines(), 1):
        if not line.strip():
            continue
        found = re.fullmatch(r"(\d\d_\w+)\s+(\S.*)", line.strip())
        if not found:
            raise CannotRun(f"{index}:{number}: not a fault line: {line!r}")
        faults.append((found[1], found[2]))
    listed = {name for name, _ in faults}
    patches = {path.stem for path in folder.glob("*.patch")}
    if not faults:
        raise CannotRun(f"{index} lists no fault")
    if len(listed) != len(faults):
        raise CannotRun(f"{index} lists a fault twice")
    if listed - patches:
        raise CannotRun(f"no patch for {', '.join(sorted(listed - patches))}")
    if patches - listed:
        raise CannotRun(f"patches missing from {index}: {', '.join(sorted(patches - listed))}")
    return faults


def apply_patch(source, patch, target, log):
    headers = re.findall(r"^\+\+\+ (\S+)", patch.read_text(), re.M)
    if len(headers) != 1 or not headers[0].endswith(str(source)):
        raise CannotRun(f"{patch} must patch {source} alone")
    done = subprocess.run(["patch", "--batch", "--forward", "--fuzz=0", "--no-backup-if-mismatch", "-s",
                           "-o", str(target), str(ROOT / source), str(patch)],
                          stdout=log, stderr=subprocess.STDOUT, cwd=ROOT)
    if done.returncode != 0:
        raise CannotRun(f"{patch} does not apply to {source}")
    if target.read_bytes() == (ROOT / source).read_bytes():
        raise CannotRun(f"{patch} changes nothing")


def simulate(template, files, top, cache, plusargs, log_path, timeout):
    command = template
    for field, value in zip(FIELDS, (files, top, cache, plusargs)):
        command = command.replace(field, value)
    with open(log_path, "w") as log:
        process = subprocess.Popen(shlex.split(command), stdout=log, stderr=subprocess.STDOUT, cwd=ROOT,
                                   start_new_session=True)
        try:
            process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise CannotRun(f"time-out after {timeout} s, see {log_path}")
    return process.returncode


# a killed fault's log can reach 100 MB of repeated errors
def trim(log_path, lines, keep=2000):
    if len(lines) > 2 * keep:
        log_path.write_text("\n".join(lines[:keep] + [f"... {len(lines) - 2 * keep} lines left out"] + lines[-keep:]) + "\n")


# one design, its tests in turn: the names of the tests that failed
def run_design(name, regs_source, bench_source, design, options, folder, stop_at_failure):
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    files = [regs_source if path == TARGET else ROOT / path for path in design["files"]]
    files += [bench_source if path == BENCH else ROOT / path for path in design["bench"]["files"]]
    files += [ROOT / path for path in options.cells.split()]
    (folder / "files.f").write_text("".join(f"{path}\n" for path in files))
    failed = []
    try:
        for test in options.tests.split():
            log_path = folder / f"{test}.log"
            status = simulate(options.simulator, str(folder / "files.f"), design["bench"]["top"], str(folder / "cache"),
                              f"+test={test} {options.plusargs}", log_path, options.timeout)
            text = log_path.read_text(errors="replace")
            if not re.search(rf"^\[0\.0 ns\] test {re.escape(test)}, seed", text, re.M):
                raise CannotRun(f"{name}: the bench did not build or start for {test}, see {log_path}")
            lines = text.rstrip().splitlines()
            if status != 0 or not lines or lines[-1] != "BENCH PASS":
                failed.append(test)
                trim(log_path, lines)
                if stop_at_failure:
                    break
    finally:
        # each build holds about 100 MB
        shutil.rmtree(folder / "cache", ignore_errors=True)
    return failed


def run_fault(name, design, options, bench_source, out):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    folder.mkdir(parents=True)
    regs_source = folder / "dpd_regs.sv"
    with open(folder / "patch.log", "w") as log:
        apply_patch(TARGET, ROOT / options.faults / f"{name}.patch", regs_source, log)
    return run_design(name, regs_source, bench_source, design, options, folder / "run", options.first)


def main():
    options = parse_arguments()
    missing = [field for field in FIELDS if options.simulator.count(field) != 1]
    if missing:
        raise CannotRun(f"the simulator command needs each of {', '.join(missing)} once")
    if not 1 <= options.jobs <= 4:
        raise CannotRun("--jobs must be 1 to 4")
    design = json.loads((ROOT / "design.json").read_text())
    if TARGET not in design["files"] or BENCH not in design["bench"]["files"]:
        raise CannotRun(f"design.json does not list {TARGET} and {BENCH}")
    known = {word[len("+test="):] for entry in design["bench"]["plusargs"] for word in entry.split()
             if word.startswith("+test=")}
    unknown = [test for test in options.tests.split() if test not in known]
    if unknown or not options.tests.split():
        raise CannotRun(f"tests not in design.json: {' '.join(unknown) or 'none given'}")
    faults = read_faults(ROOT / options.faults)
    out = ROOT / options.out
    out.mkdir(parents=True, exist_ok=True)

    # weakened testbench
    bench_source = ROOT / BENCH
    if options.bench_patch:
        bench_source = out / "dpd_tb.sv"
        with open(out / "bench_patch.log", "w") as log:
            apply_patch(BENCH, ROOT / options.bench_patch, bench_source, log)
        print(f"testbench patched with {options.bench_patch}")

    # the unmutated design must pass every run
    failed = run_design("unmutated", ROOT / TARGET, bench_source, design, options, out / "unmutated", False)
    if failed:
        raise CannotRun(f"the unmutated design fails {' '.join(failed)}, see {options.out}/unmutated")
    print(f"unmutated  pass  {options.tests}")

    results = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=options.jobs) as pool:
        running = {pool.submit(run_fault, name, design, options, bench_source, out): name for name, _ in faults}
        errors = []
        for future in concurrent.futures.as_completed(running):
            try:
                results[running[future]] = future.result()
            except CannotRun as error:
                errors.append(str(error))
    for name, text in faults:
        if name in results:
            verdict = "killed  " if results[name] else "survived"
            print(f"{name:32} {verdict}  {' '.join(results[name]) or '-':40} {text}")
        else:
            print(f"{name:32} ERROR     {text}")
    if errors:
        for error in errors:
            print(f"ERROR {error}")
        raise CannotRun(f"{len(errors)} faults did not run")

    killed = sum(1 for failed in results.values() if failed)
    score = 100.0 * killed / len(faults)
    verdict = "PASS" if score >= options.bar else "FAIL"
    print(f"regs faults {verdict}: {killed} of {len(faults)} killed ({score:.1f}%), bar {options.bar:g}%")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"regs faults ERROR: {error}")
        sys.exit(2)
    except Exception as error:
        # exit 1 means under the bar, so a crash must not end with it
        print(f"regs faults ERROR: {type(error).__name__}: {error}")
        sys.exit(2)
