#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

CASES = [
    ("egress1_vector_valid", "egress1_vector_valid is x"),
    ("tile5_north_credit", "u_tile5.north_in_vector_credit is x"),
]


def run(work, plusargs):
    command = ["make", "--no-print-directory", "-f", "tools/xcheck.mk", "xcheck",
               f"XCHECK_DIR={work}", f"XCHECK_PLUSARGS={plusargs}"]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/xcheck_negative")
    arguments = parser.parse_args()
    results = []

    status, output = run(os.path.join(arguments.work, "reference"), "")
    if status != 0 or "XCHECK PASS" not in output:
        print(output)
        print("reference: the clean run fails, so the negative cases mean nothing")
        return 1

    for name, expected in CASES:
        status, output = run(os.path.join(arguments.work, name), f"+inject_x={name} +inject_edge=150")
        problems = []
        if status == 0:
            problems.append("the check passed")
        if "XCHECK FAIL" not in output:
            problems.append("no XCHECK FAIL line")
        if expected not in output:
            problems.append(f"'{expected}' not reported")
        print(f"x on {name}: {'passed' if not problems else 'failed'}")
        for line in output.splitlines():
            if line.startswith("XCHECK ERROR"):
                print(f"  {line}")
        for problem in problems:
            print(f"  {problem}")
        results.append(not problems)

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
