#!/usr/bin/env python3
import os
import subprocess
import sys
import tempfile

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

STRAY_REGISTER = """module sw_cluster(clk, d, q);
  input clk;
  input d;
  output q;
  DFFHQNx1_ASAP7_75t_R \\u_spare.q$_DFF_P_  (
    .QN(q),
    .CLK(clk),
    .D(d)
  );
endmodule
"""

CASES = [
    ("empty netlist", "", "no module"),
    ("register outside every unit", STRAY_REGISTER, "u_spare.q$_DFF_P_ matches no unit"),
]


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, text, expected in CASES:
            netlist = os.path.join(work, "sw_cluster.v")
            with open(netlist, "w") as handle:
                handle.write(text)
            result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "unit_size.py"), "--netlist", netlist],
                                    capture_output=True, text=True)
            good = result.returncode != 0 and expected in result.stderr
            print(f"{name}: {'failed as expected' if good else 'NOT REJECTED'}")
            if not good:
                print(result.stdout + result.stderr)
                failures += 1
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
