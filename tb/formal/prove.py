#!/usr/bin/env python3
"""Proofs of mutants and checkers on units of the design, with Yosys and ABC."""
import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
CELLS = os.path.join(HERE, "cells.sv")

# Concurrent assertions of the RTL are simulation checks that drive nothing. Yosys's reader refuses their form,
# so the proof copies leave them out and say how many.
CONCURRENT = re.compile(r"\n[ \t]*assert property \(@\(posedge [a-z_]+\).*?\);", re.S)

# The model as a flat AIG, with a step for every change of every clock
MODEL = """setundef -zero -init
hierarchy -smtcheck
scc -select
simplemap
select -clear
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit -hierarchy
chformal -live -fair -cover -remove
opt_clean
check -assert
formalff -assume
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_rtlil {folder}/model.il
write_aiger -I -B -zinit -no-startoffset -map {folder}/model.aim {folder}/model.aig
"""


def log(text):
    print(f"prove.py: {text}", flush=True)


def fail(text):
    sys.exit(f"prove.py: {text}")


def copy_design(files, folder, top, clock, resets, reset_cycles, old=None, new=None, mutate=None):
    """Copy the RTL into folder, leave out the concurrent assertions, and hold the resets at the start of top."""
    os.makedirs(folder)
    copies = [shutil.copy(CELLS, os.path.join(folder, "cells.sv"))]
    dropped = 0
    held = False
    for path in files:
        text = open(path).read()
        if mutate is not None and os.path.samefile(path, mutate):
            if text.count(old) != 1:
                fail(f"'{old}' occurs {text.count(old)} times in {path}, not once")
            text = text.replace(old, new)
        text, count = CONCURRENT.subn("", text)
        dropped += count
        if "assert property" in text:
            fail(f"{path} holds an assertion that the copy can't leave out")
        start = re.search(rf"^module {top}\b", text, re.M)
        if start:
            end = text.find("endmodule", start.start())
            hold = " && ".join(resets)
            text = text[:end] + f"""
  // Proof only: the reset inputs are held for the first {reset_cycles} cycles, and free after them
  logic [7:0] proof_cycle = 8'd0;
  always_ff @(posedge {clock}) begin
    if (proof_cycle != 8'd{reset_cycles}) begin
      proof_cycle <= proof_cycle + 8'd1;
    end
  end
  always_comb begin
    if (proof_cycle != 8'd{reset_cycles}) begin
      assume ({hold});
    end
  end

""" + text[end:]
            held = True
        copy = os.path.join(folder, os.path.basename(path))
        open(copy, "w").write(text)
        copies.append(copy)
    if not held:
        fail(f"no file defines {top}")
    if mutate is not None and not any(os.path.samefile(path, mutate) for path in files):
        fail(f"{mutate} is not among the files")
    return copies, dropped


def read(files, top, name):
    return f"""read_slang --top {top} {' '.join(files)}
prep -top {top}
flatten
expose -evert t:proof_pins_*
rename {top} {name}
"""


def build(folder, script, name):
    """Run Yosys on the script and return the AIG's counts."""
    open(f"{folder}/model.ys", "w").write(script + MODEL.format(folder=folder))
    with open(f"{folder}/yosys.log", "w") as out:
        status = subprocess.run(["yosys", "-q", "-l", f"{folder}/yosys.full.log", f"{folder}/model.ys"],
                                stdout=out, stderr=subprocess.STDOUT, env=dict(os.environ, TMPDIR="/tmp")).returncode
    if status != 0 or not os.path.exists(f"{folder}/model.aig"):
        fail(f"{name}: the model could not be built, see {folder}/yosys.full.log")
    header = open(f"{folder}/model.aig", "rb").readline().split()
    if header[0] != b"aig" or len(header) < 8:
        fail(f"{name}: the model's header is not that of an AIG with properties: {header}")
    return {"inputs": int(header[2]), "registers": int(header[3]), "properties": int(header[6]),
            "constraints": int(header[7])}


def abc(folder, command, log, budget):
    """Run ABC within budget seconds, appending its output to log, and return that output."""
    with open(log, "a") as out:
        out.write(f"==== {command}\n")
        out.flush()
        try:
            subprocess.run(["yosys-abc", "-c", command], cwd=folder, stdout=out, stderr=subprocess.STDOUT,
                           timeout=max(budget, 1), env=dict(os.environ, TMPDIR="/tmp"))
        except subprocess.TimeoutExpired:
            out.write(f"\nprove.py: no answer within the budget\n")
    text = open(log).read()
    return text[text.rindex(f"==== {command}"):]


def check(folder, name, counts, budget, depth):
    """Run ABC; return 'proved', 'reached' (with the step) or 'undecided'."""
    if counts["properties"] < 1:
        fail(f"{name}: the model has no property")
    started = time.monotonic()
    log = f"{folder}/abc.log"
    open(log, "w").close()

    # Look for a shallow bad state first
    search = min(60, budget // 4)
    output = abc(folder, f"read_aiger model.aig; fold; orpos; strash; bmc3 -T {search}; write_cex -a difference.aiw",
                 log, search + 60)
    reached = re.search(r"Output 0 of miter .* was asserted in frame (\d+)", output)
    if reached:
        trace(folder, counts)
        return "reached", int(reached.group(1))

    # Merge registers and nodes proved equal by induction
    left = budget - (time.monotonic() - started)
    output = abc(folder, "read_aiger model.aig; fold; orpos; strash; scorr -v; print_stats; write_aiger reduced.aig",
                 log, left)
    stats = re.findall(r"lat = *(\d+) +and = *(\d+)", output)
    if not stats or not os.path.exists(f"{folder}/reduced.aig"):
        return "undecided", None
    left = budget - (time.monotonic() - started)

    # Where nothing sequential is left, the property is a constant that a SAT call decides
    if int(stats[-1][0]) == 0:
        output = abc(folder, "read_aiger reduced.aig; sat", log, left)
        if re.search(r"^UNSATISFIABLE", output, re.M):
            return "proved", None
        if re.search(r"^SATISFIABLE", output, re.M):
            return "reached", 0
        return "undecided", None

    if depth:
        # No bad state within depth steps, and every run of depth good steps is followed by a good one
        engine = f"bmc3 -F {depth}; ind -u -F {depth}"
    else:
        engine = "pdr"
    output = abc(folder, f"read_aiger reduced.aig; {engine}; write_cex -a difference.aiw", log, left)
    if depth:
        proved = "No output asserted in" in output and "Networks are equivalent" in output
    else:
        proved = "Property proved" in output
    reached = re.search(r"Output 0 of miter .* was asserted in frame (\d+)", output)
    if proved and not reached:
        return "proved", None
    if reached and not proved:
        trace(folder, counts)
        return "reached", int(reached.group(1))
    return "undecided", None


def trace(folder, counts):
    """Replay the difference on the model and write it as difference.vcd."""
    lines = [line for line in open(f"{folder}/difference.aiw").read().split("\n")[1:]
             if len(line) == counts["inputs"]]
    with open(f"{folder}/difference_full.aiw", "w") as out:
        out.write("1\nb0\n" + "0" * counts["registers"] + "\n" + "\n".join(lines) + "\n.\n")
    subprocess.run(["yosys", "-q", "-p", f"read_rtlil {folder}/model.il; sim -r {folder}/difference_full.aiw "
                    f"-map {folder}/model.aim -multiclock -vcd {folder}/difference.vcd"],
                   stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL, env=dict(os.environ, TMPDIR="/tmp"))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["miter", "invariant"])
    parser.add_argument("--name", required=True)
    parser.add_argument("--top", required=True, help="the unit (miter) or the checker (invariant)")
    parser.add_argument("--files", nargs="+", required=True, help="RTL files, unit and checker, in compile order")
    parser.add_argument("--mutate", help="the file that a mutant (miter) or a control (invariant) changes")
    parser.add_argument("--old", help="text that occurs exactly once in that file, \\n for a new line")
    parser.add_argument("--new", help="the text that replaces it")
    parser.add_argument("--clock", required=True)
    parser.add_argument("--reset", nargs="+", required=True, help="the reset inputs, active high")
    parser.add_argument("--reset-cycles", type=int, default=2)
    parser.add_argument("--expect", choices=["proved", "failed"], required=True,
                        help="proved: equivalent or holding; failed: a difference or a failed assertion")
    parser.add_argument("--budget", type=int, default=600, help="seconds for the model checker")
    parser.add_argument("--induction", type=int, default=0, metavar="STEPS",
                        help="prove by induction over this many steps (two a clock cycle) instead of by reachability")
    parser.add_argument("--folder", required=True)
    args = parser.parse_args()
    started = time.monotonic()
    folder = os.path.abspath(args.folder)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)

    changed = args.mutate is not None or args.old is not None or args.new is not None
    if changed and not (args.mutate and args.old and args.new):
        fail("a change needs --mutate, --old and --new")
    if args.mode == "miter" and not changed:
        fail("a miter needs a mutant")
    if changed:
        old = args.old.replace("\\n", "\n")
        new = args.new.replace("\\n", "\n")
        log(f"{args.name}: '{args.old.strip()}' becomes '{args.new.strip()}' in {args.mutate}")
    if args.mode == "miter":
        gold, dropped = copy_design(args.files, f"{folder}/gold", args.top, args.clock, args.reset,
                                    args.reset_cycles)
        gate, _ = copy_design(args.files, f"{folder}/gate", args.top, args.clock, args.reset, args.reset_cycles,
                              old, new, args.mutate)
        script = (read(gold, args.top, "gold") + "design -stash gold\n" + read(gate, args.top, "gate")
                  + "design -stash gate\ndesign -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n"
                  + "miter -equiv -flatten -make_assert gold gate miter\nhierarchy -top miter\n")
        what = "miter"
    else:
        design, dropped = copy_design(args.files, f"{folder}/design", args.top, args.clock, args.reset,
                                      args.reset_cycles, *((old, new, args.mutate) if changed else ()))
        script = read(design, args.top, args.top) + f"hierarchy -top {args.top}\n"
        what = "checker"
    log(f"{args.name}: {dropped} concurrent assertions of the RTL left out")
    counts = build(folder, script, args.name)
    if args.mode == "miter" and counts["properties"] != 1:
        fail(f"{args.name}: the miter has {counts['properties']} properties, not one")
    log(f"{args.name}: {what} of {counts['inputs']} inputs, {counts['registers']} registers, "
        f"{counts['properties']} properties and {counts['constraints']} constraints")

    verdict, step = check(folder, args.name, counts, args.budget, args.induction)
    elapsed = time.monotonic() - started
    if verdict == "proved":
        found = "proved"
        log(f"{args.name}: PROVED, " + ("no output differs in any cycle" if args.mode == "miter"
                                        else "every assertion holds in every cycle") + f" ({elapsed:.0f} s)")
    elif verdict == "reached":
        found = "failed"
        log(f"{args.name}: FAILED, " + ("an output differs" if args.mode == "miter" else "an assertion fails")
            + f" at step {step}, see {folder}/difference.vcd ({elapsed:.0f} s)")
    else:
        found = "undecided"
        log(f"{args.name}: NO ANSWER after {elapsed:.0f} s, see {folder}/abc.log")
    if found != args.expect:
        fail(f"{args.name}: expected {args.expect}, found {found}")
    log(f"{args.name}: {args.expect}, as expected")


if __name__ == "__main__":
    main()
