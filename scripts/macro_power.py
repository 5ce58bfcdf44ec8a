# Power of each macro in the sign-off IR run, against the figure that the IR budget assumes for it.
# power/instances.tsv of the sign-off run names each instance's cell. The power that the IR run gives each
# instance, Liberty's figure plus power.macro_mw, is the list that the run's ir/VDD.tcl hands to the analysis.
import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of the sign-off run")
parser.add_argument("ir_script", help="ir/VDD.tcl of the same run")
arguments = parser.parse_args()

FLOOR_MW = {"fakeram7_256x256": 4.0, "fakeregfile_64x64": 1.5}
EXPECTED = {"fakeram7_256x256": 2, "fakeregfile_64x64": 8}


def fail(message):
    print(f"macro_power FAIL {message}")
    sys.exit(1)


# COLUMNS
try:
    with open(arguments.instances, newline="") as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
except OSError as error:
    fail(f"cannot read {arguments.instances} ({error})")
if not rows:
    fail(f"{arguments.instances} has no rows")
header = list(rows[0].keys())
name_column = next((key for key in header if key.lower() in ("instance", "name", "inst")), None)
cell_column = next((key for key in header if key.lower() in ("cell", "master", "lib_cell", "ref")), None)
power_column = next((key for key in header if key.lower().startswith("total")), None)
if not (name_column and cell_column and power_column):
    fail(f"unknown columns {header}")

# POWER IN THE IR RUN
try:
    with open(arguments.ir_script) as handle:
        script = handle.read()
except OSError as error:
    fail(f"cannot read {arguments.ir_script} ({error})")
listing = re.search(r"^set ::so::watts \[list (.*)\]$", script, re.MULTILINE)
if not listing:
    fail(f"{arguments.ir_script} gives no instance power list")
words = re.findall(r'"([^"]*)"', listing.group(1))
if not words or len(words) % 2:
    fail(f"unparsed instance power list in {arguments.ir_script}")
ir_watts = dict(zip(words[0::2], words[1::2]))

# EACH MACRO
seen = {cell: 0 for cell in FLOOR_MW}
misses = []
for row in rows:
    cell = row[cell_column]
    if cell not in FLOOR_MW:
        continue
    seen[cell] += 1
    if row[name_column] not in ir_watts:
        fail(f"{row[name_column]} is missing from the IR run's power list")
    try:
        power = float(ir_watts[row[name_column]]) * 1000.0
    except ValueError:
        fail(f"unparsed power {ir_watts[row[name_column]]!r} for {row[name_column]}")
    verdict = "ok" if power >= FLOOR_MW[cell] else "below"
    print(f"macro_power_mw {row[name_column]} {power:.3f} ({cell}, at least {FLOOR_MW[cell]:g}) {verdict}")
    if power < FLOOR_MW[cell]:
        misses.append(row[name_column])

for cell, count in EXPECTED.items():
    if seen[cell] != count:
        fail(f"{seen[cell]} instances of {cell} in the power run, expected {count}")
if misses:
    fail(f"{len(misses)} macros below their figure: {', '.join(misses)}")
print(f"macro_power PASS {sum(seen.values())} macros at or above their figures")
