import argparse
import json
import re
import sys

parser = argparse.ArgumentParser(description="the flow's final setup and hold slacks against sign-off's")
parser.add_argument("--log", required=True, help="log of the flow's final stage")
parser.add_argument("--report", required=True, help="report.json of the sign-off run")
parser.add_argument("--share", type=float, default=2.0, help="largest difference, percent of the core period")
arguments = parser.parse_args()


def fail(text):
    print(f"flow slack check fails: {text}")
    sys.exit(1)


# the last figures that the final stage printed, in ps
flow = {}
with open(arguments.log) as stream:
    for line in stream:
        match = re.match(r"^worst slack (max|min) (-?[0-9.]+)\s*$", line)
        if match:
            flow[match.group(1)] = float(match.group(2))
if set(flow) != {"max", "min"}:
    fail(f"{arguments.log} gives no worst setup and hold slack")

with open(arguments.report) as stream:
    figures = json.load(stream).get("figures", {})
missing = [name for name in ("setup_slack_ns", "hold_slack_ns", "period_core_clk_ns") if name not in figures]
if missing:
    fail(f"{arguments.report} has no {', '.join(missing)}")

period = figures["period_core_clk_ns"] * 1000.0
bound = arguments.share / 100.0 * period
failed = 0
for kind, name in (("max", "setup_slack_ns"), ("min", "hold_slack_ns")):
    signoff = figures[name] * 1000.0
    difference = flow[kind] - signoff
    verdict = "pass" if abs(difference) <= bound else "FAIL"
    failed += verdict == "FAIL"
    print(f"{verdict}  {'setup' if kind == 'max' else 'hold'}: flow {flow[kind]:.2f} ps, sign-off {signoff:.2f} ps, "
          f"difference {difference:+.2f} ps (bound {bound:.2f} ps, {arguments.share:g}% of {period:.2f} ps)")
if failed:
    fail(f"{failed} slacks differ from sign-off's by more than {arguments.share:g}% of the period")
print("flow slack check: the final setup and hold slacks lie within the bound of sign-off's")
