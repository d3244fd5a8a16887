#!/usr/bin/env python3
"""Runs a command only when the content of its inputs or its key has changed since its last good run."""

import argparse
import hashlib
import os
import subprocess
import sys
import time


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--stamp", required=True, help="file that keeps the key of the last good run")
    parser.add_argument("--result", required=True, help="file that the command leaves")
    parser.add_argument("--input", action="append", default=[], help="a file that the command reads")
    parser.add_argument("--key", default="", help="text that also counts, such as tool versions")
    parser.add_argument("command", nargs=argparse.REMAINDER)
    args = parser.parse_args()
    command = args.command[1:] if args.command[:1] == ["--"] else args.command
    if not command:
        sys.exit("keyed.py: no command")

    digest = hashlib.sha256()
    # The checkout's own path does not count, so that a checkout elsewhere reuses the result
    text = " ".join(command).replace(os.getcwd(), ".")
    digest.update(("key %s\ncommand %s\n" % (args.key, text)).encode())
    for path in args.input:
        if not os.path.isfile(path):
            sys.exit("keyed.py: input %s is not there" % path)
        with open(path, "rb") as handle:
            digest.update(("input %s %s\n" % (os.path.basename(path), hashlib.sha256(handle.read()).hexdigest())).encode())
    key = digest.hexdigest()

    if os.path.isfile(args.stamp) and os.path.isfile(args.result):
        with open(args.stamp) as stamp:
            if stamp.read().strip() == key:
                print("%s: inputs unchanged, reusing it" % args.result)
                return
    if os.path.isfile(args.stamp):
        os.remove(args.stamp)
    start = time.time()
    status = subprocess.run(command).returncode
    if status != 0:
        sys.exit(status)
    if not os.path.isfile(args.result):
        sys.exit("keyed.py: the command left no %s" % args.result)
    os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
    with open(args.stamp, "w") as stamp:
        stamp.write(key + "\n")
    print("%s: done in %.1f min" % (args.result, (time.time() - start) / 60))


if __name__ == "__main__":
    main()
