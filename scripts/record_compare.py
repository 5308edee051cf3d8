# Run figures against a recorded table
# The table keys its figures by configuration name (runs/signoff.csv holds both grades), so
# only the rows of the report's own configuration are compared.

import csv
import json
import sys

report_path, table_path, bar = sys.argv[1], sys.argv[2], float(sys.argv[3])

# Read both sides
with open(report_path) as handle:
    report = json.load(handle)
figures = report["figures"]
config = report.get("name")
if not config:
    sys.exit(f"record-compare: FAIL, no configuration name in {report_path}")
with open(table_path) as handle:
    recorded = {row["figure"]: float(row["value"]) for row in csv.DictReader(handle) if row["name"] == config}
if not recorded:
    sys.exit(f"record-compare: FAIL, no figure of {config} in {table_path}")

# Compare each recorded figure
# A slack is held to the bar as a share of the period, every other figure to the bar as a
# share of its recorded value.
period = float(figures.get("period_ns", 0.0))
failures = 0
for name, old in sorted(recorded.items()):
    if name not in figures:
        print(f"record-compare: FAIL, {name} is missing from {report_path}")
        failures += 1
        continue
    new = float(figures[name])
    scale = period if name.endswith("slack_ns") else abs(old)
    change = abs(new - old) / scale if scale else abs(new - old)
    verdict = "pass" if change <= bar else "FAIL"
    failures += verdict == "FAIL"
    print(f"record-compare: {verdict} {name}: {new:g} against {old:g}, {100 * change:.3f}% "
          f"of {'the period' if name.endswith('slack_ns') else 'the recorded value'}")
print(f"record-compare: {'FAIL' if failures else 'PASS'}, {config}: {len(recorded) - failures} of {len(recorded)} "
      f"figures within {100 * bar:g}%")
sys.exit(1 if failures else 0)
