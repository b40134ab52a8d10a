#!/usr/bin/env python3
import argparse
import os
import subprocess
import sys

# Each case adds constraints after the cluster's own, in func mode at the slow
# corner. The clock is made again at 600 ps with its uncertainty, because a new
# clock of the same name drops the old one's settings. The egress valid outputs
# get 900 ps of output delay in place of 400.
CASES = {
    "cut_period": {
        "sdc": ("create_clock -name clk -period 600 [get_ports clk]\n"
                "set_clock_uncertainty -setup 30 [get_clocks clk]\n"
                "set_clock_uncertainty -hold 8 [get_clocks clk]\n"
                "set_propagated_clock [get_clocks clk]\n"),
        "expect": ["setup slack -", "on ring hop", "on tile to adapter"],
    },
    "output_delay": {
        "sdc": "set_output_delay {*}[at_mean_arrival clk] -max 900 [get_ports {egress*_valid}]\n",
        "expect": ["setup slack -", "egress"],
    },
}


def run(work, options):
    command = ["make", "--no-print-directory", "-f", "tools/flat_timing.mk", "flat-timing",
               f"FLAT_TIMING_DIR={work}", f"FLAT_TIMING_OPTIONS={options}"]
    result = subprocess.run(command, capture_output=True, text=True)
    output = result.stdout + result.stderr
    failures = [line for line in output.splitlines() if line.startswith("FAIL: ")]
    return result.returncode, output, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", default="build/flat_timing_negative")
    parser.add_argument("--options", default="", help="more options of the flat timing script")
    arguments = parser.parse_args()
    work = os.path.abspath(arguments.work)
    os.makedirs(work, exist_ok=True)
    results = []

    # The cases only tighten setup, so the unchanged run must have no setup
    # failure. Its other failures are shown and set aside.
    status, output, reference = run(os.path.join(work, "reference"), f"--modes func --corners slow {arguments.options}")
    if "FLAT TIMING" not in output or any("setup slack" in line for line in reference):
        print("\n".join(reference) or output)
        print("reference: func at the slow corner has setup failures or did not run, so the cases mean nothing")
        return 1
    print(f"reference: {'passed' if status == 0 else 'failed'} with {len(reference)} failures of its own")
    for line in reference:
        print(f"  {line}")

    for name, case in CASES.items():
        sdc = os.path.join(work, f"{name}.sdc")
        with open(sdc, "w") as handle:
            handle.write(case["sdc"])
        status, output, failures = run(os.path.join(work, name),
                                       f"--modes func --corners slow --extra-sdc {sdc} {arguments.options}")
        added = [line for line in failures if line not in reference]
        missing = [word for word in case["expect"] if not any(word in line for line in added)]
        passed = status != 0 and "FLAT TIMING FAIL" in output and not missing
        print(f"{name}: {'passed' if passed else 'failed'}, {len(added)} failures more than the reference")
        for line in added[:4]:
            print(f"  {line}")
        if len(added) > 4:
            print(f"  and {len(added) - 4} more")
        if status == 0:
            print("  the check passed")
        for word in missing:
            print(f"  '{word}' not among the added failures")
        results.append(passed)

    print(f"{sum(results)} passed, {len(results) - sum(results)} failed")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
