#!/usr/bin/env python3
# ============================================================================
# mutate.py : RTL copy with one power check mutant
# ============================================================================

import pathlib
import shutil
import sys


def fail(message):
    print(f"mutate: FAIL {message}", file=sys.stderr)
    sys.exit(1)


# A text or replacement may span lines, written with \n.
def read_table(path):
    rows = {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"{path}:{number} has {len(fields)} fields, expected 5")
        name, file, text, replacement, check = fields
        text, replacement = (field.replace("\\n", "\n") for field in (text, replacement))
        rows[name] = (file, text, replacement, check)
    return rows


# usage: mutate.py TABLE NAME OUT_DIR RTL_FILE...
if len(sys.argv) < 5:
    fail("usage: mutate.py TABLE NAME OUT_DIR RTL_FILE...")

table, name, out_dir = sys.argv[1:4]
sources = [pathlib.Path(source) for source in sys.argv[4:]]
rows = read_table(table)
if name not in rows:
    fail(f"no mutant {name} in {table}")
file, text, replacement, check = rows[name]

out = pathlib.Path(out_dir)
shutil.rmtree(out, ignore_errors=True)
out.mkdir(parents=True)
for source in sources:
    shutil.copy(source, out / source.name)

target = out / file
if not target.exists():
    fail(f"{file} is not among the RTL files")
body = target.read_text()
count = body.count(text)
if count != 1:
    fail(f"'{text}' found {count} times in {file}, expected once")
target.write_text(body.replace(text, replacement))

# the copies in file list order, for the simulator
print(" ".join(str(out / source.name) for source in sources))
