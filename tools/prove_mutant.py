#!/usr/bin/env python3
"""Equivalence of a hand-made mutant of the RTL with the RTL, after reset."""
import argparse
import os
import shutil
import subprocess
import sys
import time


def run(command, log, **options):
    print("prove_mutant.py: " + " ".join(command[:3]) + " ...", flush=True)
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, **options).returncode


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--files", nargs="+", required=True, help="RTL files and the unit, in compile order")
    parser.add_argument("--mutate", required=True, help="the RTL file that the mutant changes")
    parser.add_argument("--old", required=True, help="text that occurs exactly once in that file, \\n for a new line")
    parser.add_argument("--new", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="the reset inputs, active high")
    parser.add_argument("--reset-cycles", default="2")
    parser.add_argument("--clock", nargs="+", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--dont-use", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--expect", choices=["equivalent", "different"], required=True)
    parser.add_argument("--threads", default="4")
    parser.add_argument("--budget", default="600")
    parser.add_argument("--unset-registers", help="what the registers that no reset sets may power up as")
    parser.add_argument("--folder", required=True, help="a real folder, no symbolic link on its path")
    args = parser.parse_args()
    started = time.monotonic()
    old = args.old.replace("\\n", "\n")
    new = args.new.replace("\\n", "\n")

    # Copy the RTL and apply the mutant
    folder = os.path.realpath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(f"{folder}/in/rtl")
    mutated = []
    for path in args.files:
        copy = f"{folder}/in/rtl/{os.path.basename(path)}"
        shutil.copy(path, copy)
        mutated.append(copy)
    target = f"{folder}/in/rtl/{os.path.basename(args.mutate)}"
    text = open(target).read()
    if text.count(old) != 1:
        sys.exit(f"prove_mutant.py: '{args.old}' occurs {text.count(old)} times in {args.mutate}, not once")
    open(target, "w").write(text.replace(old, new))
    print(f"prove_mutant.py: {args.name}: '{args.old.strip()}' becomes '{args.new.strip()}' in {args.mutate}", flush=True)

    # Reference of the design as written
    libs = [option for lib in args.libs for option in ("--lib", lib)]
    status = run(["gatesyn", "ref", "--top", args.top, *libs, "--all-boxes", "-o", f"{folder}/in/golden.v",
                  "--findings", f"{folder}/in/golden.findings", *args.files], f"{folder}/ref.log")
    if status != 0:
        sys.exit(f"prove_mutant.py: the reference failed, see {folder}/ref.log")

    # Netlist of the mutant
    environment = dict(os.environ, SYNTH_TOP=args.top, SYNTH_OUT=f"{folder}/in/mutant", SYNTH_THREADS=args.threads,
                       SYNTH_PARAMS="", SYNTH_FILES=" ".join(mutated), SYNTH_SDC=args.sdc,
                       SYNTH_LIBS=" ".join(args.libs), SYNTH_DONT_USE=args.dont_use)
    status = run(["gatesyn", os.path.abspath("tools/synth.tcl")], f"{folder}/synth.log", env=environment)
    if status != 0 or not os.path.exists(f"{folder}/in/mutant/synth.v"):
        sys.exit(f"prove_mutant.py: synthesis of the mutant failed, see {folder}/synth.log")

    # Both designs from the same reset, registers unpaired. With several clocks the checker ticks them in
    # any order and needs its control rule off.
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    resets = ", ".join(f"{name}: 1" for name in args.reset)
    control_rule = "control_rule: off\n" if len(args.clock) > 1 else ""
    unset = f"unset_registers: {args.unset_registers}\n" if args.unset_registers else ""
    with open(f"{folder}/job.yaml", "w") as job:
        job.write(f"""input_paths:
  - ['in/golden.v', 'in/golden.v.boxes']
  - ['in/mutant/synth.v', 'in/golden.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: {quoted(args.libs)}
mode: reset
golden_x: free
coarse_cells: true
clock: {quoted(args.clock)}
{control_rule}reset: {{{resets}}}
reset_cycles: {args.reset_cycles}
{unset}hints: ['in/mutant/stages']
threads: {args.threads}
budget_wall_s: {args.budget}
report_json: report.json
log_file: eqcheck.log
trace_vcd: difference.vcd
""")
    status = run(["eqcheck", "--config", "job.yaml"], f"{folder}/run.log", cwd=folder)
    verdict = [line for line in open(f"{folder}/run.log") if "Verdict" in line]
    print(f"prove_mutant.py: {args.name}: exit {status} after {time.monotonic() - started:.0f} s, "
          f"{verdict[-1].strip() if verdict else 'no verdict line'}", flush=True)

    # Only exit 0 proves, and only exit 1 shows a difference
    wanted = 0 if args.expect == "equivalent" else 1
    if status != wanted:
        sys.exit(f"prove_mutant.py: {args.name}: expected {args.expect}, see {folder}/run.log")
    print(f"prove_mutant.py: {args.name}: {args.expect}, as expected", flush=True)


if __name__ == "__main__":
    main()
