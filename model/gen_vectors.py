# Testbench vector generation

import argparse
import math
from fractions import Fraction
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lcal_model as model
from lcal_model import (DUMP, SAMPLE, UPDATE, Scenario, ScenarioError,
                        ADDRESS_CONTROL, ADDRESS_DELAY, ADDRESS_STATUS, ADDRESS_WINDOW)

REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
DEFAULT_OUTPUT = os.path.join(REPOSITORY, "tests", "cases")

# Ring latencies, in clk_sym cycles, under which every run must give the same file
RING_LATENCY_SWEEP = (24, 60, 120, 200, model.RING_LATENCY)

TIMING_FILE = os.path.join(REPOSITORY, "tests", "cases", "bench_timing.cfg")


def read_timing(path):
    """NAME VALUE pairs of the testbench's timing file, shared with the testbench."""
    timing = {}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 2 or words[0] in timing:
                raise SystemExit("gen_vectors: unread or repeated line %d of %s: %s" % (number, path, line.strip()))
            value = float(words[1])
            timing[words[0]] = int(value) if value.is_integer() else value
    return timing


def timing_value(name):
    if name not in TIMING:
        raise SystemExit("gen_vectors: %s has no %s" % (TIMING_FILE, name))
    return TIMING[name]


TIMING = read_timing(TIMING_FILE)

# Take the testbench's clocks and pin delay into the model, whose edge functions read them
model.SYM_PERIOD_PS = timing_value("SYM_PERIOD_PS")
model.RING_PERIOD_PS = timing_value("RING_PERIOD_PS")
model.RING_FIRST_EDGE_PS = timing_value("RING_FIRST_EDGE_PS")
model.PIN_DRIVE_DELAY_PS = timing_value("PIN_DRIVE_DELAY_PS")

# clk_ring edges of one frame: two words and the idle words after them
RING_FRAME_EDGES = 2 + timing_value("RING_GAP_WORDS")

# Least gap between seed writes listed as a burst, one frame in clk_sym cycles
RING_BURST_SPACING = math.ceil(RING_FRAME_EDGES * model.RING_PERIOD_PS / model.SYM_PERIOD_PS)

# Common run start
RESET_RELEASE = timing_value("RESET_RELEASE_CYCLES")
CONFIGURE_START = 140
SYNC_CYCLE = 760
INITIAL_EXPECT = 24
WINDOW_END_MARGIN = 300

# Cycles that a part of a run may take before it sets its own end
PART_CYCLES = 20000

KIND_ORDER = ["RST", "SYNC", "FRZ", "ACK", "DEC", "RW", "RR", "RX", "TABLE", "LOAD", "OUT", "EXPECT", "END"]
RING_KINDS = ("RW", "RR", "RX")

# Ring operations of a dropped frame
RING_WRITE = 0
RING_READ = 1

# Reset long enough for ring frames on both sides of the node's reset, against the least of 48 cycles
LONG_RESET = 120

# Reset and ring timing of the testbench runs
SYNC_AFTER_RELEASE = timing_value("SYNC_AFTER_RELEASE_CYCLES")
RESET_EDGE_MARGIN_PS = timing_value("RESET_EDGE_MARGIN_PS")
CORE_RESET_LEAD_PS = timing_value("CORE_RESET_LEAD_PS")
REPLY_RESET_LEAD_PS = timing_value("REPLY_RESET_LEAD_PS")
READ_SAMPLE_PS = timing_value("READ_SAMPLE_PS")

# Core side of a write with its data word at clk_ring edge N (Hickory-LCAL interface description,
# sections 5.2 and 7.3): the register changes 8.1 to 11.5 ns after N, and a CONTROL bit 5 write of 1
# against a freeze in WAIT_SYNC raises eq_frz_ack 10.8 to 14.2 ns after N
WRITE_EARLIEST_PS = 8100
ACK_AFTER_WRITE_PS = (10800, 14200)

# Reset value of DELAY (Hickory-LCAL specification, section 8.2), typed here and not taken from the
# model, so that a window run on it checks the model's reset value as well as the design's
DELAY_RESET = 20

# Decoder latency, in clk_half edges, that no frame of a run reaches, so that the bench drives the idle
# mask (all ones under IDLE_FLIPS 1) at every clk_half edge
DECODER_SILENT = 1000000


def control_word(enable, gain, load_request=0, ack_before_sync=0):
    return enable | (gain << 1) | (load_request << 4) | (ack_before_sync << 5)


def table_address(shadow, phase, bit, segment, field):
    return 0x200 | (shadow << 8) | (phase << 5) | (bit << 4) | (segment << 1) | field


def seed_burst(scenario, cycle, writes):
    """List seed writes (address, field value) at the burst spacing; returns the next free cycle."""
    for address, value in writes:
        scenario.ring_write(cycle, address, value & 0xFF, burst=True)
        cycle += RING_BURST_SPACING
    return cycle


def start_run(name, seed, enable, gain, delay=16, window=1, noise=6, cycles=20000, sync=SYNC_CYCLE):
    """Reset, configure the registers over the ring and give the first sync pulse (none if sync is None).

    A delay of None leaves DELAY unwritten, at its reset value, and the decoder lags by that value.
    """
    scenario = Scenario(name, seed, noise, cycles)
    scenario.add(0, "RST", 0)
    scenario.add(RESET_RELEASE, "RST", 1)
    scenario.add(0, "DEC", DELAY_RESET if delay is None else delay)
    scenario.ring_write(CONFIGURE_START, ADDRESS_CONTROL, control_word(enable, gain))
    scenario.ring_write(CONFIGURE_START + model.RING_WRITE_SPACING, ADDRESS_WINDOW, window)

    # Write DELAY before the first sync pulse. A run that keeps the default writes 16 with the decoder
    # at 16, so the DELAY reset value reaches none of its windows and its file is release 1.0's
    # (workload among them: four windows with adaptation and four loads).
    if delay is not None:
        scenario.ring_write(CONFIGURE_START + 2 * model.RING_WRITE_SPACING, ADDRESS_DELAY, delay)
    if sync is not None:
        scenario.add(sync, "SYNC")
    return scenario


class BenchBlock(model.Block):
    """The model with the bench's silent decoder: a frame written while DEC is DECODER_SILENT meets the idle mask."""

    def _pair(self, write_edge, pair_edge, counter, delay):
        if self.decoder_latency(write_edge) != DECODER_SILENT:
            super()._pair(write_edge, pair_edge, counter, delay)
            return
        flip = int(self.scenario.idle_flips)
        self.window_pairs.append((write_edge, pair_edge, delay))
        self.window_frames += 1
        for lane in range(model.LANES):
            symbol = model.LANE_SYMBOLS[lane][counter]
            code = self.stimulus.codes[write_edge - 3 + symbol // 72][symbol % 72]
            self._lane_update(lane, code, flip, flip)


def run_model(scenario, ring_latency=model.RING_LATENCY, mutant=None):
    return BenchBlock(scenario, ring_latency=ring_latency, mutant=mutant).run()


def probe(scenario):
    return run_model(scenario)


def finish(scenario, end_cycle):
    scenario.cycles = end_cycle


# Runs

def build_workload():
    scenario = start_run("workload", 0x1CA1F00D, enable=1, gain=1)
    result = probe(scenario)
    samples = result.entries(SAMPLE)
    updates = result.entries(UPDATE)
    scenario.measure = (samples[0], updates[3])
    scenario.ring_read(samples[4] + 20, ADDRESS_STATUS)
    finish(scenario, samples[4] + 20 + 2 * model.RING_LATENCY + 50)
    scenario.notes.append("four windows with adaptation, one load each; MEASURE over them")
    return scenario


def build_forwarding():
    scenario = start_run("forwarding", 0x0F0A0D5E, enable=1, gain=1, window=2, noise=8)
    result = probe(scenario)
    updates = result.entries(UPDATE)
    finish(scenario, updates[3] + WINDOW_END_MARGIN)
    scenario.notes.append("WINDOW 2, NOISE 8: same-code updates in a lane on consecutive clk_half "
                          "cycles; the file differs under the model's no_forward mutant")
    return scenario


def build_delay():
    # Run the first window on the DELAY reset value, never written, with the decoder 20 clk_half
    # cycles late. This run steps DELAY and the decoder lag together, so the reset value is its first
    # step; the window's histograms reach llr_out through the tables of the first load.
    scenario = start_run("delay", 0x00DE1A70, enable=1, gain=1, delay=None)
    result = probe(scenario)
    samples = result.entries(SAMPLE)

    # Go to DELAY 1 mid-window; the decoder follows during the dump
    scenario.ring_write(samples[0] + 20, ADDRESS_DELAY, 1)
    result = probe(scenario)
    dumps = result.entries(DUMP)
    scenario.add(dumps[0] + 200, "DEC", 1)
    result = probe(scenario)
    samples = result.entries(SAMPLE)

    # Change DELAY mid-window; the decoder follows during the dump
    scenario.ring_write(samples[1] + 20, ADDRESS_DELAY, 2)
    scenario.ring_read(samples[1] + 20 + model.RING_WRITE_SPACING, ADDRESS_DELAY)
    result = probe(scenario)
    dumps = result.entries(DUMP)
    scenario.add(dumps[1] + 200, "DEC", 2)
    result = probe(scenario)
    samples = result.entries(SAMPLE)

    # Write DELAY values above 64, which act as 64; reads return the value written
    scenario.ring_write(samples[2] + 20, ADDRESS_DELAY, 70)
    result = probe(scenario)
    dumps = result.entries(DUMP)
    scenario.add(dumps[2] + 200, "DEC", 64)
    samples = result.entries(SAMPLE)
    scenario.ring_write(samples[3] + 20, ADDRESS_DELAY, 65)
    scenario.ring_read(samples[3] + 20 + model.RING_WRITE_SPACING, ADDRESS_DELAY)
    result = probe(scenario)
    updates = result.entries(UPDATE)
    finish(scenario, updates[4] + WINDOW_END_MARGIN)
    scenario.notes.append("windows at DELAY 20 (reset value, never written), 1, 2, 64 and 64 (written as "
                          "70 and 65); DELAY written mid-window; the two DELAY 64 windows each follow a "
                          "table load")
    return scenario


def build_freeze(with_part=True):
    scenario = start_run("freeze", 0x00F4EE2E, enable=1, gain=1)

    # Freeze before, on and after the acknowledge edge of the first three requests
    scenario.freeze_rules.append((0, 3, 300))
    scenario.freeze_rules.append((1, scenario.ack_rise_delay, 300))
    scenario.freeze_rules.append((2, scenario.ack_rise_delay + 4, 300))
    result = probe(scenario)
    samples = result.entries(SAMPLE)

    # Freeze in the middle of the fourth window
    fourth = samples[3]
    scenario.add(fourth + 200, "FRZ", 1)
    scenario.add(fourth + 600, "FRZ", 0)
    result = probe(scenario)
    dumps = result.entries(DUMP)

    # Freeze across the fifth window's update entry
    fifth_dump = dumps[4]
    scenario.add(fifth_dump + 300, "FRZ", 1)
    result = probe(scenario)
    updates = result.entries(UPDATE)
    update_entry = [cycle for cycle in updates if cycle > fifth_dump][0]
    scenario.add(update_entry + 200, "FRZ", 0)
    result = probe(scenario)
    samples = [cycle for cycle in result.entries(SAMPLE) if cycle > update_entry]
    finish(scenario, samples[0] + 100)
    scenario.notes.append("freeze before, on and after the ack edge; mid-window freeze; "
                          "freeze across the update entry (request held until release)")
    if not with_part:
        return scenario

    # Append the early freeze after a full reset
    base = reset_for_next_part(scenario)
    add_early_freeze(scenario, base)

    # Append the freezes in WAIT_SYNC in each pin phase after a full reset
    base = reset_for_next_part(scenario)
    changes = add_wait_sync_freezes(scenario, base)
    check_wait_sync_acknowledge(scenario, base, changes)
    return scenario


def divider_state_cycle(common_edge, state):
    """A pulse cycle whose capture edge E0 sees the divider in the given state."""
    return common_edge + state - 1


def build_sync():
    scenario = start_run("sync", 0x5C0FFEE5, enable=1, gain=1)
    result = probe(scenario)
    dumps = result.entries(DUMP)

    # Re-phase in the middle of the second dump, stretching the divider by two cycles
    middle = dumps[1] + 4 * 60
    scenario.add(divider_state_cycle(middle, 2), "SYNC")
    result = probe(scenario)
    samples = result.entries(SAMPLE)

    # A sync pulse in phase with the clocks in the middle of a window restarts it
    window = samples[3]
    scenario.add(divider_state_cycle(window + 4 * 50, 0), "SYNC")
    result = probe(scenario)
    samples = result.entries(SAMPLE)

    # A sync pulse three cycles out of phase during a window
    window = samples[4]
    last_sync = divider_state_cycle(window + 4 * 40, 3)
    scenario.add(last_sync, "SYNC")
    result = probe(scenario)
    updates = [cycle for cycle in result.entries(UPDATE) if cycle > last_sync]
    finish(scenario, updates[0] + WINDOW_END_MARGIN)
    scenario.notes.append("sync in DUMP with the divider stretched two cycles (latched, FLUSH after "
                          "the load); in-phase sync mid-window; sync stretching three cycles mid-window")
    return scenario


def reconfigure(scenario, start, enable, gain, delay):
    scenario.ring_write(start, ADDRESS_CONTROL, control_word(enable, gain))
    scenario.ring_write(start + model.RING_WRITE_SPACING, ADDRESS_DELAY, delay)
    return start + model.RING_WRITE_SPACING


def reset_after(cycle, lead_ps):
    """First reset cycle from `cycle` on whose rst_n fall leads the node's first low sample by lead_ps."""
    while model.ring_edge_ps(model.pin_ring_edge(cycle)) - model.sym_edge_ps(cycle) \
            - model.PIN_DRIVE_DELAY_PS < lead_ps:
        cycle += 1
    return cycle


def pinned_read(scenario, header, address):
    """A read with its header at a given clk_ring edge, applied in the model when the core samples it."""
    cycle = model.cycle_for_header(header)
    sample_ps = model.ring_edge_ps(header + 1) + READ_SAMPLE_PS
    latency = math.ceil(sample_ps / model.SYM_PERIOD_PS) - cycle
    scenario.ring_read(cycle, address, latency=latency)


def build_reset(with_part=True):
    scenario = start_run("reset", 0x2E5E7000, enable=1, gain=1)
    scenario.idle_flips = True

    # Hold back the second request's acknowledge, so a reset meets eq_upd_req high
    scenario.ack_rise_overrides[1] = None
    result = probe(scenario)
    rises = result.request_rises
    reset_start = reset_after(rises[1] + 100, CORE_RESET_LEAD_PS)
    reset_end = reset_start + LONG_RESET
    scenario.add(reset_start, "RST", 0)
    scenario.add(reset_end, "RST", 1)

    # Acknowledge and freeze while the core is in reset; the freeze stays high past the release
    scenario.add(reset_start + 10, "ACK", 1)
    scenario.add(reset_start + 40, "ACK", 0)
    scenario.add(reset_start + 60, "FRZ", 1)

    # Across the node's reset entry: a read whose reply the reset cuts, a frame for the next node that
    # passes while the core alone is in reset, and a passing frame inside the node's reset
    low = model.pin_ring_edge(reset_start)
    scenario.ring_dropped(model.cycle_for_header(low - 3), RING_READ, ADDRESS_STATUS)
    scenario.ring_write(model.cycle_for_header(low), ADDRESS_CONTROL, 0x0017, hop=1)
    scenario.ring_dropped(model.cycle_for_header(low + 3), RING_WRITE, ADDRESS_CONTROL, 0x0013, hop=2)

    # After the release: a passing frame that starts in reset, and a write whose header follows the
    # node's ready but no idle word
    high = model.pin_ring_edge(reset_end)
    scenario.ring_dropped(model.cycle_for_header(high + 1), RING_READ, ADDRESS_CONTROL, hop=1)
    scenario.ring_dropped(model.cycle_for_header(high + 4), RING_WRITE, ADDRESS_WINDOW, 0x002A)

    # The first sync pulse that the block takes; the held freeze keeps the sequencer in FLUSH
    first_sync = reset_end + SYNC_AFTER_RELEASE
    scenario.add(first_sync, "SYNC")
    scenario.add(first_sync + 400, "FRZ", 0)

    # An acknowledge without a request, captured only at R+18, the first clk_qtr edge out of reset
    scenario.add(reset_end + SYNC_AFTER_RELEASE - 3, "ACK", 1)
    scenario.add(reset_end + SYNC_AFTER_RELEASE + 2, "ACK", 0)

    # Configure again; WINDOW still reads its reset value
    last = reconfigure(scenario, model.cycle_for_header(high + 8), 1, 1, 16)
    scenario.ring_read(last + model.RING_WRITE_SPACING, ADDRESS_WINDOW)
    result = probe(scenario)
    samples = [cycle for cycle in result.entries(SAMPLE) if cycle > first_sync]

    # Reset alone in the middle of the second window after the sync, with a passing frame inside it
    lone_start = samples[1] + 200
    lone_end = lone_start + RESET_RELEASE
    scenario.add(lone_start, "RST", 0)
    scenario.add(lone_end, "RST", 1)
    low = model.pin_ring_edge(lone_start)
    scenario.ring_dropped(model.cycle_for_header(low + 2), RING_READ, ADDRESS_STATUS, hop=3)

    # A sync pulse captured at R+17, the last edge that ignores it, so WAIT_SYNC holds
    scenario.add(lone_end + SYNC_AFTER_RELEASE - 1, "SYNC")

    # The first header that the node takes after its reset, at N0+5, reads DELAY. DELAY was written
    # 16 before the reset, so a reply of 20 shows the reset value. CONTROL follows with its own.
    first = model.cycle_for_header(model.pin_ring_edge(lone_end) + 5)
    scenario.ring_read(first, ADDRESS_DELAY)
    scenario.ring_read(first + model.RING_READ_SPACING, ADDRESS_CONTROL)
    ready = first + 2 * model.RING_READ_SPACING
    scenario.ring_write(ready, ADDRESS_CONTROL, control_word(1, 1))
    scenario.ring_read(ready + model.RING_WRITE_SPACING, ADDRESS_STATUS)
    finish(scenario, lone_end + 2000 + model.RING_READ_SPACING)
    scenario.notes.append("reset while eq_upd_req is high, with acknowledge and freeze in reset; ring frames "
                          "across the node's reset entry and release; first sync taken at R+18 under a freeze; "
                          "reset alone mid-window with a sync at R+17 (ignored) and the first ring header at N0+5, "
                          "a read of DELAY that returns its reset value")
    if not with_part:
        return scenario

    # Append the freezes against CONTROL bit 5 and the resets in a freeze, after a full reset
    base = reset_for_next_part(scenario)
    add_freeze_reset(scenario, base)
    return scenario


def build_reset_reply():
    scenario = start_run("reset_reply", 0x2E5E7E91, enable=0, gain=1, window=5, sync=None)

    # Reads whose reply leaves in the last two clk_ring cycles before the node's reset, after the core's
    # reset: the data word at L0, then at L0+1
    start = CONFIGURE_START + 2 * model.RING_WRITE_SPACING + 2 * model.RING_LATENCY + 100
    for late in (0, 1):
        reset_start = reset_after(start, REPLY_RESET_LEAD_PS)
        low = model.pin_ring_edge(reset_start)
        pinned_read(scenario, low + late - 7, ADDRESS_WINDOW)
        scenario.add(reset_start, "RST", 0)
        scenario.add(reset_start + RESET_RELEASE, "RST", 1)
        start = reset_start + 1500
    finish(scenario, start)
    scenario.notes.append("reads of WINDOW whose reply data word leaves the node at L0 and at L0+1, after the "
                          "core has entered reset and before the node does; the word must hold the value read")
    return scenario


def build_ring():
    scenario = start_run("ring", 0x0217C0DE, enable=0, gain=1)
    spacing = model.RING_WRITE_SPACING
    read_gap = model.RING_READ_SPACING
    seed_offset = table_address(1, 3, 0, 2, 0)
    seed_slope = table_address(1, 3, 0, 2, 1)
    refused_field = table_address(1, 6, 1, 5, 0)

    # Read CONTROL, seed two fields with adaptation off, read a seed back
    cycle = CONFIGURE_START + 3 * spacing
    scenario.ring_read(cycle, ADDRESS_CONTROL)
    cycle += read_gap
    scenario.ring_write(cycle, seed_offset, 0xD8)
    scenario.ring_write(cycle + spacing, seed_slope, 0x0C)
    cycle += 2 * spacing
    scenario.ring_read(cycle, seed_offset)
    cycle += read_gap
    result = probe(scenario)
    samples = [entry for entry in result.entries(SAMPLE) if entry > cycle]

    # Write WINDOW and DELAY mid-window; STATUS shows the pending write
    window = samples[0]
    scenario.ring_write(window + 20, ADDRESS_WINDOW, 2)
    scenario.ring_write(window + 20 + spacing, ADDRESS_DELAY, 20)
    scenario.ring_read(window + 20 + 2 * spacing, ADDRESS_STATUS)
    result = probe(scenario)
    dumps = [entry for entry in result.entries(DUMP) if entry > window]
    scenario.add(dumps[0] + 200, "DEC", 20)

    # Ask for a load; the acknowledge is held so a seed write meets eq_upd_req high
    samples = [entry for entry in result.entries(SAMPLE) if entry > window]
    window = samples[0]
    scenario.ring_write(window + 20, ADDRESS_CONTROL, control_word(0, 1, load_request=1))
    scenario.ring_read(window + 20 + spacing, ADDRESS_CONTROL)
    scenario.ack_rise_overrides[0] = 650
    result = probe(scenario)
    rise = result.request_rises[0]
    scenario.ring_write(rise + 50, refused_field, 0x1E)
    scenario.ring_read(rise + 50 + spacing, ADDRESS_STATUS)
    result = probe(scenario)
    fall = result.request_falls[0]

    # One outstanding read: a frame for another node listed at once is held back
    cycle = max(fall + 100, rise + 50 + spacing + read_gap)
    scenario.ring_read(cycle, ADDRESS_CONTROL)
    scenario.ring_write(cycle + 1, ADDRESS_CONTROL, control_word(1, 3), hop=2, queued=True)
    cycle += read_gap + spacing

    # After the load the refused field is unchanged and the seeds are active
    scenario.ring_read(cycle, refused_field)
    cycle += read_gap
    scenario.ring_read(cycle, table_address(0, 3, 0, 2, 1))
    cycle += read_gap

    # Clear the seed-refused flag, seed again and load
    scenario.ring_write(cycle, ADDRESS_STATUS, 1 << 11)
    scenario.ring_write(cycle + spacing, refused_field, 0x1E)
    scenario.ring_write(cycle + 2 * spacing, ADDRESS_CONTROL, control_word(0, 1, load_request=1))
    scenario.ring_read(cycle + 3 * spacing, ADDRESS_STATUS)
    cycle += 3 * spacing + read_gap
    result = probe(scenario)
    fall = result.request_falls[-1]
    scenario.ring_read(max(cycle, fall + 100), table_address(0, 6, 1, 5, 0))
    finish(scenario, max(cycle, fall + 100) + read_gap)
    scenario.notes.append("register and table readback; seeds accepted with adaptation off; "
                          "seed refused while eq_upd_req is high; ring load requests; mid-window "
                          "WINDOW and DELAY writes; one outstanding read")
    return scenario


def build_saturation():
    scenario = start_run("saturation", 0x5A7E5A7E, enable=0, gain=7, sync=None)
    spacing = model.RING_WRITE_SPACING

    # Seed the MSB offset of segment 0 off its clamp in every phase, then enable adaptation
    # Phase 0 starts one step from the clamp, so the first dump saturates.
    writes = []
    for phase in range(8):
        offset = -124 if phase == 0 else -100 - 2 * phase
        writes.append((table_address(1, phase, 0, 0, 0), offset))
    cycle = seed_burst(scenario, CONFIGURE_START + 3 * spacing, writes)
    scenario.ring_write(cycle, ADDRESS_CONTROL, control_word(1, 7))
    scenario.add(cycle + model.RING_LATENCY + 40, "SYNC")
    result = probe(scenario)
    samples = result.entries(SAMPLE)

    # Read STATUS and a clamped entry, clear the flag and read again in one window
    third = samples[2]
    scenario.ring_read(third + 20, ADDRESS_STATUS)
    scenario.ring_read(third + 40 + model.RING_READ_SPACING, table_address(0, 0, 0, 0, 0))
    result = probe(scenario)
    samples = result.entries(SAMPLE)
    fourth = samples[3]
    scenario.ring_write(fourth + 80, ADDRESS_STATUS, 1 << 9)
    scenario.ring_read(fourth + 80 + spacing, ADDRESS_STATUS)
    scenario.ring_read(samples[4] + 20, ADDRESS_STATUS)
    finish(scenario, samples[4] + 20 + model.RING_READ_SPACING + 100)
    scenario.notes.append("gain 7 from seeded MSB segment 0 offsets: offsets and slopes clamp at -128 "
                          "and 127; STATUS saturation flag set, cleared by a write of 1, set again by the "
                          "next dump")
    return scenario


def build_gain0():
    scenario = start_run("gain0", 0x6A1200, enable=1, gain=0)
    result = probe(scenario)
    samples = result.entries(SAMPLE)
    scenario.ring_read(samples[2] + 20, ADDRESS_STATUS)
    finish(scenario, samples[2] + 20 + 2 * model.RING_LATENCY + 50)
    scenario.notes.append("adaptation enabled with gain 0: no step, no request, default tables")
    return scenario


# Seeds of the quiet run in phases 0 to 5: (phase, bit, segment, half, centre)
# Each puts acc(4) / 4 (half 0) or acc(12) / 4 (half 1) of one entry at a value near 0 by its offset,
# with the default slope. At NOISE 2 the codes of every even segment fall in its upper half and those of
# every odd segment in its lower half, so the half that decides the step is the one with samples.
QUIET_CENTRE_SEEDS = [
    (0, 0, 0, 1, -2), (0, 1, 3, 0, -1), (1, 0, 2, 1, -1), (1, 1, 1, 0, 0),
    (2, 0, 4, 1, 0), (2, 1, 5, 0, 1), (3, 0, 1, 0, 2), (3, 1, 6, 1, 1),
    (4, 0, 3, 0, -2), (4, 1, 0, 1, 2), (5, 0, 5, 0, 1), (5, 1, 2, 1, -2),
]

# Slope seeds of the quiet run: (phase, bit, segment, slope)
QUIET_SLOPE_SEEDS = [(0, 0, 4, 0), (2, 1, 2, -1), (4, 0, 4, 1), (1, 1, 6, 3), (5, 0, 3, -3)]

# Phases whose every entry the quiet run seeds at a centre near 0
QUIET_FULL_PHASES = (6, 7)
QUIET_CENTRES = (2, -1, 1, -2)
QUIET_SLOPES = (5, -3, 6, -4, 3, -6, 4, -5)

# Phases whose every field the seeds run writes
SEEDS_RUN_PHASES = (0, 1, 2, 3, 4, 5)

# Least difference of a seeded field from its default, so that the field moves every LLR of its codes
SEED_DISTANCE = 4

# Order of the fields of a phase in a seed burst
# The MSB offset of segment 0 goes last, so that a field which takes every seed write of its
# phase ends with an offset, unlike its own value.
BURST_BYTE_ORDER = list(range(1, 32)) + [0]


def centre_offset(slope, half, centre):
    """Offset that puts offset + slope (half 0) or offset + 3 * slope (half 1) at centre."""
    return centre - (2 * half + 1) * slope


def default_entry(bit, segment):
    return model.default_phase_table()[model.entry_index(bit, segment)]


def quiet_full_entry(phase, bit, segment):
    """Offset and slope of a fully seeded phase: the centre of the half with samples near 0.

    Middle segments, whose slopes the NOISE 6 runs also step, take a centre of 0 in every other
    phase, where the step takes the segment's Gray sign. Phase 7 MSB segment 6 gets a centre of +2.
    """
    half = 1 - segment % 2
    middle = (bit == 0 and segment in (3, 4)) or (bit == 1 and segment in (1, 2, 5, 6))
    if middle and (phase + segment) % 2 == 0:
        centre = 0
    else:
        centre = QUIET_CENTRES[(8 * bit + segment + phase + 3) % 4]
    default_offset, default_slope = default_entry(bit, segment)
    for step in range(8):
        slope = QUIET_SLOPES[(segment + bit + phase + step) % 8]
        offset = centre_offset(slope, half, centre)
        if abs(offset - default_offset) >= SEED_DISTANCE and abs(slope - default_slope) >= SEED_DISTANCE:
            return offset, slope
    raise ValueError("no seed for phase %d bit %d segment %d" % (phase, bit, segment))


def build_quiet():
    scenario = start_run("quiet", 0x0B1E55ED, enable=0, gain=4, noise=2, sync=None)

    # Seed with adaptation off, before the first sync pulse
    writes = []
    for phase, bit, segment, half, centre in QUIET_CENTRE_SEEDS:
        _, slope = default_entry(bit, segment)
        offset = centre_offset(slope, half, centre)
        writes.append((table_address(1, phase, bit, segment, 0), offset))
    for phase, bit, segment, slope in QUIET_SLOPE_SEEDS:
        writes.append((table_address(1, phase, bit, segment, 1), slope))
    for phase in QUIET_FULL_PHASES:
        for byte in BURST_BYTE_ORDER:
            bit, segment, field = byte >> 4, (byte >> 1) & 7, byte & 1
            writes.append((0x300 | (phase << 5) | byte, quiet_full_entry(phase, bit, segment)[field]))
    cycle = seed_burst(scenario, CONFIGURE_START + 3 * model.RING_WRITE_SPACING, writes)

    # Load the seeds at the first update, then adapt from the second window on
    scenario.ring_write(cycle, ADDRESS_CONTROL, control_word(0, 4, load_request=1))
    scenario.add(cycle + model.RING_LATENCY + 40, "SYNC")
    result = probe(scenario)
    samples = result.entries(SAMPLE)
    scenario.ring_write(samples[1] + 20, ADDRESS_CONTROL, control_word(1, 4))
    result = probe(scenario)
    updates = result.entries(UPDATE)
    finish(scenario, updates[3] + WINDOW_END_MARGIN)
    scenario.notes.append("NOISE 2: half-segments between the levels get no samples (error 0) and no "
                          "flips; seeds put LLR sums at the half-segment centres near 0, every field of "
                          "phases 6 and 7; load of the seeds, then three windows at gain 4")
    return scenario


def seeds_run_value(phase, byte):
    """Field value of a seeds-run write, unlike the default, with LLRs clear of the clamps.

    Slopes lie in -6 to 6, at least 2 from the default of +8 or -8.
    """
    bit, segment, field = byte >> 4, (byte >> 1) & 7, byte & 1
    default_offset, _ = default_entry(bit, segment)
    index = 32 * phase + byte
    if field:
        return (7 * index + 3) % 13 - 6
    value = (37 * index + 11) % 81 - 40
    if abs(value - default_offset) < SEED_DISTANCE:
        value += 2 * SEED_DISTANCE
    return value


def build_seeds(with_part=True):
    # NOISE 4 keeps every code inside its own level's 32 codes, so no symbol of the run flips
    scenario = start_run("seeds", 0x5EED5EED, enable=0, gain=1, noise=4, sync=None)

    # Write every field of the seeds-run phases with adaptation off, before the first sync pulse
    writes = []
    for phase in SEEDS_RUN_PHASES:
        for byte in BURST_BYTE_ORDER:
            writes.append((0x300 | (phase << 5) | byte, seeds_run_value(phase, byte)))
    cycle = seed_burst(scenario, CONFIGURE_START + 3 * model.RING_WRITE_SPACING, writes)

    # Load them; STATUS shows no refused seed and no overrun
    scenario.ring_write(cycle, ADDRESS_CONTROL, control_word(0, 1, load_request=1))
    sync = cycle + model.RING_LATENCY + 40
    scenario.add(sync, "SYNC")
    scenario.ring_read(sync + 20, ADDRESS_STATUS)
    result = probe(scenario)
    updates = result.entries(UPDATE)
    finish(scenario, updates[0] + 2 * WINDOW_END_MARGIN)
    scenario.notes.append("every field of phases 0 to 5 seeded in a burst at the least frame spacing, "
                          "then loaded by a ring request and checked on llr_out at NOISE 4")
    if not with_part:
        return scenario

    # Append the LMS steps from LLR 0 after a full reset
    base = reset_for_next_part(scenario)
    reads = add_zero_llr_steps(scenario, base)
    check_zero_llr_steps(scenario, reads)
    return scenario


# LLR-0 part: phase 0 MSB segments seeded at offset 1, slope 0, so acc(4) = acc(12) = +4 and every code maps to LLR 0
ZERO_LLR_SEED = (1, 0)
ZERO_LLR_WINDOWS = 5

# Window 1 (every flip 1, e = +1) steps offset 1 to 0; windows 2 to 5 (no flip, e = -1) each step it by G = 1
# away from zero along the Gray sign, so 4 x -1 in segments 0 to 3 and 4 x +1 in 4 to 7, slopes staying 0
ZERO_LLR_OFFSETS = (-4, -4, -4, -4, 4, 4, 4, 4)


def add_zero_llr_steps(scenario, base):
    """LMS steps from LLR 0 after the reset released at base + RESET_RELEASE; returns the table reads.

    The decoder is silent in window 1, so every counted frame meets the idle mask of all ones, and the run's
    NOISE 4 leaves windows 2 to 5 without a flip.
    """
    spacing = model.RING_WRITE_SPACING
    scenario.idle_flips = True
    scenario.add(base, "DEC", DECODER_SILENT)

    # Seed phase 0 MSB with adaptation off, then CONTROL 0x0023, WINDOW 1, DELAY 20 and the sync pulse
    writes = []
    for segment in range(8):
        writes.append((table_address(1, 0, 0, segment, 0), ZERO_LLR_SEED[0]))
        writes.append((table_address(1, 0, 0, segment, 1), ZERO_LLR_SEED[1]))
    cycle = seed_burst(scenario, base + CONFIGURE_START, writes)
    scenario.ring_write(cycle, ADDRESS_CONTROL, control_word(1, 1, ack_before_sync=1))
    scenario.ring_write(cycle + spacing, ADDRESS_WINDOW, 1)
    scenario.ring_write(cycle + 2 * spacing, ADDRESS_DELAY, DELAY_RESET)
    start = cycle + 2 * spacing + model.RING_LATENCY + 40
    scenario.add(start, "SYNC")

    # After each window's load, freeze in FLUSH and read both tables' entries of the eight segments
    reads = []
    for window in range(1, ZERO_LLR_WINDOWS + 1):
        scenario.cycles = max(scenario.cycles, start + PART_CYCLES)
        result = probe(scenario)
        dump = [entry for entry in result.entries(DUMP) if entry > start][0]
        update = [entry for entry in result.entries(UPDATE) if entry > dump][0]
        sample = [entry for entry in result.entries(SAMPLE) if entry > update][0]
        if window == 1:
            scenario.add(dump + 200, "DEC", DELAY_RESET)
        scenario.add(sample + 20, "FRZ", 1)
        cycle = sample + 40
        for shadow in (1, 0):
            for segment in range(8):
                for field in (0, 1):
                    address = table_address(shadow, 0, 0, segment, field)
                    scenario.ring_read(cycle, address)
                    reads.append((window, shadow, segment, field, cycle, address))
                    cycle += model.RING_READ_SPACING
        start = cycle
        if window < ZERO_LLR_WINDOWS:
            scenario.add(start, "FRZ", 0)
    finish(scenario, start + 100)
    scenario.notes.append("then LMS steps from LLR 0: phase 0 MSB segments 0 to 7 seeded at offset 1, slope 0, "
                          "CONTROL 0x0023, WINDOW 1, DELAY 20; window 1 with the decoder silent and the idle mask "
                          "of all ones (offsets to 0), windows 2 to 5 without flips (offsets step away from 0, to "
                          "-4 in segments 0 to 3 and +4 in 4 to 7); after each window's load a freeze holds FLUSH "
                          "while the ring reads the eight entries of the shadow and active tables")
    return reads


def check_zero_llr_steps(scenario, reads):
    """Raise unless the model's table reads of the LLR-0 part follow the step rule at LLR 0."""
    result = probe(scenario)
    replies = {}
    for record in result.replies:
        if record["kind"] == "RR" and "reply" in record:
            replies[(record["cycle"], record["address"])] = record["reply"][1]
    tables = {}
    for window, shadow, segment, field, cycle, address in reads:
        value = replies[(cycle, address)]
        if value & 0x8000:
            value -= 0x10000
        tables.setdefault((window, shadow), [[None, None] for _ in range(8)])[segment][field] = value
    stuck = [(0, 0)] * 8
    final = [(offset, 0) for offset in ZERO_LLR_OFFSETS]
    for (window, shadow), entries in sorted(tables.items()):
        entries = [tuple(entry) for entry in entries]
        table = "shadow" if shadow else "active"
        if window == 1 and entries != stuck:
            raise ScenarioError("%s: after window 1 the %s entries of phase 0 MSB read %s, not offset 0, slope 0"
                                % (scenario.name, table, entries))
        if window > 1 and entries == stuck:
            raise ScenarioError("%s: after window %d the %s entries of phase 0 MSB segments 0 to 7 still read "
                                "offset 0, slope 0; the LMS step does not leave LLR 0"
                                % (scenario.name, window, table))
        if window == ZERO_LLR_WINDOWS and entries != final:
            raise ScenarioError("%s: after window %d the %s entries of phase 0 MSB read %s, not %s"
                                % (scenario.name, window, table, entries, final))


def pinned_ack_write(scenario, header, data):
    """A CONTROL write with its header at a given clk_ring edge, against a freeze in WAIT_SYNC.

    The model executes it at the first clk_qtr edge 8.1 ns after the data word, so its acknowledge rises
    inside the range of the interface description, and eq_frz_ack is left unchecked over that range.
    """
    cycle = model.cycle_for_header(header)
    data_ps = model.ring_edge_ps(header + 1)
    latency = math.ceil((data_ps + WRITE_EARLIEST_PS) / model.SYM_PERIOD_PS) - cycle
    scenario.ring_write(cycle, ADDRESS_CONTROL, data, latency=latency)
    first = math.ceil((data_ps + ACK_AFTER_WRITE_PS[0]) / model.SYM_PERIOD_PS)
    settle = math.floor((data_ps + ACK_AFTER_WRITE_PS[1]) / model.SYM_PERIOD_PS)
    scenario.loose.append(("FACK", first, settle))
    return cycle


def full_reset(scenario, cycle, length=RESET_RELEASE):
    """rst_n low for at least `length` cycles from the first cycle at or after `cycle` that the ring allows."""
    start = reset_after(cycle, CORE_RESET_LEAD_PS)
    end = start + length
    while not rst_clear_of_ring(end):
        end += 1
    scenario.add(start, "RST", 0)
    scenario.add(end, "RST", 1)
    return start, end


def rst_clear_of_ring(cycle):
    """True when an rst_n change driven in this cycle is clear of every clk_ring edge."""
    change_ps = model.sym_edge_ps(cycle) + model.PIN_DRIVE_DELAY_PS
    edge = model.ring_edge_after(change_ps)
    return (model.ring_edge_ps(edge) - change_ps >= RESET_EDGE_MARGIN_PS
            and change_ps - model.ring_edge_ps(edge - 1) >= RESET_EDGE_MARGIN_PS)


def core_reset(scenario, cycle, length):
    """An rst_n pulse of `length` cycles between two clk_ring edges, which resets the core alone."""
    start = cycle
    while True:
        end = start + length
        same_gap = model.pin_ring_edge(start) == model.pin_ring_edge(end)
        if same_gap and rst_clear_of_ring(start) and rst_clear_of_ring(end):
            break
        start += 1
    scenario.add(start, "RST", 0)
    scenario.add(end, "RST", 1)
    return start, end


def node_takes_header(scenario, header):
    """True when the generator's node rules take a read with its header at this clk_ring edge."""
    trial = Scenario(scenario.name, scenario.seed, scenario.noise, scenario.cycles)
    trial.events = list(scenario.events)
    trial.ring_read(model.cycle_for_header(header), ADDRESS_CONTROL)
    if ring_frames(trial)[-1][3] != header:
        return False
    try:
        check_ring_frames(trial)
    except ScenarioError:
        return False
    return True


def first_header_after(scenario, start):
    """First clk_ring edge at which the node takes a header again after a reset that starts at `start`."""
    header = model.pin_ring_edge(start)
    while node_takes_header(scenario, header):
        header += 1
    while not node_takes_header(scenario, header):
        header += 1
    return header


def ring_repeat_cycles():
    """Fewest clk_sym cycles after which clk_sym and clk_ring edges fall in the same relation again."""
    ratio = Fraction(model.RING_PERIOD_PS) / Fraction(str(model.SYM_PERIOD_PS))
    cycles = ratio.numerator
    if (cycles * Fraction(str(model.SYM_PERIOD_PS))).denominator != 1:
        raise SystemExit("gen_vectors: clk_sym edges repeat at no whole picosecond after %d cycles" % cycles)
    return cycles


def reset_for_next_part(scenario):
    """Full reset after the run so far, released as a run of its own would be at RESET_RELEASE.

    rst_n falls at the first cycle from the run's end that the node's reset lead and the clk_ring edges
    allow, and rises RESET_RELEASE cycles after the first cycle `base` from there on at which clk_sym
    and clk_ring edges fall as at cycle 0. The part that follows, written from `base` on, then meets
    the ring exactly as it did when it was a run of its own. Returns `base`.
    """
    end = scenario.cycles
    start = reset_after(end, CORE_RESET_LEAD_PS)
    while not rst_clear_of_ring(start):
        start = reset_after(start + 1, CORE_RESET_LEAD_PS)
    repeat = ring_repeat_cycles()
    base = math.ceil(start / repeat) * repeat
    scenario.add(start, "RST", 0)
    scenario.add(base + RESET_RELEASE, "RST", 1)
    scenario.part_starts.append(end)
    scenario.cycles = base + PART_CYCLES
    scenario.notes.append("then, from cycle %d, a full reset of %d cycles (rst_n low at %d, high at %d)"
                          % (end, base + RESET_RELEASE - start, start, base + RESET_RELEASE))
    return base


def add_early_freeze(scenario, base):
    """Early freeze out of the reset released at base + RESET_RELEASE."""
    read_gap = model.RING_READ_SPACING

    # Set the decoder to the DELAY reset value, which this part never writes
    scenario.add(base, "DEC", DELAY_RESET)

    # Freeze from the divided-clock reset on: the synchroniser takes it at R+18 and the flop at R+26,
    # acknowledged at R+30 with CONTROL bit 5 at its reset value
    scenario.add(base + RESET_RELEASE + 12, "FRZ", 1)

    # CONTROL and STATUS while frozen in WAIT_SYNC
    cycle = base + CONFIGURE_START
    scenario.ring_read(cycle, ADDRESS_CONTROL)
    cycle += read_gap
    scenario.ring_read(cycle, ADDRESS_STATUS)
    cycle += read_gap

    # Clear bit 5 and enable adaptation while the acknowledge is high; the acknowledge holds
    scenario.ring_write(cycle, ADDRESS_CONTROL, control_word(1, 1))
    cycle += model.RING_WRITE_SPACING
    scenario.ring_read(cycle, ADDRESS_CONTROL)
    cycle += read_gap

    # Sync pulse during the freeze: FLUSH at E0+4, repeated while frozen; STATUS shows synced and frozen
    sync = cycle
    scenario.add(sync, "SYNC")
    scenario.ring_read(sync + 20, ADDRESS_STATUS)
    result = probe(scenario)
    flush = [entry for entry in result.entries(model.FLUSH) if entry > base][0]

    # A second pulse in the freeze, with the divider two states off, stretches clk_qtr under the acknowledge
    resync = divider_state_cycle(flush + 4 * 160, 2)
    scenario.add(resync, "SYNC")

    # Release: eq_frz_ack falls at G+1 and SAMPLE starts 64 clk_qtr cycles after G
    release = resync + 4 * 40
    scenario.add(release, "FRZ", 0)
    result = probe(scenario)
    samples = [entry for entry in result.entries(SAMPLE) if entry > base]
    updates = [entry for entry in result.entries(UPDATE) if entry > base]

    # STATUS after the first window, then bit 5 written back to 1 and read
    cycle = samples[1] + 20
    scenario.ring_read(cycle, ADDRESS_STATUS)
    cycle += read_gap
    scenario.ring_write(cycle, ADDRESS_CONTROL, control_word(1, 1, ack_before_sync=1))
    cycle += model.RING_WRITE_SPACING
    scenario.ring_read(cycle, ADDRESS_CONTROL)
    finish(scenario, max(cycle + read_gap, updates[0] + WINDOW_END_MARGIN))
    scenario.notes.append("freeze from that reset, taken at R+26 and acknowledged at R+30 in WAIT_SYNC (CONTROL "
                          "bit 5 at 1); bit 5 cleared with the acknowledge high, which holds; sync and resync "
                          "in the freeze (FLUSH held, STATUS synced and frozen); release at G, acknowledge "
                          "low at G+1, SAMPLE 64 clk_qtr cycles after G and its load; CONTROL read after reset "
                          "and after writes of 0 and 1")


# First clk_qtr edge out of a full reset, R+18 (Hickory-LCAL specification, section 5.2)
QTR_EDGE_AFTER_RESET = 18

# In WAIT_SYNC the first clk_qtr edge that sees a change of eq_frz_req loads the first synchroniser flop,
# the second edge the second flop, the third the freeze flop, and eq_frz_ack follows at the fourth
WAIT_SYNC_ACK_EDGE = 4


def add_wait_sync_freezes(scenario, base):
    """Freezes in WAIT_SYNC after the reset released at base + RESET_RELEASE, one in each pin phase.

    Returns the clk_sym edges, with the level, at which eq_frz_ack must change.
    """
    first_qtr = base + RESET_RELEASE + 1 + QTR_EDGE_AFTER_RESET
    changes = []

    # Drive the pin `phase` cycles before the clk_qtr edge Q1 that first samples it, rise and fall alike
    for phase in range(4):
        rise_edge = first_qtr + 4 * (40 + 50 * phase)
        fall_edge = rise_edge + 4 * 25
        for level, edge in ((1, rise_edge), (0, fall_edge)):
            scenario.add(edge - phase - 1, "FRZ", level)
            changes.append((edge + 4 * (WAIT_SYNC_ACK_EDGE - 1), level))
    finish(scenario, changes[-1][0] + 100)
    scenario.notes.append("then freezes in WAIT_SYNC (no sync pulse, CONTROL bit 5 at its reset value 1), "
                          "eq_frz_req raised and released 0, 1, 2 and 3 clk_sym cycles before the clk_qtr "
                          "edge Q1 that first samples it; eq_frz_ack rises and falls at Q1+12, the fourth "
                          "clk_qtr edge from Q1, through the two synchroniser flops and the freeze flop")
    return changes


def check_wait_sync_acknowledge(scenario, base, changes):
    """Raise unless the model's eq_frz_ack in the part changes exactly at the given edges."""
    release = base + RESET_RELEASE
    first_qtr = core_ready_after(scenario, release)
    if first_qtr != release + 1 + QTR_EDGE_AFTER_RESET:
        raise ScenarioError("%s: the model's first clk_qtr edge out of the reset released in cycle %d is %d, "
                            "not R+%d" % (scenario.name, release, first_qtr, QTR_EDGE_AFTER_RESET))
    result = probe(scenario)
    seen = [(cycle, arguments[1]) for cycle, kind, arguments in result.lines
            if kind == "EXPECT" and arguments[0] == "FACK" and cycle > release]
    if seen != changes:
        raise ScenarioError("%s: in WAIT_SYNC the model changes eq_frz_ack at (edge, level) %s, not at %s, "
                            "the fourth clk_qtr edge from the first that samples eq_frz_req"
                            % (scenario.name, seen, changes))


def add_freeze_reset(scenario, base):
    """Freezes against CONTROL bit 5 and resets in a freeze, after the reset released at base + RESET_RELEASE."""
    read_gap = model.RING_READ_SPACING
    spacing = model.RING_WRITE_SPACING

    # Configure as a run start does, with no sync pulse
    scenario.add(base, "DEC", 16)
    scenario.ring_write(base + CONFIGURE_START, ADDRESS_CONTROL, control_word(1, 1))
    scenario.ring_write(base + CONFIGURE_START + spacing, ADDRESS_WINDOW, 1)
    scenario.ring_write(base + CONFIGURE_START + 2 * spacing, ADDRESS_DELAY, 16)

    # Bit 5 written 0 by the configuration: a freeze in WAIT_SYNC is not acknowledged
    cycle = base + CONFIGURE_START + 2 * spacing + model.RING_LATENCY + 40
    scenario.add(cycle, "FRZ", 1)
    scenario.ring_read(cycle + 20, ADDRESS_STATUS)
    cycle += 20 + read_gap

    # Bit 5 written 1 while frozen and unacknowledged: eq_frz_ack rises at W+1
    header = model.ring_edge_after(model.sym_edge_ps(cycle)) + 2
    cycle = pinned_ack_write(scenario, header, control_word(1, 1, ack_before_sync=1))
    cycle += spacing
    scenario.ring_read(cycle, ADDRESS_STATUS)
    cycle += read_gap
    scenario.add(cycle, "FRZ", 0)

    # Bit 5 back to 0, a freeze in WAIT_SYNC, then a sync pulse: acknowledged at the edge after FLUSH entry
    scenario.ring_write(cycle + 100, ADDRESS_CONTROL, control_word(1, 1))
    cycle += 100 + spacing + model.RING_LATENCY
    scenario.add(cycle, "FRZ", 1)
    scenario.add(cycle + 200, "SYNC")
    scenario.add(cycle + 600, "FRZ", 0)
    result = probe(scenario)
    samples = [entry for entry in result.entries(SAMPLE) if entry > base]

    # Full reset in a freeze in SAMPLE, with the freeze held through it
    frozen = samples[0] + 200
    scenario.add(frozen, "FRZ", 1)
    start, end = full_reset(scenario, frozen + 200)
    scenario.add(end, "DEC", DELAY_RESET)

    # First access after the reset at N0+5, then STATUS; bit 5 is back at 1, so the freeze is acknowledged
    high = model.pin_ring_edge(end)
    cycle = model.cycle_for_header(high + 5)
    scenario.ring_read(cycle, ADDRESS_CONTROL)
    cycle += read_gap
    scenario.ring_read(cycle, ADDRESS_STATUS)
    cycle += read_gap

    # Core reset alone in a freeze, once in each divider phase
    # The first pulse starts where the ring first allows it; each later one is moved to the first start
    # whose release gives a first clk_qtr edge out of reset that no earlier pulse gave.
    readies = []
    for _ in range(4):
        cycle = core_reset_in_freeze(scenario, cycle, readies)
        cycle += 200
    finish(scenario, cycle)
    scenario.notes.append("CONTROL bit 5 at 0: no acknowledge in WAIT_SYNC, then one at the edge after FLUSH "
                          "entry; bit 5 set while frozen and unacknowledged; full reset (48 cycles) in a freeze "
                          "held through it, acknowledged at R+30, first ring header at N0+5; core reset alone "
                          "(8-cycle pulse between clk_ring edges) in a freeze in SAMPLE with bit 5 at 0, four "
                          "times, divider phase kept, first clk_qtr edge out of reset at %s and acknowledge 12 "
                          "cycles later, first ring header once the node sees the core ready; CONTROL and STATUS "
                          "read after each reset" % ", ".join("R+%d" % ready for ready in readies))


def core_reset_in_freeze(scenario, cycle, readies):
    """Sync, a freeze in SAMPLE with bit 5 cleared, and a core-only reset in a divider phase not in `readies`.

    Appends the pulse's R+n of the first clk_qtr edge out of reset to `readies`, and returns the cycle of
    the freeze's release.
    """
    read_gap = model.RING_READ_SPACING
    spacing = model.RING_WRITE_SPACING
    scenario.cycles = max(scenario.cycles, cycle + PART_CYCLES)

    scenario.add(cycle, "SYNC")
    scenario.add(cycle + 400, "FRZ", 0)
    result = probe(scenario)
    samples = [entry for entry in result.entries(SAMPLE) if entry > cycle]
    cycle = samples[1] + 20
    scenario.ring_read(cycle, ADDRESS_STATUS)
    cycle += read_gap
    scenario.add(cycle, "FRZ", 1)
    scenario.ring_write(cycle + 100, ADDRESS_CONTROL, control_word(1, 1))
    cycle += 100 + spacing + 2 * model.RING_LATENCY

    # Core reset alone in the freeze: no clk_ring edge samples the pulse, and the dividers keep their
    # phase, so the first clk_qtr edge out of reset falls at R+18 to R+21 and the acknowledge, synchronised in
    # WAIT_SYNC, three clk_qtr edges later
    start, end, ready = core_reset_in_new_phase(scenario, cycle, 8, readies)
    readies.append(ready)

    # First access after it at the first header that the node takes once its view of the core is set
    # again, then STATUS; the freeze is acknowledged with bit 5 back at 1
    cycle = model.cycle_for_header(first_header_after(scenario, start))
    scenario.ring_read(cycle, ADDRESS_CONTROL)
    cycle += read_gap
    scenario.ring_read(cycle, ADDRESS_STATUS)
    cycle += read_gap
    scenario.add(cycle, "FRZ", 0)
    return cycle


def core_reset_in_new_phase(scenario, cycle, length, readies):
    """A core-only reset pulse from the first start at or after `cycle` whose R+n is not in `readies`."""
    while True:
        trial = Scenario(scenario.name, scenario.seed, scenario.noise, scenario.cycles)
        trial.events = list(scenario.events)
        start, end = core_reset(trial, cycle, length)
        ready = core_ready_after(trial, end) - (end + 1)
        if ready not in readies:
            break
        cycle = start + 1
    core_reset(scenario, start, length)
    return start, end, ready


BUILDERS = [build_workload, build_forwarding, build_delay, build_freeze, build_sync,
            build_reset, build_reset_reply, build_ring, build_saturation, build_gain0, build_quiet, build_seeds]


# Checks of a scenario against the bench's rules

def check_alignment(scenario, result):
    """Every counted frame must meet its own flips in the mask, or the idle mask, as the bench drives them."""
    if scenario.cycles >= DECODER_SILENT:
        raise ScenarioError("%s: %d cycles reach the silent decoder's latency" % (scenario.name, scenario.cycles))
    block = model.Block(scenario)
    sync_edges = sorted(cycle + 1 for cycle, kind, _, _ in scenario.events if kind == "SYNC")
    reset_cycles = sorted(cycle for cycle, kind, arguments, _ in scenario.events
                          if kind == "RST" and arguments[0] == 0)
    dec_cycles = [cycle for cycle, kind, _, _ in scenario.events if kind == "DEC" and cycle > 0]
    for write_edge, pair_edge, delay in result.valid_frames:
        for cycle in (write_edge - 1, write_edge):
            if block.decoder_latency(cycle) not in (delay, DECODER_SILENT):
                raise ScenarioError("%s: frame at edge %d has DELAY %d but DEC %d"
                                    % (scenario.name, write_edge, delay, block.decoder_latency(cycle)))
        if pair_edge != write_edge + 2 * delay:
            raise ScenarioError("%s: frame at edge %d paired at irregular edge %d"
                                % (scenario.name, write_edge, pair_edge))
        earlier = [edge for edge in sync_edges if edge + model.SYNC_COMMON_EDGE <= write_edge]
        if not earlier:
            raise ScenarioError("%s: frame at edge %d before any sync" % (scenario.name, write_edge))
        grid_start = earlier[-1] + model.SYNC_COMMON_EDGE
        if (write_edge - grid_start) % 2:
            raise ScenarioError("%s: frame at edge %d off the bench's clk_half grid"
                                % (scenario.name, write_edge))
        for edge in sync_edges + [cycle + 1 for cycle in reset_cycles]:
            if grid_start < edge <= pair_edge:
                raise ScenarioError("%s: frame at edge %d crosses a sync or reset"
                                    % (scenario.name, write_edge))
        for cycle in dec_cycles:
            if write_edge - 2 * 64 - 8 <= cycle <= pair_edge + 8:
                raise ScenarioError("%s: DEC change at %d near the counted frame at edge %d"
                                    % (scenario.name, cycle, write_edge))


def reset_pairs(scenario):
    """(assertion cycle, release cycle) of every reset."""
    pairs = []
    start = None
    for cycle, kind, arguments, _ in sorted(scenario.events, key=lambda event: event[0]):
        if kind == "RST" and arguments[0] == 0:
            start = cycle
        if kind == "RST" and arguments[0] == 1 and start is not None:
            pairs.append((start, cycle))
            start = None
    return pairs


def check_ring_spacing(scenario):
    """Listed ring accesses never wait for one another, except those marked queued."""
    accesses = sorted(((cycle, kind, arguments[0], options) for cycle, kind, arguments, options in scenario.events
                       if kind in ("RW", "RR")), key=lambda access: access[0])
    resets = reset_pairs(scenario)
    busy_until = 0
    for cycle, kind, hop, options in accesses:
        if cycle < busy_until and not options.get("queued"):
            raise ScenarioError("%s: ring access at %d listed before the ring is free at %d"
                                % (scenario.name, cycle, busy_until))
        if kind == "RR":
            gap = model.RING_READ_SPACING
        elif options.get("burst"):
            gap = RING_BURST_SPACING
        else:
            gap = model.RING_WRITE_SPACING
        busy_until = max(busy_until, cycle) + gap

        # A write for another node has no effect here, and a pinned access gives its own timing, so
        # either may come next to a reset
        if (kind == "RW" and hop > 0) or "latency" in options:
            continue
        for start, end in resets:
            if start - 2 * model.RING_LATENCY <= cycle <= end:
                raise ScenarioError("%s: ring access at %d meets the reset at %d"
                                    % (scenario.name, cycle, start))


def ring_frames(scenario):
    """Ring frames in the order of the vector file, with the clk_ring edge that samples each header.

    The bench starts a frame at the first clk_ring edge after its listed cycle once the previous frame's
    two words and the idle words after them have gone.
    """
    accesses = [(cycle, kind, arguments) for cycle, kind, arguments, _ in scenario.events if kind in RING_KINDS]
    accesses.sort(key=lambda access: (access[0], KIND_ORDER.index(access[1])))
    frames = []
    free = 0
    for cycle, kind, arguments in accesses:
        start = max(free, model.ring_edge_after(model.sym_edge_ps(cycle)))
        frames.append((cycle, kind, arguments, start + 1))
        free = start + RING_FRAME_EDGES
    return frames


_CORE_READY_CACHE = {}


def core_ready_edges(scenario):
    """clk_sym edges at which the core's ready flag falls and rises, from the model.

    Only rst_n and the sync pulses move the divided clocks, so the model runs on those events alone, once
    for each set of them.
    """
    events = tuple(sorted((cycle, kind, arguments) for cycle, kind, arguments, _ in scenario.events
                          if kind in ("RST", "SYNC")))
    key = (scenario.cycles, events)
    if key not in _CORE_READY_CACHE:
        clocks = Scenario(scenario.name, scenario.seed, scenario.noise, scenario.cycles)
        clocks.events = [(cycle, kind, arguments, {}) for cycle, kind, arguments in events]
        _CORE_READY_CACHE[key] = model.run_scenario(clocks).core_ready
    return _CORE_READY_CACHE[key]


def core_not_ready(scenario):
    """(start, end) in ps of every span in which the core shows the ring node that it is not ready.

    The flag falls at the core's first clk_qtr edge in reset and rises at its first clk_qtr edge out of
    reset, R+18 after a long reset and R+18 to R+21 after a pulse that keeps the divider phase.
    """
    spans = []
    start = -math.inf
    for edge, ready in core_ready_edges(scenario):
        if ready:
            spans.append((start, model.sym_edge_ps(edge)))
            start = None
        else:
            start = model.sym_edge_ps(edge)
    if start is not None:
        spans.append((start, math.inf))
    return spans


def core_ready_after(scenario, end):
    """clk_sym edge of the core's first clk_qtr edge out of the reset released in cycle `end`."""
    return min(edge for edge, ready in core_ready_edges(scenario) if ready and edge > end)


def node_headers(scenario, frames, edges):
    """clk_ring edges at which the ring node takes a header.

    The node is in reset from the second edge after it samples rst_n low, its ready view trails the core's
    readiness by two edges, and after reset or loss of ready it takes a header only after an idle word.
    The core is ready from its first clk_qtr edge out of reset to its first clk_qtr edge in the next reset.
    """
    valid = [False] * edges
    for _, _, _, header in frames:
        valid[header] = True
        valid[header + 1] = True
    changes = [(model.sym_edge_ps(cycle) + model.PIN_DRIVE_DELAY_PS, arguments[0])
               for cycle, kind, arguments, _ in scenario.events if kind == "RST"]
    changes.sort()
    not_ready = core_not_ready(scenario)

    # Sample rst_n at every clk_ring edge
    low = []
    for edge in range(edges):
        time_ps = model.ring_edge_ps(edge)
        level = 0
        for change_ps, value in changes:
            if abs(change_ps - time_ps) < RESET_EDGE_MARGIN_PS:
                raise ScenarioError("%s: rst_n changes %d ps from clk_ring edge %d"
                                    % (scenario.name, change_ps - time_ps, edge))
            if change_ps < time_ps:
                level = value
        low.append(level == 0)

    # Step the node's frame tracking
    taken = set()
    framed = in_second = ready_first = ready = False
    for edge in range(edges):
        time_ps = model.ring_edge_ps(edge)
        in_reset = edge < model.RING_RESET_STAGES or low[edge - model.RING_RESET_STAGES]
        header = valid[edge] and not in_second and framed and not in_reset
        if header:
            taken.add(edge)
        core_ready = not any(start <= time_ps < end for start, end in not_ready)
        if in_reset:
            framed = in_second = ready_first = ready = False
            continue
        if not ready:
            framed = False
        elif not valid[edge]:
            framed = True
        in_second = header
        ready = ready_first
        ready_first = core_ready
    return taken


def check_ring_frames(scenario):
    """Every listed access reaches the node; every dropped frame is dropped or cut by the node's reset."""
    frames = ring_frames(scenario)
    if not frames:
        return
    taken = node_headers(scenario, frames, frames[-1][3] + 4)
    resets = reset_pairs(scenario)
    node_resets = [model.pin_ring_edge(start) for start, _ in resets]
    reset_edges = set()
    for start, end in resets:
        reset_edges.update(range(model.pin_ring_edge(start) + model.RING_RESET_STAGES,
                                 model.pin_ring_edge(end) + model.RING_RESET_STAGES))
    for cycle, kind, arguments, header in frames:
        if kind != "RX" and (header not in taken or header + 1 in reset_edges):
            raise ScenarioError("%s: ring access at %d has its header at clk_ring edge %d, where the node drops it"
                                % (scenario.name, cycle, header))
        if kind != "RX" or header not in taken:
            continue

        # A taken request whose data word meets the node's reset entry gets no reply, since a reply
        # leaves four or more edges after the data word
        hop = arguments[1]
        cut = hop == 0 and any(low - 2 <= header + 1 <= low + 1 for low in node_resets)
        if not cut:
            raise ScenarioError("%s: dropped frame at %d is taken at clk_ring edge %d"
                                % (scenario.name, cycle, header))
    for start, end in resets:
        high = model.pin_ring_edge(end)
        if model.sym_edge_ps(core_ready_after(scenario, end)) >= model.ring_edge_ps(high + model.RING_RESET_STAGES):
            raise ScenarioError("%s: core not ready when the node leaves the reset at %d" % (scenario.name, end))


# File rendering

def format_event(cycle, kind, arguments, options=None, reply=None):
    if kind == "RST":
        return "%d RST %d" % (cycle, arguments[0])
    if kind == "SYNC":
        return "%d SYNC" % cycle
    if kind in ("FRZ", "ACK", "DEC"):
        return "%d %s %d" % (cycle, kind, arguments[0])
    if kind == "RW":
        return "%d RW %d %03x %04x" % (cycle, arguments[0], arguments[1], arguments[2])
    if kind == "RR":
        operation, data = reply
        return "%d RR %d %03x %d %04x" % (cycle, arguments[0], arguments[1], operation, data)
    if kind == "RX":
        return "%d RX %d %d %03x %04x" % (cycle, arguments[0], arguments[1], arguments[2], arguments[3])
    if kind == "TABLE":
        return "%d TABLE %d %s" % (cycle, arguments[0], arguments[1])
    if kind == "LOAD":
        return "%d LOAD" % cycle
    if kind == "OUT":
        return "%d OUT LLR %s" % (cycle, arguments[0])
    if kind == "EXPECT":
        return "%d EXPECT %s %s" % (cycle, arguments[0], arguments[1])
    raise ValueError(kind)


def output_windows(scenario):
    """llr_out checking windows around every reset."""
    events = []
    stages = model.RESET_SYNC_STAGES
    for cycle, kind, arguments, _ in scenario.events:
        if kind != "RST":
            continue
        if arguments[0] == 0:
            events.append((cycle, "OUT", ("0",)))
            events.append((cycle + stages + 1, "OUT", ("Z",)))
        else:
            events.append((cycle + stages + 1, "OUT", ("F",)))
            events.append((cycle + stages + model.LLR_LATENCY, "OUT", ("1",)))
    return events


def loosen(scenario, model_lines):
    """Replace the model's expectations of a signal by X where the interface description gives a range.

    A span (signal, first, settle) leaves the signal unchecked from cycle `first` and checks the model's
    level again from `settle`. The model must change the signal inside the span, at one edge of the range.
    """
    lines = list(model_lines)
    for signal, first, settle in scenario.loose:
        changes = [cycle for cycle, kind, arguments in lines
                   if kind == "EXPECT" and arguments[0] == signal and first <= cycle < settle]
        if len(changes) != 1:
            raise ScenarioError("%s: the model changes %s %d times between cycles %d and %d, not once"
                                % (scenario.name, signal, len(changes), first, settle))
        level = [arguments[1] for cycle, kind, arguments in lines
                 if kind == "EXPECT" and arguments[0] == signal and cycle < settle][-1]
        lines = [line for line in lines
                 if not (line[1] == "EXPECT" and line[2][0] == signal and first <= line[0] < settle)]
        lines.append((first, "EXPECT", (signal, "X")))
        lines.append((settle, "EXPECT", (signal, level)))
    return lines


def render(scenario, ring_latency=model.RING_LATENCY, mutant=None):
    result = run_model(scenario, ring_latency=ring_latency, mutant=mutant)
    if result.unanswered and any(record["hop"] == 0 and record["effective"] is not None
                                 for record in result.unanswered):
        raise ScenarioError("%s: ring access after the end of the run" % scenario.name)
    replies = {}
    for record in result.replies:
        replies[id(record["options"])] = record.get("reply")

    lines = []
    for cycle, kind, arguments, options in scenario.events:
        if kind == "RR":
            reply = replies.get(id(options))
            if reply is None:
                if arguments[0] != 0:
                    raise ScenarioError("%s: read for another node" % scenario.name)
                raise ScenarioError("%s: read at %d not answered" % (scenario.name, cycle))
            lines.append((cycle, kind, format_event(cycle, kind, arguments, options, reply)))
        else:
            lines.append((cycle, kind, format_event(cycle, kind, arguments, options)))
    for phase in range(8):
        lines.append((0, "TABLE", format_event(0, "TABLE", (phase, model.table_hex(model.default_phase_table())))))
    for cycle, kind, arguments in output_windows(scenario):
        lines.append((cycle, kind, format_event(cycle, kind, arguments)))
    lines.append((INITIAL_EXPECT, "EXPECT", format_event(INITIAL_EXPECT, "EXPECT", ("REQ", 0))))
    lines.append((INITIAL_EXPECT, "EXPECT", format_event(INITIAL_EXPECT, "EXPECT", ("FACK", 0))))
    for cycle, kind, arguments in loosen(scenario, result.lines):
        if cycle >= scenario.cycles:
            continue
        lines.append((cycle, kind, format_event(cycle, kind, arguments)))
    lines.append((scenario.cycles, "END", "%d END" % scenario.cycles))
    lines.sort(key=lambda line: (line[0], KIND_ORDER.index(line[1])))

    check_from = RESET_RELEASE + model.RESET_SYNC_STAGES + model.LLR_LATENCY
    header = ["# Generated by model/gen_vectors.py from the reference model; do not edit.",
              "# Run %s: %s" % (scenario.name, "; ".join(scenario.notes)),
              "SEED %d" % scenario.seed,
              "NOISE %d" % scenario.noise,
              "CYCLES %d" % scenario.cycles,
              "CHECK_FROM %d" % check_from]
    if scenario.measure is not None:
        header.append("MEASURE %d %d" % scenario.measure)
    if scenario.idle_flips:
        header.append("IDLE_FLIPS 1")
    text = "\n".join(header + [line for _, _, line in lines]) + "\n"
    return text, result


def generate(scenario):
    """Render a run and prove it does not depend on the ring latency."""
    check_ring_spacing(scenario)
    check_ring_frames(scenario)
    text, result = render(scenario)
    check_alignment(scenario, result)
    for latency in RING_LATENCY_SWEEP:
        other, other_result = render(scenario, ring_latency=latency)
        check_alignment(scenario, other_result)
        if other != text:
            raise ScenarioError("%s: file changes with a ring latency of %d cycles"
                                % (scenario.name, latency))
    return text, result


def main():
    parser = argparse.ArgumentParser(description="Write the testbench vector files")
    parser.add_argument("--output", default=DEFAULT_OUTPUT)
    parser.add_argument("--only", nargs="*")
    arguments = parser.parse_args()
    os.makedirs(arguments.output, exist_ok=True)
    for builder in BUILDERS:
        scenario = builder()
        if arguments.only and scenario.name not in arguments.only:
            continue
        text, result = generate(scenario)
        path = os.path.join(arguments.output, scenario.name + ".txt")
        with open(path, "w") as handle:
            handle.write(text)
        print("gen_vectors: %-10s %6d cycles %3d loads %3d requests %5d lines" % (
            scenario.name, scenario.cycles, len(result.loads), len(result.request_rises),
            text.count("\n")))


if __name__ == "__main__":
    main()
