#!/usr/bin/env python3
"""IR split: the static drops of the two levels against their shares and the 3% in all."""

import json
import sys

SHARES = (("cfa_slice_1g2", 1.2), ("cfa_1g2", 1.8))
TOTAL = 3.0


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_split.py SLICE_REPORT TOP_REPORT")
    total = 0.0
    failures = []
    for (name, share), path in zip(SHARES, sys.argv[1:]):
        try:
            with open(path) as handle:
                figures = json.load(handle)["figures"]
            drop = float(figures["ir_drop_pct"])
        except (OSError, KeyError, ValueError) as error:
            print(f"ir split: FAIL, no drop of {name} in {path} ({error})")
            sys.exit(1)
        print(f"ir split: {name} {drop:.3f} % of its {share} % share, from {path}")
        if drop > share:
            failures.append(f"{name} {drop:.3f} % over {share} %")
        total += drop
    print(f"ir split: both levels {total:.3f} % of {TOTAL} %")
    if total > TOTAL:
        failures.append(f"sum {total:.3f} % over {TOTAL} %")
    for failure in failures:
        print(f"ir split: {failure}")
    print(f"ir split: {'FAIL' if failures else 'PASS'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
