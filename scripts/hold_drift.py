#!/usr/bin/env python3
# =====================================================================
# hold_drift.py
# Drift of hold slack at FF from a repair stage's estimate to sign-off's
# extraction, endpoint by endpoint, by endpoint class
# =====================================================================
#
# hold_drift.py SIGNOFF_TABLE NAME=TABLE [NAME=TABLE ...]
#
# Each table comes from hold_drift.tcl on one database. The sign-off table
# names each endpoint's class; an endpoint counts where both tables hold
# it (hold slack under 150 ps in both). Drift is sign-off's slack minus
# the estimate's: negative where sign-off reads worse. "bare" endpoints
# have no hold buffer on their worst path in either table, so the path is
# the same one before and after buffering; "buffered" have one or more.
# "near" endpoints read under 30 ps of slack in the estimate, where a
# margin decides whether repair buffers them.
# The guard column is the margin that covers the class's 99.9th
# percentile loss: -p0.1, rounded up to the next ps, and never under the
# worst loss minus 2 ps.

import math
import sys

# Endpoints whose estimated slack is below this are the ones a margin
# decides on
NEAR = 30.0

CLASSES = ["scan_same_leaf", "scan_other_leaf", "scan_head", "core", "sram",
           "crossing", "port", "reset", "cfg"]


def fail(message):
    print(f"FAIL hold_drift: {message}")
    sys.exit(1)


def read(path):
    rows = {}
    try:
        handle = open(path)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    with handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = tcl_list(line.strip())
            if len(fields) != 7:
                fail(f"{path}:{number}: {len(fields)} fields, expected 7")
            try:
                slack = float(fields[1])
                buffers = int(fields[2])
            except ValueError:
                fail(f"{path}:{number}: unparsed figures")
            rows[fields[0]] = (slack, buffers, fields[6])
    if len(rows) < 1000:
        fail(f"{path}: only {len(rows)} endpoints")
    return rows


def tcl_list(text):
    """Splits one Tcl list line: words or brace-quoted words."""
    words, i = [], 0
    while i < len(text):
        if text[i] == " ":
            i += 1
            continue
        if text[i] == "{":
            depth, j = 1, i + 1
            while j < len(text) and depth:
                depth += {"{": 1, "}": -1}.get(text[j], 0)
                j += 1
            if depth:
                fail(f"unbalanced braces in: {text}")
            words.append(text[i + 1:j - 1])
            i = j
        else:
            j = text.find(" ", i)
            j = len(text) if j < 0 else j
            words.append(text[i:j])
            i = j
    return words


def quantile(values, q):
    ordered = sorted(values)
    position = q * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def stats(drifts):
    if not drifts:
        return None
    mean = sum(drifts) / len(drifts)
    worst = min(drifts)
    p01 = quantile(drifts, 0.001)
    guard = max(math.ceil(-p01), math.ceil(-worst - 2), 0)
    return len(drifts), mean, worst, p01, max(drifts), guard


def main():
    if len(sys.argv) < 3:
        fail("usage: hold_drift.py SIGNOFF_TABLE NAME=TABLE ...")
    signoff = read(sys.argv[1])
    estimates = []
    for argument in sys.argv[2:]:
        if "=" not in argument:
            fail(f"expected NAME=TABLE, got {argument}")
        name, path = argument.split("=", 1)
        estimates.append((name, read(path)))

    unknown = {row[2] for row in signoff.values()} - set(CLASSES)
    if unknown:
        fail(f"unknown classes {sorted(unknown)}")

    print("Hold slack drift at FF, sign-off extraction minus estimate, ps (negative: sign-off worse)")
    print(f"{'estimate':<10} {'class':<16} {'subset':<10} {'endpoints':>9} {'mean':>7} {'worst':>7} "
          f"{'p0.1':>7} {'best':>7} {'guard':>6}")
    for name, table in estimates:
        for cls in CLASSES:
            for subset in ("all", "bare", "buffered", "near", "near_bare"):
                drifts = []
                for endpoint, (slack, buffers, kind) in signoff.items():
                    if kind != cls or endpoint not in table:
                        continue
                    other = table[endpoint]
                    bare = buffers == 0 and other[1] == 0
                    near = other[0] < NEAR
                    if subset in ("bare", "near_bare") and not bare or subset == "buffered" and bare:
                        continue
                    if subset.startswith("near") and not near:
                        continue
                    drifts.append(slack - other[0])
                figures = stats(drifts)
                if figures is None:
                    print(f"{name:<10} {cls:<16} {subset:<10} {0:>9}")
                    continue
                count, mean, worst, p01, best, guard = figures
                print(f"{name:<10} {cls:<16} {subset:<10} {count:>9} {mean:>7.1f} {worst:>7.1f} "
                      f"{p01:>7.1f} {best:>7.1f} {guard:>6}")
        missing = sum(1 for endpoint in signoff if endpoint not in table)
        print(f"{name:<10} {missing} sign-off endpoints not under 150 ps in this estimate")
    print(f"PASS hold_drift: {len(signoff)} sign-off endpoints against {len(estimates)} estimates")


if __name__ == "__main__":
    main()
