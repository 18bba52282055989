#!/usr/bin/env python3
# ----------------------------------------------------------------------
# register_counts.py
# Register counts per unit from the synthesized netlists
# ----------------------------------------------------------------------
"""Count the registers of each unit of the top and the bank.

usage: register_counts.py TOP_NETLIST BANK_NETLIST [DOCUMENT]
"""

import os
import re
import sys

BEGIN_MARKER = ".. Register tables, written by scripts/register_counts.py"
END_MARKER = ".. End of the register tables"

REGISTER_CELL = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")
INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\].]*)\s*\(")
ENTRY_INDEX = re.compile(r"^(g_entry|g_slot)\[(\d+)\]")

# Units by instance prefix. OWN stands for the registers of the level's
# own module, whose names carry no hierarchy.
OWN = ""

BANK_UNITS = [
    ("``cpk_writer``", ["u_writer"]),
    ("``cpk_staging``", ["u_staging"]),
    ("``cpk_allocator``", ["u_allocator"]),
    ("``cpk_freelist`` (four)", ["u_allocator.g_class"]),
    ("``cpk_livecount``", ["u_livecount"]),
    ("``cpk_pending_free``", ["u_pending_free"]),
    ("``cpk_inflight``", ["u_inflight"]),
    ("``cpk_bank_memreq``", ["u_memreq"]),
    ("``cpk_read_splicer``", ["u_read_splicer"]),
    ("``cpk_bank_mbist``", ["u_mbist"]),
    ("``cpk_bank`` own registers", [OWN]),
]

TOP_UNITS = [
    ("``cpk_distributor``", ["u_distributor"]),
    ("``cpk_cfg_decode``", ["u_cfg_decode"]),
    ("``cpk_map_cache``", ["u_map_cache"]),
    ("``cpk_mem_arbiter``", ["u_mem_arbiter"]),
    ("``cpk_read_merge``", ["u_read_merge"]),
    ("``cpk_spine_*``", ["g_pair", "u_w_merge_root", "u_rd_merge_root", "g_branch"]),
    ("``cpk_tap``", ["u_tap"]),
    ("``cpk_mbist``", ["u_mbist"]),
    ("resets and status synchronizers", ["u_core_reset_sync", "u_mem_reset_sync",
                                         "u_bist_run_sync", "g_bist_status", OWN]),
]

# Storage of the top; a label with {shape} gets entries x bits
TOP_STORAGE = [
    ("W crossing FIFO, {shape}", ["u_mem_arbiter.u_w_fifo.g_entry"]),
    ("R crossing FIFO, {shape}", ["u_mem_arbiter.u_r_fifo.g_entry"]),
    ("Read merge queue and output slots, {shape}", ["u_read_merge.g_entry", "u_read_merge.g_slot"]),
    ("Spine merge trees and stages (512-bit)", TOP_UNITS[5][1]),
    ("Map cache pipeline, victims, in-flight lists", ["u_map_cache"]),
]


def fail(message):
    print(f"register_counts: {message}", file=sys.stderr)
    sys.exit(1)


def read_registers(path):
    if not os.path.exists(path):
        fail(f"{path} is missing; make synth-top and synth-bank write the netlists")
    names = []
    with open(path) as handle:
        for line in handle:
            found = INSTANCE.match(line)
            if found and REGISTER_CELL.match(found.group(1)):
                names.append(found.group(2).lstrip("\\"))
    if not names:
        fail(f"{path} holds no registers")
    return names


def check_total(path, names):
    # The synthesis report beside the netlist gives the count to match
    report = os.path.join(os.path.dirname(path), "results.rpt")
    if not os.path.exists(report):
        return
    with open(report) as handle:
        for line in handle:
            words = line.split()
            if len(words) == 2 and words[0] == "registers":
                if int(words[1]) != len(names):
                    fail(f"{path}: {len(names)} registers, {report} says {words[1]}")
                return


def matches(name, prefix):
    path = name.split("$")[0]
    if prefix == OWN:
        return "." not in path
    return path == prefix or (path.startswith(prefix) and path[len(prefix)] in ".[")


def by_unit(names, units):
    # The longest matching prefix takes a register, so a unit inside
    # another is counted apart from it
    counts = {label: 0 for label, _ in units}
    for name in names:
        best = None
        for label, prefixes in units:
            for prefix in prefixes:
                if matches(name, prefix) and (best is None or len(prefix) > best[1]):
                    best = (label, len(prefix))
        if best is None:
            fail(f"register {name} belongs to no unit")
        counts[best[0]] += 1
    return counts


def shape(names, prefixes):
    entries = set()
    total = 0
    for name in names:
        for prefix in prefixes:
            if matches(name, prefix):
                generate = prefix.rsplit(".", 1)[-1]
                index = ENTRY_INDEX.match(name[len(prefix) - len(generate):])
                entries.add((prefix, int(index.group(2))))
                total += 1
    if not entries or total % len(entries):
        fail(f"{', '.join(prefixes)} has no even entries")
    return f"{len(entries)} x {total // len(entries)}", total


def storage_rows(names):
    rows = []
    for label, prefixes in TOP_STORAGE:
        if "{shape}" in label:
            text, count = shape(names, prefixes)
            rows.append((label.format(shape=text), count))
        else:
            rows.append((label, sum(1 for name in names
                                    if any(matches(name, prefix) for prefix in prefixes))))
    return rows


def table(heading, rows, total_label, total):
    width = max(len(heading), len(total_label), *(len(label) for label, _ in rows))
    rule = "=" * width + "  " + "=" * 9
    lines = [rule, f"{heading:<{width}}  Registers", rule]
    lines += [f"{label:<{width}}  {count:>9,}" for label, count in rows]
    lines += [f"{total_label:<{width}}  {total:>9,}", rule]
    return lines


def tables(top, bank):
    bank_counts = by_unit(bank, BANK_UNITS)
    top_counts = by_unit(top, TOP_UNITS)
    storage = storage_rows(top)
    stored = sum(count for _, count in storage)
    lines = ["The registers of each bank unit are listed below.", ""]
    lines += table("Bank unit", list(bank_counts.items()), "Bank", len(bank))
    lines += ["", "The registers of each top unit, without the banks, are listed below.", ""]
    lines += table("Top unit", list(top_counts.items()), "Top", len(top))
    lines += ["", f"The storage below holds {100 * stored / len(top):.0f}% of the top's registers.", ""]
    lines += table("Storage", storage, "Storage, total", stored)
    return lines


def write_document(path, lines):
    with open(path) as handle:
        text = handle.read().split("\n")
    begin = [index for index, line in enumerate(text) if line.startswith(BEGIN_MARKER)]
    end = [index for index, line in enumerate(text) if line.startswith(END_MARKER)]
    if len(begin) != 1 or len(end) != 1 or end[0] < begin[0]:
        fail(f"{path} needs one pair of register table markers")

    # The marker comment runs on to its first blank line
    start = begin[0]
    while text[start].strip():
        start += 1
    text[start:end[0]] = [""] + lines + [""]
    with open(path, "w") as handle:
        handle.write("\n".join(text))
    print(f"{path}: register tables written")


def main():
    if len(sys.argv) not in (3, 4):
        fail(__doc__.strip().splitlines()[-1])
    top_path, bank_path = sys.argv[1:3]
    top = read_registers(top_path)
    bank = read_registers(bank_path)
    check_total(top_path, top)
    check_total(bank_path, bank)
    lines = tables(top, bank)
    if len(sys.argv) == 4:
        write_document(sys.argv[3], lines)
    else:
        print("\n".join(lines))


if __name__ == "__main__":
    main()
