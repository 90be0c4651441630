`timescale 1ns/1ps
// Scan patterns applied serially through the chains of the final netlists, cycle by cycle from the STIL file

`ifndef SERIAL_TOP
`define SERIAL_TOP ascella_rmi
`endif

module serial_tb;

    localparam int IN_WIDTH = 228;
    localparam int OUT_WIDTH = 215;
    localparam int REPORTED = 20;

    logic [IN_WIDTH-1:0] stimulus = 'x;
    wire  [OUT_WIDTH-1:0] response;

    `SERIAL_TOP dut (
        .clk(stimulus[0]),
        .rst_n(stimulus[1]),
        .scan_en(stimulus[2]),
        .test_mode(stimulus[3]),
        .cfg_clk(stimulus[4]),
        .cfg_rst_n(stimulus[5]),
        .cfg_req(stimulus[6]),
        .cfg_we(stimulus[7]),
        .res_ready(stimulus[8]),
        .smp_last(stimulus[9]),
        .smp_valid(stimulus[10]),
        .tck(stimulus[11]),
        .tdi(stimulus[12]),
        .tms(stimulus[13]),
        .trst_n(stimulus[14]),
        .scan_in(stimulus[34:15]),
        .smp_i(stimulus[46:35]),
        .smp_q(stimulus[58:47]),
        .cfg_addr(stimulus[66:59]),
        .cfg_wdata(stimulus[82:67]),
        .bus_in(stimulus[227:83]),
        .scan_out(response[19:0]),
        .cfg_ack(response[20]),
        .res_valid(response[21]),
        .smp_ready(response[22]),
        .tdo(response[23]),
        .cfg_rdata(response[39:24]),
        .res_cell(response[49:40]),
        .res_hyp(response[53:50]),
        .res_mag(response[69:54]),
        .bus_out(response[214:70])
    );

    // Port names to bit positions
    function automatic int input_base(string name, output int width);
        width = 1;
        case (name)
            "clk": return 0;
            "rst_n": return 1;
            "scan_en": return 2;
            "test_mode": return 3;
            "cfg_clk": return 4;
            "cfg_rst_n": return 5;
            "cfg_req": return 6;
            "cfg_we": return 7;
            "res_ready": return 8;
            "smp_last": return 9;
            "smp_valid": return 10;
            "tck": return 11;
            "tdi": return 12;
            "tms": return 13;
            "trst_n": return 14;
            "scan_in": begin width = 20; return 15; end
            "smp_i": begin width = 12; return 35; end
            "smp_q": begin width = 12; return 47; end
            "cfg_addr": begin width = 8; return 59; end
            "cfg_wdata": begin width = 16; return 67; end
            "bus_in": begin width = 145; return 83; end
            default: return -1;
        endcase
    endfunction

    function automatic int output_base(string name, output int width);
        width = 1;
        case (name)
            "scan_out": begin width = 20; return 0; end
            "cfg_ack": return 20;
            "res_valid": return 21;
            "smp_ready": return 22;
            "tdo": return 23;
            "cfg_rdata": begin width = 16; return 24; end
            "res_cell": begin width = 10; return 40; end
            "res_hyp": begin width = 4; return 50; end
            "res_mag": begin width = 16; return 54; end
            "bus_out": begin width = 145; return 70; end
            default: return -1;
        endcase
    endfunction

    // A name as "bus_in[12]" or "clk", to its bit in the bench's vectors
    function automatic int slot(string name, bit is_input);
        string base;
        int bit_index;
        int open;
        int base_slot;
        int width;

        base = name;
        bit_index = -1;
        open = -1;
        for (int position = 0; position < name.len(); position++)
            if (name[position] == "[")
                open = position;
        if (open > 0 && name[name.len() - 1] == "]") begin
            base = name.substr(0, open - 1);
            bit_index = name.substr(open + 1, name.len() - 2).atoi();
        end
        base_slot = is_input ? input_base(base, width) : output_base(base, width);
        if (base_slot < 0)
            return -1;
        if (width == 1)
            return bit_index < 0 ? base_slot : -1;
        if (bit_index < 0 || bit_index >= width)
            return -1;
        return base_slot + bit_index;
    endfunction

    // Cycle file
    int channel;
    int input_slot [];
    int output_slot [];
    string output_name [];
    int patterns;

    task automatic read_header(input string path);
        string word;
        string name;
        int count;
        bit driven [IN_WIDTH];

        channel = $fopen(path, "r");
        if (channel == 0)
            $fatal(1, "cannot read the cycle file %s", path);
        if ($fscanf(channel, " # cycles of %s", name) != 1)
            $fatal(1, "%s does not begin as a cycle file", path);
        if ($fscanf(channel, " inputs %d", count) != 1)
            $fatal(1, "%s: no input count", path);
        input_slot = new[count];
        for (int index = 0; index < count; index++) begin
            if ($fscanf(channel, " i %s", name) != 1)
                $fatal(1, "%s: input %0d unreadable", path, index);
            input_slot[index] = slot(name, 1'b1);
            if (input_slot[index] < 0)
                $fatal(1, "%s drives '%s', which is no input of the design", path, name);
            if (driven[input_slot[index]])
                $fatal(1, "%s drives '%s' twice", path, name);
            driven[input_slot[index]] = 1'b1;
        end
        for (int bit_index = 0; bit_index < IN_WIDTH; bit_index++)
            if (!driven[bit_index])
                $fatal(1, "%s leaves input bit %0d of the bench undriven", path, bit_index);
        if ($fscanf(channel, " outputs %d", count) != 1)
            $fatal(1, "%s: no output count", path);
        output_slot = new[count];
        output_name = new[count];
        for (int index = 0; index < count; index++) begin
            if ($fscanf(channel, " o %s", name) != 1)
                $fatal(1, "%s: output %0d unreadable", path, index);
            output_slot[index] = slot(name, 1'b0);
            output_name[index] = name;
            if (output_slot[index] < 0)
                $fatal(1, "%s compares '%s', which is no output of the design", path, name);
        end
        if ($fscanf(channel, " patterns %d", patterns) != 1)
            $fatal(1, "%s: no pattern count", path);
        $display("serial run: %s, %0d inputs, %0d outputs, %0d patterns", path, input_slot.size(),
                 output_slot.size(), patterns);
    endtask

    function automatic logic value_of(string text);
        case (text)
            "0": return 1'b0;
            "1": return 1'b1;
            "x": return 1'bx;
            default: $fatal(1, "value '%s' in the cycle file is not 0, 1 or x", text);
        endcase
    endfunction

    // Run
    longint compares = 0;
    longint mismatches = 0;

    initial begin
        string path;
        string kind;
        string value;
        int period;
        int drives;
        int strobes;
        int pattern;
        int at;
        int index;
        int elapsed;
        int cycle;
        logic expected;
        logic observed;

        if (!$value$plusargs("cycles=%s", path))
            $fatal(1, "no cycle file: give +cycles=FILE");
        read_header(path);

        cycle = 0;
        forever begin
            if ($fscanf(channel, " %s", kind) != 1)
                $fatal(1, "%s ends without its end line", path);
            if (kind == "end")
                break;
            if (kind != "c" || $fscanf(channel, " %d %d %d %d", period, drives, strobes, pattern) != 4)
                $fatal(1, "%s: cycle %0d unreadable at '%s'", path, cycle, kind);
            elapsed = 0;
            repeat (drives + strobes) begin
                if ($fscanf(channel, " %s %d %d %s", kind, at, index, value) != 4)
                    $fatal(1, "%s: event of cycle %0d unreadable", path, cycle);
                if (at < elapsed || at >= period)
                    $fatal(1, "%s: cycle %0d has an event at %0d ps out of order", path, cycle, at);
                if (at > elapsed) begin
                    #((at - elapsed) / 1000.0);
                    elapsed = at;
                end
                if (kind == "d") begin
                    if (index < 0 || index >= input_slot.size())
                        $fatal(1, "%s: cycle %0d drives input %0d", path, cycle, index);
                    stimulus[input_slot[index]] = value_of(value);
                end else if (kind == "s") begin
                    if (index < 0 || index >= output_slot.size())
                        $fatal(1, "%s: cycle %0d strobes output %0d", path, cycle, index);
                    expected = value_of(value);
                    observed = response[output_slot[index]];
                    compares++;
                    if (observed !== expected) begin
                        mismatches++;
                        if (mismatches <= REPORTED)
                            $display("serial run: pattern %0d, cycle %0d at %.3f ns: %s expected %b, got %b",
                                     pattern, cycle, $realtime, output_name[index], expected, observed);
                    end
                end else begin
                    $fatal(1, "%s: cycle %0d has an event '%s'", path, cycle, kind);
                end
            end
            #((period - elapsed) / 1000.0);
            cycle++;
        end
        $fclose(channel);

        $display("serial run: %0d cycles, %.3f us", cycle, $realtime / 1000.0);
        $display("serial patterns %0d compares %0d mismatches %0d", patterns, compares, mismatches);
        if (mismatches > 0 || compares == 0)
            $error("serial run: FAIL");
        else
            $display("serial run: PASS");
        $finish;
    end

endmodule

// Every word of the SRAM models reads X until it is written
module serial_sram_start_tb;

    localparam int READS = 4;

    logic        clk = 1'b0;
    logic [8:0]  address = '0;
    logic        enable = 1'b0;
    wire  [63:0] single_dout;
    wire  [63:0] short_dout;
    wire  [31:0] dual_a_dout;
    wire  [31:0] dual_b_dout;
    int          known = 0;
    int          reads = 0;

    RM_IHPSG13_1P_512x64_c2_bm_bist single_port (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(1'b0), .A_REN(enable), .A_ADDR(address), .A_DIN(64'd0),
        .A_DLY(1'b1), .A_DOUT(single_dout), .A_BM(64'd0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(9'd0), .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    RM_IHPSG13_1P_256x64_c2_bm_bist short_port (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(1'b0), .A_REN(enable), .A_ADDR(address[7:0]), .A_DIN(64'd0),
        .A_DLY(1'b1), .A_DOUT(short_dout), .A_BM(64'd0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(8'd0), .A_BIST_DIN(64'd0),
        .A_BIST_BM(64'd0)
    );

    RM_IHPSG13_2P_512x32_c2_bm_bist dual_port (
        .A_CLK(clk), .A_MEN(enable), .A_WEN(1'b0), .A_REN(enable), .A_ADDR(address), .A_DIN(32'd0),
        .A_DLY(1'b1), .A_DOUT(dual_a_dout), .A_BM(32'd0), .A_BIST_CLK(1'b0), .A_BIST_EN(1'b0),
        .A_BIST_MEN(1'b0), .A_BIST_WEN(1'b0), .A_BIST_REN(1'b0), .A_BIST_ADDR(9'd0), .A_BIST_DIN(32'd0),
        .A_BIST_BM(32'd0),
        .B_CLK(clk), .B_MEN(enable), .B_WEN(1'b0), .B_REN(enable), .B_ADDR(~address), .B_DIN(32'd0),
        .B_DLY(1'b1), .B_DOUT(dual_b_dout), .B_BM(32'd0), .B_BIST_CLK(1'b0), .B_BIST_EN(1'b0),
        .B_BIST_MEN(1'b0), .B_BIST_WEN(1'b0), .B_BIST_REN(1'b0), .B_BIST_ADDR(9'd0), .B_BIST_DIN(32'd0),
        .B_BIST_BM(32'd0)
    );

    task automatic check_unknown(input string when);
        int bits;
        bits = 64 - $countbits(single_dout, 1'bx) + 64 - $countbits(short_dout, 1'bx)
             + 32 - $countbits(dual_a_dout, 1'bx) + 32 - $countbits(dual_b_dout, 1'bx);
        reads++;
        if (bits != 0) begin
            known += bits;
            $display("sram start: %0d known bits %s", bits, when);
        end
    endtask

    initial begin
        #10 check_unknown("before any clock");
        enable = 1'b1;
        for (int read = 0; read < READS; read++) begin
            address = 9'(read * 137 + 1);
            #10 clk = 1'b1;
            #10 clk = 1'b0;
            check_unknown($sformatf("after a read of word %0d", address));
        end
        $display("sram start: 3 models, %0d reads, %0d known bits", reads, known);
        if (known != 0 || reads != READS + 1)
            $error("sram start: FAIL");
        else
            $display("sram start: PASS");
        $finish;
    end

endmodule
