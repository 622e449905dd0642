#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_pending(path):
    keys = {}
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        keys[key] = reason.strip()
    return keys


def main():
    parser = argparse.ArgumentParser(description="hold a level's last flow stage to its gates, allowing what runs/open_steps lists")
    parser.add_argument("--level", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True, help="figures written by scripts/flow_gate.tcl")
    parser.add_argument("--log", required=True, help="log of that session, for constraints that match nothing")
    parser.add_argument("--check-setup", required=True)
    parser.add_argument("--drc", help="the router's violation report, for a routed stage")
    parser.add_argument("--pending", default="runs/open_steps")
    parser.add_argument("--bounded", required=True,
                        help="endpoints that the gate session found bounded by a set_max_delay alone")
    args = parser.parse_args()

    figures = {}
    for line in Path(args.report).read_text().splitlines():
        name, value = line.split()
        figures[name] = float(value)
    expected = ["setup_slack_ps", "setup_tns_ps", "hold_slack_slow_ps", "hold_slack_fast_ps", "placement_errors", "unconnected_supply_pins"]
    routed = args.stage in ("route", "final")
    if routed:
        expected.append("unrouted_nets")
    missing = [name for name in expected if name not in figures]
    if missing:
        sys.exit(f"check_flow: {args.report} lacks {', '.join(missing)}")

    setup_text = Path(args.check_setup).read_text()
    match = re.search(r"There (?:are|is) (\d+) unconstrained endpoints?", setup_text)
    listed = []
    if match:
        block = setup_text[match.end():].splitlines()[1:]
        for line in block:
            if not line.startswith("  "):
                break
            listed.append(line.strip())
        if len(listed) != int(match.group(1)):
            sys.exit(f"check_flow: {args.check_setup} names {len(listed)} of {match.group(1)} unconstrained endpoints")
    # An endpoint that only a set_max_delay from an unclocked port reaches
    # (reset, scan enable) counts as constrained where the gate session timed
    # a path of finite slack to it, which the timer's own check does not count.
    bounded_names = set(Path(args.bounded).read_text().split())
    bounded = [name for name in listed if name in bounded_names]
    listed = [name for name in listed if name not in bounded_names]
    if bounded:
        enables = sum(name.endswith("/SE") for name in bounded)
        print(f"note  {len(bounded)} endpoints are bounded by set_max_delay alone ({enables} scan enable pins)")
    # an input port that drives nothing is listed too, though no path ends there
    unloaded = [name for name in listed if "/" not in name]
    listed = [name for name in listed if "/" in name]
    if unloaded:
        print(f"note  {len(unloaded)} ports drive nothing: {', '.join(unloaded[:6])}{' ...' if len(unloaded) > 6 else ''}")
    figures["unconstrained_endpoints"] = len(listed)
    log = Path(args.log).read_text()
    unmatched = [line for line in log.splitlines() if re.search(r"\bnot found\b|matches nothing|no (?:ports|pins|cells|nets|clocks) matched", line, re.I)]
    figures["unmatched_constraints"] = len(unmatched)
    if routed:
        if not args.drc or not Path(args.drc).exists():
            sys.exit(f"check_flow: the router's violation report {args.drc} is missing")
        figures["router_violations"] = len(re.findall(r"^violation type", Path(args.drc).read_text(), re.M))

    failing = {
        "setup_slack": figures["setup_slack_ps"] < 0,
        "hold_slack": min(figures["hold_slack_slow_ps"], figures["hold_slack_fast_ps"]) < 0,
        "unconstrained_endpoints": figures["unconstrained_endpoints"] > 0,
        "unmatched_constraints": figures["unmatched_constraints"] > 0,
        "placement": figures["placement_errors"] > 0,
        "supply": figures["unconnected_supply_pins"] > 0,
    }
    if routed:
        failing["unrouted_nets"] = figures["unrouted_nets"] > 0
        failing["router_violations"] = figures["router_violations"] > 0

    pending = read_pending(args.pending)
    result = 0
    for item, bad in failing.items():
        key = f"flow_{args.level}_{item}"
        if bad and key in pending:
            print(f"open  {key}: {pending[key]}")
        elif bad:
            print(f"FAIL  {key}")
            result = 1
        elif key in pending:
            print(f"note  {key} passes, so its row in {args.pending} can go")
    for line in unmatched[:10]:
        print(f"      {line.strip()}")
    summary = ", ".join(f"{name} {value:g}" for name, value in figures.items())
    print(f"flow {args.level} {args.stage}: {'FAIL' if result else 'PASS'} ({summary})")
    sys.exit(result)


if __name__ == "__main__":
    main()
