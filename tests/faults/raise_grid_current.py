import csv
import sys

from damage import built_file, fail, rewrite

FACTOR = 20.0

if len(sys.argv) != 2:
    fail("give the VDD currents file to damage")
path = built_file(sys.argv[1])


def damaged(lines):
    reader = csv.reader(lines)
    header = next(reader, [])
    columns = [column.strip().lower() for column in header]
    if "current" not in columns:
        fail(f"{path} has no current column")
    column = columns.index("current")
    yield ",".join(header) + "\n"
    for row in reader:
        row[column] = f"{float(row[column]) * FACTOR:.4e}"
        raised[0] += 1
        yield ",".join(row) + "\n"


raised = [0]
with path.open(newline="") as handle:
    rewrite(path, damaged(handle))
if not raised[0]:
    fail(f"{path} holds no current")
print(f"{raised[0]} currents of VDD raised {FACTOR:g} times in {path}")
