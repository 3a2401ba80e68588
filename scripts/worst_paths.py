#!/usr/bin/env python3
import argparse
import collections
import json
import os
import re
import sys

MODES = ["func", "shift"]
CHECKS = [("setup", "SS", "setup.rpt"), ("hold", "FF", "hold.rpt")]

Path = collections.namedtuple("Path", "start launch end capture group slack state")


def read_paths(path):
    with open(path) as handle:
        text = handle.read()
    paths = []
    for block in re.split(r"^(?=Startpoint: )", text, flags=re.MULTILINE)[1:]:
        start = re.search(r"^Startpoint: (\S+)\s*\(([^)]*)\)", block, re.MULTILINE)
        end = re.search(r"^Endpoint: (\S+)\s*\(([^)]*)\)", block, re.MULTILINE)
        group = re.search(r"^Path Group: (.+)$", block, re.MULTILINE)
        slack = re.search(r"^\s*(-?\d+\.\d+)\s+slack \((\w+)\)", block, re.MULTILINE)
        if not (start and end and slack):
            raise ValueError(f"a path of {path} has no startpoint, endpoint or slack")
        paths.append(Path(start.group(1), clock_of(start.group(2)), end.group(1), clock_of(end.group(2)),
                          group.group(1) if group else "", float(slack.group(1)), slack.group(2)))
    return paths


def clock_of(description):
    match = re.search(r"clocked by (\S+)", description)
    return match.group(1) if match else "unclocked"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", help="the sign-off command's output folder of one run")
    parser.add_argument("--count", type=int, default=5)
    args = parser.parse_args()

    try:
        with open(os.path.join(args.run, "report.json")) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"WORST PATHS FAIL: {error}")
        return 1
    slack = report.get("checks", {}).get("slack", {})
    items = {item["name"]: item for item in slack.get("items", [])}

    print(f"Sign-off run of {report.get('name', '?')}, verdict {report.get('verdict', '?')}, "
          f"slack check {slack.get('status', 'not in the report')}")
    for note in slack.get("notes", []):
        print(f"Note: {note}")
    print("Note: the timing reports hold the worst paths of each path group (one group for each capture")
    print("clock, and one for the max delay exceptions), so a clock pair is listed only with the paths")
    print("that are among the worst of their group, and a pair that has none of them is not listed.")
    missing = 0
    for mode in MODES:
        for check, corner, file_name in CHECKS:
            name = f"{check}/{mode}/{corner}"
            item = items.get(name)
            print()
            if item:
                print(f"{name}: {item['status']}, worst {item['text']}")
            else:
                print(f"{name}: not in report.json")
            report_path = os.path.join(args.run, "timing", mode, corner, file_name)
            try:
                paths = read_paths(report_path)
            except (OSError, ValueError) as error:
                print(f"  {error}")
                missing += 1
                continue

            # BY CLOCK PAIR
            pairs = collections.defaultdict(list)
            for path in paths:
                pairs[(path.launch, path.capture, path.group)].append(path)
            groups = collections.Counter(path.group for path in paths)
            print(f"  {len(paths)} paths in {os.path.relpath(report_path, args.run)}, "
                  + ", ".join(f"{count} of group {group}" for group, count in sorted(groups.items())))
            line = "  {:>10}  {:<60} {}"
            for (launch, capture, group), listed in sorted(pairs.items(), key=lambda entry: min(p.slack for p in entry[1])):
                exception = ", max delay exception" if group == "path delay" else ""
                print(f"  {launch} to {capture}{exception}")
                print(line.format("slack (ns)", "startpoint", "endpoint"))
                for path in sorted(listed, key=lambda path: path.slack)[:args.count]:
                    print(line.format(f"{path.slack:+.4f}", path.start, path.end))
    if missing:
        print(f"\nWORST PATHS FAIL: {missing} timing reports missing or unreadable")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
