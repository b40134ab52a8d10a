#!/usr/bin/env python3
"""The patch step on damaged sources: every case must end as expected."""
import glob
import os
import shutil
import subprocess
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "eco_apply.py")
SOURCES = ("rtl", "tb", "model", "tests/cases")
FIRST = sorted(glob.glob(os.path.join(ROOT, "eco", "*.patch")))
TRIAL = os.path.join(ROOT, "tests", "eco", "revision1.patch")
SLAVE = "rtl/top/sw_ahb_slave.sv"


def frozen_copy(work):
    root = os.path.join(work, "root")
    for path in SOURCES:
        shutil.copytree(os.path.join(ROOT, path), os.path.join(root, path))
    return root


def run(root, patches, work):
    result = subprocess.run([sys.executable, SCRIPT, "--root", root, "--dest", os.path.join(work, "src"),
                             "--manifest", os.path.join(work, "applied.txt")] + patches,
                            stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    return result.returncode, result.stdout


def edit(root, path, change):
    name = os.path.join(root, path)
    with open(name) as stream:
        lines = stream.readlines()
    change(lines)
    with open(name, "w") as stream:
        stream.writelines(lines)


def line_of(root, path, text):
    with open(os.path.join(root, path)) as stream:
        for number, line in enumerate(stream):
            if text in line:
                return number
    raise SystemExit("%s: no line holds %r" % (path, text))


def case_clean(work):
    return run(frozen_copy(work), FIRST, work), True, "applied"


def case_chain(work):
    return run(frozen_copy(work), FIRST + [TRIAL], work), True, "revision1.patch applied"


def case_context(work):
    root = frozen_copy(work)
    number = line_of(root, SLAVE, "assign refused")
    edit(root, SLAVE, lambda lines: lines.__setitem__(number + 2, "  // changed context\n"))
    return run(root, FIRST, work), False, SLAVE + " hunk #1 does not apply"


def case_offset(work):
    root = frozen_copy(work)
    edit(root, SLAVE, lambda lines: lines.insert(0, "// one more line\n"))
    return run(root, FIRST, work), False, SLAVE + " hunk #1 applies only at line"


def case_applied_twice(work):
    root = frozen_copy(work)
    code, output = run(root, FIRST, work)
    if code != 0:
        return (code, output), False, "unexpected failure of the clean patch"
    patched = os.path.join(work, "patched")
    shutil.copytree(os.path.join(work, "src"), patched)
    return run(patched, FIRST, work), False, "does not apply exactly"


def case_order(work):
    return run(frozen_copy(work), [TRIAL] + FIRST, work), False, "revision1.patch does not apply exactly"


def case_outside(work):
    root = frozen_copy(work)
    patch = os.path.join(work, "outside.patch")
    with open(patch, "w") as stream:
        stream.write("--- a/flow/sw_cluster/config.mk\n+++ b/flow/sw_cluster/config.mk\n@@ -1 +1 @@\n-a\n+b\n")
    return run(root, FIRST + [patch], work), False, "flow/sw_cluster/config.mk is not among the sources"


CASES = [case_clean, case_chain, case_context, case_offset, case_applied_twice, case_order, case_outside]


def main():
    if not FIRST:
        print("eco apply negative: eco/ holds no patch")
        return 1
    expected = 0
    for case in CASES:
        with tempfile.TemporaryDirectory() as work:
            (code, output), passes, says = case(work)
        ok = (code == 0) == passes and says in output
        expected += ok
        first = output.strip().splitlines()
        print("%-20s %s, %s%s" % (case.__name__[5:], "passes" if code == 0 else "fails",
                                  "as expected" if ok else "NOT as expected",
                                  "" if ok else " (wanted %r)" % says))
        if not ok:
            print("\n".join("    " + line for line in first[-6:]))
    print("eco apply negative: %d of %d as expected" % (expected, len(CASES)))
    return 0 if expected == len(CASES) else 1


if __name__ == "__main__":
    sys.exit(main())
