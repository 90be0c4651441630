// Shifts random data through every scan chain and checks that each chain returns it intact,
// after as many clocks as the chain definition file gives it flops
module scan_shifter #(
    parameter int  CHAINS = 20,
    parameter real PERIOD = 40.0,
    parameter int  EXTRA = 64
) (
    output logic              clk,
    output logic [CHAINS-1:0] scan_in,
    input  wire  [CHAINS-1:0] scan_out
);

    int lengths [CHAINS];
    bit history [CHAINS][$];
    int compared [CHAINS];
    int errors [CHAINS];

    // Chain lengths from the chain definition file (+chains=FILE)
    task automatic read_lengths();
        string path;
        string line;
        string scan_in_name;
        string scan_out_name;
        int channel;
        int index;
        int flops;

        if (!$value$plusargs("chains=%s", path))
            $fatal(1, "no chain definition file: give +chains=FILE");
        channel = $fopen(path, "r");
        if (channel == 0)
            $fatal(1, "cannot read %s", path);
        foreach (lengths[chain])
            lengths[chain] = 0;
        while ($fgets(line, channel)) begin
            if ($sscanf(line, "chain %d %s %s %d", index, scan_in_name, scan_out_name, flops) == 4) begin
                if (index < 0 || index >= CHAINS)
                    $fatal(1, "%s has chain %0d, the design has %0d", path, index, CHAINS);
                lengths[index] = flops;
            end
        end
        $fclose(channel);
        foreach (lengths[chain])
            if (lengths[chain] == 0)
                $fatal(1, "%s gives no length for chain %0d", path, chain);
    endtask

    initial begin
        int longest;
        int passed;

        read_lengths();
        longest = 0;
        foreach (lengths[chain])
            if (lengths[chain] > longest)
                longest = lengths[chain];

        clk = 1'b0;
        scan_in = '0;
        #(PERIOD);

        // Each cycle: new data before the rising edge, the chain ends read just after the
        // falling edge, when the lockup latches have passed their data on
        for (int cycle = 0; cycle < longest + EXTRA; cycle++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                history[chain].push_back(1'($urandom_range(0, 1)));
                scan_in[chain] = history[chain][cycle];
            end
            #(PERIOD / 2.0) clk = 1'b1;
            #(PERIOD / 2.0) clk = 1'b0;
            #1;
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (cycle + 1 >= lengths[chain]) begin
                    compared[chain]++;
                    if (scan_out[chain] !== history[chain][cycle + 1 - lengths[chain]])
                        errors[chain]++;
                end
            end
        end

        passed = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (errors[chain] == 0) begin
                passed++;
                $display("chain %0d: %0d flops, %0d bits out intact", chain, lengths[chain], compared[chain]);
            end else begin
                $error("chain %0d: %0d flops, %0d of %0d bits out wrong", chain, lengths[chain],
                       errors[chain], compared[chain]);
            end
        end
        $display("scan shift: %0d passed, %0d failed", passed, CHAINS - passed);
        $finish;
    end

endmodule
