import re
from collections import deque
from pathlib import Path


def package_depth():
    # the buffer depth is the RTL's, so that the cases follow the package
    package = Path(__file__).resolve().parent.parent / "rtl" / "common" / "sw_pkg.sv"
    match = re.search(r"localparam int INPUT_DEPTH = (\d+);", package.read_text())
    if match is None:
        raise SystemExit(f"no INPUT_DEPTH in {package}")
    return int(match.group(1))


INPUT_DEPTH = package_depth()
LOCAL_DEPTH = 8
SKID_DEPTH = 2
TILES = 8
CHANNELS = 4
START_LIMIT = 15

VECTOR = 0
SCALAR = 1
NETWORKS = (VECTOR, SCALAR)
NETWORK_NAME = {VECTOR: "v", SCALAR: "s"}

NORTH, EAST, SOUTH, WEST, LOCAL = range(5)
PORTS = (NORTH, EAST, SOUTH, WEST, LOCAL)
OPPOSITE = {NORTH: SOUTH, SOUTH: NORTH, EAST: WEST, WEST: EAST}


def route_code(port):
    return port + 1


# ring order along the floorplan, (column, row) with row 0 the south row
POSITION = [(0, 0), (1, 0), (2, 0), (3, 0), (3, 1), (2, 1), (1, 1), (0, 1)]
TILE_AT = {position: tile for tile, position in enumerate(POSITION)}

# register indices
REG_VECTOR_ROUTE = 0x00
REG_SCALAR_ROUTE = 0x08
REG_WRITE_PROGRAM = 0x10
REG_READ_PROGRAM = 0x18
REG_CONTROL = 0x20
REG_BUDGET = 0x21
REG_COMMAND = 0x22
REG_STATUS = 0x23

PROGRAM_FIELDS = ("base", "offset", "stride0", "stride1", "stride2", "count0", "count1", "count2")

CONTROL_WRITE_RUN = 1 << 0
CONTROL_READ_RUN = 1 << 1
CONTROL_FILL_ENABLE = 1 << 2
CONTROL_TOKEN_ENABLE = 1 << 3
CONTROL_READ_ON_START = 1 << 4

COMMAND_START = 1 << 0
COMMAND_CLEAR = 1 << 1

OKAY = 0
ERROR = 1


def register_address(tile, index):
    return (tile << 8) | (index << 2)


def decode_error(haddr, write, hsize=2):
    """The slave answers ERROR at once, without the ring."""
    if hsize != 2 or haddr & 3:
        return True
    index = (haddr >> 2) & 0x3F
    return not mapped(index) or (write and index == REG_STATUS)


def mapped(index):
    if REG_VECTOR_ROUTE <= index <= REG_VECTOR_ROUTE + 4:
        return True
    if REG_SCALAR_ROUTE <= index <= REG_SCALAR_ROUTE + 4:
        return True
    return REG_WRITE_PROGRAM <= index <= REG_STATUS


# cycle rules, in clock edges between events seen at the ports

INGRESS_TO_INPUT_BUFFER = 2
OUTPUT_TO_EGRESS_TRANSFER = 3
READ_ISSUE_TO_LOCAL_INPUT = 3
WRITE_BUFFER_TO_ISSUE = 1
START_QUEUE_TO_COUNT = 1
COUNT_TO_READ_ISSUE = 1

AHB_OKAY_WAITS = 10
AHB_DECODE_ERROR_WAITS = 1
AHB_TILE_ERROR_WAITS = 11


def route_latency(tiles):
    """Ingress accept edge to egress transfer edge through a route of unbuffered tiles."""
    return INGRESS_TO_INPUT_BUFFER + 1 + 2 * (tiles - 1) + OUTPUT_TO_EGRESS_TRANSFER


def write_issue_delay():
    """Ingress accept edge to the write issue edge in the tile of that channel."""
    return INGRESS_TO_INPUT_BUFFER + 1 + 1 + WRITE_BUFFER_TO_ISSUE


def read_to_egress(tiles_below=0):
    """Read issue edge to egress transfer edge, for a read leaving south through tiles_below more tiles."""
    return READ_ISSUE_TO_LOCAL_INPUT + 1 + 2 * tiles_below + OUTPUT_TO_EGRESS_TRANSFER


def start_to_read_issue():
    """Scalar ingress accept edge of a start token to the read issue edge it allows."""
    return INGRESS_TO_INPUT_BUFFER + 1 + 1 + START_QUEUE_TO_COUNT + COUNT_TO_READ_ISSUE


def egress_capacity(input_depth=INPUT_DEPTH):
    """Words an egress adapter holds while its ready is low: the buffer, the skid and the pin register."""
    return input_depth + 2


def ingress_capacity(input_depth=INPUT_DEPTH):
    """Words an ingress port takes while its tile forwards none: the skid buffer and the tile's south input."""
    return SKID_DEPTH + input_depth


def ring_capture(accept_edge, tile):
    return accept_edge + 2 + tile


# reset pipelines: rst_n passes two synchronizer flops, the top register and
# the tile register; hresetn enters at the top register
RST_N_TO_TOP = 2
HRESETN_TO_TOP = 0


def adapter_reset_edges(pin, assert_edge, release_edge):
    """First and last edge at which the edge adapters and tiles are in fabric reset.

    assert_edge is the first edge that samples the pin asserted, release_edge the
    first that samples it released."""
    top = RST_N_TO_TOP if pin == "rst_n" else HRESETN_TO_TOP
    return assert_edge + top + 2, release_edge + top + 1


def tile_in_fabric_reset(edge, pin, assert_edge, release_edge):
    first, last = adapter_reset_edges(pin, assert_edge, release_edge)
    return first <= edge <= last


def pattern(network, stream, index):
    """Word number index of a generated stream. The bench computes the same words.

    The top byte and the low 24 bits are one-to-one in stream and index, so no two words
    of a case are equal, and the mixing makes every data bit take both values."""
    top = (stream * 0x3B + (0x91 if network == SCALAR else 0x17)) & 0xFF
    low = (index * 0x9E3779) & 0xFFFFFF
    first = (top << 24) | low
    if network == SCALAR:
        return first
    second = (index * 0x9E3779B1 + stream * 0x85EBCA6B) & 0xFFFFFFFF
    third = ((second ^ (second >> 15)) * 0x2C1B3C6D) & 0xFFFFFFFF
    fourth = ((third ^ (third >> 12)) * 0x297A2D39) & 0xFFFFFFFF
    return (first << 96) | (second << 64) | (third << 32) | fourth


class Program:
    def __init__(self, base=0, offset=0, stride0=0, stride1=0, stride2=0, count0=0, count1=0, count2=0):
        self.fields = dict(base=base, offset=offset, stride0=stride0, stride1=stride1, stride2=stride2,
                           count0=count0, count1=count1, count2=count2)

    def __getitem__(self, name):
        return self.fields[name]

    def length(self):
        return (self["count0"] + 1) * (self["count1"] + 1) * (self["count2"] + 1)

    def addresses(self, pass_index):
        base = self["base"]
        if pass_index % 2:
            base = (base + self["offset"]) & 0x3FF
        result = []
        for k in range(self["count2"] + 1):
            for j in range(self["count1"] + 1):
                for i in range(self["count0"] + 1):
                    result.append((base + i * self["stride0"] + j * self["stride1"] + k * self["stride2"]) & 0x3FF)
        return result

    @staticmethod
    def from_registers(values):
        return Program(*[value & 0x3FF for value in values])

    def registers(self):
        return [self.fields[name] & 0x3FF for name in PROGRAM_FIELDS]


def bank(address):
    return (address >> 8) & 3


class ModelError(Exception):
    pass


class Tile:
    def __init__(self, number, input_depth):
        self.number = number
        self.input_depth = input_depth
        self.memory = {}
        self.config_reset()

    def config_reset(self):
        self.routes = {VECTOR: [0] * 5, SCALAR: [0] * 5}
        self.program_registers = {0: [0] * 8, 1: [0] * 8}
        self.control = 0
        self.budget = 0
        self.fabric_reset()

    def fabric_reset(self):
        self.inputs = {net: [deque() for _ in PORTS] for net in NETWORKS}
        self.write_buffer = deque()
        self.start_queue = deque()
        self.edge_credits = {net: [self.input_depth] * 4 for net in NETWORKS}
        self.fill = 0
        self.write_passes = 0
        self.read_passes = 0
        self.write_position = 0
        self.read_position = 0
        self.pending = 0
        self.token = None

    def clear(self, pending=0):
        """New region: buffers, the start queue and a waiting token stay."""
        self.fill = 0
        self.write_passes = 0
        self.read_passes = 0
        self.write_position = 0
        self.read_position = 0
        self.pending = pending

    def capacity(self, net, port):
        if port == LOCAL and net == VECTOR:
            return LOCAL_DEPTH
        return self.input_depth

    def room(self, net, port):
        return len(self.inputs[net][port]) < self.capacity(net, port)

    def flag(self, bit):
        return bool(self.control & bit)

    def write_program(self):
        return Program.from_registers(self.program_registers[0])

    def read_program(self):
        return Program.from_registers(self.program_registers[1])

    def write_budget(self):
        return self.budget & 0xFFFF

    def read_budget(self):
        return (self.budget >> 16) & 0xFFFF

    def write_done(self):
        return self.write_budget() != 0 and self.write_passes >= self.write_budget()

    def read_done(self):
        return self.read_budget() != 0 and self.read_passes >= self.read_budget()

    def status(self):
        value = self.fill & 3
        value |= (self.pending & 0xF) << 4
        value |= int(self.write_done()) << 8
        value |= int(self.read_done()) << 9
        value |= (self.number & 7) << 12
        value |= (self.read_passes & 0xFF) << 16
        value |= (self.write_passes & 0xFF) << 24
        return value

    def read_register(self, index):
        if REG_VECTOR_ROUTE <= index <= REG_VECTOR_ROUTE + 4:
            return self.routes[VECTOR][index - REG_VECTOR_ROUTE]
        if REG_SCALAR_ROUTE <= index <= REG_SCALAR_ROUTE + 4:
            return self.routes[SCALAR][index - REG_SCALAR_ROUTE]
        if REG_WRITE_PROGRAM <= index < REG_WRITE_PROGRAM + 8:
            return self.program_registers[0][index - REG_WRITE_PROGRAM]
        if REG_READ_PROGRAM <= index < REG_READ_PROGRAM + 8:
            return self.program_registers[1][index - REG_READ_PROGRAM]
        if index == REG_CONTROL:
            return self.control
        if index == REG_BUDGET:
            return self.budget
        if index == REG_COMMAND:
            return 0
        if index == REG_STATUS:
            return self.status()
        raise ModelError("unmapped index %#x" % index)

    def write_register(self, index, value, in_reset=False):
        """Returns False when the tile drops the command and flags the ring word."""
        if REG_VECTOR_ROUTE <= index <= REG_VECTOR_ROUTE + 4:
            self.routes[VECTOR][index - REG_VECTOR_ROUTE] = value & 7
        elif REG_SCALAR_ROUTE <= index <= REG_SCALAR_ROUTE + 4:
            self.routes[SCALAR][index - REG_SCALAR_ROUTE] = value & 7
        elif REG_WRITE_PROGRAM <= index < REG_WRITE_PROGRAM + 8:
            self.program_registers[0][index - REG_WRITE_PROGRAM] = value & 0x3FF
        elif REG_READ_PROGRAM <= index < REG_READ_PROGRAM + 8:
            self.program_registers[1][index - REG_READ_PROGRAM] = value & 0x3FF
        elif index == REG_CONTROL:
            self.control = value & 0x1F
            if not self.flag(CONTROL_FILL_ENABLE):
                self.fill = 0
            if not self.flag(CONTROL_TOKEN_ENABLE):
                self.token = None
        elif index == REG_BUDGET:
            self.budget = value & 0xFFFFFFFF
        elif index == REG_COMMAND:
            # the two bits act on their own, and either one refused makes the whole write ERROR
            accepted = True
            started = False
            if value & COMMAND_START:
                if in_reset:
                    accepted = False
                else:
                    started = True
                    self.pending = min(START_LIMIT, self.pending + 1)
            if value & COMMAND_CLEAR:
                if self.flag(CONTROL_WRITE_RUN) or self.flag(CONTROL_READ_RUN):
                    accepted = False
                else:
                    self.clear(int(started))
            return accepted
        else:
            raise ModelError("write to index %#x" % index)
        return True


class Cluster:
    def __init__(self, input_depth=INPUT_DEPTH):
        self.input_depth = input_depth
        self.tiles = [Tile(number, input_depth) for number in range(TILES)]
        self.ingress = {net: [deque() for _ in range(CHANNELS)] for net in NETWORKS}
        self.egress = {net: [[] for _ in range(CHANNELS)] for net in NETWORKS}
        self.held = {net: [None] * CHANNELS for net in NETWORKS}
        self.taken = {net: [0] * CHANNELS for net in NETWORKS}

    # topology

    def neighbor(self, tile, port):
        column, row = POSITION[tile]
        if port == NORTH:
            target = (column, row + 1)
        elif port == SOUTH:
            if row == 0:
                return ("egress", column)
            target = (column, row - 1)
        elif port == EAST:
            target = (column + 1, row)
        else:
            target = (column - 1, row)
        if target in TILE_AT:
            return ("tile", TILE_AT[target])
        return ("edge", None)

    # AHB

    def ahb(self, haddr, write, wdata=0, hsize=2, fabric_reset_tiles=()):
        """One transfer as the slave answers it: (response, read data)."""
        if decode_error(haddr, write, hsize):
            return ERROR, 0
        tile = (haddr >> 8) & 7
        index = (haddr >> 2) & 0x3F
        if write:
            self.settle()
            accepted = self.tiles[tile].write_register(index, wdata, tile in fabric_reset_tiles)
            self.settle()
            return (OKAY if accepted else ERROR), 0
        self.settle()
        return OKAY, self.tiles[tile].read_register(index)

    # resets

    def fabric_reset(self):
        for tile in self.tiles:
            tile.fabric_reset()
        for net in NETWORKS:
            for channel in range(CHANNELS):
                self.ingress[net][channel].clear()
                if self.held[net][channel] is not None:
                    self.held[net][channel].clear()

    def config_reset(self):
        for tile in self.tiles:
            tile.config_reset()
        self.fabric_reset()

    # traffic

    def send(self, net, channel, words):
        self.ingress[net][channel].extend(words)

    def hold(self, net, channel, ready):
        """Egress ready held low, or released; held words wait in the egress adapter."""
        held = self.held[net][channel]
        if not ready and held is None:
            self.held[net][channel] = deque()
        elif ready and held is not None:
            self.egress[net][channel].extend(held)
            self.held[net][channel] = None

    def accepted(self, net, channel):
        """Words taken at an ingress port so far, the skid buffer's included."""
        return self.taken[net][channel] + min(SKID_DEPTH, len(self.ingress[net][channel]))

    def take_egress(self):
        self.settle()
        result = {net: [list(words) for words in self.egress[net]] for net in NETWORKS}
        for net in NETWORKS:
            for words in self.egress[net]:
                words.clear()
        return result

    def _destination_room(self, tile, net, port):
        owner = self.tiles[tile]
        if port == LOCAL:
            queue = owner.write_buffer if net == VECTOR else owner.start_queue
            return len(queue) < self.input_depth
        kind, where = self.neighbor(tile, port)
        if kind == "tile":
            return self.tiles[where].room(net, OPPOSITE[port])
        if kind == "egress":
            held = self.held[net][where]
            return held is None or len(held) < egress_capacity(self.input_depth)
        return owner.edge_credits[net][port] > 0

    def _deliver(self, tile, net, port, word):
        owner = self.tiles[tile]
        if port == LOCAL:
            (owner.write_buffer if net == VECTOR else owner.start_queue).append(word)
            return
        kind, where = self.neighbor(tile, port)
        if kind == "tile":
            self.tiles[where].inputs[net][OPPOSITE[port]].append(word)
        elif kind == "egress":
            held = self.held[net][where]
            (self.egress[net][where] if held is None else held).append(word)
        else:
            owner.edge_credits[net][port] -= 1

    def _step_ingress(self):
        progress = False
        for net in NETWORKS:
            for channel in range(CHANNELS):
                pending = self.ingress[net][channel]
                tile = self.tiles[channel]
                while pending and tile.room(net, SOUTH):
                    tile.inputs[net][SOUTH].append(pending.popleft())
                    self.taken[net][channel] += 1
                    progress = True
        return progress

    def _step_switches(self):
        progress = False
        for tile in self.tiles:
            for net in NETWORKS:
                for port in PORTS:
                    queue = tile.inputs[net][port]
                    outputs = [out for out in PORTS if tile.routes[net][out] == route_code(port)]
                    if not outputs:
                        continue
                    while queue and all(self._destination_room(tile.number, net, out) for out in outputs):
                        word = queue.popleft()
                        for out in outputs:
                            self._deliver(tile.number, net, out, word)
                        progress = True
        return progress

    def _step_starts(self):
        progress = False
        for tile in self.tiles:
            while tile.start_queue and tile.pending < START_LIMIT:
                tile.start_queue.popleft()
                tile.pending += 1
                progress = True
            if tile.token is not None and tile.room(SCALAR, LOCAL):
                tile.inputs[SCALAR][LOCAL].append(tile.token)
                tile.token = None
                progress = True
        return progress

    def _write_may_issue(self, tile):
        if not tile.flag(CONTROL_WRITE_RUN) or not tile.write_buffer:
            return False
        if tile.write_position == 0:
            if tile.write_done():
                return False
            if tile.flag(CONTROL_FILL_ENABLE) and tile.fill >= 2:
                return False
            if tile.token is not None:
                return False
        return True

    def _step_writes(self):
        progress = False
        for tile in self.tiles:
            program = tile.write_program()
            while self._write_may_issue(tile):
                addresses = program.addresses(tile.write_passes)
                address = addresses[tile.write_position]
                tile.memory[address] = tile.write_buffer.popleft()
                tile.write_position += 1
                progress = True
                if tile.write_position == len(addresses):
                    tile.write_position = 0
                    tile.write_passes = (tile.write_passes + 1) & 0xFFFF
                    if tile.flag(CONTROL_FILL_ENABLE):
                        tile.fill += 1
                    if tile.flag(CONTROL_TOKEN_ENABLE):
                        tile.token = (tile.write_passes << 16) | tile.number
                        if tile.room(SCALAR, LOCAL):
                            tile.inputs[SCALAR][LOCAL].append(tile.token)
                            tile.token = None
        return progress

    def _read_may_issue(self, tile):
        if not tile.flag(CONTROL_READ_RUN) or not tile.room(VECTOR, LOCAL):
            return False
        if tile.read_position == 0:
            if tile.read_done():
                return False
            if tile.flag(CONTROL_FILL_ENABLE) and tile.fill <= 0:
                return False
            if tile.flag(CONTROL_READ_ON_START) and tile.pending <= 0:
                return False
        return True

    def _step_reads(self, quiet):
        progress = False
        for tile in self.tiles:
            fill_enable = tile.flag(CONTROL_FILL_ENABLE)
            if not fill_enable and not quiet:
                continue
            program = tile.read_program()
            while self._read_may_issue(tile):
                if tile.read_position == 0 and tile.flag(CONTROL_READ_ON_START):
                    tile.pending -= 1
                addresses = program.addresses(tile.read_passes)
                address = addresses[tile.read_position]
                if fill_enable:
                    concurrent = tile.write_program().addresses(tile.read_passes + 1)
                    if address in concurrent:
                        raise ModelError("tile %d read pass %d meets the next write pass at %#x"
                                         % (tile.number, tile.read_passes, address))
                elif tile.write_position != 0:
                    raise ModelError("tile %d reads while a write pass is open" % tile.number)
                if address not in tile.memory:
                    raise ModelError("tile %d reads unwritten address %#x" % (tile.number, address))
                tile.inputs[VECTOR][LOCAL].append(tile.memory[address])
                tile.read_position += 1
                progress = True
                if tile.read_position == len(addresses):
                    tile.read_position = 0
                    tile.read_passes = (tile.read_passes + 1) & 0xFFFF
                    if fill_enable and tile.fill > 0:
                        tile.fill -= 1
        return progress

    def settle(self):
        while True:
            progress = self._step_ingress()
            progress |= self._step_switches()
            progress |= self._step_starts()
            progress |= self._step_writes()
            progress |= self._step_reads(quiet=False)
            if not progress:
                # reads without the fill count go last, after the writes have settled
                if not self._step_reads(quiet=True):
                    return


def buffer_schedule(accept_edges, write_program, read_program, passes, fill_enable=True, start_edges=None):
    """Issue edges of one tile's write and read programs fed from its own ingress channel.

    The egress and the local input are taken as never full. Returns the write and read
    issue edges in order."""
    write_ready = [edge + write_issue_delay() for edge in accept_edges]
    writes = []
    reads = []
    fill = 0
    write_index = 0
    write_pass = 0
    write_position = 0
    read_pass = 0
    read_position = 0
    pending = 0
    starts = deque(sorted(start_edges or []))
    candidates = write_ready + [edge + start_to_read_issue() - 1 for edge in starts]
    edge = min(candidates) if candidates else 0
    while read_pass < passes:
        if edge > 100000:
            raise ModelError("schedule does not finish")
        write_bank = None
        fill_change = 0
        write_addresses = write_program.addresses(write_pass)
        if write_index < len(write_ready) and write_ready[write_index] <= edge:
            allowed = write_position > 0 or not fill_enable or fill < 2
            if allowed:
                address = write_addresses[write_position]
                write_bank = bank(address)
                writes.append(edge)
                write_index += 1
                write_position += 1
                if write_position == len(write_addresses):
                    write_position = 0
                    write_pass += 1
                    if fill_enable:
                        fill_change += 1
        while starts and starts[0] + start_to_read_issue() - COUNT_TO_READ_ISSUE <= edge - 1:
            starts.popleft()
            pending += 1
        read_addresses = read_program.addresses(read_pass)
        allowed = read_position > 0 or ((not fill_enable or fill > 0) and (start_edges is None or pending > 0))
        if allowed and bank(read_addresses[read_position]) != write_bank:
            if read_position == 0 and start_edges is not None:
                pending -= 1
            reads.append(edge)
            read_position += 1
            if read_position == len(read_addresses):
                read_position = 0
                read_pass += 1
                if fill_enable:
                    fill_change -= 1
        fill += fill_change
        edge += 1
    return writes, reads
