"""Register map and testbench scripts."""

# Script operations, as tb/prach_tb.sv reads them
OP_END = 0
OP_WRITE = 1
OP_READ = 2
OP_POLL = 3
OP_WAIT_BEAT = 4
OP_WAIT_REG = 5
OP_WAIT_CLK = 6
OP_RESET = 7
OP_RESET_IN = 8
OP_TREADY = 9
OP_WAIT_CUT = 10
OP_EXPECT_DONE = 11
OP_DEADLINE = 12
OP_CHAIN = 13
OP_WAIT_PACKETS = 15
OP_OVERRUN_SUM = 16

READY_HIGH = 0
READY_TOGGLE = 1
READY_LOW = 2
READY_CUT = 3
READY_BURSTS = 4

RESET_CLK = 1
RESET_REG = 2
RESET_BOTH = 3

# Flags of OP_RESET
NO_ACCESS = 1
FROM_BEAT = 2

ID_VALUE = 0x50524143
RATIO_ONE = 0x40000000

# Name, address, access, field mask, reset value
REGISTERS = [
    ("ID", 0x000, "RO", 0xFFFFFFFF, ID_VALUE),
    ("CONTROL", 0x004, "WO", 0x00000000, 0),
    ("STATUS", 0x008, "RO", 0x0000000F, 0),
    ("FRAME_NUMBER", 0x00C, "RW", 0x00003FFF, 0),
    ("LTE_OVERRUNS", 0x010, "RO", 0x0000FFFF, 0),
    ("NR_OVERRUNS", 0x014, "RO", 0x0000FFFF, 0),
    ("LTE_OCCASIONS", 0x018, "RO", 0x0000FFFF, 0),
    ("NR_OCCASIONS", 0x01C, "RO", 0x0000FFFF, 0),
    ("REPORTS", 0x020, "RO", 0x0000FFFF, 0),
    ("LTE_ENABLE", 0x100, "RW", 0x00000001, 0),
    ("LTE_NCO_STEP", 0x104, "RW", 0xFFFFFFFF, 0),
    ("LTE_RATIO", 0x108, "RW", 0xFFFFFFFF, RATIO_ONE),
    ("LTE_SUBFRAMES", 0x10C, "RW", 0x000103FF, 0),
    ("LTE_START", 0x110, "RW", 0x0000FFFF, 0),
    ("LTE_ROOTS", 0x114, "RW", 0x0000001F, 0),
    ("LTE_WINDOW", 0x118, "RW", 0x7F03FFFF, 0),
    ("LTE_THRESHOLD", 0x11C, "RW", 0x0000FFFF, 0),
] + [("LTE_ROOT%d" % r, 0x140 + 4 * r, "RW", 0x000003FF, 0) for r in range(16)] + [
    ("NR_ENABLE", 0x200, "RW", 0x00000001, 0),
    ("NR_NCO_STEP", 0x204, "RW", 0xFFFFFFFF, 0),
    ("NR_RATIO", 0x208, "RW", 0xFFFFFFFF, RATIO_ONE),
    ("NR_SLOTS", 0x20C, "RW", 0x000003FF, 0),
    ("NR_START", 0x210, "RW", 0x0000FFFF, 0),
    ("NR_REPEAT", 0x214, "RW", 0x0007000F, 0),
    ("NR_PERIOD", 0x218, "RW", 0x0000FFFF, 0),
    ("NR_ROOTS", 0x21C, "RW", 0x0000000F, 0),
    ("NR_WINDOW", 0x220, "RW", 0x7F03FFFF, 0),
    ("NR_THRESHOLD", 0x224, "RW", 0x0000FFFF, 0),
] + [("NR_ROOT%d" % r, 0x240 + 4 * r, "RW", 0x000000FF, 0) for r in range(8)]

ADDRESS = {name: address for name, address, _access, _mask, _reset in REGISTERS}
STATUS_COMMIT_BUSY = 1
STATUS_CONFIG_VALID = 2
STATUS_TIMING_VALID = 4
STATUS_ENGINE_BUSY = 8

# Addresses with no register: gaps, the ends of the root lists and aliases
# that differ only in high address bits
UNMAPPED = [0x024, 0x028, 0x0FC, 0x120, 0x13C, 0x180, 0x1FC, 0x228, 0x23C, 0x260,
            0x300, 0x400, 0x800, 0x1100, 0x4000, 0x8000, 0x8100, 0xFFFC]

# Beats that one register transfer can take, as an upper bound for the timeline
BEATS_PER_ACCESS = 2


class Script:
    """Operations of one run, with an upper bound on the beat each one reaches."""

    def __init__(self):
        self.entries = []
        self.beat = 60

    def op(self, code, a=0, b=0, c=0, extra=0):
        self.entries.append((extra << 104) | (code << 96) | ((a & 0xFFFFFFFF) << 64)
                            | ((b & 0xFFFFFFFF) << 32) | (c & 0xFFFFFFFF))

    def write(self, name_or_address, value):
        address = ADDRESS.get(name_or_address, name_or_address)
        self.op(OP_WRITE, address, value)
        self.beat += BEATS_PER_ACCESS

    def read(self, name_or_address, expected, mask=0xFFFFFFFF):
        address = ADDRESS.get(name_or_address, name_or_address)
        self.op(OP_READ, address, expected, mask)
        self.beat += BEATS_PER_ACCESS

    def poll(self, name, expected, mask, limit=2000):
        self.op(OP_POLL, ADDRESS[name], expected, mask, extra=limit)
        self.beat += limit * 10 // 1170 + BEATS_PER_ACCESS

    def wait_beat(self, beat, strict=True, show=True):
        if strict and beat < self.beat:
            raise ValueError("script reaches beat %d after its wait for beat %d" % (self.beat, beat))
        self.op(OP_WAIT_BEAT, beat, 1 if strict else 0, extra=1 if show else 0)
        self.beat = max(self.beat, beat)

    def wait_reg(self, cycles):
        self.op(OP_WAIT_REG, cycles)
        self.beat += cycles * 10 // 32 + 1

    def deadline(self, beat):
        if self.beat >= beat:
            raise ValueError("script reaches beat %d, past its deadline %d" % (self.beat, beat))
        self.op(OP_DEADLINE, beat)

    def reset(self, which, delay=0, flags=0, extra=0):
        self.op(OP_RESET, which | (flags << 8), delay, extra)
        self.beat += 12

    def reset_in(self, which, write, name_or_address, value, offset):
        address = ADDRESS.get(name_or_address, name_or_address)
        self.op(OP_RESET_IN, address, value, (int(write) << 24) | (which << 16) | offset)
        self.beat += 12

    def ready(self, mode, parameter=0):
        self.op(OP_TREADY, mode, parameter)

    # Each wait for packets has a deadline that fails the run, and a beat by
    # which it normally ends, which the timeline goes on from

    def wait_cut(self, typical, deadline):
        self.op(OP_WAIT_CUT, deadline)
        self.beat = max(self.beat, typical)

    def expect_done(self, typical, deadline):
        self.op(OP_EXPECT_DONE, deadline)
        self.beat = max(self.beat, typical)

    def wait_packets(self, tech, count, typical, deadline):
        self.op(OP_WAIT_PACKETS, deadline, tech, count)
        self.beat = max(self.beat, typical)

    def overrun_sum(self, tech, total):
        self.op(OP_OVERRUN_SUM, 0, tech, total)

    def chain(self, on):
        self.op(OP_CHAIN, 1 if on else 0)

    def end(self):
        self.op(OP_END)

    # Register groups

    def check_reset_values(self, registers=True, status=True):
        """Every register's reset value, the unnamed bits and the unmapped addresses."""
        for name, address, access, mask, reset in REGISTERS:
            if name == "STATUS":
                # CONFIG_VALID after both resets is not specified, because the
                # replay may count the reset values as a configuration
                if status:
                    self.read(address, 0, ~STATUS_CONFIG_VALID)
                continue
            if not registers and access == "RW":
                continue
            self.read(address, reset, 0xFFFFFFFF)
        for address in UNMAPPED:
            self.read(address, 0)

    def check_readback(self, pattern):
        """Write pattern to every RW register and read back its fields."""
        for name, address, access, mask, _reset in REGISTERS:
            if access == "RW":
                self.write(address, pattern)
        for name, address, access, mask, _reset in REGISTERS:
            if access == "RW":
                self.read(address, pattern & mask)

    def configure(self, config, commit=True, frame=None, readback=True):
        """Write a configuration's shadow registers, read them back and commit."""
        values = register_values(config, frame)
        for address, value in values:
            self.write(address, value)
        if readback:
            for address, value in values:
                self.read(address, value)
        if commit:
            self.write("CONTROL", 3 if frame is not None else 1)
            self.poll("STATUS", STATUS_CONFIG_VALID, STATUS_COMMIT_BUSY | STATUS_CONFIG_VALID)

    def encode(self):
        return ["%032x" % entry for entry in self.entries]


def register_values(config, frame=None):
    """(address, value) of every shadow register for a configuration."""
    lte = config["lte"]
    nr = config["nr"]
    values = []
    if frame is not None:
        values.append((ADDRESS["FRAME_NUMBER"], (frame[0] & 0x3FF) | ((frame[1] & 0xF) << 10)))
    values += [
        (ADDRESS["LTE_ENABLE"], int(lte["enable"])),
        (ADDRESS["LTE_NCO_STEP"], lte["nco_step"]),
        (ADDRESS["LTE_RATIO"], lte["ratio"]),
        (ADDRESS["LTE_SUBFRAMES"], lte["subframes"] | (int(lte["even_frames"]) << 16)),
        (ADDRESS["LTE_START"], lte["start"]),
        (ADDRESS["LTE_ROOTS"], len(lte["roots"])),
        (ADDRESS["LTE_WINDOW"], lte["window"] | (lte["shifts"] << 24)),
        (ADDRESS["LTE_THRESHOLD"], lte["threshold"]),
    ]
    for r in range(16):
        values.append((ADDRESS["LTE_ROOT%d" % r], lte["roots"][r] if r < len(lte["roots"]) else 0))
    values += [
        (ADDRESS["NR_ENABLE"], int(nr["enable"])),
        (ADDRESS["NR_NCO_STEP"], nr["nco_step"]),
        (ADDRESS["NR_RATIO"], nr["ratio"]),
        (ADDRESS["NR_SLOTS"], nr["slots"]),
        (ADDRESS["NR_START"], nr["start"]),
        (ADDRESS["NR_REPEAT"], nr["repetitions"] | (nr["occasions"] << 16)),
        (ADDRESS["NR_PERIOD"], nr["period"]),
        (ADDRESS["NR_ROOTS"], len(nr["roots"])),
        (ADDRESS["NR_WINDOW"], nr["window"] | (nr["shifts"] << 24)),
        (ADDRESS["NR_THRESHOLD"], nr["threshold"]),
    ]
    for r in range(8):
        values.append((ADDRESS["NR_ROOT%d" % r], nr["roots"][r] if r < len(nr["roots"]) else 0))
    return values
