#!/usr/bin/env python3
# ----------------------------------------------------------------------
# scan_chain_table.py
# Scan chain table of the specification from the chain reports
# ----------------------------------------------------------------------
"""Write the table of the top's scan chains into the specification.

Chain k of bank b is the top's chain 2b + k. A chain of odd length inverts,
since every flip-flop shifts through its QN. The table replaces the lines
between the two markers, which must each occur exactly once.

usage: scan_chain_table.py BANK_REPORT TOP_REPORT SPECIFICATION
"""

import re
import sys

BANKS = 4
SHIFT_PERIOD_NS = 10
START = ".. scan chain table: start"
END = ".. scan chain table: end"


def read_report(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"^chain (\d+) clock (\S+) length (\d+)", line)
            if match:
                chains[int(match.group(1))] = (match.group(2), int(match.group(3)))
    if not chains:
        sys.exit(f"scan_chain_table: no chains in {path}")
    return chains


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__.strip().splitlines()[-1])
    bank_path, top_path, spec_path = sys.argv[1:]
    bank = read_report(bank_path)
    top = read_report(top_path)

    rows = []
    for index in range(BANKS):
        for chain, (clock, length) in bank.items():
            rows.append((2 * index + chain, clock, length, f"u_bank{index}", chain))
    for chain, (clock, length) in top.items():
        rows.append((chain, clock, length, "terek_cpk", chain))
    rows.sort()
    if [row[0] for row in rows] != list(range(len(rows))):
        sys.exit(f"scan_chain_table: chain numbers {[row[0] for row in rows]} are not 0 to {len(rows) - 1}")

    widths = (5, 9, 7, 8, 10, 11)
    rule = "  ".join("=" * width for width in widths)

    def line(cells):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(cells, widths)).rstrip()

    table = [rule, line(("Chain", "Clock", "Length", "Inverts", "Partition", "Local chain")), rule]
    for chain, clock, length, partition, own in rows:
        table.append(line((chain, clock, f"{length:,}", "yes" if length % 2 else "no", partition, own)))
    table.append(rule)
    total = sum(row[2] for row in rows)
    longest = max(row[2] for row in rows)
    table += ["", f"The {len(rows)} chains hold {total:,} scan flip-flops. The longest has {longest:,}, so a",
              f"complete load or unload takes {longest:,} shift cycles "
              f"({longest * SHIFT_PERIOD_NS / 1000:,.1f} us at {1000 // SHIFT_PERIOD_NS} MHz)."]

    with open(spec_path) as handle:
        text = handle.read().split("\n")
    if text.count(START) != 1 or text.count(END) != 1:
        sys.exit(f"scan_chain_table: {spec_path} needs exactly one '{START}' and one '{END}'")
    first = text.index(START)
    last = text.index(END)
    if last < first:
        sys.exit(f"scan_chain_table: '{END}' comes before '{START}'")
    text[first + 1:last] = [""] + table + [""]
    with open(spec_path, "w") as handle:
        handle.write("\n".join(text))
    print(f"{spec_path}: {len(rows)} chains, {total:,} flops, longest {longest:,}")


if __name__ == "__main__":
    main()
