#!/usr/bin/env python3
import argparse
import json
import os
import shutil
import subprocess
import sys


def prefixed(path, out):
    if path.startswith(("rtl/", "tb/")):
        return os.path.join(out, path)
    return path


def main():
    parser = argparse.ArgumentParser(
        description="Copies the RTL, testbench and design file and applies the ECO's patches to the copy.")
    parser.add_argument("--patches", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(args.out)
    for folder in ("rtl", "tb"):
        shutil.copytree(folder, os.path.join(args.out, folder))
    shutil.copy("design.json", args.out)
    for patch in args.patches:
        result = subprocess.run(["patch", "-p1", "-s", "-N", "--no-backup-if-mismatch", "-d", args.out,
                                 "-i", os.path.abspath(patch)], capture_output=True, text=True)
        if result.returncode != 0:
            print(f"{patch} does not apply:\n{result.stdout}{result.stderr}", file=sys.stderr)
            return 1
        print(f"applied {patch}")

    # paths of the copy, from the project's root
    design_file = os.path.join(args.out, "design.json")
    with open(design_file) as handle:
        design = json.load(handle)
    design["files"] = [prefixed(path, args.out) for path in design["files"]]
    design["bench"]["files"] = [prefixed(path, args.out) for path in design["bench"]["files"]]
    with open(design_file, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # the RTL files in the design file's order, packages first, for synthesis
    with open(os.path.join(args.out, "sources.txt"), "w") as handle:
        handle.write(" ".join(design["files"]) + "\n")

    bench_file = os.path.join(args.out, "tb", "bench.f")
    lines = []
    with open(bench_file) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["-y"] and words[1] == "rtl":
                line = f"-y {args.out}/rtl\n"
            elif words and words[0].startswith(("rtl/", "tb/")):
                line = prefixed(words[0], args.out) + "\n"
            elif words[:1] == ["-v"] and words[1].startswith("rtl/"):
                line = f"-v {prefixed(words[1], args.out)}\n"
            lines.append(line)
    with open(bench_file, "w") as handle:
        handle.writelines(lines)
    return 0


if __name__ == "__main__":
    sys.exit(main())
