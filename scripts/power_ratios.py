import json
import sys

IDLE_MAX = 15.0
QUARTER_MAX = 40.0

if len(sys.argv) != 4:
    print("usage: power_ratios.py FULL_REPORT QUARTER_REPORT IDLE_REPORT (signoff report.json of each power run)")
    sys.exit(2)


# standard-cell power is the run's power less the macros' estimate
def cell_power(label, path):
    try:
        report = json.load(open(path))
        status = report["checks"]["power"]["status"]
        figures = report["figures"]
        total, macros = (float(value["value"] if isinstance(value, dict) else value)
                         for value in (figures["power_mw"], figures["macro_power_mw"]))
    except (OSError, ValueError, KeyError, TypeError) as error:
        print(f"power_ratios: cannot read the {label} power from {path} ({error!r})")
        sys.exit(2)
    if status != "pass":
        print(f"power_ratios: the {label} power run in {path} did not pass ({status})")
        sys.exit(2)
    print(f"power_ratios: {label} {total:.3f} mW, macros {macros:.3f} mW (estimate), cells {total - macros:.3f} mW ({path})")
    return total - macros


full, quarter, idle = (cell_power(label, path) for label, path in zip(("full", "quarter", "idle"), sys.argv[1:]))
if full <= 0.0:
    print("power_ratios: full-load cell power is not positive")
    sys.exit(2)

idle_ratio = 100.0 * idle / full
quarter_ratio = 100.0 * quarter / full
passed = idle_ratio <= IDLE_MAX and quarter_ratio <= QUARTER_MAX
print(f"power_ratios idle {idle_ratio:.1f}% (at most {IDLE_MAX:.0f}%), quarter {quarter_ratio:.1f}% "
      f"(at most {QUARTER_MAX:.0f}%) of full-load cell power: {'pass' if passed else 'MISS'}")
sys.exit(0 if passed else 1)
