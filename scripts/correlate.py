#!/usr/bin/env python3
"""Compare two endpoint timing files written by scripts/correlate.tcl.

    correlate.py BEFORE.tsv AFTER.tsv [COUNT]

For each corner and check, over the endpoints in both files: the change of slack, and of
its parts (arrival at the start point, delay from there to the endpoint, capture clock delay),
overall and by where the path starts and ends (a hardened block's pin, a register of the
level, a port), then the COUNT worst endpoints of AFTER (15 unless given). Paths of
different start points at one endpoint are compared as they are: the worst path may change.
Exits 1 when a file has no endpoint line or the files share no endpoint.
"""
import statistics
import sys


def read(path):
    rows = {}
    header = ""
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                header = line[1:].strip()
                continue
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 8:
                sys.exit(f"correlate: {path}: unparsed line: {line.rstrip()}")
            corner, check, end, start = fields[:4]
            slack, arrival, launch, capture = map(float, fields[4:])
            rows[(corner, check, end)] = (start, slack, arrival - launch, launch, capture)
    if not rows:
        sys.exit(f"correlate: {path}: no endpoint line")
    return header, rows


def kind(pin):
    if "/" not in pin:
        return "port"
    return "block pin" if pin.startswith("u_bank") and pin.count("/") == 1 else "register"


def summary(label, pairs):
    if not pairs:
        return
    shift = [b[1] - a[1] for a, b in pairs]
    data = [b[2] - a[2] for a, b in pairs]
    launch = [b[3] - a[3] for a, b in pairs]
    capture = [b[4] - a[4] for a, b in pairs]
    print(f"  {label:34s} {len(pairs):6d}  slack {statistics.mean(shift):+7.1f} "
          f"(median {statistics.median(shift):+6.1f}, worst {min(shift):+7.1f})  data "
          f"{statistics.mean(data):+6.1f}  launch {statistics.mean(launch):+6.1f}  "
          f"capture {statistics.mean(capture):+6.1f}")


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    count = int(sys.argv[3]) if len(sys.argv) == 4 else 15
    head_a, before = read(sys.argv[1])
    head_b, after = read(sys.argv[2])
    keys = sorted(set(before) & set(after))
    if not keys:
        sys.exit("correlate: the files share no endpoint")
    print(f"before: {head_a}\nafter:  {head_b}")
    print(f"{len(keys)} endpoint checks in both, {len(before) - len(keys)} only before, "
          f"{len(after) - len(keys)} only after; mean changes after minus before (ps)")
    for corner, check in sorted({(k[0], k[1]) for k in keys}):
        group = [k for k in keys if k[0] == corner and k[1] == check]
        print(f"{corner} {check}")
        summary("all", [(before[k], after[k]) for k in group])
        classes = {}
        for k in group:
            classes.setdefault(f"{kind(after[k][0])} to {kind(k[2])}", []).append(k)
        for label in sorted(classes):
            summary(label, [(before[k], after[k]) for k in classes[label]])
        near = [k for k in group if after[k][1] < 20.0]
        summary("under 20 ps after", [(before[k], after[k]) for k in near])
        print(f"  worst {count} after: slack before -> after, data, launch, capture changes")
        for k in sorted(group, key=lambda k: after[k][1])[:count]:
            a, b = before[k], after[k]
            same = "" if a[0] == b[0] else f" (before from {a[0]})"
            print(f"    {a[1]:+7.1f} -> {b[1]:+7.1f}  {b[2] - a[2]:+6.1f} {b[3] - a[3]:+6.1f} "
                  f"{b[4] - a[4]:+6.1f}  {b[0]} -> {k[2]}{same}")


if __name__ == "__main__":
    main()
