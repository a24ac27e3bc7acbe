import argparse
import random
import sys
from pathlib import Path

from prstx_model import registers as regs

WRITE = 1
READ = 2
PULSE_FLAGS = 3
SET_STATE = 4
SET_CAPTURE_VALID = 5
DISARM = 6
WAIT = 7
CHECK_CONFIG = 8
HOLD_FLAGS = 9
END = 10
SET_ON_CLEAR = 11

RESET_NONE = 0
RESET_APB = 1
RESET_CORE = 2
RESET_BOTH = 3
AFTER_APB = 4
AFTER_CORE = 5
AFTER_BOTH = 6

FLAG_ERROR = 1
FLAG_DATA = 2
FLAG_EVENTS = 4
FLAG_MAY_ABORT = 8
FLAG_CHECK_ERROR = 16
# A request still in flight when the APB side has seen a core reset on three edges is refused with a slave error
# reading 0, and its commit or release has taken effect once or not at all.
FLAG_MAY_REFUSE = 32

SETTLE_PCLK = 40

# core-side state words driven by the bench: 0-3 loop phase, 4-7 loop delay, 8-11 estimate
STATE_WORDS = 12


def capture_word(reference, index):
    """Word that the bench's loop stand-in returns for a capture read."""
    word = (index * 0x9E3779B1 + (0x5A5A0000 if reference else 0x0000A5A5)) & 0xFFFFFFFF
    return word ^ (word >> 13)


class Script:
    def __init__(self, seed):
        self.random = random.Random(seed)
        self.model = regs.Registers()
        core = self.model.core
        core.feedback = [capture_word(0, index) for index in range(regs.FEEDBACK_WORDS)]
        core.reference = [capture_word(1, index) for index in range(regs.REFERENCE_WORDS)]
        self.lines = []
        self.held = 0
        self.held_once = 0

    def emit(self, kind, reset=RESET_NONE, offset=0, address=0, data=0, expect=0, mask=0, flags=0,
             events=0):
        config = regs.pack_config(self.model.core.ports())
        fields = ((0, 4), (reset << 4 | kind, 8), (offset, 16), (address, 16), (data, 32), (expect, 32),
                  (mask, 32), (flags, 8), (events, 8), (config, regs.CONFIG_BITS))
        word = 0
        for value, width in fields:
            assert 0 <= value < (1 << width), (value, width)
            word = (word << width) | value
        self.lines.append(f"{word:0164x}")

    @staticmethod
    def event_range(commit=(0, 0), release=(0, 0)):
        return commit[0] | commit[1] << 2 | release[0] << 4 | release[1] << 6

    # plain accesses
    def write(self, address, data, reset=RESET_NONE, offset=0):
        core = self.model.core
        before = len(core.events)
        error = self.model.write(address, data)
        core.sticky |= self.held | self.held_once
        self.held_once = 0
        commits = sum(1 for event in core.events[before:] if event[0] == "commit")
        releases = len(core.events[before:]) - commits
        if commits:
            core.commit_armed = 1
            core.commit_armed_select = data & 0xFFF
        flags = FLAG_EVENTS | FLAG_CHECK_ERROR | (FLAG_ERROR if error else 0)
        events = self.event_range((commits, commits), (releases, releases))
        self.emit(WRITE, reset, offset, address, data, flags=flags, events=events)

    def read(self, address, mask=0xFFFFFFFF, reset=RESET_NONE, offset=0):
        value, error = self.model.read(address)
        flags = FLAG_DATA | FLAG_CHECK_ERROR | (FLAG_ERROR if error else 0)
        self.emit(READ, reset, offset, address, expect=value & mask, mask=mask, flags=flags)

    def wait(self, cycles):
        self.emit(WAIT, data=cycles)

    def check_config(self):
        self.emit(CHECK_CONFIG, expect=self.model.core.config_valid)

    def pulse_flags(self, mask, reset=RESET_NONE):
        if reset == AFTER_CORE:
            self.apply_reset(reset)
        self.model.core.set_flags(mask)
        self.emit(PULSE_FLAGS, reset, data=mask)

    def hold_flags(self, mask):
        self.held = mask
        self.model.core.set_flags(mask)
        self.emit(HOLD_FLAGS, data=mask)

    def set_on_clear(self, mask):
        # the model applies it after the clear, as the set wins in the same cycle
        self.held_once = mask
        self.emit(SET_ON_CLEAR, data=mask)

    def set_state(self, index, value):
        core = self.model.core
        lane = index % 4
        if index < 4:
            core.loop_phase[lane] = value
        elif index < 8:
            value &= 0xFFFFFF
            core.loop_delay[lane] = value
        else:
            core.estimate[lane] = value
        self.emit(SET_STATE, address=index, data=value)

    def set_capture_valid(self, value):
        self.model.core.capture_valid = value
        self.emit(SET_CAPTURE_VALID, data=value | (self.model.core.aligned << 1))

    def set_aligned(self, value):
        self.model.core.aligned = value
        self.emit(SET_CAPTURE_VALID, data=self.model.core.capture_valid | (value << 1))

    def disarm(self):
        self.model.core.commit_armed = 0
        self.model.core.commit_armed_select = 0
        self.emit(DISARM)

    # a transfer that meets a reset
    def victim(self, operation, reset, offset, address, data=0):
        model = self.model
        if operation == WRITE:
            select = data & 0xFFF
            is_commit = address == regs.BY_NAME["COMMIT"].address
            is_release = address == regs.BY_NAME["CAPTURE"].address and data & 1
            if reset in (RESET_APB, RESET_BOTH, AFTER_APB, AFTER_BOTH):
                if reset in (AFTER_APB, AFTER_BOTH):
                    # the access follows the reset, so it lands on the reset values
                    self.apply_reset(reset)
                    events = (1, 1)
                    model.write(address, data)
                    flags = FLAG_EVENTS | FLAG_CHECK_ERROR
                else:
                    model.write(address, data)
                    self.apply_reset(reset)
                    events = (0, 2 if reset == RESET_BOTH else 1)
                    flags = FLAG_EVENTS | FLAG_MAY_ABORT
            else:
                if reset == AFTER_CORE:
                    self.apply_reset(reset)
                    model.write(address, data)
                    events = (1, 1)
                else:
                    model.write(address, data)
                    self.apply_reset(reset)
                    events = (1, 2)
                flags = FLAG_EVENTS | FLAG_CHECK_ERROR
                if reset == RESET_CORE and not self.is_config(address):
                    flags |= FLAG_MAY_REFUSE
            commit = events if is_commit else (0, 0)
            release = events if is_release else (0, 0)
            self.emit(WRITE, reset, offset, address, data, expect=select, flags=flags,
                      events=self.event_range(commit, release))
            if is_commit:
                self.wait(SETTLE_PCLK)
                self.disarm()
        else:
            value, _ = model.read(address)
            flags = FLAG_DATA | FLAG_CHECK_ERROR
            if reset in (RESET_APB, RESET_BOTH):
                flags |= FLAG_MAY_ABORT
            if reset == RESET_CORE and not self.is_config(address) and address != regs.BY_NAME["ID"].address:
                flags |= FLAG_MAY_REFUSE
            self.apply_reset(reset)
            self.emit(READ, reset, offset, address, expect=value, mask=0xFFFFFFFF, flags=flags)
        self.wait(SETTLE_PCLK)
        self.check_config()

    @staticmethod
    def is_config(address):
        return address in {regs.BY_NAME[name].address for name in regs.CONFIG_NAMES}

    def apply_reset(self, reset):
        if reset in (RESET_APB, RESET_BOTH, AFTER_APB, AFTER_BOTH):
            self.model.reset_apb()
        if reset in (RESET_CORE, RESET_BOTH, AFTER_CORE, AFTER_BOTH):
            self.model.reset_core()
            # the bench's update register stand-in is reset with the core
            self.model.core.commit_armed = 0
            self.model.core.commit_armed_select = 0


def random_data(generator):
    choice = generator.randrange(4)
    if choice == 0:
        return 0xFFFFFFFF
    if choice == 1:
        return 0
    return generator.getrandbits(32)


def build(seed, sweep_step):
    script = Script(seed)
    generator = script.random
    config_registers = [regs.BY_NAME[name] for name in regs.CONFIG_NAMES]

    # reset values
    script.wait(SETTLE_PCLK)
    script.check_config()
    for register in regs.REGISTERS:
        script.read(register.address)

    # read and write masks, range limits
    for register in config_registers:
        for data in (0xFFFFFFFF, 0, generator.getrandbits(32)):
            script.write(register.address, data)
            script.read(register.address)
    for data in (0, 1, 511, 512, 513, 1023, 0x3FF | 0xFC00):
        script.write(regs.BY_NAME["LOOP_WINDOW"].address, data)
        script.read(regs.BY_NAME["LOOP_WINDOW"].address)
    for data in (1534, 1535, 1536, 2047, 0xFFFFF800):
        script.write(regs.BY_NAME["LOOP_DELAY"].address, data)
        script.read(regs.BY_NAME["LOOP_DELAY"].address)
    script.read(regs.BY_NAME["CAPTURE"].address)

    # slave errors
    unmapped = [0x0028, 0x002C, 0x003C, 0x0040, 0x0080, 0x00FC, 0x011C, 0x013C, 0x015C, 0x017C, 0x0180,
                0x0200, 0x0FFC, 0x1A00, 0x1BFC, 0x1C00, 0x1FFC, 0x2000, 0x3000, 0x8000, 0x9004, 0xFFFC,
                0x0005, 0x0006, 0x0007, 0x0102, 0x1003, 0x1801]
    unmapped += [generator.randrange(0x2000, 0x10000) & ~3 for _ in range(8)]
    for address in unmapped:
        script.read(address)
        script.write(address, generator.getrandbits(32))
    read_only = [0x0000] + [0x110 + 0x20 * lane + offset for lane in range(4) for offset in (0, 4, 8)]
    read_only += [0x1000, 0x17FC, 0x1800, 0x19FC, 0x1000 + 4 * generator.randrange(512)]
    for address in read_only:
        script.write(address, generator.getrandbits(32))
        script.read(address)
    script.read(0x0004)
    script.check_config()

    # core-side state words and capture read-back
    for index in range(STATE_WORDS):
        script.set_state(index, generator.getrandbits(32))
    for lane in range(4):
        for offset in (0x10, 0x14, 0x18):
            script.read(0x100 + 0x20 * lane + offset)
    for index in [0, 1, 2, 255, 256, 510, 511] + [generator.randrange(512) for _ in range(6)]:
        script.read(regs.FEEDBACK_BASE + 4 * index)
    for index in [0, 1, 63, 64, 126, 127] + [generator.randrange(128) for _ in range(4)]:
        script.read(regs.REFERENCE_BASE + 4 * index)

    # commit and capture release
    for select in (0x001, 0x924, 0xFFF, generator.getrandbits(12), 0):
        script.write(regs.BY_NAME["COMMIT"].address, select | (generator.getrandbits(20) << 12))
        script.read(regs.BY_NAME["COMMIT"].address)
    script.disarm()
    script.read(regs.BY_NAME["COMMIT"].address)
    script.set_capture_valid(1)
    script.read(regs.BY_NAME["STATUS"].address)
    script.write(regs.BY_NAME["CAPTURE"].address, 0xFFFFFFFE)
    script.write(regs.BY_NAME["CAPTURE"].address, 1)
    script.set_capture_valid(0)
    script.read(regs.BY_NAME["STATUS"].address)
    script.set_aligned(0)
    script.read(regs.BY_NAME["STATUS"].address)
    script.set_aligned(1)
    script.read(regs.BY_NAME["STATUS"].address)

    # sticky flags and write-1-to-clear
    status = regs.BY_NAME["STATUS"].address
    for bit in range(6):
        script.pulse_flags(1 << bit)
        script.read(status)
    script.write(status, 0x00000005)
    script.read(status)
    script.write(status, 0xFFFFFFC0)
    script.read(status)
    script.write(status, 0xFFFFFFFF)
    script.read(status)
    script.pulse_flags(0x3F)
    script.hold_flags(0x21)
    script.write(status, 0x3F)
    script.read(status)
    script.hold_flags(0)
    script.write(status, 0x3F)
    script.read(status)
    for mask in (0x01, 0x30, 0x0E):
        script.pulse_flags(0x3F)
        script.set_on_clear(mask)
        script.write(status, 0x3F)
        script.read(status)
        script.write(status, 0x3F)
        script.read(status)

    # random traffic
    for _ in range(150):
        choice = generator.randrange(10)
        if choice < 4:
            register = generator.choice(config_registers)
            script.write(register.address, random_data(generator))
        elif choice < 7:
            register = generator.choice(regs.REGISTERS)
            script.read(register.address)
        elif choice == 7:
            script.read(regs.FEEDBACK_BASE + 4 * generator.randrange(512))
        elif choice == 8:
            script.pulse_flags(generator.getrandbits(6))
        else:
            script.write(status, generator.getrandbits(32))
    script.check_config()

    # resets in every cycle of a transfer, configuration in a random state first
    for register in config_registers:
        script.write(register.address, generator.getrandbits(32))
    targets = [
        (WRITE, regs.BY_NAME["FCW_2"].address, 180),
        (WRITE, regs.BY_NAME["COMMIT"].address, 180),
        (READ, regs.FEEDBACK_BASE + 4 * 77, 240),
        (READ, regs.BY_NAME["LOOP_PHASE_1"].address, 180),
    ]
    for reset in (RESET_APB, RESET_CORE, RESET_BOTH):
        for operation, address, span in targets:
            for offset in range(0, span, sweep_step):
                data = generator.getrandbits(32)
                script.victim(operation, reset, offset, address, data)
                if reset in (RESET_APB, RESET_BOTH):
                    register = generator.choice(config_registers)
                    script.write(register.address, generator.getrandbits(32))

    # an access in the first cycle after each reset ends
    for reset in (AFTER_APB, AFTER_CORE, AFTER_BOTH):
        for operation, address in ((WRITE, regs.BY_NAME["GAIN_3"].address),
                                   (WRITE, regs.BY_NAME["COMMIT"].address),
                                   (READ, regs.BY_NAME["ESTIMATE_0"].address),
                                   (READ, regs.REFERENCE_BASE + 4 * 5),
                                   (READ, regs.BY_NAME["CTRL"].address)):
            for offset in (0, 7, 31):
                script.victim(operation, reset, offset, address, generator.getrandbits(32))
    script.pulse_flags(0x2D)
    script.pulse_flags(0x12, AFTER_CORE)
    script.wait(SETTLE_PCLK)
    script.read(status)
    script.check_config()

    script.emit(END)
    return script.lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out", type=Path)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--sweep-step", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected read value, to see the bench fail")
    arguments = parser.parse_args()

    lines = build(arguments.seed, arguments.sweep_step)
    if arguments.corrupt:
        # the first read of CTRL after reset, expected value off by one bit
        for number, line in enumerate(lines):
            word = int(line, 16)
            if (word >> 644) & 0xF == READ and (word >> 612) & 0xFFFF == 0x0004:
                lines[number] = f"{word ^ (1 << 564):0164x}"
                break
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("".join(line + "\n" for line in lines))
    print(f"{len(lines)} operations")
    return 0


if __name__ == "__main__":
    sys.exit(main())
