// Divider phase testbench
`timescale 1ps/1ps

// The divided clocks are read at the clock gates' outputs; a flat netlist
// names the gates by their escaped hierarchical names.
`ifdef GATE_NETLIST
`define HALF_CLOCK dut.\u_clkgen/u_half_gate/u_icg .GCLK
`define QTR_CLOCK dut.\u_clkgen/u_qtr_gate/u_icg .GCLK
`else
`define HALF_CLOCK dut.u_clkgen.u_half_gate.u_icg.GCLK
`define QTR_CLOCK dut.u_clkgen.u_qtr_gate.u_icg.GCLK
`endif

module lcal_divider_phase_tb;

    // timing in ps
    localparam real SYM_PERIOD_PS = 677.5;
    localparam real DRIVE_DELAY_PS = 100.0;
    localparam real HIGH_SAMPLE_PS = 200.0;
    localparam real LOW_SAMPLE_PS = 500.0;

    // phase rule in clk_sym edges
    // +sync_to_common=N replaces the 4 of the rule, to show that the checks fail.
    localparam int SYNC_TO_COMMON = 4;
    localparam int HALF_CYCLE = 2;
    localparam int QTR_CYCLE = 4;
    localparam int MAX_STRETCH = 3;

    // reset timing in clk_sym edges after R0 or R
    localparam int SYNC_HELD_FROM = 3;
    localparam int FREE_RUN_LAST = 18;
    localparam int PARKED_BY = 21;
    localparam int PARK_LEAVE = 3;
    localparam int RESET_COMMON = 6;
    localparam int SYNC_TAKEN_FROM = 18;

    // first edge judged after the reset from X, R0+23
    // From X only the load of s = 0 after 19 cycles of the clk_sym reset
    // defines the divider. The text leaves that edge at R0+21 or R0+22, so
    // the gate outputs are judged from the edge after the later one.
    localparam int FIRST_CHECK = 23;

    // run plan in clk_sym edges
    localparam int FIRST_RESET_CYCLES = 64;
    localparam int RESET_CYCLES = 48;
    localparam int SETTLE_EDGES = 40;
    localparam int MAX_EDGES = 2000;
    localparam int PRINT_LIMIT = 30;

    // group kinds
    localparam int KIND_SYNC = 0;
    localparam int KIND_ENTRY = 1;
    localparam int KIND_RELEASE = 2;

    // phase rule states
    localparam int PERIOD_OPEN = 0;
    localparam int PERIOD_SETTLED = 1;
    localparam int PERIOD_RUN_ON = 2;
    localparam int PERIOD_QUIET = 3;

    reg          clk_sym = 1'b0;
    reg          clk_ring = 1'b0;
    reg          rst_n = 1'b0;
    reg  [503:0] slc_soft = '0;
    reg  [287:0] dec_flip = '0;
    reg          sync_pulse = 1'b0;
    reg          eq_frz_req = 1'b0;
    reg          eq_upd_ack = 1'b0;
    reg          ring_i_vld = 1'b0;
    reg  [15:0]  ring_i_dat = '0;
    reg          scan_mode = 1'b0;
    reg          scan_en = 1'b0;
    reg  [15:0]  scan_in = '0;
    wire [863:0] llr_out;
    wire         eq_frz_ack;
    wire         eq_upd_req;
    wire         ring_o_vld;
    wire [15:0]  ring_o_dat;
    wire [15:0]  scan_out;

    lcal dut (
        .clk_sym    (clk_sym),
        .clk_ring   (clk_ring),
        .rst_n      (rst_n),
        .slc_soft   (slc_soft),
        .llr_out    (llr_out),
        .dec_flip   (dec_flip),
        .sync_pulse (sync_pulse),
        .eq_frz_req (eq_frz_req),
        .eq_upd_ack (eq_upd_ack),
        .eq_frz_ack (eq_frz_ack),
        .eq_upd_req (eq_upd_req),
        .ring_i_vld (ring_i_vld),
        .ring_i_dat (ring_i_dat),
        .ring_o_vld (ring_o_vld),
        .ring_o_dat (ring_o_dat),
        .scan_mode  (scan_mode),
        .scan_en    (scan_en),
        .scan_in    (scan_in),
        .scan_out   (scan_out)
    );

    // pin plan, indexed by the clk_sym edge that samples the pin
    bit sync_plan [MAX_EDGES + 2];
    bit reset_plan [MAX_EDGES + 2];
    int reset_start [$];
    int reset_release [$];
    int last_edge;
    int check_start;
    int sync_to_common;

    // groups of checked edges
    string group_name [$];
    string group_stimulus [$];
    int group_kind [$];
    int group_first [$];
    int group_last [$];
    int group_ref [$];
    int group_pulse [$];
    int group_index = 0;
    int plan_anchor;

    // group results
    int group_edges;
    int group_half_rises;
    int group_qtr_rises;
    int group_fails;
    int group_first_half;
    int group_first_common;
    int group_pulse_common;
    int group_last_rise;
    int group_half_min;
    int group_half_max;
    int group_qtr_min;
    int group_qtr_max;

    // run results
    int edge_count = 0;
    time edge_time;
    int edges_checked = 0;
    int half_total = 0;
    int qtr_total = 0;
    int fails = 0;
    int fails_by_check [string];

    // observed rises
    int half_rises = 0;
    int qtr_rises = 0;
    time half_rise_time;
    time qtr_rise_time;
    int half_last = -1;
    int qtr_last = -1;

    // model of the divider from the specification
    int model_state;
    int model_counter;

    // first common edge due after a pulse or a release
    int common_due = -1;

    // settled phase, with common edges at period_anchor + 4n
    int period_state = PERIOD_QUIET;
    int period_anchor;

    // Give a modulo that is never negative
    function automatic int modulo(input int value, input int divisor);
        return ((value % divisor) + divisor) % divisor;
    endfunction

    // Give the first edge at or after from that lies late edges after a
    // common edge of the planned phase
    function automatic int phase_edge(input int from, input int late);
        int candidate = from;
        while (modulo(candidate - plan_anchor, QTR_CYCLE) != late) begin
            candidate++;
        end
        return candidate;
    endfunction

    // Open a group at its first edge
    task automatic add_group(input string name, input string stimulus, input int kind,
                             input int first, input int ref_edge, input int pulse);
        if (group_first.size() > 0) begin
            group_last[group_last.size() - 1] = first - 1;
        end
        group_name.push_back(name);
        group_stimulus.push_back(stimulus);
        group_kind.push_back(kind);
        group_first.push_back(first);
        group_last.push_back(first);
        group_ref.push_back(ref_edge);
        group_pulse.push_back(pulse);
    endtask

    // Plan a resync late edges after a common edge
    // A second pulse again edges after the first comes while the first one's
    // stretch is in progress; wide drives the pin high from the first to the
    // second pulse.
    task automatic plan_sync(input string name, input int late, input int again, input bit wide);
        int first_pulse;
        int last_pulse;
        string stimulus;
        first_pulse = phase_edge(group_ref[group_ref.size() - 1] + SETTLE_EDGES, late);
        last_pulse = first_pulse + again;
        for (int pulse = first_pulse; pulse <= last_pulse; pulse++) begin
            sync_plan[pulse] = wide || pulse == first_pulse || pulse == last_pulse;
        end
        stimulus = late == 0 ? "E0 on a common edge" : $sformatf("E0 = common edge + %0d", late);
        if (again > 0 && wide) begin
            stimulus = $sformatf("%s, pin high from E0 to E0+%0d", stimulus, again);
        end else if (again > 0) begin
            stimulus = $sformatf("%s, second pulse at E0+%0d", stimulus, again);
        end
        add_group(name, stimulus, KIND_SYNC, first_pulse, first_pulse, again > 0 ? last_pulse : -1);
        plan_anchor = last_pulse + SYNC_TO_COMMON;
    endtask

    // Plan a reset and sync pulses at the given offsets from R
    // The reset starts so that the divider state after R0+18 is tail.
    task automatic plan_reset(input string name, input int tail, input int pulse_early, input int pulse_late);
        int start;
        int release_edge;
        start = phase_edge(group_ref[group_ref.size() - 1] + SETTLE_EDGES + FREE_RUN_LAST, tail) - FREE_RUN_LAST;
        release_edge = start + RESET_CYCLES;
        reset_start.push_back(start);
        reset_release.push_back(release_edge);
        for (int edge_index = start; edge_index < release_edge; edge_index++) begin
            reset_plan[edge_index] = 1'b1;
        end
        sync_plan[release_edge + pulse_early] = 1'b1;
        sync_plan[release_edge + pulse_late] = 1'b1;
        add_group($sformatf("%s reset entry", name), $sformatf("rst_n low %0d cycles, s = %0d after R0+18", RESET_CYCLES, tail),
                  KIND_ENTRY, start, start, -1);
        add_group($sformatf("%s release", name), $sformatf("sync pulses at R%0d and R+%0d", pulse_early, pulse_late),
                  KIND_RELEASE, release_edge, release_edge, release_edge + pulse_late);
        plan_anchor = release_edge + RESET_COMMON;
        if (pulse_late >= SYNC_TAKEN_FROM) begin
            plan_anchor = release_edge + pulse_late + SYNC_TO_COMMON;
        end
    endtask

    // Plan the whole run
    task automatic plan_run();
        int release_edge;

        // first reset, from X
        release_edge = 1 + FIRST_RESET_CYCLES;
        reset_start.push_back(1);
        reset_release.push_back(release_edge);
        for (int edge_index = 1; edge_index < release_edge; edge_index++) begin
            reset_plan[edge_index] = 1'b1;
        end
        check_start = 1 + FIRST_CHECK;
        plan_anchor = release_edge + RESET_COMMON;
        add_group("1 after reset, no sync", "rst_n low from X, no pulse", KIND_RELEASE, check_start, release_edge, -1);

        // resyncs
        plan_sync("2 first sync after reset", 2, 0, 1'b0);
        plan_sync("3 in-phase resync", 0, 0, 1'b0);
        plan_sync("4a resync 1 cycle off", 1, 0, 1'b0);
        plan_sync("4b resync 2 cycles off", 2, 0, 1'b0);
        plan_sync("4c resync 3 cycles off", 3, 0, 1'b0);
        plan_sync("5a sync in a 3-cycle stretch", 3, 2, 1'b0);
        plan_sync("5b sync in a 2-cycle stretch", 2, 2, 1'b0);
        plan_sync("5c sync at a stretch's end", 3, 3, 1'b0);
        plan_sync("5d pulse held through a stretch", 1, 1, 1'b1);

        // pulses around the divided resets' release
        plan_reset("6a", 1, -10, SYNC_TAKEN_FROM - 1);
        plan_reset("6b", 2, -1, SYNC_TAKEN_FROM - 3);
        plan_reset("6c", 3, -20, SYNC_TAKEN_FROM + 1);
        plan_reset("6d", 0, -5, SYNC_TAKEN_FROM);

        last_edge = group_first[group_first.size() - 1] + SETTLE_EDGES;
        group_last[group_last.size() - 1] = last_edge;
        if (last_edge + 2 > MAX_EDGES) begin
            $fatal(1, "divider-phase: plan runs to edge %0d, past the pin plan's %0d edges", last_edge, MAX_EDGES);
        end
    endtask

    // Tell whether the sync port flop takes a 1 at an edge
    // It is held at 0 from R0+3 until the divided resets release, so pulses
    // are taken from R+18 on.
    function automatic bit sync_taken(input int edge_index);
        if (edge_index < 1 || edge_index > MAX_EDGES || !sync_plan[edge_index]) begin
            return 1'b0;
        end
        foreach (reset_start[index]) begin
            if (edge_index >= reset_start[index] + SYNC_HELD_FROM && edge_index < reset_release[index] + SYNC_TAKEN_FROM) begin
                return 1'b0;
            end
        end
        return 1'b1;
    endfunction

    // Give the reset whose divider park holds an edge, or -1
    // The dividers run free to R0+18, run on to s = 0 by R0+21, hold it,
    // and leave it at R+3.
    function automatic int park_reset(input int edge_index);
        foreach (reset_start[index]) begin
            if (edge_index > reset_start[index] + FREE_RUN_LAST && edge_index <= reset_release[index] + PARK_LEAVE) begin
                return index;
            end
        end
        return -1;
    endfunction

    // Step the divider model by one clk_sym edge
    // The counter goes to 1 at E0+1 and counts modulo 4. The divider state s
    // steps only into the counter's next value, so it holds a state until the
    // counter reaches it and never skips one. clk_half rises on the edges that
    // enter s = 0 and s = 2, clk_qtr on those that enter s = 0.
    task automatic model_edge(input int edge_index, output bit half, output bit qtr);
        int park;
        int counter_next;
        bit step;
        park = park_reset(edge_index);
        if (park >= 0 && edge_index == reset_release[park] + PARK_LEAVE) begin
            step = 1'b1;
            counter_next = 1;
        end else if (park >= 0) begin
            step = edge_index <= reset_start[park] + PARKED_BY && model_state != 0;
            counter_next = model_counter;
        end else if (sync_taken(edge_index - 1)) begin
            counter_next = modulo(1 - sync_to_common, QTR_CYCLE);
            step = (model_state + 1) % QTR_CYCLE == counter_next;
        end else begin
            counter_next = (model_counter + 1) % QTR_CYCLE;
            step = (model_state + 1) % QTR_CYCLE == counter_next;
        end
        model_counter = counter_next;
        if (step) begin
            model_state = (model_state + 1) % QTR_CYCLE;
        end
        half = step && (model_state == 0 || model_state == 2);
        qtr = step && model_state == 0;
    endtask

    // Name an edge relative to the group's reference
    function automatic string relative(input int edge_index);
        string name;
        int offset;
        case (group_kind[group_index])
            KIND_SYNC: name = "E0";
            KIND_ENTRY: name = "R0";
            default: name = "R";
        endcase
        offset = edge_index - group_ref[group_index];
        if (offset == 0) begin
            return name;
        end
        return $sformatf("%s%s%0d", name, offset > 0 ? "+" : "", offset);
    endfunction

    // Record one failed check
    task automatic fail(input string check, input int edge_index, input string text);
        fails++;
        group_fails++;
        if (!fails_by_check.exists(check)) begin
            fails_by_check[check] = 0;
        end
        fails_by_check[check]++;
        if (fails <= PRINT_LIMIT) begin
            $display("divider-phase: FAIL %s check, edge %0d (%s): %s", check, edge_index, relative(edge_index), text);
        end
    endtask

    // Tell whether a divider park lies between two rises
    function automatic bit spans_park(input int from, input int to);
        foreach (reset_start[index]) begin
            if (reset_start[index] + FREE_RUN_LAST < to && reset_release[index] + PARK_LEAVE > from) begin
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    // Tell whether a long cycle from one rise to the next is allowed
    // A reset parks the dividers, and a second pulse in a stretch restarts
    // the count, so both may hold a divided clock past three extra cycles.
    function automatic bit stretch_allowed(input int from, input int to);
        int pulses = 0;
        if (spans_park(from, to)) begin
            return 1'b1;
        end
        for (int edge_index = from; edge_index < to; edge_index++) begin
            if (sync_taken(edge_index)) begin
                pulses++;
            end
        end
        return pulses >= 2;
    endfunction

    // Check one divided cycle's length at a rise
    // Cycles across a park are left out of the group's range of lengths.
    task automatic check_cycle(input string clock, input int edge_index, input int last, input int nominal,
                               inout int shortest, inout int longest);
        int length;
        if (last < 0) begin
            return;
        end
        length = edge_index - last;
        if (length < nominal) begin
            fail("short", edge_index, $sformatf("%s cycle of %0d clk_sym cycles, nominal %0d", clock, length, nominal));
        end else if (length > nominal + MAX_STRETCH && !stretch_allowed(last, edge_index)) begin
            fail("stretch", edge_index, $sformatf("%s cycle of %0d clk_sym cycles, at most %0d", clock, length, nominal + MAX_STRETCH));
        end
        if (!spans_park(last, edge_index)) begin
            shortest = length < shortest ? length : shortest;
            longest = length > longest ? length : longest;
        end
    endtask

    // Check a divided clock's waveform at one edge
    // It rises once, with clk_sym, only at an edge that it passes, and is
    // high for half a clk_sym period after.
    task automatic check_waveform(input string clock, input int edge_index, input int rises, input time rise_time,
                                  input logic level, output bit rose);
        rose = rises > 0;
        if (rises > 1) begin
            fail("waveform", edge_index, $sformatf("%s rose %0d times in one clk_sym cycle", clock, rises));
        end
        if (rose && rise_time != edge_time) begin
            fail("waveform", edge_index, $sformatf("%s rose at %0t, clk_sym at %0t", clock, rise_time, edge_time));
        end
        if ($isunknown(level)) begin
            fail("waveform", edge_index, $sformatf("%s unknown while clk_sym is high", clock));
        end else if (level != rose) begin
            fail("waveform", edge_index, $sformatf("%s %s while clk_sym is high", clock, rose ? "low" : "high without a rise"));
        end
    endtask

    // Start a group's results
    task automatic open_group();
        group_edges = 0;
        group_half_rises = 0;
        group_qtr_rises = 0;
        group_fails = 0;
        group_first_half = -1;
        group_first_common = -1;
        group_pulse_common = -1;
        group_last_rise = -1;
        group_half_min = 1000;
        group_half_max = 0;
        group_qtr_min = 1000;
        group_qtr_max = 0;
    endtask

    // Give a cycle range as text
    function automatic string cycle_range(input int shortest, input int longest);
        if (longest == 0) begin
            return "none";
        end
        if (shortest == longest) begin
            return $sformatf("%0d", shortest);
        end
        return $sformatf("%0d to %0d", shortest, longest);
    endfunction

    // Describe the phase that a group took
    function automatic string phase_taken();
        string text;
        string first_common;
        first_common = group_first_common < 0 ? "none" : relative(group_first_common);
        case (group_kind[group_index])
            KIND_SYNC: begin
                text = $sformatf("E0 = edge %0d", group_ref[group_index]);
                if (group_pulse[group_index] >= 0) begin
                    text = $sformatf("%s, last pulse %s", text, relative(group_pulse[group_index]));
                end
                text = $sformatf("%s, first common edge %s", text, first_common);
            end
            KIND_ENTRY: begin
                text = $sformatf("R0 = edge %0d, last divided edge %s", group_ref[group_index],
                                 group_last_rise < 0 ? "none" : relative(group_last_rise));
            end
            default: begin
                text = $sformatf("R = edge %0d, first clk_half edge %s, first common edge %s", group_ref[group_index],
                                 group_first_half < 0 ? "none" : relative(group_first_half), first_common);
                if (group_pulse[group_index] >= 0) begin
                    text = $sformatf("%s, first common edge after the pulse at %s: %s", text, relative(group_pulse[group_index]),
                                     group_pulse_common < 0 ? "none" : relative(group_pulse_common));
                end
            end
        endcase
        return text;
    endfunction

    // Pad a group name to a column
    function automatic string padded(input string name);
        string text = name;
        while (text.len() < 32) begin
            text = {text, " "};
        end
        return text;
    endfunction

    // Print a group's line
    task automatic close_group();
        $display("divider-phase: %s edges %0d-%0d, %0d checked, %0d clk_half and %0d clk_qtr rises | %s | %s | cycles clk_half %s, clk_qtr %s | %s",
                 padded(group_name[group_index]), group_first[group_index], group_last[group_index], group_edges,
                 group_half_rises, group_qtr_rises, group_stimulus[group_index], phase_taken(),
                 cycle_range(group_half_min, group_half_max), cycle_range(group_qtr_min, group_qtr_max),
                 group_fails == 0 ? "PASS" : $sformatf("FAIL (%0d)", group_fails));
    endtask

    // Check an edge against the settled phase
    // Once the first common edge after a pulse or a release is seen, clk_qtr
    // rises every fourth edge and clk_half every second until the next pulse
    // is taken. In a reset the phase holds to R0+18, runs on to the next
    // common edge, and stays quiet until R+3; from there the common edges
    // are R+6 and every fourth edge after it.
    task automatic check_period(input int edge_index, input bit half_rose, input bit qtr_rose);
        bit half_expected;
        bit qtr_expected;
        foreach (reset_start[index]) begin
            if (edge_index == reset_start[index] + FREE_RUN_LAST + 1) begin
                if (period_state != PERIOD_SETTLED) begin
                    period_state = PERIOD_OPEN;
                end else if (modulo(edge_index - 1 - period_anchor, QTR_CYCLE) == 0) begin
                    period_state = PERIOD_QUIET;
                end else begin
                    period_state = PERIOD_RUN_ON;
                end
            end
            if (edge_index == reset_release[index] + PARK_LEAVE) begin
                period_state = PERIOD_SETTLED;
                period_anchor = reset_release[index] + RESET_COMMON;
            end
        end
        if (period_state == PERIOD_OPEN) begin
            return;
        end
        half_expected = period_state != PERIOD_QUIET && modulo(edge_index - period_anchor, HALF_CYCLE) == 0;
        qtr_expected = period_state != PERIOD_QUIET && modulo(edge_index - period_anchor, QTR_CYCLE) == 0;
        if (half_rose != half_expected || qtr_rose != qtr_expected) begin
            fail("period", edge_index, $sformatf("clk_half %0d, clk_qtr %0d, expected %0d and %0d %s", half_rose, qtr_rose,
                 half_expected, qtr_expected, period_state == PERIOD_QUIET ? "in the park" : $sformatf("for common edges at edge %0d + 4n", period_anchor)));
        end
        if (period_state == PERIOD_RUN_ON && qtr_expected) begin
            period_state = PERIOD_QUIET;
        end
    endtask

    // Judge one clk_sym edge
    task automatic judge_edge(input int edge_index, input bit half_rose, input bit qtr_rose);
        bit half_expected;
        bit qtr_expected;

        // compare with the model
        model_edge(edge_index, half_expected, qtr_expected);
        if (half_rose != half_expected) begin
            fail("edge", edge_index, $sformatf("clk_half %s", half_expected ? "rise expected, none seen" : "rose, none expected"));
        end
        if (qtr_rose != qtr_expected) begin
            fail("edge", edge_index, $sformatf("clk_qtr %s", qtr_expected ? "rise expected, none seen" : "rose, none expected"));
        end

        // check that clk_qtr rises only at common edges
        if (qtr_rose && !half_rose) begin
            fail("pair", edge_index, "clk_qtr rose without clk_half");
        end

        // check the settled phase
        check_period(edge_index, half_rose, qtr_rose);

        // check the first common edge after a pulse or a release
        // A common edge seen where it is due settles the phase on it.
        if (common_due >= 0 && (qtr_rose || edge_index == common_due)) begin
            if (edge_index != common_due || !qtr_rose || !half_rose) begin
                fail("common", edge_index, $sformatf("first common edge expected at edge %0d (%s)", common_due, relative(common_due)));
            end else begin
                period_state = PERIOD_SETTLED;
                period_anchor = edge_index;
            end
            common_due = -1;
        end
        if (sync_taken(edge_index)) begin
            common_due = edge_index + sync_to_common;
            period_state = PERIOD_OPEN;
        end
        foreach (reset_release[index]) begin
            if (edge_index == reset_release[index]) begin
                common_due = edge_index + RESET_COMMON;
            end
        end

        // check the cycle lengths
        if (half_rose) begin
            check_cycle("clk_half", edge_index, half_last, HALF_CYCLE, group_half_min, group_half_max);
            half_last = edge_index;
        end
        if (qtr_rose) begin
            check_cycle("clk_qtr", edge_index, qtr_last, QTR_CYCLE, group_qtr_min, group_qtr_max);
            qtr_last = edge_index;
        end

        // count the group's results
        group_edges++;
        edges_checked++;
        if (half_rose) begin
            group_half_rises++;
            half_total++;
            group_last_rise = edge_index;
            if (group_first_half < 0 && edge_index > group_ref[group_index]) begin
                group_first_half = edge_index;
            end
        end
        if (qtr_rose) begin
            group_qtr_rises++;
            qtr_total++;
            if (group_first_common < 0 && edge_index > group_ref[group_index]) begin
                group_first_common = edge_index;
            end
            if (group_pulse_common < 0 && group_pulse[group_index] >= 0 && edge_index > group_pulse[group_index]) begin
                group_pulse_common = edge_index;
            end
        end
    endtask

    // Count the divided clocks' rises
    always @(posedge `HALF_CLOCK) begin
        half_rises++;
        half_rise_time = $time;
    end

    always @(posedge `QTR_CLOCK) begin
        qtr_rises++;
        qtr_rise_time = $time;
    end

    // Run clk_sym
    always begin
        #(SYM_PERIOD_PS / 2.0) clk_sym = ~clk_sym;
    end

    // Run clk_ring
    always begin
        #(5000.0) clk_ring = ~clk_ring;
    end

    // Drive the pins, then judge the divided clocks at each clk_sym edge
    always @(posedge clk_sym) begin
        bit half_rose;
        bit qtr_rose;
        edge_count++;
        edge_time = $time;

        // drive the pins for the next edge
        #(DRIVE_DELAY_PS);
        rst_n <= !reset_plan[edge_count + 1];
        sync_pulse <= sync_plan[edge_count + 1];

        // judge while clk_sym is high
        #(HIGH_SAMPLE_PS - DRIVE_DELAY_PS);
        if (edge_count >= check_start && edge_count <= last_edge) begin
            check_waveform("clk_half", edge_count, half_rises, half_rise_time, `HALF_CLOCK, half_rose);
            check_waveform("clk_qtr", edge_count, qtr_rises, qtr_rise_time, `QTR_CLOCK, qtr_rose);
            judge_edge(edge_count, half_rose, qtr_rose);
        end
        half_rises = 0;
        qtr_rises = 0;

        // check that both are low while clk_sym is low
        #(LOW_SAMPLE_PS - HIGH_SAMPLE_PS);
        if (edge_count >= check_start && edge_count <= last_edge) begin
            if (`HALF_CLOCK !== 1'b0) begin
                fail("waveform", edge_count, "clk_half not low while clk_sym is low");
            end
            if (`QTR_CLOCK !== 1'b0) begin
                fail("waveform", edge_count, "clk_qtr not low while clk_sym is low");
            end
        end

        // close the group at its last edge
        if (group_index < group_name.size() && edge_count >= check_start && edge_count == group_last[group_index]) begin
            close_group();
            group_index++;
            open_group();
        end
    end

    // Plan, run and judge
    initial begin
        if (!$value$plusargs("sync_to_common=%d", sync_to_common)) begin
            sync_to_common = SYNC_TO_COMMON;
        end
        plan_run();
        model_state = 0;
        model_counter = 0;
        open_group();
        $display("divider-phase: %0d groups over clk_sym edges %0d to %0d, %0d resets, first common edge expected at E0+%0d",
                 group_name.size(), check_start, last_edge, reset_start.size(), sync_to_common);
        wait (edge_count > last_edge);
        $display("divider-phase: %0d edges checked, %0d clk_half and %0d clk_qtr rises", edges_checked, half_total, qtr_total);
        foreach (fails_by_check[check]) begin
            $display("divider-phase: %0d failures of the %s check", fails_by_check[check], check);
        end
        if (edges_checked != last_edge - check_start + 1 || group_index != group_name.size()) begin
            $display("divider-phase: %0d of %0d edges and %0d of %0d groups judged", edges_checked,
                     last_edge - check_start + 1, group_index, group_name.size());
            fails++;
        end
        if (fails == 0) begin
            $display("DIVIDER-PHASE PASS");
        end else begin
            $display("divider-phase: %0d failures", fails);
            $error("DIVIDER-PHASE FAIL");
        end
        $finish;
    end

endmodule
