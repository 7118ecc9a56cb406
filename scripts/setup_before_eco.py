#!/usr/bin/env python3
import argparse
import json
import re
import sys

SLACK = re.compile(r"^(-?[0-9]+(?:\.[0-9]+)?) ns \(at least 0\)(?:, (.*))?$")


def fail(message):
    print(f"setup-before-eco: FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("report", help="report.json of sign-off's slack check on the routed layout before the eco")
parser.add_argument("--limit", type=float, required=True, help="largest setup miss allowed, ns")
args = parser.parse_args()

try:
    with open(args.report) as file:
        report = json.load(file)
except OSError as error:
    fail(f"cannot read {args.report}: {error.strerror}")
except json.JSONDecodeError as error:
    fail(f"{args.report} is not JSON: {error}")

slack = report.get("checks", {}).get("slack") if isinstance(report, dict) else None
if not isinstance(slack, dict) or not isinstance(slack.get("items"), list):
    fail(f"{args.report} holds no slack check")
if slack.get("status") not in ("pass", "fail"):
    fail(f"the slack check ended as '{slack.get('status')}'")

# every setup item of every mode and corner, ports included
setups = []
for item in slack["items"]:
    name = item.get("name", "")
    if not re.match(r"^(output_)?setup/", name):
        continue
    match = SLACK.match(item.get("text", ""))
    if not match:
        fail(f"item {name} not understood: '{item.get('text')}'")
    setups.append((float(match.group(1)), name, match.group(2) or ""))
if not any(name.startswith("setup/func/") for _, name, _ in setups):
    fail(f"{args.report} holds no setup item of mode func")

worst, name, path = min(setups)
verdict = "PASS" if worst >= -args.limit else "FAIL"
print(f"setup-before-eco: {len(setups)} setup items, worst {worst:.3f} ns at {name}, {path}")
print(f"setup-before-eco: {verdict}: worst setup {worst:.3f} ns before the eco, limit -{args.limit:.2f} ns")
sys.exit(0 if verdict == "PASS" else 1)
