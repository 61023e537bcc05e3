#!/usr/bin/env python3
"""Figures against a base database"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base_report")
parser.add_argument("report")
parser.add_argument("base_def")
parser.add_argument("def_file")
parser.add_argument("--slack_fall_ns", type=float)
parser.add_argument("--clock_rise_mw", type=float)
parser.add_argument("--total_rise_mw", type=float)
parser.add_argument("--setup_floor_ns", type=float)
parser.add_argument("--hold_floor_ns", type=float)
parser.add_argument("--same_hold_buffers", action="store_true")
arguments = parser.parse_args()
failures = 0


def fail(message):
    global failures
    print(f"base_compare: FAIL, {message}")
    failures += 1


def figures(path):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        print(f"base_compare: FAIL, cannot read {path}: {error}")
        sys.exit(1)
    if report.get("verdict") != "PASS":
        fail(f"{path} has verdict {report.get('verdict')}")
    return report["figures"]


def hold_buffers(path):
    names = set()
    with open(path) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = re.match(r"\s*-\s+(\S+)\s", line)
                # Match the last part of the name, since the resizer names a hold buffer after its module
                name = match.group(1).replace("\\", "") if match else ""
                if re.fullmatch(r"hold(_(slow|corner)_)?[0-9]+", name.split("/")[-1]):
                    names.add(name)
    if not inside:
        fail(f"{path} has no COMPONENTS section")
    return names


base = figures(arguments.base_report)
new = figures(arguments.report)
print(f"base_compare: {arguments.report} against {arguments.base_report}")

# Compare every slack of sign-off's timing checks
slacks = sorted(name for name in base if re.fullmatch(r"(setup|hold)_slack_(func|shift)_\w+_ns", name))
if not slacks:
    fail("the base report holds no slack figures")
for name in slacks:
    if name not in new:
        fail(f"{name} is missing")
        continue
    change = new[name] - base[name]
    print(f"base_compare: {name:42s} {base[name]:+9.4f} -> {new[name]:+9.4f} ns ({change * 1000:+.1f} ps)")
    if arguments.slack_fall_ns is not None and change < -arguments.slack_fall_ns:
        fail(f"{name} falls by {-change * 1000:.1f} ps, over {arguments.slack_fall_ns * 1000:.1f} ps")
    if arguments.setup_floor_ns is not None and name == "setup_slack_func_slow_1p08V_125C_ns" and \
            new[name] < arguments.setup_floor_ns:
        fail(f"{name} is {new[name]:+.4f} ns, under {arguments.setup_floor_ns:+.3f} ns")
    if arguments.hold_floor_ns is not None and name.startswith("hold") and new[name] < arguments.hold_floor_ns:
        fail(f"{name} is {new[name]:+.4f} ns, under {arguments.hold_floor_ns:+.3f} ns")

# Compare the power at the workload
for name, bound in (("clock_power_mw", arguments.clock_rise_mw), ("power_mw", arguments.total_rise_mw)):
    if name not in base or name not in new:
        fail(f"{name} is missing")
        continue
    change = new[name] - base[name]
    print(f"base_compare: {name:42s} {base[name]:9.4f} -> {new[name]:9.4f} mW ({change * 1000:+.1f} uW)")
    if bound is not None and change > bound:
        fail(f"{name} rises by {change * 1000:.1f} uW, over {bound * 1000:.0f} uW")

# Compare the hold buffers by name
base_buffers = hold_buffers(arguments.base_def)
new_buffers = hold_buffers(arguments.def_file)
print(f"base_compare: hold buffers {len(base_buffers)} -> {len(new_buffers)}, "
      f"{len(new_buffers - base_buffers)} new, {len(base_buffers - new_buffers)} gone")
if arguments.same_hold_buffers and base_buffers != new_buffers:
    fail("the hold buffers differ from the base's")

if failures:
    print(f"base_compare: FAIL, {failures} misses")
    sys.exit(1)
print("base_compare: PASS")
