#!/usr/bin/env python3
"""Hand-made mutants against the testbench."""
import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
import time

KEYS = ("mutant", "runs", "expect", "file", "old", "new")


def fail(message):
    sys.exit(f"hand_mutants.py: {message}")


def read_catalogue(path, known_runs):
    entries = []
    key = None
    with open(path) as catalogue:
        lines = catalogue.read().split("\n")
    for number, line in enumerate(lines, 1):
        where = f"{path}:{number}"
        if not line.strip() or line.startswith("#"):
            key = None
            continue

        # Continue a text of several lines
        if line[0].isspace():
            text = line.lstrip()
            if key not in ("old", "new") or not text.startswith("|") or not isinstance(value, list):
                fail(f"{where}: a continued line must follow an old or new text that starts with |")
            value.append(text[1:])
            continue

        key, _, rest = line.partition(" ")
        rest = rest.strip()
        if key not in KEYS or not rest:
            fail(f"{where}: expected one of {', '.join(KEYS)} and a value")
        if key == "mutant":
            if not re.fullmatch(r"[a-z0-9]+(-[a-z0-9]+)*", rest):
                fail(f"{where}: mutant names use lower case letters, digits and hyphens")
            if any(entry["name"] == rest for entry in entries):
                fail(f"{where}: mutant {rest} is listed twice")
            entries.append({"name": rest, "edits": [], "where": where})
            continue
        if not entries:
            fail(f"{where}: {key} before the first mutant")
        entry = entries[-1]
        if key in ("runs", "expect"):
            if key in entry:
                fail(f"{where}: {key} given twice for {entry['name']}")
            entry[key] = rest.split() if key == "runs" else rest
        elif key == "file":
            if os.path.basename(rest) != rest:
                fail(f"{where}: name a file of rtl/ without a folder")
            entry["edits"].append({"file": rest})
        else:
            if not entry["edits"] or key in entry["edits"][-1] or (key == "new" and "old" not in entry["edits"][-1]):
                fail(f"{where}: {key} out of place, each edit is file, old, new")
            value = [rest[1:]] if rest.startswith("|") else rest
            entry["edits"][-1][key] = value

    # Check each entry
    for entry in entries:
        for edit in entry["edits"]:
            for key in ("old", "new"):
                if isinstance(edit.get(key), list):
                    edit[key] = "\n".join(edit[key])
        name = entry["name"]
        if "runs" not in entry or "expect" not in entry or not entry["edits"]:
            fail(f"{entry['where']}: {name} needs runs, expect and at least one edit")
        for run in entry["runs"]:
            if run not in known_runs:
                fail(f"{entry['where']}: {name} names {run}, which is not a bench run")
        for edit in entry["edits"]:
            if "new" not in edit:
                fail(f"{entry['where']}: an edit of {name} has no new text")
            if edit["old"] == edit["new"]:
                fail(f"{entry['where']}: an edit of {name} leaves {edit['file']} as it is")
    return entries


def make_copy(entry, folder, source):
    """Copy the RTL folder into the folder's rtl/ and apply the edits in order. Returns an error or None."""
    shutil.copytree(source, f"{folder}/rtl")
    for edit in entry["edits"]:
        path = f"{folder}/rtl/{edit['file']}"
        if not os.path.isfile(path):
            return f"no file {edit['file']} in rtl/"
        text = open(path).read()
        count = text.count(edit["old"])
        if count != 1:
            first = edit["old"].strip().split("\n")[0]
            return f"'{first}' occurs {count} times in {edit['file']}, not exactly once"
        open(path, "w").write(text.replace(edit["old"], edit["new"]))
    return None


def execute(command, log, timeout):
    """Run a command into a log in a process group of its own. Returns the exit status, or None on a time-out."""
    with open(log, "w") as out:
        try:
            process = subprocess.Popen(shlex.split(command), stdout=out, stderr=subprocess.STDOUT,
                                       start_new_session=True)
        except OSError as error:
            out.write(f"hand_mutants.py: cannot start {command}: {error}\n")
            return 127
        try:
            return process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            return None


def judge(log, expect):
    """Verdict of one run, as sim.mk reads it, and the first ERROR line."""
    with open(log, errors="replace") as source:
        lines = source.read().splitlines()
    results = [line for line in lines[-20:] if "BENCH" in line]
    result = results[0].strip() if len(results) == 1 else "no BENCH line"
    first_error = next((line.strip() for line in lines if "ERROR" in line), "")
    return result, any(expect in line for line in lines), first_error


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--catalogue", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files of the design description, in order")
    parser.add_argument("--rtl-source", default="rtl", help="folder of the RTL that each mutant copies")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files after the RTL")
    parser.add_argument("--runs", nargs="+", help="runs of the design description")
    parser.add_argument("--design", help="design description whose bench plusargs give the runs, each named by "
                                         "its +test and run with all its plusargs")
    parser.add_argument("--simulator", nargs=3, action="append", required=True, metavar=("LABEL", "BUILD", "RUN"),
                        help="a build command (or an empty one) and a run command, with {rtl}, {files}, {out}, "
                             "{folder}, {run} and {plusargs} filled in")
    parser.add_argument("--only", nargs="*", default=[], help="names of the mutants to run, all if none")
    parser.add_argument("--build-timeout", type=int, default=1800)
    parser.add_argument("--run-timeout", type=int, default=600)
    args = parser.parse_args()

    # Runs by name, with their plusargs
    if bool(args.runs) == bool(args.design):
        fail("give either --runs or --design")
    if args.design:
        with open(args.design) as design:
            plusargs = json.load(design)["bench"]["plusargs"]
        run_args = {}
        for line in plusargs:
            tests = [word.split("=", 1)[1] for word in line.split() if word.startswith("+test=")]
            if len(tests) != 1:
                fail(f"{args.design}: no single +test in '{line}'")
            run_args[tests[0]] = line
    else:
        run_args = {run: f"+test={run}" for run in args.runs}

    entries = read_catalogue(args.catalogue, list(run_args))
    unknown = set(args.only) - {entry["name"] for entry in entries}
    if unknown:
        fail(f"no mutant named {', '.join(sorted(unknown))} in {args.catalogue}")
    if args.only:
        entries = [entry for entry in entries if entry["name"] in args.only]
    print(f"hand-mutants: {len(entries)} mutants from {args.catalogue}", flush=True)

    start = time.time()
    os.makedirs(args.build, exist_ok=True)
    table = [("mutant", "simulator", "run", "result", "listed line", "first error", "seconds")]
    missed = []
    for entry in entries:
        name = entry["name"]
        folder = f"{args.build}/{name}"
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)

        # Copy of the RTL with the edits
        error = make_copy(entry, folder, args.rtl_source)
        if error:
            print(f"hand-mutants: {name}: {error}", flush=True)
            missed.append(name)
            continue
        rtl = [f"{folder}/{path}" for path in args.rtl]
        with open(f"{folder}/files.f", "w") as files:
            files.write("\n".join(rtl + args.bench) + "\n")

        # Build and run in each simulator
        caught = True
        for label, build, run_command in args.simulator:
            out = f"{folder}/{label}"
            os.makedirs(out)
            fields = {"rtl": " ".join(rtl), "files": f"{folder}/files.f", "out": out, "folder": folder}
            if build:
                status = execute(build.format(**fields), f"{out}/build.log", args.build_timeout)
                if status != 0:
                    print(f"hand-mutants: {name} {label}: the build failed, see {out}/build.log", flush=True)
                    table.append((name, label, "-", "build failed", "-", "-", "-"))
                    caught = False
                    continue
            verdicts = []
            for run in entry["runs"]:
                log = f"{out}/{run}.log"
                began = time.time()
                status = execute(run_command.format(run=run, plusargs=run_args[run], **fields), log,
                                 args.run_timeout)
                seconds = f"{time.time() - began:.1f}"
                if status is None:
                    verdicts.append(f"{run} timed out after {args.run_timeout} s")
                    table.append((name, label, run, "time-out", "-", "-", seconds))
                    caught = False
                    continue
                result, found, first_error = judge(log, entry["expect"])
                table.append((name, label, run, result, "found" if found else "missing", first_error, seconds))
                if result == "BENCH FAIL" and found:
                    verdicts.append(f"{run} BENCH FAIL with the listed line")
                elif result == "BENCH FAIL":
                    verdicts.append(f"{run} BENCH FAIL, but without the listed line (first: {first_error})")
                    caught = False
                elif result == "BENCH PASS":
                    verdicts.append(f"{run} BENCH PASS, so the bench misses it")
                    caught = False
                else:
                    verdicts.append(f"{run} ended with {result}, exit {status}, see {log}")
                    caught = False
            print(f"hand-mutants: {name} {label}: {', '.join(verdicts)}", flush=True)
        if not caught:
            missed.append(name)

    # Results of every run, and the verdict
    with open(f"{args.build}/results.tsv", "w") as results:
        for row in table:
            results.write("\t".join(row) + "\n")
    elapsed = time.time() - start
    if missed:
        print(f"hand-mutants: {len(missed)} of {len(entries)} mutants not caught as listed: {' '.join(missed)} "
              f"({elapsed:.0f} s)", flush=True)
        sys.exit(1)
    print(f"hand-mutants: all {len(entries)} mutants caught as listed in {len(args.simulator)} simulators "
          f"({elapsed:.0f} s)", flush=True)


if __name__ == "__main__":
    main()
