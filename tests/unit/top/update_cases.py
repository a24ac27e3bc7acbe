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


def build(seed, div4_cycles, disarm_rate=0.0):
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
        # the draws for disarms are made only where they are asked for, so that case meet keeps its stimulus
        disarm_at = None
        if disarm_rate and rng.random() < disarm_rate:
            disarm_at = rng.randrange(4)
        for count in range(4):
            arm = int(arm_at == count)
            cycles.append(dict(reset=reset, div_count=count, occasion=occasion, arm=arm,
                               select=rng.getrandbits(12), update=update, disarm=int(disarm_at == count),
                               cfg=dict(fcw=list(cfg['fcw']), phase=list(cfg['phase']), delay=list(cfg['delay']))))
    return cycles


# disarm cases: each clk_div4 cycle is four clk_core cycles, arm and disarm name the count of their pulse
def disarm_cycles(seed):
    rng = random.Random(seed)
    cfg = dict(fcw=[rng.getrandbits(32) for _ in range(4)], phase=[rng.getrandbits(32) for _ in range(4)],
               delay=[rng.getrandbits(24) for _ in range(4)])
    idle = dict(request=0, carrier=0, phase=0, delay=0)
    cycles = []

    def div4(occasion=0, arm=None, select=0, disarm=(), reset=0, update=idle):
        for count in range(4):
            cycles.append(dict(reset=reset, div_count=count, occasion=occasion, arm=int(arm == count),
                               select=select if arm == count else rng.getrandbits(12), update=update,
                               disarm=int(count in disarm),
                               cfg=dict(fcw=list(cfg['fcw']), phase=list(cfg['phase']), delay=list(cfg['delay']))))

    for _ in range(3):
        div4(reset=1)

    # nothing armed, on every count, with and without an occasion
    div4(disarm=(0, 1, 2, 3))
    div4(occasion=1, disarm=(0, 1, 2, 3))

    # armed, then disarmed, so the occasion loads nothing
    div4(arm=1, select=0xFFF)
    div4(disarm=(2,))
    div4(occasion=1)

    # arm and disarm on one edge, and the arm stands
    div4(arm=3, select=0x5A5, disarm=(3,))
    div4(occasion=1)

    # disarm on the edge of a commit load, which still loads
    div4(arm=3, select=0xA5A)
    div4(occasion=1, disarm=(0,))
    div4(occasion=1)

    # a new arm, a disarm and a commit load on one edge: the old selection loads and the new arm stands
    div4(arm=2, select=0x0F0)
    div4(occasion=1, arm=0, select=0xF0F, disarm=(0,))
    div4(occasion=1)

    # disarm with a loop update beside the commit load
    div4(arm=1, select=0xFFF)
    div4(occasion=1, disarm=(0,), update=dict(request=1, carrier=2, phase=rng.getrandbits(32),
                                              delay=rng.getrandbits(24)))

    # disarm in the cycle after the arm, before the occasion
    div4(arm=0, select=0x777, disarm=(1,))
    div4(occasion=1)

    return cycles + build(seed, 1500, disarm_rate=0.08)


def run(cycles, release):
    model = UpdateRegister()
    stim = []
    expect = []
    errors = []
    meets = 0
    disarms = dict(clears=0, arm_wins=0, nothing_armed=0, with_load=0)
    for n, c in enumerate(cycles):
        u = c['update']
        before = dict(fcw=list(model.fcw), phase=list(model.phase), delay=list(model.delay))
        armed, select = model.armed, model.select
        # release 1.4 has no disarm, and its register ignores the pulse
        disarm = c['disarm'] if release == '1.5' else 0
        model.step(c['reset'], c['div_count'], c['occasion'], c['arm'], c['select'], c['cfg']['fcw'],
                   c['cfg']['phase'], c['cfg']['delay'], u['request'], u['carrier'], u['phase'], u['delay'],
                   disarm)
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

        # independent statement of the arm rule, an arm winning over a load and a disarm
        if c['disarm']:
            if c['arm']:
                disarms['arm_wins'] += 1
            elif commit:
                disarms['with_load'] += 1
            elif armed:
                disarms['clears'] += 1
            else:
                disarms['nothing_armed'] += 1
        if c['arm']:
            want_armed, want_select = 1, c['select']
        elif commit or disarm:
            want_armed, want_select = 0, select
        else:
            want_armed, want_select = armed, select
        if (model.armed, model.select) != (want_armed, want_select):
            errors.append('cycle %d armed %d select %03x' % (n, model.armed, model.select))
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
    return stim, expect, errors, meets, disarms


def write(directory, stim, expect, corrupt):
    os.makedirs(directory, exist_ok=True)
    with open(os.path.join(directory, 'stim.mem'), 'w') as f:
        for c in stim:
            u = c['update']
            word = c['disarm']
            word = (word << 1) | c['reset']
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
            f.write('%108x\n' % word)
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
    parser.add_argument('--release', choices=['1.4', '1.5'], default='1.4')
    args = parser.parse_args()
    if args.case == 'meet':
        cycles = build(args.seed, 1500)
    elif args.case == 'disarm':
        cycles = disarm_cycles(args.seed)
    else:
        raise SystemExit('unknown case ' + args.case)
    stim, expect, errors, meets, disarms = run(cycles, args.release)
    for line in errors[:10]:
        print('model check: ' + line)
    write(args.directory, stim, expect, args.corrupt)
    print('case %s, rule of release %s: %d cycles, %d commit and loop meetings, %d model errors' % (
        args.case, args.release, len(stim), meets, len(errors)))
    if args.case == 'disarm':
        print('disarms: ' + ', '.join('%s %d' % item for item in disarms.items()))
        missing = [name for name, count in disarms.items() if count == 0]
        if missing:
            print('case disarm: no disarm of the kinds ' + ', '.join(missing))
            return 1
    return 1 if errors else 0


if __name__ == '__main__':
    sys.exit(main())
