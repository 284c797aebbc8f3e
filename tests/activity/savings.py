#!/usr/bin/env python3
"""Predicted clock-gating savings: the sign-off power report's per-instance figures scaled by measured rates."""

import argparse
import csv
import re
import sys
from collections import defaultdict

# Flop instances of each measured group, by instance name in the power report
LANE_GROUPS = {
    "return_register": r"u_pbuf\.return_(data|tag)",
    "line_valid": r"u_pbuf\.line_valid",
    "reader_counters": r"u_pbuf\.(read_line|lines_done)",
    "line_queue": r"u_pbuf\.queue_data",
    "staging_entries": r"u_stage\.entry_(slot|addr_next|wrap|count|row)",
    "staging_done": r"u_stage\.entry_done",
    "retire_output": r"u_slice\.ret_data",
    "retire_slot": r"u_slice\.retire_slot",
    "decoder_pipeline": r"u_decoder\.(first_line_offset|data_ahead|present_lines|queue_limit|queue_end)",
    "page_header": r"u_decoder\.(page_magic_ok|page_rows|page_lines)",
    "page_bounds": r"u_decoder\.(page_end_line|page_end)",
    "run_header": r"u_decoder\.(run_literal|run_kind_ok|run_rows|repeat_value)",
    "run_bounds": r"u_decoder\.(run_end_offset|run_end|run_lines|next_line)",
    "run_position": r"u_decoder\.(run_line|data_start|run_start|run_base_row|page_line|page_first)",
    "prefetch_offsets": r"u_prefetch\.entry_offset",
    "prefetch_below": r"u_prefetch\.entry_below",
    "prefetch_beyond": r"u_prefetch\.entry_beyond",
    "prefetch_in_run": r"u_prefetch\.entry_in_run",
    "prefetch_pipeline": r"u_prefetch\.entry_(line_ok|same_line|next_line|word)",
    "prefetch_choice": r"u_prefetch\.chosen_(entry|addr)",
    "prefetch_arrive_entry": r"u_prefetch\.arrive_entry",
    "cursor_take": r"u_cursor\.take_(count|slot|repeat|value|column|byte)",
    "unpack_word": r"u_unpack\.(word_count|word_slot|word_repeat|word_value|word|word_byte)",
    "unpack_value": r"u_unpack\.(value_count|value|value_addr|bank_row)",
    "config_copy": r"(width_code|first_row|stream_length)",
    "chain_register": r"rout_(slot|count|row)",
}

TOP_GROUPS = {
    "apb_config": r"u_apb\.(ctrl_enable|ctrl_mask|col_base|col_length|col_first_row|col_width)",
    "apb_command": r"u_apb\.cmd_(start|stop|enable|mask|base|length|first_row|width)",
    "apb_status_copy": r"u_apb\.copy_(state|error|tuples|batches)",
    "apb_read_data": r"u_apb\.(prdata|pslverr)",
    "core_config": r"u_ctl\.cfg_(base|length|first_row|width)",
    "core_snapshot": r"u_ctl\.snap_(state|error|tuples|batches)",
    "admit_port": r"u_admit\.port_(count|row)",
    "admit_sent": r"u_admit\.sent_(slot|count|row)",
    "tap_capture": r"gen_tap\[\d\]\.u_tap\.ret_data_q",
    "strip_stage": r"u_ret_path\.tuple_data",
    "fifo_entries": r"u_out_fifo\.(data_store|slot_store)",
    "tuple_register_new": r"u_out_fifo\.(tup_data|tup_slot)",
    "request_address": r"u_req_arb\.next_addr",
    "request_left": r"u_req_arb\.lines_left",
    "request_after": r"u_req_arb\.(left_after|tag_after|addr_after)",
    "return_tags": r"u_rsp_check\.return_tag",
}

MACROS = {"page_buffer": r"u_pbuf\.g_bank\[\d\]\.u_ram\.u_macro$", "window_slice": r"u_slice\.g_bank\[\d\]\.u_ram\.u_macro$"}
FLOP = re.compile(r"^(SDF|DFF)")

# Share of a flop's internal power that a gate removes when its clock is off, and the gate's own internal
# power a clock edge, both from the probe of gate_cost.tcl (typical corner): a flop behind a gate that never
# opens keeps 0.071 of its 1.715 uW, and the gate takes 0.943 uW closed and 1.465 uW open.
FLOP_GATED_SHARE = (1.715 - 0.071) / 1.715
GATE_CLOSED_W = 0.943e-6
GATE_OPEN_W = 1.465e-6


def read_report(path):
    with open(path) as report:
        return [row for row in csv.DictReader(report, delimiter="\t")]


def read_rates(path):
    rates = defaultdict(dict)
    with open(path) as table:
        for row in csv.DictReader(table, delimiter="\t"):
            lane = "top" if row["lane"] == "top" else int(row["lane"])
            rates[row["name"]][lane] = (float(row["load"]), int(row["gates"]))
    return rates


def flop_power(report, patterns):
    groups = {}
    for name, pattern in patterns.items():
        matcher = re.compile(rf"^{pattern}[\[$]")
        rows = [row for row in report if matcher.match(row["instance"]) and FLOP.match(row["cell"])]
        groups[name] = (len(rows), sum(float(row["internal_w"]) for row in rows))
    return groups


def gate_cost(gates, rate):
    return gates * (GATE_CLOSED_W + (GATE_OPEN_W - GATE_CLOSED_W) * rate)


def saving(internal, gates, rate):
    return internal * FLOP_GATED_SHARE * (1.0 - rate) - gate_cost(gates, rate)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("rates", help="rates.tsv of tests/activity/rates.py")
    parser.add_argument("lane_report", help="instances.tsv of the lane's sign-off power run")
    parser.add_argument("top_report", help="instances.tsv of the top's sign-off power run")
    arguments = parser.parse_args()

    rates = read_rates(arguments.rates)
    lane_report = read_report(arguments.lane_report)
    top_report = read_report(arguments.top_report)
    lane_total = sum(float(row["total_w"]) for row in lane_report)
    top_total = sum(float(row["total_w"]) for row in top_report)
    lane_flops = [row for row in lane_report if FLOP.match(row["cell"])]

    print(f"lane report: {len(lane_report)} instances, {lane_total * 1e3:.1f} mW without the fixed macro estimate, "
          f"{len(lane_flops)} flops {sum(float(row['internal_w']) for row in lane_flops) * 1e3:.2f} mW internal")
    print(f"top report: {len(top_report)} instances, {top_total * 1e3:.1f} mW")

    # register-file port clocks
    print("\nregister-file clock pins: internal power a pin, and saving a lane (mW)")
    macro_saving = defaultdict(float)
    for bank_group, pattern in MACROS.items():
        matcher = re.compile(pattern)
        rows = [row for row in lane_report if matcher.match(row["instance"])]
        pin = sum(float(row["internal_w"]) for row in rows) / (2 * len(rows))
        for port in ("write", "read"):
            line = f"  {bank_group:13} {port:5} {len(rows)} pins at {pin * 1e3:.3f} mW:"
            for lane, (rate, _) in sorted(rates[f"{bank_group}_{port}"].items()):
                saved = len(rows) * (pin * (1.0 - rate)) - gate_cost(len(rows), rate)
                macro_saving[lane] += saved
                line += f" {lane}:{saved * 1e3:.2f}"
            print(line)

    # register groups
    print("\nregister groups: flops in the report, their internal power, and the saving of gating them (mW)")
    group_saving = defaultdict(float)
    for level, report, patterns in (("lane", lane_report, LANE_GROUPS), ("top", top_report, TOP_GROUPS)):
        for name, (count, internal) in flop_power(report, patterns).items():
            line = f"  {level:4} {name:22} {count:5d} flops {internal * 1e3:7.3f} mW:"
            for lane, (rate, gates) in sorted(rates[name].items(), key=lambda item: str(item[0])):
                saved = saving(internal, gates, rate)
                line += f" {lane}:{saved * 1e3:.3f}"
                if saved > 0:
                    group_saving[(level, lane)] += saved
            print(line)

    print("\npredicted power, gating every group whose saving is positive (mW)")
    lanes = []
    for lane in range(8):
        saved = macro_saving[lane] + group_saving[("lane", lane)]
        fixed = 16 * 3e-3
        predicted = lane_total + fixed - saved
        lanes.append(predicted)
        print(f"  lane {lane}: {(lane_total + fixed) * 1e3:.1f} - {macro_saving[lane] * 1e3:.1f} (ports) "
              f"- {group_saving[('lane', lane)] * 1e3:.1f} (groups) = {predicted * 1e3:.1f}")
    top = top_total - group_saving[("top", "top")]
    print(f"  top cells: {top_total * 1e3:.1f} - {group_saving[('top', 'top')] * 1e3:.1f} = {top * 1e3:.1f}")
    print(f"  block: {(sum(lanes) + top) * 1e3:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
