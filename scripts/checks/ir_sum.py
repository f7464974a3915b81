#!/usr/bin/env python3
"""Static IR drop of the partition and the top added per rail, from the sign-off reports of both levels."""
import argparse
import hashlib
import json
import re
import sys

# The ir check gives one item a supply net: "0.41234 % (at most 1), 2.6 mV at INSTANCE (X, Y)"
DROP = re.compile(r"^(?P<pct>[0-9.eE+-]+) % \(at most (?P<bar>[0-9.eE+-]+)\), (?P<mv>[0-9.eE+-]+) mV at (?P<where>.+)$")


class Unreadable(Exception):
    pass


def digest(path):
    with open(path, "rb") as stream:
        return hashlib.sha256(stream.read()).hexdigest()


def rails(path, top, layout):
    """Worst drop in % of each supply net that the ir check of one level's report gives."""
    try:
        with open(path) as stream:
            report = json.load(stream)
    except (OSError, ValueError) as error:
        raise Unreadable(f"cannot read {path}: {error}")
    if report.get("top") != top:
        raise Unreadable(f"{path} is a report of {report.get('top')!r}, not {top}")

    # The report must come from the layout that is delivered now
    made_from = report.get("inputs", {}).get(layout)
    if made_from is None:
        raise Unreadable(f"{path} was not made from {layout}")
    try:
        if made_from != digest(layout):
            raise Unreadable(f"{path} was made from an older {layout}")
    except OSError as error:
        raise Unreadable(f"cannot read {layout}: {error}")

    check = report.get("checks", {}).get("ir")
    if check is None:
        raise Unreadable(f"{path} has no ir check")
    drops = {}
    for item in check.get("items", []):
        name, text = item.get("name", ""), item.get("text", "")
        if not name.startswith("drop/"):
            raise Unreadable(f"{path}: ir item {name!r} is not a drop: {text}")
        match = DROP.match(text)
        if item.get("status") not in ("pass", "fail") or not match:
            raise Unreadable(f"{path}: {name} has no figure: {text}")
        drops[name[len("drop/"):]] = (float(match["pct"]), match["where"])
    if not drops:
        raise Unreadable(f"{path}: the ir check gives no drop")

    # The check's own worst figure must be the worst of its rails
    figure = check.get("figures", {}).get("ir_drop_pct", {}).get("value")
    if figure is None:
        raise Unreadable(f"{path}: the ir check has no ir_drop_pct")
    if abs(figure - max(pct for pct, _ in drops.values())) > 1e-3 * max(1.0, figure):
        raise Unreadable(f"{path}: ir_drop_pct {figure} is not the worst of {drops}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--port-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--port-odb", required=True)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--limit", type=float, default=3.0)
    parser.add_argument("--verdict", required=True)
    args = parser.parse_args()

    try:
        port = rails(args.port_report, "ulm_port", args.port_odb)
        top = rails(args.top_report, "ulm_top", args.top_odb)
        if port.keys() != top.keys():
            raise Unreadable(f"rails differ: partition {sorted(port)}, top {sorted(top)}")
        sums = {net: port[net][0] + top[net][0] for net in sorted(port)}
        worst = max(sums, key=sums.get)
        status = "PASS" if sums[worst] <= args.limit else "FAIL"
        figure = "; ".join(f"{net} {sums[net]:.3f}% ({port[net][0]:.3f} partition + {top[net][0]:.3f} top)"
                           for net in sums) + f", limit {args.limit:g}% a rail"
    except Unreadable as error:
        status, figure = "FAIL", f"error: {error}"
    except Exception as error:
        status, figure = "FAIL", f"error: {type(error).__name__} {error}"

    line = f"ir_sum: {status} {figure}"
    print(line)
    with open(args.verdict, "w") as stream:
        print(line, file=stream)
    return 0 if status == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
