#!/usr/bin/env python3
"""Job of the equivalence checker for the stitched netlist against the RTL."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--clocks", nargs="+", required=True)
    parser.add_argument("--remove-port", required=True)
    parser.add_argument("--threads", required=True)
    parser.add_argument("--folder", required=True, help="the job's folder; inputs go to in/ below it")
    args = parser.parse_args()

    print(f"equivalence.py: copying the netlist without {args.remove_port}", flush=True)
    text = open(args.netlist).read()
    header = re.match(rf"(.*?module {re.escape(args.top)} \()(.*?)(\);)", text, re.S)
    if not header:
        sys.exit(f"equivalence.py: no module {args.top} in {args.netlist}")
    ports = [port.strip() for port in header.group(2).split(",")]
    if args.remove_port not in ports:
        sys.exit(f"equivalence.py: {args.netlist} has no port {args.remove_port}")
    kept = ",\n    ".join(port for port in ports if port != args.remove_port)
    body, count = re.subn(rf"^(\s*)output (\[\d+:\d+\] )?{re.escape(args.remove_port)};", r"\1wire \2" + args.remove_port + ";",
                          text[header.end():], count=1, flags=re.M)
    if count != 1:
        sys.exit(f"equivalence.py: no output declaration of {args.remove_port}")
    with open(f"{args.folder}/in/net.v", "w") as out:
        out.write(header.group(1) + kept + header.group(3) + body)

    print("equivalence.py: writing the job", flush=True)
    quoted = lambda items: "[" + ", ".join(f"'{item}'" for item in items) + "]"
    with open(f"{args.folder}/job.yaml", "w") as job:
        job.write(f"""input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '{args.top}'
verilog_design2_top: '{args.top}'
liberty_files: {quoted(args.libs)}
mode: replace
golden_x: free
coarse_cells: true
clock: {quoted(args.clocks)}
constants: {{scan_en: 0}}
control_rule: off
hints: ['in/stages']
threads: {args.threads}
budget_wall_s: 1200
report_json: report.json
log_file: eqcheck.log
""")


if __name__ == "__main__":
    main()
