`timescale 1ns/1ps

// Four-state run of dbf_top: unknown start, both resets, idle and register accesses
module xprop_tb;

    localparam real PERIOD = 12.5;
    localparam real UNKNOWN_WINDOW = 20.0;
    localparam int CORE_RESET_CYCLES = 4;
    localparam int CFG_RESET_CYCLES = 4;
    localparam int IDLE_CYCLES = 64;
    localparam int TIMEOUT_CYCLES = 32;
    localparam int REPORTED = 10;

    localparam logic [11:0] REG_ID = 12'h000;
    localparam logic [11:0] REG_STATUS = 12'h008;
    localparam logic [11:0] REG_IRQ_STATUS = 12'h00c;
    localparam logic [11:0] REG_IRQ_ENABLE = 12'h010;
    localparam logic [11:0] REG_IDLE = 12'h024;
    localparam logic [11:0] REG_SCTRL = 12'h100;
    localparam logic [31:0] ID_VALUE = 32'h4442_4601;

    // Every input starts unknown and is driven from the end of the window on.
    logic        clk;
    logic        cfg_clk;
    logic        rst_n;
    logic        cfg_rst_n;
    logic        rec_valid;
    logic [63:0] rec_data;
    logic [24:0] rec_tag;
    logic [3:0]  rec_rows_ready;
    logic        par_valid;
    logic [31:0] par_data;
    logic [6:0]  par_tag;
    logic        out_ready;
    logic        axi_awvalid;
    logic [11:0] axi_awaddr;
    logic        axi_wvalid;
    logic [31:0] axi_wdata;
    logic [3:0]  axi_wstrb;
    logic        axi_bready;
    logic        axi_arvalid;
    logic [11:0] axi_araddr;
    logic        axi_rready;
    logic        scan_en;
    logic        test_mode;
    logic [7:0]  scan_in;

    logic        rec_ready;
    logic        par_ready;
    logic        sched_valid;
    logic [1:0]  sched_stream;
    logic        out_valid;
    logic [63:0] out_data;
    logic [26:0] out_tag;
    logic        axi_awready;
    logic        axi_wready;
    logic        axi_bvalid;
    logic [1:0]  axi_bresp;
    logic        axi_arready;
    logic        axi_rvalid;
    logic [31:0] axi_rdata;
    logic [1:0]  axi_rresp;
    logic        irq;
    logic [7:0]  scan_out;

    dbf_top dut (.*);

    // clocks
    // cfg_clk toggles on every rising edge of clk, as the divider outside the block does.
    initial begin
        #(UNKNOWN_WINDOW);
        clk = 1'b0;
        cfg_clk = 1'b0;
        forever begin
            #(PERIOD / 2.0);
            clk = 1'b1;
            cfg_clk = ~cfg_clk;
            #(PERIOD / 2.0);
            clk = 1'b0;
        end
    end

    // reset ends
    // A reset ends on the second rising edge of its own clock after the pin rises.
    int core_edges = 0;
    int cfg_edges = 0;
    bit core_live = 1'b0;
    bit cfg_live = 1'b0;

    always @(posedge clk) begin
        if (rst_n === 1'b1 && core_edges < 2) begin
            core_edges++;
            core_live = core_edges == 2;
        end
    end

    always @(posedge cfg_clk) begin
        if (cfg_rst_n === 1'b1 && cfg_edges < 2) begin
            cfg_edges++;
            cfg_live = cfg_edges == 2;
        end
    end

    // unknown outputs
    int failures = 0;
    int checked = 0;
    int cycle = 0;

    function automatic void check(string name, logic [63:0] value);
        checked++;
        if ($isunknown(value)) begin
            failures++;
            if (failures <= REPORTED) begin
                $display("xprop: X on %s in cycle %0d after the core reset (%0t)", name, cycle, $realtime);
            end
        end
    endfunction

    // Outputs settle long before the falling edge of clk, so every output of
    // both domains is sampled there.
    always @(negedge clk) begin
        if (core_live) begin
            cycle++;
            check("rec_ready", rec_ready);
            check("par_ready", par_ready);
            check("sched_valid", sched_valid);
            check("sched_stream", sched_stream);
            check("out_valid", out_valid);
            if (out_valid === 1'b1) begin
                check("out_data", out_data);
                check("out_tag", out_tag);
            end
        end
        if (cfg_live) begin
            check("axi_awready", axi_awready);
            check("axi_wready", axi_wready);
            check("axi_bvalid", axi_bvalid);
            check("axi_bresp", axi_bresp);
            check("axi_arready", axi_arready);
            check("axi_rvalid", axi_rvalid);
            check("axi_rresp", axi_rresp);
            check("irq", irq);
            if (axi_rvalid === 1'b1) begin
                check("axi_rdata", axi_rdata);
            end
        end
    end

    // register accesses
    // Inputs change and handshakes are judged at the falling edge of cfg_clk,
    // half a cycle away from the edge that transfers them.
    task automatic fail(string message);
        $display("xprop: %s", message);
        $display("xprop: FAIL");
        $finish;
    endtask

    task automatic axi_write(logic [11:0] address, logic [31:0] data);
        bit address_taken;
        bit data_taken;
        @(negedge cfg_clk);
        axi_awvalid = 1'b1;
        axi_awaddr = address;
        axi_wvalid = 1'b1;
        axi_wdata = data;
        axi_wstrb = 4'hf;
        for (int wait_cycles = 0; axi_awvalid || axi_wvalid; wait_cycles++) begin
            if (wait_cycles == TIMEOUT_CYCLES) begin
                fail($sformatf("write to 0x%03h was not taken", address));
            end
            address_taken = axi_awvalid && axi_awready === 1'b1;
            data_taken = axi_wvalid && axi_wready === 1'b1;
            @(negedge cfg_clk);
            if (address_taken) begin
                axi_awvalid = 1'b0;
            end
            if (data_taken) begin
                axi_wvalid = 1'b0;
            end
        end
        axi_bready = 1'b1;
        for (int wait_cycles = 0; axi_bvalid !== 1'b1; wait_cycles++) begin
            if (wait_cycles == TIMEOUT_CYCLES) begin
                fail($sformatf("write to 0x%03h got no response", address));
            end
            @(negedge cfg_clk);
        end
        if (axi_bresp !== 2'b00) begin
            fail($sformatf("write to 0x%03h answered %b", address, axi_bresp));
        end
        @(negedge cfg_clk);
        axi_bready = 1'b0;
    endtask

    task automatic axi_read(logic [11:0] address, output logic [31:0] data);
        bit address_taken;
        @(negedge cfg_clk);
        axi_arvalid = 1'b1;
        axi_araddr = address;
        for (int wait_cycles = 0; axi_arvalid; wait_cycles++) begin
            if (wait_cycles == TIMEOUT_CYCLES) begin
                fail($sformatf("read of 0x%03h was not taken", address));
            end
            address_taken = axi_arready === 1'b1;
            @(negedge cfg_clk);
            if (address_taken) begin
                axi_arvalid = 1'b0;
            end
        end
        axi_rready = 1'b1;
        for (int wait_cycles = 0; axi_rvalid !== 1'b1; wait_cycles++) begin
            if (wait_cycles == TIMEOUT_CYCLES) begin
                fail($sformatf("read of 0x%03h got no data", address));
            end
            @(negedge cfg_clk);
        end
        data = axi_rdata;
        if (axi_rresp !== 2'b00) begin
            fail($sformatf("read of 0x%03h answered %b", address, axi_rresp));
        end
        @(negedge cfg_clk);
        axi_rready = 1'b0;
    endtask

    task automatic read_expect(logic [11:0] address, logic [31:0] mask, logic [31:0] expected);
        logic [31:0] data;
        axi_read(address, data);
        $display("xprop: read 0x%03h = 0x%08h", address, data);
        if ((data & mask) !== expected) begin
            fail($sformatf("read of 0x%03h returned 0x%08h, expected 0x%08h under mask 0x%08h",
                           address, data, expected, mask));
        end
    endtask

    // sequence
    initial begin
        #(UNKNOWN_WINDOW);
        rst_n = 1'b0;
        cfg_rst_n = 1'b0;
        rec_valid = 1'b0;
        rec_data = '0;
        rec_tag = '0;
        rec_rows_ready = '0;
        par_valid = 1'b0;
        par_data = '0;
        par_tag = '0;
        out_ready = 1'b1;
        axi_awvalid = 1'b0;
        axi_awaddr = '0;
        axi_wvalid = 1'b0;
        axi_wdata = '0;
        axi_wstrb = '0;
        axi_bready = 1'b0;
        axi_arvalid = 1'b0;
        axi_araddr = '0;
        axi_rready = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;

        // Each reset is held for its minimum length and released between edges.
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        repeat (CFG_RESET_CYCLES) @(posedge cfg_clk);
        @(negedge clk);
        cfg_rst_n = 1'b1;

        wait (core_live && cfg_live);
        repeat (IDLE_CYCLES) @(posedge clk);

        read_expect(REG_ID, 32'hffff_ffff, ID_VALUE);
        axi_write(REG_IRQ_ENABLE, 32'h0000_0fff);
        read_expect(REG_IRQ_ENABLE, 32'hffff_ffff, 32'h0000_0fff);

        // Stream 0 enabled with no column range has a configuration error,
        // which raises its status bit and the interrupt.
        axi_write(REG_SCTRL, 32'h0000_0001);
        repeat (8) @(posedge cfg_clk);
        read_expect(REG_STATUS, 32'h0000_00f0, 32'h0000_0010);
        read_expect(REG_IRQ_STATUS, 32'h0000_00f0, 32'h0000_0010);
        if (irq !== 1'b1) begin
            fail("irq did not rise on the configuration error");
        end
        axi_write(REG_SCTRL, 32'h0000_0000);
        axi_write(REG_IRQ_STATUS, 32'h0000_0fff);
        repeat (4) @(posedge cfg_clk);
        if (irq !== 1'b0) begin
            fail("irq did not fall after the status was cleared");
        end
        read_expect(REG_IDLE, 32'h0000_0000, 32'h0000_0000);

        repeat (IDLE_CYCLES) @(posedge clk);
        $display("xprop: %0d core cycles after reset, %0d values checked, %0d unknown", cycle, checked, failures);
        $display("xprop: %0d passed, %0d failed", checked - failures, failures);
        if (failures != 0) begin
            $display("xprop: FAIL");
        end else begin
            $display("xprop: PASS");
        end
        $finish;
    end

endmodule
