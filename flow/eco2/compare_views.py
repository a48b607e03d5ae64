# Slice views of two runs compared as the top reads them

import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: compare_views.py RELEASED_DIR NEW_DIR REPORT")
released_dir, new_dir, report_file = Path(sys.argv[1]), Path(sys.argv[2]), Path(sys.argv[3])

# A timing figure may move by 1% or 1 ps (or 1 fF). The spares' tie wires add coupling to the slice's clock and
# signal nets, which moved most figures by 0.2 to 0.3 ps in trial p2, and 1 ps is a seventh of the least slack of a
# bus segment across the levels (7.0 ps of hold at FF).
relative_tolerance = 0.01
absolute_tolerance = 1.0

number = re.compile(r"-?\d+\.?\d*(?:[eE][-+]?\d+)?")
lines = []
failures = []


def read(path):
    if not path.is_file():
        failures.append(f"missing {path}")
        return None
    return path.read_text()


# The abstract must be the same text: pins, sizes, layers and obstructions
released = read(released_dir / "cfa_slice.lef")
new = read(new_dir / "cfa_slice.lef")
if released is not None and new is not None:
    if released == new:
        lines.append(f"cfa_slice.lef: identical ({len(new.splitlines())} lines)")
    else:
        changed = sum(1 for a, b in zip(released.splitlines(), new.splitlines()) if a != b)
        changed += abs(len(released.splitlines()) - len(new.splitlines()))
        failures.append(f"cfa_slice.lef: {changed} lines differ")

# Each Liberty and clock view: the same words in the same order, and every number within the tolerance
for name in ["cfa_slice_SS.lib", "cfa_slice_TT.lib", "cfa_slice_FF.lib",
             "cfa_slice_SS.clock", "cfa_slice_TT.clock", "cfa_slice_FF.clock"]:
    released = read(released_dir / name)
    new = read(new_dir / name)
    if released is None or new is None:
        continue
    released_words = number.split(released)
    new_words = number.split(new)
    if released_words != new_words:
        changed = sum(1 for a, b in zip(released_words, new_words) if a != b)
        changed += abs(len(released_words) - len(new_words))
        failures.append(f"{name}: {changed} words other than numbers differ")
        continue
    released_numbers = [float(value) for value in number.findall(released)]
    new_numbers = [float(value) for value in number.findall(new)]
    worst = (0.0, 0.0, 0.0)
    moved = 0
    for a, b in zip(released_numbers, new_numbers):
        if a == b:
            continue
        moved += 1
        if abs(b - a) > worst[0]:
            worst = (abs(b - a), a, b)
        if abs(b - a) > max(relative_tolerance * abs(a), absolute_tolerance):
            failures.append(f"{name}: {a} became {b}")
    lines.append(f"{name}: {len(new_numbers)} numbers, {moved} moved, largest move {worst[0]:.4g} ({worst[1]:.6g} to {worst[2]:.6g})")

verdict = "FAIL" if failures else "PASS"
report = [f"slice views of {new_dir} against {released_dir}"] + lines
report += [f"failure: {failure}" for failure in failures[:50]]
if len(failures) > 50:
    report.append(f"failure: {len(failures) - 50} more")
report.append(f"compare_views: {verdict}")
Path(report_file).parent.mkdir(parents=True, exist_ok=True)
Path(report_file).write_text("\n".join(report) + "\n")
print("\n".join(report))
sys.exit(1 if failures else 0)
