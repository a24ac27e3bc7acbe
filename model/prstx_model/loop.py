from prstx_model.fixed import round_shift, saturate, saturate_unsigned, unpack_iq, wrap32, wrap_signed

DELAY_LINE_SAMPLES = 1536
DELAY_LINE_WORDS = 192
CAPTURE_BASE_WORD = 192
MAX_LOOP_DELAY = 1535
MIN_LOOP_DELAY = 27
SETTLE_CYCLES = 48
ACCUMULATOR_BITS = 30
NORMALIZED_BITS = 16
GAIN_OFF = 15

# feedback_data cycle of a window's last sample to the cycle update_request is high
UPDATE_LATENCY = 10

# clk_div4 cycles from the last feedback sample at the pins to the corrected NCO phase
LOOP_LATENCY_DIV4 = 1 + UPDATE_LATENCY + 1

# atan(2^-i) in 2^-20 turn
ANGLE_TABLE = (131072, 77376, 40884, 20753, 10417, 5213, 2607, 1304,
               652, 326, 163, 81, 41, 20, 10, 5)
ANGLE_BITS = 20
CORDIC_GUARD = 2

IDLE = 0
WAIT = 1
WINDOW = 2


def quantize_reference(word):
    # s0.15 to s0.3, round half up and saturate, I in [3:0] and Q in [7:4]
    i_value, q_value = unpack_iq(word)
    i_small = saturate(round_shift(i_value, 12), 4)
    q_small = saturate(round_shift(q_value, 12), 4)
    return ((q_small & 15) << 4) | (i_small & 15)


def unpack_reference(sample):
    return wrap_signed(sample & 15, 4), wrap_signed((sample >> 4) & 15, 4)


def product(feedback_word, sample):
    # feedback times the conjugate of the reference
    f_i, f_q = unpack_iq(feedback_word)
    r_i, r_q = unpack_reference(sample)
    return f_i * r_i + f_q * r_q, f_q * r_i - f_i * r_q


def normalize(values, width=ACCUMULATOR_BITS, out_bits=NORMALIZED_BITS):
    # common left shift that keeps every value in range, then the top out_bits
    magnitude = 0
    for value in values:
        magnitude |= (value ^ (value >> (width - 1))) & ((1 << (width - 1)) - 1)
    shift = (width - 1) - magnitude.bit_length()
    return [(value << shift) >> (width - out_bits) for value in values]


def vector_cordic(x_value, y_value):
    # angle of (x, y) in 2^-16 turn, signed 16 bits
    x = x_value << CORDIC_GUARD
    y = y_value << CORDIC_GUARD
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 1 << (ANGLE_BITS - 1)
    for step, angle in enumerate(ANGLE_TABLE):
        if y >= 0:
            x, y, z = x + (y >> step), y - (x >> step), z + angle
        else:
            x, y, z = x - (y >> step), y + (x >> step), z - angle
    z = wrap_signed(z, ANGLE_BITS)
    return wrap_signed(round_shift(z, ANGLE_BITS - 16), 16)


def divide(numerator, denominator):
    # numerator / denominator as s0.15, radix 4, |numerator| <= denominator
    magnitude = abs(numerator)
    if magnitude >= denominator:
        quotient = 32767
    else:
        remainder = magnitude
        quotient = 0
        for _ in range(8):
            remainder <<= 2
            digit = min(3, remainder // denominator)
            remainder -= digit * denominator
            quotient = (quotient << 2) | digit
        quotient >>= 1
    return -quotient if numerator < 0 else quotient


def discriminator(early, late):
    e_re, e_im, l_re, l_im = normalize([early[0], early[1], late[0], late[1]])
    early_power = e_re * e_re + e_im * e_im
    late_power = l_re * l_re + l_im * l_im
    return late_power - early_power, late_power + early_power


def estimate(early, prompt, late):
    # sums of a window to (phase error, delay error, zero denominator)
    zero = early[0] == 0 and early[1] == 0 and late[0] == 0 and late[1] == 0
    # a zero prompt sum has no angle
    p_re, p_im = normalize([prompt[0], prompt[1]])
    phase_error = 0 if prompt[0] == 0 and prompt[1] == 0 else vector_cordic(p_re, p_im)
    numerator, denominator = discriminator(early, late)
    delay_error = 0 if zero else divide(numerator, denominator)
    return phase_error, delay_error, zero


def gain_shifts(gain):
    return gain & 15, (gain >> 4) & 15, (gain >> 8) & 15, (gain >> 12) & 15


def phase_term(error, shift):
    if shift == GAIN_OFF:
        return 0
    return (error << 16) >> shift


def delay_term(error, shift):
    if shift == GAIN_OFF:
        return 0
    return round_shift(error << 6, shift)


def filter_step(phase_state, delay_state, phase_error, delay_error, gain):
    # returns the new states and the update values
    phase_p, phase_i, delay_p, delay_i = gain_shifts(gain)
    new_phase = wrap32(phase_state - phase_term(phase_error, phase_i))
    new_delay = saturate_unsigned(delay_state - delay_term(delay_error, delay_i), 24)
    update_phase = wrap32(new_phase - phase_term(phase_error, phase_p))
    update_delay = saturate_unsigned(new_delay - delay_term(delay_error, delay_p), 24)
    return new_phase, new_delay, update_phase, update_delay


def field(value, index, width):
    return (value >> (width * index)) & ((1 << width) - 1)


class Loop:
    # step() once per clk_div4 cycle of the loop branch, it returns the outputs during that cycle

    INPUTS = ("reset", "cfg_observe", "cfg_loop_enable", "cfg_window_length", "cfg_loop_delay", "cfg_loop_gain",
              "lane_running", "reference_data", "reference_valid", "feedback_data", "feedback_valid",
              "preset_phase_select", "preset_delay_select", "preset_phase", "preset_delay", "preset_strobe",
              "capture_release", "read_request", "read_reference", "read_index")

    OUTPUTS = ("update_request", "update_carrier", "update_phase", "update_delay", "zero_denominator",
               "capture_valid", "busy", "loop_phase_state", "loop_delay_state", "loop_estimate", "read_data",
               "read_done")

    def __init__(self):
        self.history = [0] * 2048
        self.cycle = 0
        self.feedback_memory = [0] * 256
        self.reference_memory = [0] * 64
        self.clear()

    def clear(self):
        self.position = 0
        self.prev_observe = 0
        self.prev_length = 0
        self.prev_delay = 0
        self.state = IDLE
        self.wait_count = 0
        self.sample_count = 0
        self.window_carrier = 0
        self.window_capture = 0
        self.capture_valid = 0
        self.capture_closing = 0
        # pipeline tokens: (carrier, payload) or None
        self.products = None
        self.accumulator = [0] * 6
        self.closing = None
        self.held = None
        self.estimator = [None] * 5
        self.filtered = None
        self.phase_state = [0] * 4
        self.delay_state = [0] * 4
        self.estimate = [0] * 4
        self.update_request = 0
        self.update_carrier = 0
        self.update_phase = 0
        self.update_delay = 0
        self.loop_gain = 0
        self.zero_denominator = 0
        # capture writes
        self.feedback_low = 0
        self.feedback_pending = None
        self.reference_word = 0
        self.reference_queue = []
        # read-back
        self.read_request_seen = 0
        self.read_pending = None
        self.read_issued = None
        self.read_data = 0
        self.read_done = 0

    def outputs(self):
        busy = (self.state != IDLE or self.products is not None or self.closing is not None
                or self.held is not None or any(token is not None for token in self.estimator)
                or self.filtered is not None or self.capture_closing or self.feedback_pending is not None
                or self.reference_queue or self.read_request_seen or self.read_pending is not None
                or self.read_issued is not None or self.read_done or self.update_request
                or self.zero_denominator)
        phase_state = 0
        delay_state = 0
        estimate = 0
        for carrier in range(4):
            phase_state |= self.phase_state[carrier] << (32 * carrier)
            delay_state |= self.delay_state[carrier] << (24 * carrier)
            estimate |= self.estimate[carrier] << (32 * carrier)
        return dict(update_request=self.update_request, update_carrier=self.update_carrier,
                    update_phase=self.update_phase, update_delay=self.update_delay,
                    zero_denominator=self.zero_denominator, capture_valid=self.capture_valid,
                    busy=int(busy), loop_phase_state=phase_state, loop_delay_state=delay_state,
                    loop_estimate=estimate, read_data=self.read_data, read_done=self.read_done)

    def step(self, inputs):
        result = self.outputs()
        if inputs["reset"]:
            self.clear()
            self.history[self.cycle & 2047] = 0
            self.cycle += 1
            return result

        observe = inputs["cfg_observe"]
        length = inputs["cfg_window_length"]
        if length == 0 or length > 512:
            length = 512
        delay = min(inputs["cfg_loop_delay"], MAX_LOOP_DELAY)
        run_ok = inputs["cfg_loop_enable"] and inputs["lane_running"]
        phase_select = inputs["preset_phase_select"]
        delay_select = inputs["preset_delay_select"]
        strobe = inputs["preset_strobe"]

        def cancel(carrier):
            if not inputs["cfg_loop_enable"]:
                return True
            return bool(strobe and ((phase_select >> carrier) & 1 or (delay_select >> carrier) & 1))

        def survive(token):
            if token is None or cancel(token[0]):
                return None
            return token

        changed = (observe != self.prev_observe or inputs["cfg_window_length"] != self.prev_length
                   or inputs["cfg_loop_delay"] != self.prev_delay)
        restart = changed or cancel(observe)

        # reference samples by cycle at the port
        sample_now = quantize_reference(inputs["reference_data"]) if inputs["reference_valid"] else 0
        late = self.history[(self.cycle - delay - 1) & 2047]
        prompt = self.history[(self.cycle - delay) & 2047]
        early = self.history[(self.cycle - delay + 1) & 2047]

        # window control
        accept = self.state == WINDOW and inputs["feedback_valid"] and run_ok and not restart
        first = accept and self.sample_count == 0
        last = accept and self.sample_count == length - 1
        capture = accept and ((not self.capture_valid) if first else self.window_capture)

        next_state = self.state
        next_wait = self.wait_count
        next_count = self.sample_count
        next_carrier = self.window_carrier
        if not run_ok:
            next_state = IDLE
        elif restart or self.state == IDLE:
            next_state = WAIT
            next_wait = delay + SETTLE_CYCLES - 2
        elif self.state == WAIT:
            if self.wait_count == 0:
                next_state = WINDOW
                next_count = 0
                next_carrier = observe
            else:
                next_wait = self.wait_count - 1
        elif last:
            next_state = WAIT
            next_wait = delay + SETTLE_CYCLES - 2
        elif accept:
            next_count = self.sample_count + 1
        next_capture = (not self.capture_valid) if first else self.window_capture

        # capture writes and read-back share the two memories
        slot = self.position & 7
        reference_write = bool(self.reference_queue) and slot not in (0, 4)
        feedback_write = self.feedback_pending is not None
        issue = None
        if self.read_pending is not None:
            reference, index = self.read_pending
            if reference and slot not in (0, 4) and not reference_write:
                issue = self.read_pending
            if not reference and not feedback_write:
                issue = self.read_pending

        if self.read_issued is not None:
            reference, index = self.read_issued
            if reference:
                word = self.reference_memory[(index >> 1) & 63]
            else:
                word = self.feedback_memory[(index >> 1) & 255]
            next_read_data = (word >> (32 * (index & 1))) & 0xFFFFFFFF
        else:
            next_read_data = self.read_data
        next_read_done = int(self.read_issued is not None)

        if feedback_write:
            address, word = self.feedback_pending
            self.feedback_memory[address] = word
        next_reference_queue = list(self.reference_queue)
        if reference_write:
            address, word = next_reference_queue.pop(0)
            self.reference_memory[address] = word

        next_feedback_pending = None
        next_feedback_low = self.feedback_low
        next_reference_word = self.reference_word
        if capture:
            n = self.sample_count
            data = inputs["feedback_data"]
            if n & 1:
                next_feedback_pending = (n >> 1, (data << 32) | self.feedback_low)
            elif last:
                next_feedback_pending = (n >> 1, data)
            else:
                next_feedback_low = data
            lane = n & 7
            base = 0 if lane == 0 else self.reference_word
            base &= ~(0xFF << (8 * lane))
            word = base | (prompt << (8 * lane))
            next_reference_word = word
            if lane == 7 or last:
                next_reference_queue.append((n >> 3, word))

        capture_done = self.capture_closing and self.feedback_pending is None and not self.reference_queue
        next_capture_valid = int((self.capture_valid and not inputs["capture_release"]) or capture_done)
        if capture and last:
            next_capture_closing = 1
        elif capture_done:
            next_capture_closing = 0
        else:
            next_capture_closing = self.capture_closing

        # one read for each rise of read_request
        read_take = inputs["read_request"] and not self.read_request_seen and self.read_pending is None
        if issue is not None:
            next_read_pending = None
        elif read_take:
            next_read_pending = (inputs["read_reference"], inputs["read_index"])
        else:
            next_read_pending = self.read_pending

        # correlator
        next_products = None
        if accept:
            terms = [product(inputs["feedback_data"], sample) for sample in (early, prompt, late)]
            flat = [terms[0][0], terms[0][1], terms[1][0], terms[1][1], terms[2][0], terms[2][1]]
            next_products = (self.window_carrier, (flat, first, last))
        next_accumulator = self.accumulator
        next_closing = None
        token = survive(self.products)
        if self.products is not None:
            flat, was_first, was_last = self.products[1]
            if was_first:
                next_accumulator = list(flat)
            else:
                next_accumulator = [wrap_signed(a + b, ACCUMULATOR_BITS) for a, b in zip(self.accumulator, flat)]
            if token is not None and was_last:
                next_closing = (token[0], None)

        # estimator
        next_held = None
        token = survive(self.closing)
        if token is not None:
            sums = self.accumulator
            result_estimate = estimate((sums[0], sums[1]), (sums[2], sums[3]), (sums[4], sums[5]))
            next_held = (token[0], result_estimate)
        next_estimator = [survive(self.held)] + [survive(stage) for stage in self.estimator[:-1]]

        # loop filter
        next_filtered = None
        token = survive(self.estimator[-1])
        if token is not None:
            carrier, (phase_error, delay_error, zero) = token
            values = filter_step(self.phase_state[carrier], self.delay_state[carrier], phase_error, delay_error,
                                 self.loop_gain)
            next_filtered = (carrier, (phase_error, delay_error, zero, values))

        next_update_request = 0
        next_zero = 0
        next_update_carrier = self.update_carrier
        next_update_phase = self.update_phase
        next_update_delay = self.update_delay
        token = survive(self.filtered)
        next_phase_state = list(self.phase_state)
        next_delay_state = list(self.delay_state)
        next_estimate = list(self.estimate)
        if token is not None:
            carrier, (phase_error, delay_error, zero, values) = token
            if zero:
                next_zero = 1
            else:
                new_phase, new_delay, update_phase, update_delay = values
                next_phase_state[carrier] = new_phase
                next_delay_state[carrier] = new_delay
                next_estimate[carrier] = ((delay_error & 0xFFFF) << 16) | (phase_error & 0xFFFF)
                next_update_request = 1
                next_update_carrier = carrier
                next_update_phase = update_phase
                next_update_delay = update_delay
        if strobe:
            for carrier in range(4):
                if (phase_select >> carrier) & 1:
                    next_phase_state[carrier] = field(inputs["preset_phase"], carrier, 32)
                if (delay_select >> carrier) & 1:
                    next_delay_state[carrier] = field(inputs["preset_delay"], carrier, 24)

        # registers
        self.history[self.cycle & 2047] = sample_now
        self.cycle += 1
        self.position = (self.position + 1) % DELAY_LINE_SAMPLES
        self.prev_observe = observe
        self.prev_length = inputs["cfg_window_length"]
        self.prev_delay = inputs["cfg_loop_delay"]
        self.state = next_state
        self.wait_count = next_wait
        self.sample_count = next_count
        self.window_carrier = next_carrier
        self.window_capture = next_capture
        self.capture_valid = next_capture_valid
        self.capture_closing = next_capture_closing
        self.products = next_products
        self.accumulator = next_accumulator
        self.closing = next_closing
        self.held = next_held
        self.estimator = next_estimator
        self.filtered = next_filtered
        self.phase_state = next_phase_state
        self.delay_state = next_delay_state
        self.estimate = next_estimate
        self.update_request = next_update_request
        self.update_carrier = next_update_carrier
        self.update_phase = next_update_phase
        self.update_delay = next_update_delay
        self.zero_denominator = next_zero
        self.feedback_low = next_feedback_low
        self.feedback_pending = next_feedback_pending
        self.reference_word = next_reference_word
        self.reference_queue = next_reference_queue
        self.read_request_seen = int(bool(inputs["read_request"]))
        self.loop_gain = inputs["cfg_loop_gain"]
        self.read_pending = next_read_pending
        self.read_issued = issue
        self.read_data = next_read_data
        self.read_done = next_read_done
        return result
