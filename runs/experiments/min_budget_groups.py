#!/usr/bin/env python3
"""Experiment min-budget-2 (runs/runs.rst, section Minimum input budgets).

Reads the files of min_arrival.tcl (min_CORNER_MODE.txt in the current
folder) and, from the build, the top's clock latency at each partition's
clock pin (build/mus_top/reports/final_CORNER.latency) and each partition's
mean insertion delay (build/LEVEL/reports/final_CORNER.insertion). Prints, per
level, port group, corner and mode, the earliest arrival at a partition pin
against the mean clock arrival at that partition's registers, the reference
of its port budgets. Run from the checkout, with the files in OUT_DIR:
    python3 runs/experiments/min_budget_groups.py OUT_DIR
"""
import collections
import os
import re
import sys

GROUPS = [('wr_', 'csi write'), ('fb_', 'feedback'), ('rq_', 'read request'),
          ('rd_', 'read data'), ('dr_', 'derate in'), ('ctl_', 'control and reset'),
          ('rst_n', 'control and reset'), ('scan_in', 'scan'), ('test_mode', 'scan')]


def group(port):
    for prefix, name in GROUPS:
        if port.startswith(prefix):
            return name
    sys.exit(f'no port group for {port}')


def latency_ps(corner):
    pins = {}
    pattern = sys.argv[2] if len(sys.argv) > 2 else 'build/mus_top/reports/final_{corner}.latency'
    with open(pattern.format(corner=corner)) as report:
        for line in report:
            match = re.match(r'(u_\w+)/clk \(clk\)\s+' + corner + r'\s+([0-9.]+)', line)
            if match:
                pins[match.group(1)] = float(match.group(2)) * 1000
    if not pins:
        sys.exit(f'no partition clock pin in the {corner} latency report')
    return pins


def insertion_ps(level, corner):
    with open(f'build/{level}/reports/final_{corner}.insertion') as report:
        for line in report:
            match = re.match(r'clk at \d+ registers\s+' + corner + r'\s+([0-9.]+)', line)
            if match:
                return float(match.group(1)) * 1000
    sys.exit(f'no mean insertion delay for {level} at {corner}')


def main():
    folder = sys.argv[1]
    for corner in ('fast', 'slow'):
        pins = latency_ps(corner)
        for mode in ('func', 'shift'):
            name = os.path.join(folder, f'min_{corner}_{mode}.txt')
            worst = collections.defaultdict(lambda: (float('inf'), ''))
            with open(name) as lines:
                for line in lines:
                    fields = line.split()
                    if fields[1] == 'none':
                        continue
                    instance, port = fields[0].split('/', 1)
                    level = 'correlator' if instance == 'u_corr' else 'sig_bank'
                    reference = pins[instance] + insertion_ps(level, corner)
                    key = (level, group(port))
                    worst[key] = min(worst[key], (float(fields[1]) - reference, fields[0]))
            if not worst:
                sys.exit(f'no path in {name}')
            print(corner, mode)
            for (level, name_), (budget, pin) in sorted(worst.items()):
                print(f'  {level:<10} {name_:<17} earliest {budget:7.1f} ps at {pin}')


main()
