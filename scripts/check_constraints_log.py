import re
import sys

path = sys.argv[1]
failures = []
endpoints = 0
in_list = False
seen_check = False
with open(path) as handle:
    for line in handle:
        line = line.rstrip("\n")
        if re.search(r"\[(WARNING|ERROR) STA-\d+\].*(not found|no match)", line):
            failures.append(line)
        if line.startswith("Warning: There"):
            seen_check = True
            in_list = "unconstrained endpoint" in line
            if not in_list:
                failures.append(line)
            continue
        if line.startswith("check_setup done"):
            seen_check = True
        if in_list and line.startswith("  "):
            endpoints += 1
            failures.append(f"unconstrained endpoint {line.strip()}")
        elif in_list:
            in_list = False

if not seen_check:
    failures.append("no check_setup output in the log")
for failure in failures[:20]:
    print(f"FAIL {failure}")
print(f"constraints: {endpoints} unconstrained endpoints listed, {len(failures)} failures")
sys.exit(1 if failures else 0)
