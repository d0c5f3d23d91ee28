import argparse
import os
import re
import sys

LINE = re.compile(r"^timing: (net|loads) (\S+) (slow|fast) max (none|-?[\d.]+ ps) min (none|-?[\d.]+ ps)")
CHECKS = {"max": "setup", "min": "hold"}


def say(text):
    print(f"slack_rule: {text}", flush=True)


# {(kind, net, corner, side): slack or None} from one timing log
def read_log(path):
    slacks = {}
    if not os.path.exists(path):
        raise SystemExit(f"slack_rule: FAIL no log {path}")
    for line in open(path):
        match = LINE.match(line)
        if not match:
            continue
        kind, net, corner, setup, hold = match.groups()
        for side, text in (("max", setup), ("min", hold)):
            slacks[(kind, net, corner, side)] = None if text == "none" else float(text.split()[0])
    return slacks


# a net that the start lacks is taken at the pins that it drives after the patch
def lookup(slacks, net, corner, side):
    for kind in ("net", "loads"):
        if (kind, net, corner, side) in slacks:
            return slacks[(kind, net, corner, side)]
    return None


def main():
    parser = argparse.ArgumentParser(description="slack through the changed nets against the start")
    parser.add_argument("out", help="the patch folder, with the start's and the placed patch's timing logs")
    parser.add_argument("work", help="the folder of one routed top layer, with its timing logs")
    parser.add_argument("--margin", type=float, default=20.0, help="ps that a route may cost")
    arguments = parser.parse_args()

    names = [line.strip() for line in open(os.path.join(arguments.out, "changed_nets.txt")) if line.strip()]
    misses = 0
    for corner in ("slow", "fast"):
        start = read_log(os.path.join(arguments.out, f"timing_start_extracted_{corner}.log"))
        start_estimate = read_log(os.path.join(arguments.out, f"timing_start_{corner}.log"))
        placed_estimate = read_log(os.path.join(arguments.out, f"timing_placed_{corner}.log"))
        routed = read_log(os.path.join(arguments.work, f"timing_routed_{corner}.log"))
        for net in names:
            for side, check in CHECKS.items():
                after = routed.get(("net", net, corner, side))
                before = lookup(start, net, corner, side)
                if after is None and before is None:
                    continue
                if after is None or before is None:
                    say(f"{net} {corner} {check}: start {before}, routed {after}, no path on one side")
                    continue

                # The patch's own gate costs delay that no layer choice gives
                # back, so that cost, as placement estimates it on both
                # designs, lowers the reference; the route may cost the margin.
                estimate_before = lookup(start_estimate, net, corner, side)
                estimate_after = placed_estimate.get(("net", net, corner, side))
                gate = 0.0
                if estimate_before is not None and estimate_after is not None:
                    gate = min(0.0, estimate_after - estimate_before)
                limit = before + gate - arguments.margin
                result = "ok" if after >= limit else "MISS"
                misses += result == "MISS"
                plain = "within" if after >= before - arguments.margin else "beyond"
                say(f"{net} {corner} {check}: start {before:.1f}, patch at placement {gate:+.1f}, "
                    f"limit {limit:.1f}, routed {after:.1f} ps {result} "
                    f"({after - before:+.1f} against the start, {plain} {arguments.margin:.0f} ps of it)")
    if misses:
        say(f"FAIL {misses} slacks below their limit")
        return 2
    say("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
