`timescale 1ns/1ps

// Scan shift of the gate-level dbf_top through all eight chains at once
module scan_tb;

    localparam int CHAINS = 8;
    `include "scan_chains.svh"
    // At least 64 pattern bits leave every chain.
    localparam int SHIFTS = LONGEST + 64;

    // shift at 20 MHz on both clocks
    logic clk = 1'b0;
    logic cfg_clk = 1'b0;
    logic [7:0] scan_in = '0;
    logic [7:0] scan_out;

    // Test mode bypasses the reset synchronisers, so the reset pins are held
    // high through shift.
    dbf_top dut (
        .clk            (clk),
        .cfg_clk        (cfg_clk),
        .rst_n          (1'b1),
        .cfg_rst_n      (1'b1),
        .rec_valid      (1'b0),
        .rec_ready      (),
        .rec_data       (64'd0),
        .rec_tag        (25'd0),
        .rec_rows_ready (4'd0),
        .par_valid      (1'b0),
        .par_ready      (),
        .par_data       (32'd0),
        .par_tag        (7'd0),
        .sched_valid    (),
        .sched_stream   (),
        .out_valid      (),
        .out_ready      (1'b0),
        .out_data       (),
        .out_tag        (),
        .axi_awvalid    (1'b0),
        .axi_awready    (),
        .axi_awaddr     (12'd0),
        .axi_wvalid     (1'b0),
        .axi_wready     (),
        .axi_wdata      (32'd0),
        .axi_wstrb      (4'd0),
        .axi_bvalid     (),
        .axi_bready     (1'b0),
        .axi_bresp      (),
        .axi_arvalid    (1'b0),
        .axi_arready    (),
        .axi_araddr     (12'd0),
        .axi_rvalid     (),
        .axi_rready     (1'b0),
        .axi_rdata      (),
        .axi_rresp      (),
        .irq            (),
        .scan_en        (1'b1),
        .test_mode      (1'b1),
        .scan_in        (scan_in),
        .scan_out       (scan_out)
    );

    // Q of every scan flop, in chain order
    logic [FLOPS-1:0] flop_q;
    `include "scan_taps.svh"

    // chain table
    bit    flop_inverted [FLOPS];
    string flop_name [FLOPS];

    initial begin
        string path;
        int file;
        int chain;
        int position;
        int inverted;
        int index;
        if (!$value$plusargs("chains=%s", path)) begin
            $fatal(1, "scan: no +chains= table");
        end
        file = $fopen(path, "r");
        if (file == 0) begin
            $fatal(1, "scan: cannot open %s", path);
        end
        index = 0;
        for (int expected_chain = 0; expected_chain < CHAINS; expected_chain++) begin
            for (int expected_position = 0; expected_position < LENGTH[expected_chain]; expected_position++) begin
                if ($fscanf(file, "%d %d %d %s\n", chain, position, inverted, flop_name[index]) != 4
                        || chain != expected_chain || position != expected_position) begin
                    $fatal(1, "scan: %s does not match the compiled chains at line %0d", path, index + 1);
                end
                flop_inverted[index] = inverted[0];
                index++;
            end
        end
        $fclose(file);
    end

    // A 32-bit LFSR per chain, each from its own seed, so that every chain
    // carries a different sequence and a crossed pair cannot pass.
    bit pattern [CHAINS][SHIFTS];
    logic [31:0] lfsr [CHAINS];
    int out_failures [CHAINS];
    int flop_failures [CHAINS];
    int checked = 0;
    int failures = 0;

    // The first miss of each chain is reported, since the rest follow from it.
    function automatic bit differs(logic actual, logic expected);
        checked++;
        if (actual !== expected) begin
            failures++;
            return 1'b1;
        end
        return 1'b0;
    endfunction

    initial begin
        int first;
        int index;
        for (int chain = 0; chain < CHAINS; chain++) begin
            lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
            out_failures[chain] = 0;
            flop_failures[chain] = 0;
        end
        #1;

        // shift
        for (int shift = 0; shift <= SHIFTS; shift++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                if (shift >= LENGTH[chain]
                        && differs(scan_out[chain], pattern[chain][shift - LENGTH[chain]] ^ OUT_INVERTED[chain])) begin
                    if (out_failures[chain] == 0) begin
                        $display("scan: MISMATCH scan_out[%0d] before shift %0d holds %b", chain, shift, scan_out[chain]);
                    end
                    out_failures[chain]++;
                end
                if (shift < SHIFTS) begin
                    lfsr[chain] = {lfsr[chain][30:0], 1'b0} ^ (lfsr[chain][31] ? 32'h0040_0007 : 32'h0);
                    pattern[chain][shift] = lfsr[chain][0];
                    scan_in[chain] = lfsr[chain][0];
                end
            end
            if (shift < SHIFTS) begin
                #24;
                clk = 1'b1;
                cfg_clk = 1'b1;
                #25;
                clk = 1'b0;
                cfg_clk = 1'b0;
                #1;
            end
        end

        // every flop
        first = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < LENGTH[chain]; position++) begin
                index = first + position;
                if (differs(flop_q[index], pattern[chain][SHIFTS - 1 - position] ^ flop_inverted[index])) begin
                    if (flop_failures[chain] == 0) begin
                        $display("scan: MISMATCH chain %0d flop %0d %s holds %b", chain, position, flop_name[index], flop_q[index]);
                    end
                    flop_failures[chain]++;
                end
            end
            first += LENGTH[chain];
            if (out_failures[chain] != 0 || flop_failures[chain] != 0) begin
                $display("scan: chain %0d has %0d of %0d flops and %0d of %0d scan_out bits wrong", chain,
                         flop_failures[chain], LENGTH[chain], out_failures[chain], SHIFTS + 1 - LENGTH[chain]);
            end
        end

        $display("scan: %0d shifts, %0d flops and %0d scan_out bits checked", SHIFTS, FLOPS, checked - FLOPS);
        $display("scan: %0d passed, %0d failed", checked - failures, failures);
        if (failures != 0) begin
            $fatal(1, "scan: FAIL");
        end
        $display("scan: PASS");
        $finish;
    end

endmodule
