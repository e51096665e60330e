#!/usr/bin/env python3
"""Check that files equal, byte for byte, the ones that a sign-off run judged.

A sign-off run's report.json lists each input it read with its SHA-256 under "inputs", keyed by the path
that the configuration gave, relative to the project's root. Each FILE=KEY pair names a file to check and
the key it was judged under.

    signed_files.py --name NAME --report REPORT.json FILE=KEY [FILE=KEY ...]

Prints one line 'CHECK NAME PASS|FAIL ...' and exits 1 on a file that differs, a file or key that is
missing, or a report that can't be read.
"""
import argparse
import hashlib
import json
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--name", default="signed_files")
    parser.add_argument("--report", required=True)
    parser.add_argument("pairs", nargs="+", metavar="FILE=KEY")
    args = parser.parse_args()
    try:
        with open(args.report) as handle:
            inputs = json.load(handle)["inputs"]
    except (OSError, ValueError, KeyError) as error:
        print("CHECK %s FAIL cannot read the inputs of %s: %s" % (args.name, args.report, error))
        return 1
    problems = []
    for pair in args.pairs:
        if "=" not in pair:
            problems.append("%s is not FILE=KEY" % pair)
            continue
        path, key = pair.split("=", 1)
        if key not in inputs:
            problems.append("the run judged no %s" % key)
            continue
        try:
            found = sha256(path)
        except OSError as error:
            problems.append("cannot read %s: %s" % (path, error))
            continue
        if found != inputs[key]:
            problems.append("%s differs from the %s that the run judged" % (path, key))
    if problems:
        print("CHECK %s FAIL %s" % (args.name, "; ".join(problems)))
        return 1
    print("CHECK %s PASS %d files equal to those that %s judged" % (args.name, len(args.pairs), args.report))
    return 0


if __name__ == "__main__":
    sys.exit(main())
