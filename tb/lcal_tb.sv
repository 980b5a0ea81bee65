// Hickory-LCAL top-level testbench
`timescale 1ps/1ps

module lcal_tb;

    // event kinds
    localparam int KIND_RST = 0;
    localparam int KIND_SYNC = 1;
    localparam int KIND_FRZ = 2;
    localparam int KIND_ACK = 3;
    localparam int KIND_DEC = 4;
    localparam int KIND_RW = 5;
    localparam int KIND_RR = 6;
    localparam int KIND_TABLE = 7;
    localparam int KIND_OUT = 8;
    localparam int KIND_EXPECT_REQ = 9;
    localparam int KIND_EXPECT_FACK = 10;
    localparam int KIND_LOAD = 11;
    localparam int KIND_MEASURE = 12;
    localparam int KIND_END = 13;
    localparam int KIND_RX = 14;

    // LLR check modes
    localparam int LLR_OFF = 0;
    localparam int LLR_ON = 1;
    localparam int LLR_ZERO = 2;
    localparam int LLR_FLUSH = 3;

    // expected ring output kinds
    localparam int RING_NONE = 0;
    localparam int RING_IDLE = 1;
    localparam int RING_WORD = 2;
    localparam int RING_DROP = 3;

    // error classes
    localparam int CLASS_LLR = 0;
    localparam int CLASS_EQ = 1;
    localparam int CLASS_HANDSHAKE = 2;
    localparam int CLASS_RING = 3;
    localparam int CLASS_FILE = 4;

    // run limits
    localparam int HISTORY = 16;
    localparam int REPLY_CYCLES = 2000;
    localparam int WATCHDOG_MARGIN = 1000;
    localparam int DEFAULT_PRINT_LIMIT = 10;
    localparam int PROGRESS_CYCLES = 1000;
    localparam int MAX_LATENCY = 8;
    localparam int NOMINAL_LATENCY = 5;

    typedef struct packed {
        int           cycle;
        int           kind;
        int           arg0;
        int           arg1;
        int           arg2;
        int           arg3;
        logic [255:0] table_bits;
    } event_t;

    typedef struct packed {
        int cycle;
        int op;
        int hop;
        int addr;
        int data;
        int reply_op;
        int reply_data;
        int dropped;
    } ring_access_t;

    typedef struct packed {
        int op;
        int addr;
        int data;
        int deadline;
    } ring_reply_t;

    // design ports
    logic          clk_sym;
    logic          clk_ring;
    logic          rst_n;
    logic [503:0]  slc_soft;
    wire  [863:0]  llr_out;
    logic [287:0]  dec_flip;
    logic          sync_pulse;
    logic          eq_frz_req;
    logic          eq_upd_ack;
    wire           eq_frz_ack;
    wire           eq_upd_req;
    logic          ring_i_vld;
    logic [15:0]   ring_i_dat;
    wire           ring_o_vld;
    wire  [15:0]   ring_o_dat;
    logic          scan_mode;
    logic          scan_en;
    logic [15:0]   scan_in;
    wire  [15:0]   scan_out;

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

    // run settings
    int           print_limit;
    string        test_name;
    string        vector_dir;
    string        vector_path;
    real          period_ps;
    real          period_ns;

    // run timing, in ps, from the timing file that the vector generator also reads
    string        timing_path;
    real          timing_values [string];
    longint       first_edge_ps;
    longint       drive_delay_ps;
    longint       sample_lead_ps;
    longint       ring_first_edge_ps;
    longint       ring_half_ps;
    longint       ring_drive_delay_ps;
    longint       ring_sample_delay_ps;
    int           ring_gap_words;
    int           sync_after_release;
    int unsigned  seed;
    int           noise_gain;
    int           run_cycles;
    int           check_from;
    int           measure_from;
    int           measure_to;
    bit           have_seed;
    bit           have_cycles;
    bit           idle_flips;

    // scenario
    event_t       events[$];
    ring_access_t ring_accesses[$];
    string        tokens[$];

    // stimulus state
    int unsigned  prng_state;
    logic [255:0] active_table [0:7];
    logic [11:0]  llr_lookup [0:7][0:127];
    logic [503:0] word_history [0:HISTORY-1];
    logic [143:0] flip_history [0:HISTORY-1];
    logic [863:0] expect_history [0:HISTORY-1];
    int           decoder_latency;
    logic [287:0] pending_frames [int];

    // clk_half edges that the bench knows from the sync pulses
    bit           known_edge [];
    int           edge_number [];
    int           edge_list[$];

    // checking state
    int           cycle;
    int           total_cycles;
    int           llr_mode;
    int           expect_req;
    int           expect_fack;
    logic         previous_req;
    logic         ack_at_edge;
    int           error_count;
    int           class_errors [0:4];
    longint       symbols_checked;
    int           loads_seen;

    // measurement
    int           measure_cycles;
    longint       measure_symbols;
    bit           latency_bad [1:MAX_LATENCY];
    int           latency_compares [1:MAX_LATENCY];

    // ring state
    int           ring_cycle;
    ring_reply_t  replies_pending[$];
    int           ring_expect_kind [int];
    int           ring_expect_word [int];
    bit           ring_in_reply;
    ring_reply_t  ring_current_reply;
    bit           ring_rst_low [int];
    int           replies_seen;
    int           drop_words_seen;
    int           reset_words_seen;
    int           ring_sent;

    // report one error of a class
    function automatic void report_error(input int error_class, input string message);
        error_count = error_count + 1;
        class_errors[error_class] = class_errors[error_class] + 1;
        if (class_errors[error_class] <= print_limit) begin
            $display("ERROR %s", message);
        end
    endfunction

    // split a line into whitespace-separated tokens
    function automatic void split_line(input string line);
        string word;
        byte   character;
        tokens.delete();
        word = "";
        for (int index = 0; index < line.len(); index = index + 1) begin
            character = line.getc(index);
            if (character == " " || character == "\t" || character == "\n" || character == "\r") begin
                if (word.len() > 0) begin
                    tokens.push_back(word);
                end
                word = "";
            end else begin
                word = {word, string'(character)};
            end
        end
        if (word.len() > 0) begin
            tokens.push_back(word);
        end
    endfunction

    // parse a decimal token, with an optional sign
    function automatic bit is_number(input string text);
        byte character;
        if (text.len() == 0) begin
            return 0;
        end
        for (int index = 0; index < text.len(); index = index + 1) begin
            character = text.getc(index);
            if (!(character >= "0" && character <= "9") && !(index == 0 && character == "-")) begin
                return 0;
            end
        end
        return 1;
    endfunction

    // parse a hex token of up to 256 bits, with an optional 0x prefix
    function automatic logic [255:0] parse_hex(input string text, output bit good);
        logic [255:0] value;
        byte          character;
        int           start;
        value = '0;
        good = text.len() > 0;
        start = 0;
        if (text.len() > 2 && text.getc(0) == "0" && (text.getc(1) == "x" || text.getc(1) == "X")) begin
            start = 2;
        end
        for (int index = start; index < text.len(); index = index + 1) begin
            character = text.getc(index);
            value = value << 4;
            if (character >= "0" && character <= "9") begin
                value[3:0] = 4'(int'(character) - int'("0"));
            end else if (character >= "a" && character <= "f") begin
                value[3:0] = 4'(int'(character) - int'("a") + 10);
            end else if (character >= "A" && character <= "F") begin
                value[3:0] = 4'(int'(character) - int'("A") + 10);
            end else begin
                good = 0;
            end
        end
        return value;
    endfunction

    // parse an expected level: 0, 1, or X for no check; -2 marks a bad token
    function automatic int parse_level(input string text);
        if (text == "0") begin
            return 0;
        end
        if (text == "1") begin
            return 1;
        end
        if (text == "X" || text == "x") begin
            return -1;
        end
        return -2;
    endfunction

    // build the default table of specification 3.3
    function automatic logic [255:0] default_table();
        logic [255:0]      bits;
        logic signed [7:0] slope;
        logic signed [7:0] offset;
        bits = '0;
        for (int bit_index = 0; bit_index < 2; bit_index = bit_index + 1) begin
            for (int segment = 0; segment < 8; segment = segment + 1) begin
                slope = 8;
                if (bit_index == 0) begin
                    offset = 8'(32 * segment - 128);
                end else if (segment < 4) begin
                    offset = 8'(32 * segment - 64);
                end else begin
                    slope = -8;
                    offset = 8'(192 - 32 * segment);
                end
                bits[16 * (8 * bit_index + segment) +: 16] = {slope, offset};
            end
        end
        return bits;
    endfunction

    // map one code to one LLR (specification 3.2)
    function automatic logic [5:0] map_llr(input logic [255:0] table_bits, input int bit_index, input logic [6:0] code);
        logic [15:0] entry;
        int          segment;
        int          fraction;
        int          slope;
        int          offset;
        int          sum;
        int          llr;
        segment = int'(code[6:4]);
        fraction = int'(code[3:0]);
        entry = table_bits[16 * (8 * bit_index + segment) +: 16];
        slope = int'($signed(entry[15:8]));
        offset = int'($signed(entry[7:0]));
        sum = 4 * offset + slope * fraction;
        llr = (sum + 8) >>> 4;
        if (llr > 31) begin
            llr = 31;
        end
        if (llr < -32) begin
            llr = -32;
        end
        return 6'(llr);
    endfunction

    // refresh the lookup of one phase from its active table
    function automatic void build_lookup(input int phase);
        for (int code = 0; code < 128; code = code + 1) begin
            llr_lookup[phase][code] = {map_llr(active_table[phase], 0, 7'(code)), map_llr(active_table[phase], 1, 7'(code))};
        end
    endfunction

    // step the xorshift generator
    function automatic int unsigned prng_next();
        prng_state = prng_state ^ (prng_state << 13);
        prng_state = prng_state ^ (prng_state >> 17);
        prng_state = prng_state ^ (prng_state << 5);
        return prng_state;
    endfunction

    // Gray bits {MSB, LSB} of a PAM4 level
    function automatic logic [1:0] gray(input logic [1:0] level);
        return {level[1], level[1] ^ level[0]};
    endfunction

    // draw the word of one cycle and its decoder flips
    function automatic void draw_word(output logic [503:0] word, output logic [143:0] flips);
        int unsigned random;
        logic [1:0]  level;
        int          noise;
        int          code;
        for (int symbol = 0; symbol < 72; symbol = symbol + 1) begin
            random = prng_next();
            level = random[1:0];
            noise = ((int'(random[6:2]) + int'(random[11:7]) - 31) * noise_gain) >>> 3;
            code = 16 + 32 * int'(level) + noise;
            if (code < 0) begin
                code = 0;
            end
            if (code > 127) begin
                code = 127;
            end
            word[7 * symbol +: 7] = 7'(code);
            flips[2 * symbol +: 2] = gray(2'(code >> 5)) ^ gray(level);
        end
    endfunction

    // expected llr_out of one word
    function automatic logic [863:0] expected_llr(input logic [503:0] word);
        logic [863:0] llr;
        for (int symbol = 0; symbol < 72; symbol = symbol + 1) begin
            llr[12 * symbol +: 12] = llr_lookup[symbol % 8][word[7 * symbol +: 7]];
        end
        return llr;
    endfunction

    // read the NAME VALUE pairs of the timing file
    function automatic void read_timing_file();
        int    file;
        int    line_number;
        string line;
        string name;
        string word;
        string rest;
        real   value;
        file = $fopen(timing_path, "r");
        if (file == 0) begin
            report_error(CLASS_FILE, $sformatf("can't read the timing file %s", timing_path));
            return;
        end
        line_number = 0;
        while ($fgets(line, file) != 0) begin
            line_number = line_number + 1;
            if ($sscanf(line, "%s", name) != 1 || name.substr(0, 0) == "#") begin
                continue;
            end
            if ($sscanf(line, "%s %f", name, value) != 2 || $sscanf(line, "%s %s %s", name, word, rest) == 3
                || timing_values.exists(name)) begin
                report_error(CLASS_FILE, $sformatf("%s line %0d: unread or repeated line", timing_path, line_number));
                continue;
            end
            timing_values[name] = value;
        end
        $fclose(file);
    endfunction

    // take one value of the timing file, a whole number unless fractions are allowed
    function automatic real timing_value(input string name, input bit fraction = 0);
        if (!timing_values.exists(name)) begin
            report_error(CLASS_FILE, $sformatf("the timing file %s has no %s", timing_path, name));
            return 0.0;
        end
        if (!fraction && timing_values[name] != real'(longint'($rtoi(timing_values[name])))) begin
            report_error(CLASS_FILE, $sformatf("the timing file's %s is not a whole number", name));
        end
        return timing_values[name];
    endfunction

    // set the run's timing from the timing file
    function automatic void load_timing();
        read_timing_file();
        period_ps = timing_value("SYM_PERIOD_PS", 1);
        first_edge_ps = longint'($rtoi(timing_value("SYM_FIRST_EDGE_PS")));
        drive_delay_ps = longint'($rtoi(timing_value("PIN_DRIVE_DELAY_PS")));
        sample_lead_ps = longint'($rtoi(timing_value("PIN_SAMPLE_LEAD_PS")));
        ring_first_edge_ps = first_edge_ps + longint'($rtoi(timing_value("RING_FIRST_EDGE_PS")));
        ring_half_ps = longint'($rtoi(timing_value("RING_PERIOD_PS"))) / 2;
        ring_drive_delay_ps = longint'($rtoi(timing_value("RING_DRIVE_DELAY_PS")));
        ring_sample_delay_ps = longint'($rtoi(timing_value("RING_SAMPLE_DELAY_PS")));
        ring_gap_words = $rtoi(timing_value("RING_GAP_WORDS"));
        sync_after_release = $rtoi(timing_value("SYNC_AFTER_RELEASE_CYCLES"));
    endfunction

    // time of clk_sym edge n, truncated to the ps per edge so that the mean period is exact
    // Truncation keeps "the first clk_ring edge after edge n" the same as with exact times.
    function automatic longint edge_time(input int edge_index);
        return first_edge_ps + longint'($rtoi(real'(edge_index) * period_ps));
    endfunction

    // time of the falling edge after edge n
    function automatic longint fall_time(input int edge_index);
        return first_edge_ps + longint'($rtoi((real'(edge_index) + 0.5) * period_ps));
    endfunction

    // read one event line
    function automatic void parse_event(input int cycle_number, input int line_number);
        event_t       item;
        ring_access_t access;
        bit           good;
        logic [255:0] value;
        string        kind;
        item = '0;
        item.cycle = cycle_number;
        kind = tokens[1];
        good = 1;
        if (kind == "RST" && tokens.size() == 3) begin
            item.kind = KIND_RST;
            item.arg0 = tokens[2].atoi();
        end else if (kind == "SYNC" && tokens.size() == 2) begin
            item.kind = KIND_SYNC;
        end else if (kind == "FRZ" && tokens.size() == 3) begin
            item.kind = KIND_FRZ;
            item.arg0 = tokens[2].atoi();
        end else if (kind == "ACK" && tokens.size() == 3) begin
            item.kind = KIND_ACK;
            item.arg0 = tokens[2].atoi();
        end else if (kind == "DEC" && tokens.size() == 3) begin
            item.kind = KIND_DEC;
            item.arg0 = tokens[2].atoi();
            good = item.arg0 >= 1;
        end else if (kind == "RW" && tokens.size() == 5) begin
            item.kind = KIND_RW;
            access = '0;
            access.cycle = cycle_number;
            access.op = 0;
            access.hop = tokens[2].atoi();
            value = parse_hex(tokens[3], good);
            access.addr = int'(value[9:0]);
            value = parse_hex(tokens[4], good);
            access.data = int'(value[15:0]);
            ring_accesses.push_back(access);
        end else if (kind == "RR" && tokens.size() == 6) begin
            item.kind = KIND_RR;
            access = '0;
            access.cycle = cycle_number;
            access.op = 1;
            access.hop = tokens[2].atoi();
            value = parse_hex(tokens[3], good);
            access.addr = int'(value[9:0]);
            access.reply_op = tokens[4].atoi();
            value = parse_hex(tokens[5], good);
            access.reply_data = int'(value[15:0]);
            ring_accesses.push_back(access);
        end else if (kind == "RX" && tokens.size() == 6) begin
            item.kind = KIND_RX;
            access = '0;
            access.cycle = cycle_number;
            access.op = tokens[2].atoi();
            access.hop = tokens[3].atoi();
            value = parse_hex(tokens[4], good);
            access.addr = int'(value[9:0]);
            value = parse_hex(tokens[5], good);
            access.data = int'(value[15:0]);
            access.dropped = 1;
            good = good && (access.op == 0 || access.op == 1);
            ring_accesses.push_back(access);
        end else if (kind == "TABLE" && tokens.size() == 4) begin
            item.kind = KIND_TABLE;
            item.arg0 = tokens[2].atoi();
            item.table_bits = parse_hex(tokens[3], good);
            good = good && tokens[3].len() == 64 && item.arg0 >= 0 && item.arg0 < 8;
        end else if (kind == "OUT" && tokens.size() == 4 && tokens[2] == "LLR") begin
            item.kind = KIND_OUT;
            if (tokens[3] == "1") begin
                item.arg0 = LLR_ON;
            end else if (tokens[3] == "0") begin
                item.arg0 = LLR_OFF;
            end else if (tokens[3] == "Z") begin
                item.arg0 = LLR_ZERO;
            end else if (tokens[3] == "F") begin
                item.arg0 = LLR_FLUSH;
            end else begin
                good = 0;
            end
        end else if (kind == "EXPECT" && tokens.size() == 4 && tokens[2] == "REQ") begin
            item.kind = KIND_EXPECT_REQ;
            item.arg0 = parse_level(tokens[3]);
            good = item.arg0 > -2;
        end else if (kind == "EXPECT" && tokens.size() == 4 && tokens[2] == "FACK") begin
            item.kind = KIND_EXPECT_FACK;
            item.arg0 = parse_level(tokens[3]);
            good = item.arg0 > -2;
        end else if (kind == "LOAD") begin
            item.kind = KIND_LOAD;
        end else if (kind == "MEASURE" && tokens.size() == 4) begin
            item.kind = KIND_MEASURE;
            measure_from = tokens[2].atoi();
            measure_to = tokens[3].atoi();
        end else if (kind == "END") begin
            item.kind = KIND_END;
        end else begin
            good = 0;
        end
        if (!good) begin
            report_error(CLASS_FILE, $sformatf("%s line %0d: cannot read event %s", vector_path, line_number, kind));
            return;
        end
        if (events.size() > 0 && events[events.size() - 1].cycle > cycle_number) begin
            report_error(CLASS_FILE, $sformatf("%s line %0d: event before the previous one", vector_path, line_number));
        end
        events.push_back(item);
    endfunction

    // read one header line
    function automatic void parse_header(input int line_number);
        string kind;
        kind = tokens[0];
        if (kind == "SEED" && tokens.size() == 2) begin
            seed = tokens[1].atoi();
            have_seed = 1;
        end else if (kind == "NOISE" && tokens.size() == 2) begin
            noise_gain = tokens[1].atoi();
        end else if (kind == "CYCLES" && tokens.size() == 2) begin
            run_cycles = tokens[1].atoi();
            have_cycles = 1;
        end else if (kind == "CHECK_FROM" && tokens.size() == 2) begin
            check_from = tokens[1].atoi();
        end else if (kind == "MEASURE" && tokens.size() == 3) begin
            measure_from = tokens[1].atoi();
            measure_to = tokens[2].atoi();
        end else if (kind == "IDLE_FLIPS" && tokens.size() == 2) begin
            idle_flips = tokens[1] == "1";
        end else if (kind == "END") begin
            return;
        end else begin
            report_error(CLASS_FILE, $sformatf("%s line %0d: cannot read header %s", vector_path, line_number, kind));
        end
    endfunction

    // load the vector file of the run
    task automatic load_vectors();
        int    file;
        int    line_number;
        string line;
        file = $fopen(vector_path, "r");
        if (file == 0) begin
            report_error(CLASS_FILE, $sformatf("cannot open %s", vector_path));
            return;
        end
        line_number = 0;
        while ($fgets(line, file) > 0) begin
            line_number = line_number + 1;
            split_line(line);
            if (tokens.size() == 0 || tokens[0].getc(0) == "#") begin
                continue;
            end
            if (is_number(tokens[0]) && tokens.size() >= 2) begin
                parse_event(tokens[0].atoi(), line_number);
            end else begin
                parse_header(line_number);
            end
        end
        $fclose(file);
        if (!have_seed || seed == 0) begin
            report_error(CLASS_FILE, $sformatf("%s: no nonzero SEED", vector_path));
        end
        if (!have_cycles || run_cycles <= 0) begin
            report_error(CLASS_FILE, $sformatf("%s: no CYCLES", vector_path));
        end
    endtask

    // mark the clk_half edges that follow from the sync pulses
    // A grid runs from E0+4 in steps of 2 and ends at the next accepted sync pulse's E0, or at a reset.
    function automatic void plan_edges();
        int origin;
        int level;
        int accept_from;
        int limit;
        known_edge = new[total_cycles + 8];
        edge_number = new[total_cycles + 8];
        foreach (known_edge[index]) begin
            known_edge[index] = 0;
        end
        origin = -1;
        level = 0;
        accept_from = 0;
        limit = total_cycles + 7;
        foreach (events[index]) begin
            if (events[index].kind == KIND_RST) begin
                if (events[index].arg0 == 0 && origin >= 0) begin
                    mark_grid(origin, events[index].cycle);
                    origin = -1;
                end
                if (events[index].arg0 == 1 && level == 0) begin
                    accept_from = events[index].cycle + sync_after_release;
                end
                level = events[index].arg0;
            end else if (events[index].kind == KIND_SYNC && level == 1 && events[index].cycle >= accept_from) begin
                if (origin >= 0) begin
                    mark_grid(origin, events[index].cycle + 1);
                end
                origin = events[index].cycle + 5;
            end
        end
        if (origin >= 0) begin
            mark_grid(origin, limit);
        end
        for (int edge_index = 0; edge_index <= limit; edge_index = edge_index + 1) begin
            edge_number[edge_index] = -1;
            if (known_edge[edge_index]) begin
                edge_number[edge_index] = edge_list.size();
                edge_list.push_back(edge_index);
            end
        end
    endfunction

    // mark one grid of edges
    function automatic void mark_grid(input int origin, input int last_edge);
        for (int edge_index = origin; edge_index <= last_edge && edge_index < total_cycles + 8; edge_index = edge_index + 2) begin
            known_edge[edge_index] = 1;
        end
    endfunction

    // apply the drive-side events of one cycle
    function automatic void apply_drive_events(inout int index);
        while (index < events.size() && events[index].cycle <= cycle) begin
            case (events[index].kind)
                KIND_RST: rst_n = events[index].arg0[0];
                KIND_SYNC: sync_pulse = 1'b1;
                KIND_FRZ: eq_frz_req = events[index].arg0[0];
                KIND_ACK: eq_upd_ack = events[index].arg0[0];
                KIND_DEC: decoder_latency = events[index].arg0;
                KIND_TABLE: begin
                    active_table[events[index].arg0] = events[index].table_bits;
                    build_lookup(events[index].arg0);
                end
                default: ;
            endcase
            index = index + 1;
        end
    endfunction

    // apply the check-side events of one cycle
    function automatic void apply_check_events(inout int index);
        while (index < events.size() && events[index].cycle <= cycle) begin
            case (events[index].kind)
                KIND_OUT: llr_mode = events[index].arg0;
                KIND_EXPECT_REQ: expect_req = events[index].arg0;
                KIND_EXPECT_FACK: expect_fack = events[index].arg0;
                KIND_LOAD: begin
                    loads_seen = loads_seen + 1;
                    $display("cycle %0d: load %0d takes effect", cycle, loads_seen);
                end
                default: ;
            endcase
            index = index + 1;
        end
    endfunction

    // form the decoder frame at a known clk_half edge and queue it for its mask edge
    function automatic void form_frame();
        int target_number;
        if (cycle < 3 || !known_edge[cycle]) begin
            return;
        end
        target_number = edge_number[cycle] + decoder_latency;
        if (target_number >= edge_list.size()) begin
            return;
        end
        pending_frames[edge_list[target_number]] = {flip_history[(cycle - 2) % HISTORY], flip_history[(cycle - 3) % HISTORY]};
    endfunction

    // choose the mask for the two cycles before the next known clk_half edge
    function automatic logic [287:0] frame_flips();
        int target;
        target = -1;
        if (known_edge[cycle + 1]) begin
            target = cycle + 1;
        end else if (known_edge[cycle + 2]) begin
            target = cycle + 2;
        end
        if (target < 0 || !pending_frames.exists(target)) begin
            return idle_flips ? '1 : '0;
        end
        return pending_frames[target];
    endfunction

    // check llr_out of one cycle
    function automatic void check_llr();
        logic [863:0] expected;
        logic [11:0]  want;
        logic [11:0]  seen;
        int           matching;
        bit           measuring;
        measuring = cycle >= measure_from && cycle < measure_to;
        matching = 0;
        if (cycle >= check_from && llr_mode == LLR_ON && cycle >= NOMINAL_LATENCY) begin
            expected = expect_history[(cycle - NOMINAL_LATENCY) % HISTORY];
            for (int symbol = 0; symbol < 72; symbol = symbol + 1) begin
                want = expected[12 * symbol +: 12];
                seen = llr_out[12 * symbol +: 12];
                symbols_checked = symbols_checked + 1;
                if (seen === want) begin
                    matching = matching + 1;
                end else begin
                    report_error(CLASS_LLR, $sformatf("cycle %0d symbol %0d code %0d: expected llr msb %0d lsb %0d (0x%03h), seen msb %0d lsb %0d (0x%03h)",
                        cycle, symbol, word_history[(cycle - NOMINAL_LATENCY) % HISTORY][7 * symbol +: 7],
                        $signed(want[11:6]), $signed(want[5:0]), want, $signed(seen[11:6]), $signed(seen[5:0]), seen));
                end
            end
        end else if (cycle >= check_from && llr_mode == LLR_ZERO && llr_out !== '0) begin
            report_error(CLASS_LLR, $sformatf("cycle %0d: llr_out expected 0, seen %0h", cycle, llr_out));
        end else if (cycle >= check_from && llr_mode == LLR_FLUSH) begin
            expected = expected_llr('0);
            for (int symbol = 0; symbol < 72; symbol = symbol + 1) begin
                symbols_checked = symbols_checked + 1;
                if (llr_out[12 * symbol +: 12] !== expected[12 * symbol +: 12]) begin
                    report_error(CLASS_LLR, $sformatf("cycle %0d symbol %0d: expected the LLRs of code 0 held in S1 through reset (0x%03h), seen 0x%03h",
                        cycle, symbol, expected[12 * symbol +: 12], llr_out[12 * symbol +: 12]));
                end
            end
        end

        // measure throughput and latency
        if (measuring) begin
            measure_cycles = measure_cycles + 1;
            measure_symbols = measure_symbols + longint'(matching);
        end
        if (measuring && cycle >= check_from && llr_mode == LLR_ON) begin
            for (int latency = 1; latency <= MAX_LATENCY; latency = latency + 1) begin
                if (cycle >= latency) begin
                    latency_compares[latency] = latency_compares[latency] + 1;
                    if (llr_out !== expect_history[(cycle - latency) % HISTORY]) begin
                        latency_bad[latency] = 1;
                    end
                end
            end
        end
    endfunction

    // check the equalizer handshake outputs of one cycle
    // Nothing is judged before CHECK_FROM, since a gate-level run starts from random state.
    function automatic void check_handshake();
        if (cycle >= check_from) begin
            if (expect_req >= 0 && eq_upd_req !== expect_req[0]) begin
                report_error(CLASS_EQ, $sformatf("cycle %0d: eq_upd_req expected %0d, seen %b", cycle, expect_req, eq_upd_req));
            end
            if (expect_fack >= 0 && eq_frz_ack !== expect_fack[0]) begin
                report_error(CLASS_EQ, $sformatf("cycle %0d: eq_frz_ack expected %0d, seen %b", cycle, expect_fack, eq_frz_ack));
            end
            if (eq_upd_req === 1'b1 && previous_req === 1'b0 && ack_at_edge === 1'b1) begin
                report_error(CLASS_HANDSHAKE, $sformatf("cycle %0d: eq_upd_req rose while eq_upd_ack was high", cycle));
            end
            if (eq_frz_ack === 1'b1 && eq_upd_req === 1'b1) begin
                report_error(CLASS_HANDSHAKE, $sformatf("cycle %0d: eq_frz_ack high while eq_upd_req is high", cycle));
            end
        end
        previous_req = eq_upd_req;
    endfunction

    // print the measured figures of the workload run
    function automatic void report_figures();
        int latency;
        if (measure_to <= measure_from) begin
            return;
        end
        if (measure_cycles < 1000) begin
            report_error(CLASS_FILE, $sformatf("MEASURE window holds %0d cycles, fewer than 1000", measure_cycles));
        end
        latency = 0;
        for (int candidate = MAX_LATENCY; candidate >= 1; candidate = candidate - 1) begin
            if (!latency_bad[candidate] && latency_compares[candidate] > 0) begin
                latency = candidate;
            end
        end
        if (latency == 0) begin
            report_error(CLASS_LLR, "no latency from 1 to 8 cycles fits every word of the MEASURE window");
        end
        if (measure_cycles > 0) begin
            $display("FIGURE symbols_per_cycle %0d", measure_symbols / longint'(measure_cycles));
        end
        $display("FIGURE latency_cycles %0d", latency);
    endfunction

    // clk_sym
    task automatic run_clk_sym();
        for (int edge_index = 0; ; edge_index = edge_index + 1) begin
            #(edge_time(edge_index) - $time);
            clk_sym = 1'b1;
            #(fall_time(edge_index) - $time);
            clk_sym = 1'b0;
        end
    endtask

    // clk_ring
    task automatic run_clk_ring();
        #(ring_first_edge_ps);
        forever begin
            clk_ring = 1'b1;
            #(ring_half_ps);
            clk_ring = 1'b0;
            #(ring_half_ps);
        end
    endtask

    // record what the node must put out one clk_ring cycle after an input word
    function automatic void expect_ring_word(input int kind, input int word);
        ring_expect_kind[ring_cycle + 1] = kind;
        ring_expect_word[ring_cycle + 1] = word;
    endfunction

    // check one clk_ring output word
    function automatic void check_ring_word();
        int kind;
        int want;
        int seen;
        kind = RING_NONE;
        want = 0;
        if (ring_expect_kind.exists(ring_cycle)) begin
            kind = ring_expect_kind[ring_cycle];
            want = ring_expect_word[ring_cycle];
            ring_expect_kind.delete(ring_cycle);
            ring_expect_word.delete(ring_cycle);
        end
        seen = int'(ring_o_dat);

        // wait until the node's reset synchroniser has sampled rst_n twice
        if (ring_cycle < 2) begin
            return;
        end

        // hold the output idle while the node is in reset, from two clk_ring edges after rst_n is sampled low
        if (ring_rst_low.exists(ring_cycle - 2)) begin
            reset_words_seen = reset_words_seen + 1;
            if (ring_o_vld !== 1'b0 || ring_o_dat !== 16'd0) begin
                report_error(CLASS_RING, $sformatf("ring cycle %0d (cycle %0d): node in reset, expected idle, seen vld %b 0x%04h",
                    ring_cycle, cycle, ring_o_vld, ring_o_dat));
            end
            if (ring_in_reply) begin
                ring_in_reply = 0;
                report_error(CLASS_RING, $sformatf("ring cycle %0d (cycle %0d): reply to 0x%03h cut by the node's reset",
                    ring_cycle, cycle, ring_current_reply.addr));
            end
            return;
        end

        // take the data word of a reply
        if (ring_in_reply) begin
            ring_in_reply = 0;
            replies_seen = replies_seen + 1;
            if (ring_o_vld !== 1'b1 || seen != ring_current_reply.data) begin
                report_error(CLASS_RING, $sformatf("ring cycle %0d (cycle %0d): reply data to 0x%03h expected vld 1 0x%04h, seen vld %b 0x%04h",
                    ring_cycle, cycle, ring_current_reply.addr, ring_current_reply.data, ring_o_vld, ring_o_dat));
            end
            return;
        end

        // leave idle words for a frame that the node must drop, in or out of reset
        if (kind == RING_DROP) begin
            drop_words_seen = drop_words_seen + 1;
            if (ring_o_vld !== 1'b0 || ring_o_dat !== 16'd0) begin
                report_error(CLASS_RING, $sformatf("ring cycle %0d (cycle %0d): word of a frame that meets a reset must be dropped, seen vld %b 0x%04h",
                    ring_cycle, cycle, ring_o_vld, ring_o_dat));
            end
            return;
        end

        // pass a word through
        if (kind == RING_WORD && ring_o_vld === 1'b1 && seen == want) begin
            return;
        end

        // take the header of a reply
        if (ring_o_vld === 1'b1 && ring_o_dat[15] === 1'b1) begin
            if (replies_pending.size() == 0) begin
                report_error(CLASS_RING, $sformatf("ring cycle %0d (cycle %0d): reply 0x%04h with no read outstanding", ring_cycle, cycle, ring_o_dat));
                return;
            end
            ring_current_reply = replies_pending.pop_front();
            ring_in_reply = 1;
            want = (ring_current_reply.op << 14) | ring_current_reply.addr;
            if (seen != want) begin
                report_error(CLASS_RING, $sformatf("ring cycle %0d (cycle %0d): reply header expected 0x%04h, seen 0x%04h", ring_cycle, cycle, want, seen));
            end
            return;
        end

        // compare with the expected word
        if (kind == RING_WORD) begin
            report_error(CLASS_RING, $sformatf("ring cycle %0d (cycle %0d): expected passed word 0x%04h, seen vld %b 0x%04h", ring_cycle, cycle, want, ring_o_vld, ring_o_dat));
        end else if (ring_o_vld !== 1'b0 || ring_o_dat !== 16'd0) begin
            report_error(CLASS_RING, $sformatf("ring cycle %0d (cycle %0d): expected idle, seen vld %b 0x%04h", ring_cycle, cycle, ring_o_vld, ring_o_dat));
        end
    endfunction

    // ring driver and monitor
    task automatic run_ring();
        ring_access_t access;
        int           words_left;
        int           gap;
        int           header;
        int           next_access;
        words_left = 0;
        gap = 0;
        next_access = 0;
        ring_cycle = -1;
        forever begin
            @(posedge clk_ring);
            ring_cycle = ring_cycle + 1;

            // track the node's reset from rst_n at clk_ring edges
            if (rst_n !== 1'b1) begin
                ring_rst_low[ring_cycle] = 1;
            end

            // start the next access once its cycle has passed
            #(ring_drive_delay_ps);
            ring_i_vld = 1'b0;
            ring_i_dat = 16'd0;
            if (words_left == 0 && gap == 0 && next_access < ring_accesses.size()
                && edge_time(ring_accesses[next_access].cycle) < $time - ring_drive_delay_ps) begin
                access = ring_accesses[next_access];
                next_access = next_access + 1;
                words_left = 2;
                ring_sent = ring_sent + 1;
                if (access.op == 1 && access.hop == 0 && !access.dropped) begin
                    replies_pending.push_back('{op: access.reply_op, addr: access.addr, data: access.reply_data,
                        deadline: access.cycle + REPLY_CYCLES});
                end
            end

            // drive the header, then the data word
            if (words_left == 2) begin
                header = (access.op << 14) | (access.hop << 10) | access.addr;
                ring_i_vld = 1'b1;
                ring_i_dat = 16'(header);
                if (access.dropped) begin
                    expect_ring_word(RING_DROP, 0);
                end else if (access.hop == 0) begin
                    expect_ring_word(RING_IDLE, 0);
                end else begin
                    expect_ring_word(RING_WORD, header - (1 << 10));
                end
                words_left = 1;
            end else if (words_left == 1) begin
                ring_i_vld = 1'b1;
                ring_i_dat = 16'(access.data);
                if (access.dropped) begin
                    expect_ring_word(RING_DROP, 0);
                end else if (access.hop == 0) begin
                    expect_ring_word(RING_IDLE, 0);
                end else begin
                    expect_ring_word(RING_WORD, access.data);
                end
                words_left = 0;
                gap = ring_gap_words;
            end else begin
                expect_ring_word(RING_IDLE, 0);
                if (gap > 0) begin
                    gap = gap - 1;
                end
            end

            // sample the output word shortly before the next edge
            #(ring_sample_delay_ps - ring_drive_delay_ps);
            check_ring_word();
            if (ring_cycle >= 2) begin
                ring_rst_low.delete(ring_cycle - 2);
            end
        end
    endtask

    // end the run when the clock has run far past its length
    task automatic run_watchdog();
        #(edge_time(total_cycles + WATCHDOG_MARGIN) - $time);
        $display("ERROR watchdog: run did not finish by cycle %0d", total_cycles + WATCHDOG_MARGIN);
        $display("BENCH FAIL %0d errors", error_count + 1);
        $finish;
    endtask

    // play the clk_sym side of the scenario and check it
    task automatic run_cycles_main();
        int           drive_index;
        int           check_index;
        logic [503:0] word;
        logic [143:0] flips;
        logic         ack_driven;
        drive_index = 0;
        check_index = 0;
        ack_driven = 1'b0;
        for (cycle = 0; cycle < total_cycles; cycle = cycle + 1) begin
            @(posedge clk_sym);
            ack_at_edge = ack_driven;

            // drive the inputs of this cycle
            #(drive_delay_ps);
            sync_pulse = 1'b0;
            apply_drive_events(drive_index);
            draw_word(word, flips);
            word_history[cycle % HISTORY] = word;
            flip_history[cycle % HISTORY] = flips;
            expect_history[cycle % HISTORY] = expected_llr(word);
            slc_soft = word;
            form_frame();
            dec_flip = frame_flips();
            if (known_edge[cycle + 1]) begin
                pending_frames.delete(cycle + 1);
            end
            ack_driven = eq_upd_ack;

            // sample the outputs shortly before the next edge
            #(edge_time(cycle + 1) - sample_lead_ps - $time);
            apply_check_events(check_index);
            if (cycle < run_cycles) begin
                check_llr();
                check_handshake();
            end
            if (cycle > 0 && cycle % PROGRESS_CYCLES == 0) begin
                $display("cycle %0d: errors %0d", cycle, error_count);
            end

            // drop a reply that is overdue
            if (replies_pending.size() > 0 && replies_pending[0].deadline < cycle) begin
                report_error(CLASS_RING, $sformatf("cycle %0d: no reply to the read of 0x%03h within %0d cycles", cycle, replies_pending[0].addr, REPLY_CYCLES));
                void'(replies_pending.pop_front());
            end

            // stop once the run is over and every ring access is answered
            if (cycle >= run_cycles - 1 && ring_sent == ring_accesses.size() && replies_pending.size() == 0 && !ring_in_reply) begin
                break;
            end
        end
    endtask

    // check that every ring access was sent and answered
    function automatic void finish_ring();
        foreach (replies_pending[index]) begin
            report_error(CLASS_RING, $sformatf("no reply to the read of 0x%03h within %0d cycles", replies_pending[index].addr, REPLY_CYCLES));
        end
        if (ring_sent < ring_accesses.size()) begin
            report_error(CLASS_RING, $sformatf("%0d of %0d ring accesses not sent", ring_accesses.size() - ring_sent, ring_accesses.size()));
        end
    endfunction

    // clear the bench's own state, which gate-level runs fill at random
    function automatic void clear_state();
        seed = 0;
        have_seed = 0;
        have_cycles = 0;
        idle_flips = 0;
        run_cycles = 0;
        noise_gain = 0;
        check_from = 0;
        measure_from = 0;
        measure_to = 0;
        decoder_latency = 16;
        llr_mode = LLR_ON;
        expect_req = -1;
        expect_fack = -1;
        previous_req = 1'b0;
        ack_at_edge = 1'b0;
        error_count = 0;
        for (int index = 0; index < 5; index = index + 1) begin
            class_errors[index] = 0;
        end
        symbols_checked = 0;
        loads_seen = 0;
        measure_cycles = 0;
        measure_symbols = 0;
        for (int latency = 1; latency <= MAX_LATENCY; latency = latency + 1) begin
            latency_bad[latency] = 0;
            latency_compares[latency] = 0;
        end
        ring_cycle = -1;
        ring_in_reply = 0;
        ring_current_reply = '0;
        replies_seen = 0;
        drop_words_seen = 0;
        reset_words_seen = 0;
        ring_sent = 0;
        cycle = 0;
    endfunction

    initial begin
        // settle the inputs before the first edge
        clk_sym = 1'b0;
        clk_ring = 1'b0;
        rst_n = 1'b0;
        slc_soft = '0;
        dec_flip = '0;
        sync_pulse = 1'b0;
        eq_frz_req = 1'b0;
        eq_upd_ack = 1'b0;
        ring_i_vld = 1'b0;
        ring_i_dat = 16'd0;
        scan_mode = 1'b0;
        scan_en = 1'b0;
        scan_in = 16'd0;
        clear_state();
        if (!$value$plusargs("print_limit=%d", print_limit)) begin
            print_limit = DEFAULT_PRINT_LIMIT;
        end

        // read the run's settings
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        if (!$value$plusargs("vector_dir=%s", vector_dir)) begin
            vector_dir = "tests/cases";
        end
        if (!$value$plusargs("vectors=%s", vector_path)) begin
            vector_path = {vector_dir, "/", test_name, ".txt"};
        end
        if (!$value$plusargs("timing=%s", timing_path)) begin
            timing_path = "tests/cases/bench_timing.cfg";
        end
        load_timing();

        // The vectors are made for the timing file's clk_sym period, so a given period must be that one.
        if ($value$plusargs("period_ns=%f", period_ns) && (period_ns * 1000.0 - period_ps > 0.5 || period_ps - period_ns * 1000.0 > 0.5)) begin
            report_error(CLASS_FILE, $sformatf("+period_ns=%0.4f differs from the timing file's clk_sym period of %0.1f ps", period_ns, period_ps));
        end
        load_vectors();
        if (error_count > 0) begin
            $display("BENCH FAIL %0d errors", error_count);
            $finish;
        end
        $display("run %s: %s, seed %0d, noise %0d, %0d cycles, clk_sym %0.1f ps, %0d events, %0d ring accesses",
            test_name, vector_path, seed, noise_gain, run_cycles, period_ps, events.size(), ring_accesses.size());

        // prepare the tables, the generator and the clk_half plan
        prng_state = seed;
        for (int phase = 0; phase < 8; phase = phase + 1) begin
            active_table[phase] = default_table();
            build_lookup(phase);
        end
        total_cycles = run_cycles + REPLY_CYCLES;
        plan_edges();

        // play the run
        fork
            run_clk_sym();
            run_clk_ring();
            run_ring();
            run_watchdog();
        join_none
        run_cycles_main();
        finish_ring();

        // report
        report_figures();
        $display("FIGURE cycles %0d", run_cycles);
        $display("checked %0d symbols, %0d loads, %0d ring replies, %0d dropped ring words, %0d ring words in node reset; errors: llr %0d, eq %0d, handshake %0d, ring %0d, file %0d",
            symbols_checked, loads_seen, replies_seen, drop_words_seen, reset_words_seen, class_errors[CLASS_LLR], class_errors[CLASS_EQ],
            class_errors[CLASS_HANDSHAKE], class_errors[CLASS_RING], class_errors[CLASS_FILE]);
        if (error_count == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL %0d errors", error_count);
        end
        $finish;
    end

endmodule
