#!/usr/bin/env python3
# Routed flow gate
import re
import sys
from pathlib import Path

arguments = [argument for argument in sys.argv[1:] if not argument.startswith("--eco")]
eco_global = "--eco-global" in sys.argv[1:]
eco_build = "--eco" in sys.argv[1:] or eco_global
build = Path(arguments[0] if arguments else "build/wuppertal_tee")
pending_file = Path(arguments[1] if len(arguments) > 1 else "signoff/pending")
design = "wuppertal_tee_eco" if eco_build else "wuppertal_tee"
failures = []


def pending_keys():
    keys = []
    if pending_file.exists():
        for line in pending_file.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                keys.append(line.split()[0])
    return keys


def listed(key):
    for pattern in pending_keys():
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


# Read the routing summary
print(f"Checking the routed flow in {build}")
# An ECO build routes only its changed nets, on the released routes, and reports them apart
# The ECO judged at global route has no router figures yet, only its timing
stage = "global route" if eco_global else "routed repair"
if eco_global:
    eco = read("eco_layout.txt")
elif eco_build:
    eco = read("eco_route.txt")
else:
    route = read("route.txt")
    eco = read("touchup.txt")

    # Check overflow and router violations
    match = re.search(r"^global route: (\d+) overflowing gcells", route, re.M)
    if not match:
        failures.append("no global-route overflow figure in route.txt")
    elif int(match.group(1)) != 0:
        failures.append(f"global route overflows in {match.group(1)} gcells")
    else:
        print("global route: no overflow")

match = re.search(r"^routed repair: (\d+) router violations", eco, re.M)
if eco_global:
    print("router and antenna figures: not judged before the ECO's routing stage")
elif not match:
    failures.append("no router violation count in touchup.txt")
elif int(match.group(1)) != 0 and not listed(f"{design}:routing"):
    failures.append(f"{match.group(1)} router violations")
else:
    print(f"routed repair: {match.group(1)} router violations")

match = re.search(r"^routed repair: (\d+) antenna violations", eco, re.M)
if eco_global:
    pass
elif not match:
    failures.append("no antenna count in touchup.txt")
elif int(match.group(1)) != 0 and not listed(f"{design}:antenna"):
    failures.append(f"{match.group(1)} antenna violations")
else:
    print(f"routed repair: {match.group(1)} antenna violations")

# Check slack against the pending list
checks = [
    ("setup", "slow", f"{design}:slack:setup/func/slow_1p08V_125C"),
    ("setup", "fast", f"{design}:slack:setup/func/fast_1p32V_m40C"),
    ("hold", "slow", f"{design}:slack:hold/func/slow_1p08V_125C"),
    ("hold", "fast", f"{design}:slack:hold/func/fast_1p32V_m40C"),
]
for kind, corner, key in checks:
    match = re.search(rf"^{stage}: worst {kind} slack at {corner} (-?[\d.]+) ns", eco, re.M)
    if not match:
        failures.append(f"no {kind} slack at {corner} after the {stage}")
        continue
    slack = float(match.group(1))
    if slack < 0 and not listed(key):
        failures.append(f"{kind} slack at {corner} is {slack} ns and {key} is not pending")
    else:
        print(f"{kind} slack at {corner}: {slack} ns" + (" (pending)" if slack < 0 else ""))

# Check for unconstrained endpoints
# The ECO's check of the constraints is sign-off's, on its final netlist.
if not eco_build:
    setup_check = read("place_check_setup.txt")
    if re.search(r"unconstrained", setup_check, re.I):
        failures.append("check_setup reports unconstrained endpoints")
    else:
        print("no unconstrained endpoint")

# Check the logs for constraints that match nothing
for log in sorted((build / "logs").glob("*.log")):
    for line in log.read_text(errors="replace").splitlines():
        if re.search(r"(matches nothing|no (ports|pins|cells|nets|clocks) (matched|found))", line, re.I):
            failures.append(f"{log.name}: {line.strip()}")

for failure in failures:
    print(f"FAIL {failure}")
if failures:
    print(f"FAIL routed flow: {len(failures)} problems")
    sys.exit(1)
print("PASS routed flow")
