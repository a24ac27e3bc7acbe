from dataclasses import dataclass, field

ID_VALUE = 0x50525354
WINDOW_MAX = 512
LOOP_DELAY_MAX = 1535
GAIN_UNITY = 0x8000
LANES = 4

FEEDBACK_BASE = 0x1000
FEEDBACK_WORDS = 512
REFERENCE_BASE = 0x1800
REFERENCE_WORDS = 128

OP_CONFIG = 0
OP_COMMIT = 1
OP_RELEASE = 2
OP_CLEAR = 3
OP_READ = 4


@dataclass(frozen=True)
class Field:
    name: str
    low: int
    width: int
    reset: int = 0

    @property
    def mask(self):
        return ((1 << self.width) - 1) << self.low


@dataclass(frozen=True)
class Register:
    address: int
    name: str
    access: str
    fields: tuple = field(default_factory=tuple)
    core: bool = False

    @property
    def reset(self):
        value = 0
        for item in self.fields:
            value |= item.reset << item.low
        return value

    @property
    def mask(self):
        value = 0
        for item in self.fields:
            value |= item.mask
        return value


def _lane_registers(lane):
    base = 0x100 + 0x20 * lane
    return [
        Register(base + 0x00, f"FCW_{lane}", "RW", (Field("fcw", 0, 32),)),
        Register(base + 0x04, f"PHASE_{lane}", "RW", (Field("phase", 0, 32),)),
        Register(base + 0x08, f"DELAY_{lane}", "RW", (Field("delay", 0, 24),)),
        Register(base + 0x0C, f"GAIN_{lane}", "RW", (Field("gain", 0, 16, GAIN_UNITY),)),
        Register(base + 0x10, f"LOOP_PHASE_{lane}", "RO", (Field("phase", 0, 32),), core=True),
        Register(base + 0x14, f"LOOP_DELAY_{lane}", "RO", (Field("delay", 0, 24),), core=True),
        Register(base + 0x18, f"ESTIMATE_{lane}", "RO",
                 (Field("phase_error", 0, 16), Field("delay_error", 16, 16)), core=True),
    ]


REGISTERS = [
    Register(0x0000, "ID", "RO", (Field("id", 0, 32, ID_VALUE),)),
    Register(0x0004, "CTRL", "RW",
             (Field("lane_enable", 0, 4), Field("observe", 4, 2), Field("loop_enable", 6, 1))),
    Register(0x0008, "RUN_LEAD", "RW", (Field("run_lead", 0, 16),)),
    Register(0x000C, "RUN_LENGTH", "RW", (Field("run_length", 0, 24),)),
    Register(0x0010, "LOOP_WINDOW", "RW", (Field("window_length", 0, 10, WINDOW_MAX),)),
    Register(0x0014, "LOOP_DELAY", "RW", (Field("loop_delay", 0, 11),)),
    Register(0x0018, "LOOP_GAIN", "RW",
             (Field("phase_proportional", 0, 4), Field("phase_integral", 4, 4),
              Field("delay_proportional", 8, 4), Field("delay_integral", 12, 4))),
    Register(0x001C, "COMMIT", "WO/RO", (Field("select", 0, 12), Field("armed", 12, 1)), core=True),
    Register(0x0020, "STATUS", "RW1C",
             (Field("underflow", 0, 4), Field("sync_error", 4, 1), Field("zero_denominator", 5, 1),
              Field("capture_valid", 8, 1), Field("config_valid", 9, 1), Field("aligned", 10, 1)), core=True),
    Register(0x0024, "CAPTURE", "WO", (Field("release", 0, 1),)),
]
for _lane in range(LANES):
    REGISTERS.extend(_lane_registers(_lane))

BY_ADDRESS = {register.address: register for register in REGISTERS}
BY_NAME = {register.name: register for register in REGISTERS}

CONFIG_NAMES = ("CTRL", "RUN_LEAD", "RUN_LENGTH", "LOOP_WINDOW", "LOOP_DELAY", "LOOP_GAIN") + tuple(
    f"{kind}_{lane}" for lane in range(LANES) for kind in ("FCW", "PHASE", "DELAY", "GAIN"))

# configuration as the core side presents it: (port, width)
CONFIG_PORTS = (
    ("cfg_lane_enable", 4), ("cfg_observe", 2), ("cfg_loop_enable", 1), ("cfg_run_lead", 16),
    ("cfg_run_length", 24), ("cfg_window_length", 10), ("cfg_loop_delay", 11), ("cfg_loop_gain", 16),
    ("cfg_fcw", 128), ("cfg_phase", 128), ("cfg_delay", 96), ("cfg_gain", 64),
)


def is_feedback(address):
    return FEEDBACK_BASE <= address < FEEDBACK_BASE + 4 * FEEDBACK_WORDS


def is_reference(address):
    return REFERENCE_BASE <= address < REFERENCE_BASE + 4 * REFERENCE_WORDS


def decode(address):
    """Return the register, 'feedback', 'reference' or None for an unmapped address."""
    if address & 3:
        return None
    if is_feedback(address):
        return "feedback"
    if is_reference(address):
        return "reference"
    return BY_ADDRESS.get(address)


def limit_written(register, data):
    value = data & register.mask
    if register.name == "LOOP_WINDOW" and (value == 0 or value > WINDOW_MAX):
        value = WINDOW_MAX
    if register.name == "LOOP_DELAY" and value > LOOP_DELAY_MAX:
        value = LOOP_DELAY_MAX
    return value


def config_ports(values):
    """Map register values by name to the core side's cfg_* ports."""
    ctrl = values["CTRL"]
    ports = {
        "cfg_lane_enable": ctrl & 0xF,
        "cfg_observe": (ctrl >> 4) & 3,
        "cfg_loop_enable": (ctrl >> 6) & 1,
        "cfg_run_lead": values["RUN_LEAD"],
        "cfg_run_length": values["RUN_LENGTH"],
        "cfg_window_length": values["LOOP_WINDOW"],
        "cfg_loop_delay": values["LOOP_DELAY"],
        "cfg_loop_gain": values["LOOP_GAIN"],
    }
    for kind, width in (("FCW", 32), ("PHASE", 32), ("DELAY", 24), ("GAIN", 16)):
        packed = 0
        for lane in range(LANES):
            packed |= values[f"{kind}_{lane}"] << (width * lane)
        ports[f"cfg_{kind.lower()}"] = packed
    return ports


def pack_config(ports):
    """Concatenate the cfg_* ports, first port in the most significant bits."""
    packed = 0
    for name, width in CONFIG_PORTS:
        packed = (packed << width) | ports[name]
    return packed


CONFIG_BITS = sum(width for _, width in CONFIG_PORTS)


@dataclass
class Request:
    operation: int
    value: int = 0
    address: int = 0


class CoreSide:
    """State behind the crossing: configuration copy, sticky flags and the inputs that reads return."""

    def __init__(self):
        self.reset()
        self.capture_valid = 0
        # an input from the sync control, set once a sync has aligned the block after its core reset
        self.aligned = 1
        self.commit_armed = 0
        self.commit_armed_select = 0
        self.loop_phase = [0] * LANES
        self.loop_delay = [0] * LANES
        self.estimate = [0] * LANES
        self.feedback = [0] * FEEDBACK_WORDS
        self.reference = [0] * REFERENCE_WORDS
        self.events = []

    def reset(self):
        # only what the crossing holds; the inputs belong to the units that drive them
        self.values = {name: BY_NAME[name].reset for name in CONFIG_NAMES}
        self.config_valid = 0
        self.sticky = 0

    def set_flags(self, mask):
        self.sticky |= mask & 0x3F

    def serve(self, request, values):
        """Apply one request; return the answered word."""
        if request.operation != OP_READ:
            self.values = dict(values)
            self.config_valid = 1
        if request.operation == OP_CONFIG and request.address == 0:
            # no write sends word address 0, since ID is read-only, so this is a push; after an APB reset it disarms
            # an armed commit
            self.events.append(("disarm", 0))
        if request.operation == OP_COMMIT:
            self.events.append(("commit", request.value))
        elif request.operation == OP_RELEASE:
            self.events.append(("release", 0))
        elif request.operation == OP_CLEAR:
            self.sticky &= ~request.value & 0x3F
        elif request.operation == OP_READ:
            return self.read(request.address)
        return 0

    def read(self, address):
        if is_feedback(address):
            return self.feedback[(address - FEEDBACK_BASE) >> 2]
        if is_reference(address):
            return self.reference[(address - REFERENCE_BASE) >> 2]
        name = BY_ADDRESS[address].name
        if name == "COMMIT":
            return (self.commit_armed << 12) | self.commit_armed_select
        if name == "STATUS":
            return (self.aligned << 10) | (self.config_valid << 9) | (self.capture_valid << 8) | self.sticky
        lane = (address - 0x100) >> 5
        if name.startswith("LOOP_PHASE"):
            return self.loop_phase[lane]
        if name.startswith("LOOP_DELAY"):
            return self.loop_delay[lane]
        return self.estimate[lane]

    def ports(self):
        return config_ports(self.values)


class Registers:
    """The APB side: applies writes and reads as the register block does, and serves the core side's part."""

    def __init__(self, core=None):
        self.core = core if core is not None else CoreSide()
        self.reset_apb()
        self.core.values = dict(self.values)
        self.core.config_valid = 1

    def reset_apb(self):
        # the block pushes its reset values to the core side when the reset ends
        self.values = {name: BY_NAME[name].reset for name in CONFIG_NAMES}
        self.core.serve(Request(OP_CONFIG), self.values)

    def reset_core(self):
        # the core side loses its copy and fetches a fresh one
        core = self.core
        core.reset()
        core.serve(Request(OP_CONFIG), self.values)

    def write(self, address, data):
        """Return pslverr."""
        data &= 0xFFFFFFFF
        target = decode(address)
        if target is None or target in ("feedback", "reference") or target.access == "RO":
            return 1
        if target.name in CONFIG_NAMES:
            self.values[target.name] = limit_written(target, data)
            self.core.serve(Request(OP_CONFIG, 0, address >> 2), self.values)
        elif target.name == "COMMIT":
            self.core.serve(Request(OP_COMMIT, data & 0xFFF), self.values)
        elif target.name == "CAPTURE":
            if data & 1:
                self.core.serve(Request(OP_RELEASE), self.values)
        elif target.name == "STATUS":
            if data & 0x3F:
                self.core.serve(Request(OP_CLEAR, data & 0x3F), self.values)
        return 0

    def read(self, address):
        """Return (prdata, pslverr)."""
        target = decode(address)
        if target is None:
            return 0, 1
        if target in ("feedback", "reference") or target.core:
            return self.core.serve(Request(OP_READ, 0, address), self.values), 0
        if target.name == "CAPTURE":
            return 0, 0
        if target.name == "ID":
            return ID_VALUE, 0
        return self.values[target.name], 0

    def config(self):
        return config_ports(self.values)
