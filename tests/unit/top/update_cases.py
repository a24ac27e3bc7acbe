#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', '..', '..', 'model'))

from prstx_model.top import UpdateRegister  # noqa: E402


def pack(values, width):
    word = 0
    for n, value in enumerate(values):
        word |= (value & ((1 << width) - 1)) << (width * n)
    return word


def build(seed, div4_cycles):
    rng = random.Random(seed)
    cfg = dict(fcw=[rng.getrandbits(32) for _ in range(4)], phase=[rng.getrandbits(32) for _ in range(4)],
               delay=[rng.getrandbits(24) for _ in range(4)])
    cycles = []
    for k in range(div4_cycles):
        reset = 1 if k < 3 or (700 <= k < 703) else 0
        # every tenth cycle forces a commit and a loop update onto the same edge
        forced = k % 10 == 5
        occasion = int(forced or rng.random() < 0.08)
        update = dict(request=int(forced or rng.random() < 0.2), carrier=rng.randrange(4),
                      phase=rng.getrandbits(32), delay=rng.getrandbits(24))
        arm_at = rng.randrange(4) if (k % 10 == 2 or rng.random() < 0.05) else None
        if rng.random() < 0.1:
            field = rng.choice(['fcw', 'phase', 'delay'])
            cfg[field][rng.randrange(4)] = rng.getrandbits(24 if field == 'delay' else 32)
        for count in range(4):
            arm = int(arm_at == count)
            cycles.append(dict(reset=reset, div_count=count, occasion=occasion, arm=arm,
                               select=rng.getrandbits(12), update=update,
                               cfg=dict(fcw=list(cfg['fcw']), phase=list(cfg['phase']), delay=list(cfg['delay']))))
    return cycles


def run(cycles):
    model = UpdateRegister()
    stim = []
    expect = []
    errors = []
    meets = 0
    for n, c in enumerate(cycles):
        u = c['update']
        before = dict(fcw=list(model.fcw), phase=list(model.phase), delay=list(model.delay))
        armed, select = model.armed, model.select
        model.step(c['reset'], c['div_count'], c['occasion'], c['arm'], c['select'], c['cfg']['fcw'],
                   c['cfg']['phase'], c['cfg']['delay'], u['request'], u['carrier'], u['phase'], u['delay'])
        stim.append(c)
        expect.append(dict(fcw=list(model.fcw), phase=list(model.phase), delay=list(model.delay), load=model.load,
                           armed=model.armed, select=model.select, strobe=model.preset_strobe,
                           phase_select=model.preset_phase_select, delay_select=model.preset_delay_select))
        commit = not c['reset'] and c['div_count'] == 0 and c['occasion'] and armed
        loop = not c['reset'] and c['div_count'] == 0 and u['request']
        if commit and loop:
            meets += 1
        if c['reset']:
            continue
        # independent statement of the load rule
        for lane in range(4):
            for field, bit in (('fcw', 0), ('phase', 1), ('delay', 2)):
                if commit and (select >> (3 * lane + bit)) & 1:
                    want = c['cfg'][field][lane]
                elif loop and field != 'fcw' and u['carrier'] == lane:
                    want = u[field]
                else:
                    want = before[field][lane]
                if getattr(model, field)[lane] != want:
                    errors.append('cycle %d lane %d %s' % (n, lane, field))
    return stim, expect, errors, meets


def write(directory, stim, expect, corrupt):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, 'stim.mem'), 'w') as f:
        for c in stim:
            u = c['update']
            word = c['reset']
            word = (word << 2) | c['div_count']
            word = (word << 1) | c['occasion']
            word = (word << 1) | c['arm']
            word = (word << 12) | c['select']
            word = (word << 1) | u['request']
            word = (word << 2) | u['carrier']
            word = (word << 32) | u['phase']
            word = (word << 24) | u['delay']
            word = (word << 128) | pack(c['cfg']['fcw'], 32)
            word = (word << 128) | pack(c['cfg']['phase'], 32)
            word = (word << 96) | pack(c['cfg']['delay'], 24)
            f.write('%107x\n' % word)
    with open(os.path.join(directory, 'expect.mem'), 'w') as f:
        for n, e in enumerate(expect):
            word = e['load']
            word = (word << 1) | e['armed']
            word = (word << 12) | e['select']
            word = (word << 1) | e['strobe']
            word = (word << 4) | e['phase_select']
            word = (word << 4) | e['delay_select']
            word = (word << 128) | pack(e['fcw'], 32)
            word = (word << 128) | pack(e['phase'], 32)
            word = (word << 96) | pack(e['delay'], 24)
            if corrupt and n == len(expect) // 2:
                word ^= 1 << 100
            f.write('%094x\n' % word)
    with open(os.path.join(directory, 'meta.mem'), 'w') as f:
        f.write('%08x\n' % len(stim))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('case')
    parser.add_argument('directory')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--corrupt', action='store_true')
    args = parser.parse_args()
    if args.case != 'meet':
        raise SystemExit('unknown case ' + args.case)
    stim, expect, errors, meets = run(build(args.seed, 1500))
    for line in errors[:10]:
        print('model check: ' + line)
    write(args.directory, stim, expect, args.corrupt)
    print('case %s: %d cycles, %d commit and loop meetings, %d model errors' % (args.case, len(stim), meets,
                                                                               len(errors)))
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
