#!/usr/bin/env python3
# ============================================================================
# check_ir_sum.py
# Static IR drop of slice and top added
# ============================================================================

import argparse
import json
import math
import re
import sys

DROP_TEXT = re.compile(r"^\s*([0-9.eE+-]+)\s*%")


def level_drops(path, expected_name, label):
    """Worst drop in percent of each supply net, and the supply in mV."""
    faults = []
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        return None, None, [f"{label}: {path} can't be read ({error})"]
    if not isinstance(report, dict):
        return None, None, [f"{label}: {path} is not a report"]

    if report.get("top") != expected_name:
        faults.append(f"{label}: {path} is a run of {report.get('top')!r}, not {expected_name}")
    if "ir" in (report.get("not_run") or []):
        faults.append(f"{label}: the ir check was not run")

    check = (report.get("checks") or {}).get("ir")
    if not isinstance(check, dict):
        return None, None, faults + [f"{label}: the report has no ir check"]
    if check.get("status") not in ("pass", "fail"):
        faults.append(f"{label}: the ir check ended as {check.get('status')!r}")

    # Drop of each net
    drops = {}
    for item in check.get("items") or []:
        name = str(item.get("name", ""))
        if not name.startswith("drop/"):
            continue
        net = name[len("drop/"):]
        match = DROP_TEXT.match(str(item.get("text", "")))
        value = float(match.group(1)) if match else math.nan
        if not math.isfinite(value) or value <= 0:
            faults.append(f"{label}: no drop can be read for {net} from {item.get('text')!r}")
        else:
            drops[net] = value
    if not drops:
        faults.append(f"{label}: the ir check has no drop of any net")

    # The worst net must match the figures, which also give the supply
    figures = check.get("figures") or {}
    worst_pct = (figures.get("ir_drop_pct") or {}).get("value")
    worst_mv = (figures.get("ir_drop_mv") or {}).get("value")
    supply_mv = None
    if not isinstance(worst_pct, (int, float)) or not isinstance(worst_mv, (int, float)) or worst_pct <= 0:
        faults.append(f"{label}: figure ir_drop_pct or ir_drop_mv is missing or zero")
    else:
        supply_mv = 100.0 * worst_mv / worst_pct
        if drops and abs(max(drops.values()) - worst_pct) > 1e-4 * max(1.0, worst_pct):
            faults.append(f"{label}: worst net drop {max(drops.values()):.5f} % differs from "
                          f"ir_drop_pct {worst_pct:.5f} %")
    return drops, supply_mv, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slice_report")
    parser.add_argument("top_report")
    parser.add_argument("--limit", type=float, default=2.5)
    parser.add_argument("--slice-name", default="rxc_slice")
    parser.add_argument("--top-name", default="rxc_top")
    args = parser.parse_args()

    slice_drops, slice_supply, faults = level_drops(args.slice_report, args.slice_name, "slice")
    top_drops, top_supply, top_faults = level_drops(args.top_report, args.top_name, "top")
    faults += top_faults

    # Percentages add only when both levels were run at one supply
    if slice_supply and top_supply and abs(slice_supply - top_supply) > 0.01 * top_supply:
        faults.append(f"the levels were run at different supplies, {slice_supply:.1f} mV "
                      f"and {top_supply:.1f} mV")

    for fault in faults:
        print(f"FAIL ir_sum: {fault}")

    nets = sorted(set(slice_drops or {}) | set(top_drops or {}))
    failed = bool(faults) or not nets
    print(f"{'':5}{'net':<8} {'slice %':>9} {'top %':>9} {'sum %':>9} {'limit %':>8}")
    for net in nets:
        slice_pct = (slice_drops or {}).get(net)
        top_pct = (top_drops or {}).get(net)
        if slice_pct is None or top_pct is None:
            missing = "slice" if slice_pct is None else "top"
            shown = [f"{value:9.5f}" if value is not None else f"{'-':>9}" for value in (slice_pct, top_pct)]
            print(f"FAIL {net:<8} {shown[0]} {shown[1]} {'-':>9} {args.limit:8.2f}  no figure at the {missing}")
            failed = True
            continue
        total = slice_pct + top_pct
        verdict = "PASS" if total <= args.limit else "FAIL"
        failed = failed or verdict == "FAIL"
        print(f"{verdict} {net:<8} {slice_pct:9.5f} {top_pct:9.5f} {total:9.5f} {args.limit:8.2f}")

    print("IR SUM FAIL" if failed else "IR SUM PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
