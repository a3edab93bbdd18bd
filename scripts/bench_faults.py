# One-line faults that the bench must catch
#
# Each fault of the table is put into a copy of its RTL file, and its runs go through the simulator command given
# with --sim. A fault counts as caught only when the same runs pass on the unchanged RTL and a run on the copy
# reaches its end and fails. A fault that cannot be put in place, a run that does not start or stops without its
# closing lines, and a time-out all fail the check.

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import time
import tomllib

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))


def file_list(design, replace, models, path):
    """Write the bench's file list: the design's RTL in its order, one file swapped for the faulty copy, the kit's
    models as libraries, then the bench."""
    with open(os.path.join(ROOT, design)) as handle:
        config = json.load(handle)
    files = list(config["files"])
    if replace:
        original, copy = replace
        if original not in files:
            raise ValueError(f"{original} is not a file of {design}")
        files = [copy if name == original else name for name in files]
    for model in models:
        if not os.path.isfile(model):
            raise FileNotFoundError(f"kit model {model} is missing")
    lines = files + [f"-v {model}" for model in models] + list(config["bench"]["files"])
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def run_bench(sim, files, run, log, seconds):
    """Run one bench run and return (finished, passed, summary), where finished means the run printed its closing
    lines and passed means it ended with BENCH PASS."""
    started = time.monotonic()
    command = shlex.split(sim) + ["-f", files, f"+case={run}"]
    try:
        with open(log, "w") as handle:
            status = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT,
                                    timeout=seconds).returncode
    except subprocess.TimeoutExpired:
        return False, False, f"timed out after {seconds} s"
    text = open(log).read()
    lines = [line for line in text.splitlines() if line.strip()]
    last = lines[-1] if lines else ""
    ends = re.findall(rf"case {re.escape(run)} ends: (.*)$", text, re.MULTILINE)
    elapsed = time.monotonic() - started
    if last not in ("BENCH PASS", "BENCH FAIL") or len(ends) != 1 or "summary:" not in text:
        return False, False, f"no closing lines (exit {status}, last line '{last}') after {elapsed:.1f} s"
    passed = last == "BENCH PASS" and status == 0 and ends[0].endswith("PASS")
    return True, passed, f"{ends[0]} ({elapsed:.1f} s)"


def insert_fault(fault, folder):
    """Copy the fault's file with the fault at its line and return the copy's path, relative to the root."""
    source = os.path.join(ROOT, fault["file"])
    lines = open(source).read().split("\n")
    number = fault["line"]
    if number < 1 or number > len(lines):
        raise ValueError(f"{fault['file']} has no line {number}")
    text = lines[number - 1]
    if text.strip() != fault["old"]:
        raise ValueError(f"{fault['file']} line {number} holds '{text.strip()}', not '{fault['old']}'")
    indent = text[:len(text) - len(text.lstrip())]
    lines[number - 1] = indent + fault["new"]
    os.makedirs(folder, exist_ok=True)
    copy = os.path.join(folder, os.path.basename(fault["file"]))
    with open(copy, "w") as handle:
        handle.write("\n".join(lines))
    return os.path.relpath(copy, ROOT)


def main():
    parser = argparse.ArgumentParser(description="Run each one-line fault of the table through the bench")
    parser.add_argument("--table", default="tests/cases/faults.toml")
    parser.add_argument("--sim", required=True, help="simulator command line, given the file list and plusargs")
    parser.add_argument("--models", nargs="+", required=True, help="the kit's simulation models")
    parser.add_argument("--out", default="build/faults")
    parser.add_argument("--seconds", type=int, default=300, help="time limit of one bench run")
    parser.add_argument("--broken", action="store_true", help="run each fault on its run missed_by instead")
    args = parser.parse_args()

    with open(os.path.join(ROOT, args.table), "rb") as handle:
        faults = tomllib.load(handle).get("fault", [])
    if not faults:
        print(f"bench-faults: FAIL, {args.table} lists no fault")
        return 1
    out = os.path.join(ROOT, args.out)
    failures = []
    for fault in faults:
        name = fault["name"]
        runs = [fault["missed_by"]] if args.broken else list(fault["runs"])
        folder = os.path.join(out, name)
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        try:
            copy = insert_fault(fault, os.path.join(folder, "rtl"))
            file_list(fault["design"], None, args.models, os.path.join(folder, "original.f"))
            file_list(fault["design"], (fault["file"], copy), args.models, os.path.join(folder, "fault.f"))
        except (ValueError, FileNotFoundError, KeyError) as error:
            print(f"bench-faults: {name}: FAIL, {error}")
            failures.append(name)
            continue

        caught = []
        for run in runs:
            finished, passed, summary = run_bench(args.sim, os.path.join(folder, "original.f"), run,
                                                  os.path.join(folder, f"{run}_original.log"), args.seconds)
            if not passed:
                print(f"bench-faults: {name}: FAIL, run {run} does not pass on the unchanged RTL: {summary}")
                failures.append(name)
                break
            finished, passed, summary = run_bench(args.sim, os.path.join(folder, "fault.f"), run,
                                                  os.path.join(folder, f"{run}_fault.log"), args.seconds)
            if not finished:
                print(f"bench-faults: {name}: FAIL, run {run} on the fault did not finish: {summary}")
                failures.append(name)
                break
            if passed:
                print(f"bench-faults: {name}: run {run} passes with the fault: {summary}")
            else:
                print(f"bench-faults: {name}: run {run} catches the fault: {summary}")
                caught.append(run)
        else:
            if caught:
                print(f"bench-faults: {name}: caught ({fault['file']} line {fault['line']})")
            else:
                print(f"bench-faults: {name}: FAIL, no run catches the fault ({fault['file']} line {fault['line']})")
                failures.append(name)

    if failures:
        print(f"bench-faults: FAIL, {len(failures)} of {len(faults)}: {' '.join(failures)}")
        return 1
    print(f"bench-faults: PASS, the bench catches all {len(faults)} faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
