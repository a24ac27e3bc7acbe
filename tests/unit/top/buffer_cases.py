#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

from prstx_model.top import CarrierBuffer, BUFFER_WORDS  # noqa: E402


def sample_word(index):
    return ((~index & 0xFFFF) << 16) | (index & 0xFFFF)


def beat_word(beat):
    return (sample_word(2 * beat + 1) << 32) | sample_word(2 * beat)


class Scenario:
    def __init__(self):
        self.cycles = []
        self.offers = []

    def add(self, count, reset=0, reset_early=0, read=0, offer=None, hold=0):
        # offer(cycle) tells whether the source offers a new beat in that cycle
        for _ in range(count):
            cycle = len(self.cycles)
            self.cycles.append((reset, reset_early, read, hold))
            self.offers.append(bool(offer(cycle)) if offer else False)


def build(name, seed):
    rng = random.Random(seed)
    s = Scenario()
    every = lambda n: (lambda c: c % n == 0)
    always = lambda c: True
    s.add(6, reset=1, reset_early=1)
    if name == 'bursts':
        s.add(700, offer=always)
        s.add(1200, read=1, offer=always)
        s.add(300, read=1)
        s.add(50)
        s.add(400, offer=always)
        s.add(1100, read=1, offer=every(2))
        s.add(200, read=1, offer=every(7))
        s.add(40)
    elif name == 'underflow':
        s.add(20, offer=every(5))
        s.add(300, read=1, offer=every(3))
        s.add(60, read=1)
        s.add(100, offer=always)
        s.add(40)
        s.add(200, read=1, offer=every(2))
        s.add(3000, read=1)
        s.add(10)
        s.add(2000, offer=always)
        s.add(200)
        s.add(400, read=1, offer=every(2))
        s.add(20)
    elif name == 'reset':
        s.add(40, offer=always)
        s.add(30, read=1, offer=always)
        s.add(1, read=1, reset_early=1, offer=always)
        s.add(6, reset=1, reset_early=1, offer=always)
        s.add(2, reset=1, offer=always)
        s.add(60, offer=always)
        s.add(40, read=1, offer=always)
        s.add(1, reset_early=1, offer=always)
        s.add(4, reset=1, reset_early=1, read=1, offer=always)
        s.add(1, reset=1, offer=always)
        s.add(200, read=1, offer=every(2))
        s.add(20)
    elif name == 'hold':
        # a hold in mid-burst and mid-read, as a sync fault or a re-phase gives, then a restart
        s.add(5, hold=1, offer=always)
        s.add(100, offer=always)
        s.add(3, offer=always, read=1)
        s.add(1, offer=always, read=1, hold=1)
        s.add(40, offer=always, hold=1)
        s.add(200, read=1, offer=always)
        for _ in range(40):
            s.add(rng.randint(1, 3), hold=1, read=rng.randint(0, 1), offer=every(2))
            s.add(rng.randint(1, 30), read=rng.randint(0, 1), offer=every(rng.randint(1, 3)))
        s.add(300, read=1)
        s.add(20)
    elif name == 'random':
        for _ in range(60):
            length = rng.randint(1, 400)
            read = rng.random() < 0.5
            rate = rng.choice([1, 1, 2, 3, 5, 0])
            offer = (lambda r: (lambda c: r and rng.randint(1, r) == 1))(rate)
            if rng.random() < 0.04:
                s.add(1, reset_early=1, read=int(read), offer=offer)
                s.add(rng.randint(1, 6), reset=1, reset_early=1, offer=offer)
                s.add(rng.randint(0, 2), reset=1, offer=offer)
            s.add(length, read=int(read), offer=offer)
        s.add(20)
    else:
        raise SystemExit('unknown case ' + name)
    return s


def run(scenario):
    model = CarrierBuffer()
    pending = []
    offered = 0
    slot = 0
    stim = []
    expect = []
    errors = []
    underflows = 0
    in_reset = False
    holds_on_tready = [0]
    for cycle, ((reset, reset_early, read, hold), offer) in enumerate(zip(scenario.cycles, scenario.offers)):
        if in_reset and not reset:
            # the stream and the slots count again from the end of a reset
            pending = list(range(len(pending)))
            offered = len(pending)
            slot = 0
        in_reset = bool(reset)
        if offer:
            pending.append(offered)
            offered += 1
        tvalid = 1 if pending else 0
        tdata = beat_word(pending[0]) if pending else 0
        if reset and model.tready:
            errors.append('cycle %d: tready high while reset is seen' % cycle)
        if hold and model.tready and tvalid and not reset:
            holds_on_tready[0] += 1
        stim.append((reset, reset_early, tvalid, tdata, read, hold))
        if model.step(reset, reset_early, tvalid, tdata, read, hold):
            pending.pop(0)
        expect.append((model.tready, model.sample_valid, model.underflow, model.sample))
        if read and not reset:
            if model.underflow:
                underflows += 1
                if model.sample != 0:
                    errors.append('cycle %d: underflow slot not zero' % cycle)
            elif model.sample != sample_word(slot):
                errors.append('cycle %d: slot %d got sample %d' % (cycle, slot, model.sample & 0xFFFF))
            slot += 1
        if model.stored > BUFFER_WORDS:
            errors.append('cycle %d: %d words stored' % (cycle, model.stored))
    if scenario.cycles and any(cycle[3] for cycle in scenario.cycles) and not holds_on_tready[0]:
        errors.append('no hold met a raised tready with a beat offered')
    return stim, expect, errors, underflows


def write(directory, stim, expect, corrupt):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, 'stim.mem'), 'w') as f:
        for reset, reset_early, tvalid, tdata, read, hold in stim:
            word = (hold << 68) | (reset << 67) | (reset_early << 66) | (tvalid << 65) | (read << 64) | tdata
            f.write('%018x\n' % word)
    with open(os.path.join(directory, 'expect.mem'), 'w') as f:
        for n, (tready, valid, underflow, sample) in enumerate(expect):
            word = (tready << 34) | (valid << 33) | (underflow << 32) | sample
            if corrupt and n == len(expect) // 2:
                word ^= 1 << 34
            f.write('%09x\n' % word)
    with open(os.path.join(directory, 'meta.mem'), 'w') as f:
        f.write('%08x\n' % len(stim))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case')
    parser.add_argument('directory')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', action='store_true')
    args = parser.parse_args()
    stim, expect, errors, underflows = run(build(args.case, args.seed))
    for line in errors[:10]:
        print('model check: ' + line)
    write(args.directory, stim, expect, args.corrupt)
    print('case %s: %d cycles, %d underflow slots, %d model errors' % (args.case, len(stim), underflows, len(errors)))
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
