`timescale 1ns/1ps
// Shift through every top chain at 40 ns, then capture at 8.5 ns between a load and an unload, on the final netlists
module final_scan_tb #(
    parameter int CAPTURES = 2
);

    localparam int CHAINS = 20;
    localparam real SHIFT_PERIOD = 40.0;
    localparam real CAPTURE_PERIOD = 8.5;
    localparam int EXTRA = 64;
    localparam real SETTLE_NS = 200.0;
    localparam real INPUT_DELAY = 2.0;
    localparam real OUTPUT_VALID = 22.0;

    logic              clk = 1'b0;
    logic              scan_en = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;
    wire  [CHAINS-1:0] scan_out;

    // Test mode, resets released, the TAP held in reset
    ascella_rmi dut (
        .clk(clk),
        .rst_n(1'b1),
        .smp_valid(1'b0),
        .smp_ready(),
        .smp_i(12'd0),
        .smp_q(12'd0),
        .smp_last(1'b0),
        .res_valid(),
        .res_ready(1'b0),
        .res_mag(),
        .res_hyp(),
        .res_cell(),
        .cfg_clk(1'b0),
        .cfg_rst_n(1'b1),
        .cfg_req(1'b0),
        .cfg_we(1'b0),
        .cfg_addr(8'd0),
        .cfg_wdata(16'd0),
        .cfg_ack(),
        .cfg_rdata(),
        .tck(1'b0),
        .tms(1'b1),
        .tdi(1'b0),
        .tdo(),
        .trst_n(1'b0),
        .scan_in(scan_in),
        .scan_out(scan_out),
        .scan_en(scan_en),
        .test_mode(1'b1),
        .bus_in(145'd0),
        .bus_out()
    );

    int lengths [CHAINS];
    int longest;
    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 40)
            $error("%s", message);
    endtask

    // Chain lengths
    task automatic read_lengths();
        string path;
        string line;
        string input_name;
        string output_name;
        int channel;
        int index;
        int flops;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "no chain file: give +chains=FILE");
        channel = $fopen(path, "r");
        if (channel == 0)
            $fatal(1, "cannot read %s", path);
        foreach (lengths[chain])
            lengths[chain] = 0;
        while ($fgets(line, channel))
            if ($sscanf(line, "chain %d %s %s %d", index, input_name, output_name, flops) == 4) begin
                if (index < 0 || index >= CHAINS)
                    $fatal(1, "%s has chain %0d, the design has %0d", path, index, CHAINS);
                lengths[index] = flops;
            end
        $fclose(channel);
        longest = 0;
        foreach (lengths[chain]) begin
            if (lengths[chain] == 0)
                $fatal(1, "%s gives no length for chain %0d", path, chain);
            if (lengths[chain] > longest)
                longest = lengths[chain];
        end
    endtask

    // Load data
    // A fixed generator, so that a zero-delay run and a timed run load the same bits.
    logic [31:0] state = 32'h2545_f491;

    function automatic logic [CHAINS-1:0] next_bits();
        logic [CHAINS-1:0] bits;
        for (int chain = 0; chain < CHAINS; chain++) begin
            state ^= state << 13;
            state ^= state >> 17;
            state ^= state << 5;
            bits[chain] = state[7];
        end
        return bits;
    endfunction

    // One shift cycle from a rising edge. scan_in changes early in the budget's window and
    // scan_out is read where the budget first calls it valid and again just before the next edge.
    task automatic shift_cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] early,
                               output logic [CHAINS-1:0] late);
        clk = 1'b1;
        #(INPUT_DELAY) scan_in = bits;
        #(SHIFT_PERIOD / 2.0 - INPUT_DELAY) clk = 1'b0;
        #(OUTPUT_VALID - SHIFT_PERIOD / 2.0) early = scan_out;
        #(SHIFT_PERIOD - OUTPUT_VALID - 0.5) late = scan_out;
        #0.5;
    endtask

    // Known contents for the macros
    // A load writes the macros with whatever the chains hold, unknown words included, and a
    // capture reads them, so their arrays and read registers get a known pattern before the
    // capture cycles. This reaches into the kit's models by name.
    function automatic logic [63:0] word(input int macro, input int address);
        return {16'(macro * 4099 + address), 16'(address * 7 + 3), ~16'(address ^ macro), 16'(address * 40503)};
    endfunction

    `define FILL_1P(path, id) \
        for (int address = 0; address < 512; address++) \
            path .i_SRAM_1P_behavioral_bm_bist.memory[address] = word(id, address); \
        path .i_SRAM_1P_behavioral_bm_bist.dr_r = word(id, 512);

    `define FILL_2P(path, id) \
        for (int address = 0; address < 512; address++) \
            path .i_SRAM_2P_behavioral_bm_bist.mem_arr[address] = 32'(word(id, address)); \
        path .i_SRAM_2P_behavioral_bm_bist.dr_a_r = 32'(word(id, 512)); \
        path .i_SRAM_2P_behavioral_bm_bist.dr_b_r = 32'(word(id, 513));

    task automatic fill_macros();
        `FILL_1P(dut.\u_buf0.u_mem , 0)
        `FILL_1P(dut.\u_buf1.u_mem , 1)
        `FILL_2P(dut.\u_max0.u_mem , 2)
        `FILL_2P(dut.\u_max1.u_mem , 3)
        `FILL_1P(dut.u_lane0.\u_bank0.u_mem , 4)
        `FILL_1P(dut.u_lane0.\u_bank1.u_mem , 5)
        `FILL_1P(dut.u_lane1.\u_bank0.u_mem , 6)
        `FILL_1P(dut.u_lane1.\u_bank1.u_mem , 7)
        `FILL_1P(dut.u_lane2.\u_bank0.u_mem , 8)
        `FILL_1P(dut.u_lane2.\u_bank1.u_mem , 9)
        `FILL_1P(dut.u_lane3.\u_bank0.u_mem , 10)
        `FILL_1P(dut.u_lane3.\u_bank1.u_mem , 11)
    endtask

    // Run
    bit history [CHAINS][$];
    string unloaded [CHAINS];

    initial begin
        logic [CHAINS-1:0] bits;
        logic [CHAINS-1:0] early;
        logic [CHAINS-1:0] late;
        int compared [CHAINS];
        int wrong [CHAINS];
        int unknown;
        int passed;
        string path;
        int channel;

        read_lengths();
        #(SETTLE_NS);

        // Shift: each bit goes in at the edge after it is applied and must come out as many
        // cycles later as its chain has flops
        for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
            bits = next_bits();
            for (int chain = 0; chain < CHAINS; chain++)
                history[chain].push_back(bits[chain]);
            shift_cycle(bits, early, late);
            for (int chain = 0; chain < CHAINS; chain++) begin
                int position;
                position = cycle - lengths[chain];
                if (position < 0)
                    continue;
                compared[chain]++;
                if (early[chain] !== history[chain][position] || late[chain] !== history[chain][position])
                    wrong[chain]++;
            end
        end
        passed = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            if (wrong[chain] == 0 && compared[chain] > 0) begin
                passed++;
            end else begin
                fail($sformatf("chain %0d: %0d flops, %0d of %0d bits out wrong", chain, lengths[chain],
                               wrong[chain], compared[chain]));
            end
        $display("final scan run: shift %0d passed, %0d failed, %0d cycles at %.1f ns", passed, CHAINS - passed,
                 longest + EXTRA, SHIFT_PERIOD);

        // Capture, with the clock stopped while scan_en changes
        #(SHIFT_PERIOD);
        scan_en = 1'b0;
        fill_macros();
        #(SHIFT_PERIOD);
        repeat (CAPTURES) begin
            clk = 1'b1;
            #(CAPTURE_PERIOD / 2.0) clk = 1'b0;
            #(CAPTURE_PERIOD / 2.0);
        end
        #(SHIFT_PERIOD);
        scan_en = 1'b1;
        #(SHIFT_PERIOD);

        // Unload, the last flop of each chain first
        foreach (unloaded[chain])
            unloaded[chain] = "";
        for (int cycle = 0; cycle < longest; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++)
                if (cycle < lengths[chain])
                    unloaded[chain] = {unloaded[chain], scan_out[chain] === 1'b1 ? "1" : scan_out[chain] === 1'b0 ? "0" : "x"};
            shift_cycle('0, early, late);
        end
        unknown = 0;
        for (int chain = 0; chain < CHAINS; chain++)
            for (int position = 0; position < lengths[chain]; position++)
                if (unloaded[chain][position] == "x")
                    unknown++;
        if (unknown > 0)
            fail($sformatf("%0d unknown bits unloaded after the capture", unknown));
        $display("final scan run: %0d capture cycles at %.1f ns, %0d bits unloaded, %0d unknown", CAPTURES,
                 CAPTURE_PERIOD, longest, unknown);

        if ($value$plusargs("capture_out=%s", path)) begin
            channel = $fopen(path, "w");
            if (channel == 0)
                $fatal(1, "cannot write %s", path);
            for (int chain = 0; chain < CHAINS; chain++)
                $fdisplay(channel, "chain %0d %s", chain, unloaded[chain]);
            $fclose(channel);
        end
        if ($value$plusargs("capture_reference=%s", path))
            compare_unload(path);

        if (errors != 0)
            $error("final scan run: %0d errors", errors);
        else
            $display("final scan run: PASS");
        $finish;
    end

    // Unloaded bits against those of a zero-delay run
    task automatic compare_unload(input string path);
        string line;
        string reference;
        int channel;
        int index;
        int chains_read;
        int differ;

        channel = $fopen(path, "r");
        if (channel == 0) begin
            fail($sformatf("cannot read the reference unload %s", path));
            return;
        end
        chains_read = 0;
        differ = 0;
        while ($fgets(line, channel))
            if ($sscanf(line, "chain %d %s", index, reference) == 2 && index >= 0 && index < CHAINS) begin
                chains_read++;
                if (reference.len() != unloaded[index].len()) begin
                    fail($sformatf("chain %0d: %0d bits unloaded, %0d in %s", index, unloaded[index].len(),
                                   reference.len(), path));
                    continue;
                end
                for (int position = 0; position < reference.len(); position++)
                    if (reference[position] != unloaded[index][position]) begin
                        differ++;
                        if (differ <= 10)
                            fail($sformatf("chain %0d, bit %0d out: %s, zero-delay run %s", index, position,
                                           unloaded[index].substr(position, position),
                                           reference.substr(position, position)));
                    end
            end
        $fclose(channel);
        if (chains_read != CHAINS)
            fail($sformatf("%s holds %0d chains, expected %0d", path, chains_read, CHAINS));
        $display("final scan run: unload against %s: %0d chains, %0d bits differ", path, chains_read, differ);
    endtask

    initial begin
        #(SETTLE_NS + 3 * 1000 * SHIFT_PERIOD);
        $error("final scan run: watchdog");
        $finish;
    end

endmodule
