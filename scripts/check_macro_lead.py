#!/usr/bin/env python3
# ============================================================================
# check_macro_lead.py  SRAM clock lead over every read register
# ============================================================================
"""Reads the per-register macro lead report of a layout (columns macro,
register, early, mean and late lead in ns) and fails unless it holds the
expected number of read registers, every line parses and every register's
early lead (its early clock arrival less its macro's late one) reaches the
least lead given."""

import argparse
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", type=Path)
    parser.add_argument("--least", type=float, required=True, help="least early lead, ns")
    parser.add_argument("--registers", type=int, required=True, help="read registers expected")
    args = parser.parse_args()

    if not args.report.is_file():
        print(f"MACRO LEAD: FAIL no report {args.report}")
        return 1
    lines = args.report.read_text().splitlines()
    if not lines or lines[0].split() != ["macro", "register", "early_ns", "mean_ns", "late_ns"]:
        print(f"MACRO LEAD: FAIL {args.report} has no header")
        return 1
    rows = []
    for number, line in enumerate(lines[1:], 2):
        if not line.strip():
            break
        fields = line.split()
        try:
            macro, register = fields[0], fields[1]
            early, mean, late = (float(value) for value in fields[2:5])
        except (IndexError, ValueError):
            print(f"MACRO LEAD: FAIL unparsed line {number}: {line}")
            return 1
        if len(fields) != 5:
            print(f"MACRO LEAD: FAIL unparsed line {number}: {line}")
            return 1
        rows.append((macro, register, early, mean, late))
    if len(rows) != args.registers:
        print(f"MACRO LEAD: FAIL {len(rows)} read registers, {args.registers} expected")
        return 1
    least = {}
    for macro, register, early, mean, late in rows:
        if macro not in least or early < least[macro][0]:
            least[macro] = (early, register, mean)
    short = [row for row in rows if row[2] < args.least]
    print(f"{'macro':<46} {'least early':>11} {'mean there':>10}  register")
    for macro, (early, register, mean) in sorted(least.items()):
        print(f"{macro:<46} {early:>11.3f} {mean:>10.3f}  {register}")
    if short:
        print(f"MACRO LEAD: FAIL {len(short)} of {len(rows)} read registers lead by less than {args.least:.3f} ns,"
              f" least {min(row[2] for row in short):.3f} ns")
        return 1
    print(f"MACRO LEAD: PASS {len(rows)} read registers of {len(least)} macros, least early lead"
          f" {min(row[2] for row in rows):.3f} ns against {args.least:.3f} ns")
    return 0


if __name__ == "__main__":
    sys.exit(main())
