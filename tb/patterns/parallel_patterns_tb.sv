`timescale 1ns/1ps
// Scan patterns on the final netlists, loading and reading every scan cell directly
module parallel_patterns_tb;

`include "parallel_access.svh"
`ifdef FAULT_SITES
`include "fault_sites.svh"
`endif

    string table_path;
    string mode = "parallel";
    int    first_pattern = 0;
    int    last_pattern = 32'h7fff_ffff;
    int    channel;
    int    response = 0;
    string response_path;
    int    line_number = 0;

    int    patterns_run = 0;
    longint compares = 0;
    int    opposite = 0;
    int    unknown = 0;
    int    reported = 0;
    int    report_limit = 20;
    logic  phase = 1'b0;
    bit    chain_test_seen = 0;
    bit    ended = 0;
    bit    excerpt = 0;
    bit    selected [int];
    bit    use_selection = 0;
    logic [CHAINS-1:0] stop_chains = '0;
    int    chain_opposite [CHAINS];
    int    chain_unknown [CHAINS];
    bit    setup_reset [RESETS];
    int    flop_opposite [FLOPS];
    int    flop_unknown [FLOPS];

    // Current pattern
    int    pattern_index = -1;
    string pattern_kind;
    string loads [CHAINS];
    string expects [CHAINS];
    int    load_count;
    int    expect_count;
    string event_kind;
    int    event_count;
    int    event_reset;

    function automatic void table_error(input string message);
        $fatal(1, "%s:%0d: %s", table_path, line_number, message);
    endfunction

    function automatic void note_mismatch(input int pattern, input int chain, input int bit_index,
                                          input logic expected, input logic seen);
        if (seen === 1'bx || seen === 1'bz) begin
            unknown++;
            chain_unknown[chain]++;
            flop_unknown[CHAIN_OFFSET[chain] + bit_index]++;
        end else begin
            opposite++;
            chain_opposite[chain]++;
            flop_opposite[CHAIN_OFFSET[chain] + bit_index]++;
        end
        if (reported < report_limit)
            $display("mismatch pattern %0d chain %0d bit %0d %s expected %b got %b", pattern, chain, bit_index,
                     flop_name[CHAIN_OFFSET[chain] + bit_index], expected, seen);
        reported++;
    endfunction

    // Words of a line are counted and matched in place, without building strings.
    function automatic bit is_space(input byte character);
        return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
    endfunction

    function automatic int count_words(input string line);
        int count;
        count = 0;
        for (int position = 0; position < line.len(); position++)
            if (!is_space(line[position]) && (position == 0 || is_space(line[position - 1])))
                count++;
        return count;
    endfunction

    function automatic bit has_word(input string line, input string word);
        for (int position = 0; position + word.len() <= line.len(); position++)
            if ((position == 0 || is_space(line[position - 1])) &&
                (position + word.len() == line.len() || is_space(line[position + word.len()])) &&
                line.substr(position, position + word.len() - 1) == word)
                return 1;
        return 0;
    endfunction

    function automatic logic expected_bit(input string bits, input int position);
        case (bits[position])
            "0": return 1'b0;
            "1": return 1'b1;
            default: return 1'bx;
        endcase
    endfunction

    // Parallel pattern
    // The load drives every scan flop's data wire behind its scan mux for one clock pulse, so
    // the netlist stays as it is. The other flops and the macros' arrays and read registers are
    // then set unknown, because a pattern may rely on nothing that it did not load. Each scan
    // cell is read on its output net, so that a fault on that net shows.
    task automatic run_pattern();
        for (int chain = 0; chain < CHAINS; chain++)
            for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
                load_bits[CHAIN_OFFSET[chain] + position] = (loads[chain][position] == "1");

`ifdef FAULT_SITES
        sites_begin();
`endif
        scan_en = SHIFT_ENABLE;
        scan_in = 'x;
        force_loads();
        #(SHIFT_PERIOD / 2.0) clk = 1'b1;
        #(SHIFT_PERIOD / 2.0) clk = 1'b0;
        release_loads();
        forget_state(phase);
        phase = ~phase;

        // The first capture edge comes one shift period after the load edge.
        #(SHIFT_PERIOD / 2.0);
        if (event_kind == "capture") begin
            scan_en = ~SHIFT_ENABLE;
            repeat (event_count) begin
                #(CAPTURE_PERIOD / 2.0) clk = 1'b1;
                #(CAPTURE_PERIOD / 2.0) clk = 1'b0;
            end
            #(CAPTURE_PERIOD / 2.0) scan_en = SHIFT_ENABLE;
        end else if (event_kind == "reset") begin
            reset_drive[event_reset] = RESET_ACTIVE[event_reset];
            #(SHIFT_PERIOD / 2.0) reset_drive[event_reset] = ~RESET_ACTIVE[event_reset];
        end
        #(SHIFT_PERIOD / 2.0);

        sample_flops();
        if (response != 0) begin
            $fdisplay(response, "pattern %0d %s", pattern_index, pattern_kind);
            for (int chain = 0; chain < CHAINS; chain++) begin
                string bits;
                bits = "";
                for (int position = 0; position < CHAIN_LENGTH[chain]; position++)
                    bits = {bits, captured[CHAIN_OFFSET[chain] + position] === 1'b0 ? "0" :
                            captured[CHAIN_OFFSET[chain] + position] === 1'b1 ? "1" : "X"};
                $fdisplay(response, "response %0d %s", chain, bits);
            end
        end
        for (int chain = 0; chain < CHAINS; chain++)
            for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
                logic expected;
                logic seen;
                expected = expected_bit(expects[chain], position);
                if (expected === 1'bx)
                    continue;
                compares++;
                seen = captured[CHAIN_OFFSET[chain] + position];
                if (seen !== expected)
                    note_mismatch(pattern_index, chain, position, expected, seen);
            end
`ifdef FAULT_SITES
        sites_end(pattern_index);
`endif
        patterns_run++;
    endtask

    // Serial chain test
    // A shorter chain gets padding first, so that every chain's last load bit enters on the
    // same edge. scan_out is read before each unload edge.
    task automatic run_chain_test();
        logic [CHAINS-1:0] bits;
        logic [CHAINS-1:0] failed;
`ifdef FAULT_SITES
        sites_begin();
`endif
        // Test setup: the table's resets together, with the clock stopped
        for (int index = 0; index < RESETS; index++)
            if (setup_reset[index])
                reset_drive[index] = RESET_ACTIVE[index];
        #(SHIFT_PERIOD / 2.0);
        for (int index = 0; index < RESETS; index++)
            reset_drive[index] = ~RESET_ACTIVE[index];
        #(SHIFT_PERIOD / 2.0);
        scan_en = SHIFT_ENABLE;
        for (int cycle = 0; cycle < 2 * LONGEST; cycle++) begin
            if (stop_chains != '0) begin
                for (int chain = 0; chain < CHAINS; chain++)
                    failed[chain] = (chain_opposite[chain] > 0);
                if ((failed & stop_chains) == stop_chains) begin
                    $display("chain test stopped at cycle %0d, every watched chain has failed", cycle);
                    break;
                end
            end
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                position = LONGEST - 1 - cycle;
                bits[chain] = (cycle < LONGEST && position < CHAIN_LENGTH[chain]) ? (loads[chain][position] == "1") : 1'b0;
            end
            scan_in = bits;
            #(SHIFT_PERIOD / 4.0);
            if (cycle >= LONGEST)
                for (int chain = 0; chain < CHAINS; chain++) begin
                    int unloaded;
                    logic expected;
                    unloaded = cycle - LONGEST;
                    if (unloaded >= CHAIN_LENGTH[chain])
                        continue;
                    expected = expected_bit(expects[chain], CHAIN_LENGTH[chain] - 1 - unloaded);
                    if (expected === 1'bx)
                        continue;
                    compares++;
                    if (scan_out[chain] !== expected)
                        note_mismatch(pattern_index, chain, CHAIN_LENGTH[chain] - 1 - unloaded, expected, scan_out[chain]);
                end
            #(SHIFT_PERIOD / 4.0) clk = 1'b1;
            #(SHIFT_PERIOD / 2.0) clk = 1'b0;
        end
`ifdef FAULT_SITES
        sites_end(pattern_index);
`endif
        patterns_run++;
    endtask

    // Pattern checks
    task automatic finish_pattern();
        if (pattern_index < 0)
            return;
        if (load_count != CHAINS || expect_count != CHAINS)
            table_error($sformatf("pattern %0d has %0d loads and %0d expects", pattern_index, load_count, expect_count));
        case (pattern_kind)
            "chain":  if (event_kind != "") table_error("the chain test has an event");
            "single": if (event_kind != "capture" || event_count != 1) table_error("a single pattern needs capture 1");
            "reset":  if (event_kind != "reset") table_error("a reset pattern needs a reset event");
            "multi":  if (event_kind != "capture" || event_count < 2) table_error("a multi pattern needs capture 2 or more");
            default:  table_error($sformatf("unknown pattern kind %s", pattern_kind));
        endcase
        if (pattern_kind == "chain") begin
            if (pattern_index != 0)
                table_error("the chain test must be pattern 0");
            for (int chain = 0; chain < CHAINS; chain++)
                if (loads[chain] != expects[chain])
                    table_error($sformatf("chain test expect differs from its load on chain %0d", chain));
            chain_test_seen = 1;
        end
        if (mode == "chain") begin
            if (pattern_kind == "chain")
                run_chain_test();
        end else if (wanted(pattern_index)) begin
            run_pattern();
        end
        pattern_index = -1;
    endtask

    function automatic bit wanted(input int pattern);
        if (mode == "chain")
            return pattern == 0;
        if (use_selection)
            return selected.exists(pattern);
        return pattern >= first_pattern && pattern <= last_pattern;
    endfunction

    function automatic void check_bits(input string bits, input int chain, input string allowed);
        if (chain < 0 || chain >= CHAINS)
            table_error($sformatf("chain %0d is out of range", chain));
        if (bits.len() != CHAIN_LENGTH[chain])
            table_error($sformatf("chain %0d string has %0d bits, the chain %0d", chain, bits.len(), CHAIN_LENGTH[chain]));
        for (int position = 0; position < bits.len(); position++) begin
            bit good;
            good = 0;
            for (int index = 0; index < allowed.len(); index++)
                if (bits[position] == allowed[index])
                    good = 1;
            if (!good)
                table_error($sformatf("character %s in chain %0d", bits.substr(position, position), chain));
        end
    endfunction

    // Table reader
    task automatic read_table();
        string line;
        string key;
        string text;
        string word;
        int value;
        int chain;
        int previous = -1;
        int chains_listed = 0;
        bit header = 0;

        channel = $fopen(table_path, "r");
        if (channel == 0)
            $fatal(1, "cannot read %s", table_path);
        while (!ended && $fgets(line, channel)) begin
            line_number++;
            key = "";
            if ($sscanf(line, "%s", key) != 1 || key.len() == 0 || key[0] == "#")
                continue;
            if (!header) begin
                if ($sscanf(line, "table %d", value) != 1 || value != 1)
                    table_error("the first record must be table 1");
                header = 1;
                continue;
            end
            case (key)
                "product": begin
                    void'($sscanf(line, "product %s", text));
                    if (text != PRODUCT)
                        table_error($sformatf("table of product %s, bench of %s", text, PRODUCT));
                end
                "setup": begin
                    int found;
                    found = 0;
                    void'($sscanf(line, "setup %s", text));
                    if (pattern_index >= 0 || text != "reset")
                        table_error("bad setup line");
                    for (int index = 0; index < RESETS; index++)
                        if (has_word(line, RESET_NAME[index])) begin
                            setup_reset[index] = 1;
                            found++;
                        end
                    if (found == 0 || found != count_words(line) - 2)
                        table_error("setup names a port that is no reset of the tester model");
                end
                "chains": begin
                    void'($sscanf(line, "chains %d", value));
                    if (value != CHAINS)
                        table_error($sformatf("table has %0d chains, the bench %0d", value, CHAINS));
                end
                "chain": begin
                    if ($sscanf(line, "chain %d %d", chain, value) != 2 || chain < 0 || chain >= CHAINS)
                        table_error("bad chain line");
                    if (value != CHAIN_LENGTH[chain])
                        table_error($sformatf("chain %0d has %0d flops in the table, %0d in the chain file", chain,
                                              value, CHAIN_LENGTH[chain]));
                    chains_listed++;
                end
                "pattern": begin
                    finish_pattern();
                    if (chains_listed != CHAINS)
                        table_error($sformatf("%0d chain lines before the first pattern", chains_listed));
                    if ($sscanf(line, "pattern %d %s", value, text) != 2)
                        table_error("bad pattern line");
                    if (excerpt ? value <= previous : value != previous + 1)
                        table_error($sformatf("pattern %0d follows pattern %0d", value, previous));
                    previous = value;
                    pattern_index = value;
                    pattern_kind = text;
                    load_count = 0;
                    expect_count = 0;
                    event_kind = "";
                    foreach (loads[index]) begin
                        loads[index] = "";
                        expects[index] = "";
                    end
                end
                "load", "expect": begin
                    if (pattern_index < 0)
                        table_error($sformatf("%s outside a pattern", key));
                    if (!wanted(pattern_index) && pattern_kind != "chain") begin
                        if (key == "load")
                            load_count++;
                        else
                            expect_count++;
                        continue;
                    end
                    if ($sscanf(line, "%s %d %s", word, chain, text) != 3)
                        table_error($sformatf("bad %s line", key));
                    if (key == "load") begin
                        check_bits(text, chain, "01");
                        if (loads[chain] != "" || event_kind != "" || expect_count != 0)
                            table_error($sformatf("load of chain %0d out of order", chain));
                        loads[chain] = text;
                        load_count++;
                    end else begin
                        check_bits(text, chain, "01X");
                        if (expects[chain] != "" || load_count != CHAINS)
                            table_error($sformatf("expect of chain %0d out of order", chain));
                        expects[chain] = text;
                        expect_count++;
                    end
                end
                "capture": begin
                    if (pattern_index < 0 || event_kind != "" || load_count != CHAINS)
                        table_error("capture out of order");
                    if ($sscanf(line, "capture %d", value) != 1 || value < 1)
                        table_error("bad capture line");
                    event_kind = "capture";
                    event_count = value;
                end
                "reset": begin
                    if (pattern_index < 0 || event_kind != "" || load_count != CHAINS)
                        table_error("reset out of order");
                    void'($sscanf(line, "reset %s", text));
                    event_reset = -1;
                    for (int index = 0; index < RESETS; index++)
                        if (RESET_NAME[index] == text)
                            event_reset = index;
                    if (event_reset < 0)
                        table_error($sformatf("%s is no reset of the tester model", text));
                    event_kind = "reset";
                end
                "end": begin
                    finish_pattern();
                    ended = 1;
                end
                default: table_error($sformatf("unknown record %s", key));
            endcase
        end
        $fclose(channel);
        if (!ended)
            $fatal(1, "%s ends without its end record", table_path);
        if (!chain_test_seen && !excerpt)
            $fatal(1, "%s has no chain test", table_path);
    endtask

    // Pattern list, one index a line
    task automatic read_selection(input string path);
        int list;
        int pattern;
        string line;
        list = $fopen(path, "r");
        if (list == 0)
            $fatal(1, "cannot read %s", path);
        while ($fgets(line, list))
            if ($sscanf(line, "%d", pattern) == 1)
                selected[pattern] = 1;
        $fclose(list);
        use_selection = 1;
        if (selected.num() == 0)
            $fatal(1, "%s lists no pattern", path);
    endtask

    string text_argument;

    // Run options: the table, and which of its patterns run (a range, a list of indices, or the
    // chain test shifted serially); the scan cells' values per pattern can be written out.
    initial begin
        if (!$value$plusargs("patterns=%s", table_path))
            $fatal(1, "no pattern table: give +patterns=FILE");
        void'($value$plusargs("mode=%s", mode));
        if (mode != "parallel" && mode != "chain")
            $fatal(1, "+mode=%s is neither parallel nor chain", mode);
        void'($value$plusargs("first=%d", first_pattern));
        void'($value$plusargs("last=%d", last_pattern));
        excerpt = $test$plusargs("excerpt");
        void'($value$plusargs("report_limit=%d", report_limit));
        foreach (flop_opposite[flop]) begin
            flop_opposite[flop] = 0;
            flop_unknown[flop] = 0;
        end
        void'($value$plusargs("stop_chains=%h", stop_chains));
        if ($value$plusargs("select=%s", text_argument))
            read_selection(text_argument);
        foreach (chain_opposite[chain]) begin
            chain_opposite[chain] = 0;
            chain_unknown[chain] = 0;
        end
        for (int index = 0; index < RESETS; index++)
            reset_drive[index] = ~RESET_ACTIVE[index];
        if ($value$plusargs("response=%s", response_path)) begin
            response = $fopen(response_path, "w");
            if (response == 0)
                $fatal(1, "cannot write %s", response_path);
        end
        name_flops();
        #(SHIFT_PERIOD);

        read_table();

        if (mode == "chain") begin
            $display("chain test compares %0d mismatches %0d", compares, opposite + unknown);
            $display("chain test mismatches opposite %0d unknown %0d", opposite, unknown);
            for (int chain = 0; chain < CHAINS; chain++)
                if (chain_opposite[chain] + chain_unknown[chain] > 0)
                    $display("chain test chain %0d opposite %0d unknown %0d", chain, chain_opposite[chain],
                             chain_unknown[chain]);
        end else begin
            $display("parallel patterns %0d compares %0d mismatches %0d", patterns_run, compares, opposite + unknown);
            $display("parallel mismatches opposite %0d unknown %0d", opposite, unknown);
        end
        if ($test$plusargs("report_flops"))
            for (int flop = 0; flop < FLOPS; flop++)
                if (flop_opposite[flop] + flop_unknown[flop] > 0)
                    $display("mismatched flop %s opposite %0d unknown %0d", flop_name[flop], flop_opposite[flop],
                             flop_unknown[flop]);
        if (patterns_run == 0 || compares == 0)
            $error("nothing was compared");
        if (opposite + unknown > 0)
            $error("%0d mismatches", opposite + unknown);
        $finish;
    end

endmodule
