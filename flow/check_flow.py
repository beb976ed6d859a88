#!/usr/bin/env python3
# Routed flow gate
import argparse
import re
import sys
from pathlib import Path

PARTS = ("routing", "slack", "shift", "endpoints", "constraints")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

parser = argparse.ArgumentParser()
parser.add_argument("build", nargs="?", default="build/wuppertal_tee")
parser.add_argument("pending", nargs="?", default="signoff/pending")
parser.add_argument("--only", default=",".join(PARTS))
parser.add_argument("--messages", default=str(Path(__file__).resolve().parent.parent / "tools/flow_messages.txt"))
options = parser.parse_args()
build = Path(options.build)
pending_file = Path(options.pending)
design = "wuppertal_tee"
parts = options.only.split(",")
unknown_parts = [part for part in parts if part not in PARTS]
if unknown_parts:
    sys.exit(f"check_flow.py: unknown part {', '.join(unknown_parts)}, expected {', '.join(PARTS)}")
failures = []


def pending_keys():
    if not pending_file.exists():
        failures.append(f"{pending_file} is missing")
        return []
    keys = []
    for line in pending_file.read_text().splitlines():
        line = line.strip()
        if line and not line.startswith("#"):
            keys.append(line.split()[0])
    return keys


keys = pending_keys()


def listed(key):
    for pattern in keys:
        regex = "^" + re.escape(pattern).replace(r"\*", ".*") + "$"
        if re.match(regex, key) or re.match(regex, key.rsplit(":", 1)[0]):
            return True
    return False


def read(name):
    path = build / "reports" / name
    if not path.exists():
        failures.append(f"{path} is missing")
        return ""
    return path.read_text()


def judge_slack(text, stage, mode, corners, source):
    for kind in ("setup", "hold"):
        for corner in corners:
            key = f"{design}:slack:{kind}/{mode}/{CORNERS[corner]}"
            match = re.search(rf"^{stage}: worst {kind} slack at {corner} (-?[\d.]+) ns", text, re.M)
            if not match:
                failures.append(f"no {mode} {kind} slack at {corner} {source}")
                continue
            slack = float(match.group(1))
            if slack < 0 and not listed(key):
                failures.append(f"{mode} {kind} slack at {corner} is {slack} ns and {key} is not pending")
            else:
                print(f"{mode} {kind} slack at {corner}: {slack} ns" + (" (pending)" if slack < 0 else ""))


print(f"Checking the routed flow in {build}")
stage = "routed repair"
touchup = ""
if "routing" in parts or "slack" in parts:
    touchup = read("touchup.txt")

# Check overflow and router violations
if "routing" in parts:
    route = read("route.txt")
    match = re.search(r"^global route: (\d+) overflowing gcells", route, re.M)
    if not match:
        failures.append("no global-route overflow figure in route.txt")
    elif int(match.group(1)) != 0:
        failures.append(f"global route overflows in {match.group(1)} gcells")
    else:
        print("global route: no overflow")

    match = re.search(r"^routed repair: (\d+) router violations", touchup, re.M)
    if not match:
        failures.append("no router violation count in touchup.txt")
    elif int(match.group(1)) != 0 and not listed(f"{design}:routing"):
        failures.append(f"{match.group(1)} router violations")
    else:
        print(f"routed repair: {match.group(1)} router violations")

    match = re.search(r"^routed repair: (\d+) antenna violations", touchup, re.M)
    if not match:
        failures.append("no antenna count in touchup.txt")
    elif int(match.group(1)) != 0 and not listed(f"{design}:antenna"):
        failures.append(f"{match.group(1)} antenna violations")
    else:
        print(f"routed repair: {match.group(1)} antenna violations")

# Check functional slack against the pending list
if "slack" in parts:
    judge_slack(touchup, stage, "func", CORNERS, f"after the {stage}")

# Check shift slack against the pending list
# The shift mode is timed on the final database after the flow, one corner at a time.
if "shift" in parts:
    for corner in CORNERS:
        judge_slack(read(f"shift_{corner}.txt"), "shift", "shift", [corner], f"in shift_{corner}.txt")

# Check for unconstrained endpoints
# The final database is checked in the functional mode. Endpoints that the timer lists but
# that a maximum delay bounds, or input ports that nothing reads, are printed and pass.
if "endpoints" in parts:
    endpoint_lines = read("final_endpoints.txt").splitlines()
    if endpoint_lines:
        counts = {"bounded": 0, "unread": 0}
        for line in endpoint_lines[1:]:
            kind = line.split(" ", 1)[0]
            if kind in counts:
                counts[kind] += 1
            elif kind == "unconstrained":
                failures.append(f"unconstrained endpoint {line.split(' ', 1)[1]}")
            else:
                failures.append(f"final_endpoints.txt: unparsed line '{line}'")
        listed = re.match(r"endpoints that the timer lists as unconstrained: (\d+)$", endpoint_lines[0])
        if not listed:
            failures.append(f"final_endpoints.txt: unparsed first line '{endpoint_lines[0]}'")
        elif int(listed.group(1)) != len(endpoint_lines) - 1:
            failures.append("final_endpoints.txt does not judge every endpoint that the timer lists")
        print(f"endpoints: {counts['bounded']} bounded by a maximum delay, {counts['unread']} unread input ports, "
              f"of {len(endpoint_lines) - 1} that the timer lists as unconstrained")
    else:
        failures.append("final_endpoints.txt is empty")

# Check the logs for constraints that match nothing
if "constraints" in parts:
    messages_file = Path(options.messages)
    patterns = []
    if messages_file.exists():
        for line in messages_file.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                patterns.append(re.compile(line.strip()))
    if not patterns:
        failures.append(f"no message pattern in {messages_file}")
    logs = sorted((build / "logs").glob("*.log"))
    if not logs:
        failures.append(f"no log in {build / 'logs'}")
    found = 0
    for log in logs:
        for line in log.read_text(errors="replace").splitlines():
            if any(pattern.search(line) for pattern in patterns):
                failures.append(f"{log.name}: {line.strip()}")
                found += 1
    if patterns and logs and not found:
        print(f"no constraint that matches nothing in {len(logs)} logs")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"FAIL routed flow: {len(failures)} problems")
    sys.exit(1)
print("PASS routed flow")
