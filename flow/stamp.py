#!/usr/bin/env python3
import argparse
import hashlib
import os
import re
import subprocess
import sys
import time


def digest(inputs, text):
    sha = hashlib.sha256()
    sha.update(text.encode())
    for path in inputs:
        sha.update(b"\0" + path.encode() + b"\0")
        with open(path, "rb") as handle:
            for block in iter(lambda: handle.read(1 << 20), b""):
                sha.update(block)
    return sha.hexdigest()


def main():
    parser = argparse.ArgumentParser(description="Runs a stage when its inputs or command change.")
    parser.add_argument("stamp")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--outputs", nargs="*", default=[])
    parser.add_argument("--text", default="", help="settings that the stage reads besides files")
    parser.add_argument("--log", required=True)
    parser.add_argument("--quiet", default="", help="log lines matching this are not echoed")
    words = sys.argv[1:]
    if "--" not in words:
        parser.error("no command after --")
    split = words.index("--")
    args = parser.parse_args(words[:split])
    command = words[split + 1:]
    if not command:
        parser.error("no command after --")
    missing = [path for path in args.inputs if not os.path.exists(path)]
    if missing:
        print(f"{args.stamp}: missing inputs: {' '.join(missing)}", file=sys.stderr)
        return 1

    name = os.path.basename(args.stamp)
    key = digest(args.inputs, args.text + "\0" + " ".join(command))
    if os.path.exists(args.stamp) and all(os.path.exists(path) for path in args.outputs):
        with open(args.stamp) as handle:
            if handle.read().split()[:1] == [key]:
                print(f"{name}: up to date")
                return 0

    if os.path.exists(args.stamp):
        os.remove(args.stamp)
    for folder in (os.path.dirname(args.log), os.path.dirname(args.stamp)):
        os.makedirs(folder or ".", exist_ok=True)
    quiet = re.compile(args.quiet) if args.quiet else None
    print(f"{name}: running, log in {args.log}", flush=True)
    start = time.time()
    with open(args.log, "w") as log:
        process = subprocess.Popen(" ".join(command), shell=True, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            log.write(line)
            if quiet is None or not quiet.search(line):
                sys.stdout.write(line)
        status = process.wait()
    seconds = time.time() - start
    if status != 0:
        print(f"{name}: failed with status {status} after {seconds:.0f} s", file=sys.stderr)
        return status
    with open(args.stamp, "w") as handle:
        handle.write(f"{key} {seconds:.0f}\n")
    print(f"{name}: done in {seconds:.0f} s")
    return 0


if __name__ == "__main__":
    sys.exit(main())
