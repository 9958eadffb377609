import csv
import json
import sys

report_path, record_path, name = sys.argv[1:4]
figures = json.load(open(report_path)).get("figures", {})
rows = [row for row in csv.DictReader(open(record_path)) if row["name"] == name]
if not rows:
    print(f"record-equal: no rows for {name} in {record_path}: FAIL")
    sys.exit(1)

# FIGURES
# Each recorded figure, printed to the recorded number of decimals, must read
# the same in the new run.
failed = 0
for row in rows:
    recorded = row["value"]
    if row["figure"] not in figures:
        print(f"FAIL {row['figure']}: not in the run's report")
        failed += 1
        continue
    decimals = len(recorded.split(".")[1]) if "." in recorded else 0
    measured = f"{float(figures[row['figure']]):.{decimals}f}"
    if float(measured) != float(recorded):
        print(f"FAIL {row['figure']}: {measured}, recorded {recorded}")
        failed += 1

verdict = "FAIL" if failed else "PASS"
print(f"record-equal {name}: {len(rows) - failed} of {len(rows)} figures equal the record: {verdict}")
sys.exit(1 if failed else 0)
