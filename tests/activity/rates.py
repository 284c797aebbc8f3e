#!/usr/bin/env python3
"""Load rates of the register groups and port rates of the register files, from a monitored bench run."""

import argparse
import re
import statistics
import sys

GROUP = re.compile(r"^ACTIVITY group (\S+) (\S+) gates (\d+) width (\d+) cycles (\d+) loads (\d+) changes (\d+) "
                   r"stray (\d+) enable (.*)$")
RAM = re.compile(r"^ACTIVITY ram (\S+) write_cycles (\d+) writes (\d+) read_cycles (\d+) reads (\d+)$")
LANE = re.compile(r"\.u_lane(\d)\.")


def lane_of(path):
    found = LANE.search(path + ".")
    return int(found.group(1)) if found else None


def read_log(path):
    groups = []
    rams = []
    with open(path) as log:
        for line in log:
            line = line.rstrip("\n")
            found = GROUP.match(line)
            if found:
                where, name, gates, width, cycles, loads, changes, stray, enable = found.groups()
                groups.append({"path": where, "lane": lane_of(where), "name": name, "gates": int(gates),
                               "width": int(width), "cycles": int(cycles), "loads": int(loads),
                               "changes": int(changes), "stray": int(stray), "enable": enable})
                continue
            found = RAM.match(line)
            if found:
                where, write_cycles, writes, read_cycles, reads = found.groups()
                bank_group = "page_buffer" if ".u_pbuf." in where else "window_slice"
                rams.append({"path": where, "lane": lane_of(where), "group": bank_group,
                             "write_cycles": int(write_cycles), "writes": int(writes),
                             "read_cycles": int(read_cycles), "reads": int(reads)})
    return groups, rams


def group_rows(groups):
    """One row per group name: flops, and the load and change rates a gate, per lane or for the top."""
    rows = {}
    for group in groups:
        row = rows.setdefault(group["name"], {"name": group["name"], "enable": group["enable"],
                                              "flops": group["gates"] * group["width"], "gates": group["gates"],
                                              "level": "top" if group["lane"] is None else "lane",
                                              "load": {}, "change": {}, "stray": 0})
        key = "top" if group["lane"] is None else group["lane"]
        slots = group["cycles"] * group["gates"]
        row["load"][key] = row["load"].get(key, 0) + group["loads"] / slots
        row["change"][key] = row["change"].get(key, 0) + group["changes"] / slots
        row["stray"] += group["stray"]
    return list(rows.values())


def ram_rows(rams):
    rows = {}
    for ram in rams:
        for port, count, cycles in (("write", "writes", "write_cycles"), ("read", "reads", "read_cycles")):
            row = rows.setdefault((ram["group"], port), {"group": ram["group"], "port": port, "rate": {}})
            row["rate"].setdefault(ram["lane"], []).append(ram[count] / ram[cycles])
    for row in rows.values():
        row["rate"] = {lane: statistics.mean(rates) for lane, rates in row["rate"].items()}
    return list(rows.values())


def summary(rates):
    values = list(rates.values())
    return statistics.mean(values), min(values), max(values)


def print_tables(groups, rams, out):
    out.write("register files, accesses per port clock edge (mean of the 8 banks of a lane)\n")
    out.write(f"{'bank group':14} {'port':6} {'lane 0':>8} {'mean':>8} {'min':>8} {'max':>8}\n")
    for row in ram_rows(rams):
        mean, low, high = summary(row["rate"])
        out.write(f"{row['group']:14} {row['port']:6} {row['rate'][0]:8.2%} {mean:8.2%} {low:8.2%} {high:8.2%}\n")
    out.write("\nregister groups, loads per gate and clock edge (load) and value changes (change)\n")
    out.write(f"{'group':22} {'level':5} {'flops':>6} {'gates':>5} {'load 0':>8} {'load':>8} {'min':>8} {'max':>8} "
              f"{'change':>8} {'stray':>6}  enable\n")
    for row in group_rows(groups):
        mean, low, high = summary(row["load"])
        first = row["load"].get(0, row["load"].get("top"))
        change = statistics.mean(row["change"].values())
        out.write(f"{row['name']:22} {row['level']:5} {row['flops']:6d} {row['gates']:5d} {first:8.2%} {mean:8.2%} "
                  f"{low:8.2%} {high:8.2%} {change:8.2%} {row['stray']:6d}  {row['enable']}\n")


def write_tsv(groups, rams, path):
    with open(path, "w") as table:
        table.write("kind\tname\tlevel\tflops\tgates\tlane\tload\tchange\n")
        for row in group_rows(groups):
            for key, load in row["load"].items():
                table.write(f"group\t{row['name']}\t{row['level']}\t{row['flops']}\t{row['gates']}\t{key}\t"
                            f"{load:.6f}\t{row['change'][key]:.6f}\n")
        for row in ram_rows(rams):
            for lane, rate in row["rate"].items():
                table.write(f"ram\t{row['group']}_{row['port']}\tlane\t0\t8\t{lane}\t{rate:.6f}\t{rate:.6f}\n")


def case_words(path):
    words = []
    with open(path) as case:
        for line in case:
            line = line.split("//")[0].strip()
            if line and not line.startswith("@"):
                words.extend(int(word, 16) for word in line.split())
    return words


def check(groups, rams, case_path, bench_path):
    """Compare the counts with figures that the case file and the testbench give on their own."""
    words = case_words(case_path)
    batches, tuples = words[2], words[4]
    lengths = [words[16 + 8 * column + 1] for column in range(8)]
    with open(bench_path) as log:
        text = log.read()
    found = re.search(r"test workload: \d+ checks, (\d+) cycles, 0 failures", text)
    failures = []
    if not found or "BENCH PASS" not in text:
        failures.append("the testbench run did not pass")
        cycles = None
    else:
        cycles = int(found.group(1))

    def expect(what, seen, wanted):
        if seen != wanted:
            failures.append(f"{what}: {seen}, expected {wanted}")

    for ram in rams:
        if cycles is not None:
            expect(f"{ram['path']} clock edges", ram["write_cycles"], cycles)
        if ram["group"] == "page_buffer":
            expect(f"{ram['path']} writes", ram["writes"], lengths[ram["lane"]])
            expect(f"{ram['path']} reads", ram["reads"], lengths[ram["lane"]])
    for lane in range(8):
        writes = sum(ram["writes"] for ram in rams if ram["lane"] == lane and ram["group"] == "window_slice")
        expect(f"lane {lane} slice writes (a row ID and a value a row)", writes, 2 * tuples)
    for group in groups:
        where = group["path"]
        if group["name"] == "line_queue":
            expect(f"{where} loads", group["loads"], lengths[group["lane"]])
        if group["name"] in ("chain_register", "staging_entries", "admit_port", "admit_sent"):
            expect(f"{where} loads", group["loads"], batches)
        if group["name"] in ("retire_output", "retire_slot", "fifo_entries", "strip_stage"):
            expect(f"{where} loads", group["loads"], tuples)
        own_enable = "(proposed)" not in group["enable"] and group["enable"] != "every cycle"
        if own_enable and group["stray"]:
            failures.append(f"{where}: {group['stray']} changes without the enable '{group['enable']}'")
    if len(rams) != 8 * 16:
        failures.append(f"{len(rams)} register files counted, expected 128")
    return failures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("log", help="log of a bench run with the activity monitors bound")
    parser.add_argument("--tsv", help="write the rates to this file")
    parser.add_argument("--check", nargs=2, metavar=("CASE_CFG", "BENCH_LOG"),
                        help="compare the counts with the case file and the testbench's own figures")
    arguments = parser.parse_args()

    groups, rams = read_log(arguments.log)
    if not groups or not rams:
        print(f"ACTIVITY FAIL: no counts in {arguments.log}")
        return 1
    print_tables(groups, rams, sys.stdout)
    if arguments.tsv:
        write_tsv(groups, rams, arguments.tsv)
    if arguments.check:
        failures = check(groups, rams, *arguments.check)
        for failure in failures[:20]:
            print(f"mismatch: {failure}")
        if len(failures) > 20:
            print(f"... and {len(failures) - 20} more")
        print("ACTIVITY FAIL" if failures else "ACTIVITY PASS")
        return 1 if failures else 0
    return 0


if __name__ == "__main__":
    sys.exit(main())
