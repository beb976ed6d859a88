"""Model against routed boundary timing"""

import re
import sys


def measures(path):
    found = {}
    with open(path) as stream:
        for line in stream:
            match = re.match(r"^MEASURE (\S+)\s+(-?\d+\.\d+)$", line.strip())
            if match:
                found[match.group(1)] = float(match.group(2))
    return found


routed_log, model_log, tolerance = sys.argv[1], sys.argv[2], float(sys.argv[3])
routed = measures(routed_log)
model = measures(model_log)

# Compare each measure that either session gave
failures = 0
print(f"{'measure':26} {'routed':>8} {'model':>8} {'model - routed':>15}")
for name in sorted(set(routed) | set(model)):
    if name not in routed or name not in model:
        side = "routed" if name not in routed else "model"
        print(f"FAIL {name}: the {side} session gave no figure")
        failures += 1
        continue
    difference = model[name] - routed[name]
    verdict = "ok" if abs(difference) <= tolerance else "OFF"
    print(f"{name:26} {routed[name]:8.3f} {model[name]:8.3f} {difference:+15.3f} {verdict}")
    if verdict != "ok":
        failures += 1

if not routed or not model:
    print("FAIL a session gave no figures")
    failures += 1
if failures:
    print(f"FAIL {failures} measures differ by more than {tolerance} ns or are missing")
    sys.exit(1)
print(f"PASS every model figure within {tolerance} ns of the routed timing")
