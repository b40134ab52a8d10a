#!/usr/bin/env python3
import json
import os
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
PATCH = os.path.join(ROOT, "scripts", "eco_patch.py")
OUT = os.path.join(ROOT, "build", "checks", "eco_patch_negative")
LIBRARY = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")
LIBERTY = [os.path.join(LIBRARY, f"asap7sc7p5t_{name}") for name in
           ("SEQ_RVT_SS_nldm_220123.lib", "SIMPLE_RVT_SS_nldm_211120.lib.gz", "INVBUF_RVT_SS_nldm_220122.lib.gz",
            "AO_RVT_SS_nldm_211120.lib.gz", "OA_RVT_SS_nldm_211120.lib.gz")]

PORTS = """  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  input hsel;
  output q0;
  output q1;
  output [1:0] data;
"""

# base: input buffers as the flow puts on every input, scan flops, one group of
# spares per corner of a 40 um square
BASE_LOGIC = """  BUFx2_ASAP7_75t_R ib_a (.A(a), .Y(a_b));
  BUFx2_ASAP7_75t_R ib_b (.A(b), .Y(b_b));
  BUFx2_ASAP7_75t_R ib_c (.A(c), .Y(c_b));
  BUFx2_ASAP7_75t_R ib_hsel (.A(hsel), .Y(hsel_b));
  XOR2xp5_ASAP7_75t_R g0 (.A(a_b), .B(b_b), .Y(n0));
  OR2x2_ASAP7_75t_R g1 (.A(b_b), .B(c_b), .Y(n1));
  SDFHx1_ASAP7_75t_R \\r0$_DFF_P_  (.CLK(clk), .D(n0), .SE(scan_en), .SI(scan_in), .QN(r0_qn));
  SDFHx1_ASAP7_75t_R \\r1$_DFF_P_  (.CLK(clk), .D(n1), .SE(scan_en), .SI(r0_qn), .QN(r1_qn));
  SDFHx1_ASAP7_75t_R \\out_data[0]$_DFF_P_  (.CLK(clk), .D(c_b), .SE(scan_en), .SI(r1_qn), .QN(d0_qn));
  SDFHx1_ASAP7_75t_R \\out_data[1]$_DFF_P_  (.CLK(clk), .D(a_b), .SE(scan_en), .SI(d0_qn), .QN(d1_qn));
  INVx1_ASAP7_75t_R o0 (.A(r0_qn), .Y(q0));
  INVx1_ASAP7_75t_R o1 (.A(r1_qn), .Y(q1));
  INVx1_ASAP7_75t_R o2 (.A(d0_qn), .Y(data[0]));
  INVx1_ASAP7_75t_R o3 (.A(d1_qn), .Y(data[1]));
"""

GROUP = [("sdf0", "SDFHx1", {"CLK": "lo", "D": "lo", "SE": "lo", "SI": "lo"}),
         ("sdf1", "SDFHx1", {"CLK": "lo", "D": "lo", "SE": "lo", "SI": "lo"}),
         ("nand", "NAND2xp5", {"A": "lo", "B": "lo"}), ("nor", "NOR2xp33", {"A": "lo", "B": "lo"}),
         ("inv0", "INVx1", {"A": "lo"}), ("inv1", "INVx1", {"A": "lo"}),
         ("ao0", "AO22x1", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
         ("ao1", "AO22x1", {"A1": "lo", "A2": "lo", "B1": "lo", "B2": "lo"}),
         ("oa0", "OA22x2", {"A1": "hi", "A2": "hi", "B1": "hi", "B2": "hi"}),
         ("buf", "BUFx2", {"A": "lo"}), ("hi", "TIEHIx1", {"H": "hi"}), ("lo", "TIELOx1", {"L": "lo"})]

# New: plain flops, a new register flag, and data selects a constant while flag is set. r0 is
# changed and built without a net equal to the base's XOR, so that the base net is the late input.
NEW_LOGIC = """  INVx1_ASAP7_75t_R g5 (.A(c), .Y(cn));
  INVx1_ASAP7_75t_R g7 (.A(a), .Y(an));
  INVx1_ASAP7_75t_R g8 (.A(b), .Y(bn));
  AND3x1_ASAP7_75t_R g9 (.A(a), .B(bn), .C(cn), .Y(t0));
  AND3x1_ASAP7_75t_R g10 (.A(an), .B(b), .C(cn), .Y(t1));
  OR2x2_ASAP7_75t_R g0 (.A(t0), .B(t1), .Y(n0));
  OR2x2_ASAP7_75t_R g1 (.A(b), .B(c), .Y(n1));
  AND2x2_ASAP7_75t_R g2 (.A(hsel), .B(n1), .Y(fd));
  DFFHQNx1_ASAP7_75t_R \\flag$_DFF_P_  (.CLK(clk), .D(fd), .QN(flag_qn));
  INVx1_ASAP7_75t_R g6 (.A(flag_qn), .Y(flag));
  OR2x2_ASAP7_75t_R g3 (.A(flag), .B(c), .Y(dd0));
  AND2x2_ASAP7_75t_R g4 (.A(flag_qn), .B(a), .Y(dd1));
  DFFHQNx1_ASAP7_75t_R \\r0$_DFF_P_  (.CLK(clk), .D(n0), .QN(r0_qn));
  DFFHQNx1_ASAP7_75t_R \\r1$_DFF_P_  (.CLK(clk), .D(n1), .QN(r1_qn));
  DFFHQNx1_ASAP7_75t_R \\out_data[0]$_DFF_P_  (.CLK(clk), .D(dd0), .QN(d0_qn));
  DFFHQNx1_ASAP7_75t_R \\out_data[1]$_DFF_P_  (.CLK(clk), .D(dd1), .QN(d1_qn));
  INVx1_ASAP7_75t_R o0 (.A(r0_qn), .Y(q0));
  INVx1_ASAP7_75t_R o1 (.A(r1_qn), .Y(q1));
  INVx1_ASAP7_75t_R o2 (.A(d0_qn), .Y(data[0]));
  INVx1_ASAP7_75t_R o3 (.A(d1_qn), .Y(data[1]));
"""

HEADER = "module top (clk, scan_en, scan_in, a, b, c, hsel, q0, q1, data);\n"


def base_case():
    wires = ["a_b", "b_b", "c_b", "hsel_b", "n0", "n1", "r0_qn", "r1_qn", "d0_qn", "d1_qn"]
    cells = []
    places = []
    for index, (x, y) in enumerate(((2000, 2000), (40000, 2000), (2000, 40000), (40000, 40000))):
        group = f"spare_g{index}"
        wires += [f"{group}_hi", f"{group}_lo"]
        for offset, (name, master, ties) in enumerate(GROUP):
            pins = ", ".join(f".{pin}({group}_{tie})" for pin, tie in ties.items())
            cells.append(f"  {master}_ASAP7_75t_R {group}_{name} ({pins});\n")
            places.append((f"{group}_{name}", f"{master}_ASAP7_75t_R", x + offset % 4 * 1080, y + offset // 4 * 270))
    netlist = HEADER + PORTS + "".join(f"  wire {wire};\n" for wire in wires) + BASE_LOGIC + "".join(cells) + \
        "endmodule\n"
    logic = [("g0", "XOR2xp5_ASAP7_75t_R", 20000, 20000), ("g1", "OR2x2_ASAP7_75t_R", 21000, 20000),
             ("r0$_DFF_P_", "SDFHx1_ASAP7_75t_R", 20000, 21000), ("r1$_DFF_P_", "SDFHx1_ASAP7_75t_R", 23000, 21000),
             ("out_data\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 20000, 22000),
             ("out_data\\[1\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 23000, 22000)]
    logic += [(f"o{index}", "INVx1_ASAP7_75t_R", 26000, 20000 + index * 270) for index in range(4)]
    logic += [(f"ib_{port}", "BUFx2_ASAP7_75t_R", 17000, 20000 + index * 270) for index, port in enumerate("a b c hsel".split())]
    components = [f"    - {name} {master} + PLACED ( {x} {y} ) N ;" for name, master, x, y in logic + places]
    ports = ["clk", "scan_en", "scan_in", "a", "b", "c", "hsel", "q0", "q1", "data[0]", "data[1]"]
    pins = [f"    - {port.replace('[', chr(92) + '[').replace(']', chr(92) + ']')} + NET {port} + PLACED ( 0 {1000 + index * 1000} ) N ;"
            for index, port in enumerate(ports)]
    layout = "\n".join(["VERSION 5.8 ;", "DESIGN top ;", "UNITS DISTANCE MICRONS 1000 ;",
                        "DIEAREA ( 0 0 ) ( 50000 50000 ) ;", f"COMPONENTS {len(components)} ;"] + components +
                       ["END COMPONENTS", f"PINS {len(pins)} ;"] + pins + ["END PINS", "END DESIGN", ""])
    return netlist, layout


def new_case():
    wires = ["n0", "n1", "cn", "an", "bn", "t0", "t1", "fd", "flag", "flag_qn", "dd0", "dd1", "r0_qn", "r1_qn",
             "d0_qn", "d1_qn"]
    return HEADER + PORTS + "".join(f"  wire {wire};\n" for wire in wires) + NEW_LOGIC + "endmodule\n"


def write(name, text):
    path = os.path.join(OUT, name)
    with open(path, "w") as handle:
        handle.write(text)
    return path


def run(extra, base="base.v", new="new.v"):
    command = [sys.executable, PATCH, "--top", "top", "--base-netlist", os.path.join(OUT, base),
               "--new-netlist", os.path.join(OUT, new), "--def", os.path.join(OUT, "base.def"),
               "--liberty"] + LIBERTY + ["--keep-tied", "out_data[1:0]", "--critical", "r0", "--critical", "flag",
                                         "--late-levels", "1", "--work", os.path.join(OUT, "work")] + extra
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def swap_kept_pins(patch):
    kept = patch["kept_ties"][0]["instance"]
    cell = next(cell for cell in patch["cells"] if cell["instance"] == kept)
    cell["pins"]["A2"], cell["pins"]["B2"] = cell["pins"]["B2"], cell["pins"]["A2"]
    return patch


def drop_reconnect(patch):
    patch["reconnect"] = [item for item in patch["reconnect"] if not item.get("instance", "").startswith("r0")]
    return patch


def late_gate(patch, register="r0", late="n0"):
    if register == "flag":
        flop = next(entry["instance"] for entry in patch["registers"] if entry["rtl_name"] == "flag")
        net = next(cell["pins"]["D"] for cell in patch["cells"] if cell["instance"] == flop)
    else:
        net = next(item["net"] for item in patch["reconnect"] if item.get("instance", "").startswith(register))
    return next(cell for cell in patch["cells"] if cell["pins"].get("Y") == net and late in cell["pins"].values())


def late_on_side(patch):
    cell = late_gate(patch)
    side = next(pin for pin, net in cell["pins"].items()
                if pin != "Y" and net != "n0" and not net.endswith(("_hi", "_lo"))
                and not net.startswith(("eco_tiehi", "eco_tielo")))
    cell["pins"][side] = "n0"
    return patch


def move_gate_input(patch):
    kept = {item["instance"] for item in patch["kept_ties"]}
    cells = [cell for cell in patch["cells"]
             if cell["kind"] in ("NAND2", "NOR2", "INV") and cell["instance"] not in kept]
    cell = cells[0]
    used = set(cell["pins"].values())
    other = next(net for entry in patch["cells"] for pin, net in entry["pins"].items()
                 if net not in used and not net.startswith("spare_") and pin not in ("Y", "QN"))
    cell["pins"]["A"] = other
    return patch


def main():
    os.makedirs(OUT, exist_ok=True)
    missing = [path for path in LIBERTY if not os.path.isfile(path)]
    if missing:
        print(f"BAD  no ASAP7 Liberty: {', '.join(missing)}")
        return 1
    base, layout = base_case()
    write("base.v", base)
    write("base.def", layout)
    write("new.v", new_case())
    results = []

    patch_path = os.path.join(OUT, "patch.json")
    status, output = run(["--out", patch_path, "--report", os.path.join(OUT, "patch.rst")])
    clean = status == 0 and "ECO PATCH PASS" in output
    print(f"{'ok  ' if clean else 'BAD '} patch of the small case: {'proved' if clean else 'failed'}")
    if not clean:
        print(output)
        return 1
    results.append(clean)
    with open(patch_path) as handle:
        text = handle.read()

    # r0 and the new flag are critical, so their latest inputs must reach them through one gate
    for register, late in (("r0", "n0"), ("flag", "n1")):
        try:
            gate = late_gate(json.loads(text), register, late)
            print(f"ok   late input of {register}: {late} through one gate, {gate['instance']} as {gate['function']}")
            results.append(True)
        except StopIteration:
            print(f"BAD  late input of {register}: {late} does not reach it through one gate")
            results.append(False)

    cases = [
        ("a kept AO22 with its tie and data pins swapped", swap_kept_pins),
        ("the reconnection of r0 left out", drop_reconnect),
        ("an input of a mapped gate moved to another net", move_gate_input),
        ("the late gate of r0 given the late net on its side pin too", late_on_side),
    ]
    for index, (name, damage) in enumerate(cases):
        try:
            bad = damage(json.loads(text))
        except (StopIteration, KeyError, IndexError) as error:
            print(f"BAD  {name}: could not damage the patch: {error!r}")
            results.append(False)
            continue
        bad_path = write(f"bad{index}.json", json.dumps(bad, indent=1))
        status, output = run(["--check-patch", bad_path, "--patched-netlist", os.path.join(OUT, f"bad{index}.v")])
        good = status == 1 and "PATCH CHECK FAIL" in output
        print(f"{'ok  ' if good else 'BAD '} {name}: expected a failure, exit {status}")
        if not good:
            print(output)
        results.append(good)

    # A later change on the first one: the patched netlist is the base, and the flag flop, a spare
    # there, is paired by the name that the first patch gives it. out_data[0] changes again.
    write("new2.v", new_case().replace("OR2x2_ASAP7_75t_R g3 (.A(flag), .B(c), .Y(dd0));",
                                       "AND2x2_ASAP7_75t_R g3 (.A(flag_qn), .B(c), .Y(dd0));"))
    first_patched = os.path.join(OUT, "patched.v")
    os.replace(first_patched, os.path.join(OUT, "first.v"))
    second = os.path.join(OUT, "second")
    os.makedirs(second, exist_ok=True)
    status, output = run(["--base-patch", patch_path, "--out", os.path.join(second, "patch.json")],
                         base="first.v", new="new2.v")
    good = status == 0 and "ECO PATCH PASS" in output and "0 new registers" in output and \
        "changed endpoints: 1 " in output
    print(f"{'ok  ' if good else 'BAD '} a second change on the first, the flag flop paired by name: "
          f"{'proved, one endpoint changed, no new register' if good else 'failed'}")
    if not good:
        print(output)
    results.append(good)
    bad = json.loads(text)
    bad["registers"][0]["instance"] = "spare_g9_sdf0"
    bad_path = write("bad_base_patch.json", json.dumps(bad, indent=1))
    status, output = run(["--base-patch", bad_path, "--out", os.path.join(second, "bad.json")],
                         base="first.v", new="new2.v")
    good = status == 1 and "is not in the base netlist" in output
    print(f"{'ok  ' if good else 'BAD '} an earlier patch that names a flop the base lacks: expected a failure, "
          f"exit {status}")
    if not good:
        print(output)
    results.append(good)

    print(f"{results.count(True)} of {len(results)} cases as expected")
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
