#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import sys


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as file:
        for chunk in iter(lambda: file.read(1 << 20), b""):
            digest.update(chunk)
    return digest.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--report", required=True, help="report.json of the sign-off run")
    parser.add_argument("--spef", nargs="+", required=True)
    options = parser.parse_args()

    try:
        inputs = json.load(open(options.report))["inputs"]
        layout = sha256(options.layout)
    except (OSError, ValueError, KeyError) as error:
        print(f"HANDOFF INPUTS FAIL: {error}")
        return 1

    # The sign-off run names its DEF by the path in its configuration, so the
    # file is matched by content.
    signed = {path: digest for path, digest in inputs.items() if path.endswith(".def")}
    if layout not in signed.values():
        print(f"HANDOFF INPUTS FAIL: {options.layout} ({layout[:12]}) is not the layout of {options.report} "
              f"({', '.join(f'{path} {digest[:12]}' for path, digest in signed.items()) or 'no DEF'})")
        return 1
    missing = [path for path in options.spef if not os.path.isfile(path)]
    if missing:
        print(f"HANDOFF INPUTS FAIL: no parasitics {' '.join(missing)}")
        return 1
    print(f"handoff inputs: layout {layout[:12]}, signed off in {options.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
