"""The worst paths of an OpenSTA path report, shortened to their data path.

Usage: path_excerpt.py REPORT COUNT

Prints the COUNT paths with the least slack, each with its start, end,
group and slack, and the data path from the launching pin to the endpoint
(the clock tree lines above the launch are left out). Exits 1 when the
report holds no path or a path without a slack.
"""
import re
import sys


def main():
    if len(sys.argv) != 3:
        print("usage: path_excerpt.py REPORT COUNT")
        sys.exit(1)
    try:
        text = open(sys.argv[1]).read()
    except OSError as error:
        print(f"ERROR cannot read {sys.argv[1]}: {error}")
        sys.exit(1)
    paths = []
    for block in text.split("Startpoint: ")[1:]:
        lines = block.splitlines()
        start = lines[0].strip()
        end = re.search(r"^Endpoint: (\S+)", block, re.M)
        group = re.search(r"^Path Group: (\S+)", block, re.M)
        slack = re.search(r"^\s*(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", block, re.M)
        if not (end and group and slack):
            print(f"ERROR a path from {start} has no endpoint, group or slack")
            sys.exit(1)
        rows = [line for line in lines if re.match(r"^\s*(\d+\s+)?[\d.]*\s*[\d.]*\s*-?[\d.]+\s+-?[\d.]+ [\^v] ", line)]
        name = start.split()[0]
        launch = next((index for index, line in enumerate(rows) if f"{name}/" in line or f"{name} (in)" in line), 0)
        data = []
        for line in rows[launch:]:
            data.append(line)
            if end.group(1) in line:
                break
        paths.append((float(slack.group(1)), start, end.group(1), group.group(1), data))
    if not paths:
        print(f"ERROR {sys.argv[1]} holds no path")
        sys.exit(1)
    for slack, start, end, group, data in sorted(paths)[:int(sys.argv[2])]:
        print(f"{slack:+.3f} ns  {group}  {start} -> {end}")
        for line in data:
            print(f"    {line.strip()}")
        print()


if __name__ == "__main__":
    main()
