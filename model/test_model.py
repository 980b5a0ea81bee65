# Reference model unit tests

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import lcal_model as model
from lcal_model import DRAIN, DUMP, FLUSH, SAMPLE, UPDATE


def scenario_with_sync(sync_cycle, cycles, window=1, seed=0x12345678, noise=6):
    scenario = model.Scenario("test", seed, noise, cycles)
    scenario.add(0, "RST", 0)
    scenario.add(40, "RST", 1)
    scenario.add(sync_cycle, "SYNC")
    return scenario


def run_with_registers(scenario, enable, gain, window=1, tables=None, phase=0):
    """Run a scenario with registers set directly after reset, optionally from given tables."""
    block = model.Block(scenario)
    for cycle in range(scenario.cycles):
        if cycle == 100:
            block.enable = enable
            block.gain = gain
            block.window_written = window
            if tables is not None:
                block.shadow = list(tables)
                block.active = list(tables)
        block._drive_pins(cycle)
        block.step(cycle)
    return block


class MapperTest(unittest.TestCase):

    def test_examples(self):
        print("mapper: MSB LLR of code 127 and LSB LLR of code 64 from the default table")
        table = model.default_phase_table()
        self.assertEqual(model.llr_of_code(table, 0, 127), 31)
        self.assertEqual(model.llr_of_code(table, 1, 64), 16)

    def test_formula(self):
        print("mapper: rounding half up and clamping")
        self.assertEqual(model.llr_value(0, 1, 8), 1)
        self.assertEqual(model.llr_value(0, -1, 8), 0)
        self.assertEqual(model.llr_value(-2, 0, 0), 0)
        self.assertEqual(model.llr_value(-3, 0, 0), -1)
        self.assertEqual(model.llr_value(-128, -128, 15), -32)
        self.assertEqual(model.llr_value(127, 127, 15), 31)

    def test_default_table(self):
        print("default table: segment rows and MSB sign around code 64")
        table = model.default_phase_table()
        for segment in range(8):
            self.assertEqual(table[model.entry_index(0, segment)], (32 * segment - 128, 8))
        self.assertEqual(table[model.entry_index(1, 3)], (32, 8))
        self.assertEqual(table[model.entry_index(1, 4)], (64, -8))
        self.assertEqual(table[model.entry_index(1, 7)], (-32, -8))
        # Codes 63 and 64 round to 0
        for code in range(128):
            msb = model.llr_of_code(table, 0, code)
            if code < 63:
                self.assertLess(msb, 0)
            elif code > 64:
                self.assertGreater(msb, 0)
            else:
                self.assertEqual(msb, 0)

    def test_table_layout(self):
        print("table layout: entry (b, g) at bits 16(8b+g), slope in the upper byte")
        table = list(model.default_phase_table())
        text = model.table_hex(tuple(table))
        value = int(text, 16)
        self.assertEqual(value & 0xFFFF, 0x0880)
        self.assertEqual((value >> (16 * 15)) & 0xFFFF, 0xF8E0)
        self.assertEqual(len(text), 64)

    def test_flip_probability(self):
        print("q(n): table of the specification equals its formula")
        for n, value in enumerate(model.FLIP_PROBABILITY):
            self.assertEqual(model.flip_probability_formula(n), value)


class StimulusTest(unittest.TestCase):

    def test_first_values(self):
        print("PRNG: first xorshift values from seed 1")
        state = 1
        values = []
        for _ in range(3):
            state = model.xorshift_next(state)
            values.append(state)
        self.assertEqual(values, [270369, 67634689, 2647435461])

    def test_first_codes(self):
        print("PRNG: first codes and flips from seed 1, NOISE 6")
        stimulus = model.Stimulus(1, 6, 2)
        state = 270369
        level = state & 3
        noise = ((((state >> 2) & 31) + ((state >> 7) & 31) - 31) * 6) >> 3
        self.assertEqual(stimulus.levels[0][0], level)
        self.assertEqual(stimulus.codes[0][0], max(0, min(127, 16 + 32 * level + noise)))
        self.assertEqual(stimulus.codes[0][0], 30)

    def test_gray(self):
        print("Gray map 00, 01, 11, 10")
        self.assertEqual([model.gray(level) for level in range(4)], [(0, 0), (0, 1), (1, 1), (1, 0)])


class ClockTest(unittest.TestCase):

    def trace(self, sync_state):
        """Run a sync pulse whose capture edge finds the divider in sync_state."""
        scenario = scenario_with_sync(300, 700)
        first = scenario_with_sync(300, 700)
        block = model.Block(first)
        common = None
        for cycle in range(600):
            block._drive_pins(cycle)
            block.step(cycle)
            if cycle + 1 > 320 and block.divider == 0 and common is None:
                common = cycle + 1
        pulse = common + sync_state - 1 + 40
        scenario.add(pulse, "SYNC")
        block = model.Block(scenario)
        dividers = []
        qtr_edges = []
        for cycle in range(scenario.cycles):
            old = block.divider
            block._drive_pins(cycle)
            block.step(cycle)
            dividers.append(block.divider)
            if block.divider == 0 and old != 0:
                qtr_edges.append(cycle + 1)
        return pulse + 1, dividers, qtr_edges

    def test_rephase_from_each_state(self):
        for state in range(4):
            capture, dividers, qtr_edges = self.trace(state)
            print("divider: re-phase from state %d holds %d cycles" % (state, state))
            self.assertEqual(dividers[capture - 1], state)

            # Never skip a state
            for before, after in zip(dividers, dividers[1:]):
                self.assertIn((after - before) % 4, (0, 1))

            # First common rising edge at E0+4, then every fourth edge
            later = [edge for edge in qtr_edges if edge > capture]
            self.assertEqual(later[0], capture + model.SYNC_COMMON_EDGE)
            self.assertEqual(later[1], later[0] + 4)
            held = sum(1 for cycle in range(capture, capture + 4)
                       if dividers[cycle] == dividers[cycle - 1])
            self.assertEqual(held, state)

    def test_reset_release(self):
        print("reset: dividers start after release, slow resets release at a common edge")
        scenario = scenario_with_sync(5000, 200)
        block = model.Block(scenario)
        states = []
        for cycle in range(200):
            block._drive_pins(cycle)
            block.step(cycle)
            states.append((cycle + 1, block.divider, block.rst_slow))
        release = [edge for edge, divider, slow in states if not slow][0]
        self.assertEqual(release, 40 + model.RESET_SYNC_STAGES + model.SLOW_RESET_RELEASE_EDGES)

        # The slow resets fall on the edge entering s = 3; the next edge is a common one
        self.assertEqual(states[release - 1][1], 3)
        self.assertEqual(states[release][1], 0)
        start = [edge for edge, divider, slow in states if edge > 40 and divider == 1][0]
        self.assertEqual(start, 40 + model.RESET_SYNC_STAGES + 1)


# A sync pulse one state off the phase that the long reset gave
SHORT_RESET_SYNC = 151


def short_reset_trace(pulse, mutant=None):
    """Long reset, a re-phasing sync pulse, a freeze, then an 8-cycle rst_n pulse from cycle `pulse`.

    Per clk_sym edge: divider state, clk_sym reset, clk_half and clk_qtr reset, eq_frz_ack.
    """
    scenario = model.Scenario("test", 0x12345678, 6, pulse + 200)
    scenario.add(0, "RST", 0)
    scenario.add(40, "RST", 1)
    scenario.add(SHORT_RESET_SYNC, "SYNC")
    scenario.add(250, "FRZ", 1)
    scenario.add(pulse, "RST", 0)
    scenario.add(pulse + 8, "RST", 1)
    block = model.Block(scenario, mutant=mutant)
    trace = {}
    for cycle in range(scenario.cycles):
        block._drive_pins(cycle)
        block.step(cycle)
        trace[cycle + 1] = (block.divider, block.rst_sym, block.rst_slow, block.frz_ack)
    return block, trace


class ShortResetTest(unittest.TestCase):

    def edges(self, pulse, mutant=None):
        """R, the clk_qtr edges, the divided resets' release and the acknowledge rise after the pulse."""
        block, trace = short_reset_trace(pulse, mutant)
        release = pulse + 8 + 1
        qtr = [edge for edge in sorted(trace) if edge > 1 and trace[edge][0] == 0 and trace[edge - 1][0] != 0]
        sym_release = [edge for edge in sorted(trace) if edge > release and not trace[edge][1]][0]
        slow_release = [edge for edge in sorted(trace) if edge > release and not trace[edge][2]][0]
        rise = [edge for edge in sorted(trace) if edge > release and trace[edge][3] and not trace[edge - 1][3]][0]
        ready = [edge for edge, value in block.result.core_ready if value and edge > release][0]
        return release, trace, qtr, sym_release, slow_release, rise, ready

    def test_divider_keeps_phase(self):
        print("short reset: an 8-cycle pulse keeps the divider phase; clk_qtr edges at R+18 to R+21, acknowledge at R+30 to R+33")
        firsts = set()
        for pulse in range(600, 604):
            release, trace, qtr, sym_release, slow_release, rise, ready = self.edges(pulse)
            after_sync = [edge for edge in qtr if edge >= SHORT_RESET_SYNC + 1 + model.SYNC_COMMON_EDGE]
            print("  pulse at %d: R %d, clk_sym reset off at R+%d, divided resets off at R+%d, "
                  "first clk_qtr edge R+%d, acknowledge R+%d"
                  % (pulse, release, sym_release - release, slow_release - release, ready - release,
                     rise - release))

            # The sync pulse's phase holds through the pulse: a clk_qtr edge every fourth edge
            before_sync = [edge for edge in qtr if edge <= SHORT_RESET_SYNC]
            self.assertNotEqual(before_sync[-1] % 4, after_sync[0] % 4)
            self.assertEqual(after_sync[0], SHORT_RESET_SYNC + 1 + model.SYNC_COMMON_EDGE)
            for earlier, later in zip(after_sync, after_sync[1:]):
                self.assertEqual(later - earlier, 4)

            # clk_sym reset off at R+2; divided resets off on the first edge from R+17 that enters s = 3
            self.assertEqual(sym_release, release + 2)
            self.assertTrue(release + 17 <= slow_release <= release + 20)
            self.assertEqual(trace[slow_release][0], 3)
            for edge in range(release + 17, slow_release):
                self.assertNotEqual(trace[edge][0], 3)

            # First clk_qtr edge out of reset at the next common edge; the held freeze, synchronised in
            # WAIT_SYNC, acknowledged three clk_qtr edges later
            self.assertEqual(ready, slow_release + 1)
            self.assertIn(ready, qtr)
            self.assertEqual(rise, ready + 12)
            firsts.add(ready - release)
        self.assertEqual(firsts, {18, 19, 20, 21})

    def test_phase_reset_is_seen(self):
        print("short reset: a model that resets the phase counter gives R+18 for every pulse and breaks the clk_qtr grid")
        firsts = set()
        stretched = 0
        for pulse in range(600, 604):
            release, _, qtr, _, _, _, ready = self.edges(pulse, mutant="reset_phase")
            firsts.add(ready - release)
            gaps = [later - earlier for earlier, later in zip(qtr, qtr[1:]) if earlier > 200]
            if set(gaps) != {4}:
                stretched += 1
        self.assertEqual(firsts, {18})
        self.assertEqual(stretched, 3)


class SequencerTest(unittest.TestCase):

    def test_state_lengths(self):
        print("sequencer: FLUSH 64, SAMPLE 128 x WINDOW, DRAIN 33, DUMP 136 clk_qtr cycles")
        for window in (1, 2):
            scenario = scenario_with_sync(300, 300 + 4 * (64 + 128 * window + 33 + 136 + 10) + 200)
            block = run_with_registers(scenario, enable=0, gain=1, window=window)
            entries = block.result.state_entries
            names = [name for _, name in entries]
            self.assertEqual(names[:6], [FLUSH, SAMPLE, DRAIN, DUMP, UPDATE, SAMPLE])
            lengths = [later - earlier for (earlier, _), (later, _) in zip(entries, entries[1:])]
            self.assertEqual(entries[0][0], 301 + model.SYNC_COMMON_EDGE)
            self.assertEqual(lengths[:5], [4 * 64, 4 * 128 * window, 4 * 33, 4 * 136, 4])

    def test_update_with_load(self):
        print("sequencer: UPDATE with a load lasts from the request to A+2")
        scenario = scenario_with_sync(300, 300 + 4 * 400)
        block = run_with_registers(scenario, enable=1, gain=1)
        rise = block.result.request_rises[0]
        fall = block.result.request_falls[0]
        load = block.result.loads[0]
        ack_capture = rise + 8
        self.assertEqual(load, ack_capture + 4)
        self.assertEqual(fall, ack_capture + 8)
        self.assertEqual(block.result.table_history[0][0], load + model.LOAD_STROBE_EDGES)
        self.assertIn((fall, SAMPLE), block.result.state_entries)

    def test_gain_zero(self):
        print("sequencer: gain 0 steps nothing and raises no request")
        scenario = scenario_with_sync(300, 300 + 4 * 800)
        block = run_with_registers(scenario, enable=1, gain=0)
        self.assertEqual(block.result.request_rises, [])
        self.assertEqual(block.active, model.default_tables())
        self.assertGreaterEqual(block.windows_done, 2)

    def test_window_counts(self):
        print("histogram: a window counts 256 x WINDOW updates in each lane")
        scenario = scenario_with_sync(300, 300 + 4 * 700)
        block = run_with_registers(scenario, enable=1, gain=1, window=2)
        self.assertEqual(block.result.update_counts[0], 256 * 2 * model.LANES)


class RegisterTest(unittest.TestCase):

    def test_delay_reset(self):
        print("registers: DELAY reads 20 out of reset, and a window with DELAY unwritten pairs frames after 20 clk_half cycles")
        scenario = scenario_with_sync(300, 300 + 4 * 400)
        block = run_with_registers(scenario, enable=0, gain=1)
        self.assertEqual(block.read_register(model.ADDRESS_DELAY), 20)
        self.assertEqual(block.result.windows[0]["delay"], 20)
        self.assertGreater(len(block.result.valid_frames), 0)
        for write_edge, pair_edge, delay in block.result.valid_frames:
            self.assertEqual((delay, pair_edge - write_edge), (20, 2 * 20))


def freeze_trace(scenario, mutant=None):
    """Step a scenario; per clk_sym edge the clk_qtr flag, freeze flop, acknowledge and state."""
    block = model.Block(scenario, mutant=mutant)
    trace = {}
    for cycle in range(scenario.cycles):
        old = block.divider
        block._drive_pins(cycle)
        block.step(cycle)
        qtr = block.divider == 0 and old != 0
        trace[cycle + 1] = (qtr, block.frz_q, block.frz_ack, block.state)
    return block, trace


def acknowledge_edges(trace, level):
    return [edge for edge in sorted(trace) if edge > 1 and trace[edge][2] == level and trace[edge - 1][2] != level]


def freeze_flop_edge(trace, level, after=0):
    return [edge for edge in sorted(trace) if edge > max(after, 1) and trace[edge][1] == level
            and trace[edge - 1][1] != level][0]


def qtr_edges(trace):
    return [edge for edge in sorted(trace) if trace[edge][0]]


def control_write(scenario, cycle, data):
    """A CONTROL write that the core executes at the first clk_qtr edge from cycle on."""
    scenario.ring_write(cycle, model.ADDRESS_CONTROL, data, latency=0)


# Reset release at cycle 40: R is edge 41, and the first clk_qtr edge out of reset is R+18
RELEASE_EDGE = 41


class FreezeBeforeSyncTest(unittest.TestCase):

    def scenario(self, cycles, freeze_from=20):
        scenario = model.Scenario("test", 0x12345678, 6, cycles)
        scenario.add(0, "RST", 0)
        scenario.add(40, "RST", 1)
        if freeze_from is not None:
            scenario.add(freeze_from, "FRZ", 1)
        return scenario

    def test_acknowledge_at_first_edge_after_reset(self):
        print("freeze in WAIT_SYNC: flop takes 1 at R+26, eq_frz_ack rises at R+30 and falls at G+1")
        scenario = self.scenario(400)
        scenario.add(200, "FRZ", 0)
        block, trace = freeze_trace(scenario)
        self.assertEqual(freeze_flop_edge(trace, 1), RELEASE_EDGE + 26)
        self.assertEqual(acknowledge_edges(trace, 1), [RELEASE_EDGE + 30])
        fall = freeze_flop_edge(trace, 0, RELEASE_EDGE + 18)
        self.assertEqual(acknowledge_edges(trace, 0), [fall + 4])
        self.assertEqual(block.result.state_entries, [])
        self.assertEqual(block.read_register(model.ADDRESS_STATUS), 0)

    def test_sync_during_freeze(self):
        print("freeze in WAIT_SYNC: a sync pulse gives FLUSH at E0+4, held while frozen, SAMPLE 64 clk_qtr cycles after G")
        scenario = self.scenario(1200)
        scenario.add(150, "SYNC")
        scenario.add(400, "FRZ", 0)
        block, trace = freeze_trace(scenario)
        entries = block.result.state_entries
        flushes = [edge for edge, state in entries if state == FLUSH]
        self.assertEqual(flushes[0], 151 + model.SYNC_COMMON_EDGE)
        fall = freeze_flop_edge(trace, 0, RELEASE_EDGE + 18)
        self.assertEqual(flushes, [edge for edge in qtr_edges(trace) if flushes[0] <= edge <= fall])
        self.assertEqual(acknowledge_edges(trace, 1), [RELEASE_EDGE + 30])
        self.assertEqual(acknowledge_edges(trace, 0), [fall + 4])
        self.assertEqual(block.result.entries(SAMPLE)[0], fall + 4 * model.FLUSH_CYCLES)

    def test_clear_keeps_acknowledge(self):
        print("freeze in WAIT_SYNC: a bit 5 write of 0 leaves eq_frz_ack high until G+1; a later freeze is not acknowledged")
        scenario = self.scenario(900)
        control_write(scenario, 150, 0x02)
        scenario.add(400, "FRZ", 0)
        scenario.add(600, "FRZ", 1)
        block, trace = freeze_trace(scenario)
        fall = freeze_flop_edge(trace, 0, RELEASE_EDGE + 18)
        self.assertEqual(acknowledge_edges(trace, 1), [RELEASE_EDGE + 30])
        self.assertEqual(acknowledge_edges(trace, 0), [fall + 4])
        self.assertEqual(trace[899][1:], (1, 0, model.WAIT_SYNC))
        self.assertEqual(block.read_register(model.ADDRESS_CONTROL), 0x02)

    def test_clear_without_hold_is_seen(self):
        print("freeze in WAIT_SYNC: an acknowledge that follows bit 5 at once would fall after the write")
        scenario = self.scenario(600)
        control_write(scenario, 150, 0x02)
        _, trace = freeze_trace(scenario, mutant="no_ack_hold")
        self.assertEqual(len(acknowledge_edges(trace, 0)), 1)
        self.assertLess(acknowledge_edges(trace, 0)[0], 200)

    def test_bit5_zero_as_release20(self):
        print("freeze in WAIT_SYNC with bit 5 at 0: no acknowledge until the edge after FLUSH entry, as release 2.0")
        for mutant in (None, "release20"):
            scenario = self.scenario(900, freeze_from=150)
            if mutant is None:
                control_write(scenario, 70, 0x02)
            scenario.add(300, "SYNC")
            scenario.add(600, "FRZ", 0)
            block, trace = freeze_trace(scenario, mutant=mutant)
            flush = block.result.entries(FLUSH)[0]
            self.assertEqual(flush, 301 + model.SYNC_COMMON_EDGE)
            self.assertEqual(acknowledge_edges(trace, 1), [flush + 4])
            self.assertEqual(block.read_register(model.ADDRESS_CONTROL), 0x02)

    def test_set_while_frozen(self):
        print("freeze in WAIT_SYNC with bit 5 at 0: a write of 1 at W raises eq_frz_ack at W+1")
        scenario = self.scenario(600, freeze_from=150)
        control_write(scenario, 70, 0x02)
        control_write(scenario, 300, 0x22)
        _, trace = freeze_trace(scenario)
        write_edge = [edge for edge in qtr_edges(trace) if edge >= 300][0]
        self.assertEqual(acknowledge_edges(trace, 1), [write_edge + 4])

    def test_clear_at_freeze_edge(self):
        print("freeze in WAIT_SYNC: a write of 0 at F keeps eq_frz_ack low, since F+1 sees the new bit")
        scenario = self.scenario(600, freeze_from=150)
        _, trace = freeze_trace(scenario)
        flop = freeze_flop_edge(trace, 1)
        scenario = self.scenario(600, freeze_from=150)
        control_write(scenario, flop - 3, 0x02)
        _, trace = freeze_trace(scenario)
        self.assertEqual(freeze_flop_edge(trace, 1), flop)
        self.assertEqual(acknowledge_edges(trace, 1), [])

    def test_control_readback(self):
        print("registers: CONTROL reads bit 5 as 1 out of reset, then as written; reset returns it to 1")
        scenario = self.scenario(300, freeze_from=None)
        block = model.Block(scenario)
        for cycle in range(scenario.cycles):
            block._drive_pins(cycle)
            block.step(cycle)
        self.assertEqual(block.read_register(model.ADDRESS_CONTROL), 0x22)
        block.write_register(model.ADDRESS_CONTROL, 0x03)
        self.assertEqual(block.read_register(model.ADDRESS_CONTROL), 0x03)
        block.write_register(model.ADDRESS_CONTROL, 0x3F)
        self.assertEqual(block.read_register(model.ADDRESS_CONTROL), 0x3F)
        block.write_register(model.ADDRESS_CONTROL, 0xFFC0)
        self.assertEqual(block.read_register(model.ADDRESS_CONTROL), 0x10)
        block._reset_slow()
        self.assertEqual(block.read_register(model.ADDRESS_CONTROL), 0x22)

    def test_freeze_held_through_reset(self):
        print("reset: a freeze held through the reset is acknowledged at R+30 with bit 5 back at 1")
        scenario = self.scenario(1000, freeze_from=None)
        control_write(scenario, 70, 0x02)
        scenario.add(200, "SYNC")
        scenario.add(300, "FRZ", 1)
        scenario.add(500, "RST", 0)
        scenario.add(560, "RST", 1)
        block, trace = freeze_trace(scenario)
        rises = acknowledge_edges(trace, 1)
        falls = acknowledge_edges(trace, 0)
        self.assertEqual(len(rises), 2)
        self.assertEqual(len(falls), 1)
        self.assertTrue(500 < falls[0] <= 501 + 6)
        self.assertEqual(rises[1], 561 + 30)
        self.assertEqual(block.read_register(model.ADDRESS_CONTROL), 0x22)

    def test_synchroniser_latency(self):
        print("freeze in WAIT_SYNC: the freeze flop follows the pin two clk_qtr edges after the first edge that sees it, "
              "rise and fall")
        scenario = self.scenario(400, freeze_from=None)
        scenario.add(100, "FRZ", 1)
        scenario.add(200, "FRZ", 0)
        _, trace = freeze_trace(scenario)
        qtr = qtr_edges(trace)
        seen_high = [edge for edge in qtr if edge > 100][0]
        seen_low = [edge for edge in qtr if edge > 200][0]
        print("  pin seen at %d and %d, freeze flop at %d and %d"
              % (seen_high, seen_low, freeze_flop_edge(trace, 1), freeze_flop_edge(trace, 0, seen_high)))
        self.assertEqual(freeze_flop_edge(trace, 1), seen_high + 8)
        self.assertEqual(freeze_flop_edge(trace, 0, seen_high), seen_low + 8)
        self.assertEqual(acknowledge_edges(trace, 1), [seen_high + 12])
        self.assertEqual(acknowledge_edges(trace, 0), [seen_low + 12])

    def test_direct_from_flush_entry(self):
        print("freeze at a sync pulse: a pin first seen at E0+4 is taken at E0+8, directly from FLUSH entry on")
        scenario = self.scenario(600, freeze_from=None)
        scenario.add(150, "SYNC")
        flush = 151 + model.SYNC_COMMON_EDGE
        scenario.add(flush - 1, "FRZ", 1)
        scenario.add(400, "FRZ", 0)
        block, trace = freeze_trace(scenario)
        self.assertEqual(block.result.entries(FLUSH)[0], flush)
        self.assertEqual(freeze_flop_edge(trace, 1), flush + 4)
        self.assertEqual(acknowledge_edges(trace, 1), [flush + 8])
        seen_low = [edge for edge in qtr_edges(trace) if edge > 400][0]
        self.assertEqual(freeze_flop_edge(trace, 0, flush), seen_low)

    def release_in_reset_trace(self, mutant=None):
        """A freeze acknowledged in WAIT_SYNC, then a full reset; the pin falls before R+18 but after R+14."""
        scenario = self.scenario(700, freeze_from=20)
        scenario.add(300, "RST", 0)
        scenario.add(400, "RST", 1)
        scenario.add(401 + 14, "FRZ", 0)
        return freeze_trace(scenario, mutant=mutant)

    def test_release_in_reset(self):
        print("reset: a freeze released in the reset, after its last clk_qtr edge but one, is not acknowledged after it")
        _, trace = self.release_in_reset_trace()
        self.assertEqual(acknowledge_edges(trace, 1), [RELEASE_EDGE + 30])
        falls = acknowledge_edges(trace, 0)
        self.assertEqual(len(falls), 1)
        self.assertTrue(300 < falls[0] <= 301 + 6)
        self.assertEqual([edge for edge in sorted(trace) if edge > 401 and trace[edge][1]], [])

    def test_release_in_reset_unreset_is_seen(self):
        print("reset: synchroniser stages without reset would acknowledge a freeze released in the reset")
        _, trace = self.release_in_reset_trace(mutant="unreset_freeze_sync")
        rises = acknowledge_edges(trace, 1)
        self.assertEqual(len(rises), 2)
        self.assertGreater(rises[1], 401 + 18)


class StepTest(unittest.TestCase):

    def test_sign_below_code_64(self):
        print("LMS: MSB segment below code 64 with F > P moves toward zero (D7)")
        offset, slope, _ = model.lms_step_entry(-64, 8, 1, 1, 1, 0, 2)
        self.assertEqual(offset, -63)
        offset, slope, _ = model.lms_step_entry(-64, 8, -1, -1, 1, 0, 2)
        self.assertEqual(offset, -65)

    def test_sign_above_code_64(self):
        print("LMS: MSB segment above code 64 with F > P moves toward zero")
        offset, slope, _ = model.lms_step_entry(64, 8, 1, 1, 1, 0, 6)
        self.assertEqual(offset, 63)

    def test_slope_rotation(self):
        print("LMS: slope steps by sgn(d_hi - d_lo) x G")
        offset, slope, _ = model.lms_step_entry(0, 8, 1, -1, 2, 0, 4)
        self.assertEqual((offset, slope), (-2, 10))

    def test_saturation(self):
        print("LMS: a clamped step reports saturation")
        offset, slope, saturated = model.lms_step_entry(-128, 8, -1, -1, 7, 0, 0)
        self.assertEqual(offset, -128)
        self.assertTrue(saturated)

    def test_table_step_from_histogram(self):
        print("LMS: measured flips above prediction in segment 2 shrink the MSB LLR there")
        tables = model.default_tables()
        counts = [[0] * 128 for _ in range(8)]
        flips = [[[0] * 128 for _ in range(2)] for _ in range(8)]
        for code in range(32, 48):
            counts[0][code] = 100
            flips[0][0][code] = 50
        new_tables, changed, _ = model.lms_step_tables(tables, counts, flips, 1)
        self.assertTrue(changed)
        old_offset = tables[0][model.entry_index(0, 2)][0]
        new_offset = new_tables[0][model.entry_index(0, 2)][0]
        self.assertEqual(new_offset, old_offset + 1)
        for code in range(32, 48):
            self.assertLessEqual(abs(model.llr_of_code(new_tables[0], 0, code)),
                                 abs(model.llr_of_code(tables[0], 0, code)))

    # Gray sign of each segment's LLR, MSB then LSB
    GRAY_SIGNS = ((-1, -1, -1, -1, 1, 1, 1, 1), (-1, -1, 1, 1, 1, 1, -1, -1))

    def step_uniform(self, entry, codes, flip_share, gain):
        """Step tables holding one entry everywhere, from 100 counts at each of the given fractions."""
        tables = [tuple([entry] * 16) for _ in range(8)]
        counts = [[0] * 128 for _ in range(8)]
        flips = [[[0] * 128 for _ in range(2)] for _ in range(8)]
        for phase in range(8):
            for code in range(128):
                if code & 15 in codes:
                    counts[phase][code] = 100
                    flips[phase][0][code] = flip_share
                    flips[phase][1][code] = flip_share
        new_tables, _, _ = model.lms_step_tables(tables, counts, flips, gain)
        return new_tables

    def assert_entries(self, new_tables, expected):
        for phase in range(8):
            for bit in range(2):
                for segment in range(8):
                    sign = self.GRAY_SIGNS[bit][segment]
                    self.assertEqual(new_tables[phase][model.entry_index(bit, segment)], expected(sign),
                                     "phase %d bit %d segment %d" % (phase, bit, segment))

    def test_gray_signs(self):
        print("LMS: Gray sign of each segment equals the default table's sign of acc(4) and acc(12)")
        table = model.default_phase_table()
        for bit in range(2):
            for segment in range(8):
                offset, slope = table[model.entry_index(bit, segment)]
                sign = self.GRAY_SIGNS[bit][segment]
                self.assertEqual(model.signum(4 * offset + 4 * slope), sign)
                self.assertEqual(model.signum(4 * offset + 12 * slope), sign)
                self.assertEqual(model.gray_sign(bit, segment), sign)

    def test_zero_centre_fewer_flips(self):
        print("LMS: offset 0, slope 0 with F = 0 < P steps the offset by G along the Gray sign")
        for gain in (1, 3):
            new_tables = self.step_uniform((0, 0), range(16), 0, gain)
            self.assert_entries(new_tables, lambda sign: (sign * gain, 0))

    def test_zero_centre_more_flips(self):
        print("LMS: offset 0, slope 0 with F = count > P steps the offset by G against the Gray sign")
        for gain in (1, 3):
            new_tables = self.step_uniform((0, 0), range(16), 100, gain)
            self.assert_entries(new_tables, lambda sign: (-sign * gain, 0))

    def test_zero_lower_centre_keeps_error(self):
        print("LMS: acc(4) = 0, acc(12) = +64 keeps the lower error: offset +G and slope -G along the Gray sign")
        new_tables = self.step_uniform((-8, 8), range(8), 0, 2)
        self.assert_entries(new_tables, lambda sign: (-8 + 2 * sign, 8 - 2 * sign))

    def test_zero_upper_centre_keeps_error(self):
        print("LMS: acc(4) = -64, acc(12) = 0 keeps the upper error: slope +G along the Gray sign")
        new_tables = self.step_uniform((-24, 8), range(8, 16), 0, 2)
        self.assert_entries(new_tables, lambda sign: (-24, 8 + 2 * sign))


class ConvergenceTest(unittest.TestCase):

    def centre_llrs(self, perturbation, windows):
        """LLR at the centre of codes 64 to 71 (MSB, phase 0) after each window, in steps."""
        scenario = scenario_with_sync(300, 300 + 270 + windows * 1210, seed=0x13579BDF, noise=8)
        tables = model.default_tables()
        entries = list(tables[0])
        offset, slope = entries[model.entry_index(0, 4)]
        entries[model.entry_index(0, 4)] = (offset + perturbation, slope)
        tables[0] = tuple(entries)
        block = run_with_registers(scenario, enable=1, gain=2, tables=tables)
        values = []
        for _, history in block.result.table_history:
            offset, slope = history[0][model.entry_index(0, 4)]
            values.append((4 * offset + 4 * slope) / 16)
        return values

    def test_perturbed_segment_converges(self):
        windows = 14
        reference = self.centre_llrs(0, windows)
        perturbed = self.centre_llrs(24, windows)
        errors = [abs(a - b) for a, b in zip(perturbed, reference)]
        print("LMS convergence, NOISE 8, gain 2, MSB segment 4 of phase 0, offset +24 (6 LLR steps):")
        print("  reference centre LLR %s" % reference)
        print("  perturbed centre LLR %s" % perturbed)
        print("  error per window     %s (6.0 before the first window)" % errors)
        self.assertEqual(len(errors), windows)
        self.assertLessEqual(max(errors[-4:]), 2.0)
        self.assertLess(sum(errors[-4:]), sum(errors[:4]) / 2)


class GeneratorCheckTest(unittest.TestCase):

    def test_ring_latency_sensitivity_is_caught(self):
        print("generator: a CONTROL write that can land on either side of a dump start is rejected")
        import gen_vectors
        scenario = gen_vectors.start_run("sensitive", 0x600D5EED, enable=1, gain=1, cycles=3000)
        result = gen_vectors.probe(scenario)
        dump = result.entries(DUMP)[0]
        scenario.ring_write(dump - 150, model.ADDRESS_CONTROL, 0)
        scenario.cycles = dump + 1500
        with self.assertRaisesRegex(model.ScenarioError, "ring latency"):
            gen_vectors.generate(scenario)

    def test_decoder_mismatch_is_caught(self):
        print("generator: a decoder latency that differs from DELAY is rejected")
        import gen_vectors
        scenario = gen_vectors.start_run("mismatch", 0x600D5EED, enable=1, gain=1, cycles=2400)
        scenario.add(500, "DEC", 20)
        with self.assertRaisesRegex(model.ScenarioError, "DEC"):
            gen_vectors.generate(scenario)

    def test_ring_header_before_ready_is_caught(self):
        print("generator: a ring access whose header reaches the node at N0+4 is rejected, one at N0+5 is not")
        import gen_vectors
        for offset, dropped in ((4, True), (5, False)):
            scenario = gen_vectors.start_run("early", 0x600D5EED, enable=0, gain=1, cycles=3000, sync=None)
            scenario.add(1000, "RST", 0)
            scenario.add(1048, "RST", 1)
            header = model.pin_ring_edge(1048) + offset
            scenario.ring_read(model.cycle_for_header(header), model.ADDRESS_CONTROL)
            frames = gen_vectors.ring_frames(scenario)
            self.assertEqual(frames[-1][3], header)
            if dropped:
                with self.assertRaisesRegex(model.ScenarioError, "drops it"):
                    gen_vectors.check_ring_frames(scenario)
            else:
                gen_vectors.check_ring_frames(scenario)

    def test_dropped_frame_taken_is_caught(self):
        print("generator: a frame listed as dropped where the node takes it is rejected")
        import gen_vectors
        scenario = gen_vectors.start_run("taken", 0x600D5EED, enable=0, gain=1, cycles=3000, sync=None)
        scenario.ring_dropped(800, gen_vectors.RING_WRITE, model.ADDRESS_CONTROL, 0x0013, hop=2)
        with self.assertRaisesRegex(model.ScenarioError, "is taken"):
            gen_vectors.check_ring_frames(scenario)

    def test_forwarding_run_sees_lost_forward(self):
        print("generator: the forwarding run's file changes when forwarding is lost")
        import gen_vectors
        scenario = gen_vectors.build_forwarding()
        correct, _ = gen_vectors.render(scenario)
        broken, _ = gen_vectors.render(scenario, mutant="no_forward")
        self.assertNotEqual(correct, broken)

    def split_at_part(self, text, cycle):
        """Event lines of a vector file before a cycle, and those from it on."""
        events = [line for line in text.splitlines() if line.split()[0].isdigit()]
        before = [line for line in events if int(line.split()[0]) < cycle]
        after = [line for line in events if int(line.split()[0]) >= cycle]
        return before, after

    def test_appended_parts_keep_host_lines(self):
        print("generator: the freeze, reset and seeds runs keep every line of their own scenario before the appended parts")
        import gen_vectors
        for builder in (gen_vectors.build_freeze, gen_vectors.build_reset, gen_vectors.build_seeds):
            host = builder(with_part=False)
            whole = builder()
            self.assertEqual(whole.part_starts[0], host.cycles)
            alone, _ = gen_vectors.render(host)
            joined, _ = gen_vectors.render(whole)
            alone_before, alone_after = self.split_at_part(alone, host.cycles)
            joined_before, _ = self.split_at_part(joined, host.cycles)
            print("  %s: %d lines before cycle %d, equal" % (host.name, len(joined_before), host.cycles))
            self.assertEqual(alone_after, ["%d END" % host.cycles])
            self.assertEqual(alone_before, joined_before)

    def test_freeze_run_sees_release20(self):
        print("generator: the freeze run's early-freeze part changes under release 2.0's freeze rule and without the hold")
        import gen_vectors
        scenario = gen_vectors.build_freeze()
        start = scenario.part_starts[0]
        correct, _ = gen_vectors.render(scenario)
        correct_before, correct_after = self.split_at_part(correct, start)
        for mutant in ("release20", "no_ack_hold"):
            broken, _ = gen_vectors.render(scenario, mutant=mutant)
            broken_before, broken_after = self.split_at_part(broken, start)
            self.assertEqual(correct_before, broken_before)
            self.assertNotEqual(correct_after, broken_after)

    def test_reset_run_sees_phase_reset(self):
        print("generator: the reset run's appended part changes when a short reset resets the divider phase")
        import gen_vectors
        scenario = gen_vectors.build_reset()
        start = scenario.part_starts[0]
        correct, _ = gen_vectors.render(scenario)
        broken, _ = gen_vectors.render(scenario, mutant="reset_phase")
        correct_before, correct_after = self.split_at_part(correct, start)
        broken_before, broken_after = self.split_at_part(broken, start)
        self.assertEqual(correct_before, broken_before)
        self.assertNotEqual(correct_after, broken_after)

    def test_loose_span_needs_one_change(self):
        print("generator: an unchecked eq_frz_ack span in which the model does not change the level is rejected")
        import gen_vectors
        scenario = gen_vectors.build_reset()
        with self.assertRaisesRegex(model.ScenarioError, "not once"):
            gen_vectors.render(scenario, mutant="release20")


if __name__ == "__main__":
    unittest.main(verbosity=1)
