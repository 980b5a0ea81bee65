# Hickory-LCAL reference model

import math

# Cycle relations, in clk_sym cycles
# Edge n ends cycle n-1 and starts cycle n; inputs driven in cycle n are taken at edge n+1.
SYNC_COMMON_EDGE = 4            # sync flop takes the pulse at E0, first common rising edge at E0+4
RESET_SYNC_STAGES = 3           # rst_n low in cycle n gives the clk_sym reset from cycle n+3
RESET_DIVIDER_EDGES = 16        # the dividers keep running this many clk_sym edges into reset
SLOW_RESET_RELEASE_EDGES = 15   # edges out of the clk_sym reset before the divided resets can fall, entering s = 3
LOAD_STROBE_EDGES = 2           # active tables change at the 2nd clk_sym edge after the load edge A+1
LLR_LATENCY = 5                 # word driven in cycle n is on llr_out in cycle n+5

# Ring timing, nominal
RING_LATENCY = 296              # clk_sym cycles from a listed ring access to its effect in the core
SYM_PERIOD_PS = 677.5
RING_PERIOD_PS = 10000.0
RING_FIRST_EDGE_PS = 3000.0
RING_RESET_STAGES = 2           # clk_ring edges through the ring node's reset synchroniser
RING_WRITE_SPACING = 150        # least gap between listed ring accesses after a write
RING_READ_SPACING = 2 * RING_LATENCY + 20   # least gap after a read, which must come back first

# Sequencer lengths, in clk_qtr cycles
FLUSH_CYCLES = 64
SAMPLE_UNIT = 128
DRAIN_CYCLES = 33
DUMP_CYCLES = 136

# Sizing
LANES = 32
LANES_PER_PHASE = LANES // 8
SLOTS = 18

# Sequencer states
WAIT_SYNC = "WAIT_SYNC"
FLUSH = "FLUSH"
SAMPLE = "SAMPLE"
DRAIN = "DRAIN"
DUMP = "DUMP"
UPDATE = "UPDATE"

# Register addresses
ADDRESS_CONTROL = 0x000
ADDRESS_WINDOW = 0x001
ADDRESS_DELAY = 0x002
ADDRESS_STATUS = 0x003

# Flip probability of an LLR of n steps, units of 2^-16
FLIP_PROBABILITY = (
    32768, 28693, 24743, 21025, 17625, 14595, 11955, 9702,
    7812, 6249, 4971, 3938, 3108, 2446, 1921, 1506,
    1179, 922, 720, 562, 439, 342, 267, 208,
    162, 126, 98, 77, 60, 47, 36, 28, 22,
)

COUNT_MAX = (1 << 24) - 1
FLIPS_MAX = (1 << 20) - 1


def flip_probability_formula(n):
    return math.floor(65536 / (1 + math.exp(n / 4)) + 0.5)


# Stimulus

def xorshift_next(state):
    state ^= (state << 13) & 0xFFFFFFFF
    state ^= state >> 17
    state ^= (state << 5) & 0xFFFFFFFF
    return state


def gray(value):
    return ((value >> 1) & 1, ((value >> 1) ^ value) & 1)


class Stimulus:
    """Slicer words and true levels of every clk_sym cycle of a run."""

    def __init__(self, seed, noise, cycles):
        if seed == 0:
            raise ValueError("SEED must be nonzero")
        self.seed = seed
        self.noise = noise
        self.codes = []
        self.levels = []
        state = seed & 0xFFFFFFFF
        for _ in range(cycles + 8):
            codes = bytearray(72)
            levels = bytearray(72)
            for i in range(72):
                state ^= (state << 13) & 0xFFFFFFFF
                state ^= state >> 17
                state ^= (state << 5) & 0xFFFFFFFF
                level = state & 3
                n1 = (state >> 2) & 31
                n2 = (state >> 7) & 31
                offset = ((n1 + n2 - 31) * noise) >> 3
                code = 16 + 32 * level + offset
                if code < 0:
                    code = 0
                elif code > 127:
                    code = 127
                codes[i] = code
                levels[i] = level
            self.codes.append(bytes(codes))
            self.levels.append(bytes(levels))

    def flips(self, cycle, index):
        code = self.codes[cycle][index]
        level = self.levels[cycle][index]
        hard = gray(code >> 5)
        true = gray(level)
        return hard[0] ^ true[0], hard[1] ^ true[1]


_STIMULUS_CACHE = {}


def stimulus_for(seed, noise, cycles):
    key = (seed, noise)
    cached = _STIMULUS_CACHE.get(key)
    if cached is None or len(cached.codes) < cycles + 8:
        cached = Stimulus(seed, noise, cycles)
        _STIMULUS_CACHE[key] = cached
    return cached


# Tables and mapper

def default_phase_table():
    entries = []
    for bit in range(2):
        for segment in range(8):
            if bit == 0:
                entries.append((32 * segment - 128, 8))
            elif segment < 4:
                entries.append((32 * segment - 64, 8))
            else:
                entries.append((192 - 32 * segment, -8))
    return tuple(entries)


def default_tables():
    return [default_phase_table() for _ in range(8)]


def entry_index(bit, segment):
    return 8 * bit + segment


def llr_value(offset, slope, fraction):
    accumulator = 4 * offset + slope * fraction
    value = (accumulator + 8) >> 4
    return max(-32, min(31, value))


def llr_of_code(phase_table, bit, code):
    offset, slope = phase_table[entry_index(bit, code >> 4)]
    return llr_value(offset, slope, code & 15)


def table_hex(phase_table):
    value = 0
    for index, (offset, slope) in enumerate(phase_table):
        field = ((slope & 0xFF) << 8) | (offset & 0xFF)
        value |= field << (16 * index)
    return "%064x" % value


def signum(value):
    return (value > 0) - (value < 0)


def clamp_byte(value):
    return max(-128, min(127, value))


# LMS engine

def lms_errors(phase_table, bit, counts, flips):
    """Sign of measured minus predicted flips for the 16 half-segments of one phase and bit."""
    errors = []
    for half in range(16):
        measured = 0
        predicted = 0
        for code in range(8 * half, 8 * half + 8):
            measured += flips[code]
            magnitude = abs(llr_of_code(phase_table, bit, code))
            predicted += counts[code] * FLIP_PROBABILITY[magnitude]
        errors.append(signum(65536 * measured - predicted))
    return errors


def gray_sign(bit, segment):
    """Sign of the segment's LLR under the Gray map, as the default table carries it."""
    if bit == 0:
        negative = segment < 4
    else:
        negative = segment in (0, 1, 6, 7)
    return -1 if negative else 1


def step_direction(accumulator, bit, segment):
    """Sign of acc, or the segment's Gray sign where acc is 0, so an LLR of 0 can still step."""
    direction = signum(accumulator)
    if direction == 0:
        return gray_sign(bit, segment)
    return direction


def lms_step_entry(offset, slope, error_low, error_high, gain, bit, segment):
    """Step one segment; returns offset, slope and whether a clamp took place."""
    accumulator_low = 4 * offset + slope * 4
    accumulator_high = 4 * offset + slope * 12
    step_low = -step_direction(accumulator_low, bit, segment) * error_low * gain
    step_high = -step_direction(accumulator_high, bit, segment) * error_high * gain
    offset_sum = offset + step_low
    slope_sum = slope + signum(step_high - step_low) * gain
    saturated = offset_sum != clamp_byte(offset_sum) or slope_sum != clamp_byte(slope_sum)
    return clamp_byte(offset_sum), clamp_byte(slope_sum), saturated


def lms_step_tables(tables, counts, flips, gain):
    """Step all phases; counts[p][code], flips[p][bit][code] summed over the phase's lanes."""
    new_tables = []
    changed = False
    saturated = False
    for phase in range(8):
        entries = list(tables[phase])
        for bit in range(2):
            errors = lms_errors(tables[phase], bit, counts[phase], flips[phase][bit])
            for segment in range(8):
                index = entry_index(bit, segment)
                offset, slope = entries[index]
                new_offset, new_slope, clamped = lms_step_entry(
                    offset, slope, errors[2 * segment], errors[2 * segment + 1], gain, bit, segment)
                saturated = saturated or clamped
                if (new_offset, new_slope) != (offset, slope):
                    changed = True
                entries[index] = (new_offset, new_slope)
        new_tables.append(tuple(entries))
    return new_tables, changed, saturated


# Lane slots

def lane_symbol(lane, slot_counter):
    phase = lane // LANES_PER_PHASE
    index = lane % LANES_PER_PHASE
    slot = ((SLOTS * index) // LANES_PER_PHASE + slot_counter) % SLOTS
    return 8 * slot + phase


LANE_SYMBOLS = [[lane_symbol(lane, counter) for counter in range(SLOTS)] for lane in range(LANES)]


# Scenario

class Scenario:
    """Timed input events of one run, and the equalizer's reactive handshake policy."""

    def __init__(self, name, seed, noise, cycles):
        self.name = name
        self.seed = seed
        self.noise = noise
        self.cycles = cycles
        self.events = []
        self.ack_rise_delay = 6
        self.ack_fall_delay = 6
        self.ack_rise_overrides = {}
        self.freeze_rules = []
        self.measure = None
        self.idle_flips = False
        self.notes = []
        self.loose = []
        self.part_starts = []

    def add(self, cycle, kind, *arguments, **options):
        self.events.append((cycle, kind, arguments, options))

    def ring_write(self, cycle, address, data, hop=0, **options):
        self.add(cycle, "RW", hop, address, data, **options)

    def ring_read(self, cycle, address, hop=0, **options):
        self.add(cycle, "RR", hop, address, **options)

    def ring_dropped(self, cycle, operation, address, data=0, hop=0):
        """A frame that the node must drop, since it meets a reset: no effect, no reply, idle output."""
        self.add(cycle, "RX", operation, hop, address, data)


# Ring clock edges
# The testbench puts clk_sym edge n at floor(n * 677.5) ps, drives a pin 100 ps after the edge, and
# starts a listed ring access at the first clk_ring edge after clk_sym edge n.

PIN_DRIVE_DELAY_PS = 100


def sym_edge_ps(cycle):
    return math.floor(cycle * SYM_PERIOD_PS)


def ring_edge_ps(index):
    return RING_FIRST_EDGE_PS + index * RING_PERIOD_PS


def ring_edge_after(time_ps):
    """Index of the first clk_ring edge later than time_ps."""
    return max(0, math.floor((time_ps - RING_FIRST_EDGE_PS) / RING_PERIOD_PS) + 1)


def pin_ring_edge(cycle):
    """First clk_ring edge that samples a pin driven in clk_sym cycle n."""
    return ring_edge_after(sym_edge_ps(cycle) + PIN_DRIVE_DELAY_PS)


def cycle_for_header(edge):
    """Earliest listed cycle whose access, on a free ring, has its header sampled at clk_ring edge `edge`."""
    start_ps = ring_edge_ps(edge - 2)
    cycle = math.floor(start_ps / SYM_PERIOD_PS)
    while sym_edge_ps(cycle) < start_ps:
        cycle += 1
    return cycle


# Block

class Result:
    def __init__(self):
        self.lines = []
        self.state_entries = []
        self.request_rises = []
        self.request_falls = []
        self.loads = []
        self.replies = []
        self.windows = []
        self.valid_frames = []
        self.table_history = []
        self.update_counts = []
        self.final_tables = None
        self.core_ready = []

    def entries(self, state):
        return [cycle for cycle, name in self.state_entries if name == state]


class Block:
    """Cycle model of lcal at its ports, stepped once per clk_sym edge."""

    def __init__(self, scenario, ring_latency=RING_LATENCY, mutant=None):
        self.scenario = scenario
        self.ring_latency = ring_latency
        self.mutant = mutant
        self.stimulus = stimulus_for(scenario.seed, scenario.noise, scenario.cycles)
        self.result = Result()
        self._prepare_pins()
        self._prepare_ring()
        self._reset_sym()
        self._reset_slow()
        self.rst_pipeline = [True] * (RESET_SYNC_STAGES - 1)
        self.rst_sym = True
        self.rst_slow = True
        self.divider = 0
        self.reset_run = RESET_DIVIDER_EDGES
        self.release_count = 0
        self.core_ready = False
        self.half_index = 0
        self.banks = [[[0, 0, 0] for _ in range(128)] for _ in range(LANES)]
        self.lane_last = [None] * LANES
        self.delay_frames = []
        self.slot_counter = 0
        self.window_frames = 0
        self.window_pairs = []
        self.window_id = 0

    # Pins

    def _prepare_pins(self):
        self.rst_changes = []
        self.sync_cycles = set()
        self.frz_changes = []
        self.ack_changes = []
        self.dec_changes = [(-1, 16)]
        for cycle, kind, arguments, options in self.scenario.events:
            if kind == "RST":
                self.rst_changes.append((cycle, arguments[0]))
            elif kind == "SYNC":
                self.sync_cycles.add(cycle)
            elif kind == "FRZ":
                self.frz_changes.append((cycle, arguments[0]))
            elif kind == "ACK":
                self.ack_changes.append((cycle, arguments[0]))
            elif kind == "DEC":
                self.dec_changes.append((cycle, arguments[0]))
        self.rst_changes.sort()
        self.frz_changes.sort()
        self.dec_changes.sort()
        self.rst_pin = 1
        self.frz_pin = 0
        self.ack_pin = 0
        self.reactive = []
        self.request_index = 0

    def _pin_value(self, changes, cycle, default):
        value = default
        for change_cycle, change_value in changes:
            if change_cycle <= cycle:
                value = change_value
            else:
                break
        return value

    def decoder_latency(self, cycle):
        return self._pin_value(self.dec_changes, cycle, 16)

    # Ring

    def _prepare_ring(self):
        accesses = []
        for cycle, kind, arguments, options in self.scenario.events:
            if kind in ("RW", "RR"):
                accesses.append((cycle, kind, arguments, options))
        accesses.sort(key=lambda access: access[0])
        self.ring_pending = []
        busy_until = 0
        for cycle, kind, arguments, options in accesses:
            start = max(cycle, busy_until)

            # An access placed by clk_ring edge next to a reset gives its own latency
            effective = start + options.get("latency", self.ring_latency)
            record = {"cycle": cycle, "kind": kind, "hop": arguments[0], "address": arguments[1],
                      "data": arguments[2] if kind == "RW" else 0, "effective": effective,
                      "options": options}
            self.ring_pending.append(record)
            if kind == "RR":
                busy_until = start + 2 * self.ring_latency
            else:
                busy_until = start + 2
        self.ring_pending.sort(key=lambda record: record["effective"])

    # Resets

    def _reset_sym(self):
        self.sync_q = False
        self.phase = 0
        self.sync_event = False
        self.load_strobe = False
        self.active = default_tables()

    def _reset_slow(self):
        self.state = WAIT_SYNC
        self.count = 0
        self.frz_first = 0
        self.frz_synced = 0
        self.frz_q = 0
        self.ack_q = 0
        self.req = 0
        self.frz_ack = 0
        self.load_go = 0
        self.load_due = False
        self.sync_latched = False
        self.frz_latched = False
        self.window_active = 1
        self.delay_active = 20
        self.enable = 0
        self.gain = 1
        self.load_request = 0
        self.ack_before_sync = 0 if self.mutant == "release20" else 1
        self.window_written = 1
        self.delay_written = 20
        self.window_pending = False
        self.delay_pending = False
        self.windows_done = 0
        self.saturation = 0
        self.seed_refused = 0
        self.overrun = 0
        self.synced = 0
        self.shadow = default_tables()
        self.lms_enable = 0
        self.lms_gain = 0
        self.lms_changed = False
        self.dump_counts = None

    @staticmethod
    def window_value(written):
        return written if written else 1

    @staticmethod
    def delay_value(written):
        if written == 0:
            return 1
        return min(written, 64)

    # Registers

    def _load_pending(self):
        return bool(self.load_request or (self.state == UPDATE and self.load_due) or self.load_go)

    def read_register(self, address):
        if address == ADDRESS_CONTROL:
            return (self.enable | (self.gain << 1) | (self.load_request << 4)
                    | (self.ack_before_sync << 5))
        if address == ADDRESS_WINDOW:
            return self.window_written & 0xFF
        if address == ADDRESS_DELAY:
            return self.delay_written & 0x7F
        if address == ADDRESS_STATUS:
            value = self.windows_done & 0xFF
            value |= self.frz_ack << 8
            value |= self.saturation << 9
            value |= int(self.window_pending or self.delay_pending) << 10
            value |= self.seed_refused << 11
            value |= int(self._load_pending()) << 12
            value |= self.req << 13
            value |= self.synced << 14
            value |= self.overrun << 15
            return value
        if 0x200 <= address <= 0x3FF:
            tables = self.shadow if address & 0x100 else self.active
            phase = (address >> 5) & 7
            bit = (address >> 4) & 1
            segment = (address >> 1) & 7
            offset, slope = tables[phase][entry_index(bit, segment)]
            field = slope if address & 1 else offset
            return field & 0xFFFF
        return 0

    def write_register(self, address, data):
        if address == ADDRESS_CONTROL:
            self.enable = data & 1
            self.gain = (data >> 1) & 7
            if data & 0x10:
                self.load_request = 1
            if self.mutant != "release20":
                self.ack_before_sync = (data >> 5) & 1
        elif address == ADDRESS_WINDOW:
            self.window_written = data & 0xFF
            self.window_pending = True
        elif address == ADDRESS_DELAY:
            self.delay_written = data & 0x7F
            self.delay_pending = True
        elif address == ADDRESS_STATUS:
            if data & (1 << 9):
                self.saturation = 0
            if data & (1 << 11):
                self.seed_refused = 0
            if data & (1 << 15):
                self.overrun = 0
        elif 0x300 <= address <= 0x3FF:
            accepted = (self.enable == 0 and self.state != DUMP and self.req == 0
                        and not self._load_pending())
            if not accepted:
                self.seed_refused = 1
                return
            phase = (address >> 5) & 7
            bit = (address >> 4) & 1
            segment = (address >> 1) & 7
            index = entry_index(bit, segment)
            entries = list(self.shadow[phase])
            offset, slope = entries[index]
            field = data & 0xFF
            if field & 0x80:
                field -= 256
            if address & 1:
                slope = field
            else:
                offset = field
            entries[index] = (offset, slope)
            self.shadow[phase] = tuple(entries)

    def _ring_access(self, record, cycle):
        if record["hop"] != 0:
            return
        in_reset = self.rst_slow
        if record["kind"] == "RW":
            if in_reset:
                raise ScenarioError("%s: ring write at cycle %d reaches the core in reset"
                                    % (self.scenario.name, record["cycle"]))
            self.write_register(record["address"], record["data"])
            return
        if in_reset:
            raise ScenarioError("%s: ring read at cycle %d reaches the core in reset"
                                % (self.scenario.name, record["cycle"]))
        record["reply"] = (2, self.read_register(record["address"]))
        record["sampled"] = cycle

    # Equalizer policy

    def _equalizer(self, cycle, request_old, request_new):
        if request_new and not request_old:
            index = self.request_index
            self.request_index += 1
            self.result.request_rises.append(cycle)
            delay = self.scenario.ack_rise_overrides.get(index, self.scenario.ack_rise_delay)
            if delay is not None:
                self.reactive.append((cycle + delay, "ACK", 1))
            for rule_index, offset, duration in self.scenario.freeze_rules:
                if rule_index == index:
                    self.reactive.append((cycle + offset, "FRZ", 1))
                    self.reactive.append((cycle + offset + duration, "FRZ", 0))
        if request_old and not request_new:
            self.result.request_falls.append(cycle)

            # Cancel an acknowledge not yet given, as after a reset
            self.reactive = [event for event in self.reactive if event[1:] != ("ACK", 1)]
            if self.ack_pin:
                self.reactive.append((cycle + self.scenario.ack_fall_delay, "ACK", 0))

    def _drive_pins(self, cycle):
        """Set the pin values of this cycle, static events first, then reactive ones."""
        for change_cycle, value in self.rst_changes:
            if change_cycle == cycle:
                self.rst_pin = value
        for change_cycle, value in self.frz_changes:
            if change_cycle == cycle:
                self.frz_pin = value
        for change_cycle, value in self.ack_changes:
            if change_cycle == cycle:
                self.ack_pin = value
        remaining = []
        for event_cycle, kind, value in self.reactive:
            if event_cycle == cycle:
                if kind == "FRZ":
                    self.frz_pin = value
                else:
                    self.ack_pin = value
                self.result.lines.append((cycle, kind, (value,)))
            elif event_cycle > cycle:
                remaining.append((event_cycle, kind, value))
        self.reactive = remaining

    # Histogram path

    def _lane_update(self, lane, code, msb_flip, lsb_flip):
        entry = self.banks[lane][code]
        last = self.lane_last[lane]
        base = (entry[0], entry[1], entry[2])

        # Mutants of the forwarding path, for checking that a run observes them
        if last is not None and last[1] == code:
            last_index, last_code, last_read, last_sum, last_window = last
            if self.mutant == "no_forward" and last_index == self.half_index - 1:
                base = last_read
            if self.mutant == "stale_forward" and last_window != self.window_id:
                base = last_sum

        total = (min(COUNT_MAX, base[0] + 1), min(FLIPS_MAX, base[1] + msb_flip),
                 min(FLIPS_MAX, base[2] + lsb_flip))
        entry[0], entry[1], entry[2] = total
        self.lane_last[lane] = (self.half_index, code, base, total, self.window_id)

    def _half_edge(self, edge):
        self.half_index += 1
        old_state = self.state

        # Write the frame of this edge
        valid = old_state == SAMPLE and not self.rst_slow
        if valid:
            counter = self.slot_counter
            self.slot_counter = (counter + 1) % SLOTS
            due = self.half_index + self.delay_active
            self.delay_frames.append((due, edge, counter, self.delay_active))
        else:
            self.slot_counter = 0

        # Clear valid flags outside SAMPLE and DRAIN
        if old_state not in (SAMPLE, DRAIN) or self.rst_slow:
            self.delay_frames = []
            return

        # Pair frames leaving the delay line with the mask
        while self.delay_frames and self.delay_frames[0][0] == self.half_index:
            due, write_edge, counter, delay = self.delay_frames.pop(0)
            self._pair(write_edge, edge, counter, delay)

    def _pair(self, write_edge, pair_edge, counter, delay):
        self.window_pairs.append((write_edge, pair_edge, delay))
        stimulus = self.stimulus
        self.window_frames += 1
        for lane in range(LANES):
            symbol = LANE_SYMBOLS[lane][counter]
            word_cycle = write_edge - 3 + symbol // 72
            index = symbol % 72
            code = stimulus.codes[word_cycle][index]
            msb_flip, lsb_flip = stimulus.flips(word_cycle, index)
            self._lane_update(lane, code, msb_flip, lsb_flip)

    def _clear_banks(self):
        for lane in range(LANES):
            for entry in self.banks[lane]:
                entry[0] = 0
                entry[1] = 0
                entry[2] = 0
        self.window_frames = 0
        self.window_pairs = []

    def _bank_sums(self):
        counts = [[0] * 128 for _ in range(8)]
        flips = [[[0] * 128 for _ in range(2)] for _ in range(8)]
        for lane in range(LANES):
            phase = lane // LANES_PER_PHASE
            bank = self.banks[lane]
            phase_counts = counts[phase]
            msb = flips[phase][0]
            lsb = flips[phase][1]
            for code in range(128):
                entry = bank[code]
                phase_counts[code] += entry[0]
                msb[code] += entry[1]
                lsb[code] += entry[2]
        return counts, flips

    # Sequencer

    def _enter(self, state, edge):
        self.state = state
        self.count = 0
        self.result.state_entries.append((edge, state))
        if state == FLUSH:
            self.sync_latched = False
            self.frz_latched = False
            self._take_pending()
            self._clear_banks()
        elif state == SAMPLE:
            self._take_pending()
            self._clear_banks()
            self.window_id += 1
            self.result.windows.append({"sample": edge, "window": self.window_active,
                                        "delay": self.delay_active})

    def _core_ready_edge(self, edge, ready):
        """Record the clk_qtr edges at which the ring node's view of the core changes at its source."""
        if ready != self.core_ready:
            self.core_ready = ready
            self.result.core_ready.append((edge, ready))

    def _take_pending(self):
        self.window_active = self.window_value(self.window_written)
        self.delay_active = self.delay_value(self.delay_written)
        self.window_pending = False
        self.delay_pending = False

    def _qtr_edge(self, edge):
        frz_pin = self.frz_pin
        ack_pin = self.ack_pin
        self._core_ready_edge(edge, not self.rst_slow)
        if self.rst_slow:
            frz_first = self.frz_first
            self._reset_slow()

            # Mutant: freeze synchroniser stages without reset
            if self.mutant == "unreset_freeze_sync":
                self.frz_first = frz_pin
                self.frz_synced = frz_first
            while self.ring_pending and self.ring_pending[0]["effective"] is not None \
                    and self.ring_pending[0]["effective"] <= edge:
                record = self.ring_pending.pop(0)
                if record["hop"] == 0:
                    raise ScenarioError("%s: ring access listed at cycle %d reaches the core in reset"
                                        % (self.scenario.name, record["cycle"]))
            return

        # A CONTROL write at this edge changes bit 5 for the acknowledge from the next edge
        ack_before_sync = self.ack_before_sync

        # Apply ring accesses due at this edge
        while self.ring_pending and self.ring_pending[0]["effective"] is not None \
                and self.ring_pending[0]["effective"] <= edge:
            record = self.ring_pending.pop(0)
            self._ring_access(record, edge)
            self.result.replies.append(record)

        sync_event = self.sync_event
        frz = self.frz_q
        ack = self.ack_q
        req = self.req
        load_go = self.load_go
        state = self.state
        count = self.count

        # Freeze synchroniser, used in WAIT_SYNC alone
        frz_synced = self.frz_synced
        self.frz_synced = self.frz_first
        self.frz_first = frz_pin
        self.frz_q = frz_synced if state == WAIT_SYNC else frz_pin
        self.ack_q = ack_pin
        if state == WAIT_SYNC:
            # Bit 5 lets the acknowledge rise before the first sync pulse; once high it holds
            # until the freeze flop falls, whatever is written to the bit.
            hold = self.frz_ack and self.mutant != "no_ack_hold"
            self.frz_ack = int(bool(frz and (ack_before_sync or hold)))
        else:
            self.frz_ack = int(frz and not req and not load_go)

        if state == WAIT_SYNC:
            if sync_event:
                self.synced = 1
                self._enter(FLUSH, edge)
            return

        if state in (FLUSH, SAMPLE):
            if sync_event or frz:
                self._enter(FLUSH, edge)
            elif state == FLUSH and count == FLUSH_CYCLES - 1:
                self._enter(SAMPLE, edge)
            elif state == SAMPLE and count == SAMPLE_UNIT * self.window_active - 1:
                self._enter(DRAIN, edge)
            else:
                self.count = count + 1
            return

        self.sync_latched = self.sync_latched or bool(sync_event)
        self.frz_latched = self.frz_latched or bool(frz)

        if state == DRAIN:
            if count == DRAIN_CYCLES - 1:
                self._enter(DUMP, edge)
                self.lms_enable = self.enable
                self.lms_gain = self.gain
                self.lms_changed = False
                self.dump_counts = self._bank_sums()
                self.result.valid_frames.extend(self.window_pairs)
                self._clear_banks()
            else:
                self.count = count + 1
            return

        if state == DUMP:
            if count == DUMP_CYCLES - 1:
                self._finish_dump(edge)
                self._enter(UPDATE, edge)
                self.load_due = self.lms_changed or bool(self.load_request)
                if self.load_due and not frz and not ack:
                    self.req = 1
            else:
                self.count = count + 1
            return

        # UPDATE
        if not self.load_due:
            self._leave_update(edge)
            return
        if load_go:
            self.req = 0
            self.load_go = 0
            self.load_request = 0
            self.load_due = False
            self._leave_update(edge)
            return
        if req and ack:
            self.load_go = 1
            self.result.loads.append(edge)
        elif not req and not frz and not ack:
            self.req = 1
        self.count = count + 1

    def _leave_update(self, edge):
        if self.sync_latched or self.frz_latched:
            self._enter(FLUSH, edge)
        else:
            self._enter(SAMPLE, edge)

    def _finish_dump(self, edge):
        self.windows_done = (self.windows_done + 1) & 0xFF
        counts, flips = self.dump_counts
        self.result.update_counts.append(sum(sum(phase) for phase in counts))
        if not self.lms_enable or self.lms_gain == 0:
            return
        tables, changed, saturated = lms_step_tables(self.shadow, counts, flips, self.lms_gain)
        self.shadow = tables
        self.lms_changed = changed
        if saturated:
            self.saturation = 1

    # Clock generation and the clk_sym domain

    def step(self, cycle):
        """Run edge cycle+1 with the pins of cycle."""
        edge = cycle + 1
        rst_pin = self.rst_pin
        sync_pin = cycle in self.sync_cycles

        # Reset synchroniser
        rst_sym_next = self.rst_pipeline[-1]
        rst_pipeline_next = [rst_pin == 0] + self.rst_pipeline[:-1]

        # Phase counter and divider
        # The phase counter and the divider run on into the clk_sym reset and park at s = 0 only after
        # RESET_DIVIDER_EDGES edges of it, so a shorter reset keeps their phase.
        park = self.rst_sym and self.reset_run >= RESET_DIVIDER_EDGES
        if self.rst_sym and self.mutant == "reset_phase" and not park:
            phase_next = 0
            divider_next = (self.divider + 1) % 4
        elif park:
            phase_next = (self.phase + 1) % 4 if self.phase != 0 else 0
            divider_next = (self.divider + 1) % 4 if self.divider != 0 else 0
        elif self.sync_q:
            phase_next = 1
            divider_next = 1 if self.divider == 0 else self.divider
        else:
            phase_next = (self.phase + 1) % 4
            divider_next = (self.divider + 1) % 4 if self.divider == self.phase else self.divider
        if self.rst_sym:
            self.reset_run = min(self.reset_run + 1, RESET_DIVIDER_EDGES)
        else:
            self.reset_run = 0
        moved = divider_next != self.divider
        half_edge = moved and divider_next in (0, 2)
        qtr_edge = moved and divider_next == 0

        # Sync event
        if self.rst_sym:
            sync_event_next = False
        elif self.sync_q:
            sync_event_next = True
        else:
            sync_event_next = self.sync_event and self.phase != 3
        sync_q_next = sync_pin and not self.rst_slow

        # Slow resets
        # They release on the edge that enters s = 3, the first such edge once the clk_sym reset has been
        # low for SLOW_RESET_RELEASE_EDGES edges; after a long reset the divider is there exactly then.
        if rst_sym_next:
            rst_slow_next = True
            release_count = 0
        elif self.rst_slow and not self.rst_sym:
            release_count = min(self.release_count + 1, SLOW_RESET_RELEASE_EDGES)
            on_entry = self.phase == 2 or self.mutant == "reset_phase"
            rst_slow_next = release_count < SLOW_RESET_RELEASE_EDGES or not on_entry
        else:
            release_count = self.release_count
            rst_slow_next = self.rst_slow
        self.release_count = release_count

        # Load strobe and active tables
        changed_phases = []
        if self.rst_sym:
            new_active = default_tables()
            load = False
        elif self.load_strobe:
            new_active = [table for table in self.shadow]
            load = True
        else:
            new_active = None
            load = False
        if new_active is not None:
            for phase in range(8):
                if new_active[phase] != self.active[phase]:
                    changed_phases.append(phase)
        load_strobe_next = bool(self.load_go) and self.phase == 0 and not self.rst_sym

        # Divided clock domains, on old values
        request_old = self.req
        frz_ack_old = self.frz_ack
        if half_edge:
            self._half_edge(edge)
        if qtr_edge:
            self._qtr_edge(edge)

        # Commit the clk_sym domain
        if new_active is not None:
            self.active = new_active
            for phase in changed_phases:
                self.result.lines.append((edge - 1, "TABLE", (phase, table_hex(new_active[phase]))))
            if load:
                self.result.lines.append((edge, "LOAD", ()))
                self.result.table_history.append((edge, [table for table in new_active]))
        self.rst_pipeline = rst_pipeline_next
        self.rst_sym = rst_sym_next
        self.rst_slow = rst_slow_next
        self.phase = phase_next
        self.sync_event = sync_event_next
        self.sync_q = sync_q_next
        self.divider = divider_next
        self.load_strobe = load_strobe_next

        # Record handshake outputs of cycle edge
        if self.req != request_old:
            self.result.lines.append((edge, "EXPECT", ("REQ", self.req)))
        if self.frz_ack != frz_ack_old:
            self.result.lines.append((edge, "EXPECT", ("FACK", self.frz_ack)))
        self._equalizer(edge, request_old, self.req)

    def run(self):
        cycles = self.scenario.cycles
        for cycle in range(cycles):
            self._drive_pins(cycle)
            self.step(cycle)
        self.result.final_tables = [table for table in self.active]
        self.result.final_shadow = [table for table in self.shadow]
        self.result.unanswered = [record for record in self.ring_pending]
        return self.result


class ScenarioError(Exception):
    pass


def run_scenario(scenario, ring_latency=RING_LATENCY, mutant=None):
    block = Block(scenario, ring_latency=ring_latency, mutant=mutant)
    return block.run()
