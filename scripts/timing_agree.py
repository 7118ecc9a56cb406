import math
import sys

limit = 0.02
count = 100
failures = []


def stop(text):
    print(f"timing-agree: FAIL: {text}")
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        stop(f"{where}: '{text}' is no slack")
    if not math.isfinite(value):
        stop(f"{where}: slack {text} is not finite")
    return value


# the script's worst endpoints: side, slack, endpoint
def read_script(path, side):
    found = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number_of_line, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 3 or fields[0] not in ("setup", "hold"):
            stop(f"{path} line {number_of_line} not understood: '{line}'")
        if fields[0] == side:
            found[fields[2]] = number(fields[1], f"{path} line {number_of_line}")
    if len(found) < count:
        stop(f"{path} holds {len(found)} {side} endpoints, not {count}")
    return found


# sign-off's table: the worst slack of each endpoint on the side
def read_signoff(path, side):
    delay = "max" if side == "setup" else "min"
    found = {}
    ended = False
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    for number_of_line, line in enumerate(lines, 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] != "slack":
            continue
        if len(fields) < 6:
            stop(f"{path} line {number_of_line} not understood: '{line}'")
        if fields[1] != delay:
            continue
        slack = number(fields[4], f"{path} line {number_of_line}")
        endpoint = fields[5]
        found[endpoint] = min(slack, found.get(endpoint, slack))
    if not ended:
        stop(f"{path} has no end line")
    if not found:
        stop(f"{path} holds no {side} slack")
    return found


if len(sys.argv) != 6:
    stop("usage: timing_agree.py LABEL SCRIPT_SLOW SCRIPT_FAST SIGNOFF_SLOW SIGNOFF_FAST")
label = sys.argv[1]
for side, script_path, signoff_path in (("setup", sys.argv[2], sys.argv[4]), ("hold", sys.argv[3], sys.argv[5])):
    script = read_script(script_path, side)
    signoff = read_signoff(signoff_path, side)
    worst_script = sorted(script.items(), key=lambda item: item[1])[:count]
    worst_signoff = sorted(signoff.items(), key=lambda item: item[1])[:count]
    last = worst_script[-1][1]
    largest = 0.0
    for endpoint, slack in worst_script:
        if endpoint not in signoff:
            failures.append(f"{side}: {endpoint} has no slack in sign-off's table")
            continue
        gap = slack - signoff[endpoint]
        largest = max(largest, abs(gap))
        if abs(gap) > limit:
            failures.append(f"{side}: {endpoint} script {slack:.4f} ns, sign-off {signoff[endpoint]:.4f} ns")
    # sign-off's worst that the script ranks lower must be no worse than the script's last
    for endpoint, slack in worst_signoff:
        if endpoint not in script and slack < last - limit:
            failures.append(f"{side}: {endpoint} sign-off {slack:.4f} ns, below the script's 100th {last:.4f} ns")
    print(f"timing-agree: {label} {side}: worst {worst_script[0][1]:.4f} ns (sign-off {worst_signoff[0][1]:.4f} ns), "
          f"largest difference on the script's worst {count} endpoints {largest:.4f} ns")

for line in failures:
    print(f"timing-agree: FAIL: {line}")
if failures:
    sys.exit(1)
print(f"timing-agree: {label}: within {limit} ns of sign-off")
