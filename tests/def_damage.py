import os
import re
import subprocess
import sys

ROOT = os.path.normpath(os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import FEEDTHROUGH, Netlist, read_def  # noqa: E402


class Damage:
    def __init__(self, path):
        self.path = path
        with open(path) as handle:
            self.text = handle.read()
        self.layout = read_def(path)
        self.netlist = Netlist(self.layout)

    def write(self, path):
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(self.text)
        return path

    # components and pins

    def place(self, name, x=None, y=None, orient=None):
        pattern = re.compile(r"(\n\s*- " + re.escape(name) + r" \S+ .*?\+ (?:PLACED|FIXED) \( )(-?\d+) (-?\d+)( \) )(\w+)")
        match = pattern.search(self.text)
        if not match:
            raise RuntimeError(f"component {name} not found in {self.path}")
        new_x = match.group(2) if x is None else str(x)
        new_y = match.group(3) if y is None else str(y)
        new_orient = match.group(5) if orient is None else orient
        self.text = (self.text[:match.start()] + match.group(1) + f"{new_x} {new_y}" + match.group(4)
                     + new_orient + self.text[match.end():])

    def move_pin(self, name, x, y):
        start = self.text.index(f"\n    - {name} + NET ")
        end = self.text.index(";", start)
        statement = re.sub(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \)", rf"+ \1 ( {x} {y} )", self.text[start:end])
        self.text = self.text[:start] + statement + self.text[end:]

    def shift_blocks(self, names, dx):
        for name in names:
            entry = self.layout.components[name]
            self.place(name, x=entry["x"] + dx)

    def rename_master(self, name, master):
        pattern = re.compile(r"(\n\s*- " + re.escape(name) + r" )(\S+)")
        self.text = pattern.sub(lambda match: match.group(1) + master, self.text, count=1)

    # nets

    def net_span(self, net):
        section = self.text.index("\nNETS ")
        match = re.compile(r"\n\s*- " + re.escape(net) + r"[ \n]").search(self.text, section)
        if not match:
            raise RuntimeError(f"net {net} not found in {self.path}")
        return match.start(), self.text.index(";", match.end())

    def move_connection(self, instance, pin, source, target):
        start, end = self.net_span(source)
        statement = self.text[start:end]
        connection = re.compile(r"\( " + re.escape(instance) + " " + re.escape(pin) + r" \)\s*")
        statement, count = connection.subn("", statement, count=1)
        if not count:
            raise RuntimeError(f"{instance}/{pin} is not on net {source}")
        self.text = self.text[:start] + statement + self.text[end:]
        start, end = self.net_span(target)
        head = re.compile(r"\n\s*- " + re.escape(target) + r"[ \n]").match(self.text, start)
        self.text = (self.text[:head.end()] + f"( {instance} {pin} ) " + self.text[head.end():])
        self.netlist.net_of[(instance, pin)] = target

    def chain(self, bit):
        net = self.layout.pins[f"scan_in[{bit}]"]["net"]
        flops, _ = self.netlist.trace(net, 100000)
        return flops

    def exit_connection(self, net, port):
        # the connection on the net that carries the chain on to its scan_out port
        for instance, pin in self.layout.nets[net]:
            if instance == "PIN" and pin == port:
                return instance, pin
            if instance in self.layout.components and pin == "A" \
                    and FEEDTHROUGH.match(self.layout.components[instance]["master"]):
                output = self.netlist.net_of.get((instance, "Y"))
                if output and self.netlist.loads(output) == [("PIN", port)]:
                    return instance, pin
        raise RuntimeError(f"no path from {net} to {port}")

    def lengthen_chain(self, bit, donor, length):
        # moves the head of chain donor onto the tail of chain bit
        chain = self.chain(bit)
        extra = self.chain(donor)
        count = length - len(chain)
        if count <= 0 or count >= len(extra):
            raise RuntimeError(f"chain {bit} holds {len(chain)} flops, {len(extra)} in chain {donor}")
        net_of = self.netlist.net_of
        tail = net_of[(chain[-1], "QN")]
        exit_instance, exit_pin = self.exit_connection(tail, f"scan_out[{bit}]")
        donor_head = net_of[(extra[0], "SI")]
        joint = net_of[(extra[count - 1], "QN")]
        self.move_connection(exit_instance, exit_pin, tail, joint)
        self.move_connection(extra[count], "SI", joint, donor_head)
        self.move_connection(extra[0], "SI", donor_head, tail)
        return len(chain) + count

    def route_chain_through_tile(self, bit, tile, tile_bit):
        # splices chain tile_bit of a tile into the middle of a top chain
        chain = self.chain(bit)
        net_of = self.netlist.net_of
        middle = len(chain) // 2
        split = net_of[(chain[middle - 1], "QN")]
        tile_in = net_of[(tile, f"scan_in[{tile_bit}]")]
        tile_out = net_of[(tile, f"scan_out[{tile_bit}]")]
        exit_instance, exit_pin = self.exit_connection(tile_out, f"scan_out[{16 * int(tile[-1]) + tile_bit}]")
        self.move_connection(tile, f"scan_in[{tile_bit}]", tile_in, split)
        self.move_connection(chain[middle], "SI", split, tile_out)
        self.move_connection(exit_instance, exit_pin, tile_out, tile_in)


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    failed = sorted({line[6:24].strip() for line in result.stdout.splitlines() if line.startswith("FAIL")})
    return result.returncode, failed, result.stdout + result.stderr


def judge(name, command, expected):
    returncode, failed, output = run(command)
    if expected is None:
        good = returncode == 0 and not failed
        outcome = "passes" if returncode == 0 else f"fails ({', '.join(failed) or 'exit ' + str(returncode)})"
        print(f"{'ok  ' if good else 'BAD '} {name}: clean copy {outcome}", flush=True)
    else:
        good = returncode == 1 and expected in failed
        outcome = f"fails on {', '.join(failed)}" if failed else f"exit {returncode}, no rule fails"
        print(f"{'ok  ' if good else 'BAD '} {name}: expected {expected} to fail, {outcome}", flush=True)
    if not good:
        print(output, flush=True)
    return good
