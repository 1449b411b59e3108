#!/usr/bin/env python3
"""Static IR drop of the two levels added per rail"""
import json
import re
import sys
import tomllib


def level_drops(path):
    """The ir_drop_pct figures of one sign-off report, by rail where the report gives them"""
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        sys.exit(f"ir: FAIL, cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not check:
        sys.exit(f"ir: FAIL, {path} has no ir check (verdict {report.get('verdict')})")
    # A failed check whose items stand on the pending list reads "open", and its figures stand
    if check.get("status") not in ("pass", "fail", "open"):
        sys.exit(f"ir: FAIL, the ir check in {path} is {check.get('status')}")
    figures = dict(report.get("figures", {}))
    figures.update(check.get("figures", {}))
    drops = {}
    for key, value in figures.items():
        match = re.fullmatch(r"ir_drop_pct(?:_(\w+))?", key)
        # Later reports give each figure as a record with its value
        if isinstance(value, dict):
            value = value.get("value")
        if match and isinstance(value, (int, float)):
            drops[match.group(1) or "worst"] = float(value)

    # Take each rail's drop from its item where the figures give the worst alone
    for item in check.get("items", []):
        match = re.fullmatch(r"drop/(\w+)", str(item.get("name", "")))
        value = re.match(r"\s*([0-9.]+)\s*%", str(item.get("text", "")))
        if match and value and match.group(1) not in drops:
            drops[match.group(1)] = float(value.group(1))
    if "worst" not in drops:
        sys.exit(f"ir: FAIL, {path} gives no ir_drop_pct figure")
    return drops


def shared_limit(paths):
    """The per-rail limit is the sum of the levels' shares in their limits files"""
    total = 0.0
    for path in paths:
        try:
            with open(path, "rb") as handle:
                total += float(tomllib.load(handle)["limits"]["ir_drop_pct"])
        except (OSError, KeyError, ValueError, tomllib.TOMLDecodeError) as error:
            sys.exit(f"ir: FAIL, no ir_drop_pct limit in {path}: {error}")
    return total


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_share.py TOP_REPORT PORT_REPORT TOP_LIMITS PORT_LIMITS")
    top_report, port_report, top_limits, port_limits = sys.argv[1:]
    limit = shared_limit([top_limits, port_limits])
    top = level_drops(top_report)
    port = level_drops(port_report)
    print(f"ir: top {top_report}, partition {port_report}, limit {limit:.2f}% per rail")

    # Add rail by rail where both levels name it, else the worst rails
    rails = sorted((set(top) & set(port)) - {"worst"}) or ["worst"]
    over = 0
    for rail in rails:
        total = top[rail] + port[rail]
        verdict = "ok" if total <= limit else "over"
        over += verdict != "ok"
        print(f"ir: {rail:8s} top {top[rail]:.3f}% + partition {port[rail]:.3f}% = {total:.3f}%, {verdict}")
    if over:
        sys.exit(f"ir: FAIL, {over} rails over {limit:.2f}%")
    print("ir: PASS")


if __name__ == "__main__":
    main()
