import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_tables import bm_target_reset, interp_table

EQ_TAPS = 14

MARK_LENGTH = 30
WINDOW_LIMIT = 1024
MAX_SAMPLES = 20480
FLUSH_STEPS = 31
LOOP_DELAY = 10
GAIN_DELAY = 6
DECISION_WORDS = 512
DECISION_LIMIT = 20992

INTERP_COEF = interp_table()
BM_TARGET_RESET = bm_target_reset()

REGISTER_OFFSET = {
    "CTRL": 0x000,
    "STATUS": 0x004,
    "IRQ_STATUS": 0x008,
    "IRQ_ENABLE": 0x00C,
    "CAPTURE_COUNT": 0x010,
    "SM2_HINT": 0x014,
    "REFUSED": 0x018,
    "SEARCH_LEN": 0x020,
    "SEARCH_THRESH": 0x024,
    "MARK": 0x028,
    "MARK_POS": 0x02C,
    "MARK_PHASE": 0x030,
    "MARK_PEAK": 0x034,
    "DECISIONS": 0x038,
    "GAIN_INIT": 0x040,
    "LOOP_CFG": 0x044,
    "BM_CFG": 0x048,
    "NP_COEF": 0x04C,
    "LOOP_FREQ": 0x050,
    "BM_TARGET": 0x080,
    "EQ_COEF": 0x100,
}

CONFIG_REGISTERS = [
    "SEARCH_LEN", "SEARCH_THRESH", "MARK", "GAIN_INIT", "LOOP_CFG", "BM_CFG", "NP_COEF", "LOOP_FREQ",
]


def loop_cfg(kp, ki, kg):
    return (kp & 7) | ((ki & 7) << 4) | ((kg & 15) << 8)


def loop_freq(offset):
    # a sample period of 1 + offset bit periods
    preset = 2 ** 24 * (1.0 / (1.0 + offset) - 1.0)
    value = int(math.floor(abs(preset) + 0.5))
    return (-value if preset < 0 else value) & 0xFFFFFF


def bm_cfg(bms, erase_threshold):
    return (bms & 15) | ((erase_threshold & 255) << 8)


def np_coef(p1, p2):
    return (p1 & 63) | ((p2 & 63) << 8)


# the equalizer's main tap is C[eq_taps // 2], whose output the reversed filter
# delays by equalizer_delay steps
def main_tap(eq_taps):
    return eq_taps // 2


def equalizer_delay(eq_taps):
    return eq_taps - 1 - main_tap(eq_taps)


def first_decision_step(eq_taps):
    return main_tap(eq_taps) + equalizer_delay(eq_taps)


def reset_registers(eq_taps=EQ_TAPS):
    coefficients = [0] * eq_taps
    coefficients[main_tap(eq_taps)] = 256
    return {
        "SEARCH_LEN": 1024,
        "SEARCH_THRESH": 0,
        "MARK": 0,
        "GAIN_INIT": 256,
        "LOOP_CFG": loop_cfg(6, 7, 2),
        "BM_CFG": bm_cfg(6, 127),
        "NP_COEF": 0,
        "LOOP_FREQ": 0,
        "BM_TARGET": list(BM_TARGET_RESET),
        "EQ_COEF": coefficients,
    }


def register_writes(registers):
    writes = [(REGISTER_OFFSET[name], registers[name] & 0xFFFFFFFF) for name in CONFIG_REGISTERS]
    for index, value in enumerate(registers["BM_TARGET"]):
        writes.append((REGISTER_OFFSET["BM_TARGET"] + 4 * index, value & 0xFF))
    for index, value in enumerate(registers["EQ_COEF"]):
        writes.append((REGISTER_OFFSET["EQ_COEF"] + 4 * index, value & 0x3FF))
    return writes


def signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return low if value < low else high if value > high else value


def sat8(value):
    return -128 if value < -128 else 127 if value > 127 else value


def round_away(value, shift):
    half = 1 << (shift - 1)
    if value >= 0:
        return (value + half) >> shift
    return -((-value + half) >> shift)


class Fields:
    def __init__(self, registers, eq_taps):
        merged = reset_registers(eq_taps)
        merged.update(registers)
        self.search_len = merged["SEARCH_LEN"] & 0x7FF
        self.threshold = signed(merged["SEARCH_THRESH"], 13)
        self.mark = merged["MARK"] & 0x3FFFFFFF
        self.gain_init = merged["GAIN_INIT"] & 0xFFF
        self.kp = merged["LOOP_CFG"] & 7
        self.ki = (merged["LOOP_CFG"] >> 4) & 7
        self.kg = (merged["LOOP_CFG"] >> 8) & 15
        self.bms = merged["BM_CFG"] & 15
        self.erase_threshold = (merged["BM_CFG"] >> 8) & 255
        self.p1 = signed(merged["NP_COEF"], 6)
        self.p2 = signed(merged["NP_COEF"] >> 8, 6)
        self.loop_freq = signed(merged["LOOP_FREQ"], 24)
        self.targets = [signed(value, 8) for value in merged["BM_TARGET"]]
        self.coefficients = [signed(value, 10) for value in merged["EQ_COEF"]]
        if len(self.targets) != 32 or len(self.coefficients) != eq_taps:
            raise ValueError("BM_TARGET needs 32 entries and EQ_COEF needs EQ_TAPS entries")


class Capture:
    def __init__(self, samples):
        self.samples = list(samples)
        self.count = len(self.samples)

    def __call__(self, position):
        if 0 <= position < self.count:
            return self.samples[position]
        return 0


def correlation(capture, mark, position):
    total = 0
    for j in range(MARK_LENGTH):
        sample = capture(position + j)
        total += sample if (mark >> j) & 1 else -sample
    return total


def search_window(count, hint, search_len):
    length = min(search_len, WINDOW_LIMIT)
    if count < MARK_LENGTH or length == 0:
        return None
    top = count - MARK_LENGTH
    if hint is not None and hint + 3 < top:
        top = hint + 3
    return top, max(0, top - length + 1)


def phase_estimate(before, peak, after):
    numerator = after - before
    denominator = 2 * (2 * peak - before - after)
    if denominator <= 0:
        return 0
    if 32 * abs(numerator) >= 16 * denominator:
        quotient = 16
    else:
        quotient = (32 * abs(numerator)) // denominator
    phase = quotient if numerator >= 0 else -quotient
    return clamp(phase, -16, 15)


def search(capture, fields, hint):
    window = search_window(capture.count, hint, fields.search_len)
    result = {"window": window, "found": False, "position": 0, "phase": 0, "peak": 0, "best": None}
    if window is None:
        return result
    top, bottom = window

    # scan from the top down
    values = {}
    best_position = top
    best_value = None
    for position in range(top, bottom - 1, -1):
        value = correlation(capture, fields.mark, position)
        values[position] = value
        if best_value is None or value > best_value:
            best_position = position
            best_value = value
    values[top + 1] = correlation(capture, fields.mark, top + 1)
    values[bottom - 1] = correlation(capture, fields.mark, bottom - 1)
    result["best"] = (best_position, best_value)
    result["correlation"] = values
    if best_value < fields.threshold:
        return result

    result["found"] = True
    result["position"] = best_position
    result["peak"] = best_value
    result["phase"] = phase_estimate(values[best_position - 1], best_value, values[best_position + 1])
    return result


def acs(path_metrics, branch_metrics):
    updated = [0] * 16
    decisions = 0
    for state in range(16):
        low = (state & 7) << 1
        candidate0 = (path_metrics[low] + branch_metrics[state << 1]) & 1023
        candidate1 = (path_metrics[low | 1] + branch_metrics[(state << 1) | 1]) & 1023
        if 1 <= ((candidate0 - candidate1) & 1023) <= 511:
            updated[state] = candidate1
            decisions |= 1 << state
        else:
            updated[state] = candidate0
    return updated, decisions


def update_survivors(survivors, decisions):
    updated = [0] * 16
    for state in range(16):
        predecessor = ((state & 7) << 1) | ((decisions >> state) & 1)
        updated[state] = ((survivors[predecessor] << 1) & 0xFFFFFFFF) | (state >> 3)
    return updated


def erasure_flag(z, threshold):
    return 1 if abs(z) >= threshold else 0


def branch_metric(difference, shift):
    if difference > 127 or difference < -127:
        return 255
    return min(255, (difference * difference) >> shift)


TRACE_FIELDS = [
    "tau", "I", "phi", "window", "s", "y", "g", "u_full", "u", "e", "z", "q", "v", "eg", "gain_step", "te", "adj",
    "integrator", "integrator_next", "p1_product", "p2_product", "w", "flag", "d", "bm", "pm", "dec",
    "out_step", "out_decision", "out_flag",
]


def detect(capture, fields, position, phase, eq_taps, trace=False):
    table = INTERP_COEF
    reversed_coefficients = fields.coefficients[::-1]
    targets = fields.targets
    kp, ki, kg, bms = fields.kp, fields.ki, fields.kg, fields.bms
    p1, p2 = fields.p1, fields.p2
    erase_threshold = fields.erase_threshold
    samples = capture.samples
    count = capture.count

    # the run starts main_tap samples above the last bit before the mark, and decision r is
    # step r + first_step, whose equalizer output belongs to the sample of step r + main_tap
    lead = main_tap(eq_taps)
    delay = equalizer_delay(eq_taps)
    first_step = lead + delay
    tau = ((position - 1 + lead) << 16) + (phase << 11)
    gain = fields.gain_init << 8
    integrator = fields.loop_freq
    u_history = [0] * eq_taps
    adj_history = [0] * LOOP_DELAY
    eg_history = [0] * GAIN_DELAY
    z_previous = 0
    z_before = 0
    q_previous = 0
    path_metrics = [0] * 16
    survivors = [0] * 16

    flags = []
    decisions = []
    records = {name: [] for name in TRACE_FIELDS} if trace else None
    end_step = None
    limited = False
    step = 0
    while end_step is None or step < end_step + delay + FLUSH_STEPS:
        integer = tau >> 16
        phi = (tau >> 11) & 31
        if end_step is None and integer < 0:
            end_step = max(step, lead)

        # the decision limit stops the count, and the flush then runs over real samples
        if end_step is None and step == lead + DECISION_LIMIT:
            end_step = step
            limited = True

        # interpolator
        row = table[phi]
        base = integer - 3
        if base >= 0 and base + 7 < count:
            window = samples[base:base + 8]
        else:
            window = [samples[p] if 0 <= p < count else 0 for p in range(base, base + 8)]
        total = 0
        for j in range(8):
            total += row[j] * window[j]
        y = sat8((total + 64) >> 7)

        # gain
        u_full = (y * (gain >> 8) + 128) >> 8
        u = sat8(u_full)

        # equalizer
        u_history.pop()
        u_history.insert(0, u)
        accumulator = 0
        for j in range(eq_taps):
            accumulator += reversed_coefficients[j] * u_history[j]
        z = sat8(round_away(accumulator, 8))

        # slicer and errors
        q = clamp((z + 16) >> 5, -2, 2)
        v = 32 * q
        if v > 0:
            eg = z - v
        elif v < 0:
            eg = v - z
        else:
            eg = 0
        te = z * q_previous - z_previous * q

        # loop filter
        adj = clamp((te << kp) + (integrator >> 8), -32767, 32767)
        integrator_next = clamp(integrator + (te << ki), -(1 << 23), (1 << 23) - 1)

        # branch metrics
        w = z - ((p1 * z_previous + p2 * z_before + 16) >> 5)
        distances = [w - target for target in targets]
        metrics = [branch_metric(difference, bms) for difference in distances]
        flags.append(erasure_flag(z, erase_threshold))

        # add compare select and survivors
        path_metrics, decision_bits = acs(path_metrics, metrics)
        survivors = update_survivors(survivors, decision_bits)
        out_step = step - FLUSH_STEPS
        if out_step >= 0:
            decisions.append((survivors[0] >> 31) & 1)

        if trace:
            values = {
                "tau": tau, "I": integer, "phi": phi, "window": window, "s": total, "y": y, "g": gain,
                "u_full": u_full, "u": u, "e": accumulator, "z": z, "q": q, "v": v, "eg": eg,
                "gain_step": (eg * 16) >> kg, "te": te, "adj": adj, "integrator": integrator,
                "integrator_next": integrator_next, "p1_product": p1 * z_previous, "p2_product": p2 * z_before,
                "w": w, "flag": flags[-1], "d": distances, "bm": metrics, "pm": path_metrics, "dec": decision_bits,
                "out_step": out_step if out_step >= 0 else None,
                "out_decision": decisions[out_step] if out_step >= 0 else None,
                "out_flag": flags[out_step] if out_step >= 0 else None,
            }
            for name in TRACE_FIELDS:
                records[name].append(values[name])

        # loop updates
        tau = tau - 65536 - adj_history[-1]
        adj_history.pop()
        adj_history.insert(0, adj)
        gain = clamp(gain - ((eg_history[-1] * 16) >> kg), 0, (1 << 20) - 1)
        eg_history.pop()
        eg_history.insert(0, eg)
        integrator = integrator_next
        z_before = z_previous
        z_previous = z
        q_previous = q
        step += 1

    count = end_step - lead
    return (decisions[first_step:end_step + delay], flags[first_step:end_step + delay], count, limited,
            records)


def link_beats(decisions, flags):
    count = len(decisions)
    if count == 0:
        return []
    total_lanes = DECISION_WORDS * 64
    first_beat = (total_lanes - count) // 16
    beats = []
    for beat in range(first_beat, total_lanes // 16):
        data = 0
        for bit in range(16):
            index = total_lanes - 1 - (16 * beat + bit)
            if index < count:
                data |= decisions[index] << bit
                data |= flags[index] << (16 + bit)
            else:
                data |= 1 << (16 + bit)
        beats.append((data, 1 if beat == total_lanes // 16 - 1 else 0))
    return beats


def run_fragment(samples, registers=None, hint=None, eq_taps=EQ_TAPS, trace=False):
    if len(samples) % 4 or len(samples) > MAX_SAMPLES:
        raise ValueError("the capture holds a multiple of four samples, at most 20,480")
    fields = Fields(registers or {}, eq_taps)
    capture = Capture(samples)
    found = search(capture, fields, hint)
    result = {
        "found": found["found"],
        "position": found["position"],
        "phase": found["phase"],
        "peak": found["peak"],
        "decisions": [],
        "flags": [],
        "count": 0,
        "limited": False,
        "capture_count": capture.count,
        "hint_register": (0x80000000 | hint) if hint is not None else 0,
        "search": found,
        "trace": None,
    }
    if found["found"]:
        decisions, flags, count, limited, records = detect(capture, fields, found["position"], found["phase"], eq_taps,
                                                           trace)
        result.update(decisions=decisions, flags=flags, count=count, limited=limited, trace=records)
    result["beats"] = link_beats(result["decisions"], result["flags"])
    return result
