#!/usr/bin/env python3
import argparse
import re
import sys

from gray_bus_report import lane_number, level_arguments, level_environment, run_sta

CORE_LIMITS = (600.0, 100.0)
LANE_LIMITS = (350.0, 80.0)

CLOCK_LINE = re.compile(r"clock (\S+) (\d+) (-?[\d.]+) (\S+) (-?[\d.]+) (\S+)$")


def measure(args, environment, corner, problems):
    lines = run_sta(args, "clock_report.tcl", corner, environment, "clock_report")
    clocks = {}
    done = False
    for line in lines:
        if line.startswith("clock_error "):
            problems.append(f"{corner}: {line[len('clock_error '):]}")
        elif line.startswith("clock "):
            match = CLOCK_LINE.match(line)
            if not match:
                sys.exit(f"error: cannot parse '{line}'")
            name, count, low, low_pin, high, high_pin = match.groups()
            clocks[name] = (int(count), float(low), low_pin, float(high), high_pin)
        elif line == f"clock_report: done {corner}":
            done = True
    if not done:
        sys.exit(f"error: the {corner} session did not finish its report")
    return clocks


def main():
    parser = argparse.ArgumentParser(description="clock insertion and skew, flat across the partitions")
    level_arguments(parser)
    args = parser.parse_args()
    environment = level_environment(args)

    # clock, partition instance whose flops it must reach only, limits
    if args.top_netlist:
        groups = [("core_clk", None, CORE_LIMITS)]
        for instance in args.instances:
            groups.append((f"lane{lane_number(instance)}_clk", instance, LANE_LIMITS))
    else:
        groups = [("core_clk", None, CORE_LIMITS), ("lane_clk", None, LANE_LIMITS)]

    problems = []
    failed = False
    print(f"{'clock':12} {'partition':10} {'corner':6} {'flops':>6} {'insertion':>10} {'skew':>7} "
          f"{'limits':>11}  result  latest flop")
    for corner in args.corners:
        clocks = measure(args, environment, corner, problems)
        for clock, instance, (insertion_limit, skew_limit) in groups:
            if clock not in clocks:
                problems.append(f"{corner}: no flops measured on {clock}")
                failed = True
                continue
            count, low, low_pin, high, high_pin = clocks[clock]
            skew = high - low
            good = high <= insertion_limit and skew <= skew_limit
            if instance and not (low_pin.startswith(instance + "/") and high_pin.startswith(instance + "/")):
                problems.append(f"{corner}: {clock} reaches flops outside {instance}: {low_pin} {high_pin}")
                good = False
            failed |= not good
            limits = f"{insertion_limit:.0f}/{skew_limit:.0f}"
            print(f"{clock:12} {instance or '-':10} {corner:6} {count:6d} {high:10.1f} {skew:7.1f} "
                  f"{limits:>11}  {'ok' if good else 'MISSED':6}  {high_pin}")
    for problem in problems:
        print(f"problem: {problem}")
    failed |= bool(problems)
    print("insertion is the latest rising arrival at a flop from the clock's port, skew the spread of those arrivals (ps)")
    print("clocks: FAIL" if failed else "clocks: PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
