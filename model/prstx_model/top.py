from prstx_model import fixed

BUFFER_WORDS = 512
OWED_MAX = (1 << 24) - 1
RUN_LEAD_MIN = 4
RUN_TAIL = 2
COMBINER_DEPTH = 3
BUFFER_TO_LANE_DIV4 = 3
MASK64 = (1 << 64) - 1


class CarrierBuffer:
    """one carrier's buffer, stepped once per clk_div4 edge"""

    def __init__(self):
        self.banks = [[0] * 256, [0] * 256]
        self.reset()

    def reset(self):
        self.tready = 0
        self.in_valid = 0
        self.in_word = 0
        self.write_pointer = 0
        self.fetch_pointer = 0
        self.stored = 0
        self.arrive = 0
        self.arrive_bank = 0
        self.ram_out = [0, 0]
        self.head_word = 0
        self.next_word = 0
        self.queue_count = 0
        self.head_offset = 0
        self.owed = 0
        self.sample = 0
        self.sample_valid = 0
        self.underflow = 0

    def fetch_now(self):
        write_now = self.in_valid
        return (self.stored != 0
                and self.queue_count + self.arrive <= 1
                and not (write_now and (self.write_pointer & 1) == (self.fetch_pointer & 1)))

    def busy(self, read_enable):
        return bool(self.tready or self.in_valid or self.arrive or self.fetch_now()
                    or read_enable or self.sample_valid or self.underflow)

    def step(self, reset, reset_early, tvalid, tdata, read_enable, hold=0):
        # hold: the sync control's hold on the divided ports; it drops a beat that meets a raised tready and clears
        # tready, and the room count still counts the dropped beat
        offered = bool(tvalid and self.tready)
        accept = offered and not hold
        if reset:
            # the sram and the data registers keep their contents
            if accept:
                self.in_word = tdata
            self.reset_keep()
            return accept

        write_now = self.in_valid
        fetch_now = self.fetch_now()
        stored_next = self.stored + int(write_now) - int(fetch_now)
        tready_next = int(bool(tvalid) and stored_next + int(offered) < BUFFER_WORDS)

        arrive_word = self.ram_out[self.arrive_bank]

        # head after arrival and owed-sample discard
        head_word = self.head_word
        head_offset = self.head_offset
        head_valid = False
        second_word = self.next_word
        second_valid = False
        owed = self.owed
        if self.queue_count == 0:
            head_word = arrive_word
            head_offset = 0
            if self.arrive:
                if owed >= 2:
                    owed -= 2
                elif owed == 1:
                    owed = 0
                    head_offset = 1
                    head_valid = True
                else:
                    head_valid = True
        elif self.queue_count == 1:
            head_valid = True
            second_word = arrive_word
            second_valid = bool(self.arrive)
        else:
            head_valid = True
            second_valid = True

        take = bool(read_enable) and head_valid
        empty_read = bool(read_enable) and not head_valid
        slot_sample = (head_word >> 32) & 0xFFFFFFFF if head_offset else head_word & 0xFFFFFFFF

        # sram edge
        for bank in range(2):
            bank_write = write_now and (self.write_pointer & 1) == bank
            bank_fetch = fetch_now and (self.fetch_pointer & 1) == bank
            address = (self.write_pointer if bank_write else self.fetch_pointer) >> 1
            if bank_write:
                self.banks[bank][address] = self.in_word
            elif bank_fetch:
                self.ram_out[bank] = self.banks[bank][address]

        # registers
        if take and head_offset:
            self.head_word = second_word
            self.queue_count = int(second_valid)
            self.head_offset = 0
        else:
            if self.queue_count == 0 and head_valid:
                self.head_word = arrive_word
            if self.queue_count == 1 and self.arrive:
                self.next_word = arrive_word
            self.queue_count = int(head_valid) + int(second_valid)
            self.head_offset = int(head_offset or take)
        if empty_read and owed != OWED_MAX:
            owed += 1
        self.owed = owed

        if accept:
            self.in_word = tdata
        self.in_valid = int(accept)
        self.arrive = int(fetch_now)
        self.arrive_bank = self.fetch_pointer & 1
        if write_now:
            self.write_pointer = (self.write_pointer + 1) % BUFFER_WORDS
        if fetch_now:
            self.fetch_pointer = (self.fetch_pointer + 1) % BUFFER_WORDS
        self.stored = stored_next
        self.tready = 0 if (reset_early or hold) else tready_next
        self.sample = slot_sample if take else 0
        self.sample_valid = int(bool(read_enable))
        self.underflow = int(empty_read)
        return accept

    def reset_keep(self):
        banks = self.banks
        ram_out = self.ram_out
        in_word = self.in_word
        head_word = self.head_word
        next_word = self.next_word
        self.reset()
        self.banks = banks
        self.ram_out = ram_out
        self.in_word = in_word
        self.head_word = head_word
        self.next_word = next_word


class RunControl:
    """occasion, lead and length counters, stepped once per clk_div4 edge"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.occasion = 0
        self.pending = 0
        self.lead_left = 0
        self.reading = 0
        self.length_left = 0
        self.tail_left = 0
        self.lane_mask = 0
        self.lane_run = 0
        self.lane_read = 0
        self.lane_gain = [0, 0, 0, 0]

    def idle(self):
        return not self.pending and not self.reading and self.tail_left == 0

    def active(self):
        return (not self.idle()) or self.lane_run != 0

    def step(self, reset, prs_occasion, config_valid, lane_enable, run_lead, run_length, gain, hold=0):
        if reset:
            self.reset()
            return
        lead = max(run_lead, RUN_LEAD_MIN)
        start = self.pending and self.lead_left == 1
        stop = self.reading and self.length_left == 1
        # a length that became 0 after the occasion was taken drops the run at its start edge
        start_run = start and run_length != 0
        reading_next = not hold and (start_run or (self.reading and not stop))
        tail_next = not hold and (stop or self.tail_left > 1)

        for lane in range(4):
            if not (self.lane_run >> lane) & 1:
                self.lane_gain[lane] = gain[lane]

        if hold:
            self.pending = 0
        elif self.occasion and self.idle() and config_valid and run_length != 0:
            self.pending = 1
            self.lead_left = lead - 1
            self.lane_mask = lane_enable & 0xF
        elif start:
            self.pending = 0
        elif self.pending:
            self.lead_left -= 1

        if start:
            self.length_left = run_length
        elif self.reading:
            self.length_left -= 1
        self.reading = int(reading_next)

        if hold:
            self.tail_left = 0
        elif stop:
            self.tail_left = RUN_TAIL
        elif self.tail_left:
            self.tail_left -= 1

        self.lane_run = self.lane_mask if (reading_next or tail_next) else 0
        self.lane_read = self.lane_mask if reading_next else 0
        self.occasion = int(bool(prs_occasion) and not hold)


class UpdateRegister:
    """update register and loop preset, stepped once per clk_core edge"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.armed = 0
        self.select = 0
        self.fcw = [0] * 4
        self.phase = [0] * 4
        self.delay = [0] * 4
        self.load = 0
        self.preset_strobe = 0
        self.preset_phase_select = 0
        self.preset_delay_select = 0

    def step(self, reset, div_count, occasion, commit_arm, commit_select, cfg_fcw, cfg_phase, cfg_delay,
             update_request, update_carrier, update_phase, update_delay, disarm=0):
        if reset:
            self.reset()
            return
        first = div_count == 0
        commit_load = bool(occasion and self.armed and first)
        loop_load = bool(update_request and first)
        select = self.select

        for lane in range(4):
            loop_hit = loop_load and update_carrier == lane
            if commit_load and (select >> (3 * lane)) & 1:
                self.fcw[lane] = cfg_fcw[lane]
            if commit_load and (select >> (3 * lane + 1)) & 1:
                self.phase[lane] = cfg_phase[lane]
            elif loop_hit:
                self.phase[lane] = update_phase
            if commit_load and (select >> (3 * lane + 2)) & 1:
                self.delay[lane] = cfg_delay[lane]
            elif loop_hit:
                self.delay[lane] = update_delay

        if commit_load:
            self.preset_strobe = 1
            self.preset_phase_select = sum(((select >> (3 * n + 1)) & 1) << n for n in range(4))
            self.preset_delay_select = sum(((select >> (3 * n + 2)) & 1) << n for n in range(4))
        elif first:
            self.preset_strobe = 0

        if commit_arm:
            self.armed = 1
            self.select = commit_select & 0xFFF
        elif commit_load or disarm:
            self.armed = 0
        self.load = int(commit_load or loop_load)


def _saturate_pair(value):
    return fixed.to_unsigned(fixed.saturate(value, 16), 16)


class Combiner:
    """lane pin registers, pair sums and the east output register, stepped once per clk_core edge"""

    def __init__(self):
        self.reset()

    def reset(self):
        self.lane_data = [0] * 4
        self.lane_valid = [0] * 4
        self.pair_i = [0, 0]
        self.pair_q = [0, 0]
        self.pair_valid = 0
        self.dac_data = 0
        self.dac_valid = 0

    def busy(self, lane_valid):
        return any(lane_valid) or any(self.lane_valid) or bool(self.pair_valid or self.dac_valid)

    def step(self, reset, lane_data, lane_valid):
        if reset:
            self.reset()
            return
        sum_i = self.pair_i[0] + self.pair_i[1]
        sum_q = self.pair_q[0] + self.pair_q[1]
        if self.pair_valid:
            self.dac_data = (_saturate_pair(sum_q) << 16) | _saturate_pair(sum_i)
        else:
            self.dac_data = 0
        self.dac_valid = self.pair_valid

        self.pair_valid = int(any(self.lane_valid))
        for pair in range(2):
            first_i, first_q = fixed.unpack_iq(self.lane_data[2 * pair])
            second_i, second_q = fixed.unpack_iq(self.lane_data[2 * pair + 1])
            self.pair_i[pair] = first_i + second_i
            self.pair_q[pair] = first_q + second_q

        for lane in range(4):
            self.lane_valid[lane] = int(bool(lane_valid[lane]))
            self.lane_data[lane] = lane_data[lane] if lane_valid[lane] else 0


# apb writes during traffic reach the core side within this many clk_div4 cycles
APB_WRITE_DIV4 = 64

# clk_core cycles the combiner branch stays open after run falls at the lane pins
COMBINER_HOLD = 255

# clk_core cycles that a lane counts as running after its run pin register falls
LANE_DRAIN = 264

WRITE = 1


def first_valid_edge(occasion_cycle, run_lead, lane_latency):
    """clk_core edge that launches the first dac_valid for an occasion driven in div4 cycle occasion_cycle"""
    start = occasion_cycle + 1 + max(run_lead, RUN_LEAD_MIN)
    return 4 * (start + BUFFER_TO_LANE_DIV4) + lane_latency + COMBINER_DEPTH


def update_load_edge(occasion_cycle):
    """clk_core edge at which an armed commit loads the update register (cycle 0)"""
    return 4 * (occasion_cycle + 1) + 1


class _Source:
    def __init__(self, beats):
        self.beats = sorted(beats, key=lambda beat: beat[0])
        self.position = 0

    def offer(self, cycle):
        if self.position < len(self.beats) and self.beats[self.position][0] <= cycle:
            return 1, self.beats[self.position][1] & MASK64
        return 0, 0

    def take(self):
        self.position += 1


class SyncControl:
    """sync, alignment and sync fault at the top, stepped once per clk_core edge

    Core edge j starts core cycle j. Before any re-phase the block's clk_div4 rises on edges 0, 4, 8 and so on, so
    a sync sampled on edge s is in phase when s - last applied sync is a multiple of 4.
    """

    def __init__(self, syncs, aligned=True):
        self.syncs = set(syncs)
        self.aligned = int(bool(aligned))
        self.phase_edge = 0
        self.apply_history = [0, 0]
        self.running_q = 0
        self.fault_flush = 0
        self.lane_sync = {}
        self.unit_sync = {}
        self.aligned_at = None
        self.target = 0
        self.count = 0
        self.faults = []
        self.applied = []

    def decide(self, j, sync_error):
        """combinational values of cycle j: apply, fault and hold"""
        capture = j in self.syncs
        in_phase = (j - self.phase_edge) % 4 == 0
        apply_now = capture and (not in_phase or not self.aligned)
        fault_now = capture and not in_phase and bool(self.running_q) and bool(self.aligned)
        hold = (not self.aligned or bool(sync_error) or fault_now or bool(self.fault_flush) or apply_now
                or any(self.apply_history))
        return apply_now, fault_now, hold, (j - self.phase_edge) % 4

    def step(self, j, apply_now, fault_now, running, lanes_busy):
        """edge j + 1"""
        if apply_now:
            self.lane_sync[j + 2] = 1
            self.unit_sync[j + 3] = 1
            self.aligned_at = j + 4 if self.aligned_at is None or self.aligned else self.aligned_at
            self.applied.append(j)
        self.fault_flush = int(fault_now or (self.fault_flush and lanes_busy))
        self.running_q = int(bool(running))
        self.apply_history = [int(apply_now), self.apply_history[0]]
        if apply_now:
            self.phase_edge = j
        # divider, as in every clock unit; a re-phase only holds the count
        self.target = 0 if self.unit_sync.get(j, 0) else (self.target + 1) & 3
        if (self.count + 1) & 3 == self.target:
            self.count = (self.count + 1) & 3
        if self.aligned_at == j + 1:
            self.aligned = 1


def _top_side(case, feedback):
    """everything ahead of the lanes, cycle by cycle; returns the lane pins, the traces and the div4 stimulus"""
    from prstx_model import loop as loop_model
    from prstx_model import registers as register_model

    cycles = case["cycles"]
    registers = register_model.Registers()
    for address, data in case.get("setup", []):
        registers.write(address, data)
    registers.core.events = []
    config = registers.config()

    writes = {}
    for cycle, kind, address, data, _mask in case.get("apb", []):
        if kind == WRITE:
            writes.setdefault(cycle + APB_WRITE_DIV4, []).append((address, data))

    sources = [_Source(case["axis"][carrier]) for carrier in range(4)]
    occasions = set(case.get("occasion", []))
    sync = SyncControl(case.get("sync", []), case.get("aligned", True))
    registers.core.aligned = sync.aligned

    run = RunControl()
    buffers = [CarrierBuffer() for _ in range(4)]
    update = UpdateRegister()
    loop = loop_model.Loop()
    tvalid_seen = [0] * 4
    lane_in_data = [0] * 4
    lane_in_valid = [0] * 4
    feedback_valid = 0
    feedback_data = 0
    upd_strobe = 0
    upd_fcw = [0] * 4
    upd_phase = [0] * 4
    upd_delay = [0] * 4
    run_pin = 0
    lane_drain = 0
    gain_pin = [0] * 4
    release_pending = 0
    loop_edge_taken = 0
    commit_arm = None
    disarm_request = 0
    release_request = 0
    hold = 0

    names = ("run", "cfg_gain", "upd_strobe", "upd_fcw", "upd_phase", "upd_delay", "in_valid", "in_data",
             "sync_in")
    pins = [{name: [] for name in names} for _ in range(4)]
    traces = dict(lane_run=[], div_count=[0], fault_flush=[], hold=[])
    stim = []
    figures = dict(underflow=[0] * 4, first_underflow=[None] * 4, update_loads=[], loop_updates=[],
                   commit_loads=[], buffer_gate_cycles=0, loop_gate_cycles=0, div4_edges=[], sync_faults=[],
                   syncs_applied=[], aligned_edge=None, accepted_beats=[0] * 4, read_samples=[0] * 4)

    j = 0
    for k in range(cycles):
        figures["div4_edges"].append(j)
        for address, data in writes.get(k, []):
            registers.write(address, data)
        config = registers.config()
        for kind, value in registers.core.events:
            if kind == "commit":
                commit_arm = value
            elif kind == "release":
                release_request = 1
            elif kind == "disarm":
                disarm_request = 1
        registers.core.events = []

        offers = [source.offer(k) for source in sources]
        fb_valid, fb_data = feedback.get(k, (0, 0))
        occasion_pin = int(k in occasions)
        stim.append(dict(occasion=occasion_pin, fb_valid=fb_valid, fb_data=fb_data,
                         tvalid=[offer[0] for offer in offers], tdata=[offer[1] for offer in offers]))

        loop_out = loop.outputs()
        observe = config["cfg_observe"]
        buffer_busy = any(buffers[n].busy((run.lane_read >> n) & 1) for n in range(4))
        buffers_open = (any(tvalid_seen) or buffer_busy or any(lane_in_valid)
                        or run.occasion or run.pending or run.active())
        divided_running = buffer_busy or run.occasion or run.pending or run.active() or loop_out["busy"]

        while True:
            count = sync.count
            for lane in range(4):
                p = pins[lane]
                p["run"].append((run_pin >> lane) & 1)
                p["cfg_gain"].append(gain_pin[lane])
                p["upd_strobe"].append(upd_strobe)
                p["upd_fcw"].append(upd_fcw[lane])
                p["upd_phase"].append(upd_phase[lane])
                p["upd_delay"].append(upd_delay[lane])
                p["in_valid"].append(lane_in_valid[lane])
                p["in_data"].append(lane_in_data[lane])
                p["sync_in"].append(sync.lane_sync.get(j, 0))
            traces["lane_run"].append(run.lane_run)
            traces["fault_flush"].append(sync.fault_flush)

            # sync decision and the hold on the divided ports
            lanes_busy = run.lane_run != 0 or run_pin != 0 or lane_drain != 0
            running = lanes_busy or divided_running
            apply_now, fault_now, hold, phase = sync.decide(j, (registers.core.sticky >> 4) & 1)
            traces["hold"].append(int(hold))
            if apply_now:
                figures["syncs_applied"].append(j)
            if fault_now:
                figures["sync_faults"].append((j, phase))

            if count == 2:
                loop_open = (loop_out["busy"] or release_pending or update.armed or update.preset_strobe
                             or feedback_valid or (config["cfg_loop_enable"] and run.active()))
                loop_edge_taken_next = int(bool(loop_open))
            else:
                loop_edge_taken_next = loop_edge_taken

            # inputs of the clk_div4 edge that ends this div4 cycle, taken before the core edge
            if count == 3:
                presets = dict(preset_phase_select=update.preset_phase_select,
                               preset_delay_select=update.preset_delay_select,
                               preset_phase=sum(update.phase[n] << (32 * n) for n in range(4)),
                               preset_delay=sum(update.delay[n] << (24 * n) for n in range(4)),
                               preset_strobe=update.preset_strobe)
                release_now = release_pending

            # core edge
            if update.load:
                figures["update_loads"].append(j)
            next_strobe = update.load
            next_fcw = list(update.fcw)
            next_phase = list(update.phase)
            next_delay = list(update.delay)
            arm = commit_arm is not None and count == 0
            disarm = disarm_request and count == 0
            commit_load = run.occasion and update.armed and count == 0
            if commit_load:
                figures["commit_loads"].append(j + 1)
            if loop_out["update_request"] and count == 0:
                figures["loop_updates"].append((j + 1, loop_out["update_carrier"]))
            update.step(0, count, run.occasion, arm, commit_arm or 0, _split(config["cfg_fcw"], 32),
                        _split(config["cfg_phase"], 32), _split(config["cfg_delay"], 24),
                        loop_out["update_request"], loop_out["update_carrier"], loop_out["update_phase"],
                        loop_out["update_delay"], disarm)
            if arm:
                commit_arm = None
            if disarm:
                disarm_request = 0
            upd_strobe = next_strobe
            upd_fcw, upd_phase, upd_delay = next_fcw, next_phase, next_delay
            lane_drain = LANE_DRAIN if run_pin else max(lane_drain - 1, 0)
            run_pin = run.lane_run
            gain_pin = list(run.lane_gain)
            if release_request:
                release_pending = 1
                release_request = 0
            elif count == 3 and loop_edge_taken:
                release_pending = 0
            loop_edge_taken = loop_edge_taken_next

            if fault_now:
                registers.core.set_flags(0x10)
            sync.step(j, apply_now, fault_now, running, lanes_busy)
            registers.core.aligned = sync.aligned
            if sync.aligned and figures["aligned_edge"] is None and not case.get("aligned", True):
                figures["aligned_edge"] = j + 1
            traces["div_count"].append(sync.count)
            j += 1
            if count == 3 and sync.count == 0:
                break

        # clk_div4 edge
        if buffers_open:
            figures["buffer_gate_cycles"] += 1
            lane_in_data = [buffers[n].sample for n in range(4)]
            lane_in_valid = [buffers[n].sample_valid for n in range(4)]
            reference = (buffers[observe].sample, buffers[observe].sample_valid)
            for n in range(4):
                tvalid, tdata = offers[n]
                read = (run.lane_read >> n) & 1
                if read:
                    figures["read_samples"][n] += 1
                if buffers[n].step(0, 0, tvalid, tdata, read, hold):
                    sources[n].take()
                    figures["accepted_beats"][n] += 1
                if buffers[n].underflow:
                    figures["underflow"][n] = 1
                    if figures["first_underflow"][n] is None:
                        figures["first_underflow"][n] = k
        else:
            reference = (buffers[observe].sample, buffers[observe].sample_valid)
            if any(buffers[n].tready for n in range(4)):
                raise AssertionError("tready high while the buffer branch is closed")

        if loop_edge_taken:
            figures["loop_gate_cycles"] += 1
            inputs = dict(reset=0, cfg_observe=observe, cfg_loop_enable=config["cfg_loop_enable"],
                          cfg_window_length=config["cfg_window_length"], cfg_loop_delay=config["cfg_loop_delay"],
                          cfg_loop_gain=config["cfg_loop_gain"], lane_running=(run.lane_run >> observe) & 1,
                          reference_data=reference[0], reference_valid=reference[1],
                          feedback_data=feedback_data, feedback_valid=feedback_valid,
                          capture_release=release_now, read_request=0, read_reference=0, read_index=0,
                          **presets)
            loop.step(inputs)

        tvalid_seen = [offer[0] for offer in offers]
        feedback_valid = int(bool(fb_valid) and not hold)
        if fb_valid:
            feedback_data = fb_data
        run.step(0, occasion_pin, registers.core.config_valid, config["cfg_lane_enable"],
                 config["cfg_run_lead"], config["cfg_run_length"], _split(config["cfg_gain"], 16), hold)

    figures["div4_edges"].append(j)
    figures["core_cycles"] = j
    figures["sync_error"] = (registers.core.sticky >> 4) & 1
    captures = None
    if loop.capture_valid:
        captures = dict(fb=[(loop.feedback_memory[n >> 1] >> (32 * (n & 1))) & 0xFFFFFFFF for n in range(512)],
                        ref=[(loop.reference_memory[n >> 3] >> (8 * (n & 7))) & 0xFF for n in range(512)])
    return pins, traces, stim, figures, captures


def _split(packed, width):
    return [(packed >> (width * n)) & ((1 << width) - 1) for n in range(4)]


def _lanes(pins, div_count):
    from prstx_model import lane as lane_model

    core_cycles = len(div_count) - 1
    outputs = []
    for lane in range(4):
        p = dict(pins[lane])
        p["rst_n"] = [1] * core_cycles
        result = lane_model.simulate(p, div_count=div_count)
        outputs.append((list(result["out_data"][:core_cycles]), list(result["out_valid"][:core_cycles])))
    return outputs


def _combine(lane_outputs, traces, run_pins):
    div_count = traces["div_count"]
    core_cycles = len(div_count) - 1
    combiner = Combiner()
    hold = 0
    open_now = 0
    expect = []
    for j in range(core_cycles):
        blank = traces["fault_flush"][j]
        lane_data = [lane_outputs[n][0][j] for n in range(4)]
        lane_valid = [0 if blank else lane_outputs[n][1][j] for n in range(4)]
        expect.append((combiner.dac_valid, combiner.dac_data))
        # the gate enable taken in the count-2 cycle that steps to 3 holds until the next clk_div4 edge
        open_next = int(bool(traces["lane_run"][j] or run_pins[j] or hold or combiner.busy(lane_valid)))
        if open_now:
            combiner.step(0, lane_data, lane_valid)
        if run_pins[j]:
            hold = COMBINER_HOLD
        elif hold:
            hold -= 1
        if div_count[j] == 2 and div_count[j + 1] == 3:
            open_now = open_next
    return expect


def simulate(case):
    """case keys beyond the stimulus: sync, a list of clk_core edges (edge 4k starts div4 cycle k before any
    re-phase) on which sync_in is sampled high, and aligned, False for a case that starts at the first edge after a
    core reset on which the core registers run"""
    cycles = case["cycles"]
    feedback = {}
    for cycle, data in case.get("fb") or []:
        feedback[cycle] = (1, data & 0xFFFFFFFF)
    analog = case.get("analog")

    iterations = 0
    while True:
        pins, traces, stim, figures, captures = _top_side(case, feedback)
        lane_outputs = _lanes(pins, traces["div_count"])
        if not analog:
            break
        new_feedback = _observe(lane_outputs[analog["carrier"]], analog, cycles,
                                _observed_fcw(case, analog["carrier"]))
        iterations += 1
        if new_feedback == feedback or iterations > 64:
            break
        feedback = new_feedback

    core_cycles = figures["core_cycles"]
    run_pins = [sum(pins[n]["run"][j] << n for n in range(4)) for j in range(core_cycles)]
    expect = _combine(lane_outputs, traces, run_pins)
    figures["valid_samples"] = sum(1 for valid, _ in expect if valid)
    figures["analog_iterations"] = iterations
    result = dict(stim=stim, expect=expect, figures=figures)
    if captures is not None:
        result["captures"] = captures
    return result


def _observed_fcw(case, carrier):
    # the receiver is tuned to the observed carrier's programmed frequency
    fcw = 0
    for address, data in case.get("setup", []):
        if address == 0x0100 + 0x20 * carrier:
            fcw = data & 0xFFFFFFFF
    return fcw


def _observe(lane_output, analog, cycles, fcw):
    from prstx_model import observation

    out_data, out_valid = lane_output
    samples = observation.receive(out_data, out_valid, analog, cycles, fcw=analog.get("fcw", fcw))
    return {cycle: (1, data & 0xFFFFFFFF) for cycle, data in samples}
