#!/usr/bin/env python3
"""Prove a gate netlist of luffa_omb equal to the RTL with eqcheck."""

import argparse
import fnmatch
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.realpath(__file__)))
TOP = "luffa_omb"
CLOCKS = ["clk", "clk_aon"]


def rtl_sources():
    folder = os.path.join(ROOT, "rtl")
    names = sorted(name for name in os.listdir(folder) if name.endswith(".sv"))
    packages = [name for name in names if name.endswith("_pkg.sv")]
    others = [name for name in names if name not in packages]
    return [os.path.join(folder, name) for name in packages + others]


def drop_output(text, port):
    """Turn an output port of the top module into a plain wire."""
    start = re.search(r"^module\s+%s\s*\(" % TOP, text, re.M)
    if not start:
        sys.exit("eqcheck: no module %s in the netlist" % TOP)
    end = text.index(");", start.end())
    header = text[start.end():end]
    names = [name.strip() for name in header.split(",")]
    if port not in names:
        sys.exit("eqcheck: the netlist has no port %s" % port)
    names.remove(port)
    text = text[:start.end()] + ", ".join(names) + text[end:]
    declaration = re.compile(r"^(\s*)output(\s+(?:wire\s+)?(?:\[[^\]]*\]\s*)?)\\?%s\s*;" % re.escape(port), re.M)
    text, count = declaration.subn(lambda m: "%swire%s%s;" % (m.group(1), m.group(2).replace("wire", ""), port), text, 1)
    if count != 1:
        sys.exit("eqcheck: no output declaration of %s in the netlist" % port)
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stages", help="stage folder of the synthesis run, as hints (default: beside the netlist)")
    parser.add_argument("--libraries", help="file with one Liberty path a line (default: beside the netlist)")
    parser.add_argument("--work", required=True, help="working folder, emptied first")
    parser.add_argument("--width", help="window depth W, if not the RTL's default")
    parser.add_argument("--scan", action="store_true",
                        help="the netlist has stitched chains: scan_en is held at 0 and scan_out is not compared")
    parser.add_argument("--sources", nargs="+", help="RTL files (default: rtl/*.sv, packages first)")
    parser.add_argument("--ignore-cells", nargs="*", default=["TAPCELL*", "FILLER*", "DECAP*"],
                        help="cells without a function in the layout, as patterns")
    parser.add_argument("--wall", type=int, default=3600, help="time budget in seconds")
    parser.add_argument("--threads", type=int, default=8)
    args = parser.parse_args()

    netlist = os.path.realpath(args.netlist)
    reports = os.path.splitext(netlist)[0]
    libraries = args.libraries or os.path.join(reports, "libraries.txt")
    stages = args.stages or os.path.join(reports, "stages")
    for path in [netlist, libraries] + ([stages] if args.stages else []):
        if not os.path.exists(path):
            print("eqcheck: missing %s" % path)
            return 4
    with open(libraries) as handle:
        liberty = [line.strip() for line in handle if line.strip()]

    # eqcheck takes no path through a link and no input in its own folder
    work = os.path.realpath(args.work)
    shutil.rmtree(work, ignore_errors=True)
    inputs = os.path.join(work, "in")
    os.makedirs(inputs)

    with open(netlist) as handle:
        text = handle.read()
    removed = []
    if args.scan:
        text = drop_output(text, "scan_out")
        removed.append("scan_out")
    with open(os.path.join(inputs, "net.v"), "w") as handle:
        handle.write(text)
    masters = set(re.findall(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", text, re.M))
    ignored = sorted(name for name in masters if any(fnmatch.fnmatch(name, pattern) for pattern in args.ignore_cells))

    command = ["gatesyn", "ref", "--top", TOP, "--all-boxes", "--threads", str(args.threads),
               "-o", os.path.join(inputs, "ref.v"), "--findings", os.path.join(inputs, "ref.findings")]
    for path in liberty:
        command += ["--lib", path]
    if args.width:
        command += ["-G", "W=%s" % args.width]
    for port in removed:
        command += ["--remove-port", port]
    command += [os.path.realpath(path) for path in args.sources] if args.sources else rtl_sources()
    try:
        result = subprocess.run(command, cwd=work)
    except FileNotFoundError:
        print("eqcheck: synthesis, which writes the reference, is not installed")
        return 5
    if result.returncode != 0:
        print("eqcheck: the reference could not be written (exit %d)" % result.returncode)
        return 4

    # an x of the reference may take any value only where the findings show one
    with open(os.path.join(inputs, "ref.findings")) as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    loose = kinds & {"x", "undriven", "full_case", "parallel_case"}

    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        "verilog_design1_top: '%s'" % TOP,
        "verilog_design2_top: '%s'" % TOP,
        "liberty_files: [%s]" % ", ".join("'%s'" % path for path in liberty),
        "mode: replace",
        "golden_x: %s" % ("dont_care" if loose else "free"),
        "coarse_cells: true",
        "clock: [%s]" % ", ".join(CLOCKS),
        # two clocks: pulses and crossings are left to the crossing check
        "control_rule: off",
        "budget_wall_s: %d" % args.wall,
        "threads: %d" % args.threads,
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    if os.path.isdir(stages):
        shutil.copytree(os.path.realpath(stages), os.path.join(inputs, "stages"))
        job.append("hints: ['in/stages']")
        # the synthesis run names the keys that its moves need, such as clock gates taken as enables
        with open(os.path.join(inputs, "stages", "hints.lec")) as handle:
            for line in handle:
                needed = re.match(r"#\s*the job needs (.*)$", line)
                if needed:
                    job += [item.strip() for item in needed.group(1).split(",") if item.strip()]
    if args.scan:
        job.append("constants: {scan_en: 0}")
    if ignored:
        job.append("ignored_cells: [%s]" % ", ".join(ignored))
    with open(os.path.join(work, "job.yaml"), "w") as handle:
        handle.write("\n".join(job) + "\n")

    start = time.time()
    try:
        result = subprocess.run(["eqcheck", "--config", "job.yaml"], cwd=work)
    except FileNotFoundError:
        print("eqcheck: the checker is not installed")
        return 5
    verdict = {0: "equivalent", 1: "NOT equivalent", 2: "no answer", 3: "netlist refused",
               4: "job, library or reference refused", 5: "the checker could not run"}
    print("eqcheck: %s (exit %d) in %.0f s; findings: %s" % (
        verdict.get(result.returncode, "unknown"), result.returncode, time.time() - start,
        ", ".join(sorted(kinds)) or "none"))
    return result.returncode


if __name__ == "__main__":
    sys.exit(main())
